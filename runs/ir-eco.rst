IR ECO trials (run 16)
======================

The ECO stages were written against the closed routes of run 15 and judged
by sign-off's IR check alone (``signoff run ... --only ir``), with the
slice's power from a whole sign-off run of the slice's ECO. The top's IR
check takes about 20 minutes, so each trial was one run of it. The slice's
SRAM power rests on the SRAM's typical-only view, so every drop figure here
is an estimate.

Slice
-----

The slice's worst drop lay in the short row beside the field array's top
corner, at the array's clock driver (``u_field_ram.u_macro_clock``), whose
row reaches the grid through 3.3 um of M2 rail. The ECO moved the three
SRAM clock drivers onto the nearest M5 strap pair (by 2.9, 2.7 and 5.7 um)
with every other cell locked, and routed their five nets again.

.. code-block:: text

   u_cross_ram.u_macro_clock moved from x 71.172 to 65.508, onto the strap at 65.832
   u_field_ram.u_macro_clock moved from x 19.386 to 22.308, onto the strap at 22.632
   u_over_ram.u_macro_clock moved from x 35.856 to 33.108, onto the strap at 33.432
   IR ECO: 3 clock drivers moved, 5 nets routed again

.. list-table::
   :header-rows: 1

   * - Slice, 1.0 x virus power
     - Closed route
     - After the ECO
   * - VDD worst
     - 1.96 mV, field array's clock driver
     - 1.44 mV, ``u_cross_ram`` supply pins
   * - VSS worst
     - 1.68 mV, the same place
     - 1.42 mV, ``u_cross_ram`` supply pins
   * - Drop, worst rail
     - 0.31%
     - 0.23%

Top
---

.. list-table::
   :header-rows: 1

   * - Top, at each slice's pins (mV)
     - Closed route, VSS
     - Trial 1, VSS
     - Trial 2, VSS
     - VDD (all three)
   * - ``u_slice0``
     - 11.21
     - 11.21
     - 8.21
     - 9.57
   * - ``u_slice1``
     - 10.89
     - 10.85
     - 8.44
     - 10.04
   * - ``u_slice2``
     - 11.09
     - 10.83
     - 8.61
     - 9.66
   * - ``u_slice3``
     - 13.53
     - 10.68
     - 10.68
     - 10.50
   * - ``u_slice4``
     - 8.89
     - 8.89
     - 5.16
     - 10.76
   * - ``u_slice5``
     - 11.18
     - 11.18
     - 7.22
     - 10.32
   * - ``u_slice6``
     - 11.48
     - 11.48
     - 7.70
     - 9.41
   * - ``u_slice7``
     - 10.68
     - 10.68
     - 6.61
     - 10.80
   * - Top's drop, worst rail
     - 2.15% VSS (fails 1.9%)
     - 1.82% VSS
     - 1.71% VDD (VSS 1.70%)

Trial 1 added three 4 um VSS stripes beside each of the three VSS stripes
of the west arm, north of their last feed points: 9 stripes, 6 bars and 75
via arrays from M8 to M9. ``u_slice3`` fell by 2.85 mV, close to the 3 to
5 mV that the stripe currents gave (doc/plan.rst, IR ECO), and the worst
point moved to ``u_slice6``, untouched, at 1.82%. That met the 1.9% share
but not the ECO's own target of 1.8%, and left the south arm and the west
arm's lower slices within 5% of the share.

Trial 2 widened every VSS stripe over its whole length in the same way, with
bars at every feed point: 31 stripes (one only at the die's east edge), 50
bars and 813 via arrays. Every slice's VSS drop fell by 2.2 to 4.1 mV but
``u_slice3``'s, whose far end lies beyond the last feed point of each
stripe. VSS is now 1.70% and VDD, which the ECO does not touch, 1.71%, both
within the 1.9% share and the ECO's 1.8%. Trial 2 is the committed ECO.

Sign-off's frozen check on trial 2 passed against the closed route
(netlist, logic, clock tree, placement, base layers, pins, outline, and
every wire and via from M1 to M7 unchanged), and so did its grid check.
The route stage's timing report moved from +22.6 to +22.3 ps of setup at SS
and from +26.4 to +26.2 ps of hold at SS with the new M9 shapes. DRC, LVS
and timing after the ECO come from the release run (``release.rst``).
