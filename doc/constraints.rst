Basanite-XBAR timing constraints
================================

Basanite-XBAR is timed in two modes, ``func`` at 1.0 GHz and ``shift`` at the
100 MHz scan shift rate, at each of its two levels. Each level and mode has its
own SDC, in ps and fF like the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/basanite_xbar_func.sdc``
     - top, ``basanite_xbar``
     - ``func``
   * - ``constraints/basanite_xbar_shift.sdc``
     - top, ``basanite_xbar``
     - ``shift``
   * - ``constraints/xbar_master_func.sdc``
     - partition, ``xbar_master``
     - ``func``
   * - ``constraints/xbar_master_shift.sdc``
     - partition, ``xbar_master``
     - ``shift``

The files name ports and leaf pins only, because the flow and sign-off read the
netlist flat. Each file is arranged by clock and then by interface, and every
case analysis and every clock on an inner pin has its reason in a comment
above it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level and mode
     - Defined on
     - Period
     - Waveform
   * - ``clk``
     - top and partition, ``func``
     - port ``clk``
     - 1000 ps
     - rises at 0, falls at 500
   * - ``cfg_clk``
     - top, ``func``
     - ``GCLK`` of the configuration clock gate, generated from ``clk``
     - 2000 ps
     - rises at 0, falls at 500 (``clk`` edges 1, 2 and 5)
   * - ``scan_clk``
     - top, ``shift``
     - port ``scan_clk``
     - 10000 ps
     - rises at 0, falls at 5000
   * - ``scan_clk``
     - partition, ``shift``
     - port ``clk``
     - 10000 ps
     - rises at 0, falls at 5000

The configuration clock gate (``u_clock_control/u_cfg_clock_gate``, an
``ICGx1``) passes one ``clk`` pulse in two, so ``cfg_clk`` keeps the 500 ps high
phase of ``clk``. It is defined with edges rather than as a divide-by-two, so
that pulse-width checks see the real high phase. Synthesis flattens the
hierarchy, and the instance then has a name such as
``u_clock_control.u_cfg_clock_gate.u_icg``. The SDC therefore finds the pin
with ``get_pins -hierarchical *u_cfg_clock_gate*/GCLK``, which matches either
separator, and fails to create the clock if the gate is renamed.

Every rising edge of ``cfg_clk`` is a rising edge of ``clk``, so paths between
the two domains are timed with one core period in each direction. ``scan_clk``
exists only in ``shift``, where it is the only clock. No path in the block
therefore needs a false path, a multicycle path, a clock group or a disabled
arc, and the SDCs have none.

Margins
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Applies to
   * - setup uncertainty
     - 30 ps
     - every clock
   * - hold uncertainty
     - 8 ps
     - every clock
   * - on-chip variation
     - 0.95 early, 1.05 late
     - every cell and net
   * - typical-only views
     - 0.90 early, 1.10 late, cell delays
     - ``fakeram7_256x32``
   * - slew limit
     - 320 ps
     - every pin of the top, in both modes

The SRAM's Liberty is a typical view alone, so it is derated by 10% in both
partition SDCs. At the top the SRAMs are inside the partition's timing model,
and the top's SDCs derate them only in a session that reads the partition's
netlist flat. The top derates the partition instances by the common 5% only
because their models are written for each corner, slow, typical and fast.
Sign-off treats an instance whose slow or fast view equals its typical one as
typical-only, and then asks for 10% on it.

The top's SDCs set the kit's 320 ps slew limit on every pin, because the
partitions' timing views state no limit on their inputs. Without it, repair
left a core reset net at 438 ps into a partition's ``rst_n`` after the tree
(``runs/top_congestion.rst``).

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Reason
   * - ``test_mode`` (top)
     - 0
     - 1
     - selects ``clk`` or ``scan_clk`` in the clock multiplexer, so each mode
       has exactly one source clock at the registers
   * - ``scan_en`` (top and partition)
     - 0
     - free
     - it reaches every scan flip-flop and every clock gate's test enable and
       never switches at speed, so it is timed in ``shift`` only

In ``func``, ``scan_clk`` reaches no register and has no clock. ``scan_in``
and ``scan_out`` keep their budgets in ``func`` too, because the last
flip-flop of each chain drives ``scan_out`` in every mode, and the timer keeps
some of the ``SI`` checks whatever the value of ``SE``. In ``shift``, ``clk``
reaches no register and has no input delay. Both resets stay free in both
modes.

Port budgets
------------

