# Synthesis of scaler at the slow corner

# arguments
set build [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 3

# libraries
# The SRAM's Liberty comes after the cells, so the cells' units hold.
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF) $::env(SRAM_LEF)

# cells kept out
# Latches and three-state drivers have no place in this block, the delay cells are left to hold repair,
# the scan flops come in with the chains after the floorplan, and sg13g2_dfrbp_2 is barred in layout too.
set_dont_use {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dfrbp_2
}
set_dont_use -quiet {sg13g2_IOPad* RM_IHPSG13_*}
unset_dont_use RM_IHPSG13_1P_512x64_c2_bm_bist

# registers as written
# signoff's rtl check can't follow registers that are joined, dropped as constant or stored inverted, so
# every register stays as the RTL writes it.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# line buffers
# The SRAMs stay even where nothing reads them, so the floorplan and the eqcheck reference always hold
# all six.
set_design_rules -keep_macros

# design
read_rtl -top scaler {*}$sources

# constraints
# Synthesis aims at a late cell derate 5% above the SDC's, which leaves room for placement and the tree.
# The SDC's own derate is put back before the reports.
read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late 1.10 -cell_delay

# clock gates
# A gate whose enable is constant would be swept, so every instantiated one is held.
set_dont_touch [get_cells -filter {ref_name == sg13g2_slgcp_1} *]

# build
synthesize -stages $build/stages
write_hints $build/stages
write_netlist $build/scaler.v
write_register_record $build/registers.tsv

# reports
set_timing_derate -late 1.05 -cell_delay
file mkdir $build/reports
report_results > $build/reports/results.txt
report_estimate -path_count 4 > $build/reports/estimate.txt
report_checks -path_count 20 -digits 3 > $build/reports/paths.txt
report_checks -path_count 200 -format end -digits 3 > $build/reports/endpoints.txt
report_cell_usage -flat > $build/reports/cells.txt
report_check_types -digits 3 > $build/reports/electrical.txt
report_self_check > $build/reports/self_check.txt

# summary
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    if {[get_property $cell is_buffer]} {
        incr buffers
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set summary [open $build/reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "flops $flops"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "setup_slack_ns [format %.3f [worst_slack -max]]"
close $summary
