=========================
ide_rx TAP register map
=========================

The TAP gives the tester access to the test logic of ide_rx. Through it the
tester reads the block's IDCODE, sets the test mode for scan, starts March C-
on all 21 SRAM macros and reads each macro's result. It is an IEEE 1149.1
controller in the top level (instance ``u_tap``) with a 4-bit instruction
register, four data registers and no boundary-scan register. Its pins are on
the east edge:

==========  =========  ====================================================
Pin         Direction  Use
==========  =========  ====================================================
``tck``     in         test clock, 50 MHz at most
``tms``     in         mode select, sampled on the rising edge of ``tck``
``tdi``     in         data in, sampled on the rising edge of ``tck``
``trst_n``  in         asynchronous reset of the TAP, active low
``tdo``     out        data out, changes on the falling edge of ``tck``
==========  =========  ====================================================


Controller
==========

The controller has the 16 states of IEEE 1149.1 and their usual TMS
transitions. Five rising TCK edges with TMS at 1 reach Test-Logic-Reset from
any state, and one edge with TMS at 0 then goes to Run-Test/Idle.

``trst_n`` low puts the controller in Test-Logic-Reset at once, without a TCK
edge. The controller state, the instruction register, the TEST_MODE register,
the BIST request bit and ``tdo`` use flops with an asynchronous clear on
``trst_n``, and are on no scan chain. ``trst_n`` must stay low for at least
10 ns. The IDCODE can be read in the first scan after it rises, because the
instruction register already holds IDCODE. Test-Logic-Reset reached by TMS
clears the instruction register, the TEST_MODE register and the BIST request
bit at the falling edge in that state, half a TCK cycle after entering it, so
TCK must run for that edge.

``tdo`` changes on the falling edge of TCK. In Shift-IR and Shift-DR it
carries bit 0 of the shift register, so the tester reads the captured bit 0
at the rising edge of the first shift cycle. In every other state ``tdo`` is
driven low, so a chip that shares a TDO pin adds its own enable.

A new instruction takes effect at the falling TCK edge in Update-IR, and a
new TEST_MODE value or BIST request bit at the falling edge in Update-DR, as
IEEE 1149.1 has it. These three registers are clocked by an inverted TCK,
because the kit has no falling-edge flop with an asynchronous clear, and the
``tdo`` flop is built the same way. Release 1.0 updated them half a period
later, at the rising edge that leaves Update-IR or Update-DR.

The constraints assume a TCK period of 20 ns (50 MHz) in every mode, with
8 ns outside the block on ``tdi``, ``tms`` and ``tdo``. ``tdo`` is launched
on the falling edge and sampled by the board on the next rising edge. The
path from ``trst_n`` to the flops it clears is bounded to one TCK period.
Inside the TAP the controller and the shift registers launch on the rising
edge into the update registers on the falling edge, and the update registers
launch into the data register's capture and shift selection on the rising
edge. These paths have half a period, 10 ns, and are timed at that with no
exception, although the first Capture-DR after an Update-IR comes at least
two rising edges after the update.


Instruction register
====================

The instruction register is 4 bits long and shifts bit 0 first, like every
other register. Capture-IR loads 0001, so a scan shows 1, 0, 0, 0 on ``tdo``.
It resets to IDCODE on ``trst_n`` and in Test-Logic-Reset.

===================  ===========  ===============  ======
Code                 Instruction  Data register    Length
===================  ===========  ===============  ======
0001                 IDCODE       IDCODE           32
0010                 TEST_MODE    TEST_MODE        1
0011                 BIST         BIST             212
1111                 BYPASS       BYPASS           1
0000, 0100 to 1110   BYPASS       BYPASS           1
===================  ===========  ===============  ======

An IR scan that passes Shift-IR without a shift cycle updates the captured
0001 and so selects IDCODE.


Data registers
==============

``tdi`` enters at the selected register's last bit, and bit 0 leaves first
on ``tdo``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 24 18 22

   * - Register
     - Length
     - Reset
     - Capture-DR loads
     - Update-DR does
     - Effect lands in
   * - IDCODE
     - 32
     - none
     - 0x21DE_0001
     - nothing
     - TCK domain only
   * - TEST_MODE
     - 1
     - 0, on ``trst_n`` and in Test-Logic-Reset
     - the present ``test_mode``
     - sets ``test_mode`` to bit 0 at the falling edge
     - core and register domains, without a synchronizer
   * - BIST
     - 212
     - request 0, on ``trst_n`` and in Test-Logic-Reset
     - request bit, all done and, once all done is 1, the 21 results
     - sets the request bit to bit 0 at the falling edge
     - core domain, through two flops
   * - BYPASS
     - 1
     - none
     - 0
     - nothing
     - TCK domain only

Update-DR always writes bit 0 of the shift register. A scan must therefore
shift the whole length of the register. After n shift cycles with n smaller
than the length, bit 0 holds captured bit n, and Update-DR writes that instead
of what the tester sent. A scan with no shift cycle writes back the captured
value and changes nothing.

