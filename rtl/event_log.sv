// Drop event log
//
// Each port's events enter a four-entry queue, and one queued event a cycle,
// taken round robin, is written into the 256-entry circular log with its port
// number filled in. The write data is picked a cycle after the grant from
// queue heads registered beside their queues. An event is lost and counted
// when its queue is full on arrival, or when it leaves its queue while the log
// holds 256 unread entries, so an unread entry is never overwritten. A register
// pop reads the oldest entry into a holding register and takes the memory port
// for its cycle, and the queued write waits.
module event_log
  import ide_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_mode,

  // events from the ports
  input  logic [3:0] event_valid,
  input  logic [3:0][63:0] event_data,

  // register access
  input  logic pop_request,
  output logic pop_done,
  output logic pop_error,
  output logic [63:0] holding,
  output logic [8:0] entry_count,
  output logic [15:0] overflow_count,

  // BIST side of the log memory
  input  logic log_bist_ce,
  input  logic log_bist_we,
  input  logic [7:0] log_bist_addr,
  input  logic log_bist_data,
  input  logic log_bist_cmp,
  output logic log_mismatch
);

  localparam int QUEUE_DEPTH = 4;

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

  // Port queues keep the event without its port field, bits 59:58, and each
  // entry is behind its own clock gate.
  logic [61:0] queue_data [4][QUEUE_DEPTH];
  logic [3:0][1:0] queue_write;
  logic [3:0][1:0] queue_read;
  logic [3:0][2:0] queue_count;
  logic [3:0] queue_push;
  logic [3:0] queue_full_drop;
  logic [3:0] queue_pop;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_push[port] = event_valid[port] && queue_count[port] != 3'(QUEUE_DEPTH);
      queue_full_drop[port] = event_valid[port] && queue_count[port] == 3'(QUEUE_DEPTH);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [61:0] entry_data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[port] && queue_write[port] == 2'(entry)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= {event_data[port][63:60], event_data[port][57:0]};
      end

      assign queue_data[port][entry] = entry_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        queue_write[port] <= 2'd0;
        queue_read[port] <= 2'd0;
        queue_count[port] <= 3'd0;
      end else begin
        if (queue_push[port]) begin
          queue_write[port] <= queue_write[port] + 2'd1;
        end
        if (queue_pop[port]) begin
          queue_read[port] <= queue_read[port] + 2'd1;
        end
        queue_count[port] <= queue_count[port] + 3'(queue_push[port]) - 3'(queue_pop[port]);
      end
    end
  end

  // Full and empty are flags beside the count, and the count steps to values
  // worked out ahead, so that the late write and read decisions only select.
  logic [7:0] log_write;
  logic [7:0] log_read;
  logic log_full;
  logic log_empty;
  logic [8:0] count_up;
  logic [8:0] count_down;

  assign count_up = entry_count + 9'd1;
  assign count_down = entry_count - 9'd1;

  // Service one queue head a cycle unless a pop takes the memory port.
  logic [3:0] queue_ready;
  logic [1:0] grant;
  logic [1:0] last_grant;
  logic service;
  logic log_write_now;
  logic log_full_drop;
  logic log_read_now;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      queue_ready[port] = queue_count[port] != 3'd0;
    end
    grant = next_grant(queue_ready, last_grant);
    service = queue_ready != 4'b0000 && !pop_request;
    log_write_now = service && !log_full;
    log_full_drop = service && log_full;
    log_read_now = pop_request && !log_empty;
    queue_pop = 4'b0000;
    if (service) begin
      queue_pop[grant] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (service) begin
      last_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write <= 8'd0;
      log_read <= 8'd0;
      entry_count <= 9'd0;
      log_full <= 1'b0;
      log_empty <= 1'b1;
    end else if (log_write_now) begin
      log_write <= log_write + 8'd1;
      entry_count <= count_up;
      log_full <= entry_count == 9'd255;
      log_empty <= 1'b0;
    end else if (log_read_now) begin
      log_read <= log_read + 8'd1;
      entry_count <= count_down;
      log_full <= 1'b0;
      log_empty <= entry_count == 9'd1;
    end
  end

  // Queue heads, read beside their queues in the grant cycle. A head loads
  // only while its queue holds an event, and the entry it reads cannot be
  // overwritten in that cycle.
  logic [61:0] queue_head [4];

  for (genvar port = 0; port < 4; port++) begin : g_head
    logic head_clk;
    logic [61:0] head_data;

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

  // memory request, one cycle after the decision
  logic request_enable;
  logic request_write;
  logic [7:0] request_address;
  logic [1:0] request_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= log_write_now || log_read_now;
      request_write <= log_write_now;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= log_read_now ? log_read : log_write;
    request_port <= grant;
  end

  // Memory request registers beside the macro. Reads and writes take the
  // same two stages, so the macro sees them in the order they were decided.
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] memory_data;
  logic [61:0] head;
  logic [63:0] read_data;

  assign head = queue_head[request_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= request_enable;
      memory_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= request_address;
    memory_data <= {head[61:58], request_port, head[57:0]};
  end

  ram_256x64 u_log_ram (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .ce            (memory_enable),
    .we            (memory_write),
    .addr          (memory_address),
    .wdata         (memory_data),
    .rdata         (read_data),
    .bist_ce       (log_bist_ce),
    .bist_we       (log_bist_we),
    .bist_addr     (log_bist_addr),
    .bist_data     (log_bist_data),
    .bist_cmp      (log_bist_cmp),
    .bist_mismatch (log_mismatch)
  );

  // pop result
  logic read_requested;
  logic read_issued;
  logic read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_requested <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      pop_done <= 1'b0;
      pop_error <= 1'b0;
      holding <= 64'd0;
    end else begin
      read_requested <= log_read_now;
      read_issued <= read_requested;
      read_returned <= read_issued;
      pop_done <= read_returned || (pop_request && log_empty);
      pop_error <= pop_request && log_empty;
      if (read_returned) begin
        holding <= read_data;
      end
    end
  end

  // Losses of one cycle are added up first and counted the cycle after.
  logic [2:0] lost_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_events <= 3'd0;
    end else begin
      lost_events <= 3'(queue_full_drop[0]) + 3'(queue_full_drop[1]) + 3'(queue_full_drop[2])
                   + 3'(queue_full_drop[3]) + 3'(log_full_drop);
    end
  end

  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, overflow_count} + {14'd0, lost_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
    end else if (overflow_sum[16]) begin
      overflow_count <= 16'hffff;
    end else begin
      overflow_count <= overflow_sum[15:0];
    end
  end

endmodule
