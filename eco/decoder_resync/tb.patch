--- a/tb/stripe_tb.sv
+++ b/tb/stripe_tb.sv
@@ -39,6 +39,21 @@
   localparam int QUIET_CYCLES = 64;
   localparam int BLANK_WORDS = OUT_FIFO_DEPTH + 6;
 
+  // A failed packet with no header among its held data words keeps the decoder from the link for REREAD_CYCLES, and
+  // one of N data words for at most N times that. No word from the link costs more than WORD_CYCLES. The sender
+  // pushes a waiting packet through with FLUSH_WORDS.
+  localparam int REREAD_CYCLES = 17;
+  localparam int FLUSH_WORDS = CFG_MAX_LENGTH + 1;
+  localparam int WORD_CYCLES = 18;
+
+  // While the decoder reads no word, the link delivers one word more than the FIFO's depth after the last word read,
+  // as release 1.0.1 shows while it issues a packet.
+  localparam int QUEUED_WORDS = CFG_FIFO_DEPTH + 1;
+
+  // Reset 45 ns after a failed check word: later than the first packet found among its held words can be checked,
+  // and earlier than held words of the reset cases can all be read at one a cycle.
+  localparam real RESET_LEAD_NS = 45.0;
+
   // count the clock gates
   localparam int TILE_GATES = 61;
   localparam int SPINE_GATES = 60;
@@ -111,12 +126,15 @@
   // report errors and progress
   string test_name = "workload";
   int errors = 0;
+  int errors_printed = 40;
+  int case_errors_from = 0;
 
+  // Print the first errors of the run and of each case.
   function automatic void fail(string text);
     errors++;
-    if (errors <= 40)
+    if (errors <= errors_printed || errors - case_errors_from <= 4)
       $display("[%0.1f ns] ERROR %s", $realtime, text);
-    else if (errors == 41)
+    else if (errors == errors_printed + 1)
       $display("[%0.1f ns] ERROR later errors are counted but not printed", $realtime);
   endfunction
 
@@ -279,6 +297,9 @@
 
   // track the output link
   int last_marker = -1;
+  int marker_discards = -1;
+  int marker_low = 0;
+  int marker_high = 0;
   longint event_order = 0;
   longint words_delivered = 0;
   longint words_since_reset = 0;
@@ -296,16 +317,38 @@
   int decoder_taken = 0;
   logic [31:0] decoder_sum = '0;
   logic [511:0] decoder_data = '0;
+  logic [CFG_MAX_LENGTH-1:0] decoder_marks = '0;
   logic [7:0] packet_tiles [$];
   logic [7:0] packet_address [$];
   int packet_length [$];
   logic [511:0] packet_data [$];
   real packet_time [$];
+  real packet_early [$];
   bit packet_probe [$];
   bit probe_packets = 1'b0;
   int probe_outcomes [$];
   real discard_time [$];
+  real discard_early [$];
+  bit discard_sure [$];
+  bit discard_held [$];
   real last_check_time = -1.0e9;
+  real last_link_check = -1.0e9;
+
+  // Words of a failed packet read again before the next link word. A mark is set on a failed packet's check word,
+  // which hunting discards.
+  logic [31:0] held_words [$];
+  bit held_marks [$];
+
+  // Bound the re-reading in time. A held word takes a cycle at least, and a packet that passes among them holds the
+  // receiving stage while its writes and commit are issued.
+  real reread_early = 0.0;
+  int reread_cycles = 0;
+  bit reread_first = 1'b0;
+  real reread_first_late = 0.0;
+  real reread_end_late = -1.0e9;
+  real reread_end_early = -1.0e9;
+  int reread_behind = 0;
+  int reread_taken = 0;
   int flush_timeout = int'(FLUSH_TIMEOUT_DEFAULT);
   longint dlink_accepted = 0;
   longint dlink_since_reset = 0;
@@ -517,6 +560,7 @@
       end
       apply_front_packet();
       void'(packet_time.pop_front());
+      void'(packet_early.pop_front());
       void'(packet_tiles.pop_front());
       void'(packet_address.pop_front());
       void'(packet_length.pop_front());
@@ -792,6 +836,7 @@
         carry_unknown[k][i] = 1'b0;
       end
     last_marker = -1;
+    marker_discards = -1;
     damage_low.delete();
     damage_high.delete();
     frame_outcome.delete();
@@ -801,8 +846,14 @@
     packet_length.delete();
     packet_data.delete();
     packet_time.delete();
+    packet_early.delete();
     packet_probe.delete();
     discard_time.delete();
+    discard_early.delete();
+    discard_sure.delete();
+    discard_held.delete();
+    held_words.delete();
+    held_marks.delete();
     flush_timeout = int'(FLUSH_TIMEOUT_DEFAULT);
     clear_queues();
     epoch_ready = 1'b1;
@@ -949,11 +1000,11 @@
       receive_status(k, slot, frame, event_word);
   endfunction
 
-  // Count the discarded packets checked before a given time.
-  function automatic int discards_before(real limit);
+  // Count the discarded packets surely checked before a given time, or those that may have been.
+  function automatic int discards_before(real limit, bit surely);
     int n = 0;
     for (int i = 0; i < discard_time.size(); i++)
