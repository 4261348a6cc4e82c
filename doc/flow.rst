Implementation flow
===================

Basanite-XBAR is built in two levels on ASAP7 at 1.0 GHz: the master partition
``xbar_master``, placed eight times, and the top ``basanite_xbar``. A small Tcl
flow on Yosys and OpenROAD takes each level from RTL to GDS, and make drives
it.

Running the flow
----------------

Run make from the repository's root with ``FLOW_HOME`` pointing at the
OpenROAD flow scripts, whose ``platforms/asap7`` holds the kit. Each level has
one target a stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make xbar_master-synth``
     - ``build/xbar_master/1_synth.v``
   * - ``make xbar_master-floorplan``
     - ``build/xbar_master/2_floorplan.odb``
   * - ``make xbar_master-place``
     - ``build/xbar_master/3_place.odb``
   * - ``make xbar_master-cts``
     - ``build/xbar_master/4_cts.odb``, clock tree and post-tree repair
   * - ``make xbar_master-grt``
     - ``build/xbar_master/5_1_grt.odb``, global routing and repair
   * - ``make xbar_master-route``
     - ``build/xbar_master/5_route.odb``, detailed routing
   * - ``make xbar_master-final``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``, after fill
   * - ``make xbar_master-abstract``
     - ``build/xbar_master/xbar_master.lef`` and ``xbar_master_slow.lib``,
       ``_typical.lib`` and ``_fast.lib`` of the routed partition
   * - ``make xbar_master-views``, ``make basanite_xbar-views``, ``make views``
     - the hand-off views of one level or both in ``build/views/LEVEL``
   * - ``make basanite_xbar-place``
     - the top through placement, against the placed partition's views
   * - ``make basanite_xbar-scan``
     - ``build/basanite_xbar/3_scan.odb``, the top's chains stitched through
       the partitions' chains
   * - ``make basanite_xbar-final``
     - the top to GDS, timed from the tree on against the routed partition
   * - ``make xbar_master-clean``
     - removes ``build/xbar_master``

Each tool session writes its log to ``build/BLOCK/logs`` and its reports to
``build/BLOCK/reports``. The runs use four threads (``THREADS=4``), and a
placement of the partition takes about six minutes from the RTL.

A stage is redone when the content of its inputs changes, never on a date
alone. Each stage has a key file (``1_synth.key``, ``2_floorplan.key`` and so
on) that holds the hash of every input file, and make rewrites it only when the
hash differs. An edit that leaves a netlist unchanged therefore stops at the
stage that wrote it.

The constraints are ``constraints/BLOCK_func.sdc`` and
``constraints/BLOCK_shift.sdc``. To try other constraints, name them on the
command line (``make xbar_master-place xbar_master_SDC_FUNC=FILE``).

Scripts
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flow/lib/setup.tcl``
     - technology and cell LEFs, Liberty for the ``slow`` (SS, 0.63 V, 100 C) and
       ``fast`` (FF) corners
   * - ``flow/lib/procs.tcl``
     - Liberty lists, pin placement, the wire parasitics and cell restrictions
       of a linked design
   * - ``flow/lib/synth.tcl``
     - Yosys synthesis, clock gating and the cell count
   * - ``flow/lib/floorplan.tcl``
     - scan flip-flop swap, the level's floorplan, taps and power grid
   * - ``flow/lib/place.tcl``
     - global placement, scan stitching, repair and detailed placement
   * - ``flow/lib/report.tcl``
     - timing, limits, worst paths, Vt mix and utilization of a stage
   * - ``flow/lib/cts.tcl``
     - clock tree, SRAM clock buffers, post-tree setup and hold repair
   * - ``flow/lib/global_route.tcl``
     - global routing, repair on its parasitics, incremental reroute
   * - ``flow/lib/detail_route.tcl``
     - detailed routing, which fails on any marker left
   * - ``flow/lib/eco.tcl``
     - setup and hold repair on the extracted routed layout by Vt swaps
   * - ``flow/basanite_xbar/eco.tcl``
     - the top's settings for the hold swaps: output ports left out, at most 400 hold swaps
   * - ``flow/lib/finish.tcl``
     - fill, the final database, netlist, constraints and extracted SPEF
   * - ``flow/lib/abstract.tcl``
     - the LEF abstract and one timing model a corner
   * - ``flow/lib/constraints_view.tcl``
     - one mode's constraints written out on the final layout
   * - ``flow/views.mk``
     - the rules of the hand-off views
   * - ``flow/BLOCK/closing.tcl``
     - the level's clock tree, repair, routing and fill settings
   * - ``flow/basanite_xbar/scan.tcl``
     - the top's scan stitching with lockup latches
   * - ``flow/basanite_xbar/transport.tcl``
     - the buffers that feed the partition inputs shared by several partitions
       from inside the spine, called by the scan stage
   * - ``flow/basanite_xbar/cts.tcl``
     - the top's clock trunk along the spine
   * - ``flow/BLOCK/setup.tcl``
     - the level's settings, by stage
   * - ``flow/BLOCK/floorplan.tcl``
     - die, rows, tracks, macros and pins, with the netlist loaded
   * - ``flow/BLOCK/pdn.tcl``
     - the level's power grid

