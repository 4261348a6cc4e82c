Basanite-XBAR specification
===========================

Basanite-XBAR is the address-translation crossbar of an 8-core DSP cluster's
shared-memory controller. Each core's AXI4 address is translated through a
per-master window table into a 40-bit extended address, queued, and switched
through an 8x4 crossbar to the shared-memory bank that owns the 256-byte line.
The block is hardened on ASAP7 at 1.0 GHz in two levels: the master partition
``xbar_master``, hardened once and placed eight times, and the top
``basanite_xbar``, which holds the crossbar spine, the slave ports and the
configuration logic.

The port and register tables are in the Basanite-XBAR interface guide.
This document describes the behaviour that the testbench and the reference
model check, and the microarchitecture that the RTL follows.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name or value
   * - Top level (RTL module and sign-off name)
     - ``basanite_xbar``
   * - Partition (RTL module and sign-off name)
     - ``xbar_master``, instances ``u_master0`` to ``u_master7``
   * - Core clock
     - ``clk``, 1000 ps
   * - Configuration clock
     - ``cfg_clk``, 2000 ps, gated from ``clk`` inside the top
   * - Scan shift clock
     - ``scan_clk``, 10000 ps, asynchronous to both
   * - Modes
     - ``func`` and ``shift``
   * - Resets
     - ``rst_n`` (core domain) and ``cfg_rst_n`` (configuration domain),
       active low and synchronous
   * - Master port i (AXI4)
     - prefix ``mst<i>_``
   * - Slave port k (AXI4)
     - prefix ``slv<k>_``
   * - Configuration port (AXI4-Lite)
     - prefix ``cfg_``, and the phase input ``cfgclk_en``
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[15:0]``,
       ``scan_out[15:0]``

The shared constants live in the package ``basanite_pkg``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_MASTERS``
     - 8
     - master ports and partitions
   * - ``NUM_SLAVES``
     - 4
     - slave ports, one per bank
   * - ``QUEUE_DEPTH``
     - 24 (8 to 24)
     - waiting requests in each read and write queue of a partition
   * - ``DATA_BUFFER_BEATS``
     - 16
     - beats in each partition's read and write data buffer
   * - ``REQUEST_BUFFER_DEPTH``
     - 4
     - entries per master and channel in the top's request buffers
   * - ``W_BUFFER_DEPTH``
     - 4
     - W beats per master at the spine centre
   * - ``SLICE_DEPTH``
     - 4
     - entries in each slave port's AR, AW and W output queue
   * - ``TRACKER_ENTRIES``
     - 8
     - alias tracker entries per slave
   * - ``W_ORDER_DEPTH``
     - 8
     - granted AWs whose W beats are not yet complete, per slave and per
       master
   * - ``ID_COUNT_MAX``
     - 31
     - outstanding transactions of one ID in a partition

``QUEUE_DEPTH`` is a parameter of ``xbar_master`` with the default above. The
top instantiates the partition without parameter overrides.

Addresses and windows
---------------------

The 32-bit master address space is split into 256 windows of 16 MB. The window
index is ``addr[31:24]``. Each master has its own table of 256 window entries.

.. list-table:: Window entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``base``, bits 39:24 of the extended address
   * - 16
     - ``valid``
   * - 17
     - ``read_permit``
   * - 18
     - ``write_permit``
   * - 19
     - ``privileged_only``: only requests with ``prot[0]`` set may use it
   * - 23:20
     - ``alias_group``; 0 means not tracked
   * - 31:24
     - reserved, stored and read back as written

The extended address is ``{base, addr[23:0]}``. The slave index is
``ext_addr[9:8]``, because the four banks interleave on 256-byte lines. The
line of a request is ``ext_addr[39:8]``.

Legal bursts
------------

A burst is legal when all of the following hold. Any other burst completes
locally with SLVERR and reaches no slave.

- ``burst`` is INCR (1) or WRAP (2). FIXED (0) and the reserved code are
  illegal.
- ``size`` is 3 or less (at most 8 bytes a beat).
- The address is aligned to ``size``.
- INCR: the burst stays inside one 256-byte line, so
  ``addr[7:0] + (len + 1) * 2**size`` is at most 256.
- WRAP: ``len + 1`` is 2, 4, 8 or 16, and ``(len + 1) * 2**size`` is at most
  256. A WRAP burst then always stays inside one line.

A burst of 256 bytes is 32 beats of 8 bytes, the streaming-write packet of the
chip's serial RapidIO port (Video Image Transfer System between FPGA and DSP
based on SRIO, section on the SRIO streaming write).

Request checks and responses
----------------------------

Each request is checked in the lookup cycle in the order below. The first
check that fails decides the response, and the request then completes locally
with that response and reaches no slave.

.. list-table::
   :header-rows: 1

   * - Order
     - Check
     - Response
   * - 1
     - the master's enable bit is 0
     - DECERR (3)
   * - 2
     - the burst is illegal
     - SLVERR (2)
   * - 3
     - the window entry's ``valid`` is 0
     - DECERR (3)
   * - 4
     - a read without ``read_permit``, or a write without ``write_permit``
     - SLVERR (2)
   * - 5
     - ``privileged_only`` is 1 and ``prot[0]`` is 0
     - SLVERR (2)

A local read error returns ``len + 1`` R beats with the error response, data
0 and ``rlast`` on the last beat. A local write error accepts and drops all
``len + 1`` W beats of the burst, then returns one B with the error response.
Local errors take their place in the order of their ID like any other
transaction.

Ordering
--------

AXI4 ordering is kept per master and per ID, separately for reads and writes.

- A request whose ID has transactions outstanding at another destination waits
  at the head of its queue until they complete. The destinations are the four
  slaves and the local error unit. A tracked read (alias group not 0) and an
  untracked read of the same ID count as different destinations, so that the
  tracker frees stay exact.
- A request whose ID already has ``ID_COUNT_MAX`` transactions outstanding
  waits.
- A transaction is outstanding from the cycle in which it leaves the queue
  until its last R beat or its B is handed to the master.
- The queue is in order, so a waiting head also holds later requests of other
  IDs.
- Each master's AWs are granted in issue order, and W beats leave the master's
  buffer in that order. Each slave receives W beats in the order in which it
  granted the AWs.
- A bank returns the responses of one ID in the order in which it accepted
  the requests. The block relies on this.

Because of the first rule, a master streams across the interleaved banks at
full rate only with one ID per slave, or one ID per outstanding line. A
single-ID stream of 256-byte bursts is limited to roughly one burst in flight.

Alias tracking
--------------

Each slave has an alias tracker of ``TRACKER_ENTRIES`` entries. A read is
tracked when its window's alias group is not 0.

Allocation and release
^^^^^^^^^^^^^^^^^^^^^^

- A granted tracked read takes a free entry of its slave's tracker, which
  records its line's offset in the window (``ext_addr[23:10]``, see
  Matching), alias group, master index, window index and slave-port ID
  (``{master, id}``), and its age.
- A tracked read is not granted while its slave's tracker is full.
- When a last R beat is accepted at a slave port, the tracker of that slave
  frees the oldest entry with that beat's ID, if there is one. A bank returns
  one ID in order, so this is the entry of that read. The release is
  registered in the response network and again beside the tracker, so the entry is
  freed at the clock edge that ends the second cycle after the beat is
  accepted.

Matching
^^^^^^^^

A read and a write match when they go to the same slave, agree in the line's
offset in the window (``ext_addr[23:10]``), have the same nonzero alias group,
and differ in master index or window index. Requests through group 0 never
match.

