.. ============================================================================
.. bench_mutants.rst  Mutant survivors and their answers
.. ============================================================================

==========================================
Run record: mutant survivors of seeds 2, 3
==========================================

1. What was run
===============

``signoff run signoff/cdf_top.toml --only lock,design,bench,mutants`` was
run with ``--seed 2`` and ``--seed 3`` on the bench of commit eb636f7, at 2
cores. Seed 2 caught 26 of 30 mutants and 15 of 20 in control logic, and
seed 3 caught 23 of 30 and 16 of 20, under the first bar of 26. Each
survivor was traced at the ports. Where a port can see it, a test was added
(commit e5f0201), and seed 3 was run again on the new bench: 26 of 30 and
17 of 20, which passes both bars. That rerun had the skew runs at 4,000
traffic cycles, which were cut to 2,800 afterwards, and only the two skew
runs were repeated after the cut. Seed 2 was not run again in ``signoff``;
its answered survivors were checked by running each mutant by hand. The
partition's mutants on seeds 2 and 3 were not run.

2. Survivors and answers
========================

The survivors that a test now catches are listed in the following table.

=====  =====  ==============================================  ===============================================
Seed   No.    Mutant                                          Test that catches it
=====  =====  ==============================================  ===============================================
2      18     Port 4 lane 1 reset synchronizer stuck          ``idle``: other lane held in reset,
              released                                        ``LANE_STATUS`` read
2      24     Core-side fan-out of ``reg_rst`` stuck at 0     ``reset_core``: pins driven through a
                                                              register reset
2      93     ``depart`` term of ``entry_free`` in the        ``review``: equal empty events in step on
              source queue                                    every port
2      96     Sequencer ``late_discard`` stuck at 1           ``decisions``: late empty event with the job
                                                              queue full
2      98     Port 3 transmit FIFO core reset synchronizer    ``reset_link``: core reset with every transmit
              stuck                                           FIFO backed up
3      15     Port 5 lane 0 reset synchronizer                ``idle``
3      18     Crossbar tower 7 takes source 2's trailer       Scoreboard: a disabled tower includes no
                                                              source
3      23     As seed 2, number 24                            ``reset_core``
3      102    ``events_q`` adder bit 10 inverted              ``registers``: each counter read twice
=====  =====  ==============================================  ===============================================

The survivors that no port can see in a bench of this length are listed in
the following table with the reason.

=====  =====  ==============================================  ===============================================
Seed   No.    Mutant                                          Reason
=====  =====  ==============================================  ===============================================
2      19     Crossbar ``write_valid_q`` without its reset    Every core reset lasts at least two cycles, and
                                                              the merge buffer's own reset masks the one
                                                              extra valid
2      21     Scan clock mux pin stuck at 1                   Seen only if ``scan_clk`` toggles in a
                                                              functional run, which the designs' clock
                                                              table does not allow yet
2      100    Source queue clock enable stuck at 1            Power only: the extra edges load registers
                                                              that nothing reads
2      108    Allocator clock enable stuck at 1               Power only, as above
3      6      ``host_holdoff`` bit 1 inverted                 Counts 2, 3, 0 instead of 2, 1, 0: the same
                                                              length, compared only with 0 (equivalent)
3      11     Lookup ``table_data_valid_q`` without its       Differs only in the first cycle of a reset of
              reset                                           at least two cycles, with the bridge in reset
3      19     Lane reset stuck at 0 at the marker lock only   Block lock still clears marker lock, and the
                                                              read side drops an unlocked lane's entries
                                                              within 47 core cycles of a 490-cycle relock
3      22     Transmit FIFO return synchronizer inverted      Only metastability shows it, which a
                                                              zero-delay simulation does not model
3      92     ``words_carry`` never set                       Needs 65,536 words from one tower, at least
                                                              65,536 cycles
3      101    Port counter saturation removed                 65,535 header errors at 6.4 ns, about 504,000
                                                              core cycles
3      105    Gather clock enable stuck at 1                  Power only
=====  =====  ==============================================  ===============================================

No register path reaches the upper bits of the wide counters: a write or a
core reset clears them, and nothing presets them. Bit 16 of
``TOWER_WORDS`` needs at least 65,536 cycles, about a fifth of the whole
bench, and bit 31 about 2.1 x 10^9 cycles.

