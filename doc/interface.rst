Interface
=========

Newhaven-L1D is seen from outside through five links and two clocks. The load-store unit and the TLB sit on the west edge, the L2 on the east edge, and APB and scan on the south edge. Every output except the response data path is driven from a register, and every input except ``ls_req_pc`` is registered before it is used.

This chapter states what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns, all macros
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ls_req_valid``
     - in
     - 1
     - access request
   * - ``ls_req_ready``
     - out
     - 1
     - the cache accepts a request in this cycle
   * - ``ls_req_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``ls_req_size``
     - in
     - 2
     - 0 byte, 1 halfword, 2 word, 3 doubleword
   * - ``ls_req_signed``
     - in
     - 1
     - sign-extend load data (ignored for stores and doublewords)
   * - ``ls_req_offset``
     - in
     - 12
     - page offset, PA[11:0]
   * - ``ls_req_pc``
     - in
     - 9
     - PC[10:2] of the instruction, predictor index
   * - ``ls_req_id``
     - in
     - 4
     - tag returned with the response
   * - ``ls_req_wdata``
     - in
     - 64
     - store data, in the byte lanes of the doubleword that holds the access
   * - ``ls_resp_valid``
     - out
     - 1
     - response
   * - ``ls_resp_ready``
     - in
     - 1
     - the load-store unit accepts a response
   * - ``ls_resp_id``
     - out
     - 4
     - ``ls_req_id`` of the access
   * - ``ls_resp_data``
     - out
     - 64
     - load data, aligned to bit 0 and extended; 0 for a store or a fault
   * - ``ls_resp_fault``
     - out
     - 1
     - the access was not performed
   * - ``tlb_valid``
     - in
     - 1
     - page number of the oldest access that has none yet
   * - ``tlb_ready``
     - out
     - 1
     - the cache accepts a page number
   * - ``tlb_ppn``
     - in
     - 28
     - physical page number, PA[39:12]
   * - ``tlb_fault``
     - in
     - 1
     - translation fault for that access
   * - ``l2_req_valid``
     - out
     - 1
     - miss request
   * - ``l2_req_payload``
     - out
     - 40
     - request message (below)
   * - ``l2_req_credit``
     - in
     - 1
     - one request credit returned by the L2
   * - ``l2_fill_valid``
     - in
     - 1
     - fill beat
   * - ``l2_fill_data``
     - in
     - 256
     - bytes 0 to 31 (beat 0) or 32 to 63 (beat 1) of the line
   * - ``l2_fill_id``
     - in
     - 1
     - fill buffer named by the request
   * - ``l2_fill_beat``
     - in
     - 1
     - half of the line
   * - ``l2_fill_credit``
     - out
     - 1
     - one fill-beat credit returned by the cache
   * - ``l2_evict_valid``
     - out
     - 1
     - writeback beat
   * - ``l2_evict_addr``
     - out
     - 34
     - line address, PA[39:6]
   * - ``l2_evict_beat``
     - out
     - 1
     - half of the line
   * - ``l2_evict_data``
     - out
     - 256
     - bytes of that half
   * - ``l2_evict_credit``
     - in
     - 1
     - one writeback-beat credit returned by the L2
   * - ``l2_inv_valid``
     - in
     - 1
     - invalidate
   * - ``l2_inv_addr``
     - in
     - 34
     - line address, PA[39:6]
   * - ``l2_inv_credit``
     - out
     - 1
     - one invalidate credit, returned when an invalidate is complete
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer refused
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, inverted (see Test)

All links use the usual rule: a transfer takes place on the rising edge at which valid and ready are both high, and a valid that is high stays high with its data unchanged until the transfer. A credit is a one-cycle pulse and gives one transfer.

Addresses
---------

The physical address is ``{tlb_ppn, ls_req_offset}``, 40 bits. Lines are 64 bytes and are named by their line address PA[39:6]. A line has two halves of 32 bytes (PA[5]), and each half four doublewords (PA[4:3]).

