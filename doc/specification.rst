Angora-AUT specification
========================

Angora-AUT is the rotation cluster of the accelerator. It contains eight identical
rotation tiles (``angora_tile``) and a top (``angora_aut``). Each tile takes one limb of a
ciphertext, reads each row of it once and rotates it by ``NETWORKS`` rotation indices in
parallel, one funnel-shift network for each index. The top registers the eight input
links, steers configuration packets to the tiles, sets the tiles in one row and carries
the power grid from the bumps down to the tiles. Both levels are built in ASAP7 with the
core clock at 943 ps (SS, 0.63 V, 100 C).

``NETWORKS`` is set once in ``rtl/angora_params.vh`` and both levels read it. It is 3,
the count that brought the tile nearest 22,000 cells at the first synthesis (*Number of
networks*). The figures below are for 3 networks unless a table gives the other values.
The ports, the handshakes and the outcome of requests that meet are given in the
interface document (*Angora-AUT interface*).


Function
--------

Rows and slots
~~~~~~~~~~~~~~

A limb holds 65,536 residues of 28 bits in slot order. It arrives as 4,096 data rows of
16 lanes (448 bits), with lane i in bits [28i+27:28i] and slot 16m + i in lane i of row
m. The row index m is 12 bits wide. Bit 11 selects the half, and each half holds 32,768
slots in 2,048 rows.

Rotation
~~~~~~~~

A rotation index r (15 bits, 0 to 32,767) moves input slot j + r to output slot j, modulo
32,768 within each half. Output slot j of a half therefore holds input slot
(j + r) mod 32,768 of the same half.

The tile splits r into a row offset q = r[14:4] and a lane shift s = r[3:0]. Counting
rows within the half and modulo 2,048, lane i of output row k comes from:

* lane i + s of input row k + q, when i + s < 16
* lane i + s - 16 of input row k + q + 1, otherwise

This is a funnel shift of the older row A = k + q and the newer row B = k + q + 1,
out = ({B, A} >> 28s)[447:0]. Lane 15 of B is never selected, because i + s - 16 is at
most 14.

Pairs and the wrap row
~~~~~~~~~~~~~~~~~~~~~~

The tile pairs each data row with the row before it. When row m of a half arrives
(m = 1 to 2,047 within the half), A is row m - 1 and B is row m, and each enabled network
produces output row (m - 1 - q) mod 2,048 of that half.

Row 0 of a half produces nothing when it arrives. It is kept in the first-row register
for the wrap row (2,047 - q) mod 2,048, whose A is row 2,047 and whose B is row 0 of the
same half. The wrap row is computed in the cycle after the pair (2,046, 2,047). That
cycle holds row 0 of the next half, a configuration packet or a bubble, and none of
these produces a pair. A half thus gives 2,048 output rows per network, and limbs can
follow each other with no idle cycle.

Output order and addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output row carries a 12-bit address {half, k}, where k is its row index within the
half. In a complete half the rows of a network leave in increasing k modulo 2,048. The
first is k = (2,048 - q) mod 2,048 from the pair (0, 1), and the last is the wrap row
k = (2,047 - q) mod 2,048.

Each network holds its offset register at ~q (= 2,047 - q). For a pair, the low 11
address bits are the row counter's low 11 bits plus the offset, and the half is the
counter's bit 11. In the wrap cycle the counter has already moved past row 2,047. Its low
11 bits are then 0, and the sum is the offset alone. The half of a wrap row is the inverse
of the counter's bit 11.

Row counting and limbs
~~~~~~~~~~~~~~~~~~~~~~

The tile counts data rows modulo 4,096 from reset or from the last configuration packet. A
packet clears the count, and the next data row is then row 0 of half 0 of a new limb.
After row 4,095 the count returns to 0 by itself, and a second limb may follow without a
packet under the settings in force.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a beat with ``in_cfg`` high. Its fields for network n are:

=========================  ==============================
Bits                       Field
=========================  ==============================
``in_data[16n+14:16n]``    rotation index r of network n
``in_data[16n+15]``        enable of network n
every other bit            ignored
=========================  ==============================

A packet produces no output row. It is decoded while it sits in the receiver's main
register, and the lane shift, offset and enable of each network load at the end of that
cycle, when the tile advances. The first row that uses them is the pair (0, 1) of the new
limb. When the rows follow at once, that pair comes two cycles later, and no idle cycle is
needed.

What a packet does depends on where it falls in the limb:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Packet arrives
     - Outcome
   * - Before any data row of a limb
     - The settings load, and the next data row is row 0 of half 0. Nothing is lost.
   * - Inside a half (some rows of the half have arrived, row 2,047 has not)
     - The half is abandoned. Rows already produced stay sent. The remaining rows of the
       half and its wrap row are never produced.
   * - Right after the last row of a half (row 2,047 or 4,095)
     - The wrap row of that half is computed in the packet's cycle with the old settings
       and is sent. The new settings load at the end of that cycle. After row 2,047,
       half 1 of the old limb is never produced.
   * - Right after another packet
     - The second packet overrides the first. Neither produces a row.
   * - It disables a network
     - Each row computed up to and including the packet's cycle is sent on that network's
       link, the wrap row among them. The network then produces nothing until a packet
       enables it again, and no row it sent before is ever sent again.
   * - It disables a network whose link is stalled
     - The tile cannot advance while a link holds an untaken row, so the packet waits in
       the main register and loads after the held row is taken. The held row, which may
       be the wrap row, is sent once.

Bubbles between beats change nothing, and neither does backpressure. The rows of each
link, their order and their addresses depend only on the sequence of beats that the tile
accepts. The reference model (``model/angora_model.py``) follows this rule and gives the
expected rows of each link for any such sequence.

Enable rule
~~~~~~~~~~~

A row takes the enable of its network that is in force in stage R when the row is
computed. That enable becomes the row's valid in stage O. ``out_valid[n]`` and the
advance come from the O valid flop alone, and the enable only decides whether a new row
is loaded. A disabled network's link therefore still drains the row it holds, and a later
packet that enables the network cannot expose a stale row (design review, R1).

Reset state
~~~~~~~~~~~

After reset all networks are disabled with rotation index 0 (s = 0, offset 2,047), the
row counter is 0, and the wrap flag, the skid entry and all valids are clear. Data rows
that arrive before the first packet are counted and consumed. No network is enabled, and
nothing is sent. Send a packet before the first limb.

Steering at the top
~~~~~~~~~~~~~~~~~~~

The top gives each tile a separate input link and one input register (stage T). All tiles
share one configuration link with a tile mask (``cfg_tiles``). An accepted packet waits in
a pending slot of each tile that the mask names. The tile's input register inserts it into
that tile's stream behind all rows accepted on the tile's link up to and including the
packet's cycle, and ahead of all later rows. It reaches the tile as a beat with
``in_cfg`` high and the packet in ``in_data[16N-1:0]``. The bits above the packet carry
whatever the top's ``in_data`` pins of that tile carry in that cycle, and the tile ignores
them. A mask of zeros is accepted and dropped. Output link n of tile k appears at the
top's index kN + n.


Pipeline and flow control
-------------------------

Stages
~~~~~~

=====  =====  =================================================================================
Stage  Level  Registers
=====  =====  =================================================================================
T      top    input register of each tile, one entry (row or packet, cfg bit, full), and its
              pending flag
R      tile   receiver main register (the current beat) and skid entry, previous row, first row,
              row counter, wrap flag, and the lane shift, offset and enable of each network
O      tile   output row, address and valid of each network
=====  =====  =================================================================================

The funnel networks and the address adders are combinational from R to O. In stage R a
pair is produced when the main register holds a data row whose low 11 row bits are not 0,
and a wrap when the wrap flag is set. The two never coincide. Operand A is the previous
row. Operand B is the first row in the wrap cycle and the main register otherwise.

Latency
~~~~~~~

A row accepted in cycle t at the top's pins is in T in cycle t + 1 and in the tile's main
register in cycle t + 2, and its pair row is at the output pins with ``out_valid`` high in
cycle t + 3. Latency is counted from the acceptance of the newer of an output row's two
input rows, with all ``out_ready`` high.

=================================================  ========  =========
Path                                               Pair row  Wrap row
=================================================  ========  =========
top input pins to top output pins                  3         4
tile input pins to tile output pins                2         3
=================================================  ========  =========

The wrap row is counted from row 2,047 of its half. The latency limit of 4 cycles leaves
no room for another stage on the row path.

