// Core-side register file and handshake receiver.
module ale_apb_regs
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                hs_req,
  input  logic                hs_write,
  input  logic [11:0]         hs_addr,
  input  logic [31:0]         hs_wdata,
  output logic                hs_ack,
  output logic [31:0]         hs_rdata,
  output logic                hs_err,
  output logic                irq_level,
  output logic                pll_en,
  output logic                lms_en,
  output logic                auto_swap,
  output logic                use_bg,
  output logic [BIN_W-1:0]    bin_sel,
  output logic                load_req,
  output logic                swap_cmd,
  output logic                cap_arm,
  output logic                cap_trig,
  output logic                cap_abort,
  output logic [9:0]          tone_bin,
  output logic [13:0]         k_nom,
  output logic [13:0]         q_scale,
  output logic [3:0]          pll_kp,
  output logic [3:0]          pll_ki,
  output logic [3:0]          amp_k,
  output logic [15:0]         lock_thr,
  output logic [3:0]          lms_win,
  output logic [3:0]          lms_mu,
  output logic                mem_req,
  output logic                mem_write,
  output logic                mem_bank,
  output logic [BIN_W-1:0]    mem_row,
  output logic [127:0]        mem_wdata,
  input  logic                mem_done,
  input  logic [127:0]        mem_rdata,
  output logic                cap_rd_req,
  output logic [CAP_ADDR_W-1:0] cap_rd_addr,
  input  logic                cap_rd_done,
  input  logic [63:0]         cap_rd_data,
  input  logic                pll_locked,
  input  logic                tone_allowed,
  input  logic [13:0]         k_now,
  input  logic                lms_active,
  input  logic [15:0]         lms_count,
  input  logic [5*COEF_W-1:0] orth_set,
  input  logic [BIN_W-1:0]    orth_bin,
  input  logic [5*COEF_W-1:0] active_set,
  input  logic                shadow_complete,
  input  logic                active_current,
  input  logic                swap_busy,
  input  logic                swap_refused,
  input  logic                load_busy,
  input  logic                load_valid,
  input  logic                load_empty,
  input  logic                load_from_bg,
  input  logic [BINS-1:0]     fg_valid,
  input  logic [BINS-1:0]     bg_valid,
  input  logic                cap_armed,
  input  logic                cap_running,
  input  logic                cap_done,
  input  logic [11:0]         cap_count
);

  // PLL_GAIN resets to 0x000C0B08 and PLL_LOCK to 0x2000, the values the PLL note derives.
  localparam logic [3:0]  PLL_KP_RESET = 4'd8;
  localparam logic [3:0]  PLL_KI_RESET = 4'd11;
  localparam logic [3:0]  AMP_K_RESET = 4'd12;
  localparam logic [15:0] LOCK_THR_RESET = 16'h2000;

  localparam logic [13:0] OSC_Q_RESET = 14'h1000;
  localparam logic [3:0]  LMS_WIN_RESET = 4'd4;
  localparam logic [3:0]  LMS_MU_RESET = 4'd2;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_BUSY,
    HS_ACK
  } hs_state_t;

  function automatic logic [31:0] sign_extend(input logic [COEF_W-1:0] value);
    return {{(32 - COEF_W){value[COEF_W-1]}}, value};
  endfunction

  // REQUEST SYNCHRONIZER
  logic request;

  ale_sync u_req_sync (
    .clk(clk),
    .d  (hs_req),
    .q  (request)
  );

  // HANDSHAKE
  // A request is taken only after it has been seen low, so one that was pending across a core
  // reset is never carried out. If the request falls while a slow access is still running, the APB
  // side was reset and nobody waits for the answer, so no acknowledge is raised for it.
  hs_state_t state;
  logic      armed;
  logic      accept;
  logic      start_slow;
  logic      finish_slow;
  logic      mem_finish;
  logic      cap_finish;
  logic      wait_mem;
  logic      wait_cap;

  assign accept = rst_n & (state == HS_IDLE) & armed & request;
  assign mem_finish = (state == HS_BUSY) & wait_mem & mem_done;
  assign cap_finish = (state == HS_BUSY) & wait_cap & cap_rd_done;
  assign finish_slow = mem_finish | cap_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HS_IDLE;
      armed <= 1'b0;
      hs_ack <= 1'b0;
    end else begin
      armed <= ~request | (armed & ~accept);
      case (state)
        HS_IDLE: begin
          if (accept & start_slow) begin
            state <= HS_BUSY;
          end else if (accept) begin
            hs_ack <= 1'b1;
            state <= HS_ACK;
          end
        end
        HS_BUSY: begin
          if (finish_slow & armed) begin
            state <= HS_IDLE;
          end else if (finish_slow) begin
            hs_ack <= 1'b1;
            state <= HS_ACK;
          end
        end
        default: begin
          if (!request) begin
            hs_ack <= 1'b0;
            state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  // ADDRESS DECODE
  logic [9:0] word;
  logic       do_write;

  assign word = hs_addr[11:2];
  assign do_write = accept & hs_write;

  logic hit_ctrl;
  logic hit_bin_sel;
  logic hit_cmd;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_tone;
  logic hit_osc_k;
  logic hit_osc_q;
  logic hit_pll_gain;
  logic hit_pll_lock;
  logic hit_lms_cfg;
  logic hit_mem_addr;
  logic hit_mem_data;
  logic hit_cap_addr;
  logic hit_cap_data;

  assign hit_ctrl = (word == A_CTRL[11:2]);
  assign hit_bin_sel = (word == A_BIN_SEL[11:2]);
  assign hit_cmd = (word == A_CMD[11:2]);
  assign hit_irq_status = (word == A_IRQ_STATUS[11:2]);
  assign hit_irq_enable = (word == A_IRQ_ENABLE[11:2]);
  assign hit_tone = (word == A_TONE[11:2]);
  assign hit_osc_k = (word == A_OSC_K[11:2]);
  assign hit_osc_q = (word == A_OSC_Q[11:2]);
  assign hit_pll_gain = (word == A_PLL_GAIN[11:2]);
  assign hit_pll_lock = (word == A_PLL_LOCK[11:2]);
  assign hit_lms_cfg = (word == A_LMS_CFG[11:2]);
  assign hit_mem_addr = (word == A_MEM_ADDR[11:2]);
  assign hit_mem_data = (word == A_MEM_DATA[11:2]);
  assign hit_cap_addr = (word == A_CAP_ADDR[11:2]);
  assign hit_cap_data = (word == A_CAP_DATA[11:2]);

  // REGISTERS
  logic [3:0]       ctrl;
  logic [4:0]       irq_enable;
  logic [4:0]       irq_status;
  logic [8:0]       mem_addr;              // 8 bank, 7:2 row, 1:0 word
  logic [11:0]      cap_addr;
  logic [3:0][31:0] stage;                 // foreground row being assembled, word 0 lowest
  logic             load_empty_seen;
  logic             load_from_bg_seen;

  assign pll_en = ctrl[0];
  assign lms_en = ctrl[1];
  assign auto_swap = ctrl[2];
  assign use_bg = ctrl[3];

  assign mem_bank = mem_addr[8];
  assign mem_row = mem_addr[7:2];
  assign mem_wdata = stage;
  assign cap_rd_addr = cap_addr[11:1];


  // ACCESS TYPES
  logic cap_busy;
  logic mem_stage_write;
  logic mem_row_write;
  logic mem_bg_write;
  logic mem_read;
  logic cap_read;

  assign cap_busy = cap_armed | cap_running;
  assign mem_stage_write = hit_mem_data & hs_write & ~mem_bank;
  assign mem_row_write = mem_stage_write & (mem_addr[1:0] == 2'd3);
  assign mem_bg_write = hit_mem_data & hs_write & mem_bank;
  assign mem_read = hit_mem_data & ~hs_write;
  assign cap_read = hit_cap_data & ~hs_write & ~cap_busy;
  assign start_slow = mem_row_write | mem_read | cap_read;

  // READ MUX
  logic [31:0] status;
  logic [31:0] read_value;
  logic        mapped;

  assign status = {10'd0, orth_bin, 4'd0,
                   active_current, load_from_bg_seen, load_empty_seen, cap_done,
                   cap_running, cap_armed, swap_busy, load_busy,
                   shadow_complete, lms_active, tone_allowed, pll_locked};

  always_comb begin
    read_value = '0;
    mapped = (hs_addr[11:8] == 4'd0);
    case (word[5:0])
      A_CTRL[7:2]: read_value = {28'd0, ctrl};
      A_BIN_SEL[7:2]: read_value = {26'd0, bin_sel};
      A_CMD[7:2]: read_value = '0;
      A_STATUS[7:2]: read_value = status;
      A_IRQ_STATUS[7:2]: read_value = {27'd0, irq_status};
      A_IRQ_ENABLE[7:2]: read_value = {27'd0, irq_enable};
      A_TONE[7:2]: read_value = {22'd0, tone_bin};
      A_OSC_K[7:2]: read_value = {18'd0, k_nom};
      A_OSC_Q[7:2]: read_value = {18'd0, q_scale};
      A_PLL_GAIN[7:2]: read_value = {12'd0, amp_k, 4'd0, pll_ki, 4'd0, pll_kp};
      A_PLL_LOCK[7:2]: read_value = {16'd0, lock_thr};
      A_PLL_K[7:2]: read_value = {18'd0, k_now};
      A_LMS_CFG[7:2]: read_value = {20'd0, lms_mu, 4'd0, lms_win};
      A_LMS_COUNT[7:2]: read_value = {16'd0, lms_count};
      A_ORTH0[7:2] + 6'd0: read_value = sign_extend(orth_set[0*COEF_W +: COEF_W]);
      A_ORTH0[7:2] + 6'd1: read_value = sign_extend(orth_set[1*COEF_W +: COEF_W]);
      A_ORTH0[7:2] + 6'd2: read_value = sign_extend(orth_set[2*COEF_W +: COEF_W]);
      A_ORTH0[7:2] + 6'd3: read_value = sign_extend(orth_set[3*COEF_W +: COEF_W]);
      A_ORTH0[7:2] + 6'd4: read_value = sign_extend(orth_set[4*COEF_W +: COEF_W]);
      A_ACTIVE0[7:2] + 6'd0: read_value = sign_extend(active_set[0*COEF_W +: COEF_W]);
      A_ACTIVE0[7:2] + 6'd1: read_value = sign_extend(active_set[1*COEF_W +: COEF_W]);
      A_ACTIVE0[7:2] + 6'd2: read_value = sign_extend(active_set[2*COEF_W +: COEF_W]);
      A_ACTIVE0[7:2] + 6'd3: read_value = sign_extend(active_set[3*COEF_W +: COEF_W]);
      A_ACTIVE0[7:2] + 6'd4: read_value = sign_extend(active_set[4*COEF_W +: COEF_W]);
      A_MEM_ADDR[7:2]: read_value = {23'd0, mem_addr};
      A_MEM_DATA[7:2]: read_value = '0;
      A_FG_VALID_LO[7:2]: read_value = fg_valid[31:0];
      A_FG_VALID_HI[7:2]: read_value = fg_valid[63:32];
      A_BG_VALID_LO[7:2]: read_value = bg_valid[31:0];
      A_BG_VALID_HI[7:2]: read_value = bg_valid[63:32];
      A_CAP_ADDR[7:2]: read_value = {20'd0, cap_addr};
      A_CAP_DATA[7:2]: read_value = '0;
      A_CAP_COUNT[7:2]: read_value = {20'd0, cap_count};
      default: mapped = 1'b0;
    endcase
  end

  // ANSWER
  logic        quick_err;
  logic [31:0] quick_rdata;
  logic [31:0] mem_word;
  logic [31:0] cap_half;

  assign quick_err = ~mapped | mem_bg_write | (hit_cap_data & ~hs_write & cap_busy);
  assign quick_rdata = (hs_write | quick_err) ? 32'd0 : read_value;
  assign mem_word = mem_rdata[mem_addr[1:0]*32 +: 32];
  assign cap_half = cap_addr[0] ? cap_rd_data[63:32] : cap_rd_data[31:0];

  // REGISTER FILE
  logic reg_load;
  logic reg_clk;

  assign reg_load = accept | (rst_n & finish_slow);

  ale_clock_gate u_reg_gate (
    .clk      (clk),
    .en       (reg_load),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (reg_clk)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      ctrl <= '0;
      bin_sel <= '0;
      irq_enable <= '0;
      tone_bin <= '0;
      k_nom <= '0;
      q_scale <= OSC_Q_RESET;
      pll_kp <= PLL_KP_RESET;
      pll_ki <= PLL_KI_RESET;
      amp_k <= AMP_K_RESET;
      lock_thr <= LOCK_THR_RESET;
      lms_win <= LMS_WIN_RESET;
      lms_mu <= LMS_MU_RESET;
      mem_addr <= '0;
      cap_addr <= '0;
      mem_write <= 1'b0;
    end else begin
      if (do_write & hit_ctrl) begin
        ctrl <= hs_wdata[3:0];
      end
      if (do_write & hit_bin_sel) begin
        bin_sel <= hs_wdata[BIN_W-1:0];
      end
      if (do_write & hit_irq_enable) begin
        irq_enable <= hs_wdata[4:0];
      end
      if (do_write & hit_tone) begin
        tone_bin <= hs_wdata[9:0];
      end
      if (do_write & hit_osc_k) begin
        k_nom <= hs_wdata[13:0];
      end
      if (do_write & hit_osc_q) begin
        q_scale <= hs_wdata[13:0];
      end
      if (do_write & hit_pll_gain) begin
        pll_kp <= hs_wdata[3:0];
        pll_ki <= hs_wdata[11:8];
        amp_k <= hs_wdata[19:16];
      end
      if (do_write & hit_pll_lock) begin
        lock_thr <= hs_wdata[15:0];
      end
      if (do_write & hit_lms_cfg) begin
        lms_win <= hs_wdata[3:0];
        lms_mu <= hs_wdata[11:8];
      end

      if (do_write & hit_mem_addr) begin
        mem_addr <= hs_wdata[8:0];
      end else if ((do_write & mem_stage_write & ~mem_row_write) | mem_finish) begin
        mem_addr[1:0] <= mem_addr[1:0] + 2'd1;
      end
      if (accept & start_slow) begin
        mem_write <= hs_write;
      end

      if (do_write & hit_cap_addr) begin
        cap_addr <= hs_wdata[11:0];
      end else if (cap_finish) begin
        cap_addr <= cap_addr + 12'd1;
      end
    end
  end

  // Held answer and staged row carry no reset. The answer must stay put through a core reset,
  // because the APB side may still take it while its copy of the reset flag lags.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hs_rdata <= quick_rdata;
      hs_err <= quick_err;
    end else if (reg_load) begin
      hs_rdata <= mem_finish ? (mem_write ? 32'd0 : mem_word) : cap_half;
      hs_err <= 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (do_write & mem_stage_write & (mem_addr[1:0] == i[1:0])) begin
        stage[i] <= hs_wdata;
      end
    end
  end

  // SLOW ACCESSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      cap_rd_req <= 1'b0;
      wait_mem <= 1'b0;
      wait_cap <= 1'b0;
    end else begin
      mem_req <= accept & (mem_row_write | mem_read);
      cap_rd_req <= accept & cap_read;
      if (accept & (mem_row_write | mem_read)) begin
        wait_mem <= 1'b1;
      end else if (mem_finish) begin
        wait_mem <= 1'b0;
      end
      if (accept & cap_read) begin
        wait_cap <= 1'b1;
      end else if (cap_finish) begin
        wait_cap <= 1'b0;
      end
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req <= 1'b0;
      swap_cmd <= 1'b0;
      cap_arm <= 1'b0;
      cap_trig <= 1'b0;
      cap_abort <= 1'b0;
    end else begin
      load_req <= (do_write & hit_bin_sel) | (do_write & hit_cmd & hs_wdata[0]);
      swap_cmd <= do_write & hit_cmd & hs_wdata[1];
      cap_arm <= do_write & hit_cmd & hs_wdata[2];
      cap_trig <= do_write & hit_cmd & hs_wdata[3];
      cap_abort <= do_write & hit_cmd & hs_wdata[4];
    end
  end

  // EVENTS AND INTERRUPT
  logic       cap_done_seen;
  logic       locked_seen;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events[0] = cap_done & ~cap_done_seen;
  assign irq_events[1] = ~pll_locked & locked_seen;
  assign irq_events[2] = swap_refused;
  assign irq_events[3] = load_valid & load_empty;
  assign irq_events[4] = pll_locked & ~locked_seen;
  assign irq_clear = (do_write & hit_irq_status) ? hs_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_done_seen <= 1'b0;
      locked_seen <= 1'b0;
      irq_status <= '0;
      irq_level <= 1'b0;
      load_empty_seen <= 1'b0;
      load_from_bg_seen <= 1'b0;
    end else begin
      cap_done_seen <= cap_done;
      locked_seen <= pll_locked;
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
      if (load_valid) begin
        load_empty_seen <= load_empty;
        load_from_bg_seen <= load_from_bg;
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] byte_offset;                 // ignored by the map
  // verilator lint_on UNUSEDSIGNAL

  assign byte_offset = hs_addr[1:0];

endmodule
