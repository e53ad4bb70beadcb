=====================
ide_rx design review
=====================

The plan was reviewed against the requirements before design work began. The
reviewers had no part in the plan and worked concrete cases through it: the
data flow in ordinary operation, limits, errors and mode changes, and the
budgets for area, timing, power and scan. Findings R1 to R14 came from that
review. A second review of the changed plan worked through the protocol's own
cases and found C1 to C5. Every fix below is part of *ide_rx specification*.

The tests are the runs of the top-level testbench (bench run workload, mixed,
replay, errors, rekey, stall, resets, bist, regs and tap), the project's own
four-state reset simulation, and the flow runs named. None of them has run
yet, so every row is planned.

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
       sized for this mix (at least 73 descriptors, 53 groups).
     - bench run mixed, asserting that no credit is withheld
     - planned
   * - R2
     - The secure bit was read at beat 0, but a tag failure is known 10 to 17
       cycles later, so the next groups of the stream were released.
     - high
     - 64 insecure flags for each port, checked when a group reaches the head
       of the in-order release buffer. Hardware never writes the 64x21.
     - bench run errors, a MAC failure followed by groups of the same and
       other streams
     - planned
   * - R3
     - The installed macro models OR each write into the old word, and the
       register file's model has the wrong ports. Counters 5, 6, 7 read as a
       duplicate and March C- fails a good macro.
     - medium
     - Own model of each macro type with overwrite and the LEF's pins, and a
       faulty variant for BIST.
     - bench run replay (5, 6, 7), bench run workload (wraps the buffer
       twice), bench run bist (good models pass)
     - planned
   * - R4
     - H came from the stream's slot, while the crypto cluster found the key
       from its own binding, which nothing ordered against a re-key.
     - medium
     - ``cx_req_slot`` goes with each mask request, the slot used for H.
     - bench run rekey, groups before and after a re-key all pass
     - planned
   * - R5
     - A core reset alone with the link's credits used up strands them, and
       masks requested before the reset pair with new groups.
     - high
     - ``rxP_active`` low in reset and BIST, full credits when it rises, the
       link clears its count. Tags carry port and sequence, and returns not
       outstanding are discarded.
     - bench run resets, with the buffer full and masks outstanding, and an
       access in the first cycle after
     - planned
   * - R6
     - With a synchronized release, ``trst_n`` held low with TCK stopped
       leaves the TAP and ``test_mode`` unknown.
     - high
     - TAP controller, instruction and test-mode registers clear
       asynchronously on ``trst_n`` and are on no chain.
     - four-state reset simulation with TCK stopped, bench run tap (IDCODE
       right after ``trst_n`` rises)
     - planned
   * - R7
     - BIST ran beside live traffic, so write-backs landed in cells March C-
       reads, and ``bist_mode`` crossed from TCK unsynchronized.
     - high
     - The request is synchronized, the ports drain with credits withheld,
       BIST owns every macro port and is left through a core reset.
     - bench run bist, started with traffic present, catching the faulty
       model within 50,000 cycles
     - planned
   * - R8
     - A 600-beat group fills the 512-beat buffer before its MAC arrives,
       and the port deadlocks.
     - high
     - The group bounds are enforced. A group that breaks them fails, and
       credits keep flowing to its last beat.
     - bench run errors, groups of 257 stored beats and of 9 TLPs, each
       followed by good traffic
     - planned
   * - R9
     - A subkey written as four 32-bit accesses could be looked up half old
       and half new.
     - medium
     - The subkey is staged and committed in one cycle. A lookup of that
       slot in the same cycle waits one cycle.
     - bench run regs, lookups of a slot while it is rewritten
     - planned
   * - R10
     - The macros alone use about 2.4% of static drop at the top at 1.25
       times load, against the 1.9% the plan gave the top.
     - high
     - The split is 2.1% for the top and 0.3% in a partition. Bumps are
       pad-sized feed points, and the grid is sized from a drop analysis.
     - static IR at both levels on the first power grid
     - planned
   * - R11
     - Scan legs of about 20 mm and 13 to 26 mm of stitching give 4 to 7% of
       the routed signal wire.
     - high
     - Scan wire is defined, chains are ordered from placement, and the
       ratio is measured at the first global route.
     - scan-wire measurement at the first global route of both levels
     - planned
   * - R12
     - A 2 KB group of header-only TLPs is 340 beats and 170 descriptors, so
       two of them overflow 512 beats.
     - medium
     - Groups are bounded in stored beats and TLPs, as R1 and R8.
     - bench run errors, as R8
     - planned
   * - R13
     - About 650 macro inputs at the top need two hold buffers each, and one
       more per 17 ps of macro clock lag. At 35 ps the top passes 10%.
     - medium
     - Macro clock pins within about 20 ps of their launching flops, which
       stand beside the macro pins.
     - hold-buffer area of each level from the first clock tree
     - planned
   * - R14
     - With the exit lockup latch inside the partition, the 520 um leg to
       ``scan_out`` had about 30 ps of slack before skew.
     - medium
     - Exit lockup latches stand in the top's east column beside
       ``scan_out``.
     - shift-mode timing at both corners after the first clock tree
     - planned
   * - C1
     - Only the first counter of a group is authenticated, so a replayed
       group with a fresh second counter passes.
     - high
     - The group fails unless every TLP carries the first TLP's stream and
       sub-stream and counters run on from the first.
     - bench run replay, a replayed group with a changed second counter
     - planned
   * - C2
     - With the switch core stalled, the descriptor queue overflowed.
     - high
     - Credits are paced by free beats, TLPs and groups together.
     - bench run stall, ``swP_ready`` low in mid-traffic with nothing lost
     - planned
   * - C3
     - A mask requested before a core reset returned after it and was taken
       for a new group.
     - high
     - The crypto cluster returns within 128 cycles, and ``rxP_active`` stays
       low for 160 cycles after a core reset.
     - bench run resets, a late mask after a core reset
     - planned
   * - C4
     - A re-key cleared the insecure flag at once and released old groups
       queued behind a failed one.
     - high
     - The flag clears only once every group begun before the write has left
       the buffer.
     - bench run rekey, failed group, queued groups, re-key
     - planned
   * - C5
     - With ``rxP_active`` low the last beats of an open group never came,
       so BIST never started.
     - medium
     - The incomplete last group is discarded on BIST entry.
     - bench run bist, requested in the middle of a group
     - planned

A few points were noted without a change to the plan. The GHASH digit step is
about 1.04 ns at the slow corner in regular-threshold cells and 0.81 ns in
low-threshold cells (estimates), so it closes only in low-threshold cells
within the 35% SLVT bound, which the first placement must show. An event log
entry could be torn across its two 32-bit reads, so the specification states
that unread entries are never overwritten and that EVT_LO is read before
EVT_HI. The six-cycle key lookup, the BIST run length, the partition outline
and the pin density at the inner edge were recomputed and close.
