.. ============================================================================
.. spec.rst  Calidris-DF switch core specification
.. ============================================================================

=========================================
Calidris-DF switch core specification
=========================================

1. Design
=========

Calidris-DF is the eight-port cluster-routing switch core of a track-trigger
data formatter. Each of its eight ports receives two 64b/66b lanes at
10.3125 Gb/s from the SerDes, recovers a stream of 32-bit pixel and strip
cluster words framed by event headers and trailers, and hands it to the core
clock. The core looks up each cluster's module ID in a per-port table, sends a
copy of the cluster to every tower whose bit is set in the table's 8-bit mask,
and collects the copies in a merge buffer per tower. Tower t emits each event
as one block of words, source by source, to the transmit side of port t,
which packs it onto two 20.625 Gb/s lanes.

The design has two levels. The port partition ``cdf_port`` holds the receive
and transmit link logic of one port and is hardened once and placed eight
times (``u_port0`` to ``u_port7``) under ``cdf_top``. The top's own logic holds
the lookup, switch and merge datapath and all 16 SRAM macros. It is built in
ASAP7 for a core clock of 1.202 GHz (period 831.7 ps).

The ports, the ``cfg_`` bus and the registers are given in the companion
document (Calidris-DF switch core: ports and registers).

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clock domains are listed in the following table. Every clock is
asynchronous to every other one in functional mode.

==================  ============  =============  ===================================
Clock               Frequency     Period (ns)    Logic
==================  ============  =============  ===================================
``core_clk``        1.202 GHz     0.8317         Partition core side, all top logic
``pN_rxL_clk``      156.25 MHz    6.3993 (min)   Lane logic, elastic buffer write
``pN_tx_clk``       312.5 MHz     3.2            Transmit packer and lanes
``reg_clk``         40 MHz        25.0           Register port side of the bridge
``scan_clk``        100 MHz       10.0           Every register, in scan shift only
==================  ============  =============  ===================================

The receive period of 6.3993 ns is 156.25 MHz plus 100 ppm. In the
``shift`` mode ``scan_mode`` and ``scan_en`` are held at 1 and a clock mux
(``cdf_clock_mux``) at the root of every functional clock in the top selects
``scan_clk``. There are 26 muxes: core, register, 16 receive and 8 transmit.

2.2 Resets
----------

Each clock domain has its own active-low reset input. It is asserted
asynchronously and released through a two-stage reset synchronizer
(``cdf_reset_sync``) in its domain. All other registers that hold control
state use synchronous resets, since no ASAP7 scan flip-flop has an
asynchronous reset, and payload registers have no reset (section 2.3). In scan
mode the synchronizer outputs are held released by ``scan_mode``. The
synchronized reset of a domain is ORed into the enable of every clock gate
that clocks a register with a reset, so that those registers are clocked
while the reset is asserted. The gates that clock only payload registers
(elastic buffer entries and head, transmit FIFO rows, gather word slots and
the configuration capture registers) open on their own writes alone, because
the far side of a FIFO may read a row or an entry until it sees the reset.

Each asynchronous FIFO is reset as one unit. The reset of either domain
reaches the other side through a ``cdf_sync`` synchronizer there, and is used
there synchronously: it clears that side's pointer, its synchronized copy of
the far pointer and every count derived from them in the same cycle. The side
that stays out of reset holds its transfer signals inactive while the other
side's synchronized reset is asserted, and for two further cycles after it
falls (the elastic buffer read, ``egr_ready``). This keeps every register of
the live domain synchronous to its own clock, and both pointers return to zero
together. The receive and transmit resets of one port are otherwise
independent of each other and of the core reset. The top also takes each
``pN_tx_rst_n`` into ``core_clk`` through a two-stage ``cdf_sync`` at tower N
(``g_tower[N].u_transmit_reset_sync``).

The minimum reset lengths are listed in the following table. Each covers its
own synchronizer (two cycles), the clock gate enable latency (one cycle), the
synchronizer of every far side that it must reach (three far cycles) and three
cycles of the slowest clock of every FIFO that it clears, rounded up.

================  ==============  ==========================================
Reset             Minimum (ns)    Slowest far side
================  ==============  ==========================================
``core_rst_n``    100             ``reg_clk``, 3 cycles (75 ns)
``pN_rxL_rst_n``  40              ``pN_rxL_clk`` itself, 6 cycles (38.4 ns)
``pN_tx_rst_n``   20              ``pN_tx_clk`` itself, 6 cycles (19.2 ns)
``reg_rst_n``     100             ``reg_clk`` itself, 4 cycles
================  ==============  ==========================================

What the rest of the design sees while one domain alone is in reset is listed
in the following table.

===================  ==================================================================
Reset asserted       Effect on the rest of the design
===================  ==================================================================
Receive lane L       That lane loses block and marker lock and its elastic buffer is
                     emptied on both sides. Deskew loses alignment, and an event that
                     was open at the port's ingress is closed with a truncated trailer.
                     After release the port resumes at the next marker pair.
Transmit             The transmit FIFO is emptied on both sides and ``egr_ready`` is 0.
                     Tower N goes on taking and emitting its events but discards
                     every word at its egress (section 6.3), so its descriptor and
                     region credits keep returning and no other tower or source
                     loses data. ``pN_txL_data`` is 0 during reset.
