// Self-checking top-level testbench of tau_engine
`timescale 1ns/1ps

module tau_engine_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED_PT_MIN = 12'h00C;
  localparam logic [11:0] ADDR_SCORE_MIN = 12'h010;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_TAU_COUNT = 12'h018;
  localparam logic [11:0] ADDR_DROPPED_BEATS = 12'h01C;
  localparam logic [11:0] ADDR_WEIGHT_ROW = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT_DATA = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5441_5501;
  localparam int SEED_PT_MIN_RESET = 40;
  localparam int SCORE_MIN_RESET = 128;

  // Limits
  localparam int MAX_LINES = 10000;
  localparam int WEIGHT_LINES = 2048;
  localparam int MAX_CANDIDATES = 256;
  localparam int MAX_IN_FLIGHT = 2;
  localparam int EVENT_PERIOD = 1062;
  localparam real RESET_HOLD_NS = 80.0;
  localparam int SPEC_WAIT_LIMIT = 8;
  localparam int APB_WAIT_LIMIT = 24;
  localparam int MAX_ERRORS = 5;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_MANUAL = 3;

  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;

  localparam logic [63:0] FILL64 = 64'h5A5A_5A5A_5A5A_5A5A;
  localparam logic [31:0] FILL32 = 32'h5A5A_5A5A;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] cand_tdata = '0;
  logic cand_tvalid = 1'b0;
  logic cand_tlast = 1'b0;
  logic cand_tready;
  logic [63:0] tau_tdata;
  logic tau_tvalid;
  logic tau_tlast;
  logic tau_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;

  tau_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cand_tdata(cand_tdata),
    .cand_tvalid(cand_tvalid),
    .cand_tlast(cand_tlast),
    .cand_tready(cand_tready),
    .tau_tdata(tau_tdata),
    .tau_tvalid(tau_tvalid),
    .tau_tlast(tau_tlast),
    .tau_tready(tau_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real core_period_ns = 0.941;
  real pclk_offset_ns = 0.0;
  real watchdog_ns = 600000.0;
  real stall_limit_ns = 100000.0;
  real last_progress_ns = 0.0;
  bit options_read = 1'b0;

  // Own random numbers (xorshift64), so that a run repeats from its seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Clocks
  event core_tick;
  event pclk_tick;
  longint cycle = 0;

  // Monitors sample at a tick 1 ps before each rising edge and drivers
  // change inputs on the falling edge, which keeps the bench free of races
  // with the design's own edges.
  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (options_read);
    high_ps = int'(core_period_ns * 500.0);
    low_ps = int'(core_period_ns * 1000.0) - high_ps;
    forever begin
      #((low_ps - 1) / 1000.0);
      cycle = cycle + 1;
      -> core_tick;
      #0.001;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (options_read);
    #(pclk_offset_ns);
    forever begin
      #4.999;
      -> pclk_tick;
      #0.001;
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
    end
  end

  // Error reporting
  int error_count = 0;

  function automatic void error(string message);
    $display("%0.3f ns ERROR %s", $realtime, message);
    error_count = error_count + 1;
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A case that can't be read ends the run at once
  function automatic void stop(string message);
    $display("%0.3f ns ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) stop($sformatf("watchdog: test %s did not finish", test_name));
      if ($realtime - last_progress_ns > stall_limit_ns)
        stop($sformatf("watchdog: no beat and no APB transfer for %0.0f ns", stall_limit_ns));
    end
  end

  // Case files
  logic [31:0] config_words [0:7];
  logic [63:0] event_words [0:MAX_LINES-1];
  logic [63:0] beat_words [0:MAX_LINES-1];
  logic [63:0] tau_words [0:MAX_LINES-1];
  logic [31:0] weights_a [0:WEIGHT_LINES-1];
  logic [31:0] weights_b [0:WEIGHT_LINES-1];

  int slot_count;
  int cfg_seed_min;
  int cfg_score_min;
  int cfg_weight_set;
  logic [7:0] cfg_model_mask;
  int slot_beats [0:MAX_LINES-1];
  int slot_taus [0:MAX_LINES-1];
  int slot_tag [0:MAX_LINES-1];
  int beat_offset [0:MAX_LINES-1];
  int tau_offset [0:MAX_LINES-1];

  task automatic check_lines(ref logic [63:0] words [0:MAX_LINES-1], input int count, input string name);
    if (count > MAX_LINES) stop($sformatf("%s holds %0d lines, more than %0d", name, count, MAX_LINES));
    if (count > 0 && words[count-1] === FILL64) stop($sformatf("%s is missing or shorter than %0d lines", name, count));
    if (count < MAX_LINES && words[count] !== FILL64) stop($sformatf("%s is longer than %0d lines", name, count));
  endtask

  task automatic load_weight_files();
    string path_a;
    string path_b;
    path_a = {case_dir, "/weights_a.hex"};
    path_b = {case_dir, "/weights_b.hex"};
    foreach (weights_a[i]) weights_a[i] = FILL32;
    foreach (weights_b[i]) weights_b[i] = FILL32;
    $readmemh(path_a, weights_a);
    $readmemh(path_b, weights_b);
    if (weights_a[WEIGHT_LINES-1] === FILL32) stop({path_a, " is missing or short"});
    if (weights_b[WEIGHT_LINES-1] === FILL32) stop({path_b, " is missing or short"});
  endtask

  task automatic load_case(string name);
    string prefix;
    int beats_total;
    int taus_total;
    prefix = {case_dir, "/", name};
    foreach (config_words[i]) config_words[i] = FILL32;
    foreach (event_words[i]) event_words[i] = FILL64;
    foreach (beat_words[i]) beat_words[i] = FILL64;
    foreach (tau_words[i]) tau_words[i] = FILL64;
    $readmemh({prefix, "_config.hex"}, config_words);
    if (config_words[7] === FILL32) stop({prefix, "_config.hex is missing or short"});
    slot_count = int'(config_words[0]);
    cfg_seed_min = int'(config_words[1]);
    cfg_score_min = int'(config_words[2]);
    cfg_weight_set = int'(config_words[3]);
    cfg_model_mask = config_words[6][7:0];
    $readmemh({prefix, "_events.hex"}, event_words);
    $readmemh({prefix, "_beats.hex"}, beat_words);
    $readmemh({prefix, "_taus.hex"}, tau_words);
    check_lines(event_words, slot_count, {prefix, "_events.hex"});
    check_lines(beat_words, int'(config_words[4]), {prefix, "_beats.hex"});
    check_lines(tau_words, int'(config_words[5]), {prefix, "_taus.hex"});

    // Per-slot offsets and consistency
    beats_total = 0;
    taus_total = 0;
    for (int slot = 0; slot < slot_count; slot++) begin
      slot_tag[slot] = int'(event_words[slot][15:0]);
      slot_beats[slot] = int'(event_words[slot][31:16]);
      slot_taus[slot] = int'(event_words[slot][55:48]);
      beat_offset[slot] = beats_total;
      tau_offset[slot] = taus_total;
      if ((slot_beats[slot] == 0) != (slot_taus[slot] == 0))
        stop($sformatf("%s slot %0d: %0d beats but %0d tau beats", name, slot, slot_beats[slot], slot_taus[slot]));
      if (slot_beats[slot] > 0 && beat_words[beats_total][63:48] != 16'(slot_tag[slot]))
        stop($sformatf("%s slot %0d: first beat does not carry tag %04h", name, slot, slot_tag[slot]));
      for (int j = 0; j < slot_taus[slot]; j++) begin
        if (tau_words[taus_total + j][63:48] != 16'(slot_tag[slot]))
          stop($sformatf("%s slot %0d: expected tau beat %0d does not carry tag %04h", name, slot, j, slot_tag[slot]));
      end
      beats_total += slot_beats[slot];
      taus_total += slot_taus[slot];
    end
    if (beats_total != int'(config_words[4]) || taus_total != int'(config_words[5]))
      stop($sformatf("%s: event table sums to %0d beats and %0d tau beats, config says %0d and %0d",
                      name, beats_total, taus_total, config_words[4], config_words[5]));
    if (cfg_weight_set > 1) stop($sformatf("%s: weight set %0d", name, cfg_weight_set));
    $display("case %s: %0d slots, %0d beats, %0d tau beats, seed_pt_min %0d, score_min %0d, weights %s, models %08b",
             name, slot_count, beats_total, taus_total, cfg_seed_min, cfg_score_min,
             cfg_weight_set == 0 ? "a" : "b", cfg_model_mask);
  endtask

  function automatic logic [31:0] weight_word(int set, int row, int word);
    return set == 0 ? weights_a[8 * row + word] : weights_b[8 * row + word];
  endfunction

  // Seeds of a slot under a threshold, in slot order
  function automatic int seed_list(int slot, int seed_min, output int seed_eta [8], output int seed_pt [8]);
    int pts [MAX_CANDIDATES];
    bit taken [MAX_CANDIDATES];
    int n;
    int count;
    n = slot_beats[slot] > MAX_CANDIDATES ? MAX_CANDIDATES : slot_beats[slot];
    for (int i = 0; i < n; i++) begin
      logic [63:0] beat;
      beat = beat_words[beat_offset[slot] + i];
      pts[i] = int'(beat[13:0]);
      taken[i] = !((beat[36:34] == 3'd0 || beat[36:34] == 3'd3) && pts[i] >= seed_min);
    end
    count = 0;
    for (int k = 0; k < 8; k++) begin
      int best;
      best = -1;
      for (int i = 0; i < n; i++) begin
        if (!taken[i] && (best < 0 || pts[i] > pts[best])) best = i;
      end
      if (best < 0) break;
      taken[best] = 1'b1;
      seed_eta[k] = int'(beat_words[beat_offset[slot] + best][23:14]);
      seed_pt[k] = pts[best];
      count++;
    end
    return count;
  endfunction

  function automatic logic [7:0] models_of_slots(int first, int last);
    logic [7:0] mask;
    int seed_eta [8];
    int seed_pt [8];
    int count;
    mask = '0;
    for (int slot = first; slot <= last; slot++) begin
      count = seed_list(slot, cfg_seed_min, seed_eta, seed_pt);
      for (int k = 0; k < count; k++) begin
        logic [9:0] eta;
        eta = 10'(seed_eta[k]);
        mask[{~eta[9], eta[8:7]}] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Scoreboard state
  typedef struct {
    int slot;
    logic [15:0] tag;
    int first;
    int beats;
  } packet_t;

  packet_t expected_packets [$];
  logic [64:0] expected_store [$];
  longint packet_end_cycles [$];

  int dut_seed_min = SEED_PT_MIN_RESET;
  int dut_score_min = SCORE_MIN_RESET;
  bit enable_off = 1'b1;
  int driven_slot = -1;
  bit sender_active = 1'b0;

  bit cand_in_packet = 1'b0;
  int cand_beat_count = 0;
  bit tau_in_packet = 1'b0;
  int tau_beat_index = 0;
  bit tau_stalled = 1'b0;
  logic [64:0] tau_stalled_beat;

  int in_flight = 0;
  int packets_altered = 0;
  int full_ticks = 0;
  int events_accepted = 0;
  int packets_checked = 0;
  int packets_cut = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int reset_epoch = 0;
  longint packets_started = 0;
  longint count_events = 0;
  longint count_taus = 0;
  longint count_dropped = 0;
  int busy_state = 0;
  longint busy_change_cycle = 0;
  longint last_first_beat_cycle = 0;

  // Expected packet of a slot under the thresholds in force at its first
  // beat. A raised SEED_PT_MIN keeps a prefix of the seed list and a raised
  // SCORE_MIN drops beats, so both follow from the case's own answers.
  function automatic packet_t expect_packet(int slot, int seed_min, int score_min);
    packet_t packet;
    int seeds_kept;
    int seed_eta [8];
    int seed_pt [8];
    int kept;
    packet.slot = slot;
    packet.tag = 16'(slot_tag[slot]);
    packet.first = expected_store.size();
    if (seed_min == cfg_seed_min && score_min == cfg_score_min) begin
      for (int j = 0; j < slot_taus[slot]; j++)
        expected_store.push_back({j == slot_taus[slot] - 1, tau_words[tau_offset[slot] + j]});
      packet.beats = slot_taus[slot];
      return packet;
    end
    if (seed_min < cfg_seed_min || score_min < cfg_score_min)
      error($sformatf("no expected result for seed_pt_min %0d score_min %0d below the case's own", seed_min, score_min));
    seeds_kept = seed_list(slot, seed_min, seed_eta, seed_pt);
    kept = 0;
    for (int j = 0; j < slot_taus[slot]; j++) begin
      logic [63:0] beat;
      beat = tau_words[tau_offset[slot] + j];
      if (beat[47] && int'(beat[43:36]) >= score_min && int'(beat[46:44]) < seeds_kept) begin
        expected_store.push_back({1'b0, beat});
        kept++;
      end
    end
    if (kept == 0) begin
      expected_store.push_back({1'b0, packet.tag, 48'h0});
      kept = 1;
    end
    expected_store[expected_store.size() - 1][64] = 1'b1;
    packet.beats = kept;
    if (kept != slot_taus[slot]) packets_altered++;
    return packet;
  endfunction

  function automatic string tau_text(logic [63:0] beat);
    return $sformatf("tag %04h valid %0d slot %0d score %0d phi %0d eta %0d pt %0d",
                     beat[63:48], beat[47], beat[46:44], beat[43:36],
                     $signed(beat[35:26]), $signed(beat[25:16]), beat[15:0]);
  endfunction

  task automatic check_tau_beat(logic [63:0] data, logic last);
    logic [64:0] expected;
    if (!tau_in_packet) begin
      if (expected_packets.size() == 0) begin
        error($sformatf("unexpected tau packet: %s", tau_text(data)));
        return;
      end
      if (expected_packets[0].tag != data[63:48]) begin
        int position;
        position = -1;
        foreach (expected_packets[i]) if (expected_packets[i].tag == data[63:48]) position = i;
        if (position > 0)
          error($sformatf("tau packet of tag %04h arrived before the packet of tag %04h (event order)",
                          data[63:48], expected_packets[0].tag));
        else
          error($sformatf("tau packet with unknown tag %04h, expected tag %04h (slot %0d)",
                          data[63:48], expected_packets[0].tag, expected_packets[0].slot));
        return;
      end
      tau_in_packet = 1'b1;
      tau_beat_index = 0;
      packets_started++;
    end
    if (tau_beat_index >= expected_packets[0].beats) begin
      error($sformatf("tau packet of tag %04h is longer than %0d beats", data[63:48], expected_packets[0].beats));
      return;
    end
    expected = expected_store[expected_packets[0].first + tau_beat_index];
    if ({last, data} !== expected) begin
      error($sformatf("slot %0d tau beat %0d: got %s last %0d, expected %s last %0d",
                      expected_packets[0].slot, tau_beat_index, tau_text(data), last,
                      tau_text(expected[63:0]), expected[64]));
    end
    tau_beat_index++;
    if (data[47]) count_taus++;
    if (last) begin
      void'(expected_packets.pop_front());
      in_flight = expected_packets.size();
      tau_in_packet = 1'b0;
      packets_checked++;
      count_events++;
      packet_end_cycles.push_back(cycle);
    end
  endtask

  task automatic accept_cand_beat(logic [63:0] data, logic last);
    if (!cand_in_packet) begin
      packet_t packet;
      if (enable_off) error("first candidate beat accepted while CTRL.ENABLE is 0");
      if (driven_slot < 0 || beat_words[beat_offset[driven_slot]] !== data) begin
        error("candidate beat accepted that is not the first beat of the event being sent");
        return;
      end
      packet = expect_packet(driven_slot, dut_seed_min, dut_score_min);
      expected_packets.push_back(packet);
      in_flight = expected_packets.size();
      cand_in_packet = 1'b1;
      cand_beat_count = 0;
      events_accepted++;
      last_first_beat_cycle = cycle;
    end
    cand_beat_count++;
    if (cand_beat_count > MAX_CANDIDATES) count_dropped++;
    if (last) cand_in_packet = 1'b0;
  endtask

  // Stream monitor
  always @(core_tick) begin
    int busy_now;
    if (!core_rst_n) begin
      if (cycle > 8 && (cand_tready || tau_tvalid))
        error($sformatf("cand_tready %0d tau_tvalid %0d while core_rst_n is low", cand_tready, tau_tvalid));
      tau_stalled = 1'b0;
      tau_in_packet = 1'b0;
      cand_in_packet = 1'b0;
    end else begin
      if (tau_stalled && !tau_tvalid) error("tau_tvalid fell before tau_tready");
      if (tau_stalled && tau_tvalid && {tau_tlast, tau_tdata} !== tau_stalled_beat)
        error("tau_tdata or tau_tlast changed while tau_tvalid was high and tau_tready low");
      if ((tau_tvalid && tau_tready) || (cand_tvalid && cand_tready)) last_progress_ns = $realtime;
      if (tau_tvalid && tau_tready) check_tau_beat(tau_tdata, tau_tlast);
      tau_stalled = tau_tvalid && !tau_tready;
      tau_stalled_beat = {tau_tlast, tau_tdata};

      if (cand_in_packet && !cand_tready) error("cand_tready fell inside a candidate packet");
      if (cand_tvalid && cand_tready) accept_cand_beat(cand_tdata, cand_tlast);
      if (in_flight > MAX_IN_FLIGHT)
        error($sformatf("%0d events in flight, more than the %0d descriptors", in_flight, MAX_IN_FLIGHT));

      // One cycle of grace after the descriptors fill
      full_ticks = (in_flight == MAX_IN_FLIGHT && !cand_in_packet) ? full_ticks + 1 : 0;
      if (full_ticks > 2 && cand_tready) error("cand_tready high while both descriptors are held");
    end
    busy_now = (expected_packets.size() > 0 || cand_in_packet) ? 1 : 0;
    if (busy_now != busy_state) begin
      busy_state = busy_now;
      busy_change_cycle = cycle;
    end
  end

  // Outputs must fall with the reset itself, not after its synchronizer
  always @(negedge core_rst_n) begin
    #0.001;
    if (cycle > 8 && (cand_tready || tau_tvalid))
      error($sformatf("cand_tready %0d tau_tvalid %0d just after core_rst_n fell", cand_tready, tau_tvalid));
  end

  always @(pclk_tick) begin
    if (!presetn && $realtime > 60.0 && apb_pready) error("apb_pready high while presetn is low");
  end

  // Input defaults between transfers and packets
  always @(negedge core_clk) begin
    if (!sender_active) cand_tvalid = 1'b0;
  end

  bit apb_active = 1'b0;
  bit apb_lock = 1'b0;

  always @(negedge pclk) begin
    if (!apb_active) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  // Tau stream back-pressure
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_ALWAYS: tau_tready = 1'b1;
      READY_RANDOM: tau_tready = random_range(0, 99) < ready_percent;
      READY_LOW: tau_tready = 1'b0;
      default: ;
    endcase
  end

  // Resets
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    cand_tvalid = 1'b0;
    reset_epoch++;
    core_resets++;
    packets_cut += expected_packets.size();
    expected_packets.delete();
    in_flight = 0;
    tau_in_packet = 1'b0;
    cand_in_packet = 1'b0;
    count_events = 0;
    count_taus = 0;
    count_dropped = 0;
    packets_started = 0;
    dut_seed_min = SEED_PT_MIN_RESET;
    dut_score_min = SCORE_MIN_RESET;
    enable_off = 1'b1;
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reset_epoch++;
    apb_resets++;
  endtask

  task automatic release_resets();
    core_rst_n = 1'b1;
    presetn = 1'b1;
    reset_epoch++;
  endtask

  task automatic pulse_reset(bit core, bit apb, real hold_ns);
    if (core) core_reset_assert();
    if (apb) apb_reset_assert();
    #(hold_ns);
    release_resets();
  endtask

  // Start a reset away from both clocks' sampling points
  task automatic reset_at_random_phase(bit core, bit apb, real hold_ns);
    @(negedge core_clk);
    #(random_range(20, 400) / 1000.0);
    pulse_reset(core, apb, hold_ns);
  endtask

  // Release time on a core_clk falling edge that is not within 50 ps of a
  // pclk edge, so that both inputs can be driven at once for the first cycle
  task automatic wait_release_point();
    real phase;
    forever begin
      @(negedge core_clk);
      phase = $realtime - pclk_offset_ns;
      phase = phase - 5.0 * $floor(phase / 5.0);
      if (phase > 0.05 && phase < 4.95) break;
    end
  endtask

  // APB master
  int apb_waits = 0;
  int apb_max_waits = 0;
  event apb_setup_driven;

  // One process drives every transfer, so that the transfer code exists once
  logic [11:0] request_address = '0;
  bit request_write = 1'b0;
  logic [31:0] request_data = '0;
  bit request_immediate = 1'b0;
  int apb_requests = 0;
  int apb_replies = 0;
  logic [31:0] reply_data = '0;
  int reply_status = APB_OK;

  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_requests != apb_replies);
      apb_active = 1'b1;
      reply_data = '0;
      reply_status = APB_ABANDONED;
      waits = 0;
      if (!request_immediate) @(negedge pclk);
      if (presetn) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_paddr = request_address;
        apb_pwrite = request_write;
        apb_pwdata = request_write ? request_data : 32'h0;
        -> apb_setup_driven;
        @(pclk_tick);
        if (presetn) begin
          @(negedge pclk);
          if (presetn) begin
            apb_penable = 1'b1;
            forever begin
              @(pclk_tick);
              if (!presetn) break;
              if (apb_pready) begin
                reply_data = apb_prdata;
                reply_status = apb_pslverr ? APB_ERROR : APB_OK;
                break;
              end
              waits++;
              if (waits > APB_WAIT_LIMIT) begin
                error($sformatf("APB %s of %03h: no apb_pready after %0d wait states",
                                request_write ? "write" : "read", request_address, waits));
                break;
              end
            end
          end
        end
      end
      if (reply_status == APB_ABANDONED) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_waits = waits;
      last_progress_ns = $realtime;
      if (reply_status != APB_ABANDONED && waits > apb_max_waits) apb_max_waits = waits;
      apb_active = 1'b0;
      apb_replies = apb_requests;
    end
  end

  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output int status, input bit immediate = 1'b0);
    while (apb_lock) @(pclk_tick);
    apb_lock = 1'b1;
    request_address = address;
    request_write = write;
    request_data = data;
    request_immediate = immediate;
    apb_requests++;
    wait (apb_replies == apb_requests);
    read_data = reply_data;
    status = reply_status;
    apb_lock = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, bit immediate = 1'b0);
    logic [31:0] ignored;
    int status;
    apb_transfer(address, 1'b1, data, ignored, status, immediate);
    if (status == APB_ABANDONED)
      error($sformatf("APB write of %08h to %03h was abandoned", data, address));
    else if (status != (expect_error ? APB_ERROR : APB_OK))
      error($sformatf("APB write of %08h to %03h: PSLVERR %0d, expected %0d", data, address,
                      status == APB_ERROR, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input bit immediate = 1'b0);
    int status;
    apb_transfer(address, 1'b0, 32'h0, data, status, immediate);
    if (status == APB_ABANDONED)
      error($sformatf("APB read of %03h was abandoned", address));
    else if (status != (expect_error ? APB_ERROR : APB_OK))
      error($sformatf("APB read of %03h: PSLVERR %0d, expected %0d", address, status == APB_ERROR, expect_error));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what, bit expect_error = 1'b0,
                           bit immediate = 1'b0);
    logic [31:0] data;
    reg_read(address, data, expect_error, immediate);
    if (data !== expected)
      error($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
  endtask

  task automatic wait_not_busy();
    logic [31:0] status_word;
    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(ADDR_STATUS, status_word);
      if (!status_word[0]) return;
    end
    error("STATUS.BUSY stayed high");
  endtask

  // Register setup
  task automatic set_thresholds(int seed_min, int score_min);
    reg_write(ADDR_SEED_PT_MIN, 32'(seed_min));
    dut_seed_min = seed_min;
    reg_write(ADDR_SCORE_MIN, 32'(score_min));
    dut_score_min = score_min;
  endtask

  task automatic set_enable(bit enable);
    if (enable) enable_off = 1'b0;
    reg_write(ADDR_CTRL, {31'h0, enable});
    if (!enable) enable_off = 1'b1;
  endtask

  task automatic configure();
    set_thresholds(cfg_seed_min, cfg_score_min);
    set_enable(1'b1);
  endtask

  // Weight loading
  task automatic load_row(int set, int row);
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    for (int word = 0; word < 8; word++)
      reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), weight_word(set, row, word));
  endtask

  task automatic load_weights(int set, logic [7:0] mask);
    set_enable(1'b0);
    wait_not_busy();
    for (int model = 0; model < 8; model++) begin
      if (mask[model]) begin
        for (int row = 0; row <= 28; row++) load_row(set, 32 * model + row);
      end
    end
  endtask

  task automatic setup_case(string name);
    load_case(name);
    load_weights(cfg_weight_set, cfg_model_mask);
    configure();
  endtask

  // Candidate sender, which ends an event early when core_rst_n cuts it
  int send_requests = 0;
  int send_replies = 0;
  int request_slot = 0;
  int request_bubbles = 0;
  bit send_immediate = 1'b0;
  bit send_aborted = 1'b0;

  initial begin : candidate_sender
    int beats;
    int index;
    bit fresh;
    bit immediate;
    forever begin
      wait (send_requests != send_replies);
      send_aborted = 1'b0;
      beats = slot_beats[request_slot];
      immediate = send_immediate;
      index = 0;
      fresh = 1'b1;
      while (index < beats) begin
        if (!immediate) @(negedge core_clk);
        immediate = 1'b0;
        if (!core_rst_n) begin
          send_aborted = 1'b1;
          break;
        end

        // A bubble only before a new beat, since tvalid must stay up until the handshake
        if (fresh && request_bubbles > 0 && random_range(0, 99) < request_bubbles) begin
          cand_tvalid = 1'b0;
        end else begin
          cand_tvalid = 1'b1;
          driven_slot = request_slot;
          cand_tdata = beat_words[beat_offset[request_slot] + index];
          cand_tlast = index == beats - 1;
        end

        @(core_tick);
        if (!core_rst_n) begin
          send_aborted = 1'b1;
          break;
        end
        if (cand_tvalid && cand_tready) begin
          index++;
          fresh = 1'b1;
        end else begin
          fresh = !cand_tvalid;
        end
      end
      if (send_aborted) cand_tvalid = 1'b0;
      sender_active = 1'b0;
      send_replies = send_requests;
    end
  end

  task automatic send_event(input int slot, input int bubble_percent, output bit aborted, input bit immediate = 1'b0);
    aborted = 1'b0;
    if (slot_beats[slot] == 0) return;
    sender_active = 1'b1;
    request_slot = slot;
    request_bubbles = bubble_percent;
    send_immediate = immediate;
    send_requests++;
    wait (send_replies == send_requests);
    aborted = send_aborted;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(core_tick);
  endtask

  int max_gap = 2000;
  int bubble_percent = 0;

  task automatic send_slots(int first, int last, int gaps);
    bit aborted;
    for (int slot = first; slot <= last; slot++) begin
      if (gaps == GAPS_RANDOM) begin
        if (random_range(0, 99) >= 30) wait_cycles(random_range(0, max_gap));
      end
      send_event(slot, bubble_percent, aborted);
      if (aborted) error($sformatf("slot %0d was cut by an unplanned core reset", slot));
    end
  endtask

  task automatic wait_drain(int limit_cycles = 200000);
    longint deadline;
    deadline = cycle + longint'(limit_cycles);
    while (expected_packets.size() > 0 || tau_in_packet || cand_in_packet || sender_active) begin
      @(core_tick);
      if (cycle > deadline) begin
        error($sformatf("%0d events still in flight after %0d cycles", expected_packets.size(), limit_cycles));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic check_counters(string where);
    reg_check(ADDR_EVENT_COUNT, 32'(count_events), {"EVENT_COUNT ", where});
    reg_check(ADDR_TAU_COUNT, 32'(count_taus), {"TAU_COUNT ", where});
    reg_check(ADDR_DROPPED_BEATS, 32'(count_dropped), {"DROPPED_BEATS ", where});
  endtask

  // A counter read during traffic returns a value between the counts at
  // the start and at the end of the transfer
  task automatic check_live_counter(logic [11:0] address);
    longint low;
    longint high;
    int epoch;
    logic [31:0] data;
    int status;
    epoch = reset_epoch;
    case (address)
      ADDR_EVENT_COUNT: low = count_events;
      ADDR_TAU_COUNT: low = count_taus;
      default: low = count_dropped;
    endcase
    apb_transfer(address, 1'b0, 32'h0, data, status);
    case (address)
      ADDR_EVENT_COUNT: high = packets_started;
      ADDR_TAU_COUNT: high = count_taus;
      default: high = count_dropped;
    endcase
    if (epoch != reset_epoch || !presetn || !core_rst_n) return;
    if (status != APB_OK) error($sformatf("counter read of %03h during traffic: status %0d", address, status));
    else if (longint'(data) < low || longint'(data) > high)
      error($sformatf("counter %03h read %0d during traffic, expected %0d to %0d", address, data, low, high));
  endtask

  // STATUS.BUSY against the bench's own view, when that view did not change
  // from a few cycles before the transfer to its end
  task automatic check_live_busy();
    logic [31:0] data;
    int status;
    int epoch;
    int state;
    longint start_cycle;
    epoch = reset_epoch;
    state = busy_state;
    start_cycle = cycle;
    apb_transfer(ADDR_STATUS, 1'b0, 32'h0, data, status);
    if (epoch != reset_epoch || !presetn || !core_rst_n) return;
    if (status != APB_OK) begin
      error($sformatf("STATUS read during traffic: status %0d", status));
      return;
    end
    if (busy_change_cycle + 4 < start_cycle && busy_state == state && data[0] != state[0])
      error($sformatf("STATUS.BUSY %0d while %0d events were in flight", data[0], expected_packets.size()));
  endtask

  bit traffic_done = 1'b0;

  task automatic apb_background(bit read_busy);
    while (!traffic_done) begin
      case (random_range(0, 3))
        0: check_live_counter(ADDR_EVENT_COUNT);
        1: check_live_counter(ADDR_TAU_COUNT);
        2: if (read_busy) check_live_busy(); else check_live_counter(ADDR_DROPPED_BEATS);
        default: check_live_counter(ADDR_DROPPED_BEATS);
      endcase
      repeat (random_range(0, 30)) @(pclk_tick);
    end
  endtask

  task automatic ready_pattern();
    while (!traffic_done) begin
      int choice;
      choice = random_range(0, 9);
      if (choice < 3) begin
        ready_mode = READY_ALWAYS;
      end else if (choice < 8) begin
        ready_mode = READY_RANDOM;
        ready_percent = random_range(5, 95);
      end else begin
        ready_mode = READY_LOW;
      end
      wait_cycles(random_range(50, choice >= 8 ? 3000 : 1500));
    end
    ready_mode = READY_ALWAYS;
  endtask

  task automatic send_with_pressure(int first, int last, int gaps);
    traffic_done = 1'b0;
    fork
      begin
        send_slots(first, last, gaps);
        traffic_done = 1'b1;
      end
      ready_pattern();
      apb_background(1'b1);
    join
    wait_drain();
  endtask

  // Runs
  function automatic int events_in_case();
    int count;
    count = 0;
    for (int slot = 0; slot < slot_count; slot++) if (slot_beats[slot] > 0) count++;
    return count;
  endfunction

  task automatic expect_events(int count);
    if (events_accepted != count) error($sformatf("%0d events accepted, %0d sent", events_accepted, count));
  endtask

  task automatic test_workload();
    longint start;
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    longint span;
    int cycles_per_event;
    bit aborted;
    setup_case(case_name == "" ? "workload" : case_name);
    if (slot_count < 24) error($sformatf("workload case has %0d slots, 24 needed", slot_count));

    // Sustained rate, back to back
    packet_end_cycles.delete();
    send_slots(0, 11, GAPS_NONE);
    wait_drain();
    if (packet_end_cycles.size() != 12) begin
      error($sformatf("%0d packets from 12 back-to-back events", packet_end_cycles.size()));
    end else begin
      span = packet_end_cycles[11] - packet_end_cycles[2];
      cycles_per_event = int'((span + 8) / 9);
      $display("packet ends in steady state: %0d cycles over 9 intervals", span);
      $display("FIGURE cycles_per_event %0d", cycles_per_event);
      if (cycles_per_event > EVENT_PERIOD)
        error($sformatf("%0d cycles per event, more than %0d", cycles_per_event, EVENT_PERIOD));
    end
    check_counters("after the back-to-back events");

    // One event per period for the full-load window. The window starts one
    // period after the first event and spans 11 periods, so it holds 11
    // events' work whatever the latency.
    wait_cycles(100);
    start = cycle + 1;
    for (int k = 0; k < 12; k++) begin
      wait_until_cycle(start + k * EVENT_PERIOD);
      if (k == 1) full_start_ns = $realtime;
      send_event(12 + k, 0, aborted);
      if (last_first_beat_cycle > start + k * EVENT_PERIOD + 2)
        error($sformatf("paced event %0d started %0d cycles late", k, last_first_beat_cycle - (start + k * EVENT_PERIOD)));
    end
    wait_until_cycle(start + 12 * EVENT_PERIOD);
    full_end_ns = $realtime;
    $display("FIGURE full_start_ns %0.3f", full_start_ns);
    $display("FIGURE full_end_ns %0.3f", full_end_ns);
    wait_drain();

    // Idle window
    wait_cycles(200);
    idle_start_ns = $realtime;
    #5200;
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_counters("after the workload");
    expect_events(events_in_case());
  endtask

  task automatic test_random();
    setup_case(case_name == "" ? "random1" : case_name);
    max_gap = 2000;
    bubble_percent = 3;
    send_with_pressure(0, slot_count - 1, GAPS_RANDOM);
    check_counters("after the random events");
    expect_events(events_in_case());
  endtask

  task automatic test_corner();
    setup_case(case_name == "" ? "corner" : case_name);
    send_slots(0, slot_count - 1, GAPS_NONE);
    wait_drain();
    check_counters("after the corner events back to back");
    max_gap = 600;
    bubble_percent = 5;
    send_with_pressure(0, slot_count - 1, GAPS_RANDOM);
    check_counters("after the corner events with gaps");
    expect_events(2 * events_in_case());
  endtask

  task automatic test_backpressure();
    int half;
    int accepted_at_hold;
    setup_case(case_name == "" ? "workload" : case_name);
    half = slot_count / 2;

    // Long stalls while events keep arriving
    traffic_done = 1'b0;
    fork
      begin
        send_slots(0, half - 1, GAPS_NONE);
        traffic_done = 1'b1;
      end
      begin
        for (int hold = 0; hold < 2 && !traffic_done; hold++) begin
          ready_mode = READY_LOW;
          while (!(in_flight == MAX_IN_FLIGHT && tau_tvalid && sender_active) && !traffic_done) @(core_tick);
          accepted_at_hold = events_accepted;
          wait_cycles(hold == 0 ? 4000 : 2500);
          if (events_accepted != accepted_at_hold)
            error("events accepted while both descriptors were held");
          if (cand_tready && !cand_in_packet) error("cand_tready high while both descriptors were held");
          ready_mode = READY_ALWAYS;
          wait_cycles(300);
        end
        while (!traffic_done) begin
          ready_mode = READY_RANDOM;
          ready_percent = random_range(3, 20);
          wait_cycles(200);
        end
        ready_mode = READY_ALWAYS;
      end
    join
    wait_drain();
    check_counters("after the long stalls");

    // Heavy random back-pressure
    traffic_done = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    max_gap = 200;
    fork
      begin
        send_slots(half, slot_count - 1, GAPS_RANDOM);
        traffic_done = 1'b1;
      end
      apb_background(1'b1);
    join
    ready_mode = READY_ALWAYS;
    wait_drain();
    check_counters("after heavy back-pressure");
    expect_events(events_in_case());
  endtask

  // Row of the model with the most taus among the given slots
  function automatic int busiest_model_row(int first, int last);
    int taus [8];
    int best;
    foreach (taus[m]) taus[m] = 0;
    for (int slot = first; slot <= last; slot++) begin
      for (int j = 0; j < slot_taus[slot]; j++) begin
        logic [63:0] beat;
        beat = tau_words[tau_offset[slot] + j];
        if (beat[47]) taus[{~beat[25], beat[24:23]}]++;
      end
    end
    best = 0;
    foreach (taus[m]) if (taus[m] > taus[best]) best = m;
    return 32 * best;
  endfunction

  task automatic expect_status(bit busy, bit row_valid, logic [6:0] mask, string what);
    reg_check(ADDR_STATUS, {17'h0, mask, 6'h0, row_valid, busy}, what);
  endtask

  // Sends the next non-empty slots from the cursor, as many as the case has
  int slot_cursor = 0;

  task automatic send_next(int count);
    bit aborted;
    while (count > 0 && slot_cursor < slot_count) begin
      if (slot_beats[slot_cursor] > 0) begin
        send_event(slot_cursor, 0, aborted);
        count--;
      end
      slot_cursor++;
    end
  endtask

  function automatic int next_slot_with(int from, int min_beats, int min_taus);
    for (int slot = from; slot < slot_count; slot++)
      if (slot_beats[slot] >= min_beats && slot_taus[slot] >= min_taus) return slot;
    return -1;
  endfunction

  // Lowest score, and lowest seed pt, among the taus of a slot (-1 without taus)
  function automatic int lowest_tau(int slot, bit seed_pt_wanted);
    int seed_eta [8];
    int seed_pt [8];
    int lowest;
    void'(seed_list(slot, cfg_seed_min, seed_eta, seed_pt));
    lowest = -1;
    for (int j = 0; j < slot_taus[slot]; j++) begin
      logic [63:0] beat;
      int value;
      beat = tau_words[tau_offset[slot] + j];
      value = seed_pt_wanted ? seed_pt[beat[46:44]] : int'(beat[43:36]);
      if (beat[47] && (lowest < 0 || value < lowest)) lowest = value;
    end
    return lowest;
  endfunction

  // A long event with taus, for a register write during its reception
  function automatic int next_long_slot(int from, int min_beats = 160);
    for (int slot = from; slot < slot_count; slot++)
      if (slot_beats[slot] >= min_beats && lowest_tau(slot, 1'b0) >= 0) return slot;
    return -1;
  endfunction

  // A threshold just above the lowest tau of the long event and of one of
  // the next three, so that a change taken too early or too late shows
  function automatic int raised_threshold(int long_slot, bit seed_pt_wanted);
    int after;
    int found;
    int value;
    after = -1;
    found = 0;
    for (int slot = long_slot + 1; slot < slot_count && found < 3; slot++) begin
      if (slot_beats[slot] == 0) continue;
      found++;
      value = lowest_tau(slot, seed_pt_wanted);
      if (value >= 0 && (after < 0 || value < after)) after = value;
    end
    value = lowest_tau(long_slot, seed_pt_wanted);
    if (after < 0) error("no tau among the events after the threshold change");
    return (after > value ? after : value) + 1;
  endfunction

  task automatic test_apb();
    logic [31:0] data;
    int row;
    int long_slot;
    int value;
    int status;
    int accepted;
    int altered;
    bit aborted;
    logic [11:0] unmapped [6];
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h060, 12'h100, 12'hFFC};

    // Reset values, before any write
    reg_check(ADDR_ID, ID_VALUE, "ID after reset");
    reg_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_check(ADDR_SEED_PT_MIN, SEED_PT_MIN_RESET, "SEED_PT_MIN after reset");
    reg_check(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN after reset");
    reg_check(ADDR_EVENT_COUNT, 32'h0, "EVENT_COUNT after reset");
    reg_check(ADDR_TAU_COUNT, 32'h0, "TAU_COUNT after reset");
    reg_check(ADDR_DROPPED_BEATS, 32'h0, "DROPPED_BEATS after reset");
    reg_check(ADDR_WEIGHT_ROW, 32'h0, "WEIGHT_ROW after reset");
    for (int word = 0; word < 8; word++)
      reg_check(ADDR_WEIGHT_DATA + 12'(4 * word), 32'h0, "WEIGHT_DATA read");
    reg_check(12'h003, ID_VALUE, "ID at byte address 003");
    reg_check(12'h00D, SEED_PT_MIN_RESET, "SEED_PT_MIN at byte address 00D");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 32'h0, "unmapped address", 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // Writes to read-only registers change nothing
    reg_write(ADDR_ID, 32'h0, 1'b1);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_EVENT_COUNT, 32'h1234_5678, 1'b1);
    reg_write(ADDR_TAU_COUNT, 32'h1234_5678, 1'b1);
    reg_write(ADDR_DROPPED_BEATS, 32'h1234_5678, 1'b1);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_check(ADDR_EVENT_COUNT, 32'h0, "EVENT_COUNT after a write");
    reg_check(ADDR_TAU_COUNT, 32'h0, "TAU_COUNT after a write");
    reg_check(ADDR_DROPPED_BEATS, 32'h0, "DROPPED_BEATS after a write");

    // Weight data without a row selection
    reg_write(ADDR_WEIGHT_DATA, 32'h1111_1111, 1'b1);
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h7777_7777, 1'b1);
    expect_status(1'b0, 1'b0, 7'h00, "STATUS after weight data without a row");

    // Read and write of every RW register
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h1, "CTRL reserved bits");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL, 32'h0, "CTRL cleared");
    reg_write(ADDR_SEED_PT_MIN, 32'hFFFF_FFFF);
    reg_check(ADDR_SEED_PT_MIN, 32'h3FFF, "SEED_PT_MIN all ones");
    reg_write(ADDR_SEED_PT_MIN, 32'hAAAA_9555);
    reg_check(ADDR_SEED_PT_MIN, 32'h1555, "SEED_PT_MIN pattern");
    reg_write(ADDR_SCORE_MIN, 32'hFFFF_FFA5);
    reg_check(ADDR_SCORE_MIN, 32'hA5, "SCORE_MIN pattern");
    reg_write(ADDR_SCORE_MIN, 32'h0000_015A);
    reg_check(ADDR_SCORE_MIN, 32'h5A, "SCORE_MIN pattern");
    reg_write(ADDR_WEIGHT_ROW, 32'h1234_56A5);
    reg_check(ADDR_WEIGHT_ROW, 32'hA5, "WEIGHT_ROW pattern");
    expect_status(1'b0, 1'b1, 7'h00, "STATUS after WEIGHT_ROW");
    reg_write(ADDR_WEIGHT_ROW, 32'hFFFF_FF5A);
    reg_check(ADDR_WEIGHT_ROW, 32'h5A, "WEIGHT_ROW pattern");

    // Weights and registers of the case
    load_case(case_name == "" ? "random1" : case_name);
    if (cfg_weight_set != 0) error("the apb run needs a case on weights_a");
    load_weights(0, cfg_model_mask);
    expect_status(1'b0, 1'b0, 7'h00, "STATUS after a committed row");
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h0, 1'b1);
    slot_cursor = 0;
    row = busiest_model_row(0, slot_count - 1);
    $display("row rules on weight row %0d", row);

    // Commit with the mask incomplete
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    for (int word = 0; word < 6; word++) reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), ~weight_word(0, row, word));
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h0, 1'b1);
    expect_status(1'b0, 1'b1, 7'h3F, "STATUS after a refused commit");

    // A new row selection clears the staged words
    reg_write(ADDR_WEIGHT_DATA + 12'h18, 32'h0);
    expect_status(1'b0, 1'b1, 7'h7F, "STATUS with a full mask");
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    expect_status(1'b0, 1'b1, 7'h00, "STATUS after a new row selection");
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h0, 1'b1);

    // Rewritten words replace the staged ones
    for (int word = 0; word < 7; word++) reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), ~weight_word(0, row, word));
    for (int word = 0; word < 8; word++) reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), weight_word(0, row, word));
    expect_status(1'b0, 1'b0, 7'h00, "STATUS after a commit");
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, weight_word(0, row, 7), 1'b1);

    // Weight writes refused while ENABLE is set
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    for (int word = 0; word < 7; word++) reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), ~weight_word(0, row, word));
    set_thresholds(cfg_seed_min, cfg_score_min);
    set_enable(1'b1);
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h0, 1'b1);
    reg_write(ADDR_WEIGHT_DATA, 32'h0, 1'b1);
    reg_write(ADDR_WEIGHT_ROW, 32'(row + 1), 1'b1);
    expect_status(1'b0, 1'b1, 7'h7F, "STATUS after weight writes while enabled");
    reg_check(ADDR_WEIGHT_ROW, 32'(row), "WEIGHT_ROW after a refused write");

    // Events on the untouched weights, with a counter read while counting
    traffic_done = 1'b0;
    fork
      begin
        send_next(4);
        traffic_done = 1'b1;
      end
      apb_background(1'b1);
    join
    wait_drain();
    check_counters("after the first events");

    // Weight writes refused while an event is in flight with ENABLE clear
    ready_mode = READY_LOW;
    send_next(1);
    set_enable(1'b0);
    expect_status(1'b1, 1'b1, 7'h7F, "STATUS with an event held");
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, 32'h0, 1'b1);
    reg_write(ADDR_WEIGHT_ROW, 32'(row), 1'b1);
    expect_status(1'b1, 1'b1, 7'h7F, "STATUS after weight writes while busy");
    ready_mode = READY_ALWAYS;
    wait_drain();
    wait_not_busy();
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    expect_status(1'b0, 1'b1, 7'h00, "STATUS after the row selection");
    set_enable(1'b1);

    // SCORE_MIN written during an event affects the next ones only
    long_slot = next_long_slot(slot_cursor);
    if (long_slot < 0) begin
      error("the apb run needs events of 160 beats with taus");
      return;
    end
    slot_cursor = long_slot + 1;
    value = raised_threshold(long_slot, 1'b0);
    fork
      send_event(long_slot, 0, aborted);
      begin
        wait (cand_in_packet && cand_beat_count >= 2);
        reg_write(ADDR_SCORE_MIN, 32'(value));
        if (!cand_in_packet) error("SCORE_MIN write outlasted the event");
        dut_score_min = value;
      end
    join
    send_next(3);
    wait_drain();
    set_thresholds(cfg_seed_min, cfg_score_min);
    $display("SCORE_MIN %0d shortened %0d packets", value, packets_altered);
    altered = packets_altered;

    // SEED_PT_MIN likewise
    long_slot = next_long_slot(slot_cursor);
    if (long_slot < 0) begin
      error("the apb run needs events of 160 beats with taus");
      return;
    end
    slot_cursor = long_slot + 1;
    value = raised_threshold(long_slot, 1'b1);
    fork
      send_event(long_slot, 0, aborted);
      begin
        wait (cand_in_packet && cand_beat_count >= 2);
        reg_write(ADDR_SEED_PT_MIN, 32'(value));
        if (!cand_in_packet) error("SEED_PT_MIN write outlasted the event");
        dut_seed_min = value;
      end
    join
    send_next(3);
    wait_drain();
    set_thresholds(cfg_seed_min, cfg_score_min);
    $display("SEED_PT_MIN %0d shortened %0d packets", value, packets_altered - altered);

    // Both thresholds raised to their maximum during each of two consecutive
    // events, one in each descriptor. Each event has a tau scoring below 255,
    // which a value taken after the first beat would suppress.
    for (int round = 0; round < 2; round++) begin
      long_slot = next_long_slot(slot_cursor, 200);
      if (long_slot < 0 || lowest_tau(long_slot, 1'b0) > 254) begin
        error("the apb run needs events of 200 beats with taus scoring below 255");
        return;
      end
      slot_cursor = long_slot + 1;
      fork
        send_event(long_slot, 0, aborted);
        begin
          wait (cand_in_packet && cand_beat_count >= 2);
          reg_write(ADDR_SEED_PT_MIN, 32'h3FFF);
          reg_write(ADDR_SCORE_MIN, 32'hFF);
          if (!cand_in_packet) error("threshold writes outlasted the event");
          dut_seed_min = 16383;
          dut_score_min = 255;
        end
      join
      wait_drain();
      set_thresholds(cfg_seed_min, cfg_score_min);
    end

    // ENABLE cleared during a packet, which completes while the next one waits
    long_slot = next_long_slot(slot_cursor);
    if (long_slot < 0) begin
      error("the apb run needs events of 160 beats with taus");
      return;
    end
    slot_cursor = long_slot + 1;
    fork
      send_event(long_slot, 0, aborted);
      begin
        wait (cand_in_packet && cand_beat_count >= 2);
        reg_write(ADDR_CTRL, 32'h0);
        if (!cand_in_packet) error("CTRL write outlasted the event");
        enable_off = 1'b1;
      end
    join
    accepted = events_accepted;
    fork
      send_next(1);
      begin
        wait_cycles(600);
        if (events_accepted != accepted) error("event accepted with ENABLE clear");
        set_enable(1'b1);
      end
    join
    send_next(slot_count);
    wait_drain();
    check_counters("after the threshold changes");

    // A transfer that the core does not answer
    @(negedge core_clk);
    core_reset_assert();
    #200;
    apb_transfer(ADDR_ID, 1'b0, 32'h0, data, status);
    if (status != APB_ERROR) error($sformatf("APB read during core reset: status %0d, expected PSLVERR", status));
    if (apb_waits > SPEC_WAIT_LIMIT + 2)
      error($sformatf("APB read during core reset took %0d wait states", apb_waits));
    release_resets();
    reg_check(ADDR_CTRL, 32'h0, "CTRL after core reset");
    check_counters("after core reset");
  endtask

  // An event and an APB access in the first cycle after a core reset
  task automatic first_cycle_after_core_reset(int slot);
    bit aborted;
    fork
      send_event(slot, 0, aborted, 1'b1);
      begin
        reg_check(ADDR_CTRL, 32'h0, "CTRL in the first cycle after core reset", 1'b0, 1'b1);
        reg_check(ADDR_ID, ID_VALUE, "ID after core reset");
        reg_check(ADDR_SEED_PT_MIN, SEED_PT_MIN_RESET, "SEED_PT_MIN after core reset");
        reg_check(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN after core reset");
        reg_check(ADDR_WEIGHT_ROW, 32'h0, "WEIGHT_ROW after core reset");
        check_counters("after core reset");
        reg_check(ADDR_STATUS, 32'h0, "STATUS after core reset");
        configure();
      end
    join
    if (aborted) error("event after core reset was cut");
  endtask

  task automatic core_reset_now();
    core_reset_assert();
    #(RESET_HOLD_NS);
    wait_release_point();
    release_resets();
  endtask

  // Switch test_mode with both clocks low, so that the test clock mux gives
  // the pclk flops no extra edge
  task automatic set_test_mode(bit value);
    @(negedge pclk);
    @(negedge core_clk);
    #0.05;
    test_mode = value;
  endtask

  // A read of ID while both resets are held in test mode, driven on
  // core_clk because the APB flops run on it there. The interface must
  // answer, since its synchronized reset is held off, and apb_pready must
  // stay low, since presetn forces it at the port. apb_prdata is the only
  // output that shows the answer.
  task automatic read_in_test_mode();
    bit answered;
    if (apb_prdata === ID_VALUE) error("apb_prdata already holds ID before the read in test mode");
    apb_active = 1'b1;
    @(negedge core_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    @(negedge core_clk);
    apb_penable = 1'b1;
    answered = 1'b0;
    for (int wait_count = 0; wait_count < 40 && !answered; wait_count++) begin
      @(core_tick);
      if (apb_pready) error("apb_pready high while presetn is low in test mode");
      answered = apb_prdata === ID_VALUE;
    end
    @(negedge core_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_active = 1'b0;
    if (!answered)
      error($sformatf("no answer to a read with both resets held in test mode, apb_prdata %08h", apb_prdata));

    // Let the handshake return to idle before the clocks change again
    wait_cycles(20);
  endtask

  // In test mode the synchronized resets are held off, so both resets
  // asserted there must leave the registers, the counters and a packet
  // held at the output as they were, and the APB interface still answers.
  task automatic test_mode_resets(int slot);
    logic [31:0] data;
    bit aborted;
    ready_mode = READY_LOW;
    send_event(slot, 0, aborted);
    for (int wait_count = 0; !tau_tvalid && wait_count < 5000; wait_count++) @(core_tick);
    if (!tau_tvalid) error("no tau beat offered before the resets in test mode");
    reg_check(ADDR_CTRL, 32'h1, "CTRL before the resets in test mode");

    while (apb_lock) @(pclk_tick);
    apb_lock = 1'b1;
    set_test_mode(1'b1);
    wait_cycles(4);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_HOLD_NS);
    read_in_test_mode();
    #(RESET_HOLD_NS);
    wait_release_point();
    core_rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(8);
    set_test_mode(1'b0);
    apb_lock = 1'b0;

    reg_check(ADDR_CTRL, 32'h1, "CTRL after resets in test mode");
    reg_check(ADDR_SEED_PT_MIN, 32'(cfg_seed_min), "SEED_PT_MIN after resets in test mode");
    reg_check(ADDR_SCORE_MIN, 32'(cfg_score_min), "SCORE_MIN after resets in test mode");
    check_counters("after resets in test mode");
    reg_read(ADDR_STATUS, data);
    if (!data[0]) error("STATUS.BUSY clear after resets in test mode with a packet held");
    ready_mode = READY_ALWAYS;
    wait_drain();
    check_counters("after the packet held through resets in test mode");
  endtask

  task automatic test_core_reset();
    int target;
    int after;
    int half;
    bit aborted;
    setup_case(case_name == "" ? "random2" : case_name);
    slot_cursor = 0;
    send_next(3);

    // Reset inside a candidate packet
    target = next_slot_with(slot_cursor, 16, 1);
    after = next_slot_with(target + 1, 1, 1);
    if (target < 0 || after < 0) begin
      error("the core_reset run needs an event of 16 beats and one after it");
      return;
    end
    half = slot_beats[target] / 2;
    fork
      send_event(target, 0, aborted);
      begin
        wait (cand_in_packet && cand_beat_count >= half);
        @(negedge core_clk);
        if (!cand_tready) error("cand_tready low in mid-packet before the reset");
        #0.1;
        core_reset_now();
      end
    join
    if (!aborted) error("the candidate packet was not cut by the reset");
    first_cycle_after_core_reset(after);
    slot_cursor = after + 1;

    // Reset inside a tau packet, with the next event arriving
    target = next_slot_with(slot_cursor, 1, 2);
    after = target < 0 ? -1 : next_slot_with(target + 1, 1, 1);
    if (target < 0 || after < 0 || next_slot_with(after + 1, 1, 1) < 0) begin
      error("the core_reset run needs an event with a packet of 2 beats and two events after it");
      return;
    end
    send_next(target - slot_cursor);
    wait_drain();
    ready_mode = READY_MANUAL;
    tau_tready = 1'b0;
    send_event(target, 0, aborted);
    wait (tau_tvalid);
    @(negedge core_clk);
    tau_tready = 1'b1;
    @(negedge core_clk);
    tau_tready = 1'b0;
    if (!tau_in_packet) error("no tau packet in progress before the reset");
    fork
      send_event(after, 0, aborted);
      begin
        wait_cycles(20);

        // The next beat may come later, since a packet can have gaps
        for (int wait_count = 0; !tau_tvalid && wait_count < 5000; wait_count++) @(core_tick);
        @(negedge core_clk);
        if (!tau_tvalid) error("no second tau beat offered before the reset");
        #0.1;
        core_reset_now();
      end
    join
    ready_mode = READY_ALWAYS;
    first_cycle_after_core_reset(next_slot_with(after + 1, 1, 1));
    slot_cursor = next_slot_with(after + 1, 1, 1) + 1;

    // Resets in test mode with a packet held
    wait_drain();
    target = slot_cursor;
    while (target < slot_count && lowest_tau(target, 1'b0) < 0) target++;
    if (target >= slot_count) begin
      error("the core_reset run needs an event with taus for the test mode resets");
      return;
    end
    test_mode_resets(target);
    slot_cursor = target + 1;

    // The weights survived: the remaining events still match
    send_next(slot_count);
    wait_drain();
    check_counters("after the core resets");
  endtask

  // presetn in the first cycles of a transfer, which it must abandon
  task automatic apb_reset_in_transfer(logic [11:0] address, bit write, logic [31:0] data);
    logic [31:0] ignored;
    int status;
    fork
      apb_transfer(address, write, data, ignored, status);
      begin
        @(apb_setup_driven);
        repeat (random_range(0, 1)) @(posedge pclk);
        #(random_range(100, 4900) / 1000.0);
        apb_reset_assert();
        #(RESET_HOLD_NS);
        wait_release_point();
      end
    join
    if (status != APB_ABANDONED) error("APB transfer was not abandoned by presetn");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [7:0] models;
    int row;
    int count;

    // Events keep flowing while presetn cuts transfers
    load_case("random1");
    count = slot_count < 6 ? slot_count : 6;
    models = models_of_slots(0, count - 1);
    load_weights(cfg_weight_set, models);
    configure();
    traffic_done = 1'b0;
    fork
      begin
        send_slots(0, count - 1, GAPS_NONE);
        traffic_done = 1'b1;
      end
      begin
        for (int pulse = 0; pulse < 3; pulse++) begin
          wait_cycles(random_range(100, 900));
          apb_reset_in_transfer(pulse == 0 ? ADDR_SCORE_MIN : ADDR_EVENT_COUNT, pulse == 0, 32'(cfg_score_min));
          release_resets();
          reg_check(ADDR_SCORE_MIN, 32'(cfg_score_min), "SCORE_MIN in the first cycle after presetn", 1'b0, 1'b1);
          reg_check(ADDR_SEED_PT_MIN, 32'(cfg_seed_min), "SEED_PT_MIN after presetn");
          reg_check(ADDR_CTRL, 32'h1, "CTRL after presetn");
        end
      end
    join
    wait_drain();
    check_counters("after presetn with events flowing");

    // Reload from the other set, with presetn after word 3 of the first row
    load_case(case_name == "" ? "reload" : case_name);
    set_enable(1'b0);
    wait_not_busy();
    row = -1;
    for (int model = 7; model >= 0; model--) if (cfg_model_mask[model]) row = 32 * model;
    if (row < 0) begin
      error("reload case uses no model");
      return;
    end
    reg_write(ADDR_WEIGHT_ROW, 32'(row));
    for (int word = 0; word < 4; word++)
      reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), weight_word(cfg_weight_set, row, word));
    apb_reset_in_transfer(ADDR_WEIGHT_DATA + 12'h10, 1'b1, weight_word(cfg_weight_set, row, 4));
    release_resets();
    reg_read(ADDR_STATUS, data, 1'b0, 1'b1);
    if (data[1] !== 1'b1 || (data[14:8] !== 7'h0F && data[14:8] !== 7'h1F))
      error($sformatf("STATUS %08h after presetn in a row, expected ROW_VALID and words 0 to 3 or 4", data));
    reg_write(ADDR_WEIGHT_DATA + 12'h1C, weight_word(cfg_weight_set, row, 7), 1'b1);
    load_weights(cfg_weight_set, cfg_model_mask);

    // The reloaded case, with presetn once more under traffic
    configure();
    traffic_done = 1'b0;
    fork
      begin
        send_slots(0, slot_count - 1, GAPS_NONE);
        traffic_done = 1'b1;
      end
      begin
        wait_cycles(random_range(300, 2000));
        apb_reset_in_transfer(ADDR_TAU_COUNT, 1'b0, 32'h0);
        release_resets();
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after presetn", 1'b0, 1'b1);
        apb_background(1'b1);
      end
    join
    wait_drain();
    check_counters("after the reload");
  endtask

  // Traffic from the cursor on, wrapping round the case, until stopped
  task automatic traffic_until_done();
    bit aborted;
    while (!traffic_done) begin
      if (random_range(0, 99) >= 50) wait_cycles(random_range(0, 300));
      if (traffic_done) break;
      send_event(slot_cursor, 0, aborted);
      slot_cursor = (slot_cursor + 1) % slot_count;
      if (aborted) wait (core_rst_n);
    end
  endtask

  task automatic test_resets();
    int target;
    int after;
    bit aborted;
    int length;
    int status;
    int previous;
    logic [31:0] data;
    logic [31:0] returned;
    bit core;
    bit apb;
    bit write;
    setup_case(case_name == "" ? "random2" : case_name);

    // Both resets together in mid-event, then an event and an access in the first cycle
    target = next_slot_with(0, 16, 1);
    after = target < 0 ? -1 : next_slot_with(target + 1, 1, 1);
    if (target < 0 || after < 0) begin
      error("the resets run needs an event of 16 beats and one after it");
      return;
    end
    fork
      send_event(target, 0, aborted);
      begin
        wait (cand_in_packet && cand_beat_count >= 8);
        @(negedge core_clk);
        #0.1;
        core_reset_assert();
        apb_reset_assert();
        #(RESET_HOLD_NS);
        wait_release_point();
        release_resets();
      end
    join
    first_cycle_after_core_reset(after);
    slot_cursor = after + 1;

    // Both resets together, then each alone, at the minimum length from a random point
    for (int round = 0; round < 7; round++) begin
      core = round == 0 || round % 2 == 1;
      apb = round == 0 || round % 2 == 0;
      traffic_done = 1'b0;
      fork
        traffic_until_done();
        apb_background(1'b0);
        begin
          wait_cycles(random_range(100, 1500));
          reset_at_random_phase(core, apb, RESET_HOLD_NS);
          if (core) configure();
          wait_cycles(random_range(0, 500));
          traffic_done = 1'b1;
        end
      join
      wait_drain();
      check_counters($sformatf("after reset round %0d", round));
    end

    // Length of a plain transfer
    apb_transfer(ADDR_ID, 1'b0, 32'h0, data, status);
    length = apb_waits + 2;
    $display("a plain transfer spans %0d pclk edges", length);

    // Each reset in each pclk cycle of a write and then of a read, followed
    // by a transfer in the first cycle after it that must complete normally.
    // Cycle 0 ends at the setup edge and cycle k at the k-th edge after it.
    previous = cfg_score_min;
    for (int kind = 0; kind < 4; kind++) begin
      apb = kind % 2 == 0;
      write = kind < 2;
      for (int offset = 0; offset <= length + 3; offset++) begin
        int value;
        value = 100 + offset + 10 * kind;
        fork
          apb_transfer(ADDR_SCORE_MIN, write, 32'(value), returned, status);
          begin
            @(apb_setup_driven);
            if (offset == 0) begin
              #(random_range(100, 4800) / 1000.0);
            end else begin
              repeat (offset) @(posedge pclk);
              #(random_range(100, 9800) / 1000.0);
            end
            if (apb) apb_reset_assert();
            else core_reset_assert();
            #(RESET_HOLD_NS);
            wait_release_point();
          end
        join
        if (apb && status != APB_ABANDONED && offset < length - 1)
          error($sformatf("transfer completed through presetn in its cycle %0d", offset));
        if (!apb && status == APB_ABANDONED)
          error($sformatf("transfer abandoned at core reset in its cycle %0d", offset));

        // A read that completes returns the value from before the reset,
        // and one that the core never answered ends with PSLVERR and zero
        if (!write && status == APB_OK && returned != 32'(previous))
          error($sformatf("read of SCORE_MIN returned %0d through a reset in its cycle %0d, expected %0d",
                          returned, offset, previous));
        if (!write && status == APB_ERROR && returned != 32'h0)
          error($sformatf("read ended with PSLVERR and data %08h through a reset in its cycle %0d", returned, offset));
        release_resets();
        reg_check(ADDR_ID, ID_VALUE, $sformatf("ID in the first cycle after reset in transfer cycle %0d", offset),
                  1'b0, 1'b1);

        // An interrupted write may or may not take effect
        reg_read(ADDR_SCORE_MIN, data);
        if (data != 32'(apb ? previous : SCORE_MIN_RESET) && !(write && data == 32'(value)))
          error($sformatf("SCORE_MIN %0d after a reset in transfer cycle %0d", data, offset));
        previous = int'(data);
      end
    end

    // Weights and registers still serve the case
    configure();
    traffic_done = 1'b0;
    send_next(slot_count);
    wait_drain();
    check_counters("after the reset sweep");
  endtask

  // Main sequence
  // The design's own assertions stay off until the power-on reset has
  // acted. From a random start the crossbar's fetch-bound check sees
  // random grants in its pipeline and fires in the first cycles.
  initial begin : main
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random_word());
    pclk_offset_ns = random_range(0, 9999) / 1000.0;
    options_read = 1'b1;
    $display("test %s, seed %0d, core_clk %0.3f ns, pclk offset %0.3f ns",
             test_name, seed, core_period_ns, pclk_offset_ns);
    load_weight_files();

    // Power-on reset of both domains at the minimum length
    #(RESET_HOLD_NS);
    wait_release_point();
    release_resets();
    $asserton;
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "corner": test_corner();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "resets": test_resets();
      default: error({"unknown test ", test_name});
    endcase

    wait_drain();
    $display("events accepted %0d, packets checked %0d, cut by reset %0d, core resets %0d, apb resets %0d, most APB wait states %0d",
             events_accepted, packets_checked, packets_cut, core_resets, apb_resets, apb_max_waits);
    if (packets_checked == 0) error("no packet was checked");
    if (events_accepted != packets_checked + packets_cut)
      error($sformatf("%0d events accepted but %0d packets checked and %0d cut",
                      events_accepted, packets_checked, packets_cut));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
