======================================================================
Run 22: first layouts of release 1.2, and the pins that close the top
======================================================================

Release 1.2 changes the RTL of both levels (the re-key clear in
``stream_cfg`` and the held register answer in ``reg_core``) and takes the
1.1 changes into ``rtl/`` and ``tb/``. Both levels were laid out anew from
the sources with ``make final THREADS=8`` in clones of the repository, in
eight attempts. The top closed only in the last, once the partition's
mask-request, event and key-lookup pins were held to the middle of its inner
edge: its ECO stage then ended with setup -0.0 ps at SS, hold +2.6 ps and no
pin over the slew limit. In the seven before, the ECO stage ended with setup
at -48.7 ps at SS or worse. The partition routed and met timing in all but
the sixth, and the one of attempt 3 passed its whole sign-off run. No
sign-off run of the top was made, and release 1.1 (run 21, commit b83be09)
stays the signed-off release.

On the same machine the flow at commit b83be09 rebuilt release 1.0 byte for
byte: the four SHA-256 of ``eco/release_1.0.sha256`` matched both levels'
final DEF and netlist. Its top's ECO stage gives the reference figures below.

Attempts
========

=======  =======  ===================================  ========  =========  =======  ==========  =========
Attempt  Commit   Change                               Routed    Hold ends  Hold     Overflow    After ECO
=======  =======  ===================================  ========  =========  =======  ==========  =========
1.0      b83be09  release 1.0, rebuilt                 -1.9      130        3,925    ..          -2.1
1        0ada775  1.2 sources                          -16.1     983        6,062    3,258       -56.8
2        e614871  partition insertion held at 477 ps   -136.1    1,174      6,268    3,452       -120.3
3        1ec8b43  partition clock pin at the south     -7.2      668        5,573    1,453       -50.9
4        d9f9e46  queues held to the mid-strip         ..        ..         ..       ..          ..
8        eb1036b  link pins in the middle of the edge  -27.6     391        3,715    ..          -0.0
=======  =======  ===================================  ========  =========  =======  ==========  =========

Routed is the setup slack (ps, SS) at the ECO stage's first extraction of the
routed top, hold ends and buffers are those of its hold repair, overflow that
of the incremental global route after it, and the last column the setup slack
after the repairs. Attempt 4 was stopped at its route stage, and attempts 5
to 7 changed the partition's constraints and floorplan (below). Attempt 8 ran
on commit 0d43570's sources with the pin constraint of eb1036b, which differs
from it only in its comment.

Attempt 1. The partition routed with 78,628 cells (utilization 52.6%, SLVT
2.6%, hold cells 3.80%). The top's ECO stage found 983 hold ends, added 6,062
hold buffers, whose routes overflowed the incremental global route by 3,258,
and after two rounds of slew repair five pins were still over 300 ps. Those
pins drove nets in the south corridor over ``u_port1`` (x 284 to 390 um, y 3
um) whose pins were 18 to 33 um apart but whose routes ran 262 to 292 um.
Setup was -48.7 ps at SS, spread over event-log and mask-arbiter entries, the
register port's read data and the ``sw_ready`` inputs of the partitions.

The partition's clock pin had gone to the north end of its inner edge (y
142.4 um; release 1.0 had it at 8.4 um), since the floorplan held it only to
that edge. The top's clock reaches each partition along the south corridor
and up the channel beside it, so the branches grew from 231, 14, 74 and 291
um to 365, 148, 208 and 425 um. The partition's own tree came out at 384.9 ps
(mean register arrival at SS on the placement's estimate) against 477.0 ps in
release 1.0.

Attempt 2 held the partition's insertion at 477 ps with delay buffers at its
clock port (four, 476.3 ps). It showed a fault of the build: the top's
floorplan came out the same for the new partition, and since only the
floorplan's signature held the partition's views, the placement, tree and
routes of attempt 1 were kept and only the ECO stage saw the new views. The
partition's registers then stood 90 ps after the top's. Every timing stage
of a level now counts its blocks' views (commit 4491081).

Attempt 3 put the partition's clock pin 5 to 12 um from the south end of the
inner edge. The partition's tree then reached 463 ps on its own, and one
delay buffer took it to 485.3 ps. The partition routed with setup +53.7 ps and
hold +10.1 ps after its ECO stage. The top's branches were 234, 17, 77 and 294
um again, but the top still failed: its route stage ended at -74.1 ps setup
and -76.0 ps hold, and after its ECO stage setup was -50.9 ps. The run was
stopped in the first electrical round (31 pins over 300 ps).

The hold ends of attempt 3 came from the top's own clock tree. After routing
the top's registers arrived from 625.8 to 748.0 ps at SS, against 622.6 to
683.6 ps in release 1.0. The latest were the mask arbiter's port-0 queue
entries behind their clock gates, whose gated subtrees spread along the south
corridor from x 237 to 454 um (one net of 373 um and 54 fF after the gate).
In release 1.0 all 688 of that queue's flops stood in the mid-strip (x 447 to
460 um). In attempt 3, 467 of them stood in the corridors, and so did all 248
flops of the event log's port-3 queue.

