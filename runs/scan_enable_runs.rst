Release 1.3: scan_en timed in the shift mode
============================================

Up to release 1.2 every signed-off mode held ``scan_en`` constant (0 in ``func``, 1 in
``shift``, at both levels). Its input delays reached no path, the tile's ``scan_en`` budget of
200 ps in ``func`` judged nothing, and the top's implementation constraints cut every
``scan_en`` path (a false path to ``clk`` and exclusive clock groups). No stage or check bounded
the path from the ``scan_en`` pin to the scan enable of the flops and the test enable of the clock
gates. The top's floorplan check ran in no target, and the top's global placement ran none of the
flow checks that stop the tile's.

Commit 8089d53 leaves ``scan_en`` free in the ``shift`` mode at both levels, gives the tile a
``scan_en`` budget of 5,500 ps in that mode, times ``scan_en`` against ``scan_clk`` in the top's
implementation constraints, judges the top's share of that budget in ``make check-boundary``,
times the pin into every flop and clock gate of both levels in ``make check-flat-timing``, runs
the top's floorplan check from ``make checks`` and runs the flow checks in the top's global
placement. The rebuilds below then needed three more commits: b126e98 turns on the ECO's hold mend
for release 1.0's top (A14), 0140327 its setup swap (A15) and lists the reset's crossing in the
shift mode (A4-13), and 367a12b raises the tile's ``scan_en`` budget to 7,000 ps (A4-13).

S8: the change on a placed tile's views
---------------------------------------

S8 ran release 1.0's top in the working copy with the change, on views written from the placed
tile (``TOP_TILE_ODB=build/angora_tile/8_detail_place.odb``, insertion delay 0). The first start
of the global placement failed its new checks on three items::

    Warning: There are 3683 register/latch pins with multiple clocks.
    Warning: There is 1 unconstrained endpoint.
      reset_synchronizer/sample_q$_DFF_P_/D
    no input delay on rst_n
    [ERROR PSM-0025] VDD does not contain any terminals
    [ERROR FLW-0940] 3 flow checks failed; the database is kept as 3_1_global_place_failed.odb

Every register has both clocks behind the root mux, which the constraints make exclusive. The
asynchronous ``rst_n`` has a ``set_max_delay`` of 470 ps instead of an input delay (OpenSTA times
it: 432.1 ps of slack to the synchronizer), and the top is fed at its bumps, so its grid has no
supply pins. The shared checks now pass an input or endpoint that a ``set_max_delay`` bounds, and
the top leaves out the count of registers with two clocks and checks its grid with
``-dont_require_terminals``. The second start passed all five. ``make check-flow-top-bad`` then
failed each of them on its damaged input (no bound on the reset, a constraint that matches
nothing, a free tile, a cell off VDD)::

    flow: check constraints match: FAIL, 2 found
    flow: check check_setup: FAIL, 2 found
    flow: check port delays: FAIL, 1 found
    flow: check supply pins: FAIL, 1 found
    flow: check macros: FAIL, 1 found

The top's floorplan check passed on S8's placement (channel 7.956 um, offsets as in A13) and
failed on a copy with tile 3 turned to MY, tile 5 lifted by 2 um and tile 7 moved 12 um east::

    check: FAIL tile_orientation: every tile R0
    check: FAIL tile_row: every tile on one row
    check: FAIL channel: widest channel 19.956 um, at most 10

The tree stage showed that the flow now sees ``scan_en``, and that its net has no buffer tree
before the global route. The scan stage hangs 3,679 scan enables of the top on the port
buffer of ``scan_en`` after the global placement's net repair, so the tree stage read::

    flow: after the tree, slow corner: setup WNS -13553.9 ps, TNS -27189127.8 ps; hold WNS -132.2 ps, TNS -445630.5 ps
    flow: after setup repair, slow corner: setup WNS 10.3 ps, TNS 0.0 ps; hold WNS -132.2 ps, TNS -445630.5 ps

Its hold repair then stopped at the buffer limit (``RSZ-0060``), on views whose tile flops stand
at the tile's clock pin, and S8 was stopped there. The flat timing check on the placed databases
(``make check-flat-timing-estimate``) failed ``scan_en`` setup at SS by 17.5 ns on the same
unbuffered net, and placed its budget from a mean of the unpropagated clock arrivals. With ideal
clocks the check now counts the budget from the clock source.

