==========================
ide_rx integration notes
==========================

ide_rx is a hard block for the I/O chiplet of a CXL switch, which carries four
of them. Each block checks four x4 ports at 16 GT/s. It is a strip of
962.7 um by 159.6 um (6.0 to 1) that sits between the die-to-die adapters on
the south and the switch core on the north. Its receive ports are on the south
edge below their partitions, its switch-core ports on the north edge above
them, the crypto-cluster port on the west edge, and the register port, TAP and
scan ports on the east edge. The core clock and reset enter mid-strip on the
south edge. The block routes M1 to M7 and takes its supply on M8 and M9 from
bumps on a 50 um grid, VDD and VSS in a checkerboard.

Port widths, budgets and formats are in *ide_rx interface*, and the behaviour
behind them in *ide_rx specification*. Each layout figure below names the run
that gave it.


Outline
=======

The top holds four copies of the hardened partition ``ide_rx_port`` in a row,
``u_port0`` and ``u_port1`` placed R0 west of the mid-strip and ``u_port2``
and ``u_port3`` placed MY east of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Signal routing
     - Supply grid
     - Signal pins
   * - top, ``ide_rx``
     - 962.712 x 159.570
     - 153,620 (run 23)
     - M1 to M7
     - M1 and M2 rails, M5 to M9 straps
     - 933
   * - partition, ``ide_rx_port``
     - 211.896 x 149.580
     - 31,695 (run 23)
     - M1 to M5
     - M1 and M2 rails, M5 straps
     - 670

The top's abstract blocks every layer from M1 to M9 over its whole outline, so
the chip routes nothing over the block. A partition's abstract blocks M1 to M5
only, and the top routes over the partitions on M6 and M7.


Pins
====

The floorplan holds each port group to its edge, and the receive and
switch-core ports of port P to the width of partition P. Within that the pin
placer sets the order, at least five tracks apart, so the positions below can
move between runs. Pins on the north and south edges are on M5, those on the
east and west edges on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Position in run 23 (um)
   * - south
     - ``rxP_valid``, ``rxP_sop``, ``rxP_eop``, ``rxP_data``,
       ``rxP_credit``, ``rxP_active``
     - 4 x 69
     - x from 96.5 to 126.3 (P = 0), 313.7 to 343.5 (1), 619.3 to 649.0 (2),
       836.5 to 866.2 (3)
   * - south
     - ``clk_core``, ``rst_core_n``
     - 2
     - x = 451.5 and 499.3, mid-strip
   * - north
     - ``swP_valid``, ``swP_sop``, ``swP_eop``, ``swP_data``, ``swP_ready``
     - 4 x 68
     - x from 31.3 to 54.8 (P = 0), 248.5 to 272.0 (1), 690.8 to 714.3 (2),
       908.0 to 931.5 (3)
   * - west
     - ``cx_req_*``, ``cx_rsp_*``
     - 227
     - y from 1.0 to 158.5
   * - east
     - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 156
     - y from 1.0 to 158.5

A partition has its 69 ``rx_`` pins on its south edge and its 68 ``sw_`` pins
on its north edge, on M5, and its other 533 pins on its inner edge, on M4. The
inner edge is east in the partition's own orientation and faces the
mid-strip.


Supply
======

The chip places bumps on a 50 um grid over the strip, VDD and VSS in a
checkerboard, each a 16 um pad on the top's M9 straps. In the block's
coordinates the bump centres are at x = 25 + 50i and y = 25 + 50j um, and a
bump is VDD where i + j is even. Over the present outline that is 19 columns
of 3 bumps, 29 for VDD and 28 for VSS. A pad feeds every M9 strap of its net
along the length that it covers.

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps (pitch)
     - Fed from
   * - top
     - M1, M2 (0.54 um)
     - M5 (1.08 um), M6 (2.7 um), M7 (5.4 um), M8 and M9 (10 um, 1.6 um
       wide)
     - the bumps, on M9
   * - partition
     - M1, M2 (0.54 um)
     - M5 (1.08 um), which are its supply pins
     - the top's M6 straps, which land on its M5 pins

