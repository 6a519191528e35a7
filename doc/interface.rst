.. ============================================================================
.. interface.rst  Ports, buses and registers of the switch core
.. ============================================================================

=============================================
Calidris-DF switch core: ports and registers
=============================================

This document gives what is seen at the ports of ``cdf_top`` and of the port
partition ``cdf_port``, the internal ``cfg_`` bus, and every register. Word
formats, the link protocol and the event-building rules are given in the
specification (Calidris-DF switch core specification). All buses are
little-endian, and every register is 32 bits wide.

1. Top-level ports
==================

The ports of ``cdf_top`` are listed in the following table. N is the port
index 0 to 7 and L the lane index 0 or 1. Every input and output is sampled or
launched on the rising edge of its clock.

================================  =====  =======  ==============  ===================================================
Port                              Dir    Width    Clock           Function
================================  =====  =======  ==============  ===================================================
``core_clk``                      in     1                        Core clock, 1.202 GHz
``core_rst_n``                    in     1        async           Core reset, active low
``pN_rxL_clk``                    in     1                        Recovered receive clock of lane L, 156.25 MHz
``pN_rxL_rst_n``                  in     1        async           Receive lane reset, active low
``pN_rxL_data``                   in     66       ``pN_rxL_clk``  Received 66-bit block
``pN_tx_clk``                     in     1                        Transmit clock of port N, 312.5 MHz
``pN_tx_rst_n``                   in     1        async           Transmit reset, active low
``pN_txL_data``                   out    66       ``pN_tx_clk``   Transmitted 66-bit block
``bcast_data``                    in     16       ``core_clk``    Event-ID broadcast
``mon_data``                      out    32       ``core_clk``    Monitoring bus
``reg_clk``                       in     1                        Register port clock, 40 MHz
``reg_rst_n``                     in     1        async           Register port reset, active low
``reg_req``                       in     1        ``reg_clk``     Access request
``reg_we``                        in     1        ``reg_clk``     Write when 1, read when 0
``reg_addr``                      in     16       ``reg_clk``     Word address
``reg_wdata``                     in     32       ``reg_clk``     Write data
``reg_ack``                       out    1        ``reg_clk``     Access done
``reg_rdata``                     out    32       ``reg_clk``     Read data, valid while ``reg_ack`` is 1
``scan_clk``                      in     1                        Scan shift clock, 100 MHz
``scan_mode``                     in     1        static          1 in scan modes: clocks from ``scan_clk``, resets held released
``scan_en``                       in     1        ``scan_clk``    Shift enable
``scan_in``                       in     44       ``scan_clk``    Scan chain inputs
``scan_out``                      out    44       ``scan_clk``    Scan chain outputs
================================  =====  =======  ==============  ===================================================

While ``pN_tx_rst_n`` is low, tower N discards its events instead of holding
them (specification, section 6.3).

Scan chains 4N to 4N + 3 run through partition ``u_portN`` (core, lane 0,
lane 1 and transmit domain, in that order). Chains 32 to 43 run through the
top's own registers. Until scan insertion ``scan_out`` is driven low.

2. Partition ports
==================

The ports of ``cdf_port`` are listed in the following table. The outer edge
carries the SerDes ports, the inner edge everything else.

=====================  =====  =====  ============  ========================================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  ========================================================
``rx0_clk``            in     1                    Receive clock, lane 0
``rx0_rst_n``          in     1      async         Receive reset, lane 0
``rx0_data``           in     66     ``rx0_clk``   Received block, lane 0
``rx1_clk``            in     1                    Receive clock, lane 1
``rx1_rst_n``          in     1      async         Receive reset, lane 1
``rx1_data``           in     66     ``rx1_clk``   Received block, lane 1
``tx_clk``             in     1                    Transmit clock
``tx_rst_n``           in     1      async         Transmit reset
``tx0_data``           out    66     ``tx_clk``    Transmitted block, lane 0
``tx1_data``           out    66     ``tx_clk``    Transmitted block, lane 1
``core_clk``           in     1                    Core clock
``core_rst_n``         in     1      async         Core reset
``ing_valid``          out    1      ``core_clk``  Ingress word valid
``ing_kind``           out    2      ``core_clk``  Ingress word kind, equal to ``ing_data[31:30]``
``ing_data``           out    32     ``core_clk``  Ingress word
``egr_valid``          in     1      ``core_clk``  Egress word valid
``egr_kind``           in     2      ``core_clk``  Egress word kind, equal to ``egr_data[31:30]``
``egr_data``           in     32     ``core_clk``  Egress word
``egr_ready``          out    1      ``core_clk``  Egress word accepted when valid and ready
``cfg_req``            in     1      ``core_clk``  Register access, one-cycle strobe
``cfg_we``             in     1      ``core_clk``  Write when 1
``cfg_addr``           in     6      ``core_clk``  Register index
``cfg_wdata``          in     32     ``core_clk``  Write data
``cfg_ack``            out    1      ``core_clk``  Access done, two cycles after ``cfg_req``
``cfg_rdata``          out    32     ``core_clk``  Read data, valid while ``cfg_ack`` is 1, else 0
``scan_mode``          in     1      static        Scan mode
``scan_en``            in     1      scan          Shift enable
``scan_in``            in     4      scan          Chains: core, lane 0, lane 1, transmit
``scan_out``           out    4      scan          Chain outputs, low until scan insertion
=====================  =====  =====  ============  ========================================================

