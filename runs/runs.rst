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

=====  ============  ==========  ===========  ========  ===========  =======  ========  =====  ===========  ====================================
Run    Level         Commit      Stage        WNS       TNS          Hold     Overflow  DRC    Area (um2)   Record
=====  ============  ==========  ===========  ========  ===========  =======  ========  =====  ===========  ====================================
1      cdf_port      4081cb8     Placement    -71.9     -915.6       +19.4    n/a       n/a    2,076        first_placement.rst
2      cdf_top       4081cb8+    Placement    -722.8    -679,045     +37.6    n/a       n/a    17,432       first_placement.rst
3      cdf_port      cba2e7e     Placement    +62.6     0            +16.1    n/a       n/a    3,011        partition_timing.rst
4      cdf_top       6327866     Placement    -191.8    -28,066      +14.1    n/a       n/a    17,743       top_timing.rst
5      cdf_top       ccd5a6a     Placement    -54.9     -499.1       +14.1    n/a       n/a    18,139       top_timing.rst
6      cdf_top       ccd5a6a     Placement    +9.6      0            +14.1    n/a       n/a    n/a          top_timing.rst
                                 and repair
7      cdf_port      cba2e7e+    Clock tree,  -194.1    -1,149.9     -62.9    n/a       n/a    3,266        port_route.rst
                                 RVT trial
8      cdf_port      cba2e7e+    Clock tree   -86.3     -86.3        +5.0     n/a       n/a    3,404        port_route.rst
9      cdf_port      cba2e7e+    Global       -98.1     -98.1        +7.6     0         n/a    3,424        port_route.rst
                                 route
10     cdf_port      cba2e7e+    Detailed     n/a       n/a          n/a      0         16     n/a          port_route.rst
                                 route,
                                 stopped
11     cdf_top       6327866+    Clock tree   -48.0     -1,280       -204.4   n/a       n/a    17,810       top_route.rst
12     cdf_top       6327866+    Clock tree,  -501.0    -89,177      -94.4    n/a       n/a    16,250       top_route.rst
                                 stopped
13     cdf_top       ccd5a6a+    Clock tree,  -65.1     -3,620       -203.7   n/a       n/a    16,550       top_route.rst
                                 RSZ-0060
14     cdf_port      d8b7836     Final, GDS   -1.0      -1.0         +1.1     0         0      3,539        port_signoff.rst
15     cdf_top       d8b7836     Global       -24.5     -258         -37.2    88,020    n/a    18,441       top_route.rst
                                 route,
                                 stopped
16     cdf_port      d8b7836+    Final, GDS   +8.3      0            -7.4     0         0      3,611        port_signoff.rst
17     cdf_top       2a584d8     Global       -108.8    -6,264       -57.4    13,187    n/a    18,402       top_route.rst
                                 route,
                                 stopped
18     cdf_port      2a584d8+    Final, GDS   +10.7     0            -87.0    0         0      3,890        port_signoff.rst
18a    cdf_top       320af06     Global       -108.8    -6,265       -57.4    60        n/a    18,402       top_route.rst
                                 route,
                                 GRT-0116
18b    cdf_top       0623813     Global       n/a       n/a          n/a      0         n/a    n/a          top_route.rst
                                 route,
                                 routing
                                 only
19     cdf_port      9858a26     Final, GDS   +13.0     0            +3.8     0         0      3,819        port_signoff.rst
19     cdf_top       06291b3     Global       -327.5    -42,429      n/a      0         n/a    n/a          top_route.rst
                                 route,
                                 repair
20     cdf_port      06291b3     Final, GDS   +11.5     0            -5.3     0         0      3,854        port_signoff.rst
21     cdf_port      eb64b84     Final, GDS   +12.2     0            +9.3     0         0      3,851        port_signoff.rst
21e    cdf_port      8693413     Repair on    +12.0     0            +7.7     0         0      3,852        port_signoff.rst
                                 the routed
                                 database
21     cdf_top       8693413+    Clock tree   -14.5     -126.6       -61.1    n/a       n/a    18,054       top_route.rst
22     cdf_top       011c738     Global       -546.9    -48,020      -230.4   0         n/a    18,194       top_route.rst
                                 route
