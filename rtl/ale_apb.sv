// APB3 slave and the APB side of the register handshake.
module ale_apb
  import ale_pkg::*;
(
  input  logic                pclk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  output logic                apb_irq,
  input  logic                core_rst_n,
  input  logic                irq_level,
  output logic                hs_req,
  output logic                hs_write,
  output logic [11:0]         hs_addr,
  output logic [31:0]         hs_wdata,
  input  logic                hs_ack,
  input  logic [31:0]         hs_rdata,
  input  logic                hs_err
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQ
  } apb_state_t;

  // CROSSINGS FROM THE CORE
  // The core-in-reset flag is the synchronized core reset itself. It takes no APB reset, because
  // both clocks run during reset and the synchronizer has settled by the time presetn is released,
  // and a reset flop behind it would refuse the first transfer after an APB reset alone.
  logic core_up;                           // low reads as CORE_IN_RESET
  logic ack_seen;
  logic irq_seen;

  ale_sync u_core_rst_sync (
    .clk(pclk),
    .d  (core_rst_n),
    .q  (core_up)
  );

  ale_sync u_ack_sync (
    .clk(pclk),
    .d  (hs_ack),
    .q  (ack_seen)
  );

  ale_sync u_irq_sync (
    .clk(pclk),
    .d  (irq_level),
    .q  (irq_seen)
  );

  // TRANSFER DECODE
  apb_state_t  state;
  logic        start;
  logic        local_hit;
  logic        finish_local;
  logic        finish_refused;
  logic        start_core;
  logic        abort;
  logic        answer;
  logic        finish;
  logic        raise_req;
  logic [31:0] local_rdata;
  logic [31:0] read_next;

  // A transfer also starts from its access phase, so that one whose setup phase fell in the last
  // cycles of the reset synchronizer is still answered.
  assign start = rst_n & apb_psel & ~apb_pready & (state == APB_IDLE);
  assign local_hit = (apb_paddr[11:3] == 9'd0);
  assign finish_local = start & local_hit;
  assign finish_refused = start & ~local_hit & ~core_up;
  assign start_core = start & ~local_hit & core_up;
  assign abort = (state != APB_IDLE) & ~core_up;
  assign answer = (state == APB_REQ) & core_up & ack_seen;
  assign raise_req = (state == APB_WAIT) & core_up & ~ack_seen;
  assign finish = finish_local | finish_refused | abort | answer;

  assign local_rdata = apb_paddr[2] ? {31'd0, ~core_up} : ID_VALUE;

  always_comb begin
    read_next = '0;
    if (finish_local) begin
      read_next = local_rdata;
    end else if (answer) begin
      read_next = hs_rdata;
    end
  end

  // CONTROL
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= APB_IDLE;
      hs_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish_refused | abort | (answer & hs_err);
      case (state)
        APB_IDLE: begin
          if (start_core) begin
            state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (abort) begin
            state <= APB_IDLE;
          end else if (raise_req) begin
            hs_req <= 1'b1;
            state <= APB_REQ;
          end
        end
        default: begin
          if (abort | answer) begin
            hs_req <= 1'b0;
            state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // This gate gets no reset term: the held registers carry no reset and must not move while the
  // core may still sample them after an APB reset has dropped the request.
  logic request_clk;

  ale_clock_gate u_request_gate (
    .clk      (pclk),
    .en       (start_core),
    .rst_n    (1'b1),
    .test_mode(test_mode),
    .gclk     (request_clk)
  );

  always_ff @(posedge request_clk) begin
    hs_write <= apb_pwrite;
    hs_addr[11:2] <= apb_paddr[11:2];
    hs_wdata <= apb_pwdata;
  end

  assign hs_addr[1:0] = 2'b00;

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] byte_offset;                 // ignored by the map
  logic       access_phase;                // a transfer starts on psel in either phase
  // verilator lint_on UNUSEDSIGNAL

  assign byte_offset = apb_paddr[1:0];
  assign access_phase = apb_penable;

  // READ DATA
  logic read_clk;

  ale_clock_gate u_read_gate (
    .clk      (pclk),
    .en       (finish),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_next;
    end
  end

  // INTERRUPT
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_seen & core_up;
    end
  end

endmodule
