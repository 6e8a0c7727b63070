.. ============================================================================
.. timing.rst
.. Timing budgets, clock insertion and hold margins
.. ============================================================================

========================
Hyrax-ZSP Timing Budgets
========================

1. Clocks and modes
===================

Both levels are timed in picoseconds and femtofarads, with one constraint file
for each level and mode. The files are listed below.

=================================== ======= ======= =========== ==================
File                                Level   Mode    ``scan_en`` Clocks
=================================== ======= ======= =========== ==================
``constraints/hyx_lane_func.sdc``   lane    func    0           ``clk``
``constraints/hyx_lane_shift.sdc``  lane    shift   1           ``clk``
``constraints/hyx_top_func.sdc``    top     func    0           ``clk``, ``hclk``
``constraints/hyx_top_shift.sdc``   top     shift   1           ``clk``, ``hclk``
=================================== ======= ======= =========== ==================

The clocks and the common settings are given below.

=============================== ============= ============== ====================
Setting                         func          shift          Applies to
=============================== ============= ============== ====================
``clk`` period                  1,000 ps      10,000 ps      both levels
``hclk`` period                 4,000 ps      10,000 ps      top
Setup uncertainty               30 ps         30 ps          every clock
Hold uncertainty                10 ps         10 ps          every clock
Cell and net derate             0.95 / 1.05   0.95 / 1.05    early / late
Typical-only macro derate       0.90 / 1.10   0.90 / 1.10    SRAM cell delays
Input driver                    BUFx4         BUFx4          every input
=============================== ============= ============== ====================

The SRAM macros (``fakeram_256x128`` and ``fakeregfile_128x64`` in the lane,
``fakeram7_256x256`` and ``fakeram_256x64`` at the top) have a typical view
only and take the 10% derate. The hardened lane is timed at the top from its
own slow and fast views and takes the 5% derate. Both top files also derate
the lane's SRAMs by 10% when a flat run reads the lanes as netlists.

Every port delay counts from the mean clock arrival at the registers of its
level (``at_mean_arrival``), so insertion delay does not reduce a budget.
Before the clock tree is built the delays count from the ideal clock edge.
The top's files call ``top_mean_arrival``, which is ``at_mean_arrival``
when the lanes are blocks. When a session reads the lanes as netlists, it
leaves the lanes' registers out of the mean and of the choice of the
reference register, so that a flat run counts the top's budgets from the
same registers as the top's own run. Without that, the flat run's mean
took in the lanes' registers, four in five of all, and its reference was a
lane register about 90 ps before the top's mean at SS (section 8).

2. Cell and macro figures
=========================

The budgets use the figures below. They were read in OpenSTA from the ASAP7
LVT views, with a 20 ps input slew, one flop input as the load and no
derate. The SRAM rows come from typical-only views and are estimates.

==================================================== ========= =========
Figure                                               SS (ps)   FF (ps)
==================================================== ========= =========
SDFHx1 clock to QN                                   50        27
SDFHx1 setup at D                                    29        15
SDFHx1 hold at D                                     1         2
HB1xp67 delay                                        24        12
HB2xp67 delay                                        39        19
HB3xp67 delay                                        56        27
HB4xp67 delay                                        74        37
BUFx4 delay into 17 fF                               53        27
ICGx2 setup at ENA                                   47        24
``fakeram_256x128`` clock to read data (estimate)    218       218
SRAM setup and hold at every input (estimate)        50        50
==================================================== ========= =========

Cell delays at FF are about 0.53 of those at SS (SDFHx1 and BUFx4). The
clock figures at FF below are scaled by that ratio and are estimates until a
tree is built.

3. Clock insertion and skew
===========================

The H-tree runs from ``clk`` at mid-south to the root buffer at the die
center, then through a branch buffer under each column to a tap at the center
of each partition. The top's own registers hang on a separate branch of the
root, balanced by group and padded against the lanes' mean. The insertion
first budgeted here (250 ps inside the lane) no longer matches the build, so
the measured figures are given below, at SS.

===================================== ================ ==========================
Segment                               Measured (ps)    Run
===================================== ================ ==========================
Port to lane tap                      219 to 220       ``top-trial-1``, tree
                                                       stage, estimated
Lane pin to flop                      295.6 to 347.3   ``lane-route-5``,
                                                       extracted
Port to latest lane flop              about 567
Port to the top's own flops           540.2 to 625.4   ``top-trial-1``, extracted
Limit                                 595
===================================== ================ ==========================

