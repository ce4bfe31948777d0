# Angora-AUT

Angora-AUT is the hoisted-rotation automorphism cluster of an FHE accelerator. It contains eight
identical rotation tiles, and each tile handles one limb of a ciphertext in RNS form (4,096 rows of
16 residues of 28 bits). A tile reads each row once and rotates it by several rotation indices at
once, with one funnel-shift network per index. The top registers the eight input links, inserts
configuration packets into the stream of each tile, places the tiles in one row and carries the
grid from the bumps down to the tiles. Both levels are built in ASAP7 at a 943 ps core clock
(SS, 0.63 V, 100 C).

The repository builds two products from the same RTL. The three-network cluster (`angora_tile`,
`angora_aut`, `make signoff`), first released as release 1.0, has three networks per tile. The
four-network derivative (`angora_tile4`, `angora_aut4`, `make signoff4`) rotates every row by four
indices at once, so that a limb's four rotations take one pass instead of two.

![Routed tile](runs/pictures/angora_tile_layout_A13.png)

The routed three-network tile (run A13, drawn by `make pictures`; T8 rebuilt the same layout)
measures 113.3 x 48.6 um. The input pins are on the south
edge and the three output groups on the north edge. The 12 x 12 um keep-out in the southwest
corner is crossed only by M6 straps.

## Status

Release 1.4 signs off both products. It changes only the top's ECO stage, in both products, so
that release 1.3's three misses on the three-network top are mended at their cause: the ECO splits
signal nets whose loads read more than 288 ps of slew at SS on the extracted wires, moves a clock
buffer to the centre of its sinks where one of them reads more than 57 ps at SS, and keeps hold
delay off every path from a tile's `in_ready` pin. Both tops were rebuilt from their release 1.3
routed databases (runs A16 and A4-13, each built from an empty build folder) from the ECO stage on,
and `make signoff SIGNOFF_FLAGS=--record` ran at commit f501780 (A17, three networks) and
`make signoff4 SIGNOFF_FLAGS=--record` at 2f1a6db (A4-14, four networks), whose inputs for the
derivative equal f501780's. The runs are recorded in
[Release 1.3](runs/scan_enable_runs.rst). Later commits change only documents and run records.

| Level | Release 1.4 |
|---|---|
| `angora_tile` (three networks) | **signed off**: `SIGNOFF PASS angora_tile`, 27 checks, recorded, with A13's figures |
| `angora_aut` (three networks) | **signed off**: `SIGNOFF PASS angora_aut`, 29 checks, recorded (A17) |
| `angora_tile4` (four networks) | **signed off**: `SIGNOFF PASS angora_tile4`, 27 checks, recorded, with T4-8's figures |
| `angora_aut4` (four networks) | **signed off**: `SIGNOFF PASS angora_aut4`, 29 checks, recorded (A4-14) |

Every project check passed on both builds: scan shift through all chains, four-state reset, flat
timing, the tile budgets against the top, clock-pin slew at SS, TT and FF, measurements and the
top's floorplan, as well as the eight IR maps and the hand-off views. `signoff/pending` is empty.
Sign-off's release bars (`signoff run --release`, each level in its own output folder) passed at
all four levels on the same builds, with 28 checks at each tile and 30 at each top.

The margins of release 1.4 are thin and a change to the flow or the design should watch them:

- Setup at the tops: +8.6 ps (A17, `cfg_tiles[5]` to tile 5's pending flag) and +5.5 ps (A4-14,
  `out_ready[18]` into tile 4).
- Hold at FF: +8.2 ps at the three-network top, +3.9 ps at the four-network top, +5.8 ps and
  +2.2 ps in the tiles.
- Tile budgets against the tops: at three networks `in_ready` holds by 2.8 ps beyond the 15 ps
  allowance, set by the route from tile 7 to the steering in the middle; at four networks
  `in_data` holds by 4.4 ps and `out_ready` by 6.6 ps.
- The configuration broadcast into the `cfg_ready` flag of the three-network top has a narrow
  window: the flag's clock arrives 25 ps before the mean at SS and 78 ps after the port reference
  at FF, so the hold delay of the short `cfg_tiles` paths costs setup of the long ones.

