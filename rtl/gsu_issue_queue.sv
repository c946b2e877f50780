module gsu_issue_queue #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_drop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_taken,
  input  logic             head_drop,

  output logic [WIDTH-1:0] spill_data,
  input  logic             spill_drop,

  output logic             occupied,
  output logic [2:0]       count_next,
  output logic             head_dropped,
  output logic             load_dropped,
  output logic             load_from_spill
);

  logic [WIDTH-1:0] spill [3];
  logic [1:0]       spill_count;
  logic [1:0]       spill_count_next;
  logic             head_free;
  logic             from_spill;
  logic             from_push;
  logic             spill_write;
  logic             head_valid_next;

  assign head_free = !head_valid | head_taken | head_drop;
  assign from_spill = head_free & (spill_count != 2'd0);
  assign from_push = head_free & (spill_count == 2'd0) & push_valid;
  assign spill_write = push_valid & !from_push;
  assign spill_data = spill[0];

  always_comb begin
    if (from_spill)
      head_valid_next = !spill_drop;
    else if (from_push)
      head_valid_next = !push_drop;
    else
      head_valid_next = head_valid & !head_free;
  end

  assign occupied = head_valid | (spill_count != 2'd0);
  assign spill_count_next = spill_count + 2'(spill_write) - 2'(from_spill);
  assign count_next = 3'(head_valid_next) + 3'(spill_count_next);
  assign head_dropped = head_valid & head_drop & !head_taken;
  assign load_dropped = (from_spill & spill_drop) | (from_push & push_drop);
  assign load_from_spill = from_spill;

  always_ff @(posedge clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      spill_count <= '0;
    end else begin
      head_valid <= head_valid_next;
      spill_count <= spill_count_next;
    end

  always_ff @(posedge clk) begin
    if (from_spill)
      head_data <= spill[0];
    else if (from_push)
      head_data <= push_data;

    for (int i = 0; i < 3; i++) begin
      if (spill_write && 2'(i) == spill_count - 2'(from_spill))
        spill[i] <= push_data;
      else if (from_spill && i < 2)
        spill[i] <= spill[i+1];
    end
  end

  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(spill_write && spill_count == 2'd3 && !from_spill)) else $error("issue queue overflow");
    end

endmodule
