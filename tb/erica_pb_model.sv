package erica_pb_model_pkg;

  localparam int HANDLES = 256;
  localparam int READ_LATENCY = 7;
  localparam int WRITE_LATENCY = 3;

  // The interface gives the quarantine only as a lower bound. A handle freed this many cycles
  // before a waiting write is taken as surely free when the write is judged for stalling.
  localparam int QUARANTINE_BOUND = 48;

  typedef logic [247:0] cell_t;

  typedef enum int {EXPECT_ANY, EXPECT_DATA, EXPECT_ERROR} outcome_t;
  typedef enum int {TIMING_ANY, TIMING_ON_TIME, TIMING_LATE} timing_t;

  // REGISTER ADDRESSES
  localparam int REG_CELLS_WRITTEN = 'h00;
  localparam int REG_READS_SERVED = 'h01;
  localparam int REG_READS_ON_TIME = 'h02;
  localparam int REG_MATCH_LOSSES = 'h03;
  localparam int REG_UNCORRECTABLE = 'h04;
  localparam int REG_PROTOCOL_ERRORS = 'h05;
  localparam int REG_WRITE_STALLS = 'h06;
  localparam int REG_RESIDENT = 'h07;
  localparam int REG_CORRECTED = 'h08;
  localparam int REG_INJECT = 'h18;

  // ONE WRITE OF A HANDLE
  class cell_entry;
    int    handle = 0;
    cell_t contents;
    int    fanout = 0;
    int    inject_copy = 0;
    int    inject_bit = 0;
    int    accepted = 0;
    int    answered = 0;
    int    issued = 0;          // reads accepted against this cell
    int    data_seen = 0;
    int    counted = 0;         // responses that used up the count
    int    protocol_seen = 0;
    int    freed_at = -1;       // cycle of the last counted response
  endclass

  // ONE ACCEPTED READ
  class read_entry;
    int        port = 0;
    int        handle = 0;
    cell_entry target;           // null when the handle was free at acceptance
    int        presented = 0;
    int        accepted = 0;
    outcome_t  outcome = EXPECT_ANY;
    timing_t   timing = TIMING_ANY;
    int        answered = -1;
    bit        error = 0;
  endclass

  // ONE ACCEPTED WRITE, NOT YET ANSWERED
  class write_entry;
    cell_t contents;
    int    fanout = 0;
    int    inject_copy = 0;
    int    inject_bit = 0;
    int    accepted = 0;
  endclass

  class erica_pb_model;
    int         capacity;
    cell_entry  current [HANDLES];
    cell_entry  history [$];
    write_entry pending [$];
    int         last_write_match = -1000;
    int         inject_value = 0;

    // EXPECTED COUNTERS
    int cells_written;
    int reads_served;
    int reads_on_time;
    int protocol_errors;
    int write_stalls;
    int uncorrectable;
    int corrected;
    int late_sum;
    bit [3:0] late_ports;
    bit retries_possible;
    int injected_reads_open;

    // STATISTICS
    int reads_answered = 0;
    int reads_served_presented = 0;
    int latency_max = 0;

    function new(int capacity);
      this.capacity = capacity;
      clear_all();
    endfunction

    // CORE RESET
    function void clear_all();
      foreach (current[h]) current[h] = null;
      history.delete();
      injected_reads_open = 0;
      pending.delete();
      last_write_match = -1000;
      inject_value = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      cells_written = 0;
      reads_served = 0;
      reads_on_time = 0;
      protocol_errors = 0;
      write_stalls = 0;
      uncorrectable = 0;
      corrected = 0;
      late_sum = 0;
      late_ports = '0;
      retries_possible = 0;
    endfunction

    // COUNTER CLEAR
    // The CORRECTED total is kept by the bench.
    function void clear_counter(int address);
      case (address)
        REG_CELLS_WRITTEN:   cells_written = 0;
        REG_READS_SERVED:    reads_served = 0;
        REG_READS_ON_TIME:   reads_on_time = 0;
        REG_UNCORRECTABLE:   uncorrectable = 0;
        REG_PROTOCOL_ERRORS: protocol_errors = 0;
        REG_WRITE_STALLS:    write_stalls = 0;
        REG_MATCH_LOSSES: begin
          late_sum = 0;
          late_ports = '0;
          retries_possible = injected_reads_open > 0;
        end
        default: ;
      endcase
    endfunction

    // INJECT REGISTER
    function void set_inject(int value);
      inject_value = value & 'h3ff;
    endfunction

    // A ring write cut short by a ring reset takes effect as sent or not at all.
    function string aborted_inject_write(int sent, int value);
      string text = "";
      if (value != inject_value && value != (sent & 'h3ff))
        text = $sformatf("INJECT reads 0x%03h after a ring write of 0x%03h cut by a ring reset, expected 0x%03h or 0x%03h",
                         value, sent & 'h3ff, sent & 'h3ff, inject_value);
      inject_value = value & 'h3ff;
      return text;
    endfunction

    // WRITES
    function void write_accepted(int cycle, cell_t contents, int fanout);
      write_entry w = new;
      w.contents = contents;
      w.fanout = fanout;
      w.accepted = cycle;
      w.inject_copy = (inject_value >> 8) & 3;
      w.inject_bit = inject_value & 'hff;
      if (w.inject_copy != 0) inject_value = 0;
      pending.push_back(w);
    endfunction

    function int write_entry_point(write_entry w);
      return (w.accepted + 1 > last_write_match + 1) ? w.accepted + 1 : last_write_match + 1;
    endfunction

    function string write_response(int cycle, int handle, output cell_entry entry);
      write_entry w;
      cell_entry  old;
      int         enter;
      int         match;
      entry = null;
      if (pending.size() == 0) return $sformatf("write response with handle %0d but no write outstanding", handle);
      w = pending.pop_front();
      enter = write_entry_point(w);
      match = cycle - (WRITE_LATENCY - 1);
      if (match < enter)
        return $sformatf("write accepted in cycle %0d answered in cycle %0d, before cycle %0d", w.accepted, cycle, enter + WRITE_LATENCY - 1);
      write_stalls += match - enter;
      last_write_match = match;
      old = current[handle];
      entry = new;
      entry.handle = handle;
      entry.contents = w.contents;
      entry.fanout = w.fanout;
      entry.inject_copy = w.inject_copy;
      entry.inject_bit = w.inject_bit;
      entry.accepted = w.accepted;
      entry.answered = cycle;
      current[handle] = entry;
      history.push_back(entry);
      cells_written++;
      if (handle >= capacity)
        return $sformatf("write accepted in cycle %0d got handle %0d, beyond the %0d handles in use", w.accepted, handle, capacity);
      if (old != null && old.freed_at < 0)
        return $sformatf("handle %0d given to the write accepted in cycle %0d while it still holds a cell with %0d of %0d reads answered",
                         handle, w.accepted, old.counted, old.fanout);
      if (old != null && cycle - old.freed_at < WRITE_LATENCY)
        return $sformatf("handle %0d reused in cycle %0d, only %0d cycles after its last read", handle, cycle, cycle - old.freed_at);
      if (resident() > capacity)
        return $sformatf("write response in cycle %0d makes %0d cells resident, above the %0d that fit", cycle, resident(), capacity);
      return "";
    endfunction

    // Handles still allocated, or freed too recently to be surely out of quarantine, are taken.
    function int free_handles_at(int cycle);
      int taken = 0;
      for (int h = 0; h < HANDLES; h++)
        if (current[h] != null && (current[h].freed_at < 0 || current[h].freed_at + QUARANTINE_BOUND > cycle)) taken++;
      return capacity - taken;
    endfunction

    // Called in every cycle without a write response: a write that should have been answered
    // waited in the match stage two cycles ago, which is allowed only with no handle free.
    function string check_write_wait(int cycle);
      int enter;
      int free;
      if (pending.size() == 0) return "";
      // a parity retry may take a bank that the write must have, for one cycle
      if (injected_reads_open > 0) return "";
      enter = write_entry_point(pending[0]);
      if (cycle < enter + WRITE_LATENCY - 1) return "";
      free = free_handles_at(cycle - (WRITE_LATENCY - 1));
      if (free > 0)
        return $sformatf("write accepted in cycle %0d still waits in cycle %0d while %0d handles are free",
                         pending[0].accepted, cycle - (WRITE_LATENCY - 1), free);
      return "";
    endfunction

    // READS
    function read_entry read_accepted(int cycle, int port, int handle, int presented, outcome_t outcome, timing_t timing);
      read_entry r = new;
      r.port = port;
      r.handle = handle;
      r.presented = presented;
      r.accepted = cycle;
      r.outcome = outcome;
      r.timing = timing;
      r.target = (current[handle] != null && current[handle].freed_at < 0) ? current[handle] : null;
      if (r.target != null) begin
        r.target.issued++;
        if (r.target.inject_copy != 0) begin
          retries_possible = 1;
          injected_reads_open++;
        end
      end
      return r;
    endfunction

    function void free_entry(cell_entry e, int cycle);
      e.freed_at = cycle;
    endfunction

    function string read_response(int cycle, read_entry r, bit error, cell_t contents);
      int        latency = cycle - r.accepted;
      cell_entry e = r.target;
      string     text = "";
      r.answered = cycle;
      r.error = error;
      if (e != null && e.inject_copy != 0) injected_reads_open--;

      // latency and statistics
      reads_answered++;
      if (cycle - r.presented == READ_LATENCY) reads_served_presented++;
      if (latency > latency_max) latency_max = latency;
      if (latency > READ_LATENCY) begin
        late_sum += latency - READ_LATENCY;
        late_ports[r.port] = 1;
      end
      if (latency < READ_LATENCY)
        text = $sformatf("port %0d read of handle %0d accepted in cycle %0d answered after %0d cycles", r.port, r.handle, r.accepted, latency);
      else if (r.timing == TIMING_ON_TIME && latency != READ_LATENCY)
        text = $sformatf("port %0d read of handle %0d accepted in cycle %0d answered after %0d cycles, not %0d",
                         r.port, r.handle, r.accepted, latency, READ_LATENCY);
      else if (r.timing == TIMING_LATE && latency <= READ_LATENCY)
        text = $sformatf("port %0d read of handle %0d accepted in cycle %0d answered after %0d cycles, expected a retry",
                         r.port, r.handle, r.accepted, latency);

      // data
      if (!error) begin
        reads_served++;
        if (latency == READ_LATENCY) reads_on_time++;
        if (r.outcome == EXPECT_ERROR && text == "")
          text = $sformatf("port %0d read of handle %0d accepted in cycle %0d returned data, expected an error", r.port, r.handle, r.accepted);
        if (e == null || e.inject_copy == 3 || e.data_seen >= e.fanout || contents !== e.contents) begin
          if (text != "") return text;
          if (e == null)
            return $sformatf("port %0d read of free handle %0d accepted in cycle %0d returned data", r.port, r.handle, r.accepted);
          if (e.inject_copy == 3)
            return $sformatf("port %0d read of handle %0d (both copies corrupted) returned data", r.port, r.handle);
          if (e.data_seen >= e.fanout)
            return $sformatf("port %0d read of handle %0d accepted in cycle %0d returned data beyond the fanout of %0d",
                             r.port, r.handle, r.accepted, e.fanout);
          return $sformatf("port %0d read of handle %0d accepted in cycle %0d returned a wrong cell (%0d bits differ)",
                           r.port, r.handle, r.accepted, $countones(contents ^ e.contents));
        end
        e.data_seen++;
        e.counted++;
        if (e.counted == e.fanout) free_entry(e, cycle);
        return text;
      end

      // error
      // The match gives it to the reads beyond the fanout in the order they win, which the
      // model does not see, so any read past the count may carry it.
      if (r.outcome == EXPECT_DATA && text == "")
        text = $sformatf("port %0d read of handle %0d accepted in cycle %0d returned an error, expected data", r.port, r.handle, r.accepted);
      if (e == null) begin
        protocol_errors++;
      end else if (e.inject_copy == 3 && e.counted < e.fanout) begin
        e.counted++;
        if (e.counted == e.fanout) free_entry(e, cycle);
      end else if (e.protocol_seen < e.issued - e.fanout) begin
        e.protocol_seen++;
        protocol_errors++;
      end else if (text == "") begin
        text = $sformatf("port %0d read of handle %0d accepted in cycle %0d returned an error, but only %0d of %0d reads were issued",
                         r.port, r.handle, r.accepted, e.issued, e.fanout);
      end
      return text;
    endfunction

    // STATE
    function int resident();
      int count = 0;
      for (int h = 0; h < HANDLES; h++)
        if (current[h] != null && current[h].freed_at < 0) count++;
      return count;
    endfunction

    function int reads_due(int handle);
      if (current[handle] == null || current[handle].freed_at >= 0) return 0;
      return current[handle].fanout - current[handle].issued;
    endfunction

    // After every response is in, every cell must be either freed or still owed reads.
    function string final_check();
      foreach (history[i]) begin
        cell_entry e = history[i];
        if (e.freed_at < 0 && e.issued >= e.fanout)
          return $sformatf("handle %0d: %0d reads issued against a fanout of %0d, but only %0d answered with its count",
                           e.handle, e.issued, e.fanout, e.counted);
        if (e.issued > e.fanout && e.protocol_seen != e.issued - e.fanout)
          return $sformatf("handle %0d: %0d reads against a fanout of %0d gave %0d protocol errors",
                           e.handle, e.issued, e.fanout, e.protocol_seen);
      end
      return "";
    endfunction

    // EXPECTED REGISTER VALUES
    function string check_register(int address, int value);
      int expected;
      int low;
      int high;
      case (address)
        REG_CELLS_WRITTEN:   expected = cells_written;
        REG_READS_SERVED:    expected = reads_served;
        REG_READS_ON_TIME:   expected = reads_on_time;
        REG_UNCORRECTABLE:   expected = uncorrectable;
        REG_PROTOCOL_ERRORS: expected = protocol_errors;
        REG_WRITE_STALLS:    expected = write_stalls;
        REG_RESIDENT:        expected = resident();
        REG_INJECT:          expected = inject_value;
        REG_MATCH_LOSSES: begin
          // Every cycle a request loses delays it by one cycle, and a late read needs a loss
          // on its own port unless a parity retry may have delayed it.
          low = retries_possible ? 0 : $countones(late_ports);
          high = late_sum;
          if (value < low || value > high)
            return $sformatf("MATCH_LOSSES reads %0d, expected %0d to %0d", value, low, high);
          return "";
        end
        default: expected = 0;
      endcase
      if (value != (expected & 'hffff))
        return $sformatf("register 0x%02h reads %0d, expected %0d", address, value, expected & 'hffff);
      return "";
    endfunction

  endclass

endpackage
