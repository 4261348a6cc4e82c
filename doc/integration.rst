Basanite-XBAR integration notes
===============================

Basanite-XBAR connects the eight DSP cores of one cluster to the cluster's
four shared-memory banks. It translates each core's 32-bit AXI4 address
through that core's window table into a 40-bit extended address and switches
the request to the bank that owns the 256-byte line. You receive it as the
hardened top ``basanite_xbar``, which contains eight placed copies of the
partition ``xbar_master``. The chip has two clusters and one block in each.

The ports and registers, and the outcome wherever two requests meet, are
given in the Basanite-XBAR interface guide. The behaviour, floorplan and
budgets that these notes refer to are in the Basanite-XBAR specification.

The partition is signed off on its layout of commit ``181f12e``. The top is
routed to GDS with no router marker at commit ``99935bd`` and is not signed
off. Its sign-off run on that layout passed DRC, LVS, routing and IR drop, and
failed on four checks: setup and hold slack, clock slew, the electrical
limits of slew and capacitance, and the record of the run's figures. Figures
of the top below come from that routed layout. Where it has none, the figure
of the first layout, at commit ``d0b34ea``, remains and is marked as such.
This is the case for the IR drop, whose figures were not read out at
``99935bd``, and for the scan chain lengths, which that run's own checks did
not reach.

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

Port budgets
------------

Every port meets a flip-flop, the SRAM's input register or the configuration
clock gate's latch, so no combinational path crosses the block. A budget is
the time left to you outside the block. It counts from the mean clock arrival
at the block's registers, which is the insertion delay below after the
``clk`` pin, so balance your clock tree to that arrival or take the
difference out of the budget. The block's constraints also give each port a
minimum delay of 0, so your path must take at least 0 ps from that mean
arrival for hold. The figures come from the top's functional and shift
constraints (Basanite-XBAR timing constraints, section Top).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Inside, after 30 ps uncertainty
   * - ``mst<i>_``
     - ``clk``
     - 450 ps
     - 520 ps
   * - ``slv<k>_``
     - ``clk``
     - 650 ps
     - 320 ps
   * - ``cfg_``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1000 ps
     - 970 ps
   * - ``cfgclk_en``, ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450 ps
     - 520 ps
   * - every port but ``clk``, ``scan_clk`` and ``test_mode``, in ``shift``
     - ``scan_clk``
     - 4000 ps
     - 5970 ps

``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func``, so
they have no budget there. The constraints drive the inputs from a
``BUFx2_ASAP7_75t_R`` and load the outputs with 5 fF, so your drivers must be
no weaker and your loads no larger.

.. list-table:: Insertion delay of ``clk``, SS
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - partition, mean arrival at the registers
     - at most 300 ps
     - 258.3 ps, all registers within 30.4 ps of it
     - Partition closing run, section Own checks, commit ``181f12e``
   * - top, routed layout, mean arrival at the registers
     - at most 558 ps (300 ps to the partition pins plus the partition's
       258 ps)
     - 630.8 ps (over), with 16,871 of the 17,006 flip-flops between 600 and
       681 ps and the 134 configuration-domain registers from 526.4 ps
     - Top: the routed ECO and the clock on the routed layout, section The
       routed ECO and final stages at ``99935bd``, layout of commit
       ``99935bd``
   * - top, routed layout, trunk to the partition clock pins
     - at most 300 ps
     - 373.6 to 392.5 ps (over)
     - the same run

On the routed layout the configuration registers behind ``cfg_clk``'s gate
are clocked about 100 ps before the rest, because the flow's balance on
routed wires left the generated clock's registers out. The budgets of the
``cfg_`` ports and ``cfg_rst_n`` count from the mean arrival of those
registers, while the core registers that capture from that port and launch to
it are clocked later. With the constraints' minimum delay of 0, that layout
therefore misses hold at the configuration port, as the table below shows.
The flow now pads the gate's clock input and balances its branches at the
tree and global-route stages (Basanite-XBAR specification, section Clock
tree), and no layout has been measured with that change yet.

