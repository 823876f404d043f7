// Shared sizes of the shader-key accumulator
package ska_pkg;

  localparam int KEY_BITS = 24;
  localparam int PAYLOAD_BITS = 64;
  localparam int SLOTS = 32;
  localparam int BANKS = 16;
  localparam int BANK_ADDRESS_BITS = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam int LINE_BITS = 512;
  localparam int LINE_ADDRESS_BITS = 34;
  localparam int DESCRIPTORS = 512;
  localparam int CHUNK_SLOTS = 16;
  localparam int STORE_FIFO_DEPTH = 4;
  localparam int EMIT_FIFO_DEPTH = 2;
  localparam int TICK_CYCLES = 16;

endpackage
