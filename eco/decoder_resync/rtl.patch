--- a/rtl/tdcr_cfg_decoder.sv
+++ b/rtl/tdcr_cfg_decoder.sv
@@ -18,6 +18,7 @@
 );
 
   localparam int LENGTH_BITS = $clog2(CFG_MAX_LENGTH) + 1;
+  localparam int ALIGN_BITS = $clog2(CFG_MAX_LENGTH);
 
   typedef enum logic [1:0] {
     HUNT,
@@ -32,9 +33,21 @@
   logic [LENGTH_BITS-1:0]               received;
   logic [CFG_DATA_BITS-1:0]             sum;
   logic [CFG_MAX_LENGTH-1:0][CFG_DATA_BITS-1:0] buffer;
+  logic [CFG_MAX_LENGTH-1:0]            buffer_mark;
+  logic [CFG_DATA_BITS-1:0]             held_check;
+  logic                                 check_held;
+  logic [LENGTH_BITS-1:0]               held_words;
+  logic [ALIGN_BITS-1:0]                align;
+  logic                                 rereading;
+  logic                                 from_buffer;
+  logic                                 held_take;
   logic                                 consume;
+  logic [CFG_DATA_BITS-1:0]             word;
+  logic                                 word_mark;
   logic                                 header_valid;
   logic                                 receive_shift;
+  logic                                 held_rotate;
+  logic                                 align_shift;
   logic                                 passed;
   logic                                 failed;
   logic                                 busy;
@@ -49,13 +62,24 @@
   logic                                 buffer_clk;
 
   // receiving stage
-  assign in_ready = ~busy & ~receive_held;
-  assign consume = in_valid & in_ready;
+  // After a failed packet the held words are read from the bottom of the buffer, then the held check word, and only then the link again.
+  assign rereading = (held_words != '0) | check_held | (align != '0);
+  assign from_buffer = held_words != '0;
+  assign in_ready = ~busy & ~receive_held & ~rereading;
+  assign held_take = ~busy & ~receive_held & (align == '0) & (from_buffer | check_held);
+  assign consume = (in_valid & in_ready) | held_take;
+  assign word = from_buffer ? buffer[0] : (check_held ? held_check : in_data);
+  assign word_mark = from_buffer ? buffer_mark[0] : check_held;
+
   // a packet may not run onto the COMMIT address
-  assign header_valid = in_data[31:24] == CFG_SYNC && in_data[7:0] != 8'd0 && in_data[7:0] <= 8'(CFG_MAX_LENGTH) && {1'b0, in_data[15:8]} + {1'b0, in_data[7:0]} <= 9'h0FF;
-  assign receive_shift = consume & (receive_state == DATA);
-  assign passed = consume & (receive_state == CHECK) & (in_data == sum);
-  assign failed = consume & (receive_state == CHECK) & (in_data != sum);
+  assign header_valid = word[31:24] == CFG_SYNC && word[7:0] != 8'd0 && word[7:0] <= 8'(CFG_MAX_LENGTH) && {1'b0, word[15:8]} + {1'b0, word[7:0]} <= 9'h0FF;
+  assign passed = consume & (receive_state == CHECK) & (word == sum);
+  assign failed = consume & (receive_state == CHECK) & (word != sum);
+
+  // A held word read from the bottom enters the top again, except the check word of a packet that passes.
+  assign receive_shift = consume & ~from_buffer & (receive_state == DATA);
+  assign held_rotate = consume & from_buffer & ~passed;
+  assign align_shift = ~busy & (align != '0);
 
   always_ff @(posedge clk) begin
     if (!reset_n || receive_held) begin
@@ -63,7 +87,7 @@
     end else if (consume) begin
       case (receive_state)
         HUNT: begin
-          if (header_valid) begin
+          if (header_valid && !word_mark) begin
             receive_state <= DATA;
           end
         end
@@ -81,16 +105,16 @@
 
   always_ff @(posedge clk) begin
     if (consume && receive_state == HUNT) begin
-      header_tiles <= in_data[23:16];
-      header_address <= in_data[15:8];
-      header_length <= in_data[LENGTH_BITS-1:0];
+      header_tiles <= word[23:16];
+      header_address <= word[15:8];
+      header_length <= word[LENGTH_BITS-1:0];
     end
   end
 
   always_ff @(posedge clk) begin
     if (consume && receive_state == HUNT) begin
       received <= '0;
-    end else if (receive_shift) begin
+    end else if (consume && receive_state == DATA) begin
       received <= received + 1'b1;
     end
   end
@@ -98,16 +122,17 @@
   // additive check word
   always_ff @(posedge clk) begin
     if (consume && receive_state == HUNT) begin
-      sum <= in_data;
-    end else if (receive_shift) begin
-      sum <= sum + in_data;
+      sum <= word;
+    end else if (consume && receive_state == DATA) begin
+      sum <= sum + word;
     end
   end
 
   // Data words enter at the top and move down, so the issuing stage reads only the bottom entry and needs no read multiplexer.
+  // Every other shift is a rotation, so that held words below an issued packet are back in place after its 16 shifts.
   tdcr_clock_gate u_buffer_gate (
     .clk(clk),
-    .enable(receive_shift | issue_shift),
+    .enable(receive_shift | held_rotate | align_shift | issue_shift),
     .test_enable(test_enable),
     .gated_clk(buffer_clk)
   );
@@ -115,8 +140,51 @@
   always_ff @(posedge buffer_clk) begin
     for (int i = 0; i < CFG_MAX_LENGTH - 1; i++) begin
       buffer[i] <= buffer[i+1];
+      buffer_mark[i] <= buffer_mark[i+1];
+    end
+    buffer[CFG_MAX_LENGTH-1] <= receive_shift ? word : buffer[0];
+    buffer_mark[CFG_MAX_LENGTH-1] <= receive_shift ? word_mark : (buffer_mark[0] | failed);
+  end
+
+  // held words: a failed packet's data words, then its check word, in front of those still to be read
+  always_ff @(posedge clk) begin
+    if (!reset_n || receive_held) begin
+      held_words <= '0;
+    end else if (failed) begin
+      held_words <= held_words + header_length;
+    end else if (consume && from_buffer) begin
+      held_words <= held_words - 1'b1;
+    end
+  end
+
+  // rotations that bring the next held word to the bottom
+  always_ff @(posedge clk) begin
+    if (!reset_n || receive_held) begin
+      align <= '0;
+    end else if (failed) begin
+      align <= ALIGN_BITS'(LENGTH_BITS'(CFG_MAX_LENGTH) - header_length - LENGTH_BITS'(from_buffer));
+    end else if (passed && from_buffer) begin
+      align <= ALIGN_BITS'(1);
+    end else if (align_shift) begin
+      align <= align - 1'b1;
+    end
+  end
+
+  // a check word from the link that failed its packet
+  always_ff @(posedge clk) begin
+    if (!reset_n || receive_held) begin
+      check_held <= 1'b0;
+    end else if (failed && !from_buffer) begin
+      check_held <= 1'b1;
+    end else if (consume && !from_buffer) begin
+      check_held <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (failed && !from_buffer && !check_held) begin
+      held_check <= in_data;
     end
-    buffer[CFG_MAX_LENGTH-1] <= in_data;
   end
 
   // issuing stage: align the packet at the bottom, write it, then commit
@@ -200,10 +268,10 @@
     end
   end
 
-  // the buffer is never shifted by both stages
+  // the buffer is moved by one stage at a time
   always_ff @(posedge clk) begin
     if (reset_n) begin
-      assert (!(receive_shift && issue_shift));
+      assert ($countones({receive_shift | held_rotate, align_shift, issue_shift}) <= 1);
     end
   end
 
