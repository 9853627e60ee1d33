module dmp_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,
  input  logic         llr_valid,
  input  logic         llr_end,
  input  logic [59:0]  llr,
  input  logic         credit,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         bank_ready,
  output logic         conflict
);

  // word assembly
  logic        half_valid;
  logic [59:0] half_llr;
  logic        half_load;
  logic        new_valid;
  logic [63:0] new_earlier;
  logic [63:0] new_later;

  assign half_load = llr_valid & ~half_valid & ~llr_end;
  assign new_valid = half_valid ? (llr_valid | llr_end) : (llr_valid & llr_end);
  assign new_earlier = half_valid ? {2'b00, ~llr_valid, 1'b1, half_llr} : {2'b00, 1'b1, 1'b1, llr};
  assign new_later = (half_valid & llr_valid) ? {2'b00, llr_end, 1'b1, llr} : 64'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else if (half_load) begin
      half_valid <= 1'b1;
    end else if (new_valid) begin
      half_valid <= 1'b0;
    end
  end

  logic half_clock;

  dmp_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (half_load),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_llr <= llr;
  end

  // pointers and counts
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_plus;
  logic [10:0] read_pointer;
  logic [10:0] read_pointer_plus;
  logic [10:0] used;
  logic [2:0]  credits;
  logic        unread;
  logic [1:0]  occupancy;
  logic        head;

  // write candidate: the oldest queued word, else the new one
  logic [1:0][127:0] queue;
  logic [127:0]      candidate;
  logic              candidate_valid;
  logic              read_request;
  logic              same_bank;
  logic              read_issue;
  logic              write_issue;
  logic              push;
  logic              pop;

  assign candidate = (occupancy != 2'd0) ? queue[head] : {new_later, new_earlier};
  assign candidate_valid = (occupancy != 2'd0) | new_valid;
  // a returned credit is spent in the cycle it arrives, which keeps three-beat symbols at full rate on
  // four credits
  assign read_request = ((credits != 3'd0) | credit) & unread;
  assign same_bank = read_pointer[1:0] == write_pointer[1:0];

  // the read goes first, except when the queue is full, so that no word is lost
  assign read_issue = read_request & ~(same_bank & (occupancy == 2'd2));
  assign write_issue = candidate_valid & ~(read_issue & same_bank);
  assign push = new_valid & ((occupancy != 2'd0) | ~write_issue);
  assign pop = write_issue & (occupancy != 2'd0);

  // a written word is waiting to be read
  logic pointers_equal;
  logic pointers_one_apart;
  logic unread_next;

  assign pointers_equal = write_pointer == read_pointer;
  assign pointers_one_apart = write_pointer == read_pointer_plus;

  always_comb begin
    case ({write_issue, read_issue})
      2'b10: unread_next = 1'b1;
      2'b01: unread_next = ~pointers_one_apart;
      default: unread_next = ~pointers_equal;
    endcase
  end

  // each pointer has a twin one ahead, so that only a select follows the issue logic
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 11'd0;
      write_pointer_plus <= 11'd1;
    end else if (write_issue) begin
      write_pointer <= write_pointer_plus;
      write_pointer_plus <= write_pointer_plus + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 11'd0;
      read_pointer_plus <= 11'd1;
    end else if (read_issue) begin
      read_pointer <= read_pointer_plus;
      read_pointer_plus <= read_pointer_plus + 11'd1;
    end
  end

  // the fill count follows one cycle late, so bank_ready uses a bound one word lower
  logic added;
  logic removed;

  always_ff @(posedge clk) begin
    if (reset) begin
      added <= 1'b0;
      removed <= 1'b0;
      used <= 11'd0;
    end else begin
      added <= new_valid;
      removed <= read_issue;
      used <= used + {10'd0, added} - {10'd0, removed};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd4;
      unread <= 1'b0;
      occupancy <= 2'd0;
      head <= 1'b0;
      conflict <= 1'b0;
    end else begin
      unread <= unread_next;
      credits <= credits - {2'd0, read_issue} + {2'd0, credit};
      occupancy <= occupancy + {1'b0, push} - {1'b0, pop};
      head <= head ^ pop;
      conflict <= candidate_valid & ~write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= used < 11'd991;
    end
  end

  // queue entries, each behind its own gate
  logic tail;

  assign tail = head ^ occupancy[0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic         entry_write;
    logic         entry_clock;
    logic [127:0] entry_word;

    assign entry_write = push & (tail == 1'(entry));

    dmp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_write),
      .clear   (1'b0),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {new_later, new_earlier};
    end

    assign queue[entry] = entry_word;
  end

  // four SRAMs, word w in SRAM w mod 4 at row w div 4
  logic [3:0][127:0] read_data;
  logic [3:0]        bank_writes;
  logic [3:0]        bank_reads;

  for (genvar bank = 0; bank < 4; bank++) begin : g_sram
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write = write_issue & (write_pointer[1:0] == 2'(bank));
    assign bank_read = read_issue & (read_pointer[1:0] == 2'(bank));
    assign bank_address = bank_write ? write_pointer[9:2] : read_pointer[9:2];
    assign bank_writes[bank] = bank_write;
    assign bank_reads[bank] = bank_read;

    dmp_sram u_sram (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (candidate),
      .rdata (read_data[bank])
    );
  end

  // read register at the lane edge
  logic       read_done;
  logic [1:0] read_bank;
  logic       word_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[1:0];
  end

  dmp_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (read_done),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= read_data[read_bank];
  end

  // internal invariants
  // no push and no room offered while the bank is in reset
  ports_quiet_in_reset: assert property (@(posedge clk) !reset || (!word_valid && !bank_ready));
  queue_no_overflow: assert property (@(posedge clk) disable iff (reset) !(push && !pop && occupancy == 2'd2));
  push_needs_credit: assert property (@(posedge clk) disable iff (reset) !(read_issue && credits == 3'd0 && !credit));
  credits_in_range: assert property (@(posedge clk) disable iff (reset) credits <= 3'd4);
  bank_no_overrun: assert property (@(posedge clk) disable iff (reset) used <= 11'd1024);
  re_taken: assert property (@(posedge clk) disable iff (reset) !(llr_valid && !half_load && !new_valid));
  one_write: assert property (@(posedge clk) disable iff (reset) (bank_writes & (bank_writes - 4'd1)) == 4'd0);
  one_read: assert property (@(posedge clk) disable iff (reset) (bank_reads & (bank_reads - 4'd1)) == 4'd0);
  read_only_written: assert property (@(posedge clk) disable iff (reset) !(read_issue && write_pointer == read_pointer));
  unread_matches: assert property (@(posedge clk) disable iff (reset) unread == (write_pointer != read_pointer));

endmodule
