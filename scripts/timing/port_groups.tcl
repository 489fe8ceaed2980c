# Worst setup slack of each port group at one corner, a report

foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(FINAL_NETLIST)
link_design $::env(DESIGN_NAME)

# The parasitics go in ahead of the constraints, so that the port budgets count from the register
# nearest the mean clock arrival, and again behind them for the port loads.
read_spef $::env(CORNER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CORNER_SPEF)

set groups {
    {"gram_rd_data in" -from {gram_rd_data*}}
    {"GRAM outputs" -to {gram_rd_en gram_rd_addr* gram_wr_*}}
    {"tcon_* in" -from {tcon_*}}
    {"sd_* out" -to {sd_*}}
    {"host stream in" -from {host_valid host_cmd* host_data*}}
    {"host_ready out" -to {host_ready}}
    {"AHB in" -from {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}}
    {"AHB out" -to {hreadyout hresp hrdata*}}
}

puts [format "%-16s %8s  %s" group "slack ns" "worst path"]
set missing 0
foreach group $groups {
    lassign $group name direction ports
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-16s %8s  no timed path" $name -]
        incr missing
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-16s %8.3f  %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$missing > 0} {
    puts "port_groups: $missing groups without a timed path"
    exit 1
}
