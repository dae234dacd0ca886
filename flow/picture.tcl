# Layout picture

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Leave the supply wires out, so that cells and macros show
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
