Register port reset edge and the top's corrected limit
======================================================

The register port still took one ``reg_clk`` edge after ``reg_rst_n`` fell,
and the specification's limits now allow the top's set_max_delay of one
``reg_clk`` period on ``reg_rst_n`` to ``reg_ack``. The slice did not
change, so only the top was laid out again, from the RTL, at both grades.

The change
----------

* a2d7eff, limits. The top's limits at both grades give ``max_delay_ns =
  4.0``, and the pending rows of ``limits/func`` and ``limits/shift`` (and
  their early rows) are gone. An early sign-off of the top then passed the
  sdc check, 23 of 23 items.
* 26b6285, bench. Two cases in the ``reg_reset`` run: an access cut by
  ``reg_rst_n`` in the cycle after the port takes it, with a core reset not
  yet reported, and a ``CLEAR`` request cut by ``reg_rst_n`` before the port
  can take it.
* 2221d84 and 4dbb355, register port. The port's handshake ran on
  ``port_reset_n``, which is registered from the synchronizer, so at the
  first edge after the fall the port could answer an access as aborted
  behind the gated ``reg_ack``, raise its abort echo, and set the
  clear-pending bit for a request that it never took. The port now ORs the
  ``reg_rst_n`` pin into its reset, and a set_max_delay of 0.5 ns bounds the
  pin to the ``reg_clk`` registers.
* e7a7cb7, the top ECO's goals from the new closed route.

The bench's new cases fail on the previous RTL at every seed and fall point
(12 errors at seed 1, the same set at seeds 2 and 3):

.. code-block:: text

   first access after a register port reset was not aborted, so the core reset
     that no access had reported went unseen (TABLE_CMD, reg_rst_n 1.33 reg_clk
     periods after reg_req, PORT_STATUS 0x00000000)
   route lost: slice 0 field entry 0 reads 0x0000000000000000 after the access
     repeated after reg_rst_n, expected 0x80b632aafb610000
   first access after a register port reset was not aborted ... (ID read,
     reg_rst_n 1.31 reg_clk periods after reg_req, PORT_STATUS 0x00000000)
   PORT_STATUS bit 1 set by a CLEAR that the port never took: reads 0x00000002,
     expected 0 (reg_rst_n fell 0.33 reg_clk periods after reg_req, low 3.47 periods)

On the new RTL the ``reg_reset`` run passes at seeds 1 to 3, and the register
unit bench passes its 3,884 checks. The function sign-off of the top
(``--only lock,design,bench,mutants,coverage``, 14 min) caught 29 of 30
mutants of the whole draw and 17 of 20 control mutants, with the same
survivors as before.

The first mend: the synchronizer's output
-----------------------------------------

2221d84 joined the synchronizer's asynchronously cleared output to the
port's synchronous reset. The top was laid out from it at 1.125 GHz, and
a sign-off slack check of the route failed in the shift mode alone:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 992 s
     fail setup/shift/SS: -0.16732 ns (at least 0), reg_rst_n to
     u_reg_port.clear_pending$_DFFE_PP_/D; 86 of 29753 endpoints miss, by
     8.852 ns in all

In the functional mode the path from the pin runs through the synchronizer
flop's clear arc, which the timer does not propagate, so neither the flow
nor the sign-off timed it; only the shift mode's test bypass passes the pin
straight into the same logic, where it took 633 ps against 500. Timed with
clear arcs enabled, the functional path read 759 ps, and a repair round
with clear arcs enabled left it at 597 ps. 4dbb355 ORs the pin itself into
the port's reset instead. Behaviour at every edge is unchanged, and the
paths are plain input paths that the flow repairs: the new route keeps
147 ps on them at SS. The crossings check then finds reg_rst_n's paths into
the port's 88 registers, which have an entry of their own (scheme other,
with its reason), and passes 9 of 9.

Run 40 is that first layout and its slack check (2221d84, development
build).

Run 41, release 1.0 (development build, commit e7a7cb7)
-------------------------------------------------------

