# Engine top, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable is held low in functional mode; shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low, so the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cons_hdr_req_ready cons_hdr_rsp_valid cons_hdr_rsp_data[*] cons_pay_req_ready cons_pay_rsp_valid cons_pay_rsp_data[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source [file join [file dirname [info script]] mean_arrival.tcl]
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# host interface, adjacent: doorbell, descriptor read, translation, invalidation
set host_in [get_ports {db_valid db_data[*] dr_req_ready dr_rsp_valid dr_rsp_data[*] tr_req_ready
  tr_cpl_valid tr_cpl_data[*] inv_req_valid inv_req_data[*] inv_cpl_ready}]
set_input_delay {*}$core -max 400 $host_in
set_input_delay {*}$core -min 0 $host_in
set host_out [get_ports {db_ready dr_req_valid dr_req_data[*] dr_rsp_ready tr_req_valid tr_req_data[*]
  tr_cpl_ready inv_req_ready inv_cpl_valid inv_cpl_data[*]}]
set_output_delay {*}$core -max 400 $host_out
set_output_delay {*}$core -min 0 $host_out

# consume channels, across the die
set consume_in [get_ports {cons_hdr_req_valid cons_hdr_req_qid[*] cons_hdr_rsp_ready
  cons_pay_req_valid cons_pay_req_qid[*] cons_pay_rsp_ready}]
set_input_delay {*}$core -max 500 $consume_in
set_input_delay {*}$core -min 0 $consume_in
set consume_out [get_ports {cons_hdr_req_ready cons_hdr_rsp_valid cons_hdr_rsp_data[*]
  cons_pay_req_ready cons_pay_rsp_valid cons_pay_rsp_data[*]}]
set_output_delay {*}$core -max 500 $consume_out
set_output_delay {*}$core -min 0 $consume_out

# register ring
set ring_in [get_ports {rr_in_valid rr_in_data[*] rr_out_ready}]
set_input_delay {*}$ring -max 1800 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {rr_in_ready rr_out_valid rr_out_data[*]}]
set_output_delay {*}$ring -max 1800 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# test ports: even chains in core_clk, odd chains in ring_clk
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set ring_scan_in [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set_input_delay {*}$ring -max 500 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]
set_output_delay {*}$ring -max 500 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# resets
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# Both resets assert asynchronously and reach only their synchronizer's flops
# while scan mode is low. Their release is bounded to one core period from the
# pin, and the synchronizer takes the metastability. The input delay counts
# from a reference register, whose clock latency stays in the arrival under
# -ignore_clock_latency, so each bound gets its clock's latest mean arrival on
# top (0 before the tree).
proc latest_mean_arrival {clock} {
  if {[catch {mean_clock_arrival $clock} latest]} {
    set latest 0.0
    foreach corner {ss ff} {
      set latest [expr {max($latest, [mean_clock_arrival $clock $corner])}]
    }
  }
  return $latest
}
set_max_delay -ignore_clock_latency [expr {1000 + [latest_mean_arrival core_clk]}] -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {1000 + [latest_mean_arrival ring_clk]}] -from [get_ports ring_rst_n]
# The release is asynchronous to both clocks, so there is no hold relation.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock domain crossings
# The top's ring node and registers run on ring_clk alone, so the only
# crossing in the top is the status for its ring register (slots gathering,
# core up), which enters ring_clk through a two-flop synchronizer. Every path
# from core_clk to ring_clk is one of these bits, bounded to one core period
# from the launching clock pin.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked across asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
