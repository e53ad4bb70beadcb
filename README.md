# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed top of release 1.2: four partitions and the mid-strip (run 23)](runs/ide_rx_layout.png)

![Routed port partition of release 1.2 (run 23)](runs/ide_rx_port_layout.png)

The sources in this tree are release 1.2, signed off at commit c528a27. It
keeps the TAP and identifiers of release 1.1 and changes two rules of the
function: a re-key whose waited-for group of its stream fails leaves the
stream's insecure flag set, and a register answer given before a core reset
is held until the register side has taken it (see *Release 1.2* below). Both
levels are laid out anew from these sources. In run 24
(`runs/24-release.rst`), one call of `make release THREADS=8` at that commit
gave SIGNOFF PASS with the release bars at both levels, the partition with 29
checks and the top with 31, each with its 16 main figures equal to those of
`runs/signoff.csv`, and every own check of the project passed beside the bad
case that it must fail, the timed netlist runs at SS and FF among them. The
call ran in the build folder of run 23's layouts, whose stages were all up to
date; no clean-clone build of release 1.2 has been made.

Release 1.1, commit b83be09 (run 21), is release 1.0 with the TAP's update
registers on the falling edge of TCK and new identifiers, made as ECO 1 of
the 1.0 top. ECO 1's scripts, patches and configuration stay in `eco/`,
`signoff/ide_rx_eco1.toml` and `designs/ide_rx_eco1.json`, outside the build
and CI, and run at b83be09. Release 1.0 is commit 121f557 (run 19).

## Targets and results

Figures of release 1.2's partition and top, from run 24 at commit c528a27.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench workload run, sign-off bench of every level |
| Bench runs | all pass | 12 of 12 at both levels; the port checks hold in all 12 | sign-off bench, `make port-checks` |
| Coverage | 90% of lines and branches | partition 98.3% / 98.1%, top 98.6% / 98.2% | sign-off coverage |
| Mutants caught | at least 85% (control 70%) | partition 26 of 30 (86.7%), control 19 of 20; top 28 of 30 (93.3%), control 20 of 20 | sign-off mutants |
| Equivalence | routed netlist equal to RTL | partition and top proved | sign-off equiv, rtl |
| Setup at SS, routed | WNS >= 0 | partition +49.6 ps; top 0.0 ps at its exit lockup latches, which borrow by design; top outputs +97.8 ps | sign-off slack |
| Hold at SS and FF, routed | >= 0 | partition +32.0 / +9.6 ps; top +26.5 / +2.9 ps (+15.8 ps TT) | sign-off slack |
| Top setup margin at registers and ports | not a target | registers +7.4 ps SS, +134.9 TT, +199.7 FF; outputs +6.7, +161.0, +239.7 ps in every mode but shift | `make endpoint-slack` |
| Flat timing, both levels linked | setup and hold in every mode | met in all five modes at SS and FF (setup 0.0 ps at the latches, hold +27.3 ps SS, +6.4 ps FF) | `make flat-timing` |
| Clock skew across the hierarchy | 100 ps | 61.7 ps SS, 57.8 ps FF | `make flat-timing` |
| Utilization | 54% (band 50-58%) | partition 52.6%, top mid-strip 52.3% | `make targets measures` |
| Outline | partition 30,400 to 33,000 um2, top at most 154,000 um2 | partition 211.9 x 149.6 um (31,695 um2), top 962.7 x 159.6 um (153,620 um2) | sign-off goals |
| SLVT share | at most 35% of cells | 3.1% partition, 10.0% top | `make measures` |
| Hold-buffer area | under 10% of cell area | 3.26% partition, 8.33% top, every cell that hold repair and the ECO stage add for hold counted | `make measures` |
| Static drop at the workload's power | 0.3% partition, 2.1% top | partition 0.146% / 0.161% at 45.5 mW; top 1.74% / 1.39% at 229.3 mW, fed from all 57 bump sites | sign-off ir |
| Scan | 32 chains within 2% | 2,813 to 2,815 flops (0.07%) | `make targets` |
| Scan wire | under 4% of routed signal wire | 3.78% of the die (top 2.87%, a partition alone 4.08%) | `make scan-wire` |
| Scan capture, routed netlists | every chain captures through the logic | zero delay: 4 patterns, 356,786 bits compared, 3,442 masked; with SS and with FF delays: 352,055 states compared, no timing-check violation; the bad gate fails its chain alone | `make scan-capture`, `scan-capture-timed-SS`, `-FF` |
| BIST | every macro, faulty model caught within 50,000 cycles | routed netlists, zero delay and with SS and FF delays: all 21 done 60 to 4,400 core cycles after the request; the 6 faulty macros flagged | `make bist-netlist bist-netlist-faulty` and their timed runs |
| Reset | no control output unknown | passes on RTL and on the routed netlists, with TCK stopped and running | `make reset-x reset-x-netlist` |
| TAP update edge | IEEE 1149.1: Update-IR and Update-DR on the falling edge | RTL: every change after its falling edge; netlist: six flops on an inverted TCK, 12 changes after their falling edge | `make tap-edge tap-edge-poppy tap-edge-netlist` |
| DRC | no class of error beyond a stock block's | 0 judged markers: partition on 66 of 330 windows, top on 311 of 1,552 | sign-off drc |

