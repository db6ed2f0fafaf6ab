Run 16: release 1.1's ECO routed clean and signed off
=====================================================

Run 16 takes release 1.1 (way disable, eco/way_disable.patch and eco/way_disable.tcl) from run 15's unfinished route to a routed, filled and signed-off layout. It ran in the clone of run 15, whose release 1.0 was built from an empty build/ at commit 63657af and signed off there (runs/15-way-disable.rst). Every stage of release 1.0 stayed as run 15 built it: make found their stamps unchanged. The ECO ran twice on it (tries 1 and 2 below); the figures are those of try 2, at commit 9e325df, and its sign-off at commit f2bf538.

What run 15 left
----------------

Run 15's route of the changed nets, with every other net held, never converged (20 markers after four rounds), and its layout missed hold by 16.1 ps at FF. Three causes were found on its databases:

- With a held net's wires as special wires, the router's checker sees neither shorts nor corner spacing against them. ``drt::check_drc`` around three of run 15's marker places found 18 markers with every net regular, 4 with the held nets as special wires (no short, no corner spacing) and 21 with the held nets' shapes as obstructions of the block. The router's search uses the same checker, so each round routed new wires against held ones that it could not see, and each released net made new markers.
- New scan flops stood under held M2 wires. ASAP7's ``SDFHx1`` has pins and obstructions on M2, and the legalizer places cells by their sites only. The markers between a held wire and a new cell named no rerouted net, so the check step did not count them (five such shorts were left in run 15's last round).
- All eight new ``clk`` flops hung on one leaf net, ``clknet_leaf_95_clk_regs``, while the flops stand where their logic is, up to 75 um apart. Routed, the net had 139 um of wire (11 um before), its farthest flop's clock came 16.5 ps after the driver's output at FF, and the scan inputs of the new flops missed hold by up to 16.1 ps.

Changes (commit 7858147)
------------------------

- flow/patch_route.py holds every other net's wire shapes (segments, via boxes and patches, 2,836,478 boxes here) as obstructions of the block in the router's copy, and its nets as special nets without wires. Markers against an obstruction are traced back to the held net by its shapes.
- Before the first round, every held net with a shape within twice the layer's minimum spacing of a new or resized cell's pin or obstruction shapes is released and routed again. The ECO script lists those cells (``placed`` in 6_4_patch_nets.tcl).
- flow/patch_check.py also counts markers that name a new or resized cell.
- Each new ``clk`` flop hangs on the leaf net nearest to it, chosen among the three nearest as the one whose latest sink is earliest. The 13 ``pclk`` flops stand together by the APB registers and share one leaf net.

The ECO
-------

From build/l1d-1.1/reports/eco.txt (try 2)::

    before: SS 27.3 7.4 FF 201.6 2.9 (corner, worst setup, worst hold in ps)
    clk: u_apb_regs.u_way_off_request_sync.stage1$_DFF_P_ on clknet_leaf_140_clk_regs, latest sink 406.9 ps, driver 3.6 um away
    clk: u_apb_regs.u_way_off_request_sync.q$_DFF_P_ on clknet_leaf_80_clk_regs, latest sink 407.0 ps, driver 3.3 um away
    clk: u_apb_regs.u_apb_reset_released_sync.stage1$_DFF_P_ on clknet_leaf_113_clk_regs, latest sink 419.7 ps, driver 8.4 um away
    clk: u_apb_regs.apb_reset_released$_DFF_P_ on clknet_leaf_104_clk_regs, latest sink 420.7 ps, driver 10.1 um away
    clk: u_apb_regs.u_way_off_read_sync.d\[0\] and d\[1\] on clknet_leaf_24_clk_regs, latest sink 411.1 ps, drivers 4.9 and 5.0 um away
    clk: u_apb_regs.u_way_off_read_sync.d\[2\] and d\[3\] on clknet_leaf_61_clk_regs, latest sink 411.1 ps, drivers 2.3 and 2.4 um away
    pclk: 13 flops on clknet_3_7__leaf_pclk, latest sink 77.4 ps, driver 9.2 um away
    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 758 757 758 758 758 758 758 758 758 758 757 757 757 757 100
    after the patch: SS -5.1 -28.8 FF 201.6 -21.9
    after repair: SS 13.7 7.4 FF 201.6 2.9
    cells added 137, resized 2, removed 0, moved 0
    nets to route: 219

