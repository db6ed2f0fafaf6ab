Integration
===========

The cache is delivered as one hard block, ``l1d``, hardened flat in ASAP7 with its 12 SRAM macros inside. The die is 287.4 x 229.92 um (66,079 um2), an outline fixed at RTL freeze from the routed standard-cell area (see Architecture, section Floorplan). The load-store unit and the TLB connect on the west edge, the L2 on the east edge, and APB and scan on the south edge. Signals use M1 to M7, and M8 and M9 carry the block's power grid. The chip supplies power through bumps placed directly over the block.

Release 1.0 (run 14) and release 1.1 are signed off, and one ``make signoff`` from an empty build/ built and signed off both (run 17); the README gives their figures and commits, and ``signoff/pending`` lists no open item of either. Both have the fault in the order of a BIST start and the first access that release 1.2 mends (Interface, section Registers). Release 1.2 was laid out as an ECO on a rebuilt release 1.0 and is signed off (run 21).

Placement and supply
--------------------

The block is placed as one macro of 287.4 x 229.92 um. Coordinates in these notes count from its south-west corner. Chip-level signal routing may not cross the block on M1 to M7. M8 and M9 over the block belong to the block's grid and to the chip's bump connections, and no chip wiring may use them.

The supply enters only from bumps directly over the block, on a 50 um grid centred on the die, with VDD and VSS alternating. Every 20 um pad lies wholly on the die, and none lies over the keep-out. Counting columns i and rows j from the south-west grid point, the pad centres are at x = 43.7 + 50i and y = 14.96 + 50j um in block coordinates, and a bump is VDD where i + j is even.

.. list-table::
   :header-rows: 1
   :stub-columns: 1
   :widths: 20 16 16 16 16 16

   * - row (y um)
     - x 43.7
     - x 93.7
     - x 143.7
     - x 193.7
     - x 243.7
   * - 4 (214.96)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 3 (164.96)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 2 (114.96)
     - VDD
     - none (keep-out)
     - VDD
     - VSS
     - VDD
   * - 1 (64.96)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0 (14.96)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

That is 24 bumps, 13 VDD and 11 VSS. The chip's bump map must put a bump of the stated net at exactly each of these points, because the block's IR drop is signed off with them as its only sources.

The M9 straps are 1.6 um wide, vertical, and repeat every 10 um for each net, so two straps of each net run under every pad. Under a VDD pad centred at x the VDD straps lie at x - 7.5 and x + 2.5 um, and under a VSS pad the VSS straps lie at x - 2.5 and x + 7.5 um. Sign-off feeds each bump's current into both straps of its net along the middle 16 um of the pad (from y - 8 to y + 8 um), so the chip's pad and its via array to M9 must cover at least that length of both straps of its rail. A pad that contacts one strap, or a shorter length, carries the same current through less metal, and the block's drop is then no longer the signed-off figure.

Keep-out
~~~~~~~~

The block leaves a keep-out of 20 x 20 um centred at (95.8, 114.96) um, a third of the way in from the west edge at mid-height, for the thermal and process monitor of the sensor network. It spans x 85.8 to 105.8 um and y 104.96 to 124.96 um. It contains no cells and no wiring on M1 to M7, and only the block's M8 and M9 straps cross it. The bump over it is left out. The block provides no signal path into the keep-out, because M1 to M7 around it belong to the block and M8 and M9 carry power, so the connection of the monitor to the sensor network must be planned at chip level.

IR drop budget
~~~~~~~~~~~~~~

Static drops add through a hierarchy, so the chip's limit is shared between its levels. The block's own share is the specification's 2.4% of the supply at the power of the power-virus run (16.8 mV at 0.7 V), which is 3% at 1.25 times that power. It counts from the block's bumps, taken as ideal sources, to every cell and macro pin. The drop in the package, the bumps and any chip-level grid comes on top, and must fit in what remains of the chip's limit. The block's drop per rail, with its worst points, is in the IR views (see Hand-off views). On run 14's signed-off layout (runs/14-rebuild.rst) it is 9.75 mV (1.39%) on VDD and 9.91 mV (1.42%) on VSS at 98.1 mW, worst over the eastern data macros at x = 268.6 um; these are estimates.

The macro power in that budget is 70 mW (8 x 8 mW + 4 x 1.5 mW), counted in full for every macro whatever its enable rate. This is an estimate, because the macros have no characterized power. The block's total power at the virus workload, by group, is in the activity view.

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

