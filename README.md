# Calidris-DF switch core

Calidris-DF is the eight-port cluster-routing switch core of a track-trigger
data formatter, in ASAP7 at a core clock of 1.202 GHz. Each port receives two
64b/66b lanes at 10.3125 Gb/s, recovers cluster words framed by event headers
and trailers, and hands them to the core clock. The core looks up each
cluster's module ID in a per-port table, copies it to every tower that the
table names, merges the copies per tower and event, and sends each tower's
events out on two 20.625 Gb/s lanes. The port partition `cdf_port` is
hardened once and placed eight times under `cdf_top`, whose own logic holds
the lookup, switch and merge datapath and its 16 SRAM macros.

![Routed cdf_port, run 35 (repaired RTL)](runs/cdf_port_routed.png)

![Routed cdf_top, run 32b (final database after the repair by threshold swaps)](runs/cdf_top_routed.png)

## Status

Three RTL faults have been repaired in one change, which is being laid out
once at each level (`runs/rtl_repairs.rst`). Deskew now discards a marker
that waits longer than the supported skew needs, where it used to hold it
until the other lane's buffer overflowed. No reset opens the clock gates of
payload registers any more, so a reset no longer rewrites FIFO rows or
buffer entries while the far side reads them. A tower discards its words
while its port's transmit side is in reset, so a transmit reset of one
port no longer stops every tower. Each repair has a bench run that fails on
the RTL of 9a85f8b and passes now (`deskew_hold`, `reset_rows`,
`tx_reset_towers`). The runs that used a transmit reset to hold the towers
back now stop the transmit clocks, and `counters` overflows a lane by a
skew beyond the buffer. The partition's Gray datapath bound and the
project's Gray bus check now cover every pointer bit.

The partition `cdf_port` is not signed off on the repaired RTL.
Partition run 35 (53f647f, built from an empty build folder) is routed
without violation. In its `signoff` run it reads setup +36.6 ps at SS and
hold +9.3 ps at FF in both modes, a mean core_clk register arrival of
251.7 ps at slow, 57.9% utilization and idle power at 38.5% of full load
(0.952 of 2.473 mW, `scripts/power/power.py`). The whole `signoff run
signoff/cdf_port.toml` on it printed SIGNOFF OPEN with 25 checks passed.
The `electrical` check finds 8 SE pins 1.8 to 3.8 ps over the 320 ps slew
limit at FF, on one scan enable net (pending rows). The repair on the
routed database now swaps that net's driver and splits the net (3a6724f),
but its detailed route had not finished when it was stopped. Run 22b,
signed off on the RTL before the repairs, was the last partition to pass.

The top `cdf_top` has not been laid out on the repaired RTL. Its last
routed run, 32b, on run 22b's partition, printed SIGNOFF FAIL with 26
checks passed, open in `size` and in hold at the broadcast inputs (-0.8 ps
in the functional mode at FF, -10.5 ps at TT and -18.9 ps at FF in shift).
The views that it read were optimistic by 35 to 55 ps of setup at the
partition's core clock inputs (`runs/top_route.rst`, section 17.7), and
flat timing read setup -47.3 ps at slow there. Top run 34t took the top
to the global route on views with boundary transitions and derates and
with three new flow steps: the partition's clock latency from its views,
the broadcast registers one buffer up their clock tree, and a buffer of
its own for each RAM's inputs on a shared net. It read setup +4.8 ps and
hold +10.0 ps with no overflow, and no broadcast register short of hold
after its 15 delay cells. The top's next run starts from its floorplan on
the views of partition run 35.

