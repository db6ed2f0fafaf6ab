Run 18: release 1.2's lock order, on the bench and as a trial netlist patch
===========================================================================

Run 18 covers release 1.2 up to its layout: the RTL and bench patch eco/lock_order.patch on the four directed runs that show the fault, the choice of sign-off's twelve runs, a trial of the netlist patch eco/lock_order.tcl, and the start of the ECO on the routed database. Release 1.0 was built again from an empty build/ with the flow of commit 9fc52fd (``make eco``, in the checkout, not a clean clone), the trial ran on its global-route database, and ``make eco-views`` at commit 1c7c68b then started release 1.2's ECO on its threshold-swap database. The ECO's route had not ended when the run was stopped, and nothing of release 1.2 was signed off.

Fault and mend
--------------

``LOCKED`` on ``pclk`` is ``core_locked`` through one clk flop and a two-flop synchronizer, so a ``START`` or ``WAY_OFF`` write accepted in the first clk cycle and up to three ``pclk`` cycles after the first accepted access passes the ``pclk`` side's refusal. Release 1.1 then raises ``bist_start`` from the synchronized request alone, and the pipe lowers ``ls_req_ready`` only from the cycle of ``bist_start``, so BIST runs over the accepted store and ends with every tag invalid. A ``WAY_OFF`` write in that window, or just after ``rst_n`` is asserted, becomes the mask of the next sweep.

Release 1.2 decides both again in the core domain. ``run_begin`` holds ``ls_req_ready`` low for two cycles, and one cycle later (``run_check``) ``bist_start`` rises only when ``core_locked`` is 0, else the request is answered at once with ``result_done`` at 0. A ``WAY_OFF`` write crosses as a one-cycle pulse, and the core domain copies ``way_off_pending`` into ``way_off_staged`` in the pulse's first cycle only while it is out of reset and ``core_locked`` is 0. The sweep takes ``way_off_staged``.

Bench
-----

The four runs of the Verification chapter (section Lock order), on release 1.1's RTL and on release 1.2's, each built with ``tb/run.sh``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1's RTL
     - release 1.2's RTL
   * - ``start_after_access``
     - FAIL: ``BIST ran although the store was accepted at cycle 368, before the START began``; past the first error the load returns the L2's old data
     - PASS: ``pslverr 0, answered without BIST``
   * - ``start_before_access``
     - FAIL: ``START step 0: BIST ran over the store accepted 1 cycles after the START began`` (steps 0 to 21 all run BIST over the store)
     - PASS: 3 steps ran BIST, 21 were answered without it, 0 refused
   * - ``way_off_after_access``
     - FAIL: ``register 0x00c reads 0x00000003, expected 0x00000001``
     - PASS
   * - ``way_off_at_reset``
     - FAIL: ``register 0x00c reads 0x00000008, expected 0x00000000``
     - PASS

The first version of ``way_off_at_reset`` expected no effect in every trial with ``pclk`` at 200 ns and failed on release 1.2's RTL in three of them: where the write's first access-phase edge came 6 or more cycles after the sweep's last cycle, the core domain had raised ``ls_req_ready`` when the pulse reached it, kept the value, and the next sweep took it. Such a write is one made after the sweep, which the Interface chapter now states, and the run expects the written value pending where the decision edge is at or after the rise of ``ls_req_ready`` (trials at +12 cycles and with a 4-cycle reset), no effect where it is 6 or more cycles before (up to +2), and either outcome between (+4 and +6, which read no effect and pending). The whole list of the patched bench then passed on release 1.2's RTL, ``way_off_reset_order`` aside.

Sign-off's twelve runs
----------------------

Sign-off takes at most twelve runs, and release 1.1's set had dropped ``credits`` and ``drain`` for the two way-disable runs. Three sets were tried with ``signoff run --only bench,mutants`` on release 1.2's copy:

.. list-table::
   :header-rows: 1

   * - set
     - mutants, all
     - mutants, control
   * - release 1.0's twelve without ``hits`` and ``stores``, with ``way_off_ctrl`` and ``way_off_refused``
     - 27 of 30
     - 19 of 20 (``u_store_buffer.byte_enable[23]`` stuck at 1 survives)
   * - without ``hits`` and ``evict``, with the two
     - 26 of 30
     - 19 of 20
   * - without ``hits`` and ``invalidate``, with the two
     - 26 of 30
     - 20 of 20
   * - without ``hits``, with ``way_off_regs`` (the set of signoff/l1d-1.2.toml's design file)
     - 27 of 30
     - 20 of 20

Each dropped run took a kill with it, so the two way-disable sequences were joined in one run, ``way_off_regs``, and the set is release 1.0's twelve without ``hits`` (whose hit latency ``replay`` and ``drain`` also measure) and with ``way_off_regs``. ``signoff run signoff/l1d-1.2.toml --only design,bench,mutants,coverage`` on the committed patches passed: bench 16 of 16 items, 99.385% of lines and 99.074% of branches, mutants 27 of 30 and 20 of 20, with the same three survivors in the 'all' draw as release 1.0's (Verification chapter, section Mutants). Its bench figures read a hit latency of 6 cycles, from ``replay``. ``make eco-bench`` on the same patches passed 38 of 39 runs, with ``way_off_reset_order`` as the listed miss, in 66.6 s.

Trial netlist patch
-------------------

The netlist-patch part of eco/way_disable.tcl, up to its repair step and without the extraction and the incremental global route, was run by hand with ``ECO_MORE=eco/lock_order.tcl`` on release 1.0's global-route database (6_1_grt.odb) of this build. That harness is not in the tree. From its report::

    scan chain lengths before: 757 758 757 757 757 757 757 758 757 757 757 757 757 757 757 87
    scan chain lengths after: 758 759 758 758 758 759 758 758 758 758 758 758 758 758 758 100

The first try stopped because the old rule, a different one of the shortest chains for each new flop, ran out of chains with 15 new ``clk`` flops; a new flop now joins one of the chains that are shortest at that point. Four of them then join chains whose nearest flop is 137 to 155 um away. ``signoff run signoff/l1d-1.2.toml --only equiv`` on the written database passed: 11,476 of 11,476 registers, their clocks and resets, and 441 of 441 outputs equal to the synthesis of the patched copy. On the same global-route database, with placement parasitics, ``u_pipe.ready_q``'s D pin, which takes the new gate, had 332.9 ps of setup slack at SS.

Release 1.0 and the ECO on it
-----------------------------

Release 1.0's detailed route ran 7 iterations (21,488, 2,825, 1,421 markers after the first three, 0 after the seventh) in about 3.5 hours, against 1:39 hours in run 17, with the bench builds and mutant runs above on the same machine. Its ECO stage made 24 threshold swaps (run 17: 27), and its own timing read setup +24.0 ps at SS and hold +2.0 ps at FF (estimates of that stage, not sign-off).

Release 1.2's netlist patch on that database (build/l1d-1.2/reports/eco.txt)::

    before: SS 24.0 8.6 FF 201.7 2.0 (corner, worst setup, worst hold in ps)
    scan chain lengths after: 758 759 758 758 758 759 758 758 758 758 758 758 758 758 758 100
    after the patch: SS -9.1 -59.0 FF 201.7 -33.9
    after repair: SS 10.5 8.6 FF 197.2 2.0
    cells added 195, resized 3, removed 0, moved 0
    nets to route: 298

The 195 cells are the 28 flops and the gates of both patches with the port and repair buffers; no cell of release 1.0 moved or went. The first round of the route took 303 changed nets and 109 held nets under or beside new cells and ended with 19 markers in 30.5 minutes, which named 13 more held nets. The second round, 303 changed and 127 released nets, ended with 12 markers in 21.2 minutes, which named 3 more, and the third round was running when the run was stopped.

Not run
-------

- The end of release 1.2's route, its skew step, fill, GDS and views, and ``make signoff`` of releases 1.0 and 1.2.
- A case in which APB refuses the write: ``apb_pslverr`` was 0 at every timing of the four runs.
- No layout picture is part of this record: release 1.2's layout did not reach fill and GDS, and release 1.0's layout of this build was not drawn.
