# Power of one memory test group

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set group $::env(MBIST_GROUP)
set out $::env(MBIST_POWER_OUT)
set started [clock milliseconds]
file mkdir $out
puts "mbist_power: group $group on $::env(MBIST_NETLIST)"

# Report the time since the start with each step
proc step {text} {
  puts [format "mbist_power: %s (%.1f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the final netlist at the typical corner
# Power needs no placement, so the netlist that the bench simulated is read with its parasitics.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(MBIST_NETLIST)
link_design chest
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(MBIST_SPEF)
step "netlist, functional constraints and $::env(MBIST_SPEF) read"

# Annotate the activity of the group's window
read_vcd -scope $::env(MBIST_SCOPE) $::env(MBIST_VCD)
step "activity read from $::env(MBIST_VCD) under scope $::env(MBIST_SCOPE)"

# Require nearly every pin to take its activity from the dump
# A dump of another netlist matches little more than the ports, and the power would
# then rest on the default activity of every other pin.
with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "mbist_power: no count of unannotated pins in the annotation report:\n$annotation"
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "mbist_power: %d of %d pins annotated from the dump (%.2f%%)" $annotated $pins $share]
if {$share < 99.0} {
  error "mbist_power: only [format %.2f $share]% of the pins annotated, at least 99% expected"
}

# Write the clocks, whose pins take their activity from the constraints rather than the dump
set table [open $out/clocks.tsv w]
puts $table "clock\tperiod_ns"
foreach clock [all_clocks] {
  puts $table "[get_name $clock]\t[get_property $clock period]"
  puts "mbist_power: clock [get_name $clock] at [get_property $clock period] ns in the constraints"
}
close $table

# Write each SRAM's enable, write and read duty
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $memories] != 13} {
  error "mbist_power: expected 13 SRAMs, found [llength $memories]"
}
set table [open $out/memories.tsv w]
puts $table "instance\tmaster\tenable_duty\twrite_duty\tread_duty"
foreach memory $memories {
  set row [list [get_full_name $memory] [get_property $memory ref_name]]
  foreach pin {A_MEN A_WEN A_REN} {
    lassign [get_property [get_pins -of_objects $memory -filter "name == $pin"] activity] density duty origin
    if {$origin ne "vcd"} {
      error "mbist_power: [get_full_name $memory]/$pin has no activity from the dump ($origin)"
    }
    lappend row $duty
  }
  puts $table [join $row \t]
}
close $table

# Report the power by group and of each SRAM
report_power -format json -digits 6 > $out/power.json
report_power -instances $memories -format json -digits 6 > $out/memories.json
report_power
step "power written to $out"
