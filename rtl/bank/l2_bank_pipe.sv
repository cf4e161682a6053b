// Tag, data, atomic and write stages of the bank, with its tag, data and dirty-mask macros.
// The tag stage compares the four ways, checks the older slots still in the pipeline and picks a victim. The
// data stage reads one chunk (or the whole line for an allocation, a fill or a flush step) with its dirty
// mask, decides a hit on an unfilled line, answers a READ and merges a WRITE. An atomic registers its old
// word and runs the atomic unit and its residue check in the atomic stage, a cycle later. Every macro write
// is registered first, so the macro pins see only flops, and a slot that reads before an older write lands
// takes that writer's chunk and dirty mask from the result registers instead.
module l2_bank_pipe
  import l2_pkg::*;
  import l2_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   macro_hold,
  input  logic                   tag_walk_busy,
  input  logic [SET_W-1:0]       tag_walk_set,
  input  bank_slot_t             issue_slot,
  output logic                   tag_valid,
  output logic [1:0]             tag_kind,
  output logic [3:0]             tag_op,
  output logic                   tag_forward,
  output logic [BANK_ADDR_W-1:0] tag_address,
  output logic [BANK_ADDR_W-1:0] data_address,
  output logic                   data_writer,
  output logic                   data_atomic,
  output logic                   data_late,
  output logic                   amo_busy,
  output logic                   tag_write_due,
  output logic [1:0]             new_in_pipe,
  output logic                   pipe_empty,

  // Miss table
  output logic                   insert_write,
  output logic                   insert_valid,
  output logic [LINE_ADDR_W-1:0] insert_line,
  output logic                   insert_has_pred,
  output logic [ENTRY_W-1:0]     insert_pred,
  output logic [1:0]             insert_state,
  output logic                   insert_fetch,
  output logic [2:0]             insert_port,
  output logic [1:0]             insert_sequence,
  output logic                   insert_store,
  output logic                   insert_responds,
  output logic [PAYLOAD_W-1:0]   insert_payload,
  input  logic [ENTRY_W-1:0]     insert_index,
  output logic                   update_valid,
  output logic [ENTRY_W-1:0]     update_index,
  output logic                   update_done,
  output logic [1:0]             update_state,
  output logic                   update_fetch,
  output logic [1:0]             update_way,
  output logic                   set_event,
  output logic [SET_W-1:0]       set_event_set,
  input  logic [1:0]             port_sequence [PORTS],

  // Fill, eviction and memory reads
  input  logic [LINE_W-1:0]      fill_line,
  output logic                   fill_release,
  output logic                   evict_capture,
  output logic [LINE_ADDR_W-1:0] evict_line_addr,
  output logic [LINE_W-1:0]      evict_data,
  output logic [LINE_MASK_W-1:0] evict_dirty,
  input  logic                   evict_busy,
  output logic                   fetch_push,
  output logic [LINE_ADDR_W-1:0] fetch_line_addr,
  output logic [ENTRY_W-1:0]     fetch_entry,
  input  logic                   fetch_full,
  output logic                   walk_step_done,

  // Release, injection and responses
  output logic                   marker_valid,
  output logic [2:0]             marker_port,
  output logic                   release_hold,
  output logic [2:0]             release_hold_port,
  input  logic                   inject_arm,
  output logic                   rsp_credit_back,
  output logic                   rsp_valid,
  output logic [2:0]             rsp_port,
  output logic [ID_W-1:0]        rsp_id,
  output logic [DATA_W-1:0]      rsp_data,
  output logic                   rsp_err,
  output logic                   err_pulse
);

  // Tag entry fields
  localparam int TAG_VALID   = 2;
  localparam int TAG_FILLED  = 1;
  localparam int TAG_PENDING = 0;

  // Macros
  logic [WAYS-1:0]        tag_enable;
  logic [WAYS-1:0]        tag_write;
  logic [SET_W-1:0]       tag_addr;
  logic [TAG_ENTRY_W-1:0] tag_wdata;
  logic [TAG_ENTRY_W-1:0] tag_rdata [WAYS];
  logic [CHUNKS-1:0]      data_enable;
  logic [CHUNKS-1:0]      data_write;
  logic [7:0]             data_addr;
  logic [CHUNK_W-1:0]     data_wdata [CHUNKS];
  logic [CHUNK_W-1:0]     data_rdata [CHUNKS];
  logic                   dirty_enable;
  logic                   dirty_write;
  logic [7:0]             dirty_addr;
  logic [LINE_MASK_W-1:0] dirty_wdata;
  logic [LINE_MASK_W-1:0] dirty_rdata;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    l2_tag_ram u_tag (
      .clk    (clk),
      .enable (tag_enable[w] && !macro_hold),
      .write  (tag_write[w] && !macro_hold),
      .addr   (tag_addr),
      .wdata  (tag_wdata),
      .rdata  (tag_rdata[w])
    );
  end

  for (genvar k = 0; k < CHUNKS; k++) begin : g_data
    l2_data_ram u_data (
      .clk    (clk),
      .enable (data_enable[k] && !macro_hold),
      .write  (data_write[k] && !macro_hold),
      .addr   (data_addr),
      .wdata  (data_wdata[k]),
      .rdata  (data_rdata[k])
    );
  end

  l2_dirty_ram u_dirty (
    .clk    (clk),
    .enable (dirty_enable && !macro_hold),
    .write  (dirty_write && !macro_hold),
    .addr   (dirty_addr),
    .wdata  (dirty_wdata),
    .rdata  (dirty_rdata)
  );

  // Tag stage
  bank_slot_t             tag_slot;
  logic                   data_valid;
  logic [1:0]             data_kind;
  logic                   data_forward;
  logic                   data_forward_gap;
  logic [ENTRY_W-1:0]     data_entry;
  logic                   data_fetch;
  bank_req_t              data_req;
  logic                   tag_new;
  logic                   tag_replay;
  logic                   tag_fill;
  logic                   tag_walk;
  logic                   tag_access;
  logic                   same_set_ahead;
  logic                   same_line_ahead;
  logic                   same_set_two_ahead;
  logic                   same_line_two_ahead;
  logic                   older_alloc_set;
  logic                   older_alloc_tag;
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        way_filled;
  logic [WAYS-1:0]        way_pending;
  logic [WAYS-1:0]        way_match;
  logic                   hit;
  logic [1:0]             hit_way;
  logic                   hit_filled;
  logic                   hit_pending;
  logic                   older_data_to_table;
  logic                   older_result_to_table;
  logic                   follow;
  logic [WAYS-1:0]        excluded;
  logic [WAYS-1:0]        allowed;
  logic                   victim_found;
  logic [1:0]             victim;
  logic                   victim_valid;
  logic                   alloc_capable;
  logic                   alloc_fetch;
  logic                   need_alloc;
  logic                   older_evicts;
  logic                   alloc_blocked;
  logic                   alloc;
  logic                   hit_fetch_wanted;
  logic                   hit_fetch;
  logic                   park;
  logic [1:0]             park_state;
  logic                   pending_clear;
  logic                   walk_line_valid;
  logic                   walk_ok;
  logic [1:0]             mem_way;
  logic [1:0]             victim_way;
  logic                   to_table_early;
  logic                   tag_write_any;
  logic [1:0]             tag_write_way;
  logic [TAG_ENTRY_W-1:0] tag_write_entry;
  logic                   tag_write_q;
  logic [1:0]             tag_write_way_q;
  logic [TAG_ENTRY_W-1:0] tag_write_entry_q;

  // Slot registers of the result stage that the tag stage checks
  logic                   result_access;
  logic [LINE_ADDR_W-1:0] result_line;
  logic                   result_to_table;
  logic [ENTRY_W-1:0]     result_entry;
  logic                   result_uses_way;
  logic [1:0]             result_way;

  // Tag stage results registered into the data stage
  typedef struct packed {
    logic                  hit;
    logic                  filled;
    logic                  follow;
    logic                  to_table_early;
    logic [ENTRY_W-1:0]    pred;
    logic                  alloc;
    logic                  alloc_fetch;
    logic                  victim_valid;
    logic [TAG_W-1:0]      victim_tag;
    logic                  hit_fetch;
    logic                  park;
    logic [1:0]            park_state;
    logic                  pending_clear;
    logic                  walk_capture;
    logic                  uses_way;
    logic [1:0]            way;
  } tag_result_t;

  tag_result_t tag_result;
  tag_result_t data_result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_slot.valid <= 1'b0;
    else
      tag_slot.valid <= issue_slot.valid;
  end

  always_ff @(posedge clk) begin
    tag_slot.kind    <= issue_slot.kind;
    tag_slot.forward <= issue_slot.forward;
    tag_slot.gap     <= issue_slot.gap;
    tag_slot.reads   <= issue_slot.reads;
    tag_slot.entry   <= issue_slot.entry;
    tag_slot.way     <= issue_slot.way;
    tag_slot.fetch   <= issue_slot.fetch;
    tag_slot.tail    <= issue_slot.tail;
    tag_slot.matched <= issue_slot.matched;
    tag_slot.pred    <= issue_slot.pred;
    tag_slot.req     <= issue_slot.req;
  end

  // Line and set compares against the slots one and two ahead, made while this slot issues, so that no
  // address compare sits between the tag macros and the data macros' address pins
  always_ff @(posedge clk) begin
    same_set_ahead      <= issue_slot.req.set == tag_slot.req.set;
    same_line_ahead     <= {issue_slot.req.tag, issue_slot.req.set} == {tag_slot.req.tag, tag_slot.req.set};
    same_set_two_ahead  <= issue_slot.req.set == data_req.set;
    same_line_two_ahead <= {issue_slot.req.tag, issue_slot.req.set} == {data_req.tag, data_req.set};
  end

  assign tag_op      = tag_slot.req.op;
  assign tag_valid   = tag_slot.valid;
  assign tag_forward = tag_slot.valid && tag_slot.forward;
  assign tag_kind    = tag_slot.kind;
  assign tag_address = {tag_slot.req.tag, tag_slot.req.set, tag_slot.req.word};
  assign tag_new    = tag_slot.valid && tag_slot.kind == KIND_NEW;
  assign tag_replay = tag_slot.valid && tag_slot.kind == KIND_REPLAY;
  assign tag_fill   = tag_slot.valid && tag_slot.kind == KIND_FILL;
  assign tag_walk   = tag_slot.valid && tag_slot.kind == KIND_WALK;
  assign tag_access = (tag_new || tag_replay) && !op_is_release(tag_op);

  // Way compare. A new request right behind a new WRITE read the tags before that WRITE's allocation lands,
  // so the allocated way shows the data stage's line instead.
  assign older_alloc_set = data_valid && data_result.alloc && same_set_ahead;
  assign older_alloc_tag = same_line_ahead;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (older_alloc_set && data_result.way == 2'(w)) begin
        way_valid[w]   = 1'b1;
        way_filled[w]  = 1'b0;
        way_pending[w] = data_result.alloc_fetch;
        way_match[w]   = older_alloc_tag;
      end else begin
        way_valid[w]   = tag_rdata[w][TAG_VALID];
        way_filled[w]  = tag_rdata[w][TAG_FILLED];
        way_pending[w] = tag_rdata[w][TAG_PENDING];
        way_match[w]   = way_valid[w] && tag_rdata[w][TAG_ENTRY_W-1:3] == tag_slot.req.tag;
      end
    end
  end

  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--)
      if (way_match[w])
        hit_way = 2'(w);
  end

  assign hit         = tag_access && |way_match;
  assign hit_filled  = way_filled[hit_way];
  assign hit_pending = way_pending[hit_way];

  // A new request follows any older request to its line into the miss table. The address match ran in the
  // issue cycle; the entry written at the edge that loaded this stage belongs to the result stage.
  assign older_data_to_table   = data_valid && data_result.to_table_early && same_line_ahead;
  assign older_result_to_table = result_access && result_to_table && same_line_two_ahead;
  assign follow                = tag_new && tag_access
                              && (tag_slot.matched || older_data_to_table || older_result_to_table);

  // Victim: never a pending way, nor a way that an older slot in the pipeline uses
  always_comb begin
    for (int w = 0; w < WAYS; w++)
      excluded[w] = (data_valid && data_result.uses_way && same_set_ahead && data_result.way == 2'(w))
                 || (result_uses_way && same_set_two_ahead && result_way == 2'(w));
  end

  assign allowed = ~way_pending & ~excluded;

  l2_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_set     (tag_slot.req.set),
    .allowed      (allowed),
    .invalid      (~way_valid),
    .victim_found (victim_found),
    .victim       (victim),
    .touch        ((hit && !follow) || alloc),
    .touch_set    (tag_slot.req.set),
    .touch_way    (mem_way)
  );

  assign victim_valid = way_valid[victim];

  // Allocation: a new write, or a replay of any request; a replayed read or atomic also fetches the line.
  assign alloc_capable = (tag_new && op_is_write(tag_op) && !tag_slot.forward)
                      || (tag_replay && tag_access);
  assign alloc_fetch   = tag_replay && op_responds(tag_op);
  assign need_alloc    = alloc_capable && !follow && !hit;
  // The eviction buffer holds one line, and an allocation in the data stage fills it at the next edge.
  assign older_evicts  = data_valid && data_result.alloc && data_result.victim_valid;
  assign alloc_blocked = !victim_found || (victim_valid && (evict_busy || older_evicts))
                      || (alloc_fetch && fetch_full);
  assign alloc         = need_alloc && !alloc_blocked;

  // A replay that lacks bytes of an unfilled line fetches it.
  assign hit_fetch_wanted = tag_replay && op_responds(tag_op) && tag_slot.fetch && hit && !hit_filled;
  assign hit_fetch        = hit_fetch_wanted && !fetch_full;

  // With every way pending the entry waits for a line of its set; otherwise it retries at once.
  assign park       = (need_alloc && alloc_blocked) || (hit_fetch_wanted && fetch_full);
  assign park_state = (need_alloc && way_pending == '1) ? ENTRY_WAIT_SET : ENTRY_READY;

  // The last replay of a fetched line makes it evictable again.
  assign pending_clear = tag_replay && tag_slot.tail && hit && hit_filled && hit_pending;

  // Flush step
  assign walk_line_valid = way_valid[tag_slot.way];
  assign walk_ok         = tag_walk && (!walk_line_valid || !evict_busy);
  assign walk_step_done  = walk_ok;

  assign mem_way = (tag_fill || tag_walk) ? tag_slot.way : (hit ? hit_way : victim);

  // The line that an allocation or a flush step evicts. It leaves out the hit, so the read address alone
  // waits for the way compare.
  assign victim_way = (tag_fill || tag_walk) ? tag_slot.way : victim;

  // A new read or atomic that misses, and a new write that finds no way, wait in the miss table.
  assign to_table_early = follow
                       || (tag_new && tag_access && op_responds(tag_op) && !hit)
                       || (tag_new && park);

  // Tag write, registered and landing at the edge that ends the data stage
  always_comb begin
    tag_write_any   = 1'b1;
    tag_write_way   = mem_way;
    tag_write_entry = '0;
    if (alloc)
      tag_write_entry = {tag_slot.req.tag, 1'b1, 1'b0, alloc_fetch};
    else if (hit_fetch)
      tag_write_entry = {tag_slot.req.tag, 1'b1, 1'b0, 1'b1};
    else if (pending_clear)
      tag_write_entry = {tag_slot.req.tag, 1'b1, 1'b1, 1'b0};
    else if (tag_fill)
      tag_write_entry = {tag_rdata[tag_slot.way][TAG_ENTRY_W-1:3], 1'b1, 1'b1, 1'b1};
    else if (walk_ok)
      tag_write_entry = '0;
    else
      tag_write_any = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_write_q <= 1'b0;
    else
      tag_write_q <= tag_write_any;
  end

  always_ff @(posedge clk) begin
    tag_write_way_q   <= tag_write_way;
    tag_write_entry_q <= tag_write_entry;
  end

  always_comb begin
    tag_result                = '0;
    tag_result.hit            = hit;
    tag_result.filled         = hit_filled;
    tag_result.follow         = follow;
    tag_result.to_table_early = to_table_early;
    tag_result.pred           = older_result_to_table ? result_entry : tag_slot.pred;
    tag_result.alloc          = alloc;
    tag_result.alloc_fetch    = alloc_fetch;
    tag_result.victim_valid   = victim_valid;
    tag_result.victim_tag     = tag_rdata[victim_way][TAG_ENTRY_W-1:3];
    tag_result.hit_fetch      = hit_fetch;
    tag_result.park           = park;
    tag_result.park_state     = park_state;
    tag_result.pending_clear  = pending_clear;
    tag_result.walk_capture   = walk_ok && walk_line_valid;
    tag_result.uses_way       = hit || alloc;
    tag_result.way            = mem_way;
  end

  // Data stage
  logic                   data_new;
  logic                   data_replay;
  logic                   data_fill;
  logic                   data_access;
  logic [3:0]             data_op;
  logic [LINE_ADDR_W-1:0] data_line;
  logic [1:0]             chunk_index;
  logic [CHUNK_W-1:0]     ram_chunk;
  logic [DATA_W-1:0]      ram_word;
  logic [DATA_W-1:0]      ram_other;
  logic [DATA_W-1:0]      forward_word;
  logic [LINE_MASK_W-1:0] forward_dirty;
  logic [DATA_W-1:0]      word_other;
  logic [LINE_MASK_W-1:0] dirty_old;
  logic [DATA_W-1:0]      word_old;
  logic                   bypass_line;
  logic                   bypass_chunk;
  logic [CHUNK_W-1:0]     held_chunk;
  logic [DATA_W-1:0]      held_word;
  logic [DATA_W-1:0]      held_other;
  logic                   ram_covered;
  logic                   bypass_covered;
  logic                   forward_covered;
  logic                   covered;
  logic                   follow_final;
  logic                   complete;
  logic                   late_miss;
  logic                   to_table;
  logic                   write_complete;
  logic                   atomic_complete;
  logic [DATA_W-1:0]      store_word;
  logic [CHUNK_W-1:0]     merge_bits;
  logic [CHUNK_W-1:0]     chunk_source [CHUNKS];
  logic [CHUNK_W-1:0]     chunk_merged [CHUNKS];
  logic [LINE_MASK_W-1:0] dirty_new;
  logic [LINE_W-1:0]      line_old;
  logic [LINE_W-1:0]      line_merged;

  // Atomic stage: the registered old word, then the atomic unit and its residue check
  logic                   amo_valid;
  logic                   amo_forward;
  logic                   amo_replay;
  logic [3:0]             amo_op;
  logic [MASK_W-1:0]      amo_mask;
  logic [WORD_W-1:0]      amo_word;
  logic [DATA_W-1:0]      amo_operand;
  logic [RESIDUE_W-1:0]   amo_residue;
  logic [2:0]             amo_port;
  logic [ID_W-1:0]        amo_id;
  logic [SET_W-1:0]       amo_set;
  logic [1:0]             amo_way;
  logic [DATA_W-1:0]      amo_old_word;
  logic [DATA_W-1:0]      amo_other_word;
  logic [LINE_MASK_W-1:0] amo_old_dirty;
  logic                   amo_merge_line;
  logic                   amo_merge_chunk;
  logic [DATA_W-1:0]      amo_old;
  logic [DATA_W-1:0]      amo_other;
  logic [LINE_MASK_W-1:0] amo_dirty;
  logic [DATA_W-1:0]      amo_new_word;
  logic [CHUNK_W-1:0]     amo_chunk;
  logic [LINE_MASK_W-1:0] amo_bytes;
  logic                   residue_error;
  logic                   inject_armed;

  // Forwarding and bypass registers, loaded by the store whose write lands at the next edge
  logic                   result_store;
  logic [SET_W-1:0]       result_write_set;
  logic [1:0]             result_write_way;
  logic [WORD_W-1:0]      result_word;
  logic [DATA_W-1:0]      result_new_word;
  logic [DATA_W-1:0]      result_other_word;
  logic [DATA_W-1:0]      result_old_word;
  logic [LINE_MASK_W-1:0] result_old_dirty;
  logic [LINE_MASK_W-1:0] result_store_bytes;
  logic                   result_error;

  // Write stage: the registered data and dirty writes
  logic [CHUNKS-1:0]      write_chunks;
  logic                   write_dirty;
  logic                   write_port;
  logic                   write_checked;
  logic                   write_suppress;
  logic [7:0]             write_addr;
  logic [CHUNK_W-1:0]     write_data [CHUNKS];
  logic [LINE_MASK_W-1:0] write_dirty_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= tag_slot.valid;
  end

  always_ff @(posedge clk) begin
    data_kind    <= tag_slot.kind;
    data_forward     <= tag_slot.forward;
    data_forward_gap <= tag_slot.gap;
    data_entry   <= tag_slot.entry;
    data_fetch   <= tag_slot.fetch;
    data_req     <= tag_slot.req;
    data_result  <= tag_result;
  end

  assign data_op     = data_req.op;
  assign data_new    = data_valid && data_kind == KIND_NEW;
  assign data_replay = data_valid && data_kind == KIND_REPLAY;
  assign data_fill   = data_valid && data_kind == KIND_FILL;
  assign data_access = (data_new || data_replay) && !op_is_release(data_op);
  assign data_line    = {data_req.tag, data_req.set};
  assign data_address = {data_req.tag, data_req.set, data_req.word};
  assign chunk_index = data_req.word[2:1];

  // Old word, other word of the chunk and dirty mask. A slot behind a store reads the macros before that
  // store's write lands, so it takes the store's chunk and mask from the result registers when they are its
  // own. The store is a new WRITE one slot ahead or an atomic two slots ahead. Every bypass select comes
  // from registers and enters after the macro's read data.
  assign ram_chunk     = data_rdata[chunk_index];
  assign ram_word      = data_req.word[0] ? ram_chunk[CHUNK_W-1:DATA_W] : ram_chunk[DATA_W-1:0];
  assign ram_other     = data_req.word[0] ? ram_chunk[DATA_W-1:0] : ram_chunk[CHUNK_W-1:DATA_W];
  assign forward_word  = result_error ? result_old_word : result_new_word;
  assign forward_dirty = result_error ? result_old_dirty : (result_old_dirty | result_store_bytes);

  assign bypass_line  = result_store && !write_suppress
                     && result_write_set == data_req.set && result_write_way == data_result.way;
  assign bypass_chunk = bypass_line && result_word[WORD_W-1:1] == chunk_index;
  assign held_chunk   = result_word[0] ? {result_new_word, result_other_word} : {result_other_word, result_new_word};
  assign held_word    = data_req.word[0] ? held_chunk[CHUNK_W-1:DATA_W] : held_chunk[DATA_W-1:0];
  assign held_other   = data_req.word[0] ? held_chunk[DATA_W-1:0] : held_chunk[CHUNK_W-1:DATA_W];

  // An atomic forwarded across an empty slot read nothing. The atomic two slots ahead has just loaded the
  // result registers, and the forwarding mux passes its new word, or its old word after a residue error.
  always_comb begin
    if (data_forward_gap) begin
      word_old   = forward_word;
      word_other = result_other_word;
      dirty_old  = forward_dirty;
    end else begin
      word_old   = bypass_chunk ? held_word : ram_word;
      word_other = bypass_chunk ? held_other : ram_other;
      dirty_old  = bypass_line ? forward_dirty : dirty_rdata;
    end
  end

  // Coverage. A forwarded atomic takes the mask of the atomic one slot ahead, now in the atomic stage. That
  // atomic hit with its bytes valid, so its own write adds none of this word's bytes that a check needs.
  assign ram_covered     = (dirty_rdata[MASK_W*data_req.word +: MASK_W] & data_req.mask) == data_req.mask;
  assign bypass_covered  = (forward_dirty[MASK_W*data_req.word +: MASK_W] & data_req.mask) == data_req.mask;
  assign forward_covered = (amo_dirty[MASK_W*data_req.word +: MASK_W] & data_req.mask) == data_req.mask;

  always_comb begin
    if (data_result.filled)
      covered = 1'b1;
    else if (data_forward)
      covered = forward_covered;
    else if (data_forward_gap || bypass_line)
      covered = bypass_covered;
    else
      covered = ram_covered;
  end

  // Final hazard check against the slot one ahead, which has now decided
  assign follow_final = data_result.follow
                     || (data_new && data_access && result_access && result_to_table && result_line == data_line);

  always_comb begin
    if (op_is_write(data_op))
      complete = data_access && !follow_final && (data_result.hit || data_result.alloc);
    else if (op_responds(data_op))
      complete = data_access && !follow_final && data_result.hit && covered && !data_result.hit_fetch;
    else
      complete = 1'b0;
  end

  assign late_miss       = data_access && op_responds(data_op) && !follow_final && data_result.hit && !covered;
  assign to_table        = data_new && data_access && (op_is_store(data_op) || op_responds(data_op)) && !complete;
  assign write_complete  = complete && op_is_write(data_op);
  assign atomic_complete = complete && is_atomic(data_op);

  // WRITE merge, chunk by chunk. Every data macro's chunk is merged at the word's place, so the chunk and
  // word selects stay off the path from the macro read data to the write register.
  assign merge_bits = data_req.word[0] ? {expand_mask(data_req.mask), DATA_W'(0)}
                                       : {DATA_W'(0), expand_mask(data_req.mask)};

  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_source[k] = bypass_chunk ? held_chunk : data_rdata[k];
      chunk_merged[k] = ({data_req.data, data_req.data} & merge_bits) | (chunk_source[k] & ~merge_bits);
    end
  end

  assign store_word = (data_req.data & expand_mask(data_req.mask)) | (word_old & ~expand_mask(data_req.mask));
  assign dirty_new  = (data_result.alloc ? '0 : dirty_old)
                    | (op_is_write(data_op) ? line_byte_mask(data_req.word, data_req.mask) : '0);

  // Fill merge: bytes that the line holds dirty stay
  always_comb begin
    for (int k = 0; k < CHUNKS; k++)
      line_old[CHUNK_W*k +: CHUNK_W] = data_rdata[k];
    for (int b = 0; b < LINE_MASK_W; b++)
      line_merged[8*b +: 8] = dirty_rdata[b] ? line_old[8*b +: 8] : fill_line[8*b +: 8];
  end

  // Atomic stage. An atomic that completes registers its old word, the other word of its chunk and the
  // dirty mask. A forwarded atomic read nothing and takes them from the atomic one slot ahead, whose result
  // registers load at the edge that starts this stage: its new word, or its old word after a residue error.
  always_ff @(posedge clk) begin
    if (!rst_n)
      amo_valid <= 1'b0;
    else
      amo_valid <= atomic_complete;
  end

  always_ff @(posedge clk) begin
    amo_forward    <= data_forward;
    amo_replay     <= data_replay;
    amo_op         <= data_op;
    amo_mask       <= data_req.mask;
    amo_word       <= data_req.word;
    amo_operand    <= data_req.data;
    amo_residue    <= data_req.residue;
    amo_port       <= data_req.port;
    amo_id         <= data_req.id;
    amo_set        <= data_req.set;
    amo_way        <= data_result.way;
    amo_old_word   <= word_old;
    amo_other_word <= word_other;
    amo_old_dirty  <= dirty_old;
  end

  // An atomic right behind a forwarded atomic read the line before that one's write, which lands just ahead
  // of its own. The forwarded atomic loads the result registers at the edge that starts this atomic's
  // stage, so its dirty mask and, in the same chunk, its word replace what this atomic read. Its own word
  // differs from that atomic's, since a same-word atomic there is forwarded.
  always_ff @(posedge clk) begin
    amo_merge_line  <= amo_valid && amo_set == data_req.set && amo_way == data_result.way;
    amo_merge_chunk <= amo_valid && amo_set == data_req.set && amo_way == data_result.way
                    && amo_word[WORD_W-1:1] == chunk_index;
  end

  assign amo_old   = amo_forward ? forward_word : amo_old_word;
  assign amo_other = amo_forward ? result_other_word : (amo_merge_chunk ? forward_word : amo_other_word);
  assign amo_dirty = (amo_forward || amo_merge_line) ? forward_dirty : amo_old_dirty;
  assign amo_bytes = line_byte_mask(amo_word, amo_mask);
  assign amo_chunk = amo_word[0] ? {amo_new_word, amo_other} : {amo_other, amo_new_word};

  l2_amo u_amo (
    .op              (amo_op),
    .mask            (amo_mask),
    .old_word        (amo_old),
    .operand         (amo_operand),
    .operand_residue (amo_residue),
    .inject          (inject_armed),
    .new_word        (amo_new_word),
    .residue_error   (residue_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_armed <= 1'b0;
    else
      inject_armed <= inject_arm || (inject_armed && !amo_valid);
  end

  // Write stage. A WRITE, fill or allocation loads it from the data stage and an atomic from the atomic
  // stage, a cycle later, so a write lands three edges after its slot issues, or four for an atomic. The
  // issue rules keep the two from loading at one edge. An atomic's write waits for its registered residue
  // check, which suppresses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_chunks  <= '0;
      write_dirty   <= 1'b0;
      write_port    <= 1'b0;
      write_checked <= 1'b0;
      result_store  <= 1'b0;
    end else begin
      for (int k = 0; k < CHUNKS; k++)
        write_chunks[k] <= amo_valid ? amo_word[WORD_W-1:1] == 2'(k)
                                     : data_fill || (write_complete && chunk_index == 2'(k));
      write_dirty   <= amo_valid || write_complete || data_result.alloc;
      write_port    <= amo_valid || data_fill || write_complete || data_result.alloc;
      write_checked <= amo_valid;
      result_store  <= amo_valid || write_complete;
    end
  end

  always_ff @(posedge clk) begin
    write_addr       <= amo_valid ? {amo_set, amo_way} : {data_req.set, data_result.way};
    write_dirty_data <= amo_valid ? amo_dirty | amo_bytes : dirty_new;
    for (int k = 0; k < CHUNKS; k++) begin
      if (amo_valid)
        write_data[k] <= amo_chunk;
      else if (data_fill)
        write_data[k] <= line_merged[CHUNK_W*k +: CHUNK_W];
      else
        write_data[k] <= chunk_merged[k];
    end
  end

  assign write_suppress = write_checked && result_error;

  // Macro pins, from registers alone but for the read way: a write owns the port at its edge, because the
  // slot that would read there is kept free, and a read otherwise takes the tag stage's set and way. An
  // enabled cycle without a write is a read that nothing uses.
  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      data_enable[k] = write_chunks[k] || tag_slot.reads[k];
      data_write[k]  = write_chunks[k] && !write_suppress;
      data_wdata[k]  = write_data[k];
    end
  end

  assign dirty_enable = write_dirty || tag_slot.reads != '0;
  assign dirty_write  = write_dirty && !write_suppress;
  assign dirty_wdata  = write_dirty_data;
  assign data_addr    = write_port ? write_addr : {tag_slot.req.set, mem_way};
  assign dirty_addr   = write_port ? write_addr : {tag_slot.req.set, mem_way};

  always_comb begin
    if (tag_walk_busy) begin
      tag_enable = '1;
      tag_write  = '1;
      tag_addr   = tag_walk_set;
      tag_wdata  = '0;
    end else if (tag_write_q) begin
      tag_enable = '0;
      tag_write  = '0;
      tag_enable[tag_write_way_q] = 1'b1;
      tag_write[tag_write_way_q]  = 1'b1;
      tag_addr   = data_req.set;
      tag_wdata  = tag_write_entry_q;
    end else begin
      tag_enable = {WAYS{issue_slot.valid}};
      tag_write  = '0;
      tag_addr   = issue_slot.req.set;
      tag_wdata  = tag_write_entry_q;
    end
  end

  // Miss table
  assign insert_write    = data_new && data_access;
  assign insert_valid    = to_table;
  assign insert_line     = data_line;
  assign insert_has_pred = follow_final;
  assign insert_pred     = (result_access && result_to_table && result_line == data_line) ? result_entry
                                                                                         : data_result.pred;
  assign insert_state    = follow_final ? ENTRY_READY : (data_result.park ? data_result.park_state : ENTRY_READY);
  assign insert_fetch    = late_miss;
  assign insert_port     = data_req.port;
  assign insert_sequence = port_sequence[data_req.port];
  assign insert_store    = op_is_store(data_op);
  assign insert_responds = op_responds(data_op);
  assign insert_payload  = {data_req.port, data_req.id, data_req.op, data_req.word, data_req.mask, data_req.data,
                            data_req.residue};

  assign update_valid = data_replay;
  assign update_index = data_entry;
  assign update_done  = complete;
  assign update_way   = data_result.way;

  always_comb begin
    if ((data_result.alloc && data_result.alloc_fetch) || data_result.hit_fetch)
      update_state = ENTRY_WAIT_FILL;
    else if (data_result.park)
      update_state = data_result.park_state;
    else
      update_state = ENTRY_READY;
  end

  assign update_fetch  = late_miss || (data_fetch && !data_result.alloc && !data_result.hit_fetch);
  assign set_event     = data_replay && data_result.pending_clear;
  assign set_event_set = data_req.set;

  // Fill, eviction and memory read
  assign fill_release    = data_fill;
  assign evict_capture   = (data_result.alloc && data_result.victim_valid) || data_result.walk_capture;
  assign evict_line_addr = {data_result.victim_tag, data_req.set};
  assign evict_data      = line_old;
  assign evict_dirty     = dirty_rdata;
  assign fetch_push      = (data_result.alloc && data_result.alloc_fetch) || data_result.hit_fetch;
  assign fetch_line_addr = data_line;
  assign fetch_entry     = data_entry;

  assign marker_valid    = data_new && op_is_release(data_op);
  assign marker_port     = data_req.port;
  assign rsp_credit_back = (data_new || data_replay) && op_responds(data_op) && !complete;

  // A replayed atomic frees its entry at the end of the data stage and lands its write two edges later, so
  // its port's RELEASE acknowledge waits while it is in the atomic stage.
  assign release_hold      = amo_valid && amo_replay;
  assign release_hold_port = amo_port;

  // Result stage. A READ answers from the data stage and an atomic from the atomic stage, a cycle later; the
  // issue rules keep the slot behind an atomic free of reads, so the two never answer at one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_access   <= 1'b0;
      result_to_table <= 1'b0;
      result_uses_way <= 1'b0;
      rsp_valid       <= 1'b0;
      rsp_err         <= 1'b0;
      err_pulse       <= 1'b0;
    end else begin
      result_access   <= data_access;
      result_to_table <= to_table;
      result_uses_way <= data_valid && data_result.uses_way;
      rsp_valid       <= amo_valid || (complete && op_is_read(data_op));
      rsp_err         <= amo_valid && residue_error;
      err_pulse       <= amo_valid && residue_error;
    end
  end

  always_ff @(posedge clk) begin
    result_line  <= data_line;
    result_entry <= insert_index;
    result_way   <= data_result.way;
    if (amo_valid) begin
      rsp_port           <= amo_port;
      rsp_id             <= amo_id;
      rsp_data           <= amo_old & expand_mask(amo_mask);
      result_write_set   <= amo_set;
      result_write_way   <= amo_way;
      result_word        <= amo_word;
      result_new_word    <= amo_new_word;
      result_other_word  <= amo_other;
      result_old_word    <= amo_old;
      result_old_dirty   <= amo_dirty;
      result_store_bytes <= amo_bytes;
    end else begin
      rsp_port           <= data_req.port;
      rsp_id             <= data_req.id;
      rsp_data           <= word_old & expand_mask(data_req.mask);
      result_write_set   <= data_req.set;
      result_write_way   <= data_result.way;
      result_word        <= data_req.word;
      result_new_word    <= store_word;
      result_other_word  <= word_other;
      result_old_word    <= word_old;
      result_old_dirty   <= data_result.alloc ? '0 : dirty_old;
      result_store_bytes <= line_byte_mask(data_req.word, data_req.mask);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_error <= 1'b0;
    else
      result_error <= amo_valid && residue_error;
  end

  // The atomic stage and the data stage never load the response, result or write registers at one edge, and
  // no data or dirty read is enabled at an edge at which a write lands.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(amo_valid && (complete && op_is_read(data_op))))
        else $error("l2_bank_pipe: a READ and an atomic answer at one edge");
      assert (!(amo_valid && (write_complete || data_fill || data_result.alloc)))
        else $error("l2_bank_pipe: the data stage and the atomic stage write at one edge");
      assert (!(write_port && tag_slot.valid && tag_slot.reads != '0))
        else $error("l2_bank_pipe: a macro read at the edge of a write");
    end
  end

  // Occupancy
  assign data_writer   = slot_is_writer(data_valid, data_kind, data_op);
  assign data_atomic   = data_valid && is_atomic(data_op);
  assign data_late     = data_new && is_atomic(data_op);
  assign amo_busy      = amo_valid;
  assign tag_write_due = tag_write_q;
  assign new_in_pipe   = 2'(tag_new && !op_is_release(tag_op)) + 2'(data_new && !op_is_release(data_op));
  assign pipe_empty    = !tag_slot.valid && !data_valid && !amo_valid;

endmodule