Core                 Every core register and the core side of every FIFO is cleared.
                     Receive lanes stay locked but write nothing into their elastic
                     buffers. The transmit lanes send idle blocks and markers. A register
                     access in flight is answered with ``reg_rdata`` 0.
Register             The register side of the bridge is cleared. An access in flight
                     is abandoned; the core side completes it and discards the answer.
===================  ==================================================================

No port accepts a transfer while the logic behind it is in reset. The logic
of a domain leaves reset on the second edge of its clock after the reset pin
rises, at the output of its two synchronizer stages, so the first cycle
served is the third after the pin rises. A receive block, a ``cfg_`` strobe or
a register access in that cycle is served normally, and one in the two cycles
before it is ignored, as during the reset. The top's core units that copy the
reset into a register of their own (the broadcast input and the sequencers)
leave reset one edge later, so the broadcast is served from the fourth
cycle.

2.3 Registers without a reset
-----------------------------

A register is payload when it holds a field of a word, request or message
that it carries unchanged (data, event ID, flags, tower mask, address or
source index), is loaded with that word, and is read only while a register
with a reset (a valid bit, a fill count or a pointer) marks the word present.
Payload registers have no reset. A register that a unit updates from its own
value (a state, a count, a pointer, a valid bit or a progress mask), or that
is read when no word is present, has a reset. The payload registers are
listed in the following table with the registers that qualify their reads.
Bits are counted in the synthesized netlists of the whole core, eight
partitions included.

======================  ===========================================================================  ======  =======================================
Unit                    Registers                                                                      Bits  Read only while
======================  ===========================================================================  ======  =======================================
``cdf_rx_lane``         ``scrambled_q``                                                                 928  ``block_lock_q``
``cdf_elastic_buffer``  ``entry_q``                                                                  28,032  ``read_select_q``, ``read_gray_q``
``cdf_elastic_buffer``  ``head_q``                                                                    1,168  ``head_valid_q``
``cdf_rx_unpack``       ``word_q``                                                                      256  ``row_active_q``
``cdf_rx_unpack``       ``open_event_q``                                                                 96  ``event_open_q``
``cdf_tx_gather``       ``word_q``                                                                      256  ``word_valid_q``
``cdf_tx_gather``       ``slot_q``                                                                      768  ``count_q``
``cdf_tx_fifo``         ``row_q``                                                                     8,192  ``write_binary_q``, ``read_binary_q``
``cdf_port_regs``       ``we_q``, ``addr_q``, ``wdata_q``                                               184  ``accepted_q``
``cdf_reg_bridge``      ``host_we_q``, ``host_addr_q``, ``host_wdata_q``                                 49  ``host_state_q``
``cdf_reg_bridge``      ``access_we_q``, ``access_addr_q``, ``access_wdata_q``                           49  ``access_state_q``
``cdf_reg_bridge``      ``unit_we_q``, ``unit_addr_q``, ``unit_wdata_q``                                 41  ``cfg_req_q``, ``table_request_q``
``cdf_reg_bridge``      ``answer_hold_q``                                                                32  ``finish_q``
``cdf_reg_bridge``      ``bcast_event_q``                                                                12  ``bcast_valid_q``
``cdf_reg_bridge``      ``status_event_q``                                                               12  ``status_valid_q``
``cdf_lookup``          ``capture_kind_q``, ``capture_data_q``                                          256  ``capture_valid_q``
``cdf_lookup``          ``table_data_q``                                                                256  ``table_served_q``
``cdf_lookup``          ``lookup_kind_q``, ``lookup_data_n_q``, ``lookup_byte_q``                       288  ``lookup_valid_q``
``cdf_source_queue``    ``arrival_mask_q``                                                               64  ``arrival_q``, ``drop_candidate_q``
``cdf_source_queue``    ``data_q``, ``mask_q``                                                        4,864  ``fill_q``, ``data_slot_q``
``cdf_source_queue``    ``entry_event_q``, ``entry_flags_q``                                            480  ``entry_filled_q``, ``trailer_valid_q``
``cdf_source_queue``    ``departed_entry_q``, ``trailer_overflow_q``, ``trailer_towers_q``              144  ``trailer_valid_q``
``cdf_crossbar``        ``write_source_q``, ``write_data_q``                                            264  ``write_valid_q``
``cdf_crossbar``        ``trailer_event_n_q``, ``trailer_flags_q``, ``trailer_overflow_q``              184  ``trailer_valid_q``
``cdf_allocator``       ``return_source_q``, ``return_count_q``                                          72  ``return_valid_q``
``cdf_merge_buffer``    ``write_address_q``, ``write_data_n_q``, ``half_lower_q``, ``half_upper_q``     360  ``copy_valid_q``
``cdf_merge_buffer``    ``trailer_event_q``, ``trailer_error_q``                                        832  ``trailer_valid_q``
``cdf_merge_buffer``    ``event_n_q``, ``count_n_q``, ``error_n_q``                                   4,864  ``queue_valid_q``, ``queue_read_q``
``cdf_sequencer``       ``announced_event_q``                                                            96  ``started_q``
``cdf_sequencer``       ``job_q``                                                                     1,408  ``job_fill_q``, ``job_read_q``
``cdf_sequencer``       ``issue_cluster_q``, ``issue_upper_q``, ``frame_word_q``                        264  ``issue_valid_q``
``cdf_sequencer``       ``word_n_q``                                                                    512  ``buffer_fill_q``, ``egr_valid_q``,
                                                                                                                   ``discard_valid_q``
