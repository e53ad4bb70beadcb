Replay path models
==================

The replay window, the MAC groups, the insecure flags and the replay state
pipeline are model-checked in two small Murphi models in ``model/``, with
rumur (the Debian package, version 2025.02.02). ``make model`` builds the
checkers and runs three checks with 4 threads each: the message model, the
pipeline with the fixed write-back of the plan, and the pipeline with the
write-back that the design uses, which waits one cycle when it meets a read.
It fails on any error, on an unreached cover point, on a run past five
minutes and on any exit status other than 0. It runs outside CI.

Each model keeps its deliberately broken variants and its design choices as
constants at its top. For example

::

   make model-variant MODEL_VARIANT=replay_pipeline MODEL_SET="FORWARD=false"

runs one model with those constants changed, in ``build/model/variant/``.


The message model
-----------------

``replay_messages.m`` follows the TLPs of one port as whole messages. The link
sends a TLP with any sub-stream, counter, last-in-group flag and MAC outcome,
whenever the port has room for it. The port checks the counter against the
sub-stream's window, stores the TLP in its group, sends a group start and a
group end to the hash side, and pairs each tag that comes back with the oldest
ended group still waiting for one. The group at the head leaves when its tag
is back, released or skipped by the rules of the specification. Software can
write the stream configuration (a re-key) whenever no re-key is pending. A
second write while one is pending completes with ``reg_err`` and changes
nothing, so the model leaves it out. A core reset can come at any time.

A message that its receiver does not expect in its state is an error. These
are a group start while the hash side has a group open, a group end without a
start, a tag with no group waiting for it, and a TLP with no room.

The sizes are the smallest at which requests meet.

=========================  =================================  ==========================
Item                       Model                              Design
=========================  =================================  ==========================
streams                    1                                  64
sub-streams                0 and 1                            0 to 2
window                     4 entries, same rules              64 entries
counters                   0 to 5                             64 bits
group bound                2 TLPs                             8 TLPs, 256 stored beats
release buffer             3 TLPs in at most 2 groups         512 beats
pending re-keys            1 for the port                     1 for each port
=========================  =================================  ==========================

Three reductions keep it small. Only sub-stream 0 has a window. A TLP of
sub-stream 1 gets any verdict, which covers every window it could have, and
its counter is only told apart as the next one of its group or another one.
The replay property is checked for one watched counter of sub-stream 0, and
there is one start state for each counter, so together they watch all of
them. A group that is sure to be skipped forgets its contents.

=======================  ============================================================
Invariant                Checked as
=======================  ============================================================
replay                   No counter of a sub-stream is released twice.
tag                      Every released TLP belongs to a group whose MAC matched.
re-key                   A group behind a failed group of its stream is released
                         only when a re-key was written after the failed group
                         left and before this group began. After a reset every
                         stream counts as failed.
group consistency        Every released TLP carries its group's sub-stream and the
                         first counter plus its position.
messages                 The unexpected messages above.
deadlock                 Once the link only ends its open group and software stops,
                         every group leaves (the checker reports any state with no
                         move), and a pending re-key waits only for groups in the
                         buffer.
=======================  ============================================================


The pipeline model
------------------

``replay_pipeline.m`` is the replay check cycle by cycle. One rule is one
clock cycle. Its inputs are the link's beat (idle, a further beat, a header of
index 0 or 1, or a header with sub-stream 3) and the verdict of the TLP being
checked. The state memory is single-port and reduced to two indices, and its
contents are versions counted modulo 4. An accepted TLP adds one and a
rejected TLP leaves the state as it was. The window arithmetic itself is in
the message model. The configuration memory is reduced to the enable bit of
the one stream.

The model reads in the cycle of the counter beat. The design reads one cycle
later, which shifts every step alike, so the write-back delay W is counted
from the read. Stage 1 holds the read data, and forwarding and the check
happen there. Every verdict leaves at stage 2. The read index is compared with
every update in flight, and the newest wins. The write-back is due at stage W.
There are two schemes.

* Fixed. The write-back goes to the memory at stage W. When a read comes in
  that same cycle, the read takes the port and the write-back is dropped.
* Waiting. A write-back that meets a read waits one cycle and goes then. It
  stays in the forwarding comparison while it waits. This is the design's
  scheme, with W = 5.

