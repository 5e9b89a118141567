Runs
====

Each row is a run that decided something. Slack is in ps at SS with 5% OCV
and 27 ps setup uncertainty; hold is at FF after routing and with ideal
clocks before it. Figures that involve the SRAMs rest on their typical-only
view and are estimates. The pictures in ``pictures/`` are reduced copies of
the flow's own pictures of both final levels (``make pictures``), and the
IR and power maps of the virus run that ``make maps`` draws from the
sign-off runs.

Records of runs 10 to 16 stand in files of their own: runs 10 to 12 in
``top-clock.rst``, run 13 in ``first-signoff.rst``, run 14 in
``second-signoff.rst``, run 15 in ``clock-loop.rst`` and ``worst-paths.rst``,
run 16 in ``ir-eco.rst``, run 17 in ``release.rst``, run 18 of the 1.2 GHz
grade in ``grade-first.rst``, runs 19 and 20 in ``grade-clock.rst``,
the runs 21 to 25 of release 1.1 in ``release-1.1.rst``, and runs 26 to 30
and 32 of release 1.1.1 in ``release-1.1.1.rst``, and runs 31 and 33 to
37 of release 1.2, the grade's leakage recovery, in
``leakage-recovery.rst``, runs 38 and 39 of the register port's reset
mend and the top's constraint changes in ``register-port.rst``, and runs 40
to 44 of the register port's reset edge and the grade's recovery on the
sign-off extractor's parasitics in ``port-reset-edge.rst``, and runs 45 to
47 of the abort echo and the frozen outline in ``abort-echo.rst``, and the
function runs 48 and 49 of the read data check through a core reset in
``read-data-reset.rst``, and runs 50 and 51 of the check enables' mend in
``check-enable.rst``. ``signoff.csv`` is
written by the sign-off command's ``--record``: release 1.0's rows in run
17, the grade's slice rows in run 22 (unchanged in run 24), the grade's
top rows in run 24 (equal in run 25), the grade's power figures in
run 29 (equal in run 30), the recovered grade's top setup and power
in run 36, the figures of the top laid out again after the register
port's mend in runs 38 and 39, after its pin reset in run 41 and at the grade in runs 43 (the
slice) and 44 (the top; run 42's rows were not kept), and after the abort
echo's mend on the frozen outline in runs 45 and 46.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1 first synthesis
     - slice
     - synthesis
     - +7 (estimate)
     - 0
     -
     -
     -
     - 8,881
     - 3,576
   * - 2 slice layout
     - slice
     - route
     - +80.6
     - 0
     - +8.9
     - 1 gcell
     - 0
     - 11,881
     - 4,048 (53.0%)
   * - 3 slice sign-off, layout and timing groups
     - slice
     - final
     - +89.4
     - 0
     - +8.7
     -
     - 0 judged
     - 11,881
     - 7,924 die
   * - 4 first synthesis of the top, WINDOW 48
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 84,452
     - 12,393
   * - 5 window sizing
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 51,155 at 24, 59,872 at 28
     - 6,876 at 24
   * - 6 top placement, WINDOW 48, density 0.60
     - top
     - place
     - -75.1
     - -1,034
     - -2.5
     -
     -
     -
     -
   * - 7 top placement, WINDOW 48, density 0.70
     - top
     - place
     - +29.1
     - 0
     - -2.5
     -
     -
     -
     -
   * - 8 top placement, WINDOW 24
     - top
     - place
     - +56.8
     - 0
     - -1.0
     - 118 tracks (trial route)
     -
     - 58,372
     - 110,640 core

   * - 10 top placement, WINDOW 48
     - top
     - place
     - +34.2
     - 0
     - -2.5
     -
     -
     - 94,380 synthesized
     - 156,784 die (L)
   * - 11 top clock tree and routing, WINDOW 48
     - top
     - route
     - +29.5
     - 0
     - +2.0
     - 0
     - 0
     -
     -
   * - 12 top clock trim on extracted wires
     - top
     - final
     - +36.3
     - 0
     - +7.6
     - 0
     - 0
     - 134,014 with taps
     - 80,432 (cells and slices)
   * - 13 first whole sign-off runs
     - both
     - sign-off
     - +43.6 (top)
     - 0
     - +6.6 (top)
     -
     - 1 (top, sampled)
     -
     -
   * - 14 vias in extraction, M1 left to cells
     - both
     - sign-off
     - +29.1
     - 0
     - +8.4
     - 0
     - 0 (638 sampled windows)
     - 132,831 with taps
     - 156,784 die (L)
   * - 15 wire loop in the registers' delay line
     - top
     - route
     - +22.6
     - 0
     - +7.8
     - 0
     - 0
     - 133,028 with taps
     - 156,784 die (L)
   * - 16 IR ECO trials, sign-off's IR check only
     - both
     - ECO
     - +22.3 (flow)
     - 0
     -
     -
     -
     - unchanged
     - VSS 2.15% to 1.70%
   * - 17 release run, one make signoff from a clean clone
     - both
     - sign-off, before and after the ECO
     - +31.3 (top, ECO)
     - 0
     - +8.2
     - 0
     - 0 judged
     - 121,037 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 18 grade 1200, first layouts
     - top
     - route
     - +0.1
     - 0
     - +7.6
     -
     -
     - 126,538 placed
     - 156,784 die (L)
   * - 19 grade 1200, SLVT in the clock network (tree stage)
     - top
     - tree
     - +39.3
     - 0
     - +5.2
     -
     -
     -
     -
   * - 20 grade 1200, SLVT clock network
     - top
     - route
     - +68.4
     - 0
     - +7.4
     - 0
     - 0
     - 121,707 placed
     - 156,784 die (L)
   * - 21 release run 1.1, release 1.0 setting
     - both
     - sign-off, before and after the ECO
     - +29.1 (top, before the ECO)
     - 0
     - +8.2
     - 0
     - 0 judged
     - 121,037 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 22 release run 1.1, grade 1200
     - both
     - sign-off, before and after the ECO
     - +76.8 (top, flat)
     - 0
     - +7.4
     - 0
     - not finished
     - 121,707 placed (top), 10,747 (slice)
     - 156,784 die (L)
   * - 23 release run 1.1, release 1.0 setting (3e33530)
     - both
     - sign-off, before and after the ECO
     - +31.3 (top, after the ECO)
     - 0
     - +8.2
     - 0
     - 0 judged
     - 121,037 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 24 release run 1.1, grade 1200 (3e33530)
     - both
     - sign-off, before and after the ECO
     - +77.1 (top, after the ECO)
     - 0
     - +7.5
     - 0
     - 0 judged
     - 121,699 placed (top), 10,744 (slice)
     - 156,784 die (L)
   * - 25 grade 1200 again, alone on the machine (3e33530)
     - both
     - sign-off, before and after the ECO
     - +77.1 (top, after the ECO)
     - 0
     - +7.5
     - 0
     - 0 judged
     - 121,699 placed (top), 10,744 (slice)
     - 156,784 die (L)
   * - 26 grade 1200, the virus run under its locked name
     - slice
     - sign-off after the ECO
     - +96.5
     - 0
     - +8.3
     - 0
     - 0 judged
     - 10,744 placed
     - 7,924 die
   * - 27 grade 1200, the top's ECO variants at the north end (IR solve)
     - top
     - IR ECO
     - +66.1 (route stage, after the ECO)
     - 0
     - +25.0 (SS)
     - 0
     - 0
     - 121,699 placed
     - 156,784 die (L)
   * - 28 grade 1200 and release 1.0, DRC time per window
     - top
     - DRC of the layouts after the ECO
     -
     -
     -
     -
     - 0 judged
     -
     -
   * - 29 grade 1200, make signoff at twelve jobs (710d9ad, then ea4f182)
     - both
     - sign-off, before and after the ECO
     - +77.1 (top, after the ECO)
     - 0
     - +7.5
     - 0
     - 0 judged
     - 121,699 placed (top), 10,744 (slice)
     - 156,784 die (L)

Run records
-----------

Window sizing (runs 4 and 5)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first synthesis of the top at 48 slots gave 84,452 cells, with the slots
and the per-slice pick and select taking nearly all of them. The top's
ceiling is 36,000 cells, and sign-off's size check allows 1.5 times that at
synthesis. At 24 slots the top has 51,155 cells and at 28 slots 59,872, so we
set ``WINDOW`` to 24. The bench then measured 982 lookups per 1,000 cycles
and a latency of 22 cycles, but the virus run missed acceptance in 265 of
3,000 cycles, because a lookup that walks a chain holds up in-order retirement
with one slot to spare. A scratch build at 48 slots passed every run. The
miss stands open in ``signoff/pending``.

Top placement (runs 6 to 8)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

At 48 slots and a density of 0.60 the window logic spread over the whole
corner, and the worst path, from a slot's request bits to a dispatcher's pick
register, missed by 75 ps. A fence region made it far worse (-820 ps), since
repair buffers were scattered outside it. Partial blockages over the corridors
and channels, removed before legalization, kept the logic in the corner, and a
density of 0.70 gave +29 ps. At 24 slots the same flow meets with 57 ps; the
worst path is again window to pick register (14 levels, 165 um of wire). The
crossbar paths to the far slices keep 127 to 253 ps, so no pipeline stage is
needed there. A trial global route left 118 tracks of overflow at the inside
corner beside slice 4; detailed routing of the top has not been run.

Slice sign-off (run 3)
^^^^^^^^^^^^^^^^^^^^^^

A sign-off run of the layout and timing groups on the final slice passed
placement, grid, routing, macros, slack, clocks, DRC and LVS. Parasitics
failed: the three SRAM clock nets, which the flow hangs on copies of leaf
buffers after the tree, carry no extracted parasitics. The lock, function,
logic, power and IR groups were not part of that run.

Top clock tree and routing (run 9)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The arm trunks were balanced on placement estimates: after the tree the
eight slice clock pins spread by 8.0 ps at SS and the top's registers lay
within 29.1 ps of the slices' arrival. Routed and extracted, the pins spread
by 38.7 ps at SS and 32.3 ps at FF, and the registers lie 52.0 ps from the
slices at SS, both over the 30 ps budgets, because the routed clock delay of
the south arm came out about 30 ps shorter than the west arm's. Setup is met
(+47.4 ps at SS) and hold too (+5.4 ps at FF). Ten M5 and M6 spacing faults
remain where M6 via pads on the slice pins meet the slice abstract's blockage
in the channel under slice 2. The next run balances the leaves on routed
parasitics before detailed routing and keeps top M6 off the slices' pin edges.
   * - 30 grade 1200, release run of 1.1.1 (7930259, clean clone, empty build folder)
     - both
     - RTL to GDS, ECOs, sign-off before and after the ECO, own checks
     - +77.1 (top, after the ECO)
     - 0
     - +7.5
     - 0
     - 0 judged
     - 121,699 placed (top), 10,744 (slice)
     - 156,784 die (L)
   * - 32 release 1.0, release run of 1.1.1 (7930259, clean clone, empty build folder)
     - both
     - RTL to GDS, ECOs, sign-off before and after the ECO, own checks
     - +31.3 (top, after the ECO)
     - 0
     - +8.2
     - 0
     - 0 judged
     - 121,037 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 31 grade 1200, recovery stage on the routed top (development)
     - top
     - recovery (flavour steps), final
     - +30.0 (flow, the floor)
     - 0
     - +7.4
     - 0
     - not judged
     - 121,699 placed, 7,053 SLVT
     - 156,784 die (L)
   * - 33 grade 1200, downsizing after the flavour steps (development)
     - top
     - recovery selection
     - +22.4 (flow, after the resized cells' nets were routed again)
     - 0
     - +5.7 (second version, not applied)
     - 0
     - 0 router markers
     - 7,989 cells smaller (second version, not adopted)
     - 156,784 die (L)
   * - 34 grade 1200, recovered top to its ECO (development)
     - top
     - recovery, final, IR ECO, sign-off slack
     - +20.9 (sign-off, after the ECO; flow +27.9)
     - 0
     - +7.5
     - 0
     - not judged
     - 121,699 placed, 7,053 SLVT
     - 156,784 die (L)
   * - 35 grade 1200, recovery with a 40 ps floor on the slices' paths (development)
     - top
     - RTL to the ECO, sign-off slack
     - +25.0 (sign-off, after the ECO; flow +28.4)
     - 0
     - +7.5
     - 0
     - not judged
     - 121,699 placed, 7,053 SLVT
     - 156,784 die (L)
   * - 36 grade 1200, release run of 1.2 (b216a46, clean clone, empty build folder)
     - both
     - RTL to GDS, recovery, ECOs, sign-off before and after the ECO, own checks
     - +25.0 (top, after the ECO)
     - 0
     - +7.5
     - 0
     - 0 judged
     - 121,699 placed (top), 7,053 SLVT; 10,744 (slice)
     - 156,784 die (L)
   * - 37 release 1.0 on the recovery's commit (b216a46, clean clone, empty build folder)
     - both
     - RTL to GDS, ECOs, sign-off before and after the ECO, own checks
     - +31.3 (top, after the ECO)
     - 0
     - +8.2
     - 0
     - 0 judged
     - 121,037 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 38 release 1.0 after the register port's mend and the constraint changes (630e4bd, development build)
     - both
     - top laid out again from the RTL; sign-off before and after the ECO, own checks
     - +34.6 (top, after the ECO; +35.5 before it)
     - 0
     - +9.3
     - 0
     - 0 judged
     - 121,853 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 39 grade 1200 after the register port's mend and the constraint changes (630e4bd, development build)
     - both
     - top laid out again from the RTL with the recovery; sign-off before and after the ECO, own checks
     - +27.9 (top, after the ECO; +25.9 before it)
     - 0
     - +8.0
     - 0
     - 0 judged
     - 119,942 placed (top), 6,678 SLVT; 10,744 (slice)
     - 156,784 die (L)
   * - 40 release 1.0, register port reset through the synchronizer's output (2221d84, development build)
     - top
     - laid out from the RTL to the ECO views; sign-off slack check of the route
     - -167.3 (shift mode, ``reg_rst_n`` to the port's registers against 500 ps; the flow read -6.8 in the functional mode after the final extraction)
     - -8,852
     - +10.0
     - 0
     - not run
     - not counted
     - 156,784 die (L)
   * - 41 release 1.0 after the register port's pin reset and the corrected limit (e7a7cb7, development build)
     - both
     - top laid out again from the RTL; sign-off before and after the ECO, own checks
     - +36.7 (top, after the ECO; +37.5 before it)
     - 0
     - +10.9
     - 0
     - 0 judged
     - 129,069 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 42 grade 1200 after the register port's pin reset and the corrected limit (e7a7cb7, development build)
     - top
     - top laid out again from the RTL with the recovery; sign-off before and after the ECO, own checks (the slice's runs are run 39's)
     - +19.2 (top, after the ECO; +15.6 before it), below the grade's goal of +20
     - 0
     - +7.9
     - 0
     - 0 judged
     - 120,447 placed (top), 7,427 SLVT; 10,744 (slice)
     - 156,390 die (an L of 540.000 x 573.750 um, off the frozen outline)
   * - 43 grade 1200, recovery on the sign-off extractor's parasitics (4d4824f, development build)
     - both
     - top's recovery, final and ECO stages again from run 42's route; sign-off of both levels before and after the ECO, own checks
     - +30.1 (top, after the ECO; +29.8 before it); the tops failed only on the two setup rows left in ``signoff/pending``
     - 0
     - +7.9
     - 0
     - 0 judged
     - 120,447 placed (top), 6,637 SLVT; 10,744 (slice)
     - 156,390 die (an L of 540.000 x 573.750 um, off the frozen outline)
   * - 44 grade 1200, the top's sign-off again once the setup rows were gone (6f03d49, development build)
     - top
     - sign-off of the top before and after the ECO on run 43's layout, own checks
     - +30.1 (top, after the ECO; +29.8 before it)
     - 0
     - +7.9
     - 0
     - 0 judged
     - 120,447 placed (top), 6,637 SLVT
     - 156,390 die (an L of 540.000 x 573.750 um, off the frozen outline)
   * - 45 release 1.0 after the abort echo's mend, on the frozen outline (33d6788, development build)
     - both
     - top laid out again from the RTL; sign-off of both levels before and after the ECO, own checks; flat skew missed the plan's 30 ps (33.9 ps at SS)
     - +26.6 (top, after the ECO; +26.3 before it)
     - 0
     - +10.2
     - 0
     - 0 judged
     - 122,168 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 46 grade 1200 after the abort echo's mend, on the frozen outline (33d6788, development build)
     - both
     - top laid out again from the RTL with the recovery; sign-off of both levels before and after the ECO, own checks
     - +30.1 (top, after the ECO; +30.1 before it)
     - 0
     - +8.5
     - 0
     - 0 judged
     - 118,954 placed (top), 6,042 SLVT; 10,744 (slice)
     - 156,784 die (L)
   * - 47 release 1.0, trial route stage with the clock trim on the sign-off extractor's parasitics (33d6788 and an uncommitted change, separate build)
     - top
     - route, final and ECO from run 45's clock tree stage; flat skew on the sign-off extractor's SPEF of the ECO layout, 24.6 ps at SS and 20.8 ps at FF (10 of 10)
     - +26.0 (flow's ECO stage, router's extraction)
     - 0
     - +11.3 (route stage, FF)
     - 0
     -
     -
     - 156,784 die (L)
   * - 48 release 1.0, bench with the read data checked through a core reset (66f96df, development build)
     - both
     - function sign-off (lock, design, bench, mutants, coverage) of the top and the slice; top 29 of 30 and 17 of 20 mutants, slice 28 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     -
   * - 49 grade 1200, the same bench (66f96df, development build)
     - top
     - function sign-off (lock, design, bench, mutants, coverage); 29 of 30 and 17 of 20 mutants
     -
     -
     -
     -
     -
     -
     -
   * - 50 release 1.0 after the check enables' mend (f2b7847, development build)
     - both
     - netlists byte-identical to 4d385fd, layouts not run again; sign-off of both levels before and after the ECO, own checks; flat skew missed the plan's 30 ps (33.9 ps at SS)
     - +26.6 (top, after the ECO; +26.3 before it)
     - 0
     - +10.2
     - 0
     - 0 judged
     - 122,168 placed (top), 10,659 (slice)
     - 156,784 die (L)
   * - 51 grade 1200 after the check enables' mend (f2b7847, development build)
     - both
     - netlists byte-identical to 4d385fd, both levels laid out again from them with run 46's figures; sign-off of both levels before and after the ECO, own checks
     - +30.1 (top, after the ECO; +30.1 before it)
     - 0
     - +8.5
     - 0
     - 0 judged
     - 118,954 placed (top), 6,042 SLVT; 10,744 (slice)
     - 156,784 die (L)
