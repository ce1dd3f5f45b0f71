// Line and frame reports.
// Valid map words with negative disparity in the edge zones are counted per map line.
// When the histogram finishes a line we test its percentiles against the limits and write
// the line report, and once a closed frame has all its line reports we write its frame
// report. Report entries are reserved by the input unit, so a push is never refused.
module dismon_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        res_push,
  input  logic [15:0] res_data,
  input  logic [10:0] res_column,
  input  logic        res_last,
  input  logic [10:0] frame_width,
  input  logic [10:0] edge_width,
  input  logic [9:0]  parallax_limit,
  input  logic [9:0]  divergence_limit,
  input  logic        line_done,
  input  logic        line_empty,
  input  logic [8:0]  line_near,
  input  logic [8:0]  line_far,
  input  logic [10:0] line_count,
  input  logic        frame_close,
  input  logic [10:0] frame_map_lines,
  output logic        rpt_push,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        frame_report_done,
  output logic        frame_pending
);

  // Local copies of the configuration and frame width. The configuration sits at the
  // west edge and the monitor at the east edge, so these wires get a cycle of their own.
  // They change only between frames, long before the next map line reaches the monitor.

  logic [10:0] frame_width_local;
  logic [10:0] edge_width_local;
  logic [9:0]  parallax_local;
  logic [9:0]  divergence_local;

  always_ff @(posedge clk) begin
    frame_width_local <= frame_width;
    edge_width_local <= edge_width;
    parallax_local <= parallax_limit;
    divergence_local <= divergence_limit;
  end

  // edge zones

  logic signed [11:0] right_zone;
  logic               in_zone;
  logic               edge_hit;
  logic               edge_line_end;
  logic [10:0]        edge_count;
  logic [10:0]        line_edge_count;

  always_ff @(posedge clk) begin
    right_zone <= $signed({1'b0, frame_width_local}) - $signed({1'b0, edge_width_local});
  end

  assign in_zone = (res_column < edge_width_local) || ($signed({1'b0, res_column}) >= right_zone);

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_hit <= 1'b0;
      edge_line_end <= 1'b0;
      edge_count <= '0;
    end
    else begin
      edge_hit <= res_push && res_data[9] && res_data[8] && in_zone;
      edge_line_end <= res_push && res_last;
      if (edge_line_end) begin
        edge_count <= '0;
      end
      else begin
        edge_count <= edge_count + 11'(edge_hit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_line_end) begin
      line_edge_count <= edge_count + 11'(edge_hit);
    end
  end

  // line tests

  logic              test_valid;
  logic              test_empty;
  logic [8:0]        test_near;
  logic [8:0]        test_far;
  logic [10:0]       test_count;
  logic [10:0]       test_edge_count;
  logic signed [9:0] test_spread;
  logic              test_edge;
  logic              test_divergence;
  logic              depth_budget;
  logic              line_flagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end
    else begin
      test_valid <= line_done;
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      test_empty <= line_empty;
      test_near <= line_near;
      test_far <= line_far;
      test_count <= line_count;
      test_edge_count <= line_edge_count;
      test_spread <= $signed({line_far[8], line_far}) - $signed({line_near[8], line_near});
      test_edge <= !line_empty && (line_edge_count != '0);
      test_divergence <= !line_empty && ($signed({line_far[8], line_far}) > $signed(divergence_local));
    end
  end

  assign depth_budget = !test_empty && ($signed({test_spread[9], test_spread}) > $signed({1'b0, parallax_local}));
  assign line_flagged = test_edge || test_divergence || depth_budget;

  // frame state

  logic [10:0] line_number;
  logic [7:0]  frame_number;
  logic [10:0] frame_lines;
  logic        frame_fire;
  logic        any_empty;
  logic        any_edge;
  logic        any_divergence;
  logic        any_budget;
  logic [10:0] flagged_lines;
  logic [10:0] empty_lines;
  logic        depth_seen;
  logic [8:0]  least_near;
  logic [8:0]  greatest_far;

  assign frame_fire = frame_pending && !test_valid && (line_number == frame_lines);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending <= 1'b0;
      line_number <= '0;
      frame_number <= '0;
      any_empty <= 1'b0;
      any_edge <= 1'b0;
      any_divergence <= 1'b0;
      any_budget <= 1'b0;
      flagged_lines <= '0;
      empty_lines <= '0;
      depth_seen <= 1'b0;
    end
    else begin
      if (test_valid) begin
        line_number <= line_number + 1'b1;
        any_empty <= any_empty || test_empty;
        any_edge <= any_edge || test_edge;
        any_divergence <= any_divergence || test_divergence;
        any_budget <= any_budget || depth_budget;
        flagged_lines <= flagged_lines + 11'(line_flagged);
        empty_lines <= empty_lines + 11'(test_empty);
        if (!test_empty) begin
          depth_seen <= 1'b1;
        end
      end
      else if (frame_fire) begin
        frame_pending <= 1'b0;
        line_number <= '0;
        frame_number <= frame_number + 1'b1;
        any_empty <= 1'b0;
        any_edge <= 1'b0;
        any_divergence <= 1'b0;
        any_budget <= 1'b0;
        flagged_lines <= '0;
        empty_lines <= '0;
        depth_seen <= 1'b0;
      end
      if (frame_close) begin
        frame_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_close) begin
      frame_lines <= frame_map_lines;
    end
    if (test_valid && !test_empty) begin
      if (!depth_seen || ($signed(test_near) < $signed(least_near))) begin
        least_near <= test_near;
      end
      if (!depth_seen || ($signed(test_far) > $signed(greatest_far))) begin
        greatest_far <= test_far;
      end
    end
  end

  // report register

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_push <= 1'b0;
      frame_report_done <= 1'b0;
    end
    else begin
      rpt_push <= test_valid || frame_fire;
      frame_report_done <= !test_valid && frame_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (test_valid) begin
      rpt_last <= 1'b0;
      rpt_data <= {frame_number, test_edge_count, test_count, test_far, test_near, 1'b0,
                   depth_budget, test_divergence, test_edge, test_empty, line_number};
    end
    else if (frame_fire) begin
      rpt_last <= 1'b1;
      rpt_data <= {frame_number, empty_lines, flagged_lines,
                   depth_seen ? greatest_far : 9'd0, depth_seen ? least_near : 9'd0, 1'b0,
                   any_budget, any_divergence, any_edge, any_empty, frame_lines};
    end
  end

endmodule
