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

  // an acknowledge without work leaves completed alone, because the other side may still be taking an
  // acknowledge of the same request from before the reset. completed clears only once the request is low.
  always_ff @(posedge clk) begin
    if (~request_synced) begin
      completed <= 1'b0;
    end else if (~reset & active & done) begin
      completed <= 1'b1;
    end
  end

endmodule
