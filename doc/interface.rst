=================
ide_rx interface
=================

ide_rx meets five neighbours. The link layer of each port sits on the south
edge and the switch core on the north, the crypto cluster on the west, and the
host's register port and the tester on the east. Signals are active high
unless the name ends in ``_n``. Every transfer happens on a rising edge of its
clock, except that ``tdo`` changes on the falling edge of TCK. What a reset
does at each port is given in *ide_rx specification*, section Resets. This is
the interface of release 1.2. It differs from release 1.0 in the TAP and the
identifiers (section TAP), as release 1.1 did, and in two rules: a re-key
whose waited-for group of its stream fails (STREAM_CFG in section Register
map), and a core-domain access that the core side had answered before a core
reset (section Where requests meet).


Top ports
=========

P stands for 0 to 3, and a width applies to each port named in its row. The
budget, in ns, is the outside's share of the cycle, as an input delay or an
output delay at the port, with a minimum of 0. In shift mode
every ``rx``, ``sw`` and ``cx_`` port has a budget of 2 ns on the shift clock.

==================================================  ===  =====  ================  ========================  ======
Port                                                Dir  Width  Clock             Side                      Budget
==================================================  ===  =====  ================  ========================  ======
``clk_core``                                        in   1                        south, mid-strip
``rst_core_n``                                      in   1      asynchronous      south, mid-strip
``clk_reg``                                         in   1                        east
``rst_reg_n``                                       in   1      asynchronous      east
``rxP_valid``, ``rxP_sop``, ``rxP_eop``             in   1      ``clk_core``      south, below partition P  0.4
``rxP_data``                                        in   64     ``clk_core``      south, below partition P  0.4
``rxP_credit``, ``rxP_active``                      out  1      ``clk_core``      south, below partition P  0.4
``swP_valid``, ``swP_sop``, ``swP_eop``             out  1      ``clk_core``      north, above partition P  0.5
``swP_data``                                        out  64     ``clk_core``      north, above partition P  0.5
``swP_ready``                                       in   1      ``clk_core``      north, above partition P  0.5
``cx_req_valid``                                    out  1      ``clk_core``      west                      0.55
``cx_req_tag``, ``cx_req_slot``                     out  8      ``clk_core``      west                      0.55
``cx_req_stream``                                   out  6      ``clk_core``      west                      0.55
``cx_req_substream``                                out  2      ``clk_core``      west                      0.55
``cx_req_counter``                                  out  64     ``clk_core``      west                      0.55
``cx_req_ready``                                    in   1      ``clk_core``      west                      0.55
``cx_rsp_valid``                                    in   1      ``clk_core``      west                      0.55
``cx_rsp_tag``                                      in   8      ``clk_core``      west                      0.55
``cx_rsp_mask``                                     in   128    ``clk_core``      west                      0.55
``reg_req``, ``reg_we``                             in   1      ``clk_reg``       east                      2.0
``reg_addr``                                        in   16     ``clk_reg``       east                      2.0
``reg_wdata``                                       in   32     ``clk_reg``       east                      2.0
``reg_ack``, ``reg_err``                            out  1      ``clk_reg``       east                      2.0
``reg_rdata``                                       out  32     ``clk_reg``       east                      2.0
``scan_en``                                         in   1      shift clock       east                      2.0
``scan_in``                                         in   32     shift clock       east                      2.0
``scan_out``                                        out  32     shift clock       east                      2.0
``tck``                                             in   1                        east
``trst_n``                                          in   1      asynchronous      east
``tms``, ``tdi``                                    in   1      ``tck`` rising    east                      8.0
``tdo``                                             out  1      ``tck`` falling   east                      8.0
==================================================  ===  =====  ================  ========================  ======

The shift clock is ``clk_core`` and ``clk_reg`` driven together at 200 MHz.
``test_mode`` is not a port, because it comes from the TAP.


Receive port
============

