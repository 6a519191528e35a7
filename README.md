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

![Routed cdf_top, run 37t (repaired RTL, final database after the repair by threshold swaps)](runs/cdf_top_routed.png)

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

The top `cdf_top` is routed on the repaired RTL. Top run 37t, placed on
partition run 36's early views and given its tree and routing on run 37's
final views, routed without violation in 7 passes (2 h 47 min at 11
threads) and reads setup +7.1 ps at slow and hold +5.3 ps at fast after
37 threshold swaps. The whole `signoff run signoff/cdf_top.toml --record`
on it printed SIGNOFF FAIL with 26 checks passed: hold in the shift
mode at the top's inputs into the register bridge (-7.5 ps at SS, -6.9 ps
at FF), and a gate-level run of `reset_link` at seed 2 on the bench
before its seed mends, which passes on the present bench; `size` is
open. Flat timing across the hierarchy meets the
functional mode at every corner (setup +7.1 ps, hold +5.3 ps), where run
32b read setup -47.3 ps. The Gray bus check on the routed top read 180.6 ps
of datapath and 61.6 ps of spread at worst.

The figures come from the runs and commits named in the table;
`runs/runs.rst` lists every run, `runs/rtl_repairs.rst` records the
repairs and runs 34 to 37t and the top's sign-off on run 37t, and `runs/top_route.rst` sections 14 to 17
record top runs 29 to 32b. CI (`make ci`) passed on clean clones of
df334a3, 739bffe, eb05aa0, eca8b4f, 408e59b, d351659, 1c54823, 5343cea,
35a4eb2, 8000798 and fe7d77a with an empty HOME; the later commits have
not been through a local CI run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Port throughput, least port | at least 515 words / 1,000 cycles | 517.58 | bench `workload`, run 37 sign-off |
| Tower throughput, saturated | at least 990 words / 1,000 cycles | 1000.00 | bench `tower`, top `signoff --only function` at 8000798 |
| Lane skew absorbed | `EB_DEPTH` - 8 = 16 blocks | 16 blocks, both lanes, +/-100 ppm | bench `skew`, run 37 sign-off |
| Bench | at most 12 runs, under 40 s together | 12 runs at each level, 41 to 55 s in the function runs on 6452055 and the whole top run on run 37t, on a loaded machine (42.2 s in the partition's run 37 sign-off): **over** the 40 s aim | run 37 sign-off; whole top run on run 37t |
| Mutants | 85% of 30 and 70% of 20 at each level | partition 28/30 and 18/20 (93.3% and 90%), also on the bench of 660a44d; top 29/30 and 18/20 on the bench of 6452055 (28/30 in the whole run on run 37t, whose bench lacked the held-row check); survivors answered in `runs/bench_mutants.rst` | run 37 sign-off; `signoff --only function` at the top on 6452055; whole top run on run 37t |
| Coverage | 90% of lines and branches | partition 100% / 99.4%; top 100% / 99.60% | run 37 sign-off; `signoff --only function` at the top on 6452055 |
| Elastic buffer pointers | one bit a step, wrap included, depth 16 to 24 | proved (18 of 18 tasks) | `make formal`, 9a7af53 |
| `cdf_port` cells | about 22,000, limit 44,000 | 13,434 synthesized (12,586 without buffers and ties) | run 37 sign-off |
| `cdf_top` own cells | about 18,000, limit 54,000 synthesized | 75,083 without buffers and ties: **missed**, pending row | whole top run on run 37t |
| Partition timing, routed | met at every corner and mode | met: setup +28.4 ps (SS), hold +8.5 ps (FF) in both modes | run 37 sign-off |
| Top timing after the tree | met | setup -0.1 ps, hold -18.2 ps (11 endpoints), met after the global route: **missed** after the tree | top run 37t |
| Top routed timing | met | functional mode met at every corner (setup +7.1 ps at SS, hold met at FF); shift hold -7.5 ps at SS (1 endpoint, `scan_in[43]` into `u_reg_bridge.host_addr_q[0]`), -2.6 ps at TT (3) and -6.9 ps at FF (4, the broadcast inputs): **missed**; flat across the hierarchy the functional mode is met (setup +7.1 ps, hold +5.3 ps), shift hold -104.9 ps (slow) at the same inputs | whole top run and `make flat-timing`, top run 37t |
| Top global route | no overflow, timing met | run 37t (repaired RTL, partition run 37's views): no overflow, setup +2.1 ps, hold +9.6 ps | top run 37t |
| Top detailed route | no violation | 0 after 7 passes (2 h 47 min at 11 threads, peak 30.2 GB) | top run 37t |
| Top netlist against its RTL | proved equal | `equiv` and `rtl` passed on the final netlist (functional mode, `scan_en` at 0); `gatesim` failed `reset_link` at seed 2 on the bench of fe7d77a and passed 24 of 24 on the bench of 08d09a0 | whole top run on run 37t; `signoff --only gatesim` on 08d09a0 |
| Partition utilization | 58%, 1:1.5 | 58.1% routed on the outline 66.258 x 99.360 um; `make floorplan-final` passed | run 37; `make floorplan-final` on runs 37 and 37t |
| Top channels | at most 12 um | 10.422 um (partitions on the 0.432 um grid) | top run 26's floorplan |
| SLVT share | at most 32% | partition 0%, top 8.2% of its own cells, chip 3.1% (routed) | `make slvt-share`, top run 37t |
| core_clk insertion and skew | 600 ps and 100 ps across the hierarchy | up to 701.4 ps and 101.9 ps at slow on top run 37t over partition run 37 (flat, extracted; run 32b: 752.2 and 104.1 ps): **missed** (pending row); partition run 37 reaches its registers at a mean of 251.4 ps at slow, against its 240 ps share | `make clock-tree`, top run 37t; run 37 sign-off |
| Port registers near the mean | within 5% of the period | every partition port register within 41.6 ps at every corner (core_clk worst 17.8 ps) | run 22b sign-off |
| Link clock insertion and skew | 350 ps and 80 ps | up to 338.9 ps and 49.2 ps at slow (flat, extracted) | `make clock-tree`, top run 37t |
| Gray bus datapath and spread | 800 ps, 250 ps | 180.6 ps and 61.6 ps at worst over all 256 bits of the 48 buses, at all three corners, on the routed top | `make gray-bus`, top run 37t |
| Idle power over full load | at most 15% | routed partition 38.5% (0.916 of 2.379 mW, scan flip-flops 0.254 mW and clock buffers 0.249 mW in idle); run 22b 44.6%; top not measured routed: **missed** | `scripts/power/power.py` on run 37 |
| Static IR drop | 1% partition, 2% top | partition 0.17%; top 10.7 mV on VDD and 10.4 mV on VSS (1.5%) | run 37 sign-off; whole top run on run 37t |
| DRC and LVS | clean | partition clean (LVS by the command's trace, as asap7 has no deck); top `drc` and `lvs` passed | run 37 sign-off; whole top run on run 37t |
| No unknown after reset (four-state) | no unknown control output | none: 68,236 registers in five rounds, 3,639 output samples | `make fourstate` on the synthesized netlists of runs 38 and 38t (RTL of runs 37 and 37t) |
| Scan chains shift | every chain | 4 partition chains and 44 top chains shift back with every functional input random each cycle | `make scan-shift` on top run 37t and partition run 37 |
| Electrical limits | Liberty's and the SDC's | met at both levels (the partition's scan enable nets of more than 64 SE loads are split at the global route) | run 37 sign-off; whole top run on run 37t |
| Clock pin slew | at most 60 ps at TT | top: 47.2 ps at worst over 22,684 clock pins on run 32b; on run 37t the `clocks` check passed and the flat clock-network slew is within Liberty's limits (181.9 ps at worst) | whole top runs on runs 32b and 37t; `make clock-slew`, run 37t |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS, 26 checks passed; top: SIGNOFF FAIL with 26 checks passed, failed `slack` (shift hold at the register bridge's inputs) and `gatesim` (bench of fe7d77a), open `size` | run 37 sign-off; whole top run on run 37t |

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
detailed route without violation (run 37t on the repaired RTL, and runs
29 to 32b before), its repair on the routed database by threshold swaps
at both corners, which keeps every wire, its tree stage with each RAM
clock pin on its own leaf buffer and wide gated leaves split, and its GDS
(run 37t); on run 37t, flat timing of the functional mode at every
corner, the Gray bus check, the link clock trees, the clock slew, the SLVT
share, the floorplan targets and the shift simulation through every chain;
the
top's sign-off configuration for scan, unread inputs and crossings; the
project's own sign-off scripts, each seen to fail on a bad input (`make
signoff-selftest`, `make fourstate-selftest`).

Open:
- Top sign-off on run 37t: SIGNOFF FAIL with 26 checks passed, failed in
  `slack` (below) and `gatesim`, open in `size`. The gate-level run that
  failed, `reset_link` at seed 2, passes on the bench of 08d09a0 (`signoff
  --only gatesim`, 24 of 24), whose whole sign-off run has not been made.
- Hold in the shift mode at the top's inputs into the register bridge:
  `scan_in[43]` into `u_reg_bridge.host_addr_q[0]` (-7.5 ps at SS) and
  the broadcast inputs (-2.6 ps at TT, -6.9 ps at FF, pending rows). The
  flow's repair times the functional mode only, and the paths hold RVT
  cells, so a threshold swap cannot slow them. Delay cells on the routed
  database, with a routing pass for the changed nets, are the next step.
  Flat timing reads the same inputs at -104.9 ps (slow), where it takes
  its port budget reference from every register of the chip.
- Clock trees: core_clk across the hierarchy up to 701.4 ps and 101.9 ps
  of skew on run 37t against 600 and 100 ps, and the partition of run 37
  at 251.4 ps against its 240 ps share (pending row).
- Idle power: the routed partition of run 37 reads 38.5% of full load
  against 15% (pending row). The project's power script has not run on
  the routed top of run 37t.
- Bench time: the twelve runs took 41 to 55 s at either level in the
  function runs on 6452055 and the whole top run on run 37t, on a loaded
  machine, over the 40 s aim; `decisions` and `counters` take most of it.
- After a transmit reset the link may carry the rest of a row that the
  partition's gather began before the reset, ahead of the next tower
  header (specification, section 3.7). The bench bounds it to three words.
- The partition's detailed route took 1 h 10 min at 8 threads on run 37.
  The cause of its 8,400 violations after the first pass was not found.
- The partition's scan chains are still stitched by location, and its tree
  stage's hold repair still stops at its buffer limit (run 35: -107.7 ps at
  the scan links after the tree, met after the global route; run 37 the
  same tree).
- `make signoff` has not run end to end.
- Top size: 75,083 cells against 54,000 (run 37t), from the storage that
  the specification fixes (pending row).
- The top's `equiv` and `rtl` passes are in the functional mode only
  (`scan_en` at 0).
- The top's final database of run 30a had 956 nets with one pin, mostly
  outputs of gates on terms that the RTL keeps as mapping boundaries
  (`(* keep *)`) and that nothing reads; not counted on run 37t.
- Views of the top: none of a routed top are complete. Those begun on
  run 37t had no fast Liberty and, like every view since 6306467, no
  netlist or SPEF copy; 59f3f5d mends the copies, and the partition's
  views of run 38 hold them.
- The bench does not reach counter bits above about 2^14, and power-only
  clock enables are not observable at the ports; these mutant survivors are
  listed with their reasons in `runs/bench_mutants.rst`. So are the
  partition's four survivors: a counter's saturation, and three changes that
  no port shows in a zero-delay simulation.
- The bench is signed off at seed 1 only. Every run of both levels also
  passes at seeds 1 to 40 since the bench was mended where `reset_link` and
  `decisions` failed at other seeds (`runs/bench_mutants.rst`, section 5);
  seeds above 40 have not been swept. The held-row check at the end of
  `tx_reset_towers` depends on exact cycle timing, and its retry path has
  not run (`runs/bench_mutants.rst`, section 6).
- With `+verilator+rand+reset`, the assertion at the end of
  `cdf_reg_bridge.sv`, whose `disable iff` reads `core_reset_q` before the
  first core edge has loaded it, was seen to fire at time 0 in one trial
  and did not fire in nine later ones.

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
