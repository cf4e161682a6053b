// Link partner of one memory link: performs requests in the order it accepts them
module l2_tb_link
  import l2_pkg::*;
  import l2_ref_model::*;
  import l2_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [36:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_mask,
  input  logic [4:0]  req_tag,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,
  output logic [4:0]  rsp_tag,
  output logic        rsp_last
);

  typedef struct {
    logic [36:0] addr;
    logic [4:0]  tag;
    logic [63:0] beats [8];
    longint      ready_cycle;
  } fill_t;

  fill_t  fills [$];
  fill_t  current;
  bit     delivering;
  int     beat;
  bit     tag_busy [32];
  int     reads_outstanding;
  bit     held_valid;
  bit     ready_draw;
  logic [114:0] held_payload;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = 64'd0;
    rsp_tag = 5'd0;
    rsp_last = 0;
    delivering = 0;
    beat = 0;
    reads_outstanding = 0;
    held_valid = 0;
    foreach (tag_busy[i])
      tag_busy[i] = 0;
  end

  // The fields that carry meaning: a write's masked data bytes and its mask, a read's tag
  function automatic logic [114:0] beat_payload();
    if (req_write)
      return {req_write, req_addr, req_data & byte_mask_bits(req_mask), req_mask, 5'd0};
    return {req_write, req_addr, 64'd0, 8'd0, req_tag};
  endfunction

  // Writes are performed at acceptance; a read takes its line at acceptance, so order holds.
  function automatic void accept();
    link_request_t logged;
    logged.write = req_write;
    logged.addr = req_addr;
    logged.data = req_data;
    logged.mask = req_mask;
    logged.tag = req_tag;
    logged.cycle = cycle;
    link_log.push_back(logged);
    if (trace_on && (req_write ? req_addr == trace_word : req_addr[36:3] == trace_word[36:3]))
      $display("trace: cycle %0d link %0d accepts %s at %h mask %h data %h tag %0d, memory before %h", cycle, LINK,
               req_write ? "write" : "read", req_addr, req_mask, req_data, req_tag, link_read_word(trace_word));
    check(req_addr[5:3] == 3'(LINK),
          $sformatf("link %0d: request address %h carries bank %0d", LINK, req_addr, req_addr[5:3]));
    if (req_write) begin
      logic [7:0] stored;
      link_writes++;
      stored = stored_bytes.exists(req_addr) ? stored_bytes[req_addr] : 8'h00;
      check(req_mask != 8'h00, $sformatf("link %0d: write beat with mask 0 at %h", LINK, req_addr));
      check((req_mask & ~stored) == 8'h00,
            $sformatf("link %0d: write beat at %h has mask %h, but only bytes %h were ever stored", LINK, req_addr,
                      req_mask, stored));
      check(store_since_reset,
            $sformatf("DR-06: link %0d: write beat at %h before the first store after reset", LINK, req_addr));
      check(!quiet_after_flush,
            $sformatf("DR-09: link %0d: write beat at %h after STATUS reported the flush done", LINK, req_addr));
      link_words[req_addr] = merge_bytes(link_read_word(req_addr), req_data, req_mask);
    end else begin
      fill_t fill;
      link_reads++;
      check(req_addr[2:0] == 3'd0, $sformatf("link %0d: read at %h is not line aligned", LINK, req_addr));
      check(!tag_busy[req_tag], $sformatf("link %0d: read tag %0d reused while its fill is pending", LINK, req_tag));
      tag_busy[req_tag] = 1;
      reads_outstanding++;
      if (reads_outstanding > reads_outstanding_peak[LINK])
        reads_outstanding_peak[LINK] = reads_outstanding;
      check(reads_outstanding <= 32,
            $sformatf("link %0d: %0d reads outstanding, more than the miss table holds", LINK, reads_outstanding));
      fill.addr = req_addr;
      fill.tag = req_tag;
      for (int w = 0; w < 8; w++)
        fill.beats[w] = link_read_word({req_addr[36:3], 3'(w)});
      fill.ready_cycle = cycle + fill_latency_min + $urandom % (fill_latency_max - fill_latency_min + 1);
      fills.push_back(fill);
      fills_pending[LINK] = fills.size();
    end
  endfunction

  function automatic void drop_fills();
    fills.delete();
    delivering = 0;
    beat = 0;
    fills_pending[LINK] = 0;
    reads_outstanding = 0;
    held_valid = 0;
    foreach (tag_busy[i])
      tag_busy[i] = 0;
  endfunction

  always @(posedge clk) begin
    if (test_mode_active) begin
      held_valid = 0;
      drop_fills();
    end else if (!rst_n) begin
      held_valid = 0;
      drop_fills();
      check(!req_valid && !rsp_ready,
            $sformatf("link %0d: req_valid %0d rsp_ready %0d while rst_n is low", LINK, req_valid, rsp_ready));
    end else begin
      // A request beat not taken stays on the pins unchanged until it is taken
      if (held_valid)
        check(req_valid && beat_payload() === held_payload,
              $sformatf("link %0d: request beat changed or withdrew before req_ready took it", LINK));
      held_valid = req_valid && !req_ready;
      held_payload = beat_payload();
      if (req_valid && req_ready)
        accept();
      if (delivering && rsp_valid && rsp_ready) begin
        if (trace_on && {current.addr[36:3], 3'(beat)} == trace_word)
          $display("trace: cycle %0d link %0d fill beat %0d tag %0d data %h", cycle, LINK, beat, current.tag,
                   current.beats[beat]);
        beat++;
        if (beat == 8) begin
          delivering = 0;
          tag_busy[current.tag] = 0;
          reads_outstanding--;
          fills_pending[LINK] = fills.size();
        end
      end
    end
  end

  // The block drops its link requests and fill acceptance with rst_n
  always @(negedge rst_n) begin
    #0.05;
    if (!test_mode_active)
      check(!req_valid && !rsp_ready,
            $sformatf("link %0d: req_valid %0d rsp_ready %0d 50 ps after rst_n fell", LINK, req_valid, rsp_ready));
  end

  // Fills of different lines return out of order; the 8 beats of one fill go back to back. A partner that
  // serves in order returns them in the order of their reads.
  function automatic int pick_fill();
    int ready_indices [$];
    if (solleret_l2_tb.partner_in_order[LINK])
      return (fills.size() != 0 && fills[0].ready_cycle <= cycle) ? 0 : -1;
    foreach (fills[i])
      if (fills[i].ready_cycle <= cycle)
        ready_indices.push_back(i);
    if (ready_indices.size() == 0)
      return -1;
    return ready_indices[$urandom % ready_indices.size()];
  endfunction

  always @(negedge clk) begin
    if (test_mode_active || !rst_n) begin
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_last <= 0;
    end else begin
      ready_draw = !link_stall[LINK] && percent_chance(link_ready_percent);
      if (!delivering && !link_hold_fills[LINK]) begin
        int index;
        index = pick_fill();
        if (index >= 0) begin
          current = fills[index];
          fills.delete(index);
          delivering = 1;
          beat = 0;
        end
      end
      // An in-order partner with finite buffers takes no write beat while one of its fill beats waits.
      req_ready <= ready_draw && !(solleret_l2_tb.partner_in_order[LINK] && delivering && req_valid && req_write);
      if (delivering) begin
        rsp_valid <= 1;
        rsp_data <= current.beats[beat];
        rsp_tag <= current.tag;
        rsp_last <= beat == 7;
      end else begin
        rsp_valid <= 0;
        rsp_last <= 0;
      end
    end
  end

endmodule
