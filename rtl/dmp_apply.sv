module dmp_apply (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              request,
  output logic              acknowledge,
  input  logic [7:0][30:0]  cinit,
  input  logic [7:0][2:0]   mode_qm,
  input  logic [7:0][1:0]   mode_layers,
  input  logic [7:0][11:0]  even_mask,
  input  logic [7:0][11:0]  odd_mask,
  input  logic [7:0][3:0]   ptrs,
  input  logic [7:0]        apply_mask,
  input  logic              apply_profiles,
  input  logic              at_boundary,
  input  logic              unit_idle,
  output logic              copy,
  output logic [7:0]        copy_mask,
  output logic              configured,
  output logic [7:0][11:0]  profile_even,
  output logic [7:0][11:0]  profile_odd,
  output logic [7:0][3:0]   profile_ptrs,
  output logic [7:0][30:0]  pending_cinit,
  output logic [7:0][2:0]   pending_qm,
  output logic [7:0][1:0]   pending_layers
);

  logic active;
  logic profile_clock;

  dmp_handshake_response u_response (
    .clk         (clk),
    .reset       (reset),
    .request     (request),
    .done        (copy),
    .active      (active),
    .acknowledge (acknowledge),
    // verilator lint_off PINCONNECTEMPTY
    .completed   ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // copy at a symbol boundary once the previous loads have gone out
  assign copy = active & at_boundary & unit_idle;
  assign copy_mask = apply_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 1'b0;
    end else if (copy) begin
      configured <= 1'b1;
    end
  end

  // active profiles
  dmp_clock_gate u_profile_gate (
    .clk     (clk),
    .enable  (copy & apply_profiles),
    .clear   (reset),
    .scan_en (scan_en),
    .gclk    (profile_clock)
  );

  always_ff @(posedge profile_clock) begin
    if (reset) begin
      profile_even <= '0;
      profile_odd <= '0;
      profile_ptrs <= {8{4'hf}};
    end else begin
      profile_even <= even_mask;
      profile_odd <= odd_mask;
      profile_ptrs <= ptrs;
    end
  end

  // pending context settings
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic context_clock;

    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (copy & apply_mask[c]),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (context_clock)
    );

    logic [30:0] entry_cinit;
    logic [2:0]  entry_qm;
    logic [1:0]  entry_layers;

    always_ff @(posedge context_clock) begin
      entry_cinit <= cinit[c];
      entry_qm <= mode_qm[c];
      entry_layers <= mode_layers[c];
    end

    assign pending_cinit[c] = entry_cinit;
    assign pending_qm[c] = entry_qm;
    assign pending_layers[c] = entry_layers;
  end

endmodule
