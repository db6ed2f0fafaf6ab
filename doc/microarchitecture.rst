Micro-architecture
==================

This chapter describes how the RTL implements the pipeline, the slot owners and the miss handling of the Architecture chapter. It names the registers and the rules that the testbench and the equivalence check meet in the RTL, and it records the choices that the Architecture and Interface chapters leave to the block owner. The rules found by the two models of the Protocol models chapter (section Decisions) are followed as stated there, and the places where the RTL chooses one of the behaviours that the models allow are named below.

Units and data flow
-------------------

``l1d_pipe`` owns the request window, the S1 slot arbitration and all macro control pins, the S2 classification of every access, the park queue of missed accesses and the response queue. ``l1d_tag_match`` compares the four tags and holds the replacement and dirty state. The two ``l1d_way_mux`` instances select a way of their half into the half-line register. ``l1d_load_align`` merges forwarded store bytes and aligns the load data. ``l1d_store_buffer`` holds the half-line entries. ``l1d_line_buffers`` holds the data of the fill and eviction buffers and drives the data write buses. ``l1d_l2_link`` keeps the credits, the fill and eviction buffer state and the invalidate sequence.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal group
     - path
   * - macro pins
     - ``l1d_pipe`` drives ``ce``, ``we`` and the address of all 12 macros and the tag write data. ``l1d_line_buffers`` drives the two 256-bit data write buses, one for each half.
   * - read data
     - tag macros to ``l1d_tag_match``, data macros of half h to ``u_way_mux_hh``
   * - way select
     - ``l1d_tag_match`` to both way muxes, one-hot, in S2
   * - half-lines
     - way muxes to the store buffer (store merge) and the line buffers (eviction capture), in S3
   * - load data
     - way muxes (selected doubleword) and store buffer (forwarded bytes) to ``l1d_load_align`` in S3, then to the response queue in S4

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - stage
     - registers loaded at the end of the stage
     - work
   * - S0
     - window entry (request fields and predicted color)
     - request handshake, predictor read from ``ls_req_pc``
   * - S1
     - S2 control and payload, ``s2_set``, page number of the access
     - slot arbitration, macro address, ``ce`` and ``we``, replay select
   * - S2
     - half-line registers, park queue, store-buffer and fill-buffer allocation, replacement-state update, predictor entry
     - tag compare, color check, way select, store-buffer and line-buffer matches, classification
   * - S3
     - S4 doubleword, store-buffer entry data, replacement state of the set
     - doubleword select, forwarding merge, store merge, eviction capture
   * - S4
     - response queue
     - byte alignment and sign extension

A load that hits leaves its response register 5 cycles after its request handshake. Every S2 result that a later access must see (park queue, store-buffer entry, fill-buffer allocation) is written at the end of S2, so the next access in S2 sees it without a bypass. The replacement and dirty bits are written one cycle later and reach the next S2 through a bypass (see Replacement and dirty state).

Ports
-----

Every input port except ``ls_req_pc`` ends in a register with at most an enable or a mux in front of it, and every output port is driven by a register. The ready, valid and credit outputs pass the AND with the synchronized reset that the Interface chapter requires.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - first register
   * - request fields
     - the window entry at the tail, through its clock gate, enabled by the handshake, and for ``ls_req_offset[5]`` also the register of the half at the issue pointer
   * - ``ls_req_valid``, ``ls_resp_ready``
     - window and response-queue state, where the handshake selects among next values computed without it
   * - ``tlb_ppn``, ``tlb_fault``, ``tlb_valid``
     - the oldest window entry without a page number, and the S2 page-number register when that entry is the access entering S2
   * - fill beats
     - the fill buffer half, through its clock gate
   * - invalidates, credits
     - the invalidate queue and the credit counters
   * - APB address, direction and write data
     - setup-phase registers, which the access phase decodes

``ls_req_ready`` is computed from state alone (see Response queue and ready), so the request fields and ``ls_req_valid`` reach no decision in the cycle in which they arrive.

Request window
--------------

