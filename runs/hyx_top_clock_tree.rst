.. ============================================================================
.. hyx_top_clock_tree.rst
.. First clock tree and global route of the top
.. ============================================================================

===============================
Top Clock Tree and Global Route
===============================

1. H-tree and register tree
===========================

The first top run (``top-cts-1``, commit ``6acff47``) placed the top on the
views of the lane before its ECO stage and built the scripted H-tree of
``flow/hyx_top/htree.tcl``. The four taps arrive within 2.7 ps of each other
at SS, and the register branch of the root was padded until the top's own
registers sit 4.8 ps before the mean of the lanes' registers.

.. code-block:: text

   tree     SS  taps  305.0 to  307.7 ps, spread   2.7 ps; lane insertion  165.9 to  262.7 ps, lane mean  520.7 ps
   tree     SS  top registers mean  515.9,  491.8 to  545.9 ps over 5189 pins,   -4.8 ps from the lanes
   cts      SS  setup WNS    52.8 TNS       0.0   hold WNS     4.4 TNS       0.0 ps
   cts      FF  setup WNS   194.4 TNS       0.0   hold WNS     4.2 TNS       0.0 ps
   cts      hold buffers 2550, 260.3 um2 of 4054.5 um2 cell area (6.42%)

The latest lane flop is reached 570 ps after ``clk`` at SS, inside the
595 ps limit.

2. Global route
===============

Global route (``top-grt-1``, 36 minutes on 4 threads) left overflow in
single gcells at the central arm, where the block buffer's read data, the
stitch and the rescan meet, and setup and hold both miss on its parasitics.

.. code-block:: text

   groute   SS  setup WNS   -87.6 TNS    -599.0   hold WNS   -24.4 TNS    -341.7 ps
   groute   FF  setup WNS   155.3 TNS       0.0   hold WNS   -50.1 TNS   -8707.0 ps
   groute   FF  hold WNS   -12.7 ps on lane sequences
   global route overflow outside the H-tree: 7 gcells

These global-route figures are not trusted. The session printed about
1,000 ``EST-0026 Missing route to pin`` warnings, and on the same database
the placement estimate reads setup +56.6 ps and hold +4.5 ps at SS (+195.6
and +4.2 ps at FF). The repair that ran on the global-route estimate acted on
broken parasitics.

A first detailed route stopped after 465 s with DRT-0255 on
``u_outq/cmd_addr[0]``, since the FIFO's one-track M4 pins were off the track
grid. With the FIFO on the 2.16 um grid, a second detailed route ran 2 h 10 min
and stalled on M4 and M5 markers (16,604, 4,550, 4,415, 2,999, 2,947, 2,891
and 2,886 over iterations 0 to 6), and was stopped. The block buffers were
still off the grid (DRT-0419 on their pins). Their origins are now on it
too, but no route has run with that change. These runs used the lane's views
from before its ECO stage and before the views were timed with their
extracted wires, so the top must be built again on the current views.

3. Register tree by groups, trial on the rebuilt lane
=====================================================

The top's tree stage now balances its register groups with the lane's
procedure (``flow/lib/tree.tcl``), splits the core gate's 1,828 registers
at their branch buffers, and then pads the register branch against the
lanes' mean within the slack of the paths between the lanes and the ports.
The whole top flow was run once as a trial, ``top-trial-1``, on views of
the rebuilt lane taken from its routed database before its ECO stage
(``lane-route-5``), in a build folder of its own. Its figures are not those
of a hand-off build, since the lane's final views differ.

3.1 Scan outputs against the tree
---------------------------------

At the tree stage the registers stood 12.1 ps before the lanes' mean with
the lanes' scan outputs 40.9 ps short of their ports in functional mode, so
the registers were moved about 45 ps after the lanes. The path is read
below (tree stage, placement estimates, SS).

.. code-block:: text

   219.4   u_lane2/clk (hyx_lane)
   566.3   u_lane2/scan_out[1] (hyx_lane)           lane's own part
    24.3   lane_out_4785132/Y (BUFx6f)
    34.4   place4322/Y (BUFx6f)
    75.3   place4321/Y (BUFx6f)
    83.4   wire1172/Y (BUFx16f)
  1005.2   scan_out[33] (out), required 1031.4, slack 26.2 ps

Inside the lane the path takes the clock insertion (326 ps), the flop's
clock-to-output (98 ps) and 140 ps of wire and three buffers, since each
chain's last flop sits far from its ``scan_out`` pin. The top's
feed-through to the south edge takes 220 ps in four buffers. The lane's
budget for ``scan_out`` (500 ps outside the lane, against 700 ps for its
other outputs) leaves the feed-through no part of the period once the
top's port takes its 500 ps. The cause is therefore the place of each
chain's last flop and the budget split, and the fix is a lane change
(chain ends at their pins and a budget of 700 ps), which needs a lane
build. Until then the tree stage lets these paths start 20 ps short
(``feed_repair``) for the setup repair after the tree to regain.

3.2 Result of the trial
-----------------------

The figures below are from the trial's stage reports and from
``scripts/figures.tcl`` on its second ECO round, extracted, at SS.

