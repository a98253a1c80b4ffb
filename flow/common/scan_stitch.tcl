# The clock port behind a clock pin's net, through buffers, inverters and
# clock gates.
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc scan_net_of {block bterm_name} {
    set bterm [$block findBTerm $bterm_name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $bterm_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $bterm_name]
        $bterm connect $net
    }
    return $net
}

# Flops in strips of equal count, each strip in an even number of bands of
# about 10 um run west to east and east to west in turn, so that every chain
# starts and ends at the west edge, where its scan ports are.
proc scan_order {flops chain_count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $placed $first $last]
        set bottom [lindex $strip 0 2]
        set height [expr {[lindex $strip end 2] - $bottom + 1}]
        set band_count [expr {max(2, 2 * round($height / (20.0 * $dbu)))}]
        set bands {}
        foreach entry $strip {
            set band [expr {min($band_count - 1, ([lindex $entry 2] - $bottom) * $band_count / $height)}]
            dict lappend bands $band $entry
        }
        set order {}
        for {set band 0} {$band < $band_count} {incr band} {
            if {![dict exists $bands $band]} continue
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {$band % 2} {
                set row [lreverse $row]
            }
            foreach entry $row {
                lappend order [lindex $entry 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# Stitch the scan flops into chains by placement, after global placement.
# chains is a list of {clock_port first_chain chain_count}: the flops whose
# clock comes from clock_port form chains first_chain up to
# first_chain + chain_count - 1, between scan_in[i] and scan_out[i].
# Each chain stays in one clock domain, its flops are taken in strips across
# the core and in serpentine order within a strip, and chains differ in
# length by one flop at most. Chains invert, since SDFH has only QN.
proc scan_stitch {chains} {
    set block [ord::get_db_block]

    # scan flops by clock port
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set port [expr {$clock_net eq "NULL" ? "" : [scan_clock_port $clock_net]}]
        dict lappend domains $port $inst
    }
    set wanted [lmap chain $chains {lindex $chain 0}]
    dict for {port flops} $domains {
        if {$port ni $wanted} {
            error "scan_stitch: [llength $flops] scan flops are clocked from '$port', which has no chains"
        }
    }

    foreach chain_set $chains {
        lassign $chain_set port first_chain chain_count
        if {![dict exists $domains $port]} {
            error "scan_stitch: no scan flop is clocked from $port"
        }
        set index $first_chain
        foreach order [scan_order [dict get $domains $port] $chain_count] {

            # A chain that ends on a synchronizer's first stage would time
            # a crossing into scan_out, so such a flop moves one place up.
            set last [lindex $order end]
            if {[regexp {stage1} [$last getName]] && [llength $order] > 1} {
                set order [lreplace $order end-1 end $last [lindex $order end-1]]
            }

            set previous [scan_net_of $block "scan_in\[$index\]"]
            foreach inst $order {
                set scan_input [$inst findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
                    $output connect $previous
                }
            }

            # scan_out leaves its tie cell for the chain's last flop
            set out_port [$block findBTerm "scan_out\[$index\]"]
            if {$out_port eq "NULL"} {
                error "scan_stitch: no port scan_out\[$index\]"
            }
            set old_net [$out_port getNet]
            $out_port disconnect
            $out_port connect $previous
            if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    set tie [$iterm getInst]
                    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                if {[llength [$old_net getITerms]] == 0} {
                    odb::dbNet_destroy $old_net
                }
            }
            puts "scan_stitch: chain $index on $port, [llength $order] flops"
            incr index
        }
    }
}
