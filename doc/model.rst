Protocol models
===============

The L2 link protocol and the pipeline's reads and writes of the tag, dirty, store-buffer and line-buffer state are checked with two Murphi models before the store buffer and the line buffers are written. Both run in Rumur, the Murphi model checker of the Debian package ``rumur``. Each model is kept at the smallest size at which requests still collide, and checks ownership, data, order and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``model/l2_link.m``
     - the messages of the four L2 channels and their credits, with one cache, two lines, an L2 and an abstract other core
   * - ``model/pipeline.m``
     - the cache pipeline cycle by cycle from S0 to S3, with its tables, slot owners, stalls and bypasses, against an L2 that answers at any time
   * - ``model/Makefile``
     - builds and runs every model and variant

Running
-------

``make model`` calls ``make -C model``. For each model or variant it writes the Murphi source to ``build/model/``, generates the verifier with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16`` and runs it under ``timeout 300`` with its address space limited to 2 GiB by ``ulimit -v``. A run passes only when the verifier exits with status 0 and reports ``No error found``. An invariant or assertion that fails, a deadlock, a cover that is never reached, a crash, the time limit or the memory limit each fail the run, which then prints the rules of the trace.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - runs
   * - ``all`` (default)
     - ``l2_link_credits1``, ``l2_link_credits2``, ``pipeline``
   * - ``broken``
     - ``l2_link_no_s3`` and ``pipeline_no_s3``, both made by a ``sed`` patch in ``build/model/`` that deletes the rule that holds a miss behind the writeback of its line. Both are expected to fail, and ``make -k -C model broken`` shows both counterexamples.
   * - ``clean``
     - removes ``build/model/``

``THREADS``, ``LIMIT`` and ``MEMORY`` set the verifier threads, the time limit in seconds and the address-space limit in KiB (2097152 by default). Every run below used two threads.

Message model
-------------

The model follows the interface specification, sections Misses and the L2 links, Credits and Rules for the L2. The cache sends reads and reads for store on the request channel, receives two fill beats per request in either order, interleaved with the beats of the other fill buffer, writes back a dirty line as beat 0 then beat 1 with the line address on the eviction channel, and completes an invalidate by returning its credit. Each channel has its own credit counter and its own queue at the receiver. The request, eviction and invalidate channels have ``CREDITS`` credits, set to 1 and to 2 by the two variants. The fill channel has the specified grant of 4.

The L2 keeps a directory entry for the cache (none, shared, owned) and another for an abstract other core, which asks for a line to read or to write, stores to a line it owns and drops its copy. When the other core needs a line that the cache may hold, the L2 invalidates it in the cache. When the cache asks for a line that the other core owns, or for a read for store of a line that the other core holds, the L2 recalls it, and the line is busy. The L2 holds the read at the head of the request channel, without returning its credit, while the line is busy.

The cache has two fill buffers and two eviction buffers, and holds each line read-only or writable, clean or dirty. A miss may name the other line as its victim, and that line is evicted before the fill is written. A line may also be replaced by a line outside the model. A clean victim is dropped without a message. A read for store of a read-only line names that line as its victim. Stores are atomic here: the store buffer and its drains belong to the pipeline model.

Data has two values per line. A store makes its own copy ``New`` and every other copy, queued beat and buffer of that line ``Old``, so a copy that reads ``Old`` has missed a store.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - property
     - check
   * - ownership
     - at most one writer of a line, and never the other core while the cache has a writable copy or a received fill of the line; the L2 directory shows every writable copy of the cache
   * - data
     - every valid copy, received fill and load returns ``New``; the L2 holds ``New`` unless a dirty copy or a writeback is still on its way
   * - order
     - the L2 serves no read of a line while the cache still has its writeback queued (the S3 case), and no fill beat or writeback beat arrives that its receiver does not expect (an assertion at each receiver)
   * - credits
     - credits plus queued messages equal the grant on every channel
   * - deadlock
     - the Murphi deadlock check, and the liveness property that from every reachable state all channels, buffers and requests can drain
   * - reach
     - covers for an invalidate that waits for a received fill, a miss that waits for its writeback, a read held on a busy line, an invalidate credit that arrives before the writeback beats are applied, a read for store of a read-only copy, and interleaved fill beats

