# Floorplan steps of both configurations

source [file join [file dirname [info script]] common.tcl]

set site_width 0.48
set row_height 3.78
set channel 80.0
set halo 10.0
set row_end_space 20.0

# Size of a macro master in um
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Read the netlist, the macro sizes and the frozen outline
# The configuration's settings give the die and the notch, and the rows fill
# the core between margins of ten sites and one row.
proc read_floorplan_design {bank_master} {
  global block dbu site_width row_height cell_area macro_area
  global bank_width bank_height average_width average_height reference_width reference_height
  global die_size notch_origin utilization_ceiling die_width die_height notch_x notch_y
  global core_margin_x core_margin_y core_width core_height rows waist_rows

  read_design_inputs
  read_verilog $::env(NETLIST)
  link_design chest
  read_sdc $::env(SDC_FUNC)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  lassign [master_size $bank_master] bank_width bank_height
  lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] average_width average_height
  lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] reference_width reference_height

  # Sum the cell and macro area of the synthesized netlist
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Take the outline from the settings
  foreach name {die_size notch_origin utilization_ceiling} {
    if {![info exists $name]} {
      error "floorplan: the flow settings do not set $name"
    }
  }
  lassign $die_size die_width die_height
  lassign $notch_origin notch_x notch_y
  set core_margin_x [expr {10 * $site_width}]
  set core_margin_y $row_height
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  set rows [expr {round($core_height / $row_height)}]
  set waist_rows [expr {round(($notch_y - $core_margin_y) / $row_height)}]
  if {abs($rows * $row_height - $core_height) > 0.001 || abs($core_margin_y + $waist_rows * $row_height - $notch_y) > 0.001} {
    error "floorplan: the core or the waist does not end on a row boundary"
  }
}