T8 and A14: release 1.0 at 8089d53
----------------------------------

T8 and A14 ran in a fresh clone with an empty build folder. The tile's stages ran at 64054b3, whose
tile inputs equal 8089d53's except the shared flow checks. The clone was then brought to 8089d53
and ``make signoff SIGNOFF_FLAGS=--record`` started. The tile's global placement ran again for its
changed checks, wrote the same database, and no later tile stage ran again.

The top's tree stage read ``scan_en``'s unbuffered net as S8 did, and its setup repair sized and
cloned its driver (27 cells resized, 5 cloned, no buffer). The global route's net repair then gave
the net its buffers::

    flow: after the tree, slow corner: setup WNS -13519.5 ps, TNS -27081490.9 ps; hold WNS -105.8 ps, TNS -222172.6 ps
    flow: after legalization, slow corner: setup WNS 5.5 ps, TNS 0.0 ps; hold WNS 31.4 ps, TNS 0.0 ps
    flow: after global route, slow corner: setup WNS -4456.6 ps, TNS -4318384.1 ps; hold WNS 30.2 ps, TNS 0.0 ps
    flow: after repair at global route, slow corner: setup WNS -38.9 ps, TNS -97.5 ps; hold WNS 32.1 ps, TNS 0.0 ps

The tree stage added 9,095 hold buffers (A8: 8,615). The detailed route took 51 minutes with no
violation and peaked at 40.0 GB, the first 26 minutes beside T4-9's. The ECO ended with hold at
FF at -2.9 ps, and the swap stage at -6.7 ps, on scan inputs of tile 2's input register, whose
flops are clocked 56 ps apart at FF::

    flow: after the repairs, fast corner: setup WNS 144.5 ps, TNS 0.0 ps; hold WNS -2.9 ps, TNS -3.4 ps
    flow: func mode, fast corner: hold WNS -6.7 ps, TNS -22.5 ps after 1 swaps

    tiles[2].input_stage/row_q[376]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  318.9  312.2   -6.7 (VIOLATED)

Release 1.0's ECO had its hold mend off (``TOP_HOLD_MEND`` = 0), which the derivative has used
since A4-4 for the same kind of endpoint. A14 was stopped before the top's sign-off. Its tile's
sign-off had already passed with A13's figures (below).

A15: A14 from the ECO with the hold mend
----------------------------------------

A15 continued A14's clone at b126e98, where both products set ``TOP_HOLD_MEND`` to 1. Only the
top's ECO and later stages ran again. The ECO gave 18 endpoints a delay cell and ended at +6.3 ps
of hold at FF, but the swap stage's extracted timing read -7.1 ps of setup on a path that the ECO
had read with margin::

    flow: 18 hold endpoints given a delay cell (17 pins clocked through nets of this ECO under 12.0 ps), 0 left to the repair
    flow: after the repairs, fast corner: setup WNS 144.5 ps, TNS 0.0 ps; hold WNS 6.3 ps, TNS 0.0 ps
    flow: setup at the slow corner: setup WNS -7.1 ps, TNS -7.1 ps

    steering/ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1409.6 1416.6   -7.1 (VIOLATED)

The path runs from ``cfg_tiles[7]`` through three hold buffers of 49 to 81 ps and a mend cell of
26.9 ps into the ``cfg_ready`` flop, which is clocked 31 ps ahead of the mean. Release 1.0's swap
stage had its setup swap off (``TOP_SETUP_SWAP`` = 0), which the derivative has used since release
1.1. A15's top sign-off was stopped before its verdict, and its tile's sign-off passed again.

A16: A15 from the swap stage with the setup swap
------------------------------------------------

A16 continued the same clone with ``make signoff SIGNOFF_FLAGS=--record`` at 0140327, where both
products set ``TOP_SETUP_SWAP`` to 1, and the clone was brought to 367a12b (the tile's ``scan_en``
budget, below) before the tile's sign-off started. Only the swap stage and later stages of the top
ran again. The swap stage took one data path cell to SLVT::

    flow: func mode, fast corner: hold WNS 6.3 ps, TNS 0.0 ps after 0 swaps
    flow: setup at the slow corner: setup WNS 9.3 ps, TNS 0.0 ps

