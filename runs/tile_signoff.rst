Tile sign-off
=============

Runs S1 to S6 are whole runs of ``signoff run signoff/angora_tile.toml`` on the routed tile
(T6 and T7 in the runs table). Each took about 6 minutes on 8 threads. S6 passes.

S1: drop under the clock drivers, shift-mode port paths, slew
-------------------------------------------------------------

::

    fail drop/VSS: 0.55143 % (at most 0.4), 3.86 mV at clock_driver_50 (42.606, 45.36)
    fail output_setup/shift/SS: -0.2357 ns (at least 0), rst_n to out_valid[2]
    fail slew/func/SS: 50 pins over; worst _33349_/A1 0.3617 ns (at most 0.32)

The drop sat under the three drivers of the output-row clock gates, which the tree placed side by
side. The M5 strap pitch was halved to 2.7 um and each gate's driver now sits a quarter of the way
toward its leaves. The global-route repair keeps a 20% slew and capacitance margin.

The shift-mode miss came from the tile's first shift budgets. They gave half the test period to
each port and left nothing for the one-gate path from ``rst_n`` to ``out_valid``. In shift mode the
reset and the input link still come from the top's registers beside the tile. Their budget is
therefore now 200 ps as in the functional mode (commit 97bad9d), with no exception.

S2 ran on a database built before the output addresses got their reset (commit 3100751). Its ``rtl``
and ``gatesim`` failures therefore said only that the layout was older than the RTL. It was rebuilt.

S3 and S4
---------

.. list-table::
   :header-rows: 1

   * - Item
     - S1
     - S4
   * - setup func/SS
     - +3.1 ps
     - -1.98 ps (1 endpoint)
   * - setup shift/SS
     - -235.7 ps
     - +4,550 ps
   * - hold, worst (FF)
     - +2.1 ps
     - +6.0 ps
   * - slew over 320 ps, SS / FF
     - 50 / 69 pins
     - 8 / 21 pins, worst 325.7 ps
   * - IR drop VDD / VSS
     - not read / 0.55%
     - 0.23% / 0.22% (limit 0.4%)
   * - clock skew, port skew
     - 56.5 ps, not read
     - 33.8 ps, 17.3 ps
   * - power (TT, workload)
     - 15.9 mW
     - 16.4 mW

S4 fails two checks. The other checks pass, DRC and LVS among them::

    fail setup/func/SS: -0.001982 ns (at least 0), out_ready[2] to networks[2].link.valid_q$_SDFF_PN0_/D
    fail slew/func/FF: 21 pins over; worst _25659_/A 0.3257 ns (at most 0.32)
    SIGNOFF FAIL angora_tile (not signed off): 25 passed; failed: slack, electrical

The setup miss is a hold buffer on the shared path from ``out_ready`` through the advance to a link's
valid flop. The slew misses are on two placement-buffer nets of fanout 70 and 81, about 34 um long,
which pass at global route with the margin and exceed the limit once routed. Both are left to an ECO
on the routed database. DRC reports 21,200 markers in 12 rules that stock blocks also break, and
sign-off does not judge these rules. The LVS check traces metal and vias to the pins of the cells,
because the kit has no LVS deck. S4 was run with ``--record`` and wrote ``runs/signoff.csv``.

.. image:: tile_layout.png

E1: an ECO on the routed tile that did not finish
-------------------------------------------------

An ECO round was tried on the filled tile with sign-off's SS and FF parasitics. It removed the hold
buffer in front of ``networks[2].link.valid_q`` (that endpoint had 62.9 ps of hold slack at FF) and
split the two slow nets, moving about half of the 70 and 81 loads behind a new BUFx6f at their centre.
Upsizing the drivers to BUFx16f had left the slew at each pin unchanged, which shows that the wire
sets it, not the driver. The incremental route failed each time::

    DRT-1231 Pin rows.previous_row_q\[422\]$_DFF_P_/SE does not have access point
    DRT-0206 checkConnectivity error

The first error came back with 5, 362 and 515 nets rerouted. With 519 nets rerouted it went away,
and the violations fell from 1,482 to 6. The router then stopped in post-processing with the second
error, and no database was written. The flow was left unchanged, and both misses stayed open. The
next attempt is the other route in the sign-off tool's notes on closing (``signoff help closing``),
which removes all signal wires and keeps the guides.

E2 and S5, S6: the ECO stage
----------------------------

