Run 10: the closing run on the frozen outline
=============================================

Run 10 builds the frozen RTL (commit fc45869) from an empty build/ on the 287.4 x 229.92 um outline, with the tree changes below, and routes to the router's own end. build/ was emptied at the start. ``make place`` built the first five stages, the tree trials below read its placed database in folders of their own, and ``make finish views macro-libs`` then continued in the same build/ from the tree onward with the scripts of commit 9203053. The stage stamps show that no stage before the tree was built again.

Clock tree
----------

Run 08's routed skew was 109.0 ps at SS against 80. The placement estimate of the same tree method on this outline reads 74.1 ps, so routing seemed to add about 35 ps to what the tree stage sees (on run 10's routed layout it did not, see Skew on the routed layout). Ten trees were built from the same placed database, each read with ``scripts/check_skew.tcl`` (placement estimate, clock wires as M5) and with ``scripts/clock_sinks.tcl``, which lists every clock pin with its arrival, slew and branch.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 09's tree
     - skew at SS, flops and macros
     - skew at FF
     - earliest and latest sink at SS
   * - 0
     - none (run 09's method, macro lead 35 ps)
     - 74.1 ps
     - 67.6 ps
     - ``u_tag0`` 414.2, ``beat_count[2]`` 488.2 ps
   * - 1
     - each branch more than 15 ps after the median flop hung on an earlier tree net (251 branches), early gated branches delayed to the median
     - 113.7 ps
     - 87.6 ps
     - ``s3_half`` 406.3, ``g_set[53].state[0]`` 520.0 ps
   * - 2
     - trial 1 with ``-balance_levels``
     - 113.7 ps
     - 87.6 ps
     - identical to trial 1
   * - 3
     - trial 1 with a sink cluster diameter of 35 um
     - 143.3 ps
     - 90.3 ps
     - ``s3_half`` 389.4, ``entry_data[1591]`` 532.7 ps
   * - 4
     - 87 branches more than 25 ps after the median moved earlier, flops on the trunk moved to leaf nets, macro lead 20 ps
     - 139.1 ps
     - 94.1 ps
     - ``s3_byte_enable[3]`` 363.2, ``beat_count[2]`` 502.3 ps
   * - 5
     - trial 4 with a macro lead of 10 ps
     - 137.2 ps
     - 92.5 ps
     - as trial 4
   * - 6 (kept)
     - flops on the trunk given a BUFx2 of their own, macro lead 20 ps
     - 73.8 ps
     - 61.4 ps
     - ``s3_half`` 418.1, ``bist_mismatch[11]`` 491.9 ps
   * - 7
     - trial 6, and each ungated leaf buffer more than 12 ps before the 75th percentile gets a buffer of its own master in front (288 leaves); tree stage without repair
     - 99.7 ps (83.4 over flops)
     - 81.4 ps
     - ``u_tag2`` 410.8, ``beat_count[0]`` 510.5 ps
   * - 8
     - trial 6 with a sink cluster diameter of 35 um, without repair
     - 116.8 ps
     - 100.3 ps
     - ``s3_half`` 416.5, ``beat_data[572]`` 533.3 ps
   * - 9
     - trial 6 with BUFx8 and BUFx12f alone in the tree (no BUFx4), without repair
     - 73.1 ps
     - 62.2 ps
     - ``color[605]`` 420.2, ``bist_mismatch[11]`` 493.2 ps

Every move of a branch to an earlier net loads that net and delays all that lies under it. Trial 1 moved a quarter of the branches, and the branches left under the loaded nets became the new late tail (the tag-match state flops at 520 ps). ``-balance_levels`` changed nothing on this tree. A smaller cluster diameter gave more leaf buffers and a wider spread. Trial 4 moved the trunk flops to leaf nets whose arrival was read before the balance buffers went in, and they landed at 363 ps. The kept tree therefore leaves the branches as the builder and the delay buffers place them, and changes two things only:

- Three flops hung straight on an upper tree net (``clkbuf_5_13__f_clk_regs``) and on a wire buffer of the clock repair, with 121.0, 101.5 and 83.0 ps of clock-pin slew at SS. Those over 80 ps get a BUFx2 of their own. Their worst slew is now 83.0 ps on ``s3_half``, whose net gained macro clock buffers after the check. The buffer puts ``bist_mismatch[11]`` at 491.9 ps, the latest sink.
- The macro lead is 20 ps in place of 35, so the tag macros (414 to 434 ps in trial 0) are no longer the earliest sinks. The macros now lie at 431.9 to 463.4 ps. The hookup picks the tree net nearest in arrival, and the tag macros end up 10 to 19 ps after their drivers.

In trial 6 the flops behind clock gates arrive at 451.9 ps on average and the ungated ones at 433.0 ps, because only gated branches are delayed. Trial 7, run beside the route, gave the early ungated leaves a buffer of their own master: the two means became equal (454.9 and 454.5 ps), but the flops still spread from 432.4 to 487.6 ps between the 1st and 99th percentiles, against 419.4 to 473.5 ps in trial 6, and the latest flop moved to 510.5 ps. Trials 8 and 9, also beside the route, changed the tree builder's own settings on top of trial 6. A smaller cluster diameter widened the spread, and a tree without BUFx4 left it where it was (421.2 to 476.6 ps between the 1st and 99th percentiles). The spread within each kind of branch, about 55 ps, is left by the tree builder, and no change to the balance or to the builder's settings tried here narrows it.

The branch balance that would move the late tail (``beat_count``, the line-buffer fill branches, the store-buffer byte gates at 473 to 486 ps) without loading the nets above it, for example with a buffer of its own at each moved gate, was not built in this run.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - after the tree: setup at SS, hold at SS and FF
     - +7.0, +14.9 and +7.9 ps
     - +4.6, +21.0 and +7.9 ps
   * - after global route: setup at SS, hold at SS and FF
     - +20.7, +17.4 and +10.0 ps
     - +11.5, +10.0 and +10.0 ps
   * - overflow, utilization
     - 0, 53%
     - 0, 53%
   * - repair at global route
     - 203 s
     - 660 s

The worst setup path after global route runs from ``s2_set[2]`` to the victim-line register of the L2 link, ``u_l2_link.fb_victim_line[22]``, across the mid channel. Repair at global route aims at 25 ps of setup margin and reached 11.5 ps.

.. image:: 10-closure/layout-grt.png

Detailed route
--------------

The route runs on 12 threads with the iteration limit of 64, and nothing else of weight beside it. Its progress is read from make's output (``Completing N%``, ``Number of violations``, DRT-0267), because the router's log file is written in large blocks.

.. list-table::
   :header-rows: 1

   * - iteration
     - markers at its end
     - elapsed
     - CPU time
     - peak memory
   * - 0
     - 26,109
     - 46:04
     - 8:40:00
     - 35.2 GB
   * - 1
     - 3,941
     - 69:09
     - 13:09:59
     - 39.2 GB
   * - 2
     - 2,430
     - 41:47
     - 7:13:18
     - 39.2 GB (peak of the route)
   * - 3
     - 64
     - 21:35
     - 3:39:30
     -
   * - 4
     - 13
     - 6:06
     - 0:18:40
     -
   * - 5
     - 2
     - 1:30
     - 0:01:47
     -
   * - 6
     - 2
     - 1:20
     - 0:01:30
     -
   * - 7
     - 0
     - 7:07
     - 1:14:12
     -
   * - all
     - 0
     - 3:14:47
     - 34:19:02
     - 39.2 GB

The route ended after its eighth iteration with no marker (``Number of violations = 0``, ``Complete detail routing``), 897,645 um of wire and 751,898 vias. The last two markers, a short on M2 and a spacing on M3, stood through iterations 5 and 6 and went in iteration 7. After the third iteration the markers were still mostly on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     60      0     21      0      2      0      4
   EOL                  0    189      0     33      0     10      0      1      0      1      0
   Metal Spacing        4     53      0    317      0     42      0      8      0      3      0
   Recheck              3    234      0    192      0     23      0      0      0      0      0
   Short                0    121      8     74      0     23      0      0      0      0      0
   eolKeepOut           0    834      0    119      0     44      0      3      0      3      0

The first two iterations leave about as many markers as run 09's (25,622 and 4,148), but each took about twice as long, with about twice the CPU time (8:40 and 13:10 hours against 4:48 and 6:44). Synthesis to placement took 18 minutes here and about 20 in run 09, on 4 threads, so the stages before the route are not slower. The cause of the slower route was not found. Memory peaked at 39.2 GB of the 47 GB, in the second iteration as in run 09.

Global-route trial for the next route
-------------------------------------

Run 09's markers after the second iteration lay mostly on M2 (1,512 end-of-line keep-outs, 350 end-of-line spacings, 161 shorts) and M3 (560 spacings), in the dense standard-cell areas, while the global route left M6 and M7 at 13% and 8% of their capacity. A trial global route from run 10's tree database kept more of M2 and M3 spare (layer adjustments of 0.5 on M2 and 0.4 on M3 in place of 0.25, which stays on M4 to M7):

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - trial
   * - M2 and M3 demand (global-route units)
     - 334,663 and 480,626
     - 258,812 and 417,354
   * - M4 to M7 demand
     - 746,719
     - 904,210
   * - wire, overflow
     - 1,023,751 um, 0
     - 1,039,808 um, 0
   * - setup at SS, hold at SS and FF after repair
     - +11.5, +10.0 and +10.0 ps
     - +5.7, +26.4 and +10.0 ps
   * - global route and repair
     - 77 s and 660 s
     - 274 s and 748 s

The trial moves 23% of the M2 demand and 13% of the M3 demand to the upper layers for 1.6% more wire and 5.8 ps of setup. Whether it shortens the detailed route can only be judged on a route, which did not run.

The trial setting is not taken into flow/grt.tcl yet. Run 10's route converges with the setting it started with (see Detailed route), and its global-route database stays valid for the stages after it only while flow/grt.tcl is unchanged. The setting is the first change to try when the route time has to come down.

Timing after the route and the ECO stage
----------------------------------------

The flow's extraction after the route (the kit's rules, one set for every corner) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - after global route (estimate)
     - after detailed route
     - after the ECO stage
   * - setup at SS
     - +11.5 ps
     - -7.9 ps (TNS -10.7 ps)
     - +6.8 ps
   * - hold at SS
     - +10.0 ps
     - -13.6 ps
     - -4.7 ps
   * - hold at FF
     - +10.0 ps
     - -3.6 ps
     - -0.9 ps
   * - slew and capacitance misses
     - 0
     - 0
     - 0