PA[13:12] is the page color. The cache predicts it from ``ls_req_pc`` and checks the prediction against ``tlb_ppn[1:0]``. The prediction is invisible at the ports except in the latency of a hit.

The predictor holds 512 entries of a color and a hysteresis bit, indexed by ``ls_req_pc``. The sweep after a core reset clears every entry to color 0 with the hysteresis bit clear. Every access whose page number has been checked trains the entry that it read: a matching color sets the hysteresis bit, a different color clears a set hysteresis bit, and otherwise replaces the color. The training is written two cycles after the access's request handshake (three when the access was delayed), so the two requests that follow it may still read the old entry. The training starts from the entry as it stands when it is written. A predicted color that differs from ``tlb_ppn[1:0]`` costs one cycle of replay.

Load-store requests
-------------------

An access must be naturally aligned (``ls_req_offset`` a multiple of the size in bytes). A misaligned access is answered with ``ls_resp_fault`` at 1, has no other effect on the cache or the L2, and trains the predictor like any access whose page number is checked. A store writes the bytes of ``ls_req_wdata`` that its size and ``ls_req_offset[2:0]`` select, and ignores the others.

Each accepted request takes exactly one page number from the TLB link, in request order. A page number may be accepted in the cycle after its request at the earliest, and may come later. A page number with ``tlb_fault`` at 1 makes the access complete with ``ls_resp_fault`` at 1 and no effect on the cache, the predictor or the L2. ``tlb_ready`` is high whenever an accepted access waits for its page number, and never when none does.

Every access, load or store, gets exactly one response with its ``ls_req_id``. The load-store unit must not reuse an id until its response has been taken, so at most 16 accesses are in flight. A store response means that the store is visible to every later load of this core. Responses can leave in a different order from their requests, but only between accesses to different lines. Accesses to one line respond in request order.

``ls_req_ready`` is driven from a register. It is low during reset, during the valid-bit sweep that follows reset, while BIST runs, from release 1.2 for two cycles when a BIST request reaches the core domain, and in a cycle that the cache gives to one of its own operations (fills, evictions, invalidates, drains, reissued misses). It is also low while the accesses in flight could fill the response queue, and while the store-buffer entries in use plus the stores in flight that have not yet reached the buffer reach the buffer's depth.

Latency
~~~~~~~

Latency counts from the edge that completes the request handshake to the edge that completes the response handshake, with ``ls_resp_ready`` high and the page number taken in the cycle after the request.

.. list-table::
   :header-rows: 1

   * - access
     - latency, cycles
     - limit
   * - hit, color predicted right
     - 5, or 6 when delayed once
     - 6
   * - hit, color predicted wrong (replayed)
     - 6
     - 7
   * - miss
     - set by the L2
     - none

A hit is delayed at most once, by one cycle, when the access in S1 is held by the replay of the access ahead of it. A late page number adds the cycles by which it is late.

Results
~~~~~~~

A load returns, for each byte, the value of the latest store to that byte accepted before it, or, where this core has not stored the byte since the line was last filled, the value that the L2 sent with the fill. Forwarding from the store buffer is invisible: a load after a store to the same half-line, doubleword and bytes returns the store data at the hit latency.

