# Sign-off of chest
include = "signoff/chest.limits.toml"
design = "design.json"

# The core and AXI clocks share a phase: s_axi_aclk is clk divided by 2 in
# functional mode, and both carry the tester's clock in shift mode.
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/synth/chest.synth.v"
def = "build/eco/chest.eco.def"
gds = "build/final/chest.gds"

# Release 1.3 cuts the power-virus window's power from release 1.1's 29.15 mW by
# clock gates on register groups, at the same clock and margins.
[[goal]]
figure = "power_mw"
max = 25.5

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/sram/chest_sram_defect.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/sram/chest_sram_defect.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "tb/sram/chest_sram_defect.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Scan ports carry no data in functional mode. Half a period each way keeps
# their paths timed against the clock of their chain.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and eight chains are put in after the floorplan; scan_en is low in functional mode"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the slave ignores address bits 1:0 as the interface specification states"

[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["u_axi_slave.bvalid*", "u_axi_slave.rvalid*"]
modes = ["func"]
reason = "the AXI protocol wants both response valids low throughout a reset, so the pin clears them directly; the internal reset holds their inputs low while the clear releases (make axi-release-proof proves it)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own domain's two-flop synchronizer"

# Hand-off views, which make final writes from the last layout
[[rebuilt]]
committed = "views/chest.lef"
built = "build/final/chest.lef"

[[rebuilt]]
committed = "views/chest_*.lib"
built = "build/final/chest_*.lib"

[[rebuilt]]
committed = "views/chest_*_*.sdc"
built = "build/final/chest_*_*.sdc"

[[rebuilt]]
committed = "views/chest_pins.csv"
built = "build/final/chest_pins.csv"

[power]
sources.VDD = [["TopMetal1", 345.00, 8.56], ["TopMetal1", 1000.20, 8.56], ["TopMetal1", 1655.40, 8.56], ["TopMetal1", 42.60, 458.14], ["TopMetal1", 42.60, 1068.98]]
sources.VSS = [["TopMetal1", 319.80, 8.56], ["TopMetal1", 975.00, 8.56], ["TopMetal1", 1680.60, 8.56], ["TopMetal1", 17.40, 458.14], ["TopMetal1", 17.40, 1068.98]]

