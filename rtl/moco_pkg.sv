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
  // With three reads a pair a start has one step to land on, so a start held in the top waits as
  // long as one that the regrid controller sends, which passes a register of its own.
  parameter int READY_REGISTERS = (READ_CYCLES > 2) ? 2 : 1;   // top registers on line_ready before a held start

endpackage
