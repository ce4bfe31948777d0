Top placement
=============

The top is placed with an abstract and an SS timing view of the placed tile. Timing is at SS with 5%
OCV, ideal clocks and placement parasitics.

A1: control wires across half the die
-------------------------------------

At 4 networks the first placement missed setup by 287 ps. All failing paths crossed half of the
1,174 um die, between the middle and an outer tile. The configuration steering and the reset stage
sit at the middle. Before commit 387dae2 the pending flags and the block flop also sat at the middle
and reached ``in_ready[7]`` (-167 ps). Moving the pending flags beside each input register
reversed the direction of the path. The OR of all eight flags then had to reach ``cfg_ready`` at
the middle (-287 ps), with a 470 ps output budget on a wire of about 500 um.

The fix (commit 797e324) registers ``cfg_ready`` at the middle. The flop loads the next state of
all pending flags and of the reset stage. The pin is therefore still high when all slots are empty
and low otherwise, and the flags have a whole cycle to reach it. Each tile slot also has a reset
copy and a block copy beside its input register.

A2: 3 networks
--------------

With the tile at 113.2 x 48.6 um the flow chose a pitch of 121.248 um (channel 8.064 um) on the
0.144 um grid of the M3 and M5 tracks. The eight tiles then see the bump offsets 0, 21.248, 42.496,
63.744, 84.992, 6.240, 27.488 and 48.736 um. The die is 969.984 x 60.750 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Networks
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Logic cells
     - Port buffers
   * - A1
     - 4
     - -287.4
     - -1,037
     - +5.0
     - 9,200
     - 18,599
   * - A2
     - 3
     - +5.7
     - 0
     - +4.9
     - 8,710
     - 14,871

The worst path in A2 is the packet accept from ``cfg_valid`` at the middle to the pending flag of
tile 7, through seven repeaters::

    470.0  470.0 ^ input external delay
     66.2  574.4 ^ steering/_119_/Y (AND3x1_ASAP7_75t_L)
     39.0  734.1 ^ tiles[7].input_stage/wire14902/Y (BUFx6f_ASAP7_75t_L)
     39.2  891.4 ^ tiles[7].input_stage/_1120_/Y (OA21x2_ASAP7_75t_L)
      5.7   slack (MET)

A packet must follow all rows accepted up to its cycle and precede all later rows. This order
rule needs the flag set at the edge that accepts the packet, and this path therefore cannot take a
pipeline register. It is the path to watch through the clock tree and routing.

.. image:: top_placement_middle.png

Open
----

The clock tree, routing, a grid sized by an IR run with the real bumps, and sign-off of the top
were not run in A1 and A2. Only one row of bumps (y = 25 um) lands on a die 60.75 um high.