The model leaves out addresses, halves and byte lanes, the store buffer, resets and the initial credit grant (it starts with all credits granted), and request credits above 2. Fill credits return as soon as the fill is written, where the RTL returns them as pulses in the following cycles. A miss waits for the writeback of its line before it sends its request, where the RTL parks the access in S2 before it takes a fill buffer. Every rule fires on its own, so a message or a credit can wait any number of steps.

The three decisions that the RTL makes a cycle ahead appear in this model as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - decision
     - message model
   * - ready
     - The L2 links carry no ready signal. The cache sends a request or a writeback beat only against a credit that it holds at the start of the cycle (``req_credits`` and ``evict_credits`` in ``l1d_l2_link``), so a credit pulse can be used from the next cycle, and ``l2_req_valid``, ``l2_evict_valid``, ``l2_fill_credit`` and ``l2_inv_credit`` come from registers. In the model a returned credit is used by a later rule, which covers that delay.
   * - drain choice
     - not modeled, because the store buffer is left out
   * - fill buffer
     - A fill is written at any time after both beats and its victim's eviction, and either buffer may go first. The RTL's choice of the older ready buffer in the cycle before its slot (``fill_write_id`` and ``fill_write_slot``) is one of the orders checked.

Pipeline model
--------------

Each firing of the rule ``cycle`` is one clock cycle of the pipeline. In that cycle the core may present a request, which is accepted when ``ls_req_ready`` is high, and its predicted color is either right or wrong. The macro slot (S1) has exactly one owner, in the order of the architecture, section Slot owners: the replay, then the held and the skid access, then a new request, and in any other slot the fill write, the eviction read, the invalidate lookup and removal, the forced drain and the reissue of a parked access. An access reads all tags and the data of its half in S1. S2 compares the tags, checks the color, matches the store buffer, sets the dirty bit of a store hit and writes or merges the store's entry. S3 forwards from the entry matched in S2. S4 and the response register only add a fixed delay and are left out.

A wrong color found in S2 makes the access replay in the macro slot of the same cycle. The access that was in S1 is held, the request accepted in the same cycle goes to the skid register, and both reissue with the color of their own page number. A drain writes one half of one way, beside an access to the other half or in a slot without an owner. A forced drain keeps the slot free of other internal owners when the buffer holds ``DRAIN_THRESHOLD`` entries or when an invalidate, an eviction or a victim choice waits for an entry (S1). A drained entry stays matchable for one more cycle, and a store that meets it merges and makes it pending again (R4). Invalidates and eviction reads wait for the pending entries of their line or way (R3). The eviction read clears the victim's valid bit (S2). A miss waits until no eviction buffer holds its line (S3). An invalidate waits while a fill of its line holds received beats (S4). A store to a read-only line refills the same way (S5). Misses and accesses behind them park and are reissued in request order per line.

Three decisions are made a cycle ahead from registers, as the Microarchitecture chapter describes them in sections Response queue and ready, Store buffer and Fill buffers. The model follows all three, as the next three paragraphs describe.

``ls_req_ready`` for the next cycle is computed from the state alone (``ready_q`` in ``l1d_pipe``). A request is assumed in every cycle in which ``ls_req_ready`` is high, and it is counted as a store. The window at the end of the cycle (the accesses in S1, S2 and the held and skid registers, without reissues) plus the assumed request must stay below ``WINDOW``. The parked accesses and the window, both taken at the start of the cycle, plus the assumed request must stay below ``INFLIGHT``, as ``park_count`` and ``win_count`` do in the RTL. An access that parks in the cycle is therefore counted once, in the window, and a reissued access that leaves the park list in the cycle still counts. The entries in use at the start of the cycle, drained entries included, plus the stores in S1, S2 (counted both at the start and at the end of the cycle), the held and skid registers and the assumed request must stay below ``ENTRIES``. A parked store is reissued only when that count plus one, taken in the cycle before, is below ``ENTRIES``. A store allocates an entry only when fewer than ``ENTRIES`` were in use at the start of the cycle, because the RTL takes a free entry from ``entry_valid``, in which a drained entry stays set for one more cycle. ``ls_req_ready`` also falls while an internal owner waits for a slot, unless only one waits and the next slot is free anyway.

