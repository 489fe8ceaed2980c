# Detailed routing

source [file join [file dirname [info script]] load.tcl]
open_stage 5_1_grt propagated

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# repair on extracted wires
# The margins cover what sign-off's own extraction reads worse than the rules here.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]

write_db $::env(RESULTS_DIR)/5_2_route.odb

check_antennas -report_file $reports/5_2_route_antennas.rpt
