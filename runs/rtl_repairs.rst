.. ============================================================================
.. rtl_repairs.rst  Layout of the deskew, reset and transmit reset repairs
.. ============================================================================

===========================================
Run record: layout of the three RTL repairs
===========================================

1. Repairs
==========

Three faults were repaired in one change of RTL, constraints and flow, so
that each level is laid out once for all of them. The bench has a run for
each that fails on the RTL of 9a85f8b and passes on the repaired RTL.

=============================  ===============================  =======================  ================================
Fault                          Repair                           Files                    Bench run
=============================  ===============================  =======================  ================================
Deskew never aligns while one  A waiting marker is discarded    ``cdf_deskew``,          ``deskew_hold``
lane holds a marker and the    once its buffer holds            ``cdf_elastic_buffer``
other one's buffer overflows   ``EB_DEPTH`` - 4 entries behind
                               it, or after 8 x (``EB_DEPTH``
                               - 4) core cycles
A reset opens the clock gates  The reset term is taken out of   ``cdf_tx_fifo``,         ``reset_rows``
of FIFO rows, buffer entries   every gate that clocks only      ``cdf_elastic_buffer``,
and the head while the far     payload registers                ``cdf_tx_gather``,
side still reads them                                           ``cdf_port_regs``
A transmit reset of one port   Tower N discards its words at    ``cdf_sequencer``,       ``tx_reset_towers`` (in
stops every tower through the  its egress while port N's        ``cdf_top``              ``+test=tower,tx_reset_towers``)
descriptor credits             transmit reset is seen, ending
                               after a trailer
=============================  ===============================  =======================  ================================

The partition's Gray datapath bound now names the 32 first stages of its
four pointer synchronizers, where it named ``*_gray_q*`` sources and so
missed the three read pointer bits that synthesis keeps under
``read_binary_q``. On the placed database of run 34 the old form reached 29
of the 32 first stages and the new one exactly 32.

The flow changed in three places, all at the top:

* The partition's views now carry its mean core_clk register arrival at
  slow (``cdf_port_clock.txt``), which the top's tree reads in place of the
  fixed 364 ps of run 22b.
* The registers that capture ``bcast_data`` move one buffer up their clock
  tree after the tree is balanced (``top_broadcast_leaf``).
* Each RAM's inputs on a net that also feeds other loads get a buffer of
  their own beside the RAM ahead of the global route's repair
  (``top_ram_branches``), so that the RAMs' hold delay stays off the shared
  register port trunks.

2. Partition run 35
===================

Run 35 is the partition of 53f647f (repaired RTL, new Gray bound), built
from an empty build folder with ``make port-views THREADS=8``. It took
3 h 32 min from synthesis to views, of which the detailed route took
2 h 48 min (18.8 CPU hours, peak 13.3 GB). Its violations fell
8,423, 1,198, 900, 44, 10, 10 and 0 over seven passes. The same tree on the
RTL of 9a85f8b (run 34, which repeated run 33's figures to the picosecond at
the tree and the global route) had 8,170 after the first pass. Run 22b,
whose tree had its balancing buffers ahead of the gates, routed in
52 minutes. Why each pass of the new tree takes 20 to 50 minutes was not
found.

The flow's figures are listed in the following table (setup at slow, hold
at fast, worst clock).

==============  ==========  ==========  ===========  ==========================
Stage           Setup (ps)  Hold (ps)   Area (um2)   Note
==============  ==========  ==========  ===========  ==========================
Placement       +38.6       n/a         n/a          ideal clocks
Clock tree      +13.9       -107.7      3,630.7      hold at the scan links
Global route    +11.7       +10.7       3,812.5      no overflow
Final           +36.7       +1.2        3,812.5      hold at tx_clk
==============  ==========  ==========  ===========  ==========================

The routed views give a mean core_clk register arrival of 233.0 ps at slow
(run 22b: 364.2 ps in its sign-off run; run 34 at global route: 258.1 ps).

3. Top run 34t at global route
==============================

Run 34t tried the three flow changes on the top RTL of 9a85f8b, with the
early views of partition run 34 (its global route, 258.1 ps of clock
latency), from the floorplan to the global route at 4 threads (2 h 23 min).

