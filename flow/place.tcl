# Placement of chest

source [file join [file dirname [info script]] common.tcl]
read_stage pdn chest.pdn

# Global placement
global_placement -timing_driven -density 0.60

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells beside the logic they serve, after the chains so that none joins one
source [file join [file dirname [info script]] spares.tcl]
global_connect

# Check the constraints once every scan input is driven
set findings $::env(BUILD_DIR)/place/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $findings
set channel [open $findings]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  error "place: the constraints leave endpoints unconstrained or registers unclocked"
}

# Port buffers and electrical repair
# The test controls are freed while buffering and repairing, so that scan_en
# and test_mode get buffer trees like any other net, and held again after.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Detailed placement
detailed_placement

# Repair again on legal places
# Wires that have to leave through the channels of a macro row are only seen
# as such once the cells are legal, so the repairs run again here.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner, with derates and uncertainty
estimate_parasitics -placement
set report [open $::env(BUILD_DIR)/place/timing.rpt w]
foreach clock {clk s_axi_aclk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set line [format "place: %s setup worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $clock $worst [expr {min(0.0, $worst)}] $total $failing]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(BUILD_DIR)/place/paths.rpt
report_design_area

save_stage place chest.placed
write_verilog $::env(BUILD_DIR)/place/chest.placed.v

# Route globally to measure congestion, after the placed database is saved
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/place/congestion.rpt
