Integration notes
=================

Danderyd-MCL is delivered as one hardened block, ``mcl_top``, with eight
copies of the hardened slice ``mcl_slice`` merged into its GDS. The chip
places it once per packet pipeline, wrapped round the unicast lookup engine.
This note gives what the chip needs to place, connect, clock, power and
time the block. The ports' behaviour is specified in doc/interface.rst.

Outline and placement
---------------------

The die is a rectilinear L with the corner at the origin (um):

.. code-block:: text

   (0, 0) (540.432, 0) (540.432, 179.820) (151.200, 179.820) (151.200, 574.020) (0, 574.020)

The bounding box is 540.432 x 574.020 um and the L covers 156,784 um2. The
unicast engine sits in the 389.232 x 394.200 um notch to the northeast. The
inner edges (x = 151.200 above y = 179.820, and y = 179.820 east of
x = 151.200) carry no pins, so the neighbour may abut them. The block is
placed unrotated (R0); its rows are on the ASAP7 site grid of the cells'
LEF, so the chip must place it on a multiple of the row height (0.270 um)
in y and of the site width (0.054 um) in x.

Layers: the block routes signals on M1 to M7 and owns M8 and M9 for its
supply mesh. Over the whole L the chip may not route on M1 to M9; the LEF
abstract marks every layer up to M9 as occupied over the L and leaves the
notch free.

Pins
----

Every signal pin is on the block's west or south edge. Pin shapes are
0.2 um deep from the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Interface
     - Pins
   * - west
     - M4
     - y 6.6 to 166.5
     - request link, register port, clocks, resets, test
     - ``req_*`` (92), ``reg_*`` (86 with ``reg_clk`` and ``reg_rst_n``),
       ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``: 197 in all
   * - south
     - M5
     - x 7.6 to 143.5
     - result link
     - ``res_*``: 49
   * - top of the die
     - M9
     - whole L
     - supply
     - ``VDD``, ``VSS``

