.. ============================================================================
.. release-1.2.rst
.. Release 1.2: five function faults at the top's ports and crossings mended
.. ============================================================================

==============================
Release 1.2 Build and Verdicts
==============================

Release 1.1 (commit ``e406ca5``, ``runs/release-1.1.rst``) had five faults
of the top's own logic against the specification: short blocks and an
``ENABLE`` write that met a first beat hung the stream, a ``CLEAR_STATS``
that met a block end counted that block twice, ``hresetn`` alone could
clear the core counts, and ``s_axis_tready`` and ``m_seq_valid`` stayed
high one edge into the core reset. Release 1.2 mends them in the RTL
(section 2), lays the top out again on the same lane, and signs it off
from one build (section 1).

Where it stands: one clean clone (section 1) built both levels, the
lane's sign-off run and, after three fixes to a new last stage of the top
(section 3), the top's sign-off run and the project's checks, and ``make
handoff`` wrote the hand-off views. ``hyx_lane`` is SIGNOFF PASS
(``lane-signoff-23``, every figure as on release 1.1). ``hyx_top`` is
SIGNOFF OPEN with one item open, the IR check, whose reason starts with
``tool:`` (``top-signoff-25``), as on releases 1.0 and 1.1, so the lane is
signed off and the top, and so the design, is not. Setup at SS is +18.0 ps
in the lane and +20.3 ps at the top, hold at FF +5.56 ps and +4.75 ps;
flat timing across both levels passes (setup +7.66 ps and hold +7.61 ps at
SS in ``func``, hold +4.75 ps at FF in both modes), and so do the
project's other checks (``release-checks-9``).

1. Build
========

Release 1.2 rests on one clone of ``f9afea9`` with an empty build folder,
on 8 threads, brought forward (``git pull``) between runs to the commits
of sections 2 and 3, each before the first stage whose inputs it changes.
Its steps (UTC, 26 and 27 December):

* 23:25, a clean clone of ``f9afea9``, ``make lane-final lane-views``
  (``release-lane-build-9``, to 01:03): the lane's inputs do not change in
  this release, and its stage databases are those of every later commit;
* 23:58, the mended RTL applied to the clone as a patch ahead of its
  commits, and ``make top-synth``; 00:09, the patch taken back and ``git
  pull`` to ``756b7c9``, whose RTL is byte for byte the patch (the
  synthesis checksum did not change); 00:38, ``git pull`` to ``4b8dedc``
  (no stage input);
* 01:03, ``make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=12
  LANE_SIGNOFF_JOBS=7 THREADS=8`` at ``4b8dedc``: the lane's sign-off run
  beside the top's stages (``lane-signoff-23``, SIGNOFF PASS, its
  recorded figures equal to those already in ``runs/signoff.csv``), the
  top's stages from floorplan to the GDS, 01:03 to 02:37
  (``release-top-build-18``), and the top's sign-off run
  (``top-signoff-23``), which failed slack and clocks (section 3.1);
  ``make`` was stopped after them;
* 02:40, ``git pull`` to ``3c3d8e4`` (``flow/hyx_top/last.tcl``, a last
  stage ``5_12_last`` before ``6_final``) and ``make top-final
  top-sources`` (``release-top-build-19``);
