include = ["signoff/l1d.limits.toml", "signoff/l1d.bumps.toml"]
design = "design.json"

[files]
synth = "build/l1d/1_synth.v"
odb = "build/l1d/7_final.odb"
gds = "build/l1d/7_final.gds"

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

[power]
mode = "func"
workload = "test=virus"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted at placement; the RTL top only carries the scan ports"
