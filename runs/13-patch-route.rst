Run 13: the patch stage routed with the other nets held
======================================================

Run 13 closes the last open check of run 12, clocks, on the same layout. The ECO stage with new cells (``make patch``) gives ``s3_half/CLK`` a buffer of its own, and its detailed route now holds every net that the repair did not change. It starts from run 12's threshold-swap ECO stage (build/l1d/6_2_eco.odb), which rests on run 10's route, built from an empty build/ with the scripts of commit 9203053. Their stamps still matched, so nothing before the patch stage was redone.

The repair
----------

The repair run read the extraction of run 12's layout with the platform's via resistances, and found one register clock pin over 60 ps at SS on a net that drives clock buffers: ``s3_half$_DFF_P_/CLK`` at 86.8 ps on ``clknet_5_13__leaf_clk_regs``. This net runs from its BUFx16f driver at (112.1, 139.1) um to leaf buffers at (195.4, 96.1) and (174.8, 128.5) um, and the flop hangs on it on the way. Sign-off's TT extraction of run 12 gives 123.2 and 109.3 ps at those two buffer inputs, which the clock-pin check does not judge, and 80.2 ps at the flop. The driver is already a BUFx16f and the slew comes from 32.7 fF of wire, so the flop gets a BUFx4 beside it.

From build/l1d/reports/6_3_patch.txt::

    before: SS 5.3 7.3 FF 206.7 4.2 (corner, worst setup, worst hold in ps)
    register clock pins on upper tree nets over 60 ps at SS, each given a buffer: 1
      {s3_half$_DFF_P_/CLK} 86.8 clknet_5_13__leaf_clk_regs
    after repair, before routing (parasitics of changed nets estimated): SS 11.0 7.3 FF 206.7 4.2
    cells added 1, resized 3, removed 0
    cells that the legaliser moved among those not changed: 0
    nets whose wires were removed for rerouting: 13

Setup repair to its 10 ps margin moved two cells to SLVT (``place7243``, ``_77652_``) and turned the hold buffer ``hold13759`` into a BUFx4 SLVT. Hold needed nothing, since run 12's swaps had left 4.2 ps at FF.

Why the router reworked the whole die
-------------------------------------

Given the repair's database as it is, the installed router reads the guides of all 58,936 nets and routes every one of them in its first iterations, over the whole die. In run 12 this took 38.5 minutes an iteration on 12 threads and stopped at DRT-1231 on an untouched flop. The sign-off command's notes on closing (``signoff help closing``, section ECOs) describe holding the other nets as special wires and routing only the changed ones. The route step is now flow/patch_route.py, run by ``openroad -python``:

- each signal net that keeps its wires becomes a special net in a scratch copy of the database, whose special wires copy its segments, vias and the router's patches (58,899 nets: 619,999 segments, 750,939 vias and 107,344 patches, in 38 seconds);
- the router routes the 13 changed nets against those fixed shapes;
- their wires are appended to a second copy of the database, read untouched from the same file, and that copy is written out.

Three faults of the router had to be worked around on the way, each seen once in a scratch run:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - seen
     - handling
   * - ``[ERROR DRT-0218] Guide is not connected to design for net _07317_``, on held nets, whose guides the router still reads
     - the held nets' guides are removed in the scratch copy
   * - ``Signal 11`` in ``odb::dbITerm::setAccessPoint``, from ``drt::io::Writer::updateDbAccessPoints``, at the end of the route
     - the stored access points are cleared in the scratch copy before the route
   * - every held net had lost its wires in the scratch copy after the route (``_00001_``: 37 entries before, none after)
     - the scratch copy is never written; the output is the second copy

A marker that the router cannot clear lies between a new wire and a held one. Such a held net is released in the next round: its wires are removed and it is routed too, with guides along its old wires and over its pins. Released in the same session as the first route, their pins were reported as not covered by guides (DRT-0215) and the router stopped (DRT-0218), both with the stored guides and with guides drawn along the old wires and over the pins, so each round is an OpenROAD run of its own on a fresh copy, and the Makefile runs the rounds.

