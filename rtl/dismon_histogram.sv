// Per-line disparity histogram and percentile scan.
// Two SRAM banks of 512 bins alternate by map line: valid map words increment their bin in
// the open bank by read, add and write, and at the end of a line the closed bank is scanned
// in bin order to find the near and far percentiles, writing zero back to every word that
// held a count. The ranks are floor(V * p / 1024), formed by shift and add before the scan.
module dismon_histogram (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic        hist_wake,
  output logic        clock_en,
  input  logic        res_push,
  input  logic [15:0] res_data,
  input  logic        res_last,
  input  logic [9:0]  p_near,
  input  logic [9:0]  p_far,
  output logic        ready,
  output logic        line_done,
  output logic        line_empty,
  output logic [8:0]  line_near,
  output logic [8:0]  line_far,
  output logic [10:0] line_count
);

  // bank ports

  logic [1:0]  port_ce;
  logic [1:0]  port_we;
  logic [1:0]  port_zero;
  logic [7:0]  port_address [0:1];
  logic [31:0] bank_data [0:1];
  logic [31:0] bump_word;

  for (genvar b = 0; b < 2; b++) begin : banks
    dismon_sram_hist bank (
      .clk   (gclk),
      .ce    (port_ce[b]),
      .we    (port_we[b]),
      .addr  (port_address[b]),
      .wdata (port_zero[b] ? 32'd0 : bump_word),
      .rdata (bank_data[b])
    );
  end

  // clear after reset

  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge gclk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end
    else if (clearing && clear_address == 8'd255) begin
      ready <= 1'b1;
    end
  end

  // increment by read, add and write

  logic       bump_start;
  logic       bump_read;
  logic       bump_data;
  logic       bump_bank;
  logic       bump_half;
  logic [7:0] bump_address;
  logic       open_bank;
  logic [8:0] word_bin;
  logic [31:0] bump_source;

  assign word_bin = {~res_data[8], res_data[7:0]};
  assign bump_start = res_push && res_data[9];

  always_ff @(posedge gclk) begin
    if (rst) begin
      bump_read <= 1'b0;
      bump_data <= 1'b0;
      open_bank <= 1'b0;
    end
    else begin
      bump_read <= bump_start;
      bump_data <= bump_read;
      if (res_push && res_last) begin
        open_bank <= !open_bank;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (bump_start) begin
      bump_bank <= open_bank;
      bump_half <= word_bin[0];
      bump_address <= word_bin[8:1];
    end
  end

  // A word arrives at most once a slot (4 or more cycles apart), and its write lands
  // before the next word's read, so a bin hit twice in a row needs no forwarding.
  assign bump_source = bank_data[bump_bank];

  always_ff @(posedge gclk) begin
    if (bump_data) begin
      if (bump_half) begin
        bump_word <= {bump_source[31:16] + 16'd1, bump_source[15:0]};
      end
      else begin
        bump_word <= {bump_source[31:16], bump_source[15:0] + 16'd1};
      end
    end
  end

  // line totals and bank swap

  logic [10:0] valid_count;
  logic [10:0] scan_total;
  logic        scan_bank;
  logic        line_end;

  assign line_end = res_push && res_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_count <= '0;
    end
    else if (line_end) begin
      valid_count <= '0;
    end
    else if (bump_start) begin
      valid_count <= valid_count + 1'b1;
    end
  end

  // ranks by shift and add, most significant bit of p first

  logic        multiplying;
  logic [3:0]  multiply_step;
  logic [9:0]  near_point;
  logic [9:0]  far_point;
  logic [20:0] near_product;
  logic [20:0] far_product;
  logic [10:0] near_rank;
  logic [10:0] far_rank;

  always_ff @(posedge gclk) begin
    if (line_end) begin
      scan_total <= valid_count + 11'(bump_start);
      scan_bank <= open_bank;
      near_point <= p_near;
      far_point <= p_far;
      near_product <= '0;
      far_product <= '0;
    end
    else if (multiplying) begin
      near_point <= near_point << 1;
      far_point <= far_point << 1;
      near_product <= (near_product << 1) + (near_point[9] ? 21'(scan_total) : 21'd0);
      far_product <= (far_product << 1) + (far_point[9] ? 21'(scan_total) : 21'd0);
    end
  end

  assign near_rank = near_product[20:10];
  assign far_rank = far_product[20:10];

  // scan reads
  // A word that held a count is written back to zero in the cycle after its data appears.
  // The read issued meanwhile goes ahead, and the next read waits for the write.

  logic       reading;
  logic [8:0] read_address;
  logic       scan_issue;
  logic [7:0] issue_address;
  logic       scan_data;
  logic [7:0] data_address;
  logic       data_nonzero;
  logic       scan_write;
  logic       scan_read;
  logic       scan_finish;
  logic       scan_busy;

  assign data_nonzero = bank_data[scan_bank] != 32'd0;
  assign scan_write = scan_data && data_nonzero;
  assign scan_read = reading && !scan_write && !read_address[8];

  // accumulation stages
  logic        word_valid;
  logic [7:0]  word_index;
  logic [15:0] word_low;
  logic [15:0] word_high;
  logic        pair_valid;
  logic [7:0]  pair_index;
  logic [15:0] pair_low;
  logic [15:0] pair_sum;
  logic        sum_valid;
  logic [7:0]  sum_index;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic [15:0] running;
  logic        near_found;
  logic        far_found;
  logic [8:0]  near_bin;
  logic [8:0]  far_bin;

  assign scan_finish = reading && read_address[8] && !scan_issue && !scan_data && !word_valid && !pair_valid && !sum_valid;
  assign scan_busy = multiplying || reading;

  always_ff @(posedge gclk) begin
    if (rst) begin
      multiplying <= 1'b0;
      multiply_step <= '0;
      reading <= 1'b0;
      read_address <= '0;
      scan_issue <= 1'b0;
      scan_data <= 1'b0;
      word_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      line_done <= 1'b0;
    end
    else begin
      // A new line end while a scan is running only happens on an illegal stream. We end
      // the old scan with a report so that the report count still matches the lines.
      line_done <= scan_finish || (line_end && scan_busy);
      if (line_end) begin
        multiplying <= 1'b1;
        multiply_step <= '0;
        reading <= 1'b0;
        scan_issue <= 1'b0;
        scan_data <= 1'b0;
        word_valid <= 1'b0;
        pair_valid <= 1'b0;
        sum_valid <= 1'b0;
      end
      else begin
        if (multiplying) begin
          multiply_step <= multiply_step + 1'b1;
          if (multiply_step == 4'd9) begin
            multiplying <= 1'b0;
            reading <= 1'b1;
            read_address <= '0;
          end
        end
        if (scan_finish) begin
          reading <= 1'b0;
        end
        if (scan_read) begin
          read_address <= read_address + 1'b1;
        end
        scan_issue <= scan_read;
        scan_data <= scan_issue;
        word_valid <= scan_data;
        pair_valid <= word_valid;
        sum_valid <= pair_valid;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (scan_read) begin
      issue_address <= read_address[7:0];
    end
    if (scan_issue) begin
      data_address <= issue_address;
    end
    if (scan_data) begin
      word_index <= data_address;
      word_low <= bank_data[scan_bank][15:0];
      word_high <= bank_data[scan_bank][31:16];
    end
    if (word_valid) begin
      pair_index <= word_index;
      pair_low <= word_low;
      pair_sum <= word_low + word_high;
    end
    if (pair_valid) begin
      sum_index <= pair_index;
      sum_low <= running + pair_low;
      sum_high <= running + pair_sum;
    end
  end

  // running count and percentile search
  always_ff @(posedge gclk) begin
    if (multiplying) begin
      running <= '0;
      near_found <= 1'b0;
      far_found <= 1'b0;
    end
    else begin
      if (pair_valid) begin
        running <= running + pair_sum;
      end
      if (sum_valid && !near_found) begin
        if (sum_low > 16'(near_rank)) begin
          near_found <= 1'b1;
          near_bin <= {sum_index, 1'b0};
        end
        else if (sum_high > 16'(near_rank)) begin
          near_found <= 1'b1;
          near_bin <= {sum_index, 1'b1};
        end
      end
      if (sum_valid && !far_found) begin
        if (sum_low > 16'(far_rank)) begin
          far_found <= 1'b1;
          far_bin <= {sum_index, 1'b0};
        end
        else if (sum_high > 16'(far_rank)) begin
          far_found <= 1'b1;
          far_bin <= {sum_index, 1'b1};
        end
      end
    end
  end

  // line results, disparity = bin - 256
  always_ff @(posedge gclk) begin
    if (scan_finish) begin
      line_empty <= scan_total == '0;
      line_count <= scan_total;
      line_near <= scan_total == '0 ? 9'd0 : {~near_bin[8], near_bin[7:0]};
      line_far <= scan_total == '0 ? 9'd0 : {~far_bin[8], far_bin[7:0]};
    end
  end

  // port schedule, one access per bank and cycle
  always_ff @(posedge gclk) begin
    if (rst) begin
      port_ce <= '0;
      port_we <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if (clearing) begin
          port_ce[b] <= 1'b1;
          port_we[b] <= 1'b1;
        end
        else if (bump_start && open_bank == b[0]) begin
          port_ce[b] <= 1'b1;
          port_we[b] <= 1'b0;
        end
        else if (bump_data && bump_bank == b[0]) begin
          port_ce[b] <= 1'b1;
          port_we[b] <= 1'b1;
        end
        else if (reading && scan_bank == b[0]) begin
          port_ce[b] <= scan_write || scan_read;
          port_we[b] <= scan_write;
        end
        else begin
          port_ce[b] <= 1'b0;
          port_we[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (clearing) begin
        port_address[b] <= clear_address;
        port_zero[b] <= 1'b1;
      end
      else if (bump_start && open_bank == b[0]) begin
        port_address[b] <= word_bin[8:1];
      end
      else if (bump_data && bump_bank == b[0]) begin
        port_address[b] <= bump_address;
        port_zero[b] <= 1'b0;
      end
      else if (scan_write && scan_bank == b[0]) begin
        port_address[b] <= data_address;
        port_zero[b] <= 1'b1;
      end
      else if (scan_read && scan_bank == b[0]) begin
        port_address[b] <= read_address[7:0];
      end
    end
  end

  // gate enable on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      clock_en <= 1'b1;
    end
    else begin
      clock_en <= hist_wake || clearing || bump_read || bump_data || (|port_ce) || scan_busy || line_done;
    end
  end

endmodule
