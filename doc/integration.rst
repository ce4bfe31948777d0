Angora-AUT integration notes
============================

The Angora-AUT cluster is a hard block of 970.092 x 69.390 um (67,315 um2). Eight rotation tiles
(``angora_tile``, 113.292 x 48.6 um each) stand in one row in R0, with tile k's lower-left corner
at (4.032 + 121.248k, 17.280) um from the lower-left corner of the cluster. The top's logic lies in
a south band under the tiles, and the port buffers of the output links in a north band above them.
The cluster has one clock domain, whose setup is timed at SS (0.63 V, 100 C). Signals route on M1 to
M7, and M8 and M9 carry only power, across the whole die.

The function, the ports and the handshakes are given in the specification (*Angora-AUT
specification*) and in the interface document (*Angora-AUT interface*). Each measured figure
names the run that made it. The runs are recorded in *Top back end and sign-off* and *Tile
sign-off*. Both levels passed sign-off, and every check of the project passed, in run A13 at
commit 32c1c90, which is release 1.0 of the cluster.


Pins
----

The signal pins sit on the south and north edges, and the east and west edges carry none. A pin
is 0.144 um deep, lies on a track of M3 or M5, and the two layers alternate along the edge. The
pins of a link stand directly under or over the tile pins that they serve, on the same layer.

=====  ========================================================================  ======  ======
Edge   Ports                                                                     Pins    Layers
=====  ========================================================================  ======  ======
south  ``in_data``, ``in_valid``, ``in_ready`` of the eight input links          3,600   M3, M5
south  ``cfg_data``, ``cfg_tiles``, ``cfg_valid``, ``cfg_ready``                 58      M3, M5
south  ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``              5       M3, M5
south  ``scan_in[0:63]``, ``scan_out[0:7]``                                      72      M3, M5
north  ``out_data``, ``out_addr``, ``out_valid``, ``out_ready`` of the 24 links  11,088  M3, M5
north  ``scan_out[8:63]``                                                        56      M3, M5
=====  ========================================================================  ======  ======

The clock, reset, test and configuration pins form one group in the middle of the south edge,
between x = 481.2 and 500.9 um, over the channel between tiles 3 and 4 and tile 4's keep-out.
``clk`` is at x = 481.221 um and ``scan_clk`` at x = 481.548 um. The pins of input link k lie
under tile k, and those of its output links over it.


Power grid and bumps
--------------------

Bump array
~~~~~~~~~~

The grid and all IR figures of the cluster assume a bump array on a 50 um pitch in both directions,
with its origin at (25, 10) um from the lower-left corner of the cluster. Bump (i, j) stands at
(25 + 50i, 10 + 50j) um and carries VDD when i + j is even and VSS otherwise. Two rows land on the
cluster, each with 19 bumps from x = 25 to 925 um:

=========  ===========================  ===========================
Row        VDD                          VSS
=========  ===========================  ===========================
y = 10 um  x = 25, 125, ... 925 um      x = 75, 175, ... 875 um
y = 60 um  x = 75, 175, ... 875 um      x = 25, 125, ... 925 um
=========  ===========================  ===========================

Each rail thus has a bump every 50 um along the cluster. The IR analysis feeds each bump through
a 16 um square pad on M9, centred on the bump. The cluster draws no pads, and its database has
no supply ports (run A7). Your bumps or redistribution layer connect to the M9 straps under the
pads.

Grid
~~~~

The supply pins of the tiles are horizontal M6 straps, nine VDD and nine VSS per tile. The top
connects to each of them from M7 and spreads the current from the bumps through M8 and M9:

=====  ==========  ========  ======================================================================
Layer  Direction   Width     Placement
=====  ==========  ========  ======================================================================
M7     vertical    0.544 um  a VDD, VSS pair every 5.4 um across the cluster
M8     horizontal  1.9 um    a pair every 6 um, VSS centred at y = 2.08 + 6n um, VDD at 5.08 + 6n um
M9     vertical    3.0 um    four under each bump column, at the column's x less 6.3 (VDD), less
                             2.1 (VSS), plus 2.1 (VDD) and plus 6.3 um (VSS)
M9     vertical    1.6 um    eight between columns, VDD and VSS alternating 4 um apart, VDD at the
                             column's x plus 11, 19, 27 and 35 um and VSS 4 um east of each
=====  ==========  ========  ======================================================================

The four 3 um straps span 15.6 um inside the 16 um pad, and a pad of either rail in either row
lands on two straps of its rail. Run A8 is the first with every strap in place. The grid of runs
A6 and A7 lacked the VDD strap at the column plus 2.1 um and the last VSS strap between columns.

