Top congestion: the shared partition inputs
===========================================

At ``85ecba8`` the top's tree stage still overflowed by about 100,000 before
the global router's rounds (``runs/alias_compare.rst``), and the rounds did
not converge. This record reads where that overflow lies and which nets make
it, and changes the flow at its cause.

Every route below is one global route with no extra rounds, in a session of
its own, as ``make BLOCK-congestion`` runs it. The trials were run by hand on
copies of the flow at ``85ecba8`` with one setting changed each, from the
same floorplan.

Where the overflow lies
-----------------------

Routed with the stage's adjustment of 0.25, the overflow of the tree stage at
``038e703`` lay in three places: the two ends of the centre band (x = 240 to
300 um and 360 to 380 um), and a strip along each partition row. In the hot
cells of the band's ends, short nets make most of the crossings: 8,597 nets
under 25 um wide and 10 um high, 8,527 under 50 um, against a few hundred of
the long transport nets. The band's cells fill it at 50%, with about 13 signal
pins per square micron, against about 4 in the east end.

Two readings ruled out the repair's repeaters as the cause:

- Moving every chain of single-fanout repeaters onto the straight line from
  its source to its sinks (3,881 chains, 5,886 repeaters) left the tree
  stage's overflow at 102,026, against 101,016.
- Routing the clock nets on M5 to M7 only, in place of M4 to M7, raised it
  (61,243 against 57,458, both with the layer adjustments below).

The centre band's density
-------------------------

Global routes of the placement stage's database, for three centre-band
densities and for the centre and east bands joined into one region:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow, 0.25 on every layer
     - Overflow, 0.15 on M3 and 0.05 on M4 to M7
     - Worst setup path after placement, scan ports aside
     - Setup TNS after placement
   * - centre band at 50% (``make`` at ``85ecba8``)
     - 79,526
     - 52,068
     - -43.0 ps
     - -1,072.0 ps
   * - centre band at 40%, x = 181 to 394 um
     - 46,859
     - 36,213
     - -54.4 ps
     - -1,090.2 ps
   * - centre band at 35%
     - 43,189
     - 33,302
     - not read
     - -2,106.0 ps
   * - centre and east joined at 35%, x = 234 to 575 um
     - 62,986
     - 41,941
     - -68.6 ps
     - -2,176.5 ps

The TNS includes the four scan ports into partitions 3 and 7 (-261.6 ps),
which the placement stage leaves unstitched for the scan stage. At 40% the
band's west end was clear, and the overflow left lay along the partition
rows and in a column at the band's east end (x = 385 to 400 um), where the W
buffers meet the east end. At 35% the overflow fell little further and the
TNS doubled. Joined, the band's cells spread towards the slave ports and the
request paths lengthened.

A global route of the 40% placement with the adjusted layers and 50 rounds
was stopped after 27 rounds in about 40 minutes.

The partition rows
------------------

Of the overflow of the 40% placement with the adjusted layers, 18,286 lay in
gcells at or inside the partitions' spine edges (y above 198.9 um or below
89.5 um), and 1,831 in the rest of the spine. Gcells inside the partitions
hold no tracks, since the partition's abstract obstructs M1 to M7 over its
whole outline, and the gcell row that holds the partition pins keeps about a
quarter of its tracks. The nets in those gcells were, 20,548 times against
912, nets with two or more partition input pins: the table port's write data
and index, and the other inputs that several partitions share, such as
``tbl_enable`` and the resets. Their pins stand in a row along the spine
edges, so their Steiner trees ran along that row, as did the repair's
buffers on them (``max_cap`` buffers at y = 196 um).

The change
----------

The scan stage now feeds those inputs from inside the spine
(``flow/basanite_xbar/transport.tcl``): each such net's repair buffers come
out, back to its driving register, and each partition column gets a
``BUFx4f`` inside the spine, which drives the column's pins through one
vertical wire. Each net's buffers stand at a height of their own between 12
um from either row, and the repair after stitching buffers the trunks. On the
placed top the trial found 117 such nets from 43 sources, took out 116 repair
buffers and put in 174 column buffers.