A beat is taken on each ``clk_core`` edge at which ``rxP_valid`` is high.
``rxP_sop`` and ``rxP_eop`` mean something only with ``rxP_valid``.

====================  ===================================================
Beat                  ``rxP_data``
====================  ===================================================
0 (``rxP_sop``)       [5:0] stream, [7:6] sub-stream (0 to 2),
                      [8] last in group, [63:9] reserved, ignored
1                     counter[63:0]
2 to n-1              TLP header and payload, stored and hashed
MAC beat A            MAC[63:0], only in the last TLP of a group
MAC beat B            [31:0] MAC[95:64], [63:32] ignored, with ``rxP_eop``
====================  ===================================================

Credits follow these rules:

* A one-cycle pulse on ``rxP_credit`` is one credit.
* The link layer sends a beat only when it holds a credit, and never holds
  more than 32.
* While ``rxP_active`` is low, the block returns no credit and discards any
  beat, and the link layer sets its count to 0.
* When ``rxP_active`` rises, the block returns 32 credits, one a cycle. After
  that it returns one credit for each beat it has taken in, at most one a
  cycle, as its storage allows.
* A beat past a group bound is not stored, and its credit returns at once.


Switch-core port
================

A beat passes on each ``clk_core`` edge at which ``swP_valid`` and
``swP_ready`` are both high. While ``swP_valid`` is high and ``swP_ready`` is
low, ``swP_data``, ``swP_sop`` and ``swP_eop`` hold. ``swP_valid`` falls
without a transfer only at a core reset, and a TLP cut off that way has no
``swP_eop``. A beat is a stored beat of a released TLP, with ``swP_sop`` on
its first and ``swP_eop`` on its last stored beat. A TLP has at least two.


Crypto-cluster port
===================

A request passes on each ``clk_core`` edge at which ``cx_req_valid`` and
``cx_req_ready`` are both high, and its fields hold until then.

=======================  ===============================================
Field                    Content
=======================  ===============================================
``cx_req_tag[7:6]``      port, 0 to 3
``cx_req_tag[5:0]``      the port's sequence number, from 0 after reset
``cx_req_slot``          key slot of the group, the one used for H
``cx_req_stream``        stream of the group
``cx_req_substream``     sub-stream of the group, 0 to 2
``cx_req_counter``       counter of the group's first TLP
=======================  ===============================================

A return is a one-cycle pulse on ``cx_rsp_valid`` with ``cx_rsp_tag`` and
``cx_rsp_mask``. There is no ready, and the block takes a return in every
cycle. Only ``cx_rsp_mask[127:32]`` is used, and ``cx_rsp_mask[31:0]`` is
read by nothing. The cluster accepts each request within 8 cycles of its
presentation and returns its mask within 128 cycles of acceptance, in any
order. A return whose tag is not outstanding is discarded. Line rate needs
``cx_req_ready`` high whenever a request is presented, and returns within 64
cycles of acceptance. With later acceptance, up to the 8-cycle bound, or later
returns, up to the 128-cycle bound, the block stays correct but withholds
credits and falls below line rate.


Register port
=============

An access is a four-phase handshake on ``clk_reg``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack``, with ``reg_err`` and, for a read,
   ``reg_rdata`` valid while ``reg_ack`` is high.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The next access may start once ``reg_ack`` is
   low.

``reg_rdata`` is 0 on a write and on an error. An access completes within 32
``clk_reg`` cycles. It completes with ``reg_err`` and no effect when its
address is undefined or not a multiple of 4, when it reads a write-only or
writes a read-only register, when it reaches the core domain in reset, when it
reaches a port, the key table or the event log during BIST, or when it is a
second re-key of a port while one is pending.


Register map
============

