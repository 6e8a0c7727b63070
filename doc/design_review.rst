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
covers each are listed in the tables below. Bench run names refer to the
testbench (``tb/README.rst``), and a status of passes means that the named run
passes on the current design.

2. First review
===============

The findings of the first review are listed below.

===== ================================== ======== ================================== ============================== ============
ID    Failing case                       Severity Fix                                Covered by                     Status
===== ================================== ======== ================================== ============================== ============
R1    A rescan hit at LL 0 was coded as  high     At LL 0 the rescan tests rep2,     bench rescan, and the          passes
      code 1 (rep1), which Zstandard              rep3 and rep1 minus 1 (codes 1 to  2,000-byte period block of
      reads as rep2, so a 2,000-byte-             3), otherwise rep1 to rep3, and    workload, exact words and
      period block decoded wrong.                 the hit is replayed (specification decode
                                                  3.5).
R2    The kit's fakeram models OR writes high     Own models of all four macro types every bench run has two or     passes
      into the old word, and the                  with plain overwrite, next-cycle   more blocks with different
      fakeregfile model has the wrong             read and old data on read-during-  data
      ports, so every later block                 write (rtl/models).
      corrupts.
R3    Link word 254 and own word 256     high     The own beat writes first and the  assertion in the lane's        passes
      reach the even window macro in one          link beat waits in a two-entry     receive unit, every bench run
      cycle, and neither input can                skid buffer (specification 4.1).   at full rate
      stall.
R4    The single-port output FIFO halves medium   Bypass while empty, pop priority   bench backpressure,            passes
      its rate after an output stall.             once words are held (specification block_cycles of workload
                                                  4.2).
R5    Two 16-byte banks cannot read 32   high     16 bytes from any start for the    block_cycles of workload       passes
      unaligned bytes in one cycle, and           first compare, aligned reads for   (incompressible and all-
      the worst lane goes past 9,000              extension (specification 4.1).     minimum-match blocks): 7,689
      cycles.
R6    The first beat is lost while the   high     s_axis_tready comes from ungated   bench idle (a gate that never  passes
      core branch is gated, or a word is          logic and the core gate stays open closes is not seen at the
      held in a stopped output register.          while any word is held             ports)
                                                  (specification 5.3).
R7    An AHB transfer in the first cycle high     hresetn is a synchronous reset of  bench registers                passes
      after hresetn is dropped by a               the hclk domain, with no
      synchronizer.                               synchronizer.
R8    Resetting one side of a toggle     high     Cross-synchronized resets clear    bench reset_sweep              passes
      crossing replays a pulse or loads           both ends, and no request is
      a stale snapshot.                           raised until the far side is out.
R9    Framing never recovers after an    medium   End at tlast or beat 1,024, zero   bench framing and core_reset   passes
      early tlast or a mid-block reset.           fill, discard to the next tlast,
                                                  flag bit 49.
R10   The sequence output budget looked  none     Not a fault. Port budgets count    signoff sdc and slack items at passes for
      used up by the clock insertion.             from the mean clock arrival at the the top (top-signoff-6)        the sequence
                                                  registers.                                                        outputs
R11   Skew over-committed, with SRAM     medium   Ungated registers on a padded      project skew, insertion and    passes on release 1.1: skew across
      clocks early and little hold                leaf, SRAM clocks at the register  hold-buffer figures            both levels 71.88 ps, hold at FF
      margin at FF.                               arrival, delay cells at SRAM       (top-eco-7, release-checks-8)  +5.47 ps, hold buffers 2.53% and
                                                  inputs.                                                           3.48% (release-checks-8,
                                                                                                                    top-signoff-22); release 1.1 sets
                                                                                                                    the SRAM leaves ahead of the
                                                                                                                    registers from the paths into the
                                                                                                                    SRAMs (top: 102.8 ps at SS)
R12   The outline at 54% of the          medium   Outline set from the expected      project utilization figure on  passes, 55.3%
      synthesized area overshoots 56%             routed area (physical.rst 1.1).    the routed lane
      once scan and repair add.                                                      (lane-signoff-5)
