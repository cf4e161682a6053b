// Self-checking top-level testbench of Solleret-L2. Each run is chosen by +test=NAME.
module solleret_l2_tb;

  import l2_pkg::*;
  import l2_ref_model::*;
  import l2_tb_pkg::*;

  // Clocks, resets and test pins
  logic        clk;
  logic        pclk;
  logic        tclk;
  logic        rst_n;
  logic        apb_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        scan_phase;
  real         clk_period_ns;
  bit          clk_running;
  bit          tclk_running;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCLK_PERIOD_NS = 2.5;

  // Compute ports
  logic        cu_req_valid [PORTS];
  logic        cu_req_ready [PORTS];
  logic [3:0]  cu_req_op    [PORTS];
  logic [39:0] cu_req_addr  [PORTS];
  logic [63:0] cu_req_data  [PORTS];
  logic [7:0]  cu_req_mask  [PORTS];
  logic [5:0]  cu_req_id    [PORTS];
  logic        cu_rsp_valid [PORTS];
  logic        cu_rsp_ready [PORTS];
  logic [63:0] cu_rsp_data  [PORTS];
  logic [5:0]  cu_rsp_id    [PORTS];
  logic        cu_rsp_err   [PORTS];

  // Memory links
  logic        mem_req_valid [BANKS];
  logic        mem_req_ready [BANKS];
  logic        mem_req_write [BANKS];
  logic [36:0] mem_req_addr  [BANKS];
  logic [63:0] mem_req_data  [BANKS];
  logic [7:0]  mem_req_mask  [BANKS];
  logic [4:0]  mem_req_tag   [BANKS];
  logic        mem_rsp_valid [BANKS];
  logic        mem_rsp_ready [BANKS];
  logic [63:0] mem_rsp_data  [BANKS];
  logic [4:0]  mem_rsp_tag   [BANKS];
  logic        mem_rsp_last  [BANKS];

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Device under test
  solleret_l2 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .tclk        (tclk),
    .cu0_req_valid (cu_req_valid[0]),
    .cu0_req_ready (cu_req_ready[0]),
    .cu0_req_op    (cu_req_op[0]),
    .cu0_req_addr  (cu_req_addr[0]),
    .cu0_req_data  (cu_req_data[0]),
    .cu0_req_mask  (cu_req_mask[0]),
    .cu0_req_id    (cu_req_id[0]),
    .cu0_rsp_valid (cu_rsp_valid[0]),
    .cu0_rsp_ready (cu_rsp_ready[0]),
    .cu0_rsp_data  (cu_rsp_data[0]),
    .cu0_rsp_id    (cu_rsp_id[0]),
    .cu0_rsp_err   (cu_rsp_err[0]),
    .cu1_req_valid (cu_req_valid[1]),
    .cu1_req_ready (cu_req_ready[1]),
    .cu1_req_op    (cu_req_op[1]),
    .cu1_req_addr  (cu_req_addr[1]),
    .cu1_req_data  (cu_req_data[1]),
    .cu1_req_mask  (cu_req_mask[1]),
    .cu1_req_id    (cu_req_id[1]),
    .cu1_rsp_valid (cu_rsp_valid[1]),
    .cu1_rsp_ready (cu_rsp_ready[1]),
    .cu1_rsp_data  (cu_rsp_data[1]),
    .cu1_rsp_id    (cu_rsp_id[1]),
    .cu1_rsp_err   (cu_rsp_err[1]),
    .cu2_req_valid (cu_req_valid[2]),
    .cu2_req_ready (cu_req_ready[2]),
    .cu2_req_op    (cu_req_op[2]),
    .cu2_req_addr  (cu_req_addr[2]),
    .cu2_req_data  (cu_req_data[2]),
    .cu2_req_mask  (cu_req_mask[2]),
    .cu2_req_id    (cu_req_id[2]),
    .cu2_rsp_valid (cu_rsp_valid[2]),
    .cu2_rsp_ready (cu_rsp_ready[2]),
    .cu2_rsp_data  (cu_rsp_data[2]),
    .cu2_rsp_id    (cu_rsp_id[2]),
    .cu2_rsp_err   (cu_rsp_err[2]),
    .cu3_req_valid (cu_req_valid[3]),
    .cu3_req_ready (cu_req_ready[3]),
    .cu3_req_op    (cu_req_op[3]),
    .cu3_req_addr  (cu_req_addr[3]),
    .cu3_req_data  (cu_req_data[3]),
    .cu3_req_mask  (cu_req_mask[3]),
    .cu3_req_id    (cu_req_id[3]),
    .cu3_rsp_valid (cu_rsp_valid[3]),
    .cu3_rsp_ready (cu_rsp_ready[3]),
    .cu3_rsp_data  (cu_rsp_data[3]),
    .cu3_rsp_id    (cu_rsp_id[3]),
    .cu3_rsp_err   (cu_rsp_err[3]),
    .cu4_req_valid (cu_req_valid[4]),
    .cu4_req_ready (cu_req_ready[4]),
    .cu4_req_op    (cu_req_op[4]),
    .cu4_req_addr  (cu_req_addr[4]),
    .cu4_req_data  (cu_req_data[4]),
    .cu4_req_mask  (cu_req_mask[4]),
    .cu4_req_id    (cu_req_id[4]),
    .cu4_rsp_valid (cu_rsp_valid[4]),
    .cu4_rsp_ready (cu_rsp_ready[4]),
    .cu4_rsp_data  (cu_rsp_data[4]),
    .cu4_rsp_id    (cu_rsp_id[4]),
    .cu4_rsp_err   (cu_rsp_err[4]),
    .cu5_req_valid (cu_req_valid[5]),
    .cu5_req_ready (cu_req_ready[5]),
    .cu5_req_op    (cu_req_op[5]),
    .cu5_req_addr  (cu_req_addr[5]),
    .cu5_req_data  (cu_req_data[5]),
    .cu5_req_mask  (cu_req_mask[5]),
    .cu5_req_id    (cu_req_id[5]),
    .cu5_rsp_valid (cu_rsp_valid[5]),
    .cu5_rsp_ready (cu_rsp_ready[5]),
    .cu5_rsp_data  (cu_rsp_data[5]),
    .cu5_rsp_id    (cu_rsp_id[5]),
    .cu5_rsp_err   (cu_rsp_err[5]),
    .cu6_req_valid (cu_req_valid[6]),
    .cu6_req_ready (cu_req_ready[6]),
    .cu6_req_op    (cu_req_op[6]),
    .cu6_req_addr  (cu_req_addr[6]),
    .cu6_req_data  (cu_req_data[6]),
    .cu6_req_mask  (cu_req_mask[6]),
    .cu6_req_id    (cu_req_id[6]),
    .cu6_rsp_valid (cu_rsp_valid[6]),
    .cu6_rsp_ready (cu_rsp_ready[6]),
    .cu6_rsp_data  (cu_rsp_data[6]),
    .cu6_rsp_id    (cu_rsp_id[6]),
    .cu6_rsp_err   (cu_rsp_err[6]),
    .cu7_req_valid (cu_req_valid[7]),
    .cu7_req_ready (cu_req_ready[7]),
    .cu7_req_op    (cu_req_op[7]),
    .cu7_req_addr  (cu_req_addr[7]),
    .cu7_req_data  (cu_req_data[7]),
    .cu7_req_mask  (cu_req_mask[7]),
    .cu7_req_id    (cu_req_id[7]),
    .cu7_rsp_valid (cu_rsp_valid[7]),
    .cu7_rsp_ready (cu_rsp_ready[7]),
    .cu7_rsp_data  (cu_rsp_data[7]),
    .cu7_rsp_id    (cu_rsp_id[7]),
    .cu7_rsp_err   (cu_rsp_err[7]),
    .mem0_req_valid (mem_req_valid[0]),
    .mem0_req_ready (mem_req_ready[0]),
    .mem0_req_write (mem_req_write[0]),
    .mem0_req_addr  (mem_req_addr[0]),
    .mem0_req_data  (mem_req_data[0]),
    .mem0_req_mask  (mem_req_mask[0]),
    .mem0_req_tag   (mem_req_tag[0]),
    .mem0_rsp_valid (mem_rsp_valid[0]),
    .mem0_rsp_ready (mem_rsp_ready[0]),
    .mem0_rsp_data  (mem_rsp_data[0]),
    .mem0_rsp_tag   (mem_rsp_tag[0]),
    .mem0_rsp_last  (mem_rsp_last[0]),
    .mem1_req_valid (mem_req_valid[1]),
    .mem1_req_ready (mem_req_ready[1]),
    .mem1_req_write (mem_req_write[1]),
    .mem1_req_addr  (mem_req_addr[1]),
    .mem1_req_data  (mem_req_data[1]),
    .mem1_req_mask  (mem_req_mask[1]),
    .mem1_req_tag   (mem_req_tag[1]),
    .mem1_rsp_valid (mem_rsp_valid[1]),
    .mem1_rsp_ready (mem_rsp_ready[1]),
    .mem1_rsp_data  (mem_rsp_data[1]),
    .mem1_rsp_tag   (mem_rsp_tag[1]),
    .mem1_rsp_last  (mem_rsp_last[1]),
    .mem2_req_valid (mem_req_valid[2]),
    .mem2_req_ready (mem_req_ready[2]),
    .mem2_req_write (mem_req_write[2]),
    .mem2_req_addr  (mem_req_addr[2]),
    .mem2_req_data  (mem_req_data[2]),
    .mem2_req_mask  (mem_req_mask[2]),
    .mem2_req_tag   (mem_req_tag[2]),
    .mem2_rsp_valid (mem_rsp_valid[2]),
    .mem2_rsp_ready (mem_rsp_ready[2]),
    .mem2_rsp_data  (mem_rsp_data[2]),
    .mem2_rsp_tag   (mem_rsp_tag[2]),
    .mem2_rsp_last  (mem_rsp_last[2]),
    .mem3_req_valid (mem_req_valid[3]),
    .mem3_req_ready (mem_req_ready[3]),
    .mem3_req_write (mem_req_write[3]),
    .mem3_req_addr  (mem_req_addr[3]),
    .mem3_req_data  (mem_req_data[3]),
    .mem3_req_mask  (mem_req_mask[3]),
    .mem3_req_tag   (mem_req_tag[3]),
    .mem3_rsp_valid (mem_rsp_valid[3]),
    .mem3_rsp_ready (mem_rsp_ready[3]),
    .mem3_rsp_data  (mem_rsp_data[3]),
    .mem3_rsp_tag   (mem_rsp_tag[3]),
    .mem3_rsp_last  (mem_rsp_last[3]),
    .mem4_req_valid (mem_req_valid[4]),
    .mem4_req_ready (mem_req_ready[4]),
    .mem4_req_write (mem_req_write[4]),
    .mem4_req_addr  (mem_req_addr[4]),
    .mem4_req_data  (mem_req_data[4]),
    .mem4_req_mask  (mem_req_mask[4]),
    .mem4_req_tag   (mem_req_tag[4]),
    .mem4_rsp_valid (mem_rsp_valid[4]),
    .mem4_rsp_ready (mem_rsp_ready[4]),
    .mem4_rsp_data  (mem_rsp_data[4]),
    .mem4_rsp_tag   (mem_rsp_tag[4]),
    .mem4_rsp_last  (mem_rsp_last[4]),
    .mem5_req_valid (mem_req_valid[5]),
    .mem5_req_ready (mem_req_ready[5]),
    .mem5_req_write (mem_req_write[5]),
    .mem5_req_addr  (mem_req_addr[5]),
    .mem5_req_data  (mem_req_data[5]),
    .mem5_req_mask  (mem_req_mask[5]),
    .mem5_req_tag   (mem_req_tag[5]),
    .mem5_rsp_valid (mem_rsp_valid[5]),
    .mem5_rsp_ready (mem_rsp_ready[5]),
    .mem5_rsp_data  (mem_rsp_data[5]),
    .mem5_rsp_tag   (mem_rsp_tag[5]),
    .mem5_rsp_last  (mem_rsp_last[5]),
    .mem6_req_valid (mem_req_valid[6]),
    .mem6_req_ready (mem_req_ready[6]),
    .mem6_req_write (mem_req_write[6]),
    .mem6_req_addr  (mem_req_addr[6]),
    .mem6_req_data  (mem_req_data[6]),
    .mem6_req_mask  (mem_req_mask[6]),
    .mem6_req_tag   (mem_req_tag[6]),
    .mem6_rsp_valid (mem_rsp_valid[6]),
    .mem6_rsp_ready (mem_rsp_ready[6]),
    .mem6_rsp_data  (mem_rsp_data[6]),
    .mem6_rsp_tag   (mem_rsp_tag[6]),
    .mem6_rsp_last  (mem_rsp_last[6]),
    .mem7_req_valid (mem_req_valid[7]),
    .mem7_req_ready (mem_req_ready[7]),
    .mem7_req_write (mem_req_write[7]),
    .mem7_req_addr  (mem_req_addr[7]),
    .mem7_req_data  (mem_req_data[7]),
    .mem7_req_mask  (mem_req_mask[7]),
    .mem7_req_tag   (mem_req_tag[7]),
    .mem7_rsp_valid (mem_rsp_valid[7]),
    .mem7_rsp_ready (mem_rsp_ready[7]),
    .mem7_rsp_data  (mem_rsp_data[7]),
    .mem7_rsp_tag   (mem_rsp_tag[7]),
    .mem7_rsp_last  (mem_rsp_last[7]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    l2_tb_port #(
      .PORT (p)
    ) u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (cu_req_valid[p]),
      .req_ready (cu_req_ready[p]),
      .req_op    (cu_req_op[p]),
      .req_addr  (cu_req_addr[p]),
      .req_data  (cu_req_data[p]),
      .req_mask  (cu_req_mask[p]),
      .req_id    (cu_req_id[p]),
      .rsp_valid (cu_rsp_valid[p]),
      .rsp_ready (cu_rsp_ready[p]),
      .rsp_data  (cu_rsp_data[p]),
      .rsp_id    (cu_rsp_id[p]),
      .rsp_err   (cu_rsp_err[p])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    l2_tb_link #(
      .LINK (b)
    ) u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (mem_req_valid[b]),
      .req_ready (mem_req_ready[b]),
      .req_write (mem_req_write[b]),
      .req_addr  (mem_req_addr[b]),
      .req_data  (mem_req_data[b]),
      .req_mask  (mem_req_mask[b]),
      .req_tag   (mem_req_tag[b]),
      .rsp_valid (mem_rsp_valid[b]),
      .rsp_ready (mem_rsp_ready[b]),
      .rsp_data  (mem_rsp_data[b]),
      .rsp_tag   (mem_rsp_tag[b]),
      .rsp_last  (mem_rsp_last[b])
    );
  end

  l2_tb_apb u_apb (
    .pclk      (pclk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // Clocks. The core clock period comes from +period_ns; pclk and tclk are asynchronous to it.
  initial begin : core_clock
    real high_ns;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    high_ns = $rtoi(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      wait (clk_running);
      #(clk_period_ns - high_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  end

  initial begin : apb_clock
    pclk = 0;
    #(1.37);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : test_clock
    tclk = 0;
    forever begin
      wait (tclk_running);
      #(TCLK_PERIOD_NS / 2.0);
      tclk = 1;
      #(TCLK_PERIOD_NS / 2.0);
      tclk = 0;
    end
  end

  always @(negedge clk)
    cycle++;

  // The macro models check that no macro is accessed in shift, from the scan_en that they are given here.
  always @(scan_en)
    l2_macro_shift_pkg::scan_en = scan_en === 1'b1;

  // Run end
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("checks %0d", checks_done);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", failures);
    $finish;
  endfunction

  real watchdog_ns;

  initial begin : watchdog
    watchdog_ns = 60000.0;
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (!all_ports_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: ports still busy after %0d cycles (port 0 queue %0d outstanding %0d)", what, limit_cycles,
                       port_queue[0].size(), outstanding[0]));
        break;
      end
    end
  endtask

  task automatic wait_response(int serial, output observed_t observed, input int limit_cycles = 5000);
    int waited;
    waited = 0;
    while (!responses.exists(serial) && waited <= limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (responses.exists(serial)) begin
      observed = responses[serial];
    end else begin
      fail($sformatf("no response to request %0d within %0d cycles", serial, limit_cycles));
      observed.data = 64'd0;
      observed.error = 1;
      observed.accept_cycle = 0;
      observed.response_cycle = 0;
    end
  endtask

  // A RELEASE from every port: all earlier stores of every port are then performed.
  task automatic fence_all(string what);
    int serials [PORTS];
    observed_t observed;
    for (int p = 0; p < PORTS; p++)
      serials[p] = send(p, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
    for (int p = 0; p < PORTS; p++)
      wait_response(serials[p], observed);
    wait_idle(what);
  endtask

  // APB access with the model's expectation
  task automatic apb_expect_read(logic [11:0] address, bit flush_busy, bit no_wait, string what);
    logic [31:0] data;
    logic [31:0] expected_data;
    bit          error;
    bit          expected_error;
    int          waits;
    u_apb.read(address, data, error, waits);
    model.apb_read(address, flush_busy, expected_data, expected_error);
    check(data == expected_data && error == expected_error,
          $sformatf("%s: APB read %h: expected %h pslverr %0d, seen %h pslverr %0d", what, address, expected_data,
                    expected_error, data, error));
    if (no_wait)
      check(waits == 0, $sformatf("%s: APB read %h took %0d wait states, expected none", what, address, waits));
  endtask

  task automatic apb_expect_write(logic [11:0] address, logic [31:0] data, bit no_wait, string what);
    bit error;
    bit expected_error;
    int waits;
    expected_error = model.apb_write(address, data);
    u_apb.write(address, data, error, waits);
    check(error == expected_error,
          $sformatf("%s: APB write %h of %h: expected pslverr %0d, seen %0d", what, address, data, expected_error, error));
    if (no_wait)
      check(waits == 0, $sformatf("%s: APB write %h took %0d wait states, expected none", what, address, waits));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    int waits;
    u_apb.read(REG_STATUS, status, error, waits);
    check(!error, "STATUS read answered pslverr");
  endtask

  // Flush through CTRL, then poll STATUS until busy falls. Returns the polls that read busy.
  task automatic flush_caches(string what, output int busy_polls, input int limit_polls = 2000);
    logic [31:0] status;
    longint      stores_at_start;
    stores_at_start = stores_accepted;
    apb_expect_write(REG_CTRL, CTRL_FLUSH, 0, what);
    busy_polls = 0;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      busy_polls++;
      if (busy_polls > limit_polls) begin
        fail($sformatf("%s: STATUS.busy still 1 after %0d polls", what, limit_polls));
        break;
      end
    end
    if (stores_accepted == stores_at_start)
      quiet_after_flush = 1;
  endtask

  // After a flush the links must hold every byte the model holds.
  function automatic void compare_memory(string what);
    int mismatches;
    mismatches = 0;
    foreach (model.words[address]) begin
      checks_done++;
      if (link_read_word(address) !== model.words[address]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: memory word %h (byte address %h): model %h, link memory %h", what, address,
                         {address, 3'b000}, model.words[address], link_read_word(address)));
      end
    end
    foreach (link_words[address]) begin
      checks_done++;
      if (link_words[address] !== model.read_word(address)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: link memory word %h holds %h, model %h", what, address, link_words[address],
                         model.read_word(address)));
      end
    end
    if (mismatches > 8)
      fail($sformatf("%s: %0d memory words differ in all", what, mismatches));
  endfunction

  task automatic final_flush_and_compare();
    int busy_polls;
    wait_idle("end of run");
    fence_all("end of run");
    flush_caches("end-of-run flush", busy_polls);
    wait_cycles(50);
    compare_memory("end-of-run flush");
  endtask

  // Resets
  task automatic assert_core_reset();
    rst_n = 0;
    store_since_reset = 0;
    model.start_core_reset();
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    model.load_memory(link_words);
    model.end_core_reset();
  endtask

  // Counts edges from the end of the core reset until every port takes requests.
  task automatic wait_ports_ready(output int edges, input int limit_cycles = 1000);
    bit all_ready;
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      all_ready = 1;
      for (int p = 0; p < PORTS; p++)
        if (!cu_req_ready[p])
          all_ready = 0;
      if (all_ready)
        break;
      if (edges > limit_cycles) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit_cycles));
        break;
      end
    end
  endtask

  task automatic power_up();
    int edges;
    rst_n = 0;
    apb_rst_n = 0;
    store_since_reset = 0;
    model.start_core_reset();
    clk_running = 1;
    repeat (3)
      @(posedge pclk);
    wait_cycles(8);
    // The design's own assertions hold from the first reset on; from a random start they would
    // judge state that no reset has cleared yet.
    $asserton;
    #0.2;
    apb_rst_n = 1;
    release_core_reset();
    wait_ports_ready(edges);
    $display("FIGURE reset_to_ready_edges %0d", edges);
    check(edges >= 64, $sformatf("ports took requests %0d cycles after reset, before the 64-cycle tag walk", edges));
  endtask

  // Address regions. A port's own region is touched by that port alone, so the model predicts
  // every response from the order of acceptance. The shared region takes only commutative atomics.
  localparam logic [24:0] REGION_TAG   = 25'h010_0000;
  localparam logic [24:0] SHARED_TAG   = 25'h1F0_0000;
  localparam logic [24:0] DIRECTED_TAG = 25'h080_0000;
  localparam logic [24:0] MISS_TAG     = 25'h040_0000;
  localparam int          SHARED_SET   = 40;

  function automatic logic [24:0] region_tag(int port, int index);
    return REGION_TAG + 25'(port << 4) + 25'(index);
  endfunction

  function automatic logic [24:0] directed_tag(int group, int index);
    return DIRECTED_TAG + 25'(group << 8) + 25'(index);
  endfunction

  // Address bits [2:0] are ignored by the block, so they are random here.
  function automatic logic [39:0] region_addr(int port);
    return make_addr(region_tag(port, $urandom % 4), $urandom % 4, $urandom % 8, $urandom % 8) | 40'($urandom % 8);
  endfunction

  // One commutative operation for each shared word, one word a bank
  function automatic logic [3:0] shared_op(int index);
    case (index)
      0: return OP_ADD;
      1: return OP_ADD;
      2: return OP_OR;
      3: return OP_XOR;
      4: return OP_UMAX;
      5: return OP_SMIN;
      6: return OP_AND;
      default: return OP_UMIN;
    endcase
  endfunction

  function automatic logic [7:0] shared_mask(int index);
    case (index)
      1: return 8'h0F;
      5: return 8'hF0;
      7: return 8'h0F;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    mask = 8'($urandom);
    if (mask == 8'h00)
      mask = 8'hFF;
    return mask;
  endfunction

  function automatic logic [7:0] atomic_mask(logic [3:0] op);
    int choice;
    choice = $urandom % 3;
    if (op == OP_CAS)
      return choice == 0 ? 8'hF0 : 8'h0F;
    return choice == 0 ? 8'h0F : (choice == 1 ? 8'hF0 : 8'hFF);
  endfunction

  function automatic void send_shared_atomic(int port);
    int          index;
    logic [63:0] data;
    index = $urandom % 8;
    data = random_data();
    if (shared_op(index) == OP_AND)
      data = ~(64'd1 << ($urandom % 64));
    if (shared_op(index) == OP_ADD)
      data = data & 64'h0000_FFFF_0000_FFFF;
    void'(send(port, shared_op(index), make_addr(SHARED_TAG, SHARED_SET, index, index), data, shared_mask(index),
               CHECK_SHARED));
  endfunction

  function automatic void send_illegal(int port, logic [39:0] addr);
    int choice;
    choice = $urandom % 5;
    case (choice)
      0: void'(send(port, 4'(13 + $urandom % 3), addr, random_data(), 8'hFF));
      1: void'(send(port, OP_ADD + 4'($urandom % 10), addr, random_data(), 8'h3C));
      2: void'(send(port, OP_CAS, addr, random_data(), 8'hFF));
      3: void'(send(port, OP_READ, addr, 64'd0, 8'h00));
      default: void'(send(port, OP_WRITE, addr, random_data(), 8'h00));
    endcase
  endfunction

  // Mixed traffic on the port's own region and the shared words. With random_atomics clear it sends
  // only reads, writes and RELEASEs, so that an armed injection waits for a directed atomic.
  bit random_atomics;

  function automatic void send_random(int port);
    int          choice;
    logic [39:0] addr;
    logic [3:0]  op;
    choice = $urandom % 100;
    addr = region_addr(port);
    if (!random_atomics && choice >= 60 && choice < 94)
      choice = choice % 60;
    if (choice < 30) begin
      void'(send(port, OP_READ, addr, 64'd0, random_mask()));
    end else if (choice < 60) begin
      void'(send(port, OP_WRITE, addr, random_data(), random_mask()));
    end else if (choice < 85) begin
      op = OP_ADD + 4'($urandom % 10);
      void'(send(port, op, addr, random_data(), atomic_mask(op)));
    end else if (choice < 94) begin
      send_shared_atomic(port);
    end else if (choice < 97) begin
      void'(send(port, OP_RELEASE, addr, random_data(), 8'($urandom)));
    end else begin
      send_illegal(port, addr);
    end
  endfunction

  task automatic set_traffic(int link_ready, int rsp_ready, int fill_min, int fill_max);
    link_ready_percent = link_ready;
    rsp_ready_percent = rsp_ready;
    fill_latency_min = fill_min;
    fill_latency_max = fill_max;
  endtask

  // Keeps every port's queue topped up for the given number of cycles.
  bit traffic_on;

  task automatic run_random_traffic(int cycles, int depth);
    traffic_on = 1;
    for (int c = 0; c < cycles && traffic_on; c++) begin
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() < depth)
          send_random(p);
      @(posedge clk);
    end
    traffic_on = 0;
  endtask

  // Write-back of one line: exactly one beat for each word whose dirty mask is non-zero, with that
  // mask, in word order.
  function automatic void check_writeback(logic [39:0] line_addr, logic [7:0] expected_masks [8], string what);
    int         beats [8];
    logic [7:0] masks [8];
    int         previous_word;
    for (int w = 0; w < 8; w++) begin
      beats[w] = 0;
      masks[w] = 8'h00;
    end
    previous_word = -1;
    foreach (link_log[i])
      if (link_log[i].write && link_line(link_log[i].addr) == line_address(line_addr)) begin
        check(int'(link_log[i].addr[2:0]) > previous_word,
              $sformatf("%s: line %h: write-back beat of word %0d after word %0d", what, line_addr,
                        link_log[i].addr[2:0], previous_word));
        previous_word = int'(link_log[i].addr[2:0]);
        beats[link_log[i].addr[2:0]]++;
        masks[link_log[i].addr[2:0]] = link_log[i].mask;
      end
    for (int w = 0; w < 8; w++)
      check(beats[w] == (expected_masks[w] != 8'h00 ? 1 : 0) && masks[w] == expected_masks[w],
            $sformatf("%s: line %h word %0d: expected %0d write beat with mask %h, seen %0d beats, last mask %h", what,
                      line_addr, w, expected_masks[w] != 8'h00, expected_masks[w], beats[w], masks[w]));
  endfunction

  // Line of port p's atomic runs in bank p + 2, word 1 of chunk 0
  function automatic logic [39:0] chain_addr(int port, int word);
    return make_addr(region_tag(port, 5), 9, (port + 2) % BANKS, word);
  endfunction

  task automatic read_chain_chunks(string what);
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < 2; w++)
        void'(send(p, OP_READ, chain_addr(p, w), 64'd0, 8'hFF));
    wait_idle(what);
  endtask

  // Same-word atomics with one-cycle gaps: two ADDs, an empty cycle, and again, on every port at once.
  // A one-slot gap in a chain costs only that slot ('Solleret-L2 specification', section 'Issue
  // rules'), so every ADD answers with the latency of the first.
  task automatic atomic_chain_with_gaps();
    int        serials [PORTS][$];
    int        offsets [$];
    observed_t observed;
    observed_t first;
    int        latency;
    int        first_latency;
    for (int c = 0; c < 24; c++) begin
      @(posedge clk);
      #0.1;
      if (c % 3 != 2) begin
        offsets.push_back(c);
        for (int p = 0; p < PORTS; p++)
          serials[p].push_back(send(p, OP_ADD, chain_addr(p, 1), {32'(c + 1), 32'(5 * c + 3)}, 8'hFF, CHECK_MODEL, 1));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_response(serials[p][0], first);
      first_latency = int'(first.response_cycle - first.accept_cycle) - 1;
      foreach (serials[p][i]) begin
        wait_response(serials[p][i], observed);
        latency = int'(observed.response_cycle - observed.accept_cycle) - 1;
        check(observed.accept_cycle - first.accept_cycle == longint'(offsets[i]),
              $sformatf("atomic chain with gaps, port %0d: ADD %0d accepted %0d cycles after the first, sent %0d after",
                        p, i, observed.accept_cycle - first.accept_cycle, offsets[i]));
        check(latency == first_latency,
              $sformatf("atomic chain with gaps, port %0d to bank %0d: ADD %0d answered after %0d cycles, the first after %0d",
                        p, (p + 2) % BANKS, i, latency, first_latency));
      end
    end
    $display("atomic chain with gaps: latency %0d cycles on port %0d", first_latency, PORTS - 1);
    wait_idle("atomic chain with gaps");
  endtask

  // Atomics to different words of one line, every port to its own bank at once: one every second
  // cycle ('Solleret-L2 interface', section 'Latency and throughput').
  task automatic atomics_to_different_words();
    longint answers_before [PORTS];
    longint accepted_start;
    longint window_start;
    longint answers;
    real    worst_rate;
    worst_rate = 1.0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 240; i++)
        void'(send(p, OP_XOR, chain_addr(p, (i + 2) % 8), {32'(i + 1), 32'(7 * i)}, 8'hFF));
    accepted_start = requests_accepted[0];
    while (requests_accepted[0] < accepted_start + 30)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      answers_before[p] = responses_taken[p];
    window_start = cycle;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      answers = responses_taken[p] - answers_before[p];
      $display("atomics to different words: port %0d to bank %0d: %0d responses in %0d cycles", p, (p + 2) % BANKS,
               answers, cycle - window_start);
      check(2 * answers >= cycle - window_start - 2,
            $sformatf("atomics to different words: port %0d to bank %0d answered %0d in %0d cycles, below one every second cycle",
                      p, (p + 2) % BANKS, answers, cycle - window_start));
      if (real'(answers) / real'(cycle - window_start) < worst_rate)
        worst_rate = real'(answers) / real'(cycle - window_start);
    end
    $display("FIGURE different_word_atomics_per_cycle %0.2f", worst_rate);
    wait_idle("atomics to different words");
  endtask

  // Streams of atomics to the words of one line in same-word runs of the given lengths, every port to its
  // own bank at once, each port's stream back to back: at least one every second cycle ('Solleret-L2
  // interface', section 'Latency and throughput'). The operations rotate from ADD to XCHG.
  task automatic atomic_runs(string name, int run_lengths [$]);
    longint answers_before [PORTS];
    longint accepted_start;
    longint window_start;
    longint answers;
    real    worst_rate;
    int     run;
    int     left;
    int     word;
    worst_rate = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      run = 0;
      left = run_lengths[0];
      word = 0;
      for (int i = 0; i < 900; i++) begin
        void'(send(p, OP_ADD + 4'(i % 9), chain_addr(p, word), random_data(), 8'hFF));
        left--;
        if (left == 0) begin
          run = (run + 1) % run_lengths.size();
          left = run_lengths[run];
          word = (word + 1) % 8;
        end
      end
    end
    accepted_start = requests_accepted[0];
    while (requests_accepted[0] < accepted_start + 40)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      answers_before[p] = responses_taken[p];
    window_start = cycle;
    wait_cycles(1000);
    for (int p = 0; p < PORTS; p++) begin
      answers = responses_taken[p] - answers_before[p];
      check(2 * answers >= cycle - window_start - 2,
            $sformatf("%s: port %0d to bank %0d answered %0d atomics in %0d cycles, below one every second cycle", name, p,
                      (p + 2) % BANKS, answers, cycle - window_start));
      if (real'(answers) / real'(cycle - window_start) < worst_rate)
        worst_rate = real'(answers) / real'(cycle - window_start);
    end
    $display("%s: worst port %0.3f atomics a cycle over %0d cycles from cycle %0d", name, worst_rate,
             cycle - window_start, window_start);
    $display("FIGURE %s_per_cycle %0.2f", name, worst_rate);
    wait_idle(name);
  endtask

  // Run: figures of latency and throughput
  task automatic run_perf();
    int        serial;
    int        latency;
    int        worst_latency;
    observed_t observed;
    longint    responses_before;
    longint    responses_after;
    longint    window_start;
    longint    accepted_total;
    string     ready_pattern;
    longint    atomic_answers_before [PORTS];
    real       atomic_rate;
    real       worst_atomic_rate;

    set_traffic(100, 100, 4, 8);

    // Warm four lines a port in the port's own bank
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        void'(send(p, OP_READ, make_addr(region_tag(p, k), 7, p, 0), 64'd0, 8'hFF));
    wait_idle("perf warm-up");

    // Read-hit latency, one port at a time
    worst_latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      serial = send(p, OP_READ, make_addr(region_tag(p, 0), 7, p, 3), 64'd0, 8'hFF, CHECK_MODEL, 1);
      wait_response(serial, observed);
      latency = int'(observed.response_cycle - observed.accept_cycle) - 1;
      $display("read hit latency, port %0d to bank %0d: %0d cycles", p, p, latency);
      if (latency > worst_latency)
        worst_latency = latency;
      wait_idle("latency");
    end
    $display("FIGURE read_hit_latency_cycles %0d", worst_latency);
    check(worst_latency == READ_HIT_LATENCY,
          $sformatf("read-hit latency %0d cycles, the interface states %0d", worst_latency, READ_HIT_LATENCY));

    // Eight ports, each reading its own bank every cycle
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 800; i++)
        void'(send(p, OP_READ, make_addr(region_tag(p, i % 4), 7, p, (i / 4) % 8), 64'd0, 8'hFF));
    wait_cycles(100);
    responses_before = 0;
    for (int p = 0; p < PORTS; p++)
      responses_before += responses_taken[p];
    accepted_total = 0;
    for (int p = 0; p < PORTS; p++)
      accepted_total += requests_accepted[p];
    window_start = cycle;
    wait_cycles(600);
    responses_after = 0;
    for (int p = 0; p < PORTS; p++) begin
      responses_after += responses_taken[p];
      accepted_total -= requests_accepted[p];
    end
    $display("reads: %0d responses and %0d accepted requests in %0d cycles from cycle %0d",
             responses_after - responses_before, -accepted_total, cycle - window_start, window_start);
    $display("FIGURE reads_per_cycle %0.2f", real'(responses_after - responses_before) / real'(cycle - window_start));
    check(responses_after - responses_before >= 8 * (cycle - window_start),
          $sformatf("reads: %0d answers in %0d cycles, below eight a cycle", responses_after - responses_before,
                    cycle - window_start));
    ready_pattern = "";
    for (int c = 0; c < 18; c++) begin
      @(posedge clk);
      ready_pattern = {ready_pattern, cu_req_ready[0] ? "1" : "0"};
    end
    $display("reads: port 0 req_ready over 18 cycles: %s", ready_pattern);
    wait_idle("read throughput");

    // Back-to-back atomics to one word from one port, every port to its own bank at once. The other
    // word of the chunk holds all ones, and every atomic of the chain writes it back unchanged.
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, OP_READ, chain_addr(p, 1), 64'd0, 8'hFF));
      void'(send(p, OP_WRITE, chain_addr(p, 0), 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF));
    end
    wait_idle("atomic warm-up");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 400; i++)
        void'(send(p, OP_ADD, chain_addr(p, 1), {32'(i + 1), 32'(3 * i + 7)}, 8'hFF));
    accepted_total = requests_accepted[0];
    while (requests_accepted[0] < accepted_total + 50)
      @(posedge clk);
    for (int p = 0; p < PORTS; p++)
      atomic_answers_before[p] = responses_taken[p];
    window_start = cycle;
    wait_cycles(250);
    worst_atomic_rate = 8.0;
    for (int p = 0; p < PORTS; p++) begin
      atomic_rate = real'(responses_taken[p] - atomic_answers_before[p]) / real'(cycle - window_start);
      $display("atomics: port %0d to bank %0d: %0d responses in %0d cycles from cycle %0d", p, (p + 2) % BANKS,
               responses_taken[p] - atomic_answers_before[p], cycle - window_start, window_start);
      check(responses_taken[p] - atomic_answers_before[p] >= cycle - window_start,
            $sformatf("atomics: port %0d to bank %0d answered %0d same-word atomics in %0d cycles, below one a cycle",
                      p, (p + 2) % BANKS, responses_taken[p] - atomic_answers_before[p], cycle - window_start));
      if (atomic_rate < worst_atomic_rate)
        worst_atomic_rate = atomic_rate;
    end
    $display("FIGURE same_word_atomics_per_cycle %0.2f", worst_atomic_rate);
    ready_pattern = "";
    for (int c = 0; c < 18; c++) begin
      @(posedge clk);
      ready_pattern = {ready_pattern, cu_req_ready[0] ? "1" : "0"};
    end
    $display("atomics: port 0 req_ready over 18 cycles: %s", ready_pattern);
    wait_idle("atomic throughput");
    read_chain_chunks("chunk after the atomic chain");

    atomic_chain_with_gaps();
    read_chain_chunks("chunk after the atomic chain with gaps");
    atomics_to_different_words();
    atomic_runs("same_word_pair_atomics", '{2});
    atomic_runs("atomic_run_mix", '{3, 1, 2, 1});
    read_chain_chunks("chunk after the runs of atomics");

    final_flush_and_compare();
  endtask

  // Run: the functional peak for power. Every port issues atomics and misses, each port to its own bank
  // at any time; the banks rotate every 128 cycles.
  task automatic run_workload(int cycles);
    int     miss_count [PORTS];
    int     bank;
    int     choice;
    logic [39:0] addr;
    logic [3:0]  op;
    real    start_ns;

    set_traffic(90, 100, 4, 24);
    for (int p = 0; p < PORTS; p++)
      miss_count[p] = 0;
    start_ns = $realtime;
    for (int c = 0; c < cycles; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (port_queue[p].size() < 4) begin
          bank = (p + c / 128) % BANKS;
          choice = $urandom % 100;
          if (choice < 35) begin
            op = OP_ADD + 4'($urandom % 10);
            addr = make_addr(region_tag(p, 8), 32 + $urandom % 4, bank, $urandom % 8);
          end else if (choice < 50) begin
            op = OP_ADD + 4'($urandom % 10);
            addr = make_addr(MISS_TAG + 25'(p << 16) + 25'(miss_count[p]), $urandom % 64, bank, $urandom % 8);
            miss_count[p]++;
          end else if (choice < 75) begin
            op = OP_READ;
            addr = make_addr(MISS_TAG + 25'(p << 16) + 25'(miss_count[p]), $urandom % 64, bank, $urandom % 8);
            miss_count[p]++;
          end else begin
            op = OP_WRITE;
            addr = make_addr(MISS_TAG + 25'(p << 16) + 25'(miss_count[p]), $urandom % 64, bank, $urandom % 8);
            miss_count[p]++;
          end
          if (op == OP_READ)
            void'(send(p, op, addr, 64'd0, random_mask()));
          else if (op == OP_WRITE)
            void'(send(p, op, addr, random_data(), random_mask()));
          else
            void'(send(p, op, addr, random_data(), atomic_mask(op)));
        end
      end
      @(posedge clk);
    end
    // The window ends at the last cycle of issue: the drain that follows is below the peak.
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    wait_idle("workload");
    final_flush_and_compare();
  endtask

  // Protocol model counterexamples, as bench cases. A spacing of s means the port accepts the second
  // request s cycles after the first, so one port's requests reach their bank s cycles apart.
  localparam int MISS_TABLE_ENTRIES = 16;
  localparam int READ_HIT_LATENCY   = 9;

  task automatic space_after_accept(int port, int spacing);
    if (spacing <= 1)
      return;
    while (port_queue[port].size() != 0 || driving[port])
      @(negedge clk);
    #0.1;
    repeat (spacing - 2)
      @(negedge clk);
  endtask

  // Model case pipe_victim_off: two misses to new lines of one empty set, 1 to 4 cycles apart, from
  // one port and from two ports at once. Each line is fetched once, and a second read of both hits.
  task automatic two_misses_one_set();
    logic [39:0] line_a;
    logic [39:0] line_b;
    for (int spacing = 0; spacing <= 4; spacing++)
      for (int kind = 0; kind < 3; kind++) begin
        line_a = make_addr(directed_tag(11, 2 * (3 * spacing + kind)), 44 + spacing, kind + 1, 0);
        line_b = make_addr(directed_tag(11, 2 * (3 * spacing + kind) + 1), 44 + spacing, kind + 1, 0);
        if (spacing == 0) begin
          // Two ports in one cycle: the bank's arbiter sends them back to back
          void'(send(0, kind == 2 ? OP_WRITE : OP_READ, line_a + 40'(2 * 8), 64'h1111_0000_2222_0000 + 64'(kind), 8'hFF));
          void'(send(1, kind == 0 ? OP_READ : OP_WRITE, line_b + 40'(5 * 8), 64'h3333_0000_4444_0000 + 64'(kind), 8'hFF));
        end else begin
          void'(send(0, kind == 2 ? OP_WRITE : OP_READ, line_a + 40'(2 * 8), 64'h1111_0000_2222_0000 + 64'(kind), 8'hFF));
          space_after_accept(0, spacing);
          void'(send(0, kind == 0 ? OP_READ : OP_WRITE, line_b + 40'(5 * 8), 64'h3333_0000_4444_0000 + 64'(kind), 8'hFF));
        end
        wait_idle("two misses in one set");
        for (int w = 0; w < 8; w++) begin
          void'(send(2, OP_READ, line_a + 40'(w * 8), 64'd0, 8'hFF));
          void'(send(2, OP_READ, line_b + 40'(w * 8), 64'd0, 8'hFF));
        end
        wait_idle("two misses in one set, read-back");
        check(count_link_requests(line_address(line_a), 0) == 1 && count_link_requests(line_address(line_b), 0) == 1,
              $sformatf("two misses in one set, spacing %0d, kind %0d: fill reads %0d for line A and %0d for line B, expected one each",
                        spacing, kind, count_link_requests(line_address(line_a), 0),
                        count_link_requests(line_address(line_b), 0)));
        check(count_link_requests(line_address(line_a), 1) == 0 && count_link_requests(line_address(line_b), 1) == 0,
              $sformatf("two misses in one set, spacing %0d, kind %0d: a line was written back while the set had free ways",
                        spacing, kind));
      end
  endtask

  // Model case pipe_hit_victim_off: WRITEs fill a set with A, B, C and D, reads touch B, C and D so
  // that replacement picks A, then READ E misses and a READ or WRITE of A follows it by 1 to 10
  // cycles. A must never hit the way that becomes E.
  task automatic hit_on_reallocated_way();
    logic [39:0] lines [5];
    int          set;
    int          bank;
    int          exercised;
    exercised = 0;
    for (int spacing = 1; spacing <= 10; spacing++)
      for (int kind = 0; kind < 2; kind++) begin
        set = 2 * spacing + kind;
        bank = (spacing + kind) % BANKS;
        for (int k = 0; k < 5; k++)
          lines[k] = make_addr(directed_tag(12, 8 * (2 * spacing + kind) + k), set, bank, 0);
        for (int k = 0; k < 4; k++)
          void'(send(3, OP_WRITE, lines[k], {32'(k + 1), 32'(set)}, 8'hFF));
        wait_idle("victim setup");
        for (int k = 1; k < 4; k++)
          void'(send(3, OP_READ, lines[k], 64'd0, 8'hFF));
        wait_idle("victim touch");
        void'(send(3, OP_READ, lines[4] + 40'(3 * 8), 64'd0, 8'hFF));
        space_after_accept(3, spacing);
        if (kind == 0)
          void'(send(3, OP_READ, lines[0], 64'd0, 8'hFF));
        else
          void'(send(3, OP_WRITE, lines[0], {32'hA5A5_0000 + 32'(spacing), 32'h5A5A_0000}, 8'hFF));
        wait_idle("access behind the reallocating miss");
        if (count_link_requests(line_address(lines[0]), 1) > 0)
          exercised++;
        for (int k = 0; k < 5; k++)
          void'(send(4, OP_READ, lines[k], 64'd0, 8'hFF));
        void'(send(4, OP_READ, lines[4] + 40'(3 * 8), 64'd0, 8'hFF));
        wait_idle("read-back after the reallocating miss");
      end
    check(exercised > 0, "hit on a reallocated way: line A was never the victim, so the case was not exercised");
    $display("hit on a reallocated way: A evicted in %0d of 20 cases", exercised);
  endtask

  // Model cases pipe_credit_off and protocol_credit_off: every port sends misses and their followers
  // to bank 5, far more than the miss table and the input credits hold, with fills 100 to 140 cycles
  // late. Nothing is lost, and the link never has more reads out than the table has entries.
  task automatic miss_table_credit_overflow();
    logic [39:0] line;
    set_traffic(100, 100, 100, 140);
    reads_outstanding_peak[5] = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) begin
        line = make_addr(directed_tag(13, 3 * p + k), 3 * p + k, 5, 0);
        void'(send(p, OP_READ, line, 64'd0, 8'hFF));
        void'(send(p, OP_READ, line + 40'(3 * 8), 64'd0, 8'hF0));
        void'(send(p, OP_WRITE, line + 40'(5 * 8), {32'(p), 32'(k)}, 8'hFF));
        void'(send(p, OP_ADD, line + 40'(6 * 8), {32'd1, 32'(p)}, 8'hFF));
        void'(send(p, OP_READ, line + 40'(5 * 8), 64'd0, 8'hFF));
      end
    wait_idle("miss-table overflow from outstanding credits", 20000);
    check(reads_outstanding_peak[5] <= MISS_TABLE_ENTRIES,
          $sformatf("miss-table overflow: %0d reads outstanding on link 5, more than the %0d miss-table entries",
                    reads_outstanding_peak[5], MISS_TABLE_ENTRIES));
    $display("miss-table overflow: peak of %0d reads outstanding on link 5", reads_outstanding_peak[5]);
  endtask

  // Replay spacing ('Solleret-L2 specification', section 'Replay'). Eight READs of the words of one absent
  // line of bank 4 wait behind its fill and answer five cycles apart. Eight READs of absent lines of bank
  // 4, one from each port, each replay at once to fetch its line, and their link reads leave at least
  // three cycles apart, three apart while no fetch waits.
  function automatic string gap_list(int gaps [$]);
    string text;
    text = "";
    foreach (gaps[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", gaps[i])};
    return text;
  endfunction

  task automatic replay_spacing();
    int          serials [8];
    observed_t   observed;
    longint      previous;
    int          gaps [$];
    int          first_read;
    logic [39:0] line;
    set_traffic(100, 100, 20, 20);
    line = make_addr(directed_tag(41, 0), 33, 4, 0);
    for (int w = 0; w < 8; w++)
      serials[w] = send(6, OP_READ, line + 40'(w * 8), 64'd0, 8'hFF, CHECK_MODEL, 1);
    previous = 0;
    for (int w = 0; w < 8; w++) begin
      wait_response(serials[w], observed);
      if (w > 0)
        gaps.push_back(int'(observed.response_cycle - previous));
      previous = observed.response_cycle;
    end
    $display("replay spacing, one line: answers %s cycles apart", gap_list(gaps));
    foreach (gaps[i])
      check(gaps[i] == 5, $sformatf("replay spacing: READs of one line answered %0d cycles apart, expected 5", gaps[i]));
    wait_idle("replay spacing, one line");

    first_read = link_log.size();
    for (int p = 0; p < PORTS; p++)
      void'(send(p, OP_READ, make_addr(directed_tag(41, 1 + p), 34 + p, 4, p), 64'd0, 8'hFF));
    wait_idle("replay spacing, different lines");
    gaps.delete();
    previous = -1;
    for (int i = first_read; i < link_log.size(); i++)
      if (!link_log[i].write && link_log[i].addr[5:3] == 3'd4) begin
        if (previous >= 0)
          gaps.push_back(int'(link_log[i].cycle - previous));
        previous = link_log[i].cycle;
      end
    $display("replay spacing, different lines: link reads %s cycles apart", gap_list(gaps));
    check(gaps.size() == 7, $sformatf("replay spacing: %0d link reads for eight absent lines", gaps.size() + 1));
    foreach (gaps[i])
      check(gaps[i] >= 3, $sformatf("replay spacing: replays of different lines %0d cycles apart, fewer than 3", gaps[i]));
  endtask

  // Pseudo-LRU victim with fetched lines, in every set of bank 0 that the run has left empty. READs
  // fetch A, B, C and D one at a time into the four ways, and a READ hit touches A. The tree's
  // pseudo-LRU way is then C's, since A and B share a half and C was touched before D. Each line's
  // last replay cleared its pending bit, so every way may be a victim, and a miss to E must evict C.
  task automatic pseudo_lru_victim();
    int          sets [$];
    string       names [5];
    logic [39:0] line;
    names = '{"A", "B", "C", "D", "E"};
    set_traffic(100, 100, 6, 30);
    for (int s = 0; s < 64; s++)
      if (!(s >= 2 && s <= 9) && s != 15 && s != 16)
        sets.push_back(s);
    for (int k = 0; k < 4; k++) begin
      foreach (sets[i])
        void'(send(2 + i % 2, OP_READ, make_addr(directed_tag(20, k), sets[i], 0, k), 64'd0, 8'hFF));
      wait_idle("pseudo-LRU set fill");
    end
    foreach (sets[i])
      void'(send(2 + i % 2, OP_READ, make_addr(directed_tag(20, 0), sets[i], 0, 5), 64'd0, 8'hFF));
    wait_idle("pseudo-LRU touch");
    foreach (sets[i])
      void'(send(2 + i % 2, OP_READ, make_addr(directed_tag(20, 4), sets[i], 0, 1), 64'd0, 8'hFF));
    wait_idle("pseudo-LRU miss");
    for (int k = 0; k < 4; k++)
      if (k != 2)
        foreach (sets[i])
          void'(send(4 + i % 2, OP_READ, make_addr(directed_tag(20, k), sets[i], 0, 7), 64'd0, 8'hFF));
    wait_idle("pseudo-LRU read-back");
    foreach (sets[i])
      for (int k = 0; k < 5; k++) begin
        line = make_addr(directed_tag(20, k), sets[i], 0, 0);
        if (k != 2)
          check(count_link_requests(line_address(line), 0) == 1,
                $sformatf("pseudo-LRU victim, bank 0 set %0d: line %s read %0d times from memory, expected once, since the miss to E evicts C",
                          sets[i], names[k], count_link_requests(line_address(line), 0)));
      end
    foreach (sets[i])
      void'(send(4 + i % 2, OP_READ, make_addr(directed_tag(20, 2), sets[i], 0, 7), 64'd0, 8'hFF));
    wait_idle("pseudo-LRU victim read-back");
    foreach (sets[i]) begin
      line = make_addr(directed_tag(20, 2), sets[i], 0, 0);
      check(count_link_requests(line_address(line), 0) == 2,
            $sformatf("pseudo-LRU victim, bank 0 set %0d: line C read %0d times from memory, expected twice, since the miss to E evicts it",
                      sets[i], count_link_requests(line_address(line), 0)));
    end
    $display("pseudo-LRU victim: %0d sets of bank 0", sets.size());
  endtask

  // Model cases pipe_followers_off and pipe_stores_off: a WRITE allocates a line, and a second WRITE
  // (or a READ of the written bytes) follows 1 to 8 cycles behind, then a third WRITE. Each line
  // completes with no fill read and no hang.
  task automatic streaming_stores_new_line();
    logic [39:0] line;
    for (int spacing = 1; spacing <= 8; spacing++)
      for (int kind = 0; kind < 2; kind++) begin
        line = make_addr(directed_tag(14, 2 * spacing + kind), 30 + spacing, (spacing + 3 * kind) % BANKS, 0);
        void'(send(6, OP_WRITE, line, 64'h0000_0000_0000_00C0 + 64'(spacing), 8'h01));
        space_after_accept(6, spacing);
        if (kind == 0)
          void'(send(6, OP_WRITE, line, 64'h0000_0000_0000_00D0 + 64'(spacing), 8'h01));
        else
          void'(send(6, OP_READ, line, 64'd0, 8'h01));
        space_after_accept(6, 6);
        void'(send(6, OP_WRITE, line, 64'hE0E0_E0E0_E0E0_E000, 8'hFE));
        void'(send(6, OP_READ, line, 64'd0, 8'hFF));
        wait_idle("streaming stores to a new line", 2000);
        check(count_link_requests(line_address(line), 0) == 0,
              $sformatf("streaming stores, spacing %0d, kind %0d: a write-allocated line issued a fill read", spacing,
                        kind));
      end
  endtask

  // Model case protocol_link_off: A's write-back waits in a stalled link, a WRITE allocates A again
  // without a fill, and another port reads a byte of A that only the write-back holds. The read
  // leaves behind the write-back, and its answer carries the written byte.
  task automatic writeback_then_reallocation();
    logic [39:0] lines [5];
    int          write_index;
    int          read_index;
    for (int k = 0; k < 5; k++)
      lines[k] = make_addr(directed_tag(15, k), 50, 3, 0);
    void'(send(0, OP_WRITE, lines[0], 64'h0000_0000_0000_005A, 8'h01));
    for (int k = 1; k < 4; k++)
      void'(send(0, OP_WRITE, lines[k], {32'(k), 32'(k)}, 8'hFF));
    wait_idle("link order setup");
    for (int k = 1; k < 4; k++)
      void'(send(0, OP_READ, lines[k], 64'd0, 8'hFF));
    fence_all("link order setup");
    link_stall[3] = 1;
    void'(send(1, OP_READ, lines[4], 64'd0, 8'hFF));
    wait_cycles(30);
    void'(send(0, OP_WRITE, lines[0], 64'h0000_0000_0000_A500, 8'h02));
    wait_cycles(30);
    void'(send(1, OP_READ, lines[0], 64'd0, 8'h01));
    wait_cycles(60);
    link_stall[3] = 0;
    wait_idle("link order");
    write_index = first_link_index(line_address(lines[0]), 1, 0);
    read_index = first_link_index(line_address(lines[0]), 0, 0);
    check(write_index >= 0, "link order: line A was not written back, so the case was not exercised");
    check(read_index > write_index,
          $sformatf("link order: read of line A at link position %0d, its write-back at %0d", read_index, write_index));
  endtask

  // Specification, 'Release': a RELEASE right behind a replayed atomic. Each atomic misses and
  // replays after its fill; the port's RELEASE follows at once. Another port reads the word as soon
  // as the RELEASE answers. At the pins this read reaches the bank several cycles after the atomic's
  // write lands whatever the bank does, so the one-cycle hold of rel_ack itself is not observable.
  task automatic release_after_replayed_atomic();
    logic [39:0] addr;
    int          release_serial;
    int          atomic_serial;
    observed_t   observed;
    observed_t   atomic_answer;
    for (int i = 0; i < 6; i++) begin
      addr = make_addr(directed_tag(16, i), 20 + i, i, i);
      atomic_serial = send(3, OP_ADD + 4'(i), addr, {32'(i + 9), 32'(7 * i + 1)}, 8'hFF, CHECK_MODEL, 1);
      release_serial = send(3, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
      wait_response(release_serial, observed);
      void'(send(4, OP_READ, addr, 64'd0, 8'hFF));
      wait_response(atomic_serial, atomic_answer);
      wait_idle("RELEASE after a replayed atomic");
      check(count_link_requests(line_address(addr), 0) == 1,
            $sformatf("RELEASE after a replayed atomic: the atomic at %h did not miss", addr));
    end
  endtask

  // A partial WRITE keeps every other byte of its chunk. Each bank gets one line of all ones and one
  // of all zeros. Single-byte WRITEs go first to alternate chunks, which read the macros, then in
  // same-chunk pairs back to back, which take the chunk from the store bypass.
  task automatic partial_writes_keep_chunk();
    logic [39:0] line;
    logic [63:0] background;
    for (int pattern = 0; pattern < 2; pattern++) begin
      background = pattern == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0;
      for (int b = 0; b < BANKS; b++) begin
        line = make_addr(directed_tag(17, 2 * b + pattern), 52, b, 0);
        for (int w = 0; w < 8; w++)
          void'(send(b, OP_WRITE, line + 40'(w * 8), background, 8'hFF));
      end
      wait_idle("partial writes, background");
      for (int b = 0; b < BANKS; b++) begin
        line = make_addr(directed_tag(17, 2 * b + pattern), 52, b, 0);
        for (int w = 0; w < 8; w++)
          void'(send(b, OP_WRITE, line + 40'(((2 * w) % 8 + w / 4) * 8), ~background, 8'h01 << w));
      end
      wait_idle("partial writes, alternate chunks");
      for (int b = 0; b < BANKS; b++) begin
        line = make_addr(directed_tag(17, 2 * b + pattern), 52, b, 0);
        for (int w = 0; w < 8; w++)
          void'(send(b, OP_WRITE, line + 40'(w * 8), ~background, 8'h80 >> w));
        for (int w = 0; w < 8; w++)
          void'(send(b, OP_READ, line + 40'(w * 8), 64'd0, 8'hFF));
      end
      wait_idle("partial writes, same-chunk pairs");
    end
  endtask

  // Atomics from two ports chase a replayed atomic. Port b's ADD to a word misses, and two other ports
  // add 1 to the same word every cycle from then on, so new atomics meet the replays at every distance.
  // Each ADD must be applied exactly once, so the old values answered are consecutive.
  task automatic atomics_chase_replay();
    logic [39:0] addr;
    logic [31:0] start_value;
    int          serials [$];
    observed_t   observed;
    bit          seen [int];
    int          offset;
    set_traffic(100, 100, 12, 30);
    for (int b = 0; b < BANKS; b++) begin
      addr = make_addr(directed_tag(18, b), 60, b, 3);
      start_value = model.read_word(word_of(addr)) & 64'h0000_0000_FFFF_FFFF;
      serials.delete();
      seen.delete();
      serials.push_back(send(b, OP_ADD, addr, 64'd1, 8'h0F, CHECK_SHARED, 1));
      for (int i = 0; i < 16; i++) begin
        serials.push_back(send((b + 1) % PORTS, OP_ADD, addr, 64'd1, 8'h0F, CHECK_SHARED, 1));
        serials.push_back(send((b + 2) % PORTS, OP_ADD, addr, 64'd1, 8'h0F, CHECK_SHARED, 1));
      end
      foreach (serials[i]) begin
        wait_response(serials[i], observed);
        offset = int'(observed.data[31:0] - start_value);
        check(!observed.error && offset >= 0 && offset < serials.size() && !seen.exists(offset),
              $sformatf("atomics behind a replay, bank %0d: ADD answered %h, start %h, err %0d: not a fresh value in [0, %0d)",
                        b, observed.data[31:0], start_value, observed.error, serials.size()));
        seen[offset] = 1;
      end
      wait_idle("atomics behind a replay");
    end
  endtask

  // Every port and bank pair with the miss table below capacity: four ports at a time each leave a
  // WRITE waiting behind a held fill in one bank, then send RELEASE. The markers reach the bank while
  // the WRITEs wait in its miss table, so an early rel_ack from that bank alone answers a RELEASE.
  task automatic release_waits_in_each_bank();
    logic [39:0] addr;
    int          serials [PORTS];
    observed_t   observed;
    for (int b = 0; b < BANKS; b++)
      for (int group = 0; group < 2; group++) begin
        link_hold_fills[b] = 1;
        for (int p = 4 * group; p < 4 * group + 4; p++) begin
          addr = make_addr(directed_tag(19, 8 * b + p), 24 + p, b, 0);
          void'(send(p, OP_READ, addr, 64'd0, 8'hFF));
          void'(send(p, OP_WRITE, addr + 40'(4 * 8), {32'(b), 32'(p)}, 8'hFF));
          serials[p] = send(p, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
        end
        wait_cycles(50);
        for (int p = 4 * group; p < 4 * group + 4; p++)
          check(!responses.exists(serials[p]),
                $sformatf("DR-04: port %0d: RELEASE answered while its WRITE waits in bank %0d's miss table", p, b));
        link_hold_fills[b] = 0;
        for (int p = 4 * group; p < 4 * group + 4; p++)
          wait_response(serials[p], observed);
        wait_idle("RELEASE behind a waiting WRITE");
      end
  endtask

  // DR-01 one slot behind a READ miss. In every bank a port READs a word of an absent line and WRITEs
  // the whole word in the next cycle, so the two issue back to back. The WRITE must follow the READ
  // into the miss table. Had it allocated the line instead, the READ's replay would hit the WRITE's
  // dirty bytes before any data was written, and answer without reading the line from memory. Set 56
  // is empty in every bank at this point, so such a WRITE would always find a free way.
  task automatic write_behind_read_miss();
    logic [39:0] addr;
    for (int b = 0; b < BANKS; b++) begin
      addr = make_addr(directed_tag(21, b), 56, b, 3);
      void'(send(b, OP_READ, addr, 64'd0, 8'hFF));
      void'(send(b, OP_WRITE, addr, {32'hF011_0000 + 32'(b), 32'h0F11_0000 + 32'(b)}, 8'hFF));
      void'(send(b, OP_READ, addr, 64'd0, 8'hFF));
    end
    wait_idle("WRITE right behind a READ miss");

    // The READ's bytes are held by memory alone, so its answer needs one fill of the line.
    for (int b = 0; b < BANKS; b++) begin
      addr = make_addr(directed_tag(21, b), 56, b, 3);
      check(count_link_requests(line_address(addr), 0) == 1,
            $sformatf("DR-01, WRITE right behind a READ miss, bank %0d: line read %0d times from memory, expected once",
                      b, count_link_requests(line_address(addr), 0)));
    end
  endtask

  // An in-order partner that takes no write beat while one of its fill beats waits, in each bank in turn.
  // Sixteen WRITEs of word 0 allocate eight lines in set 0 and eight in set 7, from ports 0 to 7 in turn.
  // READs of word 4 of lines (5 i) mod 16 follow, so every READ fetches its line and half of them evict a
  // dirty one while fills wait to be taken. Every READ must answer within a bounded time; the run stops at
  // the first one that does not.
  bit partner_in_order [BANKS] = '{default: 0};

  task automatic stalled_partner_writebacks();
    localparam int ANSWER_LIMIT = 3000;
    logic [39:0] lines [16];
    int          serials [16];
    observed_t   observed;
    longint      first_accept;
    longint      last_answer;
    int          latency;
    int          bank_latency;
    int          worst_latency;
    int          worst_span;

    set_traffic(100, 100, 30, 80);
    worst_latency = 0;
    worst_span = 0;
    for (int b = 0; b < BANKS; b++) begin
      partner_in_order[b] = 1;
      for (int i = 0; i < 16; i++)
        lines[i] = make_addr(directed_tag(40, 16 * b + i), i < 8 ? 0 : 7, b, 0);
      for (int i = 0; i < 16; i++)
        void'(send(i % PORTS, OP_WRITE, lines[i], {32'(b), 32'(i + 1)}, 8'hFF));
      for (int i = 0; i < 16; i++)
        serials[i] = send(i % PORTS, OP_READ, lines[(5 * i) % 16] + 40'(4 * 8), 64'd0, 8'hFF, CHECK_MODEL, 1);
      first_accept = -1;
      last_answer = 0;
      bank_latency = 0;
      for (int i = 0; i < 16; i++) begin
        wait_response(serials[i], observed, ANSWER_LIMIT);
        if (observed.response_cycle == 0) begin
          fail($sformatf("stalled partner, bank %0d: READ %0d of line %0d unanswered; link: req_valid %0d req_write %0d req_ready %0d rsp_valid %0d rsp_ready %0d, %0d fills pending",
                         b, i, (5 * i) % 16, mem_req_valid[b], mem_req_write[b], mem_req_ready[b], mem_rsp_valid[b],
                         mem_rsp_ready[b], fills_pending[b]));
          finish_run();
        end
        latency = int'(observed.response_cycle - observed.accept_cycle) - 1;
        if (latency > bank_latency)
          bank_latency = latency;
        if (first_accept < 0 || observed.accept_cycle < first_accept)
          first_accept = observed.accept_cycle;
        if (observed.response_cycle > last_answer)
          last_answer = observed.response_cycle;
      end
      $display("stalled partner, bank %0d: 16 READs answered within %0d cycles of the first READ, slowest after %0d cycles",
               b, last_answer - first_accept, bank_latency);
      if (bank_latency > worst_latency)
        worst_latency = bank_latency;
      if (int'(last_answer - first_accept) > worst_span)
        worst_span = int'(last_answer - first_accept);
      wait_idle("stalled partner");
      partner_in_order[b] = 0;
    end
    $display("FIGURE stalled_partner_read_cycles %0d", worst_latency);
    $display("FIGURE stalled_partner_answer_span_cycles %0d", worst_span);
  endtask

  // Run: misses, evictions of dirty bytes, partial lines, read-modify-write hazards, DR-01, DR-05 and
  // streaming stores to an absent line (second review, case c)
  task automatic run_lines();
    logic [39:0] line_a;
    logic [39:0] line_m;
    logic [39:0] line_n;
    logic [39:0] line_p;
    logic [39:0] line_q;
    logic [39:0] line_z;
    logic [7:0]  masks [8];
    observed_t   observed;
    int          serial;
    int          write_index;
    int          read_index;
    longint      unstall_cycle;

    stalled_partner_writebacks();

    set_traffic(70, 80, 4, 30);

    // Eviction writes only dirty bytes: two partial words of a write-allocated line
    line_a = make_addr(directed_tag(1, 0), 5, 1, 0);
    void'(send(0, OP_WRITE, line_a + 40'(2 * 8), 64'h1111_2222_3333_4444, 8'h0F));
    void'(send(0, OP_WRITE, line_a + 40'(6 * 8), 64'h5555_6666_7777_8888, 8'h81));
    for (int k = 1; k <= 8; k++)
      void'(send(0, OP_READ, make_addr(directed_tag(1, k), 5, 1, k % 8), 64'd0, 8'hFF));
    wait_idle("eviction");
    check(count_link_requests(line_address(line_a), 1) > 0,
          "eviction: the write-allocated line was not written back after eight other lines of its set were read");

    // Partial line: a read within the dirty bytes hits without a fill; one outside forces a fill that merges
    line_m = make_addr(directed_tag(2, 0), 12, 3, 0);
    void'(send(1, OP_WRITE, line_m + 40'(3 * 8), 64'hA1A2_A3A4_A5A6_A7A8, 8'hF0));
    void'(send(1, OP_WRITE, line_m + 40'(5 * 8), 64'hB1B2_B3B4_B5B6_B7B8, 8'h0F));
    void'(send(1, OP_READ, line_m + 40'(3 * 8), 64'd0, 8'hF0));
    void'(send(1, OP_READ, line_m + 40'(5 * 8), 64'd0, 8'h03));
    wait_idle("partial line");
    check(count_link_requests(line_address(line_m), 0) == 0,
          "partial line: a read within the dirty bytes issued a fill read");
    void'(send(1, OP_READ, line_m + 40'(3 * 8), 64'd0, 8'hFF));
    void'(send(1, OP_READ, line_m + 40'(5 * 8), 64'd0, 8'hFF));
    void'(send(1, OP_READ, line_m, 64'd0, 8'hFF));
    void'(send(1, OP_WRITE, line_m + 40'(5 * 8), 64'hC1C2_C3C4_C5C6_C7C8, 8'h30));
    void'(send(1, OP_READ, line_m + 40'(5 * 8), 64'd0, 8'hFF));
    wait_idle("partial line fill");
    check(count_link_requests(line_address(line_m), 0) == 1,
          $sformatf("partial line: expected one fill read, seen %0d", count_link_requests(line_address(line_m), 0)));

    // DR-01: write bytes 0-3 of an absent line, read the word, write bytes 4-7 one cycle later
    line_n = make_addr(directed_tag(3, 0), 17, 2, 0);
    void'(send(2, OP_WRITE, line_n, 64'hDEAD_BEEF_0123_4567, 8'h0F));
    void'(send(2, OP_READ, line_n, 64'd0, 8'hFF));
    void'(send(2, OP_WRITE, line_n, 64'hFEED_FACE_89AB_CDEF, 8'hF0));
    void'(send(2, OP_READ, line_n, 64'd0, 8'hFF));
    // DR-01: miss then miss on one line from one port; one fill read, one way
    line_q = make_addr(directed_tag(3, 1), 18, 2, 0);
    void'(send(2, OP_READ, line_q + 40'(1 * 8), 64'd0, 8'hFF));
    void'(send(2, OP_READ, line_q + 40'(6 * 8), 64'd0, 8'hFF));
    void'(send(2, OP_WRITE, line_q + 40'(1 * 8), 64'h0102_0304_0506_0708, 8'hFF));
    void'(send(2, OP_READ, line_q + 40'(1 * 8), 64'd0, 8'hFF));
    void'(send(2, OP_READ, line_q + 40'(6 * 8), 64'd0, 8'hFF));
    wait_idle("DR-01");
    check(count_link_requests(line_address(line_q), 0) == 1,
          $sformatf("DR-01: miss then miss on one line issued %0d fill reads", count_link_requests(line_address(line_q), 0)));

    // Read-modify-write hazards: stores to one word and one line back to back, mixed with atomics
    for (int i = 0; i < 8; i++)
      void'(send(3, OP_WRITE, line_q + 40'(2 * 8), 64'(i + 1) << (8 * i), 8'h01 << i));
    void'(send(3, OP_READ, line_q + 40'(2 * 8), 64'd0, 8'hFF));
    for (int w = 0; w < 8; w++)
      void'(send(3, OP_WRITE, line_q + 40'(w * 8), {32'(w), 32'(w * 3)}, 8'hFF));
    void'(send(3, OP_ADD, line_q + 40'(4 * 8), {32'd5, 32'd9}, 8'hFF));
    void'(send(3, OP_WRITE, line_q + 40'(4 * 8), 64'h7777_0000_0000_7777, 8'hC3));
    void'(send(3, OP_ADD, line_q + 40'(4 * 8), {32'd1, 32'd1}, 8'hFF));
    void'(send(3, OP_READ, line_q + 40'(4 * 8), 64'd0, 8'hFF));
    for (int w = 0; w < 8; w++)
      void'(send(3, OP_READ, line_q + 40'(w * 8), 64'd0, 8'hFF));
    wait_idle("read-modify-write");

    // DR-05: a dirty line is evicted behind a stalled link, then another port refetches it
    line_p = make_addr(directed_tag(4, 0), 11, 4, 0);
    void'(send(2, OP_WRITE, line_p + 40'(4 * 8), 64'h0BAD_CAFE_1234_5678, 8'hFF));
    fence_all("DR-05 setup");
    link_stall[4] = 1;
    for (int k = 1; k <= 6; k++)
      void'(send(2, OP_WRITE, make_addr(directed_tag(4, k), 11, 4, k % 8), {32'(k), 32'(k)}, 8'hFF));
    wait_cycles(40);
    void'(send(3, OP_READ, line_p + 40'(4 * 8), 64'd0, 8'hFF));
    wait_cycles(60);
    unstall_cycle = cycle;
    link_stall[4] = 0;
    wait_idle("DR-05");
    write_index = first_link_index(line_address(line_p), 1, 0);
    read_index = first_link_index(line_address(line_p), 0, 0);
    check(write_index >= 0, "DR-05: the dirty line was not evicted by six write misses to its set");
    check(read_index > write_index,
          $sformatf("DR-05: refetch read at link position %0d, write-back at %0d", read_index, write_index));
    if (write_index >= 0 && read_index >= 0)
      $display("DR-05: write-back accepted at cycle %0d, refetch at cycle %0d, link released at cycle %0d",
               link_log[write_index].cycle, link_log[read_index].cycle, unstall_cycle);

    // Second review, case c: all eight words of an absent line written in order, then RELEASE
    line_z = make_addr(directed_tag(5, 0), 23, 6, 0);
    for (int w = 0; w < 8; w++)
      void'(send(4, OP_WRITE, line_z + 40'(w * 8), {32'(w + 100), 32'(w + 200)}, 8'hFF));
    serial = send(4, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
    wait_response(serial, observed);
    for (int w = 0; w < 8; w++)
      void'(send(5, OP_READ, line_z + 40'(w * 8), 64'd0, 8'hFF));
    wait_idle("streaming stores");
    check(count_link_requests(line_address(line_z), 0) == 0,
          "second review case c: a fully written line issued a fill read");

    streaming_stores_new_line();
    writeback_then_reallocation();
    partial_writes_keep_chunk();
    write_behind_read_miss();

    final_flush_and_compare();

    // Dirty bytes only: the first line's beats, whether written at eviction or at the flush
    for (int w = 0; w < 8; w++)
      masks[w] = 8'h00;
    masks[2] = 8'h0F;
    masks[6] = 8'h81;
    check_writeback(line_a, masks, "dirty-byte eviction");
    check(count_link_requests(line_address(line_a), 0) == 0, "dirty-byte eviction: a write-allocated line was filled");
  endtask

  // Run: every atomic on both lanes with signed and unsigned extremes, CAS success and failure,
  // illegal requests, and DR-02 (a counter reset by a store between ADDs; a lock passed between ports)
  localparam int PAIRS = 6;

  function automatic logic [31:0] pair_old(int index);
    case (index)
      0: return 32'h0000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'h8000_0000;
      3: return 32'hFFFF_FFFF;
      4: return 32'h8000_0000;
      default: return 32'h1234_5678;
    endcase
  endfunction

  function automatic logic [31:0] pair_operand(int index);
    case (index)
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0001;
      2: return 32'hFFFF_FFFF;
      3: return 32'h7FFF_FFFF;
      4: return 32'h7FFF_FFFF;
      default: return 32'h1234_5678;
    endcase
  endfunction

  int lock_holder;
  int lock_acquisitions;

  task automatic lock_loop(int port, int rounds, logic [39:0] lock_addr, logic [39:0] counter_addr);
    observed_t observed;
    int        serial;
    int        spins;
    for (int r = 0; r < rounds; r++) begin
      spins = 0;
      forever begin
        serial = send(port, OP_XCHG, lock_addr, {32'd0, 32'd1}, 8'h0F, CHECK_NONE, 1);
        wait_response(serial, observed);
        check(!observed.error, $sformatf("DR-02: port %0d: XCHG on the lock answered rsp_err", port));
        if (observed.data[31:0] == 32'd0)
          break;
        check(observed.data[31:0] == 32'd1,
              $sformatf("DR-02: port %0d: lock word read %h, expected 0 or 1", port, observed.data[31:0]));
        spins++;
        if (spins > 400) begin
          fail($sformatf("DR-02: port %0d spun 400 times on the lock; it never became free", port));
          return;
        end
      end
      check(lock_holder < 0,
            $sformatf("DR-02: port %0d acquired the lock while port %0d holds it", port, lock_holder));
      lock_holder = port;
      serial = send(port, OP_READ, counter_addr, 64'd0, 8'hFF, CHECK_NONE, 1);
      wait_response(serial, observed);
      check(!observed.error && observed.data == 64'(lock_acquisitions),
            $sformatf("DR-02: port %0d read counter %0d inside the lock, expected %0d", port, observed.data,
                      lock_acquisitions));
      void'(send(port, OP_WRITE, counter_addr, 64'(lock_acquisitions + 1), 8'hFF, CHECK_NONE));
      lock_acquisitions++;
      serial = send(port, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
      wait_response(serial, observed);
      lock_holder = -1;
      void'(send(port, OP_WRITE, lock_addr, 64'd0, 8'h0F, CHECK_NONE));
    end
  endtask

  task automatic run_atomics();
    logic [39:0] addr;
    logic [63:0] old_word;
    logic [63:0] operand;
    logic [7:0]  mask;
    logic [3:0]  op;
    logic [39:0] lock_addr;
    logic [39:0] counter_addr;
    logic [39:0] illegal_addr;
    int          combination;
    int          port;
    int          rounds;

    set_traffic(80, 90, 4, 20);

    // Opcodes, lanes and extremes, four ports side by side
    combination = 0;
    for (int o = 0; o < 10; o++) begin
      op = OP_ADD + 4'(o);
      for (int m = 0; m < 3; m++) begin
        mask = m == 0 ? 8'h0F : (m == 1 ? 8'hF0 : 8'hFF);
        if (op == OP_CAS && mask == 8'hFF)
          continue;
        for (int i = 0; i < PAIRS; i++) begin
          port = combination % 4;
          addr = make_addr(region_tag(port, 0), combination % 16, combination % 8, (combination / 8) % 8);
          old_word = {pair_old((i + 1) % PAIRS), pair_old(i)};
          operand = {pair_operand((i + 1) % PAIRS), pair_operand(i)};
          if (op == OP_CAS) begin
            // compare in data[31:0], swap value in data[63:32]; even pairs succeed
            operand[63:32] = pair_operand(i) ^ 32'h0F0F_0F0F;
            operand[31:0] = (mask == 8'h0F ? old_word[31:0] : old_word[63:32]) + ((i % 2) == 0 ? 32'd0 : 32'd1);
          end
          void'(send(port, OP_WRITE, addr, old_word, 8'hFF));
          void'(send(port, op, addr, operand, mask));
          void'(send(port, OP_READ, addr, 64'd0, 8'hFF));
          combination++;
        end
      end
    end
    wait_idle("atomic opcodes");

    // Illegal requests answer rsp_err and change nothing
    illegal_addr = make_addr(region_tag(5, 1), 3, 5, 5);
    void'(send(5, OP_WRITE, illegal_addr, 64'h0123_4567_89AB_CDEF, 8'hFF));
    for (int code = 13; code < 16; code++)
      void'(send(5, 4'(code), illegal_addr, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF));
    void'(send(5, OP_ADD, illegal_addr, 64'd1, 8'h00));
    void'(send(5, OP_ADD, illegal_addr, 64'd1, 8'h01));
    void'(send(5, OP_XOR, illegal_addr, 64'd1, 8'h3C));
    void'(send(5, OP_SMAX, illegal_addr, 64'd1, 8'hF1));
    void'(send(5, OP_XCHG, illegal_addr, 64'd1, 8'h1F));
    void'(send(5, OP_AND, illegal_addr, 64'd0, 8'hFE));
    void'(send(5, OP_CAS, illegal_addr, {32'd9, 32'h89AB_CDEF}, 8'hFF));
    void'(send(5, OP_READ, illegal_addr, 64'd0, 8'h00));
    void'(send(5, OP_WRITE, illegal_addr, 64'd0, 8'h00));
    void'(send(5, OP_READ, illegal_addr, 64'd0, 8'hFF));
    wait_idle("illegal requests");

    // DR-02: a counter reset by a store between ADDs, and XCHG, WRITE, XCHG on one port
    addr = make_addr(region_tag(6, 2), 9, 3, 2);
    for (int i = 0; i < 3; i++)
      void'(send(6, OP_ADD, addr, {32'd1, 32'd1}, 8'hFF));
    void'(send(6, OP_WRITE, addr, 64'd0, 8'hFF));
    for (int i = 0; i < 3; i++)
      void'(send(6, OP_ADD, addr, {32'd1, 32'd1}, 8'hFF));
    void'(send(6, OP_WRITE, addr, 64'd0, 8'h0F));
    void'(send(6, OP_ADD, addr, {32'd1, 32'd1}, 8'hFF));
    void'(send(6, OP_XCHG, addr, {32'd0, 32'd1}, 8'h0F));
    void'(send(6, OP_WRITE, addr, 64'd0, 8'h0F));
    void'(send(6, OP_XCHG, addr, {32'd0, 32'd1}, 8'h0F));
    void'(send(6, OP_READ, addr, 64'd0, 8'hFF));
    wait_idle("DR-02 counter");

    // DR-02: a lock acquired with XCHG and freed with WRITE, passed among all eight ports
    lock_addr = make_addr(directed_tag(6, 0), 30, 1, 0);
    counter_addr = make_addr(directed_tag(6, 1), 31, 3, 0);
    void'(send(7, OP_WRITE, lock_addr, 64'd0, 8'h0F));
    void'(send(7, OP_WRITE, counter_addr, 64'd0, 8'hFF));
    fence_all("lock setup");
    lock_holder = -1;
    lock_acquisitions = 0;
    rounds = 3;
    fork
      lock_loop(0, rounds, lock_addr, counter_addr);
      lock_loop(1, rounds, lock_addr, counter_addr);
      lock_loop(2, rounds, lock_addr, counter_addr);
      lock_loop(3, rounds, lock_addr, counter_addr);
      lock_loop(4, rounds, lock_addr, counter_addr);
      lock_loop(5, rounds, lock_addr, counter_addr);
      lock_loop(6, rounds, lock_addr, counter_addr);
      lock_loop(7, rounds, lock_addr, counter_addr);
    join
    check(lock_acquisitions == PORTS * rounds,
          $sformatf("DR-02: %0d lock acquisitions, expected %0d", lock_acquisitions, PORTS * rounds));
    model.write_word(word_of(lock_addr), 64'd0, 8'h0F);
    model.write_word(word_of(counter_addr), 64'(lock_acquisitions), 8'hFF);
    fence_all("lock end");
    void'(send(0, OP_READ, lock_addr, 64'd0, 8'hFF));
    void'(send(0, OP_READ, counter_addr, 64'd0, 8'hFF));
    wait_idle("lock readback");

    atomics_chase_replay();

    final_flush_and_compare();
  endtask

  // CTRL with both command bits: the flush must run, and the write-back of the dirty line proves it
  task automatic flush_and_inject();
    logic [31:0] status;
    int          polls;
    longint      writes_before;
    writes_before = link_writes;
    apb_expect_write(REG_CTRL, CTRL_FLUSH | CTRL_INJECT, 0, "CTRL flush and inject");
    polls = 0;
    forever begin
      read_status(status);
      if (!status[0] || polls > 2000)
        break;
      polls++;
    end
    check(!status[0], "CTRL flush and inject: STATUS.busy never fell");
    check(link_writes > writes_before, "CTRL flush and inject: the flush wrote nothing back");
  endtask

  // Run: DR-07, residue error injection and its counters
  task automatic run_inject();
    logic [39:0] addr;
    logic [39:0] addr_low;
    logic [39:0] addr_high;

    set_traffic(90, 100, 4, 12);

    // Warm the word, arm bank 5, then back-to-back atomics to that word
    addr = make_addr(region_tag(0, 3), 21, 5, 6);
    void'(send(0, OP_WRITE, addr, 64'h0000_0010_0000_0020, 8'hFF));
    void'(send(0, OP_READ, addr, 64'd0, 8'hFF));
    wait_idle("injection warm-up");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0020, 1, "injection");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "injection");
    wait_cycles(20);
    void'(send(0, OP_ADD, addr, {32'd3, 32'd5}, 8'hFF));
    void'(send(0, OP_OR, addr, {32'h100, 32'h100}, 8'hFF));
    void'(send(0, OP_ADD, addr, {32'd1, 32'd1}, 8'hFF));
    void'(send(0, OP_XOR, addr, {32'hF, 32'hF}, 8'h0F));
    void'(send(0, OP_ADD, addr, {32'd7, 32'd7}, 8'hF0));
    void'(send(0, OP_READ, addr, 64'd0, 8'hFF));
    wait_idle("DR-07");
    for (int b = 0; b < BANKS; b++)
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "DR-07 counters");
    apb_expect_write(REG_ERR_COUNT0 + 12'(4 * 5), 32'd0, 0, "DR-07 counter clear");
    apb_expect_read(REG_ERR_COUNT0 + 12'(4 * 5), 0, 0, "DR-07 counter clear");

    // Two banks armed at once. Reads, writes and an illegal atomic leave the one-shot armed.
    addr_low = make_addr(region_tag(1, 3), 22, 1, 2);
    addr_high = make_addr(region_tag(2, 3), 23, 6, 4);
    void'(send(1, OP_WRITE, addr_low, 64'h8000_0000_7FFF_FFFF, 8'hFF));
    void'(send(2, OP_WRITE, addr_high, 64'h0000_0005_0000_0009, 8'hFF));
    wait_idle("second injection warm-up");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0042, 1, "second injection");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "second injection");
    wait_cycles(20);
    void'(send(1, OP_READ, addr_low, 64'd0, 8'hFF));
    void'(send(1, OP_WRITE, addr_low + 40'd8, 64'h1, 8'hFF));
    void'(send(1, OP_ADD, addr_low, 64'd1, 8'h3C));
    void'(send(1, OP_UMIN, addr_low, {32'd1, 32'd1}, 8'hF0));
    void'(send(1, OP_SMIN, addr_low, {32'd1, 32'd1}, 8'hF0));
    void'(send(2, OP_CAS, addr_high, {32'd77, 32'd9}, 8'h0F));
    void'(send(2, OP_CAS, addr_high, {32'd77, 32'd9}, 8'h0F));
    void'(send(1, OP_READ, addr_low, 64'd0, 8'hFF));
    void'(send(2, OP_READ, addr_high, 64'd0, 8'hFF));
    wait_idle("second injection");
    for (int b = 0; b < BANKS; b++)
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "second injection counters");

    // A second arm before the first is used does not stack
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0008, 1, "double arm");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "double arm");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "double arm");
    wait_cycles(20);
    for (int i = 0; i < 3; i++)
      void'(send(3, OP_XCHG, make_addr(region_tag(3, 3), 25, 3, 1), {32'(i), 32'(i + 10)}, 8'hFF));
    wait_idle("double arm");
    apb_expect_read(REG_ERR_COUNT0 + 12'(4 * 3), 0, 0, "double arm counter");

    // Flush and inject in one CTRL write: the flush runs and bank 2 is armed
    void'(send(2, OP_WRITE, make_addr(region_tag(2, 3), 26, 2, 3), 64'h0000_0100_0000_0200, 8'hFF));
    fence_all("flush and inject together");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0004, 1, "flush and inject together");
    flush_and_inject();
    void'(send(2, OP_ADD, make_addr(region_tag(2, 3), 26, 2, 3), {32'd1, 32'd1}, 8'hFF));
    void'(send(2, OP_ADD, make_addr(region_tag(2, 3), 26, 2, 3), {32'd1, 32'd1}, 8'hFF));
    void'(send(2, OP_READ, make_addr(region_tag(2, 3), 26, 2, 3), 64'd0, 8'hFF));
    wait_idle("flush and inject together");
    apb_expect_read(REG_ERR_COUNT0 + 12'(4 * 2), 0, 0, "flush and inject together");

    // Arming with no bank selected does nothing
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "empty injection");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "empty injection");
    wait_cycles(20);
    for (int b = 0; b < BANKS; b++)
      void'(send(b, OP_ADD, make_addr(region_tag(b, 3), 24, b, 0), {32'd1, 32'd1}, 8'hFF));
    wait_idle("empty injection");
    for (int b = 0; b < BANKS; b++) begin
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "counters before clear");
      apb_expect_write(REG_ERR_COUNT0 + 12'(4 * b), 32'hFFFF_FFFF, 0, "counter clear");
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "counters after clear");
    end

    count_injected_errors();
    final_flush_and_compare();
  endtask

  // Counting: every bank armed and hit once a round, so every counter steps through 0 to
  // COUNT_ROUNDS. Each round reads one bank's counter, in turn, and the last reads all eight.
  // Every bit's carry is formed on its own, so a fault in one bit's carry shows only at the counts
  // that cross that bit; 300 rounds cross bits 0 to 8. Counts of 301 to 0xFFFF are not reached.
  localparam int COUNT_ROUNDS = 300;

  task automatic count_injected_errors();
    logic [39:0] addr [BANKS];

    for (int b = 0; b < BANKS; b++) begin
      addr[b] = make_addr(region_tag(b, 3), 27, b, 5);
      void'(send(b, OP_WRITE, addr[b], 64'h0000_0001_0000_0001, 8'hFF));
    end
    wait_idle("counting warm-up");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_00FF, 1, "counting");
    for (int round = 1; round <= COUNT_ROUNDS; round++) begin
      apb_expect_write(REG_CTRL, CTRL_INJECT, 0, $sformatf("counting round %0d", round));
      wait_cycles(20);
      for (int b = 0; b < BANKS; b++)
        void'(send(b, OP_ADD, addr[b], {32'd1, 32'd1}, 8'hFF));
      wait_idle($sformatf("counting round %0d", round));
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * (round % BANKS)), 0, 0, $sformatf("counting round %0d", round));
    end
    for (int b = 0; b < BANKS; b++)
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "counting end");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "counting");
  endtask

  // Run: DR-04 (RELEASE behind a write that waits for a fill; back-to-back RELEASEs) and
  // DR-09 (flush with a stalled link)
  task automatic run_release();
    logic [39:0] line;
    int          releases [4];
    int          serial;
    observed_t   observed [4];
    observed_t   single;
    longint      hold_end;
    logic [31:0] status;
    int          busy_polls;
    longint      stores_at_flush;
    longint      unstall_cycle;
    int          late_beats;
    int          release_in_flush;
    int          pair_releases [PORTS];

    set_traffic(85, 90, 4, 16);

    // A write that waits behind a read miss whose fill is held, then four RELEASEs
    line = make_addr(directed_tag(7, 0), 13, 2, 0);
    link_hold_fills[2] = 1;
    void'(send(0, OP_READ, line, 64'd0, 8'hFF));
    void'(send(0, OP_WRITE, line + 40'(1 * 8), 64'h1234_4321_5678_8765, 8'hFF));
    for (int i = 0; i < 4; i++)
      releases[i] = send(0, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
    wait_cycles(150);
    for (int i = 0; i < 4; i++)
      check(!responses.exists(releases[i]),
            $sformatf("DR-04: RELEASE %0d answered while the write before it waits for a fill", i));
    hold_end = cycle;
    link_hold_fills[2] = 0;
    for (int i = 0; i < 4; i++)
      wait_response(releases[i], observed[i]);
    for (int i = 0; i < 4; i++)
      check(observed[i].response_cycle > hold_end,
            $sformatf("DR-04: RELEASE %0d answered at cycle %0d, before the fill was let go at %0d", i,
                      observed[i].response_cycle, hold_end));
    for (int i = 1; i < 4; i++)
      check(observed[i].response_cycle > observed[i - 1].response_cycle,
            $sformatf("DR-04: RELEASE %0d answered at cycle %0d, not after RELEASE %0d at %0d", i,
                      observed[i].response_cycle, i - 1, observed[i - 1].response_cycle));
    void'(send(1, OP_READ, line + 40'(1 * 8), 64'd0, 8'hFF));
    wait_idle("DR-04 readback");

    // Every port and bank pair: a store waits for a held fill in one bank, and each port's RELEASE
    // must wait for it. After the answers another port sees the stores.
    for (int b = 0; b < BANKS; b++) begin
      link_hold_fills[b] = 1;
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, OP_READ, make_addr(directed_tag(7, 16 + p), 14 + b, b, 0), 64'd0, 8'hFF));
        void'(send(p, OP_WRITE, make_addr(directed_tag(7, 16 + p), 14 + b, b, 5), {32'(b), 32'(p)}, 8'hFF));
        void'(send(p, OP_ADD, make_addr(directed_tag(7, 16 + p), 14 + b, b, 6), {32'd1, 32'd2}, 8'hFF));
        pair_releases[p] = send(p, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
      end
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++)
        check(!responses.exists(pair_releases[p]),
              $sformatf("DR-04: port %0d: RELEASE answered while its store to bank %0d waits for a fill", p, b));
      link_hold_fills[b] = 0;
      for (int p = 0; p < PORTS; p++)
        wait_response(pair_releases[p], single);
      for (int p = 0; p < PORTS; p++) begin
        void'(send((p + 1) % PORTS, OP_READ, make_addr(directed_tag(7, 16 + p), 14 + b, b, 5), 64'd0, 8'hFF));
        void'(send((p + 1) % PORTS, OP_READ, make_addr(directed_tag(7, 16 + p), 14 + b, b, 6), 64'd0, 8'hFF));
      end
      wait_idle("RELEASE for every port and bank");
    end

    // Back-to-back RELEASEs on every port, more than three at once
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 6; i++)
        void'(send(p, OP_RELEASE, 40'd0, 64'd0, 8'h00));
    wait_idle("back-to-back RELEASEs", 2000);

    // A clean cached line, which the flush must invalidate
    void'(send(6, OP_READ, make_addr(directed_tag(7, 2), 15, 7, 0), 64'd0, 8'hFF));
    wait_idle("clean line before the flush");

    // DR-09: dirty lines in every bank, link 7 stalled through the flush
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 24; i++)
        void'(send(p, OP_WRITE, make_addr(region_tag(p, i % 4), 40 + i / 8, i % 8, p), random_data(), random_mask()));
    fence_all("flush setup");
    link_stall[7] = 1;
    stores_at_flush = stores_accepted;
    apb_expect_write(REG_CTRL, CTRL_FLUSH, 0, "DR-09 flush");
    read_status(status);
    check(status[0], "DR-09: STATUS.busy reads 0 right after the flush command");
    apb_expect_write(REG_CTRL, CTRL_FLUSH, 0, "flush during a flush");
    read_status(status);
    check(status[0], "STATUS.busy reads 0 after a second flush command during the flush");
    for (int p = 0; p < 4; p++)
      void'(send(p, OP_READ, make_addr(region_tag(p, 0), 40, 7, p), 64'd0, 8'hFF));
    release_in_flush = send(5, OP_RELEASE, 40'd0, 64'd0, 8'h00, CHECK_MODEL, 1);
    wait_cycles(400);
    read_status(status);
    check(status[0], "DR-09: STATUS.busy reads 0 while link 7 holds the last beats");
    check(!responses.exists(release_in_flush), "a RELEASE sent during the flush answered before the flush ended");
    unstall_cycle = cycle;
    link_stall[7] = 0;
    busy_polls = 0;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      busy_polls++;
      if (busy_polls > 2000) begin
        fail("DR-09: STATUS.busy never fell after the link was released");
        break;
      end
    end
    late_beats = 0;
    foreach (link_log[i])
      if (link_log[i].write && link_log[i].addr[5:3] == 3'd7 && link_log[i].cycle >= unstall_cycle)
        late_beats++;
    check(late_beats > 0, "DR-09: no write beat was held in link 7 by the stall, so the case was not exercised");
    if (stores_accepted == stores_at_flush)
      quiet_after_flush = 1;
    wait_cycles(100);
    compare_memory("DR-09 flush");
    wait_idle("reads during the flush");
    void'(send(6, OP_READ, make_addr(directed_tag(7, 2), 15, 7, 0), 64'd0, 8'hFF));
    wait_idle("clean line after the flush");
    check(count_link_requests(line_address(make_addr(directed_tag(7, 2), 15, 7, 0)), 0) == 2,
          "flush: a clean line read before the flush was still valid after it");

    release_after_replayed_atomic();
    release_waits_in_each_bank();

    final_flush_and_compare();
  endtask

  // Run: every APB register, wait states, pslverr on unmapped addresses
  task automatic run_apb();
    logic [11:0] unmapped [12];
    int          busy_polls;

    set_traffic(100, 100, 4, 8);
    apb_expect_read(REG_ID, 0, 1, "ID");
    apb_expect_read(REG_STATUS, 0, 1, "STATUS idle");
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS after reset");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_00A5, 1, "INJECT_BANKS");
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS");
    apb_expect_write(REG_INJECT_BANKS, 32'hFFFF_FF5A, 1, "INJECT_BANKS upper bits");
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS upper bits");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "INJECT_BANKS clear");
    apb_expect_read(REG_CTRL, 0, 1, "CTRL reads 0");
    apb_expect_write(REG_ID, 32'hFFFF_FFFF, 1, "ID write refused");
    apb_expect_write(REG_STATUS, 32'hFFFF_FFFF, 1, "STATUS write refused");
    apb_expect_read(REG_ID, 0, 1, "ID after write");
    apb_expect_read(REG_STATUS, 0, 1, "STATUS after write");
    apb_expect_write(REG_CTRL, 32'h0000_0000, 0, "CTRL with no command");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_00FF, 1, "INJECT_BANKS before CTRL with other bits");
    apb_expect_write(REG_CTRL, 32'hFFFF_FFFC, 0, "CTRL with only other bits");
    apb_expect_read(REG_STATUS, 0, 1, "STATUS after CTRL with only other bits");
    for (int b = 0; b < BANKS; b++)
      void'(send(b, OP_ADD, make_addr(region_tag(b, 2), 2, b, 2), {32'd1, 32'd1}, 8'hFF));
    wait_idle("CTRL with only other bits");
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "INJECT_BANKS after CTRL with other bits");
    for (int b = 0; b < BANKS; b++) begin
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "ERR_COUNT");
      apb_expect_write(REG_ERR_COUNT0 + 12'(4 * b), 32'h1234_5678, 0, "ERR_COUNT clear");
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "ERR_COUNT after clear");
    end

    unmapped[0] = 12'h030;
    unmapped[1] = 12'h034;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h400;
    unmapped[5] = 12'h7FC;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    unmapped[8] = 12'h001;
    unmapped[9] = 12'h006;
    unmapped[10] = 12'h00D;
    unmapped[11] = 12'h013;
    foreach (unmapped[i]) begin
      apb_expect_read(unmapped[i], 0, 1, "unmapped read");
      apb_expect_write(unmapped[i], 32'hFFFF_FFFF, 1, "unmapped write");
    end
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS after unmapped writes");

    // A flush of clean caches ends, and STATUS reads idle again
    void'(send(0, OP_READ, make_addr(region_tag(0, 0), 1, 0, 0), 64'd0, 8'hFF));
    wait_idle("APB traffic");
    flush_caches("clean flush", busy_polls);
    apb_expect_read(REG_STATUS, 0, 1, "STATUS after flush");
    apb_expect_read(REG_ID, 0, 1, "ID after flush");

    final_flush_and_compare();
  endtask

  // Run: DR-08 and DR-06. The core reset alone in mid-traffic and mid-command, the APB reset alone
  // mid-flush, and an access in the first cycle after each reset ends.
  bit command_started;
  int injected_errors;

  task automatic run_resets();
    logic [31:0] data;
    bit          error;
    int          waits;
    int          edges;
    int          busy_polls;
    int          serials [PORTS];
    observed_t   observed;
    logic [31:0] status;

    set_traffic(80, 90, 4, 20);

    // An odd number of flushes and injection arms before the reset; bank 0 stays armed
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0001, 1, "arm before reset");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "arm before reset");
    flush_caches("flush before reset", busy_polls);

    // Core reset in mid-traffic, during a flush that link 2 holds open, and in the middle of an
    // ERR_COUNT read command. No atomics before the reset, so bank 0 stays armed into it.
    command_started = 0;
    random_atomics = 0;
    fork
      run_random_traffic(5000, 3);
      begin
        wait_cycles(300);
        link_stall[2] = 1;
        apb_expect_write(REG_CTRL, CTRL_FLUSH, 0, "flush before core reset");
        command_started = 1;
        u_apb.read(REG_ERR_COUNT0 + 12'd12, data, error, waits);
        $display("ERR_COUNT3 read across the core reset: data %h pslverr %0d after %0d wait states", data, error, waits);
      end
      begin
        wait (command_started);
        @(posedge pclk);
        @(posedge pclk);
        #3.3;
        traffic_on = 0;
        assert_core_reset();
        link_stall[2] = 0;
        for (int p = 0; p < PORTS; p++)
          port_queue[p].delete();
      end
    join
    check(error && data == 32'd0,
          $sformatf("DR-08: an ERR_COUNT read in progress when the core entered reset answered %h pslverr %0d", data,
                    error));
    random_atomics = 1;

    // Commands answer pslverr at once while the core is in reset
    repeat (4)
      @(posedge pclk);
    apb_expect_write(REG_CTRL, CTRL_FLUSH, 1, "DR-08 flush during core reset");
    apb_expect_write(REG_CTRL, CTRL_INJECT, 1, "DR-08 inject during core reset");
    apb_expect_read(REG_ERR_COUNT0, 0, 1, "DR-08 counter read during core reset");
    apb_expect_write(REG_ERR_COUNT0 + 12'd4, 32'd0, 1, "DR-08 counter clear during core reset");
    apb_expect_read(REG_ID, 0, 1, "ID during core reset");
    u_apb.read(REG_STATUS, data, error, waits);
    check(data[1] && !error, $sformatf("STATUS reads %h pslverr %0d during the core reset, expected bit 1 set", data, error));

    // Every port holds a request through the reset; it is taken in the first cycle the port is ready
    for (int p = 0; p < PORTS; p++)
      serials[p] = send(p, p == 0 ? OP_ADD : OP_READ, make_addr(region_tag(p, 0), 0, p, 0), {32'd1, 32'd1}, 8'hFF,
                        CHECK_MODEL, 1);
    wait_cycles(20);
    #0.31;
    release_core_reset();
    wait_ports_ready(edges);
    check(edges >= 64, $sformatf("DR-08: ports ready %0d cycles after the core reset, before the 64-cycle tag walk", edges));
    for (int p = 0; p < PORTS; p++) begin
      wait_response(serials[p], observed);
      check(observed.accept_cycle <= cycle - 1 && observed.accept_cycle >= 0,
            $sformatf("port %0d: the request held through reset was not taken", p));
    end
    wait_idle("after core reset");
    read_status(status);
    check(!status[0], "DR-08: a flush started by itself after the core reset");
    check(!status[1], "STATUS still reports the core in reset after the ports are ready");
    for (int b = 0; b < BANKS; b++)
      apb_expect_read(REG_ERR_COUNT0 + 12'(4 * b), 0, 0, "DR-08 counters after core reset");
    for (int b = 0; b < BANKS; b++)
      void'(send(b, OP_ADD, make_addr(region_tag(b, 1), 1, 0, b), {32'd2, 32'd3}, 8'hFF));
    wait_idle("DR-08 no injection after core reset");
    read_status(status);
    check(!status[0], "DR-08: STATUS.busy set after the core reset with no flush asked");

    // APB reset alone in the middle of a flush that a stalled link holds open
    run_random_traffic(300, 3);
    wait_idle("traffic before APB reset");
    fence_all("before APB reset");
    link_stall[5] = 1;
    apb_expect_write(REG_CTRL, CTRL_FLUSH, 0, "flush before APB reset");
    read_status(status);
    check(status[0], "STATUS.busy reads 0 during a flush held by a stalled link");
    for (int p = 0; p < PORTS; p++)
      void'(send(p, OP_READ, region_addr(p), 64'd0, 8'hFF));
    u_apb.hold_access(REG_ID);
    #2.1;
    apb_rst_n = 0;
    model.apb_reset();
    #0.05;
    check(!apb_pready, "APB: pready did not fall with apb_rst_n");
    repeat (4) begin
      @(posedge pclk);
      check(!apb_pready, "APB: pready high while apb_rst_n is low");
    end
    #1.0;
    u_apb.release_bus();
    apb_rst_n = 1;
    u_apb.read(REG_STATUS, data, error, waits);
    check(!error && data[0] == 1,
          $sformatf("DR-08: first access after the APB reset read STATUS %h pslverr %0d, expected busy during the flush",
                    data, error));
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS after APB reset");
    wait_cycles(200);
    link_stall[5] = 0;
    busy_polls = 0;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      busy_polls++;
      if (busy_polls > 2000) begin
        fail("DR-08: STATUS.busy stuck at 1 after an APB reset during a flush");
        break;
      end
    end
    wait_idle("after APB reset");
    apb_expect_read(REG_ID, 0, 1, "ID after APB reset");

    // APB reset in the middle of an injection command: the transfer does not complete, and the
    // command is performed once or not at all. ADD 0 leaves the word as it is either way.
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0010, 1, "arm before APB reset");
    fork
      begin
        u_apb.write(REG_CTRL, CTRL_INJECT, error, waits);
        check(waits < 0, $sformatf("APB: a CTRL write cut by the APB reset completed after %0d wait states", waits));
      end
      begin
        @(negedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        #2.7;
        apb_rst_n = 0;
        model.apb_reset();
      end
    join
    repeat (3)
      @(posedge pclk);
    #1.1;
    apb_rst_n = 1;
    wait_cycles(60);
    for (int i = 0; i < 3; i++)
      serials[i] = send(4, OP_ADD, make_addr(region_tag(4, 2), 5, 4, 1), 64'd0, 8'hFF, CHECK_NONE, 1);
    injected_errors = 0;
    for (int i = 0; i < 3; i++) begin
      wait_response(serials[i], observed);
      if (observed.error)
        injected_errors++;
    end
    check(injected_errors <= 1, $sformatf("DR-08: %0d atomics failed after one injection command cut by the APB reset",
                                          injected_errors));
    u_apb.read(REG_ERR_COUNT0 + 12'd16, data, error, waits);
    check(!error && data == 32'(injected_errors),
          $sformatf("ERR_COUNT4 reads %h pslverr %0d, expected %0d", data, error, injected_errors));
    apb_expect_read(REG_INJECT_BANKS, 0, 1, "INJECT_BANKS after the second APB reset");
    for (int i = 0; i < 3; i++)
      void'(send(4, OP_READ, make_addr(region_tag(4, 2), 5, 4, 1), 64'd0, 8'hFF));
    wait_idle("after APB reset mid-command");

    // Core resets across APB commands
    commands_across_core_reset();
    count_reads_across_core_reset();

    final_flush_and_compare();
  endtask

  // Core resets of the shortest legal length, and longer, across a CTRL command
  // ('Solleret-L2 interface', 'APB command and core reset'). rst_n falls from 14 cycles before the
  // setup edge, every cycle, from the setup edge to 38 cycles after it, every second cycle, and on
  // to 110 cycles, every eighth; a command that starts just after rst_n falls raises its request
  // before the APB side can show the reset. After each trial no bank is armed and no flush runs.
  // A command whose acknowledge reached the APB side before the reset completes without pslverr
  // by the fourth pclk edge after rst_n falls; any later completion answers pslverr.
  localparam int RESET_ACK_LAST_EDGE = 4;

  // Completions after the fall of rst_n, by pclk edge and pslverr
  int reset_completions [int][2];

  task automatic command_across_core_reset(logic [31:0] command, int delay_cycles, real low_cycles,
                                           output bit trial_failed);
    real         offset_ns;
    realtime     reset_ns;
    bit          error;
    bit          read_error;
    int          waits;
    int          edges;
    int          polls;
    int          serials [BANKS];
    observed_t   observed;
    logic [31:0] data;
    logic [31:0] status;
    int unsigned failures_before;
    string       trial;

    failures_before = failures;
    trial = $sformatf("CTRL %0h with rst_n falling %0d cycles after the setup edge, low %0.2f cycles", command,
                      delay_cycles, low_cycles);
    // rst_n falls (delay_cycles + a random fraction) clk cycles after the setup edge. For a negative
    // delay the transfer starts one pclk cycle late, so that the fall can lead its setup edge.
    offset_ns = (delay_cycles + $urandom_range(0, 999) / 1000.0) * clk_period_ns;
    fork
      begin
        if (offset_ns < 0.0)
          @(negedge pclk);
        u_apb.write(REG_CTRL, command, error, waits);
      end
      begin
        if (offset_ns >= 0.0) begin
          @(posedge apb_psel);
          @(posedge pclk);
          #(offset_ns);
        end else begin
          @(negedge pclk);
          #(1.5 * PCLK_PERIOD_NS + offset_ns);
        end
        reset_ns = $realtime;
        assert_core_reset();
        #(low_cycles * clk_period_ns);
        release_core_reset();
      end
    join

    // pslverr for a transfer that the reset reached first
    edges = $rtoi($ceil((u_apb.completion_ns - reset_ns) / PCLK_PERIOD_NS));
    if (u_apb.completion_ns < reset_ns)
      check(!error, $sformatf("%s: answered pslverr before the reset", trial));
    else begin
      check(error || edges <= RESET_ACK_LAST_EDGE,
            $sformatf("%s: completed without pslverr %0d pclk edges after rst_n fell", trial, edges));
      reset_completions[edges][error]++;
    end

    // No flush after the reset: the core raises STATUS.busy long before the ports are ready
    wait_ports_ready(edges);
    read_status(status);
    check(!status[0], $sformatf("%s: a flush runs after the reset", trial));
    check(!status[1], $sformatf("%s: STATUS bit 1 still reads 1 once the ports are ready", trial));
    polls = 0;
    while (status[0] && polls < 2000) begin
      read_status(status);
      polls++;
    end

    // No bank armed: ADD 0 leaves each word as it is, failed or not
    for (int b = 0; b < BANKS; b++)
      serials[b] = send(b, OP_ADD, make_addr(region_tag(b, 6), 6, b, 1), 64'd0, 8'hFF, CHECK_NONE, 1);
    for (int b = 0; b < BANKS; b++) begin
      wait_response(serials[b], observed);
      check(!observed.error, $sformatf("%s: bank %0d armed after the reset", trial, b));
    end
    // A flush command carries no inject bit, so its trials leave the counts out.
    for (int b = 0; b < BANKS && (command & CTRL_INJECT) != 32'd0; b++) begin
      u_apb.read(REG_ERR_COUNT0 + 12'(4 * b), data, read_error, waits);
      check(!read_error && data == 32'd0,
            $sformatf("%s: ERR_COUNT%0d reads %h pslverr %0d after the reset", trial, b, data, read_error));
      if (data != 32'd0)
        u_apb.write(REG_ERR_COUNT0 + 12'(4 * b), 32'd0, read_error, waits);
    end
    wait_idle(trial);
    trial_failed = failures != failures_before;
  endtask

  task automatic commands_across_core_reset();
    logic [31:0] commands [2];
    real         low_min [2];
    real         low_max [2];
    real         low_cycles;
    bit          trial_failed;
    int          trials;
    int          failing;

    // About 0.9 us a trial, and longer where a flush runs after the reset
    watchdog_ns += 300000.0;
    commands[0] = CTRL_INJECT;
    commands[1] = CTRL_FLUSH;
    low_min[0] = 8.0;
    low_max[0] = 10.0;
    low_min[1] = 18.0;
    low_max[1] = 22.0;
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_00FF, 1, "every bank selected for the reset sweep");
    trials = 0;
    failing = 0;
    foreach (commands[c])
      foreach (low_min[l])
        for (int delay = -14; delay <= 110; delay += delay < 0 ? 1 : delay < 38 ? 2 : 8) begin
          low_cycles = low_min[l] + (low_max[l] - low_min[l]) * $urandom_range(0, 1000) / 1000.0;
          command_across_core_reset(commands[c], delay, low_cycles, trial_failed);
          trials++;
          if (trial_failed) begin
            failing++;
            $display("failing trial: CTRL %0h, rst_n falling %0d cycles after the setup edge, low %0.2f cycles",
                     commands[c], delay, low_cycles);
          end
        end
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "after the reset sweep");
    foreach (reset_completions[edge_index])
      $display("completions at pclk edge %0d after the fall of rst_n: %0d without pslverr, %0d with pslverr", edge_index,
               reset_completions[edge_index][0], reset_completions[edge_index][1]);
    $display("core reset sweep across CTRL commands: %0d trials, %0d failing", trials, failing);
  endtask

  // An ERR_COUNT read with rst_n falling around the pclk edge at which the APB side takes the
  // count: the read returns the count or answers pslverr.
  task automatic count_read_across_core_reset(int count, real delay_cycles, output bit trial_failed);
    localparam int BANK = 6;
    logic [39:0] addr;
    logic [31:0] data;
    bit          error;
    int          waits;
    int          edges;
    int          serial;
    observed_t   observed;
    int unsigned failures_before;

    failures_before = failures;
    addr = make_addr(region_tag(BANK, 7), 7, BANK, 2);
    apb_expect_write(REG_INJECT_BANKS, 32'(1 << BANK), 1, "count read across reset");
    for (int i = 0; i < count; i++) begin
      apb_expect_write(REG_CTRL, CTRL_INJECT, 0, "count read across reset");
      wait_cycles(20);
      serial = send(BANK, OP_ADD, addr, {32'd1, 32'd1}, 8'hFF, CHECK_MODEL, 1);
      wait_response(serial, observed);
    end
    apb_expect_read(REG_ERR_COUNT0 + 12'(4 * BANK), 0, 0, "count before the read across reset");
    fork
      u_apb.read(REG_ERR_COUNT0 + 12'(4 * BANK), data, error, waits);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        #(delay_cycles * clk_period_ns);
        assert_core_reset();
        #(40 * clk_period_ns);
        release_core_reset();
      end
    join
    check(error || data == 32'(count),
          $sformatf("ERR_COUNT%0d at %0d read with rst_n falling %0.2f cycles after the setup edge: %h pslverr %0d",
                    BANK, count, delay_cycles, data, error));
    $display("ERR_COUNT%0d at %0d, rst_n falling %0.2f cycles after the setup edge: read %h pslverr %0d after %0d wait states",
             BANK, count, delay_cycles, data, error, waits);
    wait_ports_ready(edges);
    trial_failed = failures != failures_before;
  endtask

  task automatic count_reads_across_core_reset();
    bit trial_failed;
    int trials;
    int failing;

    // About 0.5 us a trial
    watchdog_ns += 50000.0;
    trials = 0;
    failing = 0;
    for (int delay = 0; delay <= 40; delay++) begin
      count_read_across_core_reset(1 + trials % 3, delay + $urandom_range(0, 999) / 1000.0, trial_failed);
      trials++;
      if (trial_failed)
        failing++;
    end
    apb_expect_write(REG_INJECT_BANKS, 32'h0000_0000, 1, "after the count reads");
    $display("core reset sweep across ERR_COUNT reads: %0d trials, %0d failing", trials, failing);
  endtask

  // Run: DR-03 (a full miss table; one set thrashed by more lines than ways) and second-review cases
  // a (two misses to one set one cycle apart while three ways wait for fills) and b (many misses to one bank)
  task automatic run_miss_table();
    logic [39:0] addr;

    set_traffic(100, 100, 6, 30);

    // Empty sets first, so that way choice starts from invalid ways
    two_misses_one_set();
    hit_on_reallocated_way();

    // Eight ports read every word of eight lines of bank 0 while the fills are held
    link_hold_fills[0] = 1;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < 8; w++)
        void'(send(p, OP_READ, make_addr(directed_tag(8, p), 2 + p, 0, w), 64'd0, 8'hFF));
    wait_cycles(200);
    link_hold_fills[0] = 0;
    wait_idle("DR-03 full miss table", 5000);

    // Eight lines of one set, every word, with stores among the reads
    link_hold_fills[0] = 1;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < 8; w++) begin
        addr = make_addr(directed_tag(9, p), 9, 0, w);
        if (w == 3)
          void'(send(p, OP_WRITE, addr, {32'(p), 32'(w)}, 8'hFF));
        else if (w == 5)
          void'(send(p, OP_ADD, addr, {32'(p), 32'(w)}, 8'hFF));
        else
          void'(send(p, OP_READ, addr, 64'd0, 8'hFF));
      end
    wait_cycles(120);
    link_hold_fills[0] = 0;
    wait_idle("DR-03 thrashed set", 5000);
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < 8; w++)
        void'(send(p, OP_READ, make_addr(directed_tag(9, p), 9, 0, w), 64'd0, 8'hFF));
    wait_idle("DR-03 thrashed set readback", 5000);

    // Second review, case a: a dirty fourth way, three ways waiting for fills, two misses one cycle apart
    void'(send(2, OP_WRITE, make_addr(directed_tag(10, 9), 20, 6, 2), 64'h0D0D_0D0D_0E0E_0E0E, 8'hFF));
    fence_all("case a setup");
    link_hold_fills[6] = 1;
    for (int k = 0; k < 3; k++)
      void'(send(0, OP_READ, make_addr(directed_tag(10, k), 20, 6, k), 64'd0, 8'hFF));
    wait_cycles(30);
    void'(send(1, OP_READ, make_addr(directed_tag(10, 4), 20, 6, 1), 64'd0, 8'hFF));
    void'(send(1, OP_READ, make_addr(directed_tag(10, 5), 20, 6, 7), 64'd0, 8'hFF));
    void'(send(1, OP_READ, make_addr(directed_tag(10, 4), 20, 6, 6), 64'd0, 8'hFF));
    void'(send(1, OP_READ, make_addr(directed_tag(10, 5), 20, 6, 0), 64'd0, 8'hFF));
    wait_cycles(60);
    link_hold_fills[6] = 0;
    wait_idle("second review case a");

    // Second review, case b: all ports miss on new lines of bank 3 at full rate
    set_traffic(100, 100, 10, 60);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 40; i++)
        void'(send(p, OP_READ, make_addr(MISS_TAG + 25'(p << 8) + 25'(i), (i * 7 + p) % 64, 3, i % 8), 64'd0, 8'hFF));
    wait_idle("second review case b", 10000);

    pseudo_lru_victim();
    miss_table_credit_overflow();
    replay_spacing();

    final_flush_and_compare();
  endtask

  // Run: shift mode through the top's pins (DR-10, second review case d), then both resets and a normal access
  task automatic run_shift();
    int  phase_count;
    bit  expected_phase;
    int  phase_highs;
    int  burst_lengths [4];
    int  capture_lengths [4];
    int  edges;
    int  serial;
    observed_t observed;

    set_traffic(100, 100, 4, 8);
    void'(send(0, OP_WRITE, make_addr(region_tag(0, 0), 3, 3, 3), 64'h5A5A_0000_FFFF_1234, 8'hFF));
    fence_all("before test mode");

    // Core clock stopped, test clock running
    clk_running = 0;
    @(negedge clk);
    test_mode_active = 1;
    tclk_running = 1;
    // In test mode the chains load the banks' registers with shift data, which the design's own
    // functional assertions do not describe.
    $assertoff;
    repeat (4)
      @(negedge tclk);
    test_mode = 1;
    scan_en = 0;
    repeat (3)
      @(negedge tclk);

    burst_lengths[0] = 40;
    burst_lengths[1] = 23;
    burst_lengths[2] = 22;
    burst_lengths[3] = 13;
    capture_lengths[0] = 1;
    capture_lengths[1] = 2;
    capture_lengths[2] = 1;
    capture_lengths[3] = 2;

    // The bench mirrors the phase count: held at 0 outside shift, counting on every tclk edge in shift.
    // scan_phase is registered, so the value loaded at one edge is seen at the next.
    phase_count = 0;
    expected_phase = 0;
    phase_highs = 0;
    for (int burst = 0; burst < 4; burst++) begin
      for (int c = 0; c < burst_lengths[burst] + capture_lengths[burst]; c++) begin
        @(negedge tclk);
        scan_en = c < burst_lengths[burst];
        // The first burst, ten pulses of every phase, is the shift-power window.
        if (burst == 0 && c == 0)
          $display("FIGURE shift_burst_start_ns %0.1f", $realtime);
        if (burst == 0 && c == burst_lengths[0])
          $display("FIGURE shift_burst_end_ns %0.1f", $realtime);
        scan_in = $urandom;
        @(posedge tclk);
        if (!(burst == 0 && c == 0))
          check(scan_phase == expected_phase,
                $sformatf("DR-10: burst %0d, tclk cycle %0d of the burst: scan_phase %0d, expected %0d", burst, c,
                          scan_phase, expected_phase));
        if (scan_phase)
          phase_highs++;
        expected_phase = test_mode && scan_en && phase_count == 0;
        phase_count = (test_mode && scan_en) ? (phase_count + 1) % 4 : 0;
      end
    end
    check(phase_highs >= 20, $sformatf("DR-10: scan_phase was high only %0d times in shift", phase_highs));

    // Leave test mode with both resets
    @(negedge tclk);
    scan_en = 0;
    rst_n = 0;
    apb_rst_n = 0;
    store_since_reset = 0;
    model.start_core_reset();
    model.apb_reset();
    repeat (8)
      @(negedge tclk);

    // A shift burst with both resets held. In reset every bank's tag walk writes its tag macros at
    // each clock edge, so the macro models see an access in shift unless the bank holds them idle.
    for (int c = 0; c < 16; c++) begin
      @(negedge tclk);
      scan_en = 1;
      scan_in = $urandom;
    end
    @(negedge tclk);
    scan_en = 0;
    repeat (4)
      @(negedge tclk);
    check(l2_macro_shift_pkg::shift_accesses == 0,
          $sformatf("%0d macro accesses while scan_en was 1, where the macros must be idle",
                    l2_macro_shift_pkg::shift_accesses));
    test_mode = 0;
    repeat (4)
      @(negedge tclk);
    tclk_running = 0;
    test_mode_active = 0;
    clk_running = 1;
    wait_cycles(10);
    $asserton;
    repeat (3)
      @(posedge pclk);
    #0.2;
    apb_rst_n = 1;
    release_core_reset();
    wait_ports_ready(edges);
    check(edges >= 64, $sformatf("ports ready %0d cycles after leaving test mode, before the 64-cycle tag walk", edges));

    // A normal access works
    apb_expect_read(REG_ID, 0, 1, "ID after test mode");
    void'(send(3, OP_READ, make_addr(region_tag(0, 0), 3, 3, 3), 64'd0, 8'hFF));
    void'(send(3, OP_WRITE, make_addr(region_tag(3, 0), 3, 3, 4), 64'h1111_2222_3333_4444, 8'hFF));
    void'(send(3, OP_ADD, make_addr(region_tag(3, 0), 3, 3, 4), {32'd1, 32'd2}, 8'hFF));
    serial = send(3, OP_READ, make_addr(region_tag(3, 0), 3, 3, 4), 64'd0, 8'hFF, CHECK_MODEL, 1);
    wait_response(serial, observed);
    wait_idle("after test mode");

    final_flush_and_compare();
  endtask

  // Run: random traffic from every port with a flush in the middle
  task automatic run_random(int cycles);
    int busy_polls;
    set_traffic(75, 85, 2, 40);
    fork
      run_random_traffic(cycles, 4);
      begin
        wait_cycles(cycles / 2);
        flush_caches("flush with traffic", busy_polls);
      end
    join
    wait_idle("random traffic");
    final_flush_and_compare();
  endtask

  // Bench state, set explicitly because gate-level runs start every variable at random
  function automatic void init_bench_state();
    model = new();
    cycle = 0;
    checks_done = 0;
    failures = 0;
    finished = 0;
    next_serial = 0;
    rsp_ready_percent = 100;
    stores_accepted = 0;
    link_ready_percent = 100;
    fill_latency_min = 4;
    fill_latency_max = 8;
    link_writes = 0;
    link_reads = 0;
    store_since_reset = 0;
    quiet_after_flush = 0;
    test_mode_active = 0;
    traffic_on = 0;
    random_atomics = 1;
    lock_holder = -1;
    lock_acquisitions = 0;
    for (int p = 0; p < PORTS; p++) begin
      outstanding[p] = 0;
      driving[p] = 0;
      responses_taken[p] = 0;
      requests_accepted[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      link_stall[b] = 0;
      link_hold_fills[b] = 0;
      fills_pending[b] = 0;
      reads_outstanding_peak[b] = 0;
    end
  endfunction

  string test_name;
  int    seed;
  int    random_cycles;

  initial begin : main
    init_bench_state();
    clk_running = 0;
    tclk_running = 0;
    rst_n = 0;
    apb_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 32'd0;
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace_on = $value$plusargs("trace_word=%h", trace_word);
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 6000;
    $display("run %s", test_name);
    power_up();
    case (test_name)
      "workload": begin
        watchdog_ns = 40000.0;
        run_workload(4000);
      end
      "perf": begin
        watchdog_ns = 20000.0;
        run_perf();
      end
      "lines": begin
        watchdog_ns = 20000.0;
        run_lines();
      end
      "atomics": begin
        watchdog_ns = 30000.0;
        run_atomics();
      end
      "inject": begin
        watchdog_ns = 90000.0;
        run_inject();
      end
      "release": begin
        watchdog_ns = 40000.0;
        run_release();
      end
      "apb": begin
        watchdog_ns = 30000.0;
        run_apb();
      end
      "resets": begin
        watchdog_ns = 60000.0;
        run_resets();
      end
      "miss_table": begin
        watchdog_ns = 40000.0;
        run_miss_table();
      end
      "shift": begin
        watchdog_ns = 20000.0;
        run_shift();
      end
      "random": begin
        watchdog_ns = 60000.0;
        run_random(random_cycles);
      end
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
