Basanite-XBAR integration notes
===============================

Basanite-XBAR connects the eight DSP cores of one cluster to the cluster's
four shared-memory banks. It translates each core's 32-bit AXI4 address
through that core's window table into a 40-bit extended address and switches
the request to the bank that owns the 256-byte line. You receive it as the
hardened top ``basanite_xbar``, which contains eight placed copies of the
partition ``xbar_master``. The chip has two clusters and one block in each.

The ports and registers are listed in the Basanite-XBAR interface guide. The
behaviour, floorplan and budgets that these notes refer to are in the
Basanite-XBAR specification.

Instantiation
-------------

Instantiate ``basanite_xbar`` with no parameter overrides. The partition's
``QUEUE_DEPTH`` is fixed at 24 in the hardened views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Connect to
   * - ``mst0_`` to ``mst3_``
     - the AXI4 master side of the L2 controllers of cores 0 to 3, which abut
       the north edge
   * - ``mst4_`` to ``mst7_``
     - the L2 controllers of cores 4 to 7, which abut the south edge
   * - ``slv<k>_``
     - the AXI4 slave side of the controller of bank k, which holds the
       lines whose extended address has bits 9:8 equal to k
   * - ``cfg_``
     - the cluster's AXI4-Lite configuration bus, on the cluster's 500 MHz
       clock
   * - ``clk``, ``cfgclk_en``
     - the cluster's core clock and its clock controller
   * - ``rst_n``, ``cfg_rst_n``
     - the cluster's reset controller
   * - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - the chip's test controller and scan pins

Hold ``test_mode`` and ``scan_en`` at 0 in functional operation. Change
``test_mode`` only while the block is in reset, because it switches the
clock of every register.

Clocks
------

``clk`` is the 1.0 GHz core clock. The block makes its 500 MHz configuration
clock ``cfg_clk`` by gating ``clk`` with ``cfgclk_en``, and the AXI4-Lite port
runs on it. Your clock controller must drive ``cfgclk_en`` high in every core
cycle that ends on a rising edge of the cluster's 500 MHz clock, so that
``cfg_clk`` keeps the cluster's phase.

.. list-table:: ``cfgclk_en`` and ``cfg_clk``
   :header-rows: 1

   * - Core cycle
     - n
     - n + 1
     - n + 2
     - n + 3
   * - ``cfgclk_en`` during the cycle
     - 1
     - 0
     - 1
     - 0
   * - ``cfg_clk`` rising edge at the end of the cycle
     - yes
     - no
     - yes
     - no

Drive ``cfgclk_en`` from a register on ``clk``. It must never be high in two
consecutive core cycles, because the configuration logic is timed at 2000 ps.
Keep it toggling whenever ``cfg_rst_n`` is asserted, since that reset is
synchronous. The input has the master-port budget against ``clk`` (Basanite-XBAR
specification, section Timing budgets).

``scan_clk`` is the 100 MHz shift clock from a test pin, asynchronous to the
other two. The block uses it only while ``test_mode`` is 1.

Resets
------

Both resets are active low and synchronous. Drive each from a register on its
own clock, keep that clock running while it is asserted, and hold it for at
least 4 cycles of that clock. What each reset does alone is stated in the
Basanite-XBAR specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Assert together with
   * - ``rst_n``
     - ``clk``
     - the resets of the eight cores and the four bank controllers
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - nothing, it may be asserted alone

A core reset drops every transaction in flight. A core would then wait for
responses that never come, and a bank would return responses that the block
no longer expects, so the cores and banks must be reset with it. Each reset
may otherwise be asserted alone. After a core reset, wait until ``STATUS``
bit 0 reads 0 before you access a window table, because table accesses
answer SLVERR while the core domain is in reset.

Software initialization
-----------------------

The window table SRAMs power up with random contents, including random valid
and permission bits. Before you first set a master's enable bit, write all
256 of its windows, with the unused ones invalid. Otherwise a stray access
through an unwritten window could be translated with a random base.

1. Release both resets. ``CTRL`` is 0, so every request completes locally
   with DECERR.
2. Wait until ``STATUS`` bit 0 reads 0.
3. For each master, write its 256 ``WINDOW`` words with ``wstrb`` = 0xF. Write
   0 to every window that the master does not use.
4. Set the master's bit in ``CTRL``.

For example, to map master 3's window 0x20 (addresses 0x2000_0000 to
0x20FF_FFFF) to extended addresses 0x12_3400_0000 to 0x12_34FF_FFFF, readable
and writable, in alias group 3, write 0x0037_1234 to address 0x0C80.

