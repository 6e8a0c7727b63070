.. ============================================================================
.. release-1.0.rst
.. The clean build that release 1.0 rests on
.. ============================================================================

==============================
Release 1.0 Build and Verdicts
==============================

Release 1.0 rests on one build from a clean clone of the repository, with
an empty build folder, on 8 threads (``THREADS`` at its default). The
figures below are copied from that build's logs and reports; the commands'
own lines are quoted as they printed. It is the second clean build of the
release: the first, of ``e6210b0`` (``lane-signoff-8``,
``top-signoff-11``), ran on the flow before its two levels shared one
file for each procedure (section 6). This build ran on the shared flow, and
every stage's database is the same, byte for byte, as that build's
(section 2).

1. Build
========

The clone was made at ``e54a809`` and its build folder started empty. Its
steps, in order:

* ``make lane-final lane-views`` at ``e54a809``: 103 min (03:40 to 05:23
  UTC, 25 December);
* ``make top-synth`` at ``e54a809``, beside the lane: 46 s;
* ``git pull`` to ``56e3de8``;
* ``make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=14`` at
  ``56e3de8``: 115 min (05:34 to 07:29 UTC);
* ``make handoff`` at ``56e3de8``: 3 s.

The commit between ``e54a809`` and ``56e3de8`` changes
``flow/hyx_top/report.tcl`` (``make top-figures``, not a stage),
``flow/hyx_top/insertion.tcl`` (the report line of an undone swap; an input
of the top's insertion stage, which had not run yet), the lane sign-off
command's make variable and ``doc/integration.rst``. No lane stage input
changed, so ``make signoff`` found the lane's stages and the top's
synthesis current by their checksums and started with the lane's sign-off
run beside the top's stages. The whole build, from an empty folder to the
last check, took 3 h 49 min (03:40 to 07:29 UTC, 25 December).

A clean clone's CI run (``.ci/run``, 7 of 7 passed) and trial sessions of
the new scripts on the first build's databases ran beside the lane's
stages. The lane's routing and ECO took 17% and 10% longer than in the
first build, its delay-cell stage 9% less; the results do not depend on
the load (section 2).

Stage runtimes (``build/*/reports/runtime.txt``):

=============================  ========  =============================  ========
Lane stage                     Time (s)  Top stage                      Time (s)
=============================  ========  =============================  ========
1_synth                        51        1_synth                        46
2_floorplan                    27        2_floorplan                    34
3_place                        149       3_place                        193
4_1_tree                       84        4_1_tree                       101
4_2_repair                     115       4_2_repair                     111
5_route (global and detailed)  2,189     5_0_tree_route                 18
5_2_before (extraction)        61        5_1_grt                        377
5_2_eco                        1,756     5_2_route                      904
5_2_after (extraction)         48        5_2_extract, 5_2_eco           58, 970
5_3_hold                       1,526     5_3_extract, 5_3_eco           61, 876
5_3_extract                    52        5_4_extract                    55
6_final, 6_gds                 52, 8     5_5_hold, 5_6_extract          853, 54
6_views_SS, TT, FF             29, 25,   5_7_insertion                  45
                               26
\-                             \-        6_final, 6_gds                 63, 13
Sum                            6,198     Sum                            4,832
=============================  ========  =============================  ========

2. The same design as the first build
=====================================

Each file below was compared with ``cmp`` against the same file of the
first build (``e6210b0``):

* lane: ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
  ``4_1_tree.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
  ``5_2_eco.odb``, ``5_3_hold.odb``, ``6_final.odb``, ``6_final.v``,
  ``6_final.def``, ``hyx_lane.lef`` and ``hyx_lane_{SS,TT,FF}.lib``: the
  same;
* top: ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
  ``4_1_tree.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
  ``5_2_eco.odb``, ``5_3_eco.odb``, ``5_5_hold.odb``,
  ``5_7_insertion.odb``, ``6_final.odb``, ``6_final.v`` and
  ``6_final.def``: the same;
* the lane's ``5_route.spef``: the same but for its ``*DATE`` line;
* ``6_final.gds`` of both levels: the same number of records (5,526,694
  and 11,525,355), and only BGNLIB and BGNSTR records differ, which hold
  the date of writing (141 and 180 records).

The stage reports differ only where their lines changed: the hold-buffer
lines now give the limit, and in the delay-cell stage's line they count
that stage's ``hold_fix_<N>`` cells (lane 3,389 cells, 9.13%, where the
first build's line read 3,313 and 9.00%; top 3,736 and 9.00% against 3,728
and 8.99%), as ``make figures`` counts them.

3. Sign-off verdicts
====================

Both runs were made by ``make signoff`` with ``--record``: the lane's on 4
cores beside the top's stages (``lane-signoff-9``), the top's on 14 cores
after them (``top-signoff-12``). ``lock`` is not applicable in a clone that
has no lock folder beside it; ``signoff lock`` in the working copy printed
``LOCK PASS``. The figures that ``--record`` wrote to ``runs/signoff.csv``
are the same, to the last digit, as those of the first build
(``lane-signoff-8``, ``top-signoff-11``): the recorded file did not change.
Each check's line is in ``runs/reports/signoff_verdicts.txt``.

::

    SIGNOFF PASS hyx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hyx_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one open item is the IR check, whose pending row starts with
``tool:``. Run again here, it reads as before::

    fail drop/VDD: 4.7279 % (at most 2), 33.1 mV at u_lane3 (277.164, 79.38)
    fail drop/VSS: 5.2903 % (at most 2), 37 mV at u_lane3 (277.356, 79.382)

``ir/VDD.current.csv`` of ``top-signoff-12`` still loads the lanes on one
row through their centres: 150 of its 497,343 segments end on
y = 79.38 um and carry 0.160 A between them, for example::

    M5,12.0310,75.9120,M5,12.0600,79.3800,1.664e-03
    M5,12.0310,81.3120,M5,12.0600,79.3800,1.889e-03

DRC ran on 40 of the lane's 196 windows and 224 of the top's 1,116 (the
command's default sample). Further draws on the same build, each a run of
its own with ``--only drc``, passed: ``--seed 1`` and ``--seed 2`` on the
lane (40 windows each, 421 and 433 s on 3 cores), ``--seed 1`` on the top
(224 windows, 1,172 s on 8 cores). The draws may overlap each other and the sign-off
runs' draws; windows that no draw reached were not checked.

Release bars (``signoff run --release``, each into a folder of its own, on
the same build):

* ``lane-release-3`` (4 cores, beside the top's stages)::

      SIGNOFF PASS hyx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``top-release-2`` (8 cores, beside the project's checks). The release
  bars allow nothing open, so the IR tool item fails it; every other check
  passes::

      SIGNOFF FAIL hyx_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

4. The project's checks
=======================

Run by ``make signoff`` on the final databases and the sign-off runs'
files (``build/checks``; excerpts in ``runs/reports/``):

=======================  ===============================================  ======
Check                    Figures                                          Result
=======================  ===============================================  ======
four-state               1,024 beats accepted, 200 sequence words,        PASS
                         0 unknown outputs
scan shift, lane         16 chains, longest 269 flops, 1,410 bits,        PASS
                         0 errors
scan shift, top          14 chains, longest 433 flops, 2,794 bits,        PASS
                         0 errors (ports 0 to 63 pass the lanes'
                         chains through black boxes, not checked here)
figures, lane            SLVT 9.14%, hold buffers 9.13%, utilization      PASS
                         53.75%, insertion 297.02 to 350.12 ps, leaf
                         spread 53.10 ps
figures, top             SLVT 8.83%, hold buffers 9.00%, channels 9.94    PASS
                         to 11.88 um, insertion 531.28 to 593.84 ps,
                         leaf spread 62.56 ps, tap spread 0.46 ps, skew
                         across both levels 71.84 ps
flat timing, func SS     setup +7.20 ps, hold +10.17 ps                   PASS
flat timing, func FF     hold +1.10 ps                                    PASS
flat timing, shift SS    setup +625.28 ps, hold +10.17 ps                 PASS
flat timing, shift FF    hold +1.12 ps                                    PASS
idle ratio               4.279% (lane 3.075%); top's standard cells       PASS
                         0.528 mW idle, 6.204 mW under the workload
IR, lanes' load spread   0.75% VDD, 0.70% VSS (limit 2%)                  PASS
(``make ir-top``)
=======================  ===============================================  ======

Every figure is the same as in the first build. After ``make signoff``,
``make top-figures`` (``flow/hyx_top/report.tcl``, which now reads the
extracted wires) wrote the top's clock arrivals and slack at SS and FF
(``runs/reports/top_final_figures.txt``): taps 225.0 to 225.4 ps, top
registers 531.3 to 593.8 ps, setup +7.2 ps and hold +10.2 ps at SS, hold
+1.1 ps at FF, as the sign-off run and ``make figures`` read them.

5. Hand-off
===========

``make handoff`` wrote the 24 views and ``build/handoff/manifest.txt``
(commit ``56e3de8``) in 3 s, and noted that the top is not signed off::

    handoff: note: hyx_top is not signed off (SIGNOFF OPEN)
    handoff: PASS: 24 views in build/handoff, listed in build/handoff/manifest.txt

6. Flow: one file for each procedure
====================================

Before this build (``e54a809``), the stages after placement of both levels
were changed to source ``flow/lib/stage.tcl``, which loads the level's
``setup.tcl`` and ``clock.tcl``, its own ``corners.tcl``, ``figures.tcl``
and ``tree.tcl`` where it has them, and the shared files:

* ``flow/lib/tree.tcl``: ``bypass_buffer`` (now also moving ports, for the
  delay-cell stage's port cells), ``bypass_pad`` (held loads, from the
  top's ``tree.tcl`` and its tree stage's offset loop), ``driver_pin`` and
  ``net_driver``, ``detach_macro_clocks`` and ``attach_macro_clocks`` (the
  SRAM clock pins of both levels' tree stages), and ``pad_choice`` and
  ``pad_cut`` (the pad choice of the group balance, of the top's
  ``shift_driver`` and of its tree stage's offset loop);
* ``flow/lib/routed.tcl``: ``extract_routed`` (both ECOs, the delay-cell
  stage and the top's final report), ``report_violations`` (both ECOs) and
  ``remove_signal_wires`` (both ECOs and the delay-cell stage), beside the
  routed database's reading and legalization;
* ``flow/lib/figures.tcl``: one ``report_hold_share``, with the limit, for
  both ECOs, the repair and the delay-cell stage, which now counts the
  delay-cell stage's cells (``is_hold_buffer``);
* ``flow/lib/stage.tcl``: ``repair_hold`` (the repair after the tree, the
  repair on global route and the lane's ECO) and ``legalize_placement``
  (the first two);
* ``flow/lib/hold.tcl``: ``endpoint_slack`` takes the corners, in place of
  its twin ``endpoint_setup_ss``.

``duplicates --repo flow`` listed 25 pairs at ``4ce40a1`` and lists 9 at
``56e3de8``. Those left:

* the opening lines of the stage scripts (variables, database, views,
  constraints, routing layers): ``hyx_top/cts.tcl`` and ``lib/cts.tcl``,
  ``hyx_top/insertion.tcl`` and ``lib/hold.tcl``, ``lib/floorplan.tcl``
  against ``abstract.tcl``, ``views.tcl`` and ``place.tcl``, and
  ``hyx_lane/floorplan.tcl`` against ``lib/figures.tcl`` (by shape);
* the extraction step of the two ECOs (by shape);
* the two levels' ``clock.tcl``: the tree, pad and repair settings that
  the levels share today. The top's file is handed off with the H-tree
  script as its settings, so each level keeps its own values;
* the stage targets of ``backend.mk`` and ``top.mk`` (by shape).

Outside ``flow/``, ``top_mean_arrival`` stands in both of the top's SDC
files; each SDC is handed off whole, so neither sources the other. The
delay-cell stage's setup step still runs a full timing query for each
candidate swap's floors; it is cheap at the top's four endpoints. The
earlier pair ``flop_arrivals`` (``insertion.tcl``) and
``register_arrivals`` (``lib/tree.tcl``) stays: the first takes the flops
outside all blocks, with their leaf drivers, and fails on a pin without an
arrival, the second every register and SRAM pin of the tree clock.

7. Not done or not checked
==========================

* The top is SIGNOFF OPEN on the IR tool item; ``make ir-top`` stands in.
* DRC is sampled at both levels, as above, with the further draws.
* The lanes' ``scan_out`` budget and chain ends, the lane's ``rst_n`` bound
  counted from its reference register, the thin hold at FF at the top
  (+1.10 ps) and the leaf-spread aims (about 45 and 50 ps) are as in the
  README's open list.
* The new ``signoff`` recipe of ``6bbecad`` (status from ``wait``) ran for
  the first time on a real build here, and ended with status 0.