Attempt 4 held both queues to the mid-strip with a region. The key table's
and register port's flops then went to the corridors instead (339 of 516 and
184 of 293), global placement ended with a total negative slack of 4.2 ns
(0.9 ns in release 1.0), and the route stage missed setup by 704.7 ps and
hold by 113.0 ps at 2,047 ends. It was stopped there, and the region was
taken out again (commit 0d43570).

What moves the top's placement
===============================

Three placements of the top at 4 threads, with the flow of attempt 3, sort
out whether the new top netlist or the new partition views draw the top's
queues into the corridors. Flops outside the mid-strip's rows, of 688 in each
mask-arbiter port queue and 248 in each event-log queue:

=================================  ===========  ===========  ===========  ===========
Top netlist, partition views       arbiter p0   arbiter p3   event log 0  event log 3
=================================  ===========  ===========  ===========  ===========
1.0, 1.2 (A)                       143          62           87           0
1.2, 1.0 (B)                       0            0            0            0
1.2, 1.2 (C)                       467          56           37           248
=================================  ===========  ===========  ===========  ===========

The partition's views decide it. Between the partition of release 1.0 and
that of attempt 3 the views' arcs move by up to 330 ps at single pins, with
little change on average (clock-to-output -6.6 ps, setup -28.1 ps, hold
+26.5 ps over all pins at SS). For example ``key_req_slot[0]`` leaves 933.4
ps after the clock pin instead of 664.8, ``evt_data[15]`` 594.2 ps instead
of 913.0, and ``cfg_req_wdata[27]`` asks for 360.6 ps of hold instead of
203.6. The partition meets its budgets either way, since a link output may
take 500 ps of the cycle and a link input need only hold against an arrival
at the clock's mean. So the top sees a different partition at each layout,
and its timing-driven placement and repairs follow it.

Sign-off of the partition
=========================

The partition of attempt 3 (the sources of commit dc8c641) passed a whole
sign-off run, ``signoff run -j 6 --record signoff/ide_rx_port.toml``, in 56 minutes::

    SIGNOFF PASS ide_rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ============================================================
Figure                        Partition of release 1.2 (release 1.0 in run 19)
============================  ============================================================
Setup, func, SS / TT / FF     +61.2 / +171.8 / +224.9 ps (+42.6 / +159.0 / +226.3)
Hold, func, SS / TT / FF      +29.5 / +18.5 / +9.5 ps (+31.9 / +19.6 / +7.2)
Cells (synthesis)             63,329 (63,223)
Cell area                     13,489 um2 (13,680)
Power, workload run, TT       45.4 mW (45.9)
Static drop, VDD / VSS        0.146% / 0.161% (0.146% / 0.161%)
Coverage, lines / branches    98.3% / 98.1% (98.3% / 98.1%)
Mutants, all / control        26 of 30 / 19 of 20, the same survivors 6, 16, 17 and 24
============================  ============================================================

Its figures are in ``runs/signoff.csv``. The bench note of the run says that
its runs took 41 s in all, against the 40 s that the command asks for.