IR drop
~~~~~~~

Static drop is limited to 3% of the supply, bump to cell, at 1.25 times the power of the peak
workload. At the power of the workload itself the limit is 2.4%. Of this, 2.0% is the share of the
top, from the bumps to the tile pins, and 0.4% is the share of the tile, as derived in the
specification (*Power grid and IR drop*).

=====  ==========================  ============  ===========================================
Level  Measured                    Limit         Run
=====  ==========================  ============  ===========================================
tile   VDD 0.23%, VSS 0.22%        0.4%          S6, A13
top    VDD 1.54%, VSS 1.67%        2.0%          A13
=====  ==========================  ============  ===========================================

The bump-to-cell maps of the eight tile placements (``make ir-maps``) are listed in the project
overview (*Angora-AUT*, *Status*).

Another offset against your bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above hold only where your bumps stand on the array above. A shift of the cluster by
100 um along x or y, or by 50 um along both, keeps each bump on its rail and over its straps. A
shift by 50 um along one axis alone swaps the rails of the bumps. The straps under a column carry
both rails and still meet the pads, but you need the last two changes below. At any other offset
the cluster needs all of them before its IR figures hold:

* The M9 straps must be moved under your bump columns. The grid script places them from its bump
  origin (25 um in x). Change that value and build the top again from its grid stage.
* Both bump rows must land on the die. The floorplan makes the die at least 68 um high for rows at
  y = 10 and 60 um with their 16 um pads, and another y offset can leave a row off the cluster.
* The feed points in the top's sign-off configuration must be moved to the new pads.
* The IR drop must be analysed again, because the drop depends on how far the current spreads in
  M8 and M9 from each pad to the tiles.


Sensor keep-outs
----------------

Each tile holds a keep-out of 12 x 12 um at its southwest corner for a thermal sensor and a
droop detector. No cell of the tile or of the top is placed there. The keep-outs of the cluster,
read from the database of run A7, are:

====  =====================  =====================
Tile  Lower left (um)        Upper right (um)
====  =====================  =====================
0     (4.032, 17.280)        (16.032, 29.280)
1     (125.280, 17.280)      (137.280, 29.280)
2     (246.528, 17.280)      (258.528, 29.280)
3     (367.776, 17.280)      (379.776, 29.280)
4     (489.024, 17.280)      (501.024, 29.280)
5     (610.272, 17.280)      (622.272, 29.280)
6     (731.520, 17.280)      (743.520, 29.280)
7     (852.768, 17.280)      (864.768, 29.280)
====  =====================  =====================

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - In the tile
     - At the top
   * - M1 to M5
     - free, with placement and routing blockages
     - free, blocked to the top's router
   * - M6
     - two VDD and two VSS straps of 0.288 um at y = 1.449 (VSS), 1.833 (VDD), 6.849 (VSS) and
       7.233 um (VDD) from the tile's origin, from x = 1.08 um
     - vias from M7 onto the tile's straps
   * - M7
     - not used
     - two or three VDD and two or three VSS straps
   * - M8
     - not used
     - VDD at y = 23.08 um, VSS at 20.08 and 26.08 um, and the edges of the VDD straps at 17.08
       and 29.08 um
   * - M9
     - not used
     - one or two straps of each rail, by the tile's bump offset

In run A7 no signal wire of the tile or of the top crosses a keep-out on any layer. The cluster has
no ports for the sensors. Their wires therefore enter the keep-out inside the top, on M1 to M5. The
south edge of a keep-out is the tile's south edge at y = 17.28 um, which faces the top's south
band, and its west edge faces the channel to the tile on its west (4.032 um of margin for tile 0).
No tile pin lies on a keep-out edge, because the first south pin of the tile stands 12.6 um from
its west edge.

In run A7 the 12 um wide strip of the south band under a keep-out carries 9 to 60 top nets on M2
(248 under tile 4, at the middle group) and the ``scan_in`` pin of the top chain under that tile.
Wires added there after routing therefore need an ECO route of the band.

A sensor supplied from the core rails can take VDD and VSS from the two pairs of tile M6 straps
that cross the keep-out, through vias from M5. The top feeds these straps from M7 inside the
keep-out, and the droop detector sees the tile's supply there. A separate supply must come in on
M1 to M5 with the signal wires, because the layers from M6 up carry the core grid.


Clocks, modes and reset
-----------------------

