// Testbench shared state and functions
`timescale 1ps/1fs

package tb_pkg;

  // Result counters
  int errors;
  int warnings;
  int datagrams_passed;
  int datagrams_failed;
  int lines_passed;
  int lines_failed;
  int progress_count;
  bit verbose;

  // Configuration
  string cfg[string];
  string vector_dir;

  // Window vectors
  shortint window_samples[];
  int window_line[$];
  int window_rev[$];
  int window_band[$];
  int window_code[$];
  int window_tick[$];

  // Expected datagrams
  byte unsigned expected_bytes[];
  int expected_line[$];
  int expected_rev[$];
  int expected_part[$];
  int expected_tick[$];

  // Event logs
  real tick_time[int];
  real fire_start[int];
  real fire_end[int];
  int fire_band_log[$];
  int fire_tick_log[$];
  real fire_time_log[$];
  real stop_time_log[$];
  int last_tick = -1;
  bit encoder_running;
  bit encoder_done;

  // Datagram counting
  int datagrams_expected;
  int datagrams_seen;
  real last_progress_time;

  localparam real UsToPs = 1.0e6;
  localparam int DatagramBytes = 1040;
  localparam int WindowSamples = 2048;
  localparam int LinesPerRev = 512;

  // Ticks from one index tick to the next, 512 unless a case gives short revolutions
  int index_every = LinesPerRev;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f us] ERROR %s", $realtime / UsToPs, message);
  endfunction

  function automatic void warn(string message);
    warnings++;
    $display("[%0.3f us] WARNING %s", $realtime / UsToPs, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / UsToPs, message);
  endfunction

  function automatic void mark_progress();
    progress_count++;
    last_progress_time = $realtime;
  endfunction

  // Read a key-value file
  function automatic bit load_config(string path);
    int fd;
    int count;
    string text;
    string key;
    string value;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while ($fgets(text, fd) != 0) begin
      key = "";
      value = "";
      count = $sscanf(text, "%s %s", key, value);
      if (count < 1 || key.len() == 0 || key.substr(0, 0) == "#") continue;

      // Join repeated keys into a comma-separated list
      if (cfg.exists(key) && cfg[key] != "none" && value != "none") cfg[key] = {cfg[key], ",", value};
      else if (!cfg.exists(key) || cfg[key] == "none") cfg[key] = (count == 2) ? value : "";
    end
    $fclose(fd);
    return 1;
  endfunction

  // Let +KEY=VALUE plusargs override the configuration
  function automatic void override_from_plusargs(string keys[$]);
    string value;
    foreach (keys[i])
      if ($value$plusargs({keys[i], "=%s"}, value)) cfg[keys[i]] = value;
  endfunction

  function automatic string cfg_string(string key, string default_value);
    return cfg.exists(key) ? cfg[key] : default_value;
  endfunction

  function automatic int cfg_int(string key, int default_value);
    return cfg.exists(key) ? cfg[key].atoi() : default_value;
  endfunction

  function automatic real cfg_real(string key, real default_value);
    return cfg.exists(key) ? cfg[key].atoreal() : default_value;
  endfunction

  // Parse "a:b:c,a:b:c" into a flat list of fields, "none" gives none
  function automatic void parse_list(string text, int fields, ref int values[$]);
    int start;
    int count;
    values.delete();
    if (text == "" || text == "none") return;
    start = 0;
    count = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == ":" || text.substr(i, i) == ",") begin
        values.push_back(text.substr(start, i - 1).atoi());
        count++;
        if (i == text.len() || text.substr(i, i) == ",") begin
          if (count != fields) fail($sformatf("list %s has items of %0d fields, expected %0d", text, count, fields));
          count = 0;
        end
        start = i + 1;
      end
    end
  endfunction

  // Load windows.txt and windows.hex
  function automatic bit load_windows(string dir);
    int fd;
    int count;
    int index;
    int line;
    int rev;
    int band;
    int code;
    int tick;
    int value;
    string text;
    window_tick.delete();
    window_line.delete();
    window_rev.delete();
    window_band.delete();
    window_code.delete();
    fd = $fopen({dir, "/windows.txt"}, "r");
    if (fd == 0) begin
      fail({"missing vector file ", dir, "/windows.txt"});
      return 0;
    end
    while ($fgets(text, fd) != 0) begin
      count = $sscanf(text, "%d %d %d %d %d %d", index, line, rev, band, code, tick);
      if (count == 5) tick = tick_of(line, rev);
      if (count == 5 || count == 6) begin
        window_tick.push_back(tick);
        if (index != window_line.size())
          fail($sformatf("windows.txt entry %0d out of order", index));
        window_line.push_back(line);
        window_rev.push_back(rev);
        window_band.push_back(band);
        window_code.push_back(code);
      end
    end
    $fclose(fd);
    window_samples = new[window_line.size() * WindowSamples];
    fd = $fopen({dir, "/windows.hex"}, "r");
    if (fd == 0) begin
      fail({"missing vector file ", dir, "/windows.hex"});
      return 0;
    end
    for (int i = 0; i < window_samples.size(); i++) begin
      count = $fscanf(fd, "%h", value);
      if (count != 1) begin
        fail($sformatf("windows.hex ends after %0d of %0d samples", i, window_samples.size()));
        $fclose(fd);
        return 0;
      end
      if (value > 16'h3fff) fail($sformatf("windows.hex sample %0d is %h, above 14 bits", i, value));
      window_samples[i] = shortint'(value[13] ? (value | 32'hffffc000) : value);
    end
    $fclose(fd);
    return 1;
  endfunction

  // Load expected.txt and expected.hex
  function automatic bit load_expected(string dir);
    int fd;
    int count;
    int index;
    int line;
    int rev;
    int part;
    int tick;
    int value;
    string text;
    expected_tick.delete();
    expected_line.delete();
    expected_rev.delete();
    expected_part.delete();
    fd = $fopen({dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      fail({"missing vector file ", dir, "/expected.txt"});
      return 0;
    end
    while ($fgets(text, fd) != 0) begin
      count = $sscanf(text, "%d %d %d %d %d", index, line, rev, part, tick);
      if (count == 4) tick = tick_of(line, rev);
      if (count == 4 || count == 5) begin
        expected_tick.push_back(tick);
        if (index != expected_line.size())
          fail($sformatf("expected.txt entry %0d out of order", index));
        expected_line.push_back(line);
        expected_rev.push_back(rev);
        expected_part.push_back(part);
      end
    end
    $fclose(fd);
    expected_bytes = new[expected_line.size() * DatagramBytes];
    fd = $fopen({dir, "/expected.hex"}, "r");
    if (fd == 0) begin
      fail({"missing vector file ", dir, "/expected.hex"});
      return 0;
    end
    for (int i = 0; i < expected_bytes.size(); i++) begin
      count = $fscanf(fd, "%h", value);
      if (count != 1) begin
        fail($sformatf("expected.hex ends after %0d of %0d bytes", i, expected_bytes.size()));
        $fclose(fd);
        return 0;
      end
      expected_bytes[i] = value[7:0];
    end
    $fclose(fd);
    datagrams_expected = expected_line.size();
    return 1;
  endfunction

  // Name the firing of an unexpected line that the vectors drop for lack of its low-band result.
  // Of several firings of that line and revolution, the latest with a high-band FIRE is taken.
  function automatic string unpaired_cause(int line, int rev);
    int values[$];
    int tick;
    int unsent;
    tick = -1;
    parse_list(cfg_string("unpaired_line", "none"), 4, values);
    for (int i = 0; i + 3 < values.size(); i += 4)
      if (values[i + 1] == line && values[i + 2] == rev && fire_start.exists(values[i]) && values[i] > tick) begin
        tick = values[i];
        unsent = values[i + 3];
      end
    if (tick < 0) return "";
    return $sformatf(", line %0d rev %0d of tick %0d sent although %s", line, rev, tick,
                     unsent != 0 ? "its low-band window was never sent" : "the vectors drop it as unpaired");
  endfunction

  // Absolute encoder tick of a line in a revolution, the first revolution is 1
  function automatic int tick_of(int line, int rev);
    return (rev - 1) * LinesPerRev + line;
  endfunction

  // CRC-8, polynomial 0x07, MSB first, zero start
  function automatic byte unsigned crc8(byte unsigned data[$]);
    byte unsigned crc;
    crc = 0;
    foreach (data[i]) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  // Ethernet CRC-32 over a byte range
  function automatic bit [31:0] crc32(byte unsigned data[$], int first, int count);
    bit [31:0] crc;
    crc = 32'hffffffff;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // IPv4 header checksum
  function automatic bit [15:0] ip_checksum(byte unsigned data[$], int first, int count);
    bit [31:0] sum;
    sum = 0;
    for (int i = first; i < first + count; i += 2)
      sum += {16'h0, data[i], data[i + 1]};
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  // 8b/10b code tables, RD- column, bit a is bit 5 (6b) or bit 3 (4b)
  function automatic bit [5:0] code6_negative(int x);
    bit [5:0] table6 [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return table6[x];
  endfunction

  function automatic int ones(bit [9:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) count += value[i];
    return count;
  endfunction

  // Encode one data byte, rd is 0 for RD- and 1 for RD+
  function automatic bit [9:0] encode_8b10b(byte unsigned data, ref bit rd);
    bit [5:0] code6;
    bit [3:0] code4;
    int x;
    int y;
    x = int'(data[4:0]);
    y = int'(data[7:5]);
    code6 = code6_negative(x);
    if (rd && (ones({4'b0, code6}, 6) != 3 || x == 7)) code6 = ~code6;
    if (ones({4'b0, code6}, 6) != 3) rd = ~rd;
    case (y)
      0: code4 = 4'b1011;
      1: code4 = 4'b1001;
      2: code4 = 4'b0101;
      3: code4 = 4'b1100;
      4: code4 = 4'b1101;
      5: code4 = 4'b1010;
      6: code4 = 4'b0110;
      default: code4 = ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)))
                       ? 4'b0111 : 4'b1110;
    endcase
    if (rd && (y == 0 || y == 3 || y == 4 || y == 7)) code4 = ~code4;
    if (ones({6'b0, code4}, 4) != 2) rd = ~rd;
    return {code6, code4};
  endfunction

  function automatic bit [9:0] k28_5(bit rd);
    return rd ? 10'b1100000101 : 10'b0011111010;
  endfunction

  // Decode tables: byte, legal under RD- or RD+, comma
  bit [7:0] decode_byte [1024];
  bit decode_legal [2][1024];
  bit decode_rd_after [2][1024];
  bit decode_ready;

  function automatic void build_decoder();
    bit rd;
    bit [9:0] code;
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 1024; i++) decode_legal[r][i] = 0;
    for (int r = 0; r < 2; r++)
      for (int value = 0; value < 256; value++) begin
        rd = r[0];
        code = encode_8b10b(byte'(value), rd);
        decode_byte[code] = value[7:0];
        decode_legal[r][code] = 1;
        decode_rd_after[r][code] = rd;
      end
    decode_ready = 1;
  endfunction

  // Check the 8b/10b tables against known code words
  function automatic void check_8b10b_known_answers();
    byte unsigned text[$];
    bit rd;
    bit [9:0] code;
    rd = 0;
    code = encode_8b10b(8'h00, rd);
    if (code != 10'b1001110100 || rd != 0) fail($sformatf("8b/10b D0.0 RD- gives %b", code));
    rd = 0;
    code = encode_8b10b(8'hb5, rd);
    if (code != 10'b1010101010 || rd != 0) fail($sformatf("8b/10b D21.5 gives %b", code));
    rd = 1;
    code = encode_8b10b(8'h00, rd);
    if (code != 10'b0110001011 || rd != 1) fail($sformatf("8b/10b D0.0 RD+ gives %b", code));
    rd = 0;
    code = encode_8b10b(8'hf1, rd);
    if (code != 10'b1000110111) fail($sformatf("8b/10b D17.7 RD- gives %b, expected the A7 form", code));
    rd = 0;
    code = encode_8b10b(8'hc7, rd);
    if (code != 10'b1110000110) fail($sformatf("8b/10b D7.6 RD- gives %b", code));
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc8(text) != 8'hf4)
      fail("CRC-8 check value of 123456789 is not F4");
  endfunction

  // Check the Ethernet CRC against its check value
  function automatic void check_crc32_known_answer();
    byte unsigned text[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(text, 0, 9) != 32'hcbf43926) fail("CRC-32 check value of 123456789 is not CBF43926");
  endfunction

  // Run one scrambler step, returns the line bit
  function automatic bit scramble_bit(bit data, ref bit [57:0] state);
    bit line_bit;
    line_bit = data ^ state[38] ^ state[57];
    state = {state[56:0], line_bit};
    return line_bit;
  endfunction

  // Run one descrambler step, returns the data bit
  function automatic bit descramble_bit(bit line_bit, ref bit [57:0] state);
    bit data;
    data = line_bit ^ state[38] ^ state[57];
    state = {state[56:0], line_bit};
    return data;
  endfunction

  // Build a plaintext frame from four packets
  function automatic bit [127:0] make_frame(bit idle, bit [29:0] packet [4]);
    bit [127:0] frame;
    frame[127:124] = idle ? 4'b0110 : 4'b0101;
    for (int j = 0; j < 4; j++) begin
      frame[123 - j] = ^packet[j];
      frame[119 - 30 * j -: 30] = packet[j];
    end
    return frame;
  endfunction

  // Scramble the payload of a frame in transmission order
  function automatic bit [127:0] scramble_frame(bit [127:0] frame, ref bit [57:0] state);
    bit [127:0] line_frame;
    line_frame = frame;
    for (int i = 119; i >= 0; i--) line_frame[i] = scramble_bit(frame[i], state);
    return line_frame;
  endfunction

endpackage