The top was laid out again from the RTL at 1.125 GHz (10.8 min, synthesis
to the ECO views, 8.7 GB) and at the grade (14.6 min, 8.8 GB), side by
side. A sign-off slack check of the 1.125 GHz route (``--only slack``,
16.4 min) gave +37.5 ps of setup and +10.9 ps of hold, from which the ECO's
goals were set (e7a7cb7). Run 41 is then one ``make signoff
SIGNOFF_RECORD=--record`` on that build, 20:12 to 22:29 (2 h 17 min,
37.2 GB peak, no swap). The CI script ran on a clean clone of the same
commit beside it for 19 min, at a lower priority, and passed 9 of 9.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 28 passed
   SIGNOFF PASS mcl_slice_eco: 29 passed
   SIGNOFF OPEN mcl_top (not signed off): 28 passed; open: ir
   SIGNOFF PASS mcl_top_eco: 30 passed
   goals (top after the ECO): ir_drop_pct 1.7183 (at most 1.8),
     setup_slack_ns 0.036681 (at least 0.0325), hold_slack_ns 0.010913
     (at least 0.0089)
   equiv-slice, scan-slice, scan-top, xcheck: 4 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   14 passed, 0 failed

The open item of ``mcl_top`` is its listed VSS row before the ECO (2.15%,
13.5 mV at the north end of ``u_slice3``, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 41
   * - Top setup at SS, before / after the ECO
     - +35.5 / +34.6 ps
     - +37.5 / +36.7 ps
   * - Top hold at FF, before / after the ECO
     - +9.3 / +9.3 ps
     - +10.9 / +10.9 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.72% / 1.70%
     - 1.72% / 1.70%
   * - Virus power, top with slices (estimate)
     - 90.81 mW
     - 91.88 mW
   * - Leakage of the top's own cells at SS
     - 0.78 mW
     - 0.88 mW
   * - Cells at synthesis / placed, top
     - 94,382 / 121,853
     - 94,468 / 129,069
   * - Cell area, top
     - 16,735 um2
     - 17,297 um2
   * - Flat timing, setup SS / hold FF
     - +37.4 / +9.1 ps
     - +39.3 / +9.3 ps
   * - Skew through the hierarchy, SS / FF
     - 45.6 / 38.5 ps
     - 40.2 / 34.7 ps
   * - Flat IR at 1.25 times the virus power
     - 2.43% (VDD at ``u_slice7``)
     - 2.43% (VDD at ``u_slice4``)
   * - Mean clock arrival at the top's port registers, ``clk`` SS / FF
     - 650 / 368 ps
     - 665 / 383 ps

The top's placed cells rose by 7,216 and its cell area by 3.4% over run
38, with 25,906 repair buffers and 9,498 repair inverters at the route
stage. Only 88 registers gained the new reset path, so most of the rise is
the placer's and repair's spread between two layouts of nearly the same
netlist; it was not traced further. The slices' layouts and figures equal
run 38's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Slice sign-off before the ECO, with the build-only own checks beside
     - 6.6 min
   * - Slice sign-off after the ECO
     - 6.6 min
   * - Top sign-off before the ECO (CI beside it for 7 min)
     - 57.5 min
   * - Top sign-off after the ECO
     - 64.0 min
   * - Own checks on the layouts after the ECO
     - 1.3 min

Run 42, the 1.2 GHz grade (development build, commit e7a7cb7)
--------------------------------------------------------------

Run 42 is ``make GRADE=1200 signoff SIGNOFF_RECORD=--record
SIGNOFF_RUNS="mcl_top mcl_top_eco"`` on the grade's build, 22:29 to 00:08
(1 h 39 min), with nothing else on the machine. It left out the slice's two
sign-off runs, since the slice's build had not changed since run 39; that
was a mistake, because the slice's verdict covers the bench, which runs on
the top's RTL:

.. code-block:: text

   SIGNOFF FAIL mcl_top_1200 (not signed off): 26 passed; failed: levels, goals; open: ir
     fail mcl_slice: build/1200/signoff/mcl_slice_1200/report.json says PASS,
       but changed since: rtl/mcl_reg_port.sv, rtl/mcl_top.sv
     fail setup_slack_ns: 0.015616 (at least 0.02)
   SIGNOFF FAIL mcl_top_1200_eco (not signed off): 28 passed; failed: levels, goals
     fail setup_slack_ns: 0.019234 (at least 0.02)
   equiv-slice, scan-slice, scan-top, xcheck: 4 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   10 passed, 2 failed

Every other check of both top configurations passed, the ECO's IR, hold and
leakage goals among them (VDD 1.37%, VSS 1.43%, hold +7.9 ps, leakage
1.57 mW). The worst setup paths run from the receive stage into the window
slots (``u_receive.cross_index[127]`` to ``g_slot[19].u_slot.index[15]``,
+15.6 ps before the ECO). The leakage recovery stepped 29,455 cells to a
slower twin and held the flow's worst setup at its floor of 30 ps (28.7 ps
after the final extraction), so on these paths sign-off reads about 13 ps
below the flow; run 39 read +25.9 ps after the same stage. Both setup rows
stand in ``signoff/pending``. The next step is a recovery floor that
allows for that gap on the receive-to-window paths, a new layout of the
grade's top, and the grade's whole sign-off, the slice's runs included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 42
   * - Top setup at SS, before / after the ECO
     - +25.9 / +27.9 ps
     - +15.6 / +19.2 ps
   * - Top hold at FF, after the ECO
     - +8.0 ps
     - +7.9 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.37% / 1.44%
     - 1.37% / 1.43%
   * - Leakage of the top's own cells at SS
     - 1.45 mW
     - 1.57 mW
   * - Placed cells of the top, SLVT among them
     - 119,942, 6,678
     - 120,447, 7,427
   * - Flat timing, setup SS / hold FF
     - +28.0 / +8.0 ps
     - +19.6 / +6.5 ps
   * - Flat IR at 1.25 times the virus power
     - 2.10%
     - 2.09% (VSS at ``u_slice1``)

