// Response crossbar: a response queue for each bank, credited to that bank, and one
// round-robin arbiter a port over the eight queue heads addressed to it. A port's
// winner goes straight into that port's egress queue. The arbiter sees only the
// queue heads; the port's take, formed from its registers, decides whether its grant
// is taken and popped.
module l2_xbar_rsp
  import l2_pkg::*;
#(
  parameter int RSP_QUEUE_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Banks
  input  logic [BANKS-1:0]              bank_rsp_valid,
  input  logic [BANKS-1:0][2:0]         bank_rsp_port,
  input  logic [BANKS-1:0][ID_W-1:0]    bank_rsp_id,
  input  logic [BANKS-1:0][DATA_W-1:0]  bank_rsp_data,
  input  logic [BANKS-1:0]              bank_rsp_err,
  output logic [BANKS-1:0]              bank_rsp_credit,

  // Port egress
  output logic [PORTS-1:0]              port_pending,
  input  logic [PORTS-1:0]              port_take,
  output logic [PORTS-1:0][DATA_W-1:0]  port_data,
  output logic [PORTS-1:0][ID_W-1:0]    port_id,
  output logic [PORTS-1:0]              port_err
);

  localparam int ENTRY_W = 3 + ID_W + DATA_W + 1;
  localparam int RSP_W   = ID_W + DATA_W + 1;

  logic [BANKS-1:0][ENTRY_W-1:0] queue_head;
  logic [BANKS-1:0]              queue_valid;
  logic [BANKS-1:0][2:0]         head_port;
  logic [BANKS-1:0][RSP_W-1:0]   head_response;
  logic [BANKS-1:0]              queue_pop;
  logic [PORTS-1:0][BANKS-1:0]   port_request;
  logic [PORTS-1:0][BANKS-1:0]   port_grant;
  logic [PORTS-1:0][RSP_W-1:0]   port_response;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank

    l2_fifo #(
      .WIDTH   (ENTRY_W),
      .DEPTH   (RSP_QUEUE_DEPTH),
      .ROUTE_W (3)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_rsp_valid[b]),
      .push_data  ({bank_rsp_port[b], bank_rsp_id[b], bank_rsp_data[b], bank_rsp_err[b]}),
      .pop        (queue_pop[b]),
      .head_valid (queue_valid[b]),
      .head_data  (queue_head[b]),
      .head_route (head_port[b])
    );

    assign head_response[b] = queue_head[b][RSP_W-1:0];

    l2_credit_return #(
      .INITIAL_CREDITS (RSP_QUEUE_DEPTH)
    ) u_credit (
      .clk        (clk),
      .rst_n      (rst_n),
      .slot_freed (queue_pop[b]),
      .credit_out (bank_rsp_credit[b])
    );

  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_pop[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        queue_pop[b] = queue_pop[b] || (port_grant[p][b] && port_take[p]);
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_port

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        port_request[p][b] = queue_valid[b] && head_port[b] == 3'(p);
      end
    end

    assign port_pending[p] = port_request[p] != '0;

    l2_rr_arbiter #(
      .REQUESTERS (BANKS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (port_request[p]),
      .take    (port_take[p]),
      .grant   (port_grant[p])
    );

    // One-hot select
    always_comb begin
      port_response[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_response[p] = port_response[p] | ({RSP_W{port_grant[p][b]}} & head_response[b]);
      end
    end

    assign {port_id[p], port_data[p], port_err[p]} = port_response[p];

  end

endmodule