Two further partitions changed only its constraints, to see whether the
partition's link outputs could be made to leave the top less to repair. With
the outputs held to change no earlier than 60 ps after the clock's mean
arrival (attempt 5), the partition routed with setup +38.3 ps and hold +10.0
ps, but the top's placement drew the same queues into the corridors (488 and
248 flops) and its route stage ended at -130.8 ps setup and -103.3 ps hold.
With the link outputs' budget cut from 500 to 300 ps as well (attempt 6), the
partition itself ended its ECO stage at -0.2 ps setup and -5.9 ps hold.
Neither change was kept. A seventh partition held its 512 link-register cells
to a 20 um column along the inner edge (attempt 7). It routed with setup +43.5
ps and hold +10.0 ps, but its views' output arcs moved as much as before
(``mask_req_seq[5]`` 891.2 ps against 582.0 in release 1.0), and the top's
placement spilled the same queues (464, 261 and 248 flops). It was not kept
either.

What the partitions do differ in is where their link pins stand on the inner
edge, which the floorplan leaves to the pin placer (y in um from the south
end of the edge):

====================  ===========  =========  =========
Pins                  Release 1.0  Attempt 3  Attempt 7
====================  ===========  =========  =========
``evt_data``          34 to 134    14 to 32   16 to 58
``mask_req_slot``     49 to 51     12 to 47   8 to 10
``mask_req_counter``  51 to 113    48 to 84   13 to 41
``key_req_slot``      22 to 24     13 to 46   6 to 8
====================  ===========  =========  =========

With the event and mask-request pins at the south end of the edge, the top's
queues that take them follow them toward the south corridor, which release
1.0's spread pins did not invite.

Attempt 8 holds the ``mask_req_*``, ``evt_*`` and ``key_req_*`` pins to 50 to
100 um from the south end of the inner edge. The partition routed with setup
+48.2 ps and hold +10.1 ps after its ECO stage. In the top's placement 99 of
the mask arbiter's 688 port-0 queue flops stood outside the mid-strip's rows
(x 429 to 459 um) and none of the event log's, and the routed top's registers
arrived from 644.8 to 711.1 ps at SS. The ECO stage found 391 hold ends,
added 3,715 hold buffers and 3,995 cells in all, routed 7,504 nets again, and
ended with setup -0.0 ps (the exit lockup latches borrow, as in release 1.0)
and hold +2.6 ps. Its electrical check found no pin over the limits at the
first look, and the route had no fault.

Other checks of this run
========================

The hold-buffer measure now counts the ECO stage's ``hold_branch`` delay
cells (commit da3ace8). On the routed top of release 1.0, rebuilt here and the
same as in 1.1 but for the ECO's 19 cells, none of them for hold, it reads
8.95% (7,139 cells, 460 um2 of 5,138 um2) against 8.94% (7,137 cells) before,
the two cells being ``hold_branch22196`` and ``hold_branch22197``. Its bad case
on the partition of attempt 1 fails all three items (hold 14.00%), and the
measure before the change passed that database's hold item at 7.00%.

CI (``.ci/run`` with an empty HOME, two steps at a time) passed 11 of 11 at
commit e614871.

Not done
========

