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

![Routed cdf_port, run 37 (repaired RTL, signed off)](runs/cdf_port_routed.png)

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

The partition `cdf_port` is signed off on the repaired RTL: the whole
`signoff run signoff/cdf_port.toml` on partition run 37 (40a40c2 and
c19e897, bench of fe7d77a) printed SIGNOFF PASS with 26 checks passed. It
reads setup +28.4 ps at SS and hold +8.5 ps at FF in both modes, a mean
core_clk register arrival of 251.4 ps at slow, IR drop 0.17% and no pin
over its slew limit. Run 37 splits every scan enable net of more than 64
SE loads at the global route, since the global route read such a net far
below its extracted slew, and its repair on the routed database renames
nets that share a name with a cell. The Gray bus check on run 37's
extracted partition, inside the top at its global route, read at most
180.6 ps of datapath and 61.5 ps of spread over all 256 bits of the 48
buses at every corner.

The top `cdf_top` has not been routed on the repaired RTL. Top run 36t
took it through its global route on partition run 36, with setup +2.1 ps,
hold +9.6 ps and no overflow, and run 37t read the same on run 37's views
(c19e897). The top is now placed on the partition's views
from its global route and given its tree and routing on the final views.
Its last routed run, 32b, on run 22b's partition, printed SIGNOFF FAIL
with 26 checks passed, open in `size` and in hold at the broadcast inputs
(-0.8 ps in the functional mode at FF, -10.5 ps at TT and -18.9 ps at FF
in shift), and flat timing read setup -47.3 ps at slow at the partition's
core clock inputs (`runs/top_route.rst`, section 17.7).

The figures come from the runs and commits named in the table;
`runs/runs.rst` lists every run, `runs/rtl_repairs.rst` records the
repairs and runs 34 to 37t, and `runs/top_route.rst` sections 14 to 17
record top runs 29 to 32b. CI (`make ci`) passed on clean clones of
df334a3, 739bffe, eb05aa0, eca8b4f, 408e59b, d351659, 1c54823, 5343cea,
35a4eb2, 8000798 and fe7d77a with an empty HOME.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, run 37 sign-off |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, top `signoff --only function` at 8000798 |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, run 37 sign-off |
| Bench | at most 12 runs, under 40 s together | 12 runs at each level, 42.2 s in the partition's sign-off run: **over** the 40 s aim | run 37 sign-off |
| Mutants | 85% of 30 and 70% of 20 at each level | partition 28/30 and 18/20 (93.3% and 90%); top 28/30 (1 more proved equivalent) and 18/20 on the RTL and bench of 8000798; survivors answered in `runs/bench_mutants.rst` | run 37 sign-off; `signoff --only function` at the top, 8000798 |
| Coverage | 90% of lines and branches | partition 100% / 99.4%; top 100% / 99.60% (8000798) | run 37 sign-off; `signoff --only function` at the top |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (18 of 18 tasks) | `make formal`, 9a7af53 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,434 synthesized (12,586 without buffers and ties) | run 37 sign-off |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 74,168 without buffers and ties: **missed**, pending row | `signoff --only size`, top run 28's synthesis |
| Partition timing, routed | met at every corner and mode | met: setup +28.4 ps (SS), hold +8.5 ps (FF) in both modes | run 37 sign-off |
| Top timing after the tree | met | setup +0.2 ps, hold -29.7 ps (12 endpoints): **missed** | top runs 27 and 28 |
| Top routed timing | met | hold -0.8 ps (1 endpoint, func, FF), -10.5 ps (3, shift, TT) and -18.9 ps (13, shift, FF), all at the broadcast inputs; setup met on views that read 35 to 55 ps optimistic at the partition inputs: **missed**; flat across the hierarchy setup -47.3 ps (slow), shift hold -117.6 ps (slow) | `signoff` and `make flat-timing`, top run 32b (repair by swaps) |
| Top global route | no overflow, timing met | run 36t (repaired RTL, partition run 36): no overflow, setup +2.1 ps, hold +9.6 ps; run 32b: no overflow, setup -38.5 ps, hold +9.9 ps | top runs 36t and 32b |
| Top detailed route | no violation | 0 after 7 passes (3 h 6 min at 11 threads, peak 29.1 GB); run 31c: 0 after 7 passes | top runs 32b and 31c |
| Top netlist against its RTL | proved equal | `equiv` and `rtl` passed on the final netlist (functional mode, `scan_en` at 0), `gatesim` passed | `signoff`, top runs 29a, 30a, 31c and 32b |
| Partition utilization | 58%, 1:1.5 | 58.1% routed on the outline 66.258 x 99.360 um (run 22b: 58.5%); `make floorplan-final` not run on run 37 | run 37 |
| Top channels | at most 12 um | 10.422 um (partitions on the 0.432 um grid) | top run 26's floorplan |
| SLVT share | at most 32% | partition 0%, top 8.0% of its own cells, chip 2.9% (routed) | `make slvt-share`, top run 29a |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | up to 752.2 ps and 104.1 ps at slow on top run 32b over run 22b's partition (flat, extracted): **missed** (pending row); partition run 37 reaches its registers at a mean of 251.4 ps at slow (run 22b: 364.2 ps), against its 240 ps share | `make clock-tree`, top run 32b; run 37 sign-off |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner (core_clk worst 17.8 ps) | run 22b sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | up to 350.3 ps and 35.9 ps at slow (flat, extracted): **missed** by 0.3 ps of insertion | `make clock-tree`, top run 32b |
| Gray bus datapath and spread | 800 ps, 250 ps | 180.6 ps and 61.5 ps at worst over all 256 bits of the 48 buses, at all three corners, on run 37's extracted partition inside the top at its global route (run 36t); not run on a routed top | `make gray-bus`, run 37 |
| Idle power over full load | at most 15% | routed partition 38.5% (0.916 of 2.379 mW, scan flip-flops 0.254 mW and clock buffers 0.249 mW in idle); run 22b 44.6%; top not measured routed: **missed** | `scripts/power/power.py` on run 37 |
| Static IR drop | 1% partition, 2% top | partition 0.17%; top 1.54% (VDD) and 1.48% (VSS) at a merge RAM | run 37 sign-off; whole top sign-off run on run 32b |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck); top `drc` and `lvs` passed | run 37 sign-off; whole top sign-off runs on runs 31c and 32b |
| No unknown after reset (four-state) | no unknown control output | none | `make fourstate` on the netlists of run 35 (53f647f) and of the top at 2022e60 |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back with every functional input random each cycle; not run on the repaired RTL | `make scan-shift` on top runs 30a, 31c and 32b and partition run 22b |
| Electrical limits | Liberty's and the SDC's | partition met (the scan enable nets whose SE pins ran over 320 ps at FF on run 35 are split at the global route); top met on runs 30a, 31c and 32b | run 37 sign-off |
| Clock pin slew | at most 60 ps at TT | top: 47.2 ps at worst over 22,684 clock pins (85.0 ps at 101 pins on run 31c) | whole top sign-off run on run 32b |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS, 26 checks passed; top: not run on the repaired RTL (run 32b: SIGNOFF FAIL with 26 checks passed) | run 37 sign-off; whole top run on run 32b |