Register reads and writes of the state wait for a cycle with no pipeline read
or write-back, and configuration writes for a cycle with no header beat. A
BIST request makes the port drop ``rx_active`` and discard the TLP in
progress. March C- then owns both memories for 2 cycles once the pipeline is
empty, and only a core reset leaves BIST. A core reset can come in any cycle
and loses the updates in flight.

==================  ============================================================
Invariant           Checked as
==================  ============================================================
data                Each TLP's check sees the state left by all earlier TLPs of
                    its index. A register read with nothing in flight returns it.
ownership           No two accesses to either memory in one cycle. A dropped
                    write-back belongs to a TLP of fewer than four beats.
order               Verdicts leave one per cycle, in TLP order, one for each TLP.
deadlock            With the link idle and no new requests, every register access
                    and a BIST run finish within W + 5 cycles.
==================  ============================================================

A register write of an index with a TLP in flight has a free order. The model
leaves that index unchecked until nothing of it is in flight, and from then on
checks it again against the memory.


Results
-------

All three checks pass (``make model`` on the sources of release 1.2). Each
model also has cover points, which must be reached for the run to pass, so
that no invariant holds only because its case never occurs.

==========================  ===========  ============  ========  ======
Check                       States       Rules fired   Time      Memory
==========================  ===========  ============  ========  ======
messages                    7,231,094    113,413,610   65 s      0.5 GB
pipeline, fixed, W = 3      1,213,024    5,459,904     4 s       0.1 GB
pipeline, waiting, W = 5    18,080,512   85,622,048    90 s      1.1 GB
==========================  ===========  ============  ========  ======

Times are with 4 threads on the build machine, and ``make model`` takes about
3 minutes with the compiles. Memory is from an earlier run of the same
models.

The cover points reached are a released watched counter, a good group skipped
for the flag alone, a group behind a failed one that began after a re-key, a
re-key one of whose awaited groups failed, forwarding that replaced the read
data, a write-back that met a read, a BIST request with updates in flight, and
a state write to a disabled stream meeting a TLP in flight.


Write-back delay
----------------

The pipeline was run with W equal to 3, 4 and 5 in both schemes.

=====  ===================================================  ====================================
W      Fixed                                                Waiting
=====  ===================================================  ====================================
3      passes. Forwarding is needed only after a two-beat   passes (647,456 states)
       TLP. Off, it passes with well-formed TLPs alone.
4      fails. Two minimum TLPs back to back, and the first  passes (4,854,464 states)
       one's write-back meets the second one's read.
5      fails. A four-beat TLP and one idle cycle, with the  passes. Forwarding is needed with
       same meeting.                                        well-formed TLPs alone, and the
                                                            newest of two matching updates must
                                                            win.
=====  ===================================================  ====================================