.. list-table:: Sign-off of the routed layout at ports and clocks
   :header-rows: 1

   * - Check
     - Limit
     - Routed layout
   * - port skew at the port registers
     - within 50 ps of the mean
     - passes
   * - clock slew at TT
     - at most 60 ps
     - 181.7 ps at 36 of 17,038 clock pins in ``func`` and ``shift``, worst
       at the chains' entry lockup latches (over)
   * - setup in ``func``
     - 0 ps or better
     - -71.2 ps at SS on 461 of 36,755 endpoints (TNS -9.29 ns), inside the
       spine from the AR and AW request heads' registers into the alias masks
       and entry registers, and met at TT and FF
   * - hold in ``func``
     - 0 ps or better
     - -38.0 ps at SS (1 endpoint, ``cfg_rst_n``), -48.3 ps at TT (4) and
       -51.6 ps at FF (42, TNS -0.31 ns), led by the ``cfg_rst_n``,
       ``cfg_bready`` and ``cfg_rready`` inputs and configuration-domain
       registers
   * - hold in ``shift``
     - 0 ps or better
     - -13.5 ps at SS, -4.6 ps at TT and -21.3 ps at FF (44 endpoints), and
       output hold at ``cfg_rdata`` -16.7 ps at TT (17 ports) and -39.8 ps
       at FF (31 ports)

These figures come from Top: the routed ECO and the clock on the routed
layout, section Sign-off of the routed top in ``make signoff``, layout of
commit ``99935bd``.

Pins
----

The pin sides and layers below are read from the floorplan scripts
(``flow/basanite_xbar/floorplan.tcl`` and ``flow/xbar_master/floorplan.tcl``).
The outlines are 576.288 x 288.360 um for the top and 130.032 x 78.840 um for
the partition (run records Top-level placement at 1.0 GHz and Partition
placement at 1.0 GHz). The top's pin placer puts signal pins
on M5 along the north and south edges and on M4 or M6 along the east and west
edges.

.. list-table:: Top ``basanite_xbar``
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``mst0_`` to ``mst3_``
     - north
     - M5
     - each port over its partition, west to east
   * - ``mst4_`` to ``mst7_``
     - south
     - M5
     - each port under its partition, west to east
   * - ``slv0_`` to ``slv3_``
     - east
     - M4, M6
     - across the end of the spine, each port in a quarter of the spine's
       height, slave 0 northmost
   * - ``clk``
     - west
     - M4
     - on the spine's centre line, where the clock multiplexer and trunk start
   * - ``scan_clk``
     - west
     - M4
     - 0.96 um below ``clk``
   * - ``cfg_``, ``cfgclk_en``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - within the spine's height
   * - ``VDD``, ``VSS``
     - whole die
     - M9
     - straps under the bumps (see Power)

Place each core's L2 controller against its master's group of pins, because
the master ports keep 520 ps inside the block and leave you 450 ps. The banks
sit across the cluster, and the 650 ps of the slave ports includes that route.

