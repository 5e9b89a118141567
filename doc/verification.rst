Danderyd-MCL verification
=========================

The top-level testbench ``mcl_tb`` checks ``mcl_top`` at its ports against the
interface specification. It instantiates the design once, as ``dut``, with its
default parameters, and never looks inside it. Every lookup result is compared
with a reference model, every register access goes through the four-phase
handshake as software would make it, and the resets are driven at chosen times
against both clocks. The bench was written from the specification alone, by
someone other than the RTL's author.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/mcl_model.sv``
     - package ``mcl_model``: the probe hash, entry formats, the lookup
       resolution, table building functions (overflow entries at the lowest
       free index, or at random ones for the hotspots) and the change log of
       the scoreboard, with a self test that every run calls first
   * - ``tb/mcl_tb_tables.sv``
     - package ``mcl_tb_tables``: the tables of each run, built on the model
   * - ``tb/mcl_tb.sv``
     - module ``mcl_tb``: clocks, resets, request driver, scoreboard,
       register master, the checks below and the runs
   * - ``tb/mcl_tb.f``
     - the bench files in compile order, after the design's files
   * - ``model/mcl_perf.sv``
     - module ``mcl_perf``, the performance model, run on its own

The bench builds in Verilator with ``--binary --timing`` and also runs in the
four-state simulator. It uses ``$urandom`` seeded from ``+seed`` (1 when not
given), writes no files and uses no DPI. Each run is one entry of the plusargs
list, and ``+period_ns`` sets the ``clk`` period (0.888 ns). A run passes when
its last line is ``BENCH PASS``. Any check that fails prints a line starting
with ``ERROR``, and the run then ends with ``BENCH FAIL``, after the twentieth
error at the latest.

The RTL's own checks in each unit stay off until that unit's reset has been
low for 8 cycles in a row (4 in the register port), in two and four states
alike. ``make xcheck`` runs the ``smoke`` and ``regs`` tests in the four-state
simulator with ``tests/xcheck/mcl_check_enable.sv`` bound into every unit
that declares the enable ``reset_seen`` (13 units, 173 instances in run 50). A test
passes when the simulator exits with status 0, no line starts with
``ERROR``, the bench's last line is ``BENCH PASS``, and every unit reports at
least one instance, each with its checks enabled at the end of the run. The
``regs`` test starts with both clocks running and both resets high, so a
check that fires before the first reset fails it. The case
``xcheck-enable-case`` puts a counter that turns X on an unknown reset back
into ``mcl_lookup_window`` and ``mcl_slice_queue`` and must fail.

In the four-state simulator the ``virus`` run at seed 2 ends with ``BENCH
FAIL``, because the table that it draws leaves one slice without a chain
(run 50). The sign-off runs ``virus`` at seed 1 alone.

Bench structure
---------------

``clk`` toggles every half period from time 0. ``reg_clk`` has a 4.0 ns period
and starts 1.713 ns late, an odd number of picoseconds, so that its edges never
meet an edge of ``clk`` and the two clocks drift through every phase.

Every run applies both resets (the ``regs`` run after six ``reg_clk`` cycles
with both high), releases ``reg_rst_n`` and then ``rst_n``, waits
12 ``reg_clk`` cycles so that accesses are no longer answered as aborted, and
issues ``CLEAR`` before anything else. That first access reports the power-up
core reset, so ``PORT_STATUS`` must read 3 after it; the clear is repeated,
and ``PORT_STATUS`` must then read 0. Gate-level runs start the SRAMs from
random data, so no run may read a table before this clear.

Lookups
^^^^^^^

The request driver takes lookups from a queue, each with a number of idle cycles
before it, and holds ``req_valid`` and the payload until the transfer. Tags
count up from 0, so every lookup in a run has its own tag. ``res_ready`` is held
high or drawn each cycle with a set probability.

The scoreboard keeps accepted lookups in acceptance order. At every transfer on
the result link it takes the oldest, compares the tag, and compares
``res_match``, ``res_rpf_ok``, ``res_rpf_iif``, ``res_index`` and ``res_error``
with the model. A lookup records the cycle in which it was accepted and the
first cycle in which ``res_valid`` was high with it at the head. The difference
is its latency, in rising edges from the edge that takes it to the first edge
that samples ``res_valid`` high with it, the figure that the specification
bounds by 28.

A table write that overlaps a lookup may be seen in its old or its new content,
entry by entry. The model applies a write when ``reg_req`` rises for
``TABLE_CMD`` and keeps the old content in a change log until no lookup that was
accepted before the write's acknowledge is left. For a lookup with such
changes, every combination of old and new content of the changed entries is an
accepted outcome. A clear is one change of all entries, and lookups accepted
before its request must see the old tables. An overflow entry that no entry
points to is rewritten without a log entry, since no probe can reach it.

