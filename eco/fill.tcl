# ECO, metal only: the spliced DEF, with fill on Metal1 to Metal3 made again over the area of the change

source flow/load.tcl
read_def $::env(ECO_RESULTS)/8_3_splice.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results $::env(ECO_RESULTS)

# The fill on Metal1 to Metal3 inside the area of the change goes, and the fill rules for those three
# layers alone fill it again around the new wires. Fill on every other layer stays as it is.
set file [open $results/8_2_route_area.txt]
set area [lmap v [gets $file] {expr {round($v * $dbu)}}]
close $file
lassign $area area_x0 area_y0 area_x1 area_y1

set low_layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
set removed 0
foreach fill [$block getFills] {
    if {[lsearch $low_layers [$fill getTechLayer]] < 0} {
        continue
    }
    set box [$fill getRect]
    if {[$box xMax] > $area_x0 && [$box xMin] < $area_x1 && [$box yMax] > $area_y0 && [$box yMin] < $area_y1} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
set before [llength [$block getFills]]
density_fill -rules $::env(ECO_FILL_CONFIG) -area [lmap v $area {expr {double($v) / $dbu}}]
set added [expr {[llength [$block getFills]] - $before}]
puts "eco: $removed fill shapes on Metal1 to Metal3 taken out, $added put in"

set report [open $results/8_4_fill.rpt w]
puts $report "fill shapes taken out   $removed"
puts $report "fill shapes put in      $added"
close $report

write_db $results/6_1_fill.odb