``cdf_sequencer``       ``region_return_source_q``, ``region_return_count_q``                            72  ``region_return_valid_q``
``cdf_monitor``         ``west_q``, ``east_q``                                                           64  ``taken_q``
======================  ===========================================================================  ======  =======================================

The four-state reset run simulates both synthesized netlists with every
flip-flop unknown and every clock gate closed, on idle links. It applies a
power-up and then each reset alone at its minimum length, and samples every
control output on its own clock from its domain's release on: ``reg_ack``,
``reg_rdata`` while ``reg_ack`` is 1, ``scan_out`` and ``pN_txL_data``, and
at each partition ``ing_valid``, ``egr_valid``, ``egr_ready``, ``cfg_ack``,
and ``cfg_rdata`` while ``cfg_ack`` is 1. It fails if any of them is unknown,
or if any register outside the table is unknown after a reset. The run's list
of these groups is ``tb/fourstate/registers_without_reset.txt``.

3. Link protocol
================

3.1 Blocks
----------

Each lane carries 66-bit blocks, one per receive or transmit clock cycle.
Bits [1:0] of ``pN_rxL_data`` and ``pN_txL_data`` are the sync header and
bits [65:2] the payload, payload bit 0 being bit 2. The sync header is 2'b01
for a data block and 2'b10 for a control block; 2'b00 and 2'b11 are invalid.

The payload is scrambled by the self-synchronizing scrambler of polynomial
1 + x^39 + x^58, payload bit 0 first. The descrambled payload is called P
below. The transmit scrambler state is all ones after reset. The sync header
is not scrambled.

The block types are listed in the following table.

=============  ======  ============================================================
Block          Sync    Descrambled payload P
=============  ======  ============================================================
Data           01      Word 0 in P[31:0], word 1 in P[63:32]
Idle           10      P[7:0] = 8'h1E, P[63:8] = 0
Marker         10      P[7:0] = 8'h4B, P[15:8] lane number, P[23:16] marker
                       sequence number, P[63:24] = 40'hC3_96_5A_3C_A5
=============  ======  ============================================================

A control block of any other type, or a marker whose pattern or lane number is
wrong, is an error block. The receiver checks P[7:0] and the marker fields
only; the rest of an idle block is ignored.

3.2 Lane pairs and markers
--------------------------

The two lanes of a port are sent in step. In every transmit cycle both lanes
carry data blocks, both carry idle blocks, or both carry markers with the same
sequence number. A marker pair is sent every ``AM_INTERVAL`` blocks (register
``AM_INTERVAL``, default 256), so 255 of every 256 block slots carry data or
idle blocks. The sequence number increments by one, modulo 256, with each
marker pair.

The four words of a lane pair form a row, in the order lane 0 word 0, lane 0
word 1, lane 1 word 0, lane 1 word 1. Words of kind fill (2'b00 in bits
[31:30], section 4) pad a row and are discarded by the receiver.

3.3 Receive lane
----------------

Block lock follows the sync headers. A lane gains block lock after 64
consecutive blocks with valid sync headers, and loses it when 16 blocks with
invalid headers are seen within one window of 64 blocks. The windows are fixed
and start when lock is gained. While locked, each invalid header increments
``RXL_HEADER_ERRORS``, the one that ends the lock included.

Marker lock follows the markers that are received while the lane has block
lock. A lane gains marker lock when two valid markers are received exactly
``AM_INTERVAL`` blocks apart, and loses it after
four consecutive expected marker positions without a valid marker. While
locked, each expected position without a valid marker increments
``RXL_MARKER_ERRORS``. A valid marker at another position is written and
restarts the slot count, but does not move the expected position. Loss of
block lock also ends marker lock.

Each lane counts its blocks since the last valid marker, modulo 256. This slot
number is 0 for the marker itself. While the lane has block lock it writes
every data block and every valid marker into its elastic buffer, with the slot
number beside it. Idle blocks and error blocks are never written. A block that
arrives while the buffer is full is dropped and counted in ``RXL_OVERFLOWS``.

3.4 Elastic buffer
------------------

The elastic buffer of each lane is an asynchronous FIFO of ``EB_DEPTH`` entries
of 73 bits (marker flag, 8-bit slot number, 64-bit payload), written on the
lane's receive clock and read on ``core_clk``. Each entry register is clocked
only on its own write. Its pointers run over 2 x ``EB_DEPTH`` codes taken from
the middle of the reflected Gray sequence of n = ceil(log2(2 x ``EB_DEPTH``))
bits: the binary count runs from o = 2^(n-1) - ``EB_DEPTH`` to
o + 2 x ``EB_DEPTH`` - 1 and wraps to o, and the Gray code is
b xor (b >> 1). The two ends of that range differ in one bit, so every step of
the pointer, the wrap included, changes exactly one bit. Each pointer moves by
at most one code per edge of its own clock.

``EB_DEPTH`` is a parameter from 16 to 24. The lane skew that the buffers
absorb is ``EB_DEPTH`` minus 8 blocks, the 8 blocks covering the pointer
synchronizers, the deskew pipeline and the clock offset. A larger skew is not
supported. The port does not align while a steady one lasts, and one that
arises while the port is aligned can overflow the early lane's buffer
(``RXL_OVERFLOWS``) and make the port's words undefined until the alignment
ends. The read side
reports the buffer nearly full while at least ``EB_DEPTH`` - 4 entries wait
behind its head.

