# Danderyd-MCL

Danderyd-MCL is the multicast route lookup engine of one router packet
pipeline, built in ASAP7 for a 1.125 GHz core clock (888 ps), with a
1.2 GHz speed grade (833 ps) beside it. A lookup of a
group, a source and an ingress interface resolves both addresses to class IDs,
probes the (S,G) and (*,G) routes of those classes, and returns the most
specific route with its RPF check, in request order. Eight hardened bank
slices (`mcl_slice`, three 256x64 SRAMs each) stand in the two arms of an L,
and the top (`mcl_top`) holds the request stage, the 48-slot lookup window,
the crossbars, the merge logic and the register port in the corner.

![Top after the IR ECO: slices 0 to 3 in the west arm, 4 to 7 in the south arm, logic in the corner](runs/pictures/mcl_top-final.png)

Releases 1.0 (1.125 GHz) and 1.2 (with the 1.2 GHz grade) were signed off
by the sign-off command at both levels with the IR ECOs applied; their
release runs and commits are in doc/release.rst. Since release 1.2 the
register port reports every core reset on an access and keeps its
clear-pending bit through its own reset (design review R-6 and R-7), the
top's views leave out the clock ports' driver, `reg_rst_n` to `reg_ack` has
a bound of one `reg_clk` period in place of a false path, and the top ECO's
goals follow the closed route. The top was laid out again from the RTL at
both grades and run through sign-off in runs 38 (1.125 GHz) and 39 (1.2 GHz) on
commit 630e4bd (runs/register-port.rst). Both slices pass before and after
their ECOs (SIGNOFF PASS). The top after its ECO passes every check but one
limit item, which stays open (SIGNOFF OPEN): the specification's limit of
one core period on every set_max_delay, which no bound on `reg_rst_n` to
`reg_ack` can meet beside the register port's 1.8 ns output budget. It is
listed in signoff/pending as a limit that misstates the requirements, so the
top of this commit is not signed off. The figures below are from runs 38
and 39 unless the last column names another run. SRAM figures rest on the
SRAM's typical-only view and are estimates.

| Target | Specification | 1.125 GHz | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock, SS | 888 ps / 833 ps | slice +89.7 ps, top +34.6 ps (sign-off, after the ECO; +35.5 ps before it) | slice +96.5 ps, top +27.9 ps (sign-off, after the ECO; +25.9 ps before it) | runs 38 and 39 |
| Hold, FF | met | slice +9.3 ps, top +9.3 ps (sign-off, after the ECO) | slice +8.3 ps, top +8.0 ps (sign-off, after the ECO) | runs 38 and 39 |
| Latency, no conflicts or chains | at most 28 cycles | 22 cycles | 22 cycles | bench `smoke` in the sign-off, runs 38 and 39 |
| Throughput, uniform keys, no chains | at least 850 per 1,000 cycles | 1,000 | 1,000 | bench `throughput` in the sign-off, runs 38 and 39 |
| Chain step | 2 cycles | 2 cycles | 2 cycles | bench `chains` in the sign-off, runs 38 and 39 |
| Virus accepts a lookup every cycle | every cycle after warm-up | every cycle of 3,000 | every cycle of 3,000 | bench `virus` in the sign-off, runs 38 and 39 |
| Skew through the hierarchy | 100 ps | 45.6 ps (SS), 38.5 ps (FF) | 41.9 ps (SS), 32.1 ps (FF) | `make flat-skew`, runs 38 and 39 |
| Top registers against the slices (plan) | 30 ps | 22.5 ps (SS), 23.3 ps (FF) | 20.2 ps (SS), 15.4 ps (FF) | `make flat-skew`, runs 38 and 39 |
| Flat timing, setup SS / hold FF | met | +37.4 ps / +9.1 ps | +28.0 ps / +8.0 ps | `make flat-timing`, runs 38 and 39 |
| Clock insertion of the top's registers, SS / FF | (none) | 650 / 368 ps | 516 / 336 ps | sign-off's mean arrival at the port registers, runs 38 and 39 |
| Static IR drop at 1.25 x virus | 3% per rail | 2.43% (VDD at slice 7) | 2.10% (VSS at slice 1) | `make flat-ir`, runs 38 and 39 |
| IR drop at 1.0 x, slice / top share | 0.5% / 1.9% | 0.23% / top VDD 1.72%, VSS 1.70% (2.15% before the ECO) | 0.24% / top VDD 1.37%, VSS 1.44% (2.31% before the ECO) | sign-off, runs 38 and 39 |
| Virus power, top with slices (estimate) | (none) | 90.8 mW | 98.8 mW | sign-off, runs 38 and 39 |
| Leakage of the top's own cells at SS | (none); the grade's configurations' goal is at most 1.8 mW | 0.78 mW | 1.45 mW | sign-off, runs 38 and 39 |
| SRAM power in the virus run | at least 2.5 mW / 2.67 mW (estimate) | 3.16 to 3.17 mW | 3.36 to 3.37 mW (at least 2.67 mW) | `make design-targets`, runs 38 and 39 |
| Slice utilization | 53% | 53.0% | 52.9% | `make design-targets`, runs 38 and 39 |
| Channels between slices | at most 12 um | 11.88 um (west), 11.83 um (south) | the same | `make design-targets`, runs 38 and 39 |
| SLVT share, slice / top / design | at most 25% of cells | 0% | 0.2% / 5.6% / 3.3% | `make design-targets`, runs 38 and 39 |
| Cells at synthesis, slice / top | at most 24,000 / 190,000 | 8,884 / 94,382 | 8,900 / 96,373 | sign-off, runs 38 and 39 |
| Die area at RTL freeze, slice / top | at most 7,925 / 310,220 um2 | 7,924 / 310,219 um2 (L 156,784 um2) | the same | runs 38 and 39 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 supply | as specified | as specified | runs 38 and 39 |
| Mutants caught, top / slice | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 / 29 of 30 and 18 of 20 | the same bench and RTL | sign-off, run 38; CI on 630e4bd |

