// Hash subkey lookups for the GHASH engine
//
// Every opened group asks the top for the subkey of its key slot, in group order. The
// slots of groups whose lookup cannot go out yet wait in a small queue. Returned subkeys
// are held in two registers, so the next group's lookup overlaps the current group's
// hashing; a lookup is sent only when a register is free for its answer.

module key_fetch #(
  parameter int LOOKUPS = 1,
  parameter int PENDING_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grp_open_valid,
  input  logic [7:0]   grp_slot,

  // lookup at the top
  output logic         key_req_valid,
  output logic [7:0]   key_req_slot,
  input  logic         key_rsp_valid,
  input  logic [127:0] key_rsp_key,

  // subkey of the next group
  output logic         key_valid,
  output logic [127:0] key_value,
  input  logic         key_take,

  output logic [5:0]   key_groups_free
);

  localparam int POINTER_WIDTH = $clog2(PENDING_DEPTH);
  localparam int COUNT_WIDTH = $clog2(PENDING_DEPTH + 1);

  logic [7:0]               slot_q [PENDING_DEPTH];
  logic [POINTER_WIDTH-1:0] write_q;
  logic [POINTER_WIDTH-1:0] read_q;
  logic [COUNT_WIDTH-1:0]   pending_q;
  logic [COUNT_WIDTH-1:0]   pending_d;
  logic [1:0]               outstanding_q;
  logic [1:0]               stored_q;
  logic [1:0]               stored_kept;

  logic                     can_issue;
  logic                     issue;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic                     answer;

  logic                     key0_clk;
  logic                     key1_clk;
  logic [127:0]             key0_q;
  logic [127:0]             key1_q;
  logic                     write_key0;
  logic                     write_key1;
  logic                     shift_key;

  // An answer with no lookup outstanding is dropped.
  assign answer = key_rsp_valid && outstanding_q != 2'd0;

  // Lookup issue. An answer or a taken subkey frees its place in the same cycle.
  assign can_issue = outstanding_q - 2'(answer) < 2'(LOOKUPS) && outstanding_q + stored_q - 2'(key_take) < 2'd2;
  assign bypass = pending_q == '0 && grp_open_valid;
  assign issue = can_issue && (pending_q != '0 || grp_open_valid);
  assign push = grp_open_valid && !(bypass && can_issue);
  assign pop = issue && !bypass;
  assign pending_d = pending_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_q] <= grp_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      pending_q <= '0;
      outstanding_q <= '0;
      key_req_valid <= 1'b0;
      key_req_slot <= '0;
      key_groups_free <= 6'(PENDING_DEPTH);
    end else begin
      if (push) begin
        write_q <= write_q == POINTER_WIDTH'(PENDING_DEPTH - 1) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q == POINTER_WIDTH'(PENDING_DEPTH - 1) ? '0 : read_q + 1'b1;
      end
      pending_q <= pending_d;
      outstanding_q <= outstanding_q + 2'(issue) - 2'(answer);
      key_req_valid <= issue;
      if (issue) begin
        key_req_slot <= bypass ? grp_slot : slot_q[read_q];
      end
      key_groups_free <= 6'(PENDING_DEPTH) - 6'(pending_q) - 6'(grp_open_valid);
    end
  end

  // subkey registers, oldest in key0
  assign stored_kept = stored_q - 2'(key_take);
  assign shift_key = key_take && stored_q == 2'd2;
  assign write_key0 = shift_key || (answer && stored_kept == 2'd0);
  assign write_key1 = answer && stored_kept == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= '0;
    end else begin
      stored_q <= stored_kept + 2'(answer);
    end
  end

  clock_gate u_key0_gate (
    .clk         (clk),
    .enable      (write_key0),
    .test_enable (scan_en),
    .gclk        (key0_clk)
  );

  clock_gate u_key1_gate (
    .clk         (clk),
    .enable      (write_key1),
    .test_enable (scan_en),
    .gclk        (key1_clk)
  );

  always_ff @(posedge key0_clk) begin
    key0_q <= shift_key ? key1_q : key_rsp_key;
  end

  always_ff @(posedge key1_clk) begin
    key1_q <= key_rsp_key;
  end

  assign key_valid = stored_q != 2'd0;
  assign key_value = key0_q;

endmodule
