Danderyd-MCL interface specification
====================================

Danderyd-MCL resolves multicast routes for one packet pipeline. A lookup carries a
group address, a source address, an ingress interface (IIF) and a tag. The engine
returns the most specific (S,G) or (*,G) route that matches, with the result index
stored in the route, the route's RPF interface, and whether the IIF passed the RPF
check. Results leave in the order in which lookups were accepted. Software loads
the tables through a register port on its own clock.

This document is the reference for verification. It gives what is seen at the
ports and in the registers. How the block does it is in the plan.

Ports
-----

All ports of the core are sampled on the rising edge of ``clk`` and all register
port signals on the rising edge of ``reg_clk``. Scan ports are only used in the
shift mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - a lookup is offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - the block takes the lookup in this cycle if ``req_valid`` is high
   * - ``req_group``
     - in
     - 32
     - clk
     - group address
   * - ``req_source``
     - in
     - 32
     - clk
     - source address
   * - ``req_iif``
     - in
     - 10
     - clk
     - ingress interface
   * - ``req_tag``
     - in
     - 16
     - clk
     - returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - clk
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - the receiver takes the result in this cycle if ``res_valid`` is high
   * - ``res_tag``
     - out
     - 16
     - clk
     - tag of the lookup
   * - ``res_match``
     - out
     - 3
     - clk
     - kind of route found (table below)
   * - ``res_rpf_ok``
     - out
     - 1
     - clk
     - a route was found and ``req_iif`` equals its RPF interface
   * - ``res_rpf_iif``
     - out
     - 10
     - clk
     - RPF interface of the route, 0 when none was found
   * - ``res_index``
     - out
     - 16
     - clk
     - result index of the route, 0 when none was found
   * - ``res_error``
     - out
     - 1
     - clk
     - some probe of the lookup was cut at the chain limit
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access acknowledge
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - tester controls the resets, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs

Both links use a valid/ready handshake. A transfer happens at a rising edge of
``clk`` at which valid and ready are both high. The sender must hold valid and the
payload until the transfer. The block keeps ``res_valid`` and the result stable
until it is taken. ``req_ready`` may fall without a transfer, and the sender
may assert ``req_valid`` whether or not ``req_ready`` is high.

Lookups
-------

Route tables
^^^^^^^^^^^^

The tables hold two kinds of entries. A field entry maps a key to a 12-bit class
ID. A crossproduct entry maps a pair of class IDs to a route. Every entry carries
its full key, so a hit is exact.

.. list-table:: Probe kinds
   :header-rows: 1

   * - Kind
     - Name
     - Key
   * - 0
     - source /32
     - ``req_source``
   * - 1
     - group /32
     - ``req_group``
   * - 2
     - group /L
     - ``req_group`` with the bits below the first L cleared, L from ``GROUP_LEN``
   * - 4
     - (S,G) /32
     - source class, group /32 class
   * - 5
     - (S,G) /L
     - source class, group /L class
   * - 6
     - (*,G) /32
     - 0, group /32 class
   * - 7
     - (*,G) /L
     - 0, group /L class

