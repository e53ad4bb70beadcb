# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed top: four partitions and the mid-strip (run 17)](runs/ide_rx_layout.png)

![Routed port partition (run 12)](runs/ide_rx_port_layout.png)

The design is **not signed off** as a whole. The port partition is SIGNOFF PASS
in a whole run of the sign-off command on the layout of run 12. The top of
run 17 passes slack, parasitics and electrical in its whole run but keeps one
open crossing item, where the scan stitching threads a synchronizer's first
stage into a lockup latch. Flat timing across both levels misses setup in tap
mode only, inside the partitions. Both misses are listed in `signoff/pending`.
The RTL is frozen at commit 4e0964f (see *RTL freeze* in the specification).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench run workload, sign-off bench of both levels |
| Bench runs | all pass | 12 of 12 at the top and through the partition; the port checks hold in all 12 | sign-off bench, `make bench BENCH_CHECKS=1` |
| Coverage | 90% of lines and branches | partition 98.3% / 98.1%; top passes | sign-off coverage, runs 12 and 17 |
| Mutants caught | at least 85% (control 70%) | partition 26 of 30 (86.7%), control 19 of 20; top 28 of 30, control 20 of 20 | sign-off mutants, runs 12 and 17 |
| Setup at SS, routed | WNS >= 0 | partition +36.7 ps; top 0.0 ps at its exit lockup latches, which borrow by design, and +7.5 ps at its worst flop | sign-off slack, runs 12 and 17 |
| Hold at SS and FF, routed | >= 0 | partition +33.5 / +8.8 ps; top +25.6 / +4.5 ps | sign-off slack, runs 12 and 17 |
| Flat timing, both levels linked | setup and hold in every mode | all pass except setup in tap mode, -317.5 ps SS inside the partitions on bist_mode (pending) | run 16, `make flat-timing` |
| Clock skew across the hierarchy | 100 ps | 67.2 ps SS, 45.5 ps FF | run 16, `make flat-timing` |
| Utilization | 54% (band 50-58%) | partition 53.0%, top mid-strip 51.7% | run 16, `make targets` |
| Outline | partition 30,400 to 33,000 um2, top at most 154,000 um2 | partition 211.9 x 149.6 um (31,695 um2), top 962.7 x 159.6 um (153,620 um2) | sign-off goals run 12; run 16 |
| SLVT share | at most 35% of cells | 4.1% partition, 11.4% top | run 16, `make measures` |
| Hold-buffer area | under 10% of cell area | 4.06% partition, 6.59% top | run 16, `make measures` |
| Static drop at the workload's power | 0.3% partition, 2.1% top | 0.16% partition at 45.6 mW, 1.76% top | sign-off ir, runs 12 and 17 |
| Scan | 32 chains within 2% | 2,813 to 2,815 flops (0.07%) | run 16, `make targets` |
| Scan wire | under 4% of routed signal wire | 3.76% partition, 2.93% top | run 16, `make scan-wire` |
| BIST | every macro, faulty model caught within 50,000 cycles | RTL: 21 of 21 at 13,360 cycles in both simulators | `make bist-faulty` |
| Reset | no control output unknown | passes with TCK stopped and running | `make reset-x` |
| Equivalence | routed netlist equal to RTL | both levels proved | sign-off equiv, rtl, runs 12 and 17 |

## Sign-off status

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Whole runs were made from clean copies of the repository, the
partition on the layout of run 12 and the top on that of run 17
(`runs/16-signoff.rst`):

- Partition: SIGNOFF PASS, 28 checks pass (commit 1397739).
- Top: the whole run on the layout of run 17 (commit c6eec27) failed on
  crossings alone, with two items. One came from a stale crossing list (chain
  31 no longer enters its partition through a register-clock latch) and is
  fixed. The other, a synchronizer's first stage that the stitching threads
  into a lockup latch, is now listed in `signoff/pending`, and `--only
  crossings` gives OPEN with 16 of 17 items passing. Slack (105 of 105: setup
  0.0 ps SS at the latches, +7.5 ps at the worst flop, +10.2 ps FF; hold +25.6
  ps SS, +4.5 ps FF), electrical, parasitics, clocks, IR (1.76%), mutants,
  coverage, equivalence, DRC on 311 sampled windows, levels, the outline goal
  and the rest pass, 28 checks in all; see `runs/16-signoff.rst`.

The project's own checks cover what the command does not measure across the
levels, and each is seen to fail on a bad input (`make signoff` runs both):
floorplan and scan targets, scan wire, flat timing and skew, utilization, SLVT
share and hold-buffer area, scan shift, BIST through the TAP on the routed
netlists, the bench's port checks and the four-state reset simulation. Their
one miss (flat setup in tap mode) is the row of `signoff/pending` without a
colon. `make signoff` has not been run end to end from a clean checkout; its
parts were run one by one on the layouts above.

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
