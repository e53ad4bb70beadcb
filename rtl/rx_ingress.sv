// Receive link boundary: beat registers, port activity and credit return
//
// Beats are registered at the pins and passed on only while the port is active. The port
// owes the link one credit for each beat taken in, starting with 32 when it becomes
// active, and pays one a cycle while the release buffer and the crypto side have room for
// everything that the credits then held by the link could bring. In BIST the port stops,
// lets the parser close its open group, and reports once every unit has drained.
module rx_ingress
  import ide_rx_pkg::*;
#(
  parameter int CRYPTO_RESERVE = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  // link pins
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic [63:0] rx_data,
  output logic        rx_credit,
  output logic        rx_active,

  // beats toward the parser
  output logic        beat_valid,
  output logic        beat_sop,
  output logic        beat_eop,
  output logic [63:0] beat_data,

  // room in the stores
  input  logic        buffer_room,
  input  logic [5:0]  crypto_groups_free,
  input  logic        hold_credits,

  // BIST entry
  input  logic        units_idle,
  output logic        drain,
  output logic        drained
);

  // pin registers
  logic        valid_q;
  logic        sop_q;
  logic        eop_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
      eop_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      sop_q <= rx_sop;
      eop_q <= rx_eop;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rx_data;
  end

  assign beat_valid = valid_q && rx_active;
  assign beat_sop = sop_q;
  assign beat_eop = eop_q;
  assign beat_data = data_q;

  // quiet period after reset, then active until BIST
  logic [7:0] quiet_count;
  logic       quiet_done;
  logic       bist_seen;
  logic       active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 8'd0;
      quiet_done <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      if (!quiet_done) begin
        quiet_count <= quiet_count + 8'd1;
      end
      if (quiet_count == 8'(CRYPTO_QUIET_CYCLES - 1)) begin
        quiet_done <= 1'b1;
      end
      if (bist_mode) begin
        bist_seen <= 1'b1;
      end
    end
  end

  assign active_next = quiet_done && !bist_mode && !bist_seen;

  // credits owed to the link
  logic [5:0] owed;
  logic       credit_next;
  logic       stores_room;

  // A credit needs room for all that 32 credits and the beats in the pipeline could
  // bring. The crypto side gets a group only at its fourth beat, so 32 credits and the
  // beats on their way to it can open at most CRYPTO_RESERVE groups there.
  always_comb begin
    stores_room = buffer_room && crypto_groups_free >= 6'(CRYPTO_RESERVE) && !hold_credits;
    credit_next = rx_active && active_next && owed != 6'd0 && stores_room;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_credit <= 1'b0;
      owed <= 6'd0;
    end else begin
      rx_active <= active_next;
      rx_credit <= credit_next;
      if (!rx_active) begin
        owed <= active_next ? 6'(INITIAL_CREDITS) : 6'd0;
      end else if (!active_next) begin
        owed <= 6'd0;
      end else begin
        owed <= owed + 6'(beat_valid) - 6'(credit_next);
      end
    end
  end

  // BIST entry: once no beat can arrive, the parser closes its group; then wait for idle
  logic idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
      idle_seen <= 1'b0;
      drained <= 1'b0;
    end else begin
      drain <= bist_seen && !rx_active;
      idle_seen <= drain && units_idle;
      if (idle_seen && units_idle) begin
        drained <= 1'b1;
      end
    end
  end

endmodule
