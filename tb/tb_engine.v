// ============================================================================
// tb_engine.v : self-checking testbench for one match engine
// ============================================================================
`timescale 1ps / 1ps
`include "mpo_defs.vh"

module tb_engine #(
  parameter BUCKET_STORE = 0,
  parameter STAMP_BITS   = 28
);

// ---------------------------------------------------------------- clock and reset
localparam HALF_PERIOD = 5556;                 // 90 MHz core_clk
localparam CREDITS     = 128;

reg clk = 1'b0;
reg rst = 1'b1;
always #HALF_PERIOD clk = ~clk;

// ---------------------------------------------------------------- unit under test
reg          op_valid = 1'b0;
reg  [87:0]  op_data  = 88'd0;
reg          res_ready = 1'b0;
reg  [3:0]   inject_sel = 4'd0;
reg  [2:0]   inject_group = 3'd0;
reg          inject_double = 1'b0;
reg          inject_arm = 1'b0;
wire         op_ready;
wire         op_retired;
wire         res_valid;
wire [106:0] res_data;
wire [1:0]   mode;
wire         busy_drain;
wire [12:0]  unexpected_count;
wire [10:0]  posted_count;
wire [7:0]   event_pulses;
wire [7:0]   search_depth;
wire         search_depth_valid;

engine #(.ENGINE_ID(0), .BUCKET_STORE(BUCKET_STORE), .STAMP_BITS(STAMP_BITS)) dut (
  .clk                (clk),
  .rst                (rst),
  .op_valid           (op_valid),
  .op_ready           (op_ready),
  .op_data            (op_data),
  .op_retired         (op_retired),
  .res_valid          (res_valid),
  .res_ready          (res_ready),
  .res_data           (res_data),
  .mode               (mode),
  .busy_drain         (busy_drain),
  .unexpected_count   (unexpected_count),
  .posted_count       (posted_count),
  .event_pulses       (event_pulses),
  .search_depth       (search_depth),
  .search_depth_valid (search_depth_valid),
  .inject_sel         (inject_sel),
  .inject_group       (inject_group),
  .inject_double      (inject_double),
  .inject_arm         (inject_arm),
  .fence_all          (1'b0)
);

// ---------------------------------------------------------------- lane write queues
// Largest number of writes held in any lane's queue since reset. The serial
// store has no write queue, so a check of the peak fails there.
integer queue_peak = -1;
integer lane_index;

