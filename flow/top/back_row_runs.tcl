# RUNS OVER THE FRONT ROW
# Each back-row slice pin on the south edge reaches the band through one
# run over the front-row slice: a band driver to a slice input, a channel
# receiver to its landing buffer, or, where the channel has no rows, a slice
# output to its band receiver. Left to itself, the router sent some of these
# runs round the front row: pin_landing_net27528 of top-route-17 took 186 um
# of M6 west through the channel to the west margin, down and back east
# through the band, 427 um for 219 um between its ends, and 228 of the 237
# slew pins of that layout sat at the end of such runs. Each run now asks
# the router for its length bound, which also has it routed first and give
# way last, on M6 and M7, the layers that carry it over the slice and along
# the channel.
proc front_row_span {} {
  set block [ord::get_db_block]
  set band_top [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
  }
  set front_top $band_top
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= $band_top} {
      set front_top [expr {max($front_top, [[$inst getBBox] yMax])}]
    }
  }
  return [list $band_top $front_top]
}

proc bound_back_row_runs {factor slack_um} {
  set block [ord::get_db_block]
  lassign [front_row_span] band_top front_top
  set bounded 0
  set longest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set x_low {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x_low eq ""} {
        lassign [list $x $x $y $y] x_low x_high y_low y_high
      } else {
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
      }
    }
    if {$y_low >= $band_top || $y_high <= $front_top} {
      continue
    }
    set span [ord::dbu_to_microns [expr {$x_high - $x_low + $y_high - $y_low}]]
    set bound [expr {$factor * $span + $slack_um}]
    set_net_routing -layers M6-M7 -max_length [format %.1f $bound] [get_nets [$net getName]]
    set longest [expr {max($longest, $span)}]
    incr bounded
  }
  puts "runs over the front row bounded: $bounded, longest span [format %.1f $longest] um"
  return $bounded
}
