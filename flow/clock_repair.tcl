# Routed clock trees evened out on extracted wires
#
# The tree builder balances its branches on estimated wires. Once routed, a clock net's load and its
# delays to each pin follow the wire that the router drew, and branches whose nets are long or cross
# an SRAM row come out late. The router's tree repair works on the routed design: each round resizes,
# moves and reconnects cells of the trees, reroutes what it touched, extracts, and is kept only where
# the skew falls. Rounds are judged by skew alone, with the slow corner's extraction.
#
# The line buffers' clock pins are taken off their nets meanwhile, since the tree brings them ahead of
# the flops on purpose and the repair would count that as skew. They are joined again and their nets
# routed anew afterwards. scan_en's case analysis is lifted, which opens the spare flops' gate, so
# that the spare branches, which sign-off times in the shift mode, are evened out with the rest.

source [file join [file dirname [info script]] load.tcl]
open_stage 5_2_route propagated

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_via_resistance
set slow_rules $results/5_3_clock_slow.rules
write_scaled_rules $::env(RCX_RULES) $slow_rules $::env(SLOW_RC_SCALE)

set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LINE_BUFFER_MACRO)} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
unset_case_analysis [get_ports scan_en]

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
repair_clock_tree -no_timing -judge_by skew -max_skew $::env(CLOCK_REPAIR_SKEW) \
    -rounds $::env(CLOCK_REPAIR_ROUNDS) -more_rounds \
    -extract_args [list -ext_model_file $slow_rules] -route_args $route_args

set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
foreach pin $sram_pins {
    lassign $pin iterm net
    $iterm connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$route_args

write_db $results/5_3_clock.odb
