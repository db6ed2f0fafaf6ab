Run 19: release 1.2 laid out on a rebuilt release 1.0, and both signed off
==========================================================================

Run 19 built release 1.0 from an empty build/ in the checkout with the flow and RTL of commit 8d4142d, ran release 1.2's ECO (eco/way_disable.tcl with eco/lock_order.tcl) on its threshold-swap database (6_2_eco.odb), and signed off both with ``make signoff SIGNOFF_ARGS=--record``. It is run 18's ECO taken to the end. The route step's last round stopped on a net with one pin; commit 91a79ea lets the route step and its check pass such a net, that round was run again by hand with the same inputs, and ``make signoff`` then took the rest.

- release 1.0: SIGNOFF PASS, 28 checks pass (lock included); not applicable: frozen, antenna, rebuilt, levels, faults, record.
- release 1.2, first sign-off at commit 91a79ea: SIGNOFF FAIL on frozen and electrical (section Sign-off).
- release 1.2, after the slew step, at commit 2657695: SIGNOFF PASS, 29 checks pass (equiv, rtl, frozen and lock included); not applicable: antenna, rebuilt, levels, faults, record.
- The 14 own checks of scripts/signoff.sh pass in both sign-off runs (``own checks: 0 failed, 0 open; signoff exit 0`` in the second).
- runs/signoff.csv holds the second run's figures of both releases (``--record``); release 1.1's rows are run 17's.

Stages
------

From the checkpoints' times in build/ (all on 2026-12-25; ``make eco-layout`` from 10:13, release 1.0's finish and views by a second make beside the ECO's route, CI beside both):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan, grid
     - 10:13 to 10:15
   * - global and detailed placement
     - 10:24, 10:25
   * - clock trees, global route
     - 10:31, 10:41
   * - detailed route (7 iterations: 21,488, 2,825, 1,421, 30, 1, 1 and 0 markers; the first three took 24, 38 and about 20 minutes)
     - 12:28 (1:47 hours)
   * - release 1.0's ECO stage (24 threshold swaps), fill and GDS, views
     - 12:32, 12:39, 12:45
   * - release 1.2: patched copy and its synthesis, extraction, netlist patch on 6_2_eco.odb
     - 12:34 to 12:38
   * - release 1.2: route rounds 1 to 3, round 4 (stopped on net7872)
     - 12:54, 13:06, 13:16, 13:31
   * - release 1.2: round 4 again with commit 91a79ea, by hand; its check step
     - 13:40, 14:06
   * - release 1.2: skew step, reports, fill and GDS, views; the own checks and both sign-offs
     - 14:07 to 14:13 (first sign-off 14:13 to 14:53); with the slew step 14:54 to 15:02; second sign-off 15:05 to 15:40

Release 1.0
-----------

The route and the ECO stage repeat run 18's: the same marker counts after each detailed-route iteration, and the ECO stage found the routed layout at ``SS -2.7 -0.5 FF 201.7 -0.6`` (worst setup and hold in ps) and left it at ``SS 24.0 8.6 FF 201.7 2.0`` after 24 threshold swaps (build/l1d/reports/6_2_eco_slack.txt). Sign-off's figures are in the table below.

Release 1.2's ECO
-----------------

From build/l1d-1.2/reports/eco.txt, the same as in run 18::

    before: SS 24.0 8.6 FF 201.7 2.0 (corner, worst setup, worst hold in ps)
    valid bits masked: hit and victim loads moved, of all loads, by way: 4/6 4/6 4/6 6/8
    replacement bits: victim loads moved, of all loads, by bit: 56/73 2/19 1/18
    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 759 758 758 758 759 758 758 758 758 758 758 758 758 758 100
    after the patch: SS -9.1 -59.0 FF 201.7 -33.9
    after repair: SS 10.5 8.6 FF 197.2 2.0
    cells added 195, resized 3, removed 0, moved 0
    nets to route: 298

The route, from build/l1d-1.2/reports/6_3_patch.txt (each round an OpenROAD run of its own on 12 threads):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router's markers at its end
     - check step (``drt::check_drc`` around the rerouted nets)
   * - 1
     - 303 changed, 109 held nets under or beside new or resized cells
     - 19, in 15.8 minutes; they name 13 more held nets
     - not run
   * - 2
     - the same and those 13: 430 nets
     - 12, in 10.2 minutes; they name 3 more
     - not run
   * - 3
     - 433 nets
     - 5, in 9.0 minutes; they name 2 more
     - not run
   * - 4
     - 435 nets
     - 0, in 8.3 minutes; the step then failed: ``ERROR: patch route: 1 rerouted nets have no wires after the route, e.g. ['net7872']``
     - not run
   * - 4, again (commit 91a79ea)
     - the same 435 nets
     - 0, in 8.1 minutes; ``changed nets with one pin, which need no wires: 1 ['net7872']``
     - 16 markers on rerouted nets in four places, none on a held net

