module gsu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;
  logic       functional_mode;

  // asynchronous assertion, synchronous release; these two stages are not scanned
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // plain flops, so the domain reset changes only at an edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], release_stage[1]};
  end

  // test_mode bypass as fixed cells: synthesis otherwise adds a consensus term
  // through which the raw pin still reaches the domain reset with test_mode low
  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (hold_stage[1]),
    .Y  (rst_n)
  );

endmodule