.. list-table:: Partition ``xbar_master``, as hardened (``R0``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``mst_ar*``, ``mst_r*``
     - north (master edge)
     - M5
     - west half
   * - ``mst_aw*``, ``mst_w*``, ``mst_b*``
     - north (master edge)
     - M5
     - east half
   * - ``xb_ar_*``, ``xb_r_*``
     - south (spine edge)
     - M5
     - west of the middle 24 um
   * - ``tbl_*``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - south (spine edge)
     - M5
     - the middle 24 um
   * - ``xb_aw_*``, ``xb_w_*``, ``xb_b_*``
     - south (spine edge)
     - M5
     - east of the middle 24 um
   * - ``VDD``, ``VSS``
     - whole partition
     - M7
     - straps 0.544 um wide on an 8.64 um pitch

The partition is placed ``R0`` in the north row and mirrored about the x axis
(``MX``) in the south row, where its master edge faces the die's south edge
and its pins keep their west-to-east order.

Clocks
------

``clk`` is the 1.0 GHz core clock. The block makes its 500 MHz configuration
clock ``cfg_clk`` by gating ``clk`` with ``cfgclk_en`` in a clock-gate cell,
and the AXI4-Lite port runs on it. The gate is placed at the west end beside
the driver of its enable, near the ``cfgclk_en`` pin, so that the enable's
wire inside the block is short. Your clock controller must drive
``cfgclk_en`` high in every core cycle that ends on a rising edge of the
cluster's 500 MHz clock, so that ``cfg_clk`` keeps the cluster's phase.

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

Drive ``cfgclk_en`` from a register on ``clk``. It must not be high in two
consecutive core cycles, because the configuration logic is timed at
2000 ps. Keep it toggling while ``cfg_rst_n`` is asserted, since that reset
is synchronous. The gate passes the high phase of ``clk``, so ``cfg_clk`` is
high for 500 ps of its 2000 ps.

``scan_clk`` is the 100 MHz shift clock from a test pin, asynchronous to the
other two. The block uses it only while ``test_mode`` is 1.

Resets
------

Both resets are active low and synchronous, and each may be asserted alone.
Drive each from a register on its clock and keep that clock running while
the reset is asserted. The table counts rising edges of the reset's clock.
Edge 1 is the first edge that samples the reset low, and on release edge 1 is
the first edge that samples it high.

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n`` (core)
     - ``cfg_rst_n`` (configuration)
   * - Clock
     - ``clk``
     - ``cfg_clk``
   * - Registered
     - once at the top, then again in each partition
     - once at the top
   * - Clears
     - the queues, buffers, trackers, credits and slices, and the
       transactions in flight, which get no response
     - ``CTRL``, so all enable bits are 0, and the AXI4-Lite slave with the
       access in flight, which gets no response
   * - Keeps
     - the window tables and ``CTRL``
     - the window tables, and a table write that has reached the core
       domain, which completes
   * - Ports quiet
     - master-port readys and valids at edge 3, slave-port readys and valids
       at edge 2
     - configuration-port readys and valids at edge 2
   * - Shortest assertion
     - 3 edges
     - 1 edge
   * - First transfer after release
     - master ports at edge 4, slave-port R and B at edge 3
     - configuration port at edge 3
   * - Assert together with
     - the resets of the eight cores and the four bank controllers
     - the reset of the configuration bus, unless that bus has no access to
       the block in flight

A core reset shorter than three edges leaves a master port able to offer an R
or B beat from before the reset, and a one-edge reset also lets the top take
requests, W beats and credits that the partitions sent before their
reset. The ``core_reset`` run of the testbench asserts three-edge resets in
mid-traffic and offers a request in the first cycle after each. The
``cfg_reset`` run holds ``cfg_rst_n`` for about 60 ``cfg_clk`` cycles. A
one-edge configuration reset is not run by the testbench, and its figure
follows from the reset path, which has one register at the top ahead of the
configuration slave.

The cores and banks must be reset with the core reset, because a core would
otherwise wait for responses that do not come and a bank would return
responses that the block no longer expects. A configuration reset alone
leaves the masters disabled, so their new requests complete with DECERR until
software sets the enable bits again, while requests already past the lookup
finish normally. While the core domain is in reset the configuration port
answers table accesses with SLVERR and still serves ``CTRL`` and ``STATUS``.

Test
----

All flip-flops are scan flip-flops, and each clock gate has ``scan_en`` on
its test enable. While ``test_mode`` is 1, the top's clock multiplexer gives
all registers ``scan_clk``. Change ``test_mode`` only while both resets are
asserted, because it switches the clock of the whole block.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock at the registers
   * - ``func``
     - 0
     - 0
     - ``clk``, and ``cfg_clk`` behind its gate
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``scan_clk``, at most 100 MHz

The top has 16 chains, ``scan_in[c]`` to ``scan_out[c]``. Chain 2m + j runs
through top registers near the west edge, a lockup latch, chain j of
``u_master<m>``, a second lockup latch and top registers back to the west
edge. The lockup latches are ``DLLx1``, transparent while their clock is low,
and each takes the clock of the register that feeds it, so skew between the
top's tree and a partition's tree cannot break hold while shifting. Each
``scan_in`` and ``scan_out`` port reaches its chain through a buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Run
   * - ``xbar_master``
     - 2
     - 3,534 and 3,533 flip-flops
     - Partition closing run, section Own checks, commit ``181f12e``
   * - ``basanite_xbar``, first layout
     - 16
     - 4,629 or 4,630 flip-flops with the partition's chain, and 32 lockup
       latches in all
     - Top first pass to GDS, section Whole runs with the audits finished,
       layout of commit ``d0b34ea``. The only measured lengths of the top.
   * - ``basanite_xbar``, routed layout
     - 16
     - not measured on the routed layout, because its sign-off run was
       stopped before the scan shift simulation reported
     - Top: the routed ECO and the clock on the routed layout, section
       Sign-off of the routed top in ``make signoff``, layout of commit
       ``99935bd``

The configuration registers are on ``cfg_clk``, whose gate passes each
``scan_clk`` pulse while ``scan_en`` is 1. In a capture cycle they are clocked
only if ``cfgclk_en`` is high, so hold it high in capture if you want them to
capture. ``scan_in`` and ``scan_out`` also keep the master-port budget against
``clk`` in ``func``, because the last flip-flop of each chain drives
``scan_out`` in every mode.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical (0.63 V at
the slow corner and 0.77 V at the fast one). Its grid ends in M8 and M9 straps
of 1.5 um every 5 um for each rail, and the bumps sit on them. Each
partition's grid ends in M7 pins, which the top's M8 straps cross.

The bump map is ``signoff/basanite_xbar.bumps.toml``, written by
``flow/basanite_xbar/bumps.tcl`` from the top's floorplan. It places 16 um
pads on a 50 um grid centred on the die, 12 columns by 6 rows, with rails in a
checkerboard:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump centres, x
     - 13.144 + 50 c um, c = 0 to 11
   * - bump centres, y
     - 19.180 + 50 r um, r = 0 to 5
   * - rail
     - ``VDD`` where c + r is even, ``VSS`` where it is odd
   * - bumps
     - 36 of each rail
   * - feed points for sign-off's IR analysis
     - 1,080 a rail, along the three M9 straps of that rail under each pad

Sign-off takes the bumps as ideal sources, so the drop in your package and
bumps is outside these figures. The specification's limit is a static drop
of 3% a rail at 1.25 times the power of the workload run, which is 2.4% at
the workload's power, where sign-off measures it. The drops of the two
levels add at a partition's cells, so the 2.4% is shared out between them
(Basanite-XBAR specification, section IR drop).

.. list-table:: Static IR drop at the workload's power, 0.7 V
   :header-rows: 1

   * - Level
     - Path
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - partition
     - its M7 pins to its cells
     - 0.8%
     - 0.182% (1.28 mV)
     - 0.194% (1.35 mV)
     - Partition closing run, section Sign-off, commit ``181f12e``. An
       estimate, with ideal M7 pins and the SRAM's power estimated.
   * - top, first layout
     - bumps to the partition pins and the top's cells
     - 1.6%
     - 0.93% (6.5 mV)
     - 0.84% (5.9 mV)
     - Top first pass to GDS, section Whole runs with the audits finished,
       layout of commit ``d0b34ea``. The only figures of the top.
   * - top, routed layout
     - bumps to the partition pins and the top's cells
     - 1.6%
     - within 1.6%, figure not read out
     - within 1.6%, figure not read out
     - Top: the routed ECO and the clock on the routed layout, section
       Sign-off of the routed top in ``make signoff``, layout of commit
       ``99935bd``

The sign-off run of the routed layout passed its IR check, but its figures
were not read out (Basanite-XBAR specification, section IR drop), so the
first layout's figures are the only ones of the top. The worst drop of the
first layout is at placement buffers in the spine's logic, and its maps are
drawn in that run record.

Software
--------

The window table SRAMs power up with random contents, including random valid
and permission bits. Software must write all 256 windows of a master before it
first sets that master's enable bit, or a stray access through an unwritten
window could be translated with a random base.

1. Release both resets. ``CTRL`` is 0, so every request completes locally
   with DECERR.
2. Wait until ``STATUS`` bit 0 reads 0.
3. For each master, write its 256 ``WINDOW`` words with ``wstrb`` = 0xF. Write
   0 to each window that the master does not use.
4. Write ``CTRL`` with the masters' enable bits and ``wstrb`` bit 0 set.

For example, to map master 3's window 0x20 (addresses 0x2000_0000 to
0x20FF_FFFF) to extended addresses 0x12_3400_0000 to 0x12_34FF_FFFF, readable
and writable, in alias group 3, write 0x0037_1234 to address 0x0C80.

