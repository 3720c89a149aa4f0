// Two-flop synchronizer for a single level signal
module grd_sync2 (
  input  clk,
  input  data_in,
  output data_out
);

  reg stage1;
  reg stage2;

  // Neither stage is reset, so the output is a real sample of the input also in the first cycles after a reset.
  // The first stage is kept off the scan chains.
  always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