The static drop limit is 3% of each rail at 1.25 times full-load power, which
is 2.4% at the power of the workload run (four ports at line rate with
minimum-size packets). The drops of the two levels add, so the limit is shared
between them. The sign-off command measured these drops at the typical corner
and 0.7 V, with the workload run's activity:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Limit
     - VDD drop
     - VSS drop
   * - top (run 23)
     - 229.3 mW, the four partitions included
     - 2.1% (14.7 mV)
     - 1.74% (12.2 mV), at a key-table register file
     - 1.39% (9.7 mV), at the event log
   * - partition (run 23)
     - 45.5 mW
     - 0.3% (2.1 mV)
     - 0.15% (1.0 mV), at the stream configuration macro
     - 0.16% (1.1 mV), at the stream configuration macro

Added rail by rail, the two levels come to 1.89% on VDD and 1.55% on VSS,
within the 2.4%. The top's figure was computed with all 57 bump sites of the
outline as feed points, 290 points on the VDD straps and 560 on the VSS
straps.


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
clock and 5% of on-chip variation. Each clock reaches the block's registers
after the insertion delay of its own tree, and the port budgets below count
from the mean of those arrivals. The Liberty views carry these latencies. The
chip balances its own clock to them at the registers that meet the block's
ports. The table gives each clock's mean arrival at the top's own flops and
latches, midway between its early and late arrival, from ``make interface``
on the layout of run 23.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters on
     - Mean arrival at the top's registers, SS / TT / FF (run 23)
   * - ``clk_core``
     - south edge, mid-strip
     - 657.4 / 489.9 / 394.4 ps, at 6,881 pins
   * - ``clk_reg``
     - east edge
     - 662.1 / 487.7 / 386.2 ps, at 227 pins
   * - ``tck``
     - east edge
     - 506.5 / 388.9 / 320.2 ps, at 229 pins

The resets are asserted asynchronously and synchronized inside, and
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


Port budgets
============

The top's constraints give every port a budget outside the block, as an input
or output delay against its clock with a minimum of 0. The chip meets them as
follows:

* An input arrives at its pin at most the budget after the clock edge, as
  that edge reaches the block's registers on average, and does not change
  before that edge.
* For an output, the chip's path from the pin to its register, with that
  register's setup time, fits in the budget, and its shortest path covers the
  register's hold time.
* Each input, the clocks included, is driven at least as strongly as a
  ``BUFx2_ASAP7_75t_R``, and each output drives at most 5 fF.

In every row the input and the output budget are the same. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
     - capture
     - bist
     - tap
   * - (``clk_core`` period)
     -
     - 1,000
     - 5,000
     - 1,000
     - 1,000
     - 1,000
   * - ``rxP_*``, receive
     - ``clk_core``
     - 400
     - 2,000
     - 400
     - 400
     - 400
   * - ``swP_*``, switch core
     - ``clk_core``
     - 500
     - 2,000
     - 500
     - 500
     - 500
   * - ``cx_*``, crypto cluster
     - ``clk_core``
     - 550
     - 2,000
     - 550
     - 550
     - 550
   * - ``reg_*``, register port
     - ``clk_reg``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - unused
     - 2,000
     - unused
     - unused
     - unused
   * - ``scan_en``
     -
     - held 0
     - held 1
     - held 0
     - held 0
     - held 0
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
     - 8,000
     - 8,000
     - 8,000

