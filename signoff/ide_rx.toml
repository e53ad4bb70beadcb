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

# supply bumps on a 50 um grid, VDD and VSS in a checkerboard, each a 16 um pad. The pad feeds
# every M9 strap of its net along the length that it covers, so each gets a row of abutting feed
# points there (the drop analysis's listing, flow/lib/irdrop.tcl)
[power]
sources.VDD = [["M9", 25.140, 17.800], ["M9", 25.140, 19.400], ["M9", 25.140, 21.000], ["M9", 25.140, 22.600], ["M9", 25.140, 24.200], ["M9", 25.140, 25.800], ["M9", 25.140, 27.400], ["M9", 25.140, 29.000], ["M9", 25.140, 30.600], ["M9", 25.140, 32.200], ["M9", 25.140, 117.800], ["M9", 25.140, 119.400], ["M9", 25.140, 121.000], ["M9", 25.140, 122.600], ["M9", 25.140, 124.200], ["M9", 25.140, 125.800], ["M9", 25.140, 127.400], ["M9", 25.140, 129.000], ["M9", 25.140, 130.600], ["M9", 25.140, 132.200], ["M9", 75.140, 67.800], ["M9", 75.140, 69.400], ["M9", 75.140, 71.000], ["M9", 75.140, 72.600], ["M9", 75.140, 74.200], ["M9", 75.140, 75.800], ["M9", 75.140, 77.400], ["M9", 75.140, 79.000], ["M9", 75.140, 80.600], ["M9", 75.140, 82.200], ["M9", 125.140, 17.800], ["M9", 125.140, 19.400], ["M9", 125.140, 21.000], ["M9", 125.140, 22.600], ["M9", 125.140, 24.200], ["M9", 125.140, 25.800], ["M9", 125.140, 27.400], ["M9", 125.140, 29.000], ["M9", 125.140, 30.600], ["M9", 125.140, 32.200], ["M9", 125.140, 117.800], ["M9", 125.140, 119.400], ["M9", 125.140, 121.000], ["M9", 125.140, 122.600], ["M9", 125.140, 124.200], ["M9", 125.140, 125.800], ["M9", 125.140, 127.400], ["M9", 125.140, 129.000], ["M9", 125.140, 130.600], ["M9", 125.140, 132.200], ["M9", 175.140, 67.800], ["M9", 175.140, 69.400], ["M9", 175.140, 71.000], ["M9", 175.140, 72.600], ["M9", 175.140, 74.200], ["M9", 175.140, 75.800], ["M9", 175.140, 77.400], ["M9", 175.140, 79.000], ["M9", 175.140, 80.600], ["M9", 175.140, 82.200], ["M9", 225.140, 17.800], ["M9", 225.140, 19.400], ["M9", 225.140, 21.000], ["M9", 225.140, 22.600], ["M9", 225.140, 24.200], ["M9", 225.140, 25.800], ["M9", 225.140, 27.400], ["M9", 225.140, 29.000], ["M9", 225.140, 30.600], ["M9", 225.140, 32.200], ["M9", 225.140, 117.800], ["M9", 225.140, 119.400], ["M9", 225.140, 121.000], ["M9", 225.140, 122.600], ["M9", 225.140, 124.200], ["M9", 225.140, 125.800], ["M9", 225.140, 127.400], ["M9", 225.140, 129.000], ["M9", 225.140, 130.600], ["M9", 225.140, 132.200], ["M9", 275.140, 67.800], ["M9", 275.140, 69.400], ["M9", 275.140, 71.000], ["M9", 275.140, 72.600], ["M9", 275.140, 74.200], ["M9", 275.140, 75.800], ["M9", 275.140, 77.400], ["M9", 275.140, 79.000], ["M9", 275.140, 80.600], ["M9", 275.140, 82.200], ["M9", 325.140, 17.800], ["M9", 325.140, 19.400], ["M9", 325.140, 21.000], ["M9", 325.140, 22.600], ["M9", 325.140, 24.200], ["M9", 325.140, 25.800], ["M9", 325.140, 27.400], ["M9", 325.140, 29.000], ["M9", 325.140, 30.600], ["M9", 325.140, 32.200], ["M9", 325.140, 117.800], ["M9", 325.140, 119.400], ["M9", 325.140, 121.000], ["M9", 325.140, 122.600], ["M9", 325.140, 124.200], ["M9", 325.140, 125.800], ["M9", 325.140, 127.400], ["M9", 325.140, 129.000], ["M9", 325.140, 130.600], ["M9", 325.140, 132.200], ["M9", 375.140, 67.800], ["M9", 375.140, 69.400], ["M9", 375.140, 71.000], ["M9", 375.140, 72.600], ["M9", 375.140, 74.200], ["M9", 375.140, 75.800], ["M9", 375.140, 77.400], ["M9", 375.140, 79.000], ["M9", 375.140, 80.600], ["M9", 375.140, 82.200], ["M9", 425.140, 17.800], ["M9", 425.140, 19.400], ["M9", 425.140, 21.000], ["M9", 425.140, 22.600], ["M9", 425.140, 24.200], ["M9", 425.140, 25.800], ["M9", 425.140, 27.400], ["M9", 425.140, 29.000], ["M9", 425.140, 30.600], ["M9", 425.140, 32.200], ["M9", 425.140, 117.800], ["M9", 425.140, 119.400], ["M9", 425.140, 121.000], ["M9", 425.140, 122.600], ["M9", 425.140, 124.200], ["M9", 425.140, 125.800], ["M9", 425.140, 127.400], ["M9", 425.140, 129.000], ["M9", 425.140, 130.600], ["M9", 425.140, 132.200], ["M9", 475.140, 67.800], ["M9", 475.140, 69.400], ["M9", 475.140, 71.000], ["M9", 475.140, 72.600], ["M9", 475.140, 74.200], ["M9", 475.140, 75.800], ["M9", 475.140, 77.400], ["M9", 475.140, 79.000], ["M9", 475.140, 80.600], ["M9", 475.140, 82.200], ["M9", 525.140, 17.800], ["M9", 525.140, 19.400], ["M9", 525.140, 21.000], ["M9", 525.140, 22.600], ["M9", 525.140, 24.200], ["M9", 525.140, 25.800], ["M9", 525.140, 27.400], ["M9", 525.140, 29.000], ["M9", 525.140, 30.600], ["M9", 525.140, 32.200], ["M9", 525.140, 117.800], ["M9", 525.140, 119.400], ["M9", 525.140, 121.000], ["M9", 525.140, 122.600], ["M9", 525.140, 124.200], ["M9", 525.140, 125.800], ["M9", 525.140, 127.400], ["M9", 525.140, 129.000], ["M9", 525.140, 130.600], ["M9", 525.140, 132.200], ["M9", 575.140, 67.800], ["M9", 575.140, 69.400], ["M9", 575.140, 71.000], ["M9", 575.140, 72.600], ["M9", 575.140, 74.200], ["M9", 575.140, 75.800], ["M9", 575.140, 77.400], ["M9", 575.140, 79.000], ["M9", 575.140, 80.600], ["M9", 575.140, 82.200], ["M9", 625.140, 17.800], ["M9", 625.140, 19.400], ["M9", 625.140, 21.000], ["M9", 625.140, 22.600], ["M9", 625.140, 24.200], ["M9", 625.140, 25.800], ["M9", 625.140, 27.400], ["M9", 625.140, 29.000], ["M9", 625.140, 30.600], ["M9", 625.140, 32.200], ["M9", 625.140, 117.800], ["M9", 625.140, 119.400], ["M9", 625.140, 121.000], ["M9", 625.140, 122.600], ["M9", 625.140, 124.200], ["M9", 625.140, 125.800], ["M9", 625.140, 127.400], ["M9", 625.140, 129.000], ["M9", 625.140, 130.600], ["M9", 625.140, 132.200], ["M9", 675.140, 67.800], ["M9", 675.140, 69.400], ["M9", 675.140, 71.000], ["M9", 675.140, 72.600], ["M9", 675.140, 74.200], ["M9", 675.140, 75.800], ["M9", 675.140, 77.400], ["M9", 675.140, 79.000], ["M9", 675.140, 80.600], ["M9", 675.140, 82.200], ["M9", 725.140, 17.800], ["M9", 725.140, 19.400], ["M9", 725.140, 21.000], ["M9", 725.140, 22.600], ["M9", 725.140, 24.200], ["M9", 725.140, 25.800], ["M9", 725.140, 27.400], ["M9", 725.140, 29.000], ["M9", 725.140, 30.600], ["M9", 725.140, 32.200], ["M9", 725.140, 117.800], ["M9", 725.140, 119.400], ["M9", 725.140, 121.000], ["M9", 725.140, 122.600], ["M9", 725.140, 124.200], ["M9", 725.140, 125.800], ["M9", 725.140, 127.400], ["M9", 725.140, 129.000], ["M9", 725.140, 130.600], ["M9", 725.140, 132.200], ["M9", 775.140, 67.800], ["M9", 775.140, 69.400], ["M9", 775.140, 71.000], ["M9", 775.140, 72.600], ["M9", 775.140, 74.200], ["M9", 775.140, 75.800], ["M9", 775.140, 77.400], ["M9", 775.140, 79.000], ["M9", 775.140, 80.600], ["M9", 775.140, 82.200], ["M9", 825.140, 17.800], ["M9", 825.140, 19.400], ["M9", 825.140, 21.000], ["M9", 825.140, 22.600], ["M9", 825.140, 24.200], ["M9", 825.140, 25.800], ["M9", 825.140, 27.400], ["M9", 825.140, 29.000], ["M9", 825.140, 30.600], ["M9", 825.140, 32.200], ["M9", 825.140, 117.800], ["M9", 825.140, 119.400], ["M9", 825.140, 121.000], ["M9", 825.140, 122.600], ["M9", 825.140, 124.200], ["M9", 825.140, 125.800], ["M9", 825.140, 127.400], ["M9", 825.140, 129.000], ["M9", 825.140, 130.600], ["M9", 825.140, 132.200], ["M9", 875.140, 67.800], ["M9", 875.140, 69.400], ["M9", 875.140, 71.000], ["M9", 875.140, 72.600], ["M9", 875.140, 74.200], ["M9", 875.140, 75.800], ["M9", 875.140, 77.400], ["M9", 875.140, 79.000], ["M9", 875.140, 80.600], ["M9", 875.140, 82.200], ["M9", 925.140, 17.800], ["M9", 925.140, 19.400], ["M9", 925.140, 21.000], ["M9", 925.140, 22.600], ["M9", 925.140, 24.200], ["M9", 925.140, 25.800], ["M9", 925.140, 27.400], ["M9", 925.140, 29.000], ["M9", 925.140, 30.600], ["M9", 925.140, 32.200], ["M9", 925.140, 117.800], ["M9", 925.140, 119.400], ["M9", 925.140, 121.000], ["M9", 925.140, 122.600], ["M9", 925.140, 124.200], ["M9", 925.140, 125.800], ["M9", 925.140, 127.400], ["M9", 925.140, 129.000], ["M9", 925.140, 130.600], ["M9", 925.140, 132.200]]
sources.VSS = [["M9", 32.370, 67.800], ["M9", 32.370, 69.400], ["M9", 32.370, 71.000], ["M9", 32.370, 72.600], ["M9", 32.370, 74.200], ["M9", 32.370, 75.800], ["M9", 32.370, 77.400], ["M9", 32.370, 79.000], ["M9", 32.370, 80.600], ["M9", 32.370, 82.200], ["M9", 22.540, 67.800], ["M9", 22.540, 69.400], ["M9", 22.540, 71.000], ["M9", 22.540, 72.600], ["M9", 22.540, 74.200], ["M9", 22.540, 75.800], ["M9", 22.540, 77.400], ["M9", 22.540, 79.000], ["M9", 22.540, 80.600], ["M9", 22.540, 82.200], ["M9", 82.370, 17.800], ["M9", 82.370, 19.400], ["M9", 82.370, 21.000], ["M9", 82.370, 22.600], ["M9", 82.370, 24.200], ["M9", 82.370, 25.800], ["M9", 82.370, 27.400], ["M9", 82.370, 29.000], ["M9", 82.370, 30.600], ["M9", 82.370, 32.200], ["M9", 72.540, 17.800], ["M9", 72.540, 19.400], ["M9", 72.540, 21.000], ["M9", 72.540, 22.600], ["M9", 72.540, 24.200], ["M9", 72.540, 25.800], ["M9", 72.540, 27.400], ["M9", 72.540, 29.000], ["M9", 72.540, 30.600], ["M9", 72.540, 32.200], ["M9", 82.370, 117.800], ["M9", 82.370, 119.400], ["M9", 82.370, 121.000], ["M9", 82.370, 122.600], ["M9", 82.370, 124.200], ["M9", 82.370, 125.800], ["M9", 82.370, 127.400], ["M9", 82.370, 129.000], ["M9", 82.370, 130.600], ["M9", 82.370, 132.200], ["M9", 72.540, 117.800], ["M9", 72.540, 119.400], ["M9", 72.540, 121.000], ["M9", 72.540, 122.600], ["M9", 72.540, 124.200], ["M9", 72.540, 125.800], ["M9", 72.540, 127.400], ["M9", 72.540, 129.000], ["M9", 72.540, 130.600], ["M9", 72.540, 132.200], ["M9", 132.370, 67.800], ["M9", 132.370, 69.400], ["M9", 132.370, 71.000], ["M9", 132.370, 72.600], ["M9", 132.370, 74.200], ["M9", 132.370, 75.800], ["M9", 132.370, 77.400], ["M9", 132.370, 79.000], ["M9", 132.370, 80.600], ["M9", 132.370, 82.200], ["M9", 122.540, 67.800], ["M9", 122.540, 69.400], ["M9", 122.540, 71.000], ["M9", 122.540, 72.600], ["M9", 122.540, 74.200], ["M9", 122.540, 75.800], ["M9", 122.540, 77.400], ["M9", 122.540, 79.000], ["M9", 122.540, 80.600], ["M9", 122.540, 82.200], ["M9", 182.370, 17.800], ["M9", 182.370, 19.400], ["M9", 182.370, 21.000], ["M9", 182.370, 22.600], ["M9", 182.370, 24.200], ["M9", 182.370, 25.800], ["M9", 182.370, 27.400], ["M9", 182.370, 29.000], ["M9", 182.370, 30.600], ["M9", 182.370, 32.200], ["M9", 172.540, 17.800], ["M9", 172.540, 19.400], ["M9", 172.540, 21.000], ["M9", 172.540, 22.600], ["M9", 172.540, 24.200], ["M9", 172.540, 25.800], ["M9", 172.540, 27.400], ["M9", 172.540, 29.000], ["M9", 172.540, 30.600], ["M9", 172.540, 32.200], ["M9", 182.370, 117.800], ["M9", 182.370, 119.400], ["M9", 182.370, 121.000], ["M9", 182.370, 122.600], ["M9", 182.370, 124.200], ["M9", 182.370, 125.800], ["M9", 182.370, 127.400], ["M9", 182.370, 129.000], ["M9", 182.370, 130.600], ["M9", 182.370, 132.200], ["M9", 172.540, 117.800], ["M9", 172.540, 119.400], ["M9", 172.540, 121.000], ["M9", 172.540, 122.600], ["M9", 172.540, 124.200], ["M9", 172.540, 125.800], ["M9", 172.540, 127.400], ["M9", 172.540, 129.000], ["M9", 172.540, 130.600], ["M9", 172.540, 132.200], ["M9", 232.370, 67.800], ["M9", 232.370, 69.400], ["M9", 232.370, 71.000], ["M9", 232.370, 72.600], ["M9", 232.370, 74.200], ["M9", 232.370, 75.800], ["M9", 232.370, 77.400], ["M9", 232.370, 79.000], ["M9", 232.370, 80.600], ["M9", 232.370, 82.200], ["M9", 222.540, 67.800], ["M9", 222.540, 69.400], ["M9", 222.540, 71.000], ["M9", 222.540, 72.600], ["M9", 222.540, 74.200], ["M9", 222.540, 75.800], ["M9", 222.540, 77.400], ["M9", 222.540, 79.000], ["M9", 222.540, 80.600], ["M9", 222.540, 82.200], ["M9", 282.370, 17.800], ["M9", 282.370, 19.400], ["M9", 282.370, 21.000], ["M9", 282.370, 22.600], ["M9", 282.370, 24.200], ["M9", 282.370, 25.800], ["M9", 282.370, 27.400], ["M9", 282.370, 29.000], ["M9", 282.370, 30.600], ["M9", 282.370, 32.200], ["M9", 272.540, 17.800], ["M9", 272.540, 19.400], ["M9", 272.540, 21.000], ["M9", 272.540, 22.600], ["M9", 272.540, 24.200], ["M9", 272.540, 25.800], ["M9", 272.540, 27.400], ["M9", 272.540, 29.000], ["M9", 272.540, 30.600], ["M9", 272.540, 32.200], ["M9", 282.370, 117.800], ["M9", 282.370, 119.400], ["M9", 282.370, 121.000], ["M9", 282.370, 122.600], ["M9", 282.370, 124.200], ["M9", 282.370, 125.800], ["M9", 282.370, 127.400], ["M9", 282.370, 129.000], ["M9", 282.370, 130.600], ["M9", 282.370, 132.200], ["M9", 272.540, 117.800], ["M9", 272.540, 119.400], ["M9", 272.540, 121.000], ["M9", 272.540, 122.600], ["M9", 272.540, 124.200], ["M9", 272.540, 125.800], ["M9", 272.540, 127.400], ["M9", 272.540, 129.000], ["M9", 272.540, 130.600], ["M9", 272.540, 132.200], ["M9", 332.370, 67.800], ["M9", 332.370, 69.400], ["M9", 332.370, 71.000], ["M9", 332.370, 72.600], ["M9", 332.370, 74.200], ["M9", 332.370, 75.800], ["M9", 332.370, 77.400], ["M9", 332.370, 79.000], ["M9", 332.370, 80.600], ["M9", 332.370, 82.200], ["M9", 322.540, 67.800], ["M9", 322.540, 69.400], ["M9", 322.540, 71.000], ["M9", 322.540, 72.600], ["M9", 322.540, 74.200], ["M9", 322.540, 75.800], ["M9", 322.540, 77.400], ["M9", 322.540, 79.000], ["M9", 322.540, 80.600], ["M9", 322.540, 82.200], ["M9", 382.370, 17.800], ["M9", 382.370, 19.400], ["M9", 382.370, 21.000], ["M9", 382.370, 22.600], ["M9", 382.370, 24.200], ["M9", 382.370, 25.800], ["M9", 382.370, 27.400], ["M9", 382.370, 29.000], ["M9", 382.370, 30.600], ["M9", 382.370, 32.200], ["M9", 372.540, 17.800], ["M9", 372.540, 19.400], ["M9", 372.540, 21.000], ["M9", 372.540, 22.600], ["M9", 372.540, 24.200], ["M9", 372.540, 25.800], ["M9", 372.540, 27.400], ["M9", 372.540, 29.000], ["M9", 372.540, 30.600], ["M9", 372.540, 32.200], ["M9", 382.370, 117.800], ["M9", 382.370, 119.400], ["M9", 382.370, 121.000], ["M9", 382.370, 122.600], ["M9", 382.370, 124.200], ["M9", 382.370, 125.800], ["M9", 382.370, 127.400], ["M9", 382.370, 129.000], ["M9", 382.370, 130.600], ["M9", 382.370, 132.200], ["M9", 372.540, 117.800], ["M9", 372.540, 119.400], ["M9", 372.540, 121.000], ["M9", 372.540, 122.600], ["M9", 372.540, 124.200], ["M9", 372.540, 125.800], ["M9", 372.540, 127.400], ["M9", 372.540, 129.000], ["M9", 372.540, 130.600], ["M9", 372.540, 132.200], ["M9", 432.370, 67.800], ["M9", 432.370, 69.400], ["M9", 432.370, 71.000], ["M9", 432.370, 72.600], ["M9", 432.370, 74.200], ["M9", 432.370, 75.800], ["M9", 432.370, 77.400], ["M9", 432.370, 79.000], ["M9", 432.370, 80.600], ["M9", 432.370, 82.200], ["M9", 422.540, 67.800], ["M9", 422.540, 69.400], ["M9", 422.540, 71.000], ["M9", 422.540, 72.600], ["M9", 422.540, 74.200], ["M9", 422.540, 75.800], ["M9", 422.540, 77.400], ["M9", 422.540, 79.000], ["M9", 422.540, 80.600], ["M9", 422.540, 82.200], ["M9", 482.370, 17.800], ["M9", 482.370, 19.400], ["M9", 482.370, 21.000], ["M9", 482.370, 22.600], ["M9", 482.370, 24.200], ["M9", 482.370, 25.800], ["M9", 482.370, 27.400], ["M9", 482.370, 29.000], ["M9", 482.370, 30.600], ["M9", 482.370, 32.200], ["M9", 472.540, 17.800], ["M9", 472.540, 19.400], ["M9", 472.540, 21.000], ["M9", 472.540, 22.600], ["M9", 472.540, 24.200], ["M9", 472.540, 25.800], ["M9", 472.540, 27.400], ["M9", 472.540, 29.000], ["M9", 472.540, 30.600], ["M9", 472.540, 32.200], ["M9", 482.370, 117.800], ["M9", 482.370, 119.400], ["M9", 482.370, 121.000], ["M9", 482.370, 122.600], ["M9", 482.370, 124.200], ["M9", 482.370, 125.800], ["M9", 482.370, 127.400], ["M9", 482.370, 129.000], ["M9", 482.370, 130.600], ["M9", 482.370, 132.200], ["M9", 472.540, 117.800], ["M9", 472.540, 119.400], ["M9", 472.540, 121.000], ["M9", 472.540, 122.600], ["M9", 472.540, 124.200], ["M9", 472.540, 125.800], ["M9", 472.540, 127.400], ["M9", 472.540, 129.000], ["M9", 472.540, 130.600], ["M9", 472.540, 132.200], ["M9", 532.370, 67.800], ["M9", 532.370, 69.400], ["M9", 532.370, 71.000], ["M9", 532.370, 72.600], ["M9", 532.370, 74.200], ["M9", 532.370, 75.800], ["M9", 532.370, 77.400], ["M9", 532.370, 79.000], ["M9", 532.370, 80.600], ["M9", 532.370, 82.200], ["M9", 522.540, 67.800], ["M9", 522.540, 69.400], ["M9", 522.540, 71.000], ["M9", 522.540, 72.600], ["M9", 522.540, 74.200], ["M9", 522.540, 75.800], ["M9", 522.540, 77.400], ["M9", 522.540, 79.000], ["M9", 522.540, 80.600], ["M9", 522.540, 82.200], ["M9", 582.370, 17.800], ["M9", 582.370, 19.400], ["M9", 582.370, 21.000], ["M9", 582.370, 22.600], ["M9", 582.370, 24.200], ["M9", 582.370, 25.800], ["M9", 582.370, 27.400], ["M9", 582.370, 29.000], ["M9", 582.370, 30.600], ["M9", 582.370, 32.200], ["M9", 572.540, 17.800], ["M9", 572.540, 19.400], ["M9", 572.540, 21.000], ["M9", 572.540, 22.600], ["M9", 572.540, 24.200], ["M9", 572.540, 25.800], ["M9", 572.540, 27.400], ["M9", 572.540, 29.000], ["M9", 572.540, 30.600], ["M9", 572.540, 32.200], ["M9", 582.370, 117.800], ["M9", 582.370, 119.400], ["M9", 582.370, 121.000], ["M9", 582.370, 122.600], ["M9", 582.370, 124.200], ["M9", 582.370, 125.800], ["M9", 582.370, 127.400], ["M9", 582.370, 129.000], ["M9", 582.370, 130.600], ["M9", 582.370, 132.200], ["M9", 572.540, 117.800], ["M9", 572.540, 119.400], ["M9", 572.540, 121.000], ["M9", 572.540, 122.600], ["M9", 572.540, 124.200], ["M9", 572.540, 125.800], ["M9", 572.540, 127.400], ["M9", 572.540, 129.000], ["M9", 572.540, 130.600], ["M9", 572.540, 132.200], ["M9", 632.370, 67.800], ["M9", 632.370, 69.400], ["M9", 632.370, 71.000], ["M9", 632.370, 72.600], ["M9", 632.370, 74.200], ["M9", 632.370, 75.800], ["M9", 632.370, 77.400], ["M9", 632.370, 79.000], ["M9", 632.370, 80.600], ["M9", 632.370, 82.200], ["M9", 622.540, 67.800], ["M9", 622.540, 69.400], ["M9", 622.540, 71.000], ["M9", 622.540, 72.600], ["M9", 622.540, 74.200], ["M9", 622.540, 75.800], ["M9", 622.540, 77.400], ["M9", 622.540, 79.000], ["M9", 622.540, 80.600], ["M9", 622.540, 82.200], ["M9", 682.370, 17.800], ["M9", 682.370, 19.400], ["M9", 682.370, 21.000], ["M9", 682.370, 22.600], ["M9", 682.370, 24.200], ["M9", 682.370, 25.800], ["M9", 682.370, 27.400], ["M9", 682.370, 29.000], ["M9", 682.370, 30.600], ["M9", 682.370, 32.200], ["M9", 672.540, 17.800], ["M9", 672.540, 19.400], ["M9", 672.540, 21.000], ["M9", 672.540, 22.600], ["M9", 672.540, 24.200], ["M9", 672.540, 25.800], ["M9", 672.540, 27.400], ["M9", 672.540, 29.000], ["M9", 672.540, 30.600], ["M9", 672.540, 32.200], ["M9", 682.370, 117.800], ["M9", 682.370, 119.400], ["M9", 682.370, 121.000], ["M9", 682.370, 122.600], ["M9", 682.370, 124.200], ["M9", 682.370, 125.800], ["M9", 682.370, 127.400], ["M9", 682.370, 129.000], ["M9", 682.370, 130.600], ["M9", 682.370, 132.200], ["M9", 672.540, 117.800], ["M9", 672.540, 119.400], ["M9", 672.540, 121.000], ["M9", 672.540, 122.600], ["M9", 672.540, 124.200], ["M9", 672.540, 125.800], ["M9", 672.540, 127.400], ["M9", 672.540, 129.000], ["M9", 672.540, 130.600], ["M9", 672.540, 132.200], ["M9", 732.370, 67.800], ["M9", 732.370, 69.400], ["M9", 732.370, 71.000], ["M9", 732.370, 72.600], ["M9", 732.370, 74.200], ["M9", 732.370, 75.800], ["M9", 732.370, 77.400], ["M9", 732.370, 79.000], ["M9", 732.370, 80.600], ["M9", 732.370, 82.200], ["M9", 722.540, 67.800], ["M9", 722.540, 69.400], ["M9", 722.540, 71.000], ["M9", 722.540, 72.600], ["M9", 722.540, 74.200], ["M9", 722.540, 75.800], ["M9", 722.540, 77.400], ["M9", 722.540, 79.000], ["M9", 722.540, 80.600], ["M9", 722.540, 82.200], ["M9", 782.370, 17.800], ["M9", 782.370, 19.400], ["M9", 782.370, 21.000], ["M9", 782.370, 22.600], ["M9", 782.370, 24.200], ["M9", 782.370, 25.800], ["M9", 782.370, 27.400], ["M9", 782.370, 29.000], ["M9", 782.370, 30.600], ["M9", 782.370, 32.200], ["M9", 772.540, 17.800], ["M9", 772.540, 19.400], ["M9", 772.540, 21.000], ["M9", 772.540, 22.600], ["M9", 772.540, 24.200], ["M9", 772.540, 25.800], ["M9", 772.540, 27.400], ["M9", 772.540, 29.000], ["M9", 772.540, 30.600], ["M9", 772.540, 32.200], ["M9", 782.370, 117.800], ["M9", 782.370, 119.400], ["M9", 782.370, 121.000], ["M9", 782.370, 122.600], ["M9", 782.370, 124.200], ["M9", 782.370, 125.800], ["M9", 782.370, 127.400], ["M9", 782.370, 129.000], ["M9", 782.370, 130.600], ["M9", 782.370, 132.200], ["M9", 772.540, 117.800], ["M9", 772.540, 119.400], ["M9", 772.540, 121.000], ["M9", 772.540, 122.600], ["M9", 772.540, 124.200], ["M9", 772.540, 125.800], ["M9", 772.540, 127.400], ["M9", 772.540, 129.000], ["M9", 772.540, 130.600], ["M9", 772.540, 132.200], ["M9", 832.370, 67.800], ["M9", 832.370, 69.400], ["M9", 832.370, 71.000], ["M9", 832.370, 72.600], ["M9", 832.370, 74.200], ["M9", 832.370, 75.800], ["M9", 832.370, 77.400], ["M9", 832.370, 79.000], ["M9", 832.370, 80.600], ["M9", 832.370, 82.200], ["M9", 822.540, 67.800], ["M9", 822.540, 69.400], ["M9", 822.540, 71.000], ["M9", 822.540, 72.600], ["M9", 822.540, 74.200], ["M9", 822.540, 75.800], ["M9", 822.540, 77.400], ["M9", 822.540, 79.000], ["M9", 822.540, 80.600], ["M9", 822.540, 82.200], ["M9", 882.370, 17.800], ["M9", 882.370, 19.400], ["M9", 882.370, 21.000], ["M9", 882.370, 22.600], ["M9", 882.370, 24.200], ["M9", 882.370, 25.800], ["M9", 882.370, 27.400], ["M9", 882.370, 29.000], ["M9", 882.370, 30.600], ["M9", 882.370, 32.200], ["M9", 872.540, 17.800], ["M9", 872.540, 19.400], ["M9", 872.540, 21.000], ["M9", 872.540, 22.600], ["M9", 872.540, 24.200], ["M9", 872.540, 25.800], ["M9", 872.540, 27.400], ["M9", 872.540, 29.000], ["M9", 872.540, 30.600], ["M9", 872.540, 32.200], ["M9", 882.370, 117.800], ["M9", 882.370, 119.400], ["M9", 882.370, 121.000], ["M9", 882.370, 122.600], ["M9", 882.370, 124.200], ["M9", 882.370, 125.800], ["M9", 882.370, 127.400], ["M9", 882.370, 129.000], ["M9", 882.370, 130.600], ["M9", 882.370, 132.200], ["M9", 872.540, 117.800], ["M9", 872.540, 119.400], ["M9", 872.540, 121.000], ["M9", 872.540, 122.600], ["M9", 872.540, 124.200], ["M9", 872.540, 125.800], ["M9", 872.540, 127.400], ["M9", 872.540, 129.000], ["M9", 872.540, 130.600], ["M9", 872.540, 132.200], ["M9", 932.370, 67.800], ["M9", 932.370, 69.400], ["M9", 932.370, 71.000], ["M9", 932.370, 72.600], ["M9", 932.370, 74.200], ["M9", 932.370, 75.800], ["M9", 932.370, 77.400], ["M9", 932.370, 79.000], ["M9", 932.370, 80.600], ["M9", 932.370, 82.200], ["M9", 922.540, 67.800], ["M9", 922.540, 69.400], ["M9", 922.540, 71.000], ["M9", 922.540, 72.600], ["M9", 922.540, 74.200], ["M9", 922.540, 75.800], ["M9", 922.540, 77.400], ["M9", 922.540, 79.000], ["M9", 922.540, 80.600], ["M9", 922.540, 82.200]]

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