The cases where requests can meet on one address or resource:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - load after store, same bytes
     - the load returns the store data, at hit latency when the line is present
   * - load after store, other bytes of the same doubleword
     - the load returns the stored bytes merged with the others
   * - two stores to one byte
     - the later store wins, in the cache and in any later writeback
   * - store meeting an entry that is draining
     - the store merges into the entry, which drains again; no byte of either store is lost
   * - access to a line whose fill is pending
     - waits for the fill and then completes as a hit, in request order with the other accesses to that line
   * - store to a line held without write permission
     - handled as a miss: a read for store is sent, and the fill replaces the line in the same way, so the line is never held twice
   * - miss to a line whose writeback has not been sent
     - its read is sent only after the last writeback beat of that line
   * - invalidate meeting pending stores to its line
     - the stores drain into the line first; the line is then written back if dirty, and the invalidate completes
   * - store to a line with an invalidate or eviction in progress
     - waits until it is done, then misses and refetches the line
   * - store to a line whose invalidate is queued behind another
     - may complete before that invalidate, whose writeback then carries it
   * - invalidate meeting a received fill of its line
     - waits until the fill is written, then removes the line
   * - invalidate meeting a load of its line in flight
     - the order is free: the load returns the line's data from before or after the invalidate
   * - held or skid access meeting a replay or an announced slot
     - the replay goes first and the held access next, with the color of its own page number; an announced slot never delays it
   * - BIST start after the first accepted access
     - refused with ``apb_pslverr``, or in the first cycles after that access answered without error and ended without BIST (see Registers); the cache is unaffected
   * - BIST start whose transfer overlaps the first accepted access
     - either BIST runs first and the access is accepted after it ends, or the start ends without BIST and the access is served
   * - ``WAY_OFF`` write after the first accepted access (release 1.1)
     - refused with ``apb_pslverr``, or in the first cycles after that access answered without error and without effect (see Registers). The mask in force and any pending value are unaffected.

Misses and the L2 links
-----------------------

A load or store that misses is parked and the line is requested. Up to two lines are requested at once, one for each fill buffer. When the fill has been written, the parked accesses to that line are reissued in request order and complete as hits. An access to any line that is parked or being filled parks behind it.

The victim is chosen by tree pseudo-LRU among the ways of the set, skipping a way with pending store-buffer entries and a way that is turned off in ``WAY_OFF`` (release 1.1 on). A store to a line held without write permission refills that same way. The victim's valid bit is cleared in the cycle that reads it for eviction, so the evicted line misses from then on. A dirty victim is written back on the eviction channel. A clean victim is dropped without a message.

Request message
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[33:0]``
     - line address, PA[39:6]
   * - ``[34]``
     - fill buffer, returned on ``l2_fill_id``
   * - ``[35]``
     - 1 for a read for store (write permission wanted), 0 for a read
   * - ``[36]``
     - half of the requested access (PA[5]), which the L2 may send first
   * - ``[39:37]``
     - reserved, sent as 0

Credits
~~~~~~~

Every sender starts with no credits. Each receiver grants its initial credits once its own reset has ended, as one pulse per cycle, and returns one credit for each transfer that it has finished with. The L2 grants its initial credits from the second rising edge of ``clk`` after ``rst_n`` is released.

.. list-table::
   :header-rows: 1

   * - channel
     - sender
     - credit unit
     - initial grant
     - returned when
   * - request
     - cache
     - one message
     - chosen by the L2, at most 15 outstanding
     - the L2 has taken the message
   * - fill
     - L2
     - one beat
     - 4, granted by the cache
     - the fill of that buffer has been written into the macros, two credits
   * - eviction
     - cache
     - one beat
     - chosen by the L2, at most 15 outstanding
     - the L2 has taken the beat
   * - invalidate
     - L2
     - one invalidate
     - 2, granted by the cache
     - the invalidate is complete

A fill answers a request with exactly two beats, 0 and 1, in either order, which may interleave with the beats of the other fill buffer. A writeback sends beat 0 and then beat 1, with the line address on both, and never interleaves with another writeback. Invalidates complete in the order in which they arrive. The credit of an invalidate that wrote its line back is returned in a cycle after the handshake of the last writeback beat, never in the same cycle.

Rules for the L2
~~~~~~~~~~~~~~~~

