// Power-on reset, start-up sweep and ARP cases

  localparam int RegLcodeCommit = 'h0081;
  localparam int RegWeightCommit = 'h0082;
  localparam int BankRequestWords = 64;
  localparam real SweepLimit = 1000.0e6;

  // The specification gives no time for an ARP reply. A reply waits behind the lines that
  // are queued, and one leaves after each of them, so allow the 200 us of a line.
  localparam real ArpReplyLimit = 200.0e6;

  // Let the receive alignment fall while RESET_N is pulsed
  bit power_on_restart;

  // Times at which LED[1] shows every lane locked during the sweep polls
  bit sweep_watching;
  real sweep_led_time[$];

  initial
    forever begin
      wait (sweep_watching);
      while (sweep_watching) begin
        if (LED[1] !== 1'b0) sweep_led_time.push_back($realtime);
        #(100.0e3);
      end
    end

  // Load bank 1 of one memory with the words of the vectors, taps in ascending order
  task automatic load_bank_one(string memory, int items, int taps, int base, int stride);
    logic [31:0] memory_words [1024];
    int words[$];
    int ignored[$];
    int status;
    $readmemh({vector_dir, "/", memory, "_bank1.hex"}, memory_words, 0, items * taps - 1);
    for (int item = 0; item < items; item++)
      for (int first = 0; first < taps; first += BankRequestWords) begin
        words.delete();
        for (int tap = first; tap < taps && tap < first + BankRequestWords; tap++)
          words.push_back(memory_words[item * taps + tap]);
        u_host.access(2, base + item * stride + first, words.size(), words, status, ignored);
        if (status != 0) fail($sformatf("load of %s %0d taps %0d to %0d into bank 1 gives status %0d", memory, item,
                                        first, first + words.size() - 1, status));
      end
    note($sformatf("bank 1 of %s loaded, %0d words", memory, items * taps));
  endtask

  task automatic commit_bank_one(string when);
    int status;
    int registers[3] = '{RegHcodeCommit, RegLcodeCommit, RegWeightCommit};
    foreach (registers[i]) begin
      u_host.write_register(registers[i], 1, status);
      if (status != 0) fail($sformatf("commit of bank 1 at %04h %s gives status %0d", registers[i], when, status));
    end
  endtask

  task automatic check_bank_status(string when, int mask, int expected);
    int value;
    read_checked(RegBankStatus, value);
    note($sformatf("BANK_STATUS %08h %s", value, when));
    if ((value & mask) != expected)
      fail($sformatf("BANK_STATUS %08h %s, the model gives %08h in bits %08h", value, when, expected, mask));
  endtask

  // Load and commit bank 1 of every memory, pulse RESET_N with firing stopped, and check that
  // the image comes back with the default codes, weights and settings
  task automatic power_on_in_mid_run();
    int settings[$];
    int entries[$];
    int value;
    real held_from;
    real hold;
    bit [31:0] addresses[6];
    parse_list(cfg_string("power_on_setting", "none"), 3, settings);
    parse_list(cfg_string("fire_entry", "none"), 2, entries);

    // Load other values into bank 1 and make it active
    load_bank_one("hcode", 8, ivus_const_pkg::HC_TAPS, 'h2400, 'h80);
    load_bank_one("lcode", 8, 25, 'h3100, 'h20);
    load_bank_one("weights", 1, 1024, 'h4400, 0);
    commit_bank_one("before the power-on reset");
    check_bank_status("after the loads and commits of bank 1", 'h000fffff, cfg_int("bank_status_loaded", -1));
    for (int i = 0; i + 2 < settings.size(); i += 3) write_checked(settings[i], settings[i + 1]);
    for (int i = 0; i + 2 < settings.size(); i += 3) begin
      read_checked(settings[i], value);
      if (value != settings[i + 1])
        fail($sformatf("register %04h reads %0d after writing %0d", settings[i], value, settings[i + 1]));
    end

    // Stop firing and hold RESET_N low
    write_checked(RegHostStop, 1);
    heartbeat_paused = 1;
    while (u_host.busy) #(100.0e3);
    hold = cfg_real("power_on_hold_us", 25.0) * UsToPs;
    power_on_restart = 1;
    RESET_N = 0;
    u_pim.command_restarts++;
    held_from = $realtime;
    note($sformatf("RESET_N held low for %0.1f us", hold / UsToPs));
    wait_until(held_from + hold);
    if (PHY_RESET_N !== 1'b0) fail("PHY_RESET_N stays high while RESET_N is held low");
    u_host.image_ip_seen = 0;
    RESET_N = 1;
    u_pim.command_restarts++;
    note("reset released after the power-on reset in mid-run");

    // Train the receive path again and resolve the address
    while (PHY_RESET_N !== 1'b1) #(100.0e3);
    wait_until($realtime + 1.0e6);
    u_host.send_training(cfg_int("training_frames", TrainingFrames));
    while (!u_host.u_tx.idle()) #(1.0e6);
    note("training frames sent after the power-on reset");
    wait_for_image();
    power_on_restart = 0;
    heartbeat_paused = 0;
    write_checked(RegHeartbeat, 32'h600d);

    // Expect the defaults in both banks and in the settings
    check_bank_status("after the power-on reset", 32'hffffffff, cfg_int("bank_status_power_on", -1));
    for (int i = 0; i + 2 < settings.size(); i += 3) begin
      read_checked(settings[i], value);
      if (value != settings[i + 2])
        fail($sformatf("register %04h reads %0d after the power-on reset, the default is %0d", settings[i], value,
                       settings[i + 2]));
    end
    addresses = '{{16'h0, u_host.image_mac[0], u_host.image_mac[1]},
                  {u_host.image_mac[2], u_host.image_mac[3], u_host.image_mac[4], u_host.image_mac[5]},
                  {u_host.image_ip[0], u_host.image_ip[1], u_host.image_ip[2], u_host.image_ip[3]},
                  {16'h0, u_host.host_mac[0], u_host.host_mac[1]},
                  {u_host.host_mac[2], u_host.host_mac[3], u_host.host_mac[4], u_host.host_mac[5]},
                  {u_host.host_ip[0], u_host.host_ip[1], u_host.host_ip[2], u_host.host_ip[3]}};
    foreach (addresses[i]) begin
      read_checked('h00c0 + i, value);
      if (value != addresses[i])
        fail($sformatf("register %04h reads %08h after the power-on reset, the default is %08h", 'h00c0 + i, value,
                       addresses[i]));
    end

    // Expect the firing table kept, since only the codes, weights and settings revert
    for (int i = 0; i + 1 < entries.size(); i += 2) begin
      read_checked('h1000 + entries[i], value);
      if (value != entries[i + 1])
        fail($sformatf("FIRE_TABLE[%0d] reads %08h after the power-on reset, %08h was written", entries[i], value,
                       entries[i + 1]));
    end

    // Make bank 1 active again, now holding the defaults
    commit_bank_one("after the power-on reset");
    check_bank_status("after the commits of bank 1 that follow the power-on reset", 'h000fffff,
                      cfg_int("bank_status_committed", -1));
    if (cfg_int("sweep_check", 0)) watch_sweep("after the power-on reset");
  endtask

  // Poll the lane status, STATUS, CAUSE_ACTIVE and STOP_NUMBER through the start-up sweep and
  // watch LED[1]. A lane trains between the first and the last read that shows bit 9, and
  // it must read out of lock on every path in that time.
  task automatic watch_sweep(string when);
    real first_training[8];
    real last_training[8];
    real status_time[$];
    int status_value[$];
    real cause_time[$];
    int cause_value[$];
    int lane_value;
    int value;
    int rounds;
    int both;
    int bad_status;
    int bad_led;
    int bad_cause;
    int bad_number;
    bit training;
    bit seen;
    real sent;
    real start;
    start = $realtime;
    foreach (first_training[lane]) first_training[lane] = -1.0;

    sweep_led_time.delete();
    sweep_watching = 1;

    // Poll until a round finds no lane training
    do begin
      training = 0;
      for (int lane = 0; lane < 8; lane++) begin
        sent = $realtime;
        read_checked('h40 + lane, lane_value);
        if (lane_value[9]) begin
          if (first_training[lane] < 0.0) first_training[lane] = $realtime;
          last_training[lane] = sent;
          training = 1;
        end
        if (lane_value[8] && lane_value[9]) begin
          both++;
          if (both <= 4) fail($sformatf("LANE_STATUS %0d reads %08h %s, locked while training", lane, lane_value, when));
        end

        // Read STATUS and CAUSE_ACTIVE after every lane
        read_checked(RegStatus, value);
        status_time.push_back($realtime);
        status_value.push_back(value);
        read_checked(RegCauseActive, value);
        cause_time.push_back($realtime);
        cause_value.push_back(value);
      end
      read_checked(RegStopNumber, value);
      if (value != 0) begin
        bad_number++;
        if (bad_number == 1) fail($sformatf("STOP_NUMBER reads %0d %s while lanes train, expected 0", value, when));
      end
      seen |= training;
      rounds++;
    end while ((training || !seen) && $realtime < start + SweepLimit);
    sweep_watching = 0;
    if (!seen) begin
      fail($sformatf("no lane seen training %s, the polls came too late", when));
      return;
    end
    if (training) fail($sformatf("lanes still train %0.1f us after the polls started %s", SweepLimit / UsToPs, when));

    // Compare STATUS, CAUSE_ACTIVE and LED[1] with the training times
    foreach (status_time[i])
      for (int lane = 0; lane < 8; lane++)
        if (status_value[i][lane] && status_time[i] > first_training[lane] && status_time[i] < last_training[lane]) begin
          bad_status++;
          if (bad_status <= 2)
            fail($sformatf("STATUS %08h at %0.2f us %s shows lane %0d locked while it trains", status_value[i],
                           status_time[i] / UsToPs, when, lane));
        end
    foreach (cause_time[i]) begin
      training = 0;
      for (int lane = 0; lane < 8; lane++)
        training |= cause_time[i] > first_training[lane] && cause_time[i] < last_training[lane];
      if (training && !cause_value[i][0]) begin
        bad_cause++;
        if (bad_cause <= 2)
          fail($sformatf("CAUSE_ACTIVE %02h at %0.2f us %s while lanes train, expected the lane lock cause",
                         cause_value[i], cause_time[i] / UsToPs, when));
      end
    end
    foreach (sweep_led_time[i]) begin
      training = 0;
      for (int lane = 0; lane < 8; lane++)
        training |= sweep_led_time[i] > first_training[lane] && sweep_led_time[i] < last_training[lane];
      if (training) begin
        bad_led++;
        if (bad_led == 1)
          fail($sformatf("LED[1] shows every lane locked at %0.2f us %s while lanes train",
                         sweep_led_time[i] / UsToPs, when));
      end
    end

    // Expect the sweep to have left the power-on stop alone
    read_checked(RegStopNumber, value);
    if (value != 0) fail($sformatf("STOP_NUMBER reads %0d after the start-up sweep %s, expected 0", value, when));
    note($sformatf("start-up sweep %s polled in %0d rounds to %0.2f us: %0d lane reads locked while training, %0d STATUS reads and %0.1f us of LED[1] with a training lane locked, %0d CAUSE_ACTIVE reads without the lane lock cause, %0d STOP_NUMBER reads not 0, STOP_NUMBER %0d at the end",
                   when, rounds, $realtime / UsToPs, both, bad_status, bad_led * 0.1, bad_cause, bad_number, value));
  endtask

  // Send two ARP requests from two other hosts back to back, while a line datagram is on the
  // wire or during the PAUSE. The bursts run one after another in a single process.
  int arp_bursts_asked;
  int arp_burst_first[$];
  real arp_burst_deadline[$];
  string arp_burst_place[$];

  task automatic run_arp_bursts(int bursts[$]);
    byte unsigned mac[$];
    byte unsigned ip[$];
    int tick;
    real offset;
    real started;
    string place;
    arp_bursts_asked = bursts.size() / 3;
    for (int burst = 0; burst + 2 < bursts.size(); burst += 3) begin
      tick = bursts[burst];
      offset = bursts[burst + 2] * 1.0e3;
      wait_for_tick(tick);
      if (bursts[burst + 1] != 0) begin
        while (u_host.pause_from < tick_time[tick]) #(1.0e6);
        wait_until(u_host.pause_from + offset);
        place = $sformatf("%0.1f us into the PAUSE", offset / UsToPs);
        arp_burst_deadline.push_back(u_host.pause_until + ArpReplyLimit);
      end else begin

        // Take a frame that has been on the wire for 2 us, which only a line datagram lasts
        started = -1.0;
        while (started < 0.0) begin
          @(posedge RGMII_TX_CTL);
          started = $realtime;
          while (RGMII_TX_CTL === 1'b1 && $realtime < started + 2.0e6) #(20.0e3);
          if (RGMII_TX_CTL !== 1'b1) started = -1.0;
        end
        place = "2 us into a line datagram";
        arp_burst_deadline.push_back($realtime + ArpReplyLimit);
      end
      arp_burst_place.push_back($sformatf("after tick %0d, %s", tick, place));
      for (int i = 0; i < 2; i++) begin
        mac = '{8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'(8'h10 + i)};
        ip = '{8'd192, 8'd168, 8'd10, 8'(10 + i)};
        if (i == 0) arp_burst_first.push_back(u_host.send_arp_from(mac, ip));
        else void'(u_host.send_arp_from(mac, ip));
      end
      note($sformatf("two ARP requests from 02:49:56:55:53:10 and 02:49:56:55:53:11 %s",
                     arp_burst_place[arp_burst_place.size() - 1]));
    end
  endtask

  // Wait until every burst is answered or its limit has passed
  task automatic wait_for_arp_bursts();
    bit waiting;
    do begin
      waiting = arp_burst_first.size() < arp_bursts_asked;
      foreach (arp_burst_first[burst])
        for (int i = 0; i < 2; i++)
          waiting |= u_host.arp_answers[arp_burst_first[burst] + i] == 0 && $realtime < arp_burst_deadline[burst];
      if (waiting) #(1.0e6);
    end while (waiting && !finished);
  endtask

  // Require exactly one correct reply to every request of a burst, by its limit
  function automatic void check_arp_bursts();
    int answered;
    int request;
    if (arp_bursts_asked == 0) return;
    if (arp_burst_first.size() != arp_bursts_asked)
      fail($sformatf("%0d of %0d ARP bursts sent", arp_burst_first.size(), arp_bursts_asked));
    answered = 0;
    foreach (arp_burst_first[burst])
      for (int i = 0; i < 2; i++) begin
        request = arp_burst_first[burst] + i;
        if (u_host.arp_answers[request] == 1 && u_host.arp_answer_time[request] <= arp_burst_deadline[burst]) begin
          answered++;
          continue;
        end
        if (u_host.arp_answers[request] == 0)
          fail($sformatf("ARP request from %s %s got no reply", u_host.mac_text(u_host.arp_sender_mac[request]),
                         arp_burst_place[burst]));
        else
          fail($sformatf("ARP request from %s %s got %0d replies, the first at %0.2f us, limit %0.2f us",
                         u_host.mac_text(u_host.arp_sender_mac[request]), arp_burst_place[burst],
                         u_host.arp_answers[request], u_host.arp_answer_time[request] / UsToPs,
                         arp_burst_deadline[burst] / UsToPs));
      end
    note($sformatf("ARP: %0d of %0d requests of %0d bursts answered", answered, 2 * arp_burst_first.size(),
                   arp_burst_first.size()));
  endfunction
