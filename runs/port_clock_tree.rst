.. ============================================================================
.. port_clock_tree.rst  Partition core clock tree balanced below the gates
.. ============================================================================

=====================================================
Run record: partition core clock tree below the gates
=====================================================

1. Cause
========

The routed partition of run 22b reached its core_clk registers at a mean of
364.2 ps at the slow corner, against the partition's share of 240 ps
(section 11.3 of the specification), and its idle power was 44.6% of full
load, with the clock taking 0.683 of the 1.220 mW in idle.

The tree builder gives the 13 gates at the root a tree of their own and
then balances every branch to the latest one::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 13 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 74 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 50 delay buffers

The latest branch is the transmit FIFO, whose 1,024 row registers stand
behind two gates in series (``u_gather_gate``, then one row gate of
``u_tx_fifo``). Each gate drives a tree of its own, and the gates' trees add
a leaf level each, so the path holds eleven cells. The following table lists
that path on the tree of run 22b (slow corner, placement parasitics, output
arrival).

=============================================  ===================  ============
Cell                                           Master               Arrival (ps)
=============================================  ===================  ============
``clkbuf_0_core_clk``                          BUFx12_ASAP7_75t_L   57.8
``clkbuf_1_1__f_core_clk``                     BUFx12_ASAP7_75t_L   85.4
``clkbuf_leaf_0_core_clk``                     BUFx8_ASAP7_75t_L    116.7
``u_gather_gate.u_icg``                        ICGx1_ASAP7_75t_R    176.6
``clkbuf_0_gather_clk``                        BUFx12_ASAP7_75t_L   220.2
``clkbuf_1_1__f_gather_clk``                   BUFx12_ASAP7_75t_L   246.2
``clkbuf_leaf_0_gather_clk``                   BUFx8_ASAP7_75t_L    276.9
``u_tx_fifo.g_row[2].u_gate.u_icg``            ICGx1_ASAP7_75t_R    310.1
``clkbuf_0_u_tx_fifo.g_row[2].row_clk``        BUFx12_ASAP7_75t_L   349.2
``clkbuf_3_*_0_u_tx_fifo.g_row[2].row_clk``    BUFx12_ASAP7_75t_L   about 380
``clkbuf_4_*__f_u_tx_fifo.g_row[2].row_clk``   BUFx12_ASAP7_75t_L   about 408
=============================================  ===================  ============

Every other branch was delayed to match it where it joins the tree, and so
ahead of its gate. Of the 50 delay buffers (all BUFx12), 42 ran free in
idle: 13 ahead of the 74 ungated registers, and 29 ahead of the gates of
the register port and the receive side (nine, for example, between
``clkbuf_0_core_clk`` and ``u_regs.u_capture_gate``). Together with the
trunk, 55 BUFx12 and 3 BUFx8 were free-running.

2. Changes
==========

The clock tree stage now works as follows (``flow/cdf_port/cts_hooks.tcl``
and ``backend.mk``):

* The 26 core_clk gates are swapped from ICGx1_ASAP7_75t_R to
  ICGx2_ASAP7_75t_L before the tree is built. On its own this took the
  latest register from 334.5 to 307.9 ps (slow, before balancing), while
  ICGx4 gave 312.2 ps.
* The builder runs with ``-no_insertion_delay``, which removes both its gate
  trees and its delay buffers, so each gate is a sink of the register tree.
* After the tree, below each gate from the deepest up and then below each
  root, every branch that arrives early gets a chain of BUFx2 cells (about
  19 ps each at slow). The chain of a gate's branch stands between the gate
  and its whole load, so that it stops with the gate. Only the ungated
  registers of a root are delayed ahead of them.
* Without the builder's gate trees, the receive write gates hung on a leaf,
  and rx0_clk reached its latest register at 368.4 ps at slow, against
  301.7 ps before. Each write gate now moves to its root buffer's net, and the
  receive trees are balanced like the core tree.
* The port register step is unchanged. It found every core_clk port register
  within 25 ps of the mean and moved none.

The global route stage of the first run stopped with signal 11 in
``sta::Path::vertex``: its configuration hold step read the next path of a
list that its own delay cell had left stale. It now lists the endpoints
first (``flow/cdf_port/global_route_hooks.tcl``).

3. Results
==========

