// Choice of the slot that enters the tag stage.
// A staged replay goes first, then a complete fill, a flush step and the input queue head, and no replay is
// staged and no new store issues while a complete fill waits. A WRITE, fill or allocation writes the data and
// dirty macros three edges after its slot issues and an atomic four, and no slot reads at the edge of a
// write: it stays empty unless it is an atomic to the same word as the atomic ahead of it, which takes the
// forwarded word. The slot behind an atomic holds only such an atomic, or any atomic behind a forwarded one
// when no write lands at its read edge, and a replay, fill or flush step keeps the slot behind it free for
// its tag write and issues only with no write outstanding. A new request enters only while the free
// miss-table entries outnumber the new requests in the pipeline, and a request that answers only while it
// holds a response credit.
module l2_bank_issue
  import l2_pkg::*;
  import l2_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tag_walk_busy,
  input  logic                   hold_new,

  // Sources
  input  logic                   head_valid,
  input  bank_req_t              head,
  output logic                   pop,
  input  logic                   staged_valid,
  input  logic [ENTRY_W-1:0]     staged_index,
  input  logic [LINE_ADDR_W-1:0] staged_line,
  input  logic                   staged_fetch,
  input  logic                   staged_tail,
  input  logic [PAYLOAD_W-1:0]   staged_payload,
  input  logic                   candidate_valid,
  input  logic                   candidate_responds,
  output logic                   stage,
  input  logic                   fill_ready,
  input  logic                   fill_release,
  input  logic [ENTRY_W-1:0]     fill_entry,
  input  logic [SET_W-1:0]       fill_set,
  input  logic [1:0]             fill_way,
  input  logic                   head_match,
  input  logic [ENTRY_W-1:0]     head_tail,
  input  logic                   walk_valid,
  input  logic [SET_W-1:0]       walk_set,
  input  logic [1:0]             walk_way,

  // Pipeline state
  input  logic                   tag_valid,
  input  logic [1:0]             tag_kind,
  input  logic [3:0]             tag_op,
  input  logic                   tag_forward,
  input  logic [BANK_ADDR_W-1:0] tag_address,
  input  logic [BANK_ADDR_W-1:0] data_address,
  input  logic                   data_writer,
  input  logic                   data_atomic,
  input  logic                   data_late,
  input  logic                   amo_busy,
  input  logic                   tag_write_due,
  input  logic [1:0]             new_in_pipe,
  input  logic [ENTRY_W:0]       free_entries,
  input  logic                   rsp_credit,
  input  logic                   rsp_credit_back,

  output bank_slot_t             issue_slot
);

  localparam int CREDIT_W = 5;

  logic [CREDIT_W-1:0] rsp_credits;
  logic                fill_issued;
  logic                tag_writes;
  logic                tag_store;
  logic                tag_atomic;
  logic                port_busy;
  logic                quiet;
  logic                forwardable;
  logic                gap_forwardable;
  logic                behind_forwarded;
  logic                fill_waiting;
  logic                head_store;
  logic                head_responds;
  logic                capacity_ok;
  logic                credit_ok;
  logic                new_ok;
  logic                want_stage;
  logic                select_replay;
  logic                select_fill;
  logic                select_walk;
  logic                select_new;
  logic                writer_now;
  logic [CHUNKS-1:0]   head_reads;
  bank_req_t           replay_req;
  logic [SET_W-1:0]    fill_set_q;
  logic [1:0]          fill_way_q;

  // Slot reservation and forwarding. A write lands at the edge that the slot issued now would read at when
  // the data stage holds a WRITE, fill or allocation, or the atomic stage holds an atomic. An atomic in the
  // tag stage answers and writes only after the next slot would have to read its result.
  assign tag_writes = slot_writes_tags(tag_valid, tag_kind);
  assign tag_store  = slot_is_writer(tag_valid, tag_kind, tag_op);
  assign tag_atomic = tag_valid && tag_kind == KIND_NEW && is_atomic(tag_op);
  assign port_busy  = (data_writer && !data_late) || amo_busy;
  assign quiet      = !tag_store && !data_writer && !amo_busy;

  assign fill_waiting  = fill_ready && !fill_issued;
  assign head_store    = op_is_store(head.op);
  assign head_responds = op_responds(head.op);

  assign forwardable = tag_valid
                    && tag_kind == KIND_NEW
                    && is_atomic(tag_op)
                    && is_atomic(head.op)
                    && {head.tag, head.set, head.word} == tag_address;

  // After a one-slot gap in a chain of atomics to one word, the next one takes the word of the atomic two
  // slots ahead, whose write has not landed when it would read.
  assign gap_forwardable = !tag_valid
                        && data_late
                        && is_atomic(head.op)
                        && {head.tag, head.set, head.word} == data_address;

  // Behind a forwarded atomic, an atomic to another word may read when no write lands at its read edge. The
  // leader's result is in the result registers when it reads, and the follower's reaches its atomic stage
  // as the other word of its chunk and the line's dirty mask. It answers an edge after the follower.
  assign behind_forwarded = tag_forward && !port_busy && is_atomic(head.op);

  // Admission of the queue head
  assign capacity_ok = op_is_release(head.op) || free_entries > (ENTRY_W + 1)'(new_in_pipe);
  // A response credit counts in the cycle in which it arrives, so an atomic, which answers a cycle after a
  // READ, holds its credit no longer than a READ did before the atomic stage.
  assign credit_ok   = !head_responds
                    || (CREDIT_W + 1)'(rsp_credits) + (CREDIT_W + 1)'(rsp_credit)
                       > (CREDIT_W + 1)'(want_stage && candidate_responds);
  assign new_ok      = head_valid && !hold_new && !tag_walk_busy && capacity_ok && credit_ok;

  // Selection. A complete fill needs a quiet cycle, and its buffer returns no fill credit until it issues.
  // So while it waits no replay is staged and no new store issues: the slots ahead drain within three
  // cycles, and the fill then issues behind at most the one replay already staged. The link may refuse
  // write beats until the fill's beats are taken, so nothing that waits for the link may hold it back.
  assign select_replay = staged_valid;
  assign select_fill   = !select_replay && quiet && fill_waiting;
  assign select_walk   = !select_replay && !select_fill && quiet && walk_valid;
  assign want_stage    = candidate_valid
                      && !staged_valid
                      && !fill_waiting
                      && !select_walk
                      && (!candidate_responds || rsp_credits != '0);

  always_comb begin
    if (select_replay || select_fill || select_walk || tag_writes || tag_write_due)
      select_new = 1'b0;
    else if (port_busy || tag_atomic)
      select_new = new_ok && (forwardable || gap_forwardable || behind_forwarded) && !want_stage && !fill_waiting;
    else if (tag_store)
      select_new = new_ok && !(fill_waiting && head_store);
    else
      select_new = new_ok && !((want_stage || fill_waiting) && head_store);
  end

  // A staged replay issues at the next edge, so neither the slot issued now nor the tag stage's slot may
  // write behind it, and no atomic may reach the atomic stage ahead of it.
  assign writer_now = select_replay || select_fill || select_walk || (select_new && head_store);
  assign stage      = want_stage && !writer_now && !tag_store && !data_atomic;
  assign pop        = select_new;

  // Data macros that a new request reads: the whole line for a WRITE, which may allocate, one chunk for a
  // READ or atomic, none for a forwarded atomic or a RELEASE marker
  always_comb begin
    head_reads = '0;
    if (op_is_write(head.op))
      head_reads = '1;
    else if (op_responds(head.op) && !forwardable && !gap_forwardable)
      head_reads[head.word[2:1]] = 1'b1;
  end

  // Replay request from the miss table
  always_comb begin
    replay_req = '0;
    {replay_req.port, replay_req.id, replay_req.op, replay_req.word, replay_req.mask, replay_req.data,
     replay_req.residue} = staged_payload;
    {replay_req.tag, replay_req.set} = staged_line;
  end

  always_comb begin
    issue_slot       = '0;
    issue_slot.valid = select_replay || select_fill || select_walk || select_new;
    if (select_replay) begin
      issue_slot.kind  = KIND_REPLAY;
      issue_slot.reads = '1;
      issue_slot.entry = staged_index;
      issue_slot.fetch = staged_fetch;
      issue_slot.tail  = staged_tail;
      issue_slot.req   = replay_req;
    end else if (select_fill) begin
      issue_slot.kind    = KIND_FILL;
      issue_slot.reads   = '1;
      issue_slot.entry   = fill_entry;
      issue_slot.way     = fill_way_q;
      issue_slot.req.set = fill_set_q;
    end else if (select_walk) begin
      issue_slot.kind    = KIND_WALK;
      issue_slot.reads   = '1;
      issue_slot.way     = walk_way;
      issue_slot.req.set = walk_set;
    end else begin
      issue_slot.kind    = KIND_NEW;
      issue_slot.forward = forwardable;
      issue_slot.gap     = gap_forwardable;
      issue_slot.reads   = head_reads;
      issue_slot.matched = head_match;
      issue_slot.pred    = head_tail;
      issue_slot.req     = head;
    end
  end

  // The fill's line is looked up while its beats arrive, a cycle ahead of its issue.
  always_ff @(posedge clk) begin
    fill_set_q <= fill_set;
    fill_way_q <= fill_way;
  end

  // Fill in flight until its merge
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_issued <= 1'b0;
    else if (fill_release)
      fill_issued <= 1'b0;
    else if (select_fill)
      fill_issued <= 1'b1;
  end

  // Response credits: taken when an answering request enters, given back when it goes to the miss table
  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_credits <= '0;
    else
      rsp_credits <= rsp_credits
                   + CREDIT_W'(rsp_credit)
                   + CREDIT_W'(rsp_credit_back)
                   - CREDIT_W'(select_new && head_responds)
                   - CREDIT_W'(stage && candidate_responds);
  end

endmodule