Port p (0 to 3) has a window at 0x2000 * (p + 1), that is 0x2000, 0x4000,
0x6000 and 0x8000. Addresses not listed are undefined.

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 8 14 28

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - register
     - 0x1DE0_0101
     - block identifier, with the revision in [7:0]
   * - 0x0004
     - STATUS
     - RO
     - register
     - follows the core domain
     - [0] core domain out of reset, [1] ``bist_mode``
   * - 0x0010, 0x0014, 0x0018, 0x001C
     - KEY_DATA0 to KEY_DATA3
     - RW
     - register
     - 0x0 (``rst_reg_n``)
     - staged subkey, KEY_DATA0 = H[31:0] up to KEY_DATA3 = H[127:96]
   * - 0x0020
     - KEY_COMMIT
     - WO
     - core
     -
     - [7:0] slot
   * - 0x0030
     - EVT_STATUS
     - RO
     - core
     - 0x0 (``rst_core_n``)
     - [8:0] unread entries, [31:16] overflow count
   * - 0x0034
     - EVT_LO
     - RO, pops
     - core
     -
     - oldest entry [31:0]
   * - 0x0038
     - EVT_HI
     - RO
     - core
     - 0x0 (``rst_core_n``)
     - held entry [63:32]
   * - window + 4 * s
     - STREAM_CFG p, s
     - RW
     - core
     - undefined
     - configuration of stream s (0 to 63)
   * - window + 0x100
     - INSECURE_LO p
     - RO
     - core
     - 0xFFFF_FFFF
     - insecure flags of streams 31 to 0
   * - window + 0x104
     - INSECURE_HI p
     - RO
     - core
     - 0xFFFF_FFFF
     - insecure flags of streams 63 to 32
   * - window + 0x1000 + 16 * i + 4 * w
     - REPLAY p, i, w
     - RW
     - core
     - undefined
     - word w (0 to 3) of the replay state of index i (0 to 255)

Bits not listed read as 0 and are ignored on a write.

STATUS
  [0] falls as soon as ``rst_core_n`` falls and rises within four ``clk_reg``
  cycles after the core domain leaves reset. [1] is ``bist_mode`` through a
  two-flop synchronizer.

KEY_DATA0 to KEY_DATA3 and KEY_COMMIT
  A write of KEY_COMMIT writes all 128 staged bits into the slot in one
  cycle. It is acknowledged after the write. KEY_DATA keeps its value, so one
  subkey can be committed to several slots.

EVT_STATUS, EVT_LO and EVT_HI
  A read of EVT_LO removes the oldest entry from the log, places it in a
  holding register and returns bits 31:0. EVT_HI returns bits 63:32 of the
  holding register and removes nothing, so read EVT_LO first and then EVT_HI.
  EVT_LO with an empty log completes with ``reg_err`` and leaves the holding
  register as it was. The entry count runs from 0 to 256. The overflow count
  saturates at 0xFFFF and is cleared only by a core reset.

STREAM_CFG p, s
  [0] enable, [8:1] key slot, [20:9] stored and read back without effect. A
  write is a re-key of the stream. It is acknowledged once the macro is
  written, and the stream's insecure flag clears later, once every group that
  had begun arriving before the write has left the release buffer and none of
  them of this stream failed.

INSECURE_LO p and INSECURE_HI p
  Bit s is set while stream s is insecure. A core reset sets all of them.

REPLAY p, i, w
  Index i is {stream, sub-stream}, so i = 4 * stream + sub-stream. Word 0 is
  bitmap[31:0], word 1 bitmap[63:32], word 2 hw[31:0] and word 3 hw[63:32].
  Writes of words 0 to 2 go to staging registers in the partition, which all
  indices share and a core reset clears. A write of word 3 commits the staged
  words and its own into the index, all 128 bits at once. Every read reads the
  macro. Software writes an index only while its stream is disabled and no
  TLP of that stream is in flight in the port.

A port's window reaches the partition as ``cfg_req_addr``, which is bits 12:2
of the byte offset within the window.


Event word
==========

=========  ===================================================
Bits       Content
=========  ===================================================
[63:60]    type
[59:58]    port
[57:52]    stream
[51:50]    sub-stream
[49:48]    0
[47:0]     counter[47:0] of the TLP, or of a group's first TLP
=========  ===================================================

