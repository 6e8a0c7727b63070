.. ============================================================================
.. specification.rst
.. Hyrax-ZSP design specification
.. ============================================================================

==============================
Hyrax-ZSP Design Specification
==============================

1. Design
=========

Hyrax-ZSP is a Zstandard sequence producer for one compression engine of a
computational-storage controller. It takes a 16 KiB block on a 128-bit
AXI4-Stream input, together with the block's incoming repeat-offset history,
and emits the block's Zstandard sequences (literal length, match length and
offset code) on a 64-bit valid/ready link to the entropy coder. It is built
in ASAP7 and runs at 1.0 GHz.

The block is split into four 4 KiB segments that are parsed side by side by
four copies of one hardened lane partition (``hyx_lane``, instances
``u_lane0`` to ``u_lane3``). Each lane sees its own segment and the one before
it. The top level (``hyx_top``) writes the block into a block buffer, hands
each lane its segment, merges the lanes' sequences in order, replays the true
repeat-offset history across the lanes, rescans the start of each segment for
repeat matches, and queues the result for the output port. Registers are read
and written over AHB-Lite on a separate fabric clock.

The ports, registers and the outcome of every conflict are given in the
interface description (``interface.rst``). This document gives the function
exactly enough for a bit-exact reference model, and the derived sizes,
budgets and margins of the implementation.

2. Terms and conventions
========================

The terms below are used throughout.

================== ===========================================================
Term               Meaning
================== ===========================================================
block              1,024 input beats of 16 bytes, 16,384 bytes in all
segment k          block bytes 4,096k to 4,096k + 4,095, parsed by lane k
window             a lane's 8 KiB store: the preceding segment at window bytes
                   0 to 4,095 and the lane's own segment at 4,096 to 8,191
history            three repeat offsets (rep1, rep2, rep3), 32 bits each
LL, ML             literal length and match length of a sequence
offset code        Zstandard's Offset_Value: 1 to 3 for a repeat, offset + 3
                   otherwise
================== ===========================================================

Byte i of beat b (``s_axis_tdata[8i+7:8i]``) is block byte 16b + i. Multi-byte
values are little-endian.

3. Function
===========

3.1 Sequence production
-----------------------

The output of a block is a list of sequences followed by one block-end word.
Decoding it with Zstandard's sequence execution rules (RFC 8878, section
3.1.1.5 of the Zstandard Compression Format), starting from the block's
incoming history, must give the block's bytes. The exact list is defined by
the lane parse (3.2), the lane encoding (3.3), the stitch (3.4) and the rescan
(3.5).

3.2 Lane parse
--------------

Each lane parses its own segment greedily with a hash table of the latest
positions.

Hash. For window byte address ``a``, let ``V`` be the 32-bit little-endian
value of window bytes ``a`` to ``a + 3``. The hash is bits 31:22 of
``(V * 0x9E3779B1) mod 2^32``, a number from 0 to 1,023.

Table. The table has 1,024 entries, each a 13-bit window address and a valid
bit. Every entry is invalid at the start of a lane's work on a block. An
insert of address ``a`` writes ``a`` into entry ``hash(a)`` and sets it valid.
A lookup of ``a`` reads entry ``hash(a)`` before ``a`` itself is inserted, so
it returns the latest earlier insert with the same hash.

Priming. A lane whose header says that a preceding segment exists (lanes 1 to
3) first inserts window addresses 3,072 to 4,095 in ascending order, which are
the last 1,024 positions of the preceding segment. The hashes of addresses
4,093 to 4,095 include the first bytes of the own segment, so priming needs
the own segment's first beat. Lane 0 has no preceding segment and does no
priming.

Parse. Own positions ``p`` run from 0 to 4,095, at window address
``a = 4,096 + p``. The parse starts at ``p = 0`` with a literal count of 0.

1. At a position ``p`` of at most 4,092, the lane looks up ``a`` and then
   inserts ``a``. If the entry was valid, its address ``c`` is the candidate.
   The match length ``L`` is the number of leading bytes that are equal at
   window addresses ``c`` and ``a``, and at most ``4,096 - p``, so a match
   never passes the segment's end. The copy may overlap (``a - c < L``).
