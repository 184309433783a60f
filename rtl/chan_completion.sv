// Completion arbiter
module chan_completion
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     copy_done,
  input  logic                     copy_failed,
  input  logic [14:0]              copy_line,
  input  logic [COPY_ID_WIDTH-1:0] copy_entry,
  input  logic                     clear_done,
  input  logic                     config_done,
  output logic [CPL_WIDTH-1:0]     cpl
);

  logic                 clear_pending_q;
  logic                 config_pending_q;
  logic [CPL_WIDTH-1:0] cpl_q;
  logic                 send_clear;
  logic                 send_config;

  // Copy completions go out at once. The other two kinds wait in a flag of their own for a cycle
  // without one, which always comes because every copy takes two slots of the address map.
  assign send_clear = !copy_done && clear_pending_q;
  assign send_config = !copy_done && !clear_pending_q && config_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending_q <= 1'b0;
      config_pending_q <= 1'b0;
    end else begin
      clear_pending_q <= clear_done || (clear_pending_q && !send_clear);
      config_pending_q <= config_done || (config_pending_q && !send_config);
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_q <= '0;
    end else if (copy_done) begin
      cpl_q <= {1'b1, copy_failed ? CPL_COPY_FAILED : CPL_COPY_DONE, copy_line, copy_entry};
    end else if (send_clear) begin
      cpl_q <= {1'b1, CPL_CLEAR_DONE, 21'd0};
    end else if (send_config) begin
      cpl_q <= {1'b1, CPL_CFG_DONE, 21'd0};
    end else begin
      cpl_q <= '0;
    end
  end

  assign cpl = cpl_q;

  // lost completion checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!(config_done && config_pending_q));
      assert (!(clear_done && clear_pending_q));
    end
  end

endmodule