.. list-table::
   :header-rows: 1

   * - Global route of the placed top, 0.15 on M3, 0.05 on M4 to M7
     - Overflow
   * - centre band at 50%
     - 52,068
   * - centre band at 50%, shared inputs fed
     - 7,789
   * - centre band at 40%
     - 36,213
   * - centre band at 40%, shared inputs fed
     - 3,903

With both, the overflow left is a column at the east end of the centre band,
near both partition rows (x = 385 to 400 um), and one spot at x = 450 um,
y = 105 um. The flow now places the centre band at 40% and routes with 0.25
on M2, 0.15 on M3 and 0.05 on M4 to M7: those layers carry no cell pins, so
the detailed router needs fewer of their tracks kept back.

Through make
------------

The first run through ``make`` fed every shared net, the core reset's leaf
nets included, from the scan stage on. It took the tree stage's overflow
before the rounds from 101,016 to 5,992, all of it in the column at the
band's east end (x = 370 to 400 um), where the W buffers stand at the
busiest cut of the spine:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2269256        767049           33.80%             9 /  0 / 3660
   M3             3228481        662618           20.52%             0 /  0 /  0
   M4             2786713        953773           34.23%             9 /  0 / 2047
   M5             2673746        223989            8.38%             0 /  0 /  0
   M6             1813079        379031           20.91%             3 /  0 / 285
   M7             1836485           596            0.03%             0 /  0 /  0
   Total         14607760       2987056           20.45%            21 /  0 / 5992

.. image:: pictures/basanite_xbar_congestion_shared_inputs.png
   :alt: Overflow of the tree stage after the change: one column at x 385 to 400 um, strongest near both partition rows

The picture is ``make basanite_xbar-congestion`` of that run.

The global-route stage then routed with no overflow after 22 of its 50
rounds, in 27 min 27 s, the first converged global route of the top:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2269256        846698           37.31%             0 /  0 /  0
   M3             3228481        822608           25.48%             0 /  0 /  0
   M4             2786713       1021572           36.66%             0 /  0 /  0
   M5             2673746        349155           13.06%             0 /  0 /  0
   M6             1813079        428689           23.64%             0 /  0 /  0
   M7             1836485         37974            2.07%             0 /  0 /  0
   Total         14607760       3506696           24.01%             0 /  0 /  0

That run was stopped in the stage's design repair, which had not reported
its first progress line after three minutes, because the tree stage's timing,
read one corner a session, showed a new miss. At SS the core reset
reached ``u_master7/rst_n`` 144.2 ps late, and three more partitions' resets
84.9 to 104.4 ps late: the reset's fanout tree has twelve stages before the
partitions, and the column buffers added a long wire and a stage. The scan
stage now leaves trees of more than 16 loads as they are. The other misses
after the tree were the cycle-2 compares into the alias masks (-91.8 ps) and
the slave queues' clock gate enables from the slave ports' ready inputs
(-85.2 ps), of which 46 ps is the port's input buffer. The repair rounds now
swap the port buffers to SLVT too.

Slew limit on the partition pins
--------------------------------

The partitions' timing views state no slew limit on their inputs, so repair
never saw the 438 ps at ``u_master7/rst_n`` behind a BUFx24 that drove 230
um of wire. Both constraint files now set 320 ps, the kit's limit, on every
pin. A trial by hand from the floorplan with that change alone, at one
corner a session after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make`` at ``413b0aa``
     - with the slew limit
   * - worst setup path after placement
     - -261.6 ps, a scan port into a partition (-43 ps without the scan ports)
     - -57.1 ps, ``tbl_enable`` into a partition
   * - setup WNS at SS after the tree
     - -121.6 ps, ``u_master7/rst_n``
     - -106.4 ps, ``u_master7/rst_n``
   * - setup TNS at SS after the tree
     - -8,024.5 ps
     - -8,231.4 ps
   * - hold WNS after the tree, SS / FF
     - -104.1 / -75.1 ps
     - -96.0 / -74.9 ps
   * - overflow before the router's rounds
     - 6,295
     - 6,431

With the slew mended, the reset still arrives 106 ps late: one register,
``core_reset_n``, drives the core reset through a fanout tree of twenty
stages to every partition and register of the top, within one cycle, and the
east partitions' pins are its farthest loads.