T4-9 and A4-13: the derivative at 8089d53
-----------------------------------------

T4-9 and A4-13 ran in a second fresh clone with an empty build folder, in the same way: the tile at
64054b3, the top's stages up to global route at 8089d53, the detailed route beside A14's early
iterations and the ECO beside A14's ECO (each as the job that the kernel stops first), and then
``make signoff4 SIGNOFF_FLAGS=--record`` at b126e98, which changes nothing that the derivative
reads. The tile's global placement again wrote the same database.

The derivative's tree stage left ``scan_en`` at -582.7 ps, since its setup repair resized 16 cells
and cloned 5, and the global route's repair again buffered the net::

    flow: after legalization, slow corner: setup WNS -567.3 ps, TNS -188769.4 ps; hold WNS 15.6 ps, TNS 0.0 ps
    flow: after global route, slow corner: setup WNS -5258.9 ps, TNS -4553834.1 ps; hold WNS 3.0 ps, TNS 0.0 ps
    flow: after repair at global route, slow corner: setup WNS -8.8 ps, TNS -12.6 ps; hold WNS -2.6 ps, TNS -2.6 ps
    flow: after repair at global route, fast corner: setup WNS 147.5 ps, TNS 0.0 ps; hold WNS -29.8 ps, TNS -937.6 ps

The detailed route took 26 minutes with no violation and peaked at 11.4 GB, the ECO route 32 minutes
at 16.5 GB. The machine's use, sampled every 30 seconds, read at most 39 GB while both products
routed side by side. The ECO put a buffer
in front of six tile pins and ended at +10.3 ps of setup and +3.8 ps of hold at FF. The swap stage
took three cells for hold and none for setup::

    flow: func mode, fast corner: hold WNS 1.2 ps, TNS 0.0 ps after 3 swaps
    flow: shift mode, fast corner: hold WNS 1.8 ps, TNS 0.0 ps after 0 swaps
    flow: setup at the slow corner: setup WNS 5.9 ps, TNS 0.0 ps

The tiles' flops stand 8.2 ps before to 6.4 ps after the top's mean.