22     cdf_port      9c2967e     Final, GDS   +15.6     0            -11.1    0         0      3,851        port_signoff.rst
22b    cdf_port      9c2967e     Final, GDS   +15.0     0            -4.1     0         0      3,852        port_signoff.rst
24     cdf_top       35c1275     Global       -543.8    -112,671     -298.4   0         n/a    16,972       top_route.rst
                                 route
25     cdf_top       053e41c     Clock tree   -5.9      -11.2        -69.9    n/a       n/a    16,946       top_route.rst
26     cdf_top       053e41c+    Global       -60.7     -1,010       -31.0    0         n/a    16,752       top_route.rst
                                 route
26     cdf_top       66f2552     Detailed     n/a       n/a          n/a      0         29     16,752       top_route.rst
                                 route,
                                 stopped
27     cdf_top       e0987c2     Clock tree   +0.2      0            -29.7    n/a       n/a    16,750       top_route.rst
27     cdf_top       e0987c2     Global       -41.4     -869         -32.6    0         n/a    16,758       top_route.rst
                                 route
22b    cdf_port      9f58e63     Final, GDS   +15.0     0            -4.1     0         0      3,852        port_signoff.rst
                                 rebuilt
28     cdf_top       f21407c     Clock tree   +0.2      0            -29.7    n/a       n/a    16,750       top_route.rst
28     cdf_top       f21407c     Global       +0.1      0            -17.6    0         n/a    16,806       top_route.rst
                                 route
28     cdf_top       f21407c     Detailed     n/a       n/a          n/a      0         20     16,806       top_route.rst
                                 route
28     cdf_top       f21407c     Final, GDS   -35.6     -82.5        -21.4    0         20     16,806       top_route.rst
29     cdf_top       86f45de     Global       -3.1      -3.1         +2.1     0         n/a    16,835       top_route.rst
                                 route
29     cdf_top       86f45de     Detailed     n/a       n/a          n/a      0         0      16,835       top_route.rst
                                 route
29     cdf_top       836ae6e     Repair       n/a       n/a          n/a      0         n/a    n/a          top_route.rst
                                 (stopped)
29a    cdf_top       aa94bda     Final, GDS   -13.1     -28.2        -7.2     0         0      16,835       top_route.rst
30     cdf_top       85e6968     Global       -2.0      -2.0         +1.6     0         n/a    16,844       top_route.rst
                                 route
30     cdf_top       85e6968     Detailed     n/a       n/a          n/a      0         0      16,844       top_route.rst
                                 route
30     cdf_top       80540aa     Repair       +0.8      0            +0.1     0         n/a    n/a          top_route.rst
                                 (stopped)
30a    cdf_top       80540aa     Final, GDS   -12.8     -31.1        -6.1     0         0      16,844       top_route.rst
31     cdf_top       93ec3c2     Clock tree   -6.7      -15.3        -41.3    n/a       n/a    16,712       top_route.rst
31     cdf_top       93ec3c2     Global       +0.2      0            +9.9     0         n/a    16,746       top_route.rst
                                 route
31b    cdf_top       c499bc3     Global       +11.7     0            -52.2    0         n/a    n/a          top_route.rst
                                 route
31c    cdf_top       a43941f     Global       +5.3      0            +9.9     0         n/a    16,752       top_route.rst
                                 route
30v    cdf_top       6d88be4     Repair by    n/a       n/a          n/a      0         n/a    n/a          top_route.rst
                                 swaps
                                 (stopped)
30v    cdf_top       fb00967     Final        +0.8      0            +0.1     0         n/a    16,844       top_route.rst
                                 (repair by
                                 swaps)
31c    cdf_top       fb00967     Final, GDS   +6.0      0            -6.1     0         0      16,752       top_route.rst
                                 (repair by
                                 swaps)
32b    cdf_top       1c54823     Clock tree   -0.1      -0.1         -33.9    n/a       n/a    17,020       top_route.rst
32b    cdf_top       1c54823     Global       -38.5     -101.5       +9.9     0         n/a    17,059       top_route.rst
                                 route
