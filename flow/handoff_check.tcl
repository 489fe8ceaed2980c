# Read-back of the hand-off views in a session of their own

set handoff $::env(HANDOFF_DIR)
set report [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    say "FAIL  $text"
    say "handoff_check: FAIL"
    exit 1
}

proc row {view text} {
    say [format "%-18s %s" $view $text]
}

# Both lists must hold the same names.
proc same_names {view names expected} {
    set extra [lmap name $names { if {$name in $expected} continue; set name }]
    set missing [lmap name $expected { if {$name in $names} continue; set name }]
    if {[llength $extra] > 0 || [llength $missing] > 0} {
        fail "$view: [llength $extra] pins not in the netlist ([lrange $extra 0 4]),\
            [llength $missing] netlist ports missing ([lrange $missing 0 4])"
    }
}

# Every message of the session is kept, and checked at the end.
utl::teeStringBegin

# abstract and kit
define_corners slow typ fast
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $handoff/scaler.lef

# Liberty by corner, the block's view beside the kit's
foreach corner {slow typ fast} {
    read_liberty -corner $corner $handoff/scaler_$corner.lib
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# netlist
read_verilog $handoff/scaler.v
link_design scaler
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

say "Read-back of the hand-off views in $handoff"
say ""
row view result

# abstract
set master [[ord::get_db] findMaster scaler]
if {$master eq "NULL"} {
    fail "scaler.lef has no macro scaler"
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend signal_pins [$mterm getName]
    }
}
same_names scaler.lef $signal_pins $ports
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
row scaler.lef [format "%s %.2f x %.2f um, %d signal pins as in the netlist, supply %s" [$master getType] \
    [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
    [llength $signal_pins] [lsort $supply_pins]]

# Liberty views
# Only scan_out may go without an arc, since scan_en holds it at 0 in function.
foreach corner {slow typ fast} {
    set cell [get_lib_cells -quiet scaler_$corner/scaler]
    if {$cell eq ""} {
        fail "scaler_$corner.lib has no cell scaler"
    }
    set timed [dict create]
    foreach arcs [$cell timing_arc_sets] {
        dict set timed [[$arcs from] name] 1
        dict set timed [[$arcs to] name] 1
    }
    set pins {}
    set no_arcs {}
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
        set pin [$ports_iterator next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        lappend pins [$pin name]
        if {[$pin name] in $ports && ![dict exists $timed [$pin name]]
            && [get_property [get_ports [$pin name]] direction] eq "output"} {
            lappend no_arcs [$pin name]
        }
    }
    $ports_iterator finish
    same_names scaler_$corner.lib $pins $ports
    set unexpected [lmap pin $no_arcs { if {[string match {scan_out\[*\]} $pin]} continue; set pin }]
    if {[llength $unexpected] > 0} {
        fail "scaler_$corner.lib: outputs without arcs: $unexpected"
    }
    row scaler_$corner.lib "[llength $pins] pins as in the netlist, [llength $no_arcs] scan_out bits without arcs"
}

# netlist
set cells [get_cells *]
set unlinked [lmap cell $cells { if {[$cell liberty_cell] ni {"" NULL}} continue; get_full_name $cell }]
if {[llength $unlinked] > 0} {
    fail "scaler.v: [llength $unlinked] cells without a Liberty cell ([lrange $unlinked 0 4])"
}
set srams [get_cells -filter "ref_name == $::env(LINE_BUFFER_MACRO)" *]
row scaler.v "[llength $cells] cells linked to the kit's views, [llength $srams] of them $::env(LINE_BUFFER_MACRO)"

# constraints of both modes
foreach mode {func shift} {
    set file [open $handoff/scaler_$mode.sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s} $text] || [string match *at_mean_arrival* $text]} {
        fail "scaler_$mode.sdc still needs the sign-off helper"
    }
}
set_mode func
read_sdc $handoff/scaler_func.sdc
read_sdc -mode shift $handoff/scaler_shift.sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# parasitics by corner
foreach {scene corner} {slow slow typ typ fast fast shift_slow slow shift_fast fast} {
    read_spef -corner $scene $handoff/scaler_$corner.spef
}

# Drivers without parasitics pass only where their net has no load, as on the SRAM outputs that nothing
# reads, since the extraction writes no net without wires. The spare cells' outputs have no net at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [regexp -all -inline -line {^ (\S+)$} $annotation]
set loaded {}
set unloaded 0
set open_pins 0
foreach {line pin_name} $unannotated {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net in {"" NULL}} {
        incr unloaded
        incr open_pins
        continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
        lappend loaded $pin_name
    } else {
        incr unloaded
    }
}
if {[llength $loaded] > 0} {
    fail "scaler_*.spef: [llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4])"
}
row scaler_*.spef "every loaded net annotated, $unloaded drivers without load and without parasitics\
    ($open_pins of them on no net)"

# Each mode must time as the project's SDC did on the routed database.
foreach mode {func shift} prefix {"" shift_} {
    set record [open $::env(HANDOFF_RUN_DIR)/scaler_$mode.slack]
    set expected [read $record]
    close $record
    set measured {}
    foreach {delay corner slack} $expected {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $prefix$corner -group_path_count 1 \
            -sort_by_slack] 0]
        if {$path eq ""} {
            fail "scaler_$mode.sdc: no $delay path at $corner"
        }
        set found [expr {[$path slack] * 1e9}]
        if {abs($found - $slack) > 0.0005} {
            fail [format "scaler_%s.sdc: worst %s slack at %s %.4f ns, %.4f ns from the project's SDC" \
                $mode $delay $corner $found $slack]
        }
        lappend measured [format "%s %s %.3f" $delay $corner $found]
    }
    row scaler_$mode.sdc "worst slack as from the project's SDC ([join $measured {, }] ns)"
}

# messages
# Warnings pass only where their code is one that the flow allows for the timer, beside its commands.
set messages [utl::teeStringEnd]
set allowed $::env(HANDOFF_ALLOWED_WARNINGS)
set unexpected {}
set passed 0
foreach line [split $messages \n] {
    if {![regexp {^\[(ERROR|WARNING|CRITICAL) ([A-Z]+-[0-9]+)\]} $line -> kind code]} {
        continue
    }
    if {$kind eq "WARNING" && $code in $allowed} {
        incr passed
    } else {
        lappend unexpected $line
    }
}
if {[llength $unexpected] > 0} {
    foreach line [lrange $unexpected 0 19] {
        say "      $line"
    }
    fail "[llength $unexpected] errors or warnings while reading the views"
}
row messages "no error, $passed warnings, each of an allowed kind"
say ""
say "handoff_check: PASS"