# Check the utilization, start the floorplan and size the lower half's bands
# The lower half holds, from the south edge, the reference row, the per-bin
# band, the average and buffer 1 rows back to back, and the spine's lower half.
proc start_floorplan {} {
  global cell_area macro_area utilization_ceiling die_width die_height notch_x notch_y rows
  global core_margin_x core_margin_y core_width core_height waist_rows row_height
  global bank_height average_height reference_height
  global waist lower_macros spine_half bin_band average_y buffer1_y

  # Check the utilization over the L against the ceiling
  set notch_area [expr {($die_width - $core_margin_x - $notch_x) * ($die_height - $core_margin_y - $notch_y)}]
  set l_area [expr {$core_width * $core_height - $notch_area}]
  set utilization [expr {($cell_area + $macro_area) / $l_area}]
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%, ceiling %.1f%%" \
    $cell_area $macro_area $l_area [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
  if {$utilization > $utilization_ceiling} {
    error [format "floorplan: utilization over the L is %.1f%%, above the ceiling of %.1f%%" \
      [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
  }
  puts [format "floorplan: die %.2f x %.2f um, %d rows, notch from (%.2f, %.2f)" $die_width $die_height $rows $notch_x $notch_y]

  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

  # Lay tracks on the cells' grid
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  # Size the bands below the waist
  set waist [expr {$waist_rows * $row_height}]
  set lower_macros [expr {$reference_height + 2 * $bank_height}]
  set lower_space [expr {$waist - $lower_macros}]
  set spine_half [expr {round(0.45 * $lower_space / $row_height) * $row_height}]
  set bin_band [expr {$lower_space - $spine_half}]
  set seam [expr {8 * $row_height}]
  set average_y [expr {ceil(($reference_height + $bin_band - $seam) / $row_height) * $row_height}]
  set buffer1_y [expr {$average_y + $average_height + $seam}]
}

# Place one macro, found by name and master
proc place_block {pattern master x y orientation} {
  set found [get_cells -filter "ref_name == $master" $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  set name [get_full_name [lindex $found 0]]
  set x [expr {$::core_margin_x + ceil($x / $::site_width - 1e-6) * $::site_width}]
  set y [expr {$::core_margin_y + $y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  return $name
}

# Edges of a placed macro, from the core's west edge
proc macro_start {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  expr {double([$box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] - $::core_margin_x}
}
proc macro_end {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  expr {double([$box xMax]) / [[ord::get_db_block] getDbUnitsPerMicron] - $::core_margin_x}
}

# Put halos round the macros and soft blockages in the channels of a row
# Channels between macros of a row carry the crossing buses, so the soft
# blockages keep the placer's logic out of their mouths. A gap counts as a
# channel up to widest_gap um.
proc add_macro_blockages {macros widest_gap} {
  global die_width die_height core_margin_x core_margin_y halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $macros {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x0 [expr {max($core_margin_x, double([$box xMin]) / $dbu - $halo)}]
    set y0 [expr {max($core_margin_y, double([$box yMin]) / $dbu - $halo)}]
    set x1 [expr {min($die_width - $core_margin_x, double([$box xMax]) / $dbu + $halo)}]
    set y1 [expr {min($die_height - $core_margin_y, double([$box yMax]) / $dbu + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
  foreach name $macros {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    foreach other $macros {
      set next [[[ord::get_db_block] findInst $other] getBBox]
      set gap [expr {[$next xMin] - [$box xMax]}]
      if {[$next yMin] == [$box yMin] && $gap > 0 && $gap <= $widest_gap * $dbu} {
        set region [list [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$next xMin]) / $dbu - $halo}] [expr {double([$box yMax]) / $dbu}]]
        create_blockage -region $region -soft
      }
    }
  }
}

# Block the equalizer's notch and cut the rows at its edges
# The row under the notch is cut short too, because its upper rail would lie
# half inside the notch's obstruction and never be drawn.
proc cut_notch {} {
  global die_width die_height notch_x notch_y halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch [list $notch_x $notch_y $die_width $die_height]
  create_blockage -region $notch
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      create_obstruction -region $notch -layer [$layer getName]
    }
  }

  cut_rows -halo_width_x $halo -halo_width_y $halo
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= $notch_y * $dbu && [$box xMax] > $notch_x * $dbu} {
      set site [$row getSite]
      set name [$row getName]
      set origin [$row getOrigin]
      set orientation [$row getOrient]
      set sites [expr {int(($notch_x * $dbu - [lindex $origin 0]) / [$site getWidth])}]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
      }
    }
  }
}

# Draw one fixed pin shape, in microns
# place_pin refuses a shape that touches a routing obstruction, and the tap
# pins must end on the notch's obstruction, so their shapes go into the
# database directly.
proc place_pin_shape {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}

# Place the pins of the west edge, the notch and the south edge
# The south pins go into the gap of the south edge row between pin_gap_west
# and pin_gap_west + pin_gap, in um from the core's west edge.
proc place_block_pins {pin_gap_west pin_gap} {
  global notch_x notch_y spine_half core_margin_x halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Place the symbol pins on the west edge at the spine
  # Each pin's centre line is a track of its layer, five Metal3 tracks apart,
  # so that a chip wire can meet it straight without entering the L.
  set track_x 0.48
  set track_y 0.42
  set pitch [expr {5 * $track_y}]
  set spine_y [expr {$notch_y - $spine_half / 2}]
  set symbol_pins [get_ports {sym_valid sym_first sym_i[*] sym_q[*]}]
  set y [expr {round(($spine_y - $pitch * [llength $symbol_pins] / 2) / $track_y) * $track_y}]
  foreach port $symbol_pins {
    place_pin -pin_name [get_full_name $port] -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.3}
    set y [expr {$y + $pitch}]
  }

  # Draw the tap pins on both inner edges of the notch, starting at the corner
  set tap_pins [get_ports {tap_valid tap_ready tap_index[*] tap_data[*]}]
  set half [expr {[llength $tap_pins] / 2}]
  set pin_width 0.3
  set pin_depth 1.0
  set corner_offset 10.08
  set offset $corner_offset
  foreach port [lrange $tap_pins 0 [expr {$half - 1}]] {
    set x [expr {$notch_x + $offset}]
    place_pin_shape [get_full_name $port] Metal2 \
      [expr {$x - $pin_width / 2}] [expr {$notch_y - $pin_depth}] [expr {$x + $pin_width / 2}] $notch_y
    set offset [expr {$offset + 4 * $track_x}]
  }
  set offset $corner_offset
  foreach port [lrange $tap_pins $half end] {
    set y [expr {$notch_y + $offset}]
    place_pin_shape [get_full_name $port] Metal3 \
      [expr {$notch_x - $pin_depth}] [expr {$y - $pin_width / 2}] $notch_x [expr {$y + $pin_width / 2}]
    set offset [expr {$offset + 5 * $track_y}]
  }

  # Let the tap pins abut the notch
  # The router counts a pin that touches an obstruction as a short unless the
  # obstruction's own spacing is 0, so the notch's obstructions on the two tap
  # layers get that spacing.
  set abutted {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {Metal2 Metal3} && [$box xMin] == round($notch_x * $dbu) && [$box yMin] == round($notch_y * $dbu)} {
      $obstruction setMinSpacing 0
      lappend abutted $layer
    }
  }
  if {[lsort $abutted] ne {Metal2 Metal3}} {
    error "floorplan: notch obstructions on [llength $abutted] tap layers, not Metal2 and Metal3"
  }

  # Place the south pins in the gap of the south edge row
  set south_pins [get_ports {test_mode scan_en scan_in[*] scan_out[*] rst_n clk s_axi_aclk s_axi_aresetn
    s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}]
  set gap_start [expr {$core_margin_x + $pin_gap_west + $halo}]
  set gap_end [expr {$core_margin_x + $pin_gap_west + $pin_gap - $halo}]
  set pitch [expr {floor(min(2.0, ($gap_end - $gap_start) / ([llength $south_pins] + 1)) / 0.48) * 0.48}]
  set x [expr {ceil(($gap_start + $pitch) / 0.48) * 0.48}]
  foreach port $south_pins {
    place_pin -pin_name [get_full_name $port] -layer Metal2 -location [list $x 0.5] -pin_size {0.3 1.0}
    set x [expr {$x + $pitch}]
  }
}

# Check the macros' orientation, grid, core, notch and spacing
proc check_macros {macros} {
  global notch_x notch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set least_channel 80.0
  set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
  set core [$block getCoreArea]
  foreach name $macros {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getOrient] ni {R0 MX}} { error "floorplan: $name is turned [$inst getOrient]" }
    if {$x % $grid || $y % $grid} { error "floorplan: $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: $name lies outside the core"
    }
    if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
      error "floorplan: $name reaches into the notch"
    }
    foreach other $macros {
      if {$other eq $name} continue
      set next [[$block findInst $other] getBBox]
      set apart_x [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
      set apart_y [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
      if {$apart_x < 0 && $apart_y < 0} { error "floorplan: $name overlaps $other" }
      if {$apart_y < 0 && $apart_x < $least_channel * $dbu} { error "floorplan: $name is closer than $least_channel um to $other" }
    }
  }
  if {[llength $macros] != 13} {
    error "floorplan: [llength $macros] macros placed, not 13"
  }
}
