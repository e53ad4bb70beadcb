=======================================================
Run 10: hold repair with delay cells, both levels again
=======================================================

Both levels laid out again (``make gds handoff final THREADS=8``) with hold
repair free to use the kit's HB1 to HB4 delay cells, which give up to twice a
buffer's delay for their area, and with the ECO stage's second round for ends
left short (commits 3e84a57 and a9a7054). A trial of the top's clock tree stage
with the delay cells took its hold repair from 4,391 buffers to 2,892 cells.
Figures are from the flow's own reports on the extracted layouts, in ps, and
from the project's checks (``make measures targets scan-wire flat-timing``).

=====================================  =====================  =====================
Figure                                 Partition              Top
=====================================  =====================  =====================
Setup WNS, SS (func; TNS)              +39.9 (0)              -0.0 (0), a latch
                                                              borrowing
Setup WNS, FF                          +216.9                 +55.5
Hold WNS, SS / FF                      +31.9 / +10.0          +27.0 / +0.9
Memory clock after launching flops     +14 to +22             +32 (log), +49 to +66
                                                              (key table)
Standard cells                         82,260                 32,803
SLVT share of cells                    3.2%                   10.6%
Hold cells, share of cell area         4.67% (10,521)         7.92% (6,120)
                                       was 6.21%              was 12.76%
Utilization                            59.5% (was 60.2%)      35.3% outside the
                                                              partitions
Scan wire                              3.50%                  3.24%
Scan chains                            8 of 2,594 to 2,595    32 of 2,813 to 2,815
=====================================  =====================  =====================

The top's ECO stage left two ends under its 8 ps hold margin, u_port3/sw_ready
and a bit of the mask arbiter's buffer count. Each has under 60 ps of setup in
some scene, so the second round put no delay cell at either; sign-off reads the
top's hold at +3.5 ps at FF on this layout (``--only slack``).

Flat timing across both levels (both netlists, each level's SPEF):

=========================  ==================================================
Item                       Result
=========================  ==================================================
Skew, clk_core             137.3 ps SS (was 145.0), 99.2 ps FF. The outer
                           partitions' registers arrive 40 to 70 ps after the
                           inner partitions' at SS
Setup, func/capture/bist   -50.8 ps SS, cx_req_ready into the mask arbiter's
                           counters, whose port budgets count from the flat mean
                           clock arrival
Setup, tap                 -336.7 ps SS, bist_mode from the BIST controller into
                           the partitions (test_mode's paths are now bounded to
                           a TCK cycle and pass)
Setup, shift               +137.1 ps SS
Hold                       +27.0 ps SS; -7.9 ps FF at the cx_req_counter output
                           ports, against the flat mean clock arrival
=========================  ==================================================

Partition: whole sign-off run (SIGNOFF OPEN)
============================================

``signoff run signoff/ide_rx_port.toml --record -j 10`` from a clean copy of
commit 3e84a57 beside the project (63 minutes). 26 checks pass; mutants is
open (pending) at 24 of 30 with that commit's bench, control 19 of 20.

===========================  ====================================================
Check                        Figure
===========================  ====================================================
slack                        72 of 72: setup +40.3 ps SS, +214.6 FF; hold +31.1
                             ps SS, +19.0 TT, +8.7 FF
clocks                       latency 404 ps SS, skew 37.5 ps
electrical                   25 of 25
drc, lvs, routing            0 DRC violations, 0 router violations
ir, power                    0.16% static drop at 45.5 mW on the workload
equiv, rtl                   pass
gatesim, bench, coverage     24 of 24, 15 of 15, 97.6% / 96.5%
===========================  ====================================================

The bench of commit 64d2899 returns one port's masks in bursts and fills its
hash queue past the credit stop: 25 of 30 partition mutants caught (control 19
of 20) and coverage 98.3% / 98.1% in ``--only`` runs; the top stays at 28 of 30.

Top: whole sign-off run (SIGNOFF FAIL on electrical)
====================================================

``signoff run signoff/ide_rx.toml --record -j 12`` in the same copy, moved to
commit 51c0e4e (whose flow files match those that made this layout), after the
partition's run (62 minutes). 27 checks pass; electrical fails; levels is open
because the partition's run says OPEN.

===========================  ====================================================
Check                        Result
===========================  ====================================================
electrical                   26 of 31: 4 pins over the 320 ps slew limit at SS in
                             every mode, worst load_slew9902/A at 337 ps (pending).
                             The ECO stage rerouted their nets after its slew
                             repair, with detours near the south edge: net16424
                             joins two buffers 52 um apart with 225 um of wire
levels                       open: the partition's run says OPEN
slack                        105 of 105: setup 0.0 ps SS (+163 in shift); hold
                             +26.9 ps SS, +14.5 TT, +3.5 FF
exceptions                   3 of 3 (the tap-mode bound is gone from the top's
                             constraints)
drc                          0 violations in 276 sampled windows
ir                           1.70% at 229 mW, the partitions' own power counted
mutants, coverage            28 of 30 (control 20 of 20); 98.6% / 98.2% on the
                             bench of commit 64d2899
clocks                       55 of 55; latency 617 ps SS, the top's own register
                             skew 141.6 ps (99.5 ps in run 09)
gatesim, bench               24 of 24, 17 of 17 (42 s of bench)
equiv, rtl, lvs, routing     pass
===========================  ====================================================

A trial with 10% of slew margin in the top's ECO stage left the same four pins
over (``--only slack,electrical``: worst 341 ps) and cost the flow's setup 2.2
ps, so it was not kept: the repair runs before the reroute that makes the
detours, and a repair after it is the next step. The own checks (``make scan-shift bist-netlist
bist-netlist-faulty scan-shift-bad``) pass on the netlists of this run, the bad
cases failing exactly the broken chains (5, 13, 21, 29 cut; 3, 20 swapped).
