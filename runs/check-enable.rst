Check enables in four states
============================

Thirteen units of the RTL enable their own checks once the unit's reset has
been low for 8 cycles in a row (4 in the register port). The count was set
to zero in an initial block beside the ``always_ff`` that updates it, which
IEEE 1800-2017 9.2.2.4 forbids, and the four-state simulator warned that
``reset_cycles`` had a second writer. It still ran the initial block, but
at the first ``clk`` edge the unit's reset still came X from the reset
registers ahead of it, and ``reset_n ? 0 : count + 1`` made the count X.
``if (!reset_seen)`` is not taken while ``reset_seen`` is X, so the count
stayed X for good:

* the top's units check inside ``if (rst_n && reset_seen)``, so none of
  the top's checks ever ran in four states;
* the slices' units use ``disable iff (reset_n !== 1'b1 || !reset_seen)``,
  which an X term does not disable, so in the ``regs`` run, whose clocks
  run with both resets high for six ``reg_clk`` cycles before the first
  reset, the slices' checks printed 3,248 errors between 15.5 and 27.1 ns,
  and the simulator exited 1 after ``BENCH PASS``.

The sign-off's simulator starts every register from 0 or 1 and applies the
initial block, so it showed neither effect. The own four-state check ran
the ``smoke`` test alone and read only the exit status and the last line,
so it passed with every check of the top switched off.

The change
----------