.. list-table::
   :header-rows: 1

   * - round
     - routed nets
     - markers after iterations 0, 1, 2 and last
     - time of the route
     - held nets named by the markers
   * - 1
     - 13
     - 211, 22, 17, 5 (after 10)
     - 5.8 minutes
     - ``_01315_``, ``data_rdata_w3_h1[196]``
   * - 2
     - 15
     - 216, 19, 15, 2 (after 10)
     - 5.2 minutes
     - ``net7244``
   * - 3
     - 16
     - 220, 18, 13, 0 (after 3)
     - 4.1 minutes
     - none

The stuck markers were shorts on M3 and then M2 at (244.2 to 244.8, 97.3 to 100.1) um, where ``net7245``, the input of the swapped buffer ``place7243``, runs among the read-data wires of the data macro ``u_data_w3_h1``, and a spacing marker with end-of-line keep-outs on M2 at (21.33, 177.83) um on ``net8792``, an input of the swapped ``_77652_``. Both are long nets with many loads, rerouted only because their cells changed flavour: the repair counts a net as changed when a pin's master changes, although a swap within one footprint keeps the pins where they are. The whole step took 17.9 minutes (15:19 to 15:37) with a peak of 9.0 GB; every held net's wire in the output is the same as before, entry for entry, and all 16 rerouted nets have wires. From build/l1d/reports/6_3_patch.txt::

    route step (flow/patch_route.py), round 3:
      nets routed: 13 changed and 3 released ['_01315_', 'data_rdata_w3_h1\\[196\\]', 'net7244']
      detailed route on 12 threads, 10 iterations at most: 4.1 minutes, violations 0
      held nets whose wires differ in the output copy: 0
      rerouted nets whose wires went to the output copy: 16, left without wires: 0
    after: SS 7.9 7.3 FF 206.7 4.2
    after: register clock pins over 60 ps at SS: 12

The twelve pins over 60 ps at SS in the report run are the 12 macro clock pins (64.0 to 64.8 ps), which sign-off judges at TT and passed in run 12. ``s3_half/CLK`` is no longer among them.

The routed picture of the patched layout, from the stage's report run (build/l1d/reports/6_3_patch.png, scaled down):

.. image:: 13-patch-route/layout-patched.png

