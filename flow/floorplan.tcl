# Floorplan of chest

source [file join [file dirname [info script]] common.tcl]
read_design_inputs
read_verilog $::env(NETLIST)
link_design chest
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Macro sizes
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_256x48_c2_bm_bist] average_width average_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] reference_width reference_height

# Cell and macro area of the synthesized netlist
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

# Frozen outline
# The configuration's settings give the die and the notch, and the rows fill
# the core between margins of ten sites and one row.
foreach name {die_size notch_origin utilization_ceiling} {
  if {![info exists $name]} {
    error "floorplan: the flow settings do not set $name"
  }
}
lassign $die_size die_width die_height
lassign $notch_origin notch_x notch_y
set channel 80.0
set row_end_space 20.0
set least_band 100.0
set core_margin_x [expr {10 * $site_width}]
set core_margin_y $row_height
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set rows [expr {round($core_height / $row_height)}]
set waist_rows [expr {round(($notch_y - $core_margin_y) / $row_height)}]
if {abs($rows * $row_height - $core_height) > 0.001 || abs($core_margin_y + $waist_rows * $row_height - $notch_y) > 0.001} {
  error "floorplan: the core or the waist does not end on a row boundary"
}

# Check the macro rows against the frozen outline
set widest_row [expr {3 * $average_width + 2 * $channel + 2 * $row_end_space}]
set lower_macros [expr {$reference_height + 2 * $bank_height}]
set upper_macros [expr {2 * $bank_height}]
set upper_space [expr {$core_height - $waist_rows * $row_height - $upper_macros}]
if {$widest_row > $core_width || $upper_space < 2 * $least_band} {
  error [format "floorplan: the average row needs %.2f um of the core's %.2f um, and the upper bands have %.2f um" \
    $widest_row $core_width $upper_space]
}

# Utilization over the L, against the ceiling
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

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Row heights of the waist
# The lower half holds, from the south edge, the reference row, the per-bin
# band, the average and buffer 1 rows back to back, and the spine's lower half.
set waist [expr {$waist_rows * $row_height}]
set lower_space [expr {$waist - $lower_macros}]
set spine_half [expr {round(0.45 * $lower_space / $row_height) * $row_height}]
set bin_band [expr {$lower_space - $spine_half}]
set seam [expr {8 * $row_height}]
set average_y [expr {ceil(($reference_height + $bin_band - $seam) / $row_height) * $row_height}]
set buffer1_y [expr {$average_y + $average_height + $seam}]
set buffer0_lower_y [expr {$waist + $spine_half}]
set buffer0_upper_y [expr {floor(($core_height - $bank_height) / $row_height) * $row_height}]
puts [format "floorplan: spine %.2f um, per-bin band %.2f um, upper band %.2f um" [expr {2 * $spine_half}] \
  [expr {$average_y - $reference_height}] [expr {$buffer0_upper_y - $buffer0_lower_y - $bank_height}]]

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
set macros {}

# East edge of a placed macro, from the core's west edge
proc macro_end {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  expr {double([$box xMax]) / [[ord::get_db_block] getDbUnitsPerMicron] - $::core_margin_x}
}

# Reference and average bank 3 on the south edge, pins north
set x $row_end_space
lappend macros [place_block *avg_bank3* RM_IHPSG13_1P_256x48_c2_bm_bist $x 0 MX]
set pin_gap_west [macro_end [lindex $macros end]]
set pin_gap 280.0
set x [expr {$pin_gap_west + $pin_gap}]
lappend macros [place_block *ref_ram* RM_IHPSG13_1P_512x64_c2_bm_bist $x 0 MX]

# Average banks 0 to 2, pins south onto the per-bin band
set x $row_end_space
for {set bank 0} {$bank < 3} {incr bank} {
  lappend macros [place_block *avg_bank$bank* RM_IHPSG13_1P_256x48_c2_bm_bist $x $average_y R0]
  set x [expr {[macro_end [lindex $macros end]] + $channel}]
}

# Buffer 1 back to back with the average banks, pins north onto the spine
set row_width [expr {4 * $bank_width + 3 * $channel}]
set x [expr {($core_width - $row_width) / 2}]
for {set bank 0} {$bank < 4} {incr bank} {
  lappend macros [place_block *buf1_bank$bank* RM_IHPSG13_1P_256x32_c2_bm_bist $x $buffer1_y MX]
  set x [expr {[macro_end [lindex $macros end]] + $channel}]
}

# Buffer 0 in the west arm, pins south
foreach {west east y} [list 2 3 $buffer0_lower_y 0 1 $buffer0_upper_y] {
  lappend macros [place_block *buf0_bank$west* RM_IHPSG13_1P_256x32_c2_bm_bist $row_end_space $y R0]
  set x [expr {[macro_end [lindex $macros end]] + $channel}]
  lappend macros [place_block *buf0_bank$east* RM_IHPSG13_1P_256x32_c2_bm_bist $x $y R0]
}

# Halos and channels
# Channels between macros of a row carry the crossing buses, so they get soft
# blockages that keep the placer's logic out of their mouths.
set halo 10.0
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
    if {[$next yMin] == [$box yMin] && $gap > 0 && $gap <= 2 * $channel * $dbu} {
      set region [list [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$next xMin]) / $dbu - $halo}] [expr {double([$box yMax]) / $dbu}]]
      create_blockage -region $region -soft
    }
  }
}

# Equalizer notch
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# Rows
# The row under the notch is cut short too, because its upper rail would lie
# half inside the notch's obstruction and never be drawn.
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

# Pins on the west edge at the spine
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

# Tap pins on both inner edges of the notch, starting at the corner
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

# South pins in the gap of the reference row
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

# Check the macros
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
  foreach other $macros {
    if {$other eq $name} continue
    set next [[$block findInst $other] getBBox]
    set apart_x [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
    set apart_y [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
    if {$apart_x < 0 && $apart_y < 0} { error "floorplan: $name overlaps $other" }
    if {$apart_y < 0 && $apart_x < $least_channel * $dbu} { error "floorplan: $name is closer than $least_channel um to $other" }
  }
}

# Swap flip-flops for scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan chest.floorplan
