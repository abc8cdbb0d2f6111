// Calendar macro wrapper

module tpb_sram_calendar (
  input  logic clk,
  input  logic rst_n,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  logic macro_read;
  logic macro_write;

  // Hold the macro idle in reset
  assign macro_read = read_enable & rst_n;
  assign macro_write = write_enable & rst_n;

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(macro_read),
    .rclk(clk),
    .waddr_in(write_address),
    .wen_in(macro_write),
    .wmask_in(write_mask),
    .wdata_in(write_data),
    .wclk(clk)
  );

endmodule