The ECO stage swapped 19 cells (16 to SLVT for setup, 3 buffers to RVT for hold) and took 3 minutes. Two hold misses remain, and a threshold swap cannot mend either:

::

   SS  -4.718  scan_in[11] -> u_store_buffer.entry_data[1191]$_DFF_P_/SI
   FF  -0.915  u_l2_link.fb_line[31]$_DFF_P_ -> u_tag1.u_macro
   FF  -0.545  u_l2_link.fb_line[20]$_DFF_P_ -> u_tag1.u_macro

The first is the scan input's port path to the head of its chain, a flop behind a store-buffer byte gate clocked at 428.7 ps against a port budget anchored to the mean register arrival. Sign-off times scan_in in shift mode, and in functional mode with the load-store budget, so its figure may differ from the flow's, in which ``scan_en`` is left free. The second is the tag macro ``u_tag1``, which the kept tree clocks 13.7 ps after its drivers (the hookup found no tree net of the wanted arrival within 100 um), so the macro's 50 ps hold falls on the data path. Both need a hold buffer, an ECO with a new cell and an incremental route, which the ECO stage does not yet do.

Skew on the routed layout
-------------------------

``scripts/check_skew.tcl`` on the final database with the SPEF of the ECO stage's extraction:

::

   corner clock sinks           count      min     mean      max     skew
   SS     clk   flops           11359    397.9    429.3    471.0     73.1
   SS     clk   flops, macros   11371    397.9    429.4    471.0     73.1
   FF     clk   flops           11359    244.3    263.5    310.6     66.3
   FF     clk   flops, macros   11371    244.3    263.5    310.6     66.3
   PASS skew clk flops and macros SS 73.1 ps, FF 66.3 ps (limit 80 ps), late arrivals, from build/l1d/6_2_eco_extracted.spef