2. If ``L`` is 4 or more, the lane emits a sequence with the literal count as
   LL, ``L`` as ML and ``a - c`` as offset. Positions ``p + 1`` to
   ``p + L - 1`` that are at most 4,092 are inserted without a lookup. The
   parse goes on at ``p + L`` with a literal count of 0.
3. Otherwise position ``p`` is a literal, the literal count goes up by one and
   the parse goes on at ``p + 1``.
4. Positions 4,093 to 4,095 are literals and are neither looked up nor
   inserted, since their four-byte prefix would pass the segment's end.

After the last position the lane emits an end-of-segment record whose LL is
the final literal count (0 to 4,096). A lane therefore emits at most 1,024
sequences and one end-of-segment record for each block.

3.3 Lane encoding
-----------------

Each lane encodes its offsets against a guessed history, which is the block's
incoming history for every lane. The guess uses the lane's own LL, without
literals carried from earlier segments. For each sequence it computes the offset code
with the rule of 3.6 and then updates its history with the rule of 3.6. The
lane record carries both the guessed code and the raw offset, so that the
stitch can recode it.

The lane record is laid out as follows.

======= =========================================================
Bits    Field
======= =========================================================
15:0    LL
31:16   ML (0 in an end-of-segment record)
47:32   guessed offset code (0 in an end-of-segment record)
60:48   offset, 1 to 8,191 (0 in an end-of-segment record)
61      end of segment
63:62   zero
======= =========================================================

3.4 Stitch and history replay
-----------------------------

The stitch takes the records of lane 0, then lane 1, lane 2 and lane 3, and
keeps two values across them: the true history, which starts as the block's
incoming history, and a carried literal count ``C``, which starts at 0.

For each segment k in turn:

1. Let ``R`` be the LL of lane k's first record, which is the length of the
   segment's leading literal run (the whole segment when the first record is
   the end-of-segment record).
2. The rescan of 3.5 runs with ``C`` and ``R``. On a hit it replays its repeat
   sequence, sets ``C`` to 0 and reduces the own LL of lane k's first record
   to ``R - j - M``.
3. Each lane record that is a sequence is replayed with LL equal to ``C`` plus
   its own LL, and ``C`` then becomes 0.
4. The end-of-segment record adds its own LL to ``C``.

Replaying a sequence computes its offset code from its offset, its LL and the
true history by the rule of 3.6, updates the true history by the same rule,
and writes the sequence word (LL, ML, code) to the output queue.

After lane 3's end-of-segment record, the stitch writes the block-end word,
whose LL is ``C``, with the block-end bit set and the framing-error bit of the
block. A block's output is therefore its sequences in block order and one
block-end word. A sequence whose final code differs from its lane's guess is
counted as recoded.

3.5 Rescan
----------

The rescan tests the start of each segment's leading literal run against the
true repeat offsets, which the lanes could not know. It reads the block buffer.

With ``C`` and ``R`` as in 3.4 and the true history as it stands before
segment k, the rescan tests positions ``j = 0, 1, ...`` up to
``min(15, R - 4)``, in order. No position is tested when ``R`` is below 4. At
position ``j`` the block address is ``B = 4,096k + j`` and the literal length
would be ``C + j``.

1. If ``C + j`` is above 0 the offsets tested are rep1, rep2, rep3, in that
   order. If ``C + j`` is 0 they are rep2, rep3 and rep1 - 1 (modulo 2^32),
   in that order, as Zstandard's zero-literal-length rule defines codes 1 to 3.
2. An offset ``o`` is tested only if ``1 <= o <= B``. An offset of 0 would
   compare bytes with themselves, and one above ``B`` would reach before the
   block.
3. The match length ``M`` is the number of leading bytes that are equal at
   block addresses ``B`` and ``B - o``, looking at 32 bytes at most, and it is
   at most ``R - j``, so that the match ends no later than the lane's first
   match.
4. The first test with ``M`` of 4 or more is a hit, and the rescan of the
   segment ends. The hit becomes a sequence with LL ``C + j``, ML ``M`` and
   offset ``o``. Its code is then 1, 2 or 3 by construction. The lane's first
   record keeps ``R - j - M`` as its own LL.

A hit is counted in the status figures. Without a hit the segment is
replayed as in 3.4 with nothing changed.

3.6 Offset codes and history
----------------------------

The encoder's code for offset ``o`` with literal length ``LL`` against the
history (rep1, rep2, rep3) is chosen as follows, taking the first that holds.

