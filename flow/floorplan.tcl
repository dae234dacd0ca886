# Floorplan of chest

source [file join [file dirname [info script]] floorplan_steps.tcl]
read_floorplan_design RM_IHPSG13_1P_256x32_c2_bm_bist

# Check the macro rows against the frozen outline
set least_band 100.0
set widest_row [expr {3 * $average_width + 2 * $channel + 2 * $row_end_space}]
set upper_macros [expr {2 * $bank_height}]
set upper_space [expr {$core_height - $waist_rows * $row_height - $upper_macros}]
if {$widest_row > $core_width || $upper_space < 2 * $least_band} {
  error [format "floorplan: the average row needs %.2f um of the core's %.2f um, and the upper bands have %.2f um" \
    $widest_row $core_width $upper_space]
}

start_floorplan

# Rows of buffer 0 in the west arm
set buffer0_lower_y [expr {$waist + $spine_half}]
set buffer0_upper_y [expr {floor(($core_height - $bank_height) / $row_height) * $row_height}]
puts [format "floorplan: spine %.2f um, per-bin band %.2f um, upper band %.2f um" [expr {2 * $spine_half}] \
  [expr {$average_y - $reference_height}] [expr {$buffer0_upper_y - $buffer0_lower_y - $bank_height}]]

set macros {}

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

# Halos, channels, notch and pins
add_macro_blockages $macros [expr {2 * $channel}]
cut_notch
place_block_pins $pin_gap_west $pin_gap
check_macros $macros

# Swap flip-flops for scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage floorplan chest.floorplan
