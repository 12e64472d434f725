// ===========================================================================
// scan_shift_tb.sv: shift harness for the stitched netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // 100 MHz shift rate on both clock pins, edges aligned
  localparam time HALF_PERIOD = 5ns;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;

  logic        s_axis_tvalid = 1'b0;
  logic [11:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [11:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rmsc u_dut (.*);

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axil_clk = ~axil_clk;

  // ---------------------------------------------------------------- shift
  // Sample k is read at the falling edge after k rising edges, and bit k
  // of each pattern is driven right after it.
  logic [15:0] vectors [];
  string       vector_file;
  string       output_file;
  int          cycles;
  int          handle;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb needs +vectors=, +outputs= and +cycles=");
    vectors = new[cycles];
    $readmemb(vector_file, vectors);
    handle = $fopen(output_file, "w");
    if (handle == 0)
      $fatal(1, "cannot write %s", output_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      $fdisplay(handle, "%b", scan_out);
      if ($isunknown(vectors[cycle]))
        $fatal(1, "vector %0d is unknown", cycle);
      scan_in = vectors[cycle];
    end

    $fclose(handle);
    $display("scan_shift_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
