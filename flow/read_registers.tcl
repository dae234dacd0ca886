# Read registers and comparators beside their SRAMs

# The placer pulls a read register toward the logic that its output feeds, up to
# 1.4 mm from its SRAM, and buffers the read data over that distance. Each
# register on a read data pin is therefore placed in the first rows outside the
# macro's halo, in front of its pin, and fixed there before global placement.
# The memory test's compare result registers go in the next row out, so that the
# comparator between the two stays beside the macro as well.
set block [ord::get_db_block]
set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set read_rows 2
set compare_patterns {*.u_check.fail* *.u_check.lowest*}

# Rows by their lower edge, each as a list of {x0 x1 orientation}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_pitch [$site getHeight]
set core_y [tcl::mathfunc::min {*}[dict keys $rows_at]]

# Legal x nearest to a wanted one in the row at y, after x_free, as {x orientation}
proc row_place {inst wanted x_free y} {
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::rows_at $y]} { return {} }
  set x [expr {max($wanted, $x_free)}]
  foreach segment [dict get $::rows_at $y] {
    lassign $segment x0 x1 orientation
    if {$x + $width <= $x0 || $x >= $x1} continue
    set x [expr {$x0 + int(ceil(double(max($x, $x0) - $x0) / $::site_width)) * $::site_width}]
    if {$x + $width > $x1} continue
    return [list $x $orientation]
  }
  return {}
}

# Fix an instance at a legal place of a row
proc fix_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Cells of a register's data cone back to other registers, and the macros whose
# read registers that cone reaches, as {cells macros}
proc data_cone {register} {
  set cells {}
  set macros {}
  set seen [dict create]
  set waiting [list [[$register findITerm D] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::read_owner [$inst getName]]} {
        lappend macros [dict get $::read_owner [$inst getName]]
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend waiting [$input getNet] }
      }
    }
  }
  list $cells [lsort -unique $macros]
}

# Read registers of each macro in the two rows in front of its pins
set read_owner [dict create]
set outward [dict create]
set held 0
set loose 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]

  # Registers on the read data pins, in the order of their pins along the edge
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set south [expr {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro} continue
      if {[$inst findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
        incr loose
        continue
      }
      lappend registers [list $pin_x $inst]
    }
  }
  if {![llength $registers]} continue

  # Rows outward from the pin edge, clear of the halo
  if {$south} {
    set first [expr {int(floor(double([$box yMin] - $halo - $core_y) / $row_pitch)) - 1}]
    set step -1
  } else {
    set first [expr {int(ceil(double([$box yMax] + $halo - $core_y) / $row_pitch))}]
    set step 1
  }
  set lines {}
  for {set index 0} {$index <= $read_rows} {incr index} {
    lappend lines [expr {$core_y + ($first + $step * $index) * $row_pitch}]
  }
  set registers [lsort -integer -index 0 $registers]
  set middle [expr {([lindex $registers 0 0] + [lindex $registers end 0]) / 2}]
  dict set outward [$macro getName] [list [lindex $lines end] $middle]

  # Take each read register to the row where it lands nearest its pin
  set free [lrepeat $read_rows -1]
  foreach entry $registers {
    lassign $entry pin_x inst
    set wanted [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set best {}
    for {set index 0} {$index < $read_rows} {incr index} {
      set place [row_place $inst $wanted [lindex $free $index] [lindex $lines $index]]
      if {![llength $place]} continue
      set miss [expr {abs([lindex $place 0] - $wanted)}]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $index {*}$place]
      }
    }
    if {![llength $best]} {
      error "place: no row in front of [$macro getName] for [$inst getName]"
    }
    lassign $best miss index x orientation
    fix_at $inst $x [lindex $lines $index] $orientation
    lset free $index [expr {$x + [[$inst getMaster] getWidth]}]
    dict set read_owner [$inst getName] [$macro getName]
    incr held
  }
}
puts "place: $held read registers fixed beside their SRAM pins, $loose read data loads left to the placer"

# Compare result registers of each macro, side by side in the next row out
set compares [dict create]
set cone_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} continue
  set matched 0
  foreach pattern $compare_patterns {
    if {[string match $pattern [$inst getName]]} { set matched 1 }
  }
  if {!$matched} continue
  lassign [data_cone $inst] cells macros
  if {[llength $macros] != 1} {
    error "place: compare register [$inst getName] reads the read registers of [llength $macros] macros"
  }
  set macro [lindex $macros 0]
  dict lappend compares $macro $inst
  foreach cell $cells {
    dict set cone_of [$cell getName] $macro 1
  }
}
set compare_count 0
dict for {macro registers} $compares {
  lassign [dict get $outward $macro] y middle
  set width 0
  foreach inst $registers { incr width [[$inst getMaster] getWidth] }
  set x [expr {$middle - $width / 2}]
  foreach entry [lsort -index 0 [lmap inst $registers { list [$inst getName] $inst }]] {
    set inst [lindex $entry 1]
    set place [row_place $inst $x $x $y]
    if {![llength $place]} {
      error "place: no row beside $macro for [$inst getName]"
    }
    fix_at $inst [lindex $place 0] $y [lindex $place 1]
    set x [expr {[lindex $place 0] + [[$inst getMaster] getWidth]}]
    incr compare_count
  }
}
puts "place: $compare_count compare registers fixed beside [dict size $compares] SRAMs"

# Comparator cells in a region in front of their SRAM
# The exclusive-ORs share the read data nets with the crossbar, which pulls them
# hundreds of um away, so each comparator's cells go into a region along the read
# pins. The placer keeps a region's cells in and every other cell out, so the
# region is only seven rows deep. A cell that several comparators share stays free.
set depth [expr {7 * $row_pitch}]
set region_cells 0
dict for {macro registers} $compares {
  set box [[$block findInst $macro] getBBox]
  set pins {}
  foreach iterm [[$block findInst $macro] getITerms] {
    if {[string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]]} { lappend pins [[$iterm getBBox] xMin] }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pins] - $halo}]
  set x1 [expr {[tcl::mathfunc::max {*}$pins] + $halo}]
  if {[lindex [dict get $outward $macro] 0] < [$box yMin]} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  set region [odb::dbRegion_create $block comparator_[string map {. _} $macro]]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict for {name owners} $cone_of {
    if {[dict keys $owners] ne [list $macro]} continue
    $region addInst [$block findInst $name]
    incr region_cells
  }
}
puts "place: $region_cells comparator cells in regions along [dict size $compares] SRAMs"
