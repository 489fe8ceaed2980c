# Layout picture of a DEF

read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 2400 $::env(IMAGE_FILE)