Throughput
~~~~~~~~~~

A tile accepts one beat per cycle and delivers one row per network per cycle, 3 rows per
cycle at 3 networks. Row 0 of a half yields nothing, and its cycle carries the wrap row of
the half before. Back-to-back limbs therefore keep each link busy. A packet between two
limbs takes one beat. For two limbs with one packet between them, each link delivers 8,192
rows in 8,193 cycles, counted from its first output row to its last. The tile then
delivers 3 x 8,192 / 8,193 = 2.9996 rows per cycle, or 0.99988 per network, against the
required minimum of 0.999 rows per network per cycle. At the top's pins the figure holds
when the packet is accepted in the same cycle as the first limb's last row, and each cycle
by which it is later costs one more cycle.

Register enables
~~~~~~~~~~~~~~~~

The tile advances when no link holds an untaken row::

    advance = AND over n of (~o_valid[n] | out_ready[n])

A transfer on the input link is ``in_valid & in_ready``. Each register group has a
separate enable, and a group that must change while the tile is held can do so (design
review, R2). The advance drives clock-gate enables and the enables of a few single flops.
It drives no D-pin enable of a register group. The gates are those of the main register,
the skid entry (through the inverse of the advance), the previous row, the first row and
the row counter, and one rotation gate and one output gate per network. The flops are the
main valid, the skid full flag, the ``in_ready`` flop and the link valids.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Register
     - Bits
     - Clock
     - Reset
     - Loaded when
   * - O valid of link n
     - 1
     - free
     - 0
     - on advance, with produced & enable[n]. Without advance, it keeps
       o_valid & ~out_ready[n].
   * - O row of link n
     - 448
     - gated per network
     - none
     - advance & produced & enable[n]
   * - O address of link n
     - 12
     - gated per network, the gate also open in reset
     - 0
     - advance & produced & enable[n]
   * - receiver skid entry (row, cfg)
     - 449
     - gated
     - none
     - transfer & ~advance
   * - skid full
     - 1
     - free
     - 0
     - every cycle, with ~advance & (skid full | transfer)
   * - receiver main register (row, cfg)
     - 449
     - gated
     - none
     - advance, from the skid entry when it is full, else from the transfer
   * - main valid
     - 1
     - free
     - 0
     - advance, with skid full | transfer
   * - ``in_ready`` flop
     - 1
     - free
     - 1
     - every cycle, with advance | ~(skid full | transfer)
   * - previous row
     - 448
     - gated
     - none
     - advance and the main register holds a data row
   * - first row (lanes 0 to 14)
     - 420
     - gated
     - none
     - advance and the main register holds row 0 of a half
   * - lane shift, offset, enable of network n
     - 4, 11, 1
     - gated per network
     - 0, 2047, 0
     - advance and the main register holds a packet
   * - row counter
     - 12
     - gated
     - 0
     - advance, +1 for a data row and cleared by a packet
   * - wrap flag
     - 1
     - gated with the row counter
     - 0
     - advance, set when the main register holds a data row whose low 11 row bits are 2,047

The rotation gate of each network and the gate of the row counter also open while
``rst_n`` is low, because the reset is synchronous and must reach these registers.

A link whose row is taken while another link holds the tile clears its valid, and no row
is sent twice. A row that arrives while the tile is held goes into the skid entry, and the
``in_ready`` flop falls in the next cycle.


Reset
-----

The cluster has one clock domain. In test mode the clock mux replaces ``clk`` with
``scan_clk`` at the root, and no register runs on both at once. All registers use the
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Control
registers (valids, full flags, counters, flags, settings, pending flags) are reset. Data
registers (rows, addresses, cfg bits, the packet register) are not, and nothing uses them
while their valid is low.

A reset clears the whole cluster. All rows and packets in T, R or O are lost, a pending
packet among them, and the settings return to the reset state. To recover, send a packet
and then restart the limb from row 0. No port accepts a transfer while the logic
behind it is in reset, and a transfer offered in the first cycle after reset ends is
accepted normally (design review, R3).

At the top
~~~~~~~~~~

``rst_n`` is asynchronous at the top. It passes a two-flop synchronizer and then a reset
stage. The stage is copied for each tile slot and placed beside the slot's input register.
Each slot has a block copy, which forces its ``in_ready`` low, and a reset copy, which
resets both the input register and the tile. The ``cfg_ready`` flop at the middle loads
the synchronizer's output together with the next state of every pending flag. It therefore
also falls with the stage. It takes the pending flags' next state without their reset, so
at a clearing edge it loads a flag that the same edge clears. That is why the minimum
reset length below is 3 cycles. All of these load from the synchronizer on the same edge, and
the top and all tiles clear together at the next edge. The top's ``out_valid`` pins are
the tiles' ``out_valid`` through buffers, and each tile ANDs its O valid flops with its
reset copy. All handshakes are therefore closed in the cycle before the clearing edge.

Edges are the rising edges of the clock at the root, numbered from the first edge that
samples ``rst_n`` low (assertion) or high (release):

=========  ==============================================================================
Edge       Effect
=========  ==============================================================================
1          the synchronizer's first flop samples ``rst_n`` low
2          the synchronizer's output falls
3          the reset stage falls, and ``in_ready``, ``cfg_ready`` and ``out_valid`` are
           low from here (edge 3 is the last edge at which a transfer completes)
4          every control register of the top and of all eight tiles clears, and clears
           again at every later edge while the stage is low
e          the first flop samples ``rst_n`` high
e + 1      the synchronizer's output rises
e + 2      the reset stage rises and the handshakes open in the cycle that follows
e + 3      the first edge at which a transfer can complete
=========  ==============================================================================

The minimum reset length at the top is 3 clock cycles, that is, ``rst_n`` low at three
successive rising edges. ``rst_n`` is asynchronous. The first sample can resolve either
way, and the next two then see it low. Two low samples give two clearing edges, so the
pending flags are already clear at the last one, and ``cfg_ready`` is high after edge
e + 2 as the table gives. With a single clearing edge, a packet that was pending before the
reset holds ``cfg_ready`` low for one more cycle after the stage rises.

At the tile
~~~~~~~~~~~

``rst_n`` is synchronous to ``clk`` at the tile. Control registers clear at every rising
edge at which ``rst_n`` is low. Because ``in_ready`` and ``out_valid`` are ANDed with
``rst_n``, no transfer completes at such an edge. The first transfer can complete at the
first edge at which ``rst_n`` is high again. The minimum reset length at the tile is 1
cycle.


Clocks, modes and scan
----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

=============  ==========================================  ==========  ===================
Clock          Source                                      Period      Uncertainty
=============  ==========================================  ==========  ===================
``clk``        core clock                                  943 ps      30 ps setup, 8 ps hold
``scan_clk``   test clock, asynchronous to ``clk``         10 ns       30 ps setup, 8 ps hold
=============  ==========================================  ==========  ===================

=========  =============  ===========  ==================  =========================
Mode       ``test_mode``  ``scan_en``  Clock at the root   Timed
=========  =============  ===========  ==================  =========================
func       0              0            ``clk``             yes
shift      1              1            ``scan_clk``        yes, ``scan_en`` free
capture    1              0            ``scan_clk``        in the shift mode
=========  =============  ===========  ==================  =========================

The clock mux at the top's root selects ``scan_clk`` while ``test_mode`` is high
(``clk_root = test_mode ? scan_clk : clk``, built from kit cells). The tiles have a single
clock pin, and the test clock arrives at a tile on ``clk``. Setup is closed at SS and hold
at SS and FF, in both timed modes.

The functional mode holds ``scan_en`` at 0. The shift mode holds only ``test_mode``, so its
timing covers the paths from the ``scan_en`` pin to the scan enable of every flop and the
test enable of every clock gate, at the top and in the tiles, and the capture paths on
``scan_clk`` as well. ``test_mode`` changes only while both clocks are stopped low, and no mode
times it.

Clock gates
~~~~~~~~~~~

Each gated register group has a separate clock gate, a wrapper around ICGx1_ASAP7_75t_L
with its test enable on ``scan_en``. All gated clocks therefore run during shift.

=====  ============================================================================
Level  Gated groups
=====  ============================================================================
tile   O row and address of each network, lane shift, offset and enable of each
       network, receiver main register, skid entry, previous row, first row, row
       counter and wrap flag
top    input register row of each tile, packet register
=====  ============================================================================

Top clock tree
~~~~~~~~~~~~~~

