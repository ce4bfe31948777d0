# Angora-AUT

Angora-AUT is the hoisted-rotation automorphism cluster of an FHE accelerator. It contains eight
identical rotation tiles, and each tile handles one limb of a ciphertext in RNS form (4,096 rows of
16 residues of 28 bits). A tile reads each row once and rotates it by several rotation indices at
once, with one funnel-shift network per index. The top registers the eight input links, inserts
configuration packets into the stream of each tile, places the tiles in one row and carries the
grid from the bumps down to the tiles. Both levels are built in ASAP7 at a 943 ps core clock
(SS, 0.63 V, 100 C).

The repository builds two products from the same RTL. Release 1.0 (`angora_tile`, `angora_aut`,
`make signoff`) has three networks per tile. The four-network derivative (`angora_tile4`,
`angora_aut4`, `make signoff4`) rotates every row by four indices at once, so that a limb's four
rotations take one pass instead of two.

![Routed tile](runs/pictures/angora_tile_layout_A13.png)

The routed tile of release 1.0 (run A13, drawn by `make pictures`) measures 113.3 x 48.6 um. The input pins are on the south
edge and the three output groups on the north edge. The 12 x 12 um keep-out in the southwest
corner is crossed only by M6 straps.

## Status

Release 1.0 (three networks) is **signed off**. Run A13 is one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout at commit 32c1c90 with an empty build folder. It built both levels from RTL
to GDS with their ECO stages and gave `SIGNOFF PASS angora_tile` (27 checks) and
`SIGNOFF PASS angora_aut` (29 checks), both recorded in `runs/signoff.csv`. Every check of the
project passed on the same build, and so did the IR maps of the eight placements, the hand-off views
and sign-off's release bars (`--release`, 28 and 30 checks). The derivative's flow changes are
settings whose release 1.0 values keep the scripts' behaviour (see the specification's
*Four-network derivative*). Release 1.0's rebuild at release 1.1's commit is
run R3 (see *Release 1.1*).

The four-network derivative is **signed off** as release 1.2, at commit 9d9f1b5. Its release run
(T4-8 and A4-11) is one `make signoff4 SIGNOFF_FLAGS=--record` in a fresh clone of that commit with
an empty build folder. It gave `SIGNOFF PASS angora_tile4` (27 checks) and `SIGNOFF PASS angora_aut4`
(29 checks), both recorded in `runs/signoff.csv`, and every project check, the eight IR maps and the
hand-off views passed on the same build. Sign-off's release bars (`--release`, each in a folder of
its own) passed at both levels (28 and 30 checks). Release 1.1 (commit 83b0e60) signed off the same
design with the earlier flow settings of the derivative's top (see *Release 1.2*).

Three margins of A13 are small, and a change to the flow or the design should watch them:

- Tile 7's flops stand 13.2 ps ahead of the top's mean at SS, 1.8 ps inside the 15 ps allowance
  that the tile's port budgets assume. The ECO still estimates the tile branch 14 to 20 ps later than
  it routes, and the swap stage corrects the rest by one level of the top's trunk.
- The worst clock pin of the top reads 57.6 ps of slew at SS against 60 ps, after the swap stage
  took its leaf buffer to SLVT.
- Hold at FF is met by 5.1 ps at the top and 5.8 ps at the tile.

Each figure names the run and the commit that made it. The runs are recorded in
[Runs](runs/index.rst).

