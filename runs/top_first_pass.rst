Top first pass to GDS
=====================

This record takes the top from its global route through detailed routing to
GDS, with timing still short in the grant cone, and records four trials
against that cone and the sign-off run on the first GDS. Every run here is on
the machine of ``runs/top_route_clock.rst``.

Tree and global route again
---------------------------

Commit ``503c5ea`` moved the padding loop shared by the tree and the
routed-clock balance into one procedure, so ``make THREADS=8
basanite_xbar-final`` ran both top stages again. They took 1,301 s and
1,463 s and gave the recorded figures exactly:

::

   4_cts:   setup WNS slow (ps) -185.7   setup TNS slow (ps) -40913.5
   5_1_grt: setup WNS slow (ps) -301.0   setup TNS slow (ps) -138219.6
            hold WNS fast (ps)  -176.0   cells 123514   SLVT share (%) 17.1

The new ``5_1_grt.odb`` differs from the earlier one in 4,157 bytes of its
142 MB, but the DEF and the route guides written from the two are identical.

Where the grant cone lies
-------------------------

A session by hand timed the global-route database with placement parasitics
(WNS -248.3 ps, 2,526 failing endpoints) and read where the cells of the
failing paths and the cone's registers stand. The die is 576 um wide, and the
spine runs between y 87 and y 199 um.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - x (um)
     - Median x (um)
   * - on failing paths, 5th to 95th percentile
     - 5,624
     - 288 to 462
     - 378
   * - AR head registers
     - 384
     - 170 to 445
     - 264
   * - AW head registers
     - 352
     - 207 to 485
     - 356
   * - tracker ``entry_valid``
     - 32
     - 326 to 360
     - 334
   * - wait-mask registers
     - 192
     - 339 to 378
     - 369

The specification's budget for the grant cycle assumes that no wire leaves the
centre band. The placer spreads the heads over 275 um instead, drawn toward
each master's transport wires, and the worst path carries about 300 ps of wire
and repeaters.

Trials against the cone
-----------------------

Four changes were tried in a second working copy, and none was kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Where judged
     - Before
     - After
   * - Size up every cell on a failing path whose stage delay exceeds 40 ps,
       one drive step a round, three rounds
     - global-route database, placement parasitics
     - -248.3 ps, TNS -282,409 ps
     - -263.1 ps after the first round, -243.5 ps (TNS -294,645 ps) after
       the third
   * - Keep the request buffers' 1,136 head registers off clock gates, with a
       load multiplexer each (``dffunmap -ce-only`` ahead of ``clockgate``)
     - synthesis
     - 81,332 cells, 231 gates
     - 86,069 cells (+4,737), 223 gates; not placed
   * - Place twice, drawing 3,876 cone registers into x 296 to 428 um after
       the first placement and holding them there through the second
     - placement, ideal clocks
     - -497.7 ps before repair, -44.4 ps (TNS -13,165 ps) after
     - -415.5 ps before repair, -174.9 ps (TNS -304,910 ps) after
   * - Clock the same registers, and the gates above them, from one tap
       (1,204 sinks moved to tap 2), then the tree and global-route stages
     - tree and global route, both corners loaded
     - -185.7 ps after the tree; -268.5 ps (TNS -161,551 ps) after the
       global-route rounds, -301.0 ps at the stage's end
     - -189.1 ps after the tree; -229.0 ps (TNS -113,901 ps) after the
       rounds, -487.2 ps (TNS -680,150 ps) at the stage's end

Sizing made the first round worse, because a larger cell loads the stage
before it, and the three rounds gained 5 ps. The multiplexers would give the
heads their registers' own clock, about 140 ps later than a gate's, but the
paths to the write slots miss by about 230 ps without any gate, so the gain
is bounded by those, and the top's cell count is already over its limit. The
two-pass placement shortened the cone by 82 ps before repair, but the repair
then stalled, and the worst paths moved to the write crossbar's route queues
and to the R return. A placement region for the same registers was refused by
global placement (GPL-0301), which counted 13,383 um2 of fixed area in the
14,577 um2 region.

On one tap the cone's launch and capture clocks share their tap, where on
the stage's tree the worst path's launch register hung from tap 2 and its
capturing gate from tap 1, whose clock paths part at the trunk's split nearest the root. The
global-route rounds then reached -229.0 ps, 39.5 ps better than the stage's
own, with 4,451 hold cells against 5,250. After hold repair, legalization
(24,790 um of displacement against 16,518 um) and the incremental reroute,
setup fell to -487.2 ps and hold TNS at FF to -397,475 ps, against -65,662 ps.
That loss at the stage's end is not explained, so the change was not kept,
and it is the next trial to read.

