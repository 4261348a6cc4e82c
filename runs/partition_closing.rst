Partition closing run
=====================

Run: ``make THREADS=12 xbar_master-final xbar_master-abstract`` from an
empty partition folder, with the RTL of commit ``706d07d`` and the flow of
commit ``181f12e``, then ``signoff run signoff/xbar_master.toml --record``.
The first whole run found two faults of the flow, which were fixed and
rebuilt from detailed routing on.

What changed from the first pass
--------------------------------

- The RTL assertions judge a module only after its registered reset has
  been seen low. From random and all-ones starts the reset reads high for
  its first cycles, and every gate-level run from seed 2 and all ones had
  failed at the first edge.
- Placement puts a ``BUFx2`` between every port and its logic (650) and
  marks them dont-touch, so that setup repair keeps them. Eight ports had
  met logic directly.
- The placement density went from 0.62 to 0.58, because the first pass
  packed cells into dense blocks.
- A stage ``5_2_eco`` repairs the last hold misses on the extracted routed
  layout by Vt swaps, which keep every footprint, pin and wire.

Trials and stopped runs
-----------------------

- The Vt-swap repair was first tried by hand on the first pass's routed
  database (commit ``28f9ac8``). It made 248 swaps and took hold at FF from
  -9.6 ps to +2.2 ps, with setup going from +30.7 ps to +7.4 ps. Nothing was
  rerouted, so the approach replaced the buffer ECO, whose detailed routing
  had rerouted every net.
- The first build's tree stage stopped in hold repair with RSZ-3009, where
  it would have buffered a port net whose only load was a dont-touch port
  buffer. Hold repair now lifts the mark while it runs.
- The gate-level runs of the top's synthesized netlist, from three random
  starts and all ones, were run with ``signoff run --only gatesim`` on the
  new RTL. All 12 pass, which shows the assertion fix at the top too, where
  the partition runs as RTL.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Cells
     - Note
   * - placement
     - +25.4
     - ideal clock
     - 21,386
     - 47.4% utilization, 650 port buffers
   * - clock tree
     - -3.1
     - +3.8
     - 26,015
     - 2,960 hold buffers, insertion 285 ps estimated
   * - global route
     - +5.3
     - +3.8
     - 26,281
     - no overflow, 272 hold buffers
   * - detailed route
     - n/a
     - n/a
     - 26,281
     - 10,208 markers after the first pass, 0 after 2 h 01 min
   * - hold swaps
     - +20.3 before, +14.0 after
     - +0.3
     - 26,281
     - 132 flip-flops LVT to RVT, one SRAM clock buffer LVT to SLVT
   * - final, extracted
     - +14.0
     - +0.3 (SS +12.3)
     - 26,281 and fill
     - 53.9% utilization before fill

Detailed routing took 2 h 01 min at 12 threads, against 2 h 55 min at 8
threads in the first pass, with about as many markers after each pass
(10,208, 1,493 and 945 against 10,075, 1,454 and 1,127) and about as much
processor time (21 h 19 min against 20 h 36 min). The lower density did not
make routing faster, and the gain is the thread count.

The routed layout met hold already: the write table's SRAM, clocked 36 ps
late in the first pass, was not late this time. Of the 130 endpoints below
the 4 ps margin that flat timing needs, the swaps raise all but two to it,
and the worst stays at +0.3 ps.

Faults found by the first whole run
-----------------------------------

The first whole run, on the database that the swap stage wrote, failed
grid, routing, IR, DRC and LVS, and passed everything else, including the
gate-level runs (24 of 24), slack, electrical and the mutants.

- ``global_connect`` skips dont-touch cells, so the 650 port buffers had no
  supply (1,300 pins, and IR could not count their current). The final
  stage now lifts the mark first.
- The swap stage wrote its database after OpenRCX had reordered the
  routed wires. Written to DEF and read back, those wires end differently:
  sign-off's routing check read 7,888 M2 minimum-area markers and 2,210
  corner-spacing markers (11,285 in all), and the GDS, streamed from the same DEF, missed 8
  short M2 stubs and broke M2 and M3 corner spacing 651 times. The stage now
  chooses the swaps in one session and applies them to the routed database,
  as the router left it, in another. Its DEF is then the router's.

