# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed top: four partitions and the mid-strip (run 19)](runs/ide_rx_layout.png)

![Routed port partition (run 19)](runs/ide_rx_port_layout.png)

![ECO'd top of release 1.1 (run 20)](runs/ide_rx_eco1_layout.png)

This is release 1.0, made at commit 121f557. Both levels are SIGNOFF PASS
with the release bars in run 19, `make release THREADS=8` from a clean clone
of the repository with an empty build folder, which laid out both levels,
wrote the hand-off views, ran `signoff run --release` on the partition and
then on the top, and ran every check of the project's own (see *Release 1.0*
and `runs/19-release.rst`). The RTL is frozen at commit 4e0964f (see *RTL
freeze* in the specification).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench run workload, sign-off bench of both levels, run 19 |
| Bench runs | all pass | 12 of 12 at the top and through the partition; the port checks hold in all 12 | sign-off bench, `make port-checks`, run 19 |
| Coverage | 90% of lines and branches | partition 98.3% / 98.1%; top 98.6% / 98.2% | sign-off coverage, run 19 |
| Mutants caught | at least 85% (control 70%) | partition 26 of 30 (86.7%), control 19 of 20; top 28 of 30 (93.3%), control 20 of 20 | sign-off mutants, run 19 |
| Setup at SS, routed | WNS >= 0 | partition +42.6 ps; top 0.0 ps at its exit lockup latches, which borrow by design | sign-off slack, run 19 |
| Hold at SS and FF, routed | >= 0 | partition +31.9 / +7.2 ps; top +26.2 / +2.5 ps (+14.8 ps TT) | sign-off slack, run 19 |
| Flat timing, both levels linked | setup and hold in every mode | met in all five modes at SS and FF, tap mode included (setup 0.0 ps at the latches, hold +26.2 ps SS, +9.2 ps FF) | run 19, `make flat-timing` |
| Clock skew across the hierarchy | 100 ps | 69.5 ps SS, 53.2 ps FF | run 19, `make flat-timing` |
| Utilization | 54% (band 50-58%) | partition 53.2%, top mid-strip 52.3% | run 19, `make targets` |
| Outline | partition 30,400 to 33,000 um2, top at most 154,000 um2 | partition 211.9 x 149.6 um (31,695 um2), top 962.7 x 159.6 um (153,620 um2) | sign-off goals, run 19 |
| SLVT share | at most 35% of cells | 3.1% partition, 10.7% top | run 19, `make measures` |
| Hold-buffer area | under 10% of cell area | 4.35% partition, 8.94% top | run 19, `make measures` |
| Static drop at the workload's power | 0.3% partition, 2.1% top | 0.146% / 0.161% partition at 45.9 mW; top 1.75% / 1.40% at 230.7 mW, fed from all 57 bump sites | sign-off ir, run 19 |
| Scan | 32 chains within 2% | 2,813 to 2,815 flops (0.07%) | run 19, `make targets` |
| Scan wire | under 4% of routed signal wire | 3.83% partition, 2.69% top | run 19, `make scan-wire` |
| Scan capture, routed netlists | every chain captures through the logic | 2 patterns, 178,156 bits compared, 1,948 masked; the bad gate fails its chain alone (zero delay) | run 19, `make scan-capture scan-capture-bad` |
| BIST | every macro, faulty model caught within 50,000 cycles | routed netlists: all 21 done 4,400 core cycles after the request; RTL: 21 of 21 faulty addresses in both simulators | run 19, `make bist-netlist bist-netlist-faulty`; `make bist-faulty` (RTL) run 19 |
| Reset | no control output unknown | passes with TCK stopped and running | run 19, `make reset-x` |
| Equivalence | routed netlist equal to RTL | both levels proved | sign-off equiv, rtl, run 19 |

## Release 1.1, in preparation

Release 1.1 moves the TAP's instruction register, TEST_MODE register and BIST
request bit to the falling edge of TCK, as IEEE 1149.1 has it, and marks the
revision: IDCODE 0x21DE_0001 and ID register 0x1DE0_0101 (*Release 1.1* in the
specification). It is made as ECO 1 of the signed-off 1.0 top. The 1.0 RTL,
constraints and scripts are unchanged and `make` still builds release 1.0
whole; the RTL and bench changes are patches in `eco/` that make applies to a
copy, and `eco/eco1.tcl` edits the 1.0 top's final database after checking
that both levels' final DEF and netlist are those of release 1.0. The
partitions keep their 1.0 layouts and views.

