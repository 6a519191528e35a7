.. ============================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ============================================================================

==========================================
Calidris-DF switch core: design review
==========================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. The accepted findings are listed in the following table, with the
fix that the specification now carries and the test or run that must show it.
The status column says what has been run so far, on the commits that the
notes of section 3 name: Passed
means that the named test or run was run and passed, Part that only part of it
was run, Missed that it was run and did not meet its target, and Open that it
has not been run. The runs are named as in the
testbench (``+test=`` names) or by their flow stage.

======  ==========================================================  ========  =====================================================  ==============================================  ===========
Item    Failing case                                                Severity  Fix                                                    Test or run                                     Status
======  ==========================================================  ========  =====================================================  ==============================================  ===========
DR-1    A word-wide transmit FIFO moves 0.26 words per core         High      Rows of four words; both pointers count rows and       ``tower`` run, ``tower_out_per_kcycle``;        Passed
        cycle, and reading it four at a time steps its Gray                   move one code per edge                                 one-bit-per-edge assertions in the RTL
        pointer by two bits
DR-2    A reset of one side of an asynchronous FIFO leaves the      High      FIFO reset as a unit through a synchronizer on the     ``reset`` run: each reset alone in mid-         Passed
        other pointer standing, so blocks are replayed or lost                other side; the live side holds transfers off          traffic, access right after release
DR-3    A clock gate that is closed through reset leaves its        High      Synchronized reset ORed into every gate enable         Four-state Icarus run after reset; random-      Passed
        registers unknown                                                                                                            start reset run
DR-4    Trailers dropped in overload, and trailers taking tower     High      Separate trailer queues, never dropped, on a trailer   ``overload`` run; ``tower`` run                 Passed
        input slots                                                           bus beside the crossbar with descriptor credits
DR-5    Sizing ``EB_DEPTH`` breaks the Gray wrap or the planned     Medium    Depth 16 to 24 only; pointer codes from the middle     Formal proof at every depth 16 to 24;           Passed
        skew                                                                  of the reflected Gray sequence                         ``skew`` run
DR-6    The receive and transmit floor alone passes 15% of full     High      Entries clocked on their own write, idle blocks not    Idle and workload power on the placed and       Missed
        load                                                                  written, configuration gated by strobe, no SLVT in     routed netlists
                                                                              link logic
DR-7    The partition outline was 49.6% utilized, not 58%           Medium    Outline derived from the area at 58% and 1:1.5         Floorplan check in CI; final utilization        Part
DR-8    The throughput figures could pass a design that loses       Medium    Full line rate on every lane, towers below full load,  ``workload`` run with scoreboard and drop       Passed
        words                                                                 fail on any loss or drop; tower figure at the egress   counters; ``tower`` run
======  ==========================================================  ========  =====================================================  ==============================================  ===========

2. Second review
================

A second reading of the plan against the requirements gave the cases listed
in the following table. Each is entered briefly, with the rule that the
specification now carries.

======  ==========================================================  ========  =====================================================  ==============================================  ===========
Item    Failing case                                                Severity  Fix                                                    Test or run                                     Status
======  ==========================================================  ========  =====================================================  ==============================================  ===========
R2-1    An event of more than 32 clusters from one source to one    High      Copies beyond the 32nd of one event to one tower are   ``review`` run, 33-cluster event                Passed
        tower waits for region space that only its own trailer                discarded, counted and flagged in the trailer
        can free, and all towers stall
R2-2    A cluster of event N+1 granted while trailer N waits for    High      No cluster behind a trailer requests until the cycle   ``review`` run, full descriptor queue           Passed
        descriptor room is counted into event N                               after the trailer has left; towers count writes
                                                                              between trailers
R2-3    During a long timeout the four trailer entries fill and     High      A header reserves a trailer entry; with none free the  ``review`` run, silent enabled port             Passed
        a trailer must be dropped                                             event is discarded, counted and flagged; absent
                                                                              sources are not waited for again
R2-4    A reset of one domain changes live core logic               High      The far side's reset is synchronized and used          ``reset`` run, reset in each cycle of a         Passed
        asynchronously and leaves its counts inconsistent                     synchronously, clearing every derived count            transfer
R2-5    Closing a row at each event's end limits a tower to 780     High      A row holds the end of one event and the start of      ``tower`` run with 9-word events                Passed
        words per 1,000 cycles with 9-word events                             the next; partial rows close only with no word
                                                                              waiting
R2-6    A bit error in one lane's block misaligns the lanes until   Medium    Idle and error blocks are never written; each entry    ``errors`` run, bit errors in an idle block     Passed
        the next marker                                                       carries its slot number and deskew pairs equal slots   and in a data block's sync header
======  ==========================================================  ========  =====================================================  ==============================================  ===========

3. Status notes
===============

The notes below give what each status in the tables above rests on.

* DR-1: the ``tower`` run gave ``tower_out_per_kcycle`` 1000.00; the
  one-bit-per-edge assertions are in the elastic buffer and transmit FIFO RTL
  and were active in every bench run.
