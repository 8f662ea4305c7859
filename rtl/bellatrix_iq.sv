module bellatrix_iq
  import biq_pkg::*;
#(
  parameter int ENTRIES = QUEUE_ENTRIES
) (
  // north: clock, reset, dispatch and credits
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [LANES-1:0]              disp_valid,
  input  logic [LANES*DISP_W-1:0]       disp_uop,
  output logic [PORTS*CREDIT_W-1:0]     credit_count,

  // south: issue, deferral return and load tags
  output logic [PORTS-1:0]              issue_valid,
  output logic [PORTS*ISSUE_W-1:0]      issue_uop,
  input  logic [PORTS-1:0]              defer_valid,
  input  logic [PORTS*DEFER_W-1:0]      defer_uop,
  input  logic [LOAD_LANES-1:0]         load_valid,
  input  logic [LOAD_LANES*TAG_W-1:0]   load_tag,
  input  logic [LOAD_LANES-1:0]         load_poison,

  // east: retire unit
  input  logic [CHECKPOINTS-1:0]        ret_restore,
  input  logic                          ret_miss,

  // west: AXI4-Lite on axi_clk
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic [2:0]                    s_axi_awprot,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  output logic [1:0]                    s_axi_bresp,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic [2:0]                    s_axi_arprot,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,

  // west: scan and MBIST status
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [31:0]                   scan_in,
  output logic [31:0]                   scan_out,
  output logic                          mbist_done,
  output logic                          mbist_fail
);

  // resets
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic mbist_active;
  logic core_reset;
  logic block_reset;

  biq_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  biq_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n_sync)
  );

  // An MBIST session holds the functional core as in reset.
  assign core_reset  = ~core_rst_n_sync;
  assign block_reset = core_reset | mbist_active;

  // load-return lanes at the south pins
  logic [LOAD_LANES-1:0]            load_pin_valid;
  logic [LOAD_LANES-1:0][TAG_W-1:0] load_pin_tag;
  logic [LOAD_LANES-1:0]            load_pin_poison;

  always_ff @(posedge core_clk) begin
    if (block_reset) begin
      load_pin_valid <= '0;
    end else begin
      load_pin_valid <= load_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    load_pin_tag    <= load_tag;
    load_pin_poison <= load_poison;
  end

  // restore and miss return
  logic [CHECKPOINTS-1:0] restore_east;
  logic                   miss_east;
  logic [CHECKPOINTS-1:0] restore_apply;
  logic                   miss_apply;

  biq_checkpoint u_checkpoint (
    .clk           (core_clk),
    .reset         (block_reset),
    .ret_restore   (ret_restore),
    .ret_miss      (ret_miss),
    .restore_east  (restore_east),
    .miss_east     (miss_east),
    .restore_apply (restore_apply),
    .miss_apply    (miss_apply)
  );

  // grant buses of the four ports
  logic [PORTS-1:0]            grant_bus_valid;
  logic [PORTS-1:0][TAG_W-1:0] grant_bus_tag;
  logic [PORTS-1:0]            grant_bus_poison;
  logic [PORTS-1:0]            grant_bus_ckpt;

  // scoreboard: dispatch look-ups first, then two for each re-insertion queue
  logic [LANES-1:0]                  mark_valid;
  logic [LANES-1:0][TAG_W-1:0]       mark_tag;
  logic [2*LANES-1:0][TAG_W-1:0]     dispatch_lookup_tag;
  logic [2*LANES-1:0][1:0]           dispatch_lookup_state;
  logic [PORTS-1:0][1:0][TAG_W-1:0]  reinsert_lookup_tag;
  logic [PORTS-1:0][1:0][1:0]        reinsert_lookup_state;

  biq_scoreboard #(
    .LOOKUPS          (2*LANES + 2*PORTS),
    .DISPATCH_LOOKUPS (2*LANES)
  ) u_scoreboard (
    .clk              (core_clk),
    .reset            (block_reset),
    .restore_apply    (restore_apply),
    .miss_apply       (miss_apply),
    .grant_bus_valid  (grant_bus_valid),
    .grant_bus_tag    (grant_bus_tag),
    .grant_bus_poison (grant_bus_poison),
    .grant_bus_ckpt   (grant_bus_ckpt),
    .load_pin_valid   (load_pin_valid),
    .load_pin_tag     (load_pin_tag),
    .load_pin_poison  (load_pin_poison),
    .mark_valid       (mark_valid),
    .mark_tag         (mark_tag),
    .lookup_tag       ({reinsert_lookup_tag, dispatch_lookup_tag}),
    .lookup_state     ({reinsert_lookup_state, dispatch_lookup_state})
  );

  // dispatch
  logic [PORTS-1:0]                  write_valid;
  logic [PORTS-1:0][PAYLOAD_W-1:0]   write_payload;
  logic [PORTS-1:0][1:0][TAG_W-1:0]  write_source_tag;
  logic [PORTS-1:0][1:0]             write_source_valid;
  logic [PORTS-1:0][1:0][1:0]        write_source_state;
  logic [PORTS-1:0]                  write_ckpt;
  logic [PORTS-1:0][1:0]             write_latency;
  logic [PORTS-1:0][CREDIT_W-1:0]    freed_count;
  logic [LANES-1:0]                  violation_event;

  biq_dispatch #(
    .ENTRIES (ENTRIES)
  ) u_dispatch (
    .clk                (core_clk),
    .reset              (block_reset),
    .scan_en            (scan_en),
    .restore_apply      (restore_apply),
    .disp_valid         (disp_valid),
    .disp_uop           (disp_uop),
    .credit_count       (credit_count),
    .lookup_tag         (dispatch_lookup_tag),
    .lookup_state       (dispatch_lookup_state),
    .mark_valid         (mark_valid),
    .mark_tag           (mark_tag),
    .write_valid        (write_valid),
    .write_payload      (write_payload),
    .write_source_tag   (write_source_tag),
    .write_source_valid (write_source_valid),
    .write_source_state (write_source_state),
    .write_ckpt         (write_ckpt),
    .write_latency      (write_latency),
    .freed_count        (freed_count),
    .violation_event    (violation_event)
  );

  // slices, port 0 at the west end
  mbist_bus_t              bist;
  logic                    defer_disable;
  logic [PORTS-1:0]        queue_empty;
  logic [PORTS-1:0]        pair_empty;
  logic [PORTS-1:0]        drain_active;
  logic [PORTS-1:0]        slice_idle;
  logic [PORTS-1:0]        defer_event;
  logic [PORTS-1:0]        defer_drop;
  logic [PORTS-1:0][5:0]   bank_fail;
  logic [PORTS-1:0][1:0]   payload_fail;

  for (genvar p = 0; p < PORTS; p++) begin : g_slice
    biq_slice #(
      .PORT    (p),
      .ENTRIES (ENTRIES)
    ) u_slice (
      .clk                (core_clk),
      .reset              (block_reset),
      .scan_en            (scan_en),
      .bist_in            (bist),
      .restore_east       (restore_east),
      .miss_east          (miss_east),
      .defer_disable_in   (defer_disable),
      .grant_bus_valid    (grant_bus_valid),
      .grant_bus_tag      (grant_bus_tag),
      .grant_bus_poison   (grant_bus_poison),
      .grant_bus_ckpt     (grant_bus_ckpt),
      .load_pin_valid     (load_pin_valid),
      .load_pin_tag       (load_pin_tag),
      .load_pin_poison    (load_pin_poison),
      .write_valid        (write_valid[p]),
      .write_payload      (write_payload[p]),
      .write_source_tag   (write_source_tag[p]),
      .write_source_valid (write_source_valid[p]),
      .write_source_state (write_source_state[p]),
      .write_ckpt         (write_ckpt[p]),
      .write_latency      (write_latency[p]),
      .defer_valid        (defer_valid[p]),
      .defer_word         (defer_uop[p*DEFER_W +: DEFER_W]),
      .lookup_tag         (reinsert_lookup_tag[p]),
      .lookup_state       (reinsert_lookup_state[p]),
      .bus_valid          (grant_bus_valid[p]),
      .bus_tag            (grant_bus_tag[p]),
      .bus_poison         (grant_bus_poison[p]),
      .bus_ckpt           (grant_bus_ckpt[p]),
      .issue_valid        (issue_valid[p]),
      .issue_word         (issue_uop[p*ISSUE_W +: ISSUE_W]),
      .freed_count        (freed_count[p]),
      .queue_empty        (queue_empty[p]),
      .pair_empty         (pair_empty[p]),
      .drain_active       (drain_active[p]),
      .slice_idle         (slice_idle[p]),
      .defer_event        (defer_event[p]),
      .defer_drop         (defer_drop[p]),
      .bank_fail          (bank_fail[p]),
      .payload_fail       (payload_fail[p])
    );
  end

  // MBIST may start only when nothing is left in the block. The slices reach
  // this check through two registers, so it also takes the lanes and deferrals
  // at the pins of this cycle and the two before, which covers whatever entered
  // while those registers and the lane registers hid it.
  logic       arrival;
  logic [1:0] arrived;
  logic       block_empty;

  assign arrival = (|disp_valid) | (|defer_valid);

  always_ff @(posedge core_clk) begin
    if (block_reset) begin
      arrived     <= '0;
      block_empty <= 1'b1;
    end else begin
      arrived     <= {arrived[0], arrival};
      block_empty <= (&slice_idle) & ~arrival & ~(|arrived);
    end
  end

  // macro index: 3b + m for the buffer banks, 24 + 2q + h for the payload halves
  logic [MACROS-1:0] macro_fail;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      macro_fail[6*p +: 6]              = bank_fail[p];
      macro_fail[SLICE_MACROS + 2*p +: 2] = payload_fail[p];
    end
  end

  // register file, AXI slave and MBIST controller
  biq_control #(
    .ENTRIES (ENTRIES)
  ) u_control (
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .axi_rst_n_sync   (axi_rst_n_sync),
    .axi_rst_n_pin    (axi_rst_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .queue_empty      (queue_empty),
    .pair_empty       (pair_empty),
    .drain_active     (drain_active),
    .block_empty      (block_empty),
    .issue_event      (issue_valid),
    .defer_event      (defer_event),
    .defer_drop       (defer_drop),
    .violation_event  (violation_event),
    .restore_event    (restore_apply),
    .macro_fail       (macro_fail),
    .defer_disable    (defer_disable),
    .mbist_active     (mbist_active),
    .bist             (bist),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // Scan chains are stitched after placement, which also drives scan_out.
  assign scan_out = '0;

endmodule