Sign-off
--------

The second whole run, on the rebuilt final stage, ends in SIGNOFF PASS: 27
checks pass and 7 have nothing to judge (frozen, antenna, rebuilt, levels,
goals, faults, record). It took 29 minutes at ten threads, and its figures
are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, SS, extracted
     - +3.8 ps, ``mst_awaddr[31]`` to the write table SRAM's ``addr_in[7]``
   * - hold, FF, extracted
     - +4.0 ps (TT +5.7 ps, SS +12.3 ps)
   * - port skew, SS
     - 25.4 ps from the mean of 258.3 ps, at most 50 ps
   * - clock slew, TT
     - 40.5 ps, at most 60 ps
   * - electrical
     - no slew or capacitance over its limit, every port buffered
   * - gate-level runs
     - 24 of 24, from three random starts and all ones, on both netlists
   * - IR drop, static
     - VDD 0.182%, VSS 0.194%, at most 0.8%
   * - power, TT, workload run
     - 11.45 mW
   * - coverage
     - lines and branches 100%
   * - mutants
     - 30 of 30 and 19 of 20 caught
   * - DRC, LVS, routing
     - pass; 30,271 markers in 13 rules that stock blocks also break, on 36
       of 112 windows

The flow's own final report reads setup +14.0 ps. Sign-off's worst path
starts at an input port, which it times with the drivers, loads and windows
of its own port entries. The two reports were not compared path by path.

Own checks
----------

On the final database and netlist:

::

   scan shift: chain 0: length 3534, parity 0, 129 bits compared, 0 differ
   scan shift: chain 1: length 3533, parity 1, 130 bits compared, 0 differ
   SCAN SHIFT PASS xbar_master: 2 chains (85 s)
   RESET X PASS xbar_master: 13 control outputs known after every reset (24 s)
   PASS  xbar_master    slvt_share       measured 1.1% (280 of 26281 cells)
   PASS  xbar_master    parasitics       measured 0 drivers partly annotated
   PASS  xbar_master    insertion/clk    measured 258.3 ps over 7067 registers
   PASS  xbar_master    skew/clk         measured 30.4 ps off at u_read_response.u_beats.entries[1][2]
   FLOORPLAN CHECK PASS (utilization 53.9% before fill, 2 chains of 3534 and 3533)

The floorplan check now follows hold delay cells along a chain, since hold
repair put one on ``scan_in[1]``, and leaves fill out of the final
utilization. The targets are read on sign-off's SS parasitics of this run.

Mutants
-------

With the testbench of commit ``2195d8f``, 30 of 30 drawn mutants and 19 of
20 control mutants are caught. Survivor 95 (``rtl/xbar_master_request.sv:302``,
``room`` stuck at 1 in ``occupancy < QUEUE_DEPTH && room``) changes no
output in any run that was tried: whenever the queue test lets ``awready``
rise, the send-or-drop record holds at most 36 entries, so ``room`` is
already true. It stays listed, because no proof of that was run. The top's
CI draw leaves ``rtl/xbar_master_request.sv:125`` (``slice_size[1]``
inverted), which changes a value only while the port slice is empty and no
output reads it. A testbench that hashed every output in every cycle saw no
difference under it in six runs.

Layout
------

.. image:: pictures/xbar_master_closing.png

The picture is drawn by ``make xbar_master-picture PICTURE_STAGE=6_final``
from this run's ``6_final.odb``, fill in grey. The cells still gather in four
dense blocks with empty strips between them, as at a density of 0.62, which
fits the unchanged routing time. The blocks' cause was not found in this run.

Open
----

- The clock insertion delay rose from 248 to 258 ps at SS (139 to 146 ps at
  FF), and the builder's delay buffers were not trimmed, since the free and
  gated registers came out within 4 ps. The top's trunk budget now uses the
  new figures, but no top tree has been built on these views.
- Detailed routing still takes two hours.
- The targets check first read sign-off's SPEF of the previous layout, which
  matched this one only in part, and reported 285.5 ps of insertion. It now
  fails unless every routed net is annotated; given the old SPEF it reports
  23,097 drivers partly annotated and fails.
