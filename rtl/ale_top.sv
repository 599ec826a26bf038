// Channel top of the background linearization engine.
module ale_top
  import ale_pkg::*;
(
  // WEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        smp_trig,

  // EAST
  output logic        cor_valid,
  output logic [63:0] cor_data,

  // NORTH
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // SOUTH
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SET_W = 5 * COEF_W;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  ale_reset_sync u_core_rst (
    .clk     (clk),
    .rst_in_n(rst_n),
    .rst_n   (core_rst_n)
  );

  ale_reset_sync u_apb_rst (
    .clk     (pclk),
    .rst_in_n(presetn),
    .rst_n   (apb_rst_n)
  );

  // INGEST
  logic [47:0] cor_x;
  logic        cor_x_valid;
  logic [47:0] cap_x;
  logic        cap_x_valid;
  logic        cap_x_trig;
  logic [11:0] pll_x;
  logic        pll_x_valid;

  ale_ingest u_ingest (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_trig   (smp_trig),
    .cor_x      (cor_x),
    .cor_x_valid(cor_x_valid),
    .cap_x      (cap_x),
    .cap_x_valid(cap_x_valid),
    .cap_x_trig (cap_x_trig),
    .pll_x      (pll_x),
    .pll_x_valid(pll_x_valid)
  );

  // CORRECTOR
  logic [SET_W-1:0] shadow_set;
  logic [SET_W-1:0] active_set;
  logic             swap_go;

  ale_corrector u_corrector (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .x         (cor_x),
    .x_valid   (cor_x_valid),
    .shadow_set(shadow_set),
    .swap_go   (swap_go),
    .active_set(active_set),
    .cor_valid (cor_valid),
    .cor_data  (cor_data)
  );

  // NUMERICAL PLL
  logic        pll_en;
  logic [9:0]  tone_bin;
  logic [13:0] k_nom;
  logic [13:0] q_scale;
  logic [3:0]  pll_kp;
  logic [3:0]  pll_ki;
  logic [3:0]  amp_k;
  logic [15:0] lock_thr;
  logic        rep_strobe;
  logic [2:0]  rep_sign;
  logic        pll_locked;
  logic        tone_allowed;
  logic [13:0] k_now;

  ale_npll u_npll (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .x           (pll_x),
    .x_valid     (pll_x_valid),
    .pll_en      (pll_en),
    .tone_bin    (tone_bin),
    .k_nom       (k_nom),
    .q_scale     (q_scale),
    .kp          (pll_kp),
    .ki          (pll_ki),
    .amp_k       (amp_k),
    .lock_thr    (lock_thr),
    .rep_strobe  (rep_strobe),
    .rep_sign    (rep_sign),
    .locked      (pll_locked),
    .tone_allowed(tone_allowed),
    .k_now       (k_now)
  );

  // LMS ADAPTATION
  logic             lms_en;
  logic             load_req;
  logic             load_busy;
  logic [3:0]       lms_win;
  logic [3:0]       lms_mu;
  logic             load_valid;
  logic [SET_W-1:0] load_set;
  logic [BIN_W-1:0] load_bin;
  logic             wb_req;
  logic [BIN_W-1:0] wb_bin;
  logic [SET_W-1:0] wb_set;
  logic [15:0]      wb_count;
  logic             wb_ack;
  logic [SET_W-1:0] orth_set;
  logic             orth_changed;
  logic             orth_from_update;
  logic             active_current;
  logic             lms_active;
  logic [15:0]      lms_count;
  logic [BIN_W-1:0] orth_bin;

  ale_lms u_lms (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .lms_en          (lms_en),
    .win             (lms_win),
    .mu              (lms_mu),
    .pll_locked      (pll_locked),
    .tone_allowed    (tone_allowed),
    .rep_strobe      (rep_strobe),
    .rep_sign        (rep_sign),
    .y               (cor_data[15:0]),
    .y_valid         (cor_valid),
    .load_valid      (load_valid),
    .load_set        (load_set),
    .load_bin        (load_bin),
    .load_busy       (load_busy),
    .wb_req          (wb_req),
    .wb_bin          (wb_bin),
    .wb_set          (wb_set),
    .wb_count        (wb_count),
    .wb_ack          (wb_ack),
    .orth_set        (orth_set),
    .orth_changed    (orth_changed),
    .orth_from_update(orth_from_update),
    .active_current  (active_current),
    .lms_active      (lms_active),
    .lms_count       (lms_count),
    .orth_bin        (orth_bin)
  );

  // POWER-SERIES CONVERSION AND SWAP
  logic auto_swap;
  logic swap_cmd;
  logic shadow_complete;
  logic swap_busy;
  logic swap_refused;

  ale_lms_conv u_conv (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .orth_set        (orth_set),
    .orth_changed    (orth_changed),
    .orth_from_update(orth_from_update),
    .auto_swap       (auto_swap),
    .swap_cmd        (swap_cmd),
    .load_req        (load_req),
    .shadow_set      (shadow_set),
    .shadow_complete (shadow_complete),
    .swap_go         (swap_go),
    .swap_busy       (swap_busy),
    .swap_refused    (swap_refused),
    .active_current  (active_current)
  );

  // COEFFICIENT STORE
  logic [BIN_W-1:0] bin_sel;
  logic             use_bg;
  logic             load_empty;
  logic             load_from_bg;
  logic             mem_req;
  logic             mem_write;
  logic             mem_bank;
  logic [BIN_W-1:0] mem_row;
  logic [127:0]     mem_wdata;
  logic             mem_done;
  logic [127:0]     mem_rdata;
  logic [BINS-1:0]  fg_valid;
  logic [BINS-1:0]  bg_valid;

  ale_coef u_coef (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .load_req    (load_req),
    .bin_sel     (bin_sel),
    .use_bg      (use_bg),
    .load_valid  (load_valid),
    .load_set    (load_set),
    .load_bin    (load_bin),
    .load_empty  (load_empty),
    .load_from_bg(load_from_bg),
    .load_busy   (load_busy),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_bank    (mem_bank),
    .mem_row     (mem_row),
    .mem_wdata   (mem_wdata),
    .mem_done    (mem_done),
    .mem_rdata   (mem_rdata),
    .wb_req      (wb_req),
    .wb_bin      (wb_bin),
    .wb_set      (wb_set),
    .wb_count    (wb_count),
    .wb_ack      (wb_ack),
    .fg_valid    (fg_valid),
    .bg_valid    (bg_valid)
  );

  // CAPTURE
  logic                  cap_arm;
  logic                  cap_trig;
  logic                  cap_abort;
  logic                  cap_rd_req;
  logic [CAP_ADDR_W-1:0] cap_rd_addr;
  logic                  cap_rd_done;
  logic [63:0]           cap_rd_data;
  logic                  cap_armed;
  logic                  cap_running;
  logic                  cap_done;
  logic [11:0]           cap_count;

  ale_capture u_capture (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .x        (cap_x),
    .x_valid  (cap_x_valid),
    .x_trig   (cap_x_trig),
    .arm      (cap_arm),
    .soft_trig(cap_trig),
    .abort    (cap_abort),
    .rd_req   (cap_rd_req),
    .rd_addr  (cap_rd_addr),
    .rd_done  (cap_rd_done),
    .rd_data  (cap_rd_data),
    .armed    (cap_armed),
    .running  (cap_running),
    .done     (cap_done),
    .count    (cap_count)
  );

  // REGISTER FILE, CORE SIDE
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        irq_level;

  ale_apb_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_err         (hs_err),
    .irq_level      (irq_level),
    .pll_en         (pll_en),
    .lms_en         (lms_en),
    .auto_swap      (auto_swap),
    .use_bg         (use_bg),
    .bin_sel        (bin_sel),
    .load_req       (load_req),
    .swap_cmd       (swap_cmd),
    .cap_arm        (cap_arm),
    .cap_trig       (cap_trig),
    .cap_abort      (cap_abort),
    .tone_bin       (tone_bin),
    .k_nom          (k_nom),
    .q_scale        (q_scale),
    .pll_kp         (pll_kp),
    .pll_ki         (pll_ki),
    .amp_k          (amp_k),
    .lock_thr       (lock_thr),
    .lms_win        (lms_win),
    .lms_mu         (lms_mu),
    .mem_req        (mem_req),
    .mem_write      (mem_write),
    .mem_bank       (mem_bank),
    .mem_row        (mem_row),
    .mem_wdata      (mem_wdata),
    .mem_done       (mem_done),
    .mem_rdata      (mem_rdata),
    .cap_rd_req     (cap_rd_req),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_done    (cap_rd_done),
    .cap_rd_data    (cap_rd_data),
    .pll_locked     (pll_locked),
    .tone_allowed   (tone_allowed),
    .k_now          (k_now),
    .lms_active     (lms_active),
    .lms_count      (lms_count),
    .orth_set       (orth_set),
    .orth_bin       (orth_bin),
    .active_set     (active_set),
    .shadow_complete(shadow_complete),
    .active_current (active_current),
    .swap_busy      (swap_busy),
    .swap_refused   (swap_refused),
    .load_busy      (load_busy),
    .load_valid     (load_valid),
    .load_empty     (load_empty),
    .load_from_bg   (load_from_bg),
    .fg_valid       (fg_valid),
    .bg_valid       (bg_valid),
    .cap_armed      (cap_armed),
    .cap_running    (cap_running),
    .cap_done       (cap_done),
    .cap_count      (cap_count)
  );

  // APB SLAVE
  ale_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .test_mode    (test_mode),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .core_rst_n   (core_rst_n),
    .irq_level    (irq_level),
    .hs_req       (hs_req),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err)
  );

  // SCAN
  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = '0;

endmodule