The routed skew equals the tree stage's estimate (73.8 ps at SS), where run 08's routed tree read 35 ps more than its estimate. The routed insertion is about 20 ps shorter than estimated (mean 429.3 ps against 448.9), and the late tail that run 08 showed on the ``g_fill[1]`` branch did not appear. The earliest flop is ``u_pipe.g_window[1].offset[8]`` and the latest ``u_line_buffers.fill_half[849]`` at SS and ``beat_count[0]`` at FF. The macros sit from 26.4 ps ahead of their drivers (``u_data_w0_h0``) to 25.5 ps after them (``u_tag3``), where 20 ps ahead was planned, and the tag macros that sit after their drivers carry the hold misses at FF above.

.. image:: 10-closure/layout-routed.png

Sign-off checks on the layout
-----------------------------

The full sign-off run did not fit in the time left after the route. Sign-off's layout and timing groups were run on the final database and GDS, each with an output folder of its own (``signoff run signoff/l1d.toml --only routing,drc,lvs -j 3`` and ``--only slack,clocks,electrical -j 3``):

::

   FAIL  lvs          7 of 8 items passed, 399 s
           fail pending/*: nothing fails under the pending row l1d:lvs: remove the row
   FAIL  routing      5 of 6 items passed, 1422 s
           fail pending/*: nothing fails under the pending row l1d:routing: remove the row
   PASS  electrical   13 of 13 items passed, 548 s
   FAIL  slack        39 of 42 items passed, 549 s
           fail setup/func/SS: -0.005845 ns (at least 0), ls_req_pc[3] to u_pipe.g_window[1].color[1]$_DFF_P_/D; 4 of 25753 endpoints miss, by 0.01439 ns in all
           fail hold/func/FF: -0.000915 ns (at least 0), u_l2_link.fb_line[31]$_DFF_P_/QN to u_tag1.u_macro/wd_in[23]; 2 of 25750 endpoints miss, by 0.00146 ns in all
           fail hold/shift/FF: -0.000915 ns (at least 0), u_l2_link.fb_line[31]$_DFF_P_/QN to u_tag1.u_macro/wd_in[23]; 2 of 25750 endpoints miss, by 0.00146 ns in all

Routing and LVS pass on run 10's layout, and failed only on the rows that run 08 had left in signoff/pending, which are now removed. The flow's hold miss on ``scan_in[11]`` at SS does not appear in sign-off, which holds ``scan_en`` in each mode. Sign-off's setup miss lies on the port ``ls_req_pc``, which feeds the color predictor directly, 12.6 ps below the flow's figure for the same layout, and its hold miss is the flow's path into ``u_tag1``. The DRC and clocks checks had not ended when this record was written, and the full sign-off run, power and IR have not been run on this layout.
