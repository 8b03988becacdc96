Runs
====

One row per run that decided something. Slack is at SS with 5% derates and
the specification's uncertainty; before the clock tree, clocks are ideal.
Overflow at placement is the placer's density overflow; at global route it
is the router's. ``signoff.csv`` beside this file was written by the
sign-off command's ``--record``, its rows for ``meshlet_decoder`` in run 47
(the main line; release 1.5's, from run 40, are in the file at commit
10a9358) and those for release 1.2's configuration
(``meshlet_decoder_1_2``) in run 23, and is not edited by hand. A later
``make signoff`` compares its figures with it, and ``make signoff
SIGNOFF_FLAGS=--record`` writes it anew.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 9ac4b91
     - synthesis, 6 to 8 lanes
     - +73 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 8,258 at 7 lanes
     - :doc:`001_trial_synthesis`
   * - 2
     - 586872e
     - global placement, legalized
     - +49.3
     - 0
     - not repaired
     - 0.098
     - not run
     - 9,831
     - :doc:`002_trial_placement`
   * - 3
     - 9ac4b91 (RTL)
     - routed, GDS, whole sign-off
     - -20.1 (sign-off)
     - -20.1
     - -5.4 at FF
     - 0
     - 4,097 router markers
     - 10,591
     - :doc:`003_first_full_pass`
   * - 4
     - fa0d819 (RTL), 40e478f (flow)
     - routed, GDS, whole sign-off
     - -17.0 (sign-off)
     - -17.0
     - -2.2 at FF
     - 0
     - 2,718 router markers
     - see record
     - :doc:`004_frozen_rtl_layout`
   * - 5a to 5e
     - fa0d819 (RTL), settings of 9aedfbe
     - routed, final database; timing sign-off of 5a only
     - +0.5 to +16.7 (flow)
     - 0
     - +5.2 to +6.5 at FF (flow)
     - 0, 576 in 5c
     - 1,758 to 79 router markers
     - 10,604 to 10,658
     - :doc:`005_routing_closure`
   * - 6
     - 2e9c86d (clean checkout)
     - routed, GDS, whole sign-off, own checks
     - +25.6 (sign-off)
     - 0
     - +4.5 at FF
     - 0
     - 2 router markers, 2 DRC
     - 10,690
     - :doc:`006_clean_checkout_pass`
   * - 7
     - b487d99, 9719f4b (clean checkout)
     - routed, GDS, SIGNOFF PASS, own checks
     - +36.8 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 10,648
     - :doc:`007_signoff_pass`
   * - 8
     - ecb6547 (clean checkout)
     - routed, GDS, SIGNOFF PASS with the record compared, own checks
     - +36.8 (sign-off)
     - 0
     - +8.3 at FF
     - 0
     - 0
     - 10,648
     - :doc:`008_reproduced`
   * - 9
     - 2284dc5 (clean checkout)
     - routed, GDS, whole sign-off (one port buffer missing), own checks
     - +29.6 (sign-off)
     - 0
     - +3.7 at FF
     - 0
     - 0
     - 10,652
     - :doc:`009_release_candidate`
   * - 10
     - cb60cd2 (clean checkout)
     - routed, GDS, sign-off stopped after timing (one scan input without its buffer)
     - +34.8 (sign-off)
     - 0
     - +3.1 at FF
     - 0
     - 0
     - 10,612 (flow)
     - :doc:`010_scan_input_buffer`
   * - 11
     - 1cde82b (clean checkout, release 1.0)
     - routed, GDS, SIGNOFF PASS, own checks, views and their check
     - +28.2 (sign-off)
     - 0
     - +3.2 at FF
     - 0
     - 0
     - 10,653
     - :doc:`011_release`
   * - 12
     - 71eec7c
     - routed, GDS, whole sign-off cut off after the drop check (drop failed), floorplan check
     - +18.6 (sign-off)
     - 0
     - +14.0 at FF
     - 0
     - 0
     - not recorded
     - :doc:`012_spares_hold_targets`
   * - 13
     - 71eec7c with a setup guard (not committed)
     - detailed routing, stopped
     - +7.8 (clock stage)
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - :doc:`013_setup_guard`
   * - 14
     - c44df7f
     - routed, GDS, sign-off timing
     - +20.3 (sign-off)
     - 0
     - +13.4 at FF
     - 0
     - 0
     - 10,836 (flow)
     - :doc:`014_clock_stage_hold`
   * - 15
     - c44df7f (clean checkout)
     - routed, GDS, whole sign-off (drop failed), own checks, views and their check
     - +20.3 (sign-off)
     - 0
     - +13.4 at FF
     - 0
     - 0
     - 10,888
     - :doc:`015_release_candidate`
   * - 16
     - 09dff14
     - routed, GDS, sign-off slack and drop
     - +17.0 (sign-off)
     - 0
     - +12.6 at FF
     - 0
     - 0
     - 10,774 (flow)
     - :doc:`016_clock_cells_fed`
   * - 17
     - 09dff14 (clean checkout, release 1.1)
     - routed, GDS, SIGNOFF PASS, own checks, views and their check
     - +17.0 (sign-off)
     - 0
     - +12.6 at FF
     - 0
     - 0
     - 10,826
     - :doc:`017_release`
   * - 18
     - 09dff14 with release 1.0's pins (not committed)
     - clock tree stage, stopped on the port register bound
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - :doc:`018_release_10_pins`
   * - 19
     - run 17's final database, with two trial changes (not committed)
     - changed nets rerouted, sign-off frozen and routing checks, floorplan check, netlist bench
     - not timed
     - n/a
     - not timed
     - n/a
     - 0
     - n/a
     - :doc:`019_metal_change_trial`
   * - 20
     - 0ca1cbb (clean checkouts, release 1.1 rebuilt)
     - routed, GDS, SIGNOFF PASS equal to run 17's record, base digest
     - +17.0 (sign-off)
     - 0
     - +12.6 at FF
     - 0
     - 0
     - 10,826
     - :doc:`020_base_rebuilt`
   * - 21
     - working tree on run 20's base (three forms)
     - change stage: spares wired, changed nets rerouted, timed
     - -49.3, -32.8, then +10.6 at the changed inputs (flow)
     - n/a
     - +44.6 at FF (flow)
     - 0
     - 0
     - 10,826
     - :doc:`021_change_forms`
   * - 22
     - 7e9420f (working build)
     - change signed off but for the record, own checks of release 1.2
     - +17.2 (sign-off)
     - 0
     - +12.8 at FF
     - 0
     - 0
     - 10,826
     - :doc:`022_change_signoff_trial`
   * - 23
     - aaeffb9 (clean checkout, release 1.2)
     - release 1.1 rebuilt and signed off, change stage, change SIGNOFF PASS and release bars, own checks, views
     - +17.2 (sign-off)
     - 0
     - +12.8 at FF
     - 0
     - 0
     - 10,826
     - :doc:`023_release`
   * - 24
     - d26f48f (first layout of 1.3); run 23's layout read
     - routed, final; sign-off's parasitics and slack
     - +38.5 (sign-off)
     - 0
     - +13.7 at FF
     - 0
     - 0
     - 10,950 (flow)
     - :doc:`024_hold_cells_first_layout`
   * - 25
     - working tree after c835492
     - routed, final; sign-off's parasitics and slack
     - +33.2 (sign-off)
     - 0
     - +14.9 at FF
     - 0
     - 0
     - 10,937 (flow)
     - :doc:`025_clock_stage_order`
   * - 26
     - working tree, copy
     - routed, final; sign-off's parasitics and slack
     - +32.1 (sign-off)
     - 0
     - +15.6 at FF
     - 0
     - 0
     - 10,886 (flow)
     - :doc:`026_trees_evened`
   * - 27
     - working tree after c5f2490
     - routed, trimmed, final; whole sign-off and own checks
     - +32.1 (sign-off)
     - 0
     - +15.6 at FF
     - 0
     - 0
     - 10,937
     - :doc:`027_hold_trim`
   * - 28
     - working tree, copy
     - routed, trimmed, final; sign-off's parasitics and slack
     - +25.8 (sign-off)
     - 0
     - +15.4 at FF
     - 0
     - 0
     - 10,827 (flow)
     - :doc:`028_route_hold_target`
   * - 29
     - working tree, copy
     - routed, trimmed, final; sign-off's parasitics and slack
     - +30.6 (sign-off)
     - 0
     - +15.2 at FF
     - 0
     - 0
     - 10,872 (flow)
     - :doc:`029_clock_stage_target`
   * - 30
     - 8b6dae2 (clean checkout, release 1.3)
     - whole flow, SIGNOFF PASS with the goals, release bars, own checks, views
     - +32.1 (sign-off)
     - 0
     - +15.6 at FF
     - 0
     - 0
     - 10,937
     - :doc:`030_release`
   * - 31
     - working tree after 03043d6 (RTL counted); run 30's layout read
     - no layout; run 30's power by group, macro port accesses in the workload, power estimate of the gated RTL
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - :doc:`031_power_plan`
   * - 32
     - working tree after 371aefa, copy
     - routed, trimmed, final; sign-off's parasitics, slack, clocks, power and drop
     - +37.8 (sign-off)
     - 0
     - +13.9 at FF
     - 0
     - 0
     - 10,815 (flow)
     - :doc:`032_gated_macro_clocks`
   * - 33
     - working tree, copy
     - routed, trimmed, final
     - +20.0 (flow)
     - 0
     - +16.8 at FF (flow)
     - 0
     - 0
     - 10,836 (flow)
     - :doc:`033_stage_delay`
   * - 34
     - working tree, copy
     - routed, trimmed, final; sign-off's parasitics and slack
     - +21.7 (sign-off)
     - 0
     - +13.6 at FF
     - 0
     - 0
     - 10,835 (flow)
     - :doc:`034_delay_padding`
   * - 35
     - working tree, copy
     - routed, trimmed, final; sign-off's parasitics, slack, clocks, power and drop
     - +27.1 (sign-off)
     - 0
     - +13.6 at FF
     - 0
     - 0
     - 10,836 (flow)
     - :doc:`035_routed_setup_margin`
   * - 36
     - 1e9eccd (clean checkout, release 1.4)
     - whole flow, SIGNOFF PASS with the goals, release bars, own checks, views
     - +45.3 (sign-off)
     - 0
     - +13.6 at FF
     - 0
     - 0
     - 10,888
     - :doc:`036_release`
   * - 37
     - 1e9eccd
     - run 36's layout at 833 ps, sign-off parasitics and slack only
     - -9.7 (sign-off)
     - -93.2
     - +13.6 at FF
     - 0
     - not run
     - 10,888
     - :doc:`037_grade_measurement`
   * - 38
     - 2b1109b and the clock stage's gate move
     - whole flow at 833 ps, sign-off parasitics and slack only
     - +13.3 (sign-off)
     - 0
     - +6.8 at FF
     - 0
     - 0
     - 10,797 (flow)
     - :doc:`038_first_layout_833`
   * - 39
     - run 38 with input ports at 17.2 ps in the trim
     - whole flow, sign-off parasitics and slack only
     - +13.6 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 10,816 (flow)
     - :doc:`039_input_hold_target`
   * - 40
     - 10a9358 (clean checkout, release 1.5)
     - whole flow at 833 ps, SIGNOFF PASS with the goals, release bars, own checks, views
     - +13.6 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - 0
     - 10,868
     - :doc:`040_release`
   * - 41
     - 10a9358, the period at 888 ps
     - run 40's layout at 888 ps, sign-off parasitics and slack only
     - +68.6 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - not run
     - 10,868
     - :doc:`040_release`
   * - 42
     - 10a9358 (clean checkout), reports from 623b52f
     - release 1.5 rebuilt, sign-off parasitics, slack and clocks; hold-need and clock-structure reports
     - +13.6 (sign-off)
     - 0
     - +10.4 at FF
     - 0
     - not run
     - 10,868
     - :doc:`042_clock_hold_measurement`
   * - 43
     - 10a9358 with the clock and hold stages of 623b52f to 12e870c
     - clock stage and repair on global routes in 13 trials; three routed, one timed by sign-off
     - +16.4 (trial 4a, sign-off)
     - 0
     - +7.96 at FF (trial 4a)
     - 0
     - not run
     - not read
     - :doc:`043_clock_hold_trials`
   * - 44
     - f4112e8 (clean checkout; six earlier starts from 8c0360c on stopped in the clock stage)
     - whole flow, make signoff on release 1.6's netlist: SIGNOFF FAIL (slack, clocks, goals); not a release
     - -7.4 (sign-off)
     - -7.4
     - +13.2 at FF
     - 0
     - 0
     - 10,827
     - :doc:`044_release_attempt`
   * - 45
     - f4112e8 with release 1.5's clock and hold stages
     - stopped in the clock stage at its port-register bound (36.2 ps at FF)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - :doc:`045_release_1_5_stages`
   * - 46
     - fb3d9d7 (clean checkout), and the routed edits of 086da48 by hand
     - whole flow to the final layout, sign-off's slack and clocks checks; edits tried on the routed database
     - -7.4 (sign-off)
     - -7.4
     - +16.8 at FF (flow)
     - 0
     - 0
     - 10,775 (flow)
     - :doc:`046_routed_reading`
   * - 47
     - c696580 (clean checkout)
     - whole flow with the routed ECO stage, make signoff: SIGNOFF PASS (29 checks); not a release
     - +17.6 (sign-off)
     - 0
     - +13.9 at FF
     - 0
     - 0
     - 10,835
     - :doc:`047_routed_eco`
   * - 48
     - 9a05afa (clean checkout)
     - whole flow, make signoff compared with the record of run 47: SIGNOFF PASS (30 checks, record 19 of 19); not a release
     - +17.6 (sign-off)
     - 0
     - +13.9 at FF
     - 0
     - 0
     - 10,835
     - :doc:`047_routed_eco`