=========== ================ ==============
LL          Condition        Code
=========== ================ ==============
above 0     o = rep1         1
above 0     o = rep2         2
above 0     o = rep3         3
0           o = rep2         1
0           o = rep3         2
0           o = rep1 - 1     3
any         none of these    o + 3
=========== ================ ==============

The history is then updated as a Zstandard decoder does for that code.

=========== ======== ===============================
LL          Code     New (rep1, rep2, rep3)
=========== ======== ===============================
above 0     1        unchanged
above 0     2        (rep2, rep1, rep3)
above 0     3        (rep3, rep1, rep2)
0           1        (rep2, rep1, rep3)
0           2        (rep3, rep1, rep2)
0           3        (rep1 - 1, rep1, rep2)
any         4 or up  (o, rep1, rep2)
=========== ======== ===============================

3.7 Framing
-----------

A block starts with the first beat accepted after ``rst_n`` or after the
previous block. ``s_axis_tuser`` of that beat carries rep1 in bits 31:0, rep2
in bits 63:32 and rep3 in bits 95:64. It is ignored on every other beat.

A block ends at the beat with ``s_axis_tlast`` or at its 1,024th beat,
whichever comes first.

* ``s_axis_tlast`` on beat 1,023 is a good block.
* ``s_axis_tlast`` on an earlier beat ends the block early. The rest of the
  block is filled with zero bytes and the block is processed as if those zero
  beats had arrived.
* A 1,024th beat without ``s_axis_tlast`` completes the block, and the engine
  then accepts and discards beats up to and including the next beat with
  ``s_axis_tlast``.

Both errors set the framing-error bit of the block's block-end word and add
one to the framing-error count. A block that ends early and a block without
its ``s_axis_tlast`` are otherwise processed normally. The entropy coder drops
a block whose block-end word has the framing-error bit set.

4. Implementation
=================

4.1 Lane partition
------------------

The lane holds five units.

============ =================================================================
Unit         Function
============ =================================================================
receive      writes the own segment (``seg_*``) to window words 256 to 511 and
             the preceding segment (``link_in_*``) to words 0 to 255, and
             forwards the own segment on ``link_out_*``
hash         computes the hash of each position, looks it up and inserts it,
             with a bypass for table writes still in flight
match        reads candidate bytes from the window and compares them with
             the current bytes in steps of ``COMPARE_BYTES`` (8), extending
             a match to the segment's end
encode       forms LL, ML, offset and the guessed code from the lane's history
seqbuf       a 1,024-record FIFO, two records a word, whose head is presented
             on ``seq_*`` from a port register, followed by the
             end-of-segment record from a register of its own
============ =================================================================

The window is two ``fakeram_256x128`` macros interleaved by 16-byte word:
window word ``w`` (bytes 16w to 16w + 15) is row ``w >> 1`` of macro
``w & 1``. One cycle can read 16 bytes from any start, or 32 bytes from a
16-byte-aligned start. The hash table is two ``fakeregfile_128x64`` macros.
Entry ``e`` is field ``e[1:0]`` (16 bits, address in bits 12:0 and the valid
bit in bit 15) of row ``e[8:2]`` of macro ``e[9]``, so one read and one masked
write can be made each cycle. The sequence buffer is two ``fakeram_256x128``
macros holding 512 words of two records each, the older record in the low
half.

A compare reads the two window words from the candidate's address, so at
least 17 candidate bytes are at hand from any start, and takes the current
bytes from the lane's buffer of refilled window words. It looks at 9 bytes,
the 8 of its step and the one after. If all 9 are equal, the match goes on 8
bytes further with a new compare from both addresses plus 8, whose read is
issued when the parse reaches that position. Otherwise the number of leading
equal bytes ends the match. A match of ``L`` bytes therefore takes
``ceil(L / 8)`` compares: one for 4 to 8 bytes, two for 9 to 16 bytes and
three for 17 to 24 bytes. A compare is decided five cycles after its read is
issued, before the parse reaches the next step, so the parse goes on through a
long match at one position a cycle, inserting each position without a lookup.

Window writes have priority over reads, and a read of a window word that has
not been written for the current block waits. The own segment's beats have
priority over link beats. A link beat that meets an own beat on the same macro
waits in a two-entry skid buffer, and in each cycle the oldest entry whose
macro is free is written. Since the two entries always hold consecutive words
and the own beats alternate between the macros, an entry is written at least
every second cycle and no beat is lost.

