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
The register mismatch and the mutant score of the first run still stood
after it.

5. End record fix and ECO stage
===============================

The encoder and the sequence buffer now hold only the 13-bit literal count
of the end record in registers (commit ``ad9c3a4``), so synthesis no longer
ties and merges the constant end-of-segment bit. The lane was built again
from synthesis (``lane-route-4``). Its whole run ``lane-signoff-4`` passed 25
checks, the rtl check among them, and was OPEN on the hold and slew rows
below.

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst u_window/_2683_/A 0.4205 ns (at most 0.32)
   fail hold/func/SS: -0.000959 ns (at least 0), scan_in[2] to u_hash/sum1[20]$_DFF_P_/SI; 1 of 9741 endpoints miss
   fail hold/func/FF: -0.004804 ns (at least 0), u_window/sram_wdata[3]$_DFFE_PP_/QN to
        u_window/g_macro[0].u_sram/u_macro/wd_in[3]; 16 of 9741 endpoints miss, by 0.03006 ns in all

The ECO stage (``flow/hyx_lane/eco.tcl``, run ``lane-eco-1``) extracts the
routed lane, runs ``repair_design`` and then hold repair at SS and FF to a
margin of 10 ps with ``scan_en`` free, legalizes only the new and resized
cells and routes again on the incremental global route's guides. With only
the touched nets unrouted, the detailed router stopped with DRT-1231 on a
scan input that the repair had not touched, so every signal wire is removed
and routed again. The stage took 33 minutes on 8 threads and ended with no
marker. The whole run on its database, ``lane-signoff-5``, gave SIGNOFF PASS
with 27 checks passed, and its figures are in ``runs/signoff.csv``.

============================== ================= =================
Figure                         lane-signoff-4    lane-signoff-5
============================== ================= =================
Verdict                        OPEN              PASS
Setup slack, SS                2.8 ps            3.8 ps
Hold slack, worst corner       -4.8 ps           2.6 ps
Pins over the slew limit       7                 0
Clock latency at SS            272 ps            272 ps
Clock skew                     69.8 ps           69.4 ps
Cell area                      3,886 um2         3,972 um2
Utilization                    54.9%             55.3%
Hold buffers (figures script)  6.60%             8.58%
IR drop                        0.40%             0.40%
Power, workload at TT          55.8 mW           55.8 mW
============================== ================= =================

The hold-buffer share counts the repair's cells inside modules too, which
the earlier figures left out, so the 4.85% given for ``lane-route-3`` was
low. The share is under the specification's 10% but over the 5% of the
plan. The project's figures script read a leaf spread of 87.8 ps at SS
over the lane's flops, but it timed the extracted database without reading
the SPEF back, so without wire delay. With the SPEF read back (``c64efde``)
the leaf spread is 72.7 ps, within the 85 ps that the timing budget leaves
within a level, and the insertion 260.1 to 332.8 ps.

6. Rebuilt lane at 8 bytes a compare
====================================

``lane-signoff-6`` is the whole sign-off run of the rebuilt lane
(``lane-eco-2``, flow at ``9db0b77``), with ``--record``. It ends
``SIGNOFF FAIL hyx_lane (not signed off): 26 passed; failed: slack,
electrical``. The two items, shown below, now stand in
``signoff/pending``; the rows were written while the run went on, so the
run did not read them.

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_match/compare_count[3]$_SDFF_PN0_/SI 0.356 ns (at most 0.32)
   fail output_hold/func/FF: -0.004112 ns (at least 0), u_seqbuf/seq_data[50]$_SDFFE_PP0P_/QN to seq_data[50];
        28 of 211 endpoints miss, by 0.06303 ns in all

Both were left by the ECO stage's reroute of every signal wire: before it
the repair had reached hold +12.4 ps at SS and the 10 ps margin at FF on the
estimates, and after it 31 endpoints at FF read up to -4.4 ps and five pins
read over the slew limit (``lane-eco-2``). The hold misses are the
sequence port's outputs, whose minimum output delay is -50 ps, so they are
the lane's port budget toward the stitch. A stage that puts one delay cell
in front of each such endpoint and routes only the touched nets
(``flow/lib/hold.tcl``) brought them to +13.6 to +22 ps on the estimates,
but the detailed router stopped twice on one flop's SE pin without an
access point (DRT-1231, ``lane-hold-1`` with a slew repair as well,
``lane-hold-2`` without). The retry that reroutes that pin's net was not
finished in the session, so the lane's flow keeps ``lane-eco-2``.

The figures of the rebuilt lane are compared below with ``lane-signoff-5``.

============================== ================= =================
Figure                         lane-signoff-5    lane-signoff-6
============================== ================= =================
Compare width                  16 bytes          8 bytes
Setup WNS at SS (sign-off)     +3.8 ps           +20.3 ps
Hold WNS (sign-off)            +2.6 ps           -4.1 ps at FF
Leaf spread (figures, SS)      72.7 ps           52.8 ps
Insertion (figures, SS)        260.1 to 332.8    296.9 to 349.7
Hold buffers                   8.58%             9.01%
Utilization (figures)          54.9%             53.72%
SLVT share (figures)           9.1%              9.16%
IR drop                        0.40%             0.40%
Power, workload at TT          55.8 mW           56.0 mW
============================== ================= =================

