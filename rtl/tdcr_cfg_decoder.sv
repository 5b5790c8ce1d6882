// Configuration packet decoder

module tdcr_cfg_decoder
  import tdcr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,
  input  logic                     receive_held,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [CFG_DATA_BITS-1:0] in_data,
  output logic [TILES-1:0]         cfg_select,
  output logic [CFG_ADDR_BITS-1:0] cfg_address,
  output logic [CFG_DATA_BITS-1:0] cfg_data,
  output logic [7:0]               flush_timeout,
  output logic [15:0]              discarded_packets
);

  localparam int LENGTH_BITS = $clog2(CFG_MAX_LENGTH) + 1;

  typedef enum logic [1:0] {
    HUNT,
    DATA,
    CHECK
  } receive_state_t;

  receive_state_t                       receive_state;
  logic [TILES-1:0]                     header_tiles;
  logic [CFG_ADDR_BITS-1:0]             header_address;
  logic [LENGTH_BITS-1:0]               header_length;
  logic [LENGTH_BITS-1:0]               received;
  logic [CFG_DATA_BITS-1:0]             sum;
  logic [CFG_MAX_LENGTH-1:0][CFG_DATA_BITS-1:0] buffer;
  logic                                 consume;
  logic                                 header_valid;
  logic                                 receive_shift;
  logic                                 passed;
  logic                                 failed;
  logic                                 busy;
  logic [TILES-1:0]                     issue_tiles;
  logic [CFG_ADDR_BITS-1:0]             issue_address;
  logic [LENGTH_BITS-1:0]               issue_first;
  logic [LENGTH_BITS-1:0]               step;
  logic                                 issue_shift;
  logic                                 issue_write;
  logic                                 issue_commit;
  logic [7:0]                           flush_staging;
  logic                                 buffer_clk;

  // receiving stage
  assign in_ready = ~busy & ~receive_held;
  assign consume = in_valid & in_ready;
  // a packet may not run onto the COMMIT address
  assign header_valid = in_data[31:24] == CFG_SYNC && in_data[7:0] != 8'd0 && in_data[7:0] <= 8'(CFG_MAX_LENGTH) && {1'b0, in_data[15:8]} + {1'b0, in_data[7:0]} <= 9'h0FF;
  assign receive_shift = consume & (receive_state == DATA);
  assign passed = consume & (receive_state == CHECK) & (in_data == sum);
  assign failed = consume & (receive_state == CHECK) & (in_data != sum);

  always_ff @(posedge clk) begin
    if (!reset_n || receive_held) begin
      receive_state <= HUNT;
    end else if (consume) begin
      case (receive_state)
        HUNT: begin
          if (header_valid) begin
            receive_state <= DATA;
          end
        end
        DATA: begin
          if (received + 1'b1 == header_length) begin
            receive_state <= CHECK;
          end
        end
        default: begin
          receive_state <= HUNT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (consume && receive_state == HUNT) begin
      header_tiles <= in_data[23:16];
      header_address <= in_data[15:8];
      header_length <= in_data[LENGTH_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (consume && receive_state == HUNT) begin
      received <= '0;
    end else if (receive_shift) begin
      received <= received + 1'b1;
    end
  end

  // additive check word
  always_ff @(posedge clk) begin
    if (consume && receive_state == HUNT) begin
      sum <= in_data;
    end else if (receive_shift) begin
      sum <= sum + in_data;
    end
  end

  // Data words enter at the top and move down, so the issuing stage reads only the bottom entry and needs no read multiplexer.
  tdcr_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(receive_shift | issue_shift),
    .test_enable(test_enable),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < CFG_MAX_LENGTH - 1; i++) begin
      buffer[i] <= buffer[i+1];
    end
    buffer[CFG_MAX_LENGTH-1] <= in_data;
  end

  // issuing stage: align the packet at the bottom, write it, then commit
  assign issue_shift = busy & ~step[LENGTH_BITS-1];
  assign issue_write = issue_shift & (step >= issue_first);
  assign issue_commit = busy & step[LENGTH_BITS-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (passed) begin
      busy <= 1'b1;
    end else if (issue_commit) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      step <= '0;
    end else if (issue_shift) begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      issue_tiles <= header_tiles;
      issue_first <= LENGTH_BITS'(CFG_MAX_LENGTH) - header_length;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      issue_address <= header_address;
    end else if (issue_write) begin
      issue_address <= issue_address + 1'b1;
    end
  end

  // write and commit registers towards the tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_select <= '0;
    end else if (issue_write | issue_commit) begin
      cfg_select <= issue_tiles;
    end else begin
      cfg_select <= '0;
    end
  end

  // address and data are don't-care while no tile is selected
  always_ff @(posedge clk) begin
    cfg_address <= issue_commit ? ADDR_COMMIT : issue_address;
    cfg_data <= issue_commit ? '0 : buffer[0];
  end

  // stripe registers, written at the commit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_staging <= FLUSH_TIMEOUT_DEFAULT;
    end else if (issue_write && issue_tiles == '0 && issue_address == ADDR_FLUSH_TIMEOUT) begin
      flush_staging <= buffer[0][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_timeout <= FLUSH_TIMEOUT_DEFAULT;
    end else if (issue_commit && issue_tiles == '0) begin
      flush_timeout <= flush_staging;
    end
  end

  // checked packets that failed, since reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discarded_packets <= 16'd0;
    end else if (failed) begin
      discarded_packets <= discarded_packets + 16'd1;
    end
  end

  // The assertions hold in functional operation only. They start at the
  // first reset and stop while a test input is high, because shift loads
  // arbitrary state, and start again at the first reset that follows the
  // reset tree's shifted bits. The flags are set in an assertion's pass
  // action, which synthesis skips with the assertions, so they add no logic.
  logic checking = 1'b0;
  int unsigned functional_cycles = CHECK_FLUSH_CYCLES;

  assert property (@(posedge clk) 1'b1) begin
    if (test_enable) begin
      checking = 1'b0;
      functional_cycles = 0;
    end else begin
      if (!reset_n && functional_cycles >= CHECK_FLUSH_CYCLES)
        checking = 1'b1;
      if (functional_cycles < CHECK_FLUSH_CYCLES)
        functional_cycles++;
    end
  end

  // the buffer is never shifted by both stages
  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      assert (!(receive_shift && issue_shift));
    end
  end

endmodule
