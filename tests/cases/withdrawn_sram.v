// a store bank built on the withdrawn shape, one level down and under an escaped name
module store_bank (
  input clk
);

  RM_IHPSG13_1P_512x64_c2_bm_bist \u_bank[0].u_macro  (
    .A_CLK(clk)
  );

endmodule

module murre_tfp (
  input clk
);

  store_bank u_store (
    .clk(clk)
  );

endmodule
