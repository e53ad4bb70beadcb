==========================
ide_rx integration notes
==========================

ide_rx is a hard block for the I/O chiplet of a CXL switch, which carries four
of them. Each block checks four x4 ports at 16 GT/s. It is a strip of about
913 um by 147 um (6.2 to 1) that sits between the die-to-die adapters on the
south and the switch core on the north. Its receive ports are on the south
edge below their partitions, its switch-core ports on the north edge above
them, the crypto-cluster port on the west edge, and the register port, TAP and
scan ports on the east edge. The core clock and reset enter mid-strip on the
south edge. The block routes M1 to M7 and takes its supply on M8 and M9 from
bumps on a 50 um grid, VDD and VSS in a checkerboard.

Port widths, budgets and formats are in *ide_rx interface*, and the behaviour
behind them in *ide_rx specification*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``clk_core``
     - 1.0 GHz, and 200 MHz from the same source as ``clk_reg`` in scan
       shift
   * - ``clk_reg``
     - 200 MHz, asynchronous to the others outside shift
   * - ``tck``
     - up to 50 MHz, asynchronous to the others
   * - ``rst_core_n``
     - low for at least 8 ``clk_core`` cycles on a running clock
   * - ``rst_reg_n``
     - low for at least 4 ``clk_reg`` cycles on a running clock
   * - ``trst_n``
     - low for at least 10 ns, with or without TCK

The block is timed with 30 ps of setup and 10 ps of hold uncertainty on every
clock. The resets are asserted asynchronously and synchronized inside, and
they may be asserted and released in any order. ``trst_n`` must be driven,
from a power-on reset if the board has no TRST, because the TAP also holds
``test_mode``. In test mode the block's reset synchronizers pass the reset
inputs straight through, so the tester holds ``rst_core_n`` and ``rst_reg_n``
high during shift and controls them directly in capture.

A reset of the core domain alone drops ``rxP_active`` on every port, clears
every stored packet and every outstanding mask request, and keeps
``rxP_active`` low for 160 cycles after the reset ends. The key table, stream
configuration and replay state keep their contents, but all streams are
insecure until their configuration is written again.


Receive link layer
==================

The link layer keeps to these credit rules on each port:

* It sends a beat only when it holds a credit, and it holds at most 32.
* Each one-cycle pulse on ``rxP_credit`` is one credit.
* While ``rxP_active`` is low it sets its credit count to 0 and sends
  nothing. The block discards any beat that arrives then.
* When ``rxP_active`` rises, 32 credits arrive one a cycle.

At line rate the whole credit loop, from a beat at ``rxP_data`` back through
``rxP_credit`` to the next beat, must be shorter than 32 cycles. The block's
part is at most 4 cycles while it has room, so the link layer's part may be
up to 28.

The block enforces the framing and group rules of the specification. A group
of more than 8 TLPs or more than 256 stored beats, or one whose TLPs change
stream, sub-stream or counter sequence, is dropped and makes its stream
insecure. The port never stalls on such a group.


Switch core
===========

``swP_valid`` and ``swP_ready`` form a plain valid and ready handshake, and
the block holds its data while it waits. Only released TLPs arrive, as their
stored beats with ``swP_sop`` and ``swP_eop``, and the IDE header, counter and
MAC are removed. A core reset can cut a TLP off before its ``swP_eop``, so the
switch core drops a TLP that is followed by ``swP_sop`` before its end. A
stalled switch core holds back credits and loses nothing. BIST drains every
port before it starts, so the switch core must keep ``swP_ready`` high until
``rxP_active`` has fallen and the ports are empty.


Crypto cluster
==============

The cluster computes a 128-bit mask for each request from the key in
``cx_req_slot`` and the stream, sub-stream and counter, and the block uses
mask bits 127:32. The block relies on this contract:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
   * - accept a request (``cx_req_ready`` with ``cx_req_valid``)
     - within 8 cycles of its presentation
   * - return its mask, with ``cx_rsp_tag`` equal to ``cx_req_tag``
     - within 128 cycles of acceptance, in any order, at most one a cycle
   * - back-pressure on returns
     - none, the block takes every return
   * - line rate
     - returns within 64 cycles of acceptance

With returns later than 64 cycles, up to the 128-cycle bound, the block is
correct but withholds credits. A workload run with returns between 100 and
128 cycles after acceptance gave 7.4 bytes per cycle on a port instead of 8.

The 128-cycle bound is a correctness rule. After a core reset the block keeps
its ports quiet for 160 cycles, so that every mask requested before the reset
returns and is discarded before a new request can reuse its tag. The cluster
therefore need not share the block's reset. It must hold the key for every
slot that software names in a stream configuration, and a request withdrawn
by a core reset (``cx_req_valid`` falling before ``cx_req_ready``) was not
accepted.


