# Spare pin access on a routed database with one spare pin covered

set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

source flow/spare_access.tcl
set folder $::env(SPARE_BAD_DIR)
file mkdir $folder
set pin $::env(SPARE_BAD_PIN)

# as routed
set before [spare_pins_without_access $::env(ROUTED_DESIGN) $folder/as_routed.rpt]
say [format "as routed  %d pins without access, %s %s" [llength $before] $pin \
    [expr {$pin in $before ? "among them" : "not among them"}]]

# covered copy
# A Metal2 shape of the ground grid is laid over the pin, as release 2.1's Metal2 wires lay over
# spare_17_0_inv_1/Y. The router's access search passes over routing obstructions, so one of those
# would not do.
ord::clear
read_db $::env(ROUTED_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $pin /] inst_name pin_name
set inst [$block findInst $inst_name]
set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
set grid {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND" && [llength [$net getSWires]] > 0} {
        set grid [lindex [$net getSWires] 0]
        break
    }
}
if {$iterm eq "NULL" || $grid eq ""} {
    say "spare_access_bad_input: FAIL, the routed database has no pin $pin or no ground grid"
    exit 1
}
set box [$iterm getBBox]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbSBox_create $grid [[ord::get_db_tech] findLayer Metal2] {*}$corners STRIPE
set grid_name [[$grid getNet] getName]
write_db $folder/covered.odb
set after [spare_pins_without_access $folder/covered.odb $folder/covered.rpt]
set new [lmap name $after {
    if {$name in $before} {
        continue
    }
    set name
}]
say [format "covered   Metal2 of %s from (%.3f, %.3f) to (%.3f, %.3f) um, %d pins without access, new: %s" \
    $grid_name {*}[lmap value $corners {expr {double($value) / $dbu}}] \
    [llength $after] [expr {[llength $new] ? [join $new {, }] : "none"}]]

if {$pin in $before || $pin ni $after} {
    say "spare_access_bad_input: FAIL, the check did not tell the covered pin from the pin as routed"
    exit 1
}
say "spare_access_bad_input: PASS"
exit 0
