module gsu_context
  import gsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             activate_valid,
  input  logic [2:0]       activate_ctx,
  input  logic [63:0]      activate_mask,
  input  logic [5:0]       activate_start,
  input  logic             activate_store,
  input  logic             activate_wide,
  input  logic [7:0]       context_store,
  input  logic [7:0]       context_wide,

  input  logic [3:0]       lane_valid,
  input  logic [3:0][2:0]  lane_ctx,
  input  logic [3:0][5:0]  lane_elem,
  input  logic [3:0]       lane_fault,

  input  logic [2:0]       select_valid,
  input  logic [2:0][2:0]  select_ctx,
  input  logic [2:0][5:0]  select_elem,
  input  logic [2:0]       send_valid,
  input  logic [2:0][2:0]  send_ctx,
  input  logic [5:0]       kill_valid,
  input  logic [5:0][2:0]  kill_ctx,

  input  logic [2:0]       response_live,
  input  logic [2:0][2:0]  response_ctx,
  input  logic [2:0][5:0]  response_elem,
  input  logic [2:0]       response_done,
  input  logic [2:0]       response_retry,
  input  logic [2:0]       response_fault,
  input  logic [2:0][3:0]  response_code,

  input  logic [7:0]       replay_busy,
  input  logic [7:0]       store_beats_done,
  input  logic [7:0]       squash_pending,

  input  logic             free_valid,
  input  logic [2:0]       free_ctx,

  output logic [7:0]       context_active,
  output logic             any_active,
  output logic [7:0][63:0] remaining,
  output logic [7:0][63:0] addressed,
  output logic [7:0][63:0] issued,
  output logic [7:0][63:0] done,
  output logic [7:0]       fault_valid,
  output logic [7:0][5:0]  fault_elem,
  output logic [7:0][3:0]  fault_code,
  output logic [7:0]       fault_lowered,
  output logic [2:0]       lane_fault_count,
  output logic [7:0]       finished,

  output logic             scatter_valid,
  output logic [2:0]       scatter_ctx,
  output logic             report_valid,
  output logic [2:0]       report_ctx
);

  // unit clock
  logic unit_clk;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (any_active | activate_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // set and clear vectors shared by the contexts
  logic [2:0][63:0] select_onehot;
  logic [2:0][63:0] response_onehot;
  logic [3:0][63:0] lane_onehot;

  for (genvar k = 0; k < 3; k++) begin : g_decode
    assign select_onehot[k] = decode(select_elem[k]);
    assign response_onehot[k] = decode(response_elem[k]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_decode
    assign lane_onehot[k] = decode(lane_elem[k]);
  end

  // Address faults count for every active element, above the fault element too. An element
  // with an address fault is never done, so the op's elements not yet done tell which are active.
  logic [7:0][63:0] undone;
  logic [63:0]      lane_undone;
  logic [3:0]       lane_fault_active;

  assign lane_undone = undone[lane_ctx[0]];

  for (genvar k = 0; k < 4; k++) begin : g_lane_fault
    assign lane_fault_active[k] = lane_valid[k] & lane_fault[k] & |(lane_onehot[k] & lane_undone);
  end

  always_comb begin
    lane_fault_count = '0;
    for (int k = 0; k < 4; k++)
      lane_fault_count = lane_fault_count + 3'(lane_fault_active[k]);
  end

  // lowest faulting lane, since lanes hold ascending elements
  logic       lane_fault_any;
  logic [5:0] lane_fault_elem;
  logic [2:0] lane_fault_ctx;

  always_comb begin
    lane_fault_any = 1'b0;
    lane_fault_elem = '0;
    lane_fault_ctx = '0;
    for (int k = 3; k >= 0; k--)
      if (lane_fault_active[k]) begin
        lane_fault_any = 1'b1;
        lane_fault_elem = lane_elem[k];
        lane_fault_ctx = lane_ctx[k];
      end
  end

  // fault sources are the three responses and the lanes
  logic [3:0]      source_valid;
  logic [3:0][2:0] source_ctx;
  logic [3:0][5:0] source_elem;
  logic [3:0][3:0] source_code;
  logic [3:0][3:0] source_before;

  assign source_valid = {lane_fault_any, response_fault};
  assign source_ctx = {lane_fault_ctx, response_ctx};
  assign source_elem = {lane_fault_elem, response_elem};
  assign source_code = {ADDRESS_FAULT_CODE, response_code};

  // source j wins over source k when its element is lower, ties to the lower source
  always_comb
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++)
        source_before[j][k] = (source_elem[j] < source_elem[k]) || (source_elem[j] == source_elem[k] && j < k);

  // element count of the op
  function automatic logic [63:0] op_elements(input logic wide, input logic [5:0] start, input logic [63:0] mask);
    logic [63:0] result;
    for (int i = 0; i < 64; i++)
      result[i] = mask[i] && 6'(i) >= start && (!wide || i < 32);
    return result;
  endfunction

  // lane groups per op, 8 for 64-bit and 16 for 32-bit elements
  logic [7:0][4:0] lane_groups;
  logic [7:0][6:0] outstanding;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic context_clk;
    logic activate_here;
    logic [63:0] done_set;
    logic [63:0] issued_set;
    logic [63:0] issued_clear;
    logic [63:0] addressed_set;
    logic [3:0]  candidate;
    logic [3:0]  winner;
    logic [5:0]  lowered_elem;
    logic [3:0]  lowered_code;
    logic [1:0]  send_count;
    logic [3:0]  release_count;
    logic        lane_here;

    assign activate_here = activate_valid & (activate_ctx == 3'(c));

    gsu_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (context_active[c] | activate_here | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (context_clk)
    );

    always_comb begin
      done_set = '0;
      issued_set = '0;
      issued_clear = '0;
      addressed_set = '0;
      send_count = '0;
      release_count = '0;
      for (int k = 0; k < 3; k++) begin
        if (response_done[k] && response_ctx[k] == 3'(c))
          done_set = done_set | response_onehot[k];
        if (response_retry[k] && response_ctx[k] == 3'(c))
          issued_clear = issued_clear | response_onehot[k];
        if (select_valid[k] && select_ctx[k] == 3'(c))
          issued_set = issued_set | select_onehot[k];
        if (send_valid[k] && send_ctx[k] == 3'(c))
          send_count = send_count + 2'd1;
        if (response_live[k] && response_ctx[k] == 3'(c))
          release_count = release_count + 4'd1;
      end
      for (int k = 0; k < 6; k++)
        if (kill_valid[k] && kill_ctx[k] == 3'(c))
          release_count = release_count + 4'd1;
      for (int k = 0; k < 4; k++)
        if (lane_valid[k] && !lane_fault[k] && lane_ctx[k] == 3'(c))
          addressed_set = addressed_set | lane_onehot[k];
    end

    assign lane_here = |lane_valid & (lane_ctx[0] == 3'(c));

    logic        fault_valid_q;
    logic [5:0]  fault_elem_q;
    logic [3:0]  fault_code_q;
    logic [6:0]  outstanding_q;
    logic [4:0]  lane_groups_q;
    logic [63:0] remaining_q;
    logic        all_done_q;
    logic [63:0] addressed_q;
    logic [63:0] issued_q;
    logic [63:0] done_q;

    assign fault_valid[c] = fault_valid_q;
    assign fault_elem[c] = fault_elem_q;
    assign fault_code[c] = fault_code_q;
    assign outstanding[c] = outstanding_q;
    assign lane_groups[c] = lane_groups_q;
    // elements still to do below the fault, cut from the cycle the fault element is set
    assign undone[c] = remaining_q;
    assign remaining[c] = remaining_q & below_fault(fault_valid_q, fault_elem_q);
    assign addressed[c] = addressed_q;
    assign issued[c] = issued_q;
    assign done[c] = done_q;

    // fault lowering
    always_comb begin
      for (int k = 0; k < 4; k++)
        candidate[k] = source_valid[k] && source_ctx[k] == 3'(c)
                    && (!fault_valid[c] || source_elem[k] < fault_elem[c]);
      for (int k = 0; k < 4; k++) begin
        winner[k] = candidate[k];
        for (int j = 0; j < 4; j++)
          if (j != k && candidate[j] && source_before[j][k])
            winner[k] = 1'b0;
      end
      lowered_elem = '0;
      lowered_code = '0;
      for (int k = 0; k < 4; k++)
        if (winner[k]) begin
          lowered_elem = lowered_elem | source_elem[k];
          lowered_code = lowered_code | source_code[k];
        end
    end

    assign fault_lowered[c] = |candidate & context_active[c];

    always_ff @(posedge context_clk)
      if (!rst_n) begin
        fault_valid_q <= 1'b0;
        fault_elem_q <= '0;
        fault_code_q <= '0;
        outstanding_q <= '0;
        lane_groups_q <= '0;
      end else if (activate_here) begin
        fault_valid_q <= 1'b0;
        fault_elem_q <= '0;
        fault_code_q <= '0;
        outstanding_q <= '0;
        lane_groups_q <= '0;
      end else begin
        if (fault_lowered[c]) begin
          fault_valid_q <= 1'b1;
          fault_elem_q <= lowered_elem;
          fault_code_q <= lowered_code;
        end
        outstanding_q <= outstanding[c] + 7'(send_count) - 7'(release_count);
        if (lane_here)
          lane_groups_q <= lane_groups[c] + 5'd1;
      end

    // element bitmaps
    // The completion flag takes the fault cut one cycle late, to keep the fault compare out of
    // the writeback pick. The fault element only falls, so the flag is never early.
    always_ff @(posedge context_clk)
      if (!rst_n) begin
        remaining_q <= '0;
        all_done_q <= 1'b0;
        addressed_q <= '0;
        issued_q <= '0;
        done_q <= '0;
      end else if (activate_here) begin
        remaining_q <= op_elements(activate_wide, activate_start, activate_mask);
        all_done_q <= 1'b0;
        addressed_q <= '0;
        issued_q <= '0;
        done_q <= '0;
      end else begin
        remaining_q <= remaining_q & ~done_set;
        all_done_q <= ~|(remaining[c] & ~done_set);
        addressed_q <= addressed[c] | addressed_set;
        issued_q <= (issued[c] | issued_set) & ~issued_clear;
        done_q <= done[c] | done_set;
      end

    assign finished[c] = context_active[c] & all_done_q & (outstanding[c] == 7'd0)
                       & !replay_busy[c] & store_beats_done[c] & !squash_pending[c]
                       & (lane_groups[c] == (context_wide[c] ? 5'd8 : 5'd16));

    always_ff @(posedge unit_clk)
      if (rst_n && context_active[c]) begin
        assert (8'(outstanding[c]) + 8'(send_count) >= 8'(release_count))
          else $error("context %0d answers more requests than it sent", c);
      end
  end

  // active contexts
  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      context_active <= '0;
    end else begin
      for (int c = 0; c < 8; c++)
        if (activate_valid && activate_ctx == 3'(c))
          context_active[c] <= 1'b1;
        else if (free_valid && free_ctx == 3'(c))
          context_active[c] <= 1'b0;
    end

  assign any_active = |context_active;

  // scatter dispatch order, with separate issue and report heads
  logic [7:0][2:0] scatter_order;
  logic [3:0]      scatter_write;
  logic [3:0]      scatter_issue;
  logic [3:0]      scatter_report;
  logic            scatter_push;
  logic            scatter_pop;
  logic            scatter_advance;

  assign scatter_push = activate_valid & activate_store;
  assign scatter_valid = scatter_issue != scatter_write;
  assign scatter_ctx = scatter_order[scatter_issue[2:0]];
  assign report_valid = scatter_report != scatter_write;
  assign report_ctx = scatter_order[scatter_report[2:0]];
  assign scatter_pop = free_valid & context_store[free_ctx];
  assign scatter_advance = scatter_valid & ~|(remaining[scatter_ctx] & ~issued[scatter_ctx]);

  always_ff @(posedge unit_clk)
    if (scatter_push)
      scatter_order[scatter_write[2:0]] <= activate_ctx;

  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      scatter_write <= '0;
      scatter_issue <= '0;
      scatter_report <= '0;
    end else begin
      scatter_write <= scatter_write + 4'(scatter_push);
      scatter_report <= scatter_report + 4'(scatter_pop);
      if (scatter_pop && scatter_issue == scatter_report)
        scatter_issue <= scatter_issue + 4'd1;
      else if (scatter_advance)
        scatter_issue <= scatter_issue + 4'd1;
    end

  always_ff @(posedge unit_clk)
    if (rst_n) begin
      assert (!(scatter_pop && (!report_valid || report_ctx != free_ctx)))
        else $error("scatter report out of dispatch order");
      assert (!(activate_valid && context_active[activate_ctx]))
        else $error("activation of an active context");
    end

endmodule
