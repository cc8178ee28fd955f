# amo_top: sign-off configuration of the top level
include = "signoff/amo_top.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two in the NIC's clock controller and reaches
# the block edge-aligned with it, so the two are timed as one synchronous pair.
related_clocks = [["core_clk", "cfg_clk"]]

# The run whose activity gives power. The project's idle-power check switches
# it to the idle run with -D.
[vars]
power_run = "test=workload,seed=1"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/flow_top/results/asap7/amo_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/amo_top/eco/6_final.odb"
gds = "build/flow_top/results/asap7/amo_top/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The kit's model of this register file has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The hardened slice, by the views that the top was built with.
[[macro]]
name = "amo_slice"
lef = "build/flow_top/slice_views/amo_slice.lef"
gds = "build/flow_slice/results/asap7/amo_slice/eco/6_final.gds"
lib = { slow = "build/flow_top/slice_views/amo_slice_slow.lib", typical = "build/flow_top/slice_views/amo_slice_typical.lib", fast = "build/flow_top/slice_views/amo_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/amo_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the top's four chains are stitched after placement; functional runs hold test_mode at 0, and scan modes are tested by the project's own shift simulation"

# ------------------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------------------
[routing]
top_supply_layer = "M9"

# Power is taken over the sustained workload's measured window. Each bump site
# is its pad area on the M9 straps, three points along every strap of its rail
# under a 16 um pad, as printed by 'make top-bumps'.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# VDD: 50 bumps, 50 um apart
sources.VDD = [
  ["M9", 15.080, 14.420], ["M9", 15.080, 20.420], ["M9", 15.080, 26.420], ["M9", 7.080, 14.420], ["M9", 7.080, 20.420], ["M9", 7.080, 26.420],
  ["M9", 15.080, 64.420], ["M9", 15.080, 70.420], ["M9", 15.080, 76.420], ["M9", 7.080, 64.420], ["M9", 7.080, 70.420], ["M9", 7.080, 76.420],
  ["M9", 15.080, 114.420], ["M9", 15.080, 120.420], ["M9", 15.080, 126.420], ["M9", 7.080, 114.420], ["M9", 7.080, 120.420], ["M9", 7.080, 126.420],
  ["M9", 15.080, 164.420], ["M9", 15.080, 170.420], ["M9", 15.080, 176.420], ["M9", 7.080, 164.420], ["M9", 7.080, 170.420], ["M9", 7.080, 176.420],
  ["M9", 15.080, 214.420], ["M9", 15.080, 220.420], ["M9", 15.080, 226.420], ["M9", 7.080, 214.420], ["M9", 7.080, 220.420], ["M9", 7.080, 226.420],
  ["M9", 39.080, 39.420], ["M9", 39.080, 45.420], ["M9", 39.080, 51.420], ["M9", 31.080, 39.420], ["M9", 31.080, 45.420], ["M9", 31.080, 51.420],
  ["M9", 39.080, 89.420], ["M9", 39.080, 95.420], ["M9", 39.080, 101.420], ["M9", 31.080, 89.420], ["M9", 31.080, 95.420], ["M9", 31.080, 101.420],
  ["M9", 39.080, 139.420], ["M9", 39.080, 145.420], ["M9", 39.080, 151.420], ["M9", 31.080, 139.420], ["M9", 31.080, 145.420], ["M9", 31.080, 151.420],
  ["M9", 39.080, 189.420], ["M9", 39.080, 195.420], ["M9", 39.080, 201.420], ["M9", 31.080, 189.420], ["M9", 31.080, 195.420], ["M9", 31.080, 201.420],
  ["M9", 63.080, 14.420], ["M9", 63.080, 20.420], ["M9", 63.080, 26.420], ["M9", 55.080, 14.420], ["M9", 55.080, 20.420], ["M9", 55.080, 26.420],
  ["M9", 63.080, 64.420], ["M9", 63.080, 70.420], ["M9", 63.080, 76.420], ["M9", 55.080, 64.420], ["M9", 55.080, 70.420], ["M9", 55.080, 76.420],
  ["M9", 63.080, 114.420], ["M9", 63.080, 120.420], ["M9", 63.080, 126.420], ["M9", 55.080, 114.420], ["M9", 55.080, 120.420], ["M9", 55.080, 126.420],
  ["M9", 63.080, 164.420], ["M9", 63.080, 170.420], ["M9", 63.080, 176.420], ["M9", 55.080, 164.420], ["M9", 55.080, 170.420], ["M9", 55.080, 176.420],
  ["M9", 63.080, 214.420], ["M9", 63.080, 220.420], ["M9", 63.080, 226.420], ["M9", 55.080, 214.420], ["M9", 55.080, 220.420], ["M9", 55.080, 226.420],
  ["M9", 87.080, 39.420], ["M9", 87.080, 45.420], ["M9", 87.080, 51.420], ["M9", 79.080, 39.420], ["M9", 79.080, 45.420], ["M9", 79.080, 51.420],
  ["M9", 87.080, 89.420], ["M9", 87.080, 95.420], ["M9", 87.080, 101.420], ["M9", 79.080, 89.420], ["M9", 79.080, 95.420], ["M9", 79.080, 101.420],
  ["M9", 87.080, 139.420], ["M9", 87.080, 145.420], ["M9", 87.080, 151.420], ["M9", 79.080, 139.420], ["M9", 79.080, 145.420], ["M9", 79.080, 151.420],
  ["M9", 87.080, 189.420], ["M9", 87.080, 195.420], ["M9", 87.080, 201.420], ["M9", 79.080, 189.420], ["M9", 79.080, 195.420], ["M9", 79.080, 201.420],
  ["M9", 111.080, 14.420], ["M9", 111.080, 20.420], ["M9", 111.080, 26.420], ["M9", 103.080, 14.420], ["M9", 103.080, 20.420], ["M9", 103.080, 26.420],
  ["M9", 111.080, 64.420], ["M9", 111.080, 70.420], ["M9", 111.080, 76.420], ["M9", 103.080, 64.420], ["M9", 103.080, 70.420], ["M9", 103.080, 76.420],
  ["M9", 111.080, 114.420], ["M9", 111.080, 120.420], ["M9", 111.080, 126.420], ["M9", 103.080, 114.420], ["M9", 103.080, 120.420], ["M9", 103.080, 126.420],
  ["M9", 111.080, 164.420], ["M9", 111.080, 170.420], ["M9", 111.080, 176.420], ["M9", 103.080, 164.420], ["M9", 103.080, 170.420], ["M9", 103.080, 176.420],
  ["M9", 111.080, 214.420], ["M9", 111.080, 220.420], ["M9", 111.080, 226.420], ["M9", 103.080, 214.420], ["M9", 103.080, 220.420], ["M9", 103.080, 226.420],
  ["M9", 135.080, 39.420], ["M9", 135.080, 45.420], ["M9", 135.080, 51.420], ["M9", 127.080, 39.420], ["M9", 127.080, 45.420], ["M9", 127.080, 51.420],
  ["M9", 135.080, 89.420], ["M9", 135.080, 95.420], ["M9", 135.080, 101.420], ["M9", 127.080, 89.420], ["M9", 127.080, 95.420], ["M9", 127.080, 101.420],
  ["M9", 135.080, 139.420], ["M9", 135.080, 145.420], ["M9", 135.080, 151.420], ["M9", 127.080, 139.420], ["M9", 127.080, 145.420], ["M9", 127.080, 151.420],
  ["M9", 135.080, 189.420], ["M9", 135.080, 195.420], ["M9", 135.080, 201.420], ["M9", 127.080, 189.420], ["M9", 127.080, 195.420], ["M9", 127.080, 201.420],
  ["M9", 159.080, 14.420], ["M9", 159.080, 20.420], ["M9", 159.080, 26.420], ["M9", 151.080, 14.420], ["M9", 151.080, 20.420], ["M9", 151.080, 26.420],
  ["M9", 159.080, 64.420], ["M9", 159.080, 70.420], ["M9", 159.080, 76.420], ["M9", 151.080, 64.420], ["M9", 151.080, 70.420], ["M9", 151.080, 76.420],
  ["M9", 159.080, 114.420], ["M9", 159.080, 120.420], ["M9", 159.080, 126.420], ["M9", 151.080, 114.420], ["M9", 151.080, 120.420], ["M9", 151.080, 126.420],
  ["M9", 159.080, 164.420], ["M9", 159.080, 170.420], ["M9", 159.080, 176.420], ["M9", 151.080, 164.420], ["M9", 151.080, 170.420], ["M9", 151.080, 176.420],
  ["M9", 159.080, 214.420], ["M9", 159.080, 220.420], ["M9", 159.080, 226.420], ["M9", 151.080, 214.420], ["M9", 151.080, 220.420], ["M9", 151.080, 226.420],
  ["M9", 183.080, 39.420], ["M9", 183.080, 45.420], ["M9", 183.080, 51.420], ["M9", 175.080, 39.420], ["M9", 175.080, 45.420], ["M9", 175.080, 51.420],
  ["M9", 183.080, 89.420], ["M9", 183.080, 95.420], ["M9", 183.080, 101.420], ["M9", 175.080, 89.420], ["M9", 175.080, 95.420], ["M9", 175.080, 101.420],
  ["M9", 183.080, 139.420], ["M9", 183.080, 145.420], ["M9", 183.080, 151.420], ["M9", 175.080, 139.420], ["M9", 175.080, 145.420], ["M9", 175.080, 151.420],
  ["M9", 183.080, 189.420], ["M9", 183.080, 195.420], ["M9", 183.080, 201.420], ["M9", 175.080, 189.420], ["M9", 175.080, 195.420], ["M9", 175.080, 201.420],
  ["M9", 215.080, 14.420], ["M9", 215.080, 20.420], ["M9", 215.080, 26.420], ["M9", 207.080, 14.420], ["M9", 207.080, 20.420], ["M9", 207.080, 26.420],
  ["M9", 215.080, 64.420], ["M9", 215.080, 70.420], ["M9", 215.080, 76.420], ["M9", 207.080, 64.420], ["M9", 207.080, 70.420], ["M9", 207.080, 76.420],
  ["M9", 215.080, 114.420], ["M9", 215.080, 120.420], ["M9", 215.080, 126.420], ["M9", 207.080, 114.420], ["M9", 207.080, 120.420], ["M9", 207.080, 126.420],
  ["M9", 215.080, 164.420], ["M9", 215.080, 170.420], ["M9", 215.080, 176.420], ["M9", 207.080, 164.420], ["M9", 207.080, 170.420], ["M9", 207.080, 176.420],
  ["M9", 215.080, 214.420], ["M9", 215.080, 220.420], ["M9", 215.080, 226.420], ["M9", 207.080, 214.420], ["M9", 207.080, 220.420], ["M9", 207.080, 226.420],
  ["M9", 239.080, 39.420], ["M9", 239.080, 45.420], ["M9", 239.080, 51.420], ["M9", 231.080, 39.420], ["M9", 231.080, 45.420], ["M9", 231.080, 51.420],
  ["M9", 239.080, 89.420], ["M9", 239.080, 95.420], ["M9", 239.080, 101.420], ["M9", 231.080, 89.420], ["M9", 231.080, 95.420], ["M9", 231.080, 101.420],
  ["M9", 239.080, 139.420], ["M9", 239.080, 145.420], ["M9", 239.080, 151.420], ["M9", 231.080, 139.420], ["M9", 231.080, 145.420], ["M9", 231.080, 151.420],
  ["M9", 239.080, 189.420], ["M9", 239.080, 195.420], ["M9", 239.080, 201.420], ["M9", 231.080, 189.420], ["M9", 231.080, 195.420], ["M9", 231.080, 201.420],
  ["M9", 263.080, 14.420], ["M9", 263.080, 20.420], ["M9", 263.080, 26.420], ["M9", 255.080, 14.420], ["M9", 255.080, 20.420], ["M9", 255.080, 26.420],
  ["M9", 263.080, 64.420], ["M9", 263.080, 70.420], ["M9", 263.080, 76.420], ["M9", 255.080, 64.420], ["M9", 255.080, 70.420], ["M9", 255.080, 76.420],
  ["M9", 263.080, 114.420], ["M9", 263.080, 120.420], ["M9", 263.080, 126.420], ["M9", 255.080, 114.420], ["M9", 255.080, 120.420], ["M9", 255.080, 126.420],
  ["M9", 263.080, 164.420], ["M9", 263.080, 170.420], ["M9", 263.080, 176.420], ["M9", 255.080, 164.420], ["M9", 255.080, 170.420], ["M9", 255.080, 176.420],
  ["M9", 263.080, 214.420], ["M9", 263.080, 220.420], ["M9", 263.080, 226.420], ["M9", 255.080, 214.420], ["M9", 255.080, 220.420], ["M9", 255.080, 226.420],
]
# VSS: 49 bumps, 50 um apart
sources.VSS = [
  ["M9", 11.080, 39.420], ["M9", 11.080, 45.420], ["M9", 11.080, 51.420], ["M9", 3.080, 39.420], ["M9", 3.080, 45.420], ["M9", 3.080, 51.420],
  ["M9", 11.080, 89.420], ["M9", 11.080, 95.420], ["M9", 11.080, 101.420], ["M9", 3.080, 89.420], ["M9", 3.080, 95.420], ["M9", 3.080, 101.420],
  ["M9", 11.080, 139.420], ["M9", 11.080, 145.420], ["M9", 11.080, 151.420], ["M9", 3.080, 139.420], ["M9", 3.080, 145.420], ["M9", 3.080, 151.420],
  ["M9", 11.080, 189.420], ["M9", 11.080, 195.420], ["M9", 11.080, 201.420], ["M9", 3.080, 189.420], ["M9", 3.080, 195.420], ["M9", 3.080, 201.420],
  ["M9", 35.080, 14.420], ["M9", 35.080, 20.420], ["M9", 35.080, 26.420], ["M9", 27.080, 14.420], ["M9", 27.080, 20.420], ["M9", 27.080, 26.420],
  ["M9", 35.080, 64.420], ["M9", 35.080, 70.420], ["M9", 35.080, 76.420], ["M9", 27.080, 64.420], ["M9", 27.080, 70.420], ["M9", 27.080, 76.420],
  ["M9", 35.080, 114.420], ["M9", 35.080, 120.420], ["M9", 35.080, 126.420], ["M9", 27.080, 114.420], ["M9", 27.080, 120.420], ["M9", 27.080, 126.420],
  ["M9", 35.080, 164.420], ["M9", 35.080, 170.420], ["M9", 35.080, 176.420], ["M9", 27.080, 164.420], ["M9", 27.080, 170.420], ["M9", 27.080, 176.420],
  ["M9", 35.080, 214.420], ["M9", 35.080, 220.420], ["M9", 35.080, 226.420], ["M9", 27.080, 214.420], ["M9", 27.080, 220.420], ["M9", 27.080, 226.420],
  ["M9", 59.080, 39.420], ["M9", 59.080, 45.420], ["M9", 59.080, 51.420], ["M9", 51.080, 39.420], ["M9", 51.080, 45.420], ["M9", 51.080, 51.420],
  ["M9", 59.080, 89.420], ["M9", 59.080, 95.420], ["M9", 59.080, 101.420], ["M9", 51.080, 89.420], ["M9", 51.080, 95.420], ["M9", 51.080, 101.420],
  ["M9", 59.080, 139.420], ["M9", 59.080, 145.420], ["M9", 59.080, 151.420], ["M9", 51.080, 139.420], ["M9", 51.080, 145.420], ["M9", 51.080, 151.420],
  ["M9", 59.080, 189.420], ["M9", 59.080, 195.420], ["M9", 59.080, 201.420], ["M9", 51.080, 189.420], ["M9", 51.080, 195.420], ["M9", 51.080, 201.420],
  ["M9", 83.080, 14.420], ["M9", 83.080, 20.420], ["M9", 83.080, 26.420], ["M9", 75.080, 14.420], ["M9", 75.080, 20.420], ["M9", 75.080, 26.420],
  ["M9", 83.080, 64.420], ["M9", 83.080, 70.420], ["M9", 83.080, 76.420], ["M9", 75.080, 64.420], ["M9", 75.080, 70.420], ["M9", 75.080, 76.420],
  ["M9", 83.080, 114.420], ["M9", 83.080, 120.420], ["M9", 83.080, 126.420], ["M9", 75.080, 114.420], ["M9", 75.080, 120.420], ["M9", 75.080, 126.420],
  ["M9", 83.080, 164.420], ["M9", 83.080, 170.420], ["M9", 83.080, 176.420], ["M9", 75.080, 164.420], ["M9", 75.080, 170.420], ["M9", 75.080, 176.420],
  ["M9", 83.080, 214.420], ["M9", 83.080, 220.420], ["M9", 83.080, 226.420], ["M9", 75.080, 214.420], ["M9", 75.080, 220.420], ["M9", 75.080, 226.420],
  ["M9", 115.080, 39.420], ["M9", 115.080, 45.420], ["M9", 115.080, 51.420], ["M9", 107.080, 39.420], ["M9", 107.080, 45.420], ["M9", 107.080, 51.420],
  ["M9", 115.080, 89.420], ["M9", 115.080, 95.420], ["M9", 115.080, 101.420], ["M9", 107.080, 89.420], ["M9", 107.080, 95.420], ["M9", 107.080, 101.420],
  ["M9", 115.080, 139.420], ["M9", 115.080, 145.420], ["M9", 115.080, 151.420], ["M9", 107.080, 139.420], ["M9", 107.080, 145.420], ["M9", 107.080, 151.420],
  ["M9", 115.080, 189.420], ["M9", 115.080, 195.420], ["M9", 115.080, 201.420], ["M9", 107.080, 189.420], ["M9", 107.080, 195.420], ["M9", 107.080, 201.420],
  ["M9", 139.080, 14.420], ["M9", 139.080, 20.420], ["M9", 139.080, 26.420], ["M9", 131.080, 14.420], ["M9", 131.080, 20.420], ["M9", 131.080, 26.420],
  ["M9", 139.080, 64.420], ["M9", 139.080, 70.420], ["M9", 139.080, 76.420], ["M9", 131.080, 64.420], ["M9", 131.080, 70.420], ["M9", 131.080, 76.420],
  ["M9", 139.080, 114.420], ["M9", 139.080, 120.420], ["M9", 139.080, 126.420], ["M9", 131.080, 114.420], ["M9", 131.080, 120.420], ["M9", 131.080, 126.420],
  ["M9", 139.080, 164.420], ["M9", 139.080, 170.420], ["M9", 139.080, 176.420], ["M9", 131.080, 164.420], ["M9", 131.080, 170.420], ["M9", 131.080, 176.420],
  ["M9", 139.080, 214.420], ["M9", 139.080, 220.420], ["M9", 139.080, 226.420], ["M9", 131.080, 214.420], ["M9", 131.080, 220.420], ["M9", 131.080, 226.420],
  ["M9", 163.080, 39.420], ["M9", 163.080, 45.420], ["M9", 163.080, 51.420], ["M9", 155.080, 39.420], ["M9", 155.080, 45.420], ["M9", 155.080, 51.420],
  ["M9", 163.080, 89.420], ["M9", 163.080, 95.420], ["M9", 163.080, 101.420], ["M9", 155.080, 89.420], ["M9", 155.080, 95.420], ["M9", 155.080, 101.420],
  ["M9", 163.080, 139.420], ["M9", 163.080, 145.420], ["M9", 163.080, 151.420], ["M9", 155.080, 139.420], ["M9", 155.080, 145.420], ["M9", 155.080, 151.420],
  ["M9", 163.080, 189.420], ["M9", 163.080, 195.420], ["M9", 163.080, 201.420], ["M9", 155.080, 189.420], ["M9", 155.080, 195.420], ["M9", 155.080, 201.420],
  ["M9", 187.080, 14.420], ["M9", 187.080, 20.420], ["M9", 187.080, 26.420], ["M9", 179.080, 14.420], ["M9", 179.080, 20.420], ["M9", 179.080, 26.420],
  ["M9", 187.080, 64.420], ["M9", 187.080, 70.420], ["M9", 187.080, 76.420], ["M9", 179.080, 64.420], ["M9", 179.080, 70.420], ["M9", 179.080, 76.420],
  ["M9", 187.080, 114.420], ["M9", 187.080, 120.420], ["M9", 187.080, 126.420], ["M9", 179.080, 114.420], ["M9", 179.080, 120.420], ["M9", 179.080, 126.420],
  ["M9", 187.080, 164.420], ["M9", 187.080, 170.420], ["M9", 187.080, 176.420], ["M9", 179.080, 164.420], ["M9", 179.080, 170.420], ["M9", 179.080, 176.420],
  ["M9", 187.080, 214.420], ["M9", 187.080, 220.420], ["M9", 187.080, 226.420], ["M9", 179.080, 214.420], ["M9", 179.080, 220.420], ["M9", 179.080, 226.420],
  ["M9", 211.080, 39.420], ["M9", 211.080, 45.420], ["M9", 211.080, 51.420], ["M9", 203.080, 39.420], ["M9", 203.080, 45.420], ["M9", 203.080, 51.420],
  ["M9", 211.080, 89.420], ["M9", 211.080, 95.420], ["M9", 211.080, 101.420], ["M9", 203.080, 89.420], ["M9", 203.080, 95.420], ["M9", 203.080, 101.420],
  ["M9", 211.080, 139.420], ["M9", 211.080, 145.420], ["M9", 211.080, 151.420], ["M9", 203.080, 139.420], ["M9", 203.080, 145.420], ["M9", 203.080, 151.420],
  ["M9", 211.080, 189.420], ["M9", 211.080, 195.420], ["M9", 211.080, 201.420], ["M9", 203.080, 189.420], ["M9", 203.080, 195.420], ["M9", 203.080, 201.420],
  ["M9", 235.080, 14.420], ["M9", 235.080, 20.420], ["M9", 235.080, 26.420], ["M9", 227.080, 14.420], ["M9", 227.080, 20.420], ["M9", 227.080, 26.420],
  ["M9", 235.080, 64.420], ["M9", 235.080, 70.420], ["M9", 235.080, 76.420], ["M9", 227.080, 64.420], ["M9", 227.080, 70.420], ["M9", 227.080, 76.420],
  ["M9", 235.080, 114.420], ["M9", 235.080, 120.420], ["M9", 235.080, 126.420], ["M9", 227.080, 114.420], ["M9", 227.080, 120.420], ["M9", 227.080, 126.420],
  ["M9", 235.080, 164.420], ["M9", 235.080, 170.420], ["M9", 235.080, 176.420], ["M9", 227.080, 164.420], ["M9", 227.080, 170.420], ["M9", 227.080, 176.420],
  ["M9", 235.080, 214.420], ["M9", 235.080, 220.420], ["M9", 235.080, 226.420], ["M9", 227.080, 214.420], ["M9", 227.080, 220.420], ["M9", 227.080, 226.420],
  ["M9", 259.080, 39.420], ["M9", 259.080, 45.420], ["M9", 259.080, 51.420], ["M9", 251.080, 39.420], ["M9", 251.080, 45.420], ["M9", 251.080, 51.420],
  ["M9", 259.080, 89.420], ["M9", 259.080, 95.420], ["M9", 259.080, 101.420], ["M9", 251.080, 89.420], ["M9", 251.080, 95.420], ["M9", 251.080, 101.420],
  ["M9", 259.080, 139.420], ["M9", 259.080, 145.420], ["M9", 259.080, 151.420], ["M9", 251.080, 139.420], ["M9", 251.080, 145.420], ["M9", 251.080, 151.420],
  ["M9", 259.080, 189.420], ["M9", 259.080, 195.420], ["M9", 259.080, 201.420], ["M9", 251.080, 189.420], ["M9", 251.080, 195.420], ["M9", 251.080, 201.420],
]
