.. ============================================================================
.. integration.rst
.. Placement, clocking, power and test of the engine
.. ============================================================================

============================
Hyrax-ZSP Integration Notes
============================

1. Design
=========

Hyrax-ZSP is one of the controller's compression engines, a four-lane
Zstandard sequence producer in ASAP7 at 1.0 GHz. It is delivered as one hard
block, ``hyx_top``, which holds four copies of the hardened lane partition
``hyx_lane`` (``u_lane0`` to ``u_lane3``) around a central cross with the
top's own logic, three SRAMs and the clock tree root. The ports, registers
and conflict outcomes are specified in the interface reference
(``interface.rst``), the function in the specification
(``specification.rst``) and the budgets in ``timing.rst``.

This is release 1.2 (``runs/release-1.2.rst``, commit ``6a99598``), built
from one clean clone with an empty build folder (``release-lane-build-9``,
``release-top-build-21``). The lane signs off: its run ``lane-signoff-23``
ends SIGNOFF PASS. The top's run ``top-signoff-25`` ends SIGNOFF OPEN, with
27 checks passed and the IR check open as a tool item (section 10.1), so
the engine is not signed off. The project's own checks pass on that build
(``release-checks-9``: flat timing across both levels, the figures, the
scan shift, the four-state run, the idle ratio and ``make ir-top``), and
``make handoff`` wrote the views of section 9 from it (``handoff-1.2``).
Releases 1.0 (``56e3de8``) and 1.1 (``e406ca5``) ended the same way on the
same lane. Every measured figure below names the run that made it, on
the release 1.2 build unless it names an earlier one, and
``runs/runs.csv`` gives the commit of each run. Figures that name
``top-eco-7``, ``top-signoff-3``, ``top-signoff-4``, ``top-signoff-5`` or
``top-signoff-6`` are of an earlier build, on the lane at 16 bytes a
compare, and are kept where the later builds have not measured them. A
figure that no run has measured is marked as such.

2. Outline and placement
========================

2.1 Engine
----------

The outline of the top is derived in the physical plan (``physical.rst``,
section 1.2) and was routed in ``top-eco-7``. Its main sizes are listed
below.

================================== ================= ========================
Item                               Value             Note
================================== ================= ========================
Outline                            354.02 x 307.80   um, origin at 0, 0
Core inset                         0.432 x 0.54      um, each side
Lane outline                       136.73 x 137.16   um, four copies
Vertical arm                       60.70             um, top logic and SRAMs
Horizontal arm                     11.88             um, repeaters and rows
Margin, west and east              9.94              um, plain channel
Margin, south and north            10.80             um, plain channel
Signal and clock layers            M1 to M7          lanes M1 to M5
Supply mesh                        M8 and M9         whole outline
================================== ================= ========================

The engine may be placed as R0, MX, MY or R180, never turned by 90 degrees,
so that its pin layers keep their preferred direction (M4 on the west and
east edges, M5 on the south edge). Width and height are each 0.024 um past
a multiple of the 0.048 um M4 and M5 track pitch, by construction in
``flow/hyx_top/floorplan.tcl``. In every one of these orientations the pins
therefore stay on tracks with the kit's offsets when the placed outline's
lower-left corner lies on a multiple of 0.048 um. A mirrored engine carries
its interfaces to the mirrored edges, and the sequence budget of section 3.2
assumes that the entropy coder abuts the sequence edge.

The whole outline is a placement and routing keep-out for the controller on
M1 to M9. The top routes signals and the H-tree to M7, its M8 and M9 mesh
covers the outline, and the margins beside the lanes hold pins and wires
but no cells. The controller's grid joins the engine only at the feed
points of section 6.2. No abstract or timing view of ``hyx_top`` is built
(section 10.2), so the keep-out and the pin shapes are taken from the GDS.

2.2 Lanes as placed
-------------------

The lane's signal pins sit on its north and east edges near the north-east
corner, and the four copies are mirrored so that every copy's pins face the
centre of the die. The placements are listed below, with origins from the
floorplan script for the lane outline above.

=========== ===== ====== ================ ================= =================
Instance    Place Orient Origin (um)      ``link_*``,       ``seg_*``,
                                          ``scan_*`` (M5)   ``seq_*`` (M4)
=========== ===== ====== ================ ================= =================
``u_lane0`` SW    R0     9.936, 10.80     north             east
``u_lane1`` NW    MX     9.936, 159.84    south             east
``u_lane2`` NE    R180   207.36, 159.84   south             west
``u_lane3`` SE    MY     207.36, 10.80    north             west
=========== ===== ====== ================ ================= =================

