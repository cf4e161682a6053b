// Core side of the APB commands. A command is a four-phase level handshake: the
// request level arrives through a synchronizer, the command acts once, and the
// acknowledge stays high until the request falls. A flush stays active until every
// bank has shown flush_busy and dropped it, and not before the request has fallen,
// so that the APB side always sees it. After a core reset a request counts only once
// it has been seen low after the APB side has shown the reset and its end, so a command
// requested before or during the reset is never performed; the APB side answers that
// one with pslverr.
module l2_ctrl
  import l2_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_enable,

  // Command from the APB clock domain, held steady while the request is high
  input  logic                   cmd_request,
  input  logic [1:0]             cmd_kind,
  input  logic [2:0]             cmd_bank,
  input  logic                   cmd_flush,
  input  logic                   cmd_inject,
  input  logic [BANKS-1:0]       cmd_inject_banks,
  output logic                   cmd_ack,
  output logic [15:0]            cmd_read_data,
  output logic                   flush_active,

  // Banks
  output logic [BANKS-1:0]       flush_start,
  input  logic [BANKS-1:0]       bank_flush_busy,
  output logic [BANKS-1:0]       inject_arm,

  // Error counters
  input  logic [BANKS-1:0][15:0] err_count,
  output logic [BANKS-1:0]       err_clear
);

  localparam logic [1:0] CMD_CTRL        = 2'd0;
  localparam logic [1:0] CMD_COUNT_READ  = 2'd1;
  localparam logic [1:0] CMD_COUNT_CLEAR = 2'd2;

  logic             request;
  logic             request_seen_low;
  logic             command_start;
  logic [BANKS-1:0] flush_busy;
  logic [BANKS-1:0] busy_seen;

  // The synchronizer keeps running through a core reset, so that its output is the
  // request's true level when the reset ends.
  l2_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cmd_request),
    .sync_out (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (cmd_enable && !request) begin
      request_seen_low <= 1'b1;
    end
  end

  assign command_start = request && request_seen_low && !cmd_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (command_start) begin
      cmd_ack <= 1'b1;
    end else if (!request) begin
      cmd_ack <= 1'b0;
    end
  end

  // The count read for the APB side has no reset. The APB side can take it up to two
  // pclk edges after a core reset has dropped the acknowledge, so it must hold until
  // the next count read, which needs the request to fall first.
  always_ff @(posedge clk) begin
    if (command_start && cmd_kind == CMD_COUNT_READ) begin
      cmd_read_data <= err_count[cmd_bank];
    end
  end

  // Pulses to the banks and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_start <= '0;
      inject_arm  <= '0;
      err_clear   <= '0;
    end else begin
      flush_start <= {BANKS{command_start && cmd_kind == CMD_CTRL && cmd_flush}};
      inject_arm  <= {BANKS{command_start && cmd_kind == CMD_CTRL && cmd_inject}} & cmd_inject_banks;
      err_clear   <= {BANKS{command_start && cmd_kind == CMD_COUNT_CLEAR}} & (BANKS'(1) << cmd_bank);
    end
  end

  // Flush status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy   <= '0;
      busy_seen    <= '0;
      flush_active <= 1'b0;
    end else begin
      flush_busy <= bank_flush_busy;
      if (command_start && cmd_kind == CMD_CTRL && cmd_flush) begin
        busy_seen    <= '0;
        flush_active <= 1'b1;
      end else begin
        busy_seen <= busy_seen | flush_busy;
        if (busy_seen == '1 && flush_busy == '0 && !request) begin
          flush_active <= 1'b0;
        end
      end
    end
  end

endmodule