* 02:56, ``git pull`` to ``abe7a69`` (the stage's changes on the paths
  into the lanes' scan inputs), ``make top-final top-sources``
  (``release-top-build-20``) and the top's sign-off run
  (``top-signoff-24``), stopped in its drc check after flat timing on its
  netlists failed hold (section 3.2);
* 03:20, ``git pull`` to ``5c3d406`` (delay cells on the top's endpoints
  of paths out of the lanes) and ``make top-final top-sources``; a stop
  meant for a trial run of the stage ended that ``make`` six seconds in,
  and its stage process, left running, was stopped at 03:28 before it
  wrote anything; 03:27, the same ``make`` again
  (``release-top-build-21``), then the rest of ``make signoff``'s recipe
  by hand: ``signoff run signoff/hyx_top.toml -j 12 --record``
  (``top-signoff-25``) and the project's checks, each with ``make``
  (``release-checks-9``), with ``git pull`` to ``6a99598``
  (``scripts/figures.tcl``, which counts the new stage's delay cells)
  before the checks;
* 04:28, ``make handoff`` (``handoff-1.2``): 24 views, with the note that
  ``hyx_top`` is not signed off (SIGNOFF OPEN), and ``make top-picture``.

So every stage ran on the inputs of ``6a99598``: the lane's stages have the
same inputs at every commit of this release, and each top stage ran after
the pull that last changed its inputs. The lane's sign-off run
(``lane-signoff-23``, at ``4b8dedc``) was not repeated: the later commits
change no file that it reads.

2. The RTL change and its tests
===============================

Five faults of the top's own logic against the specification were mended
at their causes (commits ``7aff0d5`` to ``6fd5696``; each commit message
gives the failing test and the cause). The lane's RTL did not change. The
tests are the bench's twelfth run, ``races`` (``tb/hyx_tb.sv``, parts
``short_blocks``, ``enable_race``, ``clear_race``, ``host_split`` and
``reset_ports``), and ``make host-split`` (``tests/host_split_tb.sv``),
which holds one core-side synchronizer stage of the register file for one
or two ``clk`` edges and so reaches inside the design, which the sign-off
bench may not.

=================================== ============================== ==============================
Fault                               Test, on ``f9afea9``            Mend
=================================== ============================== ==============================
``s_axis_tlast`` on beat 0 or 1     ``short_blocks``: no short      ``hyx_power``: the tready drop
waits while ``s_axis_tready`` is    block taken in 36,000 cycles    needs the last beat to
low and keeps it low                                                transfer (``7aff0d5``)
``CTRL.ENABLE`` cleared as a first  ``enable_race``: the block      ``hyx_distributor``: ENABLE
beat is taken                       waits for ENABLE (6 of 7        only raises tready; a beat
                                    blocks out, ``LAST_CYCLES``     taken in IDLE starts its block
                                    from the re-enable)             (``8c086a2``)
``CLEAR_STATS`` in the cycle of a   ``clear_race``: ``BLOCKS`` 3    ``hyx_stats``: the snapshot is
block end                           then 2 at a data phase 6        formed after the clear
                                    cycles before the take          (``05c0f37``)
``hresetn`` alone with the command  ``make host-split``, hold of    ``hyx_regs``: handshake ends
toggle pair at 1 and a split        ``u_hrst_c`` 1 or 2 edges:      hold at the first edge and
arrival                             ``BLOCKS`` 1, expected 2        clear from the next; the
                                                                    core's copy of the reset
                                                                    spans both (``6417ada``)
``s_axis_tready``, ``m_seq_valid``  ``reset_ports``: 1 at the       ``hyx_power``, ``hyx_outq``:
high at the third edge of           third rising edge after the     each port its register gated
``rst_n``                           fall                            by the synchronized reset
                                                                    (``6fd5696``)
=================================== ============================== ==============================

Runs: ``races-f9afea9-1`` (every part fails on ``f9afea9`` but
``host_split`` without a hold, which a zero-delay run cannot fail),
``host-split-f9afea9-1`` (the hold of ``u_hrst_c`` fails; the holds of
``u_cmd_req`` and ``u_snap_ack`` pass there too), ``races-commits-1``
(each mend commit passes its own test and still fails the next),
``host-split-1``, ``bench-top-1``, ``func-lane-1`` and ``func-top-1``
(lane 26 of 30 and 17 of 20 mutants, coverage 98.9% and 98.8%; top 30 of
30 and 18 of 20, whole design 99.4% and 98.6%). The bench runs on the
mended RTL took about 23 s together in Verilator at ``-O2`` (``races``
about 3.5 s, ``reset_sweep`` 10.7 s).

The ``races`` run checks what its parts can show at the ports. The
snapshot pair of the register file (``snap_ack`` against ``hreset_q``)
had the same shape as the command pair and was mended with it; no port
test shows a split there on ``f9afea9`` (``+hold=snap`` passes on both
trees), since a snapshot lost in that window is one that ``hresetn``
drops anyway.

3. The top's last stage
=======================

The mended RTL moved the top's placement, and the full flow of release 1.1
left three misses on this build that no earlier stage mends. Each was read
off the build's own lines, and each fix went into ``flow/hyx_top/last.tcl``
(stage ``5_12_last`` and its extraction ``5_13_extract``, between the
lane-input stage and ``6_final``), which runs on the lane-input stage's
extracted database and changes cells only, then routes the nets on their
pins alone with the H-tree kept clear and checks that room, as the
lane-input stage does.

3.1 Setup into a lane scan input and clock slew
-----------------------------------------------

``top-signoff-23`` (on ``release-top-build-18``) failed two checks:

* slack: ``setup/func/SS: -0.003563 ns (at least 0), scan_in[62] to
  u_lane3/scan_in[14]; 1 of 12360 endpoints miss``. The lane-input stage's
  repair had left -10.4 ps on its estimate (RSZ-0062) and its extraction
  read -4.2 ps. The path is a chain of five buffers and the lane-input
  stage's repeater and ``lane_in`` cell, two of them 2 to 3 ps of wire
  behind the one before.
* clocks: ``slew/func/TT: 65.31 ps (at most 60),
  u_distributor/in_last$_DFFE_PN_/CLK; 2 of 5369 pins over``. The second
  ECO round's clock split had hung five registers on ``clkbuf_split_0``
  (BUFx8), three near x = 54 um and two near x = 152 um; the far two read
  74.1 and 73.3 ps at SS.

Flat timing on that run's netlists (``flat-1``, ``make
flat-timing-func-SS``) read the scan inputs 11 to 15 ps under the views:
-14.56 ps on ``scan_in[62]``, -6.15 ps on ``scan_in[57]`` (view +9.2),
-1.24 ps on ``scan_in[55]``. The stage's first version
(``release-top-build-19``) swapped the clock drivers and three LVT
repeaters for SLVT and left ``u_lane3/scan_in[14]`` at +1.0 ps in the
view, about 10 ps short for flat timing, so the stage now times the
lanes' ``clk`` pins with the ECO rounds' extra 20 ps of setup uncertainty
and, on each path into a lane scan input under 0 ps with it, takes out
the buffers that stand under 5 ps of wire behind another buffer and puts
a BUFx12f SLVT halfway along the longest wire over 40 ps. On this build (``build/hyx_top/reports/5_12_last_figures.txt``; the
estimate read before the stage's route):

::

    lane path u_lane3/scan_in[14]           -24.2 ->   64.5 ps at SS with 20 ps at the lanes' clk: wire7154 taken out, lane_in_535441 taken out
    lane path u_lane3/scan_in[9]            -11.5 ->   72.9 ps at SS with 20 ps at the lanes' clk: last_repeat_0 at (215.9, 107.3) um in front of wire2805 (71.4 ps of wire)
    lane path u_lane3/scan_in[7]             -9.3 ->   62.4 ps at SS with 20 ps at the lanes' clk: wire7156 taken out, lane_in_615449 taken out
    lane path u_lane3/scan_in[0]             -8.6 ->  100.2 ps at SS with 20 ps at the lanes' clk: wire7162 taken out, lane_repeat_27408 taken out
    lane path u_lane3/scan_in[6]             -8.5 ->   74.6 ps at SS with 20 ps at the lanes' clk: wire7158 taken out, lane_in_605448 taken out
    lane path u_lane2/scan_in[8]             -1.2 ->   84.6 ps at SS with 20 ps at the lanes' clk: last_repeat_1 at (204.5, 101.4) um in front of wire2814 (74.5 ps of wire)
    clock slew clkbuf_leaf_11_core_clk  2 pins, worst  72.1 ->  61.7 ps at SS: BUFx8_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
    clock slew clkbuf_split_07147       2 pins, worst  74.1 ->  64.6 ps at SS: BUFx8_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    clock slew clkbuf_leaf_9_core_clk   1 pins, worst  80.5 ->  68.7 ps at SS: BUFx8_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL

3.2 Hold on the paths out of the lanes
--------------------------------------

``top-signoff-24`` (on ``release-top-build-20``) passed slack (+23.7 ps at
SS) and clocks, and was stopped in drc, since flat timing on its netlists
(``flat-2``) failed hold: -6.16 ps at SS and -6.03 ps at FF on the lanes'
``seq_data`` outputs into ``u_stitch/stage1_data``, where the views read
+60.9 and +30.2 ps, and -3.20 ps at FF on ``u_lane0/lane_busy`` into
``u_power/lane_wake[0]``; flat setup read +7.18 ps. So the views read hold
on paths out of the lanes 36 ps (FF) to 67 ps (SS) higher than flat
timing. On the worst path at SS, ``u_lane3/seq_data[24]``, the view's
clock-to-output arc is 434.7 ps from the lane's ``clk`` pin (a probe
session on the final database, not committed), while flat timing reaches
the launch register 269 ps after the pin and the output about 380 ps after
it; the lane's own build gives its registers 296 to 356 ps from the pin.
Why the views read that much later was not worked out (the stage's
comment and commit name the OCV on the lane's clock tree, which the views
leave out, as the cause; that was not checked). Release 1.1's top met the
same paths with more room (flat sequence hold +67.64 ps at SS and
+28.67 ps at FF); what moved between the two builds was not worked out
either. The stage now puts a delay cell in front of each top endpoint of a path
from a lane that reads under 45 ps at FF or 75 ps at SS in the views,
stepped up through the hold cells while it is short, as long as its setup
at SS keeps 50 ps: 108 endpoints on this build (57 HB1xp67, 51 HB2xp67),
``u_stitch/stage1_data`` but for ``u_stitch/stage1_valid[1]`` to ``[3]``,
``u_power/lane_wake[0]`` and ``lane_en[0]``; the lane sequences then read
45.1 ps at FF and 86.1 ps at SS in the views. The delay cells are named
``last_hold_<N>``; ``make figures`` counts them as hold buffers from
``6a99598`` on, and the stages' own hold-buffer figure
(``flow/lib/figures.tcl``, an input of the lane's stages) does not.

The stage's extraction on ``release-top-build-21``:

::

    5_12_last last swaps: 3 cells swapped, 8 buffers taken out, 2 repeaters, 108 lane-output delay cells, 124 nets routed again
    5_12_last SS  setup WNS    23.2 TNS       0.0   hold WNS     7.6 TNS       0.0 ps
    5_12_last FF  setup WNS   172.1 TNS       0.0   hold WNS     4.8 TNS       0.0 ps
    5_12_last SS  hold WNS   203.7 ps on lane links
    5_12_last SS  hold WNS    86.1 ps on lane sequences
    5_12_last SS  hold WNS   233.5 ps on top into lanes
    5_12_last FF  hold WNS   109.5 ps on lane links
    5_12_last FF  hold WNS    45.1 ps on lane sequences
    5_12_last FF  hold WNS   105.7 ps on top into lanes
    5_12_last hold buffers 1277, 123.7 um2 of 3991.1 um2 cell area (3.10%, limit 10.0%)
    5_12_last SS  hold misses    0, under 3 ps     0   slew over   0   capacitance over   0
    5_12_last FF  hold misses    0, under 3 ps     0   slew over   0   capacitance over   0

4. Sign-off runs
================

``lane-signoff-23`` (``signoff run signoff/hyx_lane.toml -j 7 --record``,
inside ``make signoff`` at ``4b8dedc``): ``SIGNOFF PASS hyx_lane: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record``, with setup +18.0 ps at SS, hold +5.56 ps at FF, power
56.035 mW, 22,675 cells synthesized and 3,506.7 um2 of cells, every
figure as recorded for release 1.1 (``runs/signoff.csv`` did not change).

``top-signoff-25`` (``signoff run signoff/hyx_top.toml -j 12 --record``
on ``release-top-build-21``): ``SIGNOFF OPEN hyx_top (not signed off): 27
passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults,
record``. Its lines (excerpts in ``runs/reports/release-1.2/``):

* slack: setup +20.3 ps at SS (``scan_in[33]`` to ``u_lane2/scan_in[1]``),
  hold +7.61 ps at SS and +4.75 ps at FF, the new output path
  ``u_rst_sync`` to ``s_axis_tready`` +57.0 ps at SS;
* clocks: port skew 29.8 ps at SS and 28.4 ps at FF (limit 50), clock slew 58.96 ps at TT
  (limit 60) on ``u_distributor/in_last``;
* bench 16 of 16 (twelve runs), gatesim 24 of 24, mutants and coverage
  pass, routing 6 of 6, drc on 224 of 1,116 windows, lvs;
* power 266.7 mW on the workload at TT;
* ir: 4.7316% on VDD and 5.2944% on VSS at ``u_lane3``, the tool item, as
  on releases 1.0 and 1.1.

``top-signoff-23`` and ``top-signoff-24`` are in section 3.

5. Checks and figures against release 1.1
=========================================

The project's checks of ``make signoff`` on the build (``release-checks-9``,
``build/checks``, excerpts in ``runs/reports/release-1.2/``) all pass:
four-state, scan shift at both levels (lane 16 chains, 1,410 bits; top 14
chains, 2,793 bits; 0 errors), figures at both levels, flat timing in all
four sessions, idle ratio 4.242%, ``make ir-top`` 0.75% on VDD and 0.71%
on VSS, and the hold classes at both levels. Against release 1.1:

