================================
Run 20: ECO 1 on the 1.0 top
================================

ECO 1 moves the TAP's instruction register, TEST_MODE register and BIST
request bit to the falling edge of TCK and changes the IDCODE to 0x21DE_0001
and the ID register to 0x1DE0_0101 (*ide_rx specification*, section Release
1.1). The ECO stage, ``make ide_rx_eco1-final``, ran on the build of run 18,
whose layouts are byte for byte those of release 1.0, and the ECO'd top's own
sign-off run, ``signoff run --record signoff/ide_rx_eco1.toml`` at -j 8,
followed on its result. The partition was not touched.

What changed
============

Before any edit the stage compared both levels' final DEF and netlist with
the four SHA-256 of release 1.0 (run 19), and all four matched. The netlist
then changed in three places.

=======================  ====================================================  =====
Change                   Cells                                                 Count
=======================  ====================================================  =====
Update registers         an inverter of each TCK leaf in front of the six      4
                         flops' clock pins (leaves 12, 14, 15 and 22)
IDCODE bits 28 and 29    Capture-DR and IDCODE decoded from the flops' QN      7
                         beside the controller, a buffer in the north
                         corridor, and the last gates beside the two flops,
                         250 um west
ID bit 0                 reg_rdata[0] loads reg_rdata[8]'s next value in an     8
                         ID read: a zero test of the 16 address bits (six of
                         them on the south edge, 130 um east), the DECODE
                         state, a read, and an OR at the flop
=======================  ====================================================  =====

Each new cell took the place of the fillers under it, nearest to the pins it
serves and in their threshold: 68 fillers went and 4 were added back where a
cell covered only part of one. No 1.0 cell moved. The 55 nets whose pins
changed were routed again; the router's own DRC count went 21, 7, 2, 3, 3 and
then 0 in its third call. On the extracted routes no pin is over 300 ps of
slew or its load limit. The first tries had a weaker decode gate driving the
250 um run alone (slew 503 ps) and the six far address flops feeding the ID
gates near the rest (404 ps at ``cross_addr[15]``), and were changed to the
cells above.

Frozen figures
==============

The sign-off command compared the ECO'd top with the 1.0 top's final DEF
(``[frozen]`` in ``signoff/ide_rx_eco1.toml``)::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    pass logic: 0 changes
    note: logic: frozen.except allows 9 changes
    figures: cells_added=19 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=71

The nine excepted registers are the six update flops and the three whose
next-state logic changed. The placement comparison leaves fill out, and the
command fails an exception that matches no change, so the 68 removed fillers
are named in the ECO's log and counted in a comment of the table. The router
moved 16 neighbouring nets beside the 55 that it had to route.

Slack on the touched paths
==========================

``make ide_rx_eco1-paths``, one session a mode and corner on each top, with
its extracted parasitics (SS, tap mode)::

    # ide_rx, tap mode, SS
    to   u_tap.instruction[0]$_DFFE_PN1P_           setup   19598.2 ps  hold    81.4 ps
    to   u_tap.data_shift[28]$_DFFE_PP_             setup     800.6 ps  hold    63.5 ps
    to   u_reg_port.reg_rdata[0]$_DFFE_PP_          setup     599.0 ps  hold   283.8 ps
    from u_tap.instruction[0]$_DFFE_PN1P_           setup   18752.1 ps  hold   116.5 ps
    from u_tap.test_mode$_DFFE_PN0P_                setup       0.6 ps  hold   128.5 ps
    # ide_rx_eco1, tap mode, SS
    to   u_tap.instruction[0]$_DFFE_PN1P_           setup    9630.9 ps  hold   126.3 ps
    to   u_tap.data_shift[28]$_DFFE_PP_             setup     767.8 ps  hold    91.8 ps
    to   u_reg_port.reg_rdata[0]$_DFFE_PP_          setup     516.2 ps  hold   170.8 ps
    from u_tap.instruction[0]$_DFFE_PN1P_           setup    8666.6 ps  hold   126.3 ps
    from u_tap.test_mode$_DFFE_PN0P_                setup       2.6 ps  hold   138.8 ps

=================================  =============  =============  ============  ============
Paths (worst of the group)         Setup SS, 1.0  Setup SS, 1.1  Hold FF, 1.0  Hold FF, 1.1
=================================  =============  =============  ============  ============
into the six update registers      19,491.1 ps    9,522.9 ps     +32.2 ps      +37.9 ps
from the instruction register      18,752.1 ps    8,666.6 ps     +32.9 ps      +37.9 ps
from test_mode and bist_request    +0.6 ps        +2.6 ps        +42.0 ps      +41.8 ps
into IDCODE bits 28 and 29         800.6 ps       767.8 ps       +23.5 ps      +37.1 ps
into reg_rdata[0]                  599.0 ps       516.2 ps       +126.6 ps     +74.5 ps
=================================  =============  =============  ============  ============

The paths into and out of the update registers now have half a TCK period,
as they must; none is under exception. The path from ``test_mode`` to the
BIST result registers is the crossing bound of 1 ns (tck to clk_core), 0.6 ps
in 1.0 and 2.6 ps in 1.1 in this session without derate. The IDCODE and ID
paths lost 33 and 83 ps at SS to their longer wires and keep over 500 ps.

The same script without the 1.0 parasitics read at its start gave other
routes for the same netlist: the router orders its nets by the session's
timing. It now reads them, and three runs of the stage gave the same DEF,
netlist and SPEF (SHA-256) as the run signed off here. The GDS differs from
run to run only in its header's date.

Sign-off
========

