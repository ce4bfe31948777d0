# Angora-AUT

Angora-AUT is the hoisted-rotation automorphism cluster of an FHE accelerator. It contains eight
identical rotation tiles, and each tile handles one limb of a ciphertext in RNS form (4,096 rows of
16 residues of 28 bits). A tile reads each row once and rotates it by three rotation indices at
once, with one funnel-shift network per index. The top registers the eight input links, inserts
configuration packets into the stream of each tile, places the tiles in one row and carries the
grid from the bumps down to the tiles. Both levels are built in ASAP7 at a 943 ps core clock
(SS, 0.63 V, 100 C).

![Routed tile](runs/tile_layout.png)

The routed tile of run T6 measures 113.3 x 48.6 um. The input pins are on the south edge and the
three output groups on the north edge. The 12 x 12 um keep-out in the southwest corner is crossed
only by M6 straps.

## Status

The design is **not signed off**. The tile is signed off. Its whole sign-off run S7 (commit
370acc0), on the tile that a clean checkout builds again byte for byte, gives `SIGNOFF PASS
angora_tile` with the figures of S6. The top is routed with no router or deck violations. Its last
whole sign-off run is A8 (flow at commit 5f7c7cc, recorded in `runs/signoff.csv`), which fails on
three items, two of them with one cause. The other checks pass, among them DRC, LVS, IR on both
rails, clock-pin slew, electrical, crossings, gatesim, equivalence, the benches, coverage and
mutants. The failing items are as follows:

- slack misses setup by 7.7 ps from `out_ready` ports into the tiles, and output setup by 22.2 ps
  from a tile's reset copy through the tile's `rst_n` to `in_ready` arc to `in_ready[4]`.
- clocks finds a port skew of 98.5 ps against 47.15 ps on 21 free-running flops of the input
  registers (full, pending, block and reset copies).

In A8 the free-running flops hung on one long net that the clock tree builder drew across two
input registers, and were clocked 61 to 98 ps after the mean. That late clock and the 96 ps hold
buffer that it brought onto the tile's `in_ready` path cause the output setup miss. On the
`out_ready` path a 77 ps hold buffer sits between the port and its buffer, and tile 7 is 16.5 ps
ahead of the top's flops. The flow now cuts those nets and the nets of the clock gates, with a
repeater in front of each group driver.

The first `make signoff` from a clean checkout (run A9, commit a573950) rebuilt the tile byte for
byte and routed the top with the new leaf cut, and stopped in the top's tile clock stage with a
router error (DRT-1231, a pin without an access point). Run A10 rebuilt the top from its clock tree
with the tile branch balanced after the leaf cut, which brought the routed tiles from 27 to 59 ps
early (A9) to within 20 ps of the top's flops. Both runs are recorded in *Top back end and
sign-off*.

A10's tile clock stage could not route (DRT-1231 three times), so A10 has no final database
from the flow. To see where the top stands, its ECO database was taken through the final stage and
the sign-off command in a scratch folder, outside the committed flow and without `--record` (run
A10e). It gives SIGNOFF FAIL with 26 checks passing, DRC, LVS and IR among them. Setup and output
setup are met (+23.6 ps) and port skew is within its limit, so nothing is left under those three
pending rows. Hold at FF misses by 5.2 ps at one endpoint, from `in_valid[0]` into tile 0's full
flag. The levels and record checks fail only because the scratch folder held no tile sign-off run
and no record of its own. The project's checks on
that database find `in_valid` and `rst_n` within their budgets (160.6 and 143.7 ps of 200), but
`in_ready` at 629.1 ps of 600 and `in_data` at 201.6 ps of 200, tiles 2 to 7 14 to 20 ps ahead of
the top's flops without the tile clock stage, and 76.4 ps of clock-pin slew at SS on a row flop
(54.3 ps at TT, which sign-off judges).

Of the project's checks on A8, scan shift through the top's 64 chains and the tile's 7, four-state reset on RTL and
netlists, SLVT share, utilization and chain lengths pass. Flat timing across both levels fails at
SS by 8.1 ps on the same late reset copy. Two of the checks are new. The boundary check finds that
the top takes more of the tile's `in_ready`, `in_valid` and `rst_n` budgets than the tile allows.
The clock slew check finds 124.4 ps at SS on the clock pin of the row clock gate of tile 0. Each
open item is listed with its figure in `signoff/pending`.

A8 was built and run through sign-off against tile timing views that were written from the routed tile
with placement-estimated wires. Views written from the extraction of the tile differ by up to
14 ps on the `out_ready` setup arc. The flow now writes the views from the extraction, and the
next top run will be built on those. Flat timing, which reads the extraction of both levels, agreed
with the insertion delay of the A8 views within 3 ps.

