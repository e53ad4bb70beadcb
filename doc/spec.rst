=====================
ide_rx specification
=====================

ide_rx is the receive side of the integrity and replay-window check for four
x4 ports of a chiplet switch bridge. Each port takes one 64-bit beat per cycle
at 1.0 GHz from the die-to-die link layer. The block checks the counter of
each TLP against its sub-stream's replay window and folds the protected bytes
of each MAC group into a GHASH. Once the crypto cluster has returned the
group's mask, it compares the tag with the group's 96-bit MAC. A group that
passes is released to the switch core, and anything else is dropped and logged.

The block is built in ASAP7 as four identical hardened port partitions and a
top level that holds the shared logic and all test access. Ports, register
fields and TAP registers are listed in *ide_rx interface*, and the findings of
the design review in *ide_rx design review*. This is the specification of
release 1.2. It differs from release 1.0 in the TAP's update edge and the
identifiers, as release 1.1 did, and in two rules of the function (section
Releases).


Levels and data flow
====================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (synthesis)
     - Macros
   * - partition
     - ``ide_rx_port``
     - ``u_port0`` to ``u_port3``, west to east
     - about 62,000 each
     - ``fakeram_256x128`` (replay state), two ``fakeram_256x64`` (release
       buffer), ``fakeram7_64x21`` (stream configuration)
   * - top
     - ``ide_rx``
     - 1
     - about 15,400 of its own
     - four ``fakeregfile_128x64`` (key table), one ``fakeram_256x64``
       (event log)

That makes about 263,000 cells and 21 macros. The plan estimated 26,000
cells for a partition and 12,000 for the top's own logic, about 116,000 in
all. The figures above are estimates from synthesis at the first full runs,
the top's after its mask queues were cut to 8 entries, and layout figures
will replace them. About 20,000 of a partition's cells are flops. Its GHASH
array takes about 16,700 cells, the hash queue and the mask table about
14,000 together, and the release buffer's descriptor stores most of the rest.
The excess over the plan is therefore storage, not the multiplier.

Each macro is reached only through a wrapper, which also holds its BIST
collar. Simulation uses the project's own model of each macro type, with the
pins of its LEF and plain overwrite on write, because the installed models OR
each write into the old word (finding R3 of *ide_rx design review*).

A partition handles one port. Its units, in data-flow order, are:

#. ``rx_ingress`` registers the beat and returns credits.
#. ``parser`` marks each beat as header, counter, stored or MAC, and checks
   the framing and the group rules.
#. ``stream_cfg`` reads the stream's configuration at beat 0 and keeps the 64
   insecure flags.
#. ``replay_check`` reads and updates the sub-stream's replay state at beat 1.
#. ``key_fetch`` gets the hash subkey H of the group's key slot from the top,
   with up to two lookups in flight.
#. ``hash_queue`` pairs the stored beats into 16-byte blocks and holds them
   until the group's H is there.
#. ``ghash`` folds the blocks of the group, one every two cycles.
#. ``tag_check`` sends the group's mask request, holds the returned masks and
   compares each finished tag with its MAC.
#. ``release_buf`` stores the released beats and TLP descriptors in arrival
   order and decides each group at the head.
#. ``sw_egress`` drives the switch-core port.
#. ``port_link`` registers the key, mask, event, configuration and BIST links
   at the partition pins.
#. ``port_bist`` runs March C- on the partition's four macros.

The top holds the key table, the mask arbiter toward the crypto cluster, the
event log, the register port, the BIST controller, the TAP, the reset
synchronizers and its own scan segments.


Clocks and modes
================

========  ====================================  =======================  ==================================================
Clock     Port                                  Period                   Domain
========  ====================================  =======================  ==================================================
core      ``clk_core`` (partition pin ``clk``)  1.0 ns, 5.0 ns in shift  four partitions, key table, event log, mask
                                                                         arbiter, BIST controller
register  ``clk_reg``                           5.0 ns                   register port and its side of the register
                                                                         crossing
test      ``tck``                               20.0 ns                  TAP controller and its data registers
========  ====================================  =======================  ==================================================

The three clocks are asynchronous to each other in every mode but shift. In
shift the tester drives ``clk_core`` and ``clk_reg`` from one 200 MHz source,
so the constraints time them together, and lockup latches make the chain
crossings between them safe. Timing must close at SS, 0.63 V and 100 C with 5%
OCV, and hold also at FF, with 30 ps of setup and 10 ps of hold uncertainty.
Skew across the hierarchy is at most 100 ps.

=======  =============  ===========  =============  =============================================
Mode     ``test_mode``  ``scan_en``  ``bist_mode``  Clocks (ns)
=======  =============  ===========  =============  =============================================
func     0              0            0              core 1.0, register 5.0, tck 20
shift    1              1            0              core and register 5.0 from one source, tck 20
capture  1              0            0              core 1.0, register 5.0, tck 20
bist     0              0            1              core 1.0, register 5.0, tck 20
tap      free           0            free           core 1.0, register 5.0, tck 20
=======  =============  ===========  =============  =============================================

``test_mode`` comes from the TAP's TEST_MODE register and ``bist_mode`` from a
core-domain register in the BIST controller. Each reaches the logic through a
named buffer, ``u_test_mode_buf`` and ``u_bist_mode_buf``, in the top and in
each partition, and the constraints of a mode hold the output pin of that
buffer by case analysis. ``scan_en`` is a top port and is held the same way.
In tap mode ``test_mode`` and ``bist_mode`` are left free, because the TAP is
changing them. The partitions have the first four modes.

The partitions act on ``bist_mode`` in the core cycle after it rises, and only
the top's tap mode times that cycle, through the partition's netlist in flat
timing. The partition's four modes hold ``bist_mode`` and leave its paths
untimed, so the partition's layout adds a fifth mode, ``bist_entry``, that
times only the paths from its ``bist_mode`` pin, with 400 ps of the cycle left
to the top: the top's own bound of 300 ps after its ``bist_mode`` buffer, the
register and that buffer (about 85 ps), and some clock skew between the levels.
``bist_entry`` is a layout mode and not a sign-off mode.

Signals cross between the domains only at these places:

======================================  ================  ==================================================
Crossing                                From, to          How
======================================  ================  ==================================================
register access                         register to core  request and acknowledge levels, each through two
                                                          flops, with address and data held stable
core reset seen by the register domain  core to register  a flag cleared asynchronously by ``rst_core_n``
                                                          and released through two flops
``bist_mode`` in STATUS                 core to register  two flops
BIST request                            test to core      two flops
BIST all done                           core to test      two flops, and the result fields are static once
                                                          done is set
``test_mode``                           test to core      held static. It changes only at a falling TCK
                                                          edge in Update-DR or Test-Logic-Reset, or on
                                                          ``trst_n``, and a test starts its core cycles
                                                          at least one TCK cycle later
======================================  ================  ==================================================


Resets
======

There is one reset for each clock: ``rst_core_n``, ``rst_reg_n`` and
``trst_n``, all active low. The first two are asserted asynchronously and
released through a two-flop synchronizer in their own domain. Everything past
the synchronizer uses a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset. Each partition's ``rst_n`` pin is driven by a top flop
that holds a registered copy of the synchronized core reset. In test mode the
synchronizers pass the reset input straight through, so the tester controls
it directly.

The TAP is the exception. IEEE 1149.1 requires ``trst_n`` to force
Test-Logic-Reset without TCK, so the TAP controller, its instruction register,
the test-mode register and the BIST request bit use flops with an asynchronous
clear on ``trst_n``. They are on no scan chain.

Memories are never reset. The replay state, stream configuration and key table
keep their contents through a core reset, and are undefined after power-up and
after BIST.

Minimum lengths
---------------

