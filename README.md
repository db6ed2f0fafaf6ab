# Newhaven-L1D

Newhaven-L1D is the 64 KB, four-way, physically indexed and tagged L1 data cache of one application core, hardened flat in ASAP7 as the block `l1d` at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It takes one load or store per cycle from the load-store unit, predicts the two page-color bits of the set index from the PC so that its 12 SRAM macros are read while the TLB translates, and replays an access once when the prediction was wrong. Misses, writebacks and invalidates go to the L2 over credit-based links, and an APB port starts the March C- BIST of all 12 macros.

![l1d after detailed route on the frozen outline of 287.4 x 229.92 um, run 10](runs/10-closure/layout-routed-small.png)

The block is **not signed off**, and release 1.0 is not declared. The RTL is frozen at full size (see RTL freeze below). Run 10 (runs/10-closure.rst) built the frozen outline of 287.4 x 229.92 um from an empty build/ through detailed route, the ECO stage, fill and GDS. Its detailed route converged to no marker in eight iterations (3:15 hours on 12 threads), and its core-domain skew is 73.1 ps at SS on the extracted layout against 80 ps. Sign-off's routing, LVS and electrical checks pass on it. Sign-off's slack check misses by 5.8 ps of setup at SS on four endpoints from `ls_req_pc` into the predictor's color registers, and by 0.9 ps of hold at FF on two endpoints into the tag macro `u_tag1`, which needs a hold buffer that the ECO stage cannot yet add. These checks were run one group at a time with their own output folders (runs/10-closure.rst). The full sign-off run, DRC and the clocks check have not been read on run 10's layout. The last full sign-off run is run 08's, on the trial die of 280 x 224 um (see Sign-off run below).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 1.111 ns | no negative slack | +4.6 ps after the tree, +11.5 ps after global route (estimates) | run 10, scripts of commit 9203053 |
| hold at SS and FF | no negative slack | +10.0 and +10.0 ps after global route (estimates) | run 10, scripts of commit 9203053 |
| setup and hold, routed and extracted, both modes | no negative slack | run 10 in the flow's extraction after the ECO stage: setup +6.8 ps at SS, hold -4.7 ps at SS (scan_in[11] to its chain's head) and -0.9 ps at FF (into `u_tag1`); run 08 in sign-off: setup +5.4 ps at SS, hold +5.2 ps at FF | run 10 (commit 9203053), run 08 signoff `slack` |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | all 13 items pass: no pin over its slew or capacitance limit at SS, TT or FF, and every port has a buffer | run 08, signoff `electrical` |
| hit latency | at most 6 cycles | 5 (6 when held behind a replay) | bench `+test=hits`, `+test=replay` |
| replayed hit latency | at most 7 cycles | 6 | bench `+test=replay` |
| sustained accesses per cycle (power virus) | at least 0.95 | 0.955 | bench `+test=virus` |
| placed cells | about 49,000 (ceiling 98,000) | 49,787 after placement, 57,623 after global route (taps and macros apart) | run 10, scripts of commit 9203053 |
| utilization of the 5:4 outline | 53% | 53% after global route on 287.4 x 229.92 um (9,695.7 um2 of standard cells without taps) | run 10, the flow's area report |
| local density at placement | at most 60% | 43.7% | run 07 placement, kept in run 08 |
| SLVT share | at most 32% of cells | 0.82% of 57,623 cells after global route (0.78% after run 08's ECO stage) | run 10, the flow's area report |
| core-domain skew | at most 80 ps | 73.1 ps at SS and 66.3 ps at FF over flops and macros, on the extracted routed layout (109.0 and 84.3 ps in run 08) | run 10, `scripts/check_skew.tcl` |
| macro clock lead | 20 ps planned since run 10 (30 to 40 before), within the skew limit | from 26.4 ps ahead (`u_data_w0_h0`) to 25.5 ps after the driving flops (`u_tag3`), at SS on the extracted routed layout | run 10, `scripts/check_skew.tcl` |
| scan chains | 16, 15 on clk and 1 on pclk, none ending on a synchronizer | 757 or 758 flops on clk, 87 on pclk, stitched again by leaf net after the tree; the shift simulation passes on the final netlist | run 08, `scripts/check_scan.tcl`, `make scan-shift` |
| no unknown control output after reset (four-state) | none | none in 761 cycles | `make xprop` |
| keep-out, pin edges, macro orientation, signal layers | as the specification | all 14 items pass | `make check-floorplan` |
| static IR drop at the virus power | at most 2.4% (16.8 mV) | 1.22% (8.56 mV) on VDD and 1.03% on VSS, worst at the eastern data macros (estimate, macro power as stated) | run 08, signoff `ir` |
| coverage | 90% of lines and of branches | 99.4% and 99.0% | `signoff run --only coverage` (CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` (CI) |

The figures marked run 10 come from runs/10-closure.rst: RTL of commit fc45869, built from an empty build/ with the flow scripts of commit 9203053 up to global route. The routed and sign-off figures still come from run 08 (runs/08-eco.rst) on the trial die: RTL of commit fc45869, placement of run 07 (scripts of commit eccd502), tree and global route with the scripts of commit dd16bce, detailed route with those of commit 8e61884, the ECO stage, fill, GDS and views with those of commit 779dcfb, and the sign-off run described below with the configuration of commit 5d19662. The function figures come from `signoff run --only lock,design,bench,mutants,coverage` with the bench of commit 4eb9c35 (27 of 30 mutants and 20 of 20 in control, as since commit 37f206b). Figures marked after the tree or global route rest on estimated parasitics. Every timing, power and IR figure rests on the macros' typical-only timing view and stated power, so it is an estimate.

## RTL freeze

The RTL is frozen at commit fc45869, the RTL of runs 04 to 08. From here on, an RTL change needs a reason from a report, a design-review finding or a failing test, named in its commit. Coverage (90% of lines and branches) runs in `make ci`.

Detailed routing and the ECO stage add no cells, so the standard-cell area after global route is the routed one: 9,875.7 um2 with taps in run 07, and 33,624.2 um2 with the 12 macros. At 53% of the core less the 20 x 20 um keep-out, with the 2.16 um core margin, this gives a 5:4 die of 287.4 x 229.92 um (core 283.08 x 225.60 um). Run 08, with its port buffers, has 9,881.3 um2 with taps (9,699.8 um2 without, sign-off's cell area) and 33,629.7 um2 with the macros, which is 53.0% of the same outline. Its bumps, on a 50 um grid centred on the die with VDD and VSS alternating, stand at x = 43.7, 93.7, 143.7, 193.7 and 243.7 um and y = 14.96, 64.96, 114.96, 164.96 and 214.96 um, VDD where the column and row indices (from 0 at the south-west) add up to an even number. The VSS bump at (93.7, 114.96) is left out because its 20 um pad lies over the keep-out at (95.8, 114.96), which leaves 13 VDD and 11 VSS bumps. Runs 04 to 08 use a 280 x 224 um die, and run 09 onward the frozen outline, on which 9,668.7 um2 of standard cells without taps (33,641.9 um2 with taps and macros) fill 53% after global route (runs/09-outline.rst).

## Sign-off run

`make signoff SIGNOFF_ARGS=--record` built run 08's ECO stage, fill, GDS and every hand-off view from the routed database. Its sign-off part was stopped and started again once signoff/pending had been brought up to date, and that second call ran the own checks and `signoff run` with six jobs in 59 minutes. It ended with SIGNOFF FAIL: 24 checks pass, routing, DRC and LVS stay open, and one new miss (clocks) was not yet on the pending list. It wrote runs/signoff.csv.

| result | checks |
|---|---|
| pass | lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, parasitics, corners, slack, electrical, power, ir, sdc, constrained, exceptions, goals |
| open | routing (37 of 40 rule items fail), drc (18 of 21), lvs (1,715 shorts) |
| failed, now pending | clocks: one clock pin slews at 61.4 ps at TT against 60 ps |
| not applicable | antenna (the kit has no antenna rules), levels, faults, frozen, rebuilt; record wrote runs/signoff.csv |
| own checks, pass | scan shift simulation on the final netlist, four-state simulation, scan chains, utilization, SLVT share, floorplan, Liberty strip |
| own check, open | skew, 109.0 ps at SS against 80 ps on the routed SPEF |

Figures of the run: setup +5.4 ps and hold +5.2 ps worst, 52,400 timed endpoints, 90.6 mW at the virus workload (estimate, macro power as stated), 9,699.8 um2 of standard cells, 877,427 um of wire. The IR map (runs/08-eco/ir-vdd.png, drawn by `scripts/ir_map.py` from sign-off's voltage table) shows where the drop lies.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), `yosys`, `openroad`, `verilator`, Icarus Verilog (`iverilog`, for the scan shift and four-state simulations), a Python with the `klayout` module (`$PYTHON_EXE`, for the GDS) and, for the protocol models, `rumur` (Debian package). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs `signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check with its two bad cases, the check of the activity and IR generators with their bad inputs and all 24 bench runs, and prints a closing line of passed and failed checks.

The sign-off is `make signoff`. It builds every stage to the GDS, the ECO stage included, and the hand-off views (`ROUTED_DB=...` names another routed database for fill and GDS), then runs `signoff run signoff/l1d.toml` and the project's own checks for what signoff does not measure: the scan shift simulation, the four-state simulation, the scan chain, utilization, SLVT and skew checks, the floorplan check and the check of the macro Liberty copy. Each own check runs its bad cases too. An own check that fails is open only under a row of its key in signoff/pending. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. After the sign-off, whatever its verdict, `make handoff` draws the activity and IR views from its power and IR tables.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | the flow to detailed placement, one checkpoint per stage in build/l1d/ |
| `make cts`, `grt`, `route`, `eco`, `finish` | clock trees, global and detailed route, the ECO stage (threshold swaps on the routed database, no new wires), fill and GDS |
| `make views` | the layout and timing views in build/l1d/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make handoff` | the activity view and the IR maps and hot-spot lists per rail, from the tables of the full sign-off run (`make signoff` runs it) |
| `make bench` | the 24 testbench runs in Verilator (tb/run.sh), of which sign-off takes 12 |
| `make model` | the two Murphi models (outside CI) |
| `make early` | `signoff run --early` on the global-placement database |
| `make check-floorplan`, `check-metrics`, `scan-shift`, `xprop` | the own checks, each with its bad cases |
| `make check-views` | the activity and IR generators on a small hand-made layout, then their 11 bad inputs |
| `make ci` | the CI checks |
| `make signoff` | every stage, the views and the full sign-off |

`build/` is created by the flow; it may be a link to a cache folder.

## What is open

- Detailed routing converges on the frozen outline: run 10's route left 26,109, 3,941, 2,430, 64, 13, 2, 2 and 0 markers in its eight iterations, in 3:15 hours on 12 threads with a peak of 39.2 GB. Each iteration took about twice run 09's time and CPU time, and the cause was not found. A global-route trial that keeps more of M2 and M3 spare (runs/10-closure.rst) is the first change to try for route time, and is not yet in the flow.
- A detailed route on a routed database routes every net again, and the incremental mode stopped on a pin that the change did not touch (DRT-1231, runs/09-outline.rst), so the ECO stage can only swap threshold flavours. Removing the wires of the nets at the failing pins as well, and routing again, has not been tried. Repairs that need new or moved cells (hold buffers, clock buffers, the macro clock leads) wait for that.
- Core-domain skew meets its limit on run 10's routed layout (73.1 ps at SS). Nine changes to the branch balance and the tree builder's settings were tried before that from one placed database (runs/10-closure.rst, section Clock tree), and none narrowed the spread of about 55 ps that the builder leaves within gated and within ungated branches, so the margin is 7 ps. The macro hookup misses its 20 ps lead by up to 45 ps, because no tree net of the wanted arrival lies within 100 um of some macros, and the tag macros clocked after their drivers carry the hold misses at FF.
- One clock pin (`u_line_buffers.beat_data[248]`) slewed at 61.4 ps at TT against 60 ps in run 08, driven by a BUFx12f with 11 sinks. The flow reads only SS and FF, and the tree stage now buffers every flop whose clock pin slews over 80 ps at SS. Whether that keeps every pin under 60 ps at TT is known only from sign-off's clocks check, which has not run on the frozen outline.
- The line-buffer and way-mux units sit by their macros and spines, and the bundle of about 200 um along the mid channel is the L2 request and credit wires between the east ports and the tags and pipe in the west (runs/09-outline.rst, section Data flow). The largest group of wires, data macro outputs to the way muxes (26% of wire length), is set by the macro rows and is left open.
- IR, power and the activity view are not yet run on the frozen outline, and release 1.0 is not declared. Their generators (`make handoff`) have run only on a small hand-made layout and their bad inputs. The first trial of the activity generator on the RTL's virus run (23,832 ns, 21,451 cycles) read 0.045 toggles per flop per cycle on clk, so the virus workload is mild on flops. Sign-off's power now covers only the virus run's measured phase (from `virus_start_ns` to `virus_end_ns`), where it covered the whole run with its reset, warm-up and drain before.
- Items that fail today are listed in signoff/pending with their figures.
- Every Murphi counterexample is a directed bench case of its own (`+test=m1` to `m3`, `p1` to `p5`), as are an invalidate that arrives in the cycle in which another completes (`+test=invalidate_overlap`) and a fill write whose slot, chosen a cycle ahead, goes to a replay or a late page number (`+test=fill_slot`). M1 to M3 fail with the L2 model's rule switched off, and each of the other seven fails on a hand-edited copy of the RTL (Verification chapter, section Directed cases). P1, P3 to P5 and fill_slot count their situation with a probe that only `tb/run.sh` binds into the RTL, so they cannot run on sign-off's netlists. p2 fails when the whole store-buffer reservation is removed but passes when any one of its three terms is left out, and invalidate_overlap still reaches its situation exactly as often as its bound (2). `sh tb/run.sh` passes all 24 runs in 36 s on a loaded machine, of which the five new runs take about 4 s.
- The pipeline model follows the RTL's registered ready, drain choice and fill choice and passes in 234 of the 300 s allowed. At its cut size the store-buffer overflow assertion cannot fail, so that rule rests on the bench case p2 (Protocol models chapter).
- Three mutants in the 'all' draw survive (Verification chapter, section Mutants). A BIST comparator stuck at 'no mismatch' cannot be killed through INJECT, because the RTL applies INJECT after the comparators, while the Interface chapter says that INJECT makes BIST expect the inverted data. The RTL does not match the specification there, and only an RTL change or a reworded Registers section settles it. An inverted clock at one set's replacement-state clock gate loads the same value half a cycle early, and every read in that cycle takes the bypass, so no sequence changes the victim. Store-buffer entry 3 left out of the drain choice changes only the drain timing, which the interface leaves free, and all 24 runs pass on it. `+test=victim` checks every written-back victim against the pseudo-LRU of the Microarchitecture chapter.
- The reference model starts the predictor cleared after every core reset, and `+test=predictor_reset` checks the sweep's clear of the predictor.

## Documents

The specification is in doc/ (reStructuredText): architecture, interface, microarchitecture, verification, protocol models, design review and integration notes.
