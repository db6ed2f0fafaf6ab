Architecture
============

Newhaven-L1D is the level-one data cache of one application core. It holds 64 KB in four ways of 256 sets with 64-byte lines, it is physically indexed and tagged, and it is write-back and write-allocate. The block is hardened flat in ASAP7 as one level named ``l1d``, with 12 SRAM macros and about 49,000 placed cells (estimate). It runs at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C and accepts one access per cycle.

The set index needs the two address bits above the 4 KB page offset, PA[13:12], which are known only after the TLB has translated the access. These bits are the page color. The operating system colors pages, so one load or store instruction usually meets pages of one color, and a 512-entry table indexed by the instruction's PC predicts the color. The macros are therefore read while the TLB translates. The page number normally arrives in the cycle after the request. A wrong color squashes the access, which is replayed once with the color from the page number.

What is seen at the ports and registers, including latencies, credits and the outcome of every case where requests meet, is specified in the Interface chapter. This chapter describes how the block meets it.

Address
-------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - field
     - bits
     - use
   * - tag
     - PA[39:14]
     - 26 bits, compared with the tag of each way
   * - color
     - PA[13:12]
     - predicted in S0, checked against ``tlb_ppn[1:0]`` in S2
   * - set
     - PA[13:6]
     - macro address, {color, ``ls_req_offset[11:6]``}
   * - half
     - PA[5]
     - selects one of the two data macros of a way
   * - doubleword
     - PA[4:3]
     - selects 64 bits of the 256-bit half-line
   * - byte
     - PA[2:0]
     - load alignment and store byte lanes

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - array
     - implementation
     - contents
   * - tag, one per way
     - ``fakeram7_256x32``, 4 macros
     - tag[25:0], valid, writable, and four bits written 0
   * - data, one per way and half
     - ``fakeram7_256x256``, 8 macros
     - bytes 0 to 31 (half 0) or 32 to 63 (half 1) of the line
   * - color predictor
     - 512 x 3 flops
     - color[1:0] and a hysteresis bit, not reset
   * - replacement and dirty
     - 256 x 7 flops
     - tree pseudo-LRU (3 bits) and one dirty bit per way

The macros have no write mask, so every data write is a whole half-line. The dirty bits are flops because a store hit sets them in S2 without a tag-macro cycle. A line is writable when it was filled by a read for store. A store that hits a line that is not writable is handled as a miss (see Misses and the L2 links).

Every macro is instantiated through a wrapper (``l1d_sram_data``, ``l1d_sram_tag``), and so are the clock gates (``l1d_clock_gate``, on ICGx1), the synchronizers (``l1d_sync``) and the reset synchronizers (``l1d_reset_sync``). The kit's macro model returns X on ``rd_out`` in a cycle after ``ce_in`` was low, so read data is used only in the cycle after a read.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - stage
     - cycle
     - work
   * - S0
     - 0
     - request handshake. The predictor is read from ``ls_req_pc`` and the color is registered with the request.
   * - S1 index
     - 1
     - macro arbitration, and address, ``ce`` and ``we`` to all 12 macros. ``tlb_ppn`` is captured at the end of the cycle.
   * - S2 tag
     - 2
     - tag compare, color check, way mux of each half into a 256-bit half-line register, store-buffer match on the full PA, predictor training, pseudo-LRU update
   * - S3 merge
     - 3
     - half and doubleword select, store-to-load forwarding
   * - S4 align
     - 4
     - byte alignment and sign extension into the response register
   * - out
     - 5
     - ``ls_resp_valid`` is driven from the response register

A request reads the four tag macros and the four data macros of its own half. When the color check in S2 fails, the replay address {``tlb_ppn[1:0]``, offset[11:6]} is selected onto the macro address pins in the same cycle, so the replay costs one cycle. This loop (page-number register, two-bit compare, replay select, address fan-out to 12 macros) sets the clock together with the S2 way mux (tag macro output, 26-bit compare, way select to 512 mux bits in two spines). Their budgets are given under Timing budgets. The predictor is read in S0, which keeps it off the macro address path without adding a stage.

