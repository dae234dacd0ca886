# Post-route repair of chest

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Read the routed layout at both corners
# Both clocks are primary clocks on their own ports, with no generated clock
# inside the block, so the two corners loaded together give each its own
# latencies.
set routed $::env(BUILD_DIR)/route/chest.routed.odb
if {[info exists ::env(ECO_INPUT)]} {
  set routed $::env(ECO_INPUT)
}
set eco_dir $::env(BUILD_DIR)/eco
if {[info exists ::env(ECO_DIR)]} {
  set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir $::env(BUILD_DIR)/eco
read_corner_db $routed 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
use_kit_cut_resistances

# Margins on extracted wires
# Sign-off must read at least 0.10 ns of hold at the fast corner and 0.55 ns
# of setup at the slow one. This session extracts one nominal capacitance for
# both corners, where sign-off scales it by 1.12 and 0.88, so it reads setup
# up to 0.3 ns better than sign-off where a small cell drives a long wire, and
# both are asked for with room.
set hold_margin 0.13
set setup_margin 0.95

# Time the routed layout
proc report_worst_paths {file} {
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
}
extract_for_timing $rules
report_slack eco $eco_dir/timing_before.rpt
report_worst_paths $eco_dir/paths_before.rpt

# Free the test controls and the reset pins' hold
# The repair then sees the scan paths and the reset bypass of shift mode too.
set test_controls [get_ports {test_mode scan_en}]
set resets [get_ports {rst_n s_axi_aresetn}]
unset_case_analysis $test_controls
unset_path_exceptions -hold -from $resets

# Repair, route the touched nets and extract again
remove_fillers
repair_on_extracted_wires $rules $setup_margin $hold_margin

# Restore the functional constraints
set_case_analysis 0 $test_controls
set_false_path -hold -from $resets

# Check antennas and router markers
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
drt::check_drc -output_file $eco_dir/drc.rpt
set channel [open $eco_dir/drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $markers router violations"
if {$antennas > 0 || $markers > 0} {
  error "eco: routing is not clean, see $eco_dir"
}

# Put the fill cells back
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $eco_dir/chest.eco.odb
write_def $eco_dir/chest.eco.def
write_verilog -remove_cells {sg13g2_fill_*} $eco_dir/chest.eco.v

# Time the repaired layout
extract_for_timing $rules
check_clocks eco
report_slack eco $eco_dir/timing.rpt
report_worst_paths $eco_dir/paths.rpt
report_design_area
