# Basanite-XBAR

Basanite-XBAR is the address-translation crossbar of an 8-core DSP cluster's
shared-memory controller. Each core's AXI4 port (32-bit address, 64-bit data)
is translated through its own table of 256 windows of 16 MB into a 40-bit
extended address, queued, and switched through an 8x4 crossbar to the four
shared-memory banks, which interleave on 256-byte lines. An alias tracker per
bank keeps a write from reaching a line while a read of that line through
another window is outstanding. The block is built on ASAP7 at 1.0 GHz in two
levels: the master partition `xbar_master` (one per core, with its two window
SRAMs), hardened once and placed eight times, and the top `basanite_xbar`,
which holds the crossbar spine, the slave ports and the configuration logic.

![The top after placement: eight partitions in two rows, the spine's logic between them](runs/pictures/basanite_xbar_place.png)

**Status: not signed off.** Both levels are synthesized at full size and
placed on their designed floorplans, and both meet setup at placement (the
top with a second repair pass). Clock trees, routing, GDS, the hand-off views and
the whole sign-off run are still open. The bench figures come from CI at
commit `933683f`, the placement figures from commits `3006127` and `cb1f67c`;
each row names its run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slave read / write beats per cycle, power virus | at least 4.0 each | 4.000 / 4.000 | bench `workload` |
| One master's read / write beats per cycle, slave latency 24 | at least 1.0 each | 1.000 / 1.000 | bench `master_throughput` |
| Request latency, master handshake to slave VALID | at most 6 cycles | 6 | bench `latency` |
| Single-ID stream of 256-byte bursts | no bound (ordering limit) | 0.473 beats a cycle | bench `single_id` |
| Partition setup WNS after placement, SS, 5% OCV, func | no worse than -50 ps | +25.2 ps | `runs/partition_place.rst` |
| Top setup WNS after placement, SS, 5% OCV, func | no worse than -50 ps | -23.4 ps (commit `cb1f67c`; -70.9 ps at `3006127`) | `runs/top_place.rst` |
| Partition cells | about 22,000 | 20,030 (QUEUE_DEPTH 24) | `runs/queue_depth.rst` |
| Top cells, its own | about 20,000 (limit 40,000, synthesis at most 60,000) | 84,696 (over) | `runs/top_place.rst` |
| SLVT share | at most 28% | 0.2% partition, 6.2% top | placement runs |
| Partition utilization | 53% | 46.7% at placement | `runs/partition_place.rst` |
| Outline | about 2:1 | 576.288 x 288.360 um (2.00) | `runs/top_place.rst` |
| Channels between partitions | at most 12 um | 11.66 um | `runs/top_place.rst` |
| Static IR drop at virus power | 0.8% partition, 1.6% top | not measured | open |
| Timing in every mode after routing, DRC, LVS | sign-off pass | not run | open |

## What is closed and what is open

Closed:
- the specification, the interface guide, the integration notes and the
  review table, whose every row names the run or model that covers it
- the Murphi models of the ordering and alias protocol (`make model`)
- the RTL of both levels, with `QUEUE_DEPTH` at 24
- the self-checking testbench and its reference model: 12 runs pass and
  sign-off's mutants catch 29 of 30 and 20 of 20 (CI at commit `933683f`);
  lines 100% and branches 99.4% covered in a coverage run at commit `bf381b9`,
  before the tests that were added for the mutant survivors (coverage is not
  yet in CI)
- the constraints of both levels in `func` and `shift`, and the early
  sign-off of both levels (sdc, constrained, exceptions and taps pass)
- the partition through placement at +25.2 ps, with two stitched chains,
  and the floorplan check on it

Open (listed with their figures in `signoff/pending` and `runs/`):
- margin in the top's grant cone (27 to 29 levels), which meets setup at
  placement only after a second repair pass with 6.2% SLVT
- the top's cell count, 84,696 against the specification's limit
- the top's scan chains and lockup latches
- clock trees, routing, GDS, hand-off views, power and IR drop, and the whole
  sign-off run of both levels
- one mutant survivor (a port-slice hold value that only changes while the
  slice is empty), which the sign-off proof does not settle in its time

## Using the repository

You need the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off and must be installed on
the machine. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the test command, about 20 minutes: lock, design, bench and mutants on the RTL; line and branch coverage of both levels; the partition through placement with its early sign-off and the floorplan check, and that check failing on a planted fault; the top's early sign-off on its synthesized netlist |
| `make xbar_master-place` | partition synthesis, floorplan and placement into `build/xbar_master/` |
| `make basanite_xbar-place` | the top through placement, after the partition's abstract (about 40 minutes on 8 threads) |
| `make BLOCK-picture` | a small PNG of a placed level in `build/pictures/` |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `signoff run signoff/NAME.toml` | the whole sign-off of one level |

`build/` is created by the first run; nothing in it is committed.

## Documents

- `doc/specification.rst`: behaviour, microarchitecture, clocks, floorplan,
  power, budgets and verification plan
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the Murphi models
- `doc/constraints.rst` and `doc/flow.rst`: constraints and flow
- `runs/`: the table of runs and a record of each run that decided something
