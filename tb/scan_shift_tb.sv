`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 3;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP
  dmp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dmp_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverting [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [1 << 17];
  logic [CHAINS-1:0] expected;
  int length0, length1, length2;
  int inverting0, inverting1, inverting2;
  int bits;
  int cycles;
  int failed;
  int index;

  initial begin
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 512;
    end
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("inverting0=%d", inverting0) ||
        !$value$plusargs("length1=%d", length1) || !$value$plusargs("inverting1=%d", inverting1) ||
        !$value$plusargs("length2=%d", length2) || !$value$plusargs("inverting2=%d", inverting2)) begin
      $display("scan_shift: FAIL, a chain has no length or sense");
      $finish;
    end
    length = '{length0, length1, length2};
    inverting = '{inverting0[0], inverting1[0], inverting2[0]};
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      state[chain] = 32'h1 + 32'h9e3779b9 * (chain + 1);
      cycles = (length[chain] + bits > cycles) ? length[chain] + bits : cycles;
    end
    if (cycles > $size(sent)) begin
      $display("scan_shift: FAIL, %0d cycles are more than the bench holds", cycles);
      $finish;
    end

    // shift
    // scan_in changes and scan_out is sampled at the falling edge, half a period from the capture.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #HALF_PERIOD;
      clk = 1'b1;
      ring_clk = 1'b1;
      #HALF_PERIOD;
      clk = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle + 1 - length[chain];
        if (index >= 0 && index < bits) begin
          expected = sent[index];
          compared[chain]++;
          if (scan_out[chain] !== (expected[chain] ^ inverting[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d came out as %b after %0d cycles, expected %b", chain, index, scan_out[chain],
                       cycle + 1, expected[chain] ^ inverting[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != bits) begin
        failed++;
      end
    end
    $display("scan_shift: %s, %0d of %0d chains failed", failed != 0 ? "FAIL" : "PASS", failed, CHAINS);
    $finish;
  end

endmodule
