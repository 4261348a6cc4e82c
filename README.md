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

![The top's routed database in make at c4d240c (runs/top_congestion.rst): eight partitions in two rows, the spine's cells between them in a centre band 30 um east of the middle and an east band; cells drawn without wires](runs/pictures/basanite_xbar_w_multiplexers_route.png)

**Status: the partition is signed off; the top is not.** The partition
`xbar_master` passes its whole sign-off run (SIGNOFF PASS, commit `181f12e`,
`runs/partition_closing.rst`, in `make signoff` at `3c0456c`, and again at
`9875464` after a rebuild from the sources on a new build cache, with the
same figures), routed to GDS with every port buffered and its last hold
misses repaired by Vt swaps on the routed layout. The top `basanite_xbar`
reached GDS once, at commit `d0b34ea` (`runs/top_first_pass.rst`), with no
router marker, and its whole sign-off run on that GDS ends with SIGNOFF OPEN
(`52e4dce`): 25 checks pass, and size, slack, clocks and electrical are
open. Its timing is not met: setup is -368.8 ps at SS, every failing path in
the grant cone, and hold -116.0 ps at FF. The misses are listed in
`signoff/pending`.

Since then the grant cone has been changed in the RTL, so that the wait
masks are formed ahead of the load (`runs/grant_masks.rst`), and the spine
is placed by a plan in bands derived from the cycle budgets (specification,
section Spine; `runs/spine_plan.rst`). With the plan, global routing still
did not converge. Its congestion map put the overflow on the alias compare
at the spine's centre, so the compare now reads the line's offset in its
window (`ext_addr[23:10]`, 14 bits) in place of all 30 line bits, and every
window of one alias group must hold the same base
(`runs/alias_compare.rst`, review cases R15 to R18). That took the top from
93,965 to 79,290 cells and the overflow before the router's rounds from
129,752 to 97,237, with the compare's hot spot gone. Two tree-stage
trials followed: chains ordered by clock gate cut the hold cells from 10,249
to 3,136, and the configuration clock gate, held beside its enable's port
instead of 220 um east of it where the tree builder had moved it, took the
trunk to the partition pins from 542.8 to 333.7 ps, the registers' target
from 800.8 to 605.2 ps, and setup at SS after the tree from -286.4 to
-161.0 ps; the make build at `b38e27f` gave the same figures. With that
gate also swapped to the tree's gate cell (trial 11) `cfgclk_en` meets setup
and the tree stage leaves -92.5 ps at SS, on the slave queues' clock gate
enables. The changed top's global route then still did not converge. Its
overflow lay, for half, in gcells inside the partitions' outlines, made by
the inputs that several partitions share (the table port's write data and
index), whose pins stand in a row along the partitions' spine edges, and for
the rest at the two ends of the centre band, whose cells filled it at 50%
(`runs/top_congestion.rst`). The scan stage now feeds those shared inputs
from buffers inside the spine, the centre band is placed at 40%, and the
layers above M3 keep 5% of their tracks back. That took the tree stage's
overflow before the router's rounds from 101,016 to 5,992, and the top's
global route converged for the first time, with no overflow after 22 rounds
in 27 minutes (commit `413b0aa`). A 320 ps slew limit on every pin, the
partitions' inputs included (their views state none), and the centre band
placed 30 um east of the die's middle, so that the alias compares stand at
the middle, then took the tree stage's setup at SS from -121.6 to -52.3 ps
and hold at SS from -104.1 to -53.2 ps in a trial of the committed scripts
(`d0cb2d5`, reproduced by `make`). The global-route stage's design repair now reads placement
estimates, because on routed parasitics inside the incremental route it had
printed no progress line after 50 minutes. With the band shifted the route
converged after 35 rounds (`make` at `d0cb2d5`), but on its routed
parasitics setup read -1,684.9 ps, on about 700 nets that the router's rounds took 500 to 700 um
around the centre band's east edge. The plan had put the W buffers' read
multiplexers at the east end with the slave queues that they feed, so every
beat of every W buffer crossed that edge. With those multiplexers kept in the
centre band, and the partitions' reset given a branch at its tree's root,
the tree stage leaves 95 overflow and -47.2 ps of setup at SS (both corners
loaded; -73.4 ps with SS alone), and the
global-route stage converges after 3 rounds in 52 s, with no net detoured by
more than 89 um and setup -86.7 ps on its routed parasitics (`make` at
`c4d240c`). That build was then routed in detail with no marker left
after nine iterations in 2 h 8 min, though its setup after the tree was
still short of the flow's -30 ps rule. On its extracted parasitics setup
reads -174.0 ps and hold -134.9 ps at FF. Its ECO stage stops on a port
buffer that the flow keeps from repair (ODB-0368), and its final and sign-off
stages have not been run, so the layout and sign-off figures below are
still the first GDS's, from the RTL before both changes. The RTL was frozen at commit `4d7b72e`, which brought the wait
masks, and changed once after it, at `7ea9937` for the alias compare, which
was reviewed as cases R15 to R18. Bench figures
come from the whole sign-off runs, which run the top's bench with the
partition in it; each other row names its run and commit. The newest
figures are from `make` at `c4d240c`; the later commits change no stage's
result (the scan stage's netlist and placement after the feed step's
rewrite at `b3706e7` are byte for byte those of `c4d240c`).