A budget is the delay outside the block, given as ``set_input_delay`` or
``set_output_delay -max``. Every port also has ``-min 0``, so hold is checked
as if the outside path took no time. Budgets count from the mean clock arrival
at the registers:

.. code-block:: tcl

   source /opt/signoff/sdc.tcl
   set core_outside [at_mean_arrival clk]
   set_input_delay {*}$core_outside -max 450 $master_inputs

Before the clock tree is built, ``at_mean_arrival`` returns ``-clock clk``.
Afterwards it adds the ``-reference_pin`` of the register nearest the mean
arrival, so the flow must source the SDC again after clock tree synthesis,
with ``::clock_tree_built`` set to 1. The SDC sets clocks, case analysis,
derates, drivers and loads before it calls ``at_mean_arrival``, which measures
the tree with them in place.

Every input is driven by a ``BUFx2_ASAP7_75t_R``, the clock ports included,
and every output drives 5 fF. The partition's timing models are written with
the driving cells left out, because ``write_timing_model`` would add the clock
port's driver to every arc and the top counts it again.

Top
^^^

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
   * - ``mst<i>_``
     - ``clk``
     - 450 ps
   * - ``slv<k>_``
     - ``clk``
     - 650 ps
   * - ``cfg_``, ``cfg_rst_n``
     - ``cfg_clk``
     - 1000 ps
   * - ``rst_n``, ``cfgclk_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450 ps
   * - every port but the clocks and ``test_mode``, ``shift``
     - ``scan_clk``
     - 4000 ps (40% of the period)

``cfgclk_en`` meets the clock gate's latch, whose enable check is against
``clk``. ``cfg_rst_n`` is registered on ``cfg_clk`` at the top, so it is timed
with the configuration port.

Partition
^^^^^^^^^

The partition's budgets are the project's own and come from the top's
floorplan.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, ``func``
     - Inside, after 30 ps uncertainty
   * - ``mst_``
     - ``clk``
     - 480 ps
     - 490 ps
   * - ``xb_``, ``tbl_``, ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 700 ps
     - 270 ps
   * - every port but ``clk``, ``shift``
     - ``scan_clk``
     - 4000 ps
     - 5970 ps

A top master pin sits in the 10 um band between the die edge and its
partition. The top's port buffer and that wire take about 30 ps of the top's
450 ps, so the partition's master side gets 480 ps outside.

On the spine side the partition drives every output from a flip-flop and takes
every input into one. The top carries these signals across the spine in a
transport cycle with no logic, over up to about 300 um between a partition's
spine edge and the request buffers at the centre. The table below splits that
cycle.

.. list-table::
   :header-rows: 1

   * - Part of the transport cycle
     - Time
   * - period
     - 1000 ps
   * - setup uncertainty
     - 30 ps
   * - partition: clock to output of the launching flip-flop and a pin
       buffer, or a pin buffer and the capturing flip-flop's setup, against
       the 270 ps left inside
     - about 100 ps
   * - top: 300 um of M5 with a ``BUFx4`` every 100 um, launch and setup
       included, slow corner, 5% late derate, LVT repeaters
     - 360 ps
   * - the same with RVT repeaters
     - 430 ps

The top's 700 ps thus cover the longest transport with 270 to 340 ps to spare
for skew between a partition and the top's trunk and for detours around the
spine's centre, and the partition keeps more than twice what its pin paths
need. The wire figures come from a chain of repeaters with the platform's M5
resistance and capacitance (19.3 ohm and 0.172 fF per um) timed in OpenSTA.
The table ports run from the west end of the spine to the farthest partition,
up to about 500 um, which leaves them the least margin of the 700 ps, so they
are the first to check in the top's timing.

In ``shift`` the partition's ``clk`` port carries ``scan_clk``, and the SDC
names the clock ``scan_clk``, as the top does, so that a flat run sees one
clock.

Checking the constraints
------------------------

You check an SDC against the specification's limits on a synthesized netlist
with sign-off's early run:

.. code-block:: shell

   signoff run signoff/xbar_master.toml --early build/xbar_master/1_synth.v
   signoff run signoff/basanite_xbar.toml --early build/basanite_xbar/1_synth.v

It reads each SDC as the whole run does, and checks that every name matches,
that check_setup is clean, that the budgets, derates, drivers and loads are
no easier than the limits, and that every case analysis has its reason. On a
netlist that has no scan chains yet, ``scan_out`` has no driver, so its
endpoints are not judged until the chains are stitched.