Each figure names the run that made it. The runs are recorded in [Runs](runs/index.rst).

| Target | Limit | Three networks (T8 and A17, f501780) | Four networks (T4-9 and A4-14, 2f1a6db) |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | SIGNOFF PASS, 27 checks, recorded |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded | SIGNOFF PASS, 29 checks, recorded |
| Setup, tile, all modes and corners, extracted, 5% OCV | >= 0 | +8.96 ps (func, SS); shift +3,904 ps (`scan_en` to a clock gate) | +14.6 ps (func, SS) |
| Hold, tile, all modes and corners | >= 0 | +5.8 ps (FF) | +2.2 ps (FF) |
| Setup, top, all modes and corners | >= 0 | +8.6 ps (func, SS); shift +2,933 ps (`scan_en` into tile 0) | +5.5 ps (func, SS); shift +2,708 ps (`scan_en` to an input register flop) |
| Hold, top, all modes and corners | >= 0 | +8.2 ps (FF, func and shift) | +3.9 ps (func, FF); shift +4.5 ps |
| Slew, capacitance and fanout | Liberty and SDC limits | pass: worst slew 264.5 ps at SS against 320 ps | pass: worst slew 286.1 ps at SS |
| Clock-pin slew, sign-off's register pins at TT | at most 60 ps | tile 33.9 ps; top 46.3 ps | tile 45.3 ps; top 40.3 ps |
| Clock-pin slew at SS, TT and FF (project check) | at most 60 ps | tile 42.1 / 33.9 / 30.5 ps; top 55.3 / 46.3 / 44.1 ps | tile 54.2 / 45.3 / 42.0 ps; top 51.9 / 41.0 / 40.6 ps |
| Port skew | at most 47.15 ps | tile 16.7 ps; top 38.0 ps | tile 35.6 ps; top 38.1 ps |
| Flat timing across both levels, with `scan_en` from the top's pin in shift | >= 0 | passes: setup +96.7 ps (SS, func), hold +11.2 ps (FF); `scan_en` setup +2,883 ps (SS), hold +41.6 ps (FF) | passes: setup +115.7 ps (SS, func), hold +17.5 ps (FF); `scan_en` setup +2,708 ps (SS), hold +27.8 ps (FF) |
| Tile port budgets against the top (project check) | share and 15 ps allowance within each budget | passes: `in_ready` 582.2 of 600 ps at tile 7, `in_data` 165.4 of 200 ps, `scan_en` 6,430.7 of 7,000 ps in shift; tiles -4.3 to +13.3 ps from the top's mean | passes: `in_ready` 597.0 of 660 ps, `out_ready` 518.4 of 540 ps, `in_data` 180.6 of 200 ps, `rst_n` 120.7 of 155 ps, `scan_en` 6,571.8 of 7,000 ps in shift; tiles -7.7 to +6.9 ps |
| Static IR drop, tile | 0.4% at the workload's power | 0.23% VDD, 0.22% VSS | 0.23% VDD, 0.24% VSS |
| Static IR drop, top | 2.0% at the workload's power | VDD 1.54%, VSS 1.67% | VDD 1.81%, VSS 1.89% |
| IR drop, bump to cell, eight placements | 3% at 1.25 x peak, 1.5% in the tile | worst 1.57% (VDD, placement 7), tile part at most 0.29% | worst 1.35% (VDD, placement 0), tile part at most 0.30% |
| DRC and LVS | clean | clean at both levels (DRC on sign-off's sample of windows) | clean at both levels (DRC on sign-off's sample of windows) |
| Top floorplan: eight tiles, R0, one row, channels of at most 10 um (project check) | as stated | passes: widest channel 7.956 um | passes: widest channel 6.048 um |
| Bump offsets of the eight tiles | eight distinct | 0, 21.248, 42.496, 63.744, 84.992, 6.240, 27.488, 48.736 um (pitch 121.248 um) | 0, 31.328, 62.656, 93.984, 25.312, 56.640, 87.968, 19.296 um (pitch 131.328 um) |
| Tile cells, synthesised | nearest 22,000 over 3 to 5 networks | 21,244 | 26,696 |
| Tile utilization and aspect | 52% at the scan swap, 2.4 | 52.4%, 2.33 (113.292 x 48.6 um) | 52.0%, 2.39 (125.28 x 53.73 um) |
| Outline | three networks: tile 5,450 to 5,560 um2, top at most 68,000 um2; four networks: tile 6,600 to 6,900 um2, top at most 77,000 um2 | 5,506 um2; 67,315 um2 | 6,731 um2; 73,754 um2 |
| Scan chains | at most 500 flops | tile 7 chains of 459; top 8 of at most 460; all 64 chains of the cluster shift | tile 8 of at most 462; top 8 of at most 462; all 72 chains of the cluster shift |
| SLVT share | at most 25% of cells | tile 0.0%, top 0.2% | tile 0.0%, top 0.2% |
| Latency, input pins to output pins | at most 4 cycles | 4 (top), 3 (tile) | 4 (top), 3 (tile) |
| Rows per network per cycle | at least 0.999 | 0.99988 | 0.99988; four rows per cycle per tile |
| Power at the workload | reported | 159.7 mW | 200.4 mW |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels |

