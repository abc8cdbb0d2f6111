// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic we_in,
  input  logic [64-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [64-1:0] memory [0:255];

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
