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
register port reports every core reset on an access, keeps its
clear-pending bit through its own reset, is in reset from the first
`reg_clk` edge 0.5 ns or more after `reg_rst_n` falls, and raises its abort
echo at the edge at which the master samples an aborted answer (design
review R-6 to R-9). The top's views leave out the clock ports' driver,
`reg_rst_n` to `reg_ack` has a bound of one `reg_clk` period, which the
specification's limits now allow, and the top ECO's goals follow the closed
route. The top's floorplan takes the L frozen at RTL freeze from its
settings, and the hand-off LEF obstructs the L alone. The grade's leakage
recovery times the routed top on the sign-off extractor's parasitics, and
the hand-off SPEF of each level comes from that extractor. The top was laid
out again from the RTL at both grades and both were signed off on commit
33d6788, release 1.0 in run 45 and the grade in run 46, in the development
build folder (runs/abort-echo.rst): SIGNOFF PASS for the slice before and
after its ECO and for the top after its ECO, at both grades. Release 1.0
misses one own check, the plan's 30 ps between the top's registers and the
slices (33.9 ps at SS), which stands in signoff/pending; the grade passes
every own check. These were not release runs on a clean clone. Since then a register
read answered without abort around a core reset must return its register's
whole value in the bench (66f96df, runs 48 and 49), and the RTL's own
checks count their reset from a declared start and restart on an unknown
reset, so that they also run in a four-state simulator (18a56fe). The
checks are not synthesized, and both levels' netlists at both grades stayed
byte-identical. Both grades were signed off again on commit f2b7847, release
1.0 in run 50 and the grade in run 51 (runs/check-enable.rst), with the
figures of runs 45 and 46. The figures below are from runs 50 and 51
unless an entry names another run. SRAM
figures rest on the SRAM's typical-only view and are estimates.

| Target | Specification | 1.125 GHz | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock, SS | 888 ps / 833 ps | slice +89.7 ps, top +26.6 ps (sign-off, after the ECO; +26.3 ps before it) | slice +96.5 ps, top +30.1 ps (sign-off, after the ECO; +30.1 ps before it) | runs 50 and 51 |
| Hold, FF | met | slice +9.3 ps, top +10.2 ps (sign-off, after the ECO) | slice +8.3 ps, top +8.5 ps (sign-off, after the ECO) | runs 50 and 51 |
| Latency, no conflicts or chains | at most 28 cycles | 22 cycles | 22 cycles | bench `smoke` in the sign-off, runs 50 and 51 |
| Throughput, uniform keys, no chains | at least 850 per 1,000 cycles | 1,000 | 1,000 | bench `throughput` in the sign-off, runs 50 and 51 |
| Chain step | 2 cycles | 2 cycles | 2 cycles | bench `chains` in the sign-off, runs 50 and 51 |
| Virus accepts a lookup every cycle | every cycle after warm-up | every cycle of 3,000 | every cycle of 3,000 | bench `virus` in the sign-off, runs 50 and 51 |
| Skew through the hierarchy | 100 ps | 59.1 ps (SS), 29.0 ps (FF) | 41.4 ps (SS), 30.2 ps (FF) | `make flat-skew`, runs 50 and 51 |
| Top registers against the slices (plan) | 30 ps | 33.9 ps (SS, missed, listed in signoff/pending), 18.1 ps (FF) | 24.9 ps (SS), 16.1 ps (FF) | `make flat-skew`, runs 50 and 51 |
| Flat timing, setup SS / hold FF | met | +40.0 ps / +9.3 ps | +7.8 ps / +8.3 ps | `make flat-timing`, runs 50 and 51 |
| Clock insertion of the top's registers, SS / FF | (none) | 675 / 379 ps | 499 / 323 ps | sign-off's mean arrival at the port registers, runs 50 and 51 |
| Static IR drop at 1.25 x virus | 3% per rail | 2.43% (VDD at slice 7) | 2.10% (VSS at slice 1) | `make flat-ir`, runs 50 and 51 |
| IR drop at 1.0 x, slice / top share | 0.5% / 1.9% | 0.23% / top VDD 1.72%, VSS 1.70% (2.15% before the ECO) | 0.24% / top VDD 1.37%, VSS 1.44% (2.31% before the ECO) | sign-off, runs 50 and 51 |
| Virus power, top with slices (estimate) | (none) | 91.5 mW | 98.7 mW | sign-off, runs 50 and 51 |
| Leakage of the top's own cells at SS | (none); the grade's configurations' goal is at most 1.8 mW | 0.84 mW | 1.31 mW | sign-off, runs 50 and 51 |
| SRAM power in the virus run | at least 2.5 mW / 2.67 mW (estimate) | 3.16 to 3.17 mW | 3.36 to 3.37 mW (at least 2.67 mW) | `make design-targets`, runs 50 and 51 |
| Slice utilization | 53% | 53.0% | 52.9% | `make design-targets`, runs 50 and 51 |
| Channels between slices | at most 12 um | 11.88 um (west), 11.83 um (south) | the same | `make design-targets`, runs 50 and 51 |
| SLVT share, slice / top / design | at most 25% of cells | 0.0% / 0.0% / 0.0% | 0.2% / 5.1% / 3.1% | `make design-targets`, runs 50 and 51 |
| Cells at synthesis, slice / top | at most 24,000 / 190,000 | 8,884 / 94,462 | 8,900 / 96,246 | sign-off, runs 50 and 51 |
| Die area at RTL freeze, slice / top | at most 7,925 / 310,220 um2 | 7,924 / 310,219 um2 (the frozen L, 156,784 um2) | the same | sign-off and `make floorplan-mcl_top`, runs 50 and 51 |
| Routing layers | slice M1-M6, top M1-M7, M8-M9 supply | as specified | as specified | runs 50 and 51 |
| Mutants caught, top / slice | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 / 28 of 30 and 18 of 20 | 29 of 30 and 17 of 20 / 29 of 30 and 18 of 20 | sign-off, runs 50 and 51 |

