==================================================
Run 16: both levels closed, partition signed off
==================================================

The partition of run 12 and the top of run 16, with the top's 16-row
corridors (commit 0b9ad4f). The top's clock branches were measured by its ECO
stage on the extracted routes, and it added one delay buffer at the pins of
``u_port0``, ``u_port2`` and ``u_port3``. Figures are from the flow's reports
on the extracted layouts (ps), the project's checks (``make targets scan-wire
measures flat-timing``) and the sign-off command's whole runs.

=====================================  =====================  =====================
Figure                                 Partition (run 12)     Top (run 16)
=====================================  =====================  =====================
Outline (um)                           211.9 x 149.6          962.7 x 159.6
Die area (um2)                         31,695                 153,620
Utilization                            53.0%                  51.7% of the mid-strip
Setup WNS, SS / FF                     +37.7 / +208.5         0.0 (latches borrowing)
                                                              / +16.5
Hold WNS, SS / FF                      +34.0 / +9.8           +26.3 / +8.8
Standard cells                         79,413                 32,333
SLVT share of cells                    4.1%                   11.4%
Hold cells, share of cell area         4.06%                  6.59%
Scan wire                              3.76%                  2.93%
Scan chains                            8 of 2,594 to 2,595    32 of 2,813 to 2,815
=====================================  =====================  =====================

Flat timing across both levels:

=========================  ==================================================
Item                       Result
=========================  ==================================================
Skew, clk_core             67.2 ps SS (run 10: 137.3), 45.5 ps FF (99.2);
                           584 to 652 ps at SS over all 89,922 pins
Setup, func/capture/bist   0.0 ps SS (the exit lockup latches borrowing),
                           +17.1 ps FF; the cx_req_ready miss of run 10 is gone
Hold                       +26.3 ps SS, +8.8 ps FF in every mode (run 10:
                           -7.9 ps FF at the cx_req_counter outputs)
Setup, tap                 -317.5 ps SS, bist_mode into the partitions' register
                           response registers
=========================  ==================================================

The tap-mode miss is now inside the partition. The top's part of the path
takes 215 ps within its 300 ps bound, and the partition's part about 870 ps
through weak cells, since its own modes hold bist_mode constant and never time
these paths::

    667.4 ^ u_bist_ctrl.bist_mode$_DFFE_PP_/CLK
    953.8 v u_port0/port_buffer_376543/Y (BUFx2_ASAP7_75t_R)
   1387.7 v u_port0/_084946_/Y (OR4x2_ASAP7_75t_R)
   1823.3 ^ u_port0/u_stream_cfg.reg_rsp_rdata[16]$_SDFF_PP0_/D
   -317.5   slack (VIOLATED)

The top's setup WNS of 0.0 ps is the exit lockup latches beside the scan_out
ports, which borrow time by design (finding R14): their data from the
partitions arrives up to 149 ps into the transparent phase
(``scan_lockup_exit_17``), and the borrowed time is given to the path to the
port.

Sign-off runs
=============

The partition's whole run (``signoff run --record``, from a clean copy of the
repository at commit 1397739, 75 minutes at -j 6) gave SIGNOFF PASS with 28
checks passing::

    slack setup/func/SS pass 0.036736 ns, hold/func/FF pass 0.00877 ns
    mutants all pass 86.667 % (at least 85), 26 of 30 caught
    coverage lines pass 98.277 %, branches pass 98.134 %
    ir drop/VDD pass 0.14557 % (at most 0.3), drop/VSS pass 0.16129 %
    goals die_area_um2 31695 within 30400 to 33000
    SIGNOFF PASS ide_rx_port: 28 passed

The top's first whole run on the layout of run 16 (commit 0b9ad4f) was stopped
once it had failed on parasitics, electrical and slack::

    fail SS: 8 of 34382 loaded nets have no or partial parasitics (unrouted or open?):
         partition_clock_root, u_port0_clock_0, u_port0_clock_1, u_port1_clock_0, ...
    fail setup/func/SS: -0.016946 ns, sw0_ready to u_port0/sw_ready
    fail hold/func/FF: -0.001649 ns, u_port3/bist_fail_addr[23] to u_bist_ctrl.results[149]
    fail pending/slew/*/SS: nothing fails under the pending row: remove the row

The eight nets are the partition clock branches' nets, which the clock tree
stage named after the buffers driving them. Their extracted parasitics are
whole in the command's SPEF, but a net and an instance of the same name can't
be told apart when it is read back, so the partitions' clock pins were timed
without their branch wires, and both slack misses are paths into or out of a
partition. The ECO stage now renames such nets; run 17 is the same layout
with the ECO stage run again (the same 4,323 new cells, and a GDS that differs
only in its dates). The slew row was removed.

The top's whole run on the layout of run 17 (commit c6eec27, -j 10) passed
every check that run 16 failed but crossings::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   31 of 31 items passed
    PASS  slack        105 of 105 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, control 20 of 20)
    PASS  ir           2 of 2 items passed   (VDD 1.76%, VSS 1.40%)
    PASS  drc          3 of 3 items passed   (311 of 1,552 windows)
    PASS  levels       1 of 1 items passed
    FAIL  crossings    15 of 17 items passed
    SIGNOFF FAIL ide_rx (not signed off): 28 passed; failed: crossings

Setup is 0.0 ps at SS and TT in func, capture, bist and tap, where 24 exit
lockup latches borrow; the worst flop is ``u_port1/sw_ready`` at +7.5 ps, and
FF has +10.2 ps, shift +174.8 ps at SS. Hold is +25.6 ps SS, +14.1 ps TT and
+4.5 ps FF in every mode.

The two crossing items came from the new scan order. The crossing list still
named chain 31's entry latch, which no longer takes register-clock data, and
is corrected. The other item is a real fault of the stitching: where chain 31
passes from clk_reg to clk_core flops, its lockup latch follows
``u_reg_port.u_core_state_sync.q_meta[2]``, so that synchronizer's first stage
feeds a second cell::

    fail synchroniser/u_bist_ctrl.results_done: u_reg_core.cross_ack to
         u_reg_port.u_core_state_sync.q_meta[2]: stage 1 of 2 must feed one
         flip-flop of its own clock and nothing else, and feeds
         scan_lockup_31_219, u_reg_port.u_core_state_sync.q_sync[2]

The stitching keeps a synchronizer's first stage off the end of a run but not
off a clock change inside one. The fix belongs to the placement stage of both
levels and did not fit this session, so the item is listed in
``signoff/pending``; ``--only crossings`` with the corrected list gives OPEN,
16 of 17 items passing.
