Verification
============

The cache is verified at its ports by a self-checking testbench, ``l1d_tb`` in ``tb/l1d_tb.sv``. Models of the load-store unit, the TLB, the L2 and an APB master drive every port of ``l1d``, and a reference model written from the Interface chapter predicts what the cache must return. The bench checks only at the ports, and does not change the design's parameters or write files. The only look inside is the situation count of some directed cases (see Directed cases), which decides no result. Every check reports with ``$error`` and a ``BENCH FAIL`` line, and a run ends with ``BENCH PASS`` only when no check has fired.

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
     - package ``l1d_ref_pkg``: the reference model (L2 memory, the view of this core, accesses in flight, the predictor and the latency figures), the error report and the stuck cell that a run may plant in a macro model
   * - ``tb/l1d_core_model.sv``
     - package ``l1d_core_pkg``: the load-store unit and TLB model with the port checks of the west edge
   * - ``tb/l1d_l2_model.sv``
     - package ``l1d_l2_pkg``: the L2 model with its sparse memory, credits, latencies, stalls, the other core, and the link checks of the east edge
   * - ``tb/l1d_traffic.sv``
     - package ``l1d_traffic_pkg``: random traffic and the power virus
   * - ``tb/models/``
     - simulation models of ``fakeram7_256x256``, ``fakeram7_256x32`` and ``ICGx1_ASAP7_75t_R`` written from their pin lists, for local runs only. The macro models return scrambled data in a cycle after ``ce_in`` was low. Each finds its macro number from its instance name and can read one bit of one word as stuck at 0 or 1 when the bench asks for it. Sign-off uses its own models, which cannot take a fault.
   * - ``tb/l1d_probe.sv``
     - module ``l1d_probe``, bound into ``l1d``: counts the situations of the directed cases P1 to P5, the terms of the P2 reservation and the fill slot from signals of ``u_pipe``, ``u_l2_link`` and ``u_store_buffer``. Only ``tb/run.sh`` compiles it. Sign-off builds the bench from the five bench files alone, also on netlists, so none of its twelve runs reads these counts.
   * - ``tb/run.sh``
     - builds the bench with Verilator from ``rtl/*.sv``, the bench files, ``tb/models/*.sv`` and the probe, in that order because the macro models import ``l1d_ref_pkg``, and runs every run with its verdict and time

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

Eleven runs drive the counterexamples of the protocol models (Protocol models, section Findings), the terms of the P2 reservation, an overlap of invalidates and a fill write that loses its slot as short sequences of their own. Each prints the number of times it reached its situation as a ``FIGURE`` and fails when that number is below the bound in the table. Results are checked against the reference model as in every other run.

M1 to M3, the stalls of P2 and the overlap are counted at the ports. The situations of P1, P3 to P5, the fill slot and the reservation of P2 and its terms leave no trace at the ports, so ``l1d_probe`` counts them inside the RTL, and a run fails when the probe is not bound (as in sign-off's netlist build). The probe decides no result.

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
     - no store lost, at most nine new entries of one half accepted back to back (one entry may drain beside the other-half store). Counted: stores offered while ``ls_req_ready`` is low (17), and cycles in which the store-buffer reservation leaves no room for a further store, read by the probe (23).
     - 17 and 23
     - 6 and 12
   * - ``+test=p2_terms``
     - 90 rounds of 14 stores, one per cycle, to distinct resident half-lines of one half, so that none merges and none drains beside an access. In turn a third of the rounds give 0, 30 or 60% of the stores a PC trained to another color (a replay), and 0, 20 or 50% a page number 1 to 3 cycles late, so that S2 and the window hold stores while the buffer fills. Every stored half-line is loaded after each round.
     - no store lost. Counted by the probe: cycles in which the reservation alone holds ``ls_req_ready`` low and would not without the entries in use (565), the store in S2 (296), the stores in the window (268), the assumed request (175), or with a count compared against the depth less one (511)
     - 565, 296, 268, 175 and 511
     - 100, 50, 50, 20 and 100
   * - ``+test=invalidate_overlap``
     - 24 pairs of invalidates of dirty, clean and read-only lines, the second sent 0 to 23 cycles after the first
     - both invalidates complete, both lines read again, final L2 image
     - 2
     - 2
   * - ``+test=p1``
     - 40 rounds in fresh sets, each holding four dirty lines with A in way 0 as the pseudo-LRU victim. A is invalidated 0 to 5 cycles before a store miss on B of the same set, or 0 to 3 cycles after it, half with the other core's write.
     - one writeback of A, the invalidate completes, loads of A and B after, final L2 image. Counted: invalidates that meet the choice of their line's way as a victim, before the lookup (11), while the lookup is in flight (16) or as a miss of the set during the removal (12).
     - 39
     - 30, and 6 of each kind
   * - ``+test=p3``
     - 32 rounds: the set as for p1, then a load or store miss on B and a store to A 0 to 3 cycles behind it, with nothing after it so that the eviction read takes the next free slot
     - one writeback of A, a read for store of A after it, loads of A and B, final L2 image. Counted: stores in S2 whose line was chosen as a victim while they read the tags.
     - 14
     - 8
   * - ``+test=p4``
     - 16 rounds: a pending store to A, an invalidate of A whose writeback is held at beat 1 (one eviction credit, withheld), then three stores to A and three to resident lines. The core then goes quiet, and the credit returns 20 to 35 cycles later.
     - every parked store answered with no further request (watchdog), loads of A, final L2 image. Counted: stores parked behind the invalidate and reissued while ``ls_req_ready`` is high and no request is offered.
     - 16
     - 12
   * - ``+test=p5``
     - 12 rounds: a store to A half 1, an invalidate of A 2 to 5 cycles later, and 120 back-to-back accesses to A half 1, a store every 1, 3 or 16 accesses and loads otherwise
     - the invalidate completes within 28 cycles (``FIGURE p5_invalidate_cycles``, 22 on every round), results, final L2 image. Counted: cycles in which a needed store-buffer entry is kept out of the drain choice by a store in S2.
     - 22
     - 12
   * - ``+test=fill_slot``
     - 180 rounds: a load miss whose fill comes 8 cycles after the request, then 9 to 17 cycles later a hit predicted wrong from an untrained PC, or a hit whose page number comes 1 to 3 cycles late
     - each missed line read exactly once, results, final L2 image. Counted: slots chosen for a fill write a cycle ahead and then taken by a replay (6) or by an access that had waited for its late page number (15).
     - 21
     - 4 and 10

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

None of the L2 model's breaks reaches these cases, so each bad input is a copy of ``rtl/`` with one hand edit, kept outside the repository. Each copy was built like ``tb/run.sh`` (with unoptimized C++) and ran the seven runs p1, p3, p4, p5, fill_slot, p2 and invalidate_overlap. The copies for ``p2_terms`` ran that run alone. The hit counts are those of the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - run
     - hits
     - bad input
     - result
   * - ``p1``
     - 39
     - ``l1d_l2_link`` no longer reserves the way of an invalidate waiting for its removal, so a miss of the set may choose it
     - fails: writeback of line 0000fb81e, which the cache does not hold with write permission
   * - ``p3``
     - 14
     - ``l1d_pipe`` no longer parks a store whose line is a chosen victim (``WAIT_VICTIM``)
     - fails: load of pa 00044c02c0 returns ff66980f3836b442, expected ff66980f3836b4c9
   * - ``p4``
     - 16
     - ``l1d_pipe`` reserves room for a reissued store as for a store buffer of 2 entries (the P4 counterexample)
     - fails: no access accepted or answered for 4000 cycles with 6 in flight. Every other directed run also stalls on this copy.
   * - ``p5``
     - 22
     - ``l1d_store_buffer`` raises the forced drain only at its threshold, not for a needed entry
     - fails: an invalidate took 34 cycles under same-half traffic, limit 28
   * - ``fill_slot``
     - 15
     - ``l1d_pipe`` grants the chosen fill write even when a window access takes the slot
     - fails: line 000200d35 read 2 times, expected once
   * - ``fill_slot``
     - 6
     - ``l1d_pipe`` grants the chosen fill write even when a replay takes the slot
     - fails: line 00020052d read 2 times, expected once
   * - ``p2``
     - 23
     - ``l1d_pipe`` leaves the reservation out of ``ls_req_ready``
     - fails: load of pa 000002fe18 returns b8f5fd3e8ea05633, expected 2050dc19bd5b5850 (a store lost in the full buffer)
   * - ``p2``
     - 23
     - ``l1d_pipe`` leaves one term out of the reservation count: the store in S2, the stores in the window, or the assumed request
     - passes, each of the three. The longest run of new entries stays at 8, as on the RTL.
   * - ``p2_terms``
     - 565
     - ``l1d_pipe`` leaves the entries in use (``sb_used``) out of the reservation count
     - fails: load of pa 000002af10 returns a7e1386f353ded94, expected ad27c09d5719f653
   * - ``p2_terms``
     - 296
     - ``l1d_pipe`` leaves the store in S2 (``s2_store_write``) out of the count
     - fails: load of pa 0000028580 returns b3fb46be9cd6cd82, expected 5eb48d4f2f9fd7b8
   * - ``p2_terms``
     - 268
     - ``l1d_pipe`` leaves the stores in the window (``win_stores_base``), which hold the S1, held and skid accesses, out of the count
     - fails: load of pa 000002d240 returns a56f2ec3a6ea5bb9, expected fe8b46f1686740ff
   * - ``p2_terms``
     - 268
     - ``l1d_pipe`` leaves the store of window entry 0 out of the window count
     - fails: load of pa 000002d590 returns 006dc2d202b42524, expected 357ade30b74706ff
   * - ``p2_terms``
     - 268
     - the same for window entry 1
     - fails: load of pa 000002f240 returns bb3d7ff09c4f4bae, expected fb9d10faf215295b
   * - ``p2_terms``
     - 268
     - the same for window entry 2
     - fails: load of pa 000002f6b0 returns f77d3b649e60335c, expected 199190c31fed0b91
   * - ``p2_terms``
     - 511
     - ``l1d_pipe`` lets ready rise while the count equals ``STORE_BUFFER_ENTRIES``, which leaves out the request of the next cycle
     - fails: load of pa 000002e9d8 returns 28536c9307d2422a, expected 6028eaf0c9731f69
   * - ``p2_terms``
     - 175
     - ``l1d_pipe`` leaves the assumed request (``ready_q``) out of the count
     - no store lost. The run fails only because the probe, which reads the changed count, finds 18 such cycles against its bound of 20.
   * - ``p2_terms``
     - 0
     - ``l1d_pipe`` leaves the reissued store (``reissue_store_next``) out of the count
     - passes. The run parks no store.
   * - ``invalidate_overlap``
     - 2
     - ``l1d_l2_link`` stores an invalidate that arrives in the cycle in which the one before completes as if the queue did not shift
     - fails: load of pa 0003876148 returns b7f9b57287c94e22, expected 366c68569a98f32f

Each bad input fails only its own run, except the P4 copy, which stalls every run that parks a store. The p2 sequence keeps at least one entry of slack: the drain forced at 4 entries (``ENTRIES`` less 4) and the merge of the second store to A take entries out faster than a single missing term adds them, so p2 shows the reservation as a whole but none of its terms. The P2 counterexample of the pipeline model needs a threshold equal to the depth, which the RTL does not have.

``p2_terms`` leaves no such slack. No store merges, so every drain has to wait for a slot without a window access, and a replay of a wrong color cancels the drain of its slot. A store lost in the full buffer then shows in the loads after its round, and each copy above fails on the first such load. Each of the seven failing copies also failed with ``+seed=2`` and ``+seed=3``, and the unchanged RTL passed ``p2_terms`` with seeds 2 to 4. The RTL has no separate S1, held and skid registers. Those accesses are the entries of the three-entry window, counted together by ``win_stores_base``, so the window was left out as a whole and entry by entry.

Two terms are not shown by any sequence tried. The assumed request matters only in a cycle in which ``ls_req_ready`` stays high while the count reaches the depth. When the forced drain is requested, ``ls_req_ready`` can stay high only if that drain runs in the cycle before or gets the free slot of the current cycle, because otherwise its request lowers ``ls_req_ready`` (see Announcing a slot in the Microarchitecture chapter). The entry it frees is free before the extra store reaches S2, so the copy without this term loses no store, at least at the depth of 8 with the forced drain at 4 entries. A reissue takes only a slot in which no forced drain is requested, and ``p2_terms`` parks no store. In three trial runs of a similar sequence in which a tenth or a fifth of the stores missed, the probe found the reissue term deciding in 0 to 2 cycles per run on the unchanged RTL, and the copy without it passed all three. These trials are not kept as a run.

The situations of p1, p3, p4, p5 and fill_slot are read from the probe. The limit of 28 cycles in p5 is the 22 cycles measured on every round plus a margin, and it is not derived from the model's bound of 16 cycles for the drain alone.

Way disable
-----------

Release 1.1 adds seven runs and a probe assertion for way disable. They are part of the release 1.1 copy of the bench, which make builds by applying ``eco/way_disable.patch`` to a copy of ``rtl/`` and ``tb/``, and ``make eco-bench`` runs them with every other run of that copy. In the copy the reference model keeps the mask in force, clears it when both resets are asserted, and predicts victims with the off ways skipped (see the Microarchitecture chapter, section Way disable). ``+test=virus`` runs with every way on and keeps its goal of 0.95 accesses per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - run
     - drives
     - checks
     - covers
   * - ``+test=repair_data``
     - a stuck cell planted in a random word and bit of one data macro of a random way, BIST, the ``FAIL`` bit mapped to its way, ``WAY_OFF`` written and a core reset, then random traffic to the faulty set and to other sets
     - ``FAIL`` shows exactly the faulty macro, the read-back of ``WAY_OFF``, all results against the reference model, and the probe checks below
     - W3
   * - ``+test=repair_tag``
     - the same with a tag macro whose valid bit reads 1 in one word, so that a line with tag 0 in that set would hit the off way if the mask were missing
     - as ``repair_data``. Counted by the probe: lookups that the off way would have hit without the mask.
     - W3
   * - ``+test=ways_off``
     - each single way, each pair and each set of three ways off in turn, each set by a write of ``WAY_OFF`` and a core reset, with victim sequences in chosen sets and random traffic
     - every victim predicted by the reference model, results, the read-back after the traffic. Counted by the probe: misses whose tree pseudo-LRU way was skipped because its pair was off, and because the way itself was off.
     - W6
   * - ``+test=way_off_refused``
     - writes of ``WAY_OFF`` with all four ways off while unlocked, and writes while ``LOCKED`` is 1 after an access, during a core reset and sweep, and during BIST
     - ``apb_pslverr`` on every refused write, the mask in force unchanged, and the earlier pending value taken at the next core reset, by read-back and by victim choice
     - register function
   * - ``+test=way_off_ctrl``
     - ``WAY_OFF`` written, a core reset, BIST started by a ``CTRL`` write of 0x1, a second core reset, an ``INJECT`` write while locked, and a new mask left pending across a BIST start
     - the mask in force after each step, by read-back and by victim choice, and the new mask taken at the core reset after BIST
     - W2
   * - ``+test=way_off_presetn``
     - a repair of a planted fault in a data macro, then ``presetn`` alone and a core reset, ``presetn`` in mid-traffic, a pending mask cancelled by ``presetn`` alone, ``presetn`` asserted in the sweep with a new mask pending and released at each of the last sweep cycles and the cycle after, and finally both resets together
     - the repaired way stays off through ``presetn`` alone and the core reset after it. A cancelled mask is not taken. After ``presetn`` at the end of the sweep the mask in force is the old or the new one, reads the same twice and stays through one more core reset. Every way is on after both resets.
     - W1
   * - ``+test=virus_way_off``
     - the power virus with way 2 off, set by a write of ``WAY_OFF`` and a core reset
     - all results. ``FIGURE way_off_accesses_per_cycle`` is printed for information and has no limit.
     - way disable under the virus

The virus visits the four lines of each set in turn (set = access index modulo 256, line = index / 256 modulo 4), 1,024 lines in all, so its working set is the whole cache. With a way off, three ways hold four lines per set and about half the accesses miss under the tree pseudo-LRU: run 15's log of ``+test=virus_way_off`` reads 20,480 accesses in 139,249 cycles with 10,080 refills, where ``+test=virus`` reads 20,480 accesses in 21,451 cycles with none. The 117,798 extra cycles are about 11.7 cycles a refill. That is the drop from 0.955 to 0.147 accesses per cycle; it follows from the workload. Both runs end in BENCH PASS.

``l1d_probe`` of the copy holds the assertion that ``way_off`` in ``l1d_apb_regs`` changes only at the end of the last cycle of the sweep (``sweep_end``), apart from the clear while both the core reset and the synchronized APB reset are asserted, and that it never has all four bits set. With a way off, the probe also fails a run when the way select names an off way, when a valid tag or data is written into an off way outside BIST, when an invalidate lookup finds an off way, or when a store-buffer entry holds one.

The two repair runs and ``way_off_presetn`` plant faults, so they fail at once when fewer than all 12 macro models can take one, as ``bist_fault`` does. ``way_off_presetn`` also reads the sweep position from the probe and fails when the probe is not bound. These runs therefore run only in ``tb/run.sh`` of the copy.

Sign-off takes at most twelve runs. Its bench check of release 1.2 runs eleven of release 1.0's twelve, without ``hits``, and ``+test=way_off_regs``, which runs the sequence of ``way_off_refused`` and then that of ``way_off_ctrl`` after a reset of both domains. ``replay`` and ``drain`` also measure the hit latency, so the figure of that check is the largest hit latency of ``replay``, 6 cycles with the hits held behind a replay. Release 1.1's sign-off set had ``way_off_ctrl`` and ``way_off_refused`` in place of ``credits`` and ``drain``, so its bench, gate-level and mutant checks ran neither. The Results section below covers release 1.0 only.

Lock order
----------

Release 1.2 adds four directed runs for a ``START`` or ``WAY_OFF`` write that meets the first accepted access or the assertion of ``rst_n`` (Interface chapter, section Registers). They are part of the release 1.2 copy of the bench, from ``eco/lock_order.patch``, and run with the L2 model serving reads without delay. Each fails on the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - drives
     - checks
   * - ``+test=start_after_access``
     - after power-on, a doubleword store of 0x0123456789abcdef to a line that is not present as the first access, and ``apb_psel`` raised for a ``START`` 0.2 ns after the first rising edge of ``pclk`` after its handshake, which falls 0.15 to 0.95 ns before that edge; then a load of the same doubleword
     - BIST does not run. With ``apb_pslverr`` at 0, ``BUSY`` falls within 12 ``pclk`` cycles with ``DONE``, ``PASS`` and ``FAIL`` at 0, and ``ls_req_ready`` is never low for 1,000 cycles over a BIST's length. The load returns the stored data, and the memories agree after the final flush.
   * - ``+test=start_before_access``
     - the same store and load after a core reset in each of 24 steps, with the store's handshake from 0.7 to 26.6 ns after the ``START``'s setup edge
     - in each step, either BIST runs and the store is accepted only after BIST ends with ``PASS``, or the outcome of ``start_after_access``; the load returns the stored data. The run prints how many steps ran BIST, were refused, and were answered without BIST.
   * - ``+test=way_off_after_access``
     - 0x1 written to ``WAY_OFF`` while unlocked, the first access as above, and a ``WAY_OFF`` write of 0x3 timed as the ``START`` above, then a core reset; again after power-on with no value pending
     - ``WAY_OFF`` reads 0x1, and 0x0 in the second part
   * - ``+test=way_off_at_reset``
     - ``rst_n`` asserted 0.1 ns before the setup edge of a ``WAY_OFF`` write of 0x8, with and without 0x2 pending. Then, with ``pclk`` at 200 ns, 13 trials in which the write's first access-phase edge falls from 16 cycles before to 12 cycles after the last cycle of the sweep, and one with a 4-cycle reset whose sweep ends within the access phase.
     - the mask in force after the sweep and after one more core reset: unchanged where the core domain decides in reset, sweep or credit grant, and the written value pending where it decides after ``ls_req_ready`` has risen. Either outcome is taken in the 5 cycles between, and the bench follows the one read back.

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

The twelve runs of the first set took 22.3 s together, with other jobs running on the machine. With the five directed runs and the runs ``victim`` and ``predictor_reset``, ``sh tb/run.sh`` passed all nineteen in about 15 s (m1 0.11 s, m2 0.05 s, m3 0.05 s, p2 0.12 s, invalidate_overlap 0.20 s, victim 0.77 s, predictor_reset 0.09 s). With the runs p1, p3, p4, p5 and fill_slot added, ``sh tb/run.sh`` passed all 24 in 36.2 s with the machine at a load average of about 6 (p1 0.87 s, p3 0.89 s, p4 0.43 s, p5 0.75 s, fill_slot 1.25 s). The first nineteen took 31.9 s of that, against 20.8 s for the same nineteen at a lighter load, so the five new runs add about 4 s. With ``p2_terms`` and ``bist_fault`` added at the end, ``sh tb/run.sh`` passed all 26 in 34.8 s at a load average of about 13 (p2_terms 14,957 cycles in 1.2 s, bist_fault 70,127 cycles in 6.0 s), the first 24 taking 26.9 s in a run just before at the same load. Sign-off's bench and mutant checks take at most 12 runs, so they run the first twelve, and CI runs all 26 through ``make bench``. The first twelve runs also passed with seeds 2 to 4, and with all four-state variables started at random values and at all ones (``+verilator+rand+reset+2`` and ``+verilator+rand+reset+1``). On a copy of ``l1d`` that has its ports and no logic, every run fails with ``BENCH FAIL`` because ``ls_req_ready`` never rises after reset. The latency figures count clock cycles and do not depend on the timing of the SRAM model.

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

BIST on a faulty macro
~~~~~~~~~~~~~~~~~~~~~~

``l1d_bist`` checks every read of a macro against the written pattern and sets the macro's ``FAIL`` bit when any read differs. ``INJECT`` inverts that check for each read of its macro (``FAIL`` collects the comparison result XORed with ``INJECT``), as the Registers section of the Interface chapter states. With ``INJECT`` set, the good cells of a macro fail the inverted check, so a macro with a stuck cell fails as well as a working one.

``+test=bist_fault`` runs BIST 25 times after a reset. For each of the 12 macros in turn it plants one stuck cell (a random word and bit, stuck at 0 on even macros and at 1 on odd ones) in the macro model and runs BIST once with ``INJECT`` at 0 and once with ``INJECT`` on that macro (even macros) or on the next macro (odd macros). ``FAIL`` must show exactly the faulty macro's bit, or that bit and the injected one, with ``PASS`` at 0. After the fault is removed, BIST must pass, and 400 random accesses follow. The run fails at once when fewer than all 12 macro models report that they can take a fault, as with sign-off's models or a netlist, so it never passes without having planted its faults. The unchanged RTL also passed it with seeds 2 and 3, and both bad copies below failed with them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result of ``bist_fault``
   * - ``l1d_bist`` with the comparison result forced to no mismatch (``fail <= fail | (12'd0 ^ inject)``)
     - fails: macro 0 stuck at 0 in bit 22 of word 66: ``FAIL`` 0x000, expected 0x001. ``+test=bist`` passes on this copy.
   * - ``l1d_tag_match`` with the comparator of the way 0 tag macro stuck at no mismatch
     - fails: macro 0 stuck at 0 in bit 22 of word 66: ``FAIL`` 0x000, expected 0x001. ``+test=bist`` passes on this copy.
   * - the bench built with macro models that cannot take a fault (those of ``tb/models/`` without the stuck cell)
     - fails at cycle 325: a stuck cell can be planted only in macros 0x000, so the run cannot test BIST on a faulty macro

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
   * - BIST comparator of the way 0 tag macro stuck at no mismatch (``l1d_tag_match``)
     - killed by ``tb/run.sh`` only
     - ``bist_fault``, none of the first twelve
   * - BIST comparison result stuck at no mismatch for all 12 macros (``l1d_bist``)
     - killed by ``tb/run.sh`` only
     - ``bist_fault``, none of the first twelve
   * - store-buffer entry 3 left out of both halves of the drain choice
     - survives
     - none

Three mutants survive the first twelve runs, which are the runs of sign-off's mutant check:

- A BIST comparator stuck at no mismatch. With working macros every comparison matches, so such a comparator changes nothing at the ports, and ``+test=bist`` (``FAIL`` equal to ``INJECT`` on each macro alone, on all of them and on none) passes on the mutant. Only a faulty macro shows it, which ``+test=bist_fault`` plants (see BIST on a faulty macro). That run fails on the mutant and runs only in ``tb/run.sh``, because sign-off builds the bench with its own macro models, which cannot take a fault. In sign-off's mutant check the mutant therefore still survives.
- An inverted clock at the clock gate of one set of the replacement state. No sequence makes the victim differ. The set's flops load ``group_state``, which changes only at rising edges, so the inverted gate loads at the falling edge the value that the set would load at the next rising edge. The set loads only in a cycle in which ``staged_valid`` is set and ``staged_set`` names it, and in that cycle every read of the set takes the staged value through the bypass. A set written in one cycle and read in the next two is read through the bypass in the cycle of the early load and from its flops, with the same value, after it. Mutant and RTL hold the same state at every rising edge, so the mutant is equivalent in a cycle-based simulation, and only a timing check of the falling-edge load could see it.
- Store-buffer entry 3 left out of both halves of the drain choice. The entry is still chosen as a needed entry, by the threshold drain and by the fallbacks that pick any pending entry, so it drains beside an access to the other half or in a free slot later than it would have. Only the order and timing of drains and of ``ls_req_ready`` change, which the Interface chapter leaves free. All 24 runs that ``tb/run.sh`` had then pass on the mutant (built as for the directed cases above), ``+test=virus`` taking 21,452 cycles instead of 21,451 and ``+test=p5`` keeping its 22 cycles.

On the unchanged RTL the same command passed all 14 runs in 13.8 s, with ``+test=victim`` taking 15,247 cycles (0.8 s) and ``+test=predictor_reset`` 1,689 cycles (0.1 s), both on a shared machine.
