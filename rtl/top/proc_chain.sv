// Processing chain

module proc_chain
  import ivus_pkg::*;
  import eth_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ctrl_clk,

  // Window streams, index 1 for the high band
  input  logic [1:0]            window_valid,
  output logic [1:0]            window_ready,
  input  logic [1:0]            window_first,
  input  logic [1:0]            window_last,
  input  logic [1:0][1:0][13:0] window_samples,
  input  record_t [1:0]         window_record,
  input  wflags_t [1:0]         window_flags,

  // Code and weight writes
  input  logic                  code_wr_en,
  input  logic                  code_wr_both,
  input  logic [10:0]           code_wr_addr,
  input  logic [31:0]           code_wr_data,
  input  logic                  lcode_wr_en,
  input  logic                  lcode_wr_both,
  input  logic [8:0]            lcode_wr_addr,
  input  logic [31:0]           lcode_wr_data,
  input  logic                  wt_wr_en,
  input  logic                  wt_wr_both,
  input  logic [10:0]           wt_wr_addr,
  input  logic [31:0]           wt_wr_data,

  // Tracker settings
  input  logic [15:0]           lag_init,
  input  logic [15:0]           loop_kp,
  input  logic [15:0]           loop_ki,

  // Line memory writes
  output logic                  lm_valid,
  output logic [9:0]            lm_addr,
  output logic [15:0]           lm_data,
  output logic                  lm_commit,
  output logic                  lm_discard,
  output line_header_t          lm_header,
  output logic                  line_unpaired
);

  // Give every unit and every stream slice a reset flop of its own, kept
  // apart from the others. The reset enters ready logic, and one shared flop
  // became the worst path across the chip.
  localparam int UNIT_HFE          = 0;
  localparam int UNIT_HC_ARRAY     = 1;
  localparam int UNIT_HIGH_ENV     = 2;
  localparam int UNIT_HIGH_QUEUE   = 3;
  localparam int UNIT_LFE          = 4;
  localparam int UNIT_LC_ARRAY     = 5;
  localparam int UNIT_LOW_ENV      = 6;
  localparam int UNIT_LOW_QUEUE    = 7;
  localparam int UNIT_TRACKER      = 8;
  localparam int UNIT_COMPOUNDER   = 9;
  localparam int SLICE_HIGH_WINDOW = 10;
  localparam int SLICE_HFE         = 11;
  localparam int SLICE_HC_ARRAY    = 12;
  localparam int SLICE_HIGH_QUEUE  = 13;
  localparam int SLICE_LOW_WINDOW  = 14;
  localparam int SLICE_LFE         = 15;
  localparam int SLICE_LC_ARRAY    = 16;
  localparam int SLICE_LOW_QUEUE   = 17;
  localparam int STAGE_TRACKER     = 18;
  localparam int STAGE_COMPOUNDER  = 19;
  localparam int UNITS             = 20;

  logic [UNITS-1:0] unit_rst;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_reset
    (* keep *) always_ff @(posedge clk) unit_rst[unit] <= rst;
  end

  // Every stream between two units passes a registered slice, so that no
  // valid, data or ready path runs from the logic of one unit into another.
  // Record and flags stay outside the slices, because each is held for a
  // whole line and read only with the first or last beat.

  // Window slices, index 1 for the high band
  logic [1:0]            ws_valid, ws_ready, ws_first, ws_last;
  logic [1:0][1:0][13:0] ws_samples;
  wflags_t [1:0]         ws_flags;

  for (genvar b = 0; b < 2; b++) begin : g_window_slice
    stream_slice #(.WIDTH(32)) u_slice (
      .clk      (clk),
      .rst      (unit_rst[b ? SLICE_HIGH_WINDOW : SLICE_LOW_WINDOW]),
      .in_valid (window_valid[b]),
      .in_ready (window_ready[b]),
      .in_data  ({window_first[b], window_last[b], window_samples[b], window_flags[b]}),
      .out_valid(ws_valid[b]),
      .out_ready(ws_ready[b]),
      .out_data ({ws_first[b], ws_last[b], ws_samples[b], ws_flags[b]})
    );
  end

  // High band: front end, compression, envelope
  logic            hf_valid, hf_ready, hf_first, hf_last;
  record_t         hf_record;
  wflags_t         hf_flags;
  logic [1:0][15:0] hf_samples;
  logic            hfs_valid, hfs_ready, hfs_first, hfs_last;
  logic [1:0][15:0] hfs_samples;
  logic            hc_valid, hc_ready, hc_first, hc_last;
  record_t         hc_record;
  wflags_t         hc_flags;
  logic [17:0]     hc_real, hc_imag;
  logic            hcs_valid, hcs_ready, hcs_first, hcs_last;
  logic [17:0]     hcs_real, hcs_imag;
  logic            he_valid, he_ready, he_first, he_last;
  logic [15:0]     he_env;
  record_t         he_record;
  wflags_t         he_flags;
  logic            he_space, he_done, he_done_first, he_done_last;
  logic [15:0]     he_done_env;
  logic            hes_valid, hes_ready, hes_first, hes_last;
  logic [15:0]     hes_env;

  hfe u_hfe (
    .clk        (clk),
    .rst        (unit_rst[UNIT_HFE]),
    .in_valid   (ws_valid[1]),
    .in_ready   (ws_ready[1]),
    .in_first   (ws_first[1]),
    .in_last    (ws_last[1]),
    .in_record  (window_record[1]),
    .in_flags   (ws_flags[1]),
    .in_samples (ws_samples[1]),
    .out_valid  (hf_valid),
    .out_ready  (hf_ready),
    .out_first  (hf_first),
    .out_last   (hf_last),
    .out_record (hf_record),
    .out_flags  (hf_flags),
    .out_samples(hf_samples)
  );

  stream_slice #(.WIDTH(34)) u_hfe_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_HFE]),
    .in_valid (hf_valid),
    .in_ready (hf_ready),
    .in_data  ({hf_first, hf_last, hf_samples}),
    .out_valid(hfs_valid),
    .out_ready(hfs_ready),
    .out_data ({hfs_first, hfs_last, hfs_samples})
  );

  hc_array u_hc_array (
    .clk         (clk),
    .rst         (unit_rst[UNIT_HC_ARRAY]),
    .ctrl_clk    (ctrl_clk),
    .code_wr_en  (code_wr_en),
    .code_wr_both(code_wr_both),
    .code_wr_addr(code_wr_addr),
    .code_wr_data(code_wr_data),
    .in_valid    (hfs_valid),
    .in_ready    (hfs_ready),
    .in_first    (hfs_first),
    .in_last     (hfs_last),
    .in_record   (hf_record),
    .in_flags    (hf_flags),
    .in_samples  (hfs_samples),
    .out_valid   (hc_valid),
    .out_ready   (hc_ready),
    .out_first   (hc_first),
    .out_last    (hc_last),
    .out_record  (hc_record),
    .out_flags   (hc_flags),
    .out_real    (hc_real),
    .out_imag    (hc_imag)
  );

  stream_slice #(.WIDTH(38)) u_hc_array_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_HC_ARRAY]),
    .in_valid (hc_valid),
    .in_ready (hc_ready),
    .in_data  ({hc_first, hc_last, hc_real, hc_imag}),
    .out_valid(hcs_valid),
    .out_ready(hcs_ready),
    .out_data ({hcs_first, hcs_last, hcs_real, hcs_imag})
  );

  // Run each envelope pipeline without a stall and queue its output, so that
  // the tracker's ready ends at the queue. A point enters only against a credit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] env_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  assign hcs_ready = he_space && !unit_rst[UNIT_HIGH_ENV];

  env_cordic u_high_env (
    .clk       (clk),
    .rst       (unit_rst[UNIT_HIGH_ENV]),
    .in_valid  (hcs_valid && hcs_ready),
    .in_ready  (env_ready[1]),
    .in_first  (hcs_first),
    .in_last   (hcs_last),
    .in_i      (hcs_real),
    .in_q      (hcs_imag),
    .in_record (hc_record),
    .in_flags  (hc_flags),
    .out_valid (he_done),
    .out_ready (1'b1),
    .out_first (he_done_first),
    .out_last  (he_done_last),
    .out_env   (he_done_env),
    .out_record(he_record),
    .out_flags (he_flags)
  );

  credit_queue #(.WIDTH(18)) u_high_env_queue (
    .clk      (clk),
    .rst      (unit_rst[UNIT_HIGH_QUEUE]),
    .take     (hcs_valid && hcs_ready),
    .space    (he_space),
    .wr_en    (he_done),
    .wr_data  ({he_done_env, he_done_first, he_done_last}),
    .out_valid(he_valid),
    .out_ready(he_ready),
    .out_data ({he_env, he_first, he_last})
  );

  stream_slice #(.WIDTH(18)) u_high_queue_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_HIGH_QUEUE]),
    .in_valid (he_valid),
    .in_ready (he_ready),
    .in_data  ({he_env, he_first, he_last}),
    .out_valid(hes_valid),
    .out_ready(hes_ready),
    .out_data ({hes_env, hes_first, hes_last})
  );

  // Low band: mixer and decimator, compression, envelope
  logic            lf_valid, lf_ready, lf_first, lf_last;
  record_t         lf_record;
  wflags_t         lf_flags;
  logic [1:0][15:0] lf_samples;
  logic            lfs_valid, lfs_ready, lfs_first, lfs_last;
  logic [1:0][15:0] lfs_samples;
  logic            lc_valid, lc_ready, lc_first, lc_last;
  record_t         lc_record;
  wflags_t         lc_flags;
  logic [17:0]     lc_real, lc_imag;
  logic            lcs_valid, lcs_ready, lcs_first, lcs_last;
  logic [17:0]     lcs_real, lcs_imag;
  logic            le_valid, le_ready, le_first, le_last;
  logic [15:0]     le_env;
  record_t         le_record;
  wflags_t         le_flags;
  logic            le_space, le_done, le_done_first, le_done_last;
  logic [15:0]     le_done_env;
  logic            les_valid, les_ready, les_first, les_last;
  logic [15:0]     les_env;

  lfe u_lfe (
    .clk        (clk),
    .rst        (unit_rst[UNIT_LFE]),
    .in_valid   (ws_valid[0]),
    .in_ready   (ws_ready[0]),
    .in_first   (ws_first[0]),
    .in_last    (ws_last[0]),
    .in_record  (window_record[0]),
    .in_flags   (ws_flags[0]),
    .in_samples (ws_samples[0]),
    .out_valid  (lf_valid),
    .out_ready  (lf_ready),
    .out_first  (lf_first),
    .out_last   (lf_last),
    .out_record (lf_record),
    .out_flags  (lf_flags),
    .out_samples(lf_samples)
  );

  stream_slice #(.WIDTH(34)) u_lfe_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_LFE]),
    .in_valid (lf_valid),
    .in_ready (lf_ready),
    .in_data  ({lf_first, lf_last, lf_samples}),
    .out_valid(lfs_valid),
    .out_ready(lfs_ready),
    .out_data ({lfs_first, lfs_last, lfs_samples})
  );

  lc_array u_lc_array (
    .clk         (clk),
    .rst         (unit_rst[UNIT_LC_ARRAY]),
    .ctrl_clk    (ctrl_clk),
    .code_wr_en  (lcode_wr_en),
    .code_wr_both(lcode_wr_both),
    .code_wr_addr(lcode_wr_addr),
    .code_wr_data(lcode_wr_data),
    .in_valid    (lfs_valid),
    .in_ready    (lfs_ready),
    .in_first    (lfs_first),
    .in_last     (lfs_last),
    .in_record   (lf_record),
    .in_flags    (lf_flags),
    .in_samples  (lfs_samples),
    .out_valid   (lc_valid),
    .out_ready   (lc_ready),
    .out_first   (lc_first),
    .out_last    (lc_last),
    .out_record  (lc_record),
    .out_flags   (lc_flags),
    .out_real    (lc_real),
    .out_imag    (lc_imag)
  );

  stream_slice #(.WIDTH(38)) u_lc_array_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_LC_ARRAY]),
    .in_valid (lc_valid),
    .in_ready (lc_ready),
    .in_data  ({lc_first, lc_last, lc_real, lc_imag}),
    .out_valid(lcs_valid),
    .out_ready(lcs_ready),
    .out_data ({lcs_first, lcs_last, lcs_real, lcs_imag})
  );

  assign lcs_ready = le_space && !unit_rst[UNIT_LOW_ENV];

  env_cordic u_low_env (
    .clk       (clk),
    .rst       (unit_rst[UNIT_LOW_ENV]),
    .in_valid  (lcs_valid && lcs_ready),
    .in_ready  (env_ready[0]),
    .in_first  (lcs_first),
    .in_last   (lcs_last),
    .in_i      (lcs_real),
    .in_q      (lcs_imag),
    .in_record (lc_record),
    .in_flags  (lc_flags),
    .out_valid (le_done),
    .out_ready (1'b1),
    .out_first (le_done_first),
    .out_last  (le_done_last),
    .out_env   (le_done_env),
    .out_record(le_record),
    .out_flags (le_flags)
  );

  credit_queue #(.WIDTH(18)) u_low_env_queue (
    .clk      (clk),
    .rst      (unit_rst[UNIT_LOW_QUEUE]),
    .take     (lcs_valid && lcs_ready),
    .space    (le_space),
    .wr_en    (le_done),
    .wr_data  ({le_done_env, le_done_first, le_done_last}),
    .out_valid(le_valid),
    .out_ready(le_ready),
    .out_data ({le_env, le_first, le_last})
  );

  stream_slice #(.WIDTH(18)) u_low_queue_slice (
    .clk      (clk),
    .rst      (unit_rst[SLICE_LOW_QUEUE]),
    .in_valid (le_valid),
    .in_ready (le_ready),
    .in_data  ({le_env, le_first, le_last}),
    .out_valid(les_valid),
    .out_ready(les_ready),
    .out_data ({les_env, les_first, les_last})
  );

  // Tracker and compounder
  logic               tr_valid, tr_first, tr_last;
  logic [9:0]         tr_depth;
  logic [15:0]        tr_high, tr_low;
  record_t            tr_record;
  logic               done_valid, done_discard, done_unpaired;
  logic [3:0]         done_flags;
  logic signed [15:0] done_lag0;
  logic [2:0]         done_low_code;

  tracker u_tracker (
    .clk          (clk),
    .rst          (unit_rst[UNIT_TRACKER]),
    .hi_valid     (hes_valid),
    .hi_ready     (hes_ready),
    .hi_first     (hes_first),
    .hi_last      (hes_last),
    .hi_env       (hes_env),
    .hi_record    (he_record),
    .hi_flags     (he_flags),
    .lo_valid     (les_valid),
    .lo_ready     (les_ready),
    .lo_first     (les_first),
    .lo_last      (les_last),
    .lo_env       (les_env),
    .lo_record    (le_record),
    .lo_flags     (le_flags),
    .lag_init     (lag_init),
    .loop_kp      (loop_kp),
    .loop_ki      (loop_ki),
    .out_valid    (tr_valid),
    .out_first    (tr_first),
    .out_last     (tr_last),
    .out_depth    (tr_depth),
    .out_high     (tr_high),
    .out_low      (tr_low),
    .out_record   (tr_record),
    .done_valid   (done_valid),
    .done_discard (done_discard),
    .done_unpaired(done_unpaired),
    .done_flags   (done_flags),
    .done_lag0    (done_lag0),
    .done_low_code(done_low_code)
  );

  // Register the points and the line report on their way to the compounder
  logic               cp_valid, cp_first, cp_last;
  logic [9:0]         cp_depth;
  logic [15:0]        cp_high, cp_low;
  record_t            cp_record;
  logic               cp_done_valid, cp_done_discard;
  logic [3:0]         cp_done_flags;
  logic signed [15:0] cp_done_lag0;
  logic [2:0]         cp_done_low_code;

  always_ff @(posedge clk) begin
    if (unit_rst[STAGE_TRACKER]) begin
      cp_valid      <= 1'b0;
      cp_done_valid <= 1'b0;
      line_unpaired <= 1'b0;
    end else begin
      cp_valid      <= tr_valid;
      cp_done_valid <= done_valid;
      line_unpaired <= done_valid && done_unpaired;
    end
    cp_first         <= tr_first;
    cp_last          <= tr_last;
    cp_depth         <= tr_depth;
    cp_high          <= tr_high;
    cp_low           <= tr_low;
    cp_record        <= tr_record;
    cp_done_discard  <= done_discard;
    cp_done_flags    <= done_flags;
    cp_done_lag0     <= done_lag0;
    cp_done_low_code <= done_low_code;
  end

  logic         cm_valid, cm_commit, cm_discard;
  logic [9:0]   cm_addr;
  logic [15:0]  cm_data;
  line_header_t cm_header;

  compounder u_compounder (
    .clk          (clk),
    .rst          (unit_rst[UNIT_COMPOUNDER]),
    .ctrl_clk     (ctrl_clk),
    .wt_wr_en     (wt_wr_en),
    .wt_wr_both   (wt_wr_both),
    .wt_wr_addr   (wt_wr_addr),
    .wt_wr_data   (wt_wr_data),
    .in_valid     (cp_valid),
    .in_first     (cp_first),
    .in_last      (cp_last),
    .in_depth     (cp_depth),
    .in_high      (cp_high),
    .in_low       (cp_low),
    .in_record    (cp_record),
    .done_valid   (cp_done_valid),
    .done_discard (cp_done_discard),
    .done_flags   (cp_done_flags),
    .done_lag0    (cp_done_lag0),
    .done_low_code(cp_done_low_code),
    .lm_valid     (cm_valid),
    .lm_addr      (cm_addr),
    .lm_data      (cm_data),
    .lm_commit    (cm_commit),
    .lm_discard   (cm_discard),
    .lm_header    (cm_header)
  );

  // Register the line memory writes once more, because the ring sits in the
  // Ethernet unit and decodes its bank enables from them
  always_ff @(posedge clk) begin
    if (unit_rst[STAGE_COMPOUNDER]) begin
      lm_valid   <= 1'b0;
      lm_commit  <= 1'b0;
      lm_discard <= 1'b0;
    end else begin
      lm_valid   <= cm_valid;
      lm_commit  <= cm_commit;
      lm_discard <= cm_discard;
    end
    lm_addr   <= cm_addr;
    lm_data   <= cm_data;
    lm_header <= cm_header;
  end

endmodule
