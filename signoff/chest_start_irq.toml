# Sign-off of revision 1.2 of chest: the capture-start interrupt in metal on release 1.1
include = "signoff/chest.limits.toml"
design = "build/start_irq/design.json"

# The core and AXI clocks share a phase: s_axi_aclk is clk divided by 2 in
# functional mode, and both carry the tester's clock in shift mode.
related_clocks = [["clk", "s_axi_aclk"]]

[files]
synth = "build/start_irq/synth/chest.synth.v"
def = "build/start_irq/layout/chest.start_irq.def"
gds = "build/start_irq/final/chest.gds"

# Release 1.1's repaired layout is the start. Only the wires and vias of
# Metal1 to Metal5 may change, so the masks of the cells stay.
[frozen]
start = "build/eco/chest.eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision 1.2 wires release 1.1's spare cells in metal and adds, removes or moves no cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset pin enters its own domain's two-flop synchronizer"

# Hand-off views of the revision
[[rebuilt]]
committed = "views/start_irq/chest.lef"
built = "build/start_irq/final/chest.lef"

[[rebuilt]]
committed = "views/start_irq/chest_*.lib"
built = "build/start_irq/final/chest_*.lib"

[[rebuilt]]
committed = "views/start_irq/chest_*_*.sdc"
built = "build/start_irq/final/chest_*_*.sdc"

[[rebuilt]]
committed = "views/start_irq/chest_pins.csv"
built = "build/start_irq/final/chest_pins.csv"

[power]
sources.VDD = [["TopMetal1", 345.00, 8.56], ["TopMetal1", 1000.20, 8.56], ["TopMetal1", 1655.40, 8.56], ["TopMetal1", 42.60, 458.14], ["TopMetal1", 42.60, 1068.98]]
sources.VSS = [["TopMetal1", 319.80, 8.56], ["TopMetal1", 975.00, 8.56], ["TopMetal1", 1680.60, 8.56], ["TopMetal1", 17.40, 458.14], ["TopMetal1", 17.40, 1068.98]]