The tiles' clock pins get a separate branch from the root mux. The branch is a binary
tree of BUFx12 buffers along the tile row, balanced by its shape, since the eight pins
stand one pitch apart. The tree builder clocks the top's flops and clock gates. A chain of
buffers at the root then delays the top's tree until its mean arrival meets the tile
pins' arrival plus the insertion delay of the tile's slow timing view. The flops on both
sides of the boundary then see one clock.

The two parts are estimated with different wire figures. The branch's long wires route
on M4 in open channels, where the extraction of run A7 read 18.9 ohm/um and 0.114 fF/um.
The top's tree has short leaves among the cells and came within 16 ps of its extraction
with the platform's M5 figure (19.3 ohm/um, 0.172 fF/um). The M5 figure puts the branch
about 60 ps later than extracted. The clock tree stage therefore times the branch with the
extracted M4 figure and the top's tree with the M5 figure when it sizes the root chain.
In run A6 both were timed with the M5 figure, and the routed tiles came 45 to 75 ps
ahead of the top's flops.

The free-running flops of each input register (full, pending, block and reset copies) hang
on short branches. The tree builder clocked them up to 66 ps ahead of the mean, which lies
with the 3,600 flops behind the row clock gates. The clock tree stage therefore puts a
buffer beside any such group of flops that arrives more than 25 ps early, round by round,
until none does. In run A6 the tree builder's net repair left the free-running flops of
input registers 0 and 1 on one leaf net 150 um long, whose far pins saw 141 ps of clock
slew at TT. A leaf net whose registers span more than 40 um along the row is now cut where
its loads lie more than 10 um apart and every 30 um, and so is each net that drives a
clock gate. Each group gets a driver at its centre (BUFx4, or BUFx8 from nine sinks up).
When a group lies more than 50 um from the net's driver, each group driver gets a BUFx12
halfway to it, because in run A8 the shared wire in front of the group drivers alone
clocked their flops up to 98 ps late. The global route and the ECO stage repeat the cut
for nets over 60 um.

The balance is made against estimated wires, and the routed tree differs from them. The
clock routes on M4 to M7. The global route and the ECO stage delay early groups again.
Before its repairs, the ECO stage puts buffers in front of each tile's clock pin on the
extracted layout, so that the repairs see the boundary as it stays. The aim is the top's
mean plus 5 ps. The stage adds BUFx12 buffers while the tile's flops are more than 10 ps
ahead of the aim, and sizes the last one from BUFx2 to BUFx12 to land nearest the aim.
The ECO judges the alignment on the extraction of nets that it then changes, and its
route moves them. In run A11 the route made the branch 11 to 33 ps faster than the
ECO's estimate, and tiles 2 to 7 came 14 to 20 ps ahead of the top's flops. A trim after
routing needs new buffers and their routes, and the router stopped on them with DRT-1231
in runs A9 and A10, on scan enable pins of row flops that the trim had not touched. The
last stage before fill therefore corrects the offset by threshold swaps alone (see *Hold
after routing*).

The buffer that the global route puts in front of an early group stands at the group's
centre in the derivative and at its first flop in release 1.0 (``TOP_SKEW_BUFFER_PLACE``).
Where a clock pin reads more than 57 ps of slew at SS on the extracted wires, the ECO moves
the buffer that drives it to the centre of its sinks. In run A16 a BUFx8 at the west end of
30 row flops of tile 3 gave the far flops 64.9 ps, and 60.5 ps after the swap stage took
it to SLVT.

The ECO also splits each signal net whose loads read more than 288 ps of slew at SS on the
extracted wires, 10% inside the 320 ps limit of the PDK's Liberty. A buffer of the driver's
size goes halfway between the driver and the slow loads. The net repair that follows cannot
do this itself, because it sees no wire on a net that it has just made. In run A16 it put a
BUFx2 beside a BUFx24 of the ``scan_en`` tree whose load stood 172 um away, and that load
read 330.2 ps at sign-off.

Hold after routing
~~~~~~~~~~~~~~~~~~

The last stage before fill adds no cell and changes no wire. An SLVT cell has the footprint
of its LVT twin, so the stage works by threshold swaps. Its steps are the tile offsets,
the port register skew and the clock slew at SS, then hold at FF in each mode.

The tile step brings the flops of each tile to within 8 ps of the top's mean where it can.
For a tile that stands later, the delay buffers in front of its clock pin go to SLVT, from
the clock pin back. While the tiles stand early on balance, the top's trunk goes to SLVT
one level at a time, which clocks all of the top's flops sooner. The trunk is each level
below the root mux that has at most four buffers, and together these clock all registers
of the top. A swap stays only if the worst tile comes nearer the mean and setup WNS stays
at 10 ps or no worse. The latest register may move 2 ps further out, since the skew step
can bring it back, and the earliest no further than 44 ps or than before. On A11's ECO
database two levels brought the tiles from -19.8 to +1.9 ps to -10.6 to +11.2 ps.

The skew step holds the port registers away from sign-off's skew limit of 5% of the period
(47.15 ps) around their mean. A10's worst row flop stood 47.145 ps after the mean, and two
swaps of the hold stage moved the mean by the 0.005 ps that took it over. A leaf buffer
with a register more than 40 ps after the mean goes to SLVT, where each of its registers
keeps 15 ps of setup slack, and stays so only if the worst offset on that leaf shrinks and
no register moves further from the mean. On A10 three swaps brought the worst register to
41.4 ps. The same step sharpens the clock edge where a register's clock pin reads more
than 57 ps of slew at SS, 3 ps inside the 60 ps limit that the project's clock slew check
applies at all corners. The leaf buffer goes to SLVT where its registers keep 15 ps of
setup slack, and stays so if the slew falls and no register moves further than 44 ps, or
than before, from the mean. In runs A12b and A13 this took a BUFx8 in front of 30 row flops
of tile 3 from 62.0 to 57.6 ps.

The hold step reads the fast corner alone, then the extracted wires, then each mode's
constraints, so that the port budgets count from the same register as in sign-off. A
session that reads the constraints before the wires chooses that register from arrivals
without wire delay. Up to run A11 the ECO stage read its database that way, and in run A10
its register stood 23 ps after the mean at the fast corner, and the ECO passed a port path
from ``in_valid[0]`` into tile 0's full flag that sign-off failed by 5.2 ps at FF. The ECO
now reads the wires first as well.

On each endpoint with less than 3 ps of hold slack, the stage takes SLVT cells of the data
path back to LVT. It also clocks the capture flop sooner, by taking its LVT leaf buffer to
SLVT when that buffer clocks at most eight registers, and the buffers above it that drive
nothing else. A swap needs 15 ps of setup slack at the slow corner through the cell, or
at each register that the leaf clocks. That slack is read before the swaps in a separate
session. A swap stays only if the endpoint gains and no other endpoint falls below the
3 ps. On A10's ECO database the functional mode's hold at FF went from -5.2 to +1.6 ps, with
setup at SS at +23.3 ps.

Scan
~~~~

Full scan uses the kit's SDFH flops. The flow replaces each DFFHQNxN by SDFHxN after
synthesis and stitches the chains by location with the project's scripts, because
``scan_replace`` fails on ASAP7. DFFHQx4 is kept out of synthesis, since it has no scan
version. The RTL declares ``scan_in`` and ``scan_out`` and ties ``scan_out`` low.

A chain holds at most 500 flops. The chain count of a level is ceil(flops / 480), so that
a change of a few percent in the flop count keeps each chain under the limit. The flop
counts are given in ``rtl/angora_params.vh`` (``TILE_FLOPS`` = 1,782 + 477 N,
``TOP_FLOPS`` = 3,627 + 16 N) and match the synthesised netlists. The tile has 3,213
flops, all of them SDFH after the swap, in 7 chains, and the longest chain of the placed
tile holds 459 flops. The tile thus has 7 ``scan_in`` and 7 ``scan_out`` pins. The top has
3,675 flops in 8 chains. The top's chains take the low ``scan_in`` and ``scan_out``
indices, followed by the chains of tile 0 to tile 7, which run straight to the top's
ports.

Top chain k runs through the input register under tile k. Its ``scan_in`` pin sits on the
south edge under tile k's keep-out, and its ``scan_out`` pin in the channel east of tile
k, or at the middle of the south edge where that spot falls among the middle pins. The
flops are split into eight groups of equal count from west to east, and each group is
walked in columns 2.5 um wide from west to east. In the functional mode a scan output
carries the last flop of its chain under the same 470 ps output budget as ``in_ready``,
and a chain must therefore end beside its pin. With chains in bands across the whole die,
``scan_out[3]`` missed that budget by 662.6 ps at placement (run A4).

