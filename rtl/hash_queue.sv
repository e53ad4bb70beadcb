// Queue of hash blocks ahead of the GHASH engine
//
// Stored beats are paired into 128-bit blocks as they arrive. A block's first beat fills its
// upper half and a zero lower half, and its second beat, if any, replaces the lower half, so
// a TLP with an odd number of stored beats, also one cut short by the group's end, leaves a
// padded block. The group's end adds its length block, whose upper 96 bits carry the MAC to
// the engine. The queue absorbs the time until the group's hash subkey arrives and reports
// when its free entries fall below ROOM, so that no more groups are opened.

module hash_queue #(
  parameter int DEPTH = 16,
  parameter int ROOM = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stored beats and group ends from the front
  input  logic         hash_valid,
  input  logic [63:0]  hash_data,
  input  logic         hash_tlp_last,
  input  logic         hash_group_end,
  input  logic [95:0]  hash_mac,

  // queue head
  output logic         block_valid,
  output logic [127:0] block_data,
  output logic         block_final,
  input  logic         block_take,

  output logic         queue_room
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_q;
  logic [POINTER_WIDTH-1:0] read_q;
  logic [COUNT_WIDTH-1:0]   stored_q;
  logic [COUNT_WIDTH-1:0]   stored_d;
  logic                     half_q;
  logic                     half_d;
  logic [8:0]               beat_count_q;

  logic                     write_upper;
  logic                     write_second;
  logic                     stored_ready;
  logic [DEPTH-1:0]         write_hit;
  logic [63:0]              upper_bus;
  logic [63:0]              lower_bus;
  logic [31:0]              group_length;
  logic                     load;

  logic [63:0]              upper_q [DEPTH];
  logic [63:0]              lower_q [DEPTH];
  logic                     final_q [DEPTH];

  logic                     head_clk;
  logic                     head_valid_q;
  logic [127:0]             head_data_q;
  logic                     head_final_q;

  // block assembly
  assign write_upper = (hash_valid && !half_q) || hash_group_end;
  assign write_second = hash_valid && half_q;
  assign group_length = {17'd0, beat_count_q, 6'd0};
  assign upper_bus = hash_group_end ? hash_mac[95:32] : hash_data;
  assign lower_bus = hash_group_end ? {hash_mac[31:0], group_length} : (half_q ? hash_data : 64'd0);

  // A group that ends inside a TLP, cut by a sop or a drain, leaves a half-filled block,
  // which is already padded. The group end closes it, so the next group starts on a new
  // block whatever the framing of the last one.
  assign half_d = hash_valid ? !half_q && !hash_tlp_last : half_q && !hash_group_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      beat_count_q <= '0;
    end else begin
      half_q <= half_d;
      if (hash_group_end) begin
        beat_count_q <= '0;
      end else if (hash_valid) begin
        beat_count_q <= beat_count_q + 1'b1;
      end
    end
  end

  // entry decode
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_hit[i] = write_q == POINTER_WIDTH'(i);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        upper_clk;
    logic        lower_clk;
    logic [63:0] upper;
    logic [63:0] lower;
    logic        final_block;

    clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (write_upper && write_hit[i]),
      .test_enable (scan_en),
      .gclk        (upper_clk)
    );

    // A block's first beat has already moved write_q on, so its second beat goes to the
    // entry before write_q.
    clock_gate u_lower_gate (
      .clk         (clk),
      .enable      ((write_upper && write_hit[i]) || (write_second && write_hit[(i + 1) % DEPTH])),
      .test_enable (scan_en),
      .gclk        (lower_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper <= upper_bus;
    end

    always_ff @(posedge lower_clk) begin
      lower <= lower_bus;
      final_block <= hash_group_end;
    end

    assign upper_q[i] = upper;
    assign lower_q[i] = lower;
    assign final_q[i] = final_block;
  end

  // pointers
  // The count includes a half-filled block, which the head must not take yet.
  assign stored_ready = stored_q > COUNT_WIDTH'(half_q);
  assign load = (!head_valid_q || block_take) && stored_ready;
  assign stored_d = stored_q + COUNT_WIDTH'(write_upper) - COUNT_WIDTH'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      stored_q <= '0;
      queue_room <= 1'b1;
    end else begin
      if (write_upper) begin
        write_q <= write_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_q + 1'b1;
      end
      if (load) begin
        read_q <= read_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_q + 1'b1;
      end
      stored_q <= stored_d;
      queue_room <= stored_q < COUNT_WIDTH'(DEPTH - ROOM);
    end
  end

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= {upper_q[read_q], lower_q[read_q]};
    head_final_q <= final_q[read_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (load) begin
      head_valid_q <= 1'b1;
    end else if (block_take) begin
      head_valid_q <= 1'b0;
    end
  end

  assign block_valid = head_valid_q;
  assign block_data = head_data_q;
  assign block_final = head_final_q;

endmodule
