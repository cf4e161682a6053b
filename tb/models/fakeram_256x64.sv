// Behavioural model of the fakeram_256x64 macro: one port, read data after the clock edge, no write mask
// Shift state for the idle check. Every macro model carries this package, guarded, so that any one
// of them also compiles alone. The top's testbench sets scan_en; other benches leave it at 0.
`ifndef L2_MACRO_SHIFT_PKG
`define L2_MACRO_SHIFT_PKG
package l2_macro_shift_pkg;
  bit          scan_en = 1'b0;
  int unsigned shift_accesses = 0;
endpackage
`endif

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // Read data is undefined after a cycle without ce_in, as in the macro's Liberty view.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // The bank registers scan_en once before its macro enables, so from the second clock edge of a
  // shift burst on, and at the first edge after it, ce_in must be low.
  bit shift_held = 1'b0;

  always @(posedge clk) begin
    if (shift_held && ce_in) begin
      l2_macro_shift_pkg::shift_accesses++;
      if (l2_macro_shift_pkg::shift_accesses <= 8)
        $display("macro access in shift: %m, ce_in %b we_in %b addr_in %0d at %0t", ce_in, we_in, addr_in, $time);
    end
    shift_held <= l2_macro_shift_pkg::scan_en;
  end

endmodule
