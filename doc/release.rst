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
