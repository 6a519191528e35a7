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

![Routed cdf_top, run 30a (final database without the routed repair)](runs/cdf_top_routed.png)

## Status

The partition `cdf_port` is signed off: `signoff run
signoff/cdf_port.toml` printed SIGNOFF PASS on run 22b, on the outline
that follows from its routed area at 58% and 1:1.5 (66.258 x 99.360 um
core), again with 27 checks when the partition was rebuilt from its RTL in
an empty build folder on 9f58e63, and once more on that build on e3485ed.
The top `cdf_top` is not signed off. Top run 30 (scripts of 85e6968)
took run 29's tree through a global route in which the top's taps take
the partition's tap master and each RAM gets two more M5 strap pairs: no
overflow, setup -2.0 ps, hold +1.6 ps. Its detailed route ended with no
violation after 8 passes. Its repair on the routed database, now in three
sessions (80540aa), took setup to +0.8 ps and hold to +0.1 ps in its own
timing; its route session was stopped in its second pass before this
commit. Run 30a is run 30's detailed route taken to the final database and
GDS without that repair. With the command's own extraction it reads
functional setup -12.8 ps (3 endpoints) and hold -6.1 ps at FF (55), and
in shift mode hold -28.5 ps at the broadcast inputs (FF); the register
port's inputs, -168 ps on run 29a, now meet. `lvs`, `ir` (1.53% against
2.14% on run 29a) and `macros` pass on run 30a. A whole sign-off run on
run 29a was ended by the kernel for memory before its verdict, so the top
still has no row in `runs/signoff.csv`, and `clocks`, `sdc`,
`constrained` and `exceptions` have no verdict on a routed top; on run
29a, with patience 8, the func SS timing audit finished in 78 minutes. The
figures come from the runs and commits named in the table;
`runs/runs.rst` lists every run, and `runs/top_route.rst` sections 14
and 15 record runs 29 and 30. CI (`make ci`) passed on clean clones of
df334a3, 739bffe, eb05aa0, eca8b4f and 408e59b with an empty HOME.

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
| Top routed timing | met | functional setup -12.8 ps (3 endpoints), hold -6.1 ps (55, FF); shift hold -7.0 ps (2, SS), -21.7 ps (13, TT) and -28.5 ps (68, FF) at the broadcast inputs: **missed**; flat across the hierarchy setup -28.8 ps, shift hold -180.7 ps (slow) | `signoff --only slack` and `make flat-timing`, top run 30a (no routed repair) |
| Top global route | no overflow, timing met | 0 overflow after 11 extra iterations; setup -2.0 ps (1 endpoint), hold +1.6 ps after repair: **missed** (setup) | top run 30 |
| Top detailed route | no violation | 0 after 8 passes (2 h 49 min at 11 threads) | top run 30 |
| Top netlist against its RTL | proved equal | `equiv` and `rtl` passed on the final netlist (functional mode, `scan_en` at 0), `gatesim` passed | `signoff`, top run 29a |
| Partition utilization | 58%, 1:1.5 | 58.5% routed on the outline 66.258 x 99.360 um that the routed area of run 19 (3,818.6 um2) gives: **missed** by 0.5 point | `make floorplan-final`; runs 19 and 22b |
| Top channels | at most 12 um | 10.422 um (partitions on the 0.432 um grid) | top run 26's floorplan |
| SLVT share | at most 32% | partition 0%, top 8.0% of its own cells, chip 2.9% (routed) | `make slvt-share`, top run 29a |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | up to 812.6 ps and 112.6 ps at slow (flat, extracted; 806.6 ps and 110.2 ps on run 29a): **missed** (pending row) | `make clock-tree`, top run 30a |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner (core_clk worst 17.8 ps) | run 22b sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | up to 351.6 ps and 36.0 ps at slow (flat, extracted): **missed** by 1.6 ps of insertion | `make clock-tree`, top run 30a |
| Gray bus datapath and spread | 800 ps, 250 ps | 172.9 ps, 51.4 ps over all 48 buses (flat, extracted) | `make gray-bus`, top run 29a |
| Idle power over full load | at most 15% | routed partition 45.1% (1.216 of 2.698 mW, clock 0.700 mW in idle); top not measured routed: **missed** | `scripts/power/power.py` on run 19 |
| Static IR drop | 1% partition, 2% top | partition 0.26% with ideal supplies at its M6 pins; top 1.53% (VDD) and 1.48% (VSS) at a merge RAM | run 22b sign-off; `signoff --only ir`, top run 30a |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck); top LVS passed; top DRC: no verdict yet (see the open list) | run 22b sign-off; `signoff --only lvs`, top run 30a |
| No unknown after reset (four-state) | no unknown control output | none; the four sequencer bits that stayed unknown resolve to 0 over their cones | `make fourstate`, eb64b84 |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back with every functional input random each cycle | `make scan-shift` on top run 30a and partition run 22b |
| Electrical limits | Liberty's and the SDC's | partition met; top met | run 22b sign-off; top run 29a |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS, 27 checks; top: SIGNOFF FAIL on run 29a, 19 checks passed, misses in slack, lvs, ir, macros, size, record, and four timing-audit checks ended in an error; on run 30a lvs, ir, macros, placement and grid pass and slack misses; no whole top run has ended with a verdict since | run 22b, rebuilt on 9f58e63; top runs 29a and 30a |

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
violation (runs 29 and 30), its GDS (runs 29a and 30a) and views (run
29a); the top's electrical limits, parasitics, crossings, structure,
equivalence and RTL comparison in the functional mode, gate-level
simulation, routing, power grid, placement and power (`signoff`, run 29a);
the top's LVS, static IR drop and macro views (`signoff`, run 30a); the
top's sign-off configuration for scan, unread
inputs and crossings; the project's own sign-off scripts, each seen to fail
on a bad input (`make signoff-selftest`, `make fourstate-selftest`).

