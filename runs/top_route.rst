.. ============================================================================
.. top_route.rst  Top level clock tree, routing and sign-off runs
.. ============================================================================

===================================================
Run record: top level clock tree and first routing
===================================================

1. What was run
===============

The clock tree and the later stages of ``cdf_top`` were run on the placed
database of the top RTL timing round (run 4 of the runs table, core_clk WNS
-191.8 ps), copied into the experiment folders ``build/pdb/r1`` to
``build/pdb/r3``, against the placed partition views of commit cba2e7e. The
stages are the common ones (``flow/common/cts.tcl`` and the stages after
it) with the top's hooks in ``flow/cdf_top/cts_hooks.tcl`` and its settings
in ``flow/cdf_top/backend.mk``, at 6 threads. Every stage times the slow
(WC) and fast (BC) libraries together with 5% derates and the SDC's
uncertainty. Setup is read at slow and hold at fast, with placement
parasitics and clock wires estimated on M5 until routing. The RTL was not
changed between the runs.

2. Clock tree
=============

2.1 The tree builder alone
--------------------------

The builder was run with LVT buffers (``BUFx12f`` leaves, ``BUFx16f`` root)
and ``-no_insertion_delay``, because the placed partition view gives its
clock pin a ``max_clock_tree_path`` of 810 ps and a minimum of 0, which an
ideal-clock view cannot mean. The 24 RAM clock pins were taken off before
the tree and hung on the register tree afterwards. The builder treats every
clock gate as a register, so each gate level below the root adds its own
delay. The slow-corner arrivals by the number of gates above a register
are listed in the following table (ps).

=========================  =========  ======  ======  ======
Gates above the register   Registers  Min     Mean    Max
=========================  =========  ======  ======  ======
None                       342        350     386     504
One                        9,845      474     576     751
Two                        12,312     596     699     860
=========================  =========  ======  ======  ======

The partition pins were reached at 433 to 504 ps (mean 470), the RAM clock
pins at 542 to 743 ps and the registers at 350 to 864 ps (mean 644), a
spread of 514 ps.

2.2 Sink balancing
------------------

The hook ``cts_after_tree`` then levels the sinks, gate level by gate
level, deepest first: below each gate and below the root, every sink that
arrives early gets a chain of ``BUFx2`` stages behind a ``BUFx12f`` until it
meets the latest sink of its net. A gate counts as the mean arrival of the
registers below it, a partition as its pin arrival plus the latency of its
own tree (``PORT_CORE_CLOCK_LATENCY``, 0 for the ideal-clock placed views).
A ``BUFx2`` stage takes about 19 ps at the slow corner. The second run of
the tree inserted 4,097 buffers (2,871 of them below the 42 branch gates),
with the results in the following table (core_clk, ps).

==========================  ==================  ==================
Sinks                       Slow, after tree    Slow, balanced
==========================  ==================  ==================
Registers, min to max       350 to 864          736 to 1031
Registers, mean             644                 778
Partition pins              433 to 504          756 to 790
RAM clock pins              542 to 743          735 to 800
==========================  ==================  ==================

At the fast corner the balanced registers arrive at 410 to 611 ps (mean
448) and the partition pins at 432 to 495 ps. The tail above 800 ps at slow
belongs to the sequencers' job registers: their gates hang behind a buffer
that placement's repair put on the gated clock net (``wire4523``), which the
first walk of the tree did not count as a tree buffer, so they were never
levelled. The walk now counts every buffer on a clock net, and the first
pass of each level takes 25 ps a stage and the second 20 ps. The third run
then inserted 4,141 buffers, with the results in the following table
(core_clk, after balancing and before repair, ps).

==========================  ==================  ==================
Sinks                       Slow                Fast
==========================  ==================  ==================
Registers, min to max       714 to 801          420 to 488
Registers, mean             776                 447
Registers, spread           87                  69
Partition pins              767 to 781          441 to 464
RAM clock pins              745 to 795          413 to 477
==========================  ==================  ==================

The skew at the registers is now within the 100 ps of the hierarchy, but
the insertion is not. The top alone reaches its partition pins at 774 ps
(slow), against the 300 ps of the plan for the mux and trunk. The levelling
can only add delay, so the latest gate level sets the insertion of all.
Before the root buffer the clock took 206 ps at slow (plan: 30 ps),
because the tree stage had moved the core clock mux from its pin at the
west edge to x = 138.8 um, and the port's ``BUFx2`` driver then takes
121 ps into 24.7 fF of wire. The hook now fixes every clock mux in place
before the tree, which the fourth run confirms (section 4).

The reg_clk tree reaches its 95 registers at 140 to 147 ps (slow) and 73 to
78 ps (fast). Each receive and transmit clock has one sink, the partition
pin, reached at 291 to 325 ps (receive) and 367 to 373 ps (transmit) at
slow, 144 to 189 ps at fast. Most of that is the clock mux (``AO22x2``)
driving the placed view's pin capacitance of 62.5 fF (receive) and 79.3 fF
(transmit), which stands for the partition's unbuffered clock net and
falls once the views are routed. The builder leaves these one-sink nets
unbuffered, so in the fourth run the receive mux drove 65.7 fF with a slew of
524 ps and the transmit mux 83.7 fF with 698 ps (slow). The hook now puts a
``BUFx12f`` in front of each of the 24 partition clock pins after the tree.
In the restarted fourth run the receive clocks then reached their pins at
137 to 170 ps and the transmit clocks at 160 to 166 ps (slow), 72 to 89 ps
at fast, still above the top's share of 100 ps.

