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

![The top's final database in make at 99935bd (runs/top_routed_clock.rst): eight partitions in two rows, the spine's cells between them in a centre band and an east band; cells drawn without wires](runs/pictures/basanite_xbar_column_buffers_final.png)

**Status: the partition is signed off; the top is not.** The partition
`xbar_master` passes its whole sign-off run (SIGNOFF PASS at `181f12e`,
`runs/partition_closing.rst`, and again in every `make signoff` since, with
the same figures), routed to GDS with every port buffered and its last hold
misses repaired by Vt swaps on the routed layout.

The top `basanite_xbar` is routed to GDS with no router marker. Its whole sign-off run in `make signoff` at `99935bd` ended in SIGNOFF FAIL with 26 checks passed, DRC, LVS, IR and routing among them, and four failed: `slack` (setup at SS -71.2 ps on 461 of 36,755 endpoints, inside the spine; hold -51.6 ps at FF on 42, led by the configuration port's inputs), `clocks` (clock slew at TT 181.7 ps against 60 ps at 36 clock pins, worst at the chains' entry lockup latches; port skew passes), `electrical` (slew over its 320 ps limit at 20 pins, one pin over its capacitance limit) and `record` (the run was made without `--record`). The clock trunk reaches the partition pins at 374 to 393 ps against 300 ps. The project's own checks of the top had not reported when that run was stopped. The misses are listed in `signoff/pending` and below.

