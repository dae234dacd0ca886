# Sign-off of chest, four-lane derivative
include = "signoff/chest_l4.limits.toml"
design = "design_l4.json"

# The core and AXI clocks share a phase: s_axi_aclk is clk divided by 2 in
# functional mode, and both carry the tester's clock in shift mode.
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/l4/synth/chest.synth.v"
def = "build/l4/eco/chest.eco.def"
gds = "build/l4/final/chest.gds"

# Outline frozen with the RTL: the 3,119.52 x 1,527.12 um bounding box of the L,
# 52.8% utilization over the L at the first synthesis
[[goal]]
figure = "die_area_um2"
max = 4763900

# Exact latency of the workload run at four lanes, from the specification
[[goal]]
figure = "bench_latency_cycles"
min = 10045
max = 10045

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/sram/chest_sram_defect.sv",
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
committed = "views/l4/chest.lef"
built = "build/l4/final/chest.lef"

[[rebuilt]]
committed = "views/l4/chest_*.lib"
built = "build/l4/final/chest_*.lib"

[[rebuilt]]
committed = "views/l4/chest_*_*.sdc"
built = "build/l4/final/chest_*_*.sdc"

[[rebuilt]]
committed = "views/l4/chest_pins.csv"
built = "build/l4/final/chest_pins.csv"

[power]
sources.VDD = [["TopMetal1", 395.40, 8.56], ["TopMetal1", 1151.40, 8.56], ["TopMetal1", 1957.80, 8.56], ["TopMetal1", 2713.80, 8.56], ["TopMetal1", 42.60, 1068.98]]
sources.VSS = [["TopMetal1", 370.20, 8.56], ["TopMetal1", 1176.60, 8.56], ["TopMetal1", 1932.60, 8.56], ["TopMetal1", 2739.00, 8.15], ["TopMetal1", 17.40, 1068.98]]