## Closed and open

Closed at both grades: the specification (doc/interface.rst) and plan
(doc/plan.rst), the review table (doc/design_review.rst), the RTL of both
levels (the slice frozen at 35bf64e, the top's register port mended at
d031d13, and the checks' enable counters of both mended at 18a56fe with
the same netlists), the self-checking bench with its reference model, mutants and
coverage at both levels, both levels routed to GDS on the frozen outline,
the IR ECO of each level with its own sign-off configuration and [frozen]
table, the hand-off views, the integration notes (doc/integration.rst), and
the own checks: scan shift through every chain, four-state runs that hold
every unit's check enable, the slice's netlist against its RTL, the
floorplan of the placed top, flat timing across the hierarchy, the design
targets and the flat IR drop. Flat skew is closed at the grade and open at
1.125 GHz (below).

Run 50 (runs/check-enable.rst) is one `make signoff SIGNOFF_RECORD=--record`
on the build of commit f2b7847, in the development build folder: SIGNOFF
PASS for the slice before and after its ECO and for the top after its ECO
(goals met: IR 1.72%, setup +26.6 ps and hold +10.2 ps within the ECO's
allowance), the top before its ECO open on its listed VSS row alone, and
14 of 15 steps passed; flat skew failed on the plan's 30 ps at SS. Run 51
is the same at the 1.2 GHz grade: SIGNOFF PASS for the slice before and
after its ECO and for the top after its ECO (goals met: setup +30.1 ps,
hold +8.5 ps, IR 1.44%, leakage 1.31 mW), the top before its ECO open on
its listed VSS row alone, and 15 of 15 steps passed, the own checks
included. Every recorded figure equals that of runs 45 and 46. The IR ECOs
and the grade's recovery find their objects by query and ran on these
layouts unchanged, so no earlier ECO script or patch stands outside the
build.

Releases 1.0 (runs 17, 23, 32 and 37), 1.1.1 (run 30) and 1.2 (run 36)
were signed off at their release commits, as doc/release.rst describes.

Open:

- Release 1.0's flat skew: the top's registers lie 33.9 ps from the slices'
  own arrival at SS against the plan's 30 ps (18.1 ps at FF, run 50),
  listed in signoff/pending. The route stage's clock trim balances them on
  the router's extraction, which read the top's tree 11 ps faster than the
  sign-off extractor did. A trial route stage (run 47) that trims on the sign-off
  extractor's parasitics gave 24.6 ps at SS and 20.8 ps at FF; it changes
  both grades' layouts, and is not yet in the flow.
- No release run on a clean clone has been made of this state.
- The top before the ECO reads 2.15% on VSS against its 1.9% share, and the
  grade's 2.31% (runs 50 and 51). Both stay in signoff/pending, since the
  base configurations judge the layouts before the ECO; the ECO
  configurations meet the share.
- The flow's own stage reports time on the router's extraction, which
  differs from the sign-off extractor's by up to 20% a net. On the
  recovered grade, whose recovery and hand-off SPEF use the sign-off
  extractor, the final and ECO stages' reports read -2.3 and -2.6 ps of
  setup where sign-off reads +30.1 ps before and after the ECO; on release
  1.0's top they read +26.1 and +25.9 ps against +26.3 and +26.6 ps. The
  flow's setup repair before the recovery still works on the router's
  extraction.
- The timer does not follow a path through a flip-flop's asynchronous
  clear. In the functional mode the bounds from `rst_n` to `req_ready` and
  `res_valid` and from `reg_rst_n` to `reg_ack` are therefore timed on the
  reset pin's direct input to the synchronizer's output gate, not through
  the synchronizer flop's clear. A timing run with clear arcs enabled on
  run 40's layout (runs/port-reset-edge.rst) read that arc at 111 ps at
  SS and left `req_ready` and `res_valid` 259 ps and 221 ps of slack;
  `reg_ack`, whose bound leaves 2.2 ns inside the block, was not read. The
  register port's registers read `reg_rst_n` directly, so their 0.5 ns
  bound is timed in full.
- Of the whole draw 1 top mutant survives, and 2 slice mutants at
  1.125 GHz (1 at the grade); of the control draw 3 top and 2 slice
  mutants. Each has its reason in doc/verification.rst. The second slice
  survivor at 1.125 GHz, entry 5 of the crossproduct result queue selected
  for every push, was caught in run 41 and at the grade, and still needs a
  directed test.

## Building and testing

The test command is `make ci`: the bench, its mutants and coverage through
sign-off at both levels, the slice from synthesis to placement with its
equivalence and scan checks, the early sign-off of both levels, the
floorplan check of the placed slice and of a small top case on the frozen
L, each own check on a bad input, and a reading of the 1.2 GHz grade's
configurations. `make signoff` rebuilds
both levels from the RTL to GDS, applies the IR ECOs, builds the hand-off
views, and runs the sign-off command on each level before and after its ECO
and the own checks, the placed top's floorplan among them. `make views` builds the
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
($FLOW_HOME), OpenROAD for pictures and the sign-off extractor's SPEF,
KLayout for the GDS, Verilator, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools
named in tools/README.rst.
