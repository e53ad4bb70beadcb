====
Runs
====

One row for each run that decided something. Slack is setup WNS and TNS at
the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty) in func mode;
hold is the worst hold slack at the corner named, or over both corners where
it says all. Placement and global-route
figures use ideal clocks. Area is standard-cell area (without macros). A dash
means the run did not reach or did not measure that figure.

===  =========  ============  ========  ========  =================  ========  ===  ============  ============
Run  Level      Stage         WNS (ps)  TNS (ps)  Hold (ps)          Overflow  DRC  Cells         Area (um2)
===  =========  ============  ========  ========  =================  ========  ===  ============  ============
01   partition  placement     +60.7     0         -8.5 SS            ..        ..   57,849 synth  12,617 synth
01   top        synthesis     -12       -67       ..                 ..        ..   51,805 synth  9,521 synth
02   partition  global route  +50.0     0         -8.2 SS            0         ..   62,537 synth  13,439 synth
02   top        global route  -95.8     -927      -7.6 SS            0         ..   15,419 synth  4,579 synth
03   partition  routed        +40.6     0         +27.7 SS, +7.8 FF  0         0    ..            ..
03   top        routed        -100.7    -4,300    +1.2 SS, -5.8 FF   0         0    ..            ..
04   partition  global route  +13.7     0         -7.8 SS            0         ..   63,327 synth  13,584 synth
04   top        global route  0.0       0         -8.8 SS            0         ..   17,337 synth  4,929 synth
06   partition  routed        +71.1     0         +6.7 FF            0         0    79,229        13,798
07   partition  routed (ECO)  +44.7     0         +29.9 SS, +9.9 FF  0         0    83,400        14,108
07   top        routed (ECO)  0.0       0         +18.2 SS, +5.8 FF  0         0    35,782        5,452
08   partition  sign-off      +46.2     0         +7.5 FF            0         0    83,406        14,108
08   top        sign-off      0.0       0         -0.03 FF           0         ..   ..            ..
09   top        sign-off      0.0       0         +23.1 SS, +4.9 FF  0         0    35,019        5,460
10   partition  sign-off      +40.3     0         +31.1 SS, +8.7 FF  0         0    82,260        13,888
10   top        routed (ECO)  0.0       0         +27.0 SS, +0.9 FF  0         0    32,803        5,112
10   top        sign-off      0.0       0         +26.9 SS, +3.5 FF  0         0    32,803        5,112
11   partition  routed (ECO)  +39.6     0         +30.8 SS           0         0    ..            13,693
11   top        routed        -39.9     ..        -1.5 SS            0         114  ..            ..
12   partition  sign-off      +36.7     0         +33.5 SS, +8.8 FF  0         0    79,413        13,620
12   top        routed        -96.5     ..        -63.9 SS           0         93   ..            ..
13   top        routed        -77.9     ..        -37.7 SS           0         87   ..            ..
14   top        routed        -97.0     ..        -16.8 SS           0         69   ..            ..
15   top        routed        -72.2     ..        -28.1 SS           0         61   ..            ..
16   top        routed (ECO)  0.0       0         +26.3 SS, +8.8 FF  0         0    32,333        5,092
16   top        sign-off      -17.0     -26.4     -1.6 FF            0         ..   32,333        5,092
17   top        routed (ECO)  0.0       0         +26.3 SS, +8.8 FF  0         0    32,333        5,092
17   top        sign-off      0.0       0         +25.6 SS, +4.5 FF  0         0    32,333        5,092
18   partition  sign-off      +42.6     0         +31.9 SS, +7.2 FF  0         0    79,937        13,680
18   top        routed (ECO)  0.0       0         +26.2 SS, +9.2 FF  0         0    33,848        5,138
18   top        sign-off      0.0       0         +26.2 SS, +2.5 FF  0         0    33,848        5,138
19   partition  release       +42.6     0         +31.9 SS, +7.2 FF  0         0    79,937        13,680
19   top        release       0.0       0         +26.2 SS, +2.5 FF  0         0    33,848        5,138
20   ECO'd top  sign-off      0.0       0         +26.2 SS, +1.9 FF  0         0    33,867        5,140
21   partition  release       +42.6     0         +31.9 SS, +7.2 FF  0         0    79,937        13,680
21   top        release       0.0       0         +26.2 SS, +2.5 FF  0         0    33,848        5,138
21   ECO'd top  release       0.0       0         +26.2 SS, +1.9 FF  0         0    33,867        5,140
22   partition  routed (ECO)  +48.2     0         +10.1 all          ..        0    ..            ..
22   top        routed (ECO)  0.0       ..        +2.6 all           ..        0    ..            ..
23   partition  sign-off      +49.6     0         +32.0 SS, +9.6 FF  0         0    77,749        13,479
23   top        routed (ECO)  0.0       ..        +8.1 all           ..        ..   33,903        5,211
23   partition  release       +49.6     0         +32.0 SS, +9.6 FF  0         0    77,749        13,479
23   top        release       0.0       0         +26.5 SS, +2.9 FF  0         0    33,903        5,211
24   partition  release       +49.6     0         +32.0 SS, +9.6 FF  0         0    77,749        13,479
24   top        release       0.0       0         +26.5 SS, +2.9 FF  0         0    33,903        5,211
===  =========  ============  ========  ========  =================  ========  ===  ============  ============

