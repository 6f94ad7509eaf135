// Arjuno-RDS constants
package rds_pkg;

  // sizing
  localparam int N = 12;
  localparam int RANK_BITS = 4;
  localparam int EVENT_CYCLES = 60;
  localparam int PHASE_CYCLES = 12;
  localparam int LINKS = 12;
  localparam int PARTS = 4;
  localparam int LINKS_PER_PART = 3;
  localparam int REGIONS = 4;
  localparam int ENTRIES = 12;
  localparam int MAX_OBJECTS = 52;

  // link word codes in bits [33:32]
  localparam logic [1:0] CODE_OBJECT = 2'b00;
  localparam logic [1:0] CODE_TRAILER = 2'b01;
  localparam logic [1:0] CODE_HEADER = 2'b10;

  // frame drop causes, also the error counter index
  localparam int CAUSE_CRC = 0;
  localparam int CAUSE_COUNT = 1;
  localparam int CAUSE_LONG = 2;
  localparam int CAUSE_LATE = 3;
  localparam int CAUSE_TRUNCATED = 4;
  localparam int CAUSE_MISSING = 5;
  localparam int CAUSE_IDENTITY = 6;
  localparam int CAUSE_FORMAT = 7;
  localparam int CAUSES = 8;

  // output sync headers
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_START = 8'h1E;
  localparam logic [7:0] TYPE_END = 8'hE1;

  // ring packet kinds and answer status
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_ANSWER = 2'b10;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_RESET = 4'd2;
  localparam logic [3:0] STATUS_REFUSED = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;

  // register chain status
  localparam logic [1:0] CHAIN_UNCLAIMED = 2'b00;
  localparam logic [1:0] CHAIN_DONE = 2'b01;
  localparam logic [1:0] CHAIN_REFUSED = 2'b10;

endpackage
