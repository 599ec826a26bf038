// Coefficient store with both coefficient SRAMs, valid flags, arbitration and set loader.
module ale_coef
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                load_req,
  input  logic [BIN_W-1:0]    bin_sel,
  input  logic                use_bg,
  output logic                load_valid,
  output logic [5*COEF_W-1:0] load_set,
  output logic [BIN_W-1:0]    load_bin,
  output logic                load_empty,
  output logic                load_from_bg,
  output logic                load_busy,
  input  logic                mem_req,
  input  logic                mem_write,
  input  logic                mem_bank,
  input  logic [BIN_W-1:0]    mem_row,
  input  logic [127:0]        mem_wdata,
  output logic                mem_done,
  output logic [127:0]        mem_rdata,
  input  logic                wb_req,
  input  logic [BIN_W-1:0]    wb_bin,
  input  logic [5*COEF_W-1:0] wb_set,
  input  logic [15:0]         wb_count,
  output logic                wb_ack,
  output logic [BINS-1:0]     fg_valid,
  output logic [BINS-1:0]     bg_valid
);

  localparam int SET_W = 5 * COEF_W;
  localparam logic [SET_W-1:0] IDENTITY_SET = SET_W'(1) << (COEF_W + COEF_F);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_READ,                             // waiting for a grant
    LOAD_WAIT,                             // granted, row on its way
    LOAD_EMPTY
  } load_state_t;

  // LOADER STATE
  load_state_t load_state;
  logic        load_pending;
  logic        load_start;
  logic        pick_bg;
  logic        pick_fg;

  assign pick_bg = use_bg & bg_valid[bin_sel];
  assign pick_fg = fg_valid[bin_sel];
  assign load_start = (load_state == LOAD_IDLE) & load_pending & ~wb_req;
  assign load_busy = load_pending | (load_state != LOAD_IDLE);

  // REQUESTS
  logic wb_inflight;
  logic apb_pending;
  logic wb_wants;
  logic load_wants_fg;
  logic load_wants_bg;
  logic apb_wants_fg;
  logic apb_wants_bg;

  assign wb_wants = wb_req & ~wb_inflight;
  assign load_wants_fg = (load_state == LOAD_READ) & ~load_from_bg;
  assign load_wants_bg = (load_state == LOAD_READ) & load_from_bg;
  assign apb_wants_fg = (mem_req | apb_pending) & ~mem_bank;
  assign apb_wants_bg = (mem_req | apb_pending) & mem_bank;

  // ARBITRATION
  // Write-back first, then the loader, then APB. The background bank takes no APB write, because
  // the register file refuses one, so its write port carries only the write-back row.
  logic grant_fg_load;
  logic grant_fg_apb;
  logic grant_bg_wb;
  logic grant_bg_load;
  logic grant_bg_apb;

  assign grant_fg_load = load_wants_fg;
  assign grant_fg_apb = apb_wants_fg & ~load_wants_fg;
  assign grant_bg_wb = wb_wants;
  assign grant_bg_load = load_wants_bg & ~wb_wants;
  assign grant_bg_apb = apb_wants_bg & ~wb_wants & ~load_wants_bg;

  // SRAM PORT REGISTERS
  logic             fg_ce;
  logic             fg_we;
  logic [BIN_W-1:0] fg_addr;
  logic             fg_for_load;
  logic             fg_for_apb;
  logic             bg_ce;
  logic             bg_we;
  logic [BIN_W-1:0] bg_addr;
  logic             bg_for_load;
  logic             bg_for_apb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_ce <= 1'b0;
      fg_we <= 1'b0;
      fg_for_load <= 1'b0;
      fg_for_apb <= 1'b0;
      bg_ce <= 1'b0;
      bg_we <= 1'b0;
      bg_for_load <= 1'b0;
      bg_for_apb <= 1'b0;
    end else begin
      fg_ce <= grant_fg_load | grant_fg_apb;
      fg_we <= grant_fg_apb & mem_write;
      fg_for_load <= grant_fg_load;
      fg_for_apb <= grant_fg_apb;
      bg_ce <= grant_bg_wb | grant_bg_load | grant_bg_apb;
      bg_we <= grant_bg_wb;
      bg_for_load <= grant_bg_load;
      bg_for_apb <= grant_bg_apb;
    end
  end

  always_ff @(posedge clk) begin
    fg_addr <= grant_fg_load ? load_bin : mem_row;
    if (grant_bg_wb) begin
      bg_addr <= wb_bin;
    end else begin
      bg_addr <= grant_bg_load ? load_bin : mem_row;
    end
  end

  // WRITE DATA
  // Both sources hold their data until acknowledged, so the macro inputs need no copy of it.
  logic [255:0] fg_wdata;
  logic [255:0] bg_wdata;

  always_comb begin
    bg_wdata = '0;
    for (int i = 0; i < 5; i++) begin
      bg_wdata[i*SET_FIELD_W +: SET_FIELD_W] = SET_FIELD_W'(signed'(wb_set[i*COEF_W +: COEF_W]));
    end
    bg_wdata[SET_BIN_LSB +: BIN_W] = wb_bin;
    bg_wdata[SET_COUNT_LSB +: 16] = wb_count;
  end

  assign fg_wdata = {128'd0, mem_wdata};

  // MACROS
  logic [255:0] fg_rdata;
  logic [255:0] bg_rdata;

  ale_sram_64x256 u_fg (
    .clk  (clk),
    .ce   (fg_ce),
    .we   (fg_we),
    .addr (fg_addr),
    .wdata(fg_wdata),
    .rdata(fg_rdata)
  );

  ale_sram_64x256 u_bg (
    .clk  (clk),
    .ce   (bg_ce),
    .we   (bg_we),
    .addr (bg_addr),
    .wdata(bg_wdata),
    .rdata(bg_rdata)
  );

  // READ RETURN
  // The macro output is only meaningful in the cycle after a read, so the row is taken then.
  logic fg_row_load;
  logic fg_row_apb;
  logic bg_row_load;
  logic bg_row_apb;
  logic load_capture;
  logic apb_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_row_load <= 1'b0;
      fg_row_apb <= 1'b0;
      bg_row_load <= 1'b0;
      bg_row_apb <= 1'b0;
    end else begin
      fg_row_load <= fg_for_load;
      fg_row_apb <= fg_for_apb;
      bg_row_load <= bg_for_load;
      bg_row_apb <= bg_for_apb;
    end
  end

  assign load_capture = fg_row_load | bg_row_load | (load_state == LOAD_EMPTY);
  assign apb_capture = fg_row_apb | bg_row_apb;

  // HANDSHAKES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_inflight <= 1'b0;
      wb_ack <= 1'b0;
      apb_pending <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      wb_inflight <= wb_req & (wb_inflight | grant_bg_wb);
      wb_ack <= bg_we;
      apb_pending <= (mem_req | apb_pending) & ~grant_fg_apb & ~grant_bg_apb;
      mem_done <= apb_capture;
    end
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_valid <= '0;
      bg_valid <= '0;
    end else begin
      if (grant_fg_apb & mem_write) begin
        fg_valid[mem_row] <= 1'b1;
      end
      if (grant_bg_wb) begin
        bg_valid[wb_bin] <= 1'b1;
      end
    end
  end

  // LOADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_pending <= 1'b0;
      load_valid <= 1'b0;
      load_bin <= '0;
      load_empty <= 1'b0;
      load_from_bg <= 1'b0;
    end else begin
      load_pending <= load_req | (load_pending & ~load_start);
      load_valid <= load_capture;
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_bin <= bin_sel;
            load_from_bg <= pick_bg;
            load_empty <= ~pick_bg & ~pick_fg;
            load_state <= (pick_bg | pick_fg) ? LOAD_READ : LOAD_EMPTY;
          end
        end
        LOAD_READ: begin
          if (grant_fg_load | grant_bg_load) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (fg_row_load | bg_row_load) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // LOADED SET
  logic load_clk;
  logic [255:0] load_row;
  logic [SET_W-1:0] row_set;

  assign load_row = load_from_bg ? bg_rdata : fg_rdata;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      row_set[i*COEF_W +: COEF_W] = load_row[i*SET_FIELD_W +: COEF_W];
    end
  end

  ale_clock_gate u_load_gate (
    .clk      (clk),
    .en       (load_capture),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_set <= load_empty ? IDENTITY_SET : row_set;
  end

  // APB READ DATA
  logic read_clk;

  ale_clock_gate u_read_gate (
    .clk      (clk),
    .en       (apb_capture),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    mem_rdata <= mem_bank ? bg_rdata[127:0] : fg_rdata[127:0];
  end

endmodule
