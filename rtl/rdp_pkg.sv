// Sizes shared by the lane partition and the top.
package rdp_pkg;

  // BUFFER AND PORT SIZES
  localparam int EB_DEPTH = 12;                      // elastic buffer entries, 8 to 12, even
  localparam int POINTER_BITS = 5;                   // Gray pointer, modulo 2*EB_DEPTH
  localparam int POINTER_FIRST = 16 - EB_DEPTH;      // first code of the middle 2*EB_DEPTH of 32
  localparam int MAX_OFFSET = 2 * EB_DEPTH - 12;     // largest arrival offset a lane may be given
  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam int BURST_BITS = 128;
  localparam int DMI_BITS = 16;
  localparam int SET_POINTS = 4;

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS = 3;               // two on lane_rclk, one on core_clk
  localparam int TOP_OWN_SCAN_CHAINS = 12;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // STATUS REGISTERS
  localparam int ISSUE_QUEUE_DEPTH = 16;
  localparam int COUNTERS = 4 * LANES + CHANNELS;    // per-lane counters, then per-channel order counters
  localparam int STICKY_BITS = 4 * LANES + CHANNELS; // lane sticky bits, then per-channel order bits

  // CHANNEL
  localparam int QUEUE_INDEX_BITS = 4;               // index into the issue queue
  localparam int SLOTS = 64;                         // reads held by the read data buffer
  localparam int SLOT_BITS = 6;
  localparam int READ_COUNT_BITS = SLOT_BITS + 1;    // accepted, popped and returned reads, modulo 2*SLOTS
  localparam int HALF_COUNT_BITS = SLOT_BITS + 2;    // written and dispatched halves, modulo 4*SLOTS
  localparam int DUE_BITS = 9;                       // cycle counter and due cycles, compared modulo 2**DUE_BITS
  localparam int QUIET_CYCLES = 127 + 4 + MAX_OFFSET + 6; // largest latency, odd offset and arrival offset, and margin
  localparam int QUIET_BITS = 8;
  localparam int POP_TO_WRITE = 3;                   // cycles from pop to decoded lane data
  localparam int WINDOW_DEPTH = 16;                  // halves due soon, in due order, from the next to pop
  localparam int WINDOW_INDEX_BITS = 4;
  localparam int WINDOW_LEAD = 6;                    // a half joins the window this many cycles before it is due
  localparam int OVERDUE_AGE = 64;                   // a half this many cycles past its due cycle is marked overdue

endpackage