Both levels were then rebuilt from an empty build folder (`runs/top_lockups.rst`). The partition passed its whole sign-off run again at `3fc3617` with the same figures. The top's entry lockup latches now hang on the partition's clock net (their clock slew fell from up to 231.8 ps to 42.1 ps at the tree stage's estimate), the tree stage balances the configuration clock gate's branches and the global-route stage pads the gate, and the routed ECO swaps the drivers of pins over the slew limit faster. The top's global route at `2ae562d` has no overflow and setup -52.7 ps at its stage, against -42.7 ps in the previous run, with ten new slew misses on the configuration clock's tree. Its detailed route was stopped in its second iteration, so that layout has no routed database, and the top's sign-off figures above are still those of `99935bd`.

How the top got here, in short (each step has its record in `runs/`, listed
in `runs/index.rst`): the first GDS (`d0b34ea`) missed setup by 368.8 ps in
the grant cone, so the RTL now forms the wait masks ahead of the load
(`runs/grant_masks.rst`) and the alias compare reads the line's offset in its
window (`runs/alias_compare.rst`). The spine is placed by a plan in bands
derived from the cycle budgets (`runs/spine_plan.rst`). Global routing
converged once the shared partition inputs were fed from inside the spine,
the centre band was placed at 40% and the W buffers' multiplexers were kept in
the centre band (`runs/top_congestion.rst`). The routed ECO now swaps the
failing setup paths faster and may swap port buffers, each column's tap and
partition drivers hang on a column buffer, and the global-route stage
repairs slew to a 30% margin (`runs/top_routed_clock.rst`).

The RTL was frozen at commit `4d7b72e`, which brought the wait masks, and
changed once after it, at `7ea9937` for the alias compare, which was reviewed
as cases R15 to R18. Bench figures come from the whole sign-off runs, which
run the top's bench with the partition in it. Each other row names its run
and commit. The newest routed figures are from `make` at `c9852f7` (tree, global and detailed route) and `99935bd` (ECO, final stage and sign-off). The partition was rebuilt from an empty build folder and signed off again at `0206e87` with the same figures, and the top's tree and global route were last run at `2fc357a` (`runs/top_cfg_clock.rst`). That top was routed, through its ECO and final stage, at `2fc357a` too (`runs/partition_hold_penalty.rst`); only sign-off's parasitics and the partition's flat hold were taken from it, so the top's sign-off rows below stay those of `99935bd`.

## Targets and results

Rows of the tree and global-route trials that led here are in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slave read / write beats per cycle, power virus | at least 4.0 each | 4.000 / 4.000 | bench `workload`, `181f12e` |
| One master's read / write beats per cycle, slave latency 24 | at least 1.0 each | 1.000 / 1.000 | bench `master_throughput`, `181f12e` |
| Request latency, master handshake to slave VALID | at most 6 cycles | 6 | bench `latency`, `181f12e` |
| One master's single-ID stream of 256-byte bursts across the slaves, slave latency 24 | at least 1.0 (the one-master target names no ID condition) | 0.473 beats a cycle (miss, not changed in this release) | bench `single_id`, `181f12e` |
| Partition setup WNS, SS, 5% OCV, extracted, func | 0 or better | +3.8 ps | `runs/partition_closing.rst`, `181f12e` |
| Partition hold WNS, FF, extracted, func and shift | 0 or better | +4.0 ps | `runs/partition_closing.rst`, `181f12e` |
| Partition DRC, LVS, routing | no class beyond a stock block's; clean | pass; 0 opens, 0 shorts | partition sign-off, `181f12e` |
| Partition static IR drop at workload (power virus) power | at most 0.8% a rail (the partition's share of 2.4%, which is 3% at 1.25 times that power) | VDD 0.182%, VSS 0.194% (estimate, ideal M7 pins) | partition sign-off, `181f12e` and `9875464` |
| Partition hold inside the top, flat at FF, sign-off parasitics, func and shift | 0 or better; penalty against the partition alone within its 4 ps margin | func -14.2 ps (miss), largest penalty 25.4 ps, at 1,784 endpoints next to the partition's inputs; shift -15.4 ps (miss), largest penalty 26.6 ps; scan links at most 0.004 ps worse | `make -k check-hold-penalty`, top routed at `2fc357a`, partition at `0206e87` (`runs/partition_hold_penalty.rst`) |
| Partition clock insertion and skew, SS | at most 300 ps; every register within 50 ps of the mean | 258.3 ps; within 30.4 ps | `checks/targets.tcl`, `181f12e` |
| Partition Liberty views against flat timing, three corners | within 10 ps | pass, worst output arc 4.13 ps at FF (`mst_awready`) | `make check-liberty-xbar_master`, `b01f32f` |
| Top setup WNS, SS, 5% OCV, extracted, func | 0 or better | -71.2 ps, 461 of 36,755 endpoints (TNS -9.29 ns), inside the spine from the request heads' registers into the alias masks and entry registers; TT and FF met | top sign-off in `make signoff`, `99935bd` |
| Top hold WNS, extracted, func and shift | 0 or better | func: -38.0 ps at SS (1 endpoint), -48.3 ps at TT (4), -51.6 ps at FF (42, TNS -0.31 ns), led by the `cfg_rst_n`, `cfg_bready` and `cfg_rready` inputs; shift: -21.3 ps at FF (44), and output hold at `cfg_rdata` -39.8 ps at FF (31 ports) | top sign-off in `make signoff`, `99935bd` |
| Top slew and capacitance, every corner | 320 ps; the Liberty limits | 20 pins over 320 ps at SS, worst 353.4 ps; 1 pin over its capacitance limit (24.37 fF against 23.04 fF at FF) | top sign-off in `make signoff`, `99935bd` |
| Top clock trunk to the partition pins, SS, extracted | at most 300 ps | 373.6 to 392.5 ps (over; 414.5 to 436.0 ps before the column buffers) | `runs/top_routed_clock.rst`, `99935bd` |
| Top registers, clock arrival, SS, extracted | the partition pins plus the partition's 258 ps, within 558 ps; every register within 50 ps of the mean | mean 630.8 ps; 16,871 of 17,006 between 600 and 681 ps, the 134 configuration-domain registers from 526.4 ps (over) | `runs/top_routed_clock.rst`, `99935bd` |
| Top detailed route, M2 to M7 | no markers | 0 after eight iterations (2 h 46 min at 14 threads) | `runs/top_routed_clock.rst`, `make` at `c9852f7` |
| Top static IR drop at virus power | at most 1.6% a rail | `ir` passes at `99935bd`, whose figures were not read out before the run's folder was lost; figures of the first GDS: VDD 0.93%, VSS 0.84% (6.5 and 5.9 mV at 0.7 V) | top sign-off in `make signoff`, `99935bd`; `d0b34ea` |
| Both levels' static IR drop added, at 1.25 times the workload power | at most 3% a rail | VDD 1.39%, VSS 1.29% ((0.182% + 0.93%) and (0.194% + 0.84%), times 1.25; the top's figures are the first GDS's) | partition sign-off at `9875464`, top at `d0b34ea` |
| Top DRC, LVS, routing | no class beyond a stock block's; clean | pass (DRC on 337 of 1,682 windows; LVS with metal traced to the cells' pins) | top sign-off in `make signoff`, `99935bd` |
| SLVT share | at most 28% | 1.1% partition routed; top 13.4% of all cells with fill, 18.6% of the standard cells that the ECO counts | `runs/partition_closing.rst`; `runs/top_routed_clock.rst`, `99935bd` |
| Partition cells | about 22,000 | 20,227 synthesized (QUEUE_DEPTH 24), 26,281 routed | `runs/queue_depth.rst`, `runs/partition_closing.rst` |
| Top cells, its own | about 94,000 (limit 188,000, synthesis at most 282,000) | 93,965 synthesized at the RTL freeze (sign-off counts 93,957 and its size check passes); 79,290 synthesized with the alias compare on 14 line bits | `runs/grant_masks.rst`, `4d7b72e`; `runs/alias_compare.rst` |
| Partition utilization | 53% | 53.9% routed, before fill | `runs/partition_closing.rst` |
| Partition outline | from 53% utilization, at most 10,260 um2 | 130.032 x 78.840 um (10,252 um2) | `runs/partition_place.rst` |
| Die outline | about 2:1, at most 166,200 um2 | 576.288 x 288.360 um (2.00, 166,180 um2) | `runs/top_place.rst` |
| Channels between partitions | at most 12 um | 11.66 um | `runs/top_place.rst` |
| Scan chains, balanced within 10% | partition 2, top 16 | 3,534 / 3,533; 4,629 to 4,630, shifted on both final netlists of the first GDS | `runs/partition_place.rst`, `runs/top_scan.rst`, `runs/top_first_pass.rst` |

## What is closed and what is open

Closed:
- the specification, the interface guide, the integration notes and the
  review table, whose every row names the run or model that covers it. The
  interface guide gives the outcome, or says that the order is free, wherever
  requests meet on one address or resource, read against the RTL and the
  bench
- the Murphi models of the ordering and alias protocol (`make model`)
- the self-checking testbench and its reference model, with the directed
  alias cases of every model counterexample; lines 100% and branches 99.4%
  covered at the top, 100% and 100% in the partition, and coverage of both
  levels runs in CI
- the constraints of both levels in `func` and `shift`
- the partition, signed off (SIGNOFF PASS) on its GDS, with its LEF abstract
  and timing views (one session a corner, checked against its flat timing
  within 10 ps), its scan shift and four-state reset simulations on the
  final netlist, and the targets that sign-off does not measure
- the top through placement and scan stitching, with 32 lockup latches and a
  buffer at every port, and its bump map for sign-off's IR analysis
  (`signoff/basanite_xbar.bumps.toml`, written by
  `flow/basanite_xbar/bumps.tcl`)
- the top's global route with no overflow and no extra round, its detailed
  route with no marker (eight iterations), its routed ECO of setup and hold
  Vt swaps, port buffers included, and its GDS (`make` at `99935bd`,
  `runs/top_routed_clock.rst`)
- the top's detailed-route stage, which fails on any marker left, as the
  partition's does (seen failing on a database with 11 markers and passing
  on a clean one)
