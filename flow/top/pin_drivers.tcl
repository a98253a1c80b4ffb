# Each south pin of a back-row slice gets one buffer of its own, and the wire
# between them is left to the router alone. Without it, repair put slew
# buffers on these 220 um wires, and with no rows under the back row,
# legalization took them to the north band: the memory read data then ran
# 700 um, north over both rows and back down, and lost 460 ps at SS
# (top-signoff-2). Inputs get a strong driver in the band's top rows, under
# their pin. Outputs get a strong receiver in the horizontal channel's rows,
# just under their pin, which then drives the run over the front row: from
# the band, the slice's own output driver had to drive that run, and 130
# receivers saw more than 320 ps of slew (top-signoff-3). That run ends at a
# landing buffer in the band's top rows under the pin, so that repair never
# buffers it: left to repair, routed repair strung about ten small buffers
# along it and lost 60 ps on u_slice2's memory requests (top-route-10).
# Where the channel holds no rows, a small receiver stands in the band's top
# rows instead, and needs no landing. Every such buffer stays where it is
# put, at its size, and so does each wire between them and the pin.

proc back_row_pin_drivers {driver_cell receiver_cell band_receiver_cell landing_cell {reach_um 2.0} {row_count 12}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band_top [[$block getCoreArea] yMax]
  set back_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
  }
  set front_top $band_top
  set back_bottom [[$block getCoreArea] yMax]
  set columns_low [[$block getCoreArea] xMax]
  set columns_high [[$block getCoreArea] xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set columns_low [expr {min($columns_low, [[$inst getBBox] xMin])}]
    set columns_high [expr {max($columns_high, [[$inst getBBox] xMax])}]
    if {[[$inst getBBox] yMin] > $band_top} {
      lappend back_row $inst
      set back_bottom [expr {min($back_bottom, [[$inst getBBox] yMin])}]
    } else {
      set front_top [expr {max($front_top, [[$inst getBBox] yMax])}]
    }
  }

  # Rows
  # Drivers take the band's rows, receivers the channel's, nearest first.
  set rows {}
  set band_rows {}
  set channel_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set entry [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getName]]
    if {[$box yMax] <= $band_top} {
      lappend band_rows $entry
      lappend rows $entry
    } elseif {[$box yMin] >= $front_top && [$box yMax] <= $back_bottom} {
      lappend rows $entry
      if {[$box xMax] > $columns_low && [$box xMin] < $columns_high} {
        lappend channel_rows $entry
      }
    }
  }
  set band_rows [lsort -integer -decreasing -index 0 $band_rows]
  set channel_rows [lsort -integer -decreasing -index 0 $channel_rows]
  set landing [expr {[llength $channel_rows] > 0}]
  if {!$landing} {
    set channel_rows $band_rows
    set receiver_cell $band_receiver_cell
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set y [lindex $row 0]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set next_free [dict create]
  foreach row $rows {
    dict set next_free [lindex $row 4] [lindex $row 1]
  }

  # Pins
  set requests {}
  foreach inst $back_row {
    set south [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getBBox] yMin] != $south} {
        continue
      }
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others == 0} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set kind driver
      } else {
        set kind receiver
      }
      set box [$iterm getBBox]
      lappend requests [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm $kind]
    }
  }

  # Placement
  # Each buffer takes the nearest free site to its pin's x in the first rows
  # of its list that span the pin, nearest row first.
  set reach [ord::microns_to_dbu $reach_um]
  set counts [dict create driver 0 receiver 0 landing 0]
  set worst 0
  proc free_site {cell center candidates limit} {
    upvar db db reach reach site_width site_width taken taken next_free next_free
    set width [[$db findMaster $cell] getWidth]
    set best {}
    set tried 0
    foreach row $candidates {
      lassign $row y low high
      if {$low > $center - $reach || $high < $center + $reach} {
        continue
      }
      if {[incr tried] > $limit} {
        break
      }
      set x [expr {max([dict get $next_free [lindex $row 4]], $center - $width / 2)}]
      set x [expr {[lindex $row 1] + (($x - [lindex $row 1] + $site_width - 1) / $site_width) * $site_width}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          lassign $span low high
          if {$x < $high && $x + $width > $low} {
            set x [expr {[lindex $row 1] + (($high - [lindex $row 1] + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$x + $width > [lindex $row 2]} {
        continue
      }
      set offset [expr {abs($x + $width / 2 - $center)}]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $x $row]
      }
      if {$offset <= $reach} {
        break
      }
    }
    if {$best ne ""} {
      lassign $best offset x row
      dict set next_free [lindex $row 4] [expr {$x + $width}]
    }
    return $best
  }
  proc fix_buffer {made cell row x y {touch 0}} {
    upvar block block
    set buffer [$block findInst [get_full_name $made]]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
      error "buffer $made of $cell not found"
    }
    $buffer setOrient [lindex $row 3]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    if {!$touch} {
      $buffer setDoNotTouch 1
    }
    return $buffer
  }

  foreach request [lsort -integer -index 0 $requests] {
    lassign $request center iterm kind
    set cell [expr {$kind eq "driver" ? $driver_cell : $receiver_cell}]
    set candidates [expr {$kind eq "driver" ? $band_rows : $channel_rows}]
    set limit [expr {$kind eq "driver" || !$landing ? $row_count : [llength $channel_rows]}]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set best [free_site $cell $center $candidates $limit]
    if {$best eq ""} {
      error "no row room for the buffer of $pin_name"
    }
    lassign $best offset x row
    lassign $row y
    set worst [expr {max($worst, $offset)}]
    dict incr counts $kind
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$kind eq "driver"} {
      set made [insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -location $location \
        -buffer_name pin_$kind -net_name pin_${kind}_net]
    } else {
      set made [insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -location $location \
        -buffer_name pin_$kind -net_name pin_${kind}_net]
    }
    set buffer [fix_buffer $made $cell $row $x $y [expr {$kind eq "receiver" && $landing}]]
    [$iterm getNet] setDoNotTouch 1

    # The landing of a channel receiver's run, in the band's top rows.
    if {$kind eq "receiver" && $landing} {
      set run [[$buffer findITerm Y] getNet]
      set best [free_site $landing_cell $center $band_rows [expr {2 * $row_count}]]
      if {$best eq ""} {
        error "no row room for the landing of $pin_name"
      }
      lassign $best offset x row
      lassign $row y
      set worst [expr {max($worst, $offset)}]
      dict incr counts landing
      set made [insert_buffer -buffer_cell $landing_cell -net [$run getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name pin_landing -net_name pin_landing_net]
      set landed [fix_buffer $made $landing_cell $row $x $y]
      set run [[$buffer findITerm Y] getNet]
      if {[[$landed findITerm A] getNet] ne $run} {
        error "the landing of $pin_name is not on its receiver's run"
      }
      $run setDoNotTouch 1
      $buffer setDoNotTouch 1
    }
  }
  puts [format "back-row pins: %d drivers (%s), %d receivers (%s), %d landings (%s), at most %.2f um from their pin" \
    [dict get $counts driver] $driver_cell [dict get $counts receiver] $receiver_cell \
    [dict get $counts landing] $landing_cell [ord::dbu_to_microns $worst]]
}