The figures come from the runs and commits named in the table;
`runs/runs.rst` lists every run, `runs/rtl_repairs.rst` records the
repairs and runs 34 to 35, and `runs/top_route.rst` sections 14 to 17
record top runs 29 to 32b. CI (`make ci`) passed on clean clones of
df334a3, 739bffe, eb05aa0, eca8b4f, 408e59b, d351659, 1c54823, 5343cea and
35a4eb2 with an empty HOME. On a clean clone of 456c036 (repaired RTL and
bench) its flow and early sign-off steps passed, and its function steps
had not finished when this file was written; the partition's whole
sign-off run passed the same bench, coverage and mutant checks there.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, run 35 sign-off |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, 6065b6a |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, 6065b6a |
| Bench | at most 12 runs, under 40 s together | 12 runs at each level, 45 s in the partition's bench check (57 s in run 35's sign-off run): **over** the 40 s aim | `signoff --only bench`, cf33353 |
| Mutants | 85% of 30 and 70% of 20 at each level | partition 28/30 and 18/20 (93.3% and 90%), survivors answered in `runs/bench_mutants.rst` (run 35 sign-off: 26/30 and 17/20); top 28/30 and 18/20 before the repairs (default seed, CI on dedb53a) | `signoff --only mutants`, cf33353 |
| Coverage | 90% of lines and branches | partition passed (run 35 sign-off); top 100% / 99.59% before the repairs (cf87bbd) | `signoff` |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (18 of 18 tasks) | `make formal`, 9a7af53 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,434 synthesized (12,586 without buffers and ties) | run 35 sign-off |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 74,168 without buffers and ties: **missed**, pending row | `signoff --only size`, top run 28's synthesis |
| Partition timing, routed | met at every corner and mode | met: setup +36.6 ps (SS), hold +9.3 ps (FF) in both modes | run 35 sign-off |
| Top timing after the tree | met | setup +0.2 ps, hold -29.7 ps (12 endpoints): **missed** | top runs 27 and 28 |
| Top routed timing | met | hold -0.8 ps (1 endpoint, func, FF), -10.5 ps (3, shift, TT) and -18.9 ps (13, shift, FF), all at the broadcast inputs; setup met on views that read 35 to 55 ps optimistic at the partition inputs: **missed**; flat across the hierarchy setup -47.3 ps (slow), shift hold -117.6 ps (slow) | `signoff` and `make flat-timing`, top run 32b (repair by swaps) |
| Top global route | no overflow, timing met | run 34t (views with boundary transitions and derates, repaired flow): no overflow, setup +4.8 ps, hold +10.0 ps; run 32b: no overflow, setup -38.5 ps, hold +9.9 ps | top runs 34t and 32b |
| Top detailed route | no violation | 0 after 7 passes (3 h 6 min at 11 threads, peak 29.1 GB); run 31c: 0 after 7 passes | top runs 32b and 31c |
| Top netlist against its RTL | proved equal | `equiv` and `rtl` passed on the final netlist (functional mode, `scan_en` at 0), `gatesim` passed | `signoff`, top runs 29a, 30a, 31c and 32b |
| Partition utilization | 58%, 1:1.5 | 57.9% routed on the outline 66.258 x 99.360 um (run 22b: 58.5%); `make floorplan-final` not run on run 35 | run 35 sign-off |
| Top channels | at most 12 um | 10.422 um (partitions on the 0.432 um grid) | top run 26's floorplan |
| SLVT share | at most 32% | partition 0%, top 8.0% of its own cells, chip 2.9% (routed) | `make slvt-share`, top run 29a |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | up to 752.2 ps and 104.1 ps at slow on top run 32b over run 22b's partition (flat, extracted): **missed** (pending row); partition run 35 reaches its registers at a mean of 251.7 ps at slow (run 22b: 364.2 ps), against its 240 ps share | `make clock-tree`, top run 32b; run 35 sign-off |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner (core_clk worst 17.8 ps) | run 22b sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | up to 350.3 ps and 35.9 ps at slow (flat, extracted): **missed** by 0.3 ps of insertion | `make clock-tree`, top run 32b |
| Gray bus datapath and spread | 800 ps, 250 ps | not measured on the repaired RTL: the check now traces all 256 bits of the 48 buses (88de742) and has not run on a final layout; the old figure (172.9 ps, 51.4 ps on top run 32b) left out the top bit of 24 read pointers | `make gray-bus` |
| Idle power over full load | at most 15% | routed partition 38.5% (0.952 of 2.473 mW, clock buffers 0.283 mW and scan flip-flops 0.248 mW in idle); run 22b 44.6%; top not measured routed: **missed** | `scripts/power/power.py` on run 35 |
| Static IR drop | 1% partition, 2% top | partition 0.17%; top 1.54% (VDD) and 1.48% (VSS) at a merge RAM | run 35 sign-off; whole top sign-off run on run 32b |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck); top `drc` and `lvs` passed | run 35 sign-off; whole top sign-off runs on runs 31c and 32b |
| No unknown after reset (four-state) | no unknown control output | none | `make fourstate` on the netlists of run 35 (53f647f) and of the top at 2022e60 |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back with every functional input random each cycle; not run on run 35 | `make scan-shift` on top runs 30a, 31c and 32b and partition run 22b |
| Electrical limits | Liberty's and the SDC's | partition: 8 SE pins 1.8 to 3.8 ps over 320 ps of slew at FF, **missed** (pending rows); top met | run 35 sign-off; top runs 30a, 31c and 32b |
| Clock pin slew | at most 60 ps at TT | top: 47.2 ps at worst over 22,684 clock pins (85.0 ps at 101 pins on run 31c) | whole top sign-off run on run 32b |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF OPEN, 25 checks passed, open in `electrical` (pending rows); top: not run on the repaired RTL (run 32b: SIGNOFF FAIL with 26 checks passed) | run 35 sign-off; whole top run on run 32b |