Full sign-off
-------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit 9644e8c in a clean clone of the repository, with build/ linked to the kept build folder. Every stage stamp up to the patch stage matched, so it rebuilt fill, GDS and views from 6_3_patch.odb, ran the own checks and ``signoff run`` with six jobs (61 minutes), then ``make handoff``. It ended with **SIGNOFF FAIL**. Clocks now passes, and so do slack, LVS, IR and the other checks of run 12, but routing and DRC fail, and so does the own skew check. From build/signoff/l1d.log and build/signoff/own/skew.log::

    PASS  slack        42 of 42 items passed, 1236 s
    PASS  clocks       16 of 16 items passed, 2228 s
    FAIL  routing      4 of 6 items passed, 3565 s
            fail rules/Corner_Spacing/M2: 14 in .../routing/violations.txt: _00552_ and net8034 at 50.231 187.785 um, ...
            fail rules/Corner_Spacing/M3: 8 in .../routing/violations.txt: _00985_ and net8792 at 50.823 178.061 um, ...
    FAIL  drc          3 of 5 items passed, 3588 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (50.44, 173.48) in l1d, ...
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (50.82, 178.06) in l1d
    SIGNOFF FAIL l1d (not signed off): 25 passed; failed: routing, drc; ...
    FAIL skew clk flops and macros SS 85.4 ps, FF 77.3 ps (limit 80 ps), late arrivals, from build/l1d/views/l1d_SS.spef

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report.json)
     - run 12
     - run 13
   * - setup at SS, func
     - +5.4 ps
     - +7.9 ps
   * - hold at FF and at SS
     - +4.2 and +7.0 ps
     - +4.2 and +7.0 ps
   * - clock-pin slew at TT
     - 80.2 ps at ``s3_half/CLK``, open
     - passes (16 of 16 items)
   * - skew at SS (sign-off's clock_skew; own check)
     - 72.5 ps; passes
     - 84.2 ps; 85.4 ps, fails
   * - corner-spacing markers, M2 and M3 (routing check)
     - none
     - 14 and 8
   * - power at the virus workload (estimate)
     - 98.1 mW
     - 98.1 mW
   * - static drop, VDD and VSS (estimates)
     - 1.39% and 1.42%
     - 1.39% and 1.42% (9.91 mV on VSS)

The routing check's list of markers is kept as 13-patch-route/routing-violations.txt. All 22 corner-spacing markers lie between a rerouted net and a held one (for example ``net8034`` and ``_00552_``, ``net7245`` and seven read-data nets of ``u_data_w2_h1`` and ``u_data_w3_h1``). The router checks a new wire against special wires for spacing and shorts, but not for corner spacing, so its own count ended at 0. Most lie on the three long nets that were rerouted only because a cell on them changed flavour.

The skew moved because the route of ``clknet_5_13__leaf_clk_regs`` changed. Its wire is about as long as before (187 against 183 um) but has 48 vias between M3 and M4 against 23, and in the flow's extraction at SS the slew at the input of ``clkbuf_leaf_343_clk_regs`` rose from 128.2 to 154.5 ps. That leaf drives only ``u_line_buffers.beat_count[0..2]``, which now arrive at 483.3 ps, 12.4 ps later than before and 12.3 ps after every other sink (the next is 471.0 ps).

Fixes after the sign-off
------------------------

Three changes to the stage follow from this run (commits a7d51b1 and 3055638), and were each tried on this run's layout:

- flow/patch_check.py reads each round's output, in which every net is regular again, with the router's own checker (``drt::check_drc``) in a box 1 um around each rerouted net. On this run's layout it found the same 22 corner-spacing markers as sign-off's routing check, among 27 that touch a rerouted net, in 3.0 minutes. A held net that such a marker names is released in the next round; markers between rerouted nets alone send the route to its last round.
- A skew step times the routed layout at SS and moves each buffer that drives a clk sink later than the earliest sink plus 75 ps to its SLVT twin, which needs no new wire, in a fresh copy of the database. On this run's layout it swapped ``clkbuf_leaf_343_clk_regs`` alone: the latest sink moved from 483.3 to 471.4 ps and the skew from 85.4 to 73.5 ps, with the worst setup and hold unchanged (SS +7.9 and +7.3 ps, FF +4.2 ps of hold).
- The repair no longer counts a cell that only changes flavour as a change of its nets. The global router's incremental mode still dropped the wires of those nets (nine, among them ``net7245``, ``net8034`` and ``net8792``), so the route step routes every net that it finds without wires as well.

The stage with these fixes then ran once on run 12's layout (``make build/l1d/6_3_patch.odb`` at commit 3055638). The repair gave the same cells as before and listed 4 nets; the route step found the 9 nets without wires and routed 13. Rounds 1 to 3 went as in run 13 (5, then 2, then 0 markers from the router), and the check of round 3 found the same 27 markers, which released 22 more held nets. The last round, with 34 released nets, did not converge: its markers went 580, 71, 72, 16 and then stayed between 11 and 23 (11 at iteration 40, all on M2: 2 spacing, 3 shorts, 6 end-of-line keep-outs) up to its 43rd iteration, 21 minutes in, when the run was stopped. No skew step or report ran, and the stage has no database from it. Releasing every held net that a marker names widens the route at each round, and at the read-data wires of ``u_data_w2_h1`` and ``u_data_w3_h1`` the released nets crowd each other; a route that keeps the flavour-swapped cells' wires instead of letting the global router drop them would avoid most of these nets in the first place.

Stage reuse and an empty build/
-------------------------------

Beside the sign-off, the stages up to global route were built again from an empty build/ at commit 9644e8c, to compare with run 10's kept databases. The netlist, floorplan, grid and both placement databases came out byte for byte the same. 5_cts.odb differed only in the order of the three pins of ``net10762`` in the database (the DEF of both, with each net's pins sorted, is the same), and global route then reported 574,856 vias against 574,858. A make from an empty build/ therefore reproduces run 10's placement, but not its route exactly.

What this leaves
----------------

- The figures come from stages reused by their stamps, not from one make from an empty build/. Run 10 built everything up to the route from empty with the same scripts, and the tree stage does not repeat exactly (above).
- The fixed stage has not produced a routed database: its last round did not converge (above). Fill and GDS still start from run 12's layout by default, with clocks open.
- The tree and global-route stages still read the SDC before their parasitics. Only the ECO stages take the reference register as sign-off does.
- The route step relies on three workarounds of the installed router (above). A later router that keeps held special nets' regular wires, or routes only changed nets on a routed database, would make them unnecessary.
- The hold margin at FF is 4.2 ps. Flat timing at a top may read a block's hold some picoseconds worse than the block alone, which integration must allow for.