====  ======================  =====================================
Type  Name                    Dropped
====  ======================  =====================================
1     DUPLICATE               the TLP
2     TOO_OLD                 the TLP
3     TAG_MISMATCH            the group
4     GROUP_BOUND             the group
5     GROUP_INCONSISTENT      the group
6     STREAM_DISABLED         the group
7     MALFORMED               the group
8     INSECURE                the group
====  ======================  =====================================

Fields that never arrived read as 0. Types 0 and 9 to 15 are not used.


TAP
===

The instruction register is 4 bits. It resets to IDCODE and captures 0001.

=============  ======================  ===============  ==========================================
Instruction    Code                    Data register    Capture and update
=============  ======================  ===============  ==========================================
IDCODE         0001                    32 bits          captures the IDCODE
TEST_MODE      0010                    1 bit            captures and updates ``test_mode``
BIST           0011                    212 bits         captures results, updates the request bit
BYPASS         1111 and all others     1 bit            captures 0
=============  ======================  ===============  ==========================================

Data registers shift from TDI toward TDO, bit 0 first out. The IDCODE is
0x21DE_0001:

=========  ==============  ========
Bits       Field           Value
=========  ==============  ========
[31:28]    version         0x2
[27:12]    part number     0x1DE0
[11:1]     manufacturer    0x000
[0]        fixed           1
=========  ==============  ========

The instruction register, the TEST_MODE register and the BIST request bit
change on the falling edge of TCK, as IEEE 1149.1 has it:

===================  ==========================  ===============================================
Register             New value                   Takes effect
===================  ==========================  ===============================================
instruction          shifted in, or IDCODE       falling TCK edge in Update-IR, or in
                                                 Test-Logic-Reset
``test_mode``        bit 0 of TEST_MODE, or 0    falling TCK edge in Update-DR with TEST_MODE
                                                 selected, or in Test-Logic-Reset
BIST request bit     bit 0 of BIST, or 0         falling TCK edge in Update-DR with BIST
                                                 selected, or in Test-Logic-Reset. A rise sets
                                                 ``bist_mode`` at the third core edge after it
all three            reset values                at once while ``trst_n`` is low
===================  ==========================  ===============================================

A new instruction selects its data register from the next Capture-DR on,
which comes at least two rising edges after the update. ``tdo`` is 0 outside
Shift-IR and Shift-DR. A register keeps its old value until its falling edge
and shows the new one before the next rising edge.

Release 1.0 differed in three points. These registers took effect half a TCK
period later, at the rising edge that leaves Update-IR or Update-DR or the
first rising edge in Test-Logic-Reset. Its IDCODE was 0x11DE_0001 (version
0x1), and its ID register read 0x1DE0_0100.

The BIST register holds:

=====================  ================================================
Bits                   Content
=====================  ================================================
0                      request, captured and written at Update-DR
1                      all done, captured and ignored on update
2 + 10k                done of macro k
3 + 10k                fail of macro k
4 + 10k to 11 + 10k    first failing address of macro k, [7:0]
=====================  ================================================

The macros are numbered k = 0 to 20:

====  ===================================================
k     Macro
====  ===================================================
4p    partition p, replay state, 256x128
4p+1  partition p, release buffer even, 256x64
4p+2  partition p, release buffer odd, 256x64
4p+3  partition p, stream configuration, 64x21
16    key table bank 0, low half, 128x64
17    key table bank 0, high half, 128x64
18    key table bank 1, low half, 128x64
19    key table bank 1, high half, 128x64
20    event log, 256x64
====  ===================================================

The macro fields capture 0 until all done is set, and then stay static until
a core reset. A failing address is zero-extended for macros shallower than
256 words, and is 0 when the macro did not fail.


Partition pins
==============