Open:
- Top timing (run 30a, `signoff --only slack`): functional setup -12.8 ps
  over 3 endpoints and hold -6.1 ps over 55 at FF (the lookup into the
  source queue), which run 30's repair on the routed database took to +0.8
  ps and +0.1 ps in its own timing; in shift mode, hold at the broadcast
  inputs, -28.5 ps at FF. There the 5% derates count the 235 ps scan_clk
  path from the east pin to the core clock mux against hold, with no
  reconvergence credit, and the registers' functional setup leaves no room
  for delay cells; the next floorplan fixes the mux at core_clk and puts
  scan_clk at the band's centre line (cd3d00a), not yet run.
- Top repair on the routed database: run 30's route session was stopped in
  its second pass (3,538 violations after its first, in 45 minutes at 11
  threads); its repaired database is kept in the build folder
  (`runs/top_route.rst`, section 15.5). Final database, GDS and views of
  the repaired top are still to come.
- Top `drc`: run alone on run 29a, it had not ended after 90 minutes; it
  has no verdict on a routed top.
- Top `clocks`, `sdc`, `constrained`, `exceptions` and `record`: the whole
  run on run 29a with patience 8 finished the func SS timing audit in 78
  minutes, but the kernel ended the run for memory while run 30's detailed
  route held 29 GB, before any verdict (section 15.4). The top has no row in
  `runs/signoff.csv` yet.
- Partition shift hold at FF is +4.3 ps at `cfg_wdata[5]`. Flat timing of
  run 29a, with the partition's shift exceptions repeated for each copy
  (`scripts/signoff/flat.tcl`), is in section 14.6.
- The partition's scan chains are still stitched by location, and its tree
  stage's hold repair still stops at its buffer limit (3,269 cells, most of
  them on scan links). The top's relinking by clock leaf is not applied to
  the signed-off partition.
- The repair stage on the routed database (`flow/common/eco.tcl`): its
  router's first pass reads thousands of violations over the whole die even
  when few nets changed (3,538 at the top for 111 nets on run 30; 2,646 on a
  trial on the partition with 2,865 nets); the cause was not found. The
  three-session stage has not yet written a database: its trial on the
  partition was stopped after two passes.
- Clock trees: the partition's core tree reaches its registers at a mean of
  364.2 ps (slow, run 22b) against its 240 ps share, and the top's tree puts
  its registers at 782.8 to 840.0 ps (top run 27), so core_clk insertion
  across the hierarchy misses its 600 ps. The balancing buffers ahead of the
  partition's gates run in idle (45.1% idle power).
- Partition utilization: the final-database floorplan check reads 58.5%
  against 58% (run 22b's routed area on the outline from run 19's).
- `make signoff` has not run end to end.
- Top size: 74,168 cells against 54,000 (run 28), from the storage that the
  specification fixes (pending row).
- The top's `equiv` and `rtl` passes are in the functional mode only (`scan_en` at 0).
- The top netlist has 892 nets with one pin (RSZ-0104 at its global route),
  outputs of cells that drive nothing, among them bits of terms that the
  RTL keeps as mapping boundaries (`(* keep *)`); they have not been
  counted by kind.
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
