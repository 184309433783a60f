// Copy tracker
module chan_copy_engine
  import rmp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     allocate,
  input  logic [30:0]              allocate_line,
  output logic [COPY_ID_WIDTH-1:0] allocate_entry,

  input  logic                     sch_crd_valid,
  input  logic                     sch_crd_copy,
  input  logic                     sch_crd_fail,
  input  logic [COPY_ID_WIDTH-1:0] sch_crd_id,

  input  logic                     sent_valid,
  input  logic [COPY_ID_WIDTH-1:0] sent_entry,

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

  localparam int ENTRIES = COPY_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE_WAIT,
    WRITE
  } entry_state_t;

  entry_state_t             state_q [ENTRIES];
  logic [ENTRIES-1:0]       poison_q;
  logic [30:0]              line [ENTRIES];
  logic [INDEX_WIDTH-1:0]   queue [ENTRIES];
  logic [INDEX_WIDTH-1:0]   queue_write_q;
  logic [INDEX_WIDTH-1:0]   queue_read_q;
  logic [COUNT_WIDTH-1:0]   queue_count_q;
  logic                     offer_valid_q;
  logic [INDEX_WIDTH-1:0]   offer_index_q;
  logic [30:0]              offer_line_q;
  logic                     offer_poison_q;

  logic [ENTRIES-1:0]       waiting_q;
  logic                     sent_q;
  logic [COPY_ID_WIDTH-1:0] sent_entry_q;

  logic                     report_q;
  logic                     report_fail_q;
  logic [COPY_ID_WIDTH-1:0] report_id_q;

  logic [INDEX_WIDTH-1:0]   free_index;
  logic [INDEX_WIDTH-1:0]   report_index;
  logic                     report_known;
  entry_state_t             report_state;
  logic                     report_waiting;
  logic                     read_done;
  logic                     write_done;
  logic [INDEX_WIDTH-1:0]   head_index;
  logic [30:0]              head_line;
  logic                     head_poison;
  logic                     report_poison;
  logic [14:0]              report_line;
  logic                     offer_load;

  // find the lowest idle entry
  always_comb begin
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (state_q[entry] == IDLE) begin
        free_index = INDEX_WIDTH'(entry);
      end
    end
  end

  assign allocate_entry = COPY_ID_WIDTH'(free_index);

  // register the scheduler report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_q <= 1'b0;
    end else begin
      report_q <= sch_crd_valid && sch_crd_copy;
    end
  end

  always_ff @(posedge clk) begin
    report_fail_q <= sch_crd_fail;
    report_id_q <= sch_crd_id;
  end

  // An entry waits for its report from the cycle after its command is on sch_cmd_valid. The report is judged one
  // cycle after the scheduler gives it, so the command seen on the port is registered once more before it counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_entry_q <= sent_entry;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        waiting_q[entry] <= 1'b0;
      end else if (sent_q && sent_entry_q == COPY_ID_WIDTH'(entry)) begin
        waiting_q[entry] <= 1'b1;
      end else if ((read_done || write_done) && report_index == INDEX_WIDTH'(entry)) begin
        waiting_q[entry] <= 1'b0;
      end
    end
  end

  // A report on an idle, unsent or unknown entry is a scheduler fault and is dropped.
  assign report_index = report_id_q[INDEX_WIDTH-1:0];
  assign report_known = report_q && 32'(report_id_q) < 32'(ENTRIES);
  // Select by comparison, so that an index past the last entry reads a defined value.
  always_comb begin
    report_state = IDLE;
    report_waiting = 1'b0;
    report_poison = 1'b0;
    report_line = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (report_index == INDEX_WIDTH'(entry)) begin
        report_state = state_q[entry];
        report_waiting = waiting_q[entry];
        report_poison = poison_q[entry];
        report_line = line[entry][14:0];
      end
    end
  end
  assign read_done = report_known && report_waiting && report_state == READ;
  assign write_done = report_known && report_waiting && report_state == WRITE;

  // entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n) begin
        state_q[entry] <= IDLE;
      end else if (allocate && free_index == INDEX_WIDTH'(entry)) begin
        state_q[entry] <= READ;
      end else if (read_done && report_index == INDEX_WIDTH'(entry)) begin
        state_q[entry] <= WRITE_WAIT;
      end else if (write_done && report_index == INDEX_WIDTH'(entry)) begin
        state_q[entry] <= IDLE;
      end else if (copy_write_grant && offer_index_q == INDEX_WIDTH'(entry)) begin
        state_q[entry] <= WRITE;
      end
    end
  end

  // keep the read failure for the copy-write
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_done && report_index == INDEX_WIDTH'(entry)) begin
        poison_q[entry] <= report_fail_q;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [30:0] line_q;

    // store the line under a clock gate
    clock_gate u_gate (
      .clk(clk),
      .enable(allocate && free_index == INDEX_WIDTH'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= allocate_line;
    end

    assign line[entry] = line_q;
  end

  // queue the copy-writes in report order
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_queue
    logic                   slot_clk;
    logic [INDEX_WIDTH-1:0] index_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(read_done && queue_write_q == INDEX_WIDTH'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      index_q <= report_index;
    end

    assign queue[slot] = index_q;
  end

  // Move the oldest copy-write into the offer register as soon as the offer is free. This keeps the
  // two tracker multiplexers out of the slot arbiter's cycle.
  always_comb begin
    head_index = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (queue_read_q == INDEX_WIDTH'(slot)) begin
        head_index = queue[slot];
      end
    end
  end

  always_comb begin
    head_line = '0;
    head_poison = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head_index == INDEX_WIDTH'(entry)) begin
        head_line = line[entry];
        head_poison = poison_q[entry];
      end
    end
  end
  assign offer_load = queue_count_q != '0 && (!offer_valid_q || copy_write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (read_done) begin
        queue_write_q <= queue_write_q == INDEX_WIDTH'(ENTRIES - 1) ? '0 : queue_write_q + 1'b1;
      end
      if (offer_load) begin
        queue_read_q <= queue_read_q == INDEX_WIDTH'(ENTRIES - 1) ? '0 : queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + COUNT_WIDTH'(read_done) - COUNT_WIDTH'(offer_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
    end else if (offer_load) begin
      offer_valid_q <= 1'b1;
    end else if (copy_write_grant) begin
      offer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_index_q <= head_index;
      offer_line_q <= head_line;
      offer_poison_q <= head_poison;
    end
  end

  // offer the oldest copy-write
  assign copy_write_valid = offer_valid_q;
  assign copy_write_entry = COPY_ID_WIDTH'(offer_index_q);
  assign copy_write_line = offer_line_q;
  assign copy_write_poison = offer_poison_q;

  // finish the copy on its write report
  assign done_valid = write_done;
  assign done_failed = report_poison || report_fail_q;
  assign done_line = report_line;
  assign done_entry = report_id_q;

  // tracker checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      assert (!allocate || state_q[free_index] == IDLE);
      assert (32'(queue_count_q) <= 32'(ENTRIES));
      assert (!copy_write_grant || copy_write_valid);
    end
  end

endmodule