SDFHx1 has only an inverted output, and each flop's QN drives the next flop's scan input.
A value therefore inverts at every stage of a chain, and a pattern leaves a chain of L
flops inverted when L is odd.


Floorplan
---------

Tile floorplan
~~~~~~~~~~~~~~

The tile is sized from its cell area after the scan swap. At 3 networks the synthesised
cell area is 2,446 um2 (*First synthesis*). Each of the 3,213 flops grows by
0.073 um2 from DFFHQNx1 to SDFHx1, which brings the area to about 2,680 um2. At 52%
utilization and an aspect ratio of 2.4 the core is 111.132 x 46.440 um (172 rows of
0.27 um). Four rows of margin on each side hold the pins and the rail ends, and the die is
113.292 x 48.600 um. The floorplan script derives these sizes again from the netlist on
each run.

The height must also carry the row trunks. Operands A and B are built in the row band,
so 868 trunks (448 of the previous row and 420 of operand B) run east to west across the
tile and tap the same bit slice in each network column. A vertical cut through the
middle of the tile can cross all of them. The height is therefore kept at 45 um or more.
The placed tile at 49.1 um used at most 32% of the free horizontal tracks at its mid cut. At
46.4 um the global-route estimate at the cut is (*Tile placement*, run T5):

=====  =========  ===========  =====
Layer  Crossings  Free tracks  Used
=====  =========  ===========  =====
M2     322        1,032        31.2%
M4     243        967          25.1%
M6     123        618          19.9%
=====  =========  ===========  =====

Global routing of that placement has no overflow on any layer, and the mid cut is
reported at every placement.

Data flows from south to north in bands:

================  ======================================================================
Band              Content
================  ======================================================================
south edge        461 input pins east of the keep-out, in bit-slice order, with the
                  control pins (``clk``, ``rst_n``, ``in_valid``, ``in_cfg``,
                  ``in_ready``, ``scan_en``) between the two halves of ``in_data`` and
                  the 7 ``scan_in`` pins at the east end
row band          receiver, previous row, first row and operand B mux, in bit-slice
                  order across the full width
network columns   three columns side by side, network 0 at the west, each in 28 bit
                  slices of 16 lanes so that the funnel wiring stays inside a slice
output band       output registers of the networks
north edge        1,393 output pins, one group per network from the west and the 7
                  ``scan_out`` pins at the east end. Each group's address, valid and
                  ready pins sit at its end nearest the middle of the tile.
================  ======================================================================

Pins alternate between M3 and M5 on both edges. The floorplan sets no region for the
bands or the columns, and the placer arranges them from the pins and the netlist.

.. figure:: ../runs/pictures/angora_tile_units_A13.png
   :width: 100%

   Cells of the routed tile by unit (run A13), drawn by ``make pictures``.

The routed tile follows the bands but not the columns. The receiver (2,395 cells) lies
along the south edge at y = 2.0 to 13.4 um, and the row registers (1,967 cells) lie just
above it at y = 7.7 to 23.4 um. Both span the full width east of the keep-out. The three
shift generators (about 105 cells each) sit in the row band at x = 34 to 67 um. The three
funnels (about 4,040 cells each) share the whole width at y = 14 to 39 um in interleaved
bit slices, and their centroids lie only 8 um apart (x = 54.1, 58.9 and 62.0 um). The
output links (about 930 cells each) stand in the north band under their pin groups,
with centroids at x = 23.2, 55.2 and 86.8 um. The link of network 1 spreads over
x = 11.7 to 91.8 um. Ranges are the 5th to 95th percentiles of the cell centres.

The keep-out is 12 x 12 um at the southwest corner. It carries a placement blockage and
routing blockages on M1 to M5, and the grid leaves its rails and straps out of it. The
tile's LEF keeps that area free of M1 to M5 obstructions, because integration places a
thermal sensor and a droop detector there. Tiles route on M1 to M6.

Top floorplan
~~~~~~~~~~~~~

The eight tiles sit in one row, all R0, on a pitch P = 121.248 um (a 113.292 um tile and a
7.956 um channel). The channels hold no cells. The pitch and the tile origins are
multiples of 0.144 um, the grid common to the M3 and M5 tracks. All tile pins therefore
lie on tracks of the top. A rail's bumps repeat every 100 um along a row, and tile k sits
at an offset of kP mod 100 um from them. These offsets are distinct for the eight tiles
when 100 / gcd(P, 100) is at least 8. With P in nanometres, gcd(121,248, 100,000) = 32,
which gives 3,125 distinct offsets. Among the pitches on the 0.144 um grid that give eight
distinct offsets, the floorplan script takes the one whose channel is nearest 8 um, with
the channel at most 10 um.

The last column below is the tile's west edge less the first VDD bump column of the lower
row (x = 25 um), modulo 100 um. In the upper row the VDD bumps stand 50 um further along.

======  ===========================  ====================  ======================
Tile    West edge from the die edge  kP mod 100            Offset to VDD bumps
======  ===========================  ====================  ======================
0       4.032 um                     0 um                  79.032 um
1       125.280 um                   21.248 um             0.280 um
2       246.528 um                   42.496 um             21.528 um
3       367.776 um                   63.744 um             42.776 um
4       489.024 um                   84.992 um             64.024 um
5       610.272 um                   6.240 um              85.272 um
6       731.520 um                   27.488 um             6.520 um
7       852.768 um                   48.736 um             27.768 um
======  ===========================  ====================  ======================

The die is 970.092 x 69.390 um, and tile k's lower-left corner is at
(4.032 + 121.248k, 17.280) um. South of the tiles is a band 17.28 um high, which the two
bump rows set (see *Bumps*). Each tile's input register, with its pending flag and its
block and reset copies, is fenced under its tile. The configuration steering, the reset synchronizer and
the clock mux are fenced at the middle, over the channel between tiles 3 and 4 and the
keep-out east of it, where their pins are. North of the tiles is a band of 2.16 um with
the port buffers of the output links, each under its north pin. Each north pin sits
directly above its tile's pin on the same layer (M3 or M5), and the south pins of the
input links sit under their tile's pins in the same way. M7 is left to the grid.

The sign-off checks require a buffer or pad at every switching port, and a port that
meets only a tile pin has neither. The top's logic synthesises to 8,372 cells
(3,675 flops). The placed top holds 14,871 port buffers, 8,710 logic cells and 811 tap
and end-cap cells (run A2 in *Runs*), and most of its placed cells are port buffers.
The top places nothing in a tile's keep-out and blocks M1 to M5 over it. The top routes
signals on up to M7, and M8 and M9 carry power.

.. figure:: ../runs/pictures/angora_aut_bands_A13.png
   :width: 100%

   Cells of the routed top by group (run A13), drawn by ``make pictures`` in two strips,
   with y drawn at twice the scale of x.

In the routed top, the input register of each tile (1,020 to 1,022 cells) lies in the south band
under its tile. It is packed at y = 2.3 to 4.5 um against the input port buffers at
y = 1.2 to 1.8 um, and the upper 11 um of the 17.28 um band holds only fill and the clock
tree. The steering (116 cells) and the reset and clock roots (6 cells) sit at the middle,
over the channel between tiles 3 and 4. All but 9 of the 11,073 output port buffers lie in
the north band, and no cell lies in the channels between tiles.

Bumps
~~~~~

The bumps form a square array on a 50 um pitch in both directions, with VDD and VSS
alternating in both directions. The array's origin is at (25, 10) um from the die's
lower-left corner and carries VDD. Bump (i, j) at (25 + 50i, 10 + 50j) um is therefore VDD
when i + j is even. The floorplan makes the die at least 68 um high, so that two rows of
bumps land on it. The rows lie at y = 10 and 60 um, each with 19 bumps from x = 25 to 925
um. VDD and VSS swap between the rows. Each rail therefore has a bump every 50 um along
the die, or one bump per rail per 3,400 um2 of die. Each bump is fed in the grid analysis
through a 16 um square pad on M9 centred on it.

The first layout had a die of 60.75 um with the origin at (25, 25) um, which put only the
row at y = 25 um on the die. Its sign-off run read 3.5% of static drop on VDD and 4.0% on
VSS against the top's share of 2.0% (run A3 in *Top back end and sign-off*). Each rail's
current had to spread up to 50 um along M8 to the nearest bump of that rail. The extra
height goes to the south band.


