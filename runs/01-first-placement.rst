=======================================
Run 01: first placement of the full RTL
=======================================

The first synthesis of the complete RTL at full size, at the slow corner with
every threshold, followed by the partition's floorplan, scan swap and
placement with ideal clocks.

============  ==============  =============  ======================
Level         Cells (synth)   Plan           Setup WNS (SS)
============  ==============  =============  ======================
partition     57,849          26,000         -545 ps synth, +60.7 ps placed
top           51,805          12,000         -12 ps synth
============  ==============  =============  ======================

The partition's worst placed path is the GHASH digit step, 878 ps from
``u_ghash.operand_q`` through four full-adder levels back into
``operand_q``. It closes after placement repair, so no RTL change was made for it.

The top was over the 36,000 cells that its size limit allows (1.5 times the
planned 24,000). Its own logic was dominated by the mask queues, four queues
of 32 requests of 86 bits, about 11,000 flops and 30,000 cells in a quick
synthesis. A line-rate argument needs about 11 outstanding requests per port,
so the queues were cut to 8 entries and the partitions now pace their requests
by the pulses that say when the top has taken one (run 02).

The partition is also more than twice its estimate. Most of it is storage: the
hash queue and mask table (about 14,000 cells together) and the release
buffer's descriptors, beside the 16,700 cells of the 128x64 multiplier array.
``DIGIT_WIDTH`` stays 64, because 32 would halve the line rate below the
specification's 8 bytes per cycle and would take only about 8,000 cells off.
