Partition clock tree and routing
================================

Run: ``make THREADS=6 xbar_master-grt`` and then ``make THREADS=8
xbar_master-final`` at commit ``9ef5239``, from the RTL on an empty build
folder. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at
both corners for hold, with 5% OCV, 30 ps of setup and 8 ps of hold
uncertainty, and a propagated clock from the tree on.

Clock tree
----------

The tree stage takes the two SRAM clock pins off the clock net, builds the
register tree with ``clock_tree_synthesis`` (BUFx12 root, BUFx4 to BUFx12,
clusters of 24 within 40 um), and then hangs each SRAM on a BUFx8 of its own,
fed from the net ahead of the nearest free leaf buffer. The tree builder
balanced the free registers against its own estimate of the clock-gated
branches and left the free ones 18 ps late, so one of its delay buffers was
removed::

   Free registers at 287.7 ps, gated at 269.5 ps
   Removed delaybuf_12_clk: free registers at 265.7 ps, gated at 269.5 ps
   u_rd_table.u_macro clocked by sram_clkbuf_0 from clknet_1_0__leaf_clk_regs
   u_wr_table.u_macro clocked by sram_clkbuf_1 from clknet_1_1__leaf_clk_regs

The SDC is then read again with the tree built, so that the port budgets
follow the clock, and setup and hold are repaired. Hold repair started from
2,821 endpoints (worst -71 ps, the SRAM address pins with their 50 ps hold
time) and added about 4,300 buffers with HB delay cells allowed, for 5.9% more
area. It stopped 0.02 ps short of its 4 ps margin at one endpoint
(RSZ-0064), which leaves the slack positive.

Global route
------------

The first global route of this partition used a 0.25 adjustment on every
layer. It had no overflow, but it put 36% of the capacity of M2 and of M3 to
use, and detailed routing then spent 42 and 55 minutes on its first two
passes (11,534 and 1,889 markers, most of them end-of-line keep-outs on M2
and spacing on M3), while M5 and M6 stayed under 10%. This run reserves half
of M2 and 40% of M3 (``route_layer_adjustments`` in
``flow/xbar_master/closing.tcl``), which moved about a quarter of M2's and a
sixth of M3's demand up to M4 and M5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, all layers at 0.25
     - Demand, M2 0.5 and M3 0.4
     - Usage, M2 0.5 and M3 0.4
   * - M2
     - about 82,000
     - 62,211
     - 42.8%
   * - M3
     - about 111,000
     - 93,112
     - 39.7%
   * - M4
     - about 58,000
     - 69,982
     - 28.8%
   * - M5
     - about 20,000
     - 39,289
     - 17.5%
   * - M6
     - about 5,000
     - 8,474
     - 5.3%

The demands of the first route are read back from its usage shares and are
approximate. Repair on the routed parasitics took setup from -24.7 to +5.4 ps
and added 216 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Setup WNS, TNS at SS (ps)
     - +25.2, 0
     - -0.8, -0.8
     - +5.4, 0
   * - Hold WNS at SS, FF (ps)
     - -7.4, -27.8 (ideal clock)
     - +12.9, +3.9
     - +11.9, +4.0
   * - Cells, taps aside
     - 20,539
     - 25,035
     - 25,254
   * - SLVT share
     - 0.2%
     - 0.5%
     - 0.8%
   * - Utilization
     - 46.7%
     - 52.8%
     - 53.0%
   * - Overflow
     - n/a
     - n/a
     - 0

Detailed route
--------------

The first pass left 10,075 markers after 33 minutes, against 11,534 after 42
minutes with the first global route::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       19    167      0   1195      0    433      0    192      0     23
   Recheck              7   1572      0   1056      0    317      0     53      0      3
   Short                0    463     23    231     36    280     22    108      2     18
   eolKeepOut           0   2022      0    351      0    532      0     66      0      9

The passes then fell to 1,454, 1,127, 28, 8 and 1 marker, and a stubborn-tile
pass cleared the last one, a spacing marker on M4. Detailed routing took 2 h
55 min at eight threads in all, about the same as with the first global
route, because the second and third passes still took 45 minutes each:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - 0
     - 10,075
     - 33 min
   * - 1
     - 1,454
     - 47 min
   * - 2
     - 1,127
     - 45 min
   * - 3
     - 28
     - 29 min
   * - 4 to 6
     - 8, 1, 1
     - 8 min
   * - 7, stubborn tiles
     - 0
     - 14 min

The picture of the finished layout shows why. Placement packed the logic
into dense blocks around the two SRAMs and left wide empty bands, now
filled, at the die's edges and between the blocks. The markers gather where
the blocks are densest, although the core as a whole is only 53% used. The
next run must spread the placement (a lower target density, or padding
around the flip-flop arrays) rather than adjust layers further. A second
trial with the M5 straps at twice the pitch (4.32 um), which halves the via
stacks from M2 to M5 through M3 and M4, was stopped halfway through its first
pass. It had reached that point in 10 minutes at six threads against 9.5 at
eight, with 2,065 against 2,354 markers at 30%, which gives no sign that the
grid is the main cause.

.. image:: pictures/xbar_master_final.png

The picture is drawn by ``make xbar_master-picture PICTURE_STAGE=6_final``
from this run's ``6_final.odb``: flip-flops and clock gates red, logic
yellow, buffers cyan, SLVT cells green, SRAMs blue, taps and fill grey.

Finished layout
---------------