A16's sign-off and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile passed with A13's figures, and the shift mode now times ``scan_en``. Only its count of
exceptions (2 to 1, the case analysis on ``scan_en``) and of timed endpoints (15,662 to 18,889)
changed in ``runs/signoff.csv``::

    setup/shift/SS pass 3.9042 ns (at least 0), scan_en to networks[1].link.row_gate.gate_cell/SE
    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top failed one item::

    setup/func/SS pass 0.009309 ns (at least 0), cfg_tiles[7] to steering/ready_q$_DFF_P_/D
    hold/func/FF pass 0.006259 ns (at least 0), tiles[2].input_stage/row_q[348]$_DFF_P_/QN to tiles[2].input_stage/row_q[376]$_DFF_P_/SI
    setup/shift/SS pass 2.941 ns (at least 0), scan_en to tiles[0].rotation_tile/scan_en
    fail slew/func/SS: 1 pins over; worst wire24469/A 0.3302 ns (at most 0.32)
    SIGNOFF FAIL angora_aut (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``wire24469`` is a BUFx24 of the ``scan_en`` tree at x = 806.5 um, driven by a BUFx2 (SLVT) at
x = 644.1 um, and it drives 37 scan enables of tile 7's input register. A threshold swap does not
help (the SLVT BUFx24 has the larger input capacitance), and a larger driver needs the ECO route
again, about 35 minutes at up to 38.7 GB, which this release did not run. Of the project's checks,
two failed::

    boundary: in_ready   top takes  621.5 ps of the   600 ps budget, margin  -36.5 ps at tiles[7].rotation_tile/in_ready: FAIL
    clock slew angora_aut SS: worst 60.5 ps at tiles[3].input_stage/row_q[437]$_DFF_P_/CLK over 3692 clock pins, limit 60 ps; 90.7 ps at wire15217/A anywhere in the tree: FAIL

A13 read 577.5 ps and 57.6 ps there. The ``in_ready`` path from tile 7 ends at the ``cfg_ready``
flop, whose input now carries the hold buffers and the mend cell of the ``cfg_tiles`` paths; it was
not traced further. The scan shift (64 chains), four-state reset, flat timing (with ``scan_en``:
setup +2,890 ps at SS, hold +41.4 ps at FF), ``scan_en``'s tile budget (6,423.6 of 7,000 ps), the
measurements, the top's floorplan check, the eight IR maps (worst 1.569%, as A13) and the hand-off
views (28 files, read back within 0.0010 ps) passed. The three misses stand in ``signoff/pending``.

A4-13's first sign-off, and the second
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff4`` at b126e98 passed the tile and every check of the top but one::

    fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to reset_synchronizer.sample_q (scan_clk)

With ``scan_en`` free in the shift mode, the synchronizer's first flop takes ``rst_n`` on its data
input there too. Both tops now list the reset's crossing for the shift mode (0140327). The same
run's boundary check failed the tile's ``scan_en`` budget::

    boundary: scan_en    top takes 6601.2 ps of the  5500 ps budget in shift, margin -1116.2 ps at tiles[0].rotation_tile/scan_en: FAIL

The global route's net repair builds the ``scan_en`` tree for slew alone, since the shift mode
leaves 5 ns of the test period to it, and the tree reaches tile 0 1.6 ns after the pin. The tile's
budget became 7,000 ps (367a12b). Every other check, the IR maps and the hand-off views passed.

The second ``make signoff4 SIGNOFF_FLAGS=--record`` at 367a12b ran on the same layout, with nothing
rebuilt, and passed everything::

    setup/func/SS pass 0.005894 ns (at least 0), out_ready[18] to tiles[4].rotation_tile/out_ready[2]
    hold/func/FF pass 0.00116 ns (at least 0), in_valid[1] to tiles[1].input_stage/full_q$_SDFFE_PN0P_/D
    setup/shift/SS pass 2.6796 ns (at least 0), scan_en to tiles[2].input_stage/row_q[84]$_DFF_P_/SE
    SIGNOFF PASS angora_tile4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS angora_aut4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat: PASS final, 6_final.odb and 6_final.odb: setup at SS and hold at SS and FF across the tile boundary in both modes, and from scan_en in shift
    boundary: scan_en    top takes 6601.2 ps of the  7000 ps budget in shift, margin +383.8 ps at tiles[0].rotation_tile/scan_en: pass
    boundary: in_ready   top takes  639.4 ps of the   660 ps budget, margin   +5.6 ps at tiles[0].rotation_tile/in_ready: pass
    check: PASS channel: widest channel 6.048 um, at most 10
    ir maps: PASS: 16 rails within the limits, table in build/ir_maps4/maps/ir_maps.csv
    handoff: 28 files in build/handoff4

The tile's recorded figures equal T4-8's except the exceptions and timed endpoints (18,500 to
22,207). On the same build ``make check-boundary-bad`` failed both damaged budgets::

    boundary: scan_en    top takes 6601.2 ps of the  5000 ps budget in shift, margin -1616.2 ps at tiles[0].rotation_tile/scan_en: FAIL
    checks: the boundary check failed on a cut scan_en budget, as it must

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (A13) and 1.2 (A4-11)
     - Release 1.3 (A16 and A4-13)
   * - ``scan_en`` in the signed-off modes
     - held at 0 or 1, no path timed
     - free in ``shift``: setup +2,941 and +2,680 ps at SS, timed into every tile flop and clock gate
   * - tile's ``scan_en`` budget
     - 200 ps in ``func``, judging nothing
     - 7,000 ps in ``shift``; the top takes 6,423.6 and 6,601.2 ps
   * - top setup, hold at FF
     - +23.0 / +5.1 ps; +12.7 / +1.0 ps
     - +9.3 / +6.3 ps; +5.9 / +1.2 ps
   * - top floorplan check
     - in no target
     - in ``make checks``, passes (channels 7.956 and 6.048 um)
   * - sign-off of the top
     - PASS, PASS
     - FAIL (one slew pin), PASS

Not run or not checked: the three-network top's fixes for its three misses; ``scan_in`` and
``scan_out`` budgets of the shift mode against the top; sign-off's release bars (``--release``) on
these builds; DRC on the whole die (sign-off's seeded sample only). ``check-floorplan-top-bad`` and
``check-flow-top-bad`` ran on S8's placement and on A4-13's.

A17 and A4-14: the top's ECO mends A16's three misses
-----------------------------------------------------

A16's three misses came from the top's ECO stage, and the same causes were at work in the
derivative, below its limits:

- The slew pin. Before the ECO, a BUFx24 of the ``scan_en`` tree drove another BUFx24 172 um away,
  whose input read 295.0 ps at SS on the extracted wires. The ECO's net repair (``repair_design
  -slew_margin 10``) took that as a violation and put a BUFx2 10 um from the driver. The repair
  sees no wire on a net that it has just made (``EST-0027``), so the BUFx2 looked sufficient, and
  the routed pin read 330.2 ps. The derivative's ECO found two such nets (289.1 and 306.1 ps).
- The ``in_ready`` share. The cfg_ready flag's input carried a hold buffer of the tree stage
  (HB4xp67, 77 ps at SS) and the ECO's delay cell (HB1xp67, 27 ps). Both were put in front of the
  flag's data pin for the short ``cfg_tiles`` paths, so they also delayed the path from each tile's
  ``in_ready`` pin. The ECO kept hold buffers off the ``in_ready`` nets to the ports alone.
- The clock pin. With ``TOP_SKEW_BUFFER_PLACE`` at ``first``, the global route's buffer in front
  of an early group of 30 row flops of tile 3 stood at the group's west end, 33 um from its far
  flops, and the ECO read 62.2 ps at SS there.

Commit 2f1a6db changes the ECO of both products. A signal net whose loads read more than 288 ps
at SS on the extracted wires gets a buffer of its driver's size halfway to the slow loads before
the net repair runs. A clock buffer whose sinks read more than 57 ps at SS moves to their centre.
The hold repair leaves every net that a tile's ``in_ready`` pin reaches alone (87 nets at three
networks, 95 at four), a hold buffer already on them becomes a BUFx2, and the hold mend puts the
delay of an endpoint on those nets in front of the input with the most setup slack on each of its
failing paths.