* DR-3: the random-start reset run passes. The four-state Icarus run
  (``make fourstate``) simulates the synthesized netlists of commit 6065b6a
  with every clock gate closed, since Icarus does not compile
  ``cdf_elastic_buffer`` and ``cdf_tx_fifo`` as RTL. No control output was
  unknown after power-up or after any reset alone, which is the test of this
  item. The run also fails on any unknown register outside the
  specification's list of payload registers (section 2.3 of the
  specification). On the netlists before 6065b6a it found the sequencers'
  emission state (source, remaining count, pending mask, cluster count) and
  their late and equal flags without a reset; they now reset. Two bits each
  of ``late_q`` and ``equal_q`` in two towers stay unknown in the gate-level
  run, because the subtractor's carry reaches one gate in both polarities
  (an AO22 that computes m AND NOT m in tower 7, a NOR pair fed by c and NOT
  c in tower 5), which is 0 in silicon and X in simulation. The run now
  judges every such register again over its D cone at its last clock edge:
  all 2,048 assignments of the 11 unknown event bits that reach it give 0,
  the RTL's reset value, and a SAT proof over the cone with the 48 unknown
  sources free gave the same. A register counts as known only when every
  assignment agrees, with at most 16 unknown sources, and the self-test
  shows a planted real unknown and an over-bound cone failing. ``make
  fourstate`` passes on the netlists of the current RTL (unchanged since
  6065b6a), so the item is Passed. The whole netlist of the top has not been proved equal to its RTL.
* DR-5: the SBY proof (abc pdr) passes at every depth from 16 to 24, and the
  ``skew`` runs absorb 16 blocks, ``EB_DEPTH`` 24 minus 8, in both directions.
* DR-6: the estimate on the placed netlists (``runs/power_placed.rst``) gave
  31.8% in the partition and 15.7% for eight partitions and the top. On the
  routed partition of run 14 the idle power is 44.9% of full load
  (``runs/port_signoff.rst``), most of it in the core tree's balancing
  buffers ahead of the clock gates, so the item is run and not met. On run
  18's routed layout, with its extracted parasitics, the same estimate gave
  1.315 mW idle against 2.856 mW, 46.0%, of which the clock tree took
  0.715 mW, and on run 19's 1.216 against 2.698 mW, 45.1% (clock 0.700 mW).
  Partition run 33 balances each core clock branch below its own gate. On
  its global route database the same estimate gave 0.935 against 2.407 mW,
  38.9% (clock 0.406 mW in idle), before routing
  (``runs/port_clock_tree.rst``).
* DR-7: the floorplan check in CI holds the placed partition to the outline
  rule and 1:1.5. The outline came from the scan netlist's area plus 15%
  until run 20, which the routed partitions filled to 62.1 to 66.9%. At RTL
  freeze the flow takes A from the routed run 19 (3,818.6 um2 with taps,
  clock and repair buffers), which gives a core of 66.258 x 99.360 um, and
  run 21 routed on it at 58.5% (``runs/rtl_freeze.rst``). The item stays
  Part until the top has been run on the new outline.
* M-2 to M-4: the ``decisions`` run drives each counterexample at the ports.
  M-2 and M-3 are hit by construction at every tower. M-4 sweeps the
  trailer's arrival over 16 offsets around the expiry and hits the expiry
  cycle 3 times and the decision cycle twice.
* R2-4: the ``reset_link`` run asserts every receive and transmit reset across
  16 clock offsets of a transfer under traffic, and ``reset_core`` does the
  same for the core and register resets.

4. Protocol model findings
==========================

The Murphi models of the tower protocol found the cases listed in the
following table. Each rule is now in the specification, and each case is kept
as a model variant that must fail.

======  ==========================================================  ========  =====================================================  ==============================================  ===========
Item    Failing case                                                Severity  Fix                                                    Test or run                                     Status
======  ==========================================================  ========  =====================================================  ==============================================  ===========
M-1     With every source absent, a tower emits unannounced events  High      Complete only if announced or some descriptor queue    ``make model``, ``messages_unannounced``        Passed
        every few cycles and discards late data                               holds an entry
M-2     A timeout decides while a late descriptor is at the head,   Medium    Late descriptors are taken before any decision,        ``make model``, ``messages_timeout_late``;      Passed
        so a delivered source is left out                                     the timeout's included                                 ``decisions`` run
M-3     Returning region credits when a descriptor is taken frees   High      Credits return as clusters are read; discards wait     ``make model``, ``messages_take_early``;        Passed
        slots that are still unread                                           behind reads                                           ``decisions`` run
M-4     A descriptor written in the expiry cycle leaves its source  Medium    Such a descriptor counts as arrived                    ``make model``, ``sequencer_absent_race``;      Passed
        absent                                                                                                                       ``decisions`` run, 16 offsets
======  ==========================================================  ========  =====================================================  ==============================================  ===========
