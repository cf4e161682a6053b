// Bank partition: one 16 KB four-way bank with its miss table, atomic unit and memory link
module l2_bank
  import l2_pkg::*;
  import l2_bank_pkg::*;
#(
  parameter int MT_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,            // synchronous, active low, already synchronized by the top
  input  logic [2:0]             bank_id,          // strapped by the top

  // Requests from the crossbar, one credit returned per req_credit pulse
  input  logic                   req_valid,
  input  logic [2:0]             req_port,
  input  logic [3:0]             req_op,
  input  logic [BANK_ADDR_W-1:0] req_addr,         // {tag, set, word} = {addr[39:15], addr[14:9], addr[5:3]}
  input  logic [DATA_W-1:0]      req_data,
  input  logic [MASK_W-1:0]      req_mask,
  input  logic [ID_W-1:0]        req_id,
  input  logic [RESIDUE_W-1:0]   req_residue,      // [1:0] = data[31:0] mod 3, [3:2] = data[63:32] mod 3
  output logic                   req_credit,

  // Responses to the response crossbar, one credit received per rsp_credit pulse
  output logic                   rsp_valid,
  output logic [2:0]             rsp_port,
  output logic [ID_W-1:0]        rsp_id,
  output logic [DATA_W-1:0]      rsp_data,
  output logic                   rsp_err,
  input  logic                   rsp_credit,

  // Memory link requests to the link stage, one credit received per mem_req_credit pulse
  output logic                   mem_req_valid,
  output logic                   mem_req_write,
  output logic [LINK_ADDR_W-1:0] mem_req_addr,
  output logic [DATA_W-1:0]      mem_req_data,
  output logic [MASK_W-1:0]      mem_req_mask,
  output logic [LINK_TAG_W-1:0]  mem_req_tag,
  input  logic                   mem_req_credit,

  // Fill beats from the link stage, one credit returned per fill_credit pulse
  input  logic                   fill_valid,
  input  logic [DATA_W-1:0]      fill_data,
  input  logic [LINK_TAG_W-1:0]  fill_tag,
  input  logic                   fill_last,
  output logic                   fill_credit,

  // Release, error, flush and injection
  output logic [PORTS-1:0]       rel_ack,          // one pulse per RELEASE marker, a bit a port
  output logic                   err_pulse,        // one pulse per residue mismatch
  input  logic                   flush_start,      // one-cycle pulse
  output logic                   flush_busy,       // high from the cycle after flush_start until every link credit is back
  input  logic                   inject_arm,       // one-cycle pulse: flip one adder output bit on the next atomic

  // Test
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out          // tied low here; chains are stitched after placement

);

  // Macros idle in shift. The register keeps every port path away from the macro pins. Scan insertion must
  // leave it out of the chains, or shift data would reach the macro enables.
  logic macro_hold;

  always_ff @(posedge clk) begin
    macro_hold <= scan_en;
  end

  assign scan_out = '0;

  // Reset walk
  logic             tag_walk_busy;
  logic [SET_W-1:0] tag_walk_set;

  l2_tag_walk u_tag_walk (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (tag_walk_busy),
    .set   (tag_walk_set)
  );

  // Input queue
  bank_req_t  req_in;
  bank_req_t  head;
  logic       head_valid;
  logic       pop;

  assign req_in = '{
    port:    req_port,
    op:      req_op,
    tag:     req_addr[BANK_ADDR_W-1:SET_W+WORD_W],
    set:     req_addr[SET_W+WORD_W-1:WORD_W],
    word:    req_addr[WORD_W-1:0],
    mask:    req_mask,
    data:    req_data,
    id:      req_id,
    residue: req_residue
  };

  l2_bank_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .credits_enable (!tag_walk_busy),
    .req_valid      (req_valid),
    .req_in         (req_in),
    .req_credit     (req_credit),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (pop)
  );

  // Miss table
  logic                   lookup_match;
  logic [ENTRY_W-1:0]     lookup_tail;
  logic                   insert_write;
  logic                   insert_valid;
  logic [LINE_ADDR_W-1:0] insert_line;
  logic                   insert_has_pred;
  logic [ENTRY_W-1:0]     insert_pred;
  logic [1:0]             insert_state;
  logic                   insert_fetch;
  logic [2:0]             insert_port;
  logic [1:0]             insert_sequence;
  logic                   insert_store;
  logic                   insert_responds;
  logic [PAYLOAD_W-1:0]   insert_payload;
  logic [ENTRY_W-1:0]     insert_index;
  logic [ENTRY_W:0]       free_entries;
  logic                   update_valid;
  logic [ENTRY_W-1:0]     update_index;
  logic                   update_done;
  logic [1:0]             update_state;
  logic                   update_fetch;
  logic [1:0]             update_way;
  logic                   set_event;
  logic [SET_W-1:0]       set_event_set;
  logic                   candidate_valid;
  logic                   candidate_responds;
  logic                   stage;
  logic                   staged_valid;
  logic [ENTRY_W-1:0]     staged_index;
  logic [LINE_ADDR_W-1:0] staged_line;
  logic                   staged_fetch;
  logic                   staged_tail;
  logic [PAYLOAD_W-1:0]   staged_payload;
  logic [SET_W-1:0]       fill_set;
  logic [1:0]             fill_way;
  logic                   table_empty;
  logic [MT_DEPTH-1:0]    release_store;
  logic [2:0]             release_port [MT_DEPTH];
  logic [1:0]             release_sequence [MT_DEPTH];
  logic [1:0]             port_sequence [PORTS];

  // Fill, eviction and link
  logic                   fill_ready;
  logic [ENTRY_W-1:0]     fill_entry;
  logic [LINE_W-1:0]      fill_line;
  logic                   fill_idle;
  logic                   fill_release;
  logic                   evict_capture;
  logic [LINE_ADDR_W-1:0] evict_line_addr;
  logic [LINE_W-1:0]      evict_data;
  logic [LINE_MASK_W-1:0] evict_dirty;
  logic                   evict_busy;
  logic                   fetch_push;
  logic [LINE_ADDR_W-1:0] fetch_line_addr;
  logic [ENTRY_W-1:0]     fetch_entry;
  logic                   fetch_full;
  logic                   link_idle;

  // Pipeline
  bank_slot_t             issue_slot;
  logic                   tag_valid;
  logic [1:0]             tag_kind;
  logic [3:0]             tag_op;
  logic                   tag_forward;
  logic [BANK_ADDR_W-1:0] tag_address;
  logic [BANK_ADDR_W-1:0] data_address;
  logic                   data_writer;
  logic                   data_atomic;
  logic                   data_late;
  logic                   amo_busy;
  logic                   release_hold;
  logic [2:0]             release_hold_port;
  logic                   tag_write_due;
  logic [1:0]             new_in_pipe;
  logic                   pipe_empty;
  logic                   rsp_credit_back;
  logic                   marker_valid;
  logic [2:0]             marker_port;
  logic                   walk_step_done;

  // Flush
  logic                   hold_new;
  logic                   walk_valid;
  logic [SET_W-1:0]       walk_set;
  logic [1:0]             walk_way;

  l2_miss_table #(
    .MT_DEPTH (MT_DEPTH)
  ) u_miss_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .macro_hold         (macro_hold),
    .lookup_line        ({head.tag, head.set}),
    .lookup_match       (lookup_match),
    .lookup_tail        (lookup_tail),
    .insert_write       (insert_write),
    .insert_valid       (insert_valid),
    .insert_line        (insert_line),
    .insert_has_pred    (insert_has_pred),
    .insert_pred        (insert_pred),
    .insert_state       (insert_state),
    .insert_fetch       (insert_fetch),
    .insert_port        (insert_port),
    .insert_sequence    (insert_sequence),
    .insert_store       (insert_store),
    .insert_responds    (insert_responds),
    .insert_payload     (insert_payload),
    .insert_index       (insert_index),
    .free_count         (free_entries),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_done        (update_done),
    .update_state       (update_state),
    .update_fetch       (update_fetch),
    .update_way         (update_way),
    .fill_done          (fill_release),
    .fill_done_index    (fill_entry),
    .set_event          (set_event),
    .set_event_set      (set_event_set),
    .candidate_valid    (candidate_valid),
    .candidate_responds (candidate_responds),
    .stage              (stage),
    .staged_valid       (staged_valid),
    .staged_index       (staged_index),
    .staged_line        (staged_line),
    .staged_fetch       (staged_fetch),
    .staged_tail        (staged_tail),
    .staged_payload     (staged_payload),
    .fill_index         (fill_entry),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .empty              (table_empty),
    .release_store      (release_store),
    .release_port       (release_port),
    .release_sequence   (release_sequence)
  );

  l2_bank_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .tag_walk_busy      (tag_walk_busy),
    .hold_new           (hold_new),
    .head_valid         (head_valid),
    .head               (head),
    .pop                (pop),
    .staged_valid       (staged_valid),
    .staged_index       (staged_index),
    .staged_line        (staged_line),
    .staged_fetch       (staged_fetch),
    .staged_tail        (staged_tail),
    .staged_payload     (staged_payload),
    .candidate_valid    (candidate_valid),
    .candidate_responds (candidate_responds),
    .stage              (stage),
    .fill_ready         (fill_ready),
    .fill_release       (fill_release),
    .fill_entry         (fill_entry),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .head_match         (lookup_match),
    .head_tail          (lookup_tail),
    .walk_valid         (walk_valid),
    .walk_set           (walk_set),
    .walk_way           (walk_way),
    .tag_valid          (tag_valid),
    .tag_kind           (tag_kind),
    .tag_op             (tag_op),
    .tag_forward        (tag_forward),
    .tag_address        (tag_address),
    .data_address       (data_address),
    .data_writer        (data_writer),
    .data_atomic        (data_atomic),
    .data_late          (data_late),
    .amo_busy           (amo_busy),
    .tag_write_due      (tag_write_due),
    .new_in_pipe        (new_in_pipe),
    .free_entries       (free_entries),
    .rsp_credit         (rsp_credit),
    .rsp_credit_back    (rsp_credit_back),
    .issue_slot         (issue_slot)
  );

  l2_bank_pipe u_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .macro_hold      (macro_hold),
    .tag_walk_busy   (tag_walk_busy),
    .tag_walk_set    (tag_walk_set),
    .issue_slot      (issue_slot),
    .tag_valid       (tag_valid),
    .tag_kind        (tag_kind),
    .tag_op          (tag_op),
    .tag_forward     (tag_forward),
    .tag_address     (tag_address),
    .data_address    (data_address),
    .data_writer     (data_writer),
    .data_atomic     (data_atomic),
    .data_late       (data_late),
    .amo_busy        (amo_busy),
    .tag_write_due   (tag_write_due),
    .new_in_pipe     (new_in_pipe),
    .pipe_empty      (pipe_empty),
    .insert_write    (insert_write),
    .insert_valid    (insert_valid),
    .insert_line     (insert_line),
    .insert_has_pred (insert_has_pred),
    .insert_pred     (insert_pred),
    .insert_state    (insert_state),
    .insert_fetch    (insert_fetch),
    .insert_port     (insert_port),
    .insert_sequence (insert_sequence),
    .insert_store    (insert_store),
    .insert_responds (insert_responds),
    .insert_payload  (insert_payload),
    .insert_index    (insert_index),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_done     (update_done),
    .update_state    (update_state),
    .update_fetch    (update_fetch),
    .update_way      (update_way),
    .set_event       (set_event),
    .set_event_set   (set_event_set),
    .port_sequence   (port_sequence),
    .fill_line       (fill_line),
    .fill_release    (fill_release),
    .evict_capture   (evict_capture),
    .evict_line_addr (evict_line_addr),
    .evict_data      (evict_data),
    .evict_dirty     (evict_dirty),
    .evict_busy      (evict_busy),
    .fetch_push      (fetch_push),
    .fetch_line_addr (fetch_line_addr),
    .fetch_entry     (fetch_entry),
    .fetch_full      (fetch_full),
    .walk_step_done  (walk_step_done),
    .marker_valid    (marker_valid),
    .marker_port     (marker_port),
    .release_hold      (release_hold),
    .release_hold_port (release_hold_port),
    .inject_arm      (inject_arm),
    .rsp_credit_back (rsp_credit_back),
    .rsp_valid       (rsp_valid),
    .rsp_port        (rsp_port),
    .rsp_id          (rsp_id),
    .rsp_data        (rsp_data),
    .rsp_err         (rsp_err),
    .err_pulse       (err_pulse)
  );

  l2_fill_evict u_fill_evict (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_id         (bank_id),
    .credits_enable  (!tag_walk_busy),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_tag        (fill_tag),
    .fill_last       (fill_last),
    .fill_credit     (fill_credit),
    .fill_ready      (fill_ready),
    .fill_entry      (fill_entry),
    .fill_line       (fill_line),
    .fill_idle       (fill_idle),
    .fill_release    (fill_release),
    .evict_capture   (evict_capture),
    .evict_line_addr (evict_line_addr),
    .evict_data      (evict_data),
    .evict_dirty     (evict_dirty),
    .evict_busy      (evict_busy),
    .fetch_push      (fetch_push),
    .fetch_line_addr (fetch_line_addr),
    .fetch_entry     (fetch_entry),
    .fetch_full      (fetch_full),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_data    (mem_req_data),
    .mem_req_mask    (mem_req_mask),
    .mem_req_tag     (mem_req_tag),
    .mem_req_credit  (mem_req_credit),
    .link_idle       (link_idle)
  );

  l2_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush_start   (flush_start),
    .table_empty   (table_empty),
    .pipe_empty    (pipe_empty),
    .fill_idle     (fill_idle),
    .link_idle     (link_idle),
    .tag_walk_busy (tag_walk_busy),
    .step_done     (walk_step_done),
    .flush_busy    (flush_busy),
    .hold_new      (hold_new),
    .walk_valid    (walk_valid),
    .walk_set      (walk_set),
    .walk_way      (walk_way)
  );

  l2_release_track #(
    .MT_DEPTH (MT_DEPTH)
  ) u_release_track (
    .clk            (clk),
    .rst_n          (rst_n),
    .marker_valid   (marker_valid),
    .marker_port    (marker_port),
    .entry_store    (release_store),
    .entry_port     (release_port),
    .entry_sequence (release_sequence),
    .hold           (release_hold),
    .hold_port      (release_hold_port),
    .port_sequence  (port_sequence),
    .rel_ack        (rel_ack)
  );

endmodule
