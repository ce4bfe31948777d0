Angora-AUT design review
========================

Before the RTL was written, concrete cases were worked through the architecture, and they
showed the faults below. The fixes are those that the specification now states.
Tests are named by their bench and plusargs. Because the cases were worked at four networks,
some of them name network 3, which the built design at three networks does not have.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A limb ends and the next packet disables network 3. The wrap row entered O[3] under
       the old enable, but the enable cleared on the same edge and hid the row, or a later
       packet that enabled the network again exposed it inside a new limb.
     - serious
     - The O valid flop takes the enable in force when the row is computed. ``out_valid``
       and the advance come from O valid alone, and the enable only gates new rows.
     - tile and top benches ``test=enables +seed=4``, reference model self-test (``test_disable_drains_wrap_row``)
   * - R2
     - With ``out_ready`` = 1, 0, 1, 1, links 0, 2 and 3 are taken while link 1 holds the
       tile. Their valids sat behind the advance-gated clock and were sent twice, and a row
       taken into the skid entry in that cycle was lost.
     - serious
     - Each register group has a separate enable. The link valids run on the free clock, and
       the skid entry loads on a transfer that the main register cannot take.
     - tile and top benches ``test=backpressure +seed=1`` and ``+seed=2``
   * - R3
     - ``rst_n`` asserted in mid-traffic. The top's ``in_ready`` was still high on the
       clearing edge, the tiles cleared two cycles after the top with ``out_valid`` high
       at the top's pins, and ``cfg_ready`` took a packet during reset.
     - serious
     - One staged reset clears the top and every tile on the same edge, and the stage
       before it holds ``in_ready``, ``cfg_ready`` and ``out_valid`` low.
     - tile and top benches ``test=reset +seed=1`` and ``+seed=2``
   * - R4
     - Two-entry skids and wide pending storage in the top came to about 12,000 logic
       cells, and the port buffers that sign-off needs brought it to about 27,000, against
       an estimate of 11,000.
     - serious
     - The top's input register has one entry, with ``in_ready`` from the tile's
       ``in_ready`` flop through one gate. The port buffers stay and are counted apart
       from the logic.
     - *First synthesis* (cell counts, port buffers and logic apart)
   * - R5
     - 1,344 row trunks cross every vertical cut between network columns 0 and 3, more
       than the M4 and M6 tracks of a 46 um tile can carry.
     - serious
     - Operand B is selected in the row band, which leaves one trunk per bit of the
       previous row and of operand B (868, since lane 15 of operand B is never used), and
       the tile height is set by this cut as well as by area.
     - *Tile placement* (global-route overflow and congestion at the mid cut)
   * - R6
     - The split gave the top 1.5% of the IR budget, too little for spreading current from
       one bump per rail per 5,000 um2 through M8 and M9.
     - serious
     - The tile gets 0.5% and the top 2.5% at 1.25 times peak power (0.4% and 2.0% at the
       workload's own power), within 3% in total and 1.5% for the tile.
     - *Top back end and sign-off* (runs A3, A5, A6 and A8, the real bumps as feed
       points) and *Tile sign-off* (S6). The tile holds its share at 0.23%. The top read
       3.5% to 4.0% with one bump row on its die (A3) and 2.74% on VSS with two (A5). With
       the stronger M7, M8 and M9 and every strap in place, A8 reads 1.54% on VDD and
       1.67% on VSS against 2.0%. ``make ir-maps`` gives each of the eight placements from
       bump to cell at 1.25 times the workload's power.
   * - R7
     - The outline was sized before the scan swap, which takes a 111 x 46 um outline at
       4 networks to 60% utilization, and a tile pitch of 120 um gives only five
       distinct bump offsets.
     - minor
     - The outline is sized after the swap (a die of 113.292 x 48.600 um at 3 networks),
       and the pitch of 121.248 um gives eight distinct offsets, listed in the
       specification.
     - *First synthesis* (cell counts and outline),
       ``make check-floorplan`` (``checks/floorplan.tcl``)
   * - R8
     - At 5 networks the tile has about 4,250 flops, 532 per chain in a fixed 8 chains,
       over the limit of 500.
     - minor
     - The chain count is ceil(flops / 480) and follows ``NETWORKS``.
     - ``make check-floorplan`` (chain lengths), run in CI
   * - R9
     - A wrap row carries row 0, accepted over 2,000 cycles earlier, and a packet between
       two limbs leaves one output cycle empty, so latency and throughput could not meet
       their targets as first defined.
     - minor
     - Latency is counted from the newer of an output row's two input rows, and throughput
       is judged per network at 0.999 over two limbs with a packet between them.
     - tile bench ``test=workload``, top bench ``test=workload`` (FIGURE lines)
