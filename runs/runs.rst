.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

=============
Table of runs
=============

Every flow run that decided something is listed in the following table, with
the stage it reached and its figures at that stage. Timing is at the slow
corner (WC libraries) with 5% derates and the SDC's uncertainty, in ps, for
core_clk. Before clock tree synthesis the clocks are ideal, so hold is a
figure of ideal clocks. Overflow and DRC counts wait for global and detailed
routing. Area is the standard-cell area after the stage, without macros.

=====  ============  ==========  ===========  ========  ===========  =======  ========  ===  ===========  ====================================
Run    Level         Commit      Stage        WNS       TNS          Hold     Overflow  DRC  Area (um2)   Record
=====  ============  ==========  ===========  ========  ===========  =======  ========  ===  ===========  ====================================
1      cdf_port      4081cb8     Placement    -71.9     -915.6       +19.4    n/a       n/a  2,076        first_placement.rst
2      cdf_top       4081cb8+    Placement    -722.8    -679,045     +37.6    n/a       n/a  17,432       first_placement.rst
3      cdf_port      cba2e7e     Placement    +62.6     0            +16.1    n/a       n/a  3,011        partition_timing.rst
4      cdf_top       6327866     Placement    -191.8    -28,066      +14.1    n/a       n/a  17,743       top_timing.rst
5      cdf_top       ccd5a6a     Placement    -54.9     -499.1       +14.1    n/a       n/a  18,139       top_timing.rst
6      cdf_top       ccd5a6a     Placement    +9.6      0            +14.1    n/a       n/a  n/a          top_timing.rst
                                 and repair
7      cdf_port      cba2e7e+    Clock tree,  -194.1    -1,149.9     -62.9    n/a       n/a  3,266        port_route.rst
                                 RVT trial
8      cdf_port      cba2e7e+    Clock tree   -86.3     -86.3        +5.0     n/a       n/a  3,404        port_route.rst
9      cdf_port      cba2e7e+    Global       -98.1     -98.1        +7.6     0         n/a  3,424        port_route.rst
                                 route
10     cdf_port      cba2e7e+    Detailed     n/a       n/a          n/a      0         16   n/a          port_route.rst
                                 route,
                                 stopped
11     cdf_top       6327866+    Clock tree   -48.0     -1,280       -204.4   n/a       n/a  17,810       top_route.rst
12     cdf_top       6327866+    Clock tree,  -501.0    -89,177      -94.4    n/a       n/a  16,250       top_route.rst
                                 stopped
13     cdf_top       ccd5a6a+    Clock tree,  -65.1     -3,620       -203.7   n/a       n/a  16,550       top_route.rst
                                 RSZ-0060
=====  ============  ==========  ===========  ========  ===========  =======  ========  ===  ===========  ====================================

Run 2 used the top RTL as it stood before its first commit (08b51df). From the
clock tree on, setup is read at the slow corner and hold at the fast one, both
with propagated clocks. In runs 7 to 13 a commit marked + had its RTL as named
and the clock tree and routing scripts as they were later committed with this
table's rows. Run 10 was stopped by the end of its working session after its
fifth pass, with 16 violations left.
