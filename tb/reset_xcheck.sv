module reset_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.8138;
  localparam real RING_PERIOD = 10.0;
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;
  localparam int RING_CHECK_CYCLES = 30;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic eq_valid;
  logic eq_ready;
  logic [95:0] eq_i;
  logic [95:0] eq_q;
  logic [63:0] eq_sinr;
  logic [31:0] eq_desc;
  logic cw_valid;
  logic cw_ready;
  logic [479:0] cw_llr;
  logic [3:0] cw_count;
  logic [2:0] cw_qm;
  logic [2:0] cw_context;
  logic cw_first;
  logic cw_last;
  logic cw_codeword_first;
  logic cw_codeword_last;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  dmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .eq_sinr(eq_sinr),
    .eq_desc(eq_desc),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_llr(cw_llr),
    .cw_count(cw_count),
    .cw_qm(cw_qm),
    .cw_context(cw_context),
    .cw_first(cw_first),
    .cw_last(cw_last),
    .cw_codeword_first(cw_codeword_first),
    .cw_codeword_last(cw_codeword_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // control inputs are static and known, data inputs stay unknown while nothing is offered
  initial begin
    eq_valid = 1'b0;
    eq_i = 'x;
    eq_q = 'x;
    eq_sinr = 'x;
    eq_desc = 'x;
    cw_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
  end

  int failures = 0;
  int ready_cycles = 0;
  bit main_checking = 1'b0;
  bit ring_checking = 1'b0;

  wire [13:0] main_controls = {eq_ready, cw_valid, cw_count, cw_first, cw_last, cw_codeword_first,
                               cw_codeword_last, cw_qm, cw_context};

  always @(posedge clk) begin
    if (main_checking && eq_ready === 1'b1)
      ready_cycles = ready_cycles + 1;
    if (main_checking && $isunknown(main_controls)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XCHECK FAIL at %0t ns: eq_ready %b cw_valid %b cw_count %b cw_first %b cw_last %b cw_codeword_first %b cw_codeword_last %b cw_qm %b cw_context %b",
                 $realtime, eq_ready, cw_valid, cw_count, cw_first, cw_last, cw_codeword_first, cw_codeword_last,
                 cw_qm, cw_context);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking && $isunknown(ring_out_valid)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XCHECK FAIL at %0t ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
  end

  // both resets at their minimum length from power-up, checked from their last cycle on
  initial begin
`ifdef XCHECK_NO_RESET
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
`else
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
`endif
    fork
      begin
        repeat (MAIN_RESET_CYCLES - 1) @(negedge clk);
        main_checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CHECK_CYCLES) @(negedge clk);
        main_checking = 1'b0;
      end
      begin
        repeat (RING_RESET_CYCLES - 1) @(negedge ring_clk);
        ring_checking = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_CHECK_CYCLES) @(negedge ring_clk);
        ring_checking = 1'b0;
      end
    join

    // eq_ready rises once the start states of the reset configuration are loaded
    if (ready_cycles == 0) begin
      $display("XCHECK FAIL: eq_ready never rose after rst_n");
      failures = failures + 1;
    end
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d failures", failures);
      $fatal(1);
    end
    $display("XCHECK PASS: no control output unknown in %0d clk and %0d ring_clk cycles after both resets, eq_ready high in %0d",
             CHECK_CYCLES, RING_CHECK_CYCLES, ready_cycles);
    $finish;
  end

endmodule