Run 20 (`runs/20-eco1.rst`) is the ECO on the layouts of run 18 and the ECO'd
top's own sign-off run (`signoff/ide_rx_eco1.toml`):

- 19 cells added (four TCK inverters, eight gates for the IDCODE, seven for
  the ID), on 68 fillers removed under them; no 1.0 cell moved, removed or
  resized; 71 nets routed again (55 whose pins changed); the frozen
  comparison of ports, pins, pin order, outline, placement and logic passes
  with nine excepted registers.
- 30 checks pass, among them equivalence and the RTL comparison with every
  register's clock and edge proved, the bench on the patched RTL (12 of 12),
  coverage 98.6% / 98.2%, mutants 28 of 30 (control 20 of 20), slack in every
  mode at SS, TT and FF (setup 0.0 ps at the exit lockup latches, hold +26.2
  ps SS, +1.9 ps FF), DRC on 311 of 1,552 windows, LVS, drop and power. The
  faults check failed on one of its three faults, whose build could not find
  the netlist in the command's copy of the project; with the files named
  under `needs`, a run of that check alone (`--only faults`) caught all three
  faults. No whole run of the ECO'd top has passed every check in one call
  yet.

The project's own checks on the ECO'd top with the 1.0 partition
(`make own-checks`, run 20) all pass with their bad cases: floorplan and
scan targets, scan wire (2.68% top), flat timing in every mode at SS and FF
(hold +26.2 / +8.7 ps, skew 69.4 / 53.2 ps), utilization, SLVT and
hold-buffer area, the top's setup margin at its registers and outputs
(`make endpoint-slack`: +1.2 and +3.7 ps at SS in func, capture, bist and
tap), scan shift and capture, BIST through the TAP on good and faulty macro
models (ID 0x1DE0_0101 and IDCODE 0x21DE_0001 read, all 21 macros done
within 4,400 core cycles of the request), the four-state reset simulation on
RTL and on the routed netlists, the update edge on RTL (`make tap-edge`) and
on the netlists (`make tap-edge-netlist`: six flops on an inverted TCK, 12
changes all after their falling edge; the 1.0 netlist fails it), and the
bench's port checks (on the 1.0 bench, as `design.json` gives it). With
the delays of both routed levels, at SS and at FF, scan capture, BIST through
the TAP on good and faulty macro models and the update edge pass on the
ECO'd netlists (`runs/20-eco1.rst`, *Project checks*).

Found on the way, and open:

| Item | Figure | Cause |
|---|---|---|
| Output setup margin | the own check reads +3.7 ps at SS (`sw1_data[59]`), where the command reads +87.2 ps (run 19, `sw3_data[23]`) | the layout tool takes the early clock arrival at the output budget's reference pin and the command the late one; with the command's own parasitics the layout tool reads -3.0 ps at `sw3_data[23]` on the 1.0 top. Not yet settled which reading the budget means |
| `test_mode` into the BIST results | +2.6 ps at SS in tap mode (+0.6 ps in 1.0), against the crossing bound of 1 ns | a static signal through the reset bypass and hold buffers; the bound is the SDC's rule for every crossing |
| Bench length | the twelve runs take 48 to 50 s together, against the 40 s that the command asks for | the edge checks added about 6 us of simulated time; 1.0 took 54 s in its release run |
| Port checks | bound into the partitions of the 1.0 bench only | `make port-checks` follows `design.json`; the partitions are unchanged in 1.1 |

Still to come for 1.1: the release run (`make release` from a clean clone,
which now signs off the partition, the 1.0 top and the ECO'd top and runs the
own checks on the ECO'd top, the timed netlist simulations at both corners
among them) and four further DRC draws on the 1.1 GDS (`make drc-draws`).
`make handoff` now builds the views of 1.1 (the ECO'd top with the 1.0
partition); it ran on the build of run 20, but nothing is handed over before
the release. Until then release 1.0 below is the signed-off release.

## Release 1.0

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Release 1.0 is commit 121f557. Run 19 (`runs/19-release.rst`)
was one uninterrupted `make release THREADS=8` from a clean clone with an
empty build folder (3 hours 12 minutes). `make release` is `make signoff`
with `signoff run --release` in place of `--record` at each level:

- Partition: SIGNOFF PASS with the release bars, 29 checks pass, 88 minutes
  at -j 6.