The kit's files are read where they lie in ``$FLOW_HOME/platforms/asap7``, and
the wire parasitics come from its ``setRC.tcl``.

Level settings
^^^^^^^^^^^^^^

The generic scripts read these variables from ``flow/BLOCK/setup.tcl``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``top_module``
     - the level's RTL module
   * - ``clock_period_ps``
     - the period that ABC maps for
   * - ``scan_enable_port``, ``scan_in_port``, ``scan_out_port``
     - the scan ports, with one ``scan_in`` and ``scan_out`` bit a chain
   * - ``map_flavours``, ``repair_flavours``
     - Vt flavours for mapping (the first gives flip-flops, ties and taps) and
       for setup repair alone
   * - ``black_boxes``
     - modules that the RTL defines and synthesis keeps as boxes
   * - ``clock_gate_cell``, ``clock_gate_min_flops``
     - the clock gate and the fewest flip-flops it serves
   * - ``macro_lefs``, ``macro_libs``
     - macro LEFs, and a dictionary of macro Liberty files by corner
   * - ``macro_halo_um``
     - rows kept clear around each macro
   * - ``min_routing_layer``, ``max_routing_layer``, ``pin_layer``
     - signal layers and the layer of the edge pins
   * - ``flow_free_ports``
     - ports that the functional constraints hold at 0 and the flow frees
       while it places and repairs
   * - ``place_density``, ``place_setup_margin_ps``
     - the placer's target density, and the slack that setup repair aims for
   * - ``max_fanout``
     - the fanout limit of design repair
   * - ``max_slvt_share``
     - the highest share of SLVT cells

Synthesis
---------

Yosys reads the RTL with ``read_slang``, flattens it and maps it to the kit's
cells at the slow corner. ``fakeram7_256x32`` stays a black box from its LEF and
Liberty. Registers that share an enable are gated in an ``ICGx1_ASAP7_75t_R``
(``clockgate``, at least four flip-flops a gate), and synthesis ties the test
enable of every gate that it adds to ``scan_en``. Clock gates that the RTL
instantiates keep their own wiring. The kit's adder map is not used, and ABC maps
for delay against the 1000 ps period. ``DFFHQx4`` is never used, because its Q
output has no scan twin. The cell count by kind and Vt is in
``reports/synth_cells.txt``.

Vt plan
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cells
     - Vt
   * - logic mapped by ABC
     - LVT and RVT
   * - flip-flops, ties and taps
     - LVT
   * - clock gates
     - RVT (``ICGx1_ASAP7_75t_R``)
   * - buffers of ``repair_design``
     - LVT and RVT
   * - cells swapped or sized by ``repair_timing``
     - LVT, RVT and SLVT

SLVT is withheld until setup repair and then used only where a path needs it.
The share of SLVT cells must stay at or below 28% of the cells. Every stage
report gives it (``reports/STAGE_summary.txt``).

Scan
^^^^

After synthesis every ``DFFHQN`` flip-flop is swapped in the database for the
``SDFH`` flip-flop of the same drive and Vt, with its scan enable on
``scan_en``. The kit's ``scan_replace`` crashes, so the swap is a short database
edit in ``flow/lib/floorplan.tcl``. The RTL has no asynchronous reset, so every
register has a scan twin, and the floorplan stops on any that has none.

After global placement the flip-flops are stitched into two chains, one for
each half of the partition split at the median x. Each chain runs up and down
an even number of columns of its half, so that both of its ends lie at the
south edge, where ``scan_in[i]`` and ``scan_out[i]`` are. ``SDFH`` has only a
QN output, so every link inverts the shifted data. The chains differ by at most
one flip-flop. Synthesis ties the scan outputs low, and the floorplan removes
those ties before the chains take the outputs over.

