// One-cycle matcher: merges reads of one handle, checks reservations and assigns banks.

module erica_pb_matcher
  import erica_pb_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  candidate_t [PORTS-1:0]    candidate,
  input  logic [7:0]                match_handle    [PORTS],   // handles in the ports' match registers
  input  logic [7:0]                arriving_handle [PORTS],   // handles that the match registers load next
  input  logic [PORTS-1:0]          match_loads,               // a match register loads at this edge
  input  logic [NUM_BANKS-1:0]      bank_open,                 // banks not held for the write

  output logic [PORTS-1:0]          leave,
  output logic [PORTS-1:0]          served,
  output read_op_t [PORTS-1:0]      op,                        // bank stage
  output count_update_t [PORTS-1:0] taken,                     // new reservation counts, by group leader
  output logic [2:0]                losses
);

  localparam int SETS = 1 << PORTS;

  // CANDIDATE FIELDS
  logic [PORTS-1:0] present;
  logic [PORTS-1:0] normal;
  logic [PORTS-1:0] reserved;
  logic [PORTS-1:0] retry;
  logic [PORTS-1:0] dead;
  logic [PORTS-1:0] fixed_copy;
  logic [7:0]       handle [PORTS];
  logic [3:0]       group  [PORTS];
  logic [2:0]       count  [PORTS];
  logic [PORTS-1:0] empty;
  logic [3:0]       bank   [PORTS][2];

  for (genvar port = 0; port < PORTS; port++) begin : g_fields
    assign present[port]    = candidate[port].valid;
    assign normal[port]     = candidate[port].kind == KIND_NORMAL;
    assign reserved[port]   = candidate[port].kind == KIND_RESERVED;
    assign retry[port]      = candidate[port].kind == KIND_RETRY;
    assign dead[port]       = candidate[port].kind == KIND_DEAD;
    assign fixed_copy[port] = candidate[port].copy;
    assign handle[port]     = candidate[port].handle;
    assign group[port]      = candidate[port].group;
    assign count[port]      = candidate[port].count;
    assign empty[port]      = candidate[port].empty;
    assign bank[port][0]    = read_bank(candidate[port].location, 1'b0);
    assign bank[port][1]    = read_bank(candidate[port].location, 1'b1);
  end

  // HANDLE EQUALITY
  // Normal requests come from the ports' match registers. Their handles are
  // compared a cycle ahead for each way the registers can load, and the right
  // compare is picked when the loads are known, so the compare is out of the
  // match loop.
  logic [PORTS-1:0] equal        [PORTS];   // the match registers hold one handle
  logic [PORTS-1:0] held_equal   [PORTS];
  logic [PORTS-1:0] new_held     [PORTS];   // new handle of the row port, held one of the column port
  logic [PORTS-1:0] new_equal    [PORTS];
  logic [PORTS-1:0] loaded;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        case ({loaded[port], loaded[other]})
          2'b00:   equal[port][other] = held_equal[port][other];
          2'b10:   equal[port][other] = new_held[port][other];
          2'b01:   equal[port][other] = new_held[other][port];
          default: equal[port][other] = new_equal[port][other];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      held_equal[port] <= equal[port];
      for (int other = 0; other < PORTS; other++) begin
        new_held[port][other]  <= arriving_handle[port] == match_handle[other];
        new_equal[port][other] <= arriving_handle[port] == arriving_handle[other];
      end
    end
    loaded <= match_loads;
  end

  // MERGE
  // Groups are formed from the handles in this stage in this cycle. A retry
  // keeps the ports it failed with, and replays are never merged. A normal
  // group takes part in the bank assignment even when its count reaches zero
  // in this cycle, because the count arrives late. It then reads nothing.
  logic [PORTS-1:0] same [PORTS];
  logic [PORTS-1:0] leader;
  logic [PORTS-1:0] needs_bank;
  logic [PORTS-1:0] member [PORTS];     // member[p][q]: port q is in the group led by p

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        logic [3:0] retry_group;
        retry_group = group[port];
        same[port][other] = (port != other) & present[port] & present[other]
          & ((normal[port] & normal[other] & equal[port][other])
           | (retry[port] & retry[other] & retry_group[other]));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      leader[port] = present[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other < port) begin
          leader[port] = leader[port] & ~same[other][port];
        end
      end
      needs_bank[port] = leader[port] & ~dead[port];
    end

    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        if (other == port) begin
          member[port][other] = leader[port];
        end else if (other > port) begin
          member[port][other] = leader[port] & same[port][other];
        end else begin
          member[port][other] = 1'b0;
        end
      end
    end
  end

  // RESERVATION CHECK
  // Reads are counted in ascending port order within a group, so a group larger
  // than the remaining count gives the data to its lowest ports.
  logic [PORTS-1:0] wants_data;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [2:0] below;
      below = '0;
      for (int other = 0; other < PORTS; other++) begin
        if (other < port) begin
          below = below + {2'b00, same[other][port]};
        end
      end
      wants_data[port] = reserved[port] | retry[port] | (normal[port] & (below < count[port]));
    end
  end

  // CANDIDATE BANKS
  // ok[p][x]: group p may read copy x. A port that needs no bank fits anywhere.
  logic [15:0] open_banks;
  logic [1:0]  ok    [PORTS];
  logic [3:0]  clash [PORTS][PORTS];   // clash[p][q][{x,y}]: copy x of p and copy y of q share a bank

  assign open_banks = 16'(bank_open);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int side = 0; side < 2; side++) begin
        logic allowed;
        allowed = ~retry[port] | (fixed_copy[port] == side[0]);
        ok[port][side] = ~needs_bank[port]
                       | (allowed & (retry[port] | open_banks[bank[port][side]]));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        for (int pair = 0; pair < 4; pair++) begin
          clash[port][other][pair] = needs_bank[port] & needs_bank[other]
                                   & (bank[port][pair / 2] == bank[other][pair % 2]);
        end
      end
    end
  end

  // FEASIBLE SETS
  // feasible[s]: the groups in set s can all be given distinct open banks.
  // choice[s] is the first copy assignment that does it, copy A preferred.
  logic [SETS-1:0]  feasible;
  logic [PORTS-1:0] choice [SETS];

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      logic [SETS-1:0] fits;
      logic            earlier;
      for (int copies = 0; copies < SETS; copies++) begin
        fits[copies] = 1'b0;
        if ((copies & ~set) == 0) begin
          fits[copies] = 1'b1;
          for (int port = 0; port < PORTS; port++) begin
            if (set[port]) begin
              fits[copies] = fits[copies] & ok[port][copies[port]];
              for (int other = 0; other < PORTS; other++) begin
                if (other > port && set[other]) begin
                  fits[copies] = fits[copies]
                               & ~clash[port][other][2 * copies[port] + copies[other]];
                end
              end
            end
          end
        end
      end
      feasible[set] = |fits;
      choice[set]   = '0;
      earlier       = 1'b0;
      for (int copies = 0; copies < SETS; copies++) begin
        if ((copies & ~set) == 0) begin
          choice[set] = choice[set] | ({PORTS{fits[copies] & ~earlier}} & PORTS'(copies));
          earlier     = earlier | fits[copies];
        end
      end
    end
  end

  // PRIORITY
  // Retries first in port order, then groups that lost last cycle and replays,
  // then new groups in a port order that rotates every cycle. A group takes the
  // rank of its highest-ranked request.
  logic [PORTS-1:0] lost;
  logic [1:0]       pointer;
  logic [1:0]       place [PORTS];        // 0 is the highest priority

  always_comb begin
    logic [1:0] level       [PORTS];
    logic [1:0] group_level [PORTS];
    logic [1:0] position    [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      if (present[port] & retry[port]) begin
        level[port] = 2'd2;
      end else if (present[port] & (lost[port] | reserved[port])) begin
        level[port] = 2'd1;
      end else begin
        level[port] = 2'd0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      group_level[port] = level[port];
      for (int other = 0; other < PORTS; other++) begin
        if (same[port][other] && level[other] > group_level[port]) begin
          group_level[port] = level[other];
        end
      end
      position[port] = (group_level[port] == 2'd2) ? 2'(port) : 2'(port) - pointer;
    end
    for (int port = 0; port < PORTS; port++) begin
      place[port] = '0;
      for (int other = 0; other < PORTS; other++) begin
        if (other != port
            && (group_level[other] > group_level[port]
                || (group_level[other] == group_level[port]
                    && position[other] < position[port]))) begin
          place[port] = place[port] + 2'd1;
        end
      end
    end
  end

  // BEST SET
  // The sets that can be served form a matroid, so the largest set that is
  // best in priority order is also the one taken greedily in that order. It is
  // found here in one step by comparing every pair of sets.
  logic [PORTS-1:0] rank_mask [SETS];     // bit 3-k: the set holds the port of place k
  logic [SETS-1:0]  best;

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      rank_mask[set] = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (set[port]) begin
          rank_mask[set] = rank_mask[set] | (PORTS'(1) << (2'(PORTS - 1) - place[port]));
        end
      end
    end
    for (int set = 0; set < SETS; set++) begin
      best[set] = feasible[set];
      for (int other = 0; other < SETS; other++) begin
        if (other != set) begin
          if ($countones(other) > $countones(set)) begin
            best[set] = best[set] & ~feasible[other];
          end else if ($countones(other) == $countones(set)) begin
            best[set] = best[set] & ~(feasible[other] & (rank_mask[other] > rank_mask[set]));
          end
        end
      end
    end
  end

  // GRANTS
  logic [PORTS-1:0] chosen;
  logic [PORTS-1:0] copy;
  logic [PORTS-1:0] granted;
  logic [PORTS-1:0] group_leaves;
  logic [PORTS-1:0] group_copy;
  logic [PORTS-1:0] group_granted;
  logic [PORTS-1:0] group_mask [PORTS];
  logic [2:0]       reads      [PORTS];

  always_comb begin
    chosen = '0;
    copy   = '0;
    for (int set = 0; set < SETS; set++) begin
      chosen = chosen | ({PORTS{best[set]}} & PORTS'(set));
      copy   = copy | ({PORTS{best[set]}} & choice[set]);
    end
    granted = needs_bank & chosen;

    // A normal group whose leader gets no data has no reads left and needs no
    // bank. A leader gets data while its count is above zero.
    group_leaves = ~needs_bank | chosen | (normal & empty);

    for (int port = 0; port < PORTS; port++) begin
      leave[port]         = 1'b0;
      group_copy[port]    = 1'b0;
      group_granted[port] = 1'b0;
      for (int head = 0; head < PORTS; head++) begin
        leave[port]         = leave[port] | (member[head][port] & group_leaves[head]);
        group_copy[port]    = group_copy[port] | (member[head][port] & copy[head]);
        group_granted[port] = group_granted[port] | (member[head][port] & granted[head]);
      end
      group_mask[port] = same[port] | (PORTS'(1) << port);
    end
    served = wants_data & group_granted;

    for (int port = 0; port < PORTS; port++) begin
      reads[port] = '0;
      for (int other = 0; other < PORTS; other++) begin
        reads[port] = reads[port] + {2'b00, member[port][other] & served[other]};
      end
    end
  end

  // BANK STAGE REGISTERS
  for (genvar port = 0; port < PORTS; port++) begin : g_op
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op[port].valid <= 1'b0;
      end else begin
        op[port].valid <= leave[port];
      end
      op[port].data     <= served[port];
      op[port].reader   <= leader[port] & served[port];
      op[port].copy     <= group_copy[port];
      op[port].retry    <= retry[port];
      op[port].late     <= candidate[port].late;
      op[port].group    <= group_mask[port];
      op[port].handle   <= candidate[port].handle;
      op[port].location <= candidate[port].location;
    end

    // RESERVATION UPDATES
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken[port].valid <= 1'b0;
      end else begin
        taken[port].valid <= leader[port] & normal[port] & (reads[port] != 3'd0);
      end
      taken[port].handle <= handle[port];
      taken[port].count  <= count[port] - reads[port];
    end
  end

  // PRIORITY STATE AND LOSSES
  logic [2:0] waiting;

  always_comb begin
    waiting = '0;
    for (int port = 0; port < PORTS; port++) begin
      waiting = waiting + {2'b00, present[port] & ~leave[port]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost    <= '0;
      pointer <= '0;
      losses  <= '0;
    end else begin
      lost    <= present & ~leave;
      pointer <= pointer + 2'd1;
      losses  <= waiting;
    end
  end

  // CHECKS
  logic [3:0] granted_bank [PORTS];
  logic       double_booked;
  logic       closed_bank;

  always_comb begin
    double_booked = 1'b0;
    closed_bank = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      granted_bank[port] = bank[port][copy[port]];
      closed_bank        = closed_bank
                         | (granted[port] & ~retry[port] & ~open_banks[granted_bank[port]]);
      for (int other = 0; other < PORTS; other++) begin
        if (other < port) begin
          double_booked = double_booked | (granted[port] & granted[other]
                                       & (granted_bank[port] == granted_bank[other]));
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !double_booked)
    else $error("two groups given one bank");
  assert property (@(posedge clk) disable iff (!rst_n) !closed_bank)
    else $error("a group given a bank held for the write");

endmodule