==============  =========================================
Reset           Minimum length
==============  =========================================
``rst_core_n``  8 ``clk_core`` cycles, on a running clock
``rst_reg_n``   4 ``clk_reg`` cycles, on a running clock
``trst_n``      10 ns, with or without TCK
==============  =========================================

A core reset reaches all core-domain flops within three ``clk_core`` edges of
``rst_core_n`` falling. The synchronizer's output falls at once, the top's
flops and the partition's registered reset take it at the first edge, and the
partition's flops at the second. The third edge is margin for an input that
falls close to an edge. Eight cycles hold the reset for more than twice that,
and together with the two-edge release each flop sees at least eight edges in
reset. The crossings out of the core domain need no more, because the register
domain's view of the core reset is set asynchronously and the TCK domain only
reads results that the reset clears.

The register domain must leave its reset with the register crossing idle. When
``rst_reg_n`` falls, the request toward the core domain falls at the first
``clk_reg`` edge (5 ns). The core domain sees that after its two synchronizer
stages and drops its acknowledge one edge later (3 ns at most), and the
register domain's two stages see the acknowledge fall within two more
``clk_reg`` edges (10 ns). That is 18 ns, inside four ``clk_reg`` cycles
(20 ns), and the two-edge release of the register reset adds 10 ns of margin.

``trst_n`` clears its flops asynchronously, so it needs no TCK edge. 10 ns is
many times the clear pulse of these flops and leaves room for a slow edge from
the board.

A reset of one domain alone
---------------------------

A reset of one domain leaves the other domains running. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seen at
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
     - ``trst_n`` alone
   * - receive ports
     - ``rxP_active`` and ``rxP_credit`` are low by the third ``clk_core``
       edge. Beats that arrive are discarded. ``rxP_active`` rises 160 to 170
       cycles after ``rst_core_n`` rises, and 32 credits follow.
     - No effect.
     - No effect.
   * - switch-core ports
     - ``swP_valid`` is low by the third edge. A TLP in delivery is cut off
       without ``swP_eop``, and all stored data is lost.
     - No effect.
     - No effect.
   * - crypto cluster
     - ``cx_req_valid`` is low from the first edge. A request withdrawn that
       way was not accepted. A mask that returns afterwards for a request
       from before the reset is discarded.
     - No effect.
     - No effect.
   * - register port
     - STATUS[0] reads 0. A core-domain access that the core side has not
       answered when ``rst_core_n`` falls, or that starts while STATUS[0] is
       0, completes with ``reg_err``. One that it had answered may still
       complete normally within two ``clk_reg`` cycles of the fall.
       Register-domain registers are served as usual.
     - ``reg_ack`` and ``reg_err`` are low from the first ``clk_reg`` edge.
       An access in progress is abandoned without an acknowledge. KEY_DATA0
       to KEY_DATA3 clear to 0.
     - No effect.
   * - register crossing, core side
     - It returns to idle. A request that it sees in its first 3 cycles
       after the reset was raised before it, so it is answered with
       ``reg_err`` and not carried out.
     - It sees the request fall, finishes any access it had started and
       drops its acknowledge.
     - No effect.
   * - TAP
     - TAP state is kept. BIST results, the all-done bit and ``bist_mode``
       clear.
     - No effect.
     - Test-Logic-Reset at once. IR holds IDCODE, ``test_mode`` and the BIST
       request are 0, ``tdo`` is low.
   * - core logic
     - All state clears. Insecure flags are set, the event log is empty,
       and mask sequence numbers restart at 0.
     - Traffic goes on.
     - Traffic goes on. A BIST run in progress finishes, and its results
       can be read once ``trst_n`` is high again.

A core-domain write that completes with ``reg_err`` because a core reset
overlapped its crossing may or may not have taken effect, and the order of
the two is free. An acknowledged write has always landed. A register reset
abandons the access in progress, which may also have taken effect or not, and
a pop of the event log then loses its entry. Software repeats such an access.

STATUS[0] falls as soon as ``rst_core_n`` falls and rises within four
``clk_reg`` cycles after the core domain's synchronized reset is released.

The three resets may be asserted and released in any order. Together, as at
power-up, each domain behaves as if reset alone and each crossing starts idle.

The first cycle after a reset
-----------------------------

* After ``rst_core_n`` rises, a beat on a receive port is discarded until
  ``rxP_active`` is high, and a returned mask finds nothing outstanding and is
  discarded. A core-domain register access completes with ``reg_err`` until
  STATUS[0] reads 1, and is served normally from then on.
* After ``rst_reg_n`` rises, a request that the host raises in the first
  ``clk_reg`` cycle is held by the four-phase handshake and answered normally
  once the register domain's reset is released.
* After ``trst_n`` rises, IDCODE can be read at once, because the instruction
  register already holds it.


Packet framing
==============

Each TLP is a run of beats with ``rx_sop`` on the first and ``rx_eop`` on the
last. ``rx_valid`` qualifies a beat, and the link layer sends a beat only when
it holds a credit.

============  ======  ======  =========================================================
Beat          Stored  Hashed  Content
============  ======  ======  =========================================================
0 (sop)       no      no      IDE header: [5:0] stream, [7:6] sub-stream (0 to 2),
                              [8] last in group, [63:9] reserved and ignored
