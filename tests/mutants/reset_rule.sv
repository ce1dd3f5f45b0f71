// dismon behind a filter that stretches every reset to at least 16 cycles, for the mutant proofs
module dismon_reset_rule (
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
  input  logic [15:0] scan_in
);

  localparam logic [4:0] MIN_CYCLES = 5'd16;

  // A low pulse shorter than MIN_CYCLES is stretched to MIN_CYCLES, and a longer one passes
  // unchanged, so the design sees every reset sequence that the specification allows and no
  // other. low_cycles counts the design's reset cycles so far, up to MIN_CYCLES.
  logic [4:0] low_cycles;
  logic       design_rst_n;

  // The filter holds no reset of its own: from any start value, 16 low cycles at the start
  // bring low_cycles to MIN_CYCLES, so the first reset is not lengthened either.
  assign design_rst_n = rst_n && (low_cycles == '0 || low_cycles >= MIN_CYCLES);

  always_ff @(posedge clk) begin
    if (design_rst_n) begin
      low_cycles <= '0;
    end
    else if (low_cycles < MIN_CYCLES) begin
      low_cycles <= low_cycles + 1'b1;
    end
    else begin
      low_cycles <= MIN_CYCLES;
    end
  end

  dismon block (
    .clk                (clk),
    .rst_n              (design_rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .m_axis_disp_tdata  (m_axis_disp_tdata),
    .m_axis_disp_tuser  (m_axis_disp_tuser),
    .m_axis_disp_tlast  (m_axis_disp_tlast),
    .m_axis_disp_tvalid (m_axis_disp_tvalid),
    .m_axis_disp_tready (m_axis_disp_tready),
    .m_axis_rpt_tdata   (m_axis_rpt_tdata),
    .m_axis_rpt_tlast   (m_axis_rpt_tlast),
    .m_axis_rpt_tvalid  (m_axis_rpt_tvalid),
    .m_axis_rpt_tready  (m_axis_rpt_tready),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           ()
  );

endmodule
