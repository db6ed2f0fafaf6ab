Run 20: both releases from an empty build/ with OpenROAD in a fixed environment
===============================================================================

Run 20 is one ``make signoff SIGNOFF_ARGS=--record`` at commit d15193f, in the project's checkout with build/ linked to an empty folder. It built release 1.0 from the RTL to the GDS and its views, ran release 1.2's ECO on release 1.0's threshold-swap database (6_2_eco.odb), built release 1.2's views, and signed off both. Nothing was run by hand between its start and its end. From commit d15193f on, every OpenROAD run of the flow goes through flow/fixed_env.sh: address randomization off, and only a fixed PATH, FLOW_HOME and the stage's own variables in its environment (README, section Repeatability).

- release 1.0: SIGNOFF PASS, 28 checks pass (lock included); not applicable: frozen, antenna, rebuilt, levels, faults, record.
- release 1.2: SIGNOFF PASS, 29 checks pass (equiv, rtl, frozen and lock included); not applicable: antenna, rebuilt, levels, faults, record. The frozen check passes with signoff/l1d-1.2.toml as it stood at commit ad60f14.
- The 14 own checks of scripts/signoff.sh pass (``own checks: 0 failed, 0 open; signoff exit 0``).
- runs/signoff.csv holds this run's figures of both releases (``--record``); release 1.1's rows are run 17's.

Stages
------

