module dmp_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable_first,
  input  logic        enable_second,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [7:0]  scale,
  output logic [19:0] scaled_i,
  output logic [19:0] scaled_q
);

  // one carry-save step: three terms in, sum and carry out
  function automatic logic [1:0][19:0] compress(input logic [19:0] first, input logic [19:0] second, input logic [19:0] third);
    logic [1:0][19:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // the eight partial products of a 12 x 8 product reduced to two terms
  function automatic logic [1:0][19:0] reduce(input logic [11:0] value, input logic [7:0] multiplier);
    logic [19:0]      extended;
    logic [7:0][19:0] partial;
    logic [1:0][19:0] level_a;
    logic [1:0][19:0] level_b;
    logic [1:0][19:0] level_c;
    logic [1:0][19:0] level_d;
    logic [1:0][19:0] level_e;
    logic [1:0][19:0] level_f;
    extended = {{8{value[11]}}, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = multiplier[bit_index] ? (extended << bit_index) : 20'd0;
    end
    level_a = compress(partial[0], partial[1], partial[2]);
    level_b = compress(partial[3], partial[4], partial[5]);
    level_c = compress(level_a[0], level_a[1], level_b[0]);
    level_d = compress(level_b[1], partial[6], partial[7]);
    level_e = compress(level_c[0], level_c[1], level_d[0]);
    level_f = compress(level_e[0], level_e[1], level_d[1]);
    return level_f;
  endfunction

  logic first_clock;
  logic second_clock;

  dmp_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (enable_first),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  dmp_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (enable_second),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  // first stage: carry-save products
  logic [1:0][19:0] redundant_i;
  logic [1:0][19:0] redundant_q;

  always_ff @(posedge first_clock) begin
    redundant_i <= reduce(in_i, scale);
    redundant_q <= reduce(in_q, scale);
  end

  // second stage: carry-propagate sum
  always_ff @(posedge second_clock) begin
    scaled_i <= redundant_i[0] + redundant_i[1];
    scaled_q <= redundant_q[0] + redundant_q[1];
  end

endmodule
