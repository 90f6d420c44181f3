// Chirchiq-RSV shared constants
package rsv_pkg;

  // input-queue entries per lane; 3 to 6 are allowed
  localparam int IQ_DEPTH = 4;

  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 4;
  localparam int CHANNELS = 8;
  localparam int MAX_OUTSTANDING = 128;
  localparam int MAX_REGIONS = 8;

  localparam int BEAT_BITS = 256;
  localparam int TAG_BITS = 16;
  localparam int SECTOR_ADDR_BITS = 35;
  localparam int SEQ_BITS = 5;

  // pixel formats
  localparam logic [1:0] FMT_RGBA8 = 2'd0;
  localparam logic [1:0] FMT_RGB10A2 = 2'd1;
  localparam logic [1:0] FMT_RGBA16F = 2'd2;

  // destination swizzles
  localparam logic [1:0] SWZ_LINEAR = 2'd0;
  localparam logic [1:0] SWZ_STANDARD = 2'd1;
  localparam logic [1:0] SWZ_DISPLAY = 2'd2;

  // command opcodes and response status
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_RESOLVE = 8'h03;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_REJECTED = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN = 8'd2;

  // tag fields
  localparam int TAG_SLICE_LSB = 0;
  localparam int TAG_WORD_LSB = 2;
  localparam int TAG_PART_BIT = 9;
  localparam int TAG_SEQ_LSB = 10;

  // scan chains per level
  localparam int SLC_CHAINS = 9;
  localparam int SCH_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLC_CHAINS + SCH_CHAINS + TOP_CHAINS;

endpackage