The lane's flops leave about 28 ps of the 595 ps limit. The top's own
registers must be placed against the lanes' mean with less than that above
it, which the trial missed by 30 ps (``runs/hyx_top_clock_tree.rst``,
section 3).

Skew is held to 100 ps over every flop of both levels. It is shared as 15 ps
of spread between the partition taps and 85 ps of leaf spread within a level,
so a register can arrive up to 43 ps from the mean of its level.

The SRAM clock leaves are balanced ahead of the registers, 90 ps in the lane
and 100 ps at the top at SS (``macro_lead`` in each level's ``clock.tcl``).
The SRAM views hold every input for 50 ps at every corner. On release 1.0,
with the leaves at the registers' mean, nearly every SRAM input took a
delay cell (569 in the lane and 368 at the top). The shift that would have
closed input hold without them, measured on that build at FF where it is
largest, is given below with the output hold slack that bounds it. Input
setup keeps over 450 ps at SS. Clock delays at FF are about 0.59 of those
at SS, so each lead gives about 53 and 59 ps at FF. The leaf spread and the
skew across both levels count flops only.

=========== ===================== ============ ====================
Level       Shift needed at FF    Lead at SS   Output hold room
=========== ===================== ============ ====================
Lane        7.5 to 47.8 ps        90 ps        124 to 188 ps
Top         34.4 to 56.6 ps       100 ps       136 to 162 ps
=========== ===================== ============ ====================

Two partitions, or a partition and the top's padded branch, share the tree up
to the root buffer. The uncommon part of their clock paths is therefore the
root-to-tap segment and the lane's internal tree, 360 ps at SS and about
190 ps at FF. Lanes 0 and 1, and lanes 2 and 3, also share their column's
branch buffer, but one lane budget serves every copy and uses the longer
path. The 5% derate applied early on one side and late on the other puts
2 x 5% of the uncommon path on every check between partitions: 36 ps at SS
and 19 ps at FF. Neither level sees this term, or the tap spread, in its own
timing.

4. Hold between partitions
==========================

4.1 Lane outputs
----------------

Every lane output (``link_out_*``, ``seq_valid``, ``seq_data``, ``lane_busy``)
comes from a port register and goes to a register in another partition or in
the top's channel, with only wire in between. The lane's minimum output delay of -50 ps, with
its own 10 ps hold uncertainty, makes the lane deliver its data at least
60 ps after its mean clock arrival. The receiving level takes its input with
a minimum delay of 0, and its own check covers the 10 ps hold uncertainty of
the flat path. The margin of the flat hold check is derived below.

===================================================== ========= =========
Term                                                  SS (ps)   FF (ps)
===================================================== ========= =========
OCV on the uncommon path                              36        19
Tap spread                                            15        15
Not seen by either level alone                        51        34
Delivered by the lane after its mean arrival          60        60
Margin, channel wire not counted                      9         26
===================================================== ========= =========

The 9 ps at SS is kept as margin for the difference between flat timing and
the lane timed alone. The channel wire only adds to the margin. The padding
sits in the lane next to its port registers, so the top's channels need no
hold buffers on these paths.

4.2 Lane inputs from top registers
----------------------------------

``seg_*`` and ``seq_ready`` come from top registers, which are held to no
minimum output delay. The lane takes them with a minimum input delay of
-30 ps and pads its own input paths. The derivation below starts from the
clock arrival of the earliest top register that drives these pins,
measured against the lanes' mean register arrival on the release 1.0
build (late arrivals on the extracted wires: taps at 225.3 ps at SS and
153.2 ps at FF, and the lane's registers 297.3 and 178.7 ps on average
behind an ideal edge on the lane's ``clk`` pin, from the lane's views
session; behind the SDC's driver on that pin they arrive later, by 18.8 ps
at SS on release 1.1's lane, which leaves these paths less hold room and
which flat timing includes). It
credits that register's clock to QN with the early derate.

===================================================== ========= =========
Term                                                  SS (ps)   FF (ps)
===================================================== ========= =========
Earliest launching register, from the lanes' mean     18.1      -13.0
OCV on the uncommon path                              -36       -19
Tap spread (limit)                                    -15       -15
Top register clock to QN, early                       47.5      25.7
Earliest data at the lane pin, from the lanes' mean   14.6      -21.3
Tolerated by the lane                                 -30       -30
Margin                                                44.6      8.7
===================================================== ========= =========

The measured tap spread is below 1 ps, which adds about 14 ps to each
margin. The lane timed alone covers its own 10 ps hold uncertainty, which
the flat check applies once more. The top's registers are placed by the
top's balance, so flat timing at FF (section 9) confirms every lane input
on each build, and a launching register that comes out earlier is padded
by the top's hold repair, which reads the lane's input hold arcs from its
view. On the release 1.1 build (``runs/release-1.1.rst``, ``release-checks-8``)
flat timing at FF reads +80.22 ps of hold on the segment inputs in both
modes (+58.66 ps on the first release 1.1 build, ``release-checks-4``),
and +28.67 ps on the sequence group, which holds ``seq_ready``. Until release 1.0 the lane took these inputs at -60 ps, which put
about 400 delay cells on them (1.1% of the lane's cell area).

``link_in_*`` comes from the preceding lane's ``link_out_*`` and is covered by
that lane's output minimum (4.1), so its minimum input delay is 0.

4.3 Clock enable
----------------

``clk_en`` drives the enable of the lane's root clock gate, which sits at the
tap. Its clock arrives about 250 ps (the lane's internal insertion) ahead of
the lane's registers, which covers hold with a wide margin, so the minimum
input delay is 0. For setup the same offset is lost. Once the tree is built,
the path from the ``clk_en`` pin to the gate has 1,000 - 450 - 250 - 47 - 30
= 223 ps at SS.

5. Lane port budgets
====================

5.1 Budgets
-----------

The lane's port budgets are listed below, in ps from the mean clock arrival at
the lane's registers. Outputs are loaded as shown and every input is driven
by a BUFx4.

=============================== ===================== ======== ======== ======== ======== =====
Port                            Far end               In max   In min   Out max  Out min  fF
=============================== ===================== ======== ======== ======== ======== =====
``seg_*``                       distributor register  450      -30
``seq_ready``                   stitch channel        450      -30
``link_in_*``                   preceding lane        450      0
``clk_en``                      power control         450      0
``link_out_*``                  next lane                               700      -50      20
``seq_valid``, ``seq_data``     stitch channel                          700      -50      10
``lane_busy``                   power control                           700      -50      10
``scan_in``, ``scan_out``       top scan ports        500      0        750      0        10
``rst_n``                       top pin               0        0
=============================== ===================== ======== ======== ======== ======== =====

In mode ``shift`` every maximum is 4,500 ps, which leaves 500 ps for the top's
wiring between its scan ports and the lane pins within the tester's 4,000 ps.
The minimum delays stay as in mode ``func``, since hold does not depend on
the period.

The ``link_out_*`` load is about 110 um of M5 or M6 (0.17 fF/um in the
platform's RC) across the vertical arm with the pin offset between mirrored
copies, and the receiving input. The other outputs reach the top's logic in
the arms within about 50 um.

5.2 Setup
---------

A lane output may use 1,000 - 700 - 30 = 270 ps from the mean arrival to its
pin, and a lane input 1,000 - 450 - 30 = 520 ps from its pin to the capture
register, setup included. The setup budget of a link between two lanes is
derived below. The flat check has one setup uncertainty where the two lanes'
own checks have one each.

===================================================== =========
Term                                                  SS (ps)
===================================================== =========
Output and input maximum delays, summed               1,150
Less the period                                       -1,000
Less OCV on the uncommon path and the tap spread      -51
Plus the setup uncertainty counted twice              30
Allowed for the channel between the lanes             129
Channel estimate, BUFx4 and 110 um of M5              77
Margin (estimate)                                     52
===================================================== =========

The channel estimate is the BUFx4 delay into 17 fF and 20 ps of wire delay
(19 ohm/um and 0.17 fF/um), with the 5% late derate. By the same sum, the
top has 429 ps from its own mean arrival to a lane input pin, and 649 ps from
a lane output pin to its channel register, setup included.

5.3 Scan outputs
----------------

Each lane ``scan_out`` pin reaches a top ``scan_out`` port on the south
edge through the top's feed-through, and the top holds that port to a
500 ps output delay from its own mean. The lane's budget is derived below
with the two levels' means aligned, which the top's balance aims at. The
feed-through figure is the worst of the 64 paths on the release 1.0 top
(extracted, SS), where they took 96 to 227 ps.

===================================================== =========
Term                                                  SS (ps)
===================================================== =========
Period less the top's output delay and uncertainty    470
Top feed-through, lane pin to port                    -227
Margin                                                -23
Lane part, mean clock arrival to pin                  220
Lane output delay, 1,000 - 30 - 220                   750
===================================================== =========

Each lane chain ends at the flop nearest its ``scan_out`` pin, so that the
lane's part is the flop's clock to QN and the port buffer. On release 1.0
the chains ended wherever their serpentine did, up to 140 ps of wire from
the pin, the lane's part reached 255 ps, and the top's registers were held
later than the lanes to keep these paths.

The ``rst_n`` input delay has no reference register (section 7), so its
entry counts from the pin.

5.4 Placed lane
---------------

The placed lane was timed with ideal clocks, no parasitics and the functional
file. The worst slack of each port group is given below in ps. Negative hold
slack is the padding that hold repair must add.

=================================== ============ ============ ============
Port group                          Setup SS     Hold SS      Hold FF
=================================== ============ ============ ============
``seg_*``                           435          -71          -72
``seq_ready``                       306          -30          -50
``link_in_*``                       469          -11          -12
``clk_en``                          457          15           7
``link_out_*``                      121          43           -5
``seq_valid``, ``seq_data``         142          38           -8
``lane_busy``                       147          36           -9
=================================== ============ ============ ============

At FF the ports take about 480 delay cells (two on each of the 131
top-driven inputs, one on each link input, on each sequence output and on 26
of the link outputs). The 840 SRAM inputs take about one each, which rests on
the typical-only 50 ps hold and is an estimate. The 1,320 cells, at about
0.09 um2 each, are about 3.5% of the 3,424 um2 of standard cells in the
placed lane, against the 10% limit on hold buffers. These figures are
estimates until hold repair has run on a built tree.

6. Top port budgets
===================

The top's port budgets are the locked limits, applied against the mean clock
arrival. They are listed below in ps.

======================================= ======== ========== ========== =====
Ports                                   Clock    Max func   Max shift  fF
======================================= ======== ========== ========== =====
``s_axis_*``                            clk      500        4,000      10
``m_seq_*``                             clk      400        4,000      4
AHB-Lite, ``hresetn`` included          hclk     1,600      4,000      10
``scan_in``, ``scan_out`` 0 to 75       clk      500        4,000      10
``scan_in``, ``scan_out`` 76 and 77     hclk     2,000      4,000      10
``rst_n``                               clk      0          0
======================================= ======== ========== ========== =====

Every minimum delay is 0. In mode ``shift`` every output is loaded with
10 fF, as the locked shift limit gives.

7. Asynchronous paths and crossings
===================================

The exceptions are listed below. Each carries its reason in the constraint
file, directly above it. No clock groups are used, since they would remove the
bound on the crossings.

=================================================== ======= =======================================
Exception                                           Level   Reason
=================================================== ======= =======================================
``scan_en`` held at 0 (func) or 1 (shift)           both    mode definition
``set_max_delay 1000`` from ``rst_n``               both    asynchronous into two-flop synchronizers
``set_false_path -hold`` from ``rst_n``             both    no hold relation to an asynchronous edge
``set_max_delay 1000``, ``hclk`` to ``clk``         top     synchronizers and toggle handshakes
``set_false_path -hold``, ``hclk`` to ``clk``       top     unrelated clocks
``set_max_delay 1000``, ``clk`` to ``hclk``         top     synchronizers and toggle handshakes
``set_false_path -hold``, ``clk`` to ``hclk``       top     unrelated clocks
=================================================== ======= =======================================

Every ``set_max_delay`` uses ``-ignore_clock_latency``, and the bound is one
core period in both modes. At the top ``rst_n`` has an input delay of 0 with
no reference register, so the bound counts from the pin, and it covers the
route to each lane's synchronizer as well. Until commit ``2ae885d`` the
top's delay named the mean's reference register, so the bound counted from
that register's late clock arrival, 556.6 ps after the pin at SS in the flat
run on ``top-signoff-8``, which is the stricter. The lane's files named
their reference register until release 1.1, so the lane's bound counted
from that register's clock arrival (the lane's mean is 294 ps after the pin
at SS in ``lane-signoff-7``); since release 1.1 they count from the pin as
well. ``hresetn`` is released synchronously to ``hclk`` and takes the
AHB-Lite budget. The ``hclk`` to ``clk`` bound also orders the host reset
against the handshake ends that it clears: each end changes at least one ``hclk``
cycle (4 ns) after the core's copy of the reset rises and at least one before it
falls, more than the 1,000 ps bound and a synchronizer edge, so the two
arrivals at ``clk`` never swap.

Note that OpenSTA passes no clock edge through an ICG cell whose SE pin is
held at 1. In the shift files every register behind a clock gate is then
untimed in OpenROAD (8,978 endpoints in the placed lane), while the
sign-off times them. Flow runs that fail on unconstrained endpoints must use
the functional files.

8. Checks run
=============

The constraint files were loaded in OpenROAD with the ASAP7 LVT and SLVT
views and the SRAM views, and in ``signoff run --early``. The results are
given below.

=============================================== ========== ===============================================
Netlist                                         Check      Result
=============================================== ========== ===============================================
Register on every port, each level              OpenROAD   all four files, SS and FF: no warning,
                                                           ``check_setup`` clean
Synthesized lane, func                          OpenROAD   SS and FF: ``check_setup`` clean
Synthesized lane, shift                         OpenROAD   4,181 unconstrained endpoints (section 7)
Synthesized lane, 5.1 as sign-off port entries  early      sdc, constrained and exceptions pass
Placed lane, func                               OpenROAD   SS and FF: ``check_setup`` clean (5.4)
Placed lane, shift                              OpenROAD   8,978 unconstrained endpoints (section 7)
Placed lane, 5.1 as sign-off port entries       early      placement, sdc, constrained and exceptions
                                                           pass
Synthesized top, lanes as black boxes           early      sdc, constrained and exceptions pass
Synthesized top, lanes as netlists              early      sdc and exceptions pass, 128 register inputs
                                                           of lane 0's link buffer are unconstrained
Synthesized top, func                           OpenROAD   ``hclk`` to ``clk`` bound missed by 637 ps at
                                                           the core's ``hresetn`` synchronizer
=============================================== ========== ===============================================

The core's ``hresetn`` synchronizer sampled the pin directly, and the pin's
1,600 ps AHB-Lite input delay counted toward the 1,000 ps crossing bound. It
now samples a registered copy from the ``hclk`` domain (``hreset_cross`` in
``rtl/hyx_regs.sv``). The following points remain.

* In the flat top, lane 0's tied-off link input holds part of its link skid
  buffer constant, and those register inputs have no timed path. The top's
  own sign-off reads the lane as a hardened block and does not see them.
* A register-level clock gate in the block buffer has an enable that
  synthesis reduced to 1, and OpenROAD leaves the 16 SRAM address inputs
  behind it untimed.
* These checks ran before placement. The routed top's slack and port skew
  are those of its sign-off run (``top-signoff-6``), where hold misses by
  4.26 ps at FF on one endpoint and port skew reaches 60.8 ps at SS.

9. Flat timing
==============

Each level's sign-off times the other level through a boundary budget, so
no check sees a lane-to-lane link, a sequence link or a segment input with
the wires and clock branches of both levels. These paths are timed once more
on the flat design by ``scripts/flat_timing.tcl`` in OpenSTA
(``make flat-timing``). The script reads the final netlist and the SPEF of
each level from its sign-off run folder (``layout/final.v`` and
``parasitics/SS.spef`` or ``FF.spef``), links ``hyx_top`` with its four lane
copies and applies the top's constraint file of the mode with propagated
clocks.

The top's SPEF is read first. Each lane copy's SPEF is then read with
``read_spef -path u_laneN``, which adds the lane's part of every boundary net
to the top's network of that net at the lane pin. In the other order the
top's SPEF replaces those networks and the boundary nets lose their lane
wires. With OpenROAD's hierarchical netlist reader the boundary nets stayed
unannotated in either order, so the script runs in ``sta``.

Every mode is timed at both corners, one session for each. The checks judged
are listed below. Recovery, removal and clock gating checks are included.

======= ======= ================================= ================
Mode    Corner  Views                             Checks judged
======= ======= ================================= ================
func    SS      SS cells, typical SRAM views      setup, hold
func    FF      FF cells, typical SRAM views      hold
shift   SS      SS cells, typical SRAM views      setup, hold
shift   FF      FF cells, typical SRAM views      hold
======= ======= ================================= ================

Each run writes the worst and total negative slack as ``FIGURE`` lines, the
ten worst paths (``setup.rpt``, ``hold.rpt``) and the worst paths through
each group of lane pins below (``GROUP_setup.rpt``, ``GROUP_hold.rpt``).

=========== ====================================================
Group       Lane pins
=========== ====================================================
link        ``link_out_*`` of lanes 0 to 2 (lane 3's is open)
sequence    ``seq_valid``, ``seq_data``, ``seq_ready``
segment     ``seg_valid``, ``seg_header``, ``seg_data``
control     ``clk_en``, ``lane_busy``
scan        ``scan_in``, ``scan_out``
=========== ====================================================

A run fails on a negative slack, on a missing netlist, constraint file or
SPEF, on a SPEF of another design and on a report without a path. It also
fails when a part (the top or a lane copy) has no annotated net, when a
loaded driver has no parasitics, or when some loads of a driver lie outside
its network. An unconstrained endpoint fails unless every startpoint of its
fan-in is a constant or a register whose clock a constant stops. In mode
func this excuses the endpoints behind lane 0's tied link input (256 in the
placed top).

Two points differ from a plain OpenSTA session.

* OpenSTA reads the condition on the clock arc of the ASAP7 ICG cells as
  false once SE or ENA is held at 1, so in mode shift every gated register
  would go untimed. The sequential views are read from run-time copies
  without that condition, as in the sign-off timing.
* Without a database, the arrival helper of the constraint files counts the
  SRAM clock pins into the mean clock arrival. The mean moves by less than
  0.1 ps, but another register becomes the reference of the port delays.

The lane alone (``make flat-timing-lane``) was timed from its second sign-off
run and compared with that run's own slack. The results are given below in
ps.

================= ========== ==========
Check             Flat       Sign-off
================= ========== ==========
func, SS setup    16.4       19.3
func, SS hold     -8.1       -5.3
func, FF hold     -5.5       -4.7
shift, SS setup   624.0      626.9
shift, SS hold    -8.1       -5.3
shift, FF hold    -5.5       -4.7
================= ========== ==========

Each difference comes from the reference register. Its early arrival is
2.9 ps earlier and its late arrival 2.9 ps later than those of the sign-off's
reference, so the flat figures are the more pessimistic in every row. A lane
run took about 40 s.

The whole design was timed on the netlists and SPEF of the top's sign-off
run ``top-signoff-5`` and the lane's ``lane-signoff-5``. The results are
given below in ps. Each session took about two minutes on four threads.

================= ========== ============
Check             Flat       Top sign-off
================= ========== ============
func, SS setup    14.1       9.0
func, SS hold     4.0        4.0
func, FF hold     -4.26      -4.26
shift, SS setup   245.1      308.5
shift, SS hold    4.0        4.0
shift, FF hold    -4.26      -4.26
================= ========== ============

The worst hold path at FF is the top's own scan path from
``u_stitch/stage2_data[12]`` to ``u_distributor/in_data[127]``, which the
top's sign-off also reports. The lane sequence outputs into the top keep
0.9 ps at FF. On the earlier top ``top-eco-5`` the flat run missed hold on
those outputs by 19.3 ps, where the top's sign-off saw them pass. The lane's
FF view gives ``seq_data[56]`` 220 ps from ``clk`` where the flat netlist
takes 200 ps, since a view holds one arc for early and late paths. The
top's hold repair therefore takes the lanes' arcs with 10% more early
derate than the constraint files (``flow/hyx_top/eco.tcl``).

On ``top-signoff-8``'s files, flat timing missed hold by 3.45 ps at SS on
``scan_in[66]`` to ``u_stitch/stage1_data[2]`` SI, where the top's own run
passed. In the flat session ``at_mean_arrival`` took the lanes' registers
into the mean and picked ``u_lane0/u_hash/macro2`` as the reference, about
90 ps before the top's own mean. Since ``2ae885d`` the top's files call
``top_mean_arrival`` (section 1), and ``rst_n`` counts from its pin
(section 7). The whole design was then timed on the files of the top's
sign-off run ``top-signoff-10`` and the lane's ``lane-signoff-7``
(``make flat-timing``, about four minutes a session on four threads):

================= ========== ============
Check             Flat       Top sign-off
================= ========== ============
func, SS setup    7.20       7.20
func, SS hold     10.17      \-
func, FF hold     1.10       1.10
shift, SS setup   625.28     \-
shift, SS hold    10.17      \-
shift, FF hold    1.12       \-
================= ========== ============

The sign-off figures are the worst over both modes and corners. The flat
run's reference register is the top's ``u_stitch/stage2_data[2]`` (early
arrival 486.6 ps at SS). On ``top-hold-2``'s files the flat run picked
``u_distributor/block_history[38]`` and the top's own run
``u_blockbuf/access_swap``: a session without a database also counts the
SRAM clock pins (above), so the two can differ by a register near the
mean. The shift setup figure is the ``rst_n`` path into lane 3's
synchronizer, counted from the pin.

The following is left out.

* Coupling between top wires on M6 and M7 and lane wires below them is
  extracted at neither level.
* The TT corner is not run.
* The lane's timing views are compared with the flat netlist on the one
  path above only.


On release 1.1 the paths from the top's scan inputs into the lanes set
the flat setup figure. The lanes' views time each input at the slew of
the lane SDC's driving cell and leave out the OCV of the lanes' own paths
behind their pins, and the lanes' delay cells stand right behind their
scan inputs. On the first release 1.1 build the path from ``scan_in[56]``
into ``u_lane3`` read +49.6 ps in the top's sign-off and -12.89 ps flat,
behind 188 ps of slew at the pin, and a path with a sharp slew at the pin
(``scan_in[44]`` into ``u_lane2``) +50.5 against +35.47 ps. The top
therefore drives each lane scan input from the lane SDC's cell beside the
pin, repairs the paths captured in the lanes with 20 ps more setup
uncertainty at their ``clk`` pins, and ends with the lane-input stage
(``flow/hyx_top/lane_inputs.tcl``, ``runs/release-1.1.rst`` section 4).
On the release 1.1 build (``release-checks-8``, on ``lane-signoff-22`` and
``top-signoff-22``):

================= ========== ============
Check             Flat       Top sign-off
================= ========== ============
func, SS setup    5.90       13.70
func, SS hold     5.72       5.72
func, FF hold     4.15       5.47
shift, SS setup   714.73     803.84
shift, SS hold    5.72       5.72
shift, FF hold    4.15       5.47
================= ========== ============

The flat setup figure at SS is the path from a scan input into a lane,
about 8 ps under the top's own worst path through the views, which is a
lane output into a clock gate's enable. The flat hold figure at FF is a
lane ``clk_en`` or ``lane_busy`` path (control group), which the top's
sign-off times through the lane's view.

10. Idle power
==============

With no block in flight and the host polling status, standard-cell power
must be at most 15% of that at full load. Both figures come from the
sign-off power check, which simulates the final netlist in the top's
testbench and computes power at TT with the extracted parasitics. Each level
takes the two runs below.

=========== ===================== ==========================================
Run         Testbench run         Window
=========== ===================== ==========================================
Workload    ``test=workload``     whole run, as in the level's sign-off run
Idle        ``test=idle``         ``idle_start_ns`` to ``idle_end_ns``
=========== ===================== ==========================================

In the idle window the host reads STATUS for 4,000 ns after the first block
has left, with the core clock gate closed. The idle run is the power check
alone, run from ``signoff/hyx_lane-idle.toml`` and ``signoff/hyx_top-idle.toml``.
Each includes its level's configuration and sets ``power.workload`` to
``test=idle`` and the window to those two ``FIGURE`` lines.

``scripts/idle_ratio.py`` (``make idle-ratio``) reads the report of each run.
Standard-cell power is total power less macro and pad power. The top counts
each lane copy as a macro with the lane's own power, so its standard cells
are its own. The lane is measured as ``u_lane0`` and stands for all four
copies. The ratio is the idle sum of the top and four lanes over the
workload sum. The script fails above 15%, on a missing report, power check
or figure, on a run of another level or testbench run, and when a level's
two runs differ in database, mode or corner.

The lane's two runs on the database of its second sign-off run gave the
figures below.

=========== ============= ============= ================
Run         Total (mW)    Macros (mW)   Std cells (mW)
=========== ============= ============= ================
Workload    55.82         50.25         5.57
Idle        34.94         34.77         0.17
=========== ============= ============= ================

The lane's idle standard-cell power is 3.1% of its workload figure. The top's
runs, and so the ratio of the whole engine, have not been run.

The following is left out.

* The workload window holds reset and the register reads between blocks, so
  full-load power is an average over the run and the ratio errs high.
* Lanes 1 to 3 are taken to draw what lane 0 draws.
* Glitch power is not counted, since the simulation has no cell delays.
