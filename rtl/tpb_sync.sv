// Synchronizer

module tpb_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Shift through the chain
  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