3. Survivors of the default seed at the top
===========================================

The whole sign-off run on top run 32b caught 28 of 30 mutants and 18 of 20
in control logic with the default seed, as on runs 30a and 31c. Its four
survivors are listed in the following table. Numbers 5 and 104 hold a
clock gate's enable on and change only power. Numbers 18 and 90 are in
the transmit FIFO's write side, and section 6 gives their answers.

=====  ============================================================  ===============================
No.    Mutant                                                        Status
=====  ============================================================  ===============================
5      ``g_port[3].u_lookup.capture_valid_q`` stuck at 1 in the      Power only
       lookup's clock enable
18     ``u_port1.u_tx_fifo.write_hold_q[0]`` stuck at 0              Not traced, no test
90     ``write_used != 4'd8`` stuck at 1 in ``u_port0.u_gather``'s   Not traced, no test
       ``row_room``
104    ``g_tower[2].u_merge_buffer.write_valid`` stuck at 1 in the   Power only
       merge buffer's clock enable
=====  ============================================================  ===============================

4. Survivors of the partition's default seed
============================================

``signoff run signoff/cdf_port.toml --only mutants -j 2`` on ca1dff7 caught
26 of 30 mutants and 17 of 20 in control logic. The mutated partition
stands for all eight ports of the top bench. Each of the seven survivors was
traced at the ports. Three change what a port shows and now have a check in
an existing run (commits 2080ea9, 4978194 and cf33353). The same check on
cf33353 caught 28 of 30 and 18 of 20.

The survivors that a check now catches are listed in the following table.

=====  ==============================================  ===============================================
No.    Mutant                                          Check that catches it
=====  ==============================================  ===============================================
6      ``u_core_reset.meta_q`` stuck at 1: the core    ``reset_link``: a core reset released so that
       side leaves reset one edge early, so the        port 0's marker pair arrives one lane edge
       elastic buffers take blocks one lane cycle      before the buffers may take blocks, with four
       early                                           clusters of no event behind it.
                                                       ``FRAMING_ERRORS`` must stay 0
13     Bit 5 of ``CODES`` inverted in ``read_used``,   ``skew``: the early lane's marker waits with
       lane 1: 16 is added across the pointer wrap     12 entries behind it across the pointer wrap.
       instead of 48, so a marker with one entry       ``DESKEW_ERRORS`` must stay 0
       behind it reads as nearly full
90     Lane 1 ``meta_q`` never reset: the lane         ``reset_link``: a bad sync header on the 64th
       serves blocks from the second cycle after its   block after a lane's release.
       reset pin rises                                 ``RXL_HEADER_ERRORS`` must stay 0
=====  ==============================================  ===============================================

The core reset check places the release from the bench's clocks. The core
side leaves reset on the second core edge after the pin, and the lane side
sees that through two stages and holds two cycles more, so the first block
written is the one sampled on the fifth lane edge after that core edge. The
release puts an edge of port 0's leading lane (the one whose edges come
first) between the first and the second core edge, with 0.1 ns to each,
and the marker on the fourth lane edge after it. The marker is then not
written, and the port aligns on the next pair. The pointer wrap check counts
the data blocks and markers that each port has sent since block lock at
bring-up, one pointer code each, and sends rows of fill words ahead of a
marker so that the marker takes code 41 of 48.

The survivors that no port shows, or not within a bench of this length,
are listed in the following table with the reason.

=====  ==============================================  ===============================================
No.    Mutant                                          Reason
=====  ==============================================  ===============================================
2      ``!reset_returned_n`` stuck at 1 in the         Equal in a zero-delay simulation: the transmit
       transmit FIFO's ``write_clear``: the write      side sees the core reset no later than the
       pointer is cleared in the first cycle of a      cleared pointer
       core reset
28     ``write_reset_seen`` inverted in                Equal at the ports: stale entries read after
       ``read_active``, lane 1: the receive branch's   the release are discarded while the lane has
       clock gate may stay shut through a lane reset   no block lock
107    ``read_hold_q[1]`` inverted, lane 1: the read   Equal at the ports: no entry can arrive while
       hold runs 2, 3, 0 after a core reset and is     either hold differs
       skipped after a lane reset
