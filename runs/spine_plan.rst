The spine placed by plan
========================

With the wait masks formed ahead of the load, the free timing-driven
placement packed the top's logic between x = 280 and 560 um at 57 to 63%,
and global routing did not converge in 56 rounds (``runs/grant_masks.rst``).
The placer follows the netlist's pull toward the slave ports on the east
edge, and a lower density alone had not moved the logic west
(``runs/top_repair.rst``). The spine is now placed by a plan in bands, which
the specification derives from the cycle budgets (section Spine), and
``flow/basanite_xbar/placement_plan.tcl`` applies it as one region a band
during global placement.

Trials
------

Each trial ran the place stage by hand from the top's floorplan at the RTL
freeze (``4d7b72e``), in a build folder of its own, with 8 threads. The
figures are the stage reports', at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - regions, timing-driven global placement at density 0.62
     - stopped with GPL-0307 (divergence) in the first timing-driven round,
       whose repair had added 15,172 buffers that belong to no region and
       find no room outside the regions
   * - 2
     - global placement without timing, each region filled to its own
       utilization (``-density uniform``)
     - global placement converged, then design repair stopped with RSZ-3006:
       a slave port ready net, driven from x = 474 um, needed a buffer before
       its port buffer, which was already held from the resizer
   * - 4
     - port buffers held from the resizer only after design repair; centre
       band at 40% (x = 158 to 418 um)
     - setup -261.6 ps after placement repair. The compares of cycle 2 miss
       by up to 179.9 ps, from the queues of masters 0 and 3 at the band's
       ends, and the table sequencer at the west end misses by 169.7 ps on
       the read data of the far partitions
   * - 5
     - table sequencer in the centre band; centre band at 50% (x = 183 to
       392 um)
     - setup -261.6 ps after placement repair, -66.3 ps after scan
       stitching; the compares miss by up to 143.8 ps after placement and
       30.3 ps after stitching

Trial 3 was a copy of trial 2 that stopped at the same place to name the net.
In trials 4 and 5 the three worst paths after placement run from ``scan_in``
ports on the west edge to the scan inputs of partitions 3 and 7, a wire of
about 500 um with no buffer. The scan stage replaces those connections with
lockup latches, and they are gone after it.

.. list-table:: Trial 5 by band, from the plan's own report
   :header-rows: 1

   * - Band
     - Cells
     - Cell area (um2)
     - Place (um)
     - Utilization
   * - centre
     - 69,559
     - 10,631.8
     - x 183 to 392
     - 50%
   * - east
     - 22,048
     - 3,346.5
     - x 392 to 575
     - 18%
   * - west
     - 369
     - 62.7
     - x 1 to 21
     - 3%
   * - return strip, each of 8
     - 245 to 254
     - 37.0 to 37.7
     - 4.32 um along the partition
     - 7%

After placement repair the design has 107,356 cells and 60.0% of the core
in use, macros counted.

Trial 5 then went on by hand through the committed scan stage, the tree
stage and the global-route stage, with 8 threads (scan 12 minutes, tree 15).

.. list-table::
   :header-rows: 1

   * - Stage
     - Free placement (``runs/grant_masks.rst``)
     - Trial 5
   * - scan stitching, setup WNS
     - +0.1 ps
     - -66.3 ps
   * - tree and its rounds, setup WNS, both corners loaded
     - -61.0 ps, worst path a cycle-2 compare from partition 0
     - -253.3 ps (TNS -25,432.5 ps), no compare or grant path in the 80
       worst
   * - tree, cells
     - 124,601
     - 121,062, 18.2% SLVT, 9,953 hold buffers
   * - global route
     - 49 extra rounds and 7 more, stopped after three hours
     - 24 extra rounds in 52 minutes without clearing the overflow, stopped

After the tree the compares and the grant cone are off the worst list, whose
last entry is +24.8 ps. The misses left come from three kinds of register
that the plan had put in the wrong band:

- ``tbl_wdata`` (51 of the 80 worst, down to -230.1 ps). These ``cfg_clk``
  registers feed the table port of every partition, and the plan had left
  them at the west end because they feed no named register. The far
  partitions are 500 um away.
- ``release_id`` (-170.0 ps from ``slv1_rid[4]``, -66.3 ps already after
  stitching). It samples the slave ports' R ID, but the plan had put it with
  the trackers that it feeds, about 180 um from its pin.
- The configuration slave at the west end and its sequencer in the centre
  band (-82.4 ps from ``sequencer_abort`` to a configuration clock gate's
  enable).

The worst path, ``cfgclk_en`` to the configuration clock gate's enable
(-253.3 ps, one cell), is the port budget of that enable against the gated
clock's latency, which the first pass also missed (-191.9 ps,
``runs/top_repair.rst``). The plan does not change it.

The plan now puts a register that feeds several partitions in the centre
band, one that samples a slave port in the east band and one that samples
the configuration port in the west band, and the whole configuration slave
in the centre band with its sequencer. These changes were checked on the
plan's sorting alone (the 28 ``release_id`` bits go east, ``tbl_wdata``,
``tbl_index`` and ``tbl_write`` to the centre, the ``cfg_`` port registers
west), and no placement has run with them yet.

.. image:: pictures/basanite_xbar_spine_plan_place.png
   :alt: Trial 5 after placement: the centre band filled evenly between x = 183 and 392 um, the east band to the edge

The picture is drawn by ``flow/lib/picture.tcl`` and
``flow/lib/draw_placement.py`` from trial 5's ``3_place.odb``.

Trial 6 ran the place and scan stages of ``e45af5c``, the plan with the
registers moved and the scan stage that buffers every ``scan_in`` port.

.. list-table::
   :header-rows: 1

   * - Stage, setup WNS at SS
     - Free placement
     - Trial 5
     - Trial 6
   * - placement repair, ``scan_in`` links aside
     - +0.3 ps
     - -143.8 ps
     - -69.3 ps
   * - scan stitching
     - +0.1 ps
     - -66.3 ps
     - -0.0 ps (TNS -0.0 ps)

After stitching, trial 6's worst paths are the cycle-2 compares of masters 4
and 7 and a slave port ready, all at 0.0 ps. Every chain holds 4,628 or 4,629
flip-flops and leaves ``cfg_clk`` only through its entry latch, and hold with
ideal clocks is +21.6 ps at SS.

.. image:: pictures/basanite_xbar_spine_plan_scan.png
   :alt: Trial 6 after scan stitching: the same bands, with the table port and configuration slave now in the centre band

The picture is drawn the same way from trial 6's ``3_scan.odb``.

After these trials the plan's two cone walks were merged into one
procedure. The bands that it gives every one of the 93,957 cells of the
floorplan were compared before and after the merge and are the same.

Not done
--------

Global routing of trial 5 had not cleared its overflow after 24 extra
rounds, where the first pass needed 10. The stage prints no overflow between
rounds, and its congestion map was not read before the run was stopped, so
it is not known whether the centre band at 50% or the boundary between the
centre and east bands, where the repair stacked a column of buffers, holds
the overflow. That is the next thing to read, at global route, before a
detailed route is tried. Trial 6 has not gone past scan stitching, so its
tree and global route are the next runs.