Three trials ran the ECO up to its legalization on A16's routed database, without routing. The
first put one delay cell in front of the last gate of the flag's input, which also slowed the
broadcast from the far tiles. Its setup floor of 20 ps stopped it at HB1xp67, and hold at FF
ended at -0.1 ps. The second put the cell on the first input of each path, which for
``cfg_tiles[5]`` is the port buffer's output, shared with the setup-critical broadcast to tile 5's
pending flag, and it left -7.9 ps. The third chose the input with the most setup slack and
closed the ECO's estimate at +3.0 ps of hold at FF and +14.1 ps of setup at SS, with the path from
tile 7's ``in_ready`` pin to the flag at 530.5 ps (595.0 ps in A16). Only the third rule was
committed (2f1a6db).

A17 continued A16's clone from the ECO at 2f1a6db, and A4-14 continued A4-13's. Only the ECO and
later stages ran again. Both ECO routes ended without a violation::

    A17   flow: 3 nets split for slew
          flow: route_clock_skew_net24434: 62.2 ps of clock slew, route_clock_skew24435 moved 16.5 um to the centre of 30 sinks
          flow: hold18891: HB4xp67 to BUFx2 on an in_ready path, 77.2 to 23.0 ps at SS
          flow: after the repairs, fast corner: setup WNS 144.5 ps, TNS 0.0 ps; hold WNS 3.0 ps, TNS 0.0 ps
    A4-14 flow: 2 nets split for slew
          flow: after the repairs, fast corner: setup WNS 146.7 ps, TNS 0.0 ps; hold WNS 3.8 ps, TNS 0.0 ps

The ECO routes took 35.7 minutes at a peak of 29.3 GB (A17) and 36.0 minutes at 14.9 GB
(A4-14). They overlapped for about 15 minutes, with A4-14's jobs at an OOM score of 1,000, and
the machine's use, sampled every 30 seconds, read at most 39 GB. A17's swap stage made no slew
swap (no clock pin over 57 ps) and no setup swap, and ended at +8.6 ps of setup at SS and +8.2 ps
of hold at FF. A4-14's took three cells for hold at FF (+0.2 to +3.9 ps) and ended at +5.5 ps of
setup.

