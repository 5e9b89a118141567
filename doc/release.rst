Release 1.0
===========

Release 1.0 of Danderyd-MCL is the sign-off run of commit f6c2f78 with the
records and documents that follow it. It was made by one ``make signoff``
on a clean clone with an empty build folder, which rebuilt both levels from
the RTL to GDS, applied the IR ECOs, built the hand-off views and ran the
sign-off command on the slice and the top before and after the ECO, then
the own checks. The run took 2 h 35 min.

What passed:

* SIGNOFF PASS for ``mcl_slice``, ``mcl_slice_eco`` and ``mcl_top_eco``,
  so both levels pass sign-off with the ECO applied.
* The own checks on the layouts after the ECO: flat timing (12 of 12),
  flat skew (10 of 10), design targets (9 of 9), flat IR (16 of 16, worst
  2.43% at 1.25 times the virus power), scan shift at both levels, the
  slice's equivalence, and every check's bad input.
* CI from an empty build folder, 8 of 8 steps, in 11.5 minutes.

What is open:

* ``mcl_top`` before the ECO is SIGNOFF OPEN on its VSS drop (2.15%
  against 1.9%), which the ECO closes.
* The four-state check failed in that run on a fault of its own parser and
  passed when run again after its fix (c14276a); one whole run with the
  fixed check is still to be made.

The figures, before and after the ECO, are in runs/release.rst, and the
README's table names the run and commit of each.

Release 1.1
===========

Release 1.1 adds the 1.2 GHz speed grade beside release 1.0, which it
keeps exactly buildable. Its release commit is 3e33530: ``make signoff``
with no setting made run 23 and ``make signoff GRADE=1200`` made run 24,
each on a clean clone of that commit with an empty build folder
(runs/release-1.1.rst). Run 25 repeated the grade's run on the same
commit with the machine to itself and gave every figure of run 24. The RTL
stays at its freeze (35bf64e) and the testbench as it was. Runs 21 and 22,
on earlier commits, did not finish.

What passed:

