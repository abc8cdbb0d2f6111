// Reset synchronizer

module tpb_reset_sync #(
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic release_enable,
  input  logic test_mode,
  output logic [COPIES-1:0] rst_sync_n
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
  assign rst_sync_n[0] = stage[STAGES-1] | test_mode;

  // Duplicate the last stage
  // Each copy takes the same input and reset as the last stage and is kept
  // from merging with it, so that it can be placed beside the logic it closes.
  for (genvar k = 1; k < COPIES; k++) begin : stage_copy
    logic flop;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flop <= 1'b0;
      end else begin
        flop <= stage[STAGES-2];
      end
    end

    assign rst_sync_n[k] = flop | test_mode;
  end

endmodule
