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
     - top module ``l1d_tb``: clocks, resets, the instance ``dut``, the APB master, the per-cycle step of the models, watchdogs and the runs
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
     - builds the bench with Verilator from ``rtl/*.sv``, ``tb/models/*.sv`` and the bench files, and runs every run with its verdict and time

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

The model keeps, for each of the 512 predictor entries, the set of {color, hysteresis} states the entry can hold, starting from color 0 with the hysteresis bit clear after each core reset, the state that the sweep leaves. Each access trains its entry with the color of its page number. The write is taken to land between two and four cycles after the request handshake, or up to four cycles after a late page number, and until it has certainly landed both the old and the new state stay possible. A faulting access may or may not train. A second training by an access reissued after a miss is not modelled, so the runs that measure latency change the color of a PC only on lines that hit.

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

Directed cases
--------------

Five runs drive the counterexamples of the protocol models (Protocol models, section Findings) and one overlap of invalidates as short sequences of their own. Each prints the number of times it reached its situation as a ``FIGURE`` and fails when that number is below the bound in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 8 8

   * - run
     - sequence
     - checks
     - hits
     - bound
   * - ``+test=m1``
     - eight rounds: a dirty line A is the victim of a miss, eviction credits are withheld after beat 0, and A is invalidated (half with the other core's write) before beat 1. The L2 model applies writeback beats 12 cycles after it takes them.
     - the L2 model applies every queued beat before it acts on an invalidate credit, the credit follows beat 1, one writeback of A, final L2 image
     - 8
     - 8
   * - ``+test=m2``
     - eight rounds: load A, store A (read for store), and invalidate A as soon as the L2 takes the read, which is ready 3 cycles later
     - no fill beat of A while its invalidate waits for its credit, one read for store of A, loads of A after
     - 8
     - 8
   * - ``+test=m3``
     - eight rounds of two misses whose fills send the first beat of each buffer before either second beat, in four buffer orders, at the grant of 4
     - both fills complete, 4 plus the beats sent in fill credits after each round
     - 8
     - 8
   * - ``+test=p2``
     - six rounds: a store to B in one half, two to A in that half and one to A in the other, then 4 to 9 stores to other half-lines of the first half, one per cycle
     - no store lost, at most nine new entries of one half accepted back to back (one entry may drain beside the other-half store)
     - 17
     - 6
   * - ``+test=invalidate_overlap``
     - 24 pairs of invalidates of dirty, clean and read-only lines, the second sent 0 to 23 cycles after the first
     - both invalidates complete, both lines read again, final L2 image
     - 2
     - 2

Three plusargs break the L2 model to show that the cases fail. ``+l2_credit_before_writeback`` lets the L2 act on an invalidate credit before its queued writeback beats, ``+l2_serve_during_invalidate`` lets it serve a read of a line that it is invalidating, and ``+l2_fill_grant=N`` makes it use only N of the fill credits granted at reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``l1d_tb +test=m1 +l2_credit_before_writeback``
     - fails: L2 acts on the invalidate credit of line 0000bb814 before applying its writeback beat 0
   * - ``l1d_tb +test=m2 +l2_serve_during_invalidate``
     - fails: fill beat of line 0000c8028 sent while its invalidate waits for its credit
   * - ``l1d_tb +test=m3 +l2_fill_grant=2``
     - fails: no access accepted or answered for 4000 cycles with 2 in flight
   * - ``l1d_tb +test=m3 +l2_fill_grant=3``
     - passes, as the message model predicts

The pipeline counterexamples P1 and P3 and the late page number that takes a slot chosen for a fill write have no directed case yet.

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

The twelve runs of the first set took 22.3 s together, with other jobs running on the machine. With the five directed runs and the runs ``victim`` and ``predictor_reset``, ``sh tb/run.sh`` passed all nineteen in about 15 s (m1 0.11 s, m2 0.05 s, m3 0.05 s, p2 0.12 s, invalidate_overlap 0.20 s, victim 0.77 s, predictor_reset 0.09 s). Sign-off's bench and mutant checks take at most 12 runs, so they run the first twelve, and CI runs all nineteen through ``make bench``. The first twelve runs also passed with seeds 2 to 4, and with all four-state variables started at random values and at all ones (``+verilator+rand+reset+2`` and ``+verilator+rand+reset+1``). On a copy of ``l1d`` that has its ports and no logic, every run fails with ``BENCH FAIL`` because ``ls_req_ready`` never rises after reset. The latency figures count clock cycles and do not depend on the timing of the SRAM model.

Mutants
-------

The mutant check of sign-off runs every run of the bench on each drawn mutant. A store that merges into an entry marked urgent instead of waiting is caught by ``+test=evict``. The store stream keeps that entry pending, so the miss that waits for it is answered only after the stream ends.

Victim choice
~~~~~~~~~~~~~

The Interface chapter names tree pseudo-LRU and the skipping of ways with pending store-buffer entries, but leaves open which events update the tree, its state after reset and the choice among invalid ways. The reference model therefore predicts the victim from the Microarchitecture chapter (Victim choice, and the event table under Replacement and dirty state). It keeps the lines of each set by way, takes the first invalid way, and otherwise takes the way not touched last in the pair not touched last. Every hit and every fill touches its way, and the sweep after a core reset empties every set.

``+test=victim`` uses this model on two neighbouring sets of each of the 16 groups of sets (sets 16g + 5 and 16g + 6). Each wave offers at most one access to each set, back to back, and ends with the store buffer drained, so no way is blocked when a set misses. Four waves of stores fill the ways. Then 12 rounds of one to four waves of loads and stores to random resident lines are each followed by a wave of store misses, and every order of touches of the four ways of two sets is followed by a miss. Every line is stored to, so every victim is dirty and shows itself as a writeback. The run checks that each miss writes back exactly the predicted line and that no other line is written back.

The check cannot see the order of the ways themselves, only which line leaves. A clean victim sends no message and would only be seen when its line misses again, and the run does not test victims in a set with blocked ways, because the model does not track store-buffer drains.

Predictor after reset
~~~~~~~~~~~~~~~~~~~~~

The Interface chapter states that the sweep after a core reset clears every predictor entry to color 0 with the hysteresis bit clear. The reference model starts every entry in that state after each core reset instead of allowing all eight states, so every measured hit after a reset is classed as predicted right or wrong from a cleared entry. ``+test=predictor_reset`` trains 64 PCs twice to color 2, which sets their hysteresis bits, resets the core, loads one line of each color from another PC, and then loads from each trained PC once, three cycles apart, to lines of colors 0 to 3. A load of color 0 must hit in 5 cycles and the others in 6, and no access may be left undecided.

Results
~~~~~~~

The mutants below were made by hand in a copy of ``rtl/`` and run with every run of the bench from the project root, for example::

  L1D_TB_RTL="$(ls mutant/rtl/*.sv)" L1D_TB_RUNS="victim predictor_reset bist virus hits replay stores evict invalidate credits drain random:1 reset_core reset_apb" tb/run.sh

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - mutant
     - result
     - runs that fail
   * - predictor clear of the sweep removed (``l1d_color_pred``)
     - killed
     - ``predictor_reset`` only
   * - pseudo-LRU touch of ways 0 and 1 with the leaf bit inverted (``l1d_tag_match``)
     - killed
     - ``victim``, ``stores``, ``evict``
   * - inverted clock at the clock gate of the group register of sets 0 to 15
     - killed
     - ``victim``, ``bist``, ``evict``, ``random``, ``reset_core``, ``reset_apb``
   * - state flops of set 5 loaded on the falling edge of their gated clock
     - killed
     - ``victim``, ``bist``
   * - inverted clock at the clock gate of set 5
     - survives
     - none
   * - BIST comparator of the way 0 tag macro stuck at no mismatch
     - survives
     - none
   * - store-buffer entry 3 left out of both halves of the drain choice
     - survives
     - none

Three mutants survive any bench that keeps to the ports:

- A BIST comparator stuck at no mismatch. ``l1d_bist`` forms ``FAIL`` as the comparison result XORed with ``INJECT`` after the comparator, so ``INJECT`` sets exactly the ``FAIL`` bits that the Registers section of the Interface chapter asks for, whether or not the comparator works. ``+test=bist`` checks ``FAIL`` equal to ``INJECT`` on each macro alone, on all of them and on none, with ``PASS`` set only for none, and this holds on the mutant. With working macros the comparison never mismatches, so only a faulty macro would show the change, and the bench does not force faults inside ``dut``. An ``INJECT`` that inverted the expected data at the comparators, as the Registers section describes it, would make this mutant visible.
- An inverted clock at the clock gate of one set of the replacement state. The gate's latch then takes the enable while ``clk`` is high, and the set loads at the falling edge the value that it would load at the next rising edge. Reads in between take the staged value through the bypass, so the victim choice does not change and ``+test=victim`` passes.
- The half bit of one store-buffer entry dropped from the drain choice. That entry then waits for an empty or announced slot instead of draining beside a request for the other half. Only the timing of drains and of ``ls_req_ready`` can change, and the Interface chapter leaves the drain order open. On the mutant, ``+test=virus`` takes 21,452 cycles instead of 21,451 and every run passes.

On the unchanged RTL the same command passed all 14 runs in 13.8 s, with ``+test=victim`` taking 15,247 cycles (0.8 s) and ``+test=predictor_reset`` 1,689 cycles (0.1 s), both on a shared machine.
