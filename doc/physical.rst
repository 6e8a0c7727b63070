.. ============================================================================
.. physical.rst
.. Floorplan, clock tree, power grid and scan
.. ============================================================================

===============================
Hyrax-ZSP Physical Design Plan
===============================

1. Floorplan
============

1.1 Lane partition
------------------

The lane is hardened once and placed four times, so its outline is set from
the expected routed area of one copy. The outline was set at RTL freeze from
the first full-size synthesis at ``COMPARE_BYTES`` = 16 and is kept at 8,
since the top's floorplan, grid and feed points rest on it. The expected
utilization at 8 is derived below from the lane synthesis at
``COMPARE_BYTES`` 8 and the growth measured in the first full pass.

============================================= ============== =================
Item                                          Value          Source
============================================= ============== =================
Standard cells after synthesis                22,675         Yosys, LVT/SLVT
Standard-cell area after synthesis            2,904 um2      Yosys
Flops swapped to SDFHx1                       4,302          flow scan step
Scan swap area (0.073 um2 a flop)             314 um2        derived
Growth from tree, repair and hold buffers     15.4%          lane-signoff-5
Expected routed standard-cell area            3,715 um2      derived
Macro area (4 x 256x128, 2 x 128x64)          6,180 um2      kit LEFs
Outline                                       136.73x137.16  set at RTL freeze
Core area (inset by two rows, eight sites)    18,488 um2     outline
Expected utilization                          53.5%          derived
============================================= ============== =================

The growth is measured from synthesis to the routed database of the first
full pass at 16 bytes: 3,972 um2 of cells in ``lane-signoff-5`` against
3,116 um2 synthesized and 325 um2 of scan swap (4,451 flops). Utilization is
counted on the routed database as standard cells (without fill, tap and
decap) and macros over the core area, within 52% to 56%. On
``lane-signoff-5`` that count read 55.3%, 0.4 points above the ratio from
the sign-off's cell area, so about 53.9% is expected on it at 8. The
floorplan check that ``make lane-check`` runs reads 52.3% on the globally
placed lane at ``COMPARE_BYTES`` 8 with the flow's planned growth of 10%, and
53.3% with the measured 15.4%.

The lane's signal pins sit on its north and east edges near the north-east
corner, so that all four copies face the centre of the die. The pins are
assigned as follows.

=============================================== ======== ==================
Pins                                            Edge     Layer
=============================================== ======== ==================
``seg_*``, ``seq_*``, ``clk_en``, ``rst_n``,    east     M4
``lane_busy``
``link_in_*``, ``link_out_*``, ``scan_*``       north    M5
``clk``                                         centre   M5
=============================================== ======== ==================

The four 256x128 macros stand on the south edge in two pairs, each pair with
its pins facing the channel between them. Two 84 um macros cannot stack on a
137 um edge, and a macro turned by 90 degrees would lay its M4 supply bars
along the M5 straps, where they could not reach the grid. The window pair
encloses the match logic at the south-west, and the sequence-buffer pair
stands at the south-east corner under the sequence pins. The two hash-table
register files face each other in the north-west corner. Every macro is
flush with the core edge, because rows narrower than 14 um beside a macro get
no tap cell. The lane routes on M1 to M5.

1.2 Top level
-------------

The die holds the four lanes in a 2 x 2 array around a central cross. The
sizes are derived below.

============================================= ============== =================
Item                                          Value          Source
============================================= ============== =================
Lane outline                                  136.73x137.16  1.1
Vertical arm (top logic, 3 SRAMs, tree root)  60.70 um       placement
Horizontal arm (repeaters, branch buffers)    11.88 um       placement
Die margin west and east (plain channel)      9.94 um        limit 12 um
Die margin south and north (plain channel)    10.80 um       limit 12 um
Die width (2 x 9.94 + 2 x 136.73 + 60.70)     354.02 um      lane grid
Die height (2 x 10.80 + 2 x 137.16 + 11.88)   307.80 um      row grid
============================================= ============== =================

The vertical arm was first sized at 48 um for the planned 14,000 cells of
the top. The top synthesized at 21,330 cells, and at 48 um its rows beside
the SRAMs were about 67% full after the clock tree: the first global route
overflowed at the centre and its detailed route stalled near 2,900 markers
(``top-grt-1``). The arm is therefore 60.70 um wide. The horizontal arm holds
rows too, from the west lanes' outer edge to the east lanes' outer edge,
clear of the lanes' halo. Without them the stream and sequence pins lay
147 um from the nearest row, and their wires broke the 320 ps slew limit at
the input buffers; the H-tree's branch buffers stand on those rows, between
tap cells. Only the die margins are plain channels.