## Targets and results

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
| Partition clock insertion and skew, SS | at most 300 ps; every register within 50 ps of the mean | 258.3 ps; within 30.4 ps | `checks/targets.tcl`, `181f12e` |
| Top setup WNS after scan stitching, SS, 5% OCV, func | no worse than -50 ps before the tree | -31.7 ps, with every port buffered; +0.1 ps with the masks formed ahead of the load; -0.0 ps with the spine placed by plan | `runs/top_scan.rst`, `0c05ea1`; `runs/grant_masks.rst`; `runs/spine_plan.rst`, trial 6 at `e45af5c` |
| Top clock trunk to the partition pins, SS | at most 300 ps | 357 to 387 ps at the tree's estimate, 365 to 501 ps on routed wires (over) | `runs/top_cts.rst`, `b69a8bb`; `runs/top_route_clock.rst`, `97f0d17` |
| Top registers, mean clock arrival, SS | partition pins plus the partition's 258 ps | 618.0 ps, 626.0 ps behind the configuration clock gate | `runs/top_cts.rst`, `b69a8bb` |
| Top setup and hold after the tree and its bulk repair, one corner a session | none (routing follows) | setup -185.7 ps (TNS -39,776 ps), hold -81.7 ps at FF, -106.2 ps at SS on `cfg_clk`; setup -61.0 ps (TNS -2,393 ps) with the masks formed ahead of the load, both corners loaded | `runs/top_repair.rst`, `5f88c66`; `runs/grant_masks.rst` |
| Top setup after the tree, spine placed by plan, both corners loaded | none (routing follows) | -253.3 ps (TNS -25,432.5 ps), with no compare or grant path among the 80 worst (the last +24.8 ps); free placement -61.0 ps in the compares | `runs/spine_plan.rst`, trial 5 at `017402b` |
| Top after the tree, compare on 14 line bits, chains by clock gate, configuration gate at its port and swapped to the tree's gate cell, SS or FF alone | trunk at most 300 ps; registers at most 558 ps | trunk 333.8 ps and registers aimed at 591.8 ps at the tree's estimate; setup -92.5 ps (TNS -6,758 ps) on the slave queues' clock gate enables; hold -58.7 ps at FF after 3,259 hold cells | `runs/alias_compare.rst`, trial 11, and `make` at `038e703` with the same figures |
| Top setup and hold after the tree, spine placed by plan, compare on 14 line bits, SS or FF alone | none (routing follows) | setup -327.2 ps (TNS -39,951 ps), led by clock gate enables (`cfgclk_en`, then the slave ports' ready inputs at -174.3 ps); hold -74.6 ps at SS after 10,249 hold cells, 6,941 of them on scan links | `runs/alias_compare.rst`, RTL of `7ea9937` with the scan and tree stages of `9875464` |
| Top global route with the spine placed by plan, overflow before the router's rounds | no overflow | 129,752 with 30 line bits in the alias compare, 97,237 with 14 (the compare's hot spot gone; the band ends and partition rows left) | `runs/alias_compare.rst`, `9875464` and the RTL of `7ea9937` |
| Top after the tree, band 30 um east of the middle, 320 ps slew limit, SS or FF alone | none (routing follows) | setup -52.3 ps (TNS -6,813 ps) on slave 0's R input skid registers, `mst_awaddr[31]` and an AR grant credit; hold -53.2 ps at SS, -62.7 ps at FF; 4,973 overflow before the router's rounds | `runs/top_congestion.rst`, `make` at `d0cb2d5` and a trial of its scripts, the same figures |
| Top after the tree, W buffers' multiplexers in the centre band, partitions' reset branched at its root | none (routing follows) | setup -47.2 ps (TNS -3,777 ps) both corners loaded, -73.4 ps at SS alone, on a slave queue's clock gate enable, the alias masks of master 3 and the slave ports' R and B inputs; hold -78.3 ps at SS, -61.5 ps at FF, each alone; 95 overflow before the router's rounds | `runs/top_congestion.rst`, `make` at `c4d240c` and a trial of its scripts, the same figures |
| Top global route, spine placed by plan at 40%, shared partition inputs fed from the spine | no overflow | 5,992 before the router's rounds after the tree, 0 after 22 rounds in 27 min (24.0% of the capacity used); with the band 30 um east and the slew limit, 4,973 before and 0 after 35 rounds in 37 min; with the W buffers' multiplexers in the centre band, 95 before and 0 after 3 rounds in 52 s | `runs/top_congestion.rst`, `make` at `413b0aa`, `d0cb2d5` and `c4d240c` |
| Top global-route stage, routed parasitics, both corners loaded | none (detailed routing follows) | setup -86.7 ps (TNS -1,847 ps) on the alias masks of master 3 and slave 2's AW ready; hold -222.0 ps at FF (on `cfg_clk` paths, whose generated clock's latency mixes the corners when both are loaded), -86.3 ps at SS; routed clock registers 590.9 to 641.7 ps, partition pins 357 ps; at `d0cb2d5`, on nets detoured around the band's east edge, setup -1,684.9 ps (TNS -811,083 ps) | `runs/top_congestion.rst`, `make` at `c4d240c` and `d0cb2d5` |
| Top global route, M2 to M7, with the clock balanced on routed wires and bulk repair | no overflow | 0, 20.2% of the capacity used; setup -301.0 ps (TNS -138,220 ps) with both corners loaded; on fresh routes of one corner each, setup -617.8 ps at SS and hold -151.8 ps at FF | `runs/top_route_clock.rst`, `97f0d17` |
| Top registers on routed clock wires, SS, 1st to 99th percentile | none (the partition's 50 ps is its own) | 773.7 to 808.2 ps after the balance, 619.2 to 805.1 ps before | `runs/top_route_clock.rst`, `97f0d17` |
| Top detailed route, M2 to M7 | no markers | 0 after nine iterations (2 h 8 min at 14 threads; 54,915 after the first), started though setup after the tree was -47.2 ps; at `d0b34ea`, 0 after nine iterations (2 h 19 min at 12 threads) | `runs/top_congestion.rst`, `make` at `c4d240c`; `runs/top_first_pass.rst`, `de66bad` |
| Top setup WNS, SS, 5% OCV, extracted, func | 0 or better | -368.8 ps (TNS -305,984 ps), all in the grant cone; -93.5 ps at TT | `runs/top_first_pass.rst`, `d0b34ea` |
| Top hold WNS, extracted, func | 0 or better | -116.0 ps at FF on 1,816 endpoints, -107.6 ps at SS | `runs/top_first_pass.rst`, `d0b34ea` |
| Top clock insertion and skew, SS, final database, extracted | the partition pins' 300 ps plus the partition's insertion (558 ps); every register within 50 ps of the mean | 754.3 ps; 618.3 to 837.3 ps (over) | `checks/targets.tcl` on sign-off's SPEF in `make signoff`, `d0b34ea` |
| Partition cells | about 22,000 | 20,227 synthesized (QUEUE_DEPTH 24), 26,281 routed | `runs/queue_depth.rst`, `runs/partition_closing.rst` |
| Top cells, its own | about 94,000 (limit 188,000, synthesis at most 282,000) | 93,965 synthesized at the RTL freeze (sign-off counts 93,957 and its size check passes), 78,637 in the first GDS's final netlist with buffers and ties aside; 79,290 synthesized with the alias compare on 14 line bits | `runs/grant_masks.rst`, `4d7b72e`; `runs/top_first_pass.rst` |
| SLVT share | at most 28% | 1.1% partition routed, 16.9% top routed (fill aside) | `runs/partition_closing.rst`, `checks/targets.tcl` at `d0b34ea` |
| Partition utilization | 53% | 53.9% routed, before fill | `runs/partition_closing.rst` |
| Partition outline | from 53% utilization, at most 10,260 um2 | 130.032 x 78.840 um (10,252 um2) | `runs/partition_place.rst` |
| Die outline | about 2:1, at most 166,200 um2 | 576.288 x 288.360 um (2.00, 166,180 um2) | `runs/top_place.rst` |
| Channels between partitions | at most 12 um | 11.66 um | `runs/top_place.rst` |
| Scan chains, balanced within 10% | partition 2, top 16 | 3,534 / 3,533; 4,629 to 4,630, shifted on both final netlists | `runs/partition_place.rst`, `runs/top_scan.rst`, `runs/top_first_pass.rst` |
| Top static IR drop at virus power | at most 1.6% a rail | VDD 0.93%, VSS 0.84% (6.5 and 5.9 mV at 0.7 V) | top whole run in `make signoff`, `d0b34ea` |
| Both levels' static IR drop added, at 1.25 times the workload power | at most 3% a rail | VDD 1.39%, VSS 1.29% ((0.182% + 0.93%) and (0.194% + 0.84%), times 1.25; the top's figures are the first GDS's) | partition sign-off at `9875464`, top at `d0b34ea` |
| Top DRC, LVS, routing | no class beyond a stock block's; clean | DRC pass on 337 of 1,682 windows; LVS pass (metal traced to the cells' pins); routing pass | top whole run in `make signoff`, `d0b34ea` |

