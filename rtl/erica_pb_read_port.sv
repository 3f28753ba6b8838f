// Read port front end: input buffer, directory lookup, waiting and match registers, parity retry and replay queue.

module erica_pb_read_port
  import erica_pb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ready_rst_n,
  input  logic                      scan_en,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [7:0]                req_handle,

  output logic                      dir_read_enable,
  output logic [6:0]                dir_read_address,
  input  logic [63:0]               dir_read_data,

  output logic [7:0]                lookup_handle,
  input  logic [2:0]                lookup_count,       // reservation count of lookup_handle, not yet updated
  input  count_update_t             write_set,
  input  count_update_t [PORTS-1:0] taken,
  input  logic [7:0]                candidate_handle [PORTS],   // handles that taken can carry next cycle

  input  logic                      alloc_valid,        // a write takes alloc_handle at this edge
  input  logic [7:0]                alloc_handle,
  input  logic                      store_valid,        // a write stores store_handle in this cycle
  input  logic [7:0]                store_handle,

  input  retry_record_t             retry_in,           // parity failure, crossing from the check stage
  output logic                      retry_waiting,
  output bank_mask_t                retry_bank,

  output logic [7:0]                match_handle,
  output logic [7:0]                arriving_handle,    // handle that the match register loads next
  output logic                      match_loads,        // the match register loads at this edge
  output bank_mask_t                locate_banks,       // banks that the locate and waiting requests may read

  output candidate_t                candidate,
  input  logic                      leave,              // the candidate leaves the match stage
  input  logic                      served              // and takes data from a bank
);

  // INPUT BUFFER
  typedef struct packed {
    logic [7:0] handle;
    logic       stale;
    logic       arrived;   // taken from the port at the last edge, not yet checked
    logic       late;
  } request_t;

  request_t   head;
  request_t   spare;
  logic       head_valid;
  logic       spare_valid;
  logic       push;
  logic       pop;
  logic       head_from_spare;
  logic       head_from_port;
  logic       load_spare;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       locate_free;

  assign push            = req_valid & req_ready;
  assign pop             = head_valid & locate_free;
  assign head_from_spare = pop & spare_valid;
  assign head_from_port  = push & (~head_valid | (pop & ~spare_valid));
  assign load_spare      = push & head_valid & (~pop | spare_valid);

  assign fill      = {spare_valid, head_valid & ~spare_valid};
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= fill_next != 2'd0;
      spare_valid <= fill_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= fill_next != 2'd2;
    end
  end

  // STALE REQUESTS
  // A read belongs to the cell that held its handle when it was accepted. When
  // a write takes a handle, every request for it that is already buffered, or
  // is accepted before the write response, is marked and refused at the match.
  // A request taken from the port in this cycle is checked one cycle later,
  // against the write registered here, to keep the compare off the input path.
  logic       prior_alloc_valid;
  logic [7:0] prior_alloc_handle;
  logic       prior_store_valid;
  logic [7:0] prior_store_handle;

  always_ff @(posedge clk) begin
    prior_alloc_valid  <= alloc_valid;
    prior_alloc_handle <= alloc_handle;
    prior_store_valid  <= store_valid;
    prior_store_handle <= store_handle;
  end

  function automatic logic reused(logic [7:0] handle);
    return alloc_valid & (handle == alloc_handle);
  endfunction

  function automatic logic missed(logic [7:0] handle);
    return (prior_alloc_valid & (handle == prior_alloc_handle))
         | (prior_store_valid & (handle == prior_store_handle));
  endfunction

  logic head_stale;
  logic spare_stale;

  assign head_stale  = head.stale | (head.arrived & missed(head.handle));
  assign spare_stale = spare.stale | (spare.arrived & missed(spare.handle));

  // A request still buffered one edge after it was accepted is late.
  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head.handle  <= spare.handle;
      head.stale   <= spare_stale | reused(spare.handle);
      head.arrived <= 1'b0;
      head.late    <= 1'b1;
    end else if (head_from_port) begin
      head.handle  <= req_handle;
      head.stale   <= 1'b0;
      head.arrived <= 1'b1;
      head.late    <= 1'b0;
    end else begin
      head.stale   <= head_stale | reused(head.handle);
      head.arrived <= 1'b0;
      head.late    <= 1'b1;
    end
    if (load_spare) begin
      spare.handle  <= req_handle;
      spare.stale   <= 1'b0;
      spare.arrived <= 1'b1;
      spare.late    <= 1'b0;
    end else begin
      spare.stale   <= spare_stale | reused(spare.handle);
      spare.arrived <= 1'b0;
      spare.late    <= 1'b1;
    end
  end

  // LOOKUP
  // The head drives the directory copy every cycle it is valid. The copy
  // answers in the next cycle, when the request is in the locate register.
  assign dir_read_enable  = head_valid;
  assign dir_read_address = head.handle[7:1];

  // LOCATE REGISTER
  typedef struct packed {
    logic       valid;
    logic       fresh;     // the directory answers for this request in this cycle
    logic       stale;
    logic       late;
    logic [7:0] handle;
    location_t  location;
    bank_mask_t banks;
    logic [2:0] count;     // reservation count after the updates now pending
  } locate_t;

  locate_t    locate;
  location_t  looked_up;
  bank_mask_t looked_up_banks;
  location_t  located;
  bank_mask_t located_banks;
  logic       match_free;

  assign looked_up       = locate.handle[0] ? dir_read_data[51:32] : dir_read_data[19:0];
  assign looked_up_banks = locate.handle[0] ? dir_read_data[63:52] : dir_read_data[31:20];
  assign located         = locate.fresh ? looked_up : locate.location;
  assign located_banks   = locate.fresh ? looked_up_banks : locate.banks;

  // The reservation count is read in the lookup stage and kept up to date in
  // the locate register, so that its multiplexer stays out of the locate
  // stage. corrected_count applies the updates that the last match registered.
  logic [2:0] locate_count;

  assign lookup_handle = head.handle;
  assign locate_count  = corrected_count(locate.handle, locate.count, write_set, taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locate.valid <= 1'b0;
    end else if (locate_free) begin
      locate.valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (locate_free) begin
      locate.fresh  <= 1'b1;
      locate.stale  <= head_stale | reused(head.handle);
      locate.late   <= head.late;
      locate.handle <= head.handle;
      locate.count  <= corrected_count(head.handle, lookup_count, write_set, taken);
    end else begin
      locate.fresh <= 1'b0;
      locate.stale <= locate.stale | reused(locate.handle);
      locate.late  <= 1'b1;
      locate.count <= locate_count;
    end
  end

  // The directory answers only once, so its data is kept for a request that
  // stays. It is taken whenever it is fresh, which keeps the enable off the
  // match result.
  always_ff @(posedge clk) begin
    if (locate.fresh) begin
      locate.location <= looked_up;
      locate.banks    <= looked_up_banks;
    end
  end

  // WAITING REGISTER
  // A request that the match register cannot take moves on into the waiting
  // register, and the locate stage holds only while that register is full.
  // No stage before the match then waits on the match result, which comes
  // late in the cycle. The waiting request is older than the locate one and
  // is loaded first. It fills only while empty, so its data registers load on
  // registered state alone.
  typedef struct packed {
    logic       valid;
    logic       stale;
    logic [7:0] handle;
    location_t  location;
    bank_mask_t banks;
    logic [2:0] count;     // reservation count after the updates now pending
  } waiting_t;

  waiting_t   waiting;
  logic [2:0] waiting_count;
  logic       arriving_valid;
  logic       arriving_stale;
  logic       arriving_late;
  logic [2:0] arriving_count;

  assign locate_free     = ~locate.valid | ~waiting.valid;
  assign waiting_count   = corrected_count(waiting.handle, waiting.count, write_set, taken);
  assign arriving_valid  = waiting.valid | locate.valid;
  assign arriving_handle = waiting.valid ? waiting.handle : locate.handle;
  assign arriving_stale  = waiting.valid ? waiting.stale : locate.stale;
  assign arriving_late   = waiting.valid | locate.late;
  assign arriving_count  = waiting.valid ? waiting_count : locate_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting.valid <= 1'b0;
    end else begin
      waiting.valid <= arriving_valid & ~match_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!waiting.valid) begin
      waiting.stale    <= locate.stale | reused(locate.handle);
      waiting.handle   <= locate.handle;
      waiting.location <= located;
      waiting.banks    <= located_banks;
    end else begin
      waiting.stale    <= waiting.stale | reused(waiting.handle);
    end
    waiting.count <= arriving_count;
  end

  // The next write keeps out of the banks that these requests may read.
  assign locate_banks = ((locate.valid & ~locate.stale) ? located_banks : '0)
                      | ((waiting.valid & ~waiting.stale) ? waiting.banks : '0);

  // MATCH REGISTER
  // The count register holds the reservation count before the updates of the
  // last match, and the candidate carries it corrected. The handle compares
  // for the correction are made a cycle early, for a held request and for a
  // new one, to keep them out of the match loop.
  typedef struct packed {
    logic       valid;
    logic       dead;      // refused whatever the count
    logic       late;
    logic [2:0] count;
  } match_t;

  match_t           match;
  location_t        match_location;
  logic [2:0]       match_count;
  logic             arriving_dead;
  location_t        arriving_location;
  logic [PORTS-1:0] taken_valid;
  logic [2:0]       taken_count [PORTS];
  logic [PORTS-1:0] held_taken_hit;
  logic [PORTS-1:0] new_taken_hit;
  logic [PORTS-1:0] taken_hit;
  logic             held_set_hit;
  logic             new_set_hit;
  logic             set_hit;
  logic             match_new;     // the match register was loaded at the last edge
  logic             from_match;

  for (genvar port = 0; port < PORTS; port++) begin : g_taken
    assign taken_valid[port] = taken[port].valid;
    assign taken_count[port] = taken[port].count;
  end

  assign match_free = ~match.valid | (from_match & leave);
  assign taken_hit  = match_new ? new_taken_hit : held_taken_hit;
  assign set_hit    = match_new ? new_set_hit : held_set_hit;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      new_taken_hit[port]  <= arriving_handle == candidate_handle[port];
      held_taken_hit[port] <= match_handle == candidate_handle[port];
    end
    new_set_hit  <= arriving_handle == alloc_handle;
    held_set_hit <= match_handle == alloc_handle;
    match_new    <= match_free;
  end

  // Whether the count is zero is found apart from its value, from a zero flag
  // for each source, because the match needs it early to let a group go.
  logic match_empty;

  always_comb begin
    logic       any_taken;
    logic       taken_left;
    logic [2:0] taken_value;
    any_taken   = 1'b0;
    taken_left  = 1'b0;
    taken_value = '0;
    for (int port = 0; port < PORTS; port++) begin
      any_taken   = any_taken | (taken_hit[port] & taken_valid[port]);
      taken_left  = taken_left | (taken_hit[port] & taken_valid[port] & (taken_count[port] != 3'd0));
      taken_value = taken_value | ({3{taken_hit[port] & taken_valid[port]}} & taken_count[port]);
    end
    if (set_hit && write_set.valid) begin
      match_count = write_set.count;
      match_empty = write_set.count == 3'd0;
    end else if (any_taken) begin
      match_count = taken_value;
      match_empty = ~taken_left;
    end else begin
      match_count = match.count;
      match_empty = match.count == 3'd0;
    end
  end

  // A request refused at load carries no directory data, which may be unknown.
  assign arriving_dead = arriving_stale | reused(arriving_handle) | (arriving_count == 3'd0);

  always_comb begin
    if (arriving_dead) begin
      arriving_location = '0;
    end else if (waiting.valid) begin
      arriving_location = waiting.location;
    end else begin
      arriving_location = located;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match.valid <= 1'b0;
    end else if (match_free) begin
      match.valid <= arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (match_free) begin
      match.dead  <= arriving_dead;
      match.late  <= arriving_late;
      match.count <= arriving_count;
    end else begin
      match.dead  <= match.dead | reused(match_handle) | (match_count == 3'd0);
      match.late  <= 1'b1;
      match.count <= match_count;
    end
  end

  // The handle and location load through a clock gate, so that the match
  // result, which comes late, drives one enable instead of every bit.
  logic match_clk;

  erica_pb_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (match_free),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_handle   <= arriving_handle;
    match_location <= arriving_location;
  end

  assign match_loads = match_free;

  // RETRY REGISTER
  retry_record_t retry;
  logic          from_retry;

  assign from_retry = retry.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry.valid <= 1'b0;
    end else if (retry_in.valid) begin
      retry.valid <= 1'b1;
    end else if (from_retry && leave) begin
      retry.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_in.valid) begin
      retry.handle   <= retry_in.handle;
      retry.location <= retry_in.location;
      retry.copy     <= retry_in.copy;
      retry.group    <= retry_in.group;
      retry_bank     <= bank_mask_t'(1) << read_bank(retry_in.location, retry_in.copy);
    end
  end

  assign retry_waiting = retry.valid;

  // REPLAY QUEUE
  // Every request that leaves the match stage is kept for four cycles, the time
  // in which a parity failure of an older request of this port can still reach
  // the west zone. A failure turns all kept requests into replays, which enter
  // the match in order behind the retry. A replay keeps the outcome of its
  // first match and is not counted again.
  logic       replay_error    [4];
  logic [7:0] replay_handle   [4];
  location_t  replay_location [4];
  logic [2:0] replay_head;
  logic [2:0] replay_send;       // next replay to send to the match
  logic [2:0] replay_tail;
  logic [2:0] replay_head_next;
  logic [3:0] recent;            // bit k: a request left the match k+1 cycles ago
  logic       replay_ready;      // replays are waiting to be sent
  logic       from_replay;
  logic       sent;
  logic       kept;
  logic [2:0] replays_if_held;
  logic [2:0] replays_if_left;

  assign from_replay      = ~retry.valid & replay_ready;
  assign from_match       = ~retry.valid & ~replay_ready;
  assign sent             = leave & ~from_retry;
  assign kept             = leave & from_match;
  assign replay_head_next = replay_head + {2'b00, recent[3]};

  // The replays still waiting are worked out for both outcomes of the match,
  // so that leave only picks one of them.
  always_comb begin
    if (retry_in.valid) begin
      replays_if_held = replay_tail - replay_head_next;
      replays_if_left = replay_tail + {2'b00, from_match} - replay_head_next;
    end else begin
      replays_if_held = replay_tail - replay_send;
      replays_if_left = replay_tail - replay_send - {2'b00, from_replay};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_head  <= '0;
      replay_send  <= '0;
      replay_tail  <= '0;
      recent       <= '0;
      replay_ready <= 1'b0;
    end else begin
      replay_head  <= replay_head_next;
      replay_tail  <= replay_tail + {2'b00, kept};
      replay_ready <= leave ? (replays_if_left != 3'd0) : (replays_if_held != 3'd0);
      if (retry_in.valid) begin
        replay_send <= replay_head_next;
        recent      <= '0;
      end else begin
        replay_send <= replay_send + {2'b00, sent};
        recent      <= {recent[2:0], sent};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kept) begin
      replay_error[replay_tail[1:0]]    <= ~served;
      replay_handle[replay_tail[1:0]]   <= match_handle;
      replay_location[replay_tail[1:0]] <= match_location;
    end
  end

  // CANDIDATE
  // The candidate for the next match is registered, so that the match loop
  // starts from flops instead of from the choice between the retry, replay and
  // match registers. It is worked out from their next state. A replay entry
  // written in this cycle is never offered next cycle, since replays are only
  // sent again after a retry, which comes first.
  function automatic candidate_t offer(logic from_retry_reg, logic from_replay_reg, retry_record_t retry_reg,
                                       logic replay_dead, logic [7:0] replay_handle_reg,
                                       location_t replay_location_reg, logic match_valid,
                                       logic match_dead, logic match_late, logic [7:0] match_handle_reg,
                                       location_t match_location_reg);
    candidate_t result;
    result = '0;
    if (from_retry_reg) begin
      result.valid    = 1'b1;
      result.kind     = KIND_RETRY;
      result.handle   = retry_reg.handle;
      result.location = retry_reg.location;
      result.copy     = retry_reg.copy;
      result.group    = retry_reg.group;
      result.late     = 1'b1;
    end else if (from_replay_reg) begin
      result.valid    = 1'b1;
      result.kind     = replay_dead ? KIND_DEAD : KIND_RESERVED;
      result.handle   = replay_handle_reg;
      result.location = replay_location_reg;
      result.late     = 1'b1;
    end else begin
      result.valid    = match_valid;
      result.kind     = match_dead ? KIND_DEAD : KIND_NORMAL;
      result.handle   = match_handle_reg;
      result.location = match_location_reg;
      result.late     = match_late;
    end
    return result;
  endfunction

  // Both outcomes of the match are worked out ahead, and leave picks one.
  retry_record_t retry_next;
  logic          held_dead;
  candidate_t    candidate_if_held;
  candidate_t    candidate_if_left;
  candidate_t    candidate_next;
  candidate_t    offered;

  assign retry_next = retry_in.valid ? retry_in : retry;
  assign held_dead  = match.dead | reused(match_handle) | (match_count == 3'd0);

  always_comb begin
    logic [1:0] replay_index;
    logic       loads;
    replay_index      = replay_send[1:0];
    loads             = ~match.valid;
    candidate_if_held = offer(retry_in.valid | retry.valid,
                              ~(retry_in.valid | retry.valid) & (replays_if_held != 3'd0), retry_next,
                              replay_error[replay_index], replay_handle[replay_index],
                              replay_location[replay_index],
                              loads ? arriving_valid : match.valid,
                              loads ? arriving_dead : held_dead,
                              loads ? arriving_late : 1'b1,
                              loads ? arriving_handle : match_handle,
                              loads ? arriving_location : match_location);

    replay_index      = replay_send[1:0] + {1'b0, ~retry.valid};
    loads             = ~match.valid | from_match;
    candidate_if_left = offer(retry_in.valid, ~retry_in.valid & (replays_if_left != 3'd0), retry_next,
                              replay_error[replay_index], replay_handle[replay_index],
                              replay_location[replay_index],
                              loads ? arriving_valid : match.valid,
                              loads ? arriving_dead : held_dead,
                              loads ? arriving_late : 1'b1,
                              loads ? arriving_handle : match_handle,
                              loads ? arriving_location : match_location);

    candidate_next = leave ? candidate_if_left : candidate_if_held;
  end

  always_ff @(posedge clk) begin
    offered <= candidate_next;
    if (!rst_n) begin
      offered.valid <= 1'b0;
    end
  end

  // Only the fields that start the match loop come from the register. The
  // others, and the count with its zero flag, which depend on the last match,
  // are selected here.
  candidate_t selected;

  assign selected = offer(from_retry, from_replay, retry, replay_error[replay_send[1:0]],
                          replay_handle[replay_send[1:0]], replay_location[replay_send[1:0]], match.valid,
                          match.dead, match.late, match_handle, match_location);

  always_comb begin
    candidate                 = selected;
    candidate.valid           = offered.valid;
    candidate.kind            = offered.kind;
    candidate.copy            = offered.copy;
    candidate.group           = offered.group;
    candidate.location.bank_a = offered.location.bank_a;
    candidate.location.bank_b = offered.location.bank_b;
    if (from_match) begin
      candidate.count = match_count;
      candidate.empty = match_empty;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !waiting.valid || match.valid)
    else $error("waiting request with the match register empty");

  assert property (@(posedge clk) disable iff (!rst_n)
    !retry_in.valid || !retry.valid || (from_retry && leave))
    else $error("second parity retry on one port");

  assert property (@(posedge clk) disable iff (!rst_n)
    !kept || ((replay_tail - replay_head_next) != 3'd4))
    else $error("replay queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    3'($countones(recent)) == replay_send - replay_head)
    else $error("replay queue out of step");

  assert property (@(posedge clk) disable iff (!rst_n) replay_ready == (replay_send != replay_tail))
    else $error("replay flag out of step");

  assert property (@(posedge clk) disable iff (!rst_n) match_empty == (match_count == 3'd0))
    else $error("zero flag and count disagree");

  assert property (@(posedge clk) disable iff (!rst_n)
    (offered.valid == selected.valid) && (!selected.valid || offered == selected))
    else $error("registered candidate out of step");

endmodule
