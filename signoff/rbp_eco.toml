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

# The slice's pins, outline and abstract are frozen, so the top's own cells,
# wires and tree stay as they are and only the slice views and GDS change under
# them. Its database is the frozen top's itself (make copies it), so, as for
# XTA, there is no [frozen] table: the check stops on a start that is the
# final layout itself.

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
# Generated by scripts/bump_sources.py: assumed bumps, 16 um pads on the M9 straps
sources.VDD = [["M9", 7.2, 2.8], ["M9", 7.2, 4.4], ["M9", 7.2, 6.0], ["M9", 7.2, 7.6], ["M9", 7.2, 9.2], ["M9", 7.2, 10.8], ["M9", 7.2, 12.4], ["M9", 7.2, 14.0], ["M9", 7.2, 15.6], ["M9", 7.2, 17.2], ["M9", 7.2, 18.8], ["M9", 50.4, 2.8], ["M9", 50.4, 4.4], ["M9", 50.4, 6.0], ["M9", 50.4, 7.6], ["M9", 50.4, 9.2], ["M9", 50.4, 10.8], ["M9", 50.4, 12.4], ["M9", 50.4, 14.0], ["M9", 50.4, 15.6], ["M9", 50.4, 17.2], ["M9", 50.4, 18.8], ["M9", 93.6, 2.8], ["M9", 93.6, 4.4], ["M9", 93.6, 6.0], ["M9", 93.6, 7.6], ["M9", 93.6, 9.2], ["M9", 93.6, 10.8], ["M9", 93.6, 12.4], ["M9", 93.6, 14.0], ["M9", 93.6, 15.6], ["M9", 93.6, 17.2], ["M9", 93.6, 18.8], ["M9", 136.8, 2.8], ["M9", 136.8, 4.4], ["M9", 136.8, 6.0], ["M9", 136.8, 7.6], ["M9", 136.8, 9.2], ["M9", 136.8, 10.8], ["M9", 136.8, 12.4], ["M9", 136.8, 14.0], ["M9", 136.8, 15.6], ["M9", 136.8, 17.2], ["M9", 136.8, 18.8], ["M9", 180.0, 2.8], ["M9", 180.0, 4.4], ["M9", 180.0, 6.0], ["M9", 180.0, 7.6], ["M9", 180.0, 9.2], ["M9", 180.0, 10.8], ["M9", 180.0, 12.4], ["M9", 180.0, 14.0], ["M9", 180.0, 15.6], ["M9", 180.0, 17.2], ["M9", 180.0, 18.8], ["M9", 223.2, 2.8], ["M9", 223.2, 4.4], ["M9", 223.2, 6.0], ["M9", 223.2, 7.6], ["M9", 223.2, 9.2], ["M9", 223.2, 10.8], ["M9", 223.2, 12.4], ["M9", 223.2, 14.0], ["M9", 223.2, 15.6], ["M9", 223.2, 17.2], ["M9", 223.2, 18.8], ["M9", 266.4, 2.8], ["M9", 266.4, 4.4], ["M9", 266.4, 6.0], ["M9", 266.4, 7.6], ["M9", 266.4, 9.2], ["M9", 266.4, 10.8], ["M9", 266.4, 12.4], ["M9", 266.4, 14.0], ["M9", 266.4, 15.6], ["M9", 266.4, 17.2], ["M9", 266.4, 18.8], ["M9", 7.2, 46.0], ["M9", 7.2, 47.6], ["M9", 7.2, 49.2], ["M9", 7.2, 50.8], ["M9", 7.2, 52.4], ["M9", 7.2, 54.0], ["M9", 7.2, 55.6], ["M9", 7.2, 57.2], ["M9", 7.2, 58.8], ["M9", 7.2, 60.4], ["M9", 7.2, 62.0], ["M9", 50.4, 46.0], ["M9", 50.4, 47.6], ["M9", 50.4, 49.2], ["M9", 50.4, 50.8], ["M9", 50.4, 52.4], ["M9", 50.4, 54.0], ["M9", 50.4, 55.6], ["M9", 50.4, 57.2], ["M9", 50.4, 58.8], ["M9", 50.4, 60.4], ["M9", 50.4, 62.0], ["M9", 93.6, 46.0], ["M9", 93.6, 47.6], ["M9", 93.6, 49.2], ["M9", 93.6, 50.8], ["M9", 93.6, 52.4], ["M9", 93.6, 54.0], ["M9", 93.6, 55.6], ["M9", 93.6, 57.2], ["M9", 93.6, 58.8], ["M9", 93.6, 60.4], ["M9", 93.6, 62.0], ["M9", 136.8, 46.0], ["M9", 136.8, 47.6], ["M9", 136.8, 49.2], ["M9", 136.8, 50.8], ["M9", 136.8, 52.4], ["M9", 136.8, 54.0], ["M9", 136.8, 55.6], ["M9", 136.8, 57.2], ["M9", 136.8, 58.8], ["M9", 136.8, 60.4], ["M9", 136.8, 62.0], ["M9", 180.0, 46.0], ["M9", 180.0, 47.6], ["M9", 180.0, 49.2], ["M9", 180.0, 50.8], ["M9", 180.0, 52.4], ["M9", 180.0, 54.0], ["M9", 180.0, 55.6], ["M9", 180.0, 57.2], ["M9", 180.0, 58.8], ["M9", 180.0, 60.4], ["M9", 180.0, 62.0], ["M9", 223.2, 46.0], ["M9", 223.2, 47.6], ["M9", 223.2, 49.2], ["M9", 223.2, 50.8], ["M9", 223.2, 52.4], ["M9", 223.2, 54.0], ["M9", 223.2, 55.6], ["M9", 223.2, 57.2], ["M9", 223.2, 58.8], ["M9", 223.2, 60.4], ["M9", 223.2, 62.0], ["M9", 266.4, 46.0], ["M9", 266.4, 47.6], ["M9", 266.4, 49.2], ["M9", 266.4, 50.8], ["M9", 266.4, 52.4], ["M9", 266.4, 54.0], ["M9", 266.4, 55.6], ["M9", 266.4, 57.2], ["M9", 266.4, 58.8], ["M9", 266.4, 60.4], ["M9", 266.4, 62.0], ["M9", 7.2, 89.2], ["M9", 7.2, 90.8], ["M9", 7.2, 92.4], ["M9", 7.2, 94.0], ["M9", 7.2, 95.6], ["M9", 7.2, 97.2], ["M9", 7.2, 98.8], ["M9", 7.2, 100.4], ["M9", 7.2, 102.0], ["M9", 7.2, 103.6], ["M9", 7.2, 105.2], ["M9", 50.4, 89.2], ["M9", 50.4, 90.8], ["M9", 50.4, 92.4], ["M9", 50.4, 94.0], ["M9", 50.4, 95.6], ["M9", 50.4, 97.2], ["M9", 50.4, 98.8], ["M9", 50.4, 100.4], ["M9", 50.4, 102.0], ["M9", 50.4, 103.6], ["M9", 50.4, 105.2], ["M9", 93.6, 89.2], ["M9", 93.6, 90.8], ["M9", 93.6, 92.4], ["M9", 93.6, 94.0], ["M9", 93.6, 95.6], ["M9", 93.6, 97.2], ["M9", 93.6, 98.8], ["M9", 93.6, 100.4], ["M9", 93.6, 102.0], ["M9", 93.6, 103.6], ["M9", 93.6, 105.2], ["M9", 136.8, 89.2], ["M9", 136.8, 90.8], ["M9", 136.8, 92.4], ["M9", 136.8, 94.0], ["M9", 136.8, 95.6], ["M9", 136.8, 97.2], ["M9", 136.8, 98.8], ["M9", 136.8, 100.4], ["M9", 136.8, 102.0], ["M9", 136.8, 103.6], ["M9", 136.8, 105.2], ["M9", 180.0, 89.2], ["M9", 180.0, 90.8], ["M9", 180.0, 92.4], ["M9", 180.0, 94.0], ["M9", 180.0, 95.6], ["M9", 180.0, 97.2], ["M9", 180.0, 98.8], ["M9", 180.0, 100.4], ["M9", 180.0, 102.0], ["M9", 180.0, 103.6], ["M9", 180.0, 105.2], ["M9", 223.2, 89.2], ["M9", 223.2, 90.8], ["M9", 223.2, 92.4], ["M9", 223.2, 94.0], ["M9", 223.2, 95.6], ["M9", 223.2, 97.2], ["M9", 223.2, 98.8], ["M9", 223.2, 100.4], ["M9", 223.2, 102.0], ["M9", 223.2, 103.6], ["M9", 223.2, 105.2], ["M9", 266.4, 89.2], ["M9", 266.4, 90.8], ["M9", 266.4, 92.4], ["M9", 266.4, 94.0], ["M9", 266.4, 95.6], ["M9", 266.4, 97.2], ["M9", 266.4, 98.8], ["M9", 266.4, 100.4], ["M9", 266.4, 102.0], ["M9", 266.4, 103.6], ["M9", 266.4, 105.2], ["M9", 7.2, 132.4], ["M9", 7.2, 134.0], ["M9", 7.2, 135.6], ["M9", 7.2, 137.2], ["M9", 7.2, 138.8], ["M9", 7.2, 140.4], ["M9", 7.2, 142.0], ["M9", 7.2, 143.6], ["M9", 7.2, 145.2], ["M9", 7.2, 146.8], ["M9", 7.2, 148.4], ["M9", 50.4, 132.4], ["M9", 50.4, 134.0], ["M9", 50.4, 135.6], ["M9", 50.4, 137.2], ["M9", 50.4, 138.8], ["M9", 50.4, 140.4], ["M9", 50.4, 142.0], ["M9", 50.4, 143.6], ["M9", 50.4, 145.2], ["M9", 50.4, 146.8], ["M9", 50.4, 148.4], ["M9", 93.6, 132.4], ["M9", 93.6, 134.0], ["M9", 93.6, 135.6], ["M9", 93.6, 137.2], ["M9", 93.6, 138.8], ["M9", 93.6, 140.4], ["M9", 93.6, 142.0], ["M9", 93.6, 143.6], ["M9", 93.6, 145.2], ["M9", 93.6, 146.8], ["M9", 93.6, 148.4], ["M9", 136.8, 132.4], ["M9", 136.8, 134.0], ["M9", 136.8, 135.6], ["M9", 136.8, 137.2], ["M9", 136.8, 138.8], ["M9", 136.8, 140.4], ["M9", 136.8, 142.0], ["M9", 136.8, 143.6], ["M9", 136.8, 145.2], ["M9", 136.8, 146.8], ["M9", 136.8, 148.4], ["M9", 180.0, 132.4], ["M9", 180.0, 134.0], ["M9", 180.0, 135.6], ["M9", 180.0, 137.2], ["M9", 180.0, 138.8], ["M9", 180.0, 140.4], ["M9", 180.0, 142.0], ["M9", 180.0, 143.6], ["M9", 180.0, 145.2], ["M9", 180.0, 146.8], ["M9", 180.0, 148.4], ["M9", 223.2, 132.4], ["M9", 223.2, 134.0], ["M9", 223.2, 135.6], ["M9", 223.2, 137.2], ["M9", 223.2, 138.8], ["M9", 223.2, 140.4], ["M9", 223.2, 142.0], ["M9", 223.2, 143.6], ["M9", 223.2, 145.2], ["M9", 223.2, 146.8], ["M9", 223.2, 148.4], ["M9", 266.4, 132.4], ["M9", 266.4, 134.0], ["M9", 266.4, 135.6], ["M9", 266.4, 137.2], ["M9", 266.4, 138.8], ["M9", 266.4, 140.4], ["M9", 266.4, 142.0], ["M9", 266.4, 143.6], ["M9", 266.4, 145.2], ["M9", 266.4, 146.8], ["M9", 266.4, 148.4], ["M9", 7.2, 175.6], ["M9", 7.2, 177.2], ["M9", 7.2, 178.8], ["M9", 7.2, 180.4], ["M9", 7.2, 182.0], ["M9", 7.2, 183.6], ["M9", 7.2, 185.2], ["M9", 7.2, 186.8], ["M9", 7.2, 188.4], ["M9", 7.2, 190.0], ["M9", 7.2, 191.6], ["M9", 50.4, 175.6], ["M9", 50.4, 177.2], ["M9", 50.4, 178.8], ["M9", 50.4, 180.4], ["M9", 50.4, 182.0], ["M9", 50.4, 183.6], ["M9", 50.4, 185.2], ["M9", 50.4, 186.8], ["M9", 50.4, 188.4], ["M9", 50.4, 190.0], ["M9", 50.4, 191.6], ["M9", 93.6, 175.6], ["M9", 93.6, 177.2], ["M9", 93.6, 178.8], ["M9", 93.6, 180.4], ["M9", 93.6, 182.0], ["M9", 93.6, 183.6], ["M9", 93.6, 185.2], ["M9", 93.6, 186.8], ["M9", 93.6, 188.4], ["M9", 93.6, 190.0], ["M9", 93.6, 191.6], ["M9", 136.8, 175.6], ["M9", 136.8, 177.2], ["M9", 136.8, 178.8], ["M9", 136.8, 180.4], ["M9", 136.8, 182.0], ["M9", 136.8, 183.6], ["M9", 136.8, 185.2], ["M9", 136.8, 186.8], ["M9", 136.8, 188.4], ["M9", 136.8, 190.0], ["M9", 136.8, 191.6], ["M9", 180.0, 175.6], ["M9", 180.0, 177.2], ["M9", 180.0, 178.8], ["M9", 180.0, 180.4], ["M9", 180.0, 182.0], ["M9", 180.0, 183.6], ["M9", 180.0, 185.2], ["M9", 180.0, 186.8], ["M9", 180.0, 188.4], ["M9", 180.0, 190.0], ["M9", 180.0, 191.6], ["M9", 223.2, 175.6], ["M9", 223.2, 177.2], ["M9", 223.2, 178.8], ["M9", 223.2, 180.4], ["M9", 223.2, 182.0], ["M9", 223.2, 183.6], ["M9", 223.2, 185.2], ["M9", 223.2, 186.8], ["M9", 223.2, 188.4], ["M9", 223.2, 190.0], ["M9", 223.2, 191.6], ["M9", 266.4, 175.6], ["M9", 266.4, 177.2], ["M9", 266.4, 178.8], ["M9", 266.4, 180.4], ["M9", 266.4, 182.0], ["M9", 266.4, 183.6], ["M9", 266.4, 185.2], ["M9", 266.4, 186.8], ["M9", 266.4, 188.4], ["M9", 266.4, 190.0], ["M9", 266.4, 191.6], ["M9", 7.2, 218.8], ["M9", 7.2, 220.4], ["M9", 7.2, 222.0], ["M9", 7.2, 223.6], ["M9", 7.2, 225.2], ["M9", 7.2, 226.8], ["M9", 7.2, 228.4], ["M9", 7.2, 230.0], ["M9", 7.2, 231.6], ["M9", 7.2, 233.2], ["M9", 7.2, 234.8], ["M9", 50.4, 218.8], ["M9", 50.4, 220.4], ["M9", 50.4, 222.0], ["M9", 50.4, 223.6], ["M9", 50.4, 225.2], ["M9", 50.4, 226.8], ["M9", 50.4, 228.4], ["M9", 50.4, 230.0], ["M9", 50.4, 231.6], ["M9", 50.4, 233.2], ["M9", 50.4, 234.8], ["M9", 93.6, 218.8], ["M9", 93.6, 220.4], ["M9", 93.6, 222.0], ["M9", 93.6, 223.6], ["M9", 93.6, 225.2], ["M9", 93.6, 226.8], ["M9", 93.6, 228.4], ["M9", 93.6, 230.0], ["M9", 93.6, 231.6], ["M9", 93.6, 233.2], ["M9", 93.6, 234.8], ["M9", 136.8, 218.8], ["M9", 136.8, 220.4], ["M9", 136.8, 222.0], ["M9", 136.8, 223.6], ["M9", 136.8, 225.2], ["M9", 136.8, 226.8], ["M9", 136.8, 228.4], ["M9", 136.8, 230.0], ["M9", 136.8, 231.6], ["M9", 136.8, 233.2], ["M9", 136.8, 234.8], ["M9", 180.0, 218.8], ["M9", 180.0, 220.4], ["M9", 180.0, 222.0], ["M9", 180.0, 223.6], ["M9", 180.0, 225.2], ["M9", 180.0, 226.8], ["M9", 180.0, 228.4], ["M9", 180.0, 230.0], ["M9", 180.0, 231.6], ["M9", 180.0, 233.2], ["M9", 180.0, 234.8], ["M9", 223.2, 218.8], ["M9", 223.2, 220.4], ["M9", 223.2, 222.0], ["M9", 223.2, 223.6], ["M9", 223.2, 225.2], ["M9", 223.2, 226.8], ["M9", 223.2, 228.4], ["M9", 223.2, 230.0], ["M9", 223.2, 231.6], ["M9", 223.2, 233.2], ["M9", 223.2, 234.8], ["M9", 266.4, 218.8], ["M9", 266.4, 220.4], ["M9", 266.4, 222.0], ["M9", 266.4, 223.6], ["M9", 266.4, 225.2], ["M9", 266.4, 226.8], ["M9", 266.4, 228.4], ["M9", 266.4, 230.0], ["M9", 266.4, 231.6], ["M9", 266.4, 233.2], ["M9", 266.4, 234.8], ["M9", 7.2, 262.0], ["M9", 7.2, 263.6], ["M9", 7.2, 265.2], ["M9", 7.2, 266.8], ["M9", 7.2, 268.4], ["M9", 7.2, 270.0], ["M9", 7.2, 271.6], ["M9", 7.2, 273.2], ["M9", 7.2, 274.8], ["M9", 7.2, 276.4], ["M9", 7.2, 278.0], ["M9", 50.4, 262.0], ["M9", 50.4, 263.6], ["M9", 50.4, 265.2], ["M9", 50.4, 266.8], ["M9", 50.4, 268.4], ["M9", 50.4, 270.0], ["M9", 50.4, 271.6], ["M9", 50.4, 273.2], ["M9", 50.4, 274.8], ["M9", 50.4, 276.4], ["M9", 50.4, 278.0], ["M9", 93.6, 262.0], ["M9", 93.6, 263.6], ["M9", 93.6, 265.2], ["M9", 93.6, 266.8], ["M9", 93.6, 268.4], ["M9", 93.6, 270.0], ["M9", 93.6, 271.6], ["M9", 93.6, 273.2], ["M9", 93.6, 274.8], ["M9", 93.6, 276.4], ["M9", 93.6, 278.0], ["M9", 136.8, 262.0], ["M9", 136.8, 263.6], ["M9", 136.8, 265.2], ["M9", 136.8, 266.8], ["M9", 136.8, 268.4], ["M9", 136.8, 270.0], ["M9", 136.8, 271.6], ["M9", 136.8, 273.2], ["M9", 136.8, 274.8], ["M9", 136.8, 276.4], ["M9", 136.8, 278.0], ["M9", 180.0, 262.0], ["M9", 180.0, 263.6], ["M9", 180.0, 265.2], ["M9", 180.0, 266.8], ["M9", 180.0, 268.4], ["M9", 180.0, 270.0], ["M9", 180.0, 271.6], ["M9", 180.0, 273.2], ["M9", 180.0, 274.8], ["M9", 180.0, 276.4], ["M9", 180.0, 278.0], ["M9", 223.2, 262.0], ["M9", 223.2, 263.6], ["M9", 223.2, 265.2], ["M9", 223.2, 266.8], ["M9", 223.2, 268.4], ["M9", 223.2, 270.0], ["M9", 223.2, 271.6], ["M9", 223.2, 273.2], ["M9", 223.2, 274.8], ["M9", 223.2, 276.4], ["M9", 223.2, 278.0], ["M9", 266.4, 262.0], ["M9", 266.4, 263.6], ["M9", 266.4, 265.2], ["M9", 266.4, 266.8], ["M9", 266.4, 268.4], ["M9", 266.4, 270.0], ["M9", 266.4, 271.6], ["M9", 266.4, 273.2], ["M9", 266.4, 274.8], ["M9", 266.4, 276.4], ["M9", 266.4, 278.0], ["M9", 7.2, 305.2], ["M9", 7.2, 306.8], ["M9", 7.2, 308.4], ["M9", 7.2, 310.0], ["M9", 7.2, 311.6], ["M9", 7.2, 313.2], ["M9", 7.2, 314.8], ["M9", 7.2, 316.4], ["M9", 7.2, 318.0], ["M9", 7.2, 319.6], ["M9", 7.2, 321.2], ["M9", 50.4, 305.2], ["M9", 50.4, 306.8], ["M9", 50.4, 308.4], ["M9", 50.4, 310.0], ["M9", 50.4, 311.6], ["M9", 50.4, 313.2], ["M9", 50.4, 314.8], ["M9", 50.4, 316.4], ["M9", 50.4, 318.0], ["M9", 50.4, 319.6], ["M9", 50.4, 321.2], ["M9", 93.6, 305.2], ["M9", 93.6, 306.8], ["M9", 93.6, 308.4], ["M9", 93.6, 310.0], ["M9", 93.6, 311.6], ["M9", 93.6, 313.2], ["M9", 93.6, 314.8], ["M9", 93.6, 316.4], ["M9", 93.6, 318.0], ["M9", 93.6, 319.6], ["M9", 93.6, 321.2], ["M9", 136.8, 305.2], ["M9", 136.8, 306.8], ["M9", 136.8, 308.4], ["M9", 136.8, 310.0], ["M9", 136.8, 311.6], ["M9", 136.8, 313.2], ["M9", 136.8, 314.8], ["M9", 136.8, 316.4], ["M9", 136.8, 318.0], ["M9", 136.8, 319.6], ["M9", 136.8, 321.2], ["M9", 180.0, 305.2], ["M9", 180.0, 306.8], ["M9", 180.0, 308.4], ["M9", 180.0, 310.0], ["M9", 180.0, 311.6], ["M9", 180.0, 313.2], ["M9", 180.0, 314.8], ["M9", 180.0, 316.4], ["M9", 180.0, 318.0], ["M9", 180.0, 319.6], ["M9", 180.0, 321.2], ["M9", 223.2, 305.2], ["M9", 223.2, 306.8], ["M9", 223.2, 308.4], ["M9", 223.2, 310.0], ["M9", 223.2, 311.6], ["M9", 223.2, 313.2], ["M9", 223.2, 314.8], ["M9", 223.2, 316.4], ["M9", 223.2, 318.0], ["M9", 223.2, 319.6], ["M9", 223.2, 321.2], ["M9", 266.4, 305.2], ["M9", 266.4, 306.8], ["M9", 266.4, 308.4], ["M9", 266.4, 310.0], ["M9", 266.4, 311.6], ["M9", 266.4, 313.2], ["M9", 266.4, 314.8], ["M9", 266.4, 316.4], ["M9", 266.4, 318.0], ["M9", 266.4, 319.6], ["M9", 266.4, 321.2], ["M9", 7.2, 348.4], ["M9", 7.2, 350.0], ["M9", 7.2, 351.6], ["M9", 7.2, 353.2], ["M9", 7.2, 354.8], ["M9", 7.2, 356.4], ["M9", 7.2, 358.0], ["M9", 7.2, 359.6], ["M9", 7.2, 361.2], ["M9", 7.2, 362.8], ["M9", 7.2, 364.4], ["M9", 50.4, 348.4], ["M9", 50.4, 350.0], ["M9", 50.4, 351.6], ["M9", 50.4, 353.2], ["M9", 50.4, 354.8], ["M9", 50.4, 356.4], ["M9", 50.4, 358.0], ["M9", 50.4, 359.6], ["M9", 50.4, 361.2], ["M9", 50.4, 362.8], ["M9", 50.4, 364.4], ["M9", 93.6, 348.4], ["M9", 93.6, 350.0], ["M9", 93.6, 351.6], ["M9", 93.6, 353.2], ["M9", 93.6, 354.8], ["M9", 93.6, 356.4], ["M9", 93.6, 358.0], ["M9", 93.6, 359.6], ["M9", 93.6, 361.2], ["M9", 93.6, 362.8], ["M9", 93.6, 364.4], ["M9", 136.8, 348.4], ["M9", 136.8, 350.0], ["M9", 136.8, 351.6], ["M9", 136.8, 353.2], ["M9", 136.8, 354.8], ["M9", 136.8, 356.4], ["M9", 136.8, 358.0], ["M9", 136.8, 359.6], ["M9", 136.8, 361.2], ["M9", 136.8, 362.8], ["M9", 136.8, 364.4], ["M9", 180.0, 348.4], ["M9", 180.0, 350.0], ["M9", 180.0, 351.6], ["M9", 180.0, 353.2], ["M9", 180.0, 354.8], ["M9", 180.0, 356.4], ["M9", 180.0, 358.0], ["M9", 180.0, 359.6], ["M9", 180.0, 361.2], ["M9", 180.0, 362.8], ["M9", 180.0, 364.4], ["M9", 223.2, 348.4], ["M9", 223.2, 350.0], ["M9", 223.2, 351.6], ["M9", 223.2, 353.2], ["M9", 223.2, 354.8], ["M9", 223.2, 356.4], ["M9", 223.2, 358.0], ["M9", 223.2, 359.6], ["M9", 223.2, 361.2], ["M9", 223.2, 362.8], ["M9", 223.2, 364.4], ["M9", 266.4, 348.4], ["M9", 266.4, 350.0], ["M9", 266.4, 351.6], ["M9", 266.4, 353.2], ["M9", 266.4, 354.8], ["M9", 266.4, 356.4], ["M9", 266.4, 358.0], ["M9", 266.4, 359.6], ["M9", 266.4, 361.2], ["M9", 266.4, 362.8], ["M9", 266.4, 364.4], ["M9", 7.2, 391.6], ["M9", 7.2, 393.2], ["M9", 7.2, 394.8], ["M9", 7.2, 396.4], ["M9", 7.2, 398.0], ["M9", 7.2, 399.6], ["M9", 7.2, 401.2], ["M9", 7.2, 402.8], ["M9", 7.2, 404.4], ["M9", 7.2, 406.0], ["M9", 7.2, 407.6], ["M9", 50.4, 391.6], ["M9", 50.4, 393.2], ["M9", 50.4, 394.8], ["M9", 50.4, 396.4], ["M9", 50.4, 398.0], ["M9", 50.4, 399.6], ["M9", 50.4, 401.2], ["M9", 50.4, 402.8], ["M9", 50.4, 404.4], ["M9", 50.4, 406.0], ["M9", 50.4, 407.6], ["M9", 93.6, 391.6], ["M9", 93.6, 393.2], ["M9", 93.6, 394.8], ["M9", 93.6, 396.4], ["M9", 93.6, 398.0], ["M9", 93.6, 399.6], ["M9", 93.6, 401.2], ["M9", 93.6, 402.8], ["M9", 93.6, 404.4], ["M9", 93.6, 406.0], ["M9", 93.6, 407.6], ["M9", 136.8, 391.6], ["M9", 136.8, 393.2], ["M9", 136.8, 394.8], ["M9", 136.8, 396.4], ["M9", 136.8, 398.0], ["M9", 136.8, 399.6], ["M9", 136.8, 401.2], ["M9", 136.8, 402.8], ["M9", 136.8, 404.4], ["M9", 136.8, 406.0], ["M9", 136.8, 407.6], ["M9", 180.0, 391.6], ["M9", 180.0, 393.2], ["M9", 180.0, 394.8], ["M9", 180.0, 396.4], ["M9", 180.0, 398.0], ["M9", 180.0, 399.6], ["M9", 180.0, 401.2], ["M9", 180.0, 402.8], ["M9", 180.0, 404.4], ["M9", 180.0, 406.0], ["M9", 180.0, 407.6], ["M9", 223.2, 391.6], ["M9", 223.2, 393.2], ["M9", 223.2, 394.8], ["M9", 223.2, 396.4], ["M9", 223.2, 398.0], ["M9", 223.2, 399.6], ["M9", 223.2, 401.2], ["M9", 223.2, 402.8], ["M9", 223.2, 404.4], ["M9", 223.2, 406.0], ["M9", 223.2, 407.6], ["M9", 266.4, 391.6], ["M9", 266.4, 393.2], ["M9", 266.4, 394.8], ["M9", 266.4, 396.4], ["M9", 266.4, 398.0], ["M9", 266.4, 399.6], ["M9", 266.4, 401.2], ["M9", 266.4, 402.8], ["M9", 266.4, 404.4], ["M9", 266.4, 406.0], ["M9", 266.4, 407.6], ["M9", 7.2, 434.8], ["M9", 7.2, 436.4], ["M9", 7.2, 438.0], ["M9", 7.2, 439.6], ["M9", 7.2, 441.2], ["M9", 7.2, 442.8], ["M9", 7.2, 444.4], ["M9", 7.2, 446.0], ["M9", 7.2, 447.6], ["M9", 7.2, 449.2], ["M9", 7.2, 450.8], ["M9", 50.4, 434.8], ["M9", 50.4, 436.4], ["M9", 50.4, 438.0], ["M9", 50.4, 439.6], ["M9", 50.4, 441.2], ["M9", 50.4, 442.8], ["M9", 50.4, 444.4], ["M9", 50.4, 446.0], ["M9", 50.4, 447.6], ["M9", 50.4, 449.2], ["M9", 50.4, 450.8], ["M9", 93.6, 434.8], ["M9", 93.6, 436.4], ["M9", 93.6, 438.0], ["M9", 93.6, 439.6], ["M9", 93.6, 441.2], ["M9", 93.6, 442.8], ["M9", 93.6, 444.4], ["M9", 93.6, 446.0], ["M9", 93.6, 447.6], ["M9", 93.6, 449.2], ["M9", 93.6, 450.8], ["M9", 136.8, 434.8], ["M9", 136.8, 436.4], ["M9", 136.8, 438.0], ["M9", 136.8, 439.6], ["M9", 136.8, 441.2], ["M9", 136.8, 442.8], ["M9", 136.8, 444.4], ["M9", 136.8, 446.0], ["M9", 136.8, 447.6], ["M9", 136.8, 449.2], ["M9", 136.8, 450.8], ["M9", 180.0, 434.8], ["M9", 180.0, 436.4], ["M9", 180.0, 438.0], ["M9", 180.0, 439.6], ["M9", 180.0, 441.2], ["M9", 180.0, 442.8], ["M9", 180.0, 444.4], ["M9", 180.0, 446.0], ["M9", 180.0, 447.6], ["M9", 180.0, 449.2], ["M9", 180.0, 450.8], ["M9", 223.2, 434.8], ["M9", 223.2, 436.4], ["M9", 223.2, 438.0], ["M9", 223.2, 439.6], ["M9", 223.2, 441.2], ["M9", 223.2, 442.8], ["M9", 223.2, 444.4], ["M9", 223.2, 446.0], ["M9", 223.2, 447.6], ["M9", 223.2, 449.2], ["M9", 223.2, 450.8], ["M9", 266.4, 434.8], ["M9", 266.4, 436.4], ["M9", 266.4, 438.0], ["M9", 266.4, 439.6], ["M9", 266.4, 441.2], ["M9", 266.4, 442.8], ["M9", 266.4, 444.4], ["M9", 266.4, 446.0], ["M9", 266.4, 447.6], ["M9", 266.4, 449.2], ["M9", 266.4, 450.8], ["M9", 7.2, 478.0], ["M9", 7.2, 479.6], ["M9", 7.2, 481.2], ["M9", 7.2, 482.8], ["M9", 7.2, 484.4], ["M9", 7.2, 486.0], ["M9", 7.2, 487.6], ["M9", 7.2, 489.2], ["M9", 7.2, 490.8], ["M9", 7.2, 492.4], ["M9", 7.2, 494.0], ["M9", 50.4, 478.0], ["M9", 50.4, 479.6], ["M9", 50.4, 481.2], ["M9", 50.4, 482.8], ["M9", 50.4, 484.4], ["M9", 50.4, 486.0], ["M9", 50.4, 487.6], ["M9", 50.4, 489.2], ["M9", 50.4, 490.8], ["M9", 50.4, 492.4], ["M9", 50.4, 494.0], ["M9", 93.6, 478.0], ["M9", 93.6, 479.6], ["M9", 93.6, 481.2], ["M9", 93.6, 482.8], ["M9", 93.6, 484.4], ["M9", 93.6, 486.0], ["M9", 93.6, 487.6], ["M9", 93.6, 489.2], ["M9", 93.6, 490.8], ["M9", 93.6, 492.4], ["M9", 93.6, 494.0], ["M9", 136.8, 478.0], ["M9", 136.8, 479.6], ["M9", 136.8, 481.2], ["M9", 136.8, 482.8], ["M9", 136.8, 484.4], ["M9", 136.8, 486.0], ["M9", 136.8, 487.6], ["M9", 136.8, 489.2], ["M9", 136.8, 490.8], ["M9", 136.8, 492.4], ["M9", 136.8, 494.0], ["M9", 180.0, 478.0], ["M9", 180.0, 479.6], ["M9", 180.0, 481.2], ["M9", 180.0, 482.8], ["M9", 180.0, 484.4], ["M9", 180.0, 486.0], ["M9", 180.0, 487.6], ["M9", 180.0, 489.2], ["M9", 180.0, 490.8], ["M9", 180.0, 492.4], ["M9", 180.0, 494.0], ["M9", 223.2, 478.0], ["M9", 223.2, 479.6], ["M9", 223.2, 481.2], ["M9", 223.2, 482.8], ["M9", 223.2, 484.4], ["M9", 223.2, 486.0], ["M9", 223.2, 487.6], ["M9", 223.2, 489.2], ["M9", 223.2, 490.8], ["M9", 223.2, 492.4], ["M9", 223.2, 494.0], ["M9", 266.4, 478.0], ["M9", 266.4, 479.6], ["M9", 266.4, 481.2], ["M9", 266.4, 482.8], ["M9", 266.4, 484.4], ["M9", 266.4, 486.0], ["M9", 266.4, 487.6], ["M9", 266.4, 489.2], ["M9", 266.4, 490.8], ["M9", 266.4, 492.4], ["M9", 266.4, 494.0]]
sources.VSS = [["M9", 25.6, 24.4], ["M9", 25.6, 26.0], ["M9", 25.6, 27.6], ["M9", 25.6, 29.2], ["M9", 25.6, 30.8], ["M9", 25.6, 32.4], ["M9", 25.6, 34.0], ["M9", 25.6, 35.6], ["M9", 25.6, 37.2], ["M9", 25.6, 38.8], ["M9", 25.6, 40.4], ["M9", 68.8, 24.4], ["M9", 68.8, 26.0], ["M9", 68.8, 27.6], ["M9", 68.8, 29.2], ["M9", 68.8, 30.8], ["M9", 68.8, 32.4], ["M9", 68.8, 34.0], ["M9", 68.8, 35.6], ["M9", 68.8, 37.2], ["M9", 68.8, 38.8], ["M9", 68.8, 40.4], ["M9", 112.0, 24.4], ["M9", 112.0, 26.0], ["M9", 112.0, 27.6], ["M9", 112.0, 29.2], ["M9", 112.0, 30.8], ["M9", 112.0, 32.4], ["M9", 112.0, 34.0], ["M9", 112.0, 35.6], ["M9", 112.0, 37.2], ["M9", 112.0, 38.8], ["M9", 112.0, 40.4], ["M9", 155.2, 24.4], ["M9", 155.2, 26.0], ["M9", 155.2, 27.6], ["M9", 155.2, 29.2], ["M9", 155.2, 30.8], ["M9", 155.2, 32.4], ["M9", 155.2, 34.0], ["M9", 155.2, 35.6], ["M9", 155.2, 37.2], ["M9", 155.2, 38.8], ["M9", 155.2, 40.4], ["M9", 198.4, 24.4], ["M9", 198.4, 26.0], ["M9", 198.4, 27.6], ["M9", 198.4, 29.2], ["M9", 198.4, 30.8], ["M9", 198.4, 32.4], ["M9", 198.4, 34.0], ["M9", 198.4, 35.6], ["M9", 198.4, 37.2], ["M9", 198.4, 38.8], ["M9", 198.4, 40.4], ["M9", 241.6, 24.4], ["M9", 241.6, 26.0], ["M9", 241.6, 27.6], ["M9", 241.6, 29.2], ["M9", 241.6, 30.8], ["M9", 241.6, 32.4], ["M9", 241.6, 34.0], ["M9", 241.6, 35.6], ["M9", 241.6, 37.2], ["M9", 241.6, 38.8], ["M9", 241.6, 40.4], ["M9", 25.6, 67.6], ["M9", 25.6, 69.2], ["M9", 25.6, 70.8], ["M9", 25.6, 72.4], ["M9", 25.6, 74.0], ["M9", 25.6, 75.6], ["M9", 25.6, 77.2], ["M9", 25.6, 78.8], ["M9", 25.6, 80.4], ["M9", 25.6, 82.0], ["M9", 25.6, 83.6], ["M9", 68.8, 67.6], ["M9", 68.8, 69.2], ["M9", 68.8, 70.8], ["M9", 68.8, 72.4], ["M9", 68.8, 74.0], ["M9", 68.8, 75.6], ["M9", 68.8, 77.2], ["M9", 68.8, 78.8], ["M9", 68.8, 80.4], ["M9", 68.8, 82.0], ["M9", 68.8, 83.6], ["M9", 112.0, 67.6], ["M9", 112.0, 69.2], ["M9", 112.0, 70.8], ["M9", 112.0, 72.4], ["M9", 112.0, 74.0], ["M9", 112.0, 75.6], ["M9", 112.0, 77.2], ["M9", 112.0, 78.8], ["M9", 112.0, 80.4], ["M9", 112.0, 82.0], ["M9", 112.0, 83.6], ["M9", 155.2, 67.6], ["M9", 155.2, 69.2], ["M9", 155.2, 70.8], ["M9", 155.2, 72.4], ["M9", 155.2, 74.0], ["M9", 155.2, 75.6], ["M9", 155.2, 77.2], ["M9", 155.2, 78.8], ["M9", 155.2, 80.4], ["M9", 155.2, 82.0], ["M9", 155.2, 83.6], ["M9", 198.4, 67.6], ["M9", 198.4, 69.2], ["M9", 198.4, 70.8], ["M9", 198.4, 72.4], ["M9", 198.4, 74.0], ["M9", 198.4, 75.6], ["M9", 198.4, 77.2], ["M9", 198.4, 78.8], ["M9", 198.4, 80.4], ["M9", 198.4, 82.0], ["M9", 198.4, 83.6], ["M9", 241.6, 67.6], ["M9", 241.6, 69.2], ["M9", 241.6, 70.8], ["M9", 241.6, 72.4], ["M9", 241.6, 74.0], ["M9", 241.6, 75.6], ["M9", 241.6, 77.2], ["M9", 241.6, 78.8], ["M9", 241.6, 80.4], ["M9", 241.6, 82.0], ["M9", 241.6, 83.6], ["M9", 25.6, 110.8], ["M9", 25.6, 112.4], ["M9", 25.6, 114.0], ["M9", 25.6, 115.6], ["M9", 25.6, 117.2], ["M9", 25.6, 118.8], ["M9", 25.6, 120.4], ["M9", 25.6, 122.0], ["M9", 25.6, 123.6], ["M9", 25.6, 125.2], ["M9", 25.6, 126.8], ["M9", 68.8, 110.8], ["M9", 68.8, 112.4], ["M9", 68.8, 114.0], ["M9", 68.8, 115.6], ["M9", 68.8, 117.2], ["M9", 68.8, 118.8], ["M9", 68.8, 120.4], ["M9", 68.8, 122.0], ["M9", 68.8, 123.6], ["M9", 68.8, 125.2], ["M9", 68.8, 126.8], ["M9", 112.0, 110.8], ["M9", 112.0, 112.4], ["M9", 112.0, 114.0], ["M9", 112.0, 115.6], ["M9", 112.0, 117.2], ["M9", 112.0, 118.8], ["M9", 112.0, 120.4], ["M9", 112.0, 122.0], ["M9", 112.0, 123.6], ["M9", 112.0, 125.2], ["M9", 112.0, 126.8], ["M9", 155.2, 110.8], ["M9", 155.2, 112.4], ["M9", 155.2, 114.0], ["M9", 155.2, 115.6], ["M9", 155.2, 117.2], ["M9", 155.2, 118.8], ["M9", 155.2, 120.4], ["M9", 155.2, 122.0], ["M9", 155.2, 123.6], ["M9", 155.2, 125.2], ["M9", 155.2, 126.8], ["M9", 198.4, 110.8], ["M9", 198.4, 112.4], ["M9", 198.4, 114.0], ["M9", 198.4, 115.6], ["M9", 198.4, 117.2], ["M9", 198.4, 118.8], ["M9", 198.4, 120.4], ["M9", 198.4, 122.0], ["M9", 198.4, 123.6], ["M9", 198.4, 125.2], ["M9", 198.4, 126.8], ["M9", 241.6, 110.8], ["M9", 241.6, 112.4], ["M9", 241.6, 114.0], ["M9", 241.6, 115.6], ["M9", 241.6, 117.2], ["M9", 241.6, 118.8], ["M9", 241.6, 120.4], ["M9", 241.6, 122.0], ["M9", 241.6, 123.6], ["M9", 241.6, 125.2], ["M9", 241.6, 126.8], ["M9", 25.6, 154.0], ["M9", 25.6, 155.6], ["M9", 25.6, 157.2], ["M9", 25.6, 158.8], ["M9", 25.6, 160.4], ["M9", 25.6, 162.0], ["M9", 25.6, 163.6], ["M9", 25.6, 165.2], ["M9", 25.6, 166.8], ["M9", 25.6, 168.4], ["M9", 25.6, 170.0], ["M9", 68.8, 154.0], ["M9", 68.8, 155.6], ["M9", 68.8, 157.2], ["M9", 68.8, 158.8], ["M9", 68.8, 160.4], ["M9", 68.8, 162.0], ["M9", 68.8, 163.6], ["M9", 68.8, 165.2], ["M9", 68.8, 166.8], ["M9", 68.8, 168.4], ["M9", 68.8, 170.0], ["M9", 112.0, 154.0], ["M9", 112.0, 155.6], ["M9", 112.0, 157.2], ["M9", 112.0, 158.8], ["M9", 112.0, 160.4], ["M9", 112.0, 162.0], ["M9", 112.0, 163.6], ["M9", 112.0, 165.2], ["M9", 112.0, 166.8], ["M9", 112.0, 168.4], ["M9", 112.0, 170.0], ["M9", 155.2, 154.0], ["M9", 155.2, 155.6], ["M9", 155.2, 157.2], ["M9", 155.2, 158.8], ["M9", 155.2, 160.4], ["M9", 155.2, 162.0], ["M9", 155.2, 163.6], ["M9", 155.2, 165.2], ["M9", 155.2, 166.8], ["M9", 155.2, 168.4], ["M9", 155.2, 170.0], ["M9", 198.4, 154.0], ["M9", 198.4, 155.6], ["M9", 198.4, 157.2], ["M9", 198.4, 158.8], ["M9", 198.4, 160.4], ["M9", 198.4, 162.0], ["M9", 198.4, 163.6], ["M9", 198.4, 165.2], ["M9", 198.4, 166.8], ["M9", 198.4, 168.4], ["M9", 198.4, 170.0], ["M9", 241.6, 154.0], ["M9", 241.6, 155.6], ["M9", 241.6, 157.2], ["M9", 241.6, 158.8], ["M9", 241.6, 160.4], ["M9", 241.6, 162.0], ["M9", 241.6, 163.6], ["M9", 241.6, 165.2], ["M9", 241.6, 166.8], ["M9", 241.6, 168.4], ["M9", 241.6, 170.0], ["M9", 25.6, 197.2], ["M9", 25.6, 198.8], ["M9", 25.6, 200.4], ["M9", 25.6, 202.0], ["M9", 25.6, 203.6], ["M9", 25.6, 205.2], ["M9", 25.6, 206.8], ["M9", 25.6, 208.4], ["M9", 25.6, 210.0], ["M9", 25.6, 211.6], ["M9", 25.6, 213.2], ["M9", 68.8, 197.2], ["M9", 68.8, 198.8], ["M9", 68.8, 200.4], ["M9", 68.8, 202.0], ["M9", 68.8, 203.6], ["M9", 68.8, 205.2], ["M9", 68.8, 206.8], ["M9", 68.8, 208.4], ["M9", 68.8, 210.0], ["M9", 68.8, 211.6], ["M9", 68.8, 213.2], ["M9", 112.0, 197.2], ["M9", 112.0, 198.8], ["M9", 112.0, 200.4], ["M9", 112.0, 202.0], ["M9", 112.0, 203.6], ["M9", 112.0, 205.2], ["M9", 112.0, 206.8], ["M9", 112.0, 208.4], ["M9", 112.0, 210.0], ["M9", 112.0, 211.6], ["M9", 112.0, 213.2], ["M9", 155.2, 197.2], ["M9", 155.2, 198.8], ["M9", 155.2, 200.4], ["M9", 155.2, 202.0], ["M9", 155.2, 203.6], ["M9", 155.2, 205.2], ["M9", 155.2, 206.8], ["M9", 155.2, 208.4], ["M9", 155.2, 210.0], ["M9", 155.2, 211.6], ["M9", 155.2, 213.2], ["M9", 198.4, 197.2], ["M9", 198.4, 198.8], ["M9", 198.4, 200.4], ["M9", 198.4, 202.0], ["M9", 198.4, 203.6], ["M9", 198.4, 205.2], ["M9", 198.4, 206.8], ["M9", 198.4, 208.4], ["M9", 198.4, 210.0], ["M9", 198.4, 211.6], ["M9", 198.4, 213.2], ["M9", 241.6, 197.2], ["M9", 241.6, 198.8], ["M9", 241.6, 200.4], ["M9", 241.6, 202.0], ["M9", 241.6, 203.6], ["M9", 241.6, 205.2], ["M9", 241.6, 206.8], ["M9", 241.6, 208.4], ["M9", 241.6, 210.0], ["M9", 241.6, 211.6], ["M9", 241.6, 213.2], ["M9", 25.6, 240.4], ["M9", 25.6, 242.0], ["M9", 25.6, 243.6], ["M9", 25.6, 245.2], ["M9", 25.6, 246.8], ["M9", 25.6, 248.4], ["M9", 25.6, 250.0], ["M9", 25.6, 251.6], ["M9", 25.6, 253.2], ["M9", 25.6, 254.8], ["M9", 25.6, 256.4], ["M9", 68.8, 240.4], ["M9", 68.8, 242.0], ["M9", 68.8, 243.6], ["M9", 68.8, 245.2], ["M9", 68.8, 246.8], ["M9", 68.8, 248.4], ["M9", 68.8, 250.0], ["M9", 68.8, 251.6], ["M9", 68.8, 253.2], ["M9", 68.8, 254.8], ["M9", 68.8, 256.4], ["M9", 112.0, 240.4], ["M9", 112.0, 242.0], ["M9", 112.0, 243.6], ["M9", 112.0, 245.2], ["M9", 112.0, 246.8], ["M9", 112.0, 248.4], ["M9", 112.0, 250.0], ["M9", 112.0, 251.6], ["M9", 112.0, 253.2], ["M9", 112.0, 254.8], ["M9", 112.0, 256.4], ["M9", 155.2, 240.4], ["M9", 155.2, 242.0], ["M9", 155.2, 243.6], ["M9", 155.2, 245.2], ["M9", 155.2, 246.8], ["M9", 155.2, 248.4], ["M9", 155.2, 250.0], ["M9", 155.2, 251.6], ["M9", 155.2, 253.2], ["M9", 155.2, 254.8], ["M9", 155.2, 256.4], ["M9", 198.4, 240.4], ["M9", 198.4, 242.0], ["M9", 198.4, 243.6], ["M9", 198.4, 245.2], ["M9", 198.4, 246.8], ["M9", 198.4, 248.4], ["M9", 198.4, 250.0], ["M9", 198.4, 251.6], ["M9", 198.4, 253.2], ["M9", 198.4, 254.8], ["M9", 198.4, 256.4], ["M9", 241.6, 240.4], ["M9", 241.6, 242.0], ["M9", 241.6, 243.6], ["M9", 241.6, 245.2], ["M9", 241.6, 246.8], ["M9", 241.6, 248.4], ["M9", 241.6, 250.0], ["M9", 241.6, 251.6], ["M9", 241.6, 253.2], ["M9", 241.6, 254.8], ["M9", 241.6, 256.4], ["M9", 25.6, 283.6], ["M9", 25.6, 285.2], ["M9", 25.6, 286.8], ["M9", 25.6, 288.4], ["M9", 25.6, 290.0], ["M9", 25.6, 291.6], ["M9", 25.6, 293.2], ["M9", 25.6, 294.8], ["M9", 25.6, 296.4], ["M9", 25.6, 298.0], ["M9", 25.6, 299.6], ["M9", 68.8, 283.6], ["M9", 68.8, 285.2], ["M9", 68.8, 286.8], ["M9", 68.8, 288.4], ["M9", 68.8, 290.0], ["M9", 68.8, 291.6], ["M9", 68.8, 293.2], ["M9", 68.8, 294.8], ["M9", 68.8, 296.4], ["M9", 68.8, 298.0], ["M9", 68.8, 299.6], ["M9", 112.0, 283.6], ["M9", 112.0, 285.2], ["M9", 112.0, 286.8], ["M9", 112.0, 288.4], ["M9", 112.0, 290.0], ["M9", 112.0, 291.6], ["M9", 112.0, 293.2], ["M9", 112.0, 294.8], ["M9", 112.0, 296.4], ["M9", 112.0, 298.0], ["M9", 112.0, 299.6], ["M9", 155.2, 283.6], ["M9", 155.2, 285.2], ["M9", 155.2, 286.8], ["M9", 155.2, 288.4], ["M9", 155.2, 290.0], ["M9", 155.2, 291.6], ["M9", 155.2, 293.2], ["M9", 155.2, 294.8], ["M9", 155.2, 296.4], ["M9", 155.2, 298.0], ["M9", 155.2, 299.6], ["M9", 198.4, 283.6], ["M9", 198.4, 285.2], ["M9", 198.4, 286.8], ["M9", 198.4, 288.4], ["M9", 198.4, 290.0], ["M9", 198.4, 291.6], ["M9", 198.4, 293.2], ["M9", 198.4, 294.8], ["M9", 198.4, 296.4], ["M9", 198.4, 298.0], ["M9", 198.4, 299.6], ["M9", 241.6, 283.6], ["M9", 241.6, 285.2], ["M9", 241.6, 286.8], ["M9", 241.6, 288.4], ["M9", 241.6, 290.0], ["M9", 241.6, 291.6], ["M9", 241.6, 293.2], ["M9", 241.6, 294.8], ["M9", 241.6, 296.4], ["M9", 241.6, 298.0], ["M9", 241.6, 299.6], ["M9", 25.6, 326.8], ["M9", 25.6, 328.4], ["M9", 25.6, 330.0], ["M9", 25.6, 331.6], ["M9", 25.6, 333.2], ["M9", 25.6, 334.8], ["M9", 25.6, 336.4], ["M9", 25.6, 338.0], ["M9", 25.6, 339.6], ["M9", 25.6, 341.2], ["M9", 25.6, 342.8], ["M9", 68.8, 326.8], ["M9", 68.8, 328.4], ["M9", 68.8, 330.0], ["M9", 68.8, 331.6], ["M9", 68.8, 333.2], ["M9", 68.8, 334.8], ["M9", 68.8, 336.4], ["M9", 68.8, 338.0], ["M9", 68.8, 339.6], ["M9", 68.8, 341.2], ["M9", 68.8, 342.8], ["M9", 112.0, 326.8], ["M9", 112.0, 328.4], ["M9", 112.0, 330.0], ["M9", 112.0, 331.6], ["M9", 112.0, 333.2], ["M9", 112.0, 334.8], ["M9", 112.0, 336.4], ["M9", 112.0, 338.0], ["M9", 112.0, 339.6], ["M9", 112.0, 341.2], ["M9", 112.0, 342.8], ["M9", 155.2, 326.8], ["M9", 155.2, 328.4], ["M9", 155.2, 330.0], ["M9", 155.2, 331.6], ["M9", 155.2, 333.2], ["M9", 155.2, 334.8], ["M9", 155.2, 336.4], ["M9", 155.2, 338.0], ["M9", 155.2, 339.6], ["M9", 155.2, 341.2], ["M9", 155.2, 342.8], ["M9", 198.4, 326.8], ["M9", 198.4, 328.4], ["M9", 198.4, 330.0], ["M9", 198.4, 331.6], ["M9", 198.4, 333.2], ["M9", 198.4, 334.8], ["M9", 198.4, 336.4], ["M9", 198.4, 338.0], ["M9", 198.4, 339.6], ["M9", 198.4, 341.2], ["M9", 198.4, 342.8], ["M9", 241.6, 326.8], ["M9", 241.6, 328.4], ["M9", 241.6, 330.0], ["M9", 241.6, 331.6], ["M9", 241.6, 333.2], ["M9", 241.6, 334.8], ["M9", 241.6, 336.4], ["M9", 241.6, 338.0], ["M9", 241.6, 339.6], ["M9", 241.6, 341.2], ["M9", 241.6, 342.8], ["M9", 25.6, 370.0], ["M9", 25.6, 371.6], ["M9", 25.6, 373.2], ["M9", 25.6, 374.8], ["M9", 25.6, 376.4], ["M9", 25.6, 378.0], ["M9", 25.6, 379.6], ["M9", 25.6, 381.2], ["M9", 25.6, 382.8], ["M9", 25.6, 384.4], ["M9", 25.6, 386.0], ["M9", 68.8, 370.0], ["M9", 68.8, 371.6], ["M9", 68.8, 373.2], ["M9", 68.8, 374.8], ["M9", 68.8, 376.4], ["M9", 68.8, 378.0], ["M9", 68.8, 379.6], ["M9", 68.8, 381.2], ["M9", 68.8, 382.8], ["M9", 68.8, 384.4], ["M9", 68.8, 386.0], ["M9", 112.0, 370.0], ["M9", 112.0, 371.6], ["M9", 112.0, 373.2], ["M9", 112.0, 374.8], ["M9", 112.0, 376.4], ["M9", 112.0, 378.0], ["M9", 112.0, 379.6], ["M9", 112.0, 381.2], ["M9", 112.0, 382.8], ["M9", 112.0, 384.4], ["M9", 112.0, 386.0], ["M9", 155.2, 370.0], ["M9", 155.2, 371.6], ["M9", 155.2, 373.2], ["M9", 155.2, 374.8], ["M9", 155.2, 376.4], ["M9", 155.2, 378.0], ["M9", 155.2, 379.6], ["M9", 155.2, 381.2], ["M9", 155.2, 382.8], ["M9", 155.2, 384.4], ["M9", 155.2, 386.0], ["M9", 198.4, 370.0], ["M9", 198.4, 371.6], ["M9", 198.4, 373.2], ["M9", 198.4, 374.8], ["M9", 198.4, 376.4], ["M9", 198.4, 378.0], ["M9", 198.4, 379.6], ["M9", 198.4, 381.2], ["M9", 198.4, 382.8], ["M9", 198.4, 384.4], ["M9", 198.4, 386.0], ["M9", 241.6, 370.0], ["M9", 241.6, 371.6], ["M9", 241.6, 373.2], ["M9", 241.6, 374.8], ["M9", 241.6, 376.4], ["M9", 241.6, 378.0], ["M9", 241.6, 379.6], ["M9", 241.6, 381.2], ["M9", 241.6, 382.8], ["M9", 241.6, 384.4], ["M9", 241.6, 386.0], ["M9", 25.6, 413.2], ["M9", 25.6, 414.8], ["M9", 25.6, 416.4], ["M9", 25.6, 418.0], ["M9", 25.6, 419.6], ["M9", 25.6, 421.2], ["M9", 25.6, 422.8], ["M9", 25.6, 424.4], ["M9", 25.6, 426.0], ["M9", 25.6, 427.6], ["M9", 25.6, 429.2], ["M9", 68.8, 413.2], ["M9", 68.8, 414.8], ["M9", 68.8, 416.4], ["M9", 68.8, 418.0], ["M9", 68.8, 419.6], ["M9", 68.8, 421.2], ["M9", 68.8, 422.8], ["M9", 68.8, 424.4], ["M9", 68.8, 426.0], ["M9", 68.8, 427.6], ["M9", 68.8, 429.2], ["M9", 112.0, 413.2], ["M9", 112.0, 414.8], ["M9", 112.0, 416.4], ["M9", 112.0, 418.0], ["M9", 112.0, 419.6], ["M9", 112.0, 421.2], ["M9", 112.0, 422.8], ["M9", 112.0, 424.4], ["M9", 112.0, 426.0], ["M9", 112.0, 427.6], ["M9", 112.0, 429.2], ["M9", 155.2, 413.2], ["M9", 155.2, 414.8], ["M9", 155.2, 416.4], ["M9", 155.2, 418.0], ["M9", 155.2, 419.6], ["M9", 155.2, 421.2], ["M9", 155.2, 422.8], ["M9", 155.2, 424.4], ["M9", 155.2, 426.0], ["M9", 155.2, 427.6], ["M9", 155.2, 429.2], ["M9", 198.4, 413.2], ["M9", 198.4, 414.8], ["M9", 198.4, 416.4], ["M9", 198.4, 418.0], ["M9", 198.4, 419.6], ["M9", 198.4, 421.2], ["M9", 198.4, 422.8], ["M9", 198.4, 424.4], ["M9", 198.4, 426.0], ["M9", 198.4, 427.6], ["M9", 198.4, 429.2], ["M9", 241.6, 413.2], ["M9", 241.6, 414.8], ["M9", 241.6, 416.4], ["M9", 241.6, 418.0], ["M9", 241.6, 419.6], ["M9", 241.6, 421.2], ["M9", 241.6, 422.8], ["M9", 241.6, 424.4], ["M9", 241.6, 426.0], ["M9", 241.6, 427.6], ["M9", 241.6, 429.2], ["M9", 25.6, 456.4], ["M9", 25.6, 458.0], ["M9", 25.6, 459.6], ["M9", 25.6, 461.2], ["M9", 25.6, 462.8], ["M9", 25.6, 464.4], ["M9", 25.6, 466.0], ["M9", 25.6, 467.6], ["M9", 25.6, 469.2], ["M9", 25.6, 470.8], ["M9", 25.6, 472.4], ["M9", 68.8, 456.4], ["M9", 68.8, 458.0], ["M9", 68.8, 459.6], ["M9", 68.8, 461.2], ["M9", 68.8, 462.8], ["M9", 68.8, 464.4], ["M9", 68.8, 466.0], ["M9", 68.8, 467.6], ["M9", 68.8, 469.2], ["M9", 68.8, 470.8], ["M9", 68.8, 472.4], ["M9", 112.0, 456.4], ["M9", 112.0, 458.0], ["M9", 112.0, 459.6], ["M9", 112.0, 461.2], ["M9", 112.0, 462.8], ["M9", 112.0, 464.4], ["M9", 112.0, 466.0], ["M9", 112.0, 467.6], ["M9", 112.0, 469.2], ["M9", 112.0, 470.8], ["M9", 112.0, 472.4], ["M9", 155.2, 456.4], ["M9", 155.2, 458.0], ["M9", 155.2, 459.6], ["M9", 155.2, 461.2], ["M9", 155.2, 462.8], ["M9", 155.2, 464.4], ["M9", 155.2, 466.0], ["M9", 155.2, 467.6], ["M9", 155.2, 469.2], ["M9", 155.2, 470.8], ["M9", 155.2, 472.4], ["M9", 198.4, 456.4], ["M9", 198.4, 458.0], ["M9", 198.4, 459.6], ["M9", 198.4, 461.2], ["M9", 198.4, 462.8], ["M9", 198.4, 464.4], ["M9", 198.4, 466.0], ["M9", 198.4, 467.6], ["M9", 198.4, 469.2], ["M9", 198.4, 470.8], ["M9", 198.4, 472.4], ["M9", 241.6, 456.4], ["M9", 241.6, 458.0], ["M9", 241.6, 459.6], ["M9", 241.6, 461.2], ["M9", 241.6, 462.8], ["M9", 241.6, 464.4], ["M9", 241.6, 466.0], ["M9", 241.6, 467.6], ["M9", 241.6, 469.2], ["M9", 241.6, 470.8], ["M9", 241.6, 472.4], ["M9", 25.6, 499.6], ["M9", 25.6, 501.2], ["M9", 25.6, 502.8], ["M9", 25.6, 504.4], ["M9", 25.6, 506.0], ["M9", 25.6, 507.6], ["M9", 25.6, 509.2], ["M9", 25.6, 510.8], ["M9", 25.6, 512.4], ["M9", 25.6, 514.0], ["M9", 25.6, 515.6], ["M9", 68.8, 499.6], ["M9", 68.8, 501.2], ["M9", 68.8, 502.8], ["M9", 68.8, 504.4], ["M9", 68.8, 506.0], ["M9", 68.8, 507.6], ["M9", 68.8, 509.2], ["M9", 68.8, 510.8], ["M9", 68.8, 512.4], ["M9", 68.8, 514.0], ["M9", 68.8, 515.6], ["M9", 112.0, 499.6], ["M9", 112.0, 501.2], ["M9", 112.0, 502.8], ["M9", 112.0, 504.4], ["M9", 112.0, 506.0], ["M9", 112.0, 507.6], ["M9", 112.0, 509.2], ["M9", 112.0, 510.8], ["M9", 112.0, 512.4], ["M9", 112.0, 514.0], ["M9", 112.0, 515.6], ["M9", 155.2, 499.6], ["M9", 155.2, 501.2], ["M9", 155.2, 502.8], ["M9", 155.2, 504.4], ["M9", 155.2, 506.0], ["M9", 155.2, 507.6], ["M9", 155.2, 509.2], ["M9", 155.2, 510.8], ["M9", 155.2, 512.4], ["M9", 155.2, 514.0], ["M9", 155.2, 515.6], ["M9", 198.4, 499.6], ["M9", 198.4, 501.2], ["M9", 198.4, 502.8], ["M9", 198.4, 504.4], ["M9", 198.4, 506.0], ["M9", 198.4, 507.6], ["M9", 198.4, 509.2], ["M9", 198.4, 510.8], ["M9", 198.4, 512.4], ["M9", 198.4, 514.0], ["M9", 198.4, 515.6], ["M9", 241.6, 499.6], ["M9", 241.6, 501.2], ["M9", 241.6, 502.8], ["M9", 241.6, 504.4], ["M9", 241.6, 506.0], ["M9", 241.6, 507.6], ["M9", 241.6, 509.2], ["M9", 241.6, 510.8], ["M9", 241.6, 512.4], ["M9", 241.6, 514.0], ["M9", 241.6, 515.6]]