2.3 Timing after the tree
-------------------------

The figures before and after the post-tree repair of the balanced tree are
listed in the following table (core_clk, ps).

==========================  ==================  ==================
Figure                      Before repair       After repair
==========================  ==================  ==================
Setup WNS, slow             -490.1              -48.0
Setup TNS, slow             -84,010             -1,280
Failing setup endpoints     747                 95
Hold WNS, fast              -222.8              -204.4
Failing hold endpoints      8,752               2,254
==========================  ==================  ==================

Hold repair inserted 19,211 buffers and still stopped short::

    [INFO RSZ-0046] Found 21188 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19211 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold path is a scan link (``QN`` to ``SI``) from a merge buffer
register at 365 ps to a sequencer job register at 607 ps (fast), one of
the unlevelled job registers of section 2.2. Every receive data input misses hold at the
partition pin by 90 to 102 ps at fast, because its data arrives at about
55 ps while the partition's clock pin is reached at 146 ps through the mux.

The worst setup path before repair was the enable of a branch gate::

    Startpoint: u_reg_bridge.config_write$_SDFF_PP0_
    Endpoint: g_tower[4].u_sequencer.u_clock_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
      790.5 ^ u_reg_bridge.config_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     1207.8 ^ g_tower[4].u_sequencer.u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -490.1   slack (VIOLATED)

A branch gate's clock pin stands about 400 ps above the registers it
clocks, and the registers that compute its enable arrive with the others,
so every branch gate enable has about 400 ps less than a period.

With the levelled tree of the third run, hold at fast before repair was
-94.4 ps (7,933 endpoints, TNS -115,733 ps) against -222.8 ps in the second,
and setup -501.0 ps on the same branch gate enable. The third run was
stopped in repair to give its threads to the new RTL (section 4).

The clock tree stage took 57 minutes: 15 for the balancing, about 10 for
reading the SDC with the tree built, and the rest for repair. The SDC read
is slow because ``at_mean_arrival`` walks every register clock pin once for
each of its 70 calls.

3. Routing
==========

3.1 Pin access at the partitions
--------------------------------

Global routing cannot start on the placed database, because pin access
finds no access point for the first signal pin of the partition's
abstract::

    [ERROR DRT-0073] No access point for u_port0/cfg_ack (cdf_port).
    [ERROR DRT-0073] No access point for u_port1/cfg_ack (cdf_port).

The abstract is written with ``-bloat_occupied_layers``, one obstruction
over the whole block on M1 to M6. Neither the supply grid nor the RAMs are
the cause: pin access failed the same with every special wire removed and
with the RAMs removed. With the pins of the abstract reordered so that
``cfg_addr[0]`` came first, ``cfg_addr[0]`` failed instead. An abstract of
the same placed partition written without the option passed pin access for
every pin. The third run uses such an abstract ,
with the placed top database rebuilt from its DEF against it. The view
writer now writes the abstract without the option.

4. New RTL
==========

The allocation loop round (commit ccd5a6a, placed at -54.9 ps as run 5 of
the top's timing record) was taken into the fourth run the same way: its
placed database rebuilt from DEF against the abstract without obstruction
bloat, and ``make top-route`` from the clock tree on, with the clock muxes
now fixed in place. The core clock arrivals of that run are listed in the
following table (ps).

==========================  ===========  ===========  ===========  ===========
Sinks                       Slow, tree   Slow, level  Fast, tree   Fast, level
==========================  ===========  ===========  ===========  ===========
Registers, min to max       316 to 1195  739 to 788   172 to 619   413 to 486
Registers, mean             636          767          355          434
Partition pins              392 to 447   757 to 773   249 to 303   427 to 464
RAM clock pins              480 to 927   741 to 789   275 to 508   414 to 466
==========================  ===========  ===========  ===========  ===========

With the mux left at its pin the partition pins are reached about 45 ps
earlier than in the second run before levelling. The levelling inserted
4,401 buffers. The skew at the registers is 49 ps at slow and 74 ps at
fast. The latest registers after the tree (1,195 ps) came out earlier after
levelling, which only adds delay in front of sinks; the cause was not
traced. reg_clk reaches its registers at 132 to 136 ps (slow).

Before repair, core_clk setup was -324.6 ps (TNS -20,584 ps, 329 endpoints),
again at a branch gate enable (``g_tower[4].u_sequencer``), and hold at fast
-111.0 ps (8,919 endpoints). Setup repair then reached -65.1 ps with 3
endpoints left, all of them branch gate enables::

    final |  14 |  455 |  189 |  0 |  19 |  +0.0% |  -65.143 |  -3620.3 |  -78.3 |  3 | g_port\[4\].u_lookup.u_clock_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 21721 endpoints with hold violations.

Hold repair started from -257.5 ps at a receive data input
(``u_port2/rx1_data[9]``) and stopped the stage on its buffer limit::

    final |  0 |  20970 |  0 |  +2.2% | -203.718 | -201477.609 | u_port2/rx1_data[9]
    [INFO RSZ-0032] Inserted 20970 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The receive inputs need delay equal to the clock's arrival at the partition
pin, which the unbuffered mux made 130 to 270 ps at fast. The fourth run was
restarted with the buffer after each mux (section 2.2), to bring the clock
to those pins earlier, and was stopped in its clock tree stage when the
working session ended, so no figure of it is recorded.

5. Not run or not met
=====================

The items below were not run or are not met when this record was written.

* No run has reached a routed top. Pin access stops routing on the
  placed views' abstract, the third run was stopped in repair, and the
  fourth, restarted after its hold repair ran out of buffers, was stopped
  in its clock tree stage.
* A global route of the second run's database (placed abstract with the
  bloated obstruction, no timing, 2 threads, layer adjustment 0.25 on M2 to
  M7) was still removing overflow after 26 of its 50 extra iterations and
  50 minutes, so no overflow figure or congestion map was read.
