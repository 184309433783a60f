// APB slave and clock crossing
module top_apb (
  // pclk side
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        irq,
  output logic        access_valid,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_RELEASE
  } pclk_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } clk_state_t;

  // pclk side registers
  pclk_state_t pclk_state_q;
  logic        request_q;
  logic [9:0]  hold_address_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;
  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        acknowledge_sync;

  // clk side registers
  clk_state_t  clk_state_q;
  logic        acknowledge_q;
  logic        abandoned_q;
  logic        access_valid_q;
  logic [9:0]  access_address_q;
  logic        access_write_q;
  logic [31:0] access_wdata_q;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic        request_sync;
  logic [5:0]  holdoff_q;

  // synchronizers
  sync_cell #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(preset_n),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  sync_cell #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(pclk),
    .rst_n(preset_n),
    .async_in(irq),
    .sync_out(apb_irq)
  );

  sync_cell #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // pclk side: hold the access stable while the request is up
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pclk_state_q <= P_IDLE;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (pclk_state_q)
        P_IDLE: begin
          if (apb_psel && !acknowledge_sync) begin
            request_q <= 1'b1;
            pclk_state_q <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= response_error_q;
            pclk_state_q <= P_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            pclk_state_q <= P_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_state_q == P_IDLE) begin
      hold_address_q <= apb_paddr[11:2];
      hold_write_q <= apb_pwrite;
      hold_wdata_q <= apb_pwdata;
    end
    if ((pclk_state_q == P_WAIT) && acknowledge_sync) begin
      prdata_q <= response_rdata_q;
    end
  end

  // Hold off 32 cycles after rst_n before taking a request. A request whose acknowledge pclk had already sampled
  // when the reset cleared it falls within two pclk periods plus the synchronizer, so it is gone by then and is not
  // run a second time; a request still up after the hold-off never saw its acknowledge and is run after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= 6'd0;
    end else if (!holdoff_q[5]) begin
      holdoff_q <= holdoff_q + 6'd1;
    end
  end

  // clk side: run the access once, answer while the request is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_state_q <= C_IDLE;
      acknowledge_q <= 1'b0;
      abandoned_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= 1'b0;
      case (clk_state_q)
        C_IDLE: begin
          if (request_sync && holdoff_q[5]) begin
            access_valid_q <= 1'b1;
            abandoned_q <= 1'b0;
            clk_state_q <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (!request_sync) begin
            abandoned_q <= 1'b1;
          end
          if (access_done) begin
            if (abandoned_q || !request_sync) begin
              clk_state_q <= C_IDLE;
            end else begin
              acknowledge_q <= 1'b1;
              clk_state_q <= C_ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            clk_state_q <= C_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((clk_state_q == C_IDLE) && request_sync && holdoff_q[5]) begin
      access_address_q <= hold_address_q;
      access_write_q <= hold_write_q;
      access_wdata_q <= hold_wdata_q;
    end
    if ((clk_state_q == C_BUSY) && access_done) begin
      response_rdata_q <= access_rdata;
      response_error_q <= access_error;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign access_valid = access_valid_q;
  assign access_address = access_address_q;
  assign access_write = access_write_q;
  assign access_wdata = access_wdata_q;

endmodule