``scan_in`` and ``scan_out`` carry shift data only. Outside shift the
constraints still give them 2,000 ps and hold every scan path to the 5 ns
shift cycle, because the scan flops check their scan inputs whatever
``scan_en`` is, but the tester reads nothing there. ``scan_en`` is held
constant in each mode, so it has no budget and must be settled before the
mode's first clock edge. ``tdo`` changes on the falling edge of TCK, and the
board samples it on the next rising edge, with 8 ns of that half cycle outside
the block. The three resets are asynchronous and have no budget. Inside the
block each reaches its synchronizers within one cycle of its own clock.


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
     - ``cx_req_ready`` high whenever a request is presented, and returns
       within 64 cycles of acceptance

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
0x21DE_0001 (version 2), with a manufacturer field of 0, and the ID register
at address 0x0000 reads 0x1DE0_0101. There is no boundary-scan register,
which the chip provides elsewhere if it needs one.

TDI and TMS are sampled on the rising edge of TCK and ``tdo`` changes on the
falling edge, with 8 ns of budget outside the block on each. A new
instruction, TEST_MODE value or BIST request takes effect at the falling TCK
edge in Update-IR or Update-DR, as IEEE 1149.1 has it, so a BSDL file or a
chip-level TAP network can treat the block as a standard TAP. Release 1.0
updated them half a TCK period later and had the IDCODE 0x11DE_0001, and a
test program tells it from later releases by the IDCODE's version field.

``tdo`` is driven at all times and is low outside Shift-IR and Shift-DR, so a
chip that shares a TDO pin adds its own enable. To chain several TAPs, connect
this block's ``tdo`` to the next TAP's TDI and count 4 instruction bits and 1
bypass bit for this block.


Test modes
==========

The block has five timing modes, and the tester enters each as follows.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set up
   * - func
     - TEST_MODE register 0, its value after ``trst_n``, ``scan_en`` 0 and
       the BIST request bit 0
   * - shift
     - TEST_MODE register 1 through the TAP, ``scan_en`` 1, both clocks at
       200 MHz from one source
   * - capture
     - TEST_MODE register 1, ``scan_en`` 0, ``clk_core`` at 1.0 GHz and
       ``clk_reg`` at 200 MHz
   * - bist
     - TEST_MODE register 0, ``scan_en`` 0, the BIST instruction with the
       request bit written 1, and ``swP_ready`` high. The block sets
       ``bist_mode`` once the core domain is out of reset, and leaves it only
       through a core reset with the request bit at 0.
   * - tap
     - the TAP in use while the core clock runs, loading an instruction,
       TEST_MODE or the BIST request bit. ``test_mode`` and ``bist_mode``
       change in this mode.

TEST_MODE changes only at the falling TCK edge in Update-DR or
Test-Logic-Reset, or on ``trst_n``, and ``test_mode`` is not synchronized into
the core domain, so the tester starts core cycles at least one TCK cycle after
such a change. The TEST_MODE and BIST registers are given bit by bit in
*ide_rx TAP register map*.

The block has 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``, of equal
length within 2%. Each chain holds top flops, one partition segment and two
lockup latches. Shift runs at 200 MHz with ``clk_core`` and ``clk_reg`` from
one source, and capture at the functional rates.

The TAP and the reset synchronizers are on no chain, so the TAP keeps
``test_mode`` through shift, and ``trst_n`` must stay high. In capture the
clock gates of the release buffer's descriptor queues stay open, because their
test enable is ``test_mode``. The other clock gates follow their functional
enables in capture, because their test enable is ``scan_en``. The macros are
not scanned and are tested by BIST, so pattern generation treats them as black
boxes.

The netlist scan tests on the routed netlists of run 24 and ``make
scan-enable`` on the same layouts give these figures for the tester:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - scan flops
     - 90,057 in 32 chains of 2,813 to 2,815 (7,037 in the top and 20,755 in
       each partition)
   * - shift cycles per load
     - 2,815 at 200 MHz, each unload overlapping the next load
   * - a test of P patterns
     - (P + 1) x 2,815 shift cycles, and one ``clk_core`` and one
       ``clk_reg`` capture pulse per pattern
   * - ``scan_en`` before a ``clk_core`` capture edge
     - settled at least 3.40 ns at SS (1.67 ns at FF)
   * - ``scan_en`` after a ``clk_core`` capture edge
     - held at least 0.35 ns at SS (0.21 ns at FF)
   * - ``scan_en`` before a ``clk_reg`` capture edge
     - settled at least 0.90 ns at SS (0.41 ns at FF)
   * - ``scan_en`` after a ``clk_reg`` capture edge
     - held at least 0.25 ns at SS (0.16 ns at FF)