Register port
^^^^^^^^^^^^^

One process of the bench makes every access. It raises ``reg_req`` 0.2 ns
after a ``reg_clk`` edge with the command held, drops it in the cycle after it
sees ``reg_ack``, and starts the next access in the cycle in which it sees
``reg_ack`` low, so back-to-back accesses run at the full rate of the port.
When ``reg_rst_n`` falls during an access the master drops ``reg_req`` and
counts the access as cut.

Checks in every run
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - result order and content
     - one result per accepted lookup, in acceptance order, with the model's
       result; no result when no lookup is in flight
   * - result held
     - while ``res_valid`` is high and ``res_ready`` low, ``res_valid`` and
       the result stay unchanged until taken, unless ``rst_n`` falls
   * - core reset outputs
     - ``req_ready`` and ``res_valid`` low at every ``clk`` edge while
       ``rst_n`` is low, and low 5 ps after ``rst_n`` falls
   * - port reset output
     - ``reg_ack`` low at every ``reg_clk`` edge while ``reg_rst_n`` is low,
       and 5 ps after it falls
   * - handshake order
     - ``reg_ack`` rises only while ``reg_req`` is high and falls only after
       ``reg_req`` has fallen
   * - acknowledge bound
     - ``reg_ack`` within 400 ``reg_clk`` cycles of ``reg_req`` rising while
       ``res_ready`` is held high (four times that otherwise, as a watchdog),
       in every run; the specification gives the bound with no probe walking
       a chain, and the runs' chains are short enough to stay within it
   * - ready after reset
     - ``req_ready`` low at every ``clk`` edge before, and high at, edge 21
       after ``rst_n`` rises or edge 35 after it fell, whichever is later
       (edges counted from the first after each); not checked for a reset in
       ``test_mode``
   * - port after reset
     - ``reg_ack`` low at the first four ``reg_clk`` edges after ``reg_rst_n``
       rises, since the port takes no request before the fourth; not checked
       for a release in the same instant as an edge, nor in ``test_mode``
   * - lookups lost on reset
     - ``rst_n`` falling empties the scoreboard, so a result of a lookup
       accepted before the reset shows up as a tag error
   * - unknown values
     - ``req_ready``, ``res_valid`` and ``reg_ack`` are never X or Z once both
       resets have been applied, nor the result while ``res_valid`` is high,
       nor ``reg_rdata`` with the acknowledge of a read (these bite in the
       four-state simulator only)
   * - progress
     - a result within 4,000 cycles while lookups are in flight, the lookup
       queue drained within 30,000 cycles, and a 200 us watchdog on the run

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Stimulus
     - Checks and figure
     - Findings
   * - ``smoke``
     - eight lookups on the empty table; then a table with one source and a
       group for each mix of field and route entries, each lookup sent alone
       with the RPF passing and failing, and with a source that is not in
       the table; then all of them back to back with ``res_ready`` toggling
     - every result kind seen; ``FIGURE latency_cycles``, the longest latency
       of the lookups sent alone, at most 28
     - DR-2
   * - ``throughput``
     - eight sources and eight groups whose field entries sit one in every
       slice, all four routes of every pair, no two entries in one bucket; a
       lookup offered every cycle, pairs drawn uniformly, ``res_ready`` high
     - ``FIGURE lookups_per_kcycle`` over 2,000 cycles after 300 of warm-up,
       at least 850
     - DR-3
   * - ``virus``
     - two key families near 0x5555_5555 and 0xAAAA_AAAA, alternated every
       lookup; a lookup offered every cycle; one-step chains in every slice,
       walked by about a third of the lookups; ``TABLE_INDEX``,
       ``TABLE_WDATA_LO``, ``TABLE_WDATA_HI`` and ``TABLE_CMD`` written back
       to back to overflow entries that no chain reaches
     - a lookup accepted in every one of 3,000 cycles after 200 of warm-up;
       every result; no figure
     - DR-3, DR-11 (the power workload)
   * - ``random`` (seeds 1 to 3)
     - random tables with shared class IDs, bucket collisions, decoy entries
       in chains of up to three steps and reserved bits set; four phases with
       ``GROUP_LEN`` and ``CHAIN_LIMIT`` drawn (including a write below 8),
       random gaps, ``res_ready`` high 30 to 100% of cycles, and table writes
       that change routes, invalidate field entries and add chained routes
       while lookups run; then a hotspot on every third slice from the seed's
       on (seed 1: slices 0, 3, 6; seed 2: 1, 4, 7; seed 3: 2, 5), below
     - every result against the model, old and new contents as allowed; in
       each hotspot the window full (48 lookups) at least once, the table read
       equal to the model's entry, and some lookup ended at the chain limit
     - R-4
   * - ``chains``
     - one source chain (field walker) and one (*,G) chain (crossproduct
       walker) in one slice, 0 to 3 steps, each lookup alone; the two walked
       together at 24 offsets; again with a table write to the slice's
       overflow array, half of them rewriting the end of the walked chain;
       chains of 3, 8 and 9 steps (the last ending in a miss) under ``CHAIN_LIMIT`` 8, 3, 2 and 0; the window wrapped with
       ``res_ready`` low and slice 1's field link out of credits; a lookup
       offered every cycle with all three field probes in slice 0, one
       walking a one-step chain, then twelve ``CHAIN_LIMIT`` writes during
       that load (below)
     - ``FIGURE chain_step_cycles``, the largest of (latency with k steps -
       latency with none) / k rounded up, at most 2; each lookup of the pair
       at most 1 cycle a step above its lone latency, plus 1 with the table
       write for the crossproduct walk, or one cycle after the lookup ahead
       of it; a route and ``res_error`` together; every result of the wrapped
       window; at least 330 lookups in 1,000 cycles on the one-slice load
     - DR-4, R-4
   * - ``core_reset``
     - ``rst_n`` at each offset of 0 to 30 core cycles after ``reg_req`` rises,
       for a ``TABLE_CMD`` write, a ``STATUS`` read and an ``ID`` read; ``rst_n`` at ten
       phases of a ``clk`` cycle during traffic, with a table write cut in
       every other one; three one-cycle pulses with a lookup offered every
       cycle; ``rst_n`` with slice 1's crossproduct FIFO full, then a lookup
       every cycle; ``STATUS`` reads from the first ``reg_clk`` cycle after
       ``rst_n`` rises; an access in the first ``reg_clk`` cycle after ``rst_n``
       rises; a ``GROUP_LEN`` write 0 to 14 ``reg_clk`` cycles after
       ``rst_n`` rises, alone and after a ``STATUS`` read; ``rst_n`` during a
       clear; both resets with ``test_mode`` at 1, then both in functional
       mode and a clear; ``rst_n`` between the staging writes and
       ``TABLE_CMD``; ``rst_n`` between accesses after ``GROUP_LEN`` and
       ``CHAIN_LIMIT`` writes
     - see below
     - DR-1, DR-7, DR-8, DR-9, R-1, R-3, R-5
   * - ``reg_reset``
     - lookups throughout; ``reg_rst_n`` with no access; a ``TABLE_CMD`` read
       cut by ``reg_rst_n`` 0 to 7 cycles after the request, then at once a
       write of the same entry that changes a route; table writes cut by
       ``reg_rst_n``; ``reg_rst_n`` during a clear; a ``GROUP_LEN`` write cut
       by ``reg_rst_n`` at 21 times from 0.3 to 11.3 ns after its request;
       ``PORT_STATUS`` reads first seen at the third, fourth and fifth
       ``reg_clk`` edge after ``reg_rst_n`` rises; ``reg_rst_n`` in the
       cycle after the port takes an access, and in the cycle after it
       answers the access as aborted, with a core reset not yet reported; a
       ``CLEAR`` request that ``reg_rst_n`` cuts before the port takes it; a
       clear cut by ``reg_rst_n`` and then by ``rst_n``, and by both within
       2 ns
     - see below
     - DR-8, R-2
   * - ``regs``
     - both clocks run for six ``reg_clk`` cycles with both resets high
       before the power-up resets; every register read after the first
       clear, written with ones and patterns, and read again; unmapped
       addresses; table writes and reads of every array; ``rst_n`` with state
       to keep; a clear with lookups in flight
     - see below
     - DR-2

