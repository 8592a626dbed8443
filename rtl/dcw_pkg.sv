// ============================================================================
// dcw_pkg.sv : shared widths, codes and register map
// ============================================================================
package dcw_pkg;

  // ------------------------------------------------------------ sizes
  localparam int LANES        = 4;
  localparam int BANKS        = 4;
  localparam int ID_W         = 6;
  localparam int INDEX_W      = 16;
  localparam int OWNER_W      = 4;
  localparam int GEN_W        = 4;

  // ------------------------------------------------------------ addresses
  // Physical addresses are 51 bits, virtual 49. Descriptor addresses travel
  // in 32-byte units (byte address bits 50:5), lines in 64-byte units.
  localparam int PADDR_W      = 51;
  localparam int VADDR_W      = 49;
  localparam int DADDR_W      = PADDR_W - 5;       // 46, bits 50:5
  localparam int LINE_W       = PADDR_W - 6;       // 45, bits 50:6
  localparam int VBASE_W      = VADDR_W - 5;       // 44, bits 48:5
  localparam int TAG_W        = 38;                // bits 50:13
  localparam int SET_W        = 5;                 // bits 12:8
  localparam int BANK_W       = 2;                 // bits 7:6

  // bank-local addresses drop the bank bits
  localparam int LOOKUP_W     = TAG_W + SET_W + 1; // {tag, set, half}
  localparam int MISS_W       = TAG_W + SET_W;     // {tag, set}

  // ------------------------------------------------------------ storage
  localparam int DESC_W       = 256;
  localparam int LINE_BITS    = 512;
  localparam int TAG_WORD_W   = 46;                // {tag, owner, gen}
  localparam int LAYOUT_W     = 64;

  // layout word fields
  localparam int LAYOUT_OFFSET_LSB = 0;            // 32 bits, bytes
  localparam int LAYOUT_STRIDE_LSB = 32;           // 16 bits, bytes
  localparam int LAYOUT_COUNT_LSB  = 48;           // 12 bits, entries
  localparam int LAYOUT_TYPE_LSB   = 60;           // 4 bits, 0 = unbound

  // ------------------------------------------------------------ status
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_RANGE     = 2'd1; // index at or beyond count
  localparam logic [1:0] STATUS_UNBOUND   = 2'd2; // binding type 0
  localparam logic [1:0] STATUS_NO_SET    = 2'd3; // pointer not bound

  // ------------------------------------------------------------ set pointer state
  localparam logic [1:0] PTR_EMPTY        = 2'd0;
  localparam logic [1:0] PTR_TRANSLATING  = 2'd1;
  localparam logic [1:0] PTR_BOUND        = 2'd2;
  localparam logic [1:0] PTR_FAULTED      = 2'd3;

  // ------------------------------------------------------------ register map
  // Word addresses on reg_addr. A pointer or layout word is written low half
  // first; the high-half write commits the whole word.
  localparam int REG_ADDR_W            = 12;
  localparam logic [11:0] REG_CTRL     = 12'h000;  // W bit 0: flash clear
  localparam logic [11:0] REG_PTR_BASE = 12'h010;  // 16 pointers x {LO, HI}
  localparam logic [11:0] REG_LAYOUT   = 12'h400;  // {bind, set, binding, half}

  // ------------------------------------------------------------ L2
  localparam int L2_CREDITS    = 8;

endpackage
