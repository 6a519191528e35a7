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

Nothing is signed off yet: no level has been routed, and `signoff` has been
run only in its function checks and its early mode. The figures come from the
runs of commits cba2e7e (partition flow), 9dc502f (bench) and, for the top's
placement, the first placement run recorded in `runs/first_placement.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, 9dc502f |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, 9dc502f |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, 9dc502f |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (abc pdr) | `make formal`, 4081cb8 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,354 after synthesis, `EB_DEPTH` 24 | partition flow, cba2e7e |
| `cdf_top` own cells | about 18,000, limit 36,000 (54,000 synthesized) | 85,507 after synthesis: **missed** | top synthesis, 5ef2612 |
| Partition outline | 1:1.5, 58% | 62.262 x 93.420 um core, 1:1.50, 51.8% placed | partition flow, cba2e7e |
| Placed core_clk WNS, partition | no worse than -42 ps | +62.6 ps | partition flow, cba2e7e |
| Placed core_clk WNS, top | no worse than -42 ps | -722.8 ps: **missed** | `runs/first_placement.rst` |
| Top channels | at most 12 um | 10.04 um | `runs/first_placement.rst` |
| SLVT share | at most 32% | partition 0%, top 10.7% (placed) | as above |
| Insertion delay and skew | core 600 / 100 ps, link 350 / 80 ps | not measured: no clock tree yet | |
| Gray bus datapath and spread | 800 ps, 250 ps | not measured: no clock tree yet | |
| Idle power over full load | at most 15% | partition 31.8%, top 4.9%, together 15.7% (placed estimate): **missed** | `runs/power_placed.rst`, a0b91e9 |
| Static IR drop | 1% partition, 2% top | not measured | |
| Sign-off | SIGNOFF PASS at every level | not run beyond function and early checks | |

Closed: the specification, interface and review table; the full RTL of both
levels; the bench of eleven runs, all passing; the Murphi models; the pointer
proof; constraints of both modes at both levels; synthesis, floorplan, scan
and placement of both levels, and placed timing of the partition.

Open: placed timing of the top and its size (the storage that the
architecture fixes, 16-entry cluster queues and 4-entry descriptor queues
per tower and source, is about 22,000 flip-flops by itself); the surviving
idle power, which the placed estimate puts at 31.8% in the partition; clock trees,
routing, GDS, views and sign-off (the next pass); the bench tests of the
model findings M-2 to M-4 in `doc/design_review.rst`.

## Using the repository

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`. Run records are in `runs/`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the landing checks that `.ci/run` calls |
| `make port-place top-place` | Synthesis, floorplan, scan and placement of both levels |
| `make port-views` | LEF and Liberty of the placed partition for the top |
| `make flow-check` | Floorplan, scan and constraint checks of both placed levels |
| `make formal` | Proof that the elastic buffer pointers change one bit a step |
| `make model` | The Murphi models of the tower protocol (outside CI) |
| `make power` | Idle and full-load power estimate on the placed netlists (`POWER_PORT_ODB` and `POWER_TOP_ODB` choose them) |

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS verdict counts as signed off. It also needs
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, SBY, and
the Debian package `rumur` for `make model`.
