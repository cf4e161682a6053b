// Release collection: a 2-bit count of rel_ack pulses for each port and bank. The
// pulses cross the die through a long-haul register and a receive register.
// A port's oldest RELEASE is done when all eight of its counts are non-zero;
// when the port answers it, each of the eight drops by one. The drop is applied
// from a register one cycle after the answer, and release_done looks through it,
// so the answer loads one flop a port.
module l2_release
  import l2_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [BANKS-1:0][PORTS-1:0]  bank_rel_ack,
  output logic [PORTS-1:0]             release_done,
  input  logic [PORTS-1:0]             release_answer
);

  logic [BANKS-1:0][PORTS-1:0]      rel_ack_haul;
  logic [BANKS-1:0][PORTS-1:0]      rel_ack;
  logic [PORTS-1:0]                 answered;
  logic [PORTS-1:0][BANKS-1:0][1:0] ack_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ack_haul <= '0;
      rel_ack      <= '0;
      answered     <= '0;
      ack_count    <= '0;
    end else begin
      rel_ack_haul <= bank_rel_ack;
      rel_ack      <= rel_ack_haul;
      answered     <= release_answer;
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          ack_count[p][b] <= ack_count[p][b] + 2'(rel_ack[b][p]) - 2'(answered[p]);
        end
      end
    end
  end

  // A count still holds the answer of the last cycle until that drop lands
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      release_done[p] = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        release_done[p] = release_done[p] && ack_count[p][b] > 2'(answered[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          assert (!(rel_ack[b][p] && !answered[p] && ack_count[p][b] == 2'd3))
            else $error("l2_release: rel_ack count overflow");
          assert (!(answered[p] && ack_count[p][b] == 2'd0))
            else $error("l2_release: answer without a rel_ack");
        end
      end
    end
  end

endmodule