## Release 1.2

### What changes

| Change | Where | Test that failed before it and passes after it |
|---|---|---|
| A deferred re-key whose waited-for group of its stream fails leaves the flag set and is used up; a failure on another stream sets only that stream's flag | `rtl/stream_cfg.sv`; *Stream configuration and re-keying* in the specification | tags run, case C4: a re-key written while a good and a failing group of the stream wait for their masks, then a good group, with 0 and with 2 old-key groups behind the failing one. On the 1.0 `stream_cfg` the last group is released and INSECURE reads 0 |
| An answer that the core side gave before a core reset stays in `cross_rdata` and `cross_err` until the request is seen low | `rtl/reg_core.sv`; *A reset of one domain alone* | resets run, a STREAM_CFG read with `rst_core_n` asserted in each of its 36 core cycles, with `reg_answer_checks` bound into `reg_core` in the checks build (`make port-checks`). On the 1.0 `reg_core` the check fails: the answer changed from 0x00000000 with no error to an error while the request was held |
| The hold-buffer measure counts the ECO stage's `hold_branch` delay cells | `flow/check/measures.tcl` | `make measures-bad`: its bad database passes the old measure's hold item at 7.00% and fails the new one at 14.00%. The top of releases 1.0 and 1.1 reads 8.95% (7,139 cells) instead of 8.94%, under the limit of 10% |
| The partition's clock pin is held to the south end of its inner edge, and its insertion to 477 ps | `flow/ide_rx_port/floorplan.tcl`, `flow/ide_rx_port/cts.tcl` | run 22: the pin had moved to the north end and the top's branches grew by 134 um |
| Every timing stage of a level counts its blocks' views | `Makefile` | run 22, attempt 2: a new partition reached only the top's ECO stage |
| The partition's mask-request, event and key-lookup pins stand in the middle of its inner edge | `flow/ide_rx_port/floorplan.tcl` | run 22: at the south end of the edge they drew the top's queues into the south corridor, and the top's ECO stage ended at -50.9 ps; in the middle it ends at -0.0 ps with hold +2.6 ps |
| No scan run of the top keeps only synchronizer first stages of a clock | `flow/scan/stitch.tcl` | run 22: chain 31 ended its register-clock flops on `u_core_state_sync.q_meta[1]`, and sign-off crossings failed; 17 of 17 since |
| The top's partition clock branches have a repeater every 60 um, and the register tree's root delay buffers are super-low-threshold ones, which slow from FF to SS about as the partitions' clocks do | `flow/ide_rx/cts.tcl` | run 22's top failed sign-off slack on the `sw_ready` inputs (setup -1.6 ps at SS, hold -6.9 ps at FF); in run 23 they pass |
| The ECO stage's delay-cell round is repeated while it adds cells, and takes the smaller delay cell where setup room is short | `flow/ide_rx/eco.tcl` | run 23, attempt 2: sign-off hold -3.2 ps at FF from `cx_req_ready` into `u_mask_arb.buffer_count[2]` through a second short path; attempt 3 passes |
| The timed scan capture bad case allows, besides its own chain, the chains of the flops that its changed gate's flop feeds, which the second core pulse reaches | `tests/gate/netlist_variant.py`, `tools/gatesim.mk` | run 24: `make scan-capture-timed-bad` failed chains 18 and 19 against 19 alone; it passes at SS and FF, and fails with no second-pulse chain named |
| Scan wire is judged on the die, as the specification's target states, and each level's share is reported | `flow/check/scan_wire.tcl`, `Makefile` | not a mend of the design: the partition alone reads 4.08%, the die 3.78%; `make scan-wire-bad` fails the die at 4.55% |

