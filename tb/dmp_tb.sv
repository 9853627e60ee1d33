module dmp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int MEMORY_DEPTH = 65536;
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  // the ring leaves reset at most four ring_clk cycles after the pin rises, and has no flow control
  localparam int RING_RESET_END_CYCLES = 4;
  localparam int RESET_GRACE = 4;
  localparam int READY_AFTER_RESET = 80;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RING_TIMEOUT = 200;
  localparam real RING_PERIOD = 10.0;
  // one-beat symbols the block takes behind a long cw_ready stall, from empty (see the verification
  // chapter, Readings of the specification)
  localparam int RECORD_SYMBOLS = 31;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_RING_WRITE = 4'd2;
  localparam logic [3:0] OP_APPLY = 4'd3;
  localparam logic [3:0] OP_IDLE = 4'd4;
  localparam logic [3:0] OP_OUT_STALL = 4'd5;
  localparam logic [3:0] OP_WAIT_DRAIN = 4'd6;
  localparam logic [3:0] OP_SNAPSHOT = 4'd7;
  localparam logic [3:0] OP_RING_EXPECT = 4'd8;

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_APPLY = 8'h02;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h01;
  localparam logic [7:0] ADDRESS_CONFLICTS = 8'h02;
  localparam logic [7:0] ADDRESS_SATURATIONS = 8'h03;
  localparam logic [15:0] INFO_VALUE = 16'h0188;

  localparam int STOP_NONE = 0;
  localparam int STOP_BEATS = 1;
  localparam int STOP_MID_SYMBOL = 2;
  localparam int STOP_BOUNDARY = 3;
  localparam int STOP_DRAIN = 4;
  localparam int STOP_APPLY = 5;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic eq_valid;
  logic eq_ready;
  logic [95:0] eq_i;
  logic [95:0] eq_q;
  logic [63:0] eq_sinr;
  logic [31:0] eq_desc;
  logic cw_valid;
  logic cw_ready;
  logic [479:0] cw_llr;
  logic [3:0] cw_count;
  logic [2:0] cw_qm;
  logic [2:0] cw_context;
  logic cw_first;
  logic cw_last;
  logic cw_codeword_first;
  logic cw_codeword_last;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  dmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .eq_ready(eq_ready),
    .eq_i(eq_i),
    .eq_q(eq_q),
    .eq_sinr(eq_sinr),
    .eq_desc(eq_desc),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_llr(cw_llr),
    .cw_count(cw_count),
    .cw_qm(cw_qm),
    .cw_context(cw_context),
    .cw_first(cw_first),
    .cw_last(cw_last),
    .cw_codeword_first(cw_codeword_first),
    .cw_codeword_last(cw_codeword_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string list_name;
  bit first_in_list;
  int split_at;
  string case_name;
  int unsigned seed;
  bit random_traffic;
  real period_ns;
  real ring_phase_ns;
  int unsigned random_state;

  // case memories
  logic [319:0] stim [0:MEMORY_DEPTH-1];
  logic [511:0] expected [0:MEMORY_DEPTH-1];
  int stim_length;
  int expected_length;
  int stim_pointer;
  int stim_beats;

  // main-domain scoreboard
  int cycle;
  int progress_cycle;
  int cycle_limit;
  bit checking;
  int failures;
  int beats_taken;
  int slots_taken;
  int first_take_cycle;
  int last_take_cycle;
  int in_symbols;
  int out_symbols;
  int in_symbol_cycle [0:MEMORY_DEPTH-1];
  int out_index;
  int out_res;
  int first_out_cycle;
  int last_out_cycle;
  int latency_max;
  int latency_symbol;
  bit hold_pending;
  logic [493:0] held_beat;
  int stall_until;
  int random_stall_until;
  bit stall_free;
  bit eq_took;
  realtime drive_time;
  int main_reset_edges;
  int main_release_cycle;
  bit ready_seen_after_reset;
  bit expect_quiet_output;
  int reset_grace;
  bit cw_took;
  int ready_low_limit;
  int ready_low_cycles;
  bit output_unchecked;
  int unchecked_beats;
  int unchecked_symbols;

  // bank words by lane, for the conflict bound
  bit words_known;
  bit burst_start [0:MEMORY_DEPTH-1];
  int position [0:7];
  int symbol_res [0:LANES-1];
  int burst_words [0:LANES-1];
  int conflict_bound [0:LANES-1];

  // ring-domain scoreboard
  int ring_cycle;
  bit ring_checking;
  bit ring_busy;
  int ring_reset_edges;
  bit ring_half;
  logic [15:0] ring_header_word;
  int ring_header_cycle;
  int ring_packets;
  logic [15:0] ring_last_header;
  logic [15:0] ring_last_data;
  int ring_last_cycle;
  logic [15:0] ring_received_header [0:63];
  logic [15:0] ring_received_data [0:63];
  int ring_latency;
  int ring_sent_cycle;
  logic [15:0] ring_sent_header;

  // register shadow
  logic [15:0] register_value [0:255];
  bit register_written [0:255];
  bit handshake_busy;
  logic [15:0] last_status;
  bit [LANES-1:0] context_clean;
  bit profiles_clean;
  int saturations_seen [0:LANES-1];

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return next_random() % limit;
  endfunction

  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $finish;
  endtask

  // clocks
  initial begin
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at a phase taken from the seed, so runs see different clock alignments
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = real'((phase_seed * 7919) % 1000) / 100.0;
    ring_clk = 1'b0;
    #(ring_phase_ns + 0.001);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // test controls
  // every run is functional operation, in which scan_en and scan_mode stay low at every edge of both
  // clocks. the constants of mode func and its setup exceptions on the chain ports rest on this.
  // +scan_en_pulse=N raises scan_en for one clk cycle at cycle N, to see the check fail.
  task automatic check_test_controls(input string clock_name);
    if (scan_en !== 1'b0 || scan_mode !== 1'b0)
      fail($sformatf("scan_en %b and scan_mode %b at a %s edge", scan_en, scan_mode, clock_name));
  endtask

  always @(posedge clk)
    check_test_controls("clk");

  always @(posedge ring_clk)
    check_test_controls("ring_clk");

  initial begin
    int pulse_cycle;
    if ($value$plusargs("scan_en_pulse=%d", pulse_cycle)) begin
      wait (cycle == pulse_cycle);
      @(negedge clk);
      scan_en = 1'b1;
      @(negedge clk);
      scan_en = 1'b0;
    end
  end

  // main-domain monitor
  always @(posedge clk) begin
    logic [511:0] want;
    logic [493:0] got;
    cycle = cycle + 1;
    if (checking) begin

      // reset behaviour
      if (!rst_n) begin
        main_reset_edges = main_reset_edges + 1;
        hold_pending = 1'b0;
        if (main_reset_edges > reset_grace && eq_ready)
          fail($sformatf("eq_ready high at clk edge %0d of rst_n low", main_reset_edges));
        if (main_reset_edges > reset_grace && cw_valid)
          fail($sformatf("cw_valid high at clk edge %0d of rst_n low", main_reset_edges));
        ready_seen_after_reset = 1'b0;
        main_release_cycle = cycle;
        clear_bank_words();
      end else begin
        main_reset_edges = 0;
        if (eq_ready)
          ready_seen_after_reset = 1'b1;
        if (!ready_seen_after_reset && cycle - main_release_cycle > READY_AFTER_RESET)
          fail($sformatf("eq_ready still low %0d cycles after rst_n rose", cycle - main_release_cycle));
      end

      // equalizer port
      eq_took = rst_n && eq_valid && eq_ready;
      if (eq_took) begin
        expect_quiet_output = 1'b0;
        beats_taken = beats_taken + 1;
        slots_taken = slots_taken + (eq_desc[1] ? int'(eq_desc[13:10]) : LANES);
        if (first_take_cycle < 0)
          first_take_cycle = cycle;
        last_take_cycle = cycle;
        if (eq_desc[1]) begin
          in_symbol_cycle[in_symbols] = cycle;
          burst_start[in_symbols] = out_symbols == in_symbols;
          in_symbols = in_symbols + 1;
        end
        progress_cycle = cycle;
      end
      if (rst_n && eq_valid && !eq_ready && cw_ready)
        ready_low_cycles = ready_low_cycles + 1;
      else
        ready_low_cycles = 0;
      if (ready_low_limit > 0 && ready_low_cycles > ready_low_limit)
        fail($sformatf("eq_ready low for %0d cycles with a beat offered and cw_ready high", ready_low_cycles));

      // codeword port
      got = {cw_codeword_last, cw_codeword_first, cw_last, cw_first, cw_context, cw_qm, cw_count, cw_llr};
      if (rst_n) begin
        if (hold_pending && !cw_valid)
          fail($sformatf("output beat %0d withdrawn before it was taken", out_index));
        if (hold_pending && got != held_beat)
          fail($sformatf("output beat %0d changed while waiting for cw_ready", out_index));
        if (cw_valid && expect_quiet_output)
          fail("cw_valid high after a reset before any new beat was taken");
        if (cw_valid && cw_last && !hold_pending && !output_unchecked) begin
          if (out_symbols >= in_symbols)
            fail($sformatf("last beat of symbol %0d offered before that symbol was taken", out_symbols));
          else if (cycle - in_symbol_cycle[out_symbols] > latency_max) begin
            latency_max = cycle - in_symbol_cycle[out_symbols];
            latency_symbol = out_symbols;
          end
        end
        if (cw_valid && cw_ready && output_unchecked) begin
          words_known = 1'b0;
          unchecked_beats = unchecked_beats + 1;
          if (cw_last)
            unchecked_symbols = unchecked_symbols + 1;
          progress_cycle = cycle;
        end else if (cw_valid && cw_ready) begin
          if (out_index >= expected_length)
            fail($sformatf("unexpected output beat %0d (only %0d expected)", out_index, expected_length));
          want = expected[out_index];
          if (got != want[493:0])
            report_mismatch(want, got);
          if (first_out_cycle < 0)
            first_out_cycle = cycle;
          last_out_cycle = cycle;
          out_res = out_res + int'(cw_count);
          count_bank_words();
          out_index = out_index + 1;
          if (cw_last)
            out_symbols = out_symbols + 1;
          progress_cycle = cycle;
        end
        hold_pending = cw_valid && !cw_ready;
        held_beat = got;
      end
      cw_took = rst_n && cw_valid && cw_ready;

      // watchdog
      if (cycle - progress_cycle > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no transfer for %0d cycles (beat %0d in, %0d out of %0d)",
                       WATCHDOG_CYCLES, beats_taken, out_index, expected_length));
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
    end
  end

  // every input changes on the falling edge, so the rising edge sees settled values on both sides
  always @(negedge clk) begin
    if (random_traffic && !stall_free && cycle >= random_stall_until && random_below(24) == 0)
      random_stall_until = cycle + 1 + int'(random_below(20));
    cw_ready = !(cycle < stall_until || cycle < random_stall_until);
  end

  task automatic report_mismatch(input logic [511:0] want, input logic [493:0] got);
    int qm;
    $display("output beat %0d of case %s differs at cycle %0d", out_index, case_name, cycle);
    $display("  side-band  expected count %0d qm %0d context %0d first %0d last %0d cw_first %0d cw_last %0d",
             want[483:480], want[486:484], want[489:487], want[490], want[491], want[492], want[493]);
    $display("  side-band  got      count %0d qm %0d context %0d first %0d last %0d cw_first %0d cw_last %0d",
             got[483:480], got[486:484], got[489:487], got[490], got[491], got[492], got[493]);
    qm = 2 * int'(want[486:484]);
    if (qm == 0)
      qm = 2;
    for (int bit_index = 0; bit_index < 480; bit_index = bit_index + 6) begin
      if (want[bit_index +: 6] != got[bit_index +: 6]) begin
        $display("  first LLR difference: slot %0d LLR %0d expected %0d got %0d",
                 bit_index / (6 * qm), (bit_index % (6 * qm)) / 6,
                 $signed(want[bit_index +: 6]), $signed(got[bit_index +: 6]));
        break;
      end
    end
    fail("output beat differs from the reference model");
  endtask

  // conflict bound
  // word w of a lane goes to SRAM w mod 4, and words are written and read in order, each once. a read
  // that keeps a word waiting takes an older word of the same SRAM, at least four words back, so a lane
  // that writes w words into an empty bank counts at most w - 4 conflict cycles. the banks are empty
  // when a symbol is taken after every earlier one has left the output.
  task automatic clear_bank_words();
    words_known = 1'b1;
    for (int index = 0; index < 8; index++)
      position[index] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_res[lane] = 0;
      burst_words[lane] = 0;
      conflict_bound[lane] = 0;
    end
  endtask

  // each lane packs its REs of a symbol in pairs, and the end marker writes a held half word
  task automatic count_bank_words();
    if (cw_first && cw_codeword_first)
      position[cw_context] = 0;
    for (int re = 0; re < int'(cw_count); re++) begin
      symbol_res[position[cw_context] % LANES] = symbol_res[position[cw_context] % LANES] + 1;
      position[cw_context] = position[cw_context] + 1;
    end
    if (cw_last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (burst_start[out_symbols]) begin
          if (burst_words[lane] > 4)
            conflict_bound[lane] = conflict_bound[lane] + burst_words[lane] - 4;
          burst_words[lane] = 0;
        end
        burst_words[lane] = burst_words[lane] + (symbol_res[lane] + 1) / 2;
        symbol_res[lane] = 0;
      end
    end
  endtask

  function automatic int conflict_limit(input int lane);
    return conflict_bound[lane] + (burst_words[lane] > 4 ? burst_words[lane] - 4 : 0);
  endfunction

  task automatic check_conflicts(input int lane, input logic [15:0] count);
    if (!words_known)
      fail("conflict bound asked for after unchecked output");
    if (int'(count) > conflict_limit(lane))
      fail($sformatf("lane %0d counts %0d conflict cycles, at most %0d can occur", lane, count,
                     conflict_limit(lane)));
  endtask

  // ring monitor
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_checking) begin
      if (!ring_rst_n) begin
        ring_reset_edges = ring_reset_edges + 1;
        ring_half = 1'b0;
        if (ring_reset_edges > reset_grace && ring_out_valid)
          fail($sformatf("ring_out_valid high at ring_clk edge %0d of ring_rst_n low", ring_reset_edges));
      end else begin
        ring_reset_edges = 0;
        if (ring_out_valid) begin
          if (!ring_half) begin
            ring_header_word = ring_out_data;
            ring_header_cycle = ring_cycle;
            ring_half = 1'b1;
          end else begin
            ring_last_header = ring_header_word;
            ring_last_data = ring_out_data;
            ring_last_cycle = ring_header_cycle;
            ring_received_header[ring_packets % 64] = ring_header_word;
            ring_received_data[ring_packets % 64] = ring_out_data;
            ring_packets = ring_packets + 1;
            ring_half = 1'b0;
            progress_cycle = cycle;
          end
        end else if (ring_half) begin
          fail("ring packet split at ring_out");
        end
      end
    end
  end

  // case loading
  task automatic load_case(input string name);
    int handle;
    case_name = name;
    for (int index = 0; index < MEMORY_DEPTH; index++) begin
      stim[index] = '0;
      expected[index] = '0;
    end
    handle = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (handle == 0)
      fail({"missing case file tests/cases/", name, ".stim"});
    $fclose(handle);
    handle = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (handle == 0)
      fail({"missing case file tests/cases/", name, ".exp"});
    $fclose(handle);
    $readmemh({"tests/cases/", name, ".stim"}, stim);
    $readmemh({"tests/cases/", name, ".exp"}, expected);
    stim_length = 0;
    stim_beats = 0;
    while (stim_length < MEMORY_DEPTH && stim[stim_length][319:316] != OP_END) begin
      if (stim[stim_length][319:316] == OP_BEAT)
        stim_beats = stim_beats + 1;
      stim_length = stim_length + 1;
    end
    if (stim_length == 0)
      fail({"case ", name, " has no commands"});
    expected_length = 0;
    while (expected_length < MEMORY_DEPTH && expected[expected_length][511])
      expected_length = expected_length + 1;
    stim_pointer = 0;
    out_index = 0;
    in_symbols = 0;
    out_symbols = 0;
    hold_pending = 1'b0;
    $display("case %s: %0d commands, %0d beats in, %0d beats out", name, stim_length, stim_beats,
             expected_length);
  endtask

  // equalizer driver
  // move to a falling clk edge unless the driver already stands on one
  task automatic align_clk();
    if ($realtime != drive_time)
      @(negedge clk);
    drive_time = $realtime;
  endtask

  task automatic next_falling_clk();
    @(negedge clk);
    drive_time = $realtime;
  endtask

  task automatic drive_idle_data();
    eq_valid = 1'b0;
    eq_i = {next_random(), next_random(), next_random()};
    eq_q = {next_random(), next_random(), next_random()};
    eq_sinr = {next_random(), next_random()};
    eq_desc = next_random();
  endtask

  task automatic offer_beat(input logic [319:0] command);
    eq_i = command[95:0];
    eq_q = command[191:96];
    eq_sinr = command[255:192];
    eq_desc = command[287:256];
    eq_valid = 1'b1;
  endtask

  task automatic send_beat(input logic [319:0] command);
    align_clk();
    if (random_traffic && random_below(6) == 0) begin
      drive_idle_data();
      repeat (1 + random_below(5))
        next_falling_clk();
    end
    offer_beat(command);
    do
      next_falling_clk();
    while (!eq_took);
    drive_idle_data();
  endtask

  task automatic wait_cycles(input int count);
    align_clk();
    repeat (count) begin
      next_falling_clk();
      progress_cycle = cycle;
    end
  endtask

  task automatic wait_drain();
    int start;
    start = cycle;
    while (out_symbols < in_symbols) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES)
        fail($sformatf("drain: %0d of %0d symbols out after %0d cycles", out_symbols, in_symbols,
                       WATCHDOG_CYCLES));
    end
  endtask

  // the output has gone quiet: every beat offered is taken and cw_valid stays low for 100 cycles
  localparam int QUIET_CYCLES = 100;
  localparam int QUIET_LIMIT = 2000;

  task automatic wait_quiet();
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = cw_valid ? 0 : quiet + 1;
      if (cycle - start > QUIET_LIMIT)
        fail($sformatf("output still offered %0d cycles after the last beat was taken", QUIET_LIMIT));
    end
  endtask

  task automatic wait_all_expected();
    int start;
    start = cycle;
    while (out_index < expected_length) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES)
        fail($sformatf("end: %0d of %0d output beats after %0d cycles", out_index, expected_length,
                       WATCHDOG_CYCLES));
    end
    repeat (40) @(posedge clk);
  endtask

  // command interpreter; returns at END or at the requested stop point
  task automatic run_stim(input int stop_mode, input int stop_count);
    logic [319:0] command;
    int taken;
    taken = 0;
    while (stim_pointer < stim_length) begin
      command = stim[stim_pointer];
      stim_pointer = stim_pointer + 1;
      case (command[319:316])
        OP_BEAT: begin
          send_beat(command);
          taken = taken + 1;
          if (stop_mode == STOP_BEATS && taken >= stop_count)
            return;
          if (stop_mode == STOP_MID_SYMBOL && taken >= stop_count && !command[257])
            return;
          if (stop_mode == STOP_BOUNDARY && taken >= stop_count && command[257])
            return;
        end
        OP_APPLY: begin
          if (stop_mode == STOP_APPLY) begin
            stim_pointer = stim_pointer - 1;
            return;
          end
          apply(command[8:0]);
        end
        OP_RING_WRITE: begin
          case_ring_writes();
        end
        OP_IDLE: begin
          drive_idle_data();
          wait_cycles(int'(command[31:0]));
        end
        OP_OUT_STALL: begin
          stall_until = cycle + int'(command[31:0]);
        end
        OP_WAIT_DRAIN: begin
          if (output_unchecked)
            wait_quiet();
          else
            wait_drain();
          if (stop_mode == STOP_DRAIN)
            return;
        end
        OP_SNAPSHOT: begin
          snapshot(int'(command[3:0]));
        end
        OP_RING_EXPECT: begin
          case_ring_expects();
        end
        default: begin
          fail($sformatf("unknown command %0d at line %0d of %s.stim", command[319:316], stim_pointer,
                         case_name));
        end
      endcase
    end
  endtask

  // ring driver
  task automatic ring_lock();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // an apply or snapshot of the case is never cut by a reset of the bench's own
  task automatic handshake_lock();
    while (handshake_busy)
      @(posedge ring_clk);
    handshake_busy = 1'b1;
  endtask

  task automatic handshake_unlock();
    handshake_busy = 1'b0;
  endtask

  task automatic ring_idle_data();
    ring_in_valid = 1'b0;
    ring_in_data = 16'(next_random());
  endtask

  // the caller stands on a falling ring_clk edge
  task automatic ring_send_now(input logic [15:0] header, input logic [15:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    ring_sent_header = header;
    ring_sent_cycle = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_idle_data();
  endtask

  task automatic ring_receive(input int packets_before, output logic [15:0] header,
                              output logic [15:0] data);
    int waited;
    waited = 0;
    while (ring_packets == packets_before) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT)
        fail($sformatf("ring packet with header 0x%04h lost (sent at ring cycle %0d)", ring_sent_header,
                       ring_sent_cycle));
    end
    header = ring_last_header;
    data = ring_last_data;
    if (ring_latency < 0)
      ring_latency = ring_last_cycle - ring_sent_cycle;
    else if (ring_last_cycle - ring_sent_cycle != ring_latency)
      fail($sformatf("ring latency %0d cycles, earlier packets took %0d", ring_last_cycle - ring_sent_cycle,
                     ring_latency));
  endtask

  task automatic ring_transfer_locked(input logic [15:0] header, input logic [15:0] data,
                                      output logic [15:0] header_back, output logic [15:0] data_back);
    int packets_before;
    @(negedge ring_clk);
    packets_before = ring_packets;
    ring_send_now(header, data);
    ring_receive(packets_before, header_back, data_back);
  endtask

  // packets sent with no gap, then collected in order
  logic [15:0] batch_header [0:63];
  logic [15:0] batch_data [0:63];
  logic [15:0] batch_header_back [0:63];
  logic [15:0] batch_data_back [0:63];

  // header of packet k leaves batch_start[k] ring cycles after the first header
  int batch_start [0:63];

  task automatic ring_batch(input int count);
    for (int index = 0; index < count; index++)
      batch_start[index] = 2 * index;
    ring_batch_at(count);
  endtask

  task automatic ring_batch_at(input int count);
    int packets_before;
    int waited;
    int position;
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    ring_sent_cycle = ring_cycle + 1;
    position = 0;
    for (int index = 0; index < count; index++) begin
      while (position < batch_start[index]) begin
        ring_idle_data();
        @(negedge ring_clk);
        position = position + 1;
      end
      ring_in_valid = 1'b1;
      ring_in_data = batch_header[index];
      @(negedge ring_clk);
      ring_in_data = batch_data[index];
      @(negedge ring_clk);
      position = position + 2;
    end
    ring_idle_data();
    waited = 0;
    while (ring_packets < packets_before + count) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT + 2 * count)
        fail($sformatf("%0d of %0d batched ring packets lost", packets_before + count - ring_packets, count));
    end
    ring_unlock();
    for (int index = 0; index < count; index++) begin
      batch_header_back[index] = ring_received_header[(packets_before + index) % 64];
      batch_data_back[index] = ring_received_data[(packets_before + index) % 64];
      check_header(batch_header[index], batch_header_back[index]);
    end
  endtask

  // batch of accesses with the data word each must return
  int batch_count;
  logic [15:0] batch_expect [0:63];

  task automatic batch_add(input int hop, input bit write, input logic [7:0] address, input logic [15:0] data,
                           input logic [15:0] value);
    batch_header[batch_count] = make_header(hop, write, address);
    batch_data[batch_count] = data;
    batch_expect[batch_count] = write ? data : value;
    batch_count = batch_count + 1;
  endtask

  task automatic batch_run(input string what);
    ring_batch(batch_count);
    for (int index = 0; index < batch_count; index++)
      if (batch_data_back[index] != batch_expect[index])
        fail($sformatf("%s: hop %0d address 0x%02h returns 0x%04h, expected 0x%04h", what,
                       batch_header[index][15:12], batch_header[index][7:0], batch_data_back[index],
                       batch_expect[index]));
    batch_count = 0;
  endtask

  task automatic ring_transfer(input logic [15:0] header, input logic [15:0] data,
                               output logic [15:0] header_back, output logic [15:0] data_back);
    ring_lock();
    ring_transfer_locked(header, data, header_back, data_back);
    ring_unlock();
  endtask

  function automatic logic [15:0] make_header(input int hop, input bit write, input logic [7:0] address);
    return {4'(hop), write, 1'b0, 2'b00, address};
  endfunction

  function automatic logic [15:0] done_header(input logic [15:0] header);
    return {4'd0, header[11], 1'b1, 2'b00, header[7:0]};
  endfunction

  task automatic check_header(input logic [15:0] header, input logic [15:0] header_back);
    if (header_back != done_header(header))
      fail($sformatf("ring header 0x%04h came back as 0x%04h, expected 0x%04h", header, header_back,
                     done_header(header)));
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    header = make_header(hop, 1'b1, address);
    ring_transfer(header, data, header_back, data_back);
    check_header(header, header_back);
    if (data_back != data)
      fail($sformatf("ring write to hop %0d address 0x%02h returned data 0x%04h, wrote 0x%04h", hop, address,
                     data_back, data));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic [15:0] header;
    logic [15:0] header_back;
    header = make_header(hop, 1'b0, address);
    ring_transfer(header, 16'(next_random()), header_back, data);
    check_header(header, header_back);
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [15:0] value,
                                 input string what);
    logic [15:0] data;
    ring_read(hop, address, data);
    if (data != value)
      fail($sformatf("%s: hop %0d address 0x%02h reads 0x%04h, expected 0x%04h", what, hop, address, data,
                     value));
  endtask

  // register map of the top stop
  function automatic logic [15:0] register_mask(input logic [7:0] address);
    if (address < 8'h10 || address >= 8'h60)
      return 16'h0000;
    if (address >= 8'h30 && address < 8'h40)
      return 16'h0000;
    if (address < 8'h30) begin
      case (address[1:0])
        2'd0: return 16'hFFFF;
        2'd1: return 16'h7FFF;
        2'd2: return 16'h0037;
        default: return 16'h0000;
      endcase
    end
    case (address[1:0])
      2'd0: return 16'h0FFF;
      2'd1: return 16'h0FFF;
      2'd2: return 16'h000F;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic note_register_write(input logic [7:0] address, input logic [15:0] data);
    if (register_mask(address) == 16'h0000)
      return;
    register_value[address] = data & register_mask(address);
    register_written[address] = 1'b1;
    if (address < 8'h40)
      context_clean[3'((address - 8'h10) >> 2)] = 1'b0;
    else
      profiles_clean = 1'b0;
  endtask

  // consecutive writes of the case go out as one batch; the command just read is the first
  task automatic case_ring_writes();
    int count;
    logic [319:0] command;
    stim_pointer = stim_pointer - 1;
    count = 0;
    while (count < 32 && stim_pointer < stim_length && stim[stim_pointer][319:316] == OP_RING_WRITE) begin
      command = stim[stim_pointer];
      if (!command[27] || command[26])
        fail($sformatf("case %s: ring command 0x%04h is not a plain write", case_name, command[31:16]));
      batch_header[count] = command[31:16];
      batch_data[count] = command[15:0];
      count = count + 1;
      stim_pointer = stim_pointer + 1;
    end
    ring_batch(count);
    for (int index = 0; index < count; index++) begin
      if (batch_data_back[index] != batch_data[index])
        fail($sformatf("ring write 0x%04h returned data 0x%04h, wrote 0x%04h", batch_header[index],
                       batch_data_back[index], batch_data[index]));
      if (batch_header[index][15:12] == 4'd0)
        note_register_write(batch_header[index][7:0], batch_data[index]);
    end
  endtask

  task automatic case_ring_expects();
    int count;
    logic [319:0] command;
    logic [15:0] value [0:31];
    stim_pointer = stim_pointer - 1;
    count = 0;
    while (count < 32 && stim_pointer < stim_length && stim[stim_pointer][319:316] == OP_RING_EXPECT) begin
      command = stim[stim_pointer];
      batch_header[count] = {command[31:28], 1'b0, 1'b0, 2'b00, command[23:16]};
      batch_data[count] = 16'(next_random());
      value[count] = command[15:0];
      count = count + 1;
      stim_pointer = stim_pointer + 1;
    end
    ring_batch(count);
    for (int index = 0; index < count; index++)
      if (batch_data_back[index] != value[index])
        fail($sformatf("case %s: hop %0d address 0x%02h reads 0x%04h, the model expects 0x%04h", case_name,
                       batch_header[index][15:12], batch_header[index][7:0], batch_data_back[index],
                       value[index]));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(0, ADDRESS_STATUS, status);
    if (status[15:2] != 14'd0)
      fail($sformatf("STATUS reads 0x%04h, bits above 1 must read zero", status));
  endtask

  task automatic wait_apply_done();
    int polls;
    polls = 0;
    do begin
      read_status(last_status);
      polls = polls + 1;
      if (polls > 1000)
        fail("apply_pending never cleared");
    end while (last_status[0]);
  endtask

  task automatic apply(input logic [8:0] mask);
    handshake_lock();
    ring_write(0, ADDRESS_APPLY, {7'd0, mask});
    wait_apply_done();
    handshake_unlock();
    for (int context_index = 0; context_index < LANES; context_index++)
      if (mask[context_index])
        context_clean[context_index] = 1'b1;
    if (mask[8])
      profiles_clean = 1'b1;
  endtask

  function automatic logic [8:0] clean_mask();
    return {profiles_clean, context_clean};
  endfunction

  task automatic wait_snapshot_done(input int lane);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(1 + lane, ADDRESS_LANE_STATUS, status);
      if (status[15:1] != 15'd0)
        fail($sformatf("LANE_STATUS of lane %0d reads 0x%04h, bits above 0 must read zero", lane, status));
      polls = polls + 1;
      if (polls > 200)
        fail($sformatf("snapshot_pending of lane %0d never cleared", lane));
    end while (status[0]);
  endtask

  task automatic snapshot(input int lane);
    handshake_lock();
    ring_write(1 + lane, ADDRESS_SNAPSHOT, 16'(next_random()));
    wait_snapshot_done(lane);
    handshake_unlock();
  endtask

  // snapshot and read the saturation count, which never falls until rst_n
  task automatic snapshot_saturations(input int lane, output logic [15:0] count);
    snapshot(lane);
    ring_read(1 + lane, ADDRESS_SATURATIONS, count);
    if (int'(count) < saturations_seen[lane])
      fail($sformatf("lane %0d SATURATIONS fell from %0d to %0d without rst_n", lane, saturations_seen[lane],
                     count));
    saturations_seen[lane] = int'(count);
  endtask

  // resets
  task automatic pulse_main_reset();
    main_reset_pulse(MAIN_RESET_CYCLES);
  endtask

  task automatic main_reset_pulse(input int cycles);
    next_falling_clk();
    rst_n = 1'b0;
    expect_quiet_output = 1'b1;
    repeat (cycles)
      next_falling_clk();
    rst_n = 1'b1;
    context_clean = '0;
    profiles_clean = 1'b0;
  endtask

  task automatic begin_main_reset();
    next_falling_clk();
    rst_n = 1'b0;
    expect_quiet_output = 1'b1;
  endtask

  // the edge after this call is the first one that samples rst_n high
  task automatic end_main_reset();
    repeat (MAIN_RESET_CYCLES)
      next_falling_clk();
    rst_n = 1'b1;
    context_clean = '0;
    profiles_clean = 1'b0;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_RESET_END_CYCLES) @(negedge ring_clk);
  endtask

  // phase switch after a reset: new expected stream, scoreboard cleared
  task automatic start_phase(input string name);
    load_case(name);
    expect_quiet_output = 1'b1;
  endtask

  task automatic finish_case();
    run_stim(STOP_NONE, 0);
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
  endtask

  task automatic print_throughput();
    real rate;
    real output_rate;
    rate = real'(slots_taken) / real'(last_take_cycle - first_take_cycle + 1);
    output_rate = real'(out_res) / real'(last_out_cycle - first_out_cycle + 1);
    $display("workload: %0d REs in %0d beats over cycles %0d to %0d", slots_taken, beats_taken,
             first_take_cycle, last_take_cycle);
    $display("workload: %0d data REs out over cycles %0d to %0d (%.3f a cycle)", out_res, first_out_cycle,
             last_out_cycle, output_rate);
    $display("workload: longest symbol latency %0d cycles", latency_max);
    $display("FIGURE re_per_cycle %.4f", rate);
  endtask

  task automatic reset_measurements();
    beats_taken = 0;
    slots_taken = 0;
    first_take_cycle = -1;
    last_take_cycle = -1;
    first_out_cycle = -1;
    last_out_cycle = -1;
    out_res = 0;
    latency_max = 0;
    latency_symbol = -1;
  endtask

  // runs
  task automatic test_plain(input string name);
    load_case(name);
    reset_measurements();
    finish_case();
  endtask

  task automatic test_latency();
    load_case("latency");
    reset_measurements();
    finish_case();
    $display("latency: longest is symbol %0d", latency_symbol);
    $display("FIGURE latency_cycles %0d", latency_max);

    // every symbol leaves before the next is taken, and most fill no lane with more than four words
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] count;
      snapshot(lane);
      ring_read(1 + lane, ADDRESS_CONFLICTS, count);
      $display("latency: lane %0d counts %0d conflict cycles, at most %0d", lane, count, conflict_limit(lane));
      check_conflicts(lane, count);
    end
  endtask

  task automatic test_workload();
    load_case("workload");
    stall_free = 1'b1;
    reset_measurements();
    finish_case();
    print_throughput();
  endtask

  // applies of unchanged settings while the case streams, so that copies and start-state loads meet
  // beats already in flight; they start after the case's last ring command and cannot change the output
  task automatic background_applies(output int count);
    int last_ring;
    count = 0;
    last_ring = 0;
    for (int index = 0; index < stim_length; index++)
      if (stim[index][319:316] inside {OP_RING_WRITE, OP_APPLY, OP_SNAPSHOT, OP_RING_EXPECT})
        last_ring = index;
    while (stim_pointer <= last_ring)
      @(posedge clk);
    while (stim_pointer < stim_length) begin
      apply(clean_mask());
      count = count + 1;
      repeat (20 + random_below(200))
        @(posedge clk);
    end
  endtask

  // the corner case writes and applies every register it uses, so it can follow another case
  task automatic test_corners();
    int applies;
    load_case("corners");
    fork
      run_stim(STOP_NONE, 0);
      background_applies(applies);
    join
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
    if (applies == 0)
      fail("no apply met the traffic");
    $display("corners: %0d applies during traffic", applies);

    // the one-beat symbols make reads and writes meet in one SRAM in every lane
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] count;
      snapshot(lane);
      ring_read(1 + lane, ADDRESS_CONFLICTS, count);
      $display("corners: lane %0d counts %0d conflict cycles, at most %0d", lane, count, conflict_limit(lane));
      if (count == 16'd0)
        fail($sformatf("lane %0d counted no bank conflict", lane));
      check_conflicts(lane, count);
    end
  endtask

  task automatic test_saturation();
    logic [15:0] count;
    int total;
    test_plain("saturation");
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      snapshot_saturations(lane, count);
      total = total + int'(count);
      ring_read(1 + lane, ADDRESS_CONFLICTS, count);
      $display("lane %0d: %0d saturated REs, %0d conflict cycles, at most %0d", lane, saturations_seen[lane],
               count, conflict_limit(lane));
      check_conflicts(lane, count);
    end

    // the case drives I = -2048 at s = 255 among others, which saturates in any lane that gets one
    if (total == 0)
      fail("no lane counted a saturated RE");
  endtask

  // the record FIFOs alone stop the input, so the symbols taken behind the stall show their limit.
  // random gaps and stalls are off, because a gap while eq_ready falls would change the count.
  task automatic test_records();
    load_case("records");
    random_traffic = 1'b0;
    reset_measurements();
    fork
      run_stim(STOP_NONE, 0);
      begin
        while (cycle >= stall_until)
          @(negedge clk);
        while (cycle < stall_until - 100)
          @(negedge clk);
        if (eq_ready)
          fail("eq_ready high near the end of the record stall");
        if (in_symbols != RECORD_SYMBOLS)
          fail($sformatf("%0d one-beat symbols taken behind the stall, expected %0d", in_symbols,
                         RECORD_SYMBOLS));
        $display("records: %0d symbols taken behind the stall", in_symbols);
      end
    join
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
  endtask

  // ring run
  task automatic check_top_registers(input string what);
    int count;
    count = 0;
    for (int address = 'h10; address <= 'h60; address++) begin
      if (count == 40 || (address == 'h60 && count > 0)) begin
        ring_batch(count);
        for (int index = 0; index < count; index++)
          if (batch_data_back[index] != register_value[batch_header[index][7:0]])
            fail($sformatf("%s: address 0x%02h reads 0x%04h, expected 0x%04h", what, batch_header[index][7:0],
                           batch_data_back[index], register_value[batch_header[index][7:0]]));
        count = 0;
      end
      if (address < 'h60 && register_written[address]) begin
        batch_header[count] = make_header(0, 1'b0, 8'(address));
        batch_data[count] = 16'(next_random());
        count = count + 1;
      end
    end
  endtask

  // every configuration register written with one value, in batches
  task automatic write_all_registers(input bit all_ones);
    int count;
    count = 0;
    for (int address = 'h10; address <= 'h60; address++) begin
      if (count == 40 || (address == 'h60 && count > 0)) begin
        ring_batch(count);
        count = 0;
      end
      if (address < 'h60) begin
        batch_header[count] = make_header(0, 1'b1, 8'(address));
        batch_data[count] = all_ones ? 16'hFFFF : 16'(next_random());
        note_register_write(8'(address), batch_data[count]);
        count = count + 1;
      end
    end
  endtask

  task automatic check_beyond_last_stop(input int hop, input bit write);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data;
    logic [15:0] data_back;
    header = make_header(hop, write, 8'h10);
    data = 16'(next_random());
    ring_transfer(header, data, header_back, data_back);

    // the hop field leaves lowered by one at each stop; a packet left unchanged is accepted too
    if (header_back[10] || header_back[11:0] != header[11:0] ||
        (header_back[15:12] != header[15:12] && header_back[15:12] != 4'(hop - 1 - LANES)))
      fail($sformatf("packet to hop %0d came back with header 0x%04h", hop, header_back));
    if (data_back != data)
      fail($sformatf("packet to hop %0d came back with data 0x%04h, sent 0x%04h", hop, data_back, data));
  endtask

  task automatic check_back_to_back();
    logic [15:0] header [0:2];
    logic [15:0] data [0:2];
    logic [15:0] value [0:2];
    int packets_before;
    int waited;
    header[0] = make_header(0, 1'b0, ADDRESS_INFO);
    header[1] = make_header(LANES, 1'b0, ADDRESS_LANE_STATUS);
    header[2] = make_header(0, 1'b0, 8'h10);
    value[0] = INFO_VALUE;
    value[1] = 16'h0000;
    value[2] = register_value[8'h10];
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    for (int index = 0; index < 3; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = header[index];
      @(negedge ring_clk);
      ring_in_data = 16'(next_random());
      @(negedge ring_clk);
    end
    ring_idle_data();
    waited = 0;
    while (ring_packets < packets_before + 3) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT)
        fail("back-to-back ring packets lost");
    end
    ring_unlock();
    for (int index = 0; index < 3; index++) begin
      data[index] = ring_received_data[(packets_before + index) % 64];
      if (ring_received_header[(packets_before + index) % 64] != done_header(header[index]))
        fail($sformatf("back-to-back packet %0d came back with header 0x%04h", index,
                       ring_received_header[(packets_before + index) % 64]));
      if (data[index] != value[index])
        fail($sformatf("back-to-back packet %0d read 0x%04h, expected 0x%04h", index, data[index],
                       value[index]));
    end
  endtask

  // snapshot_pending of a lone snapshot at each ring cycle after its write, read in two passes one cycle
  // apart. The passes, and the runs compared with them, rely on the handshake repeating cycle for cycle,
  // which holds because the clk side answers within a few clk cycles, far from any ring_clk edge.
  localparam int PROFILE_CYCLES = 32;
  bit pending_profile [0:PROFILE_CYCLES-1];

  task automatic measure_snapshot_pending(input int lane, output int clear_offset);
    int count;
    for (int parity = 0; parity < 2; parity++) begin
      handshake_lock();
      batch_header[0] = make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT);
      batch_data[0] = 16'(next_random());
      batch_start[0] = 0;
      count = 1;
      for (int offset = 2 + parity; offset < PROFILE_CYCLES; offset = offset + 2) begin
        batch_header[count] = make_header(1 + lane, 1'b0, ADDRESS_LANE_STATUS);
        batch_data[count] = 16'(next_random());
        batch_start[count] = offset;
        count = count + 1;
      end
      ring_batch_at(count);
      for (int index = 1; index < count; index++)
        pending_profile[batch_start[index]] = batch_data_back[index][0];
      wait_snapshot_done(lane);
      handshake_unlock();
    end

    // one run of ones from the write on, then zeros
    clear_offset = -1;
    for (int offset = 2; offset < PROFILE_CYCLES; offset++) begin
      if (!pending_profile[offset] && clear_offset < 0)
        clear_offset = offset;
      if (pending_profile[offset] && clear_offset >= 0)
        fail($sformatf("snapshot_pending of lane %0d rose again %0d ring cycles after the write", lane, offset));
    end
    if (clear_offset < 0)
      fail($sformatf("snapshot_pending of lane %0d still set %0d ring cycles after the write", lane,
                     PROFILE_CYCLES));
    $display("ring: lane %0d snapshot_pending clears %0d ring cycles after the write", lane, clear_offset);
  endtask

  // a second SNAPSHOT write is ignored wherever pending still reads one in the cycle after it, so the
  // pending bit must clear exactly as for the first write alone
  task automatic snapshot_written_twice(input int lane);
    int clear_offset;
    int count;
    measure_snapshot_pending(lane, clear_offset);
    for (int second = 2; second + 1 < clear_offset; second++) begin
      handshake_lock();
      batch_header[0] = make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT);
      batch_data[0] = 16'(next_random());
      batch_start[0] = 0;
      batch_header[1] = make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT);
      batch_data[1] = 16'(next_random());
      batch_start[1] = second;
      count = 2;
      for (int offset = second + 2; offset < PROFILE_CYCLES; offset = offset + 2) begin
        batch_header[count] = make_header(1 + lane, 1'b0, ADDRESS_LANE_STATUS);
        batch_data[count] = 16'(next_random());
        batch_start[count] = offset;
        count = count + 1;
      end
      ring_batch_at(count);
      for (int index = 2; index < count; index++)
        if (batch_data_back[index][0] != pending_profile[batch_start[index]])
          fail($sformatf("lane %0d: a second write at cycle %0d leaves snapshot_pending %0d at cycle %0d, not %0d",
                         lane, second, batch_data_back[index][0], batch_start[index],
                         pending_profile[batch_start[index]]));
      wait_snapshot_done(lane);
      handshake_unlock();
    end
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] status;
    logic [7:0] unmapped [0:9];

    // power-up values
    batch_add(0, 1'b0, ADDRESS_INFO, 16'(next_random()), INFO_VALUE);
    batch_add(0, 1'b0, ADDRESS_STATUS, 16'(next_random()), 16'h0002);
    batch_add(0, 1'b0, ADDRESS_APPLY, 16'(next_random()), 16'h0000);
    for (int lane = 0; lane < LANES; lane++)
      for (int address = 0; address < 4; address++)
        batch_add(1 + lane, 1'b0, 8'(address), 16'(next_random()), 16'h0000);
    batch_run("power-up value");

    // every configuration register, all ones and then a random value
    write_all_registers(1'b1);
    for (int address = 'h10; address < 'h60; address++)
      register_written[address] = 1'b1;
    check_top_registers("unlisted bits read zero");
    write_all_registers(1'b0);
    check_top_registers("register readback");

    // unmapped addresses and read-only registers ignore writes
    unmapped = '{8'h03, 8'h0F, 8'h13, 8'h2F, 8'h43, 8'h5F, 8'h60, 8'h80, 8'hC3, 8'hFF};
    for (int index = 0; index < 10; index++)
      batch_add(0, 1'b1, unmapped[index], 16'hFFFF, 16'h0000);
    batch_add(0, 1'b1, ADDRESS_INFO, 16'hFFFF, 16'h0000);
    batch_add(0, 1'b1, ADDRESS_STATUS, 16'hFFFF, 16'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      batch_add(1 + lane, 1'b1, ADDRESS_LANE_STATUS, 16'hFFFF, 16'h0000);
      batch_add(1 + lane, 1'b1, ADDRESS_CONFLICTS, 16'hFFFF, 16'h0000);
      batch_add(1 + lane, 1'b1, ADDRESS_SATURATIONS, 16'hFFFF, 16'h0000);
      batch_add(1 + lane, 1'b1, 8'(4 + lane), 16'hFFFF, 16'h0000);
      batch_add(1 + lane, 1'b1, 8'hFF, 16'hFFFF, 16'h0000);
    end
    batch_run("write to a read-only or unmapped address");
    for (int index = 0; index < 10; index++)
      batch_add(0, 1'b0, unmapped[index], 16'(next_random()), 16'h0000);
    batch_add(0, 1'b0, ADDRESS_INFO, 16'(next_random()), INFO_VALUE);
    batch_add(0, 1'b0, ADDRESS_STATUS, 16'(next_random()), 16'h0002);
    for (int lane = 0; lane < LANES; lane++) begin
      batch_add(1 + lane, 1'b0, ADDRESS_LANE_STATUS, 16'(next_random()), 16'h0000);
      batch_add(1 + lane, 1'b0, ADDRESS_CONFLICTS, 16'(next_random()), 16'h0000);
      batch_add(1 + lane, 1'b0, ADDRESS_SATURATIONS, 16'(next_random()), 16'h0000);
      batch_add(1 + lane, 1'b0, 8'(4 + lane), 16'(next_random()), 16'h0000);
    end
    batch_run("read after a write to a read-only or unmapped address");
    check_top_registers("register readback after unmapped writes");

    // packets beyond the last stop, and packets with no gap
    for (int hop = LANES + 1; hop < 16; hop++)
      check_beyond_last_stop(hop, hop[0]);
    check_back_to_back();

    // configuration from the case, then an apply held pending by an open symbol
    load_case("ring");
    run_stim(STOP_MID_SYMBOL, 1);
    expect_register(0, ADDRESS_STATUS, 16'h0000, "STATUS after the first apply");
    ring_write(0, ADDRESS_APPLY, {7'd0, clean_mask()});
    expect_register(0, ADDRESS_STATUS, 16'h0001, "STATUS while an apply waits for the symbol boundary");
    ring_write(0, 8'h10, ~register_value[8'h10]);
    ring_write(0, 8'h52, ~register_value[8'h52]);
    check_top_registers("configuration writes while an apply is pending");
    ring_write(0, ADDRESS_APPLY, 16'h01FF);
    repeat (200) @(posedge clk);
    expect_register(0, ADDRESS_STATUS, 16'h0001, "STATUS while an apply waits for the symbol boundary");
    run_stim(STOP_BOUNDARY, 1);
    wait_apply_done();
    finish_case();

    // snapshots of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      snapshot_saturations(lane, value);
      ring_read(1 + lane, ADDRESS_CONFLICTS, status);
      $display("lane %0d: %0d saturated REs, %0d conflict cycles", lane, value, status);
    end
    check_top_registers("register readback after traffic");

    // second snapshot writes while one is pending
    snapshot_written_twice(0);
    snapshot_written_twice(LANES - 1);

    // rst_n alone
    pulse_main_reset();
    repeat (4) @(posedge ring_clk);
    expect_register(0, ADDRESS_STATUS, 16'h0002, "STATUS after rst_n");
    check_top_registers("configuration registers through rst_n");
    for (int lane = 0; lane < LANES; lane++)
      snapshot(lane);
    for (int lane = 0; lane < LANES; lane++) begin
      batch_add(1 + lane, 1'b0, ADDRESS_CONFLICTS, 16'(next_random()), 16'h0000);
      batch_add(1 + lane, 1'b0, ADDRESS_SATURATIONS, 16'(next_random()), 16'h0000);
    end
    batch_run("lane counter after rst_n");
    apply(9'h1FF);
    expect_register(0, ADDRESS_STATUS, 16'h0000, "STATUS after an apply that follows rst_n");
    expect_register(0, ADDRESS_INFO, INFO_VALUE, "INFO");
  endtask

  // INFO read while rst_n is low, then STATUS before the next phase can apply again
  task automatic read_during_main_reset();
    logic [15:0] header_back;
    logic [15:0] data_back;
    ring_lock();
    ring_transfer_locked(make_header(0, 1'b0, ADDRESS_INFO), 16'(next_random()), header_back, data_back);
    check_header(make_header(0, 1'b0, ADDRESS_INFO), header_back);
    if (data_back != INFO_VALUE)
      fail($sformatf("INFO reads 0x%04h around rst_n", data_back));
    repeat (4) @(posedge ring_clk);
    ring_transfer_locked(make_header(0, 1'b0, ADDRESS_STATUS), 16'(next_random()), header_back, data_back);
    ring_unlock();
    check_header(make_header(0, 1'b0, ADDRESS_STATUS), header_back);
    if (data_back != 16'h0002)
      fail($sformatf("STATUS reads 0x%04h after rst_n, expected 0x0002", data_back));
  endtask

  // the next beat of the case stays offered through the reset and is never taken
  task automatic offer_next_beat();
    int index;
    index = stim_pointer;
    while (index < stim_length && stim[index][319:316] != OP_BEAT)
      index = index + 1;
    if (index < stim_length)
      offer_beat(stim[index]);
  endtask

  // a main reset of minimum length after which the named phase starts in the first cycle
  task automatic main_reset_into(input string phase);
    begin_main_reset();
    offer_next_beat();
    end_main_reset();
    start_phase(phase);
    if (stim[0][319:316] != OP_BEAT)
      fail({"case ", phase, " must start with a beat"});
  endtask

  task automatic main_reset_during_apply(input int offset);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    header = make_header(0, 1'b1, ADDRESS_APPLY);
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    fork
      ring_send_now(header, 16'h01FF);
      begin
        repeat (offset) @(negedge clk);
        pulse_main_reset();
      end
    join
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(header, header_back);

    // the copy may land before the reset, be cut by it, or follow it, so config_lost may read either
    wait_apply_done();
    apply(9'h1FF);
    if (last_status != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h after the apply that follows rst_n, expected 0x0000", last_status));
  endtask

  task automatic main_reset_during_snapshot(input int lane, input int offset);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] status;
    int packets_before;
    int polls;
    header = make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT);
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    fork
      ring_send_now(header, 16'(next_random()));
      begin
        repeat (offset) @(negedge clk);
        pulse_main_reset();
      end
    join
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(header, header_back);
    polls = 0;
    do begin
      ring_read(1 + lane, ADDRESS_LANE_STATUS, status);
      polls = polls + 1;
      if (polls > 200)
        fail($sformatf("snapshot_pending of lane %0d stuck after rst_n", lane));
    end while (status[0]);
    snapshot(lane);
    batch_add(1 + lane, 1'b0, ADDRESS_SATURATIONS, 16'(next_random()), 16'h0000);
    batch_add(1 + lane, 1'b0, ADDRESS_CONFLICTS, 16'(next_random()), 16'h0000);
    batch_run("lane counter after rst_n");
  endtask

  // the request is still high when rst_n ends, so it is acknowledged without a copy and the registers
  // keep the counts from before the reset
  task automatic snapshot_inside_main_reset(input int lane);
    logic [15:0] saturations;
    logic [15:0] conflicts;
    logic [15:0] status;

    // counts from before the reset
    run_stim(STOP_BOUNDARY, 1);
    wait_drain();
    snapshot(lane);
    ring_read(1 + lane, ADDRESS_SATURATIONS, saturations);
    ring_read(1 + lane, ADDRESS_CONFLICTS, conflicts);
    if (saturations == 16'h0000)
      fail($sformatf("lane %0d counted no saturated RE of case %s", lane, case_name));

    // rst_n held until the request is seen pending
    handshake_lock();
    begin_main_reset();
    ring_write(1 + lane, ADDRESS_SNAPSHOT, 16'(next_random()));
    ring_read(1 + lane, ADDRESS_LANE_STATUS, status);
    if (status != 16'h0001)
      fail($sformatf("LANE_STATUS of lane %0d reads 0x%04h after a SNAPSHOT write during rst_n", lane, status));
    end_main_reset();
    wait_snapshot_done(lane);
    handshake_unlock();
    batch_add(1 + lane, 1'b0, ADDRESS_SATURATIONS, 16'(next_random()), saturations);
    batch_add(1 + lane, 1'b0, ADDRESS_CONFLICTS, 16'(next_random()), conflicts);
    batch_run("snapshot requested during rst_n");

    snapshot(lane);
    batch_add(1 + lane, 1'b0, ADDRESS_SATURATIONS, 16'(next_random()), 16'h0000);
    batch_add(1 + lane, 1'b0, ADDRESS_CONFLICTS, 16'(next_random()), 16'h0000);
    batch_run("lane counter after rst_n");
  endtask

  task automatic test_reset_main();
    logic [15:0] count;
    load_case("reset_main_a");
    run_stim(STOP_BEATS, stim_beats / 2);
    fork
      begin
        main_reset_into("reset_main_b");
        run_stim(STOP_NONE, 0);
      end
      read_during_main_reset();
    join
    wait_all_expected();

    // rst_n in each part of an apply and of a snapshot
    for (int lane = 0; lane < LANES; lane++)
      snapshot_saturations(lane, count);
    for (int offset = 0; offset < 120; offset++)
      main_reset_during_apply(offset);
    for (int offset = 0; offset < 120; offset = offset + 4)
      main_reset_during_snapshot(offset % 8 == 0 ? 0 : LANES - 1, offset);

    // snapshots written while rst_n is low, in the reset configuration that the sweep leaves
    load_case("reset_snapshot");
    for (int lane = 0; lane < LANES; lane++)
      snapshot_inside_main_reset(lane);
    finish_case();
  endtask

  // ring_rst_n with an apply started offset ring cycles before it
  task automatic ring_reset_during_apply(input int offset);
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    handshake_lock();
    ring_lock();
    @(negedge ring_clk);
    fork
      ring_send_now(make_header(0, 1'b1, ADDRESS_APPLY), {7'd0, clean_mask()});
      begin
        repeat (offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_RESET_END_CYCLES) @(negedge ring_clk);
      end
    join

    // first cycle after the reset: read STATUS
    packets_before = ring_packets;
    ring_send_now(make_header(0, 1'b0, ADDRESS_STATUS), 16'(next_random()));
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    handshake_unlock();
    check_header(make_header(0, 1'b0, ADDRESS_STATUS), header_back);
    if (data_back != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h in the first cycle after ring_rst_n, expected 0x0000", data_back));
  endtask

  task automatic ring_reset_during_snapshot(input int lane, input int offset);
    logic [15:0] header_back;
    logic [15:0] data_back;
    logic [15:0] count;
    int packets_before;
    handshake_lock();
    ring_lock();
    @(negedge ring_clk);
    fork
      ring_send_now(make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT), 16'(next_random()));
      begin
        repeat (offset) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_RESET_END_CYCLES) @(negedge ring_clk);
      end
    join
    packets_before = ring_packets;
    ring_send_now(make_header(1 + lane, 1'b0, ADDRESS_SATURATIONS), 16'(next_random()));
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    handshake_unlock();
    check_header(make_header(1 + lane, 1'b0, ADDRESS_SATURATIONS), header_back);
    if (data_back != 16'h0000)
      fail($sformatf("lane %0d SATURATIONS reads %0d after ring_rst_n, expected 0", lane, data_back));
    expect_register(1 + lane, ADDRESS_LANE_STATUS, 16'h0000, "LANE_STATUS after ring_rst_n");
    snapshot_saturations(lane, count);
  endtask

  // a false apply after ring_rst_n would make the next symbol use the scrambled profile
  task automatic ring_reset_with_dirty_profile();
    int index;
    int profile;
    logic [15:0] status;
    index = stim_pointer;
    while (index < stim_length && stim[index][319:316] != OP_BEAT)
      index = index + 1;
    if (index >= stim_length || !profiles_clean)
      return;
    profile = int'(stim[index][265:263]);
    handshake_lock();
    ring_write(0, 8'('h40 + 4 * profile), ~register_value['h40 + 4 * profile]);
    ring_write(0, 8'('h41 + 4 * profile), ~register_value['h41 + 4 * profile]);
    pulse_ring_reset();
    repeat (4) @(posedge ring_clk);
    read_status(status);
    if (status != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h after ring_rst_n with no request, expected 0x0000", status));
    ring_write(0, 8'('h40 + 4 * profile), register_value['h40 + 4 * profile]);
    ring_write(0, 8'('h41 + 4 * profile), register_value['h41 + 4 * profile]);
    handshake_unlock();
  endtask

  // an apply written now must stay pending, because the tagger is inside a symbol
  task automatic apply_held_pending();
    logic [15:0] status;
    ring_write(0, ADDRESS_APPLY, {7'd0, clean_mask()});
    read_status(status);
    if (!status[0]) begin
      repeat (20) @(posedge ring_clk);
      ring_write(0, ADDRESS_APPLY, {7'd0, clean_mask()});
      read_status(status);
    end
    if (!status[0])
      fail("APPLY after ring_rst_n was not taken");
  endtask

  task automatic require_traffic(input string what);
    if (stim_pointer >= stim_length)
      fail({"case reset_ring is too short for ", what});
  endtask

  task automatic test_reset_ring();
    logic [15:0] count;
    load_case("reset_ring");
    run_stim(STOP_BEATS, 60);
    for (int lane = 0; lane < LANES; lane++)
      snapshot_saturations(lane, count);

    // snapshots of lanes 0 and 7 cut at every ring cycle, with traffic running
    fork
      run_stim(STOP_BEATS, 200);
      begin
        for (int offset = 0; offset < 14; offset++)
          ring_reset_during_snapshot(0, offset);

        // lane 7 is the last stop, so its window follows the ring latency
        for (int offset = ring_latency - 6; offset < ring_latency + 10; offset++)
          ring_reset_during_snapshot(LANES - 1, offset);
      end
    join
    require_traffic("the snapshot sweep");

    // applies cut at every ring cycle, with the tagger at a boundary and inside a symbol
    for (int offset = 0; offset < 14; offset++) begin
      run_stim(STOP_BOUNDARY, 1);
      require_traffic("the apply sweep");
      wait_apply_done();
      for (int count_index = 0; count_index <= offset % 2; count_index++)
        apply(clean_mask());
      ring_reset_during_apply(offset);
      ring_reset_with_dirty_profile();
      run_stim(STOP_MID_SYMBOL, 1);
      apply_held_pending();
      run_stim(STOP_BOUNDARY, 1);
      wait_apply_done();
      run_stim(STOP_MID_SYMBOL, 1);
      require_traffic("the apply sweep");
      ring_reset_during_apply(offset);
      apply_held_pending();
    end
    run_stim(STOP_BOUNDARY, 1);
    wait_apply_done();
    finish_case();
  endtask

  task automatic test_reset_both();
    logic [15:0] status;
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    load_case("reset_both_a");
    run_stim(STOP_BEATS, stim_beats / 4 + int'(random_below(stim_beats / 2)));
    drive_idle_data();
    repeat (random_below(100)) @(posedge clk);

    // both resets at minimum length from a state with data in flight, then no traffic
    ring_lock();
    fork
      pulse_main_reset();
      pulse_ring_reset();
    join
    packets_before = ring_packets;
    ring_send_now(make_header(0, 1'b0, ADDRESS_STATUS), 16'(next_random()));
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(make_header(0, 1'b0, ADDRESS_STATUS), header_back);
    if (data_back != 16'h0002)
      fail($sformatf("STATUS reads 0x%04h after both resets, expected 0x0002", data_back));
    expect_quiet_output = 1'b1;
    in_symbols = 0;
    out_symbols = 0;
    hold_pending = 1'b0;
    expect_register(0, ADDRESS_INFO, INFO_VALUE, "INFO after both resets");
    check_top_registers("configuration registers through both resets");
    repeat (200) @(posedge clk);

    // both again, and the next phase offered in the first cycle after rst_n ends
    fork
      begin
        @(negedge ring_clk);
        ring_lock();
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_RESET_END_CYCLES) @(negedge ring_clk);
        ring_unlock();
      end
      begin
        @(negedge ring_clk);
        main_reset_into("reset_both_b");
        run_stim(STOP_NONE, 0);
      end
    join
    wait_all_expected();
    read_status(status);
    if (status != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h at the end, expected 0x0000", status));
  endtask

  // port resets under full traffic
  // the ports must be low from the fourth edge of their reset, the one after the reset register of
  // their domain has asserted, so that no transfer is taken while the logic behind them is in reset.
  task automatic main_reset_in_traffic(input string phase, input int beats);
    run_stim(STOP_BEATS, beats);
    if (!eq_took || !cw_took)
      fail("both ports must transfer in the cycle before rst_n falls");
    rst_n = 1'b0;
    expect_quiet_output = 1'b1;
    offer_next_beat();
    end_main_reset();
    start_phase(phase);
  endtask

  task automatic ring_reset_in_traffic(input int cut);
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    int index;
    ring_lock();
    @(negedge ring_clk);
    index = 0;
    while (index < cut || ring_rst_n == 1'b0 || index % 2 == 1) begin
      if (index == cut) begin
        if (!ring_out_valid)
          fail("ring_out_valid must be high in the ring cycle before ring_rst_n falls");
        ring_rst_n = 1'b0;
      end
      if (index == cut + RING_RESET_CYCLES)
        ring_rst_n = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = index % 2 == 0 ? make_header(LANES, 1'b0, ADDRESS_LANE_STATUS) : 16'(next_random());
      @(negedge ring_clk);
      index = index + 1;
    end
    ring_idle_data();
    if (!ring_rst_n)
      ring_rst_n = 1'b1;
    repeat (RING_TIMEOUT) @(negedge ring_clk);
    if (ring_half)
      fail("half a packet left the ring after ring_rst_n");
    packets_before = ring_packets;
    ring_send_now(make_header(0, 1'b0, ADDRESS_INFO), 16'(next_random()));
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(make_header(0, 1'b0, ADDRESS_INFO), header_back);
    if (data_back != INFO_VALUE)
      fail($sformatf("INFO reads 0x%04h after ring_rst_n in traffic", data_back));
  endtask

  task automatic test_reset_ports();
    logic [15:0] value;
    reset_grace = RESET_GRACE - 1;
    load_case("reset_main_a");
    main_reset_in_traffic("reset_main_b", stim_beats / 2);
    main_reset_in_traffic("reset_main_b", stim_beats / 3);
    main_reset_in_traffic("reset_main_b", 2 * stim_beats / 3);
    finish_case();

    // ring packets back to back, cut at a header and at a data word
    ring_read(0, ADDRESS_INFO, value);
    for (int cut = 0; cut < 4; cut++)
      ring_reset_in_traffic(2 * ring_latency + 8 + cut);
    reset_grace = RESET_GRACE;
  endtask

  // symbols whose data REs reach the staging long before their last beat
  task automatic test_drain_gap();
    random_traffic = 1'b0;
    test_plain("drain_gap");
  endtask

  // runs of three-beat symbols, each from an empty block. A symbol of 17 to 24 slots cannot reach the
  // figure in slots a cycle, so beats a cycle times eight is held to it.
  localparam real THREE_BEAT_BOUND = 7.975;

  task automatic test_three_beat();
    int beats_out;
    int slots;
    real slot_rate;
    real input_rate;
    real output_rate;
    load_case("three_beat");
    random_traffic = 1'b0;
    stall_free = 1'b1;
    while (stim_pointer < stim_length) begin
      reset_measurements();
      beats_out = out_index;
      run_stim(STOP_DRAIN, 0);
      beats_out = out_index - beats_out;
      slot_rate = real'(slots_taken) / real'(last_take_cycle - first_take_cycle + 1);
      input_rate = 8.0 * real'(beats_taken) / real'(last_take_cycle - first_take_cycle + 1);
      output_rate = 8.0 * real'(beats_out) / real'(last_out_cycle - first_out_cycle + 1);
      slots = slots_taken / in_symbols;
      $display("three_beat: %0d symbols of %0d slots, %.3f REs a cycle, beats a cycle x 8 %.3f in and %.3f out",
               in_symbols, slots, slot_rate, input_rate, output_rate);
      if (input_rate < THREE_BEAT_BOUND)
        fail($sformatf("symbols of %0d slots taken at %.3f beats a cycle x 8, below %.3f", slots, input_rate,
                       THREE_BEAT_BOUND));
      if (output_rate < THREE_BEAT_BOUND)
        fail($sformatf("symbols of %0d slots delivered at %.3f beats a cycle x 8, below %.3f", slots,
                       output_rate, THREE_BEAT_BOUND));
      in_symbols = 0;
      out_symbols = 0;
    end
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
  endtask

  // an apply of every context and the profiles whose request meets the start-state loads after rst_n
  localparam int APPLY_AFTER_RESET_SHIFTS = 12;

  task automatic apply_entering_after_reset(input int shift, input int falling_edges);
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    handshake_lock();
    ring_lock();
    @(negedge ring_clk);
    repeat (shift) @(negedge clk);
    pulse_main_reset();
    repeat (falling_edges) @(negedge ring_clk);
    packets_before = ring_packets;
    ring_send_now(make_header(0, 1'b1, ADDRESS_APPLY), 16'h01FF);
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(make_header(0, 1'b1, ADDRESS_APPLY), header_back);
    wait_apply_done();
    handshake_unlock();
    if (last_status != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h after an apply written after rst_n, expected 0x0000", last_status));
  endtask

  task automatic apply_before_short_reset(input int offset);
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    handshake_lock();
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    fork
      ring_send_now(make_header(0, 1'b1, ADDRESS_APPLY), 16'h01FF);
      begin
        repeat (offset) @(negedge clk);
        pulse_main_reset();
      end
    join
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(make_header(0, 1'b1, ADDRESS_APPLY), header_back);
    wait_apply_done();
    handshake_unlock();

    // a request found high when rst_n ends is acknowledged without a copy, and software applies again
    if (last_status[1])
      apply(9'h1FF);
    if (last_status != 16'h0000)
      fail($sformatf("STATUS reads 0x%04h after the apply that follows rst_n, expected 0x0000", last_status));
  endtask

  task automatic test_apply_after_reset();
    int trial;
    load_case("apply_after_reset");
    run_stim(STOP_APPLY, 0);
    trial = 0;
    while (stim_pointer < stim_length) begin
      if (stim[stim_pointer][319:316] != OP_APPLY || stim[stim_pointer][8:0] != 9'h1FF)
        fail($sformatf("case %s: command %0d is not an apply of every context and the profiles", case_name,
                       stim_pointer));
      stim_pointer = stim_pointer + 1;
      if (trial < 2 * APPLY_AFTER_RESET_SHIFTS)
        apply_entering_after_reset(trial % APPLY_AFTER_RESET_SHIFTS, 1 + trial / APPLY_AFTER_RESET_SHIFTS);
      else
        apply_before_short_reset(4 * (trial - 2 * APPLY_AFTER_RESET_SHIFTS));
      context_clean = '1;
      profiles_clean = 1'b1;
      run_stim(STOP_APPLY, 0);
      trial = trial + 1;
    end
    if (trial != 4 * APPLY_AFTER_RESET_SHIFTS)
      fail($sformatf("case %s holds %0d applies, the run needs %0d", case_name, trial,
                     4 * APPLY_AFTER_RESET_SHIFTS));
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
  endtask

  // symbols cut short by the next sym_first
  // with cw_ready high and no apply, eq_ready may stay low at most for the 72-cycle start-state wait
  // of a codeword start and the 22-cycle latency together, rounded up.
  localparam int CUT_READY_LOW_LIMIT = 100;

  function automatic int symbols_before(input int pointer);
    int count;
    count = 0;
    for (int index = 0; index < pointer; index++)
      if (stim[index][319:316] == OP_BEAT && stim[index][257])
        count = count + 1;
    return count;
  endfunction

  function automatic int expected_after_symbols(input int symbols);
    int count;
    int index;
    count = 0;
    index = 0;
    while (count < symbols && index < expected_length) begin
      if (expected[index][491])
        count = count + 1;
      index = index + 1;
    end
    return index;
  endfunction

  // the first beats of the next symbol go out, the rest of it is dropped from the stream
  task automatic send_cut_symbol(input int beats);
    int sent;
    if (stim[stim_pointer][319:316] != OP_BEAT || !stim[stim_pointer][256])
      fail($sformatf("case %s: no symbol to cut at command %0d", case_name, stim_pointer));
    sent = 0;
    while (sent < beats) begin
      if (stim[stim_pointer][257])
        fail($sformatf("case %s: the symbol to cut has only %0d beats", case_name, sent + 1));
      send_beat(stim[stim_pointer]);
      stim_pointer = stim_pointer + 1;
      sent = sent + 1;
    end
    while (!stim[stim_pointer][257])
      stim_pointer = stim_pointer + 1;
    stim_pointer = stim_pointer + 1;
  endtask

  task automatic test_cut_symbol();
    int cut_beats [0:2];
    int legal_symbols;
    int index;
    cut_beats = '{6, 7, 8};
    load_case("cut_symbol");
    random_traffic = 1'b0;
    ready_low_limit = CUT_READY_LOW_LIMIT;
    run_stim(STOP_DRAIN, 0);
    for (int cut = 0; cut < 3; cut++) begin
      if (stim_pointer >= stim_length)
        fail({"case ", case_name, " is too short"});

      // the cut symbol and the legal symbols behind it, whose LLRs are undefined
      output_unchecked = 1'b1;
      unchecked_beats = 0;
      unchecked_symbols = 0;
      send_cut_symbol(cut_beats[cut]);
      legal_symbols = 0;
      index = stim_pointer;
      while (index < stim_length && stim[index][319:316] != OP_WAIT_DRAIN) begin
        if (stim[index][319:316] == OP_BEAT && stim[index][257])
          legal_symbols = legal_symbols + 1;
        index = index + 1;
      end
      run_stim(STOP_DRAIN, 0);
      $display("cut_symbol: %0d of 24 beats, then %0d symbols: %0d beats and %0d last beats out", cut_beats[cut],
               legal_symbols, unchecked_beats, unchecked_symbols);
      if (unchecked_symbols < legal_symbols)
        fail($sformatf("%0d last beats out for the %0d symbols after a cut at beat %0d", unchecked_symbols,
                       legal_symbols, cut_beats[cut]));

      // back in step: new codewords on every context, checked beat for beat
      output_unchecked = 1'b0;
      in_symbols = 0;
      out_symbols = 0;
      out_index = expected_after_symbols(symbols_before(stim_pointer));
      run_stim(STOP_DRAIN, 0);
    end
    wait_all_expected();
    if (out_index != expected_length)
      fail($sformatf("%0d output beats, expected %0d", out_index, expected_length));
    ready_low_limit = 0;
  endtask

  // snapshots met by rst_n at every clk offset around the acknowledge, with resets of three lengths.
  // whether the copy was made depends only on where the reset starts, so a copy that one length loads
  // must be loaded with every length. A snapshot whose completed falls again inside the ring side's
  // acknowledge window loses it with short resets only.
  localparam int SNAPSHOT_FIRST_OFFSET = 56;
  localparam int SNAPSHOT_OFFSETS = 40;
  int snapshot_lengths [0:2] = '{16, 22, 64};

  task automatic snapshot_cut_by_reset(input int lane, input int offset, input int length,
                                       output logic [15:0] count);
    logic [15:0] header_back;
    logic [15:0] data_back;
    int packets_before;
    handshake_lock();
    ring_lock();
    @(negedge ring_clk);
    packets_before = ring_packets;
    fork
      ring_send_now(make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT), 16'(next_random()));
      begin
        repeat (offset) @(negedge clk);
        main_reset_pulse(length);
      end
    join
    ring_receive(packets_before, header_back, data_back);
    ring_unlock();
    check_header(make_header(1 + lane, 1'b1, ADDRESS_SNAPSHOT), header_back);
    wait_snapshot_done(lane);
    handshake_unlock();
    ring_read(1 + lane, ADDRESS_SATURATIONS, count);
  endtask

  task automatic test_snapshot_reset();
    logic [15:0] first_count;
    logic [15:0] cut_count;
    bit copied [0:2];
    load_case("snapshot_reset");
    random_traffic = 1'b0;
    for (int offset = SNAPSHOT_FIRST_OFFSET; offset < SNAPSHOT_FIRST_OFFSET + SNAPSHOT_OFFSETS; offset++) begin
      for (int length_index = 0; length_index < 3; length_index++) begin
        if (stim_pointer >= stim_length)
          fail({"case ", case_name, " is too short"});

        // the count at a first snapshot, then twice that count at the one met by rst_n
        run_stim(STOP_BOUNDARY, 1);
        wait_drain();
        snapshot(0);
        ring_read(1, ADDRESS_SATURATIONS, first_count);
        if (first_count == 16'd0)
          fail("lane 0 counted no saturated RE");
        run_stim(STOP_BOUNDARY, 1);
        wait_drain();
        snapshot_cut_by_reset(0, offset, snapshot_lengths[length_index], cut_count);
        if (cut_count != first_count && cut_count != 2 * first_count && cut_count != 16'd0)
          fail($sformatf("SATURATIONS reads %0d after a snapshot met by rst_n, expected %0d, %0d or 0", cut_count,
                         first_count, 2 * first_count));
        copied[length_index] = cut_count == 2 * first_count;
      end
      $display("snapshot_reset: rst_n %0d clk cycles after the write: copy loaded %0d %0d %0d", offset,
               copied[0], copied[1], copied[2]);
      for (int length_index = 0; length_index < 3; length_index++)
        if (copied[length_index] != (copied[0] | copied[1] | copied[2]))
          fail($sformatf("rst_n %0d clk cycles after a SNAPSHOT write: the copy is loaded with one reset length and lost with %0d cycles",
                         offset, snapshot_lengths[length_index]));
    end
  endtask

  // both resets and a clean scoreboard between the runs of a list
  task automatic restart_block();
    ring_lock();
    fork
      pulse_main_reset();
      pulse_ring_reset();
    join
    ring_unlock();
    repeat (READY_AFTER_RESET) @(negedge clk);
    in_symbols = 0;
    out_symbols = 0;
    out_index = 0;
    expected_length = 0;
    hold_pending = 1'b0;
    stall_until = 0;
    stall_free = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      saturations_seen[lane] = 0;
    reset_measurements();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "modes": begin
        test_plain("modes");
        test_corners();
      end
      "saturation": test_saturation();
      "stalls": begin
        test_plain("stalls");
        test_records();
      end
      "apply": test_plain("apply");
      "ring": test_ring();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_ports": test_reset_ports();
      "drain_gap": test_drain_gap();
      "three_beat": test_three_beat();
      "apply_after_reset": test_apply_after_reset();
      "cut_symbol": test_cut_symbol();
      "snapshot_reset": test_snapshot_reset();
      default: fail({"unknown run ", test_name});
    endcase
  endtask

  // power-up and run selection
  // the design's assertions are off from power-up, where its flops hold arbitrary values, until the
  // reset has been held long enough to load every reset register
  initial begin
    $assertoff;
    cycle = 0;
    ring_cycle = 0;
    progress_cycle = 0;
    cycle_limit = 600000;
    checking = 1'b0;
    ring_checking = 1'b0;
    failures = 0;
    stall_until = 0;
    random_stall_until = 0;
    stall_free = 1'b0;
    main_reset_edges = 0;
    main_release_cycle = 0;
    ready_seen_after_reset = 1'b1;
    expect_quiet_output = 1'b0;
    reset_grace = RESET_GRACE;
    cw_took = 1'b0;
    ready_low_limit = 0;
    ready_low_cycles = 0;
    output_unchecked = 1'b0;
    unchecked_beats = 0;
    unchecked_symbols = 0;
    ring_busy = 1'b0;
    ring_reset_edges = 0;
    ring_half = 1'b0;
    ring_packets = 0;
    ring_latency = -1;
    ring_sent_cycle = 0;
    ring_header_word = '0;
    ring_header_cycle = 0;
    ring_last_header = '0;
    ring_last_data = '0;
    ring_last_cycle = 0;
    context_clean = '0;
    profiles_clean = 1'b0;
    batch_count = 0;
    hold_pending = 1'b0;
    held_beat = '0;
    eq_took = 1'b0;
    drive_time = -1.0;
    in_symbols = 0;
    out_symbols = 0;
    out_index = 0;
    expected_length = 0;
    for (int lane = 0; lane < LANES; lane++)
      saturations_seen[lane] = 0;
    for (int address = 0; address < 256; address++) begin
      register_value[address] = '0;
      register_written[address] = 1'b0;
    end
    handshake_busy = 1'b0;
    last_status = '0;
    reset_measurements();
    clear_bank_words();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_traffic = $value$plusargs("seed=%d", seed);
    if (!random_traffic)
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 1;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    eq_valid = 1'b0;
    eq_i = '0;
    eq_q = '0;
    eq_sinr = '0;
    eq_desc = '0;
    cw_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // power-up: both resets longer than their minimum
    repeat (2 * MAIN_RESET_CYCLES) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    main_release_cycle = cycle;
    repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_RESET_END_CYCLES) @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    expect_quiet_output = 1'b1;
    progress_cycle = cycle;
    $display("run %s, seed %0d, clk period %.4f ns, ring clock phase %.2f ns", test_name, seed, period_ns,
             ring_phase_ns);

    // a list separated by commas runs its tests in turn, with both resets between them
    list_name = test_name;
    first_in_list = 1'b1;
    while (list_name.len() > 0) begin
      split_at = 0;
      while (split_at < list_name.len() && list_name[split_at] != ",")
        split_at = split_at + 1;
      test_name = list_name.substr(0, split_at - 1);
      list_name = split_at < list_name.len() ? list_name.substr(split_at + 1, list_name.len() - 1) : "";
      if (!first_in_list)
        restart_block();
      first_in_list = 1'b0;
      run_test();
    end

    $display("run %s: %0d cycles, %0d beats in, %0d beats out", test_name, cycle, beats_taken, out_index);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end
endmodule
