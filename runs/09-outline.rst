Run 09: the frozen outline, stage reuse by content and the router studied
========================================================================

Run 09 builds the frozen RTL (commit fc45869) from an empty build/ on the 5:4 outline of 287.4 x 229.92 um that the RTL freeze gave, with the flow of run 08 otherwise unchanged. Its detailed route may run up to 64 iterations and was stopped in the third (see Detailed router). What changed against run 08:

- The die is 287.4 x 229.92 um (flow/floorplan.tcl). The macro columns, spines, mid channel and keep-out at (95.8, 114.96) follow from the die size in the floorplan script. The floorplan check passes on the placed database, and the pdn stage wrote the feed points of 24 bumps, 13 VDD and 11 VSS, to signoff/l1d.bumps.toml.
- Each stage is redone by the content of its inputs. A stamp per stage holds the hashes of its scripts, netlist, SDC, settings, libraries and upstream database and the tool versions, and make rebuilds a stage only when its stamp changes (see Stage reuse below).
- Detailed route runs until no marker is left or 64 iterations have passed (flow/route.tcl), in place of one iteration.

The tree, global route and timing after them are placement and global-route estimates. IR and power are not yet run on this outline.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (280 x 224 um)
     - run 09 (287.4 x 229.92 um)
   * - cells after global route, standard-cell area with macros
     - 57,749, 33,630 um2
     - 57,362, 33,642 um2
   * - utilization after global route
     - 55.9%
     - 53%
   * - after the tree: setup at SS, hold at SS and FF
     - +2.8, +13.1 and +6.9 ps
     - +7.0, +14.9 and +7.9 ps
   * - slew misses after the tree
     - 0
     - 3 pins at 382 ps against 320 (``_81948_`` to ``_81950_``), repaired at global route
   * - after global route: setup at SS, hold at SS and FF
     - +2.1, +15.7 and +10.0 ps
     - +20.7, +17.4 and +10.0 ps
   * - global-route wire, overflow
     - 1,000,640 um, 0
     - 1,023,015 um, 0

Stage times on 4 threads: synthesis 2 minutes, placement with the floorplan and grid about 20 minutes, tree 8 minutes, global route 4 minutes of which repair takes 203 s.

.. image:: 09-outline/layout-grt.png

Stage reuse
-----------

Run 08 kept run 07's databases because their files were older than the scripts, so file dates decided what was rebuilt. Each stage of the Makefile now depends only on ``build/l1d/stamps/STAGE.sum``, whose recipe runs on every call, hashes the stage's inputs with sha256sum and replaces the stamp only when the hashes differ. Fill and the GDS (flow/finish.mk) work the same way. The views are still made by date.

On a copy of the run 09 build with every file given a new date by ``touch``, ``make grt`` redid nothing. With one comment line added to flow/grt.tcl, it printed ``stage 6_1_grt: inputs changed, stage is redone`` and rebuilt global route and no earlier stage. In this build, ``make grt`` after global route redid nothing.

Detailed router
---------------

The machine has no swap space (``free`` reports 0), so run 08's first iteration cannot have been slowed by swapping. Its log gives, for the first iteration on 12 threads, 54:46 elapsed and 10:35 hours of CPU time, and a peak of 32.3 GB. Memory rose from 2.7 GB to 14.6 GB during the first 10%, so it grows with the area routed more than with the thread count. A second 4-thread trial from run 08's global route, run beside other jobs, reached 40% of the first iteration in 38:44. Two trials and a probe side by side ran the machine out of memory and the kernel stopped a 25 GB router process, so one router at a time is the rule on this machine.

Run 08's first iteration left 26,012 markers. By type they are mostly on M2: 8,646 end-of-line keep-outs, 2,872 rechecks, 2,347 shorts and 1,655 end-of-line spacings, with 1,487 spacings on M3. By region, from the marker coordinates against the floorplan, 10,774 lie in the front end west of the keep-out, 10,682 in the mid channel, 1,794 and 1,273 in the two way-mux spines, 1,022 in the tag column and 61 over macros. The markers therefore lie in the dense standard-cell areas, at pin access on M2 and M3, and not at the macro pin walls. The route used 877 mm of wire, 276 mm on M3 and 175 mm on M2, and 767,557 vias, of which 463,000 are M2 to M3.

The router's first iteration rips up and routes every net, and so do the next ones in the installed router's schedule before it turns to the regions with markers, so a second iteration of about the first one's length was expected. Run 08's second iteration was stopped at its first 10%. Run 09's route, on 12 threads with nothing else of weight beside it, was read iteration by iteration from the router's output:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers at its end
     - elapsed
     - CPU time
     - peak memory
   * - 0
     - 25,622
     - 25:08
     - 4:48:52
     - 35.1 GB
   * - 1
     - 4,148
     - 35:00
     - 6:43:31
     - 38.6 GB
   * - 2
     - 3,024 at 50%
     - 12:30 to 50%
     - not reached
     - 37.0 GB so far