The exact shapes are in the LEF (``build/handoff/mcl_top.lef``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock or reset
     - Notes
   * - ``clk``
     - core clock, 888 ps (1.126 GHz) in ``func``, 10 ns in ``shift``
     - drives the arm trunks to the eight slices and, through a delay line,
       the top's own registers
   * - ``reg_clk``
     - register port clock, 4.0 ns, asynchronous to ``clk``
     - a small tree in the corner reaches only the register port
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, released through a two-flop synchronizer on
       ``clk`` and stretched inside the block to end at least 18 cycles
       after it fell; the first after power-up must be low for at least 16
       cycles
   * - ``reg_rst_n``
     - register port reset, active low
     - asserted asynchronously, released through a two-flop synchronizer on
       ``reg_clk``

The block's clock insertion delay from ``clk`` to its registers is about
675 ps at SS and 379 ps at FF (the sign-off's mean arrival at the top's port
registers, run 45; the slices' flip-flops lie within the skew figures of
the README). The chip's clock tree should deliver ``clk`` to the block's pin
that much earlier than to the registers that talk to it, or take the
insertion delay into the port budgets below. ``reg_clk`` has about 102 ps
of insertion at SS and 54 ps at FF. The block's Liberty views carry both as
the clock pins' insertion, so a chip flow that balances on the views does
this by itself. The views leave out any driver at the clock ports, since the
chip's own tree drives them: with a sharp input transition their clock tree
path runs from 603 to 679 ps at SS and from 342 to 396 ps at FF for ``clk``,
and from 82 to 90 ps and 44 to 49 ps for ``reg_clk`` (shortest to
longest register, rising edge, views of run 45's build).

``test_mode`` bypasses both reset synchronizers, so the tester controls the
resets directly; it must be 0 in mission mode. ``scan_en`` and
``test_mode`` are held at 1 in the ``shift`` mode and at 0 in ``func``.

The register port reports every core reset, the one at power-up included,
by answering one access as aborted (``PORT_STATUS`` bit 0), so bring-up
software repeats its first ``CLEAR`` until ``PORT_STATUS`` reads 0, and after
any aborted access writes its configuration and table staging registers
again (the interface specification, Core reset alone).

Port budgets
------------

The block meets its timing with the delays below outside it, counted from
the mean clock arrival at the block's registers (the SDC's
``at_mean_arrival``), with 5% on-chip variation, 27 ps of setup and 8 ps of
hold uncertainty, inputs driven by a BUFx2 and outputs loaded as given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, max
     - Min
     - Load
   * - ``req_*``
     - ``clk``
     - 356 ps (the parser is adjacent)
     - 0
     - 4 fF
   * - ``res_*``
     - ``clk``
     - 445 ps (the replication engine is farther away)
     - 0
     - 8 fF
   * - ``reg_*``
     - ``reg_clk``
     - 1.8 ns
     - 0
     - 4 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``, ``shift``
     - 4.0 ns
     - 0
     - 4 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``, ``shift``
     - 4.0 ns
     - 0
     - 4 fF

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, bounded to one core
period from the pin to the synchronizers. The handshake outputs are gated by
their domain's reset as it is asserted. The constraints bound ``rst_n`` to
``req_ready`` and ``res_valid`` to one core period less each output budget
(532 ps and 443 ps inside the block in release 1.0, 477 ps and 388 ps in the
1.2 GHz grade), and ``reg_rst_n`` to ``reg_ack`` to one ``reg_clk`` period
less its output budget (2.2 ns). A receiver that keeps the budgets above
therefore sees each output low within one period of its clock after the
reset falls at the pin, and no transfer completes at an edge that comes
later while the reset is low. ``reg_rst_n`` also reaches the register port's
registers directly, bounded to 0.5 ns, so that the port is in reset at every
``reg_clk`` edge 0.5 ns or more after the fall.

Power
-----

VDD and VSS enter from bumps on a 50 um array over the whole L, from
(25, 25) um, VDD and VSS alternating in both directions; a bump is used
only where its whole 16 um footprint lies on the die, which gives 29 VDD
and 28 VSS bumps. Under each bump column a VDD stripe (west half) and a
VSS stripe (east half) of 4 um run on M9; M8 ties the columns together
every 10.8 um, and M7 reaches down to the slices' M6 supply pins. The
feed points are listed in ``signoff/mcl_top.sources.toml``.

The static IR limit of 3% per rail at 1.25 times the power-virus power
is shared as 0.5% inside a slice and 1.9% at the top, both at 1.0 times
(2.4% in all). The block uses all of it up to its bumps, so the chip's
package and bump drop come on top and are not part of this budget.
The virus power of the block at SS is about 92 mW, of which the 24 SRAMs
take about 76 mW. After the IR ECO the block's own drop is 1.72% (VDD) and
1.70% (VSS) (run 45, an estimate from the SRAM's typical-only view).

Views
-----

``make views`` builds the hand-off views from the databases after the IR
ECO into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
   * - GDS, with the slices and cells merged (SRAMs as empty cells)
     - ``mcl_top.gds``, ``mcl_slice.gds``
     -
   * - LEF abstract
     - ``mcl_top.lef``, ``mcl_slice.lef``
     -
   * - Liberty timing model
     - ``mcl_top_SS.lib``, ``_TT``, ``_FF`` and the same for the slice
     - SS 0.63 V 100 C, TT, FF; each written in a session of its own corner
   * - Netlist
     - ``mcl_top.v``, ``mcl_slice.v``
     -
   * - SPEF
     - ``mcl_top.spef``, ``mcl_slice.spef``
     - the sign-off extractor's, from one set of extraction rules, so one
       SPEF serves every corner
   * - SDC, by mode
     - ``mcl_top.func.sdc``, ``mcl_top.shift.sdc`` and the files they
       source, the same for the slice
     -

The SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets each port's
delay against the mean clock arrival of the block's registers.

The 1.2 GHz grade
-----------------

``make views GRADE=1200`` builds the same set of views for the 1.2 GHz
grade into ``build/1200/handoff``. The grade keeps the outline, pins, bumps,
port budgets and modes of release 1.0. What changes for chip integration:

* The core period is 833 ps. The constraints read it from
  ``mcl_grade.sdc``, which takes the grade from the Tcl or environment
  variable ``GRADE`` (1125 or 1200); without it the constraints give
  release 1.0's 888 ps. Set ``GRADE`` to 1200 before reading the grade's
  SDC.
* The bound on the asynchronous inputs and the crossings between ``clk``
  and ``reg_clk`` is one core period, 833 ps.
* The clock insertion from ``clk`` to the top's registers is about 499 ps at
  SS and 323 ps at FF (run 46, the sign-off's mean arrival at the port
  registers), against 675 and 379 ps in release 1.0 (run 45), since the
  grade's trunks, delay line and register trees use SLVT buffers. The
  views carry it as before.
* The virus power rises with the clock; the slice's virus power is
  11.14 mW at 833 ps (10.37 mW in release 1.0) and the top's own cells
  take 9.56 mW (8.50 mW in release 1.0), so the block's virus power is
  98.7 mW against 91.5 mW (the sign-off's power check at SS, runs 46 and
  45, an estimate from the SRAM's typical view). After the grade's ECO the
  block's own drop is 1.37% (VDD) and 1.44% (VSS), and the flat drop at
  1.25 times the virus power 2.10% (run 46).
* Leakage at SS: 0.41 mW a slice and 1.31 mW in the top's own cells
  (run 46), against 0.84 mW in release 1.0's top (run 45). Since release 1.2 a
  recovery stage steps the top's data path cells back from SLVT where the
  routed paths keep their margin; 1.1.1's grade leaked 2.72 mW there
  (run 30).
* SLVT cells stand in the data paths of the corner and in the top's clock
  network (6,042 of the top's 118,954 cells and 26 of the slice's 10,744;
  3.1% of the design, run 46).

Known limits
------------

* The SRAM macro has a typical view only. Every figure that involves the
  SRAMs (their timing, with a 10% derate, and their power) is an estimate.
* The SRAM has no layout in the platform, so the GDS holds it as an empty
  cell, and the chip must merge the memory's layout.
* Items still open stand in ``signoff/pending`` with their figures; the
  README's table names the run and commit of every figure.
