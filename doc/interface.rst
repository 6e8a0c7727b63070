.. ============================================================================
.. interface.rst
.. Ports, registers and conflict outcomes
.. ============================================================================

=============================
Hyrax-ZSP Interface Reference
=============================

1. Top-level ports
==================

The ports of ``hyx_top`` are listed below by interface. Every output is driven
from a register, except that ``s_axis_tready`` and ``m_seq_valid`` are each
their port register gated by the synchronized core reset, and every data
input is captured in a port register placed at its pin.

=================== ===== ====== ======= ========================================
Port                Dir   Width  Clock   Function
=================== ===== ====== ======= ========================================
``clk``             in    1      \-      core clock, 1.0 GHz
``rst_n``           in    1      async   core reset, active low
``s_axis_tdata``    in    128    clk     block bytes, byte 0 in bits 7:0
``s_axis_tuser``    in    96     clk     incoming history on a block's first beat
``s_axis_tlast``    in    1      clk     last beat of a block
``s_axis_tvalid``   in    1      clk     beat valid
``s_axis_tready``   out   1      clk     beat accepted when valid and ready
``m_seq_data``      out   64     clk     sequence word (section 2)
``m_seq_valid``     out   1      clk     word valid
``m_seq_ready``     in    1      clk     word accepted when valid and ready
``hclk``            in    1      \-      AHB-Lite clock, 250 MHz
``hresetn``         in    1      hclk    AHB-Lite reset, active low
``hsel``            in    1      hclk    slave select
``haddr``           in    12     hclk    byte address
``htrans``          in    2      hclk    transfer type
``hwrite``          in    1      hclk    write transfer
``hsize``           in    3      hclk    transfer size
``hwdata``          in    32     hclk    write data
``hready``          in    1      hclk    previous transfer complete
``hreadyout``       out   1      hclk    always 1 (no wait states)
``hresp``           out   1      hclk    always 0 (OKAY)
``hrdata``          out   32     hclk    read data
``scan_en``         in    1      \-      scan shift enable
``scan_in``         in    78     \-      scan chain inputs
``scan_out``        out   78     \-      scan chain outputs
=================== ===== ====== ======= ========================================

Scan chains 16k to 16k + 15 are lane k's, chains 64 to 75 are the top's
``clk`` chains and chains 76 and 77 its ``hclk`` chains. Twelve ``clk``
chains keep each under 500 flops, since the top holds about 5,200 ``clk``
flops of its own. In the RTL the scan
outputs are tied low, and the chains are stitched in the flow.

The stream and sequence ports follow AXI4-Stream handshake rules. A beat or
word is transferred in a cycle where valid and ready are both high, and a
source that raises valid keeps it and its data until the transfer.

2. Sequence word
================

Each word on ``m_seq_data`` is laid out as follows.

======= ===================================================================
Bits    Field
======= ===================================================================
15:0    literal length
31:16   match length (0 in a block-end word)
47:32   offset code (1 to 3 repeat, offset + 3 otherwise, 0 in a block-end
        word)
48      block end: this word carries the block's trailing literals
49      framing error (block-end word only)
63:50   reserved, zero
======= ===================================================================

3. Lane partition ports
=======================

The ports of ``hyx_lane`` are listed below. All are on ``clk``, and every
output comes from a register. The edge is that of the unmirrored partition.

=================== ===== ====== ====== =========================================
Port                Dir   Width  Edge   Function
=================== ===== ====== ====== =========================================
``clk``             in    1      centre clock tap, an M5 pin
``clk_en``          in    1      east   enable of the lane's root clock gate
``rst_n``           in    1      east   asynchronous reset, synchronized inside
``seg_valid``       in    1      east   segment beat valid (no ready)
``seg_header``      in    1      east   beat is the header
``seg_data``        in    128    east   header or segment bytes
``link_in_valid``   in    1      north  preceding segment beat valid
``link_in_data``    in    128    north  preceding segment bytes
``link_out_valid``  out   1      north  own segment beat, forwarded
``link_out_data``   out   128    north  own segment bytes, forwarded
``seq_valid``       out   1      east   lane record valid
``seq_data``        out   64     east   lane record (specification 3.3)
``seq_ready``       in    1      east   lane record accepted
``lane_busy``       out   1      east   lane is working on a block
``scan_en``         in    1      north  scan shift enable
``scan_in``         in    16     north  scan chain inputs
``scan_out``        out   16     north  scan chain outputs
=================== ===== ====== ====== =========================================

A segment is one header beat followed by 256 data beats, each a single cycle
with ``seg_valid`` high, with gaps allowed between beats. The header's
``seg_data[95:0]`` holds rep1, rep2 and rep3, and ``seg_data[96]`` says that a
preceding segment exists. Link beats are the preceding lane's data beats, in
order, without a header. ``link_out_*`` repeats each data beat of ``seg_*``
exactly two cycles later.

4. Registers
============

4.1 Access
----------

The registers are 32 bits wide and are reached over AHB-Lite with no wait
states. A transfer is taken in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high and ``hresetn`` is high. A write takes ``hwdata`` in its
data phase. A read returns ``hrdata`` in its data phase, so a read that
directly follows a write to the same register returns the written value.
Transfers of every size act on the whole register, and ``haddr[1:0]`` is
ignored. An address outside the map reads as 0 and ignores writes. ``hresp``
is always OKAY.

