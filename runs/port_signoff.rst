.. ============================================================================
.. port_signoff.rst  Partition to GDS and its first sign-off runs
.. ============================================================================

=====================================================
Run record: partition to GDS and first sign-off runs
=====================================================

1. What was run
===============

``cdf_port`` was rebuilt from its synthesized netlist through ``make
port-final port-views`` at 8 threads (run 14 of the runs table, scripts as
committed in d8b7836, RTL unchanged since cba2e7e), and ``signoff run
signoff/cdf_port.toml`` was run on the result at 6 cores. The constraints
were then changed for the misses of that run and the partition was rebuilt
and signed off again (run 16, commit named in the runs table). Every stage
after placement times the slow (WC) and fast (BC) libraries together. Setup
is read at slow and hold at fast, with the SDC's uncertainty and 5% derates.

2. Changes before run 14
========================

2.1 Scan enable
---------------

The detailed route of run 10 spent about 20 minutes a pass at 6 threads and
started from 9,291 violations. Its largest net was the scan enable, which
the floorplan's scan stitching had left on one input buffer::

    [WARNING GRT-0281] Net net383 has a large fanout of 5700 terminals.
    [WARNING DRT-0120] Large net net383 has 5700 pins which may impact routing performance.

``repair_design`` leaves a net alone while case analysis holds it constant,
and the functional SDC held ``scan_en`` at 0. The flow now reads the SDC with
a flow flag (``::flow_constraints``), under which ``scan_en`` is free and
only carries a false path. Placement then buffered it into nets of 60 to 106
loads, and the chain links (``QN`` to ``SI``) got hold repair at the
functional clocks, which in the partition run on the same trees as
``scan_clk``. Sign-off reads the SDC without the flag, with ``scan_en`` held
at 0.

2.2 Receive inputs and egress budget
------------------------------------

The top has no register on a receive clock, so its budget for the receive
inputs counts from the clock pin, while the partition's counts from its
registers' mean arrival. The top then read hold misses of about 200 ps at
every partition receive pin (``runs/top_route.rst``). Under the flow flag
the partition now also holds the receive inputs 30 ps before its clock pin
(``set_input_delay -min -30 -add_delay``), so the delay of its own receive
tree is matched inside it. Clock tree synthesis then inserted 2,032 hold
buffers (``HB*xp67`` cells, which the flow now frees for hold repair).

The ``egr_valid`` input into ``u_gather_gate`` had missed by 98.1 ps after
global route (run 9), because the gate's clock is reached about 330 ps
before the registers' mean arrival from which the budget counts. The egress
stream comes from the tower's output register in the band beside the
partition's inner edge, so its budget was split as 250 ps at the top and
556.7 ps in the partition (``doc/spec.rst``, section 11.5).

3. Run 14
=========

Placement, with setup repair after legalization, ended at +60.3 ps on
core_clk (ideal clocks). The stages then gave the figures in the following
table (core_clk, ps).

=============  ==========  ==========  =====================  =========
Stage          Setup WNS   Hold WNS    Area (um2), util.      Time
=============  ==========  ==========  =====================  =========
Clock tree     +5.2        +3.3        3,506.5, 60.3%         10 min
Global route   +1.4        +7.1        3,539.4, 60.9%         15 min
Final          -1.0        +1.1        3,539.4, 60.9%         55 min
=============  ==========  ==========  =====================  =========

Global route had no overflow. Detailed route started from 8,343 violations,
reached 1,124 after its second pass and 0 in about 55 minutes
at 8 threads. The slow core_clk tree reached the registers at 345 to 460 ps.

The ``signoff`` run passed placement, size, design, grid, LVS, parasitics,
electrical, corners, equiv, rtl, routing, constrained, exceptions, sdc,
power, ir and drc. It failed as follows:

* ``structure``: the 16 upper bits of ``cfg_rdata`` are constant 0, since no
  partition register is wider than 16 bits. They are now listed under
  ``[[allow]]``.
* ``crossings``: the configuration had no ``[[crossing]]`` entries. They are
  now listed, with the top bit of each Gray pointer named by its binary
  register, which synthesis merged with it.
