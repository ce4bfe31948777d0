Angora-AUT interface
====================

The tile (``angora_tile``) and the cluster top (``angora_aut``) exchange data with their
neighbours over valid/ready links alone. Each tile has one input link and one output link
per network, and the top adds one configuration link. The function, the pipeline and the
reset timing are given in the specification (*Angora-AUT specification*).

N is ``NETWORKS`` (3). ``TILE_CHAINS`` and ``TOP_CHAINS`` are the chain counts from
``rtl/angora_params.vh``, 7 and 8 at 3 networks. Each port is timed on ``clk`` in the
functional mode and on the test clock in shift. At 3 networks ``cfg_data`` is 48 bits wide
and the top has 24 output links.


Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 7 8 12 47

   * - Port
     - Width
     - Dir
     - Clock
     - Reset value
     - Description
   * - ``clk``
     - 1
     - in
     -
     -
     - core clock, and the test clock in test mode
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     -
     - synchronous reset, active low
   * - ``in_data``
     - 448
     - in
     - ``clk``
     -
     - data row (lane i in bits [28i+27:28i]) or configuration packet
   * - ``in_cfg``
     - 1
     - in
     - ``clk``
     -
     - high for a configuration packet
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     -
     - a beat is offered
   * - ``in_ready``
     - 1
     - out
     - ``clk``
     - 0, then 1
     - the tile takes a beat. It is the ``in_ready`` flop ANDed with ``rst_n``.
   * - ``out_data``
     - 448 N
     - out
     - ``clk``
     - unknown
     - row of link n in bits [448n+447:448n]
   * - ``out_addr``
     - 12 N
     - out
     - ``clk``
     - 0
     - address {half, row} of link n in bits [12n+11:12n]. It reads 0 after reset until the
       link's first row.
   * - ``out_valid``
     - N
     - out
     - ``clk``
     - 0
     - link n holds a row. It is the O valid flop ANDed with ``rst_n``.
   * - ``out_ready``
     - N
     - in
     - ``clk``
     -
     - the receiver of link n takes the row
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     -
     - scan shift enable, and the test enable of every clock gate
   * - ``scan_in``
     - ``TILE_CHAINS``
     - in
     - ``clk``
     -
     - chain inputs
   * - ``scan_out``
     - ``TILE_CHAINS``
     - out
     - ``clk``
     - 0 in the RTL
     - chain outputs, tied low in the RTL and connected when the flow stitches the chains

"Reset value" is the value while reset is asserted and after it ends, before any transfer.
``in_ready`` is low during reset and high from the first cycle after it.


Top ports
---------

Tile k owns bit k of ``in_valid``, ``in_ready`` and ``cfg_tiles``, and bits
[448k+447:448k] of ``in_data``. Output link n of tile k has index kN + n in ``out_valid``
and ``out_ready``, bits [448(kN+n)+447:448(kN+n)] of ``out_data`` and bits
[12(kN+n)+11:12(kN+n)] of ``out_addr``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 7 10 12 41

   * - Port
     - Width
     - Dir
     - Clock
     - Reset value
     - Description
   * - ``clk``
     - 1
     - in
     -
     -
     - core clock
   * - ``scan_clk``
     - 1
     - in
     -
     -
     - test clock, selected while ``test_mode`` is high
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     -
     - reset, active low, at least 3 cycles long
   * - ``test_mode``
     - 1
     - in
     - static
     -
     - selects ``scan_clk`` at the clock root
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     -
     - scan shift enable, and the test enable of every clock gate
   * - ``in_data``
     - 8 x 448
     - in
     - ``clk``
     -
     - data rows of the eight input links
   * - ``in_valid``
     - 8
     - in
     - ``clk``
     -
     - a row is offered on link k
   * - ``in_ready``
     - 8
     - out
     - ``clk``
     - 0, then 1
     - link k takes a row
   * - ``cfg_data``
     - 16 N
     - in
     - ``clk``
     -
     - configuration packet, with the fields of the tile's packet
   * - ``cfg_tiles``
     - 8
     - in
     - ``clk``
     -
     - tile mask of the packet
   * - ``cfg_valid``
     - 1
     - in
     - ``clk``
     -
     - a packet is offered
   * - ``cfg_ready``
     - 1
     - out
     - ``clk``
     - 0, then 1
     - the configuration link takes a packet
   * - ``out_data``
     - 8 N x 448
     - out
     - ``clk``
     - unknown
     - rows of the 8N output links
   * - ``out_addr``
     - 8 N x 12
     - out
     - ``clk``
     - 0
     - addresses of the 8N output links, 0 after reset until each link's first row
   * - ``out_valid``
     - 8 N
     - out
     - ``clk``
     - 0
     - output link kN + n holds a row
   * - ``out_ready``
     - 8 N
     - in
     - ``clk``
     -
     - the receiver of link kN + n takes the row
   * - ``scan_in``
     - ``TOP_CHAINS`` + 8 ``TILE_CHAINS``
     - in
     - ``scan_clk``
     -
     - chain inputs, the top's chains at the low indices and then those of tiles 0 to 7
   * - ``scan_out``
     - as ``scan_in``
     - out
     - ``scan_clk``
     - 0 in the RTL
     - chain outputs, in the order of ``scan_in``

