Release run (run 17)
====================

One ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
f6c2f78, with an empty build folder, rebuilt both levels from the RTL to
GDS, applied the IR ECOs, built the hand-off views, ran the sign-off
command on the four configurations and then the own checks. It took 9,308 s
(2 h 35 min) on 15 cores at eight threads. The figures it recorded are in
``signoff.csv``. The clone lies outside the workplace that holds the locked
limits, so the lock check read N/A there; the limits in ``signoff/`` are the
locked ones as copied at commit 857a7b1.

.. code-block:: text

   SIGNOFF PASS mcl_slice: 27 passed
   SIGNOFF PASS mcl_slice_eco: 28 passed
   SIGNOFF OPEN mcl_top (not signed off): 27 passed; open: ir
   SIGNOFF PASS mcl_top_eco: 29 passed
   equiv-slice 1/0, scan-slice 4/0, scan-top 8/0, xcheck 0/1, flat-timing 12/0,
   flat-skew 10/0, design-targets 9/0, flat-ir 16/0, signoff-cases 2/0
   13 passed, 1 failed

The base top is open on its VSS drop alone, which the ECO configuration
closes. The four-state check failed on its own parser: the simulator now
closes its log with a count of repeated compile warnings (from the RTL's
reset counters), so the bench's ``BENCH PASS`` was no longer the last line.
Commit c14276a reads the last line ahead of that count, and the check,
run again alone on the same build, passed (``xcheck: 1 passed, 0 failed``);
its bad input still fails on ``reg_ack`` unknown. A whole ``make signoff``
with the fixed check has not been run in one call.

Before and after the IR ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, closed route
     - Slice, ECO
     - Top, closed route
     - Top, ECO
   * - Setup SS, func / shift (ps)
     - +89.7 / +9,202
     - +89.7 / +9,202
     - +29.1 / +211.1
     - +31.3 / +211.1
   * - Hold FF, func / shift (ps)
     - +9.3 / +9.3
     - +9.3 / +9.3
     - +8.2 / +8.2
     - +8.2 / +8.2
   * - IR drop, worst rail, 1.0 x (estimate)
     - 0.31% (1.96 mV VDD)
     - 0.23% (1.44 mV VDD)
     - 2.15% (13.5 mV VSS), fails 1.9%
     - 1.71% (10.8 mV VDD; VSS 1.70%)
   * - Virus power (mW, estimate)
     - 10.36
     - 10.36
     - 90.83
     - 90.83
   * - Flat timing, worst setup SS / hold FF (ps)
     -
     -
     - +31.2 / +8.1
     - +30.0 / +8.1
   * - Top registers from the slices, SS / FF (ps)
     -
     -
     - 24.7 / 21.4
     - 26.1 / 22.0
   * - Skew over both levels, SS / FF (ps)
     -
     -
     - 43.9 / 37.4
     - 44.1 / 39.1
   * - Flat IR at 1.25 x, worst
     -
     -
     - 3.02% (run 14 layout)
     - 2.43% VDD at ``u_slice7``
   * - DRC markers judged
     - 0
     - 0
     - 0
     - 0

The flat figures of the closed route come from ``make flat-timing
flat-skew`` pointed at the base runs' folders of the same build. Frozen
figures of the ECOs: the slice moved three cells (its SRAM clock drivers)
and routed five nets again, and changed nothing else; the top changed no
cell, net or wire from M1 to M7 and added 31 M9 stripes, 50 M9 bars and 813
V8 via arrays on VSS. Maps of both layouts are in ``pictures/`` (``-ir_vdd``,
``-ir_vss``, ``-power`` before, ``-eco-`` after).

Not checked: the SRAMs have a typical view only, so their timing and power
are estimates; the top's DRC samples windows of the die; the SRAM layout is
an empty cell in the GDS.

CI from an empty build folder (``.ci/run`` on a clean clone of 36cd1ee,
whose checked files equal the release commit's) gave 8 passed, 0 failed in
689 s. Its mutants: top 29 of 30 and 17 of 20, slice 29 of 30 and 18 of 20.
