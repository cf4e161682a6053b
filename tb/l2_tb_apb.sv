// APB master: one transfer at a time, setup then access phase, inputs driven at the falling edge of pclk
module l2_tb_apb
  import l2_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 200;

  // Time of the pclk edge at which the last transfer saw pready
  realtime completion_ns;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 12'd0;
    pwdata = 32'd0;
  end

  // Returns the data, pslverr and the number of wait states.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output int waits);
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        completion_ns = $realtime;
        break;
      end
      // An APB reset abandons the transfer: it reports waits = -1 and no data.
      if (!apb_rst_n) begin
        waits = -1;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB: no pready within %0d wait states at address %h", WAIT_LIMIT, address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_data, output bit error,
                      output int waits);
    transfer(0, address, 32'd0, read_data, error, waits);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] write_data, output bit error,
                       output int waits);
    logic [31:0] ignored;
    transfer(1, address, write_data, ignored, error, waits);
  endtask

  // Holds an access phase open, for checks while the APB side is in reset.
  task automatic hold_access(input logic [11:0] address);
    @(negedge pclk);
    psel = 1;
    penable = 1;
    pwrite = 0;
    paddr = address;
  endtask

  task automatic release_bus();
    psel = 0;
    penable = 0;
  endtask

endmodule
