// Group stage: the summary of one candidate group per cycle, over three stages.
// Stage A finds the best of each four lanes and the minima inside them, and stage B joins
// the fours into the group's best and into prefix and suffix minima over all lanes. Stage C
// takes the best outside the winner's neighbours as the lesser of a prefix and a suffix.
// A group's candidates share one sign of disparity, so equal costs go to the higher lane
// below zero disparity and to the lower lane above it.
module dismon_group #(
  parameter int LANES = 16,
  localparam int G = 128 / LANES,
  localparam int PHASE_BITS = $clog2(G),
  localparam int LANE_BITS = $clog2(LANES),
  localparam int QUADS = LANES / 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  slot_cycle,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [5:0]            cost [LANES],
  output logic                  group_valid,
  output logic [PHASE_BITS-1:0] group_phase,
  output logic [5:0]            group_best,
  output logic [6:0]            group_index,
  output logic [6:0]            group_rank,
  output logic [5:0]            group_second,
  output logic [5:0]            group_minus,
  output logic [5:0]            group_plus,
  output logic [5:0]            group_tail,
  output logic [5:0]            group_first,
  output logic [5:0]            group_last
);

  function automatic logic [5:0] lesser(input logic [5:0] a, input logic [5:0] b);
    return (b < a) ? b : a;
  endfunction

  // b is the higher lane of the two
  function automatic logic higher_wins(input logic [5:0] a, input logic [5:0] b, input logic prefer_higher);
    return prefer_higher ? (b <= a) : (b < a);
  endfunction

  // group tags, in step with the lane stages
  logic                  valid_1;
  logic                  valid_2;
  logic                  valid_a;
  logic                  valid_b;
  logic [PHASE_BITS-1:0] phase_1;
  logic [PHASE_BITS-1:0] phase_2;
  logic [PHASE_BITS-1:0] phase_a;
  logic [PHASE_BITS-1:0] phase_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      group_valid <= 1'b0;
    end
    else begin
      valid_1 <= slot_cycle;
      valid_2 <= valid_1;
      valid_a <= valid_2;
      valid_b <= valid_a;
      group_valid <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    phase_1 <= phase;
    phase_2 <= phase_1;
    phase_a <= phase_2;
    phase_b <= phase_a;
    group_phase <= phase_b;
  end

  // stage A: each four lanes

  logic       prefer_higher_2;
  logic [5:0] four_best [QUADS];
  logic [1:0] four_index [QUADS];
  logic [5:0] four_prefix [QUADS][3];
  logic [5:0] four_suffix [QUADS][2];
  logic [5:0] best_a [QUADS];
  logic [1:0] index_a [QUADS];
  logic [5:0] prefix_a [QUADS][3];
  logic [5:0] suffix_a [QUADS][2];
  logic [5:0] cost_a [LANES];

  assign prefer_higher_2 = phase_2 < PHASE_BITS'(G / 2);

  always_comb begin
    logic [5:0] c [4];
    logic [5:0] low_pair;
    logic [5:0] high_pair;
    logic [5:0] low_cost;
    logic [5:0] high_cost;
    logic       low_index;
    logic       high_index;

    for (int q = 0; q < QUADS; q++) begin
      for (int r = 0; r < 4; r++) begin
        c[r] = cost[4 * q + r];
      end

      // running minima inside the four
      low_pair = lesser(c[0], c[1]);
      high_pair = lesser(c[2], c[3]);
      four_prefix[q][0] = low_pair;
      four_prefix[q][1] = lesser(low_pair, c[2]);
      four_prefix[q][2] = lesser(low_pair, high_pair);
      four_suffix[q][0] = lesser(c[1], high_pair);
      four_suffix[q][1] = high_pair;

      // best of the four
      low_index = higher_wins(c[0], c[1], prefer_higher_2);
      low_cost = low_index ? c[1] : c[0];
      high_index = higher_wins(c[2], c[3], prefer_higher_2);
      high_cost = high_index ? c[3] : c[2];
      if (higher_wins(low_cost, high_cost, prefer_higher_2)) begin
        four_best[q] = high_cost;
        four_index[q] = {1'b1, high_index};
      end
      else begin
        four_best[q] = low_cost;
        four_index[q] = {1'b0, low_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    best_a <= four_best;
    index_a <= four_index;
    prefix_a <= four_prefix;
    suffix_a <= four_suffix;
    cost_a <= cost;
  end

  // stage B: the whole group

  logic                 prefer_higher_a;
  logic [5:0]           four_min [QUADS];
  logic [5:0]           leading [QUADS];
  logic [5:0]           trailing [QUADS];
  logic [5:0]           tree_cost [QUADS];
  logic [LANE_BITS-1:0] tree_index [QUADS];
  logic [5:0]           prefix_next [LANES];
  logic [5:0]           suffix_next [LANES];
  logic [5:0]           best_b;
  logic [LANE_BITS-1:0] index_b;
  logic [5:0]           prefix_b [1:LANES-3];
  logic [5:0]           suffix_b [1:LANES-2];
  logic [5:0]           cost_b [LANES];

  assign prefer_higher_a = phase_a < PHASE_BITS'(G / 2);

  // Minima over fours 0..q and q..QUADS-1 as parallel prefixes, so the depth grows
  // with the logarithm of the number of fours.
  always_comb begin
    logic [5:0] level [QUADS];

    for (int q = 0; q < QUADS; q++) begin
      four_min[q] = prefix_a[q][2];
    end

    leading = four_min;
    for (int step = 1; step < QUADS; step = step * 2) begin
      level = leading;
      for (int q = 0; q < QUADS; q++) begin
        if ((q & step) != 0) begin
          leading[q] = lesser(level[q], level[(q & ~(2 * step - 1)) + step - 1]);
        end
      end
    end

    trailing = four_min;
    for (int step = 1; step < QUADS; step = step * 2) begin
      level = trailing;
      for (int q = 0; q < QUADS; q++) begin
        if ((q & step) == 0) begin
          trailing[q] = lesser(level[q], level[(q & ~(2 * step - 1)) + step]);
        end
      end
    end
  end

  // prefix and suffix minima over lanes
  always_comb begin
    logic [5:0] inside_prefix;
    logic [5:0] inside_suffix;

    for (int i = 0; i < LANES; i++) begin
      if (i % 4 == 0) begin
        inside_prefix = cost_a[i];
        inside_suffix = prefix_a[i / 4][2];
      end
      else if (i % 4 == 3) begin
        inside_prefix = prefix_a[i / 4][2];
        inside_suffix = cost_a[i];
      end
      else begin
        inside_prefix = prefix_a[i / 4][i % 4 - 1];
        inside_suffix = suffix_a[i / 4][i % 4 - 1];
      end
      prefix_next[i] = (i < 4) ? inside_prefix : lesser(leading[i / 4 - 1], inside_prefix);
      suffix_next[i] = (i >= LANES - 4) ? inside_suffix : lesser(trailing[i / 4 + 1], inside_suffix);
    end
  end

  // best of the fours, lower four first in every pair
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      tree_cost[q] = best_a[q];
      tree_index[q] = LANE_BITS'(4 * q) | LANE_BITS'(index_a[q]);
    end
    for (int step = 1; step < QUADS; step = step * 2) begin
      for (int q = 0; q < QUADS; q = q + 2 * step) begin
        if (higher_wins(tree_cost[q], tree_cost[q + step], prefer_higher_a)) begin
          tree_cost[q] = tree_cost[q + step];
          tree_index[q] = tree_index[q + step];
        end
      end
    end
  end

  // Prefix 0 and suffix LANES-1 are single lanes and are taken from cost_b, and the
  // last two prefixes are never used, so those registers are left out.
  always_ff @(posedge clk) begin
    best_b <= tree_cost[0];
    index_b <= tree_index[0];
    for (int i = 1; i <= LANES - 3; i++) begin
      prefix_b[i] <= prefix_next[i];
    end
    for (int i = 1; i <= LANES - 2; i++) begin
      suffix_b[i] <= suffix_next[i];
    end
    cost_b <= cost_a;
  end

  // stage C: neighbours of the winner and the best outside them

  logic [5:0] below;
  logic [5:0] above;
  logic [5:0] minus;
  logic [5:0] plus;
  logic [6:0] index_c;

  always_comb begin
    below = 6'd63;
    above = 6'd63;
    minus = 6'd63;
    plus = 6'd63;
    if (index_b == LANE_BITS'(2)) begin
      below = cost_b[0];
    end
    if (index_b == LANE_BITS'(LANES - 3)) begin
      above = cost_b[LANES - 1];
    end
    for (int i = 3; i < LANES; i++) begin
      if (index_b == LANE_BITS'(i)) begin
        below = prefix_b[i - 2];
      end
    end
    for (int i = 0; i < LANES - 3; i++) begin
      if (index_b == LANE_BITS'(i)) begin
        above = suffix_b[i + 2];
      end
    end
    for (int i = 1; i < LANES; i++) begin
      if (index_b == LANE_BITS'(i)) begin
        minus = cost_b[i - 1];
      end
    end
    for (int i = 0; i < LANES - 1; i++) begin
      if (index_b == LANE_BITS'(i)) begin
        plus = cost_b[i + 1];
      end
    end
  end

  assign index_c = {phase_b, index_b};

  always_ff @(posedge clk) begin
    group_best <= best_b;
    group_index <= index_c;
    group_rank <= index_c[6] ? {index_c[5:0], 1'b0} : {~index_c[5:0], 1'b1};
    group_second <= lesser(below, above);
    group_minus <= minus;
    group_plus <= plus;
    group_tail <= suffix_b[1];
    group_first <= cost_b[0];
    group_last <= cost_b[LANES - 1];
  end

endmodule
