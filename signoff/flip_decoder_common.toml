# The part of the sign-off configuration that both speed grades share: the design, its build results,
# macros, scan, structure, crossings and the block's share of the IR drop. flip_decoder.toml (1.0 GHz)
# and flip_decoder_fast.toml (0.9 ns) each include it beside their own locked limits, and set the core
# clock's period of their modes (CORE_PERIOD, in ps, which the constraints read).
design = "design.json"

[vars]
units = "4"                         # as UNITS in rtl/fd_pkg.sv
platform = "build/platform/asap7_m7"
results = "build/flow/results/asap7/flip_decoder/base"

[files]
synth = "build/synth/u$units/flip_decoder.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[platform]
lef = [
    "$platform/lef/asap7_tech_1x_201209.lef",
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# MEMORY
[[macro]]
name = "fakeregfile_64x64"
lef = "$platform/lef/fakeregfile_64x64.lef"
lib = { slow = "$platform/lib/NLDM/fakeregfile_64x64.lib", typical = "$platform/lib/NLDM/fakeregfile_64x64.lib", fast = "$platform/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the widest register takes twelve bits of write data (UNIT_THRESHOLD), so the upper bits are not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_loop.request", "u_loop.acknowledge", "u_core_reset.clear_stages[1]"]
reason = "request and acknowledge of the configuration loop, and the core's reset state seen from APB, are levels that cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_loop.config_hold", "u_loop.g_status*hold"]
reason = "the settings and counter bundles are held until the handshake ends, and the far side loads them through a clock gate enabled from the synchronized request or acknowledge"

# POWER
# VDD and VSS are fed at their M7 pins on both long edges.
[power]
mode = "func"

# The 3% of static drop is split evenly: the block takes 1.5% from its pins inward and the chip the
# other 1.5% up to them (specification, Power grid). The locked limits set ir_drop_pct to 3, and the
# configuration may not set it again, so the block's share is held as a goal on the same figure.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
