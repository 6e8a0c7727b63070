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
