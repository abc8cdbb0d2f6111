// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
  output logic [32-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic we_in,
  input  logic [32-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [32-1:0] memory [0:255];

  // Write or read one word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
