// Unknown control outputs after reset, in a four-state run with traffic from a test case

`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int MAX_BEATS = 1 << 20;
  localparam int DRAIN_CYCLES = 100;
  localparam int WHOLE_DRAIN_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [15:0] m_axis_disp_tdata;
  wire m_axis_disp_tuser;
  wire m_axis_disp_tlast;
  wire m_axis_disp_tvalid;
  wire [63:0] m_axis_rpt_tdata;
  wire m_axis_rpt_tlast;
  wire m_axis_rpt_tvalid;
  wire [15:0] scan_out;

  dismon dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_disp_tdata(m_axis_disp_tdata),
    .m_axis_disp_tuser(m_axis_disp_tuser),
    .m_axis_disp_tlast(m_axis_disp_tlast),
    .m_axis_disp_tvalid(m_axis_disp_tvalid),
    .m_axis_disp_tready(1'b1),
    .m_axis_rpt_tdata(m_axis_rpt_tdata),
    .m_axis_rpt_tlast(m_axis_rpt_tlast),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Settings
  string stim_path;
  real period_ns = 0.941;
  int settle_cycles = 4;
  int max_cycles = 40000;
  bit whole = 1'b0;

  // Beats as {tlast, tuser, tdata}, as the case generator writes them
  logic [19:0] stim [MAX_BEATS];
  int beat_count = 0;
  int beat_index = 0;

  int cycle = 0;
  int unknown_cycles = 0;
  int last_unknown = -1;
  int disp_words = 0;
  int line_reports = 0;
  int frame_reports = 0;
  int done_cycle = -1;
  bit ready = 1'b0;

  // Outputs that the whole stimulus must give
  int expected_words = 0;
  int expected_lines = 0;
  int expected_frames = 0;

  // A line ends at tlast, after 2048 pixels, or where a configuration beat or a start of frame closes
  // its frame. Only the count of words is given for lines beside short ones, so only counts are judged.
  function automatic void count_outputs();
    bit frame_open;
    int line;
    int column;

    frame_open = 1'b0;
    line = 0;
    column = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (frame_open && (stim[b][17] || stim[b][16])) begin
        if (column > 0 && line >= 6) begin
          expected_words += column;
          expected_lines++;
        end
        expected_frames++;
        frame_open = 1'b0;
      end
      if (stim[b][17])
        continue;
      if (stim[b][16]) begin
        frame_open = 1'b1;
        line = 0;
        column = 0;
      end
      if (!frame_open)
        continue;
      column++;
      if (stim[b][18] || column == 2048) begin
        if (line >= 6) begin
          expected_words += column;
          expected_lines++;
        end
        line++;
        column = 0;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) begin
      $display("XPROP FAIL: no +stim=FILE");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("settle=%d", settle_cycles));
    whole = $test$plusargs("whole");
    for (int i = 0; i < MAX_BEATS; i++)
      stim[i] = 'x;
    $readmemh(stim_path, stim);
    while (beat_count < MAX_BEATS && (^stim[beat_count]) !== 1'bx)
      beat_count++;
    if (beat_count == 0) begin
      $display("XPROP FAIL: no beat in %s", stim_path);
      $finish;
    end
    $display("%0d beats from %s, clock %0.3f ns, outputs judged from cycle %0d", beat_count, stim_path, period_ns,
             1 + settle_cycles);

    // The whole stimulus takes about one slot of 4 cycles a beat, and a report can hold a beat back.
    if (whole) begin
      count_outputs();
      max_cycles = 50000 + 8 * beat_count;
      $display("whole stimulus: %0d map words, %0d line reports and %0d frame reports expected", expected_words,
               expected_lines, expected_frames);
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    ready = 1'b1;
    forever begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end
  end

  // Drive side
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES)
      rst_n = 1'b1;
    if (rst_n && beat_index < beat_count) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = stim[beat_index][18:0];
    end else begin
      s_axis_tvalid = 1'b0;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = '0;
    end
  end

  function automatic string unknown_controls();
    string text;
    text = "";
    if ((^s_axis_tready) === 1'bx)
      text = {text, " s_axis_tready"};
    if ((^m_axis_disp_tvalid) === 1'bx)
      text = {text, " m_axis_disp_tvalid"};
    if ((^m_axis_rpt_tvalid) === 1'bx)
      text = {text, " m_axis_rpt_tvalid"};
    if (m_axis_disp_tvalid === 1'b1 && (^{m_axis_disp_tlast, m_axis_disp_tuser}) === 1'bx)
      text = {text, " m_axis_disp_tlast/tuser"};
    if (m_axis_rpt_tvalid === 1'b1 && (^m_axis_rpt_tlast) === 1'bx)
      text = {text, " m_axis_rpt_tlast"};
    return text;
  endfunction

  // Sampling edge: cycle 1 is the first edge that samples rst_n low.
  always @(posedge clk) begin
    string unknown;

    if (ready) begin
      cycle++;
      unknown = unknown_controls();
      if (unknown != "") begin
        last_unknown = cycle;
        if (cycle > settle_cycles) begin
          unknown_cycles++;
          if (unknown_cycles <= 5)
            $display("cycle %0d:%s unknown", cycle, unknown);
        end
      end

      if (s_axis_tvalid && s_axis_tready === 1'b1)
        beat_index++;
      if (m_axis_disp_tvalid === 1'b1)
        disp_words++;
      if (m_axis_rpt_tvalid === 1'b1 && m_axis_rpt_tlast === 1'b0)
        line_reports++;
      if (m_axis_rpt_tvalid === 1'b1 && m_axis_rpt_tlast === 1'b1)
        frame_reports++;

      if (done_cycle < 0 && !whole && line_reports > 0 && frame_reports > 0)
        done_cycle = cycle;
      if (done_cycle < 0 && whole && beat_index == beat_count && disp_words >= expected_words &&
          line_reports >= expected_lines && frame_reports >= expected_frames)
        done_cycle = cycle;
      if (done_cycle >= 0 && cycle == done_cycle + (whole ? WHOLE_DRAIN_CYCLES : DRAIN_CYCLES)) begin
        $display("%0d cycles, %0d beats taken, %0d map words, %0d line reports, %0d frame reports", cycle,
                 beat_index, disp_words, line_reports, frame_reports);
        $display("control outputs last unknown in cycle %0d after reset was first applied", last_unknown);
        if (unknown_cycles != 0)
          $display("XPROP FAIL: control outputs unknown in %0d cycles after cycle %0d", unknown_cycles,
                   settle_cycles);
        else if (whole && (disp_words != expected_words || line_reports != expected_lines ||
                           frame_reports != expected_frames))
          $display("XPROP FAIL: outputs beyond the %0d map words, %0d line reports and %0d frame reports expected",
                   expected_words, expected_lines, expected_frames);
        else if (whole)
          $display("XPROP PASS: no unknown control output from cycle %0d to %0d, and all %0d beats, %0d map words and %0d reports through",
                   settle_cycles + 1, cycle, beat_count, disp_words, line_reports + frame_reports);
        else
          $display("XPROP PASS: no unknown control output from cycle %0d to %0d", settle_cycles + 1, cycle);
        $finish;
      end
      if (cycle >= max_cycles) begin
        if (whole)
          $display("XPROP FAIL: the whole stimulus did not come through within %0d cycles (%0d of %0d beats taken, %0d of %0d map words, %0d of %0d line reports, %0d of %0d frame reports, %0d cycles with unknowns)",
                   max_cycles, beat_index, beat_count, disp_words, expected_words, line_reports, expected_lines,
                   frame_reports, expected_frames, unknown_cycles);
        else
          $display("XPROP FAIL: no line report and frame report within %0d cycles (%0d beats taken, %0d line reports, %0d frame reports, %0d cycles with unknowns)",
                   max_cycles, beat_index, line_reports, frame_reports, unknown_cycles);
        $finish;
      end
    end
  end

endmodule
