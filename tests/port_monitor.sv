// Port trace of anc_engine: a line at each falling clock edge where a port has changed.
module port_monitor (
  input logic        clk_core,
  input logic        rst_n,
  input logic [31:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic        s_axis_tlast,
  input logic        s_axis_tready,
  input logic [31:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic        m_axis_tready,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  int          file = 0;
  string       path;
  longint      cycle = 0;
  logic [86:0] sample;
  logic [86:0] last_sample;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    end
  end

  // The bench drives its inputs just after the rising edge, so every port has settled here
  always @(negedge clk_core) begin
    sample = {rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready, m_axis_tdata, m_axis_tvalid,
              m_axis_tlast, m_axis_tready, scan_en, test_mode, scan_in, scan_out};
    if (file != 0 && (cycle == 0 || sample !== last_sample)) begin
      $fwrite(file, "%0d rst_n=%b s_axis_tdata=%h s_axis_tvalid=%b s_axis_tlast=%b s_axis_tready=%b",
              cycle, rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready);
      $fwrite(file, " m_axis_tdata=%h m_axis_tvalid=%b m_axis_tlast=%b m_axis_tready=%b",
              m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tready);
      $fwrite(file, " scan_en=%b test_mode=%b scan_in=%h scan_out=%h\n", scan_en, test_mode, scan_in, scan_out);
    end
    last_sample = sample;
    cycle++;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
    end
  end

endmodule

bind anc_engine port_monitor u_port_monitor (
  .clk_core      (clk_core),
  .rst_n         (rst_n),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tready (m_axis_tready),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);