Where the compares stand
------------------------

With the centre band centred on the die's middle, the placer put the alias
masks of all eight masters at x = 238 to 281 um, west of the band's centre
(x = 288 um), so that the cycle-2 requests of partitions 3 and 7 crossed
about 75 um more spine than those of partitions 0 and 4; after the tree the
masks of masters 2, 3, 6 and 7 missed by up to 92 ps at SS, and those of the
western masters did not appear among the misses. Three trials by hand, each
from the floorplan with the slew limit, read after the tree one corner a
session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS / FF
     - Overflow before the rounds
     - Worst paths
   * - slew limit alone (as ``make`` at ``75733ed``)
     - -106.4 ps
     - -8,231.4 ps
     - -96.0 / -74.9 ps
     - 6,431
     - ``u_master7/rst_n``, then the masks of masters 3 and 7
   * - the masks and their compares in a region of their own at the middle,
       at 40% (x = 254 to 322 um)
     - -76.3 ps
     - -2,190.3 ps
     - -51.7 / -67.7 ps
     - 22,333
     - clock gate enables, ``u_master7/rst_n`` (-55.7 ps), the trackers' frees
   * - the same region at 30% (92 um)
     - -84.6 ps
     - -3,840.8 ps
     - -57.5 / -81.6 ps
     - 10,841
     - clock gate enables, the trackers' frees
   * - the centre band centred 30 um east of the middle (x = 211 to 424 um)
     - -52.3 ps
     - -6,812.6 ps
     - -53.2 / -62.7 ps
     - 4,973
     - slave 0's R input skid registers, ``mst_awaddr[31]`` into the
       partitions, an AR grant credit

A region of their own packed the compare cone (22,457 cells) and brought its
hot spot back. With the band shifted, the masks stand at x = 287 to 309 um,
and none of the compares, the core reset into the partitions or the clock
gate enables is among the 40 worst endpoints, the 40th of which misses by
42.1 ps; the overflow falls too. The flow now centres the
band 30 um east of the middle (``centre_offset_um``).

The global-route stage
----------------------

``make`` at ``d0cb2d5`` reproduced the shifted band's trial through the tree
(overflow 4,973; setup -52.3 ps at SS alone, hold -53.2 ps at SS and -62.7 ps
at FF). The trial's global-route stage, run by hand with the committed
scripts at 4 threads:

- The route converged, with no overflow after 35 of its 50 rounds, in
  37 min 12 s (24.0% of the capacity used).
- The design repair on placement estimates took seconds and inserted 13
  buffers on 7 nets.
- The clock balance on the routed clock nets put the registers at a mean of
  634.4 ps, 614.1 to 657.6 ps from the 1st to the 99th percentile (578.7 to
  667.3 ps before), and the eight partition pins at 370.8 to 371.5 ps.
- The stage's setup, read with both corners loaded on the routed parasitics,
  is -1,684.9 ps (TNS -811,082.5 ps), and hold -372.6 ps at FF and -250.2 ps
  at SS, after 6,915 SLVT swaps and 2,547 hold cells.

``make basanite_xbar-grt`` at ``d0cb2d5`` then gave the same figures, in
2,724 s at 10 threads. In that build the scan stage found 34 nets that reach
several partition inputs, from 9 sources, and fed 8 of them with 32 column
buffers after taking out 50 repair buffers: with the slew limit, the
placement's repair had already split most table port trees so that each of
their nets reaches one partition pin.

.. image:: pictures/basanite_xbar_congestion_shifted_band.png
   :alt: Overflow of the tree stage with the band 30 um east: a column at x 415 to 430 um near both partition rows and a thin strip along the south row

.. image:: pictures/basanite_xbar_shifted_band_grt.png
   :alt: The top after the global-route stage: the centre band from x 211 to 424 um, the east band beyond it, the west spine nearly empty

The pictures are ``make basanite_xbar-congestion`` and ``make
PICTURE_STAGE=5_1_grt basanite_xbar-picture`` of that build.

