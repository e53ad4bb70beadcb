// Hash subkey table of 256 slots in four two-port register files
//
// Slot bit 7 selects a bank of two register files that hold the low and high
// 64 bits of each subkey. Each port may have two lookups waiting, in order, and
// only the older one competes for its bank, so a port's answers return in the
// order of its requests. Each bank serves one lookup a cycle, chosen round robin
// among the waiting ports, and an uncontended lookup takes five cycles from the
// partition's request register to its response register. A commit writes both
// halves of one slot in one cycle, and a lookup of that slot is held back for
// that cycle, so it reads the whole new key one cycle later.
module key_table
  import ide_rx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,

  // lookups from the ports
  input  logic [3:0] lookup_valid,
  input  logic [3:0][7:0] lookup_slot,
  output logic [3:0] response_valid,
  output logic [3:0][127:0] response_key,

  // commit from the register port
  input  logic stage_valid,
  input  logic [7:0] stage_slot,
  input  logic [127:0] stage_key,
  input  logic commit_valid,

  // BIST side of the register files
  input  logic rf_bist_re,
  input  logic [6:0] rf_bist_raddr,
  input  logic rf_bist_we,
  input  logic [6:0] rf_bist_waddr,
  input  logic rf_bist_data,
  input  logic rf_bist_cmp,
  output logic [3:0] rf_mismatch
);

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

  // Waiting lookups, two for each port. The head takes part in arbitration, and
  // the second moves up when the head is granted. A port never has more than two
  // lookups outstanding, so a third never arrives.
  logic [3:0] head_valid;
  logic [3:0][7:0] head_slot;
  logic [3:0] second_valid;
  logic [3:0][7:0] second_slot;
  logic [3:0] granted;
  logic [3:0] head_kept;

  assign head_kept = head_valid & ~granted;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        head_valid[port] <= 1'b0;
        second_valid[port] <= 1'b0;
      end else begin
        head_valid[port] <= head_kept[port] || second_valid[port] || lookup_valid[port];
        if (head_kept[port]) begin
          second_valid[port] <= second_valid[port] || lookup_valid[port];
        end else begin
          second_valid[port] <= second_valid[port] && lookup_valid[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!head_kept[port] && second_valid[port]) begin
        head_slot[port] <= second_slot[port];
      end else if (!head_kept[port] && lookup_valid[port]) begin
        head_slot[port] <= lookup_slot[port];
      end
      if (lookup_valid[port]) begin
        second_slot[port] <= lookup_slot[port];
      end
    end
  end

  // staged commit
  logic [7:0] write_slot;
  logic [127:0] write_key;
  logic [1:0] write_enable;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      write_slot <= stage_slot;
      write_key <= stage_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= commit_valid && !write_slot[7];
      write_enable[1] <= commit_valid && write_slot[7];
    end
  end

  // A lookup of the slot that is written next cycle would read the macro in the
  // same cycle as the write, so it waits one cycle.
  logic [3:0] collides;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      collides[port] = commit_valid && (head_slot[port] == write_slot);
    end
  end

  // arbitration for each bank
  logic [1:0][3:0] bank_request;
  logic [1:0][1:0] bank_grant;
  logic [1:0][1:0] last_grant;
  logic [1:0] read_valid;
  logic [1:0][1:0] read_port;
  logic [1:0][6:0] read_address;

  always_comb begin
    granted = 4'b0000;
    for (int bank = 0; bank < 2; bank++) begin
      for (int port = 0; port < 4; port++) begin
        bank_request[bank][port] = head_valid[port] && (head_slot[port][7] == bank[0]) && !collides[port];
      end
      bank_grant[bank] = next_grant(bank_request[bank], last_grant[bank]);
      if (bank_request[bank] != 4'b0000) begin
        granted[bank_grant[bank]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        read_valid[bank] <= 1'b0;
        last_grant[bank] <= 2'd3;
      end else begin
        read_valid[bank] <= bank_request[bank] != 4'b0000;
        if (bank_request[bank] != 4'b0000) begin
          last_grant[bank] <= bank_grant[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      read_port[bank] <= bank_grant[bank];
      read_address[bank] <= head_slot[bank_grant[bank]][6:0];
    end
  end

  // register files
  logic [1:0][127:0] read_data;

  rf_128x64 u_key_rf_b0_lo (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .re            (read_valid[0]),
    .raddr         (read_address[0]),
    .rdata         (read_data[0][63:0]),
    .we            (write_enable[0]),
    .waddr         (write_slot[6:0]),
    .wdata         (write_key[63:0]),
    .bist_re       (rf_bist_re),
    .bist_raddr    (rf_bist_raddr),
    .bist_we       (rf_bist_we),
    .bist_waddr    (rf_bist_waddr),
    .bist_data     (rf_bist_data),
    .bist_cmp      (rf_bist_cmp),
    .bist_mismatch (rf_mismatch[0])
  );

  rf_128x64 u_key_rf_b0_hi (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .re            (read_valid[0]),
    .raddr         (read_address[0]),
    .rdata         (read_data[0][127:64]),
    .we            (write_enable[0]),
    .waddr         (write_slot[6:0]),
    .wdata         (write_key[127:64]),
    .bist_re       (rf_bist_re),
    .bist_raddr    (rf_bist_raddr),
    .bist_we       (rf_bist_we),
    .bist_waddr    (rf_bist_waddr),
    .bist_data     (rf_bist_data),
    .bist_cmp      (rf_bist_cmp),
    .bist_mismatch (rf_mismatch[1])
  );

  rf_128x64 u_key_rf_b1_lo (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .re            (read_valid[1]),
    .raddr         (read_address[1]),
    .rdata         (read_data[1][63:0]),
    .we            (write_enable[1]),
    .waddr         (write_slot[6:0]),
    .wdata         (write_key[63:0]),
    .bist_re       (rf_bist_re),
    .bist_raddr    (rf_bist_raddr),
    .bist_we       (rf_bist_we),
    .bist_waddr    (rf_bist_waddr),
    .bist_data     (rf_bist_data),
    .bist_cmp      (rf_bist_cmp),
    .bist_mismatch (rf_mismatch[2])
  );

  rf_128x64 u_key_rf_b1_hi (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .re            (read_valid[1]),
    .raddr         (read_address[1]),
    .rdata         (read_data[1][127:64]),
    .we            (write_enable[1]),
    .waddr         (write_slot[6:0]),
    .wdata         (write_key[127:64]),
    .bist_re       (rf_bist_re),
    .bist_raddr    (rf_bist_raddr),
    .bist_we       (rf_bist_we),
    .bist_waddr    (rf_bist_waddr),
    .bist_data     (rf_bist_data),
    .bist_cmp      (rf_bist_cmp),
    .bist_mismatch (rf_mismatch[3])
  );

  // read data follows the read by one cycle
  logic [1:0] data_valid;
  logic [1:0][1:0] data_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 2'b00;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_port <= read_port;
  end

  // response registers, one key register for each bank
  logic [1:0][127:0] bank_key;
  logic [3:0] from_bank1;

  always_ff @(posedge clk) begin
    bank_key <= read_data;
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        response_valid[port] <= 1'b0;
      end else begin
        response_valid[port] <= (data_valid[0] && data_port[0] == 2'(port))
                             || (data_valid[1] && data_port[1] == 2'(port));
      end
      from_bank1[port] <= data_valid[1] && data_port[1] == 2'(port);
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      response_key[port] = from_bank1[port] ? bank_key[1] : bank_key[0];
    end
  end

endmodule
