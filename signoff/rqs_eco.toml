# Global invalidate revision of the slice, with the base revision's limits
include = "signoff/rqs.limits.toml"
design = "designs/rqs_eco.json"

[files]
synth = "build/eco/synth/rqs/synth.v"
odb = "build/eco/pd/rqs/6_final.odb"
gds = "build/eco/pd/rqs/6_final.gds"

# The ECO round works on the frozen slice's final database. Every cell of it
# stays where it was, macros included, and the round places its new cells in
# free rows. A cell that the round has to move or remove is listed under
# except with the new flops.
[frozen]
start = "build/pd/rqs/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_slots.g_slot*.global_q*", "global_enable*",
  "_49966_", "_50053_", "_50140_", "_50227_", "_50314_", "_50401_", "_50488_", "_50575_",
  "place4347", "place4348", "place4349", "place4350", "place4351", "place4352", "place4353"]
reason = "the eight slot Global flops join their slot's existing clock leaf and the enable flop joins the SLICE_CTRL leaf, so each is a new sink on an unchanged tree; the patch removes the eight consume match drivers (each match net is driven again through the Global owner term) and seven placement buffers that it sweeps as left without loads (names of the pass 7 base)"

# ECO size, against the frozen slice's 7,338 flops
[[goal]]
figure = "eco_instances_changed"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_registers_added"
value = "registers - 7338"
max = 9

[[mode]]
name = "func"
sdc = ["constraints/rqs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqs.shift.sdc"]

# Port budgets, derived in constraints/partition_budget.tcl. Every output drives the top's
# wire up to its first repeater, 48 fF, the spine_load of that file.
[[timing.port]]
name = ["rr_*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 2.88]
output_ns = [0.0, 2.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.88]
output_ns = [0.0, 2.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# fill_ pins: the slot registers load straight from them, so the top
# delivers them early from spine flops beside the slice
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.23]
output_ns = [0.0, 0.23]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 48

[[macro]]
name = "fakeram_256x128"

# memories of XTA, simulated where the slice is tested in the top's bench
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.ring_idle$*"]
reason = "the ring side's request level enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.core_ack$*", "u_regs.u_ring_node.core_active$*", "u_regs.u_ring_node.core_armed$*"]
reason = "the core side's ack, busy and armed levels enter ring_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.word*"]
reason = "header and data words are held in the ring buffer while the request is up, and the core side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.core_rdata*", "u_regs.u_ring_node.core_error$*"]
reason = "read data and error are held from the core's response until the ring side has seen the synchronized ack"

# Synthesis splits a copy of the read pointer out of the ring buffer as the
# address register of its read port, and that copy has no name of its own.
# The ECO round keeps the frozen database's name (_70900_), while the
# revision's own synthesis calls it _70426_.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.read_pointer$*", "_70900_"]
reason = "the read pointer selects the held header and data words and moves only on a pop, which waits for the synchronized ack, so it is steady while the core side acts on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = [
  "cons_rsp_data[84]", "cons_rsp_data[85]", "cons_rsp_data[96]", "cons_rsp_data[97]",
  "cons_rsp_data[98]", "cons_rsp_data[99]", "cons_rsp_data[100]", "cons_rsp_data[101]",
  "cons_rsp_data[102]", "cons_rsp_data[103]", "cons_rsp_data[104]", "cons_rsp_data[105]",
  "cons_rsp_data[106]", "cons_rsp_data[107]", "cons_rsp_data[108]", "cons_rsp_data[109]",
  "cons_rsp_data[110]", "cons_rsp_data[111]", "cons_rsp_data[112]", "cons_rsp_data[113]",
  "cons_rsp_data[114]", "cons_rsp_data[115]", "cons_rsp_data[116]", "cons_rsp_data[117]",
  "cons_rsp_data[118]", "cons_rsp_data[119]", "cons_rsp_data[120]", "cons_rsp_data[121]",
  "cons_rsp_data[122]", "cons_rsp_data[123]", "cons_rsp_data[124]", "cons_rsp_data[125]",
  "cons_rsp_data[126]", "cons_rsp_data[127]"]
reason = "reserved record bits [127:96] are zero, and the record's queue ID is {lq, 2'b00}, so its two low bits are zero"

[[allow]]
what = "constant_output"
names = ["cons_rsp_data[91]"]
reason = "the engine's queue ID has 7 bits at Q = 32, so the top bit of the record's 8-bit queue ID field is zero"

[[allow]]
what = "unread_input"
names = [
  "fill_index[6]", "fill_index[7]", "fill_index[8]", "fill_index[9]", "fill_index[10]",
  "fill_index[11]", "fill_index[12]", "fill_index[13]", "fill_index[14]", "fill_index[15]"]
reason = "an entry is placed by the low DIDX_WIDTH + 1 bits of its index (bank, row and lap bit), and the full index travels in the entry's buffer ID"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice's resets arrive synchronized from the top, so it has no reset synchronizer for scan_mode to bypass, and the pin serves the shift mode's case analysis"