The table below gives the bump-to-cell IR drop of the eight tile placements of the three-network
cluster at 1.25 times the workload's power (run A17, `make ir-maps`). The maps and the full table
are in `runs/ir_maps/`, and those of the four-network cluster (A4-14) in `runs/ir_maps4/`. Each
figure is the worst drop at a cell of that tile, given as the part in the tile plus the part in the
top. The limits are 3% in all and 1.5% in the tile.

| Placement | Bump offset | VDD | VSS |
|---|---|---|---|
| 0 | 0.000 um | 1.24% (0.21 + 1.03) | 1.00% (0.27 + 0.73) |
| 1 | 21.248 um | 0.90% (0.21 + 0.69) | 0.95% (0.27 + 0.69) |
| 2 | 42.496 um | 1.02% (0.29 + 0.73) | 0.97% (0.27 + 0.69) |
| 3 | 63.744 um | 1.02% (0.29 + 0.73) | 0.86% (0.23 + 0.63) |
| 4 | 84.992 um | 1.02% (0.29 + 0.74) | 0.94% (0.25 + 0.69) |
| 5 | 6.240 um | 0.94% (0.29 + 0.65) | 0.98% (0.27 + 0.71) |
| 6 | 27.488 um | 0.91% (0.21 + 0.70) | 0.96% (0.27 + 0.68) |
| 7 | 48.736 um | 1.57% (0.22 + 1.35) | 1.19% (0.19 + 1.00) |

These maps draw the current of each tile at the cells of that tile. The sign-off analysis of the
top draws it at the strap pins of the tiles and reads more (1.54% and 1.67% at the workload's
power).

## Releases

| Release | Commit | Product | Runs | State |
|---|---|---|---|---|
| 1.0 | 32c1c90 | three networks | A13 | signed off, with `scan_en` held constant in every mode |
| 1.1 | 83b0e60 | four networks | T4-7, A4-6 | signed off, with `scan_en` held constant in every mode; release 1.0 rebuilt to A13's layouts (R3) |
| 1.2 | 9d9f1b5 | four networks | T4-8, A4-11 | signed off, with `scan_en` held constant in every mode |
| 1.3 | 367a12b | both | T8, A16, T4-9, A4-13 | four networks signed off; the three-network top missed one slew limit and two project checks |
| 1.4 | f501780 | both | T8, A17, T4-9, A4-14 | both products signed off, with `scan_en` timed in the shift mode |

Release 1.4 changes the top's ECO stage of both products:

- A signal net whose loads read more than 288 ps of slew at SS on the extracted wires gets a
  buffer of its driver's size halfway to the slow loads before the net repair runs, because the
  net repair sees no wire on the nets that it makes (A16: 330.2 ps at one `scan_en` pin).
