// ===========================================================================
// oc_bank_arbiter.sv: read or write grant of one bank
// ===========================================================================

module oc_bank_arbiter
  import oc_pkg::*;
#(
  parameter int COLLECTORS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [COLLECTORS-1:0]                 read_request,
  input  logic [COLLECTORS-1:0][ROW_WIDTH-1:0]  read_row,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] older,

  input  logic                                  candidate_valid,
  input  logic [TAG_WIDTH-1:0]                  candidate_tag,
  input  logic [WAIT_WIDTH-1:0]                 candidate_wait,
  input  logic [1:0]                            present_count,
  input  logic                                  write_forced,

  input  logic [1:0]                            wr_threshold,
  input  logic [WAIT_WIDTH-1:0]                 wr_wait,
  input  logic [WAIT_WIDTH-1:0]                 read_wait,

  output logic                                  write_grant,
  output logic [COLLECTORS-1:0]                 read_grant,
  output logic                                  bank_ce,
  output logic                                  bank_we,
  output logic [ROW_WIDTH-1:0]                  bank_addr,
  output logic                                  conflict_event,
  output logic                                  read_blocking
);

  // --------------------------------------------------------------------------
  // Write or read
  // --------------------------------------------------------------------------
  logic read_any;

  assign read_any    = |read_request;
  assign write_grant = candidate_valid &&
                       (!read_any ||
                        write_forced ||
                        present_count >= wr_threshold ||
                        wait_reached(candidate_wait, wr_wait));

  // --------------------------------------------------------------------------
  // Read wait
  // --------------------------------------------------------------------------
  // Consecutive cycles in which a read request lost to a write. Its limit
  // holds FP dispatch to this bank, so that the forced writes stop.
  logic [WAIT_WIDTH-1:0] read_waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waited <= '0;
    end else if (!(read_any && write_grant)) begin
      read_waited <= '0;
    end else if (read_waited != '1) begin
      read_waited <= read_waited + 1'b1;
    end
  end

  assign read_blocking = wait_reached(read_waited, read_wait);

  // --------------------------------------------------------------------------
  // Oldest reader
  // --------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      read_grant[c] = read_request[c] && !write_grant;
      for (int j = 0; j < COLLECTORS; j++) begin
        if (j != c && read_request[j] && older[j][c]) begin
          read_grant[c] = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------
  always_comb begin
    bank_addr = write_grant ? row_of(candidate_tag) : '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      bank_addr |= read_grant[c] ? read_row[c] : '0;
    end
  end

  assign bank_ce = write_grant || read_any;
  assign bank_we = write_grant;

  // --------------------------------------------------------------------------
  // Conflict
  // --------------------------------------------------------------------------
  logic [3:0] request_count;

  always_comb begin
    request_count = 4'(present_count);
    for (int c = 0; c < COLLECTORS; c++) begin
      request_count += 4'(read_request[c]);
    end
  end

  assign conflict_event = request_count >= 4'd2;

endmodule