| Target | Limit | Release 1.0 (A13, 32c1c90) | Release 1.2, four-network derivative (T4-8 and A4-11, 9d9f1b5, unless named) |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; 28 with the release bars | SIGNOFF PASS, 27 checks, recorded; 28 with the release bars |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with the release bars | SIGNOFF PASS, 29 checks, recorded; 30 with the release bars |
| Setup, tile, all modes and corners, extracted, 5% OCV | >= 0 | +8.96 ps (func, SS); shift +4,549 ps | +14.6 ps (func, SS) |
| Hold, tile, all modes and corners | >= 0 | +5.8 ps (FF) | +2.2 ps (FF) |
| Setup, top, all modes and corners | >= 0 | +23.0 ps (func, SS); output setup +116.6 ps | +12.7 ps (func, SS), `out_ready` into tile 1 |
| Hold, top, all modes and corners | >= 0 | +5.1 ps (func, FF); shift +5.7 ps | +1.0 ps (FF) |
| Clock-pin slew, sign-off's register pins at TT | at most 60 ps | tile 33.9 ps; top 52.2 ps | tile 45.3 ps; top 40.2 ps |
| Clock-pin slew at SS, TT and FF (project check) | at most 60 ps | tile 42.1 / 33.9 / 30.5 ps; top 57.6 / 52.2 / 50.9 ps | tile 54.2 / 45.3 / 42.0 ps; top 51.7 / 41.0 / 40.6 ps |
| Port skew | at most 47.15 ps | tile 16.7 ps; top 42.75 ps | tile 35.6 ps; top 39.0 ps |
| Flat timing across both levels | >= 0 | setup +152.8 ps (SS, func), hold +13.7 ps (FF) | passes |
| Tile port budgets against the top (project check) | share and 15 ps allowance within each budget | in_ready 577.5 of 600 ps, in_data 170.9 of 200 ps, tiles -13.2 to +9.9 ps from the top's mean | in_ready 644.5 of 660 ps, out_ready 508.4 of 540 ps, in_data 176.0 of 200 ps, rst_n 133.3 of 155 ps, tiles -8.6 to +8.9 ps |
| Static IR drop, tile | 0.4% at the workload's power | 0.23% VDD, 0.22% VSS | 0.23% VDD, 0.24% VSS |
| Static IR drop, top | 2.0% at the workload's power | VDD 1.54%, VSS 1.67% | VDD 1.81%, VSS 1.89% |
| IR drop, bump to cell, eight placements | 3% at 1.25 x peak, 1.5% in the tile | worst 1.57% (VDD, placement 7), tile part at most 0.29% | worst 1.35% (VDD, placement 0), tile part at most 0.30% |
| DRC and LVS | clean | clean at both levels (DRC on sign-off's sample of windows) | clean at both levels (DRC on sign-off's sample of windows) |
| Bump offsets of the eight tiles | eight distinct | 0, 21.248, 42.496, 63.744, 84.992, 6.240, 27.488, 48.736 um (pitch 121.248 um) | 0, 31.328, 62.656, 93.984, 25.312, 56.640, 87.968, 19.296 um (pitch 131.328 um) (A4-3 to A4-11) |
| Tile cells, synthesised | nearest 22,000 over 3 to 5 networks | 20,994 at 3 networks (21,244 after the address reset) | 26,696 (T4-1) |
| Tile utilization and aspect | 52% at the scan swap, 2.4 | 52.4%, 2.33 (113.292 x 48.6 um) | 52.0%, 2.39 (125.28 x 53.73 um) (T4-1) |
| Outline | release 1.0: tile 5,450 to 5,560 um2, top at most 68,000 um2; derivative: tile 6,600 to 6,900 um2, top at most 77,000 um2 | 5,506 um2; 67,315 um2 | 6,731 um2; 73,754 um2 |
| Scan chains | at most 500 flops | tile 7 chains of 459; top 8 of at most 460; all 64 chains of the cluster shift | tile 8 of at most 462; top 8 of at most 462; all 72 chains of the cluster shift |
| SLVT share | at most 25% of cells | tile 0.0%, top 0.2% | tile 0.0%, top 0.4% |
| Latency, input pins to output pins | at most 4 cycles | 4 (top), 3 (tile) | 4 (top), 3 (tile), benches at commit c79158d |
| Rows per network per cycle | at least 0.999 | 0.99988 | 0.99988; four rows per cycle per tile |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 at both levels | 30 of 30, 20 of 20 at both levels |

The table below gives the bump-to-cell IR drop of the eight tile placements at 1.25 times the
workload's power (run A13, `make ir-maps`). The maps and the full table are in `runs/ir_maps/`.
Each figure is the worst drop at a cell of that tile, given as the part in the tile plus the part
in the top. The limits are 3% in all and 1.5% in the tile.

| Placement | Bump offset | VDD | VSS |
|---|---|---|---|
| 0 | 0.000 um | 1.24% (0.21 + 1.02) | 1.00% (0.27 + 0.73) |
| 1 | 21.248 um | 0.90% (0.21 + 0.69) | 0.95% (0.27 + 0.69) |
| 2 | 42.496 um | 1.02% (0.29 + 0.73) | 0.96% (0.27 + 0.69) |
| 3 | 63.744 um | 1.02% (0.29 + 0.73) | 0.86% (0.23 + 0.63) |
| 4 | 84.992 um | 1.02% (0.29 + 0.74) | 0.94% (0.24 + 0.69) |
| 5 | 6.240 um | 0.94% (0.29 + 0.65) | 0.98% (0.27 + 0.71) |
| 6 | 27.488 um | 0.91% (0.21 + 0.69) | 0.96% (0.27 + 0.68) |
| 7 | 48.736 um | 1.57% (0.22 + 1.35) | 1.19% (0.19 + 1.00) |

