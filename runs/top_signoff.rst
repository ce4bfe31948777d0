Top back end and sign-off
=========================

Run A3 took the top from placement through its clock tree, routing, fill and GDS, on the tile views
written at 21:57 from the routed tile. It then ran ``signoff run signoff/angora_aut.toml`` on the
result. The sign-off run was stopped before drc, levels, goals, record and faults had finished, and
those checks have no verdict. A3 came before the top's scan stage, and the
flops of the top were not yet scan flops.

Clock tree
----------

The stock tree builder put the nine clock gates and the eight tile clock pins on one tree. The tile
pins came about 1 ns late and the input registers spread over 100 ps, and hold repair then ran out
of buffers (RSZ-0060 at 19,924). The flow now takes the tile clock pins off before the tree is built.
It drives them from a balanced branch of nine buffers from the root mux, with four delay buffers
ahead of the top's tree to meet them. At SS the top's flops see 536 to 623 ps and the tiles'
registers about 582 ps (357 ps at the tile pin plus 224.8 ps inside the tile).

Sign-off
--------

::

    fail setup/func/SS: -0.001305 ns (at least 0), cfg_tiles[3] to tiles[3].input_stage/pending_q
    fail hold/func/FF: -0.006946 ns (at least 0), cfg_tiles[6] to steering/ready_q; 47 of 7371 endpoints miss
    fail drop/VDD: 3.5166 % (at most 2), 24.6 mV at tiles[0].rotation_tile (60.624, 32.217)
    fail drop/VSS: 3.9977 % (at most 2), 28 mV at clkbuf_2_3__f_tiles[7].input_stage/row_clk (937.71, 4.86)
    fail port_skew/func/SS/clk: 0.066325 ns (at most 0.04715), tiles[2].tile_block_q$_DFF_P_/CLK
    fail slew/func/TT: 192.5 ps (at most 60), tiles[0].input_stage/full_q$_SDFFE_PN0P_/CLK; 25 of 3675 pins over
    fail lvs shorts: 280 shorts; opens: 11810 of 46299 nets open
    fail lef/angora_tile: 1516 differences from the LEF that the layout was made with
    fail constant_output: 64 constant outputs (scan_out); unread_input: 8 (scan_in)

Passed: lock, size, equiv, rtl, design, placement, crossings, grid, parasitics, electrical, corners,
power, bench, coverage, exceptions, constrained, sdc, routing, gatesim and mutants.

Causes
------

* IR drop. Because the die is 60.75 um high, only the row of bumps at y = 25 um lands on it. The
  current of each rail spreads along the row in M8 alone. Sign-off counts each tile at 16.45 mW
  from the tile's run. The project's map script (``flow/angora_aut/ir_maps.tcl``) read 1.69% on VDD
  and 1.97% on VSS against 2.5%, at 1.25 times a vectorless estimate of 89.2 mW. This shows that the
  estimate was about half the workload's power. A die tall enough for a second bump row, or
  horizontal M9 straps between the bumps, is the next change.
* LVS and macros. The tile's views were rewritten from a later tile database (113.292 um wide in
  place of 113.184 um) while A3 ran. As a result the top's GDS holds a tile that its layout was not
  made with. A rerun of the top on the current views is needed.
* Slack. The packet accept from ``cfg_valid`` and ``cfg_tiles`` at the middle to the pending flags
  under the far tiles has about 443 ps for about 450 um of wire, and misses by 1.3 ps. The hold misses
  are on the same ports into the ``cfg_ready`` flop.
* Clocks. The branch to the per-tile reset and block copies has long wires (192.5 ps of slew at TT) and
  arrives 66 ps early against the mean at four port registers.
* Structure. The chains of the top were not stitched in A3. As a result 64 scan outputs were
  constant and 8 scan inputs were unread.

Not run
-------

The drc, levels (the tile had no PASS yet), goals, record and faults checks did not finish and
have no verdict. The eight IR maps of the sign-off run were not written, because the run was stopped.

A4: the top's scan stage
------------------------

A4 reran the top through placement with a scan stage for the top (``flow/angora_aut/scan.tcl``).
In this stage 3,675 flops were swapped to SDFH in their places, 8 chains of 459 or 460 flops were
stitched by location, the reset synchronizer's second stage was put right behind its first, and the
56 tile chain outputs were joined to their ports. The floorplan and scan check passes on it. The
functional-mode placement report shows a new miss::

    flow: worst output path -662.6 ps to scan_out[3]
    flow: worst configuration path -10.5 ps to tiles[7].input_stage/pending_q$_SDFFE_PN0P_/D

In the functional mode a scan output carries the last flop of its chain under the same 470 ps
budget as the other ports. Because the chains are ordered in bands across the whole die, a chain
can end far from its port at the middle. Ordering each chain to end beside its port is the next
change.

A5: two bump rows, local chains and the balanced tree
-----------------------------------------------------

A5 rebuilt the top on the tile of the ECO stage (T7) at commit 40899a7. The die was grown to
69.39 um for two bump rows, each top chain was run through one input register, and the early
free-running flops were delayed at the clock tree stage. The router left no violations, after
4,293 s on 4 threads. A sign-off run limited to slack, clocks, electrical, ir, structure, lvs,
macros, placement, routing, grid, parasitics and crossings gave::

    fail setup/func/SS: -0.002554 ns (at least 0), out_ready[20] to tiles[6].rotation_tile/out_ready[2]; 1 of 11047 endpoints miss
    fail hold/func/FF: -0.019433 ns (at least 0), tiles[7].tile_block_q$_DFF_P_/QN to tiles[7].input_stage/row_q[0]$_DFF_P_/SI; 55 of 11046 endpoints miss
    fail slew/func/FF: 14 pins over; worst wire23829/A 0.3255 ns (at most 0.32)
    fail slew/func/TT: 197.6 ps (at most 60), tiles[4].tile_block_q$_DFF_P_/CLK; 24 of 3675 pins over
    error drop/VDD: power.sources: ['M9', 19.0, 4.0] lies on no wire of VDD
    fail drop/VSS: 2.7383 % (at most 2), 19.2 mV at tiles[5].rotation_tile (666.918, 40.473)
    fail synchroniser/rst_n#2: rst_n: matches no crossing that an earlier entry has not taken