IDCODE
------

The IDCODE is 0x21DE_0001. Its version field is 2 from release 1.1 on.

=========  ===============  ========
Bits       Field            Value
=========  ===============  ========
[31:28]    version          0x2
[27:12]    part number      0x1DE0
[11:1]     manufacturer ID  0x000
[0]        fixed            1
=========  ===============  ========

TEST_MODE
---------

``test_mode`` is the TCK-domain flop itself. It reaches the core and register
logic through the buffer ``u_test_mode_buf`` in the top and in each
partition, with no synchronizer, so it must be static whenever those clocks
run. The tester holds the core clock while the register changes and starts
its core cycles at least one TCK cycle after the falling edge in Update-DR.
The testbench waits two and a half, until the second rising edge after the
TAP leaves Update-DR. With ``test_mode`` at 1 the reset synchronizers pass
``rst_core_n`` and ``rst_reg_n`` straight through, and the clock gates of the
release buffer's descriptor queues stay open.

BIST
----

The BIST register holds a request bit, the all-done bit and a 10-bit result
for each of the 21 macros, 212 bits in all.

=====================  ==========================================================
Bits                   Content
=====================  ==========================================================
0                      request, captured and written at Update-DR
1                      all done, captured and ignored on update
2 + 10k                done of macro k
3 + 10k                fail of macro k
4 + 10k to 11 + 10k    first failing address of macro k, [7:0]
=====================  ==========================================================

The request bit crosses into the core domain through two flops
(``u_bist_ctrl.u_request_sync``). The BIST controller sets ``bist_mode`` at
the third core edge after the request rises, two to three core cycles after
the update. All done crosses back through two TCK flops
(``u_tap.u_done_sync``), and Capture-DR loads the macro fields only when
that synchronized bit is 1. Until then they capture 0. The fields are final
before the core sets all done and stay static until the next core reset, so
they need no synchronizer of their own. After a core reset the all-done bit
falls two TCK edges later, so a capture within two TCK cycles of a core reset
can read all done at 1 with the fields already cleared. A tester captures the
BIST register no sooner than that.

======  ==========================================  ============================================
k       Macro                                       Instance
======  ==========================================  ============================================
4p      partition p, replay state, 256x128          ``u_portP.u_replay_check.u_replay_ram``
4p+1    partition p, release buffer even, 256x64    ``u_portP.u_release_buf.u_release_ram_even``
4p+2    partition p, release buffer odd, 256x64     ``u_portP.u_release_buf.u_release_ram_odd``
4p+3    partition p, stream configuration, 64x21    ``u_portP.u_stream_cfg.u_cfg_ram``
16      key table bank 0, low half, 128x64          ``u_key_table.u_key_rf_b0_lo``
17      key table bank 0, high half, 128x64         ``u_key_table.u_key_rf_b0_hi``
18      key table bank 1, low half, 128x64          ``u_key_table.u_key_rf_b1_lo``
19      key table bank 1, high half, 128x64         ``u_key_table.u_key_rf_b1_hi``
20      event log, 256x64                           ``u_event_log.u_log_ram``
======  ==========================================  ============================================

p is the partition, 0 to 3 from west to east, and P in the instance name
stands for it. Each instance is the macro's wrapper, and the macro itself is
its ``u_macro``. A partition's four done bits are one signal, set when both
of its March engines have finished, and the four key table bits are likewise
one. The first failing address is that of the first read in March order that
did not match. It is zero-extended for the 128-deep and 64-deep macros, and
reads 0 when the macro did not fail.


Running BIST
============

Every macro gets March C- with a solid background, as *ide_rx
specification*, section BIST describes. A tester runs it in this order:

#. Reset the TAP and load the BIST instruction.
#. Scan the BIST register with bit 0 at 1 and every other bit at 0. The
   request takes effect at the falling edge in Update-DR.
#. The core sets ``bist_mode`` and each partition drops ``rxP_active`` and
   drains. The switch core must accept data (``swP_ready`` high) for the drain
   to finish. Once all four partitions are idle, all 21 macros start
   together.
#. Scan the BIST register until bit 1 reads 1. That scan also carries the
   21 results. Each poll shifts 0 into bit 0, which is safe because
   ``bist_mode`` holds until a core reset.

March C- on the 256-deep macros alone takes 2,560 core cycles, or 128 TCK
cycles at 50 MHz, so no capture earlier than that after the request can show
all done.

Worked example
--------------

The counts follow from the controller's state sequence in the RTL of release
1.2, whose TAP is that of release 1.1. They are those of release 1.0, because
the update edge moves no TCK cycle. The tester polls at once after the
request. TMS and TDI change on the falling edge of TCK, and each row starts
and ends in Run-Test/Idle, except the first, which starts in
Test-Logic-Reset. Cycles count from Test-Logic-Reset, and the last column
gives the falling edge at which the row's update takes effect, half a cycle
before the row ends.

