Run 14: the trunk flops buffered in the tree stage, a lighter global route, and a rebuild from an empty build/
==============================================================================================================

Run 14 moves the fix of the open clocks item from the patch stage into the clock-tree stage, and takes the global-route trial of run 10 into the flow to shorten the detailed route. Both change stages before the route, so the layout is built again from an empty build/. The whole run is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c8e79d0, with build/ linked to an empty folder.

Flops on the trunk
------------------

Run 10's tree stage gave a BUFx2 to each flop whose clock pin slewed more than 80 ps at SS by placement estimates. ``s3_half`` hung on the upper tree net ``clknet_5_13__leaf_clk_regs`` below that figure and slewed 80.2 ps at TT once routed (limit 60 ps), which only a new buffer after the route could mend. The stage now counts a flop as on the trunk when its clock net also drives one of the tree builder's buffers (``clkbuf_*``), whatever its estimate, or when its clock pin slews more than 60 ps. The balance buffers in front of the clock gates and the builder's dummy loads also hang on leaf nets, so only the builder's own buffers count, and the flops are all found before the first buffer goes in. The rule was worked out in trial runs of the tree stage on a placement that is byte for byte the clean clone's 4_place.odb. A first version that looked for any buffer, and counted its own new buffers, picked 5,250 flops.

Each such flop gets a BUFx2 beside it. A flop behind a long wire took its clock about 40 ps after the leaves when the buffer hung on the same wire (``bist_mismatch[9]`` at 507.5 ps, skew estimate 91.9 ps at SS), so each buffer now takes its clock from the ungated tree net within 100 um whose arrival lies closest to the flops' median less 40 ps. A move to the nearest ungated leaf net within 40 um was tried as well; the only leaf nets near these flops were the nets in front of the clock gates, about 100 ps early (``s3_half`` at 347.0 ps, skew estimate 146.2 ps), so a leaf net now has to arrive within 20 ps of the median, and none of the four flops moved. From build/l1d/reports/5_cts_trunk.txt::

   flop                              clock_net                    slew_ps reason                     fix
   bist_mismatch\[11\]$_SDFF_PN0_    net10718                       101.5 slew over 60 ps            behind clkbuf_trunk_1 from net10718
   bist_mismatch\[9\]$_SDFF_PN0_     net10719                        65.3 slew over 60 ps            behind clkbuf_trunk_2 from net10718
   s3_byte_enable\[3\]$_SDFF_PN1_    clknet_5_13__leaf_clk_regs     121.0 net drives a clock buffer  behind clkbuf_trunk_3 from net10720
   s3_half$_DFF_P_                   clknet_5_13__leaf_clk_regs      83.0 net drives a clock buffer  behind clkbuf_trunk_4 from net10720

``scripts/check_skew.tcl`` on the final rule's tree database (placement estimate, clock wires as M5), whose reports match the clean clone's line for line, reads 75.1 ps at SS and 61.9 ps at FF over flops and macros. The latest sink is ``bist_mismatch[11]`` at 493.2 ps. It lies at (247.3, 13.8) um in the south-east corner, 120 um from the nearest ungated tree net, among the gated leaves of the way muxes and line buffers.

Global route
------------

flow/grt.tcl now keeps half of M2 and 40% of M3 spare (0.25 stays on M4 to M7), the setting of run 10's trial. The repair step also reads the SDC again after the global-route parasitics, so that the port budgets take their reference register as sign-off does. It reads it without ``check_setup``, which stopped the first try of this run on the 16 endpoints that the split tie cells drive (``apb_prdata`` and ``l2_req_payload`` bits and the first stages of the reset synchronizers), which have no arrival.

.. list-table::
   :header-rows: 1

   * - figure (build/l1d/reports)
     - run 10
     - run 14
   * - M2 and M3 demand (global-route units)
     - 334,663 and 480,626
     - 255,859 and 413,667
   * - wire after repair, overflow
     - 1,023,751 um, 0
     - 1,037,663 um, 0
   * - setup at SS, hold at SS and FF after repair (estimates)
     - +11.5, +10.0 and +10.0 ps
     - +4.6, +25.2 and +9.9 ps
   * - global route and repair
     - 77 s and 660 s
     - 130 s and 284 s

Detailed route
--------------

The route ran on the pinned 12 threads with nothing else of weight beside it, and converged to no marker in eight iterations, in 1:29 hours against run 10's 3:15. From build/l1d/logs/6_route.log:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers at its end (run 10)
     - elapsed (run 10)
     - CPU time (run 10)
   * - 0
     - 21,605 (26,109)
     - 22:52 (46:04)
     - 4:20:03 (8:40:00)
   * - 1
     - 2,734 (3,941)
     - 33:46 (69:09)
     - 6:31:05 (13:09:59)
   * - 2
     - 1,456 (2,430)
     - 19:04 (41:47)
     - 3:15:01 (7:13:18)
   * - 3
     - 22 (64)
     - 10:15 (21:35)
     - 1:37:19 (3:39:30)
   * - 4 to 7
     - 4, 1, 1, 0 (13, 2, 2, 0)
     - 3:04 (16:03)
     - 0:05:37 (1:36:09)
   * - all
     - 0
     - 1:29:07 (3:14:47)
     - 15:49:10 (34:19:02)