=============  ==============================  ==========  ==================  ========
Clock          Source                          Period      Uncertainty         Derate
=============  ==============================  ==========  ==================  ========
``clk``        core clock                      943 ps      30 ps setup, 8 ps   5% OCV
                                                           hold
``scan_clk``   test clock, asynchronous        10 ns       30 ps setup, 8 ps   5% OCV
                                                           hold
=============  ==============================  ==========  ==================  ========

=========  =============  ===========  =================  ==================
Mode       ``test_mode``  ``scan_en``  Clock at the root  Timed
=========  =============  ===========  =================  ==================
func       0              0            ``clk``            yes
shift      1              1            ``scan_clk``       yes
capture    1              0            ``scan_clk``       in the shift mode
=========  =============  ===========  =================  ==================

The clock mux at the root, in the middle of the south band, is an AO22x2 with an INVx2 on
``test_mode``, not a glitch-free switch. Hold ``test_mode`` static, and change it only while both
clocks are stopped low. The tiles have one clock pin, and the test clock reaches them on ``clk``.

The clock tree of the top is balanced against the flops in the tiles, and your tree ends at the
``clk`` pin of the cluster. At SS the clock reaches the flops of the top 554.6 ps after that pin on
average, and the flops in the tiles lie within -13.2 to +9.9 ps of them (run A13). The mean
arrival at the port registers, from which the port budgets count, is 519.2 ps at SS, 392.4 ps at
TT and 319.7 ps at FF (run A13).

``rst_n`` is asynchronous. It passes a two-flop synchronizer on the root clock and then one reset
stage per tile slot. It must be low at three successive rising edges of the root clock. Counting the
first edge that samples it low as edge 1, the handshakes close after edge 3 and the control
registers of the top and the tiles clear at edge 4. Counting the first edge that samples it high as
edge e, the first transfer can complete at edge e + 3. All networks are disabled after reset, and
you must send a configuration packet before the first limb. The edges are listed in the
specification (*Reset*). The top's reset values hold from edge 3 of a reset. After power-up,
``in_ready``, ``cfg_ready`` and ``out_valid`` are unknown until edge 3 of the first reset, which
needs the clock running, and the neighbours must not transfer before then.


Scan
----

The cluster is full scan with SDFH flops, in 64 chains of at most 500 flops. Chains 0 to 7
belong to the top. Chain 8 + 7k + c is chain c of tile k, which runs straight from the top's
``scan_in`` pin to its ``scan_out`` pin.

===========  ==================================================  ====================
Chains       Pins                                                Flops
===========  ==================================================  ====================
0 to 7, top  ``scan_in[k]`` on the south edge under tile k's     459, 459, 460, 459,
             keep-out, ``scan_out[k]`` in the channel east of    459, 460, 459, 460
             tile k, ``scan_in[4]`` and ``scan_out[3]`` in the
             middle group
8 to 63,     ``scan_in`` under the tile's pin on the south       459 each
tiles        edge, ``scan_out`` over it on the north edge
===========  ==================================================  ====================

Shift runs on ``scan_clk`` at 10 ns with ``test_mode`` and ``scan_en`` high. The SDFH flops have
only an inverted output. A chain of odd length therefore returns its pattern inverted, and a chain
of even length (top chains 2, 5 and 7) returns it as loaded. The project's scan check shifted 760
cycles through all 64 chains of run A13 and found each chain whole and inverting as stated.

The shift mode's timing leaves ``scan_en`` free, so it covers the change of ``scan_en`` between the
last shift edge and the capture edge and back, and the capture paths on ``scan_clk``. Capture has
no timing mode of its own. ``scan_en`` may change from the mean clock arrival after a rising edge
of ``scan_clk`` on, and it must be settled 5,000 ps after that arrival, half the test period ahead
of the next edge, as the port budgets below give.


Port budgets
------------

The budgets assume a BUFx4_ASAP7_75t_L driving each input and a load of 4 fF on each output. A
budget counts from the mean clock arrival at the port registers given above, and the minimum
delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Ports
     - Direction
     - func
     - shift
   * - ``in_data``, ``in_valid``
     - in
     - 470 ps
     - 5,000 ps
   * - ``cfg_data``, ``cfg_tiles``, ``cfg_valid``
     - in
     - 470 ps
     - 5,000 ps
   * - ``out_ready``
     - in
     - 470 ps
     - 5,000 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 470 ps
     - 5,000 ps
   * - ``in_ready``, ``cfg_ready``
     - out
     - 470 ps
     - 5,000 ps
   * - ``out_data``, ``out_addr``, ``out_valid``
     - out
     - 380 ps
     - 5,000 ps
   * - ``scan_out``
     - out
     - 470 ps
     - 5,000 ps
   * - ``rst_n``
     - in
     - 470 ps maximum delay
     - 5,000 ps maximum delay