LVS, the tile's LEF, structure, placement, routing, grid and parasitics pass, and port skew is within
its limit. The pending rows for LVS, macros and structure had nothing left under them.

.. list-table::
   :header-rows: 1

   * - Item
     - A3
     - A5
   * - IR drop, VSS
     - 4.00%
     - 2.74%
   * - port skew
     - 66.3 ps
     - within 47.2 ps
   * - clock-pin slew at TT
     - 192.5 ps, 25 pins
     - 197.6 ps, 24 pins
   * - setup func/SS
     - -1.3 ps
     - -2.6 ps
   * - hold, worst (FF)
     - -6.9 ps, 47 endpoints
     - -19.4 ps, 55 endpoints
   * - LVS, tile LEF
     - fail
     - pass

Causes and changes for A6:

* IR drop. The sign-off analysis reported the worst drop at the tile instances, some 6 mV above the
  top's cells. The vertical spread from the pads through M9 and M7 is the other part. The same
  analysis, run on trial grids of this floorplan with the power of this run, read 2.33% on VSS with
  3 um M9 straps under the pads and four M9 pairs between columns. It read 1.81% with the M7 pairs
  every 5.4 um as well, and 1.67% with 1.9 um M8 too. A6 takes all three. The VDD points at y = 4
  and 66 um lay just beyond the VDD straps, which end 4.28 um from the die's edges. They now stand at
  5 and 65 um.
* Clock slew. The tree builder put the free-running flops of tiles 0 and 1 on one leaf net about
  150 um long behind one buffer. A6 limits a leaf cluster to 30 um.
* Hold and port skew after routing. The gated branches were built against M5 wires and routed
  partly on M2 and M3. They therefore came later than the estimate, while the short free-running
  leaves did not, and the scan paths from those flops into the row registers missed hold at FF. A6
  routes the clock on M4 to M7 and delays early flops again against the global route.
* Setup and slew. The repairs at global route keep 20 ps of setup margin and 20% of slew and
  capacitance margin.
* Crossings. Because sign-off does not search for crossings in the shift mode, the shift-mode reset
  entry matched nothing. It is removed.

A6: the stronger grid, clock routing on M4 to M7 and the ECO stage
------------------------------------------------------------------

A6 rebuilt the top from its grid with the changes listed under A5 (commit 8dc3b89), then ran the new
ECO stage (commit 90fb36c). The router left no violations, after 2,951 s on 8 threads. The ECO stage
read its extraction of the routed top, in which setup was +2.6 ps at SS and hold was -13.0 ps at FF
at one endpoint. It delayed 25 groups of tile 4's row flops by one or two buffers, added hold and
repair buffers (408 new or resized cells), and routed 15,752 nets again. The reroute took 2,923 s
and ended with no violations. The whole sign-off run, with ``--record``, gave::

    fail setup/func/SS: -0.086273 ns (at least 0), out_ready[1] to tiles[0].rotation_tile/out_ready[1]; 4 of 11047 endpoints miss
    fail output_setup/func/SS: -0.013907 ns (at least 0), tiles[0].tile_reset_q$_DFF_P_/QN to in_ready[0]; 1 of 11137 endpoints miss
    fail port_skew/func/SS/clk: 0.047779 ns (at most 0.04715), steering/ready_q$_DFF_P_/CLK at 0.5816, mean 0.5338
    fail slew/func/TT: 140.93 ps (at most 60), tiles[0].input_stage/full_q$_SDFFE_PN0P_/CLK; 66 of 3675 pins over
    fail rule/V6.S.1-2-3: 37727 of 'Min. spacing between V6 : 45nm' at (525.01, 5.67) in angora_aut
    error drop/VDD: power.sources: ['M9', 27.0, 5.0] lies on no wire of VDD
    pass drop/VSS: 1.7217 % (at most 2), 12.1 mV at tiles[0].rotation_tile (60.678, 40.473)
    SIGNOFF FAIL angora_aut (not signed off): 25 passed; failed: ir, drc, slack, clocks

LVS, macros, structure, crossings, electrical, gatesim, bench, coverage, mutants, equiv, rtl,
placement, routing, grid, parasitics, power, sdc, constrained, exceptions, levels and goals pass.

.. list-table::
   :header-rows: 1

   * - Item
     - A5
     - A6
   * - IR drop, VSS
     - 2.74%
     - 1.72% (limit 2.0%)
   * - setup func/SS
     - -2.6 ps
     - -86.3 ps (4 endpoints)
   * - hold, worst (FF)
     - -19.4 ps, 55 endpoints
     - +9.7 ps
   * - slew over the limit (SS and FF)
     - 14 pins, 325.5 ps
     - none
   * - clock-pin slew at TT
     - 197.6 ps, 24 pins
     - 140.9 ps, 66 pins
   * - port skew
     - within 47.15 ps
     - 47.8 ps at one register
   * - DRC
     - not run
     - 37,727 V6 spacing markers

Causes:

* Setup into the tiles. Flat timing of both levels (``make check-flat-timing``) puts the flops of
  tiles 0 to 5 between 45 and 75 ps ahead of the top's flops at SS, against 47.2 ps. The tile clock
  branch was balanced at the clock tree stage against M5 wires. Routed on M4 to M7 it is 50 to
  110 ps faster, while the top's tree, on shorter nets, is not. The ``out_ready`` paths have the
  least room, because the tile expects them 600 ps after its clock and the top delivers them 470 ps
  after its mean plus the port buffer and wire. Run A7 below adds a stage for this.
* Output setup. The path from a tile's reset copy through the tile's ``rst_n`` to ``in_ready`` arc
  and the top's ready logic to ``in_ready[0]`` misses by 13.9 ps.
* Clock slew. The free-running flops of two input registers still share one leaf net of about
  150 um behind a buffer that the tree's wire repair added. The 30 um cluster limit therefore did
  not reach them. They need separate leaf buffers, placed like the tile clock branch.
* DRC. The V6 markers lie in the M2 to M7 via stacks of the band rails, where pdngen puts the V6
  cuts 34 nm apart against 45 nm. That connection needs a wider cut pitch, as the tiles' M6 to M7
  connection already has.
* IR on VDD. One of the two VDD M9 straps under each bump column (at the column plus 2.1 um) is not
  in the grid, and the run stopped on a feed point that lay on no VDD wire. VSS, whose straps are
  all present, reads 1.72% against 2.0%. With each VDD pad fed through its one strap, a run of the
  ir check alone (``--only ir``) on the same layout read::

      pass drop/VDD: 1.8107 % (at most 2), 12.7 mV at tiles[7].rotation_tile (909.414, 40.857)
      pass drop/VSS: 1.7217 % (at most 2), 12.1 mV at tiles[0].rotation_tile (60.678, 40.473)

  The reason that pdngen leaves this strap out was found in A8 (see below).

Two checks were not run in A6: antenna, because the kit has no rules, and faults, because none are
listed.

A7: each tile's clock pin aligned against the routed wires
----------------------------------------------------------