The ``link_*`` and ``scan_*`` rows of every copy face the horizontal arm, and
the ``seg_*``, ``seq_*`` and control rows face the vertical arm.

The link chain runs from lane 0 to lane 1 across the horizontal arm, from
lane 1 to lane 2 across the vertical arm (about 110 um with the pin offset)
and from lane 2 to lane 3 across the horizontal arm. Lane 0's link input is
tied to zero and lane 3's link output is left open. Each lane's ``clk`` pin
is an M5 pin at the centre of its outline, and the H-tree lands there.

The lane's pin rows are given below for the unmirrored partition. Each row
starts 2.0 um from the north-east corner, places one pin every third track
(0.144 um) and skips any position that would touch a supply strap of the
same layer (``flow/lib/pins.tcl``).

======== ===== ================================================================
Edge     Layer Pins in order from the north-east corner
======== ===== ================================================================
east     M4    ``seg_valid``, ``seg_header``, ``seg_data`` from bit 0,
               ``clk_en``, ``rst_n``, ``lane_busy``, ``seq_ready``,
               ``seq_valid``, ``seq_data`` from bit 0
north    M5    ``link_in_valid``, ``link_out_valid``, then ``link_in_data[i]``
               and ``link_out_data[i]`` side by side for i = 0 to 127,
               ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` side by
               side for i = 0 to 15
centre   M5    ``clk``
======== ===== ================================================================

Since each link input bit sits beside its output bit, the chained lane's
matching pin lies one pin position away across the arm in the copies that
share an x origin.

3. Pins and port budgets
========================

3.1 Engine pins
---------------

The pins of ``hyx_top`` are listed below by interface. Every output is
driven from a register and every data input is captured in a port register
placed at its pin, with two exceptions: ``s_axis_tvalid`` and
``s_axis_tlast`` also drop ``s_axis_tready`` after a last beat that
transfers, and ``s_axis_tready`` and ``m_seq_valid`` are each their port
register gated by the synchronized core reset. Every input is
timed with a ``BUFx4_ASAP7_75t_L`` driver.

=============== =========================================== ===== ===== ====== =======
Interface       Ports                                       Edge  Layer Clock  Load
=============== =========================================== ===== ===== ====== =======
Stream input    ``s_axis_tdata[127:0]``,                    west  M4    clk    10 fF
                ``s_axis_tuser[95:0]``, ``s_axis_tlast``,
                ``s_axis_tvalid``, ``s_axis_tready``
Sequence output ``m_seq_valid``, ``m_seq_ready``,           east  M4    clk    4 fF
                ``m_seq_data[63:0]``
Core clock      ``clk``                                     south M5    \-     \-
Core reset      ``rst_n``                                   south M5    async  \-
AHB-Lite        ``hclk``, ``hresetn``, ``hsel``,            south M5    hclk   10 fF
                ``haddr[11:0]``, ``htrans[1:0]``,
                ``hwrite``, ``hsize[2:0]``, ``hready``,
                ``hwdata[31:0]``, ``hreadyout``, ``hresp``,
                ``hrdata[31:0]``
Scan            ``scan_en``, ``scan_in[77:0]``,             south M5    clk,   10 fF
                ``scan_out[77:0]``                                      hclk
=============== =========================================== ===== ===== ====== =======

The load is that of each output, ``s_axis_tready`` on the stream
interface.

The west and east rows are centred on the horizontal arm, and each runs from
north to south in the order of the table (bit 0 first). On the south edge
``clk`` takes the M5 track nearest the vertical centre line. West of it, going
west, follow ``rst_n``, ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,
``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``scan_en`` and the pairs
``scan_in[i]``, ``scan_out[i]`` for i = 0 to 38. East of it, going east,
follow ``hreadyout``, ``hresp``, ``hrdata`` and the pairs for i = 39 to 77.
The pitch is 0.144 um, as in the lane.

3.2 Engine port budgets
-----------------------

The engine's budgets are set in ``constraints/hyx_top_func.sdc`` and
``hyx_top_shift.sdc``. Each delay counts from the mean clock arrival at the
top's own registers of that clock (section 4.3), so insertion delay takes no
part of it. They are listed below in ps. Every minimum delay is 0.

==================================== ======= ========= ========== ===========
Ports                                Clock   func max  shift max  Note
==================================== ======= ========= ========== ===========
``s_axis_*`` in, ``s_axis_tready``   clk     500       4,000      DMA across
                                                                  the die
``m_seq_*``, ``m_seq_ready``         clk     400       4,000      coder abuts
AHB-Lite, ``hresetn`` included       hclk    1,600     4,000      fabric clock
``scan_*`` 0 to 75                   clk     500       4,000
``scan_*`` 76 and 77                 hclk    2,000     4,000
``rst_n``                            async   0         0          see below
==================================== ======= ========= ========== ===========

``rst_n`` has an input delay of 0 with no reference register and a bound of
1,000 ps from the pin to the two-flop synchronizers of the top and of each
lane (``set_max_delay -ignore_clock_latency``), with no hold check.
Crossings between ``clk`` and ``hclk`` are bounded to 1,000 ps in both
directions. In mode ``shift`` every output is loaded with 10 fF.

The constraint files source ``sdc.tcl`` of the installed sign-off command
for ``at_mean_arrival``, which gives ``-clock clk`` before a tree is built and
adds a ``-reference_pin`` at the register of mean arrival after it. The top's
files reach it through ``top_mean_arrival``: with the lanes as blocks (the
top's own run) it is ``at_mean_arrival``; with the lanes read as netlists, as
in a flat run of the controller, it leaves the lanes' registers out of the
mean and of the choice, so that both readings give the same reference, a
register of the top's own. A controller run without ``sdc.tcl`` must give
the same reference (``/opt/signoff/sdc.tcl`` on the project's machines).

3.3 Lane port budgets
---------------------

The lane's budgets are derived in ``timing.rst``, section 5, set in
``constraints/hyx_lane_func.sdc`` and ``hyx_lane_shift.sdc`` and repeated in
``signoff/hyx_lane.toml``. They count from the mean clock arrival at the
lane's own registers and are listed below in ps. The negative minimum delays
make the lane pad its own port paths, so the top's channels need no hold
buffers. Every input is driven by a ``BUFx4_ASAP7_75t_L``.

=============================== ===================== ====== ====== ======= ======= ======
Port                            Far end               In max In min Out max Out min Load
=============================== ===================== ====== ====== ======= ======= ======
``seg_*``                       distributor register  450    -30
``seq_ready``                   stitch channel        450    -30
``link_in_*``                   preceding lane        450    0
``clk_en``                      power control         450    0
``link_out_*``                  next lane                           700     -50     20 fF
``seq_valid``, ``seq_data``     stitch channel                      700     -50     10 fF
``lane_busy``                   power control                       700     -50     10 fF
``scan_in``                     top scan port         500    0
``scan_out``                    top scan port                       750     0       10 fF
``rst_n``                       top pin               0      0
=============================== ===================== ====== ====== ======= ======= ======

The minimum delays of ``seg_*`` and ``seq_ready`` and the ``scan_out``
maximum are derived in ``timing.rst``, sections 4.2 and 5.3, from the
top's measured arrivals and feed-through; ``rst_n`` is bounded to 1,000 ps from the lane's
pin to its synchronizer (``set_max_delay -ignore_clock_latency``), as in the
top's files. In mode ``shift`` every maximum is 4,500 ps and the minimum
delays stay as above. The 500 ps between the lane's 4,500 ps and the top's 4,000 ps is left
for the top's wiring between a scan port and the lane pin.

4. Clocks
=========

4.1 Core clock and H-tree
-------------------------

``clk`` enters at the middle of the south edge. The pin drives only the trunk
buffer in the first row above it, a ``BUFx24_ASAP7_75t_L`` whose input is
2.27 fF in the kit's LVT SS view. The H-tree is built by
``flow/hyx_top/htree.tcl`` (section 8) and routed in a pass of its own. Its
levels are listed below, with lengths from the geometry of section 2.

========== ========================= ============================== ===== ==========
Level      Cell and instance         Place                          Layer Length
========== ========================= ============================== ===== ==========
Trunk      ``BUFx24_ASAP7_75t_L``,   first row above ``clk``        M7    about
           ``htree_trunk``                                                154 um
Root       ``BUFx24_ASAP7_75t_L``,   die centre, or west of a       M6    about
           ``htree_root``            macro and halo that covers it        99 um to
                                                                          each
                                                                          branch
Branches   ``BUFx16f_ASAP7_75t_L``,  one row below the centre, at   M7    about
           ``htree_branch_0``, ``1`` the x of each column's taps          75 um to
                                                                          each tap
Taps       lane ``clk`` pins         centre of each lane, M5 pin    \-    \-
Registers  ``BUFx12f_ASAP7_75t_L``,  beside the root, fed from the  \-    \-
           ``htree_core``            trunk like the root
========== ========================= ============================== ===== ==========

The layer and length of each level are those of the net that it drives.

The trunk, root and branch nets carry the rule ``htree_3w2s``, 0.096 um wide
(three times the 0.032 um minimum) at 0.064 um spacing (twice the default),
because the deck bars even multiples of the minimum width on M6 and M7. These
nets and their buffers are held from change by the later stages. Below each
tap, the lane's root clock gate (``u_root_gate``, an ``ICGx2``, enabled by
``clk_en`` or the lane's reset) drives the lane's own tree. The register
branch feeds the top's core clock gate and an ungated leaf, with a tree built
by the tool and padded with delay buffers until the top's register groups
arrive together.

4.2 Measured insertion and skew
-------------------------------

The figures below are late arrivals at SS, from ``make figures`` on the
extracted final databases (``runs/reports/release-1.2/figures.txt``), from
``make top-figures`` (``build/hyx_top/reports/6_final_figures.txt``) and
from the sign-off clock checks, all on the release 1.2 build.

=========================================== ================ ========= =====================
Figure                                      Value            Limit     Run
=========================================== ================ ========= =====================
Tap arrival spread                          0.41 ps          15 ps     release-checks-9
Tap arrival from ``clk``                    170.1 to 170.6   \-        release-checks-9
                                            ps                         (top-figures)
Lane registers from the lane's ``clk`` pin  296.3 to 356.4   \-        release-checks-9
                                            ps
Lane leaf spread                            60.1 ps          85 ps     release-checks-9
Top's own registers from ``clk``            468.56 to        595 ps    release-checks-9
                                            552.95 ps
Top's own registers, mean                   518.07 ps        \-        release-checks-9
Top leaf spread                             84.39 ps         85 ps     release-checks-9
Latest register from ``clk``                552.95 ps        595 ps    release-checks-9
Skew over both levels                       86.46 ps         100 ps    release-checks-9
Port register skew, top / lane              28.4 / 20.1 ps   50 ps     top-signoff-25,
                                                                       lane-signoff-23
=========================================== ================ ========= =====================

The lane figures of ``make figures`` are measured from the lane's ``clk``
pin on the lane alone, with the lane SDC's driving cell on that pin, and
added to the tap arrival, so the lane registers arrive from about 466 to
527 ps after ``clk``. Only flat timing (``make flat-timing``) sees a lane
register at its exact arrival. The latest register stands 42.05 ps inside
the insertion limit: the lanes' ``scan_out`` paths now end at the flop
nearest each pin under a 750 ps budget (section 3.3), and the top's
balance keeps every register of both levels within 580 ps. At FF,
``make top-figures`` reads the taps at 120.9 to 121.2 ps and the top's
registers at 285.6 to 348.3 ps, and the lanes' views put the lane
registers 163.2 to 206.1 ps behind their pins (at SS 277.6 to 337.7 ps;
the views session has no driving cell on the lanes' ``clk`` pins).

4.3 Balance point for neighbouring blocks
-----------------------------------------

The engine's port budgets count from the mean clock arrival at the top's own
``clk`` registers, not from the ``clk`` pin. The DMA's stream registers and
the entropy coder's sequence registers must therefore be clocked at that
arrival. A controller tree that balances the engine's ``clk`` pin as a sink
must count the mean as insertion behind the pin at each corner, so that the
pin's clock leads the neighbouring registers by the mean. The means of
``top-signoff-25`` (``clock_arrival_*_func_*_ns`` in its report, midway
between early and late arrivals, the same in mode ``shift``) are listed
below in ps after the pin (release 1.1, ``top-signoff-22``: ``clk`` 509.7,
383.2 and 311.9 ps; release 1.0, ``top-signoff-10``: 520.2, 389.7 and
315.5 ps).

========= ======= ======= =======
Clock     SS      TT      FF
========= ======= ======= =======
``clk``   485.0   363.9   295.9
``hclk``  89.2    66.0    52.9
========= ======= ======= =======

The AHB-Lite budgets count from the mean arrival of the ``hclk`` registers in
the same way. A flat run with the lanes' netlists takes the same registers
(section 3.2).

4.4 Fabric clock
----------------

``hclk`` (250 MHz, asynchronous to ``clk``) enters on the south edge, second
in the row west of ``clk``, and clocks the AHB-Lite slave, the register file
and the ``hclk`` ends of the crossings at the south end of the vertical arm.
Its tree is an ordinary one from the tool, built in the same stage as the
register tree and routed on M2 to M5 like it. The sign-off clock check holds
the ``hclk`` port registers within 200 ps (5% of the period) of their mean.
No insertion or skew figure of ``hclk`` is recorded.

5. Resets and idle gating
=========================

5.1 Resets
----------

The two resets and their minimum lengths are given below. The lengths come
from the specification (section 5.2), and both clocks must run while either
reset is asserted, since the engine's flops have synchronous resets.

=========== =========================== ======================= ======================
Reset       Minimum length              Assertion and release   Clears
=========== =========================== ======================= ======================
``rst_n``   20 ns (20 ``clk`` cycles)   asynchronous, two-flop  core, lanes, core ends
                                        synchronizers in the    of the crossings
                                        top and in each lane
``hresetn`` 4 ``hclk`` cycles (16 ns)   released synchronously  register file, status
                                        to ``hclk``             snapshot, ``hclk`` ends
=========== =========================== ======================= ======================

The resets may be released in either order, and either may be asserted alone
at any time. Each domain samples the other's reset, and no crossing raises a
request until its far side is out of reset. After ``rst_n`` is released, each
lane clears its hash table (128 cycles), and ``s_axis_tready`` rises once every
lane is idle and the core clock branch has been open for a cycle. The DMA
must wait for ``s_axis_tready``. A block cut by ``rst_n`` gets no block-end
word, so the entropy coder's sequence input must be reset with ``rst_n``. An
AHB-Lite transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is accepted. ``CTRL`` resets
to 0x3 (``ENABLE`` and ``GATE_EN`` set), so the engine takes blocks and gates
its idle clocks without any register write.

5.2 Idle clock gating
---------------------

The power control drives five branch gates: each lane's root gate through its
``clk_en`` and the top's core gate. The wake logic, the reset synchronizers,
the core ends of the crossings and the power control stay on an ungated leaf.
With ``CTRL.GATE_EN`` set, the gates close once no block is in flight and no
sequence or transfer is held (specification, section 5.3). Polling the status
registers never wakes the core.

A beat that arrives while the core gate is closed opens it, and
``s_axis_tready`` is raised only once the core branch has been open for a
cycle. In the testbench's idle run (``test=idle`` at commit ``c8f976d``),
each block offered 115 or more cycles after the previous block-end word had
its first beat taken 4 ``clk`` cycles after ``s_axis_tvalid`` rose. That is
what ``rtl/hyx_power.sv`` gives for a closed gate, with one cycle each to
sample ``s_axis_tvalid``, open the gate, raise ``s_axis_tready`` and transfer
the beat. Blocks offered earlier waited until 119 cycles after the block-end
word, since the engine was still finishing the previous block.
``m_seq_valid`` needs no wake, because the core gate stays open while any
sequence is held.

6. Power
========

6.1 Supply pins
---------------

The engine has one supply pair, ``VDD`` and ``VSS``, at 0.70 V at TT and
0.63 V at SS. Its supply pins are the M9 straps of the top's mesh. The grid
is listed below (``flow/hyx_top/pdn.tcl``).

========= ======== ======== ========= ===========================================
Layer     Width    Pitch    Direction Note
========= ======== ======== ========= ===========================================
M9        2.0 um   20 um    upright   pins, VSS centred at x = 8.432 um and VDD
                                      at 11.432 um, then every 20 um
M8        2.0 um   20 um    across    VSS centred at y = 8.54 um and VDD at
                                      11.54 um, then every 20 um
M7        0.608 um 10.8 um  upright   whole outline
M6        0.608 um 5.4 um   across    whole outline, clear of the lanes' edges
M5        0.12 um  5.4 um   upright   the arms, and the lanes' own pins
M1, M2    0.018 um 0.54 um  rails     rows of both arms
========= ======== ======== ========= ===========================================

The M8 and M9 strap centres are those of the feed points of section 6.2.
A VDD and a VSS strap are 1 um apart on both layers. Each lane's supply pins
are its M5 straps, which the top joins from M6.

6.2 Feed points
---------------

The top's grid expects the controller's grid to land a via stack on every
crossing of its M8 and M9 straps of one net. ``scripts/power_sources.tcl``
writes these crossings from the floorplanned database into
``signoff/hyx_top_sources.toml`` (``make top-sources``), and the sign-off IR
check feeds the grid at these points alone. There are 270 points a rail,
18 columns by 15 rows at a 20 um pitch, listed below.

====== ================================== ================================
Net    x (um)                             y (um)
====== ================================== ================================
VDD    11.432 to 351.432, every 20 um     11.540 to 291.540, every 20 um
VSS    8.432 to 348.432, every 20 um      8.540 to 288.540, every 20 um
====== ================================== ================================

Any drop in the controller's grid up to these points comes on top of the
engine's own drop in section 6.3. In a mirrored placement the points mirror
with the outline.

6.3 IR-drop share
-----------------

The specification's static limit of 3% of the supply per rail is shared out
between the levels, since their drops add. The shares and the measured drops
are listed below.

============= ======== ======================== ======================== ====================
Level         Share    Measured VDD             Measured VSS             Run
============= ======== ======================== ======================== ====================
Lane          1%       0.43%                    0.32%                    lane-signoff-23
Top           2%       0.75%                    0.71%                    ``make ir-top`` on
                                                                         top-signoff-25
Top, own      \-       at most 0.77%            at most 0.88%            top-signoff-3,
cells and                                                                top-signoff-5
macros
Top, sign-off 2%       4.73% (33.1 mV)          5.29% (37.1 mV)          top-signoff-25 (open,
check                                                                    tool)
============= ======== ======================== ======================== ====================

The sign-off check loads each lane's whole current onto one row of its M5
pins through its centre, where the lane draws it over its whole area. ``make
ir-top`` repeats the analysis with each lane's pin straps cut into 5.4 um
pieces, and it stands in for the sign-off figure (section 10.1).

6.4 Power
---------

The power figures come from the sign-off power check, which simulates the
final netlist in the top's testbench and computes power at TT with the
extracted wires. They are listed below. The SRAM figures rest on
typical-only views and are estimates.

======================================= ============= =========================
Figure                                  Value         Run
======================================= ============= =========================
Engine, workload (``test=workload``)    266.7 mW      top-signoff-25
Each lane, workload                     56.0 mW       lane-signoff-23
Top's standard cells, workload          6.093 mW      top-signoff-25
Top's standard cells, idle              0.523 mW      idle run on the release
                                                      build (release-checks-9)
Lane standard cells, idle over workload 3.04%         lane-signoff-23 and its
                                                      idle run
Engine standard cells, idle over        4.24%         ``make idle-ratio`` on
workload (limit 15%)                                  those runs
Engine, idle total                      253.0 mW      idle run on the release
                                                      build (release-checks-9)
======================================= ============= =========================

Most of either total is
macro power, which rests on the typical-only SRAM views.

7. Scan
=======

Every flop is an ``SDFHx1`` scan flop, stitched after placement in the order
of the clock gates that drive them, so that a chain passes between clock
groups only a few dozen times in each level. Each chain ends at the flop
nearest its ``scan_out`` pin. A chain stays inside one level and one clock
domain and holds at most 500 flops. ``SDFHx1`` has only an inverted output,
so every chain inverts at each stage. The chains are listed below.

======== ====================== ======== ======= ============================ ==================
Level    Top ports              Chains   Clock   Flops a chain                Run
======== ====================== ======== ======= ============================ ==================
lane k   ``scan_*[16k+15:16k]`` 16 each  clk     269 at most                  release-checks-9
top      ``scan_*[75:64]``      12       clk     432 or 433                   release-checks-9
top      ``scan_*[77:76]``      2        hclk    91                           release-checks-9
======== ====================== ======== ======= ============================ ==================

For shift, ``scan_en`` is held at 1, which selects every scan input and opens
every clock gate through its SE pin, and ``clk`` and ``hclk`` are pulsed at up
to 100 MHz (mode ``shift``). The resets may stay asserted, as in the
project's shift simulation (``make scan-shift``), which holds ``rst_n``,
``hresetn`` and every ``clk_en`` low and shifts both clocks from one source.
It simulates the kit's cell models without SDF, with each flop's and
latch's output 10 ps after its clock edge (``scripts/scan_models.py``), so
that a link between clock branches of different depth does not race in
the zero-delay clock tree; the hold of those links is sign-off's. That
simulation shifted all 14 of the top's own chains (2,794 bits, 0 errors)
and the lane's 16 chains (longest 269 flops, 1,410 bits, 0 errors) on the
final databases of the release 1.2 build (``release-checks-9``,
``runs/reports/release-1.2/checks.txt``).

Top port ``scan_in[16k+i]`` reaches pin ``scan_in[i]`` of ``u_lanek``
through the buffer that the top places at each input, any repair buffers
and, where the last driver stands more than 10 um from the pin, the lane
SDC's driving cell (BUFx4) beside the pin, at whose slew the lane's views
time that input; a repeater may stand halfway along a long wire in front
of it.
Pin ``scan_out[i]`` reaches port ``scan_out[16k+i]`` in the same way, with a
buffer at the arm's edge where the lane output's nearest load in the top lies
more than 10 um away. A lane chain therefore crosses the top without any top
flop. The top's netlist holds the lanes as blocks,
so a chain through a lane is shifted on the lane's own netlist, and no run
has shifted ports 0 to 63 through the whole engine.

8. H-tree script
================

``flow/hyx_top/htree.tcl`` builds the H-tree of section 4.1 on a placed
database. ``flow/hyx_top/cts.tcl`` sources it after reading the database and
the settings (``flow/lib/stage.tcl`` sources the top's ``setup.tcl`` and
``clock.tcl``), and then builds the register and ``hclk`` trees. The script
calls no procedure of the project's other flow files. The script
takes no coordinate. What it reads is listed below.

============================ ===================================================
Input                        Use
============================ ===================================================
``tree_clock``               the clock port (``clk``), found by name
``trunk_buffer``,            masters of the trunk, root, branch and register
``root_buffer``,             branch buffers (``flow/hyx_top/clock.tcl``)
``branch_buffer``,
``core_buffer``
``vertical_layer``,          M7 and M6
``horizontal_layer``
``tree_ndr``,                name of the wire rule and the width and spacing
``tree_width_scale``,        multiples of the layers' minimum (3 and 2)
``tree_ndr_scale``
``macro_halo``               the halo kept around a block that covers the
                             centre (``flow/hyx_top/setup.tcl``, 2.0 um)
============================ ===================================================

It finds its objects as follows.

* The taps are the pins on the clock port's net whose instance has a block
  master, that is the lanes' ``clk`` pins. Every other load on that net goes
  to the register branch.
* The taps are grouped into columns by their x, and each column gets one
  branch buffer at that x, one row below the die centre.
* The trunk buffer goes in the lowest row above the top of the port's pin,
  at the pin's x.
* The root buffer goes at the die centre, or just west of a block and its
  halo if one covers the centre, and the register branch buffer west of the
  root.
* Each buffer is placed on the site grid of the row under its point and
  fixed there. The script stops with the buffer's name where no row lies
  under a point.

It then connects the port to the trunk, the trunk to the root and the
register branch, the root to each branch buffer and each branch buffer to
its column's taps. The trunk, root and branch nets get the wire rule, and the
nets and buffers are held from change. The stage's log
(``build/hyx_top/logs/4_1_tree.log``) gives each buffer's place and the
length of each leg.
The routing stage (``flow/lib/route.tcl``, with the tree pass of
``flow/hyx_top/route_steps.tcl``) then routes the rule's nets alone on M6
and M7, keeps their guides and routes everything else around them.

On another outline the script runs as it stands, provided that the clock
port is on the south edge, the copies of a column share their tap's x, and
rows run under the die centre and under each column's x. The taps arrive
together only while each column's taps lie the same distance above and
below its branch buffer, as the 2 x 2 array places them. The arm widths and
margins are set in ``flow/hyx_top/setup.tcl``, and ``make top-cts`` builds
the trees again on the new placement.

9. Hand-off views
=================

``make handoff`` copies the views below from the build into
``build/handoff/``, with a ``manifest.txt`` that lists each file's size,
SHA-256 and source, the databases that it was checked against and the
sign-off verdict of each level. None of these files is committed.

================================= ==================================================
File                              Source
================================= ==================================================
``hyx_top/hyx_top.gds``           ``build/hyx_top/6_final.gds``, four lanes merged
``hyx_lane/hyx_lane.gds``         ``build/hyx_lane/6_final.gds``
``hyx_lane/hyx_lane.lef``         ``build/hyx_lane/hyx_lane.lef``
``hyx_lane/hyx_lane_*.lib``       ``build/hyx_lane/hyx_lane_{SS,TT,FF}.lib``
``LEVEL/LEVEL.v``, ``.pg.v``      ``build/signoff/LEVEL/layout/final.v`` and
                                  ``final.pg.v``, the netlists that sign-off read
``LEVEL/LEVEL_*.spef``            ``build/signoff/LEVEL/parasitics/{SS,TT,FF}.spef``
``LEVEL/LEVEL_{func,shift}.sdc``  ``constraints/``
``LEVEL/signoff_report.json``     ``build/signoff/LEVEL/report.json``
``hyx_top/htree.tcl``,            ``flow/hyx_top/``
``clock.tcl``
================================= ==================================================

The target never starts a flow stage. It fails, names the view, writes
nothing and removes an earlier hand-off when a view is missing or empty, when it is older than its database
(``6_final.odb`` of its level, and for the top's GDS also the lane's GDS and
LEF), or when it is not the file that its sign-off run read, by the SHA-256
that the run lists in its report. The netlists and SPEF must come from a run
that read the database that stands now. A sign-off run must end PASS or OPEN
(``HANDOFF_VERDICTS``), a SPEF of a corner outside ``HANDOFF_CORNERS`` fails
the target, and the H-tree files must match the checksums of the clock-tree
stage. ASAP7 has one set of extraction rules, so the three SPEF files of a
level are expected to be equal, which the manifest's checksums show.

10. Known limits and open items
===============================

10.1 Open items
---------------

The items below are open or thin on the release 1.2 build. The IR drop
stands in ``signoff/pending`` with its figures. Flat timing closes on
``top-signoff-25``'s and ``lane-signoff-23``'s files: setup +7.66 ps at SS
(func, on a scan input into a lane), hold +7.61 ps at SS and +4.75 ps at
FF in both modes (``release-checks-9``).

================================ =================== ========== =======================================
Item                             Figure              Limit      Reason and run
================================ =================== ========== =======================================
Static IR drop, sign-off check   4.73% VDD,          2%         a tool item, since the check puts each
                                 5.29% VSS                      lane's load on one row. ``make ir-top``
                                                                gives 0.75% and 0.71% (top-signoff-25,
                                                                release-checks-9)
Setup at SS, paths into the      +7.66 ps (flat),    0 ps       met; the lanes' views time these inputs
lanes' scan inputs               +20.3 ps (top's                at the lane SDC driver's slew without the
                                 own run)                       lane's OCV behind the pin, and flat
                                                                timing, which sees them whole, reads
                                                                them lower (release-checks-9)
Hold on paths out of the lanes   +9.41 ps at FF,     0 ps       met by the top's last stage with delay
                                 +21.11 ps at SS                cells; the lanes' views read these paths
                                 (flat sequence                 36 to 67 ps higher than flat timing, for
                                 hold)                          reasons not worked out
                                                                (``runs/release-1.2.rst``, 3.2)
Hold at FF, top                  +4.75 ps (+4.75 ps  0 ps       met, under the delay-cell stages' 5 ps
                                 flat)                          margin (top-signoff-25; release 1.1:
                                                                +5.47 ps)
Clock slew at TT, top            58.96 ps            60 ps      met, 1.04 ps under, after the last stage
                                                                put stronger drivers on three clock
                                                                nets (top-signoff-25)
Leaf spreads                     lane 60.1 ps, top   85 ps      within the limit, the top's 0.61 ps
                                 84.39 ps                       under it, over the aims of about 45
                                                                and 50 ps (release-checks-9)
H-tree wire rule                 64 nm spacing on    72 nm      the rule ``htree_3w2s`` spaces its
                                 M6 and M7           (tech      96 nm wires under the tech's table for
                                                     table)     that width; the routes keep the tracks
                                                                beside the tree free, the top's routing
                                                                check passes (top-signoff-25), and the
                                                                last two stages check the room
                                                                (``runs/release-1.1.rst``, 4.4)
================================ =================== ========== =======================================

The synthesized sizes are also above the planned ones. The lane has 22,675
standard cells against about 22,000 (``lane-synth-2``) and the top 21,374 of
its own against about 14,000 (``top-signoff-25``).

10.2 Limits of the views and figures
------------------------------------

* No LEF or Liberty view of ``hyx_top`` is built. The controller places the
  engine from its GDS and times it flat from the netlists and SPEF of both
  levels with the SDC of the top.
* The SRAM macros have typical views only. Their timing takes a 10% derate,
  and their power, which is most of the engine's, is an estimate.
* The lane's Liberty holds one arc for early and late paths, and gave
  ``seq_data[56]`` 220 ps at FF where the flat netlist gives 200 ps (flat
  timing on ``top-signoff-4``). The top's
  hold repair therefore takes the lanes' arcs 10% earlier. Flat timing
  (``make flat-timing``) times the lanes as netlists and is the reference.
* Coupling between the top's M6 and M7 wires and the lane wires below them is
  extracted at neither level, and flat timing does not run the TT corner.
* The DRC run of the top samples 224 of 1,116 windows (``top-signoff-25``),
  and the lane's 40 of 196 (``lane-signoff-23``).
* The idle ratio counts lanes 1 to 3 as drawing what lane 0 draws, holds no
  glitch power, and averages the workload over reset and the register reads
  between blocks, so it errs high.
* Insertion at FF is recorded by ``make top-figures`` only (section 4.2),
  and no insertion or skew figure of the ``hclk`` tree is recorded beyond
  the sign-off's port skew and mean arrivals (section 4.3).
