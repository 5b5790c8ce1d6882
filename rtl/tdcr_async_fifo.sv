// Asynchronous FIFO

module tdcr_async_fifo
  import tdcr_pkg::*;
#(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit GATE_WRITE = 1'b1,
  parameter bit GATE_READ = 1'b1
) (
  input  logic             test_enable,
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_held
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_COUNT = POINTER_BITS'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0]       memory;
  logic                              write_held;
  logic                              write_request;
  logic                              write_acknowledge;
  logic                              write_clear;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           write_pointer_next;
  logic [POINTER_BITS-1:0]           write_gray;
  logic [POINTER_BITS-1:0]           write_gray_next;
  logic [POINTER_BITS-1:0]           read_gray_synced;
  logic [POINTER_BITS-1:0]           read_pointer_synced;
  logic                              write;
  logic                              read_request;
  logic                              read_acknowledge;
  logic                              read_clear;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS-1:0]           read_pointer_next;
  logic [POINTER_BITS-1:0]           read_gray;
  logic [POINTER_BITS-1:0]           read_gray_next;
  logic [POINTER_BITS-1:0]           write_gray_synced;
  logic [POINTER_BITS-1:0]           write_pointer_synced;
  logic                              empty;
  logic                              load;
  logic [DEPTH-1:0]                  read_select;
  logic [WIDTH-1:0]                  read_word;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // reset handshake, one half in each domain
  tdcr_fifo_reset_handshake u_write_handshake (
    .clk(write_clk),
    .reset_n(write_reset_n),
    .far_request(read_request),
    .far_acknowledge(read_acknowledge),
    .request(write_request),
    .acknowledge(write_acknowledge),
    .held(write_held),
    .clear(write_clear)
  );

  tdcr_fifo_reset_handshake u_read_handshake (
    .clk(read_clk),
    .reset_n(read_reset_n),
    .far_request(write_request),
    .far_acknowledge(write_acknowledge),
    .request(read_request),
    .acknowledge(read_acknowledge),
    .held(read_held),
    .clear(read_clear)
  );

  // write side
  tdcr_sync #(
    .WIDTH(POINTER_BITS),
    .STAGES(2)
  ) u_read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign read_pointer_synced = to_binary(read_gray_synced);
  assign write = write_valid & write_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(write);
  assign write_gray_next = to_gray(write_pointer_next);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // ready is a register, so it looks one write ahead
  always_ff @(posedge write_clk) begin
    if (write_held) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= (write_pointer_next - read_pointer_synced) != FULL_COUNT;
    end
  end

  // Words take a clock gate each, except where they are port registers, whose clock must stay on the balanced tree.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_write;
    logic [WIDTH-1:0] stored;

    assign word_write = write && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i);

    if (GATE_WRITE) begin : g_gated
      logic word_clk;

      tdcr_clock_gate u_word_gate (
        .clk(write_clk),
        .enable(word_write),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= write_data;
      end
    end else begin : g_enabled
      always_ff @(posedge write_clk) begin
        if (word_write) begin
          stored <= write_data;
        end
      end
    end

    assign memory[i] = stored;
  end

  // read side
  tdcr_sync #(
    .WIDTH(POINTER_BITS),
    .STAGES(2)
  ) u_write_gray_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign write_pointer_synced = to_binary(write_gray_synced);
  assign empty = read_gray == write_gray_synced;
  assign load = (~read_valid | read_ready) & ~empty & ~read_held;
  assign read_pointer_next = read_pointer + POINTER_BITS'(load);
  assign read_gray_next = to_gray(read_pointer_next);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
    end
  end

  // A one-hot copy of the read address selects the word, so no pointer bit fans out to every memory bit.
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_select <= DEPTH'(1);
    end else if (load) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | (memory[i] & {WIDTH{read_select[i]}});
    end
  end

  // output register
  always_ff @(posedge read_clk) begin
    if (read_held) begin
      read_valid <= 1'b0;
    end else if (~read_valid | read_ready) begin
      read_valid <= ~empty;
    end
  end

  if (GATE_READ) begin : g_read_gated
    logic read_clk_gated;

    tdcr_clock_gate u_read_gate (
      .clk(read_clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(read_clk_gated)
    );

    always_ff @(posedge read_clk_gated) begin
      read_data <= read_word;
    end
  end else begin : g_read_enabled
    always_ff @(posedge read_clk) begin
      if (load) begin
        read_data <= read_word;
      end
    end
  end

  // The assertions hold in functional operation only. They start at the
  // first reset and stop while a test input is high, because shift loads
  // arbitrary state, and start again at the first reset that follows the
  // reset tree's shifted bits. The flags are set in an assertion's pass
  // action, which synthesis skips with the assertions, so they add no logic.
  logic write_checking = 1'b0;
  int unsigned write_functional_cycles = CHECK_FLUSH_CYCLES;

  assert property (@(posedge write_clk) 1'b1) begin
    if (test_enable) begin
      write_checking = 1'b0;
      write_functional_cycles = 0;
    end else begin
      if (!write_reset_n && write_functional_cycles >= CHECK_FLUSH_CYCLES)
        write_checking = 1'b1;
      if (write_functional_cycles < CHECK_FLUSH_CYCLES)
        write_functional_cycles++;
    end
  end

  logic read_checking = 1'b0;
  int unsigned read_functional_cycles = CHECK_FLUSH_CYCLES;

  assert property (@(posedge read_clk) 1'b1) begin
    if (test_enable) begin
      read_checking = 1'b0;
      read_functional_cycles = 0;
    end else begin
      if (!read_reset_n && read_functional_cycles >= CHECK_FLUSH_CYCLES)
        read_checking = 1'b1;
      if (read_functional_cycles < CHECK_FLUSH_CYCLES)
        read_functional_cycles++;
    end
  end

  // pointer invariants
  always_ff @(posedge write_clk) begin
    if (!write_held && write_checking) begin
      assert (!write || (write_pointer - read_pointer_synced) != FULL_COUNT);
      assert (((write_gray_next ^ write_gray) & ((write_gray_next ^ write_gray) - 1'b1)) == '0);
      assert ((write_pointer - read_pointer_synced) <= FULL_COUNT);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_held && read_checking) begin
      assert (((read_gray_next ^ read_gray) & ((read_gray_next ^ read_gray) - 1'b1)) == '0);
      assert ((write_pointer_synced - read_pointer) <= FULL_COUNT);
      assert (read_select == DEPTH'(1) << read_pointer[ADDRESS_BITS-1:0]);
    end
  end

endmodule
