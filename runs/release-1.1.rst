.. ============================================================================
.. release-1.1.rst
.. Release 1.1: hold-buffer area and insertion margin, fixed at their causes
.. ============================================================================

==================================================================================
Release 1.1 Build: Lane Signed Off, Top Open on the IR Item, Three Own Checks Fail
==================================================================================

Release 1.0 (commit ``56e3de8``, records at ``c1609e3``,
``runs/release-1.0.rst``) closed with three figures near their limits: hold
buffers took 9.13% of the lane's cell area and 9.00% of the top's (limit
10%, plan 5%); the top's latest register arrived at 593.8 ps against the
595 ps insertion limit, after the insertion stage had made one clock leaf
SLVT; and hold at FF at the top was +1.10 ps. Release 1.1 recovers that
area and margin at their causes, on one lane build and one top build. The
RTL, the testbench, its inputs and the scan-shift and four-state benches
are as released (``signoff lock``: LOCK PASS).

Where it stands: one clean clone built both levels (section 1), every
stage on the inputs of ``9b86eb4``. ``hyx_lane`` is SIGNOFF PASS
(``lane-signoff-16``), and ``hyx_top`` is SIGNOFF OPEN with only the IR
item whose reason starts with ``tool:`` (``top-signoff-17``). Hold buffers
take 2.53% of the lane's cell area and 3.37% of the top's; the top's own
registers lie within 519.5 to 576.8 ps at SS; hold at FF is +5.56 ps in
the lane and +3.73 ps at the top. Three of the project's own checks fail
on this build, so it is not a release, and release 1.0 (``56e3de8``) stays
the design's release:

* ``make figures`` at the top: the latest flop of both levels, a lane
  register behind the H-tree, arrives at 598.41 ps at SS, over the 595 ps
  limit (release 1.0: 593.8 ps); section 3;
* ``make flat-timing``: setup at SS in ``func`` is -12.89 ps on one path
  from ``scan_in[56]`` into ``u_lane3``; section 6;
* ``make scan-shift`` at the top: chain 65 does not shift its pattern
  back (36 of its bits wrong), a race of the check's zero-delay
  simulation on one link between clock branches 8 cells apart; section 6.

``make handoff`` was not run.

1. Build
========

The release build is one clone of ``73973de`` with an empty build folder,
on 8 threads (``THREADS`` at its default), in which ``make signoff
SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=12`` ran four times; between runs
the clone was brought forward (``git pull``) to the commits of section 7,
each before the first stage whose inputs it changes. Its steps, in order
(UTC):

* 25 December 22:44, ``73973de``: the lane's stages to its views, the
  lane's sign-off run (``lane-signoff-14``, SIGNOFF PASS) beside the top's
  stages, and the top through global route (``release-lane-build-6``,
  ``release-top-build-6``);
* 26 December 00:11, ``git pull`` to ``ad34393`` while the top's detailed
  route ran: ``flow/hyx_top/eco.tcl`` is an input of the ECO rounds and of
  no earlier stage, so the same ``make`` went on through the ECO rounds,
  the delay-cell and insertion stages and the GDS, and the top's sign-off
  run (``top-signoff-15``) failed one pin's slew (section 7.3); ``make``
  was stopped before its checks;
* 01:24, ``git pull`` to ``2ca7f7c`` (``flow/lib/hold.tcl``,
  ``flow/top.mk``) and ``make signoff`` again: the lane's delay-cell stage
  ran again and gave its database byte for byte, so no later lane stage
  ran; the top from its delay-cell stage on (``release-top-build-7``); the
  lane's run ``lane-signoff-15`` passed and the top's ``top-signoff-16``
  failed hold by 0.23 ps on one scan input (section 7.4); ``make`` was
  stopped in its checks;
* 02:09, ``git pull`` to ``32be5d5`` (``flow/top.mk``: the last delay-cell
  stage) and ``make signoff`` again: the top from that stage on
  (``release-top-build-8``), which left one pin over the slew limit behind
  a tie cell (section 7.5); ``make`` was stopped before the top's sign-off
  run, and the lane's run beside it with it;
* 02:22, ``git pull`` to ``9b86eb4`` (``flow/lib/hold.tcl``) and ``make
  signoff`` again: the lane's delay-cell stage once more (byte for byte
  again), the top from its first delay-cell stage on
  (``release-top-build-9``), the lane's run ``lane-signoff-16``, the top's
  ``top-signoff-17`` and the project's checks (``release-checks-3``);
* then ``make handoff``.

So every stage ran on the inputs of ``9b86eb4``: the lane's stages and the
top's stages up to the second ECO round have the same inputs there as
when they ran, and each later stage ran after the pull that last changed
its inputs. The stage checksums are taken over the inputs' content, and
each ``make`` ran only the stages whose checksums had changed.

