# Detailed routing

source [file join [file dirname [info script]] load.tcl]
open_stage 5_1_grt propagated

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ways into the spares
# The unconnected pins of each spare island are put on a net of their own and routed with the rest,
# so that the other nets leave a way into each of them for a metal-only ECO. The nets stay through the
# repairs, which reroute nets too, and the final stage takes them out before it writes the layout. The
# timer warns once for each that it has several drivers.
set loose_pins [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                dict lappend loose_pins $island $iterm
            }
        }
    }
}
global_route -start_incremental
dict for {island iterms} $loose_pins {
    set net [odb::dbNet_create $block spare_reach_$island]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    $net setDoNotTouch 1
}
global_route -end_incremental
puts [format "route: %d unconnected spare pins on %d nets of their islands" \
    [llength [concat {*}[dict values $loose_pins]]] [dict size $loose_pins]]

detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/5_2_route.odb

check_antennas -report_file $reports/5_2_route_antennas.rpt
