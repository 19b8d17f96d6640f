# Global invalidate revision of the top, with the ECO slices and the frozen XTA
include = "signoff/rbp.limits.toml"
design = "designs/rbp_eco.json"

# XTA's views are the frozen ones, and the slices' come from the ECO round.
[vars]
views = "build/pd/views"
eco_views = "build/eco/pd/views"

# The slices are hardened blocks at the top, so its netlist is the frozen one.
[files]
synth = "build/synth/rbp/synth.v"
odb = "build/eco/pd/rbp/6_final.odb"
gds = "build/eco/pd/rbp/6_final.gds"

# The slice's pins and outline are frozen, so the top's own cells, wires and
# tree stay as they are and only the slice views change under them.
[frozen]
start = "build/pd/rbp/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rbp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbp.shift.sdc"]

# hardened partitions
[[macro]]
name = "rqs"
lef = "$eco_views/rqs.lef"
gds = "build/eco/pd/rqs/6_final.gds"
lib = { slow = "$eco_views/rqs_ss.lib", typical = "$eco_views/rqs_tt.lib", fast = "$eco_views/rqs_ff.lib" }

[[macro]]
name = "xta"
lef = "$views/xta.lef"
gds = "build/pd/xta/6_final.gds"
lib = { slow = "$views/xta_ss.lib", typical = "$views/xta_tt.lib", fast = "$views/xta_ff.lib" }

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
from = ["engine_up$*", "gathering"]
reason = "engine up and the slots being gathered are single levels, each through its own two-flop synchronizer into ring_clk"