3.5 Deskew
----------

Deskew reads the two elastic buffers in step. Until it is aligned it discards
entries from each lane until the head of each is a marker, and every entry of
a lane without block lock. If the two markers have the same sequence number it
discards both and is aligned. Otherwise it discards the marker that is older
(modulo 256, lane 1 taken as older at a difference of 128, as for slot
numbers below) and keeps searching on that lane. A marker waits at its
head for the other lane's marker until the buffer of its lane is nearly
full, or for at most 8 x (``EB_DEPTH`` - 4) core cycles, and is then
discarded. The search therefore ends at the first marker pair that both
lanes carry, also after a reset of one lane or a marker with a wrong
sequence number.

While aligned, it takes the two heads as one row when both are data blocks
with the same slot number. If the slot numbers differ, the block with the
older slot number (modulo 256, lane 1 taken as older at a difference of 128)
has lost its partner: it is discarded and ``DESKEW_ERRORS`` increments. A data block facing a marker is discarded in the
same way. Two markers with equal sequence numbers are discarded together.
Two markers with different sequence numbers, a marker that waits past the
limit above, or loss of block lock on either lane, end the alignment and
increment ``DESKEW_ERRORS``.

3.6 Word stream and framing
---------------------------

``cdf_rx_unpack`` sends the four words of each row to the ingress stream, one
per core cycle and in row order, and drops fill words. It checks the framing:
a header opens an event, clusters belong to the open event and a trailer
closes it. A cluster or trailer with no open event is discarded and increments
``FRAMING_ERRORS``. A header while an event is open, or the end of alignment
while an event is open, first closes the open event with a trailer that
carries the open event's ID and the truncated flag, and increments
``FRAMING_ERRORS``. A trailer whose event ID differs from its header's is
passed with the header's ID and the truncated flag, without a count. Every
event that leaves the partition is therefore framed. Unpack takes four cycles
for a row, so fill words leave empty cycles.

3.7 Transmit
------------

``cdf_tx_gather`` collects the egress words of tower N into rows of four. A
row holds the end of one event and the start of the next where they meet. A
partial row is closed, padded with fill words, in the cycle after one in which
no egress word is offered, once the FIFO has a free row. While it has none, a
transmit reset included, the partial row waits and the next word taken joins
it. ``egr_ready`` is 1 while the FIFO has at least two
free rows, and falls in the cycle after a transmit reset is seen. Rows pass through ``cdf_tx_fifo``, an asynchronous
FIFO of 8 rows with Gray pointers that count rows, so that each pointer moves
by at most one code per edge of its clock.

``cdf_tx_pack`` sends one row per transmit cycle as a data block pair, an idle
pair when the FIFO is empty, and a marker pair in place of either every
``AM_INTERVAL`` blocks. The first blocks after a transmit reset are the marker
pair with sequence number 0. The lanes take 312.5 M rows a second, less one in 256
for markers, which is 1.035 words per core cycle against the tower's one.

4. Words
========

Every word on the link and on the ingress and egress streams is 32 bits with
its kind in bits [31:30]. The formats are listed in the following table.

===========  ======  ==========================================================
Word         Kind    Fields
===========  ======  ==========================================================
Fill         00      All other bits 0. Never on the ingress or egress stream.
Header       01      [23:12] bunch-crossing ID (passed, not used), [11:0] event ID
Cluster      10      [29:20] module ID, [19] 1 for strip, 0 for pixel, [18:0]
                     cluster data
Trailer      11      [12] truncated (set by the partition only), [11:0] event ID
===========  ======  ==========================================================

Bits not named are 0 when sent and ignored when received. The partition
passes them unchanged to the ingress stream, also in a trailer that it
rewrites (section 3.6). The tower's own
header and trailer on the egress stream are listed in the following table.

===============  ======  =====================================================
Word             Kind    Fields
===============  ======  =====================================================
Tower header     01      [19:12] mask of sources included, [11:0] event ID
Tower trailer    11      [29] closed by timeout, [28:20] clusters in the
                         event (0 to 256), [19:12] error mask, [11:0] event ID
===============  ======  =====================================================

Bit s of the error mask is set when source s is enabled and was not included,
or was included with a descriptor flag set (section 6.3). Event IDs are
compared modulo 4096: a is older than b when (b - a) mod 4096 lies in 1 to
2047.

5. Lookup and source queues
===========================

5.1 Lookup
----------

The ingress stream of port p is captured at the top (``cdf_lookup``). If bit p
of ``SOURCE_ENABLE`` is 0 the words are discarded there. For a cluster the
module ID addresses the table of port p: word ``module_id[9:2]`` of the
256x32 table RAM, byte ``module_id[1:0]``, gives the 8-bit tower mask, which
is ANDed with ``TOWER_ENABLE``. Headers and trailers pass beside the table
read with the same latency. ``SOURCE_WORDS[p]`` counts every word accepted.

The table RAMs have no reset. They keep their contents through every reset,
and after power-up they are undefined until written. A register access to the
table uses the RAM in a cycle in which no cluster reads it. A lookup in the same cycle goes first, and a lookup after the write
sees the new value. A row gives at most four words in consecutive cycles, or
five with a truncated trailer, and rows are at least six core cycles apart, so
an access waits at most five cycles.

5.2 Source queue
----------------