1             no      no      counter[63:0]
2 to n-1      yes     yes     TLP header and payload, at least 2 beats
MAC beat A    no      no      MAC[63:0], only in the last TLP of a group
MAC beat B    no      no      {32'h0, MAC[95:64]}, with eop, only in the last TLP of a
                              group
============  ======  ======  =========================================================

The upper 32 bits of MAC beat B are ignored. A minimum TLP is four beats, or
six when it ends a group.

A MAC group is the run of consecutive TLPs of one port up to and including the
TLP with last-in-group set. A group holds at most 8 TLPs and at most 256
stored beats (2 KB). Each TLP of a group must carry the first TLP's stream and
sub-stream, and the counter of its j-th TLP (j from 0) must equal the first
counter plus j, modulo 2^64.

The following make a group fail as a whole, with the event given:

=========================================================================  ==================
Case                                                                       Event
=========================================================================  ==================
a TLP with fewer than 2 stored beats, a sop inside a TLP, or sub-stream 3  MALFORMED
a ninth TLP, or a 257th stored beat                                        GROUP_BOUND
a TLP with another stream or sub-stream, or a counter out of sequence      GROUP_INCONSISTENT
=========================================================================  ==================

A sop always starts a new TLP. A TLP cut short by a sop ends there, and its
group ends with it when its header had last-in-group set. A beat outside any
TLP is discarded, and it fails the group that is open, if there is one, as
MALFORMED. Beats past a group bound are not stored and their credits return at
once. The group still ends at its last-in-group TLP, so the port never waits
for storage that a legal group could not free (finding R8).

The consistency rule closes a hole in the authentication. Only the first TLP's
counter goes to the crypto cluster, and counters are not hashed, so without
the rule a replayed group whose second counter was changed to a fresh value
would match its tag and pass the replay check (case C1). With it, all
counters of a group are bound to the first one, which the mask covers.


Authentication
==============

GHASH and the length block
--------------------------

Multiplication in GF(2^128) follows NIST SP 800-38D, section 6.3. Bit 127 of a
block is its leftmost bit and the coefficient of x^0, and R is 0xE1 followed by
120 zero bits. With Y0 = 0, each block Xi gives Yi = (Y(i-1) xor Xi) * H, where
H is the key-table entry of the group's key slot.

There is no AAD. The data of a group is the stored beats of its TLPs in order.
Each TLP's stored beats are padded with one zero beat when their count is odd,
and consecutive pairs form the blocks, the earlier beat in bits 127:64. A
length block {64'd0, 64 times the group's stored beats} ends the group. The
pad beats are not counted.

For example, a group of two TLPs, the first with stored beats b0, b1 and b2 and
the second with c0 and c1, is hashed as four blocks:

=====  ===========  ==================================
Block  Bits 127:64  Bits 63:0
=====  ===========  ==================================
X1     b0           b1
X2     b2           0 (pad)
X3     c0           c1
X4     0            320 (five stored beats of 64 bits)
=====  ===========  ==================================

A TLP cut short by the end of its group, for example by a group bound, leaves
a half-filled block, and that block is padded with zeros at the group's end as
the TLP's pad. In a group that passes the 256-beat bound, the 256th stored
beat ends the hashed data of its TLP in the same way. A TLP cut short by a sop
while its group goes on is not padded at the cut, because only its eop or the
256-beat bound ends a TLP's hashed data. Its next TLP's first beat then shares
a block with it. That group is MALFORMED anyway and fails whatever its tag,
and the next group starts with a clean block.

The tag is T = GHASH xor mask, where the mask is the 128-bit value that the
crypto cluster returned for the group. The group's MAC matches when T[127:32]
equals MAC[95:0]. The low 32 mask bits are unused. The tag check stores
whichever of mask[127:32] and GHASH[127:32] xor MAC arrives first, and
compares the second with it.

Key slot and mask
-----------------

The key slot is read from the configuration of the group's first TLP. The
front opens the group toward the crypto side at the group's fourth beat, the
last beat before the MAC in the smallest legal group. Its hashed beats wait in
the front until then. A group that ends before its fourth beat is malformed
and is never opened, and so is a group whose first TLP ends before its counter
beat. A run of one-beat groups therefore cannot fill the crypto side.
At the opening, the key fetch looks H up in the top's key table, and the tag
check allocates the group's entry in its mask table and sends the mask request
with the same slot, the stream, the sub-stream and the first counter. H and
the mask therefore always come from one key, even across a re-key (finding
R4). Opening at the fourth beat instead of beat 1 sends a minimum group's mask
request about 2 cycles later.

Each port can have two key lookups in flight, and it holds an H register for
each, so the next group's lookup overlaps the current group's hashing. The
hash queue ahead of the multiplier holds 32 blocks and absorbs the lookup.
When fewer than 24 of its entries are free, the crypto side reports no room
for new groups, and the front stops returning credits. The 24 entries cover
what the link can still send then. That is 32 credits, up to 12 beats inside
the front and 3 cycles until the credits stop, 47 beats in all, and because
each TLP brings two beats that are not hashed they fill at most 24 blocks. The
other 8 entries hold the blocks that wait for a subkey at line rate.

The GHASH multiplier is digit-serial, 128 by DIGIT_WIDTH bits. DIGIT_WIDTH is
64, so a block takes two cycles. The digit step with its accumulate and
reduction cannot be pipelined, because each digit depends on the accumulator,
and at about 0.8 ns at the slow corner in low-threshold cells (estimate) it is
the partition's critical loop. The requirements accept 32 to 64, but
DIGIT_WIDTH stays 64, because at 32 a block takes four cycles and the line
rate falls to half of the 8 bytes per cycle that this specification requires.
A digit width of 32 would also save little. The crypto unit would shrink from
about 31,700 cells to about 23,800 (synthesis estimates), while most of the
partition's cells are storage.


Replay window
=============

Each index {stream[5:0], sub-stream[1:0]} has a 128-bit state in the
256x128 macro, the high-water counter hw in bits 127:64 and a 64-entry bitmap
in bits 63:0. Bitmap bit i set means that counter hw - i was accepted.
Software initializes the entries after power-up and after BIST, and all zeros
is the normal initial state.

A TLP with counter c is checked at beat 1:

* c > hw is accepted. The bitmap becomes 1 when c - hw is 64 or more, and
  (bitmap << (c - hw)) | 1 otherwise, and hw becomes c.
* c <= hw with d = hw - c is TOO_OLD when d is 64 or more, and DUPLICATE when
  bitmap bit d is set. Otherwise it is accepted and bit d is set.

A TLP that reaches beat 1 with a valid sub-stream is always checked and updates
its window, whatever happens to its group. That includes TLPs of a disabled
stream, TLPs past a group bound and TLPs that break group consistency. A rejected TLP is removed from
its group at release with its own event, and the rest of the group is still
judged by its tag. The window is updated when the TLP is checked and is not
rolled back when its group fails. The failed group makes its stream insecure
instead.

Starting from all zeros, the counters 5, 6 and 7 run as follows:

=======  =================  ========  =====================
Counter  Verdict            hw after  Bitmap after
=======  =================  ========  =====================
5        accepted           5         0x1
6        accepted           6         0x3
7        accepted           7         0x7
7        DUPLICATE          7         0x7
3        accepted (d = 4)   7         0x17
100      accepted           100       0x1
36       TOO_OLD (d = 64)   100       0x1
37       accepted (d = 63)  100       0x8000_0000_0000_0001
=======  =================  ========  =====================

The replay macro has a single port. The pipeline reads the state in the cycle
after beat 1 and writes it back 5 cycles after the read, or 6 cycles after it
when a read takes the port in the fifth cycle. A fixed write-back delay does
not work here for any delay of 4 cycles or more. Counter beats are at least 4
cycles apart but may be any number of cycles apart beyond that, so a fixed
write-back meets the read of some later TLP, and the single port leaves
nothing to give way (see *Replay path models*). A write-back that waits one cycle
never meets a second read, because reads are at least two cycles apart.

The next TLP of the same sub-stream can be checked before the write-back has
reached the macro. The read index is therefore compared with the indices of
the updates still in flight, waiting write-backs included, and the newest
matching state replaces the macro's read data. This is the address comparison
that the RC4 unit of *Embedded Implementation of IEEE802.11i Cipher
Algorithms* (section 3.2) uses on its single-port state memory. Each TLP is
thus checked against a state that includes the updates of all TLPs before it
on the port.

A TLP uses at most one read and one write of the macro. With well-formed
traffic a TLP is at least four beats long, so at least two cycles in four are
free, and register accesses use them, with the pipeline first. Malformed TLPs
of two or three beats can take every cycle. A register access that has waited
16 cycles therefore holds the port's credits back until it gets a free cycle,
which happens only in such a flood.

Software writes the replay state of an index only while its stream is
disabled and no TLP of that stream is in flight in the port. Disabling the
stream alone is not enough, because TLPs of a disabled stream are still
checked. If a write meets a TLP of its index between its read and its
write-back, the order is free, and a write-back that lands after the register
write overwrites it.


Stream configuration and re-keying
==================================

Each partition has one 21-bit configuration word for each of its 64 streams,
in the 64x21 macro. Bit 0 enables the stream, bits 8:1 hold its key slot and
bits 20:9 are stored and read back without effect. The pipeline reads the word
at beat 0 of each TLP, and only the register port writes it. A group whose
first TLP's stream is not enabled fails with STREAM_DISABLED.

Beside the macro each partition keeps 64 insecure flags, one for each stream.
They are all set by a core reset, so all streams are insecure until their
configuration is written. A group failure sets its stream's flag.

A register write of a stream's configuration is a re-key. It clears the
stream's flag, but only once every group that had begun arriving before the
write has left the release buffer. A group has begun arriving when its first
TLP's configuration was read in or before the cycle of the write, and it has
left once it was skipped or the switch core has taken its last beat. While a
re-key waits for groups that were decided at the head but not yet delivered,
the head decides no further group, so the next decision sees the flag as the
re-key leaves it. Without the
deferral, groups of the old key queued behind a failed one would be released
as soon as software re-keyed the stream (case C4). A re-key with no such group
in the buffer clears the flag at once. When a group of the re-keyed stream
that it waits for fails, the flag stays set and the re-key is used up, so
software writes the configuration again. A failure on another stream sets only
that stream's flag. Each port takes one re-key at a time,
and a second configuration write while one is pending completes with
``reg_err`` and changes nothing. Software retries it.


Release and events
==================

Release is in arrival order. A group at the head of the release buffer is
released when its tag matched, it has no group error and its stream's insecure
flag is clear at that moment. Its TLPs that failed the replay check are
removed, each with its own DUPLICATE or TOO_OLD event in TLP order. Any other
group is skipped as a whole with one event, and its stream's flag is set.
Because the decision is taken at the head, all groups behind a failed one on
the same stream are caught (finding R2).

When a skipped group has several faults, its event is the first of MALFORMED,
GROUP_BOUND, GROUP_INCONSISTENT, STREAM_DISABLED, TAG_MISMATCH and INSECURE.
INSECURE is used when only the flag was set. A group event carries the first
TLP's stream, sub-stream and counter. Fields that never arrived read as zero.

Released TLPs leave on the switch-core port as their stored beats only, with
``sw_sop`` on the first and ``sw_eop`` on the last, at most one beat per
cycle while ``sw_ready`` is high. Cycles without a beat are free, between
TLPs and inside them. The IDE header, counter and MAC beats are not passed on.
The port is a plain valid and ready handshake, and a beat holds while
``sw_valid`` is high and ``sw_ready`` low. ``sw_ready`` is therefore not
registered at the partition pin. It drives the load of the output register
and the read side of the queue in front of it directly, so that a held beat
moves in the same cycle as the switch core takes it.

Events are produced at the head, in order, at most one per cycle per port. The
top gives each port a 4-entry queue and writes the events into the 256-entry
event log, one a cycle, taking the ports in turn. When the log holds 256
unread entries, or a port's queue is full, the new event is lost and the
16-bit overflow count goes up by one, saturating. Entries are never
overwritten before they are read, so a read is never torn. A register pop has
priority over a log write for the cycle it needs, and the event waits in its
queue.


Credits and line rate
=====================

Credits and rx_active
---------------------

``rxP_active`` is low while the partition is in reset, in BIST, and for 160
cycles after the partition's reset ends. While it is low no credit is
returned, arriving beats are discarded, and the link layer clears its own
credit count. When it rises, the port returns its 32 initial credits one a
cycle, each a one-cycle pulse on ``rxP_credit``. After that it returns one
credit for each beat it has taken in, at most one a cycle, while its stores
can hold everything that the credits then held by the link layer could bring:
buffer beats, TLP descriptors, groups and first counters in the release
buffer, and mask table entries, mask requests and hash blocks on the crypto
side. The link layer never
holds more than 32 credits. A reset of the core domain alone therefore neither
strands nor doubles credits (finding R5).

When the switch core stalls, the port withholds credits as its stores fill,
and nothing is lost (case C2). Malformed traffic can open more TLPs and groups
per beat than legal traffic, and the port then withholds credits sooner.

Crypto quiet period
-------------------

Mask requests carry a 6-bit sequence number that restarts at 0 after a core
reset. Without a pause, a mask requested before a reset could return after it
and be taken for a new group with the same number (case C3). The crypto
cluster returns each mask within 128 cycles of accepting its request, and a
request is accepted at the latest at the first core edge of the reset. The
partition's reset then lasts at least 10 more edges, and ``rxP_active`` stays
low for 160 cycles after it, so the first new request leaves at least 170
cycles after the last old acceptance. All old masks have returned by then, and
the partition, with nothing outstanding, discards it. The 32 cycles over 128
cover the top's mask pipelines with margin.

Line-rate argument
------------------

Each port must take one beat per cycle (8 bytes per cycle) without
withholding a credit, for any legal traffic mix, while ``sw_ready`` is high,
``cx_req_ready`` is high whenever a request is presented, and masks return
within 64 cycles of acceptance. Four ports at line rate present two requests
every three cycles on the one request port, and a request is presented only
once the one before it was accepted, so a cluster that accepts each request N
cycles late takes one every N + 1 cycles. The workload run gives 6.0 bytes per
cycle on its slowest port with ``+cx_accept_delay=1`` and 1.3 with
``+cx_accept_delay=8``. Occasional late acceptance costs nothing, since the
workload run's cluster holds ``cx_req_ready`` low in one cycle of ten at
random and the run reaches 8.0. The contract's 8-cycle bound on acceptance is
therefore a correctness bound.

The hashing keeps pace by construction. A TLP with k stored beats spends k + 2
cycles on the link and at most k + 1 in the multiplier, because its header and
counter beats are not hashed and pay for its pad. A group's length block takes
two cycles, paid for by its two MAC beats.

The stores are sized from two worst legal mixes:

* Mix A is back-to-back one-TLP groups of minimum size, six beats each. Each
  group waits for its mask, which arrives at most about 98 cycles after its
  first beat. That is the fourth beat, where the group is opened, about 3
  cycles out through the top (estimate), 8 to be accepted, 64 to return and
  about 3 back, with the compare and margin on top. About 17 groups are
  waiting at any time.
* Mix B is a group of 256 stored beats followed by minimum TLPs at line rate.
  Its tag must be known within 16 cycles of its last beat, and it drains in
  272 cycles, its 256 beats and the two free cycles that the buffer leaves
  ahead of each of its at most 8 TLPs. Meanwhile, 288 cycles of minimum TLPs
  arrive behind it, at most 68 TLPs in 8-TLP groups (4.25 beats each) or 48
  groups of one TLP (6 beats each). This is the case of finding R1.

On top of what is waiting, each store keeps a reserve for what the link
layer's 32 credits and the beats still on their way into the store could
bring, 40 beats at most. The reserves are set by malformed traffic, which
opens more per beat than legal traffic. One-beat groups open far more groups
per 32 credits than minimum legal groups, a group with a first counter takes
at least two beats and a TLP with stored beats at least three. The mask
table's reserve is smaller, because a group reaches the crypto side only at
its fourth beat, so 40 beats open at most 10 groups there.

=========================  =====  ========  =======  =======  ========
Store                      Mix A  Mix B     Reserve  Needed   Provided
=========================  =====  ========  =======  =======  ========
buffer beats               34     256 + 16  40       312      512
TLP descriptors            17     68 + 1    16       85       96
groups                     17     48 + 1    36       85       88
first counters             17     48 + 1    20       69       72
mask table entries         17     17        10       27       32
=========================  =====  ========  =======  =======  ========

The buffer's 512 beats come from the two 256x64 macros, interleaved by beat
address so that a write and a read can proceed in the same cycle, and the 200
beats over the need are margin. Only stored beats use the buffer, so a 2 KB
group of header-only TLPs counts as its stored beats, not its bytes (finding
R12).

The mask table is the store that sets the line-rate condition. With returns
near the contract's 128 cycles, mix A keeps about 27 groups waiting, and with
the reserve of 10 the table is short of room, so the port withholds credits.
The block stays correct, but it is not at line rate then. A workload run with
returns between 100 and 128 cycles after acceptance gave 7.4 bytes per cycle.

The credit loop, from a beat at ``rxP_data`` back to the link layer and its
next beat, must be shorter than 32 cycles. The block's part is at most 4
cycles while its stores have room.

The workload run offers back-to-back minimum one-TLP groups on all four ports
and prints ``FIGURE port_bytes_per_cycle X``, the lowest port's accepted link
bytes per cycle over the measurement window after warm-up. The goal is at
least 8.0. The mixed run checks the same rate for mix B by assertion, and the
workload run also gives the activity for power.


Crypto cluster
==============

The partition's tag check sends one mask request for each group that is
opened, when it allocates the group's mask table entry at the opening. The
top's mask arbiter queues up to 8 requests for each port, serves the ports in
turn and presents each request on ``cx_req_*`` with the tag {port[1:0], seq[5:0]}. Returns carry
the tag back, and the top routes mask bits 127:32 to the port that
``cx_rsp_tag[7:6]`` names. A return whose tag is not outstanding is
discarded. A partition holds at most 32 outstanding requests, so a 6-bit
sequence number is never reused while outstanding.

The queue in the top is smaller than what a partition may have outstanding,
because a request leaves it as soon as the cluster's side has room, long
before its mask returns. Each partition paces its own requests. The top pulses
the port's ``mask_req_taken`` pin, from a single top flop, for each request
that leaves the port's queue. The partition counts a request as untaken from the cycle it sends it
until that pulse has reached it, which covers the request's way out to the
queue and the pulse's way back, so the count is never below what the queue
holds. It sends only while fewer than 8 are counted, and a request that cannot
go waits in a 4-entry hold queue in the partition's tag check.

The crypto side reports room for at most 12 more groups (8 in the queue and 4
in the hold queue), less the held and untaken requests, and the front returns
a credit only while that room covers every group that the link's credits
could still open. The hold queue therefore never overflows either. At line
rate a group opens every six cycles and a request counts as untaken for about
five (three out to the queue and two back), so about one is counted and the
front sees room for 11 groups. When the cluster is slow to accept, the queue
fills, requests wait in the partition, and the port withholds credits until
the queue drains.

The cluster must keep to this contract:

======================================  ==================================================================
Rule                                    Bound
======================================  ==================================================================
accepting a request (``cx_req_ready``)  within 8 cycles of its presentation
returning its mask                      within 128 cycles of acceptance, in any order, at most one a cycle
back-pressure on returns                none, the block takes every return
line rate                               needs ``cx_req_ready`` high whenever a request is presented, and
                                        returns within 64 cycles of acceptance
======================================  ==================================================================

Between 64 and 128 cycles the block stays correct but may withhold credits, as
section Line-rate argument shows.
A late return beyond 128 cycles after a core reset can be taken for a new
group, so the 128-cycle bound is a correctness rule, not a performance goal.


Key table
=========

The key table holds 256 hash subkeys of 128 bits in four two-clock 128x64
register files. Slot bit 7 selects the bank, each bank is two macros holding
the low and high 64 bits, and slot bits 6:0 address them. Both clocks of each
register file come from the core clock tree, because register writes are
crossed into the core domain anyway and BIST must run both ports at 1.0 GHz.

Software stages a subkey in KEY_DATA0 to KEY_DATA3 and commits it with the
slot number, which writes both halves in one cycle. A lookup of the slot being
written in that cycle waits one cycle, so it returns the new key, and no
lookup ever sees half a key (finding R9). Each bank serves the four partitions
round robin. An uncontended lookup must return H within 6 cycles, counted from
the request leaving the partition's boundary register to the key arriving in
it, and the table takes five.

Each partition may have two lookups outstanding. Minimum one-TLP groups open
every six cycles, while a lookup takes about eight from the partition's lookup
unit to the stored H, with the registers at both levels. The key table holds
two lookups for each port, keeps them in order and lets only the older one compete for its
bank, so a partition's answers always return in the order of its requests,
also when the two lookups go to different banks. The partition has a free H
register for every lookup it sends.


Register port
=============

The register port is a 32-bit request and acknowledge interface on
``clk_reg`` with a four-phase handshake. Registers of the register domain are
answered there. A core-domain access crosses through a request and acknowledge
pair of synchronizers with its address and data held stable, and the four
phases ensure that only one access is in flight. An access completes with
``reg_err`` and no effect when its address is undefined, when it reads a
write-only or writes a read-only register, when its target's domain is in
reset, or when it reaches a partition, the key table or the event log during
BIST. In BIST the partition answers at once with ``reg_err`` and does not wait
for a free macro cycle, which BIST never leaves. An access completes within 32
``clk_reg`` cycles. The register map
and the outcome wherever requests meet are given in *ide_rx interface*.


BIST
====

The BIST controller takes the request bit from the TAP's BIST register through
a synchronizer. While the request is 1 and the core domain is out of reset, it
sets ``bist_mode``. Each partition then drops ``rx_active``, discards its
incomplete last group without an event, and lets its complete groups leave,
released or dropped. It raises ``bist_idle`` when its buffer and the queue
toward the switch core are empty, it has no key lookup or mask request
outstanding, and no replay update is in flight or waiting. The BIST collars
hand the macros to BIST only when ``bist_mode`` is set and the port has
drained, a cycle after both, so a late write-back can never land in a cell
that March C- has written. The top's register files and log memory pass to
BIST a cycle after all four partitions are idle, since the ports' last
complete groups still look up their keys. Discarding the incomplete group
matters, because with ``rx_active`` low its last beats never come, and BIST
would never start (case C5). The drain needs the switch core to accept data.

When all four partitions are idle, the controller pulses ``bist_start`` to the
partitions and starts its own five macros, so all 21 macros run together. Each
macro, with both ports of each register file, gets March C- with a solid
background:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 operations for each address, 2,560 cycles for the 256-deep macros,
1,280 for the register files and 640 for the 64x21. Each macro reports done,
fail and the address of its first failing read (8 bits, zero-extended for
shallower macros), and the TAP's BIST register shows them all.

The run length is well inside the 50,000 cycles of the requirement. With TCK at
50 MHz a TCK cycle is 20 core cycles, so loading the instruction takes 10 TCK
cycles (200 core cycles) and each pass through the 212-bit BIST register 217
TCK cycles (4,340 core cycles). The drain takes at most about 1,000 cycles
with the switch core ready (estimate) and the March run 2,560. A tester that
polls at once captures its second poll 4,410 core cycles after the request
takes effect, and the whole sequence from Test-Logic-Reset takes 662 TCK
cycles (13,240 core cycles); *ide_rx TAP register map* counts it step by
step. In the netlist BIST run of release 1.1 (run 20) all 21 macros read
done at the second poll, as they did in release 1.0's (run 19). The bench's BIST
run on the faulty macro models polls only from 9,000 cycles on, and its one
poll, with all 21 faulty first addresses, ends 13,360 cycles after the
request scan began.

BIST leaves the memories' contents undefined and is left only through a core
reset. The request bit must be 0 before that reset ends, or BIST starts again.
Software then reloads keys, configuration and replay state.


TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and the
instructions BYPASS, IDCODE, TEST_MODE and BIST. The instruction register
resets to IDCODE and captures 0001. TDI and TMS are sampled on the rising edge
of TCK, and ``tdo`` changes on the falling edge. Outside Shift-IR and Shift-DR
``tdo`` is 0. A new instruction takes effect at the falling TCK edge in
Update-IR, and a new TEST_MODE value or BIST request bit at the falling edge
in Update-DR, as IEEE 1149.1 has it. Test-Logic-Reset also clears the
instruction register to IDCODE and clears ``test_mode`` and the BIST request
bit, at once when it comes from ``trst_n`` and at the falling edge in that
state when it comes from TMS. The TAP is on no scan chain, so it holds
``test_mode`` through shift. There is no boundary-scan register. The data
registers, IDCODE fields and the BIST register's layout are in *ide_rx
interface*.


Scan
====

There are 32 scan chains, each from a ``scan_in`` port to the ``scan_out``
port of the same number. A chain starts with a segment of top flops, passes a
lockup latch in the top, runs through one of the 32 partition segments (8 in
each partition, all of equal length), and ends at a second lockup latch in the
top's east column beside its ``scan_out`` port. The exit latch stands there,
and not inside the partition, so that the leg of about 700 um back from
``u_port0`` gets a full shift cycle instead of half a cycle (finding R14). A change from
register-clock to core-clock flops inside a top segment gets another lockup
latch. The top segments have equal lengths, so the chains are within 2% of one
length, and they are ordered from placement. A synchronizer's first stage
drives only its second stage and the next flop's scan input, so it neither
ends a segment nor stands before a lockup latch: the stitching exchanges it
with the nearest earlier flop of its own clock that is no first stage.

No TCK-domain flop and no reset-synchronizer flop is on a chain. The macros
are not scanned, and BIST covers them. Clock gates pass the clock in shift.
Those of the crypto unit, the event log and the top's mask queues take
``scan_en`` as their test enable. Those of the release buffer's descriptor
queues take ``test_mode``, so they pass the clock in capture too.

Scan wire is counted as the stitching nets, the lockup-latch nets and the legs
between the east edge and the partitions, with the ``scan_en`` tree reported
beside them. The legs alone come to about 20 mm and the stitching to 13 to
26 mm, against roughly 600 to 800 mm of routed signal wire (estimates), which
puts the 4% target at risk (finding R11). The ratio is therefore measured from
the first global route.


Floorplan
=========

The die is a 6:1 strip with its long side east-west, between the die-to-die
adapters on the south and the switch core on the north. From west to east it
holds a west column of top cells (the crypto-cluster interface registers),
``u_port0``, ``u_port1``, the mid-strip top region, ``u_port2``, ``u_port3``,
and an east column (register port, TAP and scan pins with their first
registers). ``u_port0`` and ``u_port1`` are placed R0 and ``u_port2`` and
``u_port3`` MY, so each partition's inner edge faces the mid-strip.

Macro sizes come from their LEF:

======================  ============  ==========  =====
Macro                   Size (um)     Area (um2)  Count
======================  ============  ==========  =====
``fakeram_256x128``     16.72 x 84.0  1,404.5     4
``fakeram_256x64``      16.72 x 42.0  702.2       9
``fakeram7_64x21``      5.51 x 11.2   61.7        4
``fakeregfile_128x64``  8.36 x 33.6   280.9       4
======================  ============  ==========  =====

The plan's outline figures, a partition of about 130 um by 98 um for 26,000
cells and a strip of about 610 um by 102 um, were estimates made before the
first synthesis. The figures below replace them and follow from the synthesis
estimates in section Levels and data flow.

A partition holds 2,871 um2 of macros and 101 um2 of taps. Its standard
cells grow between synthesis and the routed layout: the clock tree, hold
cells, port buffers and repairs added 12.6% to the synthesized cells in run 10
(12,334 um2, each flop counted at the size of the scan flop that replaces it,
became 13,888 um2). A core sized from the synthesized cells alone came out
59.5% full once routed. The floorplan therefore counts the synthesized cells
at 1.126 times their area, so the partition is sized for about 16,900 um2 of
routed cells, taps and macros at 54% utilization. Its height is chosen so
that the whole strip comes out about six times as long as it is high, and at
least tall enough for the release-buffer pair (84 um) over the stream
configuration macro. That gives a partition of 211.9 um by 149.6 um (31,700
um2), 53.2% full once routed in run 11.

The strip is a partition's height plus a corridor of 16 rows (4.3 um) along
the north and south edges, 159.6 um, and 962.7 um long, a ratio of 6.0 to 1,
or 0.154 mm2. The corridors hold the repeaters of every top net that crosses a
partition, since nothing can be placed over the partitions, and with 8 rows
those of the nets leaving the mid-strip westwards filled them over ``u_port1``
(run 13). A multiple of 8 rows keeps the partitions' south edges on the M4
track grid. The four partitions take 848 um of the length, and the rest is
shared as follows:

===========  ==================  =======================================================
Region       Width (um)          Holds
===========  ==================  =======================================================
west column  10.8                crypto-cluster interface registers, 227 pins
mid-strip    60                  key table, event log, mask arbiter, BIST controller,
                                 clock entry
east column  10.8                register port, TAP, scan exit latches, 156 pins
channels     6 x 5.4             between neighbours, at most 10 um each
corridors    4.3, north and      repeaters and pipeline flops for top nets, at most 10
             south               um each
===========  ==================  =======================================================

The mid-strip holds most of the top: the four key-table register files in two
stacks at its west and east sides with their pins facing its centre, the
event log memory between them, and about 23,000 of the top's cells (mask
arbiter, key fetch, BIST controller, register core and the scan entry
segments). Its width is set by what it holds. The two register-file stacks
(8.4 um each) and the event log (16.7 um) take 33 um of it, and the logic
between them needs the rest at the partitions' density. In run 10 it was
56% full (5,832 um2 in 10,429 um2 between the inner partitions, channels
included). The columns, channels and corridors are sized by their pins and
wires instead. Together they hold 13% cells, mostly the crypto interface
registers and repeaters, so the top's own cells over all the core that the
partitions leave free come to only 35%. The floorplan script keeps the
mid-strip at least 60 um wide and widens it if the top's own cells, at 54%,
need more.
Inside a partition, the release-buffer pair stands at the outer edge and the
replay-state macro in a column beside the parser, with the GHASH and link
logic between it and the inner edge. The macros' pins are all on one long edge
in M4, and each macro is oriented so that its pins face the logic it serves.
The ``rx_`` pins are on the partition's south edge below it, the ``sw_`` pins
on its north edge, and all link, test and clock pins on its inner edge. The
inner edge holds about 530 pins over 149 um. Top nets cross the partitions on
M6 and M7. Macro placement, pin order and this arrangement are confirmed at
the first placement from the congestion map.

