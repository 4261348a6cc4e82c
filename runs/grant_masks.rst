Wait masks formed ahead of the grant cycle
==========================================

On the top's first GDS every failing setup path was in the grant cone, down to
-368.8 ps at SS (``runs/top_first_pass.rst``). Of the 2,634 failing
endpoints, 1,980 started at an AW head's line register and 439 at a tracker
entry's valid bit, and the worst path ran about 23 cells deep: the compare of
a head in its first cycle with the tracker entries and the other heads, the
mask multiplexer that chose between that compare and the recorded masks, the
eligibility, the round robin, and the fan-out of the grant to the pops, the
queue pointers and the tracker write. The specification had budgeted 19
levels and 0.75 ns for that cycle.

Change
------

The compare now runs in the cycle before a head loads. Each request buffer
offers the entry that its head register takes at the next edge (the queue's
oldest entry, or the input when the queue is empty), and the masks of that
entry are formed against the heads and tracker entries as they will stand
after the edge. A head that loads at the same edge is compared as its
offered entry, a read granted at that edge is taken as the tracker entry it
takes, and an entry freed at that edge is left out. The mask registers then
hold, in a head's first cycle, the masks that the old first-cycle compare
gave, and the grant cycle starts from them. The first-cycle flag of the
request buffer is no longer needed.

The price is a third set of pair compares (an offered AR against an offered
AW, besides each offered entry against the heads of the other kind) and 12,633
cells more after synthesis, 93,965 against 81,332 (cell area 13,063 against
11,664 um2). The compares now share cycle 2 with the transport wire from the
partition into the request buffer.

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench (``--only bench``)
     - 16 of 16 runs pass with the figures unchanged: 4.000 / 4.000 slave
       beats, 1.000 / 1.000 master beats, latency 6 cycles, single ID 0.473
   * - Mutants (``--only mutants``)
     - pass; a new survivor in the offered-pair compare (master 6's AW group
       bit 2 against master 0's AR) was caught once the bench gained alias
       case (h), which brings master 0's read and master 6's write to their
       heads at one edge with a group whose bit 2 is clear. The survivor in
       ``slice_size[1]`` remains, with its proof (``runs/mutant_proofs.rst``)
   * - Random equivalence with the previous masks
       (``make check-mask-equivalence``)
     - the harness ``tests/formal/mask_miter.sv`` runs both versions of the
       masks on the same heads, trackers and arbiters, with any entry offered
       in any cycle, and asserts that every valid head holds the same masks;
       8 seeds of 1,000,000 cycles passed, with about 17 million mask bits set
       in each (the target runs seeds 1 to 4, ``MASK_SEEDS``)
   * - Planted faults (``make check-mask-equivalence-fault``)
     - a new AR head kept waiting for a write granted at its load, and the
       survivor above: the random run fails on both (cycles 9,125 and
       161,705), and the bounded check finds the first at step 4
   * - Proof by k-induction (``tests/formal/mask_equivalence.sby``)
     - pass at the full size (8 masters, 4 slaves, 8 tracker entries,
       30-bit lines), one task per master with z3: each closed with an
       induction step of length 2 in 38 to 64 s, 397 s for the eight. The
       same tasks fail on both planted faults in the base case, at step 4
       (master 0) and step 3 (master 6)

The proof's harness cuts the request buffers at their heads and offers any
entry in any cycle, which covers every sequence that a queue can deliver, and
leaves the credits, the W order and route queues and the releases free. With
the checks of all eight masters in one task the induction step was not
decided. Yices ran 60 minutes at the full width and with 6-bit lines,
``abc pdr`` 45 minutes at 6 bits, and z3 15 minutes at the full width. The
checks of one master's heads are inductive on their own, because the next
masks of a head depend only on its own masks and on the heads, trackers and
grants that all masters share. Such a task closes in under a minute with z3
at the full width, where yices had not finished one master at 6-bit lines
after 10 minutes. The proof therefore runs one task per master, and the eight
together cover every head at the full size, with no reduced instance and no
argument about the line width. ``make check-mask-equivalence`` passed in
7 min 47 s, of which the proofs took 397 s.

The proof shows only that the new masks equal the previous ones. That those
masks keep the order of the specification rests on the grant model and the
bench, which also cover the queues behind the heads and the release path from
the response network.

Physical trial
--------------

The top was built again from synthesis with the change, in a second build
folder and with the flow of the first pass unchanged (placement 994 s at 4
threads, scan 147 s, tree 638 s at 6 threads). The figures below are the
stage reports', at SS with 5% OCV, against the first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass, setup WNS (TNS)
     - Masks ahead of the load, setup WNS (TNS)
     - Cells, SLVT share
   * - placement, after repair
     - -44.4 ps (-13,164.5 ps)
     - +0.3 ps (0)
     - 110,329 against 100,828; 3.2% against 6.3%
   * - scan stitching
     - -31.7 ps (-809.2 ps)
     - +0.1 ps (0)
     - 110,575 against 101,175; 3.3% against 7.4%
   * - clock tree and its repair
     - -185.7 ps (-40,913.5 ps)
     - -61.0 ps (-2,393.0 ps)
     - 124,601 against 118,067; 14.9% against 17.1%

After the tree the worst path is the new cycle 2: from partition 0's
``xb_aw_addr`` output, at the west end, across about 250 um of the spine into
the compare of the offered AW with the tracker entries, ending at an entry
mask register (-61.0 ps, 19 cells). The next are input ports of partitions
at -47.7 ps and shorter cycle-2 paths of partition 0 and 4.

.. image:: pictures/basanite_xbar_grant_masks_cts.png
   :alt: The top after the clock tree with the masks formed ahead of the load

The global-route stage then did not converge. The first pass had needed 10
extra rounds to clear its overflow; this one ran all 49 allowed, took the
non-default rule off a net to relieve congestion, and started another 50. It
was stopped after 7 of those, three hours into the stage, before its repair
rounds, so there is no timing figure on global routes.

The picture (``make basanite_xbar-picture PICTURE_STAGE=4_cts`` in the trial
folder) shows why: the spine's logic sits in one block between x 280 and 560
um, 57 to 63% of the area there in cells, and the compares, which join every
offered entry with every head of the other kind and every tracker entry, add
their wires to that block.

Next
----

The spine's placement plan (``runs/spine_plan.rst``) takes up the layout:
it spreads the compares and the trackers over a band centred on the die,
which shortens cycle 2 from the westmost partitions.