The specification, interface and model notes also say that a group whose
first TLP ends before its counter beat is never opened, that line rate needs
`cx_req_ready` high whenever a request is presented (the workload run gives
6.0 bytes per cycle with each request accepted a cycle late, `+cx_accept_delay`),
that the switch-core port leaves free cycles between TLPs and inside them,
and that an access answered before a core reset may still complete normally.
The bench's twelve runs, the port checks and their bad cases pass on the
sources, and so do the message and pipeline models (`make model`).

### Signed off

Run 24 (`runs/24-release.rst`), `make release THREADS=8
SIGNOFF_DIR=build/signoff/release` at commit c528a27, took 1 hour 31 minutes
and ended with status 0. Its verdicts, each with the release bars (nothing
open, and the 16 main figures of each level compared with `runs/signoff.csv`
and found equal):

| Level | Configuration | Verdict | Checks |
|---|---|---|---|
| Partition `ide_rx_port` | `signoff/ide_rx_port.toml` | SIGNOFF PASS | 29 pass, 46 minutes at -j 6 |
| Top `ide_rx` | `signoff/ide_rx.toml` | SIGNOFF PASS | 31 pass, 45 minutes at -j 10 |

Every own check passed in the same call, each with the bad case that it must
fail (30 targets), and so did the six netlist simulations with delays, three
with the slow corner's and three with the fast corner's.

Setup and hold of the top in each mode, from the sign-off command (`slack`)
and from the project's `make endpoint-slack`, which judges the registers and
outputs apart from the exit lockup latches (ps):

| Modes | Corner | Setup, command | Outputs, command | Registers, own | Outputs, own | Hold, command |
|---|---|---|---|---|---|---|
| func, capture, bist, tap | SS | 0.0 | +97.8 | +7.4 | +6.7 | +26.5 |
| func, capture, bist, tap | TT | 0.0 | +221.6 | +134.9 | +161.0 | +15.8 |
| func, capture, bist, tap | FF | +30.1 | +287.4 | +199.7 | +239.7 | +2.9 |
| shift | SS | +1,662.1 | +143.3 | +1,642.8 | +90.3 | +26.5 |
| shift | TT | +1,928.4 | +229.6 | +1,914.9 | +195.4 | +15.8 |
| shift | FF | +2,030.1 | +272.8 | +2,064.4 | +248.3 | +2.9 |

The command's setup reads 0.0 ps at SS and TT in every mode but shift
because the scan chains' exit lockup latches borrow time (finding R14). The
own check reads the output budgets 50 to 90 ps tighter than the command does,
because it applies
the specification's 5% OCV to the reference pin's clock as well; its figures
are the more cautious of the two.

### Handed over

