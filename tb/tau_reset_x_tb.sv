// Four-state reset run of tau_engine for Icarus Verilog
`timescale 1ns/1ps

module tau_reset_x_tb;

  localparam real CORE_HIGH_NS = 0.470;
  localparam real CORE_LOW_NS = 0.471;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 1.3;
  localparam real RESET_NS = 80.0;
  localparam real SETTLE_NS = 200.0;
  localparam real RUN_NS = 5000.0;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int APB_WAIT_LIMIT = 32;
  localparam int PACKET_WAIT_CYCLES = 4000;

  // Two synchronizer flops, then the edge on which the registers take the reset
  localparam int RESET_EDGES = 3;

  localparam int OUTPUTS = 6;
  localparam int CAND_TREADY = 0;
  localparam int TAU_TVALID = 1;
  localparam int TAU_TLAST = 2;
  localparam int APB_PREADY = 3;
  localparam int APB_PSLVERR = 4;
  localparam int SCAN_OUT = 5;

  localparam logic [31:0] ID_VALUE = 32'h5441_5501;
  localparam logic [15:0] EVENT_TAG = 16'h5A17;
  localparam int EVENT_BEATS = 16;

  // Every input has a known value from time zero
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

  // Clocks
  // Each sample event falls 1 ps before a rising edge. Monitors read the
  // outputs there, and drivers change inputs on the falling edge.
  event core_sample;
  event pclk_sample;

  initial begin : core_clock
    forever begin
      #(CORE_LOW_NS - 0.001);
      -> core_sample;
      #0.001;
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_HALF_NS - 0.001);
      -> pclk_sample;
      #0.001;
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
    end
  end

  // Reset effect
  // An output must be known once its domain has seen RESET_EDGES rising
  // edges with its reset asserted, and stays so to the end of the run.
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit core_effect = 1'b0;
  bit apb_effect = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;
    if (core_reset_edges >= RESET_EDGES) core_effect = 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_reset_edges = apb_reset_edges + 1;
    else apb_reset_edges = 0;
    if (apb_reset_edges >= RESET_EDGES) apb_effect = 1'b1;
  end

  // Output checks
  string output_name [OUTPUTS];
  int sample_count [OUTPUTS];
  int early_unknown_count [OUTPUTS];
  int violation_count [OUTPUTS];
  real first_violation_ns [OUTPUTS];
  string first_violation [OUTPUTS];

  initial begin
    output_name[CAND_TREADY] = "cand_tready";
    output_name[TAU_TVALID] = "tau_tvalid";
    output_name[TAU_TLAST] = "tau_tlast";
    output_name[APB_PREADY] = "apb_pready";
    output_name[APB_PSLVERR] = "apb_pslverr";
    output_name[SCAN_OUT] = "scan_out";
    for (int number = 0; number < OUTPUTS; number++) begin
      sample_count[number] = 0;
      early_unknown_count[number] = 0;
      violation_count[number] = 0;
    end
  end

  function automatic void violation(input int number, input string text);
    if (violation_count[number] == 0) begin
      first_violation_ns[number] = $realtime;
      first_violation[number] = text;
    end
    violation_count[number] = violation_count[number] + 1;
  endfunction

  // must_be_known: the domain's reset has acted; must_be_low: the reset
  // that forces this output low is asserted. Unknown samples before the
  // reset acts are counted too, as a sign that the run starts from X.
  function automatic void check_output(input int number, input logic [7:0] value, input bit must_be_known, input bit must_be_low);
    sample_count[number] = sample_count[number] + 1;
    if (!must_be_known && (^value) === 1'bx) begin
      early_unknown_count[number] = early_unknown_count[number] + 1;
    end
    if (must_be_known && (^value) === 1'bx) begin
      violation(number, $sformatf("unknown (%b)", value));
    end else if (must_be_low && value !== 8'd0) begin
      violation(number, $sformatf("%b during reset", value));
    end
  endfunction

  function automatic void check_outputs();
    check_output(CAND_TREADY, {7'd0, cand_tready}, 1'b1, !core_rst_n);
    check_output(TAU_TVALID, {7'd0, tau_tvalid}, 1'b1, !core_rst_n);
    check_output(TAU_TLAST, {7'd0, tau_tlast}, core_effect, 1'b0);
    check_output(APB_PREADY, {7'd0, apb_pready}, apb_effect || !presetn, !presetn);
    check_output(APB_PSLVERR, {7'd0, apb_pslverr}, apb_effect, 1'b0);
    check_output(SCAN_OUT, scan_out, core_effect, 1'b0);
  endfunction

  initial begin
    #0.001;
    check_outputs();
  end

  always @(core_sample) check_outputs();
  always @(pclk_sample) check_outputs();

  // Traffic checks
  int traffic_errors = 0;

  function automatic void traffic_error(input string text);
    $display("%0.3f ns ERROR %s", $realtime, text);
    traffic_errors = traffic_errors + 1;
  endfunction

  // APB transfers, driven on the falling edge of pclk
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output logic error, output bit done);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    waits = 0;
    while (!done && waits < APB_WAIT_LIMIT) begin
      @(pclk_sample);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
      waits = waits + 1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] read_data;
    logic error;
    bit done;
    apb_transfer(1'b0, address, 32'd0, read_data, error, done);
    if (!done) begin
      traffic_error($sformatf("APB read of %s did not complete", name));
    end else if (error !== 1'b0 || read_data !== expected) begin
      traffic_error($sformatf("APB read of %s returned %h with PSLVERR %b, expected %h", name, read_data, error, expected));
    end else begin
      $display("%0.3f ns APB read %s = %h", $realtime, name, read_data);
    end
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] read_data;
    logic error;
    bit done;
    apb_transfer(1'b1, address, data, read_data, error, done);
    if (!done || error !== 1'b0) begin
      traffic_error($sformatf("APB write of %s did not complete without error", name));
    end
  endtask

  // One event of neutral hadrons, which has no seed, so that its packet is a
  // single beat with the valid bit clear and needs no weights
  task automatic send_event();
    bit stalled;
    stalled = 1'b0;
    for (int beat = 0; beat < EVENT_BEATS && !stalled; beat++) begin
      logic [45:0] record;
      int waits;
      record = '0;
      record[13:0] = 14'(100 + 7 * beat);
      record[23:14] = 10'(beat * 9);
      record[33:24] = 10'(beat * 31);
      record[36:34] = 3'd2;
      @(negedge core_clk);
      cand_tdata = {beat == 0 ? EVENT_TAG : 16'd0, 2'b00, record};
      cand_tvalid = 1'b1;
      cand_tlast = beat == EVENT_BEATS - 1;
      waits = 0;
      @(core_sample);
      while (cand_tready !== 1'b1 && waits < PACKET_WAIT_CYCLES) begin
        waits = waits + 1;
        @(core_sample);
      end
      if (cand_tready !== 1'b1) begin
        traffic_error($sformatf("candidate beat %0d was never accepted", beat));
        stalled = 1'b1;
      end
    end
    @(negedge core_clk);
    cand_tvalid = 1'b0;
    cand_tlast = 1'b0;
    cand_tdata = '0;
  endtask

  task automatic receive_packet();
    int waits;
    waits = 0;
    @(core_sample);
    while (tau_tvalid !== 1'b1 && waits < PACKET_WAIT_CYCLES) begin
      waits = waits + 1;
      @(core_sample);
    end
    if (tau_tvalid !== 1'b1) begin
      traffic_error("no tau beat for the event");
    end else if (tau_tdata !== {EVENT_TAG, 48'd0} || tau_tlast !== 1'b1) begin
      traffic_error($sformatf("tau beat %h last %b, expected %h last 1", tau_tdata, tau_tlast, {EVENT_TAG, 48'd0}));
    end else begin
      $display("%0.3f ns tau beat %h, last %b", $realtime, tau_tdata, tau_tlast);
    end
  endtask

  // One or both resets for exactly the minimum length, asserted between
  // clock edges
  task automatic reset_pulse(input bit core, input bit apb);
    if (core) core_rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #0.001;
    if (core && (cand_tready !== 1'b0 || tau_tvalid !== 1'b0)) begin
      traffic_error($sformatf("cand_tready %b tau_tvalid %b at the assertion of core_rst_n", cand_tready, tau_tvalid));
    end
    if (apb && apb_pready !== 1'b0) begin
      traffic_error($sformatf("apb_pready %b at the assertion of presetn", apb_pready));
    end
    #(RESET_NS - 0.001);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Sequence
  real release_ns;

  initial begin : stimulus
    // Power-up reset
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = $realtime;
    $display("%0.3f ns resets released", $realtime);
    #(SETTLE_NS);

    apb_read_expect(12'h000, ID_VALUE, "ID");
    apb_read_expect(12'h004, 32'd0, "CTRL");
    apb_write_expect(12'h004, 32'd1, "CTRL");
    send_event();
    receive_packet();
    apb_read_expect(12'h014, 32'd1, "EVENT_COUNT");

    // A second reset while cand_tready is high
    @(core_sample);
    if (cand_tready !== 1'b1) begin
      traffic_error($sformatf("cand_tready %b before the second reset, expected 1", cand_tready));
    end
    #0.3;
    reset_pulse(1'b1, 1'b1);
    $display("%0.3f ns resets released again", $realtime);
    #(SETTLE_NS);
    apb_read_expect(12'h000, ID_VALUE, "ID");
    apb_read_expect(12'h004, 32'd0, "CTRL");
    apb_read_expect(12'h014, 32'd0, "EVENT_COUNT");

    // core_rst_n alone, while cand_tready is high and the APB side runs on
    apb_write_expect(12'h004, 32'd1, "CTRL");
    @(core_sample);
    if (cand_tready !== 1'b1) begin
      traffic_error($sformatf("cand_tready %b before core_rst_n alone, expected 1", cand_tready));
    end
    #0.3;
    reset_pulse(1'b1, 1'b0);
    $display("%0.3f ns core_rst_n released alone", $realtime);
    apb_read_expect(12'h004, 32'd0, "CTRL");
    apb_write_expect(12'h004, 32'd1, "CTRL");
    send_event();
    receive_packet();
    apb_read_expect(12'h014, 32'd1, "EVENT_COUNT");

    // presetn alone, which leaves the core's registers and counters
    @(negedge pclk);
    #2.1;
    reset_pulse(1'b0, 1'b1);
    $display("%0.3f ns presetn released alone", $realtime);
    apb_read_expect(12'h004, 32'd1, "CTRL");
    apb_read_expect(12'h014, 32'd1, "EVENT_COUNT");
    send_event();
    receive_packet();
    apb_read_expect(12'h014, 32'd2, "EVENT_COUNT");

    if ($realtime < release_ns + RUN_NS) #(release_ns + RUN_NS - $realtime);
    report();
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("%0.3f ns ERROR watchdog: the run did not finish", $realtime);
    $display("RESET_X FAIL");
    $finish;
  end

  // Report
  task automatic report();
    bit failed;
    failed = traffic_errors != 0;
    for (int number = 0; number < OUTPUTS; number++) begin
      if (violation_count[number] == 0) begin
        $display("output %s PASS %0d samples, %0d unknown before the reset acted", output_name[number], sample_count[number], early_unknown_count[number]);
      end else begin
        $display("output %s FAIL %0d of %0d samples, first at %0.3f ns: %s", output_name[number],
                 violation_count[number], sample_count[number], first_violation_ns[number], first_violation[number]);
        failed = 1'b1;
      end
    end
    if (traffic_errors == 0) $display("traffic PASS APB reads, three events, a second reset of both and each reset alone without error");
    else $display("traffic FAIL %0d errors", traffic_errors);
    if (failed) $display("RESET_X FAIL");
    else $display("RESET_X PASS");
    $finish;
  endtask

endmodule