Detailed routing
----------------

The top's detailed routing first ran by hand with six threads on the stage's
database. Its first iteration took 1 h 6 min, peaked at 32.8 GB and left
59,766 markers (55,219 in the earlier trial). It was stopped 13 minutes into
the second iteration, at 50,946 markers, so that the stage could run again
under ``make`` with twelve threads.

The shared detailed-route script stops on any marker, and the top's first
pass should reach GDS whatever is left, so the top now has its own script
(``flow/basanite_xbar/detail_route.tcl``, commit ``de66bad``). It stops after
24 iterations, counts the markers into its log and writes the database. With
``make THREADS=12 basanite_xbar-final`` the route took 2 h 19 min, peaked at
36.4 GB and ended with no marker after nine iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Markers
     - 59,773
     - 15,441
     - 13,128
     - 826
     - 95
     - 12
     - 6
     - 6
     - 0
   * - Time (min)
     - 29.5
     - 41.4
     - 32.3
     - 20.2
     - 5.5
     - 4.2
     - 1.6
     - 0.8
     - 3.3

The first three iterations take three quarters of the time. The rest of the
2 h 19 min went to pin access and track assignment. Wire on M2 to M7 comes to 298,647, 345,995, 458,648, 148,911,
206,159 and 18,687 um, 1,477,050 um in all, with 1,423,945 vias.
``check_antennas`` finds no violation, since the kit
states no antenna rules.

Hold repair and finishing
-------------------------

The shared hold ECO stopped on the routed top at its first failing output
port, which has no instance (``eco.tcl`` line 195, invalid command name
``NULL``). The top's copy (``flow/basanite_xbar/eco.tcl``, commit
``d0b34ea``) leaves port endpoints to their budgets and stops at 400 swaps.
On the extracted layout with both corners loaded:

::

   ECO: before, hold WNS -350.38 ps, miss below the 10 ps margin -69909.05 ps; setup WNS -368.77 ps
   ECO: round 0, 1095 endpoints below the margin
   ECO: after 402 swaps, hold WNS -307.88 ps, miss below the margin -61893.08 ps; setup WNS -368.77 ps

The ECO took 727 s, the final stage 187 s and the GDS merge 20 s. The final
report reads the OpenRCX SPEF at both corners:

::

   setup WNS slow (ps)      -368.8
   setup TNS slow (ps)      -305984.2
   hold WNS slow (ps)       -307.7
   hold TNS slow (ps)       -40766.5
   hold WNS fast (ps)       -172.8
   hold TNS fast (ps)       -41650.9
   SLVT share (%)           12.8

Setup is 67.8 ps worse than at global route, and every failing path is still
the grant cone, from ``u_request_network.entry_valid[1]`` to the same clock
gates and write slots. The 1,095 hold endpoints are mostly the configuration
block's scan inputs, which miss by about 150 ps at FF, more than a Vt swap
gives. The SLVT share is counted here with the fill cells, which dilute it.

.. image:: pictures/basanite_xbar_final.png

The picture is drawn by ``flow/lib/picture.tcl`` and
``flow/lib/draw_placement.py`` from this run's ``6_final.odb``.

Sign-off run on the first GDS
-----------------------------

``signoff run signoff/basanite_xbar.toml -j 10`` ran whole on this GDS, with
``signoff/pending`` as it stood before the run. Beside it,
``--only timing,layout`` ran with four cores into a folder of its own, so that
the timing and layout figures would come even if the whole run did not end
in the session.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, bench, coverage, mutants
     - pass
     - every bench run passes on the RTL
   * - gatesim
     - passes, but fails on its pending row, which had to go
     - the bench passes on the synthesized and the final netlist
   * - structure, crossings, placement, macros, grid, antenna, power, ir,
       corners, parasitics, drc, lvs
     - pass, but fail on their pending rows
     - static IR drop 6.7 mV (0.95%) on VDD and 6.0 mV (0.86%) on VSS at 0.7 V, against at most 1.6%; the deck ran
       on 337 of 1,682 windows and judged nothing beyond the 15 rules that
       stock blocks break too (365,362 markers there)
   * - size
     - open
     - 78,637 cells of the top's own, buffers and ties aside, against 60,000
   * - equiv, rtl
     - open
     - 16 of 2,512 partition inputs differ: the scan inputs that the scan
       stage rewires through lockup latches
   * - electrical
     - open
     - 228 pins over the 320 ps slew limit at SS; 15 ``scan_in`` ports
       without a buffer
   * - slack
     - open
     - setup -368.8 ps at SS (2,634 of 37,811 endpoints) and -93.5 ps at TT;
       hold -116.0 ps at FF (1,816 endpoints) and -107.6 ps at SS
   * - clocks, sdc, constrained, exceptions
     - open, cut off
     - the timing audit did not finish in 60 minutes