The setup misses are nets that the router's rounds took far around the
congestion. On the worst path, from the configuration slave's request
register to the sequencer's read data, a repeater's output net of two pins
and 46 um between them carries 90.5 fF on its routed parasitics, and the
NOR2 that it drives switches in 820 ps with a 538 ps slew; the next net, of
11 pins and 185 um, carries 116.5 fF. The W crossbar's paths into slave 1's
W queue miss by up to 1,300 ps the same way. The design repair reads
placement estimates, on which those nets are short, so it did not see them.
A route that converges in fewer rounds, with fewer detours, or a repair of
the detoured nets on their routed parasitics, is the next step; the top
was not routed in detail.


The W buffers' multiplexers
---------------------------

The detoured nets of the global-route stage at ``d0cb2d5`` were read from
its guides. Their guides add up to 2,570,683 um against 1,479,576 um of
half-perimeter wire; 709 nets take more than 100 um beyond their
half-perimeter, together 334,844 um, and nearly all of them lie between
x = 400 and 450 um at y = 50 to 200 um. A net of three pins and 41 um
between them took 756 um, in steps on M2 and M3 west and south through the
centre band. Before the rounds, 3,963 of the tree stage's 4,973 overflow
are horizontal, between x = 412 and 428 um, at the centre band's east edge
(x = 424 um), within 40 um of either partition row.

Of the 600 nets that appear most often in those gcells, 273 are driven by the
W buffers' registers (``u_write_crossbar.g_master[*].u_buffer``) and 55 by
the R arbiters. The placement plan had put each gate in the band of the
nearest register that it feeds, so the W buffers' read multiplexers and the
slaves' W multiplexers, which feed the slave port W queues, stood at the east
end, while the buffers stood in the centre band: every beat of every buffer
crossed the band's edge, about 2,000 wires beyond the 2,372 bits that the
specification's Spine section counts there.