(The two clk lines for each pair of read-back flops are joined here.) The latest sink of the whole clk tree is 479.1 ps at SS, so no chosen leaf net holds the latest sinks. The 137 cells are the 21 flops, 90 gates of the patch, 3 port buffers and 23 buffers of the repair (2 hold buffers, 3 for slew, 4 rebuffers, 14 wire buffers). The two resized cells are ``_51088_`` and ``_51090_`` of the replacement-bit tree, moved to SLVT in place. No cell of release 1.0 moved or went.

The route
---------

From build/l1d-1.1/reports/6_3_patch.txt (try 2):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router's markers at its end
     - checker's markers on rerouted nets or new cells
   * - 1 (10 iterations at most)
     - 219 changed, 4 of the resized cells' nets, 71 held nets under or beside new cells
     - 18, against obstructions on M2; they name 9 more held nets
     - not checked
   * - 2 (10 iterations at most)
     - the same and those 9: 303 nets
     - 0, in 4.4 minutes on 12 threads
     - 0 (of 244 markers in the boxes, none names a rerouted net or a new or resized cell)

The route converged in two rounds. It routed 80 held nets besides the 223 changed ones, so the rule that only the changed nets are routed again is not met; every other net's wires are the start database's, entry for entry (the route step compares each held wire's encoding). The leaf clock nets of the new flops were routed whole: their old wires were not kept (W4).

The skew step then timed the routed layout at SS with the platform's via resistances::

    skew step: clk sinks 11379, earliest 403.6 ps, latest 479.1 ps, skew 75.5 ps at SS, target 75.0 ps
    skew step: after 6 swaps, latest 478.1 ps, skew 74.4 ps at SS; slack before SS 13.0 7.5 FF 195.4 3.0, after SS 13.0 7.5 FF 195.4 3.0

It moved six leaf buffers of the fill-line clock (``clkbuf_leaf_{0,5,6,7,8,43}_u_line_buffers.g_fill[0].fill_clk``) to SLVT in place. The report step then found no slew or capacitance miss.

Try 1 and its two sign-off failures
-----------------------------------

Try 1 (commit 7858147) routed the same way (18 markers after round 1, none after round 2; its check step counted the four self-markers of one rerouted net, ``eco_net_83``, which the router does not report, so it ran the last round too, with the same result). Its sign-off, ``make signoff SIGNOFF_ARGS=--record``, passed slack, routing, drc, lvs, ir, power and clocks, with setup +12.1 ps at SS, hold +3.0 ps at FF and +6.3 ps at SS and sign-off's skew 70.2 ps, and failed two checks:

- electrical, ``port_buffers``: ``apb_pwdata[1]`` to ``[3]`` met logic with no buffer. Release 1.0 does not read those ports, so the flow gave them no port buffer. The ECO now adds one for each port that release 1.0 leaves unread (``eco_port_buffer_1``, ``3``, ``5``), placed at the pin (commit 9e325df).
- frozen, ``clock_tree``: the six SLVT swaps of the skew step. signoff/l1d-1.1.toml now lists the fill-line clocks' leaf buffers among the frozen exceptions, with that reason.

It also failed slack, routing and drc on their pending rows alone ("nothing fails under the pending row"), which are now removed.

A fault of the sign-off script showed in the second sign-off (commit 9e325df): the own check ``eco_scan_shift`` ran ``make scan-shift BUILD=build/l1d-1.1`` without naming the routed database, so make took build/l1d-1.1/6_2_eco.odb as the start of fill, synthesised release 1.0's RTL over the patched netlist in build/l1d-1.1, and ran release 1.0's stages there until its detailed route was killed for memory. equiv then failed on 2,026 registers against release 1.0's netlist. The patched netlist was put back (it is the same file, byte for byte, as the one of run 15's eco-synth), the stray stages were removed, and the script now names the routed database (commit f2bf538); eco/eco.mk stops any make with BUILD=build/l1d-1.1 that does not name it, which ``make -n scan-shift BUILD=build/l1d-1.1`` showed. The sign-off of release 1.1 below is a run of its own on the restored build, ``signoff run signoff/l1d-1.1.toml -j 8 --record``.

Sign-off
--------