Counter beats of well-formed TLPs are at least four cycles apart, but they can
be any number of cycles apart beyond that. A fixed write-back at W of 4 or
more therefore meets the read of a TLP that starts W cycles later, and one
port leaves nothing to give way. W = 3 is the only fixed delay that works. It
leaves two cycles for the check after the read data, which comes 218 ps after
the clock (estimate from the macro's abstract timing model), and its
forwarding is needed only after a malformed two-beat TLP. That makes 3 the
smallest W at which forwarding is needed at all.

The waiting write-back removes the limit. Reads are at least two cycles
apart, so a write-back that waits one cycle never meets a second read, and at
most one write-back waits at a time. This gives the check more cycles, and the
design uses it with W = 5. Forwarding is then needed with well-formed traffic,
and at W = 5 two earlier updates of one index can still be in flight when a
TLP of that index is checked.


Broken variants
---------------

Each invariant was shown failing once by running the variant below. The
pipeline rows run in the fixed scheme at W = 3 unless they set W, and the last
three rows run in the waiting scheme at W = 5.

==================================  ==================  ========  ==============================================
Constants                           Fails               States    Counterexample
==================================  ==================  ========  ==============================================
TOO_OLD_AT_WINDOW = false           replay              3.8 M     Counter 5, a core reset and a re-key, then
                                                                  counter 1 twice. Distance 4 counts as inside
                                                                  the window, and both are released.
DEFER_CLEAR = false                 re-key              28 k      A group arrives after reset, its tag returns,
                                                                  the first configuration write clears the flag
                                                                  at once, and the group is released.
TAGS_IN_GROUP_ORDER = false         tag                 260 k     Two groups, the first with a bad MAC. The
                                                                  second group's tag returns first and is paired
                                                                  with the first group.
ENFORCE_GROUP_BOUND = false         deadlock            76 k      Three TLPs of one group fill the buffer, and
                                                                  its last TLP can never be sent.
END_FAILED_GROUPS = false           messages            1 k       A group fails on its counters and sends no
                                                                  group end, and the next group start finds the
                                                                  hash side busy.
CHECK_CONSISTENCY = false           group consistency   277 k     A group with counters 0 and 2 and a good MAC
                                                                  is released.
FORWARD = false                     data                4 k       A two-beat TLP and a TLP of the same index
                                                                  right after it. The second reads the memory
                                                                  before the first one's write-back.
READ_WINS = false                   ownership           648       Counter beats three cycles apart. The read
                                                                  and the earlier write-back meet.
WRITE_DELAY = 4                     ownership           12 k      Two minimum TLPs back to back. The dropped
                                                                  write-back is a complete TLP's.
BIST_WAITS_FOR_DRAIN = false        ownership           8 k       BIST requested one cycle after a counter
                                                                  beat. Its first access meets the write-back.
UNCHECKED_IN_PIPE = false           order               239       A TLP, then a sub-stream 3 header and counter
                                                                  two cycles later. Both verdicts leave in one
                                                                  cycle.
REGISTER_ERROR_IN_BIST = false      deadlock            629 k     A register access waits for the port, which
                                                                  BIST owns, and BIST waits for the access.
FORWARD = false, SHORT_TLPS =       data                19 k      Two minimum TLPs of one index back to back.
false                                                             The second reads before the first one's
                                                                  write-back.
FORWARD_NEWEST = false              data                64 k      Three two-beat TLPs of one index. The third
                                                                  takes the first one's update instead of the
                                                                  second one's.
BIST_WAITS_FOR_DRAIN = false        ownership           6 k       As in the fixed scheme.
==================================  ==================  ========  ==============================================

The state counts are those of one run. Up to the first error they vary with
the timing of the checker's threads.

With ``SHORT_TLPS = false FORWARD = false`` in the fixed scheme at W = 3 no
invariant fails, and only the cover points of forwarding and of a write-back
meeting a read are not reached.

With ``CLEAR_AFTER_FAILURE = true`` a re-key clears the flag although a group
that it waited for failed, and the re-key invariant fails (729,027 states).
The trace is a group with a bad MAC, its tag, the write, a good group and its
tag, and the good group is released once both have left.


Rules the models settle
-----------------------

These are the rules that the models needed and that the RTL must follow.

#. Every TLP with a valid sub-stream is checked against its own index when its
   counter beat arrives, whatever happens to its group. This includes TLPs of
   a disabled stream, TLPs past a group bound and TLPs that break group
   consistency. The window is never rolled back.
#. The write-back of a TLP is due W = 5 cycles after its read. When a pipeline
   read comes in that cycle, it waits one cycle. The read index is compared
   with every update not yet written, and with the one being computed for the
   TLP just before, and the newest matching one replaces the read data.
#. Every TLP's verdict leaves the pipeline at the same stage. A TLP with
   sub-stream 3 is not checked and takes no memory cycle, but it travels the
   pipeline with the others, so verdicts stay in TLP order.
#. Register accesses take cycles with no pipeline read and no write-back.
   Under well-formed traffic at least two cycles in every four are free. A
   link sending only two-beat TLPs can take every cycle, and register accesses
   then wait until it stops.
#. A register write of an index while a TLP of that index is between its read
   and its write-back has a free order. A write-back landing after it
   overwrites it. Disabling the stream first does not prevent this, because
   TLPs of a disabled stream are still checked and a counter beat can come any
   number of cycles after its header. The model reaches this case.
#. A port is idle for BIST only when no replay update is in flight or waiting.
   A register access to a partition in BIST mode completes with ``reg_err`` at
   once instead of waiting for a free cycle.
#. Every group that is opened, whatever its failure, sends exactly one group
   start and one group end to the hash side. Tags come back in group order, so
   the crypto side puts its masks, which return in any order, back into group order.
   Each tag goes to the oldest ended group still waiting.
#. The release decision is taken once, when the group reaches the head. Any
   skipped group sets its stream's flag, also when the flag alone skipped it.
#. A re-key's clear waits for every group that began before the write, of any
   stream. A group has begun when its first TLP's header was taken in. When
   one of those groups of the re-keyed stream fails, the flag stays set and
   the re-key is used up.
#. A core reset empties the buffer and the hash side and sets every flag, and
   the replay state memory keeps its contents. The replay counterexample above
   goes through a reset, so a window cleared by the reset would let a released
   counter through again.
#. The port returns a credit only when it can store whatever TLP comes next.
   A TLP past the bound returns its credit at once. The buffer must hold more
   than one group of the largest size.

With a fixed write-back instead, W must be 3, and a counter beat arriving
exactly three cycles after the previous one would take the port from that
TLP's write-back. That TLP ended before its fourth beat, so it is malformed,
and its update would be lost. The waiting write-back has no such exception.


What the models leave out
-------------------------

The message model has one stream, so the isolation of other streams after a
failure is not checked. Flags of different streams share only the re-key
count and the single pending re-key, which can only delay a clear. The model
has no beats and no timing, counts credits in TLPs, and releases a group in
one step. The crypto cluster is an in-order tag source. Mask requests, masks
returning in any order, the quiet period after a reset, stream disable,
malformed TLPs, the event log and BIST are left out, and counters do not wrap.

The pipeline model has two indices and no window arithmetic. It has one
register access at a time with no minimum spacing, no ``eop`` (a TLP ends at
the next header), a BIST run of 2 cycles, and neither the release buffer nor
the length of a reset.


Bench scenarios
---------------

Each counterexample, and each rule above that the RTL could get wrong, gives
a bench scenario.

=====================================================================  ==============================
Scenario                                                               From
=====================================================================  ==============================
Counter 100 on one sub-stream, a core reset and a re-key, then         TOO_OLD_AT_WINDOW, rule 10
counter 36 twice and 37 twice. 36 is TOO_OLD both times, and 37 is
accepted once and then DUPLICATE.
After reset, a group of stream s before its first configuration        DEFER_CLEAR
write, the write while that group's mask is held back, then the
mask. The group is skipped as INSECURE, so the flag stays set and a
group sent after the write is skipped too. The bench has no such
case, and C4 of the tags run covers the deferral.
Two groups of different streams, the first with a bad MAC, and the     TAGS_IN_GROUP_ORDER, rule 7
crypto cluster returning the second mask first. The first is
skipped as TAG_MISMATCH and the second released.
Groups of 9 TLPs and of 257 stored beats, each followed by good        ENFORCE_GROUP_BOUND, rule 11
traffic.
A group whose second TLP has another sub-stream, followed at once by   END_FAILED_GROUPS, rule 7
a good group of another stream. The first is skipped as
GROUP_INCONSISTENT and the second released.
A group with counters c and c + 2 and a MAC that matches. It is        CHECK_CONSISTENCY
skipped as GROUP_INCONSISTENT.
Minimum TLPs back to back, each counter sent twice in a row on its     FORWARD, WRITE_DELAY
sub-stream, with two sub-streams interleaved. Every repeat is
DUPLICATE.
Two TLPs of one sub-stream with the same counter, their counter        FORWARD, READ_WINS, rule 2
beats 2 to 8 cycles apart, made of TLPs of two, three and four beats
and idle cycles. The second is DUPLICATE at every distance.
Three two-beat TLPs of one sub-stream with counters c, c + 1 and       FORWARD_NEWEST, rule 2
c + 1, then a minimum TLP with counter c + 1. The third and fourth
are DUPLICATE.
BIST requested 0 to 7 cycles after a counter beat. March C- passes     BIST_WAITS_FOR_DRAIN, rule 6
on the good models.
Register accesses to a partition issued around a BIST request.         REGISTER_ERROR_IN_BIST, rule 6
Each completes, with ``reg_err`` once ``bist_mode`` is set, and
BIST finishes.
A two-beat TLP, then at once a TLP with sub-stream 3, then one-TLP     UNCHECKED_IN_PIPE, rule 3
groups of another stream with fresh and repeated counters. Every
later verdict and event belongs to its own TLP.
Register writes and reads of the replay state between minimum TLPs     rule 4
of another index at line rate. Each completes, and reads return the
last value written.
=====================================================================  ==============================