The configuration port runs one access at a time. The B of a table write
means that both copies of the entry hold the new value. A ``CTRL`` write sets
all eight enable bits at once, so read ``CTRL`` first when you change one
master. After a configuration reset alone, set the enable bits again. The
tables keep their contents through either reset.

A request that is already past its lookup keeps the translation and enable bit
that it saw. To retire a mapping, write the window invalid (or clear the
master's enable bit), wait for its B, and then wait for the responses of the
requests that the core issued through that window before the B. Requests
that meet a table change are listed in the Basanite-XBAR interface guide,
section Window table accesses.

Give every window through which a line can be written, and every other window
that reaches that line (of the same or another master), one nonzero alias
group. A write through such a window then waits for the matching reads that
reached the crossbar before it. A line that is reached through windows of two
groups, or written through a group-0 window, is not protected. Use group 0
for memory that only one window reaches, because the tracker holds only eight
reads per bank and a full tracker stalls further tracked reads to that bank.
Every window of one nonzero group, in every core's table, must hold the same
extended base, because the block compares only the offset in the window
(``ext_addr[23:10]``). Windows of different bases in one group are still
safe, but their lines at equal offsets wait for each other, which can cost a
core most of its bandwidth.
A read and a write of one master through one window are not ordered by the
block, so a core that reads what it has written must wait for the write's B,
as AXI4 requires.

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
latency of 24 cycles (commit ``181f12e``), and this release does not change
it. You get the full rate by spreading IDs over the banks as described above.
The cost of a fix is given in the Basanite-XBAR design review, case R13.

Bank controller requirements
----------------------------

- Return the responses of each ID in the order in which you accepted its
  requests, for R bursts and for B. The alias tracker relies on this to free
  the right entry. Different IDs may return in any order, and their R beats
  may interleave. Interleaved R beats lower the read rate of the four slave
  ports below four beats a cycle under full load, because each master takes
  one R beat a cycle and a slave's two-entry R buffer waits behind it.
- Set ``rlast`` on the last beat of every burst, and return one B for every
  AW. The tracker frees its entry when the last R beat is accepted.
- Return the 7-bit ID unchanged.
- Accept W beats before or after their AW. The block may offer the first W
  beats of a write while its AW waits for ``awready``, and you may hold
  ``wready`` low until you have the AW.
- Expect ``rready`` and ``bready`` from flip-flops, low for any number of
  cycles while the master that the next beat belongs to has a full read or
  response buffer.
- Reset the controller with the block's core reset.
- Do not interleave the data of a read and a write of one line. Serve each
  whole burst before the other. A read that reaches the crossbar after a
  matching write is ordered only against that write's grant, so it relies on
  this to return the old or the new line, and not a mix.
- Meet the slave-port budget of 650 ps outside, which includes the route
  across the cluster.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views/LEVEL/``, where LEVEL is ``xbar_master`` or
``basanite_xbar``. The top's views reference the partition by its cell name
``xbar_master``, so you need both sets.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How to read it
   * - ``LEVEL.gds``
     - layout
     - The top's GDS has the partition's layout merged in. The kit has no
       layout for ``fakeram7_256x32``, so each SRAM is an empty cell that you
       replace with the foundry's view.
   * - ``LEVEL.lef``
     - abstract
     - Outline, signal pins (see Pins), ``VDD`` and ``VSS`` pins (M7 for the
       partition, M9 for the top) and obstructions over the layers that the
       level occupies. The top routes signals up to M7 and its supply
       straps take most of M8 and M9, so plan no cluster wires over it.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model, ``func``
     - SS at 0.63 V and 100 C, TT at 0.7 V, and FF at 0.77 V and 0 C. Each is
       written by OpenSTA's ``write_timing_model`` in a session with only
       that corner loaded, from the extracted layout in ``func``.
   * - ``LEVEL.v``
     - final netlist
     - Verilog with scan inserted, without taps and fill. The top
       instantiates ``xbar_master`` eight times, and the partition
       instantiates ``fakeram7_256x32`` twice.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
     - The flow's OpenRCX extraction of the final layout. The kit's rules
       hold one RC model, so the three files are the same extraction. The
       top's files hold only the top's nets.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints
     - The level's constraints of that mode (Basanite-XBAR timing
       constraints), read on the extracted layout and written out again by
       OpenSTA, so that each budget is resolved against the clock tree.

