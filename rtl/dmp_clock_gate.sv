module dmp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic clear,
  input  logic scan_en,
  output logic gclk
);

  // the domain's synchronous reset opens the gate, so flops behind it see the reset
  logic cell_enable;

  assign cell_enable = enable | clear;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
