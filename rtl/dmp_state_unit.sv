module dmp_state_unit #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               copy,
  input  logic [7:0]         copy_mask,
  input  logic [7:0][30:0]   copy_cinit,
  input  logic [7:0][2:0]    copy_qm,
  input  logic [7:0][30:0]   pending_cinit,
  input  logic [7:0][2:0]    pending_qm,
  output logic [7:0]         outstanding,
  output logic               idle,
  output logic               sweeping,
  output logic [LANES-1:0]   gold_valid,
  output logic [2:0]         gold_context,
  output logic [61:0]        gold_state
);

  localparam int NC = 1600;
  localparam logic [30:0] X1_TAPS = 31'h00000009;
  localparam logic [30:0] X2_TAPS = 31'h0000000f;

  // row b of the matrix that moves a 31-bit window of x(n) to x(n + steps)
  function automatic logic [30:0] jump_row(input int steps, input logic [30:0] taps, input int row);
    logic [30:0][30:0] rows;
    logic [30:0] feedback;
    for (int b = 0; b < 31; b++) begin
      rows[b] = 31'd1 << b;
    end
    for (int s = 0; s < steps; s++) begin
      feedback = '0;
      for (int t = 0; t < 31; t++) begin
        if (taps[t]) begin
          feedback = feedback ^ rows[t];
        end
      end
      for (int b = 0; b < 30; b++) begin
        rows[b] = rows[b + 1];
      end
      rows[30] = feedback;
    end
    return rows[row];
  endfunction

  logic [1:0]       start_delay;
  logic [7:0]       todo;
  logic [7:0]       candidates;
  logic [2:0]       next_context;
  logic [30:0]      next_cinit;
  logic [2:0]       next_qm;
  logic             select_valid;
  logic [2:0]       select_context;
  logic [2:0]       select_qm;
  logic [30:0]      select_cinit;
  logic             select_load;
  logic             emit_valid;
  logic [2:0]       emit_context;
  logic [2:0]       emit_qm;
  logic [2:0]       emit_lane;
  logic [30:0]      emit_x1;
  logic [30:0]      emit_x2;
  logic             emit_done;
  logic             emit_load;
  logic [7:0]       in_flight;
  logic [7:0]       taken;
  logic [7:0]       finished;
  logic [7:0]       added;
  logic [30:0]      start_x1;
  logic [30:0]      start_x2;
  logic [5:1][30:0] stepped_x1;
  logic [5:1][30:0] stepped_x2;
  logic [30:0]      next_x1;
  logic [30:0]      next_x2;

  // jump matrices, derived from the two generator polynomials at elaboration
  for (genvar b = 0; b < 31; b++) begin : g_row
    localparam logic [30:0] X1_START_ROW = jump_row(NC, X1_TAPS, b);
    localparam logic [30:0] X2_START_ROW = jump_row(NC, X2_TAPS, b);

    assign start_x1[b] = X1_START_ROW[0];
    assign start_x2[b] = ^(X2_START_ROW & select_cinit);

    for (genvar code = 1; code <= 5; code++) begin : g_code
      localparam logic [30:0] X1_STEP_ROW = jump_row(2 * code, X1_TAPS, b);
      localparam logic [30:0] X2_STEP_ROW = jump_row(2 * code, X2_TAPS, b);

      assign stepped_x1[code][b] = ^(X1_STEP_ROW & emit_x1);
      assign stepped_x2[code][b] = ^(X2_STEP_ROW & emit_x2);
    end
  end

  always_comb begin
    next_x1 = emit_x1;
    next_x2 = emit_x2;
    if (emit_qm >= 3'd1 && emit_qm <= 3'd5) begin
      next_x1 = stepped_x1[emit_qm];
      next_x2 = stepped_x2[emit_qm];
    end
  end

  // lowest context still to load; an apply's first context is taken in the copy cycle itself,
  // from the configuration registers, so that a codeword start waits at most 64 cycles
  assign candidates = copy ? copy_mask : todo;

  always_comb begin
    next_context = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (candidates[c]) begin
        next_context = 3'(c);
      end
    end
  end

  // a copy can come in the last cycle of the reset sweep, while sweeping is still high, so it goes first
  always_comb begin
    next_cinit = pending_cinit[next_context];
    next_qm = pending_qm[next_context];
    if (copy) begin
      next_cinit = copy_cinit[next_context];
      next_qm = copy_qm[next_context];
    end else if (sweeping) begin
      next_cinit = 31'd0;
      next_qm = 3'd1;
    end
  end

  assign emit_done = emit_valid & (emit_lane == 3'(LANES - 1));
  assign emit_load = select_valid & (~emit_valid | emit_done);
  assign select_load = (candidates != 8'd0) & (start_delay == 2'd0) & (~select_valid | emit_load);

  // select stage: the context and its settings
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= 1'b1;
    end else if (emit_load) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_context <= next_context;
      select_qm <= next_qm;
      select_cinit <= next_cinit;
    end
  end

  // emit stage: lane 0 at n = 1600, then one lane a cycle, each Qm places after the last
  always_ff @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
      emit_lane <= 3'd0;
    end else if (emit_load) begin
      emit_valid <= 1'b1;
      emit_lane <= 3'd0;
    end else if (emit_done) begin
      emit_valid <= 1'b0;
    end else if (emit_valid) begin
      emit_lane <= emit_lane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      emit_context <= select_context;
      emit_qm <= select_qm;
      emit_x1 <= start_x1;
      emit_x2 <= start_x2;
    end else if (emit_valid) begin
      emit_x1 <= next_x1;
      emit_x2 <= next_x2;
    end
  end

  // lane load bus
  always_ff @(posedge clk) begin
    if (reset) begin
      gold_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        gold_valid[lane] <= emit_valid & (emit_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    gold_context <= emit_context;
    gold_state <= {emit_x2, emit_x1};
  end

  // work list and per-context interlock
  always_comb begin
    in_flight = todo;
    if (select_valid) begin
      in_flight[select_context] = 1'b1;
    end
  end

  always_comb begin
    taken = '0;
    finished = '0;
    if (select_load) begin
      taken[next_context] = 1'b1;
    end
    if (emit_done & ~in_flight[emit_context]) begin
      finished[emit_context] = 1'b1;
    end
  end

  assign added = copy ? copy_mask : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= 2'b11;
      todo <= 8'hff;
      outstanding <= 8'hff;
      sweeping <= 1'b1;
    end else begin
      start_delay <= {1'b0, start_delay[1]};
      todo <= (todo | added) & ~taken;
      outstanding <= (outstanding & ~finished) | added;
      if (idle & (start_delay == 2'd0)) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign idle = (todo == 8'd0) & ~select_valid & ~emit_valid;

  assert property (@(posedge clk) disable iff (reset) !(copy & !idle));

endmodule
