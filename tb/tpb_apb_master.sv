// APB master

module tpb_apb_master
  import tpb_bench_pkg::*;
(
  input  logic        apb_pclk,
  output logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int wait_limit = 20000;
  int longest_wait;
  int last_wait;

  initial begin
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  end

  // Run the access phase until pready, sampling late in each cycle
  task automatic finish_access(output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_pclk);
    #(1ns);
    apb_penable = 1;
    forever begin
      #(6ns);
      if (apb_pready) begin
        break;
      end
      waited++;
      if (waited > wait_limit) begin
        fail($sformatf("APB access to %h waited %0d cycles for pready", apb_paddr, waited));
        break;
      end
      @(posedge apb_pclk);
      #(1ns);
    end
    last_wait = waited;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #(1ns);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic start_access(input logic write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data,
                        output logic error);
    @(posedge apb_pclk);
    #(1ns);
    start_access(write, address, data, strobe);
    finish_access(read_data, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    access(0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic error);
    logic [31:0] unused;

    // Mark the write while it lasts, because the core applies it before pready returns
    timing_write_busy = address[11:2] == 10'h002;
    access(1, address, data, strobe, unused, error);
    if (timing_write_busy) begin
      timing_writes++;
      timing_write_busy = 0;
    end
  endtask

  // Hold the APB domain in reset
  task automatic enter_reset();
    @(posedge apb_pclk);
    #(1ns);
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Release the reset and start a read in the same cycle
  task automatic leave_reset_and_read(input logic [11:0] address, output logic [31:0] data,
                                      output logic error);
    @(posedge apb_pclk);
    #(1ns);
    apb_presetn = 1;
    start_access(0, address, 32'h0, 4'h0);
    finish_access(data, error);
  endtask

  task automatic leave_reset();
    @(posedge apb_pclk);
    #(1ns);
    apb_presetn = 1;
  endtask

endmodule