=========================================== =========== ============ ============
Figure                                      Limit, aim  Release 1.1  Release 1.2
=========================================== =========== ============ ============
Setup at SS, lane / top (sign-off)          0           +18.0 /      +18.0 /
                                                        +13.7 ps     +20.3 ps
Hold at FF, lane / top (sign-off)           0           +5.56 /      +5.56 /
                                                        +5.47 ps     +4.75 ps
Flat, func SS setup / hold                  0           +5.90 /      +7.66 /
                                                        +5.72 ps     +7.61 ps
Flat, hold at FF, func and shift            0           +4.15 ps     +4.75 ps
Flat, sequence hold SS / FF                 0           +67.64 /     +21.11 /
                                                        +28.67 ps    +9.41 ps
Flat, shift SS setup                        0           +714.73 ps   +719.59 ps
Top registers at SS (``make figures``)      aim 580 ps  521.84 to    468.56 to
                                                        579.73 ps    552.95 ps
Latest flop of both levels                  595 ps      579.73 ps    552.95 ps
Leaf spread, lane / top                     85 ps,      60.1 /       60.10 /
                                            aims 45, 50 57.9 ps      84.39 ps
Tap spread                                  15 ps       0.33 ps      0.41 ps
Skew across both levels                     100 ps      71.88 ps     86.46 ps
Port skew, top (sign-off, FF)               50 ps       32.0 ps      28.4 ps
Clock slew at TT, top (sign-off)            60 ps       47.3 ps      58.96 ps
Hold buffers, lane / top                    10%, aim 5% 2.53 /       2.53 /
                                                        3.48%        3.28%
