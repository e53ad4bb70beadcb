# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed top: four partitions and the mid-strip (run 10)](runs/ide_rx_layout.png)

![Routed port partition (run 10)](runs/ide_rx_port_layout.png)

The design is **not signed off**. Both levels are routed to GDS and have been
through whole runs of the sign-off command on the layouts of run 10: the
partition is SIGNOFF OPEN (mutants), and the top failed on four pins' slew,
since listed. Every miss is in `signoff/pending` and below. The RTL is frozen
at commit 4e0964f (see *RTL freeze* in the specification).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench run workload, sign-off bench of both levels |
| Bench runs | all pass | 12 of 12 at the top and through the partition | `make bench`, sign-off bench |
| Coverage | 90% of lines and branches | top 98.6% / 98.2%, partition 98.3% / 98.1% | sign-off coverage (`--only`, bench of this landing) |
| Mutants caught | at least 85% (control 70%) | top 28 of 30, partition 25 of 30 (pending) | sign-off mutants (`--only`, bench of this landing) |
| Setup at SS, routed | WNS >= 0 | partition +40.3 ps, top 0.0 ps | sign-off slack, run 10 |
| Hold at SS and FF, routed | >= 0 | partition +31.1 / +8.7 ps, top +26.9 / +3.5 ps | sign-off slack, run 10 |
| Flat timing, both levels linked | setup and hold in every mode | setup -50.8 ps SS at a top input port, -336.7 ps in tap mode on bist_mode; hold -7.9 ps FF at top output ports (pending) | run 10, `make flat-timing` |
| Clock skew across the hierarchy | 100 ps | 137.3 ps SS, 99.2 ps FF (pending); 37.5 ps inside the partition | run 10, `make flat-timing` |
| Utilization, partition | 54% | 54% at the floorplan, 59.5% routed (pending) | run 10, `make targets` |
| SLVT share | at most 35% of cells | 3.2% partition, 10.6% top | run 10, `make measures` |
| Hold-buffer area | under 10% of cell area | 4.67% partition, 7.92% top | run 10, `make measures` |
| Static drop at the workload's power | 0.3% partition, 2.1% top | 0.16% partition, 1.70% top (at 229 mW with the partitions' power) | sign-off ir, run 10 |
| Scan | 32 chains within 2% | 2,813 to 2,815 flops (0.07%), all shift | `make targets`, `make scan-shift` |
| Scan wire | under 4% of routed signal wire | 3.50% partition, 3.24% top | run 10, `make scan-wire` |
| BIST | every macro, faulty model caught within 50,000 cycles | RTL: 21 of 21 at 13,360 cycles; routed netlists: done within 4,400 cycles, six faulty macros flagged | `make bist-faulty`, `make bist-netlist-faulty` |
| Reset | no control output unknown | passes with TCK stopped and running | `make reset-x` |
| Equivalence | routed netlist equal to RTL | both levels proved | sign-off equiv, rtl, runs 09 and 10 |
| Outline | | partition 201.1 x 142.8 um, top 919.5 x 148.2 um | run 10 |

## Sign-off status

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Whole runs on the layouts of run 10 (`runs/10-delay-cells.rst`):

- Partition: SIGNOFF OPEN. 26 checks pass; mutants is open at 24 of 30 with
  the bench of that run (26 needed), 25 of 30 with the bench of this landing.
  The five left change no pin under legal stimulus (see `signoff/pending`).
- Top: SIGNOFF FAIL on electrical, four pins up to 17 ps over the 320 ps slew
  limit at SS on nets that the ECO stage rerouted with detours after its slew
  repair, now listed in `signoff/pending`; levels
  stays open while the partition is open. The other 27 checks pass, among
  them slack (setup 0.0 ps SS, hold +3.5 ps FF), DRC (0 in 276 windows), IR
  (1.70%), equivalence with the partitions' scan-in pins held at the RTL's 0,
  mutants 28 of 30 and coverage.
- The first whole top run (run 09) failed on a tap-mode bound that matched no
  path at the top alone (moved to the flat timing script) and on levels, run
  from a copy without the partition's report.

The project's own checks cover what the command does not measure across the
levels, and each is seen to fail on a bad input (`make signoff` runs both):
floorplan and scan targets, scan wire, flat timing and skew, utilization, SLVT
share and hold-buffer area, scan shift, BIST through the TAP on the routed
netlists, and the four-state reset simulation. Their misses (utilization,
flat skew, flat setup and flat hold) are the rows of `signoff/pending`
without a colon.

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
| `make signoff` | both levels to GDS, the sign-off command on the partition and then the top, and the project's own checks with their bad cases |
| `make targets scan-wire measures flat-timing` | floorplan and scan targets, scan wire, utilization, SLVT and hold buffers, flat timing and skew |
| `make scan-shift bist-netlist` | scan shift through every chain and BIST through the TAP on both routed netlists |
| `make model` | the Murphi models (needs rumur) |
| `make reset-x`, `make bist-faulty` | four-state reset simulation, BIST on faulty macro models |

Every tool run uses `THREADS` threads, 8 unless set; a layout repeats exactly
only at the same count, and the figures in `runs/` were made with 8. CI's
steps run side by side with 4 each.

The test command is `make ci`.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, `doc/design_review.rst` the review findings and what covers
them, `doc/model.rst` the protocol models, and `doc/integration.rst` the notes
for chip integration. `runs/` keeps the run table and records.