Each port of both levels meets a register, so the Liberty files hold setup
and hold arcs to ``clk`` and clock-to-output arcs from it, and no
combinational arcs. They are written from constraints without
``set_driving_cell``, because ``write_timing_model`` would otherwise count an
input's driver into each arc and the level above would count it again. Add
your drivers on the block's inputs, or set ``BUFx2_ASAP7_75t_R`` as the
block's constraints do. The constraints' 5 fF output load is still read when
the views are written. On the extracted layout the clock-to-output arcs
agree with flat timing within 10 ps (Basanite-XBAR implementation flow, section Hand-off
views), but a view written from estimated parasitics came out about 18 ps
late at the slow corner. The models carry no derate, so apply your on-chip
variation to their arcs (5% early and late in the block's sign-off). There
is no Liberty for ``shift``, so time scan shift with the netlists, SPEF and
``LEVEL_shift.sdc``.

The top's Liberty has ``clk`` as its only clock pin. ``cfg_clk`` is made
inside the block, and ``write_timing_model`` writes arcs only for clocks
defined on ports, so the views are written with ``cfg_clk`` set aside and
the configuration registers timed on ``clk`` through their gate. The
``cfg_`` ports and ``cfg_rst_n`` therefore have setup, hold and
clock-to-output arcs against ``clk``. Those arcs hold at every ``clk``
edge, while the block samples the port only at ``cfg_clk`` edges, so they
are one core cycle tighter for setup than the block's own constraints, which
give the port two core cycles for setup and one for hold in the phase that
``cfgclk_en`` sets. Time the port with the top's netlist, SPEF and
``LEVEL_func.sdc`` where you need that second cycle.

For a flat run, read both levels' netlists, link the top, and read the top's
SPEF and the partition's SPEF once for each instance, with ``-path
u_master0`` to ``-path u_master7``. The project's flat timing check does the
same on sign-off's files.

Partition timing models
^^^^^^^^^^^^^^^^^^^^^^^

The partition's LEF and Liberty let you time the cluster with the top's
netlist and the partitions as macros. Their budgets are the partition rows of
the table in the Basanite-XBAR specification, section Port budgets. The SRAM
has a typical view alone, so the slow and fast arcs of ``mst_araddr[31:24]``,
``mst_awaddr[31:24]``, ``mst_arvalid`` and ``mst_awvalid``, which end at the
SRAM's input register, rest on that view and are estimates.
