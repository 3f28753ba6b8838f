`timescale 1ns/1ps
module erica_pb_tb;
  import erica_pb_model_pkg::*;

  // SETTINGS
  localparam real RING_PERIOD = 5.0;
  localparam real RING_OFFSET = 1.9;          // first ring edge, off the core edge grid
  localparam int  RING_DELAY = 8;
  localparam int  LOCAL_SPACING = 12;         // ring cycles between frames to this slice
  localparam int  RING_HISTORY = 1 << 16;
  localparam int  READ_TIMEOUT = 600;
  localparam int  NEVER = 1 << 30;
  localparam int  CAPACITY = 224;             // resident cells at the default NUM_BANKS of 7
  localparam int  BANK_ROWS = 64;
  localparam int  BANKS = 2 * CAPACITY / BANK_ROWS;   // every cell holds a row in two banks
  localparam int  WARM_UP_CYCLES = 1000;
  localparam int  WORKLOAD_CYCLES = 10000;
  localparam int  RESET_HOLD = 26;            // core cycles, above the 30 ns minimum pulse
  localparam int  PASS_GAP = 64;              // core cycles between read passes, above the quarantine

  real   core_period = 1.176;
  string test_name = "workload";
  int    seed = 1;
  bit    trace = 0;

  // DUT SIGNALS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         wr_valid = 0;
  wire          wr_ready;
  logic [247:0] wr_cell = '0;
  logic [1:0]   wr_fanout = '0;
  wire          wr_resp_valid;
  wire  [7:0]   wr_resp_handle;
  logic         rd_valid [4];
  logic [7:0]   rd_handle [4];
  wire          rd_ready [4];
  wire          resp_valid [4];
  wire  [247:0] resp_cell [4];
  wire          resp_error [4];
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  wire  [7:0]   scan_out;

  erica_pb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_cell         (wr_cell),
    .wr_fanout       (wr_fanout),
    .wr_resp_valid   (wr_resp_valid),
    .wr_resp_handle  (wr_resp_handle),
    .rd0_req_valid   (rd_valid[0]),
    .rd0_req_ready   (rd_ready[0]),
    .rd0_req_handle  (rd_handle[0]),
    .rd0_resp_valid  (resp_valid[0]),
    .rd0_resp_cell   (resp_cell[0]),
    .rd0_resp_error  (resp_error[0]),
    .rd1_req_valid   (rd_valid[1]),
    .rd1_req_ready   (rd_ready[1]),
    .rd1_req_handle  (rd_handle[1]),
    .rd1_resp_valid  (resp_valid[1]),
    .rd1_resp_cell   (resp_cell[1]),
    .rd1_resp_error  (resp_error[1]),
    .rd2_req_valid   (rd_valid[2]),
    .rd2_req_ready   (rd_ready[2]),
    .rd2_req_handle  (rd_handle[2]),
    .rd2_resp_valid  (resp_valid[2]),
    .rd2_resp_cell   (resp_cell[2]),
    .rd2_resp_error  (resp_error[2]),
    .rd3_req_valid   (rd_valid[3]),
    .rd3_req_ready   (rd_ready[3]),
    .rd3_req_handle  (rd_handle[3]),
    .rd3_resp_valid  (resp_valid[3]),
    .rd3_resp_cell   (resp_cell[3]),
    .rd3_resp_error  (resp_error[3]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // STIMULUS ITEMS
  class write_item;
    cell_t     contents = '0;
    int        fanout = 1;
    int        at = 0;
    int        presented = -1;
    int        accepted = -1;
    int        answered = -1;
    int        handle = -1;
    cell_entry entry;
  endclass

  class read_item;
    int        port = 0;
    int        handle = 0;
    int        at = 0;
    outcome_t  outcome = EXPECT_ANY;
    timing_t   timing = TIMING_ANY;
    int        presented = -1;
    int        accepted = -1;
    int        answered = -1;
    bit        error = 0;
    read_entry entry;
  endclass

  typedef enum int {POLICY_HOLD, POLICY_PROMPT, POLICY_PEAK, POLICY_DELAYED} policy_t;
  typedef int handle_list_t [$];

  // BENCH STATE
  erica_pb_model model = new(CAPACITY);
  int            core_cycle = 1;
  int            ring_cycle = 1;
  event          cycle_begin;
  event          ring_begin;
  real           core_edge_at [int];
  real           ring_edge_at [int];
  int            error_count = 0;
  bit            stop_now = 0;
  string         first_error = "";
  bit            core_check_on = 0;
  int            core_fall [$];
  int            core_rise [$];
  int            ring_fall [$];
  int            ring_rise [$];

  // core traffic
  write_item     write_queue [$];
  write_item     writes_in_flight [$];
  write_item     answered [$];
  read_item      read_queue [4][$];
  read_item      reads_in_flight [4][$];
  policy_t       write_policy = POLICY_HOLD;
  bit            write_stream = 0;
  int            stream_fanout_low = 1;
  int            stream_fanout_high = 4;
  int            delay_low = 1;
  int            delay_high = 1;
  int            early_percent = 0;
  timing_t       early_timing = TIMING_ANY;
  bit            early_done = 0;
  bit            measure = 0;
  int            window_start = NEVER;
  int            window_end = NEVER;
  int            window_reads = 0;
  int            window_served = 0;
  int            write_offered = 0;
  int            write_taken = 0;
  int            read_taken = 0;
  int            measured_cycles = 0;
  int            writes_total = 0;
  int            reads_total = 0;
  int            errors_total = 0;
  bit            timeout_reported [4];
  int            write_refused = 0;
  int            layout [int];                // pair code of each handle, -1 when not known
  int            reads_left [int];            // reads before the last one, by handle
  bit            history_on = 0;
  int            counter_history [int];       // model counters by core cycle and address

  // ring traffic
  logic [15:0]   ring_plan [int];
  int            ring_tail = 0;
  int            last_local_header = -100;
  bit            ring_background = 0;
  logic [15:0]   ring_in_d [RING_HISTORY];
  bit            ring_out_v [RING_HISTORY];
  logic [15:0]   ring_out_d [RING_HISTORY];
  int            ring_expect [RING_HISTORY];   // 0 idle, 1 word due, 2 word optional
  logic [15:0]   ring_expect_data [RING_HISTORY];
  logic [15:0]   ring_expect_mask [RING_HISTORY];
  bit            ring_status_word [RING_HISTORY];
  bit            local_frame [int];
  int            frame_status [int];
  logic [15:0]   frame_data [int];
  bit            ring_in_run = 0;
  int            ring_run_start = 0;
  int            ring_check_from = NEVER;
  int            frames_sent = 0;
  int            frames_local = 0;
  bit [BANKS-1:0] banks_corrected = '0;
  int            copy_b_reads = 0;

  // ERRORS
  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 20) $display("ERROR core cycle %0d ring cycle %0d: %s", core_cycle, ring_cycle, text);
    if (error_count == 40) stop_now = 1;
  endfunction

  // RANDOM DATA
  function automatic cell_t random_cell();
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) bits[i * 32 +: 32] = $urandom;
    bits[245:240] = 6'($urandom_range(30, 1));
    return bits[247:0];
  endfunction

  function automatic void shuffle_ports(ref int ports [4]);
    for (int i = 0; i < 4; i++) ports[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j = $urandom_range(i, 0);
      int keep = ports[i];
      ports[i] = ports[j];
      ports[j] = keep;
    end
  endfunction

  // QUEUEING
  function automatic write_item queue_write(int fanout, int at = 0);
    write_item item = new;
    item.contents = random_cell();
    item.fanout = fanout;
    item.at = at;
    write_queue.push_back(item);
    return item;
  endfunction

  function automatic read_item queue_read(int port, int handle, int at, outcome_t outcome = EXPECT_ANY, timing_t timing = TIMING_ANY);
    read_item item = new;
    int       place;
    item.port = port;
    item.handle = handle;
    item.at = at;
    item.outcome = outcome;
    item.timing = timing;
    place = read_queue[port].size();
    while (place > 0 && read_queue[port][place - 1].at > at && read_queue[port][place - 1].presented < 0) place--;
    read_queue[port].insert(place, item);
    return item;
  endfunction

  function automatic void spread_reads(int handle, int fanout, int at, int spread);
    int ports [4];
    shuffle_ports(ports);
    for (int i = 0; i < fanout; i++)
      void'(queue_read(ports[i], handle, at + (spread > 0 ? $urandom_range(spread, 0) : 0)));
  endfunction

  // A write with no read in the match stage since reset takes the two banks with the most free
  // rows, the lower number on a tie. A forced bank is always among them, because no bank has
  // more free rows than there are free handles.
  function automatic void next_pair(ref int free_rows [BANKS], output int low, output int high);
    int first = -1;
    int second = -1;
    for (int b = 0; b < BANKS; b++)
      if (first < 0 || free_rows[b] > free_rows[first]) first = b;
    for (int b = 0; b < BANKS; b++)
      if (b != first && (second < 0 || free_rows[b] > free_rows[second])) second = b;
    free_rows[first]--;
    free_rows[second]--;
    low = first < second ? first : second;
    high = first < second ? second : first;
  endfunction

  // Writes into an empty buffer repeat their bank pairs after this many writes.
  function automatic int bank_period();
    int free_rows [BANKS];
    int pairs [CAPACITY];
    int period = 1;
    foreach (free_rows[b]) free_rows[b] = BANK_ROWS;
    foreach (pairs[n]) begin
      int low;
      int high;
      next_pair(free_rows, low, high);
      pairs[n] = BANKS * low + high;
    end
    while (period < CAPACITY - 1 && pairs[period] != pairs[0]) period++;
    return period;
  endfunction

  // The reads of a new cell, counted from base, the first cycle in which they may be presented.
  function automatic void on_write_response(int handle, int fanout, int base, timing_t timing = TIMING_ANY);
    int ports [4];
    shuffle_ports(ports);
    case (write_policy)
      POLICY_PROMPT: for (int i = 0; i < fanout; i++) void'(queue_read(ports[i], handle, base, EXPECT_ANY, timing));
      POLICY_PEAK: for (int p = 0; p < 4; p++) void'(queue_read(p, handle, base + 2 * p));
      POLICY_DELAYED: for (int i = 0; i < fanout; i++)
        void'(queue_read(ports[i], handle, base + $urandom_range(delay_high, delay_low), EXPECT_ANY, timing));
      default: ;
    endcase
  endfunction

  // CORE DRIVE
  function automatic void drive_core();
    if (write_stream && write_queue.size() == 0)
      void'(queue_write($urandom_range(stream_fanout_high, stream_fanout_low), core_cycle));
    if (write_queue.size() > 0 && write_queue[0].at <= core_cycle) begin
      wr_valid = 1;
      wr_cell = write_queue[0].contents;
      wr_fanout = 2'(write_queue[0].fanout - 1);
      if (write_queue[0].presented < 0) write_queue[0].presented = core_cycle;
    end else begin
      wr_valid = 0;
    end

    // A read may be presented in the cycle of its write response, so the response is looked at
    // here, after the edge that launched it.
    early_done = 0;
    if (early_percent > 0 && write_policy != POLICY_HOLD && core_check_on && wr_resp_valid === 1'b1
        && writes_in_flight.size() > 0 && $urandom_range(99, 0) < early_percent) begin
      on_write_response(int'(wr_resp_handle), writes_in_flight[0].fanout, core_cycle, early_timing);
      early_done = 1;
    end

    for (int p = 0; p < 4; p++) begin
      if (read_queue[p].size() > 0 && read_queue[p][0].at <= core_cycle) begin
        rd_valid[p] = 1;
        rd_handle[p] = 8'(read_queue[p][0].handle);
        if (read_queue[p][0].presented < 0) read_queue[p][0].presented = core_cycle;
      end else begin
        rd_valid[p] = 0;
      end
    end
  endfunction

  // CORE SAMPLE
  function automatic bit in_core_reset_window(int cycle);
    foreach (core_fall[i])
      if (cycle >= core_fall[i] + 3 && cycle <= core_rise[i] + 2) return 1;
    return 0;
  endfunction

  function automatic void flush_core();
    model.clear_all();
    writes_in_flight.delete();
    answered.delete();
    for (int p = 0; p < 4; p++) reads_in_flight[p].delete();
    core_check_on = 1;
  endfunction

  function automatic void sample_core();
    int    c = core_cycle;
    string text;

    // reset takes effect on edge 4 after the fall
    foreach (core_fall[i])
      if (c == core_fall[i] + 4) flush_core();
    if (!core_check_on) return;

    if (in_core_reset_window(c)) begin
      if (wr_ready !== 1'b0) fail($sformatf("wr_ready high in cycle %0d inside the core reset window", c));
      for (int p = 0; p < 4; p++)
        if (rd_ready[p] !== 1'b0) fail($sformatf("rd%0d_req_ready high in cycle %0d inside the core reset window", p, c));
    end

    // write response
    if (wr_resp_valid === 1'b1) begin
      cell_entry entry;
      text = model.write_response(c, int'(wr_resp_handle), entry);
      if (trace) $display("trace %0d: write response, handle %0d", c, wr_resp_handle);
      if (text != "") fail(text);
      if (writes_in_flight.size() > 0) begin
        write_item item = writes_in_flight.pop_front();
        item.answered = c;
        item.handle = int'(wr_resp_handle);
        item.entry = entry;
        if (write_policy == POLICY_HOLD) answered.push_back(item);
        else if (!early_done) on_write_response(item.handle, item.fanout, c + 1);
      end
    end else begin
      if (wr_resp_valid !== 1'b0) fail("wr_resp_valid unknown");
      text = model.check_write_wait(c);
      if (text != "") fail(text);
    end

    // read responses
    for (int p = 0; p < 4; p++) begin
      if (resp_valid[p] === 1'b1) begin
        if (reads_in_flight[p].size() == 0) begin
          fail($sformatf("rd%0d_resp_valid in cycle %0d with no read outstanding", p, c));
        end else begin
          read_item item = reads_in_flight[p].pop_front();
          item.answered = c;
          item.error = resp_error[p];
          if (trace) $display("trace %0d: port %0d response, handle %0d accepted in cycle %0d, error %0b", c, p, item.handle, item.accepted, resp_error[p]);
          if (resp_error[p] !== 1'b0 && resp_error[p] !== 1'b1) fail($sformatf("rd%0d_resp_error unknown", p));
          text = model.read_response(c, item.entry, resp_error[p] === 1'b1, resp_cell[p]);
          if (text != "") fail(text);
          reads_total++;
          if (resp_error[p] === 1'b1) errors_total++;
          if (item.presented >= window_start && item.presented < window_end) begin
            window_reads++;
            if (c - item.presented == READ_LATENCY) window_served++;
          end
        end
      end else if (resp_valid[p] !== 1'b0) begin
        fail($sformatf("rd%0d_resp_valid unknown", p));
      end
      if (reads_in_flight[p].size() > 0 && c - reads_in_flight[p][0].accepted > READ_TIMEOUT && !timeout_reported[p]) begin
        fail($sformatf("port %0d read of handle %0d accepted in cycle %0d has no response after %0d cycles",
                       p, reads_in_flight[p][0].handle, reads_in_flight[p][0].accepted, READ_TIMEOUT));
        timeout_reported[p] = 1;
      end
    end

    // transfers
    if (measure) begin
      measured_cycles++;
      if (wr_valid) write_offered++;
    end
    if (wr_valid && wr_ready === 1'b1) begin
      write_item item = write_queue.pop_front();
      item.accepted = c;
      if (trace) $display("trace %0d: write accepted, fanout %0d", c, item.fanout);
      model.write_accepted(c, item.contents, item.fanout);
      writes_in_flight.push_back(item);
      writes_total++;
      if (measure) write_taken++;
    end
    if (wr_valid && wr_ready === 1'b0 && !in_core_reset_window(c)) write_refused++;
    for (int p = 0; p < 4; p++) begin
      if (rd_valid[p] && rd_ready[p] === 1'b1) begin
        read_item item = read_queue[p].pop_front();
        item.accepted = c;
        if (trace) $display("trace %0d: port %0d read accepted, handle %0d", c, p, item.handle);
        item.entry = model.read_accepted(c, p, item.handle, item.presented, item.outcome, item.timing);
        reads_in_flight[p].push_back(item);
        if (measure) read_taken++;
      end
    end
    if (history_on) record_history(c);
  endfunction

  // COUNTER HISTORY
  function automatic void record_history(int c);
    counter_history[8 * c + REG_CELLS_WRITTEN] = model.cells_written;
    counter_history[8 * c + REG_READS_SERVED] = model.reads_served;
    counter_history[8 * c + REG_READS_ON_TIME] = model.reads_on_time;
    counter_history[8 * c + REG_MATCH_LOSSES] = model.late_sum;
    counter_history[8 * c + REG_UNCORRECTABLE] = model.uncorrectable;
    counter_history[8 * c + REG_PROTOCOL_ERRORS] = model.protocol_errors;
    counter_history[8 * c + REG_WRITE_STALLS] = model.write_stalls;
    counter_history[8 * c + REG_RESIDENT] = model.resident();
  endfunction

  // The recorded value nearest to cycle c.
  function automatic int recorded(int address, int c);
    int latest = core_cycle - 1;
    if (c > latest) c = latest;
    while (c > 0 && !counter_history.exists(8 * c + address)) c--;
    return counter_history.exists(8 * c + address) ? counter_history[8 * c + address] : 0;
  endfunction

  function automatic int core_cycle_at(real moment);
    int c = core_cycle - 1;
    while (c > 1 && core_edge_at.exists(c) && core_edge_at[c] > moment) c--;
    return c;
  endfunction

  // CORE LOOP
  initial begin : core_loop
    forever begin
      @(posedge core_clk);
      core_edge_at[core_cycle] = $realtime;
      core_cycle++;
      -> cycle_begin;
      #(core_period * 0.2);
      drive_core();
      #(core_period * 0.65);
      sample_core();
    end
  end

  // RING PLAN
  function automatic bit ring_slot_free(int start, int length);
    for (int c = start - 1; c <= start + length; c++)
      if (ring_plan.exists(c)) return 0;
    return 1;
  endfunction

  function automatic void plan_run(int start, logic [15:0] words [$]);
    foreach (words[i]) ring_plan[start + i] = words[i];
    if (start + words.size() - 1 > ring_tail) ring_tail = start + words.size() - 1;
    frames_sent++;
  endfunction

  function automatic int plan_frame(int start, logic [15:0] header, logic [15:0] data, logic [15:0] status);
    logic [15:0] words [$];
    words.push_back(header);
    words.push_back(data);
    words.push_back(status);
    plan_run(start, words);
    return start;
  endfunction

  function automatic int next_slot(int earliest, int length);
    int start = earliest;
    if (start < ring_cycle + 2) start = ring_cycle + 2;
    while (!ring_slot_free(start, length)) start++;
    return start;
  endfunction

  function automatic logic [15:0] local_header(bit write, int address);
    logic [15:0] header;
    header[15:12] = 4'h0;
    header[11] = write;
    header[10:8] = 3'($urandom);
    header[7:0] = 8'(address);
    return header;
  endfunction

  function automatic logic [15:0] fresh_status();
    logic [15:0] status = 16'($urandom);
    status[1:0] = 2'b00;
    return status;
  endfunction

  // A frame to this slice, placed at or after earliest and at the stated spacing after the last one.
  function automatic int plan_local(bit write, int address, int data, int earliest = 0);
    int start = earliest;
    if (start < last_local_header + LOCAL_SPACING) start = last_local_header + LOCAL_SPACING;
    start = next_slot(start, 3);
    last_local_header = start;
    frames_local++;
    return plan_frame(start, local_header(write, address), 16'(data), fresh_status());
  endfunction

  function automatic void plan_other(int start);
    logic [15:0] header = 16'($urandom);
    if (header[15:12] == 4'h0) header[15:12] = 4'(1 + $urandom_range(14, 0));
    void'(plan_frame(start, header, 16'($urandom), 16'($urandom)));
  endfunction

  // RING CHECK
  typedef enum int {RUN_MUST, RUN_MAY, RUN_DROP} run_kind_t;

  // How a three-word run starting in ring cycle start fares against the ring resets. The node is
  // in reset on edges fall+3 to rise+2, and a word spends edges start to start+7 inside the node,
  // so words leaving from cycle fall+4 to rise+10 are lost. A run that is inside the node when
  // the reset acts is lost whole, and the node then waits for an idle cycle before the next run.
  function automatic run_kind_t classify_run(int start);
    run_kind_t kind = RUN_MUST;
    foreach (ring_fall[i]) begin
      if (start + 7 >= ring_fall[i] + 3 && start <= ring_rise[i] + 2) return RUN_DROP;
      // the idle cycle before this run was seen on the last edge of the reset
      if (start == ring_rise[i] + 3) kind = RUN_MAY;
    end
    return kind;
  endfunction

  function automatic bit ring_output_lost(int cycle);
    foreach (ring_fall[i])
      if (cycle >= ring_fall[i] + 4 && (ring_rise[i] == NEVER || cycle <= ring_rise[i] + 10)) return 1;
    return 0;
  endfunction

  function automatic void expect_word(int cycle, int kind, logic [15:0] data, logic [15:0] mask);
    if (cycle >= RING_HISTORY) return;
    ring_expect[cycle] = ring_output_lost(cycle) ? 0 : kind;
    ring_expect_data[cycle] = data;
    ring_expect_mask[cycle] = mask;
  endfunction

  function automatic void close_run(int start, int length);
    run_kind_t   kind;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] status;
    bit          taken;
    int          state;
    if (length != 3) return;
    kind = classify_run(start);
    if (kind == RUN_DROP) return;
    header = ring_in_d[start];
    data = ring_in_d[start + 1];
    status = ring_in_d[start + 2];
    taken = header[15:12] == 4'h0;
    state = (kind == RUN_MUST) ? 1 : 2;
    expect_word(start + RING_DELAY, state, {header[15:12] - 4'h1, header[11:0]}, 16'hffff);
    expect_word(start + RING_DELAY + 1, state, data, (taken && !header[11]) ? 16'h0000 : 16'hffff);
    expect_word(start + RING_DELAY + 2, state, status, taken ? 16'hfffc : 16'hffff);
    if (taken) begin
      local_frame[start] = 1;
      if (start + RING_DELAY + 2 < RING_HISTORY && !ring_output_lost(start + RING_DELAY + 2)) ring_status_word[start + RING_DELAY + 2] = 1;
    end
  endfunction

  function automatic void sample_ring();
    int r = ring_cycle;
    if (r >= RING_HISTORY) return;
    ring_in_d[r] = ring_in_data;
    ring_out_v[r] = ring_out_valid === 1'b1;
    ring_out_d[r] = ring_out_data;

    // runs on the input
    if (ring_in_valid && !ring_in_run) begin
      ring_in_run = 1;
      ring_run_start = r;
    end else if (!ring_in_valid && ring_in_run) begin
      ring_in_run = 0;
      close_run(ring_run_start, r - ring_run_start);
    end

    // output against the words due
    if (r >= ring_check_from) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail($sformatf("ring_out_valid unknown in ring cycle %0d", r));
      case (ring_expect[r])
        0: if (ring_out_valid === 1'b1)
             fail($sformatf("ring_out_valid high in ring cycle %0d with no word due (data 0x%04h)", r, ring_out_data));
        1: if (ring_out_valid !== 1'b1)
             fail($sformatf("ring word due in ring cycle %0d is missing", r));
           else if (((ring_out_data ^ ring_expect_data[r]) & ring_expect_mask[r]) != 0)
             fail($sformatf("ring word in ring cycle %0d is 0x%04h, expected 0x%04h under mask 0x%04h",
                            r, ring_out_data, ring_expect_data[r], ring_expect_mask[r]));
        default: if (ring_out_valid === 1'b1 && ((ring_out_data ^ ring_expect_data[r]) & ring_expect_mask[r]) != 0)
             fail($sformatf("ring word in ring cycle %0d is 0x%04h, expected 0x%04h under mask 0x%04h",
                            r, ring_out_data, ring_expect_data[r], ring_expect_mask[r]));
      endcase
      if (ring_status_word[r] && ring_out_valid === 1'b1 && ring_out_data[1:0] == 2'b00)
        fail($sformatf("frame to this slice left in ring cycle %0d with status 0", r));
    end

    // results of frames to this slice
    if (r >= RING_DELAY + 2 && local_frame.exists(r - RING_DELAY - 2)) begin
      int start = r - RING_DELAY - 2;
      bit complete = ring_out_v[start + RING_DELAY] && ring_out_v[start + RING_DELAY + 1] && ring_out_v[start + RING_DELAY + 2];
      frame_status[start] = complete ? int'(ring_out_d[r][1:0]) : -1;
      frame_data[start] = ring_out_d[start + RING_DELAY + 1];
      if (complete && ring_out_d[r][1:0] != 2'd1 && ring_out_d[start + RING_DELAY + 1] != ring_in_d[start + 1])
        fail($sformatf("frame to this slice in ring cycle %0d left with status %0d and a changed data word 0x%04h",
                       start, ring_out_d[r][1:0], ring_out_d[start + RING_DELAY + 1]));
    end
  endfunction

  // RING LOOP
  initial begin : ring_loop
    forever begin
      @(posedge ring_clk);
      ring_edge_at[ring_cycle] = $realtime;
      ring_cycle++;
      -> ring_begin;
      if (ring_background && ring_tail < ring_cycle + 2 && $urandom_range(99, 0) < 40)
        plan_other(next_slot(ring_cycle + 2 + $urandom_range(2, 0), 3));
      #(RING_PERIOD * 0.2);
      if (ring_plan.exists(ring_cycle)) begin
        ring_in_valid = 1;
        ring_in_data = ring_plan[ring_cycle];
        ring_plan.delete(ring_cycle);
      end else begin
        ring_in_valid = 0;
        ring_in_data = 16'($urandom);
      end
      #(RING_PERIOD * 0.65);
      sample_ring();
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_begin);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_begin);
  endtask

  task automatic wait_until_cycle(int cycle);
    while (core_cycle < cycle) @(cycle_begin);
  endtask

  task automatic wait_until_ring_cycle(int cycle);
    while (ring_cycle < cycle) @(ring_begin);
  endtask

  function automatic bit core_busy();
    if (write_queue.size() > 0 || writes_in_flight.size() > 0) return 1;
    for (int p = 0; p < 4; p++)
      if (read_queue[p].size() > 0 || reads_in_flight[p].size() > 0) return 1;
    return 0;
  endfunction

  task automatic drain(int limit = 4000);
    int start = core_cycle;
    while (core_busy() && core_cycle - start < limit) @(cycle_begin);
    if (core_busy()) fail($sformatf("traffic did not drain within %0d cycles", limit));
  endtask

  task automatic wait_answered(write_item item, int limit = 1000);
    int start = core_cycle;
    while (item.answered < 0 && core_cycle - start < limit) @(cycle_begin);
    if (item.answered < 0) fail($sformatf("write presented in cycle %0d got no response", item.presented));
  endtask

  task automatic wait_read(read_item item, int limit = 400);
    int start = core_cycle;
    while (item.answered < 0 && core_cycle - start < limit) @(cycle_begin);
    if (item.answered < 0) fail($sformatf("port %0d read of handle %0d got no response", item.port, item.handle));
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(cycle_begin);
    #(core_period * 0.1);
    core_rst_n = 0;
    core_fall.push_back(core_cycle);
    core_rise.push_back(NEVER);
  endtask

  task automatic core_reset_release();
    @(cycle_begin);
    #(core_period * 0.1);
    core_rst_n = 1;
    core_rise[core_rise.size() - 1] = core_cycle;
  endtask

  task automatic ring_reset_assert();
    @(ring_begin);
    #(RING_PERIOD * 0.1);
    ring_rst_n = 0;
    ring_fall.push_back(ring_cycle);
    ring_rise.push_back(NEVER);
    for (int r = ring_cycle + 4; r < ring_cycle + 4 + 2 * RING_DELAY && r < RING_HISTORY; r++) begin
      ring_expect[r] = 0;
      ring_status_word[r] = 0;
    end
  endtask

  task automatic ring_reset_release();
    @(ring_begin);
    #(RING_PERIOD * 0.1);
    ring_rst_n = 1;
    ring_rise[ring_rise.size() - 1] = ring_cycle;
  endtask

  // REGISTER ACCESS
  task automatic wait_frame(int start, output int status, output int value);
    wait_until_ring_cycle(start + RING_DELAY + 3);
    status = frame_status.exists(start) ? frame_status[start] : -1;
    value = frame_data.exists(start) ? int'(frame_data[start]) : -1;
  endtask

  task automatic ring_access(bit write, int address, int data, output int status, output int value);
    int start = plan_local(write, address, data);
    wait_frame(start, status, value);
  endtask

  task automatic ring_read(int address, output int value);
    int status;
    ring_access(0, address, 0, status, value);
    if (status != 1) fail($sformatf("ring read of 0x%02h ended with status %0d", address, status));
  endtask

  task automatic ring_write(int address, int data);
    int status;
    int value;
    ring_access(1, address, data, status, value);
    if (status != 1) fail($sformatf("ring write of 0x%02h ended with status %0d", address, status));
    else if (address == REG_INJECT) model.set_inject(data);
  endtask

  task automatic read_corrected(output int counts [BANKS]);
    for (int b = 0; b < BANKS; b++) ring_read(REG_CORRECTED + b, counts[b]);
  endtask

  // Counters are compared only with the core quiet and every freed handle past its quarantine.
  task automatic check_registers(string where);
    int    value;
    int    counts [BANKS];
    int    total = 0;
    string text;
    wait_cycles(QUARANTINE_BOUND);
    for (int address = REG_CELLS_WRITTEN; address <= REG_RESIDENT; address++) begin
      ring_read(address, value);
      text = model.check_register(address, value);
      if (text != "") fail({where, ": ", text});
    end
    read_corrected(counts);
    foreach (counts[b]) total += counts[b];
    if (total != model.corrected)
      fail($sformatf("%s: CORRECTED counters sum to %0d, expected %0d", where, total, model.corrected));
    ring_read(REG_INJECT, value);
    text = model.check_register(REG_INJECT, value);
    if (text != "") fail({where, ": ", text});
  endtask

  // Each counter is read, cleared by a ring write of a random value and read again as zero, so a
  // write that cleared another counter shows in that counter's first read. Without compare the
  // first reads are not judged, for counters the bench no longer knows exactly.
  task automatic clear_counters(string where, bit compare = 1);
    int    value;
    int    data;
    int    corrected = 0;
    string text;
    drain();
    wait_cycles(QUARANTINE_BOUND);
    for (int address = REG_CELLS_WRITTEN; address < REG_CORRECTED + BANKS; address++) begin
      if (address == REG_RESIDENT) continue;
      ring_read(address, value);
      if (address >= REG_CORRECTED) corrected += value;
      if (compare && address < REG_RESIDENT) begin
        text = model.check_register(address, value);
        if (text != "") fail({where, ", before clearing: ", text});
      end
      data = $urandom_range('hffff, 0);
      ring_write(address, data);
      ring_read(address, value);
      if (value != 0)
        fail($sformatf("%s: register 0x%02h reads %0d after a ring write of 0x%04h, expected 0", where, address, value, data));
      if (address < REG_RESIDENT) model.clear_counter(address);
    end
    if (compare && corrected != model.corrected)
      fail($sformatf("%s, before clearing: CORRECTED counters sum to %0d, expected %0d", where, corrected, model.corrected));
    model.corrected = 0;

    // RESIDENT is read only
    data = $urandom_range('hffff, 0);
    ring_write(REG_RESIDENT, data);
    ring_read(REG_RESIDENT, value);
    if (value != model.resident())
      fail($sformatf("%s: RESIDENT reads %0d after a ring write of 0x%04h, expected %0d", where, value, data, model.resident()));
    check_registers({where, ", counters cleared"});
  endtask

  // A counter cleared under traffic then holds the events from the cycle of its write to the
  // cycle of its read. Each access takes effect between its header and its status word, so the
  // read is bounded by the events recorded between the two frames. The margin covers the stages
  // between an event at the ports and its count, and the losses and stalls that the model only
  // learns at the response.
  task automatic clear_under_traffic(int address);
    int cleared = plan_local(1, address, $urandom_range('hffff, 0));
    int probe = plan_local(0, address, 0);
    int margin = (address == REG_MATCH_LOSSES || address == REG_WRITE_STALLS) ? 40 : 8;
    int status;
    int value;
    int clear_early;
    int clear_late;
    int read_early;
    int read_late;
    int low;
    int high;
    wait_frame(cleared, status, value);
    if (status != 1) fail($sformatf("ring write of 0x%02h under traffic ended with status %0d", address, status));
    wait_frame(probe, status, value);
    if (status != 1) fail($sformatf("ring read of 0x%02h under traffic ended with status %0d", address, status));
    wait_cycles(margin + 2);
    clear_early = core_cycle_at(ring_edge_at[cleared]);
    clear_late = core_cycle_at(ring_edge_at[cleared + RING_DELAY + 2]);
    read_early = core_cycle_at(ring_edge_at[probe]);
    read_late = core_cycle_at(ring_edge_at[probe + RING_DELAY + 2]);
    low = recorded(address, read_early - margin) - recorded(address, clear_late + margin);
    if (low < 0 || address == REG_MATCH_LOSSES || address == REG_WRITE_STALLS) low = 0;
    high = recorded(address, read_late + margin) - recorded(address, clear_early - margin);
    if (value < low || value > high)
      fail($sformatf("register 0x%02h reads %0d after a clear under traffic, expected %0d to %0d", address, value, low, high));
    if (trace) $display("trace: register 0x%02h cleared under traffic reads %0d (%0d to %0d)", address, value, low, high);
  endtask

  // Every resident cell gets the reads it is still owed.
  task automatic finish_resident();
    for (int h = 0; h < HANDLES; h++)
      for (int k = model.reads_due(h); k > 0; k--) void'(queue_read($urandom_range(3, 0), h, core_cycle + 1));
    drain();
  endtask

  // SUMMARY
  task automatic finish_run();
    string text = model.final_check();
    if (text != "") fail(text);
    $display("summary %s: %0d writes, %0d reads (%0d errors), %0.2f%% served in the cycle presented, latency up to %0d cycles, %0d ring frames (%0d to this slice), %0d core cycles",
             test_name, writes_total, reads_total, errors_total,
             model.reads_answered == 0 ? 0.0 : 100.0 * model.reads_served_presented / model.reads_answered,
             model.latency_max, frames_sent, frames_local, core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endtask

  // WORKLOAD
  task automatic run_workload();
    real served;
    real accepted;
    write_policy = POLICY_DELAYED;
    delay_low = 0;
    delay_high = 127;
    early_percent = 100;
    stream_fanout_low = 1;
    stream_fanout_high = 4;
    ring_background = 1;
    write_stream = 1;
    wait_cycles(WARM_UP_CYCLES);
    window_start = core_cycle;
    window_end = core_cycle + WORKLOAD_CYCLES;
    measure = 1;
    wait_cycles(WORKLOAD_CYCLES);
    measure = 0;
    write_stream = 0;
    ring_background = 0;
    drain();
    served = window_reads == 0 ? 0.0 : 100.0 * window_served / window_reads;
    accepted = write_offered == 0 ? 0.0 : 100.0 * write_taken / write_offered;
    $display("FIGURE served_read_pct %0.2f", served);
    $display("FIGURE write_accept_pct %0.2f", accepted);
    $display("FIGURE cycles %0d", measured_cycles);
    $display("workload: %0d of %0d reads served in the cycle presented, %0d of %0d offered writes taken",
             window_served, window_reads, write_taken, write_offered);
    if (served < 95.0) fail($sformatf("served_read_pct %0.2f is below 95", served));
    if (accepted < 99.0) fail($sformatf("write_accept_pct %0.2f is below 99", accepted));
    check_registers("workload");
  endtask

  // LATENCY
  task automatic run_latency();
    write_item cells [$];
    read_item  item;
    int        worst = 0;
    write_policy = POLICY_HOLD;
    for (int i = 0; i < 24; i++) void'(queue_write($urandom_range(4, 1), core_cycle + 1));
    drain();
    cells = answered;
    answered.delete();
    foreach (cells[i]) begin
      if (cells[i].answered - cells[i].accepted != WRITE_LATENCY)
        fail($sformatf("write accepted in cycle %0d answered after %0d cycles", cells[i].accepted, cells[i].answered - cells[i].accepted));
      for (int k = 0; k < cells[i].fanout; k++) begin
        item = queue_read($urandom_range(3, 0), cells[i].handle, core_cycle + 1, EXPECT_DATA, TIMING_ON_TIME);
        wait_read(item);
        if (item.answered - item.presented > worst) worst = item.answered - item.presented;
        wait_cycles($urandom_range(3, 0));
      end
    end

    // reads presented in the cycle of the write response
    write_policy = POLICY_PROMPT;
    early_percent = 100;
    early_timing = TIMING_ON_TIME;
    for (int i = 0; i < 16; i++) begin
      write_item w = queue_write($urandom_range(4, 1), core_cycle + 1);
      wait_answered(w);
      drain();
      if (w.answered - w.accepted != WRITE_LATENCY)
        fail($sformatf("write accepted in cycle %0d answered after %0d cycles", w.accepted, w.answered - w.accepted));
    end
    early_percent = 0;
    drain();
    if (model.latency_max > worst) worst = model.latency_max;
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > READ_LATENCY) fail($sformatf("read latency of %0d cycles without contention", worst));
    check_registers("latency");
  endtask

  // PEAK
  task automatic run_peak();
    int reads_before;
    write_policy = POLICY_HOLD;
    for (int i = 0; i < 12; i++) void'(queue_write(4, core_cycle + 1));
    drain();
    foreach (answered[i])
      for (int p = 0; p < 4; p++) void'(queue_read(p, answered[i].handle, core_cycle + 1 + i + 2 * p));
    answered.delete();
    answered.delete();
    write_policy = POLICY_PEAK;
    stream_fanout_low = 4;
    stream_fanout_high = 4;
    wait_cycles(2);
    measure = 1;
    write_stream = 1;
    wait_cycles(1500);
    write_stream = 0;
    measure = 0;
    drain();
    $display("peak: %0d of %0d offered writes taken, %0.3f reads accepted per cycle over %0d cycles",
             write_taken, write_offered, 1.0 * read_taken / measured_cycles, measured_cycles);
    if (write_taken != write_offered) fail($sformatf("only %0d of %0d writes were taken at peak rate", write_taken, write_offered));
    check_registers("peak");
  endtask

  // MERGE
  // Cells written back to back into an empty buffer share both banks when they are one bank
  // period apart. Four such reads in one cycle make two ports lose the match, and the next
  // cycle brings equal handles on two ports behind them.
  task automatic run_merge();
    int        period = bank_period();
    int        probes [$];
    int        pairs [$];
    int        held = 0;
    int        trials = 0;
    read_item  first [4];
    write_policy = POLICY_HOLD;
    for (int i = 0; i < 8 * period; i++) void'(queue_write(4, core_cycle + 1));
    for (int i = 0; i < 8 * period; i++) void'(queue_write(2, core_cycle + 1));
    drain();
    foreach (answered[i]) begin
      if (i < 8 * period) probes.push_back(answered[i].handle);
      else pairs.push_back(answered[i].handle);
    end
    answered.delete();

    for (int group = 0; group < period; group++) begin
      int members [8];
      for (int m = 0; m < 8; m++) members[m] = probes[group + period * m];
      for (int trial = 0; trial < 6; trial++) begin
        int c = core_cycle + 2;
        bit late = 0;
        for (int p = 0; p < 4; p++) begin
          int pick = trial < 4 ? (2 * trial + p) % 8 : 4 * (trial - 4) + p;
          first[p] = queue_read(p, members[pick], c, EXPECT_DATA);
        end
        if (trial < 4) begin
          // ports 0 and 1 share one handle, ports 2 and 3 another
          int e = pairs[2 * (4 * group + trial)];
          int f = pairs[2 * (4 * group + trial) + 1];
          void'(queue_read(0, e, c + 1, EXPECT_DATA));
          void'(queue_read(1, e, c + 1, EXPECT_DATA));
          void'(queue_read(2, f, c + 1, EXPECT_DATA));
          void'(queue_read(3, f, c + 1, EXPECT_DATA));
        end else begin
          // each port asks for the handle its neighbour asked for a cycle earlier
          for (int p = 0; p < 4; p++)
            void'(queue_read(p, members[4 * (trial - 4) + (p + 1) % 4], c + 1, EXPECT_DATA));
        end
        drain(400);
        for (int p = 0; p < 4; p++)
          if (first[p].answered - first[p].accepted > READ_LATENCY) late = 1;
        trials++;
        if (late) held++;
      end
    end
    $display("merge: %0d of %0d trials held a port in the match stage", held, trials);
    if (held == 0) fail("merge: no trial held a port in the match stage, so the scenario was not reached");
    check_registers("merge trials");

    // every handle is free again and can be taken
    write_policy = POLICY_PROMPT;
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    check_registers("merge refill");

    contention_at_full(3000);
    check_registers("merge contention");
  endtask

  // Every port reads a random resident cell in every cycle, with the buffer full and a write
  // waiting for each handle that comes free. Held and new requests, and requests and reallocated
  // handles, then meet with every relation between their handle bits.
  task automatic contention_at_full(int cycles);
    int pool [$];
    int owed [int];
    int start;
    write_policy = POLICY_HOLD;
    answered.delete();
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(4, core_cycle + 1));
    stream_fanout_low = 1;
    stream_fanout_high = 4;
    write_stream = 1;
    start = core_cycle;
    while (core_cycle - start < cycles || write_queue.size() > 0 || writes_in_flight.size() > 0
           || answered.size() > 0 || pool.size() > 0) begin
      if (core_cycle - start >= cycles) write_stream = 0;
      if (core_cycle - start > cycles + 4000) begin
        fail("contention at full residency did not drain");
        break;
      end
      while (answered.size() > 0) begin
        write_item w = answered.pop_front();
        owed[w.handle] = w.fanout;
        pool.push_back(w.handle);
      end
      for (int p = 0; p < 4; p++)
        if (read_queue[p].size() < 2 && pool.size() > 0) begin
          int pick = $urandom_range(pool.size() - 1, 0);
          int h = pool[pick];
          void'(queue_read(p, h, core_cycle, EXPECT_DATA));
          owed[h]--;
          if (owed[h] == 0) pool.delete(pick);
        end
      @(cycle_begin);
    end
    drain();
  endtask

  // ALLOC
  task automatic run_alloc();
    int        period = bank_period();
    int        first = core_rise[0] + 3;
    write_item cells [$];
    write_policy = POLICY_HOLD;
    drain();
    foreach (answered[i]) begin
      if (answered[i].accepted != first + i)
        fail($sformatf("write %0d from reset accepted in cycle %0d, not %0d", i, answered[i].accepted, first + i));
      spread_reads(answered[i].handle, answered[i].fanout, core_cycle + 1, 20);
    end
    answered.delete();
    drain();

    // steady state with long residency and some reads in the response cycle
    write_policy = POLICY_DELAYED;
    delay_low = 1;
    delay_high = 300;
    early_percent = 20;
    early_timing = TIMING_ANY;
    stream_fanout_low = 1;
    stream_fanout_high = 4;
    write_stream = 1;
    wait_cycles(1500);
    write_stream = 0;
    early_percent = 0;
    drain(1000);

    // Writes into an empty buffer take the bank pairs in turn. Freeing the cells of one pair
    // leaves it with the most free rows, and the next writes take that pair on consecutive cycles.
    write_policy = POLICY_HOLD;
    wait_cycles(QUARANTINE_BOUND);
    for (int i = 0; i < 128; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    cells = answered;
    answered.delete();
    for (int pair = 0; pair < period; pair++) begin
      for (int i = pair; i < 128; i += period) void'(queue_read(i % 4, cells[i].handle, core_cycle + 1, EXPECT_DATA));
      drain();
      wait_cycles(QUARANTINE_BOUND);
      first = core_cycle + 1;
      for (int i = pair; i < 128; i += period) cells[i] = queue_write(1, first);
      drain();
      for (int i = pair; i < 128; i += period)
        if (cells[i].accepted != first + i / period)
          fail($sformatf("burst write %0d accepted in cycle %0d, not %0d", i / period, cells[i].accepted, first + i / period));
      answered.delete();
    end
    foreach (cells[i]) void'(queue_read($urandom_range(3, 0), cells[i].handle, core_cycle + 1, EXPECT_DATA));
    drain();
    check_registers("alloc");
  endtask

  // OVERREAD
  task automatic legal_reads_done(read_item items [$]);
    foreach (items[i]) wait_read(items[i]);
  endtask

  task automatic run_overread();
    write_item x;
    write_item next;
    read_item  legal [$];
    read_item  item;
    int        h;
    int        c;
    int        fillers [$];
    int        overreads = 0;
    read_item  stream [$];
    write_policy = POLICY_HOLD;

    // fill all handles but one
    for (int i = 0; i < CAPACITY - 1; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    foreach (answered[i]) fillers.push_back(answered[i].handle);
    answered.delete();

    // merged group larger than the count
    x = queue_write(1, core_cycle + 1);
    wait_answered(x);
    h = x.handle;
    c = core_cycle + 1;
    void'(queue_read(0, h, c, EXPECT_DATA));
    void'(queue_read(1, h, c, EXPECT_ERROR));
    overreads += 1;
    drain();

    x = queue_write(2, core_cycle + 1);
    wait_answered(x);
    if (x.handle != h) fail($sformatf("only handle %0d was free, the write got %0d", h, x.handle));
    c = core_cycle + 1;
    void'(queue_read(0, h, c, EXPECT_DATA));
    void'(queue_read(1, h, c, EXPECT_DATA));
    void'(queue_read(2, h, c, EXPECT_ERROR));
    void'(queue_read(3, h, c, EXPECT_ERROR));
    overreads += 2;
    drain();

    x = queue_write(2, core_cycle + 1);
    wait_answered(x);
    c = core_cycle + 1;
    void'(queue_read(1, h, c, EXPECT_DATA));
    void'(queue_read(2, h, c, EXPECT_DATA));
    void'(queue_read(3, h, c, EXPECT_ERROR));
    overreads += 1;
    drain();

    x = queue_write(3, core_cycle + 1);
    wait_answered(x);
    c = core_cycle + 1;
    for (int p = 0; p < 4; p++) void'(queue_read(p, h, c, p < 3 ? EXPECT_DATA : EXPECT_ERROR));
    overreads += 1;
    drain();

    // over-reads in flight with the last legal read, the reusing write already waiting
    x = queue_write(1, core_cycle + 1);
    wait_answered(x);
    c = core_cycle + 1;
    void'(queue_read(0, h, c, EXPECT_DATA));
    void'(queue_read(1, h, c + 1, EXPECT_ERROR));
    void'(queue_read(2, h, c + 3, EXPECT_ERROR));
    void'(queue_read(3, h, c + 6, EXPECT_ERROR));
    overreads += 3;
    next = queue_write(2, c + 1);
    wait_answered(next);
    if (next.handle != h) fail($sformatf("only handle %0d was free, the write got %0d", h, next.handle));
    c = core_cycle + 1;
    void'(queue_read(0, h, c, EXPECT_DATA));
    void'(queue_read(1, h, c + 1, EXPECT_DATA));
    void'(queue_read(2, h, c + 2, EXPECT_ERROR));
    void'(queue_read(3, h, c + 5, EXPECT_ERROR));
    overreads += 2;
    next = queue_write(1, c + 2);
    wait_answered(next);
    c = core_cycle + 1;
    void'(queue_read(3, h, c, EXPECT_DATA));
    drain();
    c = core_cycle + 1;
    void'(queue_read(0, h, c, EXPECT_ERROR));
    void'(queue_read(1, h, c, EXPECT_ERROR));
    void'(queue_read(2, h, c, EXPECT_ERROR));
    overreads += 3;
    drain();

    // Reads accepted before the response that gives the handle to a new cell are refused, even
    // when they reach the match after its write. From that response on they read the new cell.
    // The second pass moves the only free handle below 128, so its top bit is compared as 0.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        write_item park = queue_write(1, core_cycle + 1);
        int        low = -1;
        wait_answered(park);
        if (park.handle != h) fail($sformatf("only handle %0d was free, the write got %0d", h, park.handle));
        foreach (fillers[i]) if (low < 0 && fillers[i] < 128) low = i;
        void'(queue_read(0, fillers[low], core_cycle + 1, EXPECT_DATA));
        drain();
        h = fillers[low];
        fillers[low] = park.handle;
        wait_cycles(QUARANTINE_BOUND);
      end
      stream.delete();
      x = queue_write(1, core_cycle + 1);
      wait_answered(x);
      if (x.handle != h) fail($sformatf("only handle %0d was free, the write got %0d", h, x.handle));
      c = core_cycle + 1;
      void'(queue_read(0, h, c, EXPECT_DATA));
      next = queue_write(4, c);
      wait_until_cycle(c + 1);
      while (next.answered < 0 && core_cycle - c < 600) begin
        for (int p = 1; p < 4; p++) stream.push_back(queue_read(p, h, core_cycle));
        @(cycle_begin);
      end
      if (next.answered < 0) fail("the write waiting for the only free handle was never answered");
      if (next.handle != h) fail($sformatf("only handle %0d was free, the write got %0d", h, next.handle));
      drain();
      $display("overread: %0d reads of handle %0d streamed up to its reallocation in cycle %0d", stream.size(), h, next.answered);
      foreach (stream[i]) begin
        if (stream[i].accepted < next.answered && !stream[i].error)
          fail($sformatf("read of handle %0d accepted in cycle %0d, before its reallocation in cycle %0d, returned data",
                         h, stream[i].accepted, next.answered));
        if (stream[i].error) overreads++;
      end
      for (int k = model.reads_due(h); k > 0; k--) void'(queue_read($urandom_range(3, 0), h, core_cycle + 1, EXPECT_DATA));
      drain();
    end

    // over-reads after the free, nothing waiting to reuse the handle
    x = queue_write(1, core_cycle + 1);
    wait_answered(x);
    item = queue_read(0, h, core_cycle + 1, EXPECT_DATA);
    wait_read(item);
    item = queue_read(1, h, core_cycle + 1, EXPECT_ERROR);
    overreads += 1;
    drain();

    x = queue_write(4, core_cycle + 1);
    wait_answered(x);
    c = core_cycle + 1;
    for (int p = 0; p < 4; p++) legal.push_back(queue_read(p, h, c, EXPECT_DATA));
    legal_reads_done(legal);
    legal.delete();
    c = core_cycle + 1;
    for (int p = 0; p < 4; p++) void'(queue_read(p, h, c, EXPECT_ERROR));
    overreads += 4;
    drain();

    x = queue_write(2, core_cycle + 1);
    wait_answered(x);
    c = core_cycle + 1;
    legal.push_back(queue_read(0, h, c, EXPECT_DATA));
    legal.push_back(queue_read(1, h, c, EXPECT_DATA));
    legal_reads_done(legal);
    legal.delete();
    void'(queue_read(2, h, core_cycle + 2, EXPECT_ERROR));
    void'(queue_read(3, h, core_cycle + 7, EXPECT_ERROR));
    overreads += 2;
    drain();

    // a last cell in the reused handle, read exactly to its fanout
    x = queue_write(3, core_cycle + 1);
    wait_answered(x);
    spread_reads(h, 3, core_cycle + 1, 6);
    drain();
    check_registers("over-reads");
    if (model.protocol_errors != overreads)
      fail($sformatf("the bench counted %0d protocol errors for %0d over-reads", model.protocol_errors, overreads));

    // no other cell was touched
    foreach (fillers[i]) void'(queue_read($urandom_range(3, 0), fillers[i], core_cycle + 1, EXPECT_DATA));
    drain();
    check_registers("fillers");

    // every handle once, with every fanout, one read beyond it
    answered.delete();
    wait_cycles(QUARANTINE_BOUND);
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1 + i % 4, core_cycle + 1));
    drain();
    c = core_cycle + 2;
    foreach (answered[i]) begin
      int fanout = answered[i].fanout;
      int at = c + 2 * i;
      if (fanout < 4) begin
        for (int p = 0; p <= fanout; p++) void'(queue_read(p, answered[i].handle, at, p < fanout ? EXPECT_DATA : EXPECT_ERROR));
      end else begin
        for (int p = 0; p < 4; p++) void'(queue_read(p, answered[i].handle, at, EXPECT_DATA));
        void'(queue_read(i % 4, answered[i].handle, at + 1, EXPECT_ERROR));
      end
      overreads++;
    end
    answered.delete();
    drain();
    check_registers("every handle");
    if (model.protocol_errors != overreads)
      fail($sformatf("the bench counted %0d protocol errors for %0d over-reads", model.protocol_errors, overreads));
    clear_counters("over-reads");
    waiting_count();
    waiting_stale();
  endtask

  // WAITING REGISTER
  // Cells written into an empty buffer take the bank pairs in turn. With the buffer full and
  // only cells of one pair freed (the held pair), every free row lies in its two banks, and
  // every write must take both. Two writes matched back to back then keep a read of another
  // cell of that pair out of the match for two cycles, and the next request of its port waits
  // in the waiting register through both. Cells of the pairs that share no bank with the held
  // pair (the apart cells) are read meanwhile without contention.
  handle_list_t held_cells;
  handle_list_t apart_cells;

  task automatic fill_for_holds();
    int        period = bank_period();
    int        free_rows [BANKS];
    int        lows [$];
    int        highs [$];
    write_item cells [$];
    foreach (free_rows[b]) free_rows[b] = BANK_ROWS;
    for (int r = 0; r < period; r++) begin
      int low;
      int high;
      next_pair(free_rows, low, high);
      lows.push_back(low);
      highs.push_back(high);
    end
    write_policy = POLICY_HOLD;
    wait_cycles(QUARANTINE_BOUND);
    answered.delete();
    held_cells.delete();
    apart_cells.delete();
    for (int i = 0; i < CAPACITY; i++) cells.push_back(queue_write(4, core_cycle + 1));
    drain();
    answered.delete();
    foreach (cells[i]) begin
      int r = i % period;
      if (cells[i].accepted != cells[0].accepted + i) begin
        fail($sformatf("write %0d into an empty buffer accepted in cycle %0d, not %0d", i, cells[i].accepted, cells[0].accepted + i));
        break;
      end
      if (r == 0) held_cells.push_back(cells[i].handle);
      else if (!(lows[r] inside {lows[0], highs[0]}) && !(highs[r] inside {lows[0], highs[0]})) apart_cells.push_back(cells[i].handle);
    end
  endtask

  // The two oldest held cells are read to the end, and their handles are then the only free ones.
  task automatic free_two_held(output handle_list_t freed);
    freed.delete();
    for (int k = 0; k < 2; k++) begin
      int h = held_cells.pop_front();
      freed.push_back(h);
      for (int n = model.reads_due(h); n > 0; n--) void'(queue_read((2 * k + n) % 4, h, core_cycle + 1, EXPECT_DATA));
    end
    drain();
    wait_cycles(QUARANTINE_BOUND);
  endtask

  // A held cell with two reads or more left, so that the held read never frees it.
  function automatic int pick_held(int other);
    foreach (held_cells[i])
      if (held_cells[i] != other && model.reads_due(held_cells[i]) >= 2) return held_cells[i];
    return -1;
  endfunction

  // A read accepted in cycle 0 is in the locate stage in cycle 2 and in the match stage from
  // cycle 3 until four cycles before its response. The read behind it on its port waits in the
  // waiting register from the cycle after its own locate cycle until the one ahead leaves.
  function automatic bit waits_in(read_item ahead, read_item behind, int cycle);
    return cycle >= behind.accepted + 3 && cycle >= ahead.accepted + 4 && cycle <= ahead.answered - 4;
  endfunction

  // Port timing of one held read, its follower and the two writes that hold it.
  function automatic string hold_timing(int a, read_item holder, read_item waiter, write_item first, write_item second);
    if (first.accepted != a + 2 || first.answered != a + 2 + WRITE_LATENCY || second.accepted != a + 3 || second.answered != a + 3 + WRITE_LATENCY)
      return $sformatf("writes accepted in cycles %0d and %0d and answered in %0d and %0d, expected %0d, %0d, %0d and %0d",
                       first.accepted, second.accepted, first.answered, second.answered, a + 2, a + 3, a + 2 + WRITE_LATENCY, a + 3 + WRITE_LATENCY);
    if (holder.accepted != a || holder.answered != a + READ_LATENCY + 2)
      return $sformatf("port %0d read of held handle %0d accepted in cycle %0d and answered in %0d, expected %0d and %0d after two lost matches",
                       holder.port, holder.handle, holder.accepted, holder.answered, a, a + READ_LATENCY + 2);
    if (waiter.accepted != a + 1 || waiter.answered != holder.answered + 1)
      return $sformatf("port %0d read of handle %0d accepted in cycle %0d and answered in %0d, expected %0d and %0d",
                       waiter.port, waiter.handle, waiter.accepted, waiter.answered, a + 1, holder.answered + 1);
    return "";
  endfunction

  // WAITING COUNT
  // A read of an apart cell waits in the waiting register while a group of other ports reads
  // the same cell and takes the reservation count down. The group is accepted with the held
  // read or with the waiting one, so it is matched in the cycle before the read starts to wait
  // or in its first cycle there, and its count update arrives while the read waits. The read
  // must then be refused when the group took the last count, and served otherwise. The writes
  // set the counts of their own handles in the same cycles. Every trial frees the apart cell,
  // whose rows are then the only free ones, and the next write takes them.
  task automatic waiting_count();
    int        variants [4][2] = '{'{1, 1}, '{2, 1}, '{2, 2}, '{3, 2}};   // count left, group size
    int        trials = 8;
    int        aimed = 0;
    int        waited = 0;
    int        updates = 0;
    int        during = 0;
    int        settings = 0;
    int        refused = 0;
    int        served = 0;
    fill_for_holds();

    for (int v = 0; v < trials; v++) begin
      int           left = variants[v % 4][0];
      int           size = variants[v % 4][1];
      int           lag = v / 4;
      int           port = v % 4;
      int           h = apart_cells.pop_front();
      int           a;
      bit           reached = 0;
      handle_list_t freed;
      read_item     holder;
      read_item     waiter;
      read_item     group [$];
      write_item    first;
      write_item    second;
      write_item    refill;
      string        text;
      string        outcome;

      free_two_held(freed);
      for (int n = model.reads_due(h) - left; n > 0; n--) void'(queue_read(n % 4, h, core_cycle + 1, EXPECT_DATA));
      drain();
      a = core_cycle + 2;
      holder = queue_read(port, pick_held(-1), a, EXPECT_DATA);
      waiter = queue_read(port, h, a + 1, left > size ? EXPECT_DATA : EXPECT_ERROR);
      for (int k = 1; k <= size; k++) group.push_back(queue_read((port + k) % 4, h, a + lag, EXPECT_DATA, TIMING_ON_TIME));
      first = queue_write(4, a + 2);
      second = queue_write(4, a + 3);
      drain();
      answered.delete();
      held_cells.push_back(first.handle);
      held_cells.push_back(second.handle);

      // the cycles seen at the ports
      text = hold_timing(a, holder, waiter, first, second);
      if (text != "") fail($sformatf("waiting count trial %0d: %s", v, text));
      for (int c = a; c <= a + 12; c++) begin
        if (!waits_in(holder, waiter, c)) continue;
        waited++;
        if (c == group[0].answered - READ_LATENCY + 3) during++;
        if (c == group[0].answered - READ_LATENCY + 4) begin
          updates++;
          reached = 1;
        end
        if (c == first.answered - WRITE_LATENCY + 2 || c == second.answered - WRITE_LATENCY + 2) settings++;
      end
      if (reached) aimed++;
      if (waiter.error) begin
        refused++;
        outcome = "refused";
      end else begin
        served++;
        outcome = "served";
      end
      $display("waiting_count: trial %0d, port %0d read of handle %0d waited in cycles %0d to %0d, %0d reads left, group of %0d on ports from %0d matched in cycle %0d, read %s",
               v, port, h, waiter.accepted + 3, holder.answered - 4, left, size, (port + 1) % 4,
               group[0].answered - READ_LATENCY + 3, outcome);

      wait_cycles(QUARANTINE_BOUND);
      refill = queue_write(4, core_cycle + 1);
      wait_answered(refill);
      answered.delete();
      if (refill.handle != h) fail($sformatf("waiting count trial %0d: only handle %0d was free, the write got %0d", v, h, refill.handle));
      apart_cells.push_back(refill.handle);
    end

    $display("waiting_count: in %0d of %0d trials a read waited while another port's count update for its handle arrived (%0d cycles waited, %0d with the update, %0d with the group matching, %0d with a write setting a count), %0d refused and %0d served",
             aimed, trials, waited, updates, during, settings, refused, served);
    if (aimed != trials) fail($sformatf("waiting count: only %0d of %0d trials met a count update in the waiting register", aimed, trials));
    finish_resident();
    check_registers("waiting count");
  endtask

  // WAITING STALE
  // Two ports are held by the two writes, and the reads behind them are of the two handles that
  // the writes are about to take. The read of the handle that the first write takes moves into
  // the waiting register at the edge of that write's match, and the read of the other waits
  // there when the second write takes its handle (handle model case 8). Both were accepted
  // before their handle's write response and must be refused. The ports' roles swap between
  // trials, and a read of each new cell after its response gets the cell.
  task automatic waiting_stale();
    int ports [4][2] = '{'{0, 1}, '{2, 3}, '{1, 2}, '{3, 0}};
    int trials = 4;
    int entering = 0;
    int sitting = 0;
    fill_for_holds();

    for (int v = 0; v < trials; v++) begin
      int           a;
      handle_list_t freed;
      read_item     holders [2];
      read_item     waiters [2];
      write_item    first;
      write_item    second;
      write_item    writes [2];
      string        text;

      free_two_held(freed);
      a = core_cycle + 2;
      for (int k = 0; k < 2; k++) begin
        holders[k] = queue_read(ports[v][k], pick_held(k == 0 ? -1 : holders[0].handle), a, EXPECT_DATA);
        waiters[k] = queue_read(ports[v][k], freed[(k + v) % 2], a + 1, EXPECT_ERROR);
      end
      first = queue_write(4, a + 2);
      second = queue_write(4, a + 3);
      drain();
      answered.delete();
      writes[0] = first;
      writes[1] = second;

      for (int k = 0; k < 2; k++) begin
        text = hold_timing(a, holders[k], waiters[k], first, second);
        if (text != "") fail($sformatf("waiting stale trial %0d: %s", v, text));
        foreach (writes[w]) begin
          int    matched = writes[w].answered - WRITE_LATENCY + 1;
          string outcome = "refused";
          if (writes[w].handle != waiters[k].handle) continue;
          if (!waiters[k].error) outcome = "given data";
          if (matched == waiters[k].accepted + 2 && waits_in(holders[k], waiters[k], matched + 1)) entering++;
          if (waits_in(holders[k], waiters[k], matched) && waits_in(holders[k], waiters[k], matched + 1)) sitting++;
          $display("waiting_stale: trial %0d, port %0d read of handle %0d waited in cycles %0d to %0d, the write that took the handle matched in cycle %0d, read %s",
                   v, waiters[k].port, waiters[k].handle, waiters[k].accepted + 3, holders[k].answered - 4, matched, outcome);
        end
      end

      foreach (writes[w]) begin
        void'(queue_read(ports[v][w], writes[w].handle, core_cycle + 1, EXPECT_DATA));
        held_cells.push_back(writes[w].handle);
      end
      drain();
    end

    $display("waiting_stale: of %0d reads of a handle being reallocated, %0d entered the waiting register at the edge of the write's match and %0d waited there through it",
             2 * trials, entering, sitting);
    if (entering != trials || sitting != trials)
      fail($sformatf("waiting stale: %0d reads entered the waiting register and %0d waited there at a reallocation, expected %0d and %0d",
                     entering, sitting, trials, trials));
    finish_resident();
    check_registers("waiting stale");
  endtask

  // PARITY
  function automatic int changed_banks(int old_counts [BANKS], int new_counts [BANKS], output int bank, output int step);
    int count = 0;
    bank = -1;
    step = 0;
    for (int b = 0; b < BANKS; b++)
      if (new_counts[b] != old_counts[b]) begin
        count++;
        bank = b;
        step = new_counts[b] - old_counts[b];
      end
    return count;
  endfunction

  task automatic inject_next_write(int copy, int bit_index, int fanout, output write_item x, input bit verify = 0);
    int value;
    ring_write(REG_INJECT, (copy << 8) | bit_index);
    if (verify) begin
      ring_read(REG_INJECT, value);
      if (value != ((copy << 8) | bit_index)) fail($sformatf("INJECT reads 0x%03h after a write of 0x%03h", value, (copy << 8) | bit_index));
    end
    x = queue_write(fanout, core_cycle + 1);
    wait_answered(x);
    if (verify) begin
      ring_read(REG_INJECT, value);
      if (value != 0) fail($sformatf("INJECT reads 0x%03h after the write it applied to", value));
    end
  endtask

  // Exactly one CORRECTED counter moves, by step, or none when step is zero.
  task automatic check_corrected(string where, int step, ref int counts [BANKS]);
    int fresh [BANKS];
    int bank;
    int moved;
    int changed;
    read_corrected(fresh);
    changed = changed_banks(counts, fresh, bank, moved);
    if (step == 0 && changed != 0)
      fail($sformatf("%s: CORRECTED_%0d moved by %0d, expected no change", where, bank, moved));
    if (step != 0 && (changed != 1 || moved != step))
      fail($sformatf("%s: %0d CORRECTED counters moved (last CORRECTED_%0d by %0d), expected one by %0d", where, changed, bank, moved, step));
    if (changed == 1) begin
      model.corrected += moved;
      banks_corrected[bank] = 1;
    end
    counts = fresh;
  endtask

  task automatic run_parity();
    int        period = bank_period();
    write_item good [$];
    write_item bad [$];
    write_item plain [$];
    write_item others [$];
    write_item x;
    read_item  tries [$];
    int        counts [BANKS];
    int        ports [4];
    int        c;
    int        value;
    int        late;
    write_policy = POLICY_HOLD;
    for (int i = 0; i < 12; i++) void'(queue_write(4, core_cycle + 1));
    drain();
    good = answered;
    answered.delete();
    read_corrected(counts);
    foreach (counts[b]) if (counts[b] != 0) fail($sformatf("CORRECTED_%0d reads %0d after reset", b, counts[b]));

    // First copy. Cells written in turn take the bank pairs in turn, so bank A moves over the
    // banks. Two ports read a bad cell alone in their cycle and must retry. Two more ports read
    // it in the cycles of younger good reads on the first port, and a bank conflict there may
    // send them to the good second copy, so only the reads that came back late count.
    for (int round = 0; round < 2; round++) begin
      bad.delete();
      for (int k = 0; k < 4; k++) begin
        int bit_index = (k == 2) ? 248 + $urandom_range(7, 0) : $urandom_range(247, 0);
        inject_next_write(1, bit_index, 4, x, round == 0 && k < 2);
        bad.push_back(x);
      end
      foreach (bad[k]) begin
        shuffle_ports(ports);
        tries.delete();
        c = core_cycle + 2;
        void'(queue_read(ports[0], bad[k].handle, c, EXPECT_DATA, TIMING_LATE));
        void'(queue_read(ports[1], bad[k].handle, c, EXPECT_DATA, TIMING_LATE));
        void'(queue_read(ports[0], good[(4 * round + k) % 12].handle, c + 1, EXPECT_DATA));
        tries.push_back(queue_read(ports[2], bad[k].handle, c + 1, EXPECT_DATA));
        void'(queue_read(ports[0], good[(4 * round + k + 1) % 12].handle, c + 2, EXPECT_DATA));
        tries.push_back(queue_read(ports[3], bad[k].handle, c + 2, EXPECT_DATA));
        drain();
        late = 1;
        foreach (tries[t]) if (tries[t].answered - tries[t].accepted > READ_LATENCY) late++;
        check_corrected($sformatf("first copy, cell %0d", 4 * round + k), late, counts);
      end
    end

    // Second copy. Without contention a read uses the first copy and never sees the error. A
    // plain cell in the same bank pair, read in the same cycle, sends one of the two to its
    // second copy, and the bad one then retries from the first. The buffer is emptied first, so
    // the plain cell one bank period after each bad one shares its banks.
    finish_resident();
    wait_cycles(QUARANTINE_BOUND);
    bad.delete();
    for (int k = 0; k < 4; k++) begin
      inject_next_write(2, $urandom_range(255, 0), 4, x, k == 0);
      bad.push_back(x);
    end
    for (int k = 4; k < 4 + period; k++) plain.push_back(queue_write(4, core_cycle + 1));
    plain = plain[period - 4:$];
    drain();
    answered.delete();
    c = core_cycle + 2;
    void'(queue_read(0, bad[0].handle, c, EXPECT_DATA, TIMING_ON_TIME));
    drain();
    check_corrected("second copy alone", 0, counts);
    foreach (bad[k]) begin
      tries.delete();
      for (int t = 0; t < (k == 0 ? 3 : 4); t++) begin
        shuffle_ports(ports);
        c = core_cycle + 2;
        tries.push_back(queue_read(ports[0], bad[k].handle, c, EXPECT_DATA));
        void'(queue_read(ports[1], plain[k].handle, c, EXPECT_DATA, TIMING_ON_TIME));
        drain();
      end
      late = 0;
      foreach (tries[t]) if (tries[t].answered - tries[t].accepted > READ_LATENCY) late++;
      copy_b_reads += late;
      check_corrected($sformatf("second copy, cell %0d", k), late, counts);
    end
    $display("parity: %0d reads sent to the second copy by a bank conflict", copy_b_reads);
    if (copy_b_reads == 0) fail("parity: no read of a second copy was seen, so no error in a second copy was exercised");

    // both copies: every port of a group gets an error, and the count still falls
    wait_cycles(QUARANTINE_BOUND);
    for (int k = 0; k < 2; k++) others.push_back(queue_write(4, core_cycle + 1));
    drain();
    answered.delete();
    inject_next_write(3, $urandom_range(255, 0), 3, x, 1);
    c = core_cycle + 2;
    void'(queue_read(0, x.handle, c, EXPECT_ERROR));
    void'(queue_read(1, x.handle, c, EXPECT_ERROR));
    void'(queue_read(0, others[0].handle, c + 1, EXPECT_DATA));
    void'(queue_read(2, x.handle, c + 1, EXPECT_ERROR));
    void'(queue_read(1, others[1].handle, c + 2, EXPECT_DATA));
    drain();
    model.uncorrectable += 2;
    check_corrected("both copies", 0, counts);
    void'(queue_read(3, x.handle, core_cycle + 1, EXPECT_ERROR));
    drain();
    ring_read(REG_RESIDENT, value);
    if (value != model.resident()) fail($sformatf("RESIDENT reads %0d after the double error, expected %0d", value, model.resident()));

    finish_resident();

    // A retry wins a bank that the write must have, and the write waits one cycle. Fillers
    // written into an empty buffer take the bank pairs in turn, so filler 0 and the filler one
    // bank period later share banks 0 and 1. A bad cell takes the rows of filler 0, and freeing
    // the other then leaves one free handle whose rows force banks 0 and 1 on the next write,
    // which meets the bad cell's retry from bank 1 in read cycle 8.
    wait_cycles(QUARANTINE_BOUND);
    answered.delete();
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    plain = answered;
    answered.delete();
    void'(queue_read(0, plain[0].handle, core_cycle + 1, EXPECT_DATA));
    drain();
    wait_cycles(QUARANTINE_BOUND);
    inject_next_write(1, $urandom_range(247, 0), 2, x);
    void'(queue_read(1, plain[period].handle, core_cycle + 1, EXPECT_DATA));
    drain();
    answered.delete();
    wait_cycles(QUARANTINE_BOUND);
    c = core_cycle + 2;
    void'(queue_read(2, x.handle, c, EXPECT_DATA, TIMING_LATE));
    begin
      write_item w = queue_write(1, c + 7);
      wait_answered(w);
      if (w.accepted != c + 7 || w.answered != c + 7 + WRITE_LATENCY + 1)
        fail($sformatf("write accepted in cycle %0d against a retry answered in cycle %0d, expected %0d and %0d",
                       w.accepted, w.answered, c + 7, c + 7 + WRITE_LATENCY + 1));
      drain();
      void'(queue_read(3, w.handle, core_cycle + 1, EXPECT_DATA));
    end
    // Alone, so that no other group can send it to the good copy.
    void'(queue_read(1, x.handle, core_cycle + 2, EXPECT_DATA, TIMING_LATE));
    drain();
    for (int i = 1; i < CAPACITY; i++)
      if (i != period) void'(queue_read(i % 4, plain[i].handle, core_cycle + 2 + i / 4, EXPECT_DATA));
    drain();
    answered.delete();
    check_corrected("retry against the write", 2, counts);

    // Younger reads on the retrying port that the match refused (an over-read of the bad cell and
    // a read of a handle that is never used) are squashed with the rest, replayed, and answered
    // in order with the error flag. The retry finds a good copy in rounds 0 and 1 and a bad one
    // in rounds 2 and 3.
    begin
      write_item marker = queue_write(4, core_cycle + 1);
      wait_answered(marker);
      for (int round = 0; round < 4; round++) begin
        int copy = round < 2 ? 1 : 3;
        int unused = CAPACITY + $urandom_range(HANDLES - CAPACITY - 1, 0);
        inject_next_write(copy, $urandom_range(247, 0), 1, x);
        answered.delete();
        c = core_cycle + 2;
        void'(queue_read(round, x.handle, c, copy == 1 ? EXPECT_DATA : EXPECT_ERROR, TIMING_LATE));
        if (round % 2 == 0) begin
          void'(queue_read(round, x.handle, c + 1, EXPECT_ERROR));
          void'(queue_read(round, unused, c + 2, EXPECT_ERROR));
          void'(queue_read(round, marker.handle, c + 3, EXPECT_DATA));
        end else begin
          void'(queue_read(round, marker.handle, c + 1, EXPECT_DATA));
          void'(queue_read(round, unused, c + 2, EXPECT_ERROR));
          void'(queue_read(round, x.handle, c + 3, EXPECT_ERROR));
        end
        drain();
        if (copy == 3) model.uncorrectable++;
        check_corrected($sformatf("refused reads behind a retry, round %0d", round), copy == 1 ? 1 : 0, counts);
      end
    end
    transport_grant(counts);
    $display("parity: CORRECTED moved in banks %b", banks_corrected);
    check_registers("parity");
    clear_counters("parity");
  endtask

  // A read granted in the cycle in which an older read's parity failure crosses to the west zone
  // is the last one that the replay queue must keep. Port 0 reads a cell whose first copy is bad,
  // then another cell one to five cycles later, alone in the match. The last variant adds port 1
  // to the failing group. A read that loses no match is granted three cycles after acceptance,
  // and the failure crosses four cycles after the failing read's grant.
  task automatic transport_grant(ref int counts [BANKS]);
    int        lags [6] = '{1, 2, 3, 4, 5, 4};
    int        aimed = 0;
    write_item x;
    write_item plain;
    read_item  first;
    read_item  partner;
    read_item  younger;
    int        lost_before;
    int        lost_after;
    int        a;
    int        grant;
    int        transport;
    write_policy = POLICY_HOLD;
    foreach (lags[v]) begin
      bit merged = v == 5;
      plain = queue_write(2, core_cycle + 1);
      wait_answered(plain);
      inject_next_write(1, $urandom_range(247, 0), merged ? 3 : 2, x);
      answered.delete();
      ring_read(REG_MATCH_LOSSES, lost_before);
      a = core_cycle + 2;
      first = queue_read(0, x.handle, a, EXPECT_DATA, TIMING_LATE);
      if (merged) partner = queue_read(1, x.handle, a, EXPECT_DATA, TIMING_LATE);
      younger = queue_read(0, plain.handle, a + lags[v], EXPECT_DATA);
      drain();
      ring_read(REG_MATCH_LOSSES, lost_after);

      // timing at the ports
      if (first.accepted != a || younger.accepted != a + lags[v])
        fail($sformatf("transport case %0d: reads accepted in cycles %0d and %0d, presented in %0d and %0d",
                       v, first.accepted, younger.accepted, a, a + lags[v]));
      if (first.answered - first.accepted != READ_LATENCY + 5)
        fail($sformatf("transport case %0d: retried read answered %0d cycles after acceptance, expected %0d",
                       v, first.answered - first.accepted, READ_LATENCY + 5));
      if (lags[v] <= 4 && younger.answered != first.answered + 1)
        fail($sformatf("transport case %0d: younger read answered in cycle %0d, expected %0d, one cycle after the retry",
                       v, younger.answered, first.answered + 1));
      if (merged && partner.answered != first.answered)
        fail($sformatf("transport case %0d: port 1 of the retried group answered in cycle %0d, port 0 in %0d",
                       v, partner.answered, first.answered));
      if (lost_after != lost_before)
        fail($sformatf("transport case %0d: MATCH_LOSSES moved by %0d with no contention", v, lost_after - lost_before));

      // With no loss, a younger read in the match stage before the failure arrives is granted there.
      grant = younger.accepted + 3;
      transport = first.accepted + 3 + 4;
      if (grant == transport && lost_after == lost_before) aimed++;
      $display("parity: transport case %0d, retried read accepted in cycle %0d answered in %0d, younger read accepted in %0d in the match stage from %0d (failure crosses in %0d) answered in %0d, MATCH_LOSSES +%0d",
               v, first.accepted, first.answered, younger.accepted, grant, transport, younger.answered, lost_after - lost_before);

      // The last reads of both cells get data, so neither count fell twice. The bad copy is
      // retried again.
      void'(queue_read(2, x.handle, core_cycle + 1, EXPECT_DATA, TIMING_LATE));
      void'(queue_read(3, plain.handle, core_cycle + 2, EXPECT_DATA));
      drain();
      check_corrected($sformatf("transport case %0d", v), 2, counts);
    end
    $display("parity: %0d reads granted in the transport cycle of a retry on their port", aimed);
    if (aimed != 2) fail($sformatf("parity: %0d reads granted in the transport cycle of a retry, expected 2", aimed));
  endtask

  task automatic run_transport();
    int counts [BANKS];
    read_corrected(counts);
    transport_grant(counts);
    check_registers("transport");
  endtask

  // FILL
  task automatic run_fill();
    write_item cells [$];
    write_item extras [$];
    int        budget [int];
    int        value;
    int        start;
    int        taken = 0;
    skewed_frees();
    write_policy = POLICY_HOLD;
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(4, core_cycle + 1));
    for (int i = 0; i < 4; i++) extras.push_back(queue_write(4, core_cycle + 1));

    // keep every port reading resident cells, never the last read of a cell
    start = core_cycle;
    while (answered.size() < CAPACITY && core_cycle - start < 4 * CAPACITY) begin
      while (answered.size() > 0) begin
        write_item w = answered.pop_front();
        cells.push_back(w);
        budget[w.handle] = 3;
      end
      for (int p = 0; p < 4; p++)
        if (read_queue[p].size() == 0 && cells.size() > 0) begin
          int pick = $urandom_range(cells.size() - 1, 0);
          if (budget[cells[pick].handle] > 0) begin
            budget[cells[pick].handle]--;
            void'(queue_read(p, cells[pick].handle, core_cycle, EXPECT_DATA));
          end
        end
      @(cycle_begin);
    end
    while (answered.size() > 0) begin
      write_item w = answered.pop_front();
      cells.push_back(w);
      budget[w.handle] = 3;
    end
    if (cells.size() != CAPACITY) fail($sformatf("only %0d of %0d writes answered while filling", cells.size(), CAPACITY));

    // The waiting writes fill the match stage and the input buffer behind it, and wr_ready falls.
    wait_cycles(40);
    foreach (extras[i]) begin
      if (extras[i].accepted >= 0) taken++;
      if (extras[i].answered >= 0) fail($sformatf("write answered in cycle %0d with every handle resident", extras[i].answered));
    end
    if (taken < 2 || taken > 3)
      fail($sformatf("%0d of 4 writes offered with every handle resident were accepted, expected 2 or 3", taken));
    if (write_refused == 0) fail("wr_ready never fell with every handle resident and a write offered");
    ring_read(REG_RESIDENT, value);
    if (value != CAPACITY) fail($sformatf("RESIDENT reads %0d when full, expected %0d", value, CAPACITY));
    ring_write(REG_RESIDENT, 0);
    ring_read(REG_RESIDENT, value);
    if (value != CAPACITY) fail($sformatf("RESIDENT reads %0d after a ring write of 0 when full, expected %0d", value, CAPACITY));
    $display("fill: %0d resident, %0d waiting writes accepted, wr_ready low in %0d cycles of an offered write", value, taken, write_refused);

    // drain every cell, the waiting writes in order as handles come free
    foreach (cells[i]) begin
      int due = model.reads_due(cells[i].handle);
      for (int k = 0; k < due; k++) void'(queue_read($urandom_range(3, 0), cells[i].handle, core_cycle + 1, EXPECT_DATA));
    end
    foreach (extras[i]) begin
      wait_answered(extras[i], 2000);
      if (extras[i].answered >= 0) spread_reads(extras[i].handle, 4, core_cycle + 1, 4);
    end
    drain();
    answered.delete();
    check_registers("fill");

    fill_rounds();
    forced_after_write();
    clear_counters("fill");
  endtask

  // FORCED AFTER A WRITE
  // A bank can become forced only once the write in the match stage has taken its handle, and
  // the compare for the next write then uses the free count less one. Cells written into an
  // empty buffer take the bank pairs in turn, and each bank lies in two pairs of a bank period.
  // Sixteen cells of each of those pairs are freed, with one cell of a pair that shares no bank
  // with them, which leaves 33 handles free and 32 free rows in the shared bank. The other cells
  // of the first pair keep a read of the shared bank in the locate stage, so the first write
  // keeps off it and the bank must be forced from the second write on, with the free count less
  // one at 32. A write that misses it uses up the rows of the other banks, and the last write
  // then waits with a handle free. The compare is made for each bank, so every bank is tried.
  task automatic forced_after_write();
    int           period = bank_period();
    int           free_rows [BANKS];
    int           lows [$];
    int           highs [$];
    write_item    cells [$];
    handle_list_t victims;
    handle_list_t readers;
    handle_list_t handles;
    foreach (free_rows[b]) free_rows[b] = BANK_ROWS;
    for (int r = 0; r < period; r++) begin
      int low;
      int high;
      next_pair(free_rows, low, high);
      lows.push_back(low);
      highs.push_back(high);
    end
    write_policy = POLICY_HOLD;

    for (int shared = 0; shared < BANKS; shared++) begin
      int pairs [$];
      int partners [$];
      int extra = -1;
      for (int r = 0; r < period; r++)
        if (lows[r] == shared || highs[r] == shared) begin
          pairs.push_back(r);
          partners.push_back(lows[r] == shared ? highs[r] : lows[r]);
        end
      for (int r = period - 1; r >= 0; r--)
        if (!(lows[r] inside {shared, partners[0], partners[1]}) && !(highs[r] inside {shared, partners[0], partners[1]})) extra = r;
      if (pairs.size() != 2 || extra < 0) begin
        fail($sformatf("forced after a write: bank %0d is not in two pairs with a third pair apart", shared));
        break;
      end

      wait_cycles(QUARANTINE_BOUND);
      answered.delete();
      cells.delete();
      victims.delete();
      readers.delete();
      for (int i = 0; i < CAPACITY; i++) cells.push_back(queue_write(i % period == pairs[0] ? 4 : 1, core_cycle + 1));
      drain();
      answered.delete();
      foreach (cells[i]) begin
        if (i % period == pairs[0] && i / period >= 16) begin
          readers.push_back(cells[i].handle);
          reads_left[cells[i].handle] = 4;
        end else if ((i % period == pairs[0] || i % period == pairs[1]) && i / period < 16) begin
          victims.push_back(cells[i].handle);
        end
      end
      victims.push_back(cells[extra].handle);
      free_cells(victims);
      write_beside(victims.size(), readers, handles);
      foreach (readers[i]) reads_left.delete(readers[i]);
      finish_resident();
    end
    check_registers("forced after a write");
  endtask

  // SKEWED FREES
  // Writes from reset, before any read is matched, take the bank pairs that next_pair gives,
  // which are neighbours (b, b+1). After that a write takes forced banks first, then banks that
  // no request in the locate stage can read, so freeing cells of (b, b+1) and (b+2, b+3) while
  // cells of (b+1, b+2) are read gives cells of (b, b+3) and then (b+1, b+2) again, and the
  // layout stays known. Freeing k cells that share bank b then leaves b forced, and each of the
  // next k writes must take it even while cells of (b, b+3) are read. A write that misses the
  // forced bank takes the neighbours of b, runs them dry and then waits with handles free, which
  // the model reports. Every bank is tried with 8 to 14 cells, and one with 32.
  function automatic int pair_code(int first, int second);
    first = first % BANKS;
    second = second % BANKS;
    return first < second ? BANKS * first + second : BANKS * second + first;
  endfunction

  function automatic handle_list_t cells_of(int code, int count, bit readable = 0);
    handle_list_t found;
    for (int h = 0; h < CAPACITY && found.size() < count; h++)
      if (layout.exists(h) && layout[h] == code && (!readable || reads_left[h] > 0)) found.push_back(h);
    return found;
  endfunction

  task automatic free_cells(handle_list_t victims);
    foreach (victims[i]) begin
      int due = model.reads_due(victims[i]);
      for (int k = 0; k < due; k++) void'(queue_read(k, victims[i], core_cycle + 1 + i, EXPECT_DATA));
      layout.delete(victims[i]);
      reads_left.delete(victims[i]);
    end
    drain();
    wait_cycles(QUARANTINE_BOUND);
  endtask

  // Writes back to back while port 0 keeps a read of one of the readers in the locate stage.
  task automatic write_beside(int count, handle_list_t readers, output handle_list_t handles);
    write_item fresh [$];
    int        next = 0;
    int        c = core_cycle + 4;
    handles.delete();
    for (int i = 0; i < count; i++) fresh.push_back(queue_write(4, c));
    for (int cycle = c - 3; cycle < c + count + 6; cycle++)
      for (int tries = 0; tries < readers.size(); tries++) begin
        int h = readers[next];
        next = (next + 1) % readers.size();
        if (reads_left[h] > 0) begin
          reads_left[h]--;
          void'(queue_read(0, h, cycle, EXPECT_DATA));
          break;
        end
      end
    foreach (fresh[i]) begin
      wait_answered(fresh[i], 400);
      handles.push_back(fresh[i].handle);
    end
    drain();
    answered.delete();
  endtask

  task automatic skewed_frees();
    int           free_rows [BANKS];
    int           chords = 10;                // cells of (b, b+3) built for each bank
    write_item    cells [$];
    handle_list_t victims;
    handle_list_t found;
    handle_list_t readers;
    handle_list_t handles;
    handle_list_t partners [BANKS];
    foreach (free_rows[b]) free_rows[b] = BANK_ROWS;
    write_policy = POLICY_HOLD;
    for (int n = 0; n < CAPACITY; n++) cells.push_back(queue_write(4, core_cycle + 1));
    drain();
    answered.delete();
    foreach (cells[n]) begin
      int low;
      int high;
      next_pair(free_rows, low, high);
      layout[cells[n].handle] = pair_code(low, high);
      reads_left[cells[n].handle] = 3;
    end

    for (int t = 0; t <= BANKS; t++) begin
      int b = t < BANKS ? t : BANKS / 2;
      int k = t < BANKS ? 8 + t : 32;
      int chord = pair_code(b, b + 3);

      // cells of (b, b+3)
      if (t < BANKS) begin
        victims = cells_of(pair_code(b, b + 1), chords);
        found = cells_of(pair_code(b + 2, b + 3), chords);
        readers = cells_of(pair_code(b + 1, b + 2), CAPACITY, 1);
        if (victims.size() < chords || found.size() < chords || readers.size() == 0) begin
          fail($sformatf("skewed frees: too few known cells to build pairs of banks %0d and %0d", b, (b + 3) % BANKS));
          break;
        end
        foreach (found[i]) victims.push_back(found[i]);
        free_cells(victims);
        write_beside(2 * chords, readers, handles);
        foreach (handles[i]) begin
          layout[handles[i]] = i < chords ? chord : pair_code(b + 1, b + 2);
          reads_left[handles[i]] = 3;
        end
      end

      // k cells with bank b freed, spread over its other partners
      victims.delete();
      foreach (partners[x])
        partners[x] = (x == b || x == (b + 3) % BANKS) ? '{} : cells_of(pair_code(b, x), CAPACITY);
      for (int round = 0; victims.size() < k && round < CAPACITY; round++)
        foreach (partners[x])
          if (victims.size() < k && round < partners[x].size()) victims.push_back(partners[x][round]);
      readers = cells_of(chord, CAPACITY, 1);
      if (victims.size() < k || readers.size() == 0) begin
        fail($sformatf("skewed frees: too few known cells to free %0d in bank %0d", k, b));
        break;
      end
      free_cells(victims);
      write_beside(k, readers, handles);
      foreach (handles[i]) begin
        layout[handles[i]] = -1;
        reads_left[handles[i]] = 3;
      end
    end

    finish_resident();
    wait_cycles(QUARANTINE_BOUND);
  endtask

  // Each round fills the empty buffer, so every row of every bank holds a cell, and reads it back
  // in passes while a write waits for every handle that comes free. Write i of round r has fanout
  // 1 + (i + r) % 4 and read k of handle h goes to port (h + 2r + k) % 4, which gives a handle
  // that comes back in the same place every fanout and every port, before and at its last read.
  // Passes are further apart than the quarantine, so a handle freed early reaches the waiting
  // write while reads are still owed, and one never freed leaves the write waiting.
  task automatic fill_rounds();
    bit        fanouts [CAPACITY][4];
    bit        early_ports [CAPACITY][4];
    bit        last_ports [CAPACITY][4];
    int        seen_fanouts = 0;
    int        seen_early = 0;
    int        seen_last = 0;
    int        waited = 0;
    int        value;
    int        start;
    write_item cells [$];
    read_item  pass [$];
    foreach (fanouts[h, k]) begin
      fanouts[h][k] = 0;
      early_ports[h][k] = 0;
      last_ports[h][k] = 0;
    end
    write_policy = POLICY_HOLD;
    stream_fanout_low = 1;
    stream_fanout_high = 1;

    for (int round = 0; round <= 4; round++) begin
      // every handle refuses reads while free
      for (int h = 0; h < HANDLES; h++) void'(queue_read((h + round) % 4, h, core_cycle + 1, EXPECT_ERROR));
      drain();

      // fill from empty, one write a cycle
      answered.delete();
      cells.delete();
      for (int i = 0; i < CAPACITY; i++) cells.push_back(queue_write(1 + (i + round) % 4, core_cycle + 1));
      drain();
      answered.delete();
      foreach (cells[i])
        if (cells[i].accepted != cells[0].accepted + i)
          fail($sformatf("round %0d: write %0d into an empty buffer accepted in cycle %0d, not %0d", round, i, cells[i].accepted, cells[0].accepted + i));

      // the last round only shows that every handle can be written again
      if (round == 4) begin
        foreach (cells[i])
          for (int k = 0; k < cells[i].fanout; k++)
            void'(queue_read((cells[i].handle + k) % 4, cells[i].handle, core_cycle + 1 + k, EXPECT_DATA));
        drain();
        break;
      end

      // reads in passes, a write always waiting
      write_stream = 1;
      for (int k = 0; k < 4; k++) begin
        pass.delete();
        foreach (cells[i]) begin
          int h = cells[i].handle;
          int port = (h + 2 * round + k) % 4;
          if (k == 0) fanouts[h][cells[i].fanout - 1] = 1;
          if (cells[i].fanout <= k) continue;
          pass.push_back(queue_read(port, h, core_cycle + 1, EXPECT_DATA));
          if (k == cells[i].fanout - 1) last_ports[h][port] = 1;
          else early_ports[h][port] = 1;
        end
        if (k == 0)
          for (int h = CAPACITY; h < HANDLES; h++) void'(queue_read((h + round) % 4, h, core_cycle + 1, EXPECT_ERROR));
        foreach (pass[i]) wait_read(pass[i], 1000);
        wait_cycles(PASS_GAP);
      end

      // the writes that waited are read once each
      write_stream = 0;
      start = core_cycle;
      while ((write_queue.size() > 0 || writes_in_flight.size() > 0 || answered.size() > 0) && core_cycle - start < 4000) begin
        while (answered.size() > 0) begin
          write_item w = answered.pop_front();
          void'(queue_read(w.handle % 4, w.handle, core_cycle + 1, EXPECT_DATA));
          waited++;
        end
        @(cycle_begin);
      end
      drain();
      ring_read(REG_RESIDENT, value);
      if (value != 0) fail($sformatf("RESIDENT reads %0d after round %0d drained, expected 0", value, round));
    end

    foreach (fanouts[h, k]) begin
      seen_fanouts += fanouts[h][k];
      seen_early += early_ports[h][k];
      seen_last += last_ports[h][k];
    end
    $display("fill: rounds gave %0d of %0d handle and fanout pairs, read %0d of %0d handle and port pairs before the last read and %0d of %0d at it, %0d writes waited",
             seen_fanouts, 4 * CAPACITY, seen_early, 4 * CAPACITY, seen_last, 4 * CAPACITY, waited);
  endtask

  // CORE RESET
  function automatic string judge_reset_read(int start, int status, int value, int value_before, int value_after, real reset_on, real reset_off);
    real header = ring_edge_at[start];
    real leaves = header + (RING_DELAY + 1) * RING_PERIOD;
    bit  covered = reset_on <= header - 4 * RING_PERIOD && reset_off >= leaves;
    bit  earlier = reset_on > leaves;
    bit  later = reset_off <= header - 4 * RING_PERIOD;
    if (status == 2) return $sformatf("ring read in ring cycle %0d near a core reset got busy", start);
    if (status < 0 || status == 0) return $sformatf("ring read in ring cycle %0d near a core reset came back with status %0d", start, status);
    if (covered && status != 3) return $sformatf("ring read in ring cycle %0d inside a core reset got status %0d", start, status);
    if ((earlier || later) && status != 1) return $sformatf("ring read in ring cycle %0d clear of a core reset got status %0d", start, status);
    if (status == 1) begin
      if (earlier && value != value_before) return $sformatf("ring read in ring cycle %0d before a core reset returned 0x%04h, expected 0x%04h", start, value, value_before);
      if (later && value != value_after) return $sformatf("ring read in ring cycle %0d after a core reset returned 0x%04h, expected 0x%04h", start, value, value_after);
      if (value != value_before && value != value_after)
        return $sformatf("ring read in ring cycle %0d across a core reset returned 0x%04h, neither 0x%04h nor 0x%04h", start, value, value_before, value_after);
    end
    return "";
  endfunction

  task automatic run_core_reset();
    write_item w;
    read_item  first [4];
    int        old_handles [$];
    int        fall;
    int        rise;
    int        value;
    int        status;
    int        starts [$];
    real       reset_on;
    real       reset_off;
    int        threes = 0;

    // mid-traffic reset, then a write and reads in the first cycle after the window
    ring_background = 1;
    write_policy = POLICY_PROMPT;
    write_stream = 1;
    wait_cycles(300 + $urandom_range(20, 0));
    for (int h = 0; h < HANDLES && old_handles.size() < 4; h++)
      if (model.reads_due(h) > 0) old_handles.push_back(h);
    while (old_handles.size() < 4) old_handles.push_back($urandom_range(255, 0));
    core_reset_assert();
    fall = core_fall[core_fall.size() - 1];
    wait_until_cycle(fall + 3);
    write_stream = 0;
    write_policy = POLICY_HOLD;
    write_queue.delete();
    for (int p = 0; p < 4; p++) read_queue[p].delete();
    w = queue_write(2, fall + 3);
    for (int p = 0; p < 4; p++) first[p] = queue_read(p, old_handles[p], fall + 3, EXPECT_ERROR);
    wait_cycles(RESET_HOLD);
    core_reset_release();
    rise = core_rise[core_rise.size() - 1];
    wait_answered(w);
    if (w.accepted != rise + 3) fail($sformatf("write presented through the reset accepted in cycle %0d, not %0d", w.accepted, rise + 3));
    for (int p = 0; p < 4; p++) begin
      wait_read(first[p]);
      if (first[p].accepted != rise + 3)
        fail($sformatf("port %0d read presented through the reset accepted in cycle %0d, not %0d", p, first[p].accepted, rise + 3));
    end
    for (int k = 0; k < w.fanout; k++) void'(queue_read(k, w.handle, core_cycle + 1, EXPECT_DATA));
    drain();
    write_policy = POLICY_PROMPT;
    write_stream = 1;
    wait_cycles(200);
    write_stream = 0;
    drain();
    ring_background = 0;
    check_registers("after the first core reset");
    stale_after_reset();
    check_registers("after a reset in mid-traffic");

    // reset with the core left idle afterwards: every register reads zero
    write_stream = 1;
    wait_cycles(150);
    core_reset_assert();
    wait_cycles(4);
    write_stream = 0;
    write_queue.delete();
    for (int p = 0; p < 4; p++) read_queue[p].delete();
    wait_cycles(RESET_HOLD);
    core_reset_release();
    wait_cycles(8);
    check_registers("after the second core reset");
    banks_after_reset(2 * BANKS);

    // a long reset with reads every twelve ring cycles
    ring_write(REG_INJECT, 'h3a5);
    starts.delete();
    for (int i = 0; i < 6; i++) starts.push_back(plan_local(0, REG_INJECT, 0));
    wait_until_ring_cycle(starts[0] + 6);
    core_reset_assert();
    wait_until_ring_cycle(starts[3] + 2);
    core_reset_release();
    wait_until_ring_cycle(starts[5] + RING_DELAY + 3);
    reset_on = core_edge_at[core_fall[core_fall.size() - 1] + 3];
    reset_off = core_edge_at[core_rise[core_rise.size() - 1] + 2];
    foreach (starts[i]) begin
      string text;
      wait_frame(starts[i], status, value);
      text = judge_reset_read(starts[i], status, value, 'h3a5, 0, reset_on, reset_off);
      if (text != "") fail(text);
      if (status == 3) threes++;
    end
    if (threes == 0) fail("no ring read returned status 3 during a long core reset");

    // core resets swept across a ring read, so the reset meets every step of the handshake
    for (int step = 0; step < 16; step++) begin
      int  start;
      real target;
      string text;
      ring_write(REG_INJECT, 'h3a5);
      start = plan_local(0, REG_INJECT, 0);
      target = ring_edge_at[ring_cycle - 1] + (start - (ring_cycle - 1)) * RING_PERIOD - 8.0 + step * 3.3;
      while ($realtime < target) @(cycle_begin);
      core_reset_assert();
      wait_cycles(RESET_HOLD);
      core_reset_release();
      wait_frame(start, status, value);
      wait_until_cycle(core_rise[core_rise.size() - 1] + 4);
      reset_on = core_edge_at[core_fall[core_fall.size() - 1] + 3];
      reset_off = core_edge_at[core_rise[core_rise.size() - 1] + 2];
      text = judge_reset_read(start, status, value, 'h3a5, 0, reset_on, reset_off);
      if (text != "") fail(text);
    end
    wait_ring_cycles(4);
    check_registers("after the swept resets");
  endtask

  // A core reset falls in mid-traffic. After the window, reads of handle 0, which the first write
  // after the reset takes, are accepted from three cycles before that write to one cycle after its
  // response. Those accepted before the response belong to no cell and must be refused on time.
  // The read one cycle before the write is the handle model's case 1. From the write's own cycle
  // on, the reads carry the write's count from the lookup, and only the stale mark refuses them.
  task automatic stale_after_reset();
    int        lags [8] = '{-3, -2, -1, 0, 1, 2, 3, 4};
    int        ports [8] = '{0, 2, 1, 3, 0, 1, 2, 3};
    read_item  probes [8];
    write_item w;
    write_item cells [$];
    write_item extra [4];
    int        in_flight = 0;
    int        fall;
    int        rise;
    int        start;
    int        refused = 0;
    int        served = 0;
    int        taken = 0;
    int        value;

    // traffic with reads due over the next 40 cycles
    write_policy = POLICY_DELAYED;
    delay_low = 0;
    delay_high = 40;
    stream_fanout_low = 1;
    stream_fanout_high = 4;
    write_stream = 1;
    wait_cycles(200);
    core_reset_assert();
    fall = core_fall[core_fall.size() - 1];
    for (int p = 0; p < 4; p++) in_flight += reads_in_flight[p].size();
    wait_until_cycle(fall + 3);
    write_stream = 0;
    write_policy = POLICY_HOLD;
    write_queue.delete();
    for (int p = 0; p < 4; p++) read_queue[p].delete();
    answered.delete();

    // probes, queued through the reset
    start = fall + 3 + RESET_HOLD + 1 + 3 + 3;
    w = queue_write(2, start);
    foreach (lags[i])
      probes[i] = queue_read(ports[i], 0, start + lags[i], lags[i] < WRITE_LATENCY ? EXPECT_ERROR : EXPECT_ANY, TIMING_ON_TIME);
    wait_cycles(RESET_HOLD);
    core_reset_release();
    rise = core_rise[core_rise.size() - 1];
    if (start != rise + 6) fail($sformatf("core reset released in cycle %0d, not %0d", rise, start - 6));
    wait_answered(w);
    drain();
    if (w.accepted != start || w.answered != start + WRITE_LATENCY)
      fail($sformatf("first write after the reset accepted in cycle %0d and answered in %0d, expected %0d and %0d",
                     w.accepted, w.answered, start, start + WRITE_LATENCY));
    foreach (probes[i]) begin
      if (probes[i].accepted != start + lags[i])
        fail($sformatf("port %0d read of handle 0 accepted in cycle %0d, presented in %0d", ports[i], probes[i].accepted, start + lags[i]));
      if (probes[i].handle != w.handle) continue;
      if (probes[i].accepted >= w.accepted - 1 && probes[i].accepted < w.answered && probes[i].error) refused++;
      if (probes[i].accepted >= w.answered && !probes[i].error) served++;
    end
    $display("core_reset: %0d reads in flight at the reset; the first write after it took handle %0d, %0d reads of it accepted from the cycle before the write to the cycle before its response were refused, %0d from the response on were served",
             in_flight, w.handle, refused, served);
    if (in_flight < 4) fail($sformatf("core_reset: only %0d reads in flight when the reset fell", in_flight));
    if (refused != 4 || served != 2)
      fail($sformatf("core_reset: the reads of handle 0 met the first write after the reset in %0d refused and %0d served reads, expected 4 and 2", refused, served));
    answered.delete();

    // Every handle is free after the reset. A full buffer's worth of writes goes through without
    // a wait, and the next write waits for a handle.
    wait_cycles(QUARANTINE_BOUND);
    start = core_cycle + 1;
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1, start));
    drain();
    cells = answered;
    answered.delete();
    foreach (cells[i])
      if (cells[i].accepted != start + i || cells[i].answered != start + i + WRITE_LATENCY) begin
        fail($sformatf("write %0d after the reset accepted in cycle %0d and answered in %0d, expected %0d and %0d",
                       i, cells[i].accepted, cells[i].answered, start + i, start + i + WRITE_LATENCY));
        break;
      end
    ring_read(REG_RESIDENT, value);
    if (value != CAPACITY) fail($sformatf("RESIDENT reads %0d with the buffer full after a reset, expected %0d", value, CAPACITY));
    foreach (extra[k]) extra[k] = queue_write(1, core_cycle + 1);
    wait_cycles(24);
    foreach (extra[k]) if (extra[k].accepted >= 0) taken++;
    if (extra[0].answered >= 0 || taken < 2 || taken > 3)
      fail($sformatf("writes to a full buffer after a reset: %0d of 4 accepted, the first answered in cycle %0d; expected 2 or 3 and none answered",
                     taken, extra[0].answered));
    void'(queue_read(0, cells[0].handle, core_cycle + 1, EXPECT_DATA));
    wait_answered(extra[0]);
    finish_resident();
    finish_resident();
    answered.delete();
  endtask

  task automatic run_stale_reset();
    stale_after_reset();
    check_registers("after a reset in mid-traffic");
  endtask

  // After a core reset, and until a read is matched, the banks of a write follow from the free
  // rows alone, the lower numbers winning ties. Each write here carries an error in its first
  // copy, which lies in the lower bank of its pair, and its uncontended read must count in
  // CORRECTED of that bank.
  task automatic banks_after_reset(int count);
    int        free_rows [BANKS];
    int        lower [$];
    int        counts [BANKS];
    int        fresh [BANKS];
    int        value;
    write_item x;
    write_item cells [$];
    foreach (free_rows[b]) free_rows[b] = BANK_ROWS;
    for (int n = 0; n < count; n++) begin
      int low;
      int high;
      next_pair(free_rows, low, high);
      lower.push_back(low);
    end
    read_corrected(counts);
    write_policy = POLICY_HOLD;
    for (int n = 0; n < count; n++) begin
      inject_next_write(1, $urandom_range(247, 0), 1, x);
      cells.push_back(x);
    end
    answered.delete();
    foreach (cells[n]) begin
      void'(queue_read(n % 4, cells[n].handle, core_cycle + 1, EXPECT_DATA, TIMING_LATE));
      drain();
      ring_read(REG_CORRECTED + lower[n], value);
      if (value != counts[lower[n]] + 1)
        fail($sformatf("write %0d after a core reset: CORRECTED_%0d reads %0d after a retry, expected %0d, so its first copy is not in bank %0d",
                       n, lower[n], value, counts[lower[n]] + 1, lower[n]));
      counts[lower[n]] = value;
      model.corrected++;
    end
    read_corrected(fresh);
    foreach (fresh[b])
      if (fresh[b] != counts[b]) fail($sformatf("after the writes that followed a core reset CORRECTED_%0d reads %0d, expected %0d", b, fresh[b], counts[b]));
  endtask

  // RING
  task automatic run_ring();
    int status;
    int value;
    int start;
    int second;
    int busy = 0;
    int unlisted [5] = '{REG_CORRECTED + BANKS, 'h12, 'h3f, 'h80, 'hff};
    int aliases [14] = '{REG_CORRECTED + BANKS, 'h10, 'h11, 'h17, 'h19, 'h20, 'h27, 'h40, 'h58, 'h80, 'h87, 'h88, 'h98, 'hff};
    logic [15:0] words [$];

    // frames for other slices and for this one, core traffic running
    history_on = 1;
    write_policy = POLICY_PROMPT;
    write_stream = 1;
    for (int i = 0; i < 24; i++) plan_other(next_slot(ring_tail + 2 + $urandom_range(2, 0), 3));
    foreach (unlisted[i]) begin
      int address = unlisted[i];
      ring_read(address, value);
      if (value != 0) fail($sformatf("unlisted address 0x%02h reads 0x%04h", address, value));
      ring_access(1, address, $urandom, status, value);
      if (status != 1) fail($sformatf("ring write of unlisted 0x%02h ended with status %0d", address, status));
      ring_read(address, value);
      if (value != 0) fail($sformatf("unlisted address 0x%02h reads 0x%04h after a write", address, value));
    end
    write_stream = 0;
    drain();

    // writes to unlisted addresses, some sharing low bits with listed ones, change no register
    check_registers("ring traffic");
    foreach (aliases[i]) begin
      ring_access(1, aliases[i], $urandom_range('hffff, 1), status, value);
      if (status != 1) fail($sformatf("ring write of unlisted 0x%02h ended with status %0d", aliases[i], status));
    end
    check_registers("writes to unlisted addresses");
    foreach (aliases[i]) begin
      ring_read(aliases[i], value);
      if (value != 0) fail($sformatf("unlisted address 0x%02h reads 0x%04h after a write", aliases[i], value));
    end
    clear_counters("ring");

    // counters cleared under traffic
    write_stream = 1;
    wait_cycles(100);
    for (int address = REG_CELLS_WRITTEN; address < REG_RESIDENT; address++) clear_under_traffic(address);
    write_stream = 0;
    clear_counters("ring, after clearing under traffic", 0);

    // back-to-back frames: the second finds the first in its handshake
    for (int i = 0; i < 4; i++) begin
      int cells;
      ring_read(REG_CELLS_WRITTEN, cells);
      start = plan_local(0, REG_CELLS_WRITTEN, 0);
      second = plan_frame(start + 4, local_header(1, (i % 2 == 1) ? REG_INJECT : REG_CELLS_WRITTEN), 16'h02ff, fresh_status());
      local_frame[second] = 1;
      frames_local++;
      wait_frame(second, status, value);
      if (status == 2) busy++;
      else fail($sformatf("second of two back-to-back frames ended with status %0d, expected busy", status));
      wait_frame(start, status, value);
      if (status != 1 || value != cells) fail($sformatf("first of two back-to-back frames: status %0d value %0d, expected 1 and %0d", status, value, cells));
      ring_read(REG_CELLS_WRITTEN, value);
      if (value != cells) fail($sformatf("busy write changed CELLS_WRITTEN from %0d to %0d", cells, value));
      ring_read(REG_INJECT, value);
      if (value != 0) fail($sformatf("busy write changed INJECT to 0x%03h", value));
    end

    // frames at the stated spacing, other slices in between, never busy
    for (int i = 0; i < 8; i++) begin
      int data = $urandom_range('h3ff, 0) & 'h0ff;
      int first = plan_local(1, REG_INJECT, data | 'h100);
      int check;
      plan_other(first + 4);
      plan_other(first + 8);
      check = plan_local(0, REG_INJECT, 0);
      wait_frame(first, status, value);
      if (status != 1) fail($sformatf("write at the stated spacing ended with status %0d", status));
      wait_frame(check, status, value);
      if (status != 1 || value != (data | 'h100)) fail($sformatf("read at the stated spacing: status %0d value 0x%03h, expected 1 and 0x%03h", status, value, data | 'h100));
    end
    ring_write(REG_INJECT, 0);

    // runs of the wrong length are neither forwarded nor performed
    for (int length = 1; length <= 6; length++) begin
      if (length == 3) continue;
      words.delete();
      words.push_back(local_header(1, (length % 2 == 1) ? REG_INJECT : REG_CELLS_WRITTEN));
      for (int k = 1; k < length; k++) words.push_back(16'h03ff);
      start = next_slot(ring_tail + 2, length);
      plan_run(start, words);
      words.delete();
      words.push_back(16'h5000 | 16'($urandom_range('hfff, 0)));
      for (int k = 1; k < length; k++) words.push_back(16'($urandom));
      plan_run(next_slot(start + length + 1, length), words);
    end
    wait_ring_cycles(30);
    ring_read(REG_INJECT, value);
    if (value != 0) fail($sformatf("a run of the wrong length wrote INJECT 0x%03h", value));
    ring_read(REG_CELLS_WRITTEN, value);
    if (value != (model.cells_written & 'hffff)) fail($sformatf("a run of the wrong length changed CELLS_WRITTEN to %0d", value));

    // ring reset in the middle of frames, core traffic running
    write_stream = 1;
    for (int round = 0; round < 3; round++) begin
      int fall;
      int rise;
      start = plan_local(0, REG_CELLS_WRITTEN, 0);
      plan_other(start + 4);
      plan_other(start + 8);
      wait_until_ring_cycle(start + 1 + round);
      ring_reset_assert();
      fall = ring_fall[ring_fall.size() - 1];
      second = next_slot(fall + 6, 3);
      plan_other(second);
      wait_until_ring_cycle(second + 1);
      ring_reset_release();
      rise = ring_rise[ring_rise.size() - 1];
      $display("ring: reset %0d falls in ring cycle %0d and rises in ring cycle %0d", round, fall, rise);
      if (round < 2) begin
        // The header comes in the first ring cycle after the window, before the node has seen an
        // idle cycle while running, so the frame may be ignored. If it is taken, it must succeed.
        start = plan_frame(rise + 3, local_header(0, REG_RESIDENT), 0, fresh_status());
        local_frame[start] = 1;
        frames_local++;
        last_local_header = start;
        wait_frame(start, status, value);
        $display("ring: frame in the first ring cycle after the window %s", status == -1 ? "ignored" : $sformatf("taken with status %0d", status));
        if (status != -1 && status != 1) fail($sformatf("access in the first ring cycle after a ring reset ended with status %0d", status));
        start = plan_local(0, REG_INJECT, 0);
      end else begin
        // with one idle cycle seen after the window the node must take the frame
        start = plan_frame(rise + 4, local_header(0, REG_INJECT), 0, fresh_status());
        local_frame[start] = 1;
        frames_local++;
        last_local_header = start;
      end
      wait_frame(start, status, value);
      if (status != 1 || value != 0) fail($sformatf("access after a ring reset: status %0d value %0d, expected 1 and 0", status, value));
      for (int i = 0; i < 3; i++) plan_other(next_slot(ring_tail + 2, 3));
      wait_ring_cycles(10);
    end
    write_stream = 0;
    drain();
    $display("ring: %0d busy answers to back-to-back frames", busy);
    check_registers("ring");

    slow_core(2.4);
    slow_core(3.0);
    check_registers("ring, after the slow core clock");
  endtask

  // SLOW CORE CLOCK
  // With the core clock far below its rate an access can outlast its frame. The frame then leaves
  // with busy, the access completes later, and frames taken meanwhile are busy and cause no
  // access. Frames are judged by status 1 or 2 only, and INJECT is tracked as the set of values
  // it may hold. A write taken after a long quiet gap always starts an access, which takes
  // effect whatever its status.
  task automatic slow_core(real period);
    real nominal = core_period;
    int  allowed [$];
    int  starts [$];
    bit  writes [$];
    int  values [$];
    int  gaps [3] = '{LOCAL_SPACING, 6, 4};
    int  busy = 0;
    int  done = 0;
    int  status;
    int  value;
    bit  known;
    ring_read(REG_INJECT, value);
    allowed.push_back(value);
    @(cycle_begin);
    core_period = period;
    wait_cycles(8);

    for (int batch = 0; batch < 10; batch++) begin
      starts.delete();
      writes.delete();
      values.delete();
      for (int i = 0; i < 3; i++) begin
        int gap = (i == 0) ? 40 : gaps[$urandom_range(2, 0)];
        bit write = (i == 0) ? 1'b1 : 1'($urandom_range(1, 0));
        int data = 'h100 | $urandom_range('hff, 0);
        int start = next_slot(last_local_header + gap, 3);
        last_local_header = start;
        frames_local++;
        void'(plan_frame(start, local_header(write, REG_INJECT), write ? 16'(data) : 16'($urandom), fresh_status()));
        starts.push_back(start);
        writes.push_back(write);
        values.push_back(data);
      end
      foreach (starts[i]) begin
        wait_frame(starts[i], status, value);
        if (status != 1 && status != 2)
          fail($sformatf("frame in ring cycle %0d with a %0.3f ns core clock ended with status %0d", starts[i], period, status));
        if (status == 1) done++;
        else busy++;
        if (writes[i]) begin
          if (status == 1 || i == 0) allowed.delete();
          allowed.push_back(values[i]);
        end else if (status == 1) begin
          known = 0;
          foreach (allowed[k]) if (allowed[k] == value) known = 1;
          if (!known) fail($sformatf("INJECT read in ring cycle %0d with a %0.3f ns core clock returned 0x%03h, which no write put there", starts[i], period, value));
          allowed.delete();
          allowed.push_back(value);
        end
      end
    end

    // back to the stated clock, where every access completes within its frame
    wait_ring_cycles(40);
    @(cycle_begin);
    core_period = nominal;
    wait_cycles(8);
    ring_read(REG_INJECT, value);
    known = 0;
    foreach (allowed[k]) if (allowed[k] == value) known = 1;
    if (!known) fail($sformatf("INJECT reads 0x%03h after the accesses with a %0.3f ns core clock", value, period));
    ring_write(REG_INJECT, 0);
    $display("ring: with a %0.3f ns core clock %0d frames done and %0d busy", period, done, busy);
  endtask

  // DIRCOLLIDE
  // With every handle resident but one, the next write must take the free handle f, and its
  // directory write at the end of write cycle 2 meets the lookup of a read accepted in write
  // cycle 1. The partner f^1 is read there by all four ports, which frees it for the next round.
  task automatic run_dircollide();
    write_item partner;
    write_item x;
    int        fillers [$];
    int        free_handle;
    int        offsets [4];
    int        hits = 0;
    write_policy = POLICY_HOLD;
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    foreach (answered[i]) fillers.push_back(answered[i].handle);
    answered.delete();

    // free a neighbouring pair, then write the partner into one of them
    begin
      int a = fillers[$urandom_range(CAPACITY - 1, 0)];
      int b = a ^ 1;
      void'(queue_read(0, a, core_cycle + 1, EXPECT_DATA));
      void'(queue_read(1, b, core_cycle + 1, EXPECT_DATA));
      drain();
      for (int i = fillers.size() - 1; i >= 0; i--)
        if (fillers[i] == a || fillers[i] == b) fillers.delete(i);
    end
    wait_cycles(QUARANTINE_BOUND);
    partner = queue_write(4, core_cycle + 1);
    wait_answered(partner);
    free_handle = partner.handle ^ 1;
    answered.delete();
    wait_cycles(QUARANTINE_BOUND);

    for (int round = 0; round < 24; round++) begin
      int w_cycle = core_cycle + 2;
      int exact = $urandom_range(3, 0);
      for (int p = 0; p < 4; p++) offsets[p] = (p == exact) ? 0 : $urandom_range(2, 0) - 1;
      if (round % 3 == 0) offsets = '{0, 0, 0, 0};
      x = queue_write(4, w_cycle);
      for (int p = 0; p < 4; p++) void'(queue_read(p, partner.handle, w_cycle + 1 + offsets[p], EXPECT_DATA));
      wait_answered(x);
      if (x.accepted == w_cycle && x.answered == w_cycle + WRITE_LATENCY && x.handle == free_handle) hits++;
      else fail($sformatf("collision round %0d: write accepted in cycle %0d, answered in %0d with handle %0d, planned %0d, %0d and %0d",
                          round, x.accepted, x.answered, x.handle, w_cycle, w_cycle + WRITE_LATENCY, free_handle));
      drain();
      answered.delete();
      free_handle = partner.handle;
      partner = x;
      wait_cycles(QUARANTINE_BOUND);
    end
    $display("dircollide: %0d reads of a neighbour met its directory write", hits);

    // empty the buffer
    foreach (fillers[i]) void'(queue_read($urandom_range(3, 0), fillers[i], core_cycle + 1, EXPECT_DATA));
    for (int p = 0; p < 4; p++) void'(queue_read(p, partner.handle, core_cycle + 1, EXPECT_DATA));
    drain();
    check_registers("dircollide");
  endtask

  // LOWFREE
  // Cells written into an empty buffer one bank period apart share both banks, with rows in
  // write order. With the buffer otherwise full, three such cells are freed, which forces their
  // two banks on every write. The lowest cell of the pair is then read while two writes follow
  // on consecutive cycles, at every lag around the cycle in which its handle and rows come back.
  // At one lag they come back between the two matches, and the second write must take them and
  // not the handle and rows of the first. The reads of both new cells show whether a write
  // landed on a row or handle that another cell still holds.
  task automatic run_lowfree();
    int        period = bank_period();
    write_item cells [$];
    write_item lower;
    write_item first;
    write_item second;
    int        c;
    int        hits = 0;
    write_policy = POLICY_HOLD;
    answered.delete();
    for (int i = 0; i < CAPACITY; i++) void'(queue_write(1, core_cycle + 1));
    drain();
    cells = answered;
    answered.delete();
    lower = cells[0];
    for (int k = 1; k <= 3; k++) void'(queue_read(k, cells[k * period].handle, core_cycle + 1, EXPECT_DATA));
    drain();
    wait_cycles(QUARANTINE_BOUND);

    for (int lag = 0; lag < 24; lag++) begin
      c = core_cycle + 2;
      void'(queue_read(0, lower.handle, c, EXPECT_DATA));
      first = queue_write(1, c + lag);
      second = queue_write(1, c + lag + 1);
      wait_answered(second);
      drain();
      answered.delete();
      if (first.accepted != c + lag || second.answered != first.answered + 1)
        fail($sformatf("lowfree lag %0d: writes accepted in cycles %0d and %0d and answered in %0d and %0d, not back to back",
                       lag, first.accepted, second.accepted, first.answered, second.answered));
      if (second.handle == lower.handle) hits++;
      void'(queue_read(1, first.handle, core_cycle + 1, EXPECT_DATA));
      void'(queue_read(2, second.handle, core_cycle + 2, EXPECT_DATA));
      drain();
      wait_cycles(QUARANTINE_BOUND);
      lower = queue_write(1, core_cycle + 1);
      wait_answered(lower);
      answered.delete();
      wait_cycles(QUARANTINE_BOUND);
    end
    $display("lowfree: the second of two back-to-back writes took the freed handle in %0d of 24 lags", hits);
    if (hits == 0) fail("lowfree: no freed handle came back between two back-to-back writes, so the case was not reached");
    finish_resident();
    check_registers("lowfree");
  endtask

  // EXCESS
  // A cell gets one read more than its fanout, each read on its own port. The legal reads come
  // one per cycle, and the extra read comes at lags from two cycles before the last legal read
  // to nine cycles after it. Without contention reads win the match in the order presented, and
  // within a cycle in port order, so exactly the last of them gets rdN_resp_error, in its
  // normal response cycle.
  task automatic run_excess();
    write_item x;
    int        c;
    int        ats [4];
    int        overreads = 0;
    write_policy = POLICY_HOLD;
    for (int fanout = 1; fanout <= 3; fanout++) begin
      for (int lag = -2; lag <= 9; lag++) begin
        x = queue_write(fanout, core_cycle + 1);
        wait_answered(x);
        answered.delete();
        c = core_cycle + 4;
        for (int p = 0; p < fanout; p++) ats[p] = c + p;
        ats[fanout] = c + fanout - 1 + lag;
        for (int p = 0; p <= fanout; p++) begin
          int ahead = 0;
          for (int q = 0; q <= fanout; q++)
            if (ats[q] < ats[p] || (ats[q] == ats[p] && q < p)) ahead++;
          void'(queue_read(p, x.handle, ats[p], ahead < fanout ? EXPECT_DATA : EXPECT_ERROR, TIMING_ON_TIME));
        end
        overreads++;
        drain();
      end
    end
    check_registers("excess");
    if (model.protocol_errors != overreads)
      fail($sformatf("excess: the bench counted %0d protocol errors for %0d over-reads", model.protocol_errors, overreads));
  endtask

  // RING ABORT
  // A ring reset is swept over a ring write to INJECT, one ring cycle at a time, from before the
  // frame is taken until after the acknowledge has fallen. The write must take effect as sent
  // or not at all, and no other register may change. A write that reached the core with its
  // address cleared would clear CELLS_WRITTEN, which is nonzero here. At the stated core clock
  // the core samples the request within one ring cycle of its rise, before any reset can act
  // on the ring node, so the sweep is repeated with a 3 ns core clock, which samples it only
  // after the next ring edge. The registers are read back at the stated clock. The copy field
  // of every value written is 0, so no cell is corrupted.
  task automatic run_ring_abort();
    real nominal = core_period;
    real periods [2] = '{core_period, 3.0};
    int  start;
    int  value;
    int  held;
    int  sent;
    int  offset;
    int  took [2] = '{0, 0};
    int  kept [2] = '{0, 0};
    string text;
    write_policy = POLICY_PROMPT;
    for (int i = 0; i < 16; i++) void'(queue_write(1 + i % 4, core_cycle + 1));
    drain();
    for (int speed = 0; speed < 2; speed++) begin
      for (int step = 0; step < 16; step++) begin
        held = (step % 2 == 0) ? 'h0a5 : 'h05a;
        sent = held ^ 'h0ff;
        ring_write(REG_INJECT, held);
        start = plan_local(1, REG_INJECT, sent, ring_cycle + 6);
        @(cycle_begin);
        core_period = periods[speed];
        wait_until_ring_cycle(start - 2 + step);
        ring_reset_assert();
        offset = ring_fall[ring_fall.size() - 1] - start;
        wait_ring_cycles(7);
        ring_reset_release();
        wait_ring_cycles(6);
        @(cycle_begin);
        core_period = nominal;
        wait_cycles(8);
        ring_read(REG_INJECT, value);
        if (value == sent) took[speed]++;
        else if (value == held) kept[speed]++;
        text = model.aborted_inject_write(sent, value);
        if (text != "") fail($sformatf("ring reset %0d ring cycles after the header, %0.3f ns core clock: %s", offset, periods[speed], text));
        ring_read(REG_CELLS_WRITTEN, value);
        if (value != (model.cells_written & 'hffff))
          fail($sformatf("ring reset %0d ring cycles after the header of a write to INJECT, %0.3f ns core clock: CELLS_WRITTEN reads %0d, expected %0d",
                         offset, periods[speed], value, model.cells_written));
      end
      $display("ring_abort: with a %0.3f ns core clock the write took effect in %0d of 16 resets and not in %0d",
               periods[speed], took[speed], kept[speed]);
      if (took[speed] == 0 || kept[speed] == 0) fail("ring_abort: the resets did not fall both before and after the access");
    end
    ring_write(REG_INJECT, 0);
    check_registers("ring abort");
  endtask

  // ANSWERED
  // A frame taken by this slice is fed back to it fifteen times, as the next fifteen slices of
  // the ring would see it. It leaves the taking slice with hop count 15 and reaches 0 again only
  // on its way out of the sixteenth, so no later pass may perform the access again or change
  // more than the hop count. Between passes the core takes writes and INJECT is rewritten, so a
  // repeated clear of CELLS_WRITTEN or a repeated read of INJECT would show.
  task automatic run_answered();
    int          start;
    int          status;
    int          value;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] state;
    write_policy = POLICY_HOLD;
    for (int kind = 0; kind < 2; kind++) begin
      void'(queue_write(1, core_cycle + 1));
      drain();
      if (kind == 0) begin
        start = plan_local(1, REG_CELLS_WRITTEN, $urandom_range('hffff, 0));
      end else begin
        ring_write(REG_INJECT, 'h0a5);
        start = plan_local(0, REG_INJECT, 0);
      end
      wait_frame(start, status, value);
      if (status != 1) fail($sformatf("answered: frame taken in ring cycle %0d ended with status %0d", start, status));
      if (kind == 0) model.clear_counter(REG_CELLS_WRITTEN);
      if (kind == 1 && value != 'h0a5) fail($sformatf("answered: INJECT read returned 0x%03h, expected 0x0a5", value));
      for (int pass = 1; pass <= 15; pass++) begin
        header = ring_out_d[start + RING_DELAY];
        data = ring_out_d[start + RING_DELAY + 1];
        state = ring_out_d[start + RING_DELAY + 2];
        if (header[15:12] != 4'(16 - pass))
          fail($sformatf("answered: frame left pass %0d with hop count %0d, expected %0d", pass - 1, header[15:12], 16 - pass));
        void'(queue_write(1, core_cycle + 1));
        drain();
        if (kind == 1) ring_write(REG_INJECT, pass);
        start = plan_frame(next_slot(ring_tail + 2, 3), header, data, state);
        wait_until_ring_cycle(start + RING_DELAY + 3);
      end
      if (ring_out_d[start + RING_DELAY][15:12] != 4'h0)
        fail($sformatf("answered: frame left the sixteenth pass with hop count %0d, expected 0", ring_out_d[start + RING_DELAY][15:12]));
      ring_read(REG_CELLS_WRITTEN, value);
      if (value != (model.cells_written & 'hffff))
        fail($sformatf("answered: CELLS_WRITTEN reads %0d after the passes, expected %0d", value, model.cells_written));
    end
    ring_write(REG_INJECT, 0);
    finish_resident();
    check_registers("answered");
  endtask

  // MAIN
  initial begin : main
    for (int p = 0; p < 4; p++) begin
      rd_valid[p] = 0;
      rd_handle[p] = '0;
      timeout_reported[p] = 0;
    end
    for (int r = 0; r < RING_HISTORY; r++) begin
      ring_in_d[r] = '0;
      ring_out_v[r] = 0;
      ring_out_d[r] = '0;
      ring_expect[r] = 0;
      ring_expect_data[r] = '0;
      ring_expect_mask[r] = '0;
      ring_status_word[r] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        wait (stop_now);
        $display("BENCH FAIL %s: stopped after %0d errors, first: %s", test_name, error_count, first_error);
        $finish;
      end
      begin
        #(60000.0);
        $display("BENCH FAIL %s: watchdog expired at core cycle %0d", test_name, core_cycle);
        $finish;
      end
    join_none

    // both resets from time zero, released apart from each other
    core_fall.push_back(1);
    core_rise.push_back(NEVER);
    ring_fall.push_back(1);
    ring_rise.push_back(NEVER);
    ring_check_from = 5;
    #(40.0);
    ring_reset_release();
    wait_cycles(3);
    core_reset_release();

    // the alloc run writes from the first cycle after the reset window
    if (test_name == "alloc")
      for (int i = 0; i < 48; i++) void'(queue_write($urandom_range(4, 1), core_rise[0] + 3));
    wait_until_cycle(core_rise[0] + 4);
    wait_until_ring_cycle(ring_rise[0] + 4);
    last_local_header = ring_cycle - LOCAL_SPACING;

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "peak":       run_peak();
      "merge":      run_merge();
      "alloc":      run_alloc();
      "overread":   run_overread();
      "parity":     run_parity();
      "fill":       run_fill();
      "core_reset": run_core_reset();
      "ring":       run_ring();
      "dircollide": run_dircollide();
      "lowfree":    run_lowfree();
      "excess":     run_excess();
      "ring_abort": run_ring_abort();
      "answered":   run_answered();
      "stale_reset": run_stale_reset();
      "transport":  run_transport();
      "waiting_count": waiting_count();
      "waiting_stale": waiting_stale();
      "review": begin
        run_lowfree();
        run_excess();
        run_ring_abort();
        run_answered();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
