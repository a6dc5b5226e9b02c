// Two-flop reset synchronizer for assertion and release, bypassed in test mode
module pqr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Both edges pass through the two flops, so the domain's clears start and end just after a
  // clock edge and reach the other domains and the ports as timed paths. The clock must run
  // while the reset input is low.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_in;
    second_stage <= first_stage;
  end

  // Hand the raw reset straight through in test mode so the tester controls it
  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
