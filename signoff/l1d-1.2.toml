include = ["signoff/l1d.limits.toml", "signoff/l1d.bumps.toml"]
name = "l1d-1.2"
# the patched copy of the RTL and bench, from eco/way_disable.patch and
# eco/lock_order.patch (make eco-src)
design = "build/l1d-1.2/design.json"

[files]
synth = "build/l1d-1.2/1_synth.v"
odb = "$eco_odb"
gds = "build/l1d-1.2/7_final.gds"

[vars]
eco_odb = "build/l1d-1.2/7_final.odb"

# Release 1.2 is a functional ECO on release 1.0's routed database: no cell
# of it moves, pins and outline stay, and the clock tree keeps its cells and
# places. The new flops are sinks that the tree did not have.
[frozen]
start = "build/l1d/6_2_eco.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_apb_regs.way_off_pending*", "u_apb_regs.u_way_off_request_sync*", "u_apb_regs.u_apb_reset_released_sync*", "u_apb_regs.apb_reset_released*", "u_apb_regs.u_way_off_read_sync*", "u_apb_regs.way_off_seen*", "u_apb_regs.way_off_staged*", "u_apb_regs.run_check*", "clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk"]
reason = "the way-disable and lock-order registers are new flops, hung on existing leaf nets of clk and pclk. The patch stage's skew step moves every leaf buffer of the fill-line clocks (clkbuf_leaf_*_u_line_buffers.g_fill*.fill_clk) to its SLVT twin in place, in every build, and no other tree cell"

# scan ports in functional mode: the specification budgets them only in shift,
# so they are held to the load-store unit's budget on the core clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# the kit's macro Liberty without its power tables, so that each macro counts
# exactly the power that the limits state (make macro-libs)
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/l1d/lib/fakeram7_256x256_without_power.lib", typical = "build/l1d/lib/fakeram7_256x256_without_power.lib", fast = "build/l1d/lib/fakeram7_256x256_without_power.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/l1d/lib/fakeram7_256x32_without_power.lib", typical = "build/l1d/lib/fakeram7_256x32_without_power.lib", fast = "build/l1d/lib/fakeram7_256x32_without_power.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock-domain crossings between clk and pclk, and the two reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_locked_q", "u_apb_regs.result_ready", "u_apb_regs.run_request"]
reason = "BIST handshake and lock status, each a single level through a two-flop l1d_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["rst_sync_n", "u_core_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["preset_sync_n", "u_apb_reset_sync.stage1"]
reason = "APB reset, asserted asynchronously and released through u_apb_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.result_done", "u_apb_regs.result_fail"]
to = ["u_apb_regs.status_done", "u_apb_regs.status_fail"]
reason = "BIST result, written before result_ready rises and held until the next start; pclk loads it only while run_request and the synchronized result_ready (u_result_sync) are high"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_way_off_request_sync.d", "preset_sync_n", "u_apb_regs.u_way_off_read_sync.d"]
reason = "way-disable write pulse, one pclk cycle long, APB reset level and the mask in force read back, each a single bit through a two-flop l1d_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.way_off_pending"]
to = ["u_apb_regs.way_off_staged"]
reason = "written way mask, loaded by clk only in the first cycle of the synchronized write pulse (u_way_off_request_sync), which follows the write by two or three clk cycles; the next write is two pclk cycles later at the earliest"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.run_inject"]
to = ["bist_inject"]
reason = "fault-inject mask, written with the request and held until the next start; clk loads it only in the first cycle of the synchronized run_request (u_request_sync)"

# power over the virus run's measured phase, without reset, warm-up and drain
[power]
mode = "func"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement; the RTL top only carries the scan ports"

# bits that the register and message formats fix (Newhaven-L1D, Interface,
# sections Registers and Request message)
[[allow]]
what = "constant_output"
names = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[15]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that are 0 in ID (0x4C31_4430) and hold no field of CTRL or STATUS, so every read returns 0 there"

[[allow]]
what = "constant_output"
names = ["l2_req_payload[37]", "l2_req_payload[38]", "l2_req_payload[39]"]
reason = "request message bits [39:37] are reserved and sent as 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits outside the fields of CTRL (START [0], INJECT [27:16]) and WAY_OFF ([3:0]), the only writable registers"
