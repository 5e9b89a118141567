Register port resets and the top's constraints
==============================================

Two reset faults of the register port were mended in the RTL (design
review R-6 and R-7), and three settings of the top's constraints and ECO
configuration were corrected. The slice's RTL and constraints did not
change, so only the top was laid out again, from the RTL, at both grades.

The change
----------

* 9ce7059, register port. A core reset that fell between accesses left no
  trace at the port, and the next ``TABLE_CMD`` wrote the reset staging
  values into index 0 of slice 0's field array with ``PORT_STATUS`` at 0.
  The port now echoes the core's abort flag only after it has answered an
  access as aborted under it, so every core reset aborts the access it cuts
  or the next one. ``PORT_STATUS`` bit 1 (clear pending) lost its reset, so
  that ``reg_rst_n`` can no longer drop the record of a clear that a core
  reset then cuts.
* 388fef7, constraints. The top's views no longer carry the clock ports'
  BUFx4 driver, and ``reg_rst_n`` to ``reg_ack`` has a set_max_delay of one
  ``reg_clk`` period in place of its false path (below).
* 9607236, the top ECO's goals: at most 5 ps of setup and 2 ps of hold
  slack given away from the closed route that the ECO starts from.
* 630e4bd, the early sign-off's pending rows for the same limit item.

The bench's new cases fail on the previous RTL and pass on the new one.
Lines from the runs on the previous RTL:

.. code-block:: text

   ERROR: TABLE_CMD after rst_n between accesses: 0x0100 reads 0x00000000, expected 0x00000001
   ERROR: slice 0 field entry 0 reads 0x0000000000000000 after a TABLE_CMD that followed rst_n,
          expected 0x80b514331a510000
   ERROR: GROUP_LEN read after rst_n between accesses: 0x0100 reads 0x00000000, expected 0x00000001
   ERROR: after reg_rst_n and rst_n cut a clear: 0x0100 reads 0x00000000, expected 0x00000002
   unit: FAIL round 0: TABLE_CMD after a core reset between accesses aborted: PORT_STATUS 00, expected 01

On the new RTL every run passes, the ``core_reset`` and ``reg_reset`` runs
at three seeds each, and the register unit bench at four. The function
sign-off of the top (``--only lock,design,bench,mutants,coverage -j 8``,
13 min) caught 29 of 30 mutants of the whole draw and 17 of 20 control
mutants, with the same survivors as before.

The bound on reg_rst_n to reg_ack
---------------------------------

The timer subtracts an output port's external delay from a set_max_delay
that ends there, so at ``reg_ack`` a bound of one core period less the
1.8 ns output budget is negative. Three ways were tried with the early
sign-off run on the top's floorplan:

* A set_max_delay of 4 ns (one ``reg_clk`` period, so 2.2 ns inside the
  block): the limit on the longest set_max_delay fails,
  ``limits/func: set_max_delay: 4 (at most 0.888)``, and the same in shift.
* No exception, so that the pair is timed as a plain ``reg_clk`` path with
  the same 2.17 ns inside the block: refused, ``port_hold: 1 ports are
  timed against a clock for setup, with hold cut (give an asynchronous one
  a set_max_delay): reg_rst_n``, and ``input_delay: reg_rst_n: no
  [[timing.port]] gives input_ns``.
* A one-core-period bound to the driver pin of the ``reg_ack`` net: the
  timer ends every path there (``STA-3441 set_max_delay: paths end at
  '_1894_/Y', and all others are cut there``), and the clocked path from the
  ``reg_ack`` register to the port was no longer timed at all.

The first keeps a real bound on every path, so it stands, and the two
limit items are listed in ``signoff/pending`` for the top's configurations
as a limit that misstates the requirements for this pair. The top is
therefore open, not signed off, on these two rows.

Run 38, release 1.0 (development build, commit 630e4bd)
-------------------------------------------------------

Both levels were laid out from the RTL in the development build folder
(the slice in 3 min, the top in 12 min, synthesis to views). A sign-off
slack check on the new route (``--only slack``, 17.5 min) gave +35.5 ps of
setup and +9.3 ps of hold, from which the ECO's goals were set. Run 38 is
then one ``make signoff SIGNOFF_RECORD=--record`` on that build, 12:38 to
14:37 (1 h 59 min, 36.6 GB peak, no swap), with nothing else on the machine
but three early sign-off runs of the top (2.5 min each, 12:40 to 12:48,
during the slices' sign-off). It started
on 9607236; the early pending rows of 630e4bd were written before the top's
configurations read the pending list, and no build input differs between
the two commits.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 28 passed
   SIGNOFF PASS mcl_slice_eco: 29 passed
   SIGNOFF OPEN mcl_top (not signed off): 27 passed; open: ir, sdc
   SIGNOFF OPEN mcl_top_eco (not signed off): 29 passed; open: sdc
     fail limits/func: set_max_delay: 4 (at most 0.888) [open]
     fail limits/shift: set_max_delay: 4 (at most 0.888) [open]
   goals (top after the ECO): ir_drop_pct 1.7156 (at most 1.8),
     setup_slack_ns 0.034637 (at least 0.0306), hold_slack_ns 0.009263
     (at least 0.0073)
   equiv-slice, scan-slice, scan-top, xcheck: 4 passed (beside)
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   14 passed, 0 failed

The open items of ``mcl_top`` are its listed VSS row before the ECO
(2.15%, 13.5 mV at the north end of ``u_slice3``, as before) and the
set_max_delay rows. Every other check of both top configurations passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run)
     - Run 38
   * - Top setup at SS, before / after the ECO
     - +29.1 / +31.3 ps (37)
     - +35.5 / +34.6 ps
   * - Top hold at FF, before / after the ECO
     - +8.2 / +8.2 ps (37)
     - +9.3 / +9.3 ps
   * - Top IR drop after the ECO, the larger rail
     - 1.71% (23)
     - 1.72% (VDD; VSS 1.70%)
   * - Virus power, top with slices (estimate)
     - 90.83 mW (37)
     - 90.81 mW
   * - Leakage of the top's own cells at SS
     - 0.93 mW (32)
     - 0.78 mW
   * - Cells at synthesis, top
     - 94,372 (37)
     - 94,382
   * - Flat timing, setup SS / hold FF
     - +30.0 / +8.1 ps (23)
     - +37.4 / +9.1 ps
   * - Skew through the hierarchy, SS / FF
     - 44.1 / 39.1 ps (23)
     - 45.6 / 38.5 ps
   * - Flat IR at 1.25 times the virus power
     - 2.43% (23)
     - 2.43% (VDD at ``u_slice7``)
   * - Mean clock arrival at the top's port registers, ``clk`` SS / FF
     - 646 / 372 ps (21 and 22)
     - 650 / 368 ps

