module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        irq_core,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_write,
  output logic [13:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  // pclk side
  typedef enum logic [2:0] {
    IDLE,
    ACK_WAIT,
    REQUEST,
    REFUSE,
    COMPLETE
  } apb_state_t;

  apb_state_t  state_q;
  logic        req_q;
  logic        ack_sync;
  logic        core_ready;
  logic        held_write_q;
  logic [13:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [31:0] held_rdata_q;
  logic        held_error_q;
  logic        req_sync;
  logic        busy_q;
  logic        ack_q;
  logic        dropped_q;

  synchronizer #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  // Taken as ready after an APB reset, so an access in the first cycles after
  // presetn is not refused while the core is running. If the core is in
  // reset after all, the request waits until this shows it and then fails.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (rst_n),
    .data_out (core_ready)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (irq_core),
    .data_out (irq)
  );

  // held request and data take no reset, so a reset on one side never
  // changes what the other side is about to sample
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && psel) begin
      held_write_q <= pwrite;
      held_addr_q <= paddr;
      held_wdata_q <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state_q)
        // an access whose setup phase fell inside the APB reset is taken up
        // in its access phase
        IDLE: begin
          if (psel) begin
            if (!core_ready) begin
              state_q <= REFUSE;
            end else if (ack_sync) begin
              state_q <= ACK_WAIT;
            end else begin
              req_q <= 1'b1;
              state_q <= REQUEST;
            end
          end
        end
        ACK_WAIT: begin
          if (!core_ready) begin
            state_q <= REFUSE;
          end else if (!ack_sync) begin
            req_q <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            req_q <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state_q <= COMPLETE;
          end else if (ack_sync) begin
            req_q <= 1'b0;
            pready <= 1'b1;
            pslverr <= held_error_q;
            state_q <= COMPLETE;
          end
        end
        REFUSE: begin
          pready <= 1'b1;
          pslverr <= 1'b1;
          state_q <= COMPLETE;
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (state_q == REQUEST && ack_sync) begin
      prdata <= held_rdata_q;
    end
  end

  // core side
  synchronizer #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  // a request dropped by an APB reset while the core works on it completes
  // without an acknowledge, and the next request is taken as new
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      host_req <= req_sync & ~busy_q & ~ack_q;
      if (req_sync && !busy_q && !ack_q) begin
        busy_q <= 1'b1;
        dropped_q <= 1'b0;
      end else if (busy_q && host_done) begin
        busy_q <= 1'b0;
        ack_q <= req_sync & ~dropped_q;
      end else if (busy_q && !req_sync) begin
        dropped_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The request is copied into core registers at the edge that raises
  // host_req, so the crossing ends at a register and the decode starts in
  // the core domain.
  logic        core_write_q;
  logic [13:0] core_addr_q;
  logic [31:0] core_wdata_q;

  always_ff @(posedge clk) begin
    if (req_sync && !busy_q && !ack_q) begin
      core_write_q <= held_write_q;
      core_addr_q <= held_addr_q;
      core_wdata_q <= held_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && host_done) begin
      held_rdata_q <= host_rdata;
      held_error_q <= host_error;
    end
  end

  assign host_write = core_write_q;
  assign host_addr = core_addr_q;
  assign host_wdata = core_wdata_q;

endmodule
