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

![Routed cdf_port, run 22b](runs/cdf_port_routed.png)

![Routed cdf_top, run 32b (final database after the repair by threshold swaps)](runs/cdf_top_routed.png)

## Status

The partition `cdf_port` is signed off: `signoff run
signoff/cdf_port.toml` printed SIGNOFF PASS on run 22b, on the outline
that follows from its routed area at 58% and 1:1.5 (66.258 x 99.360 um
core), again with 27 checks when the partition was rebuilt from its RTL in
an empty build folder on 9f58e63, and once more on that build on e3485ed.
Its tree stage has since changed (run 33, `runs/port_clock_tree.rst`):
each branch of the core clock is now balanced below its own gate, which at
global route takes the mean core_clk arrival at slow from 396.5 to 288.8 ps
and idle power from 44.6% to 38.9% of full load. Run 33 has not finished
its detailed route (two attempts were stopped in the second pass), so it
has no final database, views or sign-off run yet.

The top `cdf_top` is not signed off. The whole sign-off run on top run 32b
(run 31's placement, the tree stage of 1c54823 with each RAM clock pin on
its own leaf buffer and wide gated leaves split, detailed route without
violation, repair by threshold swaps with hold read at both corners, final
stage, at 2a21df4) printed SIGNOFF FAIL with 26 checks passed. Against run 31c, hold at SS
in both modes and clock pin slew at TT now pass (worst 47.2 ps against 60
ps, 85.0 ps on run 31c). What is left: `size` (the specification's
storage, pending row) and `slack`, hold at the broadcast inputs alone
(-0.8 ps at FF in the functional mode, -10.5 ps at TT and -18.9 ps at FF
in shift mode, pending rows now). The `clocks` check failed only on its two pending slew
rows, under which nothing fails any more, and the slack check on rows
for SS that nothing fails under and on two broadcast rows that did not
yet exist; the pending file has been brought up to date after the run.

The partition's timing views that the top has read so far are optimistic
at its core clock inputs by 35 to 55 ps of setup, because
`write_timing_model` takes every arc with no input transition and without
the SDC's derates (`runs/top_route.rst`, section 17.7). Flat timing across
the hierarchy, which reads both netlists and their extraction, therefore
misses setup at the partitions' register ports (-47.3 ps at slow on run 32b) where the
command's run passes. The views script now takes setup at 200 ps of input
transition and raises every value to the derated paths (6306467 and
3403e72). No top run has read such views yet: a hierarchical session on
run 31c read setup -84.8 ps at slow with them.