At commit c528a27, `make handoff` builds the views of 1.2 in `build/handoff`:
for the top and for the partition, the routed database, GDS, LEF, Liberty at
SS, TT and FF, the netlist, the SPEF and the SDC of every mode, 25 files with
their sizes and SHA-256 in its MANIFEST (*Hand-off* in `doc/integration.rst`).
Run 24's record gives the SHA-256 of both levels' final DEF, netlist and SPEF.
Chip integration reads `doc/integration.rst`, and test engineers
`doc/tap.rst`.

### Open items

None fails a check. Each is listed with its figure and cause.

| Item | Figure | Cause |
|---|---|---|
| Build | run 24 signed off the layouts in the build folder where run 23 made them | every stage was up to date by the content of its inputs; no clean clone of 1.2 has been built and signed off in one call, as 1.0 and 1.1 were |
| Top hold at FF | +2.9 ps, `cx_req_ready` into `u_mask_arb.cx_req_counter[23]` | the `cx_` input paths sit between hold at FF and setup at SS at the mask arbiter's flops. A skid stage beside the pins would widen the margin, but that is an RTL change |
| Top setup | 0.0 ps at SS and TT in every mode but shift | the exit lockup latches borrow, by design (finding R14), so `make endpoint-slack` gives the registers' and ports' own margins |
| Port budgets in the own check | registers +7.4 ps at SS (`sw0_ready`), outputs +6.7 ps (`sw2_data[32]`), where the command reads +97.8 ps at that output | the own check times the port paths with the specification's 5% OCV on both the data and the reference pin's clock. Which reading the budgets mean is not settled, and the own figure is the more cautious one |
| Scan wire of a partition alone | 4.08% of its signal wire (the die 3.78%, judged) | the target is set on the 32 chains, which run through both levels, and the die's share is judged; two reorderings of the partition's chains (4.19% and 4.06%) were laid out in run 23 and not kept |
| Register read sweep across a core reset | STREAM_CFG reads only | the resets run's sweep asserts `rst_core_n` in each core cycle of a STREAM_CFG read; REPLAY and EVT_LO reads take the same answer path in `reg_core` and are not swept |
| Scan entry latches | chains 30 and 31 enter `u_port3` through register-clock lockup latches, listed as crossings with their reason | the two top segments ahead of them end on register-clock flops. Ordering each segment with the partition's clock last would remove both |
| Netlist simulations with delays | the timing-check violations are counted, not failed: with the BIST through the TAP, 7,744 at SS and 1,860 at FF, all while the resets are held; behind the faulty register-file model, 3 hold violations of 2 ps at FF | the faulty model is another cell type than the SDF describes, so it runs without pin delays and the flops it feeds see its outputs change at the clock edge |
| Identifiers | IDCODE 0x21DE_0001 and the ID register 0x1DE0_0101, as in 1.1 | the change of 1.2 adds no feature and names no new identifier, so IDCODE does not tell 1.2 from 1.1 |
| Partition mutants | 26 of 30 (86.7%, bar 85%) | survivors each argued under *Surviving mutants* in the specification's *Verification* section |
| Instruction register's edge | seen at no port, so only the own checks (`make tap-edge`, `tap-edge-poppy`, `tap-edge-netlist`) show it | the sign-off bench sees the TEST_MODE and BIST request edges through their effects, and the instruction register only through the next shift |
| SRAM timing | every macro figure is an estimate | the macros have typical views only, derated 10% each way (*Estimates* in `doc/integration.rst`) |
| Top DRC | 311 of 1,552 windows a run, 0 judged markers | the sign-off command samples windows at this size, and `--seed` draws others (`make drc-draws`); no further draw was made on 1.2 |
| GDS | differs from run to run in the dates of its library and structure headers | the writer stamps the time |

## Release 1.1

### What changed since 1.0