The rows that run 42's ``--record`` wrote into ``signoff.csv`` were not
kept, since the grade is not signed off; the grade's rows stay run 39's.
Not run for this state: the grade's slice sign-off, and a release run on a
clean clone at either grade.

Runs 43 and 44, the grade on the sign-off extractor's parasitics
----------------------------------------------------------------

Run 42's worst path, ``u_receive.cross_index[127]`` to
``g_slot[19].u_slot.index[15]``, was timed again on its final layout in
the router's timer, once with the router's own extraction and once with
the SPEF of sign-off's extractor. The timer and constraints were the same,
so the whole gap comes from the parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics of run 42's final layout
     - Worst setup at SS
     - Launch clock
     - Data path from the clock pin
     - Capture clock
   * - Router's extraction (the flow's stages)
     - +30.0 ps
     - 527.1 ps
     - 719.3 ps
     - 1296.1 ps
   * - Router's extraction, through a SPEF
     - +30.0 ps
     -
     -
     -
   * - Sign-off's extractor (its SPEF)
     - +16.0 ps
     - 537.8 ps
     - 732.1 ps
     - 1303.2 ps
   * - Sign-off itself
     - +15.6 ps
     -
     -
     -

Net by net the two extractions differ by up to 20% either way. On this
path sign-off's SPEF makes the launch clock 10.7 ps later, the data path
12.8 ps slower and the capture clock 7.0 ps later, while on the window's
class paths the router's extraction gives the nets 10%
to 18% more capacitance than sign-off's. A floor kept on the router's
extraction therefore does not hold at sign-off.

The fix (4d4824f) has the recovery stage write a SPEF of the routed top
with OpenROAD's extractor, from the route stage's DEF and with the
platform's via resistances, and time both its selection and its reports on
it. The slice-path floor of 40 ps, which stood in for the same gap (run
35), goes; every path keeps 30 ps. The hand-off views take the same
extractor's SPEF of each level's ECO layout (e83b2f7), since the router's
SPEF of the recovered top reads -15.3 ps where sign-off reads +30.1 ps. The
hand-off netlist with the new SPEF times the grade's top at +30.1 ps, and
release 1.0's top within 0.2 ps of sign-off on its worst register path.