Window tables keep their contents through either reset. After a configuration
reset alone, set the enable bits again. There is no need to rewrite the
tables. Changing a window while its master runs traffic is allowed, with the
outcome given in the Basanite-XBAR interface guide, section Window table
accesses.

Give every window through which one master can write a line that another
window reads (of the same or another master) one nonzero alias group. A
write through such a window then waits for the matching reads that reached
the crossbar before it. A line that is reached through windows of two groups, or written through a
group-0 window, is not protected. Use group 0 for memory that only one window
reaches,
because the tracker holds only eight reads per bank and a full tracker stalls
further tracked reads to that bank.

ID usage
--------

Responses of one ID return in order. The block does this without a reorder
buffer, so a request whose ID has transactions outstanding at another bank
waits until they complete (Basanite-XBAR specification, section Ordering).

- To stream across the banks at full rate, use one ID per bank, or one ID
  per outstanding line. The translation keeps ``addr[23:0]``, so the bank of
  a request is ``addr[9:8]``, and a core can choose the ID from those bits.
- Tracked reads (alias group not 0) and untracked reads of one ID also wait
  for each other. Use separate IDs for the two kinds.
- At most 31 transactions of one ID may be outstanding. Further requests of
  that ID wait.

A master port that streams with a single ID does not reach its full rate.
The specification asks one master alone for one read beat and one write beat
per cycle and names no ID condition, but a stream of 256-byte bursts over
consecutive lines with one ID has one burst in flight at a time. The
``single_id`` run of the testbench measures 0.473 beats per cycle at a slave
latency of 24 cycles, and this release does not change it. You get the full
rate by spreading IDs over the banks as described above.

Bank controller requirements
----------------------------

- Return the responses of each ID in the order in which you accepted its
  requests, for R bursts and for B. Different IDs may return in any order.
  The alias tracker relies on this to free the right entry.
- Set ``rlast`` on the last beat of every burst, and return one B for every
  AW. The tracker frees its entry when the last R beat is accepted.
- Return the 7-bit ID unchanged.
- The block drives ``rready`` and ``bready`` from flip-flops and may hold
  them low for any number of cycles when a master's read or response buffer
  is full.
- Reset the controller with the block's core reset.
- Never interleave the data of a read and a write of one line: serve each
  whole burst before the other. A read that reaches the crossbar after a
  matching write is ordered only against that write's grant, so it relies on
  this to return the old or the new line, never a mix.
- Meet the slave-port budget of 650 ps outside, which includes the route
  across the cluster (Basanite-XBAR specification, section Timing budgets).

Pin sides
---------

Masters 0 to 3 are on the north edge above their partitions and masters 4 to
7 on the south edge, slave ports 0 to 3 on the east edge from north to south,
and the configuration, clock, reset and test pins on the west edge. The
Basanite-XBAR specification, section Floorplan, gives the outline and the
pin table. Place each core's L2 controller against its master's group of
pins, because the master ports keep 520 ps inside the block and leave you
450 ps.

Hand-off views
--------------

``make views`` builds the views from a clean checkout, after sign-off. Each
level's files are under ``build/<level>/`` (for example
``build/xbar_master/xbar_master_slow.lib``).

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - GDS
     - top, with the partitions merged
     - the layout
   * - LEF
     - top and partition
     - outline, pins and obstructions
   * - Liberty
     - top and partition, one file per sign-off corner (slow and fast)
     - timing model of the ports
   * - netlist
     - top and partition
     - Verilog with scan inserted
   * - SPEF
     - top and partition
     - extracted parasitics (ASAP7 has one RC set)
   * - SDC
     - top and partition, ``func`` and ``shift``
     - the constraints used at sign-off

The top's Liberty has ``clk`` and ``scan_clk`` as its only clock pins. The
``cfg_`` and ``cfg_rst_n`` arcs refer to ``clk`` through the internal clock
gate. At the cluster level, give those paths two core cycles for setup and
one for hold, in the phase that ``cfgclk_en`` sets, as the block's own SDC
does with ``cfg_clk``.

Partition timing models
^^^^^^^^^^^^^^^^^^^^^^^

The partition's LEF and Liberty let you time the cluster with the top's
netlist and the partitions as macros. The Liberty is written by OpenSTA's
``write_timing_model`` from the signed-off partition with its parasitics, in
``func``, one corner per session. The SDC used for it leaves out the clock
port's driving cell, which the tool would otherwise add to every arc. Every
partition port meets a flip-flop or the SRAM's input register, so the model
holds only setup and hold arcs to ``clk`` and clock-to-output arcs from it,
and no combinational arcs. Its budgets are the partition rows of the table in
the Basanite-XBAR specification, section Timing budgets.
