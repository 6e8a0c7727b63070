.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=======================
Hyrax-ZSP Design Review
=======================

1. Result
=========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding was shown with
a failing case. A second set of cases came from a later reading of the plan
and the requirements. The findings, their fixes and the test or run that
covers each are listed below. The status column says whether that test or run
exists and passes on the current design.

2. First review
===============

The findings of the first review are listed below.

===== ============================================ ======== ============================================= ==================================== ==========
ID    Failing case                                 Severity Fix                                           Covered by                           Status
===== ============================================ ======== ============================================= ==================================== ==========
R1    A rescan hit at LL 0 was coded as code 1     high     At LL 0 the rescan tests rep2, rep3 and rep1  bench ``rescan`` and the 2,000-byte  see 4
      (rep1), which Zstandard reads as rep2.                minus 1 (codes 1 to 3), otherwise rep1 to     period block of ``workload``, with
      A 2,000-byte-period block decodes wrong.              rep3, and the hit is replayed (spec 3.5).     model and bench decode
R2    The kit's fakeram models OR writes into the  high     Own models of all four macro types with plain every bench run has two or more        see 4
      old word, and the fakeregfile model has the           overwrite, next-cycle read and old data on    blocks with different data
      wrong ports. Every later block corrupts.              read-during-write (``rtl/models``).
R3    Link word 254 and own word 256 reach the     high     The own beat writes first and the link beat   assertion in the lane's receive      see 4
      even window macro in one cycle, and neither           waits in a two-entry skid buffer (spec 4.1).  unit, all bench runs at full rate
      input can stall.
R4    The single-port output FIFO halves its rate  medium   Bypass while empty, pop priority once words   bench ``stalls`` and ``workload``    see 4
      after an output stall.                                are held (spec 4.2).                          ``block_cycles``
R5    Two 16-byte banks cannot read 32 unaligned   high     16 bytes from any start for the first         ``block_cycles`` of ``workload``     see 4
      bytes in one cycle, and the worst lane goes           compare, aligned reads for extension          (incompressible and
      past 9,000 cycles.                                    (spec 4.1).                                   all-minimum-match blocks)
R6    The first beat is lost while the core branch high     ``s_axis_tready`` comes from ungated logic    bench ``idle``                       see 4
      is gated, or a word is held in a stopped              and the core gate stays open while any word
      output register.                                      is held (spec 5.3).
R7    An AHB transfer in the first cycle after     high     ``hresetn`` is a synchronous reset of the     bench ``regs``                       see 4
      ``hresetn`` is dropped by a synchronizer.             ``hclk`` domain, with no synchronizer.
R8    Resetting one side of a toggle crossing      high     Cross-synchronized resets clear both ends,    bench ``reset_sweep``                see 4
      replays a pulse or loads a stale snapshot.            no request until the far side is out.
R9    Framing never recovers after an early        medium   End at ``tlast`` or beat 1,024, zero fill,    bench ``framing``                    see 4
      ``tlast`` or a mid-block reset.                       discard to the next ``tlast``, flag bit 49.
R10   The sequence output budget looked used up    none     Not a fault. Port budgets count from the      ``signoff`` sdc and slack items at   open
      by the clock insertion.                               mean clock arrival at the registers.          the top
R11   Skew over-committed, with SRAM clocks early  medium   Ungated registers on a padded leaf, SRAM      project skew, insertion and          open
      and little hold margin at FF.                         clocks at register arrival, delay cells.      hold-buffer reports
R12   The outline at 54% of the synthesized area   medium   Outline set from the expected routed area.    project utilization report on the    open
      overshoots 56% once scan and repair add.                                                        routed lane
R13   The cycle table did not add up.              medium   Recomputed, worst block about 7,830 cycles.   ``block_cycles`` of ``workload``     see 4
R14   The 8-cycle latency relies on one record a   medium   Six-entry skid buffer per lane in the         latency assertion in the stitch,     see 4
      cycle over a 2-cycle channel.                         stitch.                                       every bench run
===== ============================================ ======== ============================================= ==================================== ==========

3. Second review
================

The cases of the second reading are listed below.

===== ============================================ ======== ============================================= ==================================== ==========
ID    Failing case                                 Severity Fix                                           Covered by                           Status
===== ============================================ ======== ============================================= ==================================== ==========
S1    With the frame's starting history 1, 4, 8    high     A repeat offset is tested only if it is at    bench ``rescan`` and the history     see 4
      and 20 leading literals, the rescan tested            least 1 and at most the tested position's     1, 4, 8 block of ``workload``, with
      offset 0, which always hits, and offsets              distance from the block's start (spec 3.5).   decode
      that reach before the block.
S2    ``hresetn`` alone while the core branch is   high     The core ends of the crossings sit on the     bench ``regs`` (``hresetn`` and a    see 4
      gated could not clear the core end of a               free-running leaf, so they clear and          command while idle)
      toggle pair, so the old snapshot was loaded           acknowledge while the core is gated
      again, and a command written while idle               (spec 5.3).
      waited for stream data.
===== ============================================ ======== ============================================= ==================================== ==========

4. Status
=========

The status of each test or run is kept in the README's table of results,
with the commit that produced it.
