include = "signoff/rbp.limits.toml"
design = "designs/rbp.json"

[files]
synth = "build/synth/rbp/synth.v"
odb = "build/pd/rbp/6_final.odb"
gds = "build/pd/rbp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbp.shift.sdc"]

# hardened partitions
[[macro]]
name = "rqs"
lef = "build/pd/views/rqs.lef"
gds = "build/pd/rqs/6_final.gds"
lib = { slow = "build/pd/views/rqs_ss.lib", typical = "build/pd/views/rqs_tt.lib", fast = "build/pd/views/rqs_ff.lib" }

[[macro]]
name = "xta"
lef = "build/pd/views/xta.lef"
gds = "build/pd/xta/6_final.gds"
lib = { slow = "build/pd/views/xta_ss.lib", typical = "build/pd/views/xta_tt.lib", fast = "build/pd/views/xta_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives each reset as a plain input of its own domain"

# core state into the top's ring registers
[[crossing]]
scheme = "synchroniser"
from = ["engine_up$*", "u_inv_gather.gathering*"]
reason = "engine up and the slots being gathered are single levels, each through its own two-flop synchronizer into ring_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains 10 and 11 stitched after placement; the RTL ties them off"