* ``slack``: setup at func/SS missed by 1 ps at a transmit FIFO row gate
  enable. In shift mode hold missed at 96 (SS) to 207 (FF) endpoints, by up
  to 244 ps, every one a synchronizer first stage
  (``u_tx_fifo.u_read_pointer_sync.meta_q``) captured from another tree, and
  output hold missed by up to 40 ps at the transmit data ports, because in
  shift the budget counts from the mean of all four trees (304 ps at SS)
  while the transmit registers are clocked at 122 ps.
* ``clocks``: four of 110 core_clk port registers (``u_regs.cfg_ack`` worst)
  were up to 50.4 ps from the mean arrival, against 41.6 ps.
* ``bench``, ``coverage``, ``mutants`` and ``gatesim`` ran on a bench that was
  being edited in the working tree, so their results do not count.
* ``record``: no row in ``runs/signoff.csv`` yet.

The routed partition's power on the bench's idle and workload runs
(``make power`` with ``POWER_PORT_ODB`` on run 14, typical corner) is listed
in the following table (mW).

==============  ======  ==========  =======
Component       Idle    Full load   Idle %
==============  ======  ==========  =======
Clock           0.713   1.280       55.7
Sequential      0.302   0.864       35.0
Combinational   0.233   0.634       36.8
Total           1.248   2.778       44.9
==============  ======  ==========  =======

The placed estimate had been 31.8%. The core clock tree alone takes 0.673 mW
in idle. Its free-running part, from the pin to the 13 clock gates and 74
ungated registers, holds 63 LVT buffers (58 of them ``BUFx12``), most of them
delay buffers that the tree builder put ahead of the gates to balance the
gated branches. They run in idle, so the balancing must move below the
gates, with smaller buffers.

4. Run 16
=========

Before run 16 the shift SDC gave each synchronizer first stage a false path
for hold: it is the only flop outside the chains and feeds only its second
stage, which ``scan_en`` holds on ``SI`` in shift, so what it captures there
is never read. Under the flow flag the transmit outputs were held 320 ps
after the transmit clock pin, and the setup margin of the partition's repair
went from 0 to 10 ps, because extraction had read 2.4 ps worse than the
global route's estimate. The stages then gave the figures in the following
table (core_clk, ps).

=============  ==========  ==========  =====================
Stage          Setup WNS   Hold WNS    Area (um2), util.
=============  ==========  ==========  =====================
Clock tree     n/a         n/a         n/a
Global route   +10.1       +7.0        3,611.4, 62.1%
Final          +8.3        -7.4        3,611.4, 62.1%
=============  ==========  ==========  =====================

Clock tree synthesis inserted 2,678 hold buffers, 646 more than in run 14,
for the transmit outputs. Detailed route ended with no violation. The
``signoff`` run (``--record``, which wrote the first row of
``runs/signoff.csv``) passed 23 checks, the bench, coverage, mutants and
gatesim among them, and failed three:

