module gsu_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [3:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        any_active,
  input  logic [7:0]  active_contexts,
  output logic        block_enable,
  output logic        ld0_enable,
  output logic        ld1_enable,
  output logic        st_enable,
  input  logic        event_cmp_taken,
  input  logic        event_cmp_fault,
  input  logic [2:0]  event_cmp_ctx,
  input  logic [5:0]  event_cmp_elem,
  input  logic [3:0]  event_cmp_code,
  input  logic        event_ld0_taken,
  input  logic        event_ld1_taken,
  input  logic        event_st_taken,
  input  logic [1:0]  event_miss,
  input  logic [1:0]  event_retry,
  input  logic [1:0]  event_replay,
  input  logic [2:0]  event_fault
);

  typedef enum logic [1:0] {
    Idle,
    Accessing,
    Releasing
  } state_t;

  localparam int CounterCount = 8;
  localparam logic [9:0] CtrlWord = 10'h000;
  localparam logic [9:0] StatusWord = 10'h001;
  localparam logic [9:0] FaultWord = 10'h002;
  localparam logic [9:0] IdWord = 10'h003;
  localparam logic [9:0] CounterBase = 10'h004;
  localparam logic [15:0] BlockId = 16'h4753;
  localparam logic [7:0] MajorRevision = 8'd1;
  localparam logic [7:0] MinorRevision = 8'd3;

  state_t      state;
  logic        request_sync;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [3:0]  access_data;
  logic        access;
  logic        write_ctrl;
  logic        clear_fault;
  logic [CounterCount-1:0] clear_counter;
  logic        counter_hit;
  logic [2:0]  counter_index;
  logic [31:0] read_value;
  logic        read_error;
  logic [7:0]  minor_revision;

  logic [3:0]  ctrl;
  logic [2:0]  in_effect;
  logic        load_change;
  logic        store_change;
  logic [13:0] fault_status;

  logic        cmp_fault;
  logic [2:0]  cmp_ctx;
  logic [5:0]  cmp_elem;
  logic [3:0]  cmp_code;
  logic [CounterCount-1:0][2:0]  increment;
  logic [CounterCount-1:0][31:0] counter;

  gsu_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // clocks of the access, event and counter registers
  logic access_clk;
  logic event_clk;
  logic event_seen;
  logic counter_write;

  gsu_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (request_sync | (state != Idle) | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  assign event_seen = event_cmp_taken | event_ld0_taken | event_ld1_taken | event_st_taken
                    | (|event_miss) | (|event_retry) | (|event_replay) | (|event_fault);

  gsu_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (event_seen | (|increment) | cmp_fault | access | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (event_clk)
  );

  assign counter_write = access & access_write;

  // four-phase handshake; after a reset a request from before it is let fall unserved,
  // because the apb side has answered it with an error
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      state <= Releasing;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (request_sync) begin
            state <= Accessing;
          end
        end
        Accessing: begin
          state <= Releasing;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= Idle;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // request payload, taken once the request is seen
  always_ff @(posedge access_clk) begin
    if (state == Idle && request_sync) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // minor revision, one tie cell a bit
  for (genvar index = 0; index < 8; index++) begin : g_minor
    gsu_revision_tie #(
      .VALUE (MinorRevision[index])
    ) u_revision (
      .value (minor_revision[index])
    );
  end

  // decode
  assign access = (state == Accessing);
  assign counter_hit = (access_addr >= CounterBase) && (access_addr < CounterBase + 10'(CounterCount));
  assign counter_index = 3'(access_addr - CounterBase);
  assign write_ctrl = access && access_write && (access_addr == CtrlWord);
  assign clear_fault = access && access_write && (access_addr == FaultWord) && access_data[0];

  always_comb begin
    for (int index = 0; index < CounterCount; index++) begin
      clear_counter[index] = access && access_write && counter_hit && (counter_index == 3'(index));
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (access_addr == CtrlWord) begin
      read_value = {28'd0, ctrl};
    end else if (access_addr == StatusWord) begin
      read_value = {16'd0, active_contexts, 4'd0, in_effect, any_active};
    end else if (access_addr == FaultWord) begin
      read_value = {18'd0, fault_status};
    end else if (access_addr == IdWord) begin
      read_value = {BlockId, MajorRevision, minor_revision};
    end else if (counter_hit) begin
      read_value = counter[counter_index];
    end else begin
      read_error = 1'b1;
    end
  end

  // response, held while acknowledge is high
  always_ff @(posedge access_clk) begin
    if (access) begin
      response_data <= read_value;
      response_error <= read_error;
    end
  end

  // control register
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      ctrl <= 4'hf;
    end else if (write_ctrl) begin
      ctrl <= access_data;
    end
  end

  // pipe enables in effect: taken while no context is active, or at once for a kind with none in effect
  assign load_change = !any_active || (in_effect[1:0] == 2'b00);
  assign store_change = !any_active || !in_effect[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_effect <= 3'b000;
    end else begin
      if (load_change) begin
        in_effect[1:0] <= ctrl[2:1];
      end
      if (store_change) begin
        in_effect[2] <= ctrl[3];
      end
    end
  end

  assign block_enable = ctrl[0];
  assign ld0_enable = in_effect[0];
  assign ld1_enable = in_effect[1];
  assign st_enable = in_effect[2];

  // events, registered once on their way across the block
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      cmp_fault <= 1'b0;
      increment <= '0;
    end else begin
      cmp_fault <= event_cmp_taken && event_cmp_fault;
      increment[0] <= {2'd0, event_cmp_taken};
      increment[1] <= {2'd0, event_ld0_taken};
      increment[2] <= {2'd0, event_ld1_taken};
      increment[3] <= {2'd0, event_st_taken};
      increment[4] <= {1'b0, event_miss};
      increment[5] <= {1'b0, event_retry};
      increment[6] <= {1'b0, event_replay};
      increment[7] <= event_fault;
    end
  end

  always_ff @(posedge event_clk) begin
    if (event_cmp_taken) begin
      cmp_ctx <= event_cmp_ctx;
      cmp_elem <= event_cmp_elem;
      cmp_code <= event_cmp_code;
    end
  end

  // first faulting report since the last clear; a report at the clearing edge is kept
  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      fault_status <= '0;
    end else if (cmp_fault && (!fault_status[0] || clear_fault)) begin
      fault_status <= {cmp_code, cmp_elem, cmp_ctx, 1'b1};
    end else if (clear_fault) begin
      fault_status <= '0;
    end
  end

  // counters; a write clears, and the events of that cycle are still counted
  for (genvar index = 0; index < CounterCount; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    gsu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((|increment[index]) | counter_write | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear_counter[index]) begin
        count <= 32'(increment[index]);
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

endmodule
