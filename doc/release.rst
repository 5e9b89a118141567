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
keeps exactly buildable. Its release commit is d9656b7: ``make signoff
GRADE=1200`` on a clean clone of that commit with an empty build folder
made run 22, and ``make signoff`` with no setting made run 21 on a clean
clone of 3fda828, whose flow gives the same databases at release 1.0's
setting (runs/release-1.1.rst). The RTL stays at its freeze (35bf64e) and
the testbench as it was.

What passed:

* Run 21 (release 1.0's setting, 3fda828): SIGNOFF PASS for `mcl_slice` and
  `mcl_slice_eco`, `mcl_top` open on its listed VSS row alone, every figure
  as in run 17, and all own checks in one call, the four-state check
  included.
* The grade's layouts at 833 ps: setup met at both levels after the ECO
  (slice +96.5 ps in sign-off, top +76.8 ps in flat timing, the top's
  sign-off slack check passed), hold met at FF in both modes, skew within
  30 and 100 ps at SS and FF, SLVT 9.2% of the whole design, the design
  targets, scan shift, four-state and the slice's equivalence.
* CI from an empty build folder on d9656b7: 9 of 9 steps, the grade's
  configurations read, in 16.7 minutes beside the release runs.

What is open:

* The grade is not signed off. Its power and IR checks stand in
  signoff/pending, since the limits name the bench's virus run at 888 ps;
  the slice's own power runs at 833 ps pass (0.36% and 0.24%), and the
  top's pass after its ECO (VDD 1.36%, VSS 1.80%, against 1.9%), with the
  ECO's own 1.8% goal missed by 0.005 points.
* Run 22 did not finish (runs/release-1.1.rst); the top's sign-off before
  and after the ECO stopped short of its last checks.
* Run 21's ECO sign-off of the top was killed for memory; release 1.0's
  ECO verdict rests on run 17.

The figures of both runs are in runs/release-1.1.rst, and the README's
table names the run and commit of each.