The shift budgets are half the test period. ``rst_n`` is bounded by a maximum delay to the first
synchronizer flop and has no hold check.


Views and timing
----------------

``make handoff`` writes the cluster's views into ``build/handoff/``:

==========================  ==================================================================
View                        Contents
==========================  ==================================================================
GDS                         the cluster with the tile's layout merged in
LEF                         the abstract of the cluster
Liberty, SS, TT and FF      a timing model at each corner, each written in a separate session
Verilog                     one netlist for timing and one for LVS
SPEF                        the parasitics of the routed top
SDC, func and shift         the constraints of each mode, with the port budgets as plain numbers
==========================  ==================================================================

Time the cluster with the view of each corner in both timed modes:

======  =================================  =========================================
Corner  Check                              Views
======  =================================  =========================================
SS      setup and hold                     Liberty SS, SDC
FF      hold                               Liberty FF, SDC
TT      power and clock slew               Liberty TT
======  =================================  =========================================

One set of RC rules serves all three corners. When you time the cluster flat from its timing
netlist, read the same SPEF at SS, TT and FF.


Power
-----

Power is read at TT on the workload run of the testbench of each level. The activity comes from a
simulation without cell delays and leaves out glitch power. The figure of the cluster counts each
tile at the 16.42 mW of the tile run.

=======  ========  ==================================================================  =====
Level    Power     Parts                                                               Run
=======  ========  ==================================================================  =====
tile     16.42 mW  internal 9.26 mW, switching 7.13 mW, leakage 0.03 mW                S6
cluster  159.8 mW  eight tiles 131.4 mW, top logic 28.4 mW (clock 3.73 mW)             A13
=======  ========  ==================================================================  =====

Four clusters draw about 640 mW on this workload.


Open items
----------

The figures of these notes come from run A13, the build of release 1.0, unless they name another
run. Release 1.4's three-network cluster (run A17) times ``scan_en`` in the shift mode and is signed
off, and the README lists its figures. Three margins
of A17 are small. The top takes 582.2 ps of tile 7's 600 ps ``in_ready`` budget, 2.8 ps inside the
15 ps allowance. Tile 6's flops stand 13.3 ps after the top's flops at SS, 1.7 ps inside the same allowance. Setup at the top is met
by 8.6 ps and hold at FF by 8.2 ps at the top and 5.8 ps at the tile. A cluster built again with
another tool version or seed can miss any of them, so read the project's boundary and clock slew
checks on every new build.


Four-network cluster
--------------------

The repository builds a second product, the four-network cluster (``angora_aut4`` with tiles
``angora_tile4``, ``make signoff4``). It has the same ports, protocol, clocks, modes, reset,
bump array and grid layers as release 1.0, with ``NETWORKS`` = 4. The figures above are those of
release 1.0. For the four-network cluster the following differ.

=========================  ====================================  ====================================
Item                       Release 1.0                           Four-network cluster
=========================  ====================================  ====================================
outline                    970.092 x 69.390 um (67,315 um2)      1,050.624 x 70.200 um (73,754 um2)
tile                       113.292 x 48.6 um                     125.280 x 53.730 um
tile k lower-left corner   (4.032 + 121.248k, 17.280) um         (3.024 + 131.328k, 10.800) um
sensor keep-out, tile k    (4.032 + 121.248k, 17.280) to +12 um  (3.024 + 131.328k, 10.800) to +12 um
output links               24 (``out_data`` 10,752 bits)         32 (``out_data`` 14,336 bits)
``cfg_data``               48 bits                               64 bits
pins, north / south        11,144 / 3,735                        14,848 / 3,759
scan chains                64 (8 top, 7 in each tile)            72 (8 top, 8 in each tile)
bump offsets of the tiles  0, 21.248, 42.496, 63.744, 84.992,    0, 31.328, 62.656, 93.984, 25.312,
                           6.240, 27.488, 48.736 um              56.640, 87.968, 19.296 um
tile power, workload       16.42 mW (S6)                         20.78 mW (T4-7)
=========================  ====================================  ====================================

The rows per cycle of each tile rise from three to four, so a limb's four rotations take one
pass instead of two. The cluster's own sign-off and its power, drop and port figures are given
with its run in the README.
