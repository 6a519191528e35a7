.. ============================================================================
.. partition_timing.rst  Partition placed timing closed at EB_DEPTH 24
.. ============================================================================

=================================================
Run record: partition placed timing, EB_DEPTH 24
=================================================

1. What was run
===============

``cdf_port`` was synthesized, floorplanned, scan-swapped and placed with
``make port-place`` (6 threads) three times: on the committed RTL at
``EB_DEPTH`` 16, after the depth change with registered ``cfg_`` inputs, and
on commit cba2e7e. Timing is at the slow corner with ideal clocks, placement
parasitics, scan flops, clock gates, 5% derates and uncertainty.

2. Results
==========

The three runs are compared in the following table (ps).

=======================================  ======  ==========================  =====  =====  =====  =====
Run                                      Cells   core_clk WNS / TNS (fail)   rx0    rx1    tx     Hold
=======================================  ======  ==========================  =====  =====  =====  =====
Committed RTL, depth 16                  11,446  -108.6 / -1409.1 (16)       316.2  369.4  272.0  25.2
Depth 24, cfg registered                 13,915  -32.3 / -420.8 (22)         312.5  305.9  309.6  48.6
cba2e7e                                  13,354  +62.6 / 0 (0)               219.6  219.7  223.9  16.1
=======================================  ======  ==========================  =====  =====  =====  =====

The last run has 14,865 placed instances with 1,040 taps, 5,680 flip-flops
(5,623 of them scan flip-flops) and 76 clock gates, a core of 62.262 x 93.420
um and a utilization of 51.8%. Shift mode with ideal clocks gives setup +748 ps
and hold +15.9 ps.

3. Diagnosis and fixes
======================

Global placement was called with ``-skip_io``, so the placer ignored the
placed pins and left the core-side logic and its port buffers about 75 um
from the inner-edge pins. Without it the same netlist went from -32 to +5 ps.
The remaining margin came from the RTL: the gather input register loads on
every edge (it is read only behind its valid bit), the elastic buffer head
register has its own clock gate instead of a 73-bit load enable, and unpack
selects its word one-hot a cycle ahead. The worst remaining paths are the
``ing_valid`` and ``ing_kind`` outputs (+62.6 and +70.2 ps against the 256.7 ps
that the partition keeps of the path to the top).

The lower receive and transmit slacks come from the 800 ps bounds on the
reset crossings out of the core reset synchronizer; they are bounds of the
constraints, not functional paths.