* The top's GDS needs the partition's GDS, which did not exist yet.
* ``signoff run signoff/cdf_top.toml`` was not run, for want of a final
  database, so no item of it was read and no pending row was written.
* core_clk insertion: the top reaches its partition pins at about 765 ps
  (slow) against the 300 ps of the plan for mux and trunk, so the hierarchy
  total cannot meet 600 ps with any partition tree.
* Every branch gate's enable has about 400 ps less than a period (section
  2.3); three of them still missed setup by up to 65.1 ps after repair in
  the fourth run.
* The receive data inputs miss hold at the partition pins by 90 to 102 ps
  at fast with the placed views (second run) and by 204 ps after 20,970
  hold buffers (fourth run, first attempt).
* ``scan_en`` reaches 23,109 scan flop pins on one net without a buffer.
  Both modes hold it constant, so no timing check sees it, but global
  routing warns (GRT-0281) and must carry it.
* The receive and transmit clocks reach their partition pins at 137 to 170
  ps (slow) with the new buffers, against the top's share of 100 ps of the
  350 ps target.

6. Runs 15 and 17
=================

6.1 Run 15: overflow over the partitions
----------------------------------------

Run 15 placed the top of commit d8b7836 with setup repair after
legalization (+0.1 ps at placement), with the flow flag that frees
``scan_en`` for buffering, and with M1 to M6 blocked over the partitions, so
that the top crosses them on M7 only. Its tree used the partition's early
views from the global route of run 14 and a partition latency of 380 ps.
After the tree and repair, setup was -24.5 ps and hold -37.2 ps at 125
endpoints, with only 219 hold buffers, where the runs before had needed
about 20,000: the partition now holds its receive inputs from its pin.

Global route was still removing overflow after 18 of its 50 extra
iterations and about 45 minutes, and was stopped. A diagnostic route of
three iterations on the same database gave the following overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              897765        397727           44.30%             5 /  0 / 12289
    M4              970705        386455           39.81%            12 /  0 / 20202
    M6              668712        234727           35.10%            13 /  0 / 41236
    M7             1361195        121454            8.92%             1 /  7 / 13221
    Total          6178413       2015032           32.61%            33 / 11 / 88020

Of its 15,696 congestion markers, 15,301 lay over the partitions, where the
blocked layers leave no horizontal capacity, and 13,416 of those named a
SerDes port net. Such a net runs from its port at the die edge to its
partition pin about 8 um away, but global placement had put its port buffer
in a side strip (``input673`` of ``p4_rx1_data[56]`` at x = 2.8 um, its port
at x = 34.0 um), so the route crossed the partition twice. The strip between
the die edge and the partitions held no rows: with the edge at 2.7 um, the
1.08 um keep-out cut them all. The band itself overflowed at 285 markers.

The fix for run 17 widens that strip to 8.1 um at the north and south edges
(24 rows outside the keep-out) and moves every SerDes port buffer, after
global placement, into the strip before its pin
(``flow/cdf_top/place_hooks.tcl``), where detailed placement legalizes them.
The die grew from 294.3 x 304.6 um to 294.3 x 315.4 um.

6.2 Run 17
----------

Run 17 took the top of commit 6065b6a (sequencer reset fix) with the
scripts of 2a584d8 and the routed partition views of run 16, with a
partition latency of 371 ps. Placement moved 2,112 port buffers into the
strips and ended at +8.2 ps. The tree's levelling inserted 4,485 buffers.
The figures after the tree are listed in the following table (core_clk,
ps).

==========================  ==================  ==================
Figure                      Before repair       After repair
==========================  ==================  ==================
Setup WNS, slow             -369.6              -108.8
Setup TNS, slow             -22,792             -6,264
Hold WNS, fast              -101.9              -57.4
Failing hold endpoints      9,636               463
==========================  ==================  ==================

The tree reached the top's registers at 560 to 821 ps (slow), with the RAM
clock pins last.

Global route of run 17 was still removing overflow after 30 of its 50 extra
iterations and was stopped at the end of the working session. A diagnostic route of three
iterations on its tree database gave the following overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              983490        341622           34.74%             3 /  0 / 11247
    M4             1053964        330883           31.39%             4 /  0 / 1182
    M6              718996        214053           29.77%             2 /  0 / 724
    Total          6553819       1659518           25.32%            11 /  4 / 13187

