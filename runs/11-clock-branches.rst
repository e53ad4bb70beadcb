=====================================================================
Run 11: partition sized from its routed content, top clock branches
=====================================================================

Both levels laid out again (``make ide_rx_port-final views ide_rx-final
THREADS=8``) with three changes. The partition's floorplan counts its
synthesized cells at 1.126 times their area, the growth that layout added in
run 10. The top's tree builder clocks only the top's own registers and
memories, and each partition clock pin gets a branch of its own, brought to
the middle of the top's register arrivals less the partition's insertion
delay. Both ECO stages repair slew to 300 ps and end with a slew check after
their last reroute.

The partition came out at 211.9 um by 149.6 um (31,700 um2, was 28,700) and
53.2% full once routed (was 59.5%), with setup +39.6 ps and hold +30.8 ps at
SS. Its ECO stage's last check found no pin over 300 ps.

The top's clock branches, measured by the ECO stage on the extracted routes
before its delay buffers:

=============================  ==================  ==================
Sinks                          SS (ps)             FF (ps)
=============================  ==================  ==================
top registers and memories     574.4 to 639.1      329.6 to 368.8
u_port0 registers              579.1 to 626.8      368.6 to 399.3
u_port1 registers              581.4 to 629.1      345.0 to 375.7
u_port2 registers              566.6 to 614.3      343.8 to 374.4
u_port3 registers              569.9 to 617.6      368.8 to 399.4
all registers within           72.5                69.9
=============================  ==================  ==================

Run 10 had 137.3 ps at SS across both levels. The top's own range narrowed
from 91 to 71 ps once the memories' clock twins became the largest clock
buffer, since the key-table register files' clock pins load 25 fF each.

The top did not close. Its routing stage ended with 39 end-of-line faults on
M4, all 0.1 um above the partitions' north edges, between the nets of the
top's port buffers for the ``sw`` outputs. The partition's north pins stood two
tracks apart in clusters over 31 um, and the port buffers sat in the 2.2 um
corridor right above them. The ECO stage rerouted 6,327 nets around its
2,877 hold buffers and left 141 faults, so extraction refused the layout and
the stage stopped::

    [WARNING DRT-9910] 141 violations are left after 5 rounds; this call does not close the route.
    [ERROR RCX-0577] 10 faults of the layout; no parasitics are kept.

Pins now stand at least five tracks apart at both levels (run 12).