The drain of a cycle is chosen in the cycle before, once for each half that the next access may read (``pick_for`` in ``l1d_store_buffer``). The choice is made from the entries pending at the start of that cycle, less the entry draining in it and the entry that the store in S2 matches. Needed entries come first, then entries of the other half. Between two candidates of one rank the choice is left open. In the drain cycle a window access selects the choice for its half (``access_half``), and in any other slot either choice may be taken, because ``access_half`` then holds the half of whatever entry is at the issue pointer. The drain then runs only when its half is free, and a replay or a fill write chosen for the slot cancels it. The forced-drain request (``drain_force``) is a register set from the state at the start of the cycle before.

A fill that is ready to write is given the slot of the next cycle only when ``ls_req_ready`` is low and no held, skid or new access is waiting (``fill_write_slot``, set from ``next_slot_free``). Until then it keeps the eviction read, the invalidate and the reissue out of the slot, which stays free for a drain. A replay can still take the chosen slot, and the fill is then chosen again.

The L2 side acts between cycles. It serves a read at any time, except while an invalidate of that line is in progress, sends the two beats at any time, takes writeback beats at any time, and sends an invalidate of a line it gave to the cache, only after the last beat of an earlier fill of that line. The victim of a miss is chosen in any cycle, among the ways without pending entries.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - size
     - value
   * - sets, ways, lines, halves
     - 1, 2, 2 (A and B), 2
   * - store buffer
     - ``ENTRIES`` 3, ``DRAIN_THRESHOLD`` 3
   * - fill and eviction buffers
     - 1 and 1
   * - accesses in flight
     - ``WINDOW`` 3 for S1, S2, held and skid accesses, ``INFLIGHT`` 3 with the parked accesses
   * - data
     - one tracked byte (line A, half 0, byte 0) of one bit; a store to that half-line writes either the tracked byte or the other byte

Tracking one byte is enough because the rules treat every line, half and byte alike, so a byte lost anywhere has a counterpart on the tracked byte. A store to the tracked byte writes a new value every time, and the held copies are renamed so that the latest accepted value is always ``false``. The store buffer is indexed by half-line, because a store always merges into an entry of its half-line, and ``ENTRIES`` bounds how many entries are in use.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - property
     - check
   * - data
     - a load returns the latest store accepted before it (checked in S3); the latest performed store is never lost from the chain of store buffer, way, eviction buffer and L2, which also makes the L2 end with the latest data
   * - ownership
     - one valid copy of a line; a writable copy is owned in the L2 directory; a pending entry sits in a valid writable way of its line; a store, a merge and a drain only write a way that holds their line writable; a fill never writes a second copy; an invalidate completes only when no copy, pending entry or received fill of its line is left
   * - order
     - no read leaves while the writeback of its line is queued; accesses to one line complete in request order because they park behind each other
   * - latency
     - an access is delayed at most once (a second hold, skid or replay of one access fails); a held or skid access never meets a new request in S1; the store buffer never overflows
   * - deadlock
     - a store-buffer entry that an invalidate, an eviction or a victim choice waits for drains within ``STARVE_LIMIT`` (16) cycles whatever the core sends; the core can go quiet at any time, after which the L2 sends no more invalidates, and the Murphi deadlock check then fails any state that cannot move on
   * - reach
     - covers for a replay with a held and a skid access, a needed entry below the drain threshold, a full store buffer, a load that forwards from a drained entry, an invalidate waiting for a received fill, a miss waiting for its writeback, a read for store of a read-only copy, a store waiting for the eviction of its line, and an eviction read that does the removal of an invalidate

Rumur's own liveness check proved only about 600 states a second at this size, so the deadlock check uses the quiet core instead.