The new layout took 7.5 min (``make GRADE=1200 views``; the route is
run 42's). The recovery stepped 31,468 cells and kept 8,976 where a path
fell below the floor (run 42: 29,455 and 11,228), the top's SLVT cells
fell from 18,242 to 6,637, and the stage's leakage of the top's own cells
at SS from 2.00 to 1.08 mW. The final stage's own report, on the router's
extraction, now reads -15.4 ps; sign-off's slack check read +29.8 ps before
the ECO and +30.1 ps after it, and hold +7.9 ps.

The recovery stage's table of the top's own cells at SS, by class, after
the recovery (``recover/flavours.rpt``):

.. code-block:: text

   class             cells     SLVT      LVT      RVT   SLVT% leakage_mW
   window            54467     1262     4002    49203     2.3     0.2579
   dispatch          33680     1371     3152    29157     4.1     0.1756
   receive             735      280      130      325    38.1     0.0586
   ports              2790       42       82     2666     1.5     0.0127
   setup_repair      15778     1294     1766    12718     8.2     0.1506
   other_repair      10178       20       25    10133     0.2     0.0170
   clock              2350     2350        0        0   100.0     0.4094
   other               469       18       24      427     3.8     0.0021
   total            120447     6637     9181   104629     5.5     1.0840

Run 43 is ``make GRADE=1200 signoff SIGNOFF_RECORD=--record`` on commit
4d4824f, 01:06 to 03:15 (2 h 9 min, 37.7 GB peak), slices included:

.. code-block:: text

   SIGNOFF PASS mcl_slice_1200: 28 passed
   SIGNOFF PASS mcl_slice_1200_eco: 29 passed
   SIGNOFF FAIL mcl_top_1200 (not signed off): 27 passed; failed: goals; open: ir
     fail pending/setup_slack_ns: nothing fails under the pending row
       mcl_top_1200:goals:setup_slack_ns: remove the row
   SIGNOFF FAIL mcl_top_1200_eco (not signed off): 29 passed; failed: goals
     fail pending/setup_slack_ns: nothing fails under the pending row
       mcl_top_1200_eco:goals:setup_slack_ns: remove the row
   equiv-slice, scan-slice, scan-top, xcheck: 4 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   12 passed, 2 failed

Both top failures are the two pending rows of run 42's setup miss, which
the command asks to remove once nothing fails under them. They went
(6f03d49), and run 44 ran the top's two configurations again on that
commit (``SIGNOFF_RUNS="mcl_top_eco mcl_top"``), with the slice's verdicts
of run 43, whose RTL and layout are unchanged:

.. code-block:: text

   SIGNOFF PASS mcl_top_1200_eco: 30 passed
   SIGNOFF OPEN mcl_top_1200 (not signed off): 28 passed; open: ir
     fail drop/VSS: 2.3035 % (at most 1.9), 14.5 mV at u_slice3 [open: listed]
   equiv-slice, scan-slice, scan-top, xcheck: 4 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   12 passed, 0 failed

Run 44 took 03:23 to 05:26 (2 h 3 min, 37.9 GB peak, no swap); release
1.0's hand-off views and two timing sessions of them ran beside it in its
first 20 minutes. The grade is signed off at both levels after the ECO, the top's
goals met with room: setup +30.1 ps against +20, hold +7.9 ps against +5,
IR 1.43% against 1.8%, leakage 1.47 mW against 1.8 mW. The top before the
ECO is open on its listed VSS row alone (2.30%, as before). Every figure
of run 44 equals run 43's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Runs 43 and 44
   * - Top setup at SS, before / after the ECO
     - +15.6 / +19.2 ps
     - +29.8 / +30.1 ps
   * - Top hold at FF, after the ECO
     - +7.9 ps
     - +7.9 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.37% / 1.43%
     - 1.37% / 1.43%
   * - Leakage of the top's own cells at SS
     - 1.57 mW
     - 1.47 mW
   * - Placed cells of the top, SLVT among them
     - 120,447, 7,427
     - 120,447, 6,637
   * - Flat timing, setup SS / hold FF
     - +19.6 / +6.5 ps
     - +30.1 / +6.5 ps
   * - Flat IR at 1.25 times the virus power
     - 2.09% (VSS at ``u_slice1``)
     - 2.09% (VSS at ``u_slice3``)
   * - Virus power, top with slices (estimate)
     - 99.1 mW
     - 99.0 mW

Run 43 wrote the grade's slice rows into ``signoff.csv`` and run 44 its top
rows. Not run for this state: a release run on a clean clone at either
grade, and the CI script on a clean clone.