::

    Partition clock latency: 258.1 ps
    Broadcast registers: 13 of 13 moved one buffer up their tree
    RAM branches: 244 shared RAM input nets given a buffer of their own at each RAM
    Input hold: 11 endpoints below the margin, 15 delay cells
    Setup swaps: setup 4.8 ps, none needed

After the tree and its repair setup read -0.6 ps and hold +1.1 ps. At the
global route, with no overflow, setup read +4.8 ps and hold +10.0 ps at
the margin, where run 32b had read -38.5 ps of setup before its swaps. These
views include the boundary transitions and derates of 3403e72, under which
a hierarchical session on run 31c had read -84.8 ps. The run was not routed.

4. Partition sign-off on run 35
===============================

A first ``signoff`` run on run 35, limited to the logic, layout, timing and
deck checks, printed SIGNOFF FAIL with 18 checks passed and two failed:

::

    FAIL  crossings    9 of 10 items passed, 75 s
            fail synchroniser/g_lane[*].u_buffer.read_binary_q: ... matches no crossing
    FAIL  electrical   11 of 13 items passed, 120 s
            fail slew/func/FF: 8 pins over; worst g_lane[0].u_buffer.head_data[44]$_DFF_P_/SE 0.3238 ns (at most 0.32)

The elastic buffers now read their binary read pointer for the nearly-full
level, so synthesis keeps a Gray register for every bit of it, and the
crossing entry no longer starts at ``read_binary_q`` there. The transmit
FIFO still merges its top bit. The entry was corrected (2957ad6).

The eight SE pins lie on one scan enable net of lane 0's elastic buffer,
which an RVT BUFx24 drives. The flow's extraction reads the same slews as
the command's, 321.8 to 323.8 ps against Liberty's 320 ps at FF. The repair
on the routed database now takes the driver of such a net to LVT, which
moves no wire. On run 35 that left seven of the eight pins over, since the
net's wire sets their slew, so the repair then moves the farther half of
the net's loads (47 of 94 pins) to a new buffer of the same master
(3a6724f). Its detailed route found 369 violations in its first pass and
had reached half of that pass after 10 minutes when it was stopped to free
the machine for the sign-off run. The SE pins stand in the pending file.

The whole ``signoff run signoff/cdf_port.toml --record`` on run 35, with the
corrected crossing entry and the slew pending rows, printed::

    SIGNOFF OPEN cdf_port (not signed off): 25 passed; open: electrical

Setup read +36.6 ps at SS and hold +9.3 ps at FF in both modes, IR drop
0.17%, and the bench's twelve runs took 57 s. The mutants check passed with
26 of 30 and 17 of 20. Its survivors have no better test yet, and one of
them lies in the new nearly-full count:

==========  ================================================================
Mutant      Change
==========  ================================================================
2           ``cdf_tx_fifo.sv`` line 79, ``!reset_returned_n`` stuck at 1 in
            ``write_clear``
6           ``cdf_reset_sync.sv`` line 14, ``u_core_reset.meta_q`` stuck at 1
13          ``cdf_elastic_buffer.sv`` line 234, bit 5 of ``CODES`` inverted in
            ``read_used``, lane 1
28          ``cdf_elastic_buffer.sv`` line 289, ``write_reset_seen`` inverted
            in ``read_active``, lane 1
90          ``cdf_reset_sync.sv`` line 14, lane 1 ``meta_q`` never reset
97          ``cdf_port_regs.sv`` line 196, saturation test stuck at 1 in
            counter 1
107         ``cdf_elastic_buffer.sv`` line 218, ``read_hold_q[1]`` inverted,
            lane 1
==========  ================================================================

5. Partition runs 36 and 37
===========================

Run 36 rebuilt run 35 from an empty build folder on another machine with
``make port-views THREADS=8``. It repeated run 35's figures to the
picosecond at the tree, the global route and the detailed route, whose
seven passes took 1 h 14 min there (2 h 48 min for run 35). The repair
stage of 3a6724f then swapped the scan enable net's driver to LVT and
split the net, with the farther 47 of its 94 loads on a new buffer. Its
detailed route did not converge::

    [ERROR DRT-1231] Pin g_lane\[0\].u_buffer.g_entry\[15\].entry_q\[56\]$_DFF_P_/SE does not have access point
    ECO: net435 loses its wires after DRT-1231 at ..., attempt 1
    [ERROR DRT-1231] Pin u_regs.read_data_q\[4\]$_DFF_P_/SI does not have access point
    ECO: _00518_ loses its wires after DRT-1231 at ..., attempt 2
    [INFO DRT-0199]   Number of violations = 2613.