The run was cut down to finish within five minutes, so the model leaves out the following. Line B is accessed only in half 0, only loads of line A half 0 come with a wrong color, and the L2 invalidates only line A. Predictor training and late page numbers are not modeled (a held or skid access always has its page number). BIST, resets, the sweep and the response queue are left out, and ``ls_resp_ready`` is always high, so the response counter plays no part in ``ls_req_ready``. The eviction read's store-buffer check is taken from the current cycle, not registered a cycle ahead as in the RTL (``armed`` in ``l1d_l2_link``). An entry is needed in the model from the invalidate's lookup on, and whenever a fill waits for a victim while no way is free of pending entries, while the RTL marks it needed only while the eviction owner waits for its way (the victim of a fill, or the way that an invalidate removes) or after a miss has found no victim (``entry_urgent``). The RTL reissues only the access at the head of the park queue (``park_head``), while the model reissues the oldest eligible access, so a younger access of another line can pass a head that still waits, and blocking behind the head is not checked. The model has one fill buffer, so the choice between two ready buffers is not checked here. With ``ENTRIES`` 3 and line B in half 0 only, the three half-lines of the model fit in the buffer together, so the overflow assertion can no longer fail in this model. The reservation is still reached through the cover of a full buffer and through the reissue room (P4), and the overflow of P2 is left to its bench case. Credits are not counted here (the message model covers them), and the L2 serves a read only when no invalidate of that line is in progress. The deadlock check finds states that cannot move, but not a cycle of states that never completes (a livelock). With the three registered decisions in place and wrong colors allowed on every access of line A, the run had explored 17 million states when it reached 300 seconds. With stores also kept to the right color, it passed with 8,026,700 states in 286 seconds, which leaves too little margin on a loaded machine.

Results
-------

All runs below used Rumur 2025.02.02 from the Debian package ``rumur``, two verifier threads and the 2 GiB address-space limit, on a machine shared with other jobs. The passing runs were made with ``make -C model BUILD=<folder> THREADS=2`` and the failing ones with ``make -k -C model BUILD=<folder> broken``. The times are the verifier's own and leave out generation and compilation.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 12 28

   * - run
     - states
     - rules fired
     - seconds
     - result
   * - ``l2_link_credits1``
     - 114,347
     - 649,735
     - 5
     - no error, all covers hit
   * - ``l2_link_credits2``
     - 195,519
     - 1,078,299
     - 11
     - no error, all covers hit
   * - ``pipeline``
     - 5,468,036
     - 17,279,285
     - 260
     - no error, all covers hit
   * - ``l2_link_no_s3``
     - 3,837
     - 15,538
     - 0
     - fails: read overtakes the writeback of its line
   * - ``pipeline_no_s3``
     - 1,888,024
     - 5,035,510
     - 71
     - fails: read overtakes the writeback of its line

``make -C model`` took 5 min 11 s with compilation, and the broken target 1 min 33 s. With two threads the number of states explored before an error differs from run to run.

The pipeline run is close to the time limit on this machine. Of four runs of the present model, three passed in 260, 278 and 294 seconds, and one was stopped by ``timeout`` after about 5,260,000 states, so ``make -C model`` failed that time. The runs of 278 and 294 seconds were made with ``LIMIT=900`` after the stopped run, and would have passed at 300 as well.

The present pipeline model differs from the previous one in two points. The ``INFLIGHT`` bound on ``ls_req_ready`` took the parked accesses at the end of the cycle, which counted an access that parks in the cycle twice and a reissued access that leaves the park list not at all, and a store could allocate an entry that was being freed in the same cycle. The previous model was rerun for comparison with ``LIMIT=900``. With the default limit it was stopped after about 5,660,000 states, although an earlier run of it had passed in 234 seconds, so the times here are stretched by the load on the machine.

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 12 14

   * - pipeline model
     - states
     - rules fired
     - seconds
     - result
   * - present
     - 5,468,036
     - 17,279,285
     - 260
     - no error
   * - previous, parked accesses taken at the end of the cycle
     - 6,747,148
     - 21,490,636
     - 380
     - no error
   * - first version, ready, drain and fill write decided in their own cycle (earlier run)
     - 3,776,780
     - 13,286,199
     - 86
     - no error

The message model did not change, and its two passing runs give the same counts as earlier runs. P5 was checked again on the present model with ``STARVE_LIMIT`` set to 12 by a ``sed`` patch in scratch, with the verifier run directly under the same threads and limits. It still fails with a needed store-buffer entry that never drains, after 5,381,441 states in 245 seconds.

Findings
--------