The compare leaves out the window's base (``ext_addr[39:24]``), so every
window of one nonzero alias group, in every master's table, must hold the
same base. An alias group names windows that reach the same memory, so this
costs nothing in normal use, and the compare is then exact. Windows of
different bases in one group never miss an alias either, but their lines at
equal offsets wait for each other as if they aliased, and one master that
reads through one such window and writes through another can fall to about
a fifth of its rate. The compare reads 14 line bits, not all 30, because the
compare inputs of eight masters and four trackers meet at the spine's
centre, and with 30 bits global routing overflowed there (run record *Alias
compare on the window offset*).

Order at the request buffer heads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Matching reads and writes are served in the order in which they reach the
heads of their request buffers. A read and a write that reach their heads in
the same cycle are taken with the read first.

- In the first cycle in which a write is at the head of its AW buffer, it
  records two sets: the tracker entries of its slave that match it (the entry
  mask), and the AR buffer heads, by master, that hold a matching read (the
  pending mask). A read in its own first cycle at the head is included.
- When a read in the pending mask is granted, its bit leaves the pending mask
  and the tracker entry that it takes joins the entry mask, at the same clock
  edge. When a tracker entry in the entry mask is freed, its bit clears.
- The write is eligible for its AW arbiter when both masks are empty.
- In the first cycle in which a read is at the head of its AR buffer, it
  records the AW buffer heads of its slave that hold a matching write that is
  not in its own first cycle (the write mask). The read is eligible for its AR
  arbiter when that mask is empty. A bit clears when that write is granted.

The masks that a head records in its first cycle already include the
events of the clock edge that starts that cycle. A matching read whose grant
is registered at that edge enters the entry mask with the entry that it
takes, an entry freed at that edge is not recorded, and a write whose grant
is registered at that edge is not recorded in a read's write mask. In its
first cycle a head is eligible by the masks that it records in that cycle,
so a head can be granted in its first cycle. Loading the masks as plain
registers and applying the events of that edge only from the next cycle
deadlocks or loses a read, as the grant model shows.

The RTL forms these masks one cycle early. In the cycle before a head loads,
its buffer offers the entry that will load, and the masks are formed from
that entry against the heads and tracker entries as they will stand after the
edge: a head that loads at the same edge is compared as its offered entry, a
read granted at that edge is taken as the tracker entry that it takes, and an
entry freed at that edge is left out. The mask registers therefore hold, in a
head's first cycle, the masks that the rules above record in that cycle, and
the grant cycle starts from them with no compare ahead of the arbiters.

A write therefore waits for every matching read that reached a head before it,
or with it, until that read's last beat has returned. A read waits for every
matching write that reached a head before it, until that write is granted.
Later requests never hold an earlier one, so a stream of polling reads cannot
hold a write off, and the two wait relations cannot form a cycle.

A read that reaches its head after a matching write is ordered only against
that write's grant. The AR and AW output queues are separate, so the read
returns the old or the new data of the line, and the block relies on the bank
not to interleave the beats of a read and a write of one line. Aliases are
protected only when every window that reaches a line shares one nonzero
group.

Request pipeline
----------------

The latency from the master handshake to VALID at the slave port is six core
cycles with no contention. Cycle 0 is the cycle of the master handshake.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work, ending in a register
   * - 0
     - partition, master edge
     - the SRAM captures ``addr[31:24]`` from the port; the port slice
       captures the request
   * - 1
     - partition
     - SRAM data, translation, checks and slave decode; bypass into the
       request register at the crossbar edge, or into the queue
   * - 2
     - spine
     - transport into the master's request buffer at the spine centre; wait
       masks of the entry that loads into the head
   * - 3
     - spine centre
     - eligibility from the mask registers and round-robin grant for each
       slave; grant register; tracker update; buffer pop into the master's
       issue register
   * - 4
     - spine centre
     - payload multiplexer by registered grant; crossbar output register
   * - 5
     - spine to east edge
     - transport into the slave port's output queue; VALID at the port in
       cycle 6

Credit loops
^^^^^^^^^^^^

Every signal between a partition and the top leaves a flip-flop and enters a
flip-flop, and every long wire has a cycle of its own. Flow control across
those cycles uses credits. A credit spent when a register is loaded returns
four cycles later: one cycle to the buffer, one to pop, one to carry the
credit back, and one for the sender's credit register. Four entries are
therefore the least that sustain one transfer a cycle, and the request
buffers, W buffers and slave port queues have four. The AR and AW queues of a
slave port sit behind the issue and crossbar output registers, so their loop
is five cycles and one slave port takes at most four requests in five cycles
(0.8 a cycle). No target needs more: a 256-byte burst is 32 beats, and the
single-master run sends a quarter of a request a cycle to each slave.

Partition ``xbar_master``
-------------------------

Data flows from the master edge to the crossbar edge.

Port slices
^^^^^^^^^^^

AW, W and AR are captured in input registers, and R and B are driven from
output registers. Every ready is driven from a flip-flop. ``mst_arready`` is
high only when the request that it accepts is sure to find room in the request
register or the queue in the next cycle, and likewise for ``mst_awready``.

Window lookup
^^^^^^^^^^^^^

Each partition has two ``fakeram7_256x32`` SRAMs behind the wrapper
``xbar_table_sram``: ``u_rd_table`` for reads and ``u_wr_table`` for writes.
The SRAM address comes straight from ``mst_araddr[31:24]`` (or
``mst_awaddr[31:24]``), and the SRAM is enabled in every cycle in which
``mst_arvalid`` (or ``mst_awvalid``) is high, accepted or not. In cycle 1 the
entry is on the SRAM output, and the translation, the checks and the slave
decode are computed from it and from the request in the port slice.

Table access
^^^^^^^^^^^^

The top's configuration logic sends table accesses to a partition on the
``tbl_`` port, in the core domain. A write takes both SRAMs, and a read takes
the write-channel SRAM, in a cycle in which the partition holds both
``mst_arready`` and ``mst_awready`` low, so that no request needs an SRAM in
that cycle. The partition answers every access with one ``tbl_done`` pulse,
and ``tbl_rdata`` holds the read word in that cycle. ``tbl_enable`` is the
master's enable bit, registered once in the partition.

A ``tbl_valid`` pulse in cycle T holds both readys low in cycle T+2, the SRAM
access cycle, and ``tbl_done`` follows in cycle T+4. The partition takes one
access at a time, so the next ``tbl_valid`` must wait for ``tbl_done``.
``tbl_rdata`` is not defined after a write.

Queues
^^^^^^

The read and write request queues each hold ``QUEUE_DEPTH`` translated
requests, with their check result: a head register and ``QUEUE_DEPTH - 1``
storage entries. The port slice and the request register come in addition.
When a queue is empty and the request register is free, a new request goes
straight into the request register. The ordering rules are applied at the
queue head. ``mst_arready`` and ``mst_awready`` count the request in the port
slice and one being accepted as already queued, and ignore departures in the
same cycle.

Request registers
^^^^^^^^^^^^^^^^^

The AR and AW request registers drive ``xb_ar_*`` and ``xb_aw_*``. A valid
request is held for exactly one cycle, and the partition sends one only when
it holds a credit. Each partition starts with ``REQUEST_BUFFER_DEPTH``
credits per channel, and each ``xb_ar_credit`` or ``xb_aw_credit`` pulse
returns one.

Write data
^^^^^^^^^^

The write data buffer holds ``DATA_BUFFER_BEATS`` beats of data, strobe and
last. Beats are forwarded on ``xb_w_*`` only once the AW that they belong to
has been checked and will be sent. Such beats may leave before their AW has
left the queue, so the top holds W beats that arrive ahead of their AW. The
beats of a write that completes locally are dropped up to ``wlast``, and its
B is sent once its last beat is dropped and it has reached the error unit. A
send-or-drop record of ``QUEUE_DEPTH + REQUEST_BUFFER_DEPTH + W_ORDER_DEPTH +
1`` entries follows the AWs, and ``mst_awready`` falls when it is nearly full.
The partition starts with ``W_BUFFER_DEPTH`` W credits.

Read data
^^^^^^^^^

