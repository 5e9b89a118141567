First layouts at 833 ps (run 18)
================================

The first run of the 1.2 GHz grade took both levels through the release
1.0 flow with the shorter period, the slice's pin budgets at 500 ps (60% of
the period) and SLVT cells free to setup repair alone. The slice needed
nothing more: it placed at +101.8 ps and routed at +75.4 ps at SS, with
26 SLVT cells of 10,747. The top placed at -79.4 ps.

Placement
---------

At placement every failing endpoint of the top lay in the window's pick of
a slot for a dispatcher (``g_slot[N].cross_request`` or ``head_mask`` to
``g_dispatch[N].cross_picked_kind``), 16 to 20 cells deep with 300 to 470 um
of wire inside the corner. Repair moves that keep the logic (sizing, pin
swaps, buffers) reached -82.8 ps against the 42 ps margin and stopped. With
threshold swaps allowed as well, the same repair swapped the cells of those
paths and closed the stage.

.. code-block:: text

   repair moves                         WNS       SLVT cells
   size, swap, buffer                   -79.4     0
   size, swap, buffer, threshold swap   +64.6     8,292 of 109,109

Tree and routes
---------------

After the tree the window's paths kept their slack, and three endpoints
failed, all of them clock gate enables: the result stage's output gate
(-38.6 ps, from ``res_ready``), the request stage's gate (-17.8 ps, from
``req_valid``) and one slot's control gate (-2.5 ps). A gate's enable is
checked against the gate's own clock, which comes a whole gated subtree
ahead of its registers (about 190 ps at SS), and the two port budgets do
not shrink with the period. Routed, the top met setup by +0.1 ps.

.. code-block:: text

   stage         setup SS   hold     skew, registers to slices SS / FF
   place         +64.6      -0.1     (ideal clocks)
   tree          -41.6      +5.0     19.3 / 20.1 ps
   global route  -8.4       +5.6
   route         +0.1       +7.6     26.5 / 23.3 ps

The worst routed paths by group (``make GRADE=1200 top-paths``, extracted):

.. code-block:: text

   group                       slack    cell    wire  path
   merge and result              0.0    81.9    16.3  res_ready -> u_result.u_output_gate
   request                       2.0   320.5    13.1  req_valid -> u_request.tail[1]
   dispatch and crossbar out    22.0   640.3    68.9  g_dispatch[7].field_picked_slot[3] -> fq_data[20]
   window                       32.6   673.5     6.4  g_slot[0].field_request[11] -> g_dispatch[3] credit
   crossbar back                61.1   427.6    82.0  u_receive.fr_kind_q[1] -> g_slot[4] field gate
   crossbar from a slice       112.5   726.9    88.9  u_slice2 -> u_receive.cross_slot[17]
   crossbar into a slice       138.2   366.3    41.5  g_dispatch[6].fq_data[25] -> u_slice6
   register port (hold, FF)      7.6    25.8     0.2  reg_addr[4] -> u_reg_port.port_address[4]

A probe on the routed database swapped the two port-fed gates alone. Their
enable slack moved from 0.0 to +27.9 ps (output gate) and from +20.5 to
+46.3 ps (request gate) with the SLVT twin of the same size, and by 3 ps
less with larger SLVT gates, since the gain is the shorter setup time of
the gate's latch. The routed top held 17,775 SLVT cells of 126,538
(14.0%).

What followed: clock gates whose enable misses the setup margin once the
tree stands take their SLVT twin, and the clock tree's insertion was
measured next (grade-clock.rst).
