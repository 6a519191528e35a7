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

![Placed cdf_port](runs/cdf_port_placed.png)

## Status

Nothing is signed off yet: no level has a final database or GDS, and
`signoff` has been run only in its function checks, its size check and its
early mode. The figures come from the runs named in the table, on the commits
named there; `runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, eb636f7 |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, eb636f7 |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, eb636f7 |
| Bench | at most 12 runs, under 40 s together | 12 runs, about 37 s (45 s on a loaded machine) | `signoff --only bench`, eb636f7 |
| Mutants | 26 of 30 and 14 of 20 at each level | passed at both levels, default seed; the top missed with seeds 2 and 3 (23 of 30) | `signoff --only mutants`, eb636f7 |
| Coverage | 90% of lines and branches | top 100% / 99.58%, partition 100% / 99.33% | `signoff --only coverage`, bench round of eb636f7 |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (abc pdr) | `make formal`, 4081cb8 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,433 synthesized (12,555 without buffers and ties) | `signoff --only size`, 6327866 |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 74,736 without buffers and ties: **missed**, pending row | `signoff --only size`, ccd5a6a |
| Placed core_clk WNS, partition | no worse than -42 ps | +62.6 ps | run 3, cba2e7e |
| Placed core_clk WNS, top | no worse than -42 ps | -54.9 ps; +9.6 ps after setup repair (18 buffers) | runs 5 and 6, ccd5a6a |
| Partition utilization | 58%, 1:1.5 | 58.9% after global route, core 62.262 x 93.420 um | run 9 |
| Top channels | at most 12 um | 10.04 um | `runs/first_placement.rst` |
| SLVT share | at most 32% | partition 0%, top 11.9%, chip 5.1% (placed) | `make slvt-share`, 6327866 |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | partition tree 352 to 465 ps, top to the partition pins 757 to 773 ps (slow): **missed** | runs 9 and 13 |
| Link clock insertion and skew | 350 ps and 80 ps | partition receive trees 270 to 346 ps, 74 ps skew (slow) | run 9 |
| Gray bus datapath and spread | 800 ps, 250 ps | 455.9 ps, 51.3 ps (placed, ideal clocks) | `make gray-bus`, 6327866 |
| Routed setup and hold | met at every corner and mode | partition -98.1 ps at global route (one gate enable), top -65.1 ps and hold -203.7 ps after the tree: **missed** | runs 9 and 13 |
| Idle power over full load | at most 15% | partition 31.8%, top 4.9%, together 15.7% (placed estimate): **missed** | `runs/power_placed.rst`, a0b91e9 |
| No unknown after reset (four-state) | no unknown control output | none in 3,639 samples; 7,227 data registers without reset stay unknown | `make fourstate`, 6327866 |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back (placed) | `make scan-shift`, 6327866 |
| Static IR drop | 1% partition, 2% top | not measured | |
| Sign-off | SIGNOFF PASS at every level | not run beyond function, size and early checks | |

Closed: the specification, interface and review table; the full RTL of both
levels; the bench of twelve runs with the protocol model findings M-1 to M-4,
all passing with mutants at both levels; the Murphi models; the pointer
proof; constraints of both modes at both levels; synthesis, floorplan, scan
and placement of both levels; placed timing of the partition, and of the top
with setup repair; the project's own sign-off scripts, each seen to fail on
a bad input (`make signoff-selftest`, `make fourstate-selftest`).

Open:
- Top size: 74,736 cells against 54,000, from the storage that the
  specification fixes (pending row in `signoff/pending`).
- Top placed timing without repair misses -42 ps by 12.9 ps, and the spread
  between placements is larger than the gap; the flow should repair setup at
  placement.
- Partition: one gate enable (`u_gather_gate`) fed straight from the
  `egr_valid` port misses by 98 ps after the tree; it needs an RTL change.
  Its core clock tree (352 to 465 ps at slow) is over its 240 ps share.
  Detailed routing has not finished, so there is no GDS, no routed views and
  no `signoff` run of the partition.
- Top: the clock tree reaches the partition pins at about 765 ps against
  300 ps planned; branch clock gate enables lose about 400 ps; the receive
  inputs miss hold at the partition pins by up to 204 ps and hold repair
  runs out of buffers (RSZ-0060), because the top's receive input budget
  counts from the clock source; `scan_en` is one unbuffered net. No top run
  has been routed, and no `signoff` run of the top has been made.
- The detailed-route stage still reads the propagated SDC (about ten
  minutes at the top), and RSZ-0060 stops a stage without writing its
  database.
- The four-state run fails on 7,227 data registers without a reset, where
  the architecture gives every register a synchronous reset.
- Idle power: the placed estimate misses 15% (DR-6).
- Coverage has not yet been added to CI, and RTL freeze is not declared.
- Mutants of other seeds leave survivors at the top (seeds 2 and 3 miss the
  first bar); counters that need 65,535 events and power-only gate enables
  are not reached by the bench.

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
| `make port-views` | LEF, Liberty for each corner, netlist, SPEF and SDC of the routed partition |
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