* ``slack``: hold at func/FF missed by 7.4 ps at one chain link
  (``u_gather.word_q[29]`` to ``u_regs.g_counter[7].count_q[9]/SI``), which
  the global route's estimate had passed with its 8 ps margin. In shift mode
  hold missed at 33 (SS) to 178 (FF) endpoints, by up to 128 ps: 118 were
  elastic buffer entries read into ``head_data`` across the trees, 56 the
  configuration and egress inputs, whose budget in shift counts from the mean
  of all four trees (about 55 ps before the core tree's at FF), and 3 the
  scan inputs, which the flow had under a false path.
* ``clocks``: the same four core_clk port registers as in run 14, up to
  51.8 ps from the mean (``u_regs.cfg_ack``).
* ``exceptions``: the constraints were edited while the run was going, so
  the check read other lines than the timing sessions had. With the
  committed constraints, a run of ``--only slack,exceptions,clocks,sdc,constrained``
  on the same layout passed ``exceptions``, ``sdc`` and ``constrained``.

Mutants at the partition (default seed) caught enough for both bars, with
six survivors: two reset synchronizer first stages stuck, a transmit FIFO
reset term, an elastic buffer read hold term and bit, and the saturation of
a status counter.

5. Changes after run 16, not yet run
====================================

* The shift SDC gives the elastic buffer reads into ``head_data`` a false
  path for hold, for the same reason as the synchronizer first stages. On
  the layout of run 16 the shift misses at FF fell from 178 to 60.
* Under the flow flag the configuration and egress inputs are held 80 ps
  before the core mean, the scan inputs 30 ps before their clock pin, and
  the scan outputs 320 ps after it, with setup false paths on the scan ports,
  whose 3 ns shift budgets exceed the functional periods.
* The hold margin of the flow's repair went from 8 to 15 ps.

An ECO stage was tried on the routed database of run 16 with these margins:
extraction, incremental global route, hold repair (73 endpoints, 18 buffers),
the wires of the 216 touched nets destroyed, and detailed routing. The
router reported 770,139 violations at the end of its first pass, so the
stage was stopped and taken out of the flow. The last hold misses are left
to the next full run, and an ECO stage that works on the routed database is
still to be written.

6. Run 18
=========

6.1 What was run
----------------

Run 18 rebuilt the partition from its floorplan with the flow margins of
2a584d8 and a first version of the clock tree hook of 320af06, which moves
late core_clk port registers up their own branch, judged at the slow
corner only (section 6.3). The stages up to detailed route ran at 8
threads beside other runs.
The stages gave the following figures (core_clk, ps; hold at fast under
the flow's margins, which are stricter than the specification's budgets).

=============  ==========  ==========================  =====================  ========
Stage          Setup WNS   Hold WNS                    Area (um2), util.      Time
=============  ==========  ==========================  =====================  ========
Clock tree     +12.2       -183.8 (62); tx -64.4       3,769.8, 64.8%         2 min
Global route   +8.8        -79.2 (26)                  3,890.5, 66.9%         5 min
Detailed       +10.7       -87.0 (26)                  3,890.5, 66.9%         72 min
route
=============  ==========  ==========================  =====================  ========

The detailed route reads its figures from the extraction of the first
repair stage trial. Its passes went from 8,998 violations to 1,582, 1,059,
58, 9, 3 and 0.

The flow margins of 2a584d8 hold the configuration and egress inputs 80 ps
before the core mean and the scan inputs 30 ps before their clock pin.
Hold repair after the tree then found 8,226 endpoints short, inserted 3,256
buffers and stopped at the buffer limit::

    [INFO RSZ-0046] Found 8226 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3256 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stage keeps what was inserted, and the routed utilization rose to
66.9%, against 62.1% in run 16. The repair after global route inserted no buffer
(``RSZ-0064``), and the 26 endpoints left are all at the configuration
inputs, where a hold buffer costs setup: ``u_regs.wdata_q`` bits had 65 ps
of setup slack for 40 ps of hold to add.

6.2 Repair on the routed database
---------------------------------

``flow/common/eco.tcl`` was written for the last misses and run four times
on routed databases (run 16's as a trial, then run 18's):

1. Extraction in the stage's own session, then repair and routing. The
   router read 301,566 violations in the first third of its first pass: the
   extraction rewrites the wires that it reads. Extraction now runs in a
   session of its own.
2. On run 16's database: 248 hold buffers and 647 nets routed again. The
   router stopped after its first pass on a pin without access point::

       [ERROR DRT-1231] Pin u_tx_fifo.g_row\[4\].row_q\[88\]$_DFF_P_/SE does not have access point

3. On run 18's: 39 port registers moved (section 6.3), one hold buffer, the
   nets of every cell within 1 um of a new one taken off as well (529 nets),
   and a new pass after each DRT-1231, which came on three scan enable nets
   in turn. The route ended its 64 passes at 838 violations, 518 of them
   metal spacing and 158 shorts, mostly between the rerouted entry clock
   nets of the elastic buffers and the supply rails: the stage had set the
   clock layers only after its incremental global route, whose guides took
   those nets to the lower layers.
4. The layers set first, no neighbour nets, and delay cells at the pins
   that repair left (2 inserted, the other 24 endpoints without the setup
   slack): 52 nets and the three scan enable nets were routed again, and
   the router was still at 1,345 violations after its third pass when the
   run was stopped.

The stage now passes the detailed route on unchanged at both levels
(``ECO_REPAIR = 0``), and the final database, GDS and views of run 18 come
from its detailed route. A repair stage that converges is still open.

6.3 Port registers
------------------

The hook after the tree moved the four port registers of run 16's misses
(``u_regs.accepted_q``, ``request_q``, ``cfg_ack``, ``u_tx_fifo.egr_ready``,
31 to 38 ps late at slow) to the root net of the ungated register tree. At
the fast corner ``request_q`` then arrived 45 ps after the mean after
global route, because that net lies behind 14 LVT delay buffers, which
speed up more at the fast corner than the gated branches. The committed
hook measures every corner, midway between early and late arrival as the
signoff command does, and moves a register only to the nearest net inside
the window; on run 16's placement it left every port register within 23 ps of
the mean at either corner. It has not been through a whole run.

On run 18's extracted route, 39 port registers were 30 to 36 ps late (the
23 configuration capture registers and the 16 read data registers); the
repair stage's hook, with a window of 30 ps, would move them to the root
nets of their gates' trees.

