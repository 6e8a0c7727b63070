# Hyrax-ZSP

Hyrax-ZSP is a four-lane, segment-parallel Zstandard sequence producer in
ASAP7 at 1.0 GHz. It takes a 16 KiB block on a 128-bit AXI4-Stream input with
the block's repeat-offset history as sideband, parses four 4 KiB segments side
by side in four copies of a hardened lane partition (`hyx_lane`), replays the
true history across the lanes in the top (`hyx_top`), and sends Zstandard
sequences to the entropy coder on a 64-bit valid/ready link. Registers are
reached over AHB-Lite on a 250 MHz fabric clock.

![Floorplan of the top, release 1.2 (final database of release-top-build-21): four lanes around the central cross, SRAMs, the top's cells and the H-tree](runs/hyx_top_layout.png)

**Release 1.2 is the design's release, at commit `6a99598`.** It mends
five faults of the top's own logic at its ports and crossings (short
blocks, `CTRL.ENABLE` cleared as a first beat is taken, `CLEAR_STATS`
meeting a block end, `hresetn` alone against the handshakes it clears,
and `s_axis_tready` and `m_seq_valid` under `rst_n`), each commit with the
failing test that calls for it, and lays the top out again on the same
lane. Its figures, in the targets table below, come from one clean clone
with an empty build folder, on 8 threads, brought forward between runs
before the first stage that each commit changes (`runs/release-1.2.rst`,
section 1): `make signoff SIGNOFF_FLAGS=--record` built both levels and
ran the lane's sign-off run (`release-lane-build-9`, `lane-signoff-23`);
the top's stages ran again from a new last stage on
(`release-top-build-21`), then its sign-off run (`top-signoff-25`) and
the project's checks (`release-checks-9`), and `make handoff` wrote the
hand-off views (`handoff-1.2`). The lane partition (`hyx_lane`) is signed
off: `lane-signoff-23` ends SIGNOFF PASS. The top (`hyx_top`), and so the
design, is **not signed off**: `top-signoff-25` ends SIGNOFF OPEN, with
27 checks passed and one item open, the IR check, whose reason starts
with 'tool:' (the check loads each lane on one row through its centre;
`make ir-top` stands in and passes). Flat timing across both levels, the
figures, the scan shift, the four-state run, the idle ratio, `make
ir-top` and the hold classes pass on that build. `runs/signoff.csv`
holds the build's recorded figures. The laid-out top needed a last
stage (`flow/hyx_top/last.tcl`): on this build the earlier stages left
setup -3.56 ps into a lane scan input, two register clock pins over the
60 ps clock slew limit, and, in flat timing, hold -6.16 ps on the lanes'
sequence outputs into the stitch (`runs/release-1.2.rst`, section 3). The
commits after `6a99598` change run records, docs and a comment in
`flow/top.mk`, and move `check_tree_spacing` from the two top stages that
defined it into `flow/hyx_top/tree_spacing.tcl`, with comments of
`flow/hyx_top/last.tcl`; on the release 1.2 build those stages, run again
with the change, wrote byte-identical databases and figures
(`refactor-check-1`).

**Release 1.1 is at commit `e406ca5`** (`runs/release-1.1.rst`:
`lane-signoff-22` SIGNOFF PASS, `top-signoff-22` SIGNOFF OPEN on the same
IR tool item) and **release 1.0 at commit `56e3de8`**
(`runs/release-1.0.rst`: `lane-signoff-9` SIGNOFF PASS, `top-signoff-12`
SIGNOFF OPEN on the same item). Each commit holds the flow that built it;
their figures are in the comparison table below and in their records.

## Targets and results