32c    cdf_top       1c54823+    Clock tree   -5.1      n/a          -33.9    n/a       n/a    n/a          top_route.rst
                                 (group
                                 level, not
                                 kept)
32b    cdf_top       1c54823     Detailed     n/a       n/a          n/a      0         0      17,059       top_route.rst
                                 route
32b    cdf_top       2a21df4     Final, GDS   +2.6      0            -10.8    0         0      17,059       top_route.rst
                                 (repair by
                                 swaps)
33     cdf_port      13a5dad     Clock tree   +11.5     0            -109.0   n/a       n/a    3,755        port_clock_tree.rst
33     cdf_port      13a5dad     Global       +22.9     0            +15.0    0         n/a    3,827        port_clock_tree.rst
                                 route
33     cdf_port      13a5dad     Detailed     n/a       n/a          n/a      0         8,170  3,827        port_clock_tree.rst
                                 route,
                                 stopped
34     cdf_port      9a85f8b     Global       +22.9     0            +15.0    0         n/a    3,827        rtl_repairs.rst
                                 route
34t    cdf_top       53f647f     Clock tree   -0.6      -0.6         +1.1     n/a       n/a    n/a          rtl_repairs.rst
34t    cdf_top       53f647f     Global       +4.8      0            +10.0    0         n/a    n/a          rtl_repairs.rst
                                 route
35     cdf_port      53f647f     Clock tree   +13.9     0            -107.7   n/a       n/a    3,631        rtl_repairs.rst
35     cdf_port      53f647f     Global       +11.7     0            +10.7    0         n/a    3,813        rtl_repairs.rst
                                 route
35     cdf_port      53f647f     Final, GDS   +36.7     0            +1.2     0         0      3,813        rtl_repairs.rst
36     cdf_port      418a25a     Final, GDS   +36.7     0            +1.2     0         0      3,813        rtl_repairs.rst
                                 (LVT swap)
36t    cdf_top       fe7d77a     Clock tree   -0.1      -0.1         -18.2    n/a       n/a    n/a          rtl_repairs.rst
36t    cdf_top       fe7d77a     Global       +2.1      0            +9.6     0         n/a    n/a          rtl_repairs.rst
                                 route
37     cdf_port      40a40c2     Global       +11.8     0            +11.6    0         n/a    3,822        rtl_repairs.rst
                                 route
37     cdf_port      40a40c2     Final, GDS   +28.4     0            +8.1     0         0      3,822        rtl_repairs.rst
37t    cdf_top       c19e897     Clock tree   -0.1      -0.1         -18.2    n/a       n/a    n/a          rtl_repairs.rst
37t    cdf_top       c19e897     Global       +2.1      0            +9.6     0         n/a    n/a          rtl_repairs.rst
                                 route
37t    cdf_top       d40244f     Detailed     n/a       n/a          n/a      0         0      n/a          rtl_repairs.rst
                                 route
37t    cdf_top       d40244f     Final, GDS   +7.1      0            +5.3     0         0      n/a          rtl_repairs.rst
38     cdf_port      59f3f5d     Global       +11.8     0            +11.6    0         n/a    3,822        rtl_repairs.rst
                                 route
38     cdf_port      59f3f5d     Final, GDS   +28.4     0            +8.1     0         0      3,822        rtl_repairs.rst
38t    cdf_top       59f3f5d     Clock tree   -17.1     -48.0        +0.8     n/a       n/a    n/a          rtl_repairs.rst
38t    cdf_top       59f3f5d     Global       +0.5      0            +1.7     0         n/a    n/a          rtl_repairs.rst
                                 route
=====  ============  ==========  ===========  ========  ===========  =======  ========  =====  ===========  ====================================

Run 2 used the top RTL as it stood before its first commit (08b51df). From the
clock tree on, setup is read at the slow corner and hold at the fast one, both
with propagated clocks. In runs 7 to 13 a commit marked + had its RTL as named
and the clock tree and routing scripts as they were later committed with this
table's rows. Run 10 was stopped after its
fifth pass, with 16 violations left.