A partition has these pins. All but ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``bist_mode`` and ``sw_ready`` are registered at the partition's
edge. ``sw_ready`` acts on the held output beat in its own cycle, so it is not
registered. The
inner edge is east in the partition's own orientation and faces the
mid-strip. Every ``_valid`` is a one-cycle pulse with its data, and no link
has a ready, because each receiver is sized for what can arrive.

=========================================  ===  =====  =====  ====================================================
Pin                                        Dir  Width  Edge   Meaning
=========================================  ===  =====  =====  ====================================================
``clk``, ``rst_n``                         in   1      inner  core clock, registered core reset from the top
``test_mode``, ``scan_en``, ``bist_mode``  in   1      inner  static controls, each through a named buffer
``scan_in``                                in   8      inner  inputs of the partition's 8 chain segments
``scan_out``                               out  8      inner  outputs of the 8 chain segments
``rx_valid``, ``rx_sop``, ``rx_eop``       in   1      south  receive beat qualifier and framing
``rx_data``                                in   64     south  receive beat
``rx_credit``, ``rx_active``               out  1      south  credit pulse, port active
``sw_valid``, ``sw_sop``, ``sw_eop``       out  1      north  switch-core beat qualifier and framing
``sw_data``                                out  64     north  switch-core beat
``sw_ready``                               in   1      north  switch core ready
``key_req_valid``                          out  1      inner  key lookup, at most two outstanding
``key_req_slot``                           out  8      inner  its key slot
``key_rsp_valid``                          in   1      inner  H returned, within 6 cycles without contention
``key_rsp_key``                            in   128    inner  H
``mask_req_valid``                         out  1      inner  mask request, at most 32 outstanding
``mask_req_seq``                           out  6      inner  sequence number, from 0 after reset
``mask_req_slot``                          out  8      inner  key slot
``mask_req_stream``                        out  6      inner  stream
``mask_req_substream``                     out  2      inner  sub-stream
``mask_req_counter``                       out  64     inner  first counter of the group
``mask_rsp_valid``                         in   1      inner  mask return
``mask_rsp_seq``                           in   6      inner  sequence number of the return
``mask_rsp_mask``                          in   96     inner  ``cx_rsp_mask[127:32]``
``mask_req_taken``                         in   1      inner  a request of the port left its queue in the top,
                                                              from a single top flop
``evt_valid``                              out  1      inner  event
``evt_data``                               out  64     inner  event word, with the port field filled in by the top
``cfg_req_valid``, ``cfg_req_we``          in   1      inner  register access crossed into the core domain
``cfg_req_addr``                           in   11     inner  word address within the port's window
``cfg_req_wdata``                          in   32     inner  write data
``cfg_rsp_valid``, ``cfg_rsp_err``         out  1      inner  completion of the access, error
``cfg_rsp_rdata``                          out  32     inner  read data
``bist_start``                             in   1      inner  start pulse
``bist_idle``, ``bist_done``               out  1      inner  drained in BIST, all four macros done
``bist_fail``                              out  4      inner  fail flag of each macro
``bist_fail_addr``                         out  32     inner  first failing address, 8 bits for each macro
=========================================  ===  =====  =====  ====================================================

A key lookup is counted from the cycle ``key_req_valid`` leaves the
partition's register to the cycle ``key_rsp_valid`` arrives in it. A partition
may have two lookups outstanding, and the top answers them in the order of the
requests.

A group is opened toward the crypto side at its fourth beat, once its first
TLP has brought its counter, and its key
lookup and mask request follow from there. The top queues at most 8 mask
requests of each port, and pulses
``mask_req_taken`` once for each request that leaves the port's queue. The
partition counts a request from the cycle it sends it until the pulse for it
has passed the partition's input register, and sends a request only while
fewer than 8 are counted. The count is therefore never below what the queue
holds, and the queue never overflows. A request that cannot go waits in a
4-entry hold queue in the partition.

