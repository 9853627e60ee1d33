module dmp_output #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,
  input  logic                   d1_valid,
  input  logic [60*LANES-1:0]    d1_llr,
  input  logic [3:0]             d1_count,
  input  logic [2:0]             d1_qm,
  input  logic [2:0]             d1_context,
  input  logic                   d1_first,
  input  logic                   d1_last,
  input  logic                   d1_codeword_first,
  input  logic                   d1_codeword_last,
  output logic                   room,
  output logic                   cw_valid,
  input  logic                   cw_ready,
  output logic [60*LANES-1:0]    cw_llr,
  output logic [3:0]             cw_count,
  output logic [2:0]             cw_qm,
  output logic [2:0]             cw_context,
  output logic                   cw_first,
  output logic                   cw_last,
  output logic                   cw_codeword_first,
  output logic                   cw_codeword_last
);

  localparam int LLR_BITS = 60 * LANES;
  localparam int BEAT_BITS = LLR_BITS + 14;

  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] skid [2];
  logic [1:0]           skid_count;
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 skid_empty;
  logic                 load;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic [1:0]           entry_clock;
  logic [BEAT_BITS-1:0] next_beat;
  logic                 offer;

  assign beat = {d1_codeword_last, d1_codeword_first, d1_last, d1_first, d1_context, d1_qm, d1_count, d1_llr};

  // two-entry skid, written from the drain whatever cw_ready does
  assign skid_empty = (skid_count == 2'd0);
  assign room = (skid_count + 2'(d1_valid)) <= 2'd1;
  assign load = ~cw_valid | cw_ready;
  assign bypass = load & skid_empty;
  assign push = d1_valid & ~bypass;
  assign pop = load & ~skid_empty;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (d1_valid & (write_pointer == 1'(k))),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clock[k])
    );

    logic [BEAT_BITS-1:0] entry;

    always_ff @(posedge entry_clock[k]) begin
      entry <= beat;
    end

    assign skid[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push & ~pop) begin
        skid_count <= skid_count + 2'd1;
      end else if (pop & ~push) begin
        skid_count <= skid_count - 2'd1;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // output register
  assign next_beat = skid_empty ? beat : skid[read_pointer];
  assign offer = d1_valid | ~skid_empty;

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      cw_valid <= 1'b0;
    end else if (load) begin
      cw_valid <= offer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cw_count <= 4'd0;
      cw_qm <= 3'd0;
      cw_context <= 3'd0;
      cw_first <= 1'b0;
      cw_last <= 1'b0;
      cw_codeword_first <= 1'b0;
      cw_codeword_last <= 1'b0;
    end else if (load & offer) begin
      {cw_codeword_last, cw_codeword_first, cw_last, cw_first, cw_context, cw_qm, cw_count} <=
        next_beat[BEAT_BITS-1:LLR_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (load & offer) begin
      cw_llr <= next_beat[LLR_BITS-1:0];
    end
  end

  assert property (@(posedge clk) disable iff (reset) !push || pop || skid_count != 2'd2);
  assert property (@(posedge clk) disable iff (reset) !d1_valid || skid_count != 2'd2);

endmodule
