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
own lines are quoted as they printed.

1. Build
========

The clone was made at ``6705e31`` and its build folder started empty. Its
steps, in order:

* ``make lane-final lane-views`` at ``6705e31``: 97 min (22:35 to 00:12
  UTC, 24 December);
* ``make top-synth`` at ``6705e31``, beside the lane: 36 s;
* ``git pull`` to ``e6210b0``;
* ``make signoff SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=14`` at
  ``e6210b0``: 127 min (00:12 to 02:20 UTC, 25 December);
* ``make handoff`` at ``e6210b0``: 3 s.

The commits between ``6705e31`` and ``e6210b0`` change only
``flow/pictures.mk`` (the ``signoff`` target's order) and ``README.md``,
neither of which is an input of any stage, so ``make signoff`` found the
lane's stages and the top's synthesis current by their checksums and
started with the lane's sign-off run beside the top's stages. The whole
build, from an empty folder to the last check, took 3 h 45 min.

Stage runtimes (``build/*/reports/runtime.txt``):

=============================  ========  =============================  ========
Lane stage                     Time (s)  Top stage                      Time (s)
=============================  ========  =============================  ========
1_synth                        41        1_synth                        36
2_floorplan                    27        2_floorplan                    39
3_place                        119       3_place                        213
4_1_tree                       77        4_1_tree                       106
4_2_repair                     106       4_2_repair                     121
5_route (global and detailed)  1,866     5_0_tree_route                 17
5_2_before (extraction)        53        5_1_grt                        416
5_2_eco                        1,594     5_2_route                      1,030
5_2_after (extraction)         51        5_2_extract, 5_2_eco           76, 1,108
5_3_hold                       1,686     5_3_extract, 5_3_eco           74, 959
5_3_extract                    54        5_4_extract                    56
6_final, 6_gds                 47, 9     5_5_hold, 5_6_extract          899, 52
6_views_SS, TT, FF             32, 29,   5_7_insertion                  45
                               29
\-                             \-        6_final, 6_gds                 55, 14
Sum                            5,820     Sum                            5,316
=============================  ========  =============================  ========

2. Sign-off verdicts
====================

Both runs were made by ``make signoff`` with ``--record``: the lane's on 4
cores beside the top's stages (``lane-signoff-8``), the top's on 14 cores
after them (``top-signoff-11``). ``lock`` is not applicable in a clone that
has no lock folder beside it; ``signoff lock`` in the working copy printed
``LOCK PASS``. The figures that ``--record`` wrote to ``runs/signoff.csv``
are the same, to the last digit, as those of ``lane-signoff-7`` and
``top-signoff-10``: the recorded file did not change.

::

    SIGNOFF PASS hyx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hyx_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one open item is the IR check, whose pending row starts with
``tool:``. Run again here, it reads as before::

    fail drop/VDD: 4.7279 % (at most 2), 33.1 mV at u_lane3 (277.164, 79.38)
    fail drop/VSS: 5.2903 % (at most 2), 37 mV at u_lane3 (277.356, 79.382)

``ir/VDD.current.csv`` of ``top-signoff-11`` still loads the lanes on one
row through their centres: 150 of its 497,343 segments end on
y = 79.38 um and carry 0.160 A between them, for example::

    M5,12.0310,75.9120,M5,12.0600,79.3800,1.664e-03
    M5,12.0310,81.3120,M5,12.0600,79.3800,1.889e-03

DRC ran on 40 of the lane's 196 windows and 224 of the top's 1,116 (the
command's default sample); the other windows were not checked.

Release bars (``signoff run --release``, each into a folder of its own, on
the same build):

* ``lane-release-2`` (4 cores, beside the top's stages)::

      SIGNOFF PASS hyx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``top-release-1`` (8 cores, beside the project's checks). The release
  bars allow nothing open, so the IR tool item fails it; every other check
  passes::

      SIGNOFF FAIL hyx_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

3. The project's checks
=======================

Run by ``make signoff`` on the final databases and the sign-off runs'
files (``build/checks``):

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

Every figure is the same as on the databases of ``lane-hold-3`` and
``top-insertion-1`` (``runs/reports/``), so the build repeats exactly at 8
threads on this machine.

4. Hand-off
===========

``make handoff`` wrote the 24 views and ``build/handoff/manifest.txt``
(commit ``e6210b0``), and noted that the top is not signed off::

    handoff: note: hyx_top is not signed off (SIGNOFF OPEN)
    handoff: PASS: 24 views in build/handoff, listed in build/handoff/manifest.txt

5. Not done or not checked
==========================

* The top is SIGNOFF OPEN on the IR tool item; ``make ir-top`` stands in.
* DRC is sampled at both levels, as above.
* The lanes' ``scan_out`` budget and chain ends, the lane's ``rst_n`` bound
  counted from its reference register, and the leaf-spread aims (about 45
  and 50 ps) are as in the README's open list.
* The flow scripts still repeat procedures between the levels (README,
  open items): serving both levels from one file changes the lane's stage
  inputs, and this build was made on the flow as it stood.
* After this build, ``6bbecad`` changed how the ``signoff`` target takes
  the lane run's exit status (from ``wait`` in place of a status file) and
  stopped it from running the top's sign-off and checks when both the top's
  build and the lane's run fail. The new recipe was run against stub
  targets only, not on a real build; no stage input changed.