Each figure names the run and the commit that made it. The runs are recorded in
[Runs](runs/index.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | S7, 370acc0 (and S6, a705884) |
| Sign-off, top | SIGNOFF PASS | FAIL: slack, clocks (port skew); 26 checks pass | A8, 5f7c7cc |
| Setup, tile, all modes and corners, extracted, 5% OCV | >= 0 | +8.96 ps (func, SS); shift +4,549 ps | S6, a705884 |
| Hold, tile, all modes and corners | >= 0 | +5.8 ps (FF) | S6, a705884 |
| Setup, top, all modes and corners | >= 0 | -7.7 ps (func, SS, 4 endpoints); output setup -22.2 ps (2 endpoints) | A8, 5f7c7cc |
| Hold, top, all modes and corners | >= 0 | +10.0 ps | A8, 5f7c7cc |
| Clock-pin slew, sign-off's register pins at TT | at most 60 ps | tile 33.9 ps; top 39.5 ps | S6; A8 |
| Clock-pin slew at SS, TT and FF, all clock pins (project check) | at most 60 ps | tile 42.1 / 33.9 / 30.5 ps; top 124.4 / 122.3 / 122.4 ps at a clock gate | S6 layout; A8 |
| Port skew | at most 47.15 ps | tile 16.7 ps; top 98.5 ps | S6; A8 |
| Flat timing across both levels | >= 0 | setup -8.1 ps (SS, func), hold +12.9 ps (FF); tiles -16.4 to +3.4 ps from the top's flops at SS | A8 |
| Static IR drop, tile | 0.4% at the workload's power | 0.23% VDD, 0.22% VSS | S6, a705884 |
| Static IR drop, top | 2.0% at the workload's power | VDD 1.54%, VSS 1.67% | A8, 5f7c7cc |
| IR drop, bump to cell, eight placements | 3% at 1.25 x peak, 1.5% in the tile | worst 1.57% (VDD, placement 7), tile part at most 0.29% | A8 |
| DRC and LVS | clean | clean at both levels | S6; A8 |
| Bump offsets of the eight tiles | eight distinct | 0, 21.248, 42.496, 63.744, 84.992, 6.240, 27.488, 48.736 um (pitch 121.248 um) | A8 |
| Tile cells, synthesised | nearest 22,000 over 3 to 5 networks | 20,994 at 3 networks (21,244 after the address reset) | first synthesis, edbd5f4; S6 |
| Tile utilization and aspect | 52% at the scan swap, 2.4 | 52.4%, 2.33 (113.292 x 48.6 um) | T7 |
| Outline | tile 5,450 to 5,560 um2, top at most 68,000 um2 | 5,506 um2; 67,315 um2 | S6; A8 |
| Scan chains | at most 500 flops | tile 7 chains of 459; top 8 of at most 460; all chains shift | S6, A8 |
| SLVT share | at most 25% of cells | tile 0.0%, top 0.2% | S6, A8 |
| Latency, input pins to output pins | at most 4 cycles | 4 (top), 3 (tile) | A8 and S6 benches, workload run |
| Rows per network per cycle | at least 0.999 | 0.99988 | A8 and S6 benches, workload run |
| Coverage, lines and branches | 90% | 100% at both levels | CI, S6, A8 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 at both levels | CI |

The table below gives the bump-to-cell IR drop of the eight tile placements at 1.25 times the
workload's power (run A8, `make ir-maps`). The maps and the full table are in `runs/ir_maps/`.
Each figure is the worst drop at a cell of that tile, given as the part in the tile plus the part
in the top. The limits are 3% in all and 1.5% in the tile.

| Placement | Bump offset | VDD | VSS |
|---|---|---|---|
| 0 | 0.000 um | 1.24% (0.21 + 1.02) | 1.00% (0.27 + 0.73) |
| 1 | 21.248 um | 0.90% (0.21 + 0.69) | 0.95% (0.27 + 0.69) |
| 2 | 42.496 um | 1.02% (0.29 + 0.73) | 0.96% (0.27 + 0.69) |
| 3 | 63.744 um | 1.02% (0.29 + 0.73) | 0.85% (0.23 + 0.62) |
| 4 | 84.992 um | 1.02% (0.29 + 0.74) | 0.94% (0.24 + 0.69) |
| 5 | 6.240 um | 0.94% (0.29 + 0.65) | 0.98% (0.27 + 0.71) |
| 6 | 27.488 um | 0.91% (0.21 + 0.69) | 0.96% (0.27 + 0.68) |
| 7 | 48.736 um | 1.57% (0.22 + 1.35) | 1.19% (0.19 + 1.00) |

These maps draw the current of each tile at the cells of that tile. The sign-off analysis of the
top draws it at the strap pins of the tiles and reads more (1.54% and 1.67% at the workload's
power, 1.9% and 2.1% when scaled to 1.25 times).

## Tools

The project needs the `signoff` command of the machine, which is the sign-off tool. A level is
signed off only when it gives `SIGNOFF PASS`. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`)
for synthesis and OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 for the rest.
The ASAP7 kit comes with the flow's platform.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's function checks (lock, design, bench, mutants, coverage) at both levels, the tile through detailed placement with its floorplan and scan check and a run of that check on a damaged copy, the top through synthesis, and the early sign-off run of each level |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level, the project's checks, the IR maps and the hand-off views (`SIGNOFF_FLAGS=--record` records both runs) |
| `make tile-final` | tile from RTL to the routed database, its ECO stage, GDS, netlist and parasitics |
| `make tile-views` | the tile's LEF abstract and a Liberty view for each corner, each corner in a separate session |
| `make top-final` | top with the tile's views to its routed database, its ECO stages, netlist and parasitics |
| `make top-gds` | the top's GDS with the tile's layout in it |
| `make checks` | the project's checks: scan shift through all chains, four-state reset, flat timing across both levels, the tile's port budgets against the top, clock-pin slew at SS, TT and FF, SLVT share, utilization, clocks and chain lengths (`make checks-bad` runs each on a bad input) |
| `make ir-maps` | the bump-to-cell IR maps of the eight tile placements at 1.25 times the workload's power (`make ir-maps-bad` runs it on a bad input) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (see below) |
| `make pictures` | the pictures of the placed tile by unit and of the top by group in `runs/` |
| `make check-floorplan` | floorplan and scan check of the placed tile |

Build outputs go to `build/`, which may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views that chip integration needs of both levels into `build/handoff/`,
from the final databases of the tile and the cluster. It reads `build/angora_tile/final`,
`build/angora_tile/views` and `build/angora_aut/final` and rebuilds neither level. You must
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

The RTL is frozen from commit 6242d3f, which declared it here, and has not changed since 3100751. A later RTL change needs a reason from a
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
