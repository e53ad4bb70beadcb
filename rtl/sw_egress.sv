// Switch-core output port with valid and ready
//
// Released beats queue here in front of the output register. sw_ready reaches only the
// output register's load and the queue's read side, because a held beat must move in the
// same cycle as the switch core takes it. Each beat that leaves is reported back as space.
module sw_egress #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [63:0] in_data,
  output logic        pop,

  output logic        sw_valid,
  output logic        sw_sop,
  output logic        sw_eop,
  output logic [63:0] sw_data,
  input  logic        sw_ready,

  output logic        idle
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [65:0]              queue [DEPTH];
  logic [POINTER_WIDTH:0]   write_pointer;
  logic [POINTER_WIDTH:0]   read_pointer;
  logic                     empty;
  logic                     load;
  logic                     available;
  logic                     take;
  logic [65:0]              next_beat;

  // Every beat is written into the queue, and one that finds the queue empty is also
  // taken straight into the output register. Only the read side depends on sw_ready,
  // and the output register loads on sw_ready alone; without a beat it loads nothing valid.
  always_comb begin
    empty = write_pointer == read_pointer;
    load = !sw_valid || sw_ready;
    available = !empty || in_valid;
    take = load && available;
    next_beat = empty ? {in_sop, in_eop, in_data} : queue[read_pointer[POINTER_WIDTH-1:0]];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[write_pointer[POINTER_WIDTH-1:0]] <= {in_sop, in_eop, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      sw_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load) begin
        sw_valid <= take;
      end
      pop <= sw_valid && sw_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {sw_sop, sw_eop, sw_data} <= next_beat;
    end
  end

  assign idle = !sw_valid && empty;

endmodule
