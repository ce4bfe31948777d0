Four-network top runs
=====================

These runs build ``angora_aut4``, the cluster of eight four-network tiles, with
``make top-route-global VARIANT=4`` and later targets, on 8 threads with OR_SEED 7. Timing is at SS
with 5% OCV unless a corner is named. They shared the machine with tile runs and other jobs.

Route memory of release 1.0
---------------------------

Before the derivative's top was routed, A13's detailed route was run again from A13's global-route
database, with a DRC report after every iteration, and stopped three minutes into the router's
first stubborn-tiles iteration. It repeated A13 exactly up to there (10,533, 3,629, 3,057, 406,
108, 67, 46, 35 and 35 violations after iterations 0 to 8).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after
     - Memory at its end, peak (A13)
   * - before routing
     - 
     - 0.88 GB
   * - 0 to 8 (optimization and guides tiles)
     - 10,533 to 35
     - 13.5 to 14.7 GB, 16.3 GB
   * - 9 (stubborn tiles)
     - 9
     - 41.0 GB, 42.6 GB
   * - 10 to 23
     - 7 to 0
     - 39.5 to 41.0 GB, never released

The growth came only in the stubborn iterations, about 0.8 GB for each violation that entered
them (the ECO's route: 23 violations, 16.2 to 34.0 GB). All 35 lay in the south band on the
rails at y = 2.70 to 4.86 um, across all eight tiles, on M3 beside the M2 to M7 supply via stacks:
22 were scan enable pins of flops under VSS straps, 13 were short local nets of the input
registers. None was at a tile pin, a port buffer, a die pin or a clock net. Those rails bound the
six rows in which the input register cells filled 80 to 83% of each fence, while the lowest rows
of the fences held 4 to 11%.

Removing parts of the grid from iteration 0 in memory showed where the baseline lies: the M2 to M6
part of the stacks took 0.6 to 1.0 GB and 44% of iteration 0's violations, the 1.86 million V1
cuts of the band rails 4.5 to 4.9 GB, and the V7 and V8 arrays about 2.4 GB. Neither of the last
two changed any route.

A4-1: first floorplan at 8 um channels
--------------------------------------

With the release 1.0 rule (tile width plus 8 um) the pitch came out at 133.344 um, close to
400/3 um::

    flow: tile pitch 133.344 um, channel 8.064 um, bump offsets 0.000 33.344 66.688 0.032 33.376 66.720 0.064 33.408 um
    flow: die 1066.752 x 70.200 um, south band 9.450 um, north band 4.320 um

The eight offsets differ, but fall into three groups less than 0.1 um wide. The derivative aims at
6 um (``TOP_CHANNEL``), which gives 131.328 um and offsets at least 6.0 um apart. With the tiles
placed from the tile's placed database, the configuration path to tile 0 had -9.0 ps at placement
(ideal clocks), and -2.3 ps on the 16 um shorter die of A4-2.

A4-2: tree with the pending flags at the mean
---------------------------------------------

A trial of the tree stage on A4-2's placement, with views of the placed tile, showed the pending
flags no earlier than the mean once the early-register loop treated them as early from 0 ps::

    tiles[0].input_stage/pending_q$_SDFFE_PN0P_/CLK clock 617.3 (lead -28.1) setup 37.3 hold 96.0
    tiles[7].input_stage/pending_q$_SDFFE_PN0P_/CLK clock 618.7 (lead -29.6) setup 21.9 hold 106.4

All eight broadcast paths had 21.9 to 118.5 ps of setup slack after the tree. The views of a placed
tile carry no clock insertion delay, so the tree's hold figures of this trial were not used.

A4-3: stops in the global-route stage
-------------------------------------

Three attempts with the routed tile's views stopped in the global-route stage.

- A spacing rule of five times the minimum on every net of the tile clock branch stopped the
  incremental global route after legalization (GRT-0232). The congestion report named one cell
  at (530.1, 4.56) um, by the root mux, with 99 vertical tracks asked of 6, where the delay chain
  at the branch's root starts with all its buffers at one place. The rule was dropped.
- Padding of two sites on each side of the scan flops crashed the detailed placer in its group
  placement (signal 11 in ``Opendp::prePlaceGroups``). It was replaced by spreading the fenced
  cells over their fences.
- The placer left the input register cells in the upper rows of their fences. Spread by cell
  width in the order of their heights, the busiest row of tile 0's fence holds 82 um of cells in
  125 um instead of 106 um.

The tree stage's own figures on A4-3's placement (views of tile run T4-4)::

    flow: 17 buffers in the tile clock branch
    flow: 157 buffers delay early registers
    flow: after the chain the tile flops come 14.4 ps after the top's
    flow: after legalization, slow corner: setup WNS -8.0 ps, TNS -13.7 ps; hold WNS 23.5 ps, TNS 0.0 ps
    flow: after legalization, fast corner: setup WNS 167.1 ps, TNS 0.0 ps; hold WNS -14.3 ps, TNS -254.5 ps

Trial IR drop of the placed top
-------------------------------

``make ir-trial VARIANT=4`` solved A4-3's placed top with release 1.0's grid, the tiles at the
20.97 mW of their own workload run (T4-4) and the top's cells at a vectorless estimate in which
every input toggles in half the cycles (63.7 mW, about twice release 1.0's 32 mW of top logic
and clock). The whole cluster drew 231.5 mW, against about 200 mW expected::

    ir map none: 27682 instances loaded, 231.52 mW at 1.00 times the workload's power (tile 20.972 mW)

At the tiles' supply pins the top's part reads 6.6 to 13.2 mV on VDD (at most 1.89%) and 5.9 to
13.7 mV on VSS (at most 1.96%), against 2.0% at the workload's power. One cell of the solve, the
``clk`` port buffer at the middle, read 34.0 mV, because before the tree it drives the whole clock
net and the estimate gives it 0.59 mW. The grid stays as in release 1.0 for the derivative's
first route, and its sign-off drop and IR maps decide it.

A4-3: detailed route
--------------------

A4-3's global route had no overflow (18.06% of the tracks after the repair) and left setup at
-33.3 ps and hold at -51.7 ps at FF, on the ``out_ready`` paths into the tiles, for the ECO to
repair against the extraction. The detailed route took 45 minutes and ended with one violation
after its 64 iterations::

    violation type: Metal Spacing
        srcs: net:VSS net:net29671
        bbox = (673.4880, 2.6690) - (673.5060, 2.6830) on Layer M3

The router's memory stayed at 9.6 to 10.0 GB through iterations 0 to 7, against 13.5 to 14.7 GB
in A13. 37 violations entered its stubborn iterations (35 in A13), and the process grew to
27.5 GB (sampled every 20 s; the router's own peak line read 27.4 GB), against 42.6 GB in A13.
Release 1.0 keeps its own route and its 42.6 GB, so the two top routes of a release run must still
go one after the other.

.. list-table::
   :header-rows: 1

   * - Item
     - A13 (release 1.0)
     - A4-3
   * - violations after iterations 0, 1, 3, 7
     - 10,533, 3,629, 406, 35
     - 9,291, 2,655, 280, 37
   * - memory through iteration 7
     - 13.5 to 14.7 GB
     - 9.6 to 10.0 GB
   * - peak
     - 42.6 GB
     - 27.4 GB
   * - violations left
     - 0
     - 1 (M3 spacing to VSS in the south band)
   * - elapsed, 8 threads
     - 64 minutes
     - 45 minutes

A4-3: ECO, swap stage and a first sign-off run
----------------------------------------------

The routed tiles came 22 to 67 ps after the top's flops, not 14.4 ps as the tree stage had
estimated with the buffered branch and 0.095 fF/um. The estimate of the branch therefore still
misses, now on the late side and with a spread of 44 ps between tiles. The ECO added three buffers
at the root of the top's tree and one or two in front of most tile pins, and the swap stage left
the tiles -6.9 to +6.1 ps from the top's mean, well inside the 15 ps allowance::

    flow: 3 buffers at the root: top flops at 657.4 ps late mean, aim 662.4 ps
    flow: tiles\[6\].rotation_tile flops -6.9 ps from the top's mean of 663.0 ps
    flow: tiles\[3\].rotation_tile flops +6.1 ps from the top's mean of 663.0 ps

The ECO's route ended with no violation, and its memory peaked at 30.9 GB (34.0 GB in A13's ECO).
A first sign-off run on A4-3's final layout, not recorded, fails setup at every ``out_ready`` pin
of the tiles and hold on scan paths of tile 1's input register::

    fail setup/func/SS: -0.035026 ns (at least 0), out_ready[25] to tiles[6].rotation_tile/out_ready[1];
        32 of 11095 endpoints miss, by 0.658 ns in all
    fail hold/func/FF: -0.005881 ns (at least 0), tiles[1].input_stage/row_q[319]$_DFF_P_/QN to
        tiles[1].input_stage/row_q[347]$_DFF_P_/SI; 9 of 11094 endpoints miss, by 0.03154 ns in all

It also fails port skew, which the swap stage had read::

    fail port_skew/func/SS/clk: 0.05251 ns (at most 0.04715), tiles[5].input_stage/row_q[8]$_DFF_P_/CLK
        at 0.6742, mean 0.6217; 119 of 3681 port registers over

The run ends ``SIGNOFF FAIL angora_aut4 (not signed off): 27 passed; failed: slack, clocks,
record``. DRC, LVS, IR drop, routing, power (200.4 mW at the workload), the benches, mutants,
coverage, the levels and the outline goal pass. The record fails because no run of this level has
been recorded.

The ``out_ready`` misses are the boundary conflict described in the specification's
*Four-network derivative*: the hold delay that these ports need at FF does not fit in what the
tile's budget of 540 ps leaves. The swap stage's port skew step read 52.5 ps on a group of input
register flops against 47.15 ps.

The final cells by kind (``scripts/cell_kinds.tcl``) are 5,720 logic cells, 3,691 scan flops,
9 clock gates, 18,542 port buffers, 10,490 hold buffers, 520 other repair buffers, 474 clock tree
buffers, 8 tiles, 1,257 taps and 351,262 fill cells. Of the hold buffers, 8,059 lie between input
ports and data pins, mostly the row bits of the input links, whose minimum input delay of 0 counts
from the registers' mean while their flops are clocked up to 60 ps after it, and 1,329 on scan
paths.

.. figure:: pictures/angora_aut4_bands_A4-3.png
   :width: 100%

   Cells of the placed and routed top of run A4-3 by group.

The same sign-off run reads the top's static drop at the workload's power as 1.83% on VDD and
1.90% on VSS, against 2.0%, with release 1.0's grid::

    VDD.log: Worstcase IR drop: 1.28e-02 V   Percentage drop  : 1.83 %
    VSS.log: Worstcase IR drop: 1.33e-02 V   Percentage drop  : 1.90 %

A4-3: cause of the ``out_ready`` miss
-------------------------------------

A timing session of A4-3's final layout at SS reads the worst ``out_ready`` path as the port's
470 ps after the reference register at 663.3 ps, two buffers of 15.8 ps and 15.5 ps (the first a
hold buffer that the ECO had already made faster), and a tile clock pin at 370.2 ps. The tile's own
session of T4-4 counts the same budget from its mean register at 204.1 ps after its clock pin::

    Startpoint: out_ready[25] (input port clocked by clk)
    Endpoint: tiles[6].rotation_tile (rising edge-triggered flip-flop clocked by clk)
      1166.4   data arrival time
      1131.3   data required time
       -35.0   slack (VIOLATED)

The tiles were aligned with the top's mean by their latest register, which the slow view gives as
its clock tree path (237.4 ps), not by the mean register from which their budgets count. The view
of each corner now also writes that mean (195.3 ps at SS for T4-4 with an ideal clock pin), and the
flat timing of the project's checks shows the same offset on A4-3: every tile's registers stand
32.8 to 44.0 ps ahead of the top's mean at SS::

    flat SS func: skew across the boundary: tiles[6].rotation_tile registers 619.0 ps mean, -44.0 ps from the top's (at most 47.2): ok

The hold buffer on each ``out_ready`` path came from the global route's repair, while the tiles
were still 22 to 67 ps late. Without it the path at FF keeps 5 ps of hold slack. The fix has three
parts: the top aligns tiles by their mean (``TOP_TILE_REFERENCE``), keeps hold buffers off the
``out_ready`` paths (``TOP_READY_HOLD``), and the tile takes the hold delay of its ready inputs
behind the fork to its clock gates, with an ``out_ready`` minimum 30 ps ahead of its mean (run
T4-5).

Sign-off's hold miss on scan inputs of tile 1's input register was left by the ECO's repair, which
read the fast corner at -10.2 ps after it had run (RSZ-0064 leaves a few endpoints in each round).
The ECO now gives each such endpoint a delay cell of its own (``TOP_HOLD_MEND``).

The port skew miss (52.5 ps) sits on row flops of tiles 4 and 5 behind the group buffers that the
tree stage adds where it splits a spread leaf, a level that the other leaves do not have. The swap
stage's leaf step tried each leaf alone and kept a swap only if the worst register of the whole top
did not move, but each of these groups has a late twin on a neighbouring leaf. Run on A4-3's
database, the new climbing step (``TOP_SKEW_CLIMB``) takes 14 buffers on those paths to SLVT, one
at a time and each for the latest register left, and ends at 39.8 ps::

    flow: clock_leaf_buffer19094 to BUFx8_ASAP7_75t_SL above 25 registers, worst offset 52.11 to 50.18 ps
    flow: clkbuf_1_1__f_tiles[4].input_stage/row_clk to BUFx12_ASAP7_75t_SL above 240 registers, worst offset 41.18 to 39.82 ps

The project's checks on A4-3 (``make -k checks VARIANT=4``, not recorded) pass the scan shift of
all 72 chains, the four-state reset on RTL and netlists, flat timing (setup +44.2 ps, hold +8.5 ps
at FF across the boundary), clock pin slew (top 52.8 / 41.3 / 40.7 ps and tile 54.9 / 45.8 /
43.2 ps at SS / TT / FF) and the measurements, and fail the boundary check on ``in_ready``::

    boundary: in_ready   top takes  641.5 ps of the   600 ps budget, margin  -56.5 ps at tiles[0].rotation_tile/in_ready: FAIL

At the top, a tile's ``in_ready`` also feeds the pending flags of the configuration steering at the
middle of the die, about half the die's length from tile 0. The derivative's tile therefore gets 670 ps for
``in_ready`` (641.5 ps and the 15 ps allowance, rounded up). Its own path from the ready flop to
the pin is short, so the tile keeps a wide margin against that budget.

A4-3x: ECO with the tiles aligned by their mean
-----------------------------------------------

A4-3's routed database went through the ECO again in a scratch folder, with the tile views of T4-4
and the mean alignment, before T4-5 existed. The ECO needed one root buffer instead of three, so
the top's registers moved 46 ps earlier, and its repairs ended with setup met at SS::

    flow: top flops at 599.1 ps late mean, tile insertion 195.3 ps, aim 604.1 ps
    flow: 1 buffers at the root: top flops at 611.0 ps late mean, aim 616.0 ps
    flow: after the repairs, slow corner: setup WNS 10.3 ps, TNS 0.0 ps; hold WNS -4.0 ps, TNS -5.9 ps

Its detailed route ended clean after 47 minutes with a peak of 37.7 GB, above A4-3's 30.9 GB. The
run then stopped where it writes its database, with a Tcl error on the call that saves the stage
(``wrong # args: should be "save_stage name"``), which the same script passed in A4-3. Its cause
was not found, and A4-3x has no database and no sign-off.

A4-4: tiles aligned by their mean, T4-5's views
-----------------------------------------------

A4-4 was built in a separate clone from commit b80a736 with the views of T4-5, through the tree,
global and detailed route, and then through the ECO again at daf7ab1 after the first ECO stopped
(below). Only the ECO's script changed between the two, so the stages before it are those of
b80a736.

The tree stage aimed the tile branches with T4-5's mean register arrival of 195.3 ps. The global
route had no overflow, and its worst setup path ran from tile 7's ``in_ready`` to the pending flag
logic at the middle, since the tiles now stand later::

    flow: second global route usage and overflow H / V: 18.41% 0 / 0 / 0
    flow: after repair at global route, slow corner: setup WNS -38.7 ps, TNS -91.3 ps; hold WNS -15.4 ps, TNS -371.0 ps

The detailed route took 30 minutes, ended clean, and peaked at 34.7 GB (A4-3: 27.4 GB).

The routed tiles again came 30 to 74 ps after the top's registers, so the ECO put four buffers at
the root of the top's tree and one or two in front of each tile, as in A4-3, and the top's mean
moved from 591.1 to 672.6 ps. Its setup repair then took the ``out_ready`` paths from -37.8 ps to
+10.6 ps by resizing 35 cells, and its hold repair left the fast corner at +2.8 ps after three
delay cells on scan inputs of tile 0's input register::

    flow: 4 buffers at the root: top flops at 672.6 ps late mean, aim 677.6 ps
    flow: 3 hold endpoints given a delay cell, 0 left to the repair:
    flow: after the repairs, slow corner: setup WNS 10.6 ps, TNS 0.0 ps; hold WNS 11.8 ps, TNS 0.0 ps
    flow: after the repairs, fast corner: setup WNS 163.7 ps, TNS 0.0 ps; hold WNS 2.8 ps, TNS 0.0 ps

The first ECO of A4-4 stopped at that hold step without a message in its log: the step read the
timing paths that it had found before its first edit, which frees them, and the session crashed.
The test on A4-3's ECO database then gave a segmentation fault at the same place. The step now
takes the endpoints before any edit. The second ECO rerouted 31,860 nets with no violation left,
and its route peaked at 41.7 GB, the highest of any top route of the derivative.

The swap stage found the tiles within 5.8 ps of the top's mean and the port registers up to
57.1 ps after it. The leaf step and the climbing step took 15 clock buffers to SLVT and brought the
worst to 41.9 ps. The fast corner's hold in the functional mode then read -4.6 ps, which its swaps
did not mend::

    flow: clkbuf_leaf_7_tiles[4].input_stage/row_clk to BUFx8_ASAP7_75t_SL above 30 registers, worst offset 43.11 to 41.93 ps
    flow: func mode, fast corner: hold WNS -4.6 ps, TNS -10.1 ps after 2 swaps
    flow: setup at the slow corner: setup WNS 4.0 ps, TNS 0.0 ps

The climbing step was suspected at first, but the miss is older than the swap stage (see the
cause below).

A4-4: sign-off, checks and IR maps
----------------------------------

``signoff run signoff/angora_aut4.toml`` on A4-4, with the macro report of T4-5's sign-off and the
pending list of A4-3, not recorded, met setup and port skew and failed hold at FF on five scan
paths of tile 0's input register::

    fail pending/setup/func/SS: nothing fails under the pending row angora_aut4:slack:setup/func/SS: remove the row
    fail hold/func/FF: -0.00457 ns (at least 0), tiles[0].input_stage/row_q[164]$_DFF_P_/QN to
        tiles[0].input_stage/row_q[387]$_DFF_P_/SI; 5 of 11094 endpoints miss, by 0.01011 ns in all
    fail pending/port_skew/*: nothing fails under the pending row angora_aut4:clocks:port_skew/*: remove the row
    figures: ... power_mw=201.78 period_ns=0.943 setup_slack_ns=0.004007 hold_slack_ns=-0.00457 ...
    SIGNOFF FAIL angora_aut4 (not signed off): 27 passed; failed: slack, clocks; open: record

DRC, LVS, IR drop, routing, power, the benches, coverage, mutants, the levels and the outline goal
pass. The rows of ``signoff/pending`` for setup, port skew and hold at TT were removed, and the
hold row now gives A4-4's figure.

The project's checks (``make -k checks VARIANT=4``) all pass on A4-4 with T4-5. The tile budgets
now hold against the top's shares::

    boundary: out_ready  top takes  521.7 ps of the   540 ps budget, margin   +3.3 ps at tiles[2].rotation_tile/out_ready[3]: pass
    boundary: in_ready   top takes  603.9 ps of the   660 ps budget, margin  +41.1 ps at tiles[7].rotation_tile/in_ready: pass
    boundary: rst_n      top takes  134.9 ps of the   155 ps budget, margin   +5.1 ps at tiles[1].rotation_tile/rst_n: pass
    boundary: PASS

Flat timing, the scan shift of all 72 chains, the four-state reset on RTL and netlists, the clock
pin slew (top 53.2 / 41.5 / 39.4 ps at SS / TT / FF) and the measurements pass as well. The IR maps
of the eight placements (``make ir-maps VARIANT=4``) pass::

    ir maps: worst 1.368% on VDD at placement 0, tile grid 0.312% and 0.313% (VDD, VSS); limits 3.0% in all and 1.5% in the tile

.. list-table::
   :header-rows: 1

   * - Item
     - A4-3
     - A4-4
   * - setup, func SS (sign-off)
     - -35.0 ps (``out_ready``)
     - +4.0 ps
   * - hold, FF (sign-off)
     - -5.9 ps, 9 endpoints
     - -4.6 ps, 5 endpoints
   * - port skew
     - 52.5 ps
     - within 47.15 ps (41.9 ps in the flow)
   * - top's register mean at SS
     - 657.4 ps (ECO)
     - 679.7 ps
   * - boundary check
     - fails ``in_ready`` (641.5 of 600 ps)
     - passes
   * - detailed route, ECO route (peak memory)
     - 27.4 GB, 30.9 GB
     - 34.7 GB, 41.7 GB
   * - power at the workload
     - 200.4 mW
     - 201.8 mW

``make handoff VARIANT=4`` built the 28 hand-off files of both levels from A4-4 and T4-5 and read
their constraints back within 0.0044 ps::

    handoff:   angora_aut func FF: worst setup 161.6379 against 161.6379 ps, hold -4.5698 against -4.5698 ps, 37208 port slacks, largest difference 0.0002 ps

A first attempt named a tile folder that did not hold the views the top was built with, and the
hand-off stopped at its abstract comparison::

    handoff: FAIL the tile abstract differs from build/angora_tile4_t45/views/angora_tile.lef, which the cluster was built with

The maps and table of the IR run are in ``runs/ir_maps4/`` (``make record-ir-maps VARIANT=4
RUN=A4-4``).

Not done on A4-4: the recorded sign-off and the release bars, which wait for a clean run.

A4-4: cause of the hold miss
----------------------------

The swap stage's hold script, run alone at the fast corner on A4-4's ECO database and on its tile
offset database, reads the same -4.6 ps as after the climbing step, so the swaps did not make the
miss::

    flow: reading build/angora_aut4/5_3_eco.odb at the fast corner, mode func
    flow: func mode, fast corner: hold WNS -4.6 ps, TNS -11.8 ps before the swaps

All seven failing endpoints, and nine of the next ten, are scan inputs of row flops whose clock
pin sits on a net that the ECO made, behind the buffers with which it delays early register
groups. The scan input is fed straight from the previous flop of the chain, on a leaf 66 ps
earlier at FF::

    tiles[0].input_stage/row_q[164]$_DFF_P_/CLK   360.8 ps  (clkbuf_leaf_8, launch)
    eco_clock_skew32800/Y (BUFx8_ASAP7_75t_L)     418.2 ps
    tiles[0].input_stage/row_q[387]$_DFF_P_/CLK   427.0 ps  (capture, 30.6 ps slew, 8.8 ps of wire)
                                                   -4.6   slack (VIOLATED)

The ECO reads the routed extraction before it edits anything, so every net it makes has no wire
in its own session, and the clock behind a new buffer reads too soon. Of the three scan inputs it
mended, ``row_q[246]`` read 9.1 ps there and 1.5 ps routed. The others failed by too little to be
seen. The mend now also takes every data pin of a register clocked through a net of the ECO to
12 ps, the hold repair's margin. On A4-4's detailed route database, the ECO's session up to its
repairs (not routed) takes 17 such pins, all seven failing ones among them::

    flow: tiles\[0\].input_stage/row_q\[387\]$_DFF_P_/SI: HB1xp67 in front, hold slack 15.2 ps against 12 ps, setup slack 808.7 ps
    flow: 17 hold endpoints given a delay cell (17 pins clocked through nets of this ECO under 12.0 ps), 0 left to the repair:
    flow: after the repairs, fast corner: setup WNS 163.7 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps

The routed result of this change is the next clean run's.

A4-5: the top of the clean derivative run
-----------------------------------------

A4-5 is the top of the clean run whose tile is T4-6 (started at c53bc4e, with the view script of
9c3d0db). Its stages before the ECO repeat A4-4's pattern. The global route had no overflow, and
the routed tiles again stood later than the tree stage's estimate, so the ECO put three buffers at
the root and one or two in front of six tiles::

    flow: second global route usage and overflow H / V: 18.41% 0 / 0 / 0
    flow: after repair at global route, slow corner: setup WNS -33.2 ps, TNS -60.1 ps; hold WNS -4.8 ps, TNS -40.8 ps
    flow: 3 buffers at the root: top flops at 651.2 ps late mean, aim 656.2 ps
    flow: 9 hold endpoints given a delay cell (6 pins clocked through nets of this ECO under 12.0 ps), 0 left to the repair:
    flow: after the repairs, slow corner: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 23.9 ps, TNS 0.0 ps
    flow: after the repairs, fast corner: setup WNS 162.4 ps, TNS 0.0 ps; hold WNS 0.2 ps, TNS 0.0 ps

The detailed route took 46 minutes and peaked at 32.3 GB. The ECO rerouted 32,804 nets in 58 minutes
with a peak of 37.8 GB and no violation left.

The hold mend held after routing. The swap stage read the fast corner at +0.2 ps in the functional
mode and +8.1 ps in shift, and sign-off passed hold at every corner. Setup did not hold: the ECO
read +10.2 ps before its route, and the routed top read -3.3 ps on one path, which the trunk steps
of the swap stage brought to -1.8 ps. Sign-off failed it by the same amount::

    fail setup/func/SS: -0.001793 ns (at least 0), cfg_tiles[5] to steering/ready_q$_DFF_P_/D; 1 of 11095 endpoints miss, by 0.001793 ns in all

The path runs from a configuration port to the register behind ``cfg_ready``, which takes the OR of
``cfg_tiles`` beside the broadcast of finding D2. It carries three hold buffers, two of them from the
ECO's hold repair, and its register is clocked 82 ps ahead of the port registers' mean::

    cfg_tiles[5] (in)                       1126.0 ps
    hold34809/Y (HB4xp67_ASAP7_75t_L)         83.4 ps
    input142/Y (BUFx2_ASAP7_75t_L)            31.5 ps
    steering/_145_/Y (OR5x1_ASAP7_75t_L)      52.5 ps
    steering/hold34810/Y (HB4xp67_ASAP7_75t_L) 84.8 ps
    steering/_150_/Y (AOI21x1_ASAP7_75t_L)    18.1 ps
    hold27509/Y (HB4xp67_ASAP7_75t_L)         62.1 ps
    steering/ready_q$_DFF_P_/D              1458.4 ps  (required 1456.6 ps)

The other 28 checks of A4-5's sign-off pass, among them hold at FF (+0.17 ps), port skew, DRC, LVS
and IR drop. The run recorded its figures in ``runs/signoff.csv`` although it failed::

    figures: ... power_mw=200.54 period_ns=0.943 setup_slack_ns=-0.001793 hold_slack_ns=0.000168 ...
    SIGNOFF FAIL angora_aut4 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passes on the same build. The tile budgets hold against the top's shares, with
``out_ready`` again the closest::

    boundary: out_ready  top takes  521.3 ps of the   540 ps budget, margin   +3.7 ps at tiles[7].rotation_tile/out_ready[2]: pass
    boundary: in_ready   top takes  589.2 ps of the   660 ps budget, margin  +55.8 ps at tiles[7].rotation_tile/in_ready: pass
    boundary: rst_n      top takes  122.8 ps of the   155 ps budget, margin  +17.2 ps at tiles[7].rotation_tile/rst_n: pass
    scan: PASS angora_aut: 72 chains, longest 462 flops, every stage inverts
    flat: PASS final, 6_final.odb and 6_final.odb: setup at SS and hold at SS and FF across the tile boundary in both modes
    ir maps: worst 1.353% on VDD at placement 0, tile grid 0.293% and 0.304% (VDD, VSS); limits 3.0% in all and 1.5% in the tile

The clock pin slew reads 51.1, 41.6 and 41.3 ps at the top (SS, TT, FF) and 54.2, 45.3 and 42.0 ps
in the tile, and the SLVT share is 0.2% at the top. The maps and table of the IR run are in
``runs/ir_maps4/`` (``make record-ir-maps VARIANT=4 RUN=A4-5``).

.. figure:: pictures/angora_aut4_layout_A4-5.png

   The routed top of A4-5 (1,050.6 x 70.2 um) with the tiles' layouts in it, drawn by
   ``make pictures VARIANT=4`` and recorded by ``make record-pictures VARIANT=4 RUN=A4-5``.

A4-5b: the swap stage's setup step on A4-5's routed database
------------------------------------------------------------

The swap stage (``port_skew.tcl``) now ends with a setup step (``TOP_SETUP_SWAP``). It takes the
data path cells of a routed setup path under 3 ps to SLVT, where each output keeps 30 ps of hold
slack at SS, and keeps a swap only if the endpoint gains and the worst slack does not fall. Run on
A4-5's tile offset database, it took one of the path's hold buffers to SLVT::

    flow: steering/ready_q$_DFF_P_/D: hold34809 to HB4xp67_ASAP7_75t_SL, setup slack -2.1 to 11.8 ps, hold slack 161.0 ps at SS
    flow: 1 data path cells to SLVT on failing setup paths
    flow: setup at the slow corner: setup WNS 6.8 ps, TNS 0.0 ps

The hold stage that follows read the same fast-corner figures as in A4-5 (+0.2 ps in the functional
mode, +8.1 ps in shift). The rest of the stage, the final database, its extraction and the stream
were run by hand in a copy of A4-5's build folder with a clone at e0e6d4e, because ``make`` in a
new clone rebuilds from synthesis (the source paths in the netlist change). Sign-off on that copy,
not recorded, passed every timing check::

    figures: ... period_ns=0.943 setup_slack_ns=0.0068 hold_slack_ns=0.000168 ...
    SIGNOFF FAIL angora_aut4 (not signed off): 26 passed; failed: power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

The four failures were the copy's own: its build folder lacked the tile's sign-off report, which
power, IR and levels read, and its ``runs/signoff.csv`` had no row for the top. With the tile's
report and A4-5's recorded figures in place, ``signoff run --only power,ir,levels,record`` passed
the four::

    SIGNOFF PARTIAL angora_aut4 (not signed off): 4 passed; not run: ...

A4-5b is not a clean run and is not recorded. A clean run at e0e6d4e or later repeats A4-5 up to its
swap stage, since no earlier stage's inputs changed, and is the next step.

.. list-table::
   :header-rows: 1

   * - Item
     - A4-4
     - A4-5
     - A4-5b
   * - setup, func SS (sign-off)
     - +4.0 ps
     - -1.8 ps, 1 endpoint
     - +6.8 ps
   * - hold, FF (sign-off)
     - -4.6 ps, 5 endpoints
     - +0.17 ps
     - +0.17 ps
   * - worst port register from the mean
     - 41.9 ps
     - 39.3 ps
     - 39.3 ps
   * - detailed route, ECO route (peak memory)
     - 34.7 GB, 41.7 GB
     - 32.3 GB, 37.8 GB
     - not routed again
   * - power at the workload
     - 201.8 mW
     - 200.5 mW
     - 200.5 mW

A4-6: the top of the release run
--------------------------------

A4-6 is the top of the derivative's release run, whose tile is T4-7: one
``make signoff4 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, with every
stage reading the files of 83b0e60. Its stages up to the ECO repeat A4-5's figures, as none of their
inputs changed::

    flow: after repair at global route, slow corner: setup WNS -33.2 ps, TNS -60.1 ps; hold WNS -4.8 ps, TNS -40.8 ps
    flow: after the repairs, slow corner: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 23.9 ps, TNS 0.0 ps
    flow: after the repairs, fast corner: setup WNS 162.4 ps, TNS 0.0 ps; hold WNS 0.2 ps, TNS 0.0 ps

The detailed route took 52 minutes, with release 1.0's tile sign-off beside it, and peaked at
32.3 GB. The ECO's route took 61 minutes and peaked at 37.8 GB. The swap stage's setup step then
made the one swap of A4-5b, and the stage ended at A4-5b's figures::

    flow: 1 data path cells to SLVT on failing setup paths
    flow: setup at the slow corner: setup WNS 6.8 ps, TNS 0.0 ps

The final netlist differs from A4-5's only in that buffer (``hold34809``, now
``HB4xp67_ASAP7_75t_SL``) and two fill cells beside it. The recorded sign-off passed, and so did the
release bar run (``signoff run signoff/angora_aut4.toml --release``, in a folder of its own)::

    figures: ... power_mw=200.54 period_ns=0.943 setup_slack_ns=0.0068 hold_slack_ns=0.000168 ...
    SIGNOFF PASS angora_aut4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS angora_aut4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check, the IR maps and the hand-off views passed on the same build, with A4-5's
figures. The closest margins are unchanged::

    boundary: out_ready  top takes  521.3 ps of the   540 ps budget, margin   +3.7 ps at tiles[7].rotation_tile/out_ready[2]: pass
    boundary: in_data    top takes  178.7 ps of the   200 ps budget, margin   +6.3 ps at tiles[4].rotation_tile/in_data[282]: pass
    scan: PASS angora_aut: 72 chains, longest 462 flops, every stage inverts
    flat: PASS final, 6_final.odb and 6_final.odb: setup at SS and hold at SS and FF across the tile boundary in both modes
    ir maps: worst 1.353% on VDD at placement 0, tile grid 0.293% and 0.304% (VDD, VSS); limits 3.0% in all and 1.5% in the tile
    handoff:   angora_aut func FF: worst setup 163.5290 against 163.5291 ps, hold 0.1679 against 0.1679 ps, 37208 port slacks, largest difference 0.0001 ps
    handoff: 28 files in build/handoff4

After the run the clone's ``git status`` showed only ``runs/signoff.csv``, which sign-off's
``--record`` writes. The IR maps and pictures were then copied into runs/ by
``make record-ir-maps VARIANT=4 RUN=A4-6`` and ``make record-pictures VARIANT=4 RUN=A4-6``.

.. list-table::
   :header-rows: 1

   * - Item
     - A4-5
     - A4-6
   * - setup, func SS (sign-off)
     - -1.8 ps, 1 endpoint
     - +6.8 ps
   * - hold, FF (sign-off)
     - +0.17 ps
     - +0.17 ps
   * - sign-off
     - FAIL (slack), recorded
     - PASS, recorded; release bars PASS
   * - detailed route, ECO route (peak memory)
     - 32.3 GB, 37.8 GB
     - 32.3 GB, 37.8 GB
   * - SLVT cells
     - 98
     - 99 (0.2%)

.. figure:: pictures/angora_aut4_bands_A4-6.png
   :width: 100%

   Cells of the routed top of A4-6 by group, drawn by ``make pictures VARIANT=4`` and recorded by
   ``make record-pictures VARIANT=4 RUN=A4-6``.

.. figure:: pictures/angora_aut4_layout_A4-6.png

   The routed top of A4-6 (1,050.6 x 70.2 um) with the tiles' layouts in it.

A4-6: the tile branch against the tree stage's estimate
-------------------------------------------------------

The tree stage of A4-6 aimed the tile flops 16.0 ps after the top's mean, but on the routed
database they came 37.9 to 80.8 ps after it, and the ECO moved the whole top tree 58.6 ps later
with three buffers at the root::

    flow: after the chain the tile flops come 16.0 ps after the top's
    flow: top flops at 592.6 ps late mean, tile insertion 192.3 ps, aim 597.6 ps
    flow: 3 buffers at the root: top flops at 651.2 ps late mean, aim 656.2 ps

The clock network of A4-6's 5_2 database was walked from the root mux at SS twice, once with the
tree stage's estimate of the branch (18.9 ohm/um and 0.095 fF/um) and once on its extraction. The
top flops' mean agrees within 1.4 ps (591.2 ps estimated at the tree stage, 592.6 ps extracted).
The tile clock pins come 24.2 to 66.2 ps later than estimated (413.9 to 415.3 ps against 438.2 to
481.1 ps). Per hop, the extracted minus the estimated delay is:

.. list-table::
   :header-rows: 1

   * - Tile
     - L1 net
     - Repeater net
     - L2 cell, net
     - L3 cell, net
     - Pin cell
     - All wires
     - All cells
     - Total
   * - 0
     - +1.1
     - +13.9
     - +6.5, +11.4
     - +6.6, +0.1
     - +2.0
     - +26.4
     - +13.3
     - +41.5
   * - 2
     - +1.1
     - +13.9
     - +6.5, +15.8
     - +8.7, +12.3
     - +7.9
     - +43.0
     - +21.4
     - +66.2
   * - 5
     - +0.4
     - +4.7
     - +1.9, +17.2
     - +8.6, +8.2
     - +5.7
     - +30.5
     - +14.0
     - +46.2
   * - 7
     - +0.4
     - +4.7
     - +1.9, +10.1
     - +6.3, -0.3
     - +1.6
     - +14.9
     - +7.5
     - +24.2

The head chain, its net and the first buffer differ by less than 2 ps. Two thirds of the
difference lie in the long wires, and the rest in the buffers that those wires feed, whose input
slews read 95 to 115 ps against 54 to 65 ps estimated. The long wires, from the extraction and the
routed database:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed on M4 (um)
     - C (fF)
     - C (fF/um)
     - Coupled to other branch nets (fF)
     - C without it (fF/um)
   * - ``tile_clock``
     - 262.6
     - 23.29
     - 0.088
     - 4.08
     - 0.073
   * - ``tile_clock_0_repeater``
     - 131.5
     - 17.83
     - 0.135
     - 10.15
     - 0.058
   * - ``tile_clock_1_repeater``
     - 130.5
     - 13.53
     - 0.103
     - 5.12
     - 0.064
   * - ``tile_clock_0``
     - 262.7
     - 34.64
     - 0.132
     - 17.23
     - 0.066
   * - ``tile_clock_1``
     - 262.2
     - 34.98
     - 0.133
     - 15.76
     - 0.073
   * - ``tile_clock_0_0``
     - 131.3
     - 16.78
     - 0.127
     - 7.09
     - 0.073
   * - ``tile_clock_0_1``
     - 131.1
     - 22.85
     - 0.173
     - 16.52
     - 0.048
   * - ``tile_clock_1_0``
     - 130.9
     - 19.09
     - 0.145
     - 11.74
     - 0.056
   * - ``tile_clock_1_1``
     - 131.3
     - 16.31
     - 0.124
     - 6.48
     - 0.074

Every long wire of the branch runs on M4 at the height of the one row of branch buffers
(y = 10.4 um), and each child net overlaps its parent along half of its length. The router put
them on neighbouring tracks, where they coupled 4 to 17 fF each, and the extraction counts the
coupling in full. Without it the wires read 0.048 to 0.074 fF/um, below the estimate's
0.095 fF/um. The resistance (18.7 to 19.7 ohm/um) and the lengths agree with the estimate. So the
buffer under each tile pin, which removed release 1.0's signal-net leaves, left the sibling
coupling in place, and with four levels of overlapping wires on a longer die it grew to the whole
of the miss. The spread between tiles (42 ps) follows which pairs happened to lie side by side.
A spacing rule on the branch was tried in A4-3 on every ``tile_clock`` net, the root's delay chain
included, and stopped the global route at that chain.

A4-7: spacing rule of five times the minimum on the branch (trial)
------------------------------------------------------------------

A4-7 runs A4-6's placement again through the tree, global route and detailed route with
``TOP_TILE_BRANCH`` = spaced. That branch is the buffered one with a spacing rule of five times
the minimum on M4 to M7, assigned to the nine long nets of the branch only. The delay chain at the
root and the stubs into the tile pins keep the default rules, so the global route of A4-3's stop
did not recur::

    flow: 9 branch nets get the spacing rule
    flow: global route usage and overflow H / V: 18.30% 0 / 0 / 0
    flow: 0 violations left by the router

This version of the rule was not committed. The detailed route took 46 minutes and peaked at
32.1 GB. On its extraction the coupling between
branch nets fell from 4 to 17 fF per net to 0 to 2 fF, and the tiles' spread from 42.9 ps to
12.6 ps. The tiles still came 43 to 55 ps later than the tree stage's estimate, now because of
resistance. From driver to load each long wire reads 4.4 to 4.9 kohm, against 2.5 to 2.6 kohm in
A4-6. The grid joins each rail of a row to the M7 straps with via stacks whose M4 pads are about
0.04 um tall, and a row is 0.27 um, so a wire that must keep 0.12 um from both pads cannot pass
between them. Under every VSS strap (5.4 um apart) the router took the wire down to M2 and back.

.. list-table::
   :header-rows: 1

   * - Item
     - A4-6
     - A4-7
   * - coupling to other branch nets, per long net
     - 4.1 to 17.2 fF
     - 0.0 to 2.0 fF
   * - wire C of the long nets
     - 0.088 to 0.173 fF/um
     - 0.088 to 0.112 fF/um
   * - resistance, driver to load of ``tile_clock``
     - 2.5 to 2.6 kohm
     - 4.4 kohm
   * - tile flops after the top's mean (extracted)
     - +37.9 to +80.8 ps
     - +52.5 to +65.1 ps
   * - extracted minus estimated, tile clock pins
     - +24.2 to +66.2 ps
     - +43.4 to +55.5 ps

The trial was stopped at the start of its ECO, since its branch still missed the estimate. The
spacing rule was then cut to three times the minimum (0.072 um on M4), which fits between the
pads in the middle of a row.

A4-8: spacing rule of three times the minimum (trial)
-----------------------------------------------------

A4-8 repeats A4-7 with three times the minimum spacing (0.072 um on M4). The global router kept
all nine long nets on M4, and the detailed route took 48 minutes, ended with no violation and
peaked at 35.0 GB::

    flow: global route usage and overflow H / V: 18.20% 0 / 0 / 0
    flow: 0 violations left by the router

Each long wire now runs on M4 alone, without a branch net beside it, and reads what the tree stage
assumes:

.. list-table::
   :header-rows: 1

   * - Long nets of the branch
     - Estimate
     - A4-6
     - A4-8
   * - R (ohm/um, vias included)
     - 18.9
     - 18.7 to 19.7
     - 18.7 to 19.0 (22.6 to 23.3 on the four leaf nets, which reach their pin buffers on M3)
   * - C (fF/um)
     - 0.095
     - 0.088 to 0.173
     - 0.084 to 0.096
   * - coupling to other branch nets, per net
     - none
     - 4.1 to 17.2 fF
     - 0.0 to 2.3 fF

The same walk of the clock network as in A4-6, on A4-8's 5_2 database, gives:

.. list-table::
   :header-rows: 1

   * - Item
     - A4-6
     - A4-8
   * - tile clock pins, estimated (ps)
     - 413.9 to 415.3
     - 413.9 to 415.3
   * - tile clock pins, extracted (ps)
     - 438.2 to 481.1
     - 406.7 to 413.8
   * - extracted minus estimated (ps)
     - +24.2 to +66.2
     - -8.2 to -0.5
   * - top flops' mean, extracted (ps)
     - 592.6
     - 588.8
   * - tile flops after the top's mean, extracted (ps)
     - +37.9 to +80.8
     - +10.2 to +17.3

The branch is now a little faster than estimated, by 2.3 to 5.8 ps in its buffers, whose input
slews come in lower, and by up to 4.2 ps in its wires. The tree stage had aimed the tiles 16.0 ps
after the top's mean. That residue comes from the delay chain at the root, whose buffers add about
20 ps each, and is left to the ECO and the swap stage.

The ECO on A4-8's routed database found the tiles 5.2 to 12.3 ps after its aim, added no buffer
at the root or in front of a tile pin, and ended its repairs at better figures than A4-6's ECO
(setup +19.7 ps against +10.2 ps at SS, hold +1.0 ps against +0.2 ps at FF)::

    flow: top flops at 588.8 ps late mean, tile insertion 192.3 ps, aim 593.8 ps
    flow: 0 buffers in front of the tile clock pins
    flow: after the repairs, slow corner: setup WNS 19.7 ps, TNS 0.0 ps; hold WNS 29.7 ps, TNS 0.0 ps
    flow: after the repairs, fast corner: setup WNS 174.2 ps, TNS 0.0 ps; hold WNS 1.0 ps, TNS 0.0 ps

Its route of 32,636 nets then kept 59 violations after the guided iterations (37 in A4-6's ECO)
and grew from 12.7 GB to 49.0 GB in the stubborn iterations, where the kernel stopped it::

    Out of memory: Killed process 20470 (openroad.bin) total-vm:50121180kB, anon-rss:48991232kB, ... oom_score_adj:0

So A4-8 has no ECO database, no swap stage and no sign-off. The spaced branch is kept as a
setting (``make ... VARIANT=4 TOP_TILE_BRANCH=spaced``), and the derivative's make target still
builds the buffered branch of release 1.1. The memory that the router's stubborn iterations take
on the top (finding F1) now limits the ECO as well, and has to be brought down before the spaced
branch can be carried to sign-off. The violations of the stopped route were not located.

The setting's code is in the tree stage at e876913, which A4-8 ran. The same stage, run on A13's
and A4-6's placements with their own settings and views, writes ``4_1_clock_tree.odb`` equal byte
for byte to A13's and A4-6's. Every later stage reads that database and scripts that did not
change, so both products still build to their released results.