* 18a56fe, RTL. Each count takes its start value in its declaration, and
  any reset value other than 0, X included, restarts it:
  ``reset_cycles <= (reset_n === 1'b0) ? reset_cycles + 4'd1 : 4'd0``.
* e10e22c (tools) and f2b7847, own checks. ``make xcheck`` runs the
  ``smoke`` and ``regs`` tests in the four-state simulator with a probe
  bound into every unit that declares ``reset_seen``. At the end of a run
  each of the 173 instances reports its enable, and the check fails unless
  every one is 1, on any ``ERROR`` line, on a nonzero exit or when the last
  bench line is not ``BENCH PASS``. The new case ``xcheck-enable-case`` puts
  the old counter back into ``mcl_lookup_window`` and ``mcl_slice_queue``
  and must fail.

.. list-table::
   :header-rows: 1

   * - ``make xcheck``, seed 1
     - RTL of 4d385fd
     - RTL of 18a56fe
   * - ``smoke``
     - exit 1, 173 errors (the probe alone), 0 of 173 enabled
     - exit 0, no error, 173 of 173 enabled
   * - ``regs``
     - exit 1, 3,421 errors (3,248 from the slices' checks), 0 of 173
       enabled
     - exit 0, no error, 173 of 173 enabled
   * - ``xcheck-enable-case`` (must fail)
     - not run (its patch applies to 18a56fe)
     - fails: 124 of 173 enabled, 2,065 errors in ``regs``
   * - ``xcheck-case`` (must fail)
     - not run
     - fails, with the register port's own check firing 14 times beside
       the bench's errors

By hand in the four-state simulator on 18a56fe, every bench run at seeds 1
to 3 passes with no error, except ``virus`` at seed 2. That run ends with
``BENCH FAIL`` on its own table check ("virus table lacks a chain in some
slice"), and does the same on the RTL of 4d385fd. The sign-off runs
``virus`` at seed 1 alone.

The checks are not synthesized. Synthesis of both levels at both grades
gave netlists byte-identical to those of 4d385fd (``cmp``), so no stage
after synthesis ran again in release 1.0's build. The grade's build folder
was empty, and ``make GRADE=1200 views`` rebuilt it from the same netlists
in 18 min at eight threads.

Runs 50 and 51
--------------

Run 50 is one ``make signoff SIGNOFF_RECORD=--record`` on f2b7847 in the
development build folder, 02:38 to 04:46 (2 h 8 min, 38.4 GB peak with CI beside, no
swap). The CI script ran on a clean clone of the same commit beside it at
a lower priority and passed 9 of 9 in 1,654 s, close to its 1,700 s
limit, because the top's mutants took 1,648 s beside the sign-off run
against 777 s in run 48.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 28 passed
   SIGNOFF PASS mcl_slice_eco: 29 passed
   SIGNOFF OPEN mcl_top (not signed off): 28 passed; open: ir
     fail drop/VSS: 2.1492 % (at most 1.9), 13.5 mV at u_slice3 [open: listed]
   SIGNOFF PASS mcl_top_eco: 30 passed
   goals (top after the ECO): ir_drop_pct 1.7159 (at most 1.8),
     setup_slack_ns 0.026608 (at least 0.0213), hold_slack_ns 0.010206
     (at least 0.0082)
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 2/0, floorplan-mcl_top 15/0
   flat-timing 12/0, design-targets 9/0, flat-ir 16/0, signoff-cases 2/0
   FAIL  top against slices SS: slices' own arrival 663.3 ps, top registers
     654.6 to 697.2 ps, worst 33.9 ps (limit 30)
   14 passed, 1 failed

The record step rewrote ``signoff.csv`` with no change, so every recorded
figure equals run 45's. The own checks give run 45's figures too,
the flat skew miss included, which stays in ``signoff/pending``. The
sign-off's equivalence and RTL checks passed on the new RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45 (33d6788)
     - Run 50 (f2b7847)
   * - Top mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Top lines, branches
     - 941 of 941, 360 of 374
     - 928 of 928, 360 of 374
   * - Slice mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Slice lines, branches
     - 322 of 322, 140 of 147
     - 316 of 316, 140 of 147
   * - Top setup at SS, before / after the ECO
     - +26.3 / +26.6 ps
     - +26.3 / +26.6 ps
   * - Top hold at FF
     - +10.2 ps
     - +10.2 ps
   * - Top IR drop after the ECO, VDD / VSS
     - 1.72% / 1.70%
     - 1.72% / 1.70%

The 13 and 6 lines fewer are the initial blocks. The uncovered branches are
the same points, with the counter's restart arm now the ``else`` of the
conditional.

Run 51 is ``make GRADE=1200 signoff SIGNOFF_RECORD=--record`` on the same
commit and build folder, 04:46 to 06:59 (2 h 13 min, 38.2 GB peak, no
swap), with nothing else on the machine. It signed off the grade's layouts
rebuilt from the empty folder.

.. code-block:: text

   SIGNOFF PASS mcl_slice_1200: 28 passed
   SIGNOFF PASS mcl_slice_1200_eco: 29 passed
   SIGNOFF OPEN mcl_top_1200 (not signed off): 28 passed; open: ir
     fail drop/VSS: 2.3084 % (at most 1.9), 14.5 mV at u_slice3 [open: listed]
   SIGNOFF PASS mcl_top_1200_eco: 30 passed
   goals (top after the ECO): ir_drop_pct 1.4362 (at most 1.8),
     setup_slack_ns 0.030149 (at least 0.02), leakage_power_mw 1.3102
     (at most 1.8), hold_slack_ns 0.008476 (at least 0.005)
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 2/0, floorplan-mcl_top 15/0
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   15 passed, 0 failed

Its record step also left ``signoff.csv`` unchanged, so the rebuilt layouts
give every recorded figure of run 46 (118,954 placed cells at the top and
10,744 in the slice, setup +30.1 ps and hold +8.5 ps after the ECO), and the
own checks give run 46's figures (flat skew 24.9 ps at SS and 16.1 ps at FF
between the top's registers and the slices). Mutants and coverage are
those of run 50 at the top, and 29 of 30 and 18 of 20 in the slice, as in
run 46.

Not run or not checked
----------------------

* The sign-off's simulator was not run on ``virus`` at seed 2, so whether
  its table misses a chain there too is unknown.
* The probe reads each enable at the end of a run only. That no check fires
  before the first reset is shown by the ``regs`` run's error lines, not by
  the probe.
* ``check-cases`` counts any failure of a case as caught, a case patch that
  no longer applies included.
* No release run on a clean clone was made of this state.
