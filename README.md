# Newhaven-L1D

Newhaven-L1D is the 64 KB, four-way, physically indexed and tagged L1 data cache of one application core, hardened flat in ASAP7 as the block `l1d` at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It takes one load or store per cycle from the load-store unit, predicts the two page-color bits of the set index from the PC so that its 12 SRAM macros are read while the TLB translates, and replays an access once when the prediction was wrong. Misses, writebacks and invalidates go to the L2 over credit-based links, and an APB port starts the March C- BIST of all 12 macros.

![l1d after detailed route on the frozen outline of 287.4 x 229.92 um, run 10; run 12 swaps thresholds only and keeps every wire](runs/10-closure/layout-routed-small.png)

The block is **not signed off**, and release 1.0 is not declared. The RTL is frozen at full size (see RTL freeze below). Run 10 (runs/10-closure.rst) built the frozen outline of 287.4 x 229.92 um from an empty build/ through detailed route; its route converged to no marker in eight iterations (3:15 hours on 12 threads). Run 12 (runs/12-eco-timing.rst) gave the threshold-swap ECO stage sign-off's timing view and signed off that layout with `make signoff SIGNOFF_ARGS=--record` from a clean clone at commit 546feb2: SIGNOFF OPEN, 26 checks pass, slack among them (setup +5.4 ps at SS, hold +4.2 ps at FF), with DRC, LVS, routing, IR and power, and every own check passes, skew included. One check stays open: clocks, on one clock pin (`s3_half/CLK`, 80.2 ps of slew at TT against 60 ps). Its fix, a buffer from the ECO stage with new cells (`make patch`), is now routed in minutes with every other net held (run 13, runs/13-patch-route.rst), but that layout's full sign-off at commit 9644e8c ended in SIGNOFF FAIL on 22 corner-spacing markers and the own skew check (85.4 ps), while clocks passed. With the stage's fixes for both, its next route did not converge, so run 12's layout stays the default.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 1.111 ns | no negative slack | +4.6 ps after the tree, +11.5 ps after global route (estimates) | run 10, scripts of commit 9203053 |
| hold at SS and FF | no negative slack | +10.0 and +10.0 ps after global route (estimates) | run 10, scripts of commit 9203053 |
| setup and hold, routed and extracted, both modes | no negative slack | setup +5.4 ps at SS, hold +4.2 ps at FF and +7.0 ps at SS, in both modes; all 42 slack items pass | run 12 layout, signoff `slack` at commit 546feb2 |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | all 13 items pass | run 12 layout, signoff `electrical` at commit 546feb2 |
| clock-pin slew at TT | at most 60 ps | 80.2 ps at `s3_half/CLK`, 1 of 11,448 pins over; the rest pass | run 12 layout, signoff `clocks` at commit 546feb2 |
| DRC, LVS, routing | no marker beyond the rules that stock blocks break | all pass (DRC on the windows that sign-off draws) | run 12 layout, signoff `drc`, `lvs`, `routing` at commit 546feb2 |
| power at the virus workload | (feeds the IR limit) | 98.1 mW over the measured phase (estimate, macro power as stated) | run 12 layout, signoff `power` at commit 546feb2 |
| hit latency | at most 6 cycles | 5 (6 when held behind a replay) | bench `+test=hits`, `+test=replay` |
| replayed hit latency | at most 7 cycles | 6 | bench `+test=replay` |
| sustained accesses per cycle (power virus) | at least 0.95 | 0.955 | bench `+test=virus` |
| placed cells | about 49,000 (ceiling 98,000) | 49,787 after placement, 57,623 after global route (taps and macros apart) | run 10, scripts of commit 9203053 |
| utilization of the 5:4 outline | 53% | 53% after global route on 287.4 x 229.92 um (9,695.7 um2 of standard cells without taps) | run 10, the flow's area report |
| local density at placement | at most 60% | 43.7% | run 07 placement, kept in run 08 |
| SLVT share | at most 32% of cells | 0.82% of 57,623 cells after global route (0.78% after run 08's ECO stage); the own check passes on run 12's layout | run 10, the flow's area report; run 12, `make check-slvt` |
| core-domain skew | at most 80 ps | 73.1 ps at SS and 66.3 ps at FF over flops and macros, on the extracted routed layout (109.0 and 84.3 ps in run 08); the own check passes again in run 12's sign-off run (sign-off's clock_skew figure 72.5 ps) | run 10, `scripts/check_skew.tcl`; run 12 at commit 546feb2 |
| macro clock lead | 20 ps planned since run 10 (30 to 40 before), within the skew limit | from 26.4 ps ahead (`u_data_w0_h0`) to 25.5 ps after the driving flops (`u_tag3`), at SS on the extracted routed layout | run 10, `scripts/check_skew.tcl` |
| scan chains | 16, 15 on clk and 1 on pclk, none ending on a synchronizer | 757 or 758 flops on clk, 87 on pclk, stitched again by leaf net after the tree; the shift simulation passes on the final netlist | run 08, `scripts/check_scan.tcl`, `make scan-shift`; both pass again on run 12's layout in the sign-off run at commit 546feb2 |
| no unknown control output after reset (four-state) | none | none in 761 cycles | `make xprop` |
| keep-out, pin edges, macro orientation, signal layers | as the specification | all 14 items pass | `make check-floorplan` |
| static IR drop at the virus power | at most 2.4% (16.8 mV) | 1.39% (9.75 mV) on VDD and 1.42% (9.91 mV) on VSS, worst over the eastern data macros `u_data_w3_h1` and `u_data_w1_h1` at x = 268.6 um (estimate, macro power as stated) | run 12 layout, signoff `ir` at commit 546feb2 |
| coverage | 90% of lines and of branches | 99.4% and 99.0% | `signoff run --only coverage` (CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` (CI) |

The figures marked run 10 come from runs/10-closure.rst: RTL of commit fc45869, built from an empty build/ with the flow scripts of commit 9203053 through detailed route, fill, GDS and views. The figures marked run 12 come from runs/12-eco-timing.rst: run 10's routed database, unchanged by stamp, with the threshold-swap ECO stage of commit 546feb2, signed off in a clean clone at that commit. The function figures come from `signoff run --only lock,design,bench,mutants,coverage` with the bench of commit 58675f4 (27 of 30 mutants and 20 of 20 in control, as since commit 37f206b), and the same figures again in run 12's full sign-off run. Figures marked after the tree or global route rest on estimated parasitics. Every timing, power and IR figure rests on the macros' typical-only timing view and stated power, so it is an estimate.

## RTL freeze

The RTL is frozen at commit fc45869, the RTL of runs 04 to 08. From here on, an RTL change needs a reason from a report, a design-review finding or a failing test, named in its commit. Coverage (90% of lines and branches) runs in `make ci`.

Detailed routing and the ECO stage add no cells, so the standard-cell area after global route is the routed one: 9,875.7 um2 with taps in run 07, and 33,624.2 um2 with the 12 macros. At 53% of the core less the 20 x 20 um keep-out, with the 2.16 um core margin, this gives a 5:4 die of 287.4 x 229.92 um (core 283.08 x 225.60 um). Run 08, with its port buffers, has 9,881.3 um2 with taps (9,699.8 um2 without, sign-off's cell area) and 33,629.7 um2 with the macros, which is 53.0% of the same outline. Its bumps, on a 50 um grid centred on the die with VDD and VSS alternating, stand at x = 43.7, 93.7, 143.7, 193.7 and 243.7 um and y = 14.96, 64.96, 114.96, 164.96 and 214.96 um, VDD where the column and row indices (from 0 at the south-west) add up to an even number. The VSS bump at (93.7, 114.96) is left out because its 20 um pad lies over the keep-out at (95.8, 114.96), which leaves 13 VDD and 11 VSS bumps. Runs 04 to 08 use a 280 x 224 um die, and run 09 onward the frozen outline, on which 9,668.7 um2 of standard cells without taps (33,641.9 um2 with taps and macros) fill 53% after global route (runs/09-outline.rst).

## Sign-off run

`make signoff SIGNOFF_ARGS=--record` at commit 546feb2, in a clean clone with build/ linked to the kept build folder, found every stage up to the ECO stage up to date by its stamps, rebuilt fill, GDS and views, ran the own checks and `signoff run` with six jobs in about 46 minutes, and then `make handoff`. It ended with SIGNOFF OPEN and wrote runs/signoff.csv (runs/12-eco-timing.rst).

| result | checks |
|---|---|
| pass | size, structure, design, bench, coverage, crossings, equiv, lvs, placement, electrical, parasitics, slack, corners, grid, gatesim, power, rtl, macros, exceptions, constrained, sdc, ir, routing, drc, mutants, goals |
| open | clocks (80.2 ps at TT at `s3_half/CLK`) |
| not applicable | lock (no locked copy beside the clone; it passes in the repository's folder), frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (wrote runs/signoff.csv) |
| own checks, pass | scan shift simulation on the final netlist, four-state simulation, scan chains, utilization, SLVT share, skew, floorplan, Liberty strip |

Figures of the run: 52,400 endpoints timed, 98.1 mW at the virus workload, 9,695.7 um2 of standard cells, 897,646 um of wire. gatesim's item final/test=bist runs the March C- BIST of all 12 macros on the final netlist and passes. The IR maps of both rails (runs/12-eco-timing/ir-vdd.png, ir-vss.png), their hot-spot lists and the activity view (runs/12-eco-timing/activity.md) are copies of what `make handoff` drew in build/l1d/views/ from the run's tables.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), `yosys`, `openroad`, `verilator`, Icarus Verilog (`iverilog`, for the scan shift and four-state simulations), a Python with the `klayout` module (`$PYTHON_EXE`, for the GDS) and, for the protocol models, `rumur` (Debian package). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs `signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check with its two bad cases, the check of the activity and IR generators with their bad inputs and all 26 bench runs, and prints a closing line of passed and failed checks.

The sign-off is `make signoff`. It builds every stage to the GDS, the ECO stage included, and the hand-off views (`ROUTED_DB=...` names another routed database for fill and GDS), then runs `signoff run signoff/l1d.toml` and the project's own checks for what signoff does not measure: the scan shift simulation, the four-state simulation, the scan chain, utilization, SLVT and skew checks, the floorplan check and the check of the macro Liberty copy. Each own check runs its bad cases too. An own check that fails is open only under a row of its key in signoff/pending. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. After the sign-off, whatever its verdict, `make handoff` draws the activity and IR views from its power and IR tables.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | the flow to detailed placement, one checkpoint per stage in build/l1d/ |
| `make cts`, `grt`, `route`, `eco`, `finish` | clock trees, global and detailed route, the ECO stage (threshold swaps on the routed database, timed as sign-off times it, no new wires), fill and GDS |
| `make patch` | the ECO stage with new and resized cells (6_3_patch.odb): repair, a route of the changed nets with every other net held, a check of each round, SLVT swaps of late leaf buffers and reports; not yet signed off, so fill and GDS start from `eco` unless `ROUTED_DB=build/l1d/6_3_patch.odb` is given |
| `make views` | the layout and timing views in build/l1d/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make handoff` | the activity view and the IR maps and hot-spot lists per rail, from the tables of the full sign-off run (`make signoff` runs it) |
| `make bench` | the 26 testbench runs in Verilator (tb/run.sh), of which sign-off takes 12 |
| `make model` | the two Murphi models (outside CI) |
| `make early` | `signoff run --early` on the global-placement database |
| `make check-floorplan`, `check-metrics`, `scan-shift`, `xprop` | the own checks, each with its bad cases |
| `make check-views` | the activity and IR generators on a small hand-made layout, then their 11 bad inputs |
| `make ci` | the CI checks |
| `make signoff` | every stage, the views and the full sign-off |

`build/` is created by the flow; it may be a link to a cache folder.

## What is open

- Detailed routing converges on the frozen outline: run 10's route left 26,109, 3,941, 2,430, 64, 13, 2, 2 and 0 markers in its eight iterations, in 3:15 hours on 12 threads with a peak of 39.2 GB. Each iteration took about twice run 09's time and CPU time, and the cause was not found. A global-route trial that keeps more of M2 and M3 spare (runs/10-closure.rst) is the first change to try for route time, and is not yet in the flow.
- The ECO stage with new cells (`make patch`) is the fix for the open clocks item: it buffers `s3_half/CLK`. Its route now holds every net that the repair did not change as special wires in a scratch copy and routes the rest in rounds of a few minutes each (flow/patch_route.py), where the router's own incremental mode had reworked the whole die for 80 minutes and stopped at DRT-1231 (runs/12-eco-timing.rst). Run 13 (runs/13-patch-route.rst) routed it to no marker in three rounds and 17.9 minutes, and its full sign-off at commit 9644e8c passed clocks and slack but failed routing and drc on 22 corner-spacing markers between rerouted and held nets, which the router does not check against special wires, and the own skew check at 85.4 ps, because the rerouted upper tree net made one leaf 12.4 ps later. The stage now checks each round's output with the router's checker around the rerouted nets and releases the held nets that the markers name (flow/patch_check.py), and moves leaf buffers that arrive too late to SLVT (on run 13's layout: one swap, 73.5 ps). With these fixes the stage's first run did not converge: the check released 22 more held nets, and the last round with 34 released nets stayed at 11 to 23 M2 markers for 43 iterations and was stopped. The global router's incremental mode drops the wires of every net on a resized cell, even one that keeps its footprint, and keeping those wires is the next change to try. Fill and GDS still start from the threshold-swap ECO stage unless `ROUTED_DB=build/l1d/6_3_patch.odb` is given.
- Core-domain skew meets its limit on run 10's routed layout (73.1 ps at SS). Nine changes to the branch balance and the tree builder's settings were tried before that from one placed database (runs/10-closure.rst, section Clock tree), and none narrowed the spread of about 55 ps that the builder leaves within gated and within ungated branches, so the margin is 7 ps. The macro hookup misses its 20 ps lead by up to 45 ps, because no tree net of the wanted arrival lies within 100 um of some macros, and the tag macros clocked after their drivers carry the hold misses at FF.
- One clock pin, `s3_half/CLK`, slews at 80.2 ps at TT against 60 ps on run 12's layout: the flop hangs on the upper tree net `clknet_5_13__leaf_clk_regs`, and the tree stage buffers such flops only over 80 ps at SS by placement estimates. The tree and global-route stages still take the port budgets' reference register before they read parasitics, which put it 13.6 ps early on run 10 and hid the setup miss on `ls_req_pc` until sign-off (runs/11-patch.rst). The ECO stage now takes it after the extraction, as sign-off does, and closed setup and hold with 27 SLVT and 6 RVT swaps. Changing the earlier stages redoes the tree and the route, and is left for the next full rebuild.
- The line-buffer and way-mux units sit by their macros and spines, and the bundle of about 200 um along the mid channel is the L2 request and credit wires between the east ports and the tags and pipe in the west (runs/09-outline.rst, section Data flow). The largest group of wires, data macro outputs to the way muxes (26% of wire length), is set by the macro rows and is left open.
- Release 1.0 is not declared, because the block is not signed off. IR, power and the activity view have run on run 12's layout (drop 1.39% on VDD and 1.42% on VSS against 2.4%, estimates). The activity view reads 0.045 toggles per flop per cycle on clk over the virus run's measured phase, so the virus workload is mild on flops, and its power by group (93.5 mW) leaves out 4.58 mW that sign-off's power table gives the macro instances as switching power on their pins, which sign-off's 98.1 mW includes. Sign-off's power covers only the virus run's measured phase (from `virus_start_ns` to `virus_end_ns`).
- Items that fail today are listed in signoff/pending with their figures.
- Every Murphi counterexample is a directed bench case of its own (`+test=m1` to `m3`, `p1` to `p5`), as are an invalidate that arrives in the cycle in which another completes (`+test=invalidate_overlap`) and a fill write whose slot, chosen a cycle ahead, goes to a replay or a late page number (`+test=fill_slot`). M1 to M3 fail with the L2 model's rule switched off, and each of the other seven fails on a hand-edited copy of the RTL (Verification chapter, section Directed cases). P1, P3 to P5 and fill_slot count their situation with a probe that only `tb/run.sh` binds into the RTL, so they cannot run on sign-off's netlists. p2 fails when the whole store-buffer reservation is removed but passes when any one of its terms is left out. `+test=p2_terms` leaves no entry of slack and fails on a copy without the entries in use, without the store in S2, without the window's stores (as a whole and entry by entry) and with the request of the next cycle left out. Two terms are still shown by no sequence: the assumed request of the current cycle, whose copy loses no store and fails only on the probe's count, and the reissued store, which the run never parks. invalidate_overlap still reaches its situation exactly as often as its bound (2). `sh tb/run.sh` passes all 26 runs in 34.8 s at a load average of about 13.
- The pipeline model follows the RTL's registered ready, drain choice and fill choice. It now takes the parked accesses and the free store-buffer entries at the start of the cycle, as the RTL does, and passed in 260 of the 300 s allowed, but one of four runs on a loaded machine reached the limit (Protocol models chapter, section Results). At its cut size the store-buffer overflow assertion cannot fail, so that rule rests on the bench case p2 (Protocol models chapter).
- Three mutants in the 'all' draw survive sign-off's mutant check, which runs the first twelve bench runs with sign-off's own macro models (Verification chapter, section Mutants). A BIST comparator stuck at 'no mismatch' changes nothing while every macro works. `+test=bist_fault` plants a stuck cell in each of the bench's own macro models in turn and fails on that mutant, but it cannot run on sign-off's models, which take no fault. The Registers section of the Interface chapter now states what the RTL does with INJECT: it inverts the check of every BIST read of its macro (FAIL collects the comparison XORed with INJECT). An inverted clock at one set's replacement-state clock gate loads the same value half a cycle early, and every read in that cycle takes the bypass, so no sequence changes the victim. Store-buffer entry 3 left out of the drain choice changes only the drain timing, which the interface leaves free. `+test=victim` checks every written-back victim against the pseudo-LRU of the Microarchitecture chapter.
- The reference model starts the predictor cleared after every core reset, and `+test=predictor_reset` checks the sweep's clear of the predictor.

## Documents

The specification is in doc/ (reStructuredText): architecture, interface, microarchitecture, verification, protocol models, design review and integration notes.