The partitions route M1 to M5 and keep their supply straps to M5. The top
routes M1 to M7 and carries supply on M6 to M9. SLVT cells are at most 35% of
the cells, and hold buffers under 10% of the cell area.


Clock tree
==========

The core clock enters mid-strip on the south edge. Its tree reaches the four
partition clock pins and the top's sinks with a flat skew of at most 100 ps.
The register clock and TCK enter on the east edge and serve only the east
column and the register crossing.

The top builds the core clock in two parts. The tree builder clocks the top's
own registers and memories, and each partition clock pin gets a branch of its
own from a buffer at the clock port: along the south corridor and up the
channel beside the partition's inner edge, with a low-threshold buffer every
60 um, so that no stage is bound by its wire. A partition's registers are
clocked its view's insertion delay after its pin (420 to 475 ps at SS for a
sharp edge), so each pin's target is the middle of the top's own register and
memory arrivals less the middle of that insertion. This centres every
partition's registers on the top's at SS. The branches are built short and
fast, and the one with the longest wire sets the pace. If a branch arrives
after its target, delay buffers at the root of the register tree hold the
top's registers back, and the other branches are then brought to their
targets by delay buffers beside their pins. The root's delay buffers are
super-low-threshold ones, which slow from FF to SS about as much as a
partition's branch and insertion do (1.63 and about 1.65 times), so that
registers centred at SS stay centred at FF. On the extracted routes the ECO
stage measures the pins again and adds delay buffers where the routed wires
left a pin early.