The first iteration leaves the same kinds of markers as in run 08 (8,538 end-of-line keep-outs, 3,030 rechecks and 2,287 shorts on M2, 1,666 spacings on M3) in half the time and CPU time. The second removes 84% of them:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     85      0     42      0      3      0      6
   EOL                  0    352      0     46      0     37      0      4      0      0      0
   Metal Spacing       12    120      0    560      0     95      0     16      0      3      0
   Recheck              5    350      0    256      0     30      0      0      0      0      0
   Short                0    161      5     72      1     35      0      3      0      1      0
   eolKeepOut           0   1512      0    165      0    147      0     21      0      3      0

The route was stopped in the third iteration, at 3,024 markers, so that the machine was free for other work, and no routed database was written. The trend shows a route that converges: each iteration after the first works only where markers are left, and their count falls by a factor of six and then keeps falling. Whether run 08's first iteration took twice as long because of the trials that ran beside it, or because of its smaller die, was not established. The peak of 38.6 GB leaves about 9 GB for anything else on this machine.

ECO stage and incremental routing
---------------------------------

The ECO stage assumes that a detailed route on a routed database reroutes every net. A probe tested the incremental mode on run 08's routed database (scripts/eco_incremental_probe.tcl). It inserted one BUFx2 ahead of one sink of a scan flop's output net, ran ``global_route -start_incremental`` and ``-end_incremental`` around the change, removed the wires of the two changed nets and ran ``detailed_route``. The router walked the whole die (``Completing 10%`` and onward, 52 minutes, 25 GB) and then stopped with DRT-1231, no access point, on a pin that the change did not touch, ``u_store_buffer.entry_data[42]$_DFF_P_/D``. Run 08's earlier trial of a second detailed route on the routed database stopped with the same message. On the installed version and with this sequence the route is therefore not incremental, and the ECO stage keeps to threshold swaps. Removing the wires of the nets at the failing pins as well and routing again was not tried.

Data flow
---------

scripts/unit_map.py gives each placed cell the unit of its own name, of the net that it drives, or of the nearest named cell in the netlist, and writes a table and a picture with each unit in its own color. For combinational logic the split is an estimate. Run 09's placement:

::

   unit              cells  area um2  x mean  y mean       x 10%..90%       y 10%..90%
   u_line_buffers     8631    1382.7   229.3   114.1    163.6..274.5      89.8..141.9
   u_store_buffer    10186    1824.2   139.6   121.8     73.3..199.5      94.9..146.5
   u_way_mux_h0       2263     305.6   153.6    89.1    144.7..162.7      31.7..131.6
   u_way_mux_h1       2054     283.0   237.2    85.0    225.3..251.1      35.5..114.6
   u_l2_link          3785     509.8    79.5   115.1     55.2..92.4       92.7..141.6
   u_tag_match        6209    1181.1    56.2    47.8     26.8..80.8       28.8..64.9
   u_color_pred       9205    1402.9    44.1   188.1     13.3..73.0      167.3..209.1
   u_pipe             5347    1090.0    33.2   120.4     10.1..57.3       73.6..153.2

.. image:: 09-outline/units-placed.png

The line buffers sit east, next to the L2 fill ports and the eastern data macros, and the way muxes sit in their spines. The store buffer spreads along the mid channel between the front end and the line buffers. ``u_l2_link`` sits in the front end at x = 55 to 92 um, away from the L2 request ports on the east edge. The same table on run 08's placement, with half-perimeter wire length by driving and receiving unit (723 mm in all), shows why:

- The data macro outputs to the way muxes are 2,048 nets of 93 um on average, 191 mm or 26% of the total. The four ways of a bit lie in two macro rows about 132 um apart, so this is set by the macro placement.
- Line buffers to data macros take 47.6 mm, store buffer to line buffers 27 mm and ports to line buffers 12.9 mm.
- ``u_l2_link`` has only 37 nets to its ports (3.4 mm) against 196 from ``u_pipe``, so the placer puts it beside the pipe.

The bundle of about 200 um along the mid channel is the roughly 120 request address and credit wires between the L2 ports on the east edge and the tags and pipe in the west, where the addresses come from. Moving ``u_l2_link`` east would move the same wires to its pipe side. A region constraint was therefore not set. A per-row pre-mux of the data macro outputs would shorten the largest group of wires and is left open, since it changes the frozen RTL.

Not run
-------

The clock-tree plan of the review (gated and ungated branches balanced, the macro hookup inside the balance, the clock slew limit in the tree builder), the setup and hold margins for the converged route, the ECO stage, fill, GDS, views, IR and sign-off were not run on this outline. The tree is run 08's method on the new placement. The detailed route was not run to its end.