LVS passed later in the run (4,641 s): the kit has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins, and only the pending row
failed. The timing audits behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` ran single-threaded with the top's clocks propagated, did not
finish within the 60 minutes that ``patience = 3`` allows, and were cut off.
The whole run had not reported ``routing``, ``levels`` or ``record`` when
this record was written, so it gave no verdict.

The ``--only timing,layout`` run ended with SIGNOFF FAIL in 5,213 s. Its
routing check passed but for its pending row (six of seven items), and its
``report.json`` names commit ``a40a889``, the repository's commit when it
ended; the layout is ``d0b34ea``'s, and the later commits changed only
records. The project's IR maps and flat timing were run on that run's
folder.

``make check-ir-maps`` drew both rails, with the worst drop of 6.683 mV at a
placement buffer in the spine's logic and 6.004 mV on VSS at a trunk split:

.. image:: pictures/basanite_xbar_VDD_ir.png

.. image:: pictures/basanite_xbar_VSS_ir.png

``make check-flat-timing`` timed both levels' final netlists with each
instance's SPEF, and fails on the negative slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS flat, top's run (ps)
     - Hold WNS flat, top's run (ps)
   * - func, SS
     - -368.8, -368.8
     - -104.3, -107.6
   * - func, FF
     - +26.7, +26.7
     - -116.0, -116.0
   * - shift, SS
     - +3,835.4, +4,297.2
     - -104.3, -110.6
   * - shift, FF
     - +4,573.4, +4,584.8
     - -116.0, -116.0

Flat hold TNS at FF is about 16 ns worse than the top's run reads through
the partition's timing model, and in shift at SS flat setup is 461.9 ps below
the top's, both with ample margin.

Whole runs with the audits finished
-----------------------------------

The first whole run did end, after this record was first written, with
SIGNOFF FAIL in 5,437 s: its cut-off audits and the pending rows that had to
go. The audit of each mode at SS takes the ports one at a time, first with
no constraints and then with them, and on the routed top the second pass
takes about a second a port. ``patience = 16`` now lets it finish.

``make signoff SIGNOFF_OUT=... SIGNOFF_THREADS=5`` then ran at commit
``3c0456c`` on the same layouts, with both levels' runs side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - ``signoff run signoff/xbar_master.toml``
     - 1,102 s
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/basanite_xbar.toml``
     - 7,675 s
     - SIGNOFF FAIL: 21 pass; sdc, constrained and exceptions pass but for
       their pending rows; size, slack, clocks, electrical, levels and record
       open

The timing audits passed in 7,456 s (sdc 21 of 22 items, constrained 19 of
20, exceptions 3 of 4, the misses being the rows to remove). Equivalence and
the RTL check passed with the partitions' scan inputs held at 0 under
``[[inserted]]``, and routing passed. ``clocks`` fails on port skew (64.1 ps
at SS against 50 ps, 13 of 1,649 port registers, worst
``release_id[22]``; 67.0 ps at TT and 78.6 ps at FF at the core reset
register) and on the clock slew at the lockup latches (286.6 ps at TT
against 60 ps, 62 pins). ``levels`` looked for the partition's run under
``build/signoff`` alone, where this run had not written it, and ``record``
needs a run with ``--record``.

The project's own checks then ran in the same ``make signoff`` on both
levels' final databases and these runs' folders:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - scan shift simulation
     - pass, 2 chains (23 s)
     - pass, 16 chains of 4,629 and 4,630 flip-flops (205 s)
   * - four-state reset simulation
     - pass, 13 control outputs (8 s)
     - pass, 83 control outputs (78 s)
   * - floorplan targets on the final database
     - pass, 11 items
     - pass, 21 items
   * - targets outside sign-off
     - pass: insertion 258.3 ps, within 30.4 ps of the mean, SLVT 1.1%
     - fail on the clock (below); SLVT 16.9%, clock nets and bumps pass
   * - flat timing, both netlists and each instance's SPEF
     - n/a
     - fails on negative slack: func SS setup -368.8 ps flat and in the
       top's run, hold -104.3 against -107.6 ps; func FF hold -116.0 ps in
       both; in shift flat hold -104.3 ps (SS) and -116.0 ps (FF)
   * - IR maps
     - VDD 1.277 mV, VSS 1.355 mV, at the read table's SRAM
     - VDD 6.516 mV, VSS 5.874 mV, both at placement buffers near x 404 um

The top's ``report.json`` names commit ``52e4dce``, which came in while the
run was ending; the run had started at ``3c0456c``, and ``52e4dce`` changed
only the Makefile, the pending rows and the sign-off configuration that the
run had already read.

The top was run again whole with ``[[macro]] report`` pointing at the
partition's run and with ``--record``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, structure, equiv,
       rtl, crossings, placement, macros, grid, power, ir, drc, lvs, corners,
       parasitics, sdc, constrained, exceptions, routing, goals
     - pass
   * - levels
     - pass, on the partition's run of the same GDS and RTL
   * - record
     - 18 figures written to ``runs/signoff.csv``
   * - size, slack, clocks, electrical
     - open, each on its pending row with the figures above

It ended with SIGNOFF OPEN in 7,557 s at five threads: everything that fails
is on the pending list. Its ``report.json`` names commit ``52e4dce``, at
which it ran.

Targets on extracted parasitics
-------------------------------

``check-targets`` had read the SPEF only from ``build/signoff`` and
otherwise estimated the parasitics from placement, so the top's targets above
were read on the platform's 51 ohm/um clock wires. It now reads the SPEF of
``SIGNOFF_OUT`` and fails on a routed database without one (seen once with a
missing file: ``FAIL xbar_master parasitics``). In ``make signoff`` both
levels were read on their runs' SS SPEF. The partition's insertion, which
sets the top's limit, then reads 258.3 ps where the estimate gave 285.5 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Estimated from placement
     - Extracted (``make signoff``)
   * - ``clk`` insertion, mean of 17,566 registers
     - 843.2 ps, limit 586 ps
     - 754.3 ps, limit 558 ps
   * - registers, earliest to latest
     - 645.1 to 971.2 ps
     - 618.3 to 837.3 ps
   * - ``cfg_clk`` insertion
     - 648.5 ps
     - 629.9 ps
   * - worst partition clock pin plus the partition's insertion, against
       the register mean
     - 175.0 ps off (``u_master4``)
     - 156.2 ps off (``u_master2``, pin at 652.2 ps)

Every partition's clock pin came later on the extracted layout than on the
global routes that the clock was balanced on (524 to 547 ps there): with OCV
the late arrivals are 542 to 694 ps. The longest is the split net that feeds
the taps of columns 2 and 3 and the four partition drivers beside their
pins, a star about 150 um across, routed mostly on M4 and M3. This is the
hold miss at the master ports of partitions 2 and 6 (-107.6 ps at SS into
``u_master2/mst_rready``), whose budgets count from the register mean.

Partition clock trim, chosen on the routed layout
-------------------------------------------------

``flow/basanite_xbar/clock_trim.tcl`` reads a routed database, extracts it,
and lists for each partition driver the delay cells to take out of its chain
so that its pin comes to the register mean less the partition's insertion.
On a copy of this layout's ``5_2_eco.odb`` it aimed the pins at 497.4 ps
(SS, midway between early and late) and chose 23 cells:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pin before (ps)
     - Chain cells, taken out
     - Pin expected after (ps)
   * - ``clock_partition_0_north``, ``_0_south``
     - 553.9, 554.6
     - 13, 2 each
     - 512.8, 513.5
   * - ``clock_partition_1_north``, ``_1_south``
     - 569.7, 569.2
     - 13, 3 each
     - 509.7, 509.2
   * - ``clock_partition_2_north``, ``_2_south``
     - 652.2, 634.4
     - 8, 7 and 6
     - 519.2, 522.7
   * - ``clock_partition_3_north``, ``_3_south``
     - 508.7, 510.2
     - 5, none
     - as before

``flow/basanite_xbar/clock_trim_apply.tcl`` takes the cells out of the routed
database and routes the changed nets again. It did not finish: the first
detailed route stopped ten minutes in on DRT-1231, at the scan enable pin of
a request buffer entry in master 6 that the edit had not touched, and the
next two, with that pin's net routed again too, were killed for memory in
their first iteration (28.7 GB at 8 threads and 33.6 GB at 6, with the whole
sign-off run beside them). The trim is therefore not a stage of the flow yet,
and the hold figures above are without it. It needs a session of its own
with the machine's memory to itself.

Not done
--------

- The top's timing: the grant cone is the whole setup miss, and the four
  trials above did not mend it. The RTL now forms the wait masks ahead of
  the load (``runs/grant_masks.rst``), and the top with that change has not
  been routed.
- Hold at the master ports of the late partitions (above), for which the
  clock trim is chosen but not yet applied, and at the configuration block's
  scan inputs (about -116 ps at FF), which needs delay cells on the routed
  layout and not Vt swaps.
- Port skew and the clock slew at the lockup latches, which fail
  ``clocks``.
- The slew misses and the 15 ``scan_in`` ports without a buffer, both left
  by the scan stage and the repair at the top.
