set out_dir $::env(TOP_BUILD)

# LIBRARIES
set vts {R L SL}
set extra_lefs [list $::env(SLICE_LEF)]
set extra_libs [dict create slow [list $::env(SLICE_LIB)] fast [list $::env(SLICE_FAST_LIB)]]
source flow/common/corners.tcl

# DESIGN
read_db $out_dir/routed.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
# The SDC is read once the routed wires are extracted (flow/top/budgets.tcl),
# with scan_en freed so that the shift paths' hold is seen.
source flow/top/budgets.tcl

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, while sign-off extracts
# with the kit's cut resistances. The ECO extracts with the same values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract {} {
  global platform out_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $out_dir/eco.spef
  read_spef $out_dir/eco.spef
  read_budgets 1
}

# Each pass ends with its new and resized cells legalized, their nets routed
# and the whole layout extracted, so that the next pass times real wires.
# Timed on placement estimates, the passes of top-route-19 put two hold
# buffers on memory read-data inputs that had 74 ps of setup and 27 ps of
# hold on the extracted wires; they then missed setup by 5.1 ps.
proc settle {} {
  global block out_dir movable touched
  if {![dict size $movable]} {
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 -droute_end_iter 16
  set movable [dict create]
  set touched [dict create]
  extract
}

# SETUP ECO
# The last setup misses of the routed top lie on long runs in the band that
# routed repair drove with BUFx2 and BUFx3 cells, up to 150 ps of slew a
# stage (u_slice1's gather data, -6.2 ps in top-route-15). On each path
# still under the margin at SS, every buffer weaker than BUFx6f takes
# BUFx6f, and every other cell its SLVT twin, which keeps its footprint.
# Only the resized buffers move, and only their nets are routed again.
set setup_margin 5.0
set strong_buffer BUFx6f_ASAP7_75t_SL
set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set movable [dict create]
set resized 0

proc speed_up_paths {passes resize} {
  global setup_margin strong_buffer db movable touched resized
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [string match *DFF* $master] || [string match SDF* $master]} {
          continue
        }
        if {!$resize && [regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} {
          continue
        }
        if {$resize && [regexp {^BUFx(2|3|4)_ASAP7_75t_(R|L|SL)$} $master]} {
          set target $strong_buffer
        } elseif {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> function]} {
          set target ${function}_ASAP7_75t_SL
        } else {
          continue
        }
        set new_master [$db findMaster $target]
        if {$new_master eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] getWidth] != [$new_master getWidth]} {
          dict set movable [$inst getName] 1
          incr resized
          foreach inst_iterm [$inst getITerms] {
            set net [$inst_iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set touched [$net getName] 1
            }
          }
        }
        $inst swapMaster $new_master
        incr changed
      }
    }
    puts "setup ECO pass $pass: $changed cells swapped"
    if {!$changed} {
      break
    }
    settle
  }
}

extract
speed_up_paths 2 1
puts "setup ECO: $resized buffers resized"

# HOLD ECO
# Sign-off read FF hold 5 ps below the flow on top-route-6 (-1.3 against
# +3.9 ps), at scan inputs and at two AHB inputs. Every endpoint under 8 ps
# of hold at FF whose setup has 65 ps to spare gets buffers at its pin,
# for up to four passes.
# Ends launched at an input port get a wider margin: on the tree of
# top-route-8 sign-off read -0.4 ps of FF hold from rpl_tready, where the
# flow read over 8 ps, since the port's budget counts from the mean arrival
# at the port registers, which the two time with different clock figures.
set hold_margin 8.0
set port_hold_margin 15.0
# A chain leaves its end 40 ps of setup, at 25 ps a buffer at SS, so one
# buffer needs 65 ps of setup. At 100 ps the pass skipped
# u_mem_port3.u_ar.skid_valid (83 ps of setup), which missed hold by 0.5 ps
# at sign-off on top-route-20b.
set setup_spare 65.0
# One buffer a pass left ends that lacked more than one buffer's delay
# short after three passes (u_mem_port4.u_w scan inputs, -19.6 ps in
# top-route-20): each end now takes a chain as long as its shortfall needs,
# at the 10 ps that a BUFx2 gives at FF, up to four a pass.
set buffer_delay 10.0
set chain_limit 4
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $port_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set from_port [expr {[string first / [get_full_name [get_property $path_end startpoint]]] < 0}]
    if {!$from_port && [get_property $path_end slack] >= $hold_margin} {
      continue
    }
    set pin [get_property $path_end endpoint]
    set setup_slack [get_property $pin slack_max]
    if {[sta::sta_to_db_pin $pin] eq "NULL" || $setup_slack < $setup_spare} {
      continue
    }
    set margin [expr {$from_port ? $port_hold_margin : $hold_margin}]
    set short [expr {$margin - [get_property $path_end slack]}]
    # An end with no setup check has a setup slack of about 1e30, so the
    # bound is taken as a real number before it becomes a count.
    set count [expr {int(min($chain_limit, ceil($short / $buffer_delay), floor(($setup_slack - 40.0) / 25.0)))}]
    lappend pins $pin [expr {max(1, $count)}]
  }
  if {![llength $pins]} {
    break
  }
  foreach {pin count} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    for {set stage 0} {$stage < $count} {incr stage} {
      set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_hold -net_name eco_hold_net]
      set buffer [sta::sta_to_db_inst $made]
      dict set movable [$buffer getName] 1
      foreach buffer_iterm [$buffer getITerms] {
        set net [$buffer_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      incr added
    }
  }
  puts "hold ECO pass $pass: [expr {[llength $pins] / 2}] endpoints buffered"
  settle
}
puts "hold ECO: $added buffers"

# LAST SETUP PASS
# Paths that the hold pass's routing left under the margin take SLVT twins
# only, which keeps every footprint and wire, and hold buffers keep their
# cells (mem0_bvalid to u_mem_port0.u_b, -3.2 ps in top-route-19d).
speed_up_paths 1 0

report_worst_slack -min
report_worst_slack -max

# SAVE
write_db $out_dir/eco.odb