From the checkpoints' times in build/ (2026-12-26 and 27; one make from 20:39, CI from 23:06 to 00:13 beside release 1.2's ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan, grid
     - 20:41, 20:43
   * - global and detailed placement
     - 20:54, 20:56
   * - clock trees, global route
     - 21:02, 21:13
   * - detailed route (8 iterations: 21,482, 2,508, 1,560, 45, 5, 2, 2 and 0 markers)
     - 22:54 (1:40 hours by the stage's own time, 5,985 s)
   * - release 1.0's ECO stage (23 threshold swaps), fill and GDS, views
     - 22:58, 23:00, 23:06
   * - release 1.2: patched copy and its synthesis, extraction, netlist patch on 6_2_eco.odb
     - 23:06 to 23:12
   * - release 1.2: route rounds 1 to 4
     - 23:29, 23:41, 23:55, 00:09
   * - release 1.2: check of round 4, skew step, slew step, apply and report steps
     - 00:49, 00:50, 00:52, 00:55
   * - release 1.2: fill and GDS, views; the own checks and both sign-offs
     - 00:56 to 01:02; 01:02 to 01:53; ``make handoff`` and ``make eco-handoff`` to 02:03, when make ended with status 0

Repeat check
------------

Beside the first stages, a second clone of commit d15193f at /var/cache/newhaven-l1d/repeat-check-with-a-longer-path (52 characters against the checkout's 10), with its own empty build/, ran ``make grt`` from a shell with one more environment variable of 150 characters. ``cmp`` found its 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_1_gplace.odb, 4_place.odb, 5_cts.odb and 6_1_grt.odb the same byte for byte as this run's, and its global-route reports the same but for the step times (6_1_grt_times.txt). Without the fixed environment, the tree database of two such clones had differed (README, section Repeatability). The detailed route and the later stages were not built twice.

Release 1.0
-----------

The ECO stage found the routed layout at ``SS -5.7 -0.3 FF 209.1 -0.6`` (worst setup and hold in ps) and left it at ``SS 21.3 8.8 FF 209.1 2.3`` after 23 threshold swaps (build/l1d/reports/6_2_eco_slack.txt). Sign-off's figures are in the table below.

Release 1.2's ECO
-----------------

From build/l1d-1.2/reports/eco.txt::

    before: SS 21.3 8.8 FF 209.1 2.3 (corner, worst setup, worst hold in ps)
    valid bits masked: hit and victim loads moved, of all loads, by way: 4/6 4/6 4/6 6/8
    replacement bits: victim loads moved, of all loads, by bit: 56/73 2/19 1/18
    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 759 758 758 758 759 758 758 758 758 758 758 758 758 758 100
    after the patch: SS -6.8 -60.0 FF 209.1 -34.4
    after repair: SS 12.0 8.8 FF 195.2 2.3
    cells added 194, resized 3, removed 0, moved 0
    nets to route: 297

The route, from build/l1d-1.2/logs/6_4_patch_route_*.log and reports/6_3_patch.txt (each round an OpenROAD run of its own on 12 threads):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router's markers at its end
   * - 1
     - 302 changed, 111 held nets under or beside new or resized cells
     - 35, in 14.5 minutes; they name 16 more held nets
   * - 2
     - 302 changed, 127 released
     - 1, in 11.4 minutes; it names 1 more
   * - 3
     - 302 changed, 128 released
     - 1, in 12.1 minutes; it names 1 more
   * - 4
     - 302 changed, 129 released
     - 0, in 13.0 minutes

``net7872``, the output of release 1.0's buffer ``place7872``, whose load the patch moves to a new gate, is a changed net with one pin, which the route step and its check list apart. The check step of round 4 (``drt::check_drc`` in a box around each of the 426 rerouted nets with wires, 40 minutes) found 12 markers on rerouted nets in three places, none on a held net::

    Lef58EolKeepOut (3), Lef58SpacingEndOfLine, Metal Spacing: clknet_2_0_0_u_pipe.g_park\[5\].entry_clk at (30.99, 119.66) on M4
    Lef58EolKeepOut (3), Lef58SpacingEndOfLine: net10378 at (66.77, 151.63) on M4
    Lef58EolKeepOut (3): net8568 at (67.87, 139.66) on M2

The router reported none of them after round 4. Sign-off's routing check counts 0 rule violations and 0 shorts on the final layout, and its drc check passes (below). As with the markers of runs 17 and 19, which of the two is right was not settled.

The skew step then timed the routed layout at SS::

    skew step: clk sinks 11386, earliest 404.9 ps, latest 479.9 ps, skew 75.0 ps at SS, target 75.0 ps
    skew step: after 0 swaps, latest 479.9 ps, skew 75.0 ps at SS; slack before SS 12.1 9.3 FF 194.4 1.3, after SS 12.1 9.3 FF 194.4 1.3

The step swaps the driver of every clk sink later than the earliest plus 75.0 ps, and no sink was. The skew sits on the target: a probe ran the same step on the same routed database (build/l1d-1.2/6_4_patch_routed.odb) with the target at 74, 73, 72 and 70 ps, in a scratch copy of flow/patch.tcl outside the repository that wrote its swaps to a scratch folder. It swapped 6, 8, 11 and 24 buffers, every one a leaf buffer of the fill-line clocks (``clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk``) but for ``clkbuf_trunk_3`` at 70 ps, and brought the skew to 74.0, 72.3, 71.9 and 69.9 ps with the worst setup and hold unchanged. A build whose skew at this step is above 75.0 ps therefore swaps leaf buffers of the fill-line clocks, which signoff/l1d-1.2.toml does not list under ``[frozen]``, and fails the frozen check's clock_tree item.

The slew step (build/l1d-1.2/reports/slew_step.txt)::

    slew step: 1 pins over their slew limit at SS after the skew step's 0 swaps
      u_apb_regs.way_off_seen$_DFF_P_/SI: 324.58 ps, limit 320.00; driver hold12484 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
      after: u_apb_regs.way_off_seen$_DFF_P_/SI 307.3 ps

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run`` on both configurations side by side with six jobs each, and the own checks. From build/signoff/l1d.log, l1d-1.2.log and own/summary.txt::

    l1d: PASS  slack        42 of 42 items passed, 1022 s
    l1d: PASS  routing      5 of 5 items passed, 2399 s
    l1d: PASS  drc          3 of 3 items passed, 2614 s
    l1d: SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d-1.2: PASS  equiv        6 of 6 items passed, 282 s
    l1d-1.2: PASS  frozen       6 of 6 items passed, 396 s
    l1d-1.2: PASS  electrical   13 of 13 items passed, 1002 s
    l1d-1.2: PASS  slack        42 of 42 items passed, 1009 s
    l1d-1.2: PASS  gatesim      24 of 24 items passed, 1686 s
    l1d-1.2: PASS  routing      5 of 5 items passed, 2665 s
    l1d-1.2: PASS  drc          3 of 3 items passed, 2906 s
    l1d-1.2: SIGNOFF PASS l1d-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 0 failed, 0 open; signoff exit 0

frozen's items for release 1.2 read ``placement 0 changes``, ``clock_tree 0 changes`` (the 28 new flops are listed), ``pins``, ``pin_order`` and ``outline 0 changes``, and ``0 frozen.except names that match no change``. equiv proved 11,476 of 11,476 registers, their clocks and resets, 441 of 441 outputs and 2,308 of 2,308 macro inputs of release 1.2's layout equal to the synthesis of the patched RTL. The scan chain check of release 1.2 reads ``16 chains, clk lengths 758 to 759, pclk 100, 0 problems``, and its scan shift simulation ``SCAN PASS 16 chains`` (11,472 scan flops traced); release 1.0's, 757 to 758 and 87, and 11,444 flops. ``make eco-handoff`` drew release 1.2's IR maps from this run's tables (``ir_map: VDD ... worst drop 9.75 mV (1.39%)``, ``VSS ... 9.91 mV (1.42%)``) and the picture at the end of this record (``mark_cells: 194 added cells marked, 28 of them flops``).

Figures
-------

Sign-off's figures (power and drop are estimates: they rest on the macros' typical-only model and the stated macro power):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2
   * - setup at SS (func; shift)
     - +20.3 ps (``ls_req_pc[4]`` to ``u_pipe.g_window[1].color[1]``); +5,354.3 ps
     - +12.1 ps (``s2_set[2]`` to ``u_l2_link.fb_victim_line[60]``); +5,357.8 ps
   * - hold at FF (both modes)
     - +2.3 ps (``u_tag_match.g_set[132].state[6]`` to the SI pin of ``half_line_half0[17]``)
     - +1.5 ps (``s3_wdata[30]`` to the SI pin of the new flop ``u_apb_regs.apb_reset_released``)
   * - hold at SS (both modes)
     - +7.4 ps
     - +9.2 ps
   * - worst slew at SS (limit 320 ps)
     - 310.5 ps (``u_way_mux_h0.u_capture_gate.u_icg/ENA``)
     - 312.7 ps (the same pin); ``u_apb_regs.way_off_seen$_DFF_P_/SI`` 307.3 ps after the slew step
   * - skew: sign-off's clock_skew; own check at SS and FF
     - 71.7 ps; 76.8 and 63.2 ps
     - 69.1 ps; 75.0 and 63.1 ps
   * - clock-pin slew at TT
     - 35.4 ps
     - 35.4 ps
   * - SLVT share (own check)
     - 0.88% of 57,330 cells
     - 0.90% of 57,524 cells
   * - power at the virus workload
     - 98.07 mW
     - 98.11 mW
   * - static drop, VDD and VSS
     - 1.39% (9.75 mV), 1.415% (9.91 mV)
     - 1.39% (9.75 mV), 1.415% (9.91 mV)
   * - wire
     - 903,681 um
     - 909,692 um
   * - standard-cell area
     - 9,665.9 um2
     - 9,690.8 um2
   * - coverage of the bench check (lines, branches); mutants
     - 99.365%, 99.036%; 27 of 30, 20 of 20
     - 99.385%, 99.074%; 27 of 30, 20 of 20

Hold at FF is the smallest margin: +2.3 ps in release 1.0 and +1.5 ps in release 1.2, on a scan path into one of its new flops.

Not run: ``signoff run --release`` on either configuration, ``make eco-paths``, and a second detailed route of this build in another checkout. CI ran on a clean clone of commit d15193f with an empty HOME during this run (8 of 8 passed).

The layout of release 1.2, with the added cells marked (eco/mark_cells.py; flops blue, gates and buffers red, enlarged):

.. image:: 20-fixed-environment/added-cells.png