- the two control mutants that no bench run caught in the first pass (95 and
  `slice_size[1]`), both proved unable to change a port of the partition
  (`make check-mutant-proofs`, `runs/mutant_proofs.rst`); the proof of 95
  holds with the spine as specified and has no margin. With the masks formed
  ahead of the load, `slice_size[1]` is the only survivor
- the shortest core reset, three rising edges of `clk` (specification,
  section Resets). The `core_reset` run asserts it eight times in
  mid-traffic and passes. With two edges a master is still offered an R or
  B beat from before the reset, and with one the top also takes requests,
  W beats and credits from before it
- the top's size against the plan of 94,000 cells: sign-off's size check
  passes (93,957 cells against 188,000)
- the wait masks formed ahead of the load, with the bench's figures
  unchanged, alias case (h) for the one survivor it brought, a random
  equivalence run against the previous masks, and a k-induction proof of
  that equivalence at the full size, one task per master
  (`make check-mask-equivalence`, 8 tasks in 397 s; `runs/grant_masks.rst`)

Open (listed with their figures in `signoff/pending` and `runs/`):
- the top's setup at SS, -71.2 ps on 461 endpoints (TNS -9.29 ns), on the
  paths from the AR and AW heads' registers into the alias masks and entry
  registers, 14 to 22 cells deep. The routed ECO's Vt rounds stopped there,
  and the top has no stage that sizes gates for setup
  (`runs/top_routed_clock.rst`)
- the top's hold: in `func` -51.6 ps at FF on 42 endpoints, led by the
  `cfg_rst_n`, `cfg_bready` and `cfg_rready` inputs and configuration-domain
  registers; in `shift` -21.3 ps at FF on 44, and output hold at 31
  `cfg_rdata` ports down to -39.8 ps. The routed ECO stops at its cap of 400
  hold swaps
