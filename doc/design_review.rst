Design review
=============

The plan of the block was reviewed against its requirements before design work began, by working concrete cases through it step by step. The cases covered area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself. Each row is a fault shown by its failing case. Every fix is now part of the specification (the Architecture and Interface chapters), and the last column names the testbench run, Murphi model or flow run that covers it. A later change to the architecture is reviewed in the same way and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A held access kept its stale predicted color, and the delays of several owners stacked on it. Three back-to-back loads from one PC onto a page of a new color took 6, 7 and 8 cycles, and a correct-color hit behind them took 7. A replay followed by an announced fill slot, or a load behind drains to its own half, also took 7 or 8.
     - high
     - A held or skid access is reissued with the color of its own page number and ranks directly below the replay. Fills, evictions, invalidates and forced drains take only slots freed one cycle ahead. Every access is delayed at most once.
     - ``+test=replay`` (2, 3 and 8 loads from one PC onto a recolored page, a wrong color followed by an announced fill slot), ``+test=drain`` (a load behind stores to its half), ``+test=hits``. ``FIGURE hit_latency_cycles`` at most 6 and ``FIGURE replay_latency_cycles`` at most 7.
   * - R2
     - No owner set the dirty state for a store hit. A load miss on X, a store hit on X and four misses that evicted X dropped X as clean, and a reload of X returned the old data.
     - high
     - Dirty bits are 256 x 4 flops, set by the store in S2. A line filled by a plain read is not writable, and a store to it refetches the line with a read for store.
     - ``+test=evict``. Load X, store X, evict X, reload X. The writeback beats carry the store and the reload returns it.
   * - R3
     - Invalidate lookups and eviction reads ignored pending store-buffer entries. A store to X followed one cycle later by an invalidate of X wrote X back without the store, and the entry later drained into a way that held another line.
     - high
     - Invalidates and evictions match the store buffer on the line address. Matched entries drain first, new stores to the line wait, and victim choice skips a way with pending entries.
     - ``+test=invalidate`` (store then invalidate at gaps of 1 to 8 cycles), ``+test=evict`` (a pseudo-LRU sequence that picks a way with a pending entry), ``model/pipeline.m``.
   * - R4
     - A store that read the macro in the cycle before an entry's drain write lost data. Stores A and B to different bytes of one half-line, two cycles apart, either merged into a freed entry or rebuilt the half-line without the byte of A.
     - high
     - A drained entry stays matchable until every access that read the macro before its write has left S3. A store that merges into it makes it drain again.
     - ``+test=stores``. Stores A then B at gaps of 1 to 6 cycles, then loads of both bytes after the buffer has emptied.
   * - R5
     - Drains ranked above new requests cut the power virus to about 0.87 accesses per cycle, below the goal of 0.95.
     - high
     - A drain runs beside a request for the other half or in an empty slot, and takes an announced slot only when the buffer is nearly full (12 entries at a depth of 16). The virus sends its stores to random halves.
     - ``+test=virus`` prints ``FIGURE accesses_per_cycle`` of at least 0.95. ``+test=drain`` sends all traffic to one half and shows that the forced drain loses no store and does not deadlock.
   * - R6
     - A registered ready completed a handshake on the first edge after reset was asserted, and the request was lost. An L2 released one edge earlier than the cache could send an invalidate into a cache still in reset.
     - high
     - Every ready output and credit return is gated by the reset synchronizer output, which asserts asynchronously. Senders start with no credits, and receivers grant them after their own reset ends.
     - ``+test=reset_core``, ``+test=reset_apb``. Each reset alone at random phases in mid-traffic with valid held high, an assertion that no handshake or credit completes during reset, then an access in the first cycle after release.
   * - R7
     - Invalidate completions and writeback headers shared the request channel with reads. With an L2 that stalls a read to a busy line, the completion waited behind that read, which deadlocked.
     - medium
     - Writebacks carry their address on the eviction channel, and an invalidate completes by its own credit return.
     - ``model/l2_link.m`` with one and two credits per channel and an L2 that blocks a busy line. Its counterexamples are cases of ``+test=credits``.
   * - R8
     - Bumps on a grid starting at (25, 25) left 19 on the die, with the north-east corner 107 um from VDD. The kit's macro Liberty adds about 2.4 mW of placeholder clock power per macro, about 99 mW of macros instead of 70. A rough grid model gave 17 to 21 mV against the limit of 16.8 mV.
     - medium
     - The bump array is centred on the die (24 bumps on the trial die). Sign-off reads a build-time copy of the macro Liberty with its power tables removed, so each macro counts exactly its stated power.
     - The sign-off ``power`` and ``ir`` checks with the bumps as sources. Macro power is 70 mW and ``ir_drop_pct`` is at most 2.4, with the worst point recorded.
   * - R9
     - The 2,296 macro inputs have 50 ps of hold. At about five buffers each, plus shift-mode hold, hold repair adds about 15,000 cells against the 5,700 planned, so the placed count overshoots at any store-buffer depth.
     - medium
     - The macro clock pins hang on the register tree 30 to 40 ps ahead of their drivers, within the 80 ps skew limit. The store-buffer depth is set from a run through hold repair.
     - The hold-buffer and placed cell counts after the first hold repair, recorded in runs/, and the skew script.
   * - R10
     - The mid channel held the whole store buffer and the line buffers at about 60% density before buffering, against 14% in the front end.
     - medium
     - Store-buffer match, age, drain and forward selection move to the east side of the front end. Only the data entries, merge muxes and line buffers stay in the channel.
     - Local density per region at global placement at most 60%, and no global-route overflow there, in the floorplan check of CI.
   * - S1
     - A store to half 0 of line A makes one entry, and the core then loads half 0 of line B every cycle. An invalidate of A waits for the drain of that entry, but no request for the other half and no empty slot comes, and the forced-drain threshold is never reached. The invalidate never completes.
     - high
     - A drain takes an announced slot at any occupancy when an invalidate, an eviction or a victim choice waits for it.
     - ``+test=invalidate``. Store to A half 0, back-to-back loads of B half 0 and an invalidate of A. The invalidate credit returns within 64 cycles. Also ``model/pipeline.m``, which finds a counterexample with the rule removed.
   * - S2
     - A dirty, writable victim V in way 2 is read for eviction while the fill of X is slow. The tag of V stays valid, a later store hits V, the fill of X then overwrites way 2, and the store's entry drains half of V into X.
     - high
     - The eviction read slot also writes the victim's tag with valid 0, and a clean victim gets the same tag write. Accesses to V miss from then on, and stores that waited for the eviction look up the tags again.
     - ``+test=evict``. Dirty V in the victim way, a miss on X with a slow fill, and a store and a load of V in that window. The store reaches the L2 in a writeback, and no load returns stale data. Also ``model/pipeline.m``, which finds a counterexample with the rule removed.
   * - S3
     - Dirty V waits in an eviction buffer with no eviction credit. A load of V misses, and its read leaves on the request channel before the writeback, so the L2 can return stale data.
     - high
     - A miss whose line matches an eviction buffer waits until the last writeback beat of that buffer has been sent. The L2 applies a writeback before any later read of the same line.
     - ``+test=credits``. Eviction credits held at 0, dirty V evicted, then a load of V. The read of V never leaves before beat 1 of V. Also ``model/pipeline.m``, which finds a counterexample with the rule removed.
   * - S4
     - Both beats of A are in a fill buffer that waits for the eviction buffer of its victim. An invalidate of A finds nothing in the tags or the store buffer and completes, and the fill is later written valid, which leaves a stale line.
     - high
     - An invalidate that matches a fill buffer holding received beats waits until that fill has been written, and then removes the line. The L2 sends an invalidate of a line only after the last beat of any earlier fill of that line.
     - ``+test=invalidate``. A fill of A whose victim is dirty, eviction credits at 0 and both eviction buffers full, and an invalidate of A after the beats. Once the invalidate completes, a load of A misses and sends a new read of A. Also ``model/pipeline.m``, which finds a counterexample with the rule removed.
   * - S5
     - A load fills A into way 0 without write permission. A store to A misses, pseudo-LRU picks way 2, and A is filled there writable while way 0 still holds A.
     - high
     - When a store matches a valid line that is not writable, the read for store refills the matching way instead of a pseudo-LRU victim.
     - ``+test=stores``. Load A, store A, then load A after the buffer has drained. The load returns the store data, and the L2 sees exactly one read and one read for store of A. Also ``model/pipeline.m``, which finds a counterexample with the rule removed.

