Top: the configuration clock's tree
===================================

At ``2ae562d`` the global-route stage left ten pins of ``cfg_clk``'s tree
over the 320 ps slew limit, at 382.6 to 411.6 ps (``runs/top_lockups.rst``).
The configuration clock gate stands at the west end beside the driver of its
enable, and its 134 registers reach from there to every partition, because
each enable bit's register stands at its partition. The tree builder joined
the gate to its tree's root 219 um away over one wire, made a leaf of 15
registers 203 um wide, and rooted the trees of three sub-gates 190 um from
them. This session rebuilt both levels from an empty build folder and tried
three trees for this gate at the tree stage, each with the routed
partition's views.

The partition, rebuilt
----------------------

``make THREADS=10 xbar_master-abstract`` rebuilt the partition (detailed
routing to 0 markers in six iterations). ``make signoff-run-xbar_master``
with ``--record`` at ``0206e87`` gave ``SIGNOFF PASS`` (28 checks, ``record``
not applicable with ``--record``), and the 18 figures that it wrote to
``runs/signoff.csv`` equal the committed ones, so the file is unchanged.
``make check-hold-penalty-alone-func`` and ``-shift`` time the partition
alone at FF from that run's netlist and parasitics: 21,597 hold endpoints,
worst +4.0 ps in both modes (``u_read_request.u_store.entries[17][71]``'s
scan input in ``shift``).

Three trees
-----------

.. list-table:: Tree stage, SS unless named, placement estimate with M5 clock wires
   :header-rows: 1

   * - Tree below the gate
     - Commit
     - Worst clock slew on the tree
     - ``cfgclk_en`` to the gate, setup
     - Gate's registers against the core mean
     - Hold WNS SS / FF
   * - tree builder alone
     - ``2ae562d``
     - 337.4 ps at the root buffer's input
     - above -57.3 ps (not on the worst list)
     - 587.6 against 581.1 ps
     - not recorded
   * - hand-built upper levels in 50 um bins, joined in pairs
     - ``0206e87``
     - 71.1 ps (probe with the placed views, before the repeater beside
       the gate)
     - -87.6 ps
     - 585.6 against 581.1 ps, 383.8 against 394.0 ps at FF
     - -50.2 / -66.1 ps
   * - the same with the leaves near the gate and the far ones joined
       apart, and the tree builder's delay buffers below the gate removed
     - not committed
     - not read
     - off the worst list (setup WNS -57.3 ps in the spine)
     - 592.4 against 581.1 ps, 359.3 against 393.8 ps at FF; free registers
       185.7 ps (near) and 498.3 ps (far) before padding
     - -128.8 / -110.4 ps
   * - the same with the sub-gates moved to their registers and every leaf
       padded to the latest
     - not committed
     - not read
     - -124.5 ps
     - 595.6 ps before the gate's padding, which raised every register's
       target to 595.6 ps
     - -29.1 / -34.9 ps
   * - tree builder, then every wire over 60 um repeated, branches aimed at
       the latest, SLVT delay cells
     - ``2fc357a``
     - see the global route below
     - off the worst list (setup WNS -57.3 ps in the spine)
     - 587.2 against 581.1 ps, 367.5 against 393.9 ps at FF
     - -57.9 / -145.8 ps

The hand-built tree clocked the registers beside the gate through the middle
of the die, and the tree builder still padded one leaf's registers by ten
``BUFx12`` (200 ps) against a sub-gate whose registers stood 190 um away. The
gate's registers then came 511 ps after the gate, so the gate took its clock
straight from the first trunk repeater and ``cfgclk_en``, whose budget counts
from the core registers' mean, missed the clock-gating check. Joining the
near and far leaves apart and padding every leaf to the latest was no
better. Apart, the far registers came 313 ps after the near ones, and
hold missed by up to 128.8 ps. Padded to the latest leaf, the gate's branch
came past the core registers' target before the gate was padded at all.

