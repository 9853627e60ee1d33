module dmp_distribute #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   r1_valid,
  input  logic [LANES-1:0][31:0] r1_slot,
  input  logic [LANES-1:0]       r1_data,
  input  logic                   r1_sym_first,
  input  logic                   r1_sym_last,
  input  logic                   r1_cw_first,
  input  logic                   r1_cw_last,
  input  logic [2:0]             r1_context,
  input  logic [2:0]             r1_qm,
  output logic [LANES-1:0]       re_valid,
  output logic [LANES-1:0][31:0] re_slot,
  output logic [LANES-1:0][2:0]  re_qm,
  output logic [LANES-1:0][2:0]  re_context,
  output logic [LANES-1:0]       re_restart,
  output logic [LANES-1:0]       re_symbol_end,
  output logic                   start_push,
  output logic [10:0]            start_record,
  output logic                   count_push,
  output logic [13:0]            count_record,
  output logic [13:0]            symbol_count
);

  logic [LANES-1:0]                  data;
  logic [LANES-1:0][2:0]             rank;
  logic [3:0]                        total;
  logic [7:0][2:0]                   position;
  logic [2:0]                        current_position;
  logic [2:0]                        start_position;
  logic [2:0]                        next_position;
  logic [13:0]                       count_now;
  logic [LANES-1:0]                  owed;
  logic [LANES-1:0]                  owed_now;
  logic [LANES-1:0]                  reached;
  logic [LANES-1:0][2:0]             slot_lane;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][31:0]            lane_slot;

  function automatic logic [2:0] lane_sum(input logic [2:0] base, input logic [3:0] offset);
    logic [4:0] sum;
    sum = 5'(base) + 5'(offset);
    if (sum >= 5'(LANES)) begin
      sum = sum - 5'(LANES);
    end
    return sum[2:0];
  endfunction

  // ranks of the data slots, whose flags are clear without a beat
  assign data = r1_data;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int j = 0; j < LANES; j++) begin
      rank[j] = running[2:0];
      running = running + 4'(data[j]);
    end
    total = running;
  end

  // position of the beat's first data RE, modulo the lane count
  always_comb begin
    start_position = current_position;
    if (r1_sym_first) begin
      start_position = r1_cw_first ? 3'd0 : position[r1_context];
    end
  end

  assign next_position = lane_sum(start_position, total);
  assign count_now = (r1_sym_first ? 14'd0 : symbol_count) + 14'(total);

  // compaction and rotation
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      slot_lane[j] = lane_sum(start_position, 4'(rank[j]));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANES-1:0] select;
    logic [31:0]      gathered;

    always_comb begin
      gathered = '0;
      for (int j = 0; j < LANES; j++) begin
        select[j] = data[j] & (slot_lane[j] == 3'(lane));
        gathered = gathered | (r1_slot[j] & {32{select[j]}});
      end
    end

    assign lane_slot[lane] = gathered;
    assign lane_valid[lane] = |select;

    assert property (@(posedge clk) disable iff (reset) (select & (select - 1'b1)) == '0);
  end

  // restarts owed to the lanes by a codeword's first symbol
  assign owed_now = (r1_sym_first & r1_cw_first) ? {LANES{1'b1}} : owed;
  assign reached = lane_valid | {LANES{r1_valid & r1_sym_last}};

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      current_position <= 3'd0;
      symbol_count <= '0;
      for (int c = 0; c < 8; c++) begin
        position[c] <= 3'd0;
      end
    end else if (r1_valid) begin
      owed <= owed_now & ~reached;
      current_position <= next_position;
      symbol_count <= count_now;
      if (r1_sym_last) begin
        position[r1_context] <= next_position;
      end
    end
  end

  // lane input registers in the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      re_valid <= '0;
      re_restart <= '0;
      re_symbol_end <= '0;
    end else begin
      re_valid <= lane_valid;
      re_restart <= owed_now & reached & {LANES{r1_valid}};
      re_symbol_end <= {LANES{r1_valid & r1_sym_last}};
    end
  end

  always_ff @(posedge clk) begin
    re_slot <= lane_slot;
    re_qm <= {LANES{r1_qm}};
    re_context <= {LANES{r1_context}};
  end

  // symbol records for the drain, registered to keep the adder off the record storage
  always_ff @(posedge clk) begin
    if (reset) begin
      start_push <= 1'b0;
      count_push <= 1'b0;
    end else begin
      start_push <= r1_valid & r1_sym_first;
      count_push <= r1_valid & r1_sym_last;
    end
  end

  always_ff @(posedge clk) begin
    start_record <= {r1_cw_last, r1_cw_first, r1_qm, start_position, r1_context};
    count_record <= count_now;
  end

endmodule