-      if (discard_time[i] < limit)
+      if (surely ? discard_sure[i] && discard_time[i] < limit : discard_early[i] < limit)
         n++;
     return n;
   endfunction
@@ -1064,6 +1115,7 @@
         return;
       end
       note($sformatf("marker word of frame %0d was lost in a link reset", frame));
+      marker_discards = -1;
       close_frame(frame, 1'b0, 1'b1);
       last_marker = frame;
       frame++;
@@ -1079,12 +1131,21 @@
       fail($sformatf("marker word of frame %0d: ignored_marker %0d, expected %0d", frame, ignored, fr_ignored[slot]));
 
     // check the discarded packets since reset
-    low = discards_before(end_time[slot]);
-    high = discards_before(now);
+    low = discards_before(end_time[slot], 1'b1);
+    high = discards_before(now, 1'b0);
     if (discarded < low || discarded > high)
       fail($sformatf("marker word of frame %0d: discarded_packets %0d, expected %0d to %0d",
                      frame, discarded, low, high));
 
+    // check the packets discarded since the last marker word, which places a miscount in its own frame
+    if (marker_discards >= 0 &&
+        (discarded - marker_discards < low - marker_high || discarded - marker_discards > high - marker_low))
+      fail($sformatf("marker word of frame %0d: %0d packets discarded since the last marker word, expected %0d to %0d",
+                     frame, discarded - marker_discards, low - marker_high, high - marker_low));
+    marker_discards = discarded;
+    marker_low = low;
+    marker_high = high;
+
     // check the blanking rule where the port view decides it
     if (frame <= 1) begin
       expect_blank = 0;
@@ -1155,44 +1216,188 @@
            int'(word[15:8]) + int'(word[7:0]) <= 255;
   endfunction
 
-  function automatic void decode_word(logic [31:0] word);
+  // log what the reference commits and discards in a case
+  logic [63:0] case_passed [$];
+  int case_discards = 0;
+
+  // A link word that fails a packet starts the re-reading. Its first outcome comes within the REREAD_CYCLES that
+  // held words with no header take, and every outcome within REREAD_CYCLES per data word of the failed packet.
+  function automatic void start_reread(real early, real late);
+    reread_early = early;
+    reread_cycles = 0;
+    reread_first = 1'b1;
+    reread_first_late = late + CHECKED_NS + real'(REREAD_CYCLES) * core_period_ns;
+    reread_end_late = late + CHECKED_NS + real'(REREAD_CYCLES * decoder_taken) * core_period_ns;
+    reread_behind = 0;
+    reread_taken = 0;
+    if (reread_end_late > last_check_time)
+      last_check_time = reread_end_late;
+  endfunction
+
+  // Hold the failed packet's data words and then its check word in front of the held words still to be read.
+  function automatic void hold_failed(logic [31:0] check);
+    held_words.push_front(check);
+    held_marks.push_front(1'b1);
+    for (int j = decoder_taken - 1; j >= 0; j--) begin
+      held_words.push_front(decoder_data[32*j +: 32]);
+      held_marks.push_front(decoder_marks[j]);
+    end
+  endfunction
+
+  // Take one word into the receiving stage, from the link or held. A held check word is discarded while hunting,
+  // and inside a packet it is read like any other word and keeps its mark.
+  function automatic void decoder_read(logic [31:0] word, bit mark, bit held, real early, real late);
     if (!decoder_busy) begin
-      if (valid_header(word)) begin
+      if (!mark && valid_header(word)) begin
         decoder_busy = 1'b1;
         decoder_header = word;
         decoder_left = int'(word[7:0]);
         decoder_taken = 0;
         decoder_sum = word;
         decoder_data = '0;
+        decoder_marks = '0;
       end
     end else if (decoder_left > 0) begin
       decoder_data[32*decoder_taken +: 32] = word;
+      decoder_marks[decoder_taken] = mark;
       decoder_taken++;
       decoder_sum += word;
       decoder_left--;
     end else begin
       decoder_busy = 1'b0;
-      last_check_time = $realtime;
+      if (!held) begin
+        if (late > last_check_time)
+          last_check_time = late;
+        last_link_check = $realtime;
+      end
       if (word != decoder_sum) begin
-        discard_time.push_back($realtime);
+        discard_time.push_back(late);
+        discard_early.push_back(early);
+        discard_sure.push_back(1'b1);
+        discard_held.push_back(held);
         packets_discarded++;
-        note($sformatf("packet with header %08h fails its check and is discarded", decoder_header));
-      end else if (decoder_header[23:16] == 0) begin
-        for (int j = 0; j < decoder_taken; j++)
-          if (8'(decoder_header[15:8] + j) == ADDR_FLUSH_TIMEOUT)
-            flush_timeout = int'(decoder_data[32*j +: 8]);
-        packets_applied++;
+        case_discards++;
+        if (held)
+          note($sformatf("packet with header %08h among held words fails its check and is discarded", decoder_header));
+        else
+          note($sformatf("packet with header %08h fails its check and is discarded", decoder_header));
+        if (!held)
+          start_reread(early, late);
+        hold_failed(word);
       end else begin
-        packet_tiles.push_back(decoder_header[23:16]);
-        packet_address.push_back(decoder_header[15:8]);
-        packet_length.push_back(decoder_taken);
-        packet_data.push_back(decoder_data);
-        packet_time.push_back($realtime);
-        packet_probe.push_back(probe_packets);
+        case_passed.push_back({decoder_header, decoder_data[31:0]});
+        if (held)
+          note($sformatf("packet with header %08h among held words passes its check", decoder_header));
+        if (decoder_header[23:16] == 0) begin
+          for (int j = 0; j < decoder_taken; j++)
+            if (8'(decoder_header[15:8] + j) == ADDR_FLUSH_TIMEOUT)
+              flush_timeout = int'(decoder_data[32*j +: 8]);
+          packets_applied++;
+        end else begin
+          packet_tiles.push_back(decoder_header[23:16]);
+          packet_address.push_back(decoder_header[15:8]);
+          packet_length.push_back(decoder_taken);
+          packet_data.push_back(decoder_data);
+          packet_time.push_back(late);
+          packet_early.push_back(early);
+          packet_probe.push_back(probe_packets);
+        end
+        if (held)
+          reread_cycles += decoder_taken + 1;
       end
+      if (held)
+        reread_first = 1'b0;
     end
   endfunction
 
+  // A word from the link reaches the receiving stage after every held word. One that waits behind held words is
+  // checked late.
+  function automatic void decode_word(logic [31:0] word);
+    real now = $realtime;
+    real late = now;
+    if (now < reread_end_late) begin
+      reread_behind++;
+      late = reread_end_late + real'(reread_behind) * core_period_ns;
+    end
+    decoder_read(word, 1'b0, 1'b0, now, late);
+    if (held_words.size() == 0)
+      return;
+
+    // read the held words again
+    while (held_words.size() > 0) begin
+      logic [31:0] again = held_words.pop_front();
+      bit mark = held_marks.pop_front();
+      reread_cycles++;
+      decoder_read(again, mark, 1'b1, reread_early + real'(reread_cycles) * core_period_ns,
+                   reread_first ? reread_first_late : reread_end_late);
+    end
+    reread_end_early = reread_early + real'(reread_cycles) * core_period_ns;
+  endfunction
+
+  // A link reset ends the re-reading. Checks clearly before it stand and checks clearly after it never come. A
+  // discard in between leaves the count open, and a packet in between is a bench fault.
+  function automatic void cut_checks(real reset_time);
+    real cut = reset_time + HOLD_NS;
+    bit reported = reset_time - last_link_check < CHECKED_NS;
+    if (reported)
+      fail("bench: link reset too close to a check word to know whether the packet was checked");
+    for (int i = packet_time.size() - 1; i >= 0; i--) begin
+      real latest = packet_time[i] > packet_early[i] + CHECKED_NS ? packet_time[i] : packet_early[i] + CHECKED_NS;
+      if (latest < reset_time)
+        continue;
+      if (packet_early[i] > cut) begin
+        logic [63:0] key = {CFG_SYNC, packet_tiles[i], packet_address[i], 8'(packet_length[i]), packet_data[i][31:0]};
+        note($sformatf("link reset comes before the packet with header %08h among held words", key[63:32]));
+        foreach (case_passed[j])
+          if (case_passed[j] == key) begin
+            case_passed.delete(j);
+            break;
+          end
+        packet_time.delete(i);
+        packet_early.delete(i);
+        packet_tiles.delete(i);
+        packet_address.delete(i);
+        packet_length.delete(i);
+        packet_data.delete(i);
+        packet_probe.delete(i);
+      end else if (!reported) begin
+        fail("bench: link reset too close to the check of a packet among held words or behind them");
+        reported = 1'b1;
+      end
+    end
+    for (int i = discard_time.size() - 1; i >= 0; i--) begin
+      real latest = discard_time[i] > discard_early[i] + CHECKED_NS ? discard_time[i] : discard_early[i] + CHECKED_NS;
+      if (latest < reset_time)
+        continue;
+      if (discard_early[i] > cut) begin
+        discard_time.delete(i);
+        discard_early.delete(i);
+        discard_sure.delete(i);
+        discard_held.delete(i);
+        packets_discarded--;
+        case_discards--;
+      end else if (discard_held[i]) begin
+        discard_sure[i] = 1'b0;
+      end else if (!reported) begin
+        fail("bench: link reset too close to the check of a packet behind held words");
+        reported = 1'b1;
+      end
+    end
+    if (reread_behind > 0 && reset_time < reread_end_late + real'(reread_behind) * core_period_ns)
+      fail("bench: link reset while link words wait behind held words");
+  endfunction
+
+  // forget the held words, as a reset of the receiving stage does
+  function automatic void drop_held();
+    held_words.delete();
+    held_marks.delete();
+    decoder_busy = 1'b0;
+    reread_end_early = -1.0e9;
+    if (reread_end_late > $realtime)
+      reread_end_late = $realtime;
+    reread_behind = 0;
+  endfunction
+
   // sample the link outputs
   logic seen_valid = 1'b0;
   logic seen_ready = 1'b0;
@@ -1224,7 +1429,7 @@
     core_switch_pending = 1'b1;
     core_ready_fell = 1'b0;
     dlink_lost_until = $realtime + HOLD_NS;
-    decoder_busy = 1'b0;
+    drop_held();
   end
 
   always @(posedge core_rst_n)
@@ -1239,9 +1444,10 @@
     dlink_lost_until = $realtime + HOLD_NS;
     if (decoder_busy)
       note("link reset drops the packet being received");
-    decoder_busy = 1'b0;
-    if ($realtime - last_check_time < CHECKED_NS)
-      fail("bench: link reset too close to a check word to know whether the packet was checked");
+    if (reread_end_late > $realtime)
+      note("link reset comes while held words may still be read");
+    cut_checks($realtime);
+    drop_held();
     if (model_live) begin
       damage_low.push_back(last_marker + 1);
       damage_high.push_back(current_frame + 1);
@@ -1304,6 +1510,10 @@
   bit link_started = 1'b0;
   bit watch_full = 1'b0;
   bit full_pointers [CFG_FIFO_DEPTH];
+  bit accept_log = 1'b0;
+  real accept_times [$];
+  logic [63:0] port_digest = 64'hCBF2_9CE4_8422_2325;
+  longint digest_cycles = 0;
 
   always @(negedge link_clk) begin
     case (link_started ? ready_mode : READY_LOW)
@@ -1354,12 +1564,27 @@
     if (watch_full && dlink_valid && !seen_ready && core_rst_n && link_rst_n)
       full_pointers[dlink_since_reset % CFG_FIFO_DEPTH] = 1'b1;
 
+    // fold the link ports into a digest, so that runs on two releases can be compared cycle by cycle
+    port_digest = (port_digest ^ {60'(seen_valid ? seen_data[63:0] ^ seen_data[LINK_BITS-1:64] : 64'h0),
+                                  seen_valid, olink_ready, dlink_valid, seen_ready}) * 64'h0000_0100_0000_01B3;
+    digest_cycles++;
+
     if (dlink_valid && seen_ready) begin
       void'(dlink_words.pop_front());
       dlink_taken = 1'b1;
       dlink_accepted++;
       dlink_since_reset++;
       dlink_last_accept = $realtime;
+      if (accept_log)
+        accept_times.push_back($realtime);
+
+      // The FIFO holds every word taken after a failed check word until the held words are read.
+      if ($realtime < reread_end_early) begin
+        reread_taken++;
+        if (reread_taken == QUEUED_WORDS + 1)
+          fail($sformatf("dlink word %0d after a failed check word is taken while held words are read, more than the configuration FIFO holds",
+                         reread_taken));
+      end
       if ($realtime < dlink_lost_until || !core_rst_n || !link_rst_n)
         note($sformatf("dlink word %08h taken while a reset is pending; it is lost", dlink_data));
       else
@@ -1430,11 +1655,12 @@
   endtask
 
   // Keep packets clear of the marker so that its commit side is known, and keep the marker spacing.
-  task automatic frame_end();
+  // A packet may be left waiting for later words on purpose, inside an abandoned or a false packet.
+  task automatic frame_end(bit waiting = 1'b0);
     longint marker_edge;
     int waited = 0;
     while ((model_live && any_accept && core_edge + 1 - last_accept < longint'(MIN_MARKER_SPACING)) ||
-           (dlink_words.size() > 0 && !dlink_pause) || dlink_valid || decoder_busy ||
+           (dlink_words.size() > 0 && !dlink_pause) || dlink_valid || (decoder_busy && !waiting) ||
            $realtime - last_check_time < COMMIT_NS + 4.0) begin
       tick(1);
       waited++;
@@ -1657,6 +1883,7 @@
                    drop_checks, drop_checks_skipped, order_checks));
     note($sformatf("summary: %0d packets applied, %0d discarded, %0d markers ignored, %0d blanked flags decided by the port view, %0d events lost in link resets",
                    packets_applied, packets_discarded, ignored_markers, blank_decided, events_lost));
+    note($sformatf("port digest %016h over %0d link cycles", port_digest, digest_cycles));
     if (clock_gate_watch::closed_edges > 0)
       fail($sformatf("%0d gate edges blocked while scan_en or test_mode was high", clock_gate_watch::closed_edges));
     $display("FIGURE cycles %0d", core_edge);
@@ -2417,6 +2644,477 @@
     tick(299);
     frame_end();
     drain();
+
+    // Re-reading after a failed packet runs here, because the run list is full.
+    test_resync();
+    drain();
+  endtask
+
+  // Build words for the resynchronisation cases. Each probe packet writes MASK0 of one tile with a value not used
+  // before, whose low byte keeps the packet's check word from forming a header.
+  int pattern_count = 0;
+  string case_name = "";
+
+  function automatic logic [31:0] fresh_pattern();
+    pattern_count++;
+    return {20'h0, 4'(pattern_count % 16), 8'(32 + (pattern_count * 73) % 223)};
+  endfunction
+
+  function automatic void probe_words(ref logic [31:0] words [$], input int tile, output logic [63:0] key);
+    logic [31:0] data [$];
+    data.push_back(fresh_pattern());
+    packet_words(words, 8'(1 << tile), ADDR_MASK0, data);
+    key = {CFG_SYNC, 8'(1 << tile), ADDR_MASK0, 8'd1, data[0]};
+  endfunction
+
+  function automatic logic [31:0] header_word(logic [7:0] address, int length);
+    return {CFG_SYNC, 8'hFF, address, 8'(length)};
+  endfunction
+
+  function automatic logic [31:0] filler(int n);
+    return 32'h5A00_0000 | 32'(n);
+  endfunction
+
+  function automatic void flush_words(ref logic [31:0] words [$]);
+    repeat (FLUSH_WORDS)
+      words.push_back(32'h0);
+  endfunction
+
+  task automatic send_words(logic [31:0] words [$]);
+    foreach (words[j])
+      dlink_words.push_back(words[j]);
+  endtask
+
+  // Start each case with the decoder hunting on the link, after every re-reading that may still run.
+  task automatic case_begin(string name);
+    wait_dlink_idle();
+    while ($realtime < reread_end_late + CHECKED_NS)
+      tick(1);
+    case_name = name;
+    note($sformatf("case: %s", name));
+    case_passed.delete();
+    case_discards = 0;
+  endtask
+
+  // Hold the packet reference to the outcome that a case states; a difference is a bench fault. A count of -1
+  // leaves the discards open.
+  task automatic case_expect(logic [63:0] expected [$], int discards);
+    bit same;
+    wait_dlink_idle();
+    same = case_passed.size() == expected.size() && (discards < 0 || case_discards == discards);
+    foreach (expected[j])
+      if (same && case_passed[j] != expected[j])
+        same = 1'b0;
+    if (!same)
+      fail($sformatf("bench: case %s: the packet reference commits %0d packets and discards %0d, the case expects %0d and %0d",
+                     case_name, case_passed.size(), case_discards, expected.size(), discards));
+  endtask
+
+  // Apply the cases' commits at a marker and check the frame that they bind, with the discarded count of its marker
+  // word.
+  int group_errors = 0;
+
+  task automatic observe(string what, bit waiting = 1'b0);
+    int key;
+    frame_end(waiting);
+    key = accepted;
+
+    // Clear every MASK0 for the frame after the checked one, whose counts bind the next cases' frame, so that a
+    // miss shows in its own frame alone. A waiting packet would take the words as its data.
+    if (!waiting) begin
+      tick(20);
+      send_packet(8'hFF, ADDR_MASK0, '{32'h0});
+      wait_dlink_idle();
+    end
+    tick(MIN_MARKER_SPACING + 8);
+    frame_end(waiting);
+    expect_checked(key, what);
+    note($sformatf("%s: %0d errors", what, errors - group_errors));
+    group_errors = errors;
+    case_errors_from = errors;
+  endtask
+
+  // Abandon a packet after some of its data words and send a whole packet, whose header then falls on a data
+  // position or on the check position of the abandoned one.
+  task automatic case_abandoned(int length, int sent, int tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    logic [63:0] expected [$];
+    case_begin($sformatf("packet of %0d data words abandoned after %0d, next header at its %s", length, sent,
+                         sent == length ? "check position" : $sformatf("data position %0d", sent + 1)));
+    words.push_back(header_word(8'h10, length));
+    for (int j = 0; j < sent; j++)
+      words.push_back(filler(j));
+    probe_words(words, tile, key);
+    flush_words(words);
+    send_words(words);
+    if (sent < length)
+      expected.push_back(key);
+    case_expect(expected, 1);
+  endtask
+
+  // The check word of this one-word packet forms a header of length 9.
+  task automatic case_resend(int tile);
+    logic [31:0] header = {CFG_SYNC, 8'(1 << tile), ADDR_MASK0, 8'd1};
+    logic [31:0] value = 32'h0000_0008;
+    logic [63:0] expected [$];
+    case_begin("corrupted data word, then the packet sent again");
+    send_words('{header, 32'h0000_0018, header + value, header, value, header + value});
+    expected.push_back({header, value});
+    case_expect(expected, 1);
+  endtask
+
+  task automatic case_false_header(int tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    case_begin("false header among held data words whose span covers the next header");
+    words = '{header_word(8'h10, 3), filler(1), header_word(8'h20, 4), filler(2), filler(3)};
+    probe_words(words, tile, key);
+    flush_words(words);
+    send_words(words);
+    case_expect('{key}, 2);
+  endtask
+
+  task automatic case_held_packets(int first_tile, int second_tile);
+    logic [31:0] words [$];
+    logic [63:0] first;
+    logic [63:0] second;
+    case_begin("two whole packets among held words, more held words after them");
+    words.push_back(header_word(8'h10, 9));
+    probe_words(words, first_tile, first);
+    probe_words(words, second_tile, second);
+    for (int j = 1; j <= 4; j++)
+      words.push_back(filler(j));
+    send_words(words);
+    case_expect('{first, second}, 1);
+  endtask
+
+  // The nested packet's check word is a held data word that forms a header. It keeps its mark, so it is not hunted.
+  task automatic case_nested_data_check(int tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    case_begin("nested failure checked against a held data word");
+    words = '{header_word(8'h10, 8), header_word(8'h20, 3), filler(1), filler(2), filler(3), header_word(8'h30, 2)};
+    probe_words(words, tile, key);
+    words.push_back(filler(4));
+    send_words(words);
+    case_expect('{key}, 2);
+  endtask
+
+  // The failed packet's check word forms a header. The nested packet is checked against it, and it keeps its mark.
+  task automatic case_nested_held_check(int tile, int after_tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    logic [63:0] after;
+    case_begin("nested failure checked against the held check word");
+    words = '{header_word(8'h10, 5), header_word(8'h20, 4)};
+    probe_words(words, tile, key);
+    words.push_back(filler(1));
+    words.push_back(header_word(8'h40, 2));
+    probe_words(words, after_tile, after);
+    send_words(words);
+    case_expect('{key, after}, 2);
+  endtask
+
+  // The nested packet runs past the held words and is checked against a link word that forms a header.
+  task automatic case_nested_link_check(int tile, int after_tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    logic [63:0] after;
+    case_begin("nested failure checked against a link word");
+    words = '{header_word(8'h10, 3), header_word(8'h20, 4)};
+    probe_words(words, tile, key);
+    words.push_back(filler(1));
+    words.push_back(header_word(8'h40, 2));
+    probe_words(words, after_tile, after);
+    send_words(words);
+    case_expect('{key, after}, 2);
+  endtask
+
+  // A three-word packet starts among held words and ends with link words, reading the held check word as data.
+  task automatic case_across_check(int tile);
+    logic [31:0] words [$];
+    logic [31:0] data [$];
+    case_begin("packet across the failed packet's check position");
+    words = '{header_word(8'h10, 4), filler(1), filler(2)};
+    data = '{fresh_pattern(), 32'h0, 32'h0};
+    packet_words(words, 8'(1 << tile), ADDR_MASK0, data);
+    send_words(words);
+    case_expect('{{CFG_SYNC, 8'(1 << tile), ADDR_MASK0, 8'd3, data[0]}}, 1);
+  endtask
+
+  // Sixteen data words and the check word are held; the check word closes a packet found among them.
+  task automatic case_full_failed(int tile);
+    logic [31:0] words [$];
+    logic [63:0] key;
+    case_begin("failed packet of 16 data words");
+    words.push_back(header_word(8'h10, 16));
+    for (int j = 0; j < 14; j++)
+      words.push_back(filler(16 + j));
+    probe_words(words, tile, key);
+    send_words(words);
+    case_expect('{key}, 1);
+  endtask
+
+  // wait until every word sent has been read and every re-reading is over
+  task automatic wait_decoder_idle();
+    wait_dlink_idle();
+    while ($realtime < last_check_time + CHECKED_NS)
+      tick(1);
+    tick(20);
+  endtask
+
+  // Send copies of a failing packet back to back. The decoder then paces the link, so each copy costs its own words
+  // and its re-reading, which is held to the reads that it needs at one a cycle and to a bound.
+  task automatic measure_stream(string what, logic [31:0] packet [$], int copies, int bound, output real cost);
+    int size = packet.size();
+    int reads;
+    real period;
+    wait_decoder_idle();
+    accept_times.delete();
+    accept_log = 1'b1;
+    repeat (copies)
+      send_words(packet);
+    wait_dlink_idle();
+    accept_log = 1'b0;
+    reads = reread_cycles;
+
+    // time the copies that follow once the FIFO is full
+    period = (accept_times[(copies - 1) * size] - accept_times[4 * size]) / real'(copies - 5);
+    cost = period / core_period_ns - real'(size);
+    if (period < LINK_PERIOD_NS * real'(size) + 0.5 * core_period_ns)
+      fail($sformatf("%s: the link paces the stream at %0.1f ns a packet, so the %0d held words are not read again",
+                     what, period, reads));
+    else if (period > real'(WORD_CYCLES * size) * core_period_ns)
+      fail($sformatf("%s: %0.1f cycles a packet, more than %0d for each of its %0d link words", what,
+                     period / core_period_ns, WORD_CYCLES, size));
+    else if (cost < real'(reads) - 0.5 || cost > real'(bound) + 0.5)
+      fail($sformatf("%s: re-reading costs %0.1f cycles a packet, expected %0d to %0d", what, cost, reads, bound));
+    else
+      note($sformatf("%s: re-reading costs %0.1f cycles a packet (%0d held words, bound %0d)", what, cost, reads,
+                     bound));
+  endtask
+
+  // Send one failing packet into an empty FIFO and fill the FIFO behind it. The first word taken after the longest
+  // gap follows the decoder's first read from the link.
+  task automatic measure_return(logic [31:0] packet [$], output real delay, output int reads);
+    int size = packet.size();
+    int resume;
+    wait_decoder_idle();
+    accept_times.delete();
+    accept_log = 1'b1;
+    send_words(packet);
+    for (int j = 0; j < QUEUED_WORDS + 2; j++)
+      dlink_words.push_back(filler(256 + j));
+    wait_dlink_idle();
+    accept_log = 1'b0;
+    reads = reread_cycles;
+    resume = size;
+    for (int j = size; j < accept_times.size(); j++)
+      if (accept_times[j] - accept_times[j - 1] > accept_times[resume] - accept_times[resume - 1])
+        resume = j;
+    delay = accept_times[resume] - accept_times[size - 1];
+  endtask
+
+  task automatic test_resync();
+    logic [31:0] words [$];
+    logic [31:0] packet [$];
+    logic [63:0] keys [$];
+    logic [63:0] key;
+    logic [63:0] after;
+    real one_cost;
+    real chain_cost;
+    real delay;
+    real one_delay;
+    real full_delay;
+    real chain_delay;
+    int reads;
+    int full_reads;
+    int chain_reads;
+    int tile;
+    longint base;
+    real check_time;
+    note("resynchronisation after a failed packet");
+    ready_mode = READY_HIGH;
+
+    // bind pixels 0 to LANES - 1 of every tile, so that the tile's MASK0 shows in its binding
+    px_always = '0;
+    px_half = '0;
+    px_quarter = '0;
+    px_sparse = '0;
+    for (int k = 0; k < TILES; k++)
+      for (int p = 0; p < LANES; p++)
+        px_always[k * PIXELS + p] = 1'b1;
+    px_mode = PX_PROFILE;
+    shot_period = 100;
+    send_packet(8'hFF, ADDR_MASK0, '{32'h0, 32'h0, 32'h0, 32'h0, 32'd1, 32'hFFFF});
+    group_errors = errors;
+    case_errors_from = errors;
+    observe("registers at their defaults");
+
+    // abandon short packets after 0 to N data words
+    tile = 0;
+    for (int length = 1; length <= 3; length++)
+      for (int sent = 0; sent <= length; sent++) begin
+        case_abandoned(length, sent, tile % TILES);
+        tile++;
+        if (tile % TILES == 0)
+          observe("packets abandoned after 0 to N data words, N 1 to 3");
+      end
+
+    // abandon 16-word packets after 0 to 16 data words
+    for (int sent = 0; sent <= CFG_MAX_LENGTH; sent++) begin
+      case_abandoned(CFG_MAX_LENGTH, sent, tile % TILES);
+      tile++;
+      if (tile % TILES == 0)
+        observe("packets abandoned after 0 to N data words, N 3 and 16");
+    end
+
+    // corrupted word and resend, held packets, crossing packet, full failed packet
+    case_resend(2);
+    case_held_packets(3, 4);
+    case_across_check(5);
+    case_full_failed(6);
+    observe("abandoned 16-word packets, resend, held packets, crossing packet, 16 held words");
+
+    // Release 1.0 commits the packet too, but counts one discarded packet.
+    case_false_header(7);
+    observe("false header whose span covers the next header");
+
+    // The model's counterexample: a data word of the abandoned packet forms a header of length 1, and the next
+    // packet's header falls on that false header's check position. Release 1.0 loses the packet as well.
+    case_begin("next header on the check position of a false header of length 1");
+    words = '{header_word(8'h10, 3), header_word(8'h20, 1), filler(1)};
+    probe_words(words, 0, key);
+    flush_words(words);
+    send_words(words);
+    case_expect('{}, 2);
+    observe("next header on the check position of a false header");
+
+    // nested failures
+    case_nested_data_check(0);
+    case_nested_held_check(1, 2);
+    case_nested_link_check(3, 4);
+    observe("nested failures");
+
+    // A 16-word packet abandoned after two data words leaves a one-word packet waiting for the abandoned check
+    // position, until the flush words arrive.
+    case_begin("packet waiting behind an abandoned 16-word packet");
+    words = '{header_word(8'h10, CFG_MAX_LENGTH), filler(1), filler(2)};
+    probe_words(words, 5, key);
+    send_words(words);
+    case_expect('{}, 0);
+    observe("one-word packet waiting for the flush words", 1'b1);
+    case_begin("flush words after the waiting packet");
+    words.delete();
+    flush_words(words);
+    send_words(words);
+    case_expect('{key}, 1);
+    observe("flush words commit the waiting packet");
+
+    // measure the cost of re-reading
+    case_begin("failed packets back to back");
+    packet = '{header_word(8'h10, 1), filler(49), header_word(8'h50, 2)};
+    measure_stream("one-word packets with no header among the held words", packet, 14, REREAD_CYCLES, one_cost);
+    packet = '{header_word(8'h10, 5), header_word(8'h20, 4), header_word(8'h21, 3), header_word(8'h22, 2),
+               header_word(8'h23, 1), filler(50), filler(51)};
+    measure_stream("five-word packets holding a header of every shorter length", packet, 9, REREAD_CYCLES * 5,
+                   chain_cost);
+    case_expect('{}, 14 + 9 * 5);
+
+    // Time the decoder's return to the link after a 16-word packet. The delay through the FIFO's synchronisers
+    // comes from a one-word packet, whose re-reading cost the first stream measured.
+    case_begin("return to the link after a failed packet");
+    one_delay = 0.0;
+    full_delay = 0.0;
+    chain_delay = 0.0;
+    repeat (4) begin
+      measure_return('{header_word(8'h10, 1), filler(52), filler(53)}, delay, reads);
+      one_delay += delay / 4.0;
+      packet = '{header_word(8'h10, CFG_MAX_LENGTH)};
+      for (int j = 0; j <= CFG_MAX_LENGTH; j++)
+        packet.push_back(filler(64 + j));
+      measure_return(packet, delay, full_reads);
+      full_delay += delay / 4.0;
+      packet = '{header_word(8'h10, CFG_MAX_LENGTH)};
+      for (int j = 0; j < CFG_MAX_LENGTH - 1; j++)
+        packet.push_back(header_word(8'(8'h20 + j), CFG_MAX_LENGTH - 1 - j));
+      packet.push_back(filler(96));
+      packet.push_back(filler(97));
+      measure_return(packet, delay, chain_reads);
+      chain_delay += delay / 4.0;
+    end
+    begin
+      real offset = one_delay - one_cost;
+      real full_cost = full_delay - offset;
+      real worst_cost = chain_delay - offset;
+      note($sformatf("return to the link: %0.1f ns after a one-word packet, %0.1f and %0.1f ns after 16-word packets",
+                     one_delay, full_delay, chain_delay));
+      if (full_cost < real'(full_reads) - 1.0 || full_cost > real'(REREAD_CYCLES) + 1.0)
+        fail($sformatf("16-word packet with no header among the held words: re-reading costs %0.1f cycles, expected %0d to %0d",
+                       full_cost, full_reads, REREAD_CYCLES));
+      else
+        note($sformatf("16-word packet with no header among the held words: re-reading costs %0.1f cycles", full_cost));
+      if (worst_cost < real'(chain_reads) - 1.0 || worst_cost > real'(REREAD_CYCLES * CFG_MAX_LENGTH) + 1.0)
+        fail($sformatf("16-word packet holding a header of every shorter length: re-reading costs %0.1f cycles, expected %0d to %0d",
+                       worst_cost, chain_reads, REREAD_CYCLES * CFG_MAX_LENGTH));
+      else
+        note($sformatf("16-word packet holding a header of every shorter length: re-reading costs %0.1f cycles (bound %0d)",
+                       worst_cost, REREAD_CYCLES * CFG_MAX_LENGTH));
+    end
+    case_expect('{}, 4 * (1 + 1 + CFG_MAX_LENGTH));
+
+    // the decoder takes the link again
+    case_begin("whole packet after the measured streams");
+    words.delete();
+    probe_words(words, 6, key);
+    send_words(words);
+    case_expect('{key}, 0);
+    observe("re-reading cost and the return to the link");
+
+    // A 16-word packet holds a whole packet, headers of lengths 12 down to 1 checked against its check word, and a
+    // last header whose span runs into the link. Kept held words would swallow the packet sent after the reset.
+    packet = '{header_word(8'h10, CFG_MAX_LENGTH)};
+    probe_words(packet, 0, key);
+    for (int j = 0; j < 12; j++)
+      packet.push_back(header_word(8'(8'h20 + j), 12 - j));
+    packet.push_back(header_word(8'h60, CFG_MAX_LENGTH));
+    packet.push_back(filler(98));
+
+    // reset the link while held words are read
+    case_begin("link reset while held words are read");
+    base = dlink_accepted;
+    send_words(packet);
+    while (dlink_accepted < base + longint'(packet.size()))
+      link_tick(1);
+    check_time = dlink_last_accept;
+    while ($realtime < check_time + RESET_LEAD_NS)
+      tick(1);
+    words.delete();
+    probe_words(words, 1, after);
+    pulse_reset(1'b0, 30, words);
+    case_expect('{key, after}, -1);
+    observe("link reset while held words are read");
+
+    // reset the core while held words are read, with the FIFO filling behind them
+    case_begin("core reset while held words are read");
+    base = dlink_accepted;
+    send_words(packet);
+    for (int j = 0; j < CFG_FIFO_DEPTH + 4; j++)
+      dlink_words.push_back(filler(128 + j));
+    while (dlink_accepted < base + longint'(packet.size()))
+      link_tick(1);
+    check_time = dlink_last_accept;
+    while ($realtime < check_time + RESET_LEAD_NS)
+      tick(1);
+    if (dlink_accepted - base > longint'(packet.size() + QUEUED_WORDS))
+      fail($sformatf("%0d dlink words taken after the failed check word while held words are read",
+                     dlink_accepted - base - longint'(packet.size())));
+    words.delete();
+    probe_words(words, 2, after);
+    pulse_reset(1'b1, 40, words);
+    case_expect('{key, after}, -1);
+    observe("core reset while held words are read");
   endtask
 
   task automatic test_backpressure();
@@ -2708,6 +3406,7 @@
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("errors_printed=%d", errors_printed));
     void'($urandom(seed));
     for (int w = 0; w < PHASE_WIDTH / 32; w++)
       phase_base[32*w +: 32] = $urandom;
@@ -2732,9 +3431,15 @@
         test_link_reset();
       end
       "config": begin
-        watchdog_ns = 40000.0;
+        watchdog_ns = 80000.0;
         test_config();
       end
+      "resync": begin
+        watchdog_ns = 40000.0;
+        begin_run();
+        test_resync();
+        drain();
+      end
       "ranker": begin
         watchdog_ns = 40000.0;
         test_ranker();
