# Angora-AUT

Angora-AUT is the hoisted-rotation automorphism cluster of an FHE accelerator. Eight identical
rotation tiles each own one limb of a ciphertext in RNS form (4,096 rows of 16 residues of 28 bits),
read each row once and rotate it by three rotation indices at once, one funnel-shift network per
index. The top registers the eight input links, inserts configuration packets into each tile's
stream, sets the tiles in one row and carries the grid from the bumps down to the tiles. Both levels
are built in ASAP7 at a 943 ps core clock (SS, 0.63 V, 100 C).

![Routed tile](runs/tile_layout.png)

The routed tile (run T6): 113.3 x 48.6 um, input pins on the south edge, the three output groups on
the north edge, and the 12 x 12 um keep-out in the southwest corner, crossed only by M6 straps.

## Status

The design is **not signed off**. The tile is: its whole sign-off run S6 (commit a705884) gives
`SIGNOFF PASS angora_tile`, after the flow's ECO stage removed one hold buffer from a setup path and
split three slow nets. The top is routed with no router violations. Its last whole sign-off run (A6,
commit 90fb36c) fails four checks, and every other check passes, LVS, the tile's LEF, electrical,
crossings, gatesim and the benches included:

- slack: setup by 86.3 ps on four paths from `out_ready` ports into the tiles, because the tile
  clock branch, balanced against M5 wires at the clock tree stage, reached the tile pins 50 to
  110 ps sooner once routed; and output setup by 13.9 ps from a tile's reset copy through the tile
  to `in_ready[0]`.
- clocks: 66 clock pins of free-running flops over the 60 ps slew limit (140.9 ps), on leaf nets up
  to 150 um long, and port skew 0.6 ps over at one register.
- drc: 37,727 V6 spacing markers in the grid's M2 to M7 via stacks, which need a wider cut pitch.
- ir: VSS passed at 1.72% against 2.0%, and VDD stopped on feed points that lay on no VDD wire,
  because one of the two VDD M9 straps under each bump column is missing from the grid. A run of the
  ir check alone, with each VDD pad fed through its one strap, reads 1.81%; the missing strap is
  still a fault of the grid script.

The current flow adds a stage that aligns each tile's clock pin against the routed wires (run A7,
commit 3a24ed8). On it, a sign-off run of slack, clocks, electrical, lvs, routing and macros leaves
setup at -27.9 ps on one path, output setup at -13.2 ps and the clock-pin slew above; port skew,
electrical, lvs, routing and macros pass. No whole run has been made on A7.

The project's own checks pass on the final layouts of both levels of A7: scan shift through all 71
chains, four-state reset on RTL and netlists, flat timing across both levels (boundary setup
+46.8 ps, hold +12.6 ps, tiles within 44.2 ps of the top's flops), SLVT share, utilization and chain
lengths. Open items and their figures stand in `signoff/pending`.

Figures name the run and the commit that made them. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks | S6, a705884 |
| Sign-off, top | SIGNOFF PASS | FAIL: slack, clocks, drc, ir (ir passes alone after the feed points were corrected) | A6, 90fb36c |
| Setup, top, after the tile clock stage | >= 0 | -27.9 ps (func, SS, 1 endpoint); output setup -13.2 ps | A7, 3a24ed8, partial run |
| Setup, tile, every mode and corner, extracted, 5% OCV | >= 0 | +8.96 ps (func, SS); shift +4,549 ps | S6, a705884 |
| Hold, tile, every mode and corner | >= 0 | +5.8 ps (FF) | S6, a705884 |
| Setup, top, every mode and corner | >= 0 | -86.3 ps (func, SS, 4 endpoints); shift +4,440 ps | A6, 90fb36c |
| Hold, top, every mode and corner | >= 0 | +9.7 ps (FF) | A6, 90fb36c |
| Clock-pin slew at TT | at most 60 ps | tile 33.9 ps; top 140.9 ps on 66 pins | S6; A6 |
| Port skew | at most 47.15 ps | tile 16.7 ps; top 47.8 ps (A6), within the limit (A7) | S6; A6; A7 |
| Static IR drop, tile | 0.4% at the workload's power | 0.23% VDD, 0.22% VSS | S6, a705884 |
| Static IR drop, top | 2.0% at the workload's power | VDD 1.81%, VSS 1.72% | A6 and its IR run, 90fb36c |
| DRC and LVS | clean | tile clean; top LVS clean, 37,727 V6 spacing markers | S6; A6 |
| Bump offsets of the eight tiles | eight distinct | 0, 21.248, 42.496, 63.744, 84.992, 6.240, 27.488, 48.736 um (pitch 121.248 um) | A6 |
| Tile cells, synthesised | nearest 22,000 over 3 to 5 networks | 20,994 at 3 networks (21,244 after the address reset) | first synthesis, edbd5f4; S6 |
| Tile utilization and aspect | 52% at the scan swap, 2.4 | 52.4%, 2.33 (113.292 x 48.6 um) | T7 |
| Scan chains | at most 500 flops | tile 7 chains of 459; top 8 of at most 460; every chain shifts | T7, A6 |
| SLVT share | at most 25% of cells | tile 0.0%, top 0.1% | T7, A6 |
| Latency, input pins to output pins | at most 4 cycles | 4 (top), 3 (tile) | A6 and S6 benches, workload run |
| Rows per network per cycle | at least 0.999 | 0.99988 | A6 and S6 benches, workload run |
| Coverage, lines and branches | 90% | 100% at both levels | CI, S6, A6 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 at both levels | CI |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at
every level is signed off. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis and
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 for the rest. The ASAP7 kit comes
with the flow's platform.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's function checks (lock, design, bench, mutants, coverage) at both levels, the tile through detailed placement with its floorplan and scan check and a run of that check on a damaged copy, the top through synthesis, and the early sign-off run of each level |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each level, and the project's own checks |
| `make tile-final` | tile from RTL to the routed database, its ECO stage, GDS, netlist and parasitics |
| `make tile-views` | the tile's LEF abstract and a Liberty view for each corner, each corner in a session of its own |
| `make top-final` | top with the tile's views to its routed database, its ECO stages, netlist and parasitics |
| `make top-gds` | the top's GDS with the tile's layout in it |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset, flat timing across both levels, SLVT share, utilization, clocks and chain lengths (`make checks-bad` runs each on a bad input) |
| `make check-floorplan` | floorplan and scan check of the placed tile |

Build outputs go to `build/`, which may be a link to a cache folder.

## RTL freeze

The RTL is frozen from the commit that declares it here. A later RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, `angora_params.vh` with `NETWORKS` |
| `tb/` | self-checking testbenches of both levels |
| `model/` | Python reference model and its self-test |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records and layout pictures |
