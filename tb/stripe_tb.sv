// Budgie-TDCR stripe testbench

`timescale 1ns/1ps

// clock gate results, filled by the monitors that the gate run binds in
package clock_gate_watch;
  bit open_expected = 1'b0;
  int gates = 0;
  int judged = 0;
  int closed_edges = 0;
  bit unjudged [string];
endpackage

module stripe_tb;

  import tdcr_pkg::*;

  // derive the stripe sizes
  localparam int STRIPE_PIXELS = TILES * PIXELS;
  localparam int PIXEL_WORDS = STRIPE_PIXELS / 32;
  localparam int PHASE_WIDTH = STRIPE_PIXELS * PHASE_BITS;
  localparam int RING = 8;
  localparam int LANE_SLOTS = 1 << $clog2(LANES);
  localparam int MAX_COUNT = (1 << COUNT_BITS) - 1;
  localparam int MAX_DROPS = (1 << DROP_BITS) - 1;
  localparam int MAX_COARSE = (1 << COARSE_BITS) - 1;

  // set the link clock
  localparam real LINK_PERIOD_NS = 1.6;
  localparam real LINK_OFFSET_NS = 0.37;

  // Bounds on latencies that the ports leave open. Schedules keep clear of
  // them, and a result inside one of them is reported as a bench fault.
  localparam real HOLD_NS = 32.0;
  localparam real COMMIT_NS = 64.0;
  localparam real AFTER_NS = 8.0;
  localparam real CHECKED_NS = 6.0;
  localparam real RECOVER_NS = 64.0;
  localparam int QUIET_CYCLES = 64;
  localparam int BLANK_WORDS = OUT_FIFO_DEPTH + 6;

  // Least low time of each reset pin, in periods of each clock, and the edges after a pin change at which the link
  // ports are blocked and opened. Each edge can come one later for every synchroniser on the path.
  localparam int CORE_LEAST_CORE_PERIODS = 10;
  localparam int CORE_LEAST_LINK_PERIODS = 6;
  localparam int LINK_LEAST_LINK_PERIODS = 8;
  localparam int CORE_PATH_CORE_EDGES = 7;
  localparam int CORE_BLOCK_LINK_EDGES = 4;
  localparam int CORE_OPEN_LINK_EDGES = 5;
  localparam int LINK_BLOCK_LINK_EDGES = 5;
  localparam int LINK_OPEN_LINK_EDGES = 6;
  localparam int POWER_UP_LINK_EDGES = 5;

  // count the clock gates
  localparam int TILE_GATES = 61;
  localparam int SPINE_GATES = 60;
  localparam int CLOCK_GATES = TILES * TILE_GATES + SPINE_GATES;
  localparam int GATE_RANK_OFFSET = 30;
  localparam int GATE_WINDOW_CYCLES = 60;

  // name the olink_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;
  localparam int READY_STOP_AT = 4;

  // name the pixel modes
  localparam int PX_OFF = 0;
  localparam int PX_ALL = 1;
  localparam int PX_PROFILE = 2;

  typedef struct packed {
    longint sample;
    logic [TIME_BITS-1:0] stamp;
  } candidate_t;

  // declare the ports
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic [STRIPE_PIXELS-1:0] px_hit = '0;
  logic [PHASE_WIDTH-1:0] px_phase = '0;
  logic tb_shot = 1'b0;
  logic tb_frame = 1'b0;
  logic olink_valid;
  logic olink_ready = 1'b0;
  logic [LINK_BITS-1:0] olink_data;
  logic dlink_valid = 1'b0;
  logic dlink_ready;
  logic [CFG_DATA_BITS-1:0] dlink_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS:0] scan_in = '0;
  logic [SCAN_CHAINS:0] scan_out;

  tdcr_stripe dut (
    .core_clk    (core_clk),
    .link_clk    (link_clk),
    .core_rst_n  (core_rst_n),
    .link_rst_n  (link_rst_n),
    .px_hit      (px_hit),
    .px_phase    (px_phase),
    .tb_shot     (tb_shot),
    .tb_frame    (tb_frame),
    .olink_valid (olink_valid),
    .olink_ready (olink_ready),
    .olink_data  (olink_data),
    .dlink_valid (dlink_valid),
    .dlink_ready (dlink_ready),
    .dlink_data  (dlink_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // open the gates in the monitors' view
  always @(scan_en or test_mode)
    clock_gate_watch::open_expected = scan_en || test_mode;

  // report errors and progress
  string test_name = "workload";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0.1f ns] ERROR %s", $realtime, text);
    else if (errors == 41)
      $display("[%0.1f ns] ERROR later errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // take the core period from the plusargs
  real core_period_ns = 1.0;

  // Scan shift runs both clocks at this period. Each clock stops after a falling edge while its stop flag is set.
  localparam real SHIFT_PERIOD_NS = 10.0;
  real core_run_ns = 1.0;
  real link_run_ns = LINK_PERIOD_NS;
  bit core_clock_stop = 1'b0;
  bit link_clock_stop = 1'b0;
  bit core_clock_stopped = 1'b0;
  bit link_clock_stopped = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period_ns = value;
    core_run_ns = core_period_ns;
    forever begin
      #(core_run_ns / 2.0);
      core_clk = 1'b1;
      #(core_run_ns / 2.0);
      core_clk = 1'b0;
      if (core_clock_stop) begin
        core_clock_stopped = 1'b1;
        wait (!core_clock_stop);
        core_clock_stopped = 1'b0;
      end
    end
  end

  // Offset the link clock by a non-integer phase so that no edge of the two clocks coincides.
  initial begin
    #(LINK_OFFSET_NS);
    forever begin
      link_clk = 1'b1;
      #(link_run_ns / 2.0);
      link_clk = 1'b0;
      #(link_run_ns / 2.0);
      if (link_clock_stop) begin
        link_clock_stopped = 1'b1;
        wait (!link_clock_stop);
        link_clock_stopped = 1'b0;
      end
    end
  end

  longint core_edge = 0;
  longint link_edge = 0;

  // keep the times of recent edges of both clocks
  localparam int EDGE_RING = 128;
  real core_edge_at [EDGE_RING];
  real link_edge_at [EDGE_RING];

  // Edge times count from the last restart of the core clock at its functional period.
  longint edge_base = 0;
  real edge_base_ns = 0.0;

  function automatic real edge_time(longint index);
    return edge_base_ns + (real'(index - edge_base) - 0.5) * core_period_ns;
  endfunction

  // hold the stimulus controls, written just after a core edge and read at the falling edge
  int shot_period = 0;
  bit shot_once = 1'b0;
  bit frame_once = 1'b0;
  int px_mode = PX_OFF;
  bit phase_toggle = 1'b0;
  logic [STRIPE_PIXELS-1:0] px_always = '0;
  logic [STRIPE_PIXELS-1:0] px_half = '0;
  logic [STRIPE_PIXELS-1:0] px_quarter = '0;
  logic [STRIPE_PIXELS-1:0] px_sparse = '0;
  logic [STRIPE_PIXELS-1:0] px_once = '0;
  logic [PHASE_WIDTH-1:0] phase_base = '0;

  // In scan shift the pixel, time-base and scan inputs move at random, as the sensor die and the tester may drive them.
  bit shift_stimulus = 1'b0;

  // set by the sustained run, which must blank no frame
  bit blanking_forbidden = 1'b0;

  // Drive the core-domain inputs at the falling edge, clear of every sampling edge.
  always @(negedge core_clk) begin
    logic [STRIPE_PIXELS-1:0] random_bits;
    logic [STRIPE_PIXELS-1:0] quarter_bits;
    logic [STRIPE_PIXELS-1:0] sparse_bits;
    logic [PHASE_WIDTH-1:0] phase_bits;
    longint next_edge;

    next_edge = core_edge + 1;
    if (shift_stimulus) begin
      for (int w = 0; w < PIXEL_WORDS; w++)
        random_bits[32*w +: 32] = $urandom;
      for (int w = 0; w < PHASE_WIDTH / 32; w++)
        phase_bits[32*w +: 32] = $urandom;
      px_hit <= random_bits;
      px_phase <= phase_bits;
      tb_shot <= $urandom_range(99) < 30;
      tb_frame <= $urandom_range(99) == 0;
      scan_in <= (SCAN_CHAINS + 1)'($urandom);
    end else begin
      tb_shot <= shot_once || (shot_period > 0 && (next_edge % longint'(shot_period)) == 0);
      tb_frame <= frame_once;

      case (px_mode)
        PX_ALL: px_hit <= '1;
        PX_PROFILE: begin
          for (int w = 0; w < PIXEL_WORDS; w++)
            random_bits[32*w +: 32] = $urandom;
          quarter_bits = random_bits & {random_bits[336:0], random_bits[STRIPE_PIXELS-1:337]};
          sparse_bits = quarter_bits & {random_bits[610:0], random_bits[STRIPE_PIXELS-1:611]}
                      & {random_bits[102:0], random_bits[STRIPE_PIXELS-1:103]};
          px_hit <= px_always | (px_half & random_bits) | (px_quarter & quarter_bits)
                  | (px_sparse & sparse_bits) | px_once;
        end
        default: px_hit <= px_once;
      endcase

      if (phase_toggle)
        px_phase <= next_edge[0] ? phase_base : ~phase_base;
      else
        px_phase <= phase_base ^ {(PHASE_WIDTH/32){$urandom}};
    end
    shot_once = 1'b0;
    frame_once = 1'b0;
    px_once = '0;
  end

  // keep the reference state of the tiles and the time base
  bit model_live = 1'b0;
  bit epoch_ready = 1'b0;
  int accepted = 0;
  bit any_accept = 1'b0;
  longint last_accept = 0;
  longint shot_due[$];
  longint marker_due[$];
  real marker_due_time[$];
  int marker_due_frame[$];
  longint bind_at = -1;
  int bind_frame = 0;
  int current_frame = 0;
  bit counting = 1'b0;
  int counts [STRIPE_PIXELS];
  int all_hit_samples = 0;
  int coarse = 0;
  bit coarse_known = 1'b0;
  bit armed [TILES][LANES];

  logic [31:0] stage_mask [TILES][4];
  logic [31:0] shadow_mask [TILES][4];
  logic [31:0] count_mask [TILES][4];
  logic [31:0] next_mask [TILES][4];
  int stage_threshold [TILES];
  int shadow_threshold [TILES];
  int stage_window [TILES];
  int shadow_window [TILES];
  int active_window [TILES];

  // keep one ring slot per frame number
  int fr_number [RING];
  bit fr_started [RING];
  bit fr_closed [RING];
  bit fr_ended [RING];
  bit fr_ignored [RING];
  bit fr_blank_pending [RING];
  bit lane_bound [RING][TILES][LANES];
  int lane_pixel [RING][TILES][LANES];
  int pixel_lane [RING][TILES][PIXELS];
  int fr_window [RING][TILES];

  // A probe packet may commit on either side of a marker, so its frame keeps a second binding, with the packet
  // applied, until the first event shows which one the tiles took.
  bit fr_either [RING];
  bit alt_bound [RING][TILES][LANES];
  int alt_pixel [RING][TILES][LANES];
  int alt_lane [RING][TILES][PIXELS];
  int alt_window [RING][TILES];
  logic [31:0] alt_mask [RING][TILES][4];

  // Pad the lane dimension to a power of two. Under Verilator 5.046 a method
  // of a queue indexed through a dimension of any other size acts on a copy
  // made for the bounds check, so pushes and pops are lost.
  candidate_t candidates [RING][TILES][LANE_SLOTS][$];
  int candidate_count [RING][TILES][LANES];
  int hits_seen [RING][TILES][LANES];
  bit status_seen [RING][TILES][LANES];
  int status_drops [RING][TILES][LANES];
  bit status_spans [RING][TILES][LANES];
  longint status_order [RING][TILES][LANES];
  longint first_hit_order [RING][TILES][LANES];
  int events_seen [RING];

  // keep frame ends and marker words after the slot is freed
  bit end_valid [RING];
  int end_frame [RING];
  real end_time [RING];
  longint end_words [RING];
  bit word_seen [RING];
  int word_frame [RING];
  real word_time [RING];
  longint word_index [RING];

  // track the output link
  int last_marker = -1;
  longint event_order = 0;
  longint words_delivered = 0;
  longint words_since_reset = 0;
  int carry_drops [TILES][LANES];
  bit carry_spans [TILES][LANES];
  bit carry_unknown [TILES][LANES];
  int damage_low [$];
  int damage_high [$];
  int frame_outcome [int];

  // follow the configuration decoder
  bit decoder_busy = 1'b0;
  logic [31:0] decoder_header = '0;
  int decoder_left = 0;
  int decoder_taken = 0;
  logic [31:0] decoder_sum = '0;
  logic [511:0] decoder_data = '0;
  logic [7:0] packet_tiles [$];
  logic [7:0] packet_address [$];
  int packet_length [$];
  logic [511:0] packet_data [$];
  real packet_time [$];
  bit packet_probe [$];
  bit probe_packets = 1'b0;
  int probe_outcomes [$];
  real discard_time [$];
  real last_check_time = -1.0e9;
  int flush_timeout = int'(FLUSH_TIMEOUT_DEFAULT);
  longint dlink_accepted = 0;
  longint dlink_since_reset = 0;
  real dlink_last_accept = 0.0;
  longint dlink_take_edge = 0;

  // count what was checked
  longint frames_checked = 0;
  longint blanked_frames = 0;
  longint hits_checked = 0;
  longint statuses_checked = 0;
  longint drops_checked = 0;
  longint packets_applied = 0;
  longint packets_discarded = 0;
  longint ignored_markers = 0;
  longint blank_decided = 0;
  longint events_lost = 0;

  // follow each lane's queue and the merge order from the port view
  localparam int ORDER_RING = 256;
  real queued_arrival [TILES][LANES][QUEUE_DEPTH];
  int queued_count [TILES][LANES];
  int stamp_uses [longint];
  longint close_edge [RING];
  longint order_capture [TILES][ORDER_RING];
  longint order_count [TILES];
  longint order_base [TILES];
  longint order_last [TILES][LANES];
  longint drop_checks = 0;
  longint drop_checks_skipped = 0;
  longint order_checks = 0;

  // collect the figures
  bit fill_enable = 1'b0;
  real fill_from = 0.0;
  real fill_to = 0.0;
  longint fill_words = 0;
  longint fill_slots = 0;
  longint fill_ready_edges = 0;
  bit probe_enable = 1'b0;
  int probe_pixel = 0;
  int probe_frame = 0;
  longint probe_shot_edge = 0;
  longint probe_marker_edge = 0;
  bit probe_seen [TILES];
  int probe_cycles [TILES];
  real last_single_latency = -1.0;
  longint single_words = 0;

  function automatic int slot_of(int frame);
    return frame & (RING - 1);
  endfunction

  function automatic bit damaged(int frame);
    for (int i = 0; i < damage_low.size(); i++)
      if (frame >= damage_low[i] && frame <= damage_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Candidates of one lane and frame that share a stamp can stand for each other, so their drops are not judged.
  function automatic longint stamp_key(int frame, int k, int lane, logic [TIME_BITS-1:0] stamp);
    return (longint'(frame & 32'hFFFF) << 32) | (longint'(k) << 27) | (longint'(lane) << 22) | longint'(stamp);
  endfunction

  // forget the queues and the merge order, as a core reset clears them
  function automatic void clear_queues();
    stamp_uses.delete();
    for (int k = 0; k < TILES; k++) begin
      order_count[k] = 0;
      order_base[k] = 0;
      for (int i = 0; i < LANES; i++) begin
        queued_count[k][i] = 0;
        order_last[k][i] = -1;
      end
    end
  endfunction

  // A drop means a full queue at the capture edge, so the four hits queued before it cannot have reached the link
  // by then.
  function automatic void check_drop(int k, int lane, int frame, candidate_t item);
    real captured = edge_time(item.sample + longint'(CAPTURE_STAGE));
    int oldest = queued_count[k][lane] % QUEUE_DEPTH;
    if (damaged(frame) || stamp_uses[stamp_key(frame, k, lane, item.stamp)] > 1) begin
      drop_checks_skipped++;
      return;
    end
    drop_checks++;
    if (queued_count[k][lane] < QUEUE_DEPTH || queued_arrival[k][lane][oldest] < captured)
      fail($sformatf("tile %0d lane %0d dropped the candidate of sample %0d in frame %0d with room in its queue",
                     k, lane, item.sample, frame));
  endfunction

  function automatic void note_queued(int k, int lane, real now);
    queued_arrival[k][lane][queued_count[k][lane] % QUEUE_DEPTH] = now;
    queued_count[k][lane]++;
  endfunction

  // Round robin: while a lane holds an event, at most LANES - 1 events of other lanes leave the tile before it.
  // Every event captured after it left while it waited, whatever the tile's output timing was.
  function automatic void check_order(int k, int lane, longint captured, string what);
    longint first = order_last[k][lane] + 1;
    int later = 0;
    if (first < order_base[k])
      first = order_base[k];
    if (first < order_count[k] - longint'(ORDER_RING))
      first = order_count[k] - longint'(ORDER_RING);
    for (longint n = first; n < order_count[k]; n++)
      if (order_capture[k][n % ORDER_RING] > captured)
        later++;
    order_checks++;
    if (later > LANES - 1)
      fail($sformatf("tile %0d lane %0d: %0d events of other lanes, captured after its %s, left the tile before it",
                     k, lane, later, what));
    order_capture[k][order_count[k] % ORDER_RING] = captured;
    order_last[k][lane] = order_count[k];
    order_count[k]++;
  endfunction

  function automatic void clear_slot(int slot);
    fr_number[slot] = -1;
    fr_started[slot] = 1'b0;
    fr_closed[slot] = 1'b0;
    fr_ended[slot] = 1'b0;
    fr_ignored[slot] = 1'b0;
    fr_blank_pending[slot] = 1'b0;
    fr_either[slot] = 1'b0;
    events_seen[slot] = 0;
    for (int k = 0; k < TILES; k++) begin
      fr_window[slot][k] = MAX_COARSE;
      for (int p = 0; p < PIXELS; p++)
        pixel_lane[slot][k][p] = -1;
      for (int i = 0; i < LANES; i++) begin
        lane_bound[slot][k][i] = 1'b0;
        lane_pixel[slot][k][i] = 0;
        candidates[slot][k][i].delete();
        candidate_count[slot][k][i] = 0;
        hits_seen[slot][k][i] = 0;
        status_seen[slot][k][i] = 1'b0;
        status_drops[slot][k][i] = 0;
        status_spans[slot][k][i] = 1'b0;
        status_order[slot][k][i] = -1;
        first_hit_order[slot][k][i] = -1;
      end
    end
  endfunction

  function automatic void allocate_frame(int frame);
    int slot = slot_of(frame);
    if (fr_number[slot] != -1)
      fail($sformatf("bench: frame %0d starts while the marker word of frame %0d is still awaited",
                     frame, fr_number[slot]));
    clear_slot(slot);
    fr_number[slot] = frame;
  endfunction

  // write a configuration register
  function automatic void tile_write(int k, int address, logic [31:0] data);
    case (address)
      0, 1, 2, 3: stage_mask[k][address] = data;
      4: stage_threshold[k] = int'(data[COUNT_BITS-1:0]);
      5: stage_window[k] = int'(data[COARSE_BITS-1:0]);
      255: begin
        shadow_mask[k] = stage_mask[k];
        shadow_threshold[k] = stage_threshold[k];
        shadow_window[k] = stage_window[k];
      end
      default: ;
    endcase
  endfunction

  function automatic void config_defaults();
    for (int k = 0; k < TILES; k++) begin
      for (int j = 0; j < 4; j++) begin
        stage_mask[k][j] = '0;
        shadow_mask[k][j] = '0;
        count_mask[k][j] = '0;
        next_mask[k][j] = '0;
      end
      stage_threshold[k] = int'(BIND_THRESHOLD_DEFAULT);
      shadow_threshold[k] = int'(BIND_THRESHOLD_DEFAULT);
      stage_window[k] = int'(WINDOW_DEFAULT);
      shadow_window[k] = int'(WINDOW_DEFAULT);
      active_window[k] = int'(WINDOW_DEFAULT);
    end
  endfunction

  // write the oldest checked packet and its commit into the staging and shadow copies
  function automatic void apply_front_packet();
    for (int k = 0; k < TILES; k++)
      if (packet_tiles[0][k]) begin
        for (int j = 0; j < packet_length[0]; j++)
          tile_write(k, int'(8'(packet_address[0] + j)), packet_data[0][32*j +: 32]);
        tile_write(k, 255, '0);
      end
  endfunction

  // Apply every packet whose commit lies clearly before the marker accepted at marker_time. Returns 1 when a
  // probe packet is left whose commit may fall on either side of it.
  function automatic bit apply_commits(real marker_time);
    while (packet_time.size() > 0) begin
      real checked = packet_time[0];
      if (checked > marker_time + AFTER_NS)
        break;
      if (checked > marker_time - COMMIT_NS) begin
        if (packet_probe[0])
          return 1'b1;
        fail($sformatf("bench: a packet checked %0.1f ns before a frame marker may commit on either side of it",
                       marker_time - checked));
      end
      apply_front_packet();
      void'(packet_time.pop_front());
      void'(packet_tiles.pop_front());
      void'(packet_address.pop_front());
      void'(packet_length.pop_front());
      void'(packet_data.pop_front());
      void'(packet_probe.pop_front());
      packets_applied++;
    end
    return 1'b0;
  endfunction

  function automatic void clear_binding(int slot, int k);
    for (int p = 0; p < PIXELS; p++)
      pixel_lane[slot][k][p] = -1;
    for (int i = 0; i < LANES; i++) begin
      lane_bound[slot][k][i] = 1'b0;
      lane_pixel[slot][k][i] = 0;
    end
  endfunction

  // Rank one tile: the LANES highest counts among unmasked pixels at or above the threshold.
  function automatic void rank_tile(int k, int slot);
    int count_of [PIXELS];
    bit eligible [PIXELS];
    bit chosen [PIXELS];
    int lane;
    for (int p = 0; p < PIXELS; p++) begin
      int value = 0;
      if (!count_mask[k][p / 32][p % 32])
        value = counts[k * PIXELS + p] + all_hit_samples;
      if (value > MAX_COUNT)
        value = MAX_COUNT;
      count_of[p] = value;
      eligible[p] = !shadow_mask[k][p / 32][p % 32] && value >= shadow_threshold[k];
      chosen[p] = 1'b0;
    end
    for (int n = 0; n < LANES; n++) begin
      int best = -1;
      for (int p = 0; p < PIXELS; p++)
        if (eligible[p] && !chosen[p] && (best < 0 || count_of[p] > count_of[best]))
          best = p;
      if (best < 0)
        break;
      chosen[best] = 1'b1;
    end
    lane = 0;
    for (int p = 0; p < PIXELS; p++)
      if (chosen[p]) begin
        lane_bound[slot][k][lane] = 1'b1;
        lane_pixel[slot][k][lane] = p;
        pixel_lane[slot][k][p] = lane;
        lane++;
      end
  endfunction

  // accept or ignore tb_frame at the stripe pins
  function automatic void stripe_marker();
    if (!any_accept || core_edge - last_accept >= longint'(MIN_MARKER_SPACING)) begin
      int slot = slot_of(accepted);

      // The stripe ignores a marker while 8 frames await their marker words; keep well clear of that.
      if (accepted - last_marker - 1 >= RING - 1)
        fail($sformatf("bench: %0d frames await their marker words at a frame marker", accepted - last_marker - 1));
      if (fr_number[slot] != accepted)
        fail($sformatf("bench: frame %0d has no slot at its end", accepted));
      fr_ended[slot] = 1'b1;
      end_valid[slot] = 1'b1;
      end_frame[slot] = accepted;
      end_time[slot] = $realtime;
      end_words[slot] = words_delivered;
      accepted++;
      allocate_frame(accepted);
      marker_due.push_back(core_edge + longint'(TB_DEPTH));
      marker_due_time.push_back($realtime);
      marker_due_frame.push_back(accepted);
      last_accept = core_edge;
      any_accept = 1'b1;
    end else begin
      fr_ignored[slot_of(accepted)] = 1'b1;
      ignored_markers++;
      note($sformatf("tb_frame at edge %0d comes %0d cycles after the last accepted one and is ignored",
                     core_edge, core_edge - last_accept));
    end
  endfunction

  // Freeze the counts, activate the committed registers and rank.
  function automatic void tile_marker(real marker_time, int frame);
    int slot = slot_of(frame);
    if (apply_commits(marker_time)) begin
      logic [31:0] saved_mask [TILES][4] = shadow_mask;
      int saved_threshold [TILES] = shadow_threshold;
      int saved_window [TILES] = shadow_window;
      logic [31:0] saved_stage_mask [TILES][4] = stage_mask;
      int saved_stage_threshold [TILES] = stage_threshold;
      int saved_stage_window [TILES] = stage_window;
      apply_front_packet();
      for (int k = 0; k < TILES; k++) begin
        rank_tile(k, slot);
        alt_window[slot][k] = shadow_window[k];
        alt_mask[slot][k] = shadow_mask[k];
        for (int i = 0; i < LANES; i++) begin
          alt_bound[slot][k][i] = lane_bound[slot][k][i];
          alt_pixel[slot][k][i] = lane_pixel[slot][k][i];
        end
        for (int p = 0; p < PIXELS; p++)
          alt_lane[slot][k][p] = pixel_lane[slot][k][p];
        clear_binding(slot, k);
      end
      shadow_mask = saved_mask;
      shadow_threshold = saved_threshold;
      shadow_window = saved_window;
      stage_mask = saved_stage_mask;
      stage_threshold = saved_stage_threshold;
      stage_window = saved_stage_window;
      fr_either[slot] = 1'b1;
    end
    for (int k = 0; k < TILES; k++) begin
      rank_tile(k, slot);
      fr_window[slot][k] = shadow_window[k];
      next_mask[k] = shadow_mask[k];
    end
    counting = 1'b0;
    bind_at = core_edge + longint'(REBIND_CYCLES);
    bind_frame = frame;
  endfunction

  // Charge every candidate of a blanked frame to the next status of its lane.
  function automatic void carry_blanked(int slot);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LANES; i++) begin
        carry_drops[k][i] += candidate_count[slot][k][i];
        carry_spans[k][i] = 1'b1;
      end
    clear_slot(slot);
  endfunction

  // First sample of a new frame under its new binding.
  function automatic void start_frame();
    int previous = slot_of(current_frame);
    int slot = slot_of(bind_frame);
    fr_closed[previous] = 1'b1;
    close_edge[previous] = core_edge + longint'(CAPTURE_STAGE);
    if (fr_blank_pending[previous])
      carry_blanked(previous);
    current_frame = bind_frame;
    fr_started[slot] = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      count_mask[k] = next_mask[k];
      active_window[k] = fr_window[slot][k];
    end
    for (int q = 0; q < STRIPE_PIXELS; q++)
      counts[q] = 0;
    all_hit_samples = 0;
    counting = 1'b1;
    bind_at = -1;
  endfunction

  function automatic void count_hits();
    if (&px_hit) begin
      all_hit_samples++;
      return;
    end
    for (int w = 0; w < PIXEL_WORDS; w++) begin
      logic [31:0] bits = px_hit[32*w +: 32];
      if (bits != 0)
        for (int j = 0; j < 32; j++)
          if (bits[j])
            counts[32*w + j]++;
    end
  endfunction

  // The first hit of each shot window on a bound, armed lane is a candidate.
  function automatic void capture(bit shot_now);
    int slot = slot_of(current_frame);
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LANES; i++) begin
        if (shot_now)
          armed[k][i] = 1'b1;
        if (fr_started[slot] && lane_bound[slot][k][i] && armed[k][i]) begin
          int q = k * PIXELS + lane_pixel[slot][k][i];
          if (px_hit[q]) begin
            if (!coarse_known)
              fail("bench: a bound lane sees a hit before the first shot after reset");
            if (fr_either[slot])
              fail("bench: a candidate in a frame whose binding waits for its first event");
            if (coarse < active_window[k]) begin
              candidate_t item;
              item.sample = core_edge;
              item.stamp = {16'(coarse), px_phase[3*q +: 3]};
              candidates[slot][k][i].push_back(item);
              candidate_count[slot][k][i]++;
              stamp_uses[stamp_key(current_frame, k, i, item.stamp)]++;
              armed[k][i] = 1'b0;
            end
          end
        end
      end
  endfunction

  function automatic void model_start();
    config_defaults();
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LANES; i++)
        armed[k][i] = 1'b0;
    accepted = 0;
    any_accept = 1'b0;
    shot_due.delete();
    marker_due.delete();
    marker_due_time.delete();
    marker_due_frame.delete();
    bind_at = -1;
    current_frame = 0;
    allocate_frame(0);
    fr_started[0] = 1'b1;
    for (int q = 0; q < STRIPE_PIXELS; q++)
      counts[q] = 0;
    all_hit_samples = 0;
    counting = 1'b1;
    coarse = 0;
    coarse_known = 1'b0;
    model_live = 1'b1;
  endfunction

  function automatic void model_step();
    bit shot_now = 1'b0;
    if (tb_shot)
      shot_due.push_back(core_edge + longint'(TB_DEPTH));
    if (tb_frame)
      stripe_marker();
    if (marker_due.size() > 0 && marker_due[0] == core_edge) begin
      void'(marker_due.pop_front());
      tile_marker(marker_due_time.pop_front(), marker_due_frame.pop_front());
    end
    if (bind_at == core_edge)
      start_frame();
    while (shot_due.size() > 0 && shot_due[0] == core_edge) begin
      void'(shot_due.pop_front());
      shot_now = 1'b1;
    end
    if (shot_now) begin
      coarse = 0;
      coarse_known = 1'b1;
    end else if (coarse < MAX_COARSE) begin
      coarse++;
    end
    if (counting)
      count_hits();
    capture(shot_now);
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_at[core_edge % EDGE_RING] = $realtime;
    if (!core_rst_n) begin
      model_live = 1'b0;
    end else if (!model_live && epoch_ready) begin
      epoch_ready = 1'b0;
      model_start();
    end
    if (model_live)
      model_step();
  end

  // check the output link
  function automatic void receive_switch();
    for (int s = 0; s < RING; s++) begin
      clear_slot(s);
      end_valid[s] = 1'b0;
      word_seen[s] = 1'b0;
    end
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LANES; i++) begin
        carry_drops[k][i] = 0;
        carry_spans[k][i] = 1'b0;
        carry_unknown[k][i] = 1'b0;
      end
    last_marker = -1;
    damage_low.delete();
    damage_high.delete();
    frame_outcome.delete();
    decoder_busy = 1'b0;
    packet_tiles.delete();
    packet_address.delete();
    packet_length.delete();
    packet_data.delete();
    packet_time.delete();
    packet_probe.delete();
    discard_time.delete();
    flush_timeout = int'(FLUSH_TIMEOUT_DEFAULT);
    clear_queues();
    epoch_ready = 1'b1;
  endfunction

  function automatic void receive_hit(int k, int slot, int frame, logic [EVENT_BITS-1:0] event_word, real now);
    int pixel = int'(event_word[EV_PARITY-1:EV_PIXEL_LSB]);
    logic [TIME_BITS-1:0] stamp = event_word[TIME_BITS-1:0];
    int lane = pixel_lane[slot][k][pixel];
    bit matched = 1'b0;
    candidate_t item;
    if (lane < 0) begin
      fail($sformatf("hit from tile %0d pixel %0d in frame %0d, where that pixel is not bound",
                     k, pixel, frame));
      return;
    end
    if (status_seen[slot][k][lane])
      fail($sformatf("hit from tile %0d pixel %0d of frame %0d after the status of its lane %0d",
                     k, pixel, frame, lane));
    while (candidates[slot][k][lane].size() > 0) begin
      item = candidates[slot][k][lane].pop_front();
      if (item.stamp == stamp) begin
        matched = 1'b1;
        break;
      end
      check_drop(k, lane, frame, item);
    end
    if (!matched) begin
      fail($sformatf("hit from tile %0d pixel %0d of frame %0d with stamp %0d.%0d matches no candidate of lane %0d",
                     k, pixel, frame, stamp[TIME_BITS-1:PHASE_BITS], stamp[PHASE_BITS-1:0], lane));
      return;
    end
    hits_seen[slot][k][lane]++;
    hits_checked++;
    note_queued(k, lane, now);
    check_order(k, lane, item.sample + longint'(CAPTURE_STAGE), "hit");
    if (first_hit_order[slot][k][lane] < 0)
      first_hit_order[slot][k][lane] = event_order;
    last_single_latency = now - edge_time(item.sample);
    if (probe_enable && frame == probe_frame && pixel == probe_pixel && !probe_seen[k]) begin
      probe_seen[k] = 1'b1;
      probe_cycles[k] = int'(probe_shot_edge + longint'(TB_DEPTH) + longint'(stamp[TIME_BITS-1:PHASE_BITS])
                             - probe_marker_edge);
    end
  endfunction

  function automatic void receive_status(int k, int slot, int frame, logic [EVENT_BITS-1:0] event_word);
    int pixel = int'(event_word[EV_PARITY-1:EV_PIXEL_LSB]);
    bit unbound = event_word[STATUS_UNBOUND];
    int lane;
    if (!fr_closed[slot]) begin
      fail($sformatf("status from tile %0d for frame %0d, which has not closed", k, frame));
      return;
    end
    if (event_word[STATUS_OVERRUN])
      fail($sformatf("status from tile %0d pixel %0d of frame %0d has its overrun bit set", k, pixel, frame));
    if (unbound) begin
      lane = pixel;
      if (lane >= LANES) begin
        fail($sformatf("unbound status from tile %0d names lane %0d", k, lane));
        return;
      end
      if (lane_bound[slot][k][lane]) begin
        fail($sformatf("status from tile %0d lane %0d of frame %0d says unbound, expected pixel %0d",
                       k, lane, frame, lane_pixel[slot][k][lane]));
        return;
      end
    end else begin
      lane = pixel_lane[slot][k][pixel];
      if (lane < 0) begin
        fail($sformatf("status from tile %0d names pixel %0d, which is not bound in frame %0d", k, pixel, frame));
        return;
      end
    end
    if (status_seen[slot][k][lane]) begin
      fail($sformatf("second status from tile %0d lane %0d for frame %0d", k, lane, frame));
      return;
    end
    status_seen[slot][k][lane] = 1'b1;
    status_drops[slot][k][lane] = int'(event_word[DROP_BITS-1:0]);
    status_spans[slot][k][lane] = event_word[STATUS_SPANS_BLANK];
    status_order[slot][k][lane] = event_order;
    statuses_checked++;
    check_order(k, lane, close_edge[slot], "status");
    while (candidates[slot][k][lane].size() > 0)
      check_drop(k, lane, frame, candidates[slot][k][lane].pop_front());
  endfunction

  // does an event fit the binding without the probe packet, or with it
  function automatic bit binding_fits(int slot, int k, logic [EVENT_BITS-1:0] event_word, bit with_packet);
    int pixel = int'(event_word[EV_PARITY-1:EV_PIXEL_LSB]);
    if (event_word[EV_KIND] && event_word[STATUS_UNBOUND])
      return pixel < LANES && !(with_packet ? alt_bound[slot][k][pixel] : lane_bound[slot][k][pixel]);
    return (with_packet ? alt_lane[slot][k][pixel] : pixel_lane[slot][k][pixel]) >= 0;
  endfunction

  // The first event that fits one binding alone decides it for every tile, since the commit reaches them all at
  // one edge.
  function automatic void resolve_either(int k, int slot, int frame, logic [EVENT_BITS-1:0] event_word);
    bit without_packet = binding_fits(slot, k, event_word, 1'b0);
    bit with_packet = binding_fits(slot, k, event_word, 1'b1);
    if (without_packet == with_packet)
      return;
    fr_either[slot] = 1'b0;
    if (with_packet)
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < LANES; i++) begin
          lane_bound[slot][t][i] = alt_bound[slot][t][i];
          lane_pixel[slot][t][i] = alt_pixel[slot][t][i];
        end
        for (int p = 0; p < PIXELS; p++)
          pixel_lane[slot][t][p] = alt_lane[slot][t][p];
        fr_window[slot][t] = alt_window[slot][t];
        if (frame == current_frame) begin
          active_window[t] = alt_window[slot][t];
          count_mask[t] = alt_mask[slot][t];
        end else if (frame == bind_frame && bind_at >= 0) begin
          next_mask[t] = alt_mask[slot][t];
        end
      end
    probe_outcomes.push_back(int'(with_packet));
    if (with_packet)
      note($sformatf("frame %0d: tile %0d shows that the marker applied all of the packet issued across it", frame, k));
    else
      note($sformatf("frame %0d: tile %0d shows that the marker applied none of the packet issued across it", frame, k));
  endfunction

  function automatic void receive_event(int k, logic [EVENT_BITS-1:0] event_word, real now);
    bit parity = event_word[EV_PARITY];
    int frame = (parity == 1'((last_marker + 1) & 1)) ? last_marker + 1 : last_marker + 2;
    int slot = slot_of(frame);
    event_order++;
    if (fr_number[slot] != frame || !fr_started[slot]) begin
      fail($sformatf("event %07h from tile %0d belongs to frame %0d by its parity, which has not started",
                     event_word, k, frame));
      return;
    end
    events_seen[slot]++;
    if (fr_either[slot])
      resolve_either(k, slot, frame, event_word);
    if (!event_word[EV_KIND])
      receive_hit(k, slot, frame, event_word, now);
    else
      receive_status(k, slot, frame, event_word);
  endfunction

  // Count the discarded packets checked before a given time.
  function automatic int discards_before(real limit);
    int n = 0;
    for (int i = 0; i < discard_time.size(); i++)
      if (discard_time[i] < limit)
        n++;
    return n;
  endfunction

  function automatic void close_frame(int frame, bit blanked, bit lost);
    int slot = slot_of(frame);
    int next = slot_of(frame + 1);
    bit next_live = (fr_number[next] == frame + 1);
    bit loose = damaged(frame);
    longint hits = 0;
    longint drops = 0;
    int bound = 0;
    int missing = 0;
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < LANES; i++)
        bound += int'(lane_bound[slot][k][i]);
    if (lost) begin
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < LANES; i++)
          carry_unknown[k][i] = 1'b1;
    end else if (blanked) begin
      if (events_seen[slot] != 0)
        fail($sformatf("frame %0d is blanked but %0d of its events reached the link", frame, events_seen[slot]));
      blanked_frames++;
    end else begin
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < LANES; i++) begin
          int expected = candidate_count[slot][k][i] - hits_seen[slot][k][i] + carry_drops[k][i];
          if (expected > MAX_DROPS)
            expected = MAX_DROPS;
          hits += longint'(hits_seen[slot][k][i]);
          if (!status_seen[slot][k][i]) begin
            if (!loose)
              fail($sformatf("marker word of frame %0d arrives before the status of tile %0d lane %0d",
                             frame, k, i));
            else
              missing++;
          end else begin
            drops += longint'(status_drops[slot][k][i]);
            if (carry_unknown[k][i]) begin
              if (hits_seen[slot][k][i] > candidate_count[slot][k][i])
                fail($sformatf("tile %0d lane %0d frame %0d: %0d hits exceed %0d candidates",
                               k, i, frame, hits_seen[slot][k][i], candidate_count[slot][k][i]));
            end else begin

              // Words lost with the output FIFO in a link reset carry hits that no drop count covers.
              if (loose && status_drops[slot][k][i] <= expected)
                missing += expected - status_drops[slot][k][i];
              else if (status_drops[slot][k][i] != expected)
                fail($sformatf("tile %0d lane %0d frame %0d: drop count %0d, expected %0d (%0d candidates, %0d hits, %0d carried)",
                               k, i, frame, status_drops[slot][k][i], expected, candidate_count[slot][k][i],
                               hits_seen[slot][k][i], carry_drops[k][i]));
              if (status_spans[slot][k][i] != carry_spans[k][i])
                fail($sformatf("tile %0d lane %0d frame %0d: spans_blank %0d, expected %0d",
                               k, i, frame, status_spans[slot][k][i], carry_spans[k][i]));
              drops_checked++;
            end
            if (next_live && first_hit_order[next][k][i] >= 0 &&
                first_hit_order[next][k][i] < status_order[slot][k][i])
              fail($sformatf("tile %0d lane %0d sends a hit of frame %0d before its status of frame %0d",
                             k, i, frame + 1, frame));
          end
          carry_drops[k][i] = 0;
          carry_spans[k][i] = 1'b0;
          carry_unknown[k][i] = 1'b0;
        end
    end
    if (missing > SLOTS * (OUT_FIFO_DEPTH + 2))
      fail($sformatf("frame %0d loses %0d events in a link reset, more than the output FIFO holds", frame, missing));
    else if (missing > 0)
      note($sformatf("frame %0d loses %0d events in a link reset", frame, missing));
    events_lost += longint'(missing);
    frame_outcome[frame] = lost ? 3 : blanked ? 2 : 1;
    if (lost) begin
      clear_slot(slot);
    end else if (blanked) begin
      frames_checked++;
      note($sformatf("marker word of frame %0d: blanked", frame));
      if (blanking_forbidden)
        fail($sformatf("frame %0d blanked in the sustained run, where olink_ready stays high and the peak-load markers are 1,000 cycles apart",
                       frame));

      // The word of a blanked frame can leave before the tiles close that frame, so its drops are taken later.
      if (fr_closed[slot])
        carry_blanked(slot);
      else
        fr_blank_pending[slot] = 1'b1;
    end else begin
      frames_checked++;
      note($sformatf("marker word of frame %0d: %0d lanes bound, %0d hits, %0d dropped, %0d statuses checked",
                     frame, bound, hits, drops, TILES * LANES));
      clear_slot(slot);
    end
  endfunction

  function automatic void receive_marker(logic [LINK_BITS-1:0] word, longint index, real now);
    int number = int'(word[15:0]);
    int discarded = int'(word[47:32]);
    bit ignored = word[64];
    bit blanked = word[65];
    int frame = last_marker + 1;
    int slot;
    int expect_blank = -1;
    int low;
    int high;
    if (word[29:16] != 0 || word[63:48] != 0 || word[LINK_BITS-1:66] != 0)
      fail($sformatf("marker word has reserved bits set: %032h", word));
    while (16'(frame) != 16'(number)) begin
      if (!damaged(frame) || frame >= accepted) begin
        fail($sformatf("marker word for frame %0d, expected frame %0d", number, frame));
        return;
      end
      note($sformatf("marker word of frame %0d was lost in a link reset", frame));
      close_frame(frame, 1'b0, 1'b1);
      last_marker = frame;
      frame++;
    end
    slot = slot_of(frame);
    if (fr_number[slot] != frame || !fr_ended[slot]) begin
      fail($sformatf("marker word for frame %0d before that frame has ended", frame));
      return;
    end

    // check the ignored marker flag
    if (ignored != fr_ignored[slot])
      fail($sformatf("marker word of frame %0d: ignored_marker %0d, expected %0d", frame, ignored, fr_ignored[slot]));

    // check the discarded packets since reset
    low = discards_before(end_time[slot]);
    high = discards_before(now);
    if (discarded < low || discarded > high)
      fail($sformatf("marker word of frame %0d: discarded_packets %0d, expected %0d to %0d",
                     frame, discarded, low, high));

    // check the blanking rule where the port view decides it
    if (frame <= 1) begin
      expect_blank = 0;
    end else begin
      int older = slot_of(frame - 2);
      int previous = slot_of(frame - 1);
      if (word_seen[older] && word_frame[older] == frame - 2 &&
          end_valid[previous] && end_frame[previous] == frame - 1) begin
        if (word_time[older] < end_time[previous])
          expect_blank = 0;
        else if (word_index[older] - end_words[previous] >= longint'(BLANK_WORDS))
          expect_blank = 1;
      end
    end
    if (expect_blank >= 0) begin
      blank_decided++;
      if (blanked != 1'(expect_blank))
        fail($sformatf("marker word of frame %0d: blanked %0d, expected %0d", frame, blanked, expect_blank));
    end

    close_frame(frame, blanked, 1'b0);
    word_seen[slot] = 1'b1;
    word_frame[slot] = frame;
    word_time[slot] = now;
    word_index[slot] = index;
    last_marker = frame;
  endfunction

  function automatic void receive_word(logic [LINK_BITS-1:0] word);
    longint index = words_delivered;
    real now = $realtime;
    words_delivered++;
    words_since_reset++;
    if (word[31]) begin
      int filled = 0;
      bit empty_seen = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        logic [SLOT_BITS-1:0] slot_word = word[SLOT_BITS*s +: SLOT_BITS];
        if (slot_word[31]) begin
          if (empty_seen)
            fail($sformatf("event word with an event after an empty slot: %032h", word));
          receive_event(int'(slot_word[30:28]), slot_word[EVENT_BITS-1:0], now);
          filled++;
        end else begin
          if (slot_word != 0)
            fail($sformatf("empty slot %0d is not zero: %032h", s, word));
          empty_seen = 1'b1;
        end
      end
      if (filled == 1)
        single_words++;
      if (fill_enable && now >= fill_from && now <= fill_to) begin
        fill_words++;
        fill_slots += longint'(filled);
      end
    end else if (word[30]) begin
      receive_marker(word, index, now);
      if (fill_enable && now >= fill_from && now <= fill_to)
        fill_words++;
    end else begin
      fail($sformatf("output word is neither an event word nor a marker word: %032h", word));
    end
  endfunction

  // decode the configuration link
  function automatic bit valid_header(logic [31:0] word);
    return word[31:24] == CFG_SYNC && int'(word[7:0]) >= 1 && int'(word[7:0]) <= CFG_MAX_LENGTH &&
           int'(word[15:8]) + int'(word[7:0]) <= 255;
  endfunction

  function automatic void decode_word(logic [31:0] word);
    if (!decoder_busy) begin
      if (valid_header(word)) begin
        decoder_busy = 1'b1;
        decoder_header = word;
        decoder_left = int'(word[7:0]);
        decoder_taken = 0;
        decoder_sum = word;
        decoder_data = '0;
      end
    end else if (decoder_left > 0) begin
      decoder_data[32*decoder_taken +: 32] = word;
      decoder_taken++;
      decoder_sum += word;
      decoder_left--;
    end else begin
      decoder_busy = 1'b0;
      last_check_time = $realtime;
      if (word != decoder_sum) begin
        discard_time.push_back($realtime);
        packets_discarded++;
        note($sformatf("packet with header %08h fails its check and is discarded", decoder_header));
      end else if (decoder_header[23:16] == 0) begin
        for (int j = 0; j < decoder_taken; j++)
          if (8'(decoder_header[15:8] + j) == ADDR_FLUSH_TIMEOUT)
            flush_timeout = int'(decoder_data[32*j +: 8]);
        packets_applied++;
      end else begin
        packet_tiles.push_back(decoder_header[23:16]);
        packet_address.push_back(decoder_header[15:8]);
        packet_length.push_back(decoder_taken);
        packet_data.push_back(decoder_data);
        packet_time.push_back($realtime);
        packet_probe.push_back(probe_packets);
      end
    end
  endfunction

  // The open gates of scan shift load arbitrary words, so the output link goes unread until both domains are reset.
  bit outputs_unchecked = 1'b0;

  // sample the link outputs
  logic seen_valid = 1'b0;
  logic seen_ready = 1'b0;
  logic [LINK_BITS-1:0] seen_data = '0;
  longint seen_edge = 0;

  // Read the link outputs well before the edge that acts on them, so that delta order at the edge never matters.
  // They are the values that the last link edge gave.
  always @(negedge link_clk) begin
    #(0.3);
    seen_valid = olink_valid;
    seen_ready = dlink_ready;
    seen_data = olink_data;
    seen_edge = link_edge;
  end

  function automatic real least_low_ns(bit core);
    if (core)
      return real'(CORE_LEAST_CORE_PERIODS) * core_period_ns + real'(CORE_LEAST_LINK_PERIODS) * LINK_PERIOD_NS;
    return real'(LINK_LEAST_LINK_PERIODS) * LINK_PERIOD_NS;
  endfunction

  // index of the last link edge before a time
  function automatic longint link_edge_before(real at);
    longint n = link_edge;
    while (n > 0 && n > link_edge - EDGE_RING + 1 && link_edge_at[n % EDGE_RING] >= at)
      n--;
    return n;
  endfunction

  // window of link edges that follow the n-th and (n+1)-th core edge after a pin change
  function automatic void core_path_window(longint core_before, int link_edges, output longint low,
                                           output longint high);
    low = link_edge_before(core_edge_at[(core_before + CORE_PATH_CORE_EDGES) % EDGE_RING]) + link_edges;
    high = link_edge_before(core_edge_at[(core_before + CORE_PATH_CORE_EDGES + 1) % EDGE_RING]) + link_edges + 1;
  endfunction

  // Follow both link ports through each reset: open, blocking from a pin's fall until dlink_ready falls, and
  // blocked until dlink_ready rises again. The stripe leaves power-up blocked.
  localparam int PORT_OPEN = 0;
  localparam int PORT_BLOCKING = 1;
  localparam int PORT_BLOCKED = 2;
  int port_state = PORT_BLOCKED;
  bit port_core = 1'b1;
  bit port_judged = 1'b0;
  bit port_strict = 1'b0;
  bit port_ready_at_fall = 1'b0;
  bit port_offered = 1'b0;
  bit port_rise_seen = 1'b0;
  real port_fall_at = 0.0;
  real port_rise_at = 0.0;
  longint port_fall_core = 0;
  longint port_rise_core = 0;
  longint port_fall_link = 0;
  longint port_rise_link = 0;
  longint block_low = -1;
  longint block_high = -1;
  longint block_edge = POWER_UP_LINK_EDGES;
  longint open_edge = -1;
  bit open_late_failed = 1'b0;
  bit blocked_valid_failed = 1'b0;
  bit window_busy = 1'b0;
  int window_left = 0;
  bit core_switch_pending = 1'b1;
  bit link_switch_pending = 1'b1;

  // watch the resets from the link side
  real link_release_at = 0.0;
  real first_word_after = -1.0;

  // The port timing is judged only in functional operation, from a pin change with the ports open.
  function automatic void port_fall(bit core);
    core_switch_pending |= core;
    link_switch_pending |= !core;
    if (port_state != PORT_OPEN) begin
      port_judged = 1'b0;
      port_strict = 1'b0;
      return;
    end
    port_state = PORT_BLOCKING;
    port_core = core;
    port_judged = !(scan_en || test_mode || outputs_unchecked);
    port_strict = 1'b0;
    port_ready_at_fall = seen_ready === 1'b1;
    port_offered = 1'b0;
    port_rise_seen = 1'b0;
    port_fall_at = $realtime;
    port_fall_core = core_edge;
    port_fall_link = link_edge;
    block_low = core ? -1 : link_edge + LINK_BLOCK_LINK_EDGES;
    block_high = core ? -1 : link_edge + LINK_BLOCK_LINK_EDGES + 1;
    block_edge = -1;
    open_edge = -1;
    open_late_failed = 1'b0;
    blocked_valid_failed = 1'b0;
  endfunction

  // A pulse of at least the least low time must block both ports before its release.
  function automatic void port_rise(bit core);
    if (port_core != core || port_state == PORT_OPEN || port_rise_seen)
      return;
    port_rise_seen = 1'b1;
    port_rise_at = $realtime;
    port_rise_core = core_edge;
    port_rise_link = link_edge;
    port_strict = $realtime - port_fall_at >= least_low_ns(core) - 0.01;
    if (port_strict && port_judged && port_state == PORT_BLOCKING)
      fail($sformatf("%s_rst_n released %0.1f ns after it fell, before dlink_ready fell (least low time %0.1f ns)",
                     core ? "core" : "link", $realtime - port_fall_at, least_low_ns(core)));
  endfunction

  always @(negedge core_rst_n) begin
    decoder_busy = 1'b0;
    port_fall(1'b1);
  end

  always @(posedge core_rst_n)
    port_rise(1'b1);

  // A link reset loses the output words in flight, so the frames that they can belong to are checked loosely.
  always @(negedge link_rst_n) begin
    window_busy = decoder_busy;
    window_left = decoder_left;
    if (decoder_busy)
      note("link reset drops the packet being received");
    decoder_busy = 1'b0;
    if ($realtime - last_check_time < CHECKED_NS)
      fail("bench: link reset too close to a check word to know whether the packet was checked");
    if (model_live) begin
      damage_low.push_back(last_marker + 1);
      damage_high.push_back(current_frame + 1);
    end
    for (int k = 0; k < TILES; k++)
      order_base[k] = order_count[k];
    port_fall(1'b0);
  end

  always @(posedge link_rst_n) begin
    link_release_at = $realtime;
    first_word_after = -1.0;
    port_rise(1'b0);
  end

  // Start the reference again once the block ends the stream from before the reset.
  function automatic void port_switch();
    if (core_switch_pending) begin
      core_switch_pending = 1'b0;
      receive_switch();
    end
    link_switch_pending = 1'b0;
    words_since_reset = 0;
    dlink_since_reset = 0;
  endfunction

  function automatic void port_blocked(longint edge_index);
    block_edge = edge_index;
    port_state = PORT_BLOCKED;
    if (port_judged) begin
      note($sformatf("link ports blocked at link edge %0d after %s_rst_n fell (%0.1f ns)",
                     edge_index - port_fall_link, port_core ? "core" : "link",
                     link_edge_at[edge_index % EDGE_RING] - port_fall_at));
      if (seen_valid)
        fail($sformatf("olink_valid stays high at the link edge at which dlink_ready falls after %s_rst_n",
                       port_core ? "core" : "link"));
    end
    port_switch();
  endfunction

  function automatic void port_opened(longint edge_index);
    longint low;
    longint high;
    port_state = PORT_OPEN;
    open_edge = edge_index;
    if (!port_judged || !port_strict)
      return;
    if (port_core) begin
      if (core_edge < port_rise_core + CORE_PATH_CORE_EDGES + 1) begin
        fail($sformatf("dlink_ready rises %0.1f ns after core_rst_n rises, before the %0dth core edge",
                       $realtime - port_rise_at, CORE_PATH_CORE_EDGES));
        return;
      end
      core_path_window(port_rise_core, CORE_OPEN_LINK_EDGES, low, high);
    end else begin
      low = port_rise_link + LINK_OPEN_LINK_EDGES;
      high = low + 1;
    end
    note($sformatf("link ports open at link edge %0d after %s_rst_n rose, window %0d to %0d",
                   edge_index - port_rise_link, port_core ? "core" : "link", low - port_rise_link,
                   high - port_rise_link));
    if (edge_index < low || edge_index > high)
      fail($sformatf("dlink_ready rises at link edge %0d after %s_rst_n rose, expected %0d to %0d",
                     edge_index - port_rise_link, port_core ? "core" : "link", low - port_rise_link,
                     high - port_rise_link));
  endfunction

  function automatic void reset_watch();
    if (port_state == PORT_BLOCKING && block_low < 0 && core_edge >= port_fall_core + CORE_PATH_CORE_EDGES + 1)
      core_path_window(port_fall_core, CORE_BLOCK_LINK_EDGES, block_low, block_high);
    if (dlink_valid && port_state == PORT_BLOCKING)
      port_offered = 1'b1;

    case (port_state)
      PORT_BLOCKING: begin
        if (!seen_ready && block_low >= 0 && seen_edge >= block_low) begin
          if (seen_edge > block_high && port_judged)
            fail($sformatf("dlink_ready falls at link edge %0d after %s_rst_n fell, expected %0d to %0d",
                           seen_edge - port_fall_link, port_core ? "core" : "link", block_low - port_fall_link,
                           block_high - port_fall_link));
          port_blocked(seen_edge);
        end else if (!seen_ready) begin

          // Before the path's first edge a falling dlink_ready is flow control, unless the port was idle.
          if (port_judged && port_ready_at_fall && !port_offered) begin
            fail($sformatf("dlink_ready falls at link edge %0d after %s_rst_n fell, before the reset can reach it",
                           seen_edge - port_fall_link, port_core ? "core" : "link"));
            port_judged = 1'b0;
          end
        end else if (block_high >= 0 && seen_edge >= block_high) begin
          if (port_judged || !(scan_en || test_mode))
            fail($sformatf("dlink_ready stays high after a %s reset, so the link side missed it",
                           port_core ? "core" : "link"));
          port_blocked(seen_edge);
        end
      end
      PORT_BLOCKED: begin
        if (core_switch_pending || link_switch_pending)
          port_switch();
        if (seen_ready) begin
          if ((!core_rst_n || !link_rst_n) && seen_edge >= block_edge) begin
            fail($sformatf("dlink_ready rises while %s is low", !core_rst_n ? "core_rst_n" : "link_rst_n"));
          end else if (seen_edge >= block_edge) begin
            port_opened(seen_edge);
          end
        end else if (seen_edge >= block_edge) begin
          if (seen_valid === 1'b1 && !outputs_unchecked && !blocked_valid_failed) begin
            blocked_valid_failed = 1'b1;
            fail("olink_valid high while the link ports are blocked by a reset");
          end
          if (port_judged && port_strict && !open_late_failed) begin
            longint high = port_core ? -1 : port_rise_link + LINK_OPEN_LINK_EDGES + 1;
            longint low;
            if (port_core && core_edge >= port_rise_core + CORE_PATH_CORE_EDGES + 1)
              core_path_window(port_rise_core, CORE_OPEN_LINK_EDGES, low, high);
            if (high >= 0 && seen_edge > high) begin
              open_late_failed = 1'b1;
              fail($sformatf("dlink_ready still low at link edge %0d after %s_rst_n rose, expected by edge %0d",
                             seen_edge - port_rise_link, port_core ? "core" : "link", high - port_rise_link));
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A word taken between a pin's fall and the block of dlink is cleared after a core reset, and decoded or cleared
  // after a link reset. A packet that such words could complete leaves its commit unknown.
  function automatic void window_word(logic [31:0] word);
    string pin = port_core ? "core_rst_n" : "link_rst_n";
    bit released = port_rise_seen;
    if (released && port_strict && port_judged) begin
      fail($sformatf("dlink word %08h taken %0.1f ns after %s rose, before the block that clears it",
                     word, $realtime - port_rise_at, pin));
      return;
    end
    if (port_core) begin
      note($sformatf("dlink word %08h taken %0.1f ns after core_rst_n fell, before dlink_ready fell: cleared",
                     word, $realtime - port_fall_at));
      return;
    end
    note($sformatf("dlink word %08h taken %0.1f ns after link_rst_n fell, before dlink_ready fell: decoded or cleared",
                   word, $realtime - port_fall_at));
    if (!window_busy) begin
      if (valid_header(word)) begin
        window_busy = 1'b1;
        window_left = int'(word[7:0]);
      end
    end else if (window_left > 0) begin
      window_left--;
    end else begin
      window_busy = 1'b0;
      fail("bench: a check word crosses dlink between link_rst_n falling and the block, so its packet's commit is unknown");
    end
  endfunction

  // drive and sample the link-side ports
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int burst_on = 1;
  int burst_off = 0;
  int burst_count = 0;
  int stop_at = 11;
  logic [31:0] dlink_words [$];
  bit dlink_taken = 1'b0;
  bit dlink_pause = 1'b0;
  int dlink_gap_percent = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [LINK_BITS-1:0] previous_data = '0;

  bit link_started = 1'b0;
  bit watch_full = 1'b0;
  bit full_pointers [CFG_FIFO_DEPTH];

  always @(negedge link_clk) begin
    case (link_started ? ready_mode : READY_LOW)
      READY_HIGH: olink_ready <= 1'b1;
      READY_LOW: olink_ready <= 1'b0;
      READY_RANDOM: olink_ready <= ($urandom_range(99) < ready_percent);
      READY_BURST: begin
        burst_count = (burst_count + 1) % (burst_on + burst_off);
        olink_ready <= burst_count < burst_on;
      end
      default: olink_ready <= (words_since_reset % 16) != longint'(stop_at);
    endcase

    // Hold a word until it is taken, as valid/ready requires.
    if (!(dlink_valid && !dlink_taken)) begin
      dlink_taken = 1'b0;
      if (!dlink_pause && dlink_words.size() > 0 && $urandom_range(99) >= dlink_gap_percent) begin
        dlink_valid <= 1'b1;
        dlink_data <= dlink_words[0];
      end else begin
        dlink_valid <= 1'b0;
      end
    end
  end

  // Valid may fall without a transfer only at the edge that blocks the ports, and after the release only for a pulse
  // shorter than the least low time.
  function automatic bit withdraw_allowed();
    if (port_state != PORT_BLOCKED || seen_edge != block_edge)
      return 1'b0;
    return !port_rise_seen || link_edge_at[block_edge % EDGE_RING] < port_rise_at || !port_strict;
  endfunction

  always @(posedge link_clk) begin
    link_edge++;
    link_edge_at[link_edge % EDGE_RING] = $realtime;
    reset_watch();

    // Count every slot of a link edge with olink_ready high in the fill window, so that an edge at which no word is
    // offered counts as four empty slots.
    if (fill_enable && olink_ready === 1'b1 && $realtime >= fill_from && $realtime <= fill_to)
      fill_ready_edges++;

    if (seen_valid && olink_ready && !outputs_unchecked) begin
      if (first_word_after < 0.0)
        first_word_after = $realtime;
      receive_word(seen_data);
    end

    // Check valid/ready rules on the output link. Before the power-up reset has blocked the ports, their registers
    // and the FIFO handshake hold arbitrary state, so olink_valid may fall at any of those edges.
    if (previous_valid && !previous_ready && !outputs_unchecked && !scan_en && !test_mode && !withdraw_allowed() &&
        seen_edge > POWER_UP_LINK_EDGES) begin
      if (!seen_valid)
        fail("olink_valid falls without a transfer");
      else if (seen_data != previous_data)
        fail("olink_data changes while the word waits for olink_ready");
    end
    previous_valid = seen_valid === 1'b1;
    previous_ready = olink_ready;
    previous_data = seen_data;

    // note the write pointer, counted since reset, at which the configuration FIFO is full
    if (watch_full && dlink_valid && !seen_ready && core_rst_n && link_rst_n)
      full_pointers[dlink_since_reset % CFG_FIFO_DEPTH] = 1'b1;

    if (dlink_valid && seen_ready) begin
      void'(dlink_words.pop_front());
      dlink_taken = 1'b1;
      dlink_accepted++;
      dlink_since_reset++;
      dlink_last_accept = $realtime;
      dlink_take_edge = link_edge;
      if (port_state == PORT_BLOCKING)
        window_word(dlink_data);
      else if (port_state == PORT_BLOCKED)
        fail($sformatf("dlink word %08h taken while the link ports are blocked", dlink_data));
      else
        decode_word(dlink_data);
    end
  end

  // step the test sequences
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic link_tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge link_clk);
      #0.1;
    end
  endtask

  // Pick pixel classes at random in every tile.
  task automatic set_profile(int n_always, int n_half, int n_quarter, int n_sparse);
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    for (int k = 0; k < TILES; k++) begin
      int order [PIXELS];
      for (int p = 0; p < PIXELS; p++)
        order[p] = p;
      for (int p = PIXELS - 1; p > 0; p--) begin
        int j = $urandom_range(p);
        int t = order[p];
        order[p] = order[j];
        order[j] = t;
      end
      for (int n = 0; n < PIXELS; n++) begin
        int q = k * PIXELS + order[n];
        if (n < n_always)
          px_always[q] = 1'b1;
        else if (n < n_always + n_half)
          px_half[q] = 1'b1;
        else if (n < n_always + n_half + n_quarter)
          px_quarter[q] = 1'b1;
        else if (n < n_always + n_half + n_quarter + n_sparse)
          px_sparse[q] = 1'b1;
      end
    end
    px_mode = PX_PROFILE;
  endtask

  task automatic traffic(int n_always, int n_half, int n_quarter, int n_sparse, int period);
    set_profile(n_always, n_half, n_quarter, n_sparse);
    shot_period = period;
  endtask

  task automatic traffic_off();
    px_mode = PX_OFF;
  endtask

  // Pulse tb_frame; returns the stripe edge that samples it.
  task automatic frame_end_raw(output longint stripe_edge);
    frame_once = 1'b1;
    tick(1);
    stripe_edge = core_edge;
  endtask

  // Keep packets clear of the marker so that its commit side is known, and keep the marker spacing.
  task automatic frame_end();
    longint marker_edge;
    int waited = 0;
    while ((model_live && any_accept && core_edge + 1 - last_accept < longint'(MIN_MARKER_SPACING)) ||
           (dlink_words.size() > 0 && !dlink_pause) || dlink_valid || decoder_busy ||
           $realtime - last_check_time < COMMIT_NS + 4.0) begin
      tick(1);
      waited++;
      if (waited == 2000) begin
        fail("bench: configuration traffic never settles before a frame marker");
        break;
      end
    end
    frame_end_raw(marker_edge);
  endtask

  task automatic wait_marker(int frame, real limit_ns = 20000.0);
    real start = $realtime;
    while (last_marker < frame) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("marker word of frame %0d not seen within %0.0f ns", frame, limit_ns));
        return;
      end
      tick(10);
    end
  endtask

  // A frame that carries a case must reach the link whole, with its statuses.
  task automatic expect_checked(int frame, string what);
    wait_marker(frame);
    if (!frame_outcome.exists(frame) || frame_outcome[frame] != 1)
      fail($sformatf("bench: frame %0d (%s) is blanked or lost, so its statuses are not checked", frame, what));
    else
      note($sformatf("frame %0d checked: %s", frame, what));
  endtask

  task automatic wait_dlink_idle(real limit_ns = 5000.0);
    real start = $realtime;
    while (dlink_words.size() > 0 || dlink_valid) begin
      if ($realtime - start > limit_ns) begin
        fail("dlink words are not taken");
        return;
      end
      tick(1);
    end
  endtask

  function automatic void packet_words(ref logic [31:0] words [$], input logic [7:0] tiles,
                                       input logic [7:0] address, input logic [31:0] data [$],
                                       input bit bad = 1'b0);
    logic [31:0] header = {CFG_SYNC, tiles, address, 8'(data.size())};
    logic [31:0] sum = header;
    words.push_back(header);
    foreach (data[j]) begin
      words.push_back(data[j]);
      sum += data[j];
    end
    words.push_back(bad ? sum ^ 32'h0000_0100 : sum);
  endfunction

  task automatic send_packet(logic [7:0] tiles, logic [7:0] address, logic [31:0] data [$], bit bad = 1'b0);
    logic [31:0] words [$];
    packet_words(words, tiles, address, data, bad);
    foreach (words[j])
      dlink_words.push_back(words[j]);
  endtask

  // Assert a reset between clock edges. One cycle low catches exactly one edge of its own clock. Words in held are
  // offered while a long reset is held, or else from the release on, and must be taken at the first edge at which
  // dlink_ready is high again.
  task automatic pulse_reset_ns(bit core, real low_ns, logic [31:0] held [$]);
    string pin = core ? "core_rst_n" : "link_rst_n";
    real released;
    longint taken_count = dlink_accepted;
    int saved_period = shot_period;
    int saved_mode = px_mode;
    #0.2;

    // Stop pixels and shots for a core reset, so that the first pass after it does not depend on the synchroniser depth.
    if (core) begin
      core_rst_n = 1'b0;
      px_mode = PX_OFF;
      shot_period = 0;
    end else begin
      link_rst_n = 1'b0;
    end
    note($sformatf("%s low for %0.1f ns (least low time %0.1f ns)", pin, low_ns, least_low_ns(core)));
    if (held.size() > 0 && low_ns > HOLD_NS + 4.0) begin
      #(HOLD_NS + 2.0);
      foreach (held[j])
        dlink_words.push_back(held[j]);
      #(low_ns - HOLD_NS - 2.0);
    end else begin
      #(low_ns);
    end
    if (core)
      core_rst_n = 1'b1;
    else
      link_rst_n = 1'b1;
    released = $realtime;

    // offer a short reset's words from the release on
    if (held.size() > 0 && low_ns <= HOLD_NS + 4.0) begin
      foreach (held[j])
        dlink_words.push_back(held[j]);
      if (!dlink_valid) begin
        dlink_valid = 1'b1;
        dlink_data = dlink_words[0];
        dlink_taken = 1'b0;
      end
    end

    // wait for the ports to open
    while (port_state != PORT_OPEN && $realtime - released < RECOVER_NS)
      link_tick(1);
    if (port_state != PORT_OPEN)
      fail($sformatf("link ports still blocked %0.0f ns after %s rises", RECOVER_NS, pin));

    // check the first word offered after the release
    if (held.size() > 0) begin
      while (dlink_accepted == taken_count && $realtime - released < RECOVER_NS)
        link_tick(1);
      if (dlink_accepted == taken_count)
        fail($sformatf("dlink word offered across the release of %s is not taken within %0.0f ns", pin, RECOVER_NS));
      else if (port_state == PORT_OPEN && dlink_take_edge != open_edge + 1 && dlink_accepted == taken_count + 1)
        fail($sformatf("first dlink word after %s is taken at link edge %0d, dlink_ready is high from edge %0d",
                       pin, dlink_take_edge - port_rise_link, open_edge - port_rise_link));
      else
        note($sformatf("first dlink word after %s is taken %0.1f ns after the release, at the first edge with dlink_ready high",
                       pin, dlink_last_accept - released));
    end
    tick(1);
    if (core) begin
      tick(QUIET_CYCLES);
      if (!model_live)
        fail("bench: the reference does not restart after the reset");
      shot_period = saved_period;
      px_mode = saved_mode;
    end
  endtask

  task automatic pulse_reset(bit core, int cycles, logic [31:0] held [$]);
    pulse_reset_ns(core, core ? core_period_ns * cycles : LINK_PERIOD_NS * cycles, held);
  endtask

  // hold a pin low for exactly its least low time
  task automatic least_reset(bit core, logic [31:0] held [$]);
    pulse_reset_ns(core, least_low_ns(core), held);
  endtask

  // dlink_ready returns once both halves of the configuration FIFO have left reset
  task automatic ready_after_reset(string which);
    real start = $realtime;
    while (!seen_ready && $realtime - start < RECOVER_NS)
      link_tick(1);
    if (!seen_ready)
      fail($sformatf("dlink_ready still low %0.0f ns after the %s reset ends", RECOVER_NS, which));
  endtask

  task automatic quiet_after_reset();
    int saved_period = shot_period;
    int saved_mode = px_mode;
    px_mode = PX_OFF;
    shot_period = 0;
    tick(QUIET_CYCLES);
    if (!model_live)
      fail("bench: the reference does not restart after the reset");
    shot_period = saved_period;
    px_mode = saved_mode;
  endtask

  task automatic begin_run();
    note($sformatf("stripe_tb: test=%s", test_name));
    tick(12);
    #0.2;
    core_rst_n = 1'b1;
    tick(3);
    #0.35;
    link_rst_n = 1'b1;
    quiet_after_reset();
    link_started = 1'b1;
  endtask

  // Bind one silent pixel of tile 0 alone, so that every injected hit gives one word of one event.
  task automatic bind_single(int pixel, int period);
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    px_always[pixel] = 1'b1;
    px_mode = PX_PROFILE;
    shot_period = period;
    tick(MIN_MARKER_SPACING + 4);
    frame_end();
    tick(MIN_MARKER_SPACING + 4);
    frame_end();
    tick(REBIND_CYCLES + TB_DEPTH + 8);
    px_mode = PX_OFF;
    wait_marker(accepted - 1);
    tick(100);
  endtask

  task automatic inject(int pixel);
    px_once[pixel] = 1'b1;
    tick(1);
  endtask

  task automatic inject_until(int target, int pixel, int period);
    int guard = 0;
    while (words_since_reset % 16 != longint'(target)) begin
      longint earlier = words_delivered;
      inject(pixel);
      tick(period + 60);
      if (words_delivered != earlier + 1)
        fail($sformatf("injected hit gives %0d output words, expected 1", words_delivered - earlier));
      guard++;
      if (guard > 20)
        break;
    end
  endtask

  // Pad the configuration link so that the word count since reset ends at 11.
  task automatic config_pointer_11(logic [31:0] tail [$]);
    int pad = int'((longint'(11 - tail.size()) - dlink_since_reset) % 16);
    if (pad < 0)
      pad += 16;
    for (int j = 0; j < pad; j++)
      dlink_words.push_back(32'h0000_1000 + j);
    foreach (tail[j])
      dlink_words.push_back(tail[j]);
    wait_dlink_idle();
    if (dlink_since_reset % 16 != 11)
      fail($sformatf("bench: dlink count since reset is %0d, not 11 modulo 16", dlink_since_reset));
  endtask

  // End every frame cleanly and wait for its marker word.
  task automatic drain();
    traffic_off();
    tick(MIN_MARKER_SPACING + 8);
    frame_end();
    wait_marker(accepted - 1);
    tick(50);
    if (dlink_words.size() > 0)
      fail("bench: dlink words left unsent");
  endtask

  // Offer BIND_THRESHOLD 5 to every tile from a reset's release, then bind a pass in which pixels 0 to 5 of every tile
  // hit at every sample and pixels 40 to 45 in exactly four. Threshold 5 leaves six lanes of each tile unbound where
  // any threshold up to 4 binds all twelve, so a lost packet shows in the statuses of the checked frame.
  task automatic threshold_packet(ref logic [31:0] words [$]);
    words.delete();
    packet_words(words, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd5});
    if (words[0] != 32'hA5FF_0401 || words[2] != 32'hA5FF_0406)
      fail("bench: the threshold packet is not A5FF0401 00000005 A5FF0406");
  endtask

  task automatic check_threshold_5(string what);
    int key;
    int bound = 0;
    wait_dlink_idle();
    traffic_off();
    frame_end();
    tick(TB_DEPTH + REBIND_CYCLES + 10);
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    for (int k = 0; k < TILES; k++)
      for (int p = 0; p < 6; p++)
        px_always[k * PIXELS + p] = 1'b1;
    px_mode = PX_PROFILE;
    shot_period = 16;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < TILES; k++)
        for (int p = 40; p < 46; p++)
          px_once[k * PIXELS + p] = 1'b1;
      tick(10);
    end
    tick(MIN_MARKER_SPACING);
    frame_end();
    key = accepted;
    tick(TB_DEPTH + 2);
    for (int k = 0; k < TILES; k++) begin
      if (shadow_threshold[k] != 5)
        fail($sformatf("tile %0d ranks frame %0d with BIND_THRESHOLD %0d, so the packet offered from the release was lost",
                       k, key, shadow_threshold[k]));
      for (int i = 0; i < LANES; i++)
        bound += int'(lane_bound[slot_of(key)][k][i]);
    end
    if (bound != 6 * TILES)
      fail($sformatf("%0d lanes bound in frame %0d, expected %0d under BIND_THRESHOLD 5", bound, key, 6 * TILES));
    tick(299);
    frame_end();
    expect_checked(key, what);
  endtask

  task automatic finish_run();
    note($sformatf("summary: %0d frames checked (%0d blanked), %0d hits, %0d statuses, %0d drop counts, %0d words",
                   frames_checked, blanked_frames, hits_checked, statuses_checked, drops_checked, words_delivered));
    note($sformatf("summary: %0d drops checked against the queue (%0d left out for repeated stamps or link resets), %0d events checked for round-robin order",
                   drop_checks, drop_checks_skipped, order_checks));
    note($sformatf("summary: %0d packets applied, %0d discarded, %0d markers ignored, %0d blanked flags decided by the port view, %0d events lost in link resets",
                   packets_applied, packets_discarded, ignored_markers, blank_decided, events_lost));
    if (clock_gate_watch::closed_edges > 0)
      fail($sformatf("%0d gate edges blocked while scan_en or test_mode was high", clock_gate_watch::closed_edges));
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run the tests
  task automatic test_workload();
    longint first_marker;
    longint probe_marker;
    longint peak_marker;
    longint last_peak_marker;
    real power_from;
    real power_to;
    int worst;
    ready_mode = READY_HIGH;
    begin_run();

    // With olink_ready high, the light frames 299 cycles apart and the peak-load frames 1,000 apart, every status
    // arrives before the next marker, so a blanked frame means that a tile's events were held back.
    blanking_forbidden = 1'b1;

    // probe the rebind: pixel 10 bound alone, then pixel 20, under one long shot window over the boundary
    note("rebind probe: pixel 10 ranked alone, then pixel 20");
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    for (int k = 0; k < TILES; k++)
      px_always[k * PIXELS + 10] = 1'b1;
    px_mode = PX_PROFILE;
    shot_period = 16;
    tick(MIN_MARKER_SPACING);
    frame_end_raw(first_marker);
    px_always = '0;
    for (int k = 0; k < TILES; k++)
      px_always[k * PIXELS + 20] = 1'b1;
    tick(248);
    shot_period = 0;
    shot_once = 1'b1;
    tick(1);
    probe_shot_edge = core_edge;
    tick(49);
    frame_end_raw(probe_marker);
    probe_marker_edge = probe_marker;
    probe_pixel = 20;
    probe_frame = 2;
    probe_enable = 1'b1;

    // apply the peak load: every pixel hits every cycle, phases toggle, a shot every cycle
    tick(60);
    note("peak load: every pixel hits every cycle, shot period 1, passes of 964 cycles");
    px_mode = PX_ALL;
    phase_toggle = 1'b1;
    shot_period = 1;
    tick(int'(probe_marker + 1000 - core_edge - 1));
    frame_end_raw(peak_marker);
    power_from = edge_time(peak_marker + longint'(TB_DEPTH + REBIND_CYCLES + 100));
    fill_from = power_from;
    fill_to = 1.0e12;
    fill_enable = 1'b1;
    for (int f = 0; f < 4; f++) begin
      tick(999);
      frame_end_raw(last_peak_marker);
    end
    power_to = edge_time(last_peak_marker);
    fill_to = power_to;

    // drain the link
    px_mode = PX_OFF;
    phase_toggle = 1'b0;
    shot_period = 16;
    tick(299);
    frame_end();
    wait_marker(accepted - 1);

    worst = -1;
    for (int k = 0; k < TILES; k++)
      if (!probe_seen[k])
        fail($sformatf("rebind probe: no hit of pixel %0d in frame %0d from tile %0d", probe_pixel, probe_frame, k));
      else if (probe_cycles[k] > worst)
        worst = probe_cycles[k];
    note($sformatf("link slot fill over %0d words and %0d link edges with olink_ready high from %0.1f ns to %0.1f ns",
                   fill_words, fill_ready_edges, fill_from, fill_to));
    if (fill_words == 0)
      fail("no output words in the fill window");
    else
      $display("FIGURE link_slot_fill_pct %0.2f", 100.0 * real'(fill_slots) / real'(SLOTS * fill_ready_edges));
    if (worst >= 0)
      $display("FIGURE rebind_cycles %0d", worst);
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", power_to);
  endtask

  task automatic test_core_reset();
    logic [31:0] words [$];
    logic [31:0] held [$];
    logic [31:0] tail [$];
    int key;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    begin_run();

    // run traffic before any reset
    traffic(6, 8, 10, 16, 96);
    send_packet(8'hFF, ADDR_BIND_THRESHOLD, '{32'd3});
    tick(240);
    frame_end();
    tick(299);
    frame_end();
    tick(299);

    // reset the core with both FIFOs idle, a packet offered across the release
    note("core reset with both FIFOs idle");
    traffic_off();
    frame_end();
    wait_marker(accepted - 1);
    tick(100);
    ready_mode = READY_HIGH;
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK1, '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'd2});
    pulse_reset(1'b1, 40, words);
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "packet taken across a core reset");

    // reset the core in mid-traffic: output FIFO full, a packet half received
    note("core reset in mid-traffic with the output FIFO full and a packet half received");
    ready_mode = READY_LOW;
    traffic(12, 8, 10, 16, 16);
    tick(80);
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'h1111_0001, 32'h1111_0002, 32'h1111_0003, 32'h1111_0004,
                                             32'h1111_0005, 32'h1111_0006, 32'h1111_0007, 32'h1111_0008,
                                             32'h1111_0009, 32'h1111_000A});
    for (int j = 0; j < 5; j++)
      dlink_words.push_back(words[j]);
    wait_dlink_idle();
    held.delete();
    pulse_reset(1'b1, 10, held);
    ready_mode = READY_RANDOM;

    // The sender resumes with the rest of the packet, which the decoder must discard while hunting.
    for (int j = 5; j < words.size(); j++)
      dlink_words.push_back(words[j]);
    send_packet(8'h20, ADDR_BIND_THRESHOLD, '{32'd5});
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "registers at defaults after a core reset in mid-packet");

    // pulse core_rst_n for one cycle with both FIFOs idle at pointer 11
    note("one-cycle core_rst_n pulse with both FIFOs idle at pointer 11");
    ready_mode = READY_HIGH;
    bind_single(5, 40);
    inject_until(11, 5, 40);
    tail.delete();
    packet_words(tail, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd1023});
    packet_words(tail, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd7}, 1'b1);
    tail.push_back(32'h0000_2000);
    tail.push_back(32'h0000_2001);
    config_pointer_11(tail);
    tick(100);
    note($sformatf("output words since reset %0d, dlink words since reset %0d", words_since_reset, dlink_since_reset));
    held.delete();
    pulse_reset(1'b1, 1, held);
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "no stale words after a one-cycle core reset");

    // pulse core_rst_n for one cycle in mid-traffic: output FIFO full at read pointer 11, a packet streaming in
    note("one-cycle core_rst_n pulse in mid-traffic at output pointer 11");
    traffic(12, 8, 10, 16, 16);
    ready_mode = READY_STOP_AT;
    stop_at = 11;
    tick(300);
    if (words_since_reset % 16 != 11)
      fail($sformatf("bench: output word count since reset is %0d, not 11 modulo 16", words_since_reset));
    send_packet(8'hFF, ADDR_MASK0, '{32'h2222_0001, 32'h2222_0002, 32'h2222_0003, 32'h2222_0004,
                                    32'h2222_0005, 32'h2222_0006, 32'h2222_0007, 32'h2222_0008,
                                    32'h2222_0009, 32'h2222_000A, 32'h2222_000B, 32'h2222_000C});
    tick(6);
    held.delete();
    pulse_reset(1'b1, 1, held);
    ready_mode = READY_HIGH;
    wait_dlink_idle();
    send_packet(8'h0F, ADDR_MASK3, '{32'h0000_FFFF});
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "no stale words after a one-cycle core reset in traffic");

    // Pulse core_rst_n inside a blanked frame, while the time base still carries its blank flag to the lanes. The
    // first statuses after the reset span no blanked frame.
    note("one-cycle core_rst_n pulse inside a blanked frame");
    ready_mode = READY_LOW;
    traffic(6, 8, 10, 16, 96);
    tick(100);
    frame_end();
    tick(299);
    frame_end();
    tick(120);
    held.delete();
    pulse_reset(1'b1, 1, held);
    ready_mode = READY_HIGH;
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "statuses after a core reset in a blanked frame");

    // core_rst_n at its least low time with both FIFOs idle, the threshold packet offered from the release on
    note("core_rst_n at its least low time with both FIFOs idle, BIND_THRESHOLD 5 offered from the release");
    traffic_off();
    frame_end();
    wait_marker(accepted - 1);
    tick(100);
    ready_mode = READY_HIGH;
    threshold_packet(words);
    least_reset(1'b1, words);
    check_threshold_5("BIND_THRESHOLD 5 offered from the release of a least core reset, FIFOs idle");

    // the same in mid-traffic: configuration FIFO at pointer 11, output FIFO full with a word offered
    note("core_rst_n at its least low time in mid-traffic: configuration FIFO at pointer 11, olink_ready low with a word offered");
    traffic(12, 8, 10, 16, 16);
    frame_end();
    tick(TB_DEPTH + REBIND_CYCLES + 20);
    ready_mode = READY_LOW;
    tail.delete();
    packet_words(tail, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd3});
    config_pointer_11(tail);
    tick(100);
    if (seen_valid !== 1'b1)
      fail("bench: no output word offered at the core reset");
    threshold_packet(words);
    least_reset(1'b1, words);
    ready_mode = READY_HIGH;
    check_threshold_5("BIND_THRESHOLD 5 offered from the release of a least core reset in mid-traffic");
    drain();
  endtask

  task automatic test_link_reset();
    logic [31:0] words [$];
    logic [31:0] held [$];
    logic [31:0] tail [$];
    longint taken_count;
    int key;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    begin_run();
    traffic(6, 8, 10, 16, 96);
    tick(240);
    frame_end();
    tick(299);
    frame_end();
    tick(299);

    // reset the link with both FIFOs idle, a packet offered across the release
    note("link reset with both FIFOs idle");
    traffic_off();
    frame_end();
    wait_marker(accepted - 1);
    tick(100);
    ready_mode = READY_HIGH;
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'h0F0F_0F0F, 32'h0, 32'h0, 32'h0, 32'd2});
    pulse_reset(1'b0, 30, words);
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "packet taken across a link reset");
    tick(20);

    // reset the link in mid-traffic: output FIFO full, a packet half received
    note("link reset in mid-traffic with the output FIFO full and a packet half received");
    wait_marker(accepted - 1);
    ready_mode = READY_LOW;
    traffic(12, 8, 10, 16, 16);
    tick(60);
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'h3333_0001, 32'h3333_0002, 32'h3333_0003, 32'h3333_0004,
                                             32'h3333_0005, 32'h3333_0006, 32'h3333_0007, 32'h3333_0008});
    for (int j = 0; j < 4; j++)
      dlink_words.push_back(words[j]);
    wait_dlink_idle();
    tick(20);
    held.delete();
    ready_mode = READY_HIGH;
    pulse_reset(1'b0, 8, held);
    while (first_word_after < 0.0 && $realtime - link_release_at <= RECOVER_NS)
      link_tick(1);
    if (first_word_after < 0.0 || first_word_after - link_release_at > RECOVER_NS)
      fail($sformatf("no output word within %0.0f ns after the link reset, with events waiting", RECOVER_NS));
    else
      note($sformatf("first output word %0.1f ns after the link reset ends", first_word_after - link_release_at));
    for (int j = 4; j < words.size(); j++)
      dlink_words.push_back(words[j]);
    send_packet(8'h81, ADDR_BIND_THRESHOLD, '{32'd4});
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    tick(299);
    frame_end();
    expect_checked(key, "packet after a link reset in mid-packet");
    tick(100);

    // pulse link_rst_n for one cycle with both FIFOs idle at pointer 11
    note("one-cycle link_rst_n pulse with both FIFOs idle at pointer 11");
    bind_single(100, 40);
    inject_until(11, 100, 40);
    tail.delete();
    packet_words(tail, 8'hFF, ADDR_WINDOW, '{32'hFFFF});
    packet_words(tail, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd9}, 1'b1);
    tail.push_back(32'h0000_3000);
    tail.push_back(32'h0000_3001);
    config_pointer_11(tail);
    tick(100);
    note($sformatf("output words since reset %0d, dlink words since reset %0d", words_since_reset, dlink_since_reset));
    held.delete();
    pulse_reset(1'b0, 1, held);
    traffic(6, 8, 10, 16, 96);
    tick(300);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "no stale words after a one-cycle link reset");
    tick(100);

    // pulse link_rst_n for one cycle in mid-traffic at output pointer 11
    note("one-cycle link_rst_n pulse in mid-traffic at output pointer 11");
    traffic(12, 8, 10, 16, 16);
    wait_marker(accepted - 1);
    ready_mode = READY_STOP_AT;
    stop_at = 11;
    tick(300);
    if (words_since_reset % 16 != 11)
      fail($sformatf("bench: output word count since reset is %0d, not 11 modulo 16", words_since_reset));
    held.delete();
    pulse_reset(1'b0, 1, held);
    ready_mode = READY_HIGH;
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    tick(299);
    frame_end();
    tick(200);

    // reset the link while a checked packet is issued
    note("link reset while a checked packet of 16 writes is issued");
    wait_marker(accepted - 1);
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'd3, 32'd12,
                                             32'h6, 32'h7, 32'h8, 32'h9, 32'hA, 32'hB, 32'hC, 32'hD,
                                             32'hE, 32'hF});
    taken_count = dlink_accepted;
    foreach (words[j])
      dlink_words.push_back(words[j]);
    while (dlink_accepted < taken_count + longint'(words.size()))
      link_tick(1);

    // Assert the reset four link cycles after the check word, when the packet has been checked.
    #(4.0 * LINK_PERIOD_NS + 0.1);
    held.delete();
    pulse_reset(1'b0, 4, held);

    // This packet commits again, so a half-issued packet before it would show.
    send_packet(8'hFF, ADDR_WINDOW, '{32'hFFFF});
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "checked packet issued whole across a link reset");
    drain();

    // link_rst_n at its least low time with both FIFOs idle, the masks clear and threshold 1 before it
    note("link_rst_n at its least low time with both FIFOs idle, BIND_THRESHOLD 5 offered from the release");
    send_packet(8'hFF, ADDR_MASK0, '{32'h0, 32'h0, 32'h0, 32'h0, 32'd1, 32'hFFFF});
    wait_dlink_idle();
    traffic_off();
    frame_end();
    wait_marker(accepted - 1);
    tick(100);
    ready_mode = READY_HIGH;
    threshold_packet(words);
    least_reset(1'b0, words);
    check_threshold_5("BIND_THRESHOLD 5 offered from the release of a least link reset, FIFOs idle");

    // the same in mid-traffic: configuration FIFO at pointer 11 after threshold 3, output FIFO full with a word offered
    note("link_rst_n at its least low time in mid-traffic: configuration FIFO at pointer 11, olink_ready low with a word offered");
    traffic(12, 8, 10, 16, 16);
    frame_end();
    tick(TB_DEPTH + REBIND_CYCLES + 20);
    ready_mode = READY_LOW;
    tail.delete();
    packet_words(tail, 8'hFF, ADDR_BIND_THRESHOLD, '{32'd3});
    config_pointer_11(tail);
    tick(100);
    if (seen_valid !== 1'b1)
      fail("bench: no output word offered at the link reset");
    threshold_packet(words);
    least_reset(1'b0, words);
    ready_mode = READY_HIGH;
    check_threshold_5("BIND_THRESHOLD 5 offered from the release of a least link reset in mid-traffic");
    drain();

    // test_mode holds every clock gate open and takes each port reset past its synchroniser. With no traffic and
    // no marker the open gates move no word to the ports, so the resets are checked as in function mode.
    note("test_mode high: a link reset and a core reset, no traffic");
    test_mode = 1'b1;
    tick(20);
    held.delete();
    pulse_reset(1'b0, 12, held);
    ready_after_reset("link");
    pulse_reset(1'b1, 12, held);
    ready_after_reset("core");
    test_mode = 1'b0;

    // Leave test mode through a reset of both domains, which returns the registers that the open gates loaded.
    note("test_mode low again: both domains reset, then one checked frame");
    least_reset(1'b1, held);
    least_reset(1'b0, held);
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "traffic after leaving test mode");
    drain();
  endtask

  // Stall the link, raise one test input with traffic running, then reset both domains.
  task automatic gate_window(string name, bit mode, bit shift);
    logic [31:0] held [$];
    ready_mode = READY_LOW;
    tick(100);
    frame_end();

    // Open the gates from stripe edge s + 37 of this marker, five edges before the new frame, while the counters still
    // hold. An open gate in the radix select or the tie step upsets the ranker's assertions, which hold only in
    // functional operation.
    tick(TB_DEPTH + GATE_RANK_OFFSET);
    note($sformatf("%s high with traffic, the output link stalled and the counters holding", name));
    test_mode = mode;
    scan_en = shift;
    tick(GATE_WINDOW_CYCLES);
    test_mode = 1'b0;
    scan_en = 1'b0;
    note($sformatf("%s low again: both domains reset", name));
    least_reset(1'b1, held);
    least_reset(1'b0, held);
    ready_mode = READY_HIGH;
  endtask

  task automatic stop_clocks();
    core_clock_stop = 1'b1;
    link_clock_stop = 1'b1;
    wait (core_clock_stopped && link_clock_stopped);
    #1.0;
  endtask

  // Restart both clocks with the link clock at its usual offset behind the core clock.
  task automatic start_clocks(real core_ns, real link_ns);
    core_run_ns = core_ns;
    link_run_ns = link_ns;
    edge_base = core_edge;
    edge_base_ns = $realtime;
    core_clock_stop = 1'b0;
    #(LINK_OFFSET_NS);
    link_clock_stop = 1'b0;
  endtask

  // Shift with the pixel, time-base and scan inputs moving, then leave shift as the integration notes describe.
  task automatic scan_shift(string name, bit mode, bit shift, int cycles);
    logic [31:0] held [$];
    stop_clocks();
    model_live = 1'b0;
    epoch_ready = 1'b0;
    outputs_unchecked = 1'b1;
    test_mode = mode;
    scan_en = shift;
    shift_stimulus = 1'b1;
    #1.0;
    note($sformatf("%s high, both clocks at %0.0f ns: %0d cycles with moving pixel, time-base and scan inputs",
                   name, SHIFT_PERIOD_NS, cycles));
    start_clocks(SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);
    tick(cycles);

    // stop the clocks and return every test input to 0
    stop_clocks();
    shift_stimulus = 1'b0;
    px_mode = PX_OFF;
    shot_period = 0;
    px_hit = '0;
    px_phase = '0;
    tb_shot = 1'b0;
    tb_frame = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #1.0;
    note($sformatf("%s low again, clocks at their functional periods: both domains reset", name));
    start_clocks(core_period_ns, LINK_PERIOD_NS);
    least_reset(1'b1, held);
    least_reset(1'b0, held);
    outputs_unchecked = 1'b0;
  endtask

  // Run traffic, shift, and check one frame after the resets with every check on.
  task automatic shift_case(string name, bit mode, bit shift);
    int key;
    note($sformatf("traffic before a scan shift with %s high: shot period 5, olink_ready high", name));
    ready_mode = READY_HIGH;
    traffic(6, 8, 10, 16, 5);
    for (int f = 0; f < 5; f++) begin
      tick(249);
      frame_end();
    end
    tick(250);
    scan_shift(name, mode, shift, 600);
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, $sformatf("traffic after a scan shift with %s high", name));
  endtask

  // check that every gate was watched and seen with its enable low in a window
  task automatic check_gate_cover();
    note($sformatf("clock gates: %0d watched, %0d with their enable low at a window edge, %0d edges blocked",
                   clock_gate_watch::gates, clock_gate_watch::judged, clock_gate_watch::closed_edges));
    if (clock_gate_watch::gates != CLOCK_GATES)
      fail($sformatf("bench: %0d clock gates watched, the stripe has %0d", clock_gate_watch::gates, CLOCK_GATES));
    foreach (clock_gate_watch::unjudged[name])
      fail($sformatf("bench: %s never had its enable low with a test input high, so its test enable is unchecked",
                     name));
  endtask

  task automatic test_scan_gate();
    int key;
    ready_mode = READY_HIGH;
    begin_run();
    traffic(6, 8, 10, 16, 96);
    tick(240);
    frame_end();
    tick(299);
    gate_window("test_mode", 1'b1, 1'b0);

    // bind the lanes again before the second window
    traffic(6, 8, 10, 16, 96);
    tick(240);
    frame_end();
    tick(299);
    gate_window("scan_en", 1'b0, 1'b1);

    // check one frame in function mode
    traffic(6, 8, 10, 16, 96);
    tick(200);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "traffic after the gate windows");

    // shift with the functional inputs moving
    shift_case("scan_en and test_mode", 1'b1, 1'b1);
    shift_case("scan_en", 1'b0, 1'b1);
    shift_case("test_mode", 1'b1, 1'b0);
    drain();
    check_gate_cover();
  endtask

  task automatic test_config();
    logic [31:0] words [$];
    longint marker_edge;
    longint accepted_edge;
    int key;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    begin_run();

    // send the first marker earlier than 256 cycles after reset
    traffic(6, 8, 10, 16, 96);
    tick(150);
    frame_end();
    tick(60);

    // broadcast a mask of pixels 0 to 31 and threshold 2
    note("broadcast packet: MASK0 all ones, BIND_THRESHOLD 2");
    send_packet(8'hFF, ADDR_MASK0, '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'd2});
    tick(240);
    frame_end();
    key = accepted;
    tick(60);

    // address single tiles: high threshold in tile 3, short window in tiles 4 and 5
    note("tile packets: tile 3 BIND_THRESHOLD 200, tiles 4 and 5 WINDOW 8");
    send_packet(8'h08, ADDR_BIND_THRESHOLD, '{32'd200});
    send_packet(8'h30, ADDR_WINDOW, '{32'd8});
    tick(240);
    frame_end();
    expect_checked(key, "broadcast");
    key = accepted;
    tick(20);

    // leave four pixels unmasked (64 to 67)
    note("masks: only pixels 64 to 67 unmasked");
    for (int k = 0; k < TILES; k++)
      for (int p = 64; p < 68; p++)
        px_always[k * PIXELS + p] = 1'b1;
    send_packet(8'hFF, ADDR_MASK0, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFF0, 32'hFFFF_FFFF, 32'd1, 32'hFFFF});
    tick(280);
    frame_end();
    expect_checked(key, "per-tile packets, fewer pixels over the threshold than lanes");
    key = accepted;
    tick(20);

    // mask every pixel
    note("masks: every pixel masked");
    send_packet(8'hFF, ADDR_MASK2, '{32'hFFFF_FFFF});
    tick(280);
    frame_end();
    expect_checked(key, "four unmasked pixels");
    key = accepted;
    tick(20);

    // Clear the masks: the next frame still binds nothing, since masked pixels were not counted.
    note("masks cleared, WINDOW 5");
    send_packet(8'hFF, ADDR_MASK0, '{32'h0, 32'h0, 32'h0, 32'h0, 32'd1, 32'd5});
    tick(280);
    frame_end();
    expect_checked(key, "every pixel masked");
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "masks cleared after a frame with every pixel masked");
    key = accepted;
    tick(200);

    // straddle a frame end with a packet; the marker in the middle applies none of it
    note("packet straddling a frame end");
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'h0000_FFFF, 32'hFFFF_0000, 32'h00FF_00FF, 32'hFF00_FF00, 32'd1, 32'hFFFF});
    for (int j = 0; j < 4; j++)
      dlink_words.push_back(words[j]);
    wait_dlink_idle();
    dlink_pause = 1'b1;
    for (int j = 4; j < words.size(); j++)
      dlink_words.push_back(words[j]);
    tick(100);
    frame_end_raw(marker_edge);
    tick(12);
    dlink_pause = 1'b0;
    expect_checked(key, "WINDOW 5");
    key = accepted;
    tick(240);
    frame_end();
    expect_checked(key, "frame ended in the middle of a packet");
    key = accepted;
    tick(60);

    // send sync words that are no headers, then a good packet and a malformed one
    note("sync words with length 0, length 17 and a range past 0xFF, then a good packet and one with a bad check word");
    dlink_words.push_back(32'hA5FF_0000);
    dlink_words.push_back(32'hA5FF_0011);
    dlink_words.push_back(32'hA5FF_F810);
    dlink_words.push_back(32'hA5FF_FF01);
    send_packet(8'hFF, ADDR_MASK1, '{32'h0000_FFFF});
    send_packet(8'hFF, ADDR_BIND_THRESHOLD, '{32'd7}, 1'b1);
    tick(240);
    frame_end();
    expect_checked(key, "straddling packet applied");
    tick(60);

    // send a truncated packet, then good ones
    note("truncated packet followed by good packets");
    words.delete();
    packet_words(words, 8'hFF, ADDR_MASK0, '{32'h5555_0001, 32'h5555_0002, 32'h5555_0003, 32'h5555_0004,
                                             32'h5555_0005, 32'h5555_0006, 32'h5555_0007, 32'h5555_0008});
    for (int j = 0; j < 3; j++)
      dlink_words.push_back(words[j]);
    send_packet(8'hFF, ADDR_BIND_THRESHOLD, '{32'd3});
    send_packet(8'hC3, ADDR_WINDOW, '{32'd40});
    send_packet(8'hFF, ADDR_MASK3, '{32'hF0F0_F0F0});
    send_packet(8'h3C, ADDR_MASK3, '{32'h0000_0000});
    send_packet(8'hFF, ADDR_WINDOW, '{32'hFFFF});
    send_packet(8'hFF, ADDR_BIND_THRESHOLD, '{32'd2});
    tick(240);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "packets found by hunting");
    tick(60);

    // Pixels 100 to 100 + LANES - 1 hit through a pass of 1,204 samples and pixel 5 through 1,104, so LANES + 1
    // pixels saturate at 1,023 and tie, and the highest of them is left out at every LANES.
    note("counting pass of 1,204 samples: counts saturate and tie");
    send_packet(8'hFF, ADDR_MASK0, '{32'd0, 32'd0, 32'd0, 32'd0, 32'd1});
    tick(20);
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    for (int k = 0; k < TILES; k++)
      for (int p = 100; p < 100 + LANES; p++)
        px_always[k * PIXELS + p] = 1'b1;
    px_mode = PX_PROFILE;
    shot_period = 100;
    frame_end();
    tick(TB_DEPTH + REBIND_CYCLES + 100);
    for (int k = 0; k < TILES; k++)
      px_always[k * PIXELS + 5] = 1'b1;
    tick(1239 - TB_DEPTH - REBIND_CYCLES - 100);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "saturated counts tie and go to the lower index");
    tick(20);

    // Send long packets back to back. Each keeps the decoder busy while the next one arrives, so the configuration
    // FIFO fills, and a packet of 17 words moves the fill point on by one write pointer. Each writes the defaults.
    note("long packets back to back: the configuration FIFO fills at every write pointer");
    foreach (full_pointers[j])
      full_pointers[j] = 1'b0;
    watch_full = 1'b1;
    for (int n = 0; n <= CFG_FIFO_DEPTH; n++) begin
      logic [31:0] data [$];
      data = '{32'h0, 32'h0, 32'h0, 32'h0, 32'd1, 32'hFFFF};
      while (data.size() < CFG_MAX_LENGTH - 1)
        data.push_back(32'h0BAD_0000 + 32'(n));
      send_packet(8'hFF, ADDR_MASK0, data);
    end
    wait_dlink_idle();
    watch_full = 1'b0;
    begin
      string seen = "";
      bit every = 1'b1;
      foreach (full_pointers[j]) begin
        seen = {seen, full_pointers[j] ? "F" : "-"};
        every &= full_pointers[j];
      end
      note($sformatf("dlink_ready low with a word offered, by write pointer modulo %0d: %s", CFG_FIFO_DEPTH, seen));
      if (!every)
        fail("bench: the long packets do not fill the configuration FIFO at every write pointer");
    end
    tick(60);
    frame_end();
    key = accepted;
    tick(299);
    frame_end();
    expect_checked(key, "long packets through a full configuration FIFO");
    tick(20);

    // Issue a packet across a frame marker, at delays that move the marker over the packet's writes and past its
    // commit. Its first word masks pixels 0 to 11, so pixels 40 to 51 take the lanes where the marker applies it.
    // Every tile must take all of the packet or none of it. The pass after the marker carries no hit, so the next
    // frame binds nothing either way, and a second packet clears the mask before the next probe.
    note("packets issued across a frame marker: every tile takes all of each or none");
    probe_packets = 1'b1;
    probe_outcomes.delete();
    px_always = '0;
    px_half = '0;
    px_quarter = '0;
    px_sparse = '0;
    for (int k = 0; k < TILES; k++)
      for (int p = 0; p < LANES; p++) begin
        px_always[k * PIXELS + p] = 1'b1;
        px_half[k * PIXELS + 40 + p] = 1'b1;
      end
    shot_period = 0;
    px_mode = PX_PROFILE;
    frame_end();
    for (int delay = 0; delay <= 60; delay += 10) begin
      longint taken_before;
      while (core_edge < last_accept + longint'(MIN_MARKER_SPACING) + 4)
        tick(1);
      words.delete();
      packet_words(words, 8'hFF, ADDR_MASK0, '{32'h0000_0FFF, 32'h0, 32'h0, 32'h0, 32'd1, 32'hFFFF, 32'h0, 32'h0,
                                               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
      taken_before = dlink_accepted;
      foreach (words[j])
        dlink_words.push_back(words[j]);
      while (dlink_accepted < taken_before + longint'(words.size()))
        link_tick(1);
      tick(delay);
      frame_end_raw(marker_edge);
      tick(8);
      px_mode = PX_OFF;
      tick(100);
      send_packet(8'hFF, ADDR_MASK0, '{32'h0});
      wait_dlink_idle();
      frame_end();
      tick(TB_DEPTH + REBIND_CYCLES);
      px_mode = PX_PROFILE;
    end
    px_mode = PX_OFF;
    tick(MIN_MARKER_SPACING);
    frame_end();
    wait_marker(accepted - 1);
    probe_packets = 1'b0;
    begin
      string seen = "";
      bit ordered = 1'b1;
      foreach (probe_outcomes[j]) begin
        seen = {seen, probe_outcomes[j] ? "A" : "-"};
        if (j > 0 && probe_outcomes[j - 1] > probe_outcomes[j])
          ordered = 1'b0;
      end
      note($sformatf("probe markers 0 to 60 cycles after the check word: %s (A: the packet applied)", seen));
      if (probe_outcomes.size() != 7)
        fail($sformatf("bench: %0d of 7 probe frames were decided", probe_outcomes.size()));
      else if (!ordered)
        fail("a later probe marker applied less of its packet than an earlier one");
      else if (probe_outcomes[0] != 0 || probe_outcomes[6] != 1)
        fail("bench: the probe markers do not straddle the commit");
    end

    // time a lone event under two FLUSH_TIMEOUT values
    note("FLUSH_TIMEOUT 200, then 16: latency of a lone event");
    bind_single(3, 100);
    for (int n = 0; n < 4; n++) begin
      int timeout;
      longint earlier;
      if (n == 0 || n == 2) begin
        send_packet(8'h00, ADDR_FLUSH_TIMEOUT, '{n == 0 ? 32'd200 : 32'd16});
        wait_dlink_idle();
        tick(100);
      end
      timeout = flush_timeout;
      earlier = single_words;
      tick(20);
      inject(3);
      tick(330);
      if (single_words != earlier + 1)
        fail("lone event does not arrive as one word");
      else if (last_single_latency < real'(timeout) || last_single_latency > real'(timeout) + RECOVER_NS + 40.0)
        fail($sformatf("lone event arrives %0.1f ns after its sample with FLUSH_TIMEOUT %0d",
                       last_single_latency, timeout));
      else
        note($sformatf("lone event arrives %0.1f ns after its sample with FLUSH_TIMEOUT %0d",
                       last_single_latency, timeout));
    end

    // send markers 256 cycles apart, then one closer
    note("markers 256 cycles apart, then one 255 cycles after");
    traffic(4, 4, 8, 8, 96);
    tick(260);
    frame_end_raw(accepted_edge);
    tick(255);
    frame_end_raw(marker_edge);
    if (marker_edge - accepted_edge != 256)
      fail("bench: marker spacing is not 256");
    key = accepted;
    tick(254);
    frame_end_raw(marker_edge);
    tick(100);
    frame_end_raw(marker_edge);
    expect_checked(key, "frame with an ignored marker");
    tick(299);
    frame_end();
    drain();
  endtask

  task automatic test_backpressure();
    longint marker_edge;
    ready_mode = READY_HIGH;
    begin_run();
    traffic(16, 8, 8, 16, 8);
    tick(300);
    frame_end();
    tick(399);
    frame_end();

    // hold the output link off across two frame ends
    note("olink_ready held low across two frame ends");
    tick(150);
    ready_mode = READY_LOW;
    tick(249);
    frame_end();
    tick(399);
    frame_end();
    tick(149);
    ready_mode = READY_HIGH;
    note("olink_ready high again");
    tick(249);
    frame_end();
    tick(399);
    frame_end();
    tick(399);
    frame_end();

    // Hold it off again after one more status from every lane, so that the pending status sits in the other of
    // its lane's two slots when the next frame closes.
    tick(399);
    frame_end();
    note("olink_ready held low across two frame ends, one status later");
    tick(150);
    ready_mode = READY_LOW;
    tick(249);
    frame_end();
    tick(399);
    frame_end();
    tick(149);
    ready_mode = READY_HIGH;
    note("olink_ready high again");
    tick(249);
    frame_end();
    tick(399);
    frame_end();

    // toggle olink_ready at random
    note("olink_ready toggling at random, half the time high");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    traffic(8, 8, 16, 16, 12);
    for (int f = 0; f < 3; f++) begin
      tick(399);
      frame_end();
    end

    // hold olink_ready in bursts
    note("olink_ready in bursts of 20 cycles high, 30 low");
    ready_mode = READY_BURST;
    burst_on = 20;
    burst_off = 30;
    for (int f = 0; f < 2; f++) begin
      tick(399);
      frame_end();
    end

    // send markers 256 cycles apart with an ignored one between
    note("markers 256 cycles apart with an early one between them");
    ready_mode = READY_HIGH;
    traffic(6, 8, 10, 16, 32);
    tick(255);
    frame_end();
    tick(120);
    frame_end_raw(marker_edge);
    tick(134);
    frame_end();
    drain();
  endtask

  // Hold olink_ready low for 400 cycles across two frame ends 256 cycles apart, at several leads before the first.
  // A lane that merged its statuses here would leave a marker word waiting for a status that never comes.
  task automatic test_link_stall();
    int lead [3] = '{72, 10, 140};
    ready_mode = READY_HIGH;
    begin_run();
    traffic(16, 8, 8, 16, 8);
    tick(300);
    frame_end();
    frame_end();
    foreach (lead[i]) begin
      tick(MIN_MARKER_SPACING - 1 - lead[i]);
      note($sformatf("olink_ready held low for 400 cycles from %0d cycles before a frame end", lead[i] + 1));
      ready_mode = READY_LOW;
      frame_end();
      frame_end();
      tick(400 - (lead[i] + 1) - MIN_MARKER_SPACING);
      ready_mode = READY_HIGH;
      note("olink_ready high again");
      for (int f = 0; f < 3; f++)
        frame_end();
    end
    drain();
  endtask

  // Choose runs of pixels that take every pixel through the ranker's extraction from the low end and from the high
  // end. The ranker places two pixels per step, the lowest and the highest left, so the lower half of a run of n
  // pixels leaves from the low end.
  task automatic extraction_sets(ref int first [$], ref int size [$]);
    bit low_needed [PIXELS];
    bit high_needed [PIXELS];
    int start [$];
    int length [$];
    int block = 0;
    for (int p = 0; p < PIXELS; p++) begin
      low_needed[p] = 1'b1;
      high_needed[p] = p > 0;
    end
    forever begin
      start.push_back(block);
      length.push_back(LANES);
      if (block + LANES >= PIXELS)
        break;
      block = block + LANES / 2 < PIXELS - LANES ? block + LANES / 2 : PIXELS - LANES;
    end
    for (int n = 1; n < LANES; n++) begin
      start.push_back(0);
      length.push_back(n);
      start.push_back(PIXELS - n);
      length.push_back(n);
    end
    foreach (start[c]) begin
      int low_count = (length[c] + 1) / 2;
      bit useful = 1'b0;
      for (int p = start[c]; p < start[c] + length[c]; p++)
        if (p < start[c] + low_count ? low_needed[p] : high_needed[p])
          useful = 1'b1;
      if (!useful)
        continue;
      for (int p = start[c]; p < start[c] + length[c]; p++)
        if (p < start[c] + low_count)
          low_needed[p] = 1'b0;
        else
          high_needed[p] = 1'b0;
      first.push_back(start[c]);
      size.push_back(length[c]);
    end
    for (int p = 0; p < PIXELS; p++)
      if (low_needed[p] || high_needed[p])
        fail($sformatf("bench: the extraction sets leave pixel %0d", p));
  endtask

  // Each set hits only in the first sample of a counting pass, so its pixels tie at count 1 and the first-sample
  // count decides the binding. A full set has one more tied pixel above it, so the tie quota runs out inside it.
  task automatic test_ranker();
    int first [$];
    int size [$];
    int count;
    longint marker_edge;
    ready_mode = READY_HIGH;
    begin_run();
    extraction_sets(first, size);
    count = first.size();
    note($sformatf("%0d pixel sets, each tile takes all of them in its own order", count));
    px_mode = PX_OFF;
    shot_period = 0;
    tick(MIN_MARKER_SPACING);
    frame_end_raw(marker_edge);
    for (int j = 0; j <= count; j++) begin
      while (core_edge < marker_edge + longint'(TB_DEPTH + REBIND_CYCLES - 1))
        tick(1);
      if (j < count)
        for (int k = 0; k < TILES; k++) begin
          int n = (j + 3 * k) % count;
          for (int p = first[n]; p < first[n] + size[n]; p++)
            px_once[k * PIXELS + p] = 1'b1;
          if (size[n] == LANES && first[n] + LANES < PIXELS)
            px_once[k * PIXELS + first[n] + LANES] = 1'b1;
        end
      tick(1);
      while (core_edge < marker_edge + longint'(MIN_MARKER_SPACING) - 1)
        tick(1);
      frame_end_raw(marker_edge);
    end
    drain();
  endtask

  task automatic test_random();
    logic [31:0] data [$];
    logic [31:0] held [$];
    int frames = 10;
    int core_frame = 2 + $urandom_range(6);
    int link_frame = 2 + $urandom_range(6);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    dlink_gap_percent = $urandom_range(60);
    begin_run();
    for (int f = 0; f < frames; f++) begin
      int periods [9] = '{1, 2, 4, 8, 16, 24, 40, 64, 100};
      int spacing = MIN_MARKER_SPACING + $urandom_range(250);
      int choice = $urandom_range(99);
      traffic($urandom_range(16), $urandom_range(16), $urandom_range(24), $urandom_range(32),
              periods[$urandom_range(8)]);
      case ($urandom_range(7))
        0, 1: ready_mode = READY_HIGH;
        2, 3: begin
          ready_mode = READY_RANDOM;
          ready_percent = 20 + $urandom_range(75);
        end
        4, 5: begin
          ready_mode = READY_BURST;
          burst_on = 1 + $urandom_range(40);
          burst_off = 1 + $urandom_range(40);
        end
        default: ready_mode = (f == core_frame || f == link_frame) ? READY_HIGH : READY_LOW;
      endcase
      note($sformatf("frame %0d: shot period %0d, olink_ready mode %0d", accepted, shot_period, ready_mode));

      // send configuration traffic early in the frame
      tick(20);
      if (choice < 25) begin
        data = '{$urandom & $urandom, $urandom & $urandom & $urandom, 32'h0, $urandom & $urandom};
        send_packet(8'($urandom_range(255)) | 8'h01, ADDR_MASK0, data);
      end else if (choice < 40) begin
        int thresholds [6] = '{0, 1, 2, 5, 40, 300};
        send_packet(8'($urandom_range(255)) | 8'h02, ADDR_BIND_THRESHOLD, '{32'(thresholds[$urandom_range(5)])});
      end else if (choice < 55) begin
        int windows [5] = '{3, 10, 30, 1000, 65535};
        send_packet(8'hFF, ADDR_WINDOW, '{32'(windows[$urandom_range(4)])});
      end else if (choice < 65) begin
        send_packet(8'hFF, ADDR_BIND_THRESHOLD, '{32'd9, 32'd9}, 1'b1);
      end else if (choice < 72) begin
        logic [31:0] words [$];
        packet_words(words, 8'hFF, ADDR_MASK0, '{32'h7777_0001, 32'h7777_0002, 32'h7777_0003, 32'h7777_0004,
                                                 32'h7777_0005});
        for (int j = 0; j < 2; j++)
          dlink_words.push_back(words[j]);
        data = '{32'd1, 32'hFFFF};
        send_packet(8'hFF, ADDR_BIND_THRESHOLD, data);
        send_packet(8'hFF, ADDR_BIND_THRESHOLD, data);
        send_packet(8'hFF, ADDR_BIND_THRESHOLD, data);
      end else if (choice < 77) begin
        send_packet(8'h00, ADDR_FLUSH_TIMEOUT, '{32'(8 + $urandom_range(60))});
      end
      wait_dlink_idle();

      // reset each domain once at a random point of a frame, in mid-traffic
      tick(20 + $urandom_range(100));
      if (f == core_frame) begin
        held.delete();
        pulse_reset(1'b1, 1 + $urandom_range(20), held);
        tick(MIN_MARKER_SPACING);
      end
      if (f == link_frame) begin
        held.delete();
        wait_marker(accepted - 1);
        pulse_reset(1'b0, 1 + $urandom_range(20), held);
      end

      // send now and then a marker that comes too early
      if ($urandom_range(4) == 0) begin
        longint marker_edge;
        frame_end_raw(marker_edge);
      end
      tick(spacing);
      frame_end();
    end
    ready_mode = READY_HIGH;
    drain();
  endtask

  // start the selected test under a watchdog
  real watchdog_ns = 60000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test=%s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int w = 0; w < PHASE_WIDTH / 32; w++)
      phase_base[32*w +: 32] = $urandom;
    for (int s = 0; s < RING; s++) begin
      clear_slot(s);
      end_valid[s] = 1'b0;
      word_seen[s] = 1'b0;
    end
    config_defaults();
    clear_queues();
    case (test_name)
      "workload": begin
        watchdog_ns = 20000.0;
        test_workload();
      end
      "core_reset": begin
        watchdog_ns = 40000.0;
        test_core_reset();
      end
      "link_reset": begin
        watchdog_ns = 40000.0;
        test_link_reset();
      end
      "config": begin
        watchdog_ns = 40000.0;
        test_config();
      end
      "ranker": begin
        watchdog_ns = 40000.0;
        test_ranker();
      end
      "backpressure": begin
        watchdog_ns = 40000.0;
        test_backpressure();
      end
      "link_stall": begin
        watchdog_ns = 40000.0;
        test_link_stall();
      end
      "random": begin
        watchdog_ns = 40000.0;
        test_random();
      end
      "scan_gate": begin
        watchdog_ns = 60000.0;
        test_scan_gate();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