These maps draw the current of each tile at the cells of that tile. The sign-off analysis of the
top draws it at the strap pins of the tiles and reads more (1.54% and 1.67% at the workload's
power, 1.9% and 2.1% when scaled to 1.25 times).

## Release 1.0

Release 1.0 is the design and flow at commit 32c1c90. Its figures come from run A13, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout at that commit, with the IR maps and
the hand-off views in it, and from `signoff run signoff/NAME.toml --release` at both levels on the
same build. Later commits add the four-network derivative. Its flow changes are settings whose
release 1.0 values keep the scripts' behaviour, and the guard on `NETWORKS` leaves release 1.0's
netlists unchanged. Run R3 rebuilds release 1.0 from a fresh clone at release 1.1's commit and
compares it with A13 (see *Release 1.1*).

| Item | State in release 1.0 |
|---|---|
| `angora_tile` | signed off with `SIGNOFF PASS` (27 checks, recorded) and the release bars passed (28 checks) |
| `angora_aut` | signed off with `SIGNOFF PASS` (29 checks, recorded) and the release bars passed (30 checks) |
| Project checks | scan shift, four-state reset, flat timing, port budgets, clock-pin slew and measurements pass |
| IR maps of the eight placements | pass with 1.57% at worst against 3% |
| Hand-off views | built by `make handoff`, with the constraints read back within 0.0044 ps |
| Open items | none, and `signoff/pending` is empty |

The small margins listed under Status stand in release 1.0. DRC ran on sign-off's seeded sample
of windows (138 of 686 at the top, 36 of 60 at the tile), not on the whole die, and did not judge
the markers in rules that the kit's stock blocks break too (306,154 at the top and 20,445 at the
tile, in 16 and 12 rules). The flow's error codes FLW 921, 950 and 951 are each used by more
than one stage, so a failing stage is named by its message and log, not by the code alone.

## Release 1.1