The first ``make signoff`` on A17 was stopped during the top's sign-off, whose electrical check
failed only because ``signoff/pending`` still listed the slew pin, which no longer failed::

    fail pending/slew/func/SS: nothing fails under the pending row angora_aut:electrical:slew/func/SS: remove the row

``make check-boundary`` and ``make check-clock-slew`` passed on the same build, so commit f501780 emptied
``signoff/pending``, and ``make signoff SIGNOFF_FLAGS=--record`` ran again at f501780 with nothing
rebuilt. ``make signoff4 SIGNOFF_FLAGS=--record`` ran at 2f1a6db, whose derivative inputs equal
f501780's::

    setup/func/SS pass 0.008566 ns (at least 0), cfg_tiles[5] to tiles[5].input_stage/pending_q$_SDFFE_PN0P_/D
    hold/func/FF pass 0.008161 ns (at least 0), tiles[3].input_stage/row_q[208]$_DFF_P_/QN to tiles[3].input_stage/row_q[264]$_DFF_P_/SI
    slew/func/SS 0 pins over; worst tiles[0].input_stage/_1038_/A2 0.2645 ns (at most 0.32)
    SIGNOFF PASS angora_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS angora_aut: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    boundary: in_ready   top takes  582.2 ps of the   600 ps budget, margin   +2.8 ps at tiles[7].rotation_tile/in_ready: pass
    clock slew angora_aut SS: worst 55.3 ps at tiles[3].input_stage/row_q[377]$_DFF_P_/CLK over 3692 clock pins, limit 60 ps; 86.9 ps at tile_clock_1_1_buffer/A anywhere in the tree: PASS

    setup/func/SS pass 0.005468 ns (at least 0), out_ready[18] to tiles[4].rotation_tile/out_ready[2]
    hold/func/FF pass 0.003857 ns (at least 0), in_valid[1] to tiles[1].input_stage/full_q$_SDFFE_PN0P_/D
    SIGNOFF PASS angora_tile4: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS angora_aut4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check, the eight IR maps and the hand-off views passed on both builds. In A4-14
the ``in_ready`` share fell from 639.4 to 597.0 ps of 660 ps. In A17 the routed path from tile 7's
``in_ready`` pin to the flag came to 555.3 ps at SS, 25 ps more than the trial's estimate, mostly on the two repeaters of the 415 um route from tile 7
to the steering in the middle, whose second stage is driven through 130 um of wire. That route now
sets the 2.8 ps margin. The configuration broadcast into the flag has the same narrow window as
before: the flag's clock arrives 25 ps before the mean at SS and 78 ps after the port reference at
FF, because its clock path has more wire than the mean's, so the hold delay of the short
``cfg_tiles`` paths costs setup of the long ones.

.. list-table::
   :header-rows: 1

   * - Item
     - A16 (three networks)
     - A17 (three networks)
     - A4-13 (four networks)
     - A4-14 (four networks)
   * - sign-off of the top
     - FAIL: slew 330.2 ps at one pin
     - PASS, worst slew 264.5 ps
     - PASS, worst slew not read
     - PASS, worst slew 286.1 ps
   * - setup, top (SS)
     - +9.3 ps
     - +8.6 ps
     - +5.9 ps
     - +5.5 ps
   * - hold, top (FF)
     - +6.3 ps
     - +8.2 ps
     - +1.2 ps
     - +3.9 ps
   * - ``in_ready`` share, worst tile
     - 621.5 of 600 ps (FAIL)
     - 582.2 of 600 ps
     - 639.4 of 660 ps
     - 597.0 of 660 ps
   * - clock-pin slew at SS, top
     - 60.5 ps (FAIL)
     - 55.3 ps
     - 54.0 ps
     - 51.9 ps

Sign-off's release bars then ran on both builds at b110a82, whose inputs equal f501780's, each
level with its own ``--out``::

    SIGNOFF PASS angora_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS angora_aut: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS angora_tile4: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS angora_aut4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run: DRC on the whole die (sign-off's seeded sample only), and ``make checks-bad`` on these
builds (their damaged inputs do not involve the ECO).
