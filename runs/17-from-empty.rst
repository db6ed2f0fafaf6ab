Run 17: both releases built and signed off by one make signoff from an empty build/
====================================================================================

Run 17 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 26f1ebc, with build/ linked to an empty folder and the locked limits beside the clone. It built release 1.0 from the RTL to the GDS and its views, ran release 1.1's ECO on release 1.0's threshold-swap database (6_2_eco.odb), built release 1.1's views, and signed off both. Nothing was run by hand between its start and its end.

- Start 16:29:53, end 20:52:07: 4:22:13 wall clock, make's exit status 0.
- Peak memory 39.9 GB (release 1.0's detailed route); 736% CPU on average (OpenROAD at 4 threads, the routers at 12).
- release 1.0: SIGNOFF PASS, 28 checks pass (lock included); not applicable: frozen, antenna, rebuilt, levels, faults, record.
- release 1.1: SIGNOFF PASS, 29 checks pass (equiv, rtl, frozen and lock included); not applicable: antenna, rebuilt, levels, faults, record.
- The 14 own checks of scripts/signoff.sh pass, each with its bad cases: ``own checks: 0 failed, 0 open; signoff exit 0``.
- runs/signoff.csv holds the run's figures of both releases (``--record``; the record check compares none in a recording run).

Stages
------

From the checkpoints' times in the run's build/:

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan, grid
     - 16:30 to 16:32
   * - global and detailed placement
     - 16:39, 16:40
   * - clock trees, global route
     - 16:45, 16:53
   * - detailed route (7 iterations: 21,566, 2,731, 1,360, 41, 1, 1 and 0 markers)
     - 18:32 (1:39 hours)
   * - release 1.0's ECO stage (27 threshold swaps), fill and GDS, views
     - 18:35, 18:37, 18:42
   * - release 1.1: patched copy and its synthesis, netlist patch on 6_2_eco.odb
     - 18:42 to 18:47
   * - release 1.1: route of the changed nets in four rounds, skew step, reports
     - 19:39, 20:01, 20:03
   * - release 1.1: fill and GDS, views
     - 20:04 to 20:08
   * - both sign-offs side by side (``-j 6`` each) and the own checks
     - 20:10 to 20:48
   * - ``make handoff``, ``make eco-handoff`` (activity views, IR maps, added-cell picture)
     - 20:52

Release 1.0
-----------

The ECO stage found the routed layout at ``SS 0.0 -1.5 FF 203.0 -0.6`` (worst setup and hold in ps) and left it at ``SS 25.4 7.6 FF 203.0 2.5`` after 27 threshold swaps (build/l1d/reports/6_2_eco_slack.txt). Sign-off's figures are in the table below.

Release 1.1's ECO
-----------------

From build/l1d-1.1/reports/eco.txt::

    before: SS 25.4 7.6 FF 203.0 2.5 (corner, worst setup, worst hold in ps)
    valid bits masked: hit and victim loads moved, of all loads, by way: 4/6 4/6 4/6 6/8
    replacement bits: victim loads moved, of all loads, by bit: 56/73 2/19 1/18
    pclk: 13 flops on clknet_3_7__leaf_pclk, latest sink 77.5 ps, driver 9.2 um away; nearest leaf nets' latest sinks 77.5 78.2 79.6
    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 758 757 758 758 758 758 758 758 758 758 757 757 757 757 100
    after the patch: SS -4.4 -28.7 FF 203.0 -22.0
    after repair: SS 13.7 7.6 FF 202.5 2.5
    cells added 137, resized 2, removed 0, moved 0
    nets to route: 219

The eight new ``clk`` flops hang on six leaf nets (``clknet_leaf_140``, ``80``, ``113``, ``104``, ``24`` and ``61`` of ``clk_regs``), each the one of the three nearest whose latest sink is earliest; none of them holds the tree's latest sink. The 137 cells are the 21 flops, 90 gates of the patch, 3 port buffers and 23 repair buffers; ``_51088_`` and ``_51090_`` went to SLVT in place. No cell of release 1.0 moved or went. This is the same patch as run 16's, on a release 1.0 whose route differs.

The route, from build/l1d-1.1/reports/6_3_patch.txt:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router's markers at its end
     - check step (``drt::check_drc`` around the rerouted nets)
   * - 1
     - 219 changed, 4 of the resized cells' nets, 75 held nets under or beside new cells
     - 13; they name 9 more held nets
     - not run
   * - 2
     - the same and those 9: 307 nets
     - 3; they name 1 more held net (``_22085_``)
     - not run
   * - 3
     - the same and ``_22085_``: 308 nets
     - 0, in 6.1 minutes on 12 threads
     - 5 markers on rerouted nets, none on a held net, so the last round runs
   * - 4
     - the same 308 nets
     - 0, in 5.5 minutes
     - the same 5 markers: ``WARNING: the patch route leaves 5 markers on rerouted nets``

The five markers lie on M2 in one place, by the APB registers in the south-west corner::

    Corner Spacing: _01672_ and _11406_ bbox = (37.0670, 3.9780) - (37.0750, 3.9960) on Layer M2
    Lef58EolKeepOut: eco_net_89 bbox = (37.5710, 3.9600) - (37.5790, 3.9600) on Layer M2
    Lef58EolKeepOut: eco_net_89 bbox = (37.5710, 3.9600) - (37.5790, 3.9780) on Layer M2
    Lef58EolKeepOut: eco_net_89 bbox = (37.5710, 3.9780) - (37.5790, 3.9780) on Layer M2
    Metal Spacing: eco_net_89 bbox = (37.5710, 3.9600) - (37.5790, 3.9780) on Layer M2

``_11406_`` is a changed net, ``_01672_`` a held net released beside a new cell, and ``eco_net_89`` a new net (``eco_cell_88`` to ``eco_cell_91``). The router reports none of them, in either round, and sign-off's routing check counts 0 rule violations and 0 shorts on the final layout, and its drc check passes. Which of the two is right was not settled; run 16's try 1 met the same kind of marker, on one net of its own (``eco_net_83``), that the router did not report. So the route of run 17 ended with 0 router markers and 5 markers of the project's own check, where run 16's ended with none of either. 308 nets were routed: the 223 changed ones and 85 held nets (75 beside new cells, 10 named by markers). Every other net's wires are the start database's (``held nets whose wires differ in the output copy: 0``).

The skew step then timed the routed layout at SS::

    skew step: clk sinks 11379, earliest 402.6 ps, latest 479.5 ps, skew 76.9 ps at SS, target 75.0 ps
    skew step: after 8 swaps, latest 476.7 ps, skew 74.1 ps at SS; slack before SS 12.7 7.7 FF 196.1 2.9, after SS 12.7 7.7 FF 196.1 2.9

The eight swaps are leaf buffers of the fill-line clock (``clkbuf_leaf_{0,1,5,6,7,8,43,44}_u_line_buffers.g_fill[0].fill_clk``, BUFx8 to SLVT in place), which the frozen exceptions of signoff/l1d-1.1.toml name by pattern; frozen passed with 0 unexcepted changes.

Sign-off
--------

From build/signoff/l1d.log and l1d-1.1.log::

    l1d: SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d-1.1: PASS  equiv        6 of 6 items passed, 182 s
    l1d-1.1: PASS  frozen       6 of 6 items passed, 293 s
    l1d-1.1: PASS  rtl          6 of 6 items passed, 973 s
    l1d-1.1: PASS  gatesim      24 of 24 items passed, 1004 s
    l1d-1.1: PASS  routing      5 of 5 items passed, 1912 s
    l1d-1.1: PASS  drc          3 of 3 items passed, 2145 s
    l1d-1.1: SIGNOFF PASS l1d-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

equiv proved 11,469 of 11,469 registers and 441 of 441 outputs of release 1.1's layout equal to the patched RTL's netlist. On the patched copy, coverage read 99.377% of lines and 99.065% of branches, and mutants caught 27 of 30 in the 'all' draw and 20 of 20 in the control draw.

The own checks (build/signoff/own/summary.txt): ``scan_shift``, ``xprop``, ``scan_chains``, ``utilization``, ``slvt``, ``skew``, ``floorplan``, ``liberty_strip`` and, for release 1.1, ``eco_scan_shift``, ``eco_xprop``, ``eco_scan_chains``, ``eco_utilization``, ``eco_slvt``, ``eco_skew`` all pass. The scan chain check of release 1.1 reads ``16 chains, clk lengths 757 to 758, pclk 100, 0 problems``, and its scan shift simulation on the final netlist ``SCAN PASS 16 chains`` (11,465 scan flops traced). gatesim's 24 runs on the final netlists of each release include ``bist`` and, for release 1.1, ``way_off_ctrl``; the repair sequence with a planted fault (``repair_data``, ``repair_tag``) needs the bench's own macro models and runs in the patched bench of ``make ci``, which passed at commit 365b9a4 (same flow and RTL as 26f1ebc).

Figures
-------

Sign-off's figures (power and drop are estimates: they rest on the macros' typical-only model and the stated macro power):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS (func; shift)
     - +25.3 ps; +5,359.3 ps
     - +12.7 ps; +5,358.1 ps
   * - hold at FF (both modes)
     - +2.5 ps (``u_l2_link.fb_line[57]`` to ``u_tag1.u_macro/wd_in[15]``)
     - +2.8 ps (``l2_fill_data[18]`` to ``u_line_buffers.fill_half[786]``)
   * - hold at SS (both modes)
     - +7.8 ps
     - +6.8 ps
   * - skew: sign-off's clock_skew; own check at SS and FF
     - 71.9 ps; 77.0 and 63.9 ps
     - 71.0 ps; 74.1 and 63.9 ps
   * - clock-pin slew at TT
     - 36.7 ps
     - 36.7 ps
   * - SLVT share (own check)
     - 0.88% of 57,330 cells
     - 0.91% of 57,467 cells
   * - power at the virus workload
     - 98.07 mW
     - 98.08 mW
   * - static drop, VDD and VSS
     - 1.393% (9.75 mV), 1.415% (9.91 mV)
     - 1.393% (9.75 mV), 1.415% (9.91 mV)
   * - wire
     - 903,688 um
     - 907,077 um
   * - standard-cell area
     - 9,665.9 um2
     - 9,684.0 um2
   * - SS path from the tag macros to the half-line registers (``make eco-paths``, run after the sign-off)
     - +30.6 ps
     - +31.6 ps

