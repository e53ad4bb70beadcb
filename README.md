# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed top: four partitions and the mid-strip (run 18)](runs/ide_rx_layout.png)

![Routed port partition (run 18)](runs/ide_rx_port_layout.png)

Both levels are SIGNOFF PASS in whole runs of the sign-off command on the
layouts of run 18, built from a clean clone with `make signoff`, and every
check of the project's own passes on them (see *Sign-off status*). The RTL is
frozen at commit 4e0964f (see *RTL freeze* in the specification).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench run workload, sign-off bench of both levels, run 18 |
| Bench runs | all pass | 12 of 12 at the top and through the partition; the port checks hold in all 12 | sign-off bench, `make port-checks`, run 18 |
| Coverage | 90% of lines and branches | partition 98.3% / 98.1%; top 98.6% / 98.2% | sign-off coverage, run 18 |
| Mutants caught | at least 85% (control 70%) | partition 26 of 30 (86.7%), control 19 of 20; top 28 of 30 (93.3%), control 20 of 20 | sign-off mutants, run 18 |
| Setup at SS, routed | WNS >= 0 | partition +42.6 ps; top 0.0 ps at its exit lockup latches, which borrow by design | sign-off slack, run 18 |
| Hold at SS and FF, routed | >= 0 | partition +31.9 / +7.2 ps; top +26.2 / +2.5 ps (+14.8 ps TT) | sign-off slack, run 18 |
| Flat timing, both levels linked | setup and hold in every mode | met in all five modes at SS and FF, tap mode included (setup 0.0 ps at the latches, hold +26.2 ps SS, +9.2 ps FF) | run 18, `make flat-timing` |
| Clock skew across the hierarchy | 100 ps | 69.5 ps SS, 53.2 ps FF | run 18, `make flat-timing` |
| Utilization | 54% (band 50-58%) | partition 53.2%, top mid-strip 52.3% | run 18, `make targets` |
| Outline | partition 30,400 to 33,000 um2, top at most 154,000 um2 | partition 211.9 x 149.6 um (31,695 um2), top 962.7 x 159.6 um (153,620 um2) | sign-off goals, run 18 |
| SLVT share | at most 35% of cells | 3.1% partition, 10.7% top | run 18, `make measures` |
| Hold-buffer area | under 10% of cell area | 4.35% partition, 8.94% top | run 18, `make measures` |
| Static drop at the workload's power | 0.3% partition, 2.1% top | 0.146% / 0.161% partition at 45.9 mW; top 1.75% / 1.40% at 230.7 mW, fed from all 57 bump sites | sign-off ir, run 18 |
| Scan | 32 chains within 2% | 2,813 to 2,815 flops (0.07%) | run 18, `make targets` |
| Scan wire | under 4% of routed signal wire | 3.83% partition, 2.69% top | run 18, `make scan-wire` |
| Scan capture, routed netlists | every chain captures through the logic | 2 patterns, 178,156 bits compared, 1,948 masked; the bad gate fails its chain alone (zero delay) | run 18, `make scan-capture scan-capture-bad` |
| BIST | every macro, faulty model caught within 50,000 cycles | routed netlists: all 21 done 4,400 core cycles after the request; RTL: 21 of 21 faulty addresses in both simulators | run 18, `make bist-netlist bist-netlist-faulty bist-faulty` |
| Reset | no control output unknown | passes with TCK stopped and running | `make reset-x` |
| Equivalence | routed netlist equal to RTL | both levels proved | sign-off equiv, rtl, run 18 |

## Sign-off status

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Run 18 (`runs/18-signoff.rst`) was built from a clean clone of
the repository beside the project with `make signoff THREADS=8`:

- Partition: SIGNOFF PASS, 28 checks pass, in the whole run inside that make
  call (started at commit 8ecd2ce; the later commits changed only top files
  and documents), 93 minutes at -j 6.
- Top: SIGNOFF PASS, 29 checks pass (DRC on 311 of 1,552 windows), in a whole run made alone at
  commit 68d9ee1, 83 minutes at -j 8. The top's run inside the make call was stopped when
  it had found one unlisted crossing (the list named one of the two chains
  that enter a partition through a register-clock latch), and a later run
  failed electrical on two input ports that met logic without a buffer. The
  ECO stage was mended and run again in the same build, and the project's
  own checks were repeated on the final top.

The project's own checks cover what the command does not measure across the
levels, and each is seen to fail on a bad input (`make signoff` runs them
all): floorplan and scan targets, scan wire, flat timing and skew,
utilization, SLVT share and hold-buffer area, scan shift and scan capture
through every chain and BIST through the TAP on the routed netlists, the
bench's port checks and the four-state reset simulation. All pass on run 18,
and `signoff/pending` is empty and removed.

Hand-off views for chip integration come from `make handoff` (see
*Hand-off* in `doc/integration.rst`). The release run (`signoff run
--release` on each level) has not been made.

## Using it

The tools needed are the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for versions and which step each runs),
OpenROAD, Verilator, KLayout, and the machine's `signoff` command, which is the
project's sign-off. `FLOW_HOME` must point at the OpenROAD flow scripts, whose
ASAP7 platform files are used where they lie.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, bench sign-off of both levels, partition flow to placement, equivalence, early sign-off, floorplan and scan targets, documents |
| `make bench` | every bench run in the simulator |
| `make ide_rx_port-place`, `make ide_rx-groute` | a level through a stage |
| `make final`, `make gds`, `make handoff` | routed databases, GDS and the hand-off views |
| `make signoff` | both levels to GDS, the sign-off command on the partition (while the top is laid out and the own checks run) and then on the top, recording the figures in `runs/signoff.csv`, and the project's own checks with their bad cases |
| `make release` | the same run with the release bars (`signoff run --release` on each level: nothing open, figures within 2% of `runs/signoff.csv`) |
| `make port-checks port-checks-bad` | the bench with its port checks bound into every partition, and their bad inputs |
| `make targets scan-wire measures flat-timing` | floorplan and scan targets, scan wire, utilization, SLVT and hold buffers, flat timing and skew |
| `make scan-shift scan-capture bist-netlist` | scan shift through every chain, a load, capture and unload of every chain, and BIST through the TAP on both routed netlists |
| `make model` | the Murphi models (needs rumur) |
| `make reset-x`, `make bist-faulty` | four-state reset simulation, BIST on faulty macro models |

Every tool run uses `THREADS` threads, 8 unless set; a layout repeats exactly
only at the same count, and the figures in `runs/` were made with 8. CI's
steps run side by side with 4 each.

The test command is `make ci`.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, `doc/design_review.rst` the review findings and what covers
them, `doc/model.rst` the protocol models, `doc/integration.rst` the notes
for chip integration, and `doc/tap.rst` the TAP register map for test
engineers. `runs/` keeps the run table and records.