# scan: each chain enters a partition at its scan_in pin, which the RTL ties low. The pin feeds
# only the scan data inputs of the partition's scan flops, which scan_en = 0 deselects; the
# partition's own comparison, with its scan_in ports free and scan_en held at 0, finds its outputs
# equal to its RTL's, so the pin's value is not seen in functional mode and is held at the RTL's 0
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after the floorplan and stitched after the first global placement; the partitions' scan_in pins, tied low in the RTL, feed only scan data inputs that scan_en = 0 deselects"

# low mask bits
[[allow]]
what = "unread_input"
names = ["cx_rsp_mask[0]", "cx_rsp_mask[1]", "cx_rsp_mask[2]", "cx_rsp_mask[3]", "cx_rsp_mask[4]", "cx_rsp_mask[5]", "cx_rsp_mask[6]", "cx_rsp_mask[7]", "cx_rsp_mask[8]", "cx_rsp_mask[9]", "cx_rsp_mask[10]", "cx_rsp_mask[11]", "cx_rsp_mask[12]", "cx_rsp_mask[13]", "cx_rsp_mask[14]", "cx_rsp_mask[15]", "cx_rsp_mask[16]", "cx_rsp_mask[17]", "cx_rsp_mask[18]", "cx_rsp_mask[19]", "cx_rsp_mask[20]", "cx_rsp_mask[21]", "cx_rsp_mask[22]", "cx_rsp_mask[23]", "cx_rsp_mask[24]", "cx_rsp_mask[25]", "cx_rsp_mask[26]", "cx_rsp_mask[27]", "cx_rsp_mask[28]", "cx_rsp_mask[29]", "cx_rsp_mask[30]", "cx_rsp_mask[31]"]
reason = "the tag is the masked GHASH truncated to its upper 96 bits, so the low 32 mask bits are never used"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, inserted after placement where a chain changes clock and where it enters and leaves a partition, open while the launching clock is low"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.results_done", "u_bist_ctrl.bist_mode", "u_reg_core.cross_ack", "u_reg_port.cross_req", "u_tap.bist_request"]
reason = "two-flop synchronizers: the BIST done flag into the TAP, bist_mode into the register status, the register request and acknowledge of the core-domain handshake, and the TAP's BIST request into the core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset_sync.release_meta", "u_core_reset_sync.release_sync", "u_reg_reset_sync.release_meta", "u_reg_reset_sync.release_sync", "u_reg_port.u_core_up_sync.release_meta", "u_reg_port.u_core_up_sync.release_sync"]
modes = ["func"]
reason = "each reset is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
reason = "the reset's assertion: the synchronizer clears at once and every register of the domain takes the reset at its next edge, while the release is synchronous; in test mode the synchronizers are bypassed and the tester drives the resets between captures; BIST is left only through a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.results"]
reason = "the BIST results are static once done is set, and the TAP captures them only when the synchronized done flag is set"

