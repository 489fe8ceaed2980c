# Picture of the area of the ECO with the nets it changed highlighted

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

foreach control {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Clock"} {
    gui::set_display_controls $control visible false
}
foreach name $::env(IMAGE_NETS) {
    select -type Net -name $name -highlight 0
}
save_image -area $::env(IMAGE_AREA) -width 1800 $::env(IMAGE_FILE)
