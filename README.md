# Newhaven-L1D

Newhaven-L1D is the 64 KB, four-way, physically indexed and tagged L1 data cache of one application core, hardened flat in ASAP7 as the block `l1d` at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It takes one load or store per cycle from the load-store unit, predicts the two page-color bits of the set index from the PC so that its 12 SRAM macros are read while the TLB translates, and replays an access once when the prediction was wrong. Misses, writebacks and invalidates go to the L2 over credit-based links, and an APB port starts the March C- BIST of all 12 macros.

![l1d after global route, run 07, 280 x 224 um](runs/07-full-pass/layout.png)

The block is in its first full pass. The RTL is frozen at full size (see RTL freeze below). The 8-entry design has scan chains, clock trees, a first detailed-route pass, fill, GDS and hand-off views (run 07), and a full sign-off run on that layout (see Sign-off run below). Detailed routing leaves about 25,000 markers after its first pass, and the block is **not signed off**.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 1.111 ns | no negative slack | +2.8 ps after the tree, +0.2 ps after global route (estimates) | run 07 |
| hold at SS and FF | no negative slack | +20.2 and +10.1 ps after global route, with 2,968 hold buffers (estimates) | run 07 |
| setup and hold, routed and extracted, both modes | no negative slack | setup -19.5 ps at SS in func on 14 endpoints; hold met in both modes at SS, TT and FF | run 07, signoff `slack` |
| hit latency | at most 6 cycles | 5 (6 when held behind a replay) | bench `+test=hits`, `+test=replay` |
| replayed hit latency | at most 7 cycles | 6 | bench `+test=replay` |
| sustained accesses per cycle (power virus) | at least 0.95 | 0.955 | bench `+test=virus` |
| placed cells | about 49,000 (ceiling 98,000) | 49,661 after placement, 57,714 after global route (taps and macros apart) | run 07 |
| utilization of the 5:4 outline | 53% | 55.9% after global route on 280 x 224 um; the outline for 53% is 287.4 x 229.92 um (see RTL freeze) | run 07, `scripts/check_utilization.tcl` |
| local density at placement | at most 60% | 43.7% | run 07 |
| SLVT share | at most 32% of cells | 0.57% | run 07, `scripts/check_slvt.tcl` |
| core-domain skew | at most 80 ps | 107.7 ps at SS over flops and macros, 75.9 ps at FF, after global route (placement estimate); 83.7 ps at SS in run 06 | run 07, `scripts/check_skew.tcl` |
| scan chains | 16, 15 on clk and 1 on pclk, none ending on a synchronizer | 757 or 758 flops on clk, 87 on pclk, stitched again by leaf net after the tree | run 07, `scripts/check_scan.tcl` |
| no unknown control output after reset (four-state) | none | none in 761 cycles | `make xprop` |
| keep-out, pin edges, macro orientation, signal layers | as the specification | all 14 items pass | `make check-floorplan` |
| static IR drop at the virus power | at most 2.4% (16.8 mV) | 2.77% (19.4 mV) on VDD at `u_data_w1_h1` (estimate, macro power as stated) | run 07, signoff `ir` |
| coverage | 90% of lines and of branches | 99.4% and 99.0% | `signoff run --only coverage` (CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `signoff run --only mutants` (CI) |

The layout figures come from run 07 (runs/07-full-pass.rst): RTL of commit fc45869, placement to global route with the scripts of commit eccd502, detailed route with those of commit 5c9a59f, and the sign-off run described below with the configuration of commit 284194f (crossing entries of commit 023cede). Run 06 (runs/06-restitch.rst) gives the before figures. The function figures come from CI (coverage and mutants unchanged since commit 37f206b). Figures marked after the tree or global route rest on estimated parasitics. Every timing, power and IR figure rests on the macros' typical-only timing view and stated power, so it is an estimate.

## RTL freeze

The RTL is frozen at commit fc45869, the RTL of runs 04 to 07. From here on, an RTL change needs a reason from a report, a design-review finding or a failing test, named in its commit. Coverage (90% of lines and branches) runs in `make ci`.

Detailed routing adds no cells, so the standard-cell area of run 07's global-route database is the routed one: 9,875.7 um2 with taps, and 33,624.2 um2 with the 12 macros. At 53% of the core less the 20 x 20 um keep-out, with the 2.16 um core margin, this gives a 5:4 die of 287.4 x 229.92 um (core 283.08 x 225.60 um). Its bumps, on a 50 um grid centred on the die with VDD and VSS alternating, stand at x = 43.7, 93.7, 143.7, 193.7 and 243.7 um and y = 14.96, 64.96, 114.96, 164.96 and 214.96 um, VDD where the column and row indices (from 0 at the south-west) add up to an even number. The VSS bump at (93.7, 114.96) is left out because its 20 um pad lies over the keep-out at (95.8, 114.96), which leaves 13 VDD and 11 VSS bumps. The runs so far use a 280 x 224 um die.

## Sign-off run

`make signoff IN_DB=build/l1d/6_route.odb SIGNOFF_ARGS=--record` ran end to end on run 07's routed database (first detailed-route pass, no ECO stage). It built fill, GDS and every hand-off view, and ran the own checks and `signoff run` with six jobs (59 minutes). It ended with SIGNOFF FAIL and wrote runs/signoff.csv. The failed checks other than the open ones failed only because signoff/pending still held their "not built" rows, which are now gone.

| result | checks |
|---|---|
| pass | lock, design, bench, coverage, mutants, size, equiv, rtl, gatesim, placement, macros, grid, antenna (the kit has no antenna rules), parasitics, corners, clocks, power, sdc, constrained, exceptions, goals; crossings on `--only crossings` after its entries were added |
| open | structure, lvs, electrical, slack, ir, routing, drc (figures in signoff/pending) |
| not applicable | levels, faults, frozen, rebuilt |
| own checks, pass | scan shift simulation on the final netlist, four-state simulation, scan chains, utilization, SLVT share, Liberty strip |
| own check, open | skew, 101.9 ps at SS against 80 ps on the routed SPEF |
| own check, failed | floorplan: the check passed on the placement database, but IN_DB on make's command line reached its bad cases, and one crashed on the routed database. Run alone, `make check-floorplan` passes with its bad cases. |

Figures of the run: setup -19.5 ps and hold +1.8 ps worst, 52,400 timed endpoints, 90.6 mW at the virus workload (estimate, macro power as stated), 9,694 um2 of standard cells, 878,787 um of wire. The IR map (runs/07-full-pass/ir-vdd.png, drawn by `scripts/ir_map.py` from sign-off's voltage table) shows the drop rising from the west logic to the eastern data macros.

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), `yosys`, `openroad`, `verilator`, Icarus Verilog (`iverilog`, for the scan shift and four-state simulations), a Python with the `klayout` module (`$PYTHON_EXE`, for the GDS) and, for the protocol models, `rumur` (Debian package). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs `signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check with its two bad cases, and prints a closing line of passed and failed checks.

The sign-off is `make signoff`. It builds every stage to the GDS, the ECO stage included, and the hand-off views, then runs `signoff run signoff/l1d.toml` and the project's own checks for what signoff does not measure: the scan shift simulation, the four-state simulation, the scan chain, utilization, SLVT and skew checks, the floorplan check and the check of the macro Liberty copy. Each own check runs its bad cases too. An own check that fails is open only under a row of its key in signoff/pending. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | the flow to detailed placement, one checkpoint per stage in build/l1d/ |
| `make cts`, `grt`, `route`, `eco`, `finish` | clock trees, global and detailed route, the ECO stage, fill and GDS |
| `make views` | the hand-off views in build/l1d/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make bench` | the twelve testbench runs in Verilator (tb/run.sh) |
| `make model` | the two Murphi models (outside CI) |
| `make early` | `signoff run --early` on the global-placement database |
| `make check-floorplan`, `check-metrics`, `scan-shift`, `xprop` | the own checks, each with its bad cases |
| `make ci` | the CI checks |
| `make signoff` | every stage, the views and the full sign-off |

`build/` is created by the flow; it may be a link to a cache folder.

## What is open

- Detailed routing stops after its first pass, which takes 60 to 90 minutes and leaves about 25,000 markers, most of them end-of-line keep-out and shorts on M2 and M3 (run 07). Lower placement density and cell padding did not speed it, and the cause is not known yet.
- The sign-off run on run 07 misses setup by 19.5 ps at SS, 37 slew limits, the IR limit (2.77% against 2.4%), LVS (1,736 shorts), 37 of 40 routing rule items and 17 of 20 DRC rule items, and lists 14 constant outputs and 19 unread inputs that are not yet under [[allow]]. The ECO stage has not run on a routed database.
- Core-domain skew is 107.7 ps at SS against 80 ps after global route of run 07 (83.7 ps in run 06), from two `bist_mismatch` flops at 557 ps and an early predictor flop at 449 ps. Eleven of the 12 macros sit 12 to 27 ps ahead of their drivers at SS instead of 30 to 40 (the twelfth 34 ps), and the ECO stage, which moves them, has not yet run on a routed database.
- Items that fail today are listed in signoff/pending with their figures.
- The Murphi counterexamples M1 to M3 and P1 to P3 (doc/model.rst) are not yet directed bench cases of their own. The bench's S1 to S5, R3 and R4 cases cover the same rules in other sequences.
- Three mutants in the 'all' draw survive: a BIST comparator stuck at 'no mismatch' (visible only with a faulty macro), an inverted clock at one replacement-state clock gate, and a change to the drain choice that alters only the drain timing, which the interface leaves free (doc/verification.rst, section Mutants).
- The reference model still allows any predictor state after reset, so the bench does not check the sweep's clear of the predictor. The four-state simulation does.

## Documents

The specification is in doc/ (reStructuredText): architecture, interface, microarchitecture, verification, protocol models, design review and integration notes.
