// Update-edge checks of the TAP's instruction, test-mode and BIST request registers
//
// The checker follows the controller from TMS and trst_n on its own, and samples the three
// registers at every TCK edge, before that edge's update. A register may change only at a
// falling edge, the instruction in Update-IR, test_mode and bist_request in Update-DR with their
// instruction selected, and all three in Test-Logic-Reset to their reset values, or at once on
// trst_n. Before the rising edge that leaves Update-IR or Update-DR, the register must hold the
// value shifted in. Misses count as port-check failures, so the bench's verdict fails.
module tap_edge_checks (
  input logic       tck,
  input logic       trst_n,
  input logic       tms,
  input logic [3:0] instruction,
  input logic [3:0] instruction_shift,
  input logic       data_shift_first,
  input logic       test_mode,
  input logic       bist_request
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST = 4'b0011;
  localparam int REPORT_LIMIT = 10;

  // register order in the arrays below
  localparam int INSTRUCTION = 0;
  localparam int TEST_MODE = 1;
  localparam int BIST_REQUEST = 2;

  function automatic tap_state_t next_state(tap_state_t state, logic select);
    case (state)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return select ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t state = TEST_LOGIC_RESET;
  bit         armed = 1'b0;
  bit         sampled = 1'b0;
  bit         reset_seen = 1'b0;
  bit         last_rising;
  tap_state_t last_state;
  logic [3:0] last_value [3];
  logic [3:0] value [3];
  int         changes [3] = '{0, 0, 0};
  int         holds [3] = '{0, 0, 0};
  int         misses [3] = '{0, 0, 0};

  function automatic string name_of(int register);
    case (register)
      INSTRUCTION: return "instruction";
      TEST_MODE:   return "test_mode";
      default:     return "bist_request";
    endcase
  endfunction

  function automatic void miss(int register, string message);
    misses[register]++;
    port_check_pkg::failures++;
    if (misses[register] <= REPORT_LIMIT) begin
      $display("TAP EDGE FAIL %s %s at %0t", name_of(register), message, $realtime);
    end
  endfunction

  function automatic string edge_name(bit rising);
    if (rising) begin
      return "rising";
    end
    return "falling";
  endfunction

  function automatic logic [3:0] reset_value(int register);
    return register == INSTRUCTION ? IR_IDCODE : 4'd0;
  endfunction

  // a change made at an edge of the given kind, in the given state
  function automatic bit allowed(int register, bit rising, tap_state_t where, logic [3:0] selected);
    if (rising) begin
      return 1'b0;
    end
    case (register)
      INSTRUCTION:  return where == UPDATE_IR || where == TEST_LOGIC_RESET;
      TEST_MODE:    return where == TEST_LOGIC_RESET || (where == UPDATE_DR && selected == IR_TEST_MODE);
      default:      return where == TEST_LOGIC_RESET || (where == UPDATE_DR && selected == IR_BIST);
    endcase
  endfunction

  // trst_n clears everything at once, without an edge
  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    armed = 1'b1;
    reset_seen = 1'b1;
  end

  always @(tck) begin
    value[INSTRUCTION] = instruction;
    value[TEST_MODE] = {3'd0, test_mode};
    value[BIST_REQUEST] = {3'd0, bist_request};
    if (trst_n !== 1'b1) begin
      state = TEST_LOGIC_RESET;
      armed = armed || trst_n === 1'b0;
      reset_seen = 1'b1;
    end else if (armed && (tck === 1'b0 || tck === 1'b1)) begin

      // changes made at the previous edge
      if (sampled && !reset_seen) begin
        for (int register = 0; register < 3; register++) begin
          if (value[register] !== last_value[register]) begin
            changes[register]++;
            if (!allowed(register, last_rising, last_state, last_value[INSTRUCTION])) begin
              miss(register, $sformatf("changed from %0h to %0h at the %s edge in %s", last_value[register],
                                       value[register], edge_name(last_rising), last_state.name()));
            end else if (last_state == TEST_LOGIC_RESET && value[register] !== reset_value(register)) begin
              miss(register, $sformatf("changed to %0h in Test-Logic-Reset", value[register]));
            end
          end
        end
      end

      // values held before a rising edge
      if (tck === 1'b1) begin
        if (state == UPDATE_IR) begin
          holds[INSTRUCTION]++;
          if (instruction !== instruction_shift) begin
            miss(INSTRUCTION, $sformatf("holds %0h before the rising edge that leaves Update-IR, %0h was shifted in",
                                        instruction, instruction_shift));
          end
        end
        if (state == UPDATE_DR && instruction == IR_TEST_MODE) begin
          holds[TEST_MODE]++;
          if (test_mode !== data_shift_first) begin
            miss(TEST_MODE, $sformatf("holds %0b before the rising edge that leaves Update-DR, %0b was shifted in",
                                      test_mode, data_shift_first));
          end
        end
        if (state == UPDATE_DR && instruction == IR_BIST) begin
          holds[BIST_REQUEST]++;
          if (bist_request !== data_shift_first) begin
            miss(BIST_REQUEST, $sformatf("holds %0b before the rising edge that leaves Update-DR, %0b was shifted in",
                                         bist_request, data_shift_first));
          end
        end
        if (state == TEST_LOGIC_RESET) begin
          for (int register = 0; register < 3; register++) begin
            if (value[register] !== reset_value(register)) begin
              miss(register, $sformatf("holds %0h before a rising edge in Test-Logic-Reset", value[register]));
            end
          end
        end
      end

      last_state = state;
      last_rising = (tck === 1'b1);
      if (tck === 1'b1) begin
        state = next_state(state, tms);
      end
      last_value = value;
      sampled = 1'b1;
      reset_seen = 1'b0;
    end
  end

  final begin
    $display("TAP EDGE checked %m: instruction %0d changes %0d holds, test_mode %0d changes %0d holds, bist_request %0d changes %0d holds, %0d misses",
             changes[INSTRUCTION], holds[INSTRUCTION], changes[TEST_MODE], holds[TEST_MODE], changes[BIST_REQUEST],
             holds[BIST_REQUEST], misses[INSTRUCTION] + misses[TEST_MODE] + misses[BIST_REQUEST]);
  end

endmodule

bind tap tap_edge_checks u_tap_edge_checks (
  .tck               (tck),
  .trst_n            (trst_n),
  .tms               (tms),
  .instruction       (instruction),
  .instruction_shift (instruction_shift),
  .data_shift_first  (data_shift[0]),
  .test_mode         (test_mode),
  .bist_request      (bist_request)
);
