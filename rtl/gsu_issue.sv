module gsu_issue
  import gsu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              any_active,

  input  logic              ld0_enable,
  input  logic              ld1_enable,
  input  logic              st_enable,

  input  logic [7:0]        context_active,
  input  logic [7:0]        context_store,
  input  logic [7:0]        context_wide,
  input  logic [7:0][63:0]  remaining,
  input  logic [7:0][63:0]  addressed,
  input  logic [7:0][63:0]  issued,
  input  logic [7:0]        fault_valid,
  input  logic [7:0][5:0]   fault_elem,
  input  logic              scatter_valid,
  input  logic [2:0]        scatter_ctx,
  input  logic [7:0][2:0]   store_beats_written,

  input  logic [1:0]        replay_valid,
  input  logic [1:0][2:0]   replay_ctx,
  input  logic [1:0][5:0]   replay_elem,
  input  logic [1:0][1:0]   replay_bank,
  input  logic [1:0][3:0]   replay_row,
  output logic [1:0]        replay_take,

  input  logic [1:0]        miss_valid,
  input  logic [1:0]        miss_accept,
  input  logic [1:0][2:0]   miss_ctx,

  output logic [2:0]        select_valid,
  output logic [2:0][2:0]   select_ctx,
  output logic [2:0][5:0]   select_elem,
  output logic [2:0]        send_valid,
  output logic [2:0][2:0]   send_ctx,
  output logic [5:0]        kill_valid,
  output logic [5:0][2:0]   kill_ctx,

  output logic [3:0]        abank_read_enable,
  output logic [3:0][6:0]   abank_read_addr,
  input  logic [3:0][63:0]  abank_read_data,

  output logic              row_request,
  output logic [5:0]        row_addr,
  input  logic              row_grant,
  input  logic [3:0][63:0]  dbank_read_data,

  output logic              ld0_req_valid,
  input  logic              ld0_req_ready,
  output logic [47:0]       ld0_req_addr,
  output logic              ld0_req_wide,
  output logic              ld0_req_split,
  output logic [2:0]        ld0_req_ctx,
  output logic [5:0]        ld0_req_elem,

  output logic              ld1_req_valid,
  input  logic              ld1_req_ready,
  output logic [47:0]       ld1_req_addr,
  output logic              ld1_req_wide,
  output logic              ld1_req_split,
  output logic [2:0]        ld1_req_ctx,
  output logic [5:0]        ld1_req_elem,

  output logic              st_req_valid,
  input  logic              st_req_ready,
  output logic [47:0]       st_req_addr,
  output logic [63:0]       st_req_data,
  output logic [7:0]        st_req_be,
  output logic              st_req_split,
  output logic [2:0]        st_req_ctx,
  output logic [5:0]        st_req_elem,

  output logic [2:0]        event_taken,
  output logic [1:0]        event_replay
);

  typedef struct packed {
    logic [47:0] addr;
    logic        split;
    logic        wide;
    logic [2:0]  ctx;
    logic [5:0]  elem;
    logic        replay;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  ctx;
    logic [5:0]  elem;
    logic        wide;
    logic [1:0]  bank;
    logic        replay;
  } stage_t;

  // unit clock
  logic unit_clk;
  logic unit_busy;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (any_active | unit_busy | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // load eligibility
  logic [7:0][63:0] load_eligible;
  logic             load_both;
  logic [1:0]       load_pipe_enable;

  assign load_both = ld0_enable & ld1_enable;
  assign load_pipe_enable = {ld1_enable, ld0_enable};

  for (genvar c = 0; c < 8; c++) begin : g_eligible
    assign load_eligible[c] = remaining[c] & addressed[c] & ~issued[c]
                            & {64{context_active[c] & !context_store[c]}};
  end

  function automatic logic [63:0] pipe_elements(input logic pipe, input logic wide, input logic both,
                                                input logic enabled);
    if (!enabled)
      return '0;
    else if (!both)
      return '1;
    else
      return pipe ? pipe1_elements(wide) : ~pipe1_elements(wide);
  endfunction

  // at least two bits set, by a tree of (any, two) pairs
  function automatic logic at_least_two(input logic [63:0] value);
    logic [63:0] any;
    logic [63:0] two;
    any = value;
    two = '0;
    for (int level = 0; level < 6; level++)
      for (int i = 0; i < (32 >> level); i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    return two[0];
  endfunction

  // store candidate, registered a cycle ahead so that its bank claim is early
  logic        store_next_valid;
  logic [2:0]  store_next_ctx;
  logic [5:0]  store_next_elem;
  logic        store_next_addressed;
  logic        store_next_wide;
  logic [1:0]  store_next_bank;
  logic [3:0]  store_next_row;
  logic [2:0]  store_next_data_row;
  logic [1:0]  store_next_data_word;
  logic        store_credit;
  logic        store_fire;
  logic [1:0]  slot_ready;
  logic [63:0] store_data;

  assign store_fire = store_next_valid & store_next_addressed & |slot_ready & store_credit & st_enable;

  // store pipe clock, while a scatter is being issued or its requests and rows are in flight
  logic         store_clk;
  logic         store_busy;
  stage_t [2:0] stage_read;
  stage_t [2:0] stage_data;
  logic [2:0]   queue_occupied;
  logic [1:0]   fetch_valid;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_pending;

  assign store_busy = scatter_valid | store_next_valid | stage_read[2].valid | stage_data[2].valid
                    | queue_occupied[2] | (|fetch_valid) | (|slot_valid) | (|slot_pending);

  gsu_clock_gate u_store_gate (
    .clk        (unit_clk),
    .enable     (store_busy | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (store_clk)
  );

  // A context whose miss found the replay queue full gives way in the context choice until an
  // entry is freed, because its retried elements would otherwise take every load slot.
  logic [7:0] backoff;

  always_ff @(posedge unit_clk)
    if (!rst_n || |replay_take)
      backoff <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (miss_valid[p] && !miss_accept[p])
          backoff[miss_ctx[p]] <= 1'b1;

  // load pipes take a replay entry first, else the lowest eligible element of the chosen context
  logic [1:0]       chosen_valid;
  logic [1:0][2:0]  chosen_ctx;
  logic [1:0]       load_credit;
  logic [1:0]       replay_go;
  logic [1:0]       replay_drop;
  logic [1:0]       new_go;
  logic [1:0]       load_go;
  logic [1:0][5:0]  new_elem;
  logic [1:0][2:0]  load_ctx;
  logic [1:0][5:0]  load_elem;
  logic [1:0]       load_wide;
  logic [1:0][1:0]  load_bank;
  logic [1:0][6:0]  load_row;
  logic [1:0][7:0]  any_for_pipe;
  logic [1:0][7:0]  choice;

  for (genvar p = 0; p < 2; p++) begin : g_load
    logic [2:0]  ctx;
    logic        wide;
    logic [63:0] elements;
    logic [63:0] available;
    logic [63:0] pick;
    logic [2:0]  rctx;
    logic        claimed;
    logic        keep;

    assign ctx = chosen_ctx[p];
    assign wide = context_wide[ctx];
    assign rctx = replay_ctx[p];
    assign claimed = store_fire & (replay_bank[p] == store_next_bank);

    // a replay entry at or above its fault leaves the queue without a request
    assign replay_drop[p] = replay_valid[p] & fault_valid[rctx] & (replay_elem[p] >= fault_elem[rctx]);
    assign replay_go[p] = replay_valid[p] & !replay_drop[p] & !claimed & load_credit[p];
    assign replay_take[p] = replay_go[p] | replay_drop[p];

    assign elements = load_eligible[ctx] & pipe_elements(1'(p), wide, load_both, load_pipe_enable[p]);
    assign available = elements
                     & ~(store_fire ? bank_elements(wide, store_next_bank) : 64'd0)
                     & {64{chosen_valid[p]}};
    assign pick = lowest_bit(available);
    assign new_elem[p] = encode(pick);
    assign new_go[p] = |available & !replay_go[p] & load_credit[p];
    assign load_go[p] = replay_go[p] | new_go[p];

    assign load_ctx[p] = replay_go[p] ? rctx : ctx;
    assign load_elem[p] = replay_go[p] ? replay_elem[p] : new_elem[p];
    assign load_wide[p] = replay_go[p] ? context_wide[rctx] : wide;
    assign load_bank[p] = replay_go[p] ? replay_bank[p] : address_bank(wide, new_elem[p][2:0]);
    assign load_row[p] = replay_go[p] ? {rctx, replay_row[p]} : {ctx, address_row(wide, new_elem[p][5:1])};

    // The chosen context is kept while it has an eligible element for the pipe beyond this cycle's
    // pick, else the next is taken round robin. A context that gives way is never kept and is taken
    // only when no other context has work.
    for (genvar c = 0; c < 8; c++) begin : g_any
      assign any_for_pipe[p][c] = |(load_eligible[c]
                                & pipe_elements(1'(p), context_wide[c], load_both, load_pipe_enable[p]));
    end

    // The pick is one of the elements, so another is left after it when there are at least two.
    // Counting them instead of masking off the pick keeps the pick's priority logic off the path to
    // chosen_ctx.
    assign keep = chosen_valid[p] & !backoff[ctx] & any_for_pipe[p][ctx]
                & (!new_go[p] | at_least_two(elements));

    assign choice[p] = any_for_pipe[p] & ~(backoff & {8{|(any_for_pipe[p] & ~backoff)}});

    always_ff @(posedge unit_clk)
      if (!rst_n) begin
        chosen_valid[p] <= 1'b0;
        chosen_ctx[p] <= '0;
      end else if (!keep) begin
        logic [15:0] rotated;
        logic [2:0]  offset;
        logic        found;
        rotated = {choice[p], choice[p]} >> (ctx + 3'd1);
        offset = '0;
        found = 1'b0;
        for (int k = 7; k >= 0; k--)
          if (rotated[k]) begin
            offset = 3'(k);
            found = 1'b1;
          end
        chosen_valid[p] <= found;
        chosen_ctx[p] <= ctx + 3'd1 + offset;
      end
  end

  assign select_valid = {store_fire, new_go};
  assign select_ctx = {store_next_ctx, load_ctx[1], load_ctx[0]};
  assign select_elem = {store_next_elem, new_elem[1], new_elem[0]};
  assign send_valid = {store_fire, load_go};
  assign send_ctx = select_ctx;

  // address-bank read registers drive the macro pins
  logic [3:0]      bank_use_store;
  logic [3:0][1:0] bank_use_load;

  always_comb
    for (int b = 0; b < 4; b++) begin
      bank_use_store[b] = store_fire & (store_next_bank == 2'(b));
      for (int p = 0; p < 2; p++)
        bank_use_load[b][p] = load_go[p] & (load_bank[p] == 2'(b));
    end

  always_ff @(posedge unit_clk)
    if (!rst_n)
      abank_read_enable <= '0;
    else
      for (int b = 0; b < 4; b++)
        abank_read_enable[b] <= bank_use_store[b] | |bank_use_load[b];

  always_ff @(posedge unit_clk)
    for (int b = 0; b < 4; b++)
      if (bank_use_store[b])
        abank_read_addr[b] <= {store_next_ctx, store_next_row};
      else if (bank_use_load[b][0])
        abank_read_addr[b] <= load_row[0];
      else if (bank_use_load[b][1])
        abank_read_addr[b] <= load_row[1];

  // bank read and data stages
  logic [63:0]  store_read_data;
  logic [63:0]  store_stage_data;

  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      stage_read <= '0;
      stage_data <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        stage_read[p] <= '{valid: load_go[p], ctx: load_ctx[p], elem: load_elem[p], wide: load_wide[p],
                           bank: load_bank[p], replay: replay_go[p]};
      stage_read[2] <= '{valid: store_fire, ctx: store_next_ctx, elem: store_next_elem,
                         wide: store_next_wide, bank: store_next_bank, replay: 1'b0};
      stage_data <= stage_read;
    end

  always_ff @(posedge store_clk) begin
    store_read_data <= store_data;
    store_stage_data <= store_read_data;
  end

  // request queues, heads are the port registers
  request_t [2:0] arriving;
  request_t [2:0] head;
  logic [2:0]     store_spill_ctx;
  logic [5:0]     store_spill_elem;
  /* verilator lint_off UNUSEDSIGNAL */
  request_t       store_spill;
  logic [63:0]    store_spill_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]     head_valid;
  logic [2:0]     head_taken;
  logic [2:0][2:0] queue_count_next;
  logic           store_from_spill;
  logic [63:0]    store_head_data;
  logic           store_head_drop;
  logic           store_spill_drop;
  logic           store_push_drop;

  for (genvar k = 0; k < 3; k++) begin : g_arriving
    logic [48:0] entry;
    assign entry = abank_read_data[stage_data[k].bank][48:0];
    assign arriving[k] = '{addr: entry[47:0], split: entry[48], wide: stage_data[k].wide,
                           ctx: stage_data[k].ctx, elem: stage_data[k].elem, replay: stage_data[k].replay};
  end

  assign head_taken = {st_req_valid & st_req_ready, ld1_req_valid & ld1_req_ready, ld0_req_valid & ld0_req_ready};

  function automatic logic at_fault(input logic [7:0] valid, input logic [7:0][5:0] elem,
                                    input logic [2:0] ctx, input logic [5:0] element);
    return valid[ctx] && element >= elem[ctx];
  endfunction

  // Loads at or above their context's fault are withdrawn from the queue whatever the ready does,
  // so none is offered after the edge that follows the setting of the fault element.
  for (genvar p = 0; p < 2; p++) begin : g_load_queue
    logic [59:0] head_bits;
    logic [59:0] spill_bits;
    /* verilator lint_off UNUSEDSIGNAL */
    request_t    spill;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        load_from_spill;
    logic        queue_clk;

    assign spill = spill_bits;

    gsu_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (stage_data[p].valid | queue_occupied[p] | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (queue_clk)
    );

    gsu_issue_queue #(.WIDTH(60)) u_queue (
      .clk        (queue_clk),
      .rst_n      (rst_n),
      .push_valid (stage_data[p].valid),
      .push_data  (arriving[p]),
      .push_drop  (at_fault(fault_valid, fault_elem, arriving[p].ctx, arriving[p].elem)),
      .head_valid (head_valid[p]),
      .head_data  (head_bits),
      .head_taken (head_taken[p]),
      .head_drop  (at_fault(fault_valid, fault_elem, head[p].ctx, head[p].elem)),
      .spill_data (spill_bits),
      .spill_drop (at_fault(fault_valid, fault_elem, spill.ctx, spill.elem)),
      .occupied       (queue_occupied[p]),
      .count_next     (queue_count_next[p]),
      .head_dropped   (kill_valid[2*p]),
      .load_dropped   (kill_valid[2*p+1]),
      .load_from_spill(load_from_spill)
    );

    assign head[p] = head_bits;
    assign kill_ctx[2*p] = head[p].ctx;
    assign kill_ctx[2*p+1] = load_from_spill ? spill.ctx : arriving[p].ctx;
  end

  // stores at or above their context's fault are withdrawn before they reach the port
  assign store_push_drop = at_fault(fault_valid, fault_elem, arriving[2].ctx, arriving[2].elem);
  assign store_spill_ctx = store_spill.ctx;
  assign store_spill_elem = store_spill.elem;
  assign store_spill_drop = at_fault(fault_valid, fault_elem, store_spill_ctx, store_spill_elem);
  assign store_head_drop = at_fault(fault_valid, fault_elem, head[2].ctx, head[2].elem);

  gsu_issue_queue #(.WIDTH(124)) u_store_queue (
    .clk        (store_clk),
    .rst_n      (rst_n),
    .push_valid (stage_data[2].valid),
    .push_data  ({arriving[2], store_stage_data}),
    .push_drop  (store_push_drop),
    .head_valid (head_valid[2]),
    .head_data  ({head[2], store_head_data}),
    .head_taken (head_taken[2]),
    .head_drop  (store_head_drop),
    .spill_data ({store_spill, store_spill_data}),
    .spill_drop (store_spill_drop),
    .occupied       (queue_occupied[2]),
    .count_next     (queue_count_next[2]),
    .head_dropped   (kill_valid[4]),
    .load_dropped   (kill_valid[5]),
    .load_from_spill(store_from_spill)
  );

  // kills carry the context of the head or of the entry loaded behind it
  assign kill_ctx[4] = head[2].ctx;
  assign kill_ctx[5] = store_from_spill ? store_spill_ctx : arriving[2].ctx;

  // credit when the queue can hold everything selected so far plus one more
  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      load_credit <= '0;
      store_credit <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        load_credit[p] <= 4'(queue_count_next[p]) + 4'(stage_read[p].valid) <= 4'd2;
      store_credit <= 4'(queue_count_next[2]) + 4'(stage_read[2].valid) <= 4'd2;
    end

  assign ld0_req_valid = head_valid[0];
  assign ld0_req_addr = head[0].addr;
  assign ld0_req_wide = head[0].wide;
  assign ld0_req_split = head[0].split;
  assign ld0_req_ctx = head[0].ctx;
  assign ld0_req_elem = head[0].elem;

  assign ld1_req_valid = head_valid[1];
  assign ld1_req_addr = head[1].addr;
  assign ld1_req_wide = head[1].wide;
  assign ld1_req_split = head[1].split;
  assign ld1_req_ctx = head[1].ctx;
  assign ld1_req_elem = head[1].elem;

  assign st_req_valid = head_valid[2];
  assign st_req_addr = head[2].addr;
  assign st_req_data = store_head_data;
  assign st_req_be = head[2].wide ? 8'hff : 8'h0f;
  assign st_req_split = head[2].split;
  assign st_req_ctx = head[2].ctx;
  assign st_req_elem = head[2].elem;

  assign event_taken = head_taken;
  assign event_replay = 2'(head_taken[0] & head[0].replay) + 2'(head_taken[1] & head[1].replay);

  // next store, the lowest element of the scatter not yet issued
  always_ff @(posedge store_clk)
    if (!rst_n) begin
      store_next_valid <= 1'b0;
      store_next_addressed <= 1'b0;
    end else begin
      logic [63:0] candidates;
      logic [63:0] onehot;
      logic [5:0]  elem;
      logic        wide;
      logic [4:0]  word;
      candidates = remaining[scatter_ctx] & ~issued[scatter_ctx] & {64{scatter_valid}};
      if (store_fire && store_next_ctx == scatter_ctx)
        candidates = candidates & ~decode(store_next_elem);
      onehot = lowest_bit(candidates);
      elem = encode(onehot);
      wide = context_wide[scatter_ctx];
      word = data_word(wide, elem);
      store_next_valid <= |candidates;
      store_next_addressed <= |(onehot & addressed[scatter_ctx]);
      store_next_ctx <= scatter_ctx;
      store_next_elem <= elem;
      store_next_wide <= wide;
      store_next_bank <= address_bank(wide, elem[2:0]);
      store_next_row <= address_row(wide, elem[5:1]);
      store_next_data_row <= word[4:2];
      store_next_data_word <= word[1:0];
    end

  // store-data buffer of two rows across the four data banks
  logic [1:0][2:0]   slot_ctx;
  logic [1:0][2:0]   slot_row;
  logic [1:0][255:0] slot_data;
  logic [1:0]        slot_has_current;
  logic [1:0]        slot_has_following;
  logic [1:0]        slot_usable;
  logic              need_current;
  logic              need_following;
  logic [2:0]        following_row;
  logic [2:0]        target_row;
  logic              target_written;
  logic              victim;
  logic [1:0]        fetch_slot;

  assign following_row = store_next_data_row + 3'd1;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic same_ctx;
    assign same_ctx = (slot_valid[s] | slot_pending[s]) & (slot_ctx[s] == store_next_ctx);
    assign slot_has_current[s] = same_ctx & (slot_row[s] == store_next_data_row);
    assign slot_has_following[s] = same_ctx & (slot_row[s] == following_row);
    assign slot_ready[s] = slot_has_current[s] & slot_valid[s];
    assign slot_usable[s] = !slot_pending[s] & !slot_has_current[s];
  end

  assign need_current = ~|slot_has_current;
  assign need_following = (store_next_data_row != 3'd7) & ~|slot_has_following;
  assign target_row = need_current ? store_next_data_row : following_row;
  assign target_written = {1'b0, target_row[2:1]} < store_beats_written[store_next_ctx];
  assign victim = !slot_usable[0];
  assign row_request = store_next_valid & (need_current | need_following) & target_written & |slot_usable;
  assign row_addr = {store_next_ctx, target_row};

  // The buffer is emptied, fetches in flight included, whenever the store pipe has no next
  // element. That happens between any two scatters, so a row is never used by a later op.
  always_ff @(posedge store_clk)
    if (!rst_n || !store_next_valid) begin
      slot_valid <= '0;
      slot_pending <= '0;
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[0], row_grant};
      if (row_grant) begin
        slot_valid[victim] <= 1'b0;
        slot_pending[victim] <= 1'b1;
      end
      if (fetch_valid[1]) begin
        slot_valid[fetch_slot[1]] <= 1'b1;
        slot_pending[fetch_slot[1]] <= 1'b0;
      end
    end

  always_ff @(posedge store_clk) begin
    fetch_slot <= {fetch_slot[0], victim};
    if (row_grant) begin
      slot_ctx[victim] <= store_next_ctx;
      slot_row[victim] <= target_row;
    end
    if (fetch_valid[1])
      slot_data[fetch_slot[1]] <= dbank_read_data;
  end

  always_comb begin
    logic [255:0] row;
    logic [63:0]  word;
    row = slot_ready[1] ? slot_data[1] : slot_data[0];
    word = row[64*store_next_data_word +: 64];
    if (store_next_wide)
      store_data = word;
    else
      store_data = {32'd0, store_next_elem[0] ? word[63:32] : word[31:0]};
  end

  assign unit_busy = |abank_read_enable | |head_valid | |fetch_valid;

  always_ff @(posedge unit_clk)
    if (rst_n) begin
      for (int b = 0; b < 4; b++)
        assert ($onehot0({bank_use_store[b], bank_use_load[b]})) else $error("address bank %0d read twice", b);
      assert (!(row_grant && !row_request)) else $error("row grant without request");
    end

endmodule