``ing_valid`` has no ready, because the link behind it has no flow control.
``ing_valid``, ``ing_kind``, ``ing_data``, ``egr_ready``, ``cfg_ack`` and
``cfg_rdata`` leave the partition from registers. At the first core edge
after ``core_rst_n`` falls, ``egr_ready`` therefore still shows the cycle
before. A word taken at that edge is lost with the reset, which clears the
tower that sent it as well. ``egr_valid`` can fall before its word is
accepted, when tower N begins to discard during a transmit reset of its
port.

3. Register port
================

The register port is a four-phase handshake on ``reg_clk``. The host sets
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds all
four until ``reg_ack`` rises. ``reg_ack`` rises once the access is complete, with
``reg_rdata`` valid for a read (0 for a write). The host then lowers ``reg_req``,
and ``reg_ack`` falls within three ``reg_clk`` cycles. A new request may start
once ``reg_ack`` is 0. The bridge samples the request on ``reg_clk``, carries it
to ``core_clk`` by a toggle through ``cdf_sync``, performs it there and returns a
toggle. An access takes about six ``reg_clk`` cycles. A read ignores
``reg_wdata`` and changes no register.

The address map is listed in the following table. Addresses are word
addresses. A read of an unmapped address returns 0, and a write to it or to a
read-only register is ignored, with ``reg_ack`` as usual.

====================  ==========================================================
Address               Contents
====================  ==========================================================
0x0000 to 0x00FF      Global registers and top-level counters (section 4)
0x1000 + 0x40 p + a   Register a (0 to 63) of port partition p, over its ``cfg_``
                      bus (section 5)
0x8000 + 0x100 p + i  Word i (0 to 255) of port p's module-to-tower table
====================  ==========================================================

A table word holds the masks of modules 4i to 4i + 3, module 4i in bits [7:0].
A table access waits for a cycle in which no cluster reads the table (see the
specification, section 5.1). A lookup in the same cycle as a table write reads
the old value; every later lookup reads the new one.

4. Global registers
===================

The global registers are listed in the following table. Counters marked sat
are 16 bits wide and stop at 0xFFFF; those marked wrap are 32 bits wide and
wrap to 0. Any write to a counter clears it. A hardware increment in the same
cycle as the clearing write is kept, so the counter then reads 1. A read in
the cycle of a hardware increment returns the count before the increment.
Bits outside a register's fields read 0 and are ignored on a write.
Words that a tower discards during a transmit reset of its port are not
counted.

=========  =======================  ====  ==========  =================================================
Address    Name                     Type  Reset       Function
=========  =======================  ====  ==========  =================================================
0x0000     ``ID``                   RO    0xCDF00001  Design identifier
0x0001     ``SOURCE_ENABLE``        RW    0xFF        [7:0] ports whose ingress is taken in and waited for
0x0002     ``TOWER_ENABLE``         RW    0xFF        [7:0] towers that receive copies and trailers
0x0003     ``TIMEOUT``              RW    1024        [15:0] event timeout in core cycles
0x0004     ``MON_SELECT``           RW    0           [4:0] monitoring bus source
0x0005     ``BCAST_STATUS``         RO    0           [16] a broadcast was seen, [11:0] last event ID
0x0010+p   ``SOURCE_WORDS[p]``      wrap  0           Words taken in from port p
0x0018+p   ``SOURCE_DROPS[p]``      sat   0           Clusters dropped, cluster queue full
0x0020+p   ``SOURCE_SKIPPED[p]``    sat   0           Events discarded, no trailer entry free
0x0028+p   ``SOURCE_UNROUTED[p]``   sat   0           Clusters discarded with an empty tower mask
0x0030+p   ``SOURCE_OVERFLOWS[p]``  sat   0           Copies discarded beyond 32 of one event to one tower
0x0040+t   ``TOWER_EVENTS[t]``      wrap  0           Events emitted by tower t
0x0048+t   ``TOWER_TIMEOUTS[t]``    sat   0           Events closed by the timeout
0x0050+t   ``TOWER_LATE[t]``        sat   0           Late clusters discarded
0x0058+t   ``TOWER_WORDS[t]``       wrap  0           Words emitted by tower t
=========  =======================  ====  ==========  =================================================