Hotspot (``random`` runs)
^^^^^^^^^^^^^^^^^^^^^^^^^

The uniform tables of the other runs never hold a slice's field link busy for
long, so the window never waits for one slice with gaps between the slots
that need it. Each hotspot adds to the run's tables, for its slice:

* two sources and two groups whose three field probes all land in the slice,
  with (*,G) classes whose probes land there too and source classes that put
  one (S,G) kind there as well; then two sources and two groups whose field
  probes all go elsewhere, so that a quarter of the lookups never need the
  slice and the slots that do are scattered over the window;
* the first source and group in their buckets, their (*,G) /32 and (S,G)
  /32 routes one decoy deep and their (*,G) /L route two, so that a chain
  limit of 0 or 1 ends probes of both walkers of the slice; the other field
  entries two to four decoys deep, which slows the field walker until the
  query FIFO and the credits run out; about half of the other routes one or
  two deep;
* overflow entries at random free indices, so that next pointers carry every
  bit set and clear, where the other runs take the lowest free index.

Lookups are offered every cycle: 160 at ``CHAIN_LIMIT`` 8 with ``res_ready``
high (even slices) or high 60% of cycles (odd slices), then 40 each at limits 0
and 1 with ``res_ready`` high 80% of cycles. During the first burst a field
entry of the slice is read through ``TABLE_CMD`` and must equal the model's,
and one table change is made, both over the busy field link. Every result is
checked against the model, each hotspot must have 48 lookups in the window at
once (the ``WINDOW`` of the specification), and some lookup of the run must
end at the chain limit.