Memory peaked at 39.5 GB in the second iteration, as in run 10 (39.2 GB). The 22 markers after the third iteration were 10 on M2, 8 on M3, 3 on M4 and one V4 cut spacing, where run 10 had 64. The routed layout has 903,564 um of wire (897,645 in run 10) and 718,643 vias (751,898), of which 408,150 from M2 to M3.

Sign-off
--------

The threshold-swap ECO stage then read the flow's extraction of the routed layout (setup -6.3 ps at SS, hold -0.7 ps at SS and -1.9 ps at FF in sign-off's timing view) and closed both with 25 swaps: 14 cells to SLVT for setup, and six hold buffers, one wire buffer and four flops to RVT for hold. From build/l1d/reports/6_2_eco_slack.txt::

    before: SS -6.3 -0.7 FF 202.6 -1.9 (corner, worst setup, worst hold in ps)
    after: SS 23.4 8.4 FF 202.6 2.1
    cells swapped: 25

Fill, GDS, views, the own checks, ``signoff run`` with six jobs and ``make handoff`` followed. The whole make took 2:37 hours (21:07 to 23:44) with a peak of 40.5 GB: 10 minutes to placement, 4 for the tree, 9 for global route, 1:31 hours for the detailed route, 3 for the ECO stage, 7 for fill, GDS and views, 30 for the sign-off and 3 for the hand-off views. It ended with **SIGNOFF PASS**. From build/signoff/l1d.log and build/signoff/own/summary.txt::

    PASS  lvs          7 of 7 items passed, 384 s
    PASS  slack        42 of 42 items passed, 571 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  clocks       16 of 16 items passed, 1114 s
    PASS  routing      5 of 5 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 1802 s
    SIGNOFF PASS l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS skew (163 s)

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report.json, own checks)
     - run 12
     - run 14
   * - setup at SS, func and shift
     - +5.4 ps
     - +24.6 ps
   * - hold at FF and at SS
     - +4.2 and +7.0 ps
     - +3.3 and +9.3 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 80.2 ps at ``s3_half/CLK``, open
     - 37.0 ps, passes
   * - skew at SS (sign-off's clock_skew; own check at SS and FF)
     - 72.5 ps; 73.1 and 66.3 ps
     - 71.3 ps; 76.4 and 63.3 ps
   * - router markers, DRC markers outside the stock rules
     - 0 and 0
     - 0 and 0 (134 of the 667 windows)
   * - wire, vias
     - 897,646 um, 751,898
     - 903,565 um, 718,647
   * - standard-cell area without taps, placed cells
     - 9,695.7 um2
     - 9,665.9 um2, 57,330
   * - SLVT share (own check)
     - 0.82% after global route
     - 0.88% of 57,330 cells
   * - power at the virus workload (estimate)
     - 98.1 mW
     - 98.1 mW
   * - static drop, VDD and VSS (estimates)
     - 1.39% and 1.42%
     - 1.39% and 1.42%

The own skew check reads the SPEF of the views (build/l1d/views/l1d_SS.spef). Its latest sink at SS is ``u_line_buffers.fill_half[849]`` at 479.7 ps and its earliest ``u_pipe.g_window[1].wdata[17]`` at 403.3 ps. At FF the latest is the buffered trunk flop ``s3_byte_enable[3]`` at 311.0 ps, 63.3 ps after the earliest. The lock check was not applicable in the clone, because no locked copy of the limits stands beside it; the locked limits file is the same as the repository's copy. gatesim's item final/test=bist runs the March C- BIST of all 12 macros on the final netlist and passes.

After the run, ``signoff run signoff/l1d.toml --release -j 6`` in the same clone, on the same build/ and with its own output folder, ended in SIGNOFF PASS as well, with 28 checks passing. Its record check compared the 21 recorded figures with the runs/signoff.csv that the first run wrote, and all matched::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routed picture (build/l1d/reports/6_route.png, scaled down):

.. image:: 14-rebuild/layout-routed.png

The IR maps of both rails, their hot-spot lists and the activity view in 14-rebuild/ are copies of what ``make handoff`` drew in build/l1d/views/. The worst drops are over the eastern data macros, as in run 12: 9.75 mV at ``u_data_w3_h1`` on VDD and 9.91 mV at ``u_data_w1_h1`` on VSS. Every timing, power and IR figure rests on the macros' typical-only timing view and stated power, so it is an estimate.

What this leaves
----------------

- The hold margin at FF is 3.3 ps after the ECO stage's swaps. Flat timing at a top may read a block's hold some picoseconds worse than the block alone, which integration must allow for.
- The skew margin is 3.6 ps at SS in the own check (76.4 ps against 80). ``bist_mismatch[11]`` lies 120 um from the nearest ungated tree net, and the tree stage's estimate put it last at 493.2 ps, though on the routed layout it is not the latest sink.
- The route's speed-up is judged on this one route. The trial setting costs setup at global route (+4.6 ps against +11.5 ps in run 10), which the ECO stage made up with 14 SLVT swaps.
- The tree stage's move of a trunk flop to a leaf net found no leaf net near enough in time on this placement, so that branch did not run.
- The patch stage (``make patch``) was not run on this layout. It is no longer needed for clocks.