- Top: SIGNOFF PASS with the release bars, 30 checks pass (DRC on 311 of
  1,552 windows, levels on the partition's report of the same call), 81
  minutes at -j 10.
- Record: the main figures of both levels equal those of `runs/signoff.csv`,
  16 of 16 at each level. The layouts of run 19 are byte for byte those of
  run 18.
- The project's own checks, each with its bad case, all pass in the same
  call: floorplan and scan targets, scan wire, flat timing and skew,
  utilization, SLVT share and hold-buffer area, scan shift, scan capture and
  BIST through the TAP on the routed netlists, the bench's port checks and
  the four-state reset simulation. `signoff/pending` does not exist: nothing
  is open at either level.

The commits after 121f557 add this record, documents, the timed netlist
simulations and two scripts of figures for the integration notes. None
changes an input of the layouts or of the sign-off command's runs. The
netlist bench and its pattern script gained the timed tests; `make
scan-capture` on them gives the same vector file and the same result as in
run 19.

Handed over: `make handoff` builds, for the partition and the top, the
routed database, GDS, LEF, Liberty at SS, TT and FF, the Verilog netlist,
the SPEF and the SDC of every mode, with a MANIFEST of the 25 files (see
*Hand-off* in `doc/integration.rst`). Chip integration reads
`doc/integration.rst`, and test engineers `doc/tap.rst`.

Open items and weaknesses, none of which fails a check:

| Item | Figure | Cause |
|---|---|---|
| Top hold at FF | +2.5 ps, `cx_req_ready` into `u_mask_arb.buffer_count[2]` | the mask arbiter's flops are clocked about 75 ps before the budgets' reference at SS, so the `cx_` input paths sit between hold at FF and setup at SS; a skid stage beside the pins would widen it, an RTL change after the freeze |
| Top setup | 0.0 ps at SS, TT and FF | the exit lockup latches borrow, by design (finding R14); not a missed path |
| Scan entry latches | chains 30 and 31 enter `u_port3` through register-clock lockup latches, listed as crossings with their reason | the two top segments ahead of them end on register-clock flops; ordering each segment with the partition's clock last would remove both |
| Port buffers | every signal port meets a buffer (electrical 31 of 31, 25 of 25) | the placement stage skips a port whose first load is a repair buffer; the top's ECO stage mends it after its repairs |
| Partition mutants | 26 of 30 (86.7%, bar 85%) | survivors 6, 16, 17 and 24 change no pin under legal stimulus (*Verification* in the specification) |
| Netlist simulations with delays | scan capture at 1 ns and BIST at 1.0 GHz, on good and on faulty macro models, pass with the slow corner's delays of both levels (`make scan-capture-timed bist-netlist-timed bist-netlist-timed-faulty`, with bad cases), on the netlists of runs 18 and 19; the faulty-model run reports 12 hold violations of 1 to 5 ps behind a faulty register-file model, which takes no delays from the SDF | added after the release commit and not part of `make signoff`; with delays a pattern shifts only 24 cycles serially and the rest of its load is written into the flops, and no run was made at the fast corner (*Test modes* in `doc/integration.rst`) |
| SRAM timing | every macro figure is an estimate | the macros have typical views only, derated 10% each way (*Estimates* in `doc/integration.rst`) |
| Top DRC | 311 of 1,552 windows | the sign-off command samples windows at this size; `--seed` draws others |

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
| `make signoff` | every level to GDS (the partition, the 1.0 top and the ECO'd top), the hand-off views of 1.1, the sign-off command on the partition (while the tops are laid out and the own checks run) and then on the 1.0 top and the ECO'd top, recording the figures in `runs/signoff.csv`, and the project's own checks on the ECO'd top with their bad cases, the timed netlist runs at SS and FF among them |
| `make ide_rx_eco1-final`, `make own-checks` | the ECO'd top (after the check against the released 1.0 layouts), and the own checks alone on the layouts as built |
| `make ide_rx_eco1-paths`, `make endpoint-slack` | slack of the paths that the ECO touched, on both tops; the top's setup margin at its registers, outputs and clock gates |
| `make tap-edge`, `make tap-edge-netlist` | the update edge of the TAP's three registers on the patched RTL and on the netlists, with their bad cases on 1.0 |
| `make drc-draws` | the top's DRC check of the sign-off command on four further seeds, and the distinct windows over all draws |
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
