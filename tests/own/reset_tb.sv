// ===========================================================================
// reset_tb.sv: control outputs known after both resets
// ===========================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam time HALF_PERIOD   = 0.521ns;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SYNC_CYCLES   = 2;
  localparam int  CHECK_CYCLES  = 256;
  localparam int  SIGNALS       = 11;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;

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

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rmsc u_dut (.*);

  // axil_clk is clk divided by 2, rising with every other rising clk edge
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- outputs
  string names [SIGNALS] = '{"m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axis_tdata",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp",
                             "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"};
  logic [SIGNALS-1:0] unknown;
  int first_cycle [SIGNALS];
  int unknown_cycles [SIGNALS];

  always_comb begin
    unknown[0]  = $isunknown(m_axis_tvalid);
    unknown[1]  = $isunknown(m_axis_tuser);
    unknown[2]  = $isunknown(m_axis_tlast);
    unknown[3]  = $isunknown(m_axis_tdata);
    unknown[4]  = $isunknown(s_axil_awready);
    unknown[5]  = $isunknown(s_axil_wready);
    unknown[6]  = $isunknown(s_axil_bvalid);
    unknown[7]  = $isunknown(s_axil_bresp);
    unknown[8]  = $isunknown(s_axil_arready);
    unknown[9]  = $isunknown(s_axil_rvalid);
    unknown[10] = $isunknown(s_axil_rresp);
  end

  // ---------------------------------------------------------------- sequence
  // Both resets are held from the start, released together at a falling
  // clk edge, and the outputs are sampled in the middle of every clk cycle
  // once the slower synchronizer has passed the release on.
  int total;

  initial begin
    foreach (first_cycle[index]) begin
      first_cycle[index] = -1;
      unknown_cycles[index] = 0;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2 * SYNC_CYCLES) @(negedge clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown[index]) begin
          if (first_cycle[index] < 0)
            first_cycle[index] = 2 * SYNC_CYCLES + cycle + 1;
          unknown_cycles[index]++;
        end
      end
    end

    total = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] > 0)
        $display("RESET_UNKNOWN %s clk_cycles_after_release=%0d unknown_cycles=%0d", names[index], first_cycle[index],
                 unknown_cycles[index]);
      total += unknown_cycles[index];
    end
    $display("RESET_CHECKED outputs=%0d cycles=%0d unknown=%0d", SIGNALS, CHECK_CYCLES, total);
    $finish;
  end

endmodule