Accepted requests enter a window of three entries in request order and leave it when they pass S2. An entry holds the request fields, the predicted color and, once it has arrived, the page number and fault bit. The page number of each handshake on the TLB link is written into the oldest entry without one, and ``tlb_ready`` is high exactly while such an entry exists. When that entry is the access entering S2 in the same cycle, the page number also goes straight into the S2 page-number register. Three entries cover the access in S2, the one in S1 and one accepted in the cycle of a replay, which is the skid entry of the Architecture chapter.

An entry issues into S1 from the issue pointer. An entry that has never issued uses its predicted color. An entry that issued before uses the color of its own page number and may issue again only once that page number is there. The held and skid accesses of the Architecture chapter are the entries that a replay kept from issuing.

.. list-table:: S2 outcomes of a window access
   :header-rows: 1
   :widths: 30 70

   * - condition in S2
     - action in the same cycle
   * - page number present, color right or access faulted
     - the access is classified (below) and its window entry is freed
   * - page number present, color wrong
     - replay. S1 takes the S2 access with {``tlb_ppn[1:0]``, offset[11:6]}. The entry at the issue pointer stays.
   * - page number missing, no cache operation waiting
     - recirculation. S1 takes the S2 access again with its predicted color, and a page number that arrives at the end of this cycle goes with it.
   * - page number missing, a cache operation waiting
     - the access gives its slot to the operation and returns to the issue pointer. It issues again when its page number has arrived.

Recirculation makes a late page number cost exactly the cycles by which it is late. It gives way to the cache's own operations because an invalidate or fill must never wait for the TLB. The pipe decides this from a register that holds whether an operation was waiting in the previous cycle, so the owner logic stays out of the replay loop.

An access is trained into the predictor in the first S2 that has its page number, so a replayed access trains once, in the S2 that detected the wrong color. Accesses with ``tlb_fault`` do not train. A faulted or misaligned access is never replayed, because it reads no data.

Slot arbitration
----------------

.. list-table:: Slot owners, highest first
   :header-rows: 1
   :widths: 8 30 62

   * - rank
     - owner
     - condition
   * - 1
     - replay or recirculation
     - S2 holds a window access with a wrong color, or without its page number (see above)
   * - 2
     - window access
     - an entry is at the issue pointer and may issue
   * - 3
     - BIST
     - while ``busy``. The reset sweep takes the same place after a core reset.
   * - 4
     - line fill write
     - both beats received, the victim's tag cleared, and the buffer chosen in the cycle before (see Fill buffers)
   * - 5
     - eviction read
     - a chosen victim, or the removal of a line found by an invalidate
   * - 6
     - invalidate lookup
     - the invalidate's wait conditions are met
   * - 7
     - forced drain
     - ``drain_force`` from the store buffer. The slot is left without an owner, and the buffer drains into it.
   * - 8
     - reissue of the park-queue head
     - the head's wait condition has cleared and there is room for its response

The invalidate lookup ranks below the eviction read although the models list it above the removal. A lookup and a removal belong to the same invalidate, and invalidates run one at a time, so the two never compete for a slot.

A drain runs only beside an access that reads the other half, or in a slot without an owner. It never runs beside a fill write, an eviction read or an invalidate lookup, which is the placement that the pipeline model checks. A drain also waits while a fill write is chosen for the slot, because the write buses then carry the fill data.

The replay select depends on the page-number register and the two-bit compare only. Every other owner is chosen from registers before it, and the replay select is the last mux in front of the address, ``ce`` and ``we`` of each macro. A drain that was planned beside an access is cancelled when a replay takes the slot.

.. list-table:: Macro use by owner
   :header-rows: 1
   :widths: 24 26 25 25

   * - owner
     - tag macros
     - data macros of the access half
     - data macros of the other half
   * - access (window, replay, reissue)
     - read all four
     - read all four
     - free for a drain
   * - line fill write of way w
     - write way w
     - write way w
     - write way w
   * - eviction of way w, dirty
     - write way w with 0
     - read way w
     - read way w
   * - eviction of way w, clean
     - write way w with 0
     - idle
     - idle
   * - invalidate lookup
     - read all four
     - idle
     - idle
   * - reset sweep
     - write all four with 0
     - idle
     - idle
   * - BIST
     - all, from ``l1d_bist``
     - all
     - all