# Partition outputs tied inside the partition have no arc in its timing model, so
# they are seen as asynchronous. The top fills in the slice number over the record's
# queue ID bits [85:84], which leaves only the slices' zero bits among them.
[[crossing]]
scheme = "static"
from = [
  "u_rqs0.cons_rsp_data[84]", "u_rqs0.cons_rsp_data[85]", "u_rqs0.cons_rsp_data[91]", "u_rqs0.cons_rsp_data[96]",
  "u_rqs0.cons_rsp_data[97]", "u_rqs0.cons_rsp_data[98]", "u_rqs0.cons_rsp_data[99]", "u_rqs0.cons_rsp_data[100]",
  "u_rqs0.cons_rsp_data[101]", "u_rqs0.cons_rsp_data[102]", "u_rqs0.cons_rsp_data[103]", "u_rqs0.cons_rsp_data[104]",
  "u_rqs0.cons_rsp_data[105]", "u_rqs0.cons_rsp_data[106]", "u_rqs0.cons_rsp_data[107]", "u_rqs0.cons_rsp_data[108]",
  "u_rqs0.cons_rsp_data[109]", "u_rqs0.cons_rsp_data[110]", "u_rqs0.cons_rsp_data[111]", "u_rqs0.cons_rsp_data[112]",
  "u_rqs0.cons_rsp_data[113]", "u_rqs0.cons_rsp_data[114]", "u_rqs0.cons_rsp_data[115]", "u_rqs0.cons_rsp_data[116]",
  "u_rqs0.cons_rsp_data[117]", "u_rqs0.cons_rsp_data[118]", "u_rqs0.cons_rsp_data[119]", "u_rqs0.cons_rsp_data[120]",
  "u_rqs0.cons_rsp_data[121]", "u_rqs0.cons_rsp_data[122]", "u_rqs0.cons_rsp_data[123]", "u_rqs0.cons_rsp_data[124]",
  "u_rqs0.cons_rsp_data[125]", "u_rqs0.cons_rsp_data[126]", "u_rqs0.cons_rsp_data[127]", "u_rqs1.cons_rsp_data[85]",
  "u_rqs1.cons_rsp_data[91]", "u_rqs1.cons_rsp_data[96]", "u_rqs1.cons_rsp_data[97]", "u_rqs1.cons_rsp_data[98]",
  "u_rqs1.cons_rsp_data[99]", "u_rqs1.cons_rsp_data[100]", "u_rqs1.cons_rsp_data[101]", "u_rqs1.cons_rsp_data[102]",
  "u_rqs1.cons_rsp_data[103]", "u_rqs1.cons_rsp_data[104]", "u_rqs1.cons_rsp_data[105]", "u_rqs1.cons_rsp_data[106]",
  "u_rqs1.cons_rsp_data[107]", "u_rqs1.cons_rsp_data[108]", "u_rqs1.cons_rsp_data[109]", "u_rqs1.cons_rsp_data[110]",
  "u_rqs1.cons_rsp_data[111]", "u_rqs1.cons_rsp_data[112]", "u_rqs1.cons_rsp_data[113]", "u_rqs1.cons_rsp_data[114]",
  "u_rqs1.cons_rsp_data[115]", "u_rqs1.cons_rsp_data[116]", "u_rqs1.cons_rsp_data[117]", "u_rqs1.cons_rsp_data[118]",
  "u_rqs1.cons_rsp_data[119]", "u_rqs1.cons_rsp_data[120]", "u_rqs1.cons_rsp_data[121]", "u_rqs1.cons_rsp_data[122]",
  "u_rqs1.cons_rsp_data[123]", "u_rqs1.cons_rsp_data[124]", "u_rqs1.cons_rsp_data[125]", "u_rqs1.cons_rsp_data[126]",
  "u_rqs1.cons_rsp_data[127]", "u_rqs2.cons_rsp_data[84]", "u_rqs2.cons_rsp_data[91]", "u_rqs2.cons_rsp_data[96]",
  "u_rqs2.cons_rsp_data[97]", "u_rqs2.cons_rsp_data[98]", "u_rqs2.cons_rsp_data[99]", "u_rqs2.cons_rsp_data[100]",
  "u_rqs2.cons_rsp_data[101]", "u_rqs2.cons_rsp_data[102]", "u_rqs2.cons_rsp_data[103]", "u_rqs2.cons_rsp_data[104]",
  "u_rqs2.cons_rsp_data[105]", "u_rqs2.cons_rsp_data[106]", "u_rqs2.cons_rsp_data[107]", "u_rqs2.cons_rsp_data[108]",
  "u_rqs2.cons_rsp_data[109]", "u_rqs2.cons_rsp_data[110]", "u_rqs2.cons_rsp_data[111]", "u_rqs2.cons_rsp_data[112]",
  "u_rqs2.cons_rsp_data[113]", "u_rqs2.cons_rsp_data[114]", "u_rqs2.cons_rsp_data[115]", "u_rqs2.cons_rsp_data[116]",
  "u_rqs2.cons_rsp_data[117]", "u_rqs2.cons_rsp_data[118]", "u_rqs2.cons_rsp_data[119]", "u_rqs2.cons_rsp_data[120]",
  "u_rqs2.cons_rsp_data[121]", "u_rqs2.cons_rsp_data[122]", "u_rqs2.cons_rsp_data[123]", "u_rqs2.cons_rsp_data[124]",
  "u_rqs2.cons_rsp_data[125]", "u_rqs2.cons_rsp_data[126]", "u_rqs2.cons_rsp_data[127]", "u_rqs3.cons_rsp_data[91]",
  "u_rqs3.cons_rsp_data[96]", "u_rqs3.cons_rsp_data[97]", "u_rqs3.cons_rsp_data[98]", "u_rqs3.cons_rsp_data[99]",
  "u_rqs3.cons_rsp_data[100]", "u_rqs3.cons_rsp_data[101]", "u_rqs3.cons_rsp_data[102]", "u_rqs3.cons_rsp_data[103]",
  "u_rqs3.cons_rsp_data[104]", "u_rqs3.cons_rsp_data[105]", "u_rqs3.cons_rsp_data[106]", "u_rqs3.cons_rsp_data[107]",
  "u_rqs3.cons_rsp_data[108]", "u_rqs3.cons_rsp_data[109]", "u_rqs3.cons_rsp_data[110]", "u_rqs3.cons_rsp_data[111]",
  "u_rqs3.cons_rsp_data[112]", "u_rqs3.cons_rsp_data[113]", "u_rqs3.cons_rsp_data[114]", "u_rqs3.cons_rsp_data[115]",
  "u_rqs3.cons_rsp_data[116]", "u_rqs3.cons_rsp_data[117]", "u_rqs3.cons_rsp_data[118]", "u_rqs3.cons_rsp_data[119]",
  "u_rqs3.cons_rsp_data[120]", "u_rqs3.cons_rsp_data[121]", "u_rqs3.cons_rsp_data[122]", "u_rqs3.cons_rsp_data[123]",
  "u_rqs3.cons_rsp_data[124]", "u_rqs3.cons_rsp_data[125]", "u_rqs3.cons_rsp_data[126]", "u_rqs3.cons_rsp_data[127]"]
