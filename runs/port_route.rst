.. ============================================================================
.. port_route.rst  Partition clock tree, routing and sign-off runs
.. ============================================================================

=====================================================
Run record: partition clock tree, routing and GDS
=====================================================

1. What was run
===============

``cdf_port`` was taken from the committed placement (``make port-place``, 4
threads, 15,167 instances after placement) through ``make port-cts``,
``port-grt``, ``port-route``, ``port-final`` and ``port-views``. Every stage
after placement times the slow (WC) and fast (BC) libraries together, with 5%
derates, the SDC's uncertainty and propagated clocks once the tree is built.
Setup is read at slow and hold at fast. Clock wires are estimated on M5 until
routing. Four clock tree settings were tried on the placed database beside
the first one, each through the tree and the propagated report only.

2. Clock tree settings
======================

The first tree used RVT buffers up to BUFx12 with the tree builder's default
balancing. The builder took the 13 clock gates on core_clk as macro sinks, in
a tree apart from its 74 free registers, and inserted 58 delay buffers, four
of them in series ahead of ``u_receive_gate``. The worst setup path was the
``egr_valid`` input into the enable of ``u_gather_gate``, whose clock pin is
reached about 120 ps after the partition pin while the port budget counts
from the registers' mean arrival of about 520 ps::

    Startpoint: egr_valid (input port clocked by core_clk)
    Endpoint: u_gather_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
                          400.0  917.5 v input external delay
                          -50.2  877.4   library setup time
                                -194.1   slack (VIOLATED)

Hold repair of that tree with a 15 ps margin stopped on its buffer limit::

    [INFO RSZ-0032] Inserted 3244 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The trials on the placed database are compared in the following table, with
arrivals, skew and setup at slow and hold at fast, before timing repair (ps).

=========================================  ================  ======  ===========  ========
Tree                                       core_clk arrival  Skew    Setup WNS    Hold WNS
=========================================  ================  ======  ===========  ========
RVT buffers, default balancing             417 to 556        139     -194.1       -62.9
RVT buffers, ``-no_insertion_delay``       107 to 432        326     -64.8        -127.6
RVT buffers, ``-balance_levels``           417 to 556        139     -194.1       -62.9
LVT buffers, default balancing             344 to 459        114     -127.3       -63.5
=========================================  ================  ======  ===========  ========

A fifth trial, with ``-sink_clustering_size 30``,
``-sink_clustering_max_diameter 60`` and ``-delay_buffer_derate 0.5``, gave
the same figures as the first tree, so those options were not followed up.
Without the delay buffers the gated branches stood up to 326 ps apart, which
would have cost far more hold repair than it saved in setup. LVT buffers were
kept, and the hold margin was set to 8 ps, which leaves room for the 4 to 6
ps by which flat timing at the top can read a block worse than its own run.
Hold repair then inserted 1,868 buffers, and the tree stage ended with hold
met at fast (+5.0 ps) and one setup miss, the same gate enable at -86.3 ps.

3. Global route
===============

Global routing of the tree database on M2 to M6 (clock nets on M4 to M6,
a layer adjustment of 0.25) had no overflow at the first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total           738709        215820           29.22%             0 /  0 /  0

Repair on global-route parasitics added 2 buffers for one slew miss and 267
hold buffers, and check_antennas found no violation (the ASAP7 technology LEF
has no antenna rules). The only setup miss was the same gate enable, at
-98.1 ps. Detailed routing was started from this database.

4. Detailed route
=================

Detailed routing of the global-route database (4 threads, on a machine whose
load stood at 13 to 15) took over two hours. Its passes are listed in the
following table.

=========  ==========  =============
Iteration  Violations  Elapsed (min)
=========  ==========  =============
0          9,291       31
1          1,480       43
2          1,032       34
3          32          20
4          29          2
5          16          1
=========  ==========  =============

After the first pass the violations were mostly M3 spacing, M2 end-of-line
keep-out and re-checks on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    Metal Spacing       89     28      0    267      0     50      0     24      0
    eolKeepOut           0    177      0     57      0     70      0     18      0

The router was stopped during its sixth
pass, so fill, the final database, the GDS, the views and the sign-off run
were not made. Detailed routing was then started again from the same
global-route database at 6 threads; its result is not part of this record.

5. Results
==========

The figures of each stage are given in the following table. Setup is at slow
and hold at fast, in ps. Area is the standard-cell area with taps, and
utilization is that area over the core.

===============  ============  ======  ========  ========  ===  ==========  ===========
Stage            core_clk WNS  TNS     Hold WNS  Overflow  DRC  Area (um2)  Utilization
===============  ============  ======  ========  ========  ===  ==========  ===========
Tree, repaired   -86.3         -86.3   +5.0      n/a       n/a  3,404.1     58.5%
Global route     -98.1         -98.1   +7.6      0         n/a  3,423.9     58.9%
===============  ============  ======  ========  ========  ===  ==========  ===========

The receive and transmit clocks meet setup by more than 250 ps at every
stage. Clock arrivals at the registers after global routing are given in the
following table (ps, from report_clock_latency, rising edges). Skew here is
the latest arrival less the earliest.

=========  ==============  =========  ==============  =========
Clock      Slow arrival    Slow skew  Fast arrival    Fast skew
=========  ==============  =========  ==============  =========
core_clk   352 to 465      114        192 to 275      82
rx0_clk    270 to 340      70         148 to 186      38
rx1_clk    272 to 346      74         150 to 189      39
tx_clk     131 to 157      27         73 to 90        17
=========  ==============  =========  ==============  =========

Against the partition's share of the clock budget (core_clk 240 ps from the
pin with 50 ps of skew, receive and transmit 250 ps and 50 ps), core_clk
misses at both corners and the receive clocks miss at slow. Most core_clk
registers stand behind one clock gate and many behind two (for example
``u_receive_gate`` and then ``u_head_gate``), each an ICGx1 of about 70 ps at
slow followed by two levels of tree buffers.

6. Open items
=============

The one setup miss is an RTL structure. ``gather_enable`` in the partition's
top module takes ``egr_valid`` straight from its port into the enable of
``u_gather_gate``, a gate at the root of the core_clk tree whose clock pin is
reached about 100 ps after the partition pin. The input budget counts 400 ps
from the registers' mean arrival of about 420 ps (slow, LVT tree), and the
port buffer, three gates and the gate's 50 ps setup time then take the path
86 to 98 ps past the edge. No tree setting that was tried moved the mean
arrival far enough.