Power grid and IR drop
----------------------

The tile's grid is M1 and M2 rails, vertical M5 straps and horizontal M6 straps, and the
M6 straps are the tile's supply pins. The top adds vertical M7 straps that drop onto all
M6 straps of all tiles, horizontal M8 straps and the M9 pads under the bumps. The tile's
M5 straps are 2.7 um apart. Their pitch was halved after the tile's first sign-off run
read 0.55% on VSS under the clock drivers (*Tile sign-off*, S1). The same tile grid must
serve all eight bump offsets, including the thinned corner at the keep-out.

==========  ===============================================  ==========================
Top layer   Straps                                           Pitch of a VDD, VSS pair
==========  ===============================================  ==========================
M7          0.544 um, vertical, over every tile M6 strap     5.4 um
M8          1.9 um, horizontal                               6 um
M9          3 um, four under each bump column                50 um
M9          1.6 um, eight between bump columns               8 um
==========  ===============================================  ==========================

The four column straps alternate VDD, VSS, VDD, VSS at 4.2 um centres from 6.3 um west of
the column, inside the 16 um pad, so that a pad of either supply lands on two straps of
its supply. The eight straps between columns alternate at 4 um centres and leave 2.4 um to
the column straps on each side. Each group is drawn by one ``add_pdn_stripe`` command,
because pdngen drops a strap of a later command that comes within about 2 um of a strap
of the other supply from an earlier one. The grid of runs A6 and A7, drawn with one command
per pair, lacked the VDD strap 2.1 um east of each column and the last VSS strap before
the next column.

With two bump rows, the drop sits in the vertical spread from the pads through M9 and M7 and
between the grid and the tile pins. The sign-off analysis read 2.74% on VSS with M7 pairs
every 10.8 um, 1.6 um M8 and four 1.6 um M9 straps per column (run A5). With the grid
above it read 1.67% on a trial placement and 1.72% on the routed top (run A6). In A6, with
each VDD pad fed through its one strap, VDD read 1.81%.

The sign-off analysis feeds each pad through the two M9 straps of its supply under it, at
three points 5 um apart on each strap. ``scripts/bump_sources.py`` writes these points
from the bump array and the strap centres.

Static drop is limited to 3% of the supply per rail, bump to cell, at 1.25 times the peak
workload's power, with at most 1.5% in the tile. Each rail has one bump per 3,400 um2
of die. Current therefore spreads sideways through the top's M8 and M9 over tens of
micrometres before it reaches a tile, and that spreading takes most of the drop. The tile,
fed from above at every M6 strap, carries its current only a few micrometres to the cells.
The budget therefore gives the top the larger share. Static drop scales with current. A
limit at 1.25 times peak, as the limits are stated, is therefore the same limit divided by
1.25 at the workload's power.

=============================  =====================  ===========================  =======
Share                          At 1.25 x peak power   At the workload's own power  Required
=============================  =====================  ===========================  =======
tile, pins to cells            0.5%                   0.4%                         1.5% at most
top, bumps to tile pins        2.5%                   2.0%
total, bump to cell            3.0%                   2.4%                         3% at most
=============================  =====================  ===========================  =======

You write the bump-to-cell IR maps with ``make ir-maps``. Cell power comes from the
activity that the sign-off runs record for the peak workload and is scaled by 1.25. Each
placement is solved once from the bumps to the cells of its tile. That tile's grid and
cells are copied into the top at its origin, and the other seven tiles draw their power as
abstracts. Each bump feeds the M9 straps of its rail under its 16 um pad at three points 5
um apart, read from the grid. M8 and M9 take 0.4 ohm a square, as in the sign-off
analysis. The tile's part is its drop with every M6 strap held at the supply, and the
top's part is the rest. The analysis is static at 0.70 V and leaves out decoupling and
peaks within a cycle. With the tiles as abstracts and the workload's power, the same
analysis gives the sign-off figures of the top within 0.01 points (run A7), and the tile
alone gives the 0.23% and 0.22% of run S6. In run A8 all rails of all placements are
within 3%, and the tile's grid takes at most 0.29%. The worst is VDD of placement 7 at
1.57% (tile 0.22%, top 1.35%), in the northeast corner of the die, which lies farthest
from a VDD bump. The sign-off analysis of the top draws each tile's current at its strap
pins. It reads more, 1.54% on VDD and 1.67% on VSS at the workload's power (run A8).


Timing budgets
--------------

Each input of the top is driven by BUFx4_ASAP7_75t_L, and each output drives 4 fF.

====================================  ===============  ===========
Top ports                             Budget           Mode
====================================  ===============  ===========
``in_*``, ``cfg_*``, ``out_ready``    470 ps input     func
``in_ready``, ``cfg_ready``           470 ps output    func
``out_data``, ``out_addr``,           380 ps output    func
``out_valid``
every port                            half the test    shift
                                      clock period
====================================  ===============  ===========

The tile's budgets are settings of the tile. They derive from the top's budgets and from
what the top puts between its pins and the tile's. The allowance covers the top's wire,
port buffer or gate on that path.

.. list-table::
   :header-rows: 1
   :widths: 28 28 16 14 14

   * - Tile ports
     - Other end at the top
     - Top budget
     - Allowance
     - Tile budget
   * - ``in_data``, ``in_cfg``, ``in_valid``
     - input register of the tile
     - none (register)
     - 200 ps
     - 200 ps input
   * - ``rst_n``
     - the reset copy of the tile's slot
     - none (register)
     - 200 ps
     - 200 ps input
   * - ``scan_en``
     - the ``scan_en`` pin
     - 5,000 ps input, shift
     - 2,000 ps
     - 7,000 ps input, shift
   * - ``out_ready``
     - the ``out_ready`` pins
     - 470 ps input
     - 130 ps
     - 600 ps input
   * - ``out_data``, ``out_addr``, ``out_valid``
     - the ``out_*`` pins
     - 380 ps output
     - 80 ps
     - 460 ps output
   * - ``in_ready``
     - the ``in_ready`` pin, through one AND-OR gate
     - 470 ps output
     - 130 ps
     - 600 ps output

These budgets are set in ``signoff/angora_tile.toml``, ``constraints/angora_tile_func.sdc``
and, for ``scan_en``, ``constraints/angora_tile_shift.sdc``. In the functional mode
``scan_in`` takes the budget of ``in_data`` and ``scan_out`` that of ``out_data``.

The allowance for the registered inputs is the top flop's clock-to-output and the route
from the south band to the tile's pin. ``scan_en`` reaches every tile from the top's pin in
the middle of the south band, through a buffer tree that also drives the scan enables of the
top's flops. The top's global route repairs that tree for slew alone, because 5 ns of the test
period are left to it, and it takes 1.6 ns to the farthest tile (run A4-13). The allowance
of 2,000 ps covers it. The shift mode times it at both levels.
``make check-boundary`` measures the top's share in that mode, and the flat timing across
both levels covers the paths from the top's pin to the flops and clock gates of the tiles.
The tile's functional constraints give ``scan_en`` 200 ps against ``clk``. Only the tile's
own flow and its timing views use that budget, because they leave ``scan_en`` free. The paths to watch
are the row trunks into the funnels, the lane-shift fan-out, and the paths from
``out_ready`` to the tile's clock-gate enables and to ``in_ready``. Each of the 600 ps
budgets leaves 313 ps inside the tile after the 30 ps setup uncertainty.

The two levels close against the same numbers only if each tile budget covers two parts.
The first is what the top takes of the period on that path, counted from the mean clock
arrival of the top's flops. The second is an allowance for the offset between a tile's
flops and the top's. The allowance is 15 ps. The ECO stage aims the tiles' flops at the
top's mean plus 5 ps, its routing moves them by up to 20 ps (runs A10 and A11), and the
swap stage brings them back. For an input the top's share is the arrival at the tile pin.
For an output it is the period less the uncertainty and the required time at the tile pin.
``make check-boundary`` measures both on the final layout at SS, with the wires read before
the constraints. It fails when a share and the allowance exceed a budget, or when the offset
of a tile exceeds the allowance. On run A13, the release run, it reads:

