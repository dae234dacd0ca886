# Paths through the average memories' data branches

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set macros $::env(MACROS)
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set report $::env(REPORT)
puts "sram_branch: $corner corner on $::env(LAST_DB)"

# Read the last layout at one corner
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
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Find the register behind the fold's blended word, bit 8
set launch [get_cells -quiet -filter "ref_name =~ sg13g2_*dfrbp*" *blended\[8\]*]
if {[llength $launch] != 1} {
  error "sram_branch: expected one register for u_bin.blended\[8\], found [llength $launch]"
}
set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
set data_pins [get_pins -quiet -filter "lib_pin_name == A_DIN\[8\]" u_bin.u_avg_bank*.u_sram/*]
if {[llength $data_pins] != 4} {
  error "sram_branch: expected four average memory A_DIN\[8\] pins, found [llength $data_pins]"
}

# Report the worst setup path from the register and the worst hold path into each memory
set channel [open $report w]
if {$corner eq "slow"} {
  set side max
  set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
} else {
  set side min
  set paths [find_timing_paths -from $clock_pin -to $data_pins -path_delay min -group_path_count 4 \
    -endpoint_path_count 1]
}
if {![llength $paths]} {
  error "sram_branch: no $side path from [get_full_name $launch]"
}
foreach path $paths {
  puts [format "sram_branch: %s %s slack %.3f ns to %s" $corner $side [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
with_output_to_variable text [list report_checks -from $clock_pin \
  {*}[expr {$side eq "min" ? [list -to $data_pins -group_path_count 4 -endpoint_path_count 1] : {}}] \
  -path_delay $side -fields {fanout cap slew} -digits 3]
puts $channel $text
close $channel
puts "sram_branch: wrote $report"
