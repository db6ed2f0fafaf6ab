Runs
====

Every run of the flow that decided something, newest last. The RTL is frozen at commit fc45869, the RTL of runs 04 to 07, and later RTL changes name their reason from a report, a design-review finding or a failing test. Slack is at SS with placement parasitics unless a later stage is named. Area is standard cells without taps, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 01
     - 16 entries, 55,468 cells
     - detailed placement
     - -45.2
     - -521.6
     - not run
     - not run
     - not run
     - 9,939
     - 01-trial-16.rst
   * - 02
     - 8 entries, 47,593 cells
     - detailed placement
     - -2.2
     - -5.5
     - not run
     - not run
     - not run
     - 8,255
     - 02-place-8.rst
   * - 03
     - 8 entries, retimed, 48,187 cells
     - detailed placement
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 8,336
     - 03-place-8-retimed.rst
   * - 04
     - 8 entries, predictor cleared by the sweep, 48,791 cells
     - global route (detailed route not completed)
     - -90.3 (global route)
     - -6,487
     - -33.0 at FF
     - 0
     - not run
     - 10,385
     - 04-first-pass.rst
   * - 05
     - as run 04
     - clock tree (global route stopped in hold repair)
     - +0.5 (tree)
     - 0
     - -15.7 at FF (tree)
     - 0 (trial setting)
     - not run
     - 10,269
     - 05-tree-fix.rst
   * - 06
     - as run 04, chains stitched again after the tree
     - global route (detailed route stopped at 70% of its first pass)
     - -11.8 (global route)
     - -36.6
     - +10.0 at FF (global route)
     - 0
     - 14,428 markers at 70% of the first pass
     - 9,612
     - 06-restitch.rst
   * - 07
     - as run 04, placed at 45% density
     - first pass of detailed route, fill, GDS, views and a full sign-off run (no ECO)
     - -19.5 (routed, sign-off)
     - -128
     - +1.8 at FF (routed, sign-off)
     - 0
     - 25,646 router markers; sign-off DRC 17 of 20 rule items fail
     - 9,694
     - 07-full-pass.rst
   * - 08
     - as run 04, run 07's placement, a buffer at each port
     - first pass of detailed route, ECO stage (threshold swaps), fill, GDS, views and a full sign-off run
     - +5.4 (routed, sign-off); -2.3 before the ECO stage
     - 0
     - +5.2 at FF (routed, sign-off)
     - 0
     - 26,012 router markers; sign-off DRC 18 of 21 rule items fail, LVS 1,715 shorts
     - 9,700
     - 08-eco.rst
   * - 09
     - as run 08, on the 287.4 x 229.92 um outline, from an empty build/
     - detailed route stopped in its third iteration
     - +20.7 (global route)
     - 0
     - +17.4 at SS, +10.0 at FF (global route)
     - 0
     - router markers 25,622, 4,148 and 3,024 (third iteration at 50%)
     - 9,669
     - 09-outline.rst
   * - 10
     - as run 09, flops on the trunk buffered, macro lead 20 ps, from an empty build/
     - detailed route (converged), ECO stage, fill, GDS and views; sign-off's routing, LVS, slack and electrical checks alone
     - -5.8 (sign-off, after the ECO stage); +6.8 in the flow's extraction
     - -14.4
     - -0.9 at FF (sign-off); -4.7 at SS in the flow's extraction
     - 0
     - 0 router markers after 8 iterations; sign-off's routing and LVS pass, DRC not read
     - 9,696
     - 10-closure.rst
   * - 11
     - run 10's layout; ECO stage with new cells (6 added, 12 resized) stopped in detailed route
     - full sign-off of run 10's layout (SIGNOFF OPEN, 26 checks pass)
     - -5.8 (sign-off); -5.9 in the patch stage's extraction with the reference pin taken after the parasitics
     - -14.4
     - -0.9 at FF (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass on run 10's layout
     - 9,696
     - 11-patch.rst
   * - 12
     - run 10's route; threshold-swap ECO stage with sign-off's timing view (27 SLVT, 6 RVT swaps); ECO stage with new cells stopped at DRT-1231
     - full sign-off of the layout (SIGNOFF OPEN, 26 checks pass, clocks open)
     - +5.4 (sign-off)
     - 0
     - +4.2 at FF, +7.0 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass
     - 9,696
     - 12-eco-timing.rst
   * - 13
     - run 12's layout; ECO stage with new cells (``s3_half/CLK`` buffered, 3 cells resized), 16 nets routed with every other net held
     - full sign-off of the patched layout (SIGNOFF FAIL: routing and drc on 22 corner-spacing markers; own skew check 85.4 ps; clocks passes)
     - +7.9 (sign-off)
     - 0
     - +4.2 at FF, +7.0 at SS (sign-off)
     - 22 corner-spacing markers (sign-off's routing check)
     - sign-off's drc and routing fail, LVS passes
     - 9,696
     - 13-patch-route.rst
   * - 14
     - frozen RTL; trunk flops buffered in the tree stage, M2 and M3 kept spare in global route; from an empty build/ in a clean clone
     - full sign-off (SIGNOFF PASS, 27 checks pass, every own check passes); route converged in 1:29 hours
     - +24.6 (sign-off)
     - 0
     - +3.3 at FF, +9.3 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass; 0 router markers after 8 iterations
     - 9,666
     - 14-rebuild.rst
   * - 15
     - frozen RTL rebuilt from an empty build/ (release 1.0), then way disable as a netlist patch of its 6_2_eco.odb (release 1.1: 140 cells added, 0 moved)
     - 1.0: full sign-off (SIGNOFF PASS, 29 checks); 1.1: held-net route of the changed nets, not converged, no sign-off
     - 1.0: +27.3 (sign-off); 1.1: +13.6 (flow's extraction)
     - 0
     - 1.0: +3.0 at FF, +7.4 at SS (sign-off); 1.1: -16.1 at FF, -8.2 at SS (flow's extraction)
     - 0
     - 1.0: sign-off's drc, routing and LVS pass; 1.1: 20 markers on rerouted nets (router's checker)
     - 9,666
     - 15-way-disable.rst
   * - 16
     - release 1.1's ECO again on run 15's release 1.0: held wires as obstructions, wires under new cells released, each clk flop on its nearest leaf net, port buffers for unread ports (137 cells added, 0 moved)
     - 1.1: full sign-off (SIGNOFF PASS, 29 checks, every own check passes); 1.0 signed off again in the same run (SIGNOFF PASS, 28 checks)
     - 1.1: +13.0 (sign-off)
     - 0
     - 1.1: +3.0 at FF, +8.5 at SS (sign-off)
     - 0
     - 1.1: sign-off's drc, routing and LVS pass; route of 303 nets (223 changed, 80 held nets released) converged in 2 rounds, 0 markers
     - 9,684
     - 16-eco-route.rst
   * - 17
     - one ``make signoff SIGNOFF_ARGS=--record`` from an empty build/ at commit 26f1ebc: release 1.0 from the RTL, release 1.1's ECO on it (137 cells added, 0 moved), views and both sign-offs, 4:22 hours
     - 1.0: SIGNOFF PASS, 28 checks; 1.1: SIGNOFF PASS, 29 checks; every own check passes
     - 1.0: +25.3; 1.1: +12.7 (sign-off)
     - 0
     - 1.0: +2.5 at FF, +7.8 at SS; 1.1: +2.8 at FF, +6.8 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass for both; 1.0: 0 router markers after 7 iterations; 1.1: route of 308 nets (223 changed, 85 held nets released) in 4 rounds, 0 router markers, 5 markers of the route step's own check
     - 1.0: 9,666; 1.1: 9,684
     - 17-from-empty.rst
   * - 18
     - release 1.2's lock order: eco/lock_order.patch on the bench, sign-off's twelve runs chosen, and eco/lock_order.tcl tried on release 1.0's global-route database (28 new flops with way disable)
     - bench: the four lock-order runs fail on release 1.1's RTL and pass on release 1.2's; signoff equiv on the trial database 11,476 of 11,476 registers; release 1.2's ECO on the routed database (195 cells added, 0 moved) stopped in its third route round; nothing signed off
     - 1.2: +10.5 after the ECO's repair (estimate)
     - not timed
     - 1.2: +2.0 at FF after the ECO's repair (estimate)
     - 0
     - 1.0: 0 router markers after 7 iterations; 1.2: 19 after route round 1, 12 after round 2
     - not measured
     - 18-lock-order.rst
   * - 19
     - release 1.0 rebuilt from an empty build/ (flow of 8d4142d), release 1.2's ECO on it (195 cells added, 0 moved); route step's one-pin net (91a79ea) and a slew step (2657695) added
     - 1.0: SIGNOFF PASS, 28 checks; 1.2: first sign-off FAIL (frozen, electrical: one scan-in pin at 335.1 ps), then SIGNOFF PASS after the slew step; every own check passes
     - 1.0: +24.9; 1.2: +12.4 (sign-off)
     - 0
     - 1.0: +1.8 at FF, +9.4 at SS; 1.2: +1.4 at FF, +10.3 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass for both; 1.0: 0 router markers after 7 iterations; 1.2: route of 435 nets in 4 rounds, 0 router markers, 16 markers of the route step's own check
     - 1.0: 9,666; 1.2: 9,691
     - 19-lock-order-layout.rst
   * - 20
     - release 1.0 and release 1.2's ECO on it (194 cells added, 0 moved) from an empty build/ in one ``make signoff``, every OpenROAD run in a fixed environment (d15193f); a second clone to global route for the repeat check
     - 1.0: SIGNOFF PASS, 28 checks; 1.2: SIGNOFF PASS, 29 checks; every own check passes; the second clone's databases to global route are the same byte for byte
     - 1.0: +20.3; 1.2: +12.1 (sign-off)
     - 0
     - 1.0: +2.3 at FF, +7.4 at SS; 1.2: +1.5 at FF, +9.2 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass for both; 1.0: 0 router markers after 8 iterations; 1.2: route of 431 nets in 4 rounds, 0 router markers, 12 markers of the route step's own check
     - 1.0: 9,666; 1.2: 9,691
     - 20-fixed-environment.rst
   * - 21
     - release 1.0 and release 1.2's ECO on it from an empty build/ in one ``make signoff``, in a clean clone at a path of 39 characters, every OpenROAD run at a fixed path (f0b60be); release 1.2's skew step swaps all 177 leaf buffers of the fill-line clocks; a second clone to global route at 10 characters
     - 1.0: SIGNOFF PASS, 28 checks; 1.2: SIGNOFF PASS, 29 checks; every own check passes; release 1.0's databases, and release 1.2's to its route, are run 20's byte for byte
     - 1.0: +20.3; 1.2: +12.1 (sign-off)
     - 0
     - 1.0: +2.3 at FF, +7.4 at SS; 1.2: +1.5 at FF, +9.9 at SS (sign-off)
     - 0
     - sign-off's drc, routing and LVS pass for both; 1.0: 0 router markers after 8 iterations; 1.2: route of 431 nets in 4 rounds, 0 router markers, 12 markers of the route step's own check
     - 1.0: 9,666; 1.2: 9,691
     - 21-fixed-path.rst

Release 1.0
-----------

Release 1.0 is the layout of run 14, built and signed off by ``make signoff SIGNOFF_ARGS=--record`` at commit c8e79d0 in a clean clone with an empty build/, which ended in SIGNOFF PASS with every own check passing. Its figures are in 14-rebuild.rst.

Release 1.1
-----------

Release 1.1 is the layout of run 17, built with release 1.0 and signed off with it by ``make signoff SIGNOFF_ARGS=--record`` at commit 26f1ebc in a clean clone with an empty build/, which ended in SIGNOFF PASS for both with every own check passing. 17-from-empty.rst gives that run's figures of both releases; signoff.csv holds release 1.1's, and run 20's of releases 1.0 and 1.2.

Release 1.2
-----------

Release 1.2 is the layout of run 21: release 1.0 and release 1.2's ECO on it, built from an empty build/ in a clean clone, with every OpenROAD run in a fixed environment and at a fixed path, and signed off by one ``make signoff SIGNOFF_ARGS=--record`` at commit f0b60be, which ended in SIGNOFF PASS for both releases with every own check passing. 21-fixed-path.rst gives its figures; signoff.csv holds them, with release 1.1's from run 17. Runs 19 and 20 (19-lock-order-layout.rst, 20-fixed-environment.rst) had laid out and signed off the same release with a skew step that swapped only the drivers of sinks later than a target, and none in those builds.