6.4 Sign-off
------------

``signoff run signoff/cdf_port.toml --record`` on run 18 (with the files
as committed in 0623813) wrote the
figures to ``runs/signoff.csv``, passed 23 checks, among them bench,
coverage (100% lines, 99.3% branches), mutants (27 of 30, 17 of 20),
gatesim, equiv, crossings, routing, DRC, LVS, power and IR (0.18% VDD,
0.21% VSS), and failed the following:

* ``slack`` (pending): hold at func/FF -9.1 ps at one endpoint, ``cfg_req``
  to ``u_regs.request_q``; in shift mode 1 (SS), 13 (TT) and 24 (FF)
  endpoints, by up to 51.4 ps, at the configuration and egress inputs.
  Run 16 had 25 to 60 shift misses up to 128 ps.
* ``clocks``: every one of the 110 core_clk port registers is now within
  41.6 ps of the mean at every corner (worst 36.4 ps, ``u_regs.addr_q[0]``
  at SS), so the check failed only on its pending row, which is removed.
* ``electrical`` (new pending row): 52 to 58 scan enable pins of elastic
  buffer entries are over the 320 ps slew limit, worst 361.5 ps at FF.

Setup slack was +10.7 ps, standard-cell area 3,860.2 um2 in the command's
count (without taps), and the routed wire length 136,850 um.

7. Run 19
=========

7.1 What was run
----------------

Run 19 rebuilt the partition from its floorplan with the scripts of
9858a26: the flow margins of 2a584d8 on the configuration, egress and
transmit data ports were taken out, the shift SDC gave those ports a hold
false path instead, and the repair after global route kept 15% slew and 10%
capacitance margins. The CTS hook of 320af06 (every corner, midway
arrivals) ran here for the first time. The stages ran at 5 threads beside
the top's runs, and gave the following figures (core_clk, ps; hold at fast
under the flow's margins).

=============  ==========  ==========================  =====================  ========
Stage          Setup WNS   Hold WNS                    Area (um2), util.      Time
=============  ==========  ==========================  =====================  ========
Clock tree     +12.2       -183.8 (5); rx -118.8 (1)   3,723.3, 64.0%         2 min
Global route   +11.7       +15.0                       3,818.6, 65.7%         6 min
Detailed       +13.0       +3.8                        3,818.6, 65.7%         84 min
route
=============  ==========  ==========================  =====================  ========

The hook moved the same four port registers as in run 18, each 37 to 41 ps
late at slow. Hold repair after the tree again stopped at the buffer limit
(8,093 endpoints short, 3,256 buffers, ``RSZ-0060``), and the repair after
global route finished the work with 920 more and met every clock with its
15 ps margin. Of the 5,077 hold buffers in the final netlist, 4,129 chain
ends are scan inputs (``SI``) and 743 data inputs: the chains are stitched by
location across the gated branches, and the flow times their links at the
functional clocks. Detailed routing went from 9,066 violations to 1,460,
1,089, 44, 8 and 0.

7.2 Sign-off
------------

``signoff run signoff/cdf_port.toml --record`` passed 23 checks. ``slack``
and ``electrical`` now passed, and failed only on their pending rows, which
are removed: the worst func hold was +3.8 ps at FF, setup +13.0 ps at SS,
and no scan enable pin was over its slew limit. The check that failed was
``constrained``::

    fail port_hold: 374 ports are timed against a clock for setup, with hold cut
    (give an asynchronous one a set_max_delay): cfg_ack, cfg_addr[0], ...

A clocked port keeps its hold check in every mode, so the shift false paths
on the functional ports are not allowed. Two other forms were tried on the
same layout with ``--only``:

* Each functional port counted from the mean of its own tree in shift (a
  reference register of the core tree for the configuration and egress
  ports). ``slack``, ``constrained`` and ``clocks`` passed, and ``sdc``
  failed, because the budgets must count from the clock's mean over all
  registers: the configuration inputs then read [63.8, 463.8] ps against it
  at SS, and the limit asks for a minimum of at most 0.
