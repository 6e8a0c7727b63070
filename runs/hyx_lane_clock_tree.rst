.. ============================================================================
.. hyx_lane_clock_tree.rst
.. Lane clock tree, SRAM clocks and hold buffers
.. ============================================================================

===============================
Lane Clock Tree and Hold Repair
===============================

1. Tree
=======

The lane's tree is built by ``clock_tree_synthesis`` from the root gate
(``u_root_gate/u_icg``), which is fixed in the first row above the RAM band
under the M5 tap pin. Clock wires are estimated on M5. Below the root gate
the tree has two levels of gating: the root gate and 43 register-level
``ICGx1`` gates, which drive between 8 and 275 registers each. The tree
builder's latency balancer pads the branches behind shallow gates to the
deepest one.

2. SRAM clock pins
==================

The eight SRAM clock pins (``clk`` of four ``fakeram_256x128``, ``wclk`` and
``rclk`` of two ``fakeregfile_128x64``) are taken off the clock net before the
tree is built. In the first run they were then joined to the register leaf net
whose buffer was nearest. The four register-file pins landed on one leaf net,
and at 25 fF each they arrived 100 ps after the registers on that leaf.

.. code-block:: text

   latency 281.4 to 454.2 ps, skew 172.8 ps
   network latency u_hash/g_table[0].u_sram/u_macro/rclk  454.2

Each SRAM clock pin now gets a ``BUFx8`` of its own beside the macro, fed
from the net that feeds the nearest register leaf buffer, so it arrives with
the registers (366 to 382 ps against a register band of 320 to 390 ps).

3. Tap net
==========

The tree builder put a ``BUFx12`` root buffer and one more level between the
tap pin and the root gate, 18 um apart, and padded the reset synchronizer's
ungated branch with 12 delay buffers to match. The two buffers in front of the
root gate are removed after the tree is built, and delay buffers are then
taken off the synchronizer's branch while it stays more than half a buffer
behind the mean register arrival.

.. code-block:: text

   ungated registers 381.9 ps against a mean of 308.2 ps
   ungated registers 359.5 ps against a mean of 309.3 ps
   ungated registers 337.3 ps against a mean of 310.4 ps
   ungated registers 315.1 ps against a mean of 311.5 ps

4. Hold buffers
===============

Hold is repaired at SS and FF together after setup, with ``HB1xp67`` to
``HB4xp67`` freed for that step alone. The resizer chose ``HB4xp67`` for
every buffer. Before repair the violating endpoints fall in three groups:
286 port-register D pins (the -60 ps minimum input delay on ``seg_*`` and
``seq_ready``), 645 scan inputs and 628 SRAM inputs. A 15 ps margin took
twice the buffers of a 5 ps margin for about 10 ps more slack.

5. Results
==========

The table below gives late arrivals at SS with placement parasitics, over all
4,508 register and SRAM clock pins, and the hold-buffer share of standard cell
area after repair at the tree. The untrimmed arrivals are those of the final
run before its tap net was trimmed.

================ ========= =============== ======== ============ =======
Tree             Mean      Range (ps)      Margin   Hold buffers Share
================ ========= =============== ======== ============ =======
Own SRAM leaves  356.1     325.6 to 383.5  15 ps    3,971        10.02%
Own SRAM leaves  356.1     325.6 to 383.5  5 ps     1,976        5.25%
Tap net trimmed  310.4     280.0 to 337.8  5 ps     1,855        4.93%
================ ========= =============== ======== ============ =======

The mean arrival is 60 ps over the lane's insertion budget of 250 ps. The
deepest branch runs through the root gate, three trunk levels, a
register-level gate and up to three more levels, and through the latency
balancer it sets the insertion of the whole tree. The leaf spread of 58 ps is
within the 85 ps budget. The plan's 5% hold-buffer budget is met at the tree
and exceeded once hold is repaired again on global-route parasitics.

6. Rebuild at 8 bytes a compare
===============================

