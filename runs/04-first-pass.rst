Run 04: first pass through the clock tree and routing
=====================================================

The RTL of commit fc45869 (predictor cleared by the reset sweep, three-group predictor read, registered issue half) was taken through the stages with the scripts of commit 514112c, each stage by its make target on the 280 x 224 um die: synthesis, floorplan, power grid, global and detailed placement, clock tree, global route and the first pass of detailed route. The layout picture is after global route.

Synthesis gave 48,791 cells and the 12 macros. Placement ended with 49,190 standard cells, 6,223 taps and the macros at 53.6%, with setup met at SS (worst +4.6 ps) and the densest 10 um bin at 56.2% after detailed placement. Placement now buffers ``scan_en`` and ``test_mode``, which the first trial of the tree stage showed unbuffered (a slew of 138 ns at the 11,443 scan enables), because case analysis hid both nets from repair. That trial also hooked macro clocks to nets behind clock gates, which would clock a macro only when the gate opened, so the hookup now follows the ungated tree from the root through buffers alone.

Clock tree
----------

The tree builder put the 567 clock gates on one tree and the ungated flops on another, which it balanced with a chain of eight BUFx16f. The branch balance step then put 85 delay buffers in front of 75 clock gates whose flops arrived more than 15 ps before the 75th percentile of the flop groups (507 ps at SS). Nine of the 12 macros landed 26 to 34 ps ahead of the flops of their input cones, and two tag macros 17 and 21 ps ahead. ``u_data_w0_h0`` was hooked to the net behind one of the new delay buffers, which put it 39 ps behind its drivers and slowed the flops behind that clock gate. The ECO stage now moves a macro whose lead lies outside 20 to 50 ps, and leaves the delay buffers out of its candidates.

Repair after the tree read the constraints again with the tree built and with ``scan_en`` and ``test_mode`` free. It met setup at SS (worst +0.5 ps) and inserted 7,724 hold buffers. The worst hold paths end at scan inputs, on hops between flops of different clock groups, though the buffers were not counted by path. Repair left 63 ps of hold at SS and 34 ps at FF on hops from the ``ls_resp_data`` registers into the body entries. Global route cleared its overflow in three extra iterations (overflow 0, 943,779 um of wire), and its repair inserted 1,354 more hold buffers.

::

   SS worst setup -90.3 ps, worst hold -3.2 ps
   FF worst setup 185.9 ps, worst hold -33.0 ps
   tns max -6487.423

   Startpoint: s2_line[7]$_DFFE_PP_
   Endpoint: u_l2_link.g_fill_fields[0].u_fields_gate.u_icg
        493.692 ^ s2_line[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       1444.901 ^ u_l2_link.g_fill_fields[0].u_fields_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
       1466.781 ^ u_l2_link.g_fill_fields[0].u_fields_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        -79.227   library setup time
        -90.347   slack (VIOLATED)

The setup misses at global route are clock gate enables. A gate is a sink at the top of its own branch, so its clock pin arrives about 140 ps before the flops that launch its enable, and the ICG's setup time at SS is 79 ps. Both the tree stage and the setup repair at global route ended with positive worst slack (+0.5 and +5.5 ps), and the report after the incremental route reads -90.3 ps. Which step moved these paths (hold repair, legalization or the rerouted nets) has not been read from the logs yet.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree
     - after global route
   * - standard cells (taps apart)
     - 49,190
     - 67,699
     - 69,066
   * - hold buffers inserted
     - 0
     - 7,724
     - 1,354
   * - worst setup at SS
     - +4.6 ps
     - +0.5 ps
     - -90.3 ps
   * - worst hold at SS and FF
     - not timed
     - -63.4 and -34.1 ps
     - -3.2 and -33.0 ps
   * - utilization (own check)
     - 53.6%
     - 56.9%
     - 57.1%
   * - SLVT share (own check)
     - 0.1%
     - not measured
     - 0.45% of 69,066 cells
   * - core-domain skew at SS and FF (own check, placement estimate)
     - no tree
     - not measured
     - 129.5 and 66.9 ps
   * - scan chains (own check)
     - 16 pass
     - not measured
     - 16 pass, 757 or 758 flops on clk, 87 on pclk

The skew check fails at SS. Its latest flop, ``u_pipe.body_data[296]`` at 586 ps, sits behind the clock gate whose delay buffer also drives the clock buffer of ``u_data_w0_h0``, and the earliest sink is a tag macro at 457 ps. Without those two the flops span 463 to about 540 ps.

Detailed route
--------------

Detailed routing with 8 threads took 97 minutes (peak 31.9 GB) for its first pass and ended it with 28,164 markers, most of them end-of-line keep-out, spacing and shorts on M2 and M3. The second pass had reached 10% after 14 minutes when the run was stopped, so this run has no routed database.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1683      0    346      0    171      0     22
   Metal Spacing       29    813      0   1985      0    818      0    195
   Recheck              8   2862      0   2093      0    702      0    181
   Short                0   2586    111    781     14    511     32    122
   eolKeepOut           0   8925      0   1195      0    911      0     93
   Total wire length = 835180 um.

Global route had kept a quarter of every layer's tracks spare. The pin access of about 69,000 cells, one in eight of them a hold buffer, crowds M2 and M3, so run 05 tried 45% of M2 and 35% of M3 spare at global route.

The same commit passed the CI checks from a clean clone with an empty HOME: lock (not applicable in a clone), design, bench, coverage (99.1% of lines, 98.5% of branches) and mutants (27 of 30, 19 of 20 in control logic, the same four survivors), the flow through global placement, ``signoff run --early`` and the floorplan check with its bad cases.

Not run in this record: a complete detailed route, the ECO stage, fill, GDS, the hand-off views and every sign-off check past ``--early``. The timing rests on placement and global-route parasitics and on the typical-only SRAM model, so it is an estimate.