reason = "reserved record bits [127:96] and the zero bits of the queue ID, which each slice ties and lists as constant outputs"

[[crossing]]
scheme = "static"
from = [
  "u_xta.dr_req_data[0]", "u_xta.dr_req_data[1]", "u_xta.dr_req_data[2]", "u_xta.dr_req_data[3]",
  "u_xta.dr_req_data[4]", "u_xta.dr_req_data[85]", "u_xta.dr_req_data[86]", "u_xta.dr_req_data[87]",
  "u_xta.dr_req_data[88]", "u_xta.dr_req_data[89]", "u_xta.dr_req_data[90]", "u_xta.dr_req_data[91]",
  "u_xta.dr_req_data[92]", "u_xta.dr_req_data[93]", "u_xta.dr_req_data[94]", "u_xta.dr_req_data[95]",
  "u_xta.tr_req_data[7]", "u_xta.tr_req_data[15]", "u_xta.tr_req_data[37]", "u_xta.tr_req_data[38]",
  "u_xta.tr_req_data[39]", "u_xta.tr_req_data[76]", "u_xta.tr_req_data[77]", "u_xta.tr_req_data[78]",
  "u_xta.tr_req_data[79]", "u_xta.tr_req_data[80]", "u_xta.tr_req_data[81]", "u_xta.tr_req_data[82]",
  "u_xta.tr_req_data[83]", "u_xta.tr_req_data[84]", "u_xta.tr_req_data[85]", "u_xta.tr_req_data[86]",
  "u_xta.tr_req_data[87]", "u_xta.tr_req_data[88]", "u_xta.tr_req_data[89]", "u_xta.tr_req_data[90]",
  "u_xta.tr_req_data[91]", "u_xta.tr_req_data[92]", "u_xta.tr_req_data[93]", "u_xta.tr_req_data[94]",
  "u_xta.tr_req_data[95]", "u_xta.tr_req_data[96]", "u_xta.tr_req_data[97]", "u_xta.tr_req_data[98]",
  "u_xta.tr_req_data[99]", "u_xta.tr_req_data[100]", "u_xta.tr_req_data[101]", "u_xta.tr_req_data[102]",
  "u_xta.tr_req_data[103]", "u_xta.tr_req_data[104]", "u_xta.tr_req_data[105]", "u_xta.tr_req_data[106]",
  "u_xta.tr_req_data[107]", "u_xta.tr_req_data[108]", "u_xta.tr_req_data[109]", "u_xta.tr_req_data[110]",
  "u_xta.tr_req_data[111]", "u_xta.tr_req_data[112]", "u_xta.tr_req_data[113]", "u_xta.tr_req_data[114]",
  "u_xta.tr_req_data[115]", "u_xta.tr_req_data[116]", "u_xta.tr_req_data[117]", "u_xta.tr_req_data[118]",
  "u_xta.tr_req_data[119]", "u_xta.tr_req_data[120]", "u_xta.tr_req_data[121]", "u_xta.tr_req_data[122]",
  "u_xta.tr_req_data[123]", "u_xta.tr_req_data[124]", "u_xta.tr_req_data[125]", "u_xta.tr_req_data[126]",
  "u_xta.tr_req_data[127]", "u_xta.inv_cpl_data[32]", "u_xta.inv_cpl_data[33]", "u_xta.inv_cpl_data[34]",
  "u_xta.inv_cpl_data[35]", "u_xta.inv_cpl_data[36]", "u_xta.inv_cpl_data[37]", "u_xta.inv_cpl_data[38]",
  "u_xta.inv_cpl_data[39]", "u_xta.inv_cpl_data[40]", "u_xta.inv_cpl_data[41]", "u_xta.inv_cpl_data[42]",
  "u_xta.inv_cpl_data[43]", "u_xta.inv_cpl_data[44]", "u_xta.inv_cpl_data[45]", "u_xta.inv_cpl_data[46]",
  "u_xta.inv_cpl_data[47]", "u_xta.inv_cpl_data[48]", "u_xta.inv_cpl_data[49]", "u_xta.inv_cpl_data[50]",
  "u_xta.inv_cpl_data[51]", "u_xta.inv_cpl_data[52]", "u_xta.inv_cpl_data[53]", "u_xta.inv_cpl_data[54]",
  "u_xta.inv_cpl_data[55]", "u_xta.inv_cpl_data[56]", "u_xta.inv_cpl_data[57]", "u_xta.inv_cpl_data[58]",
  "u_xta.inv_cpl_data[59]", "u_xta.inv_cpl_data[60]", "u_xta.inv_cpl_data[61]", "u_xta.inv_cpl_data[62]",
  "u_xta.inv_cpl_data[63]", "u_xta.fill_l0_data[122]", "u_xta.fill_l0_data[123]", "u_xta.fill_l0_data[124]",
  "u_xta.fill_l0_data[125]", "u_xta.fill_l0_data[126]", "u_xta.fill_l0_data[127]", "u_xta.fill_l1_data[122]",
  "u_xta.fill_l1_data[123]", "u_xta.fill_l1_data[124]", "u_xta.fill_l1_data[125]", "u_xta.fill_l1_data[126]",
  "u_xta.fill_l1_data[127]"]
