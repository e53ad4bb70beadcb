// GHASH of each MAC group, digit-serial over GF(2^128)
//
// Each 128-bit block is multiplied by the group's hash subkey H in 128/DIGIT_WIDTH steps,
// most significant digit first: the partial product is multiplied by x^DIGIT_WIDTH and the
// digit times H is added, both reduced modulo x^128 + x^7 + x^2 + x + 1. The multiples
// H x^j mod P of the digit's bit positions are registered when a group starts, so a step is
// one AND-XOR tree per result bit, and a block's last step also adds the next block. Inside,
// bit c of a 128-bit value is the coefficient of x^c; the GCM bit order is reversed at the ports.
//
// DIGIT_WIDTH must divide 128 (32 or 64).

module ghash #(
  parameter int DIGIT_WIDTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // blocks from the hash queue
  input  logic         block_valid,
  input  logic [127:0] block_data,
  input  logic         block_final,
  output logic         block_take,

  // hash subkey of the next group
  input  logic         key_valid,
  input  logic [127:0] key_value,
  output logic         key_take,

  // group result
  output logic         result_valid,
  output logic [127:0] result_hash,
  output logic [95:0]  result_mac,
  input  logic         result_ready
);

  localparam int STEPS = 128 / DIGIT_WIDTH;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam int SIDE_TERMS = 8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  // GCM bit order to polynomial order
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] reflected;
    for (int i = 0; i < 128; i++) begin
      reflected[i] = value[127 - i];
    end
    return reflected;
  endfunction

  // multiply by x modulo P
  function automatic logic [127:0] times_x(input logic [127:0] value);
    logic [127:0] product;
    product = {value[126:0], 1'b0};
    product[0] = value[127];
    product[1] = value[0] ^ value[127];
    product[2] = value[1] ^ value[127];
    product[7] = value[6] ^ value[127];
    return product;
  endfunction

  // balanced XOR trees
  function automatic logic product_tree(input logic [DIGIT_WIDTH-1:0] terms);
    logic [DIGIT_WIDTH-1:0] level;
    level = terms;
    for (int width = DIGIT_WIDTH / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2 * i] ^ level[2 * i + 1];
      end
    end
    return level[0];
  endfunction

  function automatic logic side_tree(input logic [SIDE_TERMS-1:0] terms);
    logic [SIDE_TERMS-1:0] level;
    level = terms;
    for (int width = SIDE_TERMS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = level[2 * i] ^ level[2 * i + 1];
      end
    end
    return level[0];
  endfunction

  state_t                 state_q;
  state_t                 state_d;
  logic [STEP_WIDTH-1:0]  step_q;
  logic [STEP_WIDTH-1:0]  step_d;
  logic                   final_q;
  logic                   final_d;
  logic                   first_q;
  logic                   last_q;
  logic                   add_block_q;
  logic                   running;
  logic                   start;
  logic                   resume;
  logic                   advance;

  logic                   key_clk;
  logic                   operand_clk;
  logic                   partial_clk;
  logic                   mac_clk;

  logic [127:0]           next_power [DIGIT_WIDTH];
  logic [127:0]           key_q;
  logic [2:0]             fold_q [1:DIGIT_WIDTH-1];
  logic [127:0]           power [DIGIT_WIDTH];

  logic [127:0]           operand_q;
  logic [127:0]           operand_d;
  logic [127:0]           partial_q;
  logic [95:0]            mac_q;
  logic [DIGIT_WIDTH-1:0] digit;
  logic [127:0]           partial_gated;
  logic [127:0]           block_value;
  logic [127:0]           block_coefficients;
  logic [127:0]           block_added;
  logic [127:0]           step_sum;

  // control
  assign running = state_q == STATE_RUN;
  assign start = (state_q == STATE_IDLE || (state_q == STATE_DONE && result_ready)) && block_valid && key_valid;
  assign resume = state_q == STATE_WAIT && block_valid;
  assign advance = last_q && add_block_q;
  assign block_take = start || resume || advance;
  assign key_take = start;

  always_comb begin
    state_d = state_q;
    step_d = step_q;
    final_d = final_q;
    case (state_q)
      STATE_IDLE: begin
        if (start) begin
          state_d = STATE_RUN;
        end
      end
      STATE_DONE: begin
        if (start) begin
          state_d = STATE_RUN;
        end else if (result_ready) begin
          state_d = STATE_IDLE;
        end
      end
      STATE_WAIT: begin
        if (resume) begin
          state_d = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!last_q) begin
          step_d = step_q + 1'b1;
        end else if (final_q) begin
          state_d = STATE_DONE;
        end else if (!add_block_q) begin
          state_d = STATE_WAIT;
        end
      end
    endcase
    if (block_take) begin
      step_d = '0;
      final_d = block_final;
    end
  end

  // The step controls of the datapath are decided one cycle ahead, so the tree and the
  // operand select see only register outputs. A block that reaches the queue head after
  // that decision is added one cycle later from the wait state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      step_q <= '0;
      final_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      add_block_q <= 1'b0;
    end else begin
      state_q <= state_d;
      step_q <= step_d;
      final_q <= final_d;
      first_q <= block_take;
      last_q <= running && !last_q && step_q == STEP_WIDTH'(STEPS - 2);
      add_block_q <= running && !last_q && step_q == STEP_WIDTH'(STEPS - 2) && !final_q && block_valid;
    end
  end

  // subkey multiples at group start
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (key_clk)
  );

  always_comb begin
    next_power[0] = reflect(key_value);
    for (int j = 1; j < DIGIT_WIDTH; j++) begin
      next_power[j] = times_x(next_power[j - 1]);
    end
  end

  // Only the coefficients 1, 2 and 7 of each multiple are new sums; the others are
  // coefficients of the previous multiple moved up by one.
  always_ff @(posedge key_clk) begin
    key_q <= next_power[0];
    for (int j = 1; j < DIGIT_WIDTH; j++) begin
      fold_q[j] <= {next_power[j][7], next_power[j][2], next_power[j][1]};
    end
  end

  always_comb begin
    power[0] = key_q;
    for (int j = 1; j < DIGIT_WIDTH; j++) begin
      power[j] = {power[j - 1][126:0], power[j - 1][127]};
      power[j][1] = fold_q[j][0];
      power[j][2] = fold_q[j][1];
      power[j][7] = fold_q[j][2];
    end
  end

  // step inputs
  assign digit = operand_q[127 -: DIGIT_WIDTH];
  assign partial_gated = partial_q & {128{!first_q}};
  assign block_value = {block_data[127:32] & {96{!block_final}}, block_data[31:0]};
  assign block_coefficients = reflect(block_value);
  assign block_added = block_coefficients & {128{add_block_q}};

  // One column per result coefficient k: the digit products, then the partial product
  // times x^DIGIT_WIDTH with its overflow folded back at k, k-1, k-2 and k-7, and the
  // next block. The two trees join in the last XOR.
  for (genvar k = 0; k < 128; k++) begin : g_column
    logic [DIGIT_WIDTH-1:0] product_terms;
    logic [SIDE_TERMS-1:0]  side_terms;

    for (genvar j = 0; j < DIGIT_WIDTH; j++) begin : g_term
      assign product_terms[j] = digit[j] & power[j][k];
    end

    if (k >= DIGIT_WIDTH) begin : g_shift
      assign side_terms[0] = partial_gated[k - DIGIT_WIDTH];
    end else begin : g_no_shift
      assign side_terms[0] = 1'b0;
    end

    if (k < DIGIT_WIDTH) begin : g_fold0
      assign side_terms[1] = partial_gated[k + 128 - DIGIT_WIDTH];
    end else begin : g_no_fold0
      assign side_terms[1] = 1'b0;
    end

    if (k >= 1 && k - 1 < DIGIT_WIDTH) begin : g_fold1
      assign side_terms[2] = partial_gated[k - 1 + 128 - DIGIT_WIDTH];
    end else begin : g_no_fold1
      assign side_terms[2] = 1'b0;
    end

    if (k >= 2 && k - 2 < DIGIT_WIDTH) begin : g_fold2
      assign side_terms[3] = partial_gated[k - 2 + 128 - DIGIT_WIDTH];
    end else begin : g_no_fold2
      assign side_terms[3] = 1'b0;
    end

    if (k >= 7 && k - 7 < DIGIT_WIDTH) begin : g_fold7
      assign side_terms[4] = partial_gated[k - 7 + 128 - DIGIT_WIDTH];
    end else begin : g_no_fold7
      assign side_terms[4] = 1'b0;
    end

    assign side_terms[5] = block_added[k];
    assign side_terms[7:6] = 2'b00;

    assign step_sum[k] = product_tree(product_terms) ^ side_tree(side_terms);
  end

  // operand and partial product
  always_comb begin
    if (last_q) begin
      operand_d = step_sum;
    end else if (running) begin
      operand_d = operand_q << DIGIT_WIDTH;
    end else if (resume) begin
      operand_d = operand_q ^ block_coefficients;
    end else begin
      operand_d = block_coefficients;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (running || start || resume),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_q <= operand_d;
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (running && !last_q),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_q <= step_sum;
  end

  // MAC of the group, carried in its length block
  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (block_take && block_final),
    .test_enable (scan_en),
    .gclk        (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    mac_q <= block_data[127:32];
  end

  // result
  assign result_valid = state_q == STATE_DONE;
  assign result_hash = reflect(operand_q);
  assign result_mac = mac_q;

endmodule
