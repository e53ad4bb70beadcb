========================================
Run 04: both levels on the landing's RTL
========================================

Synthesis, floorplan, scan swap and stitching, placement and global route of
both levels on the RTL of this landing (two key lookups in flight, paced
8-entry mask queues, registered queue heads, the hash-queue padding fix).
The top used views of the placed partition. Slack is at SS with ideal clocks.

===========  =============  ==========  ================  ==========  ========  ============
Level        Cells (synth)  Placed WNS  Global-route WNS  Hold        Overflow  Signal wire
===========  =============  ==========  ================  ==========  ========  ============
partition    63,327         ..          +13.7 ps          -7.8 ps     0         676 mm
top          17,337         -13.4 ps    0.0 ps (TNS 0)    -8.8 ps     0         913 mm
===========  =============  ==========  ================  ==========  ========  ============

Every mode meets setup at global route at both levels; shift has 2,576 ps of
slack in the partition and 247 ps at the top. Hold is left to the clock-tree
stage. SLVT is 1.9% of the partition's cells and 5.7% of the top's. The
partition is placed at 55.2% utilization, the top's outline is 921 x 148 um.

The first top run of this RTL missed by 373 ps at global route (115
endpoints), from ``cx_req_ready`` through the mask arbiter's output-register
enables and from its output buffer to ``cx_req_*``. The output registers
stood mid-strip, 420 um from their pins, although the floorplan put them in a
placement group in the west column: the scan swap destroys each flop and
creates its scan twin under the same name, and the new instance joined no
group. The swap now carries the group over. With the 557 interface cells in
the west column the top met timing at global route.

The partition's worst path is still the GHASH digit step, 13.7 ps inside the
period after global route; run 03 shows it closing after routing at +40.6 ps
on the previous netlist.

The scan wire, measured from the global-route guides by
``flow/check/scan_wire.tcl``, is 6.7% of signal wire in the partition
(33,574 of 500,810 um) and 7.2% at the top (58,999 of 818,729 um), against
under 4%. Almost every partition stitching net is a flop output that also feeds
logic, and for those only the leg from the scan pin to its nearest other pin is
counted, which is an estimate. The scan_en trees add 5.6% and 3.9% beside
them. Design review R11 foresaw this; chain ordering and the port legs are the
next work.

Not run on this RTL: clock tree, routing and the sign-off command on the
layout. The static drop was measured in run 02.