Core reset
^^^^^^^^^^

* For each cut table write, ``PORT_STATUS`` bit 0 tells whether it was
  aborted. An executed write must have written its data, an aborted one may
  leave the old or the new entry, and nothing else. A sentinel entry at index 0
  of slice 0's field array, where a write from the reset staging registers would
  land, must survive all 31 cuts.
* ``TABLE_RDATA`` must read the same before and after each reset.
* A read that was not aborted was executed before ``rst_n`` fell, and returns
  the whole value of its register, also when ``reg_ack`` rises after the
  fall: 2 for ``STATUS`` and 0x4D434C31 for ``ID``. The run prints how many
  reads of each were answered with data, and how many of those were
  acknowledged after ``rst_n`` fell.
* Before each phase reset ``GROUP_LEN`` and ``CHAIN_LIMIT`` are set away from
  their defaults; afterwards they read 24 and 8, and lookups resolve with the
  defaults against the unchanged tables.
* After each one-cycle pulse the lookup held on the request link is accepted in
  the first cycle in which ``req_ready`` is high, and results follow.
* Stale probes: slice 1 gets tables whose (*,G) /32 probes read eight
  overflow entries and end in error, and lookups on them are offered every
  cycle for 150 cycles, so that its crossproduct walker and FIFO are full and
  the link's credits run out. ``rst_n`` then falls for three cycles, and 400
  lookups of the pool tables follow from the first cycle after the release,
  keeping every slot in use for longer than sixteen such walks take. Every
  result must match the model: a leftover probe walked after the reset would
  send its error to a slot in use. Some lookup before the reset must have
  ended in error, which shows that the long chains were walked.
* ``STATUS`` reads back to back from the first ``reg_clk`` cycle after
  ``rst_n`` rises, each followed by a ``PORT_STATUS`` read, after a 24-cycle
  reset and after a one-cycle pulse: the first read that is not aborted must
  return 2, and one must come within 25 pairs.
* The access in the first ``reg_clk`` cycle after ``rst_n`` rises must be
  reported as aborted, and the ``GROUP_LEN`` it writes reads either value.
* A ``GROUP_LEN`` write 0 to 14 ``reg_clk`` cycles after ``rst_n`` rises,
  made alone, is the first access after the reset and must be reported as
  aborted at every offset. Made after a ``STATUS`` read at the release, which
  the reset aborts, a write whose request rises 12 ``reg_clk`` cycles or more
  after ``rst_n`` rose must not be reported as aborted. A write that is not
  aborted must read back, and an aborted one leaves either value. The run
  prints the latest offset that was aborted.
* Wherever a reset cut no access (a cut access that the core had already
  executed, the phase resets without a table write, the one-cycle pulses),
  two ``PORT_STATUS`` reads find nothing to report and the next access must
  be reported as aborted.
* Staging through a core reset: a route runs through index 0 of slice 0's
  field array, and a second source of the route is staged for a slice from
  1 to 7 (drawn by the seed), each staging write executed. ``rst_n`` is low
  for 10 cycles with the port idle, and ``TABLE_CMD`` = 1 follows 16
  ``reg_clk`` cycles after the release. It must be reported as aborted, the
  route's entry must be unchanged, and the staged entry old or new. Staged
  again and repeated, the command must write the entry, and lookups through
  both sources must resolve to the route.
* Configuration through a core reset between accesses: ``GROUP_LEN`` and
  ``CHAIN_LIMIT`` set away from their defaults, ``rst_n`` for 1 to 20 cycles
  with the port idle, and up to 200 cycles more; two ``PORT_STATUS`` reads
  must read 0, and the ``GROUP_LEN`` read (or, in the second round, the
  ``CHAIN_LIMIT`` write) after them must be reported as aborted. Both are
  written again and read back, and lookups resolve with them.
* With ``test_mode`` at 1, ``req_ready``, ``res_valid`` and ``reg_ack`` are low
  while the resets are low (the checks of every run, and once more three
  ``reg_clk`` edges in). After both resets in functional mode and a clear,
  ``PORT_STATUS`` reads 0 and lookups resolve against the cleared tables.
* A clear cut by ``rst_n`` completes with ``PORT_STATUS`` = 3, and a second read
  gives 2. A new clear then gives 0, and lookups on the cleared tables miss.

Register port reset
^^^^^^^^^^^^^^^^^^^