``signoff run signoff/l1d-1.1.toml -j 8 --record`` on the restored build ended in SIGNOFF PASS with 29 checks passing, equiv (6 of 6), rtl, frozen (6 of 6; the exceptions allow 27 clock-tree changes: the 21 new flops and the 6 swapped leaf buffers), lock, electrical (13 of 13), slack (43 of 43), routing, drc, lvs, ir, power, clocks and gatesim (24 of 24) among them. From its log::

    PASS  frozen       6 of 6 items passed, 398 s
    PASS  electrical   13 of 13 items passed, 938 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  routing      5 of 5 items passed, 1928 s
    SIGNOFF PASS l1d-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote release 1.1's figures to runs/signoff.csv. In the same clone, the second ``make signoff SIGNOFF_ARGS=--record`` (the one whose 1.1 part the fault above spoiled) signed off release 1.0 again on run 15's rebuild: SIGNOFF PASS with 28 checks passing. runs/signoff.csv keeps run 14's figures for release 1.0.

The own checks of release 1.1 (scripts/signoff.sh, each with its bad cases): ``eco_xprop``, ``eco_scan_chains``, ``eco_utilization``, ``eco_slvt`` (0.91% of 57,467 cells), ``eco_skew`` (74.4 ps at SS and 63.3 ps at FF on the views' SPEF) passed in that run, and ``eco_scan_shift``, run again by hand as the fixed script runs it (``make scan-shift BUILD=build/l1d-1.1 ROUTED_DB=build/l1d-1.1/6_4_patch.odb``), passed: 16 chains traced, 11,465 scan flops, ``SCAN PASS 16 chains``, both bad cases failing as intended. gatesim's final-netlist runs include ``bist`` and ``way_off_ctrl``; the repair sequence with a planted fault (``repair_data``, ``repair_tag``) runs only in the patched bench (``make eco-bench``, in CI), since sign-off's macro models take no fault.

Before and after
----------------

Sign-off's figures (estimates where they rest on the macros' typical-only model):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 15's rebuild, signed off in this run)
     - release 1.1 (run 16)
   * - setup at SS (func; shift)
     - +27.3 ps; +5,366.9 ps
     - +13.0 ps; +5,367.9 ps
   * - hold at FF (both modes)
     - +3.0 ps
     - +3.0 ps (release 1.0's figure in run 14: +3.3 ps)
   * - hold at SS (both modes)
     - +7.4 ps
     - +8.5 ps
   * - skew, sign-off's clock_skew; own check at SS and FF
     - 70.5 ps; 75.5 and 63.4 ps
     - 70.2 ps; 74.4 and 63.3 ps
   * - clock-pin slew at TT
     - 36.0 ps
     - 36.0 ps
   * - SLVT share (own check)
     - 0.88% of 57,330 cells
     - 0.91% of 57,467 cells
   * - power at the virus workload (estimate)
     - 98.06 mW
     - 98.08 mW
   * - static drop, worst rail (estimate)
     - 1.415% (9.905 mV)
     - 1.415% (9.905 mV)
   * - wire
     - 903,628 um
     - 906,993 um
   * - standard-cell area
     - 9,665.9 um2
     - 9,684.0 um2

Setup at SS drops by 14.3 ps: the repair met +13.7 ps against placement estimates of the new nets, and the routed layout keeps +13.0 ps.

The SS path from the tag macros to the half-line registers (the two commands of ``make eco-paths``, run by hand on each layout with its views' SPEF): ``u_tag3.u_macro`` to ``half_line_half1[1]``, +28.5 ps on release 1.0 (run 15's rebuild) and +31.7 ps on release 1.1.

The layout after the ECO's route, with the added cells marked (eco/mark_cells.py; flops blue, gates and buffers red, enlarged):

.. image:: 16-eco-route/added-cells.png

What this leaves
----------------

- The route reroutes 80 held nets besides the 223 changed ones: 71 whose wires lay on or beside the new cells' M2 shapes, and 9 that the first round's markers named. Holding them would leave shorts under the new scan flops.
- The leaf clock nets of the new flops are routed whole; their old wires are not kept (W4).
- The 13 ``pclk`` flops all joined the one ``pclk`` chain (87 to 100 flops); the core chains stay within one flop of each other.
- ``way_off_reset_order`` stays a listed miss of the patched bench.
- ``make eco-views`` wrote release 1.1's GDS, LEF, netlist, Liberty and SPEF per corner (with via resistance) and SDC per mode to build/l1d-1.1/views/. Its IR maps and activity view (``make eco-handoff``) were not drawn from the passing sign-off run.
- The run was not a single ``make signoff`` from an empty build/: release 1.0 came from run 15's rebuild, and the ECO and its sign-off ran in the same clone by the commands above.
- Every timing, power and IR figure rests on the macros' typical-only model and stated power, so it is an estimate.
