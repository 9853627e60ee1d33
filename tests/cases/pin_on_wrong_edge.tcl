# the lane's settings with the ring input moved to the east edge, which check_floorplan must refuse
source flow/settings/dmp_lane.tcl
set pin_groups {
  south inputs {re_valid re_i* re_q* re_sinr* re_qm* re_context* re_restart re_symbol_end gold_valid gold_context* gold_state* rst_n scan_en}
  south tap {clk}
  south outputs {ring_clk ring_rst_n word_valid word_data* bank_ready word_credit}
  west side {scan_in*}
  east side {ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_out*}
}
