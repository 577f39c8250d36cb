// The top-level testbench with the block built at five lanes.
module lanes_five_tb;

  smg_tb bench ();

  defparam bench.dut.LANES = 5;

endmodule
