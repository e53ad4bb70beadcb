=================================================
Run 12: pins five tracks apart, top corridor full
=================================================

Both levels laid out again with pins at least five tracks apart at both levels
and the top's part of bist_mode's path to the partitions bounded to 200 ps in
tap mode (commits 3c69ead to d8afe1b).

The partition closed: setup +37.7 ps and hold +34.0 ps at SS, hold +9.8 ps at
FF (the flow's reports on the extracted layout), no routing faults, and its
ECO stage's last check found no pin over 300 ps of slew. Its north pins now
span 35 um, its inner-edge pins 147 um.

The top did not close. Its routing stage ended with 93 faults, all in the
corridors over ``u_port1`` (x 250 to 300 um, within 3 um of the north and
south edges)::

    [WARNING DRT-9910] 93 violations are left after 5 rounds; this layout does not close.

The route stage's setup repair had padded hold as well, on the fast corner's
estimates. It put seven buffers on each of ``u_port1``'s sw outputs, 476 of
them in 35 um of the 2.2 um corridor above that partition's pin cluster, and
the top's sw pins stood over the same 35 um. On the routed layout the worst
such output has 103 ps of hold at FF with its seven buffers, so it needed
about 4 ps, and the buffers cost it 69 ps of setup at SS (``sw1_data[33]``,
-68.6 ps). The clock tree stage's repair also missed the 200 ps bound on
bist_mode by 88 ps (``u_port0/bist_mode``).

For run 13 the top's rx and sw pins are spread about 3 um apart over each
partition's width, in the order of the partition pins they meet; the top's
own routing script leaves hold to the ECO stage; and bist_mode's top part is
bounded to 300 ps.
