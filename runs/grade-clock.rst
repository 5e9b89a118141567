Clock insertion of the 1.2 GHz grade (runs 19 and 20)
=====================================================

Release 1.0's top reaches its registers 644 ps after the clock port at SS
(366 ps at FF), and the slices' flip-flops as late, through the arm trunks
to the slice pins (420 ps) and the slice's own tree. Between the top and a
slice the two clock paths share only the port's net, so 5% OCV takes about
5% of both paths from every such path, and inside the corner it takes 5% of
the part below the branch point. Run 19 measured at the tree stage what a
shorter insertion gives, from the same placed database of the grade, with
the clock gate swap of grade-first.rst in each variant.

.. list-table:: Tree stage, registers' mean arrival and their distance from the slices' arrival
   :header-rows: 1

   * - Variant
     - Insertion SS / FF (ps)
     - Worst register from the slices, SS / FF (ps)
     - Offset SS / FF (ps)
     - Delay line
     - Setup SS (ps)
     - Hold FF (ps)
   * - run 18, RVT trunks and trees, no gate swap
     - 647.7 / 366.8
     - 19.3 / 20.1
     - -2.2 / -12.5
     - 0 stages, 300 um loop
     - -41.6
     - +5.0
   * - RVT trunks and trees
     - 644.3 / 365.7
     - 27.8 / 26.3
     - -5.5 / -13.6
     - 0 stages, 300 um loop
     - -15.6
     - +5.0
   * - SLVT trunks, RVT trees
     - 533.6 / 294.7
     - 32.3 / 49.6
     - +7.1 / -36.5
     - 0 stages, 100 um loop
     - -6.1
     - +5.0
   * - SLVT trunks and trees
     - 512.1 / 332.6
     - 33.8 / 17.8
     - -6.4 / +0.4
     - 5 stages, 200 um loop
     - +39.3
     - +5.2

With SLVT trunks alone the slice pins come 120 ps earlier (299 ps at SS),
but the RVT register tree cannot follow: the delay line drops to a 100 um
loop and the registers still come late at SS and 36 ps early at FF, over
the plan's 30 ps. With SLVT in the registers' trees as well, both paths
shrink by about a fifth, the tree stage picks a longer delay line again,
and the two stay within 0.4 to 6.4 ps of each other in the mean at both
corners, so the tracking that the wire loop gave in release 1.0 holds. The
trunk's wire share is unchanged, and SLVT cells scale between SS and FF
about as RVT ones do. Setup at the tree stage gains 55 ps over the RVT
variant, the OCV of 130 ps less insertion on both sides of the paths
between the top and the slices and of the shorter branches inside the
corner, and only three clock gates still need their SLVT twin, against 62.
The slices' own trees stay RVT: their insertion of about 225 ps at SS is
the slice's, and their views carry it.

The grade takes the last variant (``flow/mcl_top/grade_1200.tcl``). It
puts 1,685 clock cells in SLVT, the buffers of the registers' trees, the
trunks and the delay line. Run 20 built the top with it to the final
stage:

.. code-block:: text

   routed, extracted         run 18 (RVT clock)    run 20 (SLVT clock)
   setup SS                  +0.1 ps               +68.4 ps
   hold FF                   +7.6 ps               +7.4 ps
   registers, mean SS / FF   631.8 / 353.8 ps      506.7 / 327.5 ps
   worst register from the
   slices, SS / FF           26.5 / 23.3 ps        25.1 / 20.8 ps
   slice pin spread SS / FF  20.1 / 17.9 ps        22.6 / 21.8 ps
   SLVT cells                17,775 (14.0%)        18,897 of 121,707 (15.5%)

Not measured: another trunk route (the trunk lines follow the corridors,
and the arms' reach sets their length) and larger RVT trunk buffers.