Release 1.1 is the design and flow at commit 83b0e60. It holds release 1.0's cluster, unchanged,
and the four-network cluster, signed off by the release run T4-7 and A4-6 (one
`make signoff4 SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder) and by
`signoff run signoff/NAME.toml --release` at both levels on the same build. Later commits change
documents and run records, and add three trial settings of the top (the spaced tile clock branch,
band stacks of two cuts and early-register buffers at their group's centre), which release 1.2
takes for the derivative. With release 1.0's values, the stages that read them write databases
equal byte for byte to A13's and A4-6's (tree, grid and global route compared; the ECO's change
keeps the same computation at its default and was not run).

| Item | State in release 1.1 |
|---|---|
| `angora_tile4` | signed off with `SIGNOFF PASS` (27 checks, recorded) and the release bars passed (28 checks) |
| `angora_aut4` | signed off with `SIGNOFF PASS` (29 checks, recorded) and the release bars passed (30 checks) |
| Project checks of the derivative | pass: scan shift of all 72 chains, four-state reset, flat timing, tile budgets against the top, clock-pin slew, measurements |
| IR maps of the derivative's eight placements | pass, worst 1.35% against 3%, tile part at most 0.30% (maps and table in `runs/ir_maps4/`, written by `make record-ir-maps VARIANT=4 RUN=A4-6`) |
| Hand-off views of the derivative | built by `make handoff VARIANT=4` (28 files in `build/handoff4`), constraints read back within 0.0039 ps |
| Release 1.0 in this commit | rebuilt in run R3, a fresh clone with an empty build folder started at 95d3b41 and brought to 83b0e60 (stages rerun where their inputs' content changed). The tile's DEFs, netlist and views equal A13's byte for byte, and its sign-off gives `SIGNOFF PASS angora_tile` (28 checks) with A13's figures. The top's detailed route ran again after a first start was stopped by the machine's memory limit (peak 42.6 GB). The top's final DEF and netlist equal A13's byte for byte, its GDS holds the same layout, and its sign-off gives `SIGNOFF PASS angora_aut` (30 checks) with every figure equal to A13's record. Neither sign-off was recorded. Release 1.0 therefore still gives its released results |
| Route memory | the derivative top's detailed route peaked at 32.3 GB and its ECO at 37.8 GB (A13: 42.6 and 34.0 GB), so two top routes still cannot run side by side. With the band stacks of two cuts (a trial setting) the trials A4-9 and A4-10 routed in at most 11.4 and 13.6 GB |
| Open items | `signoff/pending` is empty; the margins and finding below stand |

Release 1.1's margins were thin (hold +0.2 ps at FF at the top, setup +6.8 ps at the top,
`out_ready` 3.7 ps inside its budget), its top's tree stage estimated the tile branches 24 to 66 ps
below their routed delay (finding F5 of the design review), and its top's routes peaked at 32.3 and
37.8 GB. Release 1.2 builds the same design with the top settings that the trials A4-8 to A4-10
found for these. The trials ran at commits e876913, 5a4b2cf and be840f2 (see
[Runs](runs/index.rst)).

## Release 1.2

Release 1.2 is the design and flow at commit 9d9f1b5. Its derivative's top takes three settings that
release 1.1 did not use: the spaced tile clock branch (`TOP_TILE_BRANCH=spaced`), band via stacks
of two cuts (`TOP_RAIL_STACK_CUTS=2`) and early-register buffers at their group's centre
(`TOP_SKEW_BUFFER_PLACE=centre`). The RTL, the constraints, the tile's flow and release 1.0's
settings are those of release 1.1. The release run T4-8 and A4-11 ran on a new machine, after a
first start of the same run on the previous machine was ended by a restart during the top's detailed route.

| Item | State in release 1.2 |
|---|---|
| `angora_tile4` | signed off with `SIGNOFF PASS` (27 checks, recorded) and the release bars passed (28 checks), with T4-7's figures |
| `angora_aut4` | signed off with `SIGNOFF PASS` (29 checks, recorded) and the release bars passed (30 checks) |
| Project checks of the derivative | pass: scan shift of all 72 chains, four-state reset, flat timing, tile budgets against the top, clock-pin slew, measurements |
| IR maps of the derivative's eight placements | pass, worst 1.35% against 3%, tile part at most 0.30% (maps and table in `runs/ir_maps4/`, written by `make record-ir-maps VARIANT=4 RUN=A4-11`) |
| Hand-off views of the derivative | built by `make handoff VARIANT=4` (28 files in `build/handoff4`), constraints read back within 0.0010 ps |
| Tile clock branch (finding F5) | the routed tile flops stand within 5.3 ps of the tree stage's estimate (release 1.1: 24 to 66 ps later). The ECO still puts a buffer in front of five tile pins, because the top's own registers route 18 ps later than the tree stage has them |
| Route memory (finding F1) | the top's detailed route peaked at 11.4 GB and its ECO route at 13.7 GB (release 1.1: 32.3 and 37.8 GB), so two of the derivative's top routes fit the machine's 47 GB together. None were run side by side. Release 1.0's top still routes in up to 42.6 GB and must run alone |
| Release 1.0 in this commit | not rebuilt. The commits after 83b0e60 change release 1.0's build only through scripts whose release 1.0 values were shown to write A13's tree, grid and global-route databases byte for byte. The ECO's change was not run at its release 1.0 value. Run R3 at 83b0e60 is release 1.0's last rebuild |
| Open items | `signoff/pending` is empty; the margins and the weakness below stand |

The derivative's margins stay thin. Hold at FF is met by 1.0 ps at the top and 2.2 ps at the tile.
The top's path from tile 0's `in_ready` pin takes 644.5 ps of its 660 ps budget, 0.5 ps inside the
allowance. Setup at the top (+12.7 ps) closes only in the swap stage, because the ECO ends at
-22.5 ps and the swap stage then takes seven clock buffers above the latest port registers to SLVT.

The derivative top's 4,705 hold buffers on the `in_data` paths into the tiles stay. They come from
the tree stage's hold repair, which times the tile branch with M5 wire values and so sees the tiles
late. Trial A4-12 (9d9f1b5 with a tree-stage change that was not committed) timed the branch with
its own values in that repair, which then put 28 buffers on those paths. The global route then found
them up to 62 ps short of hold at FF, where the tile's view asks for 65 ps of hold behind its clock
pin, and its repair left them failing, so the trial was stopped at global route. One of the buffers
lies on the `in_data` pin with the least setup margin (9.0 ps inside its budget in A4-11).

The figures of this section come from the runs named in it (see [Runs](runs/index.rst)).

## Tools

The project needs the `signoff` command of the machine, which is the sign-off tool. A level is
signed off only when it gives `SIGNOFF PASS`. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis and OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 for the rest.
The ASAP7 kit comes with the flow's platform.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, for release 1.0 and then for the derivative: model self-test, sign-off's function checks (lock, design, bench, mutants, coverage) at both levels, the tile through detailed placement with its floorplan and scan check and a run of that check on a damaged copy, the top through synthesis, and the early sign-off run of each level |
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
| `make check-floorplan` | floorplan and scan check of the placed tile |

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