The flow now has an ECO stage (``flow/angora_tile/eco.tcl``, ``make tile-eco``) between fill and the
final database. It reads the filled tile with its extraction at SS and FF and picks its changes by
query rather than by name:

* a hold buffer on a setup path within 15 ps is removed when its endpoints keep 15 ps of hold
  without it,
* a net whose load pins reach 300 ps of slew has the far half of its loads moved behind a new
  BUFx6f at their centre.

Then the wires of all signal nets are removed, and the router runs again along the kept guides.
This avoids the partial reroutes of E1, which stopped on DRT-1231 and DRT-0206. The stage reports::

    flow: hold buffer hold5795 on a setup path to networks[2].link.valid_q$_SDFF_PN0_/D is kept: 15.0 ps of hold slack would remain
    flow: hold buffer hold5797 on a setup path to networks[2].link.valid_q$_SDFF_PN0_/D: 18.2 ps of hold slack would remain
    flow: net net3096 with 71 pins reaches 324.1 ps of slew
    flow: net net3116 with 82 pins reaches 317.6 ps of slew
    flow: net net3051 with 82 pins reaches 325.7 ps of slew
    flow: removed the wires of 26992 signal nets
    flow: 0 routing violations, see reports/14_eco_drc.rpt
    tile: 14_eco took 595 s

S5, the first sign-off run on the new layout, failed only because the two rows of
``signoff/pending`` had nothing left under them. With the rows removed, S6 gave::

    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - S4
     - S6
   * - setup func/SS
     - -1.98 ps
     - +8.96 ps (``out_ready[1]`` to ``rows.previous_gate``)
   * - hold, worst (FF)
     - +6.0 ps
     - +5.8 ps
   * - worst slew, SS / FF
     - 325.7 ps (21 pins over at FF)
     - 259.9 / 262.7 ps (none over 320 ps)
   * - IR drop VDD / VSS
     - 0.23% / 0.22%
     - 0.23% / 0.22% (limit 0.4%)
   * - clock skew, port skew, clock-pin slew
     - 33.8 ps, 17.3 ps, not read
     - 33.0 ps, 16.7 ps, 33.9 ps
   * - power (TT, workload)
     - 16.4 mW
     - 16.4 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0 (20,445 markers in rules that stock blocks break, not judged)

S6 was run with ``--record`` at commit a705884, and its figures are in ``runs/signoff.csv``. The
scan shift check (``make check-scan-tile``) passed on the final netlist, with 7 chains of 459 flops
that invert at each stage.


S7: the tile from a clean checkout
----------------------------------

Run A9 built the tile from RTL in a fresh clone at commit a573950 with an empty build folder. Its
final DEF and netlist match the working build's tile byte for byte. The whole sign-off run S7 on
that tile, at commit 370acc0 with ``--record``, gives the figures of S6 again, and
``runs/signoff.csv`` did not change::

    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's drc check read 36 of the die's 60 windows, as in S6.


A11: the tile in the clean sign-off run
---------------------------------------

Run A11 (``make signoff`` with ``--record`` in a fresh clone at commit 5d38862) built the tile from
RTL again. Its final DEF equals S7's byte for byte, and its whole sign-off run gives S6's figures
once more::

    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's rows of ``runs/signoff.csv`` did not change. The tile stages took 35 minutes on 8
threads (detailed route 824 s, ECO 721 s), and its sign-off run 6.3 minutes.


A13: the tile in the release run
--------------------------------

Run A13 (``make signoff`` with ``--record`` in a fresh clone at commit 32c1c90) built the tile from
RTL once more. Its final DEF and netlist equal A11's byte for byte, and its whole sign-off run
again gives S6's figures::

    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's rows of ``runs/signoff.csv`` did not change. The tile stages took 44 minutes on 8
threads (detailed route 975 s, ECO 936 s). A second run with sign-off's release bars
(``signoff run signoff/angora_tile.toml --release``, 4 threads) on the same build also passed,
with the record check comparing its figures against ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS angora_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Sign-off does not record a run with ``--release``, so the release run leaves the file as the first
run wrote it.

R1: release 1.0's tile at commit 15669ee
----------------------------------------

