Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each reading worked concrete
cases through the plan and recomputed its budgets. A second reading of the
plan later added five reset and ordering cases (R-1 to R-5), three more reset
cases found in the implemented register port follow as R-6 to R-9, findings
of the implementation that changed the plan follow as I-1 to I-5, and
the hazards of the 1.2 GHz speed grade as G-1 to G-9. Every finding
below held for the plan as it then stood; the fix is now part of the
specification, and the last column names the bench run or flow result that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``rst_n`` falls after the core has executed a table write but before
       the acknowledge has crossed to ``reg_clk``. After release the core sees
       ``reg_req`` still high and writes the zeroed staging data again, or
       waits for ever. A read can return 0 from a reset read register.
     - high
     - The ``reg_clk`` side owns the handshake. A core-reset flag crosses to
       it, and an interrupted access completes with ``reg_ack`` and an
       aborted bit, never twice. ``TABLE_RDATA`` has no reset.
     - ``core_reset`` run: ``rst_n`` at each core-cycle offset 0 to 30 after
       ``reg_req`` rises, for a table write, a status read and an ``ID``
       read, each read answered with data checked in full
   * - DR-2
     - Gate-level simulation starts the SRAMs from random or all-ones data,
       so every bucket entry reads valid with a self-pointing chain, and the
       first lookup ends in error. Clearing 4,096 entries through the port
       takes about 115 us per run.
     - high
     - A ``CLEAR`` command zeroes all arrays of every slice in parallel in
       256 cycles, with ``req_ready`` low and a busy bit. Every bench run
       issues it first.
     - every bench run, at gate level from random and all-ones starts
       (sign-off gate simulation); ``regs`` measures the clear time
   * - DR-3
     - At ``WINDOW`` = 24 with a 28-cycle latency, Little's law needs 24.7
       slots for 0.85 lookups a cycle, so the virus cannot take a lookup
       every cycle and the IR run sees less than the specified load.
     - high
     - ``WINDOW`` >= 0.85 x (latency + 1 + mean conflict and in-order delay),
       rechecked whenever a stage is added. The virus asserts a lookup
       accepted in every cycle after warm-up. At 24 slots it missed in 265
       of 3,000 cycles, so ``WINDOW`` is 48.
     - performance model record; ``throughput`` run; the assertion in
       ``virus``
   * - DR-4
     - A field probe and a crossproduct probe of one slice miss in the same
       cycle and both need the overflow array next. A bucket result and a
       chain step reach one comparator together, and two results leave in
       one cycle on a port without ready.
     - high
     - Each walker has its own entry register and comparator for the bucket
       and for the overflow array. The walker that lost the last conflict
       wins the overflow port, and the two then alternate. Table commands
       wait a bounded time. Results queue in front of the result ports.
     - ``chains`` run: both walkers chaining in one slice with a table write
       between steps; step-cycle checks; slice assertions on lost results
   * - DR-5
     - A clock trunk tapped at each slice puts slice 3's clock 105 to 175 ps
       after slice 0's, and register skew across the hierarchy reaches 125 to
       215 ps against 100 ps.
     - high
     - A delay-matched tree per arm with equal branches to the four slice
       clock pins. Budget at SS and FF: 30 ps among slice pins, 40 ps inside
       a slice, 30 ps between the top's registers and the slices.
     - the flat skew script on the routed top with both levels' parasitics,
       at SS and FF
   * - DR-6
     - Counting the planned registers gives a slice far below its 24,000-cell
       estimate and a top far above its 18,000, so outlines derived from the
       estimates would be wrong.
     - high
     - Every outline comes from the first synthesis: the slice from its own
       area at 53%, the corner from the top's area at about 60%, with
       corridors so that the outline stays an L.
     - cell and area reports of the first synthesis; the CI floorplan check;
       the corner's placement density map
   * - DR-7
     - A FIFO behind a clock gate that opens only on push or pop keeps stale
       pointers through a synchronous reset and returns credits that push
       the dispatcher's counter above the FIFO depth.
     - medium
     - Every clock gate opens while its domain's reset is asserted.
     - ``core_reset`` run under traffic; credit and FIFO assertions in the
       RTL; the four-state simulation from X
   * - DR-8
     - ``rst_n`` falls 300 ps after an edge while ``req_ready`` is high; the
       registered ``req_ready`` stays high until the next edge, and the
       sender counts a transfer that the block discards.
     - medium
     - ``req_ready``, ``res_valid`` and ``reg_ack`` are gated by their
       domain's asynchronously asserted reset.
     - ``core_reset`` and ``reg_reset`` runs with the reset at ten phase
       offsets in a cycle
   * - DR-9
     - With a one-cycle ``rst_n`` pulse, a far slice dequeues a probe after
       the top has reloaded its credits, and the late credit leaves a counter
       above the FIFO depth.
     - medium
     - The core reset is stretched to 16 cycles. Credit counters reset to
       zero, and each slice returns its credits after its own reset.
       ``req_ready`` rises only when all credits are back.
     - ``core_reset`` run: one-cycle pulse under traffic, then a lookup in
       the first cycle ``req_ready`` is high; credit assertions
   * - DR-10
     - A separate table bus and the bucket index on the wires give about
       1,200 nets where the south arm leaves the corner, against 875 tracks
       in a 24 um corridor.
     - medium
     - Slices recompute the bucket, and table commands and read data ride on
       the query and result links: about 140 nets a slice and 560 an arm.
       The corridor width follows from the net count at 75% of the tracks.
     - global-route congestion where the corridor leaves the corner; the CI
       floorplan check of the corridor width
   * - DR-11
     - The SRAM Liberty already charges about 3.0 mW at 1.126 GHz from its
       clock pin. Adding the 2.5 mW estimate counts SRAM power twice.
     - medium
     - The IR analysis takes the Liberty's figure alone. A script shows that
       each macro draws at least 2.5 mW in the power run.
     - sign-off power on the ``virus`` run and the macro rows of the
       instance power table
   * - DR-12
     - The plan could be read as clocking the SRAMs from ``reg_clk``,
       asynchronous to the chain loop.
     - low
     - The SRAM clock pins are sinks of the slice's ``clk`` tree.
     - the slice's clock tree report; ``func`` timing of SRAM paths
   * - DR-13
     - With VDD and VSS bumps alternating on one array, a single M9 stripe
       per bump column puts half the bump centres on the other net.
     - low
     - A VDD and a VSS M9 stripe run side by side under every bump column,
       and each feed point is listed on its own net's stripe.
     - sign-off IR on the top; a floorplan check of every source point
   * - R-1
     - ``rst_n`` falls within picoseconds of a ``clk`` edge while the last
       beat of a table write is sent. The synchronizer output falls at once
       into synchronous-reset flops, so the valid bit is captured while some
       data bits are cleared, and the slice writes a wrong entry.
     - high
     - The asynchronously asserted reset only gates the port outputs. Every
       register reset and clock-gate enable comes from a reset that asserts
       and releases through a further flop of the domain.
     - by construction; ``core_reset`` run with ``rst_n`` at ten phase
       offsets and read-back of the tables
   * - R-2
     - A table read waits behind chains; ``reg_rst_n`` pulses and the master
       starts a new write at once. The core's late acknowledge of the read
       completes the new write, which is never executed.
     - high
     - The core records that the request fell during an access and finishes
       it without an acknowledge; the next rising request is a new access.
     - ``reg_reset`` run
   * - R-3
     - After a core reset the request synchronizer reads 0, the core clears
       its abort flag, and then sees the still-high request and executes an
       access that was already reported as aborted.
     - high
     - The request synchronizer has no reset. The register side echoes the
       flag once it has answered an access as aborted under it, and holds
       its request low while it sees the flag; the core clears the flag only
       with the echo high and the request low.
     - ``core_reset`` run
   * - R-4
     - A table command overwrites an overflow entry between two chain steps
       of a probe dispatched before it, so the plan's promise that earlier
       probes read the old entry fails.
     - medium
     - The specification says that a lookup in flight while a command
       executes may see the old or the new entry, and a table write is
       acknowledged only after the array is written.
     - ``chains`` run (table write during chain walks); ``random`` run
   * - R-5
     - A core reset at cycle 100 of a clear resets the busy bit and leaves
       most entries random, while software reads the clear as finished.
     - medium
     - The clear is acknowledged only when done, so a cut clear completes as
       aborted, and a clear-pending bit on ``reg_clk`` stays set until a
       clear completes.
     - ``core_reset`` run (reset during a clear)
   * - R-6
     - ``rst_n`` falls for 10 cycles between register accesses, after
       ``TABLE_INDEX`` and ``TABLE_WDATA`` were written. The register side
       sees the abort flag with no access open and echoes it at once, so the
       next ``TABLE_CMD`` is executed with the reset staging values, writes
       index 0 of slice 0's field array, and ``PORT_STATUS`` reads 0.
       ``GROUP_LEN`` and ``CHAIN_LIMIT`` return to 24 and 8 unseen.
     - high
     - The core holds its abort flag until the register side has answered an
       access as aborted under it, so every core reset aborts the access it
       cuts or the next one. Software writes the configuration and staging
       registers again after an aborted access.
     - ``core_reset`` run (staging and configuration through a reset
       between accesses); register unit bench
   * - R-7
     - A clear is cut by ``reg_rst_n``, which cleared the clear-pending bit,
       and the clear that the core goes on with is then cut by ``rst_n``.
       ``PORT_STATUS`` reads 0 while a quarter to half of the entries keep
       their old values.
     - high
     - The clear-pending bit has no reset. It is set when the port takes a
       ``CLEAR`` and cleared only when a ``CLEAR`` completes without abort.
     - ``reg_reset`` run (a clear cut by both resets, apart and together);
       register unit bench
   * - R-8
     - ``reg_rst_n`` falls between the ``reg_clk`` edge at which the port
       takes an access and the next one, after a core reset that no access
       has reported. The port's synchronous reset comes one edge late, so at
       that edge the port answers the access as aborted behind the gated
       ``reg_ack`` and echoes the abort, and the access repeated after the
       release is executed with the reset staging values. At the same edge a
       ``CLEAR`` request sets ``PORT_STATUS`` bit 1 although the port never
       took it.
     - high
     - The port's registers read the ``reg_rst_n`` pin beside the
       synchronous reset, so the port is in reset at every edge 0.5 ns or
       more after the fall (a set_max_delay on the pin).
     - ``reg_reset`` run (an access cut in the cycle after it is taken, a
       ``CLEAR`` request cut before it is taken)
   * - R-9
     - After a core reset that no access has reported, the port answers an
       access as aborted and ``reg_rst_n`` falls before the next ``reg_clk``
       edge, so the master never samples ``reg_ack`` high. The port raised
       its abort echo at the edge of the answer, the core cleared its abort
       flag, and the access repeated after the release was executed with the
       reset staging values.
     - high
     - The echo rises at the edge after an aborted answer, at which the
       master samples ``reg_ack``, and only if the port is not in reset at
       that edge.
     - ``reg_reset`` run (an access cut after its aborted answer, before the
       master's edge)
   * - I-1
     - The plan's cell estimates and the ceilings derived from them (36,000
       at the top) lie far below the function at ``WINDOW`` 48: 94,000 cells
       at synthesis, and only 48 slots accept a lookup in every virus cycle.
     - medium
     - The planned sizes follow the first synthesis at ``WINDOW`` 48, the
       cells ceilings are twice each level's figure (24,000 and 190,000),
       and the outline at freeze is held as a die-area ceiling.
     - sign-off size and goals checks at both levels
   * - I-2
     - The arm trunks carry about 100 ps of wire delay, the same at SS and
       FF, while the top's registers are reached through cells alone. A
       register tree balanced to the slices at SS comes 33 ps early at FF,
       over the plan's 30 ps, and the result port misses hold in flat timing.
     - high
     - The registers' delay line holds a 300 um wire loop driven by BUFx24
       buffers, so that its delay scales like the trunks'. The tree stage
       chooses the loop's length and cell stages for both corners.
     - route stage clock report (run 15); flat timing and skew in the
       release run
   * - I-3
     - Above the west arm's last bump row the nearest VSS bumps stand 50 to
       100 um from the slice pins, and single 4 um M9 stripes (0.10 ohm/um)
       carry the area's current. VSS reached 2.15% at ``u_slice3`` against
       the top's 1.9% share.
     - high
     - The top's IR ECO adds three 4 um VSS stripes beside each feeding
       stripe from its last feed point to the north end, with bars and V8
       via arrays to every M8 VSS strap.
     - ECO sign-off of the top (ir, frozen); flat IR check
   * - I-4
     - Each SRAM's clock driver stood in the short row beside the macro's
       corner, which reaches the grid only through 3.3 um of M2 rail, and
       held the slice's worst drop (1.96 mV).
     - low
     - The slice's IR ECO moves the three drivers onto the nearest M5 strap
       pair and routes their nets again.
     - ECO sign-off of the slice (ir 0.23%, frozen)
   * - I-5
     - The top's floorplan sized the corner from each synthesized netlist
       and snapped it to the site step and the rows. The grade's netlist of
       96,248 cells (runs 42 to 44) gave an L one site step narrower and one row lower than
       the frozen 540.432 x 574.020 um, which the die-area ceiling does not
       catch.
     - medium
     - The top's settings hold the frozen L, and the floorplan takes the
       corner's inner edges from it.
     - floorplan check of the placed top in make signoff, and its case in
       CI
   * - G-1
     - At 833 ps the port budgets stay absolute (356 ps for ``req_*``,
       445 ps for ``res_*``), so the request port's acceptance logic and the
       result stage's output gate lose the whole 55 ps of the period. The
       window's pick of a slot for a dispatcher missed by 80 ps at placement
       with RVT and LVT cells.
     - high
     - Setup repair may swap the cells of failing paths to SLVT at every
       stage (``REPAIR_VT``), and nowhere else.
     - placement and route reports of runs 18 and 20; sign-off slack of the
       grade
   * - G-2
     - A clock gate's enable is checked against the gate's own clock, a
       gated subtree (about 190 ps at SS) ahead of its registers. The gates
       fed from the two ports missed by 39 and 18 ps after the tree.
     - medium
     - Once the tree stands, each gate whose enable misses the setup margin
       takes its SLVT twin, whose latch needs about 26 ps less setup.
     - tree stage reports of runs 19 and 20
   * - G-3
     - The top's clock insertion (644 ps at SS) puts 5% OCV on both clock
       paths of every path between the top and a slice, which share only the
       port's net.
     - medium
     - SLVT buffers in the registers' trees, the arm trunks and the delay
       line take the insertion to 507 ps at SS, and keep the registers within
       the plan's 30 ps of the slices at SS and FF.
     - runs 19 and 20; flat skew of the grade
   * - G-4
     - SLVT cells and a shorter tree take hold slack away, most at the
       register port's data inputs, which had 7.8 ps at FF.
     - medium
     - SLVT stays out of hold repair, port buffers and design repair; hold
       repair keeps its 5 ps margin.
     - sign-off hold at FF in both modes; flat timing of the grade
   * - G-5
     - The virus power rises with the clock, and the top's VDD, left at
       1.71% by release 1.0's ECO, comes near the top's 1.9% share.
     - medium
     - The grade's IR ECO widens the VDD stripes as it does the VSS ones,
       toward the west, into the same gap between two bump columns.
     - the grade's sign-off power and IR before and after the ECO; flat IR
   * - G-6
     - The grade's bench runs passed ``+period_ns=0.833`` themselves, which
       renamed them (``test=virus,period_ns=0.833``); the locked power
       workload ``test=virus`` then matched none of the grade's runs, and
       its sign-off power and IR checks could not run.
     - medium
     - The grade's design descriptions set only the clock's period and keep
       release 1.0's runs; the sign-off command passes the period to every
       run.
     - sign-off power and IR of the grade at both levels (runs 26 and 29)
   * - G-7
     - After the grade's wider stripes the west half of ``u_slice3`` still
       drains 50 um along one column's stripes, or along 1.6 um M8 straps
       to the next column's feed point: VSS 1.80% (run 25) against the ECO's own
       1.8% goal.
     - low
     - M8 bars beside each VSS strap north of the last bump row join the
       west arm's three stripe columns to their nearest feed points.
     - IR solve of the ECO variants (run 27); the grade's ECO sign-off,
       VSS 1.42% (run 29)
   * - G-8
     - Setup repair places SLVT cells on every endpoint below its 42 ps
       margin, but the routed grade signs off at +77.1 ps: 18,897 SLVT
       cells, and the top's own cells leak 2.72 mW at SS (run 30) against
       0.93 mW in release 1.0 (run 32).
     - medium
     - A recovery stage on the routed database steps the data paths' cells
       to slower twins, least critical first, where every path keeps its
       floor; clock cells, registers and clock gates keep their flavour.
     - the recovery stage's reports (runs 31 and 35); the grade's sign-off
       power check and leakage goal
   * - G-9
     - The recovery judges slack with the router's own extraction, which
       reads the crossbar's paths into the slices 13 ps better than
       sign-off does (run 35), and after the register port's change the
       receive stage's paths into the window 14 ps better (run 42, +15.6 ps
       at sign-off against a floor of 30 ps).
     - medium
     - The recovery times the routed top on the sign-off extractor's
       parasitics, with one 30 ps floor.
     - sign-off setup of the recovered grade, +29.8 ps before the ECO and
       +30.1 ps after it (runs 43 and 44)
