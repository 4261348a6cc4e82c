Partition hold, flat in the routed top against alone
====================================================

The partition's closing settings keep a hold margin of 4 ps for the
difference between the partition timed alone and timed flat inside the top.
This record measures that difference on the routed top of ``2fc357a``, the
commit of the top's configuration-clock tree (``runs/top_cfg_clock.rst``),
with the partition of its sign-off run at ``0206e87``. Between the two
commits nothing changed in the RTL, the partition's constraints,
``flow/lib`` or ``flow/xbar_master``, so the partition is the one that the
top was built on.

The routed top of 2fc357a
-------------------------

``make THREADS=14 basanite_xbar-route`` ran alone on the machine from the
global route of ``2fc357a``. It left no marker after nine iterations in
5 h 43 min (20,559 s), with 66,007, 16,730, 14,111, 711, 65, 17, 14, 14
and 0 markers after each (the route of ``c9852f7`` took 2 h 46 min over
eight). The first
three iterations took 1 h 11 min, 1 h 44 min and 1 h 17 min, and the route
peaked at 36.7 GB.

``make THREADS=14 basanite_xbar-final`` then ran the routed ECO and the final
stage. The ECO read setup at -126.5 ps on the extracted layout (global route:
-50.0 ps), swapped 1,216 cells faster over ten setup rounds and a slew round,
and reached -75.7 ps; its 400 hold swaps took the hold WNS from -149.5 to
-138.4 ps, both corners loaded. The final stage's report, both corners
loaded: setup WNS -75.7 ps (TNS -11,282.7 ps) at SS, hold WNS -65.4 ps at SS
and -138.3 ps at FF, SLVT 13.6% of all cells, 78,297.0 um2 of cells with the
fill. These are the flow's figures; no whole sign-off run of this top ran.
Its picture is ``runs/pictures/basanite_xbar_final_2fc357a.png``.

Sign-off's parasitics
---------------------

``signoff run signoff/basanite_xbar.toml --only parasitics`` wrote the top's
final netlist and its extracted SPEF (105,602 nets) from the final database.
``make -k check-hold-penalty`` then timed the partition alone from its
sign-off run, and the top with its eight copies flat, at FF with the
sign-off parasitics of both levels (``checks/hold_penalty.tcl``). Every
instance had a Liberty cell and every loaded net its parasitics.

Results at FF
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoints compared
     - Worst alone
     - Worst flat
     - Largest penalty
     - Penalty above 4 ps
     - Scan links (``SI``): largest penalty
     - Endpoints with a penalty of 1 ps or less: worst flat
   * - ``func``
     - 114,992 (8 copies)
     - +4.0 ps
     - -14.2 ps, ``u_master1`` ``mst_rvalid`` register
     - 25.4 ps, ``u_master1`` ``u_wr_table.u_macro/ce_in`` (alone 33.3, flat 7.9 ps)
     - 1,784
     - 0.004 ps (56,536 links)
     - +4.0 ps
   * - ``shift``
     - 172,776 (8 copies)
     - +4.0 ps
     - -15.4 ps, ``u_master1`` ``mst_rvalid`` register
     - 26.6 ps, ``u_master1`` ``u_wr_table.u_macro/ce_in`` (alone 33.3, flat 6.7 ps)
     - 1,795
     - 0.004 ps (56,536 links)
     - +4.0 ps

``make check-hold-penalty`` fails in both modes: a partition endpoint misses
hold in flat timing, and the largest penalty is over the 4 ps margin.

Where the penalty comes from
----------------------------

The penalties fall in two groups. In ``func``, 27,751 endpoints read worse
flat than alone: 25,945 of them by at most 1 ps, 22 by 1 to 4 ps, and 1,784
by more than 4 ps; in ``shift``, 27,758, 25,943, 20 and 1,795. The scan links,
which run from one partition register to the next, read at most 0.004 ps
worse (56,536 links), and every endpoint with a penalty of 1 ps or less
keeps at least +4.0 ps flat. The margin of 4 ps covers those.

By name, the 1,784 endpoints over 4 ps in ``func`` are registers and SRAM
pins next to the partition's inputs: 584 write-data slice registers, 416
write and 416 read address lookup registers, 114 SRAM ``addr_in`` and 16
``ce_in`` pins, the response counters and indices, the credit, valid and
retire registers, and two clock gates' enables. Alone, paths into them
start at the partition's input budgets. The two worst, reported in full,
start at the top's own ports ``mst1_rready`` and ``mst1_awvalid``; the start
points of the others were not traced. Those two start at the top's input
delay of 362.3 ps from its clock, and reach a partition register whose clock comes through the
top's trunk and the partition's tree at 420.4 ps. The flat penalty there is
the top's input path arriving earlier, against the partition's clock, than
the partition's input budget assumes: it sits in the top's port budgets and
the clock latency at the partition's pins, not in the partition's own hold
repair.

What is left open
-----------------

- The measured penalty is 25.4 ps in ``func`` (26.6 ps in ``shift``),
  against the 4 ps margin, and flat timing misses hold at partition
  endpoints by up to 14.2 ps (15.4 ps in ``shift``). Both stand in
  ``signoff/pending`` under ``hold_penalty``.
- Raising the partition's hold margin to the largest penalty would pad
  every path in the partition, the scan links among them, where the penalty
  is under 1 ps; a 10 ps margin ran out at 4,684 buffers (flow guide). The
  misses are at endpoints next to the partition's inputs, so the partition's
  input budgets or the top's port paths into them are where a fix would go. Neither was changed in this run, the partition was not
  closed again, and its sign-off at ``0206e87`` stands as it was.
- The top's own figures above are the flow's, with both corners loaded; no
  whole sign-off run of this routed top ran.
