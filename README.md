# Hyrax-ZSP

Hyrax-ZSP is a four-lane, segment-parallel Zstandard sequence producer in
ASAP7 at 1.0 GHz. It takes a 16 KiB block on a 128-bit AXI4-Stream input with
the block's repeat-offset history as sideband, parses four 4 KiB segments side
by side in four copies of a hardened lane partition (`hyx_lane`), replays the
true history across the lanes in the top (`hyx_top`), and sends Zstandard
sequences to the entropy coder on a 64-bit valid/ready link. Registers are
reached over AHB-Lite on a 250 MHz fabric clock.

![Floorplan of the top (top-trial-1): four lanes around the central cross, SRAMs, the top's cells and the H-tree](runs/hyx_top_layout.png)

The design is **not signed off**. The lane partition was rebuilt from
synthesis at `COMPARE_BYTES` = 8 with its register tree balanced by group
(`lane-place-2` to `lane-eco-2`). Its whole sign-off run `lane-signoff-6`
ends SIGNOFF FAIL on two items that its ECO stage's reroute left: output
hold -4.1 ps at FF on 28 sequence outputs, and slew on 5 pins. Both now
stand in `signoff/pending`, but the rows were written while the run went
on, so no run has read them yet. The top has not yet been built on the rebuilt lane. Its
last routed database and whole sign-off run (`top-eco-7`, `top-signoff-6`,
SIGNOFF OPEN) rest on the lane at 16 bytes a compare and no longer stand
for the design. The top's flow with its new tree stage was run once as a
trial (`top-trial-1`) on the rebuilt lane's views from before its ECO stage.
Every figure below names the run that made it, and `runs/runs.csv` gives the
commit of each run: the lane's figures come from the flow at `9db0b77` (the
lane's stage inputs are unchanged since), the trial's from the working tree
between `9db0b77` and `4888689`, and CI from the commit that carries this
README.

## Targets and results

The targets are the specification's. Each result names the run that made it.
Rows marked *previous build* are of the lane at 16 bytes a compare and the
top built on it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | lane +20.3 ps; top trial +4.9 ps after its ECO rounds | lane-signoff-6, top-trial-1 |
| Hold, SS and FF with OCV | no negative slack | lane -4.1 ps at FF on 28 output ports (open); top trial +3.5 ps at FF | lane-signoff-6, top-trial-1 |
| Flat timing across both levels | closes | not run on the rebuilt lane (needs the top's build) | - |
| Worst block | 9,000 cycles | 7,681 cycles (all-minimum-match block; blocks of 8-, 15-, 16-byte and long matches 5,860 to 6,227) | bench `workload`, COMPARE_BYTES 8 |
| Sequence latency, lane port to `m_seq_data` | 12 cycles | assertion holds in every bench run | bench, all runs |
| Lane size | about 22,000 cells | 22,675 standard cells synthesized (22,681 with macros) | lane-synth-2 |
| Top size, own logic | about 14,000 cells | 21,329 standard cells (stitch 7,347, rescan 6,008) | top-synth-2 |
| SLVT share | at most 32% of cells | lane 9.16%; top trial 8.54% | `make figures` on lane-eco-2, top-trial-1 |
| Scan chains | at most 500 flops | lane 269 a chain at most (16 chains); top 433 | lane-place-2, top-eco-7 (previous build) |
| Lane utilization | 52% to 56% (outline set at RTL freeze) | 52.6% expected at floorplan, 53.72% routed | lane-place-2, `make figures` on lane-eco-2 |
| Plain channels | at most 12 um | margins 9.94 to 10.80 um; the horizontal arm (11.88 um) holds rows | top-trial-1 |
| Insertion delay | at most 595 ps | lane alone 296.9 to 349.7 ps; top trial up to 625.4 ps (over) | `make figures` on lane-eco-2, top-trial-1 |
| Leaf spread within a level | 85 ps | lane 52.8 ps (72.7 ps before the rebuild); top trial 85.3 ps | `make figures` on lane-eco-2, top-trial-1 |
| Tap arrival spread | within 15 ps | top trial 0.85 ps | top-trial-1 |
| Skew across both levels | within 100 ps | top trial 85.3 ps; not measured on a top built on the final lane | top-trial-1 |
| Hold buffers | under 10% of cell area | lane 9.01%; top trial 8.89% (counted under module paths too) | lane-eco-2, top-trial-1 |
| Idle standard-cell power | at most 15% of full load | not measured on the rebuilt lane (lane workload power 56.0 mW) | lane-signoff-6 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.40%; top not measured on the rebuilt lane | lane-signoff-6 |
| DRC and LVS | no error beyond a stock block's | lane DRC and LVS pass | lane-signoff-6 |
| `signoff` lock, design, bench | pass | pass at both levels | CI |
| `signoff` mutants | 85% of 30, 70% of 20 | lane 26 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | function checks at COMPARE_BYTES 8, CI |
| `signoff` coverage | 90% lines and branches | lane 98.9% and 98.8%, whole design 99.3% and 98.4% | function checks at COMPARE_BYTES 8, CI |
| SIGNOFF PASS, both levels | pass | lane SIGNOFF FAIL (slack, electrical; 26 checks pass); top not run on the rebuilt lane | lane-signoff-6 |

## What is closed and what is open

Closed: the specification, interface reference, physical plan, timing budgets
and review table (`doc/`), the reference model and its cases, the full-size
RTL of both levels, frozen at commit `ad9c3a4` and changed since only in its
compare width (8 bytes, design review change C1), the testbench (eleven runs,
all passing, the workload with four blocks of directed match lengths),
constraints for both levels and modes, and CI with coverage. The lane is
built by `make` to GDS at a fixed outline, with its LEF and its SS, TT and
FF views. Both levels run shared stage scripts (`flow/lib`), among them a
balance of the register groups after the tree builder that took the lane's
extracted leaf spread from 72.7 to 52.8 ps (`runs/hyx_lane_clock_tree.rst`,
section 6). `make handoff` collects the hand-off views, and
`make top-picture` and `make lane-picture` draw the floorplans.

Open, with the items in `signoff/pending`:

* The top is not built on the rebuilt lane. Its tree stage, ECO rounds and
  the new delay-cell stage (`flow/lib/hold.tcl`) ran as a trial only
  (`runs/hyx_top_clock_tree.rst`, section 3), where the top's registers
  reached 625.4 ps against the 595 ps insertion limit and spread over
  85.3 ps.
* The lanes' scan outputs limit the offset between the two levels' means:
  the lane's own part of the path is 566 ps from its pin, 140 ps of it wire
  from each chain's last flop, and the top's feed-through 220 ps, under a
  `scan_out` budget that leaves the feed-through no part of the period. The
  fix (chain ends at their pins, a 700 ps budget) needs a lane build.
* The lane misses output hold by 4.1 ps at FF on 28 of its sequence
  outputs and the slew limit on 5 pins (0.356 ns against 0.32 ns), both left
  by its ECO stage's reroute. The delay-cell stage that fixes the hold
  misses stopped twice on one pin without an access point (DRT-1231), so it
  does not run in the lane's flow (`runs/hyx_lane_signoff.rst`, section 6).
* The lane's extracted leaf spread, 52.8 ps, misses the aim of about 45 ps,
  and its latest flop is 16.9 ps later than before the rebuild.
* Release 1.0 (`runs/release-1.0.rst`, a clean-build `make signoff` and
  `make handoff`) has not been made.
* The sign-off's IR check loads each lane on one row through its centre.
  This is a tool item, and `make ir-top` stands in (last run on the
  previous build: 0.75% and 0.73%).

Run records: `runs/hyx_lane_clock_tree.rst`, `runs/hyx_lane_signoff.rst`,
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
                     # the lanes' load spread)
    make handoff     # the hand-off views and their manifest into build/handoff
    make top-picture lane-picture   # floorplan pictures into runs/

The test command for CI is `make ci`.

## Hand-off

`make handoff` copies the views that chip integration takes into
`build/handoff/` from the routed databases and sign-off runs as they stand,
and writes `build/handoff/manifest.txt` with each file's size, SHA-256,
source and database. It starts no flow stage, and fails, naming the view,
when a view is missing, older than its database or not the file that its
sign-off run read. It has been run only on a made-up build tree so far.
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
