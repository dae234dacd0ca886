# Floorplan of chest, four-lane derivative

source [file join [file dirname [info script]] .. floorplan_steps.tcl]
read_floorplan_design RM_IHPSG13_1P_256x64_c2_bm_bist

# Count the nets between one bank wrapper's registers and the rest of the block
# These are the bus that a bank far from the spine carries through a channel,
# reported beside the channels' frozen widths.
proc bank_bus_nets {prefix} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {D Q}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {![string match $prefix.* $name]} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  dict size $nets
}
set bus_nets [bank_bus_nets u_buf1_bank3]

# Crossing channels
# The floorplan document sizes them for the 148 nets of one bank's bus, and they
# stay at that width with the outline.
set single_crossing 108.96
set double_crossing 197.76
puts [format "floorplan: %d bus nets a bank, crossing channels of %.2f um for one bank and %.2f um for two" \
  $bus_nets $single_crossing $double_crossing]

# Check the macro rows against the frozen outline
# The west arm holds two banks with the channel between them and a passage at
# the notch, and the south edge row holds three macros and the pin gap.
set west_row [expr {$row_end_space + 2 * $bank_width + $double_crossing + $channel}]
set south_row [expr {2 * $bank_width + $average_width + 280.0 + 3 * $channel + 2 * $row_end_space}]
if {$west_row > $notch_x - $core_margin_x + 0.001 || $south_row > $core_width + 0.001} {
  error [format "floorplan: the west arm needs %.2f um of %.2f um and the south edge row %.2f um of %.2f um" \
    $west_row [expr {$notch_x - $core_margin_x}] $south_row $core_width]
}

start_floorplan

# Rows of buffer 0 in the west arm
# The upper band only holds the wrapper registers of the two top banks and the
# turn of their buses into the channel, so buffer 0's lower row sits just below
# it and the spine takes the rest of the west arm's height.
set upper_band [expr {26 * $row_height}]
set buffer0_upper_y [expr {floor(($core_height - $bank_height) / $row_height) * $row_height}]
set buffer0_lower_y [expr {$buffer0_upper_y - $upper_band - $bank_height}]
set upper_spine [expr {$buffer0_lower_y - $waist}]
if {$bin_band < 100.0 || $upper_spine < $spine_half} {
  error [format "floorplan: per-bin band %.2f um and upper spine %.2f um" $bin_band $upper_spine]
}
puts [format "floorplan: spine %.2f um below the waist and %.2f um above, per-bin band %.2f um, upper band %.2f um" \
  $spine_half $upper_spine [expr {$average_y - $reference_height}] $upper_band]

set macros {}

# South edge: average bank 3, the pin gap, the reference and buffer 1 bank 3, pins north
set x $row_end_space
lappend macros [place_block *avg_bank3* RM_IHPSG13_1P_256x48_c2_bm_bist $x 0 MX]
set pin_gap_west [macro_end [lindex $macros end]]
set pin_gap 280.0
set x [expr {$pin_gap_west + $pin_gap}]
lappend macros [place_block *ref_ram* RM_IHPSG13_1P_512x64_c2_bm_bist $x 0 MX]
set x [expr {[macro_end [lindex $macros end]] + $channel}]
set far_bank [place_block *buf1_bank3* RM_IHPSG13_1P_256x64_c2_bm_bist $x 0 MX]
lappend macros $far_bank

# Buffer 1 banks 0 to 2 below the spine, pins north
# About 340 nets cross this row and the average row at the first placement:
# bank 3's bus and as many again between the per-bin band and the spine. Bank
# 3's bus rises through a channel between banks 1 and 2, over the west part of
# bank 3, into the crossbar at the inner corner, and the band's own nets take an
# opening between banks 0 and 1. Each is as wide as a channel for two buses.
set x $row_end_space
set openings {}
foreach bank {0 1 2} {
  lappend macros [place_block *buf1_bank$bank* RM_IHPSG13_1P_256x64_c2_bm_bist $x $buffer1_y MX]
  set end [macro_end [lindex $macros end]]
  set x [expr {$end + $double_crossing}]
  lappend openings [list $end $x]
}
set crossing [lindex $openings 1]
if {[lindex $crossing 0] < [macro_start $far_bank] || [lindex $crossing 1] > [macro_end $far_bank]} {
  error "floorplan: bank 3's channel does not stand over bank 3"
}
if {[macro_end [lindex $macros end]] > $core_width - $row_end_space} {
  error "floorplan: buffer 1 bank 2 runs past the east edge"
}

# Average banks 0 to 2 back to back with buffer 1, pins south onto the per-bin band
# The row leaves every opening of buffer 1's row open above it, so that the
# per-bin band reaches the spine straight through both rows.
set x $row_end_space
foreach bank {0 1 2} {
  foreach opening $openings {
    lassign $opening start end
    if {$x < $end && $x + $average_width > $start} {
      set x $end
    }
  }
  lappend macros [place_block *avg_bank$bank* RM_IHPSG13_1P_256x48_c2_bm_bist $x $average_y R0]
  set x [expr {[macro_end [lindex $macros end]] + $channel}]
}

# Buffer 0 in the west arm, pins south
# Banks 2 and 3 face the spine, and banks 0 and 1 on the top edge send their
# buses through the channel between them.
foreach {west east y} [list 2 3 $buffer0_lower_y 0 1 $buffer0_upper_y] {
  lappend macros [place_block *buf0_bank$west* RM_IHPSG13_1P_256x64_c2_bm_bist $row_end_space $y R0]
  set x [expr {[macro_end [lindex $macros end]] + $double_crossing}]
  lappend macros [place_block *buf0_bank$east* RM_IHPSG13_1P_256x64_c2_bm_bist $x $y R0]
  if {$notch_x - $core_margin_x - [macro_end [lindex $macros end]] < $channel - 2 * $site_width} {
    error "floorplan: the passage beside buffer 0 bank $east is narrower than a channel"
  }
}

# Halos, channels, notch and pins
set widest_channel [expr {max($double_crossing, $single_crossing)}]
add_macro_blockages $macros [expr {$widest_channel + 1.0}]
cut_notch
place_block_pins $pin_gap_west $pin_gap
check_macros $macros

# Swap flip-flops for scan flip-flops
source [file join [file dirname [info script]] .. scan_swap.tcl]

save_stage floorplan chest.floorplan