The table is cleared after ``rst_n`` and after each parse ends, in 128 cycles
of full-row writes to both macros. ``lane_busy`` is high from the header beat
until the end-of-segment record has left the port and the table is clear, and
after ``rst_n`` until the first clearing is done.

4.2 Top level
-------------

The top holds the units below.

============ =================================================================
Unit         Function
============ =================================================================
distributor  accepts the stream, packs two beats per 32-byte word into the
             block buffer, sends a header beat to every lane and then each
             beat to the lane of its segment
stitch       takes the lanes' records in order through a six-entry skid buffer
             per lane, replays the history one sequence a cycle, and writes
             the output queue
rescan       reads the block buffer and tests repeat offsets at segment starts
outq         a 256-entry FIFO on one ``fakeram_256x64`` with a register bypass
regs         AHB-Lite slave, register file and the clock-domain crossings
power        clock gate enables for the four lanes and the top's core logic
============ =================================================================

The block buffer is two ``fakeram7_256x256`` macros interleaved by 32-byte
word: block word ``w`` (bytes 32w to 32w + 31) is row ``w >> 1`` of macro
``w & 1``, so one cycle reads 32 bytes from any start. Writes have priority
over rescan reads. The rescan of segment k starts once lane k's first record
is in the stitch and the block buffer holds block byte 4,096k + 63.

The header beat to each lane carries rep1, rep2 and rep3 of the incoming
history in ``seg_data[95:0]`` and, in ``seg_data[96]``, whether a preceding
segment exists (0 for lane 0, 1 for lanes 1 to 3). All other bits are zero.
The header is sent to all four lanes in the cycle after the block's first
beat is accepted, and the data beats follow. Each lane forwards its segment
on ``link_out_*`` two cycles after it arrives on ``seg_*``. Lane 0's link
input is tied to zero and lane 3's link output is left open.

The output queue bypasses its macro while the macro is empty. Once entries are
held in the macro, a pop has priority over a push and the stitch stalls until
the macro is empty again.

The next block's first beat is accepted once the previous block's block-end
word has entered the output queue, every lane's ``lane_busy`` is low, and
``CTRL.ENABLE`` is set. With a beat waiting, the next block's first beat is
accepted within 128 ``clk`` cycles after the previous block-end word enters
the output queue.

4.3 Size
--------

The lane was planned at about 22,000 cells with ``COMPARE_BYTES`` = 16, and
the top's own logic at about 14,000 cells. The first full pass synthesized
the lane at 24,625 standard cells, so ``COMPARE_BYTES`` is 8, the accepted
width nearest the planned lane. The narrower compare takes 1,937 cells out of
the match unit, in its byte alignment, compare and pipeline registers, and
13 from the rest of the lane. The synthesized sizes are listed below
(Yosys with LVT and SLVT cells, macros not counted as standard cells).

==================== ======== ========= ======= ========== ====== ==========================================
Level                Planned  Standard  Flops   Cell area  Macros Run
                     cells    cells
==================== ======== ========= ======= ========== ====== ==========================================
lane, 16 bytes       22,000   24,625    4,451   3,116 um2  6      frozen RTL, as synthesized for
                                                                  ``lane-signoff-5``
lane, 8 bytes        22,000   22,675    4,302   2,904 um2  6      lane synthesis at ``COMPARE_BYTES`` 8
top, own logic       14,000   21,329    5,368   2,964 um2  3      top synthesis at ``COMPARE_BYTES`` 8
design, 8 bytes      102,000  112,029   22,576  14,581 um2 27     four lanes and the top
==================== ======== ========= ======= ========== ====== ==========================================

No size was planned for each unit of the top, so its excess of 7,329 cells
over the plan cannot be assigned exactly. The largest unit is the stitch,
with 7,347 cells and 2,392 flops. Its four six-entry skid buffers hold 1,488
flops (62 bits an entry), and the two register stages each way on the four
lane channels hold 512. They keep one record a cycle across the registered
channel (6.2). The rescan is next with 6,008 cells, then the distributor with
2,407 and the block buffer's own logic with 2,264.

5. Clocks, resets and power
===========================