The read data buffer holds ``DATA_BUFFER_BEATS`` beats of data, ID, response
and last from ``xb_r_*``. Each slot that it frees returns a credit on
``xb_r_credit``, and the top starts with ``DATA_BUFFER_BEATS`` R credits for
the partition. B responses use ``xb_b_*`` and ``xb_b_credit`` in the same way,
with a B buffer of ``DATA_BUFFER_BEATS`` entries.

Ordering and error unit
^^^^^^^^^^^^^^^^^^^^^^^

For each read ID and each write ID the unit keeps the count, the destination
and the tracked flag of the outstanding transactions, and applies the ordering
rules. It also generates the local error responses, in the order of their ID.

An ID's count is lower from the second cycle after its last R beat or its B
is handshaken at the master port, so that ``mst_rready`` and ``mst_bready`` go
only into flip-flops. A request that waits for that count is on
``xb_ar_valid`` or ``xb_aw_valid`` in the third cycle after that handshake at
the earliest. Local
errors never take the bypass. They leave from the queue head, one at a time
on each channel, and a local read is never tracked. Local R beats and slave R
beats of other IDs alternate beat by beat while both wait in the partition,
and so do local and slave B responses.

Top ``basanite_xbar``
---------------------

Clock and test control
^^^^^^^^^^^^^^^^^^^^^^

The core clock tree starts at a clock multiplexer wrapper that selects
``scan_clk`` when ``test_mode`` is 1 and ``clk`` otherwise. ``cfg_clk`` is
the output of an ``ICGx1`` clock gate, behind the wrapper ``xbar_clock_gate``,
whose enable is ``cfgclk_en`` and whose test enable is ``scan_en``. Each reset
input is registered at the top before use, and again in each partition.

Configuration slave
^^^^^^^^^^^^^^^^^^^

The AXI4-Lite slave runs on ``cfg_clk``. It holds the control and status
registers and sends table accesses to the partitions through a sequencer in
the core domain. The two domains are synchronous, and the paths between them
are timed.

The slave holds one AW, one W and one AR, and runs one access at a time. A
write counts as waiting once both its AW and its W are held, and only then
does a waiting write go ahead of a waiting read. A write to ``STATUS``
answers OKAY and changes nothing. The slave hands a table access to the
sequencer as a level request, and the sequencer's states are seen as levels
in the configuration domain, so no single-cycle pulse crosses between the
clocks. The sequencer leaves reset in an abort state and stays there until
the request falls, so a table access during a core reset, or cut by one,
answers SLVERR. After a configuration reset drops an access, the next table
access waits until the dropped one has finished in the core domain.
``tbl_index``, ``tbl_write`` and ``tbl_wdata`` come from ``cfg_clk``
registers held for the whole access, ``tbl_enable`` comes straight from
``CTRL``, and ``tbl_valid`` is a one-hot pulse in the core domain.

Request buffers, arbiters and trackers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each master has an AR and an AW request buffer of ``REQUEST_BUFFER_DEPTH``
entries at the spine centre. For each slave, one AR and one AW round-robin
arbiter choose among the buffer heads that target that slave and are
eligible. An AR head is eligible when its write mask is empty, its slave's AR
output queue has a credit, and, when tracked, its slave's tracker has a free
entry. An AW head is eligible when its entry and pending masks are empty, its
slave's AW output queue has a credit, and the W order queues of its slave and
of its master have room. The grant is registered, the head moves into the
master's issue register, and a credit goes back to the partition. In the next
cycle each slave's payload multiplexer selects the granted master's issue
register into the crossbar output register.

Write data crossbar
^^^^^^^^^^^^^^^^^^^

Each master has a W buffer of ``W_BUFFER_DEPTH`` beats at the spine centre,
fed by credits. Each AW grant appends the master to its slave's order queue
and the slave to its master's route queue. A slave takes a beat from master m
when m heads the slave's order queue and the slave heads m's route queue. Both
entries leave their queues with the beat that carries ``wlast``.

Response crossbar
^^^^^^^^^^^^^^^^^

Each slave port captures R and B beats in a two-entry skid buffer, whose
ready is a flip-flop that is high while the second entry is free. At the east
end, each master has an R and a B round-robin arbiter over the four slaves,
which forwards a beat into its output register when that master has a credit.
Each counter starts at ``DATA_BUFFER_BEATS``, and the partition's credit
pulses are registered at the east end. The beat then crosses the spine into a
register beside the master's partition and enters the partition's input
register, so a beat accepted at a slave port in cycle E reaches the partition
in cycle E+3. When a last R beat is accepted at a slave port, the tracker of
that slave is told its ID in the next cycle.

Slave port slices
^^^^^^^^^^^^^^^^^

The AR, AW and W outputs of each slave port come from queues of
``SLICE_DEPTH`` entries whose head is a register. Each queue returns a credit
to the spine centre when an entry leaves. R and B inputs enter registers, and
``rready`` and ``bready`` are driven from flip-flops.

Clocks and test
---------------

Clock tree
^^^^^^^^^^

The block has one clock tree. Its root is the output of the clock multiplexer
at the west end of the spine, which passes ``clk`` in ``func`` and
``scan_clk`` in ``shift``. A trunk runs from the root east along the middle of
the spine, with a tap for each partition column. Each partition's ``clk`` pin
sits at the middle of its spine edge and is balanced to its tap. A column
buffer beside each tap drives the tap and the column's two partition clock
drivers, so that no trunk wire runs as one star to several columns. The trunk's
buffers are placed by script beside the central hot spot, not on it, and
moving one must not cost skew or hold margin. With the centre band at 40%, no
20 um bin of the spine has 55% of its area in cells, so no bin counts as the
hot spot.

The partition's tree must have an insertion delay, the mean arrival at the
registers, of at most 300 ps at the slow corner. At the top, the trunk up to
the partitions' clock pins must take at most 300 ps, so the top's registers,
which are balanced to the partitions' registers, may arrive up to 300 ps after
the partition's own insertion delay. The 5% derate on each side of a
path applies to the part of the tree that launch and capture do not share, so
300 ps of insertion can cost up to 30 ps, as much as the setup uncertainty.
Every register must be clocked within 50 ps of that mean, 5% of the period,
which is the window that sign-off allows at port registers. At the top, each
partition's clock pin is tapped earlier than the top's registers by the
partition's own insertion delay, so that the registers on both sides of a
partition boundary are clocked together.

``cfg_clk`` is the output of the configuration clock gate, enabled by
``cfgclk_en``. The tree stage swaps it, like every clock gate of the top, to
the tree's ``ICGx2`` in SLVT, and places it beside the driver of its enable,
at the west end near the ``cfgclk_en`` pin, so that the enable's wire is
short. The gate's registers, the configuration slave's among them, stand from
the west end to every partition, since each enable bit's register sits at its
partition. After the tree is built, every clock wire below the gate that runs
more than 60 um, the gate's own output among them, is repeated by ``BUFx12``
buffers, with the first repeater beside a clock gate. The tree is balanced through the gate to the
core registers, because the paths between the two domains are timed at
shared edges. The tree stage pads the gate's clock input as it pads each
column's tap, and pads the gate's own gated branches to the later of their
mean and its free registers, which all hang below the repeater beside the
gate. The global-route stage pads the gate by as much as its balance moves
the core registers.

As built, the trees measure as below. The partition's figures are sign-off's
on its extracted layout. The top's come from a session with the slow corner
alone on its final database of ``99935bd``, with the extracted parasitics
(``runs/top_routed_clock.rst``). On that layout the global-route stage did
not yet balance the configuration clock's gate, whose registers therefore
came about 100 ps early.

