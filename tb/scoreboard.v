// ============================================================================
// scoreboard.v : checks one engine's results against the model
// ============================================================================
`timescale 1ps / 1ps
`include "mpo_defs.vh"

module scoreboard #(
  parameter ENGINE_ID = 0,
  parameter TIMEOUT   = 20000,
  parameter MAX_PRINT = 20
) (
  input  wire         clk,
  input  wire         op_accept,      // operation taken by the unit under test
  input  wire         res_fire,
  input  wire [106:0] res_word
);

ref_model #(.ENGINE_ID(ENGINE_ID)) model ();

// ---------------------------------------------------------------- expectation stores
localparam QUEUE_SIZE = 16384;
localparam TABLE_SIZE = 1024;
localparam STAMP_SIZE = 4096;

reg  [106:0] queue_word   [0:QUEUE_SIZE-1];
reg  [106:0] queue_mask   [0:QUEUE_SIZE-1];
reg  [15:0]  queue_codes  [0:QUEUE_SIZE-1];
reg          queue_taken  [0:QUEUE_SIZE-1];
reg          queue_bad_ok [0:QUEUE_SIZE-1];
integer      queue_op     [0:QUEUE_SIZE-1];
integer      queue_head, queue_tail, taken_count;

// bad results and unpaid suspects of the drain in progress
localparam BAD_SIZE = 64;
reg  [106:0] bad_seen [0:BAD_SIZE-1];
reg  [106:0] bad_owed [0:BAD_SIZE-1];
integer      bad_credit, bad_debt;

// A DRAIN_HDR_BAD leaves after every readable result of its drain. A case
// can also give the order of the bad headers by their handles.
reg          drain_bad_seen;
reg  [19:0]  order_handle [0:BAD_SIZE-1];
integer      order_n, order_next;

reg          table_valid [0:TABLE_SIZE-1];
reg          table_late  [0:TABLE_SIZE-1];
reg  [106:0] table_word  [0:TABLE_SIZE-1];
integer      table_op    [0:TABLE_SIZE-1];
integer      table_rcv   [0:TABLE_SIZE-1];
integer      table_count;

// accept cycle of each operation, indexed by operation number
reg  [63:0]  accept_cycle [0:STAMP_SIZE-1];

// ---------------------------------------------------------------- statistics
integer      errors;
integer      printed;
integer      ops_sent, ops_accepted, results_seen;
reg  [63:0]  cycle, idle_cycles;
reg          timed_out;
integer      timeout_limit;
integer      match_latency_min, match_latency_max, match_count;
real         match_latency_sum;
integer      other_latency_max, other_count;
real         other_latency_sum;
integer      last_latency;
integer      early_matches;
integer      blocked_op;
reg  [63:0]  first_accept, last_result;
integer      watch_op;
integer      watch_latency;

integer      i;

initial begin
  queue_head = 0;
  queue_tail = 0;
  taken_count = 0;
  bad_credit = 0;
  bad_debt = 0;
  drain_bad_seen = 1'b0;
  order_n = 0;
  order_next = 0;
  table_count = 0;
  for (i = 0; i < TABLE_SIZE; i = i + 1) begin
    table_valid[i] = 1'b0;
    table_late[i]  = 1'b0;
  end
  errors = 0;
  printed = 0;
  ops_sent = 0;
  ops_accepted = 0;
  results_seen = 0;
  cycle = 0;
  idle_cycles = 0;
  timed_out = 1'b0;
  timeout_limit = TIMEOUT;
  match_latency_min = 0;
  match_latency_max = 0;
  match_count = 0;
  match_latency_sum = 0.0;
  other_latency_max = 0;
  other_count = 0;
  other_latency_sum = 0.0;
  last_latency = 0;
  early_matches = 0;
  blocked_op = -1;
  first_accept = 0;
  last_result = 0;
  watch_op = -1;
  watch_latency = -1;
end

// ---------------------------------------------------------------- reporting helpers
task show_result(input [8*10-1:0] label, input [106:0] word);
  $display("    %0s code %0d comm %h src %h tag %h phandle %h bhandle %h", label,
           word[`RESW_CODE], word[`RESW_COMM], word[`RESW_SRC], word[`RESW_TAG],
           word[`RESW_PHANDLE], word[`RESW_BHANDLE]);
