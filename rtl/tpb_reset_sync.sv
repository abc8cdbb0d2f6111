// Reset synchronizer

module tpb_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic release_enable,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  // Assert at once, release after STAGES clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], release_enable};
    end
  end

  // Hold the reset inactive in test mode
  assign rst_sync_n = stage[STAGES-1] | test_mode;

endmodule