.. list-table::
   :header-rows: 1

   * - Quantity at SS
     - Target
     - Measured
     - Run
   * - partition insertion, mean arrival at its registers
     - at most 300 ps
     - 258.3 ps, every register within 30.4 ps of the mean
     - ``runs/partition_closing.rst``, ``181f12e``
   * - top trunk to the partition clock pins
     - at most 300 ps
     - 373.6 to 392.5 ps (over)
     - ``runs/top_routed_clock.rst``, ``99935bd``
   * - top registers, mean arrival
     - at most 558 ps (the pins' 300 ps and the partition's insertion)
     - 630.8 ps (over); 16,871 of 17,006 flip-flops between 600 and 681 ps,
       the 134 configuration-domain registers from 526.4 ps
     - the same run
   * - each partition pin plus the partition's insertion, against the
       register mean
     - within 50 ps
     - 1 to 20 ps after the mean
     - the same run
   * - clock slew at TT, every clock pin
     - at most 60 ps
     - 181.7 ps at 36 of 17,038 clock pins, worst at the chains' entry
       lockup latches (over)
     - top sign-off in ``make signoff``, ``99935bd``

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``clk``
     - port ``clk``, through the multiplexer while ``test_mode`` is 0
     - 1000 ps
     - every register except the configuration registers
   * - ``cfg_clk``
     - output of the configuration clock gate
     - 2000 ps, high for 500 ps
     - configuration slave and its registers
   * - ``scan_clk``
     - port ``scan_clk``, through the multiplexer while ``test_mode`` is 1
     - 10000 ps
     - every register, in ``shift`` only

The gate passes one ``clk`` pulse in two, so ``cfg_clk`` is high for 500 ps
only. The SDC defines it on the gate's output as a clock generated from ``clk``
with edges 1, 2 and 5, not as a divide-by-two, so that pulse-width checks see
the real 500 ps high phase.

Every ``cfg_clk`` rising edge is also a ``clk`` rising edge. Paths between
the two domains are therefore synchronous, and the timer checks them with one
core period in either direction. No path in the block needs a false path, a
multicycle path or a clock group, because ``scan_clk`` never exists in the
same mode as the other two clocks.

Scan
^^^^

Every flip-flop is a scan flip-flop. ASAP7 has no scan flip-flop with an
asynchronous reset, which is one reason that both resets are synchronous.
Chains are stitched by placement, and at each level their lengths stay within
10% of each other.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Contents
   * - ``xbar_master``
     - 2
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - the partition's own flip-flops
   * - ``basanite_xbar``
     - 16
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain 2m + j: top registers, then chain j of ``u_master<m>``, then
       top registers again

A lockup latch (``DLLx1``, transparent while its clock is low) sits on each
top chain where it enters a partition and where it leaves it. Both latches
stand beside the partition's scan pins and hang on the partition's clock net,
so the tree clocks them with the free registers of that column. Skew between
the top's tree and a partition's tree then cannot cause a hold failure while
shifting, because each latch holds its data through the high phase. An entry
latch on the net of the register before it, as first built, stretched that
register's clock gate tree to the partition pin, and its clock slew reached
232 ps at SS after the tree. The first and
last register of every top chain are ``clk`` registers that stand near the
scan pins on the west edge, because ``scan_in`` and ``scan_out`` are also
timed in ``func``. Each port reaches its chain through a buffer. A chain's
``cfg_clk`` registers come together just before its partition, so the link
into the entry latch is the only place where the chain leaves that clock. ``cfg_clk`` reaches its registers earlier than ``clk``, and direct
links from ``cfg_clk`` to ``clk`` registers missed hold at FF on the first
layout. Within a chain the top's registers are taken clock gate by clock
gate, so that most links join registers of one gate's tree. Linked by
location alone, neighbours behind different gates came up to 111 ps apart
at FF, and their links took two thirds of the tree stage's hold cells.

Every clock gate in the block is an ``ICGx1`` behind the wrapper
``xbar_clock_gate``, with ``scan_en`` on its test enable. Every gate therefore
passes the clock while the chains shift.

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Ports timed against
   * - ``func``
     - ``clk``, ``cfg_clk``
     - 0, by case analysis
     - 0, by case analysis
     - ``clk``, or ``cfg_clk`` for the configuration port and ``cfg_rst_n``
   * - ``shift``
     - ``scan_clk``
     - 1, by case analysis
     - free
     - ``scan_clk``

Holding ``scan_en`` at 0 in ``func`` keeps the scan enable network, which
reaches every register, out of 1 GHz timing. In ``shift`` it is left free
rather than held at 1, for two reasons. The timer passes no edge through a
clock gate whose enable is held at 1, and a free ``scan_en`` also covers the
capture cycle at ``scan_clk`` speed. In ``shift`` the partition's ``clk`` port
carries ``scan_clk``, and the partition's SDC names that clock ``scan_clk``.

Resets
------

Both resets are synchronous and active low.

Core reset (``rst_n``)
  Empties every queue, buffer, tracker and slice and drops every transaction
  in flight. Window tables keep their contents. It is asserted together with
  the cores' and the bank controllers' resets. The reset passes the top's
  reset register, then the partition's, before the ready flip-flops. From the
  third ``clk`` edge that samples ``rst_n`` low to the third edge that samples
  it high, every ``ready`` and every ``valid`` that the block drives at a
  master port is 0, so no master port accepts a transfer. At the slave ports
  the same holds from the second edge that samples ``rst_n`` low to the second
  that samples it high, so no slave port accepts an R or B beat. A transfer
  handshaken after ``rst_n`` falls, up to and including the edge at which its
  port falls quiet, is dropped with the rest. ``rst_n`` must be held low for
  at least three rising edges of ``clk``, because the master ports fall quiet
  only at the third edge. After a shorter reset a master can still be offered
  an R or B beat from before it, and after a single edge the top, which leaves
  reset first, also takes the requests, W beats and credits that the
  partitions sent at their last edge before their own reset.

Configuration reset (``cfg_rst_n``)
  Returns the configuration registers to their reset values and drops a
  configuration access in flight. The window tables keep their contents. The
  reset passes one register at the top before the configuration slave.
  Counting the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low as edge
  1, every ``ready`` and every ``valid`` of the configuration port is 0 from
  edge 2 to the second edge that samples ``cfg_rst_n`` high, so the port
  accepts nothing. A transfer handshaken after ``cfg_rst_n`` falls, up to and
  including edge 2, is dropped with the access in flight. The enable bits
  return to 0 at edge 2. A request handshaken at a master port at or before
  that edge sees its enable bit as it was, and one handshaken after it
  completes with DECERR until software enables the masters again. Requests
  already past the lookup finish normally.

The configuration port answers a table access with SLVERR while the core
domain is in reset, and a table access that a core reset interrupts completes
with SLVERR. The SRAMs power up with random contents, so software must write
every window of a master, unused ones as invalid, before it first sets that
master's enable bit.

Size
----

The plan is about 22,000 cells for each partition and 94,000 for the top's
own logic. The requirements' first estimate of 20,000 for the top left out
the request buffers and the alias compares, so the top's plan is now its
synthesis at the RTL freeze. The measured counts below come from the flow's
synthesis (``flow/lib/synth.tcl``, LVT and RVT mapping with clock gating, no
scan), runs ``runs/queue_depth.rst``, ``runs/grant_masks.rst`` (commit
``4d7b72e``) and ``runs/alias_compare.rst``.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized cells
     - Flip-flops
     - Macros
   * - ``xbar_master``, each of 8, ``QUEUE_DEPTH`` 24
     - 22,000
     - 20,030
     - 7,067
     - two ``fakeram7_256x32``
   * - ``basanite_xbar``, its own logic, at the RTL freeze
     - 94,000
     - 93,965
     - 17,518
     - none
   * - ``basanite_xbar``, alias compare on the window offset
     - 94,000
     - 79,290
     - 17,006
     - none