The figures come from the runs and commits named in the table;
`runs/runs.rst` lists every run, and `runs/top_route.rst` sections 14 to
17 record top runs 29 to 32b. CI (`make ci`) passed on clean clones of
df334a3, 739bffe, eb05aa0, eca8b4f, 408e59b, d351659, 1c54823, 5343cea and
35a4eb2 with an empty HOME; the commits after 35a4eb2 change records,
pending texts and this file.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, 6065b6a |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, 6065b6a |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, 6065b6a |
| Bench | at most 12 runs, under 40 s together | 12 runs, 353,400 cycles; 29 to 51 s by machine load | `signoff --only bench`, 6065b6a |
| Mutants | 85% of 30 and 70% of 20 at each level | partition 27/30 and 17/20 (90% and 85%), top 28/30 and 18/20 (default seed); top 26/30 and 17/20 with seed 3, before the skew runs were shortened | run 22b sign-off; CI on dedb53a; bench round of e5f0201 |
| Coverage | 90% of lines and branches | partition 100% / 99.33% (run 22b sign-off); top 100% / 99.59% (cf87bbd) | `signoff`; in CI from 320af06 |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (abc pdr) | `make formal`, 4081cb8 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,433 synthesized (12,555 without buffers and ties) | run 22b sign-off |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 74,168 without buffers and ties: **missed**, pending row | `signoff --only size`, top run 28's synthesis |
| Partition timing, routed | met at every corner and mode | met: setup +15.0 ps (SS), hold +9.6 ps in func and +4.3 ps in shift (FF) | run 22b sign-off |
| Top timing after the tree | met | setup +0.2 ps, hold -29.7 ps (12 endpoints): **missed** | top runs 27 and 28 |
| Top routed timing | met | hold -0.8 ps (1 endpoint, func, FF), -10.5 ps (3, shift, TT) and -18.9 ps (13, shift, FF), all at the broadcast inputs; setup met on views that read 35 to 55 ps optimistic at the partition inputs: **missed**; flat across the hierarchy setup -47.3 ps (slow), shift hold -117.6 ps (slow) | `signoff` and `make flat-timing`, top run 32b (repair by swaps) |
| Top global route | no overflow, timing met | run 31c: no overflow, setup +5.3 ps, hold +9.9 ps; run 32b (new tree): no overflow, setup -38.5 ps, hold +9.9 ps, and +0.2 ps of setup after 12 threshold swaps in a query session (the stage makes them since 35a4eb2) | top runs 31c and 32b |
| Top detailed route | no violation | 0 after 7 passes (3 h 6 min at 11 threads, peak 29.1 GB); run 31c: 0 after 7 passes | top runs 32b and 31c |
| Top netlist against its RTL | proved equal | `equiv` and `rtl` passed on the final netlist (functional mode, `scan_en` at 0), `gatesim` passed | `signoff`, top runs 29a, 30a, 31c and 32b |
| Partition utilization | 58%, 1:1.5 | 58.5% routed on the outline 66.258 x 99.360 um that the routed area of run 19 (3,818.6 um2) gives: **missed** by 0.5 point | `make floorplan-final`; runs 19 and 22b |
| Top channels | at most 12 um | 10.422 um (partitions on the 0.432 um grid) | top run 26's floorplan |
| SLVT share | at most 32% | partition 0%, top 8.0% of its own cells, chip 2.9% (routed) | `make slvt-share`, top run 29a |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | up to 752.2 ps and 104.1 ps at slow (flat, extracted; 749.1 ps and 110.5 ps on run 31c): **missed** (pending row); partition run 33 reaches its registers at a mean of 288.8 ps at global route (396.5 ps for run 22b there) | `make clock-tree`, top run 32b; partition run 33 |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner (core_clk worst 17.8 ps) | run 22b sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | up to 350.3 ps and 35.9 ps at slow (flat, extracted): **missed** by 0.3 ps of insertion | `make clock-tree`, top run 32b |
| Gray bus datapath and spread | 800 ps, 250 ps | 172.9 ps, 51.4 ps over all 48 buses (flat, extracted) | `make gray-bus`, top runs 31c and 32b |
| Idle power over full load | at most 15% | routed partition 45.1% (1.216 of 2.698 mW, clock 0.700 mW in idle); partition run 33 38.9% on its global route database (0.935 of 2.407 mW, clock 0.406 mW); top not measured routed: **missed** | `scripts/power/power.py` on runs 19 and 33 |
| Static IR drop | 1% partition, 2% top | partition 0.26% with ideal supplies at its M6 pins; top 1.54% (VDD) and 1.48% (VSS) at a merge RAM | run 22b sign-off; whole top sign-off run on run 32b |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck); top `drc` and `lvs` passed | run 22b sign-off; whole top sign-off runs on runs 31c and 32b |
| No unknown after reset (four-state) | no unknown control output | none; the four sequencer bits that stayed unknown resolve to 0 over their cones | `make fourstate`, eb64b84 |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back with every functional input random each cycle | `make scan-shift` on top runs 30a, 31c and 32b and partition run 22b |
| Electrical limits | Liberty's and the SDC's | partition met; top met | run 22b sign-off; top runs 30a, 31c and 32b |
| Clock pin slew | at most 60 ps at TT | top: 47.2 ps at worst over 22,684 clock pins (85.0 ps at 101 pins on run 31c) | whole top sign-off run on run 32b |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL with 26 checks passed, open in size and slack (and clocks on two stale pending rows, since removed) | run 22b, rebuilt on 9f58e63; whole top run on run 32b |

Closed: the specification, interface and review table; the full RTL of both
levels, now frozen; the bench of twelve runs with the protocol model
findings M-1 to M-4, passing with mutants at both levels; the Murphi models;
the pointer proof; constraints of both modes at both levels; synthesis,
floorplan, scan and placement of both levels; the partition's clock tree,
routing, GDS and views on the outline of the frozen RTL, signed off (run
22b); the four-state reset run; the shift simulation through every chain
at both levels with random functional inputs, which stands as the
assertion behind the shift false paths into the synchronizer first stages,
`head_data` and the register bridge's crossing registers; the top's
floorplan with its partitions on the routing grid and a 150 um band, its
tree, its global route without overflow and its detailed route without
violation (runs 29, 30, 31c and 32b), its repair on the routed database
by threshold swaps at both corners, which keeps every wire (runs 31c and
32b), its tree stage with each RAM clock pin on its own leaf buffer and
wide gated leaves split, which meets the clock pin slew (run 32b), its
GDS (runs 29a, 30a, 31c and 32b) and views (run 29a); the top's electrical limits, parasitics, crossings, structure,
equivalence and RTL comparison in the functional mode, gate-level
simulation, routing, power grid, placement and power (`signoff`, run 29a);
the top's LVS, static IR drop and macro views, and its `sdc`,
`constrained`, `exceptions`, `drc` and `record` checks (the whole
`signoff` runs on runs 30a, 31c and 32b); the top's sign-off configuration for scan, unread
inputs and crossings; the project's own sign-off scripts, each seen to fail
on a bad input (`make signoff-selftest`, `make fourstate-selftest`).