``signoff run --record signoff/ide_rx_eco1.toml`` at -j 8 on the build of run
18 with the ECO'd top (the partition's report of run 18 for the levels
check), about 85 minutes, an excerpt of its log::

    PASS  frozen       7 of 7 items passed, 454 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  equiv        6 of 6 items passed, 960 s
            pass clocks: 7271 of 7271 registers' clocks and edges proved equal to the synthesised netlist
    PASS  electrical   31 of 31 items passed, 1257 s
    PASS  slack        105 of 105 items passed, 1270 s
    PASS  gatesim      24 of 24 items passed, 1392 s
    PASS  coverage     3 of 3 items passed, 1420 s
    PASS  lvs          7 of 7 items passed, 1750 s
    PASS  ir           2 of 2 items passed, 2049 s
    PASS  mutants      2 of 2 items passed, 3512 s
    PASS  drc          3 of 3 items passed, 4562 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR faults       2 of 3 items passed, 545 s
            error eco_flop_on_rising_edge: the fault's build failed, which is no catch [...]:
            FileNotFoundError: [Errno 2] No such file or directory: 'build/ide_rx_eco1/final.v'
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ide_rx_eco1 (not signed off): 30 passed; failed: faults

The two faults of the update edge in the RTL were caught: the bench fails
with the TEST_MODE and BIST request block on the rising edge, and ``make
tap-edge-poppy`` with the instruction register on it. The third fault edits
the ECO's netlist, and the command's copy of the project leaves out built
files over 1 MB unless a fault names them; it now names the DEF, the
netlist and the synthesized reference under ``needs``. A run of that check
alone then caught all three (``signoff run --only faults``, -j 8)::

    PASS  faults       3 of 3 items passed, 342 s
    SIGNOFF PARTIAL ide_rx_eco1 (not signed off): 1 passed; not run: [...]

So every check of the ECO'd top has passed, but not yet in one call.

=============================  ======================  ======================
Figure                         1.0 top (run 19)        ECO'd top (run 20)
=============================  ======================  ======================
Cells placed                   33,848                  33,867
Cell area                      5,138.3 um2             5,140.2 um2
Setup, every mode, SS/TT/FF    0.0 ps (latches)        0.0 ps (latches)
Shift setup, SS                +110.9 ps               +110.4 ps
Hold SS / TT / FF              +26.2 / +14.8 / +2.5    +26.2 / +14.8 / +1.9
Power at the workload          230.7 mW                230.7 mW
Wire                           657,462 um              658,135 um
=============================  ======================  ======================

Hold at FF lost 0.6 ps on the same path as in 1.0, ``cx_req_ready`` into
``u_mask_arb.buffer_count[2]``: the clk_core trunk's wire load changed by
about 0.1 fF where a rerouted net now runs beside it, and the capture clock
came 0.2 ps later. It is +1.9 ps, with no violation.

Project checks
==============

``make own-checks`` with the timed lanes left out (``SIGNOFF_TIMED_SS=``
``SIGNOFF_TIMED_FF=``) ran every other own check on the ECO'd top with the 1.0
partition, and all 30 passed, each with its bad case:

==============================  =========================================================
Check                           Result
==============================  =========================================================
Released layouts, bad case      the comparison fails a changed top netlist alone
Flat timing                     every mode at SS and FF; hold +26.2 ps SS, +8.7 ps FF
Skew, clk_core                  69.4 ps SS, 53.2 ps FF
Setup margin (endpoint-slack)   registers +1.2 ps, outputs +3.7 ps, clock gates +144.1 ps
                                at SS in func, capture, bist and tap; shift +1,403.2,
                                +54.1 and +4,144.1 ps
Scan wire                       3.83% partition, 2.68% top
BIST through the TAP            ID 0x1DE0_0101 and IDCODE 0x21DE_0001 read; 21 macros
                                done 60 to 4,400 core cycles after the request; faulty
                                models: exactly the 6 faulty macros flagged
Scan capture                    2 patterns, 178,156 bits compared, 1,948 masked
Reset, netlists                 no unknown output with TCK stopped or running; each
                                unreset domain fails
Update edge, RTL                11, 8 and 2 changes, 0 misses; the 1.0 RTL fails all three
Update edge, netlists           12 changes, all after their falling edge, six flops on an
                                inverted TCK; the 1.0 netlist fails all six
==============================  =========================================================

The timed runs were made with the same targets on the same netlists
(``NETLIST_TOP=build/ide_rx_eco1/final.v``), one corner's SDF of both
routed levels a run:

==========================  ===============================  ===============================
Run                         SS                               FF
==========================  ===============================  ===============================
Scan capture                175,732 states compared, 4,372   the same, 0 violations (217 s)
                            masked, 0 violations (227 s)
Bad gate, slowed gate       chain 19 alone fails (248, 224   chain 19 alone fails (225,
                            s)                               182 s)
BIST through the TAP        21 pass, 60 to 4,400 cycles;     the same; 4,086 violations,
                            7,528 violations, all in the     all in the first 0.91 ns
                            first 3.11 ns (2,459 s)          (2,648 s)
BIST, faulty models         6 flagged at their first         the same; 69 hold violations
                            faulty addresses; 12 hold        after reset, the same flops,
                            violations after reset, all at   up to 4 ps (2,380 s)
                            ``u_key_table`` flops fed by
                            the faulty register file (2,565
                            s)
Update edge                 changes 0.645 to 0.724 ns after  0.404 to 0.435 ns (150 s)
                            the falling edge (132 s)
==========================  ===============================  ===============================

The faulty register-file model is another cell type than the one the SDF
describes, so it runs without pin delays, and the flops that it feeds see
its outputs change at the clock edge; the good models show no violation
after reset. Violations are counted, not failed.