* The shift SDC of 9858a26's parent, with no exception on these ports. The
  shift hold misses were then at the transmit outputs (107 to 132 of 189, up
  to 44.2 ps at SS and 37.8 ps at FF) and at the egress and configuration
  inputs (23 to 56 endpoints, up to 18.9 ps at FF).

The shift SDC is back to the second form, and the flow covers the misses
with smaller margins than 2a584d8's: the configuration and egress inputs are
held 30 ps before the core mean and the transmit outputs 130 ps after the
transmit mean (run 20). The bench, coverage (100% lines, 99.3% branches),
mutants (90% and 85%), gatesim, equivalence, crossings, clocks, routing,
DRC, LVS, power and IR (0.21%) checks passed. The routed wire length was
134,450 um and the command's cell area 3,788.3 um2 (65.7%).

8. Run 20
=========

Run 20 rebuilt the partition from its floorplan with the flow margins for
shift of 06291b3 (configuration and egress inputs 30 ps before the core
mean, transmit outputs 130 ps after the transmit mean), at 8 threads beside
the top's global route. Its figures follow (core_clk, ps; hold at fast under
the flow's margins).

=============  ==========  ==========================  =====================  ========
Stage          Setup WNS   Hold WNS                    Area (um2), util.      Time
=============  ==========  ==========================  =====================  ========
Global route   +9.9        +1.4                        3,853.6, 66.3%         7 min
Detailed       +11.5       -5.3 (8)                    3,853.6, 66.3%         77 min
route
=============  ==========  ==========================  =====================  ========

Hold repair after the tree again stopped at the buffer limit (3,256), and
the repair after global route added 1,105. The ``signoff`` run (without
``--record``) passed 24 checks, ``constrained`` among them, and failed
three. ``record`` failed because the figures moved from run 19's row. The
other two were the following:

* ``slack``: shift output hold at the transmit outputs now passed, and
  shift hold at the configuration inputs missed at 11 (TT) and 24 (FF)
  endpoints, by up to 19.2 ps (``cfg_we`` to ``u_regs.we_q``). Functional
  hold was +3.8 ps at FF and setup +11.5 ps at SS. The flow's report shows
  why: ``u_regs.we_q`` is clocked behind ``u_regs.u_capture_gate`` at
  252.0 ps at FF, 57 ps after the register at the core mean (194.9 ps), so
  in shift, whose mean lies earlier still, its input needs about 100 ps of
  hold delay, and the repair stopped after two delay cells (70 ps) because
  the input's setup budget allows no more::

      ^ cfg_we (in)                        165.9
      ^ hold1330/Y (HB4xp67_ASAP7_75t_R)   201.7
      ^ input24/Y (BUFx4f_ASAP7_75t_R)     215.0
      ^ hold1331/Y (HB4xp67_ASAP7_75t_R)   248.6
      ^ u_regs.we_q$_DFF_P_/D              248.6

  The cure is to clock the configuration capture registers nearer the core
  mean at the fast corner, which the port register hook does not yet judge
  for early gates. It is not done.
* ``electrical``: 11 scan enable pins of elastic buffer entries at up to
  321.4 ps, 1.4 ps over the 320 ps limit at FF, despite the 15% slew margin
  of the repair after global route, which reads the global route's
  parasitics.

Shift setup, the bench, coverage (100% lines, 99.3% branches), mutants
(90% and 85%), gatesim, equivalence, crossings, clocks, routing, DRC, LVS,
power and IR (0.21%) checks passed. Routed wire length was 134,901 um and
the command's cell area 3,823.3 um2 (66.3%).

9. Run 21
=========

