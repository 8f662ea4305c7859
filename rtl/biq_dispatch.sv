// Dispatch: lane registers, credit checks, scoreboard look-up and crossbar.
// The lanes of a cycle are taken in lane order. Each lane to a sub-queue uses
// one of the credits that rename holds for it while any is left, the first
// credited lane is written, and every other lane is dropped as a violation,
// returning its credit if it had one. The block's own count of rename's
// credits is kept here, together with the credit outputs. A returned credit
// joins the count two cycles after it is at the pins, when the first lane that
// may use it reaches the lane registers.
module biq_dispatch
  import biq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [CHECKPOINTS-1:0]            restore_apply,

  // north pins
  input  logic [LANES-1:0]                  disp_valid,
  input  logic [LANES*DISP_W-1:0]           disp_uop,
  output logic [PORTS*CREDIT_W-1:0]         credit_count,

  // scoreboard
  output logic [2*LANES-1:0][TAG_W-1:0]     lookup_tag,
  input  logic [2*LANES-1:0][1:0]           lookup_state,
  output logic [LANES-1:0]                  mark_valid,
  output logic [LANES-1:0][TAG_W-1:0]       mark_tag,

  // entry writes, one a sub-queue
  output logic [PORTS-1:0]                  write_valid,
  output logic [PORTS-1:0][PAYLOAD_W-1:0]   write_payload,
  output logic [PORTS-1:0][1:0][TAG_W-1:0]  write_source_tag,
  output logic [PORTS-1:0][1:0]             write_source_valid,
  output logic [PORTS-1:0][1:0][1:0]        write_source_state,
  output logic [PORTS-1:0]                  write_ckpt,
  output logic [PORTS-1:0][1:0]             write_latency,

  // freed entries and state
  input  logic [PORTS-1:0][CREDIT_W-1:0]    freed_count,
  output logic [LANES-1:0]                  violation_event
);

  // lane registers; the reserved bits are not taken
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][DW_USED_W-1:0] lane_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= disp_valid;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic                 lane_clk;
    logic [DW_USED_W-1:0] word_q;

    biq_clock_gate u_gate (
      .clk         (clk),
      .enable      (disp_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word_q <= disp_uop[j*DISP_W +: DW_USED_W];
    end

    assign lane_word[j] = word_q;
  end

  // lane fields
  logic [LANES-1:0][1:0]       lane_queue;
  logic [LANES-1:0]            lane_ckpt;
  logic [LANES-1:0][TAG_W-1:0] lane_dest;
  logic [LANES-1:0]            lane_dest_valid;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_queue[j]      = lane_word[j][DW_QUEUE_LSB +: 2];
      lane_ckpt[j]       = lane_word[j][DW_CKPT];
      lane_dest[j]       = lane_word[j][PL_DEST_LSB +: TAG_W];
      lane_dest_valid[j] = lane_word[j][PL_DEST_VALID];
    end
  end

  // credit and order checks
  logic [PORTS-1:0][CREDIT_W-1:0] held;
  logic [LANES-1:0][1:0]          rank;
  logic [LANES-1:0]               credited;
  logic [LANES-1:0]               first;
  logic [LANES-1:0]               accept;
  logic [LANES-1:0]               returned;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rank[j] = '0;
      for (int i = 0; i < j; i++) begin
        rank[j] = rank[j] + 2'(lane_valid[i] & (lane_queue[i] == lane_queue[j]));
      end
      credited[j] = lane_valid[j] & (CREDIT_W'(rank[j]) < held[lane_queue[j]]);
      first[j]    = rank[j] == 2'd0;
      accept[j]   = credited[j] & first[j] & ~restore_apply[lane_ckpt[j]];
      returned[j] = credited[j] & ~accept[j];
    end
  end

  // destinations of written lanes become not ready, also for a later lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      mark_valid[j] = credited[j] & first[j] & lane_dest_valid[j];
      mark_tag[j]   = lane_dest[j];
    end
  end

  // source states
  logic [LANES-1:0][1:0][TAG_W-1:0] lane_source_tag;
  logic [LANES-1:0][1:0]            lane_source_valid;
  logic [LANES-1:0][1:0][1:0]       lane_source_state;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_source_tag[j][0]   = lane_word[j][DW_SRC1_LSB +: TAG_W];
      lane_source_tag[j][1]   = lane_word[j][DW_SRC2_LSB +: TAG_W];
      lane_source_valid[j][0] = lane_word[j][DW_SRC1_VALID];
      lane_source_valid[j][1] = lane_word[j][DW_SRC2_VALID];
      for (int s = 0; s < 2; s++) begin
        lookup_tag[2*j + s]        = lane_source_tag[j][s];
        lane_source_state[j][s]    = lookup_state[2*j + s];
        for (int i = 0; i < j; i++) begin
          if (mark_valid[i] && mark_tag[i] == lane_source_tag[j][s]) begin
            lane_source_state[j][s] = SB_NOT_READY;
          end
        end
      end
    end
  end

  // crossbar
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      write_valid[q]        = 1'b0;
      write_payload[q]      = '0;
      write_source_tag[q]   = '0;
      write_source_valid[q] = '0;
      write_source_state[q] = '0;
      write_ckpt[q]         = 1'b0;
      write_latency[q]      = '0;
      for (int j = 0; j < LANES; j++) begin
        if (accept[j] && lane_queue[j] == 2'(q)) begin
          write_valid[q]        = 1'b1;
          write_payload[q]      = lane_word[j][PAYLOAD_W-1:0];
          write_source_tag[q]   = lane_source_tag[j];
          write_source_valid[q] = lane_source_valid[j];
          write_source_state[q] = lane_source_state[j];
          write_ckpt[q]         = lane_ckpt[j];
          write_latency[q]      = lane_word[j][DW_LAT_LSB +: 2];
        end
      end
    end
  end

  // initial credits, CREDIT_DELAY cycles after reset ends
  logic [2:0] credit_wait;
  logic       initial_credits;

  assign initial_credits = credit_wait == 3'(CREDIT_DELAY - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_wait <= '0;
    end else if (credit_wait != 3'(CREDIT_DELAY)) begin
      credit_wait <= credit_wait + 3'd1;
    end
  end

  // credits returned and rename's count
  logic [PORTS-1:0][CREDIT_W-1:0] credit_next;
  logic [PORTS-1:0][CREDIT_W-1:0] credit_last;
  logic [PORTS-1:0][CREDIT_W-1:0] spent;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      spent[q]       = '0;
      credit_next[q] = freed_count[q];
      for (int j = 0; j < LANES; j++) begin
        if (lane_queue[j] == 2'(q)) begin
          spent[q]       = spent[q] + CREDIT_W'(credited[j]);
          credit_next[q] = credit_next[q] + CREDIT_W'(returned[j]);
        end
      end
      if (initial_credits) begin
        credit_next[q] = CREDIT_W'(ENTRIES);
      end
    end
  end

  // rename's count, a cycle behind the credit outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      held         <= '0;
      credit_last  <= '0;
      credit_count <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        held[q]                          <= held[q] - spent[q] + credit_last[q];
        credit_last[q]                   <= credit_count[q*CREDIT_W +: CREDIT_W];
        credit_count[q*CREDIT_W +: CREDIT_W] <= credit_next[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      violation_event <= '0;
    end else begin
      violation_event <= lane_valid & ~(credited & first);
    end
  end

  // rename never holds more credits than there are entries
  for (genvar q = 0; q < PORTS; q++) begin : g_check
    a_credit_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      held[q] <= CREDIT_W'(ENTRIES));
  end

endmodule
