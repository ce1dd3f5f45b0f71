// Slot sequencer: reset distribution, slot timer, pad slots, credits and root gate enables.
// A slot of G cycles starts when the input holds a pixel beat, or a pad slot is due, and a
// disparity credit is free for the map word that the slot will carry. The sequencer also
// tells the input unit when it may raise s_axis_tready, so that a pixel beat always starts
// its slot two edges after the edge that accepts it.
module dismon_sequencer #(
  parameter int LANES = 16,
  parameter int DISP_DEPTH = 4,
  localparam int G = 128 / LANES,
  localparam int PHASE_BITS = $clog2(G),
  localparam int CREDIT_BITS = $clog2(DISP_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  window_clk,
  input  logic                  rst_n,
  output logic                  input_reset,
  output logic                  left_census_reset,
  output logic                  right_census_reset,
  output logic                  window_reset,
  output logic                  winner_reset,
  output logic                  config_reset,
  output logic                  histogram_reset,
  output logic                  monitor_reset,
  output logic                  output_reset,
  input  logic                  beat_start,
  input  logic                  beat_last,
  input  logic                  line_open,
  input  logic                  close_cut,
  input  logic                  word_push,
  input  logic                  held_push,
  input  logic                  disp_pop,
  output logic                  accept_ok,
  output logic                  start_pixel,
  output logic                  start_pad,
  output logic                  slot_start,
  output logic                  census_load,
  output logic                  slot_cycle,
  output logic [PHASE_BITS-1:0] phase,
  output logic                  front_enable,
  output logic                  window_enable,
  output logic                  winner_enable,
  output logic                  hist_wake
);

  // A line's last left pixel is 63 slots behind its right pixel, its last three map words
  // come three slots later, and they reach the lanes one slot after that. At G = 4 the
  // census words reach the window one slot later still.
  localparam logic [6:0] DRAIN_SLOTS = (G > 4) ? 7'd67 : 7'd68;

  // the winner clock runs to edge 13 after a pixel's last group, and a little longer
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  // reset pin register and its copies
  logic rst_pin;
  logic rst;
  logic output_copy;

  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= !rst_pin;
    input_reset <= !rst_pin;
    left_census_reset <= !rst_pin;
    right_census_reset <= !rst_pin;
    window_reset <= !rst_pin;
    winner_reset <= !rst_pin;
    config_reset <= !rst_pin;
    histogram_reset <= !rst_pin;
    monitor_reset <= !rst_pin;
    output_copy <= !rst_pin;
  end

  // The output port registers must clear at the first edge that samples rst_n low, two
  // edges before a copy could, so their reset also takes the pin directly.
  assign output_reset = output_copy || !rst_n;

  // slot timer

  logic                  running;
  logic [PHASE_BITS-1:0] tick;
  logic                  slot_free;
  logic                  slot_next;
  logic                  start;
  logic [6:0]            drain;
  logic                  pad_due;
  logic [CREDIT_BITS-1:0] credits;
  logic                  next_push;
  logic                  credit_ok;
  logic                  near_end;

  assign slot_free = !running || (tick == PHASE_BITS'(G - 1));
  assign pad_due = (drain != '0) && !line_open;
  // The next slot carries the word that the window holds, or takes at the end of the
  // running slot.
  assign next_push = running ? word_push : held_push;
  assign credit_ok = !next_push || (credits != '0);
  assign start_pixel = !rst && slot_free && beat_start && credit_ok;
  assign start_pad = !rst && slot_free && !beat_start && pad_due && credit_ok;
  assign start = start_pixel || start_pad;
  assign slot_next = start || (running && (tick != PHASE_BITS'(G - 1)));

  // A beat accepted after the next edge reaches the beat register one cycle later and
  // starts its slot at the edge after that. The running slot must end exactly there when
  // a pad slot is due, and no later when none is.
  assign near_end = running && (int'(tick) + 4 >= G);
  assign accept_ok = !rst && credit_ok && ((running && tick == PHASE_BITS'(G - 4)) || (!pad_due && (!running || near_end)));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      tick <= '0;
      slot_start <= 1'b0;
      census_load <= 1'b0;
    end
    else begin
      slot_start <= start;
      census_load <= running && (tick == PHASE_BITS'(2));
      if (start) begin
        running <= 1'b1;
        tick <= '0;
      end
      else if (running) begin
        if (tick == PHASE_BITS'(G - 1)) begin
          running <= 1'b0;
          tick <= '0;
        end
        else begin
          tick <= tick + 1'b1;
        end
      end
    end
  end

  // pad slots after a line end, until the line has left the window
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end
    else if ((start_pixel && beat_last) || close_cut) begin
      drain <= DRAIN_SLOTS;
    end
    else if (start && drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  // Disparity credits. The slot that carries a map word through the lanes takes its
  // credit, and the word returns it on leaving.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(DISP_DEPTH);
    end
    else begin
      credits <= credits - CREDIT_BITS'(start && next_push) + CREDIT_BITS'(disp_pop);
    end
  end

  // group phase, counted by the window clock
  always_ff @(posedge window_clk) begin
    if (slot_cycle && (phase != PHASE_BITS'(G - 1))) begin
      phase <= phase + 1'b1;
    end
    else begin
      phase <= '0;
    end
  end

  // root gate enables, forced on in reset
  logic [3:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end
    else if (slot_next) begin
      hold <= HOLD_CYCLES;
    end
    else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    front_enable <= rst || slot_next;
    window_enable <= rst || slot_next;
    winner_enable <= rst || slot_next || (hold != '0);
    slot_cycle <= !rst && slot_next;
    hist_wake <= !rst && (slot_next || (hold != '0));
  end

endmodule
