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

Not done
--------

- The top's timing: the grant cone is the whole setup miss, and the four
  trials above have not mended it. The one-tap clock is the most promising,
  once it is known why the end of the global-route stage loses its gain.
- Hold at the configuration block's scan inputs (about -150 ps at FF), which
  needs delay cells on the routed layout and not Vt swaps.
- The slew misses and the 15 ``scan_in`` ports without a buffer, both left
  by the scan stage and the repair at the top.
