# New paths of revision 1.2 in one mode

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] start_irq_paths.tcl]

# Read the layout at both corners with the mode's constraints
# Before routing that is the connected layout on placement estimates, after
# it the routed one with the hand-off parasitics of each corner.
read_corner_inputs
set routed [info exists ::env(SPEF_DIR)]
read_db [expr {$routed ? $::env(START_IRQ_DB) : "$::env(START_IRQ_DIR)/chest.start_irq.connected.odb"}]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_scene slow
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/chest.$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# Time the new paths
set channel [open $::env(START_IRQ_DIR)/new_paths.txt]
set new_paths [concat {*}[split [string trim [read $channel]] "\n"]]
close $channel
set stage [expr {$routed ? "routed" : "placed"}]
report_new_paths start_irq_${stage}_$::env(MODE) $new_paths $::env(START_IRQ_DIR)/new_paths_${stage}_$::env(MODE).rpt
