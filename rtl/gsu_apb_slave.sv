module gsu_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_pin_n,
  input  logic        test_mode,
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [3:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    Idle,
    Waiting,
    Responding
  } state_t;

  localparam logic [2:0] ResetWaitLimit = 3'd6;

  state_t     state;
  logic [2:0] reset_wait;
  logic       core_running;
  logic       acknowledge_sync;
  logic       ready_reg;
  logic       start;
  logic       refuse;
  logic       abort;
  logic       finish;

  // a reset synchronizer rather than a plain one, so that a core reset pulse shorter
  // than an apb_clk period is still seen and a request that the core side dropped is aborted
  gsu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_pin_n (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (core_running)
  );

  gsu_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // the access phase may already be on when the bridge leaves reset, so any psel starts,
  // but only once the acknowledge of the previous request has fallen
  assign start = (state == Idle) && psel && core_running && !acknowledge_sync;

  // an access refused for a core reset first waits out the synchronizer, so that one
  // that starts just after the core reset pin is released is still served
  assign refuse = (state == Idle) && psel && !core_running && (reset_wait == ResetWaitLimit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_wait <= 3'd0;
    end else if (start || refuse || !psel) begin
      reset_wait <= 3'd0;
    end else if (state == Idle && !core_running) begin
      reset_wait <= reset_wait + 3'd1;
    end
  end

  assign abort = (state == Waiting) && !core_running;
  assign finish = (state == Waiting) && core_running && acknowledge_sync;

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      request <= 1'b0;
      ready_reg <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Waiting;
            request <= 1'b1;
          end else if (refuse) begin
            state <= Responding;
            ready_reg <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        Waiting: begin
          if (abort || finish) begin
            state <= Responding;
            request <= 1'b0;
            ready_reg <= 1'b1;
            pslverr <= abort || response_error;
          end
        end
        default: begin
          if (psel && penable) begin
            state <= Idle;
            ready_reg <= 1'b0;
            pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  assign pready = ready_reg && rst_n;

  // request payload, held while request is high
  always_ff @(posedge clk) begin
    if (start) begin
      request_addr <= paddr[11:2];
      request_write <= pwrite;
      request_data <= pwdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (refuse || abort) begin
      prdata <= '0;
    end else if (finish) begin
      prdata <= response_data;
    end
  end

endmodule