The targets are the specification's. Each result names the run that made
it, on the release 1.2 build. `make figures` is `scripts/figures.tcl` on
each level's final database (`runs/reports/release-1.2/figures.txt`).
`runs/runs.csv` gives the commit of each run; CI ran on the commit that
carries this README.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane +18.0 ps; top +20.3 ps | lane-signoff-23, top-signoff-25 |
| Hold, SS and FF with OCV | no negative slack | lane +5.56 ps; top +4.75 ps (FF) | lane-signoff-23, top-signoff-25 |
| Flat timing across both levels | closes | passes: setup +7.66 ps at SS (func, a scan input into a lane) and +719.59 ps (shift); hold +7.61 ps at SS and +4.75 ps at FF (func and shift) | release-checks-9 (`make flat-timing` on lane-signoff-23 and top-signoff-25) |
| Worst block | 9,000 cycles | 7,681 cycles (all-minimum-match block; blocks of 8-, 15-, 16-byte and long matches 5,860 to 6,227) | bench `workload`, COMPARE_BYTES 8 |
| Sequence latency, lane port to `m_seq_data` | 12 cycles | assertion holds in every bench run | bench, all runs |
| Lane size | about 22,000 cells | 22,675 standard cells synthesized | lane-signoff-23 (`synth_cells`) |
| Top size, own logic | about 14,000 cells | 21,374 standard cells synthesized | top-signoff-25 (`synth_cells`) |
| SLVT share | at most 32% of cells | lane 10.07%; top 8.68% | release-checks-9 (`make figures` on both final databases) |
| Scan chains | at most 500 flops | lane 269 a chain at most (16 chains); top 433 (14 own chains); scan shift passes at both levels | release-checks-9 (`make scan-shift` on both final databases) |
| Lane utilization | 52% to 56% (outline set at RTL freeze) | 52.39% routed | release-checks-9 (`make figures`) |
| Plain channels | at most 12 um | margins 9.94 to 10.80 um; the horizontal arm (11.88 um) holds rows | release-checks-9 (`make figures`) |
| Insertion delay | at most 595 ps | lane alone 296.3 to 356.4 ps; top registers 468.56 to 552.95 ps; latest flop of both levels 552.95 ps | release-checks-9 (`make figures` on both final databases) |
| Leaf spread within a level | 85 ps | lane 60.1 ps; top 84.39 ps (aims of about 45 and 50 ps missed; the top's 0.61 ps under the limit) | release-checks-9 (`make figures` on both final databases) |
| Tap arrival spread | within 15 ps | 0.41 ps | release-checks-9 (`make figures`) |
| Skew across both levels | within 100 ps | 86.46 ps | release-checks-9 (`make figures`) |
| Port skew at the top's edge | within 50 ps | 28.4 ps (FF; 29.8 ps at SS; lane 20.1 ps) | top-signoff-25, lane-signoff-23 |
| Clock slew at TT, top | 60 ps | 58.96 ps | top-signoff-25 |
| Hold buffers | under 10% of cell area | lane 2.53%; top 3.28% (delay-cell and last stages' cells counted) | release-checks-9 (`make figures` on both final databases) |
| Idle standard-cell power | at most 15% of full load | 4.24% (standard cells 1.190 mW idle against 28.054 mW under the workload; the top's own 0.523 against 6.093 mW) | release-checks-9 (`make idle-ratio` on the idle runs and lane-signoff-23, top-signoff-25) |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.43% (VDD), 0.32% (VSS); top 4.73% and 5.29% in the sign-off check, which loads each lane on one row (tool item), 0.75% and 0.71% by `make ir-top` with the lanes' load spread | lane-signoff-23, top-signoff-25, release-checks-9 (`make ir-top`) |
| DRC and LVS | no error beyond a stock block's | lane DRC (40 sampled windows of 196) and LVS pass; top DRC (224 sampled windows of 1,116), LVS and routing pass | lane-signoff-23, top-signoff-25 |
| `signoff` lock, design, bench | pass | pass at both levels (the bench's twelve runs) | CI, lane-signoff-23, top-signoff-25 |
| `signoff` mutants | 85% of 30, 70% of 20 | lane 26 of 30 and 17 of 20, top 30 of 30 and 18 of 20 | func-lane-1, func-top-1, CI |
| `signoff` coverage | 90% lines and branches | lane 98.9% and 98.8%, whole design 99.4% and 98.6% | func-lane-1, func-top-1, CI |
| SIGNOFF PASS, both levels | pass | lane SIGNOFF PASS (27 checks, lock not applicable in the clean clone); top SIGNOFF OPEN (27 checks pass; open: ir, a 'tool:' item) | lane-signoff-23, top-signoff-25 |

## Release 1.2 against release 1.1

Each 1.2 figure comes from the release 1.2 build; each 1.1 figure from
release 1.1's (`runs/release-1.1.rst`). `runs/release-1.2.rst`, section 5,
has the full table.

| Figure | Limit or aim | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Setup at SS, lane / top (sign-off) | no negative slack | +18.0 / +13.7 ps | +18.0 / +20.3 ps |
| Hold at FF, lane / top (sign-off) | no negative slack | +5.56 / +5.47 ps | +5.56 / +4.75 ps |
| Flat timing, func at SS, setup / hold | closes | +5.90 / +5.72 ps | +7.66 / +7.61 ps |
| Flat timing, hold at FF, func / shift | closes | +4.15 / +4.15 ps | +4.75 / +4.75 ps |
| Top registers at SS (`make figures`) | aim 580 ps | 521.84 to 579.73 ps | 468.56 to 552.95 ps |
| Leaf spread, lane / top | 85 ps, aims 45 and 50 ps | 60.1 / 57.9 ps | 60.1 / 84.39 ps |
| Skew across both levels | 100 ps | 71.88 ps | 86.46 ps |
| Port skew, top (FF) | 50 ps | 32.0 ps | 28.4 ps |
| Hold buffers, lane / top | under 10%, aim 5% | 2.53% / 3.48% | 2.53% / 3.28% |
| Idle ratio | 15% | 4.25% | 4.24% |
| IR drop, top by `make ir-top`, VDD / VSS | 2% | 0.75% / 0.79% | 0.75% / 0.71% |
| Sign-off verdicts, lane / top | pass | PASS / OPEN (ir, tool item) | PASS / OPEN (ir, tool item) |

## What is closed and what is open

Closed: the specification, interface reference, physical plan, timing budgets
and review table (`doc/`), the reference model and its cases, the full-size
RTL of both levels, frozen at commit `ad9c3a4` and changed since in its
compare width (8 bytes, design review change C1) and, after release 1.1, in
five places of the top's own logic (short blocks, `CTRL.ENABLE` cleared as a
first beat is taken, `CLEAR_STATS` meeting a block end, the host reset's
order against the handshakes it clears, and `s_axis_tready` and
`m_seq_valid` under `rst_n`; commits `7aff0d5` to `6fd5696`, each with its
failing test), the testbench (twelve runs, all passing, the workload with
four blocks of directed match lengths, and the `races` run for those five
cases; `make host-split` holds a synchronizer stage for the host-reset case,
which the sign-off bench may not),
constraints for both levels and modes, and CI with coverage. The lane is
built by `make` to GDS at a fixed outline, with its LEF and its SS, TT and
FF views, and is signed off (`lane-signoff-23`). The top is built by `make`
on those views to GDS with its H-tree, register tree, two ECO rounds, the
delay-cell stage, a stage that makes clock leaves over 580 ps SLVT, a
last delay-cell stage that routes only the nets that it touches, an
ECO stage for the paths into the lanes' scan inputs
(`flow/hyx_top/lane_inputs.tcl`), which routes its nets with thin
obstructions beside the H-tree's M6 and M7 wires and checks the room
beside them (`flow/hyx_top/tree_spacing.tcl`, `make top-tree-spacing`),
and a last stage (`flow/hyx_top/last.tcl`, `make top-last`) that mends
register clock pins over the clock slew limit, the paths into the lanes'
scan inputs as flat timing reads them and hold on the top's endpoints of
paths out of the lanes, by cell swaps, buffers taken out, repeaters and
delay cells, with the same routing and room check. Both levels run shared stage scripts (`flow/lib`), among
them a balance of the register groups after the tree builder and the
delay-cell stage (`flow/lib/hold.tcl`). Every stage after placement sources
`flow/lib/stage.tcl`, which loads the level's settings and one file for
each kind of procedure that both levels use: `flow/lib/tree.tcl` (buffer
bypass, drivers, SRAM clock pins, register groups, pads and their choice),
`flow/lib/routed.tcl` (extraction, the routed database's constraints, ECO
figures, legalization of changed cells, signal-wire removal) and
`flow/lib/figures.tcl` (slack, arrivals, hold-buffer share). The project's figures (tap spread,
insertion, skew across both levels, leaf spreads, hold-buffer and SLVT
shares, utilization, channels), the scan shift and the four-state run pass
on the final databases. `make handoff` collects the hand-off views, and
`make top-picture` and `make lane-picture` draw the floorplans.

Open, with the items in `signoff/pending`:

* The sign-off's IR check loads each lane on one row through its centre.
  This is a tool item, and `make ir-top` stands in. Run again with
  `signoff` 1.6d on release 1.0's databases built again from a clean clone
  (`top-signoff-14`, beside the lane's own run `lane-signoff-13`), it reads
  4.73% and 5.29% as at release; without the lane's run it leaves the
  lanes' power out and passes (`ir-retry-1`, `top-signoff-13`), which is
  no pass of the design (`runs/release-1.1.rst`, section 10). On release
  1.1 (`top-signoff-22`) and release 1.2 (`top-signoff-25`) it reads
  4.7316% and 5.2944%; `make ir-top` reads 0.75% / 0.79% and 0.75% /
  0.71%.
* The H-tree's wire rule `htree_3w2s` spaces its 96 nm M6 and M7 wires at
  64 nm, under the 72 nm that the tech's spacing table asks beside a wire
  that wide. The full routes keep the tracks beside the tree free, and the
  lane-input stage, which routes a few nets alone, now bars them while it
  routes and checks them after (`runs/release-1.1.rst`, section 4.4); the
  rule itself was not changed, since that changes the H-tree stage and
  every top stage after it.
* The leaf spreads miss their aims: release 1.2 lane 60.1 ps and top
  84.39 ps, 0.61 ps under the 85 ps limit (about 45 and 50 ps aimed),
  release 1.1 60.1 and 57.9 ps, release 1.0 53.1 and 62.6 ps. The top's
  rise on release 1.2, and the skew across both levels (86.46 ps of 100,
  71.88 on release 1.1), were read and not worked on. On the lane one flop,
  `u_match/stage_start[26]`, sits alone behind the buffer that the lane
  ECO's clock split put in front of it and sets both that spread and the
  lane's latest register (356.4 ps by `make figures`); the top's ECO puts
  such a buffer in parallel with the leaf's driver, the lane's does not.
* The top's balance reads the slack of the paths between the lanes and
  the ports with `lane_port_slack` (`flow/hyx_top/tree.tcl`), which takes
  the first path group's path and not the worst: its input figure has
  been the `rst_n` max-delay path (about 1,000 ps), not the scan inputs
  into the lanes (`port-slack-probe-1`). The lanes' offset on release 1.1
  comes from the insertion bound and the spread, and the top's setup
  repairs and the lane-input stage close those paths.
* The lanes' views leave out the OCV of the lanes' own paths behind their
  pins and time each input at the lane SDC driver's slew; flat timing is
  the check that sees the paths into the lanes whole, and the lane-input
  stage judges the nets it changes on estimates. That stage also mends
  what earlier stages did: it puts back cells beside the lanes' scan
  inputs that the ECO rounds' setup repair took out, and takes out those
  that the repair stage placed where a later driver stands beside the pin
  anyway. Holding those cells in the ECO rounds and placing them only
  where no driver stands beside the pin would do that at the cause; it
  was not built.
* The lanes' views read hold on the paths out of the lanes 36 ps (FF) to
  67 ps (SS) higher than flat timing on the release 1.2 build. A probe of
  the lane's views (`views-probe-1`) finds most of it: `write_timing_model`
  keeps the lane SDC's output loads (`set_load` 10 fF on the sequence,
  `lane_busy` and scan outputs, 20 fF on the link outputs) inside every
  clock-to-output arc, beneath the load axis of its table, so the top adds
  its own load to 10 or 20 fF. At SS every output's arcs at the table's
  least load lie 21 to 78 ps above those written without the loads; for
  `seq_data[58]` the fall arc is 438.57 ps with the loads and 377.77 ps
  without (FF: 248.72 and 216.53 ps), 61 and 32 ps of the gap. The same
  arcs make the views' setup on those paths pessimistic by as much.
  Views written without the loads read the release 1.2 top's worst hold
  through the lanes' `seq_data` pins at +29.97 ps (SS) and +14.61 ps (FF),
  against flat sequence hold of +21.11 and +9.41 ps (`views-probe-2`), and
  the top's sign-off slack check passes with them at the release's figures
  (`views-signoff-1`). Writing the views from the SDC without its output
  loads, as `flow/lib/views.tcl` already does for the clock port's driving
  cell, is the mend at the cause; it changes the lane's views and with them
  every top stage and sign-off, and was not built. The last stage meets
  flat timing with delay cells placed on the views' figures with margins
  taken from that build (45 ps at FF, 75 ps at SS; `runs/release-1.2.rst`,
  section 3.2, where the cause was still open). The
  lane-input stage and the last stage both work the paths into the lanes'
  scan inputs, the last taking out repeaters and `lane_in` cells that the
  first put in; one stage doing it once would be the mend at the cause.
* Release 1.0's lane files count the `rst_n` bound from the reference
  register's clock arrival; release 1.1's count from the pin.
* `duplicates --repo flow` still lists 9 pairs at `56e3de8` (25 at
  `4ce40a1`): the opening lines of stage scripts (variables, database,
  views, constraints), the two levels' `clock.tcl` settings (the top's is
  handed off with the H-tree script as its settings, so each level keeps
  its own values), and make rules of the same shape. The top's two SDC
  files each hold `top_mean_arrival`; each SDC is handed off whole, so
  neither sources the other. The delay-cell stage's setup step still
  recomputes its floors with a full timing query for each candidate swap.
  The `duplicates` run was not repeated on release 1.1; read by hand, the
  lane-input stage repeats the delay-cell stage's loop that frees the
  wires of the nets it touched and its slew reading
  (`flow/hyx_top/lane_inputs.tcl`, `flow/lib/hold.tcl`), since `flow/lib`
  is an input of the lane's stages; its extraction step is the fourth copy
  of the same block (beside both levels' `eco.tcl` and `hold.tcl`), and
  it sets the ECO rounds' extra uncertainty at the lanes' `clk` pins
  again (`flow/hyx_top/eco.tcl`). A change to any of them is a change to
  stage inputs, which needs a rebuild to show that it keeps behaviour.
* DRC is sampled: 40 of the lane's 196 windows and 224 of the top's 1,116
  in each sign-off run. The release bars (`signoff run --release`) were
  not run on release 1.2.
* The `races` run checks the five mended cases at the ports; the
  host-reset case shows at the ports only with a synchronizer stage held,
  which `make host-split` does on the RTL outside the sign-off bench. The
  snapshot pair of the register file was mended with the command pair, and
  no test shows a split there on release 1.1's RTL.

Run records: `runs/release-1.2.rst` (the release 1.2 build), `runs/release-1.1.rst` (the release 1.1 builds), `runs/release-1.0.rst` (the release 1.0 build), `runs/hyx_lane_clock_tree.rst`, `runs/hyx_lane_signoff.rst`,
`runs/hyx_top_clock_tree.rst` and `runs/hyx_top_route.rst`.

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
| `doc/` | specification, interface reference, timing budgets, physical plan, design review, integration notes |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`), report excerpts (`runs/reports/`) and floorplan pictures |

## Building and testing

The project needs the installed ASAP7 platform and OpenROAD flow scripts
(`FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the
`signoff` command. `build/` is not in git: make creates it, and a working
copy may link it to a cache folder by hand. Where the
`signoff` command cannot judge an item as the design stands, the item is
open in `signoff/pending` with a reason that starts with `tool:`, and a
check of the project's own stands in. The only such item is the top's IR
drop (`make ir-top`).

    make ci          # the test command: lock, design, bench, mutants and coverage at both levels,
                     # the lane through global placement, early checks, floorplan check,
                     # the four-state run and make host-split
    make host-split  # hresetn alone with one core-side synchronizer stage held for a clk edge
    make lane-place  # synthesis, floorplan and placement of the lane
    make top-place   # the same for the top, on the routed lane's views
    make lane-final  # the lane to GDS through its ECO stage
    make top-final   # the top to GDS on the routed lane's views
    make signoff     # both levels to GDS, both sign-off runs and the
                     # project's own checks (flat timing, idle ratio,
                     # scan shift, four-state run, figures, IR drop with
                     # the lanes' load spread); the lane's sign-off run
                     # goes beside the top's build on LANE_SIGNOFF_JOBS=4
                     # cores, the top's after it on TOP_SIGNOFF_JOBS (THREADS),
                     # and SIGNOFF_FLAGS=--record records both runs
    make handoff     # the hand-off views and their manifest into build/handoff
    make top-figures # extracted clock arrivals and slack of the final top at SS and FF
    make top-picture lane-picture   # floorplan pictures into runs/

The test command for CI is `make ci`.

## Hand-off

`make handoff` copies the views that chip integration takes into
`build/handoff/` from the routed databases and sign-off runs as they stand,
and writes `build/handoff/manifest.txt` with each file's size, SHA-256,
source and database. It starts no flow stage, and fails, naming the view,
when a view is missing, older than its database or not the file that its
sign-off run read. On the release 1.2 build (`lane-signoff-23`, `top-signoff-25`) it writes all 24 views and notes that the top is not signed off, since `top-signoff-25` ends SIGNOFF OPEN on the IR tool item (`handoff-1.2`; releases 1.1 and 1.0 wrote the same 24 views from their builds, `handoff-1.1-2` and from `lane-signoff-9` and `top-signoff-12`).
`doc/integration.rst` gives the outline, pins, budgets, clock, resets, power,
scan and open items for the engineer who places the engine.

| View | Files in `build/handoff/` |
|---|---|
| GDS | `hyx_top/hyx_top.gds` (four lanes merged), `hyx_lane/hyx_lane.gds` |
| Lane abstract and timing | `hyx_lane/hyx_lane.lef`, `hyx_lane/hyx_lane_{SS,TT,FF}.lib` |
| Netlists | `LEVEL/LEVEL.v` and `LEVEL.pg.v`, as sign-off read them |
| Parasitics | `LEVEL/LEVEL_{SS,TT,FF}.spef`, from each level's sign-off run |
| Constraints | `LEVEL/LEVEL_{func,shift}.sdc`, the lane's port budgets among them |
| H-tree script | `hyx_top/htree.tcl` and its settings, `hyx_top/clock.tcl` |