97     Saturation test of counter 1                    65,535 header errors on lane 1 take about
       (``RX1_HEADER_ERRORS``) stuck at 1: the         280,000 blocks (1.8 ms), 60 times the whole
       counter wraps at 0xFFFF                         bench. No write presets a counter
=====  ==============================================  ===============================================

Number 2. ``write_clear`` (``cdf_tx_fifo.sv`` line 79) and the transmit
side's ``u_core_reset_sync`` (lines 173 to 177) both take the partition's
synchronized core reset, which falls with the pin. The clear acts on a core
edge after that fall, and the cleared ``write_gray_q`` reaches the
transmit side through its own two stages (lines 179 to 185), so
``core_reset_seen`` rises on the same transmit edge as the cleared pointer
or earlier. From that edge ``read_hold`` (line 196) keeps ``read_valid`` at
0 and ``read_clear`` (line 195) clears the read pointer, so no stale row
leaves. Only a reset synchronizer that resolves one cycle later than the
pointer's shows the early clear. A transmit clock stopped through a core
reset would show it too, which the reset lengths of the specification
(section 2.2) do not allow.

Number 28. ``read_active`` (``cdf_elastic_buffer.sv`` line 289) only opens
the receive branch's gate (``cdf_port.sv`` line 161). Outside a lane reset
the mutant keeps the gate open, which costs only power. In a lane 1 reset
the gate opens only on other work, so on quiet links with the port not
aligned the read side can miss its clear (lines 237 to 247) and keep its
old pointer, select and ``read_hold_q`` of 0. After the release it reads up
to 47 stale entries, but lane 1 has no block lock for the 64 blocks of its
relock, so deskew discards each of them (``cdf_deskew.sv`` line 61), and the
write side takes nothing meanwhile. The read pointer stops at the write
side's first code, and the one-hot select at entry 0, because 2 x
``EB_DEPTH`` is a multiple of ``EB_DEPTH``. A scratch run on the RTL that
reset lane 1 three times in that state reached the stale read-out and gave
port 0's ingress words in the same cycles and every port's counters as the
unmutated RTL.

Number 107. ``read_hold_q`` (lines 218 to 226) feeds only ``read_hold``,
``nearly_full`` and ``read_active``. After a lane reset both pointers stand
at the first code, and the lane writes nothing until it has block lock 64
blocks later. After a core reset the write side sees the reset through two
stages and holds two cycles more, at least three receive cycles or about
23 core cycles, against the mutant's two extra cycles of hold. Scratch runs
of ``reset_link``, ``reset_core`` and ``reset_rows`` with the mutant on the
RTL printed the same logs as without it, and so did number 2.

Number 97. A lane counts at most 15 header errors in a 64-block window
without losing lock, and after a loss it needs 64 valid blocks to count
again. A core reset or any write clears the counter, and nothing presets
it.

The three new checks made the bench's runs 0.8% longer in core cycles
(350,632 to 353,531 over the twelve runs). ``reset_link`` gained 2,417
cycles and each skew run about 240. The runs took 45 s in the bench check
on cf33353, against 39 s for the old bench in a CI run on 8000798, whose
bench and RTL are those of ca1dff7. The machine was busy with layout runs
in both, so the cycle counts are the better measure.

A weakness of ``reset_link`` was found on the way and is not fixed. With
seeds other than the default, the run can fail in its transmit segments.
The old bench failed at seed 11 of the seeds 2 to 18 that were tried,
where every tower closed one event by the timeout and flagged source 6 in
the next, and the new one at seeds 4 and 7 of 2 to 29 in the same way. At
seed 8 the new one saw tower 2's link carry a tower header inside an
event. The shift in
timing from the longer quiet segment moves which seeds fail. The default
seed passes on both benches. Section 5 traces these failures and mends
the bench.

5. Seed sweep of the bench runs
===============================

The bench draws its lane and transmit clock phases, event sizes, modules
and event IDs from the Verilator seed, and sign-off runs it at seed 1
only. Every bench run of both levels (the ten they share, ``deskew_hold``
and ``reset_rows`` of the partition, ``tower,tx_reset_towers`` and
``decisions`` of the top) was run at seeds 1 to 40 on the bench of commit
096ae71 and again on the mended bench. Both levels build the same bench on
the same RTL, and their binaries differ only in the sign-off probes, so
each sweep used one binary built as the partition's bench check builds it.
The seeds that failed are listed in the following table. The other eleven
runs passed at every seed on both benches.

