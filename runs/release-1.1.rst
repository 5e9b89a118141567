Release runs of release 1.1 (runs 21 to 25)
============================================

Each release run is a ``make signoff`` on a fresh clone with an empty
build folder, at eight threads on 15 cores: with no setting (release 1.0's
1.125 GHz), and with ``GRADE=1200`` and ``SIGNOFF_RECORD=--record``, which
writes the grade's rows of ``signoff.csv``. Runs 23 and 24, on commit
3e33530, are the release runs of release 1.1, and run 25 repeated the
grade's run on the same commit with the machine to itself; runs 21 and 22,
on earlier commits, did not finish and are kept below.

Run 23, release 1.0's setting (commit 3e33530)
----------------------------------------------

One ``make signoff`` with no setting, 16:25 to 22:04 (5 h 39 min), beside run 24:

.. code-block:: text

   SIGNOFF PASS mcl_slice: 29 passed
   SIGNOFF PASS mcl_slice_eco: 30 passed
   SIGNOFF OPEN mcl_top (not signed off): 29 passed; open: ir
   SIGNOFF PASS mcl_top_eco: 31 passed
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 1/0, flat-timing 12/0,
   flat-skew 10/0, design-targets 9/0, flat-ir 16/0, signoff-cases 2/0
   14 passed, 0 failed, exit 0

Every figure equals run 17's and the record check passed in all four
sign-offs (17 and 18 figures), so release 1.0's rows of ``signoff.csv``
stay as they were: slice setup +89.7 ps at SS and hold +9.3 ps at FF, the
top +29.1 / +8.2 ps before the ECO and +31.3 / +8.2 ps after it, virus
power 90.83 mW, VSS 2.15% before the ECO (the listed row) and within the
1.9% share after it. The own checks read the layouts after the ECO: flat
setup +30.0 ps at SS and hold +8.1 ps at FF in both modes, registers 26.1 / 22.0 ps from the slices at SS / FF, 44.1 / 39.1 ps over
both levels, flat IR 2.43% at 1.25 x (VDD at ``u_slice7``).
This run closes run 21's open item: the top's ECO sign-off ran whole in
the same call as the rest, and passed.

Run 24, the 1.2 GHz grade (commit 3e33530)
------------------------------------------

``make signoff GRADE=1200 SIGNOFF_RECORD=--record``, 16:25 to 22:12 (5 h 47 min),
beside run 23. It rebuilt both levels from the RTL with the IR ECOs and
the hand-off views, and every stage figure equals run 22's: slice routed
+75.4 ps (+76.8 ps after its ECO), top placed +64.6 ps, +39.3 ps after the
tree, +68.4 ps routed and +66.1 ps after the IR ECO, hold +7.4 ps at FF.

The one call ran the build, both slice sign-offs, the slice's power runs
and the top's sign-off before the ECO. With the top's two sign-offs and
four power runs of both grades in sequence, the run would not have ended
within the working session, so at 18:46, with the top's base sign-off
running, the call's step loop was stopped (its running step went on to
its end), and the remaining steps were run by make in the same clone and
build, side by side: the top's two power runs in sequence, the top's ECO
sign-off once the base sign-off had ended, and the own checks, each after
the runs that it reads. Every step of the list ran once, with the same
targets and settings as the call would have used.