M1 to M3 and P1 to P3 came from the models as first written, and P4 and P5 from the pipeline model once ready, the drain and the fill write were decided a cycle ahead as in the RTL. Each fix is now in the models, and the rules that the RTL and the L2 must follow are collected under Decisions.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - id
     - counterexample
     - fix
   * - M1
     - The cache evicts dirty A and sends both writeback beats. The L2 has taken beat 0, and beat 1 waits in its input queue. The L2 invalidates A for the other core, the cache completes at once because its writeback has gone, and the L2 takes the credit and grants A to the other core from its old copy. The other core loads a stale value, and beat 1 then arrives for a line that the cache no longer owns.
     - The L2 applies every writeback beat that it received before an invalidate credit before it acts on that credit.
   * - M2
     - The L2 serves a read for store of A after the cache has completed an invalidate of A but before the L2 has taken its credit. Taking the credit then clears the cache from the directory and grants A to the other core while the fill of A is on its way to the cache: two writers.
     - The L2 holds every read of a line from the invalidate of that line until it has taken the invalidate's credit (a rule, not a choice).
   * - M3
     - With a fill grant of 2, the L2 sends beat 0 of both fill buffers and has no credit left for either beat 1: deadlock.
     - With two fill buffers whose beats may interleave, the grant must be at least 3. The specified 4 passes.
   * - P1
     - An invalidate of A looks up A in way 1 and waits for its removal slot. Meanwhile way 1 is chosen as the victim of a miss on B, and the eviction read of way 1 goes first (it ranks above the invalidate). The removal slot then finds way 1 empty, and once B is written it would remove B.
     - An eviction read of the way that a waiting invalidate has matched also completes that invalidate's removal: the invalidate then waits for the writeback or completes.
   * - P2
     - With ``DRAIN_THRESHOLD`` equal to ``ENTRIES``, a store to B half 0 is pending when stores to A half 0, A half 0 and A half 1 arrive back to back. The store to A half 1 reaches S2 with both entries pending, because ``ls_req_ready`` fell only after it was accepted: the store buffer overflows.
     - ``ls_req_ready`` is low while the entries in use plus the stores in S1, S2 and the held and skid registers reach the depth, and a parked store is reissued only under the same condition.
   * - P3
     - A store to A reads the tags in the cycle in which A's way is chosen as the victim of a miss on B, and reaches S2 in the cycle of the eviction read of that way. Judged from the tags after the eviction read, the store writes an entry into a line that is leaving.
     - S2 decides from the flops as they were at the start of its cycle, and a store to a victim line parks from the cycle after the victim choice until the eviction read is done. The valid bit cleared by the eviction read (S2) is not enough on its own.
   * - P4
     - With ``ENTRIES`` 2, a store that parked behind an invalidate is never reissued once the core goes quiet. With an empty buffer the assumed request already makes the count 1, so the count plus one never falls below 2, and ``ls_req_ready`` stays high because a reissue that has no room does not wait for a slot.
     - The reservation as built needs a depth of at least 3, which the specified 8 to 18 meet. The model now runs with ``ENTRIES`` 3.
   * - P5
     - A needed entry of A half 1 waits while loads of A half 1 take the slot beside it, and every store to A half 1 in S2, parked or replayed, takes the entry out of the next cycle's drain choice. Limits of 6 and 12 cycles fail.
     - None needed. The delay is bounded, because every such store parks and ``ls_req_ready`` falls when the parked accesses fill the room. A limit of 16 passes.

Rules confirmed by removal
--------------------------

Each rule of the specification that the pipeline model implements was deleted in turn by a ``sed`` patch in scratch, and the model rerun with one thread, which finds a shortest trace. These runs were made before ready, the drain choice and the fill write were registered, and they have not been repeated on the present model. Every removal was found, except each half of R3 taken alone.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 8

   * - rule removed
     - first error
     - states
     - seconds
   * - S1, drain at any occupancy when needed
     - needed store-buffer entry never drains
     - 1,279,233
     - 62
   * - S2, eviction read clears valid
     - invalidate completes while the cache still holds its line
     - 90,492
     - 5
   * - S3, miss waits for its writeback
     - read overtakes the writeback of its line
     - 1,082,834
     - 52
   * - S4, invalidate waits for a received fill
     - writable lines are owned (the L2 no longer owns the line that the fill then writes)
     - 84,549
     - 6
   * - S5, read for store refills the same way
     - fill writes a second copy of a line
     - 680,852
     - 31
   * - R3, invalidate waits for pending entries
     - pending entries sit in writable lines
     - 110,818
     - 7
   * - R3, victim skip and eviction wait, both
     - pending entries sit in writable lines
     - 90,521
     - 4
   * - R4, drained entry stays matchable
     - load returns a value other than the latest store
     - 111,541
     - 6
   * - P1, eviction read completes a removal
     - invalidate removes a way that no longer holds its line
     - 112,367
     - 6
   * - P2, store-buffer reservation
     - store buffer overflow
     - 1,853,803
     - 108
   * - L2 invalidates only after the last fill beat
     - writable lines are owned
     - 127,494
     - 10

