// Winner pipeline: running merge of the G groups of a pixel, refinement and map word.
// Groups arrive in candidate order, so a group can border the running winner only across
// its first lane. The merge keeps the best cost, index and rank, the costs on both sides
// of the winner (the right one pending while the winner is a group's last lane), the best
// outside its neighbours and the previous group's last cost. Refinement and uniqueness
// then need only comparisons, and spare stages put the word on the result bus at edge 12.
module dismon_winner #(
  parameter int LANES = 16,
  localparam int G = 128 / LANES,
  localparam int PHASE_BITS = $clog2(G),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  group_valid,
  input  logic [PHASE_BITS-1:0] group_phase,
  input  logic [5:0]            group_best,
  input  logic [6:0]            group_index,
  input  logic [6:0]            group_rank,
  input  logic [5:0]            group_second,
  input  logic [5:0]            group_minus,
  input  logic [5:0]            group_plus,
  input  logic [5:0]            group_tail,
  input  logic [5:0]            group_first,
  input  logic [5:0]            group_last,
  input  logic                  tag_push,
  input  logic [10:0]           tag_column,
  input  logic                  tag_first,
  input  logic                  tag_last,
  input  logic                  tag_valid,
  input  logic [3:0]            uniqueness,
  output logic                  res_push,
  output logic [15:0]           res_data,
  output logic                  res_first,
  output logic                  res_last,
  output logic [10:0]           res_column
);

  function automatic logic [5:0] lesser(input logic [5:0] a, input logic [5:0] b);
    return (b < a) ? b : a;
  endfunction

  // word tags, pixel of edge 1 out at edge 6
  logic [14:0] tag_delay [6];

  always_ff @(posedge clk) begin
    tag_delay[0] <= {tag_push, tag_column, tag_first, tag_last, tag_valid};
    for (int i = 1; i < 6; i++) begin
      tag_delay[i] <= tag_delay[i - 1];
    end
  end

  // running merge

  logic       opening;
  logic       closing;
  logic       take;
  logic       lane_first;
  logic       lane_last;
  logic [5:0] carried;
  logic [5:0] run_best;
  logic [6:0] run_index;
  logic [6:0] run_rank;
  logic [5:0] run_minus;
  logic [5:0] run_plus;
  logic       run_pending;
  logic [5:0] run_second;
  logic [5:0] run_last;
  logic       merged;

  assign opening = group_phase == '0;
  assign closing = group_phase == PHASE_BITS'(G - 1);
  assign take = opening || (group_best < run_best) || ((group_best == run_best) && (group_rank < run_rank));
  assign lane_first = group_index[LANE_BITS-1:0] == '0;
  assign lane_last = group_index[LANE_BITS-1:0] == LANE_BITS'(LANES - 1);

  // Best of the candidates seen so far that stay outside the new winner's neighbours.
  // That is the old best, unless the old winner is the new winner's left neighbour.
  always_comb begin
    if (opening) begin
      carried = 6'd63;
    end
    else if (lane_first && run_pending) begin
      carried = lesser(run_second, run_minus);
    end
    else begin
      carried = run_best;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pending <= 1'b0;
    end
    else if (group_valid) begin
      if (take) begin
        run_pending <= lane_last && !closing;
      end
      else begin
        run_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      run_last <= group_last;
      if (take) begin
        run_best <= group_best;
        run_index <= group_index;
        run_rank <= group_rank;
        if (!lane_first) begin
          run_minus <= group_minus;
        end
        else if (opening) begin
          run_minus <= 6'd63;
        end
        else begin
          run_minus <= run_last;
        end
        run_plus <= lane_last ? 6'd63 : group_plus;
        run_second <= lesser(group_second, carried);
      end
      else if (run_pending) begin
        run_plus <= group_first;
        run_second <= lesser(run_second, group_tail);
      end
      else begin
        run_second <= lesser(run_second, group_best);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged <= 1'b0;
    end
    else begin
      merged <= group_valid && closing;
    end
  end

  // stage flags, one per register stage after the merge
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], merged};
    end
  end

  // refinement terms, uniqueness product

  logic [6:0] sum_sides;
  logic [6:0] spread;
  logic [5:0] term_magnitude;
  logic       term_negative;
  logic [7:0] term_denominator;
  logic       term_end;
  logic [9:0] term_product;
  logic [5:0] term_gap;
  logic [5:0] term_best;
  logic [6:0] term_index;
  logic [14:0] term_tag;

  assign sum_sides = 7'(run_minus) + 7'(run_plus);
  assign spread = sum_sides - {run_best, 1'b0};

  always_ff @(posedge clk) begin
    if (merged) begin
      term_magnitude <= (run_minus < run_plus) ? run_plus - run_minus : run_minus - run_plus;
      term_negative <= run_minus < run_plus;
      term_denominator <= {spread, 1'b0};
      term_end <= (run_minus == 6'd63) || (run_plus == 6'd63);
      term_product <= 10'(uniqueness) * 10'(run_second);
      term_gap <= run_second - run_best;
      term_best <= run_best;
      term_index <= run_index;
      term_tag <= tag_delay[5];
    end
  end

  // quarter-pixel step and rejection

  logic [8:0] scaled;
  logic [9:0] triple;
  logic [2:0] step_offset;
  logic       step_reject;
  logic [5:0] step_best;
  logic [6:0] step_index;
  logic [14:0] step_tag;

  assign scaled = {term_magnitude, 3'b000};
  assign triple = 10'(term_denominator) + {1'b0, term_denominator, 1'b0};

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      if (term_end || (9'(scaled) <= 9'(term_denominator))) begin
        step_offset <= 3'd0;
      end
      else if (10'(scaled) <= triple) begin
        step_offset <= term_negative ? 3'b111 : 3'b001;
      end
      else begin
        step_offset <= term_negative ? 3'b110 : 3'b010;
      end
      step_reject <= term_product > {term_gap, 4'b0000};
      step_best <= term_best;
      step_index <= term_index;
      step_tag <= term_tag;
    end
  end

  // map word: disparity 4 * (index - 64) + offset, or the border word

  logic [8:0]  disparity;
  logic        word_valid;
  logic [15:0] word;

  assign disparity = {~step_index[6], step_index[5:0], 2'b00} + {{6{step_offset[2]}}, step_offset};
  assign word_valid = step_tag[0] && !step_reject;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      word <= step_tag[0] ? {step_best, word_valid, disparity} : 16'hFC00;
    end
  end

  // spare stages to edge 12
  logic [15:0] spare_word [2];
  logic [14:0] spare_tag [3];

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      spare_tag[0] <= step_tag;
    end
    if (stage_valid[2]) begin
      spare_word[0] <= word;
      spare_tag[1] <= spare_tag[0];
    end
    if (stage_valid[3]) begin
      spare_word[1] <= spare_word[0];
      spare_tag[2] <= spare_tag[1];
    end
  end

  // result bus
  always_ff @(posedge clk) begin
    if (rst) begin
      res_push <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end
    else begin
      res_push <= stage_valid[4] && spare_tag[2][14];
      res_first <= stage_valid[4] && spare_tag[2][14] && spare_tag[2][2];
      res_last <= stage_valid[4] && spare_tag[2][14] && spare_tag[2][1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      res_data <= spare_word[1];
      res_column <= spare_tag[2][13:3];
    end
  end

endmodule