.. code-block:: text

   SIGNOFF OPEN mcl_slice_1200 (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN mcl_slice_1200_eco (not signed off): 27 passed; open: power, ir
   virus_1200_slice, virus_1200_slice_eco: power and ir pass (0.36%, 0.24%)
   SIGNOFF OPEN mcl_top_1200 (not signed off): 26 passed; open: power, ir, levels
   SIGNOFF OPEN mcl_top_1200_eco (not signed off): 27 passed; open: power, ir, levels
   virus_1200_top: power passed, ir open on the listed VSS row (2.29%)
   virus_1200_top_eco: power and ir passed (VSS 1.80%, VDD 1.36%), goals open
     on the listed row (1.8046 against the ECO's own 1.8)
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 1/0
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   16 steps, 16 passed (the sign-offs OPEN with exit 0), 0 failed

The grade's levels stay open on the power and IR checks that the locked
workload cannot run at 833 ps (doc/plan.rst, Power and IR drop at the
grade), and the top's levels check is open because the slice's verdict is
OPEN. Every other check passed at both levels, before and after the ECO:
timing at 833 ps (slack check, 42 items), hold at FF in both modes, DRC,
LVS, equivalence, the frozen check of the top's ECO and the mutants. The
own checks gave run 22's figures: flat setup +76.8 ps at SS and hold
+7.4 ps at FF, registers 26.6 / 20.5 ps from the slices at SS / FF, 51.1 / 38.8 ps over
both levels, SLVT 0.2% / 15.5% / 9.2% (slice, top, design), SRAMs 3.36 to
3.37 mW, flat IR 2.56% at 1.25 x (VSS at ``u_slice3``). The top's sign-off
figures, new in this run: setup +77.2 ps at SS and hold +7.5 ps at FF
before the ECO, +77.1 and +7.5 ps after it; its ECO's frozen check passed
(23 items) and its goals too (6 of 6). The sign-off configurations' power
and IR checks stopped at once, since the locked workload ``test=virus`` is
none of the grade's bench runs, which all carry ``period_ns=0.833``; they
stand in signoff/pending. The top's rows of ``signoff.csv`` come from this
run.

Memory: the two calls' top sign-offs ran side by side with 40 GB of swap
added to the machine's 47 GB, which held up to 26.4 GB at once; without
swap, two top sign-offs side by side were killed for memory in runs 21
and 22.

Run 25, the 1.2 GHz grade again (commit 3e33530)
------------------------------------------------

``make signoff GRADE=1200 SIGNOFF_RECORD=--record`` on a clean clone of
3e33530 with an empty build folder, 22:49 to 03:38 (4 h 49 min), with no
other run on the machine. The call built both levels with the IR ECOs and
the hand-off views (19 minutes), ran both slice sign-offs and the slice's
power runs, and ran the top's sign-off before the ECO to its end (23:45 to
01:50, DRC 7,491 s of it). Its step loop was stopped at 01:30, while that
sign-off ran, since the steps left in sequence would have ended after the
working session. The top's ECO sign-off was started at 01:30 in the same
clone and build, beside the base sign-off's last 21 minutes, so that two
whole sign-offs ran at once for that time. The top's power runs and the
own checks followed in the call's order, each after the runs that it
reads. The machine held up to 42.4 GB of its 47 GB in use (the ECO
sign-off beside a power run of the top), and no swap was used.

.. code-block:: text

   SIGNOFF OPEN mcl_slice_1200 (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN mcl_slice_1200_eco (not signed off): 27 passed; open: power, ir
   virus_1200_slice, virus_1200_slice_eco: power and ir pass
   SIGNOFF OPEN mcl_top_1200 (not signed off): 26 passed; open: power, ir, levels
   SIGNOFF OPEN mcl_top_1200_eco (not signed off): 27 passed; open: power, ir, levels
   virus_1200_top: power passed, ir open on the listed row (VSS 2.2863%, 14.4 mV at u_slice3)
   virus_1200_top_eco: power and ir passed, goals open on the listed row
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 1/0
   flat-timing 12/0, flat-skew 10/0, design-targets 9/0, flat-ir 16/0,
   signoff-cases 2/0
   16 steps, 16 passed (the sign-offs OPEN with exit 0), 0 failed

Every stage figure and every figure of the checks equals run 24's: the
top placed at +64.6 ps, +39.3 ps after the tree, +68.4 ps routed and
+66.1 ps after the IR ECO. The figures that the sign-off command wrote
with ``--record`` equal the committed ``signoff.csv`` row for row, the
top's included (setup +77.2 ps at SS and hold +7.5 ps at FF before the
ECO, +77.1 and +7.5 ps after it). The own checks gave flat setup +76.8 ps
at SS and hold +7.4 ps at FF, registers 26.6 / 20.5 ps from the slices at
SS / FF and 51.1 / 38.8 ps over both levels, SLVT 0.2% / 15.5% / 9.2%,
SRAMs 3.36 to 3.37 mW and flat IR 2.56% at 1.25 x (VSS at ``u_slice3``).

Step times (wall clock, eight threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Build of both levels, ECOs and views
     - 19 min
   * - Slice sign-offs, before and after the ECO
     - 13 and 14 min
   * - Slice power runs
     - 6 and 4 min
   * - Top sign-off before the ECO (alone for 1 h 45 min)
     - 2 h 5 min
   * - Top sign-off after the ECO (beside other runs for 1 h 32 min)
     - 2 h 6 min
   * - Top power runs
     - 38 and 33 min
   * - Own checks
     - 4 min

In sequence the call takes about 6 h 20 min on this machine, and DRC is
the last check to end in each of the top's two sign-offs. A single
uninterrupted call of the grade has still not been run.

Run 21, release 1.0's setting (commit 3fda828)
----------------------------------------------

Runs 21 and 22 ran side by side without swap.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 29 passed
   SIGNOFF PASS mcl_slice_eco: 30 passed
   SIGNOFF OPEN mcl_top (not signed off): 29 passed; open: ir
   signoff-mcl_top_eco: Killed (out of memory, after 22 checks had passed)
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 1/0, flat-timing 12/0,
   flat-skew 10/0, design-targets 9/0, flat-ir 16/0, signoff-cases 2/0
   13 passed, 1 failed                                   3 h 45 min

Every figure of the slice and of the top before the ECO equals run 17's
(setup +89.7 and +29.1 ps, hold +9.3 and +8.2 ps, 90.83 mW), and the record
check passed at all three levels, so the figures of release 1.0 stay
within the record's bounds. The four-state check passed in this one call
(``xcheck: 1 passed, 0 failed``), which closes the item that run 17 left
open. The own checks read the layouts after the ECO and gave release 1.0's
figures: flat setup +30.0 ps at SS, hold +8.1 ps at FF, registers 26.1 /
22.0 ps from the slices, 44.1 / 39.1 ps over both levels, flat IR 2.43%.

The top's ECO sign-off did not finish. Its sign-off process was killed by
the kernel for memory (14 GB of its own, 47 GB in all) when the grade's
top sign-off started beside it, after lock, size, design, structure,
bench, placement, coverage, crossings, equiv, frozen, gatesim, grid, lvs,
rtl, electrical, parasitics, slack, corners, macros, power, ir and mutants
had passed. sdc, constrained, exceptions, clocks, routing, drc, goals and
record did not run, so this run gives no verdict on ``mcl_top_eco``. Release 1.0's ECO verdict rests on run 17 (SIGNOFF PASS `mcl_top_eco`, f6c2f78): run 21 gave run 17's figures in every check of the layout before the ECO, and the 22 ECO checks that it finished passed.

Later commits change flow files that release 1.0 reads, each keeping its
behaviour at release 1.0's setting. The slice's and the top's final and
ECO databases, DEFs, netlists and the slice's timing views built at commit
cbc6fb9 equal run 21's byte for byte; only the GDS files differ, in the
date that they carry.

Run 22, the 1.2 GHz grade (commit d9656b7)
------------------------------------------

Run 22 rebuilt both levels of the grade from the RTL to GDS, with the IR
ECOs and the hand-off views (``build/1200/handoff``), and reproduced every
stage figure of run 20: the slice routed at +75.4 ps, the top placed at
+64.6 ps, reached +39.3 ps after the tree and +68.4 ps routed (hold +7.4
ps at FF), with the registers 25.1 / 20.8 ps from the slices.

.. code-block:: text

   SIGNOFF OPEN mcl_slice_1200 (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN mcl_slice_1200_eco (not signed off): 27 passed; open: power, ir
   virus_1200_slice, virus_1200_slice_eco: power and ir pass (0.36% and 0.24%)
   mcl_top_1200: stopped after 24 checks had passed (below)

The slice is open on the power and IR checks alone, which the limits'
workload cannot run at 833 ps (doc/plan.rst, Power and IR drop at the
grade); its power runs measured both at 833 ps. Its figures: setup
+96.5 ps at SS, hold +8.3 ps at FF, before and after the ECO; virus power
11.03 mW (10.36 mW in release 1.0), drop 0.36% before and 0.24% after the
ECO against its 0.5% share.

Run 22 did not finish. Its sign-off of the top before the ECO ran beside
run 21's for an hour, and when a sign-off of the top's ECO was started
beside it in the same clone, to gain time, the kernel killed that second
run for memory (13.6 GB of its own). The one-call run was then stopped
too, so that the ECO sign-off could run alone. The top's base run had
passed 24 checks by then (lock, design, size, structure, bench, placement,
coverage, crossings, equiv, gatesim, grid, lvs, macros, rtl, electrical,
parasitics, slack, corners, routing, mutants, exceptions, constrained,
clocks and sdc); drc, levels, goals and record had not finished, and power
and ir stand on the pending list. The
top's checks, the power runs of the top and the own checks were then run
one by one in the same clone and build:

.. code-block:: text

   mcl_top_1200_eco (alone, -j 3): lock, size, design, structure, placement,
     crossings, equiv, frozen, lvs, rtl, coverage, grid, slack (42 of 42),
     corners and macros passed; unfinished when this record was written
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 1/0
   flat-timing 12/0 (setup +76.8 ps SS, hold +7.4 ps FF, both modes)
   flat-skew 10/0 (registers 26.6 / 20.5 ps from the slices, 51.1 / 38.8 ps over both levels)
   design-targets 9/0 (SLVT 0.2% slice, 15.5% top, 9.2% design; SRAMs 3.36 to 3.37 mW)
   virus_1200_top with the slices' power: power passed, ir failed (VSS 2.29%, VDD 1.84%)
   virus_1200_top_eco: power and ir passed (VSS 1.80%, VDD 1.36%), goals failed (1.8046 against 1.8)
   flat-ir 16/0 (worst 2.56%, VSS at u_slice3, 1.25 x)

The ECO's frozen check passed with 23 items: cells, clock tree and every
wire from M1 to M7 are those of the closed route, and only M9 stripes and
bars and V8 vias on VSS and VDD were added.

The first power runs of the top (``--only power,ir``) counted no power for
the slices (``macro_power_mw`` 0, 11.47 mW for the top's own cells), since
the slices' power reaches the top through the levels check, so they
measure the top's own logic alone: 0.76% on VDD at the clock delay line's
output buffer in the corner and 0.74% on VSS at the trunk's split buffer.
The power runs were repeated with the levels check, which still counted
no slice power, since the slice's power run is no PASS, and then with each
slice's 11.03 mW stated as ``power.macro_mw``: 99.7 mW in all (88.2 mW in
the slices).

Release 1.0 against the grade
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs 17, 21 and 23)
     - Grade 1200 (runs 22 and 24)
   * - Period
     - 888 ps
     - 833 ps
   * - Setup SS, func / shift, slice
     - +89.7 / +9,202 ps
     - +96.5 / +9,263 ps
   * - Hold FF, func / shift, slice
     - +9.3 / +9.3 ps
     - +8.3 / +8.3 ps
   * - Setup SS, func / shift, top after the ECO
     - +31.3 / +211.1 ps
     - +77.1 ps sign-off (run 24); +76.8 / +181.9 ps flat timing
   * - Hold FF, func / shift, top after the ECO
     - +8.2 / +8.2 ps
     - +7.5 ps sign-off (run 24); +7.4 / +7.4 ps flat timing
   * - Flat timing, setup SS / hold FF (func and shift)
     - +30.0 / +8.1 ps
     - +76.8 / +7.4 ps
   * - Registers from the slices, SS / FF
     - 26.1 / 22.0 ps
     - 26.6 / 20.5 ps
   * - Skew over both levels, SS / FF
     - 44.1 / 39.1 ps
     - 51.1 / 38.8 ps
   * - Insertion of the top's registers, SS / FF (route stage)
     - 640.8 / 366.2 ps
     - 506.7 / 327.5 ps
   * - SLVT share, slice / top / design
     - 0 / 0 / 0%
     - 0.2 / 15.5 / 9.2%
   * - Placed cells, slice / top
     - 10,659 / 121,037
     - 10,744 / 121,699
   * - Leakage at SS, slice / top's own cells
     - 0.41 / 0.93 mW
     - 0.41 / 2.72 mW
   * - Virus power, slice / top's own cells
     - 10.36 / 7.95 mW
     - 11.03 / 11.47 mW
   * - IR drop at 1.0 x, slice, before / after the ECO
     - 0.31% / 0.23%
     - 0.36% / 0.24%
   * - IR drop at 1.0 x, top, VDD before / after the ECO
     - 1.71% / 1.71%
     - 1.84% / 1.36%
   * - IR drop at 1.0 x, top, VSS before / after the ECO
     - 2.15% / 1.70%
     - 2.29% / 1.80%
   * - Flat IR at 1.25 x, worst
     - 2.43%
     - 2.56% (VSS at ``u_slice3``)
   * - Virus power, block with slices
     - 90.8 mW
     - 99.7 mW
   * - SRAM power in the virus run
     - 3.16 to 3.17 mW
     - 3.36 to 3.37 mW (at least 2.67 mW)

The top's leakage nearly triples with 18,897 SLVT cells, but stays a small
part of its virus power; the top's own cells take 44% more power, from the
clock (4.13 against 2.52 mW) and leakage, and the slices 6.5% more, as
their clock rises by that much. Figures that rest on the SRAM's typical
view are estimates.

Not run or not finished: the end of the top's sign-off before the ECO (drc, levels, goals, record); the end of the top's ECO sign-off (routing, drc, electrical, mutants, levels, goals, record and the rest); the grade's bad-input cases of the flat checks; run 21's ECO sign-off alone.

The grade's IR ECO did what it was sized for: VDD fell from 1.84% to 1.36%
at 1.0 x, where release 1.0's ECO had left it, and VSS from 2.29% to 1.80%,
both at the north end of ``u_slice3``, within the top's 1.9% share. The
ECO configuration's own goal of 1.8% is missed by 0.005 points on VSS.
The worst point is a slice pin, not the clock trunk or its drivers, so no
clock buffer was moved; without the slices' power the top's own worst
points were the delay line's output buffer and the trunk's split buffer
(0.76%).

The top's maps of the grade in ``pictures/`` were drawn by the maps
target's script from these power runs of the top, which ran in folders of
their own beside the stopped run.
