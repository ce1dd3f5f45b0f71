// Configuration sets: pending, next and active.
// A complete packet becomes the pending set, and each start of frame copies it to the next
// set. The next set becomes active once every frame report of the frames closed so far has
// been written, because the closing frame's last map line is still in the pipeline when
// the new frame starts.
module dismon_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_load,
  input  logic [63:0] cfg_data,
  input  logic        frame_start,
  input  logic        frame_close,
  input  logic        frame_report_done,
  output logic [9:0]  p_near,
  output logic [9:0]  p_far,
  output logic [10:0] edge_width,
  output logic [9:0]  parallax_limit,
  output logic [9:0]  divergence_limit,
  output logic [3:0]  uniqueness
);

  // reset values, uniqueness first
  localparam logic [54:0] DEFAULTS = {4'd2, 10'd40, 10'd200, 11'd64, 10'd973, 10'd51};

  logic [54:0] pending;
  logic [54:0] next;
  logic [54:0] active;
  logic        waiting;
  logic [1:0]  outstanding;
  logic [1:0]  outstanding_next;

  assign outstanding_next = outstanding + 2'(frame_close) - 2'(frame_report_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= DEFAULTS;
      active <= DEFAULTS;
      waiting <= 1'b0;
      outstanding <= '0;
    end
    else begin
      outstanding <= outstanding_next;
      if (cfg_load) begin
        pending <= cfg_data[54:0];
      end
      if (frame_start) begin
        if (outstanding_next == '0) begin
          active <= pending;
          waiting <= 1'b0;
        end
        else begin
          waiting <= 1'b1;
        end
      end
      else if (waiting && outstanding_next == '0) begin
        active <= next;
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      next <= pending;
    end
  end

  assign p_near = active[9:0];
  assign p_far = active[19:10];
  assign edge_width = active[30:20];
  assign parallax_limit = active[40:31];
  assign divergence_limit = active[50:41];
  assign uniqueness = active[54:51];

endmodule
