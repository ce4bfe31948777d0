First synthesis: network count, mapping and outline
===================================================

The tile is synthesised with ORFS at the WC corner, with LVT cells only and DFFHQx4 excluded. The
counts are the cells of ``1_2_yosys.v`` (``synth_stat.txt``) before the scan swap.

Network count
-------------

The tile was synthesised at 3, 4 and 5 networks by changing ``NETWORKS`` in a copy of the RTL, with
the mapping chosen below (ABC, area script).

.. list-table::
   :header-rows: 1

   * - NETWORKS
     - Cells
     - Cell area (um2)
     - Distance from 22,000
   * - 3
     - 20,994
     - 2,446
     - -1,006
   * - 4
     - 26,845
     - 3,039
     - +4,845
   * - 5
     - 32,715
     - 3,636
     - +10,715

The count nearest 22,000 is at 3 networks, and ``NETWORKS`` is 3 from commit edbd5f4. The
throughput is then 3 rows per cycle per tile. The tile has 1,393 north pins and 7 scan chains, and
the top has 24 output links. The funnel networks and output registers make up most of the cells,
about 5,900 per network.

Mapping
-------

The first flow mapped with Yosys alone (``SYNTH_ARGS = -noabc``), which the closing notes of the
sign-off tool (``signoff help closing``) suggest for adders. This design has no adder wider than 12
bits. Most of it is 2:1 multiplexers, which the ASAP7 LVT library builds from AND-OR cells.

.. list-table::
   :header-rows: 1

   * - Mapping (4 networks)
     - Synthesised cells
     - Placed cells
     - Placed cell area (um2)
     - Placed WNS (ps)
   * - Yosys alone (``-noabc``)
     - 33,203
     - 33,172
     - 4,070
     - +4.2
   * - ABC, default script
     - 27,908
     - 28,417
     - 3,540
     - +5.7
   * - ABC, area script (``ABC_AREA = 1``)
     - 26,845
     - 27,701
     - 3,387
     - +10.9

The area script gives the smaller and faster result here, and the tile uses it. SLVT is kept out
of synthesis, because ABC put 30% of the cells on SLVT against the 25% ceiling. Timing repair may
still use it.

Outline
-------

The floorplan script derives the core from the cell area after the scan swap, in which each
SDFHx1 is 0.073 um2 larger than the DFFHQNx1 it replaces. The core is sized for 52% utilization and
aspect 2.4, with a floor on the height for the row trunks (see :doc:`tile_placement`). At 3
networks the synthesised area is 2,446 um2, or about 2,680 um2 after the swap. This gives a core of
111.02 x 46.44 um (172 rows) and a die of 113.18 x 48.60 um, with four rows of margin for the pins.
It replaces the first estimate of 118 x 49 um, which was for 4 networks. After placement with port
buffers and taps the core is at 53.6%.

The top
-------

At 4 networks the logic of the top synthesised to 8,689 cells (3,691 flops), with the tiles as
black boxes. The 18,599 port buffers are added later in the flow and are counted separately. The
plan expected about 4,200 flops and under 1,000 other cells, well under its first estimate of
11,000 cells for the top. The measured
logic is well inside the ceiling of 22,000, and the port buffers dominate the placed count, as the
design review expected (item R4). The count at 3 networks is given in :doc:`top_placement`.
