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
  beat_t      idx_entry [2];
  beat_t      sdat_entry [2];
  beat_t      idx_head;
  beat_t      sdat_head;
  logic       idx_ready_q;
  logic       sdat_ready_q;
  logic       idx_push;
  logic       sdat_push;
  logic       idx_pop;
  logic       sdat_pop;
  logic [1:0] idx_count;
  logic [1:0] sdat_count;
  logic [1:0] idx_count_next;
  logic [1:0] sdat_count_next;
  logic       idx_wr_ptr;
  logic       idx_rd_ptr;
  logic       sdat_wr_ptr;
  logic       sdat_rd_ptr;

  assign idx_ready = idx_ready_q & rst_n;
  assign sdat_ready = sdat_ready_q & rst_n;
  assign idx_push = idx_valid & idx_ready;
  assign sdat_push = sdat_valid & sdat_ready;

  for (genvar i = 0; i < 2; i++) begin : g_beat_entry
    logic idx_clk;
    logic sdat_clk;

    gsu_clock_gate u_idx_gate (
      .clk        (clk),
      .enable     ((idx_push & (idx_wr_ptr == 1'(i))) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (idx_clk)
    );

    gsu_clock_gate u_sdat_gate (
      .clk        (clk),
      .enable     ((sdat_push & (sdat_wr_ptr == 1'(i))) | !rst_n),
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

  // beats taken per context in the current op
  logic [7:0][2:0] idx_taken;
  logic [7:0][2:0] sdat_taken;

  assign idx_head = idx_entry[idx_rd_ptr];
  assign sdat_head = sdat_entry[sdat_rd_ptr];

  assign beat_valid = (idx_count != 2'd0) & context_active[idx_head.ctx] & !idx_taken[idx_head.ctx][2];
  assign beat_ctx = idx_head.ctx;
  assign beat_num = idx_taken[idx_head.ctx][1:0];
  assign beat_data = idx_head.data;
  assign beat_wide = context_wide[idx_head.ctx];
  assign beat_scale = context_scale[idx_head.ctx];
  assign beat_base = context_base[idx_head.ctx];
  assign idx_pop = beat_valid & beat_ready;

  assign store_beat_valid = (sdat_count != 2'd0) & context_active[sdat_head.ctx]
                          & context_store[sdat_head.ctx] & !sdat_taken[sdat_head.ctx][2];
  assign store_beat_ctx = sdat_head.ctx;
  assign store_beat_num = sdat_taken[sdat_head.ctx][1:0];
  assign store_beat_data = sdat_head.data;
  assign sdat_pop = store_beat_pop;

  assign idx_count_next = idx_count + 2'(idx_push) - 2'(idx_pop);
  assign sdat_count_next = sdat_count + 2'(sdat_push) - 2'(sdat_pop);

  always_ff @(posedge clk)
    if (!rst_n) begin
      idx_count <= '0;
      sdat_count <= '0;
      idx_wr_ptr <= 1'b0;
      idx_rd_ptr <= 1'b0;
      sdat_wr_ptr <= 1'b0;
      sdat_rd_ptr <= 1'b0;
      idx_ready_q <= 1'b0;
      sdat_ready_q <= 1'b0;
    end else begin
      idx_count <= idx_count_next;
      sdat_count <= sdat_count_next;
      idx_wr_ptr <= idx_wr_ptr ^ idx_push;
      idx_rd_ptr <= idx_rd_ptr ^ idx_pop;
      sdat_wr_ptr <= sdat_wr_ptr ^ sdat_push;
      sdat_rd_ptr <= sdat_rd_ptr ^ sdat_pop;
      idx_ready_q <= hold_done_next & (idx_count_next != 2'd2);
      sdat_ready_q <= hold_done_next & (sdat_count_next != 2'd2);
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

  // queue bounds
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(desc_push && desc_count == 2'd2)) else $error("descriptor queue overflow");
      assert (!(idx_push && idx_count == 2'd2)) else $error("index beat queue overflow");
      assert (!(sdat_push && sdat_count == 2'd2)) else $error("store-data beat queue overflow");
      assert (!(store_beat_pop && !store_beat_valid)) else $error("store-data pop without a beat");
    end

endmodule