Stage runtimes (``build/*/reports/runtime.txt``; a stage that ran in more
than one ``make`` gives its last time):

==============================  ==========  ============================  ==========
Lane stage                      Time (s)    Top stage                     Time (s)
==============================  ==========  ============================  ==========
1_synth                         34          1_synth                       36
2_floorplan                     22          2_floorplan                   29
3_place                         101         3_place                       146
4_1_tree                        56          4_1_tree                      69
4_2_repair                      58          4_2_repair                    88
5_route (global and detailed)   1,548       5_0_tree_route                13
5_2_before (extraction)         43          5_1_grt                       95
5_2_eco                         1,563       5_2_route                     824
5_2_after (extraction)          43          5_2_extract, 5_2_eco          52, 761
5_3_hold, 5_3_extract           1,002, 42   5_3_extract, 5_3_eco          51, 781
6_final, 6_gds                  38, 6       5_4_extract                   57
6_views_SS, TT, FF              27, 25, 25  5_5_hold, 5_6_extract         740, 47
\-                              \-          5_7_insertion, 5_7_extract    38, 46
\-                              \-          5_8_hold, 5_9_extract         397, 49
\-                              \-          6_final, 6_gds                52, 11
==============================  ==========  ============================  ==========

2. Hold buffers by cause
========================

``make hold-classes`` (``flow/lib/hold_classes.tcl``) puts each hold
buffer (the repairs' cells and the delay-cell stage's ``hold_fix_<N>``
cells) in the class of the endpoint that it protects: it follows each
buffer's output through buffers and inverters to the register, SRAM or
port pins that it reaches and back to the register or port that launches
the path, and names the class by those ends and by the clock groups of the
tree stage (each clock gate's, each SRAM leaf's and the root's, split at
their branch buffers) that they hang on. Where a gate lies between, the
worst hold path through it stands in. At the top, the port-register class
holds the paths that cross the top's edge: from the lanes' outputs and the
top's inputs, and into the lanes' inputs. Its totals equal ``report_hold_share`` on every
database it was run on, and it fails on a missing database, a routed
database without SPEF, or a total that differs.

Release 1.0's figures come from its databases built again from a clean
clone of ``6573dee`` (the release commit with one comment moved), whose
top's insertion stage gave the same latest register (593.84 ps) and whose
stage lines give the same hold-buffer counts, with the script of
``f37f4b2`` (``hold-classes-1``); release 1.1's from ``make hold-classes``
on the final databases of section 1 (the lane's equal to those of
``release-lane-build-5``). Area in um2, share in percent of the level's
standard-cell area (1.0: lane 3,757.4, top 4,233.1 um2; 1.1: lane
3,506.7, top 3,988.9 um2).

================================  =====================  =====================
Lane class                        Release 1.0            Release 1.1
                                  count, area, share     count, area, share
================================  =====================  =====================
1 scan input within a group       105, 10.7, 0.29        139, 14.2, 0.40
2 scan input between groups       1,893, 193.2, 5.14     87, 8.9, 0.25
3 SRAM input                      569, 58.1, 1.55        24, 2.4, 0.07
4 port register                   398, 40.6, 1.08        260, 26.5, 0.76
5 functional between groups       183, 18.7, 0.50        128, 13.1, 0.37
6 other                           241, 21.7, 0.58        266, 23.6, 0.67
Total                             3,389, 343.0, 9.13     904, 88.7, 2.53
================================  =====================  =====================

At the top of release 1.1 (``release-top-build-6`` to ``-9``): 487 hold
buffers after the tree's repair (1.28%; 2,230 and 5.61% on release 1.0),
1,152 after the first ECO round (2.97%), 1,193 after the second (3.07%;
3,728 and 9.00% on release 1.0) and 1,406 after the delay-cell stages
(3.37%, 134.4 um2 of 3,988.9 um2). The class table of ``make hold-classes``
on the top's final database:

================================  =====================  =====================
Top class                         Release 1.0            Release 1.1
                                  count, area, share     count, area, share
================================  =====================  =====================
1 scan input within a group       51, 5.0, 0.12          229, 17.3, 0.43
2 scan input between groups       2,410, 245.9, 5.81     107, 10.4, 0.26
3 SRAM input                      368, 37.6, 0.89        0, 0.0, 0.00
4 port register                   625, 63.7, 1.51        554, 55.8, 1.40
5 functional between groups       265, 27.0, 0.64        493, 48.8, 1.22
6 other                           17, 1.7, 0.04          23, 2.1, 0.05
Total                             3,736, 380.9, 9.00     1,406, 134.4, 3.37
================================  =====================  =====================

At the top, class 4 holds 364 buffers behind the top's stream inputs
(``s_axis_tdata`` 213, ``s_axis_tuser`` 149) and 189 behind the lanes'
outputs; class 5 holds 186 buffers from the core branch's registers to
``u_regs``' gated group and 60 to one ``u_stitch`` group.

In the lane, class 6 is mostly the lane's own ports: 127 buffers behind
``link_in_data`` (minimum input delay 0, ``doc/timing.rst`` 4.2), and 113
in front of ``seq_data``, ``link_out_data`` and ``lane_busy``, 96 of them
the delay-cell stage's, which the lane's output minimum of -50 ps asks for
(``doc/timing.rst`` 4.1). Class 4 keeps 256 buffers from ``seg_data``: the -30 ps bound is the derived one,
and flat timing at FF reads +58.66 ps of hold on the segment inputs on
release 1.1's build (section 6).

2.1 Scan inputs between clock groups
------------------------------------

On release 1.0, ``flow/lib/scan.tcl`` cut each domain's flops into chains by
place alone, along a serpentine, so consecutive flops often hung on
different clock gates. A scan path between two groups sees the difference
of their arrivals, up to the leaf spread, and 1,893 of the lane's hold
buffers and 2,410 of the top's sat on such paths. Chains now follow the
clock gate of each flop first (the gates' groups along a serpentine over
their centres), and each group's flops along a serpentine of rows
(``1c0f770``). Run on release 1.0's placements (``lane-scan-1``), links
between gates fell from 2,125 to 56 of 4,286 in the lane and from 2,690 to
57 of 5,354 at the top (``clk``). The chain count and the equal cut are
unchanged (16 lane chains of 268 to 269 flops, 12 top chains on ``clk``
and 2 on ``hclk``), so a chain still crosses where its cut or its group
ends.

No lockup latch was added. The crossings left hold 87 buffers in the lane
(8.9 um2, 0.25% of its area) and 107 (10.4 um2, 0.26%) at the top; a DLLx1 latch
(0.219 um2 in the kit's Liberty) on each of the 56 lane links would take
12.2 um2, more than those buffers, and bring a new cell type into the
chains, the scan-shift bench's model and the sign-off's list of allowed
cells.

2.2 SRAM inputs
---------------

The tree builder balances the SRAM clock pins to the registers' mean, and
the SRAM views hold every input for 50 ps at every corner, so on release
1.0 nearly every SRAM input took delay cells (569 buffers in the lane, 368
at the top). ``make hold-classes`` measured, at FF, the shift of each
SRAM's clock that would close its input hold, and the output hold room that
bounds it: 7.5 to 47.8 ps needed and 124 to 188 ps of room in the lane,
34.4 to 56.6 ps and 136 to 162 ps at the top (``doc/timing.rst``,
section 3). The SRAM leaves are now balanced ``macro_lead`` ahead of their
registers: 90 ps in the lane and 100 ps at the top at SS, about 53 and
59 ps at FF. On the first lane trial (``lane-cts-6``) the SRAM pins
balanced at 233.9 to 241.8 ps against a register target of 322.7 ps.

2.3 The lane's port registers
-----------------------------

The lane took ``seg_*`` and ``seq_ready`` with a minimum input delay of
-60 ps, which put 398 delay cells on those inputs (1.08% of the lane's
cell area). The bound is now derived in ``doc/timing.rst``, section 4.2,
from the clock arrival of the earliest top register that drives these
pins, measured against the lanes' mean register arrival on the release
1.0 build, with the early derate on that register's clock to QN, OCV on
the uncommon path and the tap spread's limit: -30 ps leaves 44.6 ps of
margin at SS and 8.7 ps at FF. Flat timing at FF checks every lane input
on a build of both levels; on release 1.1's build the segment inputs read
+58.66 ps of hold at FF in both modes (``release-checks-4``, section 6). The
sign-off configuration's port entries follow (``2ec73dc``).

2.4 The delay-cell stage's route
--------------------------------

On release 1.0 the delay-cell stage routed every signal net again
(``HOLD_REROUTE=all``), because routing the touched nets alone had stopped
twice on DRT-1231 (``lane-hold-1``, ``lane-hold-2``) on the SE pin of
``u_receive/write_data[192]``. No cell near that flop had moved. The
detailed router cuts a wire where it crosses the edge of its window, on a
gcell line, and some cuts land on the long M2 pins of the scan flops; a
later route that reopens such a wire in a window that holds the cut but
none of the pin's access points stops with DRT-1231. On the release 1.0
ECO database the scan-enable buffer net ``net2013`` was cut at
x = 88.92 um, a gcell line on the third iteration's window edge, and 12
nets were cut in this way, all on scan-flop M2 pins and all on the second
or third iteration's window edges. ``split_pin_nets`` (``flow/lib/hold.tcl``)
finds them, and the stage now routes the nets that it touched and those
(``3cc8a5e``). On release 1.0's ECO database (``lane-hold-5``), 111 nets
(99 touched, 12 split) routed to 0 violations where the touched nets alone
stopped, and the figures matched the full reroute (hold at FF +6.0 ps
against +5.9 ps, setup at SS +20.2 against +20.4 ps). The lane's flow
routes the touched nets (``HOLD_REROUTE=touched``).

The top's stage keeps the full reroute: routing its touched nets alone left
12 M6 spacing violations between ``htree_root_net`` and rerouted ``seg_data``
nets (``top-hold-1``, ``top-signoff-7``), a cause apart from DRT-1231. Its
hold margin is 8 ps (``d1fea5c``), since the full reroute took 3.9 ps of
the 5 ps margin at FF on release 1.0. On release 1.1 the full reroute
took up to 7.9 ps of that margin at SS on one build (section 7.4), and a
last delay-cell stage with the touched nets routed alone now follows the
insertion stage; the release build ends at +7.76 ps at SS and +3.73 ps at
FF in sign-off.

3. Insertion margin and the lanes' scan outputs
===============================================

On release 1.0 the lane's part of each ``scan_out`` path was 566 ps from
its clock pin, about 140 ps of it wire from each chain's last flop to the
pin, under a 500 ps budget. Those paths held the top's registers and the
lanes apart, and the top's latest register came to 593.8 ps.

* Each chain now ends at the flop nearest its ``scan_out`` pin: 2.1 to
  12.0 um from the pin in the lane (15 to 24 um at the top), on release
  1.0's placements (``lane-scan-1``).
* The lane's ``scan_out`` budget in ``func`` is 750 ps, derived in
  ``doc/timing.rst``, section 5.3, from what the top's feed-through to the
  south edge takes.
* The lane's ``rst_n`` bound counts from its pin (``set_input_delay
  -clock clk`` without a reference register), as the top's files do.
* The top's balance reads the lanes' register arrivals from the lane's
  views session (``6_final_figures.txt``: registers behind a pin that the
  tree drives, late arrivals at SS), where it read the view's clock-tree
  paths with the early derate (250.4 ps on release 1.0), and it keeps to
  targets that leave every register within 580 ps where any does
  (``508041b``).
* The insertion stage makes clock leaves SLVT for registers over 580 ps
  and fails only over 595 ps (``a17ec6f``).
* ``read_constraints_routed`` (``flow/lib/routed.tcl``) reads the SPEF
  without ``-corner`` when one corner is loaded, and the top's final report
  calls it in place of its own copy.

On the lane of release 1.1, ``make figures`` puts its registers 296.3 to
356.4 ps after its ``clk`` pin at SS (1.0: 297.0 to 350.1 ps), and the
views session, without a driver on ``clk``, 277.6 to 337.7 ps. The latest,
``u_match/stage_start[26]``, sits alone behind the buffer that the lane
ECO's clock split put in front of it (section 4), about 11 ps after the
next register.

At the top of the release build, the tree stage balanced the top's
registers to +5.7 ps from the lanes' mean, where the paths between the
lanes and the ports allowed it (port slack out 85.3 ps, in 1,007.3 ps;
release 1.0: about 30 ps after the lanes, held by the lanes' ``scan_out``
paths). The first ECO round then moved the lanes on the extracted wires::

    balance: lanes' latest flop 508.7 ps, so they may move at most +52.3 ps
    balance  SS  spread 61.0 ps (top registers 44.6 ps) expected from 117.7 ps, lanes +39.4 ps against the register mean (port slack out 113.4, in 985.9 ps), every register within 580 ps, 30 drivers moved

The insertion stage found 4 registers over 580 ps (section 7.2) and left
the latest top register at 576.81 ps. On the final database ``make
figures`` reads the top's registers at 519.54 to 576.78 ps, within 580 ps,
and fails on the lanes' registers behind the H-tree::

    FIGURE insertion_max 576.78 ps
    FIGURE insertion_min 519.54 ps
    FIGURE insertion_max_both_levels 598.41 ps
    figures: insertion_max_both_levels 598.41 ps is above its limit of 595.0 ps

The balance takes the lanes' latest flop from the lane's views session
(337.7 ps behind an ideal edge on the lane's ``clk`` pin, 508.7 ps with the
taps), and limits the lanes' move so that it stays within 595 - 15 - 19 =
561 ps. ``make figures`` measures the same flops through the tap buffer
that drives each lane's ``clk`` pin, as the lane's own figures do through
a driving cell (356.4 ps, 18.7 ps more than the views session's), and the
flop behind the lane ECO's split adds its 11 ps to both. So the balance's
bound is short by the difference between an ideal and a driven edge at the
lane's pin, about 19 ps, which the 15 ps margin does not cover: on
release 1.0 the top's registers stood 46.9 ps after the lanes' mean
(``make top-figures``), and its latest flop of both levels was a top
register. The fix
is to bound the lanes' move by the driven measure (the lane's ``make
figures`` arrivals, or the views session with the tap's driver on
``clk``), and to give the lane's far sinks a split that keeps their stage
count; neither is built.

4. Fixes from the candidate builds
==================================

The first release 1.1 candidate (``release-lane-build-3``,
``lane-signoff-10``, ``release-top-build-3``) was a clean clone whose
``make signoff`` was stopped and restarted on later commits before each
stage that they changed. It is not a release. Its lane met the hold-buffer
aim (902 buffers, 2.53%) and its sign-off failed one check::

    SIGNOFF FAIL hyx_lane: 26 passed; failed: clocks

The clock slew at TT was 63.1 ps against 60 ps on ``u_match/stage_start[26]``
CLK, a flop that the ECO had upsized to SDFHx2 on
``clkbuf_leaf_66_gclk_regs`` (73.3 ps at SS). The lane's ECO now splits
each clock net with a register sink over 60 ps at SS, as the top's ECO did
since release 1.0 (``split_clock_leaves`` in ``flow/lib/tree.tcl``,
``2ef36ca``). On that build's routed database the split took two nets
(``lane-eco-4``).

Its top's tree stage left ``clkbuf_3_7_0_core_clk_regs`` out of the
balance: that buffer drove one register beside nine leaf buffers, so
``branch_buffers`` took it for a leaf, and its 161 registers arrived 60 to
90 ps before the other groups. ``is_leaf_buffer`` now takes a buffer that
drives a register beside leaf buffers as a branch (``2ef36ca``), in both
levels' tree stages. That top was ended by a machine stop during its
delay-cell stage.

The second candidate (``release-lane-build-4``, ``lane-signoff-11``), at
``d978613``, passed the clock checks and failed one pin's slew::

    SIGNOFF FAIL hyx_lane (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 1 pins over; worst u_match/match_length[0]$_DFFE_PP_/SI 0.3405 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_match/match_length[0]$_DFFE_PP_/SI 0.3224 ns (at most 0.32)

That SI pin ends a 66 um scan link (``u_match/_00021_``) from
``u_match/align_limit[5]``, one of the 56 links between clock groups. On
the ECO's wires it read 391 ps at SS; the delay-cell stage made its driver
SDFHx4, the strongest of its family, and stopped there. The stage now puts
a buffer halfway between the driver and the load pins that the strongest
driver leaves over the limit, and its extraction session counts the pins
still over at each corner (``2770baa``). On the release build it placed
one BUFx4 at (64.7, 55.5) um, and counted none over::

    5_3_hold SS  hold misses    0, under 6 ps     0   slew over   0   capacitance over   0
    5_3_hold FF  hold misses    0, under 6 ps     0   slew over   0   capacitance over   0

The clock split of the lane's ECO took two nets on both candidates: seven
sinks of ``clknet_2_0__leaf_u_match/_05343_`` and the one far sink of
``clknet_leaf_66_gclk_regs``, ``u_match/stage_start[26]``. Each moved sink
now arrives one BUFx8 later; the single flop sets the lane's latest
register and its leaf spread (60.1 ps against 53.1 ps on release 1.0 and
an aim of about 45 ps, section 3). A split that gives the far sinks a buffer
in parallel with the leaf driver keeps their arrival; the top's ECO now
does this (section 7.2), the lane's does not.

5. Sign-off runs
================

Both runs of the last ``make signoff`` ran with ``--record``: the lane's
(``lane-signoff-16``) on 4 cores beside the top's stages, the top's
(``top-signoff-17``) on 12 after them. ``lock`` is not applicable in a
clone that has no lock folder beside it; ``signoff lock`` in the working
copy printed ``LOCK PASS``. Each check's line is in
``runs/reports/release-1.1/signoff_verdicts.txt``. The verdicts::

    SIGNOFF PASS hyx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hyx_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's run gives release 1.0's checks the same figures as
``lane-signoff-12`` (setup +18.0 ps at SS, hold +5.56 ps at FF, power
56.035 mW, IR drop 0.43043% on VDD and 0.32143% on VSS). The top's::

    PASS  electrical   13 of 13 items passed, 76 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 225 s
    PASS  routing      6 of 6 items passed, 254 s
    OPEN  ir           0 of 2 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  drc          3 of 3 items passed, 999 s

Setup +16.6 ps at SS (``u_lane0/lane_busy`` to ``u_rescan/_11092_/ENA``)
and +204.1 ps at FF in ``func``, +817.9 ps at SS in ``shift``; hold
+7.76 ps at SS (``scan_in[73]`` to ``u_stitch/fetch_offset[0]`` SI, the
path of section 7.4) and +3.73 ps at FF (``u_stats/snap_sequences[9]`` to
``u_regs/hold_sequences[9]``) in both modes; clock skew 55.1 ps, port skew
35.1 ps at FF (limit 50 ps), clock slew 46.0 ps at TT (limit 60 ps); power
266.78 mW. DRC ran on 224 of the top's 1,116 windows. The IR item is the
tool item of section 10, with the same reading as on release 1.0.

The runs' ``--record`` wrote both levels' rows of ``runs/signoff.csv`` in
the clone. The committed file keeps release 1.0's rows, since this build
is not a release (three of the project's checks fail, section 6).

6. Checks and figures against release 1.0
=========================================

The project's checks in the last ``make signoff`` (``release-checks-3``;
excerpts in ``runs/reports/release-1.1/``):

=======================  ===============================================  ======
Check                    Figures                                          Result
=======================  ===============================================  ======
four-state               the locked bench                                 PASS
scan shift, lane         16 chains, longest 269 flops, 1,410 bits,        PASS
                         0 errors
scan shift, top          14 chains (12 of 432 or 433 flops on ``clk``,    FAIL
                         2 of 91 on ``hclk``), 2,794 bits, 36 errors,
                         all on chain 65
figures, lane            SLVT 10.07%, hold buffers 2.53%, utilization     PASS
                         52.39%, insertion 296.34 to 356.44 ps, leaf
                         spread 60.10 ps
figures, top             SLVT 9.14%, hold buffers 3.37% (1,406, 134.4     FAIL
                         of 3,988.9 um2), utilization 78.74%, top
                         registers 519.54 to 576.78 ps, leaf spread
                         57.24 ps, tap spread 0.48 ps, skew across both
                         levels 78.86 ps, latest flop of both levels
                         598.41 ps (limit 595 ps)
flat timing              func at SS: setup -12.89 ps (one path, from      FAIL
                         ``scan_in[56]`` into ``u_lane3``), hold
                         +8.39 ps; run afterwards on their own
                         (``release-checks-4``): func and shift at FF,
                         hold +3.61 ps, segment inputs +58.66 ps;
                         shift at SS, setup +716.26 ps; each PASS
idle ratio               4.296% (standard cells 1.209 mW idle against     PASS
                         28.152 mW under the workload)
``make ir-top``          0.75% on VDD, 0.84% on VSS (limit 2%)            PASS
``make top-figures``     taps 241.5 to 242.0 ps, top registers 519.5 to   \-
                         576.8 ps, +7.4 ps from the lanes' mean at SS
hold classes             both levels; totals equal ``report_hold_share``  PASS  
=======================  ===============================================  ======

Scan shift at the top. Chain 65 (432 flops on ``clk``) comes back with 36
bits wrong, alternately 1 for 0 and 0 for 1 from its first bit out, which
is what a chain that loses or gains one flop's worth of shift gives. The
check traced the same 432 flops in the netlist as in the chain report and
passed the other 13 chains. The bench simulates the netlist in Icarus with
the kit's models, in which every cell is without delay, so a flop clocked
through more cells than the flop before it on the chain can take that
flop's new value in the same edge. Counting the cells from ``clk`` to each
flop's clock pin in the final netlist, chain 65 links
``u_rescan/current[88]`` (10 cells) to ``u_power/lane_en[1]`` (18 cells,
behind the core branch's pads and the second ECO round's split buffer);
no other link of the top's chains has a capture flop more than 3 cells
deeper than its launch flop. The bench's netlist, compiled again by hand
with the stock models, repeats the 36 errors; with the kit's flop model
given 1 ns from clock to ``QN`` and nothing else changed, all 14 chains
shift back with 0 errors (``scan-shift-probe-1``). So chain 65 fails on a
race of the simulation, and sign-off times that link in ``shift`` with
positive hold (+7.76 ps at SS, +3.73 ps at FF). The check's models are
not changed here: a clock-to-output delay in its flop model would be a
change to a project check, which needs its own bad-input test.

Flat timing. The failing path runs from ``scan_in[56]`` (input delay
500 ps after the reference register, ``u_outq/stage[0][22]`` at 544.9 ps)
through ``wire1261`` (BUFx24), the buffer ``slew_fix_97542`` that the
delay-cell stage's slew step put in front of ``u_lane3/scan_in[8]`` once
``wire1261`` was at its strongest (94.2 ps, 84.8 ps of slew into a
29.9 fF wire) and the lane's own delay
cell ``u_lane3/hold2574`` (HB4xp67, 183.9 ps) to
``u_lane3/u_match/align_position[6]`` SI, captured at 1,475.4 ps: -12.89
ps. Sign-off, which times the lane by its view, reads +147.7 ps at TT and
+204.1 ps at FF on the same path and more than +16.6 ps at SS. The lanes
now stand later against the top's registers than on release 1.0, which
helps this path; the slew step's buffer, a BUFx4 on a 30 fF wire, and
the slew that it gives the lane's delay cell cost it, and the lane's view
does not see that slew. ``make`` stopped the check at that
session; the other three, run on their own afterwards
(``release-checks-4``), pass: hold at FF +3.61 ps in both modes, with the
lanes' segment inputs at +58.66 ps, the sequence links at +23.25 ps and
the lane links at +68.15 ps, and setup in ``shift`` at SS +716.26 ps.

Release 1.0's figures below come from ``lane-signoff-9`` and
``top-signoff-12`` and their records, or, where they hold none, from
``release-1.0-rebuild`` (``signoff run --only slack,clocks,placement,size``
on the rebuilt databases, a folder of its own); release 1.1's from
``lane-signoff-16``, ``top-signoff-17`` and the checks above.

=====================================  ======================  ======================
Lane figure                            Release 1.0             Release 1.1
=====================================  ======================  ======================
Hold buffers                           3,389, 343.0 um2,       904, 88.7 um2, 2.53%
                                       9.13%
Setup WNS, func, SS / FF               +20.4 / +145.3 ps       +18.0 / +144.8 ps
Setup WNS, shift, SS / FF              +634.1 / +786.0 ps      +948.7 / +972.2 ps
Hold WNS, func and shift, SS / FF      +11.0 / +5.95 ps        +13.6 / +5.56 ps
Registers from ``clk``, SS (figures)   297.0 to 350.1 ps       296.3 to 356.4 ps
Leaf spread, SS (figures)              53.1 ps                 60.1 ps
Clock skew (sign-off)                  51.8 ps                 57.6 ps
Port skew (sign-off)                   18.5 ps                 20.1 ps
Standard-cell area                     3,757.4 um2             3,506.7 um2
Utilization, sign-off / figures        54.16% / 53.75%         52.81% / 52.39%
Placed cells (sign-off)                26,748                  24,291
Scan chains, longest                   16, 269 flops           16, 269 flops
Links between clock groups             2,125                   56
SLVT share                             9.14%                   10.07%
Power under the workload               55.99 mW                56.03 mW
IR drop, VDD / VSS                     0.40% / 0.33%           0.43% / 0.32%
=====================================  ======================  ======================

=====================================  ======================  ======================
Top figure                             Release 1.0             Release 1.1
=====================================  ======================  ======================
Hold buffers                           3,736, 380.9 um2,       1,406, 134.4 um2,
                                       9.00%                   3.37%
Setup WNS, func, SS / FF               +7.2 / +149.9 ps        +16.6 / +204.1 ps
Setup WNS, shift, SS                   +801.8 ps               +817.9 ps
Hold WNS, func and shift, SS / FF      +10.2 / +1.10 ps        +7.76 / +3.73 ps
Top registers, SS (figures)            531.3 to 593.8 ps       519.5 to 576.8 ps
Latest flop of both levels (figures)   593.8 ps                598.41 ps (over 595)
Leaf spread, SS (figures)              62.6 ps                 57.2 ps
Tap spread (figures)                   0.46 ps                 0.48 ps
Skew across both levels (figures)      71.8 ps                 78.9 ps
Clock skew (sign-off)                  60.0 ps                 55.1 ps
Port skew (sign-off)                   30.2 ps                 35.1 ps
Flat timing, func SS setup / hold      +7.20 / +10.17 ps       -12.89 / +8.39 ps
Flat timing, FF hold                   +1.10 (func), +1.12     +3.61 ps (func and
                                       (shift) ps              shift)
Standard-cell area                     4,233.1 um2             3,988.9 um2
Utilization, sign-off / figures        79.05% / not kept       78.82% / 78.74%
Placed cells (sign-off)                27,475                  25,206
Scan chains, longest                   14: 12 of 433 on        14: 12 of 433 on
                                       ``clk``, 2 of 91 on     ``clk``, 2 of 91 on
                                       ``hclk``                ``hclk``
SLVT share                             8.83%                   9.14%
Power under the workload (sign-off)    266.6 mW                266.8 mW
Idle ratio, whole design               4.28%                   4.30%
IR drop, ``make ir-top``, VDD / VSS    0.75% / 0.70%           0.75% / 0.84%
=====================================  ======================  ======================

Against release 1.0 the build meets the hold-buffer aim at both levels
(2.53% and 3.37% against 5%), keeps every top register within 580 ps,
raises hold at FF at the top from +1.10 to +3.73 ps, and lowers the top's
leaf spread and clock skew. It loses three figures that release 1.0 met:
the latest flop of both levels (598.41 against 593.8 ps, limit 595 ps),
flat timing at SS in ``func`` and the top's scan shift. The skew across
both levels (78.9 ps) stays within 100 ps with 21 ps in hand, and the port
skew (35.1 ps) within 50 ps.

7. The top of release 1.1
=========================

Four changes to the top's flow came out of the top's builds on the
release lane's views. Each is a cause read from the build's own lines, and
each went into the release build before the stage that it changes
(section 1).

7.1 The global-route stage's hold repair
----------------------------------------

In the first release build (``release-top-build-5``, ``33e27fd``) the
global-route stage read setup -77.1 ps at SS and hold -46.1 ps at FF over
651 endpoints, repaired setup to +0.1 ps, and then printed the first line
of its hold repair and none after it for about 100 minutes, on one core::

    [INFO RSZ-0046] Found 651 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -46.094 | -6518.910 | u_blockbuf/cmd_swap$_DFF_P_/D

The stage run again on that build's ``4_cts.odb`` in a folder of its own
(``top-grt-3``) gave the same lines, and two ``gdb`` backtraces 5 s apart
both stood in ``RepairHold::makeHoldDelay``,
``EstimateParasitics::updateParasitics``,
``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run`` and
``mazeRouteMSMD``: inside ``global_route -start_incremental`` every hold
buffer reroutes its nets before the next one is chosen. A probe on the
same database (``top-grt-4``: global route and its parasitics, no repair)
read where the misses lie. The worst path at FF, from
``u_rescan/read_word[0]`` to ``u_blockbuf/cmd_swap``, has 50.0 ps of data
between clock arrivals of 275.4 and 370.3 ps; by units, 446 of the 651
endpoints lie within ``u_stitch``, 46 between ``u_stats`` and ``u_regs``,
24 within ``u_rescan`` and 20 from ``u_stitch`` to ``u_outq``. The tree
stage's placement estimate had read hold -3.0 ps at FF after its own
repair, so these misses come from the clock tree's global-route wires
against its estimate, which the ECO's balance on the extracted wires
addresses.

The first ECO round takes every hold buffer of the tree and route stages
out and repairs hold again on the extracted wires
(``flow/hyx_top/eco.tcl``), so the global-route stage's hold buffers were
never kept. The top's global-route stage now repairs setup alone
(``route_hold_repair`` 0 in ``flow/hyx_top/clock.tcl``; the lane keeps its
repair, ``73973de``). On the same database (``top-trial-5``) the stage
took 87 s, and in the release build 95 s.

7.2 The ECO's clock split
-------------------------

``top-trial-5`` then ran the top's later stages on that database. Its
insertion stage failed::

    insertion: 9 registers over 580 ps at SS
    5_7_insertion insertion: 2 leaf drivers made SLVT, latest register 595.07 ps at SS against 595 ps
    Error: insertion.tcl, 135 insertion: 1 registers stay over 595 ps

All nine registers (``u_distributor/in_last`` at 602.2 ps the latest) sat
behind the buffers that the first ECO round's clock split
(``split_clock_leaves``) put in front of the far sinks of two leaves. Each
such buffer adds a stage, and the balance that follows the split reads the
new nets without wires until the reroute, so it saw them early. Where a
leaf's driver is a buffer, the split buffer now takes that driver's input
instead, in parallel with it, so that the far sinks keep the leaf's
number of stages; behind a gate or an inverter the split stays a stage
(``ad34393``, ``flow/hyx_top/eco.tcl``). In the release build the first
round split four nets and put all four in parallel with their drivers.
The second round, which has no balance, split one more net, behind the
first round's split buffer, and its four registers came to 580.99 to
584.06 ps; the insertion stage made that one buffer SLVT and left the
latest register at 573.43 ps. That is why the insertion stage still acts.

7.3 Slew on the top's input pins
--------------------------------

The first top sign-off of the release build (``top-signoff-15``) failed one
pin's slew::

    fail slew/func/SS: 1 pins over; worst wire2822/A 0.3345 ns (at most 0.32)

``wire2822`` is the first buffer on ``scan_in[39]``, 186 um from its pin at
(182.5, 0.2) um on the south edge. On the second ECO round's extraction
that load read 231.1 ps; the delay-cell stage's full reroute took it to
334.5 ps, while no other input pin's load moved by more than 16 ps. The
stage's slew step changes drivers, and a net from an input port has none
in the design. With ``SLEW_FIX_PORTS=1`` (the top's delay-cell stage) the
loads of an input port's net that read over half the limit, 160 ps, at SS
take a BUFx4 halfway from the pin (``2ca7f7c``, ``flow/lib/hold.tcl``): in
the release build ``scan_in[39]``, ``[61]``, ``[47]`` and ``[45]``
(231.1, 203.7, 189.7 and 171.9 ps on the second round's extraction). The
lane's release build ran without it, and its delay-cell stage gave its
database byte for byte again after the change.

7.4 Hold after the full reroute
-------------------------------

With those buffers the delay-cell stage ended at setup +17.0 ps at SS and
hold +0.1 ps at SS and +0.7 ps at FF on its extraction, having repaired to
an 8 ps margin: the full reroute took the rest. The second top sign-off
(``top-signoff-16``) then failed hold by 0.23 ps on one scan input::

    fail hold/func/SS: -0.000234 ns (at least 0), scan_in[73] to u_stitch/fetch_offset[0]$_DFFE_PP_/SI; 1 of 12345 endpoints miss, by 0.000234 ns in all

The top now runs the delay-cell stage once more on the insertion stage's
database, with a 3 ps margin and only the nets that it touches routed
again (``5_8_hold``, ``32be5d5``, ``flow/top.mk``), as the lane's stage
does; the insertion stage's database is extracted first, since the stage
reads the SPEF of its input. The full reroute stays in the first pass,
since routing the touched nets alone there left 12 M6 spacing violations
beside the H-tree's root (``top-hold-1``). In the release build
(``release-top-build-8``) the last stage put two delay cells in, routed 46
nets (2 touched by the delay cells, the rest by the slew step and the nets
split on a pin) to 0 violations in 450 s, and ended at setup +16.8 ps at SS
and hold +10.3 ps at SS and +3.7 ps at FF on its extraction.

7.5 Constant nets in the slew step
----------------------------------

That extraction still counted one pin over the slew limit at SS, the
output of a buffer that the slew step had put on a constant net::

    5_8_hold SS  hold misses    0, under 3 ps     0   slew over   1   capacitance over   0
    slew_fix_07550/Y                      320.00  321.41   -1.41 (VIOLATED)

``u_lane0``'s 129 ``link_in`` pins are tied low by one TIELO, since the
first lane has no neighbour to its west. The first delay-cell stage read
them over the step's 288 ps and, with no stronger tie cell, put a BUFx4
behind the TIELO for all 129; the last stage read them over again, upsized
that buffer to BUFx24 and put a second one behind it, which drove them at
321.4 ps. A tie cell has no arc, and release 1.0 signed the net off
unbuffered. The slew step now leaves a tie cell's net alone
(``9b86eb4``, ``flow/lib/hold.tcl``); the lane's delay-cell stage had
never acted on one, and gave its database byte for byte again.

8. Failed and partial attempts
==============================

Every run below is in ``runs/runs.csv``.

* ``lane-hold-1`` and ``lane-hold-2`` (before release 1.0): the delay-cell
  stage with the touched nets routed alone stopped on DRT-1231 on the SE
  pin of ``u_receive/write_data[192]``; release 1.0 routed every signal net
  again instead. The cause and fix are in section 2.4 (``lane-hold-5``).
* ``lane-cts-5``: chains by clock group, the new port bounds and the SRAM
  leaves at the registers' mean gave 965 hold buffers (2.80%) after the
  tree's repair; with the SRAM leaves 90 ps ahead (``lane-cts-6``) 465
  (1.37%), which the build repeats.
* ``top-cts-4``: the top's tree stage with chains by clock group and the
  SRAM leaves 100 ps ahead, on release 1.0's lane views: 431 hold buffers
  (1.14%) after the tree's repair (2,230, 5.61% on release 1.0). It was
  routed and stopped in its first ECO round, since those views still
  carried the lanes' long ``scan_out`` paths.
* ``top-trial-3``: the ECO's balance on ``top-cts-4``'s routed database with
  the 580 ps cap: with the 1.0 lane views, port slack out of -7.3 ps held
  the lanes 32 ps before the register mean, and no target kept every
  register within 580 ps (latest 595.2 ps).
* ``top-trial-4``: on the new lane's views, one leaf of
  ``u_distributor/_2424_`` lay 43 ps after its group's mean, at 589.4 ps,
  and its group had no pads of its own to lose. The insertion stage now
  acts on registers over 580 ps and fails only over 595 ps (``a17ec6f``).
* The first candidate build (``release-lane-build-3``,
  ``lane-signoff-10``, ``release-top-build-3``), section 4: lane SIGNOFF
  FAIL on one clock pin's slew; its top was ended by a machine stop in the
  delay-cell stage.
* ``lane-eco-4``: the lane's ECO with the clock split on that build's
  routed database, in a scratch clone; its later stages were not run
  before the machine stopped, and the release build runs them.
* The second candidate build (``release-lane-build-4``,
  ``lane-signoff-11``, ``release-top-build-4``), section 4: lane SIGNOFF
  FAIL on one scan input's slew; its top was stopped in its first
  ECO round.
* The first views run after ``2770baa`` appended its figures to those of
  the run before in ``reports/6_final_figures.txt``, which the top's stages
  checksum and read; that run was stopped before the top's tree stage, and
  the views were made again on ``33e27fd`` (section 1).
* ``release-top-build-5``: the top of the first release build, at
  ``33e27fd``, stalled in its global-route hold repair (section 7.1).
* ``top-grt-3`` and ``top-grt-4``: that stage run again and probed on its
  database (section 7.1).
* ``top-trial-5``: the top from global route on that database with the
  setup-only repair (``73973de``), 6 threads: its insertion stage failed
  with 9 registers over 580 ps and one over 595 ps behind the ECO's clock
  split buffers (section 7.2).
* ``top-trial-6``: the same from the routed database with ``ad34393``'s
  split: the second ECO round read setup -160.0 ps at SS on its
  extraction, on ``s_axis_tlast`` to ``u_power/s_axis_tready`` through four
  of the round's delay cells, which the delay-cell stage mended (setup
  +14.5 ps); that stage's full reroute left hold at FF at -1.0 ps, and its
  insertion stage left the latest register at 579.65 ps.
* ``release-top-build-6`` and ``top-signoff-15``: SIGNOFF FAIL on one
  input pin's slew (section 7.3).
* ``release-top-build-7`` and ``top-signoff-16``: SIGNOFF FAIL on one scan
  input's hold at SS, -0.23 ps (section 7.4).
* ``release-top-build-8``: one pin over the slew limit behind a tie cell
  on its last stage's extraction; stopped before its sign-off run
  (section 7.5).
* ``release-top-build-9`` with ``lane-signoff-16`` and ``top-signoff-17``:
  the build of sections 5 and 6, whose three own checks fail.

9. Not done or not checked
==========================

* Release 1.1 is not released: the latest flop of both levels is over
  the 595 ps limit, flat timing at SS in ``func`` misses by 12.89 ps, and
  the top's scan shift fails on chain 65, a race of its zero-delay
  simulation (section 6). The fixes proposed in sections 3 and 6 are not
  built, and the scan-shift check's flop model is not changed.
* ``make handoff`` was not run on this build, and no release 1.1 view is
  handed off.
* Flat timing's other three sessions ran only after ``make signoff``, on
  their own (``release-checks-4``), since ``make`` stops the check at its
  first failing session.
* ``runs/signoff.csv`` keeps release 1.0's rows.
* The lane's clock split that adds a stage in front of its far sinks
  (section 4): the top's ECO now splits in parallel with a buffer driver,
  the lane's does not.
* The top's second ECO round splits behind the first round's split buffer
  with no balance after it, and the insertion stage acts on those
  registers (section 7.2).
* The delay-cell stage's slew step still resizes drivers and adds
  buffers on nets that the full reroute moves; the last stage mends what
  that reroute leaves, and no stage fails on a pin still over the limit.
* No lockup latch on the 56 remaining lane links between clock groups
  (section 2.1).
* DRC is sampled: 40 of the lane's 196 windows and 224 of the top's
  1,116.

10. The IR tool item, run again
===============================

Release 1.0's top was SIGNOFF OPEN on one item, the IR check, whose
pending row's reason starts with ``tool:``: the check loads each lane's
power on one row through its centre. It was run again on release 1.0's
databases built again here (``release-1.0-rebuild``), with ``signoff``
1.6d:

* ``signoff run --only ir``, in a folder of its own (``ir-retry-1``),
  passed at 0.72443% on VDD and 0.67743% on VSS, with the note
  ``nothing fails under the pending row hyx_top:ir in signoff 1.6d:
  remove the row if its fault is mended``. The row was removed on that
  reading (``6d89d2c``).
* The whole run with the row removed (``top-signoff-13``) passed ir as
  well, and failed ``levels`` (``hyx_lane: no run of its own has judged
  this GDS``) and ``record`` (``power_mw: 42.657, recorded as 266.62``):
  with no lane run in the build folder, the lanes' power was left out, and
  with it their load on the grid.
* With the lane's own run made first (``lane-signoff-13``: SIGNOFF PASS,
  28 passed, ``record`` 18 of 18, so every figure equals release 1.0's),
  the whole top run (``top-signoff-14``) reads the drop as at release::

      FAIL  ir           0 of 2 items passed, 390 s
              fail drop/VDD: 4.7279 % (at most 2), 33.1 mV at u_lane3 (277.164, 79.38)
              fail drop/VSS: 5.2903 % (at most 2), 37 mV at u_lane3 (277.356, 79.382)

  and ends, with the row removed and so nothing pending::

      SIGNOFF FAIL hyx_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

  Every other check passed, ``record`` 18 of 18 among them, so the rebuilt
  top's figures equal release 1.0's, and with the row in place the run
  would end SIGNOFF OPEN on the IR item, as ``top-signoff-12`` did.

On release 1.1 (``top-signoff-17``, with the lane's run ``lane-signoff-16``
beside it and the row in place) the check reads as before::

    OPEN  ir           0 of 2 items passed, 357 s
            fail drop/VDD: 4.7316 % (at most 2), 33.1 mV at u_lane3 (277.164, 79.38) [open: tool: ...]
            fail drop/VSS: 5.2944 % (at most 2), 37.1 mV at u_lane3 (277.356, 79.382) [open: tool: ...]

and ``make ir-top`` reads 0.75% on VDD and 0.84% on VSS on the same
build.

So the tool item stands: the pass was an artefact of the missing lane run.
The row is restored in ``signoff/pending`` with these runs named, and
``make ir-top`` stands in as before (0.75% and 0.70% on release 1.0).
