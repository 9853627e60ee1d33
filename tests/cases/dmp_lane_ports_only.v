// the lane's ports without its logic, which flat timing must refuse in place of the lane's netlist
module dmp_lane (clk, rst_n, ring_clk, ring_rst_n, scan_en, scan_in, scan_out, re_valid, re_i, re_q, re_sinr, re_qm,
  re_context, re_restart, re_symbol_end, gold_valid, gold_context, gold_state, word_valid, word_data, word_credit,
  bank_ready, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input re_valid;
  input [11:0] re_i;
  input [11:0] re_q;
  input [7:0] re_sinr;
  input [2:0] re_qm;
  input [2:0] re_context;
  input re_restart;
  input re_symbol_end;
  input gold_valid;
  input [2:0] gold_context;
  input [61:0] gold_state;
  output word_valid;
  output [127:0] word_data;
  input word_credit;
  output bank_ready;
  input ring_in_valid;
  input [15:0] ring_in_data;
  output ring_out_valid;
  output [15:0] ring_out_data;
endmodule
