Run 07: placement at 45% density, first pass of detailed route
==============================================================

Run 06 packed standard cells to 70 to 83% in the channel between the macro rows and in two clusters in the west, and its detailed route needed 52 minutes for 70% of the first pass. Run 07 rebuilt placement from the power-grid database of run 04 (same RTL, commit fc45869) with the scripts of commit eccd502. Global placement aims at 45% instead of 60%, and every legalization keeps one free site on each side of a cell. The tree, the scan restitch, hold repair with HB cells and global route are those of run 06.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - densest 10 um bin after placement
     - 56.2% (run 04 placement)
     - 43.7%
   * - densest bin after global route (99th percentile, bins over 60%)
     - 82.9% (78.2%, 38)
     - 72.4% (59.6%, 3)
   * - standard cells after placement, tree and global route (taps apart)
     - 49,190, 56,660 and 57,096
     - 49,661, 57,260 and 57,714
   * - hold buffers after the tree and at global route
     - 232 and 198
     - 2,934 and 34
   * - worst setup at SS after global route
     - -11.8 ps
     - +0.2 ps
   * - worst hold at SS and FF after global route
     - +20.1 and +10.0 ps
     - +20.2 and +10.1 ps
   * - slew misses after global route
     - 26 (a BUFx5 with 65 loads, an HB4xp67 before a BUFx16f)
     - 0
   * - global-route wire, overflow
     - 975,549 um, 0
     - 1,002,561 um, 0
   * - core-domain skew at SS, flops and macros (own check, placement estimate)
     - 83.7 ps
     - 107.7 ps
   * - detailed-route pin access (8 threads)
     - 5 min 41 s
     - 11 s
   * - first pass of detailed route (8 threads)
     - stopped at 70% after 52 min, 14,428 markers
     - 89 min, 25,646 markers, peak 31.1 GB

Global route now meets setup and hold with estimates, and padding took pin access from minutes to seconds. The first pass of detailed route was no faster, and its markers are the same kinds in the same layers as in run 04:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1664      0    242      0    123      0     11
   Metal Spacing       53      0    631      0   1514      0    785      0    177
   Recheck             13      0   2853      0   1912      0    663      0    170
   Short                0      1   2371     77    626     19    462     34    103
   eolKeepOut           0      0   8517      0    896      0    705      0     49

So local cell density is not what slows the router. Its cause has not been found. The skew rose because spreading lengthened a few leaf nets. Two ``bist_mismatch`` flops on one leaf arrive at 557 ps, 27 ps after every other flop, and 98.9% of the flops lie between 477 and 527 ps.

-droute_end_iter was meant to stop the router after its first pass, but the value 1 let a second pass start, so the count counts from 0. The second pass was stopped after 6 minutes, so 8 threads gave no routed database.

.. image:: 07-full-pass/density-grt.png