The top's reset values hold from edge 3 of a reset, as the specification's *Reset* numbers
the edges. After power-up, ``in_ready``, ``cfg_ready`` and ``out_valid`` are unknown until
edge 3 of the first reset, which needs the clock running, and the neighbours must not
transfer before then.

The output registers of the tiles reach the output pins of the top through port buffers
only. ``in_ready`` and ``out_valid`` come from registers through gates, and ``cfg_ready``
comes straight from its flop. No input of the top reaches an output without passing a
register.


Registers seen at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 16 42

   * - Register
     - Level
     - Bits
     - Reset
     - Role at the ports
   * - input register of tile k (row, cfg, full)
     - top
     - 448 + 1 + 1
     - full = 0
     - takes a row from ``in_data[k]`` or the pending packet, and drives the tile's
       ``in_data``, ``in_cfg`` and ``in_valid``
   * - pending flag of tile k
     - top
     - 1
     - 0
     - set when a packet whose ``cfg_tiles`` holds bit k is accepted, and cleared when
       tile k's input register takes the packet. It holds ``in_ready[k]`` low while set.
   * - block copy of tile k
     - top
     - 1
     - 1 during reset
     - holds ``in_ready[k]`` low from the cycle before the clearing edge
   * - reset copy of tile k
     - top
     - 1
     - 0 during reset
     - resets the input register of tile k and drives tile k's ``rst_n``
   * - packet register
     - top
     - 16 N
     - none
     - takes ``cfg_data`` when a packet is accepted
   * - ``cfg_ready`` flop
     - top
     - 1
     - 0 during reset
     - drives ``cfg_ready``, and loads the next state of every pending flag and of the
       reset stage in every cycle. It takes the flags' next state without their reset, so
       at a clearing edge it loads a flag that the same edge clears. The minimum reset
       of 3 cycles therefore gives two clearing edges
   * - ``in_ready`` flop
     - tile
     - 1
     - 1
     - drives ``in_ready`` (through the AND with ``rst_n``)
   * - receiver main register and skid entry
     - tile
     - 449 each
     - valid and full = 0
     - take beats from ``in_data`` and ``in_cfg``
   * - O row, address and valid of link n
     - tile
     - 448, 12, 1
     - address = 0, valid = 0
     - drive ``out_data``, ``out_addr`` and ``out_valid`` of link n

The enables of the tile registers are listed in the specification (*Register enables*).


Handshake rules
---------------

Each link uses valid and ready. A transfer completes at a rising edge of the clock at
which both are high. These rules hold at each link of both levels:

* No ready depends on the valid of the same link. ``in_ready`` and ``cfg_ready`` are
  computed from registers only, and the ``in_ready`` of the tile also from ``rst_n``.
* An output link holds its row, address and valid from the cycle ``out_valid`` rises until
  the transfer. ``out_ready`` may be high while ``out_valid`` is low.
* On an input link a beat counts only when it is transferred. A sender may change or
  withdraw a beat that has not been taken.
