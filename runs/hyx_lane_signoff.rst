.. ============================================================================
.. hyx_lane_signoff.rst
.. Sign-off runs of the routed lane
.. ============================================================================

=======================
Lane Sign-off Runs
=======================

1. First routed lane
====================

The first sign-off run (``lane-signoff-1``) read the database of ``lane-route-2`` (commit
``159d248``). Placement, routing, DRC, LVS, grid, IR drop, power, equivalence,
crossings, the bench and the gate-level runs passed. It failed on the items
below, quoted from the run.

.. code-block:: text

   fail slew/func/SS: 4552 pins over; worst u_window/read_data[17]$_DFFE_PP_/SE 153.8 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: clk_en, link_in_valid, rst_n, scan_in[0], seq_ready
   fail hold/func/FF: -0.010521 ns (at least 0), scan_in[1] to u_window/buffer_data[488]$_DFFE_PP_/SI; 144 of 9792 endpoints miss
   fail slew/func/TT: 69.24 ps (at most 60), u_hash/table_wen[1]$_SDFF_PP0_/CLK; 1 of 4502 pins over
   fail registers: 1 of 4696 registers' next states differ from the RTL: u_seqbuf.end_data[61]
   fail all: 83.333 % (at least 85), 25 of 30 caught

2. Causes and fixes
===================

The functional SDC holds ``scan_en`` at 0 by case analysis, and the resizer
leaves a constant net alone, so the 4,547 scan enable pins stayed on one
unbuffered net. The repair step after the tree now lifts that case, buffers
every input at its pin with ``buffer_ports`` and runs ``repair_design`` before
the SDC is read again. The input buffers also add delay ahead of the port
registers and the first scan flop of each chain, which is where the hold
misses were, and the hold-buffer share at the tree fell from 4.93% to 4.68%.

The clock slew miss is one register leaf in the hash unit, 9 ps over the
60 ps limit at TT, and was not addressed in these runs. The register
mismatch comes from synthesis, which merged ``end_record_data[61]`` into
``u_seqbuf.end_data[61]`` and dropped ``u_hash.sum1[2:0]``. The mutant score
belongs to the bench. Neither is changed by the physical flow.

3. Second routed lane
=====================

The second run (``lane-signoff-2``) read the database of ``lane-route-3`` (commit ``ceab37c``) and
ran the timing and layout groups only, since the function checks do not
depend on the layout. The scan enable, the input buffers and the clock slew
are clean, and DRC, LVS and routing still pass. Two checks still fail:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_window/_2731_/Y 0.4305 ns (at most 0.32)
   fail hold/func/SS: -0.005257 ns (at least 0), scan_in[2] to u_hash/sum1[13]$_DFF_P_/SI; 1 of 9792 endpoints miss
   fail hold/func/FF: -0.004715 ns (at least 0), u_seqbuf/sram_wdata[21]$_DFFE_PP_/QN to
        u_seqbuf/g_macro[0].u_sram/u_macro/wd_in[21]; 77 of 9792 endpoints miss, by 0.1265 ns in all

Both are left after routing. The flow repairs hold last on global-route
parasitics, where FF hold read +3.1 ps, and no repair runs on the routed
database yet. The five slew misses are on gates in the window unit whose
routed loads exceed the placement estimate.

4. Results
==========

The sign-off figures of the two runs are listed below.

============================== ================= =================
Figure                         First routed      Second routed
============================== ================= =================
Setup slack, SS                24.8 ps           19.3 ps
Hold slack, worst corner       -10.6 ps          -5.3 ps
Hold endpoints missed at FF    144               77
Pins over the slew limit       4,552             5
Clock latency at SS            282 ps            279 ps
Clock skew                     74 ps             68 ps
Port register skew             29 ps             31 ps
Clock slew, worst pin          69.2 ps           51.0 ps
Router and DRC markers         0 and 0           0 and 0
Cell area                      3,850 um2         3,906 um2
Utilization                    54.5%             54.8%
============================== ================= =================

The second run did not repeat the function, logic, grid and power groups.
The register mismatch and the mutant score of the first run still stand, and
``runs/signoff.csv`` has no row, since no whole run has been recorded.