Each attempt starts where the last one stopped, and the violations rose
from 369 to 2,613 over three attempts, so the stage was stopped. The
repair on the routed database went back to the threshold swap alone
(418a25a), which left seven SE pins over the limit by up to 1.86 ps::

    g_lane[0].u_buffer.head_data[44]$_DFF_P_/SE  320.00  321.86   -1.86 (VIOLATED)

The global route underestimates these nets. Read with its parasitics on
run 36's database, net432 (94 SE loads) reached 196 ps at its worst load,
against 323.8 ps extracted, and the nets of 71 to 85 such loads passed
once routed. Run 37 therefore splits, at the global route, every net that
drives only SE pins, more than 64 of them, with the farther half of its
loads on a new buffer of the same master (40a40c2). On run 36's tree it
split 26 nets, and the global route's cell area rose by 9.5 um2. The
detailed route took 1 h 10 min at 8 threads, and its violations fell
8,434, 1,135, 843, 23, 8, 8 and 0 over seven passes. Its extraction found no pin over its slew
limit, so its repair stage changed nothing.

The new buffers share their names with their nets, because insert_buffer
numbers both from one counter, and the sign-off command's netlist read
stopped on the first of them. The repair stage now renames such nets
(c19e897), and the top's RAM branch nets take a stem of their own.

The flow's figures are listed in the following table (setup at slow, hold
at fast, worst clock).

==============  ==========  ==========  ===========  ==========================
Run, stage      Setup (ps)  Hold (ps)   Area (um2)   Note
==============  ==========  ==========  ===========  ==========================
36, final       +36.7       +1.2        3,812.5      run 35 with one LVT swap
37, global      +11.8       +11.6       3,822.0      26 scan enable splits
route
37, final       +28.4       +8.1        3,822.0      no slew repair needed
==============  ==========  ==========  ===========  ==========================

Run 37's views give a mean core_clk register arrival of 232.7 ps at slow.

6. Partition sign-off on run 37
===============================

The whole ``signoff run signoff/cdf_port.toml --record`` on run 37 (bench
of fe7d77a) printed::

    PASS  electrical   13 of 13 items passed, 170 s
    PASS  slack        36 of 36 items passed, 171 s
    SIGNOFF PASS cdf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are listed in the following table, against run 35's sign-off
run.

==============================  ============  ============
Figure                          Run 35        Run 37
==============================  ============  ============
Verdict                         OPEN (slew)   PASS
Setup, SS (ps)                  +36.6         +28.4
Hold, FF (ps)                   +9.3          +8.5
core_clk register arrival, SS   251.7 ps      251.4 ps
Cell area (um2)                 3,780.3       3,789.8
IR drop                         0.17%         0.17%
Mutants                         26/30, 17/20  28/30, 18/20
Coverage, branches              passed        99.4%
==============================  ============  ============

The power script (``scripts/power/power.py``) reads idle at 38.5% of full
load (0.916 of 2.379 mW), as on run 35.

The Gray bus check ran on run 37's extracted netlist and SPEF inside the
top of run 36t at its global route, whose own parasitics come from its
placement, at all three corners::

    PASS gray_bus: 48 of 48 buses complete, 256 of 256 bits measured (worst corner), datapath up to 180.6 ps (limit 800), spread up to 61.5 ps (limit 250)

Every bus lies inside a partition and each partition copy takes one clock
root per domain from the top, so these figures stand for the chip until a
routed top changes a partition's netlist, which no top step does.

7. Top runs 36t and 37t
=======================

Run 36t took the top RTL of 8000798 from synthesis, placed on run 36's
early views, with its tree and global route on run 36's final views, at 5
threads; its tree took 31 minutes and its global route 38. Run 37t is run 36t's placement with the tree
and global route on run 37's views, at 4 threads. After the tree, both
read setup -0.1 ps and hold -18.2 ps over 11 endpoints. Run 36t's global
route read::

    Partition clock latency: 233.0 ps
    Broadcast registers: 13 of 13 moved one buffer up their tree
    RAM branches: 245 shared RAM input nets given a buffer of their own at each RAM
    Input hold: 0 endpoints below the margin, 0 delay cells
    Setup swaps: setup 2.9 ps, none needed

