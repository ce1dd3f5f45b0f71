// Mackerel-DISMON stereo depth monitor.
// Pixel pairs enter on s_axis, the right pixel goes into its census front end and the left
// one through a delay line into the other. The window and lanes compare each left word with
// 128 right words in G cycles, the group stage and winner turn the costs into a map word on
// m_axis_disp, and the histogram and monitor send line and frame reports on m_axis_rpt.
module dismon #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_disp_tdata,
  output logic        m_axis_disp_tuser,
  output logic        m_axis_disp_tlast,
  output logic        m_axis_disp_tvalid,
  input  logic        m_axis_disp_tready,
  output logic [63:0] m_axis_rpt_tdata,
  output logic        m_axis_rpt_tlast,
  output logic        m_axis_rpt_tvalid,
  input  logic        m_axis_rpt_tready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int G = 128 / LANES;
  localparam int PHASE_BITS = $clog2(G);
  localparam int COPIES = LANES / 4;
  // A map word holds its credit from the start of its lane slot for G + 14 cycles, and a
  // pixel slot is decided 4 cycles before it starts, so 1 + ceil(18 / G) credits keep the
  // slots back to back (4 at 16 lanes, 6 at 32).
  localparam int DISP_DEPTH = 1 + (18 + G - 1) / G;
  localparam int RPT_DEPTH = 4;

  // The flow stitches the chains and drives scan_out.
  assign scan_out = '0;

  // resets
  logic input_reset;
  logic left_census_reset;
  logic right_census_reset;
  logic window_reset;
  logic winner_reset;
  logic config_reset;
  logic histogram_reset;
  logic monitor_reset;
  logic output_reset;

  // root clock gates
  logic front_enable;
  logic window_enable;
  logic winner_enable;
  logic histogram_enable;
  logic front_clk;
  logic window_clk;
  logic winner_clk;
  logic histogram_clk;

  dismon_clock_gate front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  dismon_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  dismon_clock_gate winner_gate (
    .clk         (clk),
    .enable      (winner_enable),
    .test_enable (scan_en),
    .gclk        (winner_clk)
  );

  dismon_clock_gate histogram_gate (
    .clk         (clk),
    .enable      (histogram_enable),
    .test_enable (scan_en),
    .gclk        (histogram_clk)
  );

  // sequencer
  logic                  beat_start;
  logic                  beat_last;
  logic                  line_open;
  logic                  close_cut;
  logic                  disp_pop;
  logic                  accept_ok;
  logic                  start_pixel;
  logic                  start_pad;
  logic                  slot_start;
  logic                  census_load;
  logic                  slot_cycle;
  logic [PHASE_BITS-1:0] phase;
  logic                  hist_wake;

  // tags of the word in the window
  logic        tag_push;
  logic [10:0] tag_column;
  logic        tag_first;
  logic        tag_last;
  logic        tag_valid;

  // input unit
  logic        hist_ready;
  logic        rpt_room;
  logic        frame_pending;
  logic        right_pixel;
  logic [7:0]  right_luma;
  logic        right_first;
  logic        right_last;
  logic [10:0] right_column;
  logic        left_pixel;
  logic [7:0]  left_luma;
  logic        left_first;
  logic        left_last;
  logic [10:0] left_column;
  logic        word_right_parity;
  logic        word_left_parity;
  logic        word_push;
  logic [10:0] word_column;
  logic        word_first;
  logic        word_last;
  logic        frame_start;
  logic        frame_close;
  logic [10:0] frame_map_lines;
  logic [10:0] frame_width;
  logic        cfg_load;
  logic [63:0] cfg_data;
  logic        rpt_reserve;

  dismon_sequencer #(
    .LANES      (LANES),
    .DISP_DEPTH (DISP_DEPTH)
  ) sequencer (
    .clk                (clk),
    .window_clk         (window_clk),
    .rst_n              (rst_n),
    .input_reset        (input_reset),
    .left_census_reset  (left_census_reset),
    .right_census_reset (right_census_reset),
    .window_reset       (window_reset),
    .winner_reset       (winner_reset),
    .config_reset       (config_reset),
    .histogram_reset    (histogram_reset),
    .monitor_reset      (monitor_reset),
    .output_reset       (output_reset),
    .beat_start         (beat_start),
    .beat_last          (beat_last),
    .line_open          (line_open),
    .close_cut          (close_cut),
    .word_push          (word_push),
    .held_push          (tag_push),
    .disp_pop           (disp_pop),
    .accept_ok          (accept_ok),
    .start_pixel        (start_pixel),
    .start_pad          (start_pad),
    .slot_start         (slot_start),
    .census_load        (census_load),
    .slot_cycle         (slot_cycle),
    .phase              (phase),
    .front_enable       (front_enable),
    .window_enable      (window_enable),
    .winner_enable      (winner_enable),
    .hist_wake          (hist_wake)
  );

  dismon_input input_unit (
    .clk               (clk),
    .front_clk         (front_clk),
    .rst               (input_reset),
    .rst_n             (rst_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .hist_ready        (hist_ready),
    .rpt_room          (rpt_room),
    .frame_pending     (frame_pending),
    .accept_ok         (accept_ok),
    .start_pixel       (start_pixel),
    .start_pad         (start_pad),
    .slot_start        (slot_start),
    .census_load       (census_load),
    .beat_start        (beat_start),
    .beat_last         (beat_last),
    .line_open         (line_open),
    .close_cut         (close_cut),
    .right_pixel       (right_pixel),
    .right_luma        (right_luma),
    .right_first       (right_first),
    .right_last        (right_last),
    .right_column      (right_column),
    .left_pixel        (left_pixel),
    .left_luma         (left_luma),
    .left_first        (left_first),
    .left_last         (left_last),
    .left_column       (left_column),
    .word_right_parity (word_right_parity),
    .word_left_parity  (word_left_parity),
    .word_push         (word_push),
    .word_column       (word_column),
    .word_first        (word_first),
    .word_last         (word_last),
    .frame_start       (frame_start),
    .frame_close       (frame_close),
    .frame_map_lines   (frame_map_lines),
    .frame_width       (frame_width),
    .cfg_load          (cfg_load),
    .cfg_data          (cfg_data),
    .rpt_reserve       (rpt_reserve)
  );

  // census front ends
  logic [47:0] right_census;
  logic        right_census_valid;
  logic [47:0] left_census;
  logic        left_census_valid;

  dismon_census right_front (
    .clk          (front_clk),
    .rst          (right_census_reset),
    .slot_start   (slot_start),
    .pixel        (right_pixel),
    .luma         (right_luma),
    .line_first   (right_first),
    .line_last    (right_last),
    .column       (right_column),
    .census       (right_census),
    .census_valid (right_census_valid)
  );

  dismon_census left_front (
    .clk          (front_clk),
    .rst          (left_census_reset),
    .slot_start   (slot_start),
    .pixel        (left_pixel),
    .luma         (left_luma),
    .line_first   (left_first),
    .line_last    (left_last),
    .column       (left_column),
    .census       (left_census),
    .census_valid (left_census_valid)
  );

  // window
  logic [47:0] lane_right [LANES];
  logic        lane_right_valid [LANES];
  logic        lane_right_parity [LANES];
  logic [47:0] lane_left [COPIES];
  logic        lane_left_valid [COPIES];
  logic        lane_left_parity [COPIES];

  dismon_window #(
    .LANES (LANES)
  ) window (
    .clk               (window_clk),
    .rst               (window_reset),
    .slot_cycle        (slot_cycle),
    .phase             (phase),
    .right_census      (right_census),
    .right_valid       (right_census_valid),
    .right_parity      (word_right_parity),
    .left_census       (left_census),
    .left_valid        (left_census_valid),
    .left_parity       (word_left_parity),
    .left_push         (word_push),
    .left_column       (word_column),
    .left_first        (word_first),
    .left_last         (word_last),
    .lane_right        (lane_right),
    .lane_right_valid  (lane_right_valid),
    .lane_right_parity (lane_right_parity),
    .lane_left         (lane_left),
    .lane_left_valid   (lane_left_valid),
    .lane_left_parity  (lane_left_parity),
    .tag_push          (tag_push),
    .tag_column        (tag_column),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_valid         (tag_valid)
  );

  // lanes
  logic [5:0] cost [LANES];

  for (genvar j = 0; j < LANES; j++) begin : lanes
    dismon_lane lane (
      .clk          (winner_clk),
      .left_word    (lane_left[j / 4]),
      .left_valid   (lane_left_valid[j / 4]),
      .left_parity  (lane_left_parity[j / 4]),
      .right_word   (lane_right[j]),
      .right_valid  (lane_right_valid[j]),
      .right_parity (lane_right_parity[j]),
      .cost         (cost[j])
    );
  end

  // group stage and winner
  logic                  group_valid;
  logic [PHASE_BITS-1:0] group_phase;
  logic [5:0]            group_best;
  logic [6:0]            group_index;
  logic [6:0]            group_rank;
  logic [5:0]            group_second;
  logic [5:0]            group_minus;
  logic [5:0]            group_plus;
  logic [5:0]            group_tail;
  logic [5:0]            group_first;
  logic [5:0]            group_last;

  dismon_group #(
    .LANES (LANES)
  ) group (
    .clk          (winner_clk),
    .rst          (winner_reset),
    .slot_cycle   (slot_cycle),
    .phase        (phase),
    .cost         (cost),
    .group_valid  (group_valid),
    .group_phase  (group_phase),
    .group_best   (group_best),
    .group_index  (group_index),
    .group_rank   (group_rank),
    .group_second (group_second),
    .group_minus  (group_minus),
    .group_plus   (group_plus),
    .group_tail   (group_tail),
    .group_first  (group_first),
    .group_last   (group_last)
  );

  logic [9:0]  p_near;
  logic [9:0]  p_far;
  logic [10:0] edge_width;
  logic [9:0]  parallax_limit;
  logic [9:0]  divergence_limit;
  logic [3:0]  uniqueness;
  logic        res_push;
  logic [15:0] res_data;
  logic        res_first;
  logic        res_last;
  logic [10:0] res_column;

  dismon_winner #(
    .LANES (LANES)
  ) winner (
    .clk          (winner_clk),
    .rst          (winner_reset),
    .group_valid  (group_valid),
    .group_phase  (group_phase),
    .group_best   (group_best),
    .group_index  (group_index),
    .group_rank   (group_rank),
    .group_second (group_second),
    .group_minus  (group_minus),
    .group_plus   (group_plus),
    .group_tail   (group_tail),
    .group_first  (group_first),
    .group_last   (group_last),
    .tag_push     (tag_push),
    .tag_column   (tag_column),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .tag_valid    (tag_valid),
    .uniqueness   (uniqueness),
    .res_push     (res_push),
    .res_data     (res_data),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_column   (res_column)
  );

  // configuration
  logic frame_report_done;

  dismon_config configuration (
    .clk               (clk),
    .rst               (config_reset),
    .cfg_load          (cfg_load),
    .cfg_data          (cfg_data),
    .frame_start       (frame_start),
    .frame_close       (frame_close),
    .frame_report_done (frame_report_done),
    .p_near            (p_near),
    .p_far             (p_far),
    .edge_width        (edge_width),
    .parallax_limit    (parallax_limit),
    .divergence_limit  (divergence_limit),
    .uniqueness        (uniqueness)
  );

  // histogram and monitor
  logic        line_done;
  logic        line_empty;
  logic [8:0]  line_near;
  logic [8:0]  line_far;
  logic [10:0] line_count;
  logic        rpt_push;
  logic [63:0] rpt_data;
  logic        rpt_last;

  dismon_histogram histogram (
    .clk        (clk),
    .gclk       (histogram_clk),
    .rst        (histogram_reset),
    .hist_wake  (hist_wake),
    .clock_en   (histogram_enable),
    .res_push   (res_push),
    .res_data   (res_data),
    .res_last   (res_last),
    .p_near     (p_near),
    .p_far      (p_far),
    .ready      (hist_ready),
    .line_done  (line_done),
    .line_empty (line_empty),
    .line_near  (line_near),
    .line_far   (line_far),
    .line_count (line_count)
  );

  dismon_monitor monitor (
    .clk               (clk),
    .rst               (monitor_reset),
    .res_push          (res_push),
    .res_data          (res_data),
    .res_column        (res_column),
    .res_last          (res_last),
    .frame_width       (frame_width),
    .edge_width        (edge_width),
    .parallax_limit    (parallax_limit),
    .divergence_limit  (divergence_limit),
    .line_done         (line_done),
    .line_empty        (line_empty),
    .line_near         (line_near),
    .line_far          (line_far),
    .line_count        (line_count),
    .frame_close       (frame_close),
    .frame_map_lines   (frame_map_lines),
    .rpt_push          (rpt_push),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last),
    .frame_report_done (frame_report_done),
    .frame_pending     (frame_pending)
  );

  // output buffers
  dismon_output #(
    .DISP_DEPTH (DISP_DEPTH),
    .RPT_DEPTH  (RPT_DEPTH)
  ) output_unit (
    .clk                (clk),
    .rst                (output_reset),
    .res_push           (res_push),
    .res_data           (res_data),
    .res_first          (res_first),
    .res_last           (res_last),
    .m_axis_disp_tdata  (m_axis_disp_tdata),
    .m_axis_disp_tuser  (m_axis_disp_tuser),
    .m_axis_disp_tlast  (m_axis_disp_tlast),
    .m_axis_disp_tvalid (m_axis_disp_tvalid),
    .m_axis_disp_tready (m_axis_disp_tready),
    .disp_pop           (disp_pop),
    .rpt_push           (rpt_push),
    .rpt_data           (rpt_data),
    .rpt_last           (rpt_last),
    .rpt_reserve        (rpt_reserve),
    .rpt_room           (rpt_room),
    .m_axis_rpt_tdata   (m_axis_rpt_tdata),
    .m_axis_rpt_tlast   (m_axis_rpt_tlast),
    .m_axis_rpt_tvalid  (m_axis_rpt_tvalid),
    .m_axis_rpt_tready  (m_axis_rpt_tready)
  );

endmodule
