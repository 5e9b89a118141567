Abort echo at the master's edge, and the frozen outline
=======================================================

The register port raised its abort echo one ``reg_clk`` edge before the
master could sample the aborted answer, and the top's floorplan sized the
corner again from each netlist, so the grade's top of runs 42 to 44 lay on
an L smaller than the one frozen at RTL freeze. Both are mended, and the top
was laid out again from the RTL at both grades on the frozen L. The slice
did not change.

The change
----------

* d031d13, register port. The echo rose at the edge that answered an
  access as aborted. When ``reg_rst_n`` fell between that edge and the
  next, the gate at the pin held ``reg_ack`` low, so the master saw no
  answer, but the echo stood for most of a cycle, the core cleared its
  abort flag, and the access that the master repeated after the release
  was executed with the reset staging registers. The echo now rises at the
  edge after an aborted answer, from ``PORT_DONE``, and only outside a port
  reset (design review R-9).
* ca01d88, top floorplan. The settings hold the frozen L, and the corner's
  inner edges lie one margin inside it; the stage stops if the slices do
  not fill the arms out to it. The floorplan check holds the settings and
  the placed die to the L (f28eef4), in ``make signoff`` beside the
  sign-off runs and, on a small case, in CI (design review I-5).
* 588c31a, hand-off LEF. The abstract obstructed the bounding box, the
  notch included; its obstructions now cover the L alone.
* fad6d31, bench. The ``reg_reset`` run's report rounds gain three falls of
  ``reg_rst_n`` 2.1 to 2.8 ``reg_clk`` periods after the request, after
  the aborted answer and 0.6 ns or more before the master's edge.

On the previous register port the ``reg_reset`` run fails at seeds 1 to 3
with 9 errors each, all at the new points (seed 1):

.. code-block:: text

   first access after a register port reset was not aborted, so the core reset
     that no access had reported went unseen (TABLE_CMD, reg_rst_n 2.20 reg_clk
     periods after reg_req, PORT_STATUS 0x00000000)
   route lost: slice 0 field entry 0 reads 0x0000000000000000 after the access
     repeated after reg_rst_n, expected 0x80b632aafb610000 (TABLE_CMD, ...)
   first access after a register port reset was not aborted ... (ID read,
     reg_rst_n 2.13 reg_clk periods after reg_req, PORT_STATUS 0x00000000)

On d031d13 the run passes at seeds 1 to 3, and the register unit bench
passes its 3,884 checks at seeds 1 and 2. The top's function sign-off
(``--only lock,design,bench,mutants,coverage``, 15 min) passed with the
same surviving mutants as before.

The floorplan check on the grade's placement of run 42 fails on its die,
and the same check passed it before ca01d88 (13 of 13):

.. code-block:: text

   FAIL  die/outline: die [(0.0, 0.0), (0.0, 573.75), (150.768, 179.55),
     (150.768, 573.75), (540.0, 0.0), (540.0, 179.55)], frozen [(0.0, 0.0),
     (0.0, 574.02), (151.2, 179.82), (151.2, 574.02), (540.432, 0.0),
     (540.432, 179.82)]
   floorplan mcl_top: 14 passed, 1 failed

Layouts
-------

Both grades were laid out from the RTL of d031d13 and ca01d88 side by
side at eight threads each, through the ECO views: 14.1 min for release
1.0 and 19.4 min for the grade, 11.3 GB peak each. Both floorplans report
the frozen L:

.. code-block:: text

   Corner: 146.9 x 175.5 um, cells 14023 um2 (scan twins), 54% of it
   Die: L of 540.432 x 574.020 um, arms 151.200 and 179.820 um wide, 156784 um2

