#!/usr/bin/env python3
# ECO 1 of release 1.1, which runs at that release's commit b83be09
# Deliberate test bug for the sign-off's fault check: in a copy of the ECO'd top, the instruction
# register's bit 0 is clocked from its TCK leaf again instead of the inverter, as an ECO that left
# it on the rising edge would be. The equivalence with the resynthesized patched RTL must fail on
# the register's clock edge.
import re
import sys

folder = sys.argv[1]
flop = r"u_tap.instruction\[0\]$_DFFE_PN1P_"

# placed netlist: move the clock pin between the two nets
path = f"{folder}/final.def"
text = open(path).read()
pin = f"( {flop} CLK )"
if text.count(pin) != 1:
    sys.exit(f"{path}: {pin} found {text.count(pin)} times")
match = re.search(r"^\s*- (eco1_tck_inverted_\d+)\b[^;]*?" + re.escape(pin), text, re.M | re.S)
if not match:
    sys.exit(f"{path}: {pin} is on no inverted TCK net")
text = text.replace(" " + pin, "", 1)
source = re.search(r"^\s*- (\S+)\b[^;]*?\( eco1_tck_inverter_0 A \)", text, re.M | re.S)
if not source:
    sys.exit(f"{path}: no net drives eco1_tck_inverter_0")
net = source.group(1)
text = re.sub(r"^(\s*- " + re.escape(net) + r")\b", lambda m: f"{m.group(1)} {pin}", text, count=1, flags=re.M)
open(path, "w").write(text)

# netlist: the same change
path = f"{folder}/final.v"
text = open(path).read()
escaped = "\\" + flop.replace("\\[", "[").replace("\\]", "]") + " "
start = text.index(escaped)
end = text.index(";", start)
cell = text[start:end]
cell_new = re.sub(r"\.CLK\(\S+?\)", f".CLK({net})", cell)
if cell_new == cell:
    sys.exit(f"{path}: no clock pin on {escaped}")
text = text[:start] + cell_new + text[end:]
open(path, "w").write(text)
print(f"{flop}: clock moved to {net} in {folder}/final.def and final.v")
