=====================
ide_rx design review
=====================

The plan was reviewed against the requirements before design work began. The
reviewers had no part in the plan and worked concrete cases through it: the
data flow in ordinary operation, limits, errors and mode changes, and the
budgets for area, timing, power and scan. Findings R1 to R14 came from that
review. A second review of the changed plan worked through the protocol's own
cases and found C1 to C5. The Murphi models of the replay path found M1 to
M4 (see *Replay path models*). Every fix below is part of *ide_rx
specification*. The plan for release 1.1 was reviewed in the same way, and
its findings E1 to E5 are in section Release 1.1.

The tests are the twelve runs of the top-level testbench (workload, mixed,
replay, tags, bounds, resets, bist, regs and tap, a second bist run with one
stuck bit injected into every macro model, a third with a read-after-read
fault in the replay-state model, and a fourth with dense traffic at BIST
entry), the BIST run on the faulty macro models, the project's own four-state
reset simulation, the scan shift and BIST simulations of both routed netlists,
and the flow runs named. A row that says "passes" passed in the bench of
2026-12-26, where all twelve runs and the faulty-model BIST run passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 2 KB group waits for its tag and drains while about 60 minimum TLPs
       arrive. A small descriptor queue withholds credits, and the port falls
       to about 4.6 bytes per cycle.
     - high
     - Groups are capped at 8 TLPs and 256 stored beats, and the stores are
       sized for this mix (96 TLP descriptors, 88 groups, 72 first counters,
       512 beats).
     - bench run mixed, a group of 256 stored beats in 1, 2, 4 or 8 TLPs on
       each port followed by minimum groups, asserting that no credit is
       withheld and that each of 1,500 cycles takes a beat
     - passes, bench of 2026-12-26
   * - R2
     - The secure bit was read at beat 0, but a tag failure is known 10 to 17
       cycles later, so the next groups of the stream were released.
     - high
     - 64 insecure flags for each port, checked when a group reaches the head
       of the in-order release buffer. Hardware never writes the 64x21.
     - bench run tags, a MAC failure followed by groups of the same and of
       another stream, then a re-key of both
     - passes, bench of 2026-12-26
   * - R3
     - The installed macro models OR each write into the old word, and the
       register file's model has the wrong ports. Counters 5, 6, 7 read as a
       duplicate and March C- fails a good macro.
     - medium
     - Own model of each macro type with overwrite and the LEF's pins, and a
       faulty variant for BIST.
     - bench run replay (5, 6, 7, then 7 and 6 as DUPLICATE), bench run
       workload (880 stored beats a port, round the buffer once) and mixed
       (about 1,350, twice round), bench run bist (good models pass)
     - passes, bench of 2026-12-26
   * - R4
     - H came from the stream's slot, while the crypto cluster found the key
       from its own binding, which nothing ordered against a re-key.
     - medium
     - ``cx_req_slot`` goes with each mask request, the slot used for H.
     - bench run tags, a stream re-keyed to another slot while 60 of its
       groups arrive between groups of another stream, all passing
     - passes, bench of 2026-12-26
   * - R5
     - A core reset alone with the link's credits used up strands them, and
       masks requested before the reset pair with new groups.
     - high
     - ``rxP_active`` low in reset and BIST, full credits when it rises, the
       link clears its count. Tags carry port and sequence, and returns not
       outstanding are discarded.
     - bench run resets, a core reset in mid-traffic with masks outstanding, a
       register access in the first register cycle after it, then traffic that
       must pass
     - passes, bench of 2026-12-26
   * - R6
     - With a synchronized release, ``trst_n`` held low with TCK stopped
       leaves the TAP and ``test_mode`` unknown.
     - high
     - TAP controller, instruction and test-mode registers clear
       asynchronously on ``trst_n`` and are on no chain.
     - bench runs tap and resets (IDCODE right after ``trst_n`` rises,
       ``trst_n`` in mid-shift), four-state reset simulation with TCK stopped
     - passes: bench runs, bench of 2026-12-26, and ``make reset-x``, which
       also fails as required when any one domain's reset is skipped
   * - R7
     - BIST ran beside live traffic, so write-backs landed in cells March C-
       reads, and ``bist_mode`` crossed from TCK unsynchronized.
     - high
     - The request is synchronized, the ports drain with credits withheld,
       BIST owns every macro port and is left through a core reset.
     - bench run bist, requested while traffic arrives, good models pass. BIST
       run on the faulty models, the bench's bist runs with injected stuck bits
       and with a read-after-read fault, every macro's first failing address
       through the TAP; ``make bist-netlist`` and ``bist-netlist-faulty`` on
       both routed netlists
     - passes, bench of 2026-12-26. All 21 faulty addresses 13,360 cycles after
       the request; on the routed netlists six faulty macros flagged at their
       first failing addresses (run 08)
   * - R8
     - A 600-beat group fills the 512-beat buffer before its MAC arrives,
       and the port deadlocks.
     - high
     - The group bounds are enforced. A group that breaks them fails, and
       credits keep flowing to its last beat.
     - bench run bounds, groups of 257 stored beats and of 9 TLPs, each
       followed by good traffic
     - passes, bench of 2026-12-26
   * - R9
     - A subkey written as four 32-bit accesses could be looked up half old
       and half new.
     - medium
     - The subkey is staged and committed in one cycle. A lookup of that
       slot in the same cycle waits one cycle.
     - bench run regs, a slot rewritten while 50 groups look it up, with data
       that hashes alike under both keys, so only a half key fails
     - passes, bench of 2026-12-26
   * - R10
     - The macros alone use about 2.4% of static drop at the top at 1.25
       times load, against the 1.9% the plan gave the top.
     - high
     - The split is 2.1% for the top and 0.3% in a partition. Bumps are
       pad-sized feed points, and the grid is sized from a drop analysis.
     - static IR at both levels on the first power grid
     - first grid at placement: partition 0.27% (limit 0.3%), top 1.50% (limit
       2.1%), at default activity, not the workload's
   * - R11
     - Scan legs of about 20 mm and 13 to 26 mm of stitching give 4 to 7% of
       the routed signal wire.
     - high
     - Scan wire is defined, chains are ordered from placement, and the
       ratio is measured at the first global route.
     - ``make scan-wire`` on both routed levels, judging the die, and
       ``scan-wire-bad``
     - passes: 3.78% of the die in release 1.2 (run 23; the partition alone
       4.08%, the top 2.87%), with chains ordered as serpentines of strips
       sized to the flop density
   * - R12
     - A 2 KB group of header-only TLPs is 340 beats and 170 descriptors, so
       two of them overflow 512 beats.
     - medium
     - Groups are bounded in stored beats and TLPs, as R1 and R8.
     - bench run bounds, as R8
     - passes, bench of 2026-12-26
   * - R13
     - About 650 macro inputs at the top need two hold buffers each, and one
       more per 17 ps of macro clock lag. At 35 ps the top passes 10%.
     - medium
     - Macro clock pins within about 20 ps of their launching flops, which
       stand beside the macro pins.
     - memory clock offsets and hold-buffer area of each routed level
       (``make measures``)
     - partition: +14 to +22 ps, hold cells 4.67% (run 10), 4.06% (run 12).
       Top: the key table's register files were +49 to +66 ps in run 10, their
       clock pins loading 25 fF each; each memory's clock twin is now the
       largest clock buffer, and the top's register and memory arrivals span
       71 ps instead of 91 (run 11). Hold cells 4.35% in the partition and
       8.94% at the top (run 18). The offsets themselves were not measured
       again
   * - R14
     - With the exit lockup latch inside the partition, the 520 um leg to
       ``scan_out`` had about 30 ps of slack before skew.
     - medium
     - Exit lockup latches stand in the top's east column beside
       ``scan_out``.
     - shift-mode timing at both corners on the routed top, flat timing in
       shift mode, ``make scan-shift`` through all 32 chains
     - passes: flat shift setup +20.9 ps SS, from ``scan_lockup_exit_0`` to
       ``scan_out[0]``, and flat hold +26.2 ps SS and +9.2 ps FF (run 18). In
       the other modes the exit latches borrow, so the top's setup reads 0.0 ps
       there
   * - C1
     - Only the first counter of a group is authenticated, so a replayed
       group with a fresh second counter passes.
     - high
     - The group fails unless every TLP carries the first TLP's stream and
       sub-stream and counters run on from the first.
     - bench run replay, a group whose third counter skips one and a group
       whose second TLP changes sub-stream
     - passes, bench of 2026-12-26
   * - C2
     - With the switch core stalled, the descriptor queue overflowed.
     - high
     - Credits are paced by free beats, TLPs and groups together.
     - bench run bounds, ``swP_ready`` low for 1,000 cycles with traffic on
       every port and credits withheld for at least the last 200, nothing
       lost
     - passes, bench of 2026-12-26
   * - C3
     - A mask requested before a core reset returned after it and was taken
       for a new group.
     - high
     - The crypto cluster returns within 128 cycles, and ``rxP_active`` stays
       low for 160 cycles after a core reset.
     - bench run resets, masks returned 90 to 118 cycles after acceptance and
       across a core reset, then groups that must pass
     - passes, bench of 2026-12-26
   * - C4
     - A re-key cleared the insecure flag at once and released old groups
       queued behind a failed one.
     - high
     - The flag clears only once every group begun before the write has left
       the buffer.
     - bench run tags, a failed group and queued groups of its stream held by
       the switch core, a re-key while they wait, and a second re-key refused
     - passes, bench of 2026-12-26
   * - C5
     - With ``rxP_active`` low the last beats of an open group never came,
       so BIST never started.
     - medium
     - The incomplete last group is discarded on BIST entry.
     - bench run bist, requested while sparse traffic arrives, so that ports
       hold an incomplete group at entry (all four at seed 7 on the RTL of
       release 1.0; three of four when the 1.0 bench ran on the RTL of 1.1,
       whose request takes effect half a TCK cycle earlier)
     - passes, bench of 2026-12-26; passes on release 1.1 (run 20)
   * - M1
     - A write-back a fixed 4 or more cycles after the read meets the read of
       a later TLP on the single port, because counter beats can be any
       number of cycles apart beyond four. Two minimum TLPs back to back lose
       the first one's update.
     - high
     - The write-back goes 5 cycles after the read, or 6 when a read takes
       that cycle, and the waiting state stays in the forwarding comparison.
     - pipeline model with the waiting write-back, bench runs tags and
       bounds, in which write-backs meet reads on every port
     - model and bench runs pass, bench of 2026-12-26
   * - M2
     - Free macro cycles exist only for well-formed traffic. A link sending
       only two-beat TLPs takes every cycle, and a register access of the
       replay state waits as long as the flood lasts.
     - medium
     - A register access that has waited 16 cycles holds the port's credits
       back until it gets a free cycle.
     - a bench run flooding two- and three-beat TLPs around replay register
       accesses
     - planned, no bench run floods such TLPs yet
   * - M3
     - A register write of the replay state meets a TLP of its index between
       read and write-back, and the write-back overwrites it. Disabling the
       stream does not prevent it, because TLPs of a disabled stream are
       still checked.
     - medium
     - The order is free. Software writes the state only of a disabled
       stream with no TLP of it in flight.
     - pipeline model, which reaches the case and checks the index again once
       nothing of it is in flight
     - model passes
   * - M4
     - A register access to a partition in BIST waits for a macro cycle that
       BIST never frees, and BIST waits for the access. A write-back still in
       flight at BIST entry lands in a cell that March C- has written.
     - high
     - Register accesses to a partition in BIST get ``reg_err`` at once, and
       a port is idle for BIST only with no replay update in flight or
       waiting.
     - pipeline model, bench run bist (a partition access in BIST gets
       ``reg_err``, BIST entered with traffic passes on good models)
     - model and bench run pass, bench of 2026-12-26