======================  =========================  ==================  ==================
Run                     Levels                     Failing before      Failing after
======================  =========================  ==================  ==================
``reset_link``          partition, top             13, 14              none
``decisions``           top                        4 to 8, 18, 19,     none
                                                   33, 40
======================  =========================  ==================  ==================

5.1 Skipped last event of the saturated segment
-----------------------------------------------

At seed 13 every tower closed event 3637 by the timeout and then reported
source 6 in event 3638 with its error bit set::

    26829.168 ns ERROR tower 0 event 3637: closed by timeout
    27091.568 ns ERROR tower 1 event 3638: source 6 error bit 1, expected 0

In the saturated segment of ``reset_link`` the egress holds every tower
back, the descriptor queues fill, and a source whose trailer queue is full
skips the event whose header arrives (the source queue rules in section
5.2 of the specification). Source 6 skipped 3637, the last event of the
segment, and sent nothing after it, so every tower waited for it until
the timeout, and its next event carried the skipped flag. The RTL does
what the specification says. The bench now accepts a timeout in that
segment only where a source left out of the event sent no later event of
the segment, and expects every source left out of the last event to set
its error bit in the next one, where it is either included whole or left
out (it may still be absent at the towers). A new check in every run
fails a tower event closed by the timeout with every enabled source
included.

5.2 Held row after a transmit reset
-----------------------------------

At seed 14 the link of tower 1 carried event 2390 after event 2388,
shortly after a transmit reset::

    22965.505 ns ERROR tower 1 event 2390: expected event 2389 next

The gather holds up to three words of a partial row through a transmit
reset, and the tower's first word after its discard, a tower header,
joins that row (specification sections 3.7 and 6.3). The held words
carried the whole of event 2388, a short one, and event 2389 was
discarded at the tower. Where the held words end inside an event, the same place shows a
tower header inside an event. The receiver now accepts one such gap or
cut after each transmit reset, and only at a header from the second word
of the first data row on, or at the first word of the second row when the
first was closed with fill words. A cut anywhere else still fails.

5.3 Cluster queue full in the region credit case
------------------------------------------------

At seeds 4, 7, 8 and 19 source 2 reached every tower with 31 of its 32
clusters of one event and its error bit set. A probe in a scratch build
showed the cluster dropped with 16 clusters queued. Ports 0, 1 and 2 sent
20, 20 and 32 clusters to every tower together, and the paced clusters of
ports 3 to 7 added a fourth requester at tower 5, so each source left the
queue at most every fourth cycle against 0.52 arrivals a cycle. The
cluster queue is sized for three sources on one tower for 30 cycles
(specification section 10), so the drop is correct. Port 2's part now
follows the others by 200 cycles, and the case still holds the egress
with port 2's region full of one event.

5.4 Expiry sweep off the timeout
--------------------------------

At seeds 5, 6, 18, 33 and 40 the expiry sweep left out every trial::

    9613.630 ns ERROR expiry sweep did not cross the timeout: latest arrival kept -1, earliest left out 122

The sweep placed the broadcast against the edge of port 4's leading lane,
but a row reaches the port only with the block of the other lane, which
follows by a lag of up to one block period (7.7 core cycles) that the
seed's lane phases set. The arrivals therefore started anywhere from 116
to 123 cycles after the broadcast, while the RTL kept every trailer up to
121 and none from 122 at every seed. The sweep now measures the lag and
places the broadcast against the later block, and its trials span 3
cycles before to 4 cycles after the timeout. Over seeds 1 to 40 the
arrivals then lay between 117 and 125, with the last kept trailer at 120
or 121. The lane that builds each pair is now found 1 ps after an edge
rather than 0.1 ns, since at seed 3 the other lane's edge fell within
0.1 ns of it.

5.5 Sign-off figures and what was not run
-----------------------------------------

The mends change no run's length at seed 1 except ``decisions``, which is
2 cycles shorter (60,158 to 60,156). The partition's twelve runs take
353,531 core cycles as before, and the top's twelve 386,932. The
function checks on the mended bench (commit 660a44d, ``--only
bench,coverage,mutants``) gave the figures in the following table.