## What is closed and what is open

Closed:
- the specification, the interface guide, the integration notes and the
  review table, whose every row names the run or model that covers it
- the Murphi models of the ordering and alias protocol (`make model`)
- the self-checking testbench and its reference model, with the directed
  alias cases of every model counterexample; lines 100% and branches 99.4%
  covered at the top, 100% and 100% in the partition, and coverage of both
  levels runs in CI
- the constraints of both levels in `func` and `shift`
- the partition, signed off (SIGNOFF PASS) on its GDS, with its LEF abstract
  and timing views (one session a corner), its scan shift and four-state
  reset simulations on the final netlist, and the targets that sign-off does
  not measure
- the top through placement and scan stitching, with 32 lockup latches and a
  buffer at every port, and its bump map for sign-off's IR analysis
  (`signoff/basanite_xbar.bumps.toml`, written by
  `flow/basanite_xbar/bumps.tcl`)
- the top's detailed routing with no marker, and its GDS (commit `d0b34ea`);
  its scan shift simulation through all 16 chains and its four-state reset
  simulation (83 control outputs) pass on the final netlist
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
  passes on the synthesized netlist (93,957 cells against 188,000)
- the top's detailed-route stage, which now fails on any marker left, as
  the partition's does (seen failing on a database with 11 markers and
  passing on a clean one)
