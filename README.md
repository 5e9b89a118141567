# Danderyd-MCL

Danderyd-MCL is the multicast route lookup engine of one router packet
pipeline, built in ASAP7 for a 1.125 GHz core clock (888 ps). A lookup of a
group, a source and an ingress interface resolves both addresses to class IDs,
probes the (S,G) and (*,G) routes of those classes, and returns the most
specific route with its RPF check, in request order. Eight hardened bank
slices (`mcl_slice`, three 256x64 SRAMs each) stand in the two arms of an L,
and the top (`mcl_top`) holds the request stage, the 48-slot lookup window,
the crossbars, the merge logic and the register port in the corner.

![Top after the IR ECO: slices 0 to 3 in the west arm, 4 to 7 in the south arm, logic in the corner](runs/pictures/mcl_top-final.png)

The design is signed off by the sign-off command at both levels with the IR
ECO applied (SIGNOFF PASS for `mcl_slice_eco` and `mcl_top_eco`), and every
own check passes, from the release run (run 17) on commit f6c2f78. One own
check, the four-state run, failed in that one-call run on a parser fault of
its own and passed when run again after the fix (c14276a); see Closed and
open. Release 1.0 is described in doc/release.rst. SRAM figures rest on the
SRAM's typical-only view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 888 ps | slice +89.7 ps, top +31.3 ps (sign-off, after the ECO) | run 17, f6c2f78 |
| Hold, FF | met | slice +9.3 ps, top +8.2 ps (sign-off, after the ECO) | run 17, f6c2f78 |
| Latency, no conflicts or chains | at most 28 cycles | 22 cycles | bench `smoke`, run 17 |
| Throughput, uniform keys, no chains | at least 850 per 1,000 cycles | 1,000 | bench `throughput`, run 17 |
| Chain step | 2 cycles | 2 cycles | bench `chains`, run 17 |
| Virus accepts a lookup every cycle | every cycle after warm-up | every cycle of 3,000 | bench `virus`, run 17 |
| Skew through the hierarchy | 100 ps | 44.1 ps (SS), 39.1 ps (FF) | `make flat-skew`, run 17 |
| Top registers against the slices (plan) | 30 ps | 26.1 ps (SS), 22.0 ps (FF) | `make flat-skew`, run 17 |
| Flat timing, setup SS / hold FF | met | +30.0 ps / +8.1 ps | `make flat-timing`, run 17 |
| Static IR drop at 1.25 x virus | 3% per rail | 2.43% (VDD at slice 7) | `make flat-ir`, run 17 |
| IR drop at 1.0 x, slice / top share | 0.5% / 1.9% | 0.23% / 1.71% (2.15% before the ECO) | run 17 |
| SRAM power in the virus run | at least 2.5 mW (estimate) | 3.16 to 3.17 mW | `make design-targets`, run 17 |
| Slice utilization | 53% | 53.0% | `make design-targets`, run 17 |
| Channels between slices | at most 12 um | 11.88 um (west), 11.83 um (south) | `make design-targets`, run 17 |
| SLVT share | at most 25% of cells | 0% | `make design-targets`, run 17 |
| Cells at synthesis, slice / top | at most 24,000 / 190,000 | 8,884 / 94,372 | run 17 |
| Die area at RTL freeze, slice / top | at most 7,925 / 310,220 um2 | 7,924 / 310,219 um2 (L 156,784 um2) | run 17 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 supply | as specified | run 17 |
| Mutants caught, top / slice | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 / 29 of 30 and 18 of 20 | CI on 36cd1ee |

## Closed and open

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
review table (doc/design_review.rst), the RTL of both levels (frozen at
35bf64e), the self-checking bench with its reference model, mutants and
coverage at both levels, both levels routed to GDS, the IR ECO of each
level with its own sign-off configuration and [frozen] table
(signoff/mcl_slice_eco.toml, signoff/mcl_top_eco.toml), the hand-off views,
the integration notes (doc/integration.rst), and the own checks: scan shift
through every chain, a four-state smoke run, the slice's netlist against its
RTL, flat timing and skew across the hierarchy, the design targets and the
flat IR drop. The clock between the levels is closed by a wire loop in the
registers' delay line (runs/clock-loop.rst).

Open:

- The top's closed route before the ECO reads 2.15% on VSS against its
  1.9% share. It stays in signoff/pending, since the base configuration
  judges the layout before the ECO; the ECO configuration passes.
- The four-state check failed in the release run's one call on its own
  parser (the simulator's closing warning count came after `BENCH PASS`).
  It was fixed in c14276a and passed when run again alone on the same
  build, but a whole `make signoff` with the fixed check has not been run.
- The lock check reads N/A in a clone outside the workplace that holds the
  locked limits; signoff/ holds the locked files as copied at 857a7b1.
- 1 top and 1 slice mutant of the whole draw survive, and 3 top and 2 slice
  control mutants, each with its reason in doc/verification.rst.

## Building and testing

The test command is `make ci`: the bench, its mutants and coverage through
sign-off at both levels, the slice from synthesis to placement with its
equivalence and scan checks, the early sign-off of both levels, the
floorplan check, and each own check on a bad input. `make signoff` rebuilds
both levels from the RTL to GDS, applies the IR ECOs, builds the hand-off
views, and runs the sign-off command on each level before and after its ECO
and the own checks on the layouts after it. `make views` builds the
hand-off views alone (GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, into build/handoff), `make top-paths` lists the top's worst paths
by group, and `make maps` and `make pictures` draw the IR and power maps
and the pictures in runs/pictures. doc/integration.rst tells chip
integration how to place, clock, power and time the block.

The project needs the sign-off command `signoff`, which judges every level
against its limits in signoff/, the ASAP7 platform of OpenROAD-flow-scripts
($FLOW_HOME), OpenROAD and KLayout for pictures and GDS, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst.