After the derivative's changes to the header, the flow settings and the scripts, release 1.0's tile
was built again in a scratch folder (``make tile-route-global TILE=build/relcheck/angora_tile``)
and compared with A13. The synthesised netlist is A13's apart from the checkout path in its source
attributes, and the DEF written from the placed (``8_detail_place``) and the globally routed
(``11_global_route``) databases equals A13's byte for byte::

    flow: setup WNS -0.8 ps, TNS -0.8 ps, hold WNS 12.2 ps, paths in reports/11_global_route_timing.rpt

Detailed routing, the ECO and sign-off were not run, and neither was release 1.0's top.

R2: release 1.0's views of A13's tile
-------------------------------------

Release 1.0 was built again in a fresh clone at 95d3b41, first through the tile and the top's global
route (``make tile-final tile-views`` and ``make top-route-global``). The tile's ECO DEF, final DEF and
netlist equal A13's byte for byte, the top's synthesised netlist differs from A13's only in the
checkout path of its source attributes, and the DEF written from the top's global route database
equals A13's. The tile's Liberty views did not. Every output arc read more than in A13's views, by
8.7 to 12.8 ps on the clock-to-output arcs and about 11 ps on the four combinational arcs at SS,
while the constraint arcs and the transitions were unchanged::

    <           values("73.11443,77.36831,85.06057,99.87241,129.23697,187.85762,304.96301");
    >           values("84.75073,89.00461,96.69688,111.50872,140.87328,199.49393,316.59930");

The difference came from the derivative's change that writes the registers' mean clock arrival
beside each view. Its arrival queries ran before ``write_timing_model``, and a view written in the
same session after them reads those arcs higher. The same script with the queries moved after the
view wrote A13's SS view byte for byte. The view script now writes the mean after the view. At
9c3d0db the three corner views and the abstract equal A13's byte for byte, and the means are
unchanged (190.218, 116.824 and 143.022 ps at SS, FF and TT). The top's tree stage, the first stage
that reads the views, gave the same database as before, so its global route was not run again.

The derivative's development run A4-4 was built with views written after the queries. Its clean
run reads views written first.

R3: release 1.0 rebuilt at release 1.1's commit
-----------------------------------------------

R3 continues R2's clone, which was started at 95d3b41 with an empty build folder. Before the
top's detailed route the checkout was brought to 83b0e60, release 1.1's commit. Each stage runs
again when the content of its inputs changes, and between 9c3d0db and 83b0e60 only the swap
stage's script changed for release 1.0 (its setup step is off at ``TOP_SETUP_SWAP`` = 0).

The tile's ECO DEF, final DEF, netlist, views and abstract are R2's, equal to A13's byte for
byte. Sign-off of that tile at 83b0e60 (``signoff run signoff/angora_tile.toml``, in a folder of
its own, not recorded) passed with A13's figures::

    figures: ... power_mw=16.422 period_ns=0.943 setup_slack_ns=0.008956 hold_slack_ns=0.005838 ...
    SIGNOFF PASS angora_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's synthesis ran again and the stages up to global route kept their content. The first
start of its detailed route ran beside the derivative's sign-off and project checks, as the job
that the kernel stops first when memory runs out, and it was stopped there at 25.7 GB::

    Out of memory: Killed process 6002 (openroad.bin) total-vm:26468036kB, anon-rss:25678564kB, ... oom_score_adj:1000

It was started again, alone, once the derivative's run had ended.
It took 60 minutes and peaked at 42.6 GB, as in A13, and the DEF written from its database
equals the one written from A13's.

The ECO stage (36 minutes, its route peaking at 34.0 GB), the swap stage, the final stage and the
stream-out followed in the same clone. Their results were compared with A13's:

.. list-table::
   :header-rows: 1

   * - Result of R3
     - Against A13
   * - ``6_final.def``, ``6_final.v``
     - equal byte for byte
   * - ``6_final.spef``
     - equal except its ``*DATE`` line
   * - ``6_final.gds``
     - same layout (KLayout's ``LayoutDiff`` over all 98 cells); the bytes differ only in
       the structures' time stamps

Sign-off of that top at 83b0e60 (``signoff run signoff/angora_aut.toml -j 8``, in a folder of its
own, not recorded) passed, and its ``record`` check found every figure equal to A13's recorded
one::

    figures: ... power_mw=159.77 period_ns=0.943 setup_slack_ns=0.023001 hold_slack_ns=0.005057 ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS angora_aut: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 therefore builds at release 1.1's commit to A13's netlists, layouts and figures. The
project's checks, the IR maps and the hand-off views were not run again in R3, because they read
only these results.