The access that is in S1 when a replay is taken is held. ``ls_req_ready`` is driven from a register, so a request accepted in that cycle goes into a skid entry. A held or skid access is reissued with the color of its own page number, which has arrived by then, so it cannot replay. An access is therefore delayed at most once, by a hold or by its own replay. An access whose page number is late waits in its slot and issues when the page number arrives.

The predictor entry is trained in S2 by every access whose page number has been checked. A matching color sets the hysteresis bit, and a different color clears a set hysteresis bit. Otherwise the new color is written with the hysteresis bit clear. A read in the cycle of the write sees the old entry.

Slot owners
-----------

Every macro cycle belongs to exactly one owner. The owners rank as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - rank
     - owner
     - condition
   * - 1
     - replay
     - taken in the cycle that the color check fails
   * - 2
     - held or skid access
     - the cycle after the replay, or the one after that
   * - 3
     - BIST
     - only before the first access after a core reset
   * - 4
     - announced operations
     - a slot freed one cycle ahead by ``ls_req_ready`` low
   * - 5
     - new request
     - every other cycle

The announced operations are the line fill write, the eviction read, the invalidate lookup, the invalidate tag write, the reissue of parked accesses after a fill, and the forced drain. A line fill writes the tag macro and both data macros of its way in one slot. An eviction read reads both data macros of the victim and, in the same slot, writes the victim's tag with valid 0. A clean victim is given the same tag write in an announced slot of its own. From that slot on, accesses to the victim miss, and stores that waited for the eviction look up the tags again. The order among the announced operations is free, except that a drain that another operation waits for goes first.

A store-buffer drain writes one data macro, so it runs beside a request for the other half or in an empty slot. A drain takes an announced slot in two cases:

- the buffer holds ``STORE_BUFFER_ENTRIES`` - 4 entries or more (12 at 16 entries). The four spare entries take the stores that were accepted before the slot was announced, so the buffer never overflows.
- an invalidate, an eviction or a victim choice waits for that entry, at any occupancy. Without this, a core that polls the other line of the same half every cycle leaves no slot for the drain, and the invalidate never completes. An invalidate that waits only for drains completes within 64 cycles while the L2 grants eviction credits.

Store buffer
------------

The store buffer holds ``STORE_BUFFER_ENTRIES`` entries (16 planned, 8 to 18 accepted). Each entry is a whole half-line with its address PA[39:5] and a byte mask. A store that hits takes the old half-line from its own S2 read and merges its bytes into it, so a drain is a single macro write. Stores to the same half-line coalesce into one entry, and later loads take matching bytes from the buffer in S3.

The buffer is matched on the line address by every invalidate and every eviction, as well as by requests. The entries of a matched line drain first. New stores to that line wait until the invalidate or eviction is done, then miss and refetch the line. Victim choice skips a way that has pending entries.

An entry stays matchable after its drain write until every access that read the macro before that write has left S3. A store that meets such an entry merges into it, and the entry drains again.

Entry size
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part of one entry
     - cells (estimate)
   * - data flops
     - 256
   * - byte-mask flops
     - 32
   * - address flops, PA[39:5]
     - 35
   * - state and age flops
     - 7
   * - data input select, a 2:1 mux per bit between the write bus and the held value
     - 256
   * - address compare, 35 bits
     - 50
   * - byte-lane enables, mask update and state logic
     - 94
   * - total
     - 730

