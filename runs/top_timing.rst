.. ============================================================================
.. top_timing.rst  Top placed timing after the first RTL timing round
.. ============================================================================

====================================================
Run record: top placement after the RTL timing round
====================================================

1. What was run
===============

The top of commit 6327866 was synthesized and placed with the committed flow
(``make top-synth top-floorplan top-place``, 4 threads) against the placed
partition views of commit cba2e7e. The die is derived by the floorplan from
the partition's 63.342 um by 94.5 um outline and comes to 294.300 um by
304.560 um with a 110 um band. Timing is at the slow corner with ideal
clocks, placement parasitics, 5% derates and the SDC's uncertainty, after
``repair_design`` and without ``repair_timing``.

2. Changes
==========

The RTL changes of commits 9dc502f and 6327866 answered the paths of the
first placement (``first_placement.rst``), as listed in the following table.

=====================================  ==============================================================
Path of the first placement            Change
=====================================  ==============================================================
Edge 7, merge RAM write mask (-723)    Mask, address and data from registers replicated by bit group
Edge 3, table RAM to request (-278)    Only the byte select and tower enable stay after the RAM
Region credit count (-179)             Registered non-zero flag, counter off the loop
SOURCE_ENABLE to capture (-120)        Local configuration copy in each column
Bridge read-back (-108)                Read word registered beside the table RAM, answered later
Die-wide counter clear (-62)           One clear strobe per lookup, source queue and tower
Sequencer expiry from the decision     Announcement, expiry and timer follow a registered copy
=====================================  ==============================================================

3. Results
==========

The figures before and after are listed in the following table (times in ps).

=========================  ===================  ===================
Figure                     Run 2                Run 4
=========================  ===================  ===================
Area after synthesis       17,432 um2           17,141 um2
Placed area before repair  n/a                  17,743 um2
Cells after synthesis      85,739               78,269
core_clk WNS / TNS         -722.8 / -679,045    -191.8 / -28,066
Failing endpoints          n/a                  382
Other clocks, worst        +424                 +361.6
Hold WNS, ideal clocks     +37.6                +14.1
Placed cells               n/a                  82,775
=========================  ===================  ===================

Every path that still fails starts at a source queue's ``request`` register
and closes the allocation loop, as listed in the following table, except
one from the sequencer's local reset to its expiry flag.

=========================================================  ========  =========
Group                                                      WNS       Endpoints
=========================================================  ========  =========
``u_source_queue.request`` to ``request``                  -191.8    64
``u_source_queue.request`` to ``discard_q``                -178.0    64
``u_source_queue.request`` to ``eligible_q``               -148.7    8
``u_sequencer.reset_q`` to ``expired_q``                   -148.4    1
``u_source_queue.request`` to ``entry_count_q``            -141.2    159
``u_source_queue.request`` to ``fill_q``                   -134.7    38
``u_source_queue.request`` to ``head_mask_q``              -105.6    59
``u_source_queue.request`` to ``u_allocator.credit_q``     -94.1     8
=========================================================  ========  =========

4. What followed
================

The allocation loop still carries the source queue's update logic after the
grant. The next round computes each source's next request for both outcomes
of its grant ahead of the grant, so that the loop holds a 2:1 select, and
moves the entry and fill counts a cycle behind the grant.

5. Allocation loop round
========================

In run 4 the source queue's pop drove about 55 loads, fill through a borrow
chain, the head index incrementer and four entry counts among them, so two
buffer levels and a count update stood inside the loop. The worst path of
run 4 is listed in the following table (times in ps).

===========================================  =======  ========
Step                                         Delay    Arrival
===========================================  =======  ========
Source queue 4 ``request[2]``, 23 fF         165      165
Allocator 2 grant (OA33, AND5, OA21)         262      427
Grant wire back to the source queue (NOR2)   58       485
``pop`` (OR5, OR3)                           152      637
Update into source queue 1 ``request[0]``    333      970
Required                                              778
===========================================  =======  ========

Commit ccd5a6a has the pop drive only the head request and its eligibility.
Fill, the entry counts and the head pointer follow a cycle later from a
registered ``pop_q``, the head pointer is the one-hot data slot, and the
discard flags are registered for both outcomes. Terms formed from registers
only stand behind keep boundaries, so the grant passes the last few gates.
The sequencer's expiry no longer shares a gate with its timer clear. No
pipeline stage was added, so the cycle budget stays at 7 of 8. Run 5 placed
it with the committed flow (the input hashes of its synthesis and floorplan
match the committed configuration).

=========================  ===================  ===================
Figure                     Run 4                Run 5
=========================  ===================  ===================
Cells after synthesis      78,269               80,457
core_clk WNS / TNS         -191.8 / -28,066     -54.9 / -499.1
Failing endpoints          382                  29
reg_clk WNS                +361.6               +313.1
Hold WNS, ideal clocks     +14.1                +14.1
=========================  ===================  ===================

The worst groups of run 5 are ``tower_enable_q`` to ``request`` through the
descriptor room and the departure (-54.9 ps, 7 endpoints), the loop itself
(-50.0 ps, 33 endpoints) and ``tower_enable_q`` to ``entry_count_q``
(-21.9 ps). Twelve placements of nearly the same loop logic gave core_clk WNS
from -54 to -183 ps, and an equivalent rewrite moved the result by up to
50 ps, so placement spread is larger than the remaining gap. Half of the
loop's delay is its two crossings of the switch strip, driven by x1 cells,
and placement runs no timing repair. The target of -42 ps at placement is
therefore missed by 12.9 ps without repair.

6. Setup repair at placement
============================

Run 6 took run 5's placed database through ``make top-place-repair``
(``flow/cdf_top/place_repair.tcl``), which runs ``repair_timing -setup``
with a 10 ps margin after legalization, legalizes again and reports as the
placement does. It inserted 18 buffers and changed the threshold voltage of
2 cells::

    [INFO RSZ-0040] Inserted 18 buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

core_clk then meets setup at +9.6 ps with no failing endpoint, reg_clk at
+293.5 ps, and hold with ideal clocks stays at +14.1 ps. The repair is a
measurement beside the flow: the clock tree stage starts from the
unrepaired placement and repairs setup once the tree is built.

