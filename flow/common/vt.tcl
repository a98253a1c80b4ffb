# SLVT share and swaps. Cells count as placeable logic: macros, taps,
# endcaps and fill are left out.

proc vt_counts {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $total $slvt]
}

proc vt_share {} {
    lassign [vt_counts] total slvt
    set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
    puts [format "vt_share: %d of %d cells are SLVT, %.2f%%" $slvt $total $share]
    return $share
}

# Swap the LVT cells of failing paths that end at registers matching one of
# endpoint_patterns to their SLVT twins, which have the same footprint and
# pins. Rounds go on until no such path fails, nothing is left to swap, or
# the SLVT share reaches bound_pct.
proc vt_swap_loops {endpoint_patterns bound_pct {rounds 8} {path_count 4000}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [vt_counts] total slvt

    # A pattern that names no register would leave its loop unswapped
    # without a word, so it stops the step.
    foreach pattern $endpoint_patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isSequential] && [regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "vt_swap_loops: no register matches $pattern"
        }
    }

    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates {}
        set failing 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -slack_max 0] {
            set endpoint [get_full_name [[$path_end pin] instance]]
            set in_loop 0
            foreach pattern $endpoint_patterns {
                if {[regexp -- $pattern $endpoint]} {
                    set in_loop 1
                    break
                }
            }
            if {!$in_loop} continue
            incr failing
            foreach pin [[$path_end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
                set master_name [[$inst getMaster] getName]
                if {[string match *_ASAP7_75t_L $master_name]} {
                    dict set candidates $inst $master_name
                }
            }
        }
        puts "vt_swap_loops: round $round, $failing failing loop paths, [dict size $candidates] LVT cells on them"
        if {$failing == 0 || [dict size $candidates] == 0} break

        dict for {inst master_name} $candidates {
            if {100.0 * $slvt / $total >= $bound_pct} {
                puts "vt_swap_loops: SLVT share reached $bound_pct%, $swapped cells swapped"
                return $swapped
            }
            set twin [$db findMaster [string range $master_name 0 end-1]SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
                incr slvt
            }
        }
    }
    puts "vt_swap_loops: $swapped cells swapped to SLVT"
    return $swapped
}