4.2 Map
-------

The register map is given below.

======= ================= ====== ============ =================================
Offset  Name              Access Reset        Function
======= ================= ====== ============ =================================
0x000   ID                RO     0x48595A50   identification
0x004   CTRL              RW     0x00000003   bit 0 ENABLE, bit 1 GATE_EN
0x008   CMD               WO     \-           bit 0 CLEAR_STATS (reads 0)
0x00C   STATUS            RO     0x00000000   bit 0 CMD_PENDING, bit 1
                                              SNAP_VALID, bits 15:8 SNAP_COUNT
0x010   BLOCKS            RO     0x00000000   blocks completed
0x014   FRAME_ERRORS      RO     0x00000000   blocks with a framing error
0x018   LAST_SEQUENCES    RO     0x00000000   sequence words of the last
                                              block, block-end word aside
0x01C   LAST_RECODED      RO     0x00000000   lane sequences of the last
                                              block whose code changed
0x020   LAST_RESCAN       RO     0x00000000   rescan hits, last block
0x024   LAST_CYCLES       RO     0x00000000   cycles of the last block
======= ================= ====== ============ =================================

Bits that the map does not name read 0 and ignore writes.

``CTRL.ENABLE`` lets the engine accept a new block. Clearing it stops new
blocks only, and a block in flight completes, as does a block whose first beat
is accepted before the change takes effect. ``CTRL.GATE_EN`` lets the power
control stop the lane and core clock branches while idle. Both bits reach the
core through two-flop synchronizers, so a change takes effect within three
``clk`` cycles after the write's data phase and two synchronizer stages.

Registers 0x010 to 0x024 are a snapshot, taken by the core when a block's
block-end word enters the output queue and passed to the ``hclk`` domain with
a toggle handshake. All six are loaded at one ``hclk`` edge, and at that edge
``SNAP_VALID`` is set and ``SNAP_COUNT`` goes up by one (modulo 256). Polling
these registers never wakes the core. The six registers are loaded within 4
``hclk`` cycles after the block-end word enters the output queue. ``BLOCKS``
and ``FRAME_ERRORS`` count from the last ``rst_n`` or ``CLEAR_STATS``.
``LAST_CYCLES`` counts from the block's first beat accepted to its block-end
word entering the output queue. With ``m_seq_ready`` high from the block's
first beat on, ``LAST_CYCLES`` is 2 less than the number of ``clk`` cycles
from the first beat's transfer to the block-end word's transfer.

Writing 1 to ``CMD.CLEAR_STATS`` sends a pulse to the core with a toggle
handshake, which sets ``CMD_PENDING`` until the core acknowledges.
``CMD_PENDING`` clears within 5 ``hclk`` cycles after the write's data phase.
The core clears ``BLOCKS`` and ``FRAME_ERRORS`` on receipt, opening its clock
gate if needed. The cleared counts are seen in the next snapshot.

5. Outcomes of conflicts
========================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
SRAM read of the word being written in the      the read returns the old word
same cycle (every macro)
Own beat and link beat to one window macro in   the own beat is written, the
the same cycle                                  link beat waits in the skid
                                                buffer, no beat is lost
Window write and window read on one macro       the write goes first, the read
                                                waits a cycle
Block buffer write and rescan read              the write goes first, the
                                                rescan waits
Output queue push and pop in one cycle, macro   the pop goes first, the stitch
not empty                                       stalls
Output queue push while the macro is empty and  the word bypasses the macro
the output register is free
``CMD`` write while ``CMD_PENDING`` is 1        ignored
``CLEAR_STATS`` reaching the core in the cycle  the clear goes first: the
in which a block-end word enters the output     block's snapshot and the counts
queue                                           after it include the block
``STATUS`` read in the data phase of a ``CMD``  ``CMD_PENDING`` reads 1
write that raises a command
``CMD`` write while the core is in reset        ignored (no request is raised
                                                until the core is out of reset)
AHB transfer while ``hresetn`` is low           ignored, ``hrdata`` reads 0
AHB transfer in the first cycle after           accepted
``hresetn`` rises
Snapshot load and a read in the same ``hclk``   the read returns the value
cycle                                           before the load; the next read
                                                returns the new snapshot
Reads of several snapshot registers across a    may mix two blocks; software
load                                            compares ``SNAP_COUNT`` before
                                                and after
``rst_n`` during a snapshot transfer            the transfer is dropped, the
                                                old snapshot stays
``hresetn`` during a snapshot transfer          the transfer is dropped, the
                                                cleared snapshot stays until
                                                the next block end
Block end while ``hresetn`` is low, or in the   no snapshot; the cleared
two ``hclk`` cycles after it rises              snapshot stays until the next
                                                block end
Block end in the third ``hclk`` cycle after     a snapshot may or may not be
``hresetn`` rises                               taken
``hresetn`` during a ``CMD`` transfer           the command may or may not
                                                take effect; it is never
                                                repeated
``rst_n`` during a ``CMD`` transfer             the command is dropped and
                                                ``CMD_PENDING`` clears
Stream beat while the core is in reset          not accepted (``s_axis_tready``
                                                is low)
Stream beat in the first cycle after the core   not accepted until every lane
reset ends                                      has cleared its table and the
                                                core gate is open
=============================================== ===============================
