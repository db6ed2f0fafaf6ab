Run 21: both releases from an empty build/ in a checkout at another path, OpenROAD at a fixed path
===================================================================================================

Run 21 is one ``make signoff SIGNOFF_ARGS=--record`` at commit f0b60be, in a clean clone at /work/run21-clean-checkout-of-otherform (39 characters, build/ a folder inside it) with an empty build/. It built release 1.0 from the RTL to the GDS and its views, ran release 1.2's ECO on release 1.0's threshold-swap database (6_2_eco.odb), built release 1.2's views, and signed off both. Nothing was run by hand between its start and its end. From commit f0b60be on, every OpenROAD run of the flow sees the checkout at /mnt/l1d and its build/ at /mnt/l1d/build, in a user and mount namespace of its own, besides the fixed environment of run 20 (README, section Repeatability), and release 1.2's skew step moves every leaf buffer of the fill-line clocks to its SLVT twin, in every build.

- release 1.0: SIGNOFF PASS, 28 checks pass (lock included); not applicable: frozen, antenna, rebuilt, levels, faults, record. Its figures are run 20's.
- release 1.2: SIGNOFF PASS, 29 checks pass (equiv, rtl, frozen and lock included); not applicable: antenna, rebuilt, levels, faults, record. The frozen check passes with the exception for the skew step's swaps that commit f0b60be put back.
- The 14 own checks of scripts/signoff.sh pass (``own checks: 0 failed, 0 open; signoff exit 0``).
- runs/signoff.csv holds this run's figures of both releases (``--record``); release 1.1's rows are run 17's.
- Release 1.0's databases, and release 1.2's up to its routed database, are run 20's byte for byte, although the two runs built in checkouts whose paths gave different tree databases before commit f0b60be.

Tree stage at two paths, before and after the change
----------------------------------------------------

Four clean clones of the project, two with flow/fixed_env.sh of commit 711a1c4 and two with that of commit f0b60be, each with a copy of run 20's detailed placement (build/l1d/4_place.odb) and cell libraries, ran the tree stage with the Makefile's command for it (``IN_DB=build/l1d/4_place.odb SDC=constraints/func.sdc OUT_DB=build/l1d/5_cts.odb REPORTS=build/l1d/reports flow/fixed_env.sh openroad -exit -no_init -threads 4 -log build/l1d/logs/5_cts.log flow/cts.tcl``), side by side:

.. list-table::
   :header-rows: 1

   * - flow/fixed_env.sh of
     - checkout (path length)
     - build/
     - 5_cts.odb (md5)
   * - 711a1c4
     - /work/t10b (10)
     - folder
     - 5a696e701d2d082eae04b63284ace5c3
   * - 711a1c4
     - /var/cache/newhaven-l1d/pathtest-39-old (39)
     - folder
     - b31195678666862bec76ef6a9f1b0499 (``cmp``: differs from the line above at byte 1,380,811)
   * - f0b60be
     - /work/t10a (10)
     - link to a folder in /var/cache
     - 5a696e701d2d082eae04b63284ace5c3
   * - f0b60be
     - /var/cache/newhaven-l1d/pathtest-39-new (39)
     - folder
     - 5a696e701d2d082eae04b63284ace5c3 (``cmp``: the same as the line above)

With the script of 711a1c4, the 10- and 39-character checkouts wrote the two forms of tree database; with that of f0b60be, both wrote one, which is also run 20's build/l1d/5_cts.odb.

The script's own failure was seen once: ``flow/fixed_env.sh touch stray_file``, run from a checkout's root, exits with status 2 and ``fixed_env: the command wrote stray_file at the top of the checkout, which is not kept``; run from another folder, it exits with status 2 and names the checkout's root.

Repeat check
------------

Beside run 21's first stages, a second clean clone of commit f0b60be at /work/r21a (10 characters), with build/ a link to an empty folder in /var/cache, ran ``make grt``. ``cmp`` found its 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_1_gplace.odb, 4_place.odb, 5_cts.odb and 6_1_grt.odb the same byte for byte as run 21's, and its 27 reports to global route the same but for the four files of step times. The same seven files of run 21 are also byte for byte those of run 20 (commit d15193f, in the 10-character checkout /work/main). The detailed route and the later stages were built once in this run.

Stages
------