The constraints hold ``scan_en`` by case analysis in shift and in capture, so
its changes between them are not timed by the sign-off modes. ``make
scan-enable`` frees it in capture mode, with both routed levels linked cell by
cell and their parasitics, and times it from the port against each capture
clock with the constraints' uncertainty and 5% derate. The times count from
the clock's edge at its port. Its buffer tree reaches every scan flop of both
levels, so the tester changes it well apart from the clock edges.

``make scan-capture`` loads four pseudo-random patterns, pulses each capture
clock once and compares 356,786 unloaded bits with the response that the
netlists' cell functions give; 3,442 bits that depend on the macros' outputs
are masked. It runs with zero delay, because a serial load with delays takes
too long: with the delays of both levels the simulator had not finished one
load after 44 minutes.

The timed netlist simulations annotate the slow corner's delays of both
routed levels, written as SDF from each routed database and its parasitics.
The figures below are those of run 24, at SS and at FF.

* ``make scan-capture-timed`` writes every scan flop's state directly eight
  shift cycles before the end of each load, shifts those eight cycles at 200
  MHz, then with ``scan_en`` low pulses ``clk_core`` twice 1 ns apart and
  ``clk_reg`` once, reads every flop's state, and shifts 16 cycles out at 200
  MHz, for each of four patterns. It compares 352,055 captured states with
  the response of the cell functions (8,173 masked, 79,853 of them differing
  from the load) and 2,720 bits at ``scan_out``, with no timing-check
  violation at either corner.
* ``make scan-capture-timed-bad`` must fail the chain of the changed gate of
  ``scan-capture-bad``, and no chain but those whose flops that gate's flop
  feeds, since the second core pulse carries its wrong value one flop on. On
  these netlists the gate feeds only ``u_replay_check.reg_rsp_rdata[25]`` of
  ``u_port2`` on chain 19, whose output feeds
  ``u_port_link.cfg_rsp_rdata[25]`` on chain 18, and the check fails chains
  18 and 19 at SS and at FF. ``make scan-capture-timed-slow`` must fail chain
  19 alone, with one gate in front of a chain-19 flop slowed to 2 ns, so that
  the second core pulse catches its old output; it does at SS.
* ``make bist-netlist-timed`` runs BIST through the TAP with the core clock
  at 1.0 GHz: all 21 macros pass and are done between 60 and 4,400 core
  cycles after the request, as at zero delay. It reported 7,744 timing-check
  violations at SS, all in the first 3.2 ns while the resets are held, and
  none after them (1,604 s); at FF 1,860, all in the first 0.92 ns.
* ``make bist-netlist-timed-faulty`` runs it with faulty models of six
  macros, one of each type and place: BIST flags exactly those six at their
  first faulty addresses through the TAP, with the same cycle counts (1,739
  s at FF). Besides those during reset it reported, at FF, 3 hold violations
  of 2 ps at one key-table flop while BIST ran, and none at SS. The faulty models are of other types
  than their rows in the SDF, so they run without the delays at their pins,
  and the flops that they feed then see their outputs change at the clock
  edge. The good-model run has no such violation.

