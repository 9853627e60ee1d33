module dmp_top #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                eq_valid,
  output logic                eq_ready,
  input  logic [12*LANES-1:0] eq_i,
  input  logic [12*LANES-1:0] eq_q,
  input  logic [8*LANES-1:0]  eq_sinr,
  // bits 31:24 are reserved and never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]         eq_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic                cw_valid,
  input  logic                cw_ready,
  output logic [60*LANES-1:0] cw_llr,
  output logic [3:0]          cw_count,
  output logic [2:0]          cw_qm,
  output logic [2:0]          cw_context,
  output logic                cw_first,
  output logic                cw_last,
  output logic                cw_codeword_first,
  output logic                cw_codeword_last,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [2:0]          scan_in,
  output logic [2:0]          scan_out
);

  localparam int BEAT_BITS = 32 * LANES + 24;
  // the records of every beat still in flight when room falls fit above this count
  localparam int RECORD_LIMIT = 22;

  logic                        reset;
  logic                        lane_reset_n;
  logic                        port_reset;
  logic                        ring_reset;
  logic                        lane_ring_reset_n;
  logic                        ring_port_reset;

  logic                        room;
  logic                        beat_valid;
  logic [BEAT_BITS-1:0]        beat;
  logic                        take;

  logic                        copy;
  logic [7:0]                  copy_mask;
  logic                        at_boundary;
  logic                        configured;
  logic                        request;
  logic                        acknowledge;
  logic [7:0][30:0]            cinit;
  logic [7:0][2:0]             mode_qm;
  logic [7:0][1:0]             mode_layers;
  logic [7:0][11:0]            even_mask;
  logic [7:0][11:0]            odd_mask;
  logic [7:0][3:0]             ptrs;
  logic [7:0]                  apply_mask;
  logic                        apply_profiles;
  logic [7:0][11:0]            profile_even;
  logic [7:0][11:0]            profile_odd;
  logic [7:0][3:0]             profile_ptrs;
  logic [7:0][30:0]            pending_cinit;
  logic [7:0][2:0]             pending_qm;
  logic [7:0][1:0]             pending_layers;

  logic [7:0]                  outstanding;
  logic                        unit_idle;
  logic                        sweeping;
  logic [LANES-1:0]            gold_valid;
  logic [2:0]                  gold_context;
  logic [61:0]                 gold_state;

  logic                        r1_valid;
  logic [LANES-1:0][31:0]      r1_slot;
  logic [LANES-1:0]            r1_data;
  logic                        r1_sym_first;
  logic                        r1_sym_last;
  logic                        r1_cw_first;
  logic                        r1_cw_last;
  logic [2:0]                  r1_context;
  logic [2:0]                  r1_qm;

  logic [LANES-1:0]            re_valid;
  logic [LANES-1:0][31:0]      re_slot;
  logic [LANES-1:0][2:0]       re_qm;
  logic [LANES-1:0][2:0]       re_context;
  logic [LANES-1:0]            re_restart;
  logic [LANES-1:0]            re_symbol_end;

  logic                        start_push;
  logic [10:0]                 start_record;
  logic                        start_pop;
  logic [10:0]                 start_head;
  logic [5:0]                  start_count;
  logic                        count_push;
  logic [13:0]                 count_record;
  logic [13:0]                 symbol_count;
  logic                        count_pop;
  logic [13:0]                 count_head;
  logic [13:0]                 count_second;
  logic [5:0]                  count_count;

  logic [LANES-1:0]            word_valid;
  logic [LANES-1:0][127:0]     word_data;
  logic [LANES-1:0]            word_credit;
  logic [LANES-1:0]            bank_ready;
  logic [LANES-1:0]            bank_ready_seen;
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0][59:0]      head_llr;
  logic [LANES-1:0]            head_last;
  logic [LANES-1:0]            consume;
  logic                        output_room;

  logic                        d1_valid;
  logic [60*LANES-1:0]         d1_llr;
  logic [3:0]                  d1_count;
  logic [2:0]                  d1_qm;
  logic [2:0]                  d1_context;
  logic                        d1_first;
  logic                        d1_last;
  logic                        d1_codeword_first;
  logic                        d1_codeword_last;

  logic [LANES:0]              ring_valid;
  logic [LANES:0][15:0]        ring_data;
  logic [LANES:0][2:0]         scan_chain;

  // resets
  dmp_reset_sync u_main_reset (
    .clk          (clk),
    .pin_n        (rst_n),
    .scan_mode    (scan_mode),
    .reset        (reset),
    .lane_reset_n (lane_reset_n),
    .port_reset   (port_reset)
  );

  dmp_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .pin_n        (ring_rst_n),
    .scan_mode    (scan_mode),
    .reset        (ring_reset),
    .lane_reset_n (lane_ring_reset_n),
    .port_reset   (ring_port_reset)
  );

  // ingress
  always_ff @(posedge clk) begin
    bank_ready_seen <= bank_ready;
  end

  assign room = (&bank_ready_seen) & ~sweeping
                & (start_count <= 6'(RECORD_LIMIT)) & (count_count <= 6'(RECORD_LIMIT));

  dmp_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .eq_valid   (eq_valid),
    .eq_i       (eq_i),
    .eq_q       (eq_q),
    .eq_sinr    (eq_sinr),
    .eq_desc    (eq_desc[23:0]),
    .eq_ready   (eq_ready),
    .room       (room),
    .take       (take),
    .head_valid (beat_valid),
    .head       (beat)
  );

  // tagger
  dmp_tagger #(
    .LANES (LANES)
  ) u_tagger (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .take           (take),
    .copy           (copy),
    .copy_mask      (copy_mask),
    .pending_qm     (pending_qm),
    .pending_layers (pending_layers),
    .profile_even   (profile_even),
    .profile_odd    (profile_odd),
    .profile_ptrs   (profile_ptrs),
    .outstanding    (outstanding),
    .at_boundary    (at_boundary),
    .r1_valid       (r1_valid),
    .r1_slot        (r1_slot),
    .r1_data        (r1_data),
    .r1_sym_first   (r1_sym_first),
    .r1_sym_last    (r1_sym_last),
    .r1_cw_first    (r1_cw_first),
    .r1_cw_last     (r1_cw_last),
    .r1_context     (r1_context),
    .r1_qm          (r1_qm)
  );

  dmp_distribute #(
    .LANES (LANES)
  ) u_distribute (
    .clk           (clk),
    .reset         (reset),
    .r1_valid      (r1_valid),
    .r1_slot       (r1_slot),
    .r1_data       (r1_data),
    .r1_sym_first  (r1_sym_first),
    .r1_sym_last   (r1_sym_last),
    .r1_cw_first   (r1_cw_first),
    .r1_cw_last    (r1_cw_last),
    .r1_context    (r1_context),
    .r1_qm         (r1_qm),
    .re_valid      (re_valid),
    .re_slot       (re_slot),
    .re_qm         (re_qm),
    .re_context    (re_context),
    .re_restart    (re_restart),
    .re_symbol_end (re_symbol_end),
    .start_push    (start_push),
    .start_record  (start_record),
    .count_push    (count_push),
    .count_record  (count_record),
    .symbol_count  (symbol_count)
  );

  // scrambling start states
  dmp_state_unit #(
    .LANES (LANES)
  ) u_state_unit (
    .clk           (clk),
    .reset         (reset),
    .copy          (copy),
    .copy_mask     (copy_mask),
    .copy_cinit    (cinit),
    .copy_qm       (mode_qm),
    .pending_cinit (pending_cinit),
    .pending_qm    (pending_qm),
    .outstanding   (outstanding),
    .idle          (unit_idle),
    .sweeping      (sweeping),
    .gold_valid    (gold_valid),
    .gold_context  (gold_context),
    .gold_state    (gold_state)
  );

  // lanes in ring order
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[LANES];

  dmp_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .re_valid       (re_valid[0]),
    .re_i           (re_slot[0][11:0]),
    .re_q           (re_slot[0][23:12]),
    .re_sinr        (re_slot[0][31:24]),
    .re_qm          (re_qm[0]),
    .re_context     (re_context[0]),
    .re_restart     (re_restart[0]),
    .re_symbol_end  (re_symbol_end[0]),
    .gold_valid     (gold_valid[0]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[0]),
    .word_credit    (word_credit[0]),
    .bank_ready     (bank_ready[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  dmp_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .re_valid       (re_valid[1]),
    .re_i           (re_slot[1][11:0]),
    .re_q           (re_slot[1][23:12]),
    .re_sinr        (re_slot[1][31:24]),
    .re_qm          (re_qm[1]),
    .re_context     (re_context[1]),
    .re_restart     (re_restart[1]),
    .re_symbol_end  (re_symbol_end[1]),
    .gold_valid     (gold_valid[1]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[1]),
    .word_credit    (word_credit[1]),
    .bank_ready     (bank_ready[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  dmp_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .re_valid       (re_valid[2]),
    .re_i           (re_slot[2][11:0]),
    .re_q           (re_slot[2][23:12]),
    .re_sinr        (re_slot[2][31:24]),
    .re_qm          (re_qm[2]),
    .re_context     (re_context[2]),
    .re_restart     (re_restart[2]),
    .re_symbol_end  (re_symbol_end[2]),
    .gold_valid     (gold_valid[2]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[2]),
    .word_data      (word_data[2]),
    .word_credit    (word_credit[2]),
    .bank_ready     (bank_ready[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  dmp_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .re_valid       (re_valid[3]),
    .re_i           (re_slot[3][11:0]),
    .re_q           (re_slot[3][23:12]),
    .re_sinr        (re_slot[3][31:24]),
    .re_qm          (re_qm[3]),
    .re_context     (re_context[3]),
    .re_restart     (re_restart[3]),
    .re_symbol_end  (re_symbol_end[3]),
    .gold_valid     (gold_valid[3]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[3]),
    .word_data      (word_data[3]),
    .word_credit    (word_credit[3]),
    .bank_ready     (bank_ready[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  dmp_lane u_lane4 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .re_valid       (re_valid[4]),
    .re_i           (re_slot[4][11:0]),
    .re_q           (re_slot[4][23:12]),
    .re_sinr        (re_slot[4][31:24]),
    .re_qm          (re_qm[4]),
    .re_context     (re_context[4]),
    .re_restart     (re_restart[4]),
    .re_symbol_end  (re_symbol_end[4]),
    .gold_valid     (gold_valid[4]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[4]),
    .word_data      (word_data[4]),
    .word_credit    (word_credit[4]),
    .bank_ready     (bank_ready[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5])
  );

  dmp_lane u_lane5 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .re_valid       (re_valid[5]),
    .re_i           (re_slot[5][11:0]),
    .re_q           (re_slot[5][23:12]),
    .re_sinr        (re_slot[5][31:24]),
    .re_qm          (re_qm[5]),
    .re_context     (re_context[5]),
    .re_restart     (re_restart[5]),
    .re_symbol_end  (re_symbol_end[5]),
    .gold_valid     (gold_valid[5]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[5]),
    .word_data      (word_data[5]),
    .word_credit    (word_credit[5]),
    .bank_ready     (bank_ready[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6])
  );

  dmp_lane u_lane6 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .re_valid       (re_valid[6]),
    .re_i           (re_slot[6][11:0]),
    .re_q           (re_slot[6][23:12]),
    .re_sinr        (re_slot[6][31:24]),
    .re_qm          (re_qm[6]),
    .re_context     (re_context[6]),
    .re_restart     (re_restart[6]),
    .re_symbol_end  (re_symbol_end[6]),
    .gold_valid     (gold_valid[6]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[6]),
    .word_data      (word_data[6]),
    .word_credit    (word_credit[6]),
    .bank_ready     (bank_ready[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7])
  );

  dmp_lane u_lane7 (
    .clk            (clk),
    .rst_n          (lane_reset_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .re_valid       (re_valid[7]),
    .re_i           (re_slot[7][11:0]),
    .re_q           (re_slot[7][23:12]),
    .re_sinr        (re_slot[7][31:24]),
    .re_qm          (re_qm[7]),
    .re_context     (re_context[7]),
    .re_restart     (re_restart[7]),
    .re_symbol_end  (re_symbol_end[7]),
    .gold_valid     (gold_valid[7]),
    .gold_context   (gold_context),
    .gold_state     (gold_state),
    .word_valid     (word_valid[7]),
    .word_data      (word_data[7]),
    .word_credit    (word_credit[7]),
    .bank_ready     (bank_ready[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8])
  );

  // symbol records
  dmp_fifo #(
    .WIDTH        (11),
    .ADDRESS_BITS (5)
  ) u_start_records (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (start_push),
    .push_data (start_record),
    .pop       (start_pop),
    .head      (start_head),
    // verilator lint_off PINCONNECTEMPTY
    .second    (),
    // verilator lint_on PINCONNECTEMPTY
    .count     (start_count)
  );

  dmp_fifo #(
    .WIDTH        (14),
    .ADDRESS_BITS (5)
  ) u_count_records (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (count_push),
    .push_data (count_record),
    .pop       (count_pop),
    .head      (count_head),
    .second    (count_second),
    .count     (count_count)
  );

  // staging of the pushed bank words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging
    dmp_staging u_staging (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .word_valid  (word_valid[lane]),
      .word_data   (word_data[lane]),
      .consume     (consume[lane]),
      .head_valid  (head_valid[lane]),
      .head_llr    (head_llr[lane]),
      .head_last   (head_last[lane]),
      .word_credit (word_credit[lane])
    );
  end

  // crossbar and output
  dmp_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start_head        (start_head),
    .start_count       (start_count),
    .start_pop         (start_pop),
    .count_head        (count_head),
    .count_second      (count_second),
    .count_count       (count_count),
    .count_pop         (count_pop),
    .symbol_count      (symbol_count),
    .head_valid        (head_valid),
    .head_llr          (head_llr),
    .head_last         (head_last),
    .consume           (consume),
    .room              (output_room),
    .d1_valid          (d1_valid),
    .d1_llr            (d1_llr),
    .d1_count          (d1_count),
    .d1_qm             (d1_qm),
    .d1_context        (d1_context),
    .d1_first          (d1_first),
    .d1_last           (d1_last),
    .d1_codeword_first (d1_codeword_first),
    .d1_codeword_last  (d1_codeword_last)
  );

  dmp_output #(
    .LANES (LANES)
  ) u_output (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .d1_valid          (d1_valid),
    .d1_llr            (d1_llr),
    .d1_count          (d1_count),
    .d1_qm             (d1_qm),
    .d1_context        (d1_context),
    .d1_first          (d1_first),
    .d1_last           (d1_last),
    .d1_codeword_first (d1_codeword_first),
    .d1_codeword_last  (d1_codeword_last),
    .room              (output_room),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_llr            (cw_llr),
    .cw_count          (cw_count),
    .cw_qm             (cw_qm),
    .cw_context        (cw_context),
    .cw_first          (cw_first),
    .cw_last           (cw_last),
    .cw_codeword_first (cw_codeword_first),
    .cw_codeword_last  (cw_codeword_last)
  );

  // control ring and configuration apply
  dmp_top_stop #(
    .LANES (LANES)
  ) u_top_stop (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .port_reset     (ring_port_reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .out_valid      (ring_valid[0]),
    .out_data       (ring_data[0]),
    .cinit          (cinit),
    .mode_qm        (mode_qm),
    .mode_layers    (mode_layers),
    .even_mask      (even_mask),
    .odd_mask       (odd_mask),
    .ptrs           (ptrs),
    .apply_mask     (apply_mask),
    .apply_profiles (apply_profiles),
    .request        (request),
    .acknowledge    (acknowledge),
    .configured     (configured)
  );

  dmp_apply u_apply (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request        (request),
    .acknowledge    (acknowledge),
    .cinit          (cinit),
    .mode_qm        (mode_qm),
    .mode_layers    (mode_layers),
    .even_mask      (even_mask),
    .odd_mask       (odd_mask),
    .ptrs           (ptrs),
    .apply_mask     (apply_mask),
    .apply_profiles (apply_profiles),
    .at_boundary    (at_boundary),
    .unit_idle      (unit_idle),
    .copy           (copy),
    .copy_mask      (copy_mask),
    .configured     (configured),
    .profile_even   (profile_even),
    .profile_odd    (profile_odd),
    .profile_ptrs   (profile_ptrs),
    .pending_cinit  (pending_cinit),
    .pending_qm     (pending_qm),
    .pending_layers (pending_layers)
  );

  // a restart never meets a start-state load of its context at the lane pins, in that cycle or the next
  logic       load_seen;
  logic [2:0] load_seen_context;

  always_ff @(posedge clk) begin
    load_seen <= |gold_valid;
    load_seen_context <= gold_context;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_interlock
    logic restart;
    logic load_now;
    logic load_before;

    assign restart = re_restart[lane] & (re_valid[lane] | re_symbol_end[lane]);
    assign load_now = (|gold_valid) & (gold_context == re_context[lane]);
    assign load_before = load_seen & (load_seen_context == re_context[lane]);

    assert property (@(posedge clk) disable iff (reset) !(restart & (load_now | load_before)));
  end

  // ring return register
  always_ff @(posedge ring_clk) begin
    if (ring_reset | ring_port_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_valid[LANES];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[LANES];
  end

endmodule
