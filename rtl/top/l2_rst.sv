// Reset synchronizers and distribution. rst_n is synchronized into the core clock,
// apb_rst_n into pclk. The core reset then passes the same number of register stages
// to each unit of the top and to every bank, so all leave reset in the same cycle and
// no initial credit pulse reaches a bank still in reset. Each unit has a chain of its
// own, so that no reset net spans the die. The synchronizer's own output stops the pin
// transfers two edges ahead of that. The APB side learns of a core reset through a
// level that the core holds until the APB side has shown it back, since a legal core
// reset can be shorter than a pclk period.
module l2_rst
  import l2_pkg::*;
#(
  parameter int DISTRIBUTION_STAGES = 2,
  parameter int TOP_UNITS           = 1
) (
  input  logic             core_clk,
  input  logic             apb_clk,
  input  logic             rst_n,
  input  logic             apb_rst_n,
  output logic [TOP_UNITS-1:0] top_rst_n,
  output logic             core_sync_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             apb_core_rst_n,
  output logic             cmd_enable,
  output logic             apb_domain_rst_n
);

  l2_sync u_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_sync_rst_n)
  );

  // Core reset as the APB side sees it. The hold falls with the synchronized reset and
  // rises once the reset has ended and the APB side's copy reads low, so every core reset
  // reaches pclk, however short. The core side takes APB commands again only once the
  // APB side's copy has also risen: by then the APB side has answered every command
  // that the reset interrupted and dropped its request.
  logic core_reset_hold_n;
  logic apb_core_rst_echo_n;

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_reset_hold_n <= 1'b0;
    end else if (!apb_core_rst_echo_n) begin
      core_reset_hold_n <= 1'b1;
    end
  end

  l2_sync u_core_to_apb_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_hold_n),
    .sync_out (apb_core_rst_n)
  );

  l2_sync u_apb_to_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_core_rst_n),
    .sync_out (apb_core_rst_echo_n)
  );

  assign cmd_enable = core_reset_hold_n && apb_core_rst_echo_n;

  l2_sync u_apb_sync (
    .clk      (apb_clk),
    .rst_n    (1'b1),
    .async_in (apb_rst_n),
    .sync_out (apb_domain_rst_n)
  );

  // Distribution registers, one chain for each unit of the top and one for each bank
  logic [TOP_UNITS-1:0][DISTRIBUTION_STAGES-1:0] top_stage;
  logic [BANKS-1:0][DISTRIBUTION_STAGES-1:0]     bank_stage;

  always_ff @(posedge core_clk) begin
    for (int u = 0; u < TOP_UNITS; u++) begin
      top_stage[u] <= {top_stage[u][DISTRIBUTION_STAGES-2:0], core_sync_rst_n};
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_stage[b] <= {bank_stage[b][DISTRIBUTION_STAGES-2:0], core_sync_rst_n};
    end
  end

  always_comb begin
    for (int u = 0; u < TOP_UNITS; u++) begin
      top_rst_n[u] = top_stage[u][DISTRIBUTION_STAGES-1];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rst_n[b] = bank_stage[b][DISTRIBUTION_STAGES-1];
    end
  end

endmodule
