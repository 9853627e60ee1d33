module dmp_pwl (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [4:1]       enable,
  input  logic [11:0]      in_i,
  input  logic [11:0]      in_q,
  input  logic [7:0]       scale,
  input  logic [19:0]      scaled_i,
  input  logic [19:0]      scaled_q,
  output logic [4:0][19:0] level_i,
  output logic [4:0][19:0] level_q
);

  // L_k equals s times a piecewise-linear function of the raw axis value, so the sign of each
  // level follows from the raw value. Each level is then one sum of the scaled value, with the
  // product of the earlier signs, and a term built from the thresholds ahead of time.

  function automatic logic [11:0] fold_small(input logic [11:0] value, input logic [11:0] threshold);
    return value[11] ? (threshold + value) : (threshold - value);
  endfunction

  function automatic logic [19:0] add_signed(input logic [19:0] term, input logic [19:0] value, input logic negate);
    return term + (value ^ {20{negate}}) + {19'd0, negate};
  endfunction

  logic [4:1] stage_clock;

  for (genvar stage = 1; stage <= 4; stage++) begin : g_gate
    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable[stage]),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  // scale through stages 1 and 2
  logic [2:1][7:0] scale_stage;

  always_ff @(posedge stage_clock[1]) begin
    scale_stage[1] <= scale;
  end

  always_ff @(posedge stage_clock[2]) begin
    scale_stage[2] <= scale_stage[1];
  end

  logic [19:0] threshold_1_second;
  logic [19:0] threshold_2_second;
  logic [19:0] threshold_3_second;
  logic [19:0] threshold_1_third;
  logic [19:0] threshold_4_third;

  assign threshold_1_second = {2'd0, scale_stage[1], 10'd0};
  assign threshold_2_second = {3'd0, scale_stage[1], 9'd0};
  assign threshold_3_second = {4'd0, scale_stage[1], 8'd0};
  assign threshold_1_third = {2'd0, scale_stage[2], 10'd0};
  assign threshold_4_third = {5'd0, scale_stage[2], 7'd0};

  logic [1:0][11:0]      raw;
  logic [1:0][19:0]      scaled;
  logic [1:0][4:0][19:0] level;

  assign raw = {in_q, in_i};
  assign scaled = {scaled_q, scaled_i};
  assign level_i = level[0];
  assign level_q = level[1];

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    // stage 1: signs of levels 0 and 1, small level 2
    logic [11:0] small_1;
    logic [11:0] small_2;
    logic [1:0]  negative_first;
    logic [11:0] small_2_first;

    assign small_1 = fold_small(raw[axis], 12'd1024);
    assign small_2 = fold_small(small_1, 12'd512);

    always_ff @(posedge stage_clock[1]) begin
      negative_first <= {small_1[11], raw[axis][11]};
      small_2_first <= small_2;
    end

    // stage 2: signs of levels 2 and 3, terms of levels 2 and 3
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] small_3;
    // verilator lint_on UNUSEDSIGNAL
    logic [19:0] term_2;
    logic [19:0] term_3;
    logic [3:0]  negative_second;
    logic [19:0] term_2_second;
    logic [19:0] term_3_second;

    assign small_3 = fold_small(small_2_first, 12'd256);
    assign term_2 = negative_first[1] ? (threshold_2_second + threshold_1_second) : (threshold_2_second - threshold_1_second);
    assign term_3 = small_2_first[11] ? (threshold_3_second + term_2) : (threshold_3_second - term_2);

    always_ff @(posedge stage_clock[2]) begin
      negative_second <= {small_3[11], small_2_first[11], negative_first};
      term_2_second <= term_2;
      term_3_second <= term_3;
    end

    // the scaled value enters with sign +1 or -1, the product of the earlier slopes
    logic [4:1] negate;

    assign negate[1] = ~negative_second[0];
    assign negate[2] = negate[1] ^ ~negative_second[1];
    assign negate[3] = negate[2] ^ ~negative_second[2];
    assign negate[4] = negate[3] ^ ~negative_second[3];

    // stage 3: levels 1 and 2, term of level 4
    logic [19:0] term_4;
    logic [2:0][19:0] level_third;
    logic [19:0] term_3_third;
    logic [19:0] term_4_third;
    logic [4:3]  negate_third;

    assign term_4 = negative_second[3] ? (threshold_4_third + term_3_second) : (threshold_4_third - term_3_second);

    always_ff @(posedge stage_clock[3]) begin
      level_third[0] <= scaled[axis];
      level_third[1] <= add_signed(threshold_1_third, scaled[axis], negate[1]);
      level_third[2] <= add_signed(term_2_second, scaled[axis], negate[2]);
      term_3_third <= term_3_second;
      term_4_third <= term_4;
      negate_third <= negate[4:3];
    end

    // stage 4: levels 3 and 4
    always_ff @(posedge stage_clock[4]) begin
      level[axis][2:0] <= level_third;
      level[axis][3] <= add_signed(term_3_third, level_third[0], negate_third[3]);
      level[axis][4] <= add_signed(term_4_third, level_third[0], negate_third[4]);
    end
  end

endmodule