From the checkpoints' times in build/ (2026-12-27; one make from 04:13, CI from 07:05 to 08:10 beside release 1.2's ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan, grid
     - 04:14, 04:14, 04:17
   * - global and detailed placement
     - 04:29, 04:31
   * - clock trees, global route
     - 04:38, 04:50
   * - detailed route (8 iterations: 21,482, 2,508, 1,560, 45, 5, 2, 2 and 0 markers, as in run 20)
     - 06:57 (2:06 hours by the stage's own time, 7,546 s; run 20: 5,985 s)
   * - release 1.0's ECO stage, fill and GDS, views
     - 07:01, 07:04, 07:10
   * - release 1.2: patched copy and its synthesis, extraction, netlist patch on 6_2_eco.odb
     - 07:10 to 07:17
   * - release 1.2: route rounds 1 to 4
     - 07:35, 07:50, 08:04, 08:16
   * - release 1.2: check of round 4, skew step, slew step, apply and report steps
     - 08:53, 08:55, 08:57, 08:59
   * - release 1.2: fill and GDS, views; the own checks and both sign-offs
     - 09:00 to 09:07; 09:07 to 09:55; ``make handoff`` and ``make eco-handoff`` to 10:01, when make ended with status 0 after 5:48 hours (peak resident size of one process 40.0 GB, during the detailed route)


Release 1.0
-----------

The ECO stage found the routed layout at ``SS -5.7 -0.3 FF 209.1 -0.6`` (worst setup and hold in ps) and left it at ``SS 21.3 8.8 FF 209.1 2.3`` (build/l1d/reports/6_2_eco_slack.txt), as in run 20; the routed, threshold-swap and final databases are run 20's byte for byte (the GDS differs in its header's date).

Release 1.2's ECO
-----------------

