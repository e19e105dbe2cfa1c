// Small top that places mdp as a hard block and registers one port of each kind

module mdp_views_wrapper (
  input  clk_core,
  input  clk_uncore,
  input  iss_ld_valid_in,
  input  sta_valid_in,
  input  unc_cfg_valid_in,
  output prd_ld_valid_out,
  output rbk_valid_out,
  output unc_hint_valid_out
);

  wire iss_ld_valid_q;
  wire sta_valid_q;
  wire unc_cfg_valid_q;
  wire prd_ld_valid;
  wire rbk_valid;
  wire unc_hint_valid;
  wire iss_ld_valid_spare;
  wire sta_valid_spare;
  wire prd_ld_valid_spare;

  // Registers on clk_core
  DFFHQNx1_ASAP7_75t_L iss_ld_valid_reg (.CLK(clk_core), .D(iss_ld_valid_in), .QN(iss_ld_valid_q));
  DFFHQNx1_ASAP7_75t_L sta_valid_reg (.CLK(clk_core), .D(sta_valid_in), .QN(sta_valid_q));
  DFFHQNx1_ASAP7_75t_L prd_ld_valid_reg (.CLK(clk_core), .D(prd_ld_valid), .QN(prd_ld_valid_out));
  DFFHQNx1_ASAP7_75t_L rbk_valid_reg (.CLK(clk_core), .D(rbk_valid), .QN(rbk_valid_out));

  // Registers on clk_uncore
  DFFHQNx1_ASAP7_75t_L unc_cfg_valid_reg (.CLK(clk_uncore), .D(unc_cfg_valid_in), .QN(unc_cfg_valid_q));
  DFFHQNx1_ASAP7_75t_L unc_hint_valid_reg (.CLK(clk_uncore), .D(unc_hint_valid), .QN(unc_hint_valid_out));

  mdp u_mdp (
    .clk_core(clk_core),
    .clk_uncore(clk_uncore),
    .iss_ld_valid({iss_ld_valid_spare, iss_ld_valid_q}),
    .sta_valid({sta_valid_spare, sta_valid_q}),
    .unc_cfg_valid(unc_cfg_valid_q),
    .prd_ld_valid({prd_ld_valid_spare, prd_ld_valid}),
    .rbk_valid(rbk_valid),
    .unc_hint_valid(unc_hint_valid)
  );

endmodule