5.1 Clocks and modes
--------------------

The design has two clocks, listed below. They are asynchronous to each other.

======== ======== ========= ========== ========================================
Clock    Port     func      shift      Logic
======== ======== ========= ========== ========================================
clk      clk      1.000 ns  10.0 ns    lanes, distributor, stitch, rescan,
                                       output queue, core side of the registers
hclk     hclk     4.000 ns  10.0 ns    AHB-Lite slave and register file
======== ======== ========= ========== ========================================

In mode ``shift`` the scan enable is 1 and both clocks run at 100 MHz. Every
clock gate is an ``ICGx*`` cell whose SE pin is on ``scan_en``.

5.2 Resets
----------

``rst_n`` is asynchronous to both clocks. The top and each lane sample it
through a two-flop synchronizer of their own on the free-running clock, so
assertion and release take effect two ``clk`` edges after the pin changes.
All core flip-flops have synchronous resets, since no ASAP7 scan flop has an
asynchronous one, and every clock gate is held open while its domain is in
reset.

``hresetn`` is released synchronously to ``hclk``, as AMBA AHB requires. The
``hclk`` domain uses it directly as a synchronous reset, so a transfer whose
address phase is in the first ``hclk`` cycle after release is accepted.

Each domain samples the other's reset through a two-flop synchronizer. Both
ends of every handshake crossing are held clear while either reset is active,
and no new request is raised until the far side is out of reset. While
``hresetn`` is low the core sees ``CTRL`` at its reset value, 0x3. The
``hclk`` ends of the handshakes keep their values at the first ``hclk`` edge
of ``hresetn`` and are cleared from the next, and the copy of ``hresetn``
that the core samples falls one ``hclk`` edge after the registered reset, so
the core is in reset before any change that ``hresetn`` makes to a handshake
reaches it and stays so until after.

The effect of each reset is given below.

================ ==============================================================
Reset            Effect
================ ==============================================================
``rst_n`` alone  Clears the core, both lanes' state and the core side of every
                 crossing, and drops any block in flight and any sequence not
                 yet transferred. ``s_axis_tready`` and ``m_seq_valid`` are low
                 from the second rising ``clk`` edge after ``rst_n`` falls,
                 where the synchronized reset asserts, for as long as it is
                 asserted; a transfer at the first or second edge belongs to
                 the block that the reset drops. The register file and the
                 last status snapshot are kept. The core counters restart at
                 0.
``hresetn``      Clears the register file, the status snapshot and the
alone            ``hclk`` side of every crossing. The core goes on with its
                 block, and a snapshot in transfer is dropped.
both             Clears everything.
================ ==============================================================

The minimum lengths are listed below. Each covers the far domain's
synchronizer and the handshakes that the reset clears.

=========== ================================ =================================
Reset       Minimum length                   Reason
=========== ================================ =================================
``rst_n``   20 ns (20 ``clk`` cycles)        the ``hclk`` synchronizer needs
                                             two ``hclk`` edges, and one more
                                             ``hclk`` cycle clears the toggle
                                             ends (3 x 4 ns = 12 ns), with a
                                             margin for the phase of ``hclk``
``hresetn`` 4 ``hclk`` cycles (16 ns)        the ``clk`` synchronizer needs two
                                             ``clk`` edges and one more cycle
                                             clears the core toggle ends
=========== ================================ =================================

After ``rst_n`` is released, each lane clears its hash table (128 cycles).
``s_axis_tready`` rises once every lane is idle and the core clock branch has
been open for a cycle. With a beat waiting, the first beat is accepted within
135 ``clk`` cycles after ``rst_n`` rises.

5.3 Idle clock gating
---------------------

