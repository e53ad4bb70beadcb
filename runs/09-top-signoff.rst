==========================================
Run 09: the top's first whole sign-off run
==========================================

The top laid out again from commit 23efc26 with three changes from run 08:
8 ps of hold margin in the ECO stage (5 before), a tap-mode bound of one TCK
cycle on ``test_mode`` in the top's constraints, and each supply bump modelled
as rows of feed points along the M9 straps it covers. The partition and its
views were those of run 07. Then ``signoff run signoff/ide_rx.toml --record
-j 6`` from a clean copy of that commit beside the project, so the lock check
ran. It took 106 minutes, most of it in mutants (84) and the DRC deck (106).

Verdict: SIGNOFF FAIL on two checks
===================================

=========================  ======================================================
Check                      Result
=========================  ======================================================
exceptions                 failed: the tap-mode bound on ``test_mode`` matched no
                           path. At the top alone the partitions are views whose
                           ``test_mode`` pins carry no check. The bound moved to
                           the flat timing script, where those paths exist
                           (commit 3e84a57)
levels                     failed: no whole run of the partition had judged this
                           partition GDS in the copy's build folder. The top
                           passes this check only once the partition's own whole
                           run says PASS on the same GDS
slack                      105 of 105: setup 0.0 ps SS in func, capture, bist
                           and tap, +169 ps in shift; hold +23.1 ps SS, +14.6 TT,
                           +4.9 FF (was -0.03 ps in run 08)
drc                        3 of 3, 0 violations in 276 sampled windows of 1,380
ir                         2 of 2: 1.27% (8.9 mV) at the workload's power
                           (VSS was 3.32% with one feed point a bump)
equiv, rtl                 6 of 6 each, with the partitions' scan-in pins held at
                           the RTL's 0 (scan_en held at 0 deselects them)
mutants                    28 of 30 (93.3%), control 19 of 20 (95%)
coverage                   98.1% of lines, 97.1% of branches
gatesim, bench             24 of 24, 17 of 17 (46 s of bench in all)
structure, crossings       7 of 7, 17 of 17
electrical, clocks         31 of 31, 55 of 55; register skew 99.5 ps, latency
                           598 ps SS (the top's own registers)
sdc, constrained, corners  pass (49, 40 and 20 items)
lvs, routing, grid         pass; macros, power, placement, size, design pass
=========================  ======================================================

Figures from the report: 35,019 placed cells, 5,460 um2 of cell area, power
48.4 mW of which 36.9 mW in the macros, 662,132 um of wire, 0 router
violations. ``runs/signoff.csv`` holds the recorded figures of both levels.