reason = "reserved and fixed bits of the host requests, the invalidation completion and the fill lanes, which XTA ties and lists as constant outputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own chains 10 and 11 stitched after placement; the RTL ties them off"

[[allow]]
what = "unread_input"
names = [
  "db_data[7]", "db_data[24]", "db_data[25]", "db_data[26]", "db_data[27]", "db_data[28]",
  "db_data[29]", "db_data[30]", "db_data[31]"]
reason = "db_data[31:24] is reserved, and the engine's queue ID has 7 bits at Q = 32, so bit 7 of the doorbell's queue ID field is unread"

# IR drop is fed from assumed bump positions (specification, power grid).
[power]
# Generated by scripts/bump_sources.py: assumed bumps, one feed point each on M9
sources.VDD = [["M9", 7.2, 10.8], ["M9", 50.4, 10.8], ["M9", 93.6, 10.8], ["M9", 136.8, 10.8], ["M9", 180.0, 10.8], ["M9", 223.2, 10.8], ["M9", 266.4, 10.8], ["M9", 7.2, 54.0], ["M9", 50.4, 54.0], ["M9", 93.6, 54.0], ["M9", 136.8, 54.0], ["M9", 180.0, 54.0], ["M9", 223.2, 54.0], ["M9", 266.4, 54.0], ["M9", 7.2, 97.2], ["M9", 50.4, 97.2], ["M9", 93.6, 97.2], ["M9", 136.8, 97.2], ["M9", 180.0, 97.2], ["M9", 223.2, 97.2], ["M9", 266.4, 97.2], ["M9", 7.2, 140.4], ["M9", 50.4, 140.4], ["M9", 93.6, 140.4], ["M9", 136.8, 140.4], ["M9", 180.0, 140.4], ["M9", 223.2, 140.4], ["M9", 266.4, 140.4], ["M9", 7.2, 183.6], ["M9", 50.4, 183.6], ["M9", 93.6, 183.6], ["M9", 136.8, 183.6], ["M9", 180.0, 183.6], ["M9", 223.2, 183.6], ["M9", 266.4, 183.6], ["M9", 7.2, 226.8], ["M9", 50.4, 226.8], ["M9", 93.6, 226.8], ["M9", 136.8, 226.8], ["M9", 180.0, 226.8], ["M9", 223.2, 226.8], ["M9", 266.4, 226.8], ["M9", 7.2, 270.0], ["M9", 50.4, 270.0], ["M9", 93.6, 270.0], ["M9", 136.8, 270.0], ["M9", 180.0, 270.0], ["M9", 223.2, 270.0], ["M9", 266.4, 270.0], ["M9", 7.2, 313.2], ["M9", 50.4, 313.2], ["M9", 93.6, 313.2], ["M9", 136.8, 313.2], ["M9", 180.0, 313.2], ["M9", 223.2, 313.2], ["M9", 266.4, 313.2], ["M9", 7.2, 356.4], ["M9", 50.4, 356.4], ["M9", 93.6, 356.4], ["M9", 136.8, 356.4], ["M9", 180.0, 356.4], ["M9", 223.2, 356.4], ["M9", 266.4, 356.4], ["M9", 7.2, 399.6], ["M9", 50.4, 399.6], ["M9", 93.6, 399.6], ["M9", 136.8, 399.6], ["M9", 180.0, 399.6], ["M9", 223.2, 399.6], ["M9", 266.4, 399.6], ["M9", 7.2, 442.8], ["M9", 50.4, 442.8], ["M9", 93.6, 442.8], ["M9", 136.8, 442.8], ["M9", 180.0, 442.8], ["M9", 223.2, 442.8], ["M9", 266.4, 442.8], ["M9", 7.2, 486.0], ["M9", 50.4, 486.0], ["M9", 93.6, 486.0], ["M9", 136.8, 486.0], ["M9", 180.0, 486.0], ["M9", 223.2, 486.0], ["M9", 266.4, 486.0]]
sources.VSS = [["M9", 25.6, 32.4], ["M9", 68.8, 32.4], ["M9", 112.0, 32.4], ["M9", 155.2, 32.4], ["M9", 198.4, 32.4], ["M9", 241.6, 32.4], ["M9", 25.6, 75.6], ["M9", 68.8, 75.6], ["M9", 112.0, 75.6], ["M9", 155.2, 75.6], ["M9", 198.4, 75.6], ["M9", 241.6, 75.6], ["M9", 25.6, 118.8], ["M9", 68.8, 118.8], ["M9", 112.0, 118.8], ["M9", 155.2, 118.8], ["M9", 198.4, 118.8], ["M9", 241.6, 118.8], ["M9", 25.6, 162.0], ["M9", 68.8, 162.0], ["M9", 112.0, 162.0], ["M9", 155.2, 162.0], ["M9", 198.4, 162.0], ["M9", 241.6, 162.0], ["M9", 25.6, 205.2], ["M9", 68.8, 205.2], ["M9", 112.0, 205.2], ["M9", 155.2, 205.2], ["M9", 198.4, 205.2], ["M9", 241.6, 205.2], ["M9", 25.6, 248.4], ["M9", 68.8, 248.4], ["M9", 112.0, 248.4], ["M9", 155.2, 248.4], ["M9", 198.4, 248.4], ["M9", 241.6, 248.4], ["M9", 25.6, 291.6], ["M9", 68.8, 291.6], ["M9", 112.0, 291.6], ["M9", 155.2, 291.6], ["M9", 198.4, 291.6], ["M9", 241.6, 291.6], ["M9", 25.6, 334.8], ["M9", 68.8, 334.8], ["M9", 112.0, 334.8], ["M9", 155.2, 334.8], ["M9", 198.4, 334.8], ["M9", 241.6, 334.8], ["M9", 25.6, 378.0], ["M9", 68.8, 378.0], ["M9", 112.0, 378.0], ["M9", 155.2, 378.0], ["M9", 198.4, 378.0], ["M9", 241.6, 378.0], ["M9", 25.6, 421.2], ["M9", 68.8, 421.2], ["M9", 112.0, 421.2], ["M9", 155.2, 421.2], ["M9", 198.4, 421.2], ["M9", 241.6, 421.2], ["M9", 25.6, 464.4], ["M9", 68.8, 464.4], ["M9", 112.0, 464.4], ["M9", 155.2, 464.4], ["M9", 198.4, 464.4], ["M9", 241.6, 464.4], ["M9", 25.6, 507.6], ["M9", 68.8, 507.6], ["M9", 112.0, 507.6], ["M9", 155.2, 507.6], ["M9", 198.4, 507.6], ["M9", 241.6, 507.6]]
