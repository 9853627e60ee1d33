module dmp_drain #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [10:0]            start_head,
  input  logic [5:0]             start_count,
  output logic                   start_pop,
  input  logic [13:0]            count_head,
  input  logic [13:0]            count_second,
  input  logic [5:0]             count_count,
  output logic                   count_pop,
  input  logic [13:0]            symbol_count,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][59:0] head_llr,
  input  logic [LANES-1:0]       head_last,
  output logic [LANES-1:0]       consume,
  input  logic                   room,
  output logic                   d1_valid,
  output logic [60*LANES-1:0]    d1_llr,
  output logic [3:0]             d1_count,
  output logic [2:0]             d1_qm,
  output logic [2:0]             d1_context,
  output logic                   d1_first,
  output logic                   d1_last,
  output logic                   d1_codeword_first,
  output logic                   d1_codeword_last
);

  logic                   current_valid;
  logic [2:0]             current_context;
  logic [2:0]             current_qm;
  logic                   current_codeword_first;
  logic                   current_codeword_last;
  logic [2:0]             rotation;
  logic                   first_beat;
  logic                   count_known;
  logic                   captured;
  logic [13:0]            captured_count;
  logic [13:0]            emitted;
  logic [13:0]            left;
  logic [3:0]             size;
  logic                   last;
  logic [LANES-1:0]       need;
  logic [13:0]            counted;
  logic                   ahead;

  logic                   start_present;
  logic                   count_present;
  logic                   count_second_present;
  logic                   fire;
  logic                   finishing;
  logic                   load;
  logic                   capture;
  logic [13:0]            remaining;
  logic [13:0]            remaining_after;
  logic [13:0]            left_after;
  logic [13:0]            new_left;
  logic                   new_known;
  logic [13:0]            left_next;
  logic [3:0]             size_next;
  logic                   last_next;
  logic [LANES-1:0]       need_next;
  logic [13:0]            bound;
  logic [13:0]            margin;
  logic                   ahead_next;
  logic [LANES-1:0][59:0] slot;
  logic [4:0][60*LANES-1:0] packed_by_code;
  logic [60*LANES-1:0]    packed_llr;
  logic [4:0]             pack_select;
  logic [LANES-1:0]       slot_clock;

  // REs in a beat with a given number left, and the lanes it takes them from
  function automatic logic [3:0] beat_size(input logic [13:0] count);
    return (count < 14'(LANES)) ? count[3:0] : 4'(LANES);
  endfunction

  function automatic logic [LANES-1:0] lane_mask(input logic [2:0] start, input logic [3:0] count);
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] offset;
      offset = 4'((lane >= int'(start)) ? lane - int'(start) : lane + LANES - int'(start));
      mask[lane] = (offset < count);
    end
    return mask;
  endfunction

  assign start_present = (start_count != 6'd0);
  assign count_present = (count_count != 6'd0);
  assign count_second_present = (count_count > 6'd1);

  // beat decision, from registered lane masks so that the loop through the staging stays short
  assign fire = current_valid & room & ahead & (&(head_valid | ~need));
  assign finishing = fire & last;
  assign load = (~current_valid | finishing) & start_present;
  assign consume = need & {LANES{fire}};
  assign start_pop = load;
  assign count_pop = finishing;

  // a count record that arrives while its symbol is drained is taken in two steps, capture and then
  // subtract. a beat in the cycle between is sent only when the record leaves REs after it.
  assign capture = current_valid & ~count_known & ~captured & count_present;
  assign remaining = captured_count - emitted;
  assign remaining_after = remaining - 14'(LANES);
  assign left_after = left - 14'(LANES);
  assign new_left = current_valid ? count_second : count_head;
  assign new_known = current_valid ? count_second_present : count_present;

  // while the count is unknown, a full beat waits until the tagger has counted an RE of the symbol
  // beyond it, so that the symbol's data never run out before its last beat. the tagger's count runs
  // many cycles ahead of the REs in staging, and it is the current symbol's whenever its record is absent.
  assign bound = count_present ? count_head : counted;
  assign margin = bound - emitted;

  always_comb begin
    if (load) begin
      ahead_next = new_known | (counted > 14'(LANES));
    end else if (count_known | captured) begin
      ahead_next = 1'b1;
    end else if (fire) begin
      ahead_next = margin > 14'(2 * LANES);
    end else begin
      ahead_next = margin > 14'(LANES);
    end
  end

  // next beat's count and lanes, each candidate formed from registers and chosen by the beat decision
  always_comb begin
    left_next = left;
    size_next = size;
    last_next = last;
    need_next = need;
    if (load) begin
      left_next = new_left;
      size_next = new_known ? beat_size(new_left) : 4'(LANES);
      last_next = new_known & (new_left <= 14'(LANES));
      need_next = new_known ? lane_mask(start_head[5:3], beat_size(new_left)) : {LANES{1'b1}};
    end else if (count_known & fire) begin
      left_next = left_after;
      size_next = beat_size(left_after);
      last_next = (left_after <= 14'(LANES));
      need_next = lane_mask(rotation, beat_size(left_after));
    end else if (captured) begin
      left_next = fire ? remaining_after : remaining;
      size_next = beat_size(left_next);
      last_next = (left_next <= 14'(LANES));
      need_next = lane_mask(rotation, beat_size(left_next));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      count_known <= 1'b0;
      captured <= 1'b0;
      last <= 1'b0;
      ahead <= 1'b0;
    end else begin
      captured <= capture;
      last <= last_next;
      ahead <= ahead_next;
      if (load) begin
        current_valid <= 1'b1;
        count_known <= new_known;
      end else if (finishing) begin
        current_valid <= 1'b0;
        count_known <= 1'b0;
      end else if (captured) begin
        count_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    left <= left_next;
    size <= size_next;
    need <= need_next;
    counted <= symbol_count;
    if (capture) begin
      captured_count <= count_head;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_context <= start_head[2:0];
      rotation <= start_head[5:3];
      current_qm <= start_head[8:6];
      for (int code = 1; code <= 5; code++) begin
        pack_select[code - 1] <= (start_head[8:6] == 3'(code));
      end
      current_codeword_first <= start_head[9];
      current_codeword_last <= start_head[10];
      first_beat <= 1'b1;
      emitted <= '0;
    end else if (fire) begin
      first_beat <= 1'b0;
      if (~count_known) begin
        emitted <= emitted + 14'(LANES);
      end
    end
  end

  // rotation into slot order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      int source;
      source = int'(rotation) + i;
      if (source >= LANES) begin
        source = source - LANES;
      end
      slot[i] = (4'(i) < size) ? head_llr[source] : 60'd0;
    end
  end

  // pack at 6 x Qm bits per RE, with a one-hot copy of the modulation code
  for (genvar code = 1; code <= 5; code++) begin : g_pack
    for (genvar i = 0; i < LANES; i++) begin : g_slot
      assign packed_by_code[code - 1][12*code*i +: 12*code] = slot[i][12*code-1:0];
    end

    if (12 * code < 60) begin : g_zero
      assign packed_by_code[code - 1][60*LANES-1:12*code*LANES] = '0;
    end
  end

  always_comb begin
    packed_llr = '0;
    for (int code = 0; code < 5; code++) begin
      packed_llr = packed_llr | (packed_by_code[code] & {60*LANES{pack_select[code]}});
    end
  end

  // one gate for each slot's 60 bits: behind a single gate the 480 registers took three buffer levels
  // more than the rest of the top's tree (top-rtl-13c), and came last in the clock skew over both levels
  for (genvar i = 0; i < LANES; i++) begin : g_slot
    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (current_valid & room),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (slot_clock[i])
    );

    logic [59:0] slot_llr;

    always_ff @(posedge slot_clock[i]) begin
      slot_llr <= packed_llr[60*i +: 60];
    end

    assign d1_llr[60*i +: 60] = slot_llr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    d1_count <= size;
    d1_qm <= current_qm;
    d1_context <= current_context;
    d1_first <= first_beat;
    d1_last <= last;
    d1_codeword_first <= current_codeword_first;
    d1_codeword_last <= current_codeword_last;
  end

  // a head that ends its lane's share of a symbol never arrives before the symbol's count record
  assert property (@(posedge clk) disable iff (reset) !(|(head_valid & head_last)) || count_present);
  assert property (@(posedge clk) disable iff (reset) !(captured & fire) || remaining > 14'(LANES));
  assert property (@(posedge clk) disable iff (reset) !(captured & (load | finishing)));
  assert property (@(posedge clk) disable iff (reset) !current_valid || count_known || (size == 4'(LANES) && !last));
  assert property (@(posedge clk) disable iff (reset) !(fire && size == 4'd0) || emitted == 14'd0);

endmodule
