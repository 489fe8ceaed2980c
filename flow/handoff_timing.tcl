# Timing view of the routed block at one corner

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROUTED_DESIGN)
set handoff $::env(HANDOFF_DIR)

# hand-off constraints, clocks propagated
read_sdc $::env(VIEW_SDC)

# the corner's parasitics handed on
read_spef $handoff/scaler_$::env(CORNER).spef

write_timing_model -library_name scaler_$::env(CORNER) $handoff/scaler_$::env(CORNER).lib
