// Register port, register-clock side
//
// An access of the four-phase handshake is captured and decoded, then either
// answered here (ID, STATUS, the key staging registers and every error) or
// handed to the core domain by raising cross_req, with the access held stable
// until the core's acknowledge comes back through a synchronizer. A crossing
// starts only while the core domain is seen out of reset and its acknowledge
// is seen low. A core reset seen during a crossing ends the access with
// reg_err.
module reg_port
  import ide_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // host interface
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [31:0] reg_rdata,

  // core state
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic core_bist_mode,

  // crossing to the core domain
  output logic cross_req,
  output logic cross_we,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  output logic [127:0] key_data,
  input  logic cross_ack,
  input  logic cross_err,
  input  logic [31:0] cross_rdata
);

  // The core-up flag is cleared by the core reset input itself, so it falls at
  // once, and rises two edges after the release. It is synchronized once more
  // for the access sequence, because its fall is asynchronous to this clock.
  logic core_up;

  reset_sync u_core_up_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // Synchronizers keep sampling through a register reset, so that right after
  // it the core's state and acknowledge are seen as they are.
  logic core_up_seen;
  logic bist_mode_seen;
  logic ack_seen;

  sync_2ff #(.W(3)) u_core_state_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({cross_ack, core_bist_mode, core_up}),
    .q     ({ack_seen, bist_mode_seen, core_up_seen})
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    START,
    CROSS,
    RESPOND
  } state_t;

  state_t state;

  // The held access has no reset, because the core side may still be reading
  // it when a register reset ends a crossing.
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      cross_we <= reg_we;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // address decode
  logic aligned;
  logic port_window;
  logic [10:0] word;
  logic is_id;
  logic is_status;
  logic is_key_data;
  logic is_key_commit;
  logic is_event_read;
  logic core_access;
  logic local_read;
  logic local_write;

  always_comb begin
    aligned = cross_addr[1:0] == 2'b00;
    port_window = cross_addr[15:13] >= 3'd1 && cross_addr[15:13] <= 3'd4;
    word = cross_addr[12:2];
    is_id = cross_addr[15:13] == 3'd0 && word == 11'h000;
    is_status = cross_addr[15:13] == 3'd0 && word == 11'h001;
    is_key_data = cross_addr[15:13] == 3'd0 && word[10:2] == 9'h001;
    is_key_commit = cross_addr[15:13] == 3'd0 && word == 11'h008;
    is_event_read = cross_addr[15:13] == 3'd0 && word >= 11'h00c && word <= 11'h00e;
    core_access = aligned && (port_window || (is_key_commit && cross_we) || (is_event_read && !cross_we));
    local_read = aligned && !cross_we && (is_id || is_status || is_key_data);
    local_write = aligned && cross_we && is_key_data;
  end

  // key staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_data <= 128'd0;
    end else if (state == DECODE && local_write) begin
      for (int index = 0; index < 4; index++) begin
        if (word[1:0] == 2'(index)) begin
          key_data[32*index +: 32] <= cross_wdata;
        end
      end
    end
  end

  logic [31:0] local_data;

  always_comb begin
    if (is_id) begin
      local_data = BLOCK_ID;
    end else if (is_status) begin
      local_data = {30'd0, bist_mode_seen, core_up};
    end else begin
      local_data = key_data[32*word[1:0] +: 32];
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (core_access && core_up_seen) begin
            state <= START;
          end else begin
            state <= RESPOND;
            reg_ack <= 1'b1;
            reg_err <= !(local_read || local_write);
            reg_rdata <= local_read ? local_data : 32'd0;
          end
        end

        START: begin
          if (!core_up_seen) begin
            state <= RESPOND;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= 32'd0;
          end else if (!ack_seen) begin
            state <= CROSS;
            cross_req <= 1'b1;
          end
        end

        CROSS: begin
          if (!core_up_seen) begin
            state <= RESPOND;
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= 32'd0;
          end else if (ack_seen) begin
            state <= RESPOND;
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= cross_err;
            reg_rdata <= cross_we ? 32'd0 : cross_rdata;
          end
        end

        default: begin
          if (!reg_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
