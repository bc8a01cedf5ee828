// Control register file

module ctrl_regs
  import eth_pkg::*;
  import ivus_const_pkg::*;
#(
  parameter int PEEK_TIMEOUT = 90
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          por_rst,

  // Access from the request engine
  input  logic          acc_start,
  input  logic          acc_write,
  input  logic [15:0]   acc_addr,
  input  logic [31:0]   acc_wdata,
  output logic          acc_done,
  output logic [2:0]    acc_status,
  output logic [31:0]   acc_rdata,

  // Status sources
  input  logic [31:0]   ctrl_time,
  input  logic          pll_locked,
  input  logic [7:0]    lane_locked,
  input  logic          link_clock_ok,
  input  logic [3:0]    domain_in_reset,
  input  logic          firing,
  input  logic [6:0]    stop_cause,
  input  logic [6:0]    cause_active,
  input  logic [15:0]   stop_number,
  input  logic [31:0]   last_sequence,
  input  logic [31:0]   ticks_skipped,
  input  logic [8:0]    last_line,
  input  logic [15:0]   last_rev,

  // Safety requests
  input  logic          resume_allowed,
  output logic          resume,
  output logic [15:0]   resume_number,
  output logic          host_stop,
  output logic          heartbeat,

  // Domain resets: link, proc, eth_tx, eth_rx, ctrl
  output logic [4:0]    reset_request,

  // Lane control in the link domain
  output logic          train_write,
  output logic [7:0]    train_lanes,
  output logic          lane_status_request,
  output logic [2:0]    lane_status_lane,
  input  logic          lane_status_done,
  input  logic          lane_status_error,
  input  logic [31:0]   lane_status_word,

  // Counter snapshots: proc, eth_tx, eth_rx in slots 1 to 3, and the
  // receive alignment words as eth_rx indices 4 and 5
  output logic [3:0]    peek_request,
  output logic [2:0]    peek_index,
  input  logic [3:0]    peek_ready,
  input  logic [3:0]    peek_valid,
  input  logic [3:0][31:0] peek_data,
  input  logic [3:0][31:0] ctrl_counters,

  // Firing table
  output logic          table_wr_en,
  output logic          table_rd_en,
  output logic [8:0]    table_addr,
  output logic [5:0]    table_wr_data,
  input  logic          table_rd_valid,
  input  logic [5:0]    table_rd_data,

  // Code and weight memories
  output logic          code_wr_en,
  output logic [10:0]   code_wr_addr,
  output logic [31:0]   code_wr_data,
  output logic          lcode_wr_en,
  output logic [8:0]    lcode_wr_addr,
  output logic [31:0]   lcode_wr_data,
  output logic          wt_wr_en,
  output logic [10:0]   wt_wr_addr,
  output logic [31:0]   wt_wr_data,

  // Active banks
  output logic          hcode_bank,
  output logic          lcode_bank,
  output logic          weight_bank,

  // PHY management
  output logic          mdio_start,
  input  logic          mdio_busy,
  input  logic [15:0]   mdio_read_data,
  input  logic          mdio_no_answer,

  // Settings
  output logic [15:0]   lag_init,
  output logic [15:0]   loop_kp,
  output logic [15:0]   loop_ki,
  output mac_settings_t mac_settings
);

  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_UNMAPPED = 3'd2;
  localparam logic [2:0] STATUS_REFUSED  = 3'd3;
  localparam logic [2:0] STATUS_RESET    = 3'd4;

  localparam int LINK   = 0;
  localparam int PROC   = 1;
  localparam int ETH_TX = 2;
  localparam int ETH_RX = 3;

  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    LANE,
    PEEK
  } state_t;

  state_t state;

  // Address regions
  logic is_table, is_hcode, is_lcode, is_weight, is_lane, is_counter;
  logic hcode_tap_ok, lcode_tap_ok;

  assign is_table   = acc_addr[15:9]  == 7'b0001_000;
  assign is_hcode   = acc_addr[15:11] == 5'b0010_0;
  assign is_lcode   = acc_addr[15:9]  == 7'b0011_000;
  assign is_weight  = acc_addr[15:11] == 5'b0100_0;
  assign is_lane    = acc_addr[15:3]  == 13'h0008;
  assign is_counter = acc_addr[15:4]  == 12'h00A;

  assign hcode_tap_ok = acc_addr[6:0] < 7'(HC_TAPS);
  assign lcode_tap_ok = acc_addr[4:0] < 5'(LC_TAPS);

  // Bank rules of the three memories
  logic hcode_load_ok, lcode_load_ok, weight_load_ok;
  logic hcode_commit_ok, lcode_commit_ok, weight_commit_ok;
  logic hcode_load, lcode_load, weight_load;
  logic hcode_commit, lcode_commit, weight_commit;
  logic [7:0] hcode_written, lcode_written;
  logic       weight_written;
  logic       hcode_busy, lcode_busy, weight_busy;

  bank_rules #(.CODES(8), .TAPS(HC_TAPS)) u_hcode_rules (
    .clk(clk), .rst(por_rst),
    .load_bank(acc_addr[10]), .load_code(acc_addr[9:7]), .load_tap(acc_addr[6:0]),
    .load_allowed(hcode_load_ok), .load_apply(hcode_load),
    .commit_bank(acc_wdata[0]), .commit_allowed(hcode_commit_ok), .commit_apply(hcode_commit),
    .active(hcode_bank), .written(hcode_written), .busy(hcode_busy)
  );

  bank_rules #(.CODES(8), .TAPS(LC_TAPS)) u_lcode_rules (
    .clk(clk), .rst(por_rst),
    .load_bank(acc_addr[8]), .load_code(acc_addr[7:5]), .load_tap(acc_addr[4:0]),
    .load_allowed(lcode_load_ok), .load_apply(lcode_load),
    .commit_bank(acc_wdata[0]), .commit_allowed(lcode_commit_ok), .commit_apply(lcode_commit),
    .active(lcode_bank), .written(lcode_written), .busy(lcode_busy)
  );

  bank_rules #(.CODES(1), .TAPS(POINTS)) u_weight_rules (
    .clk(clk), .rst(por_rst),
    .load_bank(acc_addr[10]), .load_code(1'b0), .load_tap(acc_addr[9:0]),
    .load_allowed(weight_load_ok), .load_apply(weight_load),
    .commit_bank(acc_wdata[0]), .commit_allowed(weight_commit_ok), .commit_apply(weight_commit),
    .active(weight_bank), .written(weight_written), .busy(weight_busy)
  );

  logic write_now;

  assign write_now     = (state == IDLE) && acc_start && acc_write;
  assign hcode_load    = write_now && is_hcode && hcode_tap_ok;
  assign lcode_load    = write_now && is_lcode && lcode_tap_ok;
  assign weight_load   = write_now && is_weight;
  assign hcode_commit  = write_now && acc_addr == 16'h0080;
  assign lcode_commit  = write_now && acc_addr == 16'h0081;
  assign weight_commit = write_now && acc_addr == 16'h0082;
  assign mdio_start    = write_now && acc_addr == 16'h00D0 && !mdio_busy;

  assign resume_number = acc_wdata[15:0];

  // Counter map: domain and index of each counter address
  logic [2:0] counter_domain;
  logic [2:0] counter_index;

  always_comb begin
    counter_domain = 3'(PROC);
    counter_index  = acc_addr[2:0];
    unique case (acc_addr[3:0])
      4'h7: begin counter_domain = 3'(ETH_TX); counter_index = 3'd0; end
      4'h8: begin counter_domain = 3'd4;       counter_index = 3'd0; end
      4'h9: begin counter_domain = 3'd4;       counter_index = 3'd1; end
      4'hA: begin counter_domain = 3'd4;       counter_index = 3'd2; end
      4'hB: begin counter_domain = 3'(ETH_RX); counter_index = 3'd0; end
      4'hC: begin counter_domain = 3'(ETH_RX); counter_index = 3'd1; end
      4'hD: begin counter_domain = 3'(ETH_TX); counter_index = 3'd1; end
      4'hE: begin counter_domain = 3'(ETH_TX); counter_index = 3'd2; end
      4'hF: begin counter_domain = 3'd4;       counter_index = 3'd3; end
      default: ;
    endcase
  end

  // Register values read in one cycle
  logic [31:0] status_word, bank_status;

  assign status_word = {16'd0, 1'b0, domain_in_reset[ETH_RX], domain_in_reset[ETH_TX],
                        domain_in_reset[PROC], domain_in_reset[LINK], firing, pll_locked,
                        link_clock_ok, lane_locked};
  assign bank_status = {9'd0, weight_busy, lcode_busy, hcode_busy, weight_written,
                        lcode_written, hcode_written, weight_bank, lcode_bank, hcode_bank};

  logic [1:0]  peek_domain;
  logic [6:0]  timer;
  logic        peek_sent;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state               <= IDLE;
      acc_done            <= 1'b0;
      acc_status          <= STATUS_OK;
      acc_rdata           <= '0;
      resume              <= 1'b0;
      host_stop           <= 1'b0;
      heartbeat           <= 1'b0;
      reset_request       <= '0;
      train_write         <= 1'b0;
      train_lanes         <= '0;
      lane_status_request <= 1'b0;
      lane_status_lane    <= '0;
      peek_request        <= '0;
      peek_index          <= '0;
      peek_domain         <= '0;
      peek_sent           <= 1'b0;
      timer               <= '0;
      table_wr_en         <= 1'b0;
      table_rd_en         <= 1'b0;
      table_addr          <= '0;
      table_wr_data       <= '0;
      code_wr_en          <= 1'b0;
      code_wr_addr        <= '0;
      code_wr_data        <= '0;
      lcode_wr_en         <= 1'b0;
      lcode_wr_addr       <= '0;
      lcode_wr_data       <= '0;
      wt_wr_en            <= 1'b0;
      wt_wr_addr          <= '0;
      wt_wr_data          <= '0;
    end else begin
      acc_done            <= 1'b0;
      resume              <= 1'b0;
      host_stop           <= 1'b0;
      heartbeat           <= 1'b0;
      reset_request       <= '0;
      train_write         <= 1'b0;
      lane_status_request <= 1'b0;
      table_wr_en         <= 1'b0;
      table_rd_en         <= 1'b0;
      code_wr_en          <= 1'b0;
      lcode_wr_en         <= 1'b0;
      wt_wr_en            <= 1'b0;

      unique case (state)
        IDLE:
          if (acc_start) begin
            acc_done   <= 1'b1;
            acc_status <= STATUS_OK;
            acc_rdata  <= '0;

            // Memories and the firing table
            if (is_table) begin
              table_addr    <= acc_addr[8:0];
              table_wr_data <= {acc_wdata[6:4], acc_wdata[2:0]};
              table_wr_en   <= acc_write;
              table_rd_en   <= !acc_write;
              if (!acc_write) begin
                acc_done <= 1'b0;
                state    <= TABLE;
              end
            end else if (is_hcode) begin
              if (!acc_write || !hcode_tap_ok) acc_status <= STATUS_UNMAPPED;
              else if (!hcode_load_ok)         acc_status <= STATUS_REFUSED;
              else begin
                code_wr_en   <= 1'b1;
                code_wr_addr <= acc_addr[10:0];
                code_wr_data <= acc_wdata;
              end
            end else if (is_lcode) begin
              if (!acc_write || !lcode_tap_ok) acc_status <= STATUS_UNMAPPED;
              else if (!lcode_load_ok)         acc_status <= STATUS_REFUSED;
              else begin
                lcode_wr_en   <= 1'b1;
                lcode_wr_addr <= acc_addr[8:0];
                lcode_wr_data <= acc_wdata;
              end
            end else if (is_weight) begin
              if (!acc_write)           acc_status <= STATUS_UNMAPPED;
              else if (!weight_load_ok) acc_status <= STATUS_REFUSED;
              else begin
                wt_wr_en   <= 1'b1;
                wt_wr_addr <= acc_addr[10:0];
                wt_wr_data <= acc_wdata;
              end

            // Link lanes
            end else if (is_lane || acc_addr == 16'h0030) begin
              if (is_lane == acc_write) begin
                acc_status <= STATUS_UNMAPPED;
              end else if (domain_in_reset[LINK] || !link_clock_ok) begin
                acc_status <= STATUS_RESET;
              end else if (acc_write) begin
                train_write <= 1'b1;
                train_lanes <= acc_wdata[7:0];
              end else begin
                acc_done            <= 1'b0;
                lane_status_request <= 1'b1;
                lane_status_lane    <= acc_addr[2:0];
                timer               <= '0;
                state               <= LANE;
              end

            // Counters in other domains
            end else if (is_counter) begin
              if (acc_write) begin
                acc_status <= STATUS_UNMAPPED;
              end else if (counter_domain == 3'd4) begin
                acc_rdata <= ctrl_counters[counter_index[1:0]];
              end else if (domain_in_reset[counter_domain[1:0]]) begin
                acc_status <= STATUS_RESET;
              end else begin
                acc_done    <= 1'b0;
                peek_domain <= counter_domain[1:0];
                peek_index  <= counter_index;
                peek_sent   <= 1'b0;
                timer       <= '0;
                state       <= PEEK;
              end

            // Receive alignment in eth_rx
            end else if (!acc_write && acc_addr[15:1] == 15'h0069) begin
              if (domain_in_reset[ETH_RX]) begin
                acc_status <= STATUS_RESET;
              end else begin
                acc_done    <= 1'b0;
                peek_domain <= 2'(ETH_RX);
                peek_index  <= {2'b10, acc_addr[0]};
                peek_sent   <= 1'b0;
                timer       <= '0;
                state       <= PEEK;
              end

            // Single registers
            end else begin
              unique case ({acc_write, acc_addr})
                {1'b0, 16'h0000}: acc_rdata <= 32'h49565553;
                {1'b0, 16'h0001}: acc_rdata <= 32'h00030000;
                {1'b0, 16'h0002}: acc_rdata <= status_word;
                {1'b1, 16'h0003}: reset_request <= acc_wdata[4:0];
                {1'b0, 16'h0004}: acc_rdata <= ctrl_time;
                {1'b0, 16'h0010}: acc_rdata <= {25'd0, stop_cause};
                {1'b0, 16'h0011}: acc_rdata <= {16'd0, stop_number};
                {1'b1, 16'h0012}:
                  if (resume_allowed) resume <= 1'b1;
                  else                acc_status <= STATUS_REFUSED;
                {1'b1, 16'h0013}: host_stop <= 1'b1;
                {1'b1, 16'h0014}: heartbeat <= 1'b1;
                {1'b0, 16'h0015}: acc_rdata <= {25'd0, cause_active};
                {1'b0, 16'h0016}: acc_rdata <= last_sequence;
                {1'b0, 16'h0020}: acc_rdata <= ticks_skipped;
                {1'b0, 16'h0021}: acc_rdata <= {last_rev, 7'd0, last_line};
                {1'b1, 16'h0080}: if (!hcode_commit_ok)  acc_status <= STATUS_REFUSED;
                {1'b1, 16'h0081}: if (!lcode_commit_ok)  acc_status <= STATUS_REFUSED;
                {1'b1, 16'h0082}: if (!weight_commit_ok) acc_status <= STATUS_REFUSED;
                {1'b0, 16'h0083}: acc_rdata <= bank_status;
                {1'b0, 16'h0090}: acc_rdata <= {{16{lag_init[15]}}, lag_init};
                {1'b0, 16'h0091}: acc_rdata <= {16'd0, loop_kp};
                {1'b0, 16'h0092}: acc_rdata <= {16'd0, loop_ki};
                {1'b1, 16'h0090}, {1'b1, 16'h0091}, {1'b1, 16'h0092}:
                  if (domain_in_reset[PROC]) acc_status <= STATUS_RESET;
                {1'b0, 16'h00C0}: acc_rdata <= {16'd0, mac_settings.image_mac[47:32]};
                {1'b0, 16'h00C1}: acc_rdata <= mac_settings.image_mac[31:0];
                {1'b0, 16'h00C2}: acc_rdata <= mac_settings.image_ip;
                {1'b0, 16'h00C3}: acc_rdata <= {16'd0, mac_settings.host_mac[47:32]};
                {1'b0, 16'h00C4}: acc_rdata <= mac_settings.host_mac[31:0];
                {1'b0, 16'h00C5}: acc_rdata <= mac_settings.host_ip;
                {1'b1, 16'h00C0}, {1'b1, 16'h00C1}, {1'b1, 16'h00C2},
                {1'b1, 16'h00C3}, {1'b1, 16'h00C4}, {1'b1, 16'h00C5}:
                  if (domain_in_reset[ETH_TX] || domain_in_reset[ETH_RX]) acc_status <= STATUS_RESET;
                {1'b1, 16'h00D0}: if (mdio_busy) acc_status <= STATUS_REFUSED;
                {1'b0, 16'h00D1}: acc_rdata <= {14'd0, mdio_no_answer, mdio_busy, mdio_read_data};
                default: acc_status <= STATUS_UNMAPPED;
              endcase
            end
          end

        TABLE:
          if (table_rd_valid) begin
            acc_done  <= 1'b1;
            acc_rdata <= {25'd0, table_rd_data[5:3], 1'b0, table_rd_data[2:0]};
            state     <= IDLE;
          end

        // Give up on the lane snapshot before 2 us have passed
        LANE: begin
          timer <= timer + 7'd1;
          if (lane_status_done) begin
            acc_done   <= 1'b1;
            acc_status <= lane_status_error ? STATUS_RESET : STATUS_OK;
            acc_rdata  <= lane_status_word;
            state      <= IDLE;
          end else if (timer == 7'(PEEK_TIMEOUT)) begin
            acc_done   <= 1'b1;
            acc_status <= STATUS_RESET;
            state      <= IDLE;
          end
        end

        // Ask the counter's domain, or give up before 2 us have passed
        PEEK: begin
          timer <= timer + 7'd1;
          if (!peek_sent && peek_ready[peek_domain]) begin
            peek_request[peek_domain] <= 1'b1;
            peek_sent                 <= 1'b1;
          end else begin
            peek_request <= '0;
          end
          if (peek_valid[peek_domain]) begin
            acc_done  <= 1'b1;
            acc_rdata <= peek_data[peek_domain];
            state     <= IDLE;
          end else if (timer == 7'(PEEK_TIMEOUT)) begin
            acc_done     <= 1'b1;
            acc_status   <= STATUS_RESET;
            peek_request <= '0;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Settings keep their values through ctrl resets
  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      lag_init     <= LAG_INIT_DEFAULT;
      loop_kp      <= KP_DEFAULT;
      loop_ki      <= KI_DEFAULT;
      mac_settings <= MAC_DEFAULTS;
    end else if (write_now) begin
      if (acc_addr == 16'h0090 && !domain_in_reset[PROC]) lag_init <= acc_wdata[15:0];
      if (acc_addr == 16'h0091 && !domain_in_reset[PROC]) loop_kp  <= acc_wdata[15:0];
      if (acc_addr == 16'h0092 && !domain_in_reset[PROC]) loop_ki  <= acc_wdata[15:0];
      if (!domain_in_reset[ETH_TX] && !domain_in_reset[ETH_RX]) begin
        if (acc_addr == 16'h00C0) mac_settings.image_mac[47:32] <= acc_wdata[15:0];
        if (acc_addr == 16'h00C1) mac_settings.image_mac[31:0]  <= acc_wdata;
        if (acc_addr == 16'h00C2) mac_settings.image_ip         <= acc_wdata;
        if (acc_addr == 16'h00C3) mac_settings.host_mac[47:32]  <= acc_wdata[15:0];
        if (acc_addr == 16'h00C4) mac_settings.host_mac[31:0]   <= acc_wdata;
        if (acc_addr == 16'h00C5) mac_settings.host_ip          <= acc_wdata;
      end
    end

endmodule