================================= ==================
Figure                            top-trial-1
================================= ==================
top registers, tree stage (est.)  534.4 to 571.8 ps
setup WNS after the second round  +4.9 ps
hold WNS at FF                    +3.5 ps
hold buffers                      8.89%
top leaf spread, extracted        85.3 ps
insertion, top registers          540.2 to 625.4 ps
skew over both levels             85.3 ps
================================= ==================

The extracted spread has two ends. The earliest registers (540 ps) are the
core branch's ungated group (reset synchronizers, power control), which
the tree stage padded by 13 delay buffers in a chain and left 25 ps early.
The latest (610 to 625 ps) are the distributor's port registers and some of
the block buffer's, which the first ECO round's clock-leaf split put behind
a new buffer after the balance had run. The latest register is 30 ps over
the 595 ps insertion limit. The first ECO round also left setup -87 ps at
SS from ``s_axis_tlast`` through two ``HB4xp67`` hold buffers, which the
second round's setup repair took back.

Changes after the trial: the clock-leaf split now runs ahead of the
balance, and the slack that limits the register offset takes in the paths
between the lanes and the top's own registers as well as the ports. No top
build has run with them.

4. Second trial and the changes before the build on the final lane
==================================================================

``top-trial-2`` ran the whole top flow at ``f41e126`` in a clone of its
own, on the views of ``lane-eco-2`` (the rebuilt lane before its delay-cell
stage). Its tree stage left the registers +20.5 ps from the lanes' mean
with an estimated spread of 37.9 ps. After the second ECO round, extracted
at SS:

.. code-block:: text

   probe    SS  taps  228.1 to  231.3 ps, spread   3.1 ps; lane insertion  250.4 to  315.7 ps, lane mean  512.7 ps
   probe    SS  top registers mean  526.3,  507.9 to  574.7 ps over 5189 pins,  +13.6 ps from the lanes
   5_3_eco  SS  setup WNS   -27.5 TNS     -27.5   hold WNS    -0.4 TNS      -0.4 ps
   5_3_eco  FF  setup WNS   145.5 TNS       0.0   hold WNS     2.7 TNS       0.0 ps

The top's own spread is 66.8 ps and the spread over both levels 96.2 ps
(478.5 to 574.7 ps). Three faults were read from it:

* **The balance moved the lanes 61.1 ps where it asked 35.5 ps.** The first
  ECO round put a ``BUFx12`` and a ``BUFx3`` in front of the H-tree root;
  on the extracted wires they read 43.2 ps (the first pad takes the
  trunk's long wire) and 22.9 ps. Measured over all pads of the trial, the
  cells' own delays at SS are BUFx6f 19.0 ps (17 pads), BUFx3 21.0 (30),
  BUFx12 24.3 (159) and BUFx4 27.5 (8), against the placement estimates of
  15.5, 13.0, 22.5 and 20.0 ps that the balance counted. The lanes' scan
  output ``u_lane2/scan_out[10]`` to ``scan_out[42]`` then read -30.5 ps
  after the second round, whose path is below.
* **The feed-throughs of the lanes' scan outputs carry long wires between
  buffers.** In that path one 157 um wire from a ``BUFx5`` to the port's
  buffer took 155.6 ps at 5_route; the line from the lane to the south
  edge passes the SRAMs south of the centre, where there are no rows.
* **The delay-cell stage stopped on its first pin endpoint** (``invalid
  command name "NULL"``): ``insert_buffer`` adds a number to the name it is
  given, so the cell was not found by that name. The lane's endpoints are
  all ports, which the stage makes by name, so the lane did not meet it.

.. code-block:: text

   228.2   u_lane2/clk             (168.1 at 5_route; 35.5 ps of pads asked)
   762.3   u_lane2/scan_out[10]    lane's own part, 534.1 ps
   856.9   place4363/Y             three buffers beside the lane
   951.1   wire11599/Y             two BUFx2 added by the ECO's repair
  1026.0   scan_out[42]            wire1186 (BUFx16f) at the port, 71.5 ps
   995.5   required (register mean 525.5 ps, port budget 500 ps)

Changes for the build on the final lane (``top-route-7``, ``top-eco-8``):

* The tree stage's repair puts repeaters, one each 60 um
  (``port_repeat_step``, ``BUFx6f``), on every two-pin net of the buffer
  chain in front of each output port whose ends lie more than 90 um apart;
  points that snap to one row point across the SRAMs take one repeater
  (``flow/hyx_top/repair_steps.tcl``). On the final lane's views it placed
  114 repeaters on 83 nets.
* The ECO's balance counts the pads at their measured delays
  (``eco_pad_cells`` in ``flow/hyx_top/eco.tcl``), keeps 19 ps more
  (``root_pad_extra``) against the port slack for the first pad in front
  of the root, and limits the lanes' shift so that their latest flop stays
  15 ps under the 595 ps insertion limit.
* The delay-cell stage finds its cell as the driver of the endpoint's new
  net. The lane's delay-cell stage was run again with the changed script in
  a clone of its own: its database came out byte-identical (the SPEF
  differs only in its date line).
