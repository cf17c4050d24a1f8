// Write ordering unit constants
package wou_pkg;

  localparam int NUM_LINES    = 128;
  localparam int NUM_MISSES   = 8;
  localparam int MESH_CREDITS = 16;

  localparam int LINE_BITS  = 7;
  localparam int SLOT_BITS  = 6;
  localparam int ENTRY_BITS = 3;
  localparam int EPOCH_BITS = 8;
  localparam int PASID_BITS = 20;
  localparam int PPN_BITS   = 40;
  localparam int VPN_BITS   = 52;
  localparam int DID_BITS   = 16;

  // Tag word: valid, slot, epoch, address bits 63 to 20
  localparam int TAG_VALID     = 63;
  localparam int TAG_SLOT_LSB  = 57;
  localparam int TAG_EPOCH_LSB = 49;
  localparam int TAG_VPN_LSB   = 5;
  localparam int TAG_VPN_BITS  = 44;

  // Header word 0: hit, miss entry, physical page, first beat address bits 11 to 0
  localparam int HEAD_HIT       = 63;
  localparam int HEAD_ENTRY_LSB = 60;
  localparam int HEAD_PPN_LSB   = 12;

endpackage