Announcing a slot
~~~~~~~~~~~~~~~~~

An operation of rank 4 to 8 takes a slot in which no new request issues. ``ls_req_ready`` is registered, so the pipe lowers it for one cycle, and the slot after that cycle has no new request. The pipe keeps it low for one more cycle only while a second operation is waiting or the next slot is still taken by a window entry. The next slot is taken to be free (``next_slot_free``) when ``ls_req_ready`` is low and no window entry is ready to issue, which is also the condition under which a fill write is chosen for it. Each announced operation therefore costs one request slot. In the power virus a fill costs three (eviction, fill write, reissue), so 64 accesses take 67 cycles, or 0.955 accesses per cycle.

Classification in S2
--------------------

Every access that passes the color check is classified in S2 by the first row that applies. A reissued access is the oldest of its line and skips the first row.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - order
     - condition
     - outcome
   * - 1
     - the line has an access in the park queue
     - park behind it (reason line)
   * - 2
     - the line is being filled (a busy fill buffer holds it)
     - park (reason fill k)
   * - 3
     - translation fault or misaligned access
     - fault response
   * - 4
     - store, and the line is a chosen victim not yet cleared
     - park (reason victim k)
   * - 5
     - store, and an invalidate of the line is in progress
     - park (reason invalidate)
   * - 6
     - load hit
     - response, forwarding from a matching store-buffer entry in S3
   * - 7
     - store hit on a writable line whose store-buffer entry is marked urgent
     - park (reason ways)
   * - 8
     - store hit on a writable line
     - merge or allocate, set the dirty bit, response
   * - 9
     - miss, and an eviction buffer holds the line with beats unsent
     - park (reason eviction k)
   * - 10
     - miss, and both fill buffers are busy
     - park (reason fill buffer)
   * - 11
     - miss, and every way of the set is blocked
     - park (reason ways), and the set's store-buffer entries are marked urgent
   * - 12
     - other misses, and stores to a line that is not writable
     - allocate a fill buffer and its victim, send the request, park (reason fill k)

Rows 1 and 2 come before the fault check so that accesses to one line respond in request order even when one of them faults. A store always finds an entry in row 8, because the reservation rule under Response queue and ready keeps one free for every store that can still reach S2. Row 7 stops a store stream from merging into an entry that a blocked victim choice waits for, so that entry can drain and be freed.

A store to a line held without write permission allocates a fill buffer whose way is the way of that copy. The copy is the victim. It is cleared in an eviction slot of its own (clean, so no message) before the fill is written, exactly like any other victim, so the line is never held twice and an invalidate can never find it in a way that a fill is about to write.

Victim choice
~~~~~~~~~~~~~

A way is blocked when a busy fill buffer has chosen it in the same set, when the store buffer has any valid entry for it in the set, or when an invalidate has found its line there and not yet removed it. Among the ways that are not blocked, the first invalid way is taken, then the pseudo-LRU way, then the lowest-numbered way. The chosen way is made most recently used, so that a second miss to the set picks another way. At most three ways can be blocked without a store-buffer entry, so a set with every way blocked always has an entry whose drain unblocks it. From release 1.1 a way that is turned off also counts as blocked (see Way disable). With ways off, every way of a set can be blocked without a store-buffer entry, for example by one busy fill buffer with three ways off. The miss then parks with reason ways and marks no entry urgent, because the set has none, so it is reissued and parks again until the fill or invalidate that blocks the last way is done.

Park queue
----------

Missed accesses and the accesses queued behind them wait in a park queue of eight entries. An entry holds the whole access (physical address, store data, size, id) and the reason it waits. Entries are appended in S2 order and reissued only from the head, one at a time. A reissued access stays in the queue until its S2, so that later accesses to its line still park behind it. If it must wait again, it stays at the head with its new reason. Accesses to different lines may therefore respond out of order, while the accesses to one line leave the queue in request order.

