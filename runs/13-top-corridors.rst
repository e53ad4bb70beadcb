=================================================
Runs 13 to 15: the top's corridors and its pins
=================================================

Two layouts of the top on the partition of run 12, each stopped at the
routing stage by faults that the router could not clear, so that the ECO
stage's extraction refused them.

Run 13 spread each partition's rx and sw pins about 3 um apart over its width
and left hold to the ECO stage (commit 9dd11be). The route stage's repair put
95 hold buffers in instead of 1,501, but 87 faults were left, in both corridors
over ``u_port1`` about 100 um west of the mid-strip (x 325 to 355 um). Some 250
repeaters of top nets stood in that stretch of the 2.2 um corridors: every long
net that leaves the mid-strip westwards gets its first repeater there, since
nothing can be placed over the partitions.

Run 14 gave the corridors 14 rows (3.8 um) and kept the spread pins. Its route
left 69 faults, 46 of them M5 shorts against the partitions' south edges at
their rx pin clusters (x 80 to 100, 300 to 330, 640 to 650 and 860 to 870 um):
the wires from 3 um apart had to converge on pins five tracks apart inside the
corridor::

    Short  net:port_net_20211808 inst:u_port0  (88.560, 4.320) on M5
    [WARNING DRT-9910] 69 violations are left after 5 rounds; this layout does not close.

Run 15 keeps the 14-row corridors and the route stage without hold repair, and
puts the rx and sw pins back over their partitions' pins (commit ee4555b). The
die is 962.7 um by 158.2 um, 152,300 um2 against the goal of at most 154,000.

Run 15 routed with 61 faults, all M5 shorts against the partitions' south
edges at their rx pins again. With 14-row corridors the partitions' south
edges stood 12 nm off the M4 track grid, which a corridor of 8 rows (runs 10
to 12) had kept them on. Run 16 has corridors of 16 rows (4.3 um), a multiple
of 8, and a die of 962.7 um by 159.6 um (153,600 um2).
