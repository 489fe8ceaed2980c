# Power grid

source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/2_2_scan.odb

# supply nets
# The SRAM array supply VDDARRAY! is tied to VDD; the block has a single supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes, for 300 mW (250 mA from 1.2 V, 5.5e-8 A/um2 over the cells) and 36 mV a rail:
#  - TopMetal1 (0.021 ohm/sq) carries the current north to south. Even if it were fed only at its two
#    ends, a strap of width w at pitch p over the 1.53 mm core drops J p (0.021 / w) H^2 / 8, which is
#    5 mV for 10 um at 151.2 um, and 10 mV where the cells draw twice the average.
#  - The Metal1 rails (0.44 um, 0.135 ohm/sq) run 151.2 um between straps and drop 0.4 mV.
#  - Metal5 (0.103 ohm/sq) crosses the SRAMs' Metal4 pins. Each SRAM takes up to 11 mW (90 pJ an
#    access at 125 MHz), and nine pairs of 2 um straps across it keep that under 1 mV.
set rail_width 0.44
set top_width 10.0
set top_pitch 151.2
set macro_strap_width 2.0
set macro_strap_pitch 20.16

# The rails climb straight to TopMetal1. Metal5 straps over the cells would run parallel to the rails
# and carry none of their current, and pdngen could then stack no vias from the rails within 8 um of
# them, so Metal5 carries supply only over the SRAMs. The stacks are held to four cuts across, so
# that each strap closes about four Metal2 and Metal4 tracks instead of the twenty under it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
    -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

define_pdn_grid -name line_buffers -macro -cells $::env(LINE_BUFFER_MACRO) -grid_over_boundary
add_pdn_stripe -grid line_buffers -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid line_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffers -layers {Metal5 TopMetal1}

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
