Run 06: scan chains by leaf net, hold repair with HB cells
=========================================================

Run 05 put about 13,900 buffers into hold repair after the tree, and a trace of its database showed where they went. Of the buffers' final loads, 11,379 were scan inputs and 2,204 data inputs. The chains had been stitched by location before the tree, in serpentine strips, so most hops joined flops on different leaf nets and saw the skew between branches. The SI hold time of SDFHx1 is about -4 ps at FF, so a hop on one leaf net needs no buffer.

Two changes followed (commit 18062fb). The tree stage now takes the chains apart and stitches them again over the same 16 regions, with the flops of each leaf net in one run and the leaf nets in serpentine order. Hold repair runs after setup repair and may use HB1xp67 to HB4xp67, which the dont-use list bars with the platform's other ``xp`` cells. Global route first gives each tie-cell load its own tie cell, because one TIELO drove 15 buffers at 383 ps of slew. A trial of the restitch on run 05's tree removed 10,505 buffers from the scan paths and left 2,697 of 11,428 hops across leaf nets. The scan shift simulation passed on that trial netlist (16 chains, 0 mismatches).

Run 06 started from the placed database of run 04 and ran the tree and global route with these scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 06
   * - hold buffers after the tree
     - 7,724
     - 232
   * - hold buffers at global route
     - 1,354
     - 198
   * - standard cells after global route (taps apart)
     - 69,066
     - 57,096
   * - worst setup at SS after global route
     - -90.3 ps
     - -11.8 ps
   * - worst hold at SS and FF after global route
     - -3.2 and -33.0 ps
     - +20.1 and +10.0 ps
   * - global-route wire
     - 972,154 um
     - 975,549 um
   * - densest 10 um bin after global route
     - not measured
     - 82.9% (99th percentile 78.2%, 38 bins over 60%)
   * - core-domain skew at SS, flops and macros (own check)
     - 129.5 ps
     - 83.7 ps (77.0 ps over flops)

The clock-gate enables no longer miss setup. The worst setup paths at global route start at ``s2_set[0]`` and end at the tag match's command registers (-11.8 ps).

Detailed routing was started on this database and stopped at 70% of its first pass, after 52 minutes, with 14,428 markers. Its pin access took 5 minutes 41 seconds. The density map after global route (below, drawn by the flow's density map on the global-route database) shows cells packed to 70 to 83% in the channel between the macro rows and in two clusters in the west, beside empty area, while standard cells fill only about a quarter of the core outside the macros. Run 07 therefore lowers the placement density.

.. image:: 06-restitch/density.png

Not run: the rest of detailed route and every later stage. The figures rest on placement and global-route parasitics and on the typical-only SRAM model, so they are estimates.
