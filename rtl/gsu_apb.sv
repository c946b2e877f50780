module gsu_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_pin_n,
  input  logic        test_mode,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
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

  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [3:0]  request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  gsu_apb_slave u_slave (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .core_rst_pin_n (core_rst_pin_n),
    .test_mode      (test_mode),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  gsu_apb_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .any_active      (any_active),
    .active_contexts (active_contexts),
    .block_enable    (block_enable),
    .ld0_enable      (ld0_enable),
    .ld1_enable      (ld1_enable),
    .st_enable       (st_enable),
    .event_cmp_taken (event_cmp_taken),
    .event_cmp_fault (event_cmp_fault),
    .event_cmp_ctx   (event_cmp_ctx),
    .event_cmp_elem  (event_cmp_elem),
    .event_cmp_code  (event_cmp_code),
    .event_ld0_taken (event_ld0_taken),
    .event_ld1_taken (event_ld1_taken),
    .event_st_taken  (event_st_taken),
    .event_miss      (event_miss),
    .event_retry     (event_retry),
    .event_replay    (event_replay),
    .event_fault     (event_fault)
  );

endmodule