Changes of ``SOURCE_ENABLE`` and ``TOWER_ENABLE`` take effect on the next word
boundary of each stream. They are meant to be set while the links are idle;
an event that is in flight when its source or tower is disabled may be emitted
incomplete. ``TIMEOUT`` may be changed at any time and applies to the running
count from the next cycle. With ``TIMEOUT`` 0 an announced event that still
awaits a source times out at once.

The monitoring bus shows the source that ``MON_SELECT`` chooses, from a
register, two cycles after the word is seen. The sources are listed in the
following table.

==============  ===========================================================
``MON_SELECT``  ``mon_data``
==============  ===========================================================
0               0
1 to 8          Ingress word of port ``MON_SELECT`` - 1, 0 in cycles without one
9 to 16         Egress word of tower ``MON_SELECT`` - 9, 0 in cycles without one
17              Broadcast status, as ``BCAST_STATUS``
18 to 31        0
==============  ===========================================================

The broadcast input ``bcast_data`` is read every core cycle. Bit 15 marks a
cycle that announces the event ID in bits [11:0], and bits [14:12] are
ignored. ``BCAST_STATUS`` takes a broadcast in the third cycle after the one
in which ``bcast_data`` carries it, so ``MON_SELECT`` 17 shows it in the
fifth.

5. Port partition registers
===========================

Each partition holds the registers listed in the following table, reached from
the top over its ``cfg_`` bus. ``cfg_req`` is a one-cycle strobe, and
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are sampled with it. The partition
registers the request at its edge and performs it in the next cycle, in which
a write takes effect and a read takes its value. ``cfg_ack`` is 1 for one
cycle, two cycles after ``cfg_req``. Strobes may follow each other in
consecutive cycles, and each is answered two cycles after it. A strobe while
the core side is in reset, or in the two cycles before the first one served
(specification, section 2.2), is acknowledged in the same way with
``cfg_rdata`` 0 and has no effect. Error counters are 16 bits wide, stop at
0xFFFF and are cleared by any write, with the same rules as the global
counters, including the read in the cycle of an increment. Bits outside a
register's fields read 0 and are ignored on a write. Events in a receive domain reach their counter through a toggle
synchronizer and are counted within four core cycles.

====  =======================  ====  =======  ============================================================
a     Name                     Type  Reset    Function
====  =======================  ====  =======  ============================================================
0     ``LANE_STATUS``          RO    0        [0] lane 0 block lock, [1] lane 0 marker lock, [2] lane 1
                                              block lock, [3] lane 1 marker lock, [4] deskew aligned,
                                              [5] lane 0 in reset, [6] lane 1 in reset, [7] transmit in reset
1     ``AM_INTERVAL``          RW    256      [15:0] blocks from one marker pair to the next; below 16 acts as 16
                                              and reads back as written
2     ``RX0_HEADER_ERRORS``    sat   0        Invalid sync headers on lane 0 while locked
3     ``RX1_HEADER_ERRORS``    sat   0        Invalid sync headers on lane 1 while locked
4     ``RX0_MARKER_ERRORS``    sat   0        Missing or bad markers on lane 0 while locked
5     ``RX1_MARKER_ERRORS``    sat   0        Missing or bad markers on lane 1 while locked
6     ``RX0_OVERFLOWS``        sat   0        Blocks dropped on lane 0, elastic buffer full
7     ``RX1_OVERFLOWS``        sat   0        Blocks dropped on lane 1, elastic buffer full
8     ``DESKEW_ERRORS``        sat   0        Blocks discarded without a partner, and losses of alignment
9     ``FRAMING_ERRORS``       sat   0        Framing errors of the word stream
====  =======================  ====  =======  ============================================================

``LANE_STATUS`` bits from a receive or transmit domain are synchronized into
``core_clk`` and lag by up to three core cycles. ``AM_INTERVAL`` is used by the
receive and transmit domains as a static value: it must be changed only while
the lanes are in reset or unlocked, and it takes effect within three cycles of
each clock.
