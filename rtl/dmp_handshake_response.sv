module dmp_handshake_response (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic done,
  output logic active,
  output logic acknowledge,
  output logic completed
);

  logic request_synced;
  logic armed;

  dmp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // a request already high when the reset ends is acknowledged without work
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (~request_synced) begin
      armed <= 1'b1;
    end
  end

  assign active = request_synced & armed & ~acknowledge;

  // a falling request cancels work that is still waiting
  logic rising;

  assign rising = request_synced & ~acknowledge & (~armed | (active & done));

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (~request_synced) begin
      acknowledge <= 1'b0;
    end else if (rising) begin
      acknowledge <= 1'b1;
    end
  end

  // completed changes only as the acknowledge rises, so the other side can read it with the acknowledge
  always_ff @(posedge clk) begin
    if (~reset & rising) begin
      completed <= active & done;
    end
  end

endmodule
