==========================================
Run 02: global route after the mask queues
==========================================

Both levels through global route, the top with the partition's placed views.
Slack is at SS with ideal clocks.

===========  ==============  =============  ===========  ==========  ========
Level        Cells (synth)   Placed WNS     Routed WNS   TNS         Overflow
===========  ==============  =============  ===========  ==========  ========
partition    62,537          +43.4 ps       +50.0 ps     0           0
top          15,419          0 ps           -95.8 ps     -927 ps     0
===========  ==============  =============  ===========  ==========  ========

The top's cells fell from 27,570 to 15,419 with the 8-entry mask queues. Its
49 failing endpoints at global route came from three places:

* ``u_mask_arb`` ``selected_port`` and ``selected_index`` into
  ``outbound_request`` (-96 ps): one registered select fanned out to about 24
  loads a net across four 32-way queue reads.
* ``u_reg_core`` from the crossed address to ``cross_rdata``: the decode of a
  held address that has just crossed into the core domain.
* ``u_event_log`` from ``queue_count`` to the log's write data (-35 ps), and
  ``cfg_req_wdata`` to ``u_port3`` (-54 ps), the length of the strip.

The fix was in the RTL: each queue's head is registered beside its queue,
the crossed address is copied into a core register before it is decoded, and
each partition gets its own registered configuration request. In synthesis
the mask path went from 713 to 366 ps and the event-log write from 800 to
367 ps. Run 04 shows the result.

The first power grid gave a static drop of 0.27% in the partition (limit 0.3%)
and 1.50% at the top (limit 2.1%), at default switching activity rather than
the workload's. The partition's M5 strap pitch had to go from 2.16 to 1.08 um
(0.50% to 0.27%). SLVT was 1.8% of the partition's cells and 6.4% of the top's.
The top's 32 chains held 193 or 194 top flops each, and the partition's 8
chains 2,551 or 2,552 flops.
