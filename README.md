# Danderyd-MCL

Danderyd-MCL is the multicast route lookup engine of one router packet
pipeline, built in ASAP7 for a 1.125 GHz core clock (888 ps). A lookup of a
group, a source and an ingress interface resolves both addresses to class IDs,
probes the (S,G) and (*,G) routes of those classes, and returns the most
specific route with its RPF check, in request order. Eight hardened bank
slices (`mcl_slice`, three 256x64 SRAMs each) stand in the two arms of an L,
and the top (`mcl_top`) holds the request stage, the 48-slot lookup window,
the crossbars, the merge logic and the register port in the corner.

![Final top: slices 0 to 3 in the west arm, 4 to 7 in the south arm, logic in the corner](runs/pictures/mcl_top-final.png)

The design is **not signed off**: the slice passes sign-off, the top does
not (see below). The figures come from commit 7267772 and the runs named in
runs/index.rst. SRAM figures rest on the SRAM's typical-only view and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 888 ps | slice +89.7 ps, top +29.1 ps (sign-off) | run 14 |
| Hold, FF | met | slice +9.3 ps, top +8.4 ps (sign-off) | run 14 |
| Latency, no conflicts or chains | at most 28 cycles | 22 cycles | bench `smoke` |
| Throughput, uniform keys, no chains | at least 850 per 1,000 cycles | 1,000 | bench `throughput` |
| Chain step | 2 cycles | 2 cycles | bench `chains` |
| Virus accepts a lookup every cycle | every cycle after warm-up | every cycle of 3,000 | bench `virus` |
| Skew through the hierarchy | 100 ps | 42.7 ps (SS), 59.6 ps (FF) | `make flat-skew`, run 14 |
| Top registers against the slices (plan) | 30 ps | 23.0 ps (SS), 42.8 ps (FF) (open) | `make flat-skew`, run 14 |
| Static IR drop at 1.25 x virus | 3% per rail | 3.02% VSS at slice 3 (open) | `make flat-ir`, run 14 |
| IR drop at 1.0 x, slice / top share | 0.5% / 1.9% | 0.31% / 2.15% VSS (open) | run 14 |
| SRAM power in the virus run | at least 2.5 mW (estimate) | 3.16 to 3.17 mW | `make design-targets` |
| Slice utilization | 53% | 53.0% | run 14 |
| Channels between slices | at most 12 um | 11.88 um (west), 11.83 um (south) | `make design-targets` |
| SLVT share | at most 25% of cells | 0% | `make design-targets` |
| Cells at synthesis, slice / top | at most 24,000 / 190,000 | 8,887 / 94,266 | run 14 |
| Die area at RTL freeze, slice / top | at most 7,925 / 310,220 um2 | 7,924 / 310,219 um2 (L 156,784 um2) | run 14 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 supply | as specified | run 14 |

## Closed and open

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
review table (doc/design_review.rst), the RTL of both levels, the
self-checking bench with its reference model, mutants and coverage at both
levels, both levels routed to GDS with their hand-off views, and a whole
sign-off run of each level. The slice gives SIGNOFF PASS. The own checks
run: scan shift through every chain, a four-state smoke run, the slice's
netlist against its RTL, flat timing and skew across the hierarchy, the
design targets and the flat IR drop.

RTL freeze: the RTL is frozen at commit 35bf64e. A later change needs a
reason from a report, a review or a failing test.

Open, each listed in signoff/pending with its figure:

- Static IR drop: the top's VSS reaches 2.15% at the north end of slice 3
  against its 1.9% share, and the flat figure 3.02% at 1.25 times the
  virus power against 3%. The IR ECO of local straps and vias has not been
  written, so the maps in runs/pictures are the state before it.
- Clock balance: the top's registers lie 42.8 ps from the slices'
  flip-flops at FF (23.0 ps at SS) against the plan's 30 ps, and with the
  port reference that flat timing takes, output hold at the result port
  misses by 6.4 ps at FF. Skew over all registers is 42.7 ps (SS) and
  59.6 ps (FF) against the 100 ps target.
- `make signoff` has been run step by step, not in one call from an empty
  build folder.

## Building and testing

The test command is `make ci`: the bench, its mutants and coverage through
sign-off at both levels, the slice from synthesis to placement with its
equivalence and scan checks, the early sign-off of both levels, the
floorplan check, and each own check on a bad input. `make views` builds the
hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of both levels under
build/, and `make signoff` rebuilds both levels from the RTL to GDS and runs
sign-off and the own checks. `make maps` and `make pictures` draw the IR and
power maps and the pictures in runs/pictures.

The project needs the sign-off command `signoff`, which judges every level
against its limits in signoff/, the ASAP7 platform of OpenROAD-flow-scripts
($FLOW_HOME), OpenROAD and KLayout for pictures and GDS, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst.
