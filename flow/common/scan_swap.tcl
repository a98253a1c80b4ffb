# Swap every DFFHQN flop for the SDFH scan flop of the same drive and Vt.
# Both store the complement of D on QN, so no output changes polarity. SE goes
# to the scan enable net, and SI is tied to VSS until the chains are stitched.
# The reset synchronizers use the set-reset flop, which has no scan twin and
# is left as it is.
proc scan_swap {enable_net_name} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [$block findNet $enable_net_name]
    if {$enable_net eq "NULL"} {
        error "scan_swap: no net $enable_net_name"
    }
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        set ground [odb::dbNet_create $block VSS]
        $ground setSpecial
        $ground setSigType GROUND
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no scan twin for $master_name"
        }

        # keep the flop's nets by pin name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets $pin $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        [$scan_flop findITerm SI] connect $ground
        incr swapped
    }
    puts "scan_swap: $swapped flops now scan flops"
    return $swapped
}