The TAP's instruction register, TEST_MODE register and BIST request bit now
latch on the falling edge of TCK in Update-IR and Update-DR, as IEEE 1149.1
has it, where release 1.0 latched them on the rising edge that leaves those
states. Test-Logic-Reset entered through TMS clears them at the falling edge
in that state. The registers keep their names and their asynchronous clear
on `trst_n`, and take an inverted TCK. IDCODE reads 0x21DE_0001 and the ID
register 0x1DE0_0101. Nothing else in the function changes (*Release 1.1* in
the specification, with `doc/interface.rst`, `doc/tap.rst` and
`doc/integration.rst`).

The change was made as ECO 1 of the 1.0 top. At commit b83be09 the 1.0 RTL,
constraints and layout scripts are unchanged, and `make` builds release 1.0
whole. The
RTL and bench changes are patches in `eco/`, which make applies to a copy.
The ECO stage (`eco/eco1.tcl`) first compares both levels' final DEF and
netlist with the SHA-256 of release 1.0 and stops on a difference, then adds
19 cells to the 1.0 top's routed database in place of fillers (four TCK
inverters, eight gates for the IDCODE and seven for the ID), routes the 55
nets whose pins changed and extracts. The router moved 16 neighbouring nets
as well, so 71 nets differ from 1.0. No 1.0 cell moves. The partitions keep
their 1.0 layouts and views. The findings of the review of the plan for 1.1
(E1 to E5) and what covers each in 1.2 are in `doc/design_review.rst`.

### Signed off

Run 21 (`runs/21-release.rst`) took 4 hours 10 minutes and gave these
verdicts, each with the release bars (nothing open, and the 16 main figures
of each level compared with `runs/signoff.csv` and found equal):

| Level | Configuration | Verdict | Checks |
|---|---|---|---|
| Partition `ide_rx_port` (1.0 layout) | `signoff/ide_rx_port.toml` | SIGNOFF PASS | 29 pass, 80 minutes at -j 6 |
| Top 1.0 | `signoff/ide_rx.toml` | SIGNOFF PASS | 30 pass, 122 minutes at -j 5 |
| ECO'd top, release 1.1 | `signoff/ide_rx_eco1.toml` | SIGNOFF PASS | 32 pass with frozen, goals and faults among them, 132 minutes at -j 5 |

Every own check of the project passed on the ECO'd top with the 1.0
partition in the same call, each with the bad case that it must fail
(30 targets), and so did the six netlist simulations with delays, three
with the slow corner's and three with the fast corner's.

![Routed ECO'd top of release 1.1 (run 20)](runs/ide_rx_eco1_layout.png)

The 1.1 top's slack by mode, its hand-off and its open items are in run 21's
record and in this file at commit b83be09. Release 1.2 keeps the function
and the TAP of 1.1 apart from the two rules above, and lays both levels out
anew, so no part of the 1.1 layouts is in 1.2.

## Release 1.0

Release 1.0 is commit 121f557. Run 19 (`runs/19-release.rst`) was one
uninterrupted `make release THREADS=8` from a clean clone with an empty build
folder (3 hours 12 minutes). Both levels were SIGNOFF PASS with the release
bars, the partition with 29 checks passing in 88 minutes at -j 6, the top
with 30 in 81 minutes at -j 10 (DRC on 311 of 1,552 windows), and the main
figures of both levels equalled those of `runs/signoff.csv`, 16 of 16 at
each. Every own check of the project passed in the same call. The SHA-256 of
both levels' final DEF and netlist from that run identify the released
layouts, and the ECO stage of 1.1 checks the rebuilt layouts against them
(`eco/release_1.0.sha256`).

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
| `make signoff` | both levels to GDS, the hand-off views, the sign-off command on the partition (while the top is laid out and the own checks run) and then on the top, recording the figures in `runs/signoff.csv`, and the project's own checks with their bad cases, the timed netlist runs at SS and FF among them |
| `make own-checks`, `make endpoint-slack` | the own checks alone on the layouts as built; the top's setup margin at its registers, outputs and clock gates |
| `make tap-edge`, `make tap-edge-netlist` | the update edge of the TAP's three registers on the RTL and on the netlists, with their bad cases on a rising-edge copy |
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
