// Partition side of the key, mask, event, configuration and BIST links, registered at the pins
module port_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,

  // key lookup pins
  output logic         key_req_valid,
  output logic [7:0]   key_req_slot,
  input  logic         key_rsp_valid,
  input  logic [127:0] key_rsp_key,

  // mask pins
  output logic         mask_req_valid,
  output logic [5:0]   mask_req_seq,
  output logic [7:0]   mask_req_slot,
  output logic [5:0]   mask_req_stream,
  output logic [1:0]   mask_req_substream,
  output logic [63:0]  mask_req_counter,
  input  logic         mask_rsp_valid,
  input  logic [5:0]   mask_rsp_seq,
  input  logic [95:0]  mask_rsp_mask,
  input  logic         mask_req_taken,

  // event pins
  output logic         evt_valid,
  output logic [63:0]  evt_data,

  // configuration pins
  input  logic         cfg_req_valid,
  input  logic         cfg_req_we,
  input  logic [10:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_err,
  output logic [31:0]  cfg_rsp_rdata,

  // BIST pins
  input  logic         bist_start,
  output logic         bist_idle,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [31:0]  bist_fail_addr,

  // crypto side
  input  logic         unit_key_req_valid,
  input  logic [7:0]   unit_key_req_slot,
  output logic         unit_key_rsp_valid,
  output logic [127:0] unit_key_rsp_key,
  input  logic         unit_mask_req_valid,
  input  logic [5:0]   unit_mask_req_seq,
  input  logic [7:0]   unit_mask_req_slot,
  input  logic [5:0]   unit_mask_req_stream,
  input  logic [1:0]   unit_mask_req_substream,
  input  logic [63:0]  unit_mask_req_counter,
  output logic         unit_mask_rsp_valid,
  output logic [5:0]   unit_mask_rsp_seq,
  output logic [95:0]  unit_mask_rsp_mask,
  output logic         unit_mask_req_taken,

  // events from the release buffer
  input  logic         unit_evt_valid,
  input  logic [63:0]  unit_evt_data,

  // configuration targets
  output logic         stream_req,
  output logic         replay_req,
  output logic         req_we,
  output logic [6:0]   stream_addr,
  output logic [7:0]   replay_reg_index,
  output logic [1:0]   replay_reg_word,
  output logic [31:0]  req_wdata,
  input  logic         stream_rsp_valid,
  input  logic         stream_rsp_err,
  input  logic [31:0]  stream_rsp_rdata,
  input  logic         replay_rsp_valid,
  input  logic [31:0]  replay_rsp_rdata,

  // BIST
  output logic         unit_bist_start,
  input  logic         unit_bist_idle,
  input  logic         unit_bist_done,
  input  logic [3:0]   unit_bist_fail,
  input  logic [31:0]  unit_bist_fail_addr
);

  // key lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_req_valid <= 1'b0;
      unit_key_rsp_valid <= 1'b0;
    end else begin
      key_req_valid <= unit_key_req_valid;
      unit_key_rsp_valid <= key_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_req_slot <= unit_key_req_slot;
    unit_key_rsp_key <= key_rsp_key;
  end

  // mask request and return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_req_valid <= 1'b0;
      unit_mask_rsp_valid <= 1'b0;
      unit_mask_req_taken <= 1'b0;
    end else begin
      mask_req_valid <= unit_mask_req_valid;
      unit_mask_rsp_valid <= mask_rsp_valid;
      unit_mask_req_taken <= mask_req_taken;
    end
  end

  always_ff @(posedge clk) begin
    mask_req_seq <= unit_mask_req_seq;
    mask_req_slot <= unit_mask_req_slot;
    mask_req_stream <= unit_mask_req_stream;
    mask_req_substream <= unit_mask_req_substream;
    mask_req_counter <= unit_mask_req_counter;
    unit_mask_rsp_seq <= mask_rsp_seq;
    unit_mask_rsp_mask <= mask_rsp_mask;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= unit_evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    evt_data <= unit_evt_data;
  end

  // configuration request and its target
  logic        request;
  logic        local_error;
  logic [10:0] req_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req_valid) begin
      req_we <= cfg_req_we;
      req_addr <= cfg_req_addr;
      req_wdata <= cfg_req_wdata;
    end
  end

  // Words 0 to 127 go to the stream configuration, which rejects those it does not hold,
  // and words 1024 to 2047 to the replay state. In BIST no target is touched.
  always_comb begin
    stream_req = request && !bist_mode && req_addr[10:7] == 4'd0;
    replay_req = request && !bist_mode && req_addr[10];
    local_error = request && !stream_req && !replay_req;
  end

  assign stream_addr = req_addr[6:0];
  assign replay_reg_index = req_addr[9:2];
  assign replay_reg_word = req_addr[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_err <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
    end else begin
      cfg_rsp_valid <= local_error || stream_rsp_valid || replay_rsp_valid;
      cfg_rsp_err <= local_error || (stream_rsp_valid && stream_rsp_err);
      cfg_rsp_rdata <= stream_rsp_rdata | replay_rsp_rdata;
    end
  end

  // BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_bist_start <= 1'b0;
      bist_idle <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
      bist_fail_addr <= 32'd0;
    end else begin
      unit_bist_start <= bist_start;
      bist_idle <= unit_bist_idle;
      bist_done <= unit_bist_done;
      bist_fail <= unit_bist_fail;
      bist_fail_addr <= unit_bist_fail_addr;
    end
  end

endmodule
