// Descriptor macro wrapper

module tpb_sram_desc (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;

  // Hold the macro idle in reset
  assign macro_enable = enable & rst_n;

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
