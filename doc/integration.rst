Integration
===========

The cache is delivered as one hard block, ``l1d``, hardened flat in ASAP7 with its 12 SRAM macros inside. The die is 287.4 x 229.92 um, the outline fixed at RTL freeze from the routed standard-cell area (see Architecture, section Floorplan). The load-store unit and the TLB connect on the west edge, the L2 on the east edge, and APB and scan on the south edge. Signals use M1 to M7, and M8 and M9 carry the block's power grid. The chip supplies power through bumps placed directly over the block.

Ports
-----

Port budgets count from the mean clock arrival at the block's port registers. The chip's side of each port is given the external delay, and the block owns the rest of the cycle. The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. A stronger driver or a lighter load is safe. A weaker driver or a heavier load must be timed by the chip with its own figures.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 10 18 18

   * - edge
     - ports
     - layers
     - clock
     - external delay
     - left in the block
   * - west
     - ``ls_*`` inputs and outputs, ``tlb_ready``
     - M4, M6
     - ``clk``
     - 445 ps
     - 666 ps
   * - west
     - ``tlb_valid``, ``tlb_ppn``, ``tlb_fault``
     - M4, M6
     - ``clk``
     - 500 ps
     - 611 ps
   * - east
     - ``l2_*``
     - M4, M6
     - ``clk``
     - 610 ps
     - 501 ps
   * - south
     - ``apb_*``
     - M5, M7
     - ``pclk``
     - 4 ns
     - 6 ns
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5, M7
     - ``clk``, ``pclk``
     - 4 ns in shift
     - 6 ns
   * - west, south
     - ``clk``, ``rst_n`` (west), ``pclk``, ``presetn`` (south)
     - M4, M6 and M5, M7
     -
     - none
     -

In shift mode every port is held to 4 ns of the 10 ns period. Every port is registered at the block edge except ``ls_req_pc``, which feeds the color predictor directly and has the same 445 ps budget. The pin positions are set by the floorplan script, and the LEF view gives them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - what the chip must supply
   * - ``clk``
     - the core clock, 900 MHz (1.111 ns) in functional mode and 100 MHz in shift mode. The block builds its own tree from the port, and its insertion delay is in the Liberty view.
   * - ``pclk``
     - the APB clock, up to 100 MHz, with no phase or frequency relation to ``clk``. It may come from the same source as ``clk``, and the block still treats the two as asynchronous. 100 MHz in shift mode.
   * - ``rst_n``
     - the core reset, active low. It may be asserted and released at any time, because it is synchronized inside the block, but ``clk`` must run across the release.
   * - ``presetn``
     - the APB reset, active low, with the same rules on ``pclk``.
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, 1 in scan shift

Every flop other than the reset synchronizers resets on a clock edge, so the state of a domain is reset only while its clock runs. The ready outputs and credit returns are gated as soon as the reset is asserted, even with the clock stopped. After ``rst_n`` is released, the cache clears its valid bits in a 256-cycle sweep, grants its fill and invalidate credits, and then raises ``ls_req_ready``. The core must wait for that handshake and must not assume a fixed delay. A reset of one domain alone, and what it does to the other, is specified in the Interface chapter, section Resets.

Obligations of the L2
---------------------

The L2 side of the links is part of the contract in the Interface chapter, sections Credits and Rules for the L2. In summary, the L2 must meet these rules.

- Its link logic is reset by the same reset as ``rst_n``. It starts with no credits and grants its request and eviction credits only after its own reset has ended.
- It sends fill beats and invalidates only against credits that the cache has granted, and answers every request with exactly two fill beats.
- It applies a writeback before any read of the same line that reaches it later on the request channel.
- It sends an invalidate of a line only after the last beat of any earlier fill of that line.

The L2 may hold a read to a line that it is invalidating elsewhere. The eviction and invalidate channels never wait for the request channel, so this cannot deadlock.

Keep-out and bumps
------------------

The block leaves a keep-out of 20 x 20 um, centred at (W/3, H/2) of its die, for the thermal and process monitor of the sensor network. On the trial die it spans x 81.67 to 101.67 and y 100 to 120. It contains no cells and no wiring on M1 to M7. Only the M8 and M9 power straps cross it. The block provides no signal path into the keep-out, because M1 to M7 around it belong to the block and M8 and M9 carry power, so the connection of the monitor to the sensor network must be planned at chip level.

The block is signed off with its supply fed from bumps on a 50 um grid with a point at the die centre, VDD and VSS alternating, every 20 um pad wholly on the die and none over the keep-out. On the trial die that is 24 bumps (13 VDD, 11 VSS), listed in Architecture, section Power grid and bumps. The chip's bump map must put its VDD and VSS bumps at exactly these points, because the block's IR drop is signed off with them as its sources. Each bump is taken to contact both M9 straps of its rail under its pad along the middle 16 um of the pad, so the chip's pad and its via to M9 must cover at least that length of both straps.

IR drop budget
--------------

Static drops add through a hierarchy, so the chip's limit is shared between its levels. The block's own share is the specification's 2.4% of the supply at the measured power of the power-virus run (16.8 mV at 0.7 V), which is 3% at 1.25 times that power. It counts from the block's bumps, taken as ideal sources, to every cell and macro pin. The drop in the package, the bumps and any chip-level grid comes on top, and must fit in what remains of the chip's limit.

The block's macro power in that budget is 70 mW (8 x 8 mW + 4 x 1.5 mW). This is an estimate, because the macros have no characterized power.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/l1d/views/`` from the final database ``build/l1d/7_final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - view
     - file
     - notes
   * - GDS
     - ``l1d.gds``
     - full layout, with the kit's cells and macros merged
   * - LEF
     - ``l1d.lef``
     - abstract with the signal pins, obstructions on M1 to M7 and the supply on M9
   * - Liberty
     - ``l1d_SS.lib``, ``l1d_FF.lib``
     - timing model per corner (SS 0.63 V 100 C, FF 0.77 V 0 C)
   * - netlist
     - ``l1d.v``
     - final netlist after routing and ECOs, without taps and fill
   * - SPEF
     - ``l1d_SS.spef``, ``l1d_FF.spef``
     - parasitics of the final layout, equal at both corners because the kit has one set of extraction rules
   * - SDC
     - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - the block's constraints by mode, written by the timer from the final layout, with the port delays anchored to the final tree

The IR map and the activity of the ``+test=virus`` run are not views. They are written by the sign-off run into ``build/signoff/l1d/`` (folders ``ir`` and ``power``), and the run records in ``runs/`` carry a picture and a summary of each.

Each Liberty view is written by its own timer run with one corner loaded, from the functional constraints without the driving cell on the inputs. With several corners loaded every view would get the slow clock-to-output, and with the driver every arc would include its delay (25 ps). The macro arcs in every corner come from the kit's single typical view with a 10% derate, so the timing model is an estimate at the macros. The chip is timed against these models, which leave out the paths inside the block, so a flat run with the netlist and SPEF is the check of the block in its chip.
