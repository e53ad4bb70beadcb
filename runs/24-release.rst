=================================
Run 24: release 1.2, make release
=================================

Both levels signed off with the release bars and checked by every project
check in one uninterrupted call, ``make release THREADS=8
SIGNOFF_DIR=build/signoff/release``, at commit c528a27. The call ran in the
build folder of run 23's layouts, not in a clean clone: every layout stage
compared its inputs' content with its signature, found them unchanged and was
not run again, so the call went straight to the hand-off views, the
partition's sign-off run, the own checks with the timed netlist runs in two
lanes beside them, and then the top's sign-off run. It began at 04:35 and
ended at 06:05, 1 hour 31 minutes, with exit status 0.

Nothing in the design, the flow or the checks changed against run 23's
release call but the scan capture test's four patterns (e7c22ab) and the
top's figures in ``runs/signoff.csv`` (48a73e0). No clean-clone build of
release 1.2 was made; the layouts are those of run 23, which were themselves
a rebuild from the place stage that equalled the earlier attempt byte for
byte.

Released layouts
================

The SHA-256 of the files that the call signed off::

    1fc353c9935e20551ac94476765005ad490ae1568e98e304bfc95ef2c02c7768  ide_rx/final.def
    f8991ef8fe68e799343f61998ecc5dc1a2993e942b7561990c712d0a8db5551a  ide_rx/final.v
    6db8752c2dc1f57e9fed9431e589525ed6fed20aafd22a104f8e462cae15e369  ide_rx/final.spef
    158f4549fcc1e00ce787664f77f0a83199116b33f2e280a92df43319e3f877e2  ide_rx_port/final.def
    29d4ad4cca97d94fff08dee98f35b81ab380fd281d9cf5cf826a289ee30452b1  ide_rx_port/final.v
    1c4d84bc652e0786b98e48ce06924b142ccfefcbaabd9eeed1fa2cfec5eed8a9  ide_rx_port/final.spef

``make handoff`` wrote the 25 files of release 1.2 and their MANIFEST, whose
netlist and SPEF rows carry the same SHA-256.

Timeline
========

======================================================  =====  ============
Step                                                    Start  Length
======================================================  =====  ============
Layouts of both levels (up to date) and hand-off        04:35  under 1 min
Partition sign-off run, ``signoff run -j 6 --release``  04:35  46 min
Own checks, one lane, 30 targets                        04:35  44 min
Timed netlist runs, one lane a corner                   04:35  61 and 64 min
Top sign-off run, ``signoff run -j 10 --release``       05:21  45 min
======================================================  =====  ============

Verdicts
========

The partition's run::

    PASS  slack        72 of 72 items passed, 1301 s
    PASS  mutants      2 of 2 items passed, 2686 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_bytes_per_cycle=8 synth_cells=63329 die_area_um2=31695 core_area_um2=31306
      cell_area_um2=13479 wire_length_um=5.0888e+05 power_mw=45.481 period_ns=1 setup_slack_ns=0.049633
      hold_slack_ns=0.009602 timed_endpoints=1.6995e+05 exceptions=5 excepted_endpoints=62313 max_delays_ns=5
    SIGNOFF PASS ide_rx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run::

    PASS  crossings    17 of 17 items passed, 104 s
    PASS  slack        105 of 105 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 2452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 244 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_port_bytes_per_cycle=8 synth_cells=17397 die_area_um2=1.5362e+05 core_area_um2=1.5241e+05
      cell_area_um2=5210.8 wire_length_um=6.6752e+05 power_mw=229.3 period_ns=1 setup_slack_ns=0
      hold_slack_ns=0.002865 timed_endpoints=83495 exceptions=14 excepted_endpoints=44784 max_delays_ns=26.3
    SIGNOFF PASS ide_rx: 31 passed; not applicable: frozen, antenna, rebuilt

Slack by corner, equal in func, capture and bist (and tap at the top), ps:

==========  ======  ======  ======  ======  ======  ======
Level       Setup                   Hold
----------  ----------------------  ----------------------
..          SS      TT      FF      SS      TT      FF
==========  ======  ======  ======  ======  ======  ======
partition   +49.6   +175.8  +236.9  +32.0   +18.2   +9.6
top         0.0     0.0     +30.1   +26.5   +15.8   +2.9
==========  ======  ======  ======  ======  ======  ======

The top's setup reads 0.0 ps at the scan chains' exit lockup latches, which
borrow by design; in shift it is +143.3 ps at SS. Its worst hold at FF is
``cx_req_ready`` into ``u_mask_arb.cx_req_counter[23]``. Coverage: partition
98.3% of lines and 98.1% of branches, top 98.6% and 98.2%. Mutants: partition
26 of 30 (86.7%) and control 19 of 20, top 28 of 30 (93.3%) and control 20 of
20. Static drop: partition 0.161% (1.13 mV) at 45.5 mW, top 1.74% (12.19 mV)
at 229.3 mW. DRC: 0 judged markers, the top on 311 of its 1,552 windows.

Own checks
==========

Every own check passed, each beside the bad case that it must fail::

    PASS targets          PASS check-targets-bad    PASS scan-wire       PASS scan-wire-bad
    PASS flat-timing      PASS flat-timing-bad      PASS measures        PASS measures-bad
    PASS endpoint-slack   PASS endpoint-slack-bad   PASS scan-shift      PASS scan-shift-bad
    PASS scan-capture     PASS scan-capture-bad     PASS bist-netlist    PASS bist-netlist-faulty
    PASS reset-x          PASS reset-x-bad          PASS reset-x-netlist PASS reset-x-netlist-bad
    PASS tap-edge         PASS tap-edge-bad         PASS tap-edge-poppy  PASS tap-edge-bad-poppy
    PASS tap-edge-netlist PASS tap-edge-netlist-bad PASS port-checks     PASS port-checks-bad
    PASS scan-capture-timed-SS  PASS bist-netlist-timed-SS  PASS bist-netlist-timed-faulty-SS
    PASS scan-capture-timed-FF  PASS bist-netlist-timed-FF  PASS bist-netlist-timed-faulty-FF

