module solleret_l2
  import l2_pkg::*;
(
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        tclk,

  // Compute port 0
  input  logic        cu0_req_valid,
  output logic        cu0_req_ready,
  input  logic [3:0]  cu0_req_op,
  input  logic [39:0] cu0_req_addr,
  input  logic [63:0] cu0_req_data,
  input  logic [7:0]  cu0_req_mask,
  input  logic [5:0]  cu0_req_id,
  output logic        cu0_rsp_valid,
  input  logic        cu0_rsp_ready,
  output logic [63:0] cu0_rsp_data,
  output logic [5:0]  cu0_rsp_id,
  output logic        cu0_rsp_err,

  // Compute port 1
  input  logic        cu1_req_valid,
  output logic        cu1_req_ready,
  input  logic [3:0]  cu1_req_op,
  input  logic [39:0] cu1_req_addr,
  input  logic [63:0] cu1_req_data,
  input  logic [7:0]  cu1_req_mask,
  input  logic [5:0]  cu1_req_id,
  output logic        cu1_rsp_valid,
  input  logic        cu1_rsp_ready,
  output logic [63:0] cu1_rsp_data,
  output logic [5:0]  cu1_rsp_id,
  output logic        cu1_rsp_err,

  // Compute port 2
  input  logic        cu2_req_valid,
  output logic        cu2_req_ready,
  input  logic [3:0]  cu2_req_op,
  input  logic [39:0] cu2_req_addr,
  input  logic [63:0] cu2_req_data,
  input  logic [7:0]  cu2_req_mask,
  input  logic [5:0]  cu2_req_id,
  output logic        cu2_rsp_valid,
  input  logic        cu2_rsp_ready,
  output logic [63:0] cu2_rsp_data,
  output logic [5:0]  cu2_rsp_id,
  output logic        cu2_rsp_err,

  // Compute port 3
  input  logic        cu3_req_valid,
  output logic        cu3_req_ready,
  input  logic [3:0]  cu3_req_op,
  input  logic [39:0] cu3_req_addr,
  input  logic [63:0] cu3_req_data,
  input  logic [7:0]  cu3_req_mask,
  input  logic [5:0]  cu3_req_id,
  output logic        cu3_rsp_valid,
  input  logic        cu3_rsp_ready,
  output logic [63:0] cu3_rsp_data,
  output logic [5:0]  cu3_rsp_id,
  output logic        cu3_rsp_err,

  // Compute port 4
  input  logic        cu4_req_valid,
  output logic        cu4_req_ready,
  input  logic [3:0]  cu4_req_op,
  input  logic [39:0] cu4_req_addr,
  input  logic [63:0] cu4_req_data,
  input  logic [7:0]  cu4_req_mask,
  input  logic [5:0]  cu4_req_id,
  output logic        cu4_rsp_valid,
  input  logic        cu4_rsp_ready,
  output logic [63:0] cu4_rsp_data,
  output logic [5:0]  cu4_rsp_id,
  output logic        cu4_rsp_err,

  // Compute port 5
  input  logic        cu5_req_valid,
  output logic        cu5_req_ready,
  input  logic [3:0]  cu5_req_op,
  input  logic [39:0] cu5_req_addr,
  input  logic [63:0] cu5_req_data,
  input  logic [7:0]  cu5_req_mask,
  input  logic [5:0]  cu5_req_id,
  output logic        cu5_rsp_valid,
  input  logic        cu5_rsp_ready,
  output logic [63:0] cu5_rsp_data,
  output logic [5:0]  cu5_rsp_id,
  output logic        cu5_rsp_err,

  // Compute port 6
  input  logic        cu6_req_valid,
  output logic        cu6_req_ready,
  input  logic [3:0]  cu6_req_op,
  input  logic [39:0] cu6_req_addr,
  input  logic [63:0] cu6_req_data,
  input  logic [7:0]  cu6_req_mask,
  input  logic [5:0]  cu6_req_id,
  output logic        cu6_rsp_valid,
  input  logic        cu6_rsp_ready,
  output logic [63:0] cu6_rsp_data,
  output logic [5:0]  cu6_rsp_id,
  output logic        cu6_rsp_err,

  // Compute port 7
  input  logic        cu7_req_valid,
  output logic        cu7_req_ready,
  input  logic [3:0]  cu7_req_op,
  input  logic [39:0] cu7_req_addr,
  input  logic [63:0] cu7_req_data,
  input  logic [7:0]  cu7_req_mask,
  input  logic [5:0]  cu7_req_id,
  output logic        cu7_rsp_valid,
  input  logic        cu7_rsp_ready,
  output logic [63:0] cu7_rsp_data,
  output logic [5:0]  cu7_rsp_id,
  output logic        cu7_rsp_err,

  // Memory link 0
  output logic        mem0_req_valid,
  input  logic        mem0_req_ready,
  output logic        mem0_req_write,
  output logic [36:0] mem0_req_addr,
  output logic [63:0] mem0_req_data,
  output logic [7:0]  mem0_req_mask,
  output logic [4:0]  mem0_req_tag,
  input  logic        mem0_rsp_valid,
  output logic        mem0_rsp_ready,
  input  logic [63:0] mem0_rsp_data,
  input  logic [4:0]  mem0_rsp_tag,
  input  logic        mem0_rsp_last,

  // Memory link 1
  output logic        mem1_req_valid,
  input  logic        mem1_req_ready,
  output logic        mem1_req_write,
  output logic [36:0] mem1_req_addr,
  output logic [63:0] mem1_req_data,
  output logic [7:0]  mem1_req_mask,
  output logic [4:0]  mem1_req_tag,
  input  logic        mem1_rsp_valid,
  output logic        mem1_rsp_ready,
  input  logic [63:0] mem1_rsp_data,
  input  logic [4:0]  mem1_rsp_tag,
  input  logic        mem1_rsp_last,

  // Memory link 2
  output logic        mem2_req_valid,
  input  logic        mem2_req_ready,
  output logic        mem2_req_write,
  output logic [36:0] mem2_req_addr,
  output logic [63:0] mem2_req_data,
  output logic [7:0]  mem2_req_mask,
  output logic [4:0]  mem2_req_tag,
  input  logic        mem2_rsp_valid,
  output logic        mem2_rsp_ready,
  input  logic [63:0] mem2_rsp_data,
  input  logic [4:0]  mem2_rsp_tag,
  input  logic        mem2_rsp_last,

  // Memory link 3
  output logic        mem3_req_valid,
  input  logic        mem3_req_ready,
  output logic        mem3_req_write,
  output logic [36:0] mem3_req_addr,
  output logic [63:0] mem3_req_data,
  output logic [7:0]  mem3_req_mask,
  output logic [4:0]  mem3_req_tag,
  input  logic        mem3_rsp_valid,
  output logic        mem3_rsp_ready,
  input  logic [63:0] mem3_rsp_data,
  input  logic [4:0]  mem3_rsp_tag,
  input  logic        mem3_rsp_last,

  // Memory link 4
  output logic        mem4_req_valid,
  input  logic        mem4_req_ready,
  output logic        mem4_req_write,
  output logic [36:0] mem4_req_addr,
  output logic [63:0] mem4_req_data,
  output logic [7:0]  mem4_req_mask,
  output logic [4:0]  mem4_req_tag,
  input  logic        mem4_rsp_valid,
  output logic        mem4_rsp_ready,
  input  logic [63:0] mem4_rsp_data,
  input  logic [4:0]  mem4_rsp_tag,
  input  logic        mem4_rsp_last,

  // Memory link 5
  output logic        mem5_req_valid,
  input  logic        mem5_req_ready,
  output logic        mem5_req_write,
  output logic [36:0] mem5_req_addr,
  output logic [63:0] mem5_req_data,
  output logic [7:0]  mem5_req_mask,
  output logic [4:0]  mem5_req_tag,
  input  logic        mem5_rsp_valid,
  output logic        mem5_rsp_ready,
  input  logic [63:0] mem5_rsp_data,
  input  logic [4:0]  mem5_rsp_tag,
  input  logic        mem5_rsp_last,

  // Memory link 6
  output logic        mem6_req_valid,
  input  logic        mem6_req_ready,
  output logic        mem6_req_write,
  output logic [36:0] mem6_req_addr,
  output logic [63:0] mem6_req_data,
  output logic [7:0]  mem6_req_mask,
  output logic [4:0]  mem6_req_tag,
  input  logic        mem6_rsp_valid,
  output logic        mem6_rsp_ready,
  input  logic [63:0] mem6_rsp_data,
  input  logic [4:0]  mem6_rsp_tag,
  input  logic        mem6_rsp_last,

  // Memory link 7
  output logic        mem7_req_valid,
  input  logic        mem7_req_ready,
  output logic        mem7_req_write,
  output logic [36:0] mem7_req_addr,
  output logic [63:0] mem7_req_data,
  output logic [7:0]  mem7_req_mask,
  output logic [4:0]  mem7_req_tag,
  input  logic        mem7_rsp_valid,
  output logic        mem7_rsp_ready,
  input  logic [63:0] mem7_rsp_data,
  input  logic [4:0]  mem7_rsp_tag,
  input  logic        mem7_rsp_last,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  output logic        scan_phase
);

  // Ingress: a request holds its port credit for four cycles, from its accept at the pins
  // to the cycle after its pop, so four places take a request every cycle.
  localparam int INGRESS_DEPTH = 4;

  // Reset distribution: a register chain for each unit of the top, so that each unit's
  // reset net stays local
  localparam int RESET_LINK_BASE   = PORTS;
  localparam int RESET_XBAR_REQ    = PORTS + BANKS;
  localparam int RESET_XBAR_RSP    = RESET_XBAR_REQ + 1;
  localparam int RESET_RELEASE     = RESET_XBAR_REQ + 2;
  localparam int RESET_CTRL        = RESET_XBAR_REQ + 3;
  localparam int RESET_ERR_COUNT   = RESET_XBAR_REQ + 4;
  localparam int RESET_UNITS       = RESET_XBAR_REQ + 5;

  // Request round trip with the bank's credits: a credit spent at the crossbar output
  // register (edge 1) returns from the bank's input queue through the long-haul credit
  // register and is spent again at edge 7.
  localparam int REQ_CROSSBAR_TO_BANK_CYCLES = 2;
  localparam int BANK_INPUT_TO_CREDIT_CYCLES = 2;
  localparam int REQ_CREDIT_RETURN_CYCLES    = 1;
  localparam int REQ_CREDIT_USE_CYCLES       = 1;
  localparam int REQ_ROUND_TRIP_CYCLES       = REQ_CROSSBAR_TO_BANK_CYCLES + BANK_INPUT_TO_CREDIT_CYCLES
                                             + REQ_CREDIT_RETURN_CYCLES + REQ_CREDIT_USE_CYCLES;
  localparam int REQ_CREDITS_HELD            = REQ_ROUND_TRIP_CYCLES > l2_bank_pkg::INPUT_DEPTH
                                             ? REQ_ROUND_TRIP_CYCLES : l2_bank_pkg::INPUT_DEPTH;
  localparam int REQ_CREDIT_W                = $clog2(REQ_CREDITS_HELD + 1);

  // Response round trip: the bank holds a response credit from its issue (edge 4) to
  // its response register (edge 6); the queue (edge 7) frees the place when the
  // response enters the egress register (edge 8), and the bank issues on it at edge 10.
  localparam int BANK_ISSUE_TO_RESPONSE_CYCLES = 2;
  localparam int RSP_QUEUE_WRITE_CYCLES        = 1;
  localparam int RSP_ARBITRATION_CYCLES        = 1;
  localparam int RSP_CREDIT_RETURN_CYCLES      = 1;
  localparam int BANK_CREDIT_USE_CYCLES        = 1;
  localparam int RSP_ROUND_TRIP_CYCLES         = BANK_ISSUE_TO_RESPONSE_CYCLES + RSP_QUEUE_WRITE_CYCLES
                                               + RSP_ARBITRATION_CYCLES + RSP_CREDIT_RETURN_CYCLES
                                               + BANK_CREDIT_USE_CYCLES;
  localparam int RSP_QUEUE_DEPTH               = RSP_ROUND_TRIP_CYCLES;

  // Link requests take five cycles from a beat leaving the pins to the next beat that
  // its credit lets in. The pin queue holds two beats, so a link streams two beats in five cycles.
  localparam int LINK_REQ_DEPTH             = 2;
  localparam int FILL_CREDIT_W              = $clog2(l2_bank_pkg::FILL_BEATS + 1);

  // Clocks and resets
  logic             core_clk;
  logic             apb_clk;
  logic [BANKS-1:0] bank_clk;
  logic [RESET_UNITS-1:0] top_rst_n;
  logic             core_sync_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic             apb_core_rst_n;
  logic             cmd_enable;
  logic             apb_domain_rst_n;

  l2_testclk u_testclk (
    .clk        (clk),
    .pclk       (pclk),
    .tclk       (tclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .bank_clk   (bank_clk),
    .scan_phase (scan_phase)
  );

  l2_rst #(
    .TOP_UNITS (RESET_UNITS)
  ) u_rst (
    .core_clk         (core_clk),
    .apb_clk          (apb_clk),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_rst_n),
    .top_rst_n        (top_rst_n),
    .core_sync_rst_n  (core_sync_rst_n),
    .bank_rst_n       (bank_rst_n),
    .apb_core_rst_n   (apb_core_rst_n),
    .cmd_enable       (cmd_enable),
    .apb_domain_rst_n (apb_domain_rst_n)
  );

  // Port side of the crossbars
  logic                              banks_ready;
  logic [PORTS-1:0][BANKS-1:0]       head_request;
  logic [PORTS-1:0][3:0]             head_op;
  logic [PORTS-1:0][BANK_ADDR_W-1:0] head_addr;
  logic [PORTS-1:0][DATA_W-1:0]      head_data;
  logic [PORTS-1:0][MASK_W-1:0]      head_mask;
  logic [PORTS-1:0][ID_W-1:0]        head_id;
  logic [PORTS-1:0][BANKS-1:0]       head_grant;
  logic [PORTS-1:0]                  xbar_pending;
  logic [PORTS-1:0]                  xbar_take;
  logic [PORTS-1:0][DATA_W-1:0]      xbar_data;
  logic [PORTS-1:0][ID_W-1:0]        xbar_id;
  logic [PORTS-1:0]                  xbar_err;
  logic [PORTS-1:0]                  release_done;
  logic [PORTS-1:0]                  release_answer;

  // Bank side
  logic [BANKS-1:0]                  bank_req_valid;
  logic [BANKS-1:0][2:0]             bank_req_port;
  logic [BANKS-1:0][3:0]             bank_req_op;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_req_addr;
  logic [BANKS-1:0][DATA_W-1:0]      bank_req_data;
  logic [BANKS-1:0][MASK_W-1:0]      bank_req_mask;
  logic [BANKS-1:0][ID_W-1:0]        bank_req_id;
  logic [BANKS-1:0][RESIDUE_W-1:0]   bank_req_residue;
  logic [BANKS-1:0]                  bank_req_credit;
  logic [BANKS-1:0]                  bank_rsp_valid;
  logic [BANKS-1:0][2:0]             bank_rsp_port;
  logic [BANKS-1:0][ID_W-1:0]        bank_rsp_id;
  logic [BANKS-1:0][DATA_W-1:0]      bank_rsp_data;
  logic [BANKS-1:0]                  bank_rsp_err;
  logic [BANKS-1:0]                  bank_rsp_credit;
  logic [BANKS-1:0]                  bank_mem_req_valid;
  logic [BANKS-1:0]                  bank_mem_req_write;
  logic [BANKS-1:0][LINK_ADDR_W-1:0] bank_mem_req_addr;
  logic [BANKS-1:0][DATA_W-1:0]      bank_mem_req_data;
  logic [BANKS-1:0][MASK_W-1:0]      bank_mem_req_mask;
  logic [BANKS-1:0][LINK_TAG_W-1:0]  bank_mem_req_tag;
  logic [BANKS-1:0]                  bank_mem_req_credit;
  logic [BANKS-1:0]                  bank_fill_valid;
  logic [BANKS-1:0][DATA_W-1:0]      bank_fill_data;
  logic [BANKS-1:0][LINK_TAG_W-1:0]  bank_fill_tag;
  logic [BANKS-1:0]                  bank_fill_last;
  logic [BANKS-1:0]                  bank_fill_credit;
  logic [BANKS-1:0][PORTS-1:0]       bank_rel_ack;
  logic [BANKS-1:0]                  bank_err_pulse;
  logic [BANKS-1:0]                  bank_flush_start;
  logic [BANKS-1:0]                  bank_flush_busy;
  logic [BANKS-1:0]                  bank_inject_arm;
  logic [BANKS-1:0][3:0]             bank_scan_out;

  // Compute ports

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port0 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[0]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu0_req_valid),
    .req_ready      (cu0_req_ready),
    .req_op         (cu0_req_op),
    .req_addr       (cu0_req_addr),
    .req_data       (cu0_req_data),
    .req_mask       (cu0_req_mask),
    .req_id         (cu0_req_id),
    .rsp_valid      (cu0_rsp_valid),
    .rsp_ready      (cu0_rsp_ready),
    .rsp_data       (cu0_rsp_data),
    .rsp_id         (cu0_rsp_id),
    .rsp_err        (cu0_rsp_err),
    .head_request   (head_request[0]),
    .head_op        (head_op[0]),
    .head_addr      (head_addr[0]),
    .head_data      (head_data[0]),
    .head_mask      (head_mask[0]),
    .head_id        (head_id[0]),
    .head_grant     (head_grant[0]),
    .xbar_pending   (xbar_pending[0]),
    .xbar_take      (xbar_take[0]),
    .xbar_data      (xbar_data[0]),
    .xbar_id        (xbar_id[0]),
    .xbar_err       (xbar_err[0]),
    .release_done   (release_done[0]),
    .release_answer (release_answer[0])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port1 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[1]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu1_req_valid),
    .req_ready      (cu1_req_ready),
    .req_op         (cu1_req_op),
    .req_addr       (cu1_req_addr),
    .req_data       (cu1_req_data),
    .req_mask       (cu1_req_mask),
    .req_id         (cu1_req_id),
    .rsp_valid      (cu1_rsp_valid),
    .rsp_ready      (cu1_rsp_ready),
    .rsp_data       (cu1_rsp_data),
    .rsp_id         (cu1_rsp_id),
    .rsp_err        (cu1_rsp_err),
    .head_request   (head_request[1]),
    .head_op        (head_op[1]),
    .head_addr      (head_addr[1]),
    .head_data      (head_data[1]),
    .head_mask      (head_mask[1]),
    .head_id        (head_id[1]),
    .head_grant     (head_grant[1]),
    .xbar_pending   (xbar_pending[1]),
    .xbar_take      (xbar_take[1]),
    .xbar_data      (xbar_data[1]),
    .xbar_id        (xbar_id[1]),
    .xbar_err       (xbar_err[1]),
    .release_done   (release_done[1]),
    .release_answer (release_answer[1])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port2 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[2]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu2_req_valid),
    .req_ready      (cu2_req_ready),
    .req_op         (cu2_req_op),
    .req_addr       (cu2_req_addr),
    .req_data       (cu2_req_data),
    .req_mask       (cu2_req_mask),
    .req_id         (cu2_req_id),
    .rsp_valid      (cu2_rsp_valid),
    .rsp_ready      (cu2_rsp_ready),
    .rsp_data       (cu2_rsp_data),
    .rsp_id         (cu2_rsp_id),
    .rsp_err        (cu2_rsp_err),
    .head_request   (head_request[2]),
    .head_op        (head_op[2]),
    .head_addr      (head_addr[2]),
    .head_data      (head_data[2]),
    .head_mask      (head_mask[2]),
    .head_id        (head_id[2]),
    .head_grant     (head_grant[2]),
    .xbar_pending   (xbar_pending[2]),
    .xbar_take      (xbar_take[2]),
    .xbar_data      (xbar_data[2]),
    .xbar_id        (xbar_id[2]),
    .xbar_err       (xbar_err[2]),
    .release_done   (release_done[2]),
    .release_answer (release_answer[2])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port3 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[3]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu3_req_valid),
    .req_ready      (cu3_req_ready),
    .req_op         (cu3_req_op),
    .req_addr       (cu3_req_addr),
    .req_data       (cu3_req_data),
    .req_mask       (cu3_req_mask),
    .req_id         (cu3_req_id),
    .rsp_valid      (cu3_rsp_valid),
    .rsp_ready      (cu3_rsp_ready),
    .rsp_data       (cu3_rsp_data),
    .rsp_id         (cu3_rsp_id),
    .rsp_err        (cu3_rsp_err),
    .head_request   (head_request[3]),
    .head_op        (head_op[3]),
    .head_addr      (head_addr[3]),
    .head_data      (head_data[3]),
    .head_mask      (head_mask[3]),
    .head_id        (head_id[3]),
    .head_grant     (head_grant[3]),
    .xbar_pending   (xbar_pending[3]),
    .xbar_take      (xbar_take[3]),
    .xbar_data      (xbar_data[3]),
    .xbar_id        (xbar_id[3]),
    .xbar_err       (xbar_err[3]),
    .release_done   (release_done[3]),
    .release_answer (release_answer[3])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port4 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[4]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu4_req_valid),
    .req_ready      (cu4_req_ready),
    .req_op         (cu4_req_op),
    .req_addr       (cu4_req_addr),
    .req_data       (cu4_req_data),
    .req_mask       (cu4_req_mask),
    .req_id         (cu4_req_id),
    .rsp_valid      (cu4_rsp_valid),
    .rsp_ready      (cu4_rsp_ready),
    .rsp_data       (cu4_rsp_data),
    .rsp_id         (cu4_rsp_id),
    .rsp_err        (cu4_rsp_err),
    .head_request   (head_request[4]),
    .head_op        (head_op[4]),
    .head_addr      (head_addr[4]),
    .head_data      (head_data[4]),
    .head_mask      (head_mask[4]),
    .head_id        (head_id[4]),
    .head_grant     (head_grant[4]),
    .xbar_pending   (xbar_pending[4]),
    .xbar_take      (xbar_take[4]),
    .xbar_data      (xbar_data[4]),
    .xbar_id        (xbar_id[4]),
    .xbar_err       (xbar_err[4]),
    .release_done   (release_done[4]),
    .release_answer (release_answer[4])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port5 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[5]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu5_req_valid),
    .req_ready      (cu5_req_ready),
    .req_op         (cu5_req_op),
    .req_addr       (cu5_req_addr),
    .req_data       (cu5_req_data),
    .req_mask       (cu5_req_mask),
    .req_id         (cu5_req_id),
    .rsp_valid      (cu5_rsp_valid),
    .rsp_ready      (cu5_rsp_ready),
    .rsp_data       (cu5_rsp_data),
    .rsp_id         (cu5_rsp_id),
    .rsp_err        (cu5_rsp_err),
    .head_request   (head_request[5]),
    .head_op        (head_op[5]),
    .head_addr      (head_addr[5]),
    .head_data      (head_data[5]),
    .head_mask      (head_mask[5]),
    .head_id        (head_id[5]),
    .head_grant     (head_grant[5]),
    .xbar_pending   (xbar_pending[5]),
    .xbar_take      (xbar_take[5]),
    .xbar_data      (xbar_data[5]),
    .xbar_id        (xbar_id[5]),
    .xbar_err       (xbar_err[5]),
    .release_done   (release_done[5]),
    .release_answer (release_answer[5])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port6 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[6]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu6_req_valid),
    .req_ready      (cu6_req_ready),
    .req_op         (cu6_req_op),
    .req_addr       (cu6_req_addr),
    .req_data       (cu6_req_data),
    .req_mask       (cu6_req_mask),
    .req_id         (cu6_req_id),
    .rsp_valid      (cu6_rsp_valid),
    .rsp_ready      (cu6_rsp_ready),
    .rsp_data       (cu6_rsp_data),
    .rsp_id         (cu6_rsp_id),
    .rsp_err        (cu6_rsp_err),
    .head_request   (head_request[6]),
    .head_op        (head_op[6]),
    .head_addr      (head_addr[6]),
    .head_data      (head_data[6]),
    .head_mask      (head_mask[6]),
    .head_id        (head_id[6]),
    .head_grant     (head_grant[6]),
    .xbar_pending   (xbar_pending[6]),
    .xbar_take      (xbar_take[6]),
    .xbar_data      (xbar_data[6]),
    .xbar_id        (xbar_id[6]),
    .xbar_err       (xbar_err[6]),
    .release_done   (release_done[6]),
    .release_answer (release_answer[6])
  );

  l2_port #(
    .INGRESS_DEPTH (INGRESS_DEPTH)
  ) u_port7 (
    .clk            (core_clk),
    .rst_n          (top_rst_n[7]),
    .async_rst_n    (rst_n),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .banks_ready    (banks_ready),
    .req_valid      (cu7_req_valid),
    .req_ready      (cu7_req_ready),
    .req_op         (cu7_req_op),
    .req_addr       (cu7_req_addr),
    .req_data       (cu7_req_data),
    .req_mask       (cu7_req_mask),
    .req_id         (cu7_req_id),
    .rsp_valid      (cu7_rsp_valid),
    .rsp_ready      (cu7_rsp_ready),
    .rsp_data       (cu7_rsp_data),
    .rsp_id         (cu7_rsp_id),
    .rsp_err        (cu7_rsp_err),
    .head_request   (head_request[7]),
    .head_op        (head_op[7]),
    .head_addr      (head_addr[7]),
    .head_data      (head_data[7]),
    .head_mask      (head_mask[7]),
    .head_id        (head_id[7]),
    .head_grant     (head_grant[7]),
    .xbar_pending   (xbar_pending[7]),
    .xbar_take      (xbar_take[7]),
    .xbar_data      (xbar_data[7]),
    .xbar_id        (xbar_id[7]),
    .xbar_err       (xbar_err[7]),
    .release_done   (release_done[7]),
    .release_answer (release_answer[7])
  );

  // Crossbars and release collection
  l2_xbar_req #(
    .REQ_CREDIT_W (REQ_CREDIT_W)
  ) u_xbar_req (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_XBAR_REQ]),
    .head_request     (head_request),
    .head_op          (head_op),
    .head_addr        (head_addr),
    .head_data        (head_data),
    .head_mask        (head_mask),
    .head_id          (head_id),
    .head_grant       (head_grant),
    .bank_req_valid   (bank_req_valid),
    .bank_req_port    (bank_req_port),
    .bank_req_op      (bank_req_op),
    .bank_req_addr    (bank_req_addr),
    .bank_req_data    (bank_req_data),
    .bank_req_mask    (bank_req_mask),
    .bank_req_id      (bank_req_id),
    .bank_req_residue (bank_req_residue),
    .bank_req_credit  (bank_req_credit),
    .banks_ready      (banks_ready)
  );

  l2_xbar_rsp #(
    .RSP_QUEUE_DEPTH (RSP_QUEUE_DEPTH)
  ) u_xbar_rsp (
    .clk             (core_clk),
    .rst_n           (top_rst_n[RESET_XBAR_RSP]),
    .scan_en         (scan_en),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_port   (bank_rsp_port),
    .bank_rsp_id     (bank_rsp_id),
    .bank_rsp_data   (bank_rsp_data),
    .bank_rsp_err    (bank_rsp_err),
    .bank_rsp_credit (bank_rsp_credit),
    .port_pending    (xbar_pending),
    .port_take       (xbar_take),
    .port_data       (xbar_data),
    .port_id         (xbar_id),
    .port_err        (xbar_err)
  );

  l2_release u_release (
    .clk            (core_clk),
    .rst_n          (top_rst_n[RESET_RELEASE]),
    .bank_rel_ack   (bank_rel_ack),
    .release_done   (release_done),
    .release_answer (release_answer)
  );

  // APB registers, commands and error counters
  logic                   cmd_request;
  logic [1:0]             cmd_kind;
  logic [2:0]             cmd_bank;
  logic                   cmd_flush;
  logic                   cmd_inject;
  logic [BANKS-1:0]       cmd_inject_banks;
  logic                   cmd_ack;
  logic [15:0]            cmd_read_data;
  logic                   flush_active;
  logic [BANKS-1:0][15:0] err_count;
  logic [BANKS-1:0]       err_clear;

  l2_apb u_apb (
    .clk              (apb_clk),
    .rst_n            (apb_domain_rst_n),
    .async_rst_n      (apb_rst_n),
    .core_rst_n       (apb_core_rst_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .cmd_request      (cmd_request),
    .cmd_kind         (cmd_kind),
    .cmd_bank         (cmd_bank),
    .cmd_flush        (cmd_flush),
    .cmd_inject       (cmd_inject),
    .cmd_inject_banks (cmd_inject_banks),
    .cmd_ack          (cmd_ack),
    .cmd_read_data    (cmd_read_data),
    .flush_active     (flush_active)
  );

  l2_ctrl u_ctrl (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_CTRL]),
    .cmd_enable       (cmd_enable),
    .cmd_request      (cmd_request),
    .cmd_kind         (cmd_kind),
    .cmd_bank         (cmd_bank),
    .cmd_flush        (cmd_flush),
    .cmd_inject       (cmd_inject),
    .cmd_inject_banks (cmd_inject_banks),
    .cmd_ack          (cmd_ack),
    .cmd_read_data    (cmd_read_data),
    .flush_active     (flush_active),
    .flush_start      (bank_flush_start),
    .bank_flush_busy  (bank_flush_busy),
    .inject_arm       (bank_inject_arm),
    .err_count        (err_count),
    .err_clear        (err_clear)
  );

  l2_err_count u_err_count (
    .clk            (core_clk),
    .rst_n          (top_rst_n[RESET_ERR_COUNT]),
    .bank_err_pulse (bank_err_pulse),
    .clear          (err_clear),
    .count          (err_count)
  );

  // Memory link stages

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link0 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 0]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[0]),
    .bank_req_write   (bank_mem_req_write[0]),
    .bank_req_addr    (bank_mem_req_addr[0]),
    .bank_req_data    (bank_mem_req_data[0]),
    .bank_req_mask    (bank_mem_req_mask[0]),
    .bank_req_tag     (bank_mem_req_tag[0]),
    .bank_req_credit  (bank_mem_req_credit[0]),
    .bank_fill_valid  (bank_fill_valid[0]),
    .bank_fill_data   (bank_fill_data[0]),
    .bank_fill_tag    (bank_fill_tag[0]),
    .bank_fill_last   (bank_fill_last[0]),
    .bank_fill_credit (bank_fill_credit[0]),
    .mem_req_valid    (mem0_req_valid),
    .mem_req_ready    (mem0_req_ready),
    .mem_req_write    (mem0_req_write),
    .mem_req_addr     (mem0_req_addr),
    .mem_req_data     (mem0_req_data),
    .mem_req_mask     (mem0_req_mask),
    .mem_req_tag      (mem0_req_tag),
    .mem_rsp_valid    (mem0_rsp_valid),
    .mem_rsp_ready    (mem0_rsp_ready),
    .mem_rsp_data     (mem0_rsp_data),
    .mem_rsp_tag      (mem0_rsp_tag),
    .mem_rsp_last     (mem0_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link1 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 1]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[1]),
    .bank_req_write   (bank_mem_req_write[1]),
    .bank_req_addr    (bank_mem_req_addr[1]),
    .bank_req_data    (bank_mem_req_data[1]),
    .bank_req_mask    (bank_mem_req_mask[1]),
    .bank_req_tag     (bank_mem_req_tag[1]),
    .bank_req_credit  (bank_mem_req_credit[1]),
    .bank_fill_valid  (bank_fill_valid[1]),
    .bank_fill_data   (bank_fill_data[1]),
    .bank_fill_tag    (bank_fill_tag[1]),
    .bank_fill_last   (bank_fill_last[1]),
    .bank_fill_credit (bank_fill_credit[1]),
    .mem_req_valid    (mem1_req_valid),
    .mem_req_ready    (mem1_req_ready),
    .mem_req_write    (mem1_req_write),
    .mem_req_addr     (mem1_req_addr),
    .mem_req_data     (mem1_req_data),
    .mem_req_mask     (mem1_req_mask),
    .mem_req_tag      (mem1_req_tag),
    .mem_rsp_valid    (mem1_rsp_valid),
    .mem_rsp_ready    (mem1_rsp_ready),
    .mem_rsp_data     (mem1_rsp_data),
    .mem_rsp_tag      (mem1_rsp_tag),
    .mem_rsp_last     (mem1_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link2 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 2]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[2]),
    .bank_req_write   (bank_mem_req_write[2]),
    .bank_req_addr    (bank_mem_req_addr[2]),
    .bank_req_data    (bank_mem_req_data[2]),
    .bank_req_mask    (bank_mem_req_mask[2]),
    .bank_req_tag     (bank_mem_req_tag[2]),
    .bank_req_credit  (bank_mem_req_credit[2]),
    .bank_fill_valid  (bank_fill_valid[2]),
    .bank_fill_data   (bank_fill_data[2]),
    .bank_fill_tag    (bank_fill_tag[2]),
    .bank_fill_last   (bank_fill_last[2]),
    .bank_fill_credit (bank_fill_credit[2]),
    .mem_req_valid    (mem2_req_valid),
    .mem_req_ready    (mem2_req_ready),
    .mem_req_write    (mem2_req_write),
    .mem_req_addr     (mem2_req_addr),
    .mem_req_data     (mem2_req_data),
    .mem_req_mask     (mem2_req_mask),
    .mem_req_tag      (mem2_req_tag),
    .mem_rsp_valid    (mem2_rsp_valid),
    .mem_rsp_ready    (mem2_rsp_ready),
    .mem_rsp_data     (mem2_rsp_data),
    .mem_rsp_tag      (mem2_rsp_tag),
    .mem_rsp_last     (mem2_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link3 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 3]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[3]),
    .bank_req_write   (bank_mem_req_write[3]),
    .bank_req_addr    (bank_mem_req_addr[3]),
    .bank_req_data    (bank_mem_req_data[3]),
    .bank_req_mask    (bank_mem_req_mask[3]),
    .bank_req_tag     (bank_mem_req_tag[3]),
    .bank_req_credit  (bank_mem_req_credit[3]),
    .bank_fill_valid  (bank_fill_valid[3]),
    .bank_fill_data   (bank_fill_data[3]),
    .bank_fill_tag    (bank_fill_tag[3]),
    .bank_fill_last   (bank_fill_last[3]),
    .bank_fill_credit (bank_fill_credit[3]),
    .mem_req_valid    (mem3_req_valid),
    .mem_req_ready    (mem3_req_ready),
    .mem_req_write    (mem3_req_write),
    .mem_req_addr     (mem3_req_addr),
    .mem_req_data     (mem3_req_data),
    .mem_req_mask     (mem3_req_mask),
    .mem_req_tag      (mem3_req_tag),
    .mem_rsp_valid    (mem3_rsp_valid),
    .mem_rsp_ready    (mem3_rsp_ready),
    .mem_rsp_data     (mem3_rsp_data),
    .mem_rsp_tag      (mem3_rsp_tag),
    .mem_rsp_last     (mem3_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link4 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 4]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[4]),
    .bank_req_write   (bank_mem_req_write[4]),
    .bank_req_addr    (bank_mem_req_addr[4]),
    .bank_req_data    (bank_mem_req_data[4]),
    .bank_req_mask    (bank_mem_req_mask[4]),
    .bank_req_tag     (bank_mem_req_tag[4]),
    .bank_req_credit  (bank_mem_req_credit[4]),
    .bank_fill_valid  (bank_fill_valid[4]),
    .bank_fill_data   (bank_fill_data[4]),
    .bank_fill_tag    (bank_fill_tag[4]),
    .bank_fill_last   (bank_fill_last[4]),
    .bank_fill_credit (bank_fill_credit[4]),
    .mem_req_valid    (mem4_req_valid),
    .mem_req_ready    (mem4_req_ready),
    .mem_req_write    (mem4_req_write),
    .mem_req_addr     (mem4_req_addr),
    .mem_req_data     (mem4_req_data),
    .mem_req_mask     (mem4_req_mask),
    .mem_req_tag      (mem4_req_tag),
    .mem_rsp_valid    (mem4_rsp_valid),
    .mem_rsp_ready    (mem4_rsp_ready),
    .mem_rsp_data     (mem4_rsp_data),
    .mem_rsp_tag      (mem4_rsp_tag),
    .mem_rsp_last     (mem4_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link5 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 5]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[5]),
    .bank_req_write   (bank_mem_req_write[5]),
    .bank_req_addr    (bank_mem_req_addr[5]),
    .bank_req_data    (bank_mem_req_data[5]),
    .bank_req_mask    (bank_mem_req_mask[5]),
    .bank_req_tag     (bank_mem_req_tag[5]),
    .bank_req_credit  (bank_mem_req_credit[5]),
    .bank_fill_valid  (bank_fill_valid[5]),
    .bank_fill_data   (bank_fill_data[5]),
    .bank_fill_tag    (bank_fill_tag[5]),
    .bank_fill_last   (bank_fill_last[5]),
    .bank_fill_credit (bank_fill_credit[5]),
    .mem_req_valid    (mem5_req_valid),
    .mem_req_ready    (mem5_req_ready),
    .mem_req_write    (mem5_req_write),
    .mem_req_addr     (mem5_req_addr),
    .mem_req_data     (mem5_req_data),
    .mem_req_mask     (mem5_req_mask),
    .mem_req_tag      (mem5_req_tag),
    .mem_rsp_valid    (mem5_rsp_valid),
    .mem_rsp_ready    (mem5_rsp_ready),
    .mem_rsp_data     (mem5_rsp_data),
    .mem_rsp_tag      (mem5_rsp_tag),
    .mem_rsp_last     (mem5_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link6 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 6]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[6]),
    .bank_req_write   (bank_mem_req_write[6]),
    .bank_req_addr    (bank_mem_req_addr[6]),
    .bank_req_data    (bank_mem_req_data[6]),
    .bank_req_mask    (bank_mem_req_mask[6]),
    .bank_req_tag     (bank_mem_req_tag[6]),
    .bank_req_credit  (bank_mem_req_credit[6]),
    .bank_fill_valid  (bank_fill_valid[6]),
    .bank_fill_data   (bank_fill_data[6]),
    .bank_fill_tag    (bank_fill_tag[6]),
    .bank_fill_last   (bank_fill_last[6]),
    .bank_fill_credit (bank_fill_credit[6]),
    .mem_req_valid    (mem6_req_valid),
    .mem_req_ready    (mem6_req_ready),
    .mem_req_write    (mem6_req_write),
    .mem_req_addr     (mem6_req_addr),
    .mem_req_data     (mem6_req_data),
    .mem_req_mask     (mem6_req_mask),
    .mem_req_tag      (mem6_req_tag),
    .mem_rsp_valid    (mem6_rsp_valid),
    .mem_rsp_ready    (mem6_rsp_ready),
    .mem_rsp_data     (mem6_rsp_data),
    .mem_rsp_tag      (mem6_rsp_tag),
    .mem_rsp_last     (mem6_rsp_last)
  );

  l2_link #(
    .LINK_REQ_DEPTH (LINK_REQ_DEPTH),
    .FILL_CREDIT_W  (FILL_CREDIT_W)
  ) u_link7 (
    .clk              (core_clk),
    .rst_n            (top_rst_n[RESET_LINK_BASE + 7]),
    .async_rst_n      (rst_n),
    .sync_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .bank_req_valid   (bank_mem_req_valid[7]),
    .bank_req_write   (bank_mem_req_write[7]),
    .bank_req_addr    (bank_mem_req_addr[7]),
    .bank_req_data    (bank_mem_req_data[7]),
    .bank_req_mask    (bank_mem_req_mask[7]),
    .bank_req_tag     (bank_mem_req_tag[7]),
    .bank_req_credit  (bank_mem_req_credit[7]),
    .bank_fill_valid  (bank_fill_valid[7]),
    .bank_fill_data   (bank_fill_data[7]),
    .bank_fill_tag    (bank_fill_tag[7]),
    .bank_fill_last   (bank_fill_last[7]),
    .bank_fill_credit (bank_fill_credit[7]),
    .mem_req_valid    (mem7_req_valid),
    .mem_req_ready    (mem7_req_ready),
    .mem_req_write    (mem7_req_write),
    .mem_req_addr     (mem7_req_addr),
    .mem_req_data     (mem7_req_data),
    .mem_req_mask     (mem7_req_mask),
    .mem_req_tag      (mem7_req_tag),
    .mem_rsp_valid    (mem7_rsp_valid),
    .mem_rsp_ready    (mem7_rsp_ready),
    .mem_rsp_data     (mem7_rsp_data),
    .mem_rsp_tag      (mem7_rsp_tag),
    .mem_rsp_last     (mem7_rsp_last)
  );

  // Banks

  l2_bank u_bank0 (
    .clk            (bank_clk[0]),
    .rst_n          (bank_rst_n[0]),
    .bank_id        (3'd0),
    .req_valid      (bank_req_valid[0]),
    .req_port       (bank_req_port[0]),
    .req_op         (bank_req_op[0]),
    .req_addr       (bank_req_addr[0]),
    .req_data       (bank_req_data[0]),
    .req_mask       (bank_req_mask[0]),
    .req_id         (bank_req_id[0]),
    .req_residue    (bank_req_residue[0]),
    .req_credit     (bank_req_credit[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_port       (bank_rsp_port[0]),
    .rsp_id         (bank_rsp_id[0]),
    .rsp_data       (bank_rsp_data[0]),
    .rsp_err        (bank_rsp_err[0]),
    .rsp_credit     (bank_rsp_credit[0]),
    .mem_req_valid  (bank_mem_req_valid[0]),
    .mem_req_write  (bank_mem_req_write[0]),
    .mem_req_addr   (bank_mem_req_addr[0]),
    .mem_req_data   (bank_mem_req_data[0]),
    .mem_req_mask   (bank_mem_req_mask[0]),
    .mem_req_tag    (bank_mem_req_tag[0]),
    .mem_req_credit (bank_mem_req_credit[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_data      (bank_fill_data[0]),
    .fill_tag       (bank_fill_tag[0]),
    .fill_last      (bank_fill_last[0]),
    .fill_credit    (bank_fill_credit[0]),
    .rel_ack        (bank_rel_ack[0]),
    .err_pulse      (bank_err_pulse[0]),
    .flush_start    (bank_flush_start[0]),
    .flush_busy     (bank_flush_busy[0]),
    .inject_arm     (bank_inject_arm[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[0])
  );

  l2_bank u_bank1 (
    .clk            (bank_clk[1]),
    .rst_n          (bank_rst_n[1]),
    .bank_id        (3'd1),
    .req_valid      (bank_req_valid[1]),
    .req_port       (bank_req_port[1]),
    .req_op         (bank_req_op[1]),
    .req_addr       (bank_req_addr[1]),
    .req_data       (bank_req_data[1]),
    .req_mask       (bank_req_mask[1]),
    .req_id         (bank_req_id[1]),
    .req_residue    (bank_req_residue[1]),
    .req_credit     (bank_req_credit[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_port       (bank_rsp_port[1]),
    .rsp_id         (bank_rsp_id[1]),
    .rsp_data       (bank_rsp_data[1]),
    .rsp_err        (bank_rsp_err[1]),
    .rsp_credit     (bank_rsp_credit[1]),
    .mem_req_valid  (bank_mem_req_valid[1]),
    .mem_req_write  (bank_mem_req_write[1]),
    .mem_req_addr   (bank_mem_req_addr[1]),
    .mem_req_data   (bank_mem_req_data[1]),
    .mem_req_mask   (bank_mem_req_mask[1]),
    .mem_req_tag    (bank_mem_req_tag[1]),
    .mem_req_credit (bank_mem_req_credit[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_data      (bank_fill_data[1]),
    .fill_tag       (bank_fill_tag[1]),
    .fill_last      (bank_fill_last[1]),
    .fill_credit    (bank_fill_credit[1]),
    .rel_ack        (bank_rel_ack[1]),
    .err_pulse      (bank_err_pulse[1]),
    .flush_start    (bank_flush_start[1]),
    .flush_busy     (bank_flush_busy[1]),
    .inject_arm     (bank_inject_arm[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[1])
  );

  l2_bank u_bank2 (
    .clk            (bank_clk[2]),
    .rst_n          (bank_rst_n[2]),
    .bank_id        (3'd2),
    .req_valid      (bank_req_valid[2]),
    .req_port       (bank_req_port[2]),
    .req_op         (bank_req_op[2]),
    .req_addr       (bank_req_addr[2]),
    .req_data       (bank_req_data[2]),
    .req_mask       (bank_req_mask[2]),
    .req_id         (bank_req_id[2]),
    .req_residue    (bank_req_residue[2]),
    .req_credit     (bank_req_credit[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_port       (bank_rsp_port[2]),
    .rsp_id         (bank_rsp_id[2]),
    .rsp_data       (bank_rsp_data[2]),
    .rsp_err        (bank_rsp_err[2]),
    .rsp_credit     (bank_rsp_credit[2]),
    .mem_req_valid  (bank_mem_req_valid[2]),
    .mem_req_write  (bank_mem_req_write[2]),
    .mem_req_addr   (bank_mem_req_addr[2]),
    .mem_req_data   (bank_mem_req_data[2]),
    .mem_req_mask   (bank_mem_req_mask[2]),
    .mem_req_tag    (bank_mem_req_tag[2]),
    .mem_req_credit (bank_mem_req_credit[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_data      (bank_fill_data[2]),
    .fill_tag       (bank_fill_tag[2]),
    .fill_last      (bank_fill_last[2]),
    .fill_credit    (bank_fill_credit[2]),
    .rel_ack        (bank_rel_ack[2]),
    .err_pulse      (bank_err_pulse[2]),
    .flush_start    (bank_flush_start[2]),
    .flush_busy     (bank_flush_busy[2]),
    .inject_arm     (bank_inject_arm[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[2])
  );

  l2_bank u_bank3 (
    .clk            (bank_clk[3]),
    .rst_n          (bank_rst_n[3]),
    .bank_id        (3'd3),
    .req_valid      (bank_req_valid[3]),
    .req_port       (bank_req_port[3]),
    .req_op         (bank_req_op[3]),
    .req_addr       (bank_req_addr[3]),
    .req_data       (bank_req_data[3]),
    .req_mask       (bank_req_mask[3]),
    .req_id         (bank_req_id[3]),
    .req_residue    (bank_req_residue[3]),
    .req_credit     (bank_req_credit[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_port       (bank_rsp_port[3]),
    .rsp_id         (bank_rsp_id[3]),
    .rsp_data       (bank_rsp_data[3]),
    .rsp_err        (bank_rsp_err[3]),
    .rsp_credit     (bank_rsp_credit[3]),
    .mem_req_valid  (bank_mem_req_valid[3]),
    .mem_req_write  (bank_mem_req_write[3]),
    .mem_req_addr   (bank_mem_req_addr[3]),
    .mem_req_data   (bank_mem_req_data[3]),
    .mem_req_mask   (bank_mem_req_mask[3]),
    .mem_req_tag    (bank_mem_req_tag[3]),
    .mem_req_credit (bank_mem_req_credit[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_data      (bank_fill_data[3]),
    .fill_tag       (bank_fill_tag[3]),
    .fill_last      (bank_fill_last[3]),
    .fill_credit    (bank_fill_credit[3]),
    .rel_ack        (bank_rel_ack[3]),
    .err_pulse      (bank_err_pulse[3]),
    .flush_start    (bank_flush_start[3]),
    .flush_busy     (bank_flush_busy[3]),
    .inject_arm     (bank_inject_arm[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[3])
  );

  l2_bank u_bank4 (
    .clk            (bank_clk[4]),
    .rst_n          (bank_rst_n[4]),
    .bank_id        (3'd4),
    .req_valid      (bank_req_valid[4]),
    .req_port       (bank_req_port[4]),
    .req_op         (bank_req_op[4]),
    .req_addr       (bank_req_addr[4]),
    .req_data       (bank_req_data[4]),
    .req_mask       (bank_req_mask[4]),
    .req_id         (bank_req_id[4]),
    .req_residue    (bank_req_residue[4]),
    .req_credit     (bank_req_credit[4]),
    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_port       (bank_rsp_port[4]),
    .rsp_id         (bank_rsp_id[4]),
    .rsp_data       (bank_rsp_data[4]),
    .rsp_err        (bank_rsp_err[4]),
    .rsp_credit     (bank_rsp_credit[4]),
    .mem_req_valid  (bank_mem_req_valid[4]),
    .mem_req_write  (bank_mem_req_write[4]),
    .mem_req_addr   (bank_mem_req_addr[4]),
    .mem_req_data   (bank_mem_req_data[4]),
    .mem_req_mask   (bank_mem_req_mask[4]),
    .mem_req_tag    (bank_mem_req_tag[4]),
    .mem_req_credit (bank_mem_req_credit[4]),
    .fill_valid     (bank_fill_valid[4]),
    .fill_data      (bank_fill_data[4]),
    .fill_tag       (bank_fill_tag[4]),
    .fill_last      (bank_fill_last[4]),
    .fill_credit    (bank_fill_credit[4]),
    .rel_ack        (bank_rel_ack[4]),
    .err_pulse      (bank_err_pulse[4]),
    .flush_start    (bank_flush_start[4]),
    .flush_busy     (bank_flush_busy[4]),
    .inject_arm     (bank_inject_arm[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[4])
  );

  l2_bank u_bank5 (
    .clk            (bank_clk[5]),
    .rst_n          (bank_rst_n[5]),
    .bank_id        (3'd5),
    .req_valid      (bank_req_valid[5]),
    .req_port       (bank_req_port[5]),
    .req_op         (bank_req_op[5]),
    .req_addr       (bank_req_addr[5]),
    .req_data       (bank_req_data[5]),
    .req_mask       (bank_req_mask[5]),
    .req_id         (bank_req_id[5]),
    .req_residue    (bank_req_residue[5]),
    .req_credit     (bank_req_credit[5]),
    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_port       (bank_rsp_port[5]),
    .rsp_id         (bank_rsp_id[5]),
    .rsp_data       (bank_rsp_data[5]),
    .rsp_err        (bank_rsp_err[5]),
    .rsp_credit     (bank_rsp_credit[5]),
    .mem_req_valid  (bank_mem_req_valid[5]),
    .mem_req_write  (bank_mem_req_write[5]),
    .mem_req_addr   (bank_mem_req_addr[5]),
    .mem_req_data   (bank_mem_req_data[5]),
    .mem_req_mask   (bank_mem_req_mask[5]),
    .mem_req_tag    (bank_mem_req_tag[5]),
    .mem_req_credit (bank_mem_req_credit[5]),
    .fill_valid     (bank_fill_valid[5]),
    .fill_data      (bank_fill_data[5]),
    .fill_tag       (bank_fill_tag[5]),
    .fill_last      (bank_fill_last[5]),
    .fill_credit    (bank_fill_credit[5]),
    .rel_ack        (bank_rel_ack[5]),
    .err_pulse      (bank_err_pulse[5]),
    .flush_start    (bank_flush_start[5]),
    .flush_busy     (bank_flush_busy[5]),
    .inject_arm     (bank_inject_arm[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[5])
  );

  l2_bank u_bank6 (
    .clk            (bank_clk[6]),
    .rst_n          (bank_rst_n[6]),
    .bank_id        (3'd6),
    .req_valid      (bank_req_valid[6]),
    .req_port       (bank_req_port[6]),
    .req_op         (bank_req_op[6]),
    .req_addr       (bank_req_addr[6]),
    .req_data       (bank_req_data[6]),
    .req_mask       (bank_req_mask[6]),
    .req_id         (bank_req_id[6]),
    .req_residue    (bank_req_residue[6]),
    .req_credit     (bank_req_credit[6]),
    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_port       (bank_rsp_port[6]),
    .rsp_id         (bank_rsp_id[6]),
    .rsp_data       (bank_rsp_data[6]),
    .rsp_err        (bank_rsp_err[6]),
    .rsp_credit     (bank_rsp_credit[6]),
    .mem_req_valid  (bank_mem_req_valid[6]),
    .mem_req_write  (bank_mem_req_write[6]),
    .mem_req_addr   (bank_mem_req_addr[6]),
    .mem_req_data   (bank_mem_req_data[6]),
    .mem_req_mask   (bank_mem_req_mask[6]),
    .mem_req_tag    (bank_mem_req_tag[6]),
    .mem_req_credit (bank_mem_req_credit[6]),
    .fill_valid     (bank_fill_valid[6]),
    .fill_data      (bank_fill_data[6]),
    .fill_tag       (bank_fill_tag[6]),
    .fill_last      (bank_fill_last[6]),
    .fill_credit    (bank_fill_credit[6]),
    .rel_ack        (bank_rel_ack[6]),
    .err_pulse      (bank_err_pulse[6]),
    .flush_start    (bank_flush_start[6]),
    .flush_busy     (bank_flush_busy[6]),
    .inject_arm     (bank_inject_arm[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[6])
  );

  l2_bank u_bank7 (
    .clk            (bank_clk[7]),
    .rst_n          (bank_rst_n[7]),
    .bank_id        (3'd7),
    .req_valid      (bank_req_valid[7]),
    .req_port       (bank_req_port[7]),
    .req_op         (bank_req_op[7]),
    .req_addr       (bank_req_addr[7]),
    .req_data       (bank_req_data[7]),
    .req_mask       (bank_req_mask[7]),
    .req_id         (bank_req_id[7]),
    .req_residue    (bank_req_residue[7]),
    .req_credit     (bank_req_credit[7]),
    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_port       (bank_rsp_port[7]),
    .rsp_id         (bank_rsp_id[7]),
    .rsp_data       (bank_rsp_data[7]),
    .rsp_err        (bank_rsp_err[7]),
    .rsp_credit     (bank_rsp_credit[7]),
    .mem_req_valid  (bank_mem_req_valid[7]),
    .mem_req_write  (bank_mem_req_write[7]),
    .mem_req_addr   (bank_mem_req_addr[7]),
    .mem_req_data   (bank_mem_req_data[7]),
    .mem_req_mask   (bank_mem_req_mask[7]),
    .mem_req_tag    (bank_mem_req_tag[7]),
    .mem_req_credit (bank_mem_req_credit[7]),
    .fill_valid     (bank_fill_valid[7]),
    .fill_data      (bank_fill_data[7]),
    .fill_tag       (bank_fill_tag[7]),
    .fill_last      (bank_fill_last[7]),
    .fill_credit    (bank_fill_credit[7]),
    .rel_ack        (bank_rel_ack[7]),
    .err_pulse      (bank_err_pulse[7]),
    .flush_start    (bank_flush_start[7]),
    .flush_busy     (bank_flush_busy[7]),
    .inject_arm     (bank_inject_arm[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'd0),
    .scan_out       (bank_scan_out[7])
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