- The L2 applies a writeback before any read of the same line that reaches it later on the request channel.
- The L2 sends an invalidate of a line only after the last beat of any earlier fill of that line.
- The L2 holds every read of a line from the cycle in which it sends an invalidate of that line until it has taken that invalidate's credit. Otherwise a read for store served after the invalidate completed could meet a grant of the line to another core, and two writers would exist.
- Before it acts on an invalidate credit, the L2 applies every writeback beat that it received before that credit.
- The L2 may hold a read to a line that it is invalidating elsewhere. The eviction and invalidate channels never wait for the request channel, so this cannot deadlock.
- The fill credits granted by the cache are at least 3 with two fill buffers whose beats interleave, since a grant of 2 deadlocks after beat 0 of each buffer. The cache grants 4.

An invalidate removes the line if present. Pending stores to the line drain first, a dirty line is written back, and the credit is returned after the last writeback beat. An invalidate of a line that is absent, or whose writeback is already queued, completes after that writeback, or at once when there is none.

Registers
---------

The registers are on ``pclk`` and are reset by ``presetn``, except the mask of ``WAY_OFF`` (see below and Resets). Every transfer takes one wait state: ``apb_pready`` rises in the access phase. An address that is not listed, or a write to a read-only register, is answered with ``apb_pslverr`` at 1 and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C31_4430
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``START``, write 1 to start BIST, reads 0; [27:16] ``INJECT``, one bit for each macro, inverts the check of every BIST read of that macro. A working macro then fails, and so does a macro with a few faulty cells, because its good cells still read as expected. Only a macro whose every read is wrong would pass.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``BUSY``; [1] ``DONE``; [2] ``PASS``; [3] ``LOCKED``; [27:16] ``FAIL``, one bit for each macro, set when any read of that macro during BIST differs from the written pattern (after ``INJECT``)
   * - 0x00C
     - ``WAY_OFF``
     - RW
     - [3:0] ``OFF``, one bit for each way, 1 for a way that is turned off. A read returns the mask in force. 0 after power-on (every way on). From release 1.1.

Macro numbering for ``INJECT`` and ``FAIL``: 0 to 3 are the tag macros of ways 0 to 3, and 4 + 2w + h is the data macro of way w and half h.

``LOCKED`` is 1 while the core domain is in reset or sweeping, once it has accepted an access since its reset, and while BIST runs. A write of ``START`` while ``LOCKED`` is 1 is refused with ``apb_pslverr``. A write of ``CTRL`` with ``START`` at 0 is accepted at any time and sets ``INJECT`` only. ``DONE``, ``PASS`` and ``FAIL`` are cleared by ``START`` and set when BIST ends. ``PASS`` is 1 when ``DONE`` is 1 and no ``FAIL`` bit is set.

``LOCKED`` reaches ``pclk`` through a synchronizer, so it can still read 0 for one ``clk`` cycle and three ``pclk`` cycles after the first accepted access or the assertion of ``rst_n``. A write of ``START`` or ``WAY_OFF`` in that window can be answered with ``apb_pslverr`` at 0, and the core domain decides it again when the write reaches it, a few ``clk`` cycles after the transfer. From release 1.2 a ``START`` runs BIST only if the core domain is then out of reset, has ended its sweep and has accepted no access since its reset. ``ls_req_ready`` is low from the cycle in which the request arrives until the decision, and then until BIST ends, so an access that was not accepted before the request arrived waits for BIST. Otherwise the request ends without BIST, as a request that meets a core reset does. ``BUSY`` then falls a few ``pclk`` cycles after the transfer, with ``DONE``, ``PASS`` and ``FAIL`` at 0, and ``LOCKED`` reads 1. A ``WAY_OFF`` write is kept by the core domain only under the same condition, and otherwise has no effect. A write whose transfer overlaps the assertion of ``rst_n`` therefore takes effect as if made before the reset, or, with a slow ``pclk`` whose transfer outlasts the sweep, as if made after it, or not at all. Releases 1.0 and 1.1 do not decide again: a ``START`` in the window runs BIST over the accepted access and loses the stores that it has answered, and in release 1.1 a ``WAY_OFF`` write in the window is taken at the next sweep.

