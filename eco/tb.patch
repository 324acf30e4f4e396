diff -ru a/tb/tau_engine_tb.sv b/tb/tau_engine_tb.sv
--- a/tb/tau_engine_tb.sv
+++ b/tb/tau_engine_tb.sv
@@ -26,8 +26,12 @@
   localparam int MAX_IN_FLIGHT = 2;
   localparam int EVENT_PERIOD = 1062;
   localparam real RESET_HOLD_NS = 80.0;
-  localparam int SPEC_WAIT_LIMIT = 8;
-  localparam int APB_WAIT_LIMIT = 24;
+  localparam int SPEC_WAIT_LIMIT = 16;
+  localparam int APB_WAIT_LIMIT = SPEC_WAIT_LIMIT;
+  localparam int ISSUE_LIMIT = 6;
+  localparam int LATE_REQUEST_WAITS = 15;
+  localparam real PCLK_PERIOD_NS = 10.0;
+  localparam real SLOWEST_CORE_NS = 10.0;
   localparam int MAX_ERRORS = 5;
 
   localparam int APB_OK = 0;
@@ -129,6 +133,11 @@
   event pclk_tick;
   longint cycle = 0;
 
+  // A stop holds core_clk low from the next falling edge on, and the first
+  // rising edge after a restart comes one low phase of the new period later.
+  bit core_clock_stopped = 1'b0;
+  bit core_clock_held = 1'b0;
+
   // Monitors sample at a tick 1 ps before each rising edge and drivers
   // change inputs on the falling edge, which keeps the bench free of races
   // with the design's own edges.
@@ -136,10 +145,18 @@
     int high_ps;
     int low_ps;
     wait (options_read);
-    high_ps = int'(core_period_ns * 500.0);
-    low_ps = int'(core_period_ns * 1000.0) - high_ps;
     forever begin
+      high_ps = int'(core_period_ns * 500.0);
+      low_ps = int'(core_period_ns * 1000.0) - high_ps;
       #((low_ps - 1) / 1000.0);
+      if (core_clock_stopped) begin
+        core_clock_held = 1'b1;
+        wait (!core_clock_stopped);
+        core_clock_held = 1'b0;
+        high_ps = int'(core_period_ns * 500.0);
+        low_ps = int'(core_period_ns * 1000.0) - high_ps;
+        #((low_ps - 1) / 1000.0);
+      end
       cycle = cycle + 1;
       -> core_tick;
       #0.001;
@@ -149,11 +166,14 @@
     end
   end
 
+  longint pclk_cycle = 0;
+
   initial begin : apb_clock
     wait (options_read);
     #(pclk_offset_ns);
     forever begin
       #4.999;
+      pclk_cycle = pclk_cycle + 1;
       -> pclk_tick;
       #0.001;
       pclk = 1'b1;
@@ -608,22 +628,35 @@
   endtask
 
   // Release time on a core_clk falling edge that is not within 50 ps of a
-  // pclk edge, so that both inputs can be driven at once for the first cycle
+  // pclk edge, so that both inputs can be driven at once for the first cycle.
+  // A slow core_clk in a fixed phase with pclk may never give one, and then
+  // 100 ps after its falling edge is far enough from both clocks.
   task automatic wait_release_point();
     real phase;
-    forever begin
+    for (int tries = 0; ; tries++) begin
       @(negedge core_clk);
       phase = $realtime - pclk_offset_ns;
       phase = phase - 5.0 * $floor(phase / 5.0);
       if (phase > 0.05 && phase < 4.95) break;
+      if (tries >= 3 && core_period_ns > 1.0) begin
+        #0.1;
+        break;
+      end
     end
   endtask
 
   // APB master
   int apb_waits = 0;
   int apb_max_waits = 0;
+  int apb_idle_cycles = 0;
+  longint apb_end_edge = -100;
   event apb_setup_driven;
 
+  // Cleared while core_clk is stopped or restarted, when an answer may meet
+  // the wait limit
+  bit clock_steady = 1'b1;
+  bit wait_bound_on = 1'b0;
+
   // One process drives every transfer, so that the transfer code exists once
   logic [11:0] request_address = '0;
   bit request_write = 1'b0;
@@ -651,6 +684,7 @@
         apb_pwdata = request_write ? request_data : 32'h0;
         -> apb_setup_driven;
         @(pclk_tick);
+        apb_idle_cycles = int'(pclk_cycle - apb_end_edge) - 1;
         if (presetn) begin
           @(negedge pclk);
           if (presetn) begin
@@ -678,8 +712,10 @@
         apb_penable = 1'b0;
       end
       apb_waits = waits;
+      apb_end_edge = pclk_cycle;
       last_progress_ns = $realtime;
       if (reply_status != APB_ABANDONED && waits > apb_max_waits) apb_max_waits = waits;
+      if (reply_status != APB_ABANDONED) check_transfer_end(waits);
       apb_active = 1'b0;
       apb_replies = apb_requests;
     end
@@ -700,6 +736,67 @@
     apb_lock = 1'b0;
   endtask
 