The R3 victim skip and the R3 wait of the eviction read each pass when removed alone (3,991,300 and 3,776,780 states), because either one keeps pending entries out of an evicted way. Both stay in the design, and removing both fails. In the message model, removing S3, S4, the L2's writeback-before-read rule, the invalidate-after-last-beat rule or the busy hold each gives a counterexample within 29,000 states. A deliberately wrong rule, a fill write that waits for any invalidate to finish, was found as a deadlock after the core went quiet (69,175 states), which shows the deadlock check at work.

Decisions
---------

The models had to fix the following points that the specification leaves open. The RTL must follow them, and the L2 model of the testbench must follow the rules for the L2.

Rules for the L2 (to be added to the interface specification, section Rules for the L2):

- The L2 holds every read of a line from the cycle in which it sends an invalidate of that line until it has taken that invalidate's credit (M2).
- Before it acts on an invalidate credit, the L2 applies every writeback beat that it received before the credit (M1).
- A fill grant below 3 deadlocks two fill buffers whose beats interleave (M3). The specified grant of 4 stays.

Cache link:

- Invalidates are processed one at a time in arrival order. The credit of an invalidate that found its line dirty, or whose line has a writeback queued, is returned in a cycle after the last writeback beat of that line has been transferred.
- Writebacks leave one line at a time, in the order in which the lines entered the eviction buffers.
- A store waits while an invalidate of its line is in progress. A load may still hit that line.
- A clean victim, and a read-only copy refilled by a read for store, are removed without a message.

Pipeline:

- Every S2 decision (park, hit, merge, allocation, dirty bit) uses the flops and the macro outputs as they were at the start of the cycle. A tag written by the slot owner of the same cycle is not seen.
- A line is being evicted from the cycle after its way is chosen as a victim until the eviction read of that way. A store to it parks in that time (P3). Every valid victim, clean or dirty, gets an eviction-read slot, which writes valid 0 and, for a dirty line, fills an eviction buffer.
- An invalidate takes a lookup slot and then a removal slot, which is an eviction read of the matched way. An eviction read of the same way done first completes the removal (P1).
- ``ls_req_ready`` is computed from state, with a store assumed in every cycle in which it is high. It is low while the entries in use plus the stores in S1, S2 and the held and skid registers plus that store reach ``STORE_BUFFER_ENTRIES`` (P2). A parked store is reissued only when the count of the cycle before plus one is below the depth, so the depth must be at least 3 (P4).
- A drained entry stays matchable through the cycle after its drain write and is free at the end of that cycle. A store that matches it, or an entry being drained in the same cycle, merges and leaves the entry pending. An entry can be allocated again in the cycle in which it becomes free.
- Drains run only beside an access (new, held, skid or reissued) to the other half, or in a slot without an owner, never beside a fill write, an eviction read or an invalidate. The drain is chosen in the cycle before, and a replay or a fill write chosen for the slot cancels it.
- A needed entry is chosen first, and its forced-drain request ranks below the fill write, the eviction read and the invalidate and above the reissue. In the model it drains within 16 cycles after it became needed, and a limit of 12 fails (P5). Before the drain choice was registered, a limit of 6 passed and 5 failed.
- Parked accesses are reissued in announced slots, one at a time, the oldest eligible first, and in request order within a line. The next reissue waits until the previous one has left S2, and a reissued access that misses again keeps its place.
- The victim is any way without pending entries. The model leaves the choice and its cycle open, so pseudo-LRU and any way of preferring invalid ways are covered.
- The victim skip and the eviction read's wait for pending entries of its way each suffice alone. The RTL keeps both.

