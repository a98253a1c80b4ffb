# CLOCK-GATE SKEW
# The enables of the batch slots' clock gates come from the receive slice's
# registers through about 620 ps of match logic. Each gate sits ahead of its
# own subtree, and a slot's 155 registers span about 450 um of the band, so
# the tree clocked the gates about 290 ps before the registers that launch
# their enables, and the enables missed setup by up to 30 ps (top-route-10),
# while the paths out of the slots' registers had 480 ps or more in hand.
# Such a gate takes its clock through delay buffers, one at a time, until its
# enable meets the target or the paths out of its registers would keep less
# than the reserve. The paths into its registers gain the same, and their
# hold is repaired after this step like any other. A gate with a register
# that reads an input or drives an output keeps its clock: the port budgets
# count from the mean arrival at the port registers, and delayed, the memory
# ports' register slices missed hold by 94 ps (top-route-15, stopped).

proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set found [concat $found [gated_registers [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc delay_gate_clocks {cell target_ps reserve_ps rounds} {
  set block [ord::get_db_block]
  set delayed [dict create]
  set port_registers [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach register [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $register]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set port_registers [$inst getName] 1
    }
  }
  puts "gate skew: [dict size $port_registers] port registers keep their clock"
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen {}
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      set enable [get_property [get_pins $name/ENA] slack_max]
      if {$enable eq "INF" || $enable >= $target_ps} {
        continue
      }
      set launch_slack 1e9
      foreach register [gated_registers [[$inst findITerm GCLK] getNet]] {
        if {[dict exists $port_registers [$register getName]]} {
          set launch_slack -1e9
          break
        }
        foreach pin [get_pins -of_objects [get_cells [$register getName]] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "INF" && $slack ne ""} {
            set launch_slack [expr {min($launch_slack, $slack)}]
          }
        }
      }
      if {$launch_slack < $reserve_ps} {
        continue
      }
      lappend chosen $name
    }
    if {![llength $chosen]} {
      break
    }
    foreach name $chosen {
      insert_buffer -buffer_cell $cell -load_pins [list $name/CLK] -buffer_name gate_delay -net_name gate_delay_net
      dict incr delayed $name
    }
    estimate_parasitics -placement
    puts "gate skew round $round: [llength $chosen] gates delayed by one more $cell"
  }
  set worst 1e9
  dict for {name count} $delayed {
    set worst [expr {min($worst, [get_property [get_pins $name/ENA] slack_max])}]
  }
  puts [format "gate skew: %d gates, %d delay buffers, worst enable slack now %.1f ps" \
    [dict size $delayed] [tcl::mathop::+ 0 {*}[dict values $delayed]] $worst]
}
