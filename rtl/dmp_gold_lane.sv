module dmp_gold_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        re_valid,
  input  logic        re_end,
  input  logic        re_restart,
  input  logic [2:0]  re_context,
  input  logic [2:0]  re_qm,
  input  logic        load_valid,
  input  logic [2:0]  load_context,
  input  logic [61:0] load_state,
  output logic [9:0]  scramble
);

  // feedback taps of x1 and x2 in 3GPP TS 38.211, section 5.2.1
  localparam logic [30:0] X1_TAPS = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS = 31'h0000_000F;

  // row b of the result, bits [31b+30:31b], is the set of window bits whose sum is x(n + distance + b)
  function automatic logic [960:0] advance_matrix(input int distance, input logic [30:0] taps);
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int row = 0; row < 31; row++) begin
      rows[row] = 31'd1 << row;
    end
    for (int step = 0; step < distance; step++) begin
      feedback = '0;
      for (int tap = 0; tap < 31; tap++) begin
        if (taps[tap]) begin
          feedback = feedback ^ rows[tap];
        end
      end
      for (int row = 0; row < 30; row++) begin
        rows[row] = rows[row + 1];
      end
      rows[30] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [30:0] apply_matrix(input logic [960:0] matrix, input logic [30:0] window);
    logic [30:0] result;
    for (int row = 0; row < 31; row++) begin
      result[row] = ^(matrix[31 * row +: 31] & window);
    end
    return result;
  endfunction

  // per-context tables, read in stage 1 and written back in stage 2
  logic [61:0] running_table [8];
  logic [61:0] start_table [8];
  logic [61:0] running_next;
  logic [2:0]  update_context;
  logic        update_valid;
  logic        update;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        running_write;
    logic        start_write;
    logic        running_clock;
    logic        start_clock;
    logic [61:0] running_state;
    logic [61:0] start_state;

    assign running_write = update & (update_context == 3'(entry));
    assign start_write = load_valid & (load_context == 3'(entry));

    dmp_clock_gate u_running_gate (
      .clk     (clk),
      .enable  (running_write),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (running_clock)
    );

    dmp_clock_gate u_start_gate (
      .clk     (clk),
      .enable  (start_write),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (start_clock)
    );

    always_ff @(posedge running_clock) begin
      running_state <= running_next;
    end

    always_ff @(posedge start_clock) begin
      start_state <= load_state;
    end

    assign running_table[entry] = running_state;
    assign start_table[entry] = start_state;
  end

  // stage 1: table read
  logic        read_enable;
  logic        read_clock;
  logic [61:0] read_running;
  logic [61:0] read_start;
  logic        read_restart;
  logic [5:1]  read_code;
  logic [5:1]  code_select;

  assign read_enable = re_valid | (re_end & re_restart);

  dmp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_running <= running_table[re_context];
    read_start <= start_table[re_context];
    read_restart <= re_restart;
    read_code <= code_select;
    update_context <= re_context;
  end

  // reserved codes step as QPSK
  always_comb begin
    code_select = 5'b00000;
    case (re_qm)
      3'd2: code_select[2] = 1'b1;
      3'd3: code_select[3] = 1'b1;
      3'd4: code_select[4] = 1'b1;
      3'd5: code_select[5] = 1'b1;
      default: code_select[1] = 1'b1;
    endcase
  end

  // the update now in stage 2 reaches the table too late for the next read of its context,
  // so that read takes the last window register instead
  logic bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      update <= 1'b0;
      update_valid <= 1'b0;
      bypass <= 1'b0;
    end else begin
      update <= read_enable;
      update_valid <= re_valid;
      bypass <= update & (update_context == re_context);
    end
  end

  // stage 2: window of the RE or marker
  logic [61:0] last_window;
  logic [61:0] window;

  always_comb begin
    if (read_restart) begin
      window = read_start;
    end else if (bypass) begin
      window = last_window;
    end else begin
      window = read_running;
    end
  end

  // window moved on by 8 x Qm places for each modulation code
  logic [5:1][61:0] advanced;

  for (genvar code = 1; code <= 5; code++) begin : g_code
    localparam logic [960:0] X1_MATRIX = advance_matrix(16 * code, X1_TAPS);
    localparam logic [960:0] X2_MATRIX = advance_matrix(16 * code, X2_TAPS);

    assign advanced[code] = {apply_matrix(X2_MATRIX, window[61:31]), apply_matrix(X1_MATRIX, window[30:0])};
  end

  logic [61:0] window_after;

  always_comb begin
    window_after = '0;
    for (int code = 1; code <= 5; code++) begin
      window_after = window_after | (advanced[code] & {62{read_code[code]}});
    end
  end

  // a marker with a restart stores the start state itself
  assign running_next = update_valid ? window_after : window;

  logic last_clock;

  dmp_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (update),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_window <= running_next;
  end

  always_ff @(posedge clk) begin
    scramble <= window[9:0] ^ window[40:31];
  end

endmodule
