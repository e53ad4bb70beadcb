# Port partition, hardened and placed four times
include = "signoff/ide_rx_port.limits.toml"
design = "designs/ide_rx_port.json"

[files]
synth = "build/ide_rx_port/synth.v"
def = "build/ide_rx_port/final.def"
gds = "build/ide_rx_port/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ide_rx_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ide_rx_port.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/ide_rx_port.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/ide_rx_port.sdc"]

# partition pins: every pin is registered inside, and the budgets leave the rest of the
# cycle to the top's wires between the pin and its port or shared logic
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rx_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sw_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# the top's key-table register files, met by the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after the first global placement"