=========================  ===================  ===================
Figure                     Partition            Top
=========================  ===================  ===================
bench                      PASS, 12 runs        PASS, 12 runs
run time of the bench      44.9 s               44 s
lines, branches covered    100.0%, 99.4%        PASS (see below)
mutants caught             28 of 30             not finished
control mutants caught     18 of 20             not finished
=========================  ===================  ===================

The partition's survivors are numbers 2, 28, 97 and 107 of section 4, as
before. The top's coverage check passed with two items left uncovered,
the saturation branch of a port counter and that of ``late_count_q`` in
the sequencer, but its run ended without a report, so its percentages
are not known. The top's mutant check had written 93 mutant
runs when the sign-off process ended without a verdict. The cause was not
found (another sign-off run on the machine held 7.7 GB at the time), and
the check has not been run again. The machine was running a detailed
route throughout, so the run times are high for the same cycles.

The sweeps did not cover seeds above 40, ``+free_phases`` or
``+verilator+rand+reset``. With ``+verilator+rand+reset+2`` at seeds 1 to 5
and ``+verilator+rand+reset+1`` at seeds 2 to 5 the ``idle`` run passed on
the bench of 096ae71, so the assertion at the end of ``cdf_reg_bridge``, whose ``disable iff`` reads
``core_reset_q`` before the first core edge has loaded it, did not fire
there.


6. Survivors of the top function run
====================================

``signoff run signoff/cdf_top.toml --only function`` on the present RTL,
with the bench of commit 8cfabd9, caught 28 of 30 mutants and 18 of 20 in
control logic with the default seed. Its four survivors were traced at the
ports. Number 18 is visible there and is now caught by ``tx_reset_towers``
(commit 6452055). Number 90 is equal at the ports, and numbers 5 and 102
hold a clock gate open and cost only power.

The survivors and their answers are listed in the following table.

=====  ==================================================  ===============================================
No.    Mutant                                              Answer
=====  ==================================================  ===============================================
18     ``u_port1.u_tx_fifo.write_hold_q[0]`` stuck at 0:   Caught by ``tx_reset_towers``: a tower header
       the write hold after a transmit reset lasts one     offered in the second cycle of the hold must
       cycle instead of two                                join the word held in the gather
90     ``write_used != 4'd8`` stuck at 1 in                Equal at the ports: ``row_room`` is read only
       ``u_port0``'s ``row_room``                          while a partial row waits, and the FIFO then
                                                           always has a free row
5      ``g_port[3].u_lookup`` clock enable held open       Power only
       (``capture_valid_q`` term stuck at 1)
102    ``g_tower[2].u_merge_buffer`` clock enable held     Power only
       open (``write_valid`` term stuck at 1)
=====  ==================================================  ===============================================

Number 18. The write side of ``cdf_tx_fifo`` loads ``write_hold_q`` with 2
while it sees the transmit reset and counts it down after the release, so
``row_room`` stays 0 in the first two cycles after the release is seen. The
mutant turns the count of 1 into 0, and the gather may close a partial row
in the second cycle. ``egr_ready`` is computed from ``write_hold_next`` and
returns in the third cycle either way. A word held in the gather through
the reset therefore leaves alone, padded with fill words, where the unmutated
design adds the tower header that was offered in the second cycle.

The new segment at the end of ``tx_reset_towers`` stops every transmit clock
and sends an event of 34 words per tower, which leaves seven rows in each
FIFO and the 29th word in the gather. Every transmit reset is asserted as
the clocks resume, and released so that each port's reset synchronizer
output rises at least 20 ps from a core edge. With ``SOURCE_ENABLE`` at 0,
an announced event is emitted at once, so the broadcast places tower 0's
header in a chosen cycle. The bench measures that latency beforehand on a
free egress (7 cycles from broadcast to offer).

The check depends on exact cycle timing, because only a header first
offered in the second cycle of the hold tells the two designs apart. One
cycle earlier the header blocks the close in both, and one cycle later both
close the row first. The hold is therefore located from what the ports
show. Tower 0's header, offered before the hold ends, is taken on the
monitoring bus in the cycle in which ``egr_ready`` returns, the third of
the hold. A try whose header was not taken exactly one cycle after its
offer is repeated, up to three times, with the aim corrected by what it
showed, and the run fails if none hits. Every try checks the first row of
every port whose hold is known. The first aim assumes the two-stage
synchronizer of ``cdf_sync`` on the core side, and an ``egr_ready`` that
returns earlier than that allows fails the run.