## Closed and open

Closed at both grades: the specification (doc/interface.rst) and plan
(doc/plan.rst), the review table (doc/design_review.rst), the RTL of both
levels (the slice frozen at 35bf64e, the top's register port mended at
9ce7059), the self-checking bench with its reference model, mutants and
coverage at both levels, both levels routed to GDS, the IR ECO of each level
with its own sign-off configuration and [frozen] table, the hand-off views,
the integration notes (doc/integration.rst), and the own checks: scan shift
through every chain, a four-state smoke run, the slice's netlist against its
RTL, flat timing and skew across the hierarchy, the design targets and the
flat IR drop.

Runs 38 and 39 (runs/register-port.rst) are one `make signoff
SIGNOFF_RECORD=--record` at each grade on the build of commit 630e4bd, in
the development build folder: SIGNOFF PASS for the slice before and after
its ECO at both grades, SIGNOFF OPEN for the top after its ECO on the
set_max_delay limit item alone (goals met: IR, setup and hold within the
ECO's allowance, and the grade's leakage), the top before its ECO open on
that item and its listed VSS row, and 14 of 14 steps passed at each grade,
the own checks included. These were not release runs on a clean clone. The
IR ECOs and the grade's recovery find their objects by query and ran on the
new layouts unchanged, so no earlier ECO script or patch stands outside the
build.

Releases 1.0 (runs 17, 23, 32 and 37), 1.1.1 (run 30) and 1.2 (run 36)
were signed off at their release commits, as doc/release.rst describes.

Open:

- The top's set_max_delay of one `reg_clk` period on `reg_rst_n` to
  `reg_ack` is over the specification's limit of one core period on every
  set_max_delay (`limits/func` and `limits/shift` of the sdc check, at both
  grades). The timer subtracts the 1.8 ns output budget from such a bound,
  so no bound within the limit can hold on this pair, and the sign-off
  refuses the pair without a set_max_delay (runs/register-port.rst). The
  item stands in signoff/pending as a limit that misstates the requirements,
  and the top is not signed off until the limit is settled.
- The top before the ECO reads 2.15% on VSS against its 1.9% share, and the
  grade's 2.31% (runs 38 and 39). Both stay in signoff/pending, since the
  base configurations judge the layouts before the ECO; the ECO
  configurations meet the share.
- The recovery judges slack with the flow's own timing. Its 40 ps floor
  on the paths into and out of the slices rests on one measured gap: the
  flow read the worst such path 13 ps better than sign-off (run 35). The
  stage does not read sign-off's timing itself, so a change of the layout
  or of the slice's views can need the floor again; the grade's sign-off
  goal of +20 ps setup catches a miss.
- 1 top and 1 slice mutant of the whole draw survive, and 3 top and 2 slice
  control mutants, each with its reason in doc/verification.rst.

## Building and testing

The test command is `make ci`: the bench, its mutants and coverage through
sign-off at both levels, the slice from synthesis to placement with its
equivalence and scan checks, the early sign-off of both levels, the
floorplan check, each own check on a bad input, and a reading of the 1.2 GHz
grade's configurations. `make signoff` rebuilds
both levels from the RTL to GDS, applies the IR ECOs, builds the hand-off
views, and runs the sign-off command on each level before and after its ECO
and the own checks on the layouts after it. `make views` builds the
hand-off views alone (GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels, into build/handoff), `make top-paths` lists the top's worst paths
by group, and `make maps` and `make pictures` draw the IR and power maps
and the pictures in runs/pictures. doc/integration.rst tells chip
integration how to place, clock, power and time the block.

Each of these takes `GRADE=1200` to build and check the 1.2 GHz grade in
build/1200 instead, with the sign-off configurations `*_1200*.toml`; with
no setting they build release 1.0. `make signoff` runs the whole sign-off
runs one at a time at `SIGNOFF_JOBS` (12) jobs, and the own checks that
read only the build beside them.

The project needs the sign-off command `signoff`, which judges every level
against its limits in signoff/, the ASAP7 platform of OpenROAD-flow-scripts
($FLOW_HOME), OpenROAD and KLayout for pictures and GDS, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst.
