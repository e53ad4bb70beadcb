=============================================
Run 06: first whole sign-off of the partition
=============================================

The partition through the whole flow (``make ide_rx_port-final THREADS=8``,
12 minutes from the netlist to GDS), with the serpentine scan order and hold
still repaired on the global routes, then ``signoff run -j 4
signoff/ide_rx_port.toml``: every group, all four modes, SS, TT and FF. The
run took 91 minutes, most of it in gate simulation and mutants.

Verdict: SIGNOFF FAIL, 24 checks passed.

===========  ======  ==========================================================
Check        Result  Figure or miss
===========  ======  ==========================================================
slack        pass    72 of 72; setup +71.1 ps SS, hold +6.7 ps FF (func)
clocks       pass    latency 329 ps SS, skew 34.3 ps, clock slew 37.2 ps
drc, lvs     pass    0 DRC violations; LVS traced metal to the cells' pins
ir           pass    0.16% drop (1.13 mV) at 45.5 mW on the workload
routing      pass    0 router violations, 520,525 um of wire
equiv, rtl   pass    routed netlist equal to the synthesised one and the RTL
crossings    pass    6 of 6
coverage     pass    97.6% of lines, 96.4% of branches
electrical   fail    slew over 320 ps at 158 pins (SS) on the held bist_mode
                     net; 7 input ports meet logic with no buffer
gatesim      fail    every run, from every start: the bench judges outputs
                     in the first core cycles, before the reset has acted
mutants      open    23 of 30 caught (77%, bar 85%); control 19 of 20
record       error   no row in ``runs/signoff.csv`` yet
===========  ======  ==========================================================

The layout figures of this run: die 201.5 x 142.8 um, core utilization 59.0%
after the tree and repairs (cells, taps and macros, 54% at the floorplan),
79,229 placed cells, SLVT 4.0% of cells, hold buffers 5.31% of cell area, scan
wire 3.83% of routed signal wire (``flow/check/scan_wire.tcl``).

What followed from it: the partition's BIST macro selection became a
register (flat timing had found the bist_mode path 707 ps short in the top's
tap mode); placement repair now buffers the held test_mode and bist_mode nets
and gives every port that meets logic a buffer; hold is repaired on the
extracted routes in an ECO stage. The bench's reset-time checks are the
cause of the gate-simulation miss.