Run 21 is run 20 on the outline that the routed area of run 19 gives at 58%
and 1:1.5 (66.258 x 99.360 um core, ``runs/rtl_freeze.rst``), with the
scripts of eb64b84 in a build folder of its own at 4 threads. Its figures
follow (core_clk, ps; hold at fast under the flow's margins).

=============  ==========  ==========================  =====================  ========
Stage          Setup WNS   Hold WNS                    Area (um2), util.      Time
=============  ==========  ==========================  =====================  ========
Clock tree     +13.9       -177.4 (3)                  3,759.1, 57.1%         n/a
Global route   +11.2       +15.0                       3,850.6, 58.5%         n/a
Detailed       +12.2       +9.3                        3,850.6, 58.5%         123 min
route
=============  ==========  ==========================  =====================  ========

On this outline the port register hook moved 53 registers up their
branches, against 4 before. Hold repair after the tree stopped at the
buffer limit again (3,269), and 879 more went in after global route.
Detailed routing went from 9,039 violations to 1,208, 964, 33, 8, 8 and 0;
at 4 threads beside the other runs it took about two hours.

``signoff run signoff/cdf_port.toml --record`` wrote the figures of run 21
to ``runs/signoff.csv``. ``electrical`` passed and failed only on its
pending row, which is removed. ``slack`` was left with shift hold at FF at
4 configuration inputs, by up to 2.8 ps (``cfg_we`` to ``u_regs.we_q``), and
stays pending. The other results of the run are in the README's table.

10. Run 21e: delay cells on the routed database
===============================================

Run 21e tried to close run 21's shift hold misses on its routed database,
with the scripts of this record's commit: the repair stage
(``flow/common/eco.tcl``) now runs a level's own edits (``eco_edits`` in
``flow/cdf_port/eco_hooks.tcl``) even while its general repair is left out.
The edit reads the routed database with the stage's own extraction in two
sessions of their own, one with the shift SDC and one with the functional
SDC, as the signoff command reads them, and puts ``HB1xp67`` delay cells at
each endpoint that an input port reaches with less than 8 ps of shift hold
at FF, as many as its functional setup slack at SS allows with 10 ps left.
It ran at 4 threads in the partition's own build folder.

The shift query read the worst endpoint at -3.3 ps (``cfg_we`` to
``u_regs.we_q``), against -2.8 ps in the signoff command's run 21, and
listed 23 endpoints under 8 ps; their functional setup slack was 66.8 to
87.1 ps (263.2 ps at ``u_gather.word_valid_q``). The stage put 27 cells at
them (two at each of the four that missed) and routed 50 nets again. The
router's first pass over the die took 18 minutes and ended at 893
violations, 348 of them M1 spacing and 523 M2 spacing, then 877, 874, 45
and 0. The flow's final report read setup +12.0 ps and hold +7.7 ps.

``signoff run signoff/cdf_port.toml`` on run 21e then failed where run 21
had passed::

    FAIL  parasitics   0 of 3 items passed, 68 s
            fail SS: 2 of 20399 loaded nets have no or partial parasitics (unrouted or open?): rx0_clk, rx1_clk
    OPEN  slack        35 of 36 items passed, 70 s
            fail hold/shift/FF: -0.003837 ns (at least 0), cfg_wdata[8] to u_regs.wdata_q[8]$_DFF_P_/D; 7 of 11322 endpoints miss, by 0.01848 ns in all
    FAIL  lvs          6 of 7 items passed, 89 s
            fail opens: 2 of 20422 nets open: rx0_clk (port rx0_clk on M5 at 8.652 100.240 um does not reach clkbuf_0_rx0_clk/A), rx1_clk (port rx1_clk on M5 at 24.828 100.240 um does not reach clkbuf_0_rx1_clk/A)
    FAIL  routing      5 of 6 items passed, 319 s
            fail opens: 2 of 20420 signal nets open: rx0_clk (...), rx1_clk (...)

The four endpoints that had missed now pass, but seven others that had
passed by up to 8.7 ps in run 21 (``cfg_wdata[8]`` among them) miss by up
to 3.8 ps, and the router, whose passes also rip up nets that the edit did
not touch, left the two receive clock nets open at their ports without a
violation of its own. Why the first pass read M1 and M2 spacing across the
die, and why the clock nets were left open, was not found. The edit is
therefore left out (``::eco_shift_hold 0`` in the hook file), the
partition's build and views are run 21's again, and run 21's shift hold
miss stays pending. The signoff run of run 21e was not recorded in
``runs/signoff.csv``.

11. Runs 22 and 22b: hold delay at the configuration inputs
===========================================================

