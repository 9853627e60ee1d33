module dmp_ingress #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = 32 * LANES + 24
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 scan_en,
  input  logic                 eq_valid,
  input  logic [12*LANES-1:0]  eq_i,
  input  logic [12*LANES-1:0]  eq_q,
  input  logic [8*LANES-1:0]   eq_sinr,
  input  logic [23:0]          eq_desc,
  output logic                 eq_ready,
  input  logic                 room,
  input  logic                 take,
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head
);

  logic                 capture_valid;
  logic                 offered_ready;
  logic [BEAT_BITS-1:0] capture;
  logic                 captured;
  logic [BEAT_BITS-1:0] queue [2];
  logic [1:0]           queue_count;
  logic [1:0]           queue_count_next;
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 queue_empty;
  logic                 head_free;
  logic                 head_load;
  logic                 push;
  logic                 pop;
  logic [1:0]           entry_clock;
  logic                 head_clock;

  // port capture
  always_ff @(posedge clk) begin
    capture_valid <= eq_valid;
    capture <= {eq_desc, eq_sinr, eq_q, eq_i};
    offered_ready <= eq_ready;
  end

  assign captured = capture_valid & offered_ready;

  // two-entry queue in front of the head register
  assign queue_empty = (queue_count == 2'd0);
  assign head_free = ~head_valid | take;
  assign head_load = head_free & (captured | ~queue_empty);
  assign pop = head_free & ~queue_empty;
  assign push = captured & ~(head_free & queue_empty);

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [BEAT_BITS-1:0] entry;

    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 1'(k))),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      entry <= capture;
    end

    assign queue[k] = entry;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (push & ~pop) begin
      queue_count_next = queue_count + 2'd1;
    end else if (pop & ~push) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // head register, the tagger's input
  dmp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= queue_empty ? capture : queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      eq_ready <= 1'b0;
    end else begin
      eq_ready <= room & (queue_count_next == 2'd0);
    end
  end

  assert property (@(posedge clk) disable iff (reset) queue_count != 2'd2 || !push || pop);
  assert property (@(posedge clk) disable iff (reset) !take || head_valid);

endmodule