* The rows of one output link leave in the order of the specification. Links are
  independent of each other, and the order between links, tiles or input links is free.

Tile input link
~~~~~~~~~~~~~~~

A beat offered while ``in_ready`` is high is taken. ``in_ready`` comes from a flop, gated by
``rst_n``.
When the tile is held by an output link, a beat that arrives goes into the skid entry and
``in_ready`` falls in the next cycle. It rises again in the cycle after the tile advances
with the skid entry full.

Top input links
~~~~~~~~~~~~~~~

``in_ready[k] = (~full | tile in_ready) & ~pending[k] & ~block[k]``, where ``pending[k]``
and ``block[k]`` are the pending flag and the block copy of tile k. The input register of
tile k loads whenever it is empty or the tile takes its content. It loads the accepted row
if there is one, else the pending packet, else nothing. A packet carries its fields in
``in_data[16N-1:0]`` of the tile. The bits above take whatever ``in_data`` of link k
carries in the cycle that the input register takes the packet, and the tile ignores them.

Configuration link
~~~~~~~~~~~~~~~~~~

``cfg_ready`` is high while all pending flags are clear and the reset stage is not
asserted, and low otherwise. An accepted packet loads the packet register and sets the
pending flag of each tile named in ``cfg_tiles``. Flag k clears when tile k's input
register takes the packet, which holds ``in_ready[k]`` low for that one beat.
``cfg_ready`` stays low until every tile in the mask has taken the packet. At most one
packet is in the top at a time, and a packet with a nonzero mask is followed by at least
one cycle with ``cfg_ready`` low.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A row on link k and a packet whose mask holds k are accepted in the same cycle
     - The row goes first. The packet is set pending at the end of that cycle and follows
       the row into tile k.
   * - A row is offered on link k while a packet is pending for tile k
     - ``in_ready[k]`` is low until tile k's input register takes the packet. The row is
       taken in a later cycle, behind the packet.
   * - Rows for different tiles in the same cycle
     - Each row is taken by the link it is offered on. Their order is free.
   * - A packet is offered while packets are pending
     - ``cfg_ready`` is low until every pending flag is clear. A tile whose link is stalled
       delays every later packet, but never another tile's rows.
   * - A packet with a mask of zeros
     - It is accepted and dropped, no tile sees it, and ``cfg_ready`` stays high.
   * - A packet inside a half, right after a half's last row, or right after another
       packet
     - As given in the specification (*Configuration packets*). Inside a half the half is
       abandoned, after a half's last row the wrap row is sent with the old settings, and
       of two packets in a row the second overrides the first.
   * - A packet that disables a network whose link is stalled
     - The packet waits in the receiver's main register until the held row is taken, and
       then loads. The held row is sent once. A later packet that enables the network
       again never exposes an old row (design review, R1).
   * - The wrap row enters a link in the cycle of a packet that disables its network, and
       the link then stalls
     - The row keeps the enable under which it was computed, so ``out_valid`` stays high
       and the tile holds until the row is taken.
   * - Output links see independent backpressure
     - A link whose row is taken while another link holds the tile clears its valid at
       once and is not sent again. The tile holds until every link with a row has been
       taken. Each row is sent exactly once, in order, on its own link (design review, R2).
   * - The tile is held in the cycle a row arrives
     - The skid entry takes the row, and ``in_ready`` falls in the next cycle. No row is
       lost.
   * - Two links of the same tile carry the same address
     - Allowed. Each network numbers its own rows, and in a complete limb every address
       appears exactly once on each enabled link.
   * - ``rst_n`` is asserted in mid-traffic
     - Counting the edge that first samples ``rst_n`` low as edge 1, the handshakes close
       at every port after edge 3, and every control register of the top and all
       tiles clears at edge 4. Rows and packets still inside are lost. No transfer
       completes while the logic behind a port is in reset (design review, R3).
   * - A transfer is offered in the first cycle after reset ends
     - It is accepted. Send a packet before the first limb, because every network is
       disabled after reset.
   * - ``cfg_ready`` while packets are pending
     - Low, and also low during reset.
