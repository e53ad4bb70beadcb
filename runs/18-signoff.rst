=====================================================
Run 18: make signoff from a clean clone, both levels
=====================================================

Both levels built and signed off from a clean clone of the repository beside
the project, with ``make signoff THREADS=8`` (started at commit 8ecd2ce). The
partition's layout, its views and its sign-off run are those of that make
call. The top was built in the same call, and its ECO stage was then run again
three times in the same build folder at later commits, each to mend what its
report or a sign-off check had found (below); its whole sign-off run was then
made alone at commit 68d9ee1. The project's own checks ran inside the make
call on the first top layout and again on the last one.

What changed against runs 12 and 17:

* The scan stitching keeps a synchronizer's first stage off every clock
  change inside a run, not only off a run's end (the crossing fault of run
  17).
* The partition's layout times a fifth mode, ``bist_entry``: the paths from
  its ``bist_mode`` pin, with 400 ps of the cycle left to the top. These paths
  missed flat setup in tap mode by 317.5 ps in run 16.
* The top's ECO stage puts a delay cell for a hold end without setup room up
  its hold path, where only the short path passes, and gives every port that
  meets logic directly a buffer at its pin after the repairs.
* The sign-off configuration lists the feed points of all 57 bump sites of
  the present outline.

Layout
======

Figures from the flow's reports on the extracted layouts (ps) and the
project's checks (``make targets scan-wire measures``).

=====================================  =====================  =====================
Figure                                 Partition              Top
=====================================  =====================  =====================
Outline (um)                           211.9 x 149.6          962.7 x 159.6
Die area (um2)                         31,695                 153,620
Utilization                            53.2%                  52.3% of the mid-strip
Setup WNS, SS / FF                     +32.7 / +223.0         0.0 (latches borrowing)
                                                              / 0.0
Setup WNS in bist_entry, SS            +74.0                  ..
Hold WNS, SS / FF                      +33.0 / +10.0          +26.2 / +9.2
Standard cells                         79,937                 33,848
SLVT share of cells                    3.1%                   10.7%
Hold cells, share of cell area         4.35%                  8.94%
Scan wire                              3.83%                  2.69%
Scan chains                            8 of 2,594 to 2,595    32 of 2,813 to 2,815
=====================================  =====================  =====================

The top's clock branches, measured by its ECO stage on the extracted routes:
partition clock pins at 209.2 to 220.5 ps at SS (114.8 to 133.3 ps at FF),
and every register of both levels within 76.9 ps at SS and 59.4 ps at FF.

Flat timing across both levels (``make flat-timing``, on the final top):

=========================  ==================================================
Item                       Result
=========================  ==================================================
Skew, clk_core             69.5 ps SS, 53.2 ps FF over all 89,921 pins
Setup, every mode          0.0 ps SS and FF at the exit lockup latches in
                           func, capture, bist and tap, +20.9 ps SS in shift
Setup, tap                 met (run 16: -317.5 ps SS into the partitions on
                           bist_mode)
Hold, every mode           +26.2 ps SS, +9.2 ps FF
=========================  ==================================================

The partition's ``bist_entry`` mode closed its ``bist_mode`` paths at +74.0 ps
SS with 400 ps left to the top, and flat timing in tap mode now passes.

How the run went
================

* Partition: synthesis, layout and views in 22 minutes. Its whole sign-off
  run took 93 minutes at -j 6 and gave SIGNOFF PASS.
* Top, first layout (commit 8ecd2ce): the flow's final report had hold at
  -3.5 ps FF at ``u_mask_arb.buffer_count[2]``, whose short and long paths
  from ``cx_req_ready`` meet at the end, with 9 ps of setup there, so the ECO
  stage put no delay cell at the pin. Commit 6946e07 places such a cell up the
  hold path, at the full adder's other input (102 ps of setup), and the ECO
  stage was run again: hold +9.2 ps FF.
* The bump list of the sign-off configuration was brought to the present
  outline (commit 13dda77) before the top's run.
* The top's whole run inside the make call found chain 30's entry latch
  unlisted: the list had been changed to chain 31 alone after a partial run,
  while both chains now enter ``u_port3`` through register-clock lockup
  latches. It was stopped, and the list names both (commit 3a47023).
* The next whole run failed electrical on two inputs, ``cx_rsp_valid`` and
  ``rst_core_n``, that met logic without a buffer: the placement stage skips a
  port whose first load is a repair buffer, and a later repair took that
  buffer out. The ECO stage now buffers such ports after its repairs (commits
  9d5c436 to 68d9ee1; put ahead of the repairs, the buffers changed the hold
  repair and left setup at -4.9 ps SS, and a BUFx2 there left
  ``cx_rsp_valid`` 1.5 ps short). The run was stopped and the ECO stage run
  again.
* The project's own checks ran inside the make call on the first top layout,
  all passing, and again on the final one (targets, scan wire, flat timing,
  measures, scan shift, scan capture and BIST on the netlists, each with its
  bad case), all passing. ``make handoff`` wrote its 25 files again.

Sign-off runs
=============

The partition's whole run inside the make call (``signoff run --record``, 93
minutes at -j 6) gave SIGNOFF PASS::

    slack setup/func/SS pass 0.042591 ns, hold/func/FF pass 0.007211 ns
    mutants all pass 86.667 % (at least 85), 26 of 30 caught; control 19 of 20
    coverage lines pass 98.277 %, branches pass 98.134 %
    ir drop/VDD pass 0.14557 % (at most 0.3), drop/VSS pass 0.16129 %
    goals die_area_um2 31695 within 30400 to 33000
    SIGNOFF PASS ide_rx_port: 28 passed

The top's whole run on its final layout (``signoff run -j 8 --record`` at
commit 68d9ee1, 83 minutes) gave SIGNOFF PASS::

    PASS  crossings    17 of 17 items passed
    PASS  electrical   31 of 31 items passed
    PASS  slack        105 of 105 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
    PASS  ir           2 of 2 items passed   (VDD 1.7517 %, VSS 1.3987 %)
    PASS  drc          3 of 3 items passed   (311 of 1,552 windows)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS ide_rx: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

Setup reads 0.0 ps at SS, TT and FF in func, capture, bist and tap, where the
exit lockup latches borrow (finding R14); shift has +1,454.2 ps at SS. Hold is
+26.2 ps SS, +14.8 ps TT and +2.5 ps FF in every mode; the FF figure is
``cx_req_ready`` into ``u_mask_arb.buffer_count[2]``, the end that the ECO
stage mended. Coverage 98.6% of lines and 98.2% of branches. The drop was
computed with all 57 bump sites fed, at 230.7 mW for the block with its
partitions.
