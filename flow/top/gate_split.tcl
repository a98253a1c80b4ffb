# CLOCK-GATE SPLIT
# A clock gate whose registers lie far apart gets a subtree as deep as their
# spread, and the tree then clocks the gate that much earlier than the
# registers that launch its enable. Each batch slot's 155 registers span
# about 450 um of the band, since every staging queue reads them: their
# gates sat about 290 ps before the rest of the tree, four buffer levels
# deep, and their enables missed setup by up to 43 ps (top-route-11, after
# the tree). Such a gate is split into copies, each with the same clock,
# enable and test enable and with the registers of one stretch of the band,
# placed at their middle. Each copy's subtree then spans one stretch only.
# The registers still see the same gated clock, cycle for cycle.

proc mean_of {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {round($sum / [llength $values])}]
}

proc split_clock_gates {span_um stretch_um} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span_um]
  set stretch [ord::microns_to_dbu $stretch_um]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set split 0
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {$width <= $span} {
      continue
    }

    # Stretches: one-dimensional k-means along the band, started at the
    # quantiles of the registers' x.
    set count [expr {int(ceil(double($width) / $stretch))}]
    set sinks [lsort -integer -index 0 $sinks]
    set n [llength $sinks]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
      lappend centres [lindex $sinks [expr {int(($k + 0.5) * $n / $count)}] 0]
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $count {}]
      foreach sink $sinks {
        set best 0
        for {set k 1} {$k < $count} {incr k} {
          if {abs([lindex $sink 0] - [lindex $centres $k]) < abs([lindex $sink 0] - [lindex $centres $best])} {
            set best $k
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $sink]]
      }
      set moved 0
      for {set k 0} {$k < $count} {incr k} {
        set group [lindex $groups $k]
        if {![llength $group]} {
          continue
        }
        set mean [mean_of [lmap sink $group {lindex $sink 0}]]
        if {$mean != [lindex $centres $k]} {
          lset centres $k $mean
          set moved 1
        }
      }
      if {!$moved} {
        break
      }
    }

    # Copies: the first stretch keeps the gate, each other one gets a copy.
    set master [$gate getMaster]
    set first 1
    set index 0
    foreach group $groups {
      if {![llength $group]} {
        continue
      }
      set x [mean_of [lmap sink $group {lindex $sink 0}]]
      set y [mean_of [lmap sink $group {lindex $sink 1}]]
      if {$first} {
        $gate setLocation $x $y
        set first 0
        continue
      }
      incr index
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr split
  }
  puts "clock gates: $split split into $copies more copies"
}
