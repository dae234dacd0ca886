# Synthesis of chest

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology so wires are estimated from layers, not a wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef -library $sram/lef/$macro.lef
}

# Bar the cells that the platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the RTL with the configuration's defines
foreach define $::env(DEFINES) {
  read_rtl -define $define
}
read_rtl -top chest {*}$::env(RTL_FILES)
link_design chest

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesize
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/chest.synth.v
write_cell_counts -netlist $out/chest.synth.v -top chest $out/cell_counts.rpt
