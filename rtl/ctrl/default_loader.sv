// Default code and weight loader

module default_loader #(
  // Leave the file names untyped, as in dp_ram, for Icarus
  parameter HCODE_FILE  = "rtl/gen/hcode_default.hex",
  parameter LCODE_FILE  = "rtl/gen/lcode_default.hex",
  parameter WEIGHT_FILE = "rtl/gen/weight_default.hex"
) (
  input  logic        clk,
  input  logic        rst,

  // Power-on reset from the pin, and the copy that extends it
  input  logic        reset_low,
  output logic        busy,

  // Writes from the register file
  input  logic        host_code_wr_en,
  input  logic [10:0] host_code_wr_addr,
  input  logic [31:0] host_code_wr_data,
  input  logic        host_lcode_wr_en,
  input  logic [8:0]  host_lcode_wr_addr,
  input  logic [31:0] host_lcode_wr_data,
  input  logic        host_wt_wr_en,
  input  logic [10:0] host_wt_wr_addr,
  input  logic [31:0] host_wt_wr_data,

  // Writes into the memories, into both banks at once during the copy
  output logic        code_wr_en,
  output logic        code_wr_both,
  output logic [10:0] code_wr_addr,
  output logic [31:0] code_wr_data,
  output logic        lcode_wr_en,
  output logic        lcode_wr_both,
  output logic [8:0]  lcode_wr_addr,
  output logic [31:0] lcode_wr_data,
  output logic        wt_wr_en,
  output logic        wt_wr_both,
  output logic [10:0] wt_wr_addr,
  output logic [31:0] wt_wr_data
);

  logic [31:0] hcode_rom  [0:1023];
  logic [31:0] lcode_rom  [0:255];
  logic [31:0] weight_rom [0:1023];

  initial begin
    $readmemh(HCODE_FILE, hcode_rom);
    $readmemh(LCODE_FILE, lcode_rom);
    $readmemh(WEIGHT_FILE, weight_rom);
  end

  logic       reset_seen, run, fetched, copy, copy_low;
  logic [9:0] address, fetched_address, copy_address;
  logic [31:0] hcode_word, lcode_word, weight_word;
  logic [31:0] hcode_copy, lcode_copy, weight_copy;

  // Start a pass at PLL lock and whenever RESET_N is seen low. A pass that is
  // running restarts, which is harmless because nothing else writes during it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_seen <= 1'b1;
      run        <= 1'b1;
      address    <= '0;
    end else begin
      reset_seen <= reset_low;
      if (reset_low && !reset_seen) begin
        run     <= 1'b1;
        address <= '0;
      end else if (run) begin
        if (address == '1) run <= 1'b0;
        address <= address + 1'b1;
      end
    end

  // Read the images
  always_ff @(posedge clk)
    if (run) begin
      hcode_word  <= hcode_rom[address];
      lcode_word  <= lcode_rom[address[7:0]];
      weight_word <= weight_rom[address];
    end

  // Register each word in the fabric before its long route to the memory
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetched  <= 1'b0;
      copy     <= 1'b0;
      copy_low <= 1'b0;
    end else begin
      fetched  <= run;
      copy     <= fetched;
      copy_low <= fetched && fetched_address[9:8] == 2'd0;
    end

  always_ff @(posedge clk) begin
    fetched_address <= address;
    copy_address    <= fetched_address;
    hcode_copy      <= hcode_word;
    lcode_copy      <= lcode_word;
    weight_copy     <= weight_word;
  end

  assign busy = run || fetched || copy;

  // Merge with the register writes, which the power-on reset holds off during the copy
  assign code_wr_en    = copy || host_code_wr_en;
  assign code_wr_both  = copy;
  assign code_wr_addr  = copy ? {1'b0, copy_address} : host_code_wr_addr;
  assign code_wr_data  = copy ? hcode_copy : host_code_wr_data;
  assign lcode_wr_en   = copy_low || host_lcode_wr_en;
  assign lcode_wr_both = copy_low;
  assign lcode_wr_addr = copy ? {1'b0, copy_address[7:0]} : host_lcode_wr_addr;
  assign lcode_wr_data = copy ? lcode_copy : host_lcode_wr_data;
  assign wt_wr_en      = copy || host_wt_wr_en;
  assign wt_wr_both    = copy;
  assign wt_wr_addr    = copy ? {1'b0, copy_address} : host_wt_wr_addr;
  assign wt_wr_data    = copy ? weight_copy : host_wt_wr_data;

endmodule
