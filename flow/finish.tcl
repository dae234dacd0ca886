# Hand-off views of chest at one corner

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set final $::env(FINAL_DIR)
source [file join [file dirname [info script]] common.tcl]
set macros $::env(MACROS)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Read the last layout with this corner's Liberty alone
# One corner a session, because with several loaded the fast view would get
# the slow corner's clock-to-output times.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_[dict get $macro_views $corner].lib
}
read_db $::env(LAST_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Put the kit's via resistances back
use_kit_cut_resistances

# Extract, scale to the corner and time on the same parasitics
# The kit's rules hold one nominal corner. The slow file gets 12% more
# capacitance and the fast one 12% less, the RC corners that sign-off times.
set spef $final/chest.$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
set factor [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $factor PF\n" text]} {
  error "final: no C_UNIT line of 1 PF in $spef"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
read_spef $spef
puts "final: $corner parasitics in $spef, capacitance times $factor"

# Timing view, with a first line that names its generator
set liberty $final/chest_$corner.lib
write_timing_model -library_name chest_$corner $liberty
set channel [open $liberty]
set text [read $channel]
close $channel
if {[regexp {^/\*[^\n]*\*/\n} $text]} {
  set text [string range $text [expr {[string first "\n" $text] + 1}] end]
}
set channel [open $liberty w]
puts $channel "/* Timing view of chest at the $corner corner, written by flow/finish.tcl */"
puts -nonewline $channel $text
close $channel
puts "final: $corner timing view in $liberty"

# Abstract, once, for scripts/abstract_lef.py to cut to the L
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)
  puts "final: raw abstract in $::env(ABSTRACT_RAW)"
}
