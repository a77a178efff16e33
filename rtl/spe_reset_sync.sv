// Two-stage reset synchronizer with a scan bypass.
module spe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic first_stage;
  logic second_stage;

  // Both edges of the port reset pass the two stages, so the output is
  // synchronous to clk on assertion as well as on release.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = test_mode ? ~reset_n_in : second_stage;

endmodule
