# ide_rx

ide_rx is the receive integrity and replay-window checker of a four-port chiplet
switch bridge, in ASAP7 at 1.0 GHz. Each port takes one 64-bit beat per cycle
from the die-to-die link, checks every TLP against its sub-stream's 64-entry
replay window, folds each MAC group into a GHASH, compares the masked tag with
the group's 96-bit MAC and releases the group to the switch core or drops and
logs it. The block is four hardened `ide_rx_port` partitions and a top with the
key table, mask arbiter, event log, register port, memory BIST and an IEEE
1149.1 TAP, with 21 SRAM macros and 32 scan chains.

![Routed port partition (run 03)](runs/ide_rx_port_layout.png)

The design is **not signed off**. Sign-off has run on the bench only; the
layout has not been through a whole sign-off run yet. Open items are listed in
`signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, lowest port | at least 8.0 bytes per cycle | 8.000 | bench run workload, sign-off bench of both levels |
| Bench runs | all pass | 10 of 10 at the top and through the partition | `signoff run --only lock,design,bench` |
| Mutants caught | at least 85% | 90% top, 73% partition (pending) | run 05 |
| Setup at SS, partition | WNS >= 0 (issue goal: within 5% at placement) | +13.7 ps at global route; +40.6 ps routed (older RTL) | runs 04 and 03 |
| Setup at SS, top | WNS >= 0 | 0.0 ps at global route (-13.4 ps placed) | run 04 |
| Hold, partition routed | >= 0 at SS and FF | +27.7 ps SS, +7.8 ps FF | run 03 |
| Cells, partition | about 26,000 (limit 78,000) | 63,327 after synthesis | run 04 |
| Cells, top's own logic | about 12,000 (limit 36,000) | 17,337 after synthesis | run 04 |
| Utilization, partition | 54% | 55.2% | run 04 |
| SLVT share | at most 35% of cells | 1.9% partition | run 04 |
| Static drop at the workload's power | 0.3% partition, 2.1% top | 0.27% and 1.50% at placement, default activity | run 02 |
| Clock skew | 100 ps across the hierarchy | 38.8 ps inside the partition; flat skew not measured | run 03 |
| Hold-buffer area | under 10% of cell area | 5.6% partition | run 03 |
| Scan | 32 chains within 2% | 0.07% spread at the top placement | run 02 |
| Scan wire | under 4% of signal wire | 6.7% partition, 7.2% top, at global route (estimate) | run 04, `flow/check/scan_wire.tcl` |
| BIST | every macro, faulty model caught within 50,000 cycles | 21 of 21 caught, 13,358 cycles, on RTL; also in bench run bist with injected stuck bits | `make bist-faulty` |
| Reset | no control output unknown | passes with TCK stopped and running | `make reset-x` |
| Equivalence | placed partition equal to RTL | proved | `make ide_rx_port-eqcheck` |

## Using it

The tools needed are the team's synthesis, layout, simulation and equivalence
tools (see `tools/README.rst` for versions and which step each runs),
OpenROAD, Verilator, KLayout, and the machine's `signoff` command, which is the
project's sign-off. `FLOW_HOME` must point at the OpenROAD flow scripts, whose
ASAP7 platform files are used where they lie.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: lock, bench sign-off of both levels, partition flow to placement, equivalence, early sign-off, floorplan and scan targets, documents |
| `make bench` | every bench run in the simulator |
| `make ide_rx_port-place`, `make ide_rx-groute` | a level through a stage |
| `make final`, `make gds`, `make handoff` | routed databases, GDS and the hand-off views |
| `make model` | the Murphi models (needs rumur) |
| `make reset-x`, `make bist-faulty` | four-state reset simulation, BIST on faulty macro models |

The test command is `make ci`.

## Documents

`doc/spec.rst` is the specification, `doc/interface.rst` what is seen at the
ports and registers, `doc/design_review.rst` the review findings and what covers
them, `doc/model.rst` the protocol models, and `doc/integration.rst` the notes
for chip integration. `runs/` keeps the run table and records.