The lanes are placed as R0 at the south-west (``u_lane0``), MX at the
north-west (``u_lane1``), R180 at the north-east (``u_lane2``) and MY at the
south-east (``u_lane3``). The link chain runs from lane 0 to lane 1 across the
horizontal arm, from lane 1 to lane 2 across the vertical arm and from lane 2
to lane 3 across the horizontal arm. The vertical arm holds the distributor
and stitch at the centre, one block-buffer macro above and one below, the
output FIFO on the east side of the centre, and the register file and
synchronizers at its south end next to the AHB pins. Stream pins are on the
west edge at the horizontal arm, sequence pins on the east edge, and the AHB,
scan, reset and clock pins on the south edge with ``clk`` at its midpoint. The
top routes on M1 to M7.

2. Clock tree
=============

The clock tree is built in two levels. Inside the lane, the root clock gate
(``u_root_gate``, enabled by ``clk_en``) sits under the M5 ``clk`` pin at the
centre and drives a buffered tree to every flop. The SRAM clock pins are
taken off the tree before it is built and hung on the register tree after,
each with a leaf buffer of its own, so that they arrive with the registers.

The tree builder clocks each clock gate at an estimate of the delay of the
subtree below it, and that estimate is coarse. On the first full pass the
gated groups' mean arrivals spread over 31 ps, the root gate's own 1,310
registers over 35 ps, and the SRAM pins arrived up to 20 ps after their
registers. After the tree is built, the registers are therefore balanced by
group. A group is the registers that one clock gate or one SRAM leaf buffer
reaches, and a group of more than 512 registers is split at the branch
buffers above its leaves. Each group is brought to the mean of the latest
group that cannot move earlier, by delay buffers in front of its loads (or
in front of the branch or SRAM leaf buffer) chosen from four cells of 13 to
22.5 ps. A group that is late loses or swaps one of its own delay buffers,
and a late SRAM leaf is hung one level higher. The same step runs at both
levels, from ``flow/lib/tree.tcl``.

At the top, the H-tree is a script. Its trunk runs on M7 from ``clk`` at the
south midpoint up the vertical arm to the root buffer at the die centre. M6
runs east and west from the root to a branch buffer in the horizontal arm
under each column of lanes, and M7 runs north and south from each branch
buffer to the ``clk`` pin at each lane's centre. The top's own registers hang
on a separate branch of the root. After its groups are balanced, that
branch is padded against the lanes' register arrivals, as far as the
setup slack of the paths between the lanes and the ports allows (their
budgets count from the top's register mean). The lanes' registers are
placed behind their taps as the lane's views session reports them with
the lane's SDC driver on ``clk`` (the "driven" lines of
``6_final_figures.txt``), which is how ``make figures`` measures them; an
ideal edge on the pin reads them about 19 ps early. The first ECO round
corrects the offset again on the extracted wires by whole delay buffers,
and moves the lanes no further than keeps their latest driven register
within 580 ps at SS; where a
clock leaf is over the slew limit it moves the far sinks to a buffer in
parallel with the leaf's driver, so that they keep the leaf's number of
stages. A scripted delay-cell stage then puts delay cells on the few hold
misses that the ECO rounds leave and routes every signal net again; a
stage makes clock leaves over 580 ps SLVT, and a last delay-cell stage
mends the hold misses of that reroute with the nets that it touches
routed alone (``flow/top.mk``). A last ECO stage then speeds the paths
from the top's scan inputs into the lanes' scan inputs, which the lanes'
position against the top's registers leaves as the top's worst: it takes
out the cell beside a lane pin where the wire's own driver already stands
near it, puts a repeater halfway along the longer wires, and resizes the
cells of those paths (``flow/hyx_top/lane_inputs.tcl``). It routes the
nets that it touched alone, with thin obstructions along both sides of
the H-tree's M6 and M7 wires, and then checks that no wire runs beside
the tree nearer than the tech's spacing table allows
(``flow/hyx_top/tree_spacing.tcl``). The top's global-route stage repairs setup
alone, since the first ECO round takes every earlier hold buffer out. Trunk and branch wires use twice the default spacing and three
times the minimum width, since the deck bars even multiples of the minimum
width on M6 and M7 (``M6.W.3``). Twice the default spacing is 64 nm,
under the 72 nm that the tech's spacing table asks beside a 96 nm wire;
the full routes leave the tracks beside the tree free, the lane-input
stage bars them, and the rule was not changed, since that changes every
top stage from the H-tree on (``runs/release-1.1.rst``, section 4.4). The insertion and skew budget is derived
in the timing budgets (``timing.rst``, section 3).

