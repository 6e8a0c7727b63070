.. ============================================================================
.. hyx_top_route.rst
.. Routing, ECO and sign-off runs of the top
.. ============================================================================

=================================
Top Routing and Sign-off Runs
=================================

All runs here place the top on the routed lane's views of ``lane-signoff-5``.
Figures at SS and FF come from the flow's own extraction unless a line says
``signoff``.

1. Wider arm, H-tree pass and first routed top
==============================================

``top-grt-1`` (``runs/hyx_top_clock_tree.rst``) had overflow at the centre, a
stalled detailed route and about 1,000 ``EST-0026 Missing route to pin``
warnings. Three causes were read from its logs and fixed in ``9f3635c``:

* The vertical arm was 48 um wide for the planned 14,000 cells; at 21,330
  cells its rows beside the SRAMs were about 67% full. It is now 60.70 um.
* The H-tree pass routed every net with the clock layers on M6 and M7 only,
  which took 10 minutes and overflowed M6 (3,801). Every other net is now made
  special for that pass, which then routes the 4 H-tree nets in 14 s.
* A second full global route in the same session left the parasitic
  estimate without routes. The main route now runs once a session, and the
  repair runs inside ``global_route -start_incremental`` and
  ``-end_incremental``.

The register tree's root net, the only overflow left outside the H-tree
(usage 200 against 21 in 9 gcells), lost its non-default rule
(``-apply_ndr none``). ``top-grt-2`` then routed in 90 s with no overflow,
and the detailed route of ``top-route-1`` ended with 0 markers in 8.5
minutes on 8 threads.

2. First sign-off run of the top
================================

``top-signoff-1`` read ``top-route-1`` without an ECO stage. Its lines:

.. code-block:: text

   error run: yosys exited with 1: final.v:34307: ERROR: Cannot add cell `\htree_branch_0' because a
        signal with the same name was already created
   fail SS: 153 of 27517 loaded nets have no or partial parasitics (unrouted or open?): htree_core, ...
   fail slew/func/TT: 35 pins over; worst input4882/A 0.414 ns (at most 0.32)
   fail taps: 2 cells lie on a well with no tap cell: htree_branch_0 at (77.706, 153.63), ...
   fail hold/func/FF: -0.025366 ns, u_regs/hold_blocks[24]$_DFFE_PP_/QN to
        u_blockbuf/data_even[22]$_DFF_P_/SI; 68 of 12345 endpoints miss
   fail gds/cells: 6 cells differ between the GDS and the database: u_lane1 (hyx_lane) is not at its
        place in the GDS, ...

Diagnosis and fixes (``4734d55``):

* The H-tree and pad buffers shared their names with their nets. Nets are
  now ``<buffer>_net``.
* The stream inputs lay 147 um from the nearest row, so the external driver
  drove the whole wire to the input buffer. The horizontal arm now holds
  rows between the lanes' outer edges, and the branch buffers stand on them
  between tap cells.
* Lane outputs whose nearest load in the top was over 10 um away drove long
  wires (lane 3's ``scan_out[3]`` drove 27.5 fF to a buffer 150 um away).
  They now get a buffer on the row point nearest the pin.
* Hold on the routed top was left from placement estimates. An ECO stage
  (``flow/hyx_top/eco.tcl``) now repairs on the extracted wires.

3. ECO stage
============

``top-route-2`` (rows in both arms) routed with 0 markers in 10 minutes.
Before the ECO its extracted slack was -28.6 ps at SS (the block buffer's
swap select into the rescan compare) and hold -39.3 ps at SS and -28.1 ps at
FF.

* ``top-eco-1``, hold margin 10 ps as in the lane, stopped on its own
  limit: ``hold buffers take 10.18% of cell area, over 10.0%``. The count
  now leaves out the register file's own ``hold_*`` registers, which a
  plain name prefix had counted.
* ``top-eco-2``, one round at 3 ps: setup -16.8 ps at SS, hold -1.3 ps at
  FF, 6 pins over the slew limit, hold buffers 8.57%. The full reroute after
  the repair moved what the repair had seen.
* ``top-eco-3``, two rounds at 3 ps: setup +19.9 ps at SS, no slew miss,
  hold -2.6 ps at FF on 4 of the register file's snapshot registers, which
  the second reroute moved by up to 5.6 ps. The margin is now 5 ps.

4. Second sign-off run of the top
=================================

``top-signoff-2`` read ``top-eco-2``. It passed 21 checks, among them
gatesim (22 of 22), rtl, equiv, bench, coverage, mutants, power
(266.6 mW, of which the four lanes count 55.81 mW each), grid, routing and
levels. It failed these:

.. code-block:: text

   fail output_setup/func/SS: -0.016401 ns, u_lane3/scan_out[3] to scan_out[51]
   fail hold/func/FF: -0.00121 ns, s_axis_tuser[77] to u_distributor/in_user[77]$_DFFE_PN_/D
   fail slew/func/SS: 6 pins over; worst wire1135/A 0.3551 ns (at most 0.32)
   fail slew/func/TT: 76.326 ps (at most 60), u_regs/u_snap_ack/stage1$_DFF_P_/CLK; 10 of 5368 pins over
   fail drop/VDD: 18.143 % (at most 2), 127 mV at u_lane3 (277.164, 79.38)
   fail drop/VSS: 12.772 % (at most 2), 89.4 mV at u_lane2 (277.356, 228.417)
   fail unlisted/func: 132 crossings with no [[crossing]] entry
   fail constant_output: 16 constant outputs not listed: hreadyout, hresp, m_seq_data[50], ...
   fail unread_input: 36 unread inputs not listed: haddr[0], haddr[1], hsize[0], ...
   fail gds/cells: 6 cells differ between the GDS and the database (drc and lvs)

Diagnosis and fixes (``b3aee4f``):

* GDS: the stream passed the lane LEF by a relative path, which the DEF
  reader takes from the DEF's folder. It found no LEF and placed the turned
  and mirrored lanes as if their outline were empty, on top of the arm; the
  540,563 DRC markers of that run lie where the misplaced lanes overlap
  cells. The LEF path is now absolute, and a missing one stops the stream.
* IR drop: the grid (M6 0.288 um at 10.8 um, M7 0.544 um at 21.6 um, M8 and
  M9 1.6 um at 40 um, feed points every 40 um along M9 between the M8 straps)
  carried each feed point's current 20 um along M9 and dropped 53 mV on
  average. The straps are now as wide as the deck allows and twice as
  dense, and the feed points stand at every crossing of a net's M8 and M9
  straps. The pairs on M8 and M9 had 0.4 um spacing, under the 1 um that the
  deck asks of wide M8 and M9 (``M8.S.8``, a stock rule).
* Clock slew: two leaf nets of the ungated core branch reached the register
  file's synchronizers 55 um away. The ECO stage now moves the far sinks of
  any clock net over 60 ps at SS behind a buffer of their own.
* Slew and setup after the reroute: the ECO runs two rounds, with a 20%
  slew margin.
* Crossings and structure: entries with their reasons in
  ``signoff/hyx_top.toml``; ``signoff run --only crossings`` then passes.

5. Denser grid
==============

``top-route-4`` built the denser grid with M6 pairs at a 2.0 um offset. Its
detailed route ended after 37 minutes with 29 markers (20 shorts, 9
spacing), all on M5 and M6 at y = 159.7 to 160.2 um, between VDD and the link
pins on the south edge of lanes 1 and 2, where an M6 pair lay over the edge.
The offset is now 4.1 um, which keeps every pair 1.5 um clear of the lanes'
north and south edges. ``top-route-5`` is built with it.
``top-route-5`` routed with 0 markers in 14 minutes on 8 threads.

6. Final top and third sign-off run
===================================

On the denser grid the tree and route stages placed 10.48% of the top's cell
area as hold buffers, and the ECO stage stopped on its own 10% guard
(``top-eco-4``). The guard now writes the miss to the stage's figures, where
``scripts/figures.tcl`` judges it. ``top-eco-5`` (two rounds, margin 5 ps,
four clock leaves split) ends with setup +8.4 ps at SS, hold -0.8 ps at FF on
one endpoint, no slew miss and 10.71% hold buffers.

``top-signoff-3`` read ``top-eco-5`` and ran every group but the function
checks (which passed in ``top-signoff-2`` on the same RTL and bench) and DRC
(about 50 minutes at the top). 19 checks pass, among them lvs, routing,
gatesim, rtl, equiv, structure, crossings, electrical and power
(266.6 mW). It fails on:

.. code-block:: text

   fail hold/func/FF: -0.00082 ns, u_distributor/in_user[14]$_DFFE_PN_/QN to u_distributor/in_user[81]$_DFFE_PN_/SI
   fail port_skew/func/SS/clk: 0.065318 ns (at most 0.05), u_distributor/in_last$_DFFE_PN_/CLK at 0.5362, mean 0.4709
   fail drop/VDD: 4.7126 % (at most 2), 33 mV at u_lane3 (277.164, 79.38)
   fail drop/VSS: 5.2731 % (at most 2), 36.9 mV at u_lane3 (277.356, 79.382)
   error bench_block_cycles: this run measured no figure bench_block_cycles (the bench was not in --only)

The denser grid took the drop from 18.1% to 4.7%; it still sits at the
lanes' centres. The project's own checks on this database: idle ratio 4.34%
(``make idle-ratio``, idle run 252.2 mW); flat timing in func mode at SS
setup +8.8 ps and hold -18.2 ps (TNS -229.4 ps), after which the target
stopped, so FF and shift mode were not run; ``make figures`` gives tap
spread 0.0 ps, SLVT 8.2%, top registers from 281.9 to 404.2 ps (122.2 ps,
over the 100 ps budget) and hold buffers 10.71%. These stand in
``signoff/pending``.

7. Whole sign-off run of top-eco-5
==================================

``top-signoff-4`` ran every check on ``top-eco-5`` and ended
``SIGNOFF OPEN``: 25 checks pass, among them mutants, bench, coverage,
gatesim, lvs, routing and levels. Its open lines:

.. code-block:: text

   fail hold/func/FF: -0.00082 ns (at least 0), u_distributor/in_user[14]$_DFFE_PN_/QN to u_distributor/in_user[81]$_DFFE_PN_/SI
   fail port_skew/func/SS/clk: 0.065318 ns (at most 0.05), u_distributor/in_last$_DFFE_PN_/CLK at 0.5362, mean 0.4709
   fail drop/VDD: 4.7126 % (at most 2), 33 mV at u_lane3 (277.164, 79.38)
   fail drop/VSS: 5.2731 % (at most 2), 36.9 mV at u_lane3 (277.356, 79.382)
   fail rule/M6.W.3: 10 of 'M6 vertical width may not be an even integer multiple of its minimum width'

The ten DRC markers are the ends of the H-tree's M6 wires, drawn at twice
the 32 nm minimum width, which the deck bars (M7 has the same rule). The
H-tree is now three times the minimum width at twice the spacing.

The drop sits exactly at each lane's instance node. The check loads a lane's
whole 80 mA onto the lane's M5 pin straps on a single row through its
centre (``ir/VDD.current.csv``: 75 M5 segments at y = 79.38 um carry
79.7 mA for ``u_lane3``), where the lane draws its current over its whole
area. The top's own cells drop at most 0.77% on VDD and 0.88% on VSS in the
same run. This stands in ``signoff/pending`` as a tool item, and
``make ir-top`` (``scripts/ir_spread.tcl``) stands in for it. It repeats the
static analysis with the lanes' pin straps cut into 5.4 um pieces, one at
each M6 pair, so that each lane's current enters along all 650 pieces.

The script's results on that run's power are given below.

========================= ================ ================
Lane pins                 VDD              VSS
========================= ================ ================
whole (bad input)         4.71% (33.0 mV)  5.27% (36.9 mV)
cut into 5.4 um pieces    0.75% (5.2 mV)   0.73% (5.1 mV)
========================= ================ ================

With the pins whole the script gives the sign-off's own figures and fails.
A variant that gives every piece an equal share of the current, not kept,
read 0.80% and 0.77%.

Flat timing on this run's netlists and SPEF fails hold in every session
(func and shift, SS and FF), at -18.2 ps at SS and -19.3 ps at FF, from
lane sequence outputs into ``u_stitch``. The lanes' view gives the arc of
``u_lane1/seq_data[56]`` as 220 ps at FF where the flat netlist takes
200 ps, since a view holds one arc for early and late paths, and the
capturing registers arrived 65 ps after the launching lane flop. The scan
shift of the final top passes (14 chains, 0 errors).

8. Tree balanced on extracted wires
===================================

On the extracted wires of ``top-route-5`` the lanes' registers sit 47 ps
ahead of the top's register mean at SS, and the top's 49 register groups
spread from 444.6 to 542.5 ps. The tree stage's estimates had read the
H-tree 47 ps slower than extraction and the register tree as extracted.
About 3,500 of the 4,500 hold buffers sat on scan paths between groups.

The first ECO round now pads or unpads each group by whole delay buffers
(24 ps at SS) towards the target with the narrowest spread over both
levels (``balance_tree`` in ``flow/hyx_top/tree.tcl``). A group loses only
pads of its own chain. The port budgets count from the top's register mean,
and the lanes' scan outputs had 6 ps of setup slack to their ports, so the
lanes cannot move later against that mean: a trial that put two pads in
front of the root left ``scan_out[35]`` 21.6 ps short after its setup repair. The round then takes
out every hold buffer of the earlier stages and repairs hold again, with
the lanes' arcs 10% earlier than their views.

``top-eco-6`` balanced in both rounds. The second balance moved clock nets
that carried no parasitics until the reroute, and six scan paths missed hold
by up to 24.6 ps afterwards, so the second round now only repairs.
``top-eco-7`` (on ``top-route-6``, with the wider H-tree) gives the figures
below, from the stage reports and ``make figures``.

The figures before and after the change are compared below.

============================== ================ ================
Figure                         top-eco-5        top-eco-7
============================== ================ ================
setup WNS at SS (flow)         +8.4 ps          +8.5 ps
hold WNS at FF (flow)          -0.8 ps          -4.3 ps
hold buffers, share of area    10.71%           9.25%
top registers at SS            see note         480.8 to 572.1 ps
port skew at SS (sign-off)     65.3 ps          60.8 ps
flat hold at SS and FF         -18.2, -19.3 ps  +4.0, -4.3 ps
flat setup at SS               +8.8 ps          +14.1 ps
============================== ================ ================

The note: until this change ``scripts/figures.tcl`` extracted the routed
database without reading the SPEF back, so its clock figures had no wire
delay (top registers 281.9 to 404.2 ps, lane leaf spread 87.8 ps). With the
SPEF read back the lane's leaf spread is 72.7 ps, within its 85 ps, and the
lane's insertion 260.1 to 332.8 ps. The top's own spread of 91.3 ps and the
122.2 ps over both levels stay open. The flat hold miss at FF is the top's
own scan path that sign-off also reports.

9. Sign-off runs of top-eco-7
=============================

``top-signoff-5`` ran every check on ``top-eco-7`` with ``--record``. DRC is
clean there and the figures were written to ``runs/signoff.csv``, so the
pending rows for drc and record had nothing left under them, and the
command failed on those two rows:

.. code-block:: text

   fail pending/*: nothing fails under the pending row hyx_top:drc: remove the row
   fail pending/*: nothing fails under the pending row hyx_top:record: remove the row
   fail hold/func/FF: -0.004259 ns (at least 0), u_stitch/stage2_data[12]$_DFF_P_/QN to u_distributor/in_data[127]$_DFFE_PN_/SI
   fail port_skew/func/SS/clk: 0.060788 ns (at most 0.05), u_distributor/in_last$_DFFE_PN_/CLK at 0.5335, mean 0.4727

The two rows were removed and ``top-signoff-6`` repeated the whole run.
The project's own checks ran on ``top-signoff-5``'s files and on the final
database, with the results below.

============================ ================================================
Check                        Result
============================ ================================================
``make flat-timing``         setup +14.1 ps at SS; hold +4.0 ps at SS and
                             -4.26 ps at FF, in both modes
``make ir-top``              0.75% on VDD, 0.73% on VSS; whole pins 4.71% and
                             5.27% (fails, as it must)
``scripts/idle_ratio.py``    4.33% (standard cells 0.578 mW idle, 6.927 mW
                             under the workload, at the top)
``scripts/scan_shift.py``    14 chains, 2,794 bits, 0 errors
``make figures``             hold buffers 9.25%, SLVT 8.43%, tap spread
                             0.3 ps, top leaf spread 91.3 ps, 122.2 ps over
                             both levels (fails)
============================ ================================================

The hold miss is one scan path. A third repair round or a scripted delay
cell on the routed database is the next step, and neither was run. The port
skew is the stream input register ``u_distributor/in_last``, which
arrives 60.8 ps after the mean of the port registers at SS.

10. Build on the signed-off lane
================================

The top was built from its floorplan on the views of ``lane-hold-3``, the
lane that ``lane-signoff-7`` signs off, with the flow of ``f11e5b4``
(``top-place-3`` to ``top-hold-1``). The floorplan and placement ran again
since the top's clock settings file gained the repeater settings. Stage
runtimes on 8 threads, with other runs beside them:

============================== =========
Stage                          Runtime
============================== =========
2_floorplan, 3_place           84 s, 565 s
4_1_tree, 4_2_repair           230 s, 223 s
5_0_tree_route, 5_1_grt        27 s, 763 s
5_2_route                      1,843 s
5_2_eco, 5_3_eco (+ extracts)  1,880 s, 2,052 s (+ 365 s)
5_5_hold (+ extract)           973 s (+ 92 s)
6_final, 6_gds                 102 s, 22 s
============================== =========

Stage figures (extracted wires from ``5_route`` on, SS unless named):

.. code-block:: text

   tree     SS  top registers mean  525.8,  514.4 to  546.5 ps over 5189 pins,  +23.8 ps from the lanes
   cts      SS  setup WNS    -8.5 TNS      -8.5   hold WNS    -0.1 TNS      -0.1 ps
   5_route  SS  setup WNS  -187.1 TNS   -5080.2   hold WNS     5.2 TNS       0.0 ps
   5_route  FF  setup WNS    57.1 TNS       0.0   hold WNS   -11.0 TNS    -842.2 ps
   balance  SS  spread 117.2 ps (top registers 40.0 ps) expected from 156.0 ps, lanes +4.4 ps against the register mean (port slack out 28.4, in 419.7 ps), 54 drivers moved
   5_2_eco  SS  setup WNS   -28.6 TNS     -38.8   hold WNS     1.6 TNS       0.0 ps
   5_2_eco  FF  setup WNS   122.5 TNS       0.0   hold WNS   -13.7 TNS     -47.5 ps
   5_3_eco  SS  setup WNS   -11.5 TNS     -15.8   hold WNS     7.4 TNS       0.0 ps
   5_3_eco  FF  setup WNS   117.7 TNS       0.0   hold WNS     4.1 TNS       0.0 ps
   5_5_hold hold fix: 0 delay cells, 81 drivers resized, 162 nets routed again (touched)
   5_5_hold SS  setup WNS   -10.9 TNS     -15.6   hold WNS     7.3 TNS       0.0 ps
   5_5_hold FF  setup WNS   152.3 TNS       0.0   hold WNS     4.0 TNS       0.0 ps

What the stages show:

* The tree stage's repair put 639 buffers beside the lane outputs and 114
  repeaters on 83 nets in front of the output ports. Its setup repair then
  rebuilt the chain of ``scan_out[33]``: on the tree stage's estimates its
  lane-side buffer drove 37.6 fF to the next repeater, 152.8 ps, so the
  repeaters gained less than the wires they were placed on.
* At ``5_route`` the stream inputs missed setup by up to 187 ps through
  three ``HB4xp67`` hold buffers each, put in front of the input buffers by
  the tree stage's hold repair (``s_axis_tuser[69]``: 144.6 ps on the pin's
  wire, then 208.7, 109.1 and 96.4 ps in the delay cells). The first ECO
  round takes every hold buffer out and repairs again, which cleared them.
* The first round's balance moved both levels later together: the lanes'
  scan outputs allowed the lanes only +4.4 ps against the top's register
  mean (28.4 ps of slack less the 24 ps kept), and the H-tree's extracted
  arrival at the taps was 167 ps against 219 ps at the tree stage. On the
  extracted wires after the round, the taps read 224.4 to 224.9 ps and the
  top's registers 533.0 to 593.3 ps.
* The second round left two setup misses, repaired on the first round's
  wires and moved by its own reroute. The delay-cell stage found no hold
  endpoint under 3 ps and made 81 drivers stronger on pins within 90% of
  the slew limit, among them the distributor's ``seg_data`` inverters that
  drive all four lanes; the tie cell that holds lane 0's ``link_in_data``
  has no stronger cell and was left. Its route of 162 touched nets ended
  with no violation.

``make figures`` on the final database (``runs/reports/figures_hyx_top.txt``)
passes: tap spread 0.80 ps, top registers 531.7 to 594.8 ps (leaf spread
63.1 ps), skew across both levels 74.9 ps with the lane's figures, hold
buffers 8.99%, SLVT 8.81%, channels 9.94 to 11.88 um. ``make scan-shift``
on both final databases passes (lane 16 chains, 1,410 bits; top 14 own
chains, 2,794 bits; 0 errors), and ``make four-state`` passes.

``top-signoff-7`` is the whole sign-off run of that database with
``--record``, with the top's rows for the clocks and the project's figures
taken out of ``signoff/pending`` (a run of the clocks check alone had
found nothing under its row). It ends ``SIGNOFF FAIL hyx_top (not signed
off): 26 passed; failed: routing; open: ir, slack``:

.. code-block:: text

   fail rules/Metal_Spacing/M6: 12 in .../routing/violations.txt: htree_root_net and net3714 at 141.444 153.760 um,
        htree_root_net and net3732 at 147.900 153.600 um, htree_root_net and seg_data[15] at 128.988 153.600 um and 9 more
   fail setup/func/SS: -0.010784 ns (at least 0), s_axis_tvalid to u_power/s_axis_tready$_SDFF_PP0_/D;
        2 of 12358 endpoints miss, by 0.01554 ns in all [open: ...]
   fail drop/VDD: 4.7279 % (at most 2), 33.1 mV at u_lane3 (277.164, 79.38) [open: tool: ...]
   fail drop/VSS: 5.2903 % (at most 2), 37 mV at u_lane3 (277.356, 79.382) [open: tool: ...]

Hold passes (+4.03 ps), as do DRC (224 sampled windows), LVS, port skew,
the electrical checks, gate-level simulation, mutants and coverage. The
workload power is 266.6 mW. The twelve spacing violations all lie on the
H-tree spine at y = 153.6 um on M6, against nets of the distributor's
``seg_data`` outputs and two others; the five named ``seg_data`` nets are
among those whose drivers the delay-cell stage made stronger and whose
wires it routed again, and the detailed router's own count was zero. The
IR item is the tool item of section 9, with the same pattern: 150 M5
segments of ``ir/VDD.current.csv`` end on the row y = 79.38 um, for
example

.. code-block:: text

   M5,12.0310,75.9120,M5,12.0600,79.3800,1.664e-03
   M5,12.0310,81.3120,M5,12.0600,79.3800,1.889e-03
   M5,12.0310,146.1120,M5,12.0600,79.3800,1.242e-04

The project's checks on this run's files:

============================ ================================================
Check                        Result
============================ ================================================
``make flat-timing``         func and shift at FF pass (hold +4.03 ps);
                             func SS: setup -4.76 ps on ``rst_n`` to
                             ``u_lane3/u_reset_sync/stage1``, hold -2.31 ps
                             on ``scan_in[66]`` to ``u_stitch/stage1_data[2]``
                             SI; shift SS: setup +94.0 ps, hold -2.31 ps on
                             the same path
``make ir-top``              0.75% on VDD, 0.70% on VSS with the lanes' pins
                             cut into 1,300 pieces; 4.73% and 5.29% with the
                             pins whole (fails, as it must)
``make idle-ratio``          4.28% (standard cells 1.197 mW idle, 27.989 mW
                             under the workload)
``make scan-shift``          lane 16 chains, 1,410 bits; top 14 own chains,
                             2,794 bits; 0 errors
``make four-state``          passes
``make figures``             passes (section 10 above)
============================ ================================================

Not done: a stage that repairs setup after the last reroute, and a
delay-cell stage whose slew step leaves the nets beside the H-tree alone;
the release build. ``make handoff`` refuses the top's 12 views, since the run ends SIGNOFF FAIL, and writes nothing.

11. Setup swaps and a full reroute in the delay-cell stage
==========================================================

Two changes at the causes that section 10 left:

* The setup misses came from the second ECO round's reroute, after which
  no stage repaired setup. The delay-cell stage (``flow/lib/hold.tcl``)
  gained a setup step, on with ``SETUP_MARGIN``: on the extracted wires,
  each endpoint under the margin at SS gets cell swaps along its worst
  path, from the endpoint back (a delay cell steps down through the
  ``HB`` cells to a buffer; a logic cell takes its SLVT twin, then the
  next stronger cell of its family). A swap stays only where the endpoint
  gains 0.5 ps or more, no other endpoint falls below min(margin, its
  worst before) and hold at SS and FF stays at or above min(hold margin,
  its worst before).
* The spacing violations lay beside the H-tree's wide M6 spine, on nets
  that the stage's touched-net route had put there at the default
  spacing; the ECO rounds' full reroute had left none, and sign-off's
  routing check notes that it holds nets with a non-default rule to the
  LEF's spacing. The top's stage now routes every signal net again
  (``HOLD_REROUTE=all``), as the lane's does.

The top runs the stage with ``SETUP_MARGIN=8``, ``HOLD_MARGIN=5`` and
``HOLD_REROUTE=all`` (``flow/top.mk``), on the same ``5_3_eco`` database
as ``top-hold-1``. ``top-hold-2``, 1,922 s and 112 s for the extraction on
8 threads, with the lane's stage beside it:

.. code-block:: text

   hold fix: 8 endpoints under 5 ps               (HB1xp67 each, hold +4.1..+5.0 -> +13.8..+16.6 ps)
   slew fix: 81 drivers resized
   setup fix u_power/s_axis_tready$_SDFF_PP0_/D   setup -11.5 -> 82.0 ps: u_power/_69_ NAND2x1 L -> SL,
                                                  u_power/hold9680 HB4xp67 -> BUFx2
   setup fix u_regs/_1712_/ENA                    setup  -4.3 -> 12.9 ps: u_regs/_0997_ AND4x1 -> AND4x2,
                                                  wire12337 BUFx2 -> BUFx3
   setup fix scan_out[5]                          setup   2.7 ->  8.0 ps: wire1230 BUFx16f L -> SL
   setup fix scan_out[3]                          setup   7.7 -> 13.3 ps: wire1234 BUFx16f L -> SL
   5_5_hold hold fix: 8 delay cells, 81 drivers resized, 6 cells swapped for setup, 185 nets routed again (all)
   5_5_hold SS  setup WNS     1.8 TNS       0.0   hold WNS     8.9 TNS       0.0 ps
   5_5_hold FF  setup WNS   150.6 TNS       0.0   hold WNS     4.5 TNS       0.0 ps
   5_5_hold hold buffers 3728, 380.4 um2 of 4232.9 um2 cell area (8.99%)

The full route ended with no violation. The worst endpoint after it, in
the sign-off run's report, is the enable of ``u_regs/_1712_``, which the
setup step had left at +12.9 ps: the reroute moved it by 11.1 ps, more
than the 8 ps margin, so the setup slack is thin (+1.8 ps).

``make figures`` on the new final database
(``runs/reports/figures_hyx_top.txt``) passes: tap spread 0.43 ps, top
registers 529.6 to 594.2 ps (leaf spread 64.6 ps), skew across both levels
74.6 ps, hold buffers 9.00%, SLVT 8.82%. ``make scan-shift-top`` and
``make four-state`` pass.

``top-signoff-8`` is the whole sign-off run of that database with
``--record``, with the top's slack row taken out of ``signoff/pending``.
It ends ``SIGNOFF OPEN hyx_top (not signed off): 28 passed; open: ir``.
Routing passes (the check notes that nets with a non-default rule were
held to the LEF's spacing), as do setup (+1.82 ps at SS), hold (+4.51 ps
at FF, +8.88 ps at SS), DRC (224 of 1,116 windows sampled, 3,395 s), LVS,
clocks, gate-level simulation, mutants and coverage; the workload power is
266.6 mW. The IR item is unchanged: 4.73% on VDD and 5.29% on VSS, and 150
lines of ``ir/VDD.current.csv`` end on the row y = 79.38 um, for example
``M5,12.0310,75.9120,M5,12.0600,79.3800,1.664e-03``.

The project's checks on this run's files:

============================ ================================================
Check                        Result
============================ ================================================
``make flat-timing``         func and shift at FF pass (hold +4.51 ps); SS
                             setup +1.82 ps (func) and +93.67 ps (shift),
                             the ``rst_n`` path into lane 3 +93.67 ps; SS
                             hold -3.45 ps in both modes on ``scan_in[66]``
                             to ``u_stitch/stage1_data[2]`` SI, launched from
                             ``u_lane0/u_hash/macro2`` at 465.2 ps, the
                             register that the constraints pick as the
                             clock's mean arrival in the flat run
``make ir-top``              0.75% on VDD, 0.70% on VSS (PASS)
``make idle-ratio``          4.27% (standard cells 1.196 mW idle, 27.990 mW
                             under the workload; PASS)
``make scan-shift-top``      14 own chains, 2,794 bits, 0 errors
``make four-state``          passes
``make figures``             passes (above)
``make handoff``             24 views written, the top noted as not signed
                             off (SIGNOFF OPEN)
============================ ================================================

The flat hold miss was read in the flat report only: the top's own timing
sees the lanes through their views, so its port reference is one of the
top's registers. The delay-cell stage works on the top's own timing and
did not see it. Not done: a fix for it (a delay cell on that input, or a
reference that the flat run and the top's run share), and the release
build.

12. One port reference for the flat and the top's runs, setup margin, insertion
===============================================================================

Flat timing's hold miss came from the constraints, not the layout. Both top
files counted every budget from ``at_mean_arrival clk``, the register
nearest the mean clock arrival of all registers in the session. Read alone,
the top sees each lane as a block, and the mean is that of the top's own
registers (``u_blockbuf/access_swap``). Read flat with the lanes' netlists,
the mean took in the lanes' registers too, four in five of all, and the
reference became ``u_lane0/u_hash/macro2`` at 465.2 ps, about 90 ps before
the top's own mean, so every input's hold window moved by that much in the
flat run alone. The integration notes state the top's own registers as the
reference (``doc/integration.rst`` 4.3).

The fix (``2ae885d``): both top files call ``top_mean_arrival``, which is
``at_mean_arrival`` when no lane netlist is loaded and otherwise leaves the
lanes' registers out of the mean and of the choice. ``rst_n``'s input delay
named the reference register too, so its 1,000 ps bound counted from that
register's late arrival (556.6 ps at SS in the flat run) and not from the
pin, as its comment said; it now has no reference register. On
``top-hold-2``'s files, before any rebuild (``top-sdc-1``):

================================ ================== ==================
Check                            Old constraints    New constraints
================================ ================== ==================
Sign-off setup, SS (``--only``)  +1.822 ps          +1.822 ps
Sign-off hold, FF (``--only``)   +4.512 ps          +4.512 ps
Flat hold, SS, func and shift    -3.45 ps           +8.88 ps
Flat hold, FF, func and shift    +4.51 ps           +4.51 ps
Flat ``rst_n`` setup, SS         +93.67 ps          +627.62 ps
Flat reference register          ``u_lane0/u_hash/  ``u_distributor/
                                 macro2``           block_history[38]``
================================ ================== ==================

The flat run's reference differs from the top's own run's
(``u_blockbuf/access_swap``), since a session without a database also
counts the SRAM clock pins into the mean (``doc/timing.rst`` section 8).

The constraint files are inputs of every top stage from the floorplan, so
the top was built again (``top-run-9``). The databases of the floorplan,
placement, tree, global route and both ECO rounds came out byte-identical
to the earlier ones, and the detailed route was not run again, since its
input was unchanged.

The delay-cell stage ran with a setup margin of 15 ps in place of 8, since
``top-hold-2``'s reroute had moved the worst endpoint by 11.1 ps
(``top-hold-3``, 1,956 s on 8 threads; the log's lines below are
shortened, with the swaps in parentheses):

.. code-block:: text

   hold fix: 8 endpoints under 5 ps
   slew fix: 81 drivers resized
   setup fix: 5 endpoints under 15 ps at SS
   setup fix u_power/s_axis_tready$_SDFF_PP0_/D   setup -11.5 -> 82.0 ps
   setup fix u_regs/_1712_/ENA                    setup  -4.3 -> 19.0 ps (AND4x1 -> x2, two BUFx2 -> BUFx3)
   setup fix scan_out[5]                          setup   2.7 -> 14.2 ps (two repeaters made SLVT)
   setup fix scan_out[3]                          setup   7.7 -> 13.3 ps
   setup fix u_rescan/test_equal[28]$_DFF_P_/D    setup  14.8 -> 32.9 ps (AND5x1 -> x2)
   setup fix: 9 cells swapped
   5_5_hold SS  setup WNS     7.2 TNS       0.0   hold WNS    10.2 TNS       0.0 ps
   5_5_hold FF  setup WNS   149.9 TNS       0.0   hold WNS     1.1 TNS       0.0 ps
   5_5_hold hold buffers 3728, 380.4 um2 of 4233.1 um2 cell area (8.99%)

Setup at SS rose from +1.8 to +7.2 ps. The reroute took 3.9 ps of the 5 ps
hold margin at FF (+1.1 ps), where ``top-hold-2``'s had taken 0.5 ps. Its
sign-off run ``top-signoff-9`` ended SIGNOFF OPEN with only the IR item
open (setup +7.20 ps, hold +1.10 ps, DRC 3,510 s). ``make figures`` failed
on it: the u_power registers on one leaf had moved to 595.26 ps at SS,
0.26 ps over the insertion limit (594.16 ps in ``top-hold-2``), through the
new wires beside that leaf.

A new stage, ``flow/hyx_top/insertion.tcl`` (``top-insertion-1``), gives
each clock leaf with a register over 594 ps its driver's SLVT twin, which
has the same footprint and pins, so the wires and their extraction stand;
the swap stays only where setup and hold keep their floors, and the stage
fails if a register stays over 595 ps:

.. code-block:: text

   insertion: 3 registers over 594 ps at SS
   insertion clkbuf_split_08630 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL kept: setup SS 7.2, hold SS 10.2, FF 1.1 ps
   5_7_insertion insertion: 1 leaf drivers made SLVT, latest register 593.84 ps at SS against 595 ps

Run by hand on the same database with a limit of 580 ps, the stage made
six leaves SLVT, left 15 registers over the limit (587.41 ps at most),
named them, exited 1 and wrote no database; with 590 ps it passed at
587.41 ps after the same two swaps.

``make figures`` on the new final database passes
(``runs/reports/figures_hyx_top.txt``):

============================ ============== ============== ==========
Figure                       top-hold-2     top-insertion  Limit
                                            -1
============================ ============== ============== ==========
Tap spread                   0.43 ps        0.46 ps        15 ps
Top registers                529.6 to       531.3 to       595 ps
                             594.2 ps       593.8 ps
Top leaf spread              64.6 ps        62.6 ps        85 ps
Skew across both levels      74.6 ps        71.8 ps        100 ps
Hold buffers                 9.00%          9.00%          10%
SLVT share                   8.82%          8.83%          32%
============================ ============== ============== ==========

Two make calls of this work reran stages by mistake, and both were stopped
with no database written: the stage checksums hold the thread count, so
``make top-insertion THREADS=4`` started the delay-cell stage again, and
the idle run's target, called without ``-o``, started the lane's
delay-cell stage. Their checksum files were written back to the 8-thread
contents that built the kept databases.

``top-signoff-10`` is the whole sign-off run of ``top-insertion-1``'s final
database with ``--record``. It ends ``SIGNOFF OPEN hyx_top (not signed
off): 28 passed; open: ir``. Setup passes at +7.20 ps and hold at
+1.10 ps, routing (nets with a non-default rule held to the LEF's spacing),
DRC (224 of 1,116 windows sampled, 3,613 s), LVS, clocks, gate-level
simulation, mutants and coverage pass; the workload power is 266.6 mW.
The IR item is unchanged: 4.73% on VDD and 5.29% on VSS, and 150 lines of
``ir/VDD.current.csv`` end on the row y = 79.38 um, for example
``M5,12.0310,75.9120,M5,12.0600,79.3800,1.664e-03``.

The project's checks on this run's files:

============================ ================================================
Check                        Result
============================ ================================================
``make flat-timing``         passes in all four sessions: SS setup +7.20 ps
                             (func) and +625.28 ps (shift, ``rst_n`` into
                             lane 3); SS hold +10.17 ps; FF hold +1.10 ps
                             (func) and +1.12 ps (shift)
``make ir-top``              0.75% on VDD, 0.70% on VSS (PASS)
``make idle-ratio``          4.28% (standard cells 1.198 mW idle, 27.989 mW
                             under the workload; the top's idle run 252.9 mW
                             in all; PASS)
``make scan-shift-top``      14 own chains, 2,794 bits, 0 errors
``make four-state``          passes
``make figures``             passes (above)
``make handoff``             24 views written, the top noted as not signed
                             off (SIGNOFF OPEN)
============================ ================================================

Not done: the lane's ``scan_out`` fix, which needs a lane build; more hold
margin at FF at the top; the release build.