A7 is A6 with the new stage ``flow/angora_aut/tile_clock.tcl`` between the ECO stage and the final
database (commit 3a24ed8). The stage reads the layout of the ECO stage and its extraction. It
compares the flops of each tile (clock pin plus the view's insertion delay of 196.7 ps) with the
late mean of the top's flops (570.1 ps at SS). It then puts one BUFx12 in front of the tile's clock
pin for each 25 ps of lag::

    flow: tiles\[0\].rotation_tile: clock pin at 293.0 ps, flops at 489.7 ps, 3 buffers
    flow: tiles\[7\].rotation_tile: clock pin at 319.3 ps, flops at 516.1 ps, 2 buffers
    flow: 24 nets to route again
    flow: 0 violations left by the router

Flat timing (``make check-flat-timing``) now passes in all four corner and mode runs. At SS the
tiles are within 17.3 to 44.2 ps of the top's flops, and boundary setup is +46.8 ps. Hold is
+12.6 ps at FF. A sign-off run limited to slack, clocks, electrical, lvs, routing and macros failed
these items::

    fail setup/func/SS: -0.027945 ns (at least 0), out_ready[1] to tiles[0].rotation_tile/out_ready[1]; 1 of 11047 endpoints miss
    fail output_setup/func/SS: -0.013199 ns (at least 0), tiles[0].tile_reset_q$_DFF_P_/QN to in_ready[0]; 1 of 11137 endpoints miss

The electrical, lvs, routing and macros checks passed. In the clocks check port skew now passes,
and the clock-pin slew of the free-running flops is unchanged (140.9 ps on 66 pins at TT). The lag
was rounded to whole buffers. Tiles 4 to 7 therefore still sit about 41 to 44 ps ahead, and the
``out_ready`` path of tile 0 needs its flops a little later than the mean rather than 17 ps ahead of
it. No whole sign-off run has been made on A7.

.. list-table::
   :header-rows: 1

   * - Item
     - A6
     - A7
   * - setup func/SS
     - -86.3 ps, 4 endpoints
     - -27.9 ps, 1 endpoint
   * - output setup func/SS
     - -13.9 ps
     - -13.2 ps
   * - tile flops against the top's, SS (flat timing)
     - -45.1 to -75.2 ps
     - -17.3 to -44.2 ps
   * - port skew
     - 47.8 ps at one register
     - within 47.15 ps
   * - clock-pin slew at TT
     - 140.9 ps, 66 pins
     - 140.9 ps, 66 pins

The two failing paths of A7, read stage by stage from the sign-off report (func, SS, times in ps
from the launch edge):

.. list-table:: ``out_ready[1]`` to tile 0, slack -27.9 ps
   :header-rows: 1

   * - Stage
     - Delay
     - Note
   * - mean clock arrival of the port registers
     - 570.6
     - reference of the port budgets
   * - input budget
     - 470.0
     -
   * - port, driver model into 19 fF
     - 47.2
     - 52 um of wire to the port buffer
   * - port buffer ``input3724`` (BUFx6f)
     - 28.9
     - upsized by the ECO and moved 51 um into the south band by its legalization
   * - wire back to the tile pin
     - 28.2
     - 17 fF, 49 um
   * - required at the tile pin
     - 1117.0
     - tile clock pin at 316.8 (four branch buffers and three trim buffers), less 30.0 uncertainty
       and 112.7 of the tile view's setup arc

Of the 104.3 ps that the top spends between the port and the tile pin, about 75 ps are the detour
through the south band. The rest of the miss is the tile's clock offset. Its flops came 14.4 ps
ahead of the top's mean, whereas the ``out_ready`` budget of the tile assumes them no earlier.

.. list-table:: tile 0's reset copy to ``in_ready[0]``, slack -13.2 ps
   :header-rows: 1

   * - Stage
     - Delay
     - Note
   * - clock at ``tiles[0].tile_reset_q``
     - 604.7
     - 34 ps after the mean, at the end of the 150 um leaf, 43 ps of it wire
   * - ``tile_reset_q`` to QN, inverter
     - 119.6
     -
   * - tile arc ``rst_n`` to ``in_ready``
     - 104.9
     - the tile's in_ready gate
   * - hold buffer ``hold34281`` (HB4xp67)
     - 93.1
     - added by the ECO's hold repair while the tiles were 45 to 75 ps early
   * - inverter, AO21, NOR2, port buffer
     - 104.5
     - the top's in_ready gate
   * - required at ``in_ready[0]``
     - 1013.6
     - 943 + 570.6 - 30 - 470

The hold buffer and the long leaf account for about 130 ps, ten times the miss. Both follow from
the order of the stages. The ECO repaired hold against tiles that the tile clock stage then moved,
and the leaf was left by the tree builder's net repair.

A8: clock estimates, leaf drivers, alignment before the ECO's repairs, and the fixed grid
-----------------------------------------------------------------------------------------

A8 rebuilt the top from its floorplan (commits 4ce6142 to 5f7c7cc) with these changes:

- The grid draws each M9 strap group in one command. With the group split into two commands,
  pdngen had dropped the VDD strap 2.1 um east of each bump column and the last VSS strap between
  columns. It removes a strap of a later command within about 2 um of a strap of the other supply.
  The band's M2 to M7 connection spreads its V6 cuts to 78 nm. Each rail is fed through the two
  straps of its supply under each pad.
- The clock tree stage times the tile branch with the extracted figure of its M4 wires (18.9
  ohm/um, 0.114 fF/um, measured on A7) and the top's tree with the M5 figure, which came within
  16 ps of A7's extraction, where the M5 figure put the branch 60 ps late. The global route keeps
  the tree stage's clock figure. With the platform's 51 ohm/um there, its hold repair had added
  10,274 hold buffers in A6. In A8 the top has 17,584 logic cells at global route against 27,815.
- Leaf nets that span more than 40 um are cut into groups, each with a separate driver (16 leaves
  and 36 buffers at the tree stage, among them the 150 um leaf of input registers 0 and 1).
- The ECO aligns the tiles on the extracted layout before its repairs, and a port buffer that
  legalizing would move more than 10 um keeps its old size.

The first ECO stopped in setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver tiles\[0\].tile_reset_q$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'tiles\[0\].input_stage/_1116_/Y'
        and net 'tiles\[0\].input_stage/_0558_' at grid (65835, 3135): found route to 1 pins, expected 2

Rebuffering reads a net's global route, and hold repair had just changed that net. The ECO now
routes the changed nets globally between the two repairs. The same ECO found that the routed
branch brought the tiles 1 to 30 ps after the top's mean, with the east tiles latest. Buffers in
front of the tiles cannot undo this. The alignment now first delays the top's tree by a BUFx12 at
the root when a tile comes more than 15 ps after the aim, and then delays the others::

    flow: top flops at 495.3 ps late mean, tile insertion 196.7 ps, aim 500.3 ps
    flow: 1 buffers at the root: top flops at 507.5 ps late mean, aim 512.5 ps
    flow: tiles\[0\].rotation_tile: flops at 485.3 ps, now 510.9 ps after 1 buffers, the last a BUFx4
    flow: tiles\[6\].rotation_tile: flops at 514.0 ps, now 514.0 ps after 0 buffers, the last a none

The whole sign-off run of A8 (commit 5f7c7cc, with ``--record``) gives::

    SIGNOFF FAIL angora_aut (not signed off): 26 passed; failed: drc, clocks; open: slack
    fail setup/func/SS: -0.007702 ns (at least 0), out_ready[22] to tiles[7].rotation_tile/out_ready[1]; 4 of 11047 endpoints miss
    fail output_setup/func/SS: -0.022166 ns (at least 0), tiles[4].tile_reset_q$_DFF_P_/QN to in_ready[4]; 2 of 11137 endpoints miss
    fail port_skew/func/SS/clk: 0.098481 ns (at most 0.04715), tiles[0].input_stage/full_q$_SDFFE_PN0P_/CLK at 0.5817, mean 0.4833; 21 of 3665 port registers over
    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row angora_aut:drc:rule/V6.S.1-2-3: remove the row
    fail pending/slew/*: nothing fails under the pending row angora_aut:clocks:slew/*: remove the row

The grid, the V6 cut pitch and the feed points closed DRC and IR. The deck finds no marker, and IR
reads 1.54% on VDD and 1.67% on VSS against 2.0%, with each pad fed through its two straps. The
clock-pin slew that sign-off judges passes. The drc and clocks checks fail on those two pending
rows, which are now removed, and clocks also fails on port skew.

The leaf drivers fixed the slew but not the latency of the free-running flops. Their groups still
hang on the net of 120 to 150 um that the tree builder's net repair drew, now each through a BUFx4.
The wire of that net puts them 61 to 98 ps after the mean. This causes the port skew miss and most
of the output setup miss. The two setup misses are as follows:

- At ``in_ready[4]`` the clock of the reset copy arrives at 577.6 ps against the mean of 516.7 ps.
  Hold repair put a 96 ps HB4 on the tile's ``in_ready`` path, because the full flag that captures
  it is clocked as late.
- On the ``out_ready[22]`` path a 77 ps HB4 sits between the port and its buffer, and tile 7 came
  16.5 ps ahead of the top's mean after the last trim.

Of the project's checks on A8, scan shift through all 64 chains and four-state reset on RTL and
netlists pass, and so do utilization, SLVT share and chain lengths. Flat timing fails at SS in the
functional mode by 8.1 ps. The failing path runs from the reset copy of tile 0 through the tile's
``rst_n`` to ``in_ready`` arc to ``steering/ready_q`` and has the same late clock. Boundary budgets
and clock slew are new checks, with these results:

.. list-table:: Top's share of each tile budget, A8, SS, from the top's mean (allowance 15 ps)
   :header-rows: 1

   * - Tile port
     - Tile budget
     - Top's share
     - Margin
   * - ``out_ready``
     - 600 ps input
     - 575.8 ps
     - +9.2 ps
   * - ``in_data``
     - 200 ps input
     - 163.2 ps
     - +21.8 ps
   * - ``in_cfg``
     - 200 ps input
     - 115.8 ps
     - +69.2 ps
   * - ``in_valid``
     - 200 ps input
     - 212.9 ps
     - -27.9 ps
   * - ``rst_n``
     - 200 ps input
     - 209.4 ps
     - -24.4 ps
   * - ``in_ready``
     - 600 ps output
     - 679.1 ps
     - -94.1 ps
   * - ``out_data``, ``out_addr``, ``out_valid``
     - 460 ps output
     - 411.9 ps
     - +33.1 ps

.. list-table:: Worst clock-pin slew, A8 (registers, clock gates and tile pins)
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - tile
     - 42.1 ps
     - 33.9 ps
     - 30.5 ps
   * - top
     - 124.4 ps
     - 122.3 ps
     - 122.4 ps

The top's worst pin is tile 0's row clock gate, whose net of 130 um the tree builder shares with
the gate of the next input register. Its registers meet the limit, and sign-off, which judges
register clock pins, passes. The tiles came within -16.5 to +4.7 ps of the top's mean at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - A7
     - A8
   * - setup func/SS
     - -27.9 ps, 1 endpoint
     - -7.7 ps, 4 endpoints
   * - output setup func/SS
     - -13.2 ps
     - -22.2 ps
   * - port skew
     - within 47.15 ps
     - 98.5 ps, 21 registers
   * - clock-pin slew at TT (sign-off, register clock pins)
     - 140.9 ps, 66 pins
     - 39.5 ps
   * - DRC (deck)
     - 37,727 V6 markers (A6)
     - none
   * - IR, VDD / VSS, limit 2.0%
     - 1.81% / 1.72% (A6, one VDD strap)
     - 1.54% / 1.67%
   * - hold buffers, logic cells at global route
     - 18,889, 27,815 (A6)
     - 8,615 after the tree, 17,584
   * - top cells after routing
     - 43,096 (A6)
     - 32,588

.. image:: top_layout.png

The picture shows the routed top of A8 (970.1 x 69.4 um), drawn from its GDS. The M8 and M9 grid
covers the die, and the keep-outs of the tiles show at their southwest corners.

The long nets come from the tree builder's net repair, which drives the free-running flops of
two input registers, or the clock gates of two, from one buffer over 110 to 150 um. A trial of
the tree stage with ``-distance_between_buffers 60`` on the A8 placement left all nine of these
nets in place, because net repair draws them after the tree. That option is no fix.

The leaf cut now also takes the nets of the clock gates. When a group lies more than 50 um from
the driver, the cut puts a BUFx12 halfway to the driver in front of the group buffer. At the tree
stage on the A8 placement, with placement estimates, no net of the cut leaves spans more than
75 um, and the pins of the clock gates read at most 33 ps of slew. The late arrivals of the top's
flops span 525 to 589 ps, against 491 to 573 ps with A8's tree stage. This tree is not yet routed.

The global route stage on that tree stopped in its first ``insert_buffer`` with signal 11 in
``Opendp::pointOffMacro``, because the detailed placer had not run in that session. A6 to A8 had
not delayed an early group in that stage. The stage now legalizes once before it inserts its
buffers. Run again, it gives the following results:

.. list-table:: Global route, A8 against the trial tree
   :header-rows: 1

   * - Item
     - A8
     - trial
   * - setup after global route, before repair
     - -17.1 ps
     - -74.5 ps
   * - setup after repair and the second global route
     - -58.2 ps
     - -48.7 ps
   * - mean register arrival at SS, global-route estimate
     - 522.6 ps
     - 571.5 ps
   * - logic cells
     - 17,584
     - 24,157

The worst paths are the same in both. They run from ``in_valid`` into the enable of a row clock
gate and from ``cfg_valid`` into a pending flag, and the ECO of A8 closed them. The later mean costs
6,573 more hold buffers on the input ports, whose minimum delay counts from it.

The next steps are a run of the top with this tree and tile budgets set again from the shares.
The ``rst_n``, ``in_valid`` and ``in_ready`` budgets need more room, which the ``rst_n`` to
``in_ready`` arc inside the tile cannot give.

Two checks were not run on A8: antenna, because the kit has no rules, and faults, because none are
listed.


A9: the first clean make signoff
--------------------------------

A9 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit a573950 with an empty build
folder. Its flow is that of aef3e05, with the IR maps and the hand-off views added to the target.
It was the first routed run of the leaf cut of be04ad8.

The tile was built again from RTL in 35 minutes (synthesis 25 s, detailed route 701 s, ECO 742 s).
Its final DEF and netlist match those of the tile in the working build byte for byte, so the
tile's flow repeats at 8 threads. The top's stages took these times:

.. list-table:: Top stages of A9, 8 threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - 2 min
     - 8,372 cells after synthesis
   * - clock tree
     - 210 s
     - 64 leaf buffers, 35 early groups delayed
   * - global route
     - 204 s
     - setup -54.7 ps after repair, 18,153 logic cells, no overflow
   * - detailed route
     - 3,473 s
     - no violations, peak memory 41.3 GB
   * - ECO
     - 2,300 s
     - setup +8.7 ps and hold +12.0 ps on its estimate, 20,945 nets routed again, no violations
   * - tile clock stage
     - stopped
     - DRT-1231

The router's stubborn-tile passes took 41.3 GB. A second run of the same stage, started beside it in
the working build, was stopped by the kernel at that pass::

    Out of memory: Killed process 22992 (openroad.bin) total-vm:33740380kB, anon-rss:32975764kB

Two detailed routes of the top do not fit in the machine's 47 GB at the same time.

The ECO found the tiles 27 to 59 ps ahead of the top's flops on the routed layout and closed that
with 18 buffers in front of the tile clock pins::

    flow: before the ECO, slow corner: setup WNS -30.7 ps, TNS -139.7 ps; hold WNS 12.2 ps, TNS 0.0 ps
    flow: before the ECO, fast corner: setup WNS 129.0 ps, TNS 0.0 ps; hold WNS -8.9 ps, TNS -476.1 ps
    flow: top flops at 567.3 ps late mean, tile insertion 220.6 ps, aim 572.3 ps
    flow: tiles\[0\].rotation_tile: flops at 508.3 ps, now 573.2 ps after 3 buffers, the last a BUFx3
    flow: tiles\[7\].rotation_tile: flops at 539.6 ps, now 575.7 ps after 2 buffers, the last a BUFx6f

The tile clock stage then added 6 buffers against the ECO's routed wires and stopped in the router::

    [ERROR DRT-1231] Pin tiles\[5\].tile_reset_q$_DFF_P_/SE does not have access point

``make signoff`` ended there, so A9 has no sign-off verdict. The stage had routed only the 12 nets of
its new buffers again. With every net that has a pin within 2 um of a new buffer (139 nets, commit
b18c46f) the router stopped again on the same pin, which lies 11 um from the nearest new buffer.
The stage now reads the failing cell from the router's log, removes the wires of its nets and
routes again, at most three times (commit 370acc0).

The early tiles have a plain cause. The tree stage times the tile branch with the M4 figure and
the top's tree with the M5 figure. Both agree with A9's extraction before the ECO:

.. list-table:: Clock arrivals at SS on A9's routed top, before the ECO
   :header-rows: 1

   * - Point
     - Extraction
     - M4 figure
     - M5 figure
   * - first branch buffer
     - 99.6 ps
     - 103.1 ps
     - 114.1 ps
   * - tile clock pins
     - 287.7 to 320.2 ps
     - 304.1 to 305.7 ps
     - 364.4 to 366.6 ps
   * - late mean of the top's flops
     - 567.3 ps
     - 522.3 ps
     - 575.9 ps

The tree stage set its root chain against these figures and put the tile flops 0.0 ps after the
top's mean at 530.4 ps. The leaf cut and the early-register loop came after that and moved the
mean to 574.9 ps, while the tiles stayed. The balance now comes last in the tree stage, and a
branch that is early gets BUFx12 buffers at its own root (commit 5de4ccf). The tree report also
gave the tile pins with the M5 figure (363.5 to 364.3 ps) and now uses the M4 figure.

The ECO had routed 20,945 nets again for 93 changed cells, in 35 minutes and 38.7 GB. Its rule
takes the nets of every cell within 2 um of a changed cell, and the buffers in front of the tile
clock pins brought in every pin of each tile. A tile now counts only with its pins within 2 um of a
changed cell (commit 5de4ccf).


A10: the tile branch balanced after the leaf cut
------------------------------------------------

A10 rebuilt the top in the working build from its clock tree, on the placement of A9, with the
balance of commit 5de4ccf and the ECO's narrower reroute rule. The tree stage put one BUFx12 at the
root of the tile branch::

    flow: tile flops at 535.9 ps, top flops at 553.9 ps late mean
    flow: 1 buffers to add at the root of the tile branch
    flow: after the chain the tile flops come 10.7 ps after the top's

.. list-table:: A9 against A10, top
   :header-rows: 1

   * - Item
     - A9
     - A10
   * - setup after repair at global route
     - -54.7 ps
     - -45.3 ps
   * - hold at FF after global route
     - +11.0 ps
     - -12.3 ps, top row flops into the tiles
   * - detailed route
     - 3,473 s, no violations
     - 3,002 s, no violations
   * - routed tiles against the top's mean, before the ECO
     - 27 to 59 ps early
     - 20 ps early to 12 ps late
   * - setup and hold (FF) before the ECO, extracted
     - -30.7 ps, -8.9 ps
     - -51.4 ps, +7.2 ps
   * - buffers added by the ECO at the tile clock pins
     - 18
     - 9, and one BUFx12 at the root of the top's tree
   * - nets routed again by the ECO
     - 20,945 in 35 min, 38.7 GB
     - 7,841 in 32 min, 35.1 GB

At global route the tiles sat late at FF, where their long branch loses less than the top's cells,
and the top's row flops missed hold into the tiles by up to 12.3 ps. The ECO repairs hold against
its extraction and ended at +12.0 ps on its estimate.

The ECO's router finished with no violations, but the stage failed::

    [ERROR FLW-0985] 5 routing violations left; the database is kept as 5_3_eco_failed.odb

The five markers were congestion markers of the incremental global route at the clock root
(usage 200 on a column of 5 to 10 tracks), not router violations. The ECO and the tile clock stage
now count only the router's markers (commit af7e83c). The database that the stage had kept was
taken as its output, and its stamp was written again with the corrected script.

After the ECO's reroute, tiles 2 to 7 came 18 to 23 ps ahead of its aim again, tiles 6 and 7
without any buffer of their own. The ECO reroutes the branch nets that feed its new buffers, and
they came out faster than before. A9 showed the same. The tile clock stage added 6 buffers and
stopped three times::

    [ERROR DRT-1231] Pin tiles\[4\].input_stage/row_q\[359\]$_DFF_P_/SE does not have access point
    flow: attempt 1 stopped at tiles\[4\].input_stage/row_q\[359\]$_DFF_P_, 5 of its nets to route again
    [ERROR DRT-1231] Pin tiles\[5\].input_stage/row_q\[418\]$_DFF_P_/SE does not have access point
    flow: attempt 2 stopped at tiles\[5\].input_stage/row_q\[418\]$_DFF_P_, 5 of its nets to route again
    flow: 411 violations left by the router

Each attempt met a new scan enable pin, and the third call of the router in the same session
ended after three passes with 411 violations. Removing the wires of the failing cell does not
converge, so the tile clock stage has no working route in A10.

To read where the top stands, A10's ECO database was copied in a scratch folder to the tile clock
stage's output, taken through the final stage and GDS, and given to ``signoff run`` without
``--record``. This run, A10e, is outside the committed flow, and its figures lack the tile clock
stage. The lines that it and the project's checks gave::

    SIGNOFF FAIL angora_aut (not signed off): 26 passed; failed: slack, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults
    fail hold/func/FF: -0.005212 ns (at least 0), in_valid[0] to tiles[0].input_stage/full_q$_SDFFE_PN0P_/D; 1 of 11046 endpoints miss, by 0.005212 ns in all
    fail hold/shift/FF: -0.004537 ns (at least 0), in_valid[0] to tiles[0].input_stage/full_q$_SDFFE_PN0P_/D; 1 of 11046 endpoints miss, by 0.004537 ns in all
    fail pending/setup/func/SS: nothing fails under the pending row angora_aut:slack:setup/func/SS: remove the row
    fail pending/output_setup/func/SS: nothing fails under the pending row angora_aut:slack:output_setup/func/SS: remove the row
    fail angora_tile: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  drc          3 of 3 items passed, 1461 s

    PASS  lvs          7 of 7 items passed, 456 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  electrical   13 of 13 items passed, 116 s
    FAIL  clocks       10 of 11 items passed, 984 s
            fail pending/port_skew/*: nothing fails under the pending row angora_aut:clocks:port_skew/*: remove the row
    boundary: in_ready   top takes  629.1 ps of the   600 ps budget, margin  -44.1 ps at tiles[0].rotation_tile/in_ready: FAIL
    boundary: in_valid   top takes  160.6 ps of the   200 ps budget, margin  +24.4 ps at tiles[7].rotation_tile/in_valid: pass
    boundary: rst_n      top takes  143.7 ps of the   200 ps budget, margin  +41.3 ps at tiles[0].rotation_tile/rst_n: pass
    clock slew angora_aut SS: worst 76.4 ps at tiles[3].input_stage/row_q[279]$_DFF_P_/CLK over 3692 clock pins, limit 60 ps; 87.3 ps at tile_clock_1_1_buffer/A anywhere in the tree: FAIL

.. list-table:: A8 against A10e, top
   :header-rows: 1

   * - Item
     - A8
     - A10e
   * - setup func/SS, worst path in the reports
     - -22.2 ps (output setup)
     - +23.6 ps
   * - hold func/FF
     - +10.0 ps
     - -5.2 ps, ``in_valid[0]`` to tile 0's full flag
   * - port skew
     - 98.5 ps, 21 registers
     - within 47.15 ps
   * - top's share of ``in_ready``, ``in_valid``, ``rst_n``
     - 679.1, 212.9, 209.4 ps
     - 629.1, 160.6, 143.7 ps
   * - top's share of ``in_data`` (budget 200 ps)
     - 163.2 ps
     - 201.6 ps
   * - tiles against the top's mean
     - -16.5 to +4.7 ps
     - -19.8 to +1.9 ps, no tile clock stage
   * - worst clock-pin slew, SS / TT / FF
     - 124.4 / 122.3 / 122.4 ps at a clock gate
     - 76.4 / 54.3 / 43.9 ps at a row flop

The levels check fails because the scratch folder held no tile sign-off run of its own, and the
record check because A10e's figures differ from A8's recorded ones (setup +23.6 ps against
-22.2 ps, and 28.1 mW of power against 158.9 mW, since the tile's power in the scratch folder came
from its Liberty view alone). The leaf cut closed port skew and the late free-running flops, and
the clock gates' slew with them.
The output setup miss at ``in_ready`` is gone, but the top still takes 29 ps more than the tile's
600 ps ``in_ready`` budget gives. The tiles now sit late at FF, so the top's row flops into the
tiles need hold buffers, which bring ``in_data`` to 201.6 ps. Hold at FF misses by 5.2 ps where
``in_valid`` meets a full flag. The row flops' leaves read 76.4 ps of slew at SS.

The next steps are a tile clock stage that routes (or a trim inside the ECO, before its one route),
the branch nets kept as the ECO found them, hold repair with the fast corner's own balance, a
repeater on the longest row leaves, and the tile budgets of ``in_ready`` and ``in_data`` set from
these shares. The global route stage's second congestion report was never written, because
``tee`` does not substitute the variable in its braced command. This is fixed in the next commit.

A10h: hold at the fast corner without new cells
-----------------------------------------------

A10e's one hold miss was a port path that the ECO had passed. The ECO reads both corners, then
its constraints and only then the extraction. The port budgets count from one register that
``at_mean_arrival`` chooses when the constraints are read, and without wires it chose
``tiles[7].input_stage/row_q[347]``, which stands 30 ps after the mean at SS and 23 ps after it
at FF. Read in a session of the fast corner alone with the wires first, as sign-off reads it,
the same database gives sign-off's figure::

    two corners, constraints first   fast corner: hold WNS 7.6 ps
    two corners, wires first         fast corner: hold WNS -2.8 ps
    fast corner alone, wires first   func mode, fast corner: hold WNS -5.2 ps

The boundary check had the same fault, and read 30 ps less of the ``in_ready`` share than
there is (629.1 against 659.5 ps on A10e).

The tile clock stage, which could not route its trim, is replaced by a stage that adds no cell
and changes no wire (commit 980b189). It reads the slow corner's setup slack in one session, then
each mode's hold in a session of the fast corner alone, and on each endpoint under 3 ps of hold
slack it takes SLVT cells of the data path back to LVT, or the capture flop's leaf buffer and the
buffers above it that drive nothing else from LVT to SLVT. On A10's ECO database it made five
swaps::

    flow: func mode, fast corner: hold WNS -5.2 ps, TNS -5.2 ps before the swaps
    flow: tiles[0].input_stage/full_q$_SDFFE_PN0P_/D: hold21671 to BUFx4_ASAP7_75t_L, -5.2 to -4.0 ps
    flow: tiles[0].input_stage/full_q$_SDFFE_PN0P_/D: clock_leaf_buffer15263 to BUFx4_ASAP7_75t_SL, -4.0 to -1.4 ps
    flow: tiles[0].input_stage/full_q$_SDFFE_PN0P_/D: clock_leaf_repeater15264 to BUFx12_ASAP7_75t_SL, -1.4 to 1.6 ps
    flow: tiles[7].input_stage/full_q$_SDFFE_PN0P_/D: hold21683 to BUFx4_ASAP7_75t_L, 1.4 to 2.7 ps
    flow: tiles[7].input_stage/full_q$_SDFFE_PN0P_/D: clock_leaf_buffer15249 to BUFx4_ASAP7_75t_SL, 2.7 to 5.0 ps
    flow: func mode, fast corner: hold WNS 1.6 ps, TNS 0.0 ps after 5 swaps
    flow: shift mode, fast corner: hold WNS 13.5 ps, TNS 0.0 ps before the swaps
    flow: setup at the slow corner: setup WNS 23.6 ps, TNS 0.0 ps

That database went through the final stage and GDS in the scratch folder of A10e, and through
the timing, routing and LVS checks of the sign-off command (run A10h, without DRC, IR, the
function checks and ``--record``). Its slack check fails only on the two pending rows that A10e
had already emptied, which commit 980b189 removes:

.. list-table:: A10e against A10h, top, sign-off's reports
   :header-rows: 1

   * - Item
     - A10e
     - A10h
   * - hold func/FF
     - -5.2 ps
     - +1.6 ps
   * - hold shift/FF
     - -4.5 ps
     - +2.3 ps
   * - hold func/SS
     - +27.3 ps
     - +27.8 ps
   * - setup func/SS
     - +23.6 ps
     - +23.6 ps
   * - setup shift/SS
     - +4,550 ps
     - +4,550 ps
   * - port skew func/SS, worst port register
     - 47.145 ps, ``tiles[0].input_stage/row_q[14]``
     - 47.150 ps, the same register (limit 47.15 ps)

The clocks check of A10h failed where A10e had passed::

    fail port_skew/func/SS/clk: 0.04715 ns (at most 0.04715), tiles[0].input_stage/row_q[14]$_DFF_P_/CLK at 0.5719, mean 0.5248; 1 of 3665 port registers over

A row flop of tile 0 had stood 0.005 ps inside the limit in A10e, and the two full flags that the
hold swaps clocked sooner moved the mean of the 3,665 port registers by that much. The stage
therefore starts with a session at SS that takes a leaf buffer to SLVT where all of its registers
stand more than 40 ps after the mean, each keeps 15 ps of setup slack, and none moves further
from the mean (commit f5f61e5). On A10's ECO database::

    flow: worst register 47.15 ps from the mean before the swaps
    flow: clock_leaf_net15222: clock_leaf_buffer15223 to BUFx8_ASAP7_75t_SL, worst offset 47.15 to 41.57 ps
    flow: worst register 41.38 ps from the mean after 3 swaps; setup WNS 23.5 ps
    flow: func mode, fast corner: hold WNS 1.6 ps, TNS 0.0 ps after 4 swaps
    flow: shift mode, fast corner: hold WNS 13.5 ps, TNS 0.0 ps before the swaps

The project's flat timing check passes on A10h: setup at SS +109.8 ps and hold at FF +11.4 ps
across the tile boundary, from the tile's ``in_ready`` flop into a full flag. The boundary check,
now reading the wires before the constraints, gives 659.4 ps for ``in_ready`` and 201.6 ps for
``in_data``. Both shares hold a hold buffer of about 90 ps at SS. The one on ``in_data``
(``hold24348``) came from the global route's repair, whose estimate read the top's row flops
12.3 ps short of hold into the tiles at FF. Flat timing now reads at least 49.1 ps of hold slack
at FF on every path from the top into the tiles. The one on ``in_ready`` (``hold24548``) came from
the ECO's repair, in the session that timed the ports against a register 23 ps after the fast
corner's mean. Which endpoint it served there was not read. The DRC, IR and function checks were not run on A10h, and it has no record in
``runs/signoff.csv``.