Release 1.1: way disable
------------------------

Way disable, delivered in release 1.1 as a functional ECO on the routed database of release 1.0, was reviewed in the same way. The cases were worked through the requirements, the specification of the change in the Architecture and Interface chapters, and the RTL of the APB registers, the tag match and the way mux. Each finding was checked against the RTL, and the fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The way bits were a field of ``CTRL``, which a reset of ``presetn`` alone cleared. ``LOCKED`` stays 1 through the next core reset and sweep, so software could not write the bits again before the core took them, and the failed way came back on. A ``presetn`` released during the sweep also changed the bits on a ``pclk`` edge while ``clk`` copied them.
     - high
     - ``presetn`` alone cancels only a pending value, never the mask in force, and the value register has no reset. The core takes a new value in the last cycle of the sweep through a qualified crossing, and a read returns the mask in force.
     - ``+test=way_off_presetn``. A repair of a planted fault, ``presetn`` alone, a core reset and traffic checked by the reference model, then ``presetn`` released at each of the last sweep cycles. The probe assertion that the mask in force changes only in the last cycle of the sweep.
   * - W2
     - Boot code that starts BIST with a write of 0x1 to ``CTRL`` overwrote the way bits in ``CTRL``, and the next core reset turned the failed way back on. Refusing every ``CTRL`` write while ``LOCKED`` is 1 would instead refuse the ``INJECT`` writes that release 1.0 accepts.
     - high
     - ``WAY_OFF`` is a register of its own at 0x00C.
     - ``+test=way_off_ctrl``. ``WAY_OFF`` written, a core reset, BIST started by a ``CTRL`` write, a second core reset, and the mask in force checked by read-back and by victim choice.
   * - W3
     - A hit mask after the tag compare changes the way select, which drives the 512 half-line register bits of both way muxes. Fan-in cones copied by the ECO would rebuild the way mux and reroute the data macro read wires on the path that sets the clock.
     - high
     - The mask clears the valid bit ahead of its AND with the compare. The ECO is a netlist patch of a few gates, proved by equivalence. The BIST compare keeps the raw bit, and off ways count as blocked in victim choice.
     - ``+test=repair_data``, ``+test=repair_tag``. The cells added and removed, the nets rerouted and the SS path from the tag macros to the half-line registers, in the run record of release 1.1.
   * - W4
     - The core-domain skew has little margin below its 80 ps limit. A leaf net rerouted for new flops in an earlier patch route took the skew past the limit and left corner-spacing DRC markers. New flops placed on one scan chain would also break the balance of the chains, whose lengths differ by at most one flop.
     - high
     - New flops hang on a branch added to a leaf net whose sinks are not the latest, with the net's old wires kept, and each joins a different short chain.
     - The skew and scan chain checks in the run record of release 1.1, the scan shift simulation, and the routing and drc checks of sign-off.
   * - W5
     - The frozen check fails on any removed cell of the start database, and the rtl, bench and gatesim checks judge the RTL and bench that the design file names, which are those of release 1.0.
     - high
     - Removed cells are listed in the frozen exceptions with their reasons, and the release 1.1 configuration names a design file for the patched copy of the RTL and bench.
     - ``signoff run`` of the release 1.1 configuration, with its frozen, equiv, rtl, bench and gatesim checks. See the run record of release 1.1.
   * - W6
     - With both ways of a pair off, the victim fallback took the first remaining way after every miss, so the other remaining way was never replaced.
     - medium
     - Victim choice among the ways that are on follows the tree pseudo-LRU with the off ways skipped.
     - ``+test=ways_off``. Each way, each pair and each set of three ways off, with every victim predicted by the reference model.
