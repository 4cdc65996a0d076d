// ===========================================================================
// oc_config.sv: configuration registers and bank conflict counters
// ===========================================================================

module oc_config #(
  parameter int COLLECTORS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [7:0]            access_addr,
  input  logic [15:0]           access_wdata,
  output logic [15:0]           access_rdata,
  input  logic [3:0]            conflict_event,
  input  logic                  fp_return_error,
  output logic [COLLECTORS-1:0] coll_en,
  output logic [1:0]            wr_threshold,
  output logic [3:0]            wr_wait,
  output logic [3:0]            sfu_wait,
  output logic [3:0]            read_wait
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_COLL_EN      = 8'h01;
  localparam logic [7:0]  ADDR_WR_THRESHOLD = 8'h02;
  localparam logic [7:0]  ADDR_WR_WAIT      = 8'h03;
  localparam logic [7:0]  ADDR_SFU_WAIT     = 8'h04;
  localparam logic [7:0]  ADDR_STATUS       = 8'h05;
  localparam logic [7:0]  ADDR_READ_WAIT    = 8'h06;
  localparam logic [5:0]  ADDR_CONFLICT     = 6'b000010;

  localparam logic [15:0] ID_VALUE          = 16'h4F10 + 16'(COLLECTORS);
  localparam logic [15:0] COUNT_MAX         = 16'hFFFF;

  logic [COLLECTORS-1:0] coll_en_q;
  logic [1:0]            wr_threshold_q;
  logic [3:0]            wr_wait_q;
  logic [3:0]            sfu_wait_q;
  logic [3:0]            read_wait_q;
  logic                  status_q;
  logic [15:0]           conflict_count [4];
  logic [15:0]           access_rdata_q;

  logic                  write;
  logic                  conflict_hit;
  logic [15:0]           read_value;

  assign write        = access_valid && access_write;
  assign conflict_hit = access_addr[7:2] == ADDR_CONFLICT;

  // ------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------

  always_comb begin
    read_value = 16'h0000;
    if (conflict_hit) begin
      read_value = conflict_count[access_addr[1:0]];
    end else begin
      case (access_addr)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_COLL_EN:      read_value = 16'(coll_en_q);
        ADDR_WR_THRESHOLD: read_value = 16'(wr_threshold_q);
        ADDR_WR_WAIT:      read_value = 16'(wr_wait_q);
        ADDR_SFU_WAIT:     read_value = 16'(sfu_wait_q);
        ADDR_STATUS:       read_value = 16'(status_q);
        ADDR_READ_WAIT:    read_value = 16'(read_wait_q);
        default:           read_value = 16'h0000;
      endcase
    end
  end

  // A write answers with its own data, and a read with the value before
  // any update in the same cycle.
  always_ff @(posedge clk) begin
    if (access_valid && !rst) begin
      if (access_write) begin
        access_rdata_q <= access_wdata;
      end else begin
        access_rdata_q <= read_value;
      end
    end
  end

  assign access_rdata = access_rdata_q;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      coll_en_q      <= '1;
      wr_threshold_q <= 2'd2;
      wr_wait_q      <= 4'd4;
      sfu_wait_q     <= 4'd8;
      read_wait_q    <= 4'd8;
    end else if (write) begin
      case (access_addr)
        ADDR_COLL_EN:      coll_en_q      <= access_wdata[COLLECTORS-1:0];
        ADDR_WR_THRESHOLD: wr_threshold_q <= access_wdata[1:0];
        ADDR_WR_WAIT:      wr_wait_q      <= access_wdata[3:0];
        ADDR_SFU_WAIT:     sfu_wait_q     <= access_wdata[3:0];
        ADDR_READ_WAIT:    read_wait_q    <= access_wdata[3:0];
        default:           ;
      endcase
    end
  end

  assign coll_en      = coll_en_q;
  assign wr_threshold = wr_threshold_q;
  assign wr_wait      = wr_wait_q;
  assign sfu_wait     = sfu_wait_q;
  assign read_wait    = read_wait_q;

  // ------------------------------------------------------------------------
  // Status and conflict counters
  // ------------------------------------------------------------------------

  // A clearing write does not lose an event of the same cycle: the error
  // stays set and the counter restarts at one.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= 1'b0;
    end else if (write && access_addr == ADDR_STATUS) begin
      status_q <= fp_return_error;
    end else if (fp_return_error) begin
      status_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (rst) begin
        conflict_count[bank] <= 16'h0000;
      end else if (write && conflict_hit && access_addr[1:0] == 2'(bank)) begin
        conflict_count[bank] <= 16'(conflict_event[bank]);
      end else if (conflict_event[bank] && conflict_count[bank] != COUNT_MAX) begin
        conflict_count[bank] <= conflict_count[bank] + 16'd1;
      end
    end
  end

endmodule
