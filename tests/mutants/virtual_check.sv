// ===========================================================================
// virtual_check.sv: formal check that no virtual beat reaches the output
// ===========================================================================

// ---------------------------------------------------------------- cut cells
// Clock gates and macros are cut: their outputs take any value in every
// cycle, which only widens what the check covers.
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

// ---------------------------------------------------------------- property
// Checked from the eighth clock on, once the core reset has acted.
module virtual_check (
  input  logic clk,
  input  logic in_valid,
  input  logic in_virtual
);

  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 3'd7)
      age <= age + 3'd1;
  end

  always_comb begin
    if (age == 3'd7)
      assert (!(in_valid && in_virtual));
  end

endmodule

bind rmsc_output_stage virtual_check u_virtual_check (
  .clk        (clk),
  .in_valid   (in_valid),
  .in_virtual (in_virtual)
);

// ---------------------------------------------------------------- harness
// The register file is cut, so every setting is free at every clock. The
// core reset is held for the first four clocks.
module virtual_check_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  input  logic [11:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast
);

  logic [2:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 3'd7)
      age <= age + 3'd1;
  end

  always_comb begin
    if (age < 3'd4)
      assume (!rst_n);
  end

  rmsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (1'b0),
    .axil_rst_n     (1'b0),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

endmodule