The committed tree keeps the tree builder's structure, whose own padding
balances the gate's registers, and repeats every clock wire below the gate
that runs more than 60 um (29 loads, 47 ``BUFx12``). The first repeater of a
clock gate stands beside it, because the gate is weaker than the repeaters.
The gate's one free branch (the repeater beside it) also carries its gated
branches, so the balance now pads the gated branches up to the free
registers (411.6 ps) instead of the reverse. The delay cells at and below the
gate are ``BUFx2`` in SLVT: with the LVT cells of the core tree the gate's
registers met the core mean at SS and came 37 ps early at FF, with SLVT 26 ps
early.

Hold at the tree stage is worse at FF than in the first trial. The worst
paths run from ``clk`` registers into the enable registers at the partitions
(``r_data[456]`` to ``tbl_enable[7]``, -145.8 ps), which are now the latest
of the gate's registers, and from the configuration sequencer into the
configuration slave (-98.6 ps). The bulk hold rounds leave out every path
that starts or ends on ``cfg_clk``, because OpenSTA mixes the corners in a
generated clock's latency with both loaded, so these stay until a hold stage
reads one corner at a time.

Global route
------------

``make THREADS=14 basanite_xbar-grt`` at ``2fc357a`` routed the tree stage
above with no overflow after two extra rounds. The balance on routed wires
moved the core registers' mean by 24.5 ps and padded the configuration gate
by one delay cell::

    Routed clock after balancing at slow: 16873 registers (133 of generated clocks
      left out), mean 610.4 ps, 1st to 99th percentile 581.9 to 648.4 ps;
      partition pins 348.5 to 357.9 ps
    Generated clock gate u_clock_control.u_cfg_clock_gate.u_icg padded with 1 delay
      cells for a shift of 24.5 ps

.. list-table::
   :header-rows: 1

   * - Global-route stage, SS unless named
     - ``2ae562d`` (``runs/top_lockups.rst``)
     - ``2fc357a``
   * - overflow
     - 0, two extra rounds
     - 0, two extra rounds
   * - setup WNS, TNS
     - -52.7 ps, -1,358.8 ps
     - -50.0 ps, -1,041.4 ps (the alias mask paths from ``u_master3``)
   * - hold WNS at SS, FF (corners mixed)
     - not recorded, -210.1 ps
     - -80.3 ps, -175.6 ps (``r_data`` to ``tbl_enable[3]``)
   * - pins over the 320 ps slew limit
     - 11, ten of them on ``cfg_clk``'s tree
     - 1 (``_072179_/A``, 321.8 ps, a data pin)
   * - worst clock slew on ``cfg_clk``'s tree, global-route parasitics
     - 411.6 ps
     - 85.1 ps, a leaf of 15 registers (``clknet_1_0_1_cfg_clk_regs``)
   * - SLVT share, cell area
     - 18.0%, 15,496.1 um2
     - 18.1%, 15,533.6 um2

The slew misses on the configuration tree are gone. Its worst leaf, 85.1 ps
at SS on these wires, is over what the 60 ps clock slew limit at TT allows
if the TT slew is more than about 70% of the SS slew, which has not been
read. The hold misses into the configuration domain remain for a one-corner
hold stage or the routed ECO.

.. image:: pictures/basanite_xbar_cfg_clock_grt.png

The global-route database of ``2fc357a`` (``make PICTURE_STAGE=5_1_grt
PICTURE_NAME=basanite_xbar_cfg_clock_grt basanite_xbar-picture``): the
partitions in two rows, the spine's cells in its centre and east bands,
cells drawn without wires.

Not done
--------

No detailed route ran in this session, so the top's sign-off figures remain
those of ``99935bd`` (``runs/top_routed_clock.rst``), and the partition's hold
penalty inside the top (``make check-hold-penalty``) needs a routed top and
its sign-off parasitics.
