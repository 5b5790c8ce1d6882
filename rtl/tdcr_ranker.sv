// Rate ranker

module tdcr_ranker
  import tdcr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic marker,
  input  logic [PIXELS-1:0][COUNT_BITS-1:0] count,
  input  logic [PIXELS-1:0] mask_shadow,
  input  logic [COUNT_BITS-1:0] threshold,
  output logic accept,
  output logic ranking,
  output logic rebind,
  output logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] bind_pixel,
  output logic [LANES-1:0] bind_valid
);

  localparam int LOCAL_BITS = $clog2(GROUP_PIXELS);
  localparam int GROUP_BITS = PIXEL_INDEX_BITS - LOCAL_BITS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_PIXELS + 1);
  localparam int PAIR_BITS = $clog2(2 * GROUP_PIXELS + 1);
  localparam int TOTAL_BITS = $clog2(PIXELS + 1);
  localparam int QUOTA_BITS = $clog2(LANES + 1);
  localparam int SUM_BITS = QUOTA_BITS + 1;
  localparam int PARTS = 4;
  localparam int PART_PIXELS = GROUP_PIXELS / PARTS;
  localparam int PART_BITS = $clog2(PART_PIXELS + 1);
  localparam int STEP_BITS = $clog2(REBIND_CYCLES + 1);

  // Schedule, in edges after the accepting edge (step 0):
  //   0 to 19  radix select, one count bit per two edges, MSB first
  //   20       count the tied pixels of each group
  //   21       prefix sums of the tie counts
  //   22       find the group where the tie quota runs out
  //   23, 24   trim that group and add the ties taken
  //   25 to 34 extract two pixels per edge, from both ends
  //   35       load the binding used by sample m + REBIND_CYCLES
  localparam int TIE_COUNT_STEP = 2 * COUNT_BITS;
  localparam int QUOTA_STEP = TIE_COUNT_STEP + 2;
  localparam int TIE_STEP = TIE_COUNT_STEP + 4;
  localparam int EXTRACT_STEP = TIE_COUNT_STEP + 5;
  localparam int LOAD_STEP = REBIND_CYCLES - 1;
  localparam int EXTRACT_STEPS = (LANES + 1) / 2;

  logic rank_clk;
  logic active_clk;
  logic selected_clk;
  logic bind_clk;
  logic [STEP_BITS-1:0] step;
  logic bit_step;
  logic tie_count_step;
  logic quota_step;
  logic tie_step;
  logic extract_step;
  logic [COUNT_BITS:0] bit_select;
  logic [PIXELS-1:0] key;
  logic [PIXELS-1:0] next_key;
  logic [PIXELS-1:0] count_msb;
  logic [PIXELS-1:0] source;
  logic [PIXELS-1:0] active;
  logic [PIXELS-1:0] selected;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] population;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0] partial;
  logic [GROUPS/2-1:0][PAIR_BITS-1:0] pair;
  logic [GROUPS-1:0][TOTAL_BITS-1:0] prefix;
  logic [TOTAL_BITS-1:0] total;
  logic [QUOTA_BITS-1:0] quota;
  logic tight;
  logic threshold_bit;
  logic decision;
  logic [GROUPS-1:0][SUM_BITS-1:0] covered;
  logic [GROUPS-1:0] whole_next;
  logic [GROUPS-1:0] split_next;
  logic [LOCAL_BITS-1:0] limit_next;
  logic [GROUP_PIXELS-1:0] star_next;
  logic [QUOTA_BITS-1:0] lanes_next;
  logic [GROUPS-1:0] whole;
  logic [GROUPS-1:0] split;
  logic [LOCAL_BITS-1:0] group_limit;
  logic [GROUP_PIXELS-1:0] star;
  logic [QUOTA_BITS-1:0] lanes_used;
  logic [PARTS-1:0][PART_BITS-1:0] part_limit_next;
  logic [PARTS-1:0][PART_BITS-1:0] part_limit;
  logic [GROUP_PIXELS-1:0] keep;
  logic [PIXELS-1:0] tie_pick;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] low_group;
  logic [GROUPS-1:0] high_group;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] low_local;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] high_local;
  logic [PIXELS-1:0] low_onehot;
  logic [PIXELS-1:0] high_onehot;
  logic [PIXEL_INDEX_BITS-1:0] low_pixel;
  logic [PIXEL_INDEX_BITS-1:0] high_pixel;
  logic found;
  logic [LANES-1:0] low_lane;
  logic [LANES-1:0] high_lane;
  logic [LANES-1:0][PIXEL_INDEX_BITS-1:0] next_pixel;
  logic [LANES-1:0] next_valid;

  // sequencing
  assign accept = marker & !ranking & !rst;
  assign bit_step = ranking && step[0] && step < STEP_BITS'(TIE_COUNT_STEP);
  assign tie_count_step = ranking && step == STEP_BITS'(TIE_COUNT_STEP);
  assign quota_step = ranking && step == STEP_BITS'(QUOTA_STEP);
  assign tie_step = ranking && step == STEP_BITS'(TIE_STEP);
  assign extract_step = ranking && step >= STEP_BITS'(EXTRACT_STEP) && step < STEP_BITS'(LOAD_STEP);
  assign rebind = ranking && step == STEP_BITS'(LOAD_STEP);

  tdcr_clock_gate u_rank_gate (
    .clk(clk),
    .enable(rst || accept || ranking),
    .test_enable(test_enable),
    .gated_clk(rank_clk)
  );

  tdcr_clock_gate u_active_gate (
    .clk(clk),
    .enable(accept || bit_step),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  tdcr_clock_gate u_selected_gate (
    .clk(clk),
    .enable(rst || bit_step || tie_step || extract_step),
    .test_enable(test_enable),
    .gated_clk(selected_clk)
  );

  tdcr_clock_gate u_bind_gate (
    .clk(clk),
    .enable(rst || rebind),
    .test_enable(test_enable),
    .gated_clk(bind_clk)
  );

  always_ff @(posedge rank_clk) begin
    if (rst) begin
      ranking <= 1'b0;
    end else if (accept) begin
      ranking <= 1'b1;
    end else if (ranking) begin
      ranking <= step != STEP_BITS'(REBIND_CYCLES);
    end
  end

  always_ff @(posedge rank_clk) begin
    if (accept) begin
      step <= STEP_BITS'(1);
    end else if (ranking) begin
      step <= step + 1'b1;
    end
  end

  // Count bit under test, one-hot, MSB first. The extra top position stands
  // before the MSB while idle, so that the accepting edge loads the MSB as key.
  always_ff @(posedge rank_clk) begin
    if (rst || tie_count_step) begin
      bit_select <= {1'b1, {COUNT_BITS{1'b0}}};
    end else if (accept || bit_step) begin
      bit_select <= bit_select >> 1;
    end
  end

  // Register the key bit of every pixel one step ahead, so that the wide bit
  // select stays out of the population count. After bit 0 the key is 1, which
  // counts the tied pixels.
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    assign count_msb[p] = count[p][COUNT_BITS-1];
    assign next_key[p] = bit_select[0] || (count[p] & bit_select[COUNT_BITS:1]) != '0;
  end

  assign source = ranking ? active & key : ~mask_shadow & count_msb;

  // first edge of a bit: population of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      population[g] = '0;
      for (int i = 0; i < GROUP_PIXELS; i++) begin
        population[g] = population[g] + GROUP_COUNT_BITS'(source[g*GROUP_PIXELS+i]);
      end
    end
  end

  // add group pairs here too, to shorten the decision on the second edge
  always_ff @(posedge rank_clk) begin
    partial <= population;
    for (int j = 0; j < GROUPS / 2; j++) begin
      pair[j] <= PAIR_BITS'(population[2*j]) + PAIR_BITS'(population[2*j+1]);
    end
  end

  // running sums over the groups, as a log-depth prefix tree
  always_comb begin
    logic [GROUPS-1:0][TOTAL_BITS-1:0] level;
    for (int g = 0; g < GROUPS; g++) begin
      prefix[g] = TOTAL_BITS'(partial[g]);
    end
    for (int k = 0; k < $clog2(GROUPS); k++) begin
      level = prefix;
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << k)) begin
          prefix[g] = level[g] + level[g-(1<<k)];
        end
      end
    end
  end

  // candidates with the bit set
  always_comb begin
    total = '0;
    for (int j = 0; j < GROUPS / 2; j++) begin
      total = total + TOTAL_BITS'(pair[j]);
    end
  end

  // Second edge of a bit: keep the side that holds the quota. While the key
  // matches the threshold so far (tight), a threshold bit of 1 forces the
  // decision to 1, so that pixels under the threshold leave the search.
  assign threshold_bit = (threshold & bit_select[COUNT_BITS-1:0]) != '0;
  assign decision = total >= TOTAL_BITS'(quota) || (tight && threshold_bit);

  always_ff @(posedge rank_clk) begin
    if (accept) begin
      quota <= QUOTA_BITS'(LANES);
      tight <= 1'b1;
    end else if (bit_step) begin
      if (!decision) begin
        quota <= quota - total[QUOTA_BITS-1:0];
      end
      tight <= tight && decision == threshold_bit;
    end
  end

  // narrow the search and load the next key bit
  always_ff @(posedge active_clk) begin
    active <= ranking ? active & ~(key ^ {PIXELS{decision}}) : ~mask_shadow;
    key <= next_key;
  end

  // ties: covered counts the tied pixels up to and including each group
  always_ff @(posedge rank_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      covered[g] <= prefix[g] > TOTAL_BITS'({SUM_BITS{1'b1}}) ? '1 : SUM_BITS'(prefix[g]);
    end
  end

  always_comb begin
    logic [SUM_BITS-1:0] below;
    limit_next = '0;
    star_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      below = g == 0 ? '0 : covered[g-1];
      whole_next[g] = covered[g] <= SUM_BITS'(quota);
      split_next[g] = below < SUM_BITS'(quota) && !whole_next[g];
      limit_next = limit_next | ({LOCAL_BITS{split_next[g]}} & LOCAL_BITS'(SUM_BITS'(quota) - below));
      star_next = star_next | ({GROUP_PIXELS{split_next[g]}} & active[g*GROUP_PIXELS +: GROUP_PIXELS]);
    end
  end

  assign lanes_next = QUOTA_BITS'(LANES) - quota + (covered[GROUPS-1] < SUM_BITS'(quota) ? QUOTA_BITS'(covered[GROUPS-1]) : quota);

  always_ff @(posedge rank_clk) begin
    if (quota_step) begin
      whole <= whole_next;
      split <= split_next;
      group_limit <= limit_next;
      star <= star_next;
      lanes_used <= lanes_next;
    end
  end

  // trim the split group to its first group_limit tied pixels
  always_comb begin
    logic [LOCAL_BITS-1:0] earlier;
    logic [PART_BITS-1:0] part_count;
    earlier = '0;
    for (int j = 0; j < PARTS; j++) begin
      part_count = '0;
      for (int i = 0; i < PART_PIXELS; i++) begin
        part_count = part_count + PART_BITS'(star[j*PART_PIXELS+i]);
      end
      if (group_limit <= earlier) begin
        part_limit_next[j] = '0;
      end else if (group_limit - earlier >= LOCAL_BITS'(PART_PIXELS)) begin
        part_limit_next[j] = PART_BITS'(PART_PIXELS);
      end else begin
        part_limit_next[j] = PART_BITS'(group_limit - earlier);
      end
      earlier = earlier + LOCAL_BITS'(part_count);
    end
  end

  always_ff @(posedge rank_clk) begin
    part_limit <= part_limit_next;
  end

  always_comb begin
    logic [PART_BITS-1:0] rank;
    for (int j = 0; j < PARTS; j++) begin
      rank = '0;
      for (int i = 0; i < PART_PIXELS; i++) begin
        keep[j*PART_PIXELS+i] = star[j*PART_PIXELS+i] && rank < part_limit[j];
        rank = rank + PART_BITS'(star[j*PART_PIXELS+i]);
      end
    end
    for (int p = 0; p < PIXELS; p++) begin
      tie_pick[p] = active[p] && (whole[p/GROUP_PIXELS] || (split[p/GROUP_PIXELS] && keep[p%GROUP_PIXELS]));
    end
  end

  // lowest and highest pixel still to place, first inside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_extract
    logic [GROUP_PIXELS-1:0] members;
    logic [GROUP_PIXELS-1:0] low_first;
    logic [GROUP_PIXELS-1:0] high_first;
    logic [LOCAL_BITS-1:0] low_index;
    logic [LOCAL_BITS-1:0] high_index;

    assign members = selected[g*GROUP_PIXELS +: GROUP_PIXELS];
    assign group_any[g] = members != '0;

    always_comb begin
      logic low_seen;
      logic high_seen;
      low_seen = 1'b0;
      high_seen = 1'b0;
      low_index = '0;
      high_index = '0;
      for (int i = 0; i < GROUP_PIXELS; i++) begin
        low_first[i] = members[i] && !low_seen;
        low_seen = low_seen || members[i];
        high_first[GROUP_PIXELS-1-i] = members[GROUP_PIXELS-1-i] && !high_seen;
        high_seen = high_seen || members[GROUP_PIXELS-1-i];
      end
      for (int i = 0; i < GROUP_PIXELS; i++) begin
        if (low_first[i]) begin
          low_index = low_index | LOCAL_BITS'(i);
        end
        if (high_first[i]) begin
          high_index = high_index | LOCAL_BITS'(i);
        end
      end
    end

    assign low_local[g] = low_index;
    assign high_local[g] = high_index;
    assign low_onehot[g*GROUP_PIXELS +: GROUP_PIXELS] = {GROUP_PIXELS{low_group[g]}} & low_first;
    assign high_onehot[g*GROUP_PIXELS +: GROUP_PIXELS] = {GROUP_PIXELS{high_group[g]}} & high_first;
  end

  // then across the groups
  always_comb begin
    logic low_seen;
    logic high_seen;
    logic [LOCAL_BITS-1:0] low_local_index;
    logic [LOCAL_BITS-1:0] high_local_index;
    logic [GROUP_BITS-1:0] low_group_index;
    logic [GROUP_BITS-1:0] high_group_index;
    low_seen = 1'b0;
    high_seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      low_group[g] = group_any[g] && !low_seen;
      low_seen = low_seen || group_any[g];
      high_group[GROUPS-1-g] = group_any[GROUPS-1-g] && !high_seen;
      high_seen = high_seen || group_any[GROUPS-1-g];
    end
    low_local_index = '0;
    high_local_index = '0;
    low_group_index = '0;
    high_group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (low_group[g]) begin
        low_local_index = low_local_index | low_local[g];
        low_group_index = low_group_index | GROUP_BITS'(g);
      end
      if (high_group[g]) begin
        high_local_index = high_local_index | high_local[g];
        high_group_index = high_group_index | GROUP_BITS'(g);
      end
    end
    low_pixel = {low_group_index, low_local_index};
    high_pixel = {high_group_index, high_local_index};
    found = group_any != '0;
  end

  // Selected pixels: radix winners, then ties, then removed as they are
  // placed. The extraction leaves the set empty for the next ranking.
  always_ff @(posedge selected_clk) begin
    if (rst) begin
      selected <= '0;
    end else if (bit_step) begin
      selected <= selected | (active & key & {PIXELS{!decision}});
    end else if (tie_step) begin
      selected <= selected | tie_pick;
    end else begin
      selected <= selected & ~low_onehot & ~high_onehot;
    end
  end

  // fill the lanes from lane 0 and from the last used lane inwards
  always_ff @(posedge rank_clk) begin
    if (tie_step) begin
      low_lane <= LANES'(1);
      high_lane <= lanes_used == '0 ? '0 : LANES'(1) << (lanes_used - 1'b1);
    end else begin
      low_lane <= low_lane << 1;
      high_lane <= high_lane >> 1;
    end
  end

  always_ff @(posedge rank_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tie_step) begin
        next_valid[l] <= 1'b0;
      end else if (extract_step && found && low_lane[l]) begin
        next_valid[l] <= 1'b1;
        next_pixel[l] <= low_pixel;
      end else if (extract_step && found && high_lane[l]) begin
        next_valid[l] <= 1'b1;
        next_pixel[l] <= high_pixel;
      end
    end
  end

  // binding seen by the crossbar
  always_ff @(posedge bind_clk) begin
    if (rst) begin
      bind_valid <= '0;
    end else begin
      bind_valid <= next_valid;
    end
  end

  always_ff @(posedge bind_clk) begin
    bind_pixel <= next_pixel;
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
      if (rst && functional_cycles >= CHECK_FLUSH_CYCLES)
        checking = 1'b1;
      if (functional_cycles < CHECK_FLUSH_CYCLES)
        functional_cycles++;
    end
  end

  // fixed schedule and complete placement
  assert property (@(posedge clk) EXTRACT_STEP + EXTRACT_STEPS <= LOAD_STEP);
  assert property (@(posedge clk) disable iff (rst || !checking) !ranking || (step >= STEP_BITS'(1) && step <= STEP_BITS'(REBIND_CYCLES)));
  assert property (@(posedge clk) disable iff (rst || !checking) !(ranking && step <= STEP_BITS'(TIE_STEP)) || $countones(selected) + int'(quota) == LANES);
  assert property (@(posedge clk) disable iff (rst || !checking) !(ranking && step <= STEP_BITS'(TIE_STEP)) || quota != '0);
  assert property (@(posedge clk) disable iff (rst || !checking) !(ranking && step > STEP_BITS'(QUOTA_STEP)) || $countones(split) <= 1);
  assert property (@(posedge clk) disable iff (rst || !checking) !(ranking && step == STEP_BITS'(EXTRACT_STEP)) || $countones(selected) == int'(lanes_used));
  assert property (@(posedge clk) disable iff (rst || !checking) !rebind || selected == '0);
  assert property (@(posedge clk) disable iff (rst || !checking) !accept || selected == '0);

endmodule
