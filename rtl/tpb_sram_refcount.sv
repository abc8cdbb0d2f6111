// Reference count memory

module tpb_sram_refcount (
  input  logic clk,
  input  logic read_enable,
  input  logic [5:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_addr,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // Run both ports on the core clock
  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .rclk(clk),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wmask_in(write_mask),
    .wdata_in(write_data),
    .wclk(clk)
  );

endmodule
