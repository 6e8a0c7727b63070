# Hyrax-ZSP

Hyrax-ZSP is a four-lane, segment-parallel Zstandard sequence producer in
ASAP7 at 1.0 GHz. It takes a 16 KiB block on a 128-bit AXI4-Stream input with
the block's repeat-offset history as sideband, parses four 4 KiB segments side
by side in four copies of a hardened lane partition (`hyx_lane`), replays the
true history across the lanes in the top (`hyx_top`), and sends Zstandard
sequences to the entropy coder on a 64-bit valid/ready link. Registers are
reached over AHB-Lite on a 250 MHz fabric clock.

![Routed top (top-eco-5): four lanes around the central cross, with the top's M8 and M9 mesh](runs/hyx_top_layout.png)

The design is **not signed off**. The lane partition has SIGNOFF PASS
(`lane-signoff-5`). The top is routed and streamed by `make` (`top-eco-5`,
0 route markers), and its sign-off run without the function checks and DRC
(`top-signoff-3`) passes 19 checks, LVS and routing among them, and fails on
hold (-0.82 ps at FF on one endpoint), port skew (65 ps against 50 ps) and
IR drop (4.7% and 5.3% against 2%). DRC has not run on the final top. Every
figure below names the run that made it, and `runs/runs.csv` gives the
commit of each run: the lane's figures come from `43d06e2`, the top's from
`9dc34b3`, and CI from the commit that carries this README.

## Targets and results

The targets are the specification's. Each result names the run that made it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane +3.8 ps; top +8.8 ps (signoff, extracted) | lane-signoff-5, top-signoff-3 |
| Hold, SS and FF with OCV | no negative slack | lane +2.6 ps; top -0.82 ps at FF on one endpoint (open) | lane-signoff-5, top-signoff-3 |
| Flat timing across both levels | closes | open: func at SS setup +8.8 ps, hold -18.2 ps; FF and shift not run | `make flat-timing` on top-signoff-3 |
| Worst block | 9,000 cycles | 7,689 cycles | bench `workload` |
| Sequence latency, lane port to `m_seq_data` | 12 cycles | assertion holds in every bench run | bench, all runs |
| Lane size | about 22,000 cells | 24,625 synthesized cells (22,723 logic), 3,972 um2 of cells routed | lane-signoff-5 |
| Top size, own logic | about 14,000 cells | 21,330 cells | top-synth-1 |
| SLVT share | at most 32% of cells | lane 9.1%, top 8.2% (routed) | lane-signoff-5, top-eco-5 |
| Scan chains | at most 500 flops | lane 279 (shifted on the final lane), top 433 | lane-signoff-5, top-place-2 |
| Lane utilization | 54% (routed) | 55.3% | lane-signoff-5 |
| Plain channels | at most 12 um | margins 9.94 to 10.80 um; the horizontal arm (11.88 um) now holds rows | top-eco-5 |
| Insertion delay | at most 595 ps | lane alone 272 ps; top registers up to 404 ps | lane-signoff-5, `make figures` on top-eco-5 |
| Tap arrival spread | within 15 ps | 0.0 ps (one branch buffer a column) | `make figures` on top-eco-5 |
| Skew across both levels | within 100 ps | open: 122 ps over the top's own registers; sign-off clock skew 75 ps, port skew 65 ps | `make figures` on top-eco-5, top-signoff-3 |
| Hold buffers | under 10% of cell area | lane 8.58%; top 10.71% (open) | lane-eco-1, top-eco-5 |
| Idle standard-cell power | at most 15% of full load | lane 3.08%; whole engine 4.34% | lane-signoff-5, top-signoff-3 and its idle run |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.40%; top 4.71% VDD, 5.27% VSS (open) | lane-signoff-5, top-signoff-3 |
| DRC and LVS | no error beyond a stock block's | lane: pass; top: LVS pass, DRC not run on the final top | lane-signoff-5, top-signoff-3 |
| `signoff` lock, design, bench | pass | pass at both levels | CI |
| `signoff` mutants | 85% of 30, 70% of 20 | pass at both levels | lane-signoff-5, CI |
| `signoff` coverage | 90% lines and branches | lane 99.0% and 99.2%, whole design 99.3% and 98.7% | lane-signoff-5, CI |
| SIGNOFF PASS, both levels | pass | lane PASS; top FAIL (19 of 23 run checks pass) | lane-signoff-5, top-signoff-3 |

## What is closed and what is open

Closed: the specification, interface reference, physical plan, timing budgets
and review table (`doc/`), the reference model and its cases, the full-size
RTL of both levels, frozen at commit `ad9c3a4`, the testbench (eleven runs,
all passing), constraints for both levels and modes, and CI with coverage.
The lane is built by `make` to GDS through an ECO stage on its routed
database, with its LEF and its SS, TT and FF views, and its whole `signoff`
run passes (`runs/hyx_lane_signoff.rst`). The top is built by `make` to GDS through
two ECO rounds on its routed database, with the lanes merged into its stream.

Open, with the items in `signoff/pending`:

* The top's sign-off run `top-signoff-3` fails on hold (-0.82 ps at FF on
  one endpoint), port skew (65 ps at SS against 50 ps) and IR drop (4.7% and
  5.3% against the top's 2%). DRC has not run on the final top, and no whole
  run of the final top is recorded.
* Flat timing across both levels fails hold at SS (-18.2 ps); FF and shift
  mode were not run.
* The top's register tree spreads over 122 ps after extraction, since it was
  padded on placement estimates, and the top's hold buffers take 10.71% of
  its cell area.
* The scan shift of the final top did not run (it passed on an earlier
  routed top).
* The lane's leaf spread is 87.8 ps at SS, over the 85 ps that the timing
  budget leaves within a level.
* The synthesized sizes are above the planned ones (lane 24,625 cells
  against 22,000, top 21,330 against 14,000).

Run records: `runs/hyx_lane_signoff.rst`, `runs/hyx_top_clock_tree.rst` and
`runs/hyx_top_route.rst`.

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

    make ci          # the test command: lock, design, bench, mutants and coverage at both levels,
                     # the lane through global placement, early checks, floorplan check
    make lane-place  # synthesis, floorplan and placement of the lane
    make top-place   # the same for the top, on the routed lane's views
    make lane-final  # the lane to GDS through its ECO stage
    make top-final   # the top to GDS on the routed lane's views
    make signoff     # both levels to GDS, both sign-off runs and the
                     # project's own checks (flat timing, idle ratio,
                     # scan shift, four-state run, figures)

The test command for CI is `make ci`.
