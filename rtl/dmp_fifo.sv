module dmp_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [WIDTH-1:0]      second,
  output logic [ADDRESS_BITS:0] count
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]        memory [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS-1:0] read_next;
  logic [DEPTH-1:0]        entry_clock;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    dmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == ADDRESS_BITS'(k))),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clock[k])
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock[k]) begin
      entry <= push_data;
    end

    assign memory[k] = entry;
  end

  assign head = memory[read_pointer];
  assign second = memory[read_next];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_next <= ADDRESS_BITS'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_next;
        read_next <= read_next + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) !push || pop || count != (ADDRESS_BITS + 1)'(DEPTH));
  assert property (@(posedge clk) disable iff (reset) !pop || count != '0);

endmodule
