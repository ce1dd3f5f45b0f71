// Window of 128 right census words, and the left word held for one slot.
// The ring rotates by LANES words on every cycle of a slot, so each lane keeps G words of
// its own and reads the first of them. On the last phase the ring also shifts by one word,
// which moves every word to the next lane and takes the newest right word in at the end.
module dismon_window #(
  parameter int LANES = 16,
  localparam int G = 128 / LANES,
  localparam int PHASE_BITS = $clog2(G),
  localparam int COPIES = LANES / 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  slot_cycle,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [47:0]           right_census,
  input  logic                  right_valid,
  input  logic                  right_parity,
  input  logic [47:0]           left_census,
  input  logic                  left_valid,
  input  logic                  left_parity,
  input  logic                  left_push,
  input  logic [10:0]           left_column,
  input  logic                  left_first,
  input  logic                  left_last,
  output logic [47:0]           lane_right [LANES],
  output logic                  lane_right_valid [LANES],
  output logic                  lane_right_parity [LANES],
  output logic [47:0]           lane_left [COPIES],
  output logic                  lane_left_valid [COPIES],
  output logic                  lane_left_parity [COPIES],
  output logic                  tag_push,
  output logic [10:0]           tag_column,
  output logic                  tag_first,
  output logic                  tag_last,
  output logic                  tag_valid
);

  // word layout: parity, centre valid, census
  logic [49:0] ring [LANES][G];
  logic [49:0] newest;
  logic        last_phase [LANES];
  logic [49:0] left_hold [COPIES];

  assign newest = {right_parity, right_valid, right_census};

  // Each lane has its own copy of the last-phase select, because one register cannot
  // drive the 50 * G multiplexers of every lane.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      last_phase[j] <= slot_cycle && (phase == PHASE_BITS'(G - 2));
    end
  end

  // rotate by LANES, shift by one more on the last phase
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int m = 0; m < G; m++) begin
        if (!last_phase[j]) begin
          ring[j][m] <= ring[j][(m + 1) % G];
        end
        else if (j < LANES - 1) begin
          ring[j][m] <= ring[j + 1][(m + 1) % G];
        end
        else if (m < G - 1) begin
          ring[j][m] <= ring[0][(m + 2) % G];
        end
        else begin
          ring[j][m] <= newest;
        end
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : lanes
    assign lane_right[j] = ring[j][0][47:0];
    assign lane_right_valid[j] = ring[j][0][48];
    assign lane_right_parity[j] = ring[j][0][49];
  end

  // left word, held for the next slot
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (last_phase[4 * c]) begin
        left_hold[c] <= {left_parity, left_valid, left_census};
      end
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : copies
    assign lane_left[c] = left_hold[c][47:0];
    assign lane_left_valid[c] = left_hold[c][48];
    assign lane_left_parity[c] = left_hold[c][49];
  end

  // map word tags of the held left word
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_push <= 1'b0;
    end
    else if (last_phase[0]) begin
      tag_push <= left_push;
    end
  end

  always_ff @(posedge clk) begin
    if (last_phase[0]) begin
      tag_column <= left_column;
      tag_first <= left_first;
      tag_last <= left_last;
      tag_valid <= left_valid;
    end
  end

endmodule