In shift mode every port is held to 4 ns of the 10 ns period. In functional mode ``scan_en`` and ``test_mode`` must be held at 0, and ``scan_in`` and ``scan_out`` are timed to the load-store budget of 445 ps. Every port is registered at the block edge except ``ls_req_pc``, which feeds the color predictor directly and has the same 445 ps budget. The pin positions are set by the floorplan script (see Architecture, section Pins), and the LEF view gives them.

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
     - the APB clock, up to 100 MHz, with no phase relation to ``clk``. It may come from the same source as ``clk``, and the block still treats the two as asynchronous. 100 MHz in shift mode. In functional mode it must run at no more than half the frequency of ``clk``, because an accepted write of ``WAY_OFF`` reaches the core domain as a pulse of one ``pclk`` cycle. It has no lower bound. ``pclk`` may stay stopped with ``presetn`` held asserted; every way is then on and BIST is not available.
   * - ``rst_n``
     - the core reset, active low. It may be asserted and released at any time, because it is synchronized inside the block, but ``clk`` must run across the release.
   * - ``presetn``
     - the APB reset, active low, with the same rules on ``pclk``.
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, 1 in scan shift

Every flop other than the reset synchronizers resets on a clock edge, so the state of a domain is reset only while its clock runs. The ready outputs and credit returns are gated as soon as the reset is asserted, even with the clock stopped. After ``rst_n`` is released, the cache clears its valid bits in a 256-cycle sweep, grants its fill and invalidate credits, and then raises ``ls_req_ready``. ``ls_req_ready`` rises at most 264 cycles after ``rst_n`` is released. The core must wait for that handshake and must not assume a fixed delay. A reset of one domain alone, and what it does to the other, is specified in the Interface chapter, section Resets.

Yield repair
------------

From release 1.1 a block whose BIST finds a faulty macro can still be used, with the ways whose macros pass. Boot software turns the failing ways off in ``WAY_OFF`` (see Interface, section Registers). A way that is off is never filled and never hits, so the cache holds fewer lines, and its hit latencies do not change. The mask is held in flops of the core domain, so the repair is done again after every power-on.

The repair is made after the first reset and sweep, before the core sends its first access. The load-store unit must send no request until the repair is finished, because the first accepted access sets ``LOCKED`` until the next core reset, and ``WAY_OFF`` can then no longer be written.

#. Wait until ``LOCKED`` in ``STATUS`` reads 0, which shows that the sweep after reset has ended.
#. Write ``CTRL`` with ``START`` at 1 and ``INJECT`` at 0, and read ``STATUS`` until ``DONE`` is 1.
#. If ``PASS`` is 1, no repair is needed. Otherwise map each set ``FAIL`` bit to its way. Bits 0 to 3 are the tag macros of ways 0 to 3, and bit 4 + 2w + h is the data macro of way w and half h. A way is turned off when any of its three macros fails.
#. Write ``WAY_OFF`` with a 1 for each failing way while ``LOCKED`` is 0, and check that the write is answered with ``apb_pslverr`` at 0.
#. Assert ``rst_n`` and release it. The core domain takes the value in the last cycle of the sweep.
#. Wait until ``LOCKED`` has read 1 and then 0 again, which shows that this sweep has ended, and read ``WAY_OFF``. It must return the value written. The read-back passes through a synchronizer, so a read in the first few ``pclk`` cycles after the sweep can still return the previous mask and is repeated before it is taken as a failure.

A block with a failing macro in every way cannot be repaired, because a write that turns all four ways off is refused. Such a block must be rejected.

After the repair, a reset of ``rst_n`` alone keeps the failing ways off, because every sweep takes the same value again. A reset of ``presetn`` alone also keeps them off. It cancels a value that was written but not yet taken, which must then be written again, after a core reset and before the first access. A power-on, with ``rst_n`` and ``presetn`` asserted together while ``clk`` runs, turns every way on. A core reset that begins shortly after the release of ``presetn`` counts as such a reset of both domains (see Interface, section Resets), so the chip must not assert ``rst_n`` in that window when the repair is to be kept. BIST keeps testing every macro, so after a repair ``FAIL`` still reports the macros of the ways that are off.

Obligations of the L2
---------------------

The L2 side of the links is part of the contract in the Interface chapter, sections Credits and Rules for the L2. In summary, the L2 must meet these rules.

- Its link logic is reset by the same reset as ``rst_n``. It starts with no credits and grants its request and eviction credits only after its own reset has ended. The L2 grants its initial credits from the second rising edge of ``clk`` after ``rst_n`` is released.
- It sends fill beats and invalidates only against credits that the cache has granted, and answers every request with exactly two fill beats.
- It applies a writeback before any read of the same line that reaches it later on the request channel.
- It sends an invalidate of a line only after the last beat of any earlier fill of that line.