Open:
- Partition views: the views that the top has read are optimistic by 35
  to 55 ps of setup at the partition's core clock inputs (status above,
  `runs/top_route.rst` section 17.7). The views script is fixed, and the
  partition and the top have to be run again on its views.
- Top timing (whole sign-off run on run 32b): hold misses at the broadcast
  inputs alone, -0.8 ps at 1 endpoint (func, FF), -10.5 ps at 3 (shift,
  TT) and -18.9 ps at 13 (shift, FF), pending rows. Their paths hold RVT
  cells only, so the repair by threshold swaps has nothing left there. The
  next run is to clock the broadcast registers from a leaf that reaches
  them early (section 17.10).
- Repair with new cells on the routed top: each router pass swept the whole
  die (3,538 and 3,236 violations after the first two passes, about 50
  minutes each at 11 threads, mostly M1 and M2 spacing), and a DRT-1231 in
  the third pass restarted it; the cause of the whole-die violations was
  not found. The top now repairs by threshold swaps alone, and its global
  route keeps 15 ps of setup (a43941f; run 31c).
- Flat timing across the hierarchy (run 32b): functional setup -47.3 ps
  at slow, from the register bridge's `cfg_wdata` and `table_address`
  into the register ports of partitions 0 and 1, which the views hide,
  and shift hold -86.3 ps at FF and -117.6 ps at slow. The shift hold gap
  to the command's run lies in the port budget's reference register,
  which the flat check takes from every register of the chip, the
  partitions' receive registers included (95.1 ps earlier at FF on run
  31c, section 17.7).
- Partition shift hold at FF is +4.3 ps at `cfg_wdata[5]`. Flat timing of
  run 29a, with the partition's shift exceptions repeated for each copy
  (`scripts/signoff/flat.tcl`), is in section 14.6.
- The partition's scan chains are still stitched by location, and its tree
  stage's hold repair still stops at its buffer limit (3,269 cells, most of
  them on scan links). The top's relinking by clock leaf is not applied to
  the signed-off partition.
- Clock trees: the signed-off partition's core tree reaches its registers
  at a mean of 364.2 ps (slow, run 22b) against its 240 ps share, and the
  top puts its registers at up to 752.2 ps across the hierarchy with 104.1
  ps of skew (slow, flat, extracted, run 32b) against 600 and 100 ps. The
  partition's tree balanced below its gates (run 33) reads 288.8 ps at
  global route and 38.9% idle power, and has not been routed and signed
  off; the top's tree has to be balanced to it again.
- Partition utilization: the final-database floorplan check reads 58.5%
  against 58% (run 22b's routed area on the outline from run 19's).
- `make signoff` has not run end to end. Top run 31 went from its
  floorplan to a whole sign-off run, but through the global route twice
  (runs 31 to 31c) and with its stages started one at a time.
- Top size: 74,168 cells against 54,000 (run 28), from the storage that the
  specification fixes (pending row).
- The top's `equiv` and `rtl` passes are in the functional mode only (`scan_en` at 0).
- The top's final database (run 30a) has 956 nets with one pin: 848 outputs
  of gates on terms that the RTL keeps as mapping boundaries (`(* keep *)`)
  and that nothing reads, 105 below 110 placement buffers that stitching
  left without a load, and the three unread broadcast bits. The global
  route now removes buffers that drive nothing (430 on run 31); the gates
  on kept terms stay.
- The bench does not reach counter bits above about 2^14, and power-only
  clock enables are not observable at the ports; these mutant survivors are
  listed with their reasons in `runs/bench_mutants.rst`.

## Using the repository

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`. Run records are in `runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the landing checks that `.ci/run` calls |
| `make port-place top-place` | Synthesis, floorplan, scan and placement of both levels |
| `make port-cts port-grt port-route port-final` | Clock tree, global and detailed route, fill and GDS of the partition |
| `make top-cts top-grt top-route top-final` | The same for the top |
| `make top-place-repair` | Setup repair trial on the placed top, reported beside the placement |
| `make port-views` | LEF, Liberty for each corner, netlist, SPEF and SDC of the routed partition (`make port-views-early` from its global route) |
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
