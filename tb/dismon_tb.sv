// Self-checking top-level testbench of dismon

`timescale 1ns / 1ps

module dismon_tb;

  // Latency rule at the ports: map word (line k, column x) reaches the port register P cycles after
  // input beat (line k + 6, column x + K) of the same frame is accepted, which is 13 cycles of latency.
  localparam int K = 68;
  localparam int P = 18;
  localparam int LATENCY = 13;

  // With s_axis_tvalid held high, pixel beats inside a line are taken one a slot of G cycles
  localparam int SLOT_CYCLES = 4;

  localparam int RESET_CYCLES = 16;
  localparam int READY_EDGES = 258;
  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_DISP = 1 << 20;
  localparam int MAX_RPT = 1 << 16;
  localparam int QUIET_CYCLES = 1000;
  localparam int IDLE_CYCLES = 2000;
  localparam int STALL_CYCLES = 20000;
  localparam int RELEASE_CYCLES = 1000;
  localparam int PROGRESS_CYCLES = 10000;
  localparam int LONG_HOLD_CYCLES = 100;

  // Ports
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
  logic m_axis_disp_tready = 1'b0;
  wire [63:0] m_axis_rpt_tdata;
  wire m_axis_rpt_tlast;
  wire m_axis_rpt_tvalid;
  logic m_axis_rpt_tready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .m_axis_disp_tready(m_axis_disp_tready),
    .m_axis_rpt_tdata(m_axis_rpt_tdata),
    .m_axis_rpt_tlast(m_axis_rpt_tlast),
    .m_axis_rpt_tvalid(m_axis_rpt_tvalid),
    .m_axis_rpt_tready(m_axis_rpt_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_path;
  int seed = 1;
  real period_ns = 0.941;
  bit gaps_in_lines = 1'b0;
  bit gaps_anywhere = 1'b0;
  bit disp_random = 1'b0;
  bit rpt_random = 1'b0;
  bit rpt_stall = 1'b0;
  bit measure_latency = 1'b0;
  bit workload = 1'b0;
  bit mid_reset = 1'b0;
  bit check_pace = 1'b0;
  bit pace_across_lines = 1'b0;

  // Case data, where bit 19 (bit 67 for reports) set marks an entry that no file line has filled
  logic [19:0] stim [MAX_BEATS];
  logic [19:0] disp_full [MAX_DISP];
  logic [19:0] disp_post [MAX_DISP];
  logic [67:0] rpt_full [MAX_RPT];
  logic [67:0] rpt_post [MAX_RPT];
  logic [31:0] meta [8];
  int stim_count = 0;
  int disp_full_count = 0;
  int rpt_full_count = 0;
  int reset_index = 0;
  int disp_post_count = 0;
  int rpt_post_count = 0;

  // Trigger beat and place (frame, map line, column) of every expected map word
  int trigger_full [MAX_DISP];
  int trigger_post [MAX_DISP];
  int place_full [MAX_DISP];
  int place_post [MAX_DISP];
  int accept_cycle [MAX_BEATS];
  int latency_words = 0;

  // Run state
  bit ready = 1'b0;
  bit seeded = 1'b0;
  bit failed = 1'b0;
  int cycle = 0;
  int cycle_limit = 0;
  int progress_limit = 0;
  int last_progress = 0;
  bit in_reset = 1'b0;
  bit reset_pending = 1'b0;
  bit reset_done = 1'b0;
  int reset_count = 0;
  int reset_edges = 0;
  int reset_start_cycle = 0;
  int reset_end_cycle = 0;
  bit ready_seen = 1'b0;
  int first_reset_cycle = 0;
  bit post = 1'b0;
  int beat_index = 0;
  bit beat_taken = 1'b0;
  int gap = 0;
  int disp_count = 0;
  int rpt_count = 0;
  int disp_count_before_reset = 0;
  int rpt_count_before_reset = 0;
  bit disp_shown = 1'b0;
  bit disp_hold = 1'b0;
  bit rpt_hold = 1'b0;
  logic [17:0] disp_held;
  logic [64:0] rpt_held;
  int done_cycle = -1;

  // Output ready patterns
  int disp_percent = 100;
  int rpt_percent = 100;
  int disp_pattern_left = 0;
  int rpt_pattern_left = 0;
  bit rpt_stalled = 1'b1;
  int rpt_stretch_left = STALL_CYCLES;

  // Figures
  int pixel_beats = 0;
  int first_pixel_cycle = -1;
  int last_pixel_cycle = -1;
  real busy_start_ns = 0.0;
  real busy_end_ns = 0.0;
  real idle_start_ns = 0.0;
  int latency_min = 0;
  int latency_max = 0;
  int latency_count = 0;
  int latency_errors = 0;
  int delay_min = 0;
  int delay_max = 0;
  int held_cycles = 0;
  int held_longest = 0;
  int held_stretches = 0;
  int dropped_after_reset = 0;
  int last_accept_cycle = 0;
  int last_accept_resets = 0;
  bit offered_steady = 1'b0;
  int paced_beats = 0;

  // Clock
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Verdict on failure
  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("%s", message);
    $display("at cycle %0d: %0d of %0d input beats accepted, %0d disparity words and %0d reports taken%s",
             cycle, beat_index, stim_count, disp_count, rpt_count, after_reset_text());
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string after_reset_text();
    return post ? " after the reset" : "";
  endfunction

  function automatic string place_text(input int place);
    return $sformatf("frame %0d map line %0d column %0d", place[31:24], place[23:12], place[11:0]);
  endfunction

  // Case file checks
  function automatic bit missing(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
      return 1'b1;
    end
    $fclose(fd);
    return 1'b0;
  endfunction

  function automatic bit wrong_length(input string path, input int count, input bit last_filled, input bit next_empty);
    if (last_filled && next_empty)
      return 1'b0;
    fail($sformatf("%s does not hold the %0d entries that meta.hex gives", path, count));
    return 1'b1;
  endfunction

  // Stimulus parse: one map line of W words for every input line from the seventh of an open frame, where a
  // line also ends, without tlast, at a beat that closes its frame or after 2048 pixels
  task automatic map_line(input int line_start, input int pixels, input int frame, input int line,
                          input bit after_reset, inout int words);
    int trigger;
    int place;

    if (line < 6)
      return;
    if (pixels < 3 || pixels > 2048) begin
      fail($sformatf("the stimulus has a map line of %0d pixels, which the bench does not check", pixels));
      return;
    end
    for (int x = 0; x < pixels; x++) begin
      if (words >= MAX_DISP - 1) begin
        fail("the stimulus makes more map words than the bench can hold");
        return;
      end
      trigger = (x + K < pixels) ? line_start + x + K : -1;
      place = {frame[7:0], 12'(line - 6), 12'(x)};
      if (after_reset) begin
        trigger_post[words] = trigger;
        place_post[words] = place;
      end else begin
        trigger_full[words] = trigger;
        place_full[words] = place;
      end
      if (trigger >= 0)
        latency_words++;
      words++;
    end
  endtask

  task automatic map_stream(input int first, input bit after_reset, output int words);
    bit frame_open;
    int frame;
    int line;
    int column;
    int line_start;
    logic [19:0] beat;

    frame_open = 1'b0;
    frame = -1;
    line = 0;
    column = 0;
    line_start = first;
    words = 0;
    for (int b = first; b < stim_count; b++) begin
      beat = stim[b];

      // a configuration beat or a start of frame cuts the open line
      if (frame_open && column > 0 && (beat[17] || beat[16])) begin
        map_line(line_start, column, frame, line, after_reset, words);
        if (failed)
          return;
        column = 0;
      end
      if (beat[17]) begin
        frame_open = 1'b0;
        continue;
      end
      if (beat[16]) begin
        frame_open = 1'b1;
        frame++;
        line = 0;
        column = 0;
      end
      if (!frame_open)
        continue;
      if (column == 0)
        line_start = b;
      column++;
      if (beat[18] || column == 2048) begin
        if (!beat[18] && line >= 6) begin
          fail("the stimulus has a map line of more than 2048 pixels, which the bench does not check");
          return;
        end
        map_line(line_start, column, frame, line, after_reset, words);
        if (failed)
          return;
        line++;
        column = 0;
      end
    end
  endtask

  // Case files
  task automatic load_case();
    string path;
    int words;

    path = {case_path, "/meta.hex"};
    if (missing(path))
      return;
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hffffffff;
    $readmemh(path, meta);
    if (meta[0] === 32'hffffffff || meta[1] === 32'hffffffff || meta[2] === 32'hffffffff) begin
      fail($sformatf("%s holds fewer than three counts", path));
      return;
    end
    stim_count = meta[0];
    disp_full_count = meta[1];
    rpt_full_count = meta[2];
    reset_index = (meta[3] === 32'hffffffff) ? 0 : meta[3];
    disp_post_count = (meta[4] === 32'hffffffff) ? 0 : meta[4];
    rpt_post_count = (meta[5] === 32'hffffffff) ? 0 : meta[5];
    if (stim_count < 1 || stim_count >= MAX_BEATS || disp_full_count >= MAX_DISP || rpt_full_count >= MAX_RPT ||
        disp_post_count >= MAX_DISP || rpt_post_count >= MAX_RPT) begin
      fail($sformatf("%s gives counts beyond the bench's arrays", path));
      return;
    end
    if (mid_reset && meta[5] === 32'hffffffff) begin
      fail($sformatf("%s lacks the counts after the reset", path));
      return;
    end
    if (mid_reset && (reset_index < 1 || reset_index >= stim_count)) begin
      fail($sformatf("%s gives reset beat index %0d outside the stimulus", path, reset_index));
      return;
    end

    path = {case_path, "/stim.hex"};
    if (missing(path))
      return;
    stim[stim_count - 1] = 20'hfffff;
    stim[stim_count] = 20'hfffff;
    $readmemh(path, stim);
    if (wrong_length(path, stim_count, !stim[stim_count - 1][19], stim[stim_count][19]))
      return;

    path = {case_path, "/disp.hex"};
    if (missing(path))
      return;
    if (disp_full_count > 0)
      disp_full[disp_full_count - 1] = 20'hfffff;
    disp_full[disp_full_count] = 20'hfffff;
    $readmemh(path, disp_full);
    if (wrong_length(path, disp_full_count, disp_full_count == 0 || !disp_full[disp_full_count - 1][19],
                     disp_full[disp_full_count][19]))
      return;

    path = {case_path, "/rpt.hex"};
    if (missing(path))
      return;
    if (rpt_full_count > 0)
      rpt_full[rpt_full_count - 1] = {68{1'b1}};
    rpt_full[rpt_full_count] = {68{1'b1}};
    $readmemh(path, rpt_full);
    if (wrong_length(path, rpt_full_count, rpt_full_count == 0 || !rpt_full[rpt_full_count - 1][67],
                     rpt_full[rpt_full_count][67]))
      return;

    map_stream(0, 1'b0, words);
    if (failed)
      return;
    if (words != disp_full_count) begin
      fail($sformatf("the stimulus makes %0d map words, %s/disp.hex holds %0d", words, case_path, disp_full_count));
      return;
    end

    if (mid_reset) begin
      path = {case_path, "/disp_post.hex"};
      if (missing(path))
        return;
      if (disp_post_count > 0)
        disp_post[disp_post_count - 1] = 20'hfffff;
      disp_post[disp_post_count] = 20'hfffff;
      $readmemh(path, disp_post);
      if (wrong_length(path, disp_post_count, disp_post_count == 0 || !disp_post[disp_post_count - 1][19],
                       disp_post[disp_post_count][19]))
        return;

      path = {case_path, "/rpt_post.hex"};
      if (missing(path))
        return;
      if (rpt_post_count > 0)
        rpt_post[rpt_post_count - 1] = {68{1'b1}};
      rpt_post[rpt_post_count] = {68{1'b1}};
      $readmemh(path, rpt_post);
      if (wrong_length(path, rpt_post_count, rpt_post_count == 0 || !rpt_post[rpt_post_count - 1][67],
                       rpt_post[rpt_post_count][67]))
        return;

      map_stream(reset_index, 1'b1, words);
      if (failed)
        return;
      for (int b = reset_index; b < stim_count && stim[b][17:16] != 2'b01; b++)
        if (!stim[b][17])
          dropped_after_reset++;
      if (words != disp_post_count) begin
        fail($sformatf("the stimulus after the reset makes %0d map words, %s/disp_post.hex holds %0d", words,
                       case_path, disp_post_count));
        return;
      end
    end

    for (int i = 0; i < stim_count; i++)
      accept_cycle[i] = -1;
  endtask

  // Run setup
  task automatic set_up();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    case (test_name)
      "workload": begin
        case_name = "workload";
        workload = 1'b1;
        measure_latency = 1'b1;
        pace_across_lines = 1'b1;
      end
      "scenes", "bars", "frames", "merge", "widths", "empty": begin
        case_name = test_name;
        measure_latency = 1'b1;
      end
      "backpressure": begin
        case_name = "scenes";
        gaps_anywhere = 1'b1;
        disp_random = 1'b1;
        rpt_random = 1'b1;
      end
      "gaps": begin
        case_name = "scenes";
        gaps_in_lines = 1'b1;
        measure_latency = 1'b1;
      end
      "reset": begin
        case_name = "reset";
        mid_reset = 1'b1;
        measure_latency = 1'b1;
      end
      "rptstall": begin
        case_name = "rptstall";
        rpt_stall = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        return;
      end
    endcase
    case_path = {"tests/cases/", case_name};
    $display("test %s, case %s, seed %0d, clock period %0.3f ns", test_name, case_path, seed, period_ns);

    load_case();
    if (failed)
      return;
    $display("%0d input beats, %0d disparity words, %0d reports expected", stim_count, disp_full_count,
             rpt_full_count);
    if (mid_reset)
      $display("reset after beat %0d, then %0d disparity words and %0d reports expected, and %0d pixel beats to drop",
               reset_index - 1, disp_post_count, rpt_post_count, dropped_after_reset);

    check_pace = measure_latency && !gaps_in_lines;
    cycle_limit = 50000 + 100 * stim_count;
    progress_limit = PROGRESS_CYCLES;
    if (rpt_stall) begin
      cycle_limit += (rpt_full_count + 2) * (STALL_CYCLES + RELEASE_CYCLES);
      progress_limit += STALL_CYCLES;
    end
    m_axis_disp_tready = 1'b1;
    m_axis_rpt_tready = !rpt_stall;
    ready = 1'b1;
  endtask

  initial
    set_up();

  function automatic int pick_percent();
    case ($urandom_range(4, 0))
      0: return 5;
      1: return 30;
      2: return 60;
      3: return 90;
      default: return 100;
    endcase
  endfunction

  // Pixel beats that must follow the beat before them by one slot. A start of frame can wait for
  // the previous frame's report and a line's first beat for a report entry, so in general only
  // beats inside a line count. The workload's one frame of long lines never waits, so there every
  // pixel beat counts.
  function automatic bit paced_beat(input int index);
    if (stim[index][17] || stim[index - 1][17])
      return 1'b0;
    if (pace_across_lines)
      return 1'b1;
    return !stim[index][16] && !stim[index - 1][18] && !stim[index - 1][16];
  endfunction

  function automatic string beat_text(input int index);
    if (stim[index][16])
      return "a start of frame";
    if (stim[index - 1][18])
      return "the first beat of a line";
    return "inside a line";
  endfunction

  // Gap after an accepted beat
  function automatic int next_gap(input int accepted);
    bit inside_line;
    if (accepted + 1 >= stim_count)
      return 0;
    inside_line = !stim[accepted][18] && !stim[accepted][17] && stim[accepted + 1][17:16] == 2'b00;
    if (gaps_anywhere || (gaps_in_lines && inside_line))
      if ($urandom_range(3, 0) == 0)
        return $urandom_range(30, 1);
    return 0;
  endfunction

  // Drive side, away from the sampling edge, which also draws every random number of the run
  always @(negedge clk) begin
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    if (beat_taken) begin
      gap = next_gap(beat_index - 1);
      beat_taken = 1'b0;
    end

    if (reset_pending) begin
      rst_n = 1'b0;
      reset_pending = 1'b0;
    end else if (rst_n == 1'b0 && reset_edges >= RESET_CYCLES) begin
      rst_n = 1'b1;
    end

    if (!ready || rst_n == 1'b0 || beat_index >= stim_count) begin
      s_axis_tvalid = 1'b0;
    end else if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      gap--;
    end else begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = stim[beat_index][18];
      s_axis_tuser = stim[beat_index][17:16];
      s_axis_tdata = stim[beat_index][15:0];
    end

    // Junk on the idle bus in the runs with gaps, so that a beat taken without tvalid shows up
    if (!s_axis_tvalid && (gaps_in_lines || gaps_anywhere) && rst_n) begin
      s_axis_tlast = 1'($urandom_range(1, 0));
      s_axis_tuser = 2'($urandom_range(3, 0));
      s_axis_tdata = 16'($urandom_range(65535, 0));
    end else if (!s_axis_tvalid) begin
      s_axis_tlast = 1'b0;
      s_axis_tuser = 2'b00;
      s_axis_tdata = 16'h0000;
    end

    if (disp_random) begin
      if (disp_pattern_left == 0) begin
        disp_percent = pick_percent();
        disp_pattern_left = $urandom_range(2048, 256);
      end
      disp_pattern_left--;
      m_axis_disp_tready = $urandom_range(99, 0) < disp_percent;
    end

    if (rpt_random) begin
      if (rpt_pattern_left == 0) begin
        rpt_percent = pick_percent();
        rpt_pattern_left = $urandom_range(2048, 256);
      end
      rpt_pattern_left--;
      m_axis_rpt_tready = $urandom_range(99, 0) < rpt_percent;
    end else if (rpt_stall) begin
      if (rpt_stretch_left == 0) begin
        rpt_stalled = !rpt_stalled;
        rpt_stretch_left = rpt_stalled ? STALL_CYCLES : RELEASE_CYCLES;
      end
      rpt_stretch_left--;
      m_axis_rpt_tready = !rpt_stalled;
    end
  end

  // Disparity sink
  task automatic take_disp();
    logic [17:0] got;
    logic [19:0] expected;
    int expected_count;
    int index;
    int trigger;
    int place;
    int delay;
    int latency;

    if (m_axis_disp_tvalid !== 1'b1)
      return;
    got = {m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata};
    index = disp_count;
    expected_count = post ? disp_post_count : disp_full_count;
    if (index >= expected_count) begin
      fail($sformatf("extra disparity word %0d after the %0d expected%s: got %05h", index, expected_count,
                     after_reset_text(), got));
      return;
    end
    place = post ? place_post[index] : place_full[index];

    // Latency from the first cycle that shows the word
    if (!disp_shown) begin
      disp_shown = 1'b1;
      trigger = post ? trigger_post[index] : trigger_full[index];
      if (measure_latency && trigger >= 0) begin
        if (accept_cycle[trigger] < 0) begin
          latency_errors++;
          if (latency_errors <= 10)
            $display("disparity word %0d (%s) appeared before input beat %0d was accepted", index, place_text(place),
                     trigger);
        end else begin
          delay = cycle - 1 - accept_cycle[trigger];
          latency = delay - (P - LATENCY);
          if (latency_count == 0 || latency < latency_min)
            latency_min = latency;
          if (latency_count == 0 || latency > latency_max)
            latency_max = latency;
          if (latency_count == 0 || delay < delay_min)
            delay_min = delay;
          if (latency_count == 0 || delay > delay_max)
            delay_max = delay;
          latency_count++;
          if (latency != LATENCY) begin
            latency_errors++;
            if (latency_errors <= 10)
              $display("disparity word %0d (%s) latency %0d cycles, expected %0d", index, place_text(place), latency,
                       LATENCY);
          end
        end
      end
    end

    if (m_axis_disp_tready) begin
      expected = post ? disp_post[index] : disp_full[index];
      if (got !== expected[17:0]) begin
        fail($sformatf("disparity word %0d (%s)%s: expected %05h, got %05h (tlast tuser tdata)", index,
                       place_text(place), after_reset_text(), expected[17:0], got));
        return;
      end
      disp_count++;
      disp_shown = 1'b0;
      last_progress = cycle;
    end
  endtask

  // Report sink
  task automatic take_rpt();
    logic [64:0] got;
    logic [67:0] expected;
    int expected_count;
    int index;

    if (m_axis_rpt_tvalid !== 1'b1)
      return;
    got = {m_axis_rpt_tlast, m_axis_rpt_tdata};
    index = rpt_count;
    expected_count = post ? rpt_post_count : rpt_full_count;
    if (index >= expected_count) begin
      fail($sformatf("extra report %0d after the %0d expected%s: got %017h", index, expected_count,
                     after_reset_text(), got));
      return;
    end

    if (m_axis_rpt_tready) begin
      expected = post ? rpt_post[index] : rpt_full[index];
      if (got !== expected[64:0]) begin
        fail($sformatf("report %0d%s: expected %017h, got %017h (tlast tdata)", index, after_reset_text(),
                       expected[64:0], got));
        return;
      end
      rpt_count++;
      last_progress = cycle;
    end
  endtask

  // Protocol and reset checks
  task automatic check_ports(input bit quiet);
    if ((^s_axis_tready) === 1'bx)
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    else if ((^m_axis_disp_tvalid) === 1'bx)
      fail($sformatf("m_axis_disp_tvalid is %b", m_axis_disp_tvalid));
    else if ((^m_axis_rpt_tvalid) === 1'bx)
      fail($sformatf("m_axis_rpt_tvalid is %b", m_axis_rpt_tvalid));
    else if (quiet && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is high in reset (rst_n sampled low from cycle %0d)", reset_start_cycle));
    else if (quiet && m_axis_disp_tvalid !== 1'b0)
      fail($sformatf("m_axis_disp_tvalid is high in reset (rst_n sampled low from cycle %0d)", reset_start_cycle));
    else if (quiet && m_axis_rpt_tvalid !== 1'b0)
      fail($sformatf("m_axis_rpt_tvalid is high in reset (rst_n sampled low from cycle %0d)", reset_start_cycle));
    else if (m_axis_disp_tvalid === 1'b1 && (^{m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata}) === 1'bx)
      fail($sformatf("disparity word %0d has unknown bits: tlast %b tuser %b tdata %b", disp_count,
                     m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata));
    else if (m_axis_rpt_tvalid === 1'b1 && (^{m_axis_rpt_tlast, m_axis_rpt_tdata}) === 1'bx)
      fail($sformatf("report %0d has unknown bits: tlast %b tdata %b", rpt_count, m_axis_rpt_tlast,
                     m_axis_rpt_tdata));
    else if (disp_hold && !quiet && m_axis_disp_tvalid !== 1'b1)
      fail($sformatf("m_axis_disp_tvalid fell before disparity word %0d was taken", disp_count));
    else if (disp_hold && !quiet && {m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata} !== disp_held)
      fail($sformatf("disparity word %0d changed from %05h to %05h before it was taken", disp_count, disp_held,
                     {m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata}));
    else if (rpt_hold && !quiet && m_axis_rpt_tvalid !== 1'b1)
      fail($sformatf("m_axis_rpt_tvalid fell before report %0d was taken", rpt_count));
    else if (rpt_hold && !quiet && {m_axis_rpt_tlast, m_axis_rpt_tdata} !== rpt_held)
      fail($sformatf("report %0d changed from %017h to %017h before it was taken", rpt_count, rpt_held,
                     {m_axis_rpt_tlast, m_axis_rpt_tdata}));
  endtask

  // Sampling edge
  task automatic sample_edge();
    bit armed;
    bit quiet;
    bit reset_begins;

    cycle++;
    reset_begins = 1'b0;
    if (rst_n == 1'b0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_begins = 1'b1;
        reset_count++;
        reset_edges = 0;
        reset_start_cycle = cycle;
        if (reset_count == 1)
          first_reset_cycle = cycle;
      end
      reset_edges++;
      reset_end_cycle = cycle;
    end else begin
      in_reset = 1'b0;
    end

    // Checks start in the cycle after the power-up reset is first sampled. The outputs must then be quiet
    // from the cycle after rst_n is first sampled low through the cycle after it is last sampled low.
    armed = reset_count > 0 && cycle > first_reset_cycle;
    quiet = (in_reset && cycle > reset_start_cycle) || (!in_reset && reset_count > 0 && cycle == reset_end_cycle + 1);

    if (armed) begin
      check_ports(quiet);
      if (failed)
        return;

      // First input ready after each reset, counted from the edge that samples rst_n high
      if (in_reset) begin
        ready_seen = 1'b0;
      end else if (!ready_seen && s_axis_tready === 1'b1) begin
        ready_seen = 1'b1;
        if (cycle - 1 - (reset_end_cycle + 1) != READY_EDGES) begin
          fail($sformatf("s_axis_tready first rose at the %0dth edge after rst_n was sampled high, expected the %0dth",
                         cycle - 1 - (reset_end_cycle + 1), READY_EDGES));
          return;
        end
      end

      // Input offered without a break and both outputs ready since the last acceptance
      if (!s_axis_tvalid || !m_axis_disp_tready || !m_axis_rpt_tready)
        offered_steady = 1'b0;

      // Input
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        accept_cycle[beat_index] = cycle;

        if (check_pace && beat_index > 0 && last_accept_resets == reset_count && offered_steady &&
            paced_beat(beat_index)) begin
          paced_beats++;
          if (cycle - last_accept_cycle != SLOT_CYCLES) begin
            fail($sformatf("input beat %0d (%s) was taken %0d cycles after the beat before it, expected %0d %s",
                           beat_index, beat_text(beat_index), cycle - last_accept_cycle, SLOT_CYCLES,
                           "with s_axis_tvalid held high and both outputs ready"));
            return;
          end
        end
        last_accept_cycle = cycle;
        last_accept_resets = reset_count;
        offered_steady = 1'b1;
        if (!stim[beat_index][17]) begin
          pixel_beats++;
          if (first_pixel_cycle < 0) begin
            first_pixel_cycle = cycle;
            busy_start_ns = $realtime;
          end
          last_pixel_cycle = cycle;
          busy_end_ns = $realtime;
        end
        beat_index++;
        beat_taken = 1'b1;
        last_progress = cycle;
        if (mid_reset && !reset_done && beat_index == reset_index) begin
          reset_pending = 1'b1;
          reset_done = 1'b1;
        end
      end

      // Input held while a report waits on a stalled port
      if (s_axis_tvalid && s_axis_tready !== 1'b1 && m_axis_rpt_tvalid === 1'b1 && !m_axis_rpt_tready) begin
        held_cycles++;
        if (held_cycles == LONG_HOLD_CYCLES)
          held_stretches++;
        if (held_cycles > held_longest)
          held_longest = held_cycles;
      end else begin
        held_cycles = 0;
      end

      take_disp();
      if (failed)
        return;
      take_rpt();
      if (failed)
        return;
      disp_hold = m_axis_disp_tvalid === 1'b1 && !m_axis_disp_tready;
      disp_held = {m_axis_disp_tlast, m_axis_disp_tuser, m_axis_disp_tdata};
      rpt_hold = m_axis_rpt_tvalid === 1'b1 && !m_axis_rpt_tready;
      rpt_held = {m_axis_rpt_tlast, m_axis_rpt_tdata};
    end

    // Words taken up to this edge belong to the stream before the reset
    if (reset_begins && reset_count > 1) begin
      $display("rst_n sampled low at cycle %0d after %0d disparity words and %0d reports", cycle, disp_count,
               rpt_count);
      post = 1'b1;
      disp_count_before_reset = disp_count;
      rpt_count_before_reset = rpt_count;
      disp_count = 0;
      rpt_count = 0;
      disp_shown = 1'b0;
      disp_hold = 1'b0;
      rpt_hold = 1'b0;
    end

    // End of the run
    if (done_cycle < 0) begin
      if (beat_index == stim_count && !in_reset && (!mid_reset || post) &&
          disp_count == (post ? disp_post_count : disp_full_count) &&
          rpt_count == (post ? rpt_post_count : rpt_full_count)) begin
        done_cycle = cycle;
        $display("all words taken at cycle %0d", cycle);
      end else if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run exceeds %0d cycles", cycle_limit));
      end else if (cycle - last_progress > progress_limit) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", progress_limit));
      end
    end else if (workload && cycle == done_cycle + QUIET_CYCLES) begin
      idle_start_ns = $realtime;
    end else if (cycle == done_cycle + QUIET_CYCLES + (workload ? IDLE_CYCLES : 0)) begin
      finish_run();
    end
  endtask

  always @(posedge clk)
    if (ready && !failed)
      sample_edge();

  // Figures and verdict
  task automatic finish_run();
    if (workload) begin
      if (pixel_beats < 2) begin
        fail("the workload carries fewer than two pixel beats");
        return;
      end
      $display("FIGURE mpixel_per_s %0.3f", 1062.5 * (pixel_beats - 1) / (last_pixel_cycle - first_pixel_cycle));
      $display("FIGURE busy_start_ns %0.3f", busy_start_ns);
      $display("FIGURE busy_end_ns %0.3f", busy_end_ns);
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    end
    if (mid_reset)
      $display("%0d disparity words and %0d reports before the reset, %0d and %0d after it", disp_count_before_reset,
               rpt_count_before_reset, disp_count, rpt_count);
    if (rpt_stall) begin
      $display("input held up to %0d cycles while a report waited on the stalled report port, %0d times for %0d or more",
               held_longest, held_stretches, LONG_HOLD_CYCLES);
      if (held_longest < STALL_CYCLES / 2) begin
        fail($sformatf("the report stall held the input for %0d cycles at most, expected %0d or more", held_longest,
                       STALL_CYCLES / 2));
        return;
      end
    end
    if (check_pace && pace_across_lines)
      $display("%0d pixel beats taken %0d cycles after the one before, across lines", paced_beats, SLOT_CYCLES);
    else if (check_pace)
      $display("%0d pixel beats taken %0d cycles after the one before in their line", paced_beats, SLOT_CYCLES);
    if (measure_latency) begin
      if (latency_count > 0) begin
        $display("trigger beat to port register: %0d to %0d cycles over %0d words (K = %0d, P = %0d)", delay_min,
                 delay_max, latency_count, K, P);
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
      end else begin
        $display("no map word of this case has a trigger beat, so no latency is measured");
      end
      if (latency_errors > 0) begin
        fail($sformatf("%0d map words missed the latency of %0d cycles", latency_errors, LATENCY));
        return;
      end
      if (latency_count == 0 && latency_words > 0) begin
        fail("no latency was measured although the case has words with trigger beats");
        return;
      end
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
