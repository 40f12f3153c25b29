package vperm_pkg;

  // sizes
  localparam int BEAT_BITS = 512;
  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int BANKS = 16;

  // index queue depth of every slice, planned 16, 8 to 24 accepted
  localparam int IQ_DEPTH = 24;

  // ID's revision field (Interface of vperm, "Revisions"): 0x00 for the
  // base, 0x01 for the final revision, 0x02 for the base changed in metal
  localparam logic [7:0] REVISION = 8'h00;

  // register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_MODE = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_GROUP = 6'h03;
  localparam logic [5:0] ADDR_REPLAY = 6'h08;

  // half states
  localparam logic [1:0] HALF_EMPTY = 2'd0;
  localparam logic [1:0] HALF_LOADING = 2'd1;
  localparam logic [1:0] HALF_LOADED = 2'd2;
  localparam logic [1:0] HALF_DRAINING = 2'd3;

endpackage