==============================  ===========  ===========  ==========================
Tile port                       Tile budget  Top's share  Budget that the share needs
==============================  ===========  ===========  ==========================
``out_ready``                   600 ps       517.5 ps     533 ps
``in_data``                     200 ps       170.9 ps     186 ps
``in_cfg``                      200 ps       122.5 ps     138 ps
``in_valid``                    200 ps       156.0 ps     171 ps
``rst_n``                       200 ps       147.3 ps     163 ps
``in_ready``                    600 ps       577.5 ps     593 ps
``out_*``                       460 ps       423.8 ps     439 ps
==============================  ===========  ===========  ==========================

The tiles stand -13.2 to +9.9 ps from the top's mean. Run A11, before the fixes below,
read 201.6 ps for ``in_data`` and 659.2 ps for ``in_ready``, with tiles up to 19.8 ps
early.

On A11 the ``in_ready`` and ``in_data`` shares each held a hold buffer of about 90 ps at
SS. The ``in_data`` buffer came from the global route's repair, before the ECO aligned the
tiles, and had 117.6 ps of hold slack at FF. The ``in_ready`` buffer came from the ECO's
repair and sat ahead of the fork to the input register's full flag, which is the endpoint
that needed the delay. The ECO now resizes each hold buffer within three cells of a tile
pin to the fastest of BUFx2, HB1xp67, HB2xp67 and HB3xp67 that leaves 20 ps of hold slack
at both corners, through the buffer or, for a tile input, at the tile pin. On A11's routed
database the ``in_data`` buffer went from 89.6 to 31.0 ps at SS.

The ``in_ready`` pin of each tile reaches the ``in_ready`` port, the full and pending flags
and the row clock gate of its input register, and the ``cfg_ready`` flag of the steering.
During its hold repair the ECO marks every net on these paths as not to be touched, and a
hold buffer that an earlier stage left on one of them becomes a BUFx2. An endpoint among
them that the repair leaves short of hold gets a delay cell on each failing path. The cell
goes in front of the input of that path with the most setup slack, past the port buffer and
off these nets, so that it slows no path that has little to spare. In run A16 a hold buffer
of the tree stage (77 ps at SS) and a delay cell of the ECO (27 ps), both in front of the
``cfg_ready`` flag, made the top take 621.5 ps of tile 7's 600 ps budget. A single delay
cell on the flag's merged configuration input also slowed the broadcast from the far tiles,
whose setup margin is about 10 ps. In run A17 the top took 582.2 ps.

The scan chains of the input registers take the next flop's scan input from the net
between a register and its tile pin, often ahead of the inverter, and the hold buffer that
the scan path needs then delays the tile input as well. In run A12 such a buffer (92 ps at
SS) made the top take 229.8 ps of the 200 ps ``in_data`` budget. The ECO therefore puts
the other loads of each net on such a path behind a separate BUFx2, and judges the hold
buffer by the hold slack at the tile pin. During its hold repair, the nets into the
registered inputs of the tiles that have 15 ps of hold slack are not to be touched either,
so that the delay of the scan input goes onto a separate branch.

The tile's ``rst_n`` to ``in_ready`` arc (94 ps at SS) means that the tile cannot take a
later ``rst_n`` and an earlier ``in_ready`` at once. A budget of 675 ps for ``in_ready``
would leave ``rst_n`` 144 ps, less than the 159 ps that the top's share and the allowance
need. The budgets therefore stay as they are, and the top's shares come down instead.


Number of networks
------------------

``NETWORKS`` may be 3 to 5. It is set at the first synthesis to bring the tile nearest
22,000 cells. Throughput, port widths, pin counts and chain counts follow it. The tile was
synthesised at each value with ABC's area script (*First synthesis*), and 3 is the built
value.

==========================================  ==========  ==========  ==========
``NETWORKS``                                3 (built)   4           5
==========================================  ==========  ==========  ==========
tile cells at the first synthesis           20,994      26,845      32,715
rows per cycle per tile, one limb           3           4           5
rows per cycle per tile, two limbs and      2.9996      3.9995      4.9994
a packet
tile ``out_data`` / ``out_addr`` bits       1,344 / 36  1,792 / 48  2,240 / 60
tile north pins (outputs, ``out_ready``,    1,393       1,856       2,319
``scan_out``)
``cfg_data`` bits                           48          64          80
top output links                            24          32          40
top port buffers of the output links        11,088      14,784      18,480
tile flops / chains                         3,213 / 7   3,690 / 8   4,167 / 9
top flops / chains                          3,675 / 8   3,691 / 8   3,707 / 8
top ``scan_in`` and ``scan_out`` width      64          72          80
==========================================  ==========  ==========  ==========


Four-network derivative
-----------------------

The derivative builds the same modules with ``NETWORKS`` = 4, so that each tile rotates every
row by four indices at once and delivers four rows per cycle. You build it with
``make signoff4`` (or ``VARIANT=4`` on any make target). Its levels are ``angora_tile4`` and
``angora_aut4``, with design descriptions in ``designs/``, sign-off configurations in
``signoff/`` and build folders of their own. Everything in the sections above holds for it
except the sizes, budgets and flow settings below.

Sizes
~~~~~

=====================================  =======================  ==========================
Item                                   Release 1.0              Derivative
=====================================  =======================  ==========================
tile cells, first synthesis            21,244                   26,696
tile cell area, after the scan swap    2,680 um2                3,301 um2
tile flops / chains                    3,213 / 7                3,690 / 8
tile die                               113.292 x 48.600 um      125.280 x 53.730 um
tile north / south pins                1,393 / 461              1,856 / 462
tile pitch, channel                    121.248 um, 7.956 um     131.328 um, 6.048 um
top die                                970.092 x 69.390 um      1,050.624 x 70.200 um
top output links, port buffers         24, 11,088               32, 14,784
top chains, ``scan_in`` width          8, 64                    8, 72
=====================================  =======================  ==========================

The tile is sized as in release 1.0, from its area after the scan swap at 52% utilization and
an aspect ratio of 2.4. Its mid cut carries 1,344 trunks of the previous row and operand B
across four columns. At placement they take at most 44.4% of the free horizontal tracks there
(run T4-2), with no global-route overflow.

.. figure:: ../runs/pictures/angora_tile4_units_A4-11.png
   :width: 100%

   Cells of the derivative's routed tile by unit (release 1.2's run T4-8, recorded with A4-11),
   drawn by ``make pictures VARIANT=4``.

The routed tile keeps release 1.0's bands. The receiver (2,418 cells) lies at y = 1.8 to
12.3 um and the row registers (1,942 cells) at y = 6.3 to 25.5 um. The four funnels (about
4,000 cells each) share the width at y = 13 to 41 um, with centroids at x = 53.3 to 71.2 um.
The output links (930 cells each) stand in the north band under their pin groups, with
centroids at x = 20.0, 54.8, 75.7 and 98.8 um.

The tile pitch is the one nearest the tile width plus 6 um whose eight offsets to the 100 um
bump period differ. Release 1.0 aims at 8 um. At the derivative's width that aim gives
133.344 um, close to 400/3 um, and the offsets fall into three groups less than 0.1 um wide
(run A4-1), so the eight IR maps would test three bump alignments. At 131.328 um the offsets
are at least 6.0 um apart, as in release 1.0, and the die is 16 um shorter.

====  ============================  =====================
Tile  West edge from the die edge   Offset, kP mod 100 um
====  ============================  =====================
0     3.024 um                      0.000 um
1     134.352 um                    31.328 um
2     265.680 um                    62.656 um
3     397.008 um                    93.984 um
4     528.336 um                    25.312 um
5     659.664 um                    56.640 um
6     790.992 um                    87.968 um
7     922.320 um                    19.296 um
====  ============================  =====================

The die stays 70.2 um high. Two bump rows need 68 um, and the bands move in steps of 2.16 um.

.. figure:: ../runs/pictures/angora_aut4_bands_A4-11.png
   :width: 100%

   Cells of the derivative's routed top by group (release 1.2's run A4-11), drawn by
   ``make pictures VARIANT=4`` in two strips, with y drawn at twice the scale of x.

Each tile's input register (1,057 to 1,061 cells) lies at y = 1.5 to 4.2 um under its tile, and
the steering (148 cells) sits at the middle. The 14,761 output port buffers lie at
y = 65.7 to 68.7 um in the north band.

Final cells by kind
~~~~~~~~~~~~~~~~~~~

``make cell-kinds`` counts each level's final cells by kind and traces each hold buffer from the
cell that feeds its chain to the pin that it serves. The table gives the release runs of release
1.0 and release 1.2.