When the tree builder balanced the partition pins itself (run 10), it did so
on its wire estimate, and once routed the branches to ``u_port0`` and
``u_port3``, 200 to 270 um further from the clock entry than the inner two,
arrived 40 to 70 ps late. The flat skew was then 137 ps. With the branches it
is 61.7 ps at SS and 57.8 ps at FF, and the four partition pins end within 7
ps of their targets at SS (run 23).

Macro clock pins are balanced to within about 20 ps of the flops that launch
into them, and those flops stand beside the macro pins. At the top about 650
macro inputs each need two hold buffers at zero skew, and one more for every
17 ps that a macro's clock lags its launching flops, so at 35 ps the top would
pass 10% of its cell area in hold buffers (finding R13).


Power and supply
================

Macro power at full load, as the requirements count it:

=======  =======  =====  ==
Macro    mW each  Count  mW
=======  =======  =====  ==
256x128  6        4      24
256x64   4        9      36
128x64   2        4      8
64x21    1        4      4
total             21     72
=======  =======  =====  ==

Each partition has 15 mW of macros and the top 12 mW. At 1.25 times full load
the macros alone draw 90 mW, about 0.67 W/mm2 over the strip. Logic power
comes from the workload run's activity on the routed design.

Supply comes from bumps on a 50 um grid, VDD and VSS in a checkerboard, so the
strip of 962.7 x 159.6 um has 57 bump sites, 29 for VDD and 28 for VSS, one
per 5,400 um2 of each rail. The sign-off configuration lists them from the
drop analysis of the current outline. The macros alone put about 5 mA on each VDD bump at 1.25 times full load
and 0.7 V (estimate). M8 and M9 carry supply only.

