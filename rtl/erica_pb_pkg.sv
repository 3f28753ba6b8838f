// Widths, record types and common functions of the packet buffer core.

package erica_pb_pkg;

  // SIZES
  localparam int PORTS             = 4;
  localparam int HANDLES           = 256;
  localparam int ROWS              = 64;
  localparam int CELL_BITS         = 248;
  localparam int PARITY_BITS       = 8;
  localparam int ROW_BITS          = CELL_BITS + PARITY_BITS;
  localparam int QUARANTINE_CYCLES = 5;  // six cycles after the count update, with the release register

  // Handles above the residency are never allocated. Seven banks hold 448 rows,
  // which is two copies of 224 cells.
  function automatic int residency(int num_banks);
    return (num_banks < 8) ? 32 * num_banks : HANDLES;
  endfunction

  // DIRECTORY ENTRY
  // Bits [19:0] of each 32-bit half of a directory word, handle 2w in the low half.
  typedef struct packed {
    logic [3:0] bank_b;
    logic [5:0] row_b;
    logic [3:0] bank_a;
    logic [5:0] row_a;
  } location_t;

  // Bits [31:20] of the half hold both banks again as a mask, bit b for bank b,
  // so that a lookup shows them without a decoder.
  typedef logic [11:0] bank_mask_t;

  // MATCH CANDIDATES
  typedef enum logic [1:0] {
    KIND_NORMAL   = 2'd0,  // new request, checked against the reservation count
    KIND_RESERVED = 2'd1,  // replay of a read that already holds its reservation
    KIND_RETRY    = 2'd2,  // parity retry from the other copy
    KIND_DEAD     = 2'd3   // answered with an error, needs no bank
  } kind_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [7:0] handle;
    location_t  location;
    logic       copy;      // the only copy a retry may read
    logic [3:0] group;     // ports of a retry group
    logic [2:0] count;     // reservation count of the handle, normal requests
    logic       empty;     // the count is zero
    logic       late;      // can no longer be answered seven cycles after acceptance
  } candidate_t;

  // READ PIPELINE RECORD
  typedef struct packed {
    logic       valid;     // a response is due
    logic       data;      // the port takes its cell from the bank
    logic       reader;    // the port whose bank read serves its group
    logic       copy;      // 0 reads bank A, 1 reads bank B
    logic       retry;
    logic       late;
    logic [3:0] group;     // ports that share the bank read
    logic [7:0] handle;
    location_t  location;
  } read_op_t;

  // RESERVATION UPDATES
  typedef struct packed {
    logic       valid;
    logic [7:0] handle;
    logic [2:0] count;     // new reservation count
  } count_update_t;

  // RETURN PATH RECORDS
  typedef struct packed {
    logic       valid;
    logic [7:0] handle;
    location_t  location;
  } handle_record_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] handle;
    location_t  location;
    logic       copy;      // copy to read again
    logic [3:0] group;
  } retry_record_t;

  // FUNCTIONS
  function automatic logic [3:0] read_bank(location_t location, logic copy);
    return copy ? location.bank_b : location.bank_a;
  endfunction

  function automatic logic [5:0] read_row(location_t location, logic copy);
    return copy ? location.row_b : location.row_a;
  endfunction

  // Bit k is the even parity of cell bits i with i mod 8 = k.
  function automatic logic [PARITY_BITS-1:0] cell_parity(logic [CELL_BITS-1:0] value);
    logic [PARITY_BITS-1:0] parity;
    parity = '0;
    for (int index = 0; index < CELL_BITS; index++) begin
      parity[index % PARITY_BITS] ^= value[index];
    end
    return parity;
  endfunction

  // Reservation count of a handle one cycle on, from a value read a cycle earlier
  // and the new counts registered at the match in between.
  function automatic logic [2:0] corrected_count(
    logic [7:0]    handle,
    logic [2:0]    count,
    count_update_t write_set,
    count_update_t [PORTS-1:0] taken
  );
    logic [2:0] result;
    result = count;
    for (int port = 0; port < PORTS; port++) begin
      if (taken[port].valid && taken[port].handle == handle) begin
        result = taken[port].count;
      end
    end
    if (write_set.valid && write_set.handle == handle) begin
      result = write_set.count;
    end
    return result;
  endfunction

endpackage
