// Register file on core_clk, the core side of the APB handshake.
// We synchronize REQ, perform the access once, hold the response and raise
// ACK, and drop ACK when REQ falls. READY rises only once REQ has been seen
// low after a reset, so a request left over from before the reset is never
// performed. Weight writes are passed to tau_weight_mem and answered when it
// reports write_done.
module tau_regs (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic req,
  input  logic req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_write_data,
  output logic ack,
  output logic ready,
  output logic [31:0] response_data,
  output logic response_error,

  output logic enable,
  output logic [13:0] seed_pt_min,
  output logic [7:0] score_min,
  input  logic busy,
  input  logic dropped_beat,
  input  logic packet_sent,
  input  logic tau_sent,

  output logic weight_row_write,
  output logic weight_word_write,
  output logic [2:0] weight_word_index,
  output logic [31:0] weight_write_data,
  input  logic weight_write_done,
  input  logic weight_write_error,
  input  logic weight_row_valid,
  input  logic [6:0] weight_word_mask
);

  import tau_pkg::*;

  // Request synchronizer
  logic req_sync;

  tau_sync u_req_sync (
    .clk(clk),
    .async_in(req),
    .sync_out(req_sync)
  );

  // Address decode
  logic [9:0] word_address;
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_seed_pt_min;
  logic select_score_min;
  logic select_event_count;
  logic select_tau_count;
  logic select_dropped_beats;
  logic select_weight_row;
  logic select_weight_data;

  assign word_address = req_address[11:2];
  assign select_id = word_address == ADDR_ID[11:2];
  assign select_ctrl = word_address == ADDR_CTRL[11:2];
  assign select_status = word_address == ADDR_STATUS[11:2];
  assign select_seed_pt_min = word_address == ADDR_SEED_PT_MIN[11:2];
  assign select_score_min = word_address == ADDR_SCORE_MIN[11:2];
  assign select_event_count = word_address == ADDR_EVENT_COUNT[11:2];
  assign select_tau_count = word_address == ADDR_TAU_COUNT[11:2];
  assign select_dropped_beats = word_address == ADDR_DROPPED_BEATS[11:2];
  assign select_weight_row = word_address == ADDR_WEIGHT_ROW[11:2];
  assign select_weight_data = word_address[9:3] == ADDR_WEIGHT_DATA[11:5];

  // Access checks
  logic known;
  logic read_only;
  logic weight_select;
  logic weight_blocked;
  logic access_error;
  logic forward;

  assign known = select_id | select_ctrl | select_status | select_seed_pt_min | select_score_min | select_event_count | select_tau_count | select_dropped_beats | select_weight_row | select_weight_data;
  assign read_only = select_id | select_status | select_event_count | select_tau_count | select_dropped_beats;
  assign weight_select = select_weight_row | select_weight_data;
  assign weight_blocked = enable | busy;
  assign access_error = ~known | req_write & (read_only | weight_select & weight_blocked);
  assign forward = req_write & weight_select & ~weight_blocked;

  // Access sequencing
  logic weight_pending;
  logic start;
  logic weight_done;

  assign start = ~reset & req_sync & ready & ~ack & ~weight_pending;
  assign weight_done = weight_pending & weight_write_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      ack <= 1'b0;
      weight_pending <= 1'b0;
      weight_row_write <= 1'b0;
      weight_word_write <= 1'b0;
    end else begin
      if (!req_sync) begin
        ready <= 1'b1;
      end

      if (!req_sync) begin
        ack <= 1'b0;
      end else if (start & ~forward | weight_done) begin
        ack <= 1'b1;
      end

      if (start & forward) begin
        weight_pending <= 1'b1;
      end else if (weight_write_done) begin
        weight_pending <= 1'b0;
      end

      weight_row_write <= start & forward & select_weight_row;
      weight_word_write <= start & forward & select_weight_data;
    end
  end

  // Read data
  logic [31:0] event_count;
  logic [31:0] tau_count;
  logic [31:0] dropped_beats;
  logic [7:0] weight_row;
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_ID[11:2]: read_value = ENGINE_ID;
      ADDR_CTRL[11:2]: read_value = {31'd0, enable};
      ADDR_STATUS[11:2]: read_value = {17'd0, weight_word_mask, 6'd0, weight_row_valid, busy};
      ADDR_SEED_PT_MIN[11:2]: read_value = {18'd0, seed_pt_min};
      ADDR_SCORE_MIN[11:2]: read_value = {24'd0, score_min};
      ADDR_EVENT_COUNT[11:2]: read_value = event_count;
      ADDR_TAU_COUNT[11:2]: read_value = tau_count;
      ADDR_DROPPED_BEATS[11:2]: read_value = dropped_beats;
      ADDR_WEIGHT_ROW[11:2]: read_value = {24'd0, weight_row};
      default: read_value = '0;
    endcase
  end

  // Register file
  logic register_clk;
  logic row_pending;

  tau_clock_gate u_register_gate (
    .clk(clk),
    .enable(start | weight_done | reset),
    .test_enable(scan_enable),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      enable <= 1'b0;
      seed_pt_min <= SEED_PT_MIN_RESET;
      score_min <= SCORE_MIN_RESET;
      weight_row <= '0;
    end else begin
      if (start & req_write & select_ctrl) begin
        enable <= req_write_data[0];
      end
      if (start & req_write & select_seed_pt_min) begin
        seed_pt_min <= req_write_data[13:0];
      end
      if (start & req_write & select_score_min) begin
        score_min <= req_write_data[7:0];
      end
      if (weight_done & row_pending & ~weight_write_error) begin
        weight_row <= weight_write_data[7:0];
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (start & forward) begin
      weight_write_data <= req_write_data;
      weight_word_index <= word_address[2:0];
      row_pending <= select_weight_row;
    end
  end

  // The response is not reset, so a core reset while pclk is capturing a
  // read answer cannot change the data under it.
  always_ff @(posedge register_clk) begin
    if (start) begin
      response_data <= req_write ? 32'd0 : read_value;
      response_error <= access_error;
    end else if (weight_done) begin
      response_error <= weight_write_error;
    end
  end

  // Event counters
  // The count pulses are registered first, because packet_sent and tau_sent
  // follow tau_tready within the cycle and the 32-bit increments would
  // otherwise sit behind the sorter's 380 ps budget.
  // The 96 counter bits change only on a count pulse or a reset, so they
  // are clocked through a gate that opens for those cycles alone: clocked
  // every cycle, they took 0.125 mW at TT in the idle window (power breakdown
  // of full-08 in the run record power-01).
  logic packet_counted;
  logic tau_counted;
  logic drop_counted;
  logic counter_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_counted <= 1'b0;
      tau_counted <= 1'b0;
      drop_counted <= 1'b0;
    end else begin
      packet_counted <= packet_sent;
      tau_counted <= tau_sent;
      drop_counted <= dropped_beat;
    end
  end

  tau_clock_gate u_counter_gate (
    .clk(clk),
    .enable(reset | packet_counted | tau_counted | drop_counted),
    .test_enable(scan_enable),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      event_count <= '0;
      tau_count <= '0;
      dropped_beats <= '0;
    end else begin
      if (packet_counted) begin
        event_count <= event_count + 32'd1;
      end
      if (tau_counted) begin
        tau_count <= tau_count + 32'd1;
      end
      if (drop_counted) begin
        dropped_beats <= dropped_beats + 32'd1;
      end
    end
  end

endmodule