Records
=======

* ``01-first-placement.rst``: the first synthesis and placement of the full RTL.
* ``02-mask-queue.rst``: the top over its cell limit, and the global route after the mask-queue change.
* ``03-partition-route.rst``: the partition through clock tree, routing and GDS.
* ``04-final-rtl.rst``: both levels to global route on the RTL of this landing.
* ``05-bench-mutants.rst``: the bench and mutant checks of the sign-off command on both levels.
* ``06-partition-signoff.rst``: the partition's first whole sign-off run.
* ``07-eco-layouts.rst``: both levels to GDS with the ECO stage, and the project's own checks.
* ``08-signoff.rst``: whole sign-off runs of both levels on the layouts of run 07, and the netlist
  simulations.
* ``09-top-signoff.rst``: the top's first whole sign-off run, on a layout with more hold margin.
* ``10-delay-cells.rst``: both levels with hold repaired by delay cells, the whole sign-off runs
  of the partition and the top, and flat timing.
* ``11-clock-branches.rst``: the partition sized from its routed content, and the top's partition
  clock branches, stopped by routing faults over the partitions' north pins.
* ``12-pin-pitch.rst``: pins five tracks apart; the partition closed, the top's corridor over
  u_port1 filled with hold buffers.
* ``13-top-corridors.rst``: runs 13 to 15 of the top, on its corridors and rx and sw pins.
* ``16-signoff.rst``: both levels closed, the partition's whole sign-off run, the top's (runs 16
  and 17), and flat timing.
* ``18-signoff.rst``: ``make signoff`` from a clean clone, and the whole sign-off runs of both
  levels.
* ``19-release.rst``: release 1.0, ``make release`` from a clean clone in one uninterrupted call,
  with the release bars at both levels.
* ``20-eco1.rst``: ECO 1 for release 1.1 on the 1.0 top, and the ECO'd top's own sign-off run.
* ``21-release.rst``: release 1.1, ``make release`` from a clean clone in one uninterrupted call,
  with the release bars at every level, and four further DRC draws of the ECO'd top.
* ``22-layouts.rst``: the first layouts of release 1.2, eight of them. The top closes in the layout
  flow once the partition's mask-request, event and key-lookup pins stand in the middle of its inner
  edge; before that its placement drew the mask arbiter's and the event log's queues into the
  corridors. The partition of attempt 3 passes its sign-off run. The rows above are attempt 8's.
* ``23-release.rst``: release 1.2's top clock branches and ECO stage mended in three attempts,
  the scan wire judged on the die, and the release call: the partition SIGNOFF PASS with the
  release bars, the top failing only its record check, and one own bad case missed; then the
  top's record run and the capture test with four patterns.
* ``24-release.rst``: release 1.2, ``make release`` in one uninterrupted call on run 23's layouts,
  with the release bars at both levels and every own check.

``ide_rx_layout.png`` and ``ide_rx_port_layout.png`` are the routed top and
partition of release 1.2 (run 23), drawn by ``flow/lib/picture.tcl`` and
scaled with ImageMagick (``convert -resize 640x -colors 48 -strip``, 1280
pixels wide for the top). ``ide_rx_eco1_layout.png`` is the ECO'd top of run
20, drawn and scaled the same way.