- the whole sign-off runs of both levels on their GDS in `make signoff`
  (partition SIGNOFF PASS; the top SIGNOFF OPEN, with its timing audits,
  equivalence, levels and routing passing), and the project's own checks on
  them
- the wait masks formed ahead of the load, with the bench's figures
  unchanged, alias case (h) for the one survivor it brought, a random
  equivalence run against the previous masks, and a k-induction proof of
  that equivalence at the full size, one task per master
  (`make check-mask-equivalence`, 8 tasks in 397 s; `runs/grant_masks.rst`)

Open (listed with their figures in `signoff/pending` and `runs/`):
- the top's clock trunk, 357 to 387 ps to the partition pins against 300 ps
  on the first layout's tree; 333.7 ps at the tree's estimate in trial 10,
  once the configuration gate no longer loads the trunk's first repeater
  with 220 um of wire
- the top's timing: on the first GDS's extracted layout setup is -368.8 ps
  at SS, every failing path in the grant cone (`runs/top_first_pass.rst`).
  The RTL now forms the wait masks ahead of the load, and the spine is
  placed by plan. On the plan's trial the tree left -253.3 ps, from the
  `cfgclk_en` port budget and from registers in the wrong band that the plan
  has since moved. With the alias compare on 14 line bits the tree stage
  leaves -327.2 ps at SS in a session of that corner alone, led by clock
  gate enables. With the configuration gate beside its port and swapped to
  the tree's gate cell (trials 10 and 11) it leaves -92.5 ps, on the slave
  ports' ready inputs into the slave queues' clock gates, which have 320 ps
  inside the block (`runs/alias_compare.rst`). With the shared partition
  inputs fed from the spine, the band at 40% and 30 um east of the middle,
  and the slew limit, `make` at `d0cb2d5` leaves -52.3 ps at
  SS after the tree, on slave 0's R input skid registers, the master ports'
  `mst_awaddr[31]` into the partitions and an AR grant credit. The flow
  starts the top's detailed routing only from a converged global route
  with setup at SS after the tree within about -30 ps, so the top has not
  been routed in detail again (`runs/top_congestion.rst`)
