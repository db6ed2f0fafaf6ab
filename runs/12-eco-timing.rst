Run 12: the ECO stage timed as sign-off times it, and the patch stage's route
============================================================================

Run 12 starts from run 10's routed database (build/l1d/6_route.odb, built from an empty build/ with the scripts of commit 9203053; its stamp still matched) and does two things. The patch stage (``make patch``), whose route run 11 had stopped, ran again and stopped at DRT-1231 in the router's third iteration. The threshold-swap ECO stage (flow/eco.tcl) was then given the timing view of the patch stage, which matches sign-off's, and closed setup and hold by swaps alone. Fill, GDS, views and the full sign-off follow from that ECO stage.

Why run 11's route did not end
------------------------------

An extraction rewrites the wires of the loaded database. An OpenROAD run read 6_2_eco.odb, took a checksum of each net's wire (length, entry count, and a sum over every opcode and datum), ran ``extract_parasitics`` with the kit's rules, and compared: 58,911 of the 58,930 signal nets had changed, each with fewer wire entries than before (``_00001_``: 14 entries before, 2 after). The threshold-swap stage already writes its swaps into a fresh copy of the routed database for this reason, but the patch stage extracted and then wrote the database that it handed to the router. On the first try of this run, which already split the stage into a repair run and a route run but still wrote the repair run's database after the extraction, the router reported 1,266,121 violations at 30% of its first pass; it was stopped 15 minutes in. Run 11's route, on the same kind of database, had spent 97 minutes in that first pass.

The stage is now four OpenROAD runs (flow/patch.tcl, ``PATCH_STEP``): the extraction alone, which writes only a SPEF; the repair, which reads that SPEF and writes the global-route database; the detailed route alone, on the pinned 12 threads; and a report run that extracts and writes no database.

The patch stage's route
-----------------------

The repair gave the same result as in run 11: ``s3_half/CLK`` buffered, 5 hold buffers added, 12 cells resized, no unchanged cell moved, 57 nets left to route, setup +10.1 ps at SS and hold +4.2 ps at FF with the changed nets estimated. The installed router runs its first three iterations in an incremental mode over the whole die when the database has wires, so every iteration still visits every route box. From build/l1d/logs/6_3_patch_route.log::

    [INFO DRT-0199]   Number of violations = 3239.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    Metal Spacing      919   1812      0     17      0      0      0
    ...
    [INFO DRT-0267] cpu time = 07:06:40, elapsed time = 00:38:31, memory = 33112.89 (MB), peak = 36905.43 (MB)
    [INFO DRT-0199]   Number of violations = 2750.
    [INFO DRT-0267] cpu time = 07:22:38, elapsed time = 00:38:38, memory = 34846.43 (MB), peak = 39281.04 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_pipe.g_park\[0\].wdata\[28\]$_DFF_P_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0 (incremental)
     - 3,239 (919 M1 and 1,812 M2 spacing)
     - 38:31
   * - 1 (incremental)
     - 2,750 (919 M1 and 1,798 M2 spacing)
     - 38:38
   * - 2
     - stopped at DRT-1231 about 4 minutes in
     - about 4 minutes

The pin belongs to an LVT scan flop at (44.4, 152.6) um that the repair did not touch. Its net still had the wires of run 10's route and an access point stored in the database, so the access point was lost in this run's own pin-access pass. The route ran for 1:23 hours before the error. The stage meant to remove that net's wires and route again, but the error that the router raises reads only ``DRT-1231``; the pin is named in the log alone, so the retry found no pin and the stage failed. The stage now keeps the router's log for this (``utl::teeStringBegin``), which was seen to return the pin on a raised DRT-1231. The M1 and M2 spacing markers that neither incremental pass removed were not located, because the router writes its marker report only at its end.

Each retry after DRT-1231 repeats the two whole-die passes, about 80 minutes here, so this way of routing an ECO costs nearly as much as run 10's full route. It was not tried again in this run.

The ECO stage with sign-off's timing view
------------------------------------------

Run 11 found why the flow read +6.8 ps of setup where sign-off read -5.8 ps: the port budgets' ``at_mean_arrival`` takes its reference register when the SDC is read, and the flow read the SDC before the parasitics; the cut layers also had no resistance in the flow's extraction. The threshold-swap stage now sets the platform's via resistances before it extracts and reads the constraints after the extraction. It is still the same stage: no cell is added, moved or resized, and the swaps go into a fresh copy of the routed database.

