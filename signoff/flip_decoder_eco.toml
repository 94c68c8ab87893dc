include = "signoff/flip_decoder.limits.toml"
design = "eco/design.json"

[vars]
units = "4"                         # as UNITS in rtl/fd_pkg.sv
platform = "build/platform/asap7_m7"
results = "build/eco/flow/results/asap7/flip_decoder/base"
start = "build/flow/results/asap7/flip_decoder/base"

[files]
synth = "build/eco/synth/flip_decoder.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[platform]
lef = [
    "$platform/lef/asap7_tech_1x_201209.lef",
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# ECO
# The layout is release 1.1's routed database with the patch of eco/ added. The 193 cells that drove
# only the replaced read multiplexer are removed; their names are those that the ECO record lists
# (build/eco/flow/eco_record.txt). Fill, taken out and put back around the new cells, showed no change.
[frozen]
start = "$start/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
    "_32385_", "_32393_", "_32396_", "_32398_", "_32402_", "_32403_", "_32410_", "_32411_",
    "_32412_", "_32413_", "_32414_", "_32415_", "_32416_", "_32417_", "_32424_", "_32428_",
    "_32432_", "_32433_", "_32434_", "_32435_", "_32437_", "_32438_", "_32439_", "_32440_",
    "_32441_", "_32442_", "_32443_", "_32444_", "_32445_", "_32446_", "_32447_", "_32448_",
    "_32449_", "_32451_", "_32452_", "_32453_", "_32454_", "_32455_", "_32456_", "_32457_",
    "_32458_", "_32459_", "_32460_", "_32461_", "_32462_", "_32463_", "_32464_", "_32465_",
    "_32466_", "_32467_", "_32468_", "_32469_", "_32470_", "_32471_", "_32472_", "_32473_",
    "_32474_", "_32475_", "_32476_", "_32477_", "_32478_", "_32479_", "_32480_", "_32481_",
    "_32482_", "_32483_", "_32484_", "_32485_", "_32486_", "_32487_", "_32488_", "_32489_",
    "_32490_", "_32491_", "_32492_", "_32493_", "_32494_", "_32495_", "_32496_", "_32497_",
    "_32498_", "_32499_", "_32500_", "_32501_", "_32502_", "_32504_", "_32507_", "_32508_",
    "_32509_", "_32510_", "_32511_", "_32512_", "_32513_", "_32514_", "_32515_", "_32516_",
    "_32517_", "_32518_", "_32519_", "_32520_", "_32521_", "_32522_", "_32523_", "_32524_",
    "_32525_", "_32526_", "_32527_", "_32528_", "_32529_", "_32530_", "_32531_", "_32532_",
    "_32533_", "_32534_", "_32535_", "_32536_", "_32537_", "_32538_", "_32539_", "_32540_",
    "_32541_", "_32542_", "_32543_", "_32544_", "_32545_", "_32546_", "_32547_", "_32548_",
    "_32549_", "_32550_", "_32551_", "_32552_", "_32553_", "_32554_", "_32555_", "_32556_",
    "_32557_", "_32558_", "_32559_", "_32560_", "_32561_", "_32562_", "_32563_", "_32564_",
    "_32565_", "_32566_", "_32567_", "_32573_", "_32574_", "_32575_", "_32576_", "_32577_",
    "_32578_", "_32579_", "_32580_", "_32581_", "_32582_", "_32583_", "_32584_", "_32585_",
    "_32586_", "_32587_", "_32588_", "_32589_", "_32590_", "_32591_", "_32592_", "_32593_",
    "_32594_", "_32595_", "_32596_", "_32597_", "_32598_", "_50649_", "_50650_", "_50651_",
    "_50652_", "_50653_", "_50654_", "_50655_", "_50656_", "_50657_", "_50658_", "_50659_",
    "_50660_", "_50661_", "_50662_", "_50663_", "_50664_", "_50665_", "_50744_", "rebuffer3585",
    "rebuffer3713",
]
reason = "the removed logic cells drove only the APB read multiplexer that the patch replaces"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