Every cell of both levels is matched. Every unconditional IOPATH row,
1,081,772 of 1,083,290 interconnect rows and every unconditional timing check
are applied. A conditional row gives way to the unconditional row of its arc.
The rows not applied end at a level's output ports. The top's
file keeps no timing check at the partitions' pins, because the views' limits
there are negative by the copies' clock latency and the simulator would delay
the copies' clocks to meet them; the flops inside check their own timing from
the partition's file. What runs with zero delay: the bench's inputs, which
have no slew, and the macro models inside their pins (their pins take the
typical views' delays and checks). The SDF carries no derate or
uncertainty.

A production test runs in this order:

#. Reset the TAP and read IDCODE.
#. Load TEST_MODE with 1 and run the scan patterns.
#. Load TEST_MODE with 0 and reset the core and register domains, since
   shift leaves pattern data in both.
#. Load the BIST instruction and write the request bit with 1, with
   ``swP_ready`` high.
#. Capture the BIST register until its all-done bit reads 1, and read each
   macro's done, fail and first failing address.
#. Write the request bit with 0 and reset the core domain.

With TCK at 50 MHz the BIST steps take 662 TCK cycles (13,240 core cycles)
from Test-Logic-Reset when the tester polls at once, and the second poll
captures 4,410 core cycles after the request takes effect. In the netlist
BIST runs of run 24 all 21 macros read done at that poll, with zero delay
and with either corner's delays of both routed levels.
*ide_rx TAP register map* gives the register fields and this sequence cycle
by cycle.


Estimates
=========

The kit's SRAM macros and register files have a typical timing view only and
no drawn layout. These figures rest on them and are estimates:

* Slack on every path through a macro. In place of slow and fast views the
  constraints derate the macros' delays by 10% each way at every corner,
  where the other cells and the nets get 5%.
* Power, 229.3 mW for the top and 45.5 mW for a partition (run 23),
  since a macro draws only what its typical Liberty and the specification's
  6, 4, 2 and 1 mW for each 256x128, 256x64, 128x64 and 64x21 macro give.
* The static drops of section Supply, which follow from that power.

DRC and LVS take the macros as their LEF pins and do not look inside them.


Hand-off
========

``make handoff`` writes the views of both levels into ``build/handoff``, from
each level's routed database after the ECO stage. The chip uses the top's.
The partition's come with them, because the top's netlist instantiates
``ide_rx_port`` four times. It writes these files for each level, ``ide_rx``
and ``ide_rx_port``, 25 in all, and one MANIFEST:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.odb``
     - the routed database
   * - ``LEVEL.gds``
     - the layout with the kit's cells, and at the top the partitions'
       layout merged in. The SRAM macros and register files stay empty cells,
       because the kit has no layout for them.
   * - ``LEVEL.lef``
     - the abstract, with the signal pins, VDD and VSS pins on the grid and
       obstructions over the outline on every layer that the level uses
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models of func mode, with the routed clock tree and extracted
       parasitics. Each corner is written in a session of its own, from the
       constraints without ``set_driving_cell``, because the model would
       otherwise count the clock port's driver into every arc.
   * - ``LEVEL.v``
     - the final netlist, with scan stitched
   * - ``LEVEL.spef``
     - parasitics of one extraction. The kit has a single set of RC rules,
       which serves every corner.
   * - ``LEVEL_MODE.sdc``
     - the constraints of each sign-off mode, written out whole from the
       routed layout with the budgets' reference pins resolved, in ps and fF.
       The top has func, shift, capture, bist and tap, and the partition the
       first four.
   * - ``MANIFEST``
     - each file with its size in bytes and its SHA-256

Scan shift through all 32 chains, and BIST through the TAP on good and on
faulty macro models, are simulated on both routed netlists together by ``make
scan-shift bist-netlist bist-netlist-faulty``, outside the hand-off.

Both levels of release 1.2 passed their whole sign-off runs with the release
bars in one call (SIGNOFF PASS, run 24), and flat timing of both levels meets
setup and hold in every mode with 61.7 ps of skew at SS and 57.8 ps at FF.
The outline, pin positions, clock arrivals, drops and power above are those
of run 23's layouts, which run 24 signed off unchanged, and the scan and BIST
figures of section Test modes are run 24's.
