Run 15: way disable as a functional ECO, and a rebuild of release 1.0
=====================================================================

Run 15 delivers release 1.1, way disable for yield repair, as a functional ECO on the routed database of release 1.0. The RTL in rtl/ and every stage up to the threshold-swap ECO stage stay as release 1.0 has them. The RTL and bench changes are eco/way_disable.patch, which ``make eco-src`` applies to a copy in build/l1d-1.1/src, and the netlist patch is eco/way_disable.tcl, run by make on build/l1d/6_2_eco.odb. Release 1.1 has its own sign-off configuration, signoff/l1d-1.1.toml, with the same locked limits and a ``[frozen]`` table.

The run started from a clean clone of commit 63657af, with build/ linked to an empty folder, where ``make finish views macro-libs`` built release 1.0 again (03:43 to 05:58). The clone was then brought to the commits of the ECO, whose stage stamps left every stage of release 1.0 in place, and ``make signoff SIGNOFF_ARGS=--record`` built the ECO, the views of both releases and both sign-offs. Each of its first three tries stopped in the ECO on a fault that was then fixed (below), and the third reached the end of the route. The route figures come from that third try, at commit fbce198.

The change
----------

``WAY_OFF`` at 0x00C holds one bit for each way. A write is refused while ``LOCKED`` is 1 or when all four bits are 1. An accepted value is pending until the core takes it in the last cycle of its reset sweep, through a qualified crossing whose enable is the write's request flag synchronized into ``clk``. A read returns the mask in force through a two-flop synchronizer on each bit. ``presetn`` alone clears the request flag and nothing else, and ``rst_n`` alone keeps the mask. Only a core reset while the core domain still sees the APB reset, as at power-on, sets every way on. An off way's valid bit is cleared ahead of its AND with the tag compare, so it never hits, and the BIST compare keeps the raw bit. In victim choice an off way counts as blocked, and the tree pseudo-LRU skips off ways.

The bench
---------

The patched bench adds eight runs. ``sh tb/run.sh`` in the patched copy passes 33 of its 34 runs. ``way_off_reset_order`` fails and is listed in the copy's tb/pending: a core reset asserted within about 20 ns of the release of ``presetn`` alone still sees the APB reset through ``u_apb_reset_released_sync``, counts as a reset of both domains and turns every way on (12 ns: the mask reads 0x0 where 0x2 was in force; 25 and 40 ns keep it). The Interface chapter, section Resets, states that window. A listed run that passes fails ``tb/run.sh``, which a run of ``hits`` listed by hand showed (``FAIL (passes, so its row in tb/pending must go)``, exit 1).

Sign-off's bench for release 1.1 takes the twelve runs of the patched design file, in which ``way_off_ctrl`` and ``way_off_refused`` replace ``credits`` and ``drain``, because they read only the ports. On the patched copy, ``signoff run signoff/l1d-1.1.toml --only design,bench,coverage,mutants`` passed: coverage 99.378% of lines and 99.07% of branches, mutants 27 of 30 and 20 of 20, with mutants of the new logic in the draw (the ``way_blocked | way_off`` term, the refused write's ``apb_pslverr`` and the APB reset synchronizer, all caught).

The netlist patch
-----------------

The patch adds 21 flops, named as synthesis names them in the patched RTL's netlist so that equivalence pairs them, and about 120 gates. It finds every object by name or by structure:

- the valid bit of each tag macro (``rd_out[26]``) keeps its raw net for the gates whose fan-out ends only in the BIST mismatch registers, and every other load moves to a new AND with the way's enable;
- each replacement bit is traced from ``u_tag_match.staged_old[k]/D`` back through buffers and inverters to the gate that forms it, and every load of that tree other than the set-state registers moves to the new bit of its polarity;
- the blocked ways are the outputs of five gates of release 1.0's synthesis (``_47603_``, ``_47624_``, ``_51108_``, ``_47926_``, ``_47645_``), which take an OR with the way's off bit or an AND with its enable.

ABC spreads one RTL signal over several gates, so a patch at the first gate found is not enough. The first trial, with only one gate for each blocked way and the replacement bits in one polarity, failed equivalence on 208 registers (fill buffers, park reasons, the replacement command). eco/copies.py simulates release 1.0's flattened netlist on random words, once with free bits drawn uniformly and once with most bits following a shared word, so that set compares match, and lists the gates whose outputs equal each signal or its inverse in both runs. It found the second copy of way 2's blocked signal (``_47926_``) and the inverted replacement tree; synthesis buffers that the floorplan had removed made up the rest of its list. With those, ``signoff run signoff/l1d-1.1.toml --only equiv`` passed 6 of 6 on the patched, globally routed database of run 14's layout, and so did rtl, frozen, crossings, size, structure and gatesim (24 of 24).

