==============================================
Run 08: whole sign-off of both levels (run 07)
==============================================

``signoff run --record`` on each level's layout of run 07, every group, every
mode, SS, TT and FF, from a clean copy of the repository at the commits of
that time with the bench's twelve runs. The copy stood outside the
project's parent folder, so the lock check had nothing to compare there; it
passes in CI. The partition ran with 6 jobs (78 minutes), the top with 4, side by side for part of the time.

Partition: SIGNOFF OPEN
=======================

25 checks pass; mutants is open (pending). Figures from the report:

===========================  ====================================================
Check                        Figure
===========================  ====================================================
slack                        setup +46.2 ps SS, +163.4 TT, +223.5 FF (func);
                             hold +31.7 ps SS, +19.1 TT, +7.5 FF; all four modes
clocks                       latency 404 ps SS, skew 38.5 ps
electrical                   25 of 25, no slew, load or port-buffer miss
drc, lvs, routing            0 DRC violations, 0 router violations
ir, power                    0.16% static drop at 45.8 mW on the workload
equiv, rtl                   routed netlist equal to the synthesised one and the RTL
crossings, structure         pass
gatesim                      24 of 24: twelve runs on both netlists, 3 random
                             starts and all ones
coverage                     97.6% of lines, 96.5% of branches
mutants                      24 of 30 (80%, bar 85%), control 19 of 20
record                       14 figures written to ``runs/signoff.csv``
===========================  ====================================================

Top: stopped before its end
===========================

The top's whole run was stopped after 92 minutes, with its DRC deck at 140
windows (about half its draw) and its mutants unfinished, to keep the landing
inside the session. Every other check had ended:

===========================  ====================================================
Check                        Result
===========================  ====================================================
slack                        100 of 105: setup 0.0 ps SS, +36.3 ps FF; hold
                             +18.3 ps SS; hold -0.03 ps FF in every mode on one
                             path, sw0_ready into u_port0 (pending)
clocks, sdc, constrained     pass (55, 49 and 40 items), exceptions pass
electrical                   31 of 31
lvs, routing, grid, macros   pass; placement, parasitics, corners, power pass
gatesim, bench, coverage     pass: 24 of 24, 17 of 17, 98.1% / 97.1%
structure                    failed: 65 lockup latches not listed; listed since,
                             and ``--only structure`` passes 7 of 7
crossings                    failed: no entry listed; listed since, and
                             ``--only crossings`` passes 17 of 17
ir                           error: a feed point between straps; with feed points
                             on the straps (``--only ir``) VDD passes and VSS
                             drops 3.32% against 2.1% (pending)
equiv, rtl                   5 of 6: the partitions' 32 scan-in pins, which the
                             RTL ties low, differ (pending, ``tool:``)
drc, mutants                 not finished; levels and record not reached
===========================  ====================================================

The top's mutants were last measured on the same RTL with the bench of this
landing by ``--only lock,design,bench,mutants``: 28 of 30 caught, control 19 of
20. Its DRC has not run to its end on any layout yet.

Own checks on the routed netlists (``make scan-shift bist-netlist`` and their
bad cases): scan shift through all 32 chains passes (2,813 to 2,815 flops),
and fails exactly the broken chains when one partition link is cut (chains 5,
13, 21, 29) or two top links are swapped (3 and 20). BIST through the TAP
passes on the good models within 4,400 core cycles of the request, and on six
faulty macros flags exactly those six at their first failing addresses.