The static drop limit is 3% of each rail at 1.25 times full-load power, which
is 2.4% at the workload's power. The drops of the two levels add, so the limit
is shared:

=======================================  =====  ========
Level                                    Share  At 0.7 V
=======================================  =====  ========
top, bumps to partition supply pins      2.1%   14.7 mV
partition, its supply pins to its cells  0.3%   2.1 mV
=======================================  =====  ========

Scaled from the platform's measurements, the macros alone would take about
2.4% at 1.25 times load at the top with one feed point for each bump. The top
therefore gets most of the budget, and each bump feeds the straps over its
whole pad (finding R10). The grid is sized from a drop analysis on the first
floorplan with these powers. The first analysis, at placement and with default
activity rather than the workload's, gives 0.27% in a partition and 1.50% at
the top.


Targets measured by the project
===============================

The sign-off command does not measure these across the levels, so the
project's own scripts do: utilization, SLVT share (at most 35%), flat skew
across the hierarchy (at most 100 ps), hold-buffer area (under 10%), scan
balance (within 2%), scan wire (under 4% of routed signal wire), pin sides,
macro orientation and routing layers. Flat timing links both levels' routed
netlists with their parasitics and times every mode at SS and FF. Scan shift
through all 32 chains and BIST through the TAP are simulated on both routed
netlists together. ``make signoff`` runs them all, each with a bad input that
it must fail.


