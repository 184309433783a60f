`timescale 1ns/1ps

// Megapode-RMP reference model
package rmp_model;

  // range registers
  logic [30:0] range_base [8];
  logic [30:0] range_limit [8];
  logic [13:0] range_ctrl [8];
  logic [18:0] range_local [8];

  // partition registers (space 0) and tables (spaces 1 and 2), current values
  logic [31:0] space_mem [4][3][1024];

  // configuration master
  logic [3:0] cfg_mask;
  logic [1:0] cfg_space;
  logic [9:0] cfg_index [4];

  // every configuration data beat, oldest first
  typedef struct {
    int          seq;
    int          chan;
    int          space;
    int          index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      t_start;
    longint      t_done;
  } cfg_write_t;

  cfg_write_t cfg_log [$];
  int         cfg_seq;

  // every range register write, oldest first
  typedef struct {
    int          seq;
    int          range;
    int          field;
    logic [31:0] old_value;
    longint      t_start;
    longint      t_done;
  } range_log_t;

  range_log_t range_log [$];
  int         range_seq;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Clear the model to the state after rst_n
  function automatic void reset_all();
    for (int n = 0; n < 8; n++) begin
      range_base[n] = '0;
      range_limit[n] = '0;
      range_ctrl[n] = '0;
      range_local[n] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 3; s++)
        for (int i = 0; i < 1024; i++)
          space_mem[k][s][i] = '0;
      cfg_index[k] = '0;
    end
    cfg_mask = '0;
    cfg_space = '0;
    cfg_log.delete();
    cfg_seq = 0;
    range_log.delete();
    range_seq = 0;
  endfunction

  // Keep the bits that a configuration write stores
  function automatic logic [31:0] cfg_store_mask(int space, int index);
    case (space)
      0: case (index)
           0: return 32'h1;
           1: return 32'h7;
           2: return 32'h1f;
           default: return 32'h0;
         endcase
      1: return 32'hffff_ffff;
      default: return 32'h0fff_ffff;
    endcase
  endfunction

  // Mirror a range register write
  function automatic void range_write(int n, int field, logic [31:0] data);
    case (field)
      0: range_base[n] = data[30:0];
      1: range_limit[n] = data[30:0];
      2: range_ctrl[n] = data[13:0];
      default: range_local[n] = data[18:0];
    endcase
  endfunction

  // Value of a range register field
  function automatic logic [31:0] range_field(int n, int field);
    case (field)
      0: return 32'(range_base[n]);
      1: return 32'(range_limit[n]);
      2: return 32'(range_ctrl[n]);
      default: return 32'(range_local[n]);
    endcase
  endfunction

  // Mirror a range register write as its APB transfer starts, and log it
  function automatic void range_write_start(int n, int field, logic [31:0] data, longint t_start);
    range_log_t entry;
    entry.seq = range_seq;
    entry.range = n;
    entry.field = field;
    entry.old_value = range_field(n, field);
    entry.t_start = t_start;
    entry.t_done = NEVER;
    range_log.push_back(entry);
    range_seq++;
    range_write(n, field, data);
  endfunction

  // Stamp the completion time of the range writes still open
  function automatic void range_write_done(longint t_done);
    for (int i = range_log.size() - 1; i >= 0; i--) begin
      if (range_log[i].t_done != NEVER)
        break;
      range_log[i].t_done = t_done;
    end
  endfunction

  // Forget the range writes that no request can still see
  function automatic void range_log_trim(longint t_oldest);
    while (range_log.size() > 0 && range_log[0].t_done < t_oldest)
      void'(range_log.pop_front());
  endfunction

  // Prefixes of the range write sequence that a request taken at t_taken may have seen by t_command: every write
  // completed before it was taken, and any number of those started since
  function automatic void range_prefixes(longint t_taken, longint t_command, ref int prefixes [$]);
    int low;
    prefixes.delete();
    low = range_seq - range_log.size();
    foreach (range_log[i])
      if (range_log[i].t_done < t_taken)
        low = range_log[i].seq + 1;
    prefixes.push_back(low);
    foreach (range_log[i])
      if (range_log[i].seq >= low && range_log[i].t_start <= t_command)
        prefixes.push_back(range_log[i].seq + 1);
  endfunction

  // Mirror a CFG_TARGET write (address beat to every partition in the mask)
  function automatic void cfg_target_write(logic [31:0] data);
    cfg_mask = data[3:0];
    cfg_space = data[5:4];
    for (int k = 0; k < 4; k++)
      if (cfg_mask[k])
        cfg_index[k] = data[25:16];
  endfunction

  // Mirror a CFG_DATA write and log one beat for each partition in the mask
  function automatic void cfg_data_write(logic [31:0] data, longint t_start);
    cfg_write_t entry;
    for (int k = 0; k < 4; k++) begin
      if (!cfg_mask[k])
        continue;
      if (cfg_space == 2'd3) begin
        cfg_index[k] = cfg_index[k] + 10'd1;
        continue;
      end
      entry.seq = cfg_seq;
      entry.chan = k;
      entry.space = int'(cfg_space);
      entry.index = int'(cfg_index[k]);
      entry.old_value = space_mem[k][cfg_space][cfg_index[k]];
      entry.new_value = data & cfg_store_mask(entry.space, entry.index);
      entry.t_start = t_start;
      entry.t_done = NEVER;
      space_mem[k][cfg_space][cfg_index[k]] = entry.new_value;
      cfg_log.push_back(entry);
      cfg_seq++;
      cfg_index[k] = cfg_index[k] + 10'd1;
    end
  endfunction

  // Stamp the completion time of the beats still open
  function automatic void cfg_data_done(longint t_done);
    for (int i = cfg_log.size() - 1; i >= 0; i--) begin
      if (cfg_log[i].t_done != NEVER)
        break;
      cfg_log[i].t_done = t_done;
    end
  endfunction

  // Forget the beats that no command can still see
  function automatic void cfg_log_trim(longint t_oldest);
    while (cfg_log.size() > 0 && cfg_log[0].t_done < t_oldest)
      void'(cfg_log.pop_front());
  endfunction

  // Value of a table entry after the beats with seq below the prefix
  function automatic logic [31:0] cfg_value(int chan, int space, int index, int prefix);
    logic [31:0] value;
    value = space_mem[chan][space][index];
    for (int i = cfg_log.size() - 1; i >= 0; i--) begin
      if (cfg_log[i].seq < prefix)
        break;
      if (cfg_log[i].chan == chan && cfg_log[i].space == space && cfg_log[i].index == index)
        value = cfg_log[i].old_value;
    end
    return value;
  endfunction

  // Prefixes of the beat sequence that a command of this channel may have seen
  function automatic void cfg_prefixes(int chan, longint t_taken, longint t_command, ref int prefixes [$]);
    int low;
    prefixes.delete();
    low = 0;
    foreach (cfg_log[i])
      if (cfg_log[i].chan == chan && cfg_log[i].t_done < t_taken)
        low = cfg_log[i].seq + 1;
    prefixes.push_back(low);
    foreach (cfg_log[i])
      if (cfg_log[i].chan == chan && cfg_log[i].seq >= low && cfg_log[i].t_start <= t_command)
        prefixes.push_back(cfg_log[i].seq + 1);
  endfunction

  // Range hit, channel and channel-local line of an ingress address
  function automatic void decode(input logic [51:0] address, output bit hit, output int range,
                                 output logic [1:0] chan, output logic [33:0] line);
    decode_with(address, range_base, range_limit, range_ctrl, range_local, hit, range, chan, line);
  endfunction

  // As decode, with the range registers after the writes with seq below the prefix
  function automatic void decode_at(input logic [51:0] address, input int prefix, output bit hit, output int range,
                                    output logic [1:0] chan, output logic [33:0] line);
    logic [30:0] base [8];
    logic [30:0] limit [8];
    logic [13:0] ctrl [8];
    logic [18:0] local_base [8];
    base = range_base;
    limit = range_limit;
    ctrl = range_ctrl;
    local_base = range_local;
    for (int i = range_log.size() - 1; i >= 0; i--) begin
      if (range_log[i].seq < prefix)
        break;
      case (range_log[i].field)
        0: base[range_log[i].range] = range_log[i].old_value[30:0];
        1: limit[range_log[i].range] = range_log[i].old_value[30:0];
        2: ctrl[range_log[i].range] = range_log[i].old_value[13:0];
        default: local_base[range_log[i].range] = range_log[i].old_value[18:0];
      endcase
    end
    decode_with(address, base, limit, ctrl, local_base, hit, range, chan, line);
  endfunction

  // Range hit, channel and channel-local line of an ingress address under given range registers
  function automatic void decode_with(input logic [51:0] address, input logic [30:0] base [8],
                                      input logic [30:0] limit [8], input logic [13:0] ctrl [8],
                                      input logic [18:0] local_base [8], output bit hit, output int range,
                                      output logic [1:0] chan, output logic [33:0] line);
    logic [63:0] full;
    logic [63:0] offset;
    logic [63:0] squeezed;
    logic [63:0] local_address;
    logic [1:0]  hash;
    logic [1:0]  way;
    int          g;
    int          w;

    hit = 0;
    range = -1;
    chan = '0;
    line = '0;
    for (int n = 0; n < 8; n++) begin
      if (ctrl[n][0] && base[n] <= address[51:21] && address[51:21] < limit[n]) begin
        hit = 1;
        range = n;
        break;
      end
    end
    if (!hit)
      return;

    full = 64'(address);
    g = 8 + int'(ctrl[range][5:3]);
    w = (ctrl[range][2:1] == 2'd3) ? 0 : int'(ctrl[range][2:1]);
    hash = full[g +: 2] ^ full[g + 8 +: 2] ^ full[g + 16 +: 2];
    way = hash & 2'((1 << w) - 1);
    chan = ctrl[range][6 + 2 * way +: 2];

    offset = full - (64'(base[range]) << 21);
    squeezed = ((offset >> (g + w)) << g) | (offset & ((64'd1 << g) - 64'd1));
    local_address = (squeezed + (64'(local_base[range]) << 21)) & ((64'd1 << 40) - 64'd1);
    line = local_address[39:6];
  endfunction

  // Ingress address of a channel-local line through one range (inverse of decode)
  function automatic logic [51:0] encode(input int range, input logic [1:0] chan, input logic [33:0] line,
                                         input logic [5:0] byte_offset, input int way_pick, output bit ok);
    logic [63:0] local_address;
    logic [63:0] squeezed;
    logic [63:0] offset;
    logic [63:0] full;
    logic [1:0]  hash;
    logic [1:0]  insert;
    int          g;
    int          w;
    // A fixed array rather than a queue, which every clocked process that inlines this function would build
    // at each edge.
    int          ways [4];
    int          way_count;
    int          way;
    bit          hit;
    int          hit_range;
    logic [1:0]  hit_chan;
    logic [33:0] hit_line;

    ok = 0;
    g = 8 + int'(range_ctrl[range][5:3]);
    w = (range_ctrl[range][2:1] == 2'd3) ? 0 : int'(range_ctrl[range][2:1]);
    way_count = 0;
    for (int v = 0; v < (1 << w); v++)
      if (range_ctrl[range][6 + 2 * v +: 2] == chan) begin
        ways[way_count] = v;
        way_count++;
      end
    if (way_count == 0)
      return '0;
    way = ways[(way_pick < 0 ? 0 : way_pick) % way_count];

    local_address = {24'd0, line, byte_offset};
    squeezed = (local_address - (64'(range_local[range]) << 21)) & ((64'd1 << 40) - 64'd1);
    offset = ((squeezed >> g) << (g + w)) | (squeezed & ((64'd1 << g) - 64'd1));
    full = offset + (64'(range_base[range]) << 21);
    hash = full[g +: 2] ^ full[g + 8 +: 2] ^ full[g + 16 +: 2];
    insert = (2'(way) ^ hash) & 2'((1 << w) - 1);
    full = full | (64'(insert) << g);
    if (full[63:52] != 0)
      return '0;

    decode(full[51:0], hit, hit_range, hit_chan, hit_line);
    ok = hit && hit_range == range && hit_chan == chan && hit_line == line;
    return full[51:0];
  endfunction

  // Command that the partition sends for a line, with the tables after a prefix of the beats
  function automatic logic [63:0] make_cmd(int chan, logic [1:0] op, logic [33:0] line, bit spare,
                                           logic [19:0] tag, logic [1:0] prio, int prefix);
    logic [63:0] cmd;
    logic [2:0]  rank;
    logic [2:0]  bank_group;
    logic [1:0]  bank;
    logic [17:0] row;
    logic [6:0]  column;
    logic        subch;
    logic [7:0]  set;
    logic [17:0] want;
    logic [31:0] entry;
    logic [31:0] device;
    logic [6:0]  field;

    subch = line[0];
    column = {line[10:6], line[2:1]};
    row = line[30:13];
    rank = line[33:31];
    if (spare)
      rank = cfg_value(chan, 0, 1, prefix)[2:0];
    bank_group = line[5:3] ^ row[2:0];
    bank = line[12:11] ^ row[4:3];

    // row remap, lowest matching way
    set = row[7:0] ^ {rank, bank, bank_group};
    want = {rank, bank_group, bank, row[17:8]};
    for (int way = 0; way < 4; way++) begin
      entry = cfg_value(chan, 1, way * 256 + int'(set), prefix);
      if (entry[31] && entry[30:13] == want) begin
        row = {cfg_value(chan, 0, 2, prefix)[4:0], entry[12:0]};
        break;
      end
    end

    // device remap of the hashed bank
    device = cfg_value(chan, 2, int'({rank, bank_group}), prefix);
    field = device[7 * bank +: 7];

    cmd = '0;
    cmd[1:0] = op;
    cmd[2] = subch;
    cmd[5:3] = rank;
    cmd[8:6] = bank_group;
    cmd[10:9] = bank;
    cmd[28:11] = row;
    cmd[35:29] = column;
    cmd[55:36] = tag;
    cmd[57:56] = prio;
    if (field[0] && field[1] == subch) begin
      cmd[58] = 1'b1;
      cmd[62:59] = field[5:2];
      cmd[63] = field[6];
    end
    return cmd;
  endfunction

  // MIG_STATE.QUIET: pause set, walker in WALK (state 2) and no copy outstanding
  function automatic bit mig_quiet(bit pause, int state, int outstanding);
    return pause && state == 2 && outstanding == 0;
  endfunction

  // Readable form of a command
  function automatic string cmd_text(logic [63:0] cmd);
    return $sformatf("op %0d sub %0d rank %0d bg %0d bank %0d row %05h col %02h tag %05h pri %0d dev %0d/%0h/%0d",
                     cmd[1:0], cmd[2], cmd[5:3], cmd[8:6], cmd[10:9], cmd[28:11], cmd[35:29], cmd[55:36],
                     cmd[57:56], cmd[58], cmd[62:59], cmd[63]);
  endfunction

endpackage