Each source has a cluster queue of 16 entries (cluster and remaining tower
mask) and a trailer queue of 4 entries. A cluster whose mask is 0 is discarded
and counted in ``SOURCE_UNROUTED[p]``.

A header reserves a trailer queue entry. If none is free, the whole event is
discarded (header, clusters and trailer), ``SOURCE_SKIPPED[p]`` increments and
the next accepted event's trailer carries the skipped flag. The clusters of a
skipped event are counted in neither ``SOURCE_UNROUTED[p]`` nor
``SOURCE_DROPS[p]``. A trailer fills its
reserved entry. Trailers are therefore never dropped.

A cluster that arrives while the cluster queue is full is dropped,
``SOURCE_DROPS[p]`` increments and its event's trailer carries the dropped
flag.

Each trailer entry records the number of clusters queued ahead of it since the
previous trailer. Only the head cluster requests, to every tower left in its
mask, and it leaves the queue once every copy is granted or discarded. No
cluster queued behind a trailer requests before that trailer has left, and it
requests at the earliest in the cycle after it left. Clusters of event N+1
therefore never pass trailer N.

The copies granted per source, tower and event are counted. A copy beyond the
32nd of one event to one tower is discarded instead of requesting, counted in
``SOURCE_OVERFLOWS[p]``, and sets that tower's bit of the event's overflow
mask. A region therefore never holds more than 32 clusters of one event, and
an event with more clusters cannot wait for its own region to drain.

5.3 Trailer bus
---------------

The head trailer leaves when every cluster ahead of it has left the cluster
queue and every enabled tower's descriptor queue for this source has room
(a descriptor credit). It goes in one cycle on the source's trailer bus to the
descriptor queues of all enabled towers, with its event ID and flags
(truncated, dropped, skipped and the 8-bit overflow mask), through the same
number of register stages as a granted cluster.

5.4 Allocator
-------------

Each tower has a round-robin allocator over the eight sources. Source s
requests tower t when its head cluster has bit t in its remaining mask and
tower t has a region credit for source s. The allocator grants one source per
cycle. The grant, the credit decrement and the head's mask update happen in
the same cycle. The priority pointer moves to the source after the granted
one.

A trailer leaves at most once in three cycles per source, so that the
allocators' registered descriptor credits have counted the previous one. A
cluster is dropped when 16 are queued at the start of its cycle, even if the
head leaves in that cycle.

Region credits start at 32 per tower and source. A credit is taken at a grant
and returned when the tower reads or discards that cluster. Descriptor credits
start at the descriptor queue depth, 4, and are returned when the tower takes
the descriptor.

6. Towers
=========

6.1 Merge buffer
----------------

Tower t has one ``fakeregfile_128x64`` merge RAM. Region s is rows 16s to
16s + 15, a ring of 32 clusters, cluster i in row 16s + i/2, half i mod 2
(lower half first). A cluster from source s is written at region s's write
pointer with the half mask, and the pointer advances. The tower counts the
writes of each source since that source's last descriptor, and a descriptor
arriving on the trailer bus takes that count and resets it. The write and the
descriptor of one source never arrive in the same cycle.

6.2 Event building
------------------

The sequencer of each tower emits events in order of event ID. After a core
reset it waits for the first broadcast, whose event ID becomes the current
event. Each broadcast with bit 15 set announces the event ID in bits [11:0].

For each source s the head of descriptor queue s is compared with the current
event N:

=================  =========================================================
Head               Meaning
=================  =========================================================
Older than N       Late. The descriptor is taken and its clusters discarded,
                   in order, and counted in ``TOWER_LATE[t]``.
Equal to N         Source s has delivered event N.
Newer than N       Source s skipped event N.
Empty queue        Source s has not delivered yet.
=================  =========================================================

Once no late descriptor is pending, event N is emitted when every enabled
source that is not absent has delivered or skipped it, or when the timeout has
expired. After N the current event is N+1, so every ID is emitted, empty if
need be. The sources included are fixed when the decision is taken; a
descriptor for N that arrives later is late. A descriptor written in the cycle
in which the timeout expires, or in the cycle in which the timeout's decision
would be taken, counts as arrived. Its source does not become absent, and the
event has no timeout flag unless another source is still awaited.
An event is emitted as complete in this way only if it has been announced or
some descriptor queue holds an entry, so that a tower whose sources are all
absent emits nothing until the broadcast announces more. Event N counts as
announced when it is not newer than the last broadcast ID, so the broadcast
must stay within 2047 events of the events that the sources deliver.
Descriptors of sources that are not enabled are classified in the same way,
but those sources are never waited for.
The timeout counts core cycles from the moment N became the current event or
was announced by the broadcast, whichever is later, up to ``TIMEOUT``. An
event that has not been announced never times out, so idle towers emit
nothing.

Without contention a trailer takes about 16 core cycles (13 ns) from a port's
receive pins to the towers' descriptor queues. About 9 are spent in the
partition (elastic buffer pointer synchronizer, deskew and unpack) and 7 on
the path of section 7 from the partition's output register. These figures
were measured at 1 ns resolution in a simulation of the testbench's tower
test on the RTL of commit 9a85f8b. ``TIMEOUT`` must cover this latency, the lead of the broadcast
over the data and the spread of one event's delivery over the ports
(section 8).

