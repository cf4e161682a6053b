// Behavioural model of the fakeregfile_32x46 macro: one read and one write port, bit write mask
// Shift state for the idle check. Every macro model carries this package, guarded, so that any one
// of them also compiles alone. The top's testbench sets scan_en; other benches leave it at 0.
`ifndef L2_MACRO_SHIFT_PKG
`define L2_MACRO_SHIFT_PKG
package l2_macro_shift_pkg;
  bit          scan_en = 1'b0;
  int unsigned shift_accesses = 0;
endpackage
`endif

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [0:31];

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // A read of the entry written at the same edge returns the old entry.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

  // The bank registers scan_en once before its macro enables, so from the second clock edge of a
  // shift burst on, and at the first edge after it, wen_in and ren_in must be low.
  bit write_shift_held = 1'b0;
  bit read_shift_held = 1'b0;

  always @(posedge wclk) begin
    if (write_shift_held && wen_in) begin
      l2_macro_shift_pkg::shift_accesses++;
      if (l2_macro_shift_pkg::shift_accesses <= 8)
        $display("macro access in shift: %m, wen_in %b waddr_in %0d at %0t", wen_in, waddr_in, $time);
    end
    write_shift_held <= l2_macro_shift_pkg::scan_en;
  end

  always @(posedge rclk) begin
    if (read_shift_held && ren_in) begin
      l2_macro_shift_pkg::shift_accesses++;
      if (l2_macro_shift_pkg::shift_accesses <= 8)
        $display("macro access in shift: %m, ren_in %b raddr_in %0d at %0t", ren_in, raddr_in, $time);
    end
    read_shift_held <= l2_macro_shift_pkg::scan_en;
  end

endmodule