``QUEUE_DEPTH`` is set to 24, the largest value that the architecture
accepts, because it brings the partition nearest its estimate (17,721 cells
at the former default of 16). The top's flip-flops follow from the buffers
that the throughput and the credit loops need (table below), and the load
enables and the alias compares around them (8 AW heads against the trackers
and 8 AR heads) make up most of the rest. Forming the wait masks in the
cycle before a head loads added 12,633 of these cells. Comparing only the
window offset (14 of the 30 line bits, see Alias tracking) removed 14,675,
and 512 flip-flops of the trackers, so the top now synthesizes 16% below its
plan. The specification's
limit for the top is 188,000 cells, twice the plan, and sign-off accepts a
synthesized count of up to 1.5 times the limit, so the count at the freeze is
well within it. The spine is sized by its wires (see Floorplan) and holds
this logic at about 60% utilization, so the outline does not move.

Both outlines are also goals on the die area: at most 166,200 um2 for the
top and at most 10,260 um2 for the partition. The measured outlines (see
Floorplan) are 576.288 x 288.360 um, or 166,180 um2, and 130.032 x 78.840 um,
or 10,252 um2, which leaves 20 um2 and 8 um2 of room.

.. list-table:: Flip-flops by unit, estimated from the parameters
   :header-rows: 1

   * - Level
     - Unit
     - Flip-flops
   * - partition
     - read and write queues (2 x 24 entries of 75 bits)
     - 3,600
   * - partition
     - write, read and B buffers
     - 2,400
   * - partition
     - port slices
     - 260
   * - partition
     - request, W, R and B registers at the spine edge
     - 300
   * - partition
     - ordering and error unit (32 IDs)
     - 310
   * - partition
     - table port, credits and pointers
     - 150
   * - top
     - request buffers and issue registers (8 x 2 x 5 entries of 72 bits)
     - 5,800
   * - top
     - alias trackers and wait masks
     - 2,000
   * - top
     - W buffers, W order and route queues
     - 2,600
   * - top
     - crossbar output registers and slave port queues
     - 4,000
   * - top
     - R and B registers at the slave ports and beside the partitions
     - 950
   * - top
     - configuration slave, grants, credits and pointers
     - 500

Floorplan
---------

The die is a rectangle of about 2:1, wider than tall. Four partitions form a
north row (masters 0 to 3, west to east) and four form a south row (masters 4
to 7, west to east), and the spine runs east to west between the rows. The
partition is hardened once with its master edge to the north. It is placed as
it is in the north row and mirrored about the x axis (orientation ``MX``) in
the south row, so there its master edge faces the die's south edge and its
pins keep their west-to-east order.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - die, north
     - ``mst0_`` to ``mst3_``, each over its own partition
   * - die, south
     - ``mst4_`` to ``mst7_``, each under its own partition
   * - die, east
     - ``slv0_`` to ``slv3_``, north to south, across the end of the spine
   * - die, west
     - ``cfg_``, ``clk``, ``rst_n``, ``cfg_rst_n``, ``cfgclk_en``,
       ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
   * - partition, master edge
     - ``mst_`` ports, AR and R over the west half and AW, W and B over the
       east half
   * - partition, spine edge
     - ``xb_``, ``tbl_``, ``clk`` (at the middle), ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``

Inside a partition
^^^^^^^^^^^^^^^^^^

Data flows from the master edge to the spine edge. The read path fills the
west half and the write path the east half. ``u_rd_table`` stands in the
north-west corner of the core and ``u_wr_table`` in the north-east corner,
each flush with its side edge and with the master edge. The kit's SRAM has all
its pins on its west side, so ``u_wr_table`` is placed ``R0`` and
``u_rd_table`` is mirrored about the y axis (``MY``), and both face their pins
inward. The SRAM is 42 um tall, which leaves 38 um below it for the queues
and for the request and response registers that line the spine edge. Each SRAM
has a keep-out of 2 um (a first estimate). Keep space for about five hold
buffers per SRAM input beside its pins, because the SRAM needs 50 ps of hold
at every corner.

Spine
^^^^^

The spine holds the top's logic in bands along its length, and a thin strip
along each partition's spine edge. The plan follows the request pipeline's
cycle budgets (see Latency budget).

- Cycle 2 is the longest wire that ends in logic. It carries each
  partition's request into its buffer and through the compares of the
  offered entry with every head of the other kind and every tracker entry.
  The compares need all heads and trackers, so they share one band with
  them, and the compares stand at the die's north-south mid-line. The
  requests of partitions 0 and 4 then cross as much spine as those of
  partitions 3 and 7. The placer puts the compares west of their band's
  centre, so the band is centred 30 um east of the mid-line: centred on it,
  the alias masks stood at x = 238 to 281 um and the requests of partitions
  3 and 7 missed by up to 92 ps after the tree; 30 um east, they stand at
  x = 287 to 309 um (``runs/top_congestion.rst``).
- Cycles 3 and 4 stay inside the centre band, because the grant and the
  payload multiplexers read only the heads, masks, trackers and issue
  registers.
- Cycle 5 carries no logic, so the slave port queues and slices can stand at
  the east end, beside their pins, up to 160 um from the band.
- The R and B return crosses the spine in one cycle from the arbiters at the
  east end into a register beside its partition, so that register stands in
  the strip along its partition's spine edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Place
     - Contents
     - Target density
   * - west end
     - 20 um from the core's west edge
     - clock multiplexer, configuration clock gate, and the registers that
       sample or drive the configuration port
     - as placed, under 5%
   * - centre
     - centred 30 um east of the mid-line, as long as its cells need at the
       target density (226 um, from x = 205 to 431 um)
     - request buffers and their heads, offered-entry compares and wait
       masks, trackers, arbiters and grants, issue registers, payload
       multiplexers and crossbar output registers, W buffers with their read
       multiplexers and the slaves' W multiplexers, W order and route queues, the configuration slave and table sequencer, and the
       table port registers, which reach every partition
     - 40%
   * - east end
     - from the centre band to the core's east edge
     - slave port queues and slices, slave port registers, R and B input
       registers and R and B arbiters
     - as placed, about 22%
   * - return strips
     - 4.32 um high along each partition's spine edge, over its column
     - that master's R and B registers and the credits into its partition
     - as placed, about 7%

The centre band's density leaves room for the compares' wires and for the
repair and clock tree buffers, which took the trial build of the changed
masks from 93,965 cells after synthesis to 124,601 after the tree. On the first layout the placer
packed the same logic between x = 280 and 560 um at 57 to 63%, and global
routing did not converge (``runs/grant_masks.rst``). The spine between the
west end and the centre band holds no planned cells. It carries the western
partitions' buses, and the repair may place buffers there.

At 50% the band's cells came to about 13 signal pins per square micron, and
its two ends overflowed in global routing with short nets of the band itself.
At 40% the west end was clear; at 35% the overflow fell little further while
the placed TNS doubled (``runs/top_congestion.rst``).

The inputs that several partitions share, such as the table port's write
data and index, are fed from inside the spine: each partition column has one
buffer in the spine that drives the column's pins through one vertical wire,
and each net's buffers stand at a height of their own. Fed along the
partitions' spine edges, where their pins stand in a row, those nets made half
of the placed top's overflow, in gcells that the partitions' outlines leave
nearly without tracks (``runs/top_congestion.rst``).

``flow/basanite_xbar/placement_plan.tcl`` puts the plan into global
placement. A register joins its band by its place in the hierarchy, and a
register outside the named units joins the units of the registers that it
feeds within four gates. One that feeds only a partition is that master's
return register. A gate joins the band of the nearest register that it
feeds, except that the gates between a W buffer's registers and the next
registers, its read multiplexers and the slaves' W multiplexers, stay with the
buffer in the centre band. Joined to the slave port queues that they feed,
they stood at the east end, and every beat of every W buffer crossed the
centre band's east edge, about 2,000 wires more than the table above counts.
That edge then held nearly all the overflow left after the tree, and the
router's extra rounds took about 700 of its short nets 500 to 700 um around
it (``runs/top_congestion.rst``). Each band is a region of its own during
global placement, filled to its own utilization, and the regions are dropped
afterwards, so that later buffers and moves are free.

