# Global-route estimates of a stage, written as SPEF

source flow/load.tcl
source flow/parasitics.tcl
open_stage $::env(GRT_STAGE) propagated
estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF)
