=================================
Run 19: release 1.0, make release
=================================

Both levels built, signed off with the release bars and checked by every
project check in one uninterrupted call, ``make release THREADS=8``, from a
clean clone of the repository beside the project at commit 121f557, with an
empty build folder. The call laid out the partition, started the partition's
sign-off run (``signoff run --release``, -j 6) as soon as its layout was
final, laid out the top and wrote the hand-off views beside it, ran the
project's own checks, and then ran the top's sign-off run (``signoff run
--release``, -j 10) once the partition's had ended. It began at 00:16 and
ended at 03:28, 3 hours 12 minutes, with exit status 0.

Against run 18 nothing in the design or the flow changed; commit 121f557 only
made the sign-off call run the partition's sign-off beside the top's layout.
The routed databases and netlists of both levels came out byte for byte equal
to those of run 18 (SHA-256 of ``final.def`` and ``final.v`` at each level),
and so did every figure below. The record check of the release bars compared
each level's main figures with ``runs/signoff.csv`` (written by run 18) and
found all 16 equal at each level.

Released layouts
================

The SHA-256 of both levels' final DEF and netlist, from this clean build at
THREADS=8, identify the signed-off layouts of release 1.0. The ECO stage of
release 1.1 compares the rebuilt 1.0 files with these before any edit and
stops on a difference (``eco/release_1.0.sha256`` holds the same lines)::

    311ad65626dcb2dc18f3464a7ebc33278dc50bde9343391fd9181f46887030d5  ide_rx_port/final.def
    a9ebc80b641e3fca919dc9f47c13cec6123a441b00894007c6278bbba21b2c8f  ide_rx_port/final.v
    038c955b8a67c50d04466a756d2d337d5ca4e53ef41c7b2af9ab07e09454f16c  ide_rx/final.def
    cb1b24c8aa3084b1f5d426d1a40ff0ca5f5d8231ec0901247fc6662ee8470931  ide_rx/final.v

Timeline
========

=============================================  =====  ======
Step                                           Start  Length
=============================================  =====  ======
Partition: synthesis to final GDS              00:16  22 min
Partition: ``signoff run --release``, -j 6     00:38  88 min
Top: synthesis to final GDS, ``make handoff``  00:38  38 min
Project checks (targets to port checks)        01:17  49 min
Top: ``signoff run --release``, -j 10          02:07  81 min
=============================================  =====  ======

Verdicts
========

The partition's run (excerpt of its log)::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed   (26 of 30, control 19 of 20)
    PASS  ir           2 of 2 items passed   (VDD 0.146 %, VSS 0.161 %)
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: synth_cells=63223 die_area_um2=31695 cell_area_um2=13680 power_mw=45.877
      setup_slack_ns=0.042591 hold_slack_ns=0.007211
    SIGNOFF PASS ide_rx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run (excerpt of its log)::

    PASS  crossings    17 of 17 items passed
    PASS  electrical   31 of 31 items passed
    PASS  slack        105 of 105 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
    PASS  ir           2 of 2 items passed   (VDD 1.7517 %, VSS 1.3987 %)
    PASS  drc          3 of 3 items passed   (311 of 1,552 windows)
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    figures: synth_cells=17418 die_area_um2=1.5362e+05 cell_area_um2=5138.3 power_mw=230.69
      setup_slack_ns=0 hold_slack_ns=0.002513
    SIGNOFF PASS ide_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack at the top: setup 0.0 ps at SS, TT and FF in func, capture, bist and
tap, where the exit lockup latches borrow (finding R14). In shift, register
setup has +1,454.2 ps at SS and the ``scan_out`` ports +110.9 ps, which is
the mode's figure in the report. Hold is +26.2 ps SS, +14.8 ps TT and +2.5 ps
FF in every mode; the FF end is ``cx_req_ready`` into
``u_mask_arb.buffer_count[2]``. The partition has setup +42.6 ps SS, +159.0
ps TT and +226.3 ps FF, and hold +31.9, +19.6 and +7.2 ps.

The project's own checks, all in the same call, all passing: targets,
check-targets-bad, scan-wire, scan-wire-bad, flat-timing, flat-timing-bad,
measures, measures-bad, scan-shift, scan-shift-bad, scan-capture,
scan-capture-bad, bist-netlist, bist-netlist-faulty, reset-x, reset-x-bad,
port-checks and port-checks-bad. Their figures equal run 18's:

==============================  ==============================================
Check                           Result
==============================  ==============================================
Flat timing                     every mode at SS and FF; hold +26.2 ps SS,
                                +9.2 ps FF; shift setup +20.9 ps SS
Skew, clk_core                  69.5 ps SS, 53.2 ps FF
Scan wire                       3.83% partition, 2.69% top
scan-capture                    2 patterns, 178,156 bits compared, 1,948
                                masked, 37,313 differ from a pure shift
scan-capture-bad                fails chain 19 alone
bist-netlist                    21 macros pass, done between 60 and 4,400
                                core cycles after the request (2 polls)
bist-netlist-faulty             the 6 faulty macros flagged at their first
                                faulty addresses
==============================  ==============================================

``make handoff`` wrote its 25 files and their MANIFEST in the same call.
Layout pictures of this run: ``ide_rx_layout.png`` and
``ide_rx_port_layout.png``.

After the release
=================

On the netlists of this run (byte for byte those of run 18), with the slow
corner's delays of both levels annotated, at commit 16b782b and later:

=============================  ================================================
Target                         Result
=============================  ================================================
scan-capture-timed             175,732 captured states and 1,448 ``scan_out``
                               bits compared, 4,372 masked, no timing-check
                               violation (224 s)
scan-capture-timed-bad         fails chain 19 alone (262 s)
scan-capture-timed-slow        a gate slowed to 2 ns fails chain 19 alone
                               (210 s)
bist-netlist-timed             21 macros pass, done between 60 and 4,400 core
                               cycles after the request; 7,528 timing-check
                               violations, all in the first 3.1 ns (2,317 s)
bist-netlist-timed-faulty      the 6 faulty macros flagged at their first
                               faulty addresses; 12 hold violations of 1 to 5
                               ps behind the unannotated faulty register-file
                               model (2,812 s)
scan-capture at the new bench  the same vector file and result as above
=============================  ================================================