The partitions' reset and scan enable come from trees of thousands of loads.
The scan stage moves their partition pins onto the tree's root net and gives
them a branch of their own there, fed by column as the other shared inputs
are. Left at the tree's leaves, the core reset reached partition 3 through 20
stages that ran east, back west and east again, and missed by 140 ps after
the tree.

Main sizes
^^^^^^^^^^

The figures below are first estimates. After the first synthesis, replace
the partition's cell area and solve again. After the first global route,
replace the usable share of tracks with the measured one.

.. list-table:: Inputs
   :header-rows: 1

   * - Input
     - Value
     - Source
   * - partition cell area after repair, taps included
     - 4,800 um2
     - 22,000 cells (Size)
   * - SRAM area
     - 702 um2
     - two macros of 8.36 x 42.0 um
   * - utilization (cells, taps and macros over the core)
     - 53%
     - the specification's limit
   * - channel between partitions, c
     - 12 um
     - the specification's widest plain channel
   * - band between a partition and the die edge, e
     - 10 um
     - room for the master ports' input and output buffers
   * - signal bits at the spine's busiest point
     - 2,372
     - table below
   * - tracks per um of spine width, half of M2, M4 and M6
     - 29.2
     - M2 with 6 signal tracks per 270 nm row (22.2 per um), M4 at 48 nm
       (20.8), M6 at 64 nm (15.6)

The busiest point is just east of the centre band, where the eastern
partitions' requests arrive from the east while the centre's outputs leave
for the slaves.

.. list-table:: Signal bits just east of the centre
   :header-rows: 1

   * - Signals
     - Bits
   * - AR and AW requests and credits of masters 2, 3, 6 and 7
     - 592
   * - W beats and credits of masters 2, 3, 6 and 7
     - 300
   * - AR, AW and W to the four slave port queues, their credits and the
       tracker frees
     - 852
   * - R and B returns and credits of masters 0, 1, 4 and 5
     - 324
   * - table ports of masters 2, 3, 6 and 7
     - 304
   * - total
     - 2,372

A partition core needs (4,800 + 702) / 0.53 = 10,380 um2, about 10,400 um2.
The spine's wires need 2,372 / 29.2 = 81 um of width.

With pw and ph for the partition's width and height and s for the spine's
width, the die's width W and height H are

.. code-block:: text

   W = 4 pw + 3 c + 2 e
   H = 2 ph + s + 2 e
   W = 2 H,  so  pw - ph = (2 s + 2 e - 3 c) / 4

The spine is made 110 um wide, 29 um more than its wires need. The extra
width is for the centre band, where the top's cells, the repeaters of every
long bus and the supply drops from M7 take tracks from the buses, and where
the straps that clear the hot spot compete with the crossbar (see Power). With
s = 110 um, pw - ph = 51 um, and pw ph = 10,400 um2 gives the sizes below.

.. list-table:: Results
   :header-rows: 1

   * - Size
     - Value
   * - partition, pw x ph
     - 130 x 80 um
   * - spine width, s
     - 110 um
   * - die, W x H
     - 576 x 290 um (about 580 x 290 um, ratio 1.99)

The 292 pins of each slave port, 1,168 in all, need 64 um of the east edge at
half the tracks of M4 and M6, so they fit across the end of the spine.

After the first synthesis the partition has 3,800 um2 of cells with scan
flip-flops. The flow sizes its core for 53% with a 12% allowance for repair
and the clock tree (``flow/xbar_master/floorplan.tcl``), and snaps it to rows
and to the SRAM pins' track grid. The measured outlines are below (run
``runs/partition_place.rst`` and ``runs/top_place.rst``).

.. list-table:: Measured outlines
   :header-rows: 1

   * - Size
     - Value
   * - partition die, pw x ph
     - 130.032 x 78.840 um
   * - partition core
     - 127.872 x 76.680 um, 46.7% used after placement
   * - channel between partitions
     - 11.7 um
   * - die, W x H
     - 576.288 x 288.360 um (ratio 2.00)

Power
-----

VDD and VSS bumps alternate in a checkerboard on a 50 um grid over the whole
die. On the 576.288 x 288.360 um die that is 12 columns by 6 rows, 36 bumps of
each net, each a 16 um pad. ``flow/basanite_xbar/bumps.tcl`` writes the map
as sign-off's power sources, with the points where each pad covers its own
net's straps (1,080 for each net).

.. list-table:: Supply grid
   :header-rows: 1

   * - Level
     - Layers
     - Role
   * - top
     - M9 straps of 1.5 um every 5 um for each net, aligned to the bumps so
       that each pad covers three straps of its own net
     - spread the bump current
   * - top
     - M8 straps of 1.5 um every 5 um for each net, crossing M9
     - cross the partitions' M7 pins and feed them
   * - top
     - M7 straps in the spine, M1 and M2 rails in the spine's rows
     - feed the top's own cells
   * - partition
     - M1 and M2 rails, M5 and M6 straps, M7 straps as its supply pins
     - feed the partition's cells from its pins

A partition routes its signals on M1 to M6 and the top on M1 to M7, below
the supply straps. The strap pitches are set from the first IR map. At the
spine's centre, where switching density peaks, straps are added only where
that map needs them, because every strap there takes tracks from the
crossbar.

IR drop
^^^^^^^

The specification's limit is a static drop of 3% per rail at 1.25 times the
power of the workload run. Static drop is linear in current, so sign-off
measures it at the workload's own power against 2.4%. Because the two levels'
drops add, the 2.4% is shared between them.

.. list-table::
   :header-rows: 1

   * - Path
     - Share
     - At 0.7 V (typical corner)
   * - top: bumps to partition pins and to the top's cells
     - 1.6%
     - 11.2 mV
   * - partition: its M7 pins to its cells
     - 0.8%
     - 5.6 mV
   * - total at workload power
     - 2.4%
     - 16.8 mV

As built, sign-off's static analysis gives the drops below at the workload
power. The top's figures are those of its first layout: the whole sign-off
run of the routed top at ``99935bd`` passed its ``ir`` check, but its figures
were not read out before that run's folder was lost. Scaled to 1.25 times the power, the sum of the two levels is
1.39% on VDD and 1.29% on VSS, against 3%.

.. list-table::
   :header-rows: 1

   * - Level, run
     - VDD
     - VSS
   * - ``xbar_master``, whole sign-off run at ``9875464`` (the same at
       ``181f12e``)
     - 0.182% (1.28 mV)
     - 0.194% (1.36 mV)
   * - ``basanite_xbar``, whole sign-off run at ``d0b34ea``
     - 0.93% (6.5 mV)
     - 0.84% (5.9 mV)
   * - sum, times 1.25
     - 1.39%
     - 1.29%

The top takes twice the partition's share because its current crosses the
bump spreading on M9 and M8 and the hot spot at the spine's centre, while
each partition feeds its cells from M7 pins spread over its whole area. The
top's analysis draws each partition's current at its pins with the power of
the partition's own workload run.

Each SRAM counts 1.0 mW, read in every cycle, added to its Liberty's own
clock power, which is conservative. The workload run does read every table in
every cycle (see Verification), so the 16 SRAMs add 16 mW.

Timing budgets
--------------

Corners and margins
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Corner
     - Library
     - Checks
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold
   * - fast
     - FF, 0.77 V, 0 C
     - hold, and setup

Every corner applies 5% on-chip variation, early and late, on cells and
nets. The SRAM has only a typical view (clock to output 218 ps, setup and
hold 50 ps), so it is derated by 10%, and figures that depend on it are
estimates. Every clock has an uncertainty of 30 ps for setup and 8 ps for
hold. SLVT cells may be at most 28% of the cells of each level, and LVT and
RVT are free.

