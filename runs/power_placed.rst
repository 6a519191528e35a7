.. ============================================================================
.. power_placed.rst  Idle and full-load power on the placed netlists
.. ============================================================================

=====================================================
Run record: idle and full-load power, placed netlists
=====================================================

1. What was run
===============

``scripts/power/power.py`` simulated the bench's ``idle`` and ``workload`` runs
of commit a0b91e9 on gate-level netlists in Verilator, traced the switching
activity in the window that each run prints, and read it into OpenSTA at the
typical corner. The partition figure is ``u_port0`` of eight placed partition
netlists (``build/p2/flow/cdf_port/3_place.odb`` of commit cba2e7e). The top
figure is the top's own cells of the placed top of ``runs/first_placement.rst``,
which is older than the top RTL now committed. Every pin was annotated. The
figures are estimates: placement parasitics, no clock tree, and RAM macros
left out, since the requirement counts standard cells.

2. Results
==========

The figures are listed in the following table (mW, standard cells).

=========================  =====  =========  =====  ==========
Level                      Idle   Full load  Ratio  Limit 15%
=========================  =====  =========  =====  ==========
``cdf_port`` (u_port0)     0.478  1.503      31.8%  Missed
``cdf_top`` own cells      0.887  17.956     4.9%   Met
Eight partitions and top   4.711  29.980     15.7%  Missed
=========================  =====  =========  =====  ==========

The last row is a sum that takes ports 1 to 7 as port 0.

3. Diagnosis
============

In the partition the lanes run alike in both runs. The transmit scramblers
and their 130 output flip-flops at 312.5 MHz take 0.218 mW, and the receive
lanes about 0.08 mW. The free-running core-side synchronizers take about
0.1 mW. The elastic buffer entries draw 0.0096 mW in idle, so their gating
works. With every core cell of the partition stopped, its ratio would still be
about 23.8%, because its full load is only 1.5 mW. The partition ratio can
therefore not reach 15% by gating alone. The top's idle is dominated by 1,056
BUFx4f input buffers on the receive data ports (0.325 mW), which only pass
the lanes to the partitions, and by the 27 scan clock muxes (0.265 mW).

4. What follows
===============

Three changes are proposed and not yet made: the top's receive data ports
without their own input buffers (about 0.33 mW), the partition's core-side
synchronizers on one branch gate opened one cycle in four (about 0.07 mW a
partition), and non-critical SLVT cells of the top swapped to LVT. The
figures are to be repeated after the clock tree, which adds the trunk and the
link trees that run in idle.
