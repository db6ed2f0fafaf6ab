# Newhaven-L1D

Newhaven-L1D is the 64 KB, four-way, physically indexed and tagged L1 data cache of one application core, hardened flat in ASAP7 as the block `l1d` at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It takes one load or store per cycle from the load-store unit, predicts the two page-color bits of the set index from the PC so that its 12 SRAM macros are read while the TLB translates, and replays an access once when the prediction was wrong. Misses, writebacks and invalidates go to the L2 over credit-based links, and an APB port starts the March C- BIST of all 12 macros.

![l1d after detailed route on the frozen outline of 287.4 x 229.92 um, run 14](runs/14-rebuild/layout-routed-small.png)

Release 1.0 is **signed off** and declared at commit c8e79d0. Release 1.1 adds way disable for yield repair (register `WAY_OFF`), built as a functional ECO on release 1.0's routed database. One `make signoff SIGNOFF_ARGS=--record` at commit 26f1ebc, in a clean clone with an empty build/, built release 1.0, the ECO on it and the views of both, and ended in **SIGNOFF PASS** for both (28 and 29 checks, the ECO's frozen, equiv and rtl among them) with every own check passing, in 4:22 hours (run 17, runs/17-from-empty.rst). Release 1.1 is **signed off** and declared at commit 26f1ebc.

Releases 1.0 and 1.1 have a fault in the order of a BIST start and the first access. `LOCKED` reaches `pclk` through a synchronizer, so for one `clk` cycle and up to three `pclk` cycles after the first accepted access a write of `START` is still accepted, and BIST then runs over that access and loses the stores that it has answered. Release 1.1 also takes a `WAY_OFF` value written in that window, or just after `rst_n` is asserted, at the next sweep. Release 1.2 mends both: the core domain decides such a write again against its own state (Interface chapter, section Registers). Its RTL and bench patch (eco/lock_order.patch) and its netlist patch (eco/lock_order.tcl) are in the tree, and the four bench runs that show the fault fail on release 1.1's RTL and pass on release 1.2's (run 18, runs/18-lock-order.rst). Run 21 (runs/21-fixed-path.rst) built release 1.0 from an empty build/ in a clean clone at a path of 39 characters, ran release 1.2's ECO on its routed database and signed off both, in one `make signoff SIGNOFF_ARGS=--record` at commit f0b60be with every OpenROAD run in a fixed environment and at a fixed path (section Repeatability): release 1.0 in **SIGNOFF PASS** (28 checks), and release 1.2 in **SIGNOFF PASS** (29 checks, equiv, frozen and rtl among them), with every own check of both passing. Release 1.2 is **signed off** and declared at commit f0b60be.

