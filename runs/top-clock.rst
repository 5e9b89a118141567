Top clock balance on routed wires (runs 10 to 12)
=================================================

With ``WINDOW`` at 48 the top synthesized to 94,380 cells, and the floorplan
grew the corner to 146.9 x 175.5 um for them: a 58.5 um west corridor, an
85.9 um south corridor and 11.95 um channels, in an L of 540.4 x 574.0 um
(156,784 um2). Placement met the clock with 34.2 ps to spare (run 10). The
clock tree stage built the arm trunks and chose a delay line of two stages
for the registers' tree, and on placement estimates the eight slice clock
pins lay within 10.4 ps at SS.

Routed and extracted (run 11), the south arm's pins came about 38 ps before
the west arm's, and the top's registers lay well after the slices:

.. code-block:: text

   corner slice pins 0 to 7            spread  common  reg_min reg_max  offset  worst
   ss     454 462 451 444 419 419 411 411  51.6   669.2    684.8   741.1    47.5   71.9
   ff     279 286 278 271 251 250 245 245  41.4   385.5    369.8   411.5     4.1   25.9

Stage by stage, the west arm lost 15 ps in the wires from its branches to
its leaves and 12 ps more in the leaves, which saw the slower edge. The west
leaves stood at their pins, 73.4 um across the channel from the west trunk
line, while the south leaves stood 38.9 um from theirs. We moved the leaves
of the farther arm to the nearer arm's distance, which cut the routed spread
only to 45.6 ps, so the rest comes from the routed layers and detours that
placement estimates do not see.

The route stage now trims the trunk on extracted parasitics before its repair
round (``flow/mcl_top/clock_trim.tcl``). Each leaf, branch, head and middle
buffer of the trunks and each stage of the delay line takes, in turn, the
size that gives the smallest worst figure over SS and FF, and only masters
change, so the next detailed route mends the resized cells' pins. Two rounds
took the worst figure from 78.7 to 29.2 ps on the extracted wires. After the
new detailed route and extraction (run 12):

.. code-block:: text

   corner slice pins 0 to 7            spread  common  reg_min reg_max  offset  worst
   ss     468 462 473 464 477 476 466 465  15.2   709.0    680.0   738.8     5.5   29.8
   ff     278 271 277 270 269 268 261 261  17.5   393.8    364.0   407.2    -9.0   29.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Setup, SS (ps)
     - +29.5
     - +29.6 (+36.3 in the final stage)
   * - Hold, FF (ps)
     - +2.0
     - +7.6
   * - Slice pin spread, SS / FF (ps)
     - 51.6 / 41.4
     - 15.2 / 17.5
   * - Worst top register from the slices, SS / FF (ps)
     - 71.9 / 25.9
     - 29.8 / 29.9
   * - Routing faults
     - 0
     - 0

The top's own registers still spread over 58.8 ps at SS, so no centring can
bring the worst figure much below 30 ps. The flat check on sign-off's
parasitics read 33.1 ps (SS) and 34.3 ps (FF) for the same layout, since the
flow measured the slices' arrival up to the last SRAM clock pin, which comes
about 17 ps after the last flip-flop, and since the flow's extraction left
the vias without resistance. Both are changed for the next run.
