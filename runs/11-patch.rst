Run 11: an ECO stage with new cells on run 10's routed layout (stopped in detailed route)
=========================================================================================

Run 11 starts from run 10's routed database after the threshold-swap ECO stage (build/l1d/6_2_eco.odb, scripts of commit 9203053) and adds the stage ``6_3_patch`` (flow/patch.tcl, ``make patch``), which may add and resize cells and then routes only the nets that change. Its aim was the three misses that sign-off found on run 10: setup at SS on ``ls_req_pc`` paths, hold at FF into ``u_tag1``, and one clock pin over the slew limit. The stage's repair ran; its detailed route was stopped after 97 minutes without a result, so no figure of this run is routed, and fill, GDS and sign-off stay on run 10's layout.

Why the flow read +6.8 ps where sign-off read -5.8 ps
------------------------------------------------------

The port budgets count from the mean clock arrival at the registers: the SDC's ``at_mean_arrival`` turns it into a ``-reference_pin`` when the SDC is read. Every stage of the flow reads the SDC when it loads the database, before it reads or estimates parasitics, so the mean comes from clock nets without parasitics. On run 10's layout that picked ``u_store_buffer.entry_data[1088]$_DFF_P_/CLK``, which arrives at 415.6 ps at SS with the extracted parasitics. Sign-off reads the parasitics first and picked ``entry_data[1184]$_DFF_P_/CLK`` at 429.2 ps. The input paths from the load-store unit therefore start 13.6 ps later in sign-off. From sign-off's report (timing/func/SS/setup.rpt)::

                              0.4450    0.8742 ^ input external delay
     1    4.1371    0.0260    0.0100    0.8842 ^ ls_req_pc[3] (in)
     ...
                                        1.3955   data arrival time
                                       -0.0058   slack (VIOLATED)

An OpenROAD run of the flow's kind, on the same database with the constraints read first, read the same path with its launch at 860.6 ps and +7.8 ps of slack (``report_checks -to u_pipe.g_window[1].color[1]$_DFF_P_/D``). The patch stage reads the constraints after the extraction, and sets the platform's via resistances (its setRC.tcl: 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) on the cut layers first, as sign-off does, since the kit's technology LEF gives the cuts none. It then read -5.9 ps of setup at SS, against sign-off's -5.8 ps, and +7.3 ps of hold at SS where the threshold-swap stage had read -4.7 ps on ``scan_in[11]`` (a miss that sign-off did not see).

The earlier stages (tree, global route, the threshold-swap ECO stage) still take the reference before their parasitics, so their port-path figures may differ from sign-off's by about this much. Changing that changes their scripts and so redoes the route; it is left for the next full rebuild.

The stage
---------