Run 22 rebuilt the partition from run 21's placement with the flow holding
the configuration inputs 50 ps before the core mean instead of 30 ps
(``constraints/cdf_port/func.sdc``), at 6 threads in the partition's own
build folder. The margin was derived from run 21's layout: in shift these
inputs read about 38 ps less hold than in the functional mode without a
margin, and the routed extraction read about 10 ps less than the global
route's estimate. The repair did not follow it. After global route it
stopped 16.9 ps short of its 15 ps margin at ``cfg_addr[1]`` (RSZ-0064),
with the same two ``HB4xp67`` cells in each path as in run 21, and
``signoff`` read shift hold at FF 3.1 ps short at ``cfg_we`` and 6 other
configuration inputs. The routed setup slack of those paths at SS was 78 to
87 ps, so the repair's own setup estimate, 45 to 56 ps at global route,
held it back.

Run 22b adds a step of the partition's own to the global route stage
(``flow/cdf_port/global_route_hooks.tcl``), after its repair and before the
incremental route. Every capture register that a configuration input
reaches with less than the hold margin gets ``HB1xp67`` cells at its D pin
(about 13 ps each at FF and 27 ps at SS from the library's tables), as many
as cover the shortfall and as the estimated setup slack allows with 10 ps
left. It put 17 cells at 17 registers, one each, and left
``u_regs.wdata_q[14]``, with 35.7 ps of estimated setup, without one. The
rest of run 22b is run 22 from its tree database on.

The figures of both runs follow (core_clk, ps; hold at fast under the
flow's margins, which hold the configuration inputs 50 ps early).

=============  ============  ==========  ==========  =====================  ========
Run            Stage         Setup WNS   Hold WNS    Area (um2), util.      Time
=============  ============  ==========  ==========  =====================  ========
22             Clock tree    +13.9       -177.4      3,768.0, 57.2%         n/a
22             Global route  +11.5       -1.9 (3)    n/a                    7 min
22             Detailed      +15.6       -11.1 (23)  3,851.1, 58.5%         68 min
               route
22b            Global route  +2.9        +6.2        n/a                    7 min
22b            Detailed      +15.0       -4.1 (8)    3,852.1, 58.5%         56 min
               route
=============  ============  ==========  ==========  =====================  ========

Detailed routing went from 8,848 violations to 1,191, 894, 44, 8, 7, 7 and
0 in run 22, and from 9,021 to 1,234, 810, 44 and 0 in run 22b.

``signoff run signoff/cdf_port.toml`` on run 22 passed 25 checks and left
``slack`` open, 3.1 ps short in shift hold at FF at ``cfg_we``, with 7
endpoints missing. On run 22b the first ``--record`` run found every
timing item met and failed ``slack`` only because its pending row was no
longer needed. With the row removed, ``signoff run signoff/cdf_port.toml
--record`` ended::

    PASS  slack        36 of 36 items passed, 99 s
    ...
    SIGNOFF PASS cdf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its worst slacks were setup +15.0 ps at SS and hold +9.6 ps at FF in the
functional mode, and shift hold +4.3 ps at FF (``cfg_wdata[5]`` to
``u_regs.wdata_q[5]``). That last margin is below the 4 to 6 ps by which
flat timing at the top has read hold inside a block worse, so the flat
timing of the routed top must confirm it. ``runs/signoff.csv`` holds the
figures of this run.


12. Rebuild from an empty build folder
======================================

The partition was built again from its RTL in an empty build folder,
with ``make port-final port-views
THREADS=8`` on the scripts of 9f58e63, and the sign-off run was repeated
(``signoff run signoff/cdf_port.toml -j 2``). The build took 68 minutes:
synthesis 25 s, floorplan 9 s, placement 19 s, clock tree 2 minutes, global
route with its repair 5 minutes, detailed route 52 minutes, then fill, GDS
and the three views.

Every figure that was compared came out as in run 22b, which ran from run
21's placement at 6 threads: tree setup +13.9 ps and hold -177.4 ps
(flow's margins), 3,768.0 um2; global route +2.9 ps and +6.2 ps; detailed
route from 9,021 violations to 1,234, 810, 44 and 0; final +15.0 ps and
-4.1 ps over 8 endpoints (flow's margins), 3,852.1 um2. The sign-off run
took 63 minutes at 2 cores and ended::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cdf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup +15.0 ps, hold +4.3 ps (shift, FF) and 1.3159e+05 um of wire,
the figures that ``runs/signoff.csv`` holds. ``record`` now counts as a
passed check, since the file holds run 22b's row. The top runs of section
13 of ``runs/top_route.rst`` take this build's views.