with setup +2.1 ps and hold +9.6 ps, no overflow and 1,069,517 um of
wire. Its RAM branch nets share their names with their buffers, which the
top's hook no longer gives them (c19e897). Run 37t's global route, with
that hook, read the same lines and the same setup and hold, with
1,069,520 um of wire.

Run 37t was then routed at 11 threads on d40244f. The detailed route took
7 passes and 2 h 47 min, with a peak of 30.2 GB and 880,409 um of wire.
Its violations fell 38,098, 5,002, 3,128, 123, 1, 1 and 0, against run
32b's 38,339 to 0 in 3 h 6 min. The repair on the routed database read::

    Swaps: 0 setup endpoints below 0 ps, 0 threshold swaps
    ECO: setup 7.1 ps before the threshold swaps, 7.1 ps after
    Swaps: 94 hold endpoints below 5 ps, 37 threshold swaps, 0 still short
    ECO: 36 cells took a master of the same footprint and keep their wires

Its figures at each stage are listed in the following table.

==============  ==========  ==========  ==========================
Stage           Setup, SS   Hold, FF    Note
==============  ==========  ==========  ==========================
Global route    +2.1        +9.6        no overflow
Detailed route  +7.1        -1.2        5 endpoints below 0
Final           +7.1        +5.3        37 threshold swaps
==============  ==========  ==========  ==========================

The flow times the functional mode only. The final core_clk latency at
slow is 508.2 to 686.9 ps at the top's registers.

8. Top sign-off on run 37t
==========================

The whole ``signoff run signoff/cdf_top.toml --record`` ran on run 37t's
final database with partition run 37 and its sign-off run, on d87d356
(bench of fe7d77a), at 11 threads. Its first attempt on d40244f failed
``crossings`` on two entries of the configuration: the transmit reset pin
reaches only the tower synchronizer's first stage, and synthesis kept the
core reset's copy under another register's name
(``g_tower[1].u_merge_buffer.reset_q``). With both entries mended
(d87d356) the check passed. The run read::

    OPEN  size         1 of 2 items passed, 60 s
    PASS  crossings    12 of 12 items passed, 677 s
    PASS  lvs          7 of 7 items passed, 2136 s
    PASS  electrical   13 of 13 items passed, 2168 s
    FAIL  slack        39 of 43 items passed, 2182 s
            fail hold/shift/SS: -0.007486 ns (at least 0), scan_in[43] to u_reg_bridge.host_addr_q[0]$_DFFE_PP_/SI; 1 of 48914 endpoints miss
            fail pending/hold/func/FF: nothing fails under the pending row cdf_top:slack:hold/func/FF: remove the row
            fail hold/shift/TT: -0.002618 ns (at least 0), bcast_data[4] to u_reg_bridge.bcast_event[4]$_DFF_P_/D; 3 of 48914 endpoints miss
            fail hold/shift/FF: -0.006877 ns (at least 0), bcast_data[4] to u_reg_bridge.bcast_event[4]$_DFF_P_/D; 4 of 48914 endpoints miss
    PASS  bench        41 of 41 items passed, 2350 s
    FAIL  gatesim      22 of 24 items passed, 4158 s
            fail synth/test=reset_link: fails from seed2: BENCH FAIL (1 errors), after: 24268.261 ns ERROR tower 2 event 3904: expected event 3903 next
    PASS  ir           2 of 2 items passed, 4680 s
    PASS  drc          3 of 3 items passed, 5684 s
    PASS  mutants      2 of 2 items passed, 5762 s

The other checks that had ended passed: design, placement, structure,
grid, equiv, parasitics, corners, power, coverage, macros, routing and
rtl. The run ended::

    SIGNOFF FAIL cdf_top (not signed off): 26 passed; failed: gatesim, slack; open: size; not applicable: frozen, antenna, rebuilt, faults, record

and wrote its figures to ``runs/signoff.csv``: cell area 16,736 um2,
880,409 um of wire and 122.78 mW at the workload.