Number 90. ``row_room`` feeds only ``row_close`` in ``cdf_tx_gather`` (line
53), which also needs a partial row (``count_q`` not 0). A word enters the
gather only when ``egr_ready`` is 1, and ``egr_ready`` is registered from
``write_used`` plus this cycle's write being at most 6 (``cdf_tx_fifo.sv``
lines 119 to 125). At most one row is written between that cycle and the
one in which the word joins its row, because a close needs a cycle without
an offer. No row is written while the partial row waits, so the FIFO holds
at most 7 rows then, and ``write_used != 4'd8`` is 1 whenever the other
terms of ``row_room`` are. During a transmit reset ``write_used`` is
undefined while the pointers clear, but ``write_hold`` masks it, and both
pointers are 0 when the hold ends. A core reset clears the gather.

Numbers 5 and 102. Each OR term of a clock gate enable stuck at 1 opens the
unit's gate in every cycle. In ``cdf_lookup`` and ``cdf_merge_buffer`` every
register with a reset either has an enable of its own or holds its value
whenever the enable is 0, so the extra edges change only the payload
registers, which are read only behind their valid bits (specification,
section 2.3), and the copy of ``SOURCE_ENABLE``, which the register bridge
changes together with ``config_write``. The RAMs see extra edges with their
enables at 0, which write nothing. The kit's model then drives unknown read
data, but the read data is used only in the cycle after a read
(``ram_read_data`` behind ``lookup_valid_q`` and ``table_served_q``, the
merge RAM's behind ``issue_cluster_q``). The proof of the sign-off command
did not finish on the whole top, so these mutants stand as survivors.

After the change, ``signoff run signoff/cdf_top.toml --only
bench,coverage,mutants -j 2`` and ``signoff run signoff/cdf_port.toml
--only bench,coverage -j 2`` were run on commit 6452055. Both gave SIGNOFF
PARTIAL with every check run passed. The top's mutants check caught number
18 in ``tower,tx_reset_towers`` and kept 5, 90 and 102 as survivors. The
partition's mutants were not run, because its bench runs neither
``tx_reset_towers`` nor any other changed segment. Equivalence, gate-level
simulation and the other groups were not run.

The figures before and after the change are listed in the following table.
The top's earlier figures come from the function run above, whose bench
lacks the three ``reset_link`` and ``skew`` checks of commits 2080ea9,
4978194 and cf33353. Those account for 2,899 of the 4,372 added cycles, and
the held rows for 1,473. The partition's earlier figures come from its
sign-off of run 37 on the bench of cf33353.

======================================  ==============  ==============
Figure                                  Before          After
======================================  ==============  ==============
Top mutants caught                      28 of 30        29 of 30
Top control mutants caught              18 of 20        18 of 20
Top lines and branches covered (%)      100.0, 99.60    100.0, 99.60
Top bench runs (s)                      41.1            40.9
Top ``tower,tx_reset_towers`` cycles    43,557          45,030
Top cycles over 12 runs                 384,035         388,407
Partition lines and branches (%)        100.0, 99.38    100.0, 99.38
Partition bench runs (s)                42.2            50.1
Partition cycles over 12 runs           353,531         353,531
======================================  ==============  ==============

The partition's runs are the same in every cycle, so its longer time is the
load of the machine, which was running a layout job. Both levels stay above
the 40 s that the sign-off command asks for the runs together, as before.

Weaknesses of the new check. It needs the header in one cycle out of
three, so it rests on the measured broadcast latency staying the same
between the measurement and each try, and on every tower offering its
header in the cycle that tower 0 shows. The retry path was not reached in
any run: the first try hit the second cycle at seeds 1, 2, 3, 5 and 6,
after ``tower`` and alone, and with ``+free_phases`` at seed 5. In scratch
runs with the mutant in a copy of ``cdf_tx_fifo.sv``, the run failed with
one error for ``u_port1`` alone and with eight for every port. With
``+free_phases`` a port whose reset was seen later than port 0's cannot
be checked in a try where the header did not wait.
