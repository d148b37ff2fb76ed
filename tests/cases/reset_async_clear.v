// Reset synchronizers that clear both stages from the pin, as mapped before assertion was synchronized.
module reset_async_clear (clk, aclk, rst_n, aresetn, test_mode, scan_en,
  core_in, core_axi_in, axi_in, core_out, core_axi_out, axi_out);
  input clk, aclk, rst_n, aresetn, test_mode, scan_en;
  input core_in, core_axi_in, axi_in;
  output core_out, core_axi_out, axi_out;

  wire one;
  wire core_first_n, \u_sync_rst.first , core_reset, core_functional, core_test_release, core_test_reset;
  wire core_rst, core_run, core_next;
  wire core_axi_entry_n, core_axi_rst, core_axi_run, core_axi_next;
  wire axi_first_n, \u_sync_arst.first , axi_reset, axi_functional, axi_test_release, axi_test_reset;
  wire axi_rst, axi_run, axi_next;

  TIEHIx1_ASAP7_75t_R tie_high (.H(one));

  // U_SYNC_RST
  DFFASRHQNx1_ASAP7_75t_R \u_sync_rst.first_reg  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(core_first_n));
  INVx1_ASAP7_75t_R core_first_inv (.A(core_first_n), .Y(\u_sync_rst.first ));
  DFFASRHQNx1_ASAP7_75t_R \u_sync_rst.second_reg  (.CLK(clk), .D(\u_sync_rst.first ), .RESETN(rst_n), .SETN(one), .QN(core_reset));
  OR2x2_ASAP7_75t_R core_functional_or (.A(core_reset), .B(test_mode), .Y(core_functional));
  AND2x2_ASAP7_75t_R core_test_and (.A(test_mode), .B(rst_n), .Y(core_test_release));
  INVx1_ASAP7_75t_R core_test_inv (.A(core_test_release), .Y(core_test_reset));
  AND2x2_ASAP7_75t_R core_reset_and (.A(core_functional), .B(core_test_reset), .Y(core_rst));
  INVx1_ASAP7_75t_R core_run_inv (.A(core_rst), .Y(core_run));
  AND2x2_ASAP7_75t_R core_next_and (.A(core_in), .B(core_run), .Y(core_next));
  DFFHQNx1_ASAP7_75t_R core_reg (.CLK(clk), .D(core_next), .QN(core_out));

  // CORE RESET ON ACLK
  DFFHQNx1_ASAP7_75t_R rst_entry_reg (.CLK(aclk), .D(core_rst), .QN(core_axi_entry_n));
  INVx1_ASAP7_75t_R core_axi_entry_inv (.A(core_axi_entry_n), .Y(core_axi_rst));
  INVx1_ASAP7_75t_R core_axi_run_inv (.A(core_axi_rst), .Y(core_axi_run));
  AND2x2_ASAP7_75t_R core_axi_next_and (.A(core_axi_in), .B(core_axi_run), .Y(core_axi_next));
  DFFHQNx1_ASAP7_75t_R core_axi_reg (.CLK(aclk), .D(core_axi_next), .QN(core_axi_out));

  // U_SYNC_ARST
  DFFASRHQNx1_ASAP7_75t_R \u_sync_arst.first_reg  (.CLK(aclk), .D(one), .RESETN(aresetn), .SETN(one), .QN(axi_first_n));
  INVx1_ASAP7_75t_R axi_first_inv (.A(axi_first_n), .Y(\u_sync_arst.first ));
  DFFASRHQNx1_ASAP7_75t_R \u_sync_arst.second_reg  (.CLK(aclk), .D(\u_sync_arst.first ), .RESETN(aresetn), .SETN(one), .QN(axi_reset));
  OR2x2_ASAP7_75t_R axi_functional_or (.A(axi_reset), .B(test_mode), .Y(axi_functional));
  AND2x2_ASAP7_75t_R axi_test_and (.A(test_mode), .B(aresetn), .Y(axi_test_release));
  INVx1_ASAP7_75t_R axi_test_inv (.A(axi_test_release), .Y(axi_test_reset));
  AND2x2_ASAP7_75t_R axi_reset_and (.A(axi_functional), .B(axi_test_reset), .Y(axi_rst));
  INVx1_ASAP7_75t_R axi_run_inv (.A(axi_rst), .Y(axi_run));
  AND2x2_ASAP7_75t_R axi_next_and (.A(axi_in), .B(axi_run), .Y(axi_next));
  DFFHQNx1_ASAP7_75t_R axi_reg (.CLK(aclk), .D(axi_next), .QN(axi_out));

endmodule