Verification
============

The self-checking testbench drives and reads only the top's ports, and it is
also the partition's bench, which meets each partition through the top. Its
twelve runs each have a seed of their own:

===========================  ==================================================================
Run                          What it checks
===========================  ==================================================================
workload                     back-to-back minimum one-TLP groups on all four ports, and the
                             rate in section Line-rate argument
mixed                        mix B at line rate with no credit withheld (finding R1), then
                             masks returned in bursts that fill the hash queue past the credit
                             stop
replay                       the window example, sub-streams overtaking one another, a random
                             walk of the window and the group consistency rule (case C1)
tags                         MAC failures (finding R2), a re-key during traffic (finding R4)
                             and the re-key deferral (case C4)
bounds                       group bounds (findings R8 and R12), malformed TLPs, a disabled
                             stream and a long switch-core stall (case C2)
resets                       each reset alone and all three together at their minimum
                             lengths in mid-traffic, an access in the first cycle after each,
                             and a reset in each cycle of a register crossing
bist                         BIST requested with traffic arriving (finding R7). A second
                             request comes while each port's parser holds part of a TLP, cut
                             after its header, after its counter, inside a later TLP and
                             before its last MAC beat. The request then stays set through a
                             core reset in the middle of the run, so BIST starts again in the
                             first cycles after it, and TAP and register resets during that
                             run must let it finish. All three resets together leave BIST
regs                         the register map, a subkey rewritten during lookups (finding R9)
                             and the event log's overflow and read order
tap                          the TAP's instructions and registers, then a scan capture: with
                             groups waiting in the release buffer and the core clock held,
                             ``test_mode`` is set through the TAP with ``scan_en`` low, one
                             capture pulse follows, and the queued groups must not all leave
                             as they were sent. A core reset ends the test
bist, macro_fault            a stuck bit in each macro model
bist, read_fault             a read fault that March C- meets only at its last read
bist, bist_dense             BIST requested while minimum groups arrive back to back
===========================  ==================================================================

The bench holds ``test_mode`` as section Clocks and modes asks of a test. It
stops the core clock before the TAP changes ``test_mode``, and starts it again
at least two TCK cycles after the change.

A checks build of the bench binds a set of checks into every partition, at its
``bist_mode``, ``bist_start``, ``test_mode``, ``rst_n`` and configuration
pins. ``bist_start`` must come at least 7 cycles after ``bist_mode`` rises and
only while ``bist_mode`` is set, ``bist_mode`` must fall only with the
partition's reset, each configuration request must get exactly one response,
and no core clock edge may come within one TCK cycle after ``test_mode``
changes. The checks hold in all twelve runs, and each fails on a bad input in
a run that is not one of the twelve. They stay out of the bench's own runs,
because those reach the design only at its ports and also run on the
netlists. ``make bench BENCH_CHECKS=1`` runs the twelve runs with the checks,
and ``make bench-checks-bad BENCH_CHECKS=1`` the bad inputs.

``make bist-faulty`` runs BIST on the faulty macro models once in the
two-state simulator and once in the four-state simulator.

Surviving mutants
-----------------

In the sign-off's mutant check of release 1.0 (run 19, default draw), four of
the partition's 30 mutants pass the bench. None of them can change a pin of
the partition or of the top under the stimulus that this specification allows,
so no test at the ports can catch them. The numbers are those of the mutants
report.

======  ===============================  ======================================================
Mutant  Place                            Change
======  ===============================  ======================================================
6       ``march_engine``, line 163, in   ``final_pipe`` resets to 001 instead of 000
        the 64x21 macro's engine
16      ``ide_rx_port``, line 467        ``units_idle`` leaves out the parser's idle flag
17      ``ram_256x128``, line 58, in     ``compare_pending`` is loaded with 1 instead of
        the replay-state collar          ``bist_mode & bist_cmp``
24      ``release_buf``, line 662        ``read_valid_1`` is not reset
======  ===============================  ======================================================

**Mutant 6.** After every reset the 64x21 engine's ``done`` rises on its own,
three cycles after the reset ends, with no run. The partition reports only
``bist_done``, which is the AND of both engines' ``done``. The 256-deep
engine's ``done`` rises only at the end of a complete run, because its
``final_pipe`` resets to 000 and is fed only by ``final_op``, which needs a
run begun by ``bist_start``. Both engines take the same start and are cleared
by the same start and reset, and the 64x21 run (640 cycles) ends long before
the 256-deep one (2,560 cycles). So whenever the 256-deep ``done`` is set,
the 64x21 ``done`` is set too, with or without the mutation, and ``bist_done``
is the same in every cycle for any input sequence. The fail flags and
addresses do not depend on ``final_pipe``.

**Mutant 16.** ``rx_ingress`` reports the port drained once ``units_idle`` has
held for two cycles while ``drain`` is set. The parser's flag adds nothing to
that AND, because in every drain cycle in which the release buffer is idle
the parser is idle too. Whatever keeps the parser busy belongs to a group
that the release buffer has counted in ``groups_used`` since the parser began
it, and the buffer retires that group only after the parser is done with it:

* An open TLP or group is cut by ``drain`` in its first cycle, or in the
  next one when a group record is still waiting in the parser's skid
  register. The record reaches the buffer a cycle later, and the buffer's
  idle flag rises two cycles after the parser's at the earliest, because the
  record still has to pass the group queue and the head decision.