The functional mode meets setup and hold at every corner, and the
functional hold at FF, which run 32b missed by 0.8 ps, has no pending row
left. The shift mode misses hold at the top's own inputs into the register
bridge. In shift the register bridge's registers take scan_clk through the
register clock's root, whose arrival at slow (788 ps at
``host_addr_q[0]``) lies past the port budget's reference (754 ps), and
the paths from the pins hold one input buffer, or a hold cell and an input
buffer, all RVT, so no threshold swap can slow them. The flow's repair
times the functional mode only. The failing reset_link run at seed 2 of
the gate-level simulation is the held row after a transmit reset that the
bench now accepts (``runs/bench_mutants.rst``, section 5.2); the bench of
the run lacked that mend.

The static drop is 10.7 mV on VDD and 10.4 mV on VSS (1.5% of 0.7 V).
The project's own checks on run 37t, with the netlists and SPEF that the
run extracted, read::

    FAIL flat_timing: setup WNS 7.1 ps, hold WNS -104.9 ps over 6 corner and mode sessions; missed: hold fast shift scan_clk -71.7 ps (TNS -796.3); hold slow shift scan_clk -104.9 ps (TNS -1333.2); hold typical shift scan_clk -71.3 ps (TNS -823.2)
    PASS gray_bus: 48 of 48 buses complete, 256 of 256 bits measured (worst corner), datapath up to 180.6 ps (limit 800), spread up to 61.6 ps (limit 250)
    FAIL clock_tree: core_clk insertion up to 701.4 ps, skew up to 101.9 ps; 24 link clocks insertion up to 338.9 ps, skew up to 49.2 ps; 1 misses, first: slow core_clk insertion 701.4 skew 101.9
    PASS clock_slew: worst clock-network slew 181.9 ps, held to Liberty limits (no set_max_transition -clock_path in func, shift)
    PASS slvt_share: SLVT 0.0% of cdf_port, 8.2% of the top's own cells, 3.1% of the chip (limit 32%)
    PASS floorplan: every floorplan target met; cdf_port routed on M2 M3 M4 M5 M6; cdf_top routed on M2 M3 M4 M5 M6 M7
    PASS scan_shift: cdf_port 4 chains of up to 1878 flops, cdf_top 44 chains of up to 2057 flops, every pattern out after its length with its inversion

Flat timing of the functional mode read setup +7.1 ps at slow and hold
+5.3 ps at fast, so the views hid nothing there, where run 32b read setup
-47.3 ps. The flat check's shift hold takes its port budget reference from
every register of the chip, so it reads the same inputs 97 ps worse than
the sign-off run.

The same bench on the merged tree (08d09a0) passed ``bench`` at both
levels: 18 of 18 items on the partition and 41 of 41 on the top.
``signoff run signoff/cdf_top.toml --only gatesim`` on 08d09a0 with run
37t's netlists then passed 24 of 24 items, reset_link at seed 2 included.

9. Rebuild on a new machine: partition run 38, top run 38t
==========================================================

The build folder that held runs 37 and 37t was lost with its machine, and
both levels were built again from the committed files on a new one. The
sign-off run on top run 37t had read shift-mode hold misses at the top's
inputs into the register bridge (section 8), so the top's flow took two
changes first (d705611):

* The global route's shift query now also lists the registers' data pins
  that an input port reaches, and holds them and the chain heads that an
  input port reaches to 40 ps, where the chain heads had 20 ps. The 40 ps
  are the 27.5 ps by which the sign-off run read
  ``u_reg_bridge.host_addr_q[0]/SI`` below the query (which had given it no
  cell, so its estimate was 20 ps or more at both corners) and 12.5 ps to
  spare. A data pin also times a functional path, so it takes HB1xp67
  cells, as many as its functional setup slack allows with 20 ps left.
* The repair stage on the routed database gains a shift hold step: a
  session of its own reads the routed database with the shift constraints
  and the stage's extracted parasitics, and each output, each data or SI
  pin that an input port reaches and each other SI pin below zero that is
  short of 10 ps gets HB1xp67 cells, bounded by functional setup; the stage
  routes the changed nets.

