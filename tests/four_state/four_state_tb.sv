`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime APB_PERIOD = 10.0;
  localparam int RESET_APB_CYCLES = 20;
  localparam int IDLE_APB_CYCLES = 300;

  // the domain reset is in effect by the fourth edge after the pin, and its registers by the next
  localparam int SETTLE_EDGES = 5;

  logic         core_clk = 0;
  logic         core_rst_n;
  logic         apb_clk = 0;
  logic         apb_rst_n;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [16:0]  scan_in = 'x;
  wire  [16:0]  scan_out;

  // idle interfaces: every valid low, every ready to the block high, payloads undefined
  logic         disp_valid = 0;
  wire          disp_ready;
  logic [2:0]   disp_ctx = 'x;
  logic         disp_store = 'x;
  logic         disp_wide = 'x;
  logic [1:0]   disp_scale = 'x;
  logic [47:0]  disp_base = 'x;
  logic [63:0]  disp_mask = 'x;
  logic [5:0]   disp_start = 'x;

  logic         idx_valid = 0;
  wire          idx_ready;
  logic [2:0]   idx_ctx = 'x;
  logic [511:0] idx_data = 'x;

  logic         sdat_valid = 0;
  wire          sdat_ready;
  logic [2:0]   sdat_ctx = 'x;
  logic [511:0] sdat_data = 'x;

  wire          wb_valid;
  logic         wb_ready = 1;
  wire  [2:0]   wb_ctx;
  wire  [2:0]   wb_beat;
  wire  [255:0] wb_data;
  wire  [31:0]  wb_be;

  wire          cmp_valid;
  logic         cmp_ready = 1;
  wire  [2:0]   cmp_ctx;
  wire          cmp_fault;
  wire  [5:0]   cmp_elem;
  wire  [3:0]   cmp_code;

  wire          ld0_req_valid;
  logic         ld0_req_ready = 1;
  wire  [47:0]  ld0_req_addr;
  wire          ld0_req_wide;
  wire          ld0_req_split;
  wire  [2:0]   ld0_req_ctx;
  wire  [5:0]   ld0_req_elem;
  logic         ld0_rsp_valid = 0;
  logic [2:0]   ld0_rsp_ctx = 'x;
  logic [5:0]   ld0_rsp_elem = 'x;
  logic [1:0]   ld0_rsp_status = 'x;
  logic [63:0]  ld0_rsp_data = 'x;
  logic [3:0]   ld0_rsp_code = 'x;

  wire          ld1_req_valid;
  logic         ld1_req_ready = 1;
  wire  [47:0]  ld1_req_addr;
  wire          ld1_req_wide;
  wire          ld1_req_split;
  wire  [2:0]   ld1_req_ctx;
  wire  [5:0]   ld1_req_elem;
  logic         ld1_rsp_valid = 0;
  logic [2:0]   ld1_rsp_ctx = 'x;
  logic [5:0]   ld1_rsp_elem = 'x;
  logic [1:0]   ld1_rsp_status = 'x;
  logic [63:0]  ld1_rsp_data = 'x;
  logic [3:0]   ld1_rsp_code = 'x;

  wire          st_req_valid;
  logic         st_req_ready = 1;
  wire  [47:0]  st_req_addr;
  wire  [63:0]  st_req_data;
  wire  [7:0]   st_req_be;
  wire          st_req_split;
  wire  [2:0]   st_req_ctx;
  wire  [5:0]   st_req_elem;
  logic         st_rsp_valid = 0;
  logic [2:0]   st_rsp_ctx = 'x;
  logic [5:0]   st_rsp_elem = 'x;
  logic         st_rsp_status = 'x;
  logic [3:0]   st_rsp_code = 'x;
  wire          st_squash_valid;
  wire  [2:0]   st_squash_ctx;
  wire  [5:0]   st_squash_elem;

  logic         fill_valid = 0;
  logic [41:0]  fill_line = 'x;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 'x;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  celestite_gsu dut (.*);

  // control outputs by domain
  wire [8:0] core_controls = {disp_ready, idx_ready, sdat_ready, wb_valid, cmp_valid,
                              ld0_req_valid, ld1_req_valid, st_req_valid, st_squash_valid};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  string core_names [9] = '{"disp_ready", "idx_ready", "sdat_ready", "wb_valid", "cmp_valid",
                            "ld0_req_valid", "ld1_req_valid", "st_req_valid", "st_squash_valid"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(APB_PERIOD * 0.37);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  int core_edges = 0;
  int apb_edges = 0;
  int core_unknown = 0;
  int apb_unknown = 0;
  int squashes = 0;
  bit checking = 0;

  // sampled mid-cycle, from SETTLE_EDGES edges after the pins are asserted, through reset, release and idle
  always @(negedge core_clk) begin
    core_edges++;
    if (core_edges > SETTLE_EDGES) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(core_controls[8 - bit_index])) begin
          core_unknown++;
          if (core_unknown <= 5)
            $display("four_state: %s is %b at core edge %0d (%s)", core_names[bit_index],
                     core_controls[8 - bit_index], core_edges, core_rst_n ? "after release" : "in reset");
        end
      end
      if (st_squash_valid === 1'b1) squashes++;
    end
  end

  always @(negedge apb_clk) begin
    apb_edges++;
    if (apb_edges > SETTLE_EDGES) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ($isunknown(apb_controls[1 - bit_index])) begin
          apb_unknown++;
          if (apb_unknown <= 5)
            $display("four_state: %s is %b at apb edge %0d (%s)", apb_names[bit_index],
                     apb_controls[1 - bit_index], apb_edges, apb_rst_n ? "after release" : "in reset");
        end
      end
    end
  end

  initial begin
    string label;
    if (!$value$plusargs("label=%s", label)) label = "design";
    core_rst_n = 0;
    apb_rst_n = 0;
    #(APB_PERIOD * RESET_APB_CYCLES + 0.3);
    core_rst_n = 1;
    #(APB_PERIOD * 0.21);
    apb_rst_n = 1;
    #(APB_PERIOD * IDLE_APB_CYCLES);

    $display("four_state: %s, %0d squash cycles after the core reset", label, squashes);
    if (core_unknown || apb_unknown || core_edges < 8 * IDLE_APB_CYCLES || apb_edges < IDLE_APB_CYCLES) begin
      $display("four_state: %s, %0d unknown core control samples, %0d unknown apb control samples FAIL",
               label, core_unknown, apb_unknown);
      $fatal(1);
    end
    $display("four_state: %s, 11 control outputs known over %0d core and %0d apb cycles from reset PASS",
             label, core_edges - SETTLE_EDGES, apb_edges - SETTLE_EDGES);
    $finish;
  end

endmodule
