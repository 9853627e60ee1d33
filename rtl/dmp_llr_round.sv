module dmp_llr_round (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_end,
  input  logic [2:0]       qm,
  input  logic [9:0]       scramble,
  input  logic [4:0][19:0] level_i,
  input  logic [4:0][19:0] level_q,
  output logic             llr_valid,
  output logic             llr_end,
  output logic             llr_saturated,
  output logic [59:0]      llr
);

  // round, saturate to -31..+31, descramble
  logic [9:0][5:0] value;
  logic [9:0]      clipped;
  logic [9:0]      in_use;

  for (genvar index = 0; index < 10; index++) begin : g_llr
    // even LLRs come from the I axis and odd ones from the Q axis
    logic [19:11]      source;
    logic signed [8:0] rounded;
    logic [5:0]        limited;

    if (index % 2 == 0) begin : g_even
      assign source = level_i[index / 2][19:11];
    end else begin : g_odd
      assign source = level_q[index / 2][19:11];
    end

    assign rounded = {source[19], source[19:12]} + {8'd0, source[11]};
    assign clipped[index] = (rounded > 9'sd31) | (rounded < -9'sd31);
    assign in_use[index] = 4'(index) < {qm, 1'b0};

    always_comb begin
      if (rounded > 9'sd31) begin
        limited = 6'd31;
      end else if (rounded < -9'sd31) begin
        limited = -6'd31;
      end else begin
        limited = rounded[5:0];
      end
    end

    always_comb begin
      if (~in_use[index]) begin
        value[index] = 6'd0;
      end else if (scramble[index]) begin
        value[index] = -limited;
      end else begin
        value[index] = limited;
      end
    end
  end

  logic llr_clock;

  dmp_clock_gate u_llr_gate (
    .clk     (clk),
    .enable  (in_valid),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (llr_clock)
  );

  always_ff @(posedge llr_clock) begin
    llr <= value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
      llr_end <= 1'b0;
      llr_saturated <= 1'b0;
    end else begin
      llr_valid <= in_valid;
      llr_end <= in_end;
      llr_saturated <= in_valid & |(clipped & in_use);
    end
  end

endmodule
