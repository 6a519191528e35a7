.. ============================================================================
.. first_placement.rst  First synthesis and placement of both levels
.. ============================================================================

=========================================
Run record: first synthesis and placement
=========================================

1. What was run
===============

Both levels were synthesized in ORFS and taken through the project's own
floorplan, scan swap and stitch, and placement stages (``make port-place
top-place``, 8 threads), on the RTL of commit 4081cb8 for the partition and on
the top RTL as it then stood, before it was first committed. Timing is at the
slow corner (WC libraries) with ideal clocks, placement parasitics, 5%
derates and the SDC's uncertainty, after ``repair_design`` and without
``repair_timing``. The partition used ``EB_DEPTH`` 16.

2. Results
==========

The figures of the run are listed in the following table (times in ps).

=========================  ====================  ====================
Figure                     ``cdf_port``          ``cdf_top`` own logic
=========================  ====================  ====================
Cells after synthesis      11,577                85,739
Area after synthesis       2,076 um2             17,432 um2
Flip-flops                 4,442                 21,792
Core outline               56.268 x 84.510 um    die 270.324 x 286.740 um
Placed utilization         51.9%                 46.8% of the free area
core_clk WNS / TNS         -71.9 / -915.6        -722.8 / -679,045
Other clocks, worst        +279                  +424
Hold WNS, ideal clocks     +19.4                 +37.6
=========================  ====================  ====================

3. Diagnosis
============

The partition's worst path ran from ``cfg_we`` and ``cfg_addr``, with their
400 ps input budget, through the register read multiplexer::

    cfg_we (input) -> u_regs read multiplexer -> u_regs.read_data_q   -72 ps

The top's worst paths, taken edge by edge along the path from the partition
output to the merge write, are listed in the following table.

=====  ==========================================  ============
Edge   Path                                        Slack (ps)
=====  ==========================================  ============
1      Partition output to ingress capture         +884
2      Lookup to table RAM address                 +305
3      Table RAM to source queue request           -278
4      Allocation loop, request to request         -363
5      Source queue to crossbar register           +42
6      Crossbar to tower repeater                  +187
7      Into the merge RAM write                    -723
=====  ==========================================  ============

At edge 7 one write-mask signal drives 32 ``wmask_in`` pins, and
``repair_design`` built a chain of about 30 buffers along the RAM's pin edge.
The allocation loop crossed the die between source queues: about 300 ps of
its 1134 ps were wire repeaters.

4. What followed
================

The partition registers its ``cfg_`` inputs before decoding, and
``EB_DEPTH`` moves to 24, the depth nearest to the planned 22,000 cells. The
top's own logic is 4.8 times its estimate of 18,000 cells and 1.6 times the
54,000 that the sign-off size rule allows a synthesized netlist; the
descriptor queues (4,864 bits over eight towers) and 72 counters were not in
the estimate. The merge RAM's mask is to be driven from registers by bit, and
the allocation loop is to be kept inside the switch strip.
