// Register port, core-clock side
//
// A register access held by the register-clock side is seen through a
// synchronizer on cross_req, carried out on the key table, the event log or a
// port's configuration link, and answered with cross_ack, which stays high
// until the request is seen low. A request seen high in the first cycles after
// a core reset was raised before it, so it is answered with an error and not
// carried out. A request seen low before the access finishes was ended by a
// register reset, and it is not acknowledged.
module reg_core
  import ide_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,

  // crossing from the register clock
  input  logic cross_req,
  input  logic cross_we,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  input  logic [127:0] key_data,
  output logic cross_ack,
  output logic cross_err,
  output logic [31:0] cross_rdata,

  // key table
  output logic key_stage_valid,
  output logic [7:0] key_stage_slot,
  output logic [127:0] key_stage_key,
  output logic key_commit_valid,

  // event log
  output logic event_pop_request,
  input  logic event_pop_done,
  input  logic event_pop_error,
  input  logic [63:0] event_holding,
  input  logic [8:0] event_count,
  input  logic [15:0] event_overflow,

  // port configuration links
  output logic [3:0] cfg_req_valid,
  output logic [3:0] cfg_req_we,
  output logic [3:0][10:0] cfg_req_addr,
  output logic [3:0][31:0] cfg_req_wdata,
  input  logic [3:0] cfg_rsp_valid,
  input  logic [3:0] cfg_rsp_err,
  input  logic [3:0][31:0] cfg_rsp_rdata
);

  // A register reset can change the staged key in the same register-clock
  // edge that drops the request, so the key is written only after the request
  // has been seen high for longer than the synchronizer delay after capture.
  localparam logic [2:0] COMMIT_CHECK_CYCLES = 3'd4;

  // The request synchronizer keeps sampling through a core reset, and for two
  // cycles after the release its output can still show the request from before
  // it. A request is carried out only from the third cycle on.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic request_seen;

  sync_2ff #(.W(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (request_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    COMMIT,
    EVENT,
    PORT,
    ACK
  } state_t;

  state_t state;
  logic [1:0] settle;
  logic armed;
  logic aborted;
  logic ended;
  logic [2:0] commit_wait;
  logic [1:0] active_port;
  logic [3:0] cfg_issue;

  // The held address is registered here before it is decoded, so that only
  // a flop lies at the end of the crossing. It is stable for two register
  // clock cycles before the request rises, so its copy has settled by the
  // time the request is seen.
  logic [15:2] address;

  always_ff @(posedge clk) begin
    address <= cross_addr[15:2];
  end

  // address decode
  logic port_window;
  logic [1:0] port;

  assign port_window = address[15:13] != 3'd0;
  assign port = 2'(address[15:13] - 3'd1);
  assign key_stage_slot = cross_wdata[7:0];
  assign key_stage_key = key_data;
  assign ended = aborted || !request_seen;
  assign armed = settle == SETTLE_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= 2'd0;
      aborted <= 1'b0;
      commit_wait <= 3'd0;
      active_port <= 2'd0;
      cross_ack <= 1'b0;
      key_stage_valid <= 1'b0;
      key_commit_valid <= 1'b0;
      event_pop_request <= 1'b0;
      cfg_issue <= 4'b0000;
    end else begin
      key_stage_valid <= 1'b0;
      key_commit_valid <= 1'b0;
      event_pop_request <= 1'b0;
      cfg_issue <= 4'b0000;
      if (!armed) begin
        settle <= settle + 2'd1;
      end

      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (request_seen) begin
            if (!armed || bist_mode) begin
              state <= ACK;
              cross_ack <= 1'b1;
            end else if (port_window) begin
              state <= PORT;
              active_port <= port;
              cfg_issue[port] <= 1'b1;
            end else begin
              case (address[5:2])
                4'h8: begin
                  state <= COMMIT;
                  commit_wait <= COMMIT_CHECK_CYCLES;
                  key_stage_valid <= 1'b1;
                end
                4'hd: begin
                  state <= EVENT;
                  event_pop_request <= 1'b1;
                end
                default: begin
                  state <= ACK;
                  cross_ack <= 1'b1;
                end
              endcase
            end
          end
        end

        COMMIT: begin
          aborted <= ended;
          commit_wait <= commit_wait - 3'd1;
          if (commit_wait == 3'd0) begin
            state <= ended ? IDLE : ACK;
            cross_ack <= !ended;
            key_commit_valid <= !ended;
          end
        end

        EVENT: begin
          aborted <= ended;
          if (event_pop_done) begin
            state <= ended ? IDLE : ACK;
            cross_ack <= !ended;
          end
        end

        PORT: begin
          aborted <= ended;
          if (cfg_rsp_valid[active_port]) begin
            state <= ended ? IDLE : ACK;
            cross_ack <= !ended;
          end
        end

        default: begin
          if (!request_seen) begin
            state <= IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response data has no reset: the register side reads it only while the
  // acknowledge is high, and a core reset must not change it under that read.
  // A request still seen after a core reset is acknowledged again, and an
  // answer that it was already given stays as it was until the request falls.
  logic answered;

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      answered <= 1'b0;
    end else if (cross_ack) begin
      answered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (request_seen && !answered) begin
          cross_err <= !armed || bist_mode;
          if (!armed || bist_mode) begin
            cross_rdata <= 32'd0;
          end else if (address[5:2] == 4'hc) begin
            cross_rdata <= {event_overflow, 7'd0, event_count};
          end else begin
            cross_rdata <= event_holding[63:32];
          end
        end
      end

      COMMIT: begin
        cross_err <= 1'b0;
        cross_rdata <= 32'd0;
      end

      EVENT: begin
        cross_err <= event_pop_error;
        cross_rdata <= event_pop_error ? 32'd0 : event_holding[31:0];
      end

      PORT: begin
        cross_err <= cfg_rsp_err[active_port];
        cross_rdata <= cfg_rsp_err[active_port] ? 32'd0 : cfg_rsp_rdata[active_port];
      end

      default: begin
      end
    endcase
  end

  // configuration request, held until the next one
  logic issue_we;
  logic [10:0] issue_addr;
  logic [31:0] issue_wdata;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && armed && !bist_mode && port_window) begin
      issue_we <= cross_we;
      issue_addr <= address[12:2];
      issue_wdata <= cross_wdata;
    end
  end

  // Each port gets its own copy of the request one cycle later, so that the
  // copy for a far partition can stand halfway along the strip. Every port
  // sees the same delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 4'b0000;
    end else begin
      cfg_req_valid <= cfg_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < 4; target++) begin
      if (cfg_issue[target]) begin
        cfg_req_we[target] <= issue_we;
        cfg_req_addr[target] <= issue_addr;
        cfg_req_wdata[target] <= issue_wdata;
      end
    end
  end

endmodule
