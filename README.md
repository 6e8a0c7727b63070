# Hyrax-ZSP

Hyrax-ZSP is a four-lane, segment-parallel Zstandard sequence producer in
ASAP7 at 1.0 GHz. It takes a 16 KiB block on a 128-bit AXI4-Stream input with
the block's repeat-offset history as sideband, parses four 4 KiB segments side
by side in four copies of a hardened lane partition (`hyx_lane`), replays the
true history across the lanes in the top (`hyx_top`), and sends Zstandard
sequences to the entropy coder on a 64-bit valid/ready link. Registers are
reached over AHB-Lite on a 250 MHz fabric clock.

![Placed top level: four lane abstracts around the central arm](runs/hyx_top_place.png)

The design is **not signed off**. Every figure below names the run that made
it, and `runs/runs.csv` gives the commit of each run. The bench, mutant and
CI figures come from commit `b2ae195`.

## Targets and results

The targets are the specification's. Each result names the run that made it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | routed lane with extracted parasitics: setup slack +19.3 ps at SS; top placed with ideal clock: WNS +38.9 ps | lane-signoff-2, top-place-2 |
| Hold, SS and FF with OCV | no negative slack | lane -5.3 ps at SS (one scan input path), -4.7 ps at FF (77 endpoints, mostly SRAM data inputs) | lane-signoff-2 |
| Worst block | 9,000 cycles | 7,689 cycles | bench `workload` |
| Sequence latency, lane port to `m_seq_data` | 12 cycles | assertion holds in every bench run | bench, all runs |
| Lane size | about 22,000 cells | 24,757 cells, COMPARE_BYTES 16 | lane-synth-1 |
| Top size, own logic | about 14,000 cells | 21,330 cells | top-synth-1 |
| SLVT share | at most 32% of cells | lane 9.9%, top 9.7% (placed) | lane-place-1, top-place-2 |
| Scan chains | at most 500 flops | lane 282, top 433 | lane-place-1, top-place-2 |
| Lane utilization | 52% to 56% (routed) | 54.8% | lane-signoff-2 |
| Plain channels | at most 12 um | arm 11.88 um, margins 9.94 to 10.80 um | top-place-2 |
| Insertion delay | at most 595 ps | lane alone 279 ps at SS (lane budget 250 ps); top open | lane-signoff-2 |
| Tap arrival spread | within 15 ps | open | no H-tree yet |
| Skew across both levels | within 100 ps | lane alone 68 ps; across both levels open | lane-signoff-2 |
| Hold buffers | under 10% of cell area | lane 4.85%; top open | lane-signoff-2 |
| Idle standard-cell power | at most 15% of full load | open | no routed database yet |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.40%; top open | lane-signoff-1 |
| DRC and LVS | no error beyond a stock block's | lane: 0 DRC errors, LVS passes; top open | lane-signoff-2 |
| `signoff` lock, design, bench | pass | pass at both levels | CI |
| `signoff` mutants | 85% of 30, 70% of 20 | lane 26/30 and 17/20, top 29/30 and 18/20 | CI at b2ae195 |
| `signoff` coverage | 90% lines and branches | lane 99.0% lines, 99.2% branches | lane-signoff-1 |
| SIGNOFF PASS, both levels | pass | lane: FAIL on hold (5.3 ps), slew on five pins and one register's RTL match, listed in `signoff/pending`; top not run | lane-signoff-1, lane-signoff-2 |

## What is closed and what is open

Closed: the specification, interface reference, physical plan, timing budgets
and review table (`doc/`), the reference model and its cases, the full-size
RTL of both levels, the testbench (eleven runs, all passing), constraints for
both levels and modes, the flow through placement of both levels on the
designed floorplan, and CI. The lane is routed to GDS with its LEF and its SS,
TT and FF views, and its first whole `signoff` run passed placement, routing,
DRC, LVS, grid, IR drop, power, equivalence, crossings, coverage and the
gate-level runs.

Open: the lane's remaining sign-off misses (hold by up to 5.3 ps, slew on
five pins after routing, and one register that the RTL check finds merged by
synthesis), the ECO stage that repairs them on the routed database, the top's H-tree, clock tree,
routing, GDS and sign-off run, flat timing across both levels, the idle power
ratio, the tap spread and the skew across both levels, and RTL freeze. The
lane's synthesized size (24,757 cells) and the top's (21,330 cells of its
own) are above the planned 22,000 and 14,000.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds simulation models of the kit macros and the clock gate |
| `tb/` | self-checking testbench (`tb/README.rst` lists the runs) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD flow scripts, by stage and level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface reference, timing budgets, physical plan, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The project needs the installed ASAP7 platform and OpenROAD flow scripts
(`FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command. `build/` may be a link to a cache folder.

    make ci          # the test command: lock, design, bench and mutants at both levels,
                     # the lane through global placement, early checks, floorplan check
    make lane-place  # synthesis, floorplan and placement of the lane
    make top-place   # the same for the top, on the lane's abstract
    make signoff     # the lane to GDS and its sign-off run, the own checks,
                     # the top through placement and its early checks

The test command for CI is `make ci`.