Closed: the specification, interface and review table; the RTL of both
levels with the three repairs of deskew, payload clock gates and the
transmit reset; the bench of twelve runs per level with the protocol model
findings M-1 to M-4 and a run for each repair; the Murphi models; the
pointer proof; constraints of both modes at both levels, with the Gray
datapath bound on every pointer bit; synthesis, floorplan, scan and
placement of both levels; the partition's clock tree balanced below its
gates, routing, GDS and views on the repaired RTL (run 35), and its
`signoff` run there apart from the slew of one scan enable net; the
four-state reset run on the repaired RTL; the shift simulation through
every chain at both levels with random functional inputs (runs 22b and
32b), which stands as the assertion behind the shift false paths into the
synchronizer first stages, `head_data` and the register bridge's crossing
registers; the top's floorplan with its partitions on the routing grid and
a 150 um band, its tree, its global route without overflow and its
detailed route without violation (runs 29, 30, 31c and 32b), its repair on
the routed database by threshold swaps at both corners, which keeps every
wire (runs 31c and 32b), its tree stage with each RAM clock pin on its own
leaf buffer and wide gated leaves split, which meets the clock pin slew
(run 32b), its GDS (runs 29a, 30a, 31c and 32b) and views (run 29a); the
top's sign-off configuration for scan, unread inputs and crossings; the
project's own sign-off scripts, each seen to fail on a bad input (`make
signoff-selftest`, `make fourstate-selftest`).

Open:
- The top on the repaired RTL: not laid out. Its next run starts from the
  floorplan on the views of partition run 35, whose boundary transitions
  and derates make them read 35 to 55 ps less setup at the partition's
  core clock inputs than the views of run 22b. Top run 34t met setup and
  hold at the global route on such views (partition run 34, global route),
  and was not routed.
- Partition slew: 8 SE pins over the 320 ps limit at FF by up to 3.8 ps on
  run 35 (pending rows). The repair on the routed database that splits the
  net (3a6724f) did not finish its detailed route.
- The partition's detailed route took 2 h 48 min at 8 threads on run 35
  (52 minutes on run 22b), 20 to 50 minutes a pass down to 10 violations,
  with the tree balanced below its gates. The cause was not found.
- Top timing on run 32b (whole sign-off run): hold at the broadcast inputs,
  -0.8 ps at 1 endpoint (func, FF), -10.5 ps at 3 (shift, TT) and -18.9 ps
  at 13 (shift, FF), pending rows. The broadcast registers now move one
  buffer up their clock tree (run 34t: no broadcast register short of hold
  at the global route).
- Flat timing across the hierarchy (run 32b): functional setup -47.3 ps at
  slow into the partitions' register ports, from views that hid it and
  from hold delay of the lookup RAMs on the register port trunks, which
  the RAM branch buffers now keep off them; shift hold -86.3 ps at FF and
  -117.6 ps at slow, where the flat check takes its port budget reference
  from every register of the chip, the partitions' receive registers
  included (`runs/top_route.rst`, section 17.7).
- Gray buses: the check now traces every bit and fails on a missing one,
  but it has not run on a final layout of either level.
- Clock trees: core_clk across the hierarchy up to 752.2 ps and 104.1 ps of
  skew on run 32b against 600 and 100 ps, and the partition of run 35 at
  251.7 ps against its 240 ps share (pending row).
- Idle power: the routed partition of run 35 reads 38.5% of full load
  against 15% (pending row).
- Bench time: each level's twelve runs take about 53 to 55 s in a -O1
  build, over the 40 s aim; `decisions` and `counters` take most of it.
- After a transmit reset the link may carry the rest of a row that the
  partition's gather began before the reset, ahead of the next tower
  header (specification, section 3.7). The bench bounds it to three words.
- The partition's scan chains are still stitched by location, and its tree
  stage's hold repair still stops at its buffer limit (run 35: -107.7 ps at
  the scan links after the tree, met after the global route).
- `make signoff` has not run end to end.
- Top size: 74,168 cells against 54,000 (run 28), from the storage that the
  specification fixes (pending row).
- The top's `equiv` and `rtl` passes are in the functional mode only
  (`scan_en` at 0).
- The top's final database (run 30a) has 956 nets with one pin, mostly
  outputs of gates on terms that the RTL keeps as mapping boundaries
  (`(* keep *)`) and that nothing reads.
- The scan chain table of the specification (section 12) gives the chains
  of earlier placements; the repairs add 32 scan flip-flops to the top.
- The bench does not reach counter bits above about 2^14, and power-only
  clock enables are not observable at the ports; these mutant survivors are
  listed with their reasons in `runs/bench_mutants.rst`. So are the
  partition's four survivors: a counter's saturation, and three changes that
  no port shows in a zero-delay simulation.
- With seeds other than the default, `reset_link` can fail in its transmit
  segments, on the bench before and after the partition's new checks
  (`runs/bench_mutants.rst`, section 4).

## Using the repository

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`. Run records are in `runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the landing checks that `.ci/run` calls |
| `make port-place top-place` | Synthesis, floorplan, scan and placement of both levels |
| `make port-cts port-grt port-route port-final` | Clock tree, global and detailed route, fill and GDS of the partition |
| `make top-cts top-grt top-route top-final` | The same for the top, placed on the partition's views from its global route (`TOP_PLACE_VIEW_DIR`), given its tree and routed on the final views (`PORT_VIEW_DIR`) |
| `make top-place-repair` | Setup repair trial on the placed top, reported beside the placement |
| `make port-views` | LEF, Liberty for each corner, netlist, SPEF and SDC of the routed partition (`make port-views-early` the same from its global route, without SPEF and netlist) |
| `make top-views`, `make views` | The same for the top, and both levels |
| `make pictures` | The layout picture in `runs/` from the partition's final DEF |
| `make signoff` | Rebuilds both levels, runs `signoff` on each and the project's own checks |
| `make flat-timing clock-tree gray-bus clock-slew slvt-share floorplan-final scan-shift` | The project's own sign-off checks, one at a time |
| `make signoff-selftest` | Each own sign-off check on a bad input, where it must fail |
| `make fourstate` | Four-state Icarus run of the synthesized netlists after each reset (`make fourstate-selftest` shows it failing) |
| `make flow-check` | Floorplan, scan and constraint checks of both placed levels |
| `make formal` | Proof that the elastic buffer pointers change one bit a step |
| `make model` | The Murphi models of the tower protocol (outside CI) |
| `make power` | Idle and full-load power estimate on the placed netlists (`POWER_PORT_ODB` and `POWER_TOP_ODB` choose them) |

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS verdict counts as signed off. It also needs
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, SBY, and
the Debian package `rumur` for `make model`.