The total fell from 88,020 to 13,187, and no SerDes port net is left among
the congestion markers. Of the 10,004 markers, 9,225 still lie over the
partitions, all horizontal and most of them 20 to 45 um inside a partition's
edge, on nets of the top's towers and ports. Those nets join cells that
placement put in the 10 um channels on either side of a partition, and the
blocked layers leave them no horizontal way across. The band holds 747
markers. The next run must keep the top's logic out of the channels away
from the band, or leave M6 open over the partitions between their supply
straps, which the routed abstract shows.

A trial on the placement of run 17's scripts then blocked placement in the
rows beside the partitions (channels and side strips), so that the top's
logic would stay in the band. Detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 159 instances:
    [INFO DPL-0035]  wire4645
    [INFO DPL-0035]  g_port\[2\].u_source_queue.g_slot\[8\].data_q\[9\]$_DFF_P_

The source queues of the switch strip could not be legalized within the
band, which holds four times the top logic of the estimate, so the blockage
was not kept. The next floorplan needs a taller band, or M6 left open over
the partitions.

7. Run 18a
==========

7.1 M6 over the partitions
--------------------------

The partitions route up to M6, and run 17 blocked M1 to M6 over them, so
that the top had no horizontal signal layer there (M6 is the only
horizontal one above M5, and M8 carries the supply). The partition's
abstract shows what its own M6 takes: 316 obstruction rectangles and the
supply straps, about a fifth of the layer and a tenth of it, the rest free.
A three-iteration diagnostic route of run 17's tree database with the M6
blockages over the eight partitions removed gave the following overflow,
against 13,187 with them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              983490        326965           33.25%             3 /  0 / 92
    M3             1373858        543651           39.57%             0 /  1 / 1
    M4             1053964        325454           30.88%             3 /  0 / 286
    M5             1077071        208169           19.33%             1 /  2 / 50
    M6             1080305        234445           21.70%             3 /  1 / 422
    M7             1346440         13773            1.02%             0 /  2 / 234
    Total          6915128       1652457           23.90%            10 /  6 / 1085

Of its 964 markers, 578 were horizontal in the band, at x = 100 to 120 um
and 160 to 200 um, and 383 over the partitions. The floorplan now leaves
M6 to the abstract's own shapes (``flow/cdf_top/floorplan.tcl``).

7.2 The run
-----------

Run 18a took the scripts of 320af06 with the top RTL of 6065b6a and the
routed views of partition run 16 (a copy of its views and GDS, so that the
top could run beside partition run 18), in a build folder of its own at 6
threads. Placement and the tree, which do not read the routing blockages,
gave the figures of run 17 within 1 ps of TNS: +8.2 ps placed, and after
the tree and repair setup -108.8 ps (TNS -6,264.5 ps, 231 endpoints) and
hold -57.4 ps (463 endpoints), cell area 71,345.1 um2 with the partitions,
77.4% of the core.

Global route then ran its 50 extra iterations in about two and a half
hours and stopped with overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1053964        378619           35.92%             1 /  0 / 5
    M5             1077071        338763           31.45%             0 /  2 / 24
    M6             1080305        207782           19.23%             1 /  0 / 3
    M7             1346440         60571            4.50%             0 /  1 / 28
    Total          6915128       2034044           29.41%             2 /  3 / 60
    [ERROR GRT-0116] Global routing finished with congestion.

28 of the 30 markers are vertical over the partitions, near their inner
edges (y of about 100 and 213 um), where the top's nets reach the partition
pins on the open M5 strip and on M7; two are horizontal over the south
partitions, on ``u_monitor.east_word`` bits. The total wire length rose from
1.15 m after three iterations to 1.39 m. The global route stage now lets a
level end with overflow and still write its database and report
(``GRT_ALLOW_CONGESTION``), and the top's layer adjustment went from 0.25 to
0.20, which gives each layer a fifteenth more capacity. That run (18b,
scripts of 0623813) started from run 18a's tree database and reached no
overflow after 39 extra iterations, in about 55 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1045859        381903           36.52%             0 /  0 / 0
    M3             1407809        627449           44.57%             0 /  0 / 0
    M4             1063532        341670           32.13%             0 /  0 / 0
    M5             1086579        294015           27.06%             0 /  0 / 0
    M6             1202998        209858           17.44%             0 /  0 / 0
    M7             1536427         65452            4.26%             0 /  0 / 0
    Total          7343204       1920347           26.15%             0 /  0 / 0

Its total wire length was 1.31 m. With the global route's parasitics and
before the stage's repair, core_clk setup read -1,688.7 ps (TNS
-535,258.8 ps, 2,559 endpoints) and hold -692.1 ps (2,891 endpoints), against
-108.8 and -57.4 ps with the placement estimate after the tree;
``repair_design`` then found 687 slew and 41 capacitance violations and
inserted 1,440 buffers in 687 nets. After it the timing repair started from
-594.2 ps at 1,224 endpoints, the worst a sequencer pointer gate's enable::

    [INFO RSZ-0094] Found 1224 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -594.177 |   -53309.6 |  -101937.6 |   1224 | g_tower\[1\].u_sequencer.g_pointer\[5\].u_c...