The grade's recovery stepped 30,297 cells to a slower twin and kept 10,279
where a path fell below the 30 ps floor (setup 62.7 to 30.0 ps at SS on
the sign-off extractor's parasitics, hold 8.5 ps at FF); the top's SLVT
cells came to 6,042 of 118,954. Sign-off slack checks of both routes
(``--only slack``, 17 min each, side by side) gave:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup at SS
     - Worst path
     - Hold at FF
   * - Release 1.0, run 41
     - +37.5 ps
     -
     - +10.9 ps
   * - Release 1.0, run 45's layout
     - +26.3 ps
     - ``req_valid`` to ``u_lookup.u_request.req_ready``
     - +10.2 ps
   * - Grade, run 43
     - +29.8 ps
     -
     - +7.9 ps
   * - Grade, run 46's layout
     - +30.1 ps
     - ``g_dispatch[3].u_dispatch.cross_picked_slot[26]`` to ``xq_key[3]``
     - +8.5 ps

Release 1.0's worst path is now the request port's credit count, from
``req_valid`` through four full adders into ``req_ready``, launched at the
port registers' mean clock arrival; the layout placed it differently from
run 41, with the same netlist apart from the port's echo. The top ECO's
goals follow the new route (33d6788): setup at least +21.3 ps and hold
+8.2 ps.

Run 45, release 1.0 (development build, commit 33d6788)
-------------------------------------------------------

Run 45 is one ``make signoff SIGNOFF_RECORD=--record`` on that build,
07:23 to 09:25 (2 h 2 min, 36.9 GB peak, no swap). The CI script ran on a
clean clone of the same commit beside it, at a lower priority, and passed
9 of 9 in 20.7 min.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 28 passed
   SIGNOFF PASS mcl_slice_eco: 29 passed
   SIGNOFF OPEN mcl_top (not signed off): 28 passed; open: ir
     fail drop/VSS: 2.1492 % (at most 1.9), 13.5 mV at u_slice3 [open: listed]
   SIGNOFF PASS mcl_top_eco: 30 passed
   goals (top after the ECO): ir_drop_pct 1.7159 (at most 1.8),
     setup_slack_ns 0.026608 (at least 0.0213), hold_slack_ns 0.010206
     (at least 0.0082), die_area_um2 3.1022e+05 (at most 3.1022e+05)
   equiv-slice, scan-slice, scan-top, xcheck, floorplan-mcl_top: 5 passed (beside)
   flat-timing 12/0, design-targets 9/0, flat-ir 16/0, signoff-cases 2/0
   FAIL  top against slices SS: slices' own arrival 663.3 ps, top registers
     654.6 to 697.2 ps, worst 33.9 ps (limit 30)
   14 passed, 1 failed

Every sign-off configuration of release 1.0 passes, the top before its ECO
open on its listed VSS row alone. The one miss is the plan's 30 ps budget
between the top's registers and the slices at SS, an own check (flat skew);
the specification's 100 ps through the hierarchy holds (59.1 ps at SS,
29.0 ps at FF), and at FF the top lies 18.1 ps from the slices.

The route stage's clock trim sizes the arm trunks' buffers and the delay
line until the top's registers and the slices' own arrival agree at both
corners, on the router's extraction. On this layout that extraction read
the top's register tree and the trunks to the slice pins differently from
the sign-off extractor: at SS the slices' own arrival came out 8 ps later
and the top's registers 19 ps later, so a balance of 22.6 ps in the flow
became 33.9 ps at sign-off (run 41: 20.6 ps). Timed on the sign-off
extractor's SPEF of the same routed database, the flow's own balance reads
31.2 ps.

Run 47 is a trial route stage, in a separate build folder and not
committed, on release 1.0's placed and clocked top of run 45. It wrote
that SPEF from the routed DEF, ran the trim on it, and returned to the
router's extraction for the repair round. The trim went from 60.4 ps to
22.1 ps on that SPEF, and on the sign-off extractor's SPEF of the trial's
ECO layout the flat skew check passed 10 of 10: 24.6 ps at SS and 20.8 ps
at FF between the top's registers and the slices. That change moves the
grade's layout too, so it was left for a new layout and sign-off of both
grades; the miss is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 45
   * - Top setup at SS, before / after the ECO
     - +37.5 / +36.7 ps
     - +26.3 / +26.6 ps
   * - Top hold at FF, before / after the ECO
     - +10.9 / +10.9 ps
     - +10.2 / +10.2 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.72% / 1.70%
     - 1.72% / 1.70%
   * - Virus power, top with slices (estimate)
     - 91.88 mW
     - 91.46 mW
   * - Leakage of the top's own cells at SS
     - 0.88 mW
     - 0.84 mW
   * - Cells at synthesis / placed, top
     - 94,468 / 129,069
     - 94,462 / 122,168
   * - Flat timing, setup SS / hold FF
     - +39.3 / +9.3 ps
     - +40.0 / +9.3 ps
   * - Skew through the hierarchy, SS / FF
     - 40.2 / 34.7 ps
     - 59.1 / 29.0 ps
   * - Top registers against the slices, SS / FF
     - 20.6 / 21.2 ps
     - 33.9 / 18.1 ps
   * - Flat IR at 1.25 times the virus power
     - 2.43% (VDD at ``u_slice4``)
     - 2.43% (VDD at ``u_slice7``)
   * - Mean clock arrival at the top's port registers, ``clk`` SS / FF
     - 665 / 383 ps
     - 675 / 379 ps

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Hand-off views
     - 2.4 min
   * - Slice sign-off before the ECO, with the build-only own checks and CI beside
     - 7.7 min
   * - Slice sign-off after the ECO, CI beside
     - 7.4 min
   * - Top sign-off before the ECO (CI beside it for 5 min)
     - 53.8 min
   * - Top sign-off after the ECO
     - 48.9 min
   * - Own checks on the layouts after the ECO
     - 1.2 min