Two placements were tried, each through the tree from the same floorplan,
with the committed scripts otherwise (``make`` at ``0ca9490``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at SS (both corners)
     - Setup TNS at SS
     - Hold WNS at SS / FF
     - Overflow before the rounds
     - Worst paths
   * - the buffers' read and slave multiplexers in the centre band with the
       buffers (5,488 gates; band x = 205 to 431 um)
     - -140.5 ps
     - -4,172.3 ps
     - -102.4 / -220.6 ps
     - 536
     - the core reset into partitions 3, 7 and 6 (-140.5, -119.8, -74.5 ps),
       then a slave queue's clock gate enable (-47.2 ps)
   * - the whole W buffers at the east end (band x = 222 to 413 um, east end
       at 26%)
     - -92.6 ps
     - -6,804.2 ps
     - -133.1 / -229.8 ps
     - 7,708
     - the slave queues' clock gate enables and credits

The first is kept. Its reset misses came from the core reset's tree: the
partitions' ``rst_n`` pins hung at the leaves of the fanout tree that
synthesis and repair built for the top's thousands of reset loads, and the
path to partition 3 ran through 20 stages from the register at x = 207 um
east to 367 um, back west to 215 um and east again to the partition at
435 um. The scan stage now moves the partition pins of such wide trees (the
core reset and the scan enable) onto the tree's root net, takes out the
buffers that fed them alone, and gives them a buffer of their own beside the
root's driver, fed by column as the other shared inputs are
(``flow/basanite_xbar/transport.tcl``). With both changes the tree stage
reads:

- overflow before the rounds: 95, all horizontal, in 63 gcells between
  x = 200 and 400 um;
- setup at SS with both corners loaded: -47.2 ps (TNS -3,777.2 ps), on a
  slave queue's clock gate enable, then the alias masks of master 3
  (-40.6 ps) and slave ports' R and B inputs (-38.0 ps); with SS alone,
  -73.4 ps on the same enable and -64.1 ps on slave 0's R input;
- hold: -102.4 ps at SS and -220.6 ps at FF with both corners loaded, and
  -78.3 ps at SS and -61.5 ps at FF with each corner alone.

``make`` at ``c4d240c`` gave the same figures through the tree.

.. image:: pictures/basanite_xbar_congestion_w_multiplexers.png
   :alt: Overflow of the tree stage with the W multiplexers in the centre band: a few gcells near the north row between x 250 and 400 um, none at the band's east edge

The picture is ``make basanite_xbar-congestion`` at ``c4d240c``.

A third placement, the east end's cells at 40% against the core's east edge
(x = 504 to 575 um) rather than spread at 19% from the centre band, met
setup after placement (+0.1 ps, against -57.5 ps) and left 40 overflow after
the tree, but setup after the tree read -97.4 ps, on the table enables of
partitions 7 and 3; it is not kept.

The global-route stage at ``c4d240c``
-------------------------------------

``make basanite_xbar-grt`` at ``c4d240c`` (10 threads, 512 s for the stage):

- The route converged after 3 of its 50 rounds; the routing itself took
  52 s (35 rounds and 35 min 18 s at ``d0cb2d5``). It used 19.6% of the
  capacity, and its wire came to 1,837,331 um (2,247,314 um at ``d0cb2d5``).
- Read from the stage's guides, no net takes more than 89 um beyond its
  half-perimeter; at ``d0cb2d5`` 709 nets took more than 100 um, together
  334,844 um.
- The clock balance on the routed clock nets put the registers at a mean of
  611.8 ps, 590.9 to 641.7 ps from the 1st to the 99th percentile, and the
  eight partition pins at about 357 ps, against the 300 ps limit.
- Setup after the bulk rounds on routed parasitics: -61.7 ps (TNS
  -3,724.2 ps), after 1,829 SLVT swaps; 2,377 hold cells went in, and 486
  endpoints were held short by their setup slack.
- The stage's report, both corners loaded, routed parasitics: setup
  -86.7 ps (TNS -1,846.9 ps), on the alias masks of master 3, then slave 2's
  AW ready into its queue (-43.4 ps); hold -222.0 ps at FF and -86.3 ps at SS.

.. image:: pictures/basanite_xbar_w_multiplexers_grt.png
   :alt: The top after the global-route stage at c4d240c: the centre band from x 205 to 431 um, the east band beyond it, no column of cells at the band's east edge

The picture is ``flow/lib/picture.tcl`` on that stage's database, drawn by
``flow/lib/draw_placement.py`` as ``make PICTURE_STAGE=5_1_grt
basanite_xbar-picture`` draws it.

The detailed route at ``c4d240c``
---------------------------------

The detailed route was started from that global-route stage although the
flow's rule, setup at SS after the tree within about -30 ps, was not met
(-47.2 ps with both corners loaded, -73.4 ps at SS alone), to measure the
router on the changed plan. ``make THREADS=14 basanite_xbar-route`` at
``c4d240c``:

- 0 markers after nine iterations, in 2 h 8 min 19 s (peak memory 36.5 GB);
  the markers after iterations 0 to 5 were 54,915, 15,416, 12,761, 747, 131
  and 36, then 6, 6 and 0;
- 1,658,956 um of wire; M7 carries 2,512 um;
- the stage's marker check read an empty marker report.

.. image:: pictures/basanite_xbar_w_multiplexers_route.png
   :alt: The top's routed database at c4d240c: the cells of the centre band from x 205 to 431 um and of the east band, drawn without the wires

The picture is ``flow/lib/picture.tcl`` on that build's routed database,
drawn by ``flow/lib/draw_placement.py``; it draws cells, not wires.

The ECO stage of that build, on its extracted parasitics, read setup
-173.98 ps and hold -134.85 ps at FF, with 528 endpoints below the 10 ps hold
margin (miss -3,202.2 ps). It stopped at its 64th swap, on an input port
buffer that the flow keeps from repair (ODB-0368). With the port buffers'
swaps allowed by a wrapper in the top's ECO script (``9d340f3``), the rerun
of the stage chose 313 Vt swaps in three rounds, with hold at -124.72 ps at
FF (miss -1,466.2 ps) and setup at -173.98 ps, but the step that applies the
swaps to the routed database, ``flow/lib/eco_apply.tcl``, stopped on the
same port buffer (ODB-0368). The wrapper was taken out again: the fix belongs
in the shared ECO scripts, either leaving protected cells out of the choice
or lifting the protection where the swap is applied, and those scripts are
in the partition's ECO stage key, so it was not made while the partition's
signed-off build stands. The top's ECO, final and sign-off stages were
therefore not run to the end on this build.