Port budgets
^^^^^^^^^^^^

Budgets count from the mean clock arrival at the registers. Every port meets
a flip-flop, the SRAM's input register or, for ``cfgclk_en``, the clock
gate's latch, so no combinational path crosses either level.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Outside (input and output)
     - Inside, after setup uncertainty
   * - top
     - ``mst<i>_``, ``cfgclk_en``, ``rst_n``, and ``scan_in``, ``scan_out``
       in ``func``
     - ``clk``
     - 450 ps
     - 520 ps
   * - top
     - ``slv<k>_``
     - ``clk``
     - 650 ps
     - 320 ps
   * - top
     - ``cfg_``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1000 ps
     - 970 ps
   * - partition
     - ``mst_``
     - ``clk``
     - 480 ps
     - 490 ps
   * - partition
     - ``xb_``, ``tbl_``, ``rst_n``, and ``scan_in``, ``scan_out`` in
       ``func``
     - ``clk``
     - 700 ps
     - 270 ps
   * - both
     - every port, in ``shift``
     - ``scan_clk``
     - 4000 ps (40% of the period)
     - 5970 ps

``test_mode`` and ``scan_en`` are held by case analysis in ``func`` (see
Clocks and test). The partition's budgets are the project's own and come from
the floorplan. A master pin of the top sits in the 10 um band just outside
its partition, and the top's port buffer and that wire take about 30 ps, so
the partition's master side gets 480 ps outside. On the spine side the
partition keeps 270 ps for a clock-to-output path or an input-to-register
path at its spine edge. The top then has 700 ps for the transport, about
twice what its longest transport wire takes (see Latency budget).
A flat timing run of the top with both levels' netlists and parasitics checks
these budgets across the boundary.

The bank's ready inputs (``awready``, ``arready``, ``wready``) use their
320 ps only to reach the head register of their slave port queue and its
pointers, which stand beside the east-edge pins.

Latency budget
^^^^^^^^^^^^^^

The estimates below are for the slow corner with RVT cells and use the kit's
Liberty and the platform's wire parameters. They assume 90 ps from clock to
output of a scan flip-flop, about 30 ps per gate level, about 1 ps per um of
repeated M4 or M6 wire (a ``BUFx4`` every 60 um), 240 ps from the SRAM (218 ps
plus 10%), and 60 ps of setup and uncertainty. The cycles are those of the
request pipeline (see Request pipeline).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Longest path
     - Wire
     - Estimate
   * - 0
     - master pin to the SRAM address and to the port slice
     - up to 60 um
     - within the 520 ps inside
   * - 1
     - SRAM output, checks, ordering and bypass into the request register
     - about 60 um
     - 0.80 ns
   * - 2
     - request register to its request buffer at the centre, through the
       compares to the mask registers
     - up to 340 um
     - 0.71 ns
   * - 3
     - mask registers and round robin to the grant, tracker, issue and mask
       registers
     - inside the centre band
     - 0.60 ns
   * - 4
     - issue registers through the payload multiplexer to the output register
     - up to 100 um
     - 0.45 ns
   * - 5
     - output register to the slave port queue
     - up to 340 um
     - 0.51 ns
   * - 6
     - queue head register to the slave pin
     - a few um
     - within the 320 ps inside
   * - return
     - slave R input register through the R arbiter to the register beside
       the westmost partitions
     - up to 460 um
     - 0.80 ns

Cycle 1 carries the SRAM's delay, and its logic is kept short. The slave
decode needs no table data, because ``ext_addr[9:8]`` is ``addr[9:8]``. Only
the checks, the ordering decision and the choice between bypass and queue
wait for the SRAM.

The grant cycle (3) fits because every input is a register inside the centre
band: the buffer heads, their mask registers, the tracker entries and the
credit counts. No wire leaves the band. The path forms eligibility from the
masks (three levels), runs the round robin over eight heads (five levels),
fans the grant out to the pop, the issue register and the tracker write (four
to six levels), and selects the next masks by the pop (one level). About 15
levels come to 0.6 ns with RVT cells. The compares of each offered entry with
the eight tracker entries of its slave and with the heads and offered entries
of the other kind (34 to 38 bits, about five levels) run in cycle 2 instead.
On the first layout, with the compares in the grant cycle, that cycle took
about 23 levels and missed setup by 369 ps at SS.

The transport cycles (2 and 5) fit because they carry little logic. Each is a
repeated wire of at most 340 um between two registers, which takes about
0.34 ns. Cycle 2 adds the mask compares of the entry that the request buffer
offers, about 0.2 ns, and cycle 5 carries none, so a third to a half of the
cycle is left for skew between a partition and the top and for detours around
the hot spot.

The R and B return is the tightest estimate. It is outside the six-cycle
latency, but the R arbitration at the east end and a wire to the far end of
the spine share one cycle. This is why each master's R and B registers stand
at the east side of its column (see Floorplan).

Verification
------------

The reference model is written from this specification before the RTL. For
any stimulus it gives every response at the master ports and every request at
the slave ports. Where the interface guide leaves an order or an outcome free
(Basanite-XBAR interface guide, section Window table accesses), the model
accepts each allowed result. The top-level testbench drives the block and the
model with the same stimulus and compares every transfer. Each run prints its
progress and ends with ``BENCH PASS`` only if every check passed.

Unless a run says otherwise, the testbench's bank model accepts every AR, AW
and W beat in the cycle it is offered. It returns R beats one per cycle per
slave, the first 4 cycles after the AR handshake (the slave latency), and
returns B 4 cycles after the last W beat. It returns each ID in order. The
master drivers hold ``rready`` and ``bready`` high.

Figures
^^^^^^^

Each figure is printed by one run only, as a ``FIGURE`` line, and measured
over a window of 1,024 core cycles that starts after 256 cycles of warm-up.
Sign-off reads a figure ``name`` as ``bench_name``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured
     - Bound
   * - ``slave_read_beats_per_cycle``
     - ``workload``
     - R beats accepted at the four slave ports, over 1,024
     - at least 4.0
   * - ``slave_write_beats_per_cycle``
     - ``workload``
     - W beats accepted at the four slave ports, over 1,024
     - at least 4.0
   * - ``master_read_beats_per_cycle``
     - ``master_throughput``
     - R beats accepted at master port 0, over 1,024
     - at least 1.0
   * - ``master_write_beats_per_cycle``
     - ``master_throughput``
     - W beats accepted at master port 0, over 1,024
     - at least 1.0
   * - ``request_latency_cycles``
     - ``latency``
     - largest count of cycles from the master handshake to VALID at the
       slave port
     - at most 6
   * - ``single_id_read_beats_per_cycle``
     - ``single_id``
     - R beats accepted at master port 0, over 1,024
     - reported, the ordering limit

