module dmp_handshake_request (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic pending,
  output logic busy,
  output logic acknowledged
);

  logic acknowledge_synced;
  logic accepted;

  dmp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign busy = request | acknowledge_synced;
  assign accepted = start & ~busy;
  assign acknowledged = request & acknowledge_synced;

  // request falls once the acknowledge is seen, and a reset drops it
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (accepted) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // pending stays clear after a reset even while the acknowledge is still high
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (accepted) begin
      pending <= 1'b1;
    end else if (~busy) begin
      pending <= 1'b0;
    end
  end

endmodule
