module dmp_lane_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        conflict,
  input  logic        saturated,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic        snapshot_completed,
  output logic [15:0] held_conflicts,
  output logic [15:0] held_saturations
);

  // event counters, stopping at 0xFFFF
  logic [15:0] conflicts;
  logic [15:0] saturations;

  always_ff @(posedge clk) begin
    if (reset) begin
      conflicts <= 16'd0;
    end else if (conflict & (conflicts != 16'hFFFF)) begin
      conflicts <= conflicts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturations <= 16'd0;
    end else if (saturated & (saturations != 16'hFFFF)) begin
      saturations <= saturations + 16'd1;
    end
  end

  // snapshot copy, taken as soon as the request is seen
  logic snapshot_active;
  logic held_clock;

  dmp_handshake_response u_snapshot (
    .clk         (clk),
    .reset       (reset),
    .request     (snapshot_request),
    .done        (snapshot_active),
    .active      (snapshot_active),
    .acknowledge (snapshot_acknowledge),
    .completed   (snapshot_completed)
  );

  dmp_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (snapshot_active),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_conflicts <= conflicts;
    held_saturations <= saturations;
  end

endmodule