Timing of the patch
-------------------

The ECO's repair reads the start database's extraction for every net that kept its pins and placement estimates for the new and changed nets, and may buffer only those nets and resize only the cells on them. In the second try the repair stopped at +1.1 ps of setup at SS on the victim-tag path from the set read through ``_50258_`` to ``u_l2_link.fb_victim_line``, which crossed three new gates. The pair bit is now written as ``~(off2 & off3) & (lru0 | (off0 & off1))``, which differs from the first form only with all four ways off, a value that ``WAY_OFF`` refuses, and each of its polarities is one AOI21 or AO21 behind the read. From the third try's build/l1d-1.1/reports/eco.txt::

    before: SS 27.3 7.4 FF 201.6 2.9 (corner, worst setup, worst hold in ps)
    valid bits masked: hit and victim loads moved, of all loads, by way: 4/6 4/6 4/6 6/8
    replacement bits: victim loads moved, of all loads, by bit: 56/73 2/19 1/18
    clk: 8 flops on clknet_leaf_95_clk_regs, latest sink 411.6 ps, driver 13.9 um from the flops' mean place
    pclk: 13 flops on clknet_3_3__leaf_pclk, latest sink 77.2 ps, driver 12.0 um from the flops' mean place
    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 758 757 758 758 758 758 758 758 758 758 757 757 757 757 100
    after the patch: SS -5.1 -26.1 FF 201.6 -20.1
    after repair: SS 13.7 7.4 FF 201.6 2.9
    cells added 140, resized 2, removed 0, moved 0
    nets to route: 217

(The report is the one of the patch run after the third try, at commit 7d79772, whose ECO script is the same.) The 140 cells are the 21 flops, 91 gates of the patch and 28 buffers of the repair, 8 of them hold buffers (HB4xp67) on the scan inputs next to new flops. The two resized cells are ``_51088_`` and ``_51090_`` of the replacement-bit tree, moved to SLVT in place. The eight new ``clk`` flops joined eight different core chains of 757 flops, so the core chains stay within one flop of each other. The 13 ``pclk`` flops joined the only ``pclk`` chain, which grows from 87 to 100.

The cells that the patch and its repair add, marked on the die (eco/mark_cells.py on the instance lists of the start and of the patched database before detailed route; flops blue, gates and buffers red, enlarged): the APB side lies by the read data registers in the south-west, the sweep-end gates by the sweep counter, and the mask flops and the valid, replacement and blocked gates beside the tag compare west of the keep-out.

.. image:: 15-way-disable/added-cells.png

The route
---------

