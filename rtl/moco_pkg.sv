// Sizes and formats shared by the top and the lane.
package moco_pkg;

  // KERNEL
`ifdef MOCO_TAPS
  parameter int TAPS = `MOCO_TAPS;               // a bench build at another length
`else
  parameter int TAPS = 6;                        // kernel length, 6 to 12, even
`endif
  parameter int TAPS_HALF = TAPS / 2;
  parameter int READ_CYCLES = (TAPS + 3) / 4;    // bank reads a local bin pair
  parameter int KERNEL_WORDS = 512;
  parameter int KMUL = (1 << 18) / TAPS;         // distance to kernel index scale

  // RING
  parameter int SLOTS = 16;
  parameter int LANES = 4;
  parameter int LOCAL_BINS = 512;

  // FRAMING
  parameter int HEADER_BEATS = 9;
  parameter int PING_LEN_MIN = 64;
  parameter int PING_LEN_MAX = 2048;

  // LANE OUTPUT CREDITS
  parameter int LANE_CREDITS = 4;

  // LINE START
  // With three reads a pair the next line's leading words must start within three cycles of the
  // last read of bin 2k, so every start waits in the top and sees line_ready straight from the lane.
  parameter int READY_REGISTERS = (READ_CYCLES > 2) ? 0 : 1;   // top registers on line_ready before a held start

endpackage