R13   The cycle table did not add up.    medium   Recomputed, worst block about      block_cycles of workload:      passes
                                                  7,830 cycles.                      7,689
R14   The 8-cycle latency relies on one  medium   Six-entry skid buffer per lane in  latency assertion in hyx_top,  passes
      record a cycle over a 2-cycle               the stitch.                        every bench run
      channel.
===== ================================== ======== ================================== ============================== ============

3. Second review
================

The cases of the second reading are listed below.

===== ================================== ======== ================================== ============================== ============
ID    Failing case                       Severity Fix                                Covered by                     Status
===== ================================== ======== ================================== ============================== ============
S1    With the frame's starting history  high     A repeat offset is tested only if  bench rescan and the history   passes
      1, 4, 8 and 20 leading literals,            it is at least 1 and at most the   1, 4, 8 block of workload,
      the rescan tested offset 0, which           tested position's distance from    with decode
      always hits, and offsets that               the block's start (specification
      reach before the block.                     3.5).
S2    hresetn alone while the core       high     The core ends of the crossings sit bench registers (hresetn and a passes
      branch is gated could not clear             on the free-running leaf, so they  command while idle)
      the core end of a toggle pair, so           clear and acknowledge while the
      the old snapshot was loaded again,          core is gated (specification 5.3).
      and a command written while idle
      waited for stream data.
===== ================================== ======== ================================== ============================== ============

4. Revision at RTL freeze
=========================

After the first full pass the compare width was changed from 16 to 8 bytes
and the plan was revised. The change is listed below.

===== ================================== ======== ================================== ============================== ============
ID    Failing case                       Severity Fix                                Covered by                     Status
===== ================================== ======== ================================== ============================== ============
C1    The first full pass synthesized    medium   ``COMPARE_BYTES`` is 8, the        lane synthesis at              passes,
      the lane at 24,625 standard cells           accepted width nearest the plan:   ``COMPARE_BYTES`` 8; bench     22,675 cells
      at 16 bytes a compare, against the          22,675 standard cells, with the    workload (block_cycles, and    and 7,681
      planned 22,000.                             outline and the cycle budget kept  blocks 6 to 9 of 8-, 15-,      cycles
                                                  (specification 4.3 and 6.1).       16-byte and long matches);
                                                                                     signoff function checks at
                                                                                     both levels
===== ================================== ======== ================================== ============================== ============

5. Review of the revision
=========================

The revised plan was reviewed in the same way as the first. The findings are
listed below. The lane has been rebuilt at 8 bytes a compare with its tree
balanced by group (``lane-cts-4`` to ``lane-hold-3``) and signs off
(``lane-signoff-7``). The top has been built on that lane's views
(``top-place-3`` to ``top-hold-2``, and again with the constraints of
``2ae885d`` to ``top-insertion-1``) and its sign-off run is
``top-signoff-10``. Two clean builds repeated both levels from a clean
clone with the same figures (``lane-signoff-8`` and ``top-signoff-11``;
the release build ``lane-signoff-9`` and ``top-signoff-12``, whose
databases are byte for byte those of the first, ``runs/release-1.0.rst``),
so the statuses below hold for them. Release 1.2 (``runs/release-1.2.rst``,
commit ``6a99598``) is the design's release: the top's RTL mended for five
faults at its ports and crossings, laid out again on the same lane, ends
with the lane SIGNOFF PASS (``lane-signoff-23``), the top SIGNOFF OPEN on
the IR tool item alone (``top-signoff-25``) and every project check
passing (``release-checks-9``); where its figures differ from the release
1.1 figures in the table below, the top's hold at FF is +4.75 ps and its
hold buffers 3.28%, its latest register 552.95 ps, its leaf spread
84.39 ps and the skew across both levels 86.46 ps. Release 1.1
(``runs/release-1.1.rst``): its build, a clean clone of ``e406ca5`` with an
empty build folder, ends with the lane SIGNOFF PASS (``lane-signoff-22``),
the top SIGNOFF OPEN on the IR tool item alone (``top-signoff-22``), and
every project check passing (``release-checks-8``). Two earlier release 1.1
builds failed: the first (``9b86eb4``) three of the project's checks, the
second, until ``e406ca5``, the top's routing check on four M6 spacings
beside the H-tree's root (``top-signoff-20``).