Floorplan of ``xbar_master``
----------------------------

Size
^^^^

The core is sized for 53% utilization, counting cells, taps and macros over the
core area. The cell area is that of the scan netlist, grown by a repair
allowance of 12% for the scan enable tree, the clock tree and hold buffers. The
partition is at 47.4% after placement and 53.9% when routed, before fill,
with 650 port buffers and about 3,200 hold buffers. A trial with the stock
tree gave 183 to 189 ps of skew, because it puts the clock gates and SRAMs on
a tree of their own, and its hold repair took between 1,400 and more than
4,700 buffers. With 1,400 it reached 54.9%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - scan netlist, 20,030 cells
     - 3,800 um2
   * - with the 12% allowance
     - 4,256 um2
   * - two SRAMs (8.36 x 42 um)
     - 702 um2
   * - taps and end caps (estimate)
     - 37 um2
   * - core area at 53%
     - 9,425 um2

The shape comes from the top, which holds two rows of four partitions on each
side of the spine. With partitions w by h, channels c, a spine s and edges e,
the top is W = 4 w + 3 c + 2 e wide and H = 2 h + s + 2 e tall, and W = 2 H
gives w = h + (2 s + 2 e - 3 c) / 4. With s = 110 um, e = 10 um and c = 12 um,
each partition is 51 um wider than it is tall. The core height then solves
u (u + 51) = core area.

The core is 1.08 um inside the die on every side. Rows start on the die's
0.27 um grid, and the core's top edge must also lie on the 48 nm M4 grid, so
that the SRAM pins are on track. The die height is therefore a multiple of
2.16 um, and the die width a multiple of 0.432 um. These steps make the core
4.0% larger than planned.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die (w by h)
     - 130.032 x 78.840 um
   * - core
     - 127.872 x 76.680 um (284 rows), 9,805 um2
   * - top, W by H
     - 575.36 x 287.68 um, with c = 11.74 um, s = 110 um, e = 10 um

Macros
^^^^^^

The two SRAMs are found by their master, and each by its instance:
``u_rd_table`` stands flush with the west core edge and ``u_wr_table`` with the
east core edge, both with their top at the north core edge, next to the master
pins. The SRAM pins are all on the macro's left edge on M4, so the west SRAM is
mirrored (``MY``) and the east one is not (``R0``), which faces both pin rows
inward. Rows are cut 1.08 um around each SRAM, and taps and end caps are placed
every 25 um.

Pins
^^^^

Every signal pin is on M5 on a track, spread evenly over its part of an edge.
The master port is on the north edge and the crossbar side on the south edge,
which faces the spine in both rows of the top (the south row is mirrored about
the x axis). The read path is on the west half and the write path on the east
half.

.. list-table::
   :header-rows: 1

   * - Edge
     - West to east
   * - north
     - ``mst_ar*``, ``mst_r*`` | ``mst_b*``, ``mst_w*``, ``mst_aw*``
   * - south
     - ``xb_ar_*``, ``xb_r_*`` | ``tbl_*``, ``rst_n``, ``clk``, ``scan_*`` (middle
       24 um) | ``xb_b_*``, ``xb_w_*``, ``xb_aw_*``

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - straps 0.12 um, pitch 2.16 um
   * - M6
     - straps 0.288 um, pitch 4.32 um
   * - M7
     - straps 0.544 um, pitch 8.64 um, the partition's supply pins
   * - M4 to M5
     - vias onto the SRAM supply rails

The top's M8 straps cross the M7 pins. The M6 to M7 vias use a cut pitch of
0.08 um, because the default arrays set the cuts 34 nm apart and the kit's
rules ask for 45 nm. Signals of the partition route on M2 to M6.

Placement
---------

Placement is timing driven at a target density of 0.58 in the partition. At
0.62 the placer packed the cells into dense blocks, and detailed routing took
2 hours 55 minutes. After global placement the scan chains are stitched, and
``buffer_ports`` puts a ``BUFx2`` between every port and its logic (650 in the
partition), which sign-off asks for. These buffers are marked dont-touch,
because setup repair would otherwise remove them as delay. Hold repair, which
fails on a net whose only load is dont-touch (RSZ-3009), lifts the mark while
it runs. Then ``repair_design`` fixes slew, capacitance and a
fanout of more than 24, and detailed placement legalizes the cells. The fanout
limit turns the scan enable's net into a tree at most six buffers deep, where
slew repair alone chains buffers 30 deep. ``repair_timing`` then
repairs setup with SLVT allowed, to 25 ps of slack that the clock tree and
routing will use up, and the cells are legalized again.