- A clock buffer whose sinks read more than 57 ps of slew at SS moves to the centre of its sinks
  (A16: 60.5 ps at SS on a group of row flops whose buffer stood at the group's first flop).
- The hold repair leaves every net from a tile's `in_ready` pin alone, to the flags and the clock
  gate of the input register and to the `cfg_ready` flag as well as to the ports. A hold buffer
  already there becomes a BUFx2, and the hold mend puts the delay of an endpoint on those nets on
  each failing path's input with the most setup slack (A16: 621.5 of 600 ps at tile 7).

Release 1.3 changed, for both products:

- The shift mode's constraints hold only `test_mode`, so sign-off times `scan_en` from its pin to
  the scan enable of every flop and the test enable of every clock gate, and the capture paths on
  `scan_clk`. The tile's `scan_en` budget is 7,000 ps in the shift mode (the top's 5,000 ps and
  2,000 ps for its buffer tree), and `make check-boundary` judges the top's share of it.
- The top's implementation constraints time `scan_en` against `scan_clk`, so every stage of the
  top's flow sees and repairs its paths.
- `make checks` runs the top's floorplan check, and the top's global placement stops on the same
  flow checks as the tile's. `make checks-bad` shows each new check failing on a damaged input.
- Both tops list the reset's crossing in the shift mode as well, where the synchronizer's first
  flop takes `rst_n` on its data input.
- The three-network top mends the ECO's leftover hold endpoints and takes failing setup paths
  to SLVT in the swap stage (`TOP_HOLD_MEND` and `TOP_SETUP_SWAP`), as the four-network top did
  since release 1.1. Its A14 and A15 builds missed hold at FF by 6.7 ps and setup by 7.1 ps
  without them.
- The documents give the top's minimum reset of three cycles and why, the handshake outputs
  before edge 3 of a reset and after power-up, the throughput at the top's pins, the settling
  window of `scan_en` in shift, and that `test_mode` changes only with both clocks stopped low.

Open items of release 1.4:

- The `scan_en` tree of both tops is built by the global route's net repair alone. The tree
  stage's timing repair sees the net unbuffered (-13.5 ns at three networks, -582.7 ps left at four
  networks, both repaired at global route), and the tree takes 1.6 ns to the farthest tile.
- The stages before the ECO still put a hold buffer on the `in_ready` paths (one in A17 and one
  in A4-14), which the ECO then makes fast. The three-network top's `in_ready` margin (2.8 ps) is set by the route from
  tile 7 to the steering, whose repeaters stand about 130 um apart.
- Release 1.0's settings still place the global route's early-group clock buffers at the group's
  first flop (`TOP_SKEW_BUFFER_PLACE`), which the ECO corrects where the slew calls for it.
- The tile's `scan_in` and `scan_out` budgets of the shift mode (half the test period) do not
  include the top's part of those paths, and `make check-boundary` does not judge them.
- The four-network top's hold buffers on the `in_data` paths into the tiles stay (4,705 in A4-11;
  later counts were not read), as in release 1.2 (trial A4-12 in [Runs](runs/index.rst)).
- Sign-off's release bars (`--release`) were not run on the builds of release 1.3.
- DRC ran on sign-off's seeded sample of windows, not on the whole die, and did not judge the
  markers in rules that the kit's stock blocks break too.

## Tools

