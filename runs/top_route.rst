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

=======================  =========  ======  ======  ======
Gates above the register Registers  Min     Mean    Max
=======================  =========  ======  ======  ======
None                     342        350     386     504
One                      9,845      474     ~580    751
Two                      12,312     596     ~700    860
=======================  =========  ======  ======  ======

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
levelled. The walk now counts every buffer on a clock net.

The reg_clk tree reaches its 95 registers at 140 to 147 ps (slow) and 73 to
78 ps (fast). Each receive and transmit clock has one sink, the partition
pin, reached at 291 to 325 ps (receive) and 367 to 373 ps (transmit) at
slow, 144 to 189 ps at fast. Most of that is the clock mux (``AO22x2``)
driving the placed view's pin capacitance of 62.5 fF (receive) and 79.3 fF
(transmit), which stands for the partition's unbuffered clock net and
falls once the views are routed.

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
register at 365 ps to a sequencer job register at 607 ps (fast), which the
walk fix above addresses. Every receive data input misses hold at the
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
so every branch gate enable has one period less about 400 ps.

The clock tree stage took 57 minutes: 15 for the balancing, about 10 for
reading the SDC with the tree built, and the rest for repair. The SDC read
is slow because ``at_mean_arrival`` walks every register clock pin once for
each of its 70 calls.

3. Routing
==========

3.1 Pin access at the partitions
--------------------------------

Global routing of the second run could not start, because pin access finds
no access point for the first signal pin of the partition's abstract::

    [ERROR DRT-0073] No access point for u_port0/cfg_ack (cdf_port).
    [ERROR DRT-0073] No access point for u_port1/cfg_ack (cdf_port).

The abstract is written with ``-bloat_occupied_layers``, one obstruction
over the whole block on M1 to M6. Neither the supply grid nor the RAMs are
the cause: pin access failed the same with every special wire removed and
with the RAMs removed. With the pins of the abstract reordered so that
``cfg_addr[0]`` came first, ``cfg_addr[0]`` failed instead. An abstract of
the same placed partition written without the option passed pin access for
every pin. The third run uses such an abstract (``build/pdb/port_views_2``),
with the placed top database rebuilt from its DEF against it, and the
change of the view writer is noted for the common scripts.

4. Not run or not met
=====================
