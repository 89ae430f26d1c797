// ============================================================================
// ref_model.v : linear-list model of one engine's matching rules
// ============================================================================
`timescale 1ps / 1ps
`include "mpo_defs.vh"

module ref_model #(
  parameter ENGINE_ID = 0
);

// ---------------------------------------------------------------- sizes
localparam HEADER_CAPACITY  = 4096;
localparam BUCKET_CAPACITY  = 512;
localparam POSTED_CAPACITY  = 1024;
localparam OUT_CAPACITY     = 8192;

// Stamp width of the engine (STAMP_BITS). tb_engine sets a smaller one
// before reset ends, so this default stays for tb_top.
integer    stamp_bits;
initial    stamp_bits = 28;

// Flags given with an operation by the testbench
localparam FLAG_QUEUE_FENCE  = 0;   // its queue word is uncorrectable
localparam FLAG_FENCE_BEFORE = 1;   // a store error fences the engine before it commits

// Expectation kinds
localparam KIND_IN_ORDER    = 0;
localparam KIND_HDR_MATCHED = 1;

// ---------------------------------------------------------------- state
reg  [1:0]   mode;
reg  [27:0]  stamp_next;
integer      operation_count;

reg  [15:0]  hdr_comm   [0:HEADER_CAPACITY-1];
reg  [15:0]  hdr_src    [0:HEADER_CAPACITY-1];
reg  [30:0]  hdr_tag    [0:HEADER_CAPACITY-1];
reg  [19:0]  hdr_handle [0:HEADER_CAPACITY-1];
reg  [27:0]  hdr_stamp  [0:HEADER_CAPACITY-1];
integer      hdr_op     [0:HEADER_CAPACITY-1];
integer      hdr_n;
integer      bucket_n   [0:7];

reg  [15:0]  rcv_comm   [0:POSTED_CAPACITY-1];
reg  [15:0]  rcv_src    [0:POSTED_CAPACITY-1];
reg  [30:0]  rcv_tag    [0:POSTED_CAPACITY-1];
reg          rcv_any    [0:POSTED_CAPACITY-1];
reg  [19:0]  rcv_handle [0:POSTED_CAPACITY-1];
integer      rcv_op     [0:POSTED_CAPACITY-1];
integer      rcv_n;

// ---------------------------------------------------------------- event totals
integer      total_matches;
integer      total_stored;
integer      total_posted;
integer      total_returned;
integer      total_fallbacks;
integer      total_fences;

// ---------------------------------------------------------------- results of the last operation
// out_codes holds every code accepted for the result (one bit per code) and
// out_mask the result bits that must equal out_word.
reg  [106:0] out_word   [0:OUT_CAPACITY-1];
reg  [106:0] out_mask   [0:OUT_CAPACITY-1];
reg  [15:0]  out_codes  [0:OUT_CAPACITY-1];
integer      out_kind   [0:OUT_CAPACITY-1];
integer      out_op     [0:OUT_CAPACITY-1];
integer      out_rcv_op [0:OUT_CAPACITY-1];
reg          out_bad_ok [0:OUT_CAPACITY-1];
integer      out_n;

// Entries whose store word was corrupted may drain as DRAIN_*_BAD
reg          suspect_receive [0:15];
reg  [19:0]  suspect_handle  [0:15];
integer      suspect_n;