An entry is therefore about 330 flops and 730 cells. The drain and forwarding selects also grow with the depth, so the whole unit costs about 17,000 / 16 = 1,060 cells per entry. The logic estimate below (45,300 cells at 16 entries) becomes about 51,000 placed cells after the clock tree, repair and hold buffers, a factor of 1.126. To land nearest 49,000 placed cells, the logic must lose about 2,000 / 1.126 = 1,780 cells, which is 1.7 entries at 1,060 cells or 2.4 entries at 730. Both give 14 entries (about 48,600 or 49,400 placed). The depth is set from the first synthesis and placement, not from this estimate. The first synthesis at 16 entries gave 55,468 cells, with 1,160 cells an entry in the store buffer and a larger predictor and line buffers than estimated, and placement brought it to 57,832 cells (run 01). The depth is therefore 8 entries, the nearest to 49,000 placed cells within the accepted range: 49,209 placed cells in run 03, before the clock tree and hold repair, which will add to it.

Misses and the L2 links
-----------------------

A load or store that misses is parked and its line is requested from the L2. There are two fill and two eviction line buffers of 512 bits. Writebacks carry their own address on the eviction channel, and an invalidate completes by its credit return after any dirty data has been sent, so neither waits behind reads on the request channel. The message format and credits are given in the Interface chapter, section Misses and the L2 links.

The following rules keep one copy of a line and its latest data.

- A store that matches a valid line that is not writable sends a read for store, and the fill replaces the line in the matching way, not in a pseudo-LRU victim.
- A miss whose line matches an eviction buffer waits until the last writeback beat of that buffer has been sent. The L2 applies a writeback before any later read of the same line.
- An invalidate that matches a fill buffer holding received beats waits until that fill has been written, and then removes the line. The L2 sends an invalidate of a line only after the last beat of any earlier fill of that line.
- The victim's tag is written with valid 0 before its way is refilled (see Slot owners).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - module
     - function
     - cells (estimate)
   * - ``l1d_pipe``
     - S0 to S4 control, arbitration, replay, skid, parked misses, response queue
     - 3,000
   * - ``l1d_color_pred``
     - predictor table and training
     - 5,000
   * - ``l1d_tag_match``
     - tag compare, color check, pseudo-LRU, dirty bits, victim choice, tag BIST compare
     - 5,500
   * - ``l1d_way_mux``, one per half
     - way mux, half-line register, doubleword select, data BIST compare
     - 3,000
   * - ``l1d_load_align``
     - forwarding merge, byte alignment, sign extension
     - 1,500
   * - ``l1d_store_buffer``
     - 16 half-line entries with byte masks, coalescing, forwarding, drain
     - 17,000
   * - ``l1d_line_buffers``
     - 2 fill and 2 eviction line buffers of 512 bits
     - 5,000
   * - ``l1d_l2_link``
     - credit counters, request, fill, eviction and invalidate channels
     - 1,500
   * - ``l1d_apb_regs``
     - APB registers and the crossing to the core domain
     - 800
   * - ``l1d_bist``
     - March C- controller for all 12 macros
     - 3,000
   * - total logic
     -
     - 45,300
   * - placed, with tree, repair and hold buffers
     -
     - about 51,000

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - clock
     - edge
     - period
     - drives
   * - ``clk``
     - west
     - 1.111 ns (func), 10 ns (shift)
     - core domain and all macros
   * - ``pclk``
     - south
     - 10 ns
     - APB registers, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - domain
     - behaviour
   * - ``rst_n``
     - ``clk``
     - asserted asynchronously, released through a two-flop ``l1d_reset_sync``. After release every valid bit is cleared in a 256-cycle sweep, the fill and invalidate credits are granted, and then ``ls_req_ready`` rises.
   * - ``presetn``
     - ``pclk``
     - asserted asynchronously, released through a two-flop ``l1d_reset_sync``. The registers return to their defaults and the cache keeps running.