The functional constraints hold ``scan_en`` at 0. The flow lifts that case
analysis after global placement, so that the scan enable's net of about 7,200
pins is buffered and the scan paths are timed. The stage report holds
``scan_en`` at 0 again and times the slow corner with the constraints' 5% derate
(10% on the SRAMs) and 30 ps of setup uncertainty, with the scan flip-flops and
clock gates in place. The clock is still ideal, so hold figures are only a
guide before the clock tree.

Clock tree
----------

The tree stage estimates clock wires on M5 and builds the partition's tree
from ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, with sink clusters of 24
within 40 um. Before the tree is built, the two SRAMs' clock pins are
disconnected, because the builder would put them on a tree of their own and
clock them well ahead of the flip-flops. After it, each SRAM gets a ``BUFx8``
beside its clock pin, fed from the net ahead of the nearest leaf of the
ungated branch. Hung straight on that leaf, 69 um away, the SRAM was clocked
60 ps after its neighbours.

The builder balances the ungated registers against its own estimate of the
gated branches, and its delay buffers put the ungated registers about 18 ps
after the gated ones at the slow corner. The stage removes those delay buffers
one at a time, from the root, while the ungated mean stays at least half a
buffer's delay behind the gated mean. In the first routed build one buffer
went and the two means ended 4 ps apart. In the closing build
(``runs/partition_closing.rst``) the means came out 4 ps apart at once, no
buffer went. On the extracted layout the insertion delay is 258 ps at SS and
146 ps at FF, against 248 and 139 ps before, and the top's trunk is balanced
to those figures.

The functional constraints are then read again with ``::clock_tree_built``
set, so that port budgets count from the built tree's mean arrival, and
``scan_en`` is freed again. ``repair_timing`` repairs setup to 15 ps and then
hold at both corners with a 4 ps margin. Timed flat in the routed top at FF
(``runs/partition_hold_penalty.rst``), the scan links from one partition
register to the next read at most 0.004 ps worse than alone, within that
margin, and endpoints next to the partition's inputs up to 26.6 ps worse,
beyond it; those misses stand open. The delay cells ``HB1xp67``
to ``HB4xp67`` are allowed for hold here. A 10 ps margin put a buffer on nearly
every scan link and stopped at 4,684 buffers. Each scan input gets a buffer at
its port first, because hold repair adds none on a net that a port drives.

Routing and finishing
---------------------

Global routing uses M2 to M6 at the partition and M2 to M7 at the top, clock
nets from M4 up, with a 0.25 capacity adjustment on every layer. The
partition reserves 50% of M2 and 40% of M3 instead, to leave room for pin
access. The top reserves 25% of M2, 15% of M3 and 5% of M4 to M7, which
carry no cell pins (``runs/top_congestion.rst``). With 0.25 there the first detailed routing pass took 42 minutes and
left 11,534 markers, most of them end-of-line keep-outs on M2 and spacing on
M3. Setup and
hold are repaired again on the global routes, and the changed nets are
rerouted incrementally. At the top the design repair of that stage reads
placement estimates, as the hold insertion does: on routed parasitics every
move of it routed its nets again, and on the converged top it had printed
no progress line after 50 minutes. It therefore does not see the nets that
the router took around the congestion, on which that stage's setup reads
-1,684.9 ps (``runs/top_congestion.rst``). The estimate also reads slews low
against routed wires, so the top's stage repairs slew to a margin of 30% of
the limit (``route_slew_margin_percent``). Without the margin, 1,979 pins of
the extracted top were over the 320 ps limit, up to 1.48 times it. ASAP7 states no antenna rules, so ``check_antennas``
only confirms that. Detailed routing runs up to 64 iterations and the stage
fails on any marker left.

The top's detailed routing, over two hours and 36 GB, is started only from
a global route with no overflow and with setup at SS after the tree within
about -30 ps, read in a session of that corner alone.