* After ``reg_rst_n`` with no clear pending, ``PORT_STATUS`` reads 0.
* The write that follows a cut read is acknowledged once, reads back with its
  data, and a lookup queued right after its acknowledge must see it.
  ``TABLE_RDATA`` then holds either its earlier value or the entry that the cut
  read would have returned.
* A cut table write leaves the old or the new entry.
* A clear cut by ``reg_rst_n`` still clears, ``PORT_STATUS`` reads 2 at once,
  since the port saw no clear complete, and lookups after it miss. The
  repeated clear gives 0.
* A clear cut by ``reg_rst_n`` 20 cycles after ``req_ready`` fell for it and
  then by a five-cycle ``rst_n`` 100 cycles after the release, inside the
  zeroing cycles, over 64 entries written before; and at three points drawn
  by the seed, both resets within 2 ns of each other, 20 to 100 cycles after
  ``req_ready`` fell, ``rst_n`` low 5 to 24 cycles and ``reg_rst_n`` 1.5 to
  3.5 ``reg_clk`` cycles, over 32 entries. The cut clear gets no
  acknowledge; ``PORT_STATUS`` must read 2, the next access must be reported
  as aborted (``PORT_STATUS`` 3) and ``STATUS`` read 2; each entry reads its
  old value or 0, and ``PORT_STATUS`` still reads 2 after the table reads.
  The repeated clear gives 0 and zeroed entries, and lookups follow.
* A ``GROUP_LEN`` write cut by ``reg_rst_n`` at any of 21 times after its
  request, before or after the core has taken it, leaves the old or the new
  value, ``PORT_STATUS`` reads 0 after it, the next access is acknowledged,
  and lookups then resolve with the length read back.
* A route in slice 0, the staging registers written for another slice, then
  ``rst_n`` for 10 cycles with the port idle. 20 ``reg_clk`` cycles later a
  ``TABLE_CMD`` write (or an ``ID`` read, after ``GROUP_LEN`` and
  ``CHAIN_LIMIT`` writes) is cut by ``reg_rst_n`` falling 1.25 to 1.75
  ``reg_clk`` periods after its request, after the port has taken it and
  before the next edge, or 2.1 to 2.8 periods after it, after the port has
  answered it as aborted and 0.6 ns or more before the master samples
  ``reg_ack`` (three points in each range, drawn by the seed). The master must see no
  acknowledge for the cut access, since an answer reaches it only at an edge
  that samples ``reg_ack`` high. The command repeated 8 cycles after the
  release must be answered as aborted (``PORT_STATUS`` 1), the route and the
  unwritten staged entry must keep their values, and ``GROUP_LEN`` and
  ``CHAIN_LIMIT`` read their reset values. The command repeated after
  restaging takes effect once.
* A ``CLEAR`` request cut by ``reg_rst_n`` 0.2 to 0.7 ``reg_clk`` periods
  after it rises, before the port can take it, with ``reg_req`` held over the
  next edge and ``reg_rst_n`` low 2.5 to 3.5 cycles (three points drawn by
  the seed): ``PORT_STATUS`` reads 0 ten cycles after the release, and ten
  entries in four slices and all three arrays keep their values.
* Release: after a ``reg_rst_n`` over two ``reg_clk`` edges, a ``PORT_STATUS``
  read whose request is first seen at edge 3, 4 or 5 after the release must
  be seen acknowledged at edge 5, 5 and 6: the port takes it at the fourth
  edge, or at the first after it, and answers at the edge that takes it.

Window wrap and one-slice load (``chains`` run)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Window wrap: slots are taken in turn from ``rst_n`` on, so the bench knows
  each lookup's slot. The window is emptied with its next slot at 32, then
  ``res_ready`` is held low and 48 lookups fill it, each sending slice 1 a
  field probe that walks a two-step chain; then again from slot 44, where the
  lookups in slots 44 to 47 and in every fourth slot from 0 send slice 1
  nothing. The first sixteen probes fill the slice's FIFO and walker, and the
  others wait for credits below the head, so the field picker must grant
  them one at a time, oldest first, while the oldest waiting slot moves up
  through every span of its prefix, with and without gaps. The window must
  hold 48 lookups, and all 48 results must come and match the model once
  ``res_ready`` is high again.
