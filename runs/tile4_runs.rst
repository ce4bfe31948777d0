Four-network tile runs
======================

These runs build ``angora_tile4``, the tile at four networks, with ``make tile-final VARIANT=4`` on
8 threads with OR_SEED 7. Timing is at SS with 5% OCV unless a corner is named. The runs shared the
machine with other jobs, so their times are longer than those of release 1.0.

First synthesis
---------------

Synthesis at four networks gave 26,696 cells and 3,032.4 um2, against the plan's 26,900 cells. The
scan swap takes the area to 3,301.4 um2 (plan 3,310 um2). The tile has 3,690 flops in 8 chains of
461 or 462 flops.

::

    flow: cell area 3032.4 um2 after synthesis, 3301.4 um2 after the scan swap
    flow: core 123.120 x 51.570 um, 191 rows
    flow: 462 pins south, 1856 pins north
    flow: 8 chains stitched, lengths 461 461 461 462 461 461 461 462

The die is 125.28 x 53.73 um (6,731 um2), inside the outline goal of 6,600 to 6,900 um2.

T4-1: ready pins together, out_ready budget of 600 ps
------------------------------------------------------

The four ``out_ready`` pins stand together in the middle of the north edge (``TILE_READY_PINS`` is
``middle``), between the groups of networks 1 and 2, instead of at the inner end of each network's
group, where they spread over 61.5 um. At placement the worst ``out_ready`` path, into the address
clock gate of network 1, had 57.1 ps of slack with ideal clocks, and the mid cut used at most 43.8%
of the free horizontal tracks (release 1.0: 31.8%), with no global-route overflow.

Once the tree was built, the same paths failed. A clock gate sits at the root of its subtree, so its
clock pin sees the clock about 140 ps before the flops whose mean arrival the port budgets count
from. With the enable logic from ``out_ready`` through four gates, 600 ps left too little::

    flow: 10_hold at SS: setup WNS -10.7 ps, hold WNS 15.7 ps
    flow: 11_global_route at SS: setup WNS -24.6 ps, hold WNS 22.1 ps
    Startpoint: out_ready[0] (input port clocked by clk)
    Endpoint: receiver.skid_gate.gate_cell
                                 -24.6   slack (VIOLATED)

Every failing endpoint was a clock gate enable behind ``out_ready``. The run was stopped in detailed
routing. The derivative tile's ``out_ready`` budget was then set to 540 ps, since release 1.0's top
used 517.5 ps of its 600 ps in run A13.

T4-2: out_ready budget of 540 ps
--------------------------------

With 540 ps the same flow closed the tile through routing. Detailed routing ended with no
violation, and its memory rose from 4.4 to 12.2 GB in the router's stubborn iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - T4-1 (600 ps)
     - T4-2 (540 ps)
   * - placement, setup
     - +14.3 ps
     - +12.7 ps
   * - after the tree, setup
     - -10.7 ps
     - +17.4 ps
   * - global route, setup / hold at FF
     - -24.6 ps / +7.0 ps
     - +8.4 ps / +7.0 ps
   * - global-route overflow
     - 0
     - 0
   * - after the ECO, setup SS / hold FF
     - not reached
     - +6.6 ps / +3.5 ps
   * - clock pin slew SS / TT / FF
     - not reached
     - 55.0 / 45.8 / 42.8 ps

The sign-off run on T4-2 failed one check, with 29 of 30 slack items passing::

    fail setup/func/SS: -0.005132 ns (at least 0), out_ready[0] to rows.first_gate.gate_cell/ENA;
        2 of 7397 endpoints miss, by 0.008608 ns in all

The flow's last report read +6.6 ps on the same path. The port budgets count from the register at the
mean clock arrival, which a session chooses when it reads the constraints. The tile's ECO and final
reports read the constraints before the extraction, chose a register 11.7 ps ahead of the one that
sign-off chose (192.4 against 204.1 ps), and read that much more slack. The ECO also kept a hold
buffer (``hold5483``) on this path because, by that reading, removing it would have left less hold
slack than its 15 ps margin.