The rebuilt lane's figures are from ``make figures`` on its final database
(``runs/reports/figures_hyx_lane.txt``). The ECO's reroute moved the leaf
spread from 51.7 ps (``lane-route-5``) to 52.8 ps.

7. Delay cells and drivers on the extracted wires
=================================================

The hold misses of ``lane-signoff-6`` are output ports whose nets also
feed the lane's own logic (the sequence buffer's output registers), and the
ECO stage's hold repair does not pad them. The stage
``flow/lib/hold.tcl`` now runs in the lane's flow as ``5_3_hold``
(``make lane-hold``) on the extracted ECO database:

* one delay cell in front of each endpoint under 6 ps at SS or FF, in the
  functional constraints with ``scan_en`` free, stepped up while hold is
  short and setup keeps 5 ps, or a buffer where a delay cell takes too much
  setup from a port's load;
* on each pin within 90% of the 320 ps slew limit at SS, the net's driver
  swapped for the next stronger cell of its family until no pin of the net
  is over;
* then every signal net routed again on its guides (``HOLD_REROUTE=all``),
  as the ECO stage does, since routing the touched nets alone stopped on
  DRT-1231 in ``lane-hold-1`` and ``lane-hold-2``. The probe of that stop
  (the stage run to its legalization) showed that nothing was moved beside
  the flop whose SE pin lost its access point, nor anywhere else: the
  legalizer moved no existing cell.

The margin of 6 ps (3 ps at the top) covers the few ps by which a new route
moves an endpoint. Result, ``lane-hold-3`` (stage figures, extracted):

.. code-block:: text

   5_3_hold hold fix: 76 delay cells, 9 drivers resized, 99 nets routed again (all)
   5_3_hold SS  setup WNS    20.4 TNS       0.0   hold WNS    11.0 TNS       0.0 ps
   5_3_hold FF  setup WNS   145.2 TNS       0.0   hold WNS     5.9 TNS       0.0 ps

The 76 endpoints are 49 ``seq_data`` outputs (``HB1xp67``, hold -4.4 to
+6 ps raised to +13.6 ps and more, setup at SS down from about 135 to
about 90 ps) and 27 ``link_out`` outputs (``BUFx2``). The nine drivers
are two scan flops made ``SDFHx4`` and seven buffers and inverters on SRAM
write-data and fan-out nets. The full route took 53 minutes on 8 threads
and ended with no violation.

The stage's own hold-buffer line counts the resizer's ``hold<N>`` cells
only (9.00%); ``scripts/figures.tcl`` now counts the stage's
``hold_fix_<N>`` cells too.

The first whole sign-off run on that database read the 72 port delay cells
whose ports carry other loads as loops (``structure``: "72 combinational
loops ... (hold_fix_0) ..."; ``equiv``: "72 of 195 outputs differ"; the
gate-level bench did not build: "Wire inputs its own output"). The stage
had moved each port onto a new net and left the port's old net, which
keeps the port's name, on the cell's input, so the netlist wrote
``assign seq_data[50] = hold_fix_0_net`` beside a cell from
``seq_data[50]`` to ``hold_fix_0_net``. The stage now renames that input
net ``hold_fix_<N>_in`` after its route; the loop was applied to the routed
database as it stood (72 nets renamed), its SPEF extracted again, and the
final database, GDS and views made again. The views came out byte-identical,
so the top's build on them stands. That run was stopped and is not
recorded.

``lane-signoff-7`` is the whole run of the renamed database with
``--record`` and the two lane rows taken out of ``signoff/pending``. It ends
``SIGNOFF PASS hyx_lane: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

============================== ================= =================
Figure                         lane-signoff-6    lane-signoff-7
============================== ================= =================
Setup WNS at SS (sign-off)     +20.3 ps          +20.4 ps
Hold WNS (sign-off)            -4.1 ps at FF     +5.95 ps
Slew over the limit at SS      5 pins            none
IR drop, VDD and VSS           0.40%             0.40% and 0.33%
Power, workload at TT          56.0 mW           56.0 mW
Leaf spread (figures, SS)      52.8 ps           53.1 ps
Insertion (figures, SS)        296.9 to 349.7    297.0 to 350.1
Hold buffers (figures)         9.01%             9.13%
Utilization (figures)          53.72%            53.75%
SLVT share (figures)           9.16%             9.14%
============================== ================= =================

The figures of ``lane-signoff-7``'s column are from the run's own lines and
from ``make figures-lane`` on its database
(``runs/reports/figures_hyx_lane.txt``); the hold-buffer share counts the
76 delay cells of the new stage (3,389 cells, 343.0 of 3,757.4 um2).

8. The stage run whole
======================

``lane-hold-4`` ran ``make lane-hold`` with the stage script of ``10b39f9``:
the port-net rename of section 7 inside the stage, and the new setup step
of the top (section 11 of ``runs/hyx_top_route.rst``), which is off in the
lane's flow (no ``SETUP_MARGIN``; the stage's line reads "0 cells swapped
for setup"). It took 3,101 s on 8 threads, with the top's stage beside it,
and ended with no routing violation. Its ``5_3_hold.odb`` is byte-identical
(``cmp``) to that of ``lane-hold-3`` with the rename applied, so make kept
the final database, GDS and views, and ``lane-signoff-7`` stands for it.
