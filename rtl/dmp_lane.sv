module dmp_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]   scan_out,
  input  logic         re_valid,
  input  logic [11:0]  re_i,
  input  logic [11:0]  re_q,
  input  logic [7:0]   re_sinr,
  input  logic [2:0]   re_qm,
  input  logic [2:0]   re_context,
  input  logic         re_restart,
  input  logic         re_symbol_end,
  input  logic         gold_valid,
  input  logic [2:0]   gold_context,
  input  logic [61:0]  gold_state,
  output logic         word_valid,
  output logic [127:0] word_data,
  input  logic         word_credit,
  output logic         bank_ready,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // chains are stitched by the flow
  assign scan_out = 3'b000;

  // reset registers of both domains
  logic reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // the pins clear the port flops a cycle before the registers reach the logic behind them
  logic port_reset;
  logic ring_port_reset;

  assign port_reset = ~rst_n;
  assign ring_port_reset = ~ring_rst_n;

  // lane input flops
  logic        input_valid;
  logic        input_end;
  logic        input_restart;
  logic [2:0]  input_qm;
  logic [2:0]  input_context;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic [7:0]  input_sinr;
  logic        load_valid;
  logic [2:0]  load_context;
  logic [61:0] load_state;
  logic        credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_end <= 1'b0;
      load_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      input_valid <= re_valid;
      input_end <= re_symbol_end;
      load_valid <= gold_valid;
      credit <= word_credit;
    end
  end

  always_ff @(posedge clk) begin
    input_restart <= re_restart;
    input_qm <= re_qm;
    input_context <= re_context;
    input_i <= re_i;
    input_q <= re_q;
    input_sinr <= re_sinr;
    load_context <= gold_context;
    load_state <= gold_state;
  end

  // control pipeline, stages 1 to 4
  logic [4:1]      stage_valid;
  logic [4:1]      stage_end;
  logic [4:1][2:0] stage_qm;
  logic [4:3][9:0] stage_scramble;
  logic [9:0]      scramble;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], input_valid};
      stage_end <= {stage_end[3:1], input_end};
    end
  end

  always_ff @(posedge clk) begin
    stage_qm <= {stage_qm[3:1], input_qm};
    stage_scramble <= {stage_scramble[3], scramble};
  end

  // descrambling sequence, ready in stage 2
  dmp_gold_lane u_gold (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .re_valid     (input_valid),
    .re_end       (input_end),
    .re_restart   (input_restart),
    .re_context   (input_context),
    .re_qm        (input_qm),
    .load_valid   (load_valid),
    .load_context (load_context),
    .load_state   (load_state),
    .scramble     (scramble)
  );

  // scaling, stages 1 and 2
  logic [19:0] scaled_i;
  logic [19:0] scaled_q;

  dmp_scale u_scale (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable_first  (input_valid),
    .enable_second (stage_valid[1]),
    .in_i          (input_i),
    .in_q          (input_q),
    .scale         (input_sinr),
    .scaled_i      (scaled_i),
    .scaled_q      (scaled_q)
  );

  // piecewise-linear LLRs, stages 1 to 4
  logic [4:0][19:0] level_i;
  logic [4:0][19:0] level_q;

  dmp_pwl u_pwl (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   ({stage_valid[3:1], input_valid}),
    .in_i     (input_i),
    .in_q     (input_q),
    .scale    (input_sinr),
    .scaled_i (scaled_i),
    .scaled_q (scaled_q),
    .level_i  (level_i),
    .level_q  (level_q)
  );

  // rounding, saturation and descrambling, stage 5
  logic        llr_valid;
  logic        llr_end;
  logic        llr_saturated;
  logic [59:0] llr;

  dmp_llr_round u_round (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (stage_valid[4]),
    .in_end        (stage_end[4]),
    .qm            (stage_qm[4]),
    .scramble      (stage_scramble[4]),
    .level_i       (level_i),
    .level_q       (level_q),
    .llr_valid     (llr_valid),
    .llr_end       (llr_end),
    .llr_saturated (llr_saturated),
    .llr           (llr)
  );

  // bank, write queue and push to the top
  logic conflict;

  dmp_bank u_bank (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .llr_valid  (llr_valid),
    .llr_end    (llr_end),
    .llr        (llr),
    .credit     (credit),
    .word_valid (word_valid),
    .word_data  (word_data),
    .bank_ready (bank_ready),
    .conflict   (conflict)
  );

  // counters and status snapshot
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic        snapshot_completed;
  logic [15:0] held_conflicts;
  logic [15:0] held_saturations;

  dmp_lane_status u_status (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .conflict             (conflict),
    .saturated            (llr_saturated),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_completed   (snapshot_completed),
    .held_conflicts       (held_conflicts),
    .held_saturations     (held_saturations)
  );

  // ring stop
  dmp_lane_stop u_stop (
    .clk                  (ring_clk),
    .reset                (ring_reset),
    .port_reset           (ring_port_reset),
    .scan_en              (scan_en),
    .in_valid             (ring_in_valid),
    .in_data              (ring_in_data),
    .out_valid            (ring_out_valid),
    .out_data             (ring_out_data),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_completed   (snapshot_completed),
    .held_conflicts       (held_conflicts),
    .held_saturations     (held_saturations)
  );

endmodule
