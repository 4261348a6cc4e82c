Top clock trunk, first trials
=============================

Runs: ``flow/lib/cts.tcl`` with ``flow/basanite_xbar/cts.tcl`` on the top's
scanned database (``3_scan.odb`` of commit ``9ef5239``), run by hand in a
scratch folder at four threads, once on the partition's placement views and
once on views written from a partition clock tree. Neither run reached
``4_cts.odb``: both were stopped in the first setup repair pass after about 50
minutes. A third run by ``make``, described below, was stopped at the same point.

The stock stage stopped at once on the top with ``invalid command name
"NULL"``, because its walk from a register towards the root expects every
cell on the way to have an ``A`` input and the clock multiplexer (an AO22)
has none. The walk now stops at such a cell, and the trim of the tree
builder's delay buffers is left to the level's own trunk script where there
is one.

The trunk
---------

The trunk script follows the clock port through the multiplexer, finds the
eight partition clock pins and the spine between the rows, and maps the
spine's cell area in 20 um bins. The bins with 55% or more of their area in
cells that join the one nearest the die's centre form the central hot spot,
here 26 bins from x = 301 to 441 um. Four taps, one per partition column,
two splits and a centre split join the columns in pairs, and repeaters about
100 um apart carry the trunk from the multiplexer at the west edge. Every
trunk cell is moved to the nearest site outside the hot spot. The registers
below each tap get a tree from ``clock_tree_synthesis``, and each partition
pin gets a BUFx16f of its own beside its pin, padded until it reaches the
registers' mean less the partition's insertion delay.

::

   Hot spot: 26 bins of 20 um with 55% or more in cells, from x 301.1 to 441.1 um
   Tap 1 at (227.0, 143.9) um: 843 sinks
   Tap 2 at (369.0, 189.8) um: 2176 sinks
   Split clock_split_1_0 at (299.1, 143.9) um
   Partition clock pins at slow before balancing: 408.9 408.9 407.9 407.9 408.6 408.8 405.6 405.6 ps, mean 407.8 ps
   Registers at slow: mean 707.0 ps; by tap 704.7 702.6 706.1 709.6; behind u_clock_control.u_cfg_clock_gate.u_icg 721.2
   Partition clock pins at slow, register mean less insertion 434.0 ps: 445.5 445.5 444.6 444.6 429.4 430.3 442.7 442.7

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Views of the placed partition
     - Views of a partition clock tree
     - Limit
   * - Top registers, mean arrival
     - 712.9 ps
     - 707.0 ps
     - 300 ps above the partition's insertion (573 ps)
   * - Partition clock pins
     - 585 to 661 ps
     - 429 to 446 ps
     - 300 ps
   * - Setup at the start of repair
     - not recorded
     - -260.6 ps, 3,514 endpoints
     - -50 ps at placement, 0 at sign-off

An earlier version of the script, with the tree builder balancing every
branch, put the top registers at about 702 ps.

A third run, ``make THREADS=8 basanite_xbar-cts`` at commit ``5ba91d8`` on
the routed partition's views and its measured insertion (248 ps at SS), gave
the same register arrivals and put the partition pins at 459 to 465 ps. It
was stopped after 48 minutes at the start of setup repair::

   Registers at slow: mean 707.0 ps; by tap 704.7 702.6 706.1 709.6; behind u_clock_control.u_cfg_clock_gate.u_icg 721.2
   Partition clock pins at slow, register mean less insertion 459.0 ps: 462.1 462.1 461.2 461.2 463.2 464.6 459.2 459.2
   [INFO RSZ-0094] Found 3504 endpoints with setup violations.
          0* | ... | -260.766 |  -244763.2 |  -247567.1 |   3504 | u_config.u_sequencer.state\[1\]$_DFF_P_/D

Where the trunk's delay goes, slow corner, on the partition tree's views:

.. list-table::
   :header-rows: 1

   * - Segment
     - Delay (ps)
   * - clock port to multiplexer output
     - 83.5
   * - first repeater
     - 38
   * - three trunk segments to the centre split
     - 139
   * - centre split to the two splits
     - 70
   * - splits to taps and partition drivers
     - 78 to 92

Below the taps the gated registers arrive 200 to 250 ps after the tap, and
the 10 to 98 clock gates of a tap spread from 563 to 842 ps. The worst setup
endpoint at the start of repair is ``u_config.u_sequencer.state[1]``, which
was not analysed before the run was stopped.

Diagnosis and next steps
------------------------

- The partition's placement views show the unbuffered clock net at its
  ``clk`` pin (518 fF), which makes the pins 185 ps later than on views from
  a partition tree. The top's tree must be built on the routed partition's
  views, as ``make`` does.
- The trunk is estimated on M5, at about 0.45 ps/um over 555 um. Routing the
  trunk on M7 with a wider rule, and estimating it so, is the first fix to
  try. The 83.5 ps in front of the multiplexer, from the port's driving cell
  and the multiplexer, comes next.
- The gated branches below the taps need a tree of their own per gate group,
  balanced to the free registers, instead of padding every column to its
  slowest gate.
- The setup failure at the start of repair must be read path by path before
  the next run.
