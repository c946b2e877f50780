module gsu_addr_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [2:0]       beat_ctx,
  input  logic [1:0]       beat_num,
  input  logic [511:0]     beat_data,
  input  logic             beat_wide,
  input  logic [1:0]       beat_scale,
  input  logic [47:0]      beat_base,
  output logic [3:0]       bank_write_enable,
  output logic [3:0][6:0]  bank_write_addr,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0]       lane_valid,
  output logic [3:0][2:0]  lane_ctx,
  output logic [3:0][5:0]  lane_elem,
  output logic [3:0]       lane_split,
  output logic [3:0]       lane_fault
);

  logic         take;
  logic         busy;
  logic [1:0]   group;
  logic         last_group;

  logic [511:0] held_data;
  logic [2:0]   held_ctx;
  logic [1:0]   held_num;
  logic         held_wide;
  logic [1:0]   held_scale;
  logic [47:0]  held_base;

  logic         shift_valid;
  logic [2:0]   shift_ctx;
  logic [1:0]   shift_num;
  logic [1:0]   shift_group;
  logic         shift_wide;
  logic [47:0]  shift_base;
  logic [6:0]   shift_row;

  logic         write_valid;
  logic [2:0]   write_ctx;
  logic [1:0]   write_num;
  logic [1:0]   write_group;
  logic         write_wide;
  logic [6:0]   write_row;

  // unit clock
  logic unit_clk;
  logic held_clk;

  gsu_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (beat_valid | busy | shift_valid | write_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  // beat hold register, two groups of four lanes for 64-bit indices and four for 32-bit
  assign last_group = busy && (held_wide ? group[0] : (group == 2'd3));
  assign beat_ready = !busy || last_group;
  assign take = beat_valid && beat_ready;

  gsu_clock_gate u_held_gate (
    .clk        (unit_clk),
    .enable     (take | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      group <= 2'd0;
    end else if (take) begin
      busy <= 1'b1;
      group <= 2'd0;
    end else if (last_group) begin
      busy <= 1'b0;
    end else if (busy) begin
      group <= group + 2'd1;
    end
  end

  always_ff @(posedge held_clk) begin
    if (take) begin
      held_data <= beat_data;
      held_ctx <= beat_ctx;
      held_num <= beat_num;
      held_wide <= beat_wide;
      held_scale <= beat_scale;
      held_base <= beat_base;
    end
  end

  // select, extend and scale stage
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= busy;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (busy) begin
      shift_ctx <= held_ctx;
      shift_num <= held_num;
      shift_group <= group;
      shift_wide <= held_wide;
      shift_base <= held_base;
    end
  end

  // add and check stage, into the bank write registers
  always_comb begin
    if (shift_wide) begin
      shift_row = {shift_ctx, 1'b0, shift_num, shift_group[0]};
    end else begin
      shift_row = {shift_ctx, shift_num, shift_group};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= shift_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (shift_valid) begin
      write_ctx <= shift_ctx;
      write_num <= shift_num;
      write_group <= shift_group;
      write_wide <= shift_wide;
      write_row <= shift_row;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [1:0] LaneBits = 2'(lane);

    gsu_addr_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (unit_clk),
      .shift_load (busy),
      .beat_data  (held_data),
      .group      (group),
      .beat_wide  (held_wide),
      .beat_scale (held_scale),
      .write_load (shift_valid),
      .shift_wide (shift_wide),
      .shift_base (shift_base),
      .entry      (bank_write_data[lane])
    );

    assign bank_write_enable[lane] = write_valid;
    assign bank_write_addr[lane] = write_row;
    assign lane_valid[lane] = write_valid;
    assign lane_ctx[lane] = write_ctx;
    assign lane_split[lane] = bank_write_data[lane][48];
    assign lane_fault[lane] = bank_write_data[lane][49];

    // element 8k+4j+lane for 64-bit beats; 16k+8(j/2)+{0,1,4,5}+2(j%2) for 32-bit beats
    always_comb begin
      if (write_wide) begin
        lane_elem[lane] = {1'b0, write_num, write_group[0], LaneBits};
      end else begin
        lane_elem[lane] = {write_num, write_group[1], LaneBits[1], write_group[0], LaneBits[0]};
      end
    end

    // each lane writes its own bank, and the row of its element
    assert property (@(posedge unit_clk) disable iff (!rst_n)
        write_valid |-> (bank_of(lane_elem[lane][2:0], write_wide) == LaneBits))
      else $error("lane %0d element %0d is not in its bank", lane, lane_elem[lane]);

    assert property (@(posedge unit_clk) disable iff (!rst_n)
        write_valid |-> (row_of(write_ctx, lane_elem[lane][5:1], write_wide) == write_row))
      else $error("lane %0d element %0d has the wrong row", lane, lane_elem[lane]);
  end

  // the four banks written in one cycle are different
  assert property (@(posedge unit_clk) disable iff (!rst_n)
      write_valid |-> distinct_banks(lane_elem, write_wide))
    else $error("two lanes write one address bank");

  function automatic logic [1:0] bank_of(input logic [2:0] elem_low, input logic wide);
    return wide ? elem_low[1:0] : {elem_low[2], elem_low[0]};
  endfunction

  function automatic logic [6:0] row_of(input logic [2:0] ctx, input logic [5:1] elem_high, input logic wide);
    return wide ? {ctx, elem_high[5:2]} : {ctx, elem_high[5:3], elem_high[1]};
  endfunction

  function automatic logic distinct_banks(input logic [3:0][5:0] elems, input logic wide);
    logic [3:0] seen;
    seen = '0;
    for (int lane = 0; lane < 4; lane++) begin
      seen[bank_of(elems[lane][2:0], wide)] = 1'b1;
    end
    return &seen;
  endfunction

endmodule