The models allow the oldest eligible access to be reissued first. The RTL reissues only the head, which is a stricter order and keeps the queue a plain FIFO. It cannot deadlock, because every wait reason is cleared by a unit that never waits for the park queue: fills and evictions depend on the L2 and on announced slots, invalidates on drains and writebacks, and drains on slots without an owner.

.. list-table:: Wait reasons
   :header-rows: 1
   :widths: 22 78

   * - reason
     - the head is reissued when
   * - line
     - at once (the older accesses of the line have left the queue)
   * - fill k
     - fill buffer k is free, that is its fill has been written
   * - victim k
     - the victim of fill buffer k has been cleared
   * - eviction k
     - eviction buffer k has sent its last beat
   * - invalidate
     - no invalidate is in progress
   * - fill buffer
     - a fill buffer is free
   * - ways
     - no store-buffer entry is marked urgent

Response queue and ready
------------------------

Responses leave through a queue of six entries whose head register drives ``ls_resp_valid``, ``ls_resp_id``, ``ls_resp_data`` and ``ls_resp_fault``. A counter holds the accesses that will need a response slot: it counts up at each request handshake and each reissue, and down at each park and each response handshake. Neither a request nor a reissue is let in unless the counter leaves room, so no response is ever dropped while ``ls_resp_ready`` is low. Six entries let a stream of hits run at one access per cycle, because a hit holds its slot for five cycles after its handshake.

``ls_req_ready`` for the next cycle is computed from state alone. A request is counted in every cycle in which ``ls_req_ready`` is high, and it is counted as a store. An access that parks in the current cycle still counts. The only port input to the decision is the response handshake, which selects between two results at the end. These assumptions can lower ``ls_req_ready`` for a cycle when the load-store unit sends nothing, and cost nothing when it sends every cycle.

.. list-table:: ``ls_req_ready`` in the next cycle is high when all hold
   :header-rows: 1
   :widths: 40 60

   * - condition
     - reason
   * - start-up done, BIST neither starting nor busy
     - reset sweep, credit grants and BIST own every slot
   * - window entries after this cycle, plus the request, at most two
     - room for a request accepted while the S2 access replays
   * - response counter plus the request and a reissue, less a response taken now, at most five
     - room in the response queue
   * - park-queue entries plus window entries plus the request at most seven
     - every access that can still park has a park entry
   * - store-buffer entries in use plus the stores in the window, in S2 and in a reissue, plus the request, plus one, at most ``STORE_BUFFER_ENTRIES``
     - every store that can still reach S2 has an entry
   * - no slot to announce
     - see Announcing a slot

The store-buffer reservation counts an entry as in use until the cycle after it is freed, and counts every store in S2 as if it allocated, so it errs on the side of a free entry. A parked store is reissued only when the same count plus one leaves room for it. At the default depth of 8 the forced drain starts at 4 entries in use.

``ls_req_ready``, ``tlb_ready``, ``ls_resp_valid``, ``l2_req_valid``, ``l2_evict_valid``, ``l2_fill_credit`` and ``l2_inv_credit`` are each the AND of a register and the synchronized core reset, so they fall as soon as ``rst_n`` is asserted.

Store buffer
------------

Each of the ``STORE_BUFFER_ENTRIES`` entries holds a half-line address PA[39:5], the way, 256 data bits, a 32-bit byte mask and four state bits.

.. list-table:: Entry state
   :header-rows: 1
   :widths: 16 84

   * - bit
     - meaning
   * - valid
     - the entry holds a half-line and matches in S2
   * - dirty
     - the entry has bytes that are not yet in the macro (pending)
   * - linger
     - the entry was drained in the previous cycle and is freed at the end of this one
   * - urgent
     - a blocked victim choice waits for the entry to be freed

A store that hits in S2 merges into the entry of its half-line, or else takes the lowest free entry, and sets dirty at the end of S2. In S3 the entry loads a write bus built once for all entries: the store's bytes over the half-line register of its own S2 read. Each byte of each entry has its own clock gate. An allocation opens all 32 gates, and a merge opens only the gates of the stored bytes, so an entry needs no data-input mux. The mask records the bytes that stores have written, and forwarding takes only those bytes from the entry.