SLVT share, lane / top                      32%         10.07 /      10.07 /
                                                        9.18%        8.68%
Utilization, top (``make figures``)         \-          78.84%       78.74%
Cells synthesized, top                      \-          21,329       21,374
Power, workload at TT                       \-          266.81 mW    266.7 mW
Idle ratio                                  15%         4.253%       4.242%
IR drop by ``make ir-top``, VDD / VSS       2%          0.75 /       0.75 /
                                                        0.79%        0.71%
Sign-off verdicts, lane / top               pass        PASS / OPEN  PASS / OPEN
                                                        (ir)         (ir)
=========================================== =========== ============ ============

The top's leaf spread, 84.39 ps, is 0.61 ps under its 85 ps limit and far
over its 50 ps aim (57.9 ps on release 1.1), and the skew across both
levels rose from 71.88 to 86.46 ps; the top's registers moved earlier
(468.56 to 552.95 ps against 521.84 to 579.73 ps). Neither was worked
on in this release. The top's hold at FF in sign-off fell from +5.47 to
+4.75 ps and its clock slew at TT rose to 58.96 ps of 60.

6. Not done or not checked
==========================

* The top's leaf spread (84.39 ps of 85) and the skew across both levels
  (86.46 ps of 100) were read, not worked on; the cause of the spread was
  not looked for.
* Why the lanes' views read hold on paths out of the lanes 36 to 67 ps
  higher than flat timing (section 3.2) was not worked out; the last
  stage meets flat timing with delay cells placed on the views' figures
  and a margin taken from this one build.
* The last stage's comment in ``flow/hyx_top/last.tcl`` and its commit name
  the OCV on the lane's clock tree as that cause; it was not checked, and
  the comment was left as built, since it is an input of the stage.
* The stage's own hold-buffer figure leaves its 108 delay cells out
  (``flow/lib/figures.tcl``, an input of the lane's stages, not changed);
  ``make figures`` counts them.
* The release bars (``signoff run --release``) were not run.
* DRC is sampled (224 of the top's 1,116 windows).
* The lane-input stage and the last stage now both mend the paths into
  the lanes' scan inputs, the last one taking out what the first put in
  (repeaters in front of ``lane_in`` cells, four ``lane_in`` cells); one
  stage that does it once would be the mend at the cause. Not built.
