// Copy tracker under the walker's limit
module copy_engine_env
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     allocate,
  input  logic [30:0]              allocate_line,
  output logic [COPY_ID_WIDTH-1:0] allocate_entry,
  output logic                     allocate_taken,

  input  logic                     sch_crd_valid,
  input  logic                     sch_crd_copy,
  input  logic                     sch_crd_fail,
  input  logic [COPY_ID_WIDTH-1:0] sch_crd_id,

  output logic                     copy_write_valid,
  output logic [COPY_ID_WIDTH-1:0] copy_write_entry,
  output logic [30:0]              copy_write_line,
  output logic                     copy_write_poison,
  input  logic                     copy_write_grant,

  output logic                     done_valid,
  output logic                     done_failed,
  output logic [14:0]              done_line,
  output logic [COPY_ID_WIDTH-1:0] done_entry
);

  logic [6:0] busy_q;
  logic       grant;

  // The walker steps a copy only while fewer than COPY_ENTRIES copies are outstanding, counted from the step
  // until the top sees the completion, which is later than the entry frees. So a copy-read reaches the tracker
  // only while fewer than COPY_ENTRIES entries are busy. The slot arbiter grants only an offered copy-write.
  assign allocate_taken = allocate && busy_q < 7'(COPY_ENTRIES);
  assign grant = copy_write_grant && copy_write_valid;

  // count the busy entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_q + 7'(allocate_taken) - 7'(done_valid);
    end
  end

  chan_copy_engine u_copy_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allocate(allocate_taken),
    .allocate_line(allocate_line),
    .allocate_entry(allocate_entry),
    .sch_crd_valid(sch_crd_valid),
    .sch_crd_copy(sch_crd_copy),
    .sch_crd_fail(sch_crd_fail),
    .sch_crd_id(sch_crd_id),
    .copy_write_valid(copy_write_valid),
    .copy_write_entry(copy_write_entry),
    .copy_write_line(copy_write_line),
    .copy_write_poison(copy_write_poison),
    .copy_write_grant(grant),
    .done_valid(done_valid),
    .done_failed(done_failed),
    .done_line(done_line),
    .done_entry(done_entry)
  );

endmodule