Closed: the specification, interface and review table; the RTL of both
levels with the three repairs of deskew, payload clock gates and the
transmit reset; the bench of twelve runs per level with the protocol model
findings M-1 to M-4 and a run for each repair; the Murphi models; the
pointer proof; constraints of both modes at both levels, with the Gray
datapath bound on every pointer bit; synthesis, floorplan, scan and
placement of both levels; the partition on the repaired RTL, with its
clock tree balanced below its gates, scan enable nets split at the global
route, routing, GDS and views, signed off by the `signoff` command (run
37); the Gray bus check on that partition at every corner; the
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
- The top on the repaired RTL: not routed and not signed off. Run 36t
  reached its global route on partition run 36 (setup +2.1 ps, hold +9.6
  ps, no overflow), and run 37t read the same on run 37's views; its
  detailed route, repair, final stage and whole `signoff` run follow. The Gray bus figures of a routed top, the flat
  timing, clock tree and scan shift checks and the top's power wait for it.
- The partition's detailed route took 1 h 10 min at 8 threads on run 37
  on this machine (2 h 48 min for the same route of run 35 elsewhere; 52
  minutes for run 22b's tree, whose balancing buffers stood ahead of the
  gates). The cause of its 8,400 violations after the first pass was not
  found.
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
- Gray buses: measured on the routed partition of run 37 inside the top
  at its global route (180.6 ps and 61.5 ps at worst), not yet on a routed
  top.
- Clock trees: core_clk across the hierarchy up to 752.2 ps and 104.1 ps of
  skew on run 32b against 600 and 100 ps, and the partition of run 37 at
  251.4 ps against its 240 ps share (pending row).
- Idle power: the routed partition of run 37 reads 38.5% of full load
  against 15% (pending row).
- Bench time: the partition's twelve runs took 42.2 s in run 37's sign-off
  run, over the 40 s aim; `decisions` and `counters` take most of it.
- After a transmit reset the link may carry the rest of a row that the
  partition's gather began before the reset, ahead of the next tower
  header (specification, section 3.7). The bench bounds it to three words.
- The partition's scan chains are still stitched by location, and its tree
  stage's hold repair still stops at its buffer limit (run 35: -107.7 ps at
  the scan links after the tree, met after the global route; run 37 the
  same tree).
- `make signoff` has not run end to end.
- Top size: 74,168 cells against 54,000 (run 28), from the storage that the
  specification fixes (pending row).
- The top's `equiv` and `rtl` passes are in the functional mode only
  (`scan_en` at 0).
- The top's final database (run 30a) has 956 nets with one pin, mostly
  outputs of gates on terms that the RTL keeps as mapping boundaries
  (`(* keep *)`) and that nothing reads.
- Four-state reset run and scan shift simulation: not run on the netlists
  of run 37, whose only change from run 35's is 26 scan enable buffers.
- The bench does not reach counter bits above about 2^14, and power-only
  clock enables are not observable at the ports; these mutant survivors are
  listed with their reasons in `runs/bench_mutants.rst`. So are the
  partition's four survivors: a counter's saturation, and three changes that
  no port shows in a zero-delay simulation.
- The bench is signed off at seed 1 only. Every run of both levels also
  passes at seeds 1 to 40 since the bench was mended where `reset_link` and
  `decisions` failed at other seeds (`runs/bench_mutants.rst`, section 5);
  seeds above 40 have not been swept.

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