The derivative's tile ECO and final reports now read the extraction first (``TILE_WIRES_FIRST``).
Release 1.0 keeps the old order, so that its layout stays as released.

T4-3 and T4-4: the ECO with the wires first, then with sizing
-------------------------------------------------------------

T4-3 ran only the ECO and the final stage again on T4-2's routed layout, with the extraction read
first. The flow then read what sign-off reads, and the ECO, which only removes hold buffers and
splits slow nets, left the tile 3.2 ps short::

    flow: 14_eco_before at SS: setup WNS -3.6 ps, hold WNS 27.0 ps
    flow: final at default: setup WNS -3.2 ps, hold WNS 25.6 ps

The failing path ran from ``out_ready[1]`` through a weak AO21x1 with 4.5 fF of load into the
clock gate of network 0's shifter. The derivative's ECO now also sizes and swaps cells for setup
before it routes again (``TILE_ECO_SETUP``). In T4-4 it changed three cells::

    flow: 3 cells resized or swapped for setup
    flow: 14_eco_resized at SS: setup WNS 7.4 ps, hold WNS 27.0 ps
    flow: final at default: setup WNS 7.7 ps, hold WNS 25.6 ps
    flow: final at FF: setup WNS 64.0 ps, hold WNS 3.9 ps

``signoff run signoff/angora_tile4.toml --record`` on T4-4 gave ``SIGNOFF PASS angora_tile4``
with 27 checks passing, among them DRC, LVS, IR drop, mutants and coverage::

    figures: ... setup_slack_ns=0.007658 hold_slack_ns=0.003873 ... power_mw=20.972 ...
        rows_per_network_cycle=0.99988 die_area_um2=6731.3

.. list-table::
   :header-rows: 1

   * - Item
     - T4-2
     - T4-3
     - T4-4
   * - setup, func SS (sign-off)
     - -5.1 ps
     - -3.2 ps (flow)
     - +7.7 ps
   * - hold, FF
     - +3.5 ps (flow)
     - +3.9 ps (flow)
     - +3.9 ps
   * - clock pin slew SS / TT / FF (flow)
     - 55.0 / 45.8 / 42.8 ps
     - 54.9 / 45.8 / 43.2 ps
     - 54.9 / 45.8 / 43.2 ps
   * - power at the workload (TT)
     - 20.97 mW
     - not read
     - 20.97 mW

The final cells of T4-4 by kind (``scripts/cell_kinds.tcl``) are 20,827 logic cells, 3,690 scan
flops, 17 clock gates, 2,317 port buffers, 4,812 hold buffers, 738 other repair buffers, 177 clock
tree buffers, 770 taps and 87,765 fill cells. Of the hold buffers, 1,677 lie between an input port
and a data pin and 2,690 on scan paths between registers. The input ports' minimum delay of 0 counts
from the registers' mean clock arrival, while the flops behind the row band's clock gates are
clocked up to 46 ps later, and each scan path from one flop's output to the next flop's scan input
is short.

Hold at FF (+3.9 ps) and the clock pin slew at SS (54.9 ps of 60 ps) are thin. T4-4 was built in a
working tree, not from a clean checkout, so its record stands until the clean run of release 1.1.

T4-5: hold delay behind the fork, and the budgets of the derivative's top
-------------------------------------------------------------------------

T4-5 was built at commit 9b73015 in a separate clone, with the tile's ``out_ready`` minimum at
30 ps ahead of its mean and hold buffers kept off every net on a path from a ready input to a
clock-gate enable (``TILE_READY_HOLD``). Two earlier forms of that setting were stopped at the hold
stage. The first ended on an STA error (``unsupported object type Port``) and the second kept
only the nets up to the first gate, so that the repair put a hold buffer behind the OR gate of the
advance, still ahead of the enables. In the third, the other loads of those 34 nets get a buffer
of their own before the repair::

    flow: 6 ready nets gave their other loads a buffer
    flow: 34 ready nets kept free of hold buffers
    flow: 11_global_route at SS: setup WNS 16.2 ps, hold WNS 30.4 ps
    flow: final at default: setup WNS 16.5 ps, hold WNS 27.0 ps
    flow: final at FF: setup WNS 64.0 ps, hold WNS 2.0 ps