+  // Wait-state bounds at the running core_clk period. A change crosses a
+  // two-flop synchronizer and is acted on at the third edge of the
+  // receiving clock after it. The core answers 3 cycles after REQ, or 5 for
+  // a weight write, and a new request waits for the previous ACK to fall,
+  // which comes 3 core cycles after REQ falls.
+  function automatic int crossing_edges(int core_cycles);
+    return int'($floor(real'(core_cycles) * core_period_ns / PCLK_PERIOD_NS)) + 3;
+  endfunction
+
+  function automatic bit weight_write(logic [11:0] address, bit write);
+    return write && (address[11:2] == ADDR_WEIGHT_ROW[11:2] || address[11:5] == ADDR_WEIGHT_DATA[11:5]);
+  endfunction
+
+  function automatic int wait_bound(bit weight, int idle_cycles);
+    int issue;
+    issue = crossing_edges(3) - 2 - idle_cycles;
+    if (issue < 0) issue = 0;
+    return issue + crossing_edges(weight ? 5 : 3);
+  endfunction
+
+  // Longest waits by core_clk period and kind of transfer: a register
+  // access or a weight write, back to back, after a gap shorter than the
+  // handshake's return to rest, or at rest
+  localparam int PERIODS = 5;
+  localparam int KINDS = 6;
+  real traffic_periods [PERIODS] = '{0.941, 1.537, 2.973, 6.089, 10.0};
+  int period_index = 0;
+  int longest_wait [PERIODS][KINDS];
+  int longest_bound [PERIODS][KINDS];
+  int kind_count [PERIODS][KINDS];
+
+  function automatic int transfer_kind(bit weight, int idle_cycles);
+    int gap;
+    gap = idle_cycles == 0 ? 0 : (idle_cycles < crossing_edges(3) - 2 ? 1 : 2);
+    return 3 * int'(weight) + gap;
+  endfunction
+
+  // Rules of every completed transfer
+  function automatic void check_transfer_end(int waits);
+    string what;
+    bit weight;
+    int bound;
+    int kind;
+    what = $sformatf("APB %s of %03h", pick(request_write, "write", "read"), request_address);
+    if (reply_status == APB_ERROR && waits == SPEC_WAIT_LIMIT && reply_data !== 32'h0)
+      error($sformatf("%s ended at the wait limit with apb_prdata %08h", what, reply_data));
+    if (reply_status == APB_OK && waits >= SPEC_WAIT_LIMIT && clock_steady)
+      error($sformatf("%s completed without PSLVERR at the wait limit", what));
+    if (!wait_bound_on) return;
+
+    weight = weight_write(request_address, request_write);
+    bound = wait_bound(weight, apb_idle_cycles);
+    kind = transfer_kind(weight, apb_idle_cycles);
+    if (waits > bound)
+      error($sformatf("%s took %0d wait states at core_clk %0.3f ns after %0d idle cycles, at most %0d",
+                      what, waits, core_period_ns, apb_idle_cycles, bound));
+    kind_count[period_index][kind]++;
+    if (waits > longest_wait[period_index][kind]) longest_wait[period_index][kind] = waits;
+    if (bound > longest_bound[period_index][kind]) longest_bound[period_index][kind] = bound;
+  endfunction
+
   task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0, bit immediate = 1'b0);
     logic [31:0] ignored;
     int status;
@@ -1447,8 +1544,9 @@
     #200;
     apb_transfer(ADDR_ID, 1'b0, 32'h0, data, status);
     if (status != APB_ERROR) error($sformatf("APB read during core reset: status %0d, expected PSLVERR", status));
-    if (apb_waits > SPEC_WAIT_LIMIT + 2)
-      error($sformatf("APB read during core reset took %0d wait states", apb_waits));
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("APB read during core reset took %0d wait states, expected %0d", apb_waits, SPEC_WAIT_LIMIT));
+    if (data !== 32'h0) error($sformatf("APB read during core reset returned %08h with PSLVERR", data));
     release_resets();
     reg_check(ADDR_CTRL, 32'h0, "CTRL after core reset");
     check_counters("after core reset");
@@ -1753,14 +1851,8 @@
     int target;
     int after;
     bit aborted;
-    int length;
-    int status;
-    int previous;
-    logic [31:0] data;
-    logic [31:0] returned;
     bit core;
     bit apb;
-    bit write;
     setup_case(case_name == "" ? "random2" : case_name);
 
     // Both resets together in mid-event, then an event and an access in the first cycle
@@ -1806,6 +1898,26 @@
       check_counters($sformatf("after reset round %0d", round));
     end
 
+    reset_in_each_cycle(cfg_score_min);
+
+    // Weights and registers still serve the case
+    configure();
+    traffic_done = 1'b0;
+    send_next(slot_count);
+    wait_drain();
+    check_counters("after the reset sweep");
+  endtask
+
+  // Each reset in each pclk cycle of a write and then of a read of
+  // SCORE_MIN, which holds the given value at the start
+  task automatic reset_in_each_cycle(int previous);
+    int length;
+    int status;
+    logic [31:0] data;
+    logic [31:0] returned;
+    bit apb;
+    bit write;
+
     // Length of a plain transfer
     apb_transfer(ADDR_ID, 1'b0, 32'h0, data, status);
     length = apb_waits + 2;
@@ -1814,7 +1926,6 @@
     // Each reset in each pclk cycle of a write and then of a read, followed
     // by a transfer in the first cycle after it that must complete normally.
     // Cycle 0 ends at the setup edge and cycle k at the k-th edge after it.
-    previous = cfg_score_min;
     for (int kind = 0; kind < 4; kind++) begin
       apb = kind % 2 == 0;
       write = kind < 2;
@@ -1841,6 +1952,8 @@
           error($sformatf("transfer completed through presetn in its cycle %0d", offset));
         if (!apb && status == APB_ABANDONED)
           error($sformatf("transfer abandoned at core reset in its cycle %0d", offset));
+        if (!apb && status == APB_ERROR && apb_waits != SPEC_WAIT_LIMIT)
+          error($sformatf("PSLVERR after %0d wait states at core reset in transfer cycle %0d", apb_waits, offset));
 
         // A read that completes returns the value from before the reset,
         // and one that the core never answered ends with PSLVERR and zero
@@ -1860,13 +1973,590 @@
         previous = int'(data);
       end
     end
+  endtask
 
-    // Weights and registers still serve the case
-    configure();
+  // APB at other core_clk periods
+  task automatic pclk_cycles(int count);
+    repeat (count) @(pclk_tick);
+  endtask
+
+  // 3 core and 3 pclk cycles after the last change of REQ at the slowest
+  // core_clk, with margin
+  task automatic apb_rest();
+    pclk_cycles(8);
+  endtask
+
+  // A new core_clk period in a random phase with pclk, set only while the
+  // handshake is at rest. Aligned, or in one case of three when not told,
+  // the next core_clk edge falls on a pclk edge, where each synchronizer
+  // misses the other side's change by a full period and the counts are
+  // the worst.
+  localparam int PHASE_RANDOM = 0;
+  localparam int PHASE_ALIGNED = 1;
+  localparam int PHASE_ANY = 2;
+
+  task automatic set_core_clock(real period_ns, int phase = PHASE_ANY);
+    int low_ps;
+    bit aligned;
+    core_clock_stopped = 1'b1;
+    wait (core_clock_held);
+    low_ps = int'(period_ns * 1000.0) - int'(period_ns * 500.0);
+    aligned = phase == PHASE_ALIGNED;
+    if (phase == PHASE_ANY) aligned = random_range(0, 2) == 0;
+    if (aligned) begin
+      @(posedge pclk);
+      #(PCLK_PERIOD_NS - low_ps / 1000.0);
+    end else begin
+      #(random_range(0, 9999) / 1000.0);
+    end
+    core_period_ns = period_ns;
+    core_clock_stopped = 1'b0;
+  endtask
+
+  // Registers written and read back in random order, half of the transfers
+  // back to back and the rest after 1 to 5 idle cycles
+  task automatic register_traffic(int transfers);
+    logic [31:0] word;
+    int seed_value;
+    int score_value;
+    reg_read(ADDR_SEED_PT_MIN, word);
+    seed_value = int'(word);
+    reg_read(ADDR_SCORE_MIN, word);
+    score_value = int'(word);
+    for (int transfer = 0; transfer < transfers; transfer++) begin
+      int gap;
+      gap = random_range(0, 9);
+      pclk_cycles(gap < 5 ? 0 : gap - 4);
+      if (transfer % 8 == 7) begin
+        apb_rest();
+        set_core_clock(core_period_ns);
+      end
+      word = random_word();
+      case (random_range(0, 5))
+        0: begin
+          reg_write(ADDR_SEED_PT_MIN, word);
+          seed_value = int'(word[13:0]);
+        end
+        1: begin
+          reg_write(ADDR_SCORE_MIN, word);
+          score_value = int'(word[7:0]);
+        end
+        2: reg_check(ADDR_SEED_PT_MIN, 32'(seed_value), "SEED_PT_MIN in APB traffic");
+        3: reg_check(ADDR_SCORE_MIN, 32'(score_value), "SCORE_MIN in APB traffic");
+        4: reg_check(ADDR_ID, ID_VALUE, "ID in APB traffic");
+        default: reg_check(ADDR_CTRL, {31'h0, !enable_off}, "CTRL in APB traffic");
+      endcase
+    end
+    reg_check(ADDR_SEED_PT_MIN, 32'(seed_value), "SEED_PT_MIN after APB traffic");
+    reg_check(ADDR_SCORE_MIN, 32'(score_value), "SCORE_MIN after APB traffic");
+  endtask
+
+  // A whole row, committed first with wrong words and gaps between them,
+  // then with its own words back to back. The events after it show that
+  // the second commit took effect.
+  task automatic weight_row_traffic(int row);
+    set_enable(1'b0);
+    wait_not_busy();
+    apb_rest();
+    reg_write(ADDR_WEIGHT_ROW, 32'(row));
+    for (int word = 0; word < 8; word++) begin
+      pclk_cycles(random_range(0, 6));
+      reg_write(ADDR_WEIGHT_DATA + 12'(4 * word), ~weight_word(cfg_weight_set, row, word));
+    end
+    expect_status(1'b0, 1'b0, 7'h00, "STATUS after a wrong row was committed");
+    load_row(cfg_weight_set, row);
+    expect_status(1'b0, 1'b0, 7'h00, "STATUS after the row was committed");
+    reg_check(ADDR_WEIGHT_ROW, 32'(row), "WEIGHT_ROW after the commit");
+    set_thresholds(cfg_seed_min, cfg_score_min);
+    set_enable(1'b1);
+  endtask
+
+  task automatic counter_reads_back_to_back();
+    while (!traffic_done) begin
+      case (random_range(0, 3))
+        0: check_live_counter(ADDR_EVENT_COUNT);
+        1: check_live_counter(ADDR_TAU_COUNT);
+        2: check_live_counter(ADDR_DROPPED_BEATS);
+        default: check_live_busy();
+      endcase
+    end
+  endtask
+
+  task automatic event_traffic(int first, int last);
     traffic_done = 1'b0;
-    send_next(slot_count);
+    fork
+      begin
+        send_slots(first, last, GAPS_NONE);
+        traffic_done = 1'b1;
+      end
+      counter_reads_back_to_back();
+    join
     wait_drain();
-    check_counters("after the reset sweep");
+    check_counters($sformatf("after the events at core_clk %0.3f ns", core_period_ns));
+  endtask
+
+  // Worst counts of the wait-state table, at 941 ps and at 10 ns, for a
+  // register access and a weight write, at rest and back to back
+  localparam int TABLE_FAST [4] = '{3, 3, 4, 4};
+  localparam int TABLE_SLOW [4] = '{6, 8, 10, 12};
+
+  task automatic report_waits();
+    string kind_name [KINDS];
+    kind_name = '{"register access back to back", "register access after a short gap", "register access at rest",
+                  "weight write back to back", "weight write after a short gap", "weight write at rest"};
+    for (int index = 0; index < PERIODS; index++) begin
+      int longest;
+      longest = 0;
+      for (int kind = 0; kind < KINDS; kind++)
+        if (longest_wait[index][kind] > longest) longest = longest_wait[index][kind];
+      $display("core_clk %0.3f ns: longest wait %0d wait states", traffic_periods[index], longest);
+      for (int kind = 0; kind < KINDS; kind++) begin
+        if (kind_count[index][kind] > 0)
+          $display("  %s: longest %0d over %0d transfers, bound %0d", kind_name[kind], longest_wait[index][kind],
+                   kind_count[index][kind], longest_bound[index][kind]);
+        else if (kind % 3 != 1)
+          error($sformatf("no %s at core_clk %0.3f ns", kind_name[kind], traffic_periods[index]));
+      end
+    end
+
+    // Table rows: register at rest, weight at rest, register and weight back to back
+    for (int row = 0; row < 4; row++) begin
+      int kind;
+      kind = row == 0 ? 2 : row == 1 ? 5 : row == 2 ? 0 : 3;
+      if (longest_wait[0][kind] > TABLE_FAST[row])
+        error($sformatf("%s took %0d wait states at 941 ps, the table gives %0d", kind_name[kind],
+                        longest_wait[0][kind], TABLE_FAST[row]));
+      if (longest_wait[PERIODS - 1][kind] > TABLE_SLOW[row])
+        error($sformatf("%s took %0d wait states at 10 ns, the table gives %0d", kind_name[kind],
+                        longest_wait[PERIODS - 1][kind], TABLE_SLOW[row]));
+    end
+  endtask
+
+  // Registers, a weight row and events with counter reads at each period,
+  // every transfer held to the bound of its period and kind
+  task automatic test_apb_periods();
+    int row;
+    watchdog_ns = 400000.0;
+    foreach (longest_wait[index, kind]) begin
+      longest_wait[index][kind] = -1;
+      longest_bound[index][kind] = 0;
+      kind_count[index][kind] = 0;
+    end
+    load_case(case_name == "" ? "random2" : case_name);
+    if (slot_count < 4 * PERIODS) error($sformatf("the apb_periods run needs %0d slots", 4 * PERIODS));
+
+    // The weights, loaded at the slowest period
+    wait_bound_on = 1'b1;
+    period_index = PERIODS - 1;
+    set_core_clock(traffic_periods[PERIODS - 1], PHASE_ALIGNED);
+    load_weights(cfg_weight_set, models_of_slots(0, 4 * PERIODS - 1));
+    configure();
+    row = busiest_model_row(0, 4 * PERIODS - 1);
+
+    for (int index = 0; index < PERIODS; index++) begin
+      apb_rest();
+      period_index = index;
+      set_core_clock(traffic_periods[index], PHASE_ALIGNED);
+      register_traffic(40);
+      apb_rest();
+      set_core_clock(traffic_periods[index]);
+      weight_row_traffic(row + index);
+      apb_rest();
+      set_core_clock(traffic_periods[index]);
+      event_traffic(4 * index, 4 * index + 3);
+    end
+    wait_bound_on = 1'b0;
+    report_waits();
+  endtask
+
+  function automatic string pick(bit condition, string when_true, string when_false);
+    return condition ? when_true : when_false;
+  endfunction
+
+  function automatic string outcome_name(int status);
+    string name;
+    name = "abandoned";
+    if (status == APB_OK) name = "OKAY";
+    if (status == APB_ERROR) name = "PSLVERR";
+    return name;
+  endfunction
+
+  // A write with core_rst_n asserted before its setup phase and released
+  // at the given time after the setup phase ends
+  task automatic write_across_core_reset(logic [11:0] address, real release_ns, int value, output int status,
+                                         output int waits);
+    logic [31:0] ignored;
+    real negedge_ns;
+    real setup_ns;
+    int lead;
+    @(negedge pclk);
+    negedge_ns = $realtime;
+    #(random_range(100, 4000) / 1000.0);
+    core_reset_assert();
+    lead = 2;
+    while (negedge_ns + PCLK_PERIOD_NS * lead + PCLK_PERIOD_NS / 2.0 + release_ns < $realtime + RESET_HOLD_NS) lead++;
+    setup_ns = negedge_ns + PCLK_PERIOD_NS * lead + PCLK_PERIOD_NS / 2.0;
+    fork
+      begin
+        repeat (lead) @(negedge pclk);
+        #0.1;
+        apb_transfer(address, 1'b1, 32'(value), ignored, status, 1'b1);
+        waits = apb_waits;
+      end
+      begin
+        #(setup_ns + release_ns - $realtime);
+        core_rst_n = 1'b1;
+        reset_epoch++;
+      end
+    join
+  endtask
+
+  // The release swept so that REQ rises at each wait count in turn, and
+  // past ISSUE_LIMIT, for a write of SCORE_MIN or of WEIGHT_ROW. A write
+  // completes if and only if it took effect. REQ rises at the end of the
+  // access cycle of wait count 6 at the latest, and READY reaches the
+  // issue logic at least two edges of each clock after the release, so a
+  // later release can only end at the limit.
+  task automatic issue_limit_sweep(real period_ns, int phase, bit weight, real first_ns, real last_ns, real step_ns);
+    logic [11:0] address;
+    logic [31:0] reset_value;
+    int status;
+    int waits;
+    int okay;
+    int refused;
+    int longest;
+    int points;
+    string what;
+    logic [31:0] data;
+    address = weight ? ADDR_WEIGHT_ROW : ADDR_SCORE_MIN;
+    reset_value = weight ? 32'h0 : SCORE_MIN_RESET;
+    what = pick(weight, "weight write", "register write");
+    apb_rest();
+    set_core_clock(period_ns, phase);
+    okay = 0;
+    refused = 0;
+    longest = -1;
+    points = int'((last_ns - first_ns) / step_ns) + 1;
+    for (int point = 0; point < points; point++) begin
+      real release_ns;
+      int value;
+      bit performed;
+      release_ns = first_ns + step_ns * point;
+      value = 1 + point % 120;
+      write_across_core_reset(address, release_ns, value, status, waits);
+      apb_rest();
+      reg_read(address, data);
+      performed = data == 32'(value);
+      $display("core_clk %0.3f ns, %s, core_rst_n released %0.2f ns after the setup phase: %s after %0d wait states%s",
+               period_ns, what, release_ns, outcome_name(status), waits, pick(performed, ", written", ""));
+      if (!performed && data != reset_value)
+        error($sformatf("%03h holds %0d after a write of %0d across a core reset", address, data, value));
+      if (status == APB_OK) begin
+        okay++;
+        if (waits > longest) longest = waits;
+        if (!performed) error($sformatf("%s across a core reset completed without PSLVERR but did not take effect", what));
+        if (waits > LATE_REQUEST_WAITS)
+          error($sformatf("%s across a core reset completed after %0d wait states, more than %0d",
+                          what, waits, LATE_REQUEST_WAITS));
+      end else if (status == APB_ERROR) begin
+        refused++;
+        if (performed) error($sformatf("%s across a core reset ended with PSLVERR but took effect", what));
+        if (waits != SPEC_WAIT_LIMIT)
+          error($sformatf("%s across a core reset ended with PSLVERR after %0d wait states", what, waits));
+      end else begin
+        error($sformatf("%s across a core reset was abandoned", what));
+      end
+
+      if (release_ns + 3.0 * period_ns + 3.0 * PCLK_PERIOD_NS < (ISSUE_LIMIT + 1) * PCLK_PERIOD_NS && status != APB_OK)
+        error($sformatf("no answer to a %s with core_rst_n released %0.2f ns after the setup phase", what, release_ns));
+      if (release_ns > (ISSUE_LIMIT + 1) * PCLK_PERIOD_NS - 2.0 * period_ns - 2.0 * PCLK_PERIOD_NS && status == APB_OK)
+        error($sformatf("%s performed with core_rst_n released %0.2f ns after the setup phase, too late for ISSUE_LIMIT",
+                        what, release_ns));
+    end
+    if (okay == 0 || refused == 0)
+      error($sformatf("release sweep at %0.3f ns gave %0d OKAY and %0d PSLVERR", period_ns, okay, refused));
+    $display("core_clk %0.3f ns: %0d of %s across a core reset completed, longest %0d wait states (at most %0d), %0d ended at the limit",
+             period_ns, okay, what, longest, LATE_REQUEST_WAITS, refused);
+  endtask
+
+  // First pclk cycle after core_rst_n is released, from the table
+  function automatic int after_core_reset_bound(bit weight);
+    if (core_period_ns < 1.0) return 5;
+    return weight ? 13 : 11;
+  endfunction
+
+  // core_rst_n held through a write and a read: both end at the limit and
+  // nothing is written. The first access after the release completes, in
+  // the release's own pclk cycle or in the next one.
+  task automatic transfers_in_core_reset(real period_ns, bit next_cycle, bit weight, int phase);
+    logic [31:0] data;
+    apb_rest();
+    set_core_clock(period_ns, phase);
+    reg_write(ADDR_SCORE_MIN, 32'h33);
+    @(negedge core_clk);
+    #(random_range(20, 400) / 1000.0);
+    core_reset_assert();
+    pclk_cycles(random_range(0, 8));
+    reg_write(ADDR_SCORE_MIN, 32'h44, 1'b1);
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("write during core reset ended after %0d wait states", apb_waits));
+    reg_read(ADDR_SEED_PT_MIN, data, 1'b1);
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("read during core reset ended after %0d wait states", apb_waits));
+    wait_release_point();
+    core_rst_n = 1'b1;
+    reset_epoch++;
+    if (next_cycle) @(posedge pclk);
+    if (weight) begin
+      reg_write(ADDR_WEIGHT_ROW, 32'h21, 1'b0, !next_cycle);
+    end else begin
+      reg_check(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN in the first access after core reset", 1'b0, !next_cycle);
+    end
+    if (next_cycle && apb_waits > after_core_reset_bound(weight))
+      error($sformatf("%s in the first pclk cycle after core reset took %0d wait states at core_clk %0.3f ns, the table gives %0d",
+                      pick(weight, "weight write", "register read"), apb_waits, period_ns, after_core_reset_bound(weight)));
+    if (!next_cycle && apb_waits > LATE_REQUEST_WAITS)
+      error($sformatf("access in the cycle of the core reset release took %0d wait states", apb_waits));
+    if (next_cycle)
+      $display("core_clk %0.3f ns: %s with its setup phase in the first pclk cycle after core reset took %0d wait states",
+               period_ns, pick(weight, "weight write", "register read"), apb_waits);
+    else
+      $display("core_clk %0.3f ns: %s with its setup phase in the pclk cycle of the core reset release took %0d wait states",
+               period_ns, pick(weight, "weight write", "register read"), apb_waits);
+    reg_check(ADDR_SCORE_MIN, SCORE_MIN_RESET, "SCORE_MIN after a write during core reset");
+    if (weight) expect_status(1'b0, 1'b1, 7'h00, "STATUS after a row selection in the first cycle after core reset");
+  endtask
+
+  // presetn alone at its minimum length, then an access with its setup
+  // phase in the first pclk cycle after the release
+  task automatic access_after_apb_reset(real period_ns, bit weight, int phase);
+    logic [31:0] data;
+    int bound;
+    apb_rest();
+    set_core_clock(period_ns, phase);
+    reg_read(ADDR_SCORE_MIN, data);
+    @(negedge pclk);
+    #(random_range(100, 4000) / 1000.0);
+    apb_reset_assert();
+    #(RESET_HOLD_NS);
+    wait_release_point();
+    presetn = 1'b1;
+    reset_epoch++;
+    @(posedge pclk);
+    if (weight) reg_write(ADDR_WEIGHT_ROW, 32'h22);
+    else reg_check(ADDR_SCORE_MIN, data, "SCORE_MIN in the first access after presetn");
+    bound = core_period_ns < 1.0 ? 5 : weight ? 10 : 8;
+    $display("core_clk %0.3f ns: %s with its setup phase in the first pclk cycle after presetn took %0d wait states",
+             period_ns, pick(weight, "weight write", "register read"), apb_waits);
+    if (apb_waits > bound)
+      error($sformatf("%s in the first pclk cycle after presetn took %0d wait states at core_clk %0.3f ns, the table gives %0d",
+                      pick(weight, "weight write", "register read"), apb_waits, period_ns, bound));
+    if (weight) reg_check(ADDR_WEIGHT_ROW, 32'h22, "WEIGHT_ROW after a write in the first cycle after presetn");
+  endtask
+
+  // core_clk stopped before a write and a read, then inside a write before
+  // the core can answer: every transfer ends at the limit
+  task automatic transfers_with_clock_stopped(real period_ns, int phase);
+    logic [31:0] data;
+    apb_rest();
+    set_core_clock(period_ns, phase);
+    reg_write(ADDR_SCORE_MIN, 32'h55);
+    apb_rest();
+    clock_steady = 1'b0;
+    core_clock_stopped = 1'b1;
+    wait (core_clock_held);
+    reg_write(ADDR_SCORE_MIN, 32'h66, 1'b1);
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("write with core_clk stopped ended after %0d wait states", apb_waits));
+    reg_read(ADDR_SCORE_MIN, data, 1'b1);
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("read with core_clk stopped ended after %0d wait states", apb_waits));
+    #(random_range(0, 9999) / 1000.0);
+    core_clock_stopped = 1'b0;
+    apb_rest();
+    clock_steady = 1'b1;
+    reg_check(ADDR_SCORE_MIN, 32'h55, "SCORE_MIN after a write with core_clk stopped");
+
+    // Stopped within one core cycle of REQ, so the core cannot have answered
+    clock_steady = 1'b0;
+    fork
+      reg_write(ADDR_SCORE_MIN, 32'h77, 1'b1);
+      begin
+        @(apb_setup_driven);
+        #(PCLK_PERIOD_NS / 2.0 + random_range(0, int'(900.0 * period_ns)) / 1000.0);
+        core_clock_stopped = 1'b1;
+      end
+    join
+    if (apb_waits != SPEC_WAIT_LIMIT)
+      error($sformatf("write with core_clk stopped in it ended after %0d wait states", apb_waits));
+    pclk_cycles(random_range(0, 4));
+    core_clock_stopped = 1'b0;
+    apb_rest();
+    clock_steady = 1'b1;
+    reg_read(ADDR_SCORE_MIN, data);
+    if (data != 32'h55 && data != 32'h77)
+      error($sformatf("SCORE_MIN %08h after a write with core_clk stopped in it", data));
+    reg_check(ADDR_ID, ID_VALUE, "ID after core_clk restarted");
+  endtask
+
+  // Weights for the events that end a run
+  task automatic load_end_events();
+    load_case("reload");
+    apb_rest();
+    set_core_clock(SLOWEST_CORE_NS);
+    load_weights(cfg_weight_set, models_of_slots(0, 2));
+  endtask
+
+  task automatic send_end_events();
+    apb_rest();
+    set_core_clock(0.941);
+    configure();
+    send_slots(0, 2, GAPS_NONE);
+    wait_drain();
+    check_counters("after the events that end the run");
+  endtask
+
+  task automatic test_apb_wait_limit();
+    watchdog_ns = 400000.0;
+    load_end_events();
+
+    // Requests held back by a core reset, up to ISSUE_LIMIT and past it
+    for (int weight = 0; weight < 2; weight++) begin
+      issue_limit_sweep(SLOWEST_CORE_NS, PHASE_ALIGNED, weight[0], -70.0, 75.0, 2.5);
+      issue_limit_sweep(SLOWEST_CORE_NS, PHASE_RANDOM, weight[0], -68.75, 73.75, 2.5);
+      issue_limit_sweep(0.941, PHASE_ANY, weight[0], -40.0, 70.0, 2.5);
+    end
+
+    // Transfers that the core does not answer
+    for (int round = 0; round < 4; round++) begin
+      real period_ns;
+      int phase;
+      period_ns = round < 2 ? 0.941 : SLOWEST_CORE_NS;
+      phase = round % 2 == 0 ? PHASE_ALIGNED : PHASE_RANDOM;
+      transfers_in_core_reset(period_ns, 1'b0, 1'b0, phase);
+      transfers_in_core_reset(period_ns, 1'b1, 1'b0, phase);
+      transfers_in_core_reset(period_ns, 1'b1, 1'b1, phase);
+      access_after_apb_reset(period_ns, 1'b0, phase);
+      access_after_apb_reset(period_ns, 1'b1, phase);
+      transfers_with_clock_stopped(period_ns, phase);
+    end
+    send_end_events();
+  endtask
+
+  // Write A with core_clk stopped soon after its setup phase, and
+  // restarted at the given time after it. A read and a write follow at
+  // once, and each either completes with its own data and effect or ends
+  // with PSLVERR.
+  int late_outcomes [3][2];
+  string late_names [3] = '{"write A", "read B", "write C"};
+
+  task automatic late_answer_point(real restart_period_ns, real restart_ns, bit read_first, int point);
+    logic [31:0] data;
+    logic [31:0] ignored;
+    logic [31:0] read_data;
+    int seed_before;
+    int score_before;
+    int seed_after;
+    int score_after;
+    int value_a;
+    int value_c;
+    int status [3];
+    int waits [3];
+    apb_rest();
+    set_core_clock(SLOWEST_CORE_NS);
+    reg_read(ADDR_SEED_PT_MIN, data);
+    seed_before = int'(data);
+    reg_read(ADDR_SCORE_MIN, data);
+    score_before = int'(data);
+    value_a = 256 + (point * 397) % 16000;
+    if (value_a == seed_before) value_a++;
+    value_c = 2 + (score_before + point) % 120;
+    if (value_c == score_before) value_c++;
+    reg_check(ADDR_ID, ID_VALUE, "ID before write A");
+
+    clock_steady = 1'b0;
+    fork
+      begin
+        apb_transfer(ADDR_SEED_PT_MIN, 1'b1, 32'(value_a), ignored, status[0]);
+        waits[0] = apb_waits;
+        if (read_first) begin
+          apb_transfer(ADDR_SCORE_MIN, 1'b0, 32'h0, read_data, status[1]);
+          waits[1] = apb_waits;
+          apb_transfer(ADDR_SCORE_MIN, 1'b1, 32'(value_c), ignored, status[2]);
+          waits[2] = apb_waits;
+        end else begin
+          apb_transfer(ADDR_SCORE_MIN, 1'b1, 32'(value_c), ignored, status[2]);
+          waits[2] = apb_waits;
+          apb_transfer(ADDR_SCORE_MIN, 1'b0, 32'h0, read_data, status[1]);
+          waits[1] = apb_waits;
+        end
+      end
+      begin
+        real setup_end_ns;
+        @(apb_setup_driven);
+        setup_end_ns = $realtime + PCLK_PERIOD_NS / 2.0;
+        #(PCLK_PERIOD_NS / 2.0 + random_range(300, 19700) / 1000.0);
+        core_clock_stopped = 1'b1;
+        #(setup_end_ns + restart_ns - $realtime);
+        core_period_ns = restart_period_ns;
+        core_clock_stopped = 1'b0;
+      end
+    join
+    apb_rest();
+    clock_steady = 1'b1;
+    reg_read(ADDR_SEED_PT_MIN, data);
+    seed_after = int'(data);
+    reg_read(ADDR_SCORE_MIN, data);
+    score_after = int'(data);
+    $display("core_clk restarted at %0.3f ns %0.2f ns after the setup phase of write A: A %s (%0d), B %s (%0d), C %s (%0d), %s",
+             restart_period_ns, restart_ns, outcome_name(status[0]), waits[0], outcome_name(status[1]), waits[1],
+             outcome_name(status[2]), waits[2], pick(read_first, "B first", "C first"));
+
+    for (int transfer = 0; transfer < 3; transfer++) begin
+      if (status[transfer] == APB_ABANDONED) error($sformatf("%s around the restart was abandoned", late_names[transfer]));
+      else late_outcomes[transfer][status[transfer]]++;
+      if (status[transfer] == APB_ERROR && waits[transfer] != SPEC_WAIT_LIMIT)
+        error($sformatf("%s around the restart ended with PSLVERR after %0d wait states", late_names[transfer],
+                        waits[transfer]));
+    end
+    if (status[0] == APB_OK && seed_after != value_a)
+      error($sformatf("write A of SEED_PT_MIN %0d completed but SEED_PT_MIN is %0d", value_a, seed_after));
+    if (seed_after != seed_before && seed_after != value_a)
+      error($sformatf("SEED_PT_MIN %0d after write A of %0d, %0d before", seed_after, value_a, seed_before));
+    if (status[2] == APB_OK && score_after != value_c)
+      error($sformatf("write C of SCORE_MIN %0d completed but SCORE_MIN is %0d", value_c, score_after));
+    if (score_after != score_before && score_after != value_c)
+      error($sformatf("SCORE_MIN %0d after write C of %0d, %0d before", score_after, value_c, score_before));
+    if (status[1] == APB_OK && read_data !== 32'(read_first ? score_before : score_after))
+      error($sformatf("read B of SCORE_MIN returned %08h, SCORE_MIN was %0d", read_data,
+                      read_first ? score_before : score_after));
+  endtask
+
+  task automatic late_answer_sweep(real restart_period_ns, real first_ns, real step_ns, int points);
+    for (int point = 0; point < points; point++) begin
+      late_answer_point(restart_period_ns, first_ns + step_ns * point + random_range(-100, 100) / 1000.0,
+                        point % 2 == 0, point);
+    end
+  endtask
+
+  task automatic test_apb_late_answer();
+    logic [31:0] data;
+    watchdog_ns = 400000.0;
+    load_end_events();
+
+    // Each reset alone in each cycle of a transfer at the slowest period
+    apb_rest();
+    set_core_clock(SLOWEST_CORE_NS);
+    reg_read(ADDR_SCORE_MIN, data);
+    reset_in_each_cycle(int'(data));
+
+    foreach (late_outcomes[transfer, outcome]) late_outcomes[transfer][outcome] = 0;
+    late_answer_sweep(SLOWEST_CORE_NS, (SPEC_WAIT_LIMIT - 4) * PCLK_PERIOD_NS, 1.25, 64);
+    late_answer_sweep(0.941, (SPEC_WAIT_LIMIT - 4) * PCLK_PERIOD_NS, 0.75, 96);
+    $display("around the restart: write A %0d OKAY and %0d PSLVERR, read B %0d and %0d, write C %0d and %0d",
+             late_outcomes[0][APB_OK], late_outcomes[0][APB_ERROR], late_outcomes[1][APB_OK],
+             late_outcomes[1][APB_ERROR], late_outcomes[2][APB_OK], late_outcomes[2][APB_ERROR]);
+    send_end_events();
   endtask
 
   // Main sequence
@@ -1904,6 +2594,9 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "resets": test_resets();
+      "apb_periods": test_apb_periods();
+      "apb_wait_limit": test_apb_wait_limit();
+      "apb_late_answer": test_apb_late_answer();
       default: error({"unknown test ", test_name});
     endcase
 
