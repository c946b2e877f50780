module gsu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;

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

  assign rst_n = test_mode ? rst_pin_n : hold_stage[1];

endmodule
