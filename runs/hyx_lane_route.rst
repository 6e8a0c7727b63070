.. ============================================================================
.. hyx_lane_route.rst
.. Lane routing and the tap net over the RAM band
.. ============================================================================

==========================
Lane Routing and Tap Net
==========================

1. Cause
========

The lane's ``clk`` pin is an M5 pin at the centre of the partition, where the
top's tree lands. It stands over the RAM band, on the line between the odd
window macro and the low sequence-buffer macro, 18 um below the root gate.
The macros own M1 to M4 there. Global routing left only the tap net in
overflow, in every run:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [ERROR GRT-0116] Global routing finished with congestion.
   global route overflow: clk in 39 gcells

Its guides left the pin on M4, either with a jog to the next gcell column or
with a detour east over the low sequence-buffer macro to the channel beside
it. The detailed router kept to the guide and ended with four markers, all on
the tap net, which no later iteration cleared:

.. code-block:: text

   violation type: Short
     srcs: net:clk inst:u_seqbuf/g_macro\[0\].u_sram/u_macro
     bbox = (68.5800, 60.1440) - (68.6270, 60.1680) on Layer M4
   [INFO DRT-0199]   Number of violations = 4.     (iterations 9 to 64)

That run took 42 minutes of detailed routing, 30 of them on the four markers.

2. Fix
======

Overflow is allowed at global routing and read net by net from the congestion
report, and any net other than the tap net stops the run. The tap net's
guides are then replaced by script: one M5 column from the pin up to the
first gcell row clear of the macros (67.8 to 85.5 um), and one box on M1 to
M4 over the column's top and the net's loads. Hold is repaired again on
global-route parasitics before the final global route. Incremental global
routing stops on the tap net's overflow (GRT-0232), so the design is routed
again in full after that repair.

3. Results
==========

The table below compares the two routing runs.

======================== ==================== ====================
Figure                   First run            Guided tap net
======================== ==================== ====================
Global route overflow    39 gcells, clk only  39 gcells, clk only
Router markers at end    4                    0
Detailed route           64 iterations        7 iterations
Route stage time         42 min (detailed)    34 min (both global
                                              routes and detailed)
======================== ==================== ====================

The sign-off run on the guided database found no router marker, no DRC
marker and no LVS difference. The overflow count is that of the global
router's own model, and the tap net's wires are on M5 over the band.