The changed nets were routed by the patch stage's route step (flow/patch_route.py), with every other net held as special wires, and each round's output was read by the router's own checker around the rerouted nets (flow/patch_check.py). From build/l1d-1.1/reports/6_3_patch.txt:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed (changed and released)
     - router's markers at its end
     - checker's markers on rerouted nets
     - held nets released for the next round
   * - 1
     - 221 and 0
     - 4 (after 10 iterations)
     - not checked
     - 3
   * - 2
     - 221 and 7
     - 0
     - 44 (24 corner spacing, 16 shorts on M2)
     - 35
   * - 3
     - 221 and 42
     - 0
     - 28
     - 23
   * - 4 (to the router's end)
     - 221 and 65
     - 4 (from iteration 6 to 64)
     - 20
     - none, the last round

The route did not converge. The router sees the held nets' special wires for spacing and shorts in its own search but reports none of the 44 markers that its checker finds against them once every net is regular again, most of them corner spacing on M2 and M3 in the APB corner and beside the tag-compare logic. Releasing every held net that a marker names widened the route from 221 to 286 nets, which is more than the changed nets, and left 20 markers, as the patch stage's route had done on run 12's layout (runs/13-patch-route.rst). The two leaf clock nets that take the new flops (``clknet_leaf_95_clk_regs`` and ``clknet_3_3__leaf_pclk``) were routed whole, because the route step can hold a net or route it whole but cannot keep a net's old wires and add a branch. The plan's rule that their old wires stay is therefore not met.

The skew step then timed the routed layout at SS with the platform's via resistances::

    skew step: clk sinks 11379, earliest 403.7 ps, latest 479.1 ps, skew 75.4 ps at SS, target 75.0 ps
    skew step: after 6 swaps, latest 478.1 ps, skew 74.4 ps at SS; slack before SS 13.6 -8.2 FF 201.4 -16.1, after SS 13.6 -8.2 FF 201.4 -16.1

It moved six leaf buffers of the gated fill-line clock to SLVT. Setup at SS is +13.6 ps, but hold misses by 8.2 ps at SS and 16.1 ps at FF. The repair had fixed hold against placement estimates of the new and changed nets (+2.9 ps at FF), and the routed nets, the 65 released nets among them, read differently once extracted. The paths were not reported in this run, because the apply step after the skew step stopped: it looked up the swapped buffers under the timer's names, which drop the database's escapes (``clkbuf_leaf_8_u_line_buffers.g_fill[0].fill_clk``), and found none. That is fixed in commit 7d79772. Make then redid the ECO from its extraction, since that rule depends on flow/patch.tcl, and the route of a fourth try did not end before this record.

Faults of the three tries, each fixed in the commit named:

.. list-table::
   :header-rows: 1

   * - try
     - stopped at
     - fix
   * - 1 (commit b1cae78)
     - none; stopped by hand after its repair read +1.1 ps of setup at SS on the victim-tag path
     - the pair bit as one gate behind the read (commit c0290d2, see Timing of the patch)
   * - 2 (c0290d2)
     - route round 2: ``eco_net_181``, ``183`` and ``187`` had only a driver, so the router left them without wires
     - no gate for a polarity that no pin reads, and a sweep of gates without a reader (fbce198)
   * - 3 (fbce198)
     - apply step after the skew step, above
     - lookup under the escaped name (7d79772)

Sign-off
--------

Sign-off of release 1.1 did not run on a routed database in this run: the third try stopped before fill, and there was no time for the fourth. On the globally routed database of the patch, before detailed route, ``signoff run signoff/l1d-1.1.toml --only ... -D eco_odb=build/l1d-1.1/6_4_patch_grt.odb`` passed equiv (6 of 6), rtl (6 of 6), frozen (6 of 6, with the 21 new flops under ``except`` for the clock tree), crossings (9 of 9), size, structure and gatesim (24 of 24, the twelve runs on the synthesised and the final netlist, ``way_off_ctrl`` among them). That was run 14's layout at commit 137f92d for equiv, rtl, frozen, crossings, size and structure, and equiv again at c0290d2 and fbce198.

Rebuild of release 1.0
----------------------

``make finish views macro-libs`` in the clean clone rebuilt release 1.0 from an empty build/ in 2:15 hours (03:43 to 05:58). Its netlist, floorplan, grid and placement databases are byte for byte run 14's; its tree database is not, and from there on every stage differs. The detailed route converged in five iterations (21,468, 2,717, 1,351, 23 and 0 markers) in 1:36 hours on 12 threads, with a peak of 38.8 GB. ``signoff run signoff/l1d.toml -j 4`` on it ended in SIGNOFF PASS, 29 checks passing, the lock check among them, and its record check matched all 21 figures of signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 14
     - run 15 rebuild
   * - setup at SS
     - +24.6 ps
     - +27.3 ps
   * - hold at FF and at SS
     - +3.3 and +9.3 ps
     - +3.0 and +7.4 ps
   * - skew (sign-off's clock_skew)
     - 71.3 ps
     - 70.5 ps
   * - clock-pin slew at TT
     - 37.0 ps
     - 36.0 ps
   * - power at the virus workload (estimate)
     - 98.1 mW
     - 98.1 mW
   * - static drop (estimate)
     - 1.42%
     - 1.415%
   * - wire and vias
     - 903,565 um and 718,647
     - 903,628 um and 719,341

Four runs of the tree stage on run 14's placement showed the cause. The two default runs wrote databases that differ from each other and from run 14's, with the same cells, places, nets and pins in another object order (a dump of each, sorted, is the same). The two runs under ``setarch -R`` wrote identical databases. OpenROAD orders some objects by address, so the order, and with it the later stages, follows address randomization. The Makefile now runs OpenROAD with it off (commit 64b4110), which leaves the scripts and the stage stamps unchanged. A whole build under it has not been repeated.

What this leaves
----------------

- Release 1.1 is not signed off. Its routed layout misses hold by 16.1 ps at FF and 8.2 ps at SS in the flow's extraction, and the route leaves 20 markers on rerouted nets. Two things follow for the next try: hold repair on the routed database with its extraction before the last route, and a route step that does not widen the route at each round.
- The two leaf clock nets of the new flops are routed whole, not kept with a branch added.
- The 13 ``pclk`` flops all joined the one ``pclk`` chain (87 to 100 flops); only the core chains stay within one flop.
- ``way_off_reset_order`` is a listed miss of the patched bench (above).
- The repair sequence with a planted fault (``repair_data``, ``repair_tag``) runs only in ``tb/run.sh``, since sign-off's macro models take no fault; gatesim ran ``way_off_ctrl`` and ``bist`` on the patched netlist.
- The views' SPEF now has via resistance (flow/view_timing.tcl), and the rebuild's views were written so; the views of release 1.1 were not written.
- The ECO's figures rest on the macros' typical-only model, so they are estimates.
