module dmp_reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic scan_mode,
  output logic reset,
  output logic lane_reset_n,
  output logic port_reset
);

  logic pin_synced_n;
  logic source_n;

  dmp_sync #(
    .WIDTH (1)
  ) u_stages (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_synced_n)
  );

  // test mode takes the pin directly so that the reset is controllable during capture
  assign source_n = scan_mode ? pin_n : pin_synced_n;

  // port flops clear from here, a cycle before the reset register reaches the logic behind them, so
  // that no port transfers while that logic is in reset
  assign port_reset = ~source_n;

  // registered copies for the top and the lanes
  always_ff @(posedge clk) begin
    reset <= ~source_n;
    lane_reset_n <= source_n;
  end

endmodule
