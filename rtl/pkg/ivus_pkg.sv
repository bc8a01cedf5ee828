// Receive image package

/* verilator lint_off UNUSEDPARAM */
package ivus_pkg;

  // Firing record and line job
  typedef struct packed {
    logic [8:0]  line;
    logic [15:0] rev;
    logic        band;
    logic [2:0]  code;
    logic        code_bank;
    logic        weight_bank;
    logic [31:0] fire_time;
    logic [15:0] tag;
  } record_t;

  // Window status on the last beat
  typedef struct packed {
    logic aborted;
    logic parity_error;
  } wflags_t;

  localparam int RECORD_BITS = $bits(record_t);

  localparam int WINDOW_SAMPLES = 2048;
  localparam int WINDOW_BEATS   = 1024;
  localparam int POINTS         = 1024;
  localparam int LOW_POINTS     = 256;

endpackage
/* verilator lint_on UNUSEDPARAM */
