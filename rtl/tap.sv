// IEEE 1149.1 test access port with IDCODE, BYPASS, TEST_MODE and BIST instructions.
// The controller, the instruction register, the test-mode register and the BIST request
// bit are cleared asynchronously by trst_n, so the TAP resets without TCK. One 212-bit
// shift register serves every data register, with tdi entering at the selected register's
// last bit. The instruction, test-mode and BIST request registers update on the falling
// edge of TCK in Update-IR and Update-DR. BIST results cross from the core domain,
// qualified by the synchronized done.
module tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         test_mode,
  output logic         bist_request,
  input  logic         results_done,
  input  logic [209:0] results
);

  import ide_rx_pkg::TAP_IDCODE;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int DR_WIDTH = 212;
  localparam int IDCODE_WIDTH = 32;

  tap_state_t          state;
  tap_state_t          next_state;
  logic [3:0]          instruction;
  logic [3:0]          instruction_shift;
  logic [DR_WIDTH-1:0] data_shift;
  logic [DR_WIDTH-1:0] capture_word;
  logic [DR_WIDTH-1:0] shift_word;
  logic                select_idcode;
  logic                select_test_mode;
  logic                select_bist;
  logic                select_one_bit;
  logic                done_sync;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The update registers take the falling edge, half a TCK period after the shift
  // register's last rising edge, and synthesis clocks them from an inverted TCK.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_test_mode = (instruction == IR_TEST_MODE);
  assign select_bist = (instruction == IR_BIST);
  assign select_one_bit = !select_idcode && !select_bist;

  // results done from the core domain
  // The synchronizer has no reset because trst_n clears asynchronously. It settles two
  // TCK cycles after trst_n rises, before the earliest Capture-DR.
  sync_2ff #(
    .W (1)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (results_done),
    .q     (done_sync)
  );

  // capture values, BYPASS captures 0
  always_comb begin
    capture_word = '0;
    if (select_idcode) begin
      capture_word[IDCODE_WIDTH-1:0] = TAP_IDCODE;
    end
    if (select_test_mode) begin
      capture_word[0] = test_mode;
    end
    if (select_bist) begin
      capture_word[0] = bist_request;
      capture_word[1] = done_sync;
      capture_word[DR_WIDTH-1:2] = done_sync ? results : '0;
    end
  end

  // shift with tdi entering the selected register's last bit
  always_comb begin
    shift_word = {tdi, data_shift[DR_WIDTH-1:1]};
    if (select_idcode) begin
      shift_word[IDCODE_WIDTH-1] = tdi;
    end
    if (select_one_bit) begin
      shift_word[0] = tdi;
    end
  end

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_word;
    end else if (state == SHIFT_DR) begin
      data_shift <= shift_word;
    end
  end

  // update of the writable registers
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_test_mode) begin
        test_mode <= data_shift[0];
      end
      if (select_bist) begin
        bist_request <= data_shift[0];
      end
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
