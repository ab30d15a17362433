// ----------------------------------------------------------------------
// mcr_pkg.sv    Sizes and field positions of Sambar-MCR
// ----------------------------------------------------------------------

package mcr_pkg;

  // Prefetched heads a link
  localparam int PREFETCH_DEPTH = 1;

  // Committed places a link: output, read data and head registers
  localparam int COMMIT_LIMIT   = (PREFETCH_DEPTH + 1 > 3) ? PREFETCH_DEPTH + 1 : 3;

  // Descriptor and codeword
  localparam int DESC_W         = 57;
  localparam int CODE_W         = 64;
  localparam int GROUP_W        = 12;
  localparam int GROUP_LSB      = 0;
  localparam int CLASS_LSB      = 12;

  // Links, partitions and classes
  localparam int LINKS          = 64;
  localparam int PARTS          = 4;
  localparam int PART_LINKS     = 16;
  localparam int CLASSES        = 4;
  localparam int REGION_DEPTH   = 16;

  // Thresholds
  localparam int THRESH_MIN     = 1;
  localparam int THRESH_MAX     = 10;
  localparam int THRESH_RESET   = 10;

  // Group table
  localparam int GROUPS         = 4096;
  localparam int TABLE_DATA_W   = 32;
  localparam int TABLE_WORD_W   = 39;

  // Register ring
  localparam int RING_HOP_W     = 3;
  localparam int RING_ADDR_W    = 16;
  localparam int RING_DATA_W    = 32;

  // Scan chains
  localparam int TOP_CORE_CHAINS  = 4;
  localparam int PART_CORE_CHAINS = 8;
  localparam int PART_CHAINS      = PART_CORE_CHAINS + 1;
  localparam int SCAN_CHAINS      = TOP_CORE_CHAINS + 1 + PARTS * PART_CHAINS;

  // Revision
  localparam logic [31:0] REVISION = 32'h4d43_0001;

endpackage