localparam [106:0] MASK_ALL       = {107{1'b1}};
localparam [106:0] MASK_CODE      = {4'hF, 103'd0};
localparam [106:0] MASK_NO_HANDLE = {4'hF, 16'hFFFF, 16'hFFFF, 31'h7FFF_FFFF, 40'd0};

// ---------------------------------------------------------------- helpers
function [2:0] bucket_of(input [15:0] src);
  bucket_of = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
endfunction

function satisfies(input [15:0] h_comm, input [15:0] h_src, input [30:0] h_tag,
                   input [15:0] r_comm, input [15:0] r_src, input [30:0] r_tag, input r_any);
  satisfies = (h_comm == r_comm) && (r_src == `ANY_SOURCE || r_src == h_src) &&
              (r_any || r_tag == h_tag);
endfunction

function [106:0] result_word(input [3:0] code, input [15:0] comm, input [15:0] src,
                             input [30:0] tag, input [19:0] phandle, input [19:0] bhandle);
  result_word = {code, comm, src, tag, phandle, bhandle};
endfunction

task push(input [106:0] word, input [106:0] mask, input [15:0] codes,
          input integer kind, input integer op, input integer rcv_op_index);
  begin
    if (out_n >= OUT_CAPACITY) begin
      $display("ref_model %0d: result list overflow", ENGINE_ID);
      $fatal(1);
    end
    out_word[out_n]   = word;
    out_mask[out_n]   = mask;
    out_codes[out_n]  = codes;
    out_kind[out_n]   = kind;
    out_op[out_n]     = op;
    out_rcv_op[out_n] = rcv_op_index;
    out_bad_ok[out_n] = 1'b0;
    out_n = out_n + 1;
  end
endtask

task push_exact(input [106:0] word, input integer op);
  push(word, MASK_ALL, 16'd1 << word[106:103], KIND_IN_ORDER, op, -1);
endtask

task remove_header(input integer index);
  integer i;
  begin
    bucket_n[bucket_of(hdr_src[index])] = bucket_n[bucket_of(hdr_src[index])] - 1;
    for (i = index; i < hdr_n - 1; i = i + 1) begin
      hdr_comm[i]   = hdr_comm[i+1];
      hdr_src[i]    = hdr_src[i+1];
      hdr_tag[i]    = hdr_tag[i+1];
      hdr_handle[i] = hdr_handle[i+1];
      hdr_stamp[i]  = hdr_stamp[i+1];
      hdr_op[i]     = hdr_op[i+1];
    end
    hdr_n = hdr_n - 1;
  end
endtask

task remove_receive(input integer index);
  integer i;
  begin
    for (i = index; i < rcv_n - 1; i = i + 1) begin
      rcv_comm[i]   = rcv_comm[i+1];
      rcv_src[i]    = rcv_src[i+1];
      rcv_tag[i]    = rcv_tag[i+1];
      rcv_any[i]    = rcv_any[i+1];
      rcv_handle[i] = rcv_handle[i+1];
      rcv_op[i]     = rcv_op[i+1];
    end
    rcv_n = rcv_n - 1;
  end
endtask

task enter_fallback;
  begin
    if (mode == `MODE_MATCHING) total_fallbacks = total_fallbacks + 1;
    if (mode != `MODE_FENCED) mode = `MODE_FALLBACK;
  end
endtask

function stamp_limit_reached(input integer dummy);
  reg [27:0] distance;
  begin
    distance = (stamp_next - hdr_stamp[0]) & (28'hFFF_FFFF >> (28 - stamp_bits));
    stamp_limit_reached = (hdr_n > 0) && (distance >= (28'd1 << (stamp_bits - 1)));
  end
endfunction

task mark_suspect(input is_receive, input [19:0] handle);
  begin
    if (suspect_n < 16) begin
      suspect_receive[suspect_n] = is_receive;
      suspect_handle[suspect_n]  = handle;
      suspect_n = suspect_n + 1;
    end
  end
endtask

function is_suspect(input is_receive, input [19:0] handle);
  integer k;
  begin
    is_suspect = 1'b0;
    for (k = 0; k < suspect_n; k = k + 1)
      if (suspect_receive[k] == is_receive && suspect_handle[k] == handle) is_suspect = 1'b1;
  end
endfunction

// ---------------------------------------------------------------- reset
task clear_stores;
  integer b;
  begin
    mode            = `MODE_MATCHING;
    stamp_next      = 28'd0;
    hdr_n           = 0;
    rcv_n           = 0;
    out_n           = 0;
    suspect_n       = 0;
    for (b = 0; b < 8; b = b + 1) bucket_n[b] = 0;
  end
endtask

task reset_model;
  begin
    clear_stores;
    operation_count = 0;
    total_matches   = 0;
    total_stored    = 0;
    total_posted    = 0;
    total_returned  = 0;
    total_fallbacks = 0;
    total_fences    = 0;
  end
endtask

initial reset_model;

// ---------------------------------------------------------------- one operation
// Results of the operation are left in out_*; the caller empties out_n.
task apply(input [87:0] op, input [3:0] flags);
  reg [3:0]  opcode;
  reg [15:0] comm, src;
  reg [30:0] tag;
  reg        any_tag;
  reg [19:0] handle;
  reg [2:0]  bucket;
  integer    i, found, op_index;
  begin
    opcode   = op[`OPW_CODE];
    comm     = op[`OPW_COMM];
    src      = op[`OPW_SRC];
    tag      = op[`OPW_TAG];
    any_tag  = op[`OPW_ANY_TAG];
    handle   = op[`OPW_HANDLE];
    op_index = operation_count;
    operation_count = operation_count + 1;

    if (flags[FLAG_FENCE_BEFORE] && mode != `MODE_FENCED) begin
      total_fences = total_fences + 1;
      mode = `MODE_FENCED;
    end

    if (flags[FLAG_QUEUE_FENCE]) begin
      // uncorrectable queue word: handed back or rejected, fields unreliable
      if (mode != `MODE_FENCED) total_fences = total_fences + 1;
      mode = `MODE_FENCED;
      total_returned = total_returned + 1;
      push(107'd0, 107'd0,
           (16'd1 << `RES_HDR_RETURNED) | (16'd1 << `RES_RCV_RETURNED) | (16'd1 << `RES_REJECTED),
           KIND_IN_ORDER, op_index, -1);
    end else begin
      case (opcode)
        `OP_HEADER: begin
          found = -1;
          if (mode == `MODE_MATCHING)
            for (i = 0; i < rcv_n && found < 0; i = i + 1)
              if (satisfies(comm, src, tag, rcv_comm[i], rcv_src[i], rcv_tag[i], rcv_any[i]))
                found = i;
          bucket = bucket_of(src);
          if (mode != `MODE_MATCHING) begin
            total_returned = total_returned + 1;
            push_exact(result_word(`RES_HDR_RETURNED, comm, src, tag, handle, 20'd0), op_index);
          end else if (found >= 0) begin
            total_matches = total_matches + 1;
            push(result_word(`RES_HDR_MATCHED, comm, src, tag, handle, rcv_handle[found]),
                 MASK_ALL, 16'd1 << `RES_HDR_MATCHED, KIND_HDR_MATCHED, op_index, rcv_op[found]);
            remove_receive(found);
          end else if (bucket_n[bucket] >= BUCKET_CAPACITY || hdr_n >= HEADER_CAPACITY ||
                       stamp_limit_reached(0)) begin
            enter_fallback;
            total_returned = total_returned + 1;
            push_exact(result_word(`RES_HDR_RETURNED, comm, src, tag, handle, 20'd0), op_index);
          end else begin
            hdr_comm[hdr_n]   = comm;
            hdr_src[hdr_n]    = src;
            hdr_tag[hdr_n]    = tag;
            hdr_handle[hdr_n] = handle;
            hdr_stamp[hdr_n]  = stamp_next;
            hdr_op[hdr_n]     = op_index;
            hdr_n             = hdr_n + 1;
            bucket_n[bucket]  = bucket_n[bucket] + 1;
            stamp_next        = stamp_next + 28'd1;
            total_stored      = total_stored + 1;
            push_exact(result_word(`RES_HDR_STORED, comm, src, tag, handle, 20'd0), op_index);
          end
        end

        `OP_RECEIVE: begin
          found = -1;
          if (mode == `MODE_MATCHING)
            for (i = 0; i < hdr_n && found < 0; i = i + 1)
              if (satisfies(hdr_comm[i], hdr_src[i], hdr_tag[i], comm, src, tag, any_tag))
                found = i;
          if (mode != `MODE_MATCHING) begin
            total_returned = total_returned + 1;
            push_exact(result_word(`RES_RCV_RETURNED, comm, src, tag, 20'd0, handle), op_index);
          end else if (found >= 0) begin
            total_matches = total_matches + 1;
            push_exact(result_word(`RES_RCV_MATCHED, hdr_comm[found], hdr_src[found],
                                   hdr_tag[found], hdr_handle[found], handle), op_index);
            remove_header(found);
          end else if (rcv_n >= POSTED_CAPACITY) begin
            enter_fallback;
            total_returned = total_returned + 1;
            push_exact(result_word(`RES_RCV_RETURNED, comm, src, tag, 20'd0, handle), op_index);
          end else begin
            rcv_comm[rcv_n]   = comm;
            rcv_src[rcv_n]    = src;
            rcv_tag[rcv_n]    = tag;
            rcv_any[rcv_n]    = any_tag;
            rcv_handle[rcv_n] = handle;
            rcv_op[rcv_n]     = op_index;
            rcv_n             = rcv_n + 1;
            total_posted      = total_posted + 1;
            push_exact(result_word(`RES_RCV_POSTED, comm, src, tag, 20'd0, handle), op_index);
          end
        end

        `OP_DRAIN: begin
          for (i = 0; i < rcv_n; i = i + 1) begin
            push_exact(result_word(`RES_DRAIN_RCV, rcv_comm[i], rcv_src[i], rcv_tag[i],
                                   20'd0, rcv_handle[i]), op_index);
            out_bad_ok[out_n-1] = is_suspect(1'b1, rcv_handle[i]);
          end
          for (i = 0; i < hdr_n; i = i + 1) begin
            push_exact(result_word(`RES_DRAIN_HDR, hdr_comm[i], hdr_src[i], hdr_tag[i],
                                   hdr_handle[i], 20'd0), op_index);
            out_bad_ok[out_n-1] = is_suspect(1'b0, hdr_handle[i]);
          end
          suspect_n = 0;
          rcv_n = 0;
          hdr_n = 0;
          for (i = 0; i < 8; i = i + 1) bucket_n[i] = 0;
          push({`RES_DRAIN_DONE, 103'd0}, MASK_CODE, 16'd1 << `RES_DRAIN_DONE,
               KIND_IN_ORDER, op_index, -1);
        end

        `OP_REARM: begin
          if (hdr_n == 0 && rcv_n == 0) begin
            mode       = `MODE_MATCHING;
            stamp_next = 28'd0;
            push({`RES_REARMED, 103'd0}, MASK_CODE, 16'd1 << `RES_REARMED,
                 KIND_IN_ORDER, op_index, -1);
          end else
            push(result_word(`RES_REJECTED, comm, src, tag, 20'd0, 20'd0), MASK_NO_HANDLE,
                 16'd1 << `RES_REJECTED, KIND_IN_ORDER, op_index, -1);
        end

        default:
          push(result_word(`RES_REJECTED, comm, src, tag, 20'd0, 20'd0), MASK_NO_HANDLE,
               16'd1 << `RES_REJECTED, KIND_IN_ORDER, op_index, -1);
      endcase
    end
  end
endtask

endmodule
