# Global invalidate revision of XTA. The ECO leaves XTA as it is, so the
# revision signs off the frozen netlist and layout again, with the revision's
# RTL copy and its slices in the top's testbench. The layout is the frozen one
# itself, so there is no [frozen] table to compare it with.
include = "signoff/xta.limits.toml"
design = "designs/xta_eco.json"

[files]
synth = "build/synth/xta/synth.v"
odb = "build/pd/xta/6_final.odb"
gds = "build/pd/xta/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xta.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xta.shift.sdc"]

# Port budgets, derived in constraints/partition_budget.tcl. The host outputs drive the
# engine's port right above them, 7 fF (host_load), and every other output the top's wire
# up to its first repeater, 48 fF (spine_load).
[[timing.port]]
name = ["dr_*", "tr_*", "inv_req_*", "inv_cpl_*"]
load_ff = 7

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

[[timing.port]]
name = ["dr_*", "tr_*", "inv_req_*", "inv_cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7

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
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# slice banks, simulated where XTA is tested in the top's bench
[[macro]]
name = "fakeram_256x128"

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
# address register of its read port, and that copy has no name of its own
# (_92862_). The name can change when the RTL or the synthesis script does.
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.read_pointer$*", "_92862_"]
reason = "the read pointer selects the held header and data words and moves only on a pop, which waits for the synchronized ack, so it is steady while the core side captures the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = [
  "dr_req_data[0]", "dr_req_data[1]", "dr_req_data[2]", "dr_req_data[3]", "dr_req_data[4]",
  "dr_req_data[85]", "dr_req_data[86]", "dr_req_data[87]", "dr_req_data[88]", "dr_req_data[89]",
  "dr_req_data[90]", "dr_req_data[91]", "dr_req_data[92]", "dr_req_data[93]", "dr_req_data[94]",
  "dr_req_data[95]", "tr_req_data[7]", "tr_req_data[37]", "tr_req_data[38]", "tr_req_data[39]",
  "tr_req_data[76]", "tr_req_data[77]", "tr_req_data[78]", "tr_req_data[79]", "tr_req_data[80]",
  "tr_req_data[81]", "tr_req_data[82]", "tr_req_data[83]", "tr_req_data[84]", "tr_req_data[85]",
  "tr_req_data[86]", "tr_req_data[87]", "tr_req_data[88]", "tr_req_data[89]", "tr_req_data[90]",
  "tr_req_data[91]", "tr_req_data[92]", "tr_req_data[93]", "tr_req_data[94]", "tr_req_data[95]",
  "tr_req_data[96]", "tr_req_data[97]", "tr_req_data[98]", "tr_req_data[99]", "tr_req_data[100]",
  "tr_req_data[101]", "tr_req_data[102]", "tr_req_data[103]", "tr_req_data[104]",
  "tr_req_data[105]", "tr_req_data[106]", "tr_req_data[107]", "tr_req_data[108]",
  "tr_req_data[109]", "tr_req_data[110]", "tr_req_data[111]", "tr_req_data[112]",
  "tr_req_data[113]", "tr_req_data[114]", "tr_req_data[115]", "tr_req_data[116]",
  "tr_req_data[117]", "tr_req_data[118]", "tr_req_data[119]", "tr_req_data[120]",
  "tr_req_data[121]", "tr_req_data[122]", "tr_req_data[123]", "tr_req_data[124]",
  "tr_req_data[125]", "tr_req_data[126]", "tr_req_data[127]",
  "inv_cpl_data[35]", "inv_cpl_data[36]", "inv_cpl_data[37]",
  "inv_cpl_data[38]", "inv_cpl_data[39]", "inv_cpl_data[40]", "inv_cpl_data[41]",
  "inv_cpl_data[42]", "inv_cpl_data[43]", "inv_cpl_data[44]", "inv_cpl_data[45]",
  "inv_cpl_data[46]", "inv_cpl_data[47]", "inv_cpl_data[48]", "inv_cpl_data[49]",
  "inv_cpl_data[50]", "inv_cpl_data[51]", "inv_cpl_data[52]", "inv_cpl_data[53]",
  "inv_cpl_data[54]", "inv_cpl_data[55]", "inv_cpl_data[56]", "inv_cpl_data[57]",
  "inv_cpl_data[58]", "inv_cpl_data[59]", "inv_cpl_data[60]", "inv_cpl_data[61]",
  "inv_cpl_data[62]", "inv_cpl_data[63]"]
reason = "reserved bits of the host requests and completions are zero, and dr_req_data[4:0] is zero because each descriptor read is one aligned 32-byte beat"

[[allow]]
what = "constant_output"
names = ["inv_cpl_data[32]", "inv_cpl_data[33]", "inv_cpl_data[34]"]
reason = "the completion count field of inv_cpl_data is always 1"

[[allow]]
what = "constant_output"
names = [
  "fill_l0_data[122]", "fill_l0_data[123]", "fill_l0_data[124]", "fill_l0_data[125]",
  "fill_l0_data[126]", "fill_l0_data[127]", "fill_l1_data[122]", "fill_l1_data[123]",
  "fill_l1_data[124]", "fill_l1_data[125]", "fill_l1_data[126]", "fill_l1_data[127]"]
reason = "the reserved entry flags [127:122] are zero on both lanes"