Both were tried on the routed partition of run 38 as a smoke test of
their parsing and cell insertion, in sessions not kept in the repository:
with the 10 ps margin the routed step's query listed no pin there, and with
the margin raised to 60 ps in a copy of the hook file it listed 45 pins and
ports and inserted 70 cells, output ports included. Neither step has been
judged by a sign-off run yet.

The partition's view sessions had overwritten their source stage with a
loop variable since 6306467, so the views of runs 37 and 37t held no
netlist or SPEF copy; the views now hold them (59f3f5d). Two makes that
checked the same stage at once removed each other's new hash file, which
stopped the early views of this rebuild once; the new file now carries the
shell's process number.

9.1 Partition run 38
--------------------

Run 38 is ``make port-views port-views-early THREADS=8`` from an empty
build folder, on the partition flow of run 37. It repeated run 37 to the
picosecond: setup +11.8 ps and hold +11.6 ps with 3,822.0 um2 at the
global route, the detailed route's violations 8,434, 1,135, 843, 23, 8, 8
and 0 over seven passes (about one hour), setup +28.4 ps and hold +8.1 ps
at the final stage with no pin over its slew limit, and a mean core_clk
register arrival of 232.7 ps at slow in its views (249.8 ps in its early
views). The four-state reset run on this rebuild's synthesized netlists of
both levels printed FOURSTATE PASS: 68,236 registers checked in five
rounds, none unknown outside the listed payload registers, and no unknown
in 3,639 output samples.

The whole ``signoff run signoff/cdf_port.toml --record`` on run 38 (at
4 parallel jobs, about 95 minutes) printed::

    PASS  slack        36 of 36 items passed, 2665 s
    PASS  mutants      2 of 2 items passed, 5708 s
    SIGNOFF PASS cdf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +28.4 ps at SS, hold +8.5 ps, a cell area of 3,789.8 um2, IR
drop 0.17% on VSS and 0.15% on VDD, mutants 28 of 30 and 18 of 20 with
survivors 2, 28, 97 and 107 of the table in section 4, and branch coverage
99.4%. The figures
that it wrote to ``runs/signoff.csv`` are run 37's, value for value.

9.2 Top run 38t
---------------

Run 38t synthesized the top's RTL of run 37t again (80,783 cells, 75,107
without buffers and ties in the synthesis report), was placed at 5 threads
on run 38's early views,
with its tree and global route at 11 threads on run 38's final views. Run
37t had been placed on partition run 36's early views, so the two
placements differ. After the tree it read setup -17.1 ps (TNS -48.0 ps,
7 endpoints) and hold +0.8 ps. Its global route read::

    Dead buffers: 452 buffers that drove nothing removed
    Tie cells: 2 shared tie outputs given one cell a load, 38 tie cells
    RAM branches: 250 shared RAM input nets given a buffer of their own at each RAM
    Shift hold: 31 cells on the legs
    Shift hold: 45 chain links and outputs short of their margin, 174 cells
    Shift hold: 13 data pins that an input port reaches short of 40.0 ps, 11 cells
    Input hold: 0 endpoints below the margin, 0 delay cells
    Setup swaps: setup -9.0 ps before, 2.1 ps after

with no overflow, 1,068,589 um of wire, setup +0.5 ps at slow and hold
+1.7 ps at fast (the repair stage on the routed database holds hold to
5 ps by threshold swaps). The 13 data pins are the broadcast registers:
their functional setup slack (17.8 to 92.5 ps at slow on the placement's
estimate) allowed 11 of the 63 cells that 40 ps asked for, and four of
them (``bcast_event`` bits 0, 1, 8 and 9, at +7.5 to +16.7 ps at fast)
took none. The query put chain heads from ``scan_in`` in the towers and the
register bridge at -77.7 to -32.3 ps at fast before their cells.

TOP_ROUTE

10. Not done
============

* Delay cells at the top's shift-mode hold misses (``scan_in[43]`` and
  the broadcast inputs), with a routing pass for the changed nets, and the
  whole top sign-off again.
* The whole top sign-off on the bench of 08d09a0.
* The project's power script on the routed top.
* The four-state reset run on the netlists of runs 37 and 37t.
* The top's views of run 37t: the LEF and the slow and typical Liberty
  were written, the fast session had not ended when these records were
  written, and the views folder held no netlist copy.