Run 33 rebuilt the partition from run 22b's placement with the scripts of
13a5dad, at 3 threads. The clock figures are the mean of the early and late
rising arrival at each register clock pin, as the port budgets take it, with
placement parasitics at the tree, the global route's parasitics there, and
the final SPEF after routing. The following table compares it with run 22b
(setup at slow, hold at fast under the flow's margins, ps).

==============================  =============  =============
Figure                          Run 22b        Run 33
==============================  =============  =============
Tree: core_clk mean, slow       385.4          277.9
Tree: spread, slow              56.8           28.7
Tree: core_clk mean, fast       213.9          159.8
Tree: spread, fast              47.3           20.4
Tree: setup WNS                 +13.9          +11.5
Tree: hold WNS                  -177.4 (26)    -109.0 (1)
Global route: core_clk mean,    396.5          288.8
slow
Global route: spread, slow      57.2           34.1
Global route: mean, fast        220.2          166.6
Global route: spread, fast      47.4           24.7
Global route: setup WNS         +2.9           +22.9
Global route: hold WNS          +6.2           +15.0
rx0_clk mean, global route,     303.1          291.8
slow
rx1_clk mean, global route,     306.8          277.4
slow
Free-running core_clk buffers   55 BUFx12,     9 BUFx12,
                                3 BUFx8        6 BUFx8, 48 BUFx2
Instances after global route    21,740         21,574
Area after global route (um2)   3,852.1        3,827.0
==============================  =============  =============

The power was read by ``scripts/power/power.py`` on the bench's idle and
workload runs at the typical corner, with placement parasitics, as for the
earlier routed runs. It is listed in the following table for run 22b's final
database and for run 33's tree and global route databases (mW). Routing and
the final stage add only fill to the global route's cells, since the repair
on the routed database is left out (``ECO_REPAIR = 0``).

===============  ============  ============  ===================
Figure           Run 22b       Run 33 tree   Run 33 global route
===============  ============  ============  ===================
Clock, idle      0.683         0.406         0.406
Clock, full      1.240         0.921         0.921
Total, idle      1.220         0.934         0.935
Total, full      2.733         2.403         2.407
Idle / full      44.6%         38.9%         38.9%
===============  ============  ============  ===================

The clock group is OpenSTA's. In idle the clock cells that the script
counts under ``u_regs`` fell from 0.374 to 0.104 mW, and the core domain as a
whole from 0.640 to 0.374 mW.

4. Detailed route
=================

The detailed route ran at 3 threads beside other jobs. Its first pass took
50 minutes and ended at 8,170 violations (run 22b: 9,021). Its resident
memory then reached 8.36 GB in the second pass, at 20%, and the route was
stopped there to stay within the memory available to it. At 8 threads run
22b's route had taken 52 minutes and peaked at 10.8 GB, so the route needs
a larger share of the machine. A second attempt from the same global route
database, at 4 threads beside the top's sign-off run, ended its first pass
at 8,170 violations again and was stopped in its second pass (8.3 GB), 50
minutes in, because it could not reach the views in the time left. The final stage, the views and the
partition's ``signoff`` run were therefore not reached, and the table in
section 3 ends at global route.

On the global route's parasitics at the slow corner, no core_clk clock pin
has a slew above 60 ps, where run 22b had the inputs of
``clkbuf_0_gather_clk`` (88.2 ps) and
``clkbuf_0_g_lane[0].u_buffer.read_gated_clk`` (117.1 ps), both driven by
an ICGx1. The root buffer of rx0_clk now also drives the write gate, and
four of its level-3 buffers have 60.8 to 62.1 ps at their inputs at slow.
The limit of 60 ps is checked at the typical corner, where these slews are
lower, but the routed layout has not been measured.

5. Still open
=============

The idle limit of 15% is still missed. With every core cell of the
partition stopped the ratio would be about 24% (run record of the power on
the placed netlists, section 3), so the rest lies in the receive and
transmit lanes, which run in idle. The mean of 288.8 ps at global route is
still above the 240 ps share: the transmit FIFO rows set it, behind two
gates and eight buffer levels. The partition's core_clk arrival is now about
110 ps earlier, so the top's tree, which was balanced to 364 ps
(``PORT_CORE_CLOCK_LATENCY``), must be built again on the new views.

The balancing step reads every register's arrival twice for each gate that
has more than one branch, and took about 18 of the tree stage's 24 minutes.
The gate swap to ICGx2_ASAP7_75t_L is made on the database and not in
synthesis, and the ``equiv`` check has not yet seen it.
