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
the transmit FIFO's write side; they have not been traced at the ports,
and no test has been added for them yet.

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
