# Hyrrokkin-LZ sign-off of the metal-only ECO on the base layers

include = ["signoff/hyrrokkin_lz.limits.toml", "signoff/hyrrokkin_lz.power.toml"]
design = "designs/hyrrokkin_lz_eco.json"

[files]
synth = "build/eco/synth/hyrrokkin_lz.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Metal-only ECO on the base layers
# The start is the base's routed layout. The ECO connects spare cells that
# the base placed, so every cell, fill included, stays as it was, and the
# wires on V5, M6, V6 and M7 are those of the base.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7"]
reason = "a metal-only change: only M1 to M5 and V1 to V4 are cut again"

# Targets of the ECO, from its plan
# No cell is added, removed, moved or resized. The plan takes 29 spare
# cells, whose outputs make 29 new nets, and changes the pins of 33 nets of
# the base: 16 register outputs or copies of them that gain an input, the 3
# D inputs of held_rdata[2:0] that lose their flop, and the tie nets of the
# 14 groups that lend a cell. At most those 62 nets are routed again.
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

[[goal]]
figure = "nets_rerouted"
max = 62

# Seven-layer platform
# The technology LEF without M8, M9, V7 and V8 is written by the platform
# script at build time; cells and macros keep the kit's views.
[platform]
lef = ["build/platform/asap7_tech_7m.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_2048x39.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves open
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axis_*", "m_tok_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

# SRAM macros
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Unread register port bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed, and no writable register is wider than the 12-bit price entries"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the core and APB parts of one scan chain, open while the core clock is low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through lz_reset_sync in the clk domain and in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through lz_reset_sync in the pclk domain and, for the core side of the bridge, in the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode holds the output of every reset synchronizer released while the chains shift, so the raw resets reach only the synchronizer flops"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req", "u_apb_bridge.ack"]
reason = "four-phase request and acknowledge, each through a two-flop lz_sync into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reset_pending", "u_apb_bridge.apb_reset_seen"]
reason = "the core side's reset state goes back to pclk through u_core_side_reset_sync, with rst and apb_rst, whose sources are listed as resets"

[[crossing]]
scheme = "reset"
from = ["u_apb_rst_clk_sync.stage2_n", "u_core_rst_sync.stage2_n"]
reason = "rst and apb_rst, asserted asynchronously and released on a clk edge, reach pclk only through u_core_side_reset_sync, ORed with apb_reset_seen and reset_pending, which are set before either falls; the OR can dip only where a new reset arrives as reset_pending falls, and that reset holds the APB side back by itself"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_addr", "u_apb_regs.held_write", "u_apb_regs.held_wdata"]
reason = "held from request to acknowledge, and read in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata", "u_apb_bridge.held_error"]
reason = "written before the acknowledge rises, and read in pclk only once the synchronized acknowledge is seen"