A drain writes one entry into its data macro in S1. The entry is chosen in the cycle before, from the entries that are dirty at the start of that cycle, less the entry that drains in it and any entry that the store in S2 matches. A chosen entry is therefore never merged in S3 in the drain cycle, so a drain always carries the merged bytes. Needed entries go first, then entries of the half that the window access leaves free, then the others, each in round-robin order. The choice is made for either half that the window access may read, and both results are held in registers. In the drain cycle the half of the window entry at the issue pointer (``access_half``) selects one, so that the slot logic only checks that the entry's half is free. That half is held in a register of its own, loaded in the cycle before with the half of the entry that will then be at the issue pointer, so the selection starts from a register. An entry is needed when it is urgent or when it blocks the pending eviction read (below). A drained entry clears dirty and sets linger, stays matchable for the S2 match and the S3 forward of the next cycle, and is freed at the end of that cycle. A store that matches an entry in S2 merges into it even when the entry is draining in that cycle. The merge wins over the drain, so the entry stays dirty and drains again, and at most one entry ever holds a half-line.

``drain_force`` asks the pipe for a slot without an owner when ``STORE_BUFFER_ENTRIES`` - 4 or more entries are in use and one is a drain candidate, or when a needed entry is a candidate. It is registered from the state at the start of the cycle, so a new entry counts one cycle later.

Line buffers and the L2 link
----------------------------

``l1d_line_buffers`` holds the data, and ``l1d_l2_link`` the state, of two fill buffers and two eviction buffers.

Fill buffers
~~~~~~~~~~~~

A fill buffer is allocated in S2 by a miss and holds the line address, the way to fill, the read-for-store bit, the requested half and the victim (tag, dirty bit, and whether it still needs its eviction slot). Fill beats are written from the port straight into the buffer half named by ``l2_fill_id`` and ``l2_fill_beat``, through one clock gate per buffer and half. The fill write takes a slot once both beats are in and the victim has been cleared. It writes the tag word and both data macros of the way, and the two fill credits of the buffer are returned as pulses in the following cycles. The buffer is chosen in the cycle before its slot, when the pipe reports the next slot free (``next_slot_free``), and held in a register with a flag (``fill_write_slot``). In the next cycle the fill takes the slot unless a replay does, and the flag and the buffer number select the data write buses and the macro address from registers. When both buffers are ready, or both want the request channel, the older buffer goes first.

Requests leave on the request channel in allocation order while the cache holds a request credit. The payload is registered.

Eviction reads
~~~~~~~~~~~~~~

The eviction owner serves the victims of the fill buffers first, then the removal of the invalidate. An eviction read writes the victim's tag macro with 0 and, for a dirty line, reads both data macros of the way. It waits until the store buffer holds no pending entry of that set and way, and a dirty line also waits for a free eviction buffer. The store-buffer check is registered: a candidate may request its slot only when it was the candidate in the previous cycle and was not blocked then. This is safe because the pending entries of a chosen victim or of a found invalidate line can only drain, never appear, once stores to that line park. In S3 of a dirty eviction, both half-line registers are copied into the eviction buffer queue.

The eviction data sit in a queue of four 256-bit beats, whose head register drives ``l2_evict_data``. Beats leave in the order the lines entered the queue, beat 0 then beat 1, one beat per eviction credit. An eviction buffer is busy from its eviction read until its beat 1 has been sent, and a miss to its line parks until then.

Invalidates
~~~~~~~~~~~

Invalidates are queued in arrival order (two credits, so two entries) and processed one at a time. The queue shifts, so the invalidate in progress is always in its first entry and its line comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - action
   * - check
     - wait while a fill buffer of the line holds a received beat, or while the line is the uncleared victim of a fill buffer
   * - lookup
     - request a lookup slot, which reads the four tags of the set
   * - result
     - in the lookup's S2. If the line became the victim of a fill buffer meanwhile, go back to check. If it was found, remember the way and dirty bit and go to remove. Otherwise go to writeback.
   * - remove
     - eviction read of the found way through the eviction owner. The way is reserved against victim choice from the result on.
   * - writeback
     - wait until no eviction buffer holds the line
   * - done
     - return the invalidate credit in the next cycle

