Run 05: macro clocks kept off the delay buffers
==============================================

Run 04 hooked the clock buffer of ``u_data_w0_h0`` to the net behind a delay buffer in front of a clock gate. That BUFx2 then drove both the gate and the macro buffer, the flops behind the gate arrived up to 586 ps at SS, and the skew check read 129.5 ps. The macro hookup in flow/cts.tcl now passes through the delay buffers but never offers their nets. Run 05 started from the placed database of run 04 (same RTL and placement) and reran the clock tree with this change. Its global route was a trial with 45% of M2 and 35% of M3 kept spare, because the first detailed-route pass of run 04 left most of its markers on those layers. That setting is not kept in flow/grt.tcl (see below).

The tree is otherwise unchanged, with the same 85 delay buffers in front of 75 clock gates. Seven macros sit 26 to 34 ps ahead of their drivers at SS and two tag macros 17 and 23 ps. Three macros (``u_data_w0_h0``, ``u_data_w1_h0`` and ``u_data_w3_h1``) found no ungated net early enough within 100 um and sit 3 to 10 ps ahead. The ECO stage moves a macro whose lead is outside 20 to 50 ps.

.. list-table::
   :header-rows: 1

   * - after the tree
     - run 04
     - run 05
   * - core-domain skew at SS, flops and macros (own check, placement estimate)
     - 125.8 ps
     - 81.3 ps
   * - skew at SS, flops alone
     - 119.6 ps
     - 75.0 ps
   * - skew at FF, flops and macros
     - 64.9 ps
     - 58.9 ps
   * - hold buffers inserted
     - 7,724
     - 7,683
   * - worst hold at SS and FF after repair
     - -63.4 and -34.1 ps
     - -6.2 and -15.7 ps
   * - worst setup at SS
     - +0.5 ps
     - +0.5 ps
   * - standard cells (taps apart)
     - 67,699
     - 67,495

The layout picture is after the tree. The skew check on that database (``scripts/check_skew.tcl``):

::

   corner clock sinks           count      min     mean      max     skew
   SS     clk   flops           11359    461.9    498.7    536.9     75.0
   SS     clk   flops, macros   11371    455.6    498.7    536.9     81.3
   FF     clk   flops           11359    277.0    298.9    325.9     48.8
   FF     clk   flops, macros   11371    267.0    298.9    325.9     58.9
   FAIL skew clk flops and macros SS 81.3 ps, FF 58.9 ps (limit 80 ps), late arrivals, placement estimate
   SS worst setup 0.5 ps, worst hold -6.2 ps
   FF worst setup 208.4 ps, worst hold -15.7 ps

The earliest sink is now the tag macro ``u_tag1`` at 456 ps, which is meant to be early, and the latest a store-buffer mask flop at 537 ps, so the skew over flops and macros misses the 80 ps limit by 1.3 ps while the flops alone meet it.

Global route with the trial setting ended without overflow, but needed 11 extra iterations and 559 s (116 s in run 04) and gave 994,526 um of wire against 943,779. Its repair then found 2,869 hold violations at worst -105 ps (1,275 at -75 ps in run 04), and hold repair was still running after 45 minutes when the run was stopped, so there is no global-route database and no timing after it. The setting is therefore not kept, and the cause of the longer wires and the worse hold has not been read from the paths yet.

Not run: the end of global route, detailed route and every later stage. The figures rest on placement and global-route parasitics and the typical-only SRAM model, so they are estimates.
