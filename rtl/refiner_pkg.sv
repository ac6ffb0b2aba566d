// Sizes and fixed numbers shared by the refiner and the correlator.
package refiner_pkg;

  localparam int TAPS = 24;                 // taps per correlator, 1 sample apart
  localparam int CHANNELS = 16;
  localparam int FRAME_CYCLES = 1024;       // one pass
  localparam int WINDOW_BEATS = 64;         // dump window
  localparam int CODE_CHIPS = 1023;
  localparam int CODE_STEP = 8184;          // code advance per sample, 2^-16 chip
  localparam int START_OFFSET = (TAPS - 1) * CODE_STEP / 2;   // signal midway between the middle taps
  localparam int PRELOAD_BEATS = (TAPS + 6) / 8;             // beats that cover the TAPS - 1 preload bits
  localparam int SLOT_BITS = 56;            // one return slot
  localparam int BROADCAST_BITS = 48;

  // frame cycles at the top
  localparam int FIT_DEADLINE = 896;
  localparam int CONFIG_FIRST = 960;
  localparam int CONFIG_NIBBLES = 20;

endpackage
