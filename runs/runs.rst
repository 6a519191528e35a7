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
=====  ============  ==========  ===========  ========  ===========  =======  ========  ===  ===========  ====================================

Run 2 used the top RTL as it stood before its first commit (08b51df).