Every other flop is reset synchronously, because the ASAP7 scan flops have no asynchronous reset. The wide data registers (store-buffer and line-buffer data, data path registers) need no reset where their valid bits have one. The predictor table has no reset either. The tag sweep after reset clears two of its entries a cycle, so that the color sent to the macro addresses is never unknown. Every ready output and credit return is gated by the reset synchronizer output of its domain, which asserts asynchronously, so no port completes a transfer while the logic behind it is in reset. On each credit link the sender starts with no credits and the receiver grants its initial credits once its own reset has ended. The L2's link logic is reset with the core domain. The effect of each reset alone is given in the Interface chapter, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and ports
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns. BIST runs in this mode.
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` 10 ns, every port held to 4 ns

Every clock domain crossing uses ``l1d_sync`` on single-bit signals, and multi-bit values are sampled only while a synchronized control says they are stable.

Clock trees
~~~~~~~~~~~

``clk`` and ``pclk`` each get a buffered tree from their port, built of LVT buffers (BUFx4 to BUFx16f) and estimated with M5 wire resistance, because the tree is routed on M4 to M7. The 567 clock gates are sinks of the ``clk`` tree, and each gate drives a tree of its own. The tree builder balances the trees behind the gates only coarsely, so a script then measures the mean arrival of the flops behind each gate at SS and puts delay buffers (BUFx2, about 16 ps each) in front of every gate whose flops arrive more than 15 ps before the 75th percentile of all flop groups.

The macros are taken off the clock while the tree is built, because the tree builder would give them a tree of their own. Each macro then gets its own BUFx4 beside its clock pin, fed from the ungated tree net whose arrival puts the macro about 35 ps ahead of the mean arrival at the flops of its input cone, so that the macros' 50 ps hold needs few buffers. The constraints are read again once the tree is built, so that port delays count from the tree's mean arrival, and timing is repaired with ``scan_en`` and ``test_mode`` free, so that hold repair also covers the shift paths. The figures of each run are in the run records.

Scan chains are first stitched by location at placement, which joins flops of different leaf nets on most hops. Once the tree is built, the chains are taken apart and stitched again over the same regions, with the flops of each leaf net in one run and the leaf nets in serpentine order, so that only the hops between leaf nets see the skew between branches. Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which are otherwise barred with the platform's other ``xp`` cells, and runs after setup repair, which never sees them. Together these took the hold buffers after the tree from 7,724 to 232 (run 06).

Timing budgets
--------------

The core clock is 1.111 ns with a setup uncertainty of 33 ps. Sign-off applies a 5% derate, early and late, on cells and nets, and 10% on the macros because their only view is typical. The 5% is budgeted here as 5% of the cycle (56 ps), which covers 5% of a data path up to about 900 ps plus 5% early and late on about 100 ps of unshared clock tree (estimate). The macro clock pins hang on the register tree 30 to 40 ps ahead of the flops that drive them, which costs the paths into a macro up to 40 ps and gives the paths out of a macro at least 30 ps. Flop figures are from the kit's SS table for the LVT scan flop at 40 ps slews and about 6 fF (estimate).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ps
     - replay loop
     - S2 way mux
     - predictor read
   * - cycle
     - 1,111
     - 1,111
     - 1,111
   * - ``ls_req_pc`` input delay
     -
     -
     - -445
   * - setup uncertainty
     - -33
     - -33
     - -33
   * - derate, 5% of the cycle
     - -56
     - -56
     - -56
   * - flop clock-to-Q at launch (estimate)
     - -90
     -
     -
   * - macro clock-to-output at launch, 218 + 10%
     -
     - -240
     -
   * - macro clock ahead of the register tree
     - -40
     - +30
     -
   * - macro setup at capture, 50 + 10%
     - -55
     -
     -
   * - flop setup at capture (estimate)
     -
     - -30
     - -30
   * - left for logic and wires
     - 837
     - 782
     - 547

The replay loop spends its 837 ps on the two-bit compare, the replay select and the fan-out to the 96 address pins of 12 macros spread over x 80 to 273. The way mux spends its 782 ps on four 26-bit compares, the way select and its fan-out to 256 mux bits in each spine, about 145 um east of the tag column, and the 4:1 mux. The predictor read has 547 ps for the 512:1 read of two color bits, including the fan-out of ``ls_req_pc``. Every other port is registered at the edge.

Floorplan
---------

Die size
~~~~~~~~

The die is a 5:4 rectangle at 53% utilization, counted as standard cells (taps, tree and repair buffers included) plus macros over the core less the keep-out. The core is inset 2.16 um (eight rows) from every die edge, so that the pins on the die edge stay clear of the straps that end at the core. The macros are flush with the top and bottom edges of the core.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - item
     - area, um2
   * - data macros, 8 x 33.25 x 84
     - 22,344
   * - tag macros, 4 x 8.36 x 42
     - 1,404
   * - standard cells, 49,000 x 0.1 (estimate)
     - 4,900
   * - sum
     - 28,648
   * - placeable area at 53%, sum / 0.53
     - 54,054
   * - core, with the 20 x 20 keep-out
     - 54,454

A core of 54,454 um2 inside a 5:4 die with the 2.16 um margin needs a die of 265.8 x 212.6 um (core 261.4 x 208.3 um). The 0.1 um2 per cell is a rough average of ASAP7 logic cells, and it undercounts this design, which has about 12,000 scan flops of 0.36 um2 (see Test). Those flops take about 4,400 um2 and the other 37,000 cells about 3,700 um2, so the cells need about 8,100 um2, and the same arithmetic gives a die of 279.7 x 223.8 um.

The first trial die was 275 x 220 um, between the two estimates. Placement of the 8-entry netlist added about 2% of cells, so runs 04 to 07 use a die of 280 x 224 um, whose core of 275.68 x 219.68 um, less the keep-out, is 60,161 um2. The final outline, derived at RTL freeze from the routed standard-cell area, is 287.4 x 229.92 um, and every coordinate below scales with it.

Regions
~~~~~~~

Coordinates are in um for the 275 x 220 trial die, with the origin at the south-west corner of the die, before the macros are snapped to rows, sites and M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - region
     - x
     - y
     - contents
   * - front end
     - 2.16 to 77.67
     - 2.16 to 217.84
     - input and output registers, predictor, pipeline control, tag compare, pseudo-LRU, load alignment, store-buffer match, age, drain and forward select. APB and BIST sit in the south-west corner.
   * - tag column
     - 79.67 to 88.03
     - 2.16 to 86.16, 133.84 to 217.84
     - tag macros of ways 0 and 1 below the keep-out, ways 2 and 3 above it
   * - keep-out
     - 81.67 to 101.67
     - 100 to 120
     - the thermal and process monitor
   * - mid channel
     - 88.03 to 272.84
     - 86.16 to 133.84
     - store-buffer data entries and merge muxes, line buffers, write-data buses, L2 link registers at the east end
   * - data columns 1 and 2
     - 99.84 to 133.09, 153.09 to 186.34
     - 2.16 to 86.16, 133.84 to 217.84
     - data macros of half 0
   * - spine A
     - 133.09 to 153.09
     - 2.16 to 217.84
     - way mux, half-line register and BIST compare of half 0
   * - data columns 3 and 4
     - 186.34 to 219.59, 239.59 to 272.84
     - 2.16 to 86.16, 133.84 to 217.84
     - data macros of half 1
   * - spine B
     - 219.59 to 239.59
     - 2.16 to 217.84
     - way mux, half-line register and BIST compare of half 1

The data columns are placed from the east edge of the core. Columns 2 and 3 stand back to back, so that no short rows are left between the pairs. The tag column starts 2 um (the placement halo) west of the keep-out, so the front end ends on one line. Local cell density is held to 60% at global placement in every region. Traffic between the front end and the array passes the keep-out above and below it and over the tag macros on M5 to M7.

Macros
~~~~~~

Every macro has its pins on its west edge on M4 in R0, with the clock pin at the north end. The orientations face the pins into the spines and put every data macro's clock pin on the edge of the mid channel.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - macro
     - x
     - y
     - orientation
   * - tag, way 0
     - 79.67
     - 2.16
     - R0
   * - tag, way 1
     - 79.67
     - 44.16
     - R0
   * - tag, way 2
     - 79.67
     - 133.84
     - MX
   * - tag, way 3
     - 79.67
     - 175.84
     - MX
   * - data, ways 0 and 2, columns 1 and 3
     - 99.84, 186.34
     - 2.16, 133.84
     - MY in the bottom row, R180 in the top row, pins face east
   * - data, ways 1 and 3, columns 2 and 4
     - 153.09, 239.59
     - 2.16, 133.84
     - R0 in the bottom row, MX in the top row, pins face west

Ways 0 and 1 are in the bottom row and ways 2 and 3 in the top row, next to their tag macros. The flow finds the macros by master and takes the way and half from the instance name (``u_tagW``, ``u_data_wW_hH``).

Pins
~~~~

Pins are placed by script on their edge, in groups in data-flow order, alternating between the two layers of the edge. The east edge takes its pins within the span of the mid channel, because the data macros of column 4 block M1 to M4 above and below it. At one pin on every second track, the 47.68 um span offers 496 positions on M4 (48 nm pitch) and 372 on M6 (64 nm pitch), 868 in all for 631 pins.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 14 20

   * - edge
     - ports
     - pins
     - layers
     - span
   * - west
     - ``clk``, ``rst_n``, ``ls_*``, ``tlb_*``
     - 199
     - M4, M6
     - y 2.16 to 217.84
   * - east
     - ``l2_*``
     - 631
     - M4, M6
     - y 86.16 to 133.84
   * - south
     - ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 117
     - M5, M7
     - x 2.16 to 77.67

Keep-out
~~~~~~~~

The keep-out is 20 x 20 um, centred at (W/3, H/2) of the die, which is (95.8, 114.96) on the final outline (x 85.8 to 105.8 and y 104.96 to 124.96 um). It holds the sensor network's thermal and process monitor. It is a hard placement blockage and a routing blockage on M1 to M7. M8 and M9 carry only power and may cross it.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - standard-cell rails
   * - M4
     -
     - macro supply pins, joined to the M5 straps in macro grids
   * - M5, M7
     - vertical
     - straps
   * - M6, M8
     - horizontal
     - straps
   * - M9
     - vertical
     - top straps, every 10 um in phase with the bump columns

Signals use M1 to M7. Nothing on M1 to M7 enters the keep-out.

Bumps lie on a 50 um grid with a grid point at the centre of the die, at every point whose 20 um pad lies wholly on the die. A bump whose pad would overlap the keep-out is left out. Counting columns i and rows j from the south-west grid point, a bump is VDD where i + j is even and VSS elsewhere. The M9 straps run two of each supply under every pad, and each bump feeds its rail's two M9 straps along the middle 16 um of its pad: sign-off takes a feed point every 4 um on each strap there, ten points a bump.

On the final outline of 287.4 x 229.92 um the centre is (143.7, 114.96). Pads fit for centres from 10 to 277.4 in x and from 10 to 219.92 in y, which gives 5 columns at x = 43.7 + 50i and 5 rows at y = 14.96 + 50j. The pad at (93.7, 114.96), column 1 and row 2, spans x 83.7 to 103.7 and y 104.96 to 124.96 and overlaps the keep-out, so it is left out. That leaves 24 bumps, 13 VDD and 11 VSS. The trial die of 280 x 224 um had the same pattern about its own centre.

IR drop
-------

The limit is a static drop of 3% per rail at 1.25 times the power of the power-virus run. Static drop is linear in current, so at the measured virus power the limit is 3% / 1.25 = 2.4%, which is 16.8 mV at 0.7 V. Power is taken at TT (0.7 V, 25 C) from the ``+test=virus`` run of the testbench.

The macros have no characterized power, so each is counted at a fixed figure when enabled every cycle, as in the virus run. This gives 8 x 8 mW + 4 x 1.5 mW = 70 mW (estimate), about 100 mA at 0.7 V. The kit's macro Liberty carries placeholder clock energy of about 2.4 mW per macro at 900 MHz, which would raise the macros to about 99 mW, so sign-off reads a build-time copy with the power tables removed.

The expected hot spot is the grid shadow of the keep-out, beside the macro clock pins and their buffers at the west end of the mid channel. Hot spots are cleared with added straps and vias and by spreading clock buffers, and timing is closed again at both corners after every grid change.

Test
----

Scan replaces every flop except the reset synchronizers. There are 16 chains, 15 on ``clk`` and one on ``pclk``, and no chain ends on the first stage of a synchronizer. The ASAP7 scan flops have only an inverted output, so the chains invert. Clock gates take ``test_mode`` on their SE pin.

The store buffer (14 entries of 330 flops), the predictor (1,536), the replacement and dirty bits (1,792) and the line buffers (about 2,200) hold about 10,100 flops. With the pipeline, link and half-line registers the estimate is about 12,000 flops, or about 800 on each ``clk`` chain, which shifts in 8 us at 100 MHz.

The BIST controller runs March C- over all 12 macros at once at ``clk``, started from APB, and reports a fail bit per macro. It ends with every tag invalid. It is shown passing by the testbench on the final netlist.

Release 1.1: way disable
------------------------

Release 1.1 adds way disable to release 1.0, so that a block whose BIST finds a faulty macro can run on the ways whose macros pass. Software turns ways off in the register ``WAY_OFF``, whose behaviour at the ports and across resets is given in the Interface chapter, sections Registers and Resets.

``WAY_OFF`` is a register of its own, so that a write of ``CTRL`` that starts BIST or sets ``INJECT`` never changes it. A written value is pending until the core domain takes it in the last cycle of its reset sweep, when the cache holds no line and no access is in flight. In release 1.2 an accepted write reaches the core domain as a pulse of one ``pclk`` cycle through a synchronizer, and the core domain copies the written value in the first cycle of the synchronized pulse, at least two ``pclk`` cycles before the next write can change it. It keeps the copy only while it is out of reset, has ended its sweep and has accepted no access, because ``LOCKED`` on ``pclk`` lags that state. The sweep then takes the core domain's copy, which never crosses a domain. Release 1.1 has the sweep take the ``pclk`` register itself, qualified by a synchronized request flag. A reset of ``presetn`` alone cancels a pending value but never the mask in force. The mask in force is read back through a synchronizer on each bit. It changes only in the sweep cycle, so this is the one crossing of a multi-bit value without a qualifier.

An off way never hits, because the mask clears its valid bit where hits are formed in S2. The valid bit arrives ahead of the tag compare, so the mask goes in before its AND with the compare, and the way mux and its select wiring stay as they are. The mask is needed on the read data, and not only at fills, because a faulty tag macro can read valid. The BIST compare keeps the raw bit, and BIST still tests all 12 macros. An off way is never filled and counts as blocked in victim choice. The victim among the ways that stay on follows the tree pseudo-LRU with the off ways skipped, so that with both ways of a pair off the choice does not fall back to the same way after every miss. Hit and replay latencies and the virus throughput with all ways on do not change.

Release 1.2: lock order
-----------------------

``LOCKED`` is formed in the core domain and reaches ``pclk`` through a synchronizer, so for a few cycles after the first accepted access, or after ``rst_n`` is asserted, APB can still accept a write of ``START`` or ``WAY_OFF``. Release 1.2 has the core domain decide both again against its own state. A BIST request holds ``ls_req_ready`` low in the cycle in which it arrives, so no access can be accepted after the decision, and in the next cycle it starts BIST only if no access has been accepted since the core reset. A refused request is answered at once with ``DONE`` at 0, as a request that meets a core reset is. A ``WAY_OFF`` value is kept under the same condition, as described above. Every outcome is then one that an order of the two events allows, and BIST never runs over an accepted access. Releases 1.0 and 1.1 judge both writes on the ``pclk`` copy of ``LOCKED`` alone.

Delivery as an ECO
------------------

Releases 1.1 and 1.2 are delivered as a functional ECO on the routed database of release 1.0. The RTL in ``rtl/`` and the flow up to the threshold-swap stage stay as they are, so make still builds release 1.0. The RTL and testbench changes of release 1.2 are the patches ``eco/way_disable.patch`` and ``eco/lock_order.patch``, which make applies in that order to a copy. The ECO itself is a script on that database, with a sign-off configuration of its own that includes the same limits and adds a ``[frozen]`` table. Every cell of release 1.0 stays in place and the clock tree is kept. The netlist patch adds only the gates that the change needs and is proved by equivalence. New cells go into the gaps, and a removed cell is listed among the frozen exceptions with its reason. Each new flop hangs on a branch added to a leaf net of its clock whose sinks are not the latest, with the net's old wires kept, and joins one of the scan chains that are shortest at that point, so the chains stay within one flop of each other. Only the changed nets are routed again. After the route, every leaf buffer of the fill-line clocks, whose flops are the latest sinks of ``clk``, moves to its SLVT twin in place, in every build, and the driver of a pin over its slew limit moves to its SLVT twin in place; neither changes a wire. The ECO's configuration names a design file for the patched copy of the RTL and testbench, so that the rtl, bench and gatesim checks judge the new design. Its own targets are that no cell of release 1.0 moves and that slack, skew, SLVT share and IR drop stay within the limits of release 1.0.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 44 34 22

   * - target
     - value
     - measured (estimates where they rest on placement)
   * - core clock at SS, 0.63 V, 100 C
     - 900 MHz (1.111 ns)
     - +4.6 ps worst setup slack after placement, -90.3 ps after global route on clock-gate enables (run 04)
   * - APB clock, asynchronous
     - 100 MHz
     - not yet run
   * - scan shift
     - 100 MHz
     - not yet run
   * - setup and hold in both modes at SS and FF
     - no negative slack
     - after global route -3.2 ps hold at SS and -33.0 ps at FF (run 04); routed timing not yet run
   * - setup and hold uncertainty
     - 33 ps and 8 ps
     - not yet run
   * - core-domain skew
     - at most 80 ps
     - 129.5 ps at SS and 66.9 ps at FF after global route (run 04)
   * - input and output delays
     - ``ls_*`` 445 ps, ``tlb_*`` inputs 500 ps, ``l2_*`` 610 ps, ``apb_*`` 4 ns
     - not yet run
   * - SLVT cells
     - at most 32% of cells
     - 0.45% after global route (run 04)
   * - outline
     - 5:4 at 53% utilization
     - 53.6% after placement and 57.1% after global route on 280 x 224 um (run 04)
   * - keep-out
     - 20 x 20 um at (W/3, H/2), no cells, no M1 to M7
     - no cell or M1 to M7 shape inside (run 03, floorplan check)
   * - routing layers
     - signals M1 to M7, power on M8 and M9
     - not yet run
   * - static IR drop
     - 3% at 1.25 times virus power, 2.4% at virus power
     - not yet run
   * - hit latency
     - at most 6 cycles
     - 5, or 6 when held behind a replay (bench)
   * - replayed hit latency
     - at most 7 cycles
     - 6 (bench)
   * - accesses per cycle in the virus run
     - at least 0.95
     - 0.955 (bench)
   * - virus run length
     - at least 20,000 cycles
     - 21,451 cycles (bench)
   * - placed cells
     - about 49,000, store buffer 8 to 18 entries
     - 49,190 after placement and 69,066 after global route with 8 entries, of which 9,078 are hold buffers (run 04)
   * - BIST on the final netlist
     - passes in simulation
     - not yet run
