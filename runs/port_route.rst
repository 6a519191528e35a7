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
routing. Three clock tree settings were tried on the placed database before
the first full stage.

2. Clock tree settings
======================

The first tree used RVT buffers up to BUFx12 with the tree builder's default
balancing. The builder put every clock gate on a separate sink tree and
inserted 58 delay buffers to balance it against the free registers, which
gave the slow core_clk arrivals below. The worst setup path was the
``egr_valid`` input into the enable of ``u_gather_gate``, whose clock pin is
reached about 100 ps after the partition pin while the port budget counts
from the registers' mean arrival of about 420 ps::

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

=========================================  ===============  ======  ===========  ========
Tree                                       core_clk arrival  Skew    Setup WNS    Hold WNS
=========================================  ===============  ======  ===========  ========
RVT buffers, default balancing             417 to 556        139     -194.1       -62.9
RVT buffers, ``-no_insertion_delay``       107 to 432        326     -64.8        -127.6
RVT buffers, ``-balance_levels``           417 to 556        139     -194.1       -62.9
LVT buffers, default balancing             344 to 459        114     -127.3       -63.5
=========================================  ===============  ======  ===========  ========

Without the delay buffers the gated branches stood up to 326 ps apart, which
would have cost far more hold repair than it saved in setup. LVT buffers were
kept, and the hold margin was set to 8 ps, which covers the 4 to 6 ps by which
flat timing at the top reads a block worse than its own run. Hold repair then
inserted 1,868 buffers and met hold at both corners.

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