A source that has neither delivered nor skipped event N when its timeout
expires becomes absent, and is not waited for until a descriptor from it
arrives. The tower trailer's timeout bit is set only when such a source was
still awaited. Late descriptors are taken one at a time, ahead of the current
event's decision, so that discards keep the ring order of each region. An
included source's descriptor may leave its queue at the decision, but the
region credits of its clusters return only as they are read, and a later
discard of the same region waits behind those reads in the tower's job queue. Clusters of event N that arrive after N was emitted are late data,
and are discarded through their descriptor as above.

6.3 Emission
------------

The event is emitted as a tower header, the clusters of every included source
in source order (sources whose descriptor equals N, each in arrival order),
and a tower trailer. Descriptor flags (truncated, dropped, skipped and the
tower's own bit of the overflow mask) set the source's bit of the error mask.
The next event's header follows the trailer in the next cycle. Each tower
emits at most one word per core cycle and stalls while ``egr_ready`` is 0.

While the transmit reset of port t is asserted, tower t does not stall. It
sees the reset through its synchronizer two or three core edges after
``pt_tx_rst_n`` changes, and from the next edge every word in its egress
register is discarded in its cycle, with ``egr_valid`` at 0. The tower thus
takes descriptors and returns region credits as when it emits. The discard
ends after the first tower trailer once the reset is no longer seen, so the
first word offered after a transmit reset is a tower header. An event whose
header was accepted before the discard began loses the rest of its words.
Discarded words are not counted in ``TOWER_EVENTS[t]``,
``TOWER_TIMEOUTS[t]`` or ``TOWER_WORDS[t]``.

``TOWER_EVENTS[t]``, ``TOWER_TIMEOUTS[t]`` and ``TOWER_WORDS[t]`` count the
events, the timeouts and the words accepted at the egress, one cycle after
the word. ``TOWER_LATE[t]`` counts late clusters as they are discarded.

7. Cycle budget
===============

The path from a partition's cluster output to the merge-buffer write is listed
in the following table. It takes seven cycles without contention, against the
limit of eight.

=====  ==================================================  =============
Edge   Register or sample point                            Place
=====  ==================================================  =============
0      Partition output register (``ing_``)                Partition p
1      Ingress capture                                     Band, column p
2      Table address sampled                               Table RAM p
3      Mask selected, central queue written                Switch strip
4      Request, grant and queue update, in one cycle       Switch strip
5      Crossbar output register                            Switch strip
6      Repeater register at the tower                      Band, column t
7      Merge RAM write sampled                             Merge RAM t
=====  ==================================================  =============

8. Throughput
=============

At full offered line rate a port delivers 519.8 words per 1,000 core cycles,
or 517.8 with a marker every 256 blocks. A port must take in at least 515
without losing a word. A saturated tower must emit at least 990 words per
1,000 core cycles, counted at the egress over every cycle. The lanes of a port
take 1.035 words per core cycle (section 3.7), so the tower and not the link
limits the egress.

A tower is saturated when, at every trailer it emits, the next event is
complete with every descriptor at the head of its queue by the cycle before
that trailer. The decision takes two cycles from a new head to the job queue
(classification, then the decision), so the next header then follows the
trailer in the next cycle. A source whose share of an event at one tower is
32 clusters fills its region with that event. Its next event can only complete
as the region is read out, so such a load does not saturate the tower in this
sense.

The ports need not deliver one event at the same time, but the spread is
bounded. A tower holds a source's clusters of event N in its region until
every included source has delivered N and the tower reads them out.
Meanwhile a source whose share of N at that tower is k clusters can send
32 - k more clusters there, and 16 more of any tower into its cluster queue,
before it drops one. At full line rate a port delivers a word every 1.6 ns,
so the largest share of one source sets the bound. The trailer of N from the
last source must reach the tower, and N's clusters from the first source be
read, before that source has used this room. A difference of lane skew
between ports counts toward the spread, because a port delivers a row only
once its later lane has it. With independent lane skews of up to 8 blocks
(51 ns) per port and events of 20 to 30 clusters from each port to its own
tower, clusters are dropped in the first events.

9. Top-level structure
======================

9.1 Hierarchy
-------------

``cdf_top`` holds the eight partitions ``u_port0`` to ``u_port7`` and, for each
port p and tower t, the generate blocks ``g_port[p]`` (``u_lookup`` with its
``u_table_ram``, ``u_source_queue``) and ``g_tower[t]`` (``u_transmit_reset_sync``, ``u_allocator``,
``u_merge_buffer`` with its ``u_merge_ram``, ``u_sequencer``), together with
``u_crossbar``, ``u_reg_bridge`` and ``u_monitor``. Each RAM wrapper holds its
macro as ``u_macro``.

9.2 Internal interfaces
-----------------------

The signals between the top's units are listed in the following table. All
are registered at their source unless the table says otherwise.

===========================  =============================  ============================================
From, to                     Signals                        Meaning
===========================  =============================  ============================================
Lookup p to source queue p   ``valid``, ``kind``,           Word at edge 3, with the tower mask for a
                             ``data[29:0]``, ``mask[7:0]``  cluster (combinational from the table RAM)
Source queue s to            ``request[7:0]``               Head cluster's remaining mask, 0 while
allocators                                                  blocked; registered
Allocator t to source        ``grant[7:0]``                 One-hot over sources, combinational
queues
Source queue s to crossbar   ``head_data[29:0]``            The cluster that requested in the previous
                                                            cycle, from its slot by a registered one-hot
                                                            select, in step with the registered grant
Allocator t to crossbar      ``crossbar_grant[7:0]``        The grant of edge 4, registered, selecting
                                                            the source of tower t's copy
Source queue s to trailer    ``trailer_valid``,             Trailer leaving, with event ID, flags and
bus and allocators           ``trailer_event[11:0]``,       overflow mask
                             ``trailer_flags[2:0]``,        ([2] truncated, [1] dropped, [0] skipped),
                             ``trailer_overflow[7:0]``,     and the towers it goes to, taken from
                             ``trailer_towers[7:0]``        ``TOWER_ENABLE`` with the departure
Allocator t to source        ``desc_room[7:0]``             Descriptor credit of each source non-zero
queues
Crossbar to tower t          ``write_valid``,               Edge 5 copy, and each source's trailer bus
                             ``write_source[2:0]``,         at edge 5
                             ``write_data[29:0]``,
                             trailer bus of each source
Sequencer t to allocator t   ``region_return_valid``,       Region credits returned for one source
                             ``region_return_source``,
                             ``region_return_count[5:0]``
Sequencer t to allocator t   ``desc_return[7:0]``           One descriptor credit for each set bit
Sequencer t to partition t   ``egr_valid``, ``egr_kind``,   Egress stream
                             ``egr_data``
Synchronizer to sequencer t  ``transmit_reset``             Transmit reset of port t, through the
                                                            tower's ``cdf_sync`` on ``core_clk``
===========================  =============================  ============================================

9.3 Clock gating
----------------

The core clock of each lookup, source queue, allocator and tower is gated at
its branch point by a ``cdf_clock_gate``, opened while the unit holds work or
its upstream stage offers some, and always while its reset is asserted. In a
partition the core clock of the receive read side (deskew and unpack) is gated
by a non-empty elastic buffer, the transmit gather and FIFO write side by a
valid egress word or a partial row, and the configuration registers by their
write strobe. Each elastic buffer entry and transmit FIFO row is clocked only
on its own write, never by a reset.

10. Sizes and margins
=====================

The sizes of the buffers and the margins behind them are listed in the
following table.

=========================  ==========  ========================================================
Item                       Size        Derivation
=========================  ==========  ========================================================
Elastic buffer             16 to 24    Planned lane skew of 8 blocks plus 8 blocks of margin:
                                       two receive cycles for the read pointer to return, up
                                       to three core cycles for the write pointer to arrive,
                                       the deskew pipeline, and 100 ppm over a marker interval
Transmit FIFO              8 rows      Pointer round trip of two transmit and three core cycles
                                       plus the gather and pack stages is about 11 ns, or 3.2
                                       rows at 0.25 rows a core cycle; 8 rows leave twice that
Cluster queue              16          Contention of up to three sources on one tower for 30
                                       cycles at 0.52 clusters a cycle each
Trailer queue              4           One event in flight at the head, three behind it
Descriptor queue           4           Events fully written but not yet emitted, per source
Merge region               32          Clusters of one source held in one tower; also the
                                       largest share of one event that a tower keeps
Event ID                   12 bits     Modulo 4096, with at most 2047 events between any two
                                       that are compared
Timeout                    16 bits     Up to 65,535 core cycles (54.5 us), 1024 after reset
Marker wait                20 entries  ``EB_DEPTH`` - 4 entries, or 8 x (``EB_DEPTH`` - 4) core
                                       cycles (160) on idle links. A skew of ``EB_DEPTH`` - 8
                                       blocks, one block of lane phase and the read latency
                                       leave at most ``EB_DEPTH`` - 6 entries behind a marker
                                       when its partner arrives. After the discard the read
                                       pointer reaches the write side about two blocks before
                                       it would find ``EB_DEPTH`` entries. Eight cycles exceed
                                       the 7.7 core cycles of a block, so the cycle limit is
                                       longer than the supported skew too
=========================  ==========  ========================================================

The cell counts of each level at the first synthesis, the choice of
``EB_DEPTH`` that follows from them, and the partition outline are recorded in
the runs (section 11).

11. Floorplan, clocks and power
===============================

11.1 Partition
--------------

The partition is a portrait rectangle of aspect 1:1.5 at 58% utilization. Its
width is sqrt(A / (0.58 x 1.5)), rounded to the 0.054 um site and its height
to the 0.27 um row, where A is the standard-cell area with taps, clock and
repair buffers. Until the first routed run A is the scan netlist's area plus
15%. The receive path runs down the left half, from the lane logic at the
outer edge through the elastic buffers to the unpack logic at the inner edge,
and the transmit path up the right half. The SerDes ports are on the outer
edge, over the half of their path, and every other port is on the inner edge.
The partition routes on M1 to M6 and has its supply pins on M6.

11.2 Top
--------

The die has a north row of four partitions (ports 0 to 3, west to east)
placed R0 and a south row of four (ports 4 to 7) placed MX, so that every
outer edge faces its SerDes bank, with channels of at most 12 um between
neighbours. The band between the rows holds the top's logic. In each column
of the band the port's table RAM and its tower's merge RAM stand side by side
against the partition's inner edge, pin edges towards the column's logic.
The switch strip between the two RAM rows holds the source queues,
allocators and crossbar at the die's centre. The band is 150 um tall, which
its cells alone would not need: M1 to M5 are blocked over the partitions,
so the top's lower-layer wiring has only the band, the channels and the
edge strips. The top routes on M1 to M7, and its supply mesh is on M8 and
M9.

11.3 Clock trees
----------------

The core clock enters on the west edge at the band's centre line, passes its
scan mux, and is carried by a balanced trunk to the eight partition pins and
the top's branch gates. The insertion delay of 600 ps and the skew of 100 ps
across the hierarchy are shared out as listed in the following table.

==========================================  ==============  ===============
Segment                                     Insertion (ps)  Skew share (ps)
==========================================  ==============  ===============
Pin through the scan mux                    30
Top trunk to partition pins and branch      270             30
gates
Partition pin through its root gate         40
Partition tree to its registers             200             50
Margin                                      60              20
==========================================  ==============  ===============

Inside a partition every branch is balanced by delay cells placed below its
own clock gate, so that in idle only the trunk, the gates' clock pins and the
tree of the ungated registers switch. The top's registers and RAM clock pins
are balanced to the partitions' mean arrival. The receive and transmit clocks enter at the outer edges with 350 ps
of insertion and 80 ps of skew, of which each partition tree takes at most
250 ps and 50 ps.

11.4 Power
----------

Idle power (links locked on idle blocks, no events) must be at most 15% of
full-load power in standard cells, both taken at the typical corner. In idle
the receive lanes run their header check, descrambler and marker lock, the
elastic buffer read sides run their pointer synchronizers, the transmit sides
send idle and marker blocks, and the core clock runs only in the trunk and
each unit's free-running branch (section 9.3). The static IR drop is shared
out as 1% of the supply in the partition and 2% in the top.

11.5 Partition port budgets
---------------------------

A core-clock path between a partition register and a top register has
806.7 ps, the period less the setup uncertainty. The path is shared between
the two levels as listed in the following table. Each share is counted from
the mean clock arrival at the registers of its own level, and the
partition's constraints give the top's share as the input or output delay.

========================================  ==========  ================  ==================================
Partition ports                           Top (ps)    Partition (ps)    Reason for the share
========================================  ==========  ================  ==================================
``ing_``, ``egr_ready``, ``cfg_ack``,     550         256.7             Registered outputs, top capture
``cfg_rdata``                                                           up to half the die away
``cfg_req``, ``cfg_we``,                  400         406.7             The register bridge is on the
``cfg_addr``, ``cfg_wdata``                                             east edge
``egr_valid``, ``egr_kind``,              250         556.7             The tower's output register
``egr_data``                                                            stands beside the inner edge, and
                                                                        the gather gate's enable is timed
                                                                        to its early clock
========================================  ==========  ================  ==================================

The SerDes ports carry the chip's budgets plus 100 ps for the top's route to
the outer edge. The top has no register on a receive clock, so its timing
counts the receive inputs from the clock pin. The partition's flow therefore
repairs hold on the receive inputs from its clock pin, with 30 ps for the
top's input buffer, so that the delay of its own receive tree is matched
inside it.

12. Scan
========

Every register is replaced by a scan flip-flop after synthesis and stitched
into chains by location. The partition has four chains, one for each clock
domain (core, lane 0, lane 1, transmit); the top has twelve of its own, and
passes the partitions' 32 through. In ``shift`` mode every functional clock
is replaced by ``scan_clk`` at its root mux, every reset synchronizer is held
released, and every clock gate is opened by ``scan_en`` on its test enable. No
chain ends on the first stage of a synchronizer. Lockup latches (``DLLx1``)
stand where a chain crosses from one clock tree to another.

The chains of each level are listed in the following table, as stitched in
the placements of partition run 36 and top run 36t (RTL of commit 8000798). Chains of
SDFH flip-flops invert at each stage, so a chain returns its input inverted
when its length is odd. The top's chain 43 takes the ``reg_clk`` registers.

=========  ===========  ============  ==========================
Level      Chain        Clock         Flip-flops
=========  ===========  ============  ==========================
cdf_port   0            core          1,706
cdf_port   1            lane 0        1,878
cdf_port   2            lane 1        1,878
cdf_port   3            transmit      170
cdf_top    32 to 41     core          2,057 each
cdf_top    42           core          2,047
cdf_top    43           register      91
=========  ===========  ============  ==========================

12.1 Shift timing at the ports
------------------------------

In ``shift`` every port counts from the mean ``scan_clk`` arrival at the
top's registers, and the tester, or the chip's next chain, takes 3 ns of the
10 ns cycle on each side: inputs may change from 0 to 3 ns after that
arrival, and outputs must be valid 3 ns before the next one and hold until
it. Functional ports keep their functional setup budgets (the register
port's 12 ns take the 3 ns instead). Functional inputs reach only D pins,
which shift does not capture.

In ``shift`` every tree starts at ``scan_clk``. The core tree, which waits
for the partitions, sets the mean, and the register and transmit trees
reach their registers earlier. Each of those root muxes has delay cells on
its ``scan_clk`` leg, which carries a clock only in this mode, so that the
register port's and the transmit outputs change after the mean arrival.
The lane trees keep their own timing; their chain outputs, and the first
register of each of the top's core chains, have delay cells at the chain
link where hold is short.

The register bridge's ``access_*`` registers take the host registers across
from the register tree to the core tree, and its read data register takes
the answer back. Their hold is not counted in ``shift``, where their D pins
capture nothing, since the two trees can be matched there only as closely as
whole delay cells allow at both corners. The scan shift simulation, which
changes every functional input at each edge and still reads every chain
back, is the bench assertion behind it.
