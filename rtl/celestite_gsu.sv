module celestite_gsu #(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [2:0]   disp_ctx,
  input  logic         disp_store,
  input  logic         disp_wide,
  input  logic [1:0]   disp_scale,
  input  logic [47:0]  disp_base,
  input  logic [63:0]  disp_mask,
  input  logic [5:0]   disp_start,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [2:0]   idx_ctx,
  input  logic [511:0] idx_data,

  input  logic         sdat_valid,
  output logic         sdat_ready,
  input  logic [2:0]   sdat_ctx,
  input  logic [511:0] sdat_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [2:0]   wb_ctx,
  output logic [2:0]   wb_beat,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_be,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [2:0]   cmp_ctx,
  output logic         cmp_fault,
  output logic [5:0]   cmp_elem,
  output logic [3:0]   cmp_code,

  output logic         ld0_req_valid,
  input  logic         ld0_req_ready,
  output logic [47:0]  ld0_req_addr,
  output logic         ld0_req_wide,
  output logic         ld0_req_split,
  output logic [2:0]   ld0_req_ctx,
  output logic [5:0]   ld0_req_elem,
  input  logic         ld0_rsp_valid,
  input  logic [2:0]   ld0_rsp_ctx,
  input  logic [5:0]   ld0_rsp_elem,
  input  logic [1:0]   ld0_rsp_status,
  input  logic [63:0]  ld0_rsp_data,
  input  logic [3:0]   ld0_rsp_code,

  output logic         ld1_req_valid,
  input  logic         ld1_req_ready,
  output logic [47:0]  ld1_req_addr,
  output logic         ld1_req_wide,
  output logic         ld1_req_split,
  output logic [2:0]   ld1_req_ctx,
  output logic [5:0]   ld1_req_elem,
  input  logic         ld1_rsp_valid,
  input  logic [2:0]   ld1_rsp_ctx,
  input  logic [5:0]   ld1_rsp_elem,
  input  logic [1:0]   ld1_rsp_status,
  input  logic [63:0]  ld1_rsp_data,
  input  logic [3:0]   ld1_rsp_code,

  output logic         st_req_valid,
  input  logic         st_req_ready,
  output logic [47:0]  st_req_addr,
  output logic [63:0]  st_req_data,
  output logic [7:0]   st_req_be,
  output logic         st_req_split,
  output logic [2:0]   st_req_ctx,
  output logic [5:0]   st_req_elem,
  input  logic         st_rsp_valid,
  input  logic [2:0]   st_rsp_ctx,
  input  logic [5:0]   st_rsp_elem,
  input  logic         st_rsp_status,
  input  logic [3:0]   st_rsp_code,
  output logic         st_squash_valid,
  output logic [2:0]   st_squash_ctx,
  output logic [5:0]   st_squash_elem,

  input  logic         fill_valid,
  input  logic [41:0]  fill_line,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // chains are stitched after placement, so scan_in is unread until then
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_in_unread;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unread = scan_in;

  // resets
  logic core_rst;
  logic apb_rst;

  gsu_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_rst)
  );

  gsu_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_pin_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_n    (apb_rst)
  );

  // configuration
  logic block_enable;
  logic ld0_enable;
  logic ld1_enable;
  logic st_enable;

  // intake
  logic [7:0]       context_active;
  logic [7:0]       context_store;
  logic [7:0]       context_wide;
  logic             activate_valid;
  logic [2:0]       activate_ctx;
  logic             activate_store;
  logic             activate_wide;
  logic [63:0]      activate_mask;
  logic [5:0]       activate_start;
  logic             beat_valid;
  logic             beat_ready;
  logic [2:0]       beat_ctx;
  logic [1:0]       beat_num;
  logic [511:0]     beat_data;
  logic             beat_wide;
  logic [1:0]       beat_scale;
  logic [47:0]      beat_base;
  logic             store_beat_valid;
  logic             store_beat_pop;
  logic [2:0]       store_beat_ctx;
  logic [1:0]       store_beat_num;
  logic [511:0]     store_beat_data;
  logic [7:0]       store_beats_done;
  logic [7:0][2:0]  store_beats_written;

  gsu_intake u_intake (
    .clk                (core_clk),
    .rst_n              (core_rst),
    .test_enable        (scan_en),
    .block_enable       (block_enable),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_ctx           (disp_ctx),
    .disp_store         (disp_store),
    .disp_wide          (disp_wide),
    .disp_scale         (disp_scale),
    .disp_base          (disp_base),
    .disp_mask          (disp_mask),
    .disp_start         (disp_start),
    .idx_valid          (idx_valid),
    .idx_ready          (idx_ready),
    .idx_ctx            (idx_ctx),
    .idx_data           (idx_data),
    .sdat_valid         (sdat_valid),
    .sdat_ready         (sdat_ready),
    .sdat_ctx           (sdat_ctx),
    .sdat_data          (sdat_data),
    .context_active     (context_active),
    .context_store      (context_store),
    .context_wide       (context_wide),
    .activate_valid     (activate_valid),
    .activate_ctx       (activate_ctx),
    .activate_store     (activate_store),
    .activate_wide      (activate_wide),
    .activate_mask      (activate_mask),
    .activate_start     (activate_start),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_ctx           (beat_ctx),
    .beat_num           (beat_num),
    .beat_data          (beat_data),
    .beat_wide          (beat_wide),
    .beat_scale         (beat_scale),
    .beat_base          (beat_base),
    .store_beat_valid   (store_beat_valid),
    .store_beat_pop     (store_beat_pop),
    .store_beat_ctx     (store_beat_ctx),
    .store_beat_num     (store_beat_num),
    .store_beat_data    (store_beat_data),
    .store_beats_done   (store_beats_done),
    .store_beats_written(store_beats_written)
  );

  // address generation
  logic [3:0]       abank_write_enable;
  logic [3:0][6:0]  abank_write_addr;
  logic [3:0][63:0] abank_write_data;
  logic [3:0]       lane_valid;
  logic [3:0][2:0]  lane_ctx;
  logic [3:0][5:0]  lane_elem;
  // the split flag reaches the request through the address bank
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       lane_split;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       lane_fault;

  gsu_addr_gen u_addr_gen (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .test_enable      (scan_en),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_ctx         (beat_ctx),
    .beat_num         (beat_num),
    .beat_data        (beat_data),
    .beat_wide        (beat_wide),
    .beat_scale       (beat_scale),
    .beat_base        (beat_base),
    .bank_write_enable(abank_write_enable),
    .bank_write_addr  (abank_write_addr),
    .bank_write_data  (abank_write_data),
    .lane_valid       (lane_valid),
    .lane_ctx         (lane_ctx),
    .lane_elem        (lane_elem),
    .lane_split       (lane_split),
    .lane_fault       (lane_fault)
  );

  // context state
  logic             any_active;
  logic [7:0][63:0] remaining;
  logic [7:0][63:0] addressed;
  logic [7:0][63:0] issued;
  logic [7:0][63:0] done;
  logic [7:0]       fault_valid;
  logic [7:0][5:0]  fault_elem;
  logic [7:0][3:0]  fault_code;
  logic [7:0]       fault_lowered;
  logic [2:0]       lane_faults;
  logic [7:0]       finished;
  logic             scatter_valid;
  logic [2:0]       scatter_ctx;
  logic             report_valid;
  logic [2:0]       report_ctx;
  logic [2:0]       select_valid;
  logic [2:0][2:0]  select_ctx;
  logic [2:0][5:0]  select_elem;
  logic [2:0]       send_valid;
  logic [2:0][2:0]  send_ctx;
  logic [5:0]       kill_valid;
  logic [5:0][2:0]  kill_ctx;
  logic [2:0]       response_live;
  logic [2:0][2:0]  response_ctx;
  logic [2:0][5:0]  response_elem;
  logic [2:0]       response_done;
  logic [2:0]       response_retry;
  logic [2:0]       response_fault;
  logic [2:0][3:0]  response_code;
  logic [7:0]       replay_busy;
  logic [7:0]       squash_pending;
  logic             free_valid;
  logic [2:0]       free_ctx;

  gsu_context u_context (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .test_enable     (scan_en),
    .activate_valid  (activate_valid),
    .activate_ctx    (activate_ctx),
    .activate_mask   (activate_mask),
    .activate_start  (activate_start),
    .activate_store  (activate_store),
    .activate_wide   (activate_wide),
    .context_store   (context_store),
    .context_wide    (context_wide),
    .lane_valid      (lane_valid),
    .lane_ctx        (lane_ctx),
    .lane_elem       (lane_elem),
    .lane_fault      (lane_fault),
    .select_valid    (select_valid),
    .select_ctx      (select_ctx),
    .select_elem     (select_elem),
    .send_valid      (send_valid),
    .send_ctx        (send_ctx),
    .kill_valid      (kill_valid),
    .kill_ctx        (kill_ctx),
    .response_live   (response_live),
    .response_ctx    (response_ctx),
    .response_elem   (response_elem),
    .response_done   (response_done),
    .response_retry  (response_retry),
    .response_fault  (response_fault),
    .response_code   (response_code),
    .replay_busy     (replay_busy),
    .store_beats_done(store_beats_done),
    .squash_pending  (squash_pending),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx),
    .context_active  (context_active),
    .any_active      (any_active),
    .remaining       (remaining),
    .addressed       (addressed),
    .issued          (issued),
    .done            (done),
    .fault_valid     (fault_valid),
    .fault_elem      (fault_elem),
    .fault_code      (fault_code),
    .fault_lowered   (fault_lowered),
    .lane_fault_count(lane_faults),
    .finished        (finished),
    .scatter_valid   (scatter_valid),
    .scatter_ctx     (scatter_ctx),
    .report_valid    (report_valid),
    .report_ctx      (report_ctx)
  );

  // replay queue
  logic [1:0]       miss_arriving;
  logic [1:0]       miss_valid;
  logic [1:0][41:0] miss_line;
  logic [1:0][2:0]  miss_ctx;
  logic [1:0][5:0]  miss_elem;
  logic [1:0]       miss_wide;
  logic [1:0]       miss_accept;
  logic [1:0]       replay_valid;
  logic [1:0][2:0]  replay_ctx;
  logic [1:0][5:0]  replay_elem;
  logic [1:0][1:0]  replay_bank;
  logic [1:0][3:0]  replay_row;
  logic [1:0]       replay_take;

  gsu_replay #(.REPLAY_DEPTH(REPLAY_DEPTH)) u_replay (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .test_enable    (scan_en),
    .any_active     (any_active),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .miss_arriving  (miss_arriving),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_ctx       (miss_ctx),
    .miss_elem      (miss_elem),
    .miss_wide      (miss_wide),
    .miss_accept    (miss_accept),
    .candidate_valid(replay_valid),
    .candidate_ctx  (replay_ctx),
    .candidate_elem (replay_elem),
    .candidate_bank (replay_bank),
    .candidate_row  (replay_row),
    .candidate_take (replay_take),
    .context_busy   (replay_busy)
  );

  // issue
  logic [3:0]       abank_read_enable;
  logic [3:0][6:0]  abank_read_addr;
  logic [3:0][63:0] abank_read_data;
  logic             row_request;
  logic [5:0]       row_addr;
  logic             row_grant;
  logic [3:0]       dbank_read_enable;
  logic [5:0]       dbank_read_addr;
  logic [3:0][63:0] dbank_read_data;
  logic [2:0]       issue_taken;
  logic [1:0]       issue_replay;

  gsu_issue u_issue (
    .clk                (core_clk),
    .rst_n              (core_rst),
    .test_enable        (scan_en),
    .any_active         (any_active),
    .ld0_enable         (ld0_enable),
    .ld1_enable         (ld1_enable),
    .st_enable          (st_enable),
    .context_active     (context_active),
    .context_store      (context_store),
    .context_wide       (context_wide),
    .remaining          (remaining),
    .addressed          (addressed),
    .issued             (issued),
    .fault_valid        (fault_valid),
    .fault_elem         (fault_elem),
    .scatter_valid      (scatter_valid),
    .scatter_ctx        (scatter_ctx),
    .store_beats_written(store_beats_written),
    .replay_valid       (replay_valid),
    .replay_ctx         (replay_ctx),
    .replay_elem        (replay_elem),
    .replay_bank        (replay_bank),
    .replay_row         (replay_row),
    .replay_take        (replay_take),
    .miss_valid         (miss_valid),
    .miss_accept        (miss_accept),
    .miss_ctx           (miss_ctx),
    .select_valid       (select_valid),
    .select_ctx         (select_ctx),
    .select_elem        (select_elem),
    .send_valid         (send_valid),
    .send_ctx           (send_ctx),
    .kill_valid         (kill_valid),
    .kill_ctx           (kill_ctx),
    .abank_read_enable  (abank_read_enable),
    .abank_read_addr    (abank_read_addr),
    .abank_read_data    (abank_read_data),
    .row_request        (row_request),
    .row_addr           (row_addr),
    .row_grant          (row_grant),
    .dbank_read_data    (dbank_read_data),
    .ld0_req_valid      (ld0_req_valid),
    .ld0_req_ready      (ld0_req_ready),
    .ld0_req_addr       (ld0_req_addr),
    .ld0_req_wide       (ld0_req_wide),
    .ld0_req_split      (ld0_req_split),
    .ld0_req_ctx        (ld0_req_ctx),
    .ld0_req_elem       (ld0_req_elem),
    .ld1_req_valid      (ld1_req_valid),
    .ld1_req_ready      (ld1_req_ready),
    .ld1_req_addr       (ld1_req_addr),
    .ld1_req_wide       (ld1_req_wide),
    .ld1_req_split      (ld1_req_split),
    .ld1_req_ctx        (ld1_req_ctx),
    .ld1_req_elem       (ld1_req_elem),
    .st_req_valid       (st_req_valid),
    .st_req_ready       (st_req_ready),
    .st_req_addr        (st_req_addr),
    .st_req_data        (st_req_data),
    .st_req_be          (st_req_be),
    .st_req_split       (st_req_split),
    .st_req_ctx         (st_req_ctx),
    .st_req_elem        (st_req_elem),
    .event_taken        (issue_taken),
    .event_replay       (issue_replay)
  );

  // completion merge
  logic [3:0]       dbank_write_enable;
  logic [3:0][5:0]  dbank_write_addr;
  logic [3:0][63:0] dbank_write_data;
  logic [3:0][63:0] dbank_write_mask;
  logic [1:0]       merge_miss;
  logic [1:0]       merge_retry;
  logic [1:0]       merge_fault;

  gsu_merge u_merge (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .test_enable       (scan_en),
    .any_active        (any_active),
    .ld0_rsp_valid     (ld0_rsp_valid),
    .ld0_rsp_ctx       (ld0_rsp_ctx),
    .ld0_rsp_elem      (ld0_rsp_elem),
    .ld0_rsp_status    (ld0_rsp_status),
    .ld0_rsp_data      (ld0_rsp_data),
    .ld0_rsp_code      (ld0_rsp_code),
    .ld1_rsp_valid     (ld1_rsp_valid),
    .ld1_rsp_ctx       (ld1_rsp_ctx),
    .ld1_rsp_elem      (ld1_rsp_elem),
    .ld1_rsp_status    (ld1_rsp_status),
    .ld1_rsp_data      (ld1_rsp_data),
    .ld1_rsp_code      (ld1_rsp_code),
    .st_rsp_valid      (st_rsp_valid),
    .st_rsp_ctx        (st_rsp_ctx),
    .st_rsp_elem       (st_rsp_elem),
    .st_rsp_status     (st_rsp_status),
    .st_rsp_code       (st_rsp_code),
    .context_active    (context_active),
    .context_store     (context_store),
    .context_wide      (context_wide),
    .fault_valid       (fault_valid),
    .fault_elem        (fault_elem),
    .fault_lowered     (fault_lowered),
    .response_live     (response_live),
    .response_ctx      (response_ctx),
    .response_elem     (response_elem),
    .response_done     (response_done),
    .response_retry    (response_retry),
    .response_fault    (response_fault),
    .response_code     (response_code),
    .miss_arriving     (miss_arriving),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_ctx          (miss_ctx),
    .miss_elem         (miss_elem),
    .miss_wide         (miss_wide),
    .miss_accept       (miss_accept),
    .store_beat_valid  (store_beat_valid),
    .store_beat_ctx    (store_beat_ctx),
    .store_beat_num    (store_beat_num),
    .store_beat_data   (store_beat_data),
    .store_beat_pop    (store_beat_pop),
    .request_taken     (issue_taken),
    .dbank_write_enable(dbank_write_enable),
    .dbank_write_addr  (dbank_write_addr),
    .dbank_write_data  (dbank_write_data),
    .dbank_write_mask  (dbank_write_mask),
    .st_squash_valid   (st_squash_valid),
    .st_squash_ctx     (st_squash_ctx),
    .st_squash_elem    (st_squash_elem),
    .squash_pending    (squash_pending),
    .event_miss        (merge_miss),
    .event_retry       (merge_retry),
    .event_fault       (merge_fault)
  );

  // writeback and completion
  gsu_writeback u_writeback (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .test_enable      (scan_en),
    .any_active       (any_active),
    .finished         (finished),
    .context_store    (context_store),
    .context_wide     (context_wide),
    .done             (done),
    .fault_valid      (fault_valid),
    .fault_elem       (fault_elem),
    .fault_code       (fault_code),
    .report_valid     (report_valid),
    .report_ctx       (report_ctx),
    .dbank_read_enable(dbank_read_enable),
    .dbank_read_addr  (dbank_read_addr),
    .dbank_read_data  (dbank_read_data),
    .row_request      (row_request),
    .row_addr         (row_addr),
    .row_grant        (row_grant),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_ctx           (wb_ctx),
    .wb_beat          (wb_beat),
    .wb_data          (wb_data),
    .wb_be            (wb_be),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_ctx          (cmp_ctx),
    .cmp_fault        (cmp_fault),
    .cmp_elem         (cmp_elem),
    .cmp_code         (cmp_code),
    .free_valid       (free_valid),
    .free_ctx         (free_ctx)
  );

  // address and data banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    gsu_sram_addr u_address_bank (
      .clk         (core_clk),
      .test_enable (scan_en),
      .read_enable (abank_read_enable[b]),
      .read_addr   (abank_read_addr[b]),
      .read_data   (abank_read_data[b]),
      .write_enable(abank_write_enable[b]),
      .write_addr  (abank_write_addr[b]),
      .write_data  (abank_write_data[b])
    );

    gsu_sram_data u_data_bank (
      .clk         (core_clk),
      .test_enable (scan_en),
      .read_enable (dbank_read_enable[b]),
      .read_addr   (dbank_read_addr),
      .read_data   (dbank_read_data[b]),
      .write_enable(dbank_write_enable[b]),
      .write_addr  (dbank_write_addr[b]),
      .write_data  (dbank_write_data[b]),
      .write_mask  (dbank_write_mask[b])
    );

    always_ff @(posedge core_clk)
      if (core_rst) begin
        assert (!(abank_read_enable[b] && abank_write_enable[b] && abank_read_addr[b] == abank_write_addr[b]))
          else $error("address bank %0d row read and written at one edge", b);
        assert (!(dbank_read_enable[b] && dbank_write_enable[b] && dbank_read_addr == dbank_write_addr[b]))
          else $error("data bank %0d row read and written at one edge", b);
      end
  end

  // events, registered before the counters
  logic       event_cmp_taken;
  logic       event_cmp_fault;
  logic [2:0] event_cmp_ctx;
  logic [5:0] event_cmp_elem;
  logic [3:0] event_cmp_code;
  logic       event_ld0_taken;
  logic       event_ld1_taken;
  logic       event_st_taken;
  logic [1:0] event_miss;
  logic [1:0] event_retry;
  logic [1:0] event_replay;
  logic [2:0] event_fault;

  always_ff @(posedge core_clk)
    if (!core_rst) begin
      event_cmp_taken <= 1'b0;
      event_ld0_taken <= 1'b0;
      event_ld1_taken <= 1'b0;
      event_st_taken <= 1'b0;
      event_miss <= '0;
      event_retry <= '0;
      event_replay <= '0;
      event_fault <= '0;
    end else begin
      event_cmp_taken <= free_valid;
      event_ld0_taken <= issue_taken[0];
      event_ld1_taken <= issue_taken[1];
      event_st_taken <= issue_taken[2];
      event_miss <= merge_miss;
      event_retry <= merge_retry;
      event_replay <= issue_replay;
      event_fault <= 3'(merge_fault) + lane_faults;
    end

  always_ff @(posedge core_clk) begin
    event_cmp_fault <= cmp_fault;
    event_cmp_ctx <= cmp_ctx;
    event_cmp_elem <= cmp_elem;
    event_cmp_code <= cmp_code;
  end

  gsu_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_rst_pin_n  (core_rst_n),
    .test_mode       (test_mode),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst),
    .test_enable     (scan_en),
    .any_active      (any_active),
    .active_contexts (context_active),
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