endtask

task fail(input [8*64-1:0] text);
  begin
    errors = errors + 1;
    if (printed < MAX_PRINT)
      $display("scoreboard %0d: ERROR at cycle %0d: %0s", ENGINE_ID, cycle, text);
    printed = printed + 1;
  end
endtask

// ---------------------------------------------------------------- expectation intake
// Called in operation order by the stimulus. The model runs at once, so the
// expectations exist before the unit under test takes the operation.
task send_op(input [87:0] op, input [3:0] flags);
  integer k, slot;
  begin
    model.operation_count = ops_sent;
    model.apply(op, flags);
    for (k = 0; k < model.out_n; k = k + 1) begin
      if (model.out_kind[k] == model.KIND_HDR_MATCHED) begin
        slot = -1;
        for (i = 0; i < TABLE_SIZE && slot < 0; i = i + 1)
          if (!table_valid[i]) slot = i;
        for (i = 0; i < TABLE_SIZE; i = i + 1)
          if (table_valid[i] && table_word[i][`RESW_PHANDLE] == model.out_word[k][`RESW_PHANDLE])
            fail("payload handle reused while its match is pending");
        if (slot < 0) begin
          $display("scoreboard %0d: match table full", ENGINE_ID);
          $fatal(1);
        end
        table_valid[slot] = 1'b1;
        table_late[slot]  = 1'b0;
        table_word[slot]  = model.out_word[k];
        table_op[slot]    = model.out_op[k];
        table_rcv[slot]   = model.out_rcv_op[k];
        table_count = table_count + 1;
      end else begin
        if (queue_tail - queue_head >= QUEUE_SIZE) begin
          $display("scoreboard %0d: expectation queue full", ENGINE_ID);
          $fatal(1);
        end
        queue_word[queue_tail % QUEUE_SIZE]  = model.out_word[k];
        queue_mask[queue_tail % QUEUE_SIZE]  = model.out_mask[k];
        queue_codes[queue_tail % QUEUE_SIZE] = model.out_codes[k];
        queue_op[queue_tail % QUEUE_SIZE]    = model.out_op[k];
        queue_taken[queue_tail % QUEUE_SIZE] = 1'b0;
        queue_bad_ok[queue_tail % QUEUE_SIZE] = model.out_bad_ok[k];
        queue_tail = queue_tail + 1;
      end
    end
    model.out_n = 0;
    ops_sent = ops_sent + 1;
  end
endtask

// Results still owed by the unit under test
function integer pending(input integer dummy);
  pending = ((queue_tail > queue_head) ? queue_tail - queue_head - taken_count : 0) + table_count;
endfunction

// Every result of operations before this number has been seen
function integer done_before(input integer dummy);
  integer k, low;
  begin
    low = (queue_tail > queue_head) ? queue_op[queue_head % QUEUE_SIZE] : ops_sent;
    for (k = 0; k < TABLE_SIZE; k = k + 1)
      if (table_valid[k] && !table_late[k] && table_op[k] < low) low = table_op[k];
    done_before = low;
  end
endfunction

task latency_note(input integer op, input integer is_match);
  integer latency;
  begin
    if (op < ops_accepted && op >= ops_accepted - STAMP_SIZE) begin
      latency = cycle - accept_cycle[op % STAMP_SIZE];
      last_latency = latency;
      if (op == watch_op) watch_latency = latency;
      if (is_match) begin
        if (match_count == 0 || latency < match_latency_min) match_latency_min = latency;
        if (latency > match_latency_max) match_latency_max = latency;
        match_latency_sum = match_latency_sum + latency;
        match_count = match_count + 1;
      end else begin
        if (latency > other_latency_max) other_latency_max = latency;
        other_latency_sum = other_latency_sum + latency;
        other_count = other_count + 1;
      end
    end else if (op >= ops_accepted)
      fail("result for an operation not yet taken");
  end
endtask

