// Admission at T1
module top_admit (
  // candidates of each port
  input  logic [1:0] ingress_valid,
  input  logic [1:0] hold_eligible,
  input  logic [3:0] hold_count [2],

  // requests between T2 and T6
  input  logic [1:0] t2_valid,
  input  logic [1:0] t2_replay,
  input  logic [1:0] t3_valid,
  input  logic [1:0] t3_replay,
  input  logic [1:0] t4_valid,
  input  logic [1:0] t4_replay,
  input  logic [1:0] t4_chan [2],
  input  logic [1:0] t5_valid,
  input  logic [1:0] t5_replay,
  input  logic [1:0] t5_chan [2],
  input  logic [1:0] t6_valid,
  input  logic [1:0] t6_chan [2],
  input  logic       t6_inject_valid,
  input  logic [1:0] t6_inject_chan,
  input  logic [4:0] occupancy [4],

  output logic [3:0] queue_room,
  output logic [1:0] issue_ingress,
  output logic [1:0] issue_replay
);

  // Two issues and one copy may enter in the same cycle, so each queue keeps three places
  // beyond what is already in it or on its way to it.
  localparam int ROOM_LIMIT = rmp_pkg::CHANNEL_DEPTH - 3;

  logic [2:0] unknown_count;
  logic [1:0] hold_room;
  logic       all_room;

  assign unknown_count = 3'(t2_valid[0]) + 3'(t2_valid[1]) + 3'(t3_valid[0]) + 3'(t3_valid[1]);

  // count what is owed to each channel queue
  // The requests at T2 and T3 count against every queue and come last, so each queue is judged for every count of
  // them first and that count picks the answer.
  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic [2:0] known_count;
    logic [5:0] committed;
    logic [7:0] room_for;

    assign known_count = 3'(t4_valid[0] && (t4_chan[0] == 2'(c))) + 3'(t4_valid[1] && (t4_chan[1] == 2'(c)))
                       + 3'(t5_valid[0] && (t5_chan[0] == 2'(c))) + 3'(t5_valid[1] && (t5_chan[1] == 2'(c)))
                       + 3'(t6_valid[0] && (t6_chan[0] == 2'(c))) + 3'(t6_valid[1] && (t6_chan[1] == 2'(c)));
    assign committed = 6'(occupancy[c]) + 6'(known_count) + 6'(t6_inject_valid && (t6_inject_chan == 2'(c)));

    for (genvar u = 0; u < 8; u++) begin : g_unknown
      assign room_for[u] = committed <= 6'(ROOM_LIMIT - u);
    end

    assign queue_room[c] = room_for[unknown_count];
  end

  assign all_room = &queue_room;

  // pick the replay first, then the ingress head
  // As for the queues, the hold queue is judged for each count of new requests at T2 and T3.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0] parking_new;
    logic [4:0] hold_need;
    logic [3:0] hold_room_for;

    assign parking_new = 2'(t2_valid[p] && !t2_replay[p]) + 2'(t3_valid[p] && !t3_replay[p]);
    assign hold_need = 5'(hold_count[p]) + 5'(t4_valid[p] && !t4_replay[p]) + 5'(t5_valid[p] && !t5_replay[p]) + 5'd1;

    for (genvar n = 0; n < 4; n++) begin : g_new
      assign hold_room_for[n] = hold_need <= 5'(rmp_pkg::HOLD_DEPTH - n);
    end

    assign hold_room[p] = hold_room_for[parking_new];

    assign issue_replay[p] = hold_eligible[p] && all_room;
    assign issue_ingress[p] = !hold_eligible[p] && ingress_valid[p] && all_room && hold_room[p];
  end

endmodule