The lane was rebuilt from synthesis at ``COMPARE_BYTES`` = 8 with a fixed
outline of 136.728 x 137.160 um (runs ``lane-place-2`` to ``lane-hold-1``). The
first full pass had left the lane's registers 72.7 ps apart at SS on the
extracted wires, which used most of the 100 ps across both levels.

6.1 Cause
---------

The arrivals of the first tree of the rebuild were read by group at SS on
placement estimates, a group being the registers that one clock gate, the
root gate or one SRAM leaf buffer reaches. The lines below are from that
reading, earliest and latest groups.

.. code-block:: text

   u_seqbuf/_6545_     n= 128 mean  291.2 min  289.9 max  293.8 depth 3 gateCLK 176.4
   u_window/_3397_     n= 128 mean  322.4 min  321.1 max  323.7 depth 2 gateCLK 214.4
   u_root_gate/u_icg   n=1310 mean  321.1 min  312.0 max  333.3 depth 8 gateCLK  17.0
   tap                 n=   2 mean  323.4 min  323.3 max  323.4 depth 12
   SRAM                n=   6 mean  332.8 min  322.7 max  342.2

The tree builder clocks each of the 43 register-level gates at an estimate
of its subtree's delay: gates with 128 registers at 176 ps, gates with 8 to
13 registers at 240 to 246 ps. The estimate is coarse, so the gated groups'
means spread over 31 ps. The root gate's own 1,310 registers sit behind
three of the builder's delay buffers and spread over 21 ps by themselves.
The SRAM leaf buffers, hung on the parent net of the nearest register leaf,
arrived up to 20 ps after their registers. The ungated reset synchronizer,
trimmed in 25 ps steps, was within half a step of the mean.

6.2 Fix
-------

After the tree is built, ``flow/lib/tree.tcl`` balances the registers by
group. A group of more than 512 registers (the root gate's own) is split at
its ten branch buffers above the leaves. Every group is brought to the
latest gated group less 6.5 ps by delay buffers from four cells (``BUFx3``,
``BUFx6f``, ``BUFx4`` and ``BUFx12``, measured at 13.0, 15.5, 20.0 and
22.5 ps in front of a ``BUFx12`` at SS), placed behind a gate or in front of
a branch or SRAM leaf buffer. A late group loses or swaps its own delay
buffers, and a late SRAM leaf is hung one level higher. The balance is run
again after legalization. The top uses the same step.

Three trials of the step were discarded, each on the lane's placed
database:

* ``lane-tree-t1``: hoisting a late gate's clock pin one level up loaded
  the upper nets until every group moved later; 96 hoists left the
  registers at 406 to 597 ps.
* ``lane-tree-t2``: balancing each leaf buffer after the groups, with late
  leaves upsized or hoisted, oscillated between passes and ended with
  leaves at 307 to 487 ps.
* ``lane-tree-t3``: the target with the narrowest predicted spread gave
  30.9 ps, against 29.1 ps for the latest gated group.

6.3 Result
----------

The figures below compare the tree stage and the routed lane of the first
full pass with the rebuild, late arrivals at SS over the flop clock pins.

============================== ================= =================
Figure                         First full pass   Rebuild
============================== ================= =================
tree, estimated                280.0 to 337.8    314.8 to 343.8
leaf spread, estimated         57.8 ps           29.1 ps
routed, extracted              260.1 to 332.8    295.6 to 347.3
leaf spread, extracted         72.7 ps           51.7 ps
hold buffers after the tree    4.68% (see note)  6.54%
============================== ================= =================

Extraction widens the spread by 22.6 ps against the estimate. The groups
that the tree stage padded by two or three delay buffers (the window
unit's) came out 10 to 15 ps later than estimated, and the sequence buffer's
early groups 10 ps earlier. The lane's ECO does not balance again on the
extracted wires, so 51.7 ps stands against the aim of about 45 ps, and the
latest flop is 14.5 ps later than before. The mean is 314.7 ps. The first
pass's hold-buffer share after the tree was counted by a name prefix that
missed buffers under module paths, so it is not comparable.