- the top's global-route stage at `c4d240c`: the route converges after 3
  rounds with no detoured net, and on its routed parasitics setup is
  -86.7 ps (the alias masks of master 3 and slave 2's AW ready) and hold
  -222.0 ps at FF with both corners loaded, on `cfg_clk` paths
  (`runs/top_congestion.rst`). The flow's rule, setup at SS after the tree
  within about -30 ps before detailed routing, is not met: the tree stage
  leaves -47.2 ps (both corners) and -73.4 ps at SS alone
- the top's routed ECO stops when its swap list reaches a port buffer, which
  the flow keeps from repair (ODB-0368, on the routed top of `c4d240c`). The
  fix belongs in the shared ECO scripts, which are in the partition's ECO
  stage key (`runs/top_congestion.rst`)
- alias compare on the window offset: windows of different bases in one
  alias group are still safe, but a master that reads through one and
  writes through the other at equal offsets falls to about a fifth of its
  rate (review case R15); the interface guide and the integration notes
  require one base per group
- hold at the top: -116.0 ps at FF on 1,816 endpoints, 177 of them core
  registers' scan inputs, 20 fed from `cfg_clk` registers (the worst, which
  a Vt swap cannot mend; the scan stage now lets a chain leave `cfg_clk`
  only through a lockup latch) and 157 from `clk` registers (down to -47.0
  ps), 450 the partition inputs behind the late partition
  clock pins (-107.6 ps at SS into `u_master2`), and 1,189 top register
  inputs down to -73.5 ps; the top's ECO stops at 400 swaps
  and leaves output ports to their budgets. A trim of the partitions' clock
  chains on the routed layout is chosen by `flow/basanite_xbar/clock_trim.tcl`
  (23 delay cells) but its apply session has not finished
  (`runs/top_first_pass.rst`), so it is not a stage of the flow
- the top's clock targets on the first GDS, on extracted parasitics:
  insertion 754.3 ps against 558 ps, registers from 618.3 to 837.3 ps, and
  the partition clock pins 542 to 694 ps (late, with OCV) where the balance on
  global routes had put them at 524 to 547 ps; `u_master2`'s pin plus the
  partition's 258.3 ps is 156.2 ps off the register mean, which is the hold
  miss at the master ports of partitions 2 and 6. Port skew (64.1 ps at SS against
  50 ps) and clock slew at the lockup latches (286.6 ps at TT against 60 ps)
  fail sign-off's `clocks`