The ``bist_fail`` bits and the bytes of ``bist_fail_addr`` follow the order of
the partition's macros in the TAP section, from bit 0 and byte 0 for the
replay state. A configuration access carries one register access at a time, and its
completion comes back as one ``cfg_rsp_valid`` pulse.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Resource
     - Requests that meet
     - Outcome
   * - replay state
     - Two TLPs of one index, whatever their spacing.
     - The later one is checked against the state after the earlier one.
   * -
     - A write-back and a pipeline read in one cycle.
     - The read goes first, and the write-back follows in the next cycle. A
       read of its index in between takes the waiting state.
   * -
     - A pipeline read or write and a register access in one cycle.
     - The pipeline goes first, and the register access takes the next free
       cycle. After waiting 16 cycles it holds the port's credits back until
       it gets one.
   * -
     - A register write of an index and a TLP of that index in flight.
     - The order is free, also for a disabled stream, and a write-back that
       lands later overwrites the register write. Software writes the state
       only of a disabled stream with no TLP of it in flight.
   * -
     - A register read and a pipeline update of one index.
     - The order is free. The read returns the word before or after the
       update.
   * -
     - Staging writes for different indices.
     - One set of staging words is shared, and word 3 commits whatever was
       staged last.
   * - stream configuration
     - A beat-0 read and a register write of one stream in one cycle.
     - The pipeline reads the old word, and the write follows.
   * -
     - A register read and a pipeline read.
     - The pipeline goes first.
   * - insecure flags
     - A pending re-key and the failure of a group of its stream that it
       waits for.
     - The flag stays set, and the re-key ends once its last group has left.
   * -
     - A second configuration write on a port while a re-key is pending.
     - It completes with ``reg_err`` and changes nothing.
   * -
     - A pending re-key and the release of a group that it waits for.
     - The group counts as left once the switch core has taken its last
       beat. Until then the head decides no further group.
   * -
     - A register read of INSECURE and a flag change in one cycle.
     - The read returns the flags before the change.
   * - key table
     - A commit and a lookup of the same slot in one cycle.
     - The lookup waits one cycle and returns the new key.
   * -
     - A commit and a lookup of another slot.
     - Both proceed.
   * -
     - Lookups of several ports to one bank in one cycle.
     - They are served round robin. Lookups to the two banks proceed
       together.
   * -
     - Two lookups of one port.
     - They are answered in the order of the requests, also when they go to
       different banks.
   * - event log
     - Events of several ports in one cycle.
     - One is written a cycle, taking the ports in turn. Each port's order is
       kept, and the order across ports is free.
   * -
     - A pop and a log write in one cycle.
     - The pop goes first and sees only entries written before its cycle.
       The event waits in its queue.
   * -
     - An event with the log full or its queue full.
     - The event is lost and the overflow count goes up.
   * - mask queue
     - Requests of several ports.
     - They are presented round robin, and each port's order is kept.
   * -
     - A request of a port that has 8 requests counted as not yet taken.
     - The partition holds it until a ``mask_req_taken`` pulse arrives, and
       withholds credits while requests wait.
   * -
     - Returns.
     - They are taken in any order, one a cycle. A return whose tag is not
       outstanding is discarded.
   * - register crossing
     - Accesses from the host.
     - One is in flight at a time, by the four-phase handshake.
   * -
     - A core-domain access and a core reset that overlaps its crossing.
     - An access that the core side has not answered when ``rst_core_n``
       falls completes with ``reg_err``, and a write may or may not have
       taken effect. One that it had answered may still complete normally
       within two ``clk_reg`` cycles of the fall, a read with its answer
       from before the reset. A write that is acknowledged has always
       landed.
   * -
     - A request seen by the core side in its first 3 cycles after a core
       reset.
     - It is answered with ``reg_err`` and not carried out.
   * -
     - An access and a register reset.
     - The access is abandoned without an acknowledge. It may or may not
       have taken effect, and a pop of the event log then loses its entry.
   * - macros in BIST
     - Traffic, lookups and register accesses.
     - BIST owns every macro port once the port has drained. Register
       accesses to a partition, the key table or the event log complete
       with ``reg_err`` at once.
