// Migration bitmap and word buffer
module top_bitmap (
  input  logic        clk,
  input  logic        rst_n,

  // bitmap clear by the walker
  input  logic        clear_active,
  input  logic [7:0]  clear_index,

  // copy completion of the active region
  input  logic        merge_valid,
  input  logic [14:0] merge_line,

  // lookups at T4
  input  logic [1:0]  lookup_need,
  input  logic [14:0] lookup_line [2],
  output logic [1:0]  lookup_lost,

  // bit read at T5
  input  logic [14:0] read_line [2],
  output logic [1:0]  read_bit,

  // any entry of one 64-line group
  input  logic [8:0]  query_group,
  output logic        query_buffered
);

  // The walker's two-group window leaves at most one entry for each of two words (a completion for a word whose
  // write-back is in flight merges into that entry and is written with it), so two entries are enough.
  localparam int ENTRIES = 2;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_CAPTURE,
    WB_WRITE
  } wb_phase_t;

  // word buffer
  logic [ENTRIES-1:0] buf_valid_q;
  logic [ENTRIES-1:0] buf_bank_q;
  logic [7:0]         buf_word_q [ENTRIES];
  logic [63:0]        buf_mask_q [ENTRIES];

  // write-back per bank
  wb_phase_t          wb_phase_q [2];
  logic               wb_entry_q [2];
  logic [63:0]        wb_word_q [2];

  // bank ports
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [7:0]         bank_address [2];
  logic [63:0]        bank_write_data [2];
  logic [63:0]        bank_read_data [2];

  logic [63:0]        merge_mask;
  logic               merge_bank;
  logic [7:0]         merge_word;
  logic [ENTRIES-1:0] merge_match;
  logic               merge_hit;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] buf_valid_next;
  logic [1:0]         buf_count;
  logic               buf_busy;

  logic [1:0]         candidate_found;
  logic               candidate_entry [2];
  logic [1:0]         wb_pending;
  logic [1:0]         wb_priority;
  logic [1:0]         wb_go;
  logic [1:0]         looked_up;
  logic [1:0]         lane_bank;
  logic               word_differs;
  logic               conflict;
  logic               favor_lane1_q;

  // decode the completion
  assign merge_bank = merge_line[6];
  assign merge_word = merge_line[14:7];
  assign merge_mask = 64'd1 << merge_line[5:0];

  always_comb begin
    merge_match = '0;
    free_onehot = '0;
    buf_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge_match[e] = buf_valid_q[e] && (buf_bank_q[e] == merge_bank) && (buf_word_q[e] == merge_word);
      buf_count = buf_count + 2'(buf_valid_q[e]);
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!buf_valid_q[e]) begin
        free_onehot = '0;
        free_onehot[e] = 1'b1;
      end
    end
  end

  assign merge_hit = |merge_match;
  assign buf_busy = buf_count >= 2'd2;

  // pick a write-back entry for each bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      candidate_found[b] = 1'b0;
      candidate_entry[b] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (buf_valid_q[e] && (buf_bank_q[e] == 1'(b))) begin
          candidate_found[b] = 1'b1;
          candidate_entry[b] = 1'(e);
        end
      end
      wb_pending[b] = ((wb_phase_q[b] == WB_IDLE) && candidate_found[b]) || (wb_phase_q[b] == WB_WRITE);
      wb_priority[b] = wb_pending[b] && buf_busy;
    end
  end

  // arbitrate lookups against write-back
  assign lane_bank = {lookup_line[1][6], lookup_line[0][6]};
  assign word_differs = lookup_line[0][14:7] != lookup_line[1][14:7];

  assign conflict = lookup_need[0] && lookup_need[1] && (lane_bank[0] == lane_bank[1]) && word_differs;

  // Alternate the winner of bank conflicts, so that a stream on one lane cannot starve the other's replays.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_lane1_q <= 1'b0;
    end else if (conflict) begin
      favor_lane1_q <= !favor_lane1_q;
    end
  end

  assign lookup_lost[0] = lookup_need[0] && (wb_priority[lane_bank[0]] || (conflict && favor_lane1_q));
  assign lookup_lost[1] = lookup_need[1] && (wb_priority[lane_bank[1]] || (conflict && !favor_lane1_q));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      looked_up[b] = 1'b0;
      bank_address[b] = lookup_line[1][14:7];
      if (lookup_need[0] && !lookup_lost[0] && (lane_bank[0] == 1'(b))) begin
        looked_up[b] = 1'b1;
        bank_address[b] = lookup_line[0][14:7];
      end else if (lookup_need[1] && !lookup_lost[1] && (lane_bank[1] == 1'(b))) begin
        looked_up[b] = 1'b1;
      end
      wb_go[b] = !clear_active && wb_pending[b] && (wb_priority[b] || !looked_up[b]);
      bank_enable[b] = clear_active || looked_up[b] || wb_go[b];
      bank_write[b] = clear_active || (wb_go[b] && (wb_phase_q[b] == WB_WRITE));
      bank_write_data[b] = '0;
      if (clear_active) begin
        bank_address[b] = clear_index;
      end else if (wb_go[b]) begin
        if (wb_phase_q[b] == WB_WRITE) begin
          bank_address[b] = buf_word_q[wb_entry_q[b]];
          bank_write_data[b] = wb_word_q[b] | buf_mask_q[wb_entry_q[b]]
                               | ((merge_valid && merge_match[wb_entry_q[b]]) ? merge_mask : 64'd0);
        end else begin
          bank_address[b] = buf_word_q[candidate_entry[b]];
        end
      end
    end
  end

  // bitmap banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    mem_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  // write-back sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_phase_q[0] <= WB_IDLE;
      wb_phase_q[1] <= WB_IDLE;
      wb_entry_q[0] <= '0;
      wb_entry_q[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_active) begin
          wb_phase_q[b] <= WB_IDLE;
        end else if (wb_phase_q[b] == WB_CAPTURE) begin
          wb_phase_q[b] <= WB_WRITE;
        end else if (wb_go[b] && (wb_phase_q[b] == WB_IDLE)) begin
          wb_phase_q[b] <= WB_CAPTURE;
          wb_entry_q[b] <= candidate_entry[b];
        end else if (wb_go[b]) begin
          wb_phase_q[b] <= WB_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wb_phase_q[b] == WB_CAPTURE) begin
        wb_word_q[b] <= bank_read_data[b];
      end
    end
  end

  // merge completions, free written entries
  always_comb begin
    buf_valid_next = buf_valid_q;
    for (int b = 0; b < 2; b++) begin
      if (wb_go[b] && (wb_phase_q[b] == WB_WRITE)) begin
        buf_valid_next[wb_entry_q[b]] = 1'b0;
      end
    end
    if (merge_valid && !merge_hit) begin
      buf_valid_next = buf_valid_next | free_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_active) begin
      buf_valid_q <= '0;
    end else begin
      buf_valid_q <= buf_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (merge_valid && merge_match[e]) begin
        buf_mask_q[e] <= buf_mask_q[e] | merge_mask;
      end else if (merge_valid && !merge_hit && free_onehot[e]) begin
        buf_bank_q[e] <= merge_bank;
        buf_word_q[e] <= merge_word;
        buf_mask_q[e] <= merge_mask;
      end
    end
  end

  // look for a group in the buffer
  always_comb begin
    query_buffered = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (buf_valid_q[e] && (buf_word_q[e] == query_group[8:1]) && (buf_bank_q[e] == query_group[0])) begin
        query_buffered = 1'b1;
      end
    end
  end

  // read the bit at T5
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      read_bit[l] = bank_read_data[read_line[l][6]][read_line[l][5:0]];
      if (merge_valid && (merge_line == read_line[l])) begin
        read_bit[l] = 1'b1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (buf_valid_q[e] && (buf_bank_q[e] == read_line[l][6]) && (buf_word_q[e] == read_line[l][14:7])
            && buf_mask_q[e][read_line[l][5:0]]) begin
          read_bit[l] = 1'b1;
        end
      end
    end
  end

  // word buffer checks
  // Registers hold no known value before an edge with rst_n low, which comes some cycles after the reset pin, so
  // the checks wait for that edge. Only the assertions read the flag, so synthesis leaves it out.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    // a completion that finds the buffer full is lost
    if (reset_seen && rst_n && !clear_active) begin
      assert (!(merge_valid && !merge_hit && (free_onehot == '0)));
    end
  end

endmodule
