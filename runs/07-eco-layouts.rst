=============================================
Run 07: both levels to GDS with the ECO stage
=============================================

``make ide_rx-final THREADS=8`` from the landing's RTL (partition BIST
selection registered, the top's memories kept with their units until the
ports drain), with the flow of this landing: serpentine scan order, a buffer on
every port that meets logic, the held test nets buffered, setup repair only on
the global routes, and an ECO stage on the extracted routes that repairs slew,
setup (top) and hold and reroutes what it touched. The partition took about
15 minutes from the netlist to GDS and the top 35 minutes from synthesis.
Figures are from the flow's own reports on the extracted layouts, in ps.

=====================================  =====================  =====================
Figure                                 Partition              Top
=====================================  =====================  =====================
Setup WNS, SS (func; TNS)              +44.7 (0)              -0.0 (0)
Setup WNS, FF                          +225.9                 +55.4
Hold WNS, SS / FF                      +29.9 / +9.9           +18.2 / +5.8
Register clock arrival, SS             384 to 420 (36.0)      partition pins 360 to 387
Memory clock after launching flops     +14 to +20             +27 (log), +64 to +79 (key table)
Standard cells                         83,400                 35,782
SLVT share of cells                    3.5%                   7.3%
Hold buffers, share of cell area       6.21% (11,348)         12.76% (8,767)
Router violations                      0                      0
Signal wire                            549,419 um             655,241 um
Scan wire (``make scan-wire``)         3.62%                  3.21%
=====================================  =====================  =====================

Hold repair moved from the global routes to the extracted routes. On the
first routed top the fast corner's global-route estimates had put 1,024 ends
short of hold, and 6,484 buffers went in; once extracted, those paths into the
partitions held 100 to 140 ps of spare hold and cost 39 ps of setup at SS. With
the ECO stage the top's hold buffers fell from 16.3% to 12.8% of its cell area
and its setup from -39.0 to 0.0 ps.

The project's own checks on these layouts (``make targets scan-wire measures
flat-timing``; record 08 has the netlist simulations):

* targets: every item passes at both levels but utilization. The partition
  holds 60.2% of its core in cells, taps and macros after the tree and repairs,
  against 54% at the floorplan (band 50-58%); the top's own area outside the
  partitions is 37.0% used.
* flat timing (both netlists linked, each level's parasitics): hold meets in
  every mode at SS (+18.2) and FF (+2.8). Setup misses at SS by 43.2 ps in
  func, capture and bist, on the top's input ports into the mask arbiter,
  whose budgets count from the mean arrival of every register, 45 ps later
  flat than at the top alone; in tap mode by 984 ps, on test_mode from the TAP
  through each partition to its clock gates, which the constraints bound as a
  crossing to one core cycle. Flat skew of clk_core is 145.0 ps at SS (limit
  100) and 99.0 ps at FF, from the exit lockup latches (649 ps) to the
  partitions' late memories and the key table's register files (794 ps).
* measures: SLVT 3.5% and 7.2%, hold buffers 6.21% and 12.74%.

The outline: partition 201.1 x 142.8 um, top 919.5 x 148.2 um (both a little narrower than in run 04, from the floorplan's own sizing).