Runs 14 to 16 name the commit of their scripts. Run 16 had the changes that
2a584d8 committed for the partition's shift mode except its flow margins on
the configuration, egress and scan ports and its hold margin of 15 ps. Run
15 placed and built the tree of the top with the partition's early views
(from its global route) and was stopped in global route, whose overflow is
the figure of a diagnostic route of three iterations on the same database.
Its area is the top's own standard cells after the tree. Run 17 took the
top RTL of 6065b6a and the routed views of run 16; its figures are from
after the tree, its overflow from a diagnostic route of three iterations,
and its global route was stopped after 30 of its 50 extra iterations.
Hold in runs 14 and
16 is the flow's figure on the extracted layout at the fast corner.

Run 18 took the partition scripts of 2a584d8 with the first, slow-corner
version of the port register hook that 320af06 committed in its later form,
and its final database comes from its detailed route, after four trials of
the repair stage that did not converge (``runs/port_signoff.rst``, section
6). Its hold is the flow's figure on the extracted layout under the flow
margins of 2a584d8, which hold the configuration and egress inputs 80 ps
before the core mean; the signoff command read -9.1 ps in functional mode.
Run 18a took the top with run 16's routed views in a folder of its own; its
tree gave run 17's figures, its area is run 17's, and its global route
ended after 50 extra iterations with 60 overflow (GRT-0116). Run 18b repeated the top's global route from run 18a's tree
with a layer adjustment of 0.20: it reached 0 overflow after 39 extra
iterations (about 55 minutes) and was in its repair steps when this table
was written, so its timing figures are not in the table.

Run 19 of the partition took the scripts of 9858a26, whose shift false
paths on the functional ports the signoff command refused, and its
figures are the flow's. Run 19 of the top took the scripts of 06291b3 and
partition run 19's views; it stopped once in pin access on run 18's views
and was started again from its floorplan. Its tree gave setup -87.8 ps
(TNS -3,676 ps), hold -83.0 ps and 18,398 um2 of the top's own cells; its
global route figures are after the setup repair, whose hold repair was
still running when this table was written. Run 20's hold is the flow's
figure under its shift margins. Run 21 is run 20 on the outline that the
routed area of run 19 gives (section 2 of ``runs/rtl_freeze.rst``).

Run 21e is run 21 with delay cells put in by the repair stage on its routed
database, its figures the flow's; its ``signoff`` run found two open clock
nets, and the partition's build is run 21's again. Run 21 of the top took
partition run 21's views and the placement and tree scripts that the
commit after 8693413 holds; its global route stopped in pin access, and
its area is the top's own standard cells after the tree (the level's cell
area, 77,217.8 um2, less the partitions' and RAMs' outlines). Run 22 of the
top is run 21 on the floorplan that puts the partitions on the 0.432 um
grid; its global route figures are after ``repair_design``, with no timing
repair, and its detailed route stopped in its first pass (DRT-0255).

Runs 22 and 22b of the partition start from run 21's placement, and their
hold is the flow's figure under its margins, which hold the configuration
inputs 50 ps before the core mean. Run 22 took the 50 ps margin alone; run
22b added the delay cells at the configuration capture registers after
global route, and its ``signoff`` run passed.