- the top's clock: the trunk reaches the partition pins at 374 to 393 ps
  against 300 ps, the registers' mean is 630.8 ps against 558 ps, and the
  134 configuration-domain registers come from 526.4 ps, about 100 ps
  before the rest, because the flow's balance on routed wires leaves the
  generated clock's registers out
- the top's clock slew at TT, 181.7 ps against 60 ps at 36 clock pins, worst
  at the chains' entry lockup latches
- slew over 320 ps at 20 pins and one pin over its capacitance limit
- `runs/signoff.csv` still holds the first GDS's figures: the run at
  `99935bd` was made without `--record`
- the project's own checks of the routed top (scan shift, four-state reset,
  flat timing, targets, IR maps, Liberty views): the `make signoff` run at
  `99935bd` was stopped before they reported, so the figures of the top's
  IR drop in the table are the first GDS's
- alias compare on the window offset: windows of different bases in one
  alias group are still safe, but a master that reads through one and
  writes through the other at equal offsets falls to about a fifth of its
  rate (review case R15); the interface guide and the integration notes
  require one base per group
- in a session with both corners loaded, OpenSTA mixes the corners in the
  generated `cfg_clk`'s latency, so the flow's reports of `cfg_clk` paths
  are not what sign-off will see, and the flow's balance leaves the
  configuration domain out
- OpenROAD's own repair on the top: with the clocks propagated, reconvergence
  pessimism removal gives each register clock pin its own clock record, and a
  full timing takes 75 to 97 s, so the top uses bulk rounds of Vt swaps and
  delay cells instead, and no stage of the top sizes gates for setup
- one master's single-ID stream of 256-byte bursts across the slaves, 0.473
  beats a cycle against the one-master target of 1.0, which names no ID
  condition. Each burst waits until the previous one has returned, so one
  burst is in flight at a time. This release does not change it, and the
  integration notes tell software to spread its IDs, which gives the full
  rate. No sign-off goal bounds this figure, so it stands in
  `signoff/pending` under a key of the project's own, `single_id_stream`.
  The review table (`doc/design_review.rst`, R13) gives
  the cost of a fix
- the interface guide states some outcomes that no bench run checks, and
  its rows say so: the slave ports' rate of 4 AR and 4 AW handshakes in 5
  cycles, one low ready cycle per table access, both resets together in
  mid-traffic, the edge of the first configuration access after a
  configuration reset, the round-robin orders of grants and returns, and the
  limit of eight writes with W beats outstanding at one slave
- the configuration clock's tree: the tree stage now repeats every clock
  wire below its gate longer than 60 um, and at global route at `2fc357a`
  none of its pins is over the 320 ps slew limit (ten at `2ae562d`, up to
  411.6 ps). Its worst leaf reads 85.1 ps at SS on the global-route wires,
  and the 60 ps clock slew limit at TT has not been read on a routed
  layout. Its registers match the core registers at SS (587.2 against
  581.1 ps at the tree stage) and come 26 ps early at FF, and hold into it
  from `clk` misses by up to 175.6 ps at FF at global route (corners mixed),
  since the bulk hold rounds leave `cfg_clk` paths out
  (`runs/top_cfg_clock.rst`)
- the partition's hold inside the top: timed flat in the top routed at
  `2fc357a`, at FF with sign-off's parasitics, partition endpoints miss hold
  by up to 14.2 ps in `func` (15.4 ps in `shift`), and the largest
  penalty against the partition alone is 25.4 ps, over the flow's 4 ps
  margin. The penalties over 4 ps are at 1,784 endpoints that stand, by
  name, next to the partition's inputs (write-data slices, address lookups,
  the SRAMs' `ce_in` and `addr_in`, `mst_rvalid` and `mst_bvalid`), and the
  two worst paths start at the top's ports; the scan links read at most
  0.004 ps worse, and every endpoint within 1 ps of its alone slack keeps
  +4.0 ps. The partition was not closed again
  (`runs/partition_hold_penalty.rst`, `signoff/pending` `hold_penalty`)
- the partition's detailed routing time, 5,545 s at 10 threads in the latest
  run, and the top's, 5 h 43 min at 14 threads at `2fc357a` (2 h 46 min at
  `c9852f7`)

Weaknesses found by a probe and not checked:
- `write_timing_model` writes arcs only against clocks defined on ports, so
  a view of the top gave the `cfg_` ports and `cfg_rst_n`, which are timed on
  the `cfg_clk` made inside the block, no arcs. The views and the Liberty
  check now set generated clocks aside, so those ports are timed against
  `clk` through the gate, and a trial view of the top's tree stage carries
  setup, hold and clock-to-output arcs on them. Such an arc checks every
  `clk` edge, where the port is sampled only on `cfg_clk` edges, so it is
  conservative. The Liberty check has not yet run on the top's final views
