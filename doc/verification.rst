Verification
============

The cache is verified at its ports by a self-checking testbench, ``l1d_tb`` in ``tb/l1d_tb.sv``. Models of the load-store unit, the TLB, the L2 and an APB master drive every port of ``l1d``, and a reference model written from the Interface chapter predicts what the cache must return. The bench does not look inside the design, change its parameters or write files. Every check reports with ``$error`` and a ``BENCH FAIL`` line, and a run ends with ``BENCH PASS`` only when no check has fired.

The bench is built with Verilator (``--binary --timing``) and runs once for each entry of its plusargs list. Sign-off appends ``+period_ns``, which sets the period of ``clk``. ``pclk`` runs at 10 ns with its own phase. Inputs are driven one eighth of a period after the rising edge and outputs are sampled at the edge, so the bench also works on a netlist with a clock tree.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/l1d_tb.sv``
     - top module ``l1d_tb``: clocks, resets, the instance ``dut``, the APB master, the per-cycle step of the models, watchdogs and the twelve runs
   * - ``tb/l1d_ref_model.sv``
     - package ``l1d_ref_pkg``: the reference model (L2 memory, the view of this core, accesses in flight, the predictor and the latency figures) and the error report
   * - ``tb/l1d_core_model.sv``
     - package ``l1d_core_pkg``: the load-store unit and TLB model with the port checks of the west edge
   * - ``tb/l1d_l2_model.sv``
     - package ``l1d_l2_pkg``: the L2 model with its sparse memory, credits, latencies, stalls, the other core, and the link checks of the east edge
   * - ``tb/l1d_traffic.sv``
     - package ``l1d_traffic_pkg``: random traffic and the power virus
   * - ``tb/models/``
     - simulation models of ``fakeram7_256x256``, ``fakeram7_256x32`` and ``ICGx1_ASAP7_75t_R`` written from their pin lists, for local runs only. The macro models return scrambled data in a cycle after ``ce_in`` was low. Sign-off uses its own models.
   * - ``tb/run.sh``
     - builds the bench with Verilator from ``rtl/*.sv``, ``tb/models/*.sv`` and the bench files, and runs all twelve runs with their verdicts and times

The models step once per rising edge of ``clk`` in a fixed order (load-store side, then L2 side), so that every run is repeatable from its seed. A run fails when no access is accepted or answered for 4,000 cycles while accesses are in flight, and when it exceeds its cycle budget.

Reference model
---------------

The model keeps two images of memory. The L2 image holds what the L2 has: lines are created on first use from a hash of the line address (or the alternating pattern of the power virus) and are changed by writeback beats and by the other core. The core image holds what this core must read. It is the L2 image with the stores of this core applied in request order.

Rules for results
~~~~~~~~~~~~~~~~~

- A store is applied to the core image in the cycle its request is accepted. A load's expected data is taken from the core image in the cycle it is accepted, so a load returns, byte for byte, the latest earlier store of this core or the data that the L2 last sent for the line.
- An access that is misaligned or whose page number carries ``tlb_fault`` must answer with ``ls_resp_fault`` at 1 and data 0, and changes neither image. A store answers with data 0.
- Load data is aligned to bit 0 and sign-extended when ``ls_req_signed`` is 1 and the size is below a doubleword.
- When the other core writes a line, loads of that line still in flight may return the data from before or after the write. A load accepted after the invalidate credit has returned must return the new data.
- Every accepted access gets exactly one response carrying its id. A response for an id with no access in flight, a second response, or one that changes before it is taken, is an error. An access that is not misaligned must not be answered before its page number is taken.
- Accesses to one line answer in request order. Faulting accesses have no line and are left out of this rule.
- At the end of every run the L2 invalidates every line it has sent, and the L2 image must then equal the core image for every line the run touched. This catches a store that never reached a writeback.

Rules for the TLB link
~~~~~~~~~~~~~~~~~~~~~~

Each accepted access takes one page number, in request order. ``tlb_ready`` must be 1 in every cycle in which an accepted access waits for its page number and 0 in every other cycle.

Predictor and latency
~~~~~~~~~~~~~~~~~~~~~

The model keeps, for each of the 512 predictor entries, the set of {color, hysteresis} states the entry can hold, starting from all eight after a core reset. Each access trains its entry with the color of its page number. The write is taken to land between two and four cycles after the request handshake, or up to four cycles after a late page number, and until it has certainly landed both the old and the new state stay possible. A faulting access may or may not train. A second training by an access reissued after a miss is not modelled, so the runs that measure latency change the color of a PC only on lines that hit.

At acceptance an access is classed as predicted right when every possible state gives its color, and as predicted wrong when none does. Latency is counted from the request handshake to the response handshake for accesses that the run marks as hits, whose page number came in the next cycle and whose response was never held back by ``ls_resp_ready``. Such a hit is held for one cycle only when one of the two accesses accepted just before it replays, so the model marks it as possibly held when either of them was not classed as predicted right or faulted. A held access is reissued with the color of its own page number, so a possibly held access that was predicted wrong may also take 5 cycles.

.. list-table::
   :header-rows: 1

   * - class
     - expected, cycles
     - limit, cycles
     - figure
   * - predicted right
     - 5, or 6 when possibly held
     - 6
     - ``hit_latency_cycles`` (largest seen)
   * - predicted wrong
     - 6, or 5 or 6 when possibly held
     - 7
     - ``replay_latency_cycles`` (largest seen)
   * - undecided
     - 5 or 6
     - 6
     - none

A run that prints a figure and measured no access of its class fails.

Resets
~~~~~~

While ``rst_n`` is low, ``ls_req_ready``, ``tlb_ready``, ``ls_resp_valid``, ``l2_req_valid``, ``l2_evict_valid``, ``l2_fill_credit`` and ``l2_inv_credit`` must be 0 at every rising edge, including the first edge after an assertion in mid-cycle. While ``presetn`` is low, ``apb_pready`` must be 0. After ``rst_n`` is released, ``ls_req_ready`` must stay 0 for at least 256 cycles, and when it rises the cache must have granted exactly 4 fill credits and 2 invalidate credits. A core reset drops every access in flight, and the core image is then reloaded from the L2 image, because stores not yet written back are lost.

APB
~~~

Every transfer must complete with exactly one wait state, except in the first 40 ns after ``presetn`` is released. The register values and ``apb_pslverr`` are checked against the Registers section of the Interface chapter.

L2 model
--------

The L2 grants its request and eviction credits four cycles after ``rst_n`` is released, one pulse per cycle, and returns each credit after a delay drawn from a range that the run sets. It answers every request with two fill beats in random order, interleaving the two fill buffers, after a latency drawn for each request or set for a line. Reads of a line are held while an invalidate of that line is outstanding, and a run can hold reads of chosen lines or withhold request and eviction credits. The L2 sends an invalidate only when it holds an invalidate credit, both initial grants have arrived, and no fill of that line has beats left to send. The other core writes random bytes of a line in the cycle its invalidate credit returns. Its invalidate is not sent while a store of this core to that line is offered or unanswered, and this core offers no new store to the line until the invalidate is complete, so that the order of the two writes is known.

It checks the link rules:

- No request and no writeback beat is sent without a credit. A credit pulse arriving in the same cycle as a transfer does not count for that transfer.
- Request bits [39:37] are 0. A request never names a fill buffer whose fill is outstanding, and never asks for a line that is already being fetched.
- A request for a line never leaves while a store of this core to that line, accepted after the line's last writeback, has been answered and no writeback of the line has followed. Such a line is dirty in the cache, and its read must wait for beat 1 of its writeback.
- Writeback beats come as beat 0 then beat 1 of one line, never interleaved, and only for a line that the L2 gave with write permission.
- The cache never returns more fill credits than 4 plus the beats it received, nor more invalidate credits than 2 plus the invalidates it received. At the end of a run both totals are exact.
- An invalidate credit never returns between the two beats of that line's writeback.

Invalidate credits are matched to invalidates in the order they were sent, as the Credits section states.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - run
     - drives
     - checks
     - covers
   * - ``+test=virus``
     - 1,024 store misses to fill every way of every set, then 20,480 doubleword accesses offered every cycle, walking the sets so that every data macro alternates between 0x55 and 0xAA. One access in four is a store to a random half, and every 64th is a store to a new line, which evicts a dirty line.
     - all results, ``FIGURE accesses_per_cycle`` over the measured window (goal at least 0.95), ``FIGURE cycles`` and the window's start and end in ns for the power analysis
     - R5, activity for R8
   * - ``+test=hits``
     - resident writable lines with trained PCs, 600 back-to-back hits of random sizes, then every store size and place followed by every load size, place and sign in the same doubleword, at gaps of 0 to 2 cycles
     - results, forwarding, ``FIGURE hit_latency_cycles`` (limit 6)
     - R1
   * - ``+test=replay``
     - PCs trained to one color, then 2, 3 and 8 back-to-back loads from that PC onto pages of another color with hits behind them; a wrong color swept across the fill write of an unrelated miss (24 offsets); a wrong color behind three stores to the same half; every one of the 512 PCs trained three times to a color a, four times to b and three times to a again, eight PCs interleaved, with every load measured
     - ``FIGURE replay_latency_cycles`` (limit 7) and ``FIGURE hit_latency_cycles`` (limit 6), exact latency of each step of the hysteresis sequence
     - R1
   * - ``+test=stores``
     - two byte stores to one half-line at gaps of 1 to 6 cycles (same or other doubleword, resident or missing line, with an other-half load in between), loads after the buffer empties; merges into pending entries, where 1 to 8 half-lines each take their four doublewords in turn and then one byte, or 0 to 7 half-lines take one store each before the next takes all five, so that every entry of the buffer is merged into while it holds earlier stores; 14 coalescing stores to one half-line, an invalidate and a reload; load X, store X, evict X with eight misses, reload X
     - results, writeback contents of X, exactly one read and one read for store of X
     - R4, R2, S5
   * - ``+test=evict``
     - a store to one line of a full set, the other three lines loaded in each order, then a miss to the set (12 trials, and 12 more with seven same-half stores to other lines ahead of the store, so that it takes the last buffer entry); eight dirty lines in a set (four evictions each) over six sets; the load, store, evict and reload of R2; four dirty lines and a miss with a 250-cycle fill, with stores and loads of all four lines in that window; load A, store A, loads of A long after; stores to the set's lines followed at once by a miss to the set, with same-half loads around them; a miss to a set whose four ways all hold pending stores, followed by 300 back-to-back stores to one of those lines (once in each half)
     - results, final L2 image, exactly one read and one read for store of A, no read of a line that had a pending store when its set missed, the miss answered before the store stream ends
     - R2, R3, S2, S5
   * - ``+test=invalidate``
     - a store followed by an invalidate of its line 1 to 8 cycles after the store's handshake (dirty, clean and read-only lines); the same behind 0 to 7 pending stores to other lines, with loads of the same half every cycle; one store to A in half 0 while B's half 0 is loaded every cycle and A is invalidated; the S4 sequence below; 40 invalidates with and without the other core's write, under loads of the line
     - results, invalidate of A complete within 64 cycles, a new read of the S4 line after its invalidate
     - R3, S1, S4
   * - ``+test=credits``
     - one request and one eviction credit with returns 4 to 20 cycles late, fills 2 to 30 cycles late with gaps between beats, random invalidates, 2,500 random accesses with response back-pressure; bursts of eight invalidates, half with the other core's write, under loads of the same lines; eviction credits withheld while dirty lines are evicted and loaded again; a read held by the L2 while it invalidates a dirty line with request credits withheld
     - link rules, no read before its line's writeback, the invalidate completes while a read is held
     - S3, R7
   * - ``+test=drain``
     - 600 accesses to one half only (60% stores), four times, then 24 stores to new lines and loads of everything
     - results, no stall, ``FIGURE hit_latency_cycles``
     - R5, R1
   * - ``+test=random +seed=1``
     - 8,000 random accesses over 120 lines in 24 sets (misses and evictions), 2% misaligned, 2% faulting page numbers, 10% late page numbers, 20% response back-pressure, random credits (2 to 8), fill latencies of 4 to 24 cycles, stalls and invalidates with the other core's writes
     - everything
     - all
   * - ``+test=reset_core``
     - six core resets at random phases in mid-traffic with ``ls_req_valid`` held high, one long enough to read ``STATUS``; a core reset during BIST
     - outputs and credits low in reset, sweep length and credits at the first ready, the held access taken in the first ready cycle, ``LOCKED`` during reset, BIST abandoned with ``DONE`` at 0
     - R6
   * - ``+test=reset_apb``
     - an APB reset during BIST with an access waiting behind it, and three APB resets of 10 to 18 pclk cycles during traffic to 40 resident lines, each after ``INJECT`` was written
     - ``apb_pready`` low in reset, registers back to their defaults, result of the running BIST lost, the access held for the whole BIST, at least 20 accesses accepted during each APB reset
     - R6
   * - ``+test=bist``
     - register reads and refused writes, BIST with an access waiting, ``START`` while running and after an access, a core reset, then ``INJECT`` on each of the 12 macros alone, on all of them and on none, then traffic
     - ``FAIL`` equal to ``INJECT``, ``PASS``, ``BUSY``, ``DONE``, ``LOCKED``, ``apb_pslverr``, the access held for the whole BIST, tags invalid after BIST
     - BIST function

The S4 sequence fills four ways of seven sets with dirty lines, withholds eviction credits, uses up the cache's eviction credits with four dirty evictions, fills both eviction buffers with two more, and then misses on A in the seventh set. A's beats arrive while its fill waits for an eviction buffer, and the L2 invalidates A with a write of the other core. When the credits return, the loads of A must return the other core's data.

R8 to R10 concern the power grid, hold repair and placement density, and are covered by the flow.

Running
-------

``tb/run.sh`` builds the bench under ``build/tb/`` with two threads (``L1D_TB_JOBS`` sets another count) and prints one line per run with its verdict, time and figures. ``L1D_TB_RUNS`` selects runs, ``L1D_TB_PLUSARGS`` adds plusargs, and ``+trace`` prints every transfer. A run can also be started by hand from the project root as ``build/tb/obj/l1d_tb +test=NAME +period_ns=1.111``.

Results
-------

The runs below were made with ``tb/run.sh`` on the complete RTL (store buffer of 8 entries) with the local macro and clock-gate models, at ``+period_ns=1.111``. Times are wall-clock seconds on a shared machine and vary with its load.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
     - cycles
     - seconds
   * - ``+test=virus``
     - pass
     - ``accesses_per_cycle 0.955`` over 21,451 cycles
     - 44,860
     - 3.2
   * - ``+test=hits``
     - pass
     - ``hit_latency_cycles 5``
     - 2,886
     - 0.3
   * - ``+test=replay``
     - pass
     - ``hit_latency_cycles 6``, ``replay_latency_cycles 6``
     - 19,156
     - 1.7
   * - ``+test=stores``
     - pass
     -
     - 6,507
     - 0.6
   * - ``+test=evict``
     - pass
     -
     - 16,490
     - 1.3
   * - ``+test=invalidate``
     - pass
     -
     - 10,580
     - 1.1
   * - ``+test=credits``
     - pass
     -
     - 37,287
     - 3.8
   * - ``+test=drain``
     - pass
     - ``hit_latency_cycles 5``
     - 5,563
     - 0.4
   * - ``+test=random +seed=1``
     - pass
     -
     - 44,300
     - 3.3
   * - ``+test=reset_core``
     - pass
     -
     - 12,078
     - 1.3
   * - ``+test=reset_apb``
     - pass
     -
     - 12,467
     - 1.3
   * - ``+test=bist``
     - pass
     -
     - 47,419
     - 3.9

The twelve runs took 22.3 s together, with other jobs running on the machine. Every run also passed with seeds 2 to 4, and with all four-state variables started at random values and at all ones (``+verilator+rand+reset+2`` and ``+verilator+rand+reset+1``). On a copy of ``l1d`` that has its ports and no logic, every run fails with ``BENCH FAIL`` because ``ls_req_ready`` never rises after reset. The latency figures count clock cycles and do not depend on the timing of the SRAM model.

Mutants
-------

The mutant check of sign-off runs the twelve runs on each drawn mutant. A store that merges into an entry marked urgent instead of waiting is caught by ``+test=evict``. The store stream keeps that entry pending, so the miss that waits for it is answered only after the stream ends.

Some changes cannot be seen at the ports, or change only what the Interface chapter leaves open, and those mutants survive any bench:

- A BIST comparator stuck at no mismatch. ``FAIL`` is the comparison result XORed with ``INJECT``, and with working macros the comparison never mismatches, so only a faulty macro would show the change. Such a fault would have to be forced inside ``dut``, which the bench does not do.
- An inverted clock at the clock gate of one set of the replacement state. The set then loads at the falling edge the same value that it would load at the next rising edge, and reads in between take the staged value through the bypass.
- The half bit of one store-buffer entry dropped from the drain choice. That entry then waits for an empty or announced slot instead of draining beside a request for the other half. Only the timing of drains and of ``ls_req_ready`` can change, and the Interface chapter leaves the drain order open.