generate
  if (BUCKET_STORE) begin : g_queue_peak
    wire [2:0] used [0:7];
    genvar lane;
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign used[lane] = dut.g_lanes.u_bucket.g_lane[lane].u_lane.q_used;
    end

    always @(posedge clk)
      if (!rst)
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1)
          if ($signed({29'd0, used[lane_index]}) > queue_peak)
            queue_peak = used[lane_index];
  end
endgenerate

wire op_fire  = op_valid && op_ready && !rst;
wire res_fire = res_valid && res_ready && !rst;

scoreboard #(.ENGINE_ID(0)) sb (
  .clk       (clk),
  .op_accept (op_fire),
  .res_fire  (res_fire),
  .res_word  (res_data)
);

// ---------------------------------------------------------------- pseudo-random source
// A private xorshift keeps a seed's run repeatable in both simulators
reg [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

function [31:0] next_random(input integer dummy);
  begin
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    next_random  = random_state[63:32];
  end
endfunction

// Stalls and gaps draw from their own stream, so a seed gives the same
// operations whatever the timing
reg [63:0] timing_state = 64'hD1B5_4A32_D192_ED03;

function integer pick_timing(input integer range);
  begin
    timing_state = timing_state ^ (timing_state << 13);
    timing_state = timing_state ^ (timing_state >> 7);
    timing_state = timing_state ^ (timing_state << 17);
    pick_timing  = (range <= 1) ? 0 : (timing_state[63:32] % range);
  end
endfunction

function integer pick(input integer range);
  reg [31:0] value;
  begin
    value = next_random(0);
    pick  = (range <= 1) ? 0 : (value % range);
  end
endfunction

// ---------------------------------------------------------------- stimulus items
localparam ITEM_OP         = 0;
localparam ITEM_WAIT       = 1;
localparam ITEM_INJECT     = 2;
localparam ITEM_FENCE      = 3;
localparam ITEM_LATENCY    = 4;
localparam ITEM_RATE_BEGIN = 5;
localparam ITEM_RATE_END   = 6;
localparam ITEM_CHECK      = 7;
localparam ITEM_SET        = 8;
localparam ITEM_FENCE_AT   = 9;
localparam ITEM_SUSPECT    = 10;
localparam ITEM_NONE       = 11;
localparam ITEM_UPSET      = 12;
localparam ITEM_RACE       = 13;
localparam ITEM_BAD_ORDER  = 14;

localparam CHECK_MODE        = 0;
localparam CHECK_UNEXPECTED  = 1;
localparam CHECK_POSTED      = 2;
localparam CHECK_CORRECTED   = 3;
localparam CHECK_UNCORRECTED = 4;
localparam CHECK_QUEUE_PEAK  = 5;

localparam SET_STALL = 0;
localparam SET_GAP   = 1;
localparam SET_PACE  = 2;

localparam ITEM_CAPACITY = 32768;

integer      item_kind  [0:ITEM_CAPACITY-1];
reg  [87:0]  item_op    [0:ITEM_CAPACITY-1];
integer      item_a     [0:ITEM_CAPACITY-1];
integer      item_b     [0:ITEM_CAPACITY-1];
integer      item_count = 0;
integer      item_next  = 0;

function [87:0] make_op(input [3:0] opcode, input [15:0] comm, input [15:0] src,
                        input [30:0] tag, input any_tag, input [19:0] handle);
  make_op = {opcode, comm, src, tag, any_tag, handle};
endfunction

task add_item(input integer kind, input [87:0] op, input integer a, input integer b);
  begin
    if (item_count >= ITEM_CAPACITY) begin
      $display("tb_engine: case too long");
      $fatal(1);
    end
    item_kind[item_count] = kind;
    item_op[item_count]   = op;
    item_a[item_count]    = a;
    item_b[item_count]    = b;
    item_count = item_count + 1;
  end
endtask

// ---------------------------------------------------------------- case file reader
// One record per line, fields separated by blanks. Operation fields are
// hexadecimal; counts, bounds and settings are decimal. A '#' token starts a
// comment that runs to the end of the line.
//
//   H  comm src tag handle                  arriving header
//   HN count comm src tag step handle       count headers, tag +step and handle +1 each
//   R  comm src tag any_tag handle          posted receive (src ffff: any source)
//   RN count comm src tag step any_tag handle
//                                           count receives, tag +step and handle +1 each
//   D                                       drain
//   A                                       re-arm
//   X  opcode comm src tag any_tag handle   raw operation (reserved opcodes)
//   W                                       wait until every result is in and every
//                                           slot is retired, then compare the counts
//   I  store double [group]                 arm an injection (store 1 bucket, 2 posted,
//                                           3 handle, 4 queue) after a W-style wait. Without
//                                           a group, stores 1 and 3 take group 2 (next
//                                           link, handle) and the others group 1
//   F                                       the next operation reads a corrupted queue
//                                           word, so the engine fences at it
//   G                                       a corrupted store word fences the engine
//                                           before the next operation commits
//   B  hdr|rcv handle                       that stored entry may drain as DRAIN_*_BAD
//   O  handle                               the next drain's DRAIN_HDR_BAD results carry
//                                           the handles of the O records, in their order
//   L  bound                                latency of the next operation's result,
//                                           at most bound cycles (0: report only)
//   T  begin | T end bound                  rate segment, at most bound cycles per op
//   C  mode|unexpected|posted value         state check after a W-style wait
//   C  corrected|uncorrected minimum        ECC event count since reset, at least
//   C  queue_peak minimum                   writes held at once in one lane's write
//                                           queue since reset, at least (lane store)
//   S  stall|gap|pace value                 result stall and operation gap in percent,
//                                           pace in cycles between operations
//   U  bank|handle handle bit               after a W-style wait, flip one bit of the bank
//                                           or handle word of the live entry with that
//                                           payload handle in place, as an upset would
//   U  slot index bit                       the same for the handle word at {bank, slot}
//   U  list|meta entry bit                  after a W-style wait, arm a flip of one bit of
//                                           waiting list entry (hexadecimal): its header
//                                           word in posted lane 0, or its meta word, made
//                                           just before the next read of that word
//   V  handle bit                           after a W-style wait, arm the relink race: at
//                                           the serial store's next bank write to that
//                                           entry's slot, flip the bit in the old word and
//                                           aim the sweep at it (serial store only)
integer parse_errors = 0;

function is_comment(input [8*16-1:0] word);
  integer k;
  reg     seen;
  begin
    is_comment = 1'b0;
    seen = 1'b0;
    for (k = 15; k >= 0; k = k - 1)
      if (!seen && word[8*k +: 8] != 8'd0) begin
        seen = 1'b1;
        is_comment = (word[8*k +: 8] == "#");
      end
  end
endfunction

task fields(input integer status, input integer wanted, input integer line);
  if (status != wanted) begin
    $display("tb_engine: case record %0d: %0d fields read, %0d wanted", line, status, wanted);
    parse_errors = parse_errors + 1;
  end
endtask

task read_case(input [8*256-1:0] path);
  integer    fd, status, ch, k, line;
  reg [8*16-1:0] word, name;
  reg [63:0] count, opcode, comm, src, tag, any_tag, handle, value, group;
  begin
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("tb_engine: cannot open case file %0s", path);
      parse_errors = parse_errors + 1;
    end else begin
      line = 0;
      while (1) begin
        word = 0;
        status = $fscanf(fd, "%s", word);
        if (status != 1) break;
        line = line + 1;
        if (is_comment(word)) begin
          ch = 0;
          while (ch != 10 && ch != -1) ch = $fgetc(fd);
        end else if (word == "H") begin
          status = $fscanf(fd, "%h %h %h %h", comm, src, tag, handle); fields(status, 4, line);
          add_item(ITEM_OP, make_op(`OP_HEADER, comm, src, tag, 1'b0, handle), 0, 0);
        end else if (word == "HN") begin
          status = $fscanf(fd, "%d %h %h %h %d %h", count, comm, src, tag, value, handle); fields(status, 6, line);
          for (k = 0; k < count; k = k + 1)
            add_item(ITEM_OP, make_op(`OP_HEADER, comm, src, tag + k * value, 1'b0, handle + k), 0, 0);
        end else if (word == "R") begin
          status = $fscanf(fd, "%h %h %h %h %h", comm, src, tag, any_tag, handle); fields(status, 5, line);
          add_item(ITEM_OP, make_op(`OP_RECEIVE, comm, src, tag, any_tag[0], handle), 0, 0);
        end else if (word == "RN") begin
          status = $fscanf(fd, "%d %h %h %h %d %h %h", count, comm, src, tag, value, any_tag, handle); fields(status, 7, line);
          for (k = 0; k < count; k = k + 1)
            add_item(ITEM_OP, make_op(`OP_RECEIVE, comm, src, tag + k * value, any_tag[0], handle + k), 0, 0);
        end else if (word == "D") begin
          add_item(ITEM_OP, make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0), 0, 0);
        end else if (word == "A") begin
          add_item(ITEM_OP, make_op(`OP_REARM, 0, 0, 0, 1'b0, 0), 0, 0);
        end else if (word == "X") begin
          status = $fscanf(fd, "%h %h %h %h %h %h", opcode, comm, src, tag, any_tag, handle); fields(status, 6, line);
          add_item(ITEM_OP, make_op(opcode, comm, src, tag, any_tag[0], handle), 0, 0);
        end else if (word == "W") begin
          add_item(ITEM_WAIT, 0, 0, 0);
        end else if (word == "I") begin
          status = $fscanf(fd, "%h %h", opcode, value); fields(status, 2, line);
          // an optional group digit, then the rest of the line
          group = (opcode == 1 || opcode == 3) ? 2 : 1;
          ch = $fgetc(fd);
          while (ch == " " || ch == 9) ch = $fgetc(fd);
          if (ch >= "0" && ch <= "7") begin
            group = ch - "0";
            ch = $fgetc(fd);
          end
          while (ch != 10 && ch != -1) ch = $fgetc(fd);
          add_item(ITEM_INJECT, {80'd0, group[7:0]}, opcode, value);
        end else if (word == "U") begin
          name = 0;
          status = $fscanf(fd, "%s %h %d", name, handle, value); fields(status, 3, line);
          if (name == "bank")        add_item(ITEM_UPSET, make_op(0, 0, 0, 0, 1'b0, handle), 0, value);
          else if (name == "handle") add_item(ITEM_UPSET, make_op(0, 0, 0, 0, 1'b0, handle), 1, value);
          else if (name == "slot")   add_item(ITEM_UPSET, make_op(0, 0, 0, 0, 1'b0, handle), 2, value);
          else if (name == "list")   add_item(ITEM_UPSET, make_op(0, 0, 0, 0, 1'b0, handle), 3, value);
          else if (name == "meta")   add_item(ITEM_UPSET, make_op(0, 0, 0, 0, 1'b0, handle), 4, value);
          else begin
            $display("tb_engine: %0s record %0d: bad U record", path, line);
            parse_errors = parse_errors + 1;
          end
        end else if (word == "V") begin
          status = $fscanf(fd, "%h %d", handle, value); fields(status, 2, line);
          add_item(ITEM_RACE, make_op(0, 0, 0, 0, 1'b0, handle), 0, value);
        end else if (word == "F") begin
          add_item(ITEM_FENCE, 0, 0, 0);
        end else if (word == "G") begin
          add_item(ITEM_FENCE_AT, 0, 0, 0);
        end else if (word == "B") begin
          name = 0;
          status = $fscanf(fd, "%s %h", name, handle); fields(status, 2, line);
          if (name == "hdr" || name == "rcv")
            add_item(ITEM_SUSPECT, 0, (name == "rcv") ? 1 : 0, handle);
          else begin
            $display("tb_engine: %0s record %0d: bad B record", path, line);
            parse_errors = parse_errors + 1;
          end
        end else if (word == "O") begin
          status = $fscanf(fd, "%h", handle); fields(status, 1, line);
          add_item(ITEM_BAD_ORDER, 0, 0, handle);
        end else if (word == "L") begin
          status = $fscanf(fd, "%d", value); fields(status, 1, line);
          add_item(ITEM_LATENCY, 0, value, 0);
        end else if (word == "T") begin
          name = 0;
          status = $fscanf(fd, "%s", name); fields(status, 1, line);
          if (name == "begin")
            add_item(ITEM_RATE_BEGIN, 0, 0, 0);
          else if (name == "end") begin
            status = $fscanf(fd, "%d", value); fields(status, 1, line);
            add_item(ITEM_RATE_END, 0, value, 0);
          end else begin
            $display("tb_engine: %0s record %0d: bad T record", path, line);
            parse_errors = parse_errors + 1;
          end
        end else if (word == "C" || word == "S") begin
          name = 0;
          status = $fscanf(fd, "%s %d", name, value); fields(status, 2, line);
          if (word == "C" && name == "mode")             add_item(ITEM_CHECK, 0, CHECK_MODE, value);
          else if (word == "C" && name == "unexpected")  add_item(ITEM_CHECK, 0, CHECK_UNEXPECTED, value);
          else if (word == "C" && name == "posted")      add_item(ITEM_CHECK, 0, CHECK_POSTED, value);
          else if (word == "C" && name == "corrected")   add_item(ITEM_CHECK, 0, CHECK_CORRECTED, value);
          else if (word == "C" && name == "uncorrected") add_item(ITEM_CHECK, 0, CHECK_UNCORRECTED, value);
          else if (word == "C" && name == "queue_peak")  add_item(ITEM_CHECK, 0, CHECK_QUEUE_PEAK, value);
          else if (word == "S" && name == "stall")       add_item(ITEM_SET, 0, SET_STALL, value);
          else if (word == "S" && name == "gap")         add_item(ITEM_SET, 0, SET_GAP, value);
          else if (word == "S" && name == "pace")        add_item(ITEM_SET, 0, SET_PACE, value);
          else begin
            $display("tb_engine: %0s record %0d: unknown setting %0s", path, line, name);
            parse_errors = parse_errors + 1;
          end
        end else begin
          $display("tb_engine: %0s record %0d: unknown record %0s", path, line, word);
          parse_errors = parse_errors + 1;
          ch = 0;
          while (ch != 10 && ch != -1) ch = $fgetc(fd);
        end
      end
      $fclose(fd);
      if (item_count == 0) begin
        $display("tb_engine: %0s holds no records", path);
        parse_errors = parse_errors + 1;
      end
    end
  end
endtask

// ---------------------------------------------------------------- traffic generators
localparam GEN_NONE       = 0;
localparam GEN_RANDOM     = 1;
localparam GEN_ANY_SOURCE = 2;
localparam GEN_CHAIN      = 3;
localparam GEN_MIDDLE     = 4;
localparam GEN_BUCKET_OVF = 5;
localparam GEN_POSTED_OVF = 6;
localparam GEN_DRAIN      = 7;
localparam GEN_WRAP       = 8;
localparam GEN_ANY_HEAVY  = 9;
localparam GEN_DEEP_CHAIN = 10;

integer      generator = GEN_NONE;
integer      gen_limit = 2000;
integer      gen_made  = 0;
integer      gen_phase = 0;
integer      gen_step  = 0;
reg  [19:0]  next_phandle = 20'h00001;
reg  [19:0]  next_bhandle = 20'h80001;
reg  [30:0]  next_tag     = 31'd100;
reg  [15:0]  gen_source   = 16'd0;
integer      pending_kind = ITEM_NONE;
integer      gen_follow   = 0;
integer      gen_index    = 0;

function [2:0] bucket_of(input [15:0] src);
  bucket_of = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
endfunction

// Source whose bucket is the one given, with random upper bits
function [15:0] source_in_bucket(input [2:0] bucket, input [15:0] upper);
  reg [15:0] s;
  begin
    s = {upper[15:3], 3'b000};
    s[2:0] = bucket ^ bucket_of(s);
    source_in_bucket = s;
  end
endfunction

function [87:0] new_header(input [15:0] comm, input [15:0] src, input [30:0] tag);
  begin
    new_header = make_op(`OP_HEADER, comm, src, tag, 1'b0, next_phandle);
    next_phandle = next_phandle + 20'd1;
  end
endfunction

function [87:0] new_receive(input [15:0] comm, input [15:0] src, input [30:0] tag,
                            input any_tag);
  begin
    new_receive = make_op(`OP_RECEIVE, comm, src, tag, any_tag, next_bhandle);
    next_bhandle = next_bhandle + 20'd1;
  end
endfunction

// Receive aimed at a stored header, picked at random from the model's list
function [87:0] receive_for_stored(input integer style);
  integer index;
  reg [15:0] src;
  reg [30:0] tag;
  reg        any_tag;
  begin
    index   = pick(sb.model.hdr_n);
    src     = sb.model.hdr_src[index];
    tag     = sb.model.hdr_tag[index];
    any_tag = 1'b0;
    if (style == 1) src = `ANY_SOURCE;
    if (style == 2) any_tag = 1'b1;
    receive_for_stored = new_receive(sb.model.hdr_comm[index], src, tag, any_tag);
  end
endfunction

// Receive for the stored header at a position of the model's list, specific
// source or any-source
function [87:0] receive_at(input integer index, input any_source);
  receive_at = new_receive(sb.model.hdr_comm[index],
                           any_source ? `ANY_SOURCE : sb.model.hdr_src[index],
                           sb.model.hdr_tag[index], 1'b0);
endfunction

function [87:0] mixed_op(input integer sources, input integer tags, input integer any_pct);
  integer choice;
  reg [15:0] src;
  begin
    choice = pick(1000);
    if (choice < 4)
      mixed_op = make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0);
    else if (choice < 7)
      mixed_op = make_op(`OP_REARM, 0, 0, 0, 1'b0, 0);
    else if (choice < 10)
      mixed_op = make_op(4 + pick(12), pick(2), pick(sources), pick(tags), 1'b0, 20'hABCDE);
    else if (choice < 505)
      mixed_op = new_header(pick(2), pick(sources), pick(tags));
    else begin
      src = (pick(100) < any_pct) ? `ANY_SOURCE : pick(sources);
      mixed_op = new_receive(pick(2), src, pick(tags), pick(100) < 12);
    end
  end
endfunction

function [15:0] wrap_value(input integer which);
  case (pick(6))
    0: wrap_value = 16'h0000;
    1: wrap_value = 16'hFFFE;
    2: wrap_value = (which == 0) ? 16'hFFFF : 16'h0001;
    3: wrap_value = 16'h7FFF;
    4: wrap_value = 16'h8000;
    default: wrap_value = 16'hFFFF;
  endcase
endfunction

function [30:0] wrap_tag(input integer dummy);
  case (pick(4))
    0: wrap_tag = 31'h0000_0000;
    1: wrap_tag = 31'h7FFF_FFFF;
    2: wrap_tag = 31'h7FFF_FFFE;
    default: wrap_tag = 31'h4000_0000;
  endcase
endfunction

// Produces the next operation, or ITEM_NONE at the end of the run
task generate_item(output integer kind, output [87:0] op);
  integer k;
  reg [15:0] src;
  begin
    kind = ITEM_OP;
    op   = 88'd0;
    if (pending_kind != ITEM_NONE) begin
      kind = pending_kind;
      pending_kind = ITEM_NONE;
    end else if (gen_made >= gen_limit) begin
      kind = ITEM_NONE;
    end else begin
      gen_made = gen_made + 1;
      case (generator)
        GEN_RANDOM:
          op = mixed_op(12, 6, 25);

        GEN_ANY_SOURCE: begin
          if (pick(100) < 40)
            op = new_header(0, pick(64), pick(4));
          else
            op = new_receive(0, (pick(100) < 75) ? `ANY_SOURCE : pick(64), pick(4), pick(100) < 20);
        end

        GEN_CHAIN: begin
          // one bucket kept between 200 and 480 entries deep
          src = source_in_bucket(3'd5, 16'h0100 * pick(4));
          if (sb.model.hdr_n < 200 || (sb.model.hdr_n < 480 && pick(100) < 40)) begin
            op = new_header(0, src, next_tag);
            next_tag = next_tag + 1;
          end else if (pick(100) < 8)
            op = new_receive(0, src, 31'h7000_0000, 1'b0);
          else
            op = receive_for_stored(pick(100) < 20 ? 1 : (pick(100) < 10 ? 2 : 0));
        end

        GEN_MIDDLE: begin
          // fill 64 deep, then remove from the middle back to back
          if (gen_phase == 0) begin
            src = source_in_bucket(3'd2, 16'h0040 * pick(2));
            op = new_header(1, src, next_tag);
            next_tag = next_tag + 1;
            gen_step = gen_step + 1;
            if (gen_step == 64) begin gen_phase = 1; gen_step = 0; end
          end else begin
            if (sb.model.hdr_n > 2) begin
              k   = 1 + pick(sb.model.hdr_n - 2);
              op  = new_receive(sb.model.hdr_comm[k], sb.model.hdr_src[k], sb.model.hdr_tag[k], 1'b0);
            end else
              op = receive_for_stored(0);
            gen_step = gen_step + 1;
            if (gen_step == 60) begin gen_phase = 0; gen_step = 0; end
          end
        end

        GEN_BUCKET_OVF, GEN_POSTED_OVF: begin
          // fill past capacity, a few hand-backs, refused re-arm, drain, re-arm
          if (gen_phase == 0) begin
            if (generator == GEN_BUCKET_OVF)
              op = new_header(2, 16'h0123, next_tag);
            else
              op = new_receive(3, 16'h0321, next_tag, 1'b0);
            next_tag = next_tag + 1;
            gen_step = gen_step + 1;
            if (gen_step == ((generator == GEN_BUCKET_OVF) ? 513 : 1025)) begin
              gen_phase = 1;
              gen_step = 0;
            end
          end else if (gen_phase == 1) begin
            op = mixed_op(12, 6, 25);
            if (op[`OPW_CODE] == `OP_DRAIN || op[`OPW_CODE] == `OP_REARM)
              op = new_header(0, 5, 5);
            gen_step = gen_step + 1;
            if (gen_step == 10) begin gen_phase = 2; gen_step = 0; end
          end else if (gen_phase == 2) begin
            op = make_op(`OP_REARM, 0, 0, 0, 1'b0, 0);
            gen_phase = 3;
          end else if (gen_phase == 3) begin
            op = make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0);
            gen_phase = 4;
          end else if (gen_phase == 4) begin
            op = make_op(`OP_REARM, 0, 0, 0, 1'b0, 0);
            gen_phase = 5;
          end else begin
            op = mixed_op(12, 6, 25);
            gen_step = gen_step + 1;
            if (gen_step == 60) begin
              op = make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0);
              gen_phase = 0;
              gen_step = 0;
            end
          end
        end

        GEN_DRAIN: begin
          gen_step = gen_step + 1;
          if (gen_step == 150)
            op = make_op(`OP_REARM, 0, 0, 0, 1'b0, 0);
          else if (gen_step == 151)
            op = make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0);
          else if (gen_step == 152) begin
            op = make_op(`OP_REARM, 0, 0, 0, 1'b0, 0);
            gen_step = 0;
          end else
            op = mixed_op(12, 6, 25);
        end

        GEN_WRAP: begin
          if (pick(100) < 50)
            op = new_header(wrap_value(1), wrap_value(0), wrap_tag(0));
          else
            op = new_receive(wrap_value(1), wrap_value(0), wrap_tag(0), pick(100) < 10);
        end

        GEN_ANY_HEAVY: begin
          // buckets filled to about 30 deep and emptied again, most receives any-source
          if (sb.model.hdr_n >= 240) gen_phase = 1;
          if (sb.model.hdr_n <= 24)  gen_phase = 0;
          src = source_in_bucket(pick(8), 16'h0008 * pick(3));
          if (sb.model.hdr_n == 0 || sb.model.rcv_n > 400 ||
              pick(100) < ((gen_phase == 0) ? 55 : 20))
            op = new_header(pick(10) == 0, src, 31'd8 + pick(5));
          else begin
            k = pick(100);
            if (k < 45)
              op = receive_for_stored(1);
            else if (k < 67)
              op = new_receive(pick(10) == 0, `ANY_SOURCE, 31'd8 + pick(5), pick(100) < 15);
            else if (k < 89)
              op = receive_for_stored(0);
            else
              op = receive_for_stored(2);
          end
        end

        GEN_DEEP_CHAIN: begin
          // one bucket filled to 160 and drained to about 40, with runs of
          // neighbouring removals, an insert behind each tail removal and a
          // receive right after some inserts
          if (sb.model.hdr_n >= 160) gen_phase = 1;
          if (sb.model.hdr_n <= 40)  gen_phase = 0;
          src = source_in_bucket(3'd6, 16'h0100 * pick(3));
          if (gen_follow == 1) begin
            op = new_header(0, src, next_tag);
            next_tag = next_tag + 1;
            gen_follow = 0;
          end else if (gen_follow == 2 && gen_index < sb.model.hdr_n) begin
            op = receive_at(gen_index, 0);
            gen_follow = (pick(100) < 60) ? 2 : 0;
          end else if (gen_follow == 3 && sb.model.hdr_n > 0) begin
            op = receive_at(sb.model.hdr_n - 1, pick(100) < 30);
            gen_follow = 0;
          end else begin
            gen_follow = 0;
            k = pick(100);
            // a receive draw gives 1.6 receives on average, so the fill phase
            // needs three headers in four draws to grow the bucket
            if (sb.model.hdr_n < 4 || k < ((gen_phase == 0) ? 75 : 25)) begin
              if (pick(100) < 25)
                op = new_header(0, source_in_bucket(3'd6, 16'h0000), 31'd7);
              else begin
                op = new_header(0, src, next_tag);
                next_tag = next_tag + 1;
              end
              if (pick(100) < 20) gen_follow = 3;
            end else begin
              k = pick(100);
              if (k < 40) begin
                gen_index = 1 + pick(sb.model.hdr_n - 2);
                op = receive_at(gen_index, 0);
                gen_follow = 2;
              end else if (k < 55) begin
                op = receive_at(sb.model.hdr_n - 1, 0);
                gen_follow = 1;
              end else if (k < 70)
                op = receive_for_stored(1);
              else if (k < 85 && sb.model.rcv_n < 200)
                op = new_receive(0, source_in_bucket(3'd6, 16'h0000), 31'd7, 1'b0);
              else
                op = receive_for_stored(pick(2) * 2);
            end
          end
        end

        default:
          kind = ITEM_NONE;
      endcase
    end
  end
endtask

// ---------------------------------------------------------------- checks and figures
integer checks_passed = 0;
integer checks_failed = 0;
integer quiet_mismatches = 0;
integer credit_errors = 0;
integer handshake_errors = 0;
integer unknown_errors = 0;
integer ready_stalls = 0;

task record_check(input [8*40-1:0] name, input ok);
  begin
    if (ok) checks_passed = checks_passed + 1;
    else begin
      checks_failed = checks_failed + 1;
      $display("tb_engine: check failed: %0s", name);
    end
  end
endtask

integer event_total [0:7];
integer b;
initial for (b = 0; b < 8; b = b + 1) event_total[b] = 0;

always @(posedge clk)
  if (!rst)
    for (b = 0; b < 8; b = b + 1)
      if (event_pulses[b] === 1'b1) event_total[b] = event_total[b] + 1;

// ---------------------------------------------------------------- result handshake
integer stall_pct = 20;
integer gap_pct   = 10;
integer pace      = 0;
reg          hold_valid = 1'b0;
reg  [106:0] hold_data;

always @(posedge clk) begin
  if (rst) res_ready <= 1'b0;
  else     res_ready <= (pick_timing(100) >= stall_pct);

  if (!rst) begin
    if ((^{res_valid, op_ready, op_retired, mode}) === 1'bx) begin
      unknown_errors = unknown_errors + 1;
      if (unknown_errors <= 5) $display("tb_engine: unknown value on a control output at cycle %0d", sb.cycle);
    end
    if (hold_valid && (!res_valid || res_data !== hold_data)) begin
      handshake_errors = handshake_errors + 1;
      if (handshake_errors <= 5) $display("tb_engine: result withdrawn or changed before it was taken, cycle %0d", sb.cycle);
    end
    hold_valid = res_valid && !res_ready;
    hold_data  = res_data;
  end
end

// ---------------------------------------------------------------- trace
// +trace=file writes every operation as a case record, so a failing
// generated run can be replayed and cut down as a directed case.
integer trace_fd = 0;

task trace_op(input [87:0] op);
  case (op[`OPW_CODE])
    `OP_HEADER:  $fdisplay(trace_fd, "H %h %h %h %h # op %0d", op[`OPW_COMM], op[`OPW_SRC],
                           op[`OPW_TAG], op[`OPW_HANDLE], sb.ops_sent);
    `OP_RECEIVE: $fdisplay(trace_fd, "R %h %h %h %h %h # op %0d", op[`OPW_COMM], op[`OPW_SRC],
                           op[`OPW_TAG], op[`OPW_ANY_TAG], op[`OPW_HANDLE], sb.ops_sent);
    `OP_DRAIN:   $fdisplay(trace_fd, "D # op %0d", sb.ops_sent);
    `OP_REARM:   $fdisplay(trace_fd, "A # op %0d", sb.ops_sent);
    default:     $fdisplay(trace_fd, "X %h %h %h %h %h %h # op %0d", op[`OPW_CODE], op[`OPW_COMM],
                           op[`OPW_SRC], op[`OPW_TAG], op[`OPW_ANY_TAG], op[`OPW_HANDLE], sb.ops_sent);
  endcase
endtask

// ---------------------------------------------------------------- upset and race requests
reg        upset_request = 1'b0;
integer    upset_kind    = 0;
reg [19:0] upset_key     = 20'd0;
integer    upset_bit     = 0;
integer    upset_misses  = 0;
reg        race_request  = 1'b0;
reg [19:0] race_key      = 20'd0;
integer    race_bit      = 0;
integer    races_armed   = 0;
integer    races_met     = 0;
integer    sweep_reads   = 0;
integer    rate_sweep_start = 0;

// ---------------------------------------------------------------- waiting list upsets
// ENG_INJECT has no group for the waiting list, so a flip is made in place.
// It is armed at rest and made on the falling edge before the next read of
// its word, so it lands after the writes that made the word: a push for a
// header word, a push and a claim for a meta word read at a pop.
localparam LIST_FLIPS = 8;
integer    list_flip_n = 0;
integer    list_flip_kind  [0:LIST_FLIPS-1];
reg [6:0]  list_flip_entry [0:LIST_FLIPS-1];
integer    list_flip_bit   [0:LIST_FLIPS-1];
reg        list_flip_armed [0:LIST_FLIPS-1];
integer    list_flip_index;
integer    list_flip_left;

task arm_list_flip(input integer kind, input [6:0] entry, input integer bit_number);
  begin
    if (list_flip_n >= LIST_FLIPS || bit_number < 0 || bit_number > ((kind == 3) ? 107 : 35)) begin
      $display("tb_engine: waiting list flip %0d of entry %0d not armed", bit_number, entry);
      upset_misses = upset_misses + 1;
    end else begin
      list_flip_kind[list_flip_n]  = kind;
      list_flip_entry[list_flip_n] = entry;
      list_flip_bit[list_flip_n]   = bit_number;
      list_flip_armed[list_flip_n] = 1'b1;
      list_flip_n = list_flip_n + 1;
    end
  end
endtask

always @(negedge clk)
  if (!rst)
    for (list_flip_index = 0; list_flip_index < list_flip_n; list_flip_index = list_flip_index + 1)
      if (list_flip_armed[list_flip_index]) begin
        if (list_flip_kind[list_flip_index] == 3 && dut.u_posted.read_list === 1'b1 &&
            dut.u_posted.read_entry == list_flip_entry[list_flip_index]) begin
          dut.u_posted.u_lane_0.mem[{2'b10, list_flip_entry[list_flip_index]}] =
            dut.u_posted.u_lane_0.mem[{2'b10, list_flip_entry[list_flip_index]}] ^
            (108'd1 << list_flip_bit[list_flip_index]);
          list_flip_armed[list_flip_index] = 1'b0;
          $display("tb_engine: waiting list header word %0d bit %0d flipped at cycle %0d",
                   list_flip_entry[list_flip_index], list_flip_bit[list_flip_index], sb.cycle);
        end
        if (list_flip_kind[list_flip_index] == 4 && dut.u_posted.push_behind === 1'b0 &&
            dut.u_posted.meta_read_at == list_flip_entry[list_flip_index]) begin
          dut.u_posted.u_meta.mem[list_flip_entry[list_flip_index]] =
            dut.u_posted.u_meta.mem[list_flip_entry[list_flip_index]] ^
            (36'd1 << list_flip_bit[list_flip_index]);
          list_flip_armed[list_flip_index] = 1'b0;
          $display("tb_engine: waiting list meta word %0d bit %0d flipped at cycle %0d",
                   list_flip_entry[list_flip_index], list_flip_bit[list_flip_index], sb.cycle);
        end
      end

// ---------------------------------------------------------------- operation driver
integer issued  = 0;
integer retired = 0;
integer have_item = 0;
integer cur_kind;
reg [87:0] cur_op;
integer cur_a, cur_b;
reg     fence_next = 1'b0;
reg     fence_at_next = 1'b0;
reg     injected = 1'b0;
integer latency_next = -1;
integer latency_bound = 0;
integer rate_first = -1;
integer rate_waiting = 0;
integer since_send = 1000;
reg     stimulus_done = 1'b0;
reg     stimulus_ready = 1'b0;
integer final_stage = 0;
integer watched = 0;

real    rate_figure = 0.0;
integer rate_ops = 0;
integer rate_cycles = 0;
reg [63:0] rate_start = 0;

// Totals over every rate segment. +rateops=N replays a case until its
// segments hold N operations, and only the first pass reports each segment.
integer rate_target = 0;
integer rate_pass = 0;
integer rate_pass_ops = 0;
integer rate_segments = 0;
integer rate_total_ops = 0;
integer rate_total_cycles = 0;
integer rate_bound_seen = 0;
integer rate_late_misses = 0;
real    rate_worst = 0.0;

function quiescent(input integer dummy);
  quiescent = !op_valid && sb.pending(0) == 0 && issued == retired;
endfunction

task fetch_item;
  begin
    // a pass that measured nothing ends the replay
    if (rate_target > 0 && generator == GEN_NONE && item_next >= item_count &&
        rate_total_ops < rate_target && rate_pass_ops > 0) begin
      rate_pass = rate_pass + 1;
      rate_pass_ops = 0;
      item_next = 0;
    end

    if (item_next < item_count) begin
      cur_kind = item_kind[item_next];
      cur_op   = item_op[item_next];
      cur_a    = item_a[item_next];
      cur_b    = item_b[item_next];
      item_next = item_next + 1;
    end else if (generator != GEN_NONE) begin
      generate_item(cur_kind, cur_op);
    end else
      cur_kind = ITEM_NONE;

    if (cur_kind == ITEM_NONE) begin
      // every run ends with a drain, so the stores are compared in full
      final_stage = final_stage + 1;
      case (final_stage)
        1: cur_kind = ITEM_WAIT;
        2: begin cur_kind = ITEM_OP; cur_op = make_op(`OP_DRAIN, 0, 0, 0, 1'b0, 0); end
        3: cur_kind = ITEM_WAIT;
        default: cur_kind = ITEM_NONE;
      endcase
    end
    have_item = 1;
  end
endtask

task quiet_compare;
  reg ok;
  begin
    ok = (mode === sb.model.mode) &&
         (unexpected_count === sb.model.hdr_n[12:0]) &&
         (posted_count === sb.model.rcv_n[10:0]);
    if (!ok) begin
      quiet_mismatches = quiet_mismatches + 1;
      if (quiet_mismatches <= 5)
        $display("tb_engine: at rest after op %0d: mode %0d unexpected %0d posted %0d, model %0d %0d %0d",
                 sb.ops_sent - 1, mode, unexpected_count, posted_count,
                 sb.model.mode, sb.model.hdr_n, sb.model.rcv_n);
    end
  end
endtask

always @(posedge clk) begin
  inject_arm <= 1'b0;
  if (!rst) begin
    if (op_fire) begin
      if (issued == rate_first) begin
        rate_start = sb.cycle;
        rate_sweep_start = sweep_reads;
      end
      issued = issued + 1;
      op_valid <= 1'b0;
    end
    if (op_retired === 1'b1) retired = retired + 1;
    if (retired > issued) begin
      credit_errors = credit_errors + 1;
      if (credit_errors <= 5) $display("tb_engine: more slots retired than operations taken, cycle %0d", sb.cycle);
      retired = issued;
    end
    if (op_valid && !op_ready && issued - retired < CREDITS) ready_stalls = ready_stalls + 1;
    since_send = since_send + 1;

    if (stimulus_ready && !stimulus_done && !(op_valid && !op_fire)) begin
      if (!have_item) fetch_item;
      case (cur_kind)
        ITEM_OP:
          if (issued - retired < CREDITS && since_send >= pace && pick_timing(100) >= gap_pct) begin
            if (latency_next >= 0) begin
              sb.watch_op = sb.ops_sent;
              latency_next = -1;
              watched = 1;
            end
            if (rate_first < 0 && rate_waiting == 1) begin
              rate_first = sb.ops_sent;
              rate_waiting = 0;
            end
            if (trace_fd != 0) trace_op(cur_op);
            sb.send_op(cur_op, {2'b00, fence_at_next, fence_next});
            fence_next = 1'b0;
            fence_at_next = 1'b0;
            op_data  <= cur_op;
            op_valid <= 1'b1;
            since_send = 0;
            have_item = 0;
          end
        ITEM_WAIT, ITEM_CHECK, ITEM_INJECT, ITEM_UPSET, ITEM_RACE:
          if (quiescent(0)) begin
            quiet_compare;
            if (cur_kind == ITEM_UPSET && cur_a >= 3) begin
              arm_list_flip(cur_a, cur_op[6:0], cur_b);
              injected = 1'b1;
            end else if (cur_kind == ITEM_UPSET) begin
              upset_kind    = cur_a;
              upset_key     = cur_op[19:0];
              upset_bit     = cur_b;
              upset_request = 1'b1;
              injected = 1'b1;
            end
            if (cur_kind == ITEM_RACE) begin
              race_key     = cur_op[19:0];
              race_bit     = cur_b;
              race_request = 1'b1;
              races_armed  = races_armed + 1;
              injected = 1'b1;
            end
            if (cur_kind == ITEM_INJECT) begin
              inject_sel    <= cur_a[3:0];
              inject_group  <= cur_op[2:0];
              inject_double <= cur_b[0];
              inject_arm    <= 1'b1;
              injected = 1'b1;
            end
            if (cur_kind == ITEM_CHECK) begin
              $display("tb_engine: at rest after op %0d: mode %0d unexpected %0d posted %0d corrected %0d uncorrected %0d, record wants %0d",
                       sb.ops_sent - 1, mode, unexpected_count, posted_count, event_total[5], event_total[6], cur_b);
              case (cur_a)
                CHECK_MODE:        record_check("mode", mode === cur_b[1:0]);
                CHECK_UNEXPECTED:  record_check("unexpected count", unexpected_count === cur_b[12:0]);
                CHECK_POSTED:      record_check("posted count", posted_count === cur_b[10:0]);
                CHECK_CORRECTED:   record_check("ECC corrected count", event_total[5] >= cur_b);
                CHECK_UNCORRECTED: record_check("ECC uncorrected count", event_total[6] >= cur_b);
                CHECK_QUEUE_PEAK: begin
                  if (queue_peak < 0)
                    $display("tb_engine: no lane write queue in this store");
                  else
                    $display("tb_engine: lane write queue peak %0d", queue_peak);
                  record_check("lane write queue peak", queue_peak >= 0 && queue_peak >= cur_b);
                end
                default:           record_check("unknown check", 1'b0);
              endcase
            end
            have_item = 0;
          end
        ITEM_FENCE: begin
          fence_next = 1'b1;
          have_item = 0;
        end
        ITEM_FENCE_AT: begin
          fence_at_next = 1'b1;
          have_item = 0;
        end
        ITEM_SUSPECT: begin
          sb.model.mark_suspect(cur_a[0], cur_b[19:0]);
          have_item = 0;
        end
        ITEM_BAD_ORDER: begin
          sb.expect_bad_order(cur_b[19:0]);
          have_item = 0;
        end
        ITEM_LATENCY: begin
          latency_next = 1;
          latency_bound = cur_a;
          have_item = 0;
        end
        ITEM_RATE_BEGIN: begin
          rate_waiting = 1;
          rate_first = -1;
          have_item = 0;
        end
        ITEM_RATE_END:
          if (rate_first >= 0 && sb.done_before(0) >= sb.ops_sent) begin
            rate_ops = sb.ops_sent - rate_first;
            rate_cycles = sb.cycle - rate_start;
            rate_figure = (rate_ops > 0) ? (1.0 * rate_cycles) / rate_ops : 0.0;
            rate_segments = rate_segments + 1;
            rate_total_ops = rate_total_ops + rate_ops;
            rate_total_cycles = rate_total_cycles + rate_cycles;
            rate_pass_ops = rate_pass_ops + rate_ops;
            if (rate_figure > rate_worst) rate_worst = rate_figure;
            if (cur_a > rate_bound_seen) rate_bound_seen = cur_a;
            if (rate_pass == 0) begin
              if (BUCKET_STORE == 0)
                $display("tb_engine: rate segment %0d ops in %0d cycles, %0.2f cycles per operation, %0d sweep reads",
                         rate_ops, rate_cycles, rate_figure, sweep_reads - rate_sweep_start);
              else
                $display("tb_engine: rate segment %0d ops in %0d cycles, %0.2f cycles per operation",
                         rate_ops, rate_cycles, rate_figure);
              if (cur_a > 0) record_check("rate bound", rate_cycles <= cur_a * rate_ops);
            end else if (cur_a > 0 && rate_cycles > cur_a * rate_ops)
              rate_late_misses = rate_late_misses + 1;
            have_item = 0;
          end else if (rate_first < 0) begin
            record_check("rate segment holds operations", 1'b0);
            have_item = 0;
          end
        ITEM_SET: begin
          if (cur_a == SET_STALL) stall_pct = cur_b;
          if (cur_a == SET_GAP)   gap_pct   = cur_b;
          if (cur_a == SET_PACE)  pace      = cur_b;
          have_item = 0;
        end
        default:
          stimulus_done <= 1'b1;
      endcase
    end
  end
end

// ---------------------------------------------------------------- upsets and the relink race
// An upset flips a bit of a stored word in place, without a write. The race
// waits for the serial store's next bank write to a slot, flips a bit of the
// old word in that cycle and aims the sweep at it, so the sweep reads the old
// word while the write is still on its way to the bank.

genvar lane_number;
generate
  if (BUCKET_STORE == 0) begin : g_serial_probe
    reg        race_armed = 1'b0;
    reg [11:0] race_index = 12'd0;
    reg [11:0] found_index;
    reg        found;
    reg [26:0] handle_word;
    integer    i;

    task flip_bank(input [11:0] index, input integer bit_number);
      case (index[11:9])
        3'd0: dut.g_serial.u_bucket.g_lane[0].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[0].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd1: dut.g_serial.u_bucket.g_lane[1].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[1].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd2: dut.g_serial.u_bucket.g_lane[2].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[2].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd3: dut.g_serial.u_bucket.g_lane[3].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[3].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd4: dut.g_serial.u_bucket.g_lane[4].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[4].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd5: dut.g_serial.u_bucket.g_lane[5].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[5].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        3'd6: dut.g_serial.u_bucket.g_lane[6].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[6].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
        default: dut.g_serial.u_bucket.g_lane[7].u_lane.u_bank.g_free.mem[index[8:0]] =
              dut.g_serial.u_bucket.g_lane[7].u_lane.u_bank.g_free.mem[index[8:0]] ^ (108'd1 << bit_number);
      endcase
    endtask

    // live entry by payload handle, or any slot by index
    task find_word(input integer kind, input [19:0] key);
      begin
        found = 1'b0;
        for (i = 0; i < 4096; i = i + 1) begin
          handle_word = dut.g_serial.u_bucket.u_handle.g_old.mem[i];
          if (!found && ((kind == 2) ? (i == key) : (handle_word[6] && handle_word[26:7] == key))) begin
            found = 1'b1;
            found_index = i;
          end
        end
        if (!found) begin
          upset_misses = upset_misses + 1;
          $display("tb_engine: no stored word for upset key %h", key);
        end
      end
    endtask

    always @(negedge clk) begin
      if (upset_request) begin
        find_word(upset_kind, upset_key);
        if (found && upset_kind == 0)
          flip_bank(found_index, upset_bit);
        if (found && upset_kind != 0)
          dut.g_serial.u_bucket.u_handle.g_old.mem[found_index] =
            dut.g_serial.u_bucket.u_handle.g_old.mem[found_index] ^ (27'd1 << upset_bit);
        upset_request = 1'b0;
      end

      if (race_request) begin
        find_word(0, race_key);
        race_armed   = found;
        race_index   = found_index;
        race_request = 1'b0;
      end

      if (!rst && race_armed && dut.g_serial.u_bucket.bank_write[race_index[11:9]] === 1'b1 &&
          dut.g_serial.u_bucket.bank_write_addr == race_index[8:0] && dut.g_serial.u_bucket.scrub_write !== 1'b1) begin
        flip_bank(race_index, race_bit);
        dut.g_serial.u_bucket.scrub_index = race_index;
        race_armed = 1'b0;
        races_met  = races_met + 1;
        $display("tb_engine: relink race at cycle %0d, bank %0d slot %0d", sb.cycle, race_index[11:9], race_index[8:0]);
      end
    end

    always @(posedge clk)
      if (!rst && dut.g_serial.u_bucket.scrub_issue === 1'b1)
        sweep_reads = sweep_reads + 1;
  end else begin : g_lane_probe
    reg [11:0] found_index;
    reg        found;
    reg [26:0] handle_word;
    integer    i;

    function [26:0] lane_handle(input [11:0] index);
      case (index[11:9])
        3'd0: lane_handle = dut.g_lanes.u_bucket.g_lane[0].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd1: lane_handle = dut.g_lanes.u_bucket.g_lane[1].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd2: lane_handle = dut.g_lanes.u_bucket.g_lane[2].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd3: lane_handle = dut.g_lanes.u_bucket.g_lane[3].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd4: lane_handle = dut.g_lanes.u_bucket.g_lane[4].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd5: lane_handle = dut.g_lanes.u_bucket.g_lane[5].u_lane.u_handle.g_free.mem[index[8:0]];
        3'd6: lane_handle = dut.g_lanes.u_bucket.g_lane[6].u_lane.u_handle.g_free.mem[index[8:0]];
        default: lane_handle = dut.g_lanes.u_bucket.g_lane[7].u_lane.u_handle.g_free.mem[index[8:0]];
      endcase
    endfunction

    for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1) begin : g_flip
      always @(negedge clk)
        if (upset_request && found && found_index[11:9] == lane_number) begin
          if (upset_kind == 0)
            dut.g_lanes.u_bucket.g_lane[lane_number].u_lane.u_bank.mem[found_index[8:0]] =
              dut.g_lanes.u_bucket.g_lane[lane_number].u_lane.u_bank.mem[found_index[8:0]] ^
              (108'd1 << upset_bit);
          else
            dut.g_lanes.u_bucket.g_lane[lane_number].u_lane.u_handle.g_free.mem[found_index[8:0]] =
              dut.g_lanes.u_bucket.g_lane[lane_number].u_lane.u_handle.g_free.mem[found_index[8:0]] ^
              (27'd1 << upset_bit);
        end
    end

    // The lookup runs on the rising edge, and the flip on the falling edge
    // after it.
    always @(posedge clk) begin
      if (upset_request && !found) begin
        for (i = 0; i < 4096; i = i + 1) begin
          handle_word = lane_handle(i);
          if (!found && ((upset_kind == 2) ? (i == upset_key) : (handle_word[6] && handle_word[26:7] == upset_key))) begin
            found = 1'b1;
            found_index = i;
          end
        end
        if (!found) begin
          upset_misses = upset_misses + 1;
          $display("tb_engine: no stored word for upset key %h", upset_key);
          upset_request = 1'b0;
        end
      end
    end

    always @(negedge clk)
      if (upset_request && found) begin
        #1;
        upset_request = 1'b0;
        found = 1'b0;
      end

    // The relink race needs the serial store's write stage, so it is never
    // met here.
    always @(negedge clk)
      race_request = 1'b0;
  end
endgenerate

// ---------------------------------------------------------------- run control
reg [8*256-1:0] trace_path;
reg [8*256-1:0] case_path;
reg [8*32-1:0]  gen_name;
integer seed = 1;
integer max_cycles = 4000000;
integer setting;
real    ns_per_cycle;

initial begin
  ns_per_cycle = 2.0 * HALF_PERIOD / 1000.0;
  if ($value$plusargs("seed=%d", seed)) begin
    random_state = random_state ^ (64'd1 + seed) * 64'h2545_F491_4F6C_DD1D;
    timing_state = timing_state ^ (64'd1 + seed) * 64'h9E37_79B9_7F4A_7C15;
  end
  if ($value$plusargs("stall=%d", setting)) stall_pct = setting;
  if ($value$plusargs("gap=%d", setting)) gap_pct = setting;
  if ($value$plusargs("pace=%d", setting)) pace = setting;
  if ($value$plusargs("ops=%d", setting)) gen_limit = setting;
  if ($value$plusargs("rateops=%d", setting)) rate_target = setting;
  if ($value$plusargs("maxcycles=%d", setting)) max_cycles = setting;
  if ($value$plusargs("timeout=%d", setting)) sb.timeout_limit = setting;

  if ($value$plusargs("trace=%s", trace_path)) trace_fd = $fopen(trace_path, "w");

  if ($value$plusargs("case=%s", case_path)) begin
    $display("tb_engine: case %0s", case_path);
    read_case(case_path);
  end else if ($value$plusargs("gen=%s", gen_name)) begin
    if      (gen_name == "random")     generator = GEN_RANDOM;
    else if (gen_name == "anysource")  generator = GEN_ANY_SOURCE;
    else if (gen_name == "chain")      generator = GEN_CHAIN;
    else if (gen_name == "middle")     generator = GEN_MIDDLE;
    else if (gen_name == "bucketovf")  generator = GEN_BUCKET_OVF;
    else if (gen_name == "postedovf")  generator = GEN_POSTED_OVF;
    else if (gen_name == "drain")      generator = GEN_DRAIN;
    else if (gen_name == "anyheavy")   generator = GEN_ANY_HEAVY;
    else if (gen_name == "deepchain")  generator = GEN_DEEP_CHAIN;
    else if (gen_name == "wrap") begin
      generator = GEN_WRAP;
      next_phandle = 20'hFFF00;
      next_bhandle = 20'h7FF80;
    end else begin
      $display("tb_engine: unknown generator %0s", gen_name);
      parse_errors = parse_errors + 1;
    end
    $display("tb_engine: generator %0s, %0d operations, seed %0d", gen_name, gen_limit, seed);
  end else begin
    $display("tb_engine: neither +case nor +gen given");
    parse_errors = parse_errors + 1;
  end

  // released away from the rising edge, so no process races it
  repeat (16) @(posedge clk);
  if (STAMP_BITS != 28)
    $display("tb_engine: stamp width %0d", STAMP_BITS);
  sb.model.stamp_bits = STAMP_BITS;
  @(negedge clk);
  rst = 1'b0;

  stimulus_ready = (parse_errors == 0);
  if (parse_errors == 0)
    while (!stimulus_done && !sb.timed_out && sb.cycle < max_cycles && sb.errors < 50)
      @(posedge clk);

  // catch late extra results
  repeat (2000) @(posedge clk);
  finish_run;
end

// ---------------------------------------------------------------- report
task finish_run;
  reg event_ok;
  begin
    sb.final_check;
    $display("tb_engine: operations %0d, results %0d, cycles %0d, %0.2f cycles per operation",
             sb.ops_sent, sb.results_seen, sb.last_result - sb.first_accept,
             (sb.ops_sent > 0) ? (1.0 * (sb.last_result - sb.first_accept)) / sb.ops_sent : 0.0);
    if (rate_segments > 1)
      $display("tb_engine: rate total %0d segments in %0d passes, %0d ops in %0d cycles, %0.2f cycles per operation, worst segment %0.2f",
               rate_segments, rate_pass + 1, rate_total_ops, rate_total_cycles,
               (1.0 * rate_total_cycles) / rate_total_ops, rate_worst);
    if (rate_target > 0) begin
      record_check("rate operations reached", rate_total_ops >= rate_target);
      if (rate_pass > 0) begin
        $display("tb_engine: %0d segments of later passes over their bound", rate_late_misses);
        if (rate_bound_seen > 0) record_check("rate bound in later passes", rate_late_misses == 0);
      end
    end
    if (sb.match_count > 0)
      $display("tb_engine: HDR_MATCHED latency min %0d avg %0.1f max %0d cycles, %0d ahead of earlier operations",
               sb.match_latency_min, sb.match_latency_sum / sb.match_count, sb.match_latency_max,
               sb.early_matches);
    if (sb.other_count > 0)
      $display("tb_engine: other result latency avg %0.1f max %0d cycles",
               sb.other_latency_sum / sb.other_count, sb.other_latency_max);
    if (watched) begin
      $display("tb_engine: marked operation latency %0d cycles (%0.1f ns)", sb.watch_latency,
               sb.watch_latency * ns_per_cycle);
      record_check("marked latency measured", sb.watch_latency >= 0);
      if (latency_bound > 0)
        record_check("marked latency bound", sb.watch_latency >= 0 && sb.watch_latency <= latency_bound);
    end
    $display("tb_engine: model matches %0d stored %0d posted %0d returned %0d fallbacks %0d fences %0d",
             sb.model.total_matches, sb.model.total_stored, sb.model.total_posted,
             sb.model.total_returned, sb.model.total_fallbacks, sb.model.total_fences);
    $display("tb_engine: ECC corrected %0d uncorrected %0d, op_ready low with credit left %0d cycles",
             event_total[5], event_total[6], ready_stalls);

    event_ok = (event_total[0] == sb.ops_sent) &&
               (event_total[1] == sb.model.total_matches) &&
               (event_total[2] == sb.model.total_stored) &&
               (event_total[3] == sb.model.total_posted) &&
               (event_total[7] == sb.model.total_fallbacks) &&
               (sb.model.total_fences > 0 ? (event_total[4] + 1 >= sb.model.total_returned &&
                                             event_total[4] <= sb.model.total_returned)
                                          : (event_total[4] == sb.model.total_returned));
    if (!event_ok)
      $display("tb_engine: events done %0d match %0d stored %0d posted %0d returned %0d fallback %0d, model %0d %0d %0d %0d %0d %0d",
               event_total[0], event_total[1], event_total[2], event_total[3], event_total[4], event_total[7],
               sb.ops_sent, sb.model.total_matches, sb.model.total_stored, sb.model.total_posted,
               sb.model.total_returned, sb.model.total_fallbacks);

    record_check("stimulus parsed", parse_errors == 0);
    record_check("run completed", stimulus_done && sb.cycle < max_cycles && !sb.timed_out);
    record_check("results match the model", sb.errors == 0 && sb.results_seen > 0);
    record_check("credits and retirement", credit_errors == 0 && issued == retired);
    record_check("result handshake", handshake_errors == 0);
    record_check("no unknown control outputs", unknown_errors == 0);
    record_check("counts at rest", quiet_mismatches == 0);
    record_check("event pulses", event_ok);
    if (BUCKET_STORE == 0)
      $display("tb_engine: bucket sweep reads %0d", sweep_reads);
    for (list_flip_left = 0; list_flip_left < list_flip_n; list_flip_left = list_flip_left + 1)
      if (list_flip_armed[list_flip_left]) begin
        $display("tb_engine: waiting list word %0d was not read after its flip was armed",
                 list_flip_entry[list_flip_left]);
        upset_misses = upset_misses + 1;
      end
    record_check("every upset finds its word", upset_misses == 0);
    if (races_armed > 0)
      record_check("every relink race met", races_met == races_armed);
    if (!injected)
      record_check("no ECC events without injection", event_total[5] == 0 && event_total[6] == 0);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1);
    $finish;
  end
endtask

endmodule
