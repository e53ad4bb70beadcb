=================================
Run 21: release 1.1, make release
=================================

Every level built, signed off with the release bars and checked by every
project check in one uninterrupted call, ``make release THREADS=8``, from a
clean clone of the repository at commit b83be09 with an empty build folder.
The call laid out the partition, started the partition's sign-off run as soon
as its layout was final, laid out the 1.0 top, ran the ECO stage and wrote the
hand-off views of 1.1 beside it, ran the project's own checks on the ECO'd top
with the timed netlist simulations in two lanes beside them, and then ran the
sign-off runs of the 1.0 top and the ECO'd top side by side. It began at 11:58
and ended at 16:08, 4 hours 10 minutes, with exit status 0.

Nothing in the design, the flow or the ECO changed against run 20. The ECO
stage found the four SHA-256 of release 1.0 in the rebuilt layouts before it
edited anything, so the partition and the 1.0 top are byte for byte those of
runs 18 and 19. The ECO'd top's DEF, netlist and SPEF are byte for byte those
of run 20. Its GDS differs only in the date fields of the library and
structure headers (1 and 301 records of 27,887,801, compared record by
record).

Released layouts
================

The SHA-256 of release 1.1's files from this build. The partition's are those
of release 1.0::

    bbe52ce748eff6f933bf67bba60c6f05aa399be955585b2136b6aa2b3d8aab4d  ide_rx_eco1/final.def
    9cf34e965bf2d4e317a0d39a13c8686e21da11b807c93ffb5fb2a1060a3503a4  ide_rx_eco1/final.v
    d8aaabac74725fabd4482f74c618dd0391f58c2f91433f105fad636a5d3e9b96  ide_rx_eco1/final.spef
    311ad65626dcb2dc18f3464a7ebc33278dc50bde9343391fd9181f46887030d5  ide_rx_port/final.def
    a9ebc80b641e3fca919dc9f47c13cec6123a441b00894007c6278bbba21b2c8f  ide_rx_port/final.v

Timeline
========

=================================================  =====  ======
Step                                               Start  Length
=================================================  =====  ======
Partition: synthesis to final GDS                  11:58  20 min
Partition: ``signoff run --release``, -j 6         12:18  79 min
Tops: 1.0 top to GDS, ECO stage, ``make handoff``  12:18  37 min
Project checks on the ECO'd top (30 targets)       12:55  61 min
Timed netlist runs, one lane a corner              12:55  93 min
1.0 top: ``signoff run --release``, -j 5           13:56  122 min
ECO'd top: ``signoff run --release``, -j 5         13:56  132 min
=================================================  =====  ======

The four DRC draws ran beside it and after it, from 12:57 to 17:12 (see
*DRC draws*).

Verdicts
========

The partition's run (excerpt of its log)::

    PASS  equiv        6 of 6 items passed, 327 s
    PASS  bench        15 of 15 items passed, 1660 s
    PASS  slack        72 of 72 items passed, 2119 s
    PASS  drc          3 of 3 items passed, 4175 s
    PASS  ir           2 of 2 items passed, 4257 s
    PASS  mutants      2 of 2 items passed, 4646 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_bytes_per_cycle=8 synth_cells=63223 die_area_um2=31695 core_area_um2=31306
      cell_area_um2=13680 wire_length_um=5.3475e+05 power_mw=45.877 period_ns=1 setup_slack_ns=0.042591
      hold_slack_ns=0.007211 timed_endpoints=1.6994e+05 exceptions=5 excepted_endpoints=62310 max_delays_ns=5
    SIGNOFF PASS ide_rx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.0 top's run::

    PASS  equiv        6 of 6 items passed, 946 s
    PASS  crossings    17 of 17 items passed, 1182 s
    PASS  electrical   31 of 31 items passed, 1845 s
    PASS  slack        105 of 105 items passed, 1848 s
    PASS  bench        17 of 17 items passed, 2140 s
    PASS  ir           2 of 2 items passed, 3086 s
    PASS  mutants      2 of 2 items passed, 5316 s   (28 of 30, control 20 of 20)
    PASS  drc          3 of 3 items passed, 7314 s   (311 of 1,552 windows)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_bytes_per_cycle=8 synth_cells=17418 die_area_um2=1.5362e+05
      cell_area_um2=5138.3 wire_length_um=6.5746e+05 power_mw=230.69 setup_slack_ns=0
      hold_slack_ns=0.002513 timed_endpoints=83482 exceptions=14
    SIGNOFF PASS ide_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO'd top's run::

    PASS  frozen       7 of 7 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 322 s
            pass clocks: 7271 of 7271 registers' clocks and edges proved equal to the synthesised netlist
    PASS  crossings    17 of 17 items passed, 1292 s
    PASS  electrical   31 of 31 items passed, 1717 s
    PASS  slack        105 of 105 items passed, 1724 s
    PASS  bench        17 of 17 items passed, 1739 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          7 of 7 items passed, 1856 s
    PASS  ir           2 of 2 items passed, 2865 s   (VDD 1.7517 %, VSS 1.3987 %)
    PASS  mutants      2 of 2 items passed, 5261 s   (28 of 30, control 20 of 20)
    PASS  drc          3 of 3 items passed, 7193 s
            note: the deck ran on 311 of the die's 1552 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 711 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_bytes_per_cycle=8 synth_cells=17462 die_area_um2=1.5362e+05
      cell_area_um2=5140.2 wire_length_um=6.5813e+05 power_mw=230.69 setup_slack_ns=0
      hold_slack_ns=0.001878 timed_endpoints=83482 exceptions=14
    SIGNOFF PASS ide_rx_eco1: 32 passed; not applicable: antenna, rebuilt