``net7872`` is the output of release 1.0's buffer ``place7872``, which drove the D pin of ``bist_start``. Release 1.2's patch gives that pin a new gate, so the buffer and its driver ``_74414_`` stay in place with no load; the patch removes only gates of its own that have no reader, and no cell of release 1.0. The route step counted the net as rerouted but unrouted. Commit 91a79ea lists a changed net with fewer than two pins apart, in the route step and in its check; a net with two or more pins and no wires still fails both. The second round 4 ran by hand with the same environment variables as make's recipe and the release list of rounds 1 to 3; a make from an empty build/ runs all four rounds itself. Rounds 1 to 3 and the first round 4 were not run again.

The 16 markers of the check step, each on one rerouted net::

    Lef58EolKeepOut (3), Lef58SpacingEndOfLine, Metal Spacing: clknet_2_0_0_u_pipe.g_park\[5\].entry_clk at (30.99, 119.66) on M4
    Lef58EolKeepOut (3): net10603 at (99.72, 125.60) on M3
    Lef58EolKeepOut (3), Lef58SpacingEndOfLine, Metal Spacing: net12484 at (55.82, 125.17) on M5
    Lef58EolKeepOut (3): net8568 at (67.87, 139.66) on M2

The router reported none of them. Sign-off's routing check counts 0 rule violations and 0 shorts on the final layout, and its drc check passes (below). As with release 1.1's five markers in run 17, which of the two is right was not settled.

The skew step then timed the routed layout at SS::

    skew step: clk sinks 11386, earliest 404.8 ps, latest 479.4 ps, skew 74.6 ps at SS, target 75.0 ps
    skew step: after 0 swaps, latest 479.4 ps, skew 74.6 ps at SS; slack before SS 12.4 9.8 FF 194.6 1.1, after SS 12.4 9.8 FF 194.6 1.1

Sign-off
--------

The first sign-off was ``make signoff SIGNOFF_ARGS=--record`` at commit 91a79ea. Release 1.0's fill, GDS and views were already built; it built release 1.2's skew step, fill, GDS and views, and ran both configurations side by side with the own checks. From build/signoff/l1d.log and l1d-1.2.log::

    l1d: SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d-1.2: FAIL  frozen       5 of 6 items passed, 254 s
            fail listed: 1 frozen.except names that match no change: clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk
    l1d-1.2: FAIL  electrical   11 of 13 items passed, 616 s
            fail slew/func/SS: 1 pins over; worst u_apb_regs.way_off_seen$_DFF_P_/SI 0.3351 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_apb_regs.way_off_seen$_DFF_P_/SI 0.3351 ns (at most 0.32)
    l1d-1.2: SIGNOFF FAIL l1d-1.2 (not signed off): 27 passed; failed: frozen, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both releases passed in that run (scan shift, four-state, scan chains, utilization, SLVT, skew, floorplan, Liberty strip, and the six of release 1.2). The two failures and their mends:

- frozen: signoff/l1d-1.2.toml excepted the leaf buffers that the skew step moved to SLVT in run 17. The skew step made no swap in this build, and sign-off fails an exception that matches no change. Commit a1d9486 drops it; a build whose skew step does swap fails the clock_tree item until it is listed again, which the exception's reason now says.
- electrical: the new flop ``u_apb_regs.way_off_seen`` joined scan chain 11 after ``half_line_half0[19]``, 151.7 um away (eco.txt), and release 1.0's hold buffer ``hold12484`` (BUFx2, LVT) drives the 172 um net to its SI pin. The ECO's repair timed the patch before the route, on estimated wires. Commit a1d9486 adds the slew step (eco/slew_step.tcl, between the skew step and the apply step in eco/eco.mk): on the extracted routed layout with the skew step's swaps, the driver of each pin over its Liberty limit at SS moves to its SLVT twin in place, which changes no wire, and the step fails if a pin stays over. Its report (build/l1d-1.2/reports/slew_step.txt)::

      slew step: 1 pins over their slew limit at SS after the skew step's 0 swaps
        u_apb_regs.way_off_seen$_DFF_P_/SI: 335.07 ps, limit 320.00; driver hold12484 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
        after: u_apb_regs.way_off_seen$_DFF_P_/SI 316.9 ps

  A BUFx3 or BUFx4 in its place gave 296.6 and 280.4 ps in one timing run on the final database, but each has a larger footprint and would move cells and wires. On a bad input, ``hold12484`` made HB1xp67 by a swaps file of its own, the step failed as meant: ``slew step: 2 pins over their slew limit after the swaps, e.g. {u_apb_regs.way_off_seen$_DFF_P_/SI} 320.00 565.78`` (commit 2657695; a first try on that input stopped on the driver that it had already moved, read as one without an SLVT twin).

