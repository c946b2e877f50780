module gsu_replay #(
  parameter int REPLAY_DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             any_active,

  input  logic             fill_valid,
  input  logic [41:0]      fill_line,

  input  logic [1:0]       miss_arriving,
  input  logic [1:0]       miss_valid,
  input  logic [1:0][41:0] miss_line,
  input  logic [1:0][2:0]  miss_ctx,
  input  logic [1:0][5:0]  miss_elem,
  input  logic [1:0]       miss_wide,
  output logic [1:0]       miss_accept,

  output logic [1:0]       candidate_valid,
  output logic [1:0][2:0]  candidate_ctx,
  output logic [1:0][5:0]  candidate_elem,
  output logic [1:0][1:0]  candidate_bank,
  output logic [1:0][3:0]  candidate_row,
  input  logic [1:0]       candidate_take,

  output logic [7:0]       context_busy
);

  import gsu_pkg::address_bank;
  import gsu_pkg::address_row;

  localparam int DEPTH = REPLAY_DEPTH;
  localparam int GROUP = 8;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;
  localparam int HISTORY = 12;

  typedef struct packed {
    logic [41:0] line;
    logic [2:0]  ctx;
    logic [5:0]  elem;
    logic        pipe;
    logic [1:0]  bank;
    logic [3:0]  row;
  } entry_t;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_ready;
  entry_t           entry [DEPTH];

  // unit clock
  logic unit_clk;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (any_active | (|entry_valid) | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // fill input register and history
  logic              fill_q_valid;
  logic [41:0]       fill_q_line;
  logic [HISTORY-1:0] history_valid;
  logic [41:0]       history_line [HISTORY];

  always_ff @(posedge unit_clk)
    if (!rst_n)
      fill_q_valid <= 1'b0;
    else
      fill_q_valid <= fill_valid;

  always_ff @(posedge unit_clk)
    fill_q_line <= fill_line;

  // the history shifts only while a fill is in it
  logic history_clk;

  gsu_clock_gate u_history_gate (
    .clk        (unit_clk),
    .enable     (fill_q_valid | (|history_valid) | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk)
    if (!rst_n)
      history_valid <= '0;
    else
      history_valid <= {history_valid[HISTORY-2:0], fill_q_valid};

  always_ff @(posedge history_clk) begin
    history_line[0] <= fill_q_line;
    for (int i = 1; i < HISTORY; i++)
      history_line[i] <= history_line[i-1];
  end

  // lowest free entry for the first miss, highest for the second
  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] free_low;
  logic [DEPTH-1:0] free_high;
  logic             free_any;
  logic             free_two;
  logic [1:0][DEPTH-1:0] allocate;
  logic [1:0]       miss_woken;

  assign free_entry = ~entry_valid;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_low[i] = free_entry[i] & !seen;
      seen = seen | free_entry[i];
    end
    seen = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      free_high[i] = free_entry[i] & !seen;
      seen = seen | free_entry[i];
    end
  end

  assign free_any = |free_entry;
  assign free_two = free_any & (free_low != free_high);

  assign miss_accept[0] = miss_valid[0] & free_any;
  assign miss_accept[1] = miss_valid[1] & (miss_valid[0] ? free_two : free_any);
  assign allocate[0] = miss_accept[0] ? free_low : '0;
  assign allocate[1] = !miss_accept[1] ? '0 : miss_valid[0] ? free_high : free_low;

  // a fill up to twelve cycles back, or registered now, wakes the entry at once
  for (genvar m = 0; m < 2; m++) begin : g_wake
    logic [HISTORY-1:0] history_hit;

    for (genvar h = 0; h < HISTORY; h++) begin : g_history
      assign history_hit[h] = history_valid[h] & (history_line[h] == miss_line[m]);
    end

    assign miss_woken[m] = |history_hit | (fill_q_valid & (fill_q_line == miss_line[m]));
  end

  // entries, payload on a clock per group of eight
  logic [DEPTH-1:0] fill_match;
  logic [DEPTH-1:0] taken;
  logic [1:0][DEPTH-1:0] selected;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP;
    localparam int LAST = (FIRST + GROUP > DEPTH) ? DEPTH : FIRST + GROUP;
    logic group_clk;
    logic state_clk;
    logic group_free;

    assign group_free = |free_entry[LAST-1:FIRST];

    // enabled on any miss answer while the group has room, ahead of the in-flight check
    gsu_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((|miss_arriving & group_free) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    // entry state, while the group holds an entry or may take one
    gsu_clock_gate u_state_gate (
      .clk        (unit_clk),
      .enable     ((|miss_arriving & group_free) | (|entry_valid[LAST-1:FIRST]) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (state_clk)
    );

    for (genvar i = FIRST; i < LAST; i++) begin : g_entry
      entry_t payload;
      logic   valid;
      logic   ready;

      assign entry[i] = payload;
      assign entry_valid[i] = valid;
      assign entry_ready[i] = ready;

      always_ff @(posedge state_clk)
        if (!rst_n) begin
          valid <= 1'b0;
          ready <= 1'b0;
        end else if (allocate[0][i]) begin
          valid <= 1'b1;
          ready <= miss_woken[0];
        end else if (allocate[1][i]) begin
          valid <= 1'b1;
          ready <= miss_woken[1];
        end else if (taken[i]) begin
          valid <= 1'b0;
          ready <= 1'b0;
        end else if (valid && fill_match[i]) begin
          ready <= 1'b1;
        end

      always_ff @(posedge group_clk)
        if (allocate[0][i])
          payload <= '{line: miss_line[0], ctx: miss_ctx[0], elem: miss_elem[0], pipe: 1'b0,
                        bank: address_bank(miss_wide[0], miss_elem[0][2:0]),
                        row: address_row(miss_wide[0], miss_elem[0][5:1])};
        else if (allocate[1][i])
          payload <= '{line: miss_line[1], ctx: miss_ctx[1], elem: miss_elem[1], pipe: 1'b1,
                        bank: address_bank(miss_wide[1], miss_elem[1][2:0]),
                        row: address_row(miss_wide[1], miss_elem[1][5:1])};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_state
    assign fill_match[i] = fill_q_valid & (entry[i].line == fill_q_line);
    assign taken[i] = (selected[0][i] & candidate_take[0]) | (selected[1][i] & candidate_take[1]);
  end

  // age matrix, upper triangle, older[i][j] set when entry i is older than entry j
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic                        age_clk;

  gsu_clock_gate u_age_gate (
    .clk        (unit_clk),
    .enable     (|miss_arriving | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (age_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_age_column
      if (i < j) begin : g_stored
        logic allocate_i;
        logic allocate_j;

        assign allocate_i = allocate[0][i] | allocate[1][i];
        assign allocate_j = allocate[0][j] | allocate[1][j];

        always_ff @(posedge age_clk)
          if (allocate_i && allocate_j)
            older[i][j] <= allocate[0][i];
          else if (allocate_i)
            older[i][j] <= 1'b0;
          else if (allocate_j)
            older[i][j] <= 1'b1;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_diagonal
        assign older[i][j] = 1'b0;
      end
    end
  end

  // oldest ready entry per pipe
  logic [DEPTH-1:0] ready_now;
  logic [DEPTH-1:0] oldest;

  assign ready_now = entry_valid & entry_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    logic [DEPTH-1:0] blocker;

    for (genvar j = 0; j < DEPTH; j++) begin : g_blocker
      assign blocker[j] = ready_now[j] & (entry[j].pipe == entry[i].pipe) & older[j][i];
    end

    assign oldest[i] = ready_now[i] & ~|blocker;
  end

  for (genvar p = 0; p < 2; p++) begin : g_candidate
    always_comb begin
      for (int i = 0; i < DEPTH; i++)
        selected[p][i] = oldest[i] & (entry[i].pipe == 1'(p));
      candidate_valid[p] = |selected[p];
      candidate_ctx[p] = '0;
      candidate_elem[p] = '0;
      candidate_bank[p] = '0;
      candidate_row[p] = '0;
      for (int i = 0; i < DEPTH; i++)
        if (selected[p][i]) begin
          candidate_ctx[p] = candidate_ctx[p] | entry[i].ctx;
          candidate_elem[p] = candidate_elem[p] | entry[i].elem;
          candidate_bank[p] = candidate_bank[p] | entry[i].bank;
          candidate_row[p] = candidate_row[p] | entry[i].row;
        end
    end
  end

  // contexts with entries
  always_comb begin
    context_busy = '0;
    for (int i = 0; i < DEPTH; i++)
      if (entry_valid[i])
        context_busy[entry[i].ctx] = 1'b1;
  end

  always_ff @(posedge unit_clk)
    if (rst_n) begin
      assert ($onehot0(selected[0]) && $onehot0(selected[1])) else $error("replay select is not one-hot");
      assert ((allocate[0] & allocate[1]) == '0) else $error("one replay entry allocated twice");
      assert ((allocate[0] & entry_valid) == '0 && (allocate[1] & entry_valid) == '0)
        else $error("replay entry over-allocated");
      assert (!(candidate_take[0] && !candidate_valid[0]) && !(candidate_take[1] && !candidate_valid[1]))
        else $error("replay take without a candidate");
    end

endmodule
