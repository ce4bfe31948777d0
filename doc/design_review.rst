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

Four-network derivative
-----------------------

The derivative builds the same RTL at four networks as ``angora_tile4`` and ``angora_aut4``
(``make signoff4``). Its plan was read against the requirements and release 1.0's documents,
scripts and run records, and the cases below were worked by arithmetic before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's outline goal of 76,000 um2 could not hold a tile at the top of its own
       outline goal, and the die is 70.2 um high, not 69.4 um.
     - serious
     - The top's goal is at most 77,000 um2. The built tile is 125.28 x 53.73 um
       (6,731 um2), and the top 1,050.624 x 70.2 um (73,754 um2) with 6 um channels.
     - first floorplans of ``angora_tile4`` and ``angora_aut4`` (*Four-network tile runs*,
       *Four-network top runs*), sign-off goals ``die_area_um2``
   * - D2
     - The configuration broadcast to an outer tile's pending flag was budgeted at about
       427 ps, but in A13 the flag's clock led the port registers' mean by 77.8 ps, which
       left about 346 ps, and the derivative's longer half-die takes about 32 ps more.
     - serious
     - The budget is written as the period less the input delay, the uncertainty, the
       setup time and the flag's clock lead (*Four-network derivative* in the
       specification). The pending flags may not lead the mean in any stage that delays
       early registers, and the shorter die of 6 um channels saves about 11 um a side.
     - the broadcast path read at placement, after the tree and at sign-off of the
       derivative top (*Four-network top runs*). In the clean run A4-5 the path from
       ``cfg_tiles`` to the register behind ``cfg_ready``, whose clock leads the mean by
       82 ps, failed sign-off by 1.8 ps behind three hold buffers. In the release run A4-6 the
       swap stage's setup step took one of them to SLVT, and sign-off passed with 6.8 ps of
       setup slack
   * - D3
     - The shared header defined ``NETWORKS`` unconditionally, so a define of 4 from the
       design description was overridden, and the model and the picture script read the
       header's text.
     - serious
     - The header guards its default. Synthesis, the four-state benches, the model and the
       pictures take the count from the level's design description.
     - ``signoff run signoff/angora_tile4.toml --only bench`` and the same for
       ``angora_aut4`` (``FIGURE networks 4``), release 1.0's tile synthesis against A13,
       and run R3, release 1.0 rebuilt at release 1.1's commit, whose final DEFs and netlists
       equal A13's and whose sign-off figures equal A13's record
   * - D4
     - The tile's worst routed path runs from ``out_ready`` into the advance, and at four
       networks the pin script spread the four ready pins over 61.5 um.
     - minor
     - The four ready pins stand together in the middle of the north edge, and the tile's
       ``out_ready`` budget is 540 ps with a minimum 30 ps ahead of its mean (*Four-network
       derivative* in the specification). The hold delay of the ready inputs lies behind the
       fork to the clock-gate enables, and the top aligns the tiles by their mean register.
     - the ``out_ready`` paths at placement and after routing, runs T4-1 to T4-5, the top's
       ``out_ready`` paths in runs A4-3 (-35.0 ps) and A4-4 (met), and the boundary check on
       A4-4 (521.7 of 540 ps)
   * - D5
     - The top's drop scales to about 1.94% against 2.0% with release 1.0's grid, and M7
       and M8 have almost no width left.
     - minor
     - A trial analysis on the placed top decides the grid before routing. It read at most
       1.96% with a conservative 231.5 mW, so the grid stays as in release 1.0. The routed top
       reads 1.83% and 1.90%.
     - ``make ir-trial VARIANT=4`` on run A4-3's placement, the sign-off drop of A4-3, and
       the eight IR maps of the release run A4-6 (worst 1.35% against 3%)

Release 1.0, as built
---------------------