- a timing view written from estimated parasitics keeps the constraints'
  5 fF output load in its clock-to-output arcs, about 18 ps late at SS; the
  views written from the extracted layout agree with flat timing within
  8.6 ps, so the placed views that the top reads up to its placement carry
  that error
- a standalone `drt::check_drc` on some 64 to 100 um2 windows of the
  partition's routed database finds 2 to 4 markers a window that the router
  had reported clean; sign-off's DRC passes on that GDS, and the difference
  has not been looked into

## RTL freeze

The RTL is frozen at commit `4d7b72e`, whose change to the wait masks
the top's whole sign-off run called for (the grant cone's setup miss). It was
first frozen at `706d07d`. The alias compare was narrowed after it, at
`7ea9937` (`runs/alias_compare.rst`), because the congestion map of
the top's global route put the overflow on the compare. From there on, an RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Using the repository

You need the ASAP7 platform of the OpenROAD flow scripts (`FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off and must be installed on
the machine. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make -j4 ci` | the test command, about 24 minutes on this machine at `ef3636a` (9 min 30 s at `a628d34`): lock, design, bench and mutants on the RTL; line and branch coverage of both levels; the partition through placement with its early sign-off and the floorplan check, and that check failing on a planted fault; the top's early sign-off on its synthesized netlist |
| `make xbar_master-place` | partition synthesis, floorplan and placement into `build/xbar_master/` (about ten minutes) |
| `make THREADS=12 xbar_master-final` | the partition through clock tree, global and detailed routing, hold swaps, fill and GDS (1 h 44 min at 10 threads with its synthesis and placement at `826065f`, 92 min of it detailed routing; 2 hours 20 minutes on an earlier machine) |
| `make xbar_master-abstract` | the partition's LEF and slow, typical and fast Liberty views |
| `make views` | the hand-off views of both levels from their final databases in `build/views/LEVEL` (GDS, LEF, a Liberty view and a SPEF a corner, netlist, and the constraints of both modes); `make xbar_master-views` or `make basanite_xbar-views` for one level, `VIEWS_DIR` for another folder |
| `make basanite_xbar-scan` | the top through placement and scan stitching (40 minutes on 5 threads at `826065f`, beside the partition's routing) |
| `make THREADS=8 basanite_xbar-grt` | the top's clock tree and global route, each with its bulk repair rounds (14 minutes at 10 threads at `3fc3617` and 15 minutes at 12 threads at `2ae562d`) |
| `make THREADS=12 basanite_xbar-final` | the top's detailed routing, hold swaps, fill, extraction and GDS (2 h 46 min of detailed routing at 14 threads for the route of `c9852f7`, then about 6 minutes for the ECO and 4 for the final stage at `99935bd`) |
| `make signoff` | both levels to GDS, their whole sign-off runs side by side and the project's own checks; it fails until both levels pass. `SIGNOFF_OUT` moves the runs' folder, `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`. The top's run took about 1 h 40 min at 6 threads at `99935bd`, 5,735 s of it DRC |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | the scan shift and four-state reset simulations of a level's final netlist |
| `make check-targets`, `make check-flat-timing`, `make check-ir-maps` | the targets that sign-off does not measure, flat timing and the IR maps, on both levels' final databases and sign-off runs |
| `make check-hold-penalty` | the partition's hold at FF timed alone and flat in the top, per endpoint, in `func` and `shift`; fails on a flat miss or a penalty over the partition's hold margin (`make check-hold-penalty-fault` shows it failing on bad inputs) |
| `make check-liberty`, `make check-liberty-fault` | each level's Liberty views against the flat timing of its final netlist and SPEF at three corners, within 10 ps; and the same check failing on an arc shifted by 40 ps, an unreadable line and a missing view |
| `make BLOCK-picture` | a small PNG of a level in `build/pictures/` (`PICTURE_STAGE=6_final` for the finished layout) |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make check-mask-equivalence`, `make check-mask-equivalence-fault` | the wait masks against those of the RTL before they were formed ahead of the load: random runs of a million cycles a seed and a k-induction proof, and the same harness failing on two planted faults (outside CI; need Verilator, SymbiYosys and yices) |
| `make check-mutant-proofs`, `make check-mutant-proofs-fault` | the formal proofs of the two surviving mutants, and the same harnesses failing on observable mutants (outside CI, about 23 minutes and 1.5 minutes; need SymbiYosys and yices) |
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