The frozen comparison with the 1.0 top's final DEF gave cells_added 19,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 71, and
no change of ports, pins, pin order, outline or placement, with the logic
changed only at the nine excepted registers. All seven goals passed. The
faults check caught its three faults in the same run: the bench fails the
TEST_MODE and BIST request block moved back to the rising edge, ``make
tap-edge-poppy`` the instruction register moved back, and the equivalence
an ECO netlist with one update flop left on its TCK leaf. The record check
found the 16 main figures of each top equal to ``runs/signoff.csv`` (the
ECO'd top's wire length 658,134.6 against 658,135 um, as rounded there).

Slack of the ECO'd top
======================

Per mode and corner, from the command's ``slack`` check and from ``make
endpoint-slack`` (ps). The command's setup is its worst over every endpoint,
which is 0.0 in every mode but shift because the chains' exit lockup latches
borrow (finding R14). The own check leaves the latches out and gives the
registers and outputs apart. Its worst register at SS is an input budget
path (``cx_rsp_mask[88]``), and it reads the port budgets 40 to 90 ps tighter
than the command, because it applies the 5% OCV to the data and to the
reference pin's clock alike. The same session without the derate reads
+87.4 ps at ``sw1_data[59]``.

=========================  ======  =========  =========  ==========  =========  ========
Modes                      Corner  Setup,     Outputs,   Registers,  Outputs,   Hold,
                                   command    command    own         own        command
=========================  ======  =========  =========  ==========  =========  ========
func, capture, bist, tap   SS      0.0        +86.7      +1.2        +3.7       +26.2
func, capture, bist, tap   TT      0.0        +208.5     +129.6      +152.8     +14.8
func, capture, bist, tap   FF      0.0        +278.2     +197.2      +234.8     +1.9
shift                      SS      +1,454.2   +110.4     +1,403.2    +54.1      +26.2
shift                      TT      +1,875.4   +202.7     +1,889.4    +162.6     +14.8
shift                      FF      +1,991.6   +251.5     +2,047.6    +220.6     +1.9
=========================  ======  =========  =========  ==========  =========  ========

Hold is the same in every mode, with ``cx_req_ready`` into
``u_mask_arb.buffer_count[2]`` the worst at FF. Flat timing of the ECO'd top
with the four partitions linked (``make flat-timing``) met setup and hold in
all five modes at SS and FF, hold +26.2 ps SS and +8.7 ps FF, shift setup
+21.3 ps SS, and clk_core skew 69.4 ps SS (623.1 to 692.5 ps over 89,921
pins) and 53.2 ps FF.

Project checks
==============

All 30 passed in the call, each with its bad case, and their figures equal
run 20's:

==============================  =========================================================
Check                           Result
==============================  =========================================================
Released layouts, bad case      the comparison fails a changed top netlist alone
Touched paths                   the same report as run 20 (``make ide_rx_eco1-paths``)
Targets                         32 chains of 2,813 to 2,815 flops (0.07%), utilization
                                52.3% of the mid-strip, pins, macro orientation, layers
Scan wire                       3.83% partition, 2.68% top
Flat timing                     every mode at SS and FF, see above
Measures                        SLVT 3.1% partition, 10.7% top; hold buffers 4.35% and
                                8.94% of cell area
Setup margin (endpoint-slack)   the table above, 15 sessions
Scan shift                      every chain, 2,813 to 2,815 flops
Scan capture                    2 patterns, 178,156 bits compared, 1,948 masked
BIST through the TAP            ID 0x1DE0_0101 and IDCODE 0x21DE_0001 read, 21 macros
                                done 60 to 4,400 core cycles after the request; faulty
                                models: exactly the 6 faulty macros flagged
Reset, RTL and netlists         no unknown control output with TCK stopped or running;
                                each bad case fails
Update edge, RTL                11, 8 and 2 changes, 0 misses, in Verilator and in the
                                team's simulator; the 1.0 RTL fails
Update edge, netlists           12 changes after their falling edge, six flops on an
                                inverted TCK; the 1.0 netlist fails
Port checks                     the twelve runs pass with the checks bound into every
                                partition; the bad inputs fail
