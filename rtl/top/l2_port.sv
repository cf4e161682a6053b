// Compute port: pin register, ingress queue, request checks, RELEASE broadcast and
// response egress. A request accepted at the pins waits one cycle in the pin register,
// which stands by the pins, and then enters the ingress queue, whose head the bank
// arbiters of the request crossbar read directly. The pins' ready counts free places in
// the pin register and the queue as credits, so it is a register near the pins. An
// illegal request and a RELEASE answer leave through the port's own egress, which
// alternates with the response crossbar when both wait. The egress holds two answers, so
// rsp_ready moves only the egress queue and reaches no logic behind it. A RELEASE at the
// head requests every bank it has not yet reached and leaves the queue once all eight
// have granted it.
module l2_port
  import l2_pkg::*;
#(
  parameter int INGRESS_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   async_rst_n,
  input  logic                   sync_rst_n,
  input  logic                   scan_en,
  input  logic                   banks_ready,

  // Compute-unit pins
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [3:0]             req_op,
  input  logic [ADDR_W-1:0]      req_addr,
  input  logic [DATA_W-1:0]      req_data,
  input  logic [MASK_W-1:0]      req_mask,
  input  logic [ID_W-1:0]        req_id,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [DATA_W-1:0]      rsp_data,
  output logic [ID_W-1:0]        rsp_id,
  output logic                   rsp_err,

  // Queue head toward the request crossbar
  output logic [BANKS-1:0]       head_request,
  output logic [3:0]             head_op,
  output logic [BANK_ADDR_W-1:0] head_addr,
  output logic [DATA_W-1:0]      head_data,
  output logic [MASK_W-1:0]      head_mask,
  output logic [ID_W-1:0]        head_id,
  input  logic [BANKS-1:0]       head_grant,

  // Response crossbar
  input  logic                   xbar_pending,
  output logic                   xbar_take,
  input  logic [DATA_W-1:0]      xbar_data,
  input  logic [ID_W-1:0]        xbar_id,
  input  logic                   xbar_err,

  // Release collection
  input  logic                   release_done,
  output logic                   release_answer
);

  localparam int RELEASE_LIMIT = 3;
  localparam int CONTROL_W     = BANKS + 2;
  localparam int PAYLOAD_W     = 4 + BANK_ADDR_W + DATA_W + MASK_W + ID_W;
  localparam int CREDIT_W      = $clog2(INGRESS_DEPTH + 1);
  localparam int ANSWER_W      = DATA_W + ID_W + 1;

  // Pin register. It loads every cycle, so it needs no enable; only its valid bit is reset.
  // The accept takes the registered ready and the synchronized reset, so the raw reset
  // reaches no flop here. At the two edges before the synchronizer shows a falling rst_n, a
  // request that the pins refuse can still be accepted. The reset that follows discards it
  // before any bank performs it, and the unit offers it again.
  logic              ready_q;
  logic              pin_accept;
  logic              pin_valid;
  logic [3:0]        pin_op;
  logic [ADDR_W-1:0] pin_addr;
  logic [DATA_W-1:0] pin_data;
  logic [MASK_W-1:0] pin_mask;
  logic [ID_W-1:0]   pin_id;

  assign req_ready  = ready_q && async_rst_n;
  assign pin_accept = req_valid && ready_q && sync_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_accept;
    end
  end

  always_ff @(posedge clk) begin
    pin_op   <= req_op;
    pin_addr <= req_addr;
    pin_data <= req_data;
    pin_mask <= req_mask;
    pin_id   <= req_id;
  end

  // Ingress credits: one for each place in the queue. A request holds its credit from its
  // accept until the cycle after its pop, when the registered pop returns it. With four
  // places a port accepts a request every cycle while the crossbar pops one every cycle.
  logic                ingress_pop;
  logic                pop_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  assign credits_next = credits - CREDIT_W'(pin_accept) + CREDIT_W'(pop_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_return <= 1'b0;
      credits    <= CREDIT_W'(INGRESS_DEPTH);
      ready_q    <= 1'b0;
    end else begin
      pop_return <= ingress_pop;
      credits    <= credits_next;
      ready_q    <= banks_ready && credits_next != '0;
    end
  end

  // Request checks on the pin register
  logic             is_atomic_op;
  logic             lane_mask_ok;
  logic             request_illegal;
  logic             request_release;
  logic [BANKS-1:0] request_bank;

  assign is_atomic_op    = is_atomic(pin_op);
  assign lane_mask_ok    = pin_mask == 8'h0F || pin_mask == 8'hF0 || (pin_mask == 8'hFF && pin_op != OP_CAS);
  assign request_release = pin_op == OP_RELEASE;
  assign request_illegal = pin_op > OP_RELEASE
                        || (is_atomic_op && !lane_mask_ok)
                        || ((pin_op == OP_READ || pin_op == OP_WRITE) && pin_mask == '0);
  assign request_bank    = BANKS'(1) << pin_addr[8:6];

  // Ingress queue
  logic [CONTROL_W-1:0] ingress_control;
  logic [PAYLOAD_W-1:0] ingress_payload;
  logic                 head_valid;
  logic [CONTROL_W-1:0] head_control;
  logic [PAYLOAD_W-1:0] head_payload;

  assign ingress_control = {request_bank, request_release, request_illegal};
  assign ingress_payload = {pin_op, pin_addr[39:15], pin_addr[14:9], pin_addr[5:3], pin_data, pin_mask, pin_id};

  l2_queue #(
    .WIDTH (CONTROL_W + PAYLOAD_W),
    .DEPTH (INGRESS_DEPTH)
  ) u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (pin_valid),
    .push_data  ({ingress_control, ingress_payload}),
    .pop        (ingress_pop),
    .head_valid (head_valid),
    .head_data  ({head_control, head_payload}),
    .full       (),
    .next_full  ()
  );

  // Head fields
  logic [BANKS-1:0] head_bank;
  logic             head_release;
  logic             head_illegal;

  assign {head_bank, head_release, head_illegal} = head_control;
  assign {head_op, head_addr, head_data, head_mask, head_id} = head_payload;

  // RELEASE broadcast and the outstanding limit, which is the id queue being full
  logic [BANKS-1:0] release_sent;
  logic             release_ids_full;
  logic             release_may_start;
  logic             release_pop;
  logic             error_answer;
  logic             release_id_valid;
  logic [ID_W-1:0]  release_id;

  assign release_may_start = release_sent != '0 || !release_ids_full;

  always_comb begin
    if (!head_valid || head_illegal) begin
      head_request = '0;
    end else if (head_release) begin
      head_request = ~release_sent & {BANKS{release_may_start}};
    end else begin
      head_request = head_bank;
    end
  end

  // A RELEASE leaves the queue in the cycle after its last bank grant, so the pop reads a register
  assign release_pop = head_valid && head_release && release_sent == '1;
  assign ingress_pop = (head_grant != '0 && !head_release) || release_pop || error_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_sent <= '0;
    end else if (ingress_pop) begin
      release_sent <= '0;
    end else begin
      release_sent <= release_sent | head_grant;
    end
  end

  l2_queue #(
    .WIDTH (ID_W),
    .DEPTH (RELEASE_LIMIT)
  ) u_release_ids (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (release_pop),
    .push_data  (head_id),
    .pop        (release_answer),
    .head_valid (release_id_valid),
    .head_data  (release_id),
    .full       (release_ids_full),
    .next_full  ()
  );

  // Egress queue. Answers enter it from registers alone: the choice between own answers and
  // the crossbar, and the room left, are flops. rsp_ready only pops it, next to the pins. Two
  // places let an answer enter every cycle while one leaves every cycle. The pins' valid is
  // the head's valid gated by the raw reset; inside, the pop takes the synchronized reset,
  // so an answer dropped at the two edges after rst_n falls belongs to a request that the
  // reset voids anyway.
  logic                egress_full;
  logic                egress_pop;
  logic                egress_load;
  logic                egress_valid;
  logic [ANSWER_W-1:0] egress_answer;
  logic [ANSWER_W-1:0] egress_head;
  logic                egress_err;
  logic                own_valid;
  logic                own_pick;
  logic                own_take;
  logic                last_own;

  // Own answers and the crossbar take turns when both wait.
  assign own_valid      = release_done || head_valid && head_illegal;
  assign own_pick       = own_valid && (!last_own || !xbar_pending);
  assign own_take       = own_pick && !egress_full;
  assign release_answer = own_take && release_done;
  assign error_answer   = own_take && !release_done;
  assign xbar_take      = !own_pick && !egress_full;
  assign egress_load    = own_take || xbar_take && xbar_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_own <= 1'b0;
    end else if (egress_load) begin
      last_own <= own_take;
    end
  end

  always_comb begin
    if (own_pick && release_done) begin
      egress_answer = {DATA_W'(0), release_id, 1'b0};
    end else if (own_pick) begin
      egress_answer = {DATA_W'(0), head_id, 1'b1};
    end else begin
      egress_answer = {xbar_data, xbar_id, xbar_err};
    end
  end

  assign egress_pop = egress_valid && rsp_ready && sync_rst_n;

  l2_queue #(
    .WIDTH (ANSWER_W),
    .DEPTH (2)
  ) u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (egress_load),
    .push_data  (egress_answer),
    .pop        (egress_pop),
    .head_valid (egress_valid),
    .head_data  (egress_head),
    .full       (egress_full),
    .next_full  ()
  );

  // rsp_err is a control pin: known whenever no answer is shown, also before the first load
  assign rsp_valid                    = egress_valid && async_rst_n;
  assign {rsp_data, rsp_id, egress_err} = egress_head;
  assign rsp_err                      = egress_err && egress_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(release_done && !release_id_valid))
        else $error("l2_port: release answer with no RELEASE outstanding");
    end
  end

endmodule
