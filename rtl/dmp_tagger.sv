module dmp_tagger #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = 32 * LANES + 24
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    beat_valid,
  input  logic [BEAT_BITS-1:0]    beat,
  output logic                    take,
  input  logic                    copy,
  input  logic [7:0]              copy_mask,
  input  logic [7:0][2:0]         pending_qm,
  input  logic [7:0][1:0]         pending_layers,
  input  logic [7:0][11:0]        profile_even,
  input  logic [7:0][11:0]        profile_odd,
  input  logic [7:0][3:0]         profile_ptrs,
  input  logic [7:0]              outstanding,
  output logic                    at_boundary,
  output logic                    r1_valid,
  output logic [LANES-1:0][31:0]  r1_slot,
  output logic [LANES-1:0]        r1_data,
  output logic                    r1_sym_first,
  output logic                    r1_sym_last,
  output logic                    r1_cw_first,
  output logic                    r1_cw_last,
  output logic [2:0]              r1_context,
  output logic [2:0]              r1_qm
);

  logic             sym_first;
  logic             sym_last;
  logic             cw_first;
  logic             cw_last;
  logic [2:0]       context_field;
  logic [2:0]       profile_field;
  logic [3:0]       count_field;
  logic [3:0]       first_sc;
  logic [1:0]       first_layer;
  logic             rb0_odd;
  logic             rb0_ptrs;
  logic             rb1_odd;
  logic             rb1_ptrs;

  logic [7:0][2:0]  active_qm;
  logic [7:0][1:0]  active_layers;
  logic [7:0]       pending_valid;

  logic [2:0]       sym_context;
  logic [2:0]       sym_qm;
  logic [1:0]       sym_layers;
  logic [11:0]      sym_even;
  logic [11:0]      sym_odd;
  logic [3:0]       sym_ptrs;

  logic             first;
  logic             cut;
  logic             promote;
  logic             interlock;
  logic [2:0]       beat_context;
  logic [2:0]       beat_qm;
  logic [1:0]       beat_layers;
  logic [11:0]      beat_even;
  logic [11:0]      beat_odd;
  logic [3:0]       beat_ptrs;
  logic [11:0]      ptrs_onehot;
  logic [11:0]      rb0_holes;
  logic [11:0]      rb1_holes;
  logic [23:0]      hole_window;
  logic [LANES-1:0] hole;

  // descriptor fields
  assign sym_first = beat[BEAT_BITS-24];
  assign sym_last = beat[BEAT_BITS-23];
  assign cw_first = beat[BEAT_BITS-22];
  assign cw_last = beat[BEAT_BITS-21];
  assign context_field = beat[BEAT_BITS-20 +: 3];
  assign profile_field = beat[BEAT_BITS-17 +: 3];
  assign count_field = beat[BEAT_BITS-14 +: 4];
  assign first_sc = beat[BEAT_BITS-10 +: 4];
  assign first_layer = beat[BEAT_BITS-6 +: 2];
  assign rb0_odd = beat[BEAT_BITS-4];
  assign rb0_ptrs = beat[BEAT_BITS-3];
  assign rb1_odd = beat[BEAT_BITS-2];
  assign rb1_ptrs = beat[BEAT_BITS-1];

  // a beat at a symbol boundary starts a symbol, and a sym_first inside a symbol first closes it with a
  // cycle that carries the end of the symbol and no RE, so that every symbol gets both its records
  assign first = sym_first | at_boundary;
  assign cut = beat_valid & sym_first & ~at_boundary;

  // settings of the beat
  assign promote = first & cw_first & pending_valid[context_field];
  assign beat_context = first ? context_field : sym_context;

  always_comb begin
    beat_qm = sym_qm;
    beat_layers = sym_layers;
    beat_even = sym_even;
    beat_odd = sym_odd;
    beat_ptrs = sym_ptrs;
    if (first) begin
      beat_qm = promote ? pending_qm[context_field] : active_qm[context_field];
      beat_layers = promote ? pending_layers[context_field] : active_layers[context_field];
      beat_even = profile_even[profile_field];
      beat_odd = profile_odd[profile_field];
      beat_ptrs = profile_ptrs[profile_field];
    end
  end

  // a codeword start waits for its context's start-state loads
  assign interlock = first & cw_first & outstanding[context_field];
  assign take = beat_valid & ~copy & ~interlock & ~cut;

  // holes of the two resource blocks the beat can reach
  always_comb begin
    ptrs_onehot = '0;
    if (beat_ptrs < 4'd12) begin
      ptrs_onehot[beat_ptrs] = 1'b1;
    end
  end

  assign rb0_holes = (rb0_odd ? beat_odd : beat_even) | (rb0_ptrs ? ptrs_onehot : 12'd0);
  assign rb1_holes = (rb1_odd ? beat_odd : beat_even) | (rb1_ptrs ? ptrs_onehot : 12'd0);
  assign hole_window = {rb1_holes, rb0_holes} >> first_sc;

  // slot j lies (first_layer + j) div Nl subcarriers after slot 0
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [4:0] layer_sum;
      logic [4:0] offset;
      layer_sum = 5'(first_layer) + 5'(j);
      case (beat_layers)
        2'd0: offset = layer_sum;
        2'd1: offset = layer_sum >> 1;
        2'd2: offset = layer_sum / 5'd3;
        default: offset = layer_sum >> 2;
      endcase
      hole[j] = hole_window[offset] | (sym_last & (4'(j) >= count_field));
    end
  end

  // per-context settings
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 8; c++) begin
        active_qm[c] <= 3'd1;
        active_layers[c] <= 2'd0;
      end
      pending_valid <= '0;
    end else begin
      if (copy) begin
        pending_valid <= pending_valid | copy_mask;
      end
      if (take & promote) begin
        active_qm[context_field] <= pending_qm[context_field];
        active_layers[context_field] <= pending_layers[context_field];
        pending_valid[context_field] <= 1'b0;
      end
    end
  end

  // symbol settings held from the first beat
  always_ff @(posedge clk) begin
    if (take & first) begin
      sym_context <= context_field;
      sym_qm <= beat_qm;
      sym_layers <= beat_layers;
      sym_even <= beat_even;
      sym_odd <= beat_odd;
      sym_ptrs <= beat_ptrs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_boundary <= 1'b1;
    end else if (take) begin
      at_boundary <= sym_last;
    end else if (cut) begin
      at_boundary <= 1'b1;
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= take | cut;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      r1_slot[j] <= {beat[24*LANES + 8*j +: 8], beat[12*LANES + 12*j +: 12], beat[12*j +: 12]};
    end
    r1_data <= ~hole & {LANES{take}};
    r1_sym_first <= first & ~cut;
    r1_sym_last <= sym_last | cut;
    r1_cw_first <= first & cw_first & ~cut;
    r1_cw_last <= cw_last;
    r1_context <= cut ? sym_context : beat_context;
    r1_qm <= cut ? sym_qm : beat_qm;
  end

  assert property (@(posedge clk) disable iff (reset) !(copy & take));
  assert property (@(posedge clk) disable iff (reset) !(take & first & cw_first & outstanding[context_field]));
  assert property (@(posedge clk) disable iff (reset) !(copy & cut));

endmodule