3. Power grid and IR drop
=========================

The static IR-drop limit of 3% of the supply per rail is shared as 1% inside
the lane and 2% at the top, since the drops of the two levels add. The lane's
grid uses M1 and M2 rails and M4 and M5 straps, and its power pins are the M5
straps. The top joins them from M6 and M7 and feeds everything from an M8 and
M9 mesh. The lanes draw about 3 W/mm2, so the top's straps are as wide as
the deck allows and dense, as below (``flow/hyx_top/pdn.tcl``).

=========== ============ ========== ========= ==================================
Layer       Width        Pitch      Direction Note
=========== ============ ========== ========= ==================================
M1, M2      0.018 um     0.54 um    rails     the rows of both arms
M5          0.12 um      5.4 um     upright   the arms only, as in the lane
M6          0.608 um     5.4 um     across    whole die; pairs 1.5 um clear of
                                              the lanes' north and south edges
M7          0.608 um     10.8 um    upright   whole die
M8, M9      2.0 um       20 um      mesh      1 um between a VDD and a VSS strap
=========== ============ ========== ========= ==================================

A grid of half that density (M6 0.288 um at 10.8 um, M7 0.544 um at 21.6 um,
M8 and M9 1.6 um at 40 um) dropped 18% at the lanes' centres in the
sign-off run ``top-signoff-2``. The top is fed from the chip's grid above
it, which lands a via stack on every crossing of the top's M8 and M9 straps
of one net. ``scripts/power_sources.tcl`` writes those crossings as the
feed points of the sign-off configuration (``signoff/hyx_top_sources.toml``,
270 a rail, ``make top-sources``); it stops on a database without M8 or M9
straps (run once on the lane's database, which has none).

The sign-off's drop check loads each lane as one instance, whose whole
current (80 mA a rail) enters the lane's M5 pin straps on a single row
through its centre. The lane draws that current over its whole area, so the
check reads 4.7% on VDD and 5.3% on VSS at the lanes' centres while the top's
own cells drop under 0.9%. ``make ir-top`` (``scripts/ir_spread.tcl``) runs
the same static analysis with each lane's pin straps cut into 5.4 um
pieces, one at each M6 pair, so that the lane's current enters along every
strap. With the pins whole it gives the sign-off's figures. The macro powers
used for the drop are listed below.

=================================== ======== ========= =================
Macro                               Count    Power     Level
=================================== ======== ========= =================
``fakeram_256x128``                 4        7 mW      lane
``fakeregfile_128x64``              2        3 mW      lane
``fakeram7_256x256``                2        12 mW     top
``fakeram_256x64``                  1        4 mW      top
=================================== ======== ========= =================

4. Scan
=======

Every flop is swapped to SDFHx1 after synthesis and stitched after global
placement. A chain stays inside one level and one clock domain and holds at
most 500 flops. SDFHx1 has only an inverted output, so each chain inverts at
every stage and the shift test accounts for it. The chains are listed below.

========= ========== ============= ================ =====================
Level     Chains     Domain        Ports            Flops a chain (placed)
========= ========== ============= ================ =====================
lane      16         ``clk``       ``scan_*[15:0]`` 268 to 269
top       12         ``clk``       chains 64 to 75  432 to 433
top       2          ``hclk``      chains 76, 77    91
========= ========== ============= ================ =====================

The flops of a domain are ordered by the clock gate that drives them, the
gates' groups along a serpentine over their centres and each group's flops
along a serpentine of rows, and the order is cut into chains of equal
length. A scan path between two groups sees the difference of their clock
arrivals, which the tree bounds only by the leaf spread, so on release 1.0,
where the chains followed location alone, 1,893 of the lane's hold buffers
and 2,410 of the top's sat on such paths. The chains now pass from one gate
to another 56 times in the lane and 57 times at the top, against 2,125 and
2,690 links on release 1.0. The flop nearest each ``scan_out`` pin ends its
chain, and each chain starts at the end of its cut nearer its ``scan_in``
pin.

Every clock gate is an ``ICGx*`` cell with its SE pin on ``scan_en``, so the
gates are open during shift.
