// Shared sizes and fixed-point scalings of the cavity emulator.
package cem_pkg;

  // MULTIPLIER AND SCALING
  localparam int MULT_WIDTH = 17;  // 16 to 20; 17 is nearest the planned partition size
  localparam int SHIFT = 2 * MULT_WIDTH - 29;  // S and F of the specification

  // FRAME
  localparam int FRAME_CYCLES = 256;
  localparam int SLOT_OFFSET = 2;    // D0
  localparam int SLOT_SPACING = 16;
  localparam int SNAPSHOT_CYCLE = 2;

  // SIZES
  localparam int CAVITIES = 16;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_CAVITIES = 4;
  localparam int MODES = 64;
  localparam int STATE_WIDTH = 32;
  localparam int DETUNING_WIDTH = 24;

endpackage