Their figures, from the logs in ``build/signoff/release``:

* ``targets``: mid-strip utilization 52.3% (band 50-58%), channels 5.40 um,
  pins south 278, north 272, east 156, west 227; 32 chains of 2,813 to 2,815
  flops (0.07%), 7,037 top scan flops and partition segments of 2,594 and
  2,595.
* ``scan-wire``: 3.78% of the die (102,377 um over 2,705,344 um; the top
  2.87%, the partition alone 4.08%); the bad case fails the die at 4.55%.
* ``flat-timing``: setup and hold met in all five modes at SS and FF, hold
  +27.3 ps SS and +6.4 ps FF, clk_core skew 61.7 ps SS over 89,926 pins (57.8
  ps FF).
* ``measures``: partition utilization 52.6%, SLVT 3.1%, hold buffers 3.26%
  (7,147 cells, 439 um2); top SLVT 10.0%, hold buffers 8.33% (6,758 cells, 434
  um2). The bad case fails all three items at 63.3%, 66.8% and 14.00%.
* ``endpoint-slack``: at SS the top's registers +7.4 ps (``sw0_ready`` into
  ``u_port0/sw_ready``), outputs +6.7 ps (``sw2_data[32]``), clock gates +152.1
  ps; at TT +134.9, +161.0 and +389.7 ps; at FF +199.7, +239.7 and +499.4 ps.
* ``scan-shift``: every chain 2,813 to 2,815 long, 73 s.
* ``scan-capture``: 4 patterns, 356,786 bits compared, 3,442 masked, 74,049
  differing from a pure shift (828 s); the bad case fails chain 19 alone, 1 of
  11,130 unloaded bits (865 s).
* ``bist-netlist``: all 21 macros pass, done 60 to 4,400 core cycles after the
  request at the second poll; on faulty models exactly the 6 faulty macros are
  flagged at their first faulty addresses.
* ``reset-x``, ``reset-x-netlist``: no control output unknown with TCK stopped
  and running; on the netlists ``rx0_active`` rises 163 cycles after
  ``rst_core_n``, then 32 credits.
* ``tap-edge``: the instruction register 11 changes and 10 holds, TEST_MODE 8
  and 9, the BIST request 2 and 3, no miss; ``tap-edge-netlist``: 12 changes of
  the 6 flops seen after their falling edge, each flop on an inverted TCK.
* ``port-checks``: the twelve bench runs with the port checks bound in pass,
  and the bad inputs fail.
* Timed runs with both levels' SDF: scan capture with 4 patterns, 352,055
  captured states compared (8,173 masked) and 2,720 bits at ``scan_out``, no
  timing-check violation at SS or FF. BIST through the TAP: all 21 macros done
  60 to 4,400 core cycles after the request at both corners; the timing-check
  violations, counted and not failed, are 7,744 at SS, all before 3.2 ns, and
  1,860 at FF, all before 0.92 ns, while the resets are held. On the faulty
  models: 7,753 at SS, all before 3.2 ns; 2,076 at FF, of which 3 come later,
  hold misses of 2 ps at ``u_key_table.bank_key[214]`` behind the faulty
  register-file model, which runs without pin delays.

Beside the call, on the same layouts
====================================

``make scan-enable`` (04:35 to 04:37, beside the call's first checks):
``scan_en`` must settle 3.40 ns before a ``clk_core`` capture edge at SS
(1.67 ns at FF) and hold 0.35 ns after it (0.21 ns), and settle 0.90 ns
before a ``clk_reg`` capture edge (0.41 ns) and hold 0.25 ns after it (0.16
ns).

``make scan-capture-timed-slow`` and ``make scan-capture-timed-bad`` at SS
(07:44 to 07:48, after the call; neither is among the release's checks):

* ``scan-capture-timed-slow-SS`` PASS: the check failed on chain 19 alone, 1
  of 11,035 captured states, with one gate before flop 34 of the chain slowed
  to 2 ns, and no timing-check violation.
* ``scan-capture-timed-bad-SS`` FAIL: failing chains 18 and 19, expected 19.
  Chain 19's flop 456 (``u_replay_check.reg_rsp_rdata[25]`` of ``u_port2``)
  captured X against 1, and chain 18's flop 390 captured 0 against 1. A trace
  of the partition's netlist from the changed gate's output reaches only
  ``reg_rsp_rdata[25]``, whose output reaches
  ``u_port_link.cfg_rsp_rdata[25]``, the partition's segment 2 and so chain
  18. The timed test pulses ``clk_core`` twice, so the second pulse carries
  the first pulse's wrong value one flop on; the check's expectation of the
  changed gate's chain alone does not allow for that. The zero-delay
  ``scan-capture-bad`` pulses once and fails chain 19 alone.

The check's expectation was mended: the variant script now names the chains
of the flops whose D cone the changed gate's flop feeds ("second-pulse
chains", here 18, found by a trace of the partition's netlist; where the cone
leaves the level or reaches a clock gate it names none), and the check wants
the own chain to fail and no chain outside those two sets. Then
``scan-capture-timed-bad-SS`` and ``-FF`` PASS (chains 18 and 19, 204 and 209
s, no timing-check violation), and with the script made to name no
second-pulse chain the SS run FAILs on chains 18 and 19, as it must.
The zero-delay ``make scan-capture-bad``, which runs the same script, was run
again after the change: PASS, chain 19 alone (1 of 11,130 unloaded bits, 746
s).