A few points were noted without a change to the plan. The GHASH digit step is
about 1.04 ns at the slow corner in regular-threshold cells and 0.81 ns in
low-threshold cells (estimates), so it closes only in low-threshold cells
within the 35% SLVT bound, which the first placement must show. An event log
entry could be torn across its two 32-bit reads, so the specification states
that unread entries are never overwritten and that EVT_LO is read before
EVT_HI. The six-cycle key lookup, the BIST run length, the partition outline
and the pin density at the inner edge were recomputed and close. The outline
has since been derived again from synthesis, because the partition came to
about 62,000 cells against the plan's 26,000.

One gap in the hashing is known and left as it is. A TLP cut short by a sop
while its group goes on is not padded at the cut, so its last beat shares a
block with the next TLP's first. Such a group is MALFORMED and fails whatever
its tag, and the next group starts with a clean block.


Release 1.1
===========

The plan for release 1.1 moves the TAP's instruction register, TEST_MODE
register and BIST request bit to the falling edge of TCK and changes the two
identifiers, as an ECO of the signed-off 1.0 top (*ide_rx specification*,
section Release 1.1). It was reviewed against the requirements alone. The
review worked TAP state sequences through it (Test-Logic-Reset by TMS and by
``trst_n``, Update-IR into Run-Test/Idle and into Capture-DR of the BIST
register, ``trst_n`` released near a TCK edge), the half-period budgets at
20 ns with uncertainty and OCV, the five modes and the scan chains. It found
no fault of high severity. The fixes of E2 and E5 lie in the ECO stage and in
the ECO's sign-off configuration, and the others in the specification.
Release 1.2 keeps the TAP of 1.1 and lays both levels out anew from the
sources, with no ECO stage, so E2 and E5 concern release 1.1 alone. The
statuses give what covers each finding in release 1.2 (run 24, its release
call) and in release 1.1 (runs 20 and 21).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The moved registers keep the next-state logic of release 1.0. An ECO
       that leaves one of them on the rising edge therefore passes a bench
       that samples after the rising edge leaving Update-IR or Update-DR, and
       it passes STA.
     - medium
     - The edge itself is checked. Each updated register keeps its old value
       until the falling edge in Update-IR or Update-DR and shows the new one
       before the next rising edge. The sign-off equivalence compares each
       register's clock source and edge with a resynthesis of the patched RTL.
     - the top's sign-off equivalence; the bench's edge checks at the
       ports for TEST_MODE and the BIST request; the project's own edge check
       bound into the TAP in the RTL bench, for all three registers; the edge
       check of the netlist bench on the routed netlists
     - release 1.2 (run 24): the top's sign-off equivalence and RTL
       comparison pass; the twelve bench runs pass; ``make tap-edge``
       reports no miss (instruction register 11 changes, TEST_MODE 8, BIST
       request 2) and fails the rising-edge copy; ``make tap-edge-netlist``
       sees all 12 changes of the six flops after their falling edge, each
       flop on an inverted TCK, and fails the rising-edge copy of the
       netlist. Release 1.1: equivalence and RTL comparison pass with every register's clock
       and edge proved (7,271 of 7,271, runs 20 and 21); the twelve bench
       runs pass and ``make tap-edge`` reports no miss (runs 20 and 21);
       the bench fails the update block moved back to the rising edge,
       ``make tap-edge-poppy`` the instruction register moved back, and the
       equivalence an ECO netlist with one update flop left on its leaf
       (sign-off faults, run 21, all three in one run); ``make
       tap-edge-netlist`` sees all 12 changes of the six flops after their
       falling edge and fails the 1.0 netlist (runs 20 and 21), 0.645 to
       0.724 ns after it with the slow corner's delays (run 20)
   * - E2
     - With another thread count or tool build, make rebuilds a 1.0 top that
       differs from the released one. The ECO and its frozen comparison both
       start from it and pass, so release 1.1 can differ from the signed-off
       1.0 outside the listed cells without a check that sees it.
     - medium
     - Before any edit the ECO stage compares the SHA-256 of both levels'
       final DEF and netlist with those in the record of release 1.0 (run 19)
       and stops on any difference. The thread count stays pinned at 8.
     - the ECO stage's comparison, at the start of every ECO run
     - release 1.1: the four SHA-256 matched at the start of the ECO stage
       (run 20, and in the clean build of run 21); ``make
       ide_rx_eco1-released-bad`` fails a changed top netlist alone. The
       ECO stage and these targets run at commit b83be09. Release 1.2 has
       no ECO stage; run 24's record gives the SHA-256 of its layouts
   * - E3
     - The plan put the first Capture-DR half a period after the
       falling-edge update of the instruction register. It comes at least
       two rising edges later. The paths that have only half a period run
       from the instruction register into the rising-edge data-register and
       TDO selection logic.
     - low
     - The plan is restated. Every falling-to-rising TAP path is timed at the
       half period, 10 ns, with no exception.
     - the top's sign-off timing in every mode at SS, TT and FF, and flat
       timing with both levels linked
     - release 1.2 (run 24): the top's sign-off slack passes in every mode
       at SS, TT and FF, and flat timing in all five modes at SS and FF;
       the half-period figures below were not measured again on 1.2.
       Release 1.1: the ECO'd top's sign-off slack passes in every mode at SS, TT and
       FF (runs 20 and 21), and so does flat timing at SS and FF (run 21); paths into the update registers have 9,522.9 ps of setup
       at SS and paths from the instruction register 8,666.6 ps, about half a
       period (``make ide_rx_eco1-paths``, run 20)
   * - E4
     - The plan's reset paragraph named the controller, the instruction
       register and the test-mode register, so "keeps its clear" read as a
       new function for the BIST request bit.
     - low
     - No design change. The RTL and the interface of release 1.0 already
       clear the BIST request bit on ``trst_n``, and the plan's ECO section
       now says so.
     - bench run bist, in which ``trst_n`` at its minimum length, with the
       other two resets, clears a held request and BIST is left
     - passes on release 1.2: the twelve bench runs of the top's sign-off
       (run 24); and on release 1.1, those of the ECO'd top's sign-off
       (runs 20 and 21)
   * - E5
     - The routed 1.0 top has filler in every empty site, so a new cell goes
       only where fillers are removed, and the frozen placement comparison
       reports every removed filler.
     - low
     - Fillers are removed only under the new cells and refilled around
       them. The removed fillers are listed in the frozen table's exceptions
       with their reason and count.
     - the frozen comparison of the ECO'd top's sign-off run
     - release 1.1 alone, since release 1.2 is placed and filled anew: 68 fillers removed under the 19 new cells and 4 added back where a
       cell covered part of one, and no 1.0 cell moved (runs 20 and 21). The
       command's placement comparison leaves fill out and fails an
       exception that matches no change, so the fillers are named in the
       ECO's log and counted in a comment beside the frozen table instead
