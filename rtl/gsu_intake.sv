module gsu_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             block_enable,

  input  logic             disp_valid,
  output logic             disp_ready,
  input  logic [2:0]       disp_ctx,
  input  logic             disp_store,
  input  logic             disp_wide,
  input  logic [1:0]       disp_scale,
  input  logic [47:0]      disp_base,
  input  logic [63:0]      disp_mask,
  input  logic [5:0]       disp_start,

  input  logic             idx_valid,
  output logic             idx_ready,
  input  logic [2:0]       idx_ctx,
  input  logic [511:0]     idx_data,

  input  logic             sdat_valid,
  output logic             sdat_ready,
  input  logic [2:0]       sdat_ctx,
  input  logic [511:0]     sdat_data,

  input  logic [7:0]       context_active,
  output logic [7:0]       context_store,
  output logic [7:0]       context_wide,

  output logic             activate_valid,
  output logic [2:0]       activate_ctx,
  output logic             activate_store,
  output logic             activate_wide,
  output logic [63:0]      activate_mask,
  output logic [5:0]       activate_start,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [2:0]       beat_ctx,
  output logic [1:0]       beat_num,
  output logic [511:0]     beat_data,
  output logic             beat_wide,
  output logic [1:0]       beat_scale,
  output logic [47:0]      beat_base,

  output logic             store_beat_valid,
  input  logic             store_beat_pop,
  output logic [2:0]       store_beat_ctx,
  output logic [1:0]       store_beat_num,
  output logic [511:0]     store_beat_data,

  output logic [7:0]       store_beats_done,
  output logic [7:0][2:0]  store_beats_written
);

  typedef struct packed {
    logic [2:0]  ctx;
    logic        store;
    logic        wide;
    logic [1:0]  scale;
    logic [47:0] base;
    logic [63:0] mask;
    logic [5:0]  start;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]   ctx;
    logic [511:0] data;
  } beat_t;

  // post-reset hold
  logic [4:0] hold_count;
  logic       hold_done_next;

  always_ff @(posedge clk)
    if (!rst_n)
      hold_count <= 5'd16;
    else if (hold_count != 5'd0)
      hold_count <= hold_count - 5'd1;

  assign hold_done_next = hold_count <= 5'd1;

  // descriptor queue
  descriptor_t desc_entry [2];
  descriptor_t desc_in;
  descriptor_t desc_head;
  logic        desc_ready_q;
  logic        desc_push;
  logic        desc_pop;
  logic [1:0]  desc_count;
  logic [1:0]  desc_count_next;
  logic        desc_wr_ptr;
  logic        desc_rd_ptr;

  assign desc_in = '{ctx: disp_ctx, store: disp_store, wide: disp_wide, scale: disp_scale,
                     base: disp_base, mask: disp_mask, start: disp_start};
  assign disp_ready = desc_ready_q & rst_n;
  assign desc_push = disp_valid & disp_ready;

  // entries load straight from the ports on their own gated clock
  for (genvar i = 0; i < 2; i++) begin : g_desc_entry
    logic entry_clk;

    gsu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((desc_push & (desc_wr_ptr == 1'(i))) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    descriptor_t entry;

    always_ff @(posedge entry_clk)
      entry <= desc_in;

    assign desc_entry[i] = entry;
  end

  assign desc_head = desc_entry[desc_rd_ptr];
  assign activate_valid = (desc_count != 2'd0) & !context_active[desc_head.ctx];
  assign desc_pop = activate_valid;
  assign activate_ctx = desc_head.ctx;
  assign activate_store = desc_head.store;
  assign activate_wide = desc_head.wide;
  assign activate_mask = desc_head.mask;
  assign activate_start = desc_head.start;
  assign desc_count_next = desc_count + 2'(desc_push) - 2'(desc_pop);

  always_ff @(posedge clk)
    if (!rst_n) begin
      desc_count <= '0;
      desc_wr_ptr <= 1'b0;
      desc_rd_ptr <= 1'b0;
      desc_ready_q <= 1'b0;
    end else begin
      desc_count <= desc_count_next;
      desc_wr_ptr <= desc_wr_ptr ^ desc_push;
      desc_rd_ptr <= desc_rd_ptr ^ desc_pop;
      desc_ready_q <= block_enable & hold_done_next & (desc_count_next != 2'd2);
    end

  // per-context descriptor registers
  logic [7:0][1:0]  context_scale;
  logic [7:0][47:0] context_base;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic context_clk;

    gsu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((activate_valid & (activate_ctx == 3'(c))) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (context_clk)
    );

    logic        store;
    logic        wide;
    logic [1:0]  scale;
    logic [47:0] base;

    always_ff @(posedge context_clk) begin
      store <= desc_head.store;
      wide  <= desc_head.wide;
      scale <= desc_head.scale;
      base  <= desc_head.base;
    end

    assign context_store[c] = store;
    assign context_wide[c] = wide;
    assign context_scale[c] = scale;
    assign context_base[c] = base;
  end

  // index and store-data beat queues
  // Only the op whose descriptor waits on disp_ can have beats that wait on their descriptor, and it has at most
  // four of each kind. The fifth entry lets the beats of taken ops pass them.
  localparam int BEAT_DEPTH = 5;

  beat_t                 idx_entry [BEAT_DEPTH];
  beat_t                 sdat_entry [BEAT_DEPTH];
  beat_t                 idx_head;
  beat_t                 sdat_head;
  logic                  idx_ready_q;
  logic                  sdat_ready_q;
  logic                  idx_push;
  logic                  sdat_push;
  logic                  idx_pop;
  logic                  sdat_pop;
  logic [BEAT_DEPTH-1:0] idx_used;
  logic [BEAT_DEPTH-1:0] sdat_used;
  logic [BEAT_DEPTH-1:0] idx_used_next;
  logic [BEAT_DEPTH-1:0] sdat_used_next;
  logic [BEAT_DEPTH-1:0] idx_free;
  logic [BEAT_DEPTH-1:0] sdat_free;

  assign idx_ready = idx_ready_q & rst_n;
  assign sdat_ready = sdat_ready_q & rst_n;
  assign idx_push = idx_valid & idx_ready;
  assign sdat_push = sdat_valid & sdat_ready;

  // lowest free entry
  assign idx_free = ~idx_used & (idx_used + BEAT_DEPTH'(1));
  assign sdat_free = ~sdat_used & (sdat_used + BEAT_DEPTH'(1));

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat_entry
    logic idx_clk;
    logic sdat_clk;

    gsu_clock_gate u_idx_gate (
      .clk        (clk),
      .enable     ((idx_push & idx_free[i]) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (idx_clk)
    );

    gsu_clock_gate u_sdat_gate (
      .clk        (clk),
      .enable     ((sdat_push & sdat_free[i]) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (sdat_clk)
    );

    beat_t idx_beat;
    beat_t sdat_beat;

    always_ff @(posedge idx_clk)
      idx_beat <= '{ctx: idx_ctx, data: idx_data};

    always_ff @(posedge sdat_clk)
      sdat_beat <= '{ctx: sdat_ctx, data: sdat_data};

    assign idx_entry[i] = idx_beat;
    assign sdat_entry[i] = sdat_beat;
  end

  // age matrices, upper triangle, older[i][j] set when entry i is older than entry j
  logic [BEAT_DEPTH-1:0][BEAT_DEPTH-1:0] idx_older;
  logic [BEAT_DEPTH-1:0][BEAT_DEPTH-1:0] sdat_older;
  logic                                  idx_age_clk;
  logic                                  sdat_age_clk;

  gsu_clock_gate u_idx_age_gate (
    .clk        (clk),
    .enable     (idx_push | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (idx_age_clk)
  );

  gsu_clock_gate u_sdat_age_gate (
    .clk        (clk),
    .enable     (sdat_push | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (sdat_age_clk)
  );

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < BEAT_DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic idx_first;
        logic sdat_first;

        always_ff @(posedge idx_age_clk)
          if (idx_free[i])
            idx_first <= 1'b0;
          else if (idx_free[j])
            idx_first <= 1'b1;

        always_ff @(posedge sdat_age_clk)
          if (sdat_free[i])
            sdat_first <= 1'b0;
          else if (sdat_free[j])
            sdat_first <= 1'b1;

        assign idx_older[i][j] = idx_first;
        assign idx_older[j][i] = !idx_first;
        assign sdat_older[i][j] = sdat_first;
        assign sdat_older[j][i] = !sdat_first;
      end else if (i == j) begin : g_diagonal
        assign idx_older[i][j] = 1'b0;
        assign sdat_older[i][j] = 1'b0;
      end
    end
  end

  // beats taken per context in the current op
  logic [7:0][2:0] idx_taken;
  logic [7:0][2:0] sdat_taken;

  // eligible entries, by context
  logic [7:0]            idx_open;
  logic [7:0]            sdat_open;
  logic [BEAT_DEPTH-1:0] idx_eligible;
  logic [BEAT_DEPTH-1:0] sdat_eligible;

  for (genvar c = 0; c < 8; c++) begin : g_open
    assign idx_open[c] = context_active[c] & !idx_taken[c][2];
    assign sdat_open[c] = context_active[c] & context_store[c] & !sdat_taken[c][2];
  end

  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_eligible
    assign idx_eligible[i] = idx_used[i] & idx_open[idx_entry[i].ctx];
    assign sdat_eligible[i] = sdat_used[i] & sdat_open[sdat_entry[i].ctx];
  end

  // oldest eligible entry
  // The beats of one context become eligible together and so leave in order. Beats of other contexts pass
  // those that wait on their descriptor.
  logic [BEAT_DEPTH-1:0] idx_pick;
  logic [BEAT_DEPTH-1:0] sdat_oldest;
  logic [BEAT_DEPTH-1:0] sdat_pick;
  logic [BEAT_DEPTH-1:0] sdat_held;

  assign idx_pick = oldest(idx_eligible, idx_older);
  assign sdat_oldest = oldest(sdat_eligible, sdat_older);

  // The merge writes a store-data beat over several cycles, so the entry it started on is held until the pop,
  // even when an older entry becomes eligible meanwhile.
  assign sdat_pick = (sdat_held != '0) ? sdat_held : sdat_oldest;

  always_comb begin
    idx_head = '0;
    sdat_head = '0;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      idx_head = idx_head | ({$bits(beat_t){idx_pick[i]}} & idx_entry[i]);
      sdat_head = sdat_head | ({$bits(beat_t){sdat_pick[i]}} & sdat_entry[i]);
    end
  end

  assign beat_valid = |idx_eligible;
  assign beat_ctx = idx_head.ctx;
  assign beat_num = idx_taken[idx_head.ctx][1:0];
  assign beat_data = idx_head.data;
  assign beat_wide = context_wide[idx_head.ctx];
  assign beat_scale = context_scale[idx_head.ctx];
  assign beat_base = context_base[idx_head.ctx];
  assign idx_pop = beat_valid & beat_ready;

  assign store_beat_valid = |sdat_eligible;
  assign store_beat_ctx = sdat_head.ctx;
  assign store_beat_num = sdat_taken[sdat_head.ctx][1:0];
  assign store_beat_data = sdat_head.data;
  assign sdat_pop = store_beat_pop;

  assign idx_used_next = (idx_used | (idx_free & {BEAT_DEPTH{idx_push}})) & ~(idx_pick & {BEAT_DEPTH{idx_pop}});
  assign sdat_used_next = (sdat_used | (sdat_free & {BEAT_DEPTH{sdat_push}})) & ~(sdat_pick & {BEAT_DEPTH{sdat_pop}});

  always_ff @(posedge clk)
    if (!rst_n) begin
      idx_used <= '0;
      sdat_used <= '0;
      sdat_held <= '0;
      idx_ready_q <= 1'b0;
      sdat_ready_q <= 1'b0;
    end else begin
      idx_used <= idx_used_next;
      sdat_used <= sdat_used_next;
      sdat_held <= (store_beat_valid && !store_beat_pop) ? sdat_pick : '0;
      idx_ready_q <= hold_done_next & (idx_used_next != '1);
      sdat_ready_q <= hold_done_next & (sdat_used_next != '1);
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      idx_taken <= '0;
      sdat_taken <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (activate_valid && activate_ctx == 3'(c)) begin
          idx_taken[c] <= '0;
          sdat_taken[c] <= '0;
        end else begin
          if (idx_pop && idx_head.ctx == 3'(c))
            idx_taken[c] <= idx_taken[c] + 3'd1;
          if (sdat_pop && sdat_head.ctx == 3'(c))
            sdat_taken[c] <= sdat_taken[c] + 3'd1;
        end
      end
    end

  for (genvar c = 0; c < 8; c++) begin : g_beats_done
    assign store_beats_done[c] = !context_store[c] | sdat_taken[c][2];
  end

  assign store_beats_written = sdat_taken;

  // queue checks
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(desc_push && desc_count == 2'd2)) else $error("descriptor queue overflow");
      assert (!(idx_push && idx_used == '1)) else $error("index beat queue overflow");
      assert (!(sdat_push && sdat_used == '1)) else $error("store-data beat queue overflow");
      assert (!(store_beat_pop && !store_beat_valid)) else $error("store-data pop without a beat");
      assert (!beat_valid || $onehot(idx_pick & idx_used)) else $error("index beat from no entry");
      assert (!store_beat_valid || $onehot(sdat_pick & sdat_used)) else $error("store-data beat from no entry");
      assert (sdat_held == '0 || (sdat_held & sdat_eligible) != '0) else $error("held store-data beat not eligible");
    end

  function automatic logic [BEAT_DEPTH-1:0] oldest(input logic [BEAT_DEPTH-1:0] eligible,
                                                   input logic [BEAT_DEPTH-1:0][BEAT_DEPTH-1:0] older);
    logic [BEAT_DEPTH-1:0] result;
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      result[i] = eligible[i];
      for (int j = 0; j < BEAT_DEPTH; j++)
        if (eligible[j] && older[j][i])
          result[i] = 1'b0;
    end
    return result;
  endfunction

endmodule
