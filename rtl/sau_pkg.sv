// Merrick-SAU package

package sau_pkg;

  // revision
`ifdef SAU_REV_FINAL
  localparam bit REV_FINAL = 1'b1;
`else
  localparam bit REV_FINAL = 1'b0;
`endif
  localparam logic [7:0] REVISION = REV_FINAL ? 8'h02 : 8'h01;
  localparam logic [15:0] ID_CODE = 16'h5341;

  // bank window
`ifdef SAU_CB_ENTRIES
  localparam int CB_ENTRIES = `SAU_CB_ENTRIES;
`else
  localparam int CB_ENTRIES = 6;
`endif
  localparam int CREDITS = CB_ENTRIES + 2;

  // memory shape
  localparam int WORD_BITS = 10;
  localparam int BANK_WORD_BITS = 8;
  localparam int ROW_BITS = 7;
  localparam int ROWS = 128;
  localparam int BEATS = 256;

  // bank port latencies
  localparam int DRAIN_LATENCY = 3;

  // modes
  typedef enum logic [1:0] {
    MODE_ACCUMULATE = 2'd0,
    MODE_LOAD = 2'd1,
    MODE_DRAIN = 2'd2
  } mode_t;

  // binary64 constants
  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;
  localparam logic [31:0] CANONICAL_NAN32 = 32'h7FC0_0000;

endpackage