===== ================================== ======== ================================== ============================== ============
ID    Failing case                       Severity Fix                                Covered by                     Status
===== ================================== ======== ================================== ============================== ============
R15   Setting the top's register mean on high     The offset between the two means   ``top-trial-1`` (tree stage    passes on release 1.1: every flop
      the lanes' moves the lanes about            follows from the slack of the      and figures); top sign-off     of both levels within 579.73 ps at
      40 ps later against the top's               paths between the lanes and the    slack and clocks in func mode  SS (make figures), the top's slack
      registers, and the lanes'                   top's ports, once the              and the skew across both       and clock checks pass
      ``scan_out`` paths to the top's             ``scan_out`` path is fixed at its  levels on the top's closure    (top-signoff-22), and flat timing
      ports have about 6 ps of setup              cause. Until then each level's     run (top-signoff-22,           passes (release-checks-8); the
      slack in func mode, so they miss            spread is closed around its own    release-checks-8)              balance read its input room from
      by about 34 ps.                             mean (22.5 + 40 + 25 = 87.5 ps).                                  the wrong path group
                                                  The trial found the cause: the                                    (port-slack-probe-1), so the
                                                  lane's part is 566 ps from its                                    offset came from the insertion
                                                  pin, 140 ps of it wire from each                                  bound; release 1.0: 593.8 ps
                                                  chain's last flop, and the top's                                  (top-insertion-1)
                                                  feed-through 220 ps, under a
                                                  ``scan_out`` budget of 500 ps
                                                  (``runs/hyx_top_clock_tree.rst``,
                                                  3.1).
R16   Hold buffers are 8.58% of the      medium   The plan gives the measured shares project's hold-buffer share at passes on release 1.1: hold
      lane's cell area (lane-eco-1)               against the specification's 10%,   both levels, and lane and flat buffers 2.53% in the lane and
      against a plan of 5%, and about             and the lane's port hold at FF is  hold at FF, on the closure     3.48% at the top, under the plan's
      9.1% at 8 bytes with the same               checked against the top's final    runs of both levels            5% (release-checks-8); flat hold
      buffers. About 30 um2 is left               clock arrival before the lane's                                   at FF +4.15 ps in both modes;
      under the 10% limit for the hold            views are taken.                                                  release 1.0: lane 9.13%, top 9.00%
      that a new clock offset adds at
      the lane's input ports.
R17   A directed test of 9- to 16-byte   low      Each compare looks one byte past   bench workload, blocks 6 to 9  passes
      matches leaves out 8-byte                   its step, so a match of 4 to 8     (exact words, block_cycles)
      matches, which at 8 bytes a                 bytes takes one compare, 9 to 16
      compare end exactly on the first            bytes two, and each further 8
      step.                                       bytes one more (specification
                                                  4.1). The workload holds blocks
                                                  of 8-, 15- and 16-byte matches
                                                  and one of long matches.
R18   The insertion budget (250 ps in    low      The budget is replaced by the      the project's insertion and    closed by measurement: lane 297.0 to
      the lane, 125 ps of margin) no              measured insertion, and the top's  skew figures on the top's      350.1 ps (lane-hold-3), 296.3 to
      longer matches the build: the               target is set as an offset from    closure run (release-checks-8) 356.4 ps in release 1.1; top
      lane's registers sit 260 to 333 ps          the lanes' mean.                                                  registers 531.3 to 593.8 ps on
      after its pin, about 23 ps are                                                                                release 1.0 and 521.84 to 579.73 ps
      left at the top's latest                                                                                      on release 1.1, whose latest flop
      register, and a top target taken                                                                              of both levels is at 579.73 ps
      from the budget falls before the                                                                              (release-checks-8)
      lanes' mean.
===== ================================== ======== ================================== ============================== ============