The hold miss into ``u_tag1`` runs from ``u_l2_link.fb_line[31]`` through a NOR2, an AO21x1 and an AO21x2 to the macro (sign-off's hold report at FF), with no buffer that the stage could slow. Flops may therefore now go to their RVT twins too, and a path with less than 2 ps of hold gets one slower cell per round, since the stage's slack had come within 0.1 ps of sign-off's but not closer (run 11: -5.9 against -5.8 ps of setup).

From build/l1d/reports/6_2_eco_slack.txt (worst setup and hold, in ps):

.. list-table::
   :header-rows: 1

   * - 
     - setup at SS
     - hold at SS
     - hold at FF
   * - run 10's ECO stage, its own view
     - -7.9 before, +6.8 after
     - -13.6 before, -4.7 after
     - -3.6 before, -0.9 after
   * - this stage, sign-off's view
     - -7.9 before, +5.3 after
     - -1.6 before, +7.3 after
     - -0.9 before, +4.2 after

It swapped 33 cells: 27 to SLVT for setup in one round (among them the four ``u_pipe.g_window[1..2].color`` flops at the end of the ``ls_req_pc`` paths), and 6 to RVT for hold in two rounds (four ``u_l2_link.fb_line`` flops, one ``u_tag_match`` state flop, and the buffer ``wire10773``), none of which setup then took back. The swaps took 6 seconds after an extraction of 1.9 minutes. A first version without the 2 ps hold margin read +0.1 ps at FF after 3 RVT swaps.

Full sign-off
-------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit 546feb2 in a clean clone of the repository, with build/ linked to the kept build folder. The stamps of every stage up to 6_2_eco matched, so it rebuilt fill, GDS and views from this run's ECO stage, ran the own checks and ``signoff run`` with six jobs (about 46 minutes), then ``make handoff``. It ended with **SIGNOFF OPEN**: 26 checks pass, clocks stays open under its row in signoff/pending, and every own check passes. It renewed runs/signoff.csv. From build/signoff/l1d.log::

    PASS  slack        42 of 42 items passed, 1155 s
    OPEN  clocks       14 of 16 items passed, 1770 s
            fail slew/func/TT: 80.162 ps (at most 60), s3_half$_DFF_P_/CLK; 1 of 11448 pins over
    PASS  ir           2 of 2 items passed, 1721 s
    PASS  routing      5 of 5 items passed, 2553 s
    PASS  drc          3 of 3 items passed, 2668 s
    PASS  mutants      2 of 2 items passed, 2732 s
    SIGNOFF OPEN l1d (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report.json)
     - run 10's layout (run 11)
     - this run
   * - setup at SS, func
     - -5.8 ps (4 endpoints)
     - +5.4 ps
   * - hold at FF, func and shift
     - -0.9 ps (2 endpoints)
     - +4.2 ps
   * - hold at SS
     - passed
     - +7.0 ps
   * - clock-pin slew at TT
     - 80.2 ps at ``s3_half/CLK``
     - 80.2 ps at ``s3_half/CLK``
   * - skew (own check, SS view)
     - 73.1 ps
     - 72.5 ps (sign-off's clock_skew figure)
   * - power at the virus workload (estimate)
     - 98.1 mW
     - 98.1 mW
   * - static drop, VDD and VSS (estimates)
     - 9.75 and 9.91 mV (1.39% and 1.42%)
     - 9.75 and 9.91 mV (1.39% and 1.42%)

The own checks (build/signoff/own/summary.txt) passed: scan shift simulation on the final netlist (342 s), four-state simulation, scan chains, utilization, SLVT share, skew, floorplan and the macro Liberty strip. The lock check was not applicable in the clone, because no locked copy of the limits stands beside it; sign-off compared nothing there; in the repository's own folder it passed in ``signoff run --only lock,design,bench,mutants,coverage`` at commit 58675f4. The swaps change no wire, so run 10's routed picture (runs/10-closure/layout-routed.png) is this layout's too. The IR maps, their hot-spot lists and the activity view in runs/12-eco-timing/ are copies of what ``make handoff`` drew in build/l1d/views/; every power and IR figure rests on the stated macro power and the typical-only macro model, so it is an estimate.

What this leaves
----------------

- Clocks: one clock pin, ``s3_half/CLK``, at 80.2 ps against 60 ps. Only a new buffer mends it, which needs a route. The patch stage has the buffer and now keeps the router's log for DRT-1231, but each retry repeats two whole-die passes of about 40 minutes each. A route of only the changed nets in a separate OpenROAD run, spliced into the database, has not been tried.
- The earlier stages (tree, global route) still read the SDC before their parasitics. Only the ECO stages now take the reference register as sign-off does.
- The hold margin at FF is 4.2 ps. Flat timing at a top may read a block's hold some picoseconds worse than the block alone, which integration must allow for.
