// Small top with mdp and three cells in its notch, joined across the notch

module mdp_views_notch ();

  wire across_east;
  wire across_south;

  mdp u_mdp ();

  // notch_corner sits in the inner corner of the L, notch_east at the east end
  // of the notch's bottom row and notch_north at the top of its west column.
  AND2x2_ASAP7_75t_L notch_corner (.A(across_south), .Y(across_east));
  BUFx2_ASAP7_75t_L notch_east (.A(across_east));
  BUFx2_ASAP7_75t_L notch_north (.Y(across_south));

endmodule