The top's detailed routing stops after 24 iterations
(``flow/basanite_xbar/closing.tcl``), because its first iteration alone takes
an hour and leaves about 60,000 markers. It fails on any marker left, as the
partition's does, so no run reaches GDS with markers that nothing reported.
The first GDS (``d0b34ea``) was routed while the top's stage still went on
past its markers, and it had none.

Setup at the slow corner and hold at the fast corner are repaired once more
on the extracted routed layout (``flow/lib/eco.tcl``, stage ``5_2_eco``),
because the routed clock and data wires move arrivals from the global-route
stage's estimate. The flavours of a cell share its footprint and pins, so no
wire changes and no routing is needed.

Setup comes first, in up to ten rounds. Each round reads the worst path of
every failing endpoint before any swap, and moves each cell on those paths
one flavour faster: to SLVT while the SLVT share stays within its 28% limit,
and from RVT to LVT once it does not. The rounds stop when no cell moves.

The driver of every pin over the slew limit then moves one flavour faster
in the same way, clock nets aside. The repair at global route reads
placement estimates, and on the routed top of ``99935bd`` 20 pins were
still over 320 ps at SS after it.

Hold follows. Every endpoint below the margin has its worst path read, and
its cells take a slower Vt flavour, launch flip-flop first, until the
endpoint meets the margin. A buffer that clocks a macro alone takes a faster
flavour instead. A swap is undone if it takes setup below the slack that the
setup rounds left or the 5 ps margin.

Port buffers, which the flow keeps from repair so that none is removed or
moved, may be swapped: a swap keeps the buffer, its place and its pins. Their
protection is lifted for the swap alone, both when the swaps are chosen and
when ``flow/lib/eco_apply.tcl`` applies them to the routed database. Other
cells that the flow keeps from repair are left out. On the routed top of
``c4d240c`` the stage stopped at its 64th swap on an input port buffer
(ODB-0368) before this. The swaps are listed in
``reports/5_2_eco_swaps.txt``, setup swaps first.

The top runs the same script through ``flow/basanite_xbar/eco.tcl``, which
sets ``eco_skip_ports`` and ``eco_swap_limit`` first. An output port has no
instance to swap, so failing ports are left to their budgets, as in the bulk
hold rounds. The hold swaps stop at 400, because every swap times the
top's setup again and most of its 1,095 failing endpoints miss by more than a
swap gives. In its first run 402 swaps took hold WNS from -350.4 to -307.9 ps
in 12 minutes (``runs/top_first_pass.rst``).

The final stage fills every row with ``DECAPx10`` down to ``FILLERxp5`` in
each Vt flavour, because the placer puts only fillers of a cell's own
implant beside it. It then connects their supplies and writes ``6_final.odb``, ``.def``, ``.v`` (without
taps and fill), ``.sdc`` and an OpenRCX extraction as ``6_final.spef``. The
report of that stage reads the SPEF at both corners. The GDS is merged by
KLayout from the DEF and the cells' GDS, with a technology file written at
run time that names the LEFs by absolute path. The SRAM has no layout in the
kit and stays an empty cell.

Views for the top
-----------------

``make xbar_master-abstract`` writes the partition's LEF abstract and a timing
model for each corner, each model in a session that loads only its corner,
from the routed partition and its SPEF. Both are written from the functional
constraints without their ``set_driving_cell``, because the timing model adds
a port's driving cell into every arc. The models carry no derate, since the
top applies its own to the partition's arcs.

The top reads two sets of views. Up to its placement it reads views of the
placed partition (``build/xbar_master/place_views``), so that it can be placed
while the partition is routed. From its clock tree on it reads the routed
partition's views, to which its tree is balanced.

Congestion before routing
-------------------------

``make BLOCK-congestion`` routes the tree stage's database once, with the
global-route stage's layers and adjustments and none of the router's extra
rounds, and draws the overflow of every congested cell over the die in
``build/pictures/BLOCK_congestion.png`` (``flow/lib/congestion.tcl`` and
``flow/lib/draw_congestion.py``). The extra rounds move wires out of the hot
spots and take an hour or more at the top, so the map is taken before them,
in about a minute. Read it before starting the global-route stage.

Hand-off views
--------------

``make views`` writes the views that go to chip integration into
``build/views/LEVEL``, from each level's final stage. ``make
xbar_master-views`` and ``make basanite_xbar-views`` write one level's, and
``VIEWS_DIR`` moves the folder. The LEF and the three Liberty views are
written by the same rules as the abstract above, so each Liberty view comes
from a session that loads only its corner.

