module gsu_writeback
  import gsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             any_active,

  input  logic [7:0]       finished,
  input  logic [7:0]       context_store,
  input  logic [7:0]       context_wide,
  input  logic [7:0][63:0] done,
  input  logic [7:0]       fault_valid,
  input  logic [7:0][5:0]  fault_elem,
  input  logic [7:0][3:0]  fault_code,
  input  logic             report_valid,
  input  logic [2:0]       report_ctx,

  output logic [3:0]       dbank_read_enable,
  output logic [5:0]       dbank_read_addr,
  input  logic [3:0][63:0] dbank_read_data,

  input  logic             row_request,
  input  logic [5:0]       row_addr,
  output logic             row_grant,

  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [2:0]       wb_ctx,
  output logic [2:0]       wb_beat,
  output logic [255:0]     wb_data,
  output logic [31:0]      wb_be,

  output logic             cmp_valid,
  input  logic             cmp_ready,
  output logic [2:0]       cmp_ctx,
  output logic             cmp_fault,
  output logic [5:0]       cmp_elem,
  output logic [3:0]       cmp_code,

  output logic             free_valid,
  output logic [2:0]       free_ctx
);

  // unit clock
  logic unit_clk;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (any_active | |dbank_read_enable | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // pick a finished op round robin, scatters only in dispatch order
  logic [7:0] eligible;
  logic [7:0] eligible_after;
  logic [7:0] pick_onehot;
  logic [2:0] pick_ctx;
  logic [2:0] last_picked;
  logic       pick;
  logic       idle;
  logic       busy;

  always_comb
    for (int c = 0; c < 8; c++) begin
      eligible[c] = finished[c] & (!context_store[c] | (report_valid & (report_ctx == 3'(c))));
      eligible_after[c] = eligible[c] & (3'(c) > last_picked);
    end

  assign pick_onehot = |eligible_after ? eligible_after & ~(eligible_after - 8'd1) : eligible & ~(eligible - 8'd1);
  assign pick = idle & |eligible;

  always_ff @(posedge unit_clk)
    if (!rst_n)
      last_picked <= 3'd7;
    else if (pick)
      last_picked <= pick_ctx;

  always_comb begin
    pick_ctx = '0;
    for (int c = 0; c < 8; c++)
      if (pick_onehot[c])
        pick_ctx = pick_ctx | 3'(c);
  end

  // read registers, macro output, skid and beat register
  logic [2:0]  context_q;
  logic        wide_q;
  logic [63:0] enabled_q;
  logic [3:0]  rows_read;
  logic        read_q;
  logic        row_read_q;
  logic [2:0]  read_row_q;
  logic        macro_pending;
  logic [2:0]  macro_row;
  logic        skid_valid;
  logic [2:0]  skid_row;
  logic [255:0] skid_data;
  logic        beat_taken;
  logic        beat_free;
  logic [1:0]  held;
  logic        room;
  logic        read_next;
  logic        beat_from_skid;
  logic        beat_from_macro;
  logic        skid_load;
  logic        displaced;
  logic        last_beat;

  assign beat_taken = wb_valid & wb_ready;
  assign beat_free = !wb_valid | wb_ready;
  assign held = 2'(wb_valid) + 2'(skid_valid) + 2'(macro_pending);

  // A writeback read overwrites the macro output only when its old row can move on at the same
  // edge. A store-data row read does not wait for that, so wb_ready never holds the store pipe.
  // A writeback row that it displaces is read again. Row 0 of a new op goes first to keep the
  // latency. Nothing is held while writeback is not busy, so room is then always true.
  assign room = 3'(held) - 3'(beat_taken) + 3'(read_q) <= 3'd2;
  assign read_next = pick ? !context_store[pick_ctx]
                   : busy & (rows_read != 4'd8) & room & !row_request;
  assign row_grant = row_request & !pick;

  assign beat_from_skid = beat_free & skid_valid;
  assign beat_from_macro = beat_free & !skid_valid & macro_pending;
  assign skid_load = (read_q | row_read_q) & macro_pending & !beat_from_macro & (!skid_valid | beat_from_skid);
  assign displaced = row_read_q & macro_pending & !beat_from_macro & !skid_load;
  assign last_beat = beat_taken & (wb_beat == 3'd7);

  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      dbank_read_enable <= '0;
    end else begin
      dbank_read_enable <= {4{read_next | row_grant}};
    end

  always_ff @(posedge unit_clk)
    if (read_next)
      dbank_read_addr <= {pick ? pick_ctx : context_q, pick ? 3'd0 : rows_read[2:0]};
    else if (row_grant)
      dbank_read_addr <= row_addr;

  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      idle <= 1'b1;
      busy <= 1'b0;
      rows_read <= '0;
      read_q <= 1'b0;
      row_read_q <= 1'b0;
      macro_pending <= 1'b0;
      skid_valid <= 1'b0;
      wb_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      read_q <= read_next;
      row_read_q <= row_grant;
      if (pick) begin
        idle <= 1'b0;
        busy <= !context_store[pick_ctx];
        cmp_valid <= context_store[pick_ctx];
        rows_read <= 4'(!context_store[pick_ctx]);
      end else begin
        if (displaced)
          rows_read <= 4'(macro_row);
        else if (read_next)
          rows_read <= rows_read + 4'd1;
        if (last_beat) begin
          busy <= 1'b0;
          cmp_valid <= 1'b1;
        end
        if (cmp_valid && cmp_ready) begin
          cmp_valid <= 1'b0;
          idle <= 1'b1;
        end
      end
      macro_pending <= read_q | (macro_pending & !beat_from_macro & !skid_load & !row_read_q);
      skid_valid <= skid_load | (skid_valid & !beat_from_skid);
      wb_valid <= beat_from_skid | beat_from_macro | (wb_valid & !beat_taken);
    end

  // byte enables of elements that are active, below the fault and done
  function automatic logic [31:0] beat_enables(input logic wide, input logic [63:0] enabled, input logic [2:0] row);
    logic [31:0] result;
    for (int i = 0; i < 8; i++)
      result[4*i +: 4] = {4{wide ? enabled[4*row + i/2] : enabled[8*row + i]}};
    return result;
  endfunction

  logic [2:0]   beat_row;
  logic [255:0] beat_raw;
  logic [31:0]  beat_enable;
  logic [255:0] beat_mask;

  assign beat_row = beat_from_skid ? skid_row : macro_row;
  assign beat_raw = beat_from_skid ? skid_data : dbank_read_data;
  assign beat_enable = beat_enables(wide_q, enabled_q, beat_row);

  always_comb
    for (int i = 0; i < 32; i++)
      beat_mask[8*i +: 8] = {8{beat_enable[i]}};

  // beat registers, while a row is read or held
  logic beat_clk;

  gsu_clock_gate u_beat_gate (
    .clk        (unit_clk),
    .enable     (read_q | macro_pending | skid_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge unit_clk)
    if (read_next)
      read_row_q <= pick ? 3'd0 : rows_read[2:0];

  always_ff @(posedge beat_clk) begin
    if (read_q)
      macro_row <= read_row_q;
    if (skid_load) begin
      skid_row <= macro_row;
      skid_data <= dbank_read_data;
    end
    if (beat_from_skid || beat_from_macro) begin
      wb_beat <= beat_row;
      wb_data <= beat_raw & beat_mask;
      wb_be <= beat_enable;
    end
  end

  // op registers and report
  always_ff @(posedge unit_clk)
    if (pick) begin
      context_q <= pick_ctx;
      wide_q <= context_wide[pick_ctx];
      enabled_q <= done[pick_ctx] & below_fault(fault_valid[pick_ctx], fault_elem[pick_ctx]);
      cmp_ctx <= pick_ctx;
      cmp_fault <= fault_valid[pick_ctx];
      cmp_elem <= fault_valid[pick_ctx] ? fault_elem[pick_ctx] : 6'd0;
      cmp_code <= fault_valid[pick_ctx] ? fault_code[pick_ctx] : 4'd0;
    end

  assign wb_ctx = context_q;
  assign free_valid = cmp_valid & cmp_ready;
  assign free_ctx = cmp_ctx;

  always_ff @(posedge unit_clk)
    if (rst_n) begin
      assert (!(read_q && held == 2'd3 && !beat_taken)) else $error("writeback read onto a held row");
      assert (!(read_next && row_grant)) else $error("data-bank read port granted twice");
      assert (!(displaced && read_next)) else $error("writeback read past a displaced row");
      assert (busy || (held == 2'd0 && !read_q)) else $error("writeback row held while not busy");
    end

endmodule