The netlist patch, its repair (``cells added 194, resized 3, removed 0, moved 0``; ``after repair: SS 12.0 8.8 FF 195.2 2.3``) and the route (302 changed nets and 111, 127, 128 and 129 released held nets in rounds 1 to 4; the router's markers 35, 1, 1 and 0) went as in run 20, and the global-route and routed databases of the patch (6_4_patch_grt.odb, 6_4_patch_routed.odb) are run 20's byte for byte. The check step of round 4 found the same 12 markers on rerouted nets in three places (``patch check: round 4: 12 markers on rerouted nets``; runs/20-fixed-environment.rst lists them), which the router did not report.

The skew step, from build/l1d-1.2/reports/6_3_patch.txt::

    skew step: clk sinks 11386, earliest 404.9 ps, latest 479.9 ps, skew 75.0 ps at SS
    skew step: latest sinks before the swaps: {{u_line_buffers.fill_half[814]$_DFF_P_/CLK} 479.7} ... {{u_line_buffers.fill_half[849]$_DFF_P_/CLK} 479.9}
      clkbuf_leaf_0_u_line_buffers.g_fill[0].fill_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
      ... (177 lines, every leaf buffer of the four fill-line clocks)
    skew step: after 177 swaps, latest 475.7 ps, skew 70.8 ps at SS against its 75.0 ps target; slack before SS 12.1 9.3 FF 194.4 1.3, after SS 12.1 9.3 FF 194.4 1.3
    skew step: latest sinks after the swaps: {{u_line_buffers.fill_half[808]$_DFF_P_/CLK} 473.7} ... {{s3_byte_enable[3]$_SDFF_PN1_/CLK} 475.7}

The step now swaps this set in every build, whatever the skew, and the frozen exception ``clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk`` in signoff/l1d-1.2.toml names it. The skew at SS after the swaps is 4.2 ps under the step's 75.0 ps target, above which the step fails. The step's failure was seen once on a bad input: run 20's routed database of release 1.2 with the 177 swaps already applied (the apply step, in a scratch clone) stopped it with ``skew step: clkbuf_leaf_0_u_line_buffers.g_fill[0].fill_clk is a BUFx8_ASAP7_75t_SL, which has no SLVT twin``. The same step on run 20's routed database, before this run, gave the same 177 swaps and figures.

The slew step (build/l1d-1.2/reports/slew_step.txt)::

    slew step: 1 pins over their slew limit at SS after the skew step's 177 swaps
      u_apb_regs.way_off_seen$_DFF_P_/SI: 324.58 ps, limit 320.00; driver hold12484 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
      after: u_apb_regs.way_off_seen$_DFF_P_/SI 307.3 ps

The report step read ``after: SS 12.1 9.1 FF 194.2 1.2`` and ``slew misses 0, capacitance misses 0`` (the flow's extraction; sign-off's figures follow).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran ``signoff run`` on both configurations side by side with six jobs each, and the own checks. From build/signoff/l1d.log, l1d-1.2.log and own/summary.txt::

    l1d: PASS  slack        42 of 42 items passed, 848 s
    l1d: PASS  routing      5 of 5 items passed, 2205 s
    l1d: PASS  drc          3 of 3 items passed, 2374 s
    l1d: SIGNOFF PASS l1d: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    l1d-1.2: PASS  frozen       6 of 6 items passed, 375 s
    l1d-1.2: PASS  equiv        6 of 6 items passed, 487 s
    l1d-1.2: PASS  electrical   13 of 13 items passed, 1064 s
    l1d-1.2: PASS  slack        42 of 42 items passed, 1070 s
    l1d-1.2: PASS  gatesim      24 of 24 items passed, 1556 s
    l1d-1.2: PASS  routing      5 of 5 items passed, 2262 s
    l1d-1.2: PASS  drc          3 of 3 items passed, 2594 s
    l1d-1.2: SIGNOFF PASS l1d-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own checks: 0 failed, 0 open; signoff exit 0

frozen's items for release 1.2 read ``placement 0 changes``, ``clock_tree 0 changes``, ``pins``, ``pin_order`` and ``outline 0 changes``, and ``0 frozen.except names that match no change``: the 28 new flops and the 177 swapped leaf buffers are all under the listed exceptions. equiv proved 11,476 of 11,476 registers, their clocks and resets, 441 of 441 outputs and 2,308 of 2,308 macro inputs of release 1.2's layout equal to the synthesis of the patched RTL. The own skew check reads ``SS 70.8 ps, FF 63.1 ps (limit 80 ps)`` for release 1.2 and ``SS 76.8 ps, FF 63.2 ps`` for release 1.0; the SLVT check ``1.20% of 57524 cells (limit 32%), 0.96% of cell area`` and ``0.88% of 57330 cells``. Both scan shift simulations read ``SCAN PASS 16 chains`` (11,472 and 11,444 scan flops traced).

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
     - +12.1 ps (``s2_set[2]`` to ``u_l2_link.fb_victim_line[60]``); +5,359.4 ps
   * - hold at FF (both modes)
     - +2.3 ps (``u_tag_match.g_set[132].state[6]`` to the SI pin of ``half_line_half0[17]``)
     - +1.5 ps (``s3_wdata[30]`` to the SI pin of the new flop ``u_apb_regs.apb_reset_released``)
   * - hold at SS (both modes)
     - +7.4 ps
     - +9.9 ps
   * - worst slew at SS (limit 320 ps)
     - 310.5 ps (``u_way_mux_h0.u_capture_gate.u_icg/ENA``)
     - 312.7 ps (the same pin)
   * - skew: sign-off's clock_skew; own check at SS and FF
     - 71.7 ps; 76.8 and 63.2 ps
     - 69.1 ps; 70.8 and 63.1 ps
   * - clk port-register skew at SS (limit 55.6 ps)
     - 43.4 ps
     - 37.7 ps
   * - clock-pin slew at TT
     - 35.4 ps
     - 35.4 ps
   * - SLVT share (own check)
     - 0.88% of 57,330 cells
     - 1.20% of 57,524 cells
   * - power at the virus workload
     - 98.07 mW
     - 98.12 mW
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

Release 1.0's figures are run 20's. Release 1.2's differ from run 20's by the skew step's 177 swaps: own skew at SS 70.8 against 75.0 ps, hold at SS +9.9 against +9.2 ps, SLVT share 1.20% against 0.90%, power 98.12 against 98.11 mW; setup, hold at FF, slew, clock_skew, drop and wire are the same to the figures' digits. Hold at FF stays the smallest margin: +2.3 ps in release 1.0 and +1.5 ps in release 1.2.

Not run: ``signoff run --release`` on either configuration, ``make eco-paths``, and any build on another machine. CI ran on a clean clone of commit f0b60be with an empty HOME during this run (07:05 to 08:10, 8 of 8 passed).

The layout of release 1.2, with the added cells marked (``make eco-handoff``: ``mark_cells: 194 added cells marked, 28 of them flops``; eco/mark_cells.py; flops blue, gates and buffers red, enlarged):

.. image:: 21-fixed-path/added-cells.png

