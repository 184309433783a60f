`timescale 1ns/1ps

// Ingress port sender
module rmp_ing_bfm #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        ready,
  input  logic        credit,
  output logic        valid,
  output logic [79:0] req
);

  typedef struct {
    logic [79:0] req;
    longint      not_before;
  } item_t;

  item_t  queue [$];
  int     count;
  int     overdrive;
  bit     force_once;
  logic [79:0] force_req;
  bit     force_taken;
  bit     force_done;

  // credit checks
  int     errors;
  bit     checking;
  bit     ready_q;
  longint ready_rise;
  longint credits_since_ready;
  longint taken_since_ready;
  longint sent;
  longint stall_cycles;

  initial begin
    valid = 1'b0;
    req = '0;
    count = 0;
    overdrive = 0;
    force_once = 0;
    force_req = '0;
    force_taken = 0;
    force_done = 0;
    errors = 0;
    checking = 0;
    ready_q = 0;
    ready_rise = -100;
    credits_since_ready = 0;
    taken_since_ready = 0;
    sent = 0;
    stall_cycles = 0;
  end

  // Report one credit fault of the design
  function automatic void error(string text);
    if (!checking)
      return;
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d: port %0d %s", $time, cycle, PORT, text);
  endfunction

  // Queue a request
  function automatic void push(logic [79:0] request, longint not_before = 0);
    item_t item;
    item.req = request;
    item.not_before = not_before;
    queue.push_back(item);
  endfunction

  // Queue a request ahead of the others
  function automatic void push_first(logic [79:0] request);
    item_t item;
    item.req = request;
    item.not_before = 0;
    queue.push_front(item);
  endfunction

  // Requests not yet taken
  function automatic int backlog();
    return queue.size();
  endfunction

  // Drive valid with no credit for one cycle
  function automatic void force_valid(logic [79:0] request);
    force_once = 1;
    force_req = request;
    force_done = 0;
    force_taken = 0;
  endfunction

  always @(posedge clk) begin
    bit was_forced;
    bit took;

    took = valid && ready;
    was_forced = force_once && force_done;

    // follow the credit rule
    if (credit && !ready)
      error("credit pulse while ready is low");
    if (!ready) begin
      count = 0;
      credits_since_ready = 0;
      taken_since_ready = 0;
    end else begin
      if (!ready_q)
        ready_rise = cycle;
      if (credit) begin
        count++;
        credits_since_ready++;
      end
      if (took) begin
        count--;
        taken_since_ready++;
      end
      if (cycle > ready_rise && cycle <= ready_rise + 8 && !credit)
        error($sformatf("initial credit %0d missing", cycle - ready_rise));
      if (credits_since_ready > 8 + taken_since_ready)
        error($sformatf("%0d credits returned for %0d requests", credits_since_ready, taken_since_ready));
      if (count > 8)
        error($sformatf("credit count %0d above the pool", count));
      if (count < 0)
        count = 0;
    end
    ready_q = ready;

    // retire the request on the bus
    if (was_forced) begin
      force_taken = took;
      force_once = 0;
    end else if (took) begin
      void'(queue.pop_front());
      sent++;
      if (overdrive > 0 && count == 0)
        overdrive--;
    end

    // drive the next request
    if (force_once && !force_done) begin
      valid <= 1'b1;
      req <= force_req;
      force_done = 1;
    end else if (queue.size() > 0 && cycle + 1 >= queue[0].not_before && (count > 0 || overdrive > 0)) begin
      valid <= 1'b1;
      req <= queue[0].req;
    end else begin
      valid <= 1'b0;
      if (queue.size() > 0 && ready)
        stall_cycles++;
    end
  end

endmodule
