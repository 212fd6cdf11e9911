// ============================================================================
// llc_pkg.sv : sizes and codes shared by the slice
// ============================================================================

package llc_pkg;

  // Sizing
  localparam int LB_ENTRIES = 2;
  localparam int LB_W       = 2;

  // Address fields
  localparam int ADDR_W = 37;
  localparam int TAG_W  = 28;
  localparam int SET_W  = 6;
  localparam int BANK_W = 3;
  localparam int SETS   = 64;
  localparam int WAYS   = 8;
  localparam int BANKS  = 8;

  // Data and ids
  localparam int ID_W     = 8;
  localparam int BEAT_W   = 256;
  localparam int LINE_W   = 512;
  localparam int SB_TAG_W = BANK_W + LB_W;
  localparam int SB_SIZE  = BANKS * LB_ENTRIES;

  // Scan ports
  localparam int SCAN_BANK     = 4;
  localparam int SCAN_TOP_CORE = 15;
  localparam int SCAN_PORTS    = BANKS * SCAN_BANK + SCAN_TOP_CORE + 1;

  // Register port
  localparam int CSR_ADDR_W = 12;
  localparam int CSR_DATA_W = 32;

  // Lookup operations
  typedef enum logic [2:0] {
    OP_READ      = 3'd0,
    OP_WRITE     = 3'd1,
    OP_SNP_CLEAN = 3'd2,
    OP_SNP_INV   = 3'd3,
    OP_CAR_READ  = 3'd4,
    OP_CAR_WRITE = 3'd5,
    OP_CAR_FLUSH = 3'd6,
    OP_CAR_INIT  = 3'd7
  } lk_op_e;

  // Lookup outcomes
  typedef enum logic [2:0] {
    RES_HIT    = 3'd0,
    RES_MISS   = 3'd1,
    RES_RETRY  = 3'd2,
    RES_ABSENT = 3'd3,
    RES_WB     = 3'd4,
    RES_AGAIN  = 3'd5,
    RES_HELD   = 3'd6
  } res_code_e;

  // Response status
  localparam logic [1:0] RSP_OK      = 2'b00;
  localparam logic [1:0] RSP_CORR    = 2'b01;
  localparam logic [1:0] RSP_DATAERR = 2'b10;
  localparam logic [1:0] RSP_ACCERR  = 2'b11;

  // Snoop response status
  localparam logic [1:0] SNP_ABSENT = 2'b00;
  localparam logic [1:0] SNP_CLEAN  = 2'b01;
  localparam logic [1:0] SNP_DIRTY  = 2'b10;

  // Error injection kinds
  localparam logic [1:0] INJ_SINGLE = 2'd0;
  localparam logic [1:0] INJ_DOUBLE = 2'd1;
  localparam logic [1:0] INJ_PARITY = 2'd2;

endpackage