From check to done, stores to the line park and loads may still hit. Because the found way is reserved and a victim of the line sends the invalidate back to check, the removal can only hit its own line. The credit of an invalidate whose line went out as a writeback is returned at least one cycle after beat 1 of that writeback.

Credits and start-up
~~~~~~~~~~~~~~~~~~~~

The request and eviction credits granted by the L2 are counted in four-bit counters, so at most 15 of each can be outstanding. After the reset sweep, ``l1d_l2_link`` sends four fill-credit pulses and two invalidate-credit pulses, one per cycle, and then raises ``link_ready``.

Replacement and dirty state
---------------------------

``l1d_tag_match`` keeps, for each of the 256 sets, three pseudo-LRU bits and four dirty bits. The set's 7 bits are read in S2, where they choose the victim and supply the dirty bit of a lookup. At the end of S2 the update is registered as the set number, the 7 bits read and a command (touch, set dirty, clear dirty, clear all, and the way). The update is held once for the bypass and once in the register of the set's group (16 groups of 16 sets, each register behind its own clock gate). In the next cycle the new value is formed from the group register and written into the set through one clock gate per set. The 1,792 flops thus load only when their set changes, the set decode comes from a register, and no S2 result drives more than the 17 copies. An S2 read of the set that is being written in the same cycle takes the new value formed from the bypass copy instead. The reset sweep writes zero into every set, which is why these flops have no reset of their own.

The pseudo-LRU bits arrive last, through the 256-set read, so the victim choice (see Victim choice) is built with them as its final selection.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - S2 event
     - change to the set
   * - load hit
     - hit way made most recent
   * - store written into the buffer
     - hit way made most recent, its dirty bit set
   * - fill buffer allocated
     - victim way made most recent
   * - line fill write
     - filled way made most recent, its dirty bit cleared
   * - eviction or victim tag write
     - its dirty bit cleared
   * - reset sweep
     - all bits cleared

Tag word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [25:0]
     - tag, PA[39:14]
   * - [26]
     - valid
   * - [27]
     - writable (filled by a read for store)
   * - [31:28]
     - written 0

Start-up and BIST
-----------------

After the core reset synchronizer releases, the pipe writes 0 into every tag macro for 256 cycles and clears the replacement and dirty state of each set. It then starts ``l1d_l2_link``, which grants the four fill credits and the two invalidate credits as pulses, and raises ``ls_req_ready`` when the grants are done. ``core_locked`` is a register that is 1 during reset, sweep and grants, from the first request handshake on, and while BIST is busy. A BIST request reaches ``clk`` through ``u_request_sync`` and is seen for one cycle as ``run_begin``. In release 1.2 the pipe computes ``ls_req_ready`` for the next cycle low while ``run_begin`` or its copy one cycle later, ``run_check``, is high (``bist_request``), so no request is accepted after the cycle of ``run_begin``. In the cycle of ``run_check``, ``core_locked`` holds every request accepted up to then, and ``bist_start`` rises only when it is 0. Otherwise ``result_ready`` rises at once with ``result_done`` at 0, as in a core reset. From ``bist_start`` on, ``ls_req_ready`` stays low until BIST ends. Releases 1.0 and 1.1 raise ``bist_start`` from ``run_begin`` alone and lower ``ls_req_ready`` only from the cycle of ``bist_start``.

While BIST is busy it owns every macro cycle with ``ce`` high on all 12 macros. The way muxes and the tag match compare each read word with ``expect_bit`` in the cycle after the read, when ``compare`` is high, and register one mismatch bit for each macro.

Way disable
-----------

