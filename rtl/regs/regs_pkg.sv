// Register bus constants

package regs_pkg;

  // access status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd4;
  localparam logic [2:0] STATUS_BUSY = 3'd5;

  // request format
  localparam logic [15:0] REQUEST_MARKER = 16'h5243;
  localparam logic [7:0] REQUEST_VERSION = 8'd1;
  localparam int MAX_RECORDS = 180;
  localparam int MAX_BLOCK_WORDS = 360;
  localparam int RESPONSE_WORDS = 368;

  // record operations
  localparam logic [7:0] OPERATION_READ = 8'd1;
  localparam logic [7:0] OPERATION_WRITE = 8'd2;
  localparam logic [7:0] OPERATION_BLOCK_READ = 8'd3;

  // access targets of the master
  localparam int TARGETS = 5;
  localparam int TARGET_ETH = 0;
  localparam int TARGET_BX = 1;
  localparam int TARGET_CORE = 2;
  localparam int TARGET_TX = 3;
  localparam int TARGET_SDRAM = 4;

  localparam logic [15:0] SPY_READ_DATA_ADDRESS = 16'h050A;

  // clock domain bits of CLOCK_STATUS, RESET_SEEN and SOFT_RESET
  localparam int DOMAINS = 9;
  localparam int DOMAIN_BX = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_TX = 2;
  localparam int DOMAIN_RX = 3;
  localparam int DOMAIN_SDRAM = 7;
  localparam int DOMAIN_RGMII_RX = 8;

  // saturating counter update: the written or held value plus this cycle's step
  function automatic logic [31:0] counter_next(input logic [31:0] value, input logic write,
                                               input logic [31:0] written, input logic [3:0] step);
    logic [32:0] sum;
    sum = {1'b0, write ? written : value} + 33'(step);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endpackage
