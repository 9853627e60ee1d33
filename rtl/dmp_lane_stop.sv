module dmp_lane_stop (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic        snapshot_completed,
  input  logic [15:0] held_conflicts,
  input  logic [15:0] held_saturations
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h01;
  localparam logic [7:0] ADDRESS_CONFLICTS = 8'h02;
  localparam logic [7:0] ADDRESS_SATURATIONS = 8'h03;

  // stop register
  logic        stop_valid;
  logic [15:0] stop_data;
  logic        data_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_valid <= 1'b0;
      data_word <= 1'b0;
    end else begin
      stop_valid <= in_valid;
      data_word <= stop_valid & ~data_word;
    end
  end

  always_ff @(posedge clk) begin
    stop_data <= in_data;
  end

  // header: take the access at hop 0, else count the hop down
  logic       header;
  logic       header_done;
  logic [3:0] header_hop;
  logic       hit;

  assign header = stop_valid & ~data_word;
  assign header_done = stop_data[10];
  assign header_hop = stop_data[15:12];
  assign hit = ~header_done & (header_hop == 4'd0);

  logic       access;
  logic       access_write;
  logic [7:0] access_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
    end else begin
      access <= header & hit;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= stop_data[11];
    access_address <= stop_data[7:0];
  end

  // register reads
  logic        snapshot_pending;
  logic [15:0] ring_conflicts;
  logic [15:0] ring_saturations;
  logic [15:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_STATUS: read_value = {15'd0, snapshot_pending};
      ADDRESS_CONFLICTS: read_value = ring_conflicts;
      ADDRESS_SATURATIONS: read_value = ring_saturations;
      default: read_value = 16'd0;
    endcase
  end

  logic [15:0] next_data;

  always_comb begin
    if (header & hit) begin
      next_data = stop_data | 16'h0400;
    end else if (header & ~header_done) begin
      next_data = {header_hop - 4'd1, stop_data[11:0]};
    end else if (stop_valid & data_word & access & ~access_write) begin
      next_data = read_value;
    end else begin
      next_data = stop_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stop_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

  // status snapshot
  logic snapshot_start;
  logic snapshot_acknowledged;
  logic snapshot_load;
  logic snapshot_clock;

  assign snapshot_start = stop_valid & data_word & access & access_write & (access_address == ADDRESS_SNAPSHOT);

  // verilator lint_off PINCONNECTEMPTY
  dmp_handshake_request u_snapshot (
    .clk          (clk),
    .reset        (reset),
    .start        (snapshot_start),
    .acknowledge  (snapshot_acknowledge),
    .request      (snapshot_request),
    .pending      (snapshot_pending),
    .busy         (),
    .acknowledged (snapshot_acknowledged)
  );
  // verilator lint_on PINCONNECTEMPTY

  // the held counts are stable from before the acknowledge rose
  assign snapshot_load = snapshot_acknowledged & snapshot_completed;

  // completed crosses unsynchronized, so it must hold while an acknowledge can qualify it
  snapshot_completed_held: assert property (@(posedge clk) disable iff (reset)
    !snapshot_acknowledged || (snapshot_completed == $past(snapshot_completed)));

  dmp_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load),
    .clear   (reset),
    .scan_en (scan_en),
    .gclk    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (reset) begin
      ring_conflicts <= 16'd0;
      ring_saturations <= 16'd0;
    end else if (snapshot_load) begin
      ring_conflicts <= held_conflicts;
      ring_saturations <= held_saturations;
    end
  end

endmodule
