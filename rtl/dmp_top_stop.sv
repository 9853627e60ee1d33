module dmp_top_stop #(
  parameter int LANES = 8
) (
  input  logic              ring_clk,
  input  logic              ring_reset,
  input  logic              port_reset,
  input  logic              scan_en,
  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              out_valid,
  output logic [15:0]       out_data,
  output logic [7:0][30:0]  cinit,
  output logic [7:0][2:0]   mode_qm,
  output logic [7:0][1:0]   mode_layers,
  output logic [7:0][11:0]  even_mask,
  output logic [7:0][11:0]  odd_mask,
  output logic [7:0][3:0]   ptrs,
  output logic [7:0]        apply_mask,
  output logic              apply_profiles,
  output logic              request,
  input  logic              acknowledge,
  input  logic              configured
);

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY = 8'h02;
  localparam logic [7:0] CONTEXT_BASE = 8'h10;
  localparam logic [7:0] PROFILE_BASE = 8'h40;
  localparam logic [15:0] INFO = {8'h01, 4'd8, 4'(LANES)};

  logic        in_valid;
  logic [15:0] in_data;
  logic        word_valid;
  logic        data_phase;
  logic        access_hit;
  logic        access_write;
  logic [7:0]  access_address;
  logic        header_done;
  logic [3:0]  header_hop;
  logic        write_strobe;
  logic        locked;
  logic        start;
  logic        accepted;
  logic        pending;
  logic        busy;
  logic        configured_synced;
  logic [7:0]  context_offset;
  logic [7:0]  profile_offset;
  logic        context_hit;
  logic        profile_hit;
  logic [30:0] context_entry;
  logic [2:0]  context_qm;
  logic [1:0]  context_layers;
  logic [15:0] read_value;
  logic [15:0] next_data;

  // port capture
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  assign word_valid = in_valid & ~ring_reset;
  assign header_done = in_data[10];
  assign header_hop = in_data[15:12];

  // a header is followed by its data word
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_phase <= 1'b0;
      access_hit <= 1'b0;
    end else begin
      data_phase <= word_valid & ~data_phase;
      if (word_valid & ~data_phase) begin
        access_hit <= ~header_done & (header_hop == 4'd0);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_valid & ~data_phase) begin
      access_write <= in_data[11];
      access_address <= in_data[7:0];
    end
  end

  // register decode
  assign context_offset = access_address - CONTEXT_BASE;
  assign profile_offset = access_address - PROFILE_BASE;
  assign context_hit = (context_offset < 8'h20);
  assign profile_hit = (profile_offset < 8'h20);
  assign write_strobe = word_valid & data_phase & access_hit & access_write;
  assign locked = busy | pending;

  assign context_entry = cinit[context_offset[4:2]];
  assign context_qm = mode_qm[context_offset[4:2]];
  assign context_layers = mode_layers[context_offset[4:2]];

  always_comb begin
    read_value = 16'd0;
    if (access_address == ADDRESS_INFO) begin
      read_value = INFO;
    end else if (access_address == ADDRESS_STATUS) begin
      read_value = {14'd0, ~configured_synced, pending};
    end else if (context_hit) begin
      case (context_offset[1:0])
        2'd0: read_value = context_entry[15:0];
        2'd1: read_value = {1'b0, context_entry[30:16]};
        2'd2: read_value = {10'd0, context_layers, 1'b0, context_qm};
        default: read_value = 16'd0;
      endcase
    end else if (profile_hit) begin
      case (profile_offset[1:0])
        2'd0: read_value = {4'd0, even_mask[profile_offset[4:2]]};
        2'd1: read_value = {4'd0, odd_mask[profile_offset[4:2]]};
        2'd2: read_value = {12'd0, ptrs[profile_offset[4:2]]};
        default: read_value = 16'd0;
      endcase
    end
  end

  // header and data words leave changed only at the addressed stop
  always_comb begin
    next_data = in_data;
    if (~data_phase) begin
      if (~header_done & (header_hop == 4'd0)) begin
        next_data[10] = 1'b1;
      end else if (~header_done) begin
        next_data[15:12] = header_hop - 4'd1;
      end
    end else if (access_hit & ~access_write) begin
      next_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset | port_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= next_data;
  end

  // configuration registers, kept through both resets
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic [2:0] context_clock;
    logic [2:0] context_write;

    for (genvar field = 0; field < 3; field++) begin : g_field
      assign context_write[field] = write_strobe & ~locked & context_hit
                                    & (context_offset[4:0] == 5'(4 * c + field));

      dmp_clock_gate u_gate (
        .clk     (ring_clk),
        .enable  (context_write[field]),
        .clear   (1'b0),
        .scan_en (scan_en),
        .gclk    (context_clock[field])
      );
    end

    logic [15:0] cinit_low;
    logic [14:0] cinit_high;
    logic [2:0]  qm;
    logic [1:0]  layers;

    always_ff @(posedge context_clock[0]) begin
      cinit_low <= in_data;
    end

    always_ff @(posedge context_clock[1]) begin
      cinit_high <= in_data[14:0];
    end

    always_ff @(posedge context_clock[2]) begin
      qm <= in_data[2:0];
      layers <= in_data[5:4];
    end

    assign cinit[c] = {cinit_high, cinit_low};
    assign mode_qm[c] = qm;
    assign mode_layers[c] = layers;
  end

  for (genvar p = 0; p < 8; p++) begin : g_profile
    logic [2:0] profile_clock;
    logic [2:0] profile_write;

    for (genvar field = 0; field < 3; field++) begin : g_field
      assign profile_write[field] = write_strobe & ~locked & profile_hit
                                    & (profile_offset[4:0] == 5'(4 * p + field));

      dmp_clock_gate u_gate (
        .clk     (ring_clk),
        .enable  (profile_write[field]),
        .clear   (1'b0),
        .scan_en (scan_en),
        .gclk    (profile_clock[field])
      );
    end

    logic [11:0] even;
    logic [11:0] odd;
    logic [3:0]  subcarrier;

    always_ff @(posedge profile_clock[0]) begin
      even <= in_data[11:0];
    end

    always_ff @(posedge profile_clock[1]) begin
      odd <= in_data[11:0];
    end

    always_ff @(posedge profile_clock[2]) begin
      subcarrier <= in_data[3:0];
    end

    assign even_mask[p] = even;
    assign odd_mask[p] = odd;
    assign ptrs[p] = subcarrier;
  end

  // apply request
  assign start = write_strobe & (access_address == ADDRESS_APPLY);
  assign accepted = start & ~busy;

  always_ff @(posedge ring_clk) begin
    if (accepted) begin
      apply_mask <= in_data[7:0];
      apply_profiles <= in_data[8];
    end
  end

  dmp_handshake_request u_apply_request (
    .clk          (ring_clk),
    .reset        (ring_reset),
    .start        (start),
    .acknowledge  (acknowledge),
    .request      (request),
    .pending      (pending),
    .busy         (busy),
    // verilator lint_off PINCONNECTEMPTY
    .acknowledged ()
    // verilator lint_on PINCONNECTEMPTY
  );

  dmp_sync #(
    .WIDTH (1)
  ) u_configured_sync (
    .clk (ring_clk),
    .d   (configured),
    .q   (configured_synced)
  );

endmodule
