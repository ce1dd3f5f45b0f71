// Census front end of one eye: six-line buffer, 7x7 window and 48 comparators.
// Each pixel slot reads the SRAM word of its column in phase 1 and, in phase 2, shifts
// the seven-row column into the window and writes the word back with its lines moved
// down by one when the word is complete. Phase 3 compares the window with its centre,
// so the census word and its valid bit change at the edge that ends phase 3.
module dismon_census (
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_start,
  input  logic        pixel,
  input  logic [7:0]  luma,
  input  logic        line_first,
  input  logic        line_last,
  input  logic [10:0] column,
  output logic [47:0] census,
  output logic        census_valid
);

  logic        phase1;
  logic        phase2;
  logic        phase3;
  logic        pixel_held;
  logic [7:0]  luma_held;
  logic [10:0] column_held;
  logic        last_held;
  logic        write_due;
  logic [2:0]  position;

  logic        sram_ce;
  logic        sram_we;
  logic [63:0] line_word;
  logic [127:0] read0;
  logic [127:0] read1;
  logic [127:0] read2;
  logic [127:0] write0;
  logic [127:0] write1;
  logic [127:0] write2;

  logic [7:0]  new_column [0:6];
  logic [7:0]  window [0:6][0:6];
  logic [48:0] raster;

  // slot phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
      pixel_held <= 1'b0;
    end
    else begin
      phase1 <= slot_start;
      phase2 <= phase1;
      phase3 <= phase2;
      if (slot_start) begin
        pixel_held <= pixel;
      end
    end
  end

  // slot inputs
  always_ff @(posedge clk) begin
    if (slot_start) begin
      luma_held <= luma;
      column_held <= column;
      last_held <= line_last;
    end
  end

  assign position = column_held[2:0];
  assign write_due = (position == 3'd7) || last_held;

  // SRAM port: read in phase 1, write back in phase 2
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end
    else begin
      sram_ce <= (slot_start && pixel) || (phase1 && pixel_held && write_due);
      sram_we <= phase1 && pixel_held && write_due;
    end
  end

  // New line, gathered over the eight slots of a word. Each byte has its own enable,
  // because a variable part-select write reaches the mutation flow as a negative
  // part-select that the bench simulator evaluates wrongly.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (phase1 && pixel_held && position == 3'(p)) begin
        line_word[8 * p +: 8] <= luma_held;
      end
    end
  end

  // The write-back data is the read data of phase 2 moved down by one line. It goes
  // from macro to macro through wiring only, which the 218 ps access time allows.
  assign write0 = {line_word, read0[127:64]};
  assign write1 = {read0[63:0], read1[127:64]};
  assign write2 = {read1[63:0], read2[127:64]};

  dismon_sram_line lines01 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (column_held[10:3]),
    .wdata (write0),
    .rdata (read0)
  );

  dismon_sram_line lines23 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (column_held[10:3]),
    .wdata (write1),
    .rdata (read1)
  );

  dismon_sram_line lines45 (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (column_held[10:3]),
    .wdata (write2),
    .rdata (read2)
  );

  // column of the window, oldest line first
  assign new_column[0] = read2[8 * position +: 8];
  assign new_column[1] = read2[64 + 8 * position +: 8];
  assign new_column[2] = read1[8 * position +: 8];
  assign new_column[3] = read1[64 + 8 * position +: 8];
  assign new_column[4] = read0[8 * position +: 8];
  assign new_column[5] = read0[64 + 8 * position +: 8];
  assign new_column[6] = luma_held;

  // window shift, oldest column first
  always_ff @(posedge clk) begin
    if (phase2 && pixel_held) begin
      for (int x = 0; x < 6; x++) begin
        for (int y = 0; y < 7; y++) begin
          window[x][y] <= window[x + 1][y];
        end
      end
      for (int y = 0; y < 7; y++) begin
        window[6][y] <= new_column[y];
      end
    end
  end

  // comparisons in raster order
  always_comb begin
    for (int y = 0; y < 7; y++) begin
      for (int x = 0; x < 7; x++) begin
        raster[y * 7 + x] = window[x][y] > window[3][3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase3 && pixel_held) begin
      census <= {raster[48:25], raster[23:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      census_valid <= 1'b0;
    end
    else if (phase3) begin
      census_valid <= pixel_held && (column_held >= 11'd6);
    end
  end

endmodule
