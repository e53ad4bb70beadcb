// Mask requests to the crypto cluster and their returns
//
// Each port's requests wait in an 8-entry queue whose head is registered
// beside it, and one head a cycle is taken round robin and sent west to an
// output buffer beside the crypto-cluster pins. Only that buffer sees
// cx_req_ready, and it returns a credit for each request that leaves, so the
// long path back to the arbiter is registered. A return is registered at the
// pins and passed to the port named in its tag only if that request is
// outstanding, so returns for requests from before a core reset are discarded.
module mask_arb
  import ide_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // requests from the ports
  input  logic [3:0] request_valid,
  input  logic [3:0][MASK_SEQ_WIDTH-1:0] request_seq,
  input  logic [3:0][7:0] request_slot,
  input  logic [3:0][5:0] request_stream,
  input  logic [3:0][1:0] request_substream,
  input  logic [3:0][63:0] request_counter,

  // crypto cluster
  output logic cx_req_valid,
  output logic [7:0] cx_req_tag,
  output logic [7:0] cx_req_slot,
  output logic [5:0] cx_req_stream,
  output logic [1:0] cx_req_substream,
  output logic [63:0] cx_req_counter,
  input  logic cx_req_ready,
  input  logic cx_rsp_valid,
  input  logic [7:0] cx_rsp_tag,
  input  logic [127:0] cx_rsp_mask,

  // returns to the ports
  output logic [3:0] return_valid,
  output logic [MASK_SEQ_WIDTH-1:0] return_seq,
  output logic [95:0] return_mask,

  // requests taken from each port's queue, which the ports count against its depth
  output logic [3:0] request_taken
);

  localparam int QUEUE_DEPTH = MASK_QUEUE_DEPTH;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH = MASK_SEQ_WIDTH + 8 + 6 + 2 + 64;
  localparam int SEQ_COUNT = 2 ** MASK_SEQ_WIDTH;
  localparam int OUTPUT_DEPTH = 4;
  localparam int CREDITS = OUTPUT_DEPTH + 1;
  localparam int REQUEST_WIDTH = 8 + 8 + 6 + 2 + 64;

  // round robin over four requesters, nearest after the last grant first
  function automatic logic [1:0] next_grant(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] grant;
    logic [1:0] candidate;
    grant = last;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        grant = candidate;
      end
    end
    return grant;
  endfunction

  // port queues, each entry behind its own clock gate
  logic [ENTRY_WIDTH-1:0] queue_data [4][QUEUE_DEPTH];
  logic [3:0][INDEX_WIDTH-1:0] queue_write;
  logic [3:0][INDEX_WIDTH-1:0] queue_read;
  logic [3:0][INDEX_WIDTH:0] queue_count;
  logic [3:0] queue_ready;
  logic [3:0] queue_pop;

  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_WIDTH-1:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (request_valid[port] && queue_write[port] == INDEX_WIDTH'(entry)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= {request_seq[port], request_slot[port], request_stream[port],
                       request_substream[port], request_counter[port]};
      end

      assign queue_data[port][entry] = entry_data;
    end
  end

  // The arbiter works from a ready flag kept beside each count, so that no
  // count compare lies on its path.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        queue_write[port] <= '0;
        queue_read[port] <= '0;
        queue_count[port] <= '0;
        queue_ready[port] <= 1'b0;
      end else begin
        if (request_valid[port]) begin
          queue_write[port] <= queue_write[port] + 1'b1;
        end
        if (queue_pop[port]) begin
          queue_read[port] <= queue_read[port] + 1'b1;
        end
        queue_count[port] <= queue_count[port] + (INDEX_WIDTH+1)'(request_valid[port])
                           - (INDEX_WIDTH+1)'(queue_pop[port]);
        if (request_valid[port]) begin
          queue_ready[port] <= 1'b1;
        end else if (queue_pop[port]) begin
          queue_ready[port] <= queue_count[port] != (INDEX_WIDTH+1)'(1);
        end
      end
    end
  end

  // credits for the output buffer
  logic [2:0] credits;
  logic credit_return;
  logic credit_available;

  assign credit_available = credits != 3'd0 || credit_return;

  // arbitration
  logic [1:0] grant;
  logic [1:0] last_grant;
  logic send;
  logic selected_valid;
  logic [1:0] selected_port;

  always_comb begin
    grant = next_grant(queue_ready, last_grant);
    send = queue_ready != 4'b0000 && credit_available;
    queue_pop = 4'b0000;
    if (send) begin
      queue_pop[grant] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
      credits <= 3'(CREDITS);
      selected_valid <= 1'b0;
    end else begin
      if (send) begin
        last_grant <= grant;
      end
      credits <= credits - 3'(send) + 3'(credit_return);
      selected_valid <= send;
    end
  end

  assign request_taken = queue_pop;

  always_ff @(posedge clk) begin
    selected_port <= grant;
  end

  // Queue heads, read beside their queues in the grant cycle. A head loads
  // only while its queue holds a request, and the entry it reads cannot be
  // overwritten in that cycle.
  logic [ENTRY_WIDTH-1:0] queue_head [4];

  for (genvar port = 0; port < 4; port++) begin : g_head
    logic head_clk;
    logic [ENTRY_WIDTH-1:0] head_data;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (queue_ready[port]),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= queue_data[port][queue_read[port]];
    end

    assign queue_head[port] = head_data;
  end

  // queue read
  logic [ENTRY_WIDTH-1:0] selected_entry;
  logic outbound_valid;
  logic [REQUEST_WIDTH-1:0] outbound_request;

  assign selected_entry = queue_head[selected_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_valid <= 1'b0;
    end else begin
      outbound_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    outbound_request <= {selected_port, selected_entry};
  end

  // output buffer beside the crypto-cluster pins
  logic [REQUEST_WIDTH-1:0] buffer_data [OUTPUT_DEPTH];
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [2:0] buffer_count;
  logic output_load;
  logic output_take;

  assign output_load = !cx_req_valid || cx_req_ready;
  assign output_take = output_load && buffer_count != 3'd0;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_buffer
    logic entry_clk;
    logic [REQUEST_WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (outbound_valid && buffer_write == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= outbound_request;
    end

    assign buffer_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (outbound_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (output_take) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(outbound_valid) - 3'(output_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx_req_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (output_load) begin
        cx_req_valid <= buffer_count != 3'd0;
      end
      credit_return <= cx_req_valid && cx_req_ready;
    end
  end

  // The request fields load whenever they may change, whether or not the
  // buffer holds one, which keeps cx_req_ready off all but one gate before them.
  always_ff @(posedge clk) begin
    if (output_load) begin
      {cx_req_tag, cx_req_slot, cx_req_stream, cx_req_substream, cx_req_counter} <= buffer_data[buffer_read];
    end
  end

  // returns registered at the pins
  logic response_valid;
  logic [7:0] response_tag;
  logic [95:0] response_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= cx_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= cx_rsp_tag;
    response_mask <= cx_rsp_mask[127:32];
  end

  // outstanding requests, by port and sequence number
  logic [3:0][SEQ_COUNT-1:0] outstanding;
  logic response_port_valid;
  logic [1:0] response_port;
  logic [MASK_SEQ_WIDTH-1:0] response_seq;
  logic response_match;

  assign response_port = response_tag[7:6];
  assign response_seq = response_tag[MASK_SEQ_WIDTH-1:0];
  assign response_port_valid = outstanding[response_port][response_seq];
  assign response_match = response_valid && response_port_valid;

  // A new request sets its bit after a matching return has cleared it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (response_match) begin
        outstanding[response_port][response_seq] <= 1'b0;
      end
      for (int port = 0; port < 4; port++) begin
        if (request_valid[port]) begin
          outstanding[port][request_seq[port]] <= 1'b1;
        end
      end
    end
  end

  // returns to the ports
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        return_valid[port] <= 1'b0;
      end else begin
        return_valid[port] <= response_match && response_port == 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    return_seq <= response_seq;
    return_mask <= response_mask;
  end

endmodule
