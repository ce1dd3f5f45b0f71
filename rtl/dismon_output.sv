// Output buffers for the disparity and report streams.
// Each side is a port register with a small FIFO behind it. A word pushed while the FIFO
// is empty and the port register is free goes straight into the port register, so the
// map word keeps its fixed latency while the sink is ready. The report side counts
// reserved entries so that the input unit can hold a report's place before it exists.
module dismon_output #(
  parameter int DISP_DEPTH = 4,
  parameter int RPT_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        res_push,
  input  logic [15:0] res_data,
  input  logic        res_first,
  input  logic        res_last,
  output logic [15:0] m_axis_disp_tdata,
  output logic        m_axis_disp_tuser,
  output logic        m_axis_disp_tlast,
  output logic        m_axis_disp_tvalid,
  input  logic        m_axis_disp_tready,
  output logic        disp_pop,
  input  logic        rpt_push,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  input  logic        rpt_reserve,
  output logic        rpt_room,
  output logic [63:0] m_axis_rpt_tdata,
  output logic        m_axis_rpt_tlast,
  output logic        m_axis_rpt_tvalid,
  input  logic        m_axis_rpt_tready
);

  localparam int DISP_ENTRIES = DISP_DEPTH - 1;
  localparam int RPT_ENTRIES = RPT_DEPTH - 1;
  localparam int DISP_POINTER = DISP_ENTRIES > 1 ? $clog2(DISP_ENTRIES) : 1;
  localparam int RPT_POINTER = RPT_ENTRIES > 1 ? $clog2(RPT_ENTRIES) : 1;
  localparam int DISP_COUNT = $clog2(DISP_ENTRIES + 1);
  localparam int RPT_COUNT = $clog2(RPT_ENTRIES + 1);
  localparam int RPT_COMMIT = $clog2(RPT_DEPTH + 1);

  // disparity side

  logic [17:0]             disp_entry [0:DISP_ENTRIES-1];
  logic [17:0]             disp_head;
  logic [DISP_POINTER-1:0] disp_read;
  logic [DISP_POINTER-1:0] disp_write;
  logic [DISP_COUNT-1:0]   disp_count;
  logic                    disp_port_free;
  logic                    disp_fifo_empty;
  logic                    disp_from_fifo;
  logic                    disp_into_fifo;
  logic [17:0]             disp_word;

  assign disp_word = {res_first, res_last, res_data};
  assign disp_port_free = !m_axis_disp_tvalid || m_axis_disp_tready;
  assign disp_fifo_empty = disp_count == '0;
  assign disp_from_fifo = disp_port_free && !disp_fifo_empty;
  assign disp_into_fifo = res_push && !(disp_port_free && disp_fifo_empty);

  always_comb begin
    disp_head = disp_entry[0];
    for (int i = 1; i < DISP_ENTRIES; i++) begin
      if (disp_read == DISP_POINTER'(i)) begin
        disp_head = disp_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_disp_tvalid <= 1'b0;
      disp_read <= '0;
      disp_write <= '0;
      disp_count <= '0;
      disp_pop <= 1'b0;
    end
    else begin
      disp_pop <= m_axis_disp_tvalid && m_axis_disp_tready;
      if (disp_port_free) begin
        m_axis_disp_tvalid <= !disp_fifo_empty || res_push;
      end
      if (disp_from_fifo) begin
        disp_read <= disp_read == DISP_POINTER'(DISP_ENTRIES - 1) ? '0 : disp_read + 1'b1;
      end
      if (disp_into_fifo) begin
        disp_write <= disp_write == DISP_POINTER'(DISP_ENTRIES - 1) ? '0 : disp_write + 1'b1;
      end
      disp_count <= disp_count + DISP_COUNT'(disp_into_fifo) - DISP_COUNT'(disp_from_fifo);
    end
  end

  // The entry under the write pointer is always free, so a pushed word is written there
  // even when it bypasses, which keeps tready off the entry enables.
  always_ff @(posedge clk) begin
    if (disp_port_free) begin
      {m_axis_disp_tuser, m_axis_disp_tlast, m_axis_disp_tdata} <= disp_fifo_empty ? disp_word : disp_head;
    end
    for (int i = 0; i < DISP_ENTRIES; i++) begin
      if (res_push && disp_write == DISP_POINTER'(i)) begin
        disp_entry[i] <= disp_word;
      end
    end
  end

  // report side

  logic [64:0]            rpt_entry [0:RPT_ENTRIES-1];
  logic [64:0]            rpt_head;
  logic [RPT_POINTER-1:0] rpt_read;
  logic [RPT_POINTER-1:0] rpt_write;
  logic [RPT_COUNT-1:0]   rpt_count;
  logic [RPT_COMMIT-1:0]  rpt_committed;
  logic [RPT_COMMIT-1:0]  rpt_committed_next;
  logic                   rpt_port_free;
  logic                   rpt_fifo_empty;
  logic                   rpt_from_fifo;
  logic                   rpt_into_fifo;
  logic                   rpt_transfer;
  logic [64:0]            rpt_word;

  assign rpt_word = {rpt_last, rpt_data};
  assign rpt_transfer = m_axis_rpt_tvalid && m_axis_rpt_tready;
  assign rpt_port_free = !m_axis_rpt_tvalid || m_axis_rpt_tready;
  assign rpt_fifo_empty = rpt_count == '0;
  assign rpt_from_fifo = rpt_port_free && !rpt_fifo_empty;
  assign rpt_into_fifo = rpt_push && !(rpt_port_free && rpt_fifo_empty);

  always_comb begin
    rpt_head = rpt_entry[0];
    for (int i = 1; i < RPT_ENTRIES; i++) begin
      if (rpt_read == RPT_POINTER'(i)) begin
        rpt_head = rpt_entry[i];
      end
    end
  end

  // Entries held plus reservations outstanding. A push turns a reservation into a held
  // entry and leaves the sum alone, so only a reservation or a transfer moves it.
  assign rpt_committed_next = rpt_committed + RPT_COMMIT'(rpt_reserve) - RPT_COMMIT'(rpt_transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_rpt_tvalid <= 1'b0;
      rpt_read <= '0;
      rpt_write <= '0;
      rpt_count <= '0;
      rpt_committed <= '0;
      rpt_room <= 1'b0;
    end
    else begin
      if (rpt_port_free) begin
        m_axis_rpt_tvalid <= !rpt_fifo_empty || rpt_push;
      end
      if (rpt_from_fifo) begin
        rpt_read <= rpt_read == RPT_POINTER'(RPT_ENTRIES - 1) ? '0 : rpt_read + 1'b1;
      end
      if (rpt_into_fifo) begin
        rpt_write <= rpt_write == RPT_POINTER'(RPT_ENTRIES - 1) ? '0 : rpt_write + 1'b1;
      end
      rpt_count <= rpt_count + RPT_COUNT'(rpt_into_fifo) - RPT_COUNT'(rpt_from_fifo);
      rpt_committed <= rpt_committed_next;
      rpt_room <= rpt_committed_next < RPT_COMMIT'(RPT_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (rpt_port_free) begin
      {m_axis_rpt_tlast, m_axis_rpt_tdata} <= rpt_fifo_empty ? rpt_word : rpt_head;
    end
    for (int i = 0; i < RPT_ENTRIES; i++) begin
      if (rpt_push && rpt_write == RPT_POINTER'(i)) begin
        rpt_entry[i] <= rpt_word;
      end
    end
  end

endmodule