Release 1.0's build and documents were read for what the derivative would inherit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's detailed route peaked at 42.6 GB of 47 GB in A13. It stayed at 14 to
       16 GB until 35 violations entered the router's stubborn iterations, which added
       28 GB. All 35 lay in six rows of the input register fences that the placer had
       filled to 80%, on M3 beside the supply via stacks of the band. The 1.86 million
       V1 cuts of the band rails took about 4.5 GB of the baseline.
     - serious
     - The derivative spreads each fence's cells over the fence's height and joins the
       band rails with a cut every 0.144 um. The peak memory of every top route is
       recorded. Every violation that A4-8's ECO route carried into the stubborn
       iterations lay on the M3 pad of a band rail's via stack, 0.496 um wide at seven
       cuts. ``TOP_RAIL_STACK_CUTS`` = 2 narrows the pads to 0.106 um, and on trials A4-9
       and A4-10 the detailed route and the ECO route each ended after one stubborn
       iteration, at 11.2 to 11.4 and 13.5 to 13.6 GB. The derivative's make target uses the
       setting from release 1.2, and its release run A4-11 routed in 11.4 GB and ran its ECO
       route in 13.7 GB. Release 1.0's top keeps its stacks of seven cuts (42.6 GB in A13), so
       its route and the derivative's must still not run side by side.
     - a rerun of A13's route to its stubborn phase with a DRC report after every
       iteration (*Four-network top runs*), the derivative top's route, the DRC reports of
       A4-8's ECO route after each iteration, trials A4-9 and A4-10, the release run A4-11
   * - F2
     - The specification's figure of the top's bands was from A7 and the README's tile
       picture from T6.
     - minor
     - ``make pictures`` draws the unit-coloured and routed pictures of a product under
       build/, and ``make record-pictures RUN=name`` copies them to runs/pictures/ under
       the run's name.
     - the pictures of A13 in the README and the specification, and those of T4-8 and A4-11
       in the specification's *Four-network derivative*
   * - F3
     - The documents gave no cell count by kind and did not say what drives the hold
       buffers.
     - minor
     - ``make cell-kinds`` counts each level's final cells by kind and traces each hold
       buffer to what feeds it and what it serves.
     - A13: the tile's 4,600 hold buffers are 2,208 from input ports into data pins and
       2,232 on scan paths, the top's 9,232 are 7,362 from input ports into data pins
       and 1,807 on scan paths. The release runs of both products are tabled in the
       specification's *Final cells by kind*. The derivative's 4,704 hold buffers into
       the tiles' ``in_data`` pins come from the tree stage's hold repair, which times the
       tile branch with the M5 values and so sees the tiles 31 ps later against the top's
       registers than the balance placed them. Trial A4-12 timed the branch with its own
       values in those repairs, which then added 28 such buffers, and the global route found
       those paths up to 62 ps short of hold at FF, so the buffers stay (*Four-network top
       runs*)
   * - F4
     - ``make signoff`` rewrote the committed ``runs/ir_maps/ir_maps.csv`` and left a
       clean checkout modified.
     - minor
     - The maps stay under build/, and ``make record-ir-maps RUN=name`` writes them to
       runs/ under the run's name.
     - ``git status`` after the derivative's release run (``make signoff4`` from a clean
       checkout) showed only ``runs/signoff.csv``, which sign-off's ``--record`` writes
   * - F5
     - The top's tree stage estimated each tile branch 14 to 20 ps later than it routed.
       Branch nets on neighbouring M4 tracks coupled up to 6.6 fF, the 0.114 fF/um figure
       was a coupled net's value, and the wires into the tile pins were timed as signal
       nets.
     - minor
     - The derivative gives each tile pin a buffer of its own and times the branch with
       0.095 fF/um. In its release run A4-6 the branch's long wires still coupled 4 to 17 fF
       to each other, and the tiles came 24 to 66 ps later than estimated. The spaced branch
       adds a spacing rule of three times the minimum to those wires, and on the trial route
       A4-8 the tiles came 0.5 to 8.2 ps earlier than estimated. With the band stacks of two
       cuts (F1), trial A4-9 carried it to a layout that sign-off passes, the tile pins 3.9 ps
       earlier to 0.6 ps later than estimated. A4-9 failed the project's clock-slew check at
       SS (64.1 ps on an early-register buffer of the global-route stage), and trial A4-10,
       with those buffers at their group's centre, passed every project check and every
       design check of sign-off. The derivative's make target takes these settings from
       release 1.2. In its release run A4-11 the routed tile flops stood at 600.9 to 606.6 ps
       at SS against the tree stage's 606.0 to 606.2 ps. The ECO still put a BUFx6f in front
       of five tile pins, because the top's own registers routed 18 ps later than the tree
       stage had them.
     - the walk of the branch on A4-6's and A4-8's routed databases, estimate against
       extraction, and the ECO and sign-off of A4-9 and A4-10 (*Four-network top runs*, A4-6
       to A4-10), the release run A4-11
