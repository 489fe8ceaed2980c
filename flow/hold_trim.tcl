# Hold padding on late paths, after the routed repair
#
# Hold cells go in at global route on estimated wires, and some of them give more delay than the routed
# hold checks need. The repair leaves them alone, so where setup at the slow corner comes within
# TRIM_SETUP_TARGET through one (the GRAM read data's capture flops, behind two delay cells each), we
# take it one delay size down. A change is kept only while every hold path through the cell keeps
# TRIM_HOLD_MARGIN in every scene. The smaller cell keeps its place, fillers close the gap, and the
# touched nets are routed again.
set delay_ladder [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1]
set scenes {slow fast shift_slow shift_fast}

proc worst_hold_through {pin} {
    set worst ""
    foreach scene $::scenes {
        foreach path [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc setup_at {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

time_extracted $results/5_3_trim.spef

# late ends and their delay cells
set late_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $::env(TRIM_SETUP_TARGET) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $delay_ladder [get_property $cell ref_name]] && [lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    lappend late_ends [list [get_property $path endpoint] $cells]
}

# one size down, largest delay first
set trimmed {}
set touched_nets {}
foreach end $late_ends {
    lassign $end end_pin cells
    set cells [lsort -decreasing -command {apply {{a b} {
        string compare [get_property $a ref_name] [get_property $b ref_name]
    }}} $cells]
    foreach cell $cells {
        set setup [setup_at $end_pin]
        if {$setup >= $::env(TRIM_SETUP_TARGET)} {
            break
        }
        set master [get_property $cell ref_name]
        replace_cell $cell [dict get $delay_ladder $master]
        set hold [worst_hold_through [get_pins -of_objects $cell -filter "direction == output"]]
        if {$hold eq "" || $hold < $::env(TRIM_HOLD_MARGIN) || [setup_at $end_pin] <= $setup} {
            replace_cell $cell $master
            continue
        }
        lappend trimmed [format "%s %s to %s, %s %.3f to %.3f ns, hold %.3f ns" [get_full_name $cell] $master \
            [dict get $delay_ladder $master] [get_full_name $end_pin] $setup [setup_at $end_pin] $hold]
        foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched_nets $net] < 0} {
                lappend touched_nets $net
            }
        }
    }
}
puts "hold_trim: [llength $late_ends] ends under $::env(TRIM_SETUP_TARGET) ns, [llength $trimmed] delay cells taken down"
foreach change $trimmed {
    puts "hold_trim: $change"
}

# placed and routed again
if {[llength $trimmed] > 0} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_route -start_incremental
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
