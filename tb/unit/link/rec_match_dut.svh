// Record matcher under test

logic        record_valid = 1'b0, record_ready;
record_t     record_data = '0;
logic [31:0] ctrl_time = '0, proc_time;
logic [1:0]  window_valid, window_ready, window_first, window_last;
logic [1:0][1:0][13:0] window_samples;
record_t [1:0] window_record;
wflags_t [1:0] window_flags;
logic [15:0] count_no_record, count_stale, count_busy, count_aborted, count_parity;

// Close the record port from the cycle that requests a proc reset, as ivus_top does
logic proc_request = 1'b0, record_offer, record_taken;

assign record_offer = record_valid && !proc_request;
assign record_ready = record_taken && !proc_request;

rec_match u_match (
  .ctrl_clk, .ctrl_por_rst(por_rst), .record_valid(record_offer), .record_ready(record_taken), .record(record_data),
  .ctrl_time,
  .proc_clk, .proc_rst, .proc_time, .window_request, .window_response,
  .window_valid, .window_ready, .window_first, .window_last, .window_samples,
  .window_record, .window_flags, .count_no_record, .count_stale, .count_busy,
  .count_aborted, .count_parity
);

always @(posedge ctrl_clk) ctrl_time <= ctrl_time + 1'b1;