* Run 23 (release 1.0's setting): SIGNOFF PASS for `mcl_slice`,
  `mcl_slice_eco` and `mcl_top_eco`, `mcl_top` open on its listed VSS row
  alone, every figure as in run 17 (the record check passed), and every
  own check, the four-state check included: 14 of 14 steps in one call.
* Run 24 (the grade): both levels rebuilt from the RTL at 833 ps with the
  IR ECOs and the hand-off views; in the sign-off of both levels before and
  after the ECO every check passed but power, IR and the top's levels
  check (setup +96.5 ps in the slice, +77.1 ps at the top after the ECO,
  hold +8.3 and +7.5 ps at FF, DRC, LVS, frozen and mutants passed); the
  power runs at 833 ps within each level's share after the ECOs; every own
  check (flat timing +76.8 / +7.4 ps, skew within 30 and 100 ps at SS and
  FF, SLVT 9.2% of the whole design, flat IR 2.56%).

What is open:

* The grade is not signed off. Its power and IR checks stand in
  signoff/pending, since the limits name the bench's virus run at 888 ps,
  which is none of the grade's runs; the slice therefore reads SIGNOFF
  OPEN and the top's levels check is open on it. The top's ECO misses its
  own 1.8% goal by 0.005 points on VSS (1.80%, within the 1.9% share).
* In runs 24 and 25 the steps after the top's base sign-off were run by
  make in the same clone and build, partly side by side, not in the one
  call. In sequence the grade's call takes about 6 h 20 min on 15 cores at
  eight threads (run 25's step times).

The figures of both runs are in runs/release-1.1.rst, and the README's
table names the run and commit of each.

Release 1.1.1
=============

Release 1.1.1 signs off the 1.2 GHz grade as built in release 1.1, with no
change to the RTL, the bench or a locked file; release 1.0 stays as it is.
Its changes (runs/release-1.1.1.rst):

* The grade's bench runs keep release 1.0's names, since the sign-off
  command passes the grade's period to every run; the locked workload
  ``test=virus`` is then the virus run at 833 ps, and the grade's sign-off
  configurations run power and IR (run 26). The separate power
  configurations of release 1.1 are gone.
* The grade's top ECO adds M8 bars beside the VSS straps at the north end
  of the west arm (run 27): VSS 1.42% after the ECO in run 29, against
  1.80% in run 25.
* ``make signoff`` runs the whole sign-off runs one at a time at twelve
  jobs and the build-only own checks beside them (runs 28 and 29).

In run 29, in a working checkout, the grade passed sign-off. The
grade's release run, run 30, is one uninterrupted ``make signoff
GRADE=1200 SIGNOFF_RECORD=--record`` on a clean clone of 7930259 with an
empty build folder (3 h 57 min): SIGNOFF PASS for ``mcl_slice_1200``,
``mcl_slice_1200_eco`` and ``mcl_top_1200_eco``, ``mcl_top_1200`` open on
its listed VSS row before the ECO, and 14 of 14 steps passed, every figure
equal to run 29's. Release 1.0's release run on the same commit, run 32,
is one uninterrupted ``make signoff`` with no setting on a clean clone with
an empty build folder, never beside the grade's (3 h 47 min): SIGNOFF PASS
for ``mcl_slice``, ``mcl_slice_eco`` and ``mcl_top_eco``, ``mcl_top`` open
on its listed VSS row before the ECO, 14 of 14 steps passed, and every
figure within release 1.0's record (the record check passed at each
level).

Release commit: 7930259.

Release 1.2
===========

Release 1.2 recovers the leakage of the 1.2 GHz grade, with the same RTL
(35bf64e), bench, limits, outline and targets; release 1.0 builds as
before with no setting, and the grade of 1.1.1 from its release commit,
7930259. Its changes (runs/leakage-recovery.rst):

* A recovery stage after the grade's top route steps the data paths'
  cells from SLVT to LVT and from LVT to RVT, least critical first, where
  every path keeps a setup floor at SS in the flow (40 ps on the paths
  that begin or end at a slice's pin, 30 ps elsewhere) and hold keeps
  5 ps at FF; clock cells, registers and clock gates keep their flavour.
  It stands before the IR ECO, which freezes the cells. Downsizing was
  measured and not adopted (run 33).
* The grade's sign-off configurations carry the recovered grade's goals:
  leakage of the top's own cells at most 1.8 mW at SS, setup at least
  +20 ps at both levels, hold met (the top's ECO keeps 5 ps).

The release run, run 36, is one uninterrupted ``make signoff GRADE=1200
SIGNOFF_RECORD=--record`` on a clean clone of b216a46 with an empty build
folder (2 h 11 min): SIGNOFF PASS for ``mcl_slice_1200``,
``mcl_slice_1200_eco`` and ``mcl_top_1200_eco``, ``mcl_top_1200`` open on
its listed VSS row before the ECO, and 14 of 14 steps passed. The top's
own cells leak 1.45 mW at SS (2.72 mW in 1.1.1), SLVT falls from 15.5% to
5.8% of the top's cells, and the top signs off at +25.0 ps of setup after
the ECO (+77.1 ps in 1.1.1) and +7.5 ps of hold. ``--record`` wrote the
top's new setup and power rows into ``runs/signoff.csv``. Release 1.0's
call with no setting on b216a46, run 37, after run 36 and never beside it
(2 h 9 min), passed as before: SIGNOFF PASS for ``mcl_slice``,
``mcl_slice_eco`` and ``mcl_top_eco``, ``mcl_top`` open on its listed VSS
row, the record check passed at each level, and 14 of 14 steps passed.

Release commit: fa13924. It adds to b216a46, the commit that run 36 built
and signed off, only the run's records (the recorded rows of
``runs/signoff.csv``, the maps) and the documents; no build input differs,
and a later grade call without ``--record`` compares with those rows.

After release 1.2
=================

The commits after release 1.2 are not a release. They mend four reset
faults of the register port (design review R-6 to R-9), leave the clock
ports' driver out of the top's views, bound ``reg_rst_n`` to ``reg_ack`` to
one ``reg_clk`` period in place of a false path, which the specification's
limits now allow, and set the top ECO's goals from the closed route
(runs/register-port.rst, runs/port-reset-edge.rst and runs/abort-echo.rst).
Software sees one change: every core reset, the one at power-up included,
aborts one register access, so the first ``CLEAR`` after power-up is
repeated. The port is in reset at every ``reg_clk`` edge 0.5 ns or more
after ``reg_rst_n`` falls, and a core reset counts as reported only once
the master has sampled an aborted answer.

The grade's leakage recovery now times the routed top on the sign-off
extractor's parasitics, and the hand-off SPEF of each level comes from that
extractor (runs/port-reset-edge.rst). The top's floorplan takes the L
frozen at RTL freeze from its settings, since the grade's top of runs 42 to
44 lay on a smaller L, and the hand-off LEF obstructs the L alone
(runs/abort-echo.rst). The top was laid out again from the RTL at both
grades and signed off on commit 33d6788, in the development build folder:
release 1.0 in run 45 and the grade in run 46, SIGNOFF PASS for the slice
before and after its ECO and for the top after its ECO at both grades.
Release 1.0's flat skew misses the plan's 30 ps at SS (33.9 ps), which
stands in signoff/pending. No release run on a clean clone has been made of
this state.

The bench then gained a check of the read data through a core reset
(66f96df): a read answered without abort must return its register's whole
value, for ``STATUS`` and ``ID`` reads over the 31 core-cycle offsets of
``rst_n`` after the request. The function sign-off of the top at both
grades and of the slice passed on that commit (runs 48 and 49,
runs/read-data-reset.rst); the layouts were not run again.