=============================  ==========  ==========  ==========  ==========
Kind                           Tile, A13   Top, A13    Tile, T4-8  Top, A4-11
=============================  ==========  ==========  ==========  ==========
logic                          16,377      4,748       20,833      6,220
scan flops                     3,213       3,675       3,690       3,691
clock gates                    14          9           17          9
port buffers                   1,853       14,822      2,317       18,542
hold buffers                   4,600       9,232       4,481       14,279
other repair buffers           490         407         700         521
clock tree                     157         350         177         483
tiles                          0           8           0           8
taps                           694         1,483       770         1,257
fill                           68,898      471,562     88,568      341,266
=============================  ==========  ==========  ==========  ==========

=====================================  ==========  ==========  ==========  ==========
Hold buffers, from and to              Tile, A13   Top, A13    Tile, T4-8  Top, A4-11
=====================================  ==========  ==========  ==========  ==========
input port to data pin                 2,208       7,362       1,703       8,067
input port to scan input               37          17          37          16
register to scan input                 2,232       1,807       2,570       1,491
register to data pin                   112         37          146         2,403
logic to data pin                      11          9           25          2,302
=====================================  ==========  ==========  ==========  ==========

Most hold buffers serve input ports. An input's minimum delay of 0 counts from the registers'
mean clock arrival, while the flops behind the clock gates of the row band (tile) or the input
register fences (top) are clocked up to 60 ps after it. Scan paths from one flop's output to the
next flop's scan input are short and take the rest in release 1.0. At the derivative's top,
4,705 hold buffers (A4-6: 4,704, A13: 46) lie between the input register's flops and the
tiles' ``in_data`` pins, on both sides of the inverter behind each flop. Those sampled come from the tree stage's
hold repair, which times every clock net with the M5 values, while the balance before it times the
tile branch with the branch's own values. With the M5 values the derivative's tile clock pins
stand 31 ps later against the top's registers than the balance placed them (15 ps in release
1.0), and the derivative aligns each tile by its registers' mean instead of its latest register,
42 ps later. After routing, the sampled ``in_data`` pins keep more hold slack than their buffers
add, and one of these buffers lies on the ``in_data`` pin with the least setup margin (see the
four-network top runs, *Hold buffers on the derivative's in_data paths*). Trial A4-12 gave the
tree stage's repairs the branch's own values, and the repair then put 28 buffers on those paths.
The global route, which times the branch from its routed guides, then found them up to 62 ps
short of hold at FF, where the tile's view asks for 65 ps of hold behind its clock pin, and its
repair left them failing. The buffers therefore stay.

Tile budgets
~~~~~~~~~~~~

The tile's budgets are those of release 1.0 except for three ports.

=============  ===========  ===========  =============  ==========================
Tile port      Release 1.0  Derivative   Top's share    Run of the share
=============  ===========  ===========  =============  ==========================
``out_ready``  600 ps       540 ps,      507.2 ps       A4-3
                            minimum
                            -30 ps
``in_ready``   600 ps       660 ps       641.5 ps       A4-3
``rst_n``      200 ps       155 ps       132.4 ps       A4-3
=============  ===========  ===========  =============  ==========================

At four networks the ready inputs reach the clock-gate enables of all four links and the row
band through four gates and about 50 um of wire. A clock gate is clocked at the root of its
subtree, about 140 ps ahead of the flops whose mean arrival the budgets count from. With
600 ps the tile missed by 24.6 ps at global route (run T4-1), so ``out_ready`` gets 540 ps.

Both levels close against these numbers only if the top aligns each tile by the register
from which the tile's budgets count. Until run A4-3 the top aligned a tile by its latest
register, the clock tree path of its slow view, which stood 42 ps after the mean of its
registers (237.4 against 195.3 ps in T4-4). The tiles' registers then stood 33 to 44 ps
ahead of the top's, and A4-3 missed setup at the ``out_ready`` pins by 35.0 ps although the
top's share met the budget with the allowance. Each view now also gives the mean arrival of
the tile's registers, and the derivative's top aligns the tiles by it.

Aligned that way, a tile's flops stand later against the top's at FF, where the top's
``out_ready`` ports reach the tile pins through one port buffer. The tile therefore takes the
hold delay of these paths itself, with a minimum 30 ps ahead of its mean, and keeps that delay
on the branches to its valid flops, after the fork to its clock-gate enables. The top keeps hold
buffers off these paths, which cost 16 ps of setup at SS in A4-3.

At the top, a tile's ``in_ready`` also feeds the pending flags of the configuration steering
at the middle of the die, about half the die's length from the outer tiles. Its share grew
from 577.5 ps in release 1.0 to 641.5 ps, so the tile gets 660 ps. The reset reaches
``in_ready`` through three gates in the tile (90.3 ps at SS in T4-5), so the reset and
``in_ready`` budgets together must leave that path its time. The reset's share is 132.4 ps,
and its budget comes down to 155 ps. Both budgets cover the shares of A4-3 with the 15 ps
allowance. On run A4-4, built with these budgets, ``make check-boundary`` reads 521.7 ps for
``out_ready``, 603.9 ps for ``in_ready`` and 134.9 ps for the reset, and the tiles within 6.9 ps
of the top's mean, so every budget holds with the allowance, ``out_ready`` by 3.3 ps. The release
run A4-6 reads 521.3, 589.2 and 122.8 ps, with the tiles within 11.1 ps of the mean. Release
1.2's run A4-11 reads 508.4, 644.5 and 133.3 ps, with the tiles within 8.9 ps of the mean, so
``in_ready`` holds with the allowance by 0.5 ps.

Configuration broadcast
~~~~~~~~~~~~~~~~~~~~~~~

A packet sets the pending flag of each tile in its mask at the edge that accepts it, so the
path from ``cfg_valid`` and ``cfg_tiles`` at the middle of the south edge to the flag under
an outer tile takes no register. Its budget from the port to the flag is

    T - input delay - setup uncertainty - setup time - lead

where the lead is how far the flag's clock comes ahead of the port registers' mean. In A13
the flag of tile 5 led by 77.8 ps, which left 943 - 470 - 30 - 20 - 78 = 345 ps for
about 480 um of wire and three gates. The derivative's outer flags stand about 525 um from
the middle. The early-register steps of the tree stage, the global route and the ECO
therefore treat a pending flag as early from 0 ps of lead instead of 25 ps, which leaves about
423 ps. At placement, with ideal clocks, the path to tile 0 missed by 2.3 ps (run A4-2), so it
needs about 425 ps when the flag has no lead. After the tree the flags came 2 to 30 ps after the
mean, and the paths to tiles 0, 1, 6 and 7 had 21.9 to 37.3 ps of slack (run A4-2).

The register behind ``cfg_ready`` sits beside its pin and takes the OR of ``cfg_tiles``. It is
not a pending flag, and in the clean run A4-5 its clock led the mean by 82 ps. The ECO's hold
repair put two delay cells on its path from ``cfg_tiles[5]``, and the routed top read the path
1.8 ps short. The swap stage therefore ends by taking cells of a routed setup path under 3 ps to
SLVT, where their outputs keep 30 ps of hold slack at SS (``TOP_SETUP_SWAP``). In the release run
A4-6 it took one of those delay cells to SLVT, and the path closed with 6.8 ps of setup slack.

Tile clock branch
~~~~~~~~~~~~~~~~~

In release 1.0 the tree stage estimated each tile branch 14 to 20 ps later than the routed
extraction read, and the ECO and the last stage before fill corrected the rest. Three causes
were found on A13's layouts. At each split, the child net ran back beside its parent for about
60 um, and on neighbouring M4 tracks such a pair coupled 6.6 fF. The branch figure of
0.114 fF/um came from such a pair, while the branch's wires without a coupled neighbour
measure 0.080 to 0.097 fF/um. The wires into the tile pins were timed as signal nets (32.3
ohm/um and 0.173 fF/um), because a tile's clock pin counts as a register's clock pin.

The derivative gives each tile pin a BUFx12 of its own, so that every long wire of the
branch is a clock net between buffers, and the tree stage times the branch with 18.9 ohm/um
and 0.095 fF/um. That alone did not fix the estimate. All long wires of the branch run on M4
along the one row of branch buffers, and each child net overlaps its parent along half its
length. In the derivative's release run A4-6 the router put them on neighbouring tracks, where
each coupled 4 to 17 fF to its siblings, and the tiles came 24 to 66 ps later than estimated,
spread over 43 ps.

The spaced branch (``TOP_TILE_BRANCH`` = spaced) adds a spacing rule of three times the
minimum on M4 to M7 to the nine long nets of the branch. Each of them then keeps a free track on
both sides. The rule fits between the M4 pads of the grid's rail via stacks in the middle of a
row, which five times the minimum does not (the router then dived to M2 under every VSS strap,
in trial A4-7). The delay chain at the root and the stubs into the tile pins keep the default
rules. On the trial route A4-8 of A4-6's placement the long wires read 18.7 to 19.0 ohm/um and
0.084 to 0.096 fF/um, the tile clock pins came 0.5 to 8.2 ps earlier than the tree stage's
estimate, and the tiles' flops stood 10.2 to 17.3 ps after the top's mean, against 16.0 ps
aimed. The remainder comes from the delay chain's steps of about 20 ps, and the ECO and the
swap stage would correct it. A4-8's ECO route was stopped by the machine's memory limit. With
the band stacks of two cuts (see *Input register fences*), trial A4-9 carried the spaced branch
through the ECO and the swap stage to a layout that sign-off passes, with the tile clock pins
3.9 ps earlier to 0.6 ps later than the estimate. A4-9 failed the project's clock-slew check at
SS on one early-register buffer of the global-route stage, which stood at one end of its group.
With those buffers at their group's centre, trial A4-10 passed every project check and every
design check of sign-off, and failed only sign-off's comparison with the recorded figures of
release 1.1 (wire length 2.1% shorter). Release 1.2 builds the derivative's top with the spaced
branch. In its release run A4-11 the routed tile flops stood at 600.9 to 606.6 ps at SS against the
tree stage's 606.0 to 606.2 ps. The top's own registers routed 18 ps later than the tree stage had
them (609.2 against 591.2 ps, late mean), and the ECO put a BUFx6f in front of five tile pins to
bring the tiles to its aim 5 ps after that mean.

Input register fences
~~~~~~~~~~~~~~~~~~~~~

The global placer puts the input register cells in the upper rows of their fences and above
them. In A13 six rows of each fence ended at 80% while the lowest rows stayed nearly empty,
and every violation that reached the detailed router's stubborn iterations lay on the rails
of those rows, on M3 beside the band's supply via stacks. Those iterations took the route
from 15 GB to 42.6 GB. The derivative spreads each fence's cells over the fence's height by
cell width, in the order of their heights, before legalization. The busiest row of tile 0's
fence then holds 82 um of cells in 125 um instead of 106 um (run A4-3). The band rails are
joined to M1 with a V1 cut every 0.144 um instead of every 36 nm. The router's baseline
held about 4.5 GB for the 1.86 million cuts of release 1.0.

The stacks that join each band rail to the M7 straps still left violations for the stubborn
iterations. A stack of seven cuts across the 0.544 um strap leaves an M3 pad 0.496 um wide on
the rail, which closes about 14 of the 15 vertical M3 tracks under the strap, and every one of
the 59 violations that A4-8's ECO route carried into its stubborn iterations was an M3 wire
against such a pad. ``TOP_RAIL_STACK_CUTS`` = 2 limits the stacks from M2 to M7 to two cuts
across the strap, which leaves a pad 0.106 um wide (V5 has one cut either way). On trial A4-9
the detailed route and the ECO route then ended after one stubborn iteration each, at 11.4 and
13.5 GB, and the sign-off analysis read the same static drop as A4-6. Release 1.2 builds the
derivative's top with two-cut stacks, and its release run A4-11 routed in 11.4 GB and ran its ECO
route in 13.7 GB. Release 1.0 keeps its stacks of seven cuts.

Power grid
~~~~~~~~~~

The derivative keeps release 1.0's grid. Each tile draws 20.97 mW on its own workload (T4-4)
against 16.42 mW, and the die is 8% longer, with the bumps in the same two rows, so the top's drop
was expected near 1.94% against its 2.0% at the workload's power. A trial on the placed top
(``make ir-trial VARIANT=4``, run A4-3) drew 231.5 mW, with a vectorless estimate of the top's own
cells about twice release 1.0's, and read at most 1.89% on VDD and 1.96% on VSS at the tiles'
supply pins. Because even that estimate stayed within the limit, the grid was not changed before
routing. The sign-off analysis of the routed top reads 1.83% on VDD and 1.90% on VSS (run A4-3).
The margin of 0.10 points is thin. If a later build needs more, the M9 straps between the bump
columns can widen, since M7 is at its widest and M8 can gain only about 0.05 points.

Flow settings
~~~~~~~~~~~~~

The products differ only in these settings, which the Makefile passes to every stage and
stamps with the stages that read them.

=========================  ===========  ============  =======================================
Setting                    Release 1.0  Derivative    Read by
=========================  ===========  ============  =======================================
``TILE_READY_PINS``        grouped      middle        tile floorplan
``TILE_WIRES_FIRST``       0            1             tile ECO and final reports
``TILE_ECO_SETUP``         0            1             tile ECO
``TILE_READY_HOLD``        pin          fork          tile hold repair and global route
``TILE_HOLD_REMOVAL``      merge        reconnect     tile ECO
``TOP_CHANNEL``            8            6             top floorplan
``TOP_FENCE_ENTRY``        nearest      spread        top global placement
``TOP_RAIL_CUT_PITCH``     default      0.144         top grid
``TOP_RAIL_STACK_CUTS``    default      2             top grid
``TOP_FLAG_LEAD``          25           0             top tree, global route and ECO
``TOP_TILE_BRANCH``        plain        spaced        top tree
``TOP_TILE_REFERENCE``     latest       mean          top tree, ECO, swap stage, boundary
                                                      check
``TOP_READY_HOLD``         repaired     free          top global route and ECO
``TOP_SKEW_CLIMB``         0            1             top swap stage
``TOP_SKEW_BUFFER_PLACE``  first        centre        top global route and ECO
=========================  ===========  ============  =======================================

Release 1.1 built the derivative's top with ``TOP_TILE_BRANCH`` = buffered,
``TOP_RAIL_STACK_CUTS`` = default and ``TOP_SKEW_BUFFER_PLACE`` = first. Release 1.2 takes the
values above, tried on runs A4-9 and A4-10. ``TOP_SKEW_BUFFER_PLACE`` = centre puts each buffer
with which the global route and the ECO delay a group of early registers at the group's centre, as
the tree stage does, instead of at its first sink.

``TILE_WIRES_FIRST`` reads the extraction before the constraints. The port budgets count
from the register at the mean clock arrival, which a session picks when it reads the
constraints, and without the wires the tile's ECO picked one 11.7 ps early and read that
much more slack than sign-off (run T4-2). ``TILE_ECO_SETUP`` lets the tile's ECO size and
swap cells for setup before it routes again. ``TILE_READY_HOLD`` keeps hold buffers off
every net from a ready input to a clock-gate enable and gives the other loads of those nets
a buffer of their own, so that the hold delay of the valid flops lies on their branches.
``TILE_HOLD_REMOVAL`` sets how the tile's ECO removes a hold buffer from a near-failing setup
path. With ``merge`` the removal joins the global routes of the two nets, which stopped the
derivative's ECO with GRT-0703, and with ``reconnect`` the buffer is deleted, its loads move to its
input net, and the joined net is routed again.
``TOP_TILE_REFERENCE`` aligns each tile by the mean clock arrival of its registers, which the
view of each corner writes beside it, instead of by its latest register. ``TOP_READY_HOLD``
keeps hold buffers off the paths from the ``out_ready`` ports to the tiles. ``TOP_SKEW_CLIMB``
lets the swap stage take clock buffers above the latest port registers to SLVT.

Both products set ``TOP_HOLD_MEND`` and ``TOP_SETUP_SWAP`` to 1. ``TOP_SETUP_SWAP`` lets the swap
stage take data path cells of a routed setup path that still fails to SLVT, where their outputs
keep 30 ps of hold slack at SS. ``TOP_HOLD_MEND`` gives each hold endpoint that the top ECO's
repair leaves a delay cell of its own, and takes the data pins of registers clocked through a net that the
ECO made to 12 ps, because such a net has no extracted wire in the ECO's session. Release 1.0 built
without both up to release 1.2. With ``scan_en`` timed in the flow its ECO left scan inputs of tile
2's input register at -2.9 ps of hold at FF, and the swap stage ended at -6.7 ps (run A14). With the
mend, the swap stage read -7.1 ps of setup on the path from ``cfg_tiles[7]`` to the ``cfg_ready``
flop, which carries three hold buffers and a mend cell (run A15).
