.. ============================================================================
.. rtl_freeze.rst  RTL freeze, final area and outline
.. ============================================================================

======================================
Run record: RTL freeze and the outline
======================================

1. Freeze
=========

The RTL is frozen at commit eb64b84 (RTL unchanged since 6065b6a), whose
partition outline rule the routed run 21 took. From
this commit on, an RTL change needs a reason from a report, a review finding
or a failing test, and coverage runs in CI at both levels (100% of lines at
both, 99.33% of branches at the partition and 99.59% at the top).

The runs of this round called for no RTL change:

* The top's clock gate enables that miss setup after the tree (25 of 538 in
  run 19, worst -86.2 ps at ``g_tower[4].u_sequencer.g_job[1]``) are clocked
  at 250 to 550 ps at the slow corner, while the registers that launch their
  enables are clocked at 645 to 775 ps. The loss is the tree's skew between
  the gates and the registers, not the length of the enable logic, so the
  cure lies in the top's tree (``scripts/flow/gate_enables.tcl`` lists every
  gate).
* The four-state run's unknown ``late_q`` and ``equal_q`` bits are the gate
  models' pessimism on reconverging unknowns, shown over their cones, and
  ``make fourstate`` passes (``doc/design_review.rst``, DR-3).
* The top's size (74,736 cells against 54,000) comes from the storage that
  the specification fixes, and stays a pending row.

2. Area and outline
===================

The specification's outline rule (section 11.1) takes A, the routed
standard-cell area with taps, clock and repair buffers. The following table
gives the figures and the runs that made them.

==============================  ===============================  ========
Figure                          Value                            Run
==============================  ===============================  ========
A, routed partition             3,818.6 um2                      19
Partition core at 58%, 1:1.5    66.258 x 99.360 um               21
Partition die                   67.338 x 100.440 um              21
Top die                         310.284 x 327.240 um             21 views (top floorplan)
==============================  ===============================  ========

The partition's outline was 62.262 x 93.420 um (core) before, set from the
scan netlist's area plus 15%, and run 19 filled it to 65.7%. The top die
follows from the partition's size by the top's floorplan rule (four columns
at a pitch of the partition width plus a 10 um channel, two rows and the
110 um band); before, it was 294.300 x 315.360 um.