The block is **signed off** as release 1.0. One `make signoff SIGNOFF_ARGS=--record` at that commit, in a clean clone with an empty build/, built the frozen RTL on the frozen outline of 287.4 x 229.92 um through detailed route, the threshold-swap ECO stage, fill, GDS and views, and ended in **SIGNOFF PASS** with every own check passing, in 2:37 hours (run 14, runs/14-rebuild.rst). Its detailed route converged to no marker in eight iterations in 1:29 hours on 12 threads. What stays open is listed under What is open below: the margins are small (hold +3.3 ps at FF in run 14 and +2.5 ps in run 17's rebuild; skew 76.4 and 77.0 ps against 80), and every timing, power and IR figure rests on the macros' typical-only model and stated power.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 1.111 ns | no negative slack | +4.6 ps after the tree, +4.6 ps after global route (estimates) | run 14, commit c8e79d0 |
| hold at SS and FF | no negative slack | +25.2 and +9.9 ps after global route (estimates) | run 14, commit c8e79d0 |
| setup and hold, routed and extracted, both modes | no negative slack | release 1.0: setup +25.3 ps at SS, hold +2.5 ps at FF and +7.8 ps at SS (run 14: +24.6, +3.3, +9.3); release 1.1: +12.7, +2.8 and +6.8 ps; in both modes, all 42 slack items pass in each | run 17, signoff `slack` at commit 26f1ebc |
| slew, capacitance, port buffers | Liberty's and the SDC's limits, a buffer at each port | all 13 items pass in both releases | run 17, signoff `electrical` at commit 26f1ebc |
| clock-pin slew at TT | at most 60 ps | 36.7 ps worst in both releases, 0 pins over (80.2 ps at `s3_half/CLK` in run 12) | run 17, signoff `clocks` at commit 26f1ebc |
| DRC, LVS, routing | no marker beyond the rules that stock blocks break | all pass in both releases (DRC on the 134 windows of 667 that sign-off draws), 0 router markers; release 1.1's route step ends with 5 markers of its own check that neither the router nor sign-off reports | run 17, signoff `drc`, `lvs`, `routing` at commit 26f1ebc |
| power at the virus workload | (feeds the IR limit) | 98.07 mW (release 1.1: 98.08 mW) over the measured phase (estimate, macro power as stated) | run 17, signoff `power` at commit 26f1ebc |
| hit latency | at most 6 cycles | 5 (6 when held behind a replay) | bench `+test=hits`, `+test=replay`, run 14 |
| replayed hit latency | at most 7 cycles | 6 | bench `+test=replay`, run 14 |
| sustained accesses per cycle (power virus) | at least 0.95 | 0.955 | bench `+test=virus`, run 14 |
| placed cells | about 49,000 (ceiling 98,000) | 49,787 after placement, 57,330 after global route (taps and macros apart) | run 14, the flow's area reports and signoff `placement` |
| utilization of the 5:4 outline | 53% | 53.0% (9,665.9 um2 of standard cells without taps) | run 14, `make check-utilization` and signoff at commit c8e79d0 |
| local density at placement | at most 60% | 42.4% | run 14 placement (build/l1d/reports/4_place_density.txt) |
| SLVT share | at most 32% of cells | 0.88% of 57,330 cells (release 1.1: 0.91% of 57,467) | run 17, `make check-slvt` in the sign-off run |
| core-domain skew | at most 80 ps | 77.0 ps at SS and 63.9 ps at FF over flops and macros, on the views' extracted routed layout (release 1.1 after its skew step: 74.1 and 63.9 ps; sign-off's clock_skew figure 71.9 and 71.0 ps; run 14: 76.4 and 63.3 ps) | run 17, `scripts/check_skew.tcl` in the sign-off run |
| macro clock lead | 20 ps planned, within the skew limit | from 16.6 ps ahead (`u_data_w3_h0`) to 22.3 ps after the driving flops (`u_tag3`), at SS on the extracted routed layout | run 14, `scripts/check_skew.tcl` |
| scan chains | 16, 15 on clk and 1 on pclk, none ending on a synchronizer | 757 or 758 flops on clk, 87 on pclk (release 1.1: 757 or 758 and 100), stitched again by leaf net after the tree; the shift simulation passes on each release's final netlist | run 17, `scripts/check_scan.tcl`, `make scan-shift` in the sign-off run |
| no unknown control output after reset (four-state) | none | none, 13 control outputs known, in both releases | run 17, `make xprop` in the sign-off run |
| keep-out, pin edges, macro orientation, signal layers | as the specification | all 14 items pass | `make check-floorplan`, run 14 |
| static IR drop at the virus power | at most 2.4% (16.8 mV) | 1.39% (9.75 mV) on VDD and 1.42% (9.91 mV) on VSS in both releases, worst over the eastern data macros `u_data_w3_h1` and `u_data_w1_h1` at x = 268.6 um (estimate, macro power as stated) | run 17, signoff `ir` at commit 26f1ebc |
| coverage | 90% of lines and of branches | 99.4% and 99.0% (release 1.1's patched copy: 99.4% and 99.1%) | run 17, signoff `coverage`; also in CI |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20, in both releases | run 17, signoff `mutants`; also in CI |

Every figure marked run 14 comes from runs/14-rebuild.rst: the frozen RTL of commit fc45869 with the flow and bench of commit c8e79d0, built from an empty build/ in a clean clone by one `make signoff SIGNOFF_ARGS=--record`. Every figure marked run 17 comes from runs/17-from-empty.rst: the same RTL and flow with release 1.1's ECO, built and signed off from an empty build/ in a clean clone of commit 26f1ebc by one `make signoff SIGNOFF_ARGS=--record`, whose figures of both releases are in runs/signoff.csv. Figures marked after the tree or global route rest on estimated parasitics. Every timing, power and IR figure rests on the macros' typical-only timing view and stated power, so it is an estimate.

## RTL freeze

The RTL is frozen at commit fc45869, the RTL of runs 04 to 08. From here on, an RTL change needs a reason from a report, a design-review finding or a failing test, named in its commit. Coverage (90% of lines and branches) runs in `make ci`.

Detailed routing and the ECO stage add no cells, so the standard-cell area after global route is the routed one: 9,875.7 um2 with taps in run 07, and 33,624.2 um2 with the 12 macros. At 53% of the core less the 20 x 20 um keep-out, with the 2.16 um core margin, this gives a 5:4 die of 287.4 x 229.92 um (core 283.08 x 225.60 um). Run 08, with its port buffers, has 9,881.3 um2 with taps (9,699.8 um2 without, sign-off's cell area) and 33,629.7 um2 with the macros, which is 53.0% of the same outline. Its bumps, on a 50 um grid centred on the die with VDD and VSS alternating, stand at x = 43.7, 93.7, 143.7, 193.7 and 243.7 um and y = 14.96, 64.96, 114.96, 164.96 and 214.96 um, VDD where the column and row indices (from 0 at the south-west) add up to an even number. The VSS bump at (93.7, 114.96) is left out because its 20 um pad lies over the keep-out at (95.8, 114.96), which leaves 13 VDD and 11 VSS bumps. Runs 04 to 08 use a 280 x 224 um die, and run 09 onward the frozen outline, on which 9,668.7 um2 of standard cells without taps (33,641.9 um2 with taps and macros) fill 53% after global route (runs/09-outline.rst).

## Sign-off run

`make signoff SIGNOFF_ARGS=--record` at commit c8e79d0, in a clean clone with build/ linked to an empty folder, built every stage from the RTL to the GDS and the views, ran the own checks and `signoff run` with six jobs, and then `make handoff`, in 2:37 hours with a peak of 40.5 GB (run 14, runs/14-rebuild.rst). It ended with SIGNOFF PASS and wrote runs/signoff.csv. `signoff run signoff/l1d.toml --release` on the same build/ then also ended in SIGNOFF PASS, its record check matching all 21 recorded figures.

| result | checks |
|---|---|
| pass | size, structure, design, equiv, crossings, bench, coverage, grid, placement, lvs, parasitics, electrical, slack, corners, power, rtl, macros, ir, clocks, constrained, exceptions, sdc, gatesim, routing, drc, mutants, goals |
| not applicable | lock (no locked copy beside the clone; the repository's limits file is the same as the locked one), frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (wrote runs/signoff.csv) |
| own checks, pass | scan shift simulation on the final netlist, four-state simulation, scan chains, utilization, SLVT share, skew, floorplan, Liberty strip |

Figures of the run: 52,400 endpoints timed, 98.1 mW at the virus workload, 9,665.9 um2 of standard cells, 903,565 um of wire and 718,647 vias. gatesim's item final/test=bist runs the March C- BIST of all 12 macros on the final netlist and passes. The IR maps of both rails (runs/14-rebuild/ir-vdd.png, ir-vss.png), their hot-spot lists and the activity view (runs/14-rebuild/activity.md) are copies of what `make handoff` drew in build/l1d/views/ from the run's tables.

## Release 1.0

Release 1.0 is the layout of run 14 at commit c8e79d0: the GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode that `make views` writes to build/l1d/views/, with the IR and activity views of `make handoff`. doc/integration.rst tells chip integration how to place and supply the block. The release is rebuilt by `make signoff` from a checkout of that commit.

## Releases 1.1 and 1.2

Release 1.1 adds way disable. Software turns off the ways that hold a macro that BIST failed, in the register `WAY_OFF` at 0x00C, and the cache runs on the others with the same hit latencies (Interface chapter, sections Registers and Resets; the repair sequence is in the integration notes). It is a functional ECO on release 1.0's routed database, in the form that the requirements give for an ECO:

- rtl/ and every stage up to the threshold-swap ECO stage (build/l1d/6_2_eco.odb) are release 1.0's, so `make` still builds release 1.0 from them;
- the RTL and bench changes are eco/way_disable.patch, which `make eco-src` applies to a copy in build/l1d-1.2/src, followed by release 1.2's eco/lock_order.patch;
- eco/way_disable.tcl patches 6_2_eco.odb with 21 flops and 116 other cells, legalizes only the new cells, and routes the changed nets with every other net's wires held as obstructions, releasing the held nets whose wires lie on or beside a new cell (flow/patch_route.py; eco/eco.mk: `make eco-layout`, then `eco-finish`, `eco-views`, `eco-handoff`);
- signoff/l1d-1.2.toml signs it off with the same locked limits and a `[frozen]` table against build/l1d/6_2_eco.odb.

Release 1.2 adds the lock order to release 1.1 in the same form: eco/lock_order.tcl, which eco/way_disable.tcl sources after its own gates (`ECO_MORE`), adds 7 flops and their gates, and a slew step (eco/slew_step.tcl) after the route moves the driver of any pin over its slew limit to its SLVT twin in place. Release 1.1 is built by eco/way_disable.patch and eco/way_disable.tcl alone, in build/l1d-1.1 with signoff/l1d-1.1.toml, by `make signoff` at commit 26f1ebc; the second table below is release 1.1's, from that commit.

Release 1.2, from run 21 (runs/21-fixed-path.rst):

| item | result | from |
|---|---|---|
| full sign-off of release 1.2 | SIGNOFF PASS, 29 checks (equiv 6 of 6 with 11,476 of 11,476 registers and 441 of 441 outputs, frozen 6 of 6, rtl, drc, routing, lvs, slack 42 of 42, electrical 13 of 13, gatesim 24 of 24 among them); release 1.0 in the same run: SIGNOFF PASS, 28 checks | run 21, `make signoff SIGNOFF_ARGS=--record` at commit f0b60be from an empty build/ |
| own checks of release 1.2 | scan shift (16 chains, 11,472 flops), four-state, scan chains, utilization, SLVT, skew: all pass | run 21, scripts/signoff.sh |
| setup and hold, routed and extracted, both modes | setup +12.1 ps at SS; hold +1.5 ps at FF and +9.9 ps at SS (release 1.0 of the same run: +20.3, +2.3 and +7.4 ps) | run 21, signoff `slack` |
| slew | 0 pins over the limit at any corner; worst 312.7 ps at SS against 320 ps; `u_apb_regs.way_off_seen$_DFF_P_/SI` at 307.3 ps after the slew step (324.6 ps before it) | run 21, signoff `electrical`, build/l1d-1.2/reports/slew_step.txt |
| skew | sign-off's clock_skew 69.1 ps; own check 70.8 ps at SS and 63.1 ps at FF against 80; the skew step moved the 177 leaf buffers of the fill-line clocks to SLVT, 75.0 to 70.8 ps at SS, against its 75.0 ps target | run 21 |
| SLVT share | 1.20% of 57,524 cells (0.96% of cell area) | run 21, `make check-slvt` |
| power and static drop at the virus workload (estimates) | 98.12 mW; 1.39% (9.75 mV) on VDD and 1.415% (9.91 mV) on VSS | run 21, signoff `power` and `ir` |
| patched copy: design, bench (12 runs), coverage, mutants | pass; 99.385% of lines and 99.074% of branches, mutants 27 of 30 and 20 of 20; the twelve runs are release 1.0's without `hits` and with `way_off_regs` | run 21, signoff |
| patched bench, every run | 38 of 39 pass; `way_off_reset_order` is a listed miss | `make eco-bench`, run 18 and `make ci` |
| cells added, resized, removed, moved | 194 (28 flops), 3 by the repair, 177 leaf buffers by the skew step and 1 by the slew step (`hold12484`), all to SLVT in place, 0, 0 | build/l1d-1.2/reports/eco.txt, 6_3_patch.txt and slew_step.txt, run 21 |
| route | 431 nets: the 302 changed ones and 129 held nets released (111 under or beside new or resized cells, 18 named by markers), in four rounds; the router reported 0 markers after round 4, and the route step's own check 12 on rerouted nets in three places, which sign-off's routing and drc checks do not report | run 21 (the same route as run 20) |

What changed from release 1.1: the request and check flops of the BIST start, the gate that holds `ls_req_ready` low while a request is decided, the refusal answered at once, the `WAY_OFF` write pulse and the staged copy of the pending value. Release 1.0's buffer `place7872` and its driver, which fed the old `bist_start` input, stay in place with no load. No cell of release 1.0 moved or went.

`make signoff` builds both and signs off both. Release 1.0 alone is `make finish views` and `signoff run signoff/l1d.toml` at this commit, and its sign-off run is `make signoff` at commit c8e79d0.

Run 15 built release 1.0 again from an empty build/ in a clean clone (commit 63657af), and run 16 ran the ECO on that build and signed it off (runs/16-eco-route.rst). Run 17 then built both releases from an empty build/ in a clean clone of commit 26f1ebc and signed off both, in one `make signoff SIGNOFF_ARGS=--record` (runs/17-from-empty.rst). What stands for release 1.1:

| item | result | from |
|---|---|---|
| full sign-off of release 1.1 | SIGNOFF PASS, 29 checks (equiv 6 of 6, frozen 6 of 6, rtl 6 of 6, drc, routing, lvs, slack 42 of 42, electrical 13 of 13, gatesim 24 of 24 among them); release 1.0 in the same run: SIGNOFF PASS, 28 checks | run 17, `make signoff` at commit 26f1ebc |
| own checks of release 1.1 | scan shift (16 chains, 11,465 flops), four-state, scan chains, utilization, SLVT, skew: all pass | run 17, scripts/signoff.sh |
| setup and hold, routed and extracted, both modes | setup +12.7 ps at SS; hold +2.8 ps at FF and +6.8 ps at SS (release 1.0 of the same run: +25.3, +2.5 and +7.8 ps; run 16: +13.0, +3.0 and +8.5 ps) | run 17, signoff `slack` |
| skew | sign-off's clock_skew 71.0 ps; own check 74.1 ps at SS and 63.9 ps at FF, against 80 | run 17 |
| SLVT share | 0.91% of 57,467 cells | run 17, `make check-slvt` |
| power and static drop at the virus workload (estimates) | 98.08 mW; 1.393% (9.75 mV) on VDD and 1.415% (9.91 mV) on VSS | run 17, signoff `power` and `ir` |
| SS path from the tag macros to the half-line registers | +31.6 ps (release 1.0: +30.6 ps) | `make eco-paths` after run 17's sign-off |
| patched copy: design, bench (12 runs), coverage, mutants | pass; 99.377% of lines and 99.065% of branches, mutants 27 of 30 and 20 of 20. The twelve runs had `way_off_ctrl` and `way_off_refused` in place of `credits` and `drain`, so release 1.1's bench, gate-level and mutant checks ran neither. | run 17, signoff, and `make ci` |
| patched bench, every run | 33 of 34 pass; `way_off_reset_order` is a listed miss | `make eco-bench`, run 15 and `make ci` |
| virus throughput with every way on, and with way 2 off | 0.955 accesses per cycle; 0.147 with a way off (information: 10,080 of 20,480 accesses refill, see the Verification chapter) | bench `+test=virus`, `+test=virus_way_off`, run 15 |
| cells added, resized, removed, moved | 137 (21 flops, 90 gates, 3 port buffers, 23 repair buffers), 2 (to SLVT in place), 0, 0 | build/l1d-1.1/reports/eco.txt, runs 16 and 17 |
| route | 308 nets: the 223 changed ones and 85 held nets released (75 under or beside new cells, 10 named by markers); the router reported 0 markers after rounds 3 and 4, and the route step's own check 5 on rerouted nets, which sign-off's routing and drc checks do not report (run 16: 303 nets, 2 rounds, 0 of either) | run 17 |

What changed from release 1.0: the register `WAY_OFF` and its crossings, the valid mask ahead of the tag compare, the victim choice with off ways blocked, 21 flops and 116 other cells in the gaps, and the leaf buffers of the fill-line clock that the skew step moves to SLVT in place (six in run 16, eight in run 17). No cell of release 1.0 moved or went, and every net that the route did not release keeps its wires.

## Repeatability

OpenROAD orders some objects by their addresses, and where its objects land depends on address randomization, on the process environment and on the lengths of the paths that a run holds, the checkout's own path among them. Every OpenROAD run of the flow therefore goes through flow/fixed_env.sh. It turns randomization off (`setarch -R`), passes on only a fixed PATH, FLOW_HOME and the stage's own variables, and runs the command in a user and mount namespace of its own (`unshare`), in which the checkout's top-level entries appear at /mnt/l1d and build/, link or folder, at /mnt/l1d/build, with /mnt/l1d as the working folder. Every run thus sees the same environment and the same paths, whatever the shell, user or checkout. The script is an input of every stage, and it needs a kernel that lets a user create such namespaces, as this machine's does. Yosys's synthesis wrote the same netlist in every pair of builds compared.

Run 21 (runs/21-fixed-path.rst) built both releases from an empty build/ in a clean clone of commit f0b60be at a path of 39 characters, with build/ a folder inside it, where run 20 had built in a checkout of 10 characters with build/ a link. Its netlist and its floorplan, grid, placement, tree, global-route, detailed-route, threshold-swap and final databases of release 1.0 are byte for byte those of run 20 (`cmp`), with the same marker counts after each of the router's eight iterations, and a second clone of f0b60be at a path of 10 characters, with build/ a link, built the same databases to global route beside it. Release 1.2's patched global-route and routed databases are also run 20's byte for byte; its layout differs from run 20's by the skew step's swaps. Before commit f0b60be, the tree stage on run 20's placement wrote one database in checkouts of 10 characters and another in checkouts of 39; with it, both wrote run 20's. These builds all ran on this machine; whether another machine builds the same layout was not tested. Runs 14 to 19 ran without the fixed environment, and run 20 without the fixed path. Release 1.0's figures in six builds are:

| figure (sign-off) | run 14 (c8e79d0) | run 15 (63657af) | run 17 (26f1ebc) | run 19 (8d4142d) | run 20 (d15193f) | run 21 (f0b60be) | spread |
|---|---|---|---|---|---|---|---|
| setup at SS | +24.6 ps | +27.3 ps | +25.3 ps | +24.9 ps | +20.3 ps | +20.3 ps | 7.0 ps |
| hold at FF | +3.3 ps | +3.0 ps | +2.5 ps | +1.8 ps | +2.3 ps | +2.3 ps | 1.5 ps |
| hold at SS | +9.3 ps | +7.4 ps | +7.8 ps | +9.4 ps | +7.4 ps | +7.4 ps | 2.0 ps |
| skew (sign-off's clock_skew) | 71.3 ps | 70.5 ps | 71.9 ps | 71.6 ps | 71.7 ps | 71.7 ps | 1.4 ps |
| skew (own check, SS) | 76.4 ps | 75.5 ps | 77.0 ps | 76.7 ps | 76.8 ps | 76.8 ps | 1.5 ps |
| wire | 903,565 um | 903,628 um | 903,688 um | 903,603 um | 903,681 um | 903,681 um | 123 um |
| static drop on VSS (estimate) | 1.42% | 1.415% | 1.415% | 1.415% | 1.415% | 1.415% | 0.005 points |
| detailed route | 8 iterations, 1:29 h | 5 iterations, 1:36 h | 7 iterations, 1:39 h | 7 iterations, 1:47 h | 8 iterations, 1:40 h | 8 iterations, 2:06 h | |

`signoff run signoff/l1d.toml` on run 15's rebuild ended in SIGNOFF PASS with 29 checks passing, the lock check included (its clone has the locked limits beside it), and its record check matched all 21 figures of runs/signoff.csv within their 2%. Run 17's recording run wrote runs/signoff.csv with its figures of releases 1.0 and 1.1, and run 21's recording run rewrote the rows of releases 1.0 and 1.2; a later run's record check compares with them. The targets table quotes run 17 where it says so and run 14 elsewhere; the table above shows how far builds of the same scripts differed, which matters most for setup at SS (+20.3 to +27.3 ps), hold at FF (+1.8 to +3.3 ps) and skew (75.5 to 77.0 ps against 80).

## Building and testing

The project needs the installed tools `signoff` (the sign-off command), `yosys`, `openroad`, `verilator`, Icarus Verilog (`iverilog`, for the scan shift and four-state simulations), a Python with the `klayout` module (`$PYTHON_EXE`, for the GDS) and, for the protocol models, `rumur` (Debian package). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs `signoff run signoff/l1d.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check with its two bad cases, the check of the activity and IR generators with their bad inputs and all 26 bench runs. For release 1.2 it applies eco/way_disable.patch and eco/lock_order.patch to a copy, runs `signoff run signoff/l1d-1.2.toml --only design,bench,mutants,coverage` on it and all 39 bench runs of the patched bench (`make eco-bench`, one of them a listed miss in the copy's tb/pending), and prints a closing line of passed and failed checks.

The sign-off is `make signoff`. It builds every stage to the GDS, the ECO stage included, and the hand-off views (`ROUTED_DB=...` names another routed database for fill and GDS), then runs `signoff run signoff/l1d.toml` and the project's own checks for what signoff does not measure: the scan shift simulation, the four-state simulation, the scan chain, utilization, SLVT and skew checks, the floorplan check and the check of the macro Liberty copy. Each own check runs its bad cases too. An own check that fails is open only under a row of its key in signoff/pending. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. After the sign-off, whatever its verdict, `make handoff` draws the activity and IR views from its power and IR tables.

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | the flow to detailed placement, one checkpoint per stage in build/l1d/ |
| `make cts`, `grt`, `route`, `eco`, `finish` | clock trees, global and detailed route, the ECO stage (threshold swaps on the routed database, timed as sign-off times it, no new wires), fill and GDS |
| `make patch` | the ECO stage with new and resized cells (6_3_patch.odb): repair, a route of the changed nets with every other net held, a check of each round, SLVT swaps of the fill-line clocks' leaf buffers and reports; not yet signed off, so fill and GDS start from `eco` unless `ROUTED_DB=build/l1d/6_3_patch.odb` is given |
| `make views` | the layout and timing views in build/l1d/views/ (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make handoff` | the activity view and the IR maps and hot-spot lists per rail, from the tables of the full sign-off run (`make signoff` runs it) |
| `make bench` | the 26 testbench runs in Verilator (tb/run.sh), of which sign-off takes 12 |
| `make model` | the two Murphi models (outside CI) |
| `make early` | `signoff run --early` on the global-placement database |
| `make check-floorplan`, `check-metrics`, `scan-shift`, `xprop` | the own checks, each with its bad cases |
| `make check-views` | the activity and IR generators on a small hand-made layout, then their 11 bad inputs |
| `make eco-src`, `eco-synth`, `eco-bench` | release 1.2's patched copy of the RTL and bench, its synthesis (the netlist that equivalence compares with) and its 39 bench runs |
| `make eco-layout`, `eco-finish`, `eco-views`, `eco-handoff` | release 1.2's netlist patch on 6_2_eco.odb, its route, skew step and reports (build/l1d-1.2/), fill and GDS, views, and the IR, activity and marked-cell pictures |
| `make eco-copies`, `eco-paths` | the gates of release 1.0's netlist that carry the signals the patch changes (eco/copies.py); the SS hit path from the tag macros to the half-line registers on both releases |
| `make ci` | the CI checks |
| `make signoff` | every stage, release 1.2's ECO, the views and the full sign-off of releases 1.0 and 1.2 |

`build/` is created by the flow; it may be a link to a cache folder.

## What is open

- Release 1.2's skew step moves every leaf buffer of the fill-line clocks to SLVT, in every build, so that what it swaps does not hang on a measure; in run 21 they are 177 BUFx8 cells, which take the skew at SS from 75.0 to 70.8 ps with the worst slacks unchanged and raise the SLVT share from 0.90% to 1.20% of cells. It fails, and the ECO with it, if the skew at SS stays above 75.0 ps after the swaps. The layout repeated byte for byte through release 1.0's final database in checkouts at two paths (runs 20 and 21); a build on another machine was not run here, and a machine whose kernel does not let a user create a user and mount namespace stops the flow at its first OpenROAD run (flow/fixed_env.sh).
- `place7872` and its driver `_74414_` stay in release 1.2 with no load, since the patch removes none of release 1.0's cells; they cost area and leakage and do nothing.
- The slew step leaves `u_apb_regs.way_off_seen$_DFF_P_/SI` at 307.3 ps against 320 ps at SS in runs 20 and 21 (324.6 ps before it; run 19: 316.9 ps after it). The new flop joined scan chain 11 151.7 um from its predecessor (eco/way_disable.tcl joins a chain that is shortest at that point, not the nearest), and the ECO's repair does not see the routed wire. A shorter scan hookup would need the ECO to run again.
- In runs 20 and 21, release 1.2's route step ended with 12 markers of its own check in three places (end-of-line and spacing on M2 and M4, on `clknet_2_0_0_u_pipe.g_park\[5\].entry_clk`, `net10378` and `net8568`; run 19: 16 in four places), where the router reported none after its last round, and sign-off's routing check counts 0 rule violations and its drc check passes. As for release 1.1's five, which one is right was not settled (runs/20-fixed-environment.rst).
- Release 1.2's patched copy passes signoff's design, bench, coverage and mutant checks with its twelve runs (99.385% of lines, 99.074% of branches, mutants 27 of 30 and 20 of 20) and `make eco-bench` (38 of 39 runs, `way_off_reset_order` the listed miss), in run 18. Its bench check reads a hit latency of 6 cycles, because `hits` left the twelve runs and `replay` measures the hits held behind a replay.
- In the four lock-order runs, `apb_pslverr` was 0 at every timing tried, on both RTLs, because the `pclk` copy of `LOCKED` always lagged there. The checks of a refused write in those runs have therefore not run; `way_off_refused` and `reset_core` cover refusal while `LOCKED` reads 1.
- Margins are small. Hold at FF is +3.3 ps after the ECO stage's 25 threshold swaps in run 14, +2.5 ps after its 27 swaps in run 17's rebuild (release 1.1 of that run: +2.8 ps), +1.8 ps after 24 swaps in run 19 and +2.3 ps after 23 swaps in runs 20 and 21 (release 1.2 of those runs: +1.5 ps, on a scan path into a new flop), and a top's flat timing may read it some picoseconds worse. Core-domain skew is 76.4 ps at SS in run 14, 77.0 ps in run 17 and 76.8 ps in runs 20 and 21, against 80 ps. The tree builder leaves a spread of about 55 ps within gated and within ungated branches, which nine changes to the branch balance and the builder's settings did not narrow (runs/10-closure.rst, section Clock tree), and `bist_mismatch[11]` sits 120 um from the nearest ungated tree net, in the south-east corner.
- The macro hookup misses its 20 ps lead by up to 42 ps (`u_tag3` 22.3 ps after its drivers), because no tree net of the wanted arrival lies within 100 um of some macros.
- The global-route setting that keeps M2 and M3 spare halved the detailed route (1:29 against 3:15 hours) on this one route, and cost setup at global route (+4.6 ps against +11.5 ps), which the ECO stage made up with 14 SLVT swaps.
- The tree stage's move of a trunk flop to a nearby leaf net found no leaf net near enough in time on run 14's placement, so the four trunk flops were given buffers and that branch has not run.
- The ECO stage with new cells (`make patch`) is no longer needed for clocks and was not run on run 14's layout. Its last run, on run 12's layout, did not converge in its final round (runs/13-patch-route.rst), and the global router's incremental mode drops the wires of every net on a resized cell.
- The line-buffer and way-mux units sit by their macros and spines, and the bundle of about 200 um along the mid channel is the L2 request and credit wires between the east ports and the tags and pipe in the west (runs/09-outline.rst, section Data flow). The largest group of wires, data macro outputs to the way muxes (26% of wire length), is set by the macro rows and is left open.
- The activity view reads 0.045 toggles per flop per cycle on clk over the virus run's measured phase, so the virus workload is mild on flops, and its power by group (93.4 mW) leaves out 4.61 mW that sign-off's power table gives the macro instances as switching power on their pins, which sign-off's 98.1 mW includes. Sign-off's power covers only the virus run's measured phase (from `virus_start_ns` to `virus_end_ns`).
- DRC ran on 134 of the die's 667 windows, the ones that sign-off draws, and the macros are black boxes with only their LEF pins.
- Release 1.1's route reroutes held nets besides the 223 changed ones (80 in run 16, 85 in run 17), and release 1.2's 129 besides its 302 (runs 20 and 21), so the rule that only changed nets are routed again is not met; the leaf clock nets that take the new flops are routed whole, where the plan keeps their old wires and adds a branch (W4). The 13 new `pclk` flops all joined the one `pclk` chain (87 to 100 flops); the core chains stay within one flop of each other.
- In run 17, release 1.1's route step ended with 5 markers of its own check (`drt::check_drc` around the rerouted nets) in one place on M2: a corner spacing between two rerouted nets and four end-of-line and spacing markers of one new net, `eco_net_89`. The router reported none after rounds 3 and 4, and sign-off's routing check counts 0 rule violations and its drc check passes; which one is right was not settled (runs/17-from-empty.rst, section Release 1.1's ECO).
- The detailed route was not run twice on one database in two checkouts, so whether it repeats outside one checkout at its pinned thread count is not known (section Repeatability).
- In release 1.1, a core reset asserted within about 20 ns of the release of `presetn` alone counts as a reset of both domains and turns every way on (Interface chapter, section Resets). The bench run `way_off_reset_order` fails on it and is listed in the patched bench's tb/pending.
- With way 2 off, the patched bench's virus run prints 0.147 accesses per cycle against 0.955 with every way on. The virus's working set is the whole cache, four lines in every set, so three ways cannot hold it: its log (run 15) counts 10,080 refills in 20,480 accesses, against none with every way on. The figure is information only and has no limit.
- signoff/pending lists no item of release 1.0.
- Every Murphi counterexample is a directed bench case of its own (`+test=m1` to `m3`, `p1` to `p5`), as are an invalidate that arrives in the cycle in which another completes (`+test=invalidate_overlap`) and a fill write whose slot, chosen a cycle ahead, goes to a replay or a late page number (`+test=fill_slot`). M1 to M3 fail with the L2 model's rule switched off, and each of the other seven fails on a hand-edited copy of the RTL (Verification chapter, section Directed cases). P1, P3 to P5 and fill_slot count their situation with a probe that only `tb/run.sh` binds into the RTL, so they cannot run on sign-off's netlists. p2 fails when the whole store-buffer reservation is removed but passes when any one of its terms is left out. `+test=p2_terms` leaves no entry of slack and fails on a copy without the entries in use, without the store in S2, without the window's stores (as a whole and entry by entry) and with the request of the next cycle left out. Two terms are still shown by no sequence: the assumed request of the current cycle, whose copy loses no store and fails only on the probe's count, and the reissued store, which the run never parks. invalidate_overlap still reaches its situation exactly as often as its bound (2). `sh tb/run.sh` passes all 26 runs in 34.8 s at a load average of about 13.
- The pipeline model follows the RTL's registered ready, drain choice and fill choice. It now takes the parked accesses and the free store-buffer entries at the start of the cycle, as the RTL does, and passed in 260 of the 300 s allowed, but one of four runs on a loaded machine reached the limit (Protocol models chapter, section Results). At its cut size the store-buffer overflow assertion cannot fail, so that rule rests on the bench case p2 (Protocol models chapter).
- Three mutants in the 'all' draw survive sign-off's mutant check, which runs the first twelve bench runs with sign-off's own macro models (Verification chapter, section Mutants). A BIST comparator stuck at 'no mismatch' changes nothing while every macro works. `+test=bist_fault` plants a stuck cell in each of the bench's own macro models in turn and fails on that mutant, but it cannot run on sign-off's models, which take no fault. The Registers section of the Interface chapter now states what the RTL does with INJECT: it inverts the check of every BIST read of its macro (FAIL collects the comparison XORed with INJECT). An inverted clock at one set's replacement-state clock gate loads the same value half a cycle early, and every read in that cycle takes the bypass, so no sequence changes the victim. Store-buffer entry 3 left out of the drain choice changes only the drain timing, which the interface leaves free. `+test=victim` checks every written-back victim against the pseudo-LRU of the Microarchitecture chapter.
- The reference model starts the predictor cleared after every core reset, and `+test=predictor_reset` checks the sweep's clear of the predictor.

## Documents

The specification is in doc/ (reStructuredText): architecture, interface, microarchitecture, verification, protocol models, design review and integration notes.
