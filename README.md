# Hyrax-ZSP

Hyrax-ZSP is a four-lane, segment-parallel Zstandard sequence producer in
ASAP7 at 1.0 GHz. It takes a 16 KiB block on a 128-bit AXI4-Stream input with
the block's repeat-offset history as sideband, parses four 4 KiB segments side
by side in four copies of a hardened lane partition (`hyx_lane`), replays the
true history across the lanes in the top (`hyx_top`), and sends Zstandard
sequences to the entropy coder on a 64-bit valid/ready link. Registers are
reached over AHB-Lite on a 250 MHz fabric clock.

![Floorplan of the top, release 1.1 (final database of release-top-build-17): four lanes around the central cross, SRAMs, the top's cells and the H-tree](runs/hyx_top_layout.png)

**Release 1.1 is the design's release, at commit `e406ca5`.** Its figures,
in the targets table below, come from one build of a clean clone of
`e406ca5` with an empty build folder, on 8 threads: `make signoff
SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=12 LANE_SIGNOFF_JOBS=7` built both
levels from synthesis, ran both sign-off runs and the project's checks,
and `make handoff` wrote the hand-off views (`runs/release-1.1.rst`,
section 1; `release-lane-build-8`, `release-top-build-17`). The lane
partition (`hyx_lane`) is signed off: its run `lane-signoff-22` ends
SIGNOFF PASS. The top (`hyx_top`), and so the design, is **not signed
off**: its run `top-signoff-22` ends SIGNOFF OPEN, with 27 checks passed
and one item open, the IR check, whose reason starts with 'tool:' (the
check loads each lane on one row through its centre; `make ir-top`
stands in and passes). Flat timing across both levels, the figures, the
scan shift, the four-state run, the idle ratio, `make ir-top` and the
hold classes pass on that build (`release-checks-8`), and `make handoff`
writes all 24 views (`handoff-1.1-2`). `runs/signoff.csv` holds that
build's recorded figures. Release 1.1 takes hold-buffer area and
insertion margin back at their causes: hold buffers are 2.53% of the
lane's cell area and 3.48% of the top's (9.13% and 9.00% on release 1.0,
aim 5%), the latest flop of both levels arrives at 579.73 ps at SS
(593.8 ps on release 1.0, aim 580 ps), and the top's hold at FF is
+5.47 ps (+1.10 ps on release 1.0). The figures of the commits after
`e406ca5` are the same: they change run records and docs only. Two
earlier release 1.1 builds failed: the first three of the project's
checks, the second the top's routing check, on four M6 spacings beside
the H-tree, until the fix of `e406ca5`, which its last `make signoff`
passed with the same databases as the release build
(`runs/release-1.1.rst`, sections 1.1, 4.1 and 4.4).

**Release 1.0 is at commit `56e3de8`** (`runs/release-1.0.rst`: `make
lane-final lane-views` at `e54a809`, then `make signoff` and `make
handoff` at `56e3de8`, from a clean clone; `lane-signoff-9` SIGNOFF PASS,
`top-signoff-12` SIGNOFF OPEN on the same IR tool item). Its commit holds
the flow that built it, and its databases were built again from a clean
clone of `6573dee` (the release commit with one comment moved) with the
same recorded figures (`release-1.0-rebuild`, `lane-signoff-13`,
`top-signoff-14`); its
figures are in the comparison table below.

## Targets and results

The targets are the specification's. Each result names the run that made
it, on the release 1.1 build. `make figures` is `scripts/figures.tcl` on
each level's final database (`runs/reports/release-1.1/figures.txt`).
`runs/runs.csv` gives the commit of each run; CI ran on the commit that
carries this README.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane +18.0 ps; top +13.7 ps | lane-signoff-22, top-signoff-22 |
| Hold, SS and FF with OCV | no negative slack | lane +5.56 ps; top +5.47 ps (FF) | lane-signoff-22, top-signoff-22 |
| Flat timing across both levels | closes | passes: setup +5.90 ps at SS (func, a scan input into a lane) and +714.73 ps (shift); hold +5.72 ps at SS and +4.15 ps at FF (func and shift) | release-checks-8 (`make flat-timing` on lane-signoff-22 and top-signoff-22) |
| Worst block | 9,000 cycles | 7,681 cycles (all-minimum-match block; blocks of 8-, 15-, 16-byte and long matches 5,860 to 6,227) | bench `workload`, COMPARE_BYTES 8 |
| Sequence latency, lane port to `m_seq_data` | 12 cycles | assertion holds in every bench run | bench, all runs |
| Lane size | about 22,000 cells | 22,675 standard cells synthesized | lane-signoff-22 (`synth_cells`) |
| Top size, own logic | about 14,000 cells | 21,329 standard cells synthesized (stitch 7,347, rescan 6,008 at top-synth-2) | top-signoff-22 (`synth_cells`), top-synth-2 |
| SLVT share | at most 32% of cells | lane 10.07%; top 9.18% | release-checks-8 (`make figures` on both final databases) |
| Scan chains | at most 500 flops | lane 269 a chain at most (16 chains); top 433 (14 own chains); scan shift passes at both levels | release-checks-8 (`make scan-shift` on both final databases) |
| Lane utilization | 52% to 56% (outline set at RTL freeze) | 52.39% routed (52.81% in the sign-off run) | release-checks-8 (`make figures`), lane-signoff-22 |
| Plain channels | at most 12 um | margins 9.94 to 10.80 um; the horizontal arm (11.88 um) holds rows | release-checks-8 (`make figures`) |
| Insertion delay | at most 595 ps | lane alone 296.3 to 356.4 ps; top registers 521.84 to 579.73 ps; latest flop of both levels 579.73 ps | release-checks-8 (`make figures` on both final databases) |
| Leaf spread within a level | 85 ps | lane 60.1 ps; top 57.9 ps (aims of about 45 and 50 ps missed) | release-checks-8 (`make figures` on both final databases) |
| Tap arrival spread | within 15 ps | 0.33 ps | release-checks-8 (`make figures`) |
| Skew across both levels | within 100 ps | 71.88 ps | release-checks-8 (`make figures`) |
| Port skew at the top's edge | within 50 ps | 32.0 ps (FF; lane 20.1 ps) | top-signoff-22, lane-signoff-22 |
| Hold buffers | under 10% of cell area | lane 2.53%; top 3.48% (delay-cell stages' cells counted) | release-checks-8 (`make figures` on both final databases) |
| Idle standard-cell power | at most 15% of full load | 4.25% (standard cells 1.198 mW idle against 28.177 mW under the workload; the top's own 0.531 against 6.216 mW) | release-checks-8 (`make idle-ratio` on the idle runs and lane-signoff-22, top-signoff-22) |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.43% (VDD), 0.32% (VSS); top 4.73% and 5.29% in the sign-off check, which loads each lane on one row (tool item), 0.75% and 0.79% by `make ir-top` with the lanes' load spread | lane-signoff-22, top-signoff-22, release-checks-8 (`make ir-top`) |
| DRC and LVS | no error beyond a stock block's | lane DRC (40 sampled windows of 196) and LVS pass; top DRC (224 sampled windows of 1,116), LVS and routing pass | lane-signoff-22, top-signoff-22 |
| `signoff` lock, design, bench | pass | pass at both levels | CI, lane-signoff-22, top-signoff-22 |
| `signoff` mutants | 85% of 30, 70% of 20 | lane 26 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | lane-signoff-22, top-signoff-22, CI |
| `signoff` coverage | 90% lines and branches | lane 98.9% and 98.8%, whole design 99.3% and 98.4% | lane-signoff-22, top-signoff-22, CI |
| SIGNOFF PASS, both levels | pass | lane SIGNOFF PASS (27 checks, lock not applicable in the clean clone); top SIGNOFF OPEN (27 checks pass; open: ir, a 'tool:' item) | lane-signoff-22, top-signoff-22 |

## Release 1.1 against release 1.0

Each 1.1 figure comes from the release 1.1 build (`lane-signoff-22`,
`top-signoff-22` and the project's checks in the same `make signoff`,
`release-checks-8`; excerpts in `runs/reports/release-1.1/`); each 1.0
figure from release 1.0 or, where its records hold none, from its
databases built again from a clean clone of `6573dee`
(`release-1.0-rebuild`). `runs/release-1.1.rst`, section 6, has the full
tables.

| Figure | Limit or aim | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Hold buffers, lane | under 10%, aim 5% | 3,389, 9.13% | 904, 2.53% |
| Hold buffers, top | under 10%, aim 5% | 3,736, 9.00% | 1,477, 3.48% |
| Setup at SS, lane / top (sign-off) | no negative slack | +20.4 / +7.2 ps | +18.0 / +13.7 ps |
| Hold at FF, lane / top (sign-off) | no negative slack | +5.95 / +1.10 ps | +5.56 / +5.47 ps |
| Flat timing, func at SS, setup / hold | closes | +7.20 / +10.17 ps | +5.90 / +5.72 ps |
| Flat timing, hold at FF, func / shift | closes | +1.10 / +1.12 ps | +4.15 / +4.15 ps |
| Top registers at SS (`make figures`) | aim 580 ps | 531.3 to 593.8 ps | 521.84 to 579.73 ps |
| Latest flop of both levels (`make figures`) | 595 ps, aim 580 ps | 593.8 ps | 579.73 ps |
| Leaf spread, lane / top | 85 ps, aims 45 and 50 ps | 53.1 / 62.6 ps | 60.1 / 57.9 ps |
| Tap spread | 15 ps | 0.46 ps | 0.33 ps |
| Skew across both levels | 100 ps | 71.8 ps | 71.88 ps |
| Port skew, top (sign-off) | 50 ps | 30.2 ps | 32.0 ps |
| Standard-cell area, lane / top | \- | 3,757.4 / 4,233.1 um2 | 3,506.7 / 4,006.5 um2 |
| Utilization, lane (`make figures`) | 52% to 56% | 53.75% | 52.39% |
| Scan chains, longest (lane / top) | 500 flops | 269 / 433 | 269 / 433 |
| Scan shift, lane / top | passes | passes / passes | passes / passes |
| Idle ratio | 15% | 4.28% | 4.25% |
| IR drop, top by `make ir-top`, VDD / VSS | 2% | 0.75% / 0.70% | 0.75% / 0.79% |
| Sign-off verdicts, lane / top | pass | PASS / OPEN (ir, tool item) | PASS / OPEN (ir, tool item) |

## What is closed and what is open

Closed: the specification, interface reference, physical plan, timing budgets
and review table (`doc/`), the reference model and its cases, the full-size
RTL of both levels, frozen at commit `ad9c3a4` and changed since only in its
compare width (8 bytes, design review change C1), the testbench (eleven runs,
all passing, the workload with four blocks of directed match lengths),
constraints for both levels and modes, and CI with coverage. The lane is
built by `make` to GDS at a fixed outline, with its LEF and its SS, TT and
FF views, and is signed off (`lane-signoff-22`). The top is built by `make`
on those views to GDS with its H-tree, register tree, two ECO rounds, the
delay-cell stage, a stage that makes clock leaves over 580 ps SLVT, a
last delay-cell stage that routes only the nets that it touches, and a
last ECO stage for the paths into the lanes' scan inputs
(`flow/hyx_top/lane_inputs.tcl`), which routes its nets with thin
obstructions beside the H-tree's M6 and M7 wires and checks the room
beside them (`flow/hyx_top/tree_spacing.tcl`, `make top-tree-spacing`). Both levels run shared stage scripts (`flow/lib`), among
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
  1.1 (`top-signoff-22`) it reads 4.7316% and 5.2944%; `make ir-top`
  reads 0.75% / 0.79%.
* The H-tree's wire rule `htree_3w2s` spaces its 96 nm M6 and M7 wires at
  64 nm, under the 72 nm that the tech's spacing table asks beside a wire
  that wide. The full routes keep the tracks beside the tree free, and the
  lane-input stage, which routes a few nets alone, now bars them while it
  routes and checks them after (`runs/release-1.1.rst`, section 4.4); the
  rule itself was not changed, since that changes the H-tree stage and
  every top stage after it.
* The leaf spreads miss their aims: release 1.1 lane 60.1 ps and top
  57.9 ps (about 45 and 50 ps aimed), release 1.0 53.1 and 62.6 ps, all
  within the 85 ps limit. On the lane one flop,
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
  in each sign-off run.

Run records: `runs/release-1.1.rst` (the release 1.1 builds), `runs/release-1.0.rst` (the release 1.0 build), `runs/hyx_lane_clock_tree.rst`, `runs/hyx_lane_signoff.rst`,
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
                     # the lane through global placement, early checks, floorplan check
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
sign-off run read. On the release 1.1 build (`lane-signoff-22`, `top-signoff-22`) it writes all 24 views and notes that the top is not signed off, since `top-signoff-22` ends SIGNOFF OPEN on the IR tool item (`handoff-1.1-2`; release 1.0's build wrote the same 24 views from `lane-signoff-9` and `top-signoff-12`).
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