Register port
=============

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with the access, waits for ``reg_ack``, drops ``reg_req`` and
waits for ``reg_ack`` to fall before the next access. Every access completes
within 32 ``clk_reg`` cycles, and ``reg_err`` marks one that had no effect,
with one exception. A write that ends with ``reg_err`` because a core reset
overlapped its crossing may or may not have taken effect, and software repeats
it or reads it back. A write that is acknowledged has always landed. A
register reset abandons the access in progress without an acknowledge.
STATUS[0] tells whether the core domain is out of reset.

After power-up, or after BIST and its core reset, software loads the block in
this order:

#. Write each subkey into KEY_DATA0 to KEY_DATA3 and commit it to its slot
   with KEY_COMMIT.
#. Write the four replay words of every index that will carry traffic,
   usually all zeros, word 3 last. Replay state is written only for a stream
   that is disabled and has no TLP in flight, so this step comes before the
   link sends traffic.
#. Write STREAM_CFG of every stream with its enable bit and key slot. Each
   write clears the stream's insecure flag.

To re-key stream s of port p, commit the new subkey to a free slot, give the
crypto cluster its key for that slot, and write STREAM_CFG p, s with the new
slot. Groups already in the block finish under the old key, and later ones use
the new one. If the write completes with ``reg_err``, another re-key of that
port is still pending, and the write is repeated. A slot is rewritten only
once no stream uses it, because a group whose subkey changes under it fails.

Events are read by reading EVT_STATUS for the count, then EVT_LO and EVT_HI
for each entry, in that order.


TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that
captures 0001, and the instructions IDCODE (0001, the reset value), TEST_MODE
(0010), BIST (0011) and BYPASS (1111 and every unused code). The IDCODE is
0x11DE_0001, with a manufacturer field of 0. There is no boundary-scan
register, which the chip provides elsewhere if it needs one.

TDI and TMS are sampled on the rising edge of TCK and ``tdo`` changes on the
falling edge, with 8 ns of budget outside the block on each. A new
instruction, TEST_MODE value or BIST request takes effect at the rising TCK
edge that leaves Update-IR or Update-DR, half a TCK period after the falling
edge that IEEE 1149.1 names. ``tdo`` is driven
at all times and is low outside Shift-IR and Shift-DR, so a chip that shares a
TDO pin adds its own enable. To chain several TAPs, connect this block's
``tdo`` to the next TAP's TDI and count 4 instruction bits and 1 bypass bit
for this block.


Scan
====

The block has 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``, of equal
length within 2%. Each chain holds top flops, one partition segment and two
lockup latches. Shift runs at 200 MHz with ``clk_core`` and ``clk_reg`` from
one source, and capture at the functional rates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set up
   * - shift
     - TEST_MODE register 1 through the TAP, ``scan_en`` 1, both clocks at
       200 MHz from one source
   * - capture
     - TEST_MODE register 1, ``scan_en`` 0, ``clk_core`` at 1.0 GHz and
       ``clk_reg`` at 200 MHz
   * - functional, BIST
     - TEST_MODE register 0, ``scan_en`` 0

The TAP and the reset synchronizers are on no chain, so the TAP keeps
``test_mode`` through shift, and ``trst_n`` must stay high. In capture the
clock gates of the release buffer's descriptor queues stay open, because their
test enable is ``test_mode``. The other clock gates follow their functional
enables in capture, because their test enable is ``scan_en``. The macros are
not scanned and are tested by BIST, so pattern generation treats them as black
boxes.

A production test runs in this order:

#. Reset the TAP and read IDCODE.
#. Load TEST_MODE with 1 and run the scan patterns.
#. Load TEST_MODE with 0 and reset the core domain.
#. Load the BIST instruction and write the request bit with 1, with
   ``swP_ready`` high.
#. Capture the BIST register until its all-done bit reads 1, and read each
   macro's done, fail and first failing address.
#. Write the request bit with 0 and reset the core domain.

The BIST steps take about 12,700 core cycles with TCK at 50 MHz (estimate).
In the bench's BIST run on the faulty macro models, every macro's first
failing address could be read 13,358 core cycles after the request.


Hand-off views
==============

The Makefile builds these from the signed-off layout:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout, partitions and macros merged
   * - LEF
     - the block's abstract, with its pins and routing blockages on M1 to M7
       and its supply pins
   * - Liberty
     - one view each for the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF), written one corner at a time from constraints without
       driving cells
   * - netlist
     - the final netlist, with scan stitched
   * - SPEF
     - parasitics of each corner
   * - SDC
     - the constraints of each mode (func, shift, capture, bist and tap)

The scan chains' order and lengths come with the scan views, and the final
netlist's scan and BIST simulations with the release. Timing and power that
involve the SRAM macros rest on their abstract views, so those figures are
estimates.
