Danderyd-MCL implementation plan
================================

Danderyd-MCL is the multicast route lookup engine of one packet pipeline, built
in ASAP7 for a 1.125 GHz core clock (888 ps). It has two levels: the bank slice
``mcl_slice``, hardened once and placed eight times as ``u_slice0`` to
``u_slice7``, and the top ``mcl_top``, which holds the request stage, the
lookup window, the crossbars, the merge logic and the register port. The top's
outline is an L that wraps the unicast lookup engine to its northeast. What is
seen at the ports is in the interface specification.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``mcl_top``
     - slices in two arms of four, merge logic in the corner
   * - Slice level
     - ``mcl_slice``
     - three ``fakeram_256x64`` behind ``mcl_sram_256x64``
   * - Core clock
     - ``clk``
     - 888 ps in ``func``, 10 ns in ``shift``
   * - Register clock
     - ``reg_clk``
     - 4 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - Modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` and ``test_mode`` at 1
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - active low, asserted asynchronously, released through a synchronizer

Every register except the two reset synchronizers is a mux-scan flop.
Control registers have a synchronous reset. Data registers that are written
before they are read, the table read data that must survive ``rst_n``, the
register port's command register and the synchronizer flops have none. Each reset synchronizer drives, through one more flop of its
domain, a reset that both asserts and releases on clock edges. That reset
drives every register reset and every clock gate enable, so that an
asynchronous ``rst_n`` edge can never capture half a table command. The
register port's registers also read the ``reg_rst_n`` pin, because the
synchronous reset comes one ``reg_clk`` edge after the fall, and the port
must take no request at that edge. Their release still waits for the
synchronous reset. The asynchronously asserted reset gates only the
handshake outputs ``req_ready``, ``res_valid`` and ``reg_ack``. The core reset is stretched by
a 15-stage thermometer that fills while it is asserted: counting edges of
``clk`` from the first after each edge of ``rst_n``, it ends at edge 4 after
``rst_n`` rises or edge 18 after it fell, whichever is later, and a new fall
before that end continues it. The thermometer starts from an unknown state
at power-up, so the first ``rst_n`` must be low for at least 16 cycles. The
core reset is sent to the slices through one register per arm.

Every clock gate (``mcl_clock_gate``, an ``ICGx1_ASAP7_75t_R``) opens while its
domain's reset is asserted, and ``scan_en`` drives its test enable.

Slice interface
---------------

Every slice port is registered inside the slice. The links have no ready
signal. The top may send a query only against a credit, and must always take a
result.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fq_valid``
     - in
     - 1
     - field query beat
   * - ``fq_cmd``
     - in
     - 2
     - 0 to 2 a field probe of that kind, 3 a table command beat
   * - ``fq_data``
     - in
     - 32
     - probe key, or table command beat
   * - ``fq_slot``
     - in
     - 6
     - window slot of a probe; beat number of a table command
   * - ``fq_credit``
     - out
     - 1
     - one entry of the field query FIFO freed
   * - ``xq_valid``
     - in
     - 1
     - crossproduct query
   * - ``xq_kind``
     - in
     - 2
     - crossproduct kind minus 4
   * - ``xq_key``
     - in
     - 24
     - source class in 23:12, group class in 11:0
   * - ``xq_slot``
     - in
     - 6
     - window slot
   * - ``xq_credit``
     - out
     - 1
     - one entry of the crossproduct query FIFO freed
   * - ``fr_valid``
     - out
     - 1
     - field result or table response beat
   * - ``fr_kind``
     - out
     - 2
     - 0 to 2 the field kind, 3 a table response beat
   * - ``fr_slot``
     - out
     - 6
     - window slot; for a table response, bits 1:0 the beat and bit 2 the last beat
   * - ``fr_hit``
     - out
     - 1
     - the probe hit
   * - ``fr_error``
     - out
     - 1
     - the probe ended at the chain limit
   * - ``fr_data``
     - out
     - 16
     - class ID in 11:0 for a hit; 16 bits of entry data for a table response
   * - ``xr_valid``
     - out
     - 1
     - crossproduct result
   * - ``xr_kind``
     - out
     - 2
     - crossproduct kind minus 4
   * - ``xr_slot``
     - out
     - 6
     - window slot
   * - ``xr_hit``
     - out
     - 1
     - the probe hit
   * - ``xr_error``
     - out
     - 1
     - the probe ended at the chain limit
   * - ``xr_rpf_iif``
     - out
     - 10
     - RPF interface of the hit entry
   * - ``xr_index``
     - out
     - 16
     - result index of the hit entry
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

Table commands travel on the field query link, whatever array they address. A
command is one header beat, followed for a write by two data beats (entry bits
31:0, then 63:32). The top sends the beats of one command in consecutive cycles
and holds the credits for all of them before the first. ``fq_slot`` bits 1:0
number the beats.

.. list-table:: Table command header beat (``fq_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - operation: 0 read, 1 write, 2 set chain limit, 3 clear
   * - 29:28
     - array: 0 field, 1 crossproduct, 2 overflow
   * - 15:8
     - chain limit, for operation 2
   * - 7:0
     - entry index

Every command is answered on the field result link once it is done. A read
returns four beats holding entry bits 15:0, 31:16, 47:32 and 63:48; the other
commands return one beat. The last beat has ``fr_slot[2]`` set. The top has at
most one table command outstanding, and sends a clear to all eight slices at
once.

Each slice input FIFO holds ``QUERY_DEPTH`` (8) beats. Credit counters at the
top reset to zero, and each slice returns eight credits, one a cycle, once its
own reset has ended, so reset skew between the corner and the far slices can
never leave a counter above the depth.

Slice pipeline
--------------

Each slice has two walkers, one for field probes and one for crossproduct
probes. A walker takes a probe from its FIFO, computes the bucket from the
kind and key, reads its bucket array, registers the entry and compares it in
the next cycle. On a miss with a valid next pointer, the compare and the
pointer select drive the overflow array's address in that cycle, so a chain
step is one SRAM read plus one cycle. Each walker has its own entry register
and comparator for the bucket array and for the overflow array, so a bucket
result and a chain result can appear in one cycle; both go to a result queue in
front of the result port. A walker holds at most eight probes between its FIFO
and its result port, so the queues can never overflow.

The two walkers share the overflow array's single port. When both request it,
the one that lost the last conflict wins, and the two then alternate without
loss because a step is two cycles. A table command takes an overflow cycle that
no walker wants, or the next cycle once it has waited eight. A table write to a
bucket array takes the next cycle of that array from its walker.

Top pipeline and latency
------------------------

A lookup passes these registers, counted in edges from the one at which
``req_valid`` and ``req_ready`` are both high. With no bank conflicts and no
chains, ``res_valid`` is first high at the 22nd rising edge after the one that
takes the lookup (edge 1 below), against the 28 that the specification
allows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - request register, with the group length and the tail slot
   * - 2
     - slot written with the three field probes' slices as one-hot bits
   * - 3
     - pick register: oldest pending probe per slice and link, credit taken
   * - 4
     - dispatch register, driving ``fq_*`` across the arm
   * - 5 to 9
     - slice: boundary register, bucket address, SRAM read, entry register,
       result register
   * - 10
     - receive register at the corner
   * - 11
     - field results written into the slot, with each class's hash term
   * - 12
     - crossproduct probes created
   * - 13 to 20
     - pick, dispatch, slice and receive again
   * - 21
     - best crossproduct hit kept in the slot
   * - 22
     - head slot merged, RPF checked, result register loaded

The pick register was added to the plan's budget of one cycle for window and
dispatch, because the oldest-first arbiter over every slot and the 48:1
select behind it did not fit one cycle with margin. The same stage costs one
cycle in each pass.

Window size
-----------

By Little's law the window must hold the accepted rate times the time a lookup
keeps its slot. With 22 cycles of latency, one cycle to free the slot and
about two cycles of bank conflicts and in-order waiting at full load, 0.85
lookups a cycle need 0.85 x 25 = 21.3 slots. The performance model and the
``throughput`` run give the rate for each size (runs/model-throughput.rst).

``WINDOW`` is 48. The top's own cells grow by about 1,800 a slot, mostly in
the slots' result writes and in the per-slice pick and select. Synthesis gave
51,155 cells at 24 slots, 59,872 at 28 and 94,380 at 48. At 24 the bound is
met with one slot of headroom over the 22-cycle latency, so a lookup that
walks a chain holds up in-order retirement, and the ``virus`` run found no
lookup accepted in 265 of 3,000 cycles. At 48 every run passes, and the
design comes nearest the 210,000 placed cells of the mission.

Sizes and outlines
------------------

The plan's cell estimates (24,000 a slice, 18,000 at the top) are not what the
function needs, so every outline follows the first synthesis. With
``WINDOW`` at 48 the design comes to about 206,000 placed cells without taps
and fill (228,000 with taps), against the 210,000 of the mission. The
planned sizes are corrected to these figures: about 8,900 cells at synthesis
and 12,000 placed for a slice, and about 94,000 at synthesis and 110,000
placed for the top. The limits hold a cells ceiling of twice each level's
figure (24,000 and 190,000), and the outline at freeze as a ceiling on the
die area (7,925 um2 for the slice, 310,220 um2 for the top's bounding box).
The outline no longer grows, so a fix that needs room is found inside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells
   * - ``mcl_slice``
     - 8,887
     - 2,888
     - 3,576 (2,107 of it SRAM)
     - 11,881 routed, with 1,219 taps
   * - ``mcl_top`` at ``WINDOW`` 48
     - 94,380
     - 14,401
     - 12,972
     - 132,831 routed, with 11,983 taps and without the slices

The slice's core follows from its cells (counted as their scan twins) plus
12% for the tree, repair, port buffers and taps, and its SRAMs, at 53%:
(1,723 x 1.12 + 2,107) / 0.53 = 7,615 um2, a near-square core of 87.32 x
87.48 um. The die is 88.40 x 89.64 um, with a 1.62 um strip on the north
edge for the M5 pins. Its two 18.6 um channels between the SRAMs keep rows
long enough for taps. The routed slice measured 53.0%.

The slice's pins carry the crossbar's wire, which gets 60% of the period:
0.6 x 888 = 533 ps of input and output delay at the slice pins, leaving 328 ps
for the boundary register inside.

At the top, each channel between slices must let the slice's 140 signal nets
step across on M6: 140 x 0.064 um / 0.75 = 11.9 um, within the 12 um limit.
The south corridor carries an arm's 560 nets at 75% of the M4 and M6 tracks,
560 / (0.75 x (1 / 0.048 + 1 / 0.064)) = 20.5 um, plus 7 um for the clock
branches, reset and scan: 27.5 um. The corner holds the top's logic at 60%
density after 10% growth. Its cells, counted as their scan twins, take
14,022 um2, so the corner needs 25,706 um2, far more than the slice width
times the slice height plus the corridor (88.4 x 117.2 um). Both sides of
the corner therefore grow by 58.2 um, which becomes a west corridor of
58.5 um and widens the south corridor to 85.9 um, so the inner edges stay
straight. The corner is then 146.9 x 175.5 um, and the die is an L of
540.4 x 574.0 um with arms 151.2 and 179.8 um wide, 156,784 um2 in all.
This L was frozen at RTL freeze, and the floorplan takes its corners from
the settings, so a later netlist is laid out on it unchanged.
The corridors are far wider than the crossbar needs, because the corner grows
in both directions. Global placement takes them at a fifth of their area, so
the window's logic stays in the corner and the corridors keep room for the
crossbar's repeaters.

Clock skew and IR drop budgets
------------------------------

Skew through the hierarchy is held to 100 ps at SS and FF: 30 ps among the
eight slice clock pins, 40 ps inside a slice, and 30 ps between the top's
registers and the slices' common arrival plus their insertion delay. A trunk
tapped at each slice would spread the slice pins by 105 to 175 ps over an arm,
so each arm has a delay-matched tree to its four slice clock pins.

The tree stage builds the trunks as placed buffers: a root at the clock
port, a split halfway along the path between the arms' middles, a head and
a middle buffer on each arm's trunk line, a branch for each pair of slices
and a leaf beside each slice clock pin. The top's own registers get the
stock tree, fed from the port through a delay line that brings them to the
slices' arrival. A slice's own arrival is its clock pin's arrival plus
the middle of its earliest and latest flip-flop, which the slice's views
stage measures. Placement estimates put the routed trunks tens of ps off, so
after routing the leaves, branches, heads, middles and delay stages are
sized again on extracted wires, one at a time, for the smallest worst figure
over SS and FF.

Extracted at SS and FF, the path to a slice pin carries about 100 ps of wire
delay, the same at both corners, and 330 ps of cells at SS against 170 ps
at FF. The registers' path was almost all cells (620 ps at SS, 310 ps at
FF), and so is the slice's own tree, so the slices' arrival scales by 1.75
between the corners and the registers' by 1.9. Balanced at SS, the registers
then came about 33 ps early at FF. Sizing cannot change that ratio, so the
delay line holds a wire loop: a BUFx24 at the clock port drives a long wire
to a far point of the corner and a second BUFx24 drives it back to the
stock root. The tree stage chooses the number of cell stages and the loop's
length (0 to 400 um) that bring every register closest to the slices'
arrival at the worse corner, and chose no cell stages and a 300 um loop.
Routed, the registers' offset from the slices is +3.0 ps at SS and -6.9 ps
at FF, against +11.0 and -23.4 ps before, and the insertion delay of the
registers fell from 677 to 641 ps at SS. What remains is the registers'
own spread (47 ps at SS, 26 ps at FF).

The static drop limit is 3% per rail at 1.25 times the power-virus power.
Drop scales with current, so the limit at the simulated power is 3% / 1.25 =
2.4%. It is shared as 0.5% inside a slice, from its M6 pins, and 1.9% at the
top, to the slice pins. The flat figure, the top's drop at each slice's pins
plus that slice's worst drop, is checked against 2.4%. The SRAM Liberty
charges about 3.0 mW a macro from its clock pin at 1.126 GHz, above the
2.5 mW estimate, so the IR analysis takes the Liberty's figure with nothing
added.

IR ECO
------

The closed route met the slice's share (0.31%) but not the top's: VSS
reached 13.5 mV (2.15%) at the north end of ``u_slice3``, against 12.0 mV.
The bumps alternate the nets, so above the west arm's last bump row the
nearest VSS bumps lie 50 um (x 76) and 100 um (x 26 and x 126) south of the
slice's far edge, and the current of that area reaches them along single
4 um M9 stripes. M9 has 0.40 ohm a square in the sign-off extraction, so
such a stripe has 0.10 ohm/um. The sign-off run's segment currents give,
north of each feed point, a current that falls from 2.1 mA to 0.1 mA along
95 um on the stripe at x 26, from 2.2 to 0.4 mA along 47 um at x 76, and
from 0.8 to 0.1 mA along 95 um at x 126. Summed over the length, those
currents drop about 10.0, 5.2 and 4.0 mV on the stripes alone, the largest
part of the 13.5 mV.

The top's ECO adds three VSS stripes east of each VSS stripe, joined to it
by M9 bars at each of its feed points and at both ends, and tied to every
M8 VSS strap that they cross by the grid's own 4 x 1.6 um via array. Each
stripe is 4 um wide, the widest that the rules allow on M9, with 2 um gaps.
Four stripes in parallel carry the same current at a quarter of the
resistance, so the stripe term at the north end falls to about 2.5, 1.3
and 1.0 mV. Three stripes fill 18 of the 40 um between a VSS stripe and the
next column's VDD stripe, which keeps the wide-metal spacing to the VDD
stripe; at the die's east edge only one fits.

A first ECO added the stripes only north of the west arm's last feed
points. It took ``u_slice3`` from 13.5 to 10.7 mV, and the worst point moved
to ``u_slice6`` in the south arm at 11.5 mV (1.82%), unchanged, where the
same single stripes carry the current between feed points 100 um apart.
The ECO therefore widens every VSS stripe over its whole length. No clock
buffer stands in the worst bins (the slices' pins), so none is moved at the
top. The corner, where the crossbar drivers and the trunk meet, reads at
most 6.4 mV on either rail and needs no change.

In the slice, the worst drop (1.96 mV on VDD, 1.68 mV on VSS) lay in the
short row beside the field array's inner top corner, where the row begins
after the macro's halo and reaches the grid through 3.3 um of M2 rail to
the first M5 strap pair. The field array's clock driver (a BUFx8 that
switches the SRAM's clock pin in every cycle) stood there. The slice's ECO
moves each SRAM's clock driver onto the nearest M5 strap pair outside the
macro and its halo, with every other cell locked, and routes the drivers'
nets again. The worst drop fell to 1.44 mV (0.23%), now at the SRAMs' own
supply pins.


Grid plan for the next base release
-----------------------------------

The top's IR ECO widens every VSS stripe over its whole length, and at the
1.2 GHz grade every VDD stripe too, so it changes the whole grid. A later
base release should take the widened grid into its floorplan, so that a
later IR ECO can stay local:

* Each bump column carries four 4 um stripes of each rail on M9 (the bump's
  own and three beside it, with 2 um gaps), joined by M9 bars at the feed
  points and at both ends, in place of one stripe a rail.
* Every M8 strap of a rail meets every M9 stripe of that rail through the
  grid's 4 x 1.6 um via array, as the ECO places them (813 on VSS, 832 on
  VDD).
* The worst points of both rails lie where the nearest feed point is 50 to
  100 um away along a single stripe: above the west arm's last bump row
  (y 525 um, 49 um from the north edge) and along the inside edges of the
  L, where bump sites that the 16 um footprint would cross are left out.
  The array's origin should be chosen with the outline, so that a row and
  a column of sites fall within 25 um of those edges, which the package
  plan of chip integration must agree to.

Speed grade 1200
----------------

The 1.2 GHz grade builds the same RTL, outline and testbench at 833 ps, as
``make signoff GRADE=1200``, in ``build/1200``. The period of each grade
stands in ``constraints/mcl_grade.sdc`` and the constraints read it, so
the slice's pin budgets (60% of the period, 500 ps) and the top's bound on
crossings (833 ps) follow it; the flow reads the period from the
constraints. The grade's own flow settings stand in
``flow/mcl_top/grade_1200.tcl``. The slice needs none: it routes at
+75 ps with 26 SLVT cells from setup repair.

Closure at 833 ps
~~~~~~~~~~~~~~~~~

Every setup slack of release 1.0 loses 55 ps. At placement the failing
endpoints all lay in the window's pick of a slot for a dispatcher, 16 to 20
cells inside the corner, which repair with RVT and LVT cells left at
-83 ps. After the tree the only misses were clock gate enables fed from the
ports, whose absolute budgets leave them the whole loss of the period.
Routed with an RVT clock, the top met setup by 0.1 ps (runs/grade-first.rst).
The fixes, in the order of the flow:

* Setup repair may swap cells to SLVT at placement, after the tree and
  after routing, and only there (below).
* Once the tree stands, each clock gate whose enable misses the setup
  margin takes its SLVT twin.
* The registers' trees, the arm trunks and the delay line use SLVT
  buffers, which shortens the insertion (below).

SLVT plan
~~~~~~~~~

SLVT cells are a repair flavour: the flow reads their Liberty, but they
are dont-use for port buffers, design repair, hold repair and the tree
builder, and setup repair alone may use them, on endpoints below its
margin. The clock buffers are the one exception, chosen by name. The
routed top of run 20 holds them as follows:

.. list-table::
   :header-rows: 1

   * - Cells
     - All
     - SLVT
   * - Window (slots and pick)
     - 54,118
     - 4,885
   * - Dispatchers and crossbar out
     - 33,161
     - 4,190
   * - Receive stage
     - 732
     - 256
   * - Request, result and register port
     - 2,755
     - 42
   * - Buffers and gates added by setup repair
     - 18,121
     - 7,656
   * - Hold, port and design repair buffers
     - 10,717
     - 133
   * - Clock trees, trunks and delay line
     - 1,685
     - 1,685
   * - Other
     - 418
     - 50
   * - Top
     - 121,707
     - 18,897 (15.5%)

The slice holds 26 SLVT cells of 10,747 (0.2%), so the whole design, with
eight slices, holds 19,105 of 207,683 (9.2%), against 25% at each level
and in all. Every SLVT cell of the data paths was placed by setup repair
on an endpoint under its margin; the margin is 42 ps, 5% of the period,
as in release 1.0, since global routes read the crossbar's repeater chains
slower than placement does.

Clock insertion
~~~~~~~~~~~~~~~

Between the top and a slice the two clock paths share only the port's net,
so OCV takes 5% of both. Run 19 measured the tree stage with SLVT in the
trunks alone and in the trunks and the registers' trees
(runs/grade-clock.rst). SLVT trunks alone brought the slice pins 120 ps
earlier, but the RVT register tree could not follow and came 36 ps early
at FF. With both in SLVT the insertion fell from 644 to 512 ps at SS and
from 366 to 333 ps at FF, the registers stayed within 0.4 to 6.4 ps of the
slices in the mean at both corners, and setup at the tree stage gained
55 ps. The slices' own trees stay RVT.

Hold
~~~~

SLVT stays out of hold repair, and hold repair keeps release 1.0's 5 ps
margin at both levels. Routed, hold at FF is +7.4 ps at the top (the
register port's data inputs, as in release 1.0) and +9.1 ps in the slice.

Power and IR drop at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's clock runs at 888 ps unless a run passes ``+period_ns``. The
sign-off command passes every bench run the period of the design's first
clock, last, so the grade's design descriptions (``designs/*_1200.json``,
written from release 1.0's by ``scripts/grade_design.py``) set only the
period of ``clk`` and keep release 1.0's runs and their names. The virus
run is then ``test=virus`` at 833 ps, the run that the limits name as the
power workload, and the grade's sign-off configurations measure power and
IR drop at the grade's period, as release 1.0's do at 888 ps. A first
version of the grade passed ``+period_ns=0.833`` in each run itself, which
renamed the runs (``test=virus,period_ns=0.833``), so that the workload
matched none of them and the power and IR checks had to be measured by
configurations of their own (design review, G-6). The slice's virus power
is 11.03 mW at 833 ps (runs 26 and 29), and the top's levels check takes it from the
slice's sign-off. The SRAM figure for IR analysis keeps the
specification's energy per access, 2.67 mW a macro at 1.2 GHz, which the
grade's design targets check holds the SRAMs to.

Release 1.0's top ECO left VDD at 1.71% at 1.0 x, and the virus power
rises with the clock, so the grade's ECO widens VDD too: three 4 um
stripes west of each VDD stripe, into the 40 um between a column's VSS
stripes and the next column's VDD stripe, which leaves 4 um to the new VSS
stripes (the wide-metal spacing is 1 um). Where the die's west edge leaves
less room, two. It adds 32 stripes, 51 bars and 832 via arrays on VDD
beside the 31 stripes, 50 bars and 813 via arrays on VSS.

After the wider stripes the worst VSS point was the north end of
``u_slice3`` at 1.80% (run 25), against the ECO's own goal of 1.8% (design review,
G-7). The west half of that slice drains into the stripes at x 24 to
46 um, whose nearest feed point is the bump at y 475 um, 50 um south, or
along the 1.6 um VSS straps on M8 into the stripes at x 74 to 96 um,
which hold the feed at y 525 um. M8 may be at most 2 um wide, so the
straps cannot be widened far. North of the y 475 um bump row the ECO
therefore adds two M8 bars of 1.8 um beside each VSS strap, 1 um from it
and 1 um from the VDD straps on either side, from x 24 to 146 um, each
tied to every VSS stripe that it crosses by the grid's via array: 19 bars
and 228 via arrays. The bars join the stripes of the three columns, so
that the current of the slice's west half reaches the feed at y 525 um.
In the grade's ECO sign-off (run 29) VSS falls to 1.42%, 8.97 mV at
``u_slice1`` and 8.94 mV at ``u_slice3`` (11.37 mV before the bars, run 25), VDD
stays at 1.36%, and setup (+77.1 ps at SS) and hold (+7.5 ps at FF) are
unchanged. Widening the ten straps to 4 um would have given 9.40 mV in the
same IR solve, but M8 is at most 2 um wide (runs/release-1.1.1.rst,
run 27).

Leakage recovery of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup repair places SLVT cells on every endpoint below its 42 ps margin,
and the routed top then signed off at +77.1 ps (release 1.1.1, run 30),
with 18,897 SLVT cells and 2.72 mW of leakage in its own cells at SS
against 0.93 mW in release 1.0 (run 32). A recovery stage between routing and the final
stage (``flow/mcl_top/recover_stage.tcl``, the grade only) gives back the
slack that the routed paths do not need:

* Candidates are the combinational cells of the data paths with one
  output. The clock trees, the arm trunks, the delay line, clock gates and
  registers keep their flavour, since the insertion and the tracking of
  the slices' clock pins at SS and FF rest on them (Clock insertion).
* Each round steps the 1,000 least critical candidates, ranked by their
  output pin's setup slack at SS, to the twin of the
  next higher threshold voltage (SLVT to LVT, LVT to RVT). A cell steps
  only with 3 ps above its floor, and not where its output slew at SS is
  above 230 ps, within 30% of the library's 320 ps limit, since a slower
  twin drives up to 30% slower.
* After each round, every cell of the round on a setup path below its
  floor, or on a hold path at FF below 5 ps, steps back and stays. Where
  such a path has no cell of the round on it, the round's cells that
  drive or load one of its nets step back (a twin's input capacitance
  differs).
* The floor is +30 ps of setup at SS, timed on the parasitics of the
  sign-off extractor, which the stage writes from the routed top's DEF.
  The router's own extraction differs from it by up to 20% a net either
  way, and read the recovered top's receive-to-window paths 14 ps faster
  (run 42), so a floor on it left +15.6 ps at sign-off. The floor leaves
  the grade's +20 ps goal 10 ps for the IR ECO.
* Twins share footprint and pins, so the routed wires and their
  parasitics stay: the selection writes a list, and a second session
  applies it to the routed database and places the fillers again.
* Downsizing was tried after the flavour steps (run 33): 7,989 cells for
  0.3% of the leakage, with some 8,000 nets to route again, since ASAP7's
  smaller sizes other than the inverters' move their pins. It was not
  adopted.

The recovery stands before the IR ECO. The ECO is metal-only and freezes
cells and placement (its [frozen] table), so it must see the cells that
the layout keeps, and the virus power that it is solved for is that of
the recovered cells. Run 46 stepped 30,297 cells and kept 10,279 where a
path fell below the floor, which left 6,042 SLVT cells of 118,954 (5.1%;
1,627 of them in the clock network) and 0.96 mW of leakage in the top's
own cells at SS in the stage's own table (runs/abort-echo.rst). In run 43
the stage took SLVT from 18,242 to 6,637 cells and the leakage from 2.00
to 1.08 mW (runs/port-reset-edge.rst).

In the grade's release run of release 1.2 (run 36) the recovered top signs
off at +25.0 ps of setup at SS after the ECO (+23.6 ps before it) and
+7.5 ps of hold at FF, and its own cells leak 1.45 mW at SS against
2.72 mW, within the configurations' goal of 1.8 mW. Skew, insertion and
the flat IR drop are those of release 1.1.1, since the clock network and
the grid are unchanged and the virus power falls by only 1.4 mW (98.3 mW
with the slices): VDD 1.83% and VSS 2.29% before the ECO, 1.36% and
1.42% after it. After the register port's change, with the floor on the
sign-off extractor's parasitics, the top signs off at +30.1 ps after the
ECO (+30.1 ps before it) and +8.5 ps of hold, and its own cells leak
1.31 mW (run 46).