The project needs the `signoff` command of the machine, which is the sign-off tool. A level is
signed off only when it gives `SIGNOFF PASS`. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis and OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 for the rest.
The ASAP7 kit comes with the flow's platform.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, for the three-network cluster and then for the derivative: model self-test, sign-off's function checks (lock, design, bench, mutants, coverage) at both levels, the tile through detailed placement with its floorplan and scan check and a run of that check on a damaged copy, the top through synthesis, and the early sign-off run of each level |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level, the project's checks, the IR maps and the hand-off views (`SIGNOFF_FLAGS=--record` records both runs) |
| `make signoff4` | the same for the four-network derivative; `VARIANT=4` on any other target builds the derivative in its own folders |
| `make tile-final` | tile from RTL to the routed database, its ECO stage, GDS, netlist and parasitics |
| `make tile-views` | the tile's LEF abstract and a Liberty view for each corner, each corner in a separate session |
| `make top-final` | top with the tile's views to its routed database, its ECO stages, netlist and parasitics |
| `make top-gds` | the top's GDS with the tile's layout in it |
| `make checks` | the project's checks: scan shift through all chains, four-state reset, flat timing across both levels (with `scan_en` from the top's pin in the shift mode), the tile's port budgets against the top (with `scan_en` in the shift mode), clock-pin slew at SS, TT and FF, SLVT share, utilization, clocks and chain lengths, and the top's floorplan (eight tiles, R0, one row, channels of at most 10 um, eight bump offsets). `make checks-bad` runs each on a bad input, and also the flow checks of the top's global placement |
| `make ir-maps` | the bump-to-cell IR maps of the eight tile placements at 1.25 times the workload's power (`make ir-maps-bad` runs it on a bad input) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, or `build/handoff4/` with `VARIANT=4` (see below) |
| `make pictures` | the pictures of the tile by unit, of the top by group and of both routed layouts, under `build/` (`make record-pictures RUN=name` copies them to `runs/pictures/`) |
| `make record-ir-maps RUN=name` | writes the current IR maps and their table to `runs/ir_maps/` (`runs/ir_maps4/` for the derivative) under the run's name |
| `make cell-kinds` | each level's final cells by kind, with what feeds and what takes each hold buffer |
| `make ir-trial VARIANT=4` | a trial IR analysis of the placed top, with the tiles at their workload's power and the top's cells at a vectorless estimate |
| `make check-floorplan` | floorplan and scan check of the placed tile (`make checks` runs the top's) |

Build outputs go to `build/`, which may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views that chip integration needs of both levels into `build/handoff/`
(`build/handoff4/` for the derivative), from the final databases of the tile and the cluster. It
reads `build/angora_tile/final`, `build/angora_tile/views` and `build/angora_aut/final` (the
folders of `angora_tile4` and `angora_aut4` for the derivative) and rebuilds neither level. You must
therefore build both levels first (`tile-final`, `tile-views`, `top-final`, `top-gds`), or name
another copy with `HANDOFF_TILE_DIR` and `HANDOFF_TOP_DIR`.

Each port budget in the constraints is a plain number that includes the registers' mean clock
arrival at that corner. For this reason there is one constraint file for each mode and corner, and
none of them needs the procedures of the sign-off tool. The target times each constraint file in
OpenSTA on the hand-off netlist and parasitics. It fails unless the worst setup, the worst hold and
the slack through each port are within 0.1 ps of the project's constraints on the final database.
The cluster stream is rebuilt from both streams when its tile cell differs from the tile stream.
`make handoff-bad` shows each of these checks failing on a damaged input.

| File | Contents |
|---|---|
| `angora_tile.gds`, `angora_aut.gds` | streams, with the tile's layout in each of the eight tile cells of the cluster |
| `angora_tile.lef`, `angora_aut.lef` | abstracts, with the tile's 12 x 12 um keep-out free of M1 to M5 |
| `angora_tile_SS.lib` to `angora_aut_FF.lib` | timing views at SS, TT and FF, the cluster's built on the tile view of the same corner |
| `angora_tile.v`, `angora_aut.v` | netlists for timing, without supplies and physical cells |
| `angora_tile_lvs.v`, `angora_aut_lvs.v` | netlists for LVS, with supply connections, taps and fill |
| `angora_tile.spef`, `angora_aut.spef` | parasitics of the final layouts |
| `angora_tile_func_SS.sdc` to `angora_aut_shift_FF.sdc` | constraints of the `func` and `shift` modes at each corner |

## RTL freeze

The RTL was declared frozen in this file at commit 6242d3f. Its modules have not changed since
3100751. Commit c79158d guards the default of `NETWORKS` in `rtl/angora_params.vh`, so that the
derivative's design descriptions can set 4 (finding D3 of the design review). Release 1.0's tile
synthesis gives the same netlist after that change. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, `angora_params.vh` with `NETWORKS` |
| `tb/` | self-checking testbenches of both levels |
| `model/` | Python reference model and its self-test |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's Tcl stages |
| `checks/` | the project's checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table, run records and layout pictures |