Bench cases
-----------

Each counterexample is a directed case. A and B are lines of one set, h0 and h1 their halves.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - case
     - run
     - steps and expected result
   * - M1
     - ``+test=m1``
     - Store A so that A is dirty and writable. Miss on B with A's way as the victim, grant eviction credits and let the cache send both beats of A. Send an invalidate of A in the cycle after beat 0. The invalidate credit must come after the handshake of beat 1, and the L2 model must see A's data with the store.
   * - M2
     - ``+test=m2``
     - Load A (read-only), then store A (read for store). Invalidate A while the read for store is queued, and let the L2 model hold the read until it has taken the credit. The invalidate completes without waiting for the read, the read for store is then served, and a later load of A returns the store.
   * - M3
     - ``+test=m3``
     - After reset, count 4 fill credits. Miss on A and on B, send beat 0 of both fills, then both beat 1s, in both orders. Both fills complete and each returns two credits after it is written.
   * - P1
     - ``+test=p1``
     - Store A (A writable in way w). Miss on B so that w is the victim, and send an invalidate of A after B's miss but before B's fill. Exactly one writeback of A if it was dirty, one invalidate credit, B is filled into w, a later load of A misses and a load of B returns B's data.
   * - P2
     - ``+test=p2``
     - Store to B h0, then back-to-back stores to A h0, A h0 and A h1, and then stores to more distinct half-lines than the buffer holds, one per cycle. No store is lost (loads of each byte afterwards), and ``ls_req_ready`` falls before the buffer is full.
   * - P3
     - ``+test=p3``
     - Store A (writable, clean). Miss on B whose victim is A's way, and issue a store to A in the cycle after the miss, so that its S2 falls on the eviction read. The store misses and refetches A, and a later load of A returns it.
   * - P4
     - ``+test=p4``
     - Store A, then invalidate A with its writeback held at beat 1, and store three times to A and three times to resident lines, so that the stores to A park. The core then goes quiet. Every parked store is reissued and answered with no further request.
   * - P5
     - ``+test=p5``
     - Store A h1, invalidate A a few cycles later, and keep back-to-back accesses to A h1 going, with stores among them, so that a store in S2 keeps the needed entry out of the drain choice. The entry still drains, and the invalidate completes within 28 cycles.
   * - S1
     - ``+test=invalidate``
     - Store A h0 (a hit), then loads of h0 every cycle, some with wrong colors. Invalidate A. The invalidate credit returns within a bound (the model drains the entry within 7 cycles, so 64 cycles is ample).
   * - S2
     - ``+test=evict``
     - Dirty V in the victim way of a miss on X whose fill is slow, then a store and a load of V in that window. The store misses and refetches V and reaches the L2, and no load returns stale data. In the model's shorter form, store A (writable in way w), miss on B with w as the victim, and invalidate A between B's miss and its eviction read. The invalidate completes once, and A is gone (a later load of A misses).
   * - S3
     - ``+test=evict``
     - Store A h0 (miss, then hit), store A h1 queued behind. Miss on B with A's way as the victim while eviction credits are 0. Store A h1 misses. The read for store of A must not leave before A's beat 1. Then grant the credits and check A's data in the L2 model and in later loads.
   * - S4
     - ``+test=invalidate``
     - Store A (miss). Send both beats of A, and send an invalidate of A before the fill is written (hold the fill by making its victim dirty with eviction credits at 0). The credit returns only after the fill is written and A removed, and a later load of A sends a new read of A.
   * - S5
     - ``+test=stores``
     - Load A (plain read), store A, then load A after the buffer has drained. The load returns the store, and the L2 model sees one read and one read for store of A, with no second copy in another way.
   * - R3
     - ``+test=evict``
     - Store A h1 (a hit, entry pending), then miss on B with A's way as the victim, and separately invalidate A one cycle after a store to A h0. Each writeback carries the store.
   * - R4
     - ``+test=drain``
     - Store A h0 (a hit), then load A h0 with 0 to 3 idle cycles between them, so that the drain falls in the load's S2 cycle. The load returns the store.