- slew over 320 ps at 228 pins, and 15 scan inputs without a port buffer
  on the first GDS; the scan stage now buffers every `scan_in` port, which
  no GDS has yet
- hold on `cfg_clk` paths (115 endpoints down to -106.2 ps at SS) and on the
  endpoints whose setup slack held their hold cells short: the flow's
  two-corner sessions misread the generated clock, so these need sessions of
  one corner on the routed layout
- the configuration registers come 58 ps early at FF against the core
  registers, after padding that is balanced at SS
- in a session with both corners loaded, OpenSTA mixes the corners in the
  generated `cfg_clk`'s latency, so the flow's reports of `cfg_clk` paths
  are not what sign-off will see
- OpenROAD's own repair on the top: with the clocks propagated, reconvergence
  pessimism removal gives each register clock pin its own clock record, and a
  full timing takes 75 to 97 s, so the top uses bulk rounds instead
- the top's flat timing, which agrees with the top's own run at SS in func
  (setup -368.8 ps both) and fails on that slack (`runs/top_first_pass.rst`)
- one master's single-ID stream of 256-byte bursts across the slaves, 0.473
  beats a cycle against the one-master target of 1.0, which names no ID
  condition. Each burst waits until the previous one has returned, so one
  burst is in flight at a time. This release does not change it, and the
  integration notes tell software to spread its IDs, which gives the full
  rate. No sign-off goal bounds this figure, so it has no row in
  `signoff/pending`. The review table (`doc/design_review.rst`, R13) gives
  the cost of a fix
- the partition's detailed routing time, an hour at 12 threads in the latest
  run, and the top's, 2 h 19 min at 12 threads

Weaknesses found by a probe and not checked:
- on a trial view of the top written from its scan stage, the `cfg_` ports
  and `cfg_rst_n` have no arcs, because `write_timing_model` writes arcs only
  for clocks defined on ports and `cfg_clk` is made inside the block; so
  `make check-liberty-basanite_xbar`, and with it `make signoff`, will fail
  on the top's final views until they carry those arcs. The integration
  notes tell the integrator to time those ports from the netlist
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
| `make -j4 ci` | the test command, about 10 minutes on this machine (9 min 30 s at `a628d34`): lock, design, bench and mutants on the RTL; line and branch coverage of both levels; the partition through placement with its early sign-off and the floorplan check, and that check failing on a planted fault; the top's early sign-off on its synthesized netlist |
| `make xbar_master-place` | partition synthesis, floorplan and placement into `build/xbar_master/` (about ten minutes) |
| `make THREADS=12 xbar_master-final` | the partition through clock tree, global and detailed routing, hold swaps, fill and GDS (65 minutes in the latest run, 2 hours 20 minutes on an earlier machine, most of it detailed routing) |
| `make xbar_master-abstract` | the partition's LEF and slow, typical and fast Liberty views |
| `make views` | the hand-off views of both levels from their final databases in `build/views/LEVEL` (GDS, LEF, a Liberty view and a SPEF a corner, netlist, and the constraints of both modes); `make xbar_master-views` or `make basanite_xbar-views` for one level, `VIEWS_DIR` for another folder |
| `make basanite_xbar-scan` | the top through placement and scan stitching (56 minutes on 3 threads in the latest run, beside the partition's routing) |
| `make THREADS=8 basanite_xbar-grt` | the top's clock tree and global route, each with its bulk repair rounds (22 and 24 minutes in the latest run) |
| `make THREADS=12 basanite_xbar-final` | the top's detailed routing, hold swaps, fill, extraction and GDS (2 h 19 min, 12 minutes, 3 minutes and 20 s in the latest run) |
| `make signoff` | both levels to GDS, their whole sign-off runs side by side and the project's own checks; it fails until both levels pass. `SIGNOFF_OUT` moves the runs' folder, `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`. The top's run took 2 h 8 min at 5 threads, most of it the timing audits |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | the scan shift and four-state reset simulations of a level's final netlist |
| `make check-targets`, `make check-flat-timing`, `make check-ir-maps` | the targets that sign-off does not measure, flat timing and the IR maps, on both levels' final databases and sign-off runs |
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
