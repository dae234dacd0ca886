# Spare cell groups

# Groups per unit, found by the registers' name prefix, and the clock of their flip-flops
# A configuration's settings may give a plan of their own.
if {![info exists spare_plan]} {
  set spare_plan {
    bin       {u_bin}                  clk        10
    lane      {u_lane}                 clk         7
    sequencer {u_sequencer}            clk         4
    axi       {u_regs u_axi_slave}     s_axi_aclk  4
    tap       {u_tap_out}              clk         4
    capture   {u_capture}              clk         4
    agu       {u_agu}                  clk         3
  }
}

# Cells of one group, as name, master and count
set spare_cells {
  nand   sg13g2_nand2_1   2
  nor    sg13g2_nor2_1    2
  inv    sg13g2_inv_1     2
  mux    sg13g2_mux2_1    1
  xor    sg13g2_xor2_1    1
  aoi    sg13g2_a21oi_1   1
  buf    sg13g2_buf_4     1
  flop   sg13g2_sdfrbpq_1 2
}

# Most loads that one tie cell drives, the cells' fanout limit
set spare_tie_fanout 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_row_height [expr {round(3.78 * $dbu)}]

# Locations of a unit's registers
proc unit_registers {prefixes} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      set rest [string range $name [string length $prefix] end]
      if {[string equal -length [string length $prefix] $prefix $name] && [string index $rest 0] in {. / \\ \[}} {
        lappend points [$inst getLocation]
        break
      }
    }
  }
  return $points
}

# Cluster points into k groups and return each group's register nearest its centre
# The clusters start from equal slices along the wider spread, so the result
# does not depend on any seed.
proc cluster_anchors {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $sorted [expr {$part * [llength $sorted] / $count}] [expr {($part + 1) * [llength $sorted] / $count - 1}]]
    lappend centres [mean_point $slice]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set best [nearest_index $point $centres]
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    for {set part 0} {$part < $count} {incr part} {
      set slice [lindex $members $part]
      lappend moved [expr {[llength $slice] ? [mean_point $slice] : [lindex $centres $part]}]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return [lmap centre $centres { lindex $points [nearest_index $centre $points] }]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc nearest_index {point candidates} {
  set best 0
  set best_distance inf
  set index 0
  foreach candidate $candidates {
    set distance [expr {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Tie net of a group, with a new tie cell once the last one is full
proc spare_tie {group polarity} {
  upvar #0 spare_tie_state state
  set block [ord::get_db_block]
  set key $group,$polarity
  if {![info exists state($key)] || [lindex $state($key) 1] >= $::spare_tie_fanout} {
    set index [expr {[info exists state($key)] ? [lindex $state($key) 2] + 1 : 0}]
    set master [expr {$polarity ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$polarity ? "L_HI" : "L_LO"}]
    set name ${group}_tie[expr {$polarity ? "hi" : "lo"}]$index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    set state($key) [list $net 0 $index]
    lappend ::spare_group_cells($group) $tie
  }
  lset state($key) 1 [expr {[lindex $state($key) 1] + 1}]
  return [lindex $state($key) 0]
}

# Build the groups at their anchors
set spare_groups 0
set spare_flops {}
set spare_gates {}
foreach {unit prefixes domain count} $spare_plan {
  set points [unit_registers $prefixes]
  if {[llength $points] < $count} {
    error "spares: [llength $points] registers of $prefixes for $count groups"
  }
  set clock_net [[$block findBTerm $domain] getNet]
  set index 0
  foreach anchor [cluster_anchors $points $count] {
    set group spare_${unit}_$index
    set spare_group_cells($group) {}

    # Make the cells and tie each input
    # NAND inputs take the group's high tie and every other input its low
    # ties, so the flip-flops sit in reset with their data and scan enable low.
    foreach {kind master number} $spare_cells {
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group}_$kind$copy]
        lappend spare_group_cells($group) $inst
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [spare_tie $group [expr {$kind eq "nand"}]]
          }
        }
      }
    }

    # Lay the group out in four rows at the anchor for the legalizer
    lassign $anchor x0 y0
    set row 0
    set x $x0
    foreach inst $spare_group_cells($group) {
      $inst setLocation $x [expr {$y0 + ($row - 2) * $spare_row_height}]
      $inst setPlacementStatus PLACED
      incr row
      if {$row == 4} {
        set row 0
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }
    foreach inst $spare_group_cells($group) {
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend spare_flops $inst
      } else {
        lappend spare_gates $inst
      }
    }
    puts [format "spares: %s at (%.1f, %.1f) um beside %s on %s, %d cells" $group \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $prefixes $domain [llength $spare_group_cells($group)]]
    incr spare_groups
    incr index
  }
}

# Keep the gates and ties from being removed or resized
# The flip-flops stay free, because the clock tree builder stops on a
# flip-flop that may not be touched.
set_dont_touch [get_cells [lmap inst $spare_gates { $inst getName }]]
set_dont_touch [get_nets spare_*_tie*_net]
puts "spares: $spare_groups groups, [llength $spare_gates] gates and ties, [llength $spare_flops] flip-flops"
