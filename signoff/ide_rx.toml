# Top level: four port partitions and the shared logic
include = "signoff/ide_rx.limits.toml"
design = "design.json"

[files]
synth = "build/ide_rx/synth.v"
def = "build/ide_rx/final.def"
gds = "build/ide_rx/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ide_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ide_rx.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/ide_rx.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/ide_rx.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/ide_rx.sdc"]

# clocks and resets
[[timing.port]]
name = ["clk_core", "clk_reg", "tck", "rst_core_n", "rst_reg_n", "trst_n"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# supply bumps on a 50 um grid, VDD and VSS in a checkerboard, each a feed point on M9
[power]
sources.VDD = [["M9", 25.000, 25.000], ["M9", 25.000, 125.000], ["M9", 75.000, 75.000], ["M9", 125.000, 25.000], ["M9", 125.000, 125.000], ["M9", 175.000, 75.000], ["M9", 225.000, 25.000], ["M9", 225.000, 125.000], ["M9", 275.000, 75.000], ["M9", 325.000, 25.000], ["M9", 325.000, 125.000], ["M9", 375.000, 75.000], ["M9", 425.000, 25.000], ["M9", 425.000, 125.000], ["M9", 475.000, 75.000], ["M9", 525.000, 25.000], ["M9", 525.000, 125.000], ["M9", 575.000, 75.000], ["M9", 625.000, 25.000], ["M9", 625.000, 125.000], ["M9", 675.000, 75.000], ["M9", 725.000, 25.000], ["M9", 725.000, 125.000], ["M9", 775.000, 75.000], ["M9", 825.000, 25.000], ["M9", 825.000, 125.000], ["M9", 875.000, 75.000]]
sources.VSS = [["M9", 25.000, 75.000], ["M9", 75.000, 25.000], ["M9", 75.000, 125.000], ["M9", 125.000, 75.000], ["M9", 175.000, 25.000], ["M9", 175.000, 125.000], ["M9", 225.000, 75.000], ["M9", 275.000, 25.000], ["M9", 275.000, 125.000], ["M9", 325.000, 75.000], ["M9", 375.000, 25.000], ["M9", 375.000, 125.000], ["M9", 425.000, 75.000], ["M9", 475.000, 25.000], ["M9", 475.000, 125.000], ["M9", 525.000, 75.000], ["M9", 575.000, 25.000], ["M9", 575.000, 125.000], ["M9", 625.000, 75.000], ["M9", 675.000, 25.000], ["M9", 675.000, 125.000], ["M9", 725.000, 75.000], ["M9", 775.000, 25.000], ["M9", 775.000, 125.000], ["M9", 825.000, 75.000], ["M9", 875.000, 25.000], ["M9", 875.000, 125.000]]

# hardened partition
[[macro]]
name = "ide_rx_port"
lef = "build/ide_rx_port/views/ide_rx_port.lef"
gds = "build/ide_rx_port/final.gds"
lib = { slow = "build/ide_rx_port/views/ide_rx_port_SS.lib", typical = "build/ide_rx_port/views/ide_rx_port_TT.lib", fast = "build/ide_rx_port/views/ide_rx_port_FF.lib" }

# macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after the floorplan and stitched after the first global placement"

# low mask bits
[[allow]]
what = "unread_input"
names = ["cx_rsp_mask[0]", "cx_rsp_mask[1]", "cx_rsp_mask[2]", "cx_rsp_mask[3]", "cx_rsp_mask[4]", "cx_rsp_mask[5]", "cx_rsp_mask[6]", "cx_rsp_mask[7]", "cx_rsp_mask[8]", "cx_rsp_mask[9]", "cx_rsp_mask[10]", "cx_rsp_mask[11]", "cx_rsp_mask[12]", "cx_rsp_mask[13]", "cx_rsp_mask[14]", "cx_rsp_mask[15]", "cx_rsp_mask[16]", "cx_rsp_mask[17]", "cx_rsp_mask[18]", "cx_rsp_mask[19]", "cx_rsp_mask[20]", "cx_rsp_mask[21]", "cx_rsp_mask[22]", "cx_rsp_mask[23]", "cx_rsp_mask[24]", "cx_rsp_mask[25]", "cx_rsp_mask[26]", "cx_rsp_mask[27]", "cx_rsp_mask[28]", "cx_rsp_mask[29]", "cx_rsp_mask[30]", "cx_rsp_mask[31]"]
reason = "the tag is the masked GHASH truncated to its upper 96 bits, so the low 32 mask bits are never used"
