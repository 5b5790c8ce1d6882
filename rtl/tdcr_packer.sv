// Event packer

module tdcr_packer
  import tdcr_pkg::*;
#(
  parameter int STREAMS = 4
) (
  input  logic                                               clk,
  input  logic                                               reset_n,
  input  logic                                               test_enable,
  input  logic [STREAMS-1:0]                                 in_valid,
  output logic                                               in_ready,
  input  logic [STREAMS-1:0][TILE_INDEX_BITS+EVENT_BITS-1:0] in_data,
  input  logic [7:0]                                         flush_timeout,
  input  logic                                               marker_request,
  input  logic [LINK_BITS-1:0]                               marker_word,
  output logic                                               marker_taken,
  output logic [2:0]                                         status_even,
  output logic [2:0]                                         status_odd,
  output logic                                               write_valid,
  input  logic                                               write_ready,
  output logic [LINK_BITS-1:0]                               write_data
);

  localparam int ENTRY_BITS = TILE_INDEX_BITS + EVENT_BITS;
  localparam int HELD = SLOTS - 1;
  localparam int POSITIONS = HELD + STREAMS;

  logic [HELD-1:0][ENTRY_BITS-1:0]      slot;
  logic [1:0]                           fill;
  logic [7:0]                           age;
  logic [STREAMS-1:0][2:0]              position;
  logic [POSITIONS-1:0][ENTRY_BITS-1:0] combined;
  logic [2:0]                           arrivals;
  logic [2:0]                           total;
  logic [2:0]                           kept;
  logic [LINK_BITS-1:0]                 event_word;
  logic                                 word_free;
  logic                                 accept;
  logic                                 flush_due;
  logic                                 emit_full;
  logic                                 emit_partial;
  logic                                 emit_marker;
  logic                                 slot_clk;
  logic                                 word_clk;
  logic [STREAMS-1:0]                   status_kind;
  logic [STREAMS-1:0]                   status_parity;

  // accept every offered event while the word register can drain
  assign word_free = ~write_valid | write_ready;
  assign accept = word_free & ~marker_request;
  assign in_ready = accept;

  // place the offered events after the held ones, in stream order
  always_comb begin
    logic [2:0] count;
    count = {1'b0, fill};
    for (int i = 0; i < STREAMS; i++) begin
      position[i] = count;
      count = count + {2'b00, in_valid[i]};
    end
    arrivals = count - {1'b0, fill};
  end

  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      combined[q] = '0;
      for (int i = 0; i < STREAMS; i++) begin
        if (in_valid[i] && position[i] == 3'(q)) begin
          combined[q] = combined[q] | in_data[i];
        end
      end
    end
    for (int q = 0; q < HELD; q++) begin
      if (2'(q) < fill) begin
        combined[q] = slot[q];
      end
    end
  end

  assign total = accept ? ({1'b0, fill} + arrivals) : {1'b0, fill};
  assign kept = total - 3'(SLOTS);

  // fill slot q of the word only when an event sits there
  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      event_word[q*SLOT_BITS +: SLOT_BITS] = 3'(q) < total ? {1'b1, combined[q]} : '0;
    end
  end

  // emit a full word first, then a due flush, then a marker
  assign flush_due = fill != 2'd0 && age >= flush_timeout;
  assign emit_full = accept & total[2];
  assign emit_partial = word_free & ~emit_full & total != 3'd0 & (marker_request | flush_due);
  assign emit_marker = word_free & marker_request & fill == 2'd0;
  assign marker_taken = emit_marker;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= 2'd0;
    end else if (emit_full) begin
      fill <= kept[1:0];
    end else if (emit_partial) begin
      fill <= 2'd0;
    end else if (accept) begin
      fill <= total[1:0];
    end
  end

  tdcr_clock_gate u_slot_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int q = 0; q < HELD; q++) begin
      slot[q] <= emit_full ? combined[q+SLOTS] : combined[q];
    end
  end

  // age of the first held slot, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= 8'd0;
    end else if (emit_full) begin
      age <= {7'd0, kept != 3'd0};
    end else if (emit_partial) begin
      age <= 8'd0;
    end else if (fill == 2'd0) begin
      age <= {7'd0, total != 3'd0};
    end else if (age != 8'hFF) begin
      age <= age + 8'd1;
    end
  end

  // word register towards the output FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (emit_full | emit_partial | emit_marker) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  tdcr_clock_gate u_word_gate (
    .clk(clk),
    .enable(emit_full | emit_partial | emit_marker),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= emit_marker ? marker_word : event_word;
  end

  // accepted statuses by frame parity
  for (genvar i = 0; i < STREAMS; i++) begin : g_status
    assign status_kind[i] = in_data[i][EV_KIND];
    assign status_parity[i] = in_data[i][EV_PARITY];
  end

  always_comb begin
    status_even = 3'd0;
    status_odd = 3'd0;
    for (int i = 0; i < STREAMS; i++) begin
      if (accept && in_valid[i] && status_kind[i]) begin
        if (status_parity[i]) begin
          status_odd = status_odd + 3'd1;
        end else begin
          status_even = status_even + 3'd1;
        end
      end
    end
  end

endmodule