From the log and reports/6_3_patch.txt:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction with via resistances, constraints after it
     - setup -5.9 ps at SS (11 endpoints under 10 ps), hold +7.3 ps at SS and -0.9 ps at FF (4 endpoints under 4 ps at FF); 90 s
   * - register clock pins on upper tree nets over 60 ps at SS
     - one, ``s3_half$_DFF_P_/CLK`` at 86.8 ps on ``clknet_5_13__leaf_clk_regs``, given a BUFx4 beside the flop (sign-off's clocks check read 80.2 ps at TT there, against 60)
   * - ``repair_timing`` for setup (margin 10 ps) and hold (margin 4 ps, the kit's hold buffers allowed)
     - setup +10.1 ps at SS, hold +7.3 ps at SS and +4.2 ps at FF, with the changed nets estimated; 41 s
   * - changes
     - 6 cells added (the clock buffer and 5 repair buffers), 12 resized, none removed
   * - legalisation with every unchanged cell locked
     - no unchanged cell moved; 3 s
   * - wires removed
     - 57 nets, those whose pins changed or moved
   * - ``global_route -end_incremental``
     - 0.1 s
   * - ``detailed_route``
     - stopped after 97 minutes, no result

The detailed route ran on 4 threads, not the pinned 12: ``read_libraries`` in flow/settings.tcl sets the flow's count of 4 again after the script's ``set_thread_count``. The stage now sets the router's count right before routing. Its memory (the machine's used memory) stood at 38.7 GB 35 minutes in and at 40.7 GB at the stop. The log is written in blocks, and its last line was the guide set-up, so the iteration reached is not known. Two stack samples 20 s apart, taken 80 minutes in, were both in ``FlexDR::searchRepair`` with workers in ``FlexDRWorker::initMazeCost_fixedObj``, which is the search-and-repair pass over the die's route boxes. The full route's first three passes took 46, 69 and 42 minutes on 12 threads (runs/10-closure.rst), so a router that visits every box in each pass needs hours on 4 threads even when only 57 nets lack wires. Whether the installed router keeps the unchanged nets' wires (the stage counts them after the route) is therefore still not shown.

What this leaves
----------------

- The stage is in the flow (``make patch``), but fill and GDS start from the threshold-swap stage until it finishes a route (flow/finish.mk, ``ROUTED_DB``).
- Its next try routes on 12 threads. Once it ends, its report gives the nets whose wires changed although their pins did not, and ``make signoff ROUTED_DB=build/l1d/6_3_patch.odb`` signs off the patched layout.
- A route of hours for 57 nets would make each ECO round cost as much as a full route. If the next try shows that, the choice is between repairing at global route with the margin that the corrected reference shows, and an ECO that routes the changed nets in a separate OpenROAD run and splices them into the database (the second is described for the sky130 kit in signoff's notes on closing).

Full sign-off of run 10's layout
--------------------------------

With fill and GDS back on the threshold-swap stage, ``make signoff SIGNOFF_ARGS=--record`` at commit a8a1bc7 found every stage and view of run 10 up to date by its stamps, and ran the own checks and ``signoff run`` with six jobs (about 56 minutes), then ``make handoff``. It ended with **SIGNOFF OPEN**: 26 checks pass, slack and clocks stay open under their rows in signoff/pending, and every own check passes. It renewed runs/signoff.csv. From build/signoff/l1d.log::

    OPEN  slack        39 of 42 items passed, 1157 s
            fail setup/func/SS: -0.005845 ns (at least 0), ls_req_pc[3] to u_pipe.g_window[1].color[1]$_DFF_P_/D; 4 of 25753 endpoints miss, by 0.01439 ns in all
            fail hold/func/FF: -0.000915 ns (at least 0), u_l2_link.fb_line[31]$_DFF_P_/QN to u_tag1.u_macro/wd_in[23]; 2 of 25750 endpoints miss, by 0.00146 ns in all
            fail hold/shift/FF: -0.000915 ns (at least 0), ...
    OPEN  clocks       14 of 16 items passed, 2134 s
            fail slew/func/TT: 80.162 ps (at most 60), s3_half$_DFF_P_/CLK; 1 of 11448 pins over
    PASS  ir           2 of 2 items passed, 2299 s
    PASS  routing      5 of 5 items passed, 3133 s
    PASS  drc          3 of 3 items passed, 3329 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
    SIGNOFF OPEN l1d (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, structure, design, bench, coverage, crossings, equiv, lvs, placement, electrical, parasitics, corners, grid, gatesim, power, rtl, macros, exceptions, constrained, sdc, ir, routing, drc, mutants, goals
   * - open
     - slack (setup -5.8 ps at SS on 4 endpoints, hold -0.9 ps at FF on 2), clocks (80.2 ps at TT at ``s3_half/CLK``)
   * - not applicable
     - frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (wrote runs/signoff.csv)
   * - own checks, all pass
     - scan shift simulation on the final netlist, four-state simulation, scan chains, utilization, SLVT share, skew (on the SS view's SPEF), floorplan, Liberty strip

DRC passes on the converged route: the deck ran on 134 of the 667 windows of 10 um, and the markers that it found lie in rules that stock blocks also break (drc_stock_markers). Run 08's 18 failing rule items came from its unfinished route. gatesim passes its 24 items, sign-off's 12 bench runs on the synthesis netlist and on the final netlist (7_final.v), each from three random starts and from all ones; the item final/test=bist is the March C- BIST of all 12 macros on the final netlist.

Power and IR, estimates that rest on the stated macro power and the typical-only macro model:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power over the virus run's measured phase (sign-off's power check, TT)
     - 98.1 mW
   * - the same, by group (activity view)
     - clock tree 7.6 mW, flops 6.1 mW, other logic 9.8 mW, macros at their stated power 70.0 mW, total 93.5 mW; sign-off's table gives the 12 macro instances another 4.58 mW of switching power on their pins, which the view leaves out, so the two totals differ by that much
   * - static drop, VDD
     - 9.75 mV, 1.39% of 0.7 V, against 2.4% (16.8 mV)
   * - static drop, VSS
     - 9.91 mV, 1.42%
   * - hot spots
     - both rails peak over the eastern data macros ``u_data_w3_h1`` and ``u_data_w1_h1`` at x = 268.6 um, 25 um east of the last bump column (x = 243.7 um), with no bump beyond it; the macro clock pins beside the keep-out (``u_tag2``, ``u_tag1``, 17 and 18 um from it) read 4.5 and 4.2 mV on VDD, and the worst VSS node near the keep-out is 8.26 mV at (98.2, 125.3) um by ``max_length10720``

The IR maps (ir-vdd.png, ir-vss.png), their hot-spot lists and the activity view are in runs/11-patch/, copied from build/l1d/views/, where ``make handoff`` (scripts/ir_map.py, scripts/activity_view.py) drew them from this run's tables. The drop is under the limit with a margin of about 7 mV on each rail, so the grid was not changed.