A sign-off run of the top of attempt 8 (``signoff run -j 8 --record
signoff/ide_rx.toml``, on a machine shared with the partition's run and CI)
was started but could not end before the session did. Of the checks it had
finished, one fails::

    FAIL  crossings    16 of 17 items passed, 226 s
        fail synchroniser/u_bist_ctrl.results_done: in mode tap, u_bist_ctrl.bist_mode to
        u_reg_port.u_core_state_sync.q_meta[1]: stage 1 of 2 (u_reg_port.u_core_state_sync.q_meta[1])
        must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_entry_31,
        u_reg_port.u_core_state_sync.q_sync[1]

The top's scan chain 31 ends its register-clock flops on that synchronizer's
first stage, which then drives the entry lockup latch of ``u_port3``'s segment
7. The stitch script moves a first stage off the end of a clock's flops only by
swapping it with an earlier flop of the same clock in the same run, and in this
placement it found none. Release 1.0's placement did not put a first stage
there. Slack fails too, by a few ps on the ``sw_ready`` inputs into the
partitions::

    fail setup/func/SS: -0.001602 ns (at least 0), sw2_ready to u_port2/sw_ready; 1 of 16249 endpoints miss
    fail hold/func/FF: -0.006888 ns (at least 0), sw0_ready to u_port0/sw_ready; 2 of 16226 endpoints miss

(96 of 105 items pass; the same two paths fail in every mode but shift's
setup). By then lock, size, design, structure, equiv, placement, bench (17 of
17), grid, rtl, coverage, power, lvs, electrical, parasitics, corners, gatesim,
routing, macros, ir, exceptions, clocks, constrained and sdc had passed;
mutants, DRC and the project-level checks had not ended.

No own check but the measures ran on the layouts of release 1.2.

Causes of the two failures
==========================

Read afterwards on the reports of that run and on attempt 8's databases.

*Crossings.* The top's flops are cut into equal runs after sorting by clock,
and the cut that ends run 31 left it only register-clock flops that are
synchronizer first stages (``u_reg_port.u_core_state_sync.q_meta``), so no
order inside the run could keep one off the end of its clock's flops. The
stitch script now checks every run after the cut: where all of a run's flops of
one clock are first stages, the last of them changes places with the nearest
flop of that clock in a neighbouring run that keeps another flop of that clock
which is no first stage; the runs keep their lengths, and a run that no
neighbour can serve stops the stage with an error. On attempt 8's floorplan and
placement (the top's place stage rerun with the new script at 8 threads; the
partition's placement came out unchanged, no run moved a flop), it reports::

    Scan: 7037 flops, 32 chains
    Scan: u_reg_port.u_core_state_sync.q_meta\[1\]$_DFF_P_ moves to run 31, u_reg_port.key_data\[83\]$_DFFE_PP_ to run 30

and every chain keeps 219 or 220 top flops. The rest of the top's stages then
ran on it (cts, route, ECO, final; the partition of attempt 8): routed setup
-42.4 ps and hold -12.3 ps at SS, 5,588 hold buffers, after the ECO setup -0.0
and hold -7.0 ps, and after the delay-cell round hold -1.1 ps, the ECO's log
reading for ``u_port0/sw_ready`` and ``u_port3/sw_ready``: "no pin on its hold
path with setup room". So the ``sw_ready`` window at the partitions' pins is
narrow in the flow's own timing too: the top cannot add hold delay there
without breaking setup, and a margin must come from inside the partition (a
hold budget on its ``sw_ready`` input, so that only its short paths from the
pin get delay) as well as from shorter branch wires. On this layout
``signoff run -j 4 --only crossings`` (its own output folder; a partial run,
no sign-off) gives::

    PASS  crossings    17 of 17 items passed, 112 s

so the chain no longer ends on a first stage. The layout is not kept.

*Slack.* The ``sw_ready`` paths are a port, a hold buffer and a port buffer
into the partition's pin; the difference lies in the clock branch to the
partition. A timing session with laypnr on attempt 8's routed top (fast
libraries and the partition's fast view as sign-off reads them, the top's
constraints, mode func) gives, for ``sw0_ready`` to ``u_port0/sw_ready``:

=========================================  ==========  ==========
                                           flow SPEF   sign-off's
                                                       SPEF
=========================================  ==========  ==========
``u_port0/clk`` arrival                    152.8 ps    170.8 ps
 of which ``u_port0_clock_delay_112654``    35.6 ps     49.1 ps
 of which ``u_port0_clock_1``               44.3 ps     48.8 ps
reference register arrival (input delay)   363.9 ps    368.9 ps
hold slack                                 +6.3 ps     -6.9 ps
hold slack, ``sw3_ready`` to ``u_port3``   +2.5 ps     -3.0 ps
=========================================  ==========  ==========

The net from ``u_port0_clock_1`` to the first delay buffer beside the
partition's pin is long: 1,667 ohm and 23.0 fF in the flow's extraction (36
resistor segments), 1,674 ohm and 24.9 fF in sign-off's (13 segments). Both use
the kit's extraction rules; the coarser network of sign-off's puts its load
further from the driver, and the same wire takes 13.5 ps longer. Setting the
kit's via resistances on the cut layers before the flow's own extraction
(laypnr) left its SPEF unchanged on this net, so the flow cannot read sign-off's
figure by a setting. In attempt 8, ``u_port0_clock_1`` stands at x = 334.4 um and the delay
buffers at the partition's pin at x = 229.8 um, 14 um further north, so the
branch's last wire spans about 120 um of Manhattan length (the one before it,
from ``u_port0_clock_0`` beside the root at x = 451.5 um, about 117 um). The
cures are in the partition clock branches (no branch wire that long, so that
both extractions agree; the top's branch repeaters stand up to 120 um apart)
and in a hold budget on the partition's ``sw_ready`` input that covers the
difference. Neither is made yet.