==============================  =========================================================

The timed lanes, one corner's SDF of both routed levels a run. Every cell was
matched, 1,086,152 of 1,087,671 interconnect rows and 1,281,530 timing checks
were applied, and 810,412 IOPATH rows at SS (833,154 at FF) were unconditional
and applied. The bench's inputs and the macro models inside their pins ran with
zero delay.

==========================  ===============================  ===============================
Run                         SS                               FF
==========================  ===============================  ===============================
Scan capture                175,732 states and 1,448         the same, 0 violations (217 s)
                            ``scan_out`` bits compared,
                            4,372 masked, 0 violations
                            (216 s)
BIST through the TAP        21 pass, 60 to 4,400 cycles;     the same; 4,086 violations,
                            7,528 violations, the last at    the last at 0.91 ns (2,373 s)
                            3.11 ns while the resets are
                            held (2,293 s)
BIST, faulty models         the 6 faulty macros flagged at   the same; 5,136 violations,
                            their first faulty addresses;    69 of them after reset, hold
                            6,967 violations, 12 of them     misses up to 4 ps at the same
                            after reset, hold misses up to   flops (2,985 s)
                            5 ps at ``u_key_table`` flops
                            fed by the faulty register file
                            (3,058 s)
==========================  ===============================  ===============================

The faulty register-file model is another cell type than the one that the
SDF describes, so it runs without pin delays and the flops that it feeds see
its outputs change at the clock edge. The good models show no violation after
reset. Violations are counted and listed in each run's
``timing_checks.rpt``, not failed.

DRC draws
=========

``make drc-draws`` ran the top's ``drc`` check of the sign-off command on
the ECO'd top's GDS of this build with four further seeds, each with its own
``--out``, two at a time at -j 4. The first pair, started at 12:57, was
killed by the kernel at 14:24 when memory ran short beside the two tops'
sign-off runs; the draws ran at the lowest priority and with the highest
OOM score, so the release run was not touched. Seeds 3 and 4 ran from 14:24
to 16:44 and seeds 1 and 2 again from 15:00 to 17:12.

Each draw checked 311 windows and gave 0 judged markers, as the main run
did. Over the main run and the four draws, 760 distinct windows of 1,552
were checked (49.0%, windows compared by the content of their clips). The
deck's markers all lie in the 16 rules that stock blocks break too, which
the command counts and does not judge::

    main run: verdict PASS, drc pass, 311 of 1552 windows, 0 judged markers, 562350 stock markers in 16 rules (not judged)
    seed 1: verdict PARTIAL, drc pass, 311 of 1552 windows, 0 judged markers, 563549 stock markers in 16 rules (not judged)
    seed 2: verdict PARTIAL, drc pass, 311 of 1552 windows, 0 judged markers, 564105 stock markers in 16 rules (not judged)
    seed 3: verdict PARTIAL, drc pass, 311 of 1552 windows, 0 judged markers, 562287 stock markers in 16 rules (not judged)
    seed 4: verdict PARTIAL, drc pass, 311 of 1552 windows, 0 judged markers, 558463 stock markers in 16 rules (not judged)
    distinct windows over the main run and 4 draws: 760 of 1552 (49.0%)

The markers of each run by rule (counted from each run's
``drc/violations.txt``):

==============  ========  ========  ========  ========  ========
Rule            Main      Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========  ========
GATE.S.1        110       99        66        44        55
LIG.LISD.S.7    1,032     1,056     1,008     1,076     1,104
LIG.S.4-5       15,517    15,504    15,865    15,614    15,688
LIG.SDT.S.8     17        16        17        15        17
M1.S.2          15,792    15,698    16,002    15,783    15,845
M4.S.3          421       383       394       400       383
M4.S.4          239       207       220       214       209
M4.S.5          4,634     4,286     4,833     4,196     3,977
M5.S.5          873       828       827       851       818
V0.S.1          473       435       427       449       510
V1.S.4          221       220       220       235       228
V2.M3.AUX.2     85,804    86,792    86,524    86,173    84,662
V4.M5.AUX.2     186,351   186,642   186,560   186,292   184,918
V5.M6.AUX.2     56,459    56,294    55,925    56,542    56,203
V6.M7.AUX.2     25,630    25,724    25,747    25,647    25,552
V7.M8.AUX.2     168,777   169,365   169,470   168,756   168,294
Total           562,350   563,549   564,105   562,287   558,463
==============  ========  ========  ========  ========  ========

The sources of these stock markers were not traced. A draw gives SIGNOFF
PARTIAL because it runs the drc check alone.

Hand-off
========

``make handoff`` wrote the 25 files of 1.1 and their MANIFEST in the same
call, the ECO'd top's and the partition's. Against the hand-off written on
the build of run 20, 23 files have the same SHA-256, and the two GDS differ
in their header dates alone. The layout picture of this run,
``ide_rx_eco1_layout.png``, is byte for byte that of run 20.