At global route the worst path now ends at a valid flop (+16.2 ps), not at a clock-gate enable, and
T4-4 had read +8.4 ps at the same stage. The ECO removed the eight hold buffers that sat on the valid
flops' setup paths.

A first sign-off run of T4-5, with an ``in_ready`` budget of 670 ps and the reset at 200 ps, failed
one path: the reset reaches ``in_ready`` through an input buffer and three gates (90.3 ps), and the
two budgets left it 43 ps::

    fail output_setup/func/SS: -0.047339 ns (at least 0), rst_n to in_ready; 1 of 1853 endpoints miss

With ``in_ready`` at 660 ps and the reset at 155 ps (specification, *Four-network derivative*),
``signoff run signoff/angora_tile4.toml`` on the same layout passed, not recorded. The worst setup
path is that reset path::

    figures: ... power_mw=20.955 period_ns=0.943 setup_slack_ns=0.007662 hold_slack_ns=0.002039 ...
    SIGNOFF PASS angora_tile4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - T4-4
     - T4-5
   * - setup, func SS, worst path in the flow
     - +7.7 ps (``out_ready`` to a clock-gate enable)
     - +16.5 ps (``out_ready`` to a valid flop)
   * - setup, func SS, sign-off
     - +7.7 ps
     - +7.7 ps (reset to ``in_ready``, against the new budgets)
   * - hold, FF
     - +3.9 ps
     - +2.0 ps (a row register to an output register)
   * - ``out_ready`` minimum
     - 0 ps
     - -30 ps
   * - power at the workload
     - 20.97 mW
     - 20.96 mW

Hold at FF fell to +2.0 ps, on a path between registers that the change did not touch.

T4-6: the tile of the clean derivative run
------------------------------------------

T4-6 is the tile of ``make signoff4 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder. The first start, at 7068107, stopped in the tile's ECO while it removed the eight hold
buffers on the valid flops' setup paths::

    flow: net net4044 with 54 pins reaches 308.8 ps of slew
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``remove_buffers`` joins the global routes of the buffer's two nets, and the join failed on three of
the eight buffers when each was tried alone. T4-5 had been signed off against the final budgets
(``in_ready`` 660 ps, reset 155 ps) but built with earlier ones, so this layout had not been built
before. The derivative's ECO now deletes each
buffer and moves its loads to the buffer's input net, and the incremental global route then routes
that net again (``TILE_HOLD_REMOVAL``). On the stopped run's database the new form removed all eight
and routed with no violation.

