// Multicast packet buffer slice with replicated writes and four read ports.

module erica_pb
  import erica_pb_pkg::*;
#(
  parameter int NUM_BANKS = 7
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [CELL_BITS-1:0] wr_cell,
  input  logic [1:0]           wr_fanout,
  output logic                 wr_resp_valid,
  output logic [7:0]           wr_resp_handle,

  input  logic                 rd0_req_valid,
  output logic                 rd0_req_ready,
  input  logic [7:0]           rd0_req_handle,
  output logic                 rd0_resp_valid,
  output logic [CELL_BITS-1:0] rd0_resp_cell,
  output logic                 rd0_resp_error,

  input  logic                 rd1_req_valid,
  output logic                 rd1_req_ready,
  input  logic [7:0]           rd1_req_handle,
  output logic                 rd1_resp_valid,
  output logic [CELL_BITS-1:0] rd1_resp_cell,
  output logic                 rd1_resp_error,

  input  logic                 rd2_req_valid,
  output logic                 rd2_req_ready,
  input  logic [7:0]           rd2_req_handle,
  output logic                 rd2_resp_valid,
  output logic [CELL_BITS-1:0] rd2_resp_cell,
  output logic                 rd2_resp_error,

  input  logic                 rd3_req_valid,
  output logic                 rd3_req_ready,
  input  logic [7:0]           rd3_req_handle,
  output logic                 rd3_resp_valid,
  output logic [CELL_BITS-1:0] rd3_resp_cell,
  output logic                 rd3_resp_error,

  input  logic                 ring_in_valid,
  input  logic [15:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [15:0]          ring_out_data,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,      // chains are stitched in the back end
  output logic [7:0]           scan_out
);

  // RESETS
  logic core_ready_rst_n;
  logic core_logic_rst_n;
  logic ring_logic_rst_n;

  erica_pb_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .ready_rst_n (core_ready_rst_n),
    .rst_n       (core_logic_rst_n)
  );

  erica_pb_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .ready_rst_n (),
    .rst_n       (ring_logic_rst_n)
  );

  // PORT ARRAYS
  logic                 req_valid  [PORTS];
  logic                 req_ready  [PORTS];
  logic [7:0]           req_handle [PORTS];
  logic [PORTS-1:0]     resp_valid;
  logic [PORTS-1:0]     resp_error;
  logic [CELL_BITS-1:0] resp_cell  [PORTS];

  assign req_valid  = '{rd0_req_valid, rd1_req_valid, rd2_req_valid, rd3_req_valid};
  assign req_handle = '{rd0_req_handle, rd1_req_handle, rd2_req_handle, rd3_req_handle};

  assign rd0_req_ready = req_ready[0];
  assign rd1_req_ready = req_ready[1];
  assign rd2_req_ready = req_ready[2];
  assign rd3_req_ready = req_ready[3];

  assign rd0_resp_valid = resp_valid[0];
  assign rd1_resp_valid = resp_valid[1];
  assign rd2_resp_valid = resp_valid[2];
  assign rd3_resp_valid = resp_valid[3];

  assign rd0_resp_error = resp_error[0];
  assign rd1_resp_error = resp_error[1];
  assign rd2_resp_error = resp_error[2];
  assign rd3_resp_error = resp_error[3];

  assign rd0_resp_cell = resp_cell[0];
  assign rd1_resp_cell = resp_cell[1];
  assign rd2_resp_cell = resp_cell[2];
  assign rd3_resp_cell = resp_cell[3];

  assign scan_out = '0;

  // WRITE PATH
  logic                   head_valid;
  logic [1:0]             head_fanout;
  logic                   advance;
  logic [7:0]             take_handle;
  logic                   store_valid;
  logic [7:0]             store_handle;
  location_t              store_location;
  bank_mask_t             store_banks;
  count_update_t          write_set;
  logic [CELL_BITS-1:0]   store_cell;
  logic [PARITY_BITS-1:0] store_parity;
  logic [PARITY_BITS-1:0] store_flip;
  logic [1:0]             store_inject;
  logic [7:0]             inject_bit;
  logic [1:0]             inject_copy;
  logic                   inject_taken;

  erica_pb_write_port u_write (
    .clk            (core_clk),
    .rst_n          (core_logic_rst_n),
    .ready_rst_n    (core_ready_rst_n),
    .scan_en        (scan_en),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_cell        (wr_cell),
    .wr_fanout      (wr_fanout),
    .wr_resp_valid  (wr_resp_valid),
    .wr_resp_handle (wr_resp_handle),
    .inject_bit     (inject_bit),
    .inject_copy    (inject_copy),
    .inject_taken   (inject_taken),
    .head_valid     (head_valid),
    .head_fanout    (head_fanout),
    .advance        (advance),
    .store_valid    (store_valid),
    .store_handle   (store_handle),
    .store_cell     (store_cell),
    .store_parity   (store_parity),
    .store_flip     (store_flip),
    .store_inject   (store_inject)
  );

  // ALLOCATION
  logic [PORTS-1:0]           leave;
  read_op_t [PORTS-1:0]       op;
  logic [PORTS-1:0]           retry_waiting;
  bank_mask_t                 retry_bank   [PORTS];
  bank_mask_t                 locate_banks [PORTS];
  logic [NUM_BANKS-1:0]       bank_open;
  handle_record_t [PORTS-1:0] freed;
  handle_record_t [PORTS-1:0] coming;
  handle_record_t [PORTS-1:0] released;
  logic [8:0]                 resident;
  logic                       write_stall;

  erica_pb_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_alloc (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .head_valid      (head_valid),
    .head_fanout     (head_fanout),
    .advance         (advance),
    .take_handle     (take_handle),
    .store_handle    (store_handle),
    .store_location  (store_location),
    .store_banks     (store_banks),
    .write_set       (write_set),
    .retry_waiting   (retry_waiting),
    .retry_bank      (retry_bank),
    .reads_matched   ({op[3].valid, op[2].valid, op[1].valid, op[0].valid}),
    .locate_banks    (locate_banks),
    .bank_open       (bank_open),
    .freed           (freed),
    .coming          (coming),
    .released        (released),
    .resident        (resident),
    .write_stall     (write_stall)
  );

  // DIRECTORY
  logic        dir_read_enable  [PORTS];
  logic [6:0]  dir_read_address [PORTS];
  logic [63:0] dir_read_data    [PORTS];

  erica_pb_directory u_directory (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .read_enable    (dir_read_enable),
    .read_address   (dir_read_address),
    .read_data      (dir_read_data),
    .write_enable   (store_valid),
    .write_handle   (store_handle),
    .write_location (store_location),
    .write_banks    (store_banks)
  );

  // READ PORTS
  logic [7:0]                lookup_handle    [PORTS];
  logic [2:0]                lookup_count     [PORTS];
  count_update_t [PORTS-1:0] taken;
  retry_record_t [PORTS-1:0] retry;
  candidate_t [PORTS-1:0]    candidate;
  logic [7:0]                candidate_handle [PORTS];
  logic [7:0]                match_handle     [PORTS];
  logic [7:0]                arriving_handle  [PORTS];
  logic [PORTS-1:0]          match_loads;
  logic [PORTS-1:0]          served;

  for (genvar port = 0; port < PORTS; port++) begin : g_read
    assign candidate_handle[port] = candidate[port].handle;

    erica_pb_read_port u_port (
      .clk              (core_clk),
      .rst_n            (core_logic_rst_n),
      .ready_rst_n      (core_ready_rst_n),
      .scan_en          (scan_en),
      .req_valid        (req_valid[port]),
      .req_ready        (req_ready[port]),
      .req_handle       (req_handle[port]),
      .dir_read_enable  (dir_read_enable[port]),
      .dir_read_address (dir_read_address[port]),
      .dir_read_data    (dir_read_data[port]),
      .lookup_handle    (lookup_handle[port]),
      .lookup_count     (lookup_count[port]),
      .write_set        (write_set),
      .taken            (taken),
      .candidate_handle (candidate_handle),
      .alloc_valid      (advance),
      .alloc_handle     (take_handle),
      .store_valid      (store_valid),
      .store_handle     (store_handle),
      .retry_in         (retry[port]),
      .retry_waiting    (retry_waiting[port]),
      .retry_bank       (retry_bank[port]),
      .match_handle     (match_handle[port]),
      .arriving_handle  (arriving_handle[port]),
      .match_loads      (match_loads[port]),
      .locate_banks     (locate_banks[port]),
      .candidate        (candidate[port]),
      .leave            (leave[port]),
      .served           (served[port])
    );
  end

  // MATCH
  logic [2:0] match_losses;

  erica_pb_matcher #(
    .NUM_BANKS (NUM_BANKS)
  ) u_matcher (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .candidate       (candidate),
    .match_handle    (match_handle),
    .arriving_handle (arriving_handle),
    .match_loads     (match_loads),
    .bank_open       (bank_open),
    .leave           (leave),
    .served          (served),
    .op              (op),
    .taken           (taken),
    .losses          (match_losses)
  );

  // REFERENCE COUNTS
  handle_record_t [PORTS-1:0] completed;

  erica_pb_refcount #(
    .NUM_BANKS (NUM_BANKS)
  ) u_refcount (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .write_set     (write_set),
    .taken         (taken),
    .lookup_handle (lookup_handle),
    .lookup_count  (lookup_count),
    .completed     (completed),
    .released      (freed)
  );

  erica_pb_quarantine u_quarantine (
    .clk      (core_clk),
    .rst_n    (core_logic_rst_n),
    .freed    (freed),
    .coming   (coming),
    .released (released)
  );

  // DATA BANKS AND CROSSBAR
  logic [ROW_BITS-1:0]  read_data   [NUM_BANKS];
  read_op_t [PORTS-1:0] checked_op;
  logic [ROW_BITS-1:0]  checked_row [PORTS];

  erica_pb_bank_array #(
    .NUM_BANKS (NUM_BANKS)
  ) u_banks (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .op             (op),
    .store_valid    (store_valid),
    .store_location (store_location),
    .store_cell     (store_cell),
    .store_parity   (store_parity),
    .store_flip     (store_flip),
    .store_inject   (store_inject),
    .read_data      (read_data)
  );

  erica_pb_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en),
    .op          (op),
    .read_data   (read_data),
    .checked_op  (checked_op),
    .checked_row (checked_row)
  );

  // CHECK AND RESPONSES
  logic [2:0]           reads_served;
  logic [2:0]           reads_on_time;
  logic [2:0]           protocol_errors;
  logic [2:0]           uncorrectable;
  logic [NUM_BANKS-1:0] corrected;

  erica_pb_check #(
    .NUM_BANKS (NUM_BANKS)
  ) u_check (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .scan_en         (scan_en),
    .checked_op      (checked_op),
    .checked_row     (checked_row),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_cell       (resp_cell),
    .completed       (completed),
    .retry           (retry),
    .reads_served    (reads_served),
    .reads_on_time   (reads_on_time),
    .protocol_errors (protocol_errors),
    .uncorrectable   (uncorrectable),
    .corrected       (corrected)
  );

  // REGISTERS AND RING
  logic        access_req;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;
  logic        core_active;

  erica_pb_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .core_clk              (core_clk),
    .rst_n                 (core_logic_rst_n),
    .access_req            (access_req),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_ack            (access_ack),
    .access_rdata          (access_rdata),
    .core_active           (core_active),
    .event_cell_written    (wr_resp_valid),
    .event_reads_served    (reads_served),
    .event_reads_on_time   (reads_on_time),
    .event_match_losses    (match_losses),
    .event_uncorrectable   (uncorrectable),
    .event_protocol_errors (protocol_errors),
    .event_write_stall     (write_stall),
    .event_corrected       (corrected),
    .resident              (resident),
    .inject_bit            (inject_bit),
    .inject_copy           (inject_copy),
    .inject_taken          (inject_taken)
  );

  erica_pb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .core_active    (core_active)
  );

endmodule