The power control drives one branch clock gate for each lane (the lane's
``clk_en``, which enables the lane's root gate at its tap) and one for the
top's core logic. A small ungated group stays on the top's free-running leaf:
the wake logic that watches ``s_axis_tvalid``, the reset synchronizers, the
core ends of the clock-domain crossings and the power control itself.

The core gate is open while any of the following holds.

* ``CTRL.GATE_EN`` is 0, or the core is in reset.
* ``s_axis_tvalid`` is high, or a block is in flight.
* A sequence is held in the stitch, the output queue or the output register.
* A command or a status snapshot is in transfer between the clocks.

``s_axis_tready`` comes from the ungated group and can be high only when the
core gate has been open in the previous cycle, so no beat is taken while the
distributor's clock is stopped. A lane's gate is open while ``CTRL.GATE_EN`` is
0, while the core is in reset, from the cycle before its header until its
``lane_busy`` falls, and while its ``lane_busy`` is high.

With no block in flight and the host polling status, only the ungated group,
the register file and the clock tree up to the gates toggle. The idle
standard-cell power is at most 15% of the power of the sustained workload.

6. Performance
==============

6.1 Cycle budget
----------------

The worst block at ``COMPARE_BYTES`` = 8, with full-rate input and a ready
output, has 1,024 sequences in every lane and the largest number of window
refill stalls. Its budget is listed below.

======================================================= ======== ============
Step                                                    Cycles   Ends at
======================================================= ======== ============
Lane 0 parse from beat 0, 4,096 positions, 256 stalls   4,370    4,370
Lane 1 priming (1,024) and parse, from beat 256         5,380    5,640
Stitch of lane 1, which tracks lane 1's parse           \-       5,640
Rescan of segment 2 and lane 2's 1,024 records          1,088    6,730
Rescan of segment 3 and lane 3's 1,024 records          1,088    7,820
Output queue and port                                   12       7,830
======================================================= ======== ============

The budget is the same at 16 bytes a compare. A stall comes from a candidate
read that meets a window refill, and a block of minimum matches asks for a
read at almost every position. A long match asks for one read every 8
positions and none between them, since its positions are not looked up.

The limit is 9,000 cycles from the first beat accepted to the block-end word
accepted at ``m_seq_*``, which leaves about 13%. The testbench reports the
worst block of its workload run as ``FIGURE block_cycles``. The workload
blocks measure as below at ``COMPARE_BYTES`` = 8 (bench run ``workload`` of
the function checks at ``COMPARE_BYTES`` 8).

===== ======================== ===========
Block Content                  Cycles
===== ======================== ===========
0     text-like                6,429
1     incompressible           6,013
2     all-minimum-match        7,681
3     all-zero                 5,860
4     period 2,000             5,866
5     mixed                    5,868
6     8-byte matches           6,227
7     15-byte matches          5,860
8     16-byte matches          5,860
9     long matches             5,860
===== ======================== ===========

The all-minimum-match block is the worst, at 7,681 cycles, 15% under the
limit. A block with few lane sequences ends near 5,860 cycles, when lane 3's
priming and parse are done.

6.2 Latency
-----------

A sequence leaves on ``m_seq_data`` at most 12 cycles after its lane's port
register presents its record, when ``m_seq_ready`` is high, every earlier
sequence has left and no rescan is running. The path is budgeted at 8 cycles:
2 in the channel from the lane to the stitch, 2 in the replay and recode, 2 in
the output queue bypass and 2 to the port. The stitch's ready to each lane is
registered and crosses the same 2-cycle channel, so each lane has a six-entry
skid buffer in the stitch to keep one record a cycle. An assertion in the
stitch checks the limit in every simulation.

7. RTL freeze
=============

The RTL under ``rtl/`` is frozen at commit ``ad9c3a4``. From there on a change
to it must carry, in its commit message, the report, review finding or failing
test that calls for it. At the freeze every bench run passes, the bench covers
99.0% of the lane's lines and 99.2% of its branches, and 99.3% of the lines
and 98.7% of the branches of the whole design. CI runs coverage at both levels
from the freeze on.

After the freeze ``COMPARE_BYTES`` was set to 8 in ``hyx_lane`` and
``hyx_lane_match``, since the first full pass synthesized the lane at 24,625
standard cells against the planned 22,000 (4.3, and change C1 of the design
review). The branch of the match unit that shortens a step when a read holds
too few bytes past its start is not reached at 8, since the 9 bytes of a
compare always fit in a read.

On the RTL of release 1.2 every bench run passes at both levels. The bench
covers 98.9% of the lane's lines and 98.8% of its branches, and 99.4% of the
lines and 98.6% of the branches of the whole design, and the mutant runs
catch 26 of 30 and 17 of 20 in the lane and 30 of 30 and 18 of 20 at the top
(runs ``func-lane-1`` and ``func-top-1``, ``signoff run --only
lock,design,bench,mutants,coverage`` at ``756b7c9``).