* One-slice load: every lookup sends its three field probes to slice 0, the
  source probe walking a one-step chain, and its crossproduct probes to four
  distinct slices. Lookups are offered every cycle, and over 600 cycles after
  300 of warm-up at least 330 in 1,000 cycles must be accepted (the
  specification's rate for this load; 333 measured). Twelve ``CHAIN_LIMIT``
  writes with its value follow during the same load, each answered by the
  slice in one cycle in which its field results wait, so that bucket and chain
  results are queued together; every result is checked.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Register
     - Checked
   * - ``ID``, ``STATUS``
     - 0x4D434C31 and 0x2 when idle; writes ignored
   * - ``GROUP_LEN``
     - 24 at reset; 0, 3 and 6 store 8; 31 and 19 stored; 0xFFFFFFF0 stores 16;
       lookups at lengths 5 (stored as 8), 8, 20 and 31
   * - ``CHAIN_LIMIT``
     - 8 at reset; bits 7:0 stored (0xFFFFFF05 gives 5, 0x1FF gives 0xFF)
   * - ``TABLE_INDEX``
     - 0 at reset; all ones reads 0x73FF
   * - ``TABLE_WDATA_LO``, ``TABLE_WDATA_HI``
     - 0 at reset; patterns stored
   * - ``CLEAR``, ``TABLE_CMD``
     - read 0
   * - ``TABLE_RDATA_LO``, ``TABLE_RDATA_HI``
     - writes ignored; kept through ``rst_n``
   * - ``PORT_STATUS``
     - 0 after normal accesses and writes ignored; 1 after an access made
       while ``rst_n`` is low, then 0 on the next read; 1 after the first
       access that follows a reset that aborted none
   * - tables
     - write and read back of arrays 0 to 2 in two slices; array 3 reads 0 and
       a write to it, also through ``TABLE_CMD`` = all ones, changes no entry
   * - unmapped
     - 0x0014, 0x001C, 0x0038, 0x00FC, 0x0104, 0x1008, 0x8008 and 0xFFFC read 0
       after a write of all ones, and the registers above keep their values
   * - after ``rst_n``
     - ``GROUP_LEN`` 24, ``CHAIN_LIMIT`` 8, ``TABLE_INDEX`` and the write data
       0, ``STATUS`` 2, ``TABLE_RDATA`` kept
   * - clear
     - lookups accepted before it resolve against the old tables; ``req_ready``
       low at least 256 cycles; acknowledge within the bound; ``PORT_STATUS``
       0 after it; lookups after it miss

Figures and limits
------------------

Each run prints at most one ``FIGURE`` line and checks it against the
specification's limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - ``WINDOW`` 48
   * - ``latency_cycles``
     - ``smoke``
     - at most 28
     - 22
   * - ``lookups_per_kcycle``
     - ``throughput``
     - at least 850
     - 1000
   * - ``chain_step_cycles``
     - ``chains``
     - at most 2
     - 2

The values are those of ``signoff run signoff/mcl_top.toml --only
lock,design,bench`` at ``WINDOW`` 48, and the same at the slice level, where
every run passes; ``virus`` accepts a lookup in every one of its 3,000 cycles.
The ten runs take about 16 s of Verilator time together on a shared machine
(sign-off's ``rtl_simulation_s``; up to 24 s on a busier one), against the 40 s
allowed; the hotspots of the three ``random`` runs take about half of it, most
of that in loading their tables, and ``core_reset`` and ``chains`` about 3 s
and 1 s.

The other limits that the bench applies are the contended chain step of 3
cycles plus 1 for a waiting table command, the acknowledge bound of 400
``reg_clk`` cycles, ``req_ready`` within 40 cycles of ``rst_n`` rising and
first high at edge 21 after it rises or 35 after it falls, the fourth
``reg_clk`` edge after ``reg_rst_n`` rises as the first at which the port
takes a request, the 12 ``reg_clk`` cycles of abort answers after ``rst_n``
rises, the 256-cycle clear, and 330 lookups in 1,000 cycles on the one-slice
load of the ``chains`` run. None of these prints a ``FIGURE`` line.

Mutants and coverage
--------------------

Sign-off draws mutants in the RTL and runs every bench run on each, and
measures line and branch coverage over all runs (``signoff help function``).
The figures below are from the whole sign-off of release 1.0 on commit
f2b7847 (run 50), with the default draw, on the bench described here. The
function steps alone (``signoff run signoff/mcl_top.toml --only
lock,design,bench,mutants,coverage -j 6``, and the same for
``signoff/mcl_slice.toml`` at ``-j 8``) take about 13 min and 4 min, almost
all of it the mutants (run 48); CI runs the same checks at ``-j 8``. The
grade gives the same figures (run 51).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
     - Lines (bar 90%)
     - Branches (bar 90%)
   * - ``mcl_top``
     - 29 of 30 caught (97%), 1 more proved equivalent
     - 17 of 20 (85%), 3 more proved equivalent
     - 100% (928 of 928)
     - 96.3% (360 of 374)
   * - ``mcl_slice`` (``u_slice0``)
     - 28 of 30 (93%), 1 more proved equivalent, 2 set aside (RAM pins)
     - 18 of 20 (90%)
     - 100% (316 of 316)
     - 95.2% (140 of 147)

Before the checks of the reset release, the stale probes, the window wrap and
the one-slice load, the same draw left the top at 27 of 30 and 15 of 20 and
the slice at 28 of 30 and 18 of 20, with lines at 99.6% (937 of 941) and
98.8% (318 of 322) and branches at 99.1% (346 of 349) and 98.5% (133 of 135).
Those coverage figures predate the RTL's checks that wait for a reset held
eight cycles, whose reset counters add 26 branch points at the top and 12 in
the slice (below). Before the hotspots the top caught 25 of 30 and 14 of 20,
the slice 28 of 30 and 17 of 20. The hotspots catch a slice's field credit
counter stuck at eight (a credit returned in every cycle, so the query FIFO
overflows once the walker backs up), a flipped pointer bit in a crossproduct
chain start queue, ``CHAIN_LIMIT`` 0 ignored by a crossproduct walker, and a
second result written over the head of a full field result queue.

The later checks catch these mutants:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Caught by
   * - top: ``credits_full`` inverted
     - ready after reset, in every run: ``STATUS`` bit 1 and the hold drop
       right after the core reset, and ``req_ready`` rises 13 edges before
       edge 21 after ``rst_n`` rises.
   * - top: ``u_reg_reset.u_sync.first_stage`` not reset
     - ``reg_reset``: the synchronizer releases one edge early, the port takes
       a request at the third ``reg_clk`` edge after ``reg_rst_n`` rises, and
       a ``PORT_STATUS`` read first seen there is acknowledged an edge early
       (also the port-after-reset check of every run).
   * - top: ``empty`` of slice 1's crossproduct FIFO resets to 0
     - ``core_reset``, stale probes: the eight leftover probes are walked
       twice after the reset, each reading eight overflow entries, and their
       error results reach slots in use, whose lookups then report
       ``res_error``.
   * - top: ``u_field_arbiter`` of slice 1, one term of the lowest-slot
       prefix (slots 32 to 35 into slot 36) of the wrapped half
     - ``chains``, window wrap with gaps: with slots 33 to 35 and 37 waiting,
       36 not, and nothing waiting below 32 or from the head up, slots 33
       and 37 are granted together, slot 33's probe is never sent, and the
       run stops for want of its result.
   * - top, outside the draw: the core read data register loads in every
       state except a read's execute
     - ``core_reset``, reads through a core reset: reads that the core
       executed just before ``rst_n`` fell are answered with 0 (run 48), 9 of the
       ``STATUS`` reads and 8 of the ``ID`` reads.
   * - slice: ``in_flight`` of the field walker resets to 4
     - ``chains``, one-slice load: the walker holds four probes, so the
       chained source probes stall the bucket probes behind them, and 250
       lookups in 1,000 cycles are accepted against the 330 that the
       specification gives.

Survivors, with the reason each is kept:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Reason
   * - top: reset term of the request register's clock gate
       (``u_request_gate``), and of a slot's field result gate
       (``g_field[2].u_field_gate``)
     - the gates no longer open during ``rst_n``, but the registers behind
       them have no reset and are read only after an acceptance or a field
       result loads them: no output changes (not proved within the minute).
   * - top: ``data_take`` of slice 6's table unit without its state term
     - differs only when a table beat reaches the head of the field FIFO
       outside the idle and data states; the top has one command out at a
       time and sends its beats in consecutive cycles, and a core reset
       empties the dispatch and the slices together, so no input leads
       there.
   * - top: storage clock gate of slice 1's field result queue open in every
       cycle
     - rewrites the entry under the write pointer without a push, which
       differs only while the queue holds eight results, and no input fills
       it to eight. A walker holds at most eight probes from its FIFO to its
       result port, and its field results wait only in the cycles in which
       a table command's answer holds the result link. In any other cycle a
       result is sent whenever one is held, so the queue gains one only when
       a bucket result and a chain result finish together, which leaves two
       of the eight outside it: seven at most. To reach eight, every probe of
       the walker must be in the queue at an answer beat; but the walker
       takes no probe from the command's header to its last beat, so it
       holds eight at an answer beat only if it has sent nothing since the
       header, that is with its queue empty and nothing finishing in the
       cycles between; and at most two results finish in the beats of one
       answer (the single beat of a write or configuration command; the four
       of a read, by which time no bucket result is left and chain results
       come three cycles apart at the least). The most seen in any run,
       counted in a copy of the bench that reads the queue, is three.
   * - slice: issue register gate of the crossproduct walker always open
     - the register loads in every cycle, and the read stage takes it only in
       the cycle after a probe is taken, when both hold that probe.
   * - slice: storage clock gate of the crossproduct result queue open in
       every cycle
     - as for the field result queue, the entry under the write pointer
       differs only while the queue holds eight results. The crossproduct
       walker's result port never waits, so its queue gains a result only
       when a bucket result and a chain result finish together, one of them
       sent, which leaves two of its eight probes outside the queue: it never
       holds more than seven (two in any run, counted as above).
   * - slice: ``fr_hit`` high on table response beats
     - the top ignores ``fr_hit`` on response beats, and the plan defines it
       only for probes; the slice is tested at the top's ports alone.
   * - slice: entry 5 of the crossproduct result queue selected for the
       first result of every push (1.125 GHz draw only)
     - not a proved survivor, and still to get a test. Entry 5 then takes
       the first result of each push, which differs only when two results
       enter in one cycle with entry 4 next, or when a result waits in entry
       5 while another enters. Two crossproduct results enter together only
       when a bucket result and a chain result finish in the same cycle. The
       ``virus`` run at 833 ps catches it (run 46), and the bench at 888 ps
       caught it before the register port's echo moved to the master's edge
       (run 41); at 888 ps after it (run 45) no run catches it. A
       directed case that walks double entries over every entry of the queue
       is the better test it needs.

Coverage not reached, besides the state codes that the sign-off
configurations exclude with their reasons (no input reaches the unused codes
of the register core's, the table unit's and the walker's state registers):

* ``mcl_reg_core.sv`` line 287, an access whose request falls between its
  capture and ``CORE_EXECUTE``: ``port_request`` stays high for at least one
  ``reg_clk`` period (4.5 core cycles) and changes only at a ``reg_clk``
  edge, so the core always still sees it there.
* ``mcl_slice_table.sv`` line 113, the table unit waiting for a data beat:
  the top sends the three beats of a write in consecutive cycles.
* The arm of the reset counter of the RTL's own checks for a reset that is
  high or unknown before it has been low for eight cycles, in the twelve
  modules on the core reset (six of them in the slice): in the sign-off's
  two-state runs that reset powers up low from the simulator's zero start
  and is held low for 16 cycles, longer than the counters wait. The
  four-state ``xcheck`` runs take that arm while the reset is still
  unknown. The register port's counter, whose reset follows
  ``reg_rst_n`` within three ``reg_clk`` edges, is reached by the ``regs``
  run, which lets both clocks run for six ``reg_clk`` cycles with both
  resets high before it applies them.

The two pushes into a result queue in a cycle without a pop
(``mcl_slice_queue.sv`` lines 66 to 69), which no run reached before, now
come in the ``chains`` run, whose twelve ``CHAIN_LIMIT`` writes during the
one-slice load meet a bucket result and a chain result finishing in the
answer's cycle four or five times.

Points the specification leaves open
------------------------------------

The bench takes these readings, and each can be argued:

* Register bits that the map does not list read 0, and ``CLEAR`` and
  ``TABLE_CMD`` read 0.
* ``PORT_STATUS`` bit 0 describes the access just before the read, even when
  that access was itself a read of ``PORT_STATUS``.
* ``reg_ack`` after a ``reg_rst_n`` that cut an access is not counted as a
  completion of that access, and the master may start a new access in the
  first cycle after the release.
* A lookup accepted in a cycle after ``reg_ack`` rose sees the new table
  content. The bench takes the time at which ``reg_ack`` rose, not the
  ``reg_clk`` edge at which it is sampled.
* The specification bounds a chain step in contention but not the wait of a
  probe queued behind a table command on the field link, so with a table write
  the field walk of the ``chains`` pair is checked for its result only.
* The contended bound allows a later lookup one cycle after the result of the
  lookup ahead of it, since results leave in order.
* A register write cut by ``reg_rst_n`` is either taken by the core, whose
  effect then stands, or not; the bench cannot tell which, so either value is
  accepted.

Not covered by the bench
------------------------

* Scan shift, which a separate shift simulation checks, and ``test_mode``
  beyond its hand-off of the two resets.
* ``reg_rdata`` with the acknowledge of a write, to which the specification
  gives no value.
* Internal invariants such as FIFO overflow or credit counters above the
  FIFO depth, which the RTL's own assertions check.
* Timing, skew, power and layout findings (DR-5, DR-6, DR-10, DR-12, DR-13),
  which the flow's reports cover.
* The mutant survivors and the coverage points listed under Mutants and
  coverage above.

Performance model
-----------------

``mcl_perf`` models the lookup window as ``WINDOW`` slots with in-order
retirement of one result a cycle, one field probe and one crossproduct probe
dispatched to each slice a cycle (oldest first), three field and four
crossproduct probes a lookup hashed uniformly, no chains, and the plan's
19-cycle path with extra stages for longer pipelines. It offers a lookup every
cycle and reports the rate and the mean slot occupancy for each window size
and latency, and whether ``WINDOW`` >= 0.85 x occupancy holds. Its last run is
recorded in the runs folder.