``WAY_OFF`` exists from release 1.1. Release 1.0 does not list address 0x00C and refuses it. A way that is turned off never hits and is never filled, and the cache runs on the ways that remain with the same hit latencies. A write of ``WAY_OFF`` is refused with ``apb_pslverr`` while ``LOCKED`` is 1, and also when bits [3:0] are all 1, because at least one way must stay on. A refused write changes nothing. An accepted write does not take effect at once. Its value is pending until the core domain takes it in the last cycle of the sweep that follows the next core reset, when the cache holds no line and no access is in flight. A later accepted write replaces a pending value. Once taken, the same value is taken again at the end of every later sweep, so the mask stays in force across core resets. Bits [31:4] are ignored on a write.

A read of ``WAY_OFF`` returns the mask in force, never a pending value, and bits [31:4] read as 0. The mask is read through a two-flop synchronizer on ``pclk`` for each bit, so a read in the first few ``pclk`` cycles after the sweep can still return the previous mask.

BIST runs March C- on all 12 macros at once, at ``clk``, with all-zero and all-one backgrounds. It holds the macros for 10 x 256 + 2 cycles, and its end is seen in the clk domain 10 x 256 + 3 cycles after the start; APB sees it a few ``pclk`` cycles later through the crossing. It ends with every tag invalid, and ``ls_req_ready`` stays low until it ends. BIST tests all 12 macros whatever the value of ``WAY_OFF``, so ``FAIL`` still reports a faulty macro of a way that is turned off.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flop synchronizer in their own domain. While a domain is in reset, none of its ports accepts a transfer or returns a credit: ``ls_req_ready``, ``tlb_ready``, ``l2_fill_credit``, ``l2_inv_credit`` and ``apb_pready`` are low, and the valid outputs ``ls_resp_valid``, ``l2_req_valid`` and ``l2_evict_valid`` are low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - every access, parked miss, store-buffer entry, fill and writeback in progress is dropped, and all credits are zero. After release the cache clears every valid bit in a 256-cycle sweep, grants its fill and invalidate credits, and then raises ``ls_req_ready``. The L2 side of the links is reset with the core. The APB registers keep their values, except that ``BUSY`` falls, and a BIST in progress is abandoned with ``DONE`` at 0. The mask of ``WAY_OFF`` stays in force, and a pending value is taken in the last cycle of the sweep.
   * - ``presetn`` alone
     - the registers return to their reset values (``CTRL`` 0, ``BUSY``, ``DONE`` and ``FAIL`` 0; ``LOCKED`` stays 1 until a BIST in progress ends). The cache keeps running, and a BIST in progress runs to its end, but its result is lost. The mask of ``WAY_OFF`` stays in force, and a read returns it. A pending value is cancelled and is not taken at the next sweep. When ``presetn`` is asserted in the last few cycles of a sweep that would take a pending value, the order is free, and the mask in force afterwards is either the previous mask or the pending value.
   * - ``rst_n`` and ``presetn`` together (power-on)
     - both domains are reset as above, and the mask of ``WAY_OFF`` returns to 0, so every way is on and no value is pending.

The core domain clears the mask of ``WAY_OFF`` at a rising edge of ``clk`` at which its own reset is asserted and it still sees the APB reset. It sees the APB reset through the release synchronizer of ``presetn`` on ``pclk`` and a further two-flop synchronizer on ``clk``. The clear therefore needs ``clk`` to run while the two resets overlap. A core reset asserted up to two rising edges of ``pclk`` and two further rising edges of ``clk`` after ``presetn`` is released also counts as a reset of both domains and turns every way on. To keep the ways that are off, a core reset must begin after that window.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1, and ``clk`` and ``pclk`` run at 100 MHz. There are 16 scan chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. Every flop except the reset synchronizers is on a chain. The scan flops have only an inverted output, so a chain of n flops presents at ``scan_out`` the pattern shifted in at ``scan_in`` n cycles earlier, inverted when n is odd. Clock gates are held open by ``test_mode``.
