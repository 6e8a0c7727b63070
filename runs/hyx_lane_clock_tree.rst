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
