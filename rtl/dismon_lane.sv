// Cost lane: Hamming distance of the left word and one window word over two stages
module dismon_lane (
  input  logic        clk,
  input  logic [47:0] left_word,
  input  logic        left_valid,
  input  logic        left_parity,
  input  logic [47:0] right_word,
  input  logic        right_valid,
  input  logic        right_parity,
  output logic [5:0]  cost
);

  // 12-bit population count as four full adders and a small adder tree
  function automatic logic [3:0] count12(input logic [11:0] bits);
    logic [1:0] triple [0:3];
    logic [2:0] pair [0:1];
    for (int i = 0; i < 4; i++) begin
      triple[i] = 2'(bits[3 * i]) + 2'(bits[3 * i + 1]) + 2'(bits[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      pair[i] = 3'(triple[2 * i]) + 3'(triple[2 * i + 1]);
    end
    return 4'(pair[0]) + 4'(pair[1]);
  endfunction

  logic [47:0] difference;
  logic [3:0]  quarter [0:3];
  logic        masked;
  logic [4:0]  low_sum;
  logic [4:0]  high_sum;

  assign difference = left_word ^ right_word;

  // first stage: quarter counts and the range mask
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      quarter[i] <= count12(difference[12 * i +: 12]);
    end
    masked <= !left_valid || !right_valid || (left_parity != right_parity);
  end

  // second stage: sum, or the out-of-range code
  assign low_sum = 5'(quarter[0]) + 5'(quarter[1]);
  assign high_sum = 5'(quarter[2]) + 5'(quarter[3]);

  always_ff @(posedge clk) begin
    cost <= masked ? 6'd63 : 6'(low_sum) + 6'(high_sum);
  end

endmodule