Runs 24 to 26 of the top took partition run 21's views. Run 24 relinked
the scan chains in the tree's depth-first order and run 25, from run 24's
placement, by clock leaf. Run 26 took 053e41c's scripts on the floorplan
of 648c24f, whose band is 150 um tall; its global route figures are after
``repair_design``, with no timing repair. Its detailed route (DRC column:
violations after the sixth of the router's passes) was stopped in the
seventh. Run 27 is the top on partition run 22b's views, with the power
grid step of e0987c2.

The row "22b rebuilt" is the partition built again from its RTL in an empty
build folder on the scripts of 9f58e63, at 8 threads; every figure came out
as run 22b's, and its ``signoff`` run passed (section 12 of
``runs/port_signoff.rst``). Run 28 is the top on that build's views with the
timing repair after global route switched on again (f21407c); its tree is
run 27's, and its global route figures are after that repair. Run 29 starts
from run 28's tree with the shift-mode and tie-cell steps of 86f45de before
its global route, and the repair on the routed database switched on at the
top (section 14 of ``runs/top_route.rst``). Its repair on the routed
database was stopped in its router's first pass; run 29a is its detailed
route taken through the final stage (with the port net names of aa94bda)
and the GDS merge without that repair, in a folder of its own. Run 30
starts from the same tree with the partition's tap master and further RAM
straps taken in at its global route (85e6968, section 15 of
``runs/top_route.rst``). Its repair row gives the repair session's own
timing after repair, before the route session, which was stopped in its
second pass; run 30a is its detailed route taken through the final stage
and GDS without the repair. Run 31 is the top from its floorplan on the
same synthesis (the netlist came out byte for byte as run 28's), with the
core clock mux fixed beside core_clk and scan_clk at the band's centre
(cd3d00a), capped transmit legs and buffers without load removed (section
16 of ``runs/top_route.rst``). Runs 31b and 31c take run 31's tree through
the global route again with the margins of c499bc3 and a43941f; the first
whole ``signoff`` run on a routed top, on run 30a, is in section 16.7. Run
30v is run 30's detailed route through the repair stage by threshold
swaps, in five trials that section 16.8 records; none reached the final
stage. Its second row is the stage again after fb00967, taken through the
final stage (section 17.1). Run 31c's rows from the final stage on are its
detailed route, repair by swaps, final stage and GDS, with the repair
stage's extraction (section 17). Run 32b is run 31's placement through the
tree stage with RAM leaf buffers beside their pins and split gated leaves
(1c54823), and through global route (section 17.4). Run 32c adds a level
of group buffers under crowded parent nets to that tree stage, a change
that was not kept (section 17.5). Run 32b's later rows are its detailed
route, repair by swaps with hold read at both corners, final stage and
GDS (section 17.8).

Run 34 rebuilt the partition of run 33 from an empty build folder on the
RTL of 9a85f8b and repeated its tree and global route figures exactly; it
was stopped in its detailed route. Run 34t took the top RTL of 9a85f8b with
the flow of 53f647f (clock latency from the partition's views, broadcast
registers one buffer up their tree, RAM branch buffers) and run 34's early
views to the global route. Run 35 is the partition of 53f647f, with the
three RTL repairs and the new Gray datapath bound, from synthesis to its
views; its hold at the final stage is the flow's figure at tx_clk, and the
``signoff`` run on it read +9.3 ps.

Run 36 rebuilt run 35 from an empty build folder on another machine, at
the same 8 threads, and repeated its figures to the picosecond through the
detailed route, which took 1 h 14 min there. Its repair on the routed
database (418a25a) took one scan enable driver to LVT and kept every wire;
its final row is that database. Run 36t is the top RTL of 8000798, placed
on run 36's early views and given its tree and global route on run 36's
final views. Run 37 is run 36's tree with the scan enable nets of more than
64 SE loads split at the global route (40a40c2), through detailed route,
repair, final stage and views. Run 37t is run 36t's placement with its
tree and global route on run 37's final views, at 4 threads, and its
detailed route at 11 threads, repair on the routed database by threshold
swaps, final stage and GDS on d40244f, whose flow files are those of
c19e897.

Run 38 rebuilt run 37 from an empty build folder on a new machine, at 8
threads, with the partition flow files of 8c9285a, which 59f3f5d keeps but
for the views' netlist and SPEF copies; it repeated run 37's figures to the
picosecond. Run 38t is the top synthesized again from the same RTL, placed
at 5 threads on run 38's early views and given its tree and global route
at 11 threads on run 38's final views, with the top flow of 59f3f5d.

``runs/signoff.csv`` holds the main figures of the partition's ``signoff``
run on run 37 and of the top's whole run on run 37t. It is written by ``signoff run SIGNOFF.toml
--record``, and the command's ``record`` check compares later runs with it.
