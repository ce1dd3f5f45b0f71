// Input unit: port register, beat decode, frame and line tracking, left delay line.
// An accepted beat moves from the port register into the beat register, where it is
// decoded against the frame state and either dropped, taken as configuration, or started
// as a pixel slot when the sequencer says so. The left luma goes through a delay line of
// 63 slots, and the slot register behind it forms the tags of the map word that the
// left pixel will give, including the three border words after a line's last pixel.
module dismon_input (
  input  logic        clk,
  input  logic        front_clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        hist_ready,
  input  logic        rpt_room,
  input  logic        frame_pending,
  input  logic        accept_ok,
  input  logic        start_pixel,
  input  logic        start_pad,
  input  logic        slot_start,
  input  logic        census_load,
  output logic        beat_start,
  output logic        beat_last,
  output logic        line_open,
  output logic        close_cut,
  output logic        right_pixel,
  output logic [7:0]  right_luma,
  output logic        right_first,
  output logic        right_last,
  output logic [10:0] right_column,
  output logic        left_pixel,
  output logic [7:0]  left_luma,
  output logic        left_first,
  output logic        left_last,
  output logic [10:0] left_column,
  output logic        word_right_parity,
  output logic        word_left_parity,
  output logic        word_push,
  output logic [10:0] word_column,
  output logic        word_first,
  output logic        word_last,
  output logic        frame_start,
  output logic        frame_close,
  output logic [10:0] frame_map_lines,
  output logic [10:0] frame_width,
  output logic        cfg_load,
  output logic [63:0] cfg_data,
  output logic        rpt_reserve
);

  localparam int DELAY = 63;
  localparam logic [10:0] FIRST_MAP_LINE = 11'd6;

  // port register
  logic        port_valid;
  logic [15:0] port_data;
  logic [1:0]  port_user;
  logic        port_last;
  logic        ready_before;
  logic        accepted;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_before <= 1'b0;
    end
    else begin
      ready_before <= s_axis_tready;
    end
  end

  assign accepted = port_valid && ready_before;

  // beat register
  logic        beat_valid;
  logic [15:0] beat_data;
  logic [1:0]  beat_user;
  logic        beat_drop;
  logic        consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else if (accepted) begin
      beat_valid <= 1'b1;
    end
    else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      beat_data <= port_data;
      beat_user <= port_user;
      beat_last <= port_last;
    end
  end

  // frame state
  logic        frame_open;
  logic [10:0] column;
  logic [10:0] line_index;
  logic        line_parity;
  logic [10:0] map_lines;
  logic [1:0]  packet_beats;
  logic [47:0] packet;
  logic        cut_pending;
  logic [1:0]  close_guard;

  // beat decode
  logic        is_config;
  logic        is_start;
  logic        opens_slot;
  logic        closes;
  logic        new_line;
  logic [10:0] next_index;
  logic [10:0] this_line;
  logic [10:0] this_column;
  logic        this_parity;
  logic        starts_map;
  logic        needs_room;
  logic        held;

  assign is_config = beat_user[1];
  assign is_start = !beat_user[1] && beat_user[0];
  assign opens_slot = !beat_user[1] && (beat_user[0] || frame_open);
  assign closes = frame_open && (beat_user[1] || beat_user[0]);
  assign new_line = is_start || (column == '0);
  assign next_index = (line_index == '1) ? line_index : line_index + 1'b1;
  assign this_line = is_start ? '0 : (column == '0 ? next_index : line_index);
  assign this_column = is_start ? '0 : column;
  assign this_parity = new_line ? !line_parity : line_parity;
  assign starts_map = opens_slot && new_line && (this_line >= FIRST_MAP_LINE);
  assign needs_room = closes || starts_map;

  // A closing beat waits for the previous frame report and for the monitor to see the
  // last close, and a beat that needs a report entry waits for one.
  assign held = (closes && (frame_pending || close_guard != '0)) || (needs_room && !rpt_room);

  assign beat_start = beat_valid && opens_slot && !held;
  assign beat_drop = beat_valid && !opens_slot && !held;
  assign consume = beat_drop || start_pixel;
  assign line_open = frame_open && (column != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      column <= '0;
      line_index <= '0;
      line_parity <= 1'b0;
      map_lines <= '0;
      packet_beats <= '0;
      cut_pending <= 1'b0;
      close_guard <= '0;
    end
    else begin
      if (consume && closes) begin
        close_guard <= 2'd3;
      end
      else if (close_guard != '0) begin
        close_guard <= close_guard - 1'b1;
      end

      if (beat_drop && is_config) begin
        frame_open <= 1'b0;
        column <= '0;
        packet_beats <= packet_beats + 1'b1;
        if (line_open) begin
          cut_pending <= 1'b1;
        end
      end
      else if (consume) begin
        packet_beats <= '0;
      end

      if (start_pixel || start_pad) begin
        cut_pending <= 1'b0;
      end

      if (start_pixel) begin
        frame_open <= 1'b1;
        column <= beat_last ? '0 : this_column + 1'b1;
        line_index <= this_line;
        line_parity <= this_parity;
        if (is_start) begin
          map_lines <= '0;
        end
        else if (starts_map) begin
          map_lines <= map_lines + 1'b1;
        end
      end
    end
  end

  // configuration packet
  always_ff @(posedge clk) begin
    if (beat_drop && is_config) begin
      packet <= {beat_data, packet[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_drop && is_config && packet_beats == 2'd3) begin
      cfg_data <= {beat_data, packet};
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_close <= 1'b0;
      cfg_load <= 1'b0;
      rpt_reserve <= 1'b0;
      close_cut <= 1'b0;
    end
    else begin
      frame_start <= start_pixel && is_start;
      frame_close <= consume && closes;
      cfg_load <= beat_drop && is_config && packet_beats == 2'd3;
      rpt_reserve <= consume && needs_room;
      close_cut <= consume && closes && line_open;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && closes) begin
      frame_map_lines <= map_lines;
    end
    if (start_pixel && beat_last && this_line == '0) begin
      frame_width <= this_column + 1'b1;
    end
  end

  // Ready is raised only when the beat it takes can start its slot two edges later.
  // It falls at the edge that takes a beat, which is the one place where an input pin
  // reaches logic, and with rst_n at the first edge that samples it low.
  logic request;

  assign request = accept_ok && !accepted && !beat_valid && (!(frame_open && column == '0) || rpt_room);

  always_ff @(posedge clk) begin
    s_axis_tready <= rst_n && !rst && hist_ready && request && !(s_axis_tvalid && s_axis_tready);
  end

  // slot register of the right front end, and the left pixel entering the delay line
  logic       right_parity;
  logic       slot_map;
  logic       slot_head;
  logic       slot_cut;
  logic [7:0] slot_left_luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      right_pixel <= 1'b0;
      right_first <= 1'b0;
      right_last <= 1'b0;
      slot_map <= 1'b0;
      slot_head <= 1'b0;
      slot_cut <= 1'b0;
    end
    else if (start_pixel) begin
      right_pixel <= 1'b1;
      right_first <= new_line;
      right_last <= beat_last;
      slot_map <= this_line >= FIRST_MAP_LINE;
      slot_head <= this_line == FIRST_MAP_LINE;
      slot_cut <= cut_pending || (is_start && line_open);
    end
    else if (start_pad) begin
      right_pixel <= 1'b0;
      right_first <= 1'b0;
      right_last <= 1'b0;
      slot_map <= 1'b0;
      slot_head <= 1'b0;
      slot_cut <= cut_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pixel) begin
      right_luma <= beat_data[15:8];
      slot_left_luma <= beat_data[7:0];
      right_column <= this_column;
      right_parity <= this_parity;
    end
  end

  // left delay line, shifted in phase 0 of every slot
  logic [5:0] delay_tag [DELAY];
  logic [8:0] delay_data [DELAY];

  always_ff @(posedge front_clk) begin
    if (rst) begin
      for (int i = 0; i < DELAY; i++) begin
        delay_tag[i] <= '0;
      end
    end
    else if (slot_start) begin
      delay_tag[0] <= {slot_cut, slot_head, slot_map, right_last, right_first, right_pixel};
      for (int i = 1; i < DELAY; i++) begin
        delay_tag[i] <= delay_tag[i - 1];
      end
    end
  end

  always_ff @(posedge front_clk) begin
    if (slot_start) begin
      delay_data[0] <= {right_parity, slot_left_luma};
      for (int i = 1; i < DELAY; i++) begin
        delay_data[i] <= delay_data[i - 1];
      end
    end
  end

  // left slot register and map word tags
  logic        out_pixel;
  logic        out_first;
  logic        out_last;
  logic        out_map;
  logic        out_head;
  logic        out_cut;
  logic [10:0] left_count;
  logic [10:0] out_column;
  logic        left_open;
  logic        ends_line;
  logic        ends_cut;
  logic [10:0] end_base;
  logic [1:0]  trail;
  logic [10:0] trail_column;
  logic [10:0] trail_end;
  logic        emit;
  logic [10:0] emit_column;
  logic        emit_first;
  logic        emit_last;
  logic        left_parity;
  logic        left_push;
  logic [10:0] left_word_column;
  logic        left_word_first;
  logic        left_word_last;

  assign {out_cut, out_head, out_map, out_last, out_first, out_pixel} = delay_tag[DELAY - 1];
  assign out_column = out_first ? '0 : left_count + 1'b1;
  assign ends_line = out_pixel && out_last && out_map;
  assign ends_cut = out_cut && left_open;
  assign end_base = ends_line ? out_column - 11'd2 : left_count - 11'd2;

  // The words of the last three columns ride on the three slots after the line's last
  // left pixel, and a line cut short by a frame close ends the same way one slot early.
  always_comb begin
    emit = 1'b0;
    emit_column = out_column - 11'd3;
    emit_first = out_head && (out_column == 11'd3);
    emit_last = 1'b0;
    if (trail != '0) begin
      emit = 1'b1;
      if (ends_line || ends_cut) begin
        emit_column = trail_end;
        emit_last = 1'b1;
      end
      else begin
        emit_column = trail_column;
        emit_last = trail == 2'd1;
      end
      emit_first = 1'b0;
    end
    else if (ends_cut) begin
      emit = 1'b1;
      emit_column = end_base;
      emit_first = 1'b0;
    end
    else if (out_pixel && out_map && out_column >= 11'd3) begin
      emit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trail <= '0;
      left_open <= 1'b0;
      left_pixel <= 1'b0;
      left_first <= 1'b0;
      left_last <= 1'b0;
      left_push <= 1'b0;
    end
    else if (start_pixel || start_pad) begin
      if ((trail != '0 && (ends_line || ends_cut)) || ends_line) begin
        trail <= 2'd3;
      end
      else if (ends_cut) begin
        trail <= 2'd2;
      end
      else if (trail != '0) begin
        trail <= trail - 1'b1;
      end
      if (out_pixel) begin
        left_open <= out_map && !out_last;
      end
      else if (ends_cut) begin
        left_open <= 1'b0;
      end
      left_pixel <= out_pixel;
      left_first <= out_first;
      left_last <= out_last;
      left_push <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pixel || start_pad) begin
      if ((trail != '0 && (ends_line || ends_cut)) || ends_line) begin
        trail_column <= end_base;
        trail_end <= end_base + 11'd2;
      end
      else if (ends_cut) begin
        trail_column <= end_base + 11'd1;
        trail_end <= end_base + 11'd2;
      end
      else if (trail != '0) begin
        trail_column <= trail_column + 1'b1;
      end
      if (out_pixel) begin
        left_count <= out_column;
      end
      left_luma <= delay_data[DELAY - 1][7:0];
      left_parity <= delay_data[DELAY - 1][8];
      left_column <= out_column;
      left_word_column <= emit_column;
      left_word_first <= emit_first;
      left_word_last <= emit_last;
    end
  end

  // Word tags change with the census outputs, at the edge that ends phase 3. At G = 4
  // that edge also ends the slot, so the window then takes the census and tags of the
  // slot before, and both stay in step.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_push <= 1'b0;
    end
    else if (census_load) begin
      word_push <= left_push;
    end
  end

  always_ff @(posedge clk) begin
    if (census_load) begin
      word_right_parity <= right_parity;
      word_left_parity <= left_parity;
      word_column <= left_word_column;
      word_first <= left_word_first;
      word_last <= left_word_last;
    end
  end

endmodule
