# Plain SDC of one mode, resolved on the routed block

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_DESIGN)

# Parasitics go in ahead of the constraints, so the register nearest the mean clock arrival is picked
# on the extracted wires, as sign-off picks it. Each corner reads its own SPEF.
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(HANDOFF_DIR)/scaler_$corner.spef
    }
}
read_parasitics
set ::clock_tree_built 1

# The project's SDC runs command by command in the namespace replay, where each SDC command is applied
# and also written out. Ports and clocks keep the words that the project asked for them with. Cells and
# pins are written by their full names, so that each one can be found in the final netlist.
namespace eval replay {}
namespace eval replayed {
    variable named [dict create]
    variable asked [dict create]
    variable notes {}
    variable written {}
}

foreach query {get_ports get_clocks all_clocks all_inputs all_outputs} {
    proc replay::$query {args} [string map [list QUERY $query] {
        set objects [::QUERY {*}$args]
        if {[llength $objects] == 0} {
            error "QUERY $args matches nothing"
        }
        dict set ::replayed::asked $objects [list QUERY {*}$args]
        return $objects
    }]
}

foreach query {get_cells get_pins get_nets} {
    proc replay::$query {args} [string map [list QUERY $query] {
        set objects [::QUERY {*}$args]
        if {[llength $objects] == 0} {
            error "QUERY $args matches nothing"
        }
        return $objects
    }]
}

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_disable_timing
    set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
}
foreach command $sdc_commands {
    proc replay::$command {args} [string map [list COMMAND $command] {
        ::COMMAND {*}$args
        lappend ::replayed::written [join [concat COMMAND [lmap word $args {::replay::plain $word}]]]
    }]
}

# The sign-off helper's procedures resolve the budgets here, and the hand-off file leaves it out. Any
# other file would apply constraints that are not written, so it stops the replay.
proc replay::source {file} {
    if {[file join [file tail [file dirname $file]] [file tail $file]] ne "signoff/sdc.tcl"} {
        error "the replay can't follow the SDC into $file"
    }
    uplevel #0 [list ::source $file]
}

proc replay::at_mean_arrival {clock} {
    set words [::at_mean_arrival $clock]
    set options [dict create {*}$words]
    if {![dict exists $options -reference_pin]} {
        error "at_mean_arrival $clock gives no reference pin; the clock tree is not seen"
    }
    set pin [dict get $options -reference_pin]
    set means [lmap corner {slow fast} {
        format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner
    }]
    lappend ::replayed::notes "# $clock budgets count from the clock pin of [get_full_name [$pin instance]]," \
        "# the register nearest the mean arrival of $clock ([join $means {, }])."
    return $words
}

# One word of an SDC command, with objects written by name
proc replay::plain {word} {
    if {[dict exists $::replayed::named $word]} {
        return [dict get $::replayed::named $word]
    }
    if {[dict exists $::replayed::asked $word]} {
        return "\[[dict get $::replayed::asked $word]\]"
    }
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> type]} {
        return [list $word]
    }
    set names [lsort [lmap object $word {
        if {$type eq "Clock"} { get_name $object } else { get_full_name $object }
    }]]
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $type]
    if {[llength $names] == 1} {
        return "\[$query [list [lindex $names 0]]\]"
    }
    return "\[$query \{\\\n    [join $names " \\\n    "]\}\]"
}

# chunks of the project's SDC: comment and blank lines, and whole commands
set file [open $::env(PROJECT_SDC)]
set chunks {}
set pending ""
foreach line [split [string trimright [read $file]] \n] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend chunks comment $line
        continue
    }
    append pending $line \n
    if {[info complete $pending]} {
        lappend chunks command $pending
        set pending ""
    }
}
close $file
if {$pending ne ""} {
    error "$::env(PROJECT_SDC) ends inside a command"
}

# replay
# Two blank lines in a row, where a dropped comment leaves them, are written as one.
proc write_line {out line} {
    if {$line ne "" || !$::blank} {
        puts $out $line
    }
    set ::blank [expr {$line eq ""}]
}
set blank 0

set out [open $::env(HANDOFF_SDC) w]
puts $out "# Generated by flow/handoff_sdc.tcl from $::env(PROJECT_SDC) on the routed block. Do not edit."
set comments {}
foreach {kind text} $chunks {
    if {$kind eq "comment"} {
        lappend comments $text
        continue
    }

    # The comments right above the helper's source line and the tree test speak of the flow, and go.
    set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$word in {source if}} {
        while {[llength $comments] > 0 && [lindex $comments end] ne ""} {
            set comments [lrange $comments 0 end-1]
        }
    }
    if {$word eq "if"} {
        lappend comments "# propagated clocks"
    }
    if {$word ni [concat set source if $sdc_commands]} {
        error "$::env(PROJECT_SDC): no rule for the command $word"
    }

    set replayed::notes {}
    set replayed::written {}
    namespace eval replay $text

    # A collection kept in a variable is written once and named after it.
    if {$word eq "set"} {
        regexp {^\s*set\s+(\S+)} $text -> name
        set value [set replay::$name]
        if {[regexp {^_[0-9a-f]+_p_\w+$} [lindex $value 0]]} {
            lappend replayed::written "set $name [replay::plain $value]"
            dict set replayed::named $value "\$$name"
        }
    }

    foreach line [concat $comments $replayed::notes $replayed::written] {
        write_line $out $line
    }
    set comments {}
}
foreach line $comments {
    write_line $out $line
}
close $out

# Worst slack of the mode, for the read-back to compare
# The parasitics are read again, since the SDC's port loads count only from then on.
read_parasitics
set record [open $::env(SLACK_RECORD) w]
foreach delay {max min} {
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
            -sort_by_slack] 0]
        puts $record [format "%s %s %.4f" $delay $corner [expr {[$path slack] * 1e9}]]
    }
}
close $record