Which nets carry the loss has not been read. The timing repair after it was still running at the end of the
working session, so run 18b has no final timing figures, detailed route,
GDS or ``signoff`` run yet.

7.3 Branch gate enables
-----------------------

The setup misses after the tree are clock gate enables. On run 17's tree
database (the same as run 18a's), 37 of the top's 538 gates have a negative
enable slack at the slow corner (placement parasitics). They fall into two
kinds:

* 32 gates, the module gates of the towers, lookups, source queues, merge
  buffers and crossbar, are clocked at a median of 467 ps and their
  registers at a median of 272 ps later, because the sub-gates below them
  and the balancing chains that match the partitions' 371 ps put most of
  the tree below the gate. 14 of them miss, the worst
  ``g_tower[0].u_sequencer.u_clock_gate`` by 108.8 ps (clock at 400 ps,
  its 581 registers at a mean of 726 ps).
* 506 sub-gates sit at a median of 628 ps, 106 ps before their registers.
  23 of them miss by up to 99.8 ps, among them the sequencers' job, pointer
  and frame gates, whose enables are long logic cones.

The first kind needs a tree whose gates stand at the trunk's end, as the
specification plans (about 300 ps), with no more than the partition's own
240 ps below them; the second needs shorter enable logic, an RTL change.
Neither is done.

8. Run 19
=========

8.1 Changes
-----------

A diagnostic global route of run 18a's tree database with five congestion
iterations (``scripts/flow/grt_diag.tcl``, 489 overflow left) read setup
-227.2 ps and hold -93.4 ps with the global route's parasitics, against
-108.7 and -57.4 ps with the placement estimate, and 623 pins over the slew
limit. Three of its causes were fixed before run 19:

* ``scan_mode`` was left on one input buffer, because the functional SDC
  held it constant and ``repair_design`` leaves a constant net alone. Its
  1,611 um net reached the 26 clock muxes and the reset synchronizers at
  1.3 to 2.9 ns of slew. The flow now leaves it free under a false path, as
  it already did for ``scan_en``.
* The hook that hangs each RAM clock pin on the nearest net of its tree had
  put a lookup RAM 128.9 um from its gate's output, which then had 416 to
  459 ps of slew. A RAM more than 40 um from its net's driver now gets a leaf
  buffer beside that driver (five lookup RAMs in run 19).
* The repair after global route keeps 15% slew and 10% capacitance margins,
  and its setup repair is bounded to 400 iterations at the top
  (``GRT_SETUP_REPAIR_ARGS``), since run 18b's had not printed its first
  progress line after 25 minutes.

Other misses of the diagnostic were left: leaf nets of the lookup gates' trees
of about 200 um (``clknet_4_15_0_g_port[2].u_lookup.gated_clk``, 391 ps at
its registers' clock pins), and the core clock mux's output, which drives 29 fF
of wire to a root buffer placed about 140 um away (222 ps of slew).

The first attempt at run 19's global route, on the tree of partition run
18's views, stopped in pin access::

    [ERROR DRT-0073] No access point for u_port0/cfg_wdata[10] (cdf_port).

In run 18's abstract the bloated obstructions on M5 covered all but 53 nm of
that pin, against 133 nm in run 16's. ``make port-views`` now cuts every
obstruction back from each signal pin by the layer's minimum spacing
(``scripts/flow/abstract_pins.py``; 15 rectangles in run 19's abstract).
The top's database keeps the abstract it was floorplanned with, so run 19
restarted from its floorplan with partition run 19's views.

8.2 Placement and tree
----------------------

Run 19 took the top RTL of 6065b6a, the scripts of 06291b3 and the views
of partition run 19, at 6 threads. The following table gives its figures
beside run 18a's (core_clk, ps).

==========================  ==================  ==================
Figure                      Run 18a             Run 19
==========================  ==================  ==================
Placed setup WNS            +8.2                +8.7
After the tree, WNS         -369.6              -405.9
After repair, WNS           -108.8              -87.8
After repair, TNS           -6,264.5            -3,675.8
Failing setup endpoints     231                 136
Hold WNS after repair       -57.4 (463)         -83.0 (353)
Hold buffers                467                 1,236
Top registers at slow       560 to 821          645 to 775
==========================  ==================  ==================

The register arrivals are read after repair from the hook's clock report
(``4_cts_clocks.txt``), whose partition pins were at 347 to 385 ps at slow,
or 718 to 756 ps with the partition's 371 ps inside. The tree still reaches
the top's registers about 125 ps later than the 600 ps of the whole path.

8.3 Global route
----------------

The global route reached no overflow after 37 extra iterations, with
1.298 m of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1045763        377699           36.12%             0 /  0 / 0
    M3             1407559        623452           44.29%             0 /  0 / 0
    M4             1063738        337922           31.77%             0 /  0 / 0
    M5             1085036        286294           26.39%             0 /  0 / 0
    M6             1188843        210496           17.71%             0 /  0 / 0
    M7             1509889         58993            3.91%             0 /  0 / 0
    Total          7300828       1894856           25.95%             0 /  0 / 0

With its parasitics and before repair, core_clk setup read -1,282.0 ps
(TNS -342,411.7 ps, 2,258 endpoints) and hold -572.9 ps (2,255 endpoints),
against -227.2 and -93.4 ps on run 18a's tree after five iterations of the
diagnostic. The worst path shows the cause: nets of fanout 3 and 10 in the
tower sequencers load their drivers with about 61 fF, several times what
placement estimated, so they were detoured by the congestion iterations::

    3   60.9  797.3  284.1  ^ g_tower[5].u_sequencer.late_q[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   10   61.7  994.8  287.9  ^ _108363_/Y (NOR2x1_ASAP7_75t_R)
    8    9.4  476.1  772.6  v _108364_/Y (NAND2x1_ASAP7_75t_R)

``repair_design`` then found 928 slew and 54 capacitance violations and
inserted 1,946 buffers in 903 nets, after which setup read -934.5 ps at
1,307 endpoints. The setup repair was meant to be bounded by
``-max_iterations 400``, which did not bound it: it ran more than 1,684
iterations and ended at -327.5 ps (TNS -42,428.7 ps, 514 endpoints), with
114 buffers removed, 178 inserted and 1,451 cells resized (1,242 of them to
a faster threshold voltage).

The detours, not the tree, now set the top's timing. The next top run
should keep the global route from detouring timing-critical nets (its
``-critical_nets_percentage``), spread the band's logic, whose M2 and M3
carry 36 and 44% of their capacity there, and take the partition's new
outline, which makes the die 16 um wider and 12 um taller.

9. Diagnostic routes of run 19's tree
=====================================

Three diagnostic global routes of run 19's tree database
(``scripts/flow/grt_diag.tcl``, 50 congestion iterations, 2 threads each)
compared the router's options. The diagnostic now takes extra router
options (``DIAG_GRT_ARGS``); its table of every net's routed length
stopped in all three with ``GRT-0238`` (``report_wire_length -file`` wants
``-net``), which the script now gives, after the timing reports had been
written. The figures follow (core_clk, ps).

===============================  ==========  ==========  =============  =============
Router                           Setup WNS   Hold WNS    Overflow       Wire (m)
===============================  ==========  ==========  =============  =============
Placement estimate               -87.6       -82.9       n/a            n/a
FastRoute, stock                 -1,282.0    -791.1      0 (37 extra)   1.298
FastRoute, critical nets 10%     -1,282.0    -791.1      0 (37 extra)   1.298
CUGR (``-use_cugr``)             -1,180.3    -302.6      13,163         1.290
===============================  ==========  ==========  =============  =============

``-critical_nets_percentage 10`` changed nothing: the same wire length and
the same slacks. CUGR ran in 20 seconds but ended with 13,163 units of
overflow, so it cannot stand in for FastRoute here; its parasitics read
nearly the same setup. The worst paths show where the delay goes:

* Setup, CUGR: ``_088935_`` (``NOR2x1``) drives one load, 83 um away across
  the band (x = 210.4 to 127.7 um at y = 167.5 um), with 66.7 fF and
  804 ps of slew; the next stage (``OR4x1``) drives 66.5 fF back to
  x = 213.5 um. At the platform's 0.17 fF/um an 83 um span would load it
  with about 14 fF, so the routed net is about five times its span. The
  placement put the two gates of one OR tree of ``u_reg_bridge`` 83 um
  apart, and the route then lengthened that.
* Hold, FastRoute: the capture clock of ``g_port[2].u_lookup`` reaches its
  registers at 1,581 ps through ``clkbuf_2_3_0_core_root_clk`` (101.8 fF,
  199 ps of wire to the next buffer), the lookup's gate
  (``GCLK``: 50.4 fF, 807 ps of slew) and a leaf net of 246.7 ps of wire
  delay, while its launch clock is at 649 ps. The clock nets, routed on M4
  to M7, are much longer after the route than the tree's estimate.

The routed length of the nets on the worst paths is now written by
``scripts/flow/grt_nets.tcl`` (routed length against the pins' half
perimeter, net by net, from a stage's ``5_1_grt.odb``), and a whole-die
count of detours by ``scripts/flow/grt_detours.py`` from the diagnostic's
two tables. Neither has run on a top route yet.

10. Runs 21 and 22
==================

10.1 Changes
------------

* Placement (``flow/cdf_top/place_hooks.tcl``): a target density of 0.60
  in place of 0.70, routability-driven and timing-driven. The top's movable
  cells fill about 40% of the free core (16,692 of about 41,280 um2), so
  the band's logic can spread. The routability step ended at once, since
  the placer's own congestion estimate stood below its target (GPL-0050).
* Clock tree (``flow/cdf_top/cts_hooks.tcl``): a ``BUFx16f`` beside the
  core clock mux when the tree's first buffer stands more than 20 um away
  (32.7 um in run 21); ``PORT_CORE_CLOCK_LATENCY`` from partition run 21's
  sign-off (364 ps).
* Global route: the timing repair after it is left out at the top
  (``GRT_TIMING_REPAIR = 0``), after run 19's setup repair ignored its
  bound and its hold repair had not ended in an hour; the misses are read
  after detailed routing. Detailed routing at the top stops after its
  first pass over the die for this first full pass (``DROUTE_END_ITER =
  1``), so that the final stage, the GDS and the views are reached within
  one working session.

10.2 Run 21
-----------

Run 21 took partition run 21's views (the snapshot of its routed build) and
the top floorplan of the RTL freeze. Placement took 14 minutes at 8
threads and ended at +17.3 ps (setup, placement estimate). The tree gave
the following figures (core_clk, ps).

==========================  ==================  ==================
Figure                      Run 19              Run 21
==========================  ==================  ==================
Placed setup WNS            +8.7                +17.3
After the tree, WNS         -405.9              -369.9 (235)
After repair, WNS           -87.8               -14.5
After repair, TNS           -3,675.8            -126.6
Failing setup endpoints     136                 21
Hold WNS after repair       -83.0 (353)         -61.1 (318)
Hold buffers                1,236               122
Top registers at slow       645 to 775          780 to 922
Partition pins at slow      347 to 385          478 to 511
==========================  ==================  ==================

Setup after the tree is much better, but the tree is deeper: the levelling
added 4,468 buffers and put the partition pins about 110 ps later than in
run 19, so that with the partition's 364 ps inside, its registers sit at
about 850 ps, against 600 ps for the whole path. Hold repair inserted only
122 buffers and stopped short (RSZ-0064).

The global route then stopped in pin access, on every partition::

    [ERROR DRT-0073] No access point for u_port4/rx0_clk (cdf_port).
    [ERROR DRT-0073] No access point for u_port0/rx0_clk (cdf_port).
    ...
    Error: global_route.tcl, 29 DRT-0073

The partitions stood at x = 5.4 um plus multiples of 77.382 um, which puts
their own M5 tracks, and the pins on them, half a pitch (24 nm) off the
top's M5 tracks. On run 21's abstract the M5 obstructions beside
``rx0_clk`` reach to 45 nm below its outer end, and the M4 and M6
obstructions cover it, so no access point fitted there. A pin access run
on the floorplan database alone, which reproduces the stop in two minutes,
stopped the same way.

10.3 Run 22
-----------

The top floorplan now places the partitions on a grid of 0.432 um, the
least common multiple of the site and the M3 and M5 pitches: x = 5.616 um
plus multiples of 77.76 um, channels of 10.422 um, a die of 311.850 x
327.240 um. Pin access on that floorplan database passed the partition pins
where run 21's had stopped (it was stopped later, in the standard cells'
patterns, to free its threads). Run 22 ran from that floorplan with the
scripts of run 21, at 10 threads; the partitions' pins then gave no access
error in its global route. Its figures follow (core_clk, ps; setup at
slow, hold at fast).

===============================  ==========  ==========  ============  ===============
Stage                            Setup WNS   TNS         Hold WNS      Own cells (um2)
===============================  ==========  ==========  ============  ===============
Placement                        +12.0       0           n/a           n/a
Tree, after repair               -24.6 (28)  -323.3      -72.3 (319)   18,036
Global route, before repair      -653.3      -91,240.7   -322.2        n/a
                                 (1,014)                 (1,536)
Global route, after              -546.9      -48,019.9   -230.4        18,194
``repair_design``                (617)                   (1,252)
===============================  ==========  ==========  ============  ===============

Hold repair after the tree inserted 3,389 buffers and stopped short
(RSZ-0064). The tree reached the top's registers at 771 to 899 ps at slow
(mean 835) and the partition pins at 458 to 497 ps. The global route
reached no overflow after 38 extra iterations, in about 40 minutes, with
1.275 m of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1140000        397239           34.85%             0 /  0 /  0
    M3             1520471        655681           43.12%             0 /  0 /  0
    M4             1150631        325977           28.33%             0 /  0 /  0
    M5             1165727        252378           21.65%             0 /  0 /  0
    M6             1368570        194243           14.19%             0 /  0 /  0
    M7             1678737         35652            2.12%             0 /  0 /  0
    Total          8024136       1861170           23.19%             0 /  0 /  0

With its parasitics setup read -653.3 ps before repair, against -1,282.0 ps
in run 19, and ``repair_design`` then found 555 slew and 28 capacitance
violations and inserted 1,148 buffers in 543 nets. The worst setup path
after it is the register read-back: ``u_port5`` gives ``cfg_rdata[3]``
539.3 ps after its clock pin (the view's arc, the partition's own tree
included), and the OR of the read data across the die reaches
``u_reg_bridge.answer_hold_q[3]`` through a ``BUFx2`` that drives 70.3 fF
(``place12164``, 338 ps of slew). That path is one cycle in the RTL: the
bridge takes ``answer_hold_q`` into its answer a cycle after the finish.

``scripts/flow/grt_nets.tcl`` then measured the 2,515 nets on the 20 worst
setup and hold paths of each group against the half perimeter of their
pins (``build`` only; not committed):

=============  ======  ===========  =========  =====  ===========================
Fanout         Nets    Routed (um)  Span (um)  Ratio  Over 1.5 x span + 10 um
=============  ======  ===========  =========  =====  ===========================
1              2,380   16,513       13,283     1.24   3
2 to 3         71      3,330        2,131      1.56   3
4 to 10        35      2,640        1,721      1.53   4
11 and more    29      2,180        1,172      1.86   19
=============  ======  ===========  =========  =====  ===========================

Most nets are routed close to their span, but a few are routed four to ten
times it, and they sit on the worst paths: ``net15156`` (38.6 um of span,
384.8 um routed), ``net12164`` (102.3 and 427.5 um, the ``BUFx2`` above),
``_016535_`` (62.4 and 367.1 um) and the clock leaf
``clknet_leaf_28_core_root_clk`` (67.4 and 307.2 um). Each of them has a
pin in one pocket, at x = 206 to 209 um and y = 108 to 118 um: between the
east edge of the merge RAM of tower 6 (x = 203.7 um, from y = 110.5 um) and
the north edge of partition 6 (y = 108.5 um), where the RAM blocks M1 to
M4 and the partition M1 to M5. Placement put repair buffers and a clock
buffer there, and their nets leave the pocket the long way round. Keeping
cells out of such pockets, or the RAMs' rows closed against the
partitions, is the next top run's first change.

10.4 Detailed route of run 22
-----------------------------

The detailed route took run 22's global route at 12 threads, for one pass
over the die. It stopped within the first tenth of that pass::

    [ERROR DRT-0255] Maze Route cannot find path of net g_tower\[4\].read_data\[47\] in worker of routeBox ( 47880 135660 ) ( 51870 139650 ).
    [ERROR DRT-0255] Maze Route cannot find path of net g_tower\[0\].read_data\[10\] in worker of routeBox ( 47880 183540 ) ( 51870 187530 ).
    ...
    Error: detail_route.tcl, 29 DRT-0255

All nine failures lie in the column of routing boxes from x = 47.88 to
51.87 um, on pins of the merge RAMs of towers 0 and 4 (``wdata_in``,
``wmask_in``, ``rdata_out``, ``rclk``), whose pin edge is at x = 48.212 um;
the router stopped at about a tenth of its pass, so the boxes of the other
columns may not have been reached. The first reading was the core grid's
M5 straps, which with their via stacks down to the M2 rails at every row
stand close to several RAM pin edges despite the RAM grid's 2 um halo. The distance from each RAM's
pin edge to the nearest M5 strap along it, read from run 22's global route
database, is as follows.

===========================================  ==============  ===============
RAMs                                         Pin edge (um)   Nearest strap
===========================================  ==============  ===============
Lookup RAMs of ports 0 and 4                 30.402          2.310 um
Lookup RAMs of ports 1 and 5                 108.162         4.470 um
Lookup RAMs of ports 2 and 6                 185.922         1.230 um
Lookup RAMs of ports 3 and 7                 263.682         3.390 um
Merge RAMs of towers 0 and 4                 48.212          1.168 um
Merge RAMs of towers 1 and 5                 125.972         4.408 um
Merge RAMs of towers 2 and 6                 203.732         2.248 um
Merge RAMs of towers 3 and 7                 281.492         0.088 um
===========================================  ==============  ===============

A trial then cut every M5 strap piece within 3 um of a RAM's pin edge
and its vias down to M2 (20 strap pieces and 1,897 vias, on a copy of the
global route database in ``build/``; the script was not committed) and ran
the same pass at 9 threads. It stopped on the same nine pins in the same
boxes, so the straps are not the cause. The RAM pins are 24 nm squares on
M4, on M4 tracks of their own macro (0.012 um plus multiples of 0.048 um
from its origin) and in places one pitch apart, and the RAMs stand at y
origins of
110.54, 174.7 and 183.1 um, which are not multiples of the M4 pitch: every
RAM pin lies 0.42 or 0.58 of a pitch off the top's M4 tracks, and the
router must jog into pins that stand as close as one pitch apart. That is the reading
that the next run should test first, with the RAMs placed so that their
pins fall on the top's M4 tracks, as the partitions' pins now fall on its
M5 tracks.

10.5 RAM pins on the M4 tracks
------------------------------

A second trial moved every RAM of the same copy by 20 nm in y onto the
top's M4 tracks (174.7 to 174.72 um, 183.1 to 183.12 um and 110.54 to
110.52 um; script in ``build/`` only, not committed) and ran the same pass
at 9 threads. It went past the boxes where run 22 had stopped and
finished the pass with no DRT-0255::

    [INFO DRT-0199]   Number of violations = 42753.
    [INFO DRT-0267] cpu time = 08:10:47, elapsed time = 00:56:37, memory = 25989.75 (MB), peak = 28636.59 (MB)

The partition's first pass had ended at 9,039 violations in 23 minutes at
4 threads. The RAM grid's vias to the moved RAMs were not redrawn in that
trial, so its violation count is not a figure of the flow, but the time
and memory of a pass over the top are: about an hour at 9 threads and
29 GB, which leaves a full route of several passes to a session of its
own.

The top floorplan now puts each RAM's y on the value nearest its
partition's clearance, away from the partition, that puts its pins on the
top's M4 tracks (``ram_track_y`` in ``flow/cdf_top/floorplan.tcl``):
174.672, 183.072 and 110.568 um. A floorplan built from it in a scratch
build folder has none of the RAMs' 2,256 signal pins off the top's M4
tracks, against all 2,256 on run 22's floorplan (an ad-hoc query of the
pin centres, not a committed check). The top has no detailed route, GDS,
views or ``signoff`` run yet; the next run starts from that floorplan.