``6_final`` fills every row with decap and filler cells of all three Vt
flavours and writes the hand-off files. A first attempt stopped with
``DPL-0050`` (no fillers for ``RVTN``), because only the L-flavour fillers
were offered. The stage's own report on the extracted layout, at both
corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS
     - +30.7 ps, 0
   * - Hold WNS at SS
     - +9.9 ps
   * - Hold WNS, TNS at FF
     - -9.6 ps, -32.7 ps (9 endpoints)
   * - Cells, taps and fill aside
     - 25,254 (SLVT 0.8%)
   * - Clock insertion, mean over 7,067 registers, SS
     - 247.6 ps
   * - Registers' clock arrivals, SS
     - 224.2 to 264.2 ps, all within 23.4 ps of the mean
   * - Utilization before fill
     - 53.0%

The hold misses are the data pins of the write table's SRAM. Its clock
buffer drives 25 fF of routed wire and clocks the SRAM at 160 ps, 36 ps after
the flip-flops that feed it, and the SRAM asks for 50 ps of hold::

   Startpoint: table_wdata[8]$_DFF_P_
   Endpoint: u_wr_table.u_macro (rising edge-triggered flip-flop clocked by clk)
     1   25.1   25.2   42.7  157.8 ^ sram_clkbuf_1/Y (BUFx8_ASAP7_75t_L)
                             208.5   data arrival time
                             218.1   data required time

A hold repair on the extracted routed layout, with incremental global
routing and detailed routing of the touched nets, was tried as an ECO stage.
It added 214 hold buffers and met hold on the extracted parasitics, but
detailed routing then treated every net as new and reported 268,897 markers
after 30% of its first pass, so it was stopped and is not part of the flow.
The next attempt must route only the touched nets, or move the SRAM clock
buffers so that the SRAM is clocked with its neighbours.

Whole sign-off
--------------

Run: ``signoff run signoff/xbar_master.toml --record -j 8`` on this layout,
in both modes, 38 minutes. It ends in ``SIGNOFF FAIL``. Apart from the
pending rows that the run found stale (they have been removed), three
checks fail on the design itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - hold at FF -9.6 ps in ``func`` and ``shift``, 9 of 14,374 endpoints,
       the write table's SRAM data pins as above; setup +30.7 ps at SS
   * - electrical
     - 8 ports meet logic with no buffer between (``mst_bready``,
       ``mst_rready``, ``scan_out[0]``, ``scan_out[1]``, ``xb_ar_credit`` and 3
       more); slew and capacitance pass at every corner
   * - gatesim
     - every run fails from seed 2 and from all ones, on the synthesized and
       the final netlist, and passes from the other two random starts

The gate-level runs stop at the first clock edge on an assertion of the
top's RTL, which stays RTL in these runs::

   [1000] %Error: xbar_slave_credit.sv:45: Assertion failed in
     basanite_xbar_tb.dut.u_request_network.u_write_crossbar.g_slave[0].u_credit

The top registers ``rst_n`` once before its logic sees it. When that
register starts at 1, the credit counter's range assertion judges a random
count before the reset has acted. The assertions of the RTL must wait for a
first reset, and the fix is an RTL change, so the RTL is not frozen yet.

Everything else passes: equivalence, structure, crossings, placement,
macros, the power grid, routing (0 opens, 0 shorts, 0 rule violations),
LVS (0 opens, 0 shorts), DRC (no class of marker beyond a stock block's, on
36 of 112 windows), clocks (port skew 23.4 ps of 50 at SS, clock slew 36 ps
of 60), parasitics, corners, power (11.37 mW at TT on the workload run, 100%
of pins annotated) and static IR drop:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - VDD
     - 0.182% (1.28 mV)
     - 0.8%
     - the read table's SRAM
   * - VSS
     - 0.194% (1.35 mV)
     - 0.8%
     - the read table's SRAM

The IR figures are fed from the partition's 15 M7 supply pins as ideal
sources, and the SRAM's power is the estimate that the specification gives,
so they are estimates. The mutant check passes, with seven survivors that still
need better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Survives
   * - 2
     - ``rtl/xbar_master_order.sv:57``, bit 4 of ``count[i] - 1'b1`` stuck at
       0 in ``u_write_request.u_order.count``
     - every run
   * - 15
     - ``rtl/xbar_master_order.sv:56``, ``!add`` stuck at 1 in
       ``u_read_request.u_order.count``
     - every run
   * - 17
     - ``rtl/xbar_master_write_data.sv:171``, bit 0 of the order occupancy
       sum inverted
     - every run
   * - 22
     - ``rtl/xbar_master_write_data.sv:171``, ``u_write_request.ready`` stuck
       at 1 in the order occupancy sum
     - every run
   * - 94
     - ``rtl/xbar_master_order.sv:39``, the ID count limit compare stuck at 1
       in ``lookup_ok``
     - the control runs
   * - 95
     - ``rtl/xbar_master_request.sv:302``, ``u_write_request.room`` stuck at 1
       in ``ready``
     - the control runs
   * - 96
     - ``rtl/xbar_master_write_response.sv:133``, ``error_ready`` inverted in
       ``prefer_error``
     - the control runs

The top's CI run at commit ``d431a3e`` leaves one survivor, in the port
slice's hold value (``rtl/xbar_master_request.sv:125``, ``slice_size[1]``
inverted), which only changes while the slice is empty. The run wrote its 18 main figures to
``runs/signoff.csv``.