=======================  ===========================  ====================  ======  =====  ======
Step                     TMS, in order                TDI on shift cycles   Cycles  Total  Update
=======================  ===========================  ====================  ======  =====  ======
to Run-Test/Idle         0                            none                  1       1      none
BIST instruction         1 1 0 0, 0 0 0 1, 1 0        1 1 0 0               10      11     10.5
request                  1 0 0, 211 x 0 then 1, 1 0   1, then 211 x 0       217     228    227.5
first poll               as the request               212 x 0               217     445    444.5
second poll and result   as the request               212 x 0               217     662    661.5
=======================  ===========================  ====================  ======  =====  ======

During the instruction scan ``tdo`` shows 1 0 0 0. The BIST instruction takes
effect 10.5 TCK cycles after Test-Logic-Reset and the request 227.5 cycles
after it, each at the falling edge in its Update state. Both are half a cycle
earlier than in release 1.0, which updated at the rising edge that ends the
row. The first poll captures 3.5 TCK cycles (70 core cycles) after the request
takes effect and reads all done at 0. The second captures 220.5 TCK cycles
(4,410 core cycles) after it, reads all done at 1, and shifts out all 21
results. Each poll writes the request bit back to 0, which leaves
``bist_mode`` set (section Leaving BIST). From Test-Logic-Reset the sequence
takes 662 TCK cycles, 13.24 us at 50 MHz, or 13,240 core cycles. A tester
that reaches Test-Logic-Reset through TMS adds the cycles in which it holds
TMS at 1, five or more.

The netlist BIST run of release 1.1 (``make bist-netlist``, on the ECO'd top
and the 1.0 partition of run 20, with good macro models) followed this
sequence. It read the ID register 0x1DE0_0101 and the IDCODE 0x21DE_0001, all
done at 0 in the first poll, and in the second all 21 macros done and
passing, between 60 and 4,400 core cycles after the request. The runs with
the delays of both routed levels annotated at the slow and at the fast
corner (``make bist-netlist-timed-SS bist-netlist-timed-FF``, core clock at
1.0 GHz) gave the same counts. Release 1.0's netlists (run 19), whose request
took effect at the rising edge, 10 core cycles later, gave the same polls.

A tester can also wait in Run-Test/Idle and poll once. The testbench's BIST
run (``make bench``, seed 7) requests BIST while traffic is still arriving,
waits until 9,000 core cycles after the request scan began, and reads all
done and the results in its first poll, which ends 13,360 core cycles after
the request scan began.


Test mode for scan
==================

Scan needs ``test_mode`` at 1, which only the TEST_MODE register sets:

#. From Run-Test/Idle, load the TEST_MODE instruction (TDI 0 1 0 0 on the
   four shift cycles, 10 TCK cycles).
#. With the core clock held, scan the TEST_MODE register with TDI at 1 (TMS
   1 0 0 1 1 0, 6 TCK cycles). ``test_mode`` rises at the falling edge in
   Update-DR, 16.5 TCK cycles after Test-Logic-Reset and half a cycle
   earlier than in release 1.0. The scan ends in Run-Test/Idle 17 TCK cycles
   after Test-Logic-Reset.
#. A second scan with TDI at 1 reads back 1 and keeps it, if a check is
   wanted.
#. Leave the TAP in Run-Test/Idle, start the core clock at least one TCK
   cycle after ``test_mode`` rises, raise ``scan_en`` and shift at 200 MHz.

The TAP, its test-mode flop and the reset synchronizers are on no scan chain,
so the TAP holds ``test_mode`` through shift and capture. TCK may stop, as it
does in the netlist scan-shift run (``make scan-shift``). While TCK runs, TMS
must stay at 0, because five edges with TMS at 1 reach Test-Logic-Reset,
which clears ``test_mode`` at the falling edge that follows. ``trst_n`` must stay high for
the same reason.

Test mode is left by scanning the TEST_MODE register with TDI at 0, or by
Test-Logic-Reset through TMS or ``trst_n``, again with the core clock held.
Shift leaves pattern data in the core and register flops, so the core and
register domains are reset before functional use or BIST.


Leaving BIST
============

Once set, ``bist_mode`` stays set until a core reset. It holds every
partition's ``rxP_active`` low, and register accesses to a partition, the
key table or the event log complete with ``reg_err``, as *ide_rx interface*,
section Where requests meet, states. STATUS[1] shows ``bist_mode`` to
software.

BIST is left only through a core reset (``rst_core_n`` low for at least 8
``clk_core`` cycles). The request bit must be 0 before that reset ends,
or BIST starts again after it. A poll scan as above, Test-Logic-Reset or
``trst_n`` clears it. The core reset clears ``bist_mode``, the results and
all done. The partitions raise ``rxP_active`` 160 to 170 core cycles after
the reset ends.

A core reset does not reset the memories. March C- writes the background
into every bit and ends with a read pass over zeros, so a complete run
leaves a good macro all 0, while a run cut short by a core reset, or a
faulty macro, leaves other data. The memory contents are therefore taken as
undefined after BIST. Software reloads the key table, the stream
configuration and the replay state, and every stream stays insecure until its
configuration is written again.
