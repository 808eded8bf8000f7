`timescale 1ns/1ps

// block under test and its cases
`ifdef COWBELL_U64
  `define COWBELL_BLOCK cowbell_sch_u64
  `define COWBELL_USERS 64
  `define COWBELL_CASES "tests/cases/u64"
`else
  `define COWBELL_BLOCK cowbell_sch
  `define COWBELL_USERS 48
  `define COWBELL_CASES "tests/cases"
`endif

module cowbell_sch_tb;

  localparam int NUM_USERS = `COWBELL_USERS;
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int QUEUE_DEPTH = 1024;
  localparam int INIT_CYCLES = 256;
  localparam longint SLOT_CYCLE_LIMIT = 2000;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam real SAMPLE_LEAD_NS = 0.05;

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_WORD = 8'h01;
  localparam logic [7:0] KIND_STROBE = 8'h02;
  localparam logic [7:0] KIND_RESET = 8'h03;
  localparam logic [7:0] KIND_READY = 8'h04;
  localparam logic [7:0] KIND_CARRIER = 8'h05;
  localparam logic [7:0] KIND_GARBAGE = 8'h06;

  localparam logic [3:0] TAG_END = 4'h0;
  localparam logic [3:0] TAG_WORD = 4'h1;
  localparam logic [3:0] TAG_BOUNDARY = 4'h2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic [63:0] west_data = '0;
  logic [1:0]  carrier_id = '0;
  logic        slot_strobe = 1'b0;
  logic        grant_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         east_valid;
  wire  [63:0] east_data;
  wire         grant_valid;
  wire  [31:0] grant_data;
  wire  [7:0]  scan_out;

  `COWBELL_BLOCK dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .carrier_id  (carrier_id),
    .slot_strobe (slot_strobe),
    .grant_valid (grant_valid),
    .grant_data  (grant_data),
    .grant_ready (grant_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case files
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [35:0]  expected [0:EXPECT_DEPTH-1];
  string        test_name = "";
  string        case_dir = `COWBELL_CASES;
  real          period_ns = 1.0172;
  int           end_index;
  longint       end_cycle;
  int           reset_events;
  int           boundary_lines;
  int           expected_words;
  bit           figure_run;
  bit           failed;

  // stimulus state
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  int           event_index;
  int           ready_percent = 100;
  int           reset_remaining;
  bit           garbage;
  bit           previous_strobe;
  longint       header_events;
  longint       strobe_events;
  logic         history_valid [0:3];
  logic [63:0]  history_data [0:3];
  logic         history_rst_n [0:3];

  // reset windows
  bit           armed;
  longint       act_cycle = -1;
  longint       quiet_first = -1;
  longint       quiet_last = -1;

  // expected words
  int           expect_pointer;
  int           word_index;
  bit           unchecked;

  // grant port
  bit           hold_pending;
  logic [31:0]  hold_data;
  longint       words_taken;
  longint       words_compared;
  longint       words_unchecked;
  longint       slots_taken;
  bit           slot_has_grant;
  int           current_subband;
  int           last_layer;
  logic [127:0] user_mask;
  logic [63:0]  beam_mask;
  longint       last_grant_cycle;
  int           expected_slot;
  longint       last_count [0:2];
  longint       count_total [0:2];
  longint       header_base;
  longint       strobe_base;

  // slot timing
  longint       strobe_queue [0:QUEUE_DEPTH-1];
  int           queue_head;
  int           queue_tail;
  longint       worst_slot_cycles;
  int           measured_slots;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish(0);
  endtask

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint event_cycle(input int index);
    return {32'd0, stim[index][127:96]};
  endfunction

  function automatic logic [1:0] ring(input longint cycle);
    return cycle[1:0];
  endfunction

  // the delays follow +period_ns, which verilator cannot prove nonzero
  /* verilator lint_off ZERODLY */
  task automatic wait_until(input real time_ns);
    #(time_ns - $realtime);
  endtask
  /* verilator lint_on ZERODLY */

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stim_path;
    string expect_path;

    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail("no case given, use +test=NAME");
      return;
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.2) begin
      fail($sformatf("clock period %f ns is too short", period_ns));
      return;
    end

    stim_path = {case_dir, "/", test_name, "/stim.hex"};
    expect_path = {case_dir, "/", test_name, "/expect.hex"};
    if (!file_exists(stim_path)) begin
      fail({"cannot open ", stim_path});
      return;
    end
    if (!file_exists(expect_path)) begin
      fail({"cannot open ", expect_path});
      return;
    end

    // unread lines keep all ones, which no valid line has
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '1;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
  endtask

  task automatic scan_stim();
    bit     garbage_open;
    bit     carrier_seen;
    logic [7:0] kind;

    end_index = -1;
    figure_run = 1'b1;
    for (int i = 0; i < STIM_DEPTH && end_index < 0; i++) begin
      if (stim[i] === '1) begin
        fail($sformatf("stim.hex has %0d lines and no end event", i));
        return;
      end
      if ($isunknown(stim[i])) begin
        fail($sformatf("stim.hex line %0d is unreadable", i + 1));
        return;
      end
      if (i > 0 && event_cycle(i) < event_cycle(i - 1)) begin
        fail($sformatf("stim.hex line %0d goes back to cycle %0d", i + 1, stim[i][127:96]));
        return;
      end
      kind = stim[i][95:88];
      case (kind)
        KIND_END: end_index = i;
        KIND_WORD, KIND_STROBE, KIND_CARRIER: ;
        KIND_RESET: begin
          if (stim[i][87:64] == 0) begin
            fail($sformatf("stim.hex line %0d is a reset of no cycles", i + 1));
            return;
          end
          reset_events++;
          garbage_open = 1'b0;
        end
        KIND_READY: begin
          if (stim[i][87:64] > 100) begin
            fail($sformatf("stim.hex line %0d sets a ready probability above 100", i + 1));
            return;
          end
          if (stim[i][87:64] != 100) figure_run = 1'b0;
        end
        KIND_GARBAGE: begin
          garbage_open = 1'b1;
          figure_run = 1'b0;
        end
        default: begin
          fail($sformatf("stim.hex line %0d has unknown kind %02h", i + 1, kind));
          return;
        end
      endcase
      if (kind == KIND_CARRIER) carrier_seen = 1'b1;
    end

    if (end_index < STIM_DEPTH - 1 && stim[end_index + 1] !== '1) begin
      fail($sformatf("stim.hex has lines after the end event on line %0d", end_index + 1));
      return;
    end
    if (reset_events == 0 || !carrier_seen) begin
      fail("stim.hex lacks the carrier or reset event");
      return;
    end
    if (garbage_open) begin
      fail("stim.hex has a garbage event with no reset after it");
      return;
    end
    end_cycle = event_cycle(end_index);
  endtask

  task automatic scan_expected();
    int end_line;

    end_line = -1;
    for (int i = 0; i < EXPECT_DEPTH && end_line < 0; i++) begin
      if (expected[i] === '1) begin
        fail($sformatf("expect.hex has %0d lines and no end line", i));
        return;
      end
      if ($isunknown(expected[i])) begin
        fail($sformatf("expect.hex line %0d is unreadable", i + 1));
        return;
      end
      case (expected[i][35:32])
        TAG_END: end_line = i;
        TAG_WORD: expected_words++;
        TAG_BOUNDARY: boundary_lines++;
        default: begin
          fail($sformatf("expect.hex line %0d has unknown tag %h", i + 1, expected[i][35:32]));
          return;
        end
      endcase
    end
    if (boundary_lines != reset_events - 1) begin
      fail($sformatf("expect.hex has %0d reset boundaries for %0d reset events", boundary_lines, reset_events));
      return;
    end
  endtask

  task automatic drive_inputs(input longint cycle);
    bit          word_now;
    logic [63:0] word_data;
    bit          strobe_now;
    bit          strobe_accepted;
    logic [63:0] random_bits;
    logic [7:0]  kind;
    logic [23:0] argument;
    int          next_tail;

    while (event_index <= end_index && event_cycle(event_index) == cycle) begin
      kind = stim[event_index][95:88];
      argument = stim[event_index][87:64];
      case (kind)
        KIND_WORD: begin
          if (word_now) fail($sformatf("stim.hex has two words in cycle %0d", cycle));
          word_now = 1'b1;
          word_data = stim[event_index][63:0];
        end
        KIND_STROBE: begin
          strobe_now = 1'b1;
          strobe_accepted = argument[0];
        end
        KIND_RESET: begin
          reset_remaining = int'(argument);
          garbage = 1'b0;
          act_cycle = cycle + 3;
          quiet_first = cycle + 3;
          quiet_last = cycle + longint'(argument) + longint'(INIT_CYCLES) - 1;
        end
        KIND_READY: ready_percent = int'(argument);
        KIND_CARRIER: carrier_id = stim[event_index][1:0];
        KIND_GARBAGE: begin
          garbage = 1'b1;
          unchecked = 1'b1;
        end
        default: ;
      endcase
      event_index++;
    end

    rst_n = (reset_remaining == 0);
    if (reset_remaining > 0) reset_remaining--;

    random_bits = next_random();
    if (word_now) begin
      west_valid = 1'b1;
      west_data = word_data;
    end else begin
      west_valid = garbage & random_bits[0];
      west_data = next_random();
    end
    slot_strobe = strobe_now | (garbage & random_bits[1]);
    if (garbage) grant_ready = random_bits[2];
    else grant_ready = (random_bits[63:32] % 100) < ready_percent;
    scan_in = random_bits[15:8];

    history_valid[ring(cycle)] = west_valid;
    history_data[ring(cycle)] = west_data;
    history_rst_n[ring(cycle)] = rst_n;

    // upper bounds for the status counts
    if (west_valid && west_data[63] && west_data[62:61] == carrier_id) header_events++;
    if (slot_strobe && !previous_strobe) strobe_events++;
    previous_strobe = slot_strobe;

    if (figure_run && strobe_now && strobe_accepted) begin
      next_tail = (queue_tail + 1) % QUEUE_DEPTH;
      if (next_tail == queue_head) fail($sformatf("more than %0d accepted strobes await a status word", QUEUE_DEPTH));
      strobe_queue[queue_tail] = cycle;
      queue_tail = next_tail;
    end
  endtask

  task automatic clear_slot();
    slot_has_grant = 1'b0;
    current_subband = 0;
    last_layer = 0;
    user_mask = '0;
    beam_mask = '0;
  endtask

  task automatic reset_acted(input longint cycle);
    if (armed) begin
      while (expected[expect_pointer][35:32] == TAG_WORD) begin
        expect_pointer++;
        word_index++;
      end
      if (expected[expect_pointer][35:32] != TAG_BOUNDARY) begin
        fail($sformatf("cycle %0d: reset without a boundary in expect.hex", cycle));
        return;
      end
      expect_pointer++;
    end
    armed = 1'b1;
    unchecked = 1'b0;
    hold_pending = 1'b0;
    clear_slot();
    expected_slot = 0;
    for (int i = 0; i < 3; i++) begin
      last_count[i] = 0;
      count_total[i] = 0;
    end
    header_base = header_events;
    strobe_base = strobe_events;
    queue_head = 0;
    queue_tail = 0;
  endtask

  task automatic check_grant(input longint cycle, input logic [31:0] word);
    int subband;
    int layer;
    int user;
    int beam;

    subband = int'(word[30:27]);
    layer = int'(word[26:23]);
    user = int'(word[22:16]);
    beam = int'(word[15:10]);
    if (word[9:0] != 0) begin
      fail($sformatf("cycle %0d: grant %08h has bits 9:0 set", cycle, word));
      return;
    end
    if (user >= NUM_USERS) begin
      fail($sformatf("cycle %0d: grant %08h names user %0d", cycle, word, user));
      return;
    end
    if (slot_has_grant && subband < current_subband) begin
      fail($sformatf("cycle %0d: grant %08h goes back from subband %0d", cycle, word, current_subband));
      return;
    end
    if (!slot_has_grant || subband > current_subband) begin
      if (layer != 0) begin
        fail($sformatf("cycle %0d: grant %08h opens subband %0d with layer %0d", cycle, word, subband, layer));
        return;
      end
      current_subband = subband;
      user_mask = '0;
      beam_mask = '0;
    end else if (layer != last_layer + 1) begin
      fail($sformatf("cycle %0d: grant %08h follows layer %0d", cycle, word, last_layer));
      return;
    end
    if (user_mask[user]) begin
      fail($sformatf("cycle %0d: grant %08h repeats user %0d in subband %0d", cycle, word, user, subband));
      return;
    end
    if (beam_mask[beam]) begin
      fail($sformatf("cycle %0d: grant %08h repeats beam %0d in subband %0d", cycle, word, beam, subband));
      return;
    end
    user_mask[user] = 1'b1;
    beam_mask[beam] = 1'b1;
    last_layer = layer;
    slot_has_grant = 1'b1;
    last_grant_cycle = cycle;
  endtask

  task automatic check_status(input longint cycle, input logic [31:0] word);
    string  count_name [0:2];
    longint count;
    longint bound;

    count_name[0] = "overrun";
    count_name[1] = "dropped-packet";
    count_name[2] = "malformed-packet";
    if (int'(word[29:24]) != expected_slot) begin
      fail($sformatf("cycle %0d: status %08h has slot %0d, expected slot %0d", cycle, word, word[29:24], expected_slot));
      return;
    end
    expected_slot = (expected_slot + 1) % 64;

    // a count that went down reads as a step of nearly 256, more than the pins allow
    for (int i = 0; i < 3; i++) begin
      count = longint'(word[23 - 8*i -: 8]);
      bound = (i == 0) ? strobe_events - strobe_base : header_events - header_base;
      count_total[i] += (count - last_count[i]) & 64'd255;
      last_count[i] = count;
      if (count_total[i] > bound) begin
        fail($sformatf("cycle %0d: status %08h %s count went down or beyond the %0d events at the pins",
                       cycle, word, count_name[i], bound));
        return;
      end
    end

    if (figure_run && queue_head != queue_tail) begin
      if (slot_has_grant) begin
        measured_slots++;
        if (last_grant_cycle - strobe_queue[queue_head] > worst_slot_cycles)
          worst_slot_cycles = last_grant_cycle - strobe_queue[queue_head];
      end
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
    end
    slots_taken++;
    clear_slot();
  endtask

  task automatic compare_word(input longint cycle, input logic [31:0] word);
    // garbage input has no prediction, so its words only meet the port rules
    if (unchecked) begin
      words_unchecked++;
      return;
    end
    if (expected[expect_pointer][35:32] != TAG_WORD) begin
      fail($sformatf("cycle %0d: extra word %08h after expected word %0d", cycle, word, word_index));
      return;
    end
    if (expected[expect_pointer][31:0] !== word) begin
      fail($sformatf("cycle %0d: word %0d expected %08h, got %08h", cycle, word_index,
                     expected[expect_pointer][31:0], word));
      return;
    end
    expect_pointer++;
    word_index++;
    words_compared++;
  endtask

  task automatic check_outputs(input longint cycle);
    bit reset_near;

    if (cycle >= 3 && (east_valid !== history_valid[ring(cycle - 3)] || east_data !== history_data[ring(cycle - 3)])) begin
      fail($sformatf("cycle %0d: east %b %016h, west of cycle %0d was %b %016h", cycle, east_valid, east_data,
                     cycle - 3, history_valid[ring(cycle - 3)], history_data[ring(cycle - 3)]));
      return;
    end

    if (cycle == act_cycle) reset_acted(cycle);
    if (!armed || failed) return;

    if ($isunknown(grant_valid)) begin
      fail($sformatf("cycle %0d: grant_valid is %b", cycle, grant_valid));
      return;
    end
    if (scan_out !== 8'h00) begin
      fail($sformatf("cycle %0d: scan_out is %b with scan_en low", cycle, scan_out));
      return;
    end
    if (cycle >= quiet_first && cycle <= quiet_last && grant_valid) begin
      fail($sformatf("cycle %0d: grant_valid high within the reset window %0d to %0d", cycle, quiet_first, quiet_last));
      return;
    end

    // the reset may end an offer within two cycles of rst_n low
    reset_near = !history_rst_n[ring(cycle)] || !history_rst_n[ring(cycle - 1)] || !history_rst_n[ring(cycle - 2)];
    if (hold_pending && !reset_near && (grant_valid !== 1'b1 || grant_data !== hold_data)) begin
      fail($sformatf("cycle %0d: offer %08h not held, now valid %b data %08h", cycle, hold_data, grant_valid, grant_data));
      return;
    end
    hold_pending = grant_valid && !grant_ready;
    hold_data = grant_data;

    if (grant_valid && grant_ready) begin
      if ($isunknown(grant_data)) begin
        fail($sformatf("cycle %0d: grant_data is %h", cycle, grant_data));
        return;
      end
      words_taken++;
      if (grant_data[31]) check_status(cycle, grant_data);
      else check_grant(cycle, grant_data);
      if (!failed) compare_word(cycle, grant_data);
    end
  endtask

  task automatic finish_run();
    case (expected[expect_pointer][35:32])
      TAG_WORD: begin
        fail($sformatf("end at cycle %0d: word %0d (%08h) and %0d more were not taken", end_cycle, word_index,
                       expected[expect_pointer][31:0], expected_words - word_index - 1));
        return;
      end
      TAG_BOUNDARY: begin
        fail($sformatf("end at cycle %0d: a reset boundary of expect.hex was not reached", end_cycle));
        return;
      end
      default: ;
    endcase
    $display("summary words %0d compared %0d unchecked %0d slots %0d cycles %0d", words_taken, words_compared,
             words_unchecked, slots_taken, end_cycle + 1);
    if (measured_slots > 0) $display("FIGURE slot_cycles %0d", worst_slot_cycles);
    if (measured_slots > 0 && worst_slot_cycles > SLOT_CYCLE_LIMIT) begin
      fail($sformatf("a slot took %0d cycles, more than %0d", worst_slot_cycles, SLOT_CYCLE_LIMIT));
      return;
    end
    $display("BENCH PASS");
  endtask

  initial begin
    real high_ns;
    real low_ns;
    real rise_ns;

    load_case();
    if (!failed) scan_stim();
    if (!failed) scan_expected();

    if (!failed) begin
      fork
        begin
          wait_until((end_cycle + WATCHDOG_CYCLES) * period_ns);
          fail($sformatf("watchdog: the run did not reach its end at cycle %0d", end_cycle));
        end
      join_none

      high_ns = period_ns / 2.0;
      low_ns = period_ns - high_ns;
      drive_inputs(0);
      for (longint cycle = 0; !failed; cycle++) begin
        rise_ns = low_ns + cycle * period_ns;
        wait_until(rise_ns - SAMPLE_LEAD_NS);
        check_outputs(cycle);
        if (failed || cycle == end_cycle) break;
        wait_until(rise_ns);
        clk = 1'b1;
        wait_until(rise_ns + high_ns);
        clk = 1'b0;
        drive_inputs(cycle + 1);
      end
      if (!failed) finish_run();
    end
    $finish(0);
  end

endmodule