The slices' layouts equal release 1.2's; their virus power moved from
10.36 to 10.37 mW because the bench's power-up now repeats its first clear,
which shifts the virus run's activity. ``--record`` renewed those rows and
the top's setup, hold, power, cell, wire and set_max_delay rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Slice sign-off before the ECO, with the build-only own checks beside
     - 7.1 min
     - 10.3 GB
   * - Slice sign-off after the ECO
     - 6.9 min
     - 11.6 GB
   * - Top sign-off before the ECO (DRC 2,877 s, clocks 3,076 s)
     - 51.5 min
     - 31.9 GB
   * - Top sign-off after the ECO (DRC 3,040 s, clocks 3,080 s)
     - 51.7 min
     - 36.6 GB
   * - Own checks on the layouts after the ECO
     - 1.2 min
     - 2.1 GB

The IR ECOs and the grade's recovery find their objects by query, and they
ran on the new layouts unchanged (the top's IR ECO again added 31 M9
stripes, 50 M9 bars and 813 vias on VSS); no earlier ECO script or patch
is left outside the build.

Run 39, the 1.2 GHz grade (development build, commit 630e4bd)
--------------------------------------------------------------

The grade's top was laid out from the RTL in the same folder (15 min,
recovery included), and run 39 is one ``make GRADE=1200 signoff
SIGNOFF_RECORD=--record`` on that build, 14:41 to 17:23 (2 h 42 min, 38.1 GB
peak, no swap). CI ran beside it from 14:45 to 15:01 (below), which slowed
the slices' sign-off; the top's took 68 and 72 min against 51 and 52 min in
run 38 (DRC 4,277 s, clocks 4,322 s after the ECO).

.. code-block:: text

   SIGNOFF PASS mcl_slice_1200: 28 passed
   SIGNOFF PASS mcl_slice_1200_eco: 29 passed
   SIGNOFF OPEN mcl_top_1200 (not signed off): 27 passed; open: ir, sdc
   SIGNOFF OPEN mcl_top_1200_eco (not signed off): 29 passed; open: sdc
     fail limits/func: set_max_delay: 4 (at most 0.833) [open]
     fail limits/shift: set_max_delay: 4 (at most 0.833) [open]
   goals (top after the ECO): 8 of 8 passed, setup +27.9 ps (at least
     +20), leakage 1.45 mW (at most 1.8), IR 1.44% (at most 1.8)
   14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 (release 1.2)
     - Run 39
   * - Top setup at SS, before / after the ECO
     - +23.6 / +25.0 ps
     - +25.9 / +27.9 ps
   * - Top hold at FF after the ECO
     - +7.5 ps
     - +8.0 ps
   * - Top IR drop after the ECO, VDD / VSS (before the ECO on VSS)
     - 1.36% / 1.42% (2.29%)
     - 1.37% / 1.44% (2.31%)
   * - Virus power, top with slices (estimate)
     - 98.31 mW
     - 98.82 mW
   * - Leakage of the top's own cells at SS
     - 1.45 mW
     - 1.45 mW
   * - SLVT share of the top's cells
     - 5.8%
     - 5.6%
   * - Flat timing, setup SS / hold FF
     - +23.4 / +7.4 ps
     - +28.0 / +8.0 ps
   * - Skew through the hierarchy, SS / FF
     - 51.1 / 38.8 ps
     - 41.9 / 32.1 ps
   * - Flat IR at 1.25 times the virus power
     - 2.08%
     - 2.10% (VSS at ``u_slice1``)
   * - Mean clock arrival at the top's port registers, ``clk`` SS / FF
     - 507 / 328 ps (run 20, route stage)
     - 516 / 336 ps

The slice's virus power moved from 11.03 to 11.14 mW with the bench's
repeated first clear, which raises the block's virus power by the rest.

CI
--

``.ci/run`` on a clean clone of 630e4bd with an empty build folder and an
empty HOME, beside run 39: 9 of 9 steps passed in 946 s. The early
sign-off of the top is partial with the set_max_delay items open on their
early rows, and each own check failed on its bad input as it must.

Not run
-------

No release run on a clean clone was made of this state: runs 38 and 39 used
the development build, laid out in this work from the RTL. The views were
not compared with the previous ones, which were not on the machine; their
clock tree paths are quoted in the integration notes.