A crossproduct key is the 32-bit value ``{8'h00, source_class, group_class}``,
with the source class 0 for the (*,G) kinds.

Every probe is hashed with CRC-16, polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR, over the 40-bit message ``{kind[2:0], 5'b00000,
key[31:0]}`` taken from bit 39 down. Bits 10:8 of the CRC select the bank slice
(0 to 7) and bits 7:0 the bucket. Each slice holds three arrays of 256 entries:
field buckets, crossproduct buckets, and overflow entries for collision chains.
A probe reads its bucket in its slice. When the entry there does not match and
its next pointer is valid, the probe follows the pointer into the overflow array
of the same slice, and so on.

.. list-table:: Field entry (array 0, or overflow)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:60
     - kind, 0 to 2
   * - 59:28
     - key
   * - 27:16
     - class ID
   * - 15:9
     - reserved, write 0
   * - 8
     - next pointer valid
   * - 7:0
     - next pointer, an index of the overflow array

.. list-table:: Crossproduct entry (array 1, or overflow)
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:60
     - kind, 4 to 7
   * - 59:48
     - source class ID, 0 for (*,G)
   * - 47:36
     - group class ID
   * - 35:26
     - RPF interface
   * - 25:10
     - result index
   * - 9
     - reserved, write 0
   * - 8
     - next pointer valid
   * - 7:0
     - next pointer

A probe hits an entry when the entry is valid, its kind equals the probe's kind
and its key fields equal the probe's key. For a field entry the key is bits
59:28; for a crossproduct entry it is bits 59:36. An entry that is not hit ends
the probe as a miss unless its next pointer is valid, and an invalid entry is
followed in the same way. The reserved bits are stored and read back but do not
take part in the match.

A probe reads at most ``CHAIN_LIMIT`` overflow entries. A probe that would read
one more ends as a miss with the error flag set. With ``CHAIN_LIMIT`` at 0, an
unmatched bucket entry with a valid next pointer ends the probe in error.

Resolution
^^^^^^^^^^

The first pass probes source /32, group /32 and group /L. The second pass
probes the crossproduct kinds that the first pass allows:

* (S,G) /32 when source /32 and group /32 hit
* (S,G) /L when source /32 and group /L hit
* (*,G) /32 when group /32 hit
* (*,G) /L when group /L hit

When neither group probe hits, the lookup ends after the first pass with no
route. The result reports the most specific crossproduct hit, by source length
first and group length second.

.. list-table:: Result
   :header-rows: 1

   * - ``res_match``
     - Route
   * - 0
     - none
   * - 1
     - (*,G) /L
   * - 2
     - (*,G) /32
   * - 3
     - (S,G) /L
   * - 4
     - (S,G) /32

``res_index`` and ``res_rpf_iif`` come from the reported entry, and both are 0
when ``res_match`` is 0. ``res_rpf_ok`` is 1 when a route is reported and
``req_iif`` equals its RPF interface. ``res_error`` is 1 when any first- or
second-pass probe of the lookup ended at the chain limit. Such a probe counts as
a miss, and the other probes are resolved as usual, so a lookup can report a
route and the error together.

Order, latency and rate
^^^^^^^^^^^^^^^^^^^^^^^

Results leave in the order in which lookups were accepted, one per transfer.
A lookup is in flight from the edge that takes it until its result is taken.
Up to ``WINDOW`` + 2 lookups (50 in this build) are in flight: ``WINDOW`` in
the window and two in the result stage. With no bank conflicts (no two probes
for one slice's field link, or for its crossproduct link, in the same cycle),
no chains and ``res_ready`` held high, ``res_valid`` is high at most 28 rising
edges of ``clk`` after the edge that takes the lookup. On uniformly hashed keys without chains, and
``res_ready`` held high, the block accepts at least 0.85 lookups a cycle.
A chain step costs two cycles when only one probe of the slice walks the
overflow array. When a field probe and a crossproduct probe of one slice walk
at the same time, each step takes at most three cycles, and a table command
waiting for the overflow array delays a step by one more cycle at most.
A slice takes a field probe in every cycle while one probe in three walks a
chain of one step and the others are found in their buckets: when every lookup
sends its three field probes to one slice in that way, its crossproduct probes
to four distinct slices without chains, and ``res_ready`` is held high, the
block accepts a lookup every three cycles (at least 330 in 1,000 cycles).

Registers
---------

Access protocol
^^^^^^^^^^^^^^^

The register port is a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held; the block raises
``reg_ack``, with ``reg_rdata`` valid for a read; the master drops ``reg_req``;
the block drops ``reg_ack``. The master must hold the command until ``reg_ack``
rises and may start the next access once ``reg_ack`` has fallen. Each access
completes once. An access is either executed or reported as aborted in
``PORT_STATUS``.

A write of a table command, ``CLEAR`` or ``CHAIN_LIMIT`` is acknowledged only
after every addressed array or slice has done it. A lookup accepted after
``reg_ack`` rises sees the new contents, and uses the new ``GROUP_LEN`` and
``CHAIN_LIMIT``. A lookup in flight while a command executes may see the old
or the new contents of any entry that the command changes. A lookup in flight
during a write of ``GROUP_LEN`` uses one of the two values, and each of its
probes uses either ``CHAIN_LIMIT`` during a write of that register.

Register map
^^^^^^^^^^^^

Addresses not listed read 0 and ignore writes. ``CLEAR`` and ``TABLE_CMD``
read 0, and the bits of ``TABLE_INDEX`` other than 14:12, 9:8 and 7:0 read 0. ``PORT_STATUS`` lives on
``reg_clk``; every other register lives on ``clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D434C31
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 clear busy, which reads 0, since every access waits for a clear
       to end; bit 1 ready (slices have returned their credits)
   * - 0x0008
     - ``GROUP_LEN``
     - RW
     - 24
     - bits 4:0, the length L of the group /L probe; a write whose bits 4:0
       are below 8 stores 8
   * - 0x000C
     - ``CHAIN_LIMIT``
     - RW
     - 8
     - bits 7:0, overflow reads allowed to one probe; written to every slice
   * - 0x0010
     - ``CLEAR``
     - WO
     -
     - any write zeroes all arrays of every slice
   * - 0x0020
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 7:0 entry index, bits 9:8 array, bits 14:12 slice
   * - 0x0024
     - ``TABLE_WDATA_LO``
     - RW
     - 0
     - entry bits 31:0 for a table write
   * - 0x0028
     - ``TABLE_WDATA_HI``
     - RW
     - 0
     - entry bits 63:32 for a table write
   * - 0x002C
     - ``TABLE_CMD``
     - WO
     -
     - bit 0 set writes the staged entry, clear reads the entry into ``TABLE_RDATA``
   * - 0x0030
     - ``TABLE_RDATA_LO``
     - RO
     - none
     - entry bits 31:0 of the last table read
   * - 0x0034
     - ``TABLE_RDATA_HI``
     - RO
     - none
     - entry bits 63:32 of the last table read
   * - 0x0100
     - ``PORT_STATUS``
     - RO
     - 0
     - bit 0 the previous access was aborted, bit 1 clear pending

Array numbers are 0 for field buckets, 1 for crossproduct buckets and 2 for the
overflow array. A table command to array 3 changes nothing, and a read of it
returns 0. ``TABLE_RDATA`` keeps its value through ``rst_n``.

A write to ``CLEAR`` drops ``req_ready`` and sets the busy bit. The clear
waits until no lookup is in flight, then zeroes all 768 entries of every slice
in 256 cycles. ``req_ready`` rises again, and the write is acknowledged, when
it is done. Lookups accepted before the write are completed against the old
contents. Software issues a clear after power-up and after scan test, before it
loads the tables.

``PORT_STATUS`` is read without the core. Bit 0 gives the outcome of the
access before the read of ``PORT_STATUS`` itself: 1 if it was aborted. Bit 1 is
set when the port takes a write to ``CLEAR``, also one that it reports as
aborted, and cleared when a write to ``CLEAR`` completes without abort. A 1 after an aborted access means that the tables may
hold random or partly cleared entries, and the clear must be issued again.
Neither reset clears bit 1, and after power-up it is undefined until the port
takes the first write to ``CLEAR``. An access to ``PORT_STATUS`` is answered
without the core, at the rising edge of ``reg_clk`` that takes its request,
so ``reg_ack`` is high from that edge on. It is never aborted, and it clears bit
0, so a second read returns bit 0 clear. A write to ``PORT_STATUS`` is
ignored.

Resets
------

Each clock domain has its own reset. Both are asserted asynchronously and
released synchronously inside the block. The minimum low width is one cycle of
the domain's clock, with the clock running. The first ``rst_n`` after power-up
must be low for at least 16 cycles of ``clk``, because the block's own core
reset starts from an unknown state and a shorter first reset may end it early.
``test_mode`` at 1 hands both resets to the tester; the block is then not used
for lookups.

Core reset alone
^^^^^^^^^^^^^^^^

While ``rst_n`` is low, ``req_ready`` and ``res_valid`` are low. They fall
asynchronously with ``rst_n``, within one ``clk`` period of its fall at the
pin as seen by a receiver that keeps the port budgets (the block takes the
period less each output budget), so no transfer completes at an edge that
comes one period or more after ``rst_n`` falls while it is still low. The
reset empties every lookup in flight, whose results are never delivered, and
restores ``GROUP_LEN``, ``CHAIN_LIMIT``, ``STATUS``, ``TABLE_INDEX`` and
``TABLE_WDATA`` to their reset values. The table contents and ``TABLE_RDATA``
are kept, except that a clear cut by the reset leaves the arrays partly
cleared. After ``rst_n`` rises, the slices return their credits, which sets
``STATUS`` bit 1 and lets ``req_ready`` rise, within 40 cycles. Counting the
first rising edge of ``clk`` after an edge of ``rst_n`` as edge 1, the block's
own reset ends at edge 4 after ``rst_n`` rises or at edge 18 after it fell,
whichever is later, and ``req_ready`` is first high at edge 21 after ``rst_n``
rises, or at edge 35 after it fell if that is later (a reset shorter than 14
cycles, which the block stretches). A fall of ``rst_n`` whose first edge comes
before the block's own reset has ended continues that reset: ``req_ready`` is
then first high at edge 21 after the last rise, or at edge 35 after the fall
that began the reset, whichever is later. The first lookup offered then is
accepted and resolved normally.

A register access that the core reset cuts, or that is requested while the
core is in reset or leaving it, is completed on the ``reg_clk`` side with
``reg_ack`` and bit 0 of ``PORT_STATUS`` set. Such an access may have taken
effect or not, and it is never executed twice. A table command cut in this way
has written the entry that was staged before the reset, or nothing. The
register side answers accesses as aborted from the time it sees the core reset
until the core has left reset, an access has been answered as aborted, and the
core has seen the request low. This lasts until after ``STATUS`` bit 1 is set,
so no access holds the block before ``req_ready`` rises, and the first access
that the core executes reads that bit set. With ``res_ready`` high and no
probe walking a chain, every access is acknowledged within 400 ``reg_clk``
cycles of ``reg_req`` rising. Chains lengthen the wait of an access that waits
for lookups: a ``CLEAR`` waits until no lookup is in flight, and a table
command or ``CHAIN_LIMIT`` write waits for the probes queued ahead of it at
each slice that it goes to, so each chain step of those probes lengthens the
wait by at most the step's cost given under Order, latency and rate.

Every core reset, the one at power-up included, is reported in this way. When
the reset cuts no access and none is requested while the core is in reset or
leaving it, the next access to reach the core is aborted, however late it
comes. A core reset that falls while the register side still answers accesses
as aborted for an earlier one is reported with it. Once an access has been
answered as aborted, and with no ``reg_rst_n`` since ``rst_n`` fell, every
access whose ``reg_req`` rises after the 12th rising edge of ``reg_clk`` that
follows the rise of ``rst_n`` is executed. A ``PORT_STATUS`` access never
reaches the core. After an aborted access, software writes ``GROUP_LEN`` and
``CHAIN_LIMIT`` again where it had changed them, writes ``TABLE_INDEX``,
``TABLE_WDATA_LO`` and ``TABLE_WDATA_HI`` again before it repeats a table
command, and then repeats the access. The first access after power-up is
therefore aborted, and software issues its first ``CLEAR`` until
``PORT_STATUS`` bit 0 reads 0.

Register port reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^

While ``reg_rst_n`` is low, ``reg_ack`` is low, and the port takes no request.
The port is in reset at every rising edge of ``reg_clk`` that comes 0.5 ns or
more after ``reg_rst_n`` falls at the pin, and may or may not be at an edge
closer to the fall. ``reg_ack`` falls asynchronously with ``reg_rst_n``, within
one ``reg_clk`` period of its fall at the pin as seen by a master that keeps
the port budget (the block takes the period less the output budget). The reset
clears bit 0 of ``PORT_STATUS`` and keeps bit 1, because a clear that the core
has taken goes on and may still be cut by a core reset. A core reset that the
register side has not yet reported is still reported on the next access. An
aborted answer reports the core reset at the ``reg_clk`` edge at which the
master samples ``reg_ack`` high, so an answer that ``reg_rst_n`` cuts 0.5 ns
or more before that edge reports nothing. An access that the core has
already started is completed by the core without an
acknowledge, and its effect stands. A request made after ``reg_rst_n`` rises is
a new access, acknowledged normally, and executed once unless it reports a core
reset. The port takes no request at the first three rising edges of ``reg_clk``
after ``reg_rst_n`` rises; it takes a request at the first rising edge, from
the fourth on, at which ``reg_req`` is high. A release in the same instant as a
``reg_clk`` edge may count that edge or not. Lookups continue undisturbed
through a register port reset.

Scan
----

In the shift mode (``scan_en`` and ``test_mode`` at 1), ``scan_in[i]`` shifts
into chain i on each rising edge of its clock and the chain's last bit appears
at ``scan_out[i]``. Chain 7 holds the register port's ``reg_clk`` registers
alone, shifted by ``reg_clk``. Chains 0 to 6 hold the core registers of the top
and of the slices, shifted by ``clk``. A clear is required after scan test.
