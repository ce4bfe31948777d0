Runs
====

Each row is one run of the flow at the given commit, on 8 threads with OR_SEED 7 (the top ran on
4 threads up to A5). Timing is at SS with 5% OCV and 30 ps setup uncertainty. Before the clock tree
the clocks are ideal and the parasitics are placement estimates. Overflow is the global-route
overflow of the congestion estimate. DRC counts come from the router and stay empty until a level
is routed. The last column links the record of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - T1
     - tile, 4 networks
     - e8d3679
     - detailed placement
     - -128.4
     - -9,885
     - +9.2
     - 0
     - not routed
     - 3,522
     - 28,460
     - :doc:`tile_placement`
   * - T2
     - tile, 4 networks
     - 6744682
     - detailed placement
     - +4.2
     - 0
     - +8.4
     - 0
     - not routed
     - 4,070
     - 33,172
     - :doc:`tile_placement`
   * - T3
     - tile, 4 networks, ABC area script
     - 6744682
     - detailed placement
     - +10.9
     - 0
     - +9.4
     - 0
     - not routed
     - 3,387
     - 27,701
     - :doc:`first_synthesis`
   * - T4
     - tile, 3 networks, 49.1 um high
     - edbd5f4
     - detailed placement
     - +17.3
     - 0
     - +9.3
     - 0
     - not routed
     - 2,744
     - 21,712
     - :doc:`tile_placement`
   * - T5
     - tile, 3 networks, 46.4 um high
     - 148652f
     - detailed placement
     - +15.8
     - 0
     - +8.6
     - 0
     - not routed
     - 2,743
     - 21,696
     - :doc:`tile_placement`
   * - A1
     - top, 4 networks
     - 387dae2
     - detailed placement
     - -287.4
     - -1,037
     - +5.0
     - not read
     - not routed
     - not read
     - 28,766
     - :doc:`top_placement`
   * - A2
     - top, 3 networks
     - 1813648
     - detailed placement
     - +5.7
     - 0
     - +4.9
     - not read
     - not routed
     - not read
     - 24,392
     - :doc:`top_placement`
   * - T6
     - tile, routed
     - 97bad9d
     - final, sign-off S4
     - -2.0
     - -2.0
     - +6.0
     - 0
     - 0 judged
     - 3,114
     - 26,702
     - :doc:`tile_signoff`
   * - T7
     - tile, routed, ECO stage
     - a705884
     - final, sign-off S6 (PASS)
     - +9.0
     - 0
     - +5.8
     - 0
     - 0 judged
     - 3,115
     - 26,704
     - :doc:`tile_signoff`
   * - A3
     - top, routed
     - uncommitted flow of A2's commit
     - final, sign-off stopped
     - -1.3
     - -1.3
     - -6.9
     - 0
     - 0 router
     - not read
     - 31,646
     - :doc:`top_signoff`
   * - A5
     - top, routed, two bump rows
     - 40899a7
     - final, partial sign-off
     - -2.6
     - -2.6
     - -19.4
     - 0
     - 0 router
     - 4,785
     - 42,664
     - :doc:`top_signoff`
   * - A6
     - top, routed, ECO stage
     - 90fb36c
     - final, sign-off (FAIL)
     - -86.3
     - -88.4
     - +9.7
     - 0
     - 0 router, 37,727 V6
     - 4,820
     - 43,096
     - :doc:`top_signoff`
   * - A7
     - top, tile clock pins aligned
     - 3a24ed8
     - final, partial sign-off
     - -27.9
     - -27.9
     - not read
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top_signoff`
   * - A8
     - top, clock estimates, leaf drivers, fixed grid
     - 5f7c7cc
     - final, sign-off (FAIL)
     - -22.2
     - -51.9
     - +10.0
     - 0
     - 0 router, 0 deck
     - 3,747
     - 32,588
     - :doc:`top_signoff`
   * - A9
     - top, leaf cut, clean make signoff
     - a573950
     - ECO, stopped in the tile clock stage
     - -30.7 (routed, before the ECO)
     - -139.7
     - -8.9 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top_signoff`
   * - A10
     - top, branch balanced after the leaf cut
     - 5de4ccf
     - ECO; tile clock stage not routed
     - -51.4 (routed, before the ECO)
     - -724.7
     - +7.2 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top_signoff`
   * - A10e
     - A10's ECO database, final stage and sign-off in a scratch folder
     - af7e83c
     - partial sign-off
     - +23.6
     - 0
     - -5.2 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top_signoff`
   * - A10h
     - A10's ECO database with the hold swaps, final stage and sign-off's timing, routing and LVS checks in a scratch folder
     - 980b189
     - partial sign-off
     - +23.6
     - 0
     - +1.6 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top_signoff`
   * - A11
     - tile, clean make signoff
     - 5d38862
     - final, sign-off (PASS), recorded
     - +8.96
     - 0
     - +5.8 (FF)
     - 0
     - 0 router, 0 judged
     - 3,115
     - not read
     - :doc:`top_signoff`
   * - A11
     - top, clean make signoff
     - 5d38862
     - final, sign-off (PASS), recorded
     - +23.4
     - 0
     - +1.6 (FF)
     - 0
     - 0 router, 0 judged
     - 3,808
     - not read
     - :doc:`top_signoff`
   * - A12
     - top, from the floorplan in a working clone with A11's tile
     - 3273d3d, bf9fd1a
     - final, sign-off timing checks only
     - +22.4
     - 0
     - +4.5 (FF)
     - 0
     - 0 router, not judged
     - not read
     - not read
     - :doc:`top_signoff`
   * - A12b
     - top, ECO and swap stage again on A12's route
     - 3f69d4d, 9482b3b
     - final, sign-off (PASS), not recorded
     - +23.0
     - 0
     - +5.1 (FF)
     - 0
     - 0 router, 0 judged
     - 3,818
     - 33,243
     - :doc:`top_signoff`
   * - S7
     - tile, rebuilt from a clean checkout in A9
     - 370acc0
     - final, sign-off (PASS)
     - +8.96
     - 0
     - +5.8
     - 0
     - 0 router, 0 judged
     - 3,115
     - not read
     - :doc:`tile_signoff`
   * - A13
     - tile, release make signoff
     - 32c1c90
     - final, sign-off (PASS), recorded; release bars (PASS)
     - +8.96
     - 0
     - +5.8 (FF)
     - 0
     - 0 router, 0 judged
     - 3,115
     - 26,704
     - :doc:`tile_signoff`
   * - A13
     - top, release make signoff
     - 32c1c90
     - final, sign-off (PASS), recorded; release bars (PASS)
     - +23.0
     - 0
     - +5.1 (FF)
     - 0
     - 0 router, 0 judged
     - 3,818
     - 33,243
     - :doc:`top_signoff`
   * - T4-1
     - tile, 4 networks, out_ready 600 ps
     - c79158d (working tree)
     - global route, stopped in detailed route
     - -24.6
     - -100.3
     - +8.2 (FF)
     - 0
     - not routed
     - 3,788
     - 32,792
     - :doc:`tile4_runs`
   * - T4-2
     - tile, 4 networks, out_ready 540 ps
     - c79158d (working tree)
     - final, sign-off (FAIL, setup)
     - -5.1 (sign-off)
     - -8.6
     - +3.5 (FF, flow)
     - 0
     - 0 router
     - 3,770
     - 32,578
     - :doc:`tile4_runs`
   * - T4-3
     - tile, 4 networks, ECO reads the wires first
     - e315651 (working tree)
     - final
     - -3.2 (flow)
     - -5.0
     - +3.9 (FF, flow)
     - 0
     - 0 router
     - 3,770
     - 32,578
     - :doc:`tile4_runs`
   * - T4-4
     - tile, 4 networks, ECO sizing
     - e315651 (working tree)
     - final, sign-off (PASS), recorded
     - +7.7
     - 0
     - +3.9 (FF)
     - 0
     - 0 router, 0 judged
     - 3,770
     - 32,578
     - :doc:`tile4_runs`
   * - T4-5
     - tile, 4 networks, hold delay behind the fork, ``out_ready`` minimum -30 ps
     - 9b73015 (clone)
     - final, sign-off (PASS with the budgets of 07d349d), not recorded
     - +7.7
     - 0
     - +2.0 (FF)
     - 0
     - 0 router
     - 3,769
     - not read
     - :doc:`tile4_runs`
   * - A4-1
     - top, 4 networks, 8 um channels
     - c79158d (working tree)
     - placement, views of the placed tile
     - -9.0
     - -16.2
     - +11.0
     - not routed
     - not routed
     - not read
     - 27,676
     - :doc:`top4_runs`
   * - A4-2
     - top, 4 networks, 6 um channels
     - c79158d (working tree)
     - clock tree trial, views of the placed tile
     - -2.3 (placement)
     - -4.0
     - +11.1 (placement)
     - not routed
     - not routed
     - not read
     - 27,673
     - :doc:`top4_runs`
   * - A4-3
     - top, 4 networks, views of T4-4
     - 323d970 (working tree)
     - final, first sign-off (FAIL: setup, hold, port skew; not recorded)
     - -35.0
     - -658.0
     - -5.9 (FF)
     - 0
     - 0 router
     - not read
     - 39,446
     - :doc:`top4_runs`
   * - A4-3x
     - top, A4-3's route, ECO with tiles aligned by their mean
     - 62d8fc2 (working tree)
     - ECO routed, stopped before its database was written
     - +10.3 (ECO)
     - 0 (ECO)
     - -10.2 (FF, ECO)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top4_runs`
   * - A4-4
     - top, 4 networks, tiles aligned by their mean, views of T4-5
     - b80a736, ECO at daf7ab1 (clone)
     - final, sign-off (FAIL: hold at FF; not recorded)
     - +4.0
     - 0
     - -4.6 (FF)
     - 0
     - 0 router
     - 4,552
     - 42,912
     - :doc:`top4_runs`
   * - R1
     - tile, release 1.0 rebuilt
     - 15669ee
     - global route, DEF equal to A13
     - -0.8
     - -0.8
     - +12.2
     - 0
     - not routed
     - 3,114
     - 26,702
     - :doc:`tile_signoff`
   * - T4-6
     - tile, 4 networks, clean derivative run
     - c53bc4e, views at 9c3d0db (clean clone)
     - final, sign-off (PASS, recorded; release bars PASS)
     - +14.6
     - 0
     - +2.2 (FF)
     - 0
     - 0 router
     - 3,746
     - 32,215
     - :doc:`tile4_runs`
   * - A4-5
     - top, 4 networks, clean derivative run, ECO mend for its own clock nets
     - c53bc4e, views at 9c3d0db (clean clone)
     - final, sign-off (FAIL: setup -1.8 ps on one path; recorded)
     - -1.8
     - -1.8
     - +0.17 (FF)
     - 0
     - 0 router
     - 4,613
     - 43,781
     - :doc:`top4_runs`
   * - A4-5b
     - top, A4-5's routed database through the swap stage's setup step
     - e0e6d4e (copy of A4-5's build)
     - final, sign-off (every check passes over two runs; not recorded)
     - +6.8
     - 0
     - +0.17 (FF)
     - 0
     - not routed again
     - 4,613
     - 43,781
     - :doc:`top4_runs`
   * - R2
     - tile and top, release 1.0 rebuilt
     - 95d3b41, views at 9c3d0db
     - top global route, DEF equal to A13; tile final, DEF and netlist equal to A13
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 3,114
     - 26,702
     - :doc:`tile_signoff`
   * - T4-7
     - tile, 4 networks, derivative's release run
     - 83b0e60 (clean clone)
     - final, sign-off (PASS, recorded; release bars PASS); DEFs and netlists equal T4-6's
     - +14.6
     - 0
     - +2.2 (FF)
     - 0
     - 0 router
     - 3,746
     - 32,215
     - :doc:`tile4_runs`
   * - A4-6
     - top, 4 networks, derivative's release run
     - 83b0e60 (clean clone)
     - final, sign-off (PASS, recorded; release bars PASS)
     - +6.8
     - 0
     - +0.17 (FF)
     - 0
     - 0 router
     - 4,613
     - 43,781
     - :doc:`top4_runs`
   * - A4-7
     - top, 4 networks, trial of the branch spacing rule (five times the minimum)
     - f4c3ec9 with the rule (not committed)
     - detailed route; ECO stopped at its start (branch wires dive to M2)
     - -25.8
     - -147.2
     - -4.7 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top4_runs`
   * - A4-8
     - top, 4 networks, trial of the spaced branch (three times the minimum)
     - e876913 (TOP_TILE_BRANCH=spaced)
     - detailed route; ECO route stopped by the memory limit at 49.0 GB
     - -47.2
     - -1,783.8
     - -17.0 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`top4_runs`
   * - A4-8b
     - top, 4 networks, A4-8's ECO again with jemalloc as the allocator (trial)
     - e876913 (TOP_TILE_BRANCH=spaced)
     - ECO route stopped by the kernel at 27.5 GB in its first stubborn iteration, beside A4-8c
     - -47.2
     - -1,783.8
     - -17.0 (FF)
     - 0
     - 59 router, before the stubborn iterations
     - not read
     - not read
     - :doc:`top4_runs`
   * - A4-8c
     - top, 4 networks, A4-8's ECO again with a DRC report after each iteration
     - e876913 (TOP_TILE_BRANCH=spaced)
     - ECO route to its first stubborn iteration, stopped there at 39.9 GB
     - -47.2
     - -1,783.8
     - -17.0 (FF)
     - 0
     - 59 router (all on M3 against the band stacks' pads)
     - not read
     - not read
     - :doc:`top4_runs`
   * - A4-9
     - top, 4 networks, trial of two-cut band stacks with the spaced branch
     - 5a4b2cf (TOP_RAIL_STACK_CUTS=2, TOP_TILE_BRANCH=spaced)
     - final, sign-off (PASS, not recorded); the project's clock-pin slew check fails at SS (64.1 ps)
     - +5.9
     - 0
     - +0.04 (FF)
     - 0
     - 0 router
     - 4,631
     - 43,941
     - :doc:`top4_runs`
   * - A4-10
     - top, 4 networks, trial of A4-9 with the early-register buffers at their group's centre
     - be840f2 (TOP_RAIL_STACK_CUTS=2, TOP_TILE_BRANCH=spaced, TOP_SKEW_BUFFER_PLACE=centre)
     - final, sign-off FAIL on the record check alone (not recorded); every project check and the IR maps pass
     - +12.7
     - 0
     - +1.0 (FF)
     - 0
     - 0 router
     - 4,618
     - 43,745
     - :doc:`top4_runs`
   * - R3
     - tile, release 1.0 rebuilt
     - 83b0e60 (R2's clone)
     - final, sign-off (PASS, figures equal to A13's record), DEFs and netlist equal to A13
     - +8.96
     - 0
     - +5.8 (FF)
     - 0
     - 0 router
     - 3,115
     - 26,704
     - :doc:`tile_signoff`
   * - R3
     - top, release 1.0 rebuilt
     - 83b0e60 (R2's clone)
     - final, sign-off (PASS, figures equal to A13's record), DEF and netlist equal to A13
     - +23.0
     - 0
     - +5.1 (FF)
     - 0
     - 0 router
     - 3,818
     - 33,243
     - :doc:`tile_signoff`
   * - T4-8
     - tile, 4 networks, release 1.2's run
     - 9d9f1b5 (clean clone)
     - final, sign-off (PASS, recorded; release bars PASS), figures equal T4-7's
     - +14.6
     - 0
     - +2.2 (FF)
     - 0
     - 0 router
     - 3,746
     - 32,215
     - :doc:`tile4_runs`
   * - A4-11
     - top, 4 networks, release 1.2's run
     - 9d9f1b5 (clean clone)
     - final, sign-off (PASS, recorded; release bars PASS); routes peak at 11.4 and 13.7 GB
     - +12.7
     - 0
     - +1.0 (FF)
     - 0
     - 0 router
     - 4,618
     - 43,745
     - :doc:`top4_runs`
   * - A4-12
     - top, 4 networks, trial of the branch's own wire values in the tree stage's repairs
     - 9d9f1b5 with a tree-stage change (not committed)
     - global route (stopped there: hold at FF -62.0 ps on the ``in_data`` paths)
     - -41.5
     - -105.3
     - -62.0 (FF)
     - 0
     - not routed
     - not read
     - not read
     - :doc:`top4_runs`
   * - S8
     - top, 3 networks, on the placed tile's views
     - 8089d53's changes before commit
     - tree stage (stopped there: hold repair at its buffer limit on views with no tile insertion delay)
     - +10.3 after setup repair
     - 0
     - -132.2 before hold repair
     - not routed
     - not routed
     - not read
     - not read
     - :doc:`scan_enable_runs`
   * - T8
     - tile, 3 networks, release 1.3's run
     - 64054b3, then 367a12b (clean clone)
     - final, sign-off (PASS, recorded), figures equal A13's but the shift mode's timed endpoints
     - +8.96
     - 0
     - +5.8 (FF)
     - 0
     - 0 router
     - 3,115
     - 26,704
     - :doc:`scan_enable_runs`
   * - A14
     - top, 3 networks
     - 8089d53 (T8's clone)
     - swap stage (stopped: hold at FF -6.7 ps on tile 2's scan inputs)
     - +5.9
     - 0
     - -6.7 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`scan_enable_runs`
   * - A15
     - top, 3 networks, A14 from the ECO with the hold mend
     - b126e98 (T8's clone)
     - swap stage (stopped: setup -7.1 ps into the ``cfg_ready`` flop)
     - -7.1
     - -7.1
     - +6.3 (FF)
     - 0
     - 0 router
     - not read
     - not read
     - :doc:`scan_enable_runs`
   * - A16
     - top, 3 networks, release 1.3's run, A15 from the swap stage
     - 0140327, sign-off at 367a12b (T8's clone)
     - final, sign-off (FAIL: one slew pin, 330.2 against 320 ps); project checks fail ``in_ready`` budget and clock slew at SS
     - +9.3
     - 0
     - +6.3 (FF)
     - 0
     - 0 router
     - 3,825
     - 33,266
     - :doc:`scan_enable_runs`
   * - T4-9
     - tile, 4 networks, release 1.3's run
     - 64054b3, then 367a12b (clean clone)
     - final, sign-off (PASS, recorded), figures equal T4-8's but the shift mode's timed endpoints
     - +14.6
     - 0
     - +2.2 (FF)
     - 0
     - 0 router
     - 3,746
     - 32,215
     - :doc:`scan_enable_runs`
   * - A4-13
     - top, 4 networks, release 1.3's run
     - 8089d53 to global route, 367a12b from the sign-off (T4-9's clone)
     - final, sign-off (PASS, recorded); every project check passes
     - +5.9
     - 0
     - +1.2 (FF)
     - 0
     - 0 router
     - 4,627
     - 43,865
     - :doc:`scan_enable_runs`
   * - A17 trials
     - top, 3 networks, ECO on A16's routed database up to legalization, no route
     - uncommitted variants of 2f1a6db
     - ECO estimate only: hold at FF -0.1, -7.9 and +3.0 ps for the three rules of the hold mend
     - +14.1
     - 0
     - +3.0 (FF)
     - not run
     - not run
     - not read
     - not read
     - :doc:`scan_enable_runs`
   * - A17
     - top, 3 networks, release 1.4's run, A16 from the ECO
     - 2f1a6db, sign-off at f501780 (A16's clone)
     - final, sign-off (PASS, recorded); every project check passes
     - +8.6
     - 0
     - +8.2 (FF)
     - 0
     - 0 router
     - 3,827
     - 33,273
     - :doc:`scan_enable_runs`
   * - A4-14
     - top, 4 networks, release 1.4's run, A4-13 from the ECO
     - 2f1a6db (A4-13's clone)
     - final, sign-off (PASS, recorded); every project check passes
     - +5.5
     - 0
     - +3.9 (FF)
     - 0
     - 0 router
     - 4,628
     - 43,870
     - :doc:`scan_enable_runs`