Runs
^^^^

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - Stimulus
     - Checks beyond the model comparison
   * - ``workload`` (``+test=workload``)
     - Power virus. All eight masters issue back-to-back 256-byte INCR reads
       and writes over consecutive lines, master m starting at line m, with
       one ID per slave. Each master visits the four slaves in turn, and the
       staggered start spreads the masters over them. Write data alternates
       between 0x5555555555555555 and 0xAAAAAAAAAAAAAAAA on every beat, and
       the bank memory holds the same pattern. The slave latency is 8, and
       each bank returns every read burst whole, in the order of the ARs.
       Every master keeps ``arvalid`` and ``awvalid`` high in every cycle, so
       every table is read every cycle.
     - every master offers an AR and an AW in every cycle of the window, the
       two slave figures, and this run is also the power workload
   * - ``master_throughput`` (``+test=master_throughput``)
     - Master 0 alone issues single-beat reads and writes, rotating over the
       four slaves with one ID per slave, at a slave latency of 24
       (``QUEUE_DEPTH``).
     - the two master figures
   * - ``latency`` (``+test=latency``)
     - Single reads and writes with no other traffic, from masters 0, 3, 4
       and 7 (the die's corners) to every slave.
     - ``request_latency_cycles``
   * - ``single_id`` (``+test=single_id``)
     - Master 0 reads consecutive lines in 256-byte bursts with one ID, so
       each burst goes to the next slave. Master 2 then streams 40 reads of
       one ID to one slave at latencies of 4, 9 and 16 cycles with ``rready``
       stalls, and sends one more read of that ID to the next slave. Each of
       the three passes uses its own ID (7, 8 and 9).
     - no two slaves ever hold outstanding bursts of that ID, the moved read
       reaches its slave only after the stream's last beat was handed to
       the master, and the figure
   * - ``alias`` (``+test=alias``)
     - the cases in the table below
     - as listed there
   * - ``errors`` (``+test=errors``)
     - Every failing check of the request checks, alone and two at a time,
       every kind of illegal burst, local errors mixed with normal
       transactions of the same ID, partial-strobe table writes, unmapped
       configuration addresses, and requests before and after the enable bit
       is set. The testbench writes
       all 256 windows of each master, unused ones invalid, before it first
       sets the master's enable bit, and then sends stray accesses to unused
       windows. Every master holds ``rready`` and ``bready`` low while it
       fills two IDs to ``ID_COUNT_MAX`` on both channels, offers four more
       of one ID to its empty queue, and then raises both for one cycle.
       Master 5 holds ``bready`` low over 24 slave writes and 4 local errors
       of another ID, then raises it one cycle in four. Master 3's queue
       fills behind a held B while its writes change ``awsize``. Master 6
       holds its W beats back behind a local error and 40 AWs.
     - the response and beat count of each error, precedence, ID order,
       nothing at any slave port for a local error, no change from a
       partial-strobe write, exactly ``ID_COUNT_MAX`` outstanding per ID
       and exactly one more after one R and one B, the first local B out
       among the first three after ``bready`` rises and the later ones
       every second B, exactly 37 AWs taken ahead of their data (queue,
       request buffer, W order and error unit), and every field at the
       slave port
   * - ``tables`` (``+test=tables``)
     - Table writes and reads through the configuration port, table writes
       to windows in use by traffic, a table read and write waiting in the
       same ``cfg_clk`` cycle, ``CTRL`` writes with each strobe, and
       ``STATUS`` reads.
     - both copies updated together, read-back from the write-channel copy,
       the old or the new entry whole for each request
   * - ``core_reset`` (``+test=core_reset``)
     - ``rst_n`` is asserted in mid-traffic on all masters, together with the
       bank model's reset. A table access is in flight when it is asserted,
       and another is issued while it is low. A request is offered in the
       first core cycle after it rises. Then eight resets of three edges
       each fall shortly after the banks have held their request channels,
       while the masters hold ``rready`` and ``bready`` low, and every master
       offers a read and a write from the first cycle after each of them.
     - no transfer accepted while in reset, SLVERR for both table accesses,
       ``STATUS`` bit 0, tables and ``CTRL`` kept, the first request served,
       each access after a short reset taken at the fourth rising edge
       with ``rst_n`` high and served, nothing from before a reset at any port,
       and no buffer overrun when the credit loops fill again
   * - ``cfg_reset`` (``+test=cfg_reset``)
     - ``cfg_rst_n`` is asserted in mid-traffic and during a configuration
       access. A configuration access is offered in the first ``cfg_clk``
       cycle after it rises, and a request in the first core cycle.
     - nothing accepted at the configuration port while in reset, ``CTRL``
       back to 0, DECERR for new requests, requests past the lookup finished
       normally, tables kept
   * - ``random`` (``+test=random +seed=1`` and ``+seed=2``)
     - All masters issue random legal and illegal bursts with random IDs
       through windows that share lines and alias groups, while table entries
       change. The bank model uses random latencies, returns different IDs
       out of order, and stalls its ready signals, and the master drivers
       stall ``rready`` and ``bready``. Master 0 holds ``bready`` low over
       40 writes to all four slaves, so that its B credits run out. In the
       one-ID streams master m reads with ID 2m + seed and writes with ID
       2m + seed + 1, so the two seeds between them stream every ID.
     - the model comparison, and that more B responses left the banks than
       the partition's B buffer holds

Note that a slave takes W beats only from the master at the head of its W
order, so it waits while that master finishes a burst to another slave. The
staggered start of the ``workload`` run keeps such waits short.

.. list-table:: Cases of the alias run
   :header-rows: 1

   * - Case
     - Stimulus
     - Check
   * - returns out of ID order
     - Master 1 sends tracked reads with IDs 1 and 2 to slave 1 and an
       untracked read with ID 1, and the bank returns ID 2 first. Master 0
       writes the first read's line through an aliasing window.
     - the write reaches the slave only after the first read's last beat
   * - polling readers
     - Masters 1 and 2 reread one line through group-3 windows as soon as
       each read ends. Master 0 writes the line through its own group-3
       window.
     - the write reaches the slave before every read issued after the
       write's handshake cycle
   * - same cycle
     - A tracked read and an aliasing write reach their buffer heads in the
       same cycle with an empty tracker.
     - the write reaches the slave after the read's last beat
   * - read after a waiting write
     - While a write waits for an earlier read, a matching read from a third
       master reaches its head.
     - the later read reaches the slave after the write
   * - read losing arbitration (``g2``)
     - In the write's first cycle at its head, a matching read at its head
       loses its slave's AR arbitration to another master's read.
     - the write reaches the slave after that read's last beat
   * - full tracker
     - Nine tracked reads to one slave, and untracked reads behind them from
       other masters.
     - the ninth waits for a free entry, and untracked reads pass
   * - no match (``no_match``)
     - Reads and writes of one master through one window, and through
       windows of group 0.
     - never held
   * - false match (``i``, also alone as ``+test=false_alias``)
     - Masters 4 to 7 keep reads and writes going on every slave, half of
       them on a few lines through group-1 windows of two bases. Meanwhile a
       write follows a held read, and a read follows a waiting write, on
       lines of one slave and group that agree in the compared bits (see
       Matching) but not in the window base, from two masters and through
       two windows of one master. Then, for each compared bit, a write and a
       read go to a line that differs from a held read's line in that bit
       alone.
     - the false-match write reaches the slave after the read's last beat,
       and the read after the write. The lines one bit apart are granted
       while the held read is out and ahead of the write that waits for it.
       The scoreboard orders every write after the reads that match it by
       the compare, and must have met false matches.
   * - model counterexamples
     - every counterexample that a Murphi model has found
     - the behaviour that the model expects

Other checks
^^^^^^^^^^^^

- ``make model`` runs the two Murphi models with rumur, outside CI. The
  message model checks the request, grant, tracker and return messages, and
  treats a message that a state does not expect as an error. The grant model
  runs the grant cycle cycle by cycle with the buffer heads, wait masks and
  trackers. Both check ownership, data, order and deadlock at the smallest
  size at which a read and a write collide on one line.
- A scan shift simulation (``make check-scan``) passes a pattern through
  every chain of a level's netlist, 2 in the partition and 16 at the top.
- A four-state simulation in Icarus (``make check-reset``) shows that no
  control output is unknown after reset.
- The RTL's assertions judge a module only after its registered reset has
  been seen low. Gate-level runs start from random and all-ones states, in
  which that reset reads high for its first cycles.
- The floorplan check in CI holds the placed design and the flow's settings
  to this specification's utilization, keep-outs, pin sides, macro
  orientation, scan chains and routing layers.
- The sign-off command runs every run above on the RTL and on the netlists,
  and measures coverage and mutants with them. Mutants count from the first
  landing whose testbench passes, and coverage from RTL freeze.
