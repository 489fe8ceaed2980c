# Abstract, netlist and parasitics of the routed block

source [file join [file dirname [info script]] parasitics.tcl]
read_db $::env(ROUTED_DESIGN)
set handoff $::env(HANDOFF_DIR)

write_abstract_lef $handoff/scaler.lef

# netlist without fillers
# Antenna diodes stay in, because they load their nets in the parasitics.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $handoff/scaler.v

# parasitics
# One SPEF for each corner of the timing views, as sign-off reads them: the typical one nominal, and the
# slow and fast ones with their capacitance scaled.
remove_fill
set_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/scaler_typ.spef
foreach corner {slow fast} {
    write_corner_spef $handoff/scaler_typ.spef $handoff/scaler_$corner.spef $corner
}
