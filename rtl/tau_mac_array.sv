// Network lane array
// All lanes share one weight row per cycle, each taking its own byte of it and
// the activation of the running layer. A pass starts by loading the pre-shifted
// bias into the accumulator, and at its end every lane shifts, rounds and clamps
// its sum into the L1 store, pooling or the L3 store. In L3 and L4 one lane of
// each pair also adds its partner's product, and the L4 sums go through a short
// adder tree to the score and pT correction.
module tau_mac_array
  import tau_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  input  logic op_valid,
  input  logic op_bias,
  input  logic [1:0] op_layer,
  input  logic [1:0] op_pass,
  input  logic [3:0] op_input,
  input  logic op_first,
  input  logic op_last,
  input  logic op_final,
  input  logic [3:0] op_count,
  input  logic op_parity,
  input  logic [1:0] op_index,

  input  logic [255:0] weight_data,
  input  logic [1:0][7:0] feature_stream,
  input  logic [6:0] pooled_even,
  input  logic [6:0] pooled_odd,

  output logic h1_ready,
  output logic h3_ready,

  output logic pool_start,
  output logic [3:0] pool_count,
  output logic pool_write,
  output logic pool_last,
  output logic [1:0] pool_pass,
  output logic [LANES-1:0][6:0] lane_result,
  output logic pool_read,
  output logic [3:0] pool_read_index,
  output logic [3:0] pool_shift,

  output logic result_valid,
  output logic [1:0] result_index,
  output logic [7:0] result_score,
  output logic [7:0] result_correction
);

  // Layer codes on op_layer, as issued by the sequencer
  localparam logic [1:0] CODE_L1 = 2'd0;
  localparam logic [1:0] CODE_L2 = 2'd1;
  localparam logic [1:0] CODE_L3 = 2'd2;
  localparam logic [1:0] CODE_L4 = 2'd3;

  localparam int GROUPS = LANES / 8;
  localparam int L1_NEURONS = 16;
  localparam int L2_NEURONS = 12;
  localparam int BIASES = 16;

  typedef struct packed {
    logic [3:0] s1;
    logic [2:0] b1s;
    logic [3:0] s2;
    logic [2:0] b2s;
    logic [3:0] sp;
    logic [3:0] s3;
    logic [2:0] b3s;
    logic [3:0] ss;
    logic [3:0] sc;
    logic [2:0] b4s;
  } shifts_t;

  // Shift right with rounding, clamped to 0..127. The shift runs in binary
  // steps, and a bit still above the 8-bit window after a step saturates the
  // result however far the remaining steps go, so it is dropped into a flag.
  function automatic logic [6:0] clamp_127(input logic [23:0] value, input logic [3:0] shift);
    logic [23:0] window;
    logic high;
    logic [7:0] rounded;
    window = {value[22:0], 1'b0};
    if (shift[3]) begin
      window = {8'd0, window[23:8]};
    end
    high = window[23:16] != 8'd0;
    window[23:16] = 8'd0;
    if (shift[2]) begin
      window = {4'd0, window[23:4]};
    end
    high = high || window[15:12] != 4'd0;
    if (shift[1]) begin
      window = {2'd0, window[23:2]};
    end
    high = high || window[11:10] != 2'd0;
    if (shift[0]) begin
      window = {1'd0, window[23:1]};
    end
    high = high || window[9:8] != 2'd0;
    rounded = {1'b0, window[7:1]} + {7'd0, window[0]};
    if (value[23]) begin
      return 7'd0;
    end else if (high || rounded[7]) begin
      return 7'd127;
    end else begin
      return rounded[6:0];
    end
  endfunction

  // Shift right with rounding, clamped to 0..255
  function automatic logic [7:0] clamp_255(input logic [23:0] value, input logic [3:0] shift);
    logic [8:0] window;
    logic [8:0] rounded;
    window = 9'({value[22:0], 1'b0} >> shift);
    rounded = {1'b0, window[8:1]} + {8'd0, window[0]};
    if (value[23]) begin
      return 8'd0;
    end else if ((value[22:8] >> shift) != 15'd0 || rounded[8]) begin
      return 8'd255;
    end else begin
      return rounded[7:0];
    end
  endfunction

  function automatic logic [22:0] bias_shift(input logic [15:0] bias, input logic [2:0] shift);
    return {{7{bias[15]}}, bias} << shift;
  endfunction

  logic [31:0][7:0] weight_bytes;
  logic [BIASES-1:0][15:0] weight_biases;

  assign weight_bytes = weight_data;
  assign weight_biases = weight_data;

  // Operation decode
  logic mac;
  logic is_l1;
  logic is_l2;
  logic is_l3;
  logic is_l4;
  logic [GROUPS-1:0] group_next;

  assign mac = op_valid && !op_bias;
  assign is_l1 = mac && op_layer == CODE_L1;
  assign is_l2 = mac && op_layer == CODE_L2;
  assign is_l3 = mac && op_layer == CODE_L3;
  assign is_l4 = mac && op_layer == CODE_L4;

  // Lane groups with work; small cones leave groups idle in L1 and L2
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = 1'b0;
      if (is_l1) begin
        group_next[g] = 2 * int'(op_pass) + g / (GROUPS / 2) < int'(op_count);
      end else if (is_l2) begin
        group_next[g] = LANES * int'(op_pass) + 8 * g < L2_NEURONS * int'(op_count);
      end else if (is_l3 || is_l4) begin
        group_next[g] = 1'b1;
      end
    end
  end

  // Control pipeline, stage n is valid in the cycle after edge n
  logic s1_l1, s1_l2, s1_l3, s1_l4;
  logic s2_l1, s2_l2, s2_l3, s2_l4;
  logic s3_l1, s3_l2, s3_l3, s3_l4;
  logic s4_l1, s4_l2, s4_l3, s4_l4;
  logic s5_l1, s5_l2, s5_l3, s5_l4;
  logic s6_l4;
  logic [GROUPS-1:0] s1_group, s2_group, s3_group, s4_group;
  logic s1_load;
  logic [1:0] s1_load_layer;
  logic s1_shifts;
  logic s1_first, s2_first, s3_first;
  logic s1_last, s2_last, s3_last, s4_last, s5_last;
  logic s1_final, s2_final, s3_final, s4_final, s5_final;
  logic [1:0] s1_pass, s2_pass, s3_pass, s4_pass, s5_pass;
  logic s1_parity, s2_parity, s3_parity;
  logic [3:0] s1_count;
  logic [8:0] weight_select;
  logic [5:0] activation_select;
  logic [3:0] post_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      {s1_l1, s1_l2, s1_l3, s1_l4} <= 4'd0;
      {s2_l1, s2_l2, s2_l3, s2_l4} <= 4'd0;
      {s3_l1, s3_l2, s3_l3, s3_l4} <= 4'd0;
      {s4_l1, s4_l2, s4_l3, s4_l4} <= 4'd0;
      {s5_l1, s5_l2, s5_l3, s5_l4} <= 4'd0;
      s6_l4 <= 1'b0;
      s1_group <= '0;
      s2_group <= '0;
      s3_group <= '0;
      s4_group <= '0;
      s1_load <= 1'b0;
      s1_shifts <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      {s1_l1, s1_l2, s1_l3, s1_l4} <= {is_l1, is_l2, is_l3, is_l4};
      {s2_l1, s2_l2, s2_l3, s2_l4} <= {s1_l1, s1_l2, s1_l3, s1_l4};
      {s3_l1, s3_l2, s3_l3, s3_l4} <= {s2_l1, s2_l2, s2_l3, s2_l4};
      {s4_l1, s4_l2, s4_l3, s4_l4} <= {s3_l1, s3_l2, s3_l3, s3_l4};
      {s5_l1, s5_l2, s5_l3, s5_l4} <= {s4_l1, s4_l2, s4_l3, s4_l4};
      s6_l4 <= s5_l4;
      s1_group <= group_next;
      s2_group <= s1_group;
      s3_group <= s2_group;
      s4_group <= s3_group;
      s1_load <= op_valid && op_bias && op_layer != CODE_L4;
      s1_shifts <= op_valid && op_bias && op_layer == CODE_L4;
      result_valid <= s6_l4;
    end
  end

  always_ff @(posedge clk) begin
    s1_load_layer <= op_layer;
    s1_first <= op_first;
    s2_first <= s1_first;
    s3_first <= s2_first;
    s1_last <= op_last;
    s2_last <= s1_last;
    s3_last <= s2_last;
    s4_last <= s3_last;
    s5_last <= s4_last;
    s1_final <= op_final;
    s2_final <= s1_final;
    s3_final <= s2_final;
    s4_final <= s3_final;
    s5_final <= s4_final;
    s1_pass <= op_pass;
    s2_pass <= s1_pass;
    s3_pass <= s2_pass;
    s4_pass <= s3_pass;
    s5_pass <= s4_pass;
    s1_parity <= op_parity;
    s2_parity <= s1_parity;
    s3_parity <= s2_parity;
    s1_count <= op_count;
  end

  // Byte and activation selects, one-hot per layer, pass and input parity
  always_ff @(posedge clk) begin
    weight_select <= '0;
    activation_select <= '0;
    if (is_l1) begin
      weight_select[0] <= !op_input[0];
      weight_select[1] <= op_input[0];
      activation_select[0] <= 1'b1;
    end
    if (is_l2) begin
      weight_select[2 + 2 * int'(op_pass) + int'(op_input[0])] <= 1'b1;
      activation_select[1 + int'(op_pass)] <= 1'b1;
    end
    if (is_l3 || is_l4) begin
      weight_select[8] <= 1'b1;
    end
    if (is_l3) begin
      activation_select[4] <= 1'b1;
    end
    if (is_l4) begin
      activation_select[5] <= 1'b1;
    end
  end

  // Post-processing shift; the accumulator load controls are registered in
  // each lane below
  shifts_t [1:0] shifts;

  always_ff @(posedge clk) begin
    if (s3_l1) begin
      post_shift <= shifts[s3_parity].s1;
    end else if (s3_l2) begin
      post_shift <= shifts[s3_parity].s2;
    end else begin
      post_shift <= shifts[s3_parity].s3;
    end
  end

  // Shift row of each seed in flight; consecutive seeds alternate parity
  for (genvar p = 0; p < 2; p++) begin : shift_context
    logic context_clk;
    shifts_t stored;

    tau_clock_gate u_gate (
      .clk(clk),
      .enable((s1_shifts && s1_parity == 1'(p)) || reset),
      .test_enable(scan_enable),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      stored.s1 <= weight_bytes[0][3:0];
      stored.b1s <= weight_bytes[1][2:0];
      stored.s2 <= weight_bytes[2][3:0];
      stored.b2s <= weight_bytes[3][2:0];
      stored.sp <= weight_bytes[4][3:0];
      stored.s3 <= weight_bytes[5][3:0];
      stored.b3s <= weight_bytes[6][2:0];
      stored.ss <= weight_bytes[7][3:0];
      stored.sc <= weight_bytes[8][3:0];
      stored.b4s <= weight_bytes[9][2:0];
    end

    assign shifts[p] = stored;
  end

  // Bias bank, loaded before each layer and pre-shifted on the way in
  logic [BIASES-1:0][22:0] bias_bank;
  logic [L2_NEURONS-1:0][22:0] bias_low;
  logic [BIASES-L2_NEURONS-1:0][22:0] bias_high;
  logic [BIASES-1:0][22:0] bias_loaded;
  logic [1:0][1:0][22:0] l4_bias;
  logic bank_load;
  logic bank_load_high;
  logic rotate;

  // B3 goes in the entry of the lane that accumulates its neuron, so L1 and L3
  // both take entry l mod 16 on lane l
  always_comb begin
    for (int n = 0; n < BIASES; n++) begin
      case (s1_load_layer)
        CODE_L1: bias_loaded[n] = bias_shift(weight_biases[n], shifts[s1_parity].b1s);
        CODE_L2: bias_loaded[n] = bias_shift(weight_biases[n], n < L2_NEURONS ? shifts[s1_parity].b2s : shifts[s1_parity].b4s);
        default: bias_loaded[n] = bias_shift(weight_biases[n % 2 * BIASES / 2 + n / 2], shifts[s1_parity].b3s);
      endcase
    end
  end

  assign bank_load = s1_load;
  assign bank_load_high = s1_load && s1_load_layer != CODE_L2;

  // L2 pass p needs B2[(l + LANES p) mod 12] on lane l, so the low entries
  // rotate by LANES mod 12 after each pass has loaded
  assign rotate = s3_l2 && s3_first;

  logic bank_low_clk;
  logic bank_high_clk;

  tau_clock_gate u_bank_low_gate (
    .clk(clk),
    .enable(bank_load || rotate || reset),
    .test_enable(scan_enable),
    .gated_clk(bank_low_clk)
  );

  tau_clock_gate u_bank_high_gate (
    .clk(clk),
    .enable(bank_load_high || reset),
    .test_enable(scan_enable),
    .gated_clk(bank_high_clk)
  );

  always_ff @(posedge bank_low_clk) begin
    for (int n = 0; n < L2_NEURONS; n++) begin
      if (bank_load) begin
        bias_low[n] <= bias_loaded[n];
      end else begin
        bias_low[n] <= bias_low[(n + LANES) % L2_NEURONS];
      end
    end
  end

  always_ff @(posedge bank_high_clk) begin
    for (int n = 0; n < BIASES - L2_NEURONS; n++) begin
      bias_high[n] <= bias_loaded[L2_NEURONS + n];
    end
  end

  assign bias_bank = {bias_high, bias_low};

  for (genvar p = 0; p < 2; p++) begin : l4_bias_entry
    logic l4_bias_clk;
    logic [1:0][22:0] stored;

    tau_clock_gate u_gate (
      .clk(clk),
      .enable((s1_load && s1_load_layer == CODE_L2 && s1_parity == 1'(p)) || reset),
      .test_enable(scan_enable),
      .gated_clk(l4_bias_clk)
    );

    always_ff @(posedge l4_bias_clk) begin
      stored[0] <= bias_loaded[L2_NEURONS];
      stored[1] <= bias_loaded[L2_NEURONS + 1];
    end

    assign l4_bias[p] = stored;
  end

  // L1 outputs of the current seed, one row pair per pass
  logic [CONE_SLOTS-1:0][L1_NEURONS-1:0][6:0] h1;

  for (genvar p = 0; p < CONE_SLOTS / 2; p++) begin : h1_rows
    logic h1_clk;
    logic [1:0][L1_NEURONS-1:0][6:0] stored;

    tau_clock_gate u_gate (
      .clk(clk),
      .enable((s5_l1 && s5_last && s5_pass == 2'(p)) || reset),
      .test_enable(scan_enable),
      .gated_clk(h1_clk)
    );

    // Lane 16 h + n holds neuron n of constituent 2 p + h
    always_ff @(posedge h1_clk) begin
      stored <= lane_result;
    end

    assign h1[2 * p] = stored[0];
    assign h1[2 * p + 1] = stored[1];
  end

  // L1 streams for L2, one per constituent
  logic [CONE_SLOTS-1:0][6:0] h1_stream;
  logic [CONE_SLOTS-1:0][6:0] h1_selected;
  logic stream_clk;

  for (genvar c = 0; c < CONE_SLOTS; c++) begin : h1_select
    assign h1_selected[c] = h1[c][op_input];
  end

  tau_clock_gate u_stream_gate (
    .clk(clk),
    .enable(is_l2 || reset),
    .test_enable(scan_enable),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    h1_stream <= h1_selected;
  end

  // L3 outputs of the back seed
  logic [L1_NEURONS-1:0][6:0] h3;
  logic h3_clk;

  tau_clock_gate u_h3_gate (
    .clk(clk),
    .enable((s5_l3 && s5_last) || reset),
    .test_enable(scan_enable),
    .gated_clk(h3_clk)
  );

  always_ff @(posedge h3_clk) begin
    for (int n = 0; n < L1_NEURONS; n++) begin
      h3[n] <= lane_result[2 * n + n / (L1_NEURONS / 2)];
    end
  end

  // Ready flags, cleared when the producing layer starts
  always_ff @(posedge clk) begin
    if (reset) begin
      h1_ready <= 1'b0;
      h3_ready <= 1'b0;
    end else begin
      if (s1_l1 && s1_first && s1_pass == 2'd0) begin
        h1_ready <= 1'b0;
      end else if (s5_l1 && s5_final) begin
        h1_ready <= 1'b1;
      end
      if (s1_l3 && s1_first) begin
        h3_ready <= 1'b0;
      end else if (s5_l3 && s5_last) begin
        h3_ready <= 1'b1;
      end
    end
  end

  // Pooling control
  assign pool_start = s1_l2 && s1_first && s1_pass == 2'd0;
  assign pool_count = s1_count;
  assign pool_write = s5_l2 && s5_last;
  assign pool_last = s5_final;
  assign pool_pass = s5_pass;
  assign pool_read = is_l3;
  assign pool_read_index = op_input;
  assign pool_shift = shifts[op_parity].sp;

  // Lanes
  logic [GROUPS-1:0] group_clk;
  logic [LANES/2-1:0][15:0] partner_product;
  logic [LANES/2-1:0][15:0] unused_product;
  logic [LANES-1:0][23:0] accumulator;

  logic [GROUPS-1:0] result_clk;

  // Lane results change only at the end of an L1, L2 or L3 pass, and pooling
  // reads them over the following cycles
  for (genvar g = 0; g < GROUPS; g++) begin : group
    tau_clock_gate u_gate (
      .clk(clk),
      .enable(s1_group[g] || s2_group[g] || s3_group[g] || reset),
      .test_enable(scan_enable),
      .gated_clk(group_clk[g])
    );

    tau_clock_gate u_result_gate (
      .clk(clk),
      .enable((s4_group[g] && s4_last && !s4_l4) || reset),
      .test_enable(scan_enable),
      .gated_clk(result_clk[g])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    localparam int BYTE_L1 = l % L1_NEURONS;
    localparam int BYTE_L2_0 = l % L2_NEURONS;
    localparam int BYTE_L2_1 = (LANES + l) % L2_NEURONS;
    localparam int BYTE_L2_2 = (2 * LANES + l) % L2_NEURONS;
    localparam int SLOT_L2_0 = l / L2_NEURONS;
    localparam int SLOT_L2_1 = (LANES + l) / L2_NEURONS;
    localparam int SLOT_L2_2 = (2 * LANES + l) / L2_NEURONS;
    localparam bit EVEN = l % 2 == 0;
    localparam bit ACCUMULATES = EVEN == (l < LANES / 2);

    logic [7:0] weight;
    logic [7:0] activation;
    logic [6:0] result;
    logic [22:0] bias;
    logic [23:0] preload;

    // Each lane registers its own copy of the load controls, so that no
    // register drives more than one lane's 24 accumulator bits and bias
    // gates. keep stops synthesis from merging the equal copies again. The
    // copies run on the lane group's gated clock, which is on in every cycle
    // in which an operation of the group is in s2, so they hold the s2 value
    // whenever the accumulator takes them, and they share the accumulator's
    // clock branch instead of adding the skew between gated and free-running
    // branches to this path.
    logic preload_low, preload_l2, load, pair;

    (* keep *) always_ff @(posedge group_clk[l / 8]) begin
      preload_low <= s2_l1 || s2_l3;
      preload_l2 <= s2_l2;
      load <= s2_first;
    end

    if (ACCUMULATES) begin : pair_control
      (* keep *) always_ff @(posedge group_clk[l / 8]) begin
        pair <= s2_l3 || s2_l4;
      end
    end else begin : no_pair
      assign pair = 1'b0;
    end

    assign weight = ({8{weight_select[0]}} & weight_bytes[BYTE_L1])
                  | ({8{weight_select[1]}} & weight_bytes[BYTE_L1 + 16])
                  | ({8{weight_select[2]}} & weight_bytes[BYTE_L2_0])
                  | ({8{weight_select[3]}} & weight_bytes[BYTE_L2_0 + 16])
                  | ({8{weight_select[4]}} & weight_bytes[BYTE_L2_1])
                  | ({8{weight_select[5]}} & weight_bytes[BYTE_L2_1 + 16])
                  | ({8{weight_select[6]}} & weight_bytes[BYTE_L2_2])
                  | ({8{weight_select[7]}} & weight_bytes[BYTE_L2_2 + 16])
                  | ({8{weight_select[8]}} & weight_bytes[l]);

    assign activation = ({8{activation_select[0]}} & feature_stream[l / L1_NEURONS])
                      | ({8{activation_select[1]}} & {1'b0, h1_stream[SLOT_L2_0]})
                      | ({8{activation_select[2]}} & {1'b0, h1_stream[SLOT_L2_1]})
                      | ({8{activation_select[3]}} & {1'b0, h1_stream[SLOT_L2_2]})
                      | ({8{activation_select[4]}} & {1'b0, EVEN ? pooled_even : pooled_odd})
                      | ({8{activation_select[5]}} & {1'b0, h3[l % L1_NEURONS]});

    assign bias = ({23{preload_low}} & bias_bank[l % L1_NEURONS])
                | ({23{preload_l2}} & bias_bank[l % L2_NEURONS]);
    assign preload = {bias[22], bias};

    if (ACCUMULATES) begin : paired
      tau_mac_lane u_lane (
        .clk(group_clk[l / 8]),
        .weight(weight),
        .activation(activation),
        .load(load),
        .preload(preload),
        .pair_enable(pair),
        .pair_product(partner_product[l / 2]),
        .product(unused_product[l / 2]),
        .accumulator(accumulator[l])
      );
    end else begin : single
      tau_mac_lane u_lane (
        .clk(group_clk[l / 8]),
        .weight(weight),
        .activation(activation),
        .load(load),
        .preload(preload),
        .pair_enable(pair),
        .pair_product(16'd0),
        .product(partner_product[l / 2]),
        .accumulator(accumulator[l])
      );
    end

    always_ff @(posedge result_clk[l / 8]) begin
      result <= clamp_127(accumulator[l], post_shift);
    end

    assign lane_result[l] = result;
  end

  // L4 adder tree over the accumulating lanes; each holds two products of at
  // most 15 bits, so 17 bits of its accumulator are exact
  logic tail_clk;
  logic [1:0][1:0][18:0] l4_partial;
  logic [1:0][23:0] l4_sum;
  logic l4_parity;
  logic [3:0] score_shift;
  logic [3:0] correction_shift;

  tau_clock_gate u_tail_gate (
    .clk(clk),
    .enable(s4_l4 || s5_l4 || s6_l4 || reset),
    .test_enable(scan_enable),
    .gated_clk(tail_clk)
  );

  // The shift row of this parity is reloaded by the next seed but one right
  // after L4 issues, so the L4 context is taken at the first stage
  logic l4_context_clk;

  tau_clock_gate u_l4_context_gate (
    .clk(clk),
    .enable(is_l4 || reset),
    .test_enable(scan_enable),
    .gated_clk(l4_context_clk)
  );

  always_ff @(posedge l4_context_clk) begin
    l4_parity <= op_parity;
    result_index <= op_index;
    score_shift <= shifts[op_parity].ss;
    correction_shift <= shifts[op_parity].sc;
  end

  logic [1:0][22:0] l4_bias_selected;

  assign l4_bias_selected = l4_bias[l4_parity];

  for (genvar q = 0; q < 2; q++) begin : l4_output
    logic [1:0][18:0] partial;

    for (genvar h = 0; h < 2; h++) begin : quarter
      localparam int FIRST = 16 * q + 8 * h + q;

      assign partial[h] = 19'($signed(accumulator[FIRST][16:0]))
                        + 19'($signed(accumulator[FIRST + 2][16:0]))
                        + 19'($signed(accumulator[FIRST + 4][16:0]))
                        + 19'($signed(accumulator[FIRST + 6][16:0]));
    end

    always_ff @(posedge tail_clk) begin
      l4_partial[q] <= partial;
      l4_sum[q] <= 24'($signed(l4_partial[q][0])) + 24'($signed(l4_partial[q][1])) + 24'($signed(l4_bias_selected[q]));
    end
  end

  always_ff @(posedge tail_clk) begin
    result_score <= clamp_255(l4_sum[0], score_shift);
    result_correction <= clamp_255(l4_sum[1], correction_shift);
  end

endmodule