// ---------------------------------------------------------------- result check
// Results carry the operation's own handle, so a wrong or misplaced result is
// tied to its operation and reported once, without shifting the rest.
function integer result_class(input [3:0] code);
  case (code)
    `RES_HDR_MATCHED, `RES_HDR_STORED, `RES_HDR_RETURNED: result_class = 1;
    `RES_RCV_MATCHED, `RES_RCV_POSTED, `RES_RCV_RETURNED: result_class = 2;
    `RES_DRAIN_HDR, `RES_DRAIN_HDR_BAD:                   result_class = 3;
    `RES_DRAIN_RCV, `RES_DRAIN_RCV_BAD:                   result_class = 4;
    default:                                              result_class = 0;
  endcase
endfunction

function [19:0] result_key(input [106:0] word);
  case (result_class(word[`RESW_CODE]))
    1, 3:    result_key = word[`RESW_PHANDLE];
    default: result_key = word[`RESW_BHANDLE];
  endcase
endfunction

function expectation_met(input integer slot, input [106:0] word);
  expectation_met = queue_codes[slot][word[`RESW_CODE]] &&
                    (((word ^ queue_word[slot]) & queue_mask[slot]) == 107'd0);
endfunction

task skip_taken;
  begin
    while (queue_head < queue_tail && queue_taken[queue_head % QUEUE_SIZE]) begin
      queue_head = queue_head + 1;
      taken_count = taken_count - 1;
    end
    if (queue_head >= queue_tail) taken_count = 0;
  end
endtask

task take(input integer position);
  begin
    queue_taken[position % QUEUE_SIZE] = 1'b1;
    taken_count = taken_count + 1;
  end
endtask

// Position in the queue of the owed result with the same operation identity
function integer queue_find(input [106:0] word);
  integer k, cls;
  begin
    queue_find = -1;
    cls = result_class(word[`RESW_CODE]);
    if (cls != 0)
      for (k = queue_head; k < queue_tail && queue_find < 0; k = k + 1)
        if (!queue_taken[k % QUEUE_SIZE] &&
            queue_mask[k % QUEUE_SIZE] != 107'd0 &&
            result_class(queue_word[k % QUEUE_SIZE][`RESW_CODE]) == cls &&
            result_key(queue_word[k % QUEUE_SIZE]) == result_key(word))
          queue_find = k;
  end
endfunction

// First owed result that this one satisfies
function integer owed_position(input [106:0] word);
  integer k;
  begin
    owed_position = -1;
    for (k = queue_head; k < queue_tail && owed_position < 0; k = k + 1)
      if (!queue_taken[k % QUEUE_SIZE] && queue_mask[k % QUEUE_SIZE] != 107'd0 &&
          expectation_met(k % QUEUE_SIZE, word))
        owed_position = k;
  end
endfunction

// The operation still owes an in-order result
function op_owed(input integer op);
  integer k;
  begin
    op_owed = 1'b0;
    for (k = queue_head; k < queue_tail && queue_op[k % QUEUE_SIZE] <= op; k = k + 1)
      if (!queue_taken[k % QUEUE_SIZE] && queue_op[k % QUEUE_SIZE] == op) op_owed = 1'b1;
  end
endfunction

function integer table_find(input [19:0] phandle);
  integer k;
  begin
    table_find = -1;
    for (k = 0; k < TABLE_SIZE && table_find < 0; k = k + 1)
      if (table_valid[k] && table_word[k][`RESW_PHANDLE] == phandle) table_find = k;
  end
endfunction

task late_matches(input integer op);
  integer k;
  for (k = 0; k < TABLE_SIZE; k = k + 1)
    if (table_valid[k] && !table_late[k] && table_op[k] < op) begin
      fail("HDR_MATCHED missing before a later operation's result");
      if (printed <= MAX_PRINT) begin
        $display("    header op %0d, later op %0d", table_op[k], op);
        show_result("missing", table_word[k]);
      end
      table_late[k] = 1'b1;
    end
endtask

// A suspect entry that did not drain as itself must be paid by one DRAIN_*_BAD
// that carries its key or its handle. One injected flip spoils at most one
// of the two, so a bad result that names neither belongs to no entry.
task skip_suspects(input [106:0] word);
  while (queue_head < queue_tail && queue_bad_ok[queue_head % QUEUE_SIZE] &&
         !expectation_met(queue_head % QUEUE_SIZE, word)) begin
    if (bad_debt < BAD_SIZE) bad_owed[bad_debt] = queue_word[queue_head % QUEUE_SIZE];
    bad_debt = bad_debt + 1;
    queue_head = queue_head + 1;
    skip_taken;
  end
endtask

function bad_pays(input [106:0] bad, input [106:0] owed);
  bad_pays = result_class(bad[`RESW_CODE]) == result_class(owed[`RESW_CODE]) &&
             (bad[102:40] == owed[102:40] || result_key(bad) == result_key(owed));
endfunction

task expect_bad_order(input [19:0] handle);
  begin
    if (order_n < BAD_SIZE) order_handle[order_n] = handle;
    order_n = order_n + 1;
  end
endtask

// bad headers after readable results, and in the order the case gives
task order_check(input [106:0] word);
  begin
    if (word[`RESW_CODE] == `RES_DRAIN_HDR_BAD) begin
      drain_bad_seen = 1'b1;
      if (order_n > 0) begin
        if (order_next >= order_n || order_next >= BAD_SIZE ||
            word[`RESW_PHANDLE] != order_handle[order_next]) begin
          fail("DRAIN_HDR_BAD out of slot order");
          if (printed <= MAX_PRINT) begin
            if (order_next < order_n && order_next < BAD_SIZE)
              $display("    bad header %0d should carry handle %h", order_next, order_handle[order_next]);
            show_result("actual", word);
          end
        end
        order_next = order_next + 1;
      end
    end else if (drain_bad_seen && (word[`RESW_CODE] == `RES_DRAIN_HDR ||
                                    word[`RESW_CODE] == `RES_DRAIN_RCV ||
                                    word[`RESW_CODE] == `RES_DRAIN_RCV_BAD)) begin
      fail("drain result after a DRAIN_HDR_BAD of the same drain");
      if (printed <= MAX_PRINT) show_result("actual", word);
    end
  end
endtask

task bad_check;
  integer k, j, paid, unpaid_bad, unpaid_owed;
  reg [BAD_SIZE-1:0] used;
  begin
    if (order_n > 0 && order_next != order_n) begin
      fail("fewer DRAIN_HDR_BAD results than the case orders");
      if (printed <= MAX_PRINT) $display("    %0d of %0d", order_next, order_n);
    end
    drain_bad_seen = 1'b0;
    order_n = 0;
    order_next = 0;
    if (bad_credit > BAD_SIZE || bad_debt > BAD_SIZE) begin
      fail("more bad results or suspects in one drain than the scoreboard holds");
      bad_credit = (bad_credit > BAD_SIZE) ? BAD_SIZE : bad_credit;
      bad_debt   = (bad_debt > BAD_SIZE) ? BAD_SIZE : bad_debt;
    end

    // pair each bad result with the first suspect that it names
    used = {BAD_SIZE{1'b0}};
    unpaid_bad = 0;
    for (k = 0; k < bad_credit; k = k + 1) begin
      paid = -1;
      for (j = 0; j < bad_debt && paid < 0; j = j + 1)
        if (!used[j] && bad_pays(bad_seen[k], bad_owed[j])) paid = j;
      if (paid >= 0) used[paid] = 1'b1;
      else begin
        unpaid_bad = unpaid_bad + 1;
        if (printed < MAX_PRINT) show_result("bad only", bad_seen[k]);
      end
    end
    unpaid_owed = 0;
    for (j = 0; j < bad_debt; j = j + 1)
      if (!used[j]) begin
        unpaid_owed = unpaid_owed + 1;
        if (printed < MAX_PRINT) show_result("suspect", bad_owed[j]);
      end

    if (unpaid_bad != 0 || unpaid_owed != 0) begin
      fail("entries drained as bad differ from the suspect ones");
      if (printed <= MAX_PRINT)
        $display("    %0d unpaired bad results, %0d suspects neither drained nor bad", unpaid_bad, unpaid_owed);
    end
    bad_credit = 0;
    bad_debt = 0;
  end
endtask

task check_result(input [106:0] word);
  integer slot, head_op, position;
  begin
    results_seen = results_seen + 1;
    order_check(word);
    skip_taken;
    if (word[`RESW_CODE] != `RES_DRAIN_HDR_BAD && word[`RESW_CODE] != `RES_DRAIN_RCV_BAD &&
        word[`RESW_CODE] != `RES_HDR_MATCHED)
      skip_suspects(word);
    head_op = (queue_tail > queue_head) ? queue_op[queue_head % QUEUE_SIZE] : ops_sent;

    // an operation with a corrupted queue word owes one result of unknown
    // content, but a result that belongs to a later operation is not it
    if (queue_tail > queue_head && queue_mask[queue_head % QUEUE_SIZE] == 107'd0) begin
      position = queue_find(word);
      if (position > queue_head && expectation_met(position % QUEUE_SIZE, word)) begin
        fail("no result for the operation with the corrupted word");
        if (printed <= MAX_PRINT) $display("    operation %0d", head_op);
        queue_head = queue_head + 1;
        skip_taken;
        head_op = (queue_tail > queue_head) ? queue_op[queue_head % QUEUE_SIZE] : ops_sent;
      end
    end

    if (word[`RESW_CODE] == `RES_HDR_MATCHED) begin
      slot = table_find(word[`RESW_PHANDLE]);
      position = (slot < 0) ? queue_find(word) : -1;
      if (slot >= 0) begin
        if (table_word[slot] !== word) begin
          fail("HDR_MATCHED fields differ (wrong match)");
          if (printed <= MAX_PRINT) begin
            $display("    header op %0d", table_op[slot]);
            show_result("expected", table_word[slot]);
            show_result("actual", word);
          end
        end
        if (op_owed(table_rcv[slot])) begin
          fail("HDR_MATCHED ahead of its receive's RCV_POSTED");
          if (printed <= MAX_PRINT)
            $display("    header op %0d receive op %0d", table_op[slot], table_rcv[slot]);
        end
        if (head_op < table_op[slot]) early_matches = early_matches + 1;
        if (!table_late[slot]) latency_note(table_op[slot], 1);
        table_valid[slot] = 1'b0;
        table_count = table_count - 1;
      end else if (position >= 0) begin
        fail("header matched, the model has another result");
        if (printed <= MAX_PRINT) begin
          $display("    operation %0d", queue_op[position % QUEUE_SIZE]);
          show_result("expected", queue_word[position % QUEUE_SIZE]);
          show_result("actual", word);
        end
        take(position);
      end else begin
        fail("HDR_MATCHED not owed (extra or duplicate)");
        if (printed <= MAX_PRINT) show_result("actual", word);
      end

    end else if (word[`RESW_CODE] == `RES_DRAIN_HDR_BAD || word[`RESW_CODE] == `RES_DRAIN_RCV_BAD) begin
      // paired with a suspect entry at the drain's end
      if (bad_credit < BAD_SIZE) bad_seen[bad_credit] = word;
      bad_credit = bad_credit + 1;

    end else if (queue_tail > queue_head && expectation_met(queue_head % QUEUE_SIZE, word)) begin
      if (word[`RESW_CODE] == `RES_DRAIN_DONE) bad_check;
      late_matches(head_op);
      latency_note(head_op, 0);
      queue_head = queue_head + 1;

    end else begin
      position = queue_find(word);
      slot = (position < 0 && result_class(word[`RESW_CODE]) == 1) ?
             table_find(word[`RESW_PHANDLE]) : -1;
      if (position == queue_head) begin
        fail("result differs from the model");
        if (printed <= MAX_PRINT) begin
          $display("    operation %0d", head_op);
          show_result("expected", queue_word[position % QUEUE_SIZE]);
          show_result("actual", word);
        end
        late_matches(head_op);
        queue_head = queue_head + 1;
      end else if (position >= 0) begin
        // while one result is owed, later ones that are right are reported once
        if (!expectation_met(position % QUEUE_SIZE, word))
          fail("result differs from the model and is out of order");
        else if (blocked_op != head_op)
          fail("result out of operation order");
        if ((blocked_op != head_op || !expectation_met(position % QUEUE_SIZE, word)) &&
            printed <= MAX_PRINT) begin
          $display("    operation %0d arrived while operation %0d is owed",
                   queue_op[position % QUEUE_SIZE], head_op);
          show_result("expected", queue_word[position % QUEUE_SIZE]);
          show_result("actual", word);
        end
        blocked_op = head_op;
        take(position);
      end else if (slot >= 0) begin
        fail("header not matched, the model matches it");
        if (printed <= MAX_PRINT) begin
          $display("    header op %0d", table_op[slot]);
          show_result("expected", table_word[slot]);
          show_result("actual", word);
        end
        table_valid[slot] = 1'b0;
        table_count = table_count - 1;
      end else if (result_class(word[`RESW_CODE]) == 0 && owed_position(word) > queue_head) begin
        position = owed_position(word);
        if (blocked_op != head_op) fail("result out of operation order");
        if (blocked_op != head_op && printed <= MAX_PRINT) begin
          $display("    operation %0d arrived while operation %0d is owed",
                   queue_op[position % QUEUE_SIZE], head_op);
          show_result("actual", word);
        end
        blocked_op = head_op;
        take(position);
      end else if (queue_tail > queue_head && result_class(queue_word[queue_head % QUEUE_SIZE][`RESW_CODE]) == 0
                   && result_class(word[`RESW_CODE]) == 0) begin
        fail("result differs from the model");
        if (printed <= MAX_PRINT) begin
          $display("    operation %0d", head_op);
          show_result("expected", queue_word[queue_head % QUEUE_SIZE]);
          show_result("actual", word);
        end
        late_matches(head_op);
        queue_head = queue_head + 1;
      end else begin
        fail("result not owed (extra, duplicate or unknown)");
        if (printed <= MAX_PRINT) show_result("actual", word);
      end
    end
    skip_taken;
  end
endtask

// ---------------------------------------------------------------- clocked monitor
always @(posedge clk) begin
  cycle <= cycle + 1;
  if (op_accept) begin
    accept_cycle[ops_accepted % STAMP_SIZE] = cycle;
    if (ops_accepted == 0) first_accept = cycle;
    ops_accepted = ops_accepted + 1;
  end
  if (res_fire) begin
    check_result(res_word);
    last_result = cycle;
  end

  if (res_fire || pending(0) == 0)
    idle_cycles <= 0;
  else if (!timed_out) begin
    idle_cycles <= idle_cycles + 1;
    if (idle_cycles >= timeout_limit) begin
      timed_out <= 1'b1;
      fail("time-out waiting for results");
      report_pending;
    end
  end
end

// ---------------------------------------------------------------- end of run
task report_pending;
  integer k, shown;
  begin
    shown = 0;
    $display("scoreboard %0d: %0d in-order and %0d match results missing", ENGINE_ID,
             queue_tail - queue_head - taken_count, table_count);
    for (k = queue_head; k < queue_tail && shown < 5; k = k + 1)
      if (!queue_taken[k % QUEUE_SIZE]) begin
        $display("    operation %0d", queue_op[k % QUEUE_SIZE]);
        show_result("missing", queue_word[k % QUEUE_SIZE]);
        shown = shown + 1;
      end
    for (k = 0; k < TABLE_SIZE && shown < 10; k = k + 1)
      if (table_valid[k]) begin
        $display("    header op %0d", table_op[k]);
        show_result("missing", table_word[k]);
        shown = shown + 1;
      end
  end
endtask

// Core reset: the stores are emptied and every owed result is written off,
// while operation numbering and totals carry on
task flush;
  integer k;
  begin
    model.clear_stores;
    queue_head = queue_tail;
    taken_count = 0;
    for (k = 0; k < TABLE_SIZE; k = k + 1) table_valid[k] = 1'b0;
    table_count = 0;
    bad_credit = 0;
    bad_debt = 0;
    drain_bad_seen = 1'b0;
    order_n = 0;
    order_next = 0;
    blocked_op = -1;
    idle_cycles = 0;
  end
endtask

task final_check;
  begin
    bad_check;
    if (pending(0) != 0) begin
      fail("results missing at end of run");
      report_pending;
    end
  end
endtask

endmodule
