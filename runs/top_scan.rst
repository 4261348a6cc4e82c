Top scan stitching
==================

Run: ``make THREADS=6 basanite_xbar-scan`` at commit ``9ef5239``, on the
top's placed database and the partition's placed database, whose two chains
of 3,534 and 3,533 flip-flops the top joins. The stage took 703 s.

The top's 17,534 scan flip-flops are cut into 16 chains, one for each
partition chain. Each top chain runs through about 548 top flip-flops near
its partition, through the partition's chain, and through about 548 more
before its ``scan_out`` port, so every chain holds 4,629 or 4,630
flip-flops. A ``DLLx1`` lockup latch stands where a chain enters and where it
leaves a partition, 32 in all, so that the skew between the top's tree and a
partition's tree cannot break hold while shifting. The stage removes the 76
port buffers that placement had put on the ports that the chains now drive.

::

   Partition chains in build/xbar_master/3_place.odb: 3534 3533
   Top scan flip-flops: 17534, partitions: 8, chains: 16
   Chains stitched, 32 lockup latches added, 76 port buffers removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After stitching
   * - Setup WNS, TNS at SS (ps)
     - -23.4, -482
     - -18.5, -188
   * - Hold WNS at FF, ideal clock (ps)
     - -9.4
     - -9.4
   * - Cells, taps aside
     - 102,809
     - 103,064
   * - SLVT share
     - 6.2%
     - 6.8%
   * - Chain lengths
     - n/a
     - 4,629 to 4,630 (balanced within 0.03%)

The chains start and end 47 to 59 um from the west edge's scan pins, since
the first and last top flip-flops of each chain are chosen near its
partition. The floorplan check passes all 21 items on this database.

The scan shift and four-state reset simulations were run on the netlist of
this database, with the routed partition's final netlist behind each
partition instance (``make check-scan BLOCK=basanite_xbar`` and ``make
check-reset BLOCK=basanite_xbar``, with ``NETLIST`` naming a netlist written
from ``3_scan.odb`` by ``checks/write_netlist.tcl``, at commit ``6fe2d7c``).
Both pass. The shift took 1,042 s, most of it Verilator's compile of the
flattened netlist::

   scan shift: every one of 74070 scan flip-flops lies on exactly one chain
   scan shift: lengths 4629 to 4630, within 10%
   scan shift: chain 15: length 4629, parity 1, 130 bits compared, 0 differ
   SCAN SHIFT PASS basanite_xbar: 16 chains (1042 s)
   RESET X PASS basanite_xbar: 83 control outputs known after every reset (221 s)

Both must run again on the top's final netlist.

.. image:: pictures/basanite_xbar_scan.png

The picture is drawn by ``make basanite_xbar-picture PICTURE_STAGE=3_scan``
from this run's ``3_scan.odb``, in the colours of the placement pictures. The
partitions are blue. The spine's logic gathers in the central hot spot, east
of the die's middle, which the clock trunk must avoid (``runs/top_cts.rst``).

With every port buffered
------------------------

``make THREADS=4 basanite_xbar-scan`` at commit ``0c05ea1`` ran the top's
synthesis, floorplan, placement and scan stitching again, now with a buffer
at every port (3,402 of them) and on the partition's new placement views.
The stitching removes the buffers between each scan port and its partition
and buffers each scan output again once the chains are joined. It stopped
twice before that worked: once with ODB-0362, because the port buffers it
removes were dont-touch, and once with EST-0104, because the scan outputs
were buffered before the parasitics were estimated again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``9ef5239``)
     - With port buffers (``0c05ea1``)
   * - setup WNS, SS
     - -18.5 ps
     - -31.7 ps
   * - setup TNS, SS
     - -188 ps
     - -809 ps
   * - hold WNS, FF, ideal clock
     - -9.4 ps
     - +2.0 ps
   * - cells
     - 103,064
     - 101,175
   * - SLVT share
     - 6.8%
     - 7.4%

Setup stays within the -50 ps allowed before the tree. The scan shift and
reset simulations were run again on a netlist written from this
``3_scan.odb``, with the partitions' closing netlist, and both pass::

   scan shift: every one of 74070 scan flip-flops lies on exactly one chain
   scan shift: lengths 4629 to 4630, within 10%
   SCAN SHIFT PASS basanite_xbar: 16 chains (1090 s)
   RESET X PASS basanite_xbar: 83 control outputs known after every reset (239 s)
