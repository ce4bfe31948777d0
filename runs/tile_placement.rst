Tile placement
==============

Runs T1 to T5 take the tile from synthesis through the floorplan, taps, grid, scan swap, global
placement, scan stitching and detailed placement. Timing is read after detailed placement at SS with
5% OCV, 30 ps setup uncertainty, ideal clocks and placement parasitics.

T1: the advance into the D-pin enables
--------------------------------------

The first placement missed setup by 128 ps. All failing paths started at ``out_ready``::

    600.0  600.0 ^ input external delay
     37.2  639.0 ^ input451/Y (BUFx2_ASAP7_75t_L)
     74.9  756.0 v _23843_/Y (OR4x1_ASAP7_75t_L)
     33.1  892.4 v place4094/Y (BUFx6f_ASAP7_75t_L)      fanout 11
     52.0  952.9 v place4089/Y (BUFx3_ASAP7_75t_L)       fanout 16
     15.2 1004.7 ^ networks[0].shifter.offset_q[4]$_SDFFE_PN1P_/D
   -128.4   slack (VIOLATED)

The advance, an AND of the four links' ready terms, drove the enable multiplexer of each of the 64
rotation register bits and the 12-bit row counter through three buffer levels. The specification
(*Register enables*) allows the advance only on clock-gate enables and a few flop enables. The
fix moved the rotation registers behind one clock gate per network and the row counter and wrap
flag behind one more (commit 6744682). Each of these gates is also open in reset. At the same
time the flow placed the control pins (``clk``, ``rst_n``, ``in_valid``, ``in_cfg``, ``in_ready``,
``scan_en``) between the two halves of ``in_data``. The address, valid and ready pins of each
network were placed at the end of its group nearest the middle.

T2 to T5
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core (um)
     - WNS (ps)
     - Hold (ps)
     - Mid cut, most used layer
   * - T1
     - first placement, 4 networks, Yosys mapping
     - 126.0 x 52.9
     - -128.4
     - +9.2
     - 44.7% (M4)
   * - T2
     - clock gates on the advance, control pins grouped
     - 136.6 x 57.0
     - +4.2
     - +8.4
     - 44.7% (M4)
   * - T3
     - ABC area script (:doc:`first_synthesis`)
     - 123.4 x 51.6
     - +10.9
     - +9.4
     - 43.7%
   * - T4
     - 3 networks, height floor 49 um
     - 105.0 x 49.1
     - +17.3
     - +9.3
     - 32.1% (M2)
   * - T5
     - height floor 45 um, aspect 2.4
     - 111.0 x 46.4
     - +15.8
     - +8.6
     - 31.2% (M2)

T4 held the core at 49 um for the row trunks, which left it at aspect 2.14 against the required 2.4.
Because the mid cut showed room to spare, the floor was lowered to 45 um (commit 148652f), and T5
meets the aspect. The remaining near-critical paths in T5 are port paths set by the tile's budgets::

    in_ready (output)                                        313.00  297.18   15.82 (MET)
    networks[2].shifter.config_gate.gate_cell/ENA             870.67  844.59   26.07 (MET)
    receiver.in_ready_q$_SDFF_PN1_/D                         883.86  849.94   33.93 (MET)
    out_valid[2] (output)                                    453.00  410.16   42.84 (MET)

``rst_n`` reaches ``in_ready`` and every ``out_valid`` through one AND gate, because no handshake may
complete while the tile is in reset. With budgets of 200 ps in and 600 ps out, 113 ps remain for
that path. It is the path most likely to go negative after routing. Register-to-register paths
(row trunks through the funnels) have over 120 ps of slack.

Row trunks at the mid cut (R5)
------------------------------

The flow reports the global-route estimate across the vertical cut through the middle of the tile.
In T5 at x = 56.43 um::

    layer   crossings  free_tracks      use
    M2            322         1032    31.2%
    M4            243          967    25.1%
    M6            123          618    19.9%

    congestion map along the cut: mean 61.5%, highest 86.1% of 170 bins

Global routing had no overflow on any layer (34.6% of the capacity used). The hottest area is at
the north middle, where the control pins of the three output groups meet
(``tile_placement_congestion.png``).

.. image:: tile_placement.png

Open
----

The output registers of each network are spread across the north half instead of standing in a
column under their pins (network 0 spreads over x = 1 to 100 um). Because timing and congestion are
met without columns, the floorplan sets no region for them yet. Only ideal clocks and placement
parasitics have been read in these runs. The clock tree and routing follow in later runs.