.. list-table::
   :header-rows: 1

   * - File
     - Written from
   * - ``LEVEL.gds``
     - ``6_final.gds``, copied
   * - ``LEVEL.lef``
     - ``6_final.odb`` by ``flow/lib/abstract.tcl``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``6_final.odb`` and ``6_final.spef`` by ``flow/lib/abstract.tcl``, one
       session a corner
   * - ``LEVEL.v``
     - ``6_final.v``, copied
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``6_final.spef``, copied
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode, read on ``6_final.odb`` with
       its SPEF at both corners and written out by ``write_sdc``

The three SPEF files are one and the same extraction. The kit's
``rcx_patterns.rules`` holds a single RC model (one density model and no
corners), so OpenRCX extracts one set of parasitics, and sign-off also reads
one set at every corner. The files carry the corner in their names only so
that a parent can read them as it reads the Liberty views. No corner scaling
is applied.

The constraints views name each port budget's reference register in full,
because ``at_mean_arrival`` is resolved on the extracted clock tree. The
drivers, loads and derates are those of the committed files.

The top's views are written by the same rules from ``build/basanite_xbar``,
with the routed partition's Liberty views from ``build/xbar_master``, as the
top's own stages read them. The top's SPEF holds the top's nets alone, and
each partition copy takes the partition's SPEF.

Checking the timing views
^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-liberty-LEVEL`` compares a level's three Liberty views with the
flat timing of its final netlist and SPEF at the ports, one sta session a
corner (``checks/liberty_vs_flat.tcl``). ``make check-liberty`` checks both
levels, and ``make signoff`` runs it with the other project checks. Each
session reads the cells and macros at its corner, the netlist and SPEF of the
views folder, and the committed functional constraints without
``set_driving_cell`` and without port delays. It removes the derates, as the
abstract session does, and then launches every input at a zero delay on
``clk``. A timing model is written without the port delays, so they are
left out here too.

The check forms each input's constraints as ``write_timing_model`` does. The
setup constraint is the worst data delay from the port to a capture register,
less that register's clock latency, plus its setup time. The hold constraint
is the clock latency less the earliest data delay, plus the hold time. Both
are taken for a rising and a falling input. The view's constraints are
scalars, and both sides see an input transition of zero, since neither has a
driving cell. At each output the check takes the latest arrival of a clocked
path with the constraints' 5 fF load, and reads the view's table at 5 fF,
linearly between its points as the timer does.

