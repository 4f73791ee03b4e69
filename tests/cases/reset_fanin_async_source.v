// Memory pin registers with asynchronously reset flip-flops in their fan-in.
module reset_fanin_bad (clk, rst_n, scan_mode, scan_en, address_in, enable_in, data_in, read_data);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] address_in;
  input enable_in;
  input data_in;
  output [63:0] read_data;
  wire logic_one;
  wire logic_zero;
  wire reset_off;
  wire source_async_q;
  wire bypass_async_q;
  wire address_select;
  wire source_sync_d;
  wire source_sync_q;
  wire address_next;
  wire [1:0] address;
  wire enable_async_q;
  wire gated_clk;
  wire write_enable;
  wire data;

  // CONSTANTS
  sg13g2_tiehi u_tie_high (
    .L_HI(logic_one)
  );
  sg13g2_tielo u_tie_low (
    .L_LO(logic_zero)
  );
  sg13g2_buf_1 u_reset_off (
    .X(reset_off),
    .A(logic_one)
  );

  // ADDRESS
  // Bit 0 comes from a flop cleared by rst_n, and in scan mode alone from a
  // second one. Bit 1 comes from a flop reset through D.
  sg13g2_dfrbpq_1 source_async (
    .Q(source_async_q),
    .CLK(clk),
    .D(address_in[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 bypass_async (
    .Q(bypass_async_q),
    .CLK(clk),
    .D(address_in[0]),
    .RESET_B(rst_n)
  );
  sg13g2_mux2_1 u_test_bypass (
    .X(address_select),
    .A0(source_async_q),
    .A1(bypass_async_q),
    .S(scan_mode)
  );
  sg13g2_inv_1 u_address_invert (
    .Y(address_next),
    .A(address_select)
  );
  sg13g2_dfrbpq_1 \address_reg[0]  (
    .Q(address[0]),
    .CLK(clk),
    .D(address_next),
    .RESET_B(logic_one)
  );
  sg13g2_and2_1 u_sync_reset (
    .X(source_sync_d),
    .A(address_in[1]),
    .B(rst_n)
  );
  sg13g2_dfrbpq_1 source_sync (
    .Q(source_sync_q),
    .CLK(clk),
    .D(source_sync_d),
    .RESET_B(logic_one)
  );
  sg13g2_dfrbpq_1 \address_reg[1]  (
    .Q(address[1]),
    .CLK(clk),
    .D(source_sync_q),
    .RESET_B(logic_one)
  );

  // WRITE ENABLE
  // The register itself is clean, but its clock gate is enabled by a flop
  // cleared by rst_n.
  sg13g2_dfrbpq_1 enable_async (
    .Q(enable_async_q),
    .CLK(clk),
    .D(enable_in),
    .RESET_B(rst_n)
  );
  sg13g2_slgcp_1 u_write_gate (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(enable_async_q),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 write_enable_reg (
    .Q(write_enable),
    .CLK(gated_clk),
    .D(enable_in),
    .RESET_B(logic_one)
  );

  // DATA
  sg13g2_dfrbpq_1 data_reg (
    .Q(data),
    .CLK(clk),
    .D(data_in),
    .RESET_B(reset_off)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_DLY(logic_one),
    .A_ADDR({ 6'h00, address }),
    .A_WEN(write_enable),
    .A_REN(logic_zero),
    .A_MEN(write_enable),
    .A_BM(64'hffffffffffffffff),
    .A_CLK(clk),
    .A_DIN({ 63'h0, data }),
    .A_BIST_EN(logic_zero),
    .A_BIST_ADDR(8'h00),
    .A_BIST_WEN(logic_zero),
    .A_BIST_REN(logic_zero),
    .A_BIST_MEN(logic_zero),
    .A_BIST_BM(64'h0),
    .A_BIST_CLK(logic_zero),
    .A_BIST_DIN(64'h0),
    .A_DOUT(read_data)
  );
endmodule
