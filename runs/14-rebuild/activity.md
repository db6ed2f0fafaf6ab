# l1d activity of the power virus

These figures are estimates. The macro power is the stated power of the specification (8.0 mW per fakeram7_256x256, 1.5 mW per fakeram7_256x32 when enabled every cycle), because the macros have no characterized power, and their timing comes from the kit's typical-only model. Toggle rates are from a zero-delay RTL simulation, so glitches are not counted.

## Window

| figure | value | source |
|---|---|---|
| measured phase | 11133.3 to 34965.4 ns | FIGURE virus_start_ns, virus_end_ns of +test=virus |
| traced window | 23832.1 ns, 21451 cycles at 1.111 ns | SAIF duration less the start |
| clk cycles in the window | 21452 | SAIF, clk |
| pclk cycles in the window | 2384 | SAIF, pclk |
| first to last accepted access | 21451 cycles, 23832.1 ns | FIGURE cycles |
| accesses per cycle | 0.955 | FIGURE accesses_per_cycle |
| power window | from virus_start_ns to virus_end_ns of test=virus | [power] of the sign-off configuration |

## Toggle rates by clock domain

A rate is the mean number of output transitions of a flop per cycle of its own clock.

| clock | flops | matched to RTL | toggles per flop per cycle |
|---|---|---|---|
| clk | 11359 | 11325 | 0.0448 |
| pclk | 89 | 89 | 0.0000 |

## Toggle rates by unit

A flop counts under the unit whose instance name begins its name. Flops that synthesis named after a net of the top module count under l1d (top).

| unit | flops matched | toggles per flop per cycle |
|---|---|---|
| l1d (top) | 1175 | 0.2463 |
| u_apb_regs | 87 | 0.0000 |
| u_apb_reset_sync | 1 | 0.0004 |
| u_bist | 5 | 0.0000 |
| u_color_pred | 1536 | 0.0000 |
| u_core_reset_sync | 1 | 0.0000 |
| u_l2_link | 242 | 0.0033 |
| u_line_buffers | 1795 | 0.0022 |
| u_load_align | 70 | 0.6545 |
| u_pipe | 1809 | 0.0845 |
| u_store_buffer | 2669 | 0.0029 |
| u_tag_match | 2022 | 0.0027 |
| u_way_mux_h0 | 1 | 0.4953 |
| u_way_mux_h1 | 1 | 0.4975 |

| clock gates on | gates | mean share of cycles enabled | largest | never enabled |
|---|---|---|---|---|
| clk | 567 | 0.0229 | 0.4997 | 108 |

| macro | model | ce_in per cycle | we_in per cycle | stated power mW |
|---|---|---|---|---|
| u_data_w0_h0.u_macro | fakeram7_256x256 | 0.5221 | 0.0336 | 8.0 |
| u_data_w0_h1.u_macro | fakeram7_256x256 | 0.5221 | 0.0335 | 8.0 |
| u_data_w1_h0.u_macro | fakeram7_256x256 | 0.5234 | 0.0349 | 8.0 |
| u_data_w1_h1.u_macro | fakeram7_256x256 | 0.5208 | 0.0323 | 8.0 |
| u_data_w2_h0.u_macro | fakeram7_256x256 | 0.5212 | 0.0327 | 8.0 |
| u_data_w2_h1.u_macro | fakeram7_256x256 | 0.5230 | 0.0344 | 8.0 |
| u_data_w3_h0.u_macro | fakeram7_256x256 | 0.5231 | 0.0346 | 8.0 |
| u_data_w3_h1.u_macro | fakeram7_256x256 | 0.5209 | 0.0324 | 8.0 |
| u_tag0.u_macro | fakeram7_256x32 | 0.9770 | 0.0075 | 1.5 |
| u_tag1.u_macro | fakeram7_256x32 | 0.9770 | 0.0075 | 1.5 |
| u_tag2.u_macro | fakeram7_256x32 | 0.9770 | 0.0075 | 1.5 |
| u_tag3.u_macro | fakeram7_256x32 | 0.9769 | 0.0074 | 1.5 |

## Power by group

Standard-cell power is the sum of sign-off's power/instances.tsv (columns instance and total_w), grouped by the kind of each instance in the final database. Clock gates count with the clock tree. Each macro counts its stated power, whatever its enable rate above.

| group | instances | mW |
|---|---|---|
| clock tree | 5230 | 7.657 |
| flops | 11448 | 6.038 |
| other logic | 964432 | 9.751 |
| macros (stated) | 12 | 70.000 |
| total | 981122 | 93.447 |

The power table's own rows for the macros sum to 4.613 mW and are not counted above. 916076 rows of the table (0.000 mW) name no instance of the list and count as other logic.