* The event-queue entries of a group that has not yet opened toward the
  crypto side are removed when the group ends.
* A group that has opened toward the crypto side ends with an END entry.
  The buffer retires it only once its tag is back, and the crypto side can
  only compute the tag after that entry has left the parser's queue.

The parser's idle flag is a register that lags its state by one cycle, and
these margins cover it. ``units_idle``, ``drained``, ``bist_idle`` and
everything behind them are therefore unchanged.

**Mutant 17.** With ``compare_pending`` held at 1, the collar's mismatch flag
follows every read word, also outside BIST. The flag reaches only the 256-deep
engine, which reads it three cycles after each compare read that it issued
itself (``compare_pipe``) and ignores it in all other cycles. In those cycles
``compare_pending`` is 1 in the original too, as long as the collar is in BIST
when the engine reads. The collar's ``bist_mode`` is the partition's
``bist_select``, the registered AND of ``bist_mode`` and ``drained``. The
engine starts only on ``bist_start``, which the top's controller sends only
after all four partitions have raised ``bist_idle``, a register of
``drained``. ``bist_select`` is therefore set before the engine's first
operation, and the first compare read follows the 256 writes of the first
element. ``bist_select`` stays set until the core reset that ends BIST,
which also clears the engine. The fail flags and addresses are therefore
unchanged. A test at the partition's own pins could show the mutation only
by sending ``bist_start`` before ``bist_idle``, which the top never does.

**Mutant 24.** ``read_valid_1`` is loaded in every cycle with ``read_now``,
which is 0 whenever ``reading`` is 0, and ``reading`` is cleared at the first
edge of a reset. From the second reset edge on, ``read_valid_1`` is 0 as in
the original. Between the first and second edge it may hold a read that was
under way when the reset came, but both of its readers are then in reset
themselves. ``out_valid`` has its own reset, and the buffer's idle flag only
reaches the drain flags of ``rx_ingress``, which are reset too. A core reset
lasts at least eight cycles, and every partition flop sees at least eight
edges of it (section Resets), so no pin can show the difference. Only a
reset of a single edge could, and that is not allowed.


RTL freeze
==========

The RTL was frozen for release 1.0 at commit 4e0964f, in which the top's
register files and log memory stay with their units until every port has
drained in BIST. The last changes before it came from the first routed runs
and the bench: the partition's BIST macro selection became a register (flat
timing found the bist_mode path 707 ps short in tap mode), and the top's
memories wait for the ports (a bench run with dense traffic at BIST entry
dropped complete groups).
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and the coverage check (90% of lines and branches
at both levels) runs in CI beside the bench and mutant checks. The RTL now
holds the changes of releases 1.1 and 1.2 (section Releases).


Releases
========

Release 1.1
-----------

Release 1.0 updated the TAP's parallel outputs (the instruction register, the
TEST_MODE register and the BIST request bit) at the rising TCK edge that
leaves Update-IR or Update-DR. IEEE 1149.1 updates them on the falling edge of
TCK in Update-IR and Update-DR, half a period earlier, and a chip-level TAP
network or a test program written from the block's BSDL relies on that edge.
Release 1.1 moves the three registers to the falling edge. Test-Logic-Reset
entered by TMS now clears them at the falling edge in that state, where
release 1.0 cleared them at its first rising edge. The identifiers mark the
revision:

==========================  ===========  ===========
Identifier                  Release 1.0  Release 1.1
==========================  ===========  ===========
IDCODE, version [31:28]     0x11DE_0001  0x21DE_0001
ID register, byte [7:0]     0x1DE0_0100  0x1DE0_0101
==========================  ===========  ===========

Nothing else in the function changes. The registers keep their names and
their asynchronous clear on ``trst_n``, which the BIST request bit already had
in release 1.0. ASAP7 has no falling-edge flop with an asynchronous clear, so
they take an inverted TCK, as the ``tdo`` flop already does. The TAP's flops
are on no scan chain, so no chain changes.

The new timing relations all lie in the TCK domain, and the crossings are
those of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 34 34 12 20

   * - From
     - To
     - Edges
     - Time
   * - controller state, instruction and data shift registers
     - instruction register, TEST_MODE register, BIST request bit
     - rising to falling
     - 10 ns, new in 1.1
   * - instruction register, TEST_MODE register, BIST request bit
     - the data register's capture and shift selection, which sets the bit
       that ``tdo`` shows
     - falling to rising
     - 10 ns, new in 1.1
   * - controller state, instruction and data shift registers
     - ``tdo`` flop
     - rising to falling
     - 10 ns, as in 1.0
   * - ``tdo`` flop
     - the board, at the next rising edge
     - falling to rising
     - 10 ns, 8 ns of it outside, as in 1.0

Every one of these paths is timed at the half period with no exception, in
the top's sign-off timing and in flat timing. In operation the paths out
of the instruction register have more room, because the first Capture-DR
after an Update-IR comes at least two rising edges after the update, but the
timing does not rely on that.

``test_mode`` still changes only while the core and register logic that it
reaches is idle or in reset. The tester holds the core clock and starts its
core cycles at least one TCK cycle after the falling edge in Update-DR. The
BIST request bit still enters the core domain through its two-flop
synchronizer, and ``bist_mode`` rises at the third core edge after the update.
``tdo`` still leaves on the falling edge. Every mode keeps its case analysis
on ``test_mode`` and ``bist_mode``, and the constraints are those of release
1.0. Each updated register must keep its old value until the falling edge in
Update-IR, Update-DR or Test-Logic-Reset and show its new value before the
next rising edge. Finding E1 of *ide_rx design review* names the checks that
hold it to that.

Release 1.2
-----------

Release 1.2 keeps the TAP and the identifiers of release 1.1 and changes the
function in two places:

* A deferred re-key whose waited-for group of its stream fails leaves the
  stream's insecure flag set and is used up (section Stream configuration and
  re-keying). Releases 1.0 and 1.1 cleared the flag at the re-key's end even
  then, and released the next group of the stream.
* After a core reset, an answer that the core side had already given to a
  register access is kept until the request is seen low. An access answered
  before ``rst_core_n`` fell may therefore still complete normally within two
  ``clk_reg`` cycles (section A reset of one domain alone). Releases 1.0 and
  1.1 answered such a request again with an error, and the answer could
  change while the register side was still taking it.

Both levels, the partition ``ide_rx_port`` and the top ``ide_rx``, are laid
out anew from the sources of release 1.2, and the hand-off views are built
from them. ECO 1, which made release 1.1 from the signed-off 1.0 top, stays in
``eco/`` with its own sign-off configuration and runs at commit b83be09.


Protocol models
===============

The replay and release rules are checked with two small Murphi models. One
models the messages between link layer, partition and crypto side at the
smallest size at which requests collide. The other models the replay pipeline
cycle by cycle with its macro, its in-flight updates and the forwarding stated
above. ``make model`` runs them, and both pass. Their sizes, results and what
they leave out are in *Replay path models*.

The models decided these rules of this specification:

* A fixed write-back of 4 or more cycles after the read meets the read of a
  later TLP on the single port. The write-back therefore waits one cycle when
  it meets a read, and the forwarding covers the waiting write-back.
* Free macro cycles for register accesses exist only with well-formed
  traffic, so a starved register access holds credits back.
* A register write of the replay state has a free order against a TLP of its
  index in flight, also for a disabled stream. Software writes the state only
  of a disabled stream with no TLP of it in flight.
* A port is idle for BIST only with no replay update in flight or waiting,
  and a register access to a partition in BIST fails at once instead of
  waiting for a macro cycle that BIST never frees.