Release 1.1 adds a mask of the ways that are off, ``way_off``, four flops on ``clk`` in ``l1d_apb_regs`` that drive ``l1d_tag_match``. ``l1d_pipe`` adds the ``sweep_end`` output, and in release 1.2 the ``bist_request`` input (see Start-up and BIST). Every other unit is unchanged. The crossing below is that of release 1.2. An off way holds no line, because the mask changes only in the last cycle of the reset sweep, which clears every tag, and an off way is never filled afterwards.

The mask is applied in S2, where hits are formed. The valid bit of each off way is cleared before its AND with the tag compare, so an off way never hits, in an access or in an invalidate lookup, and the way select that drives both way muxes never names it. The valid bit comes straight from the tag macro, ahead of the 26-bit compare, so the mask adds no delay to the way-select path and the way muxes are not rebuilt. The mask is needed on the read data and not only at fills, because a faulty tag macro can read valid in a way that was never filled. The BIST compare takes the raw tag word, so BIST still tests the tag macros of off ways.

In victim choice an off way counts as blocked. The victim is the first empty way among the ways that are on and not blocked. Otherwise the tree pseudo-LRU way is taken with the off ways skipped. When bit 0 points at a pair whose ways are both off, the other pair is taken, and when the bit of the pair points at an off way, the other way of that pair is taken. If that way is blocked, the lowest-numbered way that is on and not blocked is taken. Without the skip, a set with both ways of one pair off would fall back to the same way after every miss, and the other way would never be replaced. The tree is touched on hits and fills as before.

.. list-table:: Way disable crossing
   :header-rows: 1
   :widths: 26 12 62

   * - register
     - clock
     - function
   * - ``way_off_pending``
     - ``pclk``
     - value of the last accepted write of ``WAY_OFF``. No reset, so a reset of ``pclk`` never changes the bits that ``clk`` samples.
   * - ``way_off_written``
     - ``pclk``
     - 1 for one cycle after an accepted write, cleared by the synchronized ``presetn``
   * - ``way_off_request_sync``
     - ``clk``
     - ``way_off_written`` through ``l1d_sync``, the qualifier of the crossing
   * - ``way_off_seen``
     - ``clk``
     - ``way_off_request_sync`` one cycle later. ``way_off_arrived`` is 1 in the first cycle of the pulse.
   * - ``way_off_staged``, ``way_off_staged_valid``
     - ``clk``
     - the value kept by the core domain. Loaded from ``way_off_pending`` when ``way_off_arrived`` is 1 while the synchronized core reset is released and ``core_locked`` is 0. The valid flag is cleared while ``apb_reset_released`` is 0.
   * - ``apb_reset_released``
     - ``clk``
     - ``preset_sync_n`` through ``l1d_sync``
   * - ``way_off``
     - ``clk``
     - mask in force. Loaded from ``way_off_staged`` when ``sweep_end`` and ``way_off_staged_valid`` are both 1, cleared when the synchronized core reset is asserted while ``apb_reset_released`` is 0.
   * - ``way_off_read``
     - ``pclk``
     - ``way_off`` through a four-bit ``l1d_sync``, returned by a read of ``WAY_OFF``

The qualified crossing is the copy into ``way_off_staged``. It is made two or three ``clk`` cycles after the write, and ``way_off_pending`` changes again only at the next accepted write, at least two ``pclk`` cycles later, which is why ``pclk`` must run at no more than half the frequency of ``clk``. The pulse is not refused on the ``pclk`` side when ``LOCKED`` lags, so the core domain checks its own state, and a write that arrives in reset, in the sweep or after an access changes nothing. ``l1d_pipe`` raises ``sweep_end`` in the last cycle of the sweep (sweep count 255), where ``way_off`` is loaded from ``way_off_staged`` within the ``clk`` domain. The valid flag stays set after the take, so every later sweep loads the same value again. ``presetn`` clears only the flag, through ``apb_reset_released``, two or three cycles after it is asserted. A ``presetn`` asserted in the last cycles of a sweep can therefore let the kept value be taken, or not, which the Interface chapter leaves free.

The read-back is the one place where a multi-bit value crosses with a synchronizer on each bit. The bits can arrive in different ``pclk`` cycles, but ``way_off`` changes only in the sweep cycle, while ``LOCKED`` is 1, so at most the reads in the few ``pclk`` cycles after the sweep can see a mix of the old and new mask.