The run was started again from an empty build folder at c53bc4e. Before its tile views were written,
the checkout was brought to 9c3d0db, whose only change to a build input is the order of the view
script (R2 in the tile's run record of release 1.0). The tile's stages read no file that changed.

.. code-block:: text

    flow: mid cut: at most 44.8% of free horizontal tracks, congestion map mean 75.5% and highest 97.1%
    flow: 11_global_route at SS: setup WNS 12.5 ps, hold WNS 26.4 ps
    flow: 14_eco_before at SS: setup WNS 2.8 ps, hold WNS 27.3 ps
    flow: removed hold8238, 1 loads moved to _04264_
    flow: 14_eco_resized at SS: setup WNS 14.8 ps, hold WNS 27.3 ps
    flow: final at FF: setup WNS 50.7 ps, hold WNS 2.2 ps

The detailed route took 15 minutes and peaked at 7.6 GB with the ECO. The recorded sign-off passed::

    figures: ... power_mw=20.78 period_ns=0.943 setup_slack_ns=0.014551 hold_slack_ns=0.002191 ...
    SIGNOFF PASS angora_tile4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - T4-5
     - T4-6
   * - setup, func SS (sign-off)
     - +7.7 ps
     - +14.6 ps
   * - hold, FF (sign-off)
     - +2.0 ps
     - +2.2 ps
   * - cell area
     - 3,770.1 um2
     - 3,746.4 um2
   * - power at the workload
     - 20.96 mW
     - 20.78 mW
   * - recorded
     - no
     - yes, ``runs/signoff.csv``

.. figure:: pictures/angora_tile4_layout_A4-5.png

   The routed tile of T4-6 (125.3 x 53.7 um), recorded with the clean run's top as A4-5.

T4-7: the tile of the release run
---------------------------------

T4-7 is the tile of the release run of the derivative, one ``make signoff4 SIGNOFF_FLAGS=--record``
in a fresh clone with an empty build folder, started at f511afa. During the tile's synthesis the
checkout was brought to 02c63bd, and before the sign-off runs to 83b0e60. The two commits change
only ``signoff/pending``, documents and pictures, which no build stage reads, so every stage and
both sign-off runs read the files of 83b0e60. The tile's inputs are those of T4-6, and its ECO DEF and netlist, its final DEF and
netlist and its three timing views and means equal T4-6's byte for byte. Its stages read the same
figures::

    flow: mid cut: at most 44.8% of free horizontal tracks, congestion map mean 75.5% and highest 97.1%
    flow: 14_eco_resized at SS: setup WNS 14.8 ps, hold WNS 27.3 ps
    flow: 14_eco_resized at FF: setup WNS 50.9 ps, hold WNS 1.7 ps
    flow: 0 routing violations, see reports/14_eco_drc.rpt

The recorded sign-off and the release bar run (``signoff run signoff/angora_tile4.toml --release``,
in a folder of its own) both passed, with the figures of T4-6::

    figures: ... power_mw=20.78 period_ns=0.943 setup_slack_ns=0.014551 hold_slack_ns=0.002191 ...
    SIGNOFF PASS angora_tile4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS angora_tile4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. figure:: pictures/angora_tile4_units_A4-6.png
   :width: 100%

   Cells of the routed tile of T4-7 by unit, drawn by ``make pictures VARIANT=4`` and recorded with
   the release run's top as A4-6.

T4-8: the tile of release 1.2's run
-----------------------------------

T4-8 is the tile of the derivative's release run at 9d9f1b5, one
``make signoff4 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, on a new
machine. Release 1.2 changes no file that the tile's stages read, and every stage read T4-7's
figures::

    flow: mid cut: at most 44.8% of free horizontal tracks, congestion map mean 75.5% and highest 97.1%
    flow: 14_eco_resized at SS: setup WNS 14.8 ps, hold WNS 27.3 ps
    flow: 14_eco_resized at FF: setup WNS 50.9 ps, hold WNS 1.7 ps
    flow: 0 routing violations, see reports/14_eco_drc.rpt

The detailed route took 13 minutes and the ECO 14 minutes. The recorded sign-off passed with
T4-7's figures, so ``runs/signoff.csv`` kept its rows for the tile::

    figures: ... power_mw=20.78 period_ns=0.943 setup_slack_ns=0.014551 hold_slack_ns=0.002191 ...
    SIGNOFF PASS angora_tile4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release bar run (``signoff run signoff/angora_tile4.toml --release``, in a folder of its own)
passed with 28 checks. The databases of T4-7 were on the machine that this run replaced, so the DEFs
were not compared byte for byte. The cell count by kind (``scripts/cell_kinds.tcl`` on the final
database) equals T4-7's in every kind.

.. figure:: pictures/angora_tile4_layout_A4-11.png

   The routed tile of T4-8 (125.3 x 53.7 um), recorded with the release run's top as A4-11.
