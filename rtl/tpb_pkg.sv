// Tigress-PB package

package tpb_pkg;

  // Store sizes
  localparam int NUM_BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int CELLS_PER_BANK = 256;
  localparam int INDEX_BITS = 8;
  localparam int NUM_CELLS = NUM_BANKS * CELLS_PER_BANK;
  localparam int CELL_BITS = BANK_BITS + INDEX_BITS;
  localparam int DATA_BITS = 512;
  localparam int KEEP_BITS = 64;
  localparam int MAX_PACKET_CELLS = 256;

  // Descriptor store
  localparam int NUM_DESC = 1024;
  localparam int DESC_BITS = 10;
  localparam int DESC_MACROS = 4;
  localparam int DESC_WORD_BITS = 64;

  // Descriptor promises
  // A packet of C copies is promised 2C + 1 descriptors at admission, and the
  // staging-in engine hands a packet over only with room for two such packets.
  localparam int MAX_PROMISE = 31;
  localparam int STAGE_IN_ROOM = 2 * MAX_PROMISE;

  // Calendar and time
  localparam int NUM_SLOTS = 256;
  localparam int SLOT_BITS = 8;
  localparam int EPOCH_TICKS_BITS = 6;
  localparam int EPOCH_BITS = 26;
  localparam int TIME_BITS = 32;
  localparam int MAX_DELAY_BITS = 30;
  localparam int FAR_LISTS = 5;

  // Count of bursts held in external memory
  // The write channel takes at most one burst a cycle, and a burst is back before its
  // release, less than 2^30 cycles after its packet arrived, so fewer than 2^30 are out.
  localparam int FAR_COUNT_BITS = MAX_DELAY_BITS;

  // Reset values of the configuration
  localparam logic [1:0] TICK_SHIFT_RESET = 2'd2;
  localparam logic [2:0] DUP_GAP_RESET = 3'd0;

  // Link entry fields
  localparam int LINK_WORD_BITS = 32;
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_LAST_BIT = 10;
  localparam int LINK_BYTES_LSB = 11;

  typedef logic [CELL_BITS-1:0] cell_t;
  typedef logic [DESC_BITS-1:0] desc_ptr_t;

  typedef struct packed {
    logic [14:0] zero;
    logic [5:0] bytes;
    logic last;
    cell_t next;
  } link_t;

  // Near descriptor, one per copy on a slot list
  typedef struct packed {
    logic [37:0] zero;
    logic late;
    logic discard;
    logic [3:0] copies;
    cell_t head;
    desc_ptr_t next;
  } near_desc_t;

  // Far descriptor, one per packet on a far list
  typedef struct packed {
    logic [1:0] zero;
    logic [31:0] release_time;
    logic [5:0] last_bytes;
    logic [3:0] copies;
    cell_t head;
    desc_ptr_t next;
  } far_desc_t;

  // Staging descriptor on stg_wr_desc and stg_rd_desc
  typedef struct packed {
    logic [13:0] zero;
    logic [7:0] cells;
    logic [5:0] last_bytes;
    logic [3:0] copies;
    logic [31:0] release_time;
  } stage_desc_t;

  // Deferred link writes
  localparam int LINK_DATA_BITS = 17;
  localparam int LINK_QUEUE_DEPTH = 4;
  localparam int LINK_COUNT_BITS = 3;

  // Second word of a far packet, which holds the cell count that the far descriptor has no room for
  typedef struct packed {
    logic [45:0] zero;
    logic [7:0] cells;
    desc_ptr_t next;
  } far_extension_t;

endpackage