The second sign-off was ``make signoff SIGNOFF_ARGS=--record`` at commit 2657695 on the same build/, after ``make eco-views`` had run the slew step, the apply and report steps, fill, GDS and views of release 1.2 again; release 1.0's stages were reused. From build/signoff/l1d.log, l1d-1.2.log and own/summary.txt::

    l1d: SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d-1.2: PASS  frozen       6 of 6 items passed, 243 s
    l1d-1.2: PASS  electrical   13 of 13 items passed, 629 s
    l1d-1.2: PASS  gatesim      24 of 24 items passed, 1159 s
    l1d-1.2: PASS  routing      5 of 5 items passed, 1670 s
    l1d-1.2: PASS  drc          3 of 3 items passed, 1942 s
    l1d-1.2: SIGNOFF PASS l1d-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 0 failed, 0 open; signoff exit 0

equiv proved 11,476 of 11,476 registers, their clocks and resets, and 441 of 441 outputs of release 1.2's layout equal to the synthesis of the patched RTL, with ``scan_en`` and ``test_mode`` at 0. gatesim ran release 1.2's twelve runs, ``way_off_regs`` among them, on the synthesized and the final netlist. The scan chain check of release 1.2 reads ``16 chains, clk lengths 758 to 759, pclk 100, 0 problems``, and its scan shift simulation ``SCAN PASS 16 chains`` (11,472 scan flops traced). ``make eco-handoff`` drew release 1.2's IR maps from this run's tables (``ir_map: VDD ... worst drop 9.75 mV (1.39%)``, ``VSS ... 9.91 mV (1.42%)``) and the picture below (``mark_cells: 195 added cells marked, 28 of them flops``).

Figures
-------

Sign-off's figures of the second run (power and drop are estimates: they rest on the macros' typical-only model and the stated macro power):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - setup at SS (func; shift)
     - +24.9 ps; +5,358.9 ps
     - +12.4 ps; +5,361.6 ps (``s2_set[2]`` to ``u_l2_link.fb_victim_line[58]``)
   * - hold at FF (both modes)
     - +1.8 ps (``l2_fill_data[206]`` to ``u_line_buffers.fill_half[462]``)
     - +1.4 ps (``s3_wdata[30]`` to the SI pin of the new flop ``u_apb_regs.apb_reset_released``)
   * - hold at SS (both modes)
     - +9.4 ps
     - +10.3 ps
   * - worst slew at SS (limit 320 ps)
     - 313.4 ps (``u_way_mux_h0.u_capture_gate.u_icg/ENA``)
     - 316.9 ps (``u_apb_regs.way_off_seen$_DFF_P_/SI``)
   * - skew: sign-off's clock_skew; own check at SS and FF
     - 71.6 ps; 76.7 and 63.3 ps
     - 69.2 ps; 74.6 and 63.8 ps
   * - clock-pin slew at TT
     - 37.3 ps
     - 37.3 ps
   * - SLVT share (own check)
     - 0.88% of 57,330 cells
     - 0.90% of 57,525 cells
   * - power at the virus workload
     - 98.06 mW
     - 98.10 mW
   * - static drop, VDD and VSS
     - 1.39% (9.75 mV), 1.415% (9.91 mV)
     - 1.39% (9.75 mV), 1.415% (9.91 mV)
   * - wire
     - 903,603 um
     - 909,619 um
   * - standard-cell area
     - 9,665.9 um2
     - 9,690.9 um2
   * - coverage of the bench check (lines, branches)
     - 99.365%, 99.036%
     - 99.385%, 99.074%

Hold at FF is the smallest margin: +1.8 ps in release 1.0, 0.7 ps under run 17's, and +1.4 ps in release 1.2 on a scan path into one of its new flops. ``make eco-paths`` was not run.

Not run: ``signoff run --release`` on either configuration, and a ``make signoff`` from an empty build/ in one go (the route's round 4 ran by hand, above). CI was run on a clean clone of commit 8d4142d during this run (8 of 8 passed), not on the later commits.

The layout of release 1.2, with the added cells marked (eco/mark_cells.py; flops blue, gates and buffers red, enlarged):

.. image:: 19-lock-order-layout/added-cells.png
