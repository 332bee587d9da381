// Local stage of the core reset, asserted with it and released one cycle later.
module gts_reset_pipe (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // The stage is cleared asynchronously so that the unit behind it enters
  // reset in the same cycle as the synchronizer output. Only the release is
  // timed from this local flop. It carries keep, because synthesis would
  // merge the equal stages of all units into one flop.
  (* keep *) logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Scan controls the reset directly in test mode.
  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
