# amo_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Slice outline fixed at the RTL freeze of the 24-entry window: the die of
# 143.64 by 143.64 um that the specification derives from the synthesized
# area, with cells and macros near 50% of the core once routed.
[[goal]]
figure = "die_area_um2"
max = 20700
