// March C- sequencer for a group of macros of one depth, with a solid background.
// After start it runs up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0),
// one operation per cycle, and drives every macro of the group with the same operation.
// Each macro's registered mismatch is matched with its read through an address pipeline,
// and the first failing address is kept. Done rises once the last read has been judged.
module march_engine #(
  parameter int ADDR_WIDTH = 8,
  parameter int MACRO_COUNT = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,

  // operation to the collars
  output logic                              mem_ce,
  output logic                              mem_we,
  output logic [ADDR_WIDTH-1:0]             mem_addr,
  output logic                              mem_data,
  output logic                              mem_cmp,

  // results
  input  logic [MACRO_COUNT-1:0]            mismatch,
  output logic                              done,
  output logic [MACRO_COUNT-1:0]            fail,
  output logic [MACRO_COUNT*ADDR_WIDTH-1:0] fail_addr
);

  // The collar flags a mismatch two cycles after the read request, and the engine
  // registers it once more before use.
  localparam int COMPARE_DELAY = 3;

  localparam logic [ADDR_WIDTH-1:0] LAST_BUT_ONE = {{(ADDR_WIDTH-1){1'b1}}, 1'b0};

  // sequence state
  logic                  start_q;
  logic                  running;
  logic [2:0]            element;
  logic                  second_op;
  logic [ADDR_WIDTH-1:0] count;
  logic                  count_last;
  logic                  single_op;
  logic                  descending;
  logic                  last_element;
  logic                  final_op;

  logic                  next_running;
  logic [2:0]            next_element;
  logic                  next_second_op;
  logic [ADDR_WIDTH-1:0] next_count;
  logic                  next_count_last;
  logic                  next_single_op;
  logic                  next_descending;
  logic                  next_last_element;
  logic                  next_final;
  logic                  next_write;
  logic                  next_background;
  logic                  count_last_but_one;

  // compare pipeline
  logic [MACRO_COUNT-1:0]   mismatch_q;
  logic [COMPARE_DELAY-1:0] compare_pipe;
  logic [COMPARE_DELAY-1:0] final_pipe;
  logic [ADDR_WIDTH-1:0]    address_pipe [COMPARE_DELAY];

  // Each element sweeps the count upwards, and descending elements drive its complement.
  // The element flags are registered and follow the element number.
  assign count_last_but_one = (count == LAST_BUT_ONE);

  always_comb begin
    next_running = running;
    next_element = element;
    next_second_op = second_op;
    next_count = count;
    next_count_last = count_last;
    next_single_op = single_op;
    next_descending = descending;
    next_last_element = last_element;

    if (start_q) begin
      next_running = 1'b1;
      next_element = 3'd0;
      next_second_op = 1'b0;
      next_count = '0;
      next_count_last = 1'b0;
      next_single_op = 1'b1;
      next_descending = 1'b0;
      next_last_element = 1'b0;
    end else if (running) begin
      if (!single_op && !second_op) begin
        next_second_op = 1'b1;
      end else begin
        next_second_op = 1'b0;
        next_count = count + 1'b1;
        next_count_last = count_last_but_one;
        if (count_last) begin
          if (last_element) begin
            next_running = 1'b0;
          end else begin
            next_element = element + 1'b1;
            next_single_op = (element == 3'd4);
            next_descending = (element == 3'd2) || (element == 3'd3);
            next_last_element = (element == 3'd4);
          end
        end
      end
    end
  end

  // the operation after the current one ends the run
  assign next_final = running && !start_q && last_element && count_last_but_one;

  // Writes are the single operation of element 0 and the second operation of elements
  // 1 to 4. The background bit is 1 for the writes of elements 1 and 3 and for the reads
  // of elements 2 and 4.
  assign next_write = (next_element == 3'd0) || next_second_op;
  assign next_background = next_second_op ? next_element[0] : (!next_element[0] && (next_element != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= '0;
      count_last <= 1'b0;
      single_op <= 1'b1;
      descending <= 1'b0;
      last_element <= 1'b0;
      final_op <= 1'b0;
    end else begin
      start_q <= start;
      running <= next_running;
      element <= next_element;
      second_op <= next_second_op;
      count <= next_count;
      count_last <= next_count_last;
      single_op <= next_single_op;
      descending <= next_descending;
      last_element <= next_last_element;
      final_op <= next_final;
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_data <= 1'b0;
      mem_cmp <= 1'b0;
    end else begin
      mem_ce <= next_running;
      mem_we <= next_running && next_write;
      mem_data <= next_running && next_background;
      mem_cmp <= next_running && !next_write;
    end
  end

  assign mem_addr = descending ? ~count : count;

  // compare pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= '0;
      compare_pipe <= '0;
      final_pipe <= '0;
    end else begin
      mismatch_q <= mismatch;
      compare_pipe <= {compare_pipe[COMPARE_DELAY-2:0], mem_cmp};
      final_pipe <= {final_pipe[COMPARE_DELAY-2:0], final_op};
    end
  end

  always_ff @(posedge clk) begin
    address_pipe[0] <= mem_addr;
    for (int stage = 1; stage < COMPARE_DELAY; stage++) begin
      address_pipe[stage] <= address_pipe[stage-1];
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      done <= 1'b0;
      fail <= '0;
      fail_addr <= '0;
    end else begin
      if (final_pipe[COMPARE_DELAY-1]) begin
        done <= 1'b1;
      end
      for (int index = 0; index < MACRO_COUNT; index++) begin
        if (compare_pipe[COMPARE_DELAY-1] && mismatch_q[index] && !fail[index]) begin
          fail[index] <= 1'b1;
          fail_addr[index*ADDR_WIDTH +: ADDR_WIDTH] <= address_pipe[COMPARE_DELAY-1];
        end
      end
    end
  end

endmodule