[[allow]]
what = "constant_output"
names = ["tr_req_data[15]"]
reason = "the engine's queue ID has 7 bits at Q = 32, so the top bit of the request's 8-bit queue ID field is zero"

[[allow]]
what = "unread_input"
names = [
  "inv_req_data[5]", "inv_req_data[6]", "inv_req_data[7]", "inv_req_data[31]", "inv_req_data[32]",
  "inv_req_data[33]", "inv_req_data[34]", "inv_req_data[35]", "inv_req_data[36]", "inv_req_data[37]",
  "inv_req_data[38]", "inv_req_data[39]", "inv_req_data[40]", "inv_req_data[41]", "inv_req_data[42]",
  "inv_req_data[43]", "inv_req_data[44]", "inv_req_data[45]", "inv_req_data[46]", "inv_req_data[47]",
  "inv_req_data[48]", "inv_req_data[49]", "inv_req_data[50]", "inv_req_data[51]", "inv_req_data[52]",
  "inv_req_data[53]", "inv_req_data[54]", "inv_req_data[55]", "inv_req_data[56]", "inv_req_data[57]",
  "inv_req_data[58]", "inv_req_data[59]", "inv_req_data[60]", "inv_req_data[61]", "inv_req_data[62]",
  "inv_req_data[63]", "inv_req_data[100]", "inv_req_data[101]", "inv_req_data[102]", "inv_req_data[103]",
  "inv_req_data[104]", "inv_req_data[105]", "inv_req_data[106]", "inv_req_data[107]", "inv_req_data[108]",
  "inv_req_data[109]", "inv_req_data[110]", "inv_req_data[111]", "inv_req_data[112]", "inv_req_data[113]",
  "inv_req_data[114]", "inv_req_data[115]", "inv_req_data[116]", "inv_req_data[117]", "inv_req_data[118]",
  "inv_req_data[119]", "inv_req_data[120]", "inv_req_data[121]", "inv_req_data[122]", "inv_req_data[123]",
  "inv_req_data[124]", "inv_req_data[125]", "inv_req_data[126]", "inv_req_data[127]", "tr_cpl_data[7]",
  "tr_cpl_data[13]", "tr_cpl_data[14]", "tr_cpl_data[15]", "tr_cpl_data[16]", "tr_cpl_data[17]",
  "tr_cpl_data[18]", "tr_cpl_data[19]", "tr_cpl_data[20]", "tr_cpl_data[21]", "tr_cpl_data[22]",
  "tr_cpl_data[23]", "tr_cpl_data[64]", "tr_cpl_data[65]", "tr_cpl_data[66]", "tr_cpl_data[67]",
  "tr_cpl_data[68]", "tr_cpl_data[69]", "tr_cpl_data[70]", "tr_cpl_data[71]", "tr_cpl_data[72]",
  "tr_cpl_data[73]", "tr_cpl_data[74]", "tr_cpl_data[75]", "tr_cpl_data[76]", "tr_cpl_data[77]",
  "tr_cpl_data[78]", "tr_cpl_data[79]", "tr_cpl_data[80]", "tr_cpl_data[81]", "tr_cpl_data[82]",
  "tr_cpl_data[83]", "tr_cpl_data[84]", "tr_cpl_data[85]", "tr_cpl_data[86]", "tr_cpl_data[87]",
  "tr_cpl_data[88]", "tr_cpl_data[89]", "tr_cpl_data[90]", "tr_cpl_data[91]", "tr_cpl_data[92]",
  "tr_cpl_data[93]", "tr_cpl_data[94]", "tr_cpl_data[95]", "tr_cpl_data[96]", "tr_cpl_data[97]",
  "tr_cpl_data[98]", "tr_cpl_data[99]", "tr_cpl_data[100]", "tr_cpl_data[101]", "tr_cpl_data[102]",
  "tr_cpl_data[103]", "tr_cpl_data[104]", "tr_cpl_data[105]", "tr_cpl_data[106]", "tr_cpl_data[107]",
  "tr_cpl_data[108]", "tr_cpl_data[109]", "tr_cpl_data[110]", "tr_cpl_data[111]", "tr_cpl_data[112]",
  "tr_cpl_data[113]", "tr_cpl_data[114]", "tr_cpl_data[115]", "tr_cpl_data[116]", "tr_cpl_data[117]",
  "tr_cpl_data[118]", "tr_cpl_data[119]", "tr_cpl_data[120]", "tr_cpl_data[121]", "tr_cpl_data[122]",
  "tr_cpl_data[123]", "tr_cpl_data[124]", "tr_cpl_data[125]", "tr_cpl_data[126]", "tr_cpl_data[127]"]
reason = "reserved bits of the host's invalidation requests and translation completions are ignored"

[[allow]]
what = "unread_input"
names = ["tr_cpl_data[10]"]
reason = "receive DMA only writes the buffers, so a completion is judged by its write permission and the read permission bit is unread"

[[allow]]
what = "unread_input"
names = ["refill_count[2]"]
reason = "a refill count is 1 to 4 and XTA keeps count - 1 in two bits, which follow from the count's low two bits alone"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "XTA's resets arrive synchronized from the top, so it has no reset synchronizer for scan_mode to bypass, and the pin serves the shift mode's case analysis"
