module gsu_merge
  import gsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             any_active,

  input  logic             ld0_rsp_valid,
  input  logic [2:0]       ld0_rsp_ctx,
  input  logic [5:0]       ld0_rsp_elem,
  input  logic [1:0]       ld0_rsp_status,
  input  logic [63:0]      ld0_rsp_data,
  input  logic [3:0]       ld0_rsp_code,

  input  logic             ld1_rsp_valid,
  input  logic [2:0]       ld1_rsp_ctx,
  input  logic [5:0]       ld1_rsp_elem,
  input  logic [1:0]       ld1_rsp_status,
  input  logic [63:0]      ld1_rsp_data,
  input  logic [3:0]       ld1_rsp_code,

  input  logic             st_rsp_valid,
  input  logic [2:0]       st_rsp_ctx,
  input  logic [5:0]       st_rsp_elem,
  input  logic             st_rsp_status,
  input  logic [3:0]       st_rsp_code,

  input  logic [7:0]       context_active,
  input  logic [7:0]       context_store,
  input  logic [7:0]       context_wide,
  input  logic [7:0]       fault_valid,
  input  logic [7:0][5:0]  fault_elem,
  input  logic [7:0]       fault_lowered,

  output logic [2:0]       response_live,
  output logic [2:0][2:0]  response_ctx,
  output logic [2:0][5:0]  response_elem,
  output logic [2:0]       response_done,
  output logic [2:0]       response_retry,
  output logic [2:0]       response_fault,
  output logic [2:0][3:0]  response_code,

  output logic [1:0]       miss_arriving,
  output logic [1:0]       miss_valid,
  output logic [1:0][41:0] miss_line,
  output logic [1:0][2:0]  miss_ctx,
  output logic [1:0][5:0]  miss_elem,
  output logic [1:0]       miss_wide,
  input  logic [1:0]       miss_accept,

  input  logic             store_beat_valid,
  input  logic [2:0]       store_beat_ctx,
  input  logic [1:0]       store_beat_num,
  input  logic [511:0]     store_beat_data,
  output logic             store_beat_pop,

  input  logic [2:0]       request_taken,

  output logic [3:0]       dbank_write_enable,
  output logic [3:0][5:0]  dbank_write_addr,
  output logic [3:0][63:0] dbank_write_data,
  output logic [3:0][63:0] dbank_write_mask,

  output logic             st_squash_valid,
  output logic [2:0]       st_squash_ctx,
  output logic [5:0]       st_squash_elem,
  output logic [7:0]       squash_pending,

  output logic [1:0]       event_miss,
  output logic [1:0]       event_retry,
  output logic [1:0]       event_fault
);

  typedef struct packed {
    logic [2:0]  ctx;
    logic [5:0]  elem;
    logic [1:0]  status;
    logic [63:0] data;
    logic [3:0]  code;
  } response_t;

  // unit clock
  logic unit_clk;
  logic unit_busy;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (any_active | unit_busy | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // response input registers, store status 1 taken as a fault
  logic [2:0]      rsp_valid;
  response_t [2:0] rsp_in;
  response_t [2:0] rsp;

  always_ff @(posedge unit_clk)
    if (!rst_n)
      rsp_valid <= '0;
    else
      rsp_valid <= {st_rsp_valid, ld1_rsp_valid, ld0_rsp_valid};

  assign rsp_in[0] = '{ctx: ld0_rsp_ctx, elem: ld0_rsp_elem, status: ld0_rsp_status, data: ld0_rsp_data,
                       code: ld0_rsp_code};
  assign rsp_in[1] = '{ctx: ld1_rsp_ctx, elem: ld1_rsp_elem, status: ld1_rsp_status, data: ld1_rsp_data,
                       code: ld1_rsp_code};
  assign rsp_in[2] = '{ctx: st_rsp_ctx, elem: st_rsp_elem, status: st_rsp_status ? LOAD_FAULT : LOAD_HIT,
                       data: 64'd0, code: st_rsp_code};

  // Each pipe's payload register is clocked for eight cycles after a request is taken, the latest
  // an answer can come. The window also opens at reset, for answers to requests from before it.
  logic [2:0][3:0] answer_window;

  always_ff @(posedge unit_clk)
    for (int k = 0; k < 3; k++)
      if (!rst_n || request_taken[k])
        answer_window[k] <= 4'd8;
      else if (answer_window[k] != 4'd0)
        answer_window[k] <= answer_window[k] - 4'd1;

  for (genvar k = 0; k < 3; k++) begin : g_response
    logic      response_clk;
    response_t payload;

    gsu_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((answer_window[k] != 4'd0) | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (response_clk)
    );

    always_ff @(posedge response_clk)
      payload <= rsp_in[k];

    assign rsp[k] = payload;
  end

  // A response counts against its context while that context is active, and acts only when
  // its element is below the fault.
  logic [2:0] in_flight;

  for (genvar k = 0; k < 3; k++) begin : g_decode
    logic [2:0] ctx;
    assign ctx = rsp[k].ctx;
    assign response_live[k] = rsp_valid[k] & context_active[ctx];
    assign in_flight[k] = response_live[k] & (!fault_valid[ctx] || rsp[k].elem < fault_elem[ctx]);
    assign response_ctx[k] = ctx;
    assign response_elem[k] = rsp[k].elem;
    assign response_done[k] = in_flight[k] & (rsp[k].status == LOAD_HIT);
    assign response_fault[k] = in_flight[k] & (rsp[k].status == LOAD_FAULT);
    assign response_code[k] = rsp[k].code;
  end

  for (genvar p = 0; p < 2; p++) begin : g_miss
    assign miss_arriving[p] = rsp_valid[p] & (rsp[p].status == LOAD_MISS);
    assign miss_valid[p] = in_flight[p] & (rsp[p].status == LOAD_MISS);
    assign miss_line[p] = rsp[p].data[41:0];
    assign miss_ctx[p] = rsp[p].ctx;
    assign miss_elem[p] = rsp[p].elem;
    assign miss_wide[p] = context_wide[rsp[p].ctx];
    assign response_retry[p] = in_flight[p] & ((rsp[p].status == LOAD_RETRY)
                             | ((rsp[p].status == LOAD_MISS) & !miss_accept[p]));
  end

  assign response_retry[2] = 1'b0;

  // return writes
  logic [3:0][1:0] return_use;
  logic [1:0][1:0] return_bank;
  logic [1:0][5:0] return_row;
  logic [1:0][63:0] return_data;
  logic [1:0][63:0] return_mask;

  for (genvar p = 0; p < 2; p++) begin : g_return
    logic        wide;
    logic [4:0]  word;
    assign wide = context_wide[rsp[p].ctx];
    assign word = data_word(wide, rsp[p].elem);
    assign return_bank[p] = word[1:0];
    assign return_row[p] = {rsp[p].ctx, word[4:2]};
    assign return_data[p] = wide ? rsp[p].data : {2{rsp[p].data[31:0]}};
    assign return_mask[p] = wide ? '1 : rsp[p].elem[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign return_use[b][p] = response_done[p] & (return_bank[p] == 2'(b));
    end
  end

  // store-data beat words fill the banks that no return writes
  logic [7:0] word_written;
  logic [7:0] word_write;

  always_comb begin
    word_write = '0;
    for (int b = 0; b < 4; b++)
      if (store_beat_valid && !(|return_use[b])) begin
        if (!word_written[b])
          word_write[b] = 1'b1;
        else if (!word_written[b+4])
          word_write[b+4] = 1'b1;
      end
  end

  assign store_beat_pop = store_beat_valid & ((word_written | word_write) == 8'hff);

  always_ff @(posedge unit_clk)
    if (!rst_n)
      word_written <= '0;
    else if (store_beat_pop)
      word_written <= '0;
    else
      word_written <= word_written | word_write;

  always_ff @(posedge unit_clk)
    if (!rst_n)
      dbank_write_enable <= '0;
    else
      for (int b = 0; b < 4; b++)
        dbank_write_enable[b] <= |return_use[b] | word_write[b] | word_write[b+4];

  // The bank write registers are clocked for a response that may return to the bank, or a store-data
  // beat. The enable takes the bank from the element alone, for both widths, to stay short.
  for (genvar b = 0; b < 4; b++) begin : g_write
    logic [1:0]  return_maybe;
    logic        write_clk;
    logic [5:0]  addr;
    logic [63:0] data;
    logic [63:0] mask;

    for (genvar p = 0; p < 2; p++) begin : g_pipe
      assign return_maybe[p] = rsp_valid[p] & ((rsp[p].elem[1:0] == 2'(b)) | (rsp[p].elem[2:1] == 2'(b)));
    end

    gsu_clock_gate u_gate (
      .clk        (unit_clk),
      .enable     ((|return_maybe) | store_beat_valid | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk)
      if (return_use[b][0]) begin
        addr <= return_row[0];
        data <= return_data[0];
        mask <= return_mask[0];
      end else if (return_use[b][1]) begin
        addr <= return_row[1];
        data <= return_data[1];
        mask <= return_mask[1];
      end else if (word_write[b] || word_write[b+4]) begin
        addr <= {store_beat_ctx, store_beat_num, word_write[b+4]};
        data <= word_write[b+4] ? store_beat_data[64*(b+4) +: 64] : store_beat_data[64*b +: 64];
        mask <= '1;
      end

    assign dbank_write_addr[b] = addr;
    assign dbank_write_data[b] = data;
    assign dbank_write_mask[b] = mask;
  end

  // squash, one per cycle, lowest context first, all eight after a reset
  logic [7:0] squash_set;
  logic [7:0] squash_send;

  assign squash_set = fault_lowered & context_store;
  assign squash_send = squash_pending & ~(squash_pending - 8'd1);

  always_ff @(posedge unit_clk)
    if (!rst_n) begin
      squash_pending <= '1;
      st_squash_valid <= 1'b0;
    end else begin
      squash_pending <= (squash_pending & ~squash_send) | squash_set;
      st_squash_valid <= |squash_pending;
    end

  always_ff @(posedge unit_clk)
    for (int c = 0; c < 8; c++)
      if (squash_send[c]) begin
        st_squash_ctx <= 3'(c);
        st_squash_elem <= fault_valid[c] ? fault_elem[c] : 6'd0;
      end

  // events
  always_comb begin
    event_miss = '0;
    event_retry = '0;
    event_fault = '0;
    for (int k = 0; k < 2; k++) begin
      event_miss = event_miss + 2'(rsp_valid[k] & (rsp[k].status == LOAD_MISS));
      event_retry = event_retry + 2'(rsp_valid[k] & (rsp[k].status == LOAD_RETRY)) + 2'(miss_valid[k] & !miss_accept[k]);
    end
    for (int k = 0; k < 3; k++)
      event_fault = event_fault + 2'(rsp_valid[k] & (rsp[k].status == LOAD_FAULT));
  end

  assign unit_busy = |rsp_valid | |dbank_write_enable | |squash_pending | st_squash_valid;

  always_ff @(posedge unit_clk)
    if (rst_n) begin
      for (int b = 0; b < 4; b++)
        assert ($onehot0(return_use[b])) else $error("two returns on data bank %0d", b);
    end

endmodule