The L2 may hold a read to a line that it is invalidating elsewhere. The eviction and invalidate channels never wait for the request channel, so this cannot deadlock.

Timing model
------------

Each Liberty view is written by its own timer run with one corner loaded, from the functional constraints without the driving cell on the inputs. With several corners loaded every view would get the slow clock-to-output, and with the driver every arc would include its delay (25 ps). The chip must therefore apply its own driver and load to the block's ports. The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and each view's parasitics come from an extraction of the final layout in the same run. That extraction counts no via resistance (see the SPEF row below), so the model's port arcs are slightly fast against sign-off's parasitics.

The macro arcs in every corner come from the kit's single typical view with a 10% derate, so the timing model is an estimate at the macros, and so is every path of the block that starts or ends at a macro. The model contains the port arcs and the clock insertion delay but not the paths inside the block, so a flat run with the block's netlist and SPEF is the check of the block in its chip.

Hand-off views
--------------

``make views`` writes the layout and timing views into ``build/l1d/views/`` from the final database ``build/l1d/7_final.odb``. ``make handoff`` adds the activity and IR views from the power and IR tables of the full sign-off run in ``build/signoff/l1d/`` and from the RTL testbench's ``+test=virus`` run with a SAIF trace in ``build/l1d/activity/``. ``make signoff`` runs it after the sign-off, whatever the verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - view
     - file
     - contents
   * - GDS
     - ``l1d.gds``
     - full layout, with the kit's cells merged. The kit has no layout for the macros, so they are empty cells.
   * - LEF
     - ``l1d.lef``
     - abstract with the signal pins, obstructions on M1 to M7 and the supply on M9
   * - Liberty
     - ``l1d_SS.lib``, ``l1d_FF.lib``
     - timing model per corner (see Timing model)
   * - netlist
     - ``l1d.v``
     - final netlist after routing and ECOs, without taps and fill
   * - SPEF
     - ``l1d_SS.spef``, ``l1d_FF.spef``
     - parasitics of the final layout, equal at both corners because the kit has one set of extraction rules. The vias have no resistance in them, because the kit's technology LEF gives the cut layers none, while sign-off's extraction counts the platform's via resistances (6.3 to 17.2 ohm a cut)
   * - SDC
     - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - the block's constraints by mode, written by the timer from the final layout, with the port delays anchored to the final tree
   * - activity
     - ``l1d_activity.md``
     - window of the virus run in cycles and ns, toggle rates by clock and by unit, clock-gate and macro enable rates, and power by group (clock tree, flops, other logic, macros at their stated power)
   * - IR maps
     - ``l1d_ir_VDD.png``, ``l1d_ir_VSS.png``
     - static drop per rail at 1 um pixels, blue for no drop to red for the rail's worst drop, with the macros, the keep-out, the macro clock pins and the hot spots marked
   * - IR hot spots
     - ``l1d_ir_VDD.txt``, ``l1d_ir_VSS.txt``
     - worst drop per rail and the top hot spots, each with its nearest macro and instance, then every macro clock pin and its clock buffer with their drop, nearest the keep-out first

The activity and IR figures are estimates, because they rest on the stated macro power and on the macros' typical-only model. The toggle rates come from a zero-delay simulation of the RTL over the measured phase of the virus run (from ``virus_start_ns`` to ``virus_end_ns`` of the testbench), with netlist flops matched to RTL register bits by name. The power figures come from sign-off's simulation of the final netlist over the window that the power settings of the sign-off configuration give, which the activity view states.

Not checked
-----------

The following is not checked by the block's sign-off or by these notes, and is left to chip integration.

- Drop in the package, the bumps and the chip grid, and whether the chip's pads and vias cover the middle 16 um of both straps of their rail.
- Flat timing of the block in its chip. Sign-off does not hold the Liberty views against the layout, and the views leave out paths inside the block.
- Macro timing and power at any corner other than the kit's typical view, and current density in the grid, for which the kit has no limits.
- Glitch power, which neither the power check nor the activity view counts.
- The connection of the monitor in the keep-out to the sensor network.
- DRC and LVS of the GDS with the macros' own layout, which the kit does not provide.
- The delivered views come from run 14's layout, signed off with SIGNOFF PASS (runs/14-rebuild.rst). Its worst setup slack is +24.6 ps at SS and its worst hold slack +3.3 ps at FF. The hold margin of 3.3 ps at FF is all that a top has for the flat-timing difference at the block's edge.
