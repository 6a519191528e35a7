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

![Routed cdf_port, run 18](runs/cdf_port_routed.png)

## Status

Nothing is signed off. The partition `cdf_port` is routed to GDS with no DRC
violation and has had a whole `signoff` run on run 18: it passes 23 checks,
`clocks` among them now, and fails `slack` (hold at the configuration and
egress inputs, mostly in shift mode) and `electrical` (scan enable slew at
52 to 58 pins), which stand in `signoff/pending`. The top `cdf_top` is
placed, has its clock tree, and reached a global route with no overflow
(run 18b), but is not detail-routed, so it has no GDS and no `signoff` run
beyond its function, size and early checks. The figures come from the runs
and commits named in the table; `runs/runs.rst` lists every run. The latest
commit that changes the design or the flow is 0623813; of its flow
changes, run 18 took the constraints and a first version of the port
register hook, and runs 18a and 18b the top's floorplan and global route
settings. CI (`make ci`) passed on a clean clone of 0623813 with an empty
HOME (6 passed, 0 failed, about 31 minutes with coverage); later commits
change only records and documents.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, 6065b6a |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, 6065b6a |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, 6065b6a |
| Bench | at most 12 runs, under 40 s together | 12 runs, 353,400 cycles; 29 to 51 s by machine load | `signoff --only bench`, 6065b6a |
| Mutants | 85% of 30 and 70% of 20 at each level | partition 27/30 and 17/20, top 28/30 and 18/20 (default seed); top 26/30 and 17/20 with seed 3, before the skew runs were shortened | run 18 sign-off; CI on dedb53a; bench round of e5f0201 |
| Coverage | 90% of lines and branches | partition 100% / 99.33% (run 18 sign-off); top 100% / 99.59% (cf87bbd) | `signoff`; in CI from 320af06 |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (abc pdr) | `make formal`, 4081cb8 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,433 synthesized (12,555 without buffers and ties) | run 18 sign-off |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 74,736 without buffers and ties: **missed**, pending row | `signoff --only size`, ccd5a6a |
| Partition timing, routed | met at every corner and mode | func setup +10.7 ps, hold -9.1 ps at one endpoint; shift hold misses at 1 to 24 endpoints, up to 51.4 ps: **missed**, pending | run 18 sign-off |
| Top timing after the tree | met | setup -108.8 ps, hold -57.4 ps (463 endpoints), 37 of 538 gate enables: **missed** | runs 17, 18a |
| Top global route | no overflow | 0 after 39 extra iterations (layer adjustment 0.20); 60 after 50 with 0.25 | runs 18b, 18a |
| Partition utilization | 58%, 1:1.5 | 66.9% routed, core 62.262 x 93.420 um (3,256 hold buffers) | run 18 |
| Top channels | at most 12 um | 10.04 um | `runs/first_placement.rst` |
| SLVT share | at most 32% | partition 0%, top 11.9%, chip 5.1% (placed) | `make slvt-share`, 6327866 |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | partition tree 320 to 448 ps (run 16), top registers 560 to 821 ps (run 17), both slow: **missed** | runs 16 and 17 |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner | run 18 sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | partition receive registers at a mean of 290 and 281 ps, transmit 129 ps (slow, run 16 sign-off), top share not measured | run 16 sign-off |
| Gray bus datapath and spread | 800 ps, 250 ps | 455.9 ps, 51.3 ps (placed, ideal clocks) | `make gray-bus`, 6327866 |
| Idle power over full load | at most 15% | routed partition 46.0% (1.315 of 2.856 mW; 44.9% in run 14); top not measured routed: **missed** | `scripts/power/power.py` on run 18, `make power` on run 14 |
| Static IR drop | 1% partition, 2% top | partition 0.21% (VSS) with ideal supplies at its M6 pins | run 18 sign-off |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck) | run 18 sign-off |
| No unknown after reset (four-state) | no unknown control output | none; two bits each of the sequencers' `late_q` and `equal_q` stay unknown, so the run fails | `make fourstate`, 6065b6a |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back (placed) | `make scan-shift`, 6327866 |
| Electrical limits | Liberty's and the SDC's | partition: 52 to 58 scan enable pins over 320 ps slew, worst 361.5 ps: **missed**, pending | run 18 sign-off |
| Sign-off | SIGNOFF PASS at every level | partition FAIL on `slack` and `electrical` (both pending; `clocks` failed only on its stale pending row, now removed); top not run | run 18 |

Closed: the specification, interface and review table; the full RTL of both
levels; the bench of twelve runs with the protocol model findings M-1 to M-4,
passing with mutants at both levels; the Murphi models; the pointer proof;
constraints of both modes at both levels; synthesis, floorplan, scan and
placement of both levels; the partition's clock tree, routing, GDS and
views, with its `signoff` run passing the bench, coverage, mutants, gatesim,
equivalence, crossings, clocks, routing, DRC, LVS, power and IR checks; the
top's global route without overflow; the project's own sign-off scripts,
each seen to fail on a bad input (`make signoff-selftest`,
`make fourstate-selftest`).

Open:
- Partition timing: hold misses at the configuration and egress inputs
  (-9.1 ps at one endpoint in functional mode, up to 51.4 ps at 24 in
  shift mode), because their shift budgets count from the mean of all four
  trees, and the flow margin that covers it takes thousands of hold buffers
  and meets setup at these inputs. Aligning the link trees to the core tree
  in shift mode would remove the cause; it is not done.
- Partition scan enable slew over the limit at 52 to 58 pins (pending).
- The repair stage on the routed database (`flow/common/eco.tcl`) is
  written but does not converge: its detailed route stayed at hundreds of
  violations in every trial (`runs/port_signoff.rst`, section 6), so both
  levels pass their detailed route on unchanged.
- Partition clock tree: the core tree (345 to 462 ps at the slow corner
  after the tree in run 18) is over its 240 ps share, and the balancing
  buffers ahead of the gates run in idle, which gave 46.0% idle power on
  run 18's routed layout (44.9% in run 14).
- Top: the tree reaches its registers at up to 821 ps, and 37 of its 538
  clock gates miss their enable's setup (14 module gates whose trees lie
  mostly below them, 23 sub-gates with long enable logic), so setup and
  hold still miss after the tree. Its global route reached no overflow in
  run 18b, but it has no detailed route, GDS, views or `signoff` run, and
  it still runs on partition run 16's views.
- The shift-mode hold false paths inside scan_clk (into the synchronizer
  first stages at both levels, and from the elastic buffer entries into
  `head_data` in the partition) rest on the scan structure, that `scan_en`
  holds the next stage on its scan input, as their comments state; no
  proof or bench assertion of that structure has been written yet.
- Top size: 74,736 cells against 54,000, from the storage that the
  specification fixes (pending row).
- The four-state run fails on two bits each of `late_q` and `equal_q`,
  which appear to come from reconverging unknowns in the gate models (the
  RTL gives 0 there); the top's netlist has not been proved equal to its RTL.
- RTL freeze is not declared: the top's gate enables call for RTL changes.
  Coverage now runs in CI.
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