Clock gating and reset
----------------------

Wide registers that load rarely are clocked through ``l1d_clock_gate``, whose test pin is ``test_mode``. Registers that carry data behind a valid bit have no reset.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - registers
     - gated clock
     - reset
   * - window entry fields, window page numbers
     - one gate each per entry
     - valid, pending and page-number bits only
   * - park-queue entries
     - one gate per entry
     - valid bits and pointers
   * - response queue body
     - one gate per entry
     - pointers and count
   * - store-buffer data and mask
     - one gate per entry and byte
     - valid, dirty, linger and urgent bits
   * - store-buffer address and way
     - one gate per entry
     - none, behind the valid bit
   * - fill-buffer data
     - one gate per buffer and half
     - none, behind the buffer state
   * - fill-buffer line, way and victim fields
     - one gate per buffer, enabled by the allocation
     - none, behind the buffer state
   * - eviction beat queue
     - one gate per beat
     - beat count
   * - half-line registers
     - one gate per half, enabled after a read of that half
     - none
   * - replacement and dirty state
     - one gate per set
     - none, cleared by the sweep
   * - replacement update, group copies
     - one gate per group of 16 sets
     - none, behind the registered valid bit
   * - S2, S3 and S4 payloads, S4 doubleword
     - none
     - none, qualified by the stage valid bits
   * - all control state
     - none
     - synchronous, from the synchronized core reset
   * - ``way_off``
     - none
     - synchronous, only while both the core reset and the synchronized APB reset are asserted
   * - ``way_off_pending``, ``way_off_staged``
     - none
     - none, behind ``way_off_written`` and ``way_off_staged_valid``

Timing
------

The two paths that set the clock are estimated as follows, at SS with the derated macro clock-to-output of 240 ps and a macro setup of 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - replay loop
     - ps (estimate)
   * - ``s2_ppn`` and ``s2_color`` flops, clock to output
     - 55
   * - two-bit compare and qualify (valid, page number, fault)
     - 60
   * - select buffering to 8 address bits of three buses and 24 enables
     - 70
   * - address mux
     - 30
   * - fan-out to 12 macros, buffers and wire
     - 200
   * - macro setup
     - 55
   * - total against 1,078 (1,111 less 33 uncertainty)
     - 470

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - S2 way mux
     - ps (estimate)
   * - tag macro clock to output
     - 240
   * - 26-bit compare, valid and way select
     - 110
   * - select buffering and wire to both spines
     - 200
   * - AND-OR way mux
     - 50
   * - half-line flop setup
     - 25
   * - total against 1,078
     - 625

The other long paths are registered a cycle ahead wherever the rules allow it. The owner side of the last address mux settles at about the time the replay select does, so both share the fan-out to the 12 macros, and neither can be made shorter without a stage. Two paths have more logic than the way mux but run over shorter wires: the S2 classification, which reads the replacement state of the set through a 256-way mux before it chooses the victim, and the predictor read, which starts from ``ls_req_pc`` 445 ps into the cycle. The predictor read decodes the index in three groups of three bits and reads the 512 entries as an AND-OR, so that no index bit drives more than a few gates. The table gives the arrival of each path in the synthesized netlist, with ideal clocks and no wire load.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - path
     - arrival, ps
   * - predictor read from ``ls_req_pc`` into the window entry
     - 900
   * - S2 classification: tag compare, set-state read, victim choice, park, store-buffer and fill-buffer decisions, replacement update into the group registers
     - 880
   * - ``tlb_valid`` at 500 ps, capture select, S2 page-number register
     - 760
   * - S2 way mux, tag macro to half-line register
     - 710
   * - slot choice from registers, owner address mux, replay mux, macro address
     - 690
   * - slot choice, drain half check, data macro ``ce`` and ``we``
     - 640
   * - registered drain pick and ``access_half``, 256-bit AND-OR of the entries, write-bus mux with registered selects
     - 490

These figures rest on the typical-only macro model and leave out wire delay, so they are estimates until placement.