Hold at FF in release 1.1 (+2.8 ps) is 0.3 ps better than in the release 1.0 it was built on; release 1.0's +2.5 ps is 0.8 ps under run 14's +3.3 ps (see Repeatability in the README). Skew by the own check is 77.0 ps at SS for release 1.0, 3.0 ps inside the 80 ps limit, and 74.1 ps after the ECO's skew step.

``make eco-handoff`` drew release 1.1's activity view (11,414 of 11,469 flops matched to RTL registers) and IR maps from this run's passing sign-off tables (``ir_map: VDD ... worst drop 9.75 mV (1.39%)``, ``VSS ... 9.91 mV (1.42%)``).

Repeatability
-------------

Run 17 used the same flow scripts as run 15 (whose release 1.0 run 16 built on). Its netlist, floorplan, grid and placement databases are byte for byte run 15's; its tree database is not, though address randomization was off here and not in run 15. A second clean clone of commit 26f1ebc, built beside this run to global route, wrote a third tree database. All three write the same DEF, and their global routes the same DEF and route guides, line for line. The detailed routes then differ: 21,468 markers after the first iteration and 5 iterations in run 15, 21,566 and 7 here. Three more runs of the tree stage on the second clone's placement traced the tree database's difference to the process environment (README, section Repeatability).

The layout after the ECO, with the added cells marked (eco/mark_cells.py; flops blue, gates and buffers red, enlarged):

.. image:: 17-from-empty/added-cells.png