An arc fails when it differs from the flat figure by more than 10 ps
(``MARGIN_PS``). The input constraints agree to within 0.01 ps, because both
sides time the same layout with the same timer. An output arc comes out
early by the port net's own wire, because the model reads its table at the
parent's load in place of that wire. On the partition this is up to 8.6 ps
at the slow corner (``mst_awready``, 2.3 fF of port wire), and 10 ps allows
for it while an arc that is off by a cell delay still fails. The check also
fails on a missing or empty file, a line of the view that it can't parse,
units other than ps and fF, an arc on one side only, an arc kind that it
does not compare (combinational arcs, tables of two indices), a port missing
from the view or of another direction, and a view pin that is no port of the
netlist (the LEF's supply pins aside). A port that neither side times in
``func``, such as ``scan_en`` under case analysis, is listed and passes.

Each port's worst difference goes to
``build/checks/liberty/LEVEL_CORNER.rpt``. At the slow and fast corners a
port whose figures pass through ``fakeram7_256x32`` is marked as an estimate,
because the SRAM has a typical view only. On the partition these are
``mst_araddr[31:24]``, ``mst_awaddr[31:24]``, ``mst_arvalid`` and
``mst_awvalid``.

A view holds one clock-to-output delay for each edge, the latest. The check
also reports how much earlier the earliest flat arrival at each output comes,
but does not judge it. Note that a parent's hold check on a path from the
level's outputs is optimistic by that much. On the partition it is up to
21.5 ps at the slow corner and 10.2 ps at the fast corner.

At the top, the eight partition copies are read flat from the partition's
own netlist and SPEF, as in the flat timing check, and not from the
partition's Liberty. The top's Liberty views rest on the partition's views,
so the flat layout is the only reference that holds the top's arcs to the
real timing, including any error that they carry from the partition.

``make check-liberty-fault`` shifts the first table of ``mst_arready`` in a
copy of the partition's slow view by 40 ps, writes another copy with a line
that no Liberty reader takes, and names a view that does not exist
(``tests/cases/liberty_fault.tcl``). It passes when the check fails on each,
and on nothing but the shifted arc in the first.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst input difference
     - Worst output difference
     - Earliest output arrival before the view
   * - slow
     - +0.00 ps, ``xb_r_data[40]`` hold
     - -8.60 ps, ``mst_awready`` rise
     - 21.54 ps, ``xb_w_data[56]``
   * - typical
     - +0.00 ps, ``mst_arvalid`` hold
     - -5.67 ps, ``mst_awready`` rise
     - 14.40 ps, ``xb_w_data[56]``
   * - fast
     - +0.00 ps, ``xb_r_data[12]`` setup
     - -4.13 ps, ``mst_awready`` rise
     - 10.19 ps, ``mst_rdata[0]``

These are the partition's views from its final database at ``9875464``,
written into a folder of their own, and 18 ports at the slow and fast
corners are estimates. The same check failed a fast view written with both
corners loaded (every output, up to +211.8 ps at ``mst_rid[2]``) and one
written with the ports' driving cell kept (636 arcs, up to +15.6 ps). Each
corner of the partition takes about a minute.

The top's views and their check have not been run, because the top had not
reached its final stage. A trial view of the top, written from its scan
stage into a scratch folder, has no arcs at all at the ``cfg_`` ports and
``cfg_rst_n``. These ports are timed on ``cfg_clk``, which is generated on a
pin inside the top, and ``write_timing_model`` relates arcs only to clocks
on ports. The check reports each of them as a port with no arc in the view,
so ``make check-liberty-basanite_xbar`` is expected to fail on them until the
top's view gives them arcs.

Scan at the top
---------------

``flow/basanite_xbar/scan.tcl`` runs after the top's placement. It takes the
partitions' scan pins off the top's scan ports and builds the 16 chains of the
specification: chain 2m + j starts with top flip-flops on the way out to
``u_master<m>``, passes a lockup latch (``DLLx1``) into the partition's chain j,
a second lockup latch out of it, and top flip-flops on the way back. The top's
17,534 flip-flops are shared so that every chain has 4,629 or 4,630 registers.
Both latches take the partition's clock net, so the tree clocks them with
the column's free registers beside them. On the net of the flip-flop that
feeds it, an entry latch stretched that flip-flop's clock gate tree up to
165 um to the partition pin, with a clock slew of up to 232 ps at SS after the
tree (a probe of the tree stage at ``826065f``). Setup is repaired again after stitching, since
every flip-flop output now also drives a scan input.

Before it stitches, the stage feeds the partition inputs that several
partitions share, such as the table port's write data and index, from inside
the spine (``flow/basanite_xbar/transport.tcl``). Such a net has its pins in a
row along the partitions' spine edges, so its Steiner tree and the repair's
buffers ran along that row. There the gcells that the partitions' outlines
cut hold a quarter of their tracks, and the global router put these nets into
gcells inside the partitions, which hold none. The stage takes each such
tree's repair buffers out, back to the register that drives it, and gives
each partition column one ``BUFx4f`` inside the spine that drives the
column's pins, north and south, through one vertical wire. Each net's column
buffers stand at a height of their own, spread over the spine between 12 um
from either partition row, so that the trunks share the spine's horizontal
tracks. A net that reaches one column only has no trunk, and its buffer
stands level with the net's driver. A tree of more than 16 loads, such as
the core reset or the scan enable, keeps its fanout tree for its other loads,
but its partition pins leave the tree's leaves: they move onto the tree's
root net, the buffers that fed them alone are taken out, and a buffer beside
the root's driver drives them, fed by column as above. At the leaves the core
reset reached partition 3 through 20 stages that ran east, back west and
east again, and missed by 140 ps after the tree; with the branch it is no
longer among the misses. The repair after stitching buffers the new trunks. On the placed top
this took the overflow before the router's rounds from 36,213 to 3,903
(``runs/top_congestion.rst``).

Clock tree at the top
---------------------

``flow/basanite_xbar/cts.tcl`` builds the trunk of the specification before
the tree builder runs. It follows ``clk`` through the clock multiplexer, finds
the eight partition clock pins and the spine, and marks the central hot spot,
the spine's 20 um bins with 55% or more of their area in cells joined to the
one nearest the die's centre. Four taps, one for each partition column, are
joined in pairs by splits, and ``BUFx16f`` repeaters about 100 um apart carry
the trunk east from the multiplexer. Every trunk cell is moved to the nearest
site outside the hot spot. With the centre band at 40% no bin reaches 55%,
and the trunk cells then stand where the trunk needs them. The 230 clock gates of the top's registers are
swapped to ``ICGx2_ASAP7_75t_SL`` first, and the tree below each tap is built
from SLVT buffers.

The script then removes the tree builder's delay buffers on the trunk and in
the taps' trees, and pads each branch with ``BUFx2`` delay cells. The taps and
the configuration clock gate are padded to the partition pins plus the
partition's own insertion delay (``partition_clock_insertion_ps``), and each
partition pin gets a ``BUFx16f`` driver of its own beside it, padded to the
register mean less that delay. A column buffer one row above each tap drives
the tap and its column's two partition drivers. Without it each split drove
one net of about 360 um, and on the extracted layout the partition pins came
150 ps after the split, against 68 ps at the tree's estimate
(``runs/top_routed_clock.rst``). The generated ``cfg_clk`` is set aside while
the branches are measured, because with both corners loaded OpenSTA reads its
latency about 150 ps early at the slow corner. With it set aside, ``clk``
reaches the configuration registers through their gate, and the gate's own
gated branches are padded to the later of their mean and its free
registers, because one repeater beside the gate carries both. Before that, every clock
wire below the gate longer than 60 um is repeated (``repeat_far_loads``). The
gate stands at the west end beside its enable's port, and the tree builder
joined it to its tree's root 219 um away by one wire and made a leaf of 15
registers 203 um wide, which missed the slew limit at global route by up to
92 ps. Delay cells at and below the gate are ``BUFx2`` in SLVT. With the LVT
cells of the core tree, the configuration registers met the core registers at
SS and came 37 ps early at FF (``runs/top_cfg_clock.rst``).

OpenROAD's setup and hold repair are replaced at the top by bulk rounds
(``flow/basanite_xbar/closing.tcl``). With the clocks propagated, OpenSTA keeps
each register's clock path on its data arrivals for reconvergence pessimism
removal, so the top carries about 35,000 clock records and 20 million arrivals
where it has 360,000 pins. One full timing then takes 75 to 97 s, and every
repair move that touches the grant cone re-times most of the design
(``runs/top_repair.rst``). Each bulk round is read from one full timing instead.
Setup swaps every cell on the paths below a margin to SLVT, worst path first,
until the SLVT share reaches 22% after the tree and 27% after global routing.
The port buffers, which are kept from repair so that none is removed, are
swapped too: a swap keeps the buffer, and the input buffers took 46 ps of the
320 ps that a slave port's ready input has inside the block.
Hold puts ``HB4xp67`` delay cells ahead of each endpoint below the hold margin
at either corner, as many as the endpoint's setup slack allows. Paths that
start or end on ``cfg_clk`` are left out of the hold rounds, because with both
corners loaded OpenSTA mixes the corners in a generated clock's latency. They
still have to be read one corner at a time and mended on the routed layout.

The tree is balanced on clock wires estimated as M5, and the routed clock nets
are slower, most of all in the packed east half of the spine. The
global-route stage therefore balances the clock once more on the routed wires
(``flow/basanite_xbar/route_clock.tcl``) before its repair rounds. It repeats
the tree stage's steps with the procedures of
``flow/basanite_xbar/clock_procs.tcl``: late clock gates are fed from further
up their tap's tree and early branches are padded to their tap's gated mean,
the taps are padded to the latest tap, and the partition pins to the register
mean less the partition's insertion delay. The configuration clock's gate is
then padded by as much as these steps moved the core registers' mean, in
steps of the measured gain of a delay cell. On the routed top of
``c9852f7``, where this stage left the gate out, the configuration domain's
134 registers came about 100 ps before the core registers on the extracted
layout, and the configuration port missed hold by up to 51.6 ps at FF. The
generated clock can't be set aside here as in the tree stage, because by
this stage the port budgets name reference pins, and OpenSTA stopped on
ORD-2018 once a clock that they name was deleted. On routed wires the first delay
cell of a branch can read as no gain at all, because the net it leaves is
routed again, while every further cell adds about 17 ps. The stage's padding
therefore steps by the median gain over all padded branches, keeps the last
good reading when that median is under 5 ps, and adds four fifths of what the
step calls for in each pass.
