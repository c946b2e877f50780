module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // both port clocks are gated from one clock, so the other port's clock being high at an
  // edge of this one means that both ports are clocked at that edge; a read of the row being
  // written returns unknown data, since before reset acts the enable registers hold any value,
  // and the rtl asserts that it never happens once out of reset
  always @(posedge rclk) begin
    if (ren_in) begin
      gsu_sim_pkg::count_macro_access();
      if (wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      gsu_sim_pkg::count_macro_access();
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