[[crossing]]
scheme = "other"
from = ["u_reg_port.cross_addr", "u_reg_port.cross_we", "u_reg_port.cross_wdata", "u_reg_port.key_data"]
reason = "address, write data and the staged key are held stable in the register domain from before the request is raised until the acknowledge returns, and the core domain uses them only once the synchronized request has arrived; in BIST the access is refused and they are not used"

[[crossing]]
scheme = "other"
from = ["u_reg_core.cross_rdata", "u_reg_core.cross_err"]
reason = "read data and the error flag change only while the acknowledge is low, and from the edge that raises it they are held until the request is seen low, through a core reset too; the register port takes them only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP controller, instruction and test-mode registers clear asynchronously on trst_n, as IEEE 1149.1 has it; trst_n is released with TCK stopped or TMS high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
modes = ["tap"]
reason = "test_mode is written at Update-DR of the TAP's test register before a test mode starts, and held through it"

[[crossing]]
scheme = "other"
from = ["scan_lockup_entry_30", "scan_lockup_entry_31"]
reason = "shift data only: these two chains pass from register-clock flops into a partition through a lockup latch, and only shift mode, which times both clocks together, moves data on them"

# TAP update edge. The bench's port checks see TEST_MODE and the BIST request bit back on the
# rising edge, but no port shows the edge of the instruction register, which only the own check
# bound into the TAP sees.
[[fault]]
patch = "tests/faults/tap_update_rising.patch"
fails = "bench:run/test=tap,seed=9"

[[fault]]
patch = "tests/faults/tap_instruction_rising.patch"
command = "make tap-edge-poppy THREADS=4"
says = "TAP EDGE FAIL instruction"