Run 46, the 1.2 GHz grade (development build, commit 33d6788)
-------------------------------------------------------------

Run 46 is ``make GRADE=1200 signoff SIGNOFF_RECORD=--record`` on the
grade's build, 09:41 to 11:34 (1 h 53 min, 37.8 GB peak, no swap), with
nothing else on the machine but the trial layout of run 47 (above) during the
slice runs.

.. code-block:: text

   SIGNOFF PASS mcl_slice_1200: 28 passed
   SIGNOFF PASS mcl_slice_1200_eco: 29 passed
   SIGNOFF OPEN mcl_top_1200 (not signed off): 28 passed; open: ir
     fail drop/VSS: 2.3084 % (at most 1.9), 14.5 mV at u_slice3 [open: listed]
   SIGNOFF PASS mcl_top_1200_eco: 30 passed
   goals (top after the ECO): ir_drop_pct 1.4362 (at most 1.8),
     setup_slack_ns 0.030149 (at least 0.02), leakage_power_mw 1.3102
     (at most 1.8), hold_slack_ns 0.008476 (at least 0.005),
     die_area_um2 3.1022e+05 (at most 3.1022e+05)
   equiv-slice, scan-slice, scan-top, xcheck, floorplan-mcl_top: 5 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   15 passed, 0 failed

The grade's top is back on the frozen L (die_area_um2 310,219 and
core_area_um2 305,423 in both configurations, against 309,825 and 305,032
in run 44). The flat timing's worst setup path at SS is now the result
port, ``res_valid`` (+7.8 ps), whose output delay the flat session takes
from a slice register's clock, 71 ps earlier than the top's port register
that launches it; sign-off times the same port against the mean arrival of
the top's port registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 46
   * - Top setup at SS, before / after the ECO
     - +29.8 / +30.1 ps
     - +30.1 / +30.1 ps
   * - Top hold at FF, after the ECO
     - +7.9 ps
     - +8.5 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.37% / 1.43%
     - 1.37% / 1.44%
   * - Top VSS drop before the ECO
     - 2.30%
     - 2.31%
   * - Leakage of the top's own cells at SS
     - 1.47 mW
     - 1.31 mW
   * - Virus power, top with slices (estimate)
     - 99.0 mW
     - 98.7 mW
   * - Cells at synthesis / placed, top, SLVT among them
     - 96,248 / 120,447, 6,637
     - 96,246 / 118,954, 6,042
   * - Flat timing, setup SS / hold FF
     - +30.1 / +6.5 ps
     - +7.8 / +8.3 ps
   * - Skew through the hierarchy, SS / FF
     - 44.8 / 40.4 ps
     - 41.4 / 30.2 ps
   * - Top registers against the slices, SS / FF
     - 22.8 / 24.9 ps
     - 24.9 / 16.1 ps
   * - Flat IR at 1.25 times the virus power
     - 2.09% (VSS at ``u_slice3``)
     - 2.10% (VSS at ``u_slice1``)
   * - Mean clock arrival at the top's port registers, ``clk`` SS / FF
     - 509 / 335 ps
     - 499 / 323 ps
   * - Die and core area (bounding box)
     - 309,825 / 305,032 um2
     - 310,219 / 305,423 um2

Not run for this state: a release run on a clean clone at either grade,
and the new layout and sign-off of both grades with the clock trim on the
sign-off extractor's parasitics.
