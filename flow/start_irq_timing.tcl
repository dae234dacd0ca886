# New paths of revision 1.2 in one mode before routing

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] start_irq_paths.tcl]

# Read the connected layout at both corners with the mode's constraints
read_corner_inputs
read_db $::env(START_IRQ_DIR)/chest.start_irq.connected.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_scene slow

# Time the new paths on placement estimates
set channel [open $::env(START_IRQ_DIR)/new_paths.txt]
set new_paths [concat {*}[split [string trim [read $channel]] "\n"]]
close $channel
estimate_parasitics -placement
report_new_paths start_irq_$::env(MODE) $new_paths $::env(START_IRQ_DIR)/new_paths_placed_$::env(MODE).rpt
