// Self-checking testbench of bellatrix_iq
`timescale 1ns / 1ps

module bellatrix_iq_tb;
  import biq_pkg::*;
  import biq_ref_pkg::*;
  import biq_tb_pkg::*;

  // clocks
  real period_ns = 0.952;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  // pins
  logic                        core_rst_n = 1'b0;
  logic [LANES-1:0]            disp_valid = '0;
  logic [LANES*DISP_W-1:0]     disp_uop = '0;
  logic [PORTS*CREDIT_W-1:0]   credit_count;
  logic [PORTS-1:0]            issue_valid;
  logic [PORTS*ISSUE_W-1:0]    issue_uop;
  logic [PORTS-1:0]            defer_valid = '0;
  logic [PORTS*DEFER_W-1:0]    defer_uop = '0;
  logic [LOAD_LANES-1:0]       load_valid = '0;
  logic [LOAD_LANES*TAG_W-1:0] load_tag = '0;
  logic [LOAD_LANES-1:0]       load_poison = '0;
  logic [CHECKPOINTS-1:0]      ret_restore = '0;
  logic                        ret_miss = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic                        s_axi_awvalid = 1'b0;
  logic                        s_axi_awready;
  logic [11:0]                 s_axi_awaddr = '0;
  logic [2:0]                  s_axi_awprot = '0;
  logic                        s_axi_wvalid = 1'b0;
  logic                        s_axi_wready;
  logic [31:0]                 s_axi_wdata = '0;
  logic [3:0]                  s_axi_wstrb = '0;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready = 1'b0;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arvalid = 1'b0;
  logic                        s_axi_arready;
  logic [11:0]                 s_axi_araddr = '0;
  logic [2:0]                  s_axi_arprot = '0;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready = 1'b0;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [31:0]                 scan_in = '0;
  logic [31:0]                 scan_out;
  logic                        mbist_done;
  logic                        mbist_fail;

  bellatrix_iq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .disp_valid    (disp_valid),
    .disp_uop      (disp_uop),
    .credit_count  (credit_count),
    .issue_valid   (issue_valid),
    .issue_uop     (issue_uop),
    .defer_valid   (defer_valid),
    .defer_uop     (defer_uop),
    .load_valid    (load_valid),
    .load_tag      (load_tag),
    .load_poison   (load_poison),
    .ret_restore   (ret_restore),
    .ret_miss      (ret_miss),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // bench state
  biq_model       model;
  biq_rng         rng;
  biq_rng         rename_rng;
  biq_rng         execution_rng;
  biq_rng         retire_rng;
  rename_agent    rename;
  execution_agent execution;
  retire_agent    retire;
  string          test_name;
  bit             bench_ready = 1'b0;
  bit             defer_drop_go = 1'b0;
  bit             defer_drop_done = 1'b0;
  int             seed;
  int             bench_errors = 0;
  bit             running = 1'b0;
  bit             core_rst_request = 1'b0;
  bit             outputs_judged = 1'b0;
  bit             mbist_session = 1'b0;
  bit             mbist_done_seen = 1'b0;
  bit             mbist_armed = 1'b0;
  longint         mbist_done_cycle = -1;
  longint         mbist_done_edge = -1;
  longint         core_edges = 0;
  longint         core_release_edge = -1;
  longint         core_clear_edge = 0;
  longint         core_fall_cycle = 0;
  longint         cycle_offset = 0;
  event           cycle_tick;
  event           axi_tick;
  bit [PORTS-1:0] ports_used;
  int             max_errors = 40;
  bit             keep_finished = 1'b0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR cycle %0d: %s", model.cycle, text);
  endfunction

  // core_clk from the run's period, axi_clk divided by two on the same edges
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // core_clk rising edges so far, to place AXI events against core cycles
  always @(posedge core_clk) core_edges++;

  // one core cycle: judge the outputs, then drive the next inputs
  always @(negedge core_clk) begin
    if (running) begin
      bit [LANES-1:0]            next_valid;
      bit [LANES*DISP_W-1:0]     next_uop;
      bit [LOAD_LANES-1:0]       next_load_valid;
      bit [LOAD_LANES*TAG_W-1:0] next_load_tag;
      bit [LOAD_LANES-1:0]       next_load_poison;
      bit [PORTS-1:0]            next_defer_valid;
      bit [PORTS*DEFER_W-1:0]    next_defer_uop;
      bit [CHECKPOINTS-1:0]      next_restore;
      bit                        next_miss;

      if (outputs_judged) begin
        if ($isunknown(issue_valid) || $isunknown(credit_count) || $isunknown(mbist_done) || $isunknown(mbist_fail))
          fail($sformatf("unknown control output: issue_valid %b credit_count %h mbist %b%b", issue_valid, credit_count, mbist_done, mbist_fail));
        if (model.core_held && !model.mbist_hold && model.cycle >= model.quiet_from && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
          fail($sformatf("mbist_done %b mbist_fail %b in core reset", mbist_done, mbist_fail));
        model.observe(issue_valid, issue_uop, credit_count);
      end

      // Rename and execution are reset by the pin itself, so they ignore what
      // the block still shows up to A3.
      rename.take_credits((outputs_judged && core_rst_n) ? credit_count : '0);
      while (model.notes.size() > 0) begin
        issue_note_t note;
        note = model.notes.pop_front();
        if (core_rst_n) execution.issued(note);
      end

      // the end of an MBIST session restarts the credits, near the time done shows
      if (mbist_session && outputs_judged && mbist_done === 1'b0) mbist_armed = 1;
      if (mbist_session && mbist_armed && outputs_judged && mbist_done === 1'b1 && !mbist_done_seen) begin
        mbist_done_seen = 1;
        mbist_done_cycle = model.cycle;
        mbist_done_edge = core_edges;
        model.hold_release(model.cycle, model.cycle, model.cycle + CREDIT_DELAY, model.cycle + CREDIT_DELAY);
      end

      // core reset at the pins
      if (core_rst_request != !core_rst_n) begin
        core_rst_n <= !core_rst_request;
        if (core_rst_request) begin
          core_fall_cycle = model.cycle;
          model.core_pin_fell(model.cycle, test_mode);
          core_clear_edge = core_edges + (model.reset_due - model.cycle);
          rename.reset();
          execution.reset();
          retire.reset();
        end else begin
          if (model.cycle - core_fall_cycle < 8) fail($sformatf("bench: core_rst_n held low for %0d cycles", model.cycle - core_fall_cycle));
          core_release_edge = core_edges + RESET_TO_FIRST;
          model.hold_release(model.cycle, model.cycle + RESET_TO_FIRST, model.cycle + RESET_TO_FIRST + CREDIT_DELAY, model.cycle + RESET_TO_FIRST + CREDIT_DELAY);
        end
      end

      // retire unit
      retire.step(rename.ckpt, next_restore, next_miss);
      if (next_restore != '0) begin
        model.restore(next_restore);
        rename.restored(next_restore);
        execution.restored(next_restore);
      end
      if (next_miss) model.miss_return();

      // execution
      execution.step(next_load_valid, next_load_tag, next_load_poison, next_defer_valid, next_defer_uop);
      for (int l = 0; l < LOAD_LANES; l++) if (next_load_valid[l]) model.load_return(l, next_load_tag[l*TAG_W +: TAG_W], next_load_poison[l]);
      for (int p = 0; p < PORTS; p++) if (next_defer_valid[p]) model.defer(p, next_defer_uop[p*DEFER_W +: DEFER_W]);

      // rename
      rename.step(next_valid, next_uop);
      ports_used = '0;
      for (int l = 0; l < LANES; l++) begin
        if (next_valid[l]) begin
          int port;
          port = next_uop[l*DISP_W + DW_QUEUE_LSB +: 2];
          void'(model.dispatch(l, next_uop[l*DISP_W +: DISP_W], ports_used));
          ports_used[port] = 1;
        end
      end

      disp_valid <= next_valid;
      disp_uop <= next_uop;
      load_valid <= next_load_valid;
      load_tag <= next_load_tag;
      load_poison <= next_load_poison;
      defer_valid <= next_defer_valid;
      defer_uop <= next_defer_uop;
      ret_restore <= next_restore;
      ret_miss <= next_miss;
      if (model.cycle % 512 == 0 && !keep_finished) model.forget_finished();
      model.end_cycle();
      if (model.errors + bench_errors > max_errors) finish_run();
    end
    ->cycle_tick;
  end

  task automatic cycles(int count);
    repeat (count) @(cycle_tick);
  endtask

  // AXI4-Lite master and protocol monitor, both on the half cycle before an axi_clk edge.
  // The handshakes of an edge are known at the next tick, from the ready and
  // response values seen before that edge and the valid and ready values driven after it.
  logic        seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid;
  logic [1:0]  seen_bresp, seen_rresp;
  logic [31:0] seen_rdata;
  bit          took_aw, took_w, took_ar, took_b, took_r;
  logic [1:0]  took_bresp, took_rresp;
  logic [31:0] took_rdata;
  bit          held_b, held_r;
  int          writes_open, reads_open;
  bit          aw_done, w_done;

  // AXI reset as the slave sees it, through two flops on axi_clk, so it
  // asserts and releases at the second axi_clk edge after the pin changes
  localparam int AXI_SYNC_STAGES = 2;
  bit [3:0]    axi_pin_history = '0;
  bit          axi_out_of_reset = 1'b0;
  bit          seen_out_of_reset = 1'b0;
  int          axi_low_edges = 0;

  always @(posedge axi_clk) begin
    axi_pin_history = {axi_pin_history[2:0], axi_rst_n};
    axi_out_of_reset = axi_pin_history[AXI_SYNC_STAGES-1];
    axi_low_edges = axi_rst_n ? 0 : axi_low_edges + 1;
  end

  always @(posedge axi_rst_n) begin
    if (axi_low_edges < 8) fail($sformatf("bench: axi_rst_n held low for %0d axi_clk edges", axi_low_edges));
  end

  // Ready and response valid are gated by the synchronized reset, so they
  // are 0 just after the edge at which it asserts.
  always @(posedge axi_clk) begin
    #(period_ns * 0.05);
    if (running && outputs_judged && !axi_out_of_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI ready or response valid high just after an axi_clk edge in AXI reset");
  end

  // A slave must drive its response valids low during reset, which may
  // start at any time (AMBA AXI and ACE protocol specification, section
  // Reset), so they are 0 in every core cycle in which axi_rst_n is low.
  always @(negedge core_clk) begin
    if (running && outputs_judged && axi_rst_n === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("bvalid %b rvalid %b while axi_rst_n is low", s_axi_bvalid, s_axi_rvalid));
  end

  // Timing of each access. A0 is the core_clk edge number of the axi_clk edge
  // at which the slave took it (the later of address and data for a write).
  longint      aw_edge, w_edge;
  logic [11:0] aw_address;
  longint      write_edge = -1;
  longint      read_edge = -1;
  logic [11:0] write_address, read_address;
  bit          write_answer_due, read_answer_due;
  bit          write_overlap, read_overlap;
  bit          write_near_reset, read_near_reset;
  bit          aw_held, w_held, ar_held;
  bit          write_goes_first = 1'b1;
  longint      last_write_edge = -1;
  longint      last_read_edge = -1;

  function automatic bit register_mapped(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word inside {10'h000, 10'h001, 10'h002, 10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h040, 10'h041, 10'h042};
  endfunction

  // the slave answers ID and unmapped addresses itself, the register file the rest
  function automatic void check_answer(string kind, logic [11:0] address, longint delay, logic [1:0] resp, bit overlap, bit near_reset);
    bit own;
    longint due;
    own = !register_mapped(address) || address[11:2] == 10'h000;
    due = own ? 2 : 4;
    if (!register_mapped(address) && resp !== RESP_DECERR) fail($sformatf("%s of unmapped %h: response %b", kind, address, resp));
    if (register_mapped(address) && resp === RESP_DECERR) fail($sformatf("%s of mapped %h answered DECERR", kind, address));
    if (near_reset || overlap) begin
      if (delay < 2) fail($sformatf("%s of %h answered %0d core cycles after it was taken", kind, address, delay));
      return;
    end
    if (delay != due) fail($sformatf("%s of %h answered %0d core cycles after it was taken, expected %0d", kind, address, delay, due));
  endfunction

  always @(negedge core_clk) begin
    if (axi_clk == 1'b0) begin
      longint edge_now;
      bit     core_settled;
      edge_now = core_edges - 1;
      core_settled = core_release_edge >= 0 && core_edges > core_release_edge + 8 && (core_rst_n || core_edges <= core_clear_edge);
      took_aw = s_axi_awvalid && seen_awready && seen_out_of_reset;
      took_w = s_axi_wvalid && seen_wready && seen_out_of_reset;
      took_ar = s_axi_arvalid && seen_arready && seen_out_of_reset;
      took_b = s_axi_bready && seen_bvalid;
      took_r = s_axi_rready && seen_rvalid;
      took_bresp = seen_bresp;
      took_rresp = seen_rresp;
      took_rdata = seen_rdata;
      held_b = seen_bvalid && !s_axi_bready && axi_out_of_reset && axi_rst_n;
      held_r = seen_rvalid && !s_axi_rready && axi_out_of_reset && axi_rst_n;
      if (took_aw) begin
        aw_done = 1;
        aw_edge = edge_now;
        aw_address = s_axi_awaddr;
        aw_held = 1;
      end
      if (took_w) begin
        w_done = 1;
        w_edge = edge_now;
        w_held = 1;
      end
      if (aw_done && w_done) begin
        writes_open++;
        aw_done = 0;
        w_done = 0;
        write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
        last_write_edge = write_edge;
        write_address = aw_address;
        write_answer_due = 1;
        write_overlap = read_answer_due;
        write_near_reset = !core_settled;
        if (read_answer_due) read_overlap = 1;
      end
      if (took_ar) begin
        reads_open++;
        read_edge = edge_now;
        last_read_edge = read_edge;
        read_address = s_axi_araddr;
        read_answer_due = 1;
        read_overlap = write_answer_due;
        read_near_reset = !core_settled;
        ar_held = 1;
        if (write_answer_due) write_overlap = 1;
      end
      if (!core_settled) begin
        if (write_answer_due) write_near_reset = 1;
        if (read_answer_due) read_near_reset = 1;
      end
      if (took_b && writes_open > 0) writes_open--;
      if (took_r && reads_open > 0) reads_open--;
      if (took_b) begin
        aw_held = 0;
        w_held = 0;
      end
      if (took_r) ar_held = 0;

      // an AXI reset abandons every access, and the write goes first after it
      if (!axi_out_of_reset) begin
        aw_held = 0;
        w_held = 0;
        ar_held = 0;
        write_answer_due = 0;
        read_answer_due = 0;
        write_goes_first = 1;
      end

      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_arready = s_axi_arready;
      seen_bvalid = s_axi_bvalid;
      seen_rvalid = s_axi_rvalid;
      seen_bresp = s_axi_bresp;
      seen_rresp = s_axi_rresp;
      seen_rdata = s_axi_rdata;
      seen_out_of_reset = axi_out_of_reset;
      if (running && outputs_judged) begin
        if ($isunknown({seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid}))
          fail($sformatf("unknown AXI control output %b", {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid}));
        if (!axi_out_of_reset && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)) fail("AXI ready or response valid high in AXI reset");
        if (held_b && axi_rst_n && (!seen_bvalid || seen_bresp != took_bresp)) fail("write response dropped or changed before bready");
        if (held_r && axi_rst_n && (!seen_rvalid || seen_rresp != took_rresp || seen_rdata != took_rdata)) fail("read response dropped or changed before rready");
        if (took_b && seen_bvalid) fail("write response still valid after its handshake");
        if (took_r && seen_rvalid) fail("read response still valid after its handshake");
        if (seen_bvalid && writes_open == 0) fail("write response with no write");
        if (seen_rvalid && reads_open == 0) fail("read response with no read");
        if (seen_bvalid && $isunknown(seen_bresp)) fail("unknown bresp");
        if (seen_rvalid && ($isunknown(seen_rresp) || $isunknown(seen_rdata))) fail("unknown rresp or rdata");

        // ready falls when its channel is taken and rises after the response handshake
        if (seen_awready !== (axi_out_of_reset && !aw_held)) fail($sformatf("awready %b, expected %b", seen_awready, axi_out_of_reset && !aw_held));
        if (seen_wready !== (axi_out_of_reset && !w_held)) fail($sformatf("wready %b, expected %b", seen_wready, axi_out_of_reset && !w_held));
        if (seen_arready !== (axi_out_of_reset && !ar_held)) fail($sformatf("arready %b, expected %b", seen_arready, axi_out_of_reset && !ar_held));

        // response times, and the order of a read and a write taken at one edge
        if (seen_bvalid && write_answer_due) begin
          check_answer("write", write_address, edge_now - write_edge, seen_bresp, write_overlap, write_near_reset);
          if (read_answer_due && read_edge == write_edge && !write_goes_first) fail("a write taken with a read was served first, after a write");
          write_answer_due = 0;
          write_goes_first = 0;
        end
        if (seen_rvalid && read_answer_due) begin
          check_answer("read", read_address, edge_now - read_edge, seen_rresp, read_overlap, read_near_reset);
          if (write_answer_due && read_edge == write_edge && write_goes_first) fail("a read taken with a write was served first, after a read");
          read_answer_due = 0;
          write_goes_first = 1;
        end
      end
      ->axi_tick;
    end
  end

  task automatic axi_idle_master();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    aw_done = 0;
    w_done = 0;
    writes_open = 0;
    reads_open = 0;
  endtask

  // Address and data go out together, or a few ticks apart, unless the
  // caller places the access at the next edge (at_tick).
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp, input bit at_tick = 0);
    int waited;
    int skew;
    if (!at_tick) @(axi_tick);
    skew = (!at_tick && rng.chance(25)) ? rng.range(-2, 2) : 0;
    s_axi_awvalid = skew >= 0;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(rng.below(8));
    s_axi_wvalid = skew <= 0;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = rng.chance(70);
    resp = 2'bxx;
    waited = 0;
    forever begin
      @(axi_tick);
      waited++;
      if (took_aw) s_axi_awvalid = 0;
      if (took_w) s_axi_wvalid = 0;
      if (skew < 0 && waited == -skew) s_axi_awvalid = 1;
      if (skew > 0 && waited == skew) s_axi_wvalid = 1;
      if (took_b) begin
        resp = took_bresp;
        break;
      end
      s_axi_bready = rng.chance(70);
      if (waited > 200) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp, input bit at_tick = 0, input bit eager = 0);
    int waited;
    waited = 0;
    if (!at_tick) @(axi_tick);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_arprot = 3'(rng.below(8));
    s_axi_rready = eager || rng.chance(70);
    data = 'x;
    resp = 2'bxx;
    forever begin
      @(axi_tick);
      if (took_ar) s_axi_arvalid = 0;
      if (took_r) begin
        data = took_rdata;
        resp = took_rresp;
        break;
      end
      s_axi_rready = eager || rng.chance(70);
      if (++waited > 200) begin
        fail($sformatf("AXI read of %h got no response", address));
        break;
      end
    end
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp !== expected) fail($sformatf("write %h to %h: response %b, expected %b", data, address, resp, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== expected_resp) fail($sformatf("read of %h: response %b, expected %b", address, resp, expected_resp));
    else if (expected_resp == RESP_OKAY && data !== expected) fail($sformatf("read of %h: %h, expected %h", address, data, expected));
    else if (expected_resp == RESP_SLVERR && data !== 32'h0) fail($sformatf("read of %h answered SLVERR with data %h", address, data));
  endtask

  // While the write is on its way either value may hold, so the model takes the
  // weaker one until the response is back.
  task automatic set_control(bit count_enable, bit defer_disable);
    model.defer_disable = model.defer_disable && defer_disable;
    model.mode_unsure = 1;
    expect_write(REG_CONTROL, {30'b0, defer_disable, count_enable}, 4'b0001, RESP_OKAY);
    model.count_enable = count_enable;
    model.defer_disable = defer_disable;
    model.mode_changed = model.cycle;
    model.mode_unsure = 0;
  endtask

  // counters and status of an idle block
  task automatic check_idle_registers();
    logic [11:0] addresses [$];
    addresses = '{REG_ID, REG_CONTROL, REG_STATUS, REG_ISSUES, REG_DEFERRALS, REG_VIOLATIONS, REG_RESTORES};
    foreach (addresses[i]) expect_read(addresses[i], model.idle_register(addresses[i], 1'b0), RESP_OKAY);
  endtask

  // a running counter lies between its value before and after the read
  task automatic check_running_counter(logic [11:0] address);
    longint unsigned low_bound;
    longint unsigned high_bound;
    logic [31:0] data;
    logic [1:0] resp;
    low_bound = (address == REG_ISSUES) ? model.issue_events : (address == REG_DEFERRALS) ? model.defer_events : (address == REG_VIOLATIONS) ? model.violation_events : model.restore_events;
    axi_read(address, data, resp);
    high_bound = (address == REG_ISSUES) ? model.issue_events : (address == REG_DEFERRALS) ? model.defer_events : (address == REG_VIOLATIONS) ? model.violation_events : model.restore_events;
    if (resp !== RESP_OKAY) fail($sformatf("counter %h: response %b", address, resp));
    else if (longint'(data) + 8 < longint'(32'(low_bound)) || longint'(data) > longint'(32'(high_bound))) fail($sformatf("counter %h reads %0d, between %0d and %0d expected", address, data, low_bound, high_bound));
  endtask

  // Reset both domains and wait for the first credits. The AXI pin stays low
  // for 8 axi_clk cycles, the least that the interface allows.
  task automatic power_on();
    axi_idle_master();
    axi_rst_n = 0;
    core_rst_request = 1;
    model.core_reset(0);
    running = 1;
    cycles(3);
    cycle_offset = model.cycle - 1 - core_edges;
    outputs_judged = 1;
    cycles(6);
    core_rst_request = 0;
    cycles(8);
    axi_rst_n = 1;
    wait_credits();
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (!model.credits_settled() && waited < 40) begin
      cycles(1);
      waited++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rename.total_credits(p) != ENTRIES) fail($sformatf("port %0d: rename holds %0d credits after reset, expected %0d", p, rename.total_credits(p), ENTRIES));
    end
  endtask

  // let everything in flight finish, then check that nothing was lost
  task automatic quiesce(int limit);
    int waited;
    rename.enabled = 0;
    retire.restore_percent_x10 = 0;
    execution.miss_percent = 0;
    execution.release_clean();
    retire.auto_miss = 1;
    retire.miss_gap_min = 2;
    retire.miss_gap_max = 6;
    if (model.defer_disable) set_control(model.count_enable, 1'b0);
    waited = 0;
    while (waited < limit && (rename.directed.size() > 0 || model.live_ops() > 0 || execution.loads.size() > 0 || !model.credits_settled())) begin
      cycles(1);
      waited++;
    end
    cycles(8);
    if (model.live_ops() > 0) fail($sformatf("%0d ops still in flight after %0d cycles (%0d deferred)", model.live_ops(), limit, model.deferred_ops()));
    for (int p = 0; p < PORTS; p++) begin
      if (rename.total_credits(p) != ENTRIES) fail($sformatf("port %0d: rename holds %0d credits when idle, expected %0d", p, rename.total_credits(p), ENTRIES));
    end
    retire.auto_miss = 0;
  endtask

  task automatic finish_run();
    if (model.errors == 0 && bench_errors == 0) begin
      $display("issues %0d, re-inserted %0d, poisoned %0d, cycles %0d", model.issues_total, model.reissues_total, model.poisoned_total, model.cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d model errors, %0d bench errors", model.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // directed ops

  function automatic op_spec_t make_op(int port, bit [1:0] lat, int src1, int src2, int dest);
    op_spec_t s;
    s.port = port;
    s.lat = lat;
    s.src_valid[0] = src1 >= 0;
    s.src[0] = (src1 >= 0) ? 8'(src1) : 8'h00;
    s.src_valid[1] = src2 >= 0;
    s.src[1] = (src2 >= 0) ? 8'(src2) : 8'h00;
    s.dest_valid = dest >= 0;
    s.dest = (dest >= 0) ? 8'(dest) : 8'h00;
    s.ckpt = 0;
    s.fixed_ckpt = 0;
    s.force_send = 0;
    return s;
  endfunction

  function automatic void send(op_spec_t s);
    rename.directed.push_back(s);
  endfunction

  function automatic op_spec_t in_ckpt(op_spec_t s, bit ckpt);
    s.ckpt = ckpt;
    s.fixed_ckpt = 1;
    return s;
  endfunction

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (rename.directed.size() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (rename.directed.size() > 0) fail("directed ops were never sent");
  endtask

  task automatic wait_issue(int id, output longint at);
    int waited;
    waited = 0;
    at = -1;
    while (waited < 200) begin
      if (model.ops.exists(id) && model.ops[id].issued >= 0) begin
        at = model.ops[id].issued;
        return;
      end
      cycles(1);
      waited++;
    end
    fail($sformatf("op %0d never issued", id));
  endtask

  function automatic int tag_of(int i);
    return 64 + (i % 160);
  endfunction

  // a load on a port that misses, its clean return held back
  task automatic missed_load(int port, int dest, bit ckpt, output int id);
    longint at;
    execution.miss_percent = 100;
    execution.hold_clean = 1;
    id = model.next_id;
    send(in_ckpt(make_op(port, LAT_LOAD, 0, -1, dest), ckpt));
    wait_sent();
    wait_issue(id, at);
    cycles(8);
    execution.miss_percent = 0;
  endtask

  // figures

  task automatic print_figure(string name, real value, real limit, bit at_most);
    if (value == $floor(value) && name != "issue_rate") $display("FIGURE %s %0d", name, longint'(value));
    else $display("FIGURE %s %0.3f", name, value);
    if (at_most ? value > limit : value < limit) fail($sformatf("%s %0.3f misses its target %0.3f", name, value, limit));
  endtask

  // ---------------------------------------------------------------- tests

  // a ready stream of single-cycle ops, then mixed traffic
  task automatic test_workload();
    longint start;
    longint issued;
    power_on();
    rename.enabled = 1;
    rename.dep_percent = 0;
    rename.two_source_percent = 60;
    cycles(200);
    start = model.issues_total;
    cycles(1000);
    issued = model.issues_total - start;
    print_figure("issue_rate", real'(issued) / 1000.0, 4.0, 0);

    rename.dep_percent = 35;
    rename.multi_percent = 20;
    rename.load_percent = 15;
    rename.store_percent = 10;
    execution.miss_percent = 15;
    retire.auto_miss = 1;
    retire.miss_gap_min = 10;
    retire.miss_gap_max = 60;
    retire.restore_percent_x10 = 3;
    fork
      begin
        for (int i = 0; i < 2400; i++) begin
          cycles(1);
          if (i % 97 == 0) rename.maybe_switch();
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          cycles(150);
          check_running_counter(REG_ISSUES);
          check_running_counter(REG_DEFERRALS);
        end
      end
    join
    quiesce(4000);
    check_idle_registers();
  endtask

  // latency, dependent gaps and the grant bus under mixed latency classes
  task automatic test_chains();
    longint at;
    longint previous;
    int id;
    int latency;
    int gap_local;
    int gap_remote;
    power_on();

    // a ready op into each empty sub-queue
    latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint sent;
      id = model.next_id;
      send(make_op(p, LAT_ONE, 1, 2, tag_of(p)));
      wait_sent();
      sent = model.ops[id].dispatched;
      wait_issue(id, at);
      if (at - sent > latency) latency = int'(at - sent);
      cycles(4);
    end
    print_figure("issue_latency", latency, 6, 1);

    // a chain of dependent single-cycle ops in one sub-queue
    gap_local = 0;
    for (int p = 0; p < PORTS; p++) begin
      int first;
      first = model.next_id;
      send(make_op(p, LAT_ONE, 3, -1, tag_of(10 + p * 10)));
      for (int i = 1; i < 8; i++) send(make_op(p, LAT_ONE, tag_of(10 + p * 10 + i - 1), 4, tag_of(10 + p * 10 + i)));
      wait_sent();
      wait_issue(first + 7, at);
      for (int i = 1; i < 8; i++) begin
        if (model.ops.exists(first + i) && model.ops.exists(first + i - 1)) begin
          int gap;
          gap = int'(model.ops[first + i].issued - model.ops[first + i - 1].issued);
          if (gap > gap_local) gap_local = gap;
        end
      end
      cycles(4);
    end
    print_figure("dep_gap_local", gap_local, 1, 1);

    // the same chain hopping between sub-queues
    gap_remote = 0;
    for (int r = 0; r < 3; r++) begin
      int first;
      first = model.next_id;
      send(make_op(r, LAT_ONE, 5, -1, tag_of(60 + r * 10)));
      for (int i = 1; i < 8; i++) send(make_op((r + i * (r + 1)) % PORTS, LAT_ONE, tag_of(60 + r * 10 + i - 1), -1, tag_of(60 + r * 10 + i)));
      wait_sent();
      wait_issue(first + 7, at);
      for (int i = 1; i < 8; i++) begin
        int gap;
        gap = int'(model.ops[first + i].issued - model.ops[first + i - 1].issued);
        if (model.ops[first + i].port != model.ops[first + i - 1].port && gap > gap_remote) gap_remote = gap;
        if (model.ops[first + i].port == model.ops[first + i - 1].port && gap > gap_local) gap_local = gap;
      end
      cycles(4);
    end
    print_figure("dep_gap_remote", gap_remote, 2, 1);

    // multi-cycle producers: each consumer waits exactly its producer's latency
    for (int lat = 1; lat <= 2; lat++) begin
      int first;
      first = model.next_id;
      send(make_op(1, 2'(lat), 6, -1, tag_of(100 + lat * 10)));
      send(make_op(1, LAT_ONE, tag_of(100 + lat * 10), -1, tag_of(101 + lat * 10)));
      send(make_op(3, LAT_ONE, tag_of(100 + lat * 10), -1, tag_of(102 + lat * 10)));
      wait_sent();
      wait_issue(first + 2, at);
      wait_issue(first + 1, previous);
      if (model.ops[first + 1].issued - model.ops[first].issued != lat + 1) fail($sformatf("local consumer of a class %0d op issued %0d cycles after it", lat, model.ops[first + 1].issued - model.ops[first].issued));
      if (model.ops[first + 2].issued - model.ops[first].issued != lat + 2) fail($sformatf("remote consumer of a class %0d op issued %0d cycles after it", lat, model.ops[first + 2].issued - model.ops[first].issued));
      cycles(4);
    end

    // a three-cycle op booked ahead of two single-cycle ops that would collide with it
    begin
      int first;
      first = model.next_id;
      send(make_op(2, LAT_THREE, 7, -1, tag_of(130)));
      send(make_op(2, LAT_ONE, 8, -1, tag_of(131)));
      send(make_op(2, LAT_ONE, 9, -1, tag_of(132)));
      send(make_op(2, LAT_ONE, tag_of(130), -1, tag_of(133)));
      wait_sent();
      wait_issue(first + 3, at);
      cycles(6);
    end

    // ready ops of every class on every port, all competing for the grant buses
    rename.enabled = 1;
    rename.multi_percent = 60;
    rename.dep_percent = 50;
    rename.load_percent = 10;
    rename.store_percent = 10;
    cycles(500);
    quiesce(1000);
    check_idle_registers();
  endtask

  // fill the buffer behind one missed load, then drain it
  task automatic fill_buffer(int load_tag, int per_port, bit ckpt, output int first, output int last);
    first = model.next_id;
    for (int i = 0; i < per_port; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        op_spec_t s;
        s = in_ckpt(make_op(p, LAT_ONE, load_tag, 10 + p, -1), ckpt);
        send(s);
      end
    end
    last = model.next_id + rename.directed.size() - 1;
  endtask

  task automatic wait_deferred(int count, int limit);
    int waited;
    waited = 0;
    while (waited < limit && (execution.deferrals_sent < count)) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic miss_and_drain(int limit, output longint miss_cycle);
    int waited;
    execution.release_clean();
    cycles(6);
    retire.directed_miss = 1;
    cycles(1);
    miss_cycle = model.miss_cycles[$];
    waited = 0;
    while (waited < limit && model.deferred_ops() > 0) begin
      cycles(1);
      waited++;
    end
  endtask

  // A deferral at the pins in cycle d is written at the end of d + 1. The read
  // of its slot is requested in d + 1 at the earliest, so that the macro reads
  // after the write, and the registered look-up then makes the filled entry
  // look up its tags in d + 4. A load lane at the pins in cycle c sits in the
  // load pin registers in c + 1, which the scoreboard takes in at the end of
  // that cycle. The first holds only for a lone deferral into an empty bank
  // pair and re-insertion queue.
  localparam int DEFER_TO_LOOK_UP = 4;
  localparam int LOAD_PIN_LAG = 1;

  // A lone op deferred while its drain already runs, with its source clean
  // long before, re-issues at d + 4 + 1 + 3. That places the look-up cycle
  // that the next case aims at.
  task automatic reinsert_look_up_cycle();
    int load_id;
    int op;
    longint at;
    longint miss_cycle;
    int gap;
    missed_load(0, 175, 0, load_id);
    execution.defer_delay_min = 12;
    execution.defer_delay_max = 12;
    op = model.next_id;
    send(make_op(1, LAT_ONE, 175, 12, -1));
    wait_sent();
    wait_issue(op, at);
    execution.defer_delay_min = 2;
    execution.defer_delay_max = 5;
    execution.release_clean();
    while (model.cycle < at + 7) cycles(1);
    retire.directed_miss = 1;
    cycles(1);
    miss_cycle = model.miss_cycles[$];
    cycles(30);
    if (model.ops[op].deferred_at <= miss_cycle + MISS_UPDATE) fail("bench: the lone deferral came before the miss-return update");
    else if (model.ops[op].state != OP_DONE) fail("a lone deferral in a running drain was not re-inserted");
    else begin
      gap = int'(model.ops[op].reissued - model.ops[op].deferred_at);
      if (gap != DEFER_TO_LOOK_UP + 1 + SELECT_TO_ISSUE) fail($sformatf("a lone deferral in a running drain re-issued %0d cycles after the pins, expected %0d", gap, DEFER_TO_LOOK_UP + 1 + SELECT_TO_ISSUE));
      $display("lone deferral at the pins in cycle %0d, re-issued in cycle %0d, look-up in cycle d + %0d", model.ops[op].deferred_at, model.ops[op].reissued, gap - 1 - SELECT_TO_ISSUE);
    end
    quiesce(500);
  endtask

  // Re-insertion look-up in the load-return cycle. Op x waits for load a and
  // captures a clean second source. Op y waits for a and b. Both are selected
  // poisoned and deferred, and the clean returns of a and b are placed so that
  // they sit in the load pin registers in exactly the cycle in which x and y
  // look up their tags, while the scoreboard still holds the load poison.
  // ret_miss follows one cycle later. The plusarg load_return_shift moves the
  // clean returns, and the case then fails.
  task automatic reinsert_in_load_return_cycle(int shift);
    int load_a;
    int load_b;
    int ops [2];
    int ports [2];
    bit scheduled [2];
    longint look_up [2];
    longint clean_at;
    longint miss_cycle;
    int waited;
    missed_load(0, 176, 0, load_a);
    missed_load(3, 177, 0, load_b);
    ports = '{1, 2};
    ops[0] = model.next_id;
    send(make_op(ports[0], LAT_ONE, 176, 13, 178));
    ops[1] = model.next_id + 1;
    send(make_op(ports[1], LAT_ONE, 176, 177, 179));
    wait_sent();

    // each clean return goes out as soon as the deferral it aims at is seen
    scheduled = '{0, 0};
    look_up = '{-1, -1};
    waited = 0;
    while (!(scheduled[0] && scheduled[1]) && waited < 60) begin
      cycles(1);
      waited++;
      for (int k = 0; k < 2; k++) begin
        if (scheduled[k] || model.ops[ops[k]].state != OP_DEFERRED) continue;
        scheduled[k] = 1;
        look_up[k] = model.ops[ops[k]].deferred_at + DEFER_TO_LOOK_UP;
        if (model.buffer_ops[ports[k]].size() != 1 || model.poisoned_ops[ports[k]].size() != 0)
          fail($sformatf("bench: bank pair %0d was not empty for the look-up case", ports[k]));
        clean_at = look_up[k] - LOAD_PIN_LAG + shift;
        if (clean_at < model.cycle) clean_at = model.cycle;
        if (k == 0 && !execution.release_clean_at(load_a, clean_at)) fail("bench: the clean return of load a was not held");
        if (k == 1 && !execution.release_clean_at(load_b, clean_at)) fail("bench: the clean return of load b was not held");
      end
    end
    if (!(scheduled[0] && scheduled[1])) begin
      fail("the ops of the look-up case were not deferred");
      return;
    end
    if (model.ops[ops[0]].defer_word[FW_KIND_LSB +: 2] != KIND_VALUE || model.ops[ops[1]].defer_word[FW_KIND_LSB +: 2] != KIND_TAG)
      fail("bench: the look-up case did not defer a captured value and a second tag");

    // ret_miss one cycle after the last clean return
    while (execution.outstanding_misses() > 0 && waited < 80) begin
      cycles(1);
      waited++;
    end
    retire.directed_miss = 1;
    cycles(1);
    miss_cycle = model.miss_cycles[$];

    // the look-up of x (tag a) and of y (tag b) against the cycle in the pin registers
    for (int k = 0; k < 2; k++) begin
      int tag;
      longint at_pins;
      tag = (k == 0) ? 176 : 177;
      at_pins = execution.returned_at[tag];
      if (look_up[k] != at_pins + LOAD_PIN_LAG)
        fail($sformatf("op %0d looks up tag %0d in cycle %0d, but its clean return is in the load pin registers in cycle %0d", ops[k], tag, look_up[k], at_pins + LOAD_PIN_LAG));
      else
        $display("re-insertion look-up of op %0d in cycle %0d coincides with the clean return of tag %0d in the load pin registers (at the pins in cycle %0d, ret_miss in %0d)",
                 ops[k], look_up[k], tag, at_pins, miss_cycle);
    end

    // both re-issue at once, clean, with their operand rebuilt
    cycles(REINSERT_SELECT + SELECT_TO_ISSUE + 10);
    for (int k = 0; k < 2; k++) begin
      if (model.ops[ops[k]].state != OP_DONE) fail($sformatf("op %0d looked up in the load-return cycle was not re-inserted", ops[k]));
      else if (model.ops[ops[k]].reissued != miss_cycle + REINSERT_SELECT + SELECT_TO_ISSUE)
        fail($sformatf("op %0d looked up in the load-return cycle re-issued in cycle %0d, expected %0d", ops[k], model.ops[ops[k]].reissued, miss_cycle + REINSERT_SELECT + SELECT_TO_ISSUE));
    end
    quiesce(500);
  endtask

  function automatic string cycle_name(int offset);
    if (offset == 0) return "U";
    return $sformatf("U %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // A producer on port 1 with a load-poisoned source of a miss that this
  // ret_miss does not report is selected poisoned in cycle U + select_offset,
  // woken there by a load return. Its consumer is at the pins in cycle
  // U + consumer_offset, so its dispatch look-up sees the producer's poisoned
  // broadcast, or the cycle in which that broadcast was cancelled. The
  // consumer must not issue before the producer's clean re-issue.
  task automatic update_cycle_case(bit [1:0] producer_class, int select_offset, int consumer_port, int consumer_offset, int base_tag);
    int outstanding;
    int waker;
    int producer;
    int consumer;
    longint at;
    longint miss_cycle;
    missed_load(3, base_tag, 0, outstanding);
    execution.load_delay_min = 20;
    execution.load_delay_max = 20;
    waker = model.next_id;
    send(make_op(0, LAT_LOAD, 6, -1, base_tag + 1));
    producer = waker + 1;
    send(make_op(1, producer_class, base_tag, base_tag + 1, base_tag + 2));
    wait_sent();
    wait_issue(waker, at);
    execution.load_delay_min = 2;
    execution.load_delay_max = 5;
    while (model.cycle < at + 20 - select_offset) cycles(1);
    retire.allow_outstanding = 1;
    retire.directed_miss = 1;
    while (model.cycle < at + 20 - select_offset + MISS_UPDATE + consumer_offset) cycles(1);
    consumer = model.next_id;
    send(make_op(consumer_port, LAT_ONE, base_tag + 2, 5, base_tag + 3));
    wait_sent();
    retire.allow_outstanding = 0;
    miss_cycle = model.miss_cycles[$];
    if (model.ops[consumer].dispatched != miss_cycle + MISS_UPDATE + consumer_offset)
      fail($sformatf("bench: the consumer was at the pins in cycle %0d, not in cycle %s", model.ops[consumer].dispatched, cycle_name(consumer_offset)));
    wait_issue(producer, at);
    if (model.ops[producer].selected != miss_cycle + MISS_UPDATE + select_offset)
      fail($sformatf("bench: the producer was selected in cycle %0d, not in cycle %s", model.ops[producer].selected, cycle_name(select_offset)));
    if (!model.ops[producer].poison) fail("bench: the producer was not selected poisoned");
    // The drain of U re-inserts the producer, which re-defers because its load
    // is still out, and the consumer may follow it poisoned. Both finish at the
    // ret_miss after the clean return.
    cycles(30);
    if (model.ops[consumer].issued >= 0 && !model.ops[consumer].poison) fail($sformatf("a consumer at the pins in cycle %s issued clean before the clean re-issue of its producer selected poisoned in %s", cycle_name(consumer_offset), cycle_name(select_offset)));
    if (model.ops[producer].issue_count < 2) fail($sformatf("a producer selected poisoned in cycle %s was not taken into the drain", cycle_name(select_offset)));
    execution.release_clean_of(outstanding);
    cycles(8);
    retire.directed_miss = 1;
    cycles(40);
    if (model.ops[producer].state != OP_DONE) fail($sformatf("a producer selected poisoned in cycle %s did not finish after the second ret_miss", cycle_name(select_offset)));
    if (model.ops[consumer].state != OP_DONE) fail($sformatf("a consumer at the pins in cycle %s did not finish clean", cycle_name(consumer_offset)));
    quiesce(500);
  endtask

  // Every bank pair filled with SLOTS ops that all wake at the miss return,
  // then drained. Each op writes a destination, so that its re-issue books its
  // grant bus like any other select. The buffer keeps the order of the first
  // selects, and a sub-queue passes over an op masked by a booking, so the
  // groups of three class 0 ops and three class 2 ops are sent one group every
  // eight cycles, which is as fast as the sub-queue selects them in order.
  // Each group starts with its class 0 ops, so that the last group (four ops,
  // as 256 is not a multiple of six) ends with two selects back to back. The
  // random mix of classes 0 to 2 (no loads, whose clean returns could meet on
  // the two lanes with the reused destination tags) is sent at full rate with
  // 24 more ops a port that write nothing, so that the selects run back to back
  // until the bank pair is full. A lone last select never finds the two free
  // slots that the buffer space rule asks for.
  task automatic mixed_drain(string pattern, int load_tag, output int drain, output int latency);
    int load_id;
    int first;
    int last;
    int sent_before;
    longint miss_cycle;
    longint last_reissue;
    biq_rng mix;
    mix = new(64'd6);
    missed_load(0, load_tag, 0, load_id);
    sent_before = execution.deferrals_sent;
    first = model.next_id;
    if (pattern == "groups") begin
      for (int group = 0; group < (SLOTS + 5) / 6; group++) begin
        for (int i = group * 6; i < group * 6 + 6 && i < SLOTS; i++) begin
          for (int p = 0; p < PORTS; p++) send(make_op(p, (i % 6 < 3) ? LAT_ONE : LAT_THREE, load_tag, 10 + p, 64 + (i * PORTS + p) % 96));
        end
        wait_sent();
        cycles(2);
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int p = 0; p < PORTS; p++) send(make_op(p, 2'(mix.below(3)), load_tag, 10 + p, 64 + (i * PORTS + p) % 96));
      end
      // The extra ops wait in the sub-queue once the pair is full, so they
      // must fit it with room to spare (24 at 29 entries, 11 at 16).
      for (int i = 0; i < ENTRIES - 5; i++) begin
        for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, load_tag, 10 + p, -1));
      end
    end
    last = first + SLOTS * PORTS - 1;
    wait_sent();

    // The destinations are reused and still on rename's free list, so random
    // traffic later must not take them as sources.
    for (int t = 64; t < 160; t++) repeat (4) rename.forget_tag(t);
    wait_deferred(sent_before + PORTS * SLOTS, 3000);
    cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (model.buffer_ops[p].size() != SLOTS) fail($sformatf("bench: bank pair %0d holds %0d ops before the %s drain", p, model.buffer_ops[p].size(), pattern));
      if (pattern == "groups") begin
        foreach (model.buffer_ops[p][k]) begin
          if (model.ops[model.buffer_ops[p][k]].lat != ((k % 6 < 3) ? LAT_ONE : LAT_THREE)) begin
            fail($sformatf("bench: slot %0d of bank pair %0d holds a class %0d op out of the group order", k, p, model.ops[model.buffer_ops[p][k]].lat));
            break;
          end
        end
      end
    end
    model.first_reissue = -1;
    miss_and_drain(2000, miss_cycle);
    latency = int'(model.first_reissue - miss_cycle);
    last_reissue = -1;
    for (int id = first; id <= last; id++) begin
      if (model.ops.exists(id) && model.ops[id].reissued > last_reissue) last_reissue = model.ops[id].reissued;
    end
    drain = int'(last_reissue - miss_cycle);
    begin
      string line;
      line = "";
      for (int i = 0; i < 12; i++) begin
        int id;
        id = first + i * PORTS;
        if (model.ops.exists(id)) line = {line, $sformatf(" %0d/c%0d", model.ops[id].reissued - miss_cycle, model.ops[id].lat)};
      end
      $display("%s drain, port 0, first twelve re-issues after ret_miss (cycle/class):%s", pattern, line);
    end
    if (model.deferred_ops() != 0) fail($sformatf("%0d ops left in the buffer after the %s drain", model.deferred_ops(), pattern));
    quiesce(2000);
  endtask

  // Two misses outstanding, and the later one returns first. Load b misses
  // and four ops a port are deferred behind it, then load a misses and four
  // more a port are deferred behind those. The ret_miss of a follows its
  // clean return while b is still outstanding. The ops of a must drain
  // without waiting for b, whose clean return is held for 100 cycles.
  localparam int OVERLAP_DEPENDENTS = 4;
  localparam int OVERLAP_HOLD = 100;

  task automatic overlapping_misses(output int latency);
    int load_b;
    int load_a;
    int b_first;
    int a_first;
    int sent_before;
    int late;
    longint miss_cycle;
    longint first_of_a;
    missed_load(0, 234, 0, load_b);
    sent_before = execution.deferrals_sent;
    b_first = model.next_id;
    for (int i = 0; i < OVERLAP_DEPENDENTS; i++) begin
      for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, 234, 10 + p, -1));
    end
    wait_sent();
    wait_deferred(sent_before + PORTS * OVERLAP_DEPENDENTS, 200);
    missed_load(1, 235, 0, load_a);
    a_first = model.next_id;
    for (int i = 0; i < OVERLAP_DEPENDENTS; i++) begin
      for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, 235, 10 + p, -1));
    end
    wait_sent();
    wait_deferred(sent_before + 2 * PORTS * OVERLAP_DEPENDENTS, 200);
    cycles(10);
    for (int id = b_first; id < a_first + PORTS * OVERLAP_DEPENDENTS; id++) begin
      if (id >= b_first + PORTS * OVERLAP_DEPENDENTS && id < a_first) continue;
      if (model.ops[id].state != OP_DEFERRED) fail($sformatf("bench: op %0d of the overlapping misses was not deferred (%s)", id, model.ops[id].state.name()));
    end

    // clean return of a, then its ret_miss
    void'(execution.release_clean_at(load_a, model.cycle + 2));
    cycles(4);
    model.first_reissue = -1;
    retire.allow_outstanding = 1;
    retire.directed_miss = 1;
    cycles(1);
    retire.allow_outstanding = 0;
    miss_cycle = model.miss_cycles[$];
    cycles(OVERLAP_HOLD);
    latency = (model.first_reissue < 0) ? -1 : int'(model.first_reissue - miss_cycle);
    $display("overlapping misses: ret_miss of the later load in cycle %0d, first re-inserted issue in cycle %0d", miss_cycle, model.first_reissue);
    late = 0;
    for (int id = a_first; id < a_first + PORTS * OVERLAP_DEPENDENTS; id++) begin
      if (model.ops[id].state != OP_DONE) begin
        late++;
        if (late == 1) fail($sformatf("op %0d of port %0d waits for the outstanding miss %0d cycles after the ret_miss that covers it (%s)", id, model.ops[id].port, OVERLAP_HOLD, model.ops[id].state.name()));
      end
    end
    if (late > 0) fail($sformatf("%0d of the %0d ops of the returned miss did not drain before the outstanding miss returned", late, PORTS * OVERLAP_DEPENDENTS));

    // clean return of b, then its own ret_miss
    execution.release_clean_of(load_b);
    cycles(6);
    retire.directed_miss = 1;
    cycles(60);
    if (latency < 0) latency = int'(model.first_reissue - miss_cycle);

    // The first re-inserted issue can be a dependent of the outstanding miss
    // going round poisoned; the returned miss's own dependents come later.
    first_of_a = -1;
    for (int id = a_first; id < a_first + PORTS * OVERLAP_DEPENDENTS; id++) begin
      if (model.ops[id].reissued > 0 && (first_of_a < 0 || model.ops[id].reissued < first_of_a)) first_of_a = model.ops[id].reissued;
    end
    if (first_of_a < 0) fail("no dependent of the returned miss issued");
    $display("FIGURE reinsert_latency_overlap_returned %0d", int'(first_of_a - miss_cycle));
    for (int p = 0; p < PORTS; p++) begin
      string line;
      line = $sformatf("overlapping misses, port %0d, re-issues after the ret_miss of a:", p);
      for (int i = 0; i < OVERLAP_DEPENDENTS; i++) line = {line, $sformatf(" b%0d", model.ops[b_first + i * PORTS + p].reissued - miss_cycle)};
      for (int i = 0; i < OVERLAP_DEPENDENTS; i++) line = {line, $sformatf(" a%0d", model.ops[a_first + i * PORTS + p].reissued - miss_cycle)};
      $display("%s", line);
    end
    for (int id = b_first; id < b_first + PORTS * OVERLAP_DEPENDENTS; id++) begin
      if (model.ops[id].state != OP_DONE) fail($sformatf("op %0d of the earlier miss did not finish after its ret_miss (%s)", id, model.ops[id].state.name()));
    end
    quiesce(500);
  endtask

  // Cleared slots ahead of the oldest live op. Bank pair 1 holds, in deferral
  // order, count ops of checkpoint 0 and behind them older ops of checkpoint
  // 1. Those are older in program order, but they wait for load l1, whose
  // miss lane comes only after the others were deferred. A restore of
  // checkpoint 0 alone in cycle r clears the first count slots, which is
  // legal because no op of checkpoint 1 is younger. The clean return of l1
  // is at the pins in r + 1 and ret_miss in m = r + 4, so the first op of
  // checkpoint 1 is the oldest of its pair and must issue in m + 5.
  task automatic restore_ahead_of_oldest(int count, int older, int load_tag, output int latency);
    int slow_load;
    int fast_load;
    int first_old;
    int first_young;
    int sent_before;
    longint at;
    longint restore_at;
    longint miss_cycle;

    // l1 of checkpoint 1 and its consumers, then l0 of checkpoint 0
    execution.miss_percent = 100;
    execution.hold_clean = 1;
    execution.load_delay_min = 4000;
    execution.load_delay_max = 4000;
    slow_load = model.next_id;
    send(in_ckpt(make_op(0, LAT_LOAD, 0, -1, load_tag), 1));
    first_old = slow_load + 1;
    for (int i = 0; i < older; i++) send(in_ckpt(make_op(1, LAT_ONE, load_tag, 10, -1), 1));
    wait_sent();
    wait_issue(slow_load, at);
    execution.load_delay_min = 2;
    execution.load_delay_max = 5;
    missed_load(0, load_tag + 1, 0, fast_load);

    // the younger ops are deferred first, then the miss lane of l1 frees the older ones
    sent_before = execution.deferrals_sent;
    first_young = model.next_id;
    for (int i = 0; i < count; i++) send(in_ckpt(make_op(1, LAT_ONE, load_tag + 1, 11, -1), 0));
    wait_sent();
    wait_deferred(sent_before + count, 1000);
    foreach (execution.loads[i]) if (execution.loads[i].id == slow_load && execution.loads[i].poison) execution.loads[i].due = model.cycle + 1;
    wait_deferred(sent_before + count + older, 200);
    cycles(10);
    if (model.buffer_ops[1].size() != count + older) fail($sformatf("bench: bank pair 1 holds %0d ops, not %0d", model.buffer_ops[1].size(), count + older));
    else begin
      for (int i = 0; i < count + older; i++) begin
        if (model.ops[model.buffer_ops[1][i]].ckpt != (i >= count)) begin
          fail($sformatf("bench: slot %0d of bank pair 1 holds an op of checkpoint %0d", i, model.ops[model.buffer_ops[1][i]].ckpt));
          break;
        end
      end
    end

    // restore in r, clean return of l1 in r + 1, ret_miss in r + 4
    restore_at = model.cycle;
    retire.directed_restore = 2'b01;
    cycles(1);
    if (!execution.release_clean_at(slow_load, restore_at + 1)) fail("bench: the clean return of l1 was not held");
    while (model.cycle < restore_at + 4) cycles(1);
    model.first_reissue = -1;
    retire.directed_miss = 1;
    cycles(1);
    miss_cycle = model.miss_cycles[$];
    if (model.restore_cycles[0].size() == 0 || model.restore_cycles[0][$] != restore_at || miss_cycle != restore_at + 4)
      fail($sformatf("bench: restore and ret_miss not at the pins in r and r + 4 (r = %0d, ret_miss in %0d)", restore_at, miss_cycle));
    while (model.cycle < miss_cycle + 12 + count) cycles(1);
    latency = (model.first_reissue < 0) ? 1000 : int'(model.first_reissue - miss_cycle);
    if (model.ops[first_old].reissued != miss_cycle + REINSERT_SELECT + SELECT_TO_ISSUE)
      fail($sformatf("%0d cleared slots ahead of the oldest op: it issued in m + %0d after a restore in m - 4, expected m + %0d", count, model.ops[first_old].reissued - miss_cycle, REINSERT_SELECT + SELECT_TO_ISSUE));
    $display("%0d cleared slots and %0d ops of checkpoint 1: restore in cycle %0d, ret_miss in %0d, first re-inserted issue in m + %0d", count, older, restore_at, miss_cycle, latency);
    quiesce(1000);
  endtask

  // An oldest entry that is not ready at the update, on the only bank pair
  // that holds ops. On port 0, P waits for load B, which stays out, and R
  // reads P's result. The ret_miss m1 of load A re-defers P in its update
  // cycle, so R waits and is rotated in m1 + 7, and its rotation covers the
  // pair again in m1 + 8. X, which also waits for B, is sent to be selected
  // in m1 + 3 while R waits, so that cover takes it in. Z reads X's result,
  // woken poisoned by X's broadcast, and is selected after the cover, so it
  // stays in the buffer while P, X and R go round again behind it. When B
  // returns, Z heads the pair with a grant-poisoned source, which the update
  // of m2 makes not ready. The run prints when the first re-inserted op and
  // the next op of the port issue, against m2.
  task automatic head_waits_at_update(output int first_gap, output int next_gap);
    int load_b;
    int load_a;
    int producer;
    int reader;
    int waiter;
    int head;
    int order [4];
    longint reissues [$];
    longint first_miss;
    longint second_miss;
    longint rotation;
    bit placed;
    execution.defer_delay_min = 3;
    execution.defer_delay_max = 3;
    missed_load(2, 252, 0, load_b);
    missed_load(3, 253, 0, load_a);
    producer = model.next_id;
    send(make_op(0, LAT_ONE, 252, 10, 254));
    reader = producer + 1;
    send(make_op(0, LAT_ONE, 254, 11, -1));
    wait_sent();
    cycles(20);
    if (model.ops[producer].state != OP_DEFERRED || model.ops[reader].state != OP_DEFERRED) fail("bench: P and R were not deferred");

    // m1 with B still out, X in m1 + 1 and Z in m1 + 8
    execution.release_clean_of(load_a);
    cycles(8);
    retire.allow_outstanding = 1;
    retire.directed_miss = 1;
    cycles(1);
    retire.allow_outstanding = 0;
    first_miss = model.miss_cycles[$];
    waiter = model.next_id;
    send(make_op(0, LAT_ONE, 252, 12, 255));
    while (model.cycle < first_miss + 8) cycles(1);
    head = model.next_id;
    send(make_op(0, LAT_ONE, 255, 13, -1));
    wait_sent();
    rotation = -1;
    for (int i = 0; i < 60; i++) begin
      cycles(1);
      if (issue_valid[0] && int'(issue_uop[31:0]) == reader && rotation < 0 && model.cycle - 1 > first_miss) rotation = model.cycle - 1 - SELECT_TO_ISSUE;
    end
    placed = model.ops[waiter].issued == first_miss + 3 + SELECT_TO_ISSUE && model.ops[head].issued > first_miss + 8 + SELECT_TO_ISSUE;
    order = '{head, producer, waiter, reader};
    if (model.buffer_ops[0].size() != 4) placed = 0;
    else foreach (order[i]) if (model.buffer_ops[0][i] != order[i]) placed = 0;
    if (!placed) begin
      string held;
      held = "";
      foreach (model.buffer_ops[0][i]) held = {held, $sformatf(" %0d", model.buffer_ops[0][i])};
      fail($sformatf("bench: pair 0 holds ops%s, not Z, P, X and R (%0d %0d %0d %0d), X selected in m1 + %0d, Z in m1 + %0d",
                     held, head, producer, waiter, reader, model.ops[waiter].issued - SELECT_TO_ISSUE - first_miss, model.ops[head].issued - SELECT_TO_ISSUE - first_miss));
    end

    // B returns, then m2
    execution.release_clean_of(load_b);
    cycles(8);
    retire.directed_miss = 1;
    cycles(1);
    second_miss = model.miss_cycles[$];
    while (model.cycle < second_miss + 30) begin
      cycles(1);
      if (issue_valid[0]) reissues.push_back(model.cycle - 1);
    end
    first_gap = (reissues.size() > 0) ? int'(reissues[0] - second_miss) : -1;
    next_gap = (reissues.size() > 1) ? int'(reissues[1] - second_miss) : -1;
    $display("head not ready at the update: R rotated in m1 + %0d, X selected in m1 + %0d, Z in m1 + %0d, first re-inserted issues in m2 + %0d and m2 + %0d",
             rotation - first_miss, model.ops[waiter].issued - SELECT_TO_ISSUE - first_miss, model.ops[head].issued - SELECT_TO_ISSUE - first_miss, first_gap, next_gap);
    execution.defer_delay_min = 2;
    execution.defer_delay_max = 5;
    quiesce(500);
  endtask

  task automatic test_defer();
    int load_id;
    int first;
    int last;
    int held [PORTS];
    longint miss_cycle;
    int sent_before;
    int drain_single;
    int drain_groups;
    int drain_random;
    int latency_single;
    int latency_groups;
    int latency_random;
    int latency_overlap;
    int latency_restore;
    int latency;
    int rotation_first;
    int rotation_next;
    int latency_group;
    power_on();

    // Bank pair 1 starts at slot 0 after reset, so a restore that clears its
    // first 50 slots leaves the first live slot at the third place of group 3,
    // with the fourth live too. The group's find-first must take the lower.
    restore_ahead_of_oldest(50, 2, 244, latency_group);

    // the directed cases below read back ops long after they finished
    keep_finished = 1;

    // every slot of every bank pair, single class
    missed_load(0, 200, 0, load_id);
    sent_before = execution.deferrals_sent;
    fill_buffer(200, 300, 0, first, last);
    wait_deferred(sent_before + 4 * 256, 3000);
    cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      held[p] = model.buffer_ops[p].size();
      $display("bank pair %0d holds %0d deferred ops", p, held[p]);
      if (held[p] < SLOTS) fail($sformatf("bank pair %0d filled to %0d of %0d slots", p, held[p], SLOTS));
    end
    model.first_reissue = -1;
    miss_and_drain(2000, miss_cycle);
    if (model.first_reissue < 0) fail("no op was re-inserted");
    latency_single = int'(model.first_reissue - miss_cycle);
    begin
      longint last_reissue;
      last_reissue = -1;
      for (int id = first; id <= last; id++) begin
        if (model.ops.exists(id) && model.ops[id].reissued > 0 && model.ops[id].deferred_at < miss_cycle && model.ops[id].reissued > last_reissue) last_reissue = model.ops[id].reissued;
      end
      drain_single = int'(last_reissue - miss_cycle);
    end
    quiesce(2000);

    // mixed latency classes, which book their grant buses
    mixed_drain("groups", 232, drain_groups, latency_groups);
    mixed_drain("random", 233, drain_random, latency_random);

    // drain while rename holds every credit
    missed_load(1, 201, 0, load_id);
    sent_before = execution.deferrals_sent;
    fill_buffer(201, 24, 0, first, last);
    wait_sent();
    wait_deferred(sent_before + 96, 500);
    cycles(20);
    for (int p = 0; p < PORTS; p++) if (rename.total_credits(p) != ENTRIES) fail($sformatf("port %0d: rename holds %0d credits before the drain", p, rename.total_credits(p)));
    miss_and_drain(600, miss_cycle);
    if (model.deferred_ops() != 0) fail($sformatf("%0d ops left in the buffer with every credit at rename", model.deferred_ops()));
    quiesce(1000);

    // drain under a dispatch stream of four ready ops a cycle
    missed_load(2, 202, 0, load_id);
    sent_before = execution.deferrals_sent;
    fill_buffer(202, 50, 0, first, last);
    wait_sent();
    wait_deferred(sent_before + 200, 800);
    rename.enabled = 1;
    rename.dep_percent = 0;
    miss_and_drain(800, miss_cycle);
    if (model.deferred_ops() != 0) fail($sformatf("%0d ops left in the buffer under a dispatch stream", model.deferred_ops()));
    rename.enabled = 0;
    quiesce(1000);

    // two missed sources: the second returns first, well before the miss return
    begin
      int load2;
      int x;
      missed_load(0, 203, 0, load_id);
      missed_load(1, 204, 0, load2);
      x = model.next_id;
      send(make_op(2, LAT_ONE, 203, 204, 205));
      send(make_op(3, LAT_ONE, 205, 11, 206));
      wait_sent();
      cycles(20);
      if (model.ops[x].state != OP_DEFERRED) fail("the op with two missed sources was not deferred");
      if (model.ops[x].defer_word[FW_KIND_LSB +: 2] != KIND_TAG) fail("bench: two missed sources not sent as a second tag");
      execution.release_clean();
      cycles(40);
      retire.directed_miss = 1;
      cycles(60);
      if (model.ops[x].state != OP_DONE) fail("the op with two missed sources was not re-inserted");
      quiesce(500);
    end

    // a store whose base was poisoned keeps its offset and captures its data
    begin
      int store;
      missed_load(3, 207, 0, load_id);
      store = model.next_id;
      send(make_op(3, LAT_ONE, 207, 12, -1));
      wait_sent();
      cycles(20);
      if (model.ops[store].state != OP_DEFERRED) fail("the store was not deferred");
      execution.release_clean();
      cycles(10);
      retire.directed_miss = 1;
      cycles(40);
      if (model.ops[store].state != OP_DONE) fail("the store was not re-inserted");
      quiesce(500);
    end

    // A load whose address source missed issues poisoned and broadcasts its
    // destination poisoned, so its consumer is deferred too and waits for the
    // re-inserted load's return on a load lane.
    begin
      int load;
      int consumer;
      missed_load(0, 208, 0, load_id);
      load = model.next_id;
      send(make_op(1, LAT_LOAD, 208, -1, 209));
      consumer = model.next_id + 1;
      send(make_op(2, LAT_ONE, 209, 11, 213));
      wait_sent();
      cycles(20);
      if (model.ops[load].state != OP_DEFERRED) fail("the load with a poisoned address was not deferred");
      if (model.ops[consumer].state != OP_DEFERRED) fail("the consumer of a poisoned load was not deferred");
      execution.release_clean();
      cycles(10);
      retire.directed_miss = 1;
      cycles(60);
      if (model.ops[load].state != OP_DONE || model.ops[consumer].state != OP_DONE) fail("the poisoned load or its consumer was not re-inserted");
      quiesce(500);
    end

    // A consumer dispatched after the miss-return update, whose producer
    // issued poisoned and waits in the buffer behind 40 ops. The update makes
    // the producer's tag not ready again, so the consumer waits for the
    // re-inserted producer instead of issuing poisoned. The producer writes
    // tag 8, and the consumer reads it.
    begin
      int producer;
      int consumer;
      missed_load(0, 242, 0, load_id);
      for (int i = 0; i < 40; i++) send(make_op(1, LAT_ONE, 242, 11, -1));
      producer = model.next_id;
      send(make_op(1, LAT_ONE, 242, 11, 8));
      wait_sent();
      cycles(60);
      if (model.ops[producer].state != OP_DEFERRED) fail("bench: the producer behind 40 ops was not deferred");
      execution.release_clean();
      cycles(6);
      retire.directed_miss = 1;
      cycles(3);
      consumer = model.next_id;
      send(make_op(2, LAT_ONE, 8, 12, -1));
      wait_sent();
      cycles(80);
      if (model.ops[consumer].state != OP_DONE || model.ops[consumer].issued <= model.ops[producer].reissued)
        fail("a consumer dispatched after the update issued before its re-inserted producer");
      quiesce(500);
    end

    // A second ret_miss during a drain extends it to the ops issued poisoned up
    // to five cycles after it, and ops issued poisoned later wait for the next
    // one. Ports 0 and 1 hold long drains, so ports 2 and 3 are free to issue
    // new poisoned ops while they run.
    begin
      int second_first;
      int third_first;
      int still_deferred;
      missed_load(0, 196, 0, load_id);
      sent_before = execution.deferrals_sent;
      first = model.next_id;
      for (int i = 0; i < 150; i++) begin
        for (int p = 0; p < PORTS; p++) if (p < 2 || i < 10) send(make_op(p, LAT_ONE, 196, 10 + p, -1));
      end
      wait_sent();
      wait_deferred(sent_before + 320, 1000);
      cycles(10);
      miss_and_drain(0, miss_cycle);
      cycles(20);
      missed_load(2, 197, 0, load_id);
      second_first = model.next_id;
      for (int i = 0; i < 5; i++) begin
        send(make_op(2, LAT_ONE, 197, 12, -1));
        send(make_op(3, LAT_ONE, 197, 13, -1));
      end
      wait_sent();
      cycles(12);
      still_deferred = 0;
      for (int id = first; id < second_first; id++) if (model.ops.exists(id) && model.ops[id].state == OP_DEFERRED) still_deferred++;
      if (still_deferred == 0) fail("bench: the first drain ended before the second ret_miss");
      miss_and_drain(0, miss_cycle);
      cycles(10);
      missed_load(3, 198, 0, load_id);
      third_first = model.next_id;
      send(make_op(2, LAT_ONE, 198, 12, -1));
      send(make_op(3, LAT_ONE, 198, 13, -1));
      wait_sent();
      cycles(250);
      for (int id = first; id < second_first + 10; id++) begin
        if (model.ops.exists(id) && model.ops[id].state != OP_DONE) fail($sformatf("op %0d of the first two misses did not finish (%s)", id, model.ops[id].state.name()));
      end
      for (int id = third_first; id < third_first + 2; id++) begin
        if (model.ops[id].state != OP_DEFERRED) fail($sformatf("op %0d issued after the second miss return left the buffer (%s)", id, model.ops[id].state.name()));
      end
      miss_and_drain(500, miss_cycle);
      quiesce(500);
    end

    // Rules found by model checking. A clean load return wakes a load-poisoned
    // source clean, so an op that waits for another source issues clean.
    begin
      int slow;
      int waiter;
      longint at;
      missed_load(0, 180, 0, load_id);
      execution.load_delay_min = 20;
      execution.load_delay_max = 20;
      slow = model.next_id;
      send(make_op(1, LAT_LOAD, 1, -1, 181));
      wait_sent();
      wait_issue(slow, at);
      execution.load_delay_min = 2;
      execution.load_delay_max = 5;
      waiter = model.next_id;
      send(make_op(2, LAT_ONE, 180, 181, 182));
      wait_sent();
      execution.release_clean();
      wait_issue(waiter, at);
      if (model.ops[waiter].poison) fail("an op issued poisoned after the clean return of its load-poisoned source");
      quiesce(500);
    end

    // The miss-return update cancels the poisoned broadcasts still to come,
    // and the drain takes in an op selected poisoned in cycle U itself. A class
    // 2 op has a source that a load return wakes in cycle U, and a
    // load-poisoned one of a miss that this ret_miss does not report, so it is
    // selected poisoned in U. Its consumer must wait for its clean re-issue.
    begin
      int outstanding;
      int waker;
      int producer;
      int consumer;
      longint at;
      missed_load(3, 184, 0, outstanding);
      execution.load_delay_min = 20;
      execution.load_delay_max = 20;
      waker = model.next_id;
      send(make_op(0, LAT_LOAD, 6, -1, 185));
      producer = waker + 1;
      send(make_op(1, LAT_THREE, 184, 185, 186));
      consumer = waker + 2;
      send(make_op(2, LAT_ONE, 186, 5, 187));
      wait_sent();
      wait_issue(waker, at);
      execution.load_delay_min = 2;
      execution.load_delay_max = 5;
      while (model.cycle < at + 20) cycles(1);
      retire.allow_outstanding = 1;
      retire.directed_miss = 1;
      cycles(1);
      miss_cycle = model.miss_cycles[$];
      retire.allow_outstanding = 0;
      wait_issue(producer, at);
      if (model.ops[producer].selected != miss_cycle + MISS_UPDATE) fail($sformatf("bench: the class 2 op was selected in cycle %0d, not in cycle U %0d", model.ops[producer].selected, miss_cycle + MISS_UPDATE));
      if (!model.ops[producer].poison) fail("bench: the class 2 op was not selected poisoned");
      cycles(30);
      if (model.ops[consumer].issued >= 0 && !model.ops[consumer].poison) fail("the consumer of an op selected poisoned in cycle U issued clean before the clean re-issue of its producer");
      if (model.ops[producer].issue_count < 2) fail("an op selected poisoned in cycle U was not taken into the drain");
      execution.release_clean_of(outstanding);
      cycles(8);
      retire.directed_miss = 1;
      cycles(40);
      if (model.ops[producer].state != OP_DONE) fail("an op selected poisoned in cycle U did not finish after the second ret_miss");
      if (model.ops[consumer].state != OP_DONE) fail("the consumer of an op selected poisoned in cycle U did not finish clean");
      quiesce(500);
    end

    // stranded consumer: consumers of a deferred result dispatched around the miss return
    begin
      int producer;
      int consumers [6];
      missed_load(0, 17, 0, load_id);
      producer = model.next_id;
      send(make_op(0, LAT_ONE, 17, 5, 40));
      wait_sent();
      cycles(15);
      execution.release_clean();
      cycles(10);
      retire.directed_miss = 1;
      for (int i = 0; i < 6; i++) begin
        consumers[i] = model.next_id;
        send(make_op(1 + i % 3, LAT_ONE, 40, 6, 41 + i));
        cycles(1);
      end
      cycles(300);
      if (model.deferred_ops() != 0) fail($sformatf("stranded consumer: %0d ops left in the buffer after the drain", model.deferred_ops()));
      for (int i = 0; i < 6; i++) if (model.ops.exists(consumers[i]) && model.ops[consumers[i]].state != OP_DONE) fail($sformatf("stranded consumer: op %0d did not finish", consumers[i]));
      quiesce(500);
    end

    // re-insertion look-up in the load-return cycle
    begin
      int shift;
      if (!$value$plusargs("load_return_shift=%d", shift)) shift = 0;
      reinsert_look_up_cycle();
      reinsert_in_load_return_cycle(shift);
    end

    // poisoned broadcast after the miss return, and dispatch in the update cycle
    update_cycle_case(LAT_LOAD, 0, 2, 0, 188);
    update_cycle_case(LAT_ONE, -1, 1, -1, 192);
    update_cycle_case(LAT_ONE, -1, 2, -1, 164);

    overlapping_misses(latency_overlap);

    // Cleared slots ahead of the oldest live op, and a head that waits at the
    // update. Nothing below reads the ops that finished before, and the model
    // steps faster without them.
    model.forget_finished();
    restore_ahead_of_oldest(8, 4, 246, latency_restore);
    restore_ahead_of_oldest(60, 1, 248, latency);
    if (latency > latency_restore) latency_restore = latency;
    restore_ahead_of_oldest(200, 2, 250, latency);
    if (latency > latency_restore) latency_restore = latency;
    if (latency_group > latency_restore) latency_restore = latency_group;
    head_waits_at_update(rotation_first, rotation_next);

    // each pattern on its own line, then the worst, which is judged
    $display("FIGURE drain_cycles_single %0d", drain_single);
    $display("FIGURE drain_cycles_groups %0d", drain_groups);
    $display("FIGURE drain_cycles_random %0d", drain_random);
    print_figure("drain_cycles", (drain_single > drain_groups) ? ((drain_single > drain_random) ? drain_single : drain_random) : ((drain_groups > drain_random) ? drain_groups : drain_random), 270, 1);
    if (latency_groups > latency_single) latency_single = latency_groups;
    if (latency_random > latency_single) latency_single = latency_random;
    $display("FIGURE reinsert_latency_single %0d", latency_single);
    $display("FIGURE reinsert_latency_overlap %0d", latency_overlap);
    $display("FIGURE reinsert_latency_restore %0d", latency_restore);
    if (latency_overlap > latency_single) latency_single = latency_overlap;
    if (latency_restore > latency_single) latency_single = latency_restore;
    print_figure("reinsert_latency", latency_single, 7, 1);

    // A head that is not ready at the update misses the requirement by design
    // (specification, section Drain and re-insertion), so this is reported
    // and not judged.
    $display("FIGURE reinsert_latency_waiting_head %0d", rotation_first);
    $display("FIGURE reinsert_latency_waiting_head_next %0d", rotation_next);
    check_idle_registers();
  endtask

  // Ops of checkpoint 1 on every port are selected in cycles 0 and 1 of a
  // restore's application (early and late), and a load of checkpoint 1 is in
  // flight. Their destination tags go at once to slow producers of checkpoint
  // 0, so any broadcast of a cancelled op would wake the new consumers early.
  task automatic restore_with_reused_tags(int early_class, int late_class, int base_tag);
    int slow_load;
    int reused [$];
    int first_producer;
    longint at;
    execution.load_delay_min = 40;
    execution.load_delay_max = 40;
    slow_load = model.next_id;
    send(in_ckpt(make_op(0, LAT_LOAD, 1, -1, base_tag), 0));
    send(in_ckpt(make_op(1, LAT_LOAD, 2, -1, base_tag + 1), 1));
    wait_sent();
    wait_issue(slow_load, at);
    cycles(4);
    if (early_class >= 0) begin
      for (int p = 0; p < PORTS; p++) begin
        send(in_ckpt(make_op(p, 2'(early_class), 2, 3, base_tag + 2 + p), 1));
        reused.push_back(base_tag + 2 + p);
      end
    end
    cycles(1);
    for (int p = 0; p < PORTS; p++) begin
      send(in_ckpt(make_op(p, 2'(late_class), 2, 3, base_tag + 6 + p), 1));
      reused.push_back(base_tag + 6 + p);
    end
    cycles(1);
    retire.directed_restore = 2'b10;
    reused.push_back(base_tag + 1);
    first_producer = model.next_id;
    foreach (reused[i]) send(in_ckpt(make_op(i % PORTS, LAT_ONE, base_tag, -1, reused[i]), 0));
    foreach (reused[i]) send(in_ckpt(make_op((i + 1) % PORTS, LAT_ONE, reused[i], 4, -1), 0));
    wait_sent();
    cycles(15);
    foreach (reused[i]) begin
      int producer;
      int consumer;
      producer = first_producer + i;
      consumer = first_producer + reused.size() + i;
      if (model.ops[consumer].issued >= 0 && (model.ops[producer].issued < 0 || model.ops[consumer].issued < model.ops[producer].issued))
        fail($sformatf("op %0d issued before the producer of its reused source tag %0d", consumer, reused[i]));
      if (model.ops[producer].issued >= 0) fail($sformatf("bench: producer %0d did not wait for the slow load", producer));
    end
    execution.load_delay_min = 2;
    execution.load_delay_max = 5;
    quiesce(500);
  endtask

  // Every pair holds 252 deferrals of checkpoint 0 when four poisoned ops of
  // checkpoint 1 take the last four slots as reservations. All four issue
  // before the restore of checkpoint 1 in cycle r, and the first
  // 4 - defer_delay of them are deferred before it. The pairs stay full
  // through r + 2 and hold 252 from r + 3, so an older op of checkpoint 0,
  // woken poisoned by a load miss, is selected in r + 4. Had the reservations
  // of checkpoint 1 ended after r + 1, it would go in r + 3.
  task automatic full_pair_across_restore(int held_tag, int late_tag, int defer_delay);
    int load_id;
    int first;
    int last;
    int sent_before;
    int late_load;
    int blocked;
    int reserving;
    int written;
    bit placed;
    longint first_issue;
    longint restore_at;
    longint miss_cycle;

    // 252 deferrals a pair behind one missed load
    missed_load(0, held_tag, 0, load_id);
    sent_before = execution.deferrals_sent;
    fill_buffer(held_tag, SLOTS - 4, 0, first, last);
    wait_sent();
    wait_deferred(sent_before + PORTS * (SLOTS - 4), 3000);
    cycles(10);
    for (int p = 0; p < PORTS; p++) begin
      if (model.buffer_ops[p].size() != SLOTS - 4) fail($sformatf("bench: bank pair %0d holds %0d deferrals, not %0d", p, model.buffer_ops[p].size(), SLOTS - 4));
    end

    // a load that will miss, an op of checkpoint 0 on each port that waits
    // for it, then four poisoned ops of checkpoint 1 a port
    execution.miss_percent = 100;
    execution.load_delay_min = 1000;
    execution.load_delay_max = 1000;
    execution.defer_delay_min = defer_delay;
    execution.defer_delay_max = defer_delay;
    late_load = model.next_id;
    blocked = late_load + 1;
    reserving = blocked + PORTS;
    send(in_ckpt(make_op(0, LAT_LOAD, 1, -1, late_tag), 0));
    for (int p = 0; p < PORTS; p++) send(in_ckpt(make_op(p, LAT_ONE, late_tag, 10 + p, -1), 0));
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) send(in_ckpt(make_op(p, LAT_ONE, held_tag, 13, -1), 1));
    end
    wait_sent();
    wait_issue(reserving, first_issue);
    execution.miss_percent = 0;
    written = (defer_delay < 4) ? 4 - defer_delay : 0;

    // The restore comes one cycle after the last of them issued. The miss of
    // the load is at the pins in r - 1, so the waiting ops can be selected
    // from r + 1 and are held by the space rule alone.
    restore_at = first_issue + 4;
    placed = 0;
    foreach (execution.loads[i]) begin
      if (execution.loads[i].id == late_load && execution.loads[i].poison) begin
        execution.loads[i].due = restore_at - 1;
        placed = 1;
      end
    end
    if (!placed || model.cycle >= restore_at - 1) fail($sformatf("bench: the miss of load %0d can't be placed in cycle %0d", late_load, restore_at - 1));
    while (model.cycle < restore_at) cycles(1);
    retire.directed_restore = 2'b10;
    cycles(1);
    if (model.restore_cycles[1].size() == 0 || model.restore_cycles[1][$] != restore_at) fail($sformatf("bench: the restore was not at the pins in cycle %0d", restore_at));
    cycles(20);
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        biq_op op;
        op = model.ops[reserving + i * PORTS + p];
        if (op.issued != first_issue + i || !op.poison) fail($sformatf("bench: op %0d of checkpoint 1 on port %0d issued in %0d (poison %0d), not poisoned in %0d", op.id, p, op.issued, op.poison, first_issue + i));
        if ((op.deferred_at >= 0) != (i < written)) fail($sformatf("bench: op %0d of checkpoint 1 on port %0d deferred in %0d", op.id, p, op.deferred_at));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      biq_op op;
      op = model.ops[blocked + p];
      if (op.selected != restore_at + 4) fail($sformatf("port %0d: op %0d selected in %0d, the restore at %0d frees its pair for a select in %0d", p, op.id, op.selected, restore_at, restore_at + 4));
      else $display("full pair across a restore, %0d deferred before it: port %0d op %0d selected in r + 4 (r = %0d)", written, p, op.id, restore_at);
    end
    execution.load_delay_min = 2;
    execution.load_delay_max = 5;
    execution.defer_delay_min = 2;
    execution.defer_delay_max = 5;
    miss_and_drain(2000, miss_cycle);
    quiesce(2000);
  endtask

  task automatic test_restore();
    int load_id;
    int first;
    int last;
    int sent_before;
    longint miss_cycle;
    power_on();

    // poisoned ops in flight when their checkpoint is restored
    missed_load(0, 210, 0, load_id);
    execution.defer_delay_min = 6;
    execution.defer_delay_max = 9;
    for (int round = 0; round < 300; round++) begin
      for (int p = 0; p < PORTS; p++) send(in_ckpt(make_op(p, LAT_ONE, 210, 13, -1), 1));
      wait_sent();
      cycles(3 + round % 5);
      retire.directed_restore = 2'b10;
      cycles(1);
      cycles(4);
    end
    execution.defer_delay_min = 2;
    execution.defer_delay_max = 5;
    cycles(20);
    if (model.deferred_ops() != 0) fail($sformatf("%0d restored ops still deferred", model.deferred_ops()));

    // then a full-rate deferral burst must still fill every pair
    sent_before = execution.deferrals_sent;
    fill_buffer(210, 280, 0, first, last);
    wait_deferred(sent_before + 4 * 256, 3000);
    cycles(60);
    for (int p = 0; p < PORTS; p++) begin
      if (model.buffer_ops[p].size() < SLOTS) fail($sformatf("after 300 restores bank pair %0d takes only %0d deferrals", p, model.buffer_ops[p].size()));
    end
    miss_and_drain(2000, miss_cycle);
    quiesce(2000);

    // a mixed-checkpoint buffer, then a restore that leaves holes
    missed_load(1, 211, 0, load_id);
    sent_before = execution.deferrals_sent;
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < PORTS; p++) send(in_ckpt(make_op(p, LAT_ONE, 211, 14, -1), (i / 3) % 2));
    end
    wait_sent();
    wait_deferred(sent_before + 800, 2000);
    cycles(20);
    retire.directed_restore = 2'b10;
    cycles(10);
    sent_before = execution.deferrals_sent;
    fill_buffer(211, 200, 0, first, last);
    cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (model.buffer_ops[p].size() > SLOTS + 3) fail($sformatf("bank pair %0d holds %0d ops", p, model.buffer_ops[p].size()));
    end
    miss_and_drain(2000, miss_cycle);
    quiesce(2000);

    // a full pair whose last reservations a restore ends, with none and with
    // two of them deferred before it
    full_pair_across_restore(213, 214, 8);
    full_pair_across_restore(215, 216, 2);

    // two restores at once, with ops of both checkpoints in the sub-queues
    missed_load(2, 212, 0, load_id);
    execution.defer_delay_min = 30;
    execution.defer_delay_max = 40;
    set_control(1'b1, 1'b1);
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < PORTS; p++) send(in_ckpt(make_op(p, LAT_ONE, 212, 15, -1), i % 2));
    end
    wait_sent();
    cycles(10);
    retire.directed_restore = 2'b11;
    cycles(20);
    set_control(1'b1, 1'b0);
    execution.defer_delay_min = 2;
    execution.defer_delay_max = 5;

    // ops in the broadcast pipeline and a load in flight cancelled, their tags reused at once
    restore_with_reused_tags(LAT_THREE, LAT_THREE, 160);
    restore_with_reused_tags(-1, LAT_TWO, 170);

    // restores in the middle of random traffic
    rename.enabled = 1;
    rename.dep_percent = 40;
    rename.load_percent = 15;
    rename.multi_percent = 20;
    execution.miss_percent = 30;
    retire.auto_miss = 1;
    retire.restore_percent_x10 = 15;
    retire.both_percent = 25;
    for (int i = 0; i < 15; i++) begin
      cycles(50);
      rename.maybe_switch();
    end
    quiesce(3000);
    check_idle_registers();
  endtask

  task automatic random_traffic(int length);
    rename.enabled = 1;
    rename.lane_percent = rng.range(40, 100);
    rename.dep_percent = rng.range(10, 70);
    rename.two_source_percent = rng.range(20, 80);
    rename.store_percent = rng.range(0, 25);
    rename.load_percent = rng.range(5, 25);
    rename.multi_percent = rng.range(0, 40);
    execution.miss_percent = rng.range(0, 40);
    retire.auto_miss = 1;
    retire.miss_gap_min = rng.range(2, 20);
    retire.miss_gap_max = retire.miss_gap_min + rng.range(0, 60);
    retire.restore_percent_x10 = rng.range(0, 8);
    for (int i = 0; i < length; i += 50) begin
      cycles(50);
      rename.maybe_switch();
    end
  endtask

  // the tick just ahead of core_clk edge number edge_number, which must be an axi_clk edge
  task automatic wait_axi_edge(longint edge_number);
    do @(axi_tick); while (core_edges + 1 < edge_number);
    if (core_edges + 1 != edge_number) fail($sformatf("bench: axi_clk edge %0d passed while waiting for it", edge_number));
  endtask

  // Release core reset so that the first axi_clk edge F after E2 (the edge that
  // starts cycle R) comes phase edges after it, with one access taken at the
  // axi_clk edge before F, answered SLVERR, and one taken at F, served.
  task automatic release_with_accesses(int phase, bit write_first);
    longint e2;
    longint f;
    logic [31:0] before_data;
    logic [31:0] after_data;
    logic [1:0] before_resp;
    logic [1:0] after_resp;
    while (((core_edges + 3) % 2 == 0) != (phase == 1)) cycles(1);
    e2 = core_edges + 3;
    f = (e2 % 2 == 0) ? e2 + 1 : e2 + 2;
    core_rst_request = 0;
    fork
      begin
        wait_axi_edge(f - 2);
        if (write_first) axi_write(REG_CONTROL, 32'h3, 4'h1, before_resp, 1'b1);
        else axi_read(REG_ISSUES, before_data, before_resp, 1'b1);
      end
      begin
        wait_axi_edge(f);
        if (write_first) axi_read(REG_CONTROL, after_data, after_resp, 1'b1);
        else axi_write(REG_CONTROL, 32'h3, 4'h1, after_resp, 1'b1);
      end
    join
    if (core_release_edge != e2) fail($sformatf("bench: core reset released for edge %0d, planned %0d", core_release_edge, e2));
    if (last_write_edge != (write_first ? f - 2 : f) || last_read_edge != (write_first ? f : f - 2))
      fail($sformatf("bench: accesses taken at edges %0d and %0d, planned %0d and %0d", last_write_edge, last_read_edge, f - 2, f));
    if (before_resp !== RESP_SLVERR) fail($sformatf("%s taken one axi_clk edge before F answered %b, not SLVERR", write_first ? "write" : "read", before_resp));
    if (!write_first && before_data !== 32'h0) fail($sformatf("read answered SLVERR with data %h", before_data));
    if (after_resp !== RESP_OKAY) fail($sformatf("%s taken at F answered %b, not OKAY", write_first ? "read" : "write", after_resp));
    if (write_first && after_data !== 32'h1) fail($sformatf("CONTROL reads %h at F after a refused write, expected 1", after_data));
    wait_credits();

    // the MBIST registers start from 0, read in either phase of core_clk against cycle R
    expect_read(REG_BIST_CTRL, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_MAP, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_CYC, 32'h0, RESP_OKAY);
    if (!write_first) begin
      model.defer_disable = 1'b1;
      expect_read(REG_CONTROL, 32'h3, RESP_OKAY);
      set_control(1'b1, 1'b0);
    end
  endtask

  // Lanes without a credit just before rename may spend the initial credits.
  // A hold ended in cycle first (R), the credits are at the pins in R + 4,
  // and rename may spend them from R + 5. One lane to each of sub-queues 0
  // to 2 in R + 2 to R + 4 is therefore a violation: dropped, counted, and
  // no credit comes back for it.
  task automatic lanes_before_credits(longint first, string after);
    int ids [3];
    logic [31:0] data;
    logic [1:0] resp;
    for (int k = 0; k < 3; k++) begin
      op_spec_t s;
      while (model.cycle < first + 2 + k) cycles(1);
      s = make_op(k, LAT_ONE, 1 + k, 4, -1);
      s.force_send = 1;
      ids[k] = model.next_id;
      send(s);
    end
    cycles(12);
    for (int k = 0; k < 3; k++) begin
      if (!model.ops.exists(ids[k]) || model.ops[ids[k]].dispatched != first + 2 + k || model.ops[ids[k]].state != OP_DROPPED)
        fail($sformatf("bench: the lane without a credit after %s was not at the pins in R + %0d", after, 2 + k));
    end
    axi_read(REG_VIOLATIONS, data, resp);
    if (resp !== RESP_OKAY || data !== 32'(model.violation_events))
      fail($sformatf("lanes without a credit in R + 2 to R + 4 after %s: VIOLATION_COUNT reads %0d (%b), expected %0d", after, data, resp, model.violation_events));
  endtask

  // Core reset in a stream of ready ops on every port. The block works on
  // until the edge at which it clears (A3, or A1 with test_mode at 1), so every
  // port issues and returns one credit in each cycle before that edge, and
  // neither from it on. The release takes two edges in both modes.
  task automatic reset_in_stream(bit test);
    int clear;
    int steady;
    clear = test ? TEST_MODE_CLEAR : RESET_TO_CLEAR;
    for (int i = 0; i < 400; i++) send(make_op(i % PORTS, LAT_ONE, 1 + i % 3, 4 + i % 5, -1));
    cycles(40);
    steady = 0;
    for (int i = 0; i < 8; i++) begin
      cycles(1);
      if (issue_valid === '1) steady++;
    end
    if (steady != 8 || rename.directed.size() == 0) fail("bench: the stream is not steady before the core reset");

    test_mode = test;
    core_rst_request = 1;
    for (int i = 0; i <= clear + 2; i++) begin
      bit active;
      cycles(1);
      active = i < clear;
      if (issue_valid !== (active ? 4'b1111 : 4'b0000)) fail($sformatf("issue_valid %b in cycle %0d after core_rst_n fell (test_mode %b)", issue_valid, i, test));
      if (credit_count !== (active ? {PORTS{CREDIT_W'(1)}} : '0)) fail($sformatf("credit_count %h in cycle %0d after core_rst_n fell (test_mode %b)", credit_count, i, test));
    end
    cycles(10);
    core_rst_request = 0;
    cycles(6);
    test_mode = 1'b0;
    wait_credits();
  endtask

  // A read of CONTROL taken at edge T is served by the register file at T + 3.
  // The core reset pin falls so that this is edge A1 or A3 of the reset: at A1
  // the read is served as usual, at A3 it is cut off and answered SLVERR.
  task automatic read_across_core_reset(int service);
    logic [31:0] data;
    logic [1:0] resp;
    logic [31:0] expected;
    longint taken;
    expected = model.idle_register(REG_CONTROL, 1'b0);
    taken = (core_edges % 2 == 0) ? core_edges + 3 : core_edges + 4;
    fork
      begin
        wait_axi_edge(taken);
        axi_read(REG_CONTROL, data, resp, 1'b1);
      end
      begin
        while (core_edges < taken + 2 - service) cycles(1);
        core_rst_request = 1;
      end
    join
    if (core_clear_edge - RESET_TO_CLEAR + service != taken + 3) fail($sformatf("bench: core_rst_n fell for A1 at edge %0d, planned %0d", core_clear_edge - RESET_TO_CLEAR + 1, taken + 4 - service));
    if (service < RESET_TO_CLEAR && (resp !== RESP_OKAY || data !== expected)) fail($sformatf("read served at A%0d of a core reset: response %b data %h, expected OKAY %h", service, resp, data, expected));
    if (service >= RESET_TO_CLEAR && (resp !== RESP_SLVERR || data !== 32'h0)) fail($sformatf("read cut off by core reset at A%0d: response %b data %h", service, resp, data));
    cycles(10);
    core_rst_request = 0;
    cycles(2);
    wait_credits();
    check_idle_registers();
  endtask

  task automatic test_reset_core();
    power_on();

    // issues and credits of a ready stream through A2, none from A3
    reset_in_stream(1'b0);

    set_control(1'b1, 1'b1);
    fork
      random_traffic(600);
      begin
        cycles(100);
        set_control(1'b1, 1'b0);
      end
    join

    // core reset alone in the middle of traffic
    core_rst_request = 1;
    cycles(2);
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h0, RESP_SLVERR);
    expect_read(REG_ISSUES, 32'h0, RESP_SLVERR);
    expect_write(REG_CONTROL, 32'h2, 4'hF, RESP_SLVERR);
    cycles(10);

    // accesses on either side of the first axi_clk edge after the reset, in both phases
    release_with_accesses(1, 1'b1);
    check_idle_registers();
    random_traffic(300);
    core_rst_request = 1;
    cycles(10);
    release_with_accesses(2, 1'b0);
    random_traffic(300);
    core_rst_request = 1;
    cycles(10);
    release_with_accesses(2, 1'b1);
    random_traffic(300);
    core_rst_request = 1;
    cycles(10);
    release_with_accesses(1, 1'b0);

    // a core reset that starts between the request to the register file and
    // its service, and one that starts just after the service
    check_idle_registers();
    cycles(1);
    read_across_core_reset(RESET_TO_CLEAR);
    cycles(1);
    read_across_core_reset(1);

    // with test_mode at 1 the pin asserts the core reset at once
    reset_in_stream(1'b1);

    // lanes without a credit up to the cycle of the initial credits
    core_rst_request = 1;
    cycles(10);
    core_rst_request = 0;
    cycles(1);
    lanes_before_credits(model.accept_from, "a core reset");
    wait_credits();

    random_traffic(600);
    quiesce(3000);
    check_idle_registers();
  endtask

  // An AXI reset in which a write and a read are taken at edge B1 or B2
  // (taken_at 1 or 2). Both are abandoned, so no response comes in the reset
  // or after it. With own set they are an unmapped write and a read of ID,
  // which the slave answers itself at A0 + 2, so the answer to an access taken
  // at B1 would be due at B2. Otherwise both go to the register file, and the
  // write puts back the value that CONTROL holds, because it may or may not
  // be served.
  task automatic reset_axi_at_handshake(int taken_at, bit own);
    @(axi_tick);
    if (aw_held || w_held || ar_held || write_answer_due || read_answer_due) fail("bench: an AXI access is open before the AXI reset");
    if (taken_at == 2) begin
      axi_rst_n = 0;
      @(axi_tick);
    end
    s_axi_awvalid = 1;
    s_axi_awaddr = own ? 12'h800 : REG_CONTROL;
    s_axi_wvalid = 1;
    s_axi_wdata = {30'b0, model.defer_disable, model.count_enable};
    s_axi_wstrb = 4'h1;
    s_axi_arvalid = 1;
    s_axi_araddr = own ? REG_ID : REG_CONTROL;
    s_axi_bready = 1;
    s_axi_rready = 1;
    if (taken_at == 1) axi_rst_n = 0;
    @(axi_tick);
    if (!(took_aw && took_w && took_ar)) fail($sformatf("write and read not taken at B%0d of an AXI reset (taken %b%b%b)", taken_at, took_aw, took_w, took_ar));
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;

    // any response from here on has no access, and the pin rises after B8
    writes_open = 0;
    reads_open = 0;
    for (int i = 1; i <= 16; i++) begin
      @(axi_tick);
      if (took_b || took_r) fail($sformatf("a %s taken at B%0d of an AXI reset was answered", took_b ? "write" : "read", taken_at));
      if (i == 8 - taken_at) axi_rst_n = 1;
    end
    axi_idle_master();
    expect_read(REG_CONTROL, {30'b0, model.defer_disable, model.count_enable}, RESP_OKAY);
  endtask

  // An AXI reset alone in traffic, beside a served access whose response the
  // master holds with bready or rready low. With shown set the response is
  // up before the pin falls, otherwise it is due at B1. The pin falls a
  // setup time before B1, and the response valids must be 0 just after the
  // fall and in every core cycle after it, while the ready outputs stay up
  // until B2. The write puts 3 into CONTROL, which takes effect, and the
  // read is of CONTROL.
  task automatic axi_reset_beside_response(bit read, bit shown);
    string what;
    what = $sformatf("AXI reset beside a %s response %s", read ? "read" : "write", shown ? "that is up" : "due at B1");
    s_axi_bready = 0;
    s_axi_rready = 0;
    @(axi_tick);
    if (read) begin
      s_axi_arvalid = 1;
      s_axi_araddr = REG_CONTROL;
    end else begin
      model.mode_unsure = 1;
      s_axi_awvalid = 1;
      s_axi_awaddr = REG_CONTROL;
      s_axi_wvalid = 1;
      s_axi_wdata = 32'h3;
      s_axi_wstrb = 4'h1;
    end
    @(axi_tick);
    if (!(read ? took_ar : took_aw && took_w)) fail($sformatf("bench: %s: the access was not taken", what));
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    @(axi_tick);
    if (shown) begin
      @(axi_tick);
      if ((read ? s_axi_rvalid : s_axi_bvalid) !== 1'b1) fail($sformatf("bench: %s: the response is not up", what));
    end
    #(period_ns * 0.3);
    axi_rst_n = 0;
    #(period_ns * 0.05);
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail($sformatf("%s: bvalid %b rvalid %b just after axi_rst_n fell, expected 0", what, s_axi_bvalid, s_axi_rvalid));

    // B1 and B2 are the next two axi_clk edges, two core cycles apart
    for (int i = 0; i < 6; i++) begin
      @(negedge core_clk);
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("%s: bvalid %b rvalid %b in the core cycle that starts at B1 + %0d, expected 0", what, s_axi_bvalid, s_axi_rvalid, i));
      if (i < 2 && (s_axi_arready !== !read || s_axi_awready !== read)) fail($sformatf("%s: arready %b awready %b between B1 and B2", what, s_axi_arready, s_axi_awready));
    end
    axi_idle_master();
    cycles(16);
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI responses survive AXI reset");
    axi_rst_n = 1;
    @(axi_tick);
    if (!read) begin
      model.count_enable = 1'b1;
      model.defer_disable = 1'b1;
    end
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    expect_read(REG_CONTROL, {30'b0, model.defer_disable, model.count_enable}, RESP_OKAY);
    set_control(1'b1, 1'b0);
  endtask

  task automatic test_reset_axi();
    power_on();
    set_control(1'b1, 1'b0);
    fork
      random_traffic(900);
      begin
        cycles(200);

        // AXI resets alone, beside responses that the master holds
        axi_reset_beside_response(1'b0, 1'b0);
        axi_reset_beside_response(1'b0, 1'b1);
        axi_reset_beside_response(1'b1, 1'b1);
        for (int i = 0; i < 6; i++) begin
          check_running_counter(REG_ISSUES);
          check_running_counter(REG_RESTORES);
          cycles(40);
        end

        // accesses taken at B1 and at B2
        reset_axi_at_handshake(1, 1'b1);
        reset_axi_at_handshake(2, 1'b1);
        reset_axi_at_handshake(1, 1'b0);
        reset_axi_at_handshake(2, 1'b0);
      end
    join
    quiesce(3000);
    check_idle_registers();
  endtask

  // Every sub-queue holds ENTRIES - 1 poisoned ops that wait with
  // defer_disable set, and rename spends its last credit of each port in
  // cycle c on a ready op X. X is selected in c + 2 and issues in c + 5, and
  // its credit is at the pins in c + 4, so rename may spend it from c + 5.
  // A lane without a credit in c + 1 to c + 4, to sub-queue 0 to 3 in turn,
  // is dropped and counted.
  task automatic lanes_before_returned_credit();
    int load_id;
    int ready_first;
    int late [PORTS];
    longint c;
    logic [31:0] data;
    logic [1:0] resp;
    set_control(1'b1, 1'b1);
    missed_load(0, 221, 0, load_id);
    for (int i = 0; i < ENTRIES - 1; i++) begin
      for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, 221, 16, -1));
    end
    wait_sent();
    cycles(4);
    for (int p = 0; p < PORTS; p++) if (rename.total_credits(p) != 1) fail($sformatf("bench: rename holds %0d credits for port %0d, not 1", rename.total_credits(p), p));
    ready_first = model.next_id;
    for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, 1, 2, -1));
    wait_sent();
    c = model.ops[ready_first].dispatched;
    for (int p = 0; p < PORTS; p++) begin
      op_spec_t s;
      while (model.cycle < c + 1 + p) cycles(1);
      s = make_op(p, LAT_ONE, 3, 4, -1);
      s.force_send = 1;
      late[p] = model.next_id;
      send(s);
    end
    cycles(12);
    for (int p = 0; p < PORTS; p++) begin
      if (model.ops[ready_first + p].dispatched != c) fail($sformatf("bench: the last credited lane of port %0d was not in cycle c", p));
      if (model.ops[late[p]].dispatched != c + 1 + p) fail($sformatf("bench: the lane without a credit to port %0d was not at the pins in c + %0d", p, 1 + p));
      if (model.ops[ready_first + p].issued != c + 5) fail($sformatf("port %0d: the last credited lane, a ready op at the pins in cycle c, issued in c + %0d, expected c + 5", p, model.ops[ready_first + p].issued - c));
    end
    axi_read(REG_VIOLATIONS, data, resp);
    if (resp !== RESP_OKAY || data !== 32'(model.violation_events))
      fail($sformatf("lanes without a credit in c + 1 to c + 4: VIOLATION_COUNT reads %0d (%b), expected %0d", data, resp, model.violation_events));
    execution.release_clean();
    cycles(10);
    set_control(1'b1, 1'b0);
    quiesce(2000);
    check_idle_registers();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] addresses [$];
    power_on();

    // reset values
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h1, RESP_OKAY);
    expect_read(REG_STATUS, model.idle_register(REG_STATUS, 0), RESP_OKAY);
    expect_read(REG_ISSUES, 0, RESP_OKAY);
    expect_read(REG_DEFERRALS, 0, RESP_OKAY);
    expect_read(REG_VIOLATIONS, 0, RESP_OKAY);
    expect_read(REG_RESTORES, 0, RESP_OKAY);
    expect_read(REG_CLEAR, 0, RESP_OKAY);
    expect_read(REG_BIST_CTRL, 0, RESP_OKAY);
    expect_read(REG_BIST_MAP, 0, RESP_OKAY);
    expect_read(REG_BIST_CYC, 0, RESP_OKAY);

    // unmapped addresses
    addresses = '{12'h00C, 12'h024, 12'h0FC, 12'h10C, 12'h200, 12'hFFC};
    foreach (addresses[i]) begin
      expect_read(addresses[i], 0, RESP_DECERR);
      expect_write(addresses[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
    end

    // strobes: only byte 0 carries the mode bits
    expect_write(REG_CONTROL, 32'h0000_0002, 4'b1110, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h1, RESP_OKAY);
    expect_write(REG_CONTROL, 32'hFFFF_FF02, 4'b0001, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h2, RESP_OKAY);
    expect_write(REG_CONTROL, 32'h0000_0001, 4'b0001, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h1, RESP_OKAY);
    model.count_enable = 1;
    model.defer_disable = 0;

    // read-only registers keep their value
    addresses = '{REG_ID, REG_STATUS, REG_ISSUES, REG_BIST_MAP, REG_BIST_CYC};
    foreach (addresses[i]) begin
      axi_write(addresses[i], 32'h5A5A_5A5A, 4'hF, resp);
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("write to read-only %h: response %b", addresses[i], resp));
    end
    expect_read(REG_ID, ID_VALUE, RESP_OKAY);
    expect_read(REG_ISSUES, 0, RESP_OKAY);
    expect_read(REG_BIST_CYC, 0, RESP_OKAY);

    // counters count traffic, stop with count_enable, clear on request
    rename.enabled = 1;
    rename.load_percent = 20;
    rename.dep_percent = 40;
    execution.miss_percent = 30;
    retire.auto_miss = 1;
    retire.restore_percent_x10 = 10;
    cycles(400);
    quiesce(2000);
    check_idle_registers();
    set_control(1'b0, 1'b0);
    rename.enabled = 1;
    cycles(200);
    quiesce(2000);
    check_idle_registers();
    set_control(1'b1, 1'b0);
    expect_write(REG_CLEAR, 32'h1, 4'b0000, RESP_OKAY);
    check_idle_registers();
    expect_write(REG_CLEAR, 32'h1, 4'b0001, RESP_OKAY);
    model.clear_counts();
    model.drop_flag_clear(last_write_edge + 3 + cycle_offset);
    check_idle_registers();
    expect_read(REG_CLEAR, 0, RESP_OKAY);

    // defer_disable keeps poisoned ops waiting in the sub-queues
    begin
      int load_id;
      int first;
      set_control(1'b1, 1'b1);
      missed_load(0, 220, 0, load_id);
      first = model.next_id;
      for (int p = 0; p < PORTS; p++) send(make_op(p, LAT_ONE, 220, 16, -1));
      wait_sent();
      cycles(40);
      for (int i = 0; i < PORTS; i++) if (model.ops[first + i].issued >= 0) fail("a poisoned op issued with defer_disable set");
      expect_read(REG_STATUS, model.status_value({19'b0, 1'b0, 4'b0000, 4'b1111, 4'b0000}, NEVER), RESP_OKAY);

      // lanes without a credit and second lanes to one sub-queue
      for (int i = 0; i < ENTRIES - 1; i++) send(make_op(0, LAT_ONE, 220, 16, -1));
      wait_sent();
      cycles(4);
      begin
        op_spec_t s;
        s = make_op(0, LAT_ONE, 1, 2, -1);
        s.force_send = 1;
        send(s);
        send(s);
        s.port = 1;
        send(s);
        send(s);
        wait_sent();
      end
      cycles(10);
      set_control(1'b1, 1'b0);
      quiesce(2000);
      check_idle_registers();
    end

    // lanes without a credit in the cycles before a returned credit may be spent
    lanes_before_returned_credit();

    // A read and a write of CONTROL taken at one edge. The kind that was not
    // served last goes first, so the read sees the register wholly before or
    // after the write. A write of the old value ahead of odd rounds makes the
    // read go first there.
    begin
      int orders [2];
      orders = '{0, 0};
      for (int i = 0; i < 6; i++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_value;
        logic [1:0]  write_resp;
        logic [1:0]  read_resp;
        bit          write_first;
        old_value = {30'b0, model.defer_disable, model.count_enable};
        new_value = {30'b0, 1'b0, !model.count_enable};
        if (i % 2 == 1) expect_write(REG_CONTROL, old_value, 4'h1, RESP_OKAY);
        @(axi_tick);
        write_first = write_goes_first;
        orders[write_first]++;
        fork
          axi_write(REG_CONTROL, new_value, 4'hF, write_resp, 1'b1);
          axi_read(REG_CONTROL, read_value, read_resp, 1'b1);
        join
        if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY) fail($sformatf("CONTROL read and write in one cycle: responses %b and %b", read_resp, write_resp));
        if (read_value !== (write_first ? new_value : old_value))
          fail($sformatf("CONTROL read beside a write gives %h, expected %h (%s first)", read_value, write_first ? new_value : old_value, write_first ? "write" : "read"));
        model.count_enable = new_value[0];
        model.defer_disable = new_value[1];
        expect_read(REG_CONTROL, new_value, RESP_OKAY);
      end
      if (orders[0] == 0 || orders[1] == 0) fail($sformatf("bench: a read and a write met %0d times with the read first and %0d with the write first", orders[0], orders[1]));
    end
    set_control(1'b1, 1'b0);
    check_idle_registers();
  endtask

  // One MBIST session from start to done. The start is served at A0 + 3 of its
  // write, MBIST_CYCLES counts from there, and done rises at the edge where it stops.
  localparam int MBIST_SESSION = biq_reg_map_pkg::MBIST_SESSION_CYCLES;

  task automatic mbist_session_run(string broken, int broken_bit, bit stuck_at, logic [31:0] expected_map, bit axi_reset_midway, output int session_cycles,
                                   input bit late_lanes = 1'b0, input int broken_address = -1);
    logic [31:0] data;
    logic [1:0] resp;
    longint start_edge;
    int waited;
    biq_macro_fault_pkg::fault_instance = broken;
    biq_macro_fault_pkg::fault_bit = broken_bit;
    biq_macro_fault_pkg::fault_value = stuck_at;
    biq_macro_fault_pkg::fault_address = broken_address;
    mbist_session = 1;
    mbist_done_seen = 0;
    mbist_armed = 0;
    expect_write(REG_BIST_CTRL, 32'h1, 4'h1, RESP_OKAY);
    start_edge = last_write_edge + 3;
    model.mbist_start(model.cycle);
    rename.reset();
    expect_read(REG_BIST_CTRL, 32'h1, RESP_OKAY);
    expect_read(REG_BIST_MAP, 32'h0, RESP_OKAY);
    axi_read(REG_BIST_CYC, data, resp);
    if (resp !== RESP_OKAY || longint'(data) != last_read_edge + 3 - start_edge)
      fail($sformatf("MBIST_CYCLES reads %0d (%b) during the session, expected %0d", data, resp, last_read_edge + 3 - start_edge));
    expect_write(REG_BIST_CTRL, 32'h1, 4'h1, RESP_SLVERR);

    // an AXI reset alone neither ends nor disturbs the session
    if (axi_reset_midway) begin
      cycles(300);
      axi_rst_n = 0;
      axi_idle_master();
      cycles(16);
      if (mbist_done !== 1'b0) fail("an AXI reset ended the MBIST session");
      axi_rst_n = 1;
      cycles(6);
      expect_read(REG_BIST_CTRL, 32'h1, RESP_OKAY);
    end

    waited = 0;
    while (!mbist_done_seen && waited < 14000) begin
      cycles(1);
      waited++;
    end
    if (!mbist_done_seen) fail("MBIST session never finished");
    mbist_session = 0;
    if (late_lanes) lanes_before_credits(mbist_done_cycle, "an MBIST session that ended by done");
    axi_read(REG_BIST_CYC, data, resp);
    session_cycles = int'(data);
    if (resp !== RESP_OKAY) fail("MBIST_CYCLES read failed");
    if (longint'(data) != mbist_done_edge - start_edge || data != MBIST_SESSION)
      fail($sformatf("MBIST_CYCLES %0d, but done rose %0d cycles after the start (expected %0d)", data, mbist_done_edge - start_edge, MBIST_SESSION));
    expect_read(REG_BIST_CTRL, expected_map == 0 ? 32'h2 : 32'h6, RESP_OKAY);
    expect_read(REG_BIST_MAP, expected_map, RESP_OKAY);
    if (mbist_done !== 1'b1 || mbist_fail !== (expected_map != 0)) fail($sformatf("mbist_done %b mbist_fail %b after the session", mbist_done, mbist_fail));
    biq_macro_fault_pkg::fault_instance = "";
    wait_credits();
  endtask

  // Credits across an MBIST session. The session has just ended, so rename
  // holds the ENTRIES credits of each sub-queue that the block returned. One
  // sub-queue is stalled on a missed load with defer_disable set and filled
  // until rename has no credit left, then three lanes go without a credit.
  // The block must take exactly ENTRIES ops into it and drop the three.
  localparam int EXTRA_LANES = 3;

  task automatic credits_after_session(int port);
    int load_id;
    int first;
    int taken;
    int dropped;
    keep_finished = 1;
    cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (rename.total_credits(p) != ENTRIES) fail($sformatf("port %0d: rename holds %0d credits 20 cycles after the session, expected %0d", p, rename.total_credits(p), ENTRIES));
    end

    set_control(1'b1, 1'b1);
    missed_load(port, 236, 0, load_id);
    first = model.next_id;
    for (int i = 0; i < ENTRIES; i++) send(make_op(port, LAT_ONE, 236, 3, -1));
    wait_sent();
    if (rename.total_credits(port) != 0) fail($sformatf("port %0d: rename holds %0d credits after %0d lanes", port, rename.total_credits(port), ENTRIES));
    for (int i = 0; i < EXTRA_LANES; i++) begin
      op_spec_t s;
      s = make_op(port, LAT_ONE, 236, 3, -1);
      s.force_send = 1;
      send(s);
      cycles(1);
    end
    wait_sent();
    cycles(20);
    taken = 0;
    dropped = 0;
    for (int id = first; id < first + ENTRIES + EXTRA_LANES; id++) begin
      if (model.ops[id].state == OP_LANE) taken++;
      if (model.ops[id].state == OP_DROPPED) dropped++;
      if (model.ops[id].issued >= 0) fail($sformatf("op %0d issued while its load-poisoned source waits with defer_disable set", id));
    end
    if (taken != ENTRIES || dropped != EXTRA_LANES) fail($sformatf("bench: the model took %0d lanes and dropped %0d", taken, dropped));
    if (rename.total_credits(port) != 0) fail($sformatf("port %0d: %0d credits came back from a full stalled sub-queue", port, rename.total_credits(port)));

    // release the stall: every taken op issues once, and no dropped one
    execution.release_clean();
    cycles(10);
    set_control(1'b1, 1'b0);
    cycles(60);
    taken = 0;
    for (int id = first; id < first + ENTRIES + EXTRA_LANES; id++) begin
      if (model.ops[id].issued >= 0) taken++;
    end
    if (taken != ENTRIES) fail($sformatf("port %0d: %0d ops of the stalled sub-queue issued, expected %0d", port, taken, ENTRIES));
    keep_finished = 0;
    quiesce(1000);
  endtask

  // A start served at the edge that ends cycle d + stage, where a ready op's
  // lane is at the pins in cycle d: in stage 1 the op is in its lane
  // register, in 2 in its sub-queue entry and in 3 in the grant register.
  // The block is not empty, so the start is refused with SLVERR,
  // MBIST_CONTROL keeps its value, and the op issues in d + 5.
  task automatic start_beside_op(int stage, int port);
    longint taken;
    longint d;
    int id;
    int waited;
    logic [31:0] control;
    logic [1:0] resp;
    string place [4];
    place = '{"", "lane register", "sub-queue entry", "grant register"};
    axi_read(REG_BIST_CTRL, control, resp);
    taken = core_edges + 12;
    if (taken % 2 == 0) taken++;
    d = taken + 2 + cycle_offset - stage;
    id = -1;
    fork
      begin
        while (model.cycle < d) cycles(1);
        id = model.next_id;
        send(make_op(port, LAT_ONE, 5, 6, -1));
      end
      begin
        wait_axi_edge(taken);
        axi_write(REG_BIST_CTRL, 32'h1, 4'h1, resp, 1'b1);
      end
    join
    if (last_write_edge != taken) fail($sformatf("bench: the MBIST start was taken at edge %0d, planned %0d", last_write_edge, taken));
    if (resp === RESP_OKAY) begin
      fail($sformatf("MBIST start served at the edge that ends cycle d + %0d, with the op in its %s, answered OKAY, expected SLVERR", stage, place[stage]));

      // the session runs, so the bench follows it
      mbist_session = 1;
      mbist_done_seen = 0;
      mbist_armed = 0;
      model.mbist_start(model.cycle);
      rename.reset();
      waited = 0;
      while (!mbist_done_seen && waited < 3000) begin
        cycles(1);
        waited++;
      end
      mbist_session = 0;
      wait_credits();
      return;
    end
    if (resp !== RESP_SLVERR) fail($sformatf("MBIST start beside an op in its %s answered %b", place[stage], resp));
    cycles(8);
    if (model.ops[id].dispatched != d) fail($sformatf("bench: the op beside the MBIST start was at the pins in cycle %0d, not %0d", model.ops[id].dispatched, d));
    else if (model.ops[id].issued != d + 5) fail($sformatf("op at the pins in cycle d, with an MBIST start served at the edge that ends d + %0d, issued in d + %0d, expected d + 5", stage, model.ops[id].issued - d));
    expect_read(REG_BIST_CTRL, control, RESP_OKAY);
  endtask

  task automatic test_mbist();
    int session_cycles;
    int load_id;
    int faulty;
    power_on();

    // clean session
    mbist_session_run("", 5, 1'b1, 32'h0, 1'b0, session_cycles, 1'b1);
    print_figure("mbist_cycles", session_cycles, 11999, 1);
    credits_after_session(2);

    // Broken macros, named by their path in the RTL. A key that matches no
    // macro gives a clean map and fails. Keys that match one macro in every
    // slice check the order of the fail map.
    mbist_session_run("g_slice[2].u_slice.u_bank_pair.g_bank[1].g_stack[1].u_ram", 5, 1'b1, 32'h1 << (3 * (2 * 2 + 1) + 1), 1'b0, session_cycles);
    mbist_session_run("g_slice[3].u_slice.u_subqueue.g_payload[1].u_payload", 45, 1'b0, 32'h1 << (24 + 2 * 3 + 1), 1'b1, session_cycles);
    mbist_session_run("u_bank_pair.g_bank[0].g_stack[2].u_ram", 63, 1'b1, 32'h0010_4104, 1'b0, session_cycles);
    mbist_session_run("g_slice[1].u_slice", 0, 1'b0, 32'h0C00_0FC0, 1'b0, session_cycles);

    // A payload word above the last entry holds no op, but MBIST must still
    // reach it through the collar's full address.
    mbist_session_run("g_slice[0].u_slice.u_subqueue.g_payload[0].u_payload", 7, 1'b1, 32'h1 << 24, 1'b0, session_cycles, 1'b0, 20);

    // refused while the block holds work
    set_control(1'b1, 1'b1);
    missed_load(1, 230, 0, load_id);
    send(make_op(1, LAT_ONE, 230, 3, -1));
    wait_sent();
    cycles(10);
    expect_write(REG_BIST_CTRL, 32'h1, 4'h1, RESP_SLVERR);
    expect_read(REG_BIST_CTRL, 32'h6, RESP_OKAY);
    set_control(1'b1, 1'b0);
    quiesce(1000);

    // refused while an op is in its lane register, its entry or the grant register
    for (int stage = 1; stage <= 3; stage++) start_beside_op(stage, stage);

    // done and fail of the last session show through A2 of a core reset and are 0 from A3
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) fail("bench: done and fail are not both set before the core reset");
    core_rst_request = 1;
    cycles(1);
    for (int i = 1; i <= RESET_TO_CLEAR + 1; i++) begin
      cycles(1);
      if ({mbist_done, mbist_fail} !== ((i < RESET_TO_CLEAR) ? 2'b11 : 2'b00)) fail($sformatf("mbist_done %b mbist_fail %b in cycle %0d after core_rst_n fell", mbist_done, mbist_fail, i));
    end
    cycles(8);
    core_rst_request = 0;
    cycles(2);
    wait_credits();

    // a core reset ends a session
    mbist_session = 1;
    mbist_done_seen = 0;
    mbist_armed = 0;
    expect_write(REG_BIST_CTRL, 32'h1, 4'h1, RESP_OKAY);
    model.mbist_start(model.cycle);
    rename.reset();
    cycles(500);
    if (mbist_done !== 1'b0) fail("mbist_done during a session");
    mbist_session = 0;
    core_rst_request = 1;
    cycles(8);
    core_rst_request = 0;
    cycles(2);
    wait_credits();
    expect_read(REG_BIST_CTRL, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_MAP, 32'h0, RESP_OKAY);
    expect_read(REG_BIST_CYC, 32'h0, RESP_OKAY);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("MBIST status survives core reset");
    rename.enabled = 1;
    cycles(200);
    quiesce(1000);
    check_idle_registers();
  endtask

  task automatic test_random();
    power_on();
    for (int phase = 0; phase < 4; phase++) begin
      fork
        random_traffic(700);
        begin
          for (int i = 0; i < 5; i++) begin
            cycles(rng.range(40, 120));
            case (rng.below(4))
              0: check_running_counter(REG_ISSUES);
              1: check_running_counter(REG_DEFERRALS);
              2: check_running_counter(REG_RESTORES);
              default: begin
                set_control(1'b1, rng.chance(30));
              end
            endcase
          end
          set_control(1'b1, 1'b0);
        end
      join
      if (phase % 2 == 1) begin
        quiesce(3000);
        check_idle_registers();
      end
    end
  endtask

  // ---------------------------------------------------------------- test=redefer

  // This run drives the pins itself and keeps its own record of every op, so
  // that its checks rest only on the cycles and rules of the documents. The
  // reference model is not stepped here (running stays 0), which also leaves
  // the AXI protocol monitor idle; the run checks each response it uses.
  class direct_op;
    int                 id;
    int                 port;
    bit [1:0]           lat;
    bit                 ckpt;
    bit                 src_valid [2];
    bit [7:0]           src [2];
    bit                 dest_valid;
    bit [7:0]           dest;
    bit [PAYLOAD_W-1:0] payload;
    longint             dispatched;
    longint             issues [$];
    bit                 poisons [$];
    longint             clean_at;
    bit                 owes_deferral;
    bit                 in_buffer;
    bit [DEFER_W-1:0]   defer_word;
    longint             deferred_at;
    longint             cancelled_at;

    function new(int id);
      this.id = id;
      owes_deferral = 0;
      in_buffer = 0;
      dispatched = -1;
      clean_at = -1;
      deferred_at = -1;
      cancelled_at = -1;
    endfunction

    function int poisoned_issues();
      int count;
      count = 0;
      foreach (poisons[i]) count += poisons[i];
      return count;
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int     id;
    bit     poison;
  } direct_issue_t;

  typedef struct {
    longint           due;
    int               id;
    bit [DEFER_W-1:0] word;
    bit               dropped;
  } direct_deferral_t;

  typedef struct {
    longint   at;
    bit [7:0] tag;
    bit       poison;
  } direct_load_t;

  bit               direct_active = 1'b0;
  bit               direct_judged = 1'b0;
  bit               direct_in_reset = 1'b1;
  longint           direct_cycle = 0;
  longint           direct_release_at = -1;
  event             direct_tick;
  direct_op         direct_ops [int];
  int               direct_next_id = 1;
  direct_op         direct_lanes [$];
  int               direct_credits [PORTS];
  int               direct_arriving [PORTS];
  int               direct_credit_log [PORTS][longint];
  direct_issue_t    direct_issues [PORTS][$];
  direct_deferral_t direct_deferrals [PORTS][$];
  direct_deferral_t direct_extra [$];
  direct_load_t     direct_loads [$];
  bit               direct_miss_at [longint];
  bit [1:0]         direct_restore_at [longint];
  bit               direct_tag_poison [REGS];
  int               direct_defer_delay = 3;
  int               direct_port_delay [PORTS] = '{0, 0, 0, 0};
  int               direct_deferrals_sent [PORTS];

  // issue word checks
  function automatic void direct_check_first(direct_op op, bit [ISSUE_W-1:0] word);
    string who;
    who = $sformatf("port %0d op %0d", op.port, op.id);
    if (word[IW_SRC1_VALID] != op.src_valid[0] || (op.src_valid[0] && word[IW_SRC1_LSB +: TAG_W] != op.src[0]))
      fail($sformatf("%s: source 1 %0d/%h, dispatched %0d/%h", who, word[IW_SRC1_VALID], word[IW_SRC1_LSB +: TAG_W], op.src_valid[0], op.src[0]));
    if (word[IW_SRC2_VALID] != op.src_valid[1] || (op.src_valid[1] && word[IW_SRC2_LSB +: TAG_W] != op.src[1]))
      fail($sformatf("%s: source 2 %0d/%h, dispatched %0d/%h", who, word[IW_SRC2_VALID], word[IW_SRC2_LSB +: TAG_W], op.src_valid[1], op.src[1]));
    if (word[IW_USE_LSB +: 2] != USE_NONE || word[IW_OPERAND_LSB +: OPERAND_W] != '0)
      fail($sformatf("%s: operand use %0d, operand %h on a first issue", who, word[IW_USE_LSB +: 2], word[IW_OPERAND_LSB +: OPERAND_W]));
  endfunction

  function automatic void direct_check_rebuilt(direct_op op, bit [ISSUE_W-1:0] word);
    string who;
    bit [1:0] kind;
    bit position;
    bit [OPERAND_W-1:0] operand;
    bit valid_expected [2];
    bit [7:0] tag_expected [2];
    bit [1:0] use_expected;
    who = $sformatf("port %0d op %0d (re-inserted)", op.port, op.id);
    kind = op.defer_word[FW_KIND_LSB +: 2];
    position = op.defer_word[FW_WAIT_POS];
    operand = op.defer_word[FW_OPERAND_LSB +: OPERAND_W];
    valid_expected[position] = 1;
    tag_expected[position] = op.defer_word[FW_WAIT_LSB +: TAG_W];
    valid_expected[!position] = kind == KIND_TAG;
    tag_expected[!position] = (kind == KIND_TAG) ? operand[TAG_W-1:0] : 8'h00;
    use_expected = (kind == KIND_VALUE) ? (position ? USE_SRC1 : USE_SRC2) : USE_NONE;
    if (word[IW_SRC1_VALID] != valid_expected[0] || word[IW_SRC1_LSB +: TAG_W] != tag_expected[0])
      fail($sformatf("%s: source 1 %0d/%h, expected %0d/%h", who, word[IW_SRC1_VALID], word[IW_SRC1_LSB +: TAG_W], valid_expected[0], tag_expected[0]));
    if (word[IW_SRC2_VALID] != valid_expected[1] || word[IW_SRC2_LSB +: TAG_W] != tag_expected[1])
      fail($sformatf("%s: source 2 %0d/%h, expected %0d/%h", who, word[IW_SRC2_VALID], word[IW_SRC2_LSB +: TAG_W], valid_expected[1], tag_expected[1]));
    if (word[IW_USE_LSB +: 2] != use_expected) fail($sformatf("%s: operand use %0d, expected %0d", who, word[IW_USE_LSB +: 2], use_expected));
    if (word[IW_OPERAND_LSB +: OPERAND_W] != ((use_expected == USE_NONE) ? '0 : operand))
      fail($sformatf("%s: operand %h, expected %h", who, word[IW_OPERAND_LSB +: OPERAND_W], (use_expected == USE_NONE) ? '0 : operand));
  endfunction

  // Execution captures the value of a clean other source, or names a poisoned
  // one, as of the cycle in which the op is at the issue pins.
  function automatic bit [DEFER_W-1:0] direct_deferral_word(bit [ISSUE_W-1:0] word);
    bit [DEFER_W-1:0] deferral;
    bit valid [2];
    bit [7:0] tag [2];
    bit poisoned [2];
    bit position;
    bit [1:0] use_now;
    deferral = '0;
    deferral[PAYLOAD_W-1:0] = word[PAYLOAD_W-1:0];
    deferral[FW_CKPT] = word[IW_CKPT];
    deferral[FW_LAT_LSB +: 2] = word[IW_LAT_LSB +: 2];
    valid[0] = word[IW_SRC1_VALID];
    tag[0] = word[IW_SRC1_LSB +: TAG_W];
    valid[1] = word[IW_SRC2_VALID];
    tag[1] = word[IW_SRC2_LSB +: TAG_W];
    use_now = word[IW_USE_LSB +: 2];
    for (int k = 0; k < 2; k++) poisoned[k] = valid[k] && direct_tag_poison[tag[k]];
    if (use_now != USE_NONE) begin
      position = use_now == USE_SRC1;
      deferral[FW_KIND_LSB +: 2] = KIND_VALUE;
      deferral[FW_OPERAND_LSB +: OPERAND_W] = word[IW_OPERAND_LSB +: OPERAND_W];
    end else begin
      position = poisoned[0] ? 1'b0 : poisoned[1] ? 1'b1 : !valid[0];
      if (!valid[!position]) begin
        deferral[FW_KIND_LSB +: 2] = KIND_NONE;
        deferral[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
      end else if (poisoned[!position]) begin
        deferral[FW_KIND_LSB +: 2] = KIND_TAG;
        deferral[FW_OPERAND_LSB +: OPERAND_W] = {56'(rng.next()), tag[!position]};
      end else begin
        deferral[FW_KIND_LSB +: 2] = KIND_VALUE;
        deferral[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
      end
    end
    deferral[FW_WAIT_POS] = position;
    deferral[FW_WAIT_LSB +: TAG_W] = tag[position];
    return deferral;
  endfunction

  // one issue at the pins
  function automatic void direct_issue(int port, bit [ISSUE_W-1:0] word);
    int id;
    bit poison;
    direct_op op;
    id = int'(word[31:0]);
    poison = word[IW_POISON];
    if (!direct_ops.exists(id)) begin
      fail($sformatf("port %0d issued an unknown op (immediate %h)", port, word[63:0]));
      return;
    end
    op = direct_ops[id];
    if (op.port != port) fail($sformatf("op %0d of port %0d issued on port %0d", id, op.port, port));
    if (op.cancelled_at >= 0 && direct_cycle > op.cancelled_at + 2)
      fail($sformatf("port %0d op %0d of checkpoint %0d issued after cycle 2 of its restore in cycle %0d", port, id, op.ckpt, op.cancelled_at));
    if (word[PAYLOAD_W-1:0] != op.payload) fail($sformatf("port %0d op %0d: payload %h, expected %h", port, id, word[PAYLOAD_W-1:0], op.payload));
    if (word[IW_LAT_LSB +: 2] != op.lat || word[IW_CKPT] != op.ckpt)
      fail($sformatf("port %0d op %0d: class %0d checkpoint %0d, expected %0d and %0d", port, id, word[IW_LAT_LSB +: 2], word[IW_CKPT], op.lat, op.ckpt));
    if (op.in_buffer) direct_check_rebuilt(op, word);
    else if (op.issues.size() == 0) direct_check_first(op, word);
    else fail($sformatf("port %0d op %0d issued again without a deferral since its issue in cycle %0d", port, id, op.issues[$]));
    op.issues.push_back(direct_cycle);
    op.poisons.push_back(poison);
    op.in_buffer = 0;
    direct_issues[port].push_back('{direct_cycle, id, poison});
    if (!poison) begin
      if (op.clean_at >= 0) fail($sformatf("port %0d op %0d issued clean again (first in cycle %0d)", port, id, op.clean_at));
      op.clean_at = direct_cycle;
    end
    if (op.dest_valid && !(op.lat == LAT_LOAD && !poison)) direct_tag_poison[op.dest] = poison;
    if (poison && op.cancelled_at < 0) begin
      direct_deferral_t d;
      d.due = direct_cycle + ((direct_port_delay[port] > 0) ? direct_port_delay[port] : direct_defer_delay);
      if (direct_deferrals[port].size() > 0 && direct_deferrals[port][$].due >= d.due) d.due = direct_deferrals[port][$].due + 1;
      d.id = id;
      d.word = direct_deferral_word(word);
      d.dropped = 0;
      direct_deferrals[port].push_back(d);
      op.owes_deferral = 1;
    end
  endfunction

  function automatic void direct_observe();
    if ($isunknown(issue_valid) || $isunknown(credit_count)) fail($sformatf("unknown control output: issue_valid %b credit_count %h", issue_valid, credit_count));
    for (int p = 0; p < PORTS; p++) begin
      int returned;
      if (direct_in_reset) begin
        direct_credits[p] = 0;
        direct_arriving[p] = 0;
        continue;
      end
      returned = credit_count[p*CREDIT_W +: CREDIT_W];
      direct_credits[p] += direct_arriving[p];
      direct_arriving[p] = returned;
      if (returned != 0) direct_credit_log[p][direct_cycle] = returned;
      if (direct_credits[p] + direct_arriving[p] > ENTRIES)
        fail($sformatf("port %0d: rename holds %0d credits, more than %0d", p, direct_credits[p] + direct_arriving[p], ENTRIES));
    end
    for (int p = 0; p < PORTS; p++) if (issue_valid[p]) direct_issue(p, issue_uop[p*ISSUE_W +: ISSUE_W]);
  endfunction

  function automatic bit [DISP_W-1:0] direct_dispatch_word(direct_op op);
    bit [DISP_W-1:0] word;
    word = '0;
    word[31:0] = op.id;
    word[63:32] = 32'(rng.next());
    word[PL_OPCODE_LSB +: PL_OPCODE_W] = 11'(rng.next());
    word[PL_DEST_LSB +: TAG_W] = op.dest;
    word[PL_DEST_VALID] = op.dest_valid;
    word[PL_ROB_LSB +: PL_ROB_W] = 8'(op.id);
    word[DW_SRC1_LSB +: TAG_W] = op.src[0];
    word[DW_SRC1_VALID] = op.src_valid[0];
    word[DW_SRC2_LSB +: TAG_W] = op.src[1];
    word[DW_SRC2_VALID] = op.src_valid[1];
    word[DW_QUEUE_LSB +: 2] = 2'(op.port);
    word[DW_CKPT] = op.ckpt;
    word[DW_LAT_LSB +: 2] = op.lat;
    word[DISP_W-1:DW_USED_W] = {rng.next(), rng.next()};
    return word;
  endfunction

  // the inputs of one cycle
  function automatic void direct_drive();
    bit [LANES-1:0]            lane_valid;
    bit [LANES*DISP_W-1:0]     lane_uop;
    bit [PORTS-1:0]            defer_now;
    bit [PORTS*DEFER_W-1:0]    defer_word_now;
    bit [LOAD_LANES-1:0]       load_now;
    bit [LOAD_LANES*TAG_W-1:0] load_tag_now;
    bit [LOAD_LANES-1:0]       load_poison_now;
    bit [CHECKPOINTS-1:0]      restore_now;
    bit [PORTS-1:0]            used;
    int                        lane;
    lane_valid = '0;
    lane_uop = '0;
    defer_now = '0;
    defer_word_now = '0;
    load_now = '0;
    load_tag_now = '0;
    load_poison_now = '0;
    restore_now = direct_restore_at.exists(direct_cycle) ? direct_restore_at[direct_cycle] : '0;

    // retire unit first, so that execution drops what a restore cancels
    if (restore_now != '0) begin
      foreach (direct_ops[id]) begin
        direct_op op;
        op = direct_ops[id];
        if (restore_now[op.ckpt] && op.dispatched >= 0 && op.clean_at < 0 && op.cancelled_at < 0) op.cancelled_at = direct_cycle;
      end
    end

    // execution: deferrals in issue order, then the words without a reservation
    for (int p = 0; p < PORTS; p++) begin
      while (direct_deferrals[p].size() > 0 && direct_ops[direct_deferrals[p][0].id].cancelled_at >= 0) begin
        direct_ops[direct_deferrals[p][0].id].owes_deferral = 0;
        void'(direct_deferrals[p].pop_front());
      end
      if (direct_deferrals[p].size() > 0 && direct_deferrals[p][0].due <= direct_cycle) begin
        direct_deferral_t d;
        direct_op op;
        d = direct_deferrals[p].pop_front();
        op = direct_ops[d.id];
        defer_now[p] = 1;
        defer_word_now[p*DEFER_W +: DEFER_W] = d.word;
        op.owes_deferral = 0;
        op.in_buffer = !d.dropped;
        op.defer_word = d.word;
        op.deferred_at = direct_cycle;
        direct_deferrals_sent[p]++;
        if (d.dropped && !direct_in_reset) model.defer_dropped(direct_cycle);
      end
    end
    while (direct_extra.size() > 0 && direct_extra[0].due <= direct_cycle) begin
      direct_deferral_t d;
      int p;
      d = direct_extra.pop_front();
      p = direct_ops[d.id].port;
      if (defer_now[p]) fail("bench: an extra deferral met another one on its lane");
      if (d.due != direct_cycle) fail($sformatf("bench: an extra deferral due in cycle %0d went in cycle %0d", d.due, direct_cycle));
      defer_now[p] = 1;
      defer_word_now[p*DEFER_W +: DEFER_W] = d.word;
      direct_ops[d.id].in_buffer = !d.dropped;
      direct_ops[d.id].defer_word = d.word;
      direct_ops[d.id].deferred_at = direct_cycle;
      if (d.dropped && !direct_in_reset) model.defer_dropped(direct_cycle);
    end

    // load-return lanes
    lane = 0;
    for (int i = 0; i < direct_loads.size() && lane < LOAD_LANES; i++) begin
      if (direct_loads[i].at > direct_cycle) continue;
      load_now[lane] = 1;
      load_tag_now[lane*TAG_W +: TAG_W] = direct_loads[i].tag;
      load_poison_now[lane] = direct_loads[i].poison;
      direct_tag_poison[direct_loads[i].tag] = direct_loads[i].poison;
      direct_loads.delete(i);
      i--;
      lane++;
    end

    // rename, in order, one lane a sub-queue and only against a credit
    used = '0;
    lane = 0;
    while (direct_lanes.size() > 0 && lane < LANES) begin
      direct_op op;
      op = direct_lanes[0];
      if (used[op.port] || direct_credits[op.port] == 0) break;
      void'(direct_lanes.pop_front());
      lane_valid[lane] = 1;
      lane_uop[lane*DISP_W +: DISP_W] = direct_dispatch_word(op);
      op.payload = lane_uop[lane*DISP_W +: PAYLOAD_W];
      op.dispatched = direct_cycle;
      direct_credits[op.port]--;
      used[op.port] = 1;
      lane++;
    end

    if (direct_in_reset) begin
      lane_valid = '0;
      defer_now = '0;
      load_now = '0;
      restore_now = '0;
    end
    disp_valid <= lane_valid;
    disp_uop <= lane_uop;
    defer_valid <= defer_now;
    defer_uop <= defer_word_now;
    load_valid <= load_now;
    load_tag <= load_tag_now;
    load_poison <= load_poison_now;
    ret_restore <= restore_now;
    ret_miss <= !direct_in_reset && direct_miss_at.exists(direct_cycle);
    if (direct_release_at == direct_cycle) core_rst_n <= 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (direct_active) begin
      direct_cycle++;
      model.cycle = direct_cycle;
      if (direct_judged) direct_observe();
      direct_drive();
    end
    ->direct_tick;
  end

  task automatic direct_cycles(int count);
    repeat (count) @(direct_tick);
  endtask

  // directed ops
  function automatic int direct_send(int port, bit [1:0] lat, int src1, int src2, int dest, bit ckpt = 1'b0);
    direct_op op;
    op = new(direct_next_id++);
    op.port = port;
    op.lat = lat;
    op.ckpt = ckpt;
    op.src_valid[0] = src1 >= 0;
    op.src[0] = (src1 >= 0) ? 8'(src1) : 8'h00;
    op.src_valid[1] = src2 >= 0;
    op.src[1] = (src2 >= 0) ? 8'(src2) : 8'h00;
    op.dest_valid = dest >= 0;
    op.dest = (dest >= 0) ? 8'(dest) : 8'h00;
    direct_ops[op.id] = op;
    direct_lanes.push_back(op);
    return op.id;
  endfunction

  task automatic direct_wait_sent();
    int waited;
    waited = 0;
    while (direct_lanes.size() > 0 && waited < 3000) begin
      direct_cycles(1);
      waited++;
    end
    if (direct_lanes.size() > 0) fail("bench: directed ops were never sent");
  endtask

  task automatic direct_wait_issues(int id, int count, int limit);
    int waited;
    waited = 0;
    while (direct_ops[id].issues.size() < count && waited < limit) begin
      direct_cycles(1);
      waited++;
    end
    if (direct_ops[id].issues.size() < count) fail($sformatf("op %0d issued %0d times in %0d cycles, expected %0d", id, direct_ops[id].issues.size(), limit, count));
  endtask

  function automatic void direct_load_return(int tag, bit poison, longint at);
    direct_loads.push_back('{at, 8'(tag), poison});
  endfunction

  // a load that misses on its lane two cycles after its issue, its data still out
  task automatic direct_missed_load(int port, int tag);
    int id;
    id = direct_send(port, LAT_LOAD, 1, -1, tag);
    direct_wait_sent();
    direct_wait_issues(id, 1, 40);
    direct_load_return(tag, 1'b1, direct_cycle + 2);
    direct_cycles(6);
  endtask

  task automatic direct_deferred_count(int port, int count, int limit);
    int waited;
    waited = 0;
    while (direct_deferrals_sent[port] < count && waited < limit) begin
      direct_cycles(1);
      waited++;
    end
    if (direct_deferrals_sent[port] < count) fail($sformatf("port %0d sent %0d deferrals in %0d cycles, expected %0d", port, direct_deferrals_sent[port], limit, count));
  endtask

  // wait until no port has issued for 40 cycles and no deferral is due
  task automatic direct_settle(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < limit) begin
      bit busy;
      direct_cycles(1);
      waited++;
      busy = issue_valid != '0 || direct_lanes.size() > 0 || direct_extra.size() > 0;
      for (int p = 0; p < PORTS; p++) if (direct_deferrals[p].size() > 0) busy = 1;
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 40) fail($sformatf("the block was still busy after %0d cycles", limit));
  endtask

  // STATUS, whose defer_drop bit must match the model on every access and
  // whose bits [31:14] are reserved and must read 0
  task automatic direct_status(output logic [31:0] data);
    direct_status_read(data, 1'b0);
  endtask

  task automatic direct_status_read(output logic [31:0] data, input bit placed);
    logic [1:0] resp;
    bit flag;
    axi_read(REG_STATUS, data, resp, placed, placed);
    flag = model.drop_flag(direct_served_cycle(last_read_edge));
    if (resp !== RESP_OKAY) fail($sformatf("STATUS read answered %b", resp));
    else if (data[STATUS_DEFER_DROP] !== flag)
      fail($sformatf("STATUS defer_drop reads %b in cycle %0d, expected %b (STATUS %h)", data[STATUS_DEFER_DROP], direct_served_cycle(last_read_edge), flag, data));
    if (data[31:14] !== '0) fail($sformatf("STATUS reserved bits [31:14] read %h", data[31:14]));
  endtask

  // the other bits as given, defer_drop as the model has it for the last read
  function automatic logic [31:0] direct_status_expected(logic [31:0] others);
    return model.status_value(others, direct_served_cycle(last_read_edge));
  endfunction

  task automatic direct_expect_status(logic [31:0] expected, string when);
    logic [31:0] data;
    direct_status(data);
    expected = direct_status_expected(expected);
    if (data !== expected) fail($sformatf("STATUS %s reads %h, expected %h", when, data, expected));
  endtask

  // the cycle that starts at the edge where the register file serves an
  // access taken at the axi_clk edge given (A0 + 3)
  function automatic longint direct_served_cycle(longint taken);
    return taken + 3 + cycle_offset;
  endfunction

  task automatic direct_counter(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("counter %h read answered %b", address, resp));
  endtask

  // A write of CONTROL, taken at the axi_clk edge that makes it act in cycle
  // due (or the cycle before, by phase), or at once when due is -1. The slices
  // see a write one cycle after the register file serves it at A0 + 3.
  task automatic direct_control_write(logic [31:0] value, longint due, output longint acting);
    logic [1:0] resp;
    longint offset;
    longint taken;
    direct_cycles(1);
    offset = direct_cycle - core_edges;
    if (due >= 0) begin
      taken = due - 4 - offset;
      if (taken % 2 == 0) taken--;
      wait_axi_edge(taken);
      axi_write(REG_CONTROL, value, 4'b0001, resp, 1'b1);
    end else begin
      axi_write(REG_CONTROL, value, 4'b0001, resp);
    end
    if (resp !== RESP_OKAY) fail($sformatf("CONTROL write answered %b", resp));
    acting = last_write_edge + 4 + offset;
  endtask

  // STATUS as the register file serves it in cycle due, or in the cycle after
  // when due falls between two axi_clk edges
  task automatic direct_status_in(longint due, output logic [31:0] data, output longint served);
    longint offset;
    longint taken;
    direct_cycles(1);
    offset = direct_cycle - core_edges;
    taken = due - 3 - offset;
    if (taken % 2 == 0) taken++;
    wait_axi_edge(taken);
    direct_status_read(data, 1'b1);
    if (last_read_edge != taken) fail($sformatf("bench: STATUS read taken at edge %0d, planned %0d", last_read_edge, taken));
    served = last_read_edge + 3 + offset;
  endtask

  // each op of a case issued clean exactly once and owes nothing
  function automatic void direct_expect_finished(int first, int last, string name);
    int unfinished;
    unfinished = 0;
    for (int id = first; id <= last; id++) begin
      direct_op op;
      op = direct_ops[id];
      if (op.cancelled_at >= 0) continue;
      if (op.clean_at < 0 || op.in_buffer || op.owes_deferral) begin
        unfinished++;
        if (unfinished <= 4) fail($sformatf("%s: op %0d on port %0d did not finish (%0d issues, %0d poisoned, in buffer %0d)", name, id, op.port, op.issues.size(), op.poisoned_issues(), op.in_buffer));
      end
    end
    if (unfinished > 4) fail($sformatf("%s: %0d ops did not finish", name, unfinished));
  endfunction

  function automatic void direct_expect_issue(int id, int index, longint cycle, bit poison, string name);
    direct_op op;
    op = direct_ops[id];
    if (op.issues.size() <= index) fail($sformatf("%s: op %0d issued %0d times, expected issue %0d%s", name, id, op.issues.size(), index + 1, (cycle >= 0) ? $sformatf(" in cycle %0d", cycle) : ""));
    else if ((cycle >= 0 && op.issues[index] != cycle) || op.poisons[index] != poison)
      fail($sformatf("%s: issue %0d of op %0d in cycle %0d with poison %0d, expected cycle %0d with poison %0d", name, index + 1, id, op.issues[index], op.poisons[index], cycle, poison));
  endfunction

  // every port holds its credits again, and the block is empty
  task automatic direct_expect_idle(string name);
    for (int p = 0; p < PORTS; p++) begin
      if (direct_credits[p] + direct_arriving[p] != ENTRIES) fail($sformatf("%s: port %0d: rename holds %0d credits, expected %0d", name, p, direct_credits[p] + direct_arriving[p], ENTRIES));
    end
    direct_expect_status(32'h0000_00FF, {"after ", name});
  endtask

  task automatic direct_power_on();
    axi_idle_master();
    axi_rst_n = 0;
    core_rst_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      direct_credits[p] = 0;
      direct_arriving[p] = 0;
      direct_deferrals_sent[p] = 0;
    end
    for (int t = 0; t < REGS; t++) direct_tag_poison[t] = 0;
    direct_active = 1;
    direct_cycles(4);
    cycle_offset = direct_cycle - core_edges;
    direct_judged = 1;
    direct_cycles(16);
    axi_rst_n = 1;
    direct_cycles(6);
    direct_release();
  endtask

  // Core reset, released so that the first axi_clk edge F after E2 comes one
  // core_clk edge after it. The register file then serves a read taken at F
  // at E2 + 4, which starts cycle R + 4, the cycle of the initial credits. A
  // read taken one axi_clk edge earlier is answered SLVERR. A case that
  // checks the read at F gives its name for the message.
  task automatic direct_release(string name = "");
    longint e2;
    longint f;
    longint r;
    logic [31:0] before_data;
    logic [31:0] at_data;
    logic [31:0] expected;
    logic [1:0] before_resp;
    logic [1:0] at_resp;
    axi_read(REG_STATUS, before_data, before_resp);
    while (core_edges % 2 == 0) direct_cycles(1);
    direct_release_at = direct_cycle + 1;
    e2 = core_edges + 3;
    f = (e2 % 2 == 0) ? e2 + 1 : e2 + 2;
    r = direct_cycle + 3;
    if (f != e2 + 1) fail("bench: F is not the edge after E2");
    fork
      begin
        wait_axi_edge(f);
        axi_read(REG_STATUS, at_data, at_resp, 1'b1);
      end
      begin
        while (direct_cycle < r) direct_cycles(1);
        direct_in_reset = 0;
      end
    join
    if (last_read_edge != f) fail($sformatf("bench: the STATUS read was taken at edge %0d, planned %0d", last_read_edge, f));
    if (before_resp !== RESP_SLVERR || before_data !== 32'h0) fail($sformatf("STATUS read in core reset answered %b with %h, expected SLVERR and 0", before_resp, before_data));
    expected = model.status_value(32'h0000_00FF, direct_served_cycle(f));
    if (name != "") name = {name, ": "};
    if (at_resp !== RESP_OKAY) fail($sformatf("%sSTATUS read taken at F answered %b", name, at_resp));
    else if (at_data !== expected) fail($sformatf("%sSTATUS read taken at F (served at the start of cycle R + 4) reads %h, expected %h, defer_drop %b", name, at_data, expected, at_data[STATUS_DEFER_DROP]));
    else $display("STATUS served at the start of cycle R + 4 (%0d), the cycle of the initial credits, reads %h", r + CREDIT_DELAY, at_data);
    direct_cycles(8);
    for (int p = 0; p < PORTS; p++) begin
      int total;
      total = 0;
      foreach (direct_credit_log[p][c]) if (c >= r) total += direct_credit_log[p][c];
      if (!direct_credit_log[p].exists(r + CREDIT_DELAY) || direct_credit_log[p][r + CREDIT_DELAY] != ENTRIES || total != ENTRIES)
        fail($sformatf("port %0d: initial credits not %0d in cycle R + 4 alone", p, ENTRIES));
    end
    direct_expect_status(32'h0000_00FF, "after the initial credits");
  endtask

  function automatic void direct_expect_order(int port, longint from, int ids [$], bit poison, string name);
    int seen [$];
    foreach (direct_issues[port][i]) begin
      if (direct_issues[port][i].cycle < from) continue;
      foreach (ids[k]) if (ids[k] == direct_issues[port][i].id && direct_issues[port][i].poison == poison) seen.push_back(ids[k]);
    end
    if (seen.size() < ids.size()) begin
      fail($sformatf("%s: %0d of %0d ops issued on port %0d from cycle %0d with poison %0d", name, seen.size(), ids.size(), port, from, poison));
      return;
    end
    for (int k = 0; k < ids.size(); k++) begin
      if (seen[k] != ids[k]) begin
        fail($sformatf("%s: issue %0d on port %0d from cycle %0d is op %0d, expected op %0d", name, k + 1, port, from, seen[k], ids[k]));
        return;
      end
    end
  endfunction

  task automatic direct_wait_buffered(int id, int limit);
    int waited;
    waited = 0;
    while (!direct_ops[id].in_buffer && waited < limit) begin
      direct_cycles(1);
      waited++;
    end
    if (!direct_ops[id].in_buffer) fail($sformatf("bench: op %0d was not deferred within %0d cycles", id, limit));
  endtask

  // A deferral without a reservation, of an op that was never dispatched, at
  // the pins in cycle due. The case says whether its bank pair drops it.
  function automatic int direct_unreserved(int port, longint due, bit dropped, bit ckpt = 1'b0);
    direct_op op;
    bit [DEFER_W-1:0] word;
    op = new(direct_next_id++);
    op.port = port;
    op.lat = LAT_ONE;
    op.ckpt = ckpt;
    op.src_valid[0] = 1;
    op.src[0] = 8'd9;
    op.dispatched = direct_cycle;
    word = '0;
    word[31:0] = op.id;
    word[63:32] = 32'(rng.next());
    word[PL_OPCODE_LSB +: PL_OPCODE_W] = 11'(rng.next());
    word[PL_ROB_LSB +: PL_ROB_W] = 8'(op.id);
    word[FW_OPERAND_LSB +: OPERAND_W] = rng.next();
    word[FW_WAIT_LSB +: TAG_W] = 8'd9;
    word[FW_KIND_LSB +: 2] = KIND_NONE;
    word[FW_LAT_LSB +: 2] = LAT_ONE;
    word[FW_CKPT] = ckpt;
    op.payload = word[PAYLOAD_W-1:0];
    direct_ops[op.id] = op;
    direct_extra.push_back('{due, op.id, word, dropped});
    return op.id;
  endfunction

  // Case 1. 256 deferrals that keep the rules fill bank pair 3, four of them
  // in its re-insertion queue. Of five more without a reservation, four are
  // written and the fifth is dropped, and no live slot is overwritten.
  task automatic redefer_beyond_reservations(input int port);
    int first;
    int last;
    int extra [5];
    int expected [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    longint miss;
    direct_counter(REG_DEFERRALS, count_before);
    direct_missed_load(0, 90);
    first = direct_next_id;
    for (int i = 0; i < SLOTS; i++) void'(direct_send(port, LAT_ONE, 90, 8, -1));
    last = direct_next_id - 1;
    direct_wait_sent();
    direct_deferred_count(port, SLOTS, 800);
    direct_cycles(20);
    for (int id = first; id <= last; id++) begin
      if (direct_ops[id].issues.size() != 1 || !direct_ops[id].poisons[0] || !direct_ops[id].in_buffer) begin
        fail($sformatf("bench: op %0d of the full pair was not issued poisoned and deferred", id));
        break;
      end
    end

    // The bank pair asserts execution's reservation rule, which the extra
    // deferrals break on purpose, so assertions stay off to the end of the run,
    // or to the first drain of the cases of test=defer_drop when they follow.
    $assertoff;
    for (int i = 0; i < 5; i++) extra[i] = direct_unreserved(port, direct_cycle + 1 + i, i == 4);
    direct_cycles(12);
    direct_counter(REG_DEFERRALS, count_after);
    if (count_after - count_before != SLOTS + 4) fail($sformatf("DEFER_COUNT rose by %0d, expected %0d (four extra written, the fifth dropped)", count_after - count_before, SLOTS + 4));
    direct_status(status);
    if (status[4 + port] !== 1'b0 || status[11:8] !== 4'b0000) fail($sformatf("STATUS %h with bank pair %0d full and no drain", status, port));

    direct_load_return(90, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    while (direct_cycle < miss + 20) direct_cycles(1);
    direct_status(status);
    if (status[8 + port] !== 1'b1) fail($sformatf("STATUS %h in the drain of bank pair %0d, bit %0d not set", status, port, 8 + port));
    direct_settle(1000);

    for (int id = first; id <= last; id++) expected.push_back(id);
    for (int i = 0; i < 4; i++) expected.push_back(extra[i]);
    direct_expect_order(port, miss, expected, 1'b0, "deferrals beyond the reservations");
    direct_expect_issue(first, 1, miss + 5, 1'b0, "deferrals beyond the reservations");
    direct_expect_finished(first, last, "deferrals beyond the reservations");
    for (int i = 0; i < 4; i++) direct_expect_issue(extra[i], 0, -1, 1'b0, "extra deferral");
    if (direct_ops[extra[4]].issues.size() != 0) fail($sformatf("the dropped fifth extra deferral (op %0d) was re-inserted in cycle %0d", extra[4], direct_ops[extra[4]].issues[0]));
    $display("bank pair %0d: %0d legal and 4 extra deferrals re-inserted from cycle %0d, the fifth dropped", port, SLOTS, miss + 5);
    direct_expect_idle("deferrals beyond the reservations");
  endtask

  // Case 3. A class 2 op P re-inserted in cycle s broadcasts in s + 3. Its
  // consumer five places behind it is filled in that cycle and sees the
  // broadcast only through the look-up's copy of the port's own grant bus.
  task automatic redefer_own_bus_bypass();
    int producer;
    int fillers [4];
    int consumer;
    int order [$];
    longint start;
    longint miss;
    direct_missed_load(3, 100);
    start = direct_cycle;
    producer = direct_send(0, LAT_THREE, 100, 2, 101);
    for (int i = 0; i < 4; i++) fillers[i] = direct_send(0, LAT_ONE, 100, 3, -1);
    direct_wait_sent();
    direct_cycles(2);
    consumer = direct_send(0, LAT_ONE, 101, 4, -1);
    direct_wait_sent();
    direct_wait_buffered(consumer, 40);
    order = '{producer, fillers[0], fillers[1], fillers[2], fillers[3], consumer};
    direct_expect_order(0, start, order, 1'b1, "bench: own-bus case");
    direct_cycles(10);
    direct_load_return(100, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(producer, 1, miss + 5, 1'b0, "own-bus look-up");
    for (int i = 0; i < 4; i++) direct_expect_issue(fillers[i], 1, miss + 6 + i, 1'b0, "own-bus look-up");
    direct_expect_issue(consumer, 1, miss + 10, 1'b0, "own-bus look-up: consumer five places behind the class 2 producer");
    if (direct_ops[consumer].issues.size() != 2) fail($sformatf("own-bus look-up: the consumer issued %0d times, expected 2", direct_ops[consumer].issues.size()));
    direct_expect_finished(producer, consumer, "own-bus look-up");
    $display("class 2 producer op %0d re-issued in cycle %0d, its consumer op %0d in cycle %0d", producer, direct_ops[producer].issues[$], consumer, direct_ops[consumer].issues[$]);
    direct_expect_idle("own-bus look-up");
  endtask

  // Case 4, one ret_miss. X waits for load B, Z reads X's result and Y waits
  // for load A, all on one port in that order. A returns. X is selected
  // poisoned in the update cycle and lands behind Z, which the update made
  // not ready. Z waits four cycles and is rotated, Y goes, and X and Z go
  // round once more and wait for B. A second ret_miss then drains them. With
  // hold set, CONTROL.defer_disable is 1 from cycle m + 3 (or m + 2, by the
  // axi_clk phase) to the end of the first drain, which must not change it.
  task automatic redefer_rotation_one_miss(int port, int tags, bit hold);
    int x;
    int z;
    int y;
    longint start;
    longint miss;
    longint hold_from;
    longint hold_to;
    logic [31:0] status;
    direct_missed_load(3, tags);
    direct_missed_load(3, tags + 1);
    start = direct_cycle;
    x = direct_send(port, LAT_ONE, tags + 1, 5, tags + 2);
    z = direct_send(port, LAT_ONE, tags + 2, 6, -1);
    y = direct_send(port, LAT_ONE, tags, 7, -1);
    direct_wait_sent();
    direct_wait_buffered(y, 40);
    direct_expect_order(port, start, '{x, z, y}, 1'b1, "bench: rotation case");
    direct_cycles(10);
    direct_load_return(tags, 1'b0, direct_cycle + 1);
    miss = direct_cycle + (hold ? 10 : 4);
    direct_miss_at[miss] = 1;
    if (hold) begin
      direct_control_write(32'h3, miss + 3, hold_from);
      if (hold_from < miss + 2 || hold_from > miss + 3) fail($sformatf("bench: defer_disable set from cycle m + %0d, planned m + 3", hold_from - miss));
    end
    direct_settle(300);
    if (hold) begin
      direct_control_write(32'h1, -1, hold_to);
      if (hold_to <= direct_ops[z].issues[$]) fail("bench: defer_disable cleared before the end of the first drain");
      $display("defer_disable 1 in cycles m + %0d to m + %0d of the rotation case on port %0d", hold_from - miss, hold_to - 1 - miss, port);
    end
    direct_expect_issue(x, 1, miss + 5, 1'b1, "rotation, one ret_miss: X in the update cycle");
    direct_expect_issue(z, 1, miss + 10, 1'b1, "rotation, one ret_miss: Z rotated after four cycles");
    direct_expect_issue(y, 1, miss + 11, 1'b0, "rotation, one ret_miss: Y after the rotation");
    direct_expect_issue(x, 2, -1, 1'b1, "rotation, one ret_miss: X again in the same drain");
    direct_expect_issue(z, 2, -1, 1'b1, "rotation, one ret_miss: Z again behind X");
    if (direct_ops[x].issues.size() == 3 && direct_ops[z].issues.size() == 3 && direct_ops[z].issues[2] <= direct_ops[x].issues[2])
      fail("rotation, one ret_miss: Z came back before X");
    if (direct_ops[x].issues.size() != 3 || direct_ops[z].issues.size() != 3)
      fail($sformatf("rotation, one ret_miss: X issued %0d and Z %0d times before B returned, expected 3 each", direct_ops[x].issues.size(), direct_ops[z].issues.size()));
    direct_status(status);
    if (status[11:8] !== 4'b0000 || status[4 + port] !== 1'b0) fail($sformatf("STATUS %h after the first drain, expected no drain and pair %0d holding X and Z", status, port));

    direct_load_return(tags + 1, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(x, 3, miss + 5, 1'b0, "rotation, second ret_miss: X");
    direct_expect_issue(z, 3, miss + 6, 1'b0, "rotation, second ret_miss: Z on X's broadcast");
    direct_expect_finished(x, y, "rotation, one ret_miss");
    direct_expect_idle("rotation, one ret_miss");
  endtask

  // Case 4, two ret_miss. On port 2, F0 and twenty more ops wait for load A,
  // X for load B and Z for X, in the order F0, X, F1 to F20, Z. X re-defers
  // in the first drain one cycle after its update, and a second ret_miss for
  // B comes while Z is still in the banks, so Z is not ready and stands in
  // front of X. Z is rotated, X issues clean and Z follows it, clean.
  task automatic redefer_rotation_two_misses();
    int f0;
    int x;
    int fillers [20];
    int z;
    int order [$];
    longint start;
    longint miss;
    longint rotation;
    direct_missed_load(3, 120);
    direct_missed_load(3, 121);
    start = direct_cycle;
    f0 = direct_send(2, LAT_ONE, 120, 5, -1);
    x = direct_send(2, LAT_ONE, 121, 6, 122);
    for (int i = 0; i < 20; i++) fillers[i] = direct_send(2, LAT_ONE, 120, 7, -1);
    z = direct_send(2, LAT_ONE, 122, 8, -1);
    direct_wait_sent();
    direct_wait_buffered(z, 60);
    order = '{f0, x};
    foreach (fillers[i]) order.push_back(fillers[i]);
    order.push_back(z);
    direct_expect_order(2, start, order, 1'b1, "bench: two-miss rotation case");
    direct_cycles(10);
    direct_load_return(120, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_load_return(121, 1'b0, miss + 8);
    direct_miss_at[miss + 10] = 1;
    direct_settle(400);
    direct_expect_issue(f0, 1, miss + 5, 1'b0, "rotation, two ret_miss: F0");
    direct_expect_issue(x, 1, miss + 6, 1'b1, "rotation, two ret_miss: X re-deferred after the update");
    order.delete();
    foreach (fillers[i]) order.push_back(fillers[i]);
    direct_expect_order(2, miss, order, 1'b0, "rotation, two ret_miss: F1 to F20");
    direct_expect_issue(z, 1, -1, 1'b1, "rotation, two ret_miss: Z rotated");
    if (direct_ops[z].issues.size() > 1 && direct_ops[fillers[19]].issues.size() > 1) begin
      rotation = direct_ops[z].issues[1];
      if (rotation != direct_ops[fillers[19]].issues[1] + 5)
        fail($sformatf("rotation, two ret_miss: Z issued poisoned in cycle %0d, expected five cycles after F20 (%0d)", rotation, direct_ops[fillers[19]].issues[1] + 5));
      if (rotation <= miss + 10 + 5) fail("bench: Z was re-inserted before the second update");
    end
    direct_expect_issue(x, 2, -1, 1'b0, "rotation, two ret_miss: X clean behind Z");
    direct_expect_issue(z, 2, -1, 1'b0, "rotation, two ret_miss: Z clean behind X");
    if (direct_ops[x].issues.size() == 3 && direct_ops[z].issues.size() == 3) begin
      if (!(direct_ops[z].issues[1] < direct_ops[x].issues[2] && direct_ops[x].issues[2] < direct_ops[z].issues[2]))
        fail($sformatf("rotation, two ret_miss: Z rotated %0d, X clean %0d, Z clean %0d, out of order", direct_ops[z].issues[1], direct_ops[x].issues[2], direct_ops[z].issues[2]));
      $display("two ret_miss: Z rotated in cycle %0d, X clean in %0d, Z clean in %0d (ret_miss in %0d and %0d)", direct_ops[z].issues[1], direct_ops[x].issues[2], direct_ops[z].issues[2], miss, miss + 10);
    end
    if (direct_ops[x].issues.size() != 3 || direct_ops[z].issues.size() != 3)
      fail($sformatf("rotation, two ret_miss: X issued %0d and Z %0d times, expected 3 each", direct_ops[x].issues.size(), direct_ops[z].issues.size()));
    direct_expect_finished(f0, z, "rotation, two ret_miss");
    direct_expect_idle("rotation, two ret_miss");
  endtask

  // Case 5. Checkpoint 1 is restored in cycle r = m + 7 of a drain with the
  // deferral lanes one cycle behind issue. On port 1 the rotation of Z
  // (checkpoint 1) is selected in r and never issues. On port 2 W1 to W5
  // (checkpoint 1) re-defer from the update cycle on and issue up to r + 2,
  // W1's deferral is at the pins in r - 1 and is written and cleared, and W6
  // is selected in r and never issues. Five entries of sub-queue 3 return
  // their credits in r + 3. Afterwards pairs 1 and 2 must each take exactly
  // 256 poisoned ops again, so no reservation of the restored ops is left.
  task automatic redefer_restore();
    int x;
    int z;
    int y;
    int load;
    int waiting [5];
    int w [8];
    int v [4];
    int first;
    int fill_first;
    int fill_last;
    int poisoned [PORTS];
    int unissued [PORTS];
    longint miss;
    longint restore;
    logic [31:0] status;
    direct_defer_delay = 1;
    first = direct_next_id;
    direct_missed_load(0, 130);
    direct_missed_load(0, 131);
    load = direct_send(3, LAT_LOAD, 1, -1, 133, 1'b1);
    direct_wait_sent();
    direct_wait_issues(load, 1, 40);
    for (int i = 0; i < 5; i++) waiting[i] = direct_send(3, LAT_ONE, 133, 9, -1, 1'b1);
    x = direct_send(1, LAT_ONE, 131, 5, 132, 1'b0);
    z = direct_send(1, LAT_ONE, 132, 6, -1, 1'b1);
    y = direct_send(1, LAT_ONE, 130, 7, -1, 1'b0);
    for (int i = 0; i < 8; i++) w[i] = direct_send(2, LAT_ONE, 131, 10 + i % 4, -1, 1'b1);
    for (int i = 0; i < 4; i++) v[i] = direct_send(2, LAT_ONE, 130, 14, -1, 1'b0);
    direct_wait_sent();
    direct_wait_buffered(y, 60);
    direct_wait_buffered(v[3], 60);
    direct_cycles(10);
    foreach (waiting[i]) if (direct_ops[waiting[i]].issues.size() != 0) fail("bench: an op waiting for the held load issued");

    direct_load_return(130, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    restore = miss + 7;
    direct_miss_at[miss] = 1;
    direct_restore_at[restore] = 2'b10;
    direct_settle(300);
    direct_expect_issue(x, 1, miss + 5, 1'b1, "restore: X in the update cycle");
    if (direct_ops[z].issues.size() != 1) fail($sformatf("restore: the rotation of Z selected in the restore cycle issued in cycle %0d", direct_ops[z].issues[$]));
    direct_expect_issue(y, 1, miss + 11, 1'b0, "restore: Y after the cancelled rotation");
    for (int i = 0; i < 5; i++) direct_expect_issue(w[i], 1, miss + 5 + i, 1'b1, "restore: re-deferral of checkpoint 1 up to cycle 2");
    for (int i = 5; i < 8; i++) if (direct_ops[w[i]].issues.size() != 1) fail($sformatf("restore: W%0d of checkpoint 1 issued in cycle %0d", i + 1, direct_ops[w[i]].issues[$]));
    if (direct_ops[w[0]].deferred_at != restore - 1) fail($sformatf("bench: W1's deferral was at the pins in cycle %0d, not r - 1", direct_ops[w[0]].deferred_at));
    for (int i = 1; i < 8; i++) if (direct_ops[w[i]].deferred_at > restore - 10) fail($sformatf("restore: execution deferred W%0d after the restore", i + 1));
    foreach (v[i]) direct_expect_issue(v[i], 1, -1, 1'b0, "restore: checkpoint 0 behind the cleared slots");
    for (int p = 1; p < PORTS; p++) begin
      for (longint c = restore - 2; c <= restore + 8; c++) begin
        int expected;
        expected = (p == 3 && c == restore + RESTORE_CREDIT) ? 5 : 0;
        if ((direct_credit_log[p].exists(c) ? direct_credit_log[p][c] : 0) != expected)
          fail($sformatf("restore: port %0d returned %0d credits in cycle r %s %0d, expected %0d", p, direct_credit_log[p].exists(c) ? direct_credit_log[p][c] : 0, (c < restore) ? "-" : "+", (c < restore) ? restore - c : c - restore, expected));
      end
    end
    foreach (waiting[i]) if (direct_ops[waiting[i]].issues.size() != 0) fail("restore: a cleared sub-queue entry issued");
    direct_expect_issue(x, 2, -1, 1'b1, "restore: X again in the same drain");
    direct_status(status);
    if (status !== direct_status_expected(32'h0000_00DF)) fail($sformatf("STATUS %h after the restore, expected %h (pair 1 holds X, pair 2 empty)", status, direct_status_expected(32'h0000_00DF)));
    direct_load_return(131, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(x, 3, miss + 5, 1'b0, "restore: X after B");
    direct_expect_finished(first, direct_next_id - 1, "restore");
    direct_expect_idle("restore");
    direct_defer_delay = 3;

    // 256 poisoned ops a pair again, and no more
    direct_missed_load(0, 134);
    fill_first = direct_next_id;
    for (int i = 0; i < SLOTS + 8; i++) begin
      void'(direct_send(1, LAT_ONE, 134, 15, -1));
      void'(direct_send(2, LAT_ONE, 134, 16, -1));
    end
    fill_last = direct_next_id - 1;
    direct_wait_sent();
    direct_cycles(80);
    poisoned = '{0, 0, 0, 0};
    unissued = '{0, 0, 0, 0};
    for (int id = fill_first; id <= fill_last; id++) begin
      if (direct_ops[id].issues.size() == 0) unissued[direct_ops[id].port]++;
      else if (direct_ops[id].poisons[0]) poisoned[direct_ops[id].port]++;
    end
    for (int p = 1; p <= 2; p++) begin
      if (poisoned[p] != SLOTS || unissued[p] != 8) fail($sformatf("restore: bank pair %0d took %0d poisoned ops after the restore (%0d waiting), expected %0d and 8", p, poisoned[p], unissued[p], SLOTS));
      else $display("bank pair %0d took %0d poisoned ops after the restore, 8 wait in sub-queue %0d", p, poisoned[p], p);
    end
    direct_load_return(134, 1'b0, direct_cycle + 1);
    direct_miss_at[direct_cycle + 4] = 1;
    direct_settle(1200);
    direct_expect_finished(fill_first, fill_last, "restore: refill");
    direct_expect_idle("restore: refill");
  endtask

  // Case 6. Port 0 holds four ops of load A, then ten groups of one op each of
  // loads B, C and A. A returns and ret_miss m1 starts the drain, B returns
  // and ret_miss m2 follows ten cycles later while C is still out. Every op
  // that issued poisoned in m2 + 5 or earlier is re-inserted again in the
  // same drain, and one issued poisoned later waits for the next ret_miss.
  task automatic redefer_two_misses_one_drain();
    int head [4];
    int b [10];
    int c [10];
    int a [10];
    int first;
    int covered_near;
    int uncovered_near;
    longint miss;
    longint second;
    logic [31:0] status;
    direct_missed_load(3, 140);
    direct_missed_load(3, 141);
    direct_missed_load(3, 142);
    first = direct_next_id;
    for (int i = 0; i < 4; i++) head[i] = direct_send(0, LAT_ONE, 140, 5, -1);
    for (int i = 0; i < 10; i++) begin
      b[i] = direct_send(0, LAT_ONE, 141, 6, -1);
      c[i] = direct_send(0, LAT_ONE, 142, 7, -1);
      a[i] = direct_send(0, LAT_ONE, 140, 8, -1);
    end
    direct_wait_sent();
    direct_wait_buffered(a[9], 60);
    direct_cycles(10);
    direct_load_return(140, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    second = miss + 10;
    direct_miss_at[miss] = 1;
    direct_load_return(141, 1'b0, miss + 8);
    direct_miss_at[second] = 1;
    direct_settle(600);

    direct_expect_issue(head[0], 1, miss + 5, 1'b0, "two ret_miss: first re-issue");
    foreach (b[i]) if (direct_ops[b[i]].clean_at < 0) fail($sformatf("two ret_miss: op B%0d (op %0d) was not issued clean in the drain", i, b[i]));
    foreach (a[i]) if (direct_ops[a[i]].clean_at < 0) fail($sformatf("two ret_miss: op A%0d (op %0d) was not issued clean in the drain", i, a[i]));
    covered_near = 0;
    uncovered_near = 0;
    foreach (c[i]) begin
      direct_op op;
      int expected;
      op = direct_ops[c[i]];
      if (op.issues.size() < 2) begin
        fail($sformatf("two ret_miss: op C%0d was not re-inserted", i));
        continue;
      end
      expected = (op.issues[1] <= second + 5) ? 3 : 2;
      if (op.issues.size() != expected || op.poisoned_issues() != op.issues.size())
        fail($sformatf("two ret_miss: op C%0d re-deferred in cycle %0d (m2 + %0d) issued %0d times (%0d poisoned), expected %0d, all poisoned", i, op.issues[1], op.issues[1] - second, op.issues.size(), op.poisoned_issues(), expected));
      if (op.issues[1] <= second + 5 && op.issues[1] >= second - 1) covered_near++;
      if (op.issues[1] > second + 5 && op.issues[1] <= second + 11) uncovered_near++;
    end
    if (covered_near == 0 || uncovered_near == 0) fail($sformatf("bench: %0d C ops re-deferred just before m2 + 5 and %0d just after", covered_near, uncovered_near));
    else $display("two ret_miss: %0d C ops re-deferred in m2 - 1 to m2 + 5 came back in the drain, %0d in m2 + 6 to m2 + 11 wait", covered_near, uncovered_near);
    direct_status(status);
    if (status[11:8] !== 4'b0000 || status[4] !== 1'b0) fail($sformatf("STATUS %h after the drain, expected no drain and pair 0 holding the C ops", status));

    direct_load_return(142, 1'b0, direct_cycle + 1);
    direct_miss_at[direct_cycle + 4] = 1;
    direct_settle(400);
    direct_expect_finished(first, direct_next_id - 1, "two ret_miss");
    direct_expect_idle("two ret_miss");
  endtask

  // Case 7. P (port 0, class 0) waits for load A and is deferred, and its
  // consumer C on port 1 follows it poisoned. Two class 2 ops of sub-queue 0
  // are selected in U - 2 and U - 1, so P, re-inserted in U, finds U + 1 and
  // U + 2 booked and broadcasts in U + 3. C, which the update made not ready,
  // sees that broadcast in U + 4, the fifth cycle of its wait, and must be
  // selected clean there rather than rotated.
  task automatic redefer_fifth_cycle_wake();
    int producer;
    int consumer;
    int slow [2];
    longint miss;
    direct_missed_load(3, 150);
    producer = direct_send(0, LAT_ONE, 150, 5, 151);
    consumer = direct_send(1, LAT_ONE, 151, 6, -1);
    direct_wait_sent();
    direct_wait_buffered(consumer, 40);
    direct_cycles(10);
    direct_load_return(150, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    while (direct_cycle < miss - 3) direct_cycles(1);
    slow[0] = direct_send(0, LAT_THREE, 7, -1, 152);
    slow[1] = direct_send(0, LAT_THREE, 8, -1, 153);
    direct_settle(300);
    direct_expect_issue(slow[0], 0, miss + 3, 1'b0, "bench: first class 2 op selected in U - 2");
    direct_expect_issue(slow[1], 0, miss + 4, 1'b0, "bench: second class 2 op selected in U - 1");
    direct_expect_issue(producer, 0, -1, 1'b1, "bench: P deferred");
    direct_expect_issue(consumer, 0, -1, 1'b1, "bench: C deferred behind P");
    direct_expect_issue(producer, 1, miss + 5, 1'b0, "fifth-cycle wake: P selected clean in the update cycle");
    direct_expect_issue(consumer, 1, miss + 9, 1'b0, "fifth-cycle wake: C woken in U + 4, selected, not rotated");
    if (direct_ops[consumer].issues.size() != 2) fail($sformatf("fifth-cycle wake: C issued %0d times, expected 2", direct_ops[consumer].issues.size()));
    direct_expect_finished(producer, slow[1], "fifth-cycle wake");
    direct_expect_idle("fifth-cycle wake");
  endtask

  // Case 8. On port 2, e (checkpoint 0) waits for load L. a (checkpoint 0)
  // and b (checkpoint 1) issue poisoned on load A before its ret_miss, and
  // execution returns port 2's deferrals 12 (phase 1: 13) cycles after
  // issue, so both are covered and still unwritten at the update. a's
  // deferral is at the pins in r - 1 = m + 3, and a restore of checkpoint 1
  // in r cancels b's. The phase moves m by one cycle against axi_clk, so that
  // a STATUS read planned for m + 3 is served in m + 3 in one run and m + 4 in
  // the other (m + 9 and m + 10 for the fall). L misses on a
  // load lane after the update, so e is selected poisoned after it and written
  // behind a. The drain must end after a's select, with e left for the next
  // ret_miss, and STATUS bit 10 must read 1 from m + 4 to the cycle after a's
  // select and 0 after that.
  task automatic redefer_restore_covered(int phase, int first_read);
    int load;
    int late;
    int early;
    int cancelled;
    int first;
    longint miss;
    longint restore;
    longint last_select;
    longint served [$];
    bit draining [$];
    int targets [2];
    logic [31:0] status;
    first = direct_next_id;
    direct_port_delay[2] = 12 + phase;
    direct_missed_load(3, 160);
    load = direct_send(3, LAT_LOAD, 1, -1, 161);
    direct_wait_sent();
    direct_wait_issues(load, 1, 40);
    late = direct_send(2, LAT_ONE, 161, 9, -1, 1'b0);
    direct_wait_sent();
    direct_cycles(4);
    early = direct_send(2, LAT_ONE, 160, 10, -1, 1'b0);
    cancelled = direct_send(2, LAT_ONE, 160, 11, -1, 1'b1);
    direct_wait_sent();
    direct_wait_issues(cancelled, 1, 20);
    direct_cycles(phase);
    direct_load_return(160, 1'b0, direct_cycle + 5);
    miss = direct_cycle + 8;
    direct_miss_at[miss] = 1;
    restore = direct_ops[cancelled].issues[0] + direct_port_delay[2];
    direct_restore_at[restore] = 2'b10;
    direct_load_return(161, 1'b1, miss + 3);
    if (direct_ops[early].issues[0] + direct_port_delay[2] != restore - 1 || restore - 1 != miss + 3)
      fail($sformatf("bench: a issued in m + %0d, its deferral not in r - 1 = m + 3", direct_ops[early].issues[0] - miss));

    // STATUS at the rise or at the fall after a's select in d + 5 = m + 8,
    // then after the drain
    targets = '{first_read, 21};
    foreach (targets[i]) begin
      longint at;
      direct_status_in(miss + targets[i], status, at);
      served.push_back(at);
      draining.push_back(status[10]);
    end
    direct_settle(300);

    direct_expect_issue(early, 1, -1, 1'b0, "restore with covered deferrals: a re-issued clean");
    if (direct_ops[early].issues.size() > 1 && direct_ops[early].issues[1] < restore + 7) fail($sformatf("restore with covered deferrals: a re-issued in r + %0d, before d + 8", direct_ops[early].issues[1] - restore));
    if (direct_ops[cancelled].issues.size() != 1 || direct_ops[cancelled].deferred_at >= 0) fail("restore with covered deferrals: b was deferred or issued again after its restore");
    direct_expect_issue(late, 0, -1, 1'b1, "restore with covered deferrals: e poisoned after the update");
    if (direct_ops[late].issues.size() > 0 && direct_ops[late].issues[0] <= miss + 5) fail($sformatf("bench: e issued in m + %0d, inside the drain's cover", direct_ops[late].issues[0] - miss));
    if (direct_ops[late].issues.size() != 1 || !direct_ops[late].in_buffer) fail($sformatf("restore with covered deferrals: e, selected after the update, was taken into the drain (%0d issues)", direct_ops[late].issues.size()));
    last_select = (direct_ops[early].issues.size() > 1) ? direct_ops[early].issues[1] - 3 : miss + 1000;
    foreach (served[i]) begin
      bit expected;
      expected = served[i] >= miss + 4 && served[i] <= last_select + 1;
      if (draining[i] !== expected) fail($sformatf("restore with covered deferrals: STATUS bit 10 reads %0d in cycle m + %0d, expected %0d (a selected in m + %0d)", draining[i], served[i] - miss, expected, last_select - miss));
    end
    $display("restore with covered deferrals: a selected in m + %0d, r = m + %0d, STATUS bit 10 reads %0d in m + %0d and %0d in m + %0d", last_select - miss, restore - miss, draining[0], served[0] - miss, draining[1], served[1] - miss);
    direct_status(status);
    if (status[11:8] !== 4'b0000 || status[6] !== 1'b0) fail($sformatf("STATUS %h after the drain, expected no drain and pair 2 holding e", status));

    direct_port_delay[2] = 0;
    direct_load_return(161, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(late, 1, miss + 5, 1'b0, "restore with covered deferrals: e at the next ret_miss");
    direct_expect_finished(first, direct_next_id - 1, "restore with covered deferrals");
    direct_expect_idle("restore with covered deferrals");
  endtask

  // Drain of a full bank pair with re-deferrals, one port for each value of
  // k (issue to deferral at the pins). In pattern 0 every op waits for load B,
  // which is still out at the ret_miss of load A, so each re-defers. In
  // pattern 1 every second op waits for A and issues clean. The figures go from
  // ret_miss to the last re-inserted issue of the drain.
  task automatic redefer_drain_times(int pattern, int delays [PORTS], int tags);
    int first;
    int last_issue [PORTS];
    longint miss;
    first = direct_next_id;
    direct_missed_load(3, tags);
    direct_missed_load(3, tags + 1);
    for (int p = 0; p < PORTS; p++) direct_port_delay[p] = delays[p];
    for (int i = 0; i < SLOTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (delays[p] > 0) void'(direct_send(p, LAT_ONE, (pattern == 1 && i % 2 == 1) ? tags : tags + 1, 20 + p, -1));
      end
    end
    direct_wait_sent();
    direct_cycles(40);
    for (int p = 0; p < PORTS; p++) if (delays[p] > 0 && direct_deferrals_sent[p] < SLOTS) fail("bench: a bank pair was not filled");
    direct_load_return(tags, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(1200);
    for (int p = 0; p < PORTS; p++) begin
      int reinserted;
      if (delays[p] == 0) continue;
      reinserted = 0;
      last_issue[p] = -1;
      foreach (direct_issues[p][i]) begin
        if (direct_issues[p][i].cycle <= miss || direct_issues[p][i].id < first) continue;
        reinserted++;
        last_issue[p] = direct_issues[p][i].cycle - miss;
      end
      if (pattern == 0) $display("NOTE redefer_drain every_op k=%0d cycles=%0d issues=%0d", delays[p], last_issue[p], reinserted);
      else $display("NOTE redefer_drain every_second_op k=%0d cycles=%0d issues=%0d", delays[p], last_issue[p], reinserted);
    end
    for (int p = 0; p < PORTS; p++) direct_port_delay[p] = 0;
    direct_load_return(tags + 1, 1'b0, direct_cycle + 1);
    direct_miss_at[direct_cycle + 4] = 1;
    direct_settle(1200);
    direct_expect_finished(first, direct_next_id - 1, "drain with re-deferrals");
    direct_expect_idle("drain with re-deferrals");
  endtask

  // an issue of op id in cycle at, with the poison given
  function automatic bit direct_issued_at(int id, longint at, bit poison);
    foreach (direct_ops[id].issues[i]) if (direct_ops[id].issues[i] == at && direct_ops[id].poisons[i] == poison) return 1;
    return 0;
  endfunction

  // A ret_miss about ahead cycles from now, moved by one cycle where the
  // axi_clk phase needs it, so that a STATUS read can be served at the edge
  // that ends cycle m + after
  function automatic longint direct_miss_for_read(longint ahead, longint after);
    longint miss;
    miss = direct_cycle + ahead;
    if (direct_taken_edge(miss + after + 1) != miss + after + 1 - 3 - cycle_offset) miss++;
    return miss;
  endfunction

  // STATUS bit 5 while the only op of bank pair 1 re-defers. X waits for
  // load B, which stays out. Each ret_miss m, of another load, selects X
  // poisoned in its update cycle U = m + 2, so X is at issue_valid in U + 3
  // and counts in the span until U and in reserved from U + 1. One read a
  // round, served at the edge that ends U - 1 + round, covers U - 1 to
  // U + 7 in nine rounds. Bit 9 is 1 from m + 4 on.
  task automatic redefer_pair_status();
    int x;
    longint miss;
    longint served;
    logic [31:0] status;
    string name;
    direct_missed_load(3, 200);
    x = direct_send(1, LAT_ONE, 200, 5, -1);
    direct_wait_sent();
    direct_wait_buffered(x, 40);
    direct_cycles(10);
    for (int round = 0; round < 9; round++) begin
      name = $sformatf("re-deferral, STATUS served at the edge that ends %s", cycle_name(round - 1));
      direct_missed_load(3, 201);
      direct_load_return(201, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(6, MISS_UPDATE + round - 1);
      direct_miss_at[miss] = 1;
      direct_status_in(miss + MISS_UPDATE + round, status, served);
      if (served != miss + MISS_UPDATE + round) fail($sformatf("bench: %s was served in m + %0d", name, served - miss));
      if (status[5] !== 1'b0 || status[9] !== (served >= miss + 4))
        fail($sformatf("%s: bank pair 1 empty %b, drain active %b, expected 0 and %b (STATUS %h)", name, status[5], status[9], served >= miss + 4, status));
      direct_settle(300);
      direct_expect_issue(x, 1 + 2 * round, miss + 5, 1'b1, name);
    end
    direct_load_return(200, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(x, 19, miss + 5, 1'b0, "re-deferral and STATUS: X after B");
    direct_expect_finished(x, x, "re-deferral and STATUS");
    direct_expect_idle("re-deferral and STATUS");
  endtask

  // The same for a rotation. P on port 2 waits for load B, and Z, alone in
  // bank pair 0, reads P's result. Each ret_miss m of another load
  // re-defers P in its update cycle, so Z's source is not ready from then
  // on, Z is rotated in s = m + 6 and is at issue_valid in s + 3. Z counts
  // in the span until s and in reserved from s + 1, and the rotation extends
  // the drain, so the reads served at the edges that end s - 1 to s + 7 must
  // give bit 4 at 0 and bit 8 at 1.
  task automatic rotation_pair_status();
    int producer;
    int z;
    longint miss;
    longint served;
    logic [31:0] status;
    string name;
    direct_missed_load(3, 202);
    producer = direct_send(2, LAT_ONE, 202, 5, 203);
    z = direct_send(0, LAT_ONE, 203, 6, -1);
    direct_wait_sent();
    direct_wait_buffered(z, 40);
    direct_cycles(10);
    for (int round = 0; round < 9; round++) begin
      name = $sformatf("rotation, STATUS served at the edge that ends s %s %0d", (round == 0) ? "-" : "+", (round == 0) ? 1 : round - 1);
      direct_missed_load(3, 204);
      direct_load_return(204, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(6, 6 + round - 1);
      direct_miss_at[miss] = 1;
      direct_status_in(miss + 6 + round, status, served);
      if (served != miss + 6 + round) fail($sformatf("bench: %s was served in m + %0d", name, served - miss));
      if (status[4] !== 1'b0 || status[8] !== 1'b1)
        fail($sformatf("%s: bank pair 0 empty %b, drain active %b, expected 0 and 1 (STATUS %h)", name, status[4], status[8], status));
      direct_settle(300);
      if (!direct_issued_at(producer, miss + 5, 1'b1)) fail($sformatf("%s: P was not at issue_valid in m + 5 with poison 1", name));
      if (!direct_issued_at(z, miss + 9, 1'b1)) fail($sformatf("%s: Z was not rotated in s = m + 6, at issue_valid in s + 3", name));
    end
    direct_load_return(202, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_finished(producer, z, "rotation and STATUS");
    direct_expect_idle("rotation and STATUS");
  endtask

  // Drain status across a restore that cancels the rest of a drain. Bank
  // pair 2 holds, in deferral order, one op of checkpoint 0, older ops of
  // checkpoint 1 and count more of checkpoint 0, all waiting for loads that
  // stay out. The ops of checkpoint 1 come first in program order, but they
  // wait for l1, whose miss lane follows the first deferral. The ret_miss m
  // of another load covers them all and they re-defer one a cycle, so the
  // ops of checkpoint 1, selected after the update, are not covered again.
  // A restore of checkpoint 0 in r = m + offset cancels every covered op
  // that is left, and bit 10 must read 0 in each read served from r + 4 on.
  task automatic restore_ends_drain(int count, int older, int offset);
    int slow_load;
    int first_op;
    int olds [$];
    int last_op;
    longint miss;
    longint restore;
    longint served;
    logic [31:0] status;
    string name;
    name = $sformatf("restore in m + %0d of a drain of %0d ops of checkpoint 0 and %0d of checkpoint 1", offset, count + 1, older);
    slow_load = direct_send(3, LAT_LOAD, 1, -1, 206, 1'b1);
    for (int i = 0; i < older; i++) olds.push_back(direct_send(2, LAT_ONE, 206, 7, -1, 1'b1));
    direct_wait_sent();
    direct_wait_issues(slow_load, 1, 40);
    direct_missed_load(3, 205);
    first_op = direct_send(2, LAT_ONE, 205, 8, -1);
    direct_wait_sent();
    direct_wait_buffered(first_op, 40);
    direct_load_return(206, 1'b1, direct_cycle + 1);
    direct_wait_buffered(olds[older - 1], 40);
    for (int i = 0; i < count; i++) void'(direct_send(2, LAT_ONE, 205, 9, -1));
    last_op = direct_next_id - 1;
    direct_wait_sent();
    direct_wait_buffered(last_op, 300);
    direct_cycles(10);
    if (direct_ops[olds[0]].deferred_at <= direct_ops[first_op].deferred_at || direct_ops[first_op + 1].deferred_at <= direct_ops[olds[older - 1]].deferred_at)
      fail($sformatf("bench: %s: the deferrals are out of the planned order", name));

    direct_missed_load(3, 207);
    direct_load_return(207, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    restore = miss + offset;
    direct_miss_at[miss] = 1;
    direct_restore_at[restore] = 2'b01;
    for (int i = 0; i < 6; i++) begin
      direct_status_in(restore + 4 + 12 * i, status, served);
      if (status[10] !== 1'b0 || status[6] !== 1'b0)
        fail($sformatf("%s: drain active %b and bank pair 2 empty %b in r + %0d, expected 0 and 0 (STATUS %h)", name, status[10], status[6], served - restore, status));
    end
    direct_settle(400);
    direct_expect_issue(first_op, 1, miss + 5, 1'b1, name);
    foreach (olds[i]) begin
      if (direct_ops[olds[i]].issues.size() != 2 || direct_ops[olds[i]].poisoned_issues() != 2)
        fail($sformatf("%s: op %0d of checkpoint 1 issued %0d times (%0d poisoned), expected twice, poisoned, before l1 returns", name, olds[i], direct_ops[olds[i]].issues.size(), direct_ops[olds[i]].poisoned_issues()));
    end
    direct_status(status);
    if (status[10] !== 1'b0 || status[6] !== 1'b0) fail($sformatf("%s: STATUS %h after the drain, expected no drain and pair 2 holding the ops of checkpoint 1", name, status));

    direct_load_return(206, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    foreach (olds[i]) direct_expect_issue(olds[i], 2, (i == 0) ? miss + 5 : -1, 1'b0, {name, ": checkpoint 1 after l1"});
    direct_expect_finished(slow_load, last_op, name);
    direct_expect_idle(name);
  endtask

  // The drain bit where a count reload meets a landing, a write or a
  // restore. Each case runs once for each read, because the register file
  // serves one read on every other core cycle, and the read of a round is
  // served at the edge that starts cycle m + offset.
  function automatic bit drain_bit_read(longint served, longint miss, int offset, string name);
    if (served == miss + offset) return 1;
    fail($sformatf("bench: %s: the STATUS read was served in m + %0d, planned m + %0d", name, served - miss, offset));
    return 0;
  endfunction

  // the first issue of an op after cycle from, or -1
  function automatic longint direct_issue_after(int id, longint from, output bit poison);
    foreach (direct_ops[id].issues[i]) begin
      if (direct_ops[id].issues[i] > from) begin
        poison = direct_ops[id].poisons[i];
        return direct_ops[id].issues[i];
      end
    end
    poison = 0;
    return -1;
  endfunction

  // X, alone in bank pair 1, has its deferral at the pins in m - 2,
  // so it is written in m - 1 and its read lands around the update. The bit
  // is 1 from m + 4 to the cycle after X's select and 0 from the cycle before
  // X is at issue_valid again (in d + 8 or later). Bit 5 is 0 up to X's
  // select and 1 from its issue. In between X sits in the grant register and
  // the issue pipeline, which the bit's definition does not name, so those
  // two reads are not checked.
  task automatic drain_bit_late_deferral();
    int x;
    longint miss;
    longint served;
    longint again;
    bit poison;
    logic [31:0] status;
    string name;
    string seen;
    seen = "";
    for (int offset = 2; offset <= 11; offset++) begin
      name = $sformatf("drain bit, deferral in m - 2, read in m + %0d", offset);
      direct_missed_load(3, 210);
      x = direct_send(1, LAT_ONE, 210, 5, -1);
      direct_wait_sent();
      direct_wait_issues(x, 1, 40);
      direct_load_return(210, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(8, offset - 1);
      if (direct_deferrals[1].size() != 1 || direct_deferrals[1][0].id != x) fail($sformatf("bench: %s: X's deferral is not the only one due", name));
      else direct_deferrals[1][0].due = miss - 2;
      direct_miss_at[miss] = 1;
      direct_status_in(miss + offset, status, served);
      direct_settle(300);
      if (direct_ops[x].deferred_at != miss - 2) fail($sformatf("bench: %s: X's deferral was at the pins in m - %0d", name, miss - direct_ops[x].deferred_at));
      again = direct_issue_after(x, miss, poison);
      if (again < 0 || poison) begin
        fail($sformatf("%s: X did not issue clean in the drain", name));
        continue;
      end
      if (again < miss + 6) fail($sformatf("%s: X issued again in m + %0d, before d + 8 = m + 6", name, again - miss));
      if (drain_bit_read(served, miss, offset, name)) begin
        bit drain;
        drain = served >= miss + 4 && served <= again - 2;
        seen = {seen, $sformatf(" m+%0d:%b", offset, status[9])};
        if (status[9] !== drain) fail($sformatf("%s: drain active %b, expected %b (X at issue_valid in m + %0d, STATUS %h)", name, status[9], drain, again - miss, status));
        if ((served <= again - 3 || served >= again) && status[5] !== (served >= again)) fail($sformatf("%s: bank pair 1 empty %b, expected %b (X at issue_valid in m + %0d, STATUS %h)", name, status[5], served >= again, again - miss, status));
      end
      direct_expect_finished(x, x, name);
      direct_expect_idle(name);
    end
    $display("drain bit, deferral in m - 2: X at issue_valid in m + %0d, bit 9 read%s", again - miss, seen);
  endtask

  // The re-deferral example of the specification. On port 2, X waits
  // for load B, which stays out, and Y for a load that returns before the
  // ret_miss. X is selected poisoned in U, so its deferral write moves the
  // drain's end and X is re-inserted once more before the drain ends. The
  // bit is 1 from m + 4 to the cycle after that second select, also while
  // X waits in the banks, and bit 6 is 0 throughout, because X always
  // counts in the span or in reserved.
  task automatic drain_bit_redeferral();
    int x;
    int y;
    longint miss;
    longint served;
    longint second;
    bit poison;
    logic [31:0] status;
    string name;
    string seen;
    seen = "";
    direct_missed_load(3, 211);
    x = direct_send(2, LAT_ONE, 211, 5, -1);
    direct_wait_sent();
    direct_wait_buffered(x, 40);
    for (int offset = 3; offset <= 18; offset++) begin
      name = $sformatf("drain bit, re-deferral in U, read in m + %0d", offset);
      direct_missed_load(3, 212);
      y = direct_send(2, LAT_ONE, 212, 6, -1);
      direct_wait_sent();
      direct_wait_buffered(y, 40);
      direct_load_return(212, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(6, offset - 1);
      direct_miss_at[miss] = 1;
      direct_status_in(miss + offset, status, served);
      direct_settle(300);
      if (!direct_issued_at(x, miss + 5, 1'b1)) fail($sformatf("%s: X was not at issue_valid in m + 5 with poison 1", name));
      direct_expect_issue(y, 1, miss + 6, 1'b0, name);
      second = direct_issue_after(x, miss + 5, poison);
      if (second < 0 || !poison) begin
        fail($sformatf("%s: X was not re-inserted once more in the drain with poison 1", name));
        continue;
      end
      if (drain_bit_read(served, miss, offset, name)) begin
        bit drain;
        drain = served >= miss + 4 && served <= second - 2;
        seen = {seen, $sformatf(" m+%0d:%b", offset, status[10])};
        if (status[10] !== drain || status[6] !== 1'b0)
          fail($sformatf("%s: drain active %b and bank pair 2 empty %b, expected %b and 0 (X deferred in m + %0d, again at issue_valid in m + %0d, STATUS %h)",
                         name, status[10], status[6], drain, direct_ops[x].deferred_at - miss, second - miss, status));
      end
    end
    $display("drain bit, re-deferral in U: X at issue_valid in m + 5 and again in m + %0d, bit 10 read%s", second - miss, seen);
    direct_load_return(211, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(x, 2 * 16 + 1, miss + 5, 1'b0, "drain bit, re-deferral: X after B");
    direct_expect_finished(x, direct_next_id - 1, "drain bit, re-deferral");
    direct_expect_idle("drain bit, re-deferral");
  endtask

  // A restore of checkpoint 1 and a ret_miss at the pins in one
  // cycle m, while bank pair 0 holds only ops of checkpoint 1, more than its
  // re-insertion queue takes. Both act in cycle 2 and the drain covers only
  // the ops that the restore leaves, so every pair has nothing to drain and
  // bits 8 to 11 read 1 in m + 4 alone. Bit 4 is 0 up to m + 2, before the
  // clear, and the interface gives no later cycle for it before the pair is
  // idle.
  task automatic drain_bit_restore_at_miss(int count);
    int ops [$];
    longint miss;
    longint served;
    logic [31:0] status;
    string name;
    string seen;
    seen = "";
    for (int offset = 2; offset <= 8; offset++) begin
      name = $sformatf("drain bit, restore of the only checkpoint of %0d ops with the ret_miss, read in m + %0d", count, offset);
      direct_missed_load(3, 213);
      direct_missed_load(3, 214);
      ops.delete();
      for (int i = 0; i < count; i++) ops.push_back(direct_send(0, LAT_ONE, 213, 7, -1, 1'b1));
      direct_wait_sent();
      direct_wait_buffered(ops[count - 1], 60);
      direct_load_return(214, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(6, offset - 1);
      direct_miss_at[miss] = 1;
      direct_restore_at[miss] = 2'b10;
      direct_status_in(miss + offset, status, served);
      direct_settle(300);
      foreach (ops[i]) if (direct_ops[ops[i]].issues.size() != 1) fail($sformatf("%s: op %0d of checkpoint 1 issued again after its restore", name, ops[i]));
      if (drain_bit_read(served, miss, offset, name)) begin
        logic [3:0] drain;
        drain = (served == miss + 4) ? 4'b1111 : 4'b0000;
        seen = {seen, $sformatf(" m+%0d:%b", offset, status[11:8])};
        if (status[11:8] !== drain) fail($sformatf("%s: drain active %b, expected %b (STATUS %h)", name, status[11:8], drain, status));
        if (served <= miss + 2 && status[4] !== 1'b0) fail($sformatf("%s: bank pair 0 reads empty before the restore acts (STATUS %h)", name, status));
      end
      direct_load_return(213, 1'b0, direct_cycle + 1);
      direct_cycles(4);
      direct_expect_idle(name);
    end
    $display("drain bit, restore with the ret_miss, %0d ops of checkpoint 1: bits 11 to 8 read%s", count, seen);
  endtask

  // The same restore against a rotation. P on port 2 waits for load B, which stays out,
  // and Z of checkpoint 1, alone in bank pair 0, reads P's result. Each
  // ret_miss m of another load re-defers P in its update cycle, so Z waits
  // from then on and its rotation is due in m + 6, as in the rotation case
  // above. A restore of checkpoint 1 in m + 5 makes that cycle 1 of the
  // restore, so the rotation never issues while its cover still applies in
  // cycle 2. Bit 8 is 1 from m + 4 while Z waits. It reads 0 from r + 4,
  // the second cycle after a restore that cancels every op left in the
  // drain, and the two reads in between are left open. Bit 4 is 0 while Z
  // holds its entry and 1 from m + 8, because Z's reservation ends with
  // cycle 2 and a cleared entry leaves in that cycle.
  task automatic drain_bit_rotation_at_restore();
    int producer;
    int z;
    longint miss;
    longint served;
    logic [31:0] status;
    string name;
    string seen;
    seen = "";
    direct_missed_load(3, 219);
    producer = direct_send(2, LAT_ONE, 219, 5, 220);
    direct_wait_sent();
    direct_wait_buffered(producer, 40);
    for (int offset = 3; offset <= 12; offset++) begin
      name = $sformatf("drain bit, rotation in cycle 1 of its restore, read in m + %0d", offset);
      direct_missed_load(3, 221);
      z = direct_send(0, LAT_ONE, 220, 6, -1, 1'b1);
      direct_wait_sent();
      direct_wait_buffered(z, 40);
      direct_load_return(221, 1'b0, direct_cycle + 1);
      miss = direct_miss_for_read(6, offset - 1);
      direct_miss_at[miss] = 1;
      direct_restore_at[miss + 5] = 2'b10;
      direct_status_in(miss + offset, status, served);
      direct_settle(300);
      if (!direct_issued_at(producer, miss + 5, 1'b1)) fail($sformatf("%s: P was not at issue_valid in m + 5 with poison 1", name));
      if (direct_ops[z].issues.size() != 1) fail($sformatf("%s: Z issued again after its restore, in cycle m + %0d", name, direct_ops[z].issues[$] - miss));
      if (drain_bit_read(served, miss, offset, name)) begin
        seen = {seen, $sformatf(" m+%0d:%b", offset, status[8])};
        if ((served <= miss + 6 || served >= miss + 9) && status[8] !== (served >= miss + 4 && served <= miss + 6))
          fail($sformatf("%s: drain active %b, expected %b (STATUS %h)", name, status[8], served <= miss + 6, status));
        if ((served <= miss + 6 || served >= miss + 8) && status[4] !== (served >= miss + 8))
          fail($sformatf("%s: bank pair 0 empty %b, expected %b (STATUS %h)", name, status[4], served >= miss + 8, status));
      end
    end
    $display("drain bit, rotation in cycle 1 of its restore: bit 8 read%s", seen);

    // without the restore, Z must be rotated in m + 6
    direct_missed_load(3, 221);
    z = direct_send(0, LAT_ONE, 220, 6, -1, 1'b1);
    direct_wait_sent();
    direct_wait_buffered(z, 40);
    direct_load_return(221, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(z, 1, miss + 9, 1'b1, "drain bit, rotation without a restore: Z rotated in m + 6");

    direct_load_return(219, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(300);
    direct_expect_issue(producer, direct_ops[producer].issues.size() - 1, miss + 5, 1'b0, "drain bit, rotation: P after B");
    direct_expect_issue(z, direct_ops[z].issues.size() - 1, -1, 1'b0, "drain bit, rotation: Z after B");
    direct_expect_finished(producer, direct_next_id - 1, "drain bit, rotation at its restore");
    direct_expect_idle("drain bit, rotation at its restore");
  endtask

  // Bank pair 1 holds eight ready ops of checkpoint 1 and behind them
  // older ops of checkpoint 0, which waited for a load whose miss lane came
  // later. The ret_miss m streams the ops of checkpoint 1, one slot read
  // landing a cycle, and a restore of checkpoint 1 in r = m + 3 clears them
  // in cycle 2 while a read of theirs lands. With ops of checkpoint 0 left
  // (older 2) the bit is 1 from m + 4 to the cycle after the select of the
  // last of them. With none left it must read 0 from r + 4. Up to r + 3 it is
  // not checked then, because the interface does not say whether an op
  // selected in cycle 1 or 2 of the restore still counts as covered.
  task automatic drain_bit_restore_in_stream(int older, int last_offset);
    int slow_load;
    int youngs [$];
    int olds [$];
    int first;
    int limit;
    longint miss;
    longint restore;
    longint served;
    longint last_issue;
    bit poison;
    logic [31:0] status;
    string name;
    string seen;
    seen = "";
    limit = last_offset;
    for (int offset = 3; offset <= limit; offset++) begin
      name = $sformatf("drain bit, restore in m + 3 of a stream with %0d ops of checkpoint 0 behind, read in m + %0d", older, offset);
      first = direct_next_id;
      slow_load = direct_send(3, LAT_LOAD, 1, -1, 215);
      olds.delete();
      for (int i = 0; i < older; i++) olds.push_back(direct_send(1, LAT_ONE, 215, 8, -1));
      direct_wait_sent();
      direct_wait_issues(slow_load, 1, 40);
      direct_missed_load(3, 216);
      youngs.delete();
      for (int i = 0; i < 8; i++) youngs.push_back(direct_send(1, LAT_ONE, 216, 9, -1, 1'b1));
      direct_wait_sent();
      direct_wait_buffered(youngs[7], 60);
      direct_load_return(215, 1'b1, direct_cycle + 1);
      if (older > 0) direct_wait_buffered(olds[older - 1], 60);
      direct_load_return(215, 1'b0, direct_cycle + 2);
      direct_load_return(216, 1'b0, direct_cycle + 2);
      miss = direct_miss_for_read(8, offset - 1);
      restore = miss + 3;
      direct_miss_at[miss] = 1;
      direct_restore_at[restore] = 2'b10;
      direct_status_in(miss + offset, status, served);
      direct_settle(300);
      last_issue = -1;
      foreach (olds[i]) begin
        last_issue = direct_issue_after(olds[i], miss, poison);
        if (last_issue < 0 || poison) fail($sformatf("%s: op %0d of checkpoint 0 did not issue clean in the drain", name, olds[i]));
      end
      if (drain_bit_read(served, miss, offset, name)) begin
        seen = {seen, $sformatf(" m+%0d:%b", offset, status[9])};
        if (older > 0 && last_issue >= 0) begin
          bit drain;
          drain = served >= miss + 4 && served <= last_issue - 2;
          if (status[9] !== drain) fail($sformatf("%s: drain active %b, expected %b (last op of checkpoint 0 at issue_valid in m + %0d, STATUS %h)", name, status[9], drain, last_issue - miss, status));
          if (served <= restore + 2 && status[5] !== 1'b0) fail($sformatf("%s: bank pair 1 reads empty while it holds ops (STATUS %h)", name, status));
          if (offset == 3) limit = (last_issue - miss + 1 > last_offset) ? int'(last_issue - miss + 1) : last_offset;
        end else if (older == 0) begin
          if ((served < miss + 4 || served >= restore + 4) && status[9] !== 1'b0)
            fail($sformatf("%s: drain active 1 in r + %0d after the restore cancelled every covered op (STATUS %h)", name, served - restore, status));
        end
      end
      direct_expect_finished(first, direct_next_id - 1, name);
      direct_expect_idle(name);
    end
    if (older > 0) $display("drain bit, restore in m + 3 with %0d ops of checkpoint 0 behind: the last at issue_valid in m + %0d, bit 9 read%s", older, last_issue - miss, seen);
    else $display("drain bit, restore in m + 3 of every covered op: bit 9 read%s", seen);
  endtask

  // The first re-inserted issue behind cleared re-insertion entries. Bank
  // pair 0 is the only pair that holds ops: four ops of checkpoint 1 in its
  // re-insertion queue, waiting for load L1, which stays out, and in slot 4
  // op B of checkpoint 0, older in program order and ready at the update. A
  // restore of checkpoint 1 alone is at the pins in m + k. The cycle of B's
  // issue is printed for k from -6 to 2 and not held to a limit, as FIGURE
  // lines for k from -1 to 2.
  task automatic restore_late_ahead_of_oldest(int k, output longint gap);
    int slow_load;
    int b;
    int youngs [4];
    int first;
    longint miss;
    longint again;
    bit poison;
    string name;
    name = $sformatf("restore of checkpoint 1 in m %s %0d ahead of B", (k < 0) ? "-" : "+", (k < 0) ? -k : k);
    first = direct_next_id;
    slow_load = direct_send(3, LAT_LOAD, 1, -1, 217);
    b = direct_send(0, LAT_ONE, 217, 10, -1);
    direct_wait_sent();
    direct_wait_issues(slow_load, 1, 40);
    direct_missed_load(3, 218);
    foreach (youngs[i]) youngs[i] = direct_send(0, LAT_ONE, 218, 11, -1, 1'b1);
    direct_wait_sent();
    direct_wait_buffered(youngs[3], 60);
    direct_load_return(217, 1'b1, direct_cycle + 1);
    direct_wait_buffered(b, 60);
    direct_cycles(4);
    if (direct_ops[b].deferred_at <= direct_ops[youngs[3]].deferred_at) fail($sformatf("bench: %s: B is not behind the ops of checkpoint 1", name));
    direct_load_return(217, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 10;
    direct_miss_at[miss] = 1;
    direct_restore_at[miss + k] = 2'b10;
    direct_settle(300);
    again = direct_issue_after(b, miss, poison);
    if (again < 0 || poison) fail($sformatf("%s: B did not issue clean in the drain", name));
    gap = (again < 0) ? 1000 : again - miss;
    foreach (youngs[i]) if (direct_ops[youngs[i]].issues.size() != 1) fail($sformatf("%s: op %0d of checkpoint 1 issued again after its restore", name, youngs[i]));
    $display("%s: B at issue_valid in m + %0d", name, gap);
    direct_load_return(218, 1'b0, direct_cycle + 1);
    direct_cycles(4);
    direct_expect_finished(first, direct_next_id - 1, name);
    direct_expect_idle(name);
  endtask

  task automatic redefer_case(string name, int errors_before);
    int errors;
    errors = bench_errors - errors_before;
    if (errors == 0) $display("redefer case %s: passed", name);
    else $display("redefer case %s: %0d errors", name, errors);
  endtask

  task automatic test_redefer();
    int errors;
    errors = bench_errors;
    direct_power_on();
    redefer_case("status bit 13 at reset", errors);
    errors = bench_errors;
    redefer_own_bus_bypass();
    redefer_case("own grant bus in the re-insertion look-up", errors);
    errors = bench_errors;
    redefer_rotation_one_miss(1, 110, 1'b0);
    redefer_case("rotation, one ret_miss", errors);
    errors = bench_errors;
    redefer_rotation_one_miss(0, 115, 1'b1);
    redefer_case("rotation with defer_disable set in the drain", errors);
    errors = bench_errors;
    redefer_rotation_two_misses();
    redefer_case("rotation, two ret_miss", errors);
    errors = bench_errors;
    redefer_restore();
    redefer_case("restore during a re-deferral and a rotation", errors);
    errors = bench_errors;
    redefer_two_misses_one_drain();
    redefer_case("two ret_miss in one drain", errors);
    errors = bench_errors;
    redefer_fifth_cycle_wake();
    redefer_case("wake in the fifth cycle of the wait", errors);
    errors = bench_errors;
    redefer_restore_covered(0, 3);
    redefer_restore_covered(1, 3);
    redefer_restore_covered(0, 9);
    redefer_restore_covered(1, 9);
    redefer_case("restore with two covered deferrals outstanding", errors);
    errors = bench_errors;
    redefer_pair_status();
    redefer_case("STATUS of a pair whose only op re-defers", errors);
    errors = bench_errors;
    rotation_pair_status();
    redefer_case("STATUS of a pair whose only op is rotated", errors);
    errors = bench_errors;
    restore_ends_drain(60, 6, 16);
    restore_ends_drain(120, 1, 30);
    redefer_case("drain status after a restore that cancels the rest of the drain", errors);
    errors = bench_errors;
    drain_bit_late_deferral();
    redefer_case("drain bit, deferral landing at the update", errors);
    errors = bench_errors;
    drain_bit_redeferral();
    redefer_case("drain bit, write of a covered re-deferral", errors);
    errors = bench_errors;
    drain_bit_restore_at_miss(6);
    redefer_case("drain bit, restore and ret_miss in one cycle", errors);
    errors = bench_errors;
    drain_bit_rotation_at_restore();
    redefer_case("drain bit, rotation in cycle 1 of its restore", errors);
    errors = bench_errors;
    drain_bit_restore_in_stream(2, 12);
    drain_bit_restore_in_stream(0, 10);
    redefer_case("drain bit, restore while a read lands", errors);
    errors = bench_errors;
    for (int k = -6; k <= 2; k++) begin
      longint gap;
      restore_late_ahead_of_oldest(k, gap);
      if (k >= -1) $display("FIGURE reinsert_latency_restore_late_%s %0d", (k < 0) ? "m1" : $sformatf("%0d", k), gap);
      else $display("NOTE restore of checkpoint 1 in m - %0d: B at issue_valid in m + %0d", -k, gap);
    end
    redefer_case("cleared re-insertion entries ahead of the oldest op, restore near the ret_miss", errors);
    errors = bench_errors;
    redefer_drain_times(0, '{2, 3, 4, 5}, 170);
    redefer_drain_times(0, '{6, 0, 0, 0}, 172);
    redefer_drain_times(1, '{2, 3, 4, 5}, 174);
    redefer_drain_times(1, '{0, 6, 0, 0}, 176);
    redefer_case("drain of a full pair with re-deferrals", errors);

    // last, because the bank pair's assertions stop the simulation on it
    errors = bench_errors;
    for (int port = 0; port < PORTS; port++) redefer_beyond_reservations(port);
    redefer_case("deferrals beyond the reservations", errors);
    $display("redefer: %0d cycles", direct_cycle);

    // the cases of test=defer_drop in the same run, when asked for
    if ($test$plusargs("defer_drop")) begin
      defer_drop_go = 1'b1;
      wait (defer_drop_done);
    end
  endtask

  // ---------------------------------------------------------------- test=defer_drop

  // STATUS.defer_drop, driven the way test=redefer drives the pins. Every
  // STATUS read of the run is held to the model's flag by direct_status_read,
  // and each case states the value it expects as well.

  function automatic void drop_flag_expect(logic [31:0] status, bit expected, string what);
    if (status[STATUS_DEFER_DROP] !== expected)
      fail($sformatf("%s: defer_drop reads %b, expected %b (STATUS %h)", what, status[STATUS_DEFER_DROP], expected, status));
  endfunction

  // the axi_clk edge at which an access is taken to be served in cycle due,
  // or in the cycle after when due falls between two axi_clk edges
  function automatic longint direct_taken_edge(longint due);
    longint taken;
    taken = due - 3 - cycle_offset;
    if (taken % 2 == 0) taken++;
    return taken;
  endfunction

  // A write of 1 to COUNTER_CLEAR, served in cycle due as direct_taken_edge
  // places it, or at once when due is -1
  task automatic direct_counter_clear(longint due, output longint served);
    logic [1:0] resp;
    longint taken;
    if (due >= 0) begin
      taken = direct_taken_edge(due);
      wait_axi_edge(taken);
      axi_write(REG_CLEAR, 32'h1, 4'h1, resp, 1'b1);
      if (last_write_edge != taken) fail($sformatf("bench: COUNTER_CLEAR taken at edge %0d, planned %0d", last_write_edge, taken));
    end else begin
      axi_write(REG_CLEAR, 32'h1, 4'h1, resp);
    end
    if (resp !== RESP_OKAY) fail($sformatf("COUNTER_CLEAR write answered %b", resp));
    served = direct_served_cycle(last_write_edge);
    model.drop_flag_clear(served);
  endtask

  // a clear, after which the flag must read 0
  task automatic drop_flag_cleared(string name);
    longint served;
    logic [31:0] status;
    direct_counter_clear(-1, served);
    direct_status(status);
    drop_flag_expect(status, 1'b0, {name, ", after a clear"});
  endtask

  // Fill the bank pairs given with 256 deferrals that keep the rules, every
  // op waiting for load tag. Four more without a reservation on each pair
  // are written, because the re-insertion queue holds the four oldest ops,
  // so 256 slots of each pair then hold unread ops and every later deferral
  // into it is dropped until the drain reads it. On the pairs in
  // tail_restored the last of the four is of checkpoint 1.
  task automatic drop_fill(bit [PORTS-1:0] pairs, int tag, output int first, output int last, output int written [$],
                           input bit [PORTS-1:0] tail_restored = '0);
    int sent [PORTS];
    int filled;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    direct_counter(REG_DEFERRALS, count_before);
    direct_missed_load(3, tag);
    sent = direct_deferrals_sent;
    filled = 0;
    first = direct_next_id;
    for (int i = 0; i < SLOTS; i++) begin
      for (int p = 0; p < PORTS; p++) if (pairs[p]) void'(direct_send(p, LAT_ONE, tag, 20 + p, -1));
    end
    last = direct_next_id - 1;
    direct_wait_sent();
    for (int p = 0; p < PORTS; p++) begin
      if (!pairs[p]) continue;
      direct_deferred_count(p, sent[p] + SLOTS, 1000);
      filled++;
    end
    direct_cycles(20);
    for (int id = first; id <= last; id++) begin
      if (direct_ops[id].issues.size() != 1 || !direct_ops[id].poisons[0] || !direct_ops[id].in_buffer) begin
        fail($sformatf("bench: op %0d of a full pair was not issued poisoned and deferred", id));
        break;
      end
    end

    // The bank pair asserts execution's reservation rule, which these
    // deferrals break on purpose.
    $assertoff;
    written.delete();
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) if (pairs[p]) written.push_back(direct_unreserved(p, direct_cycle + 1 + i, 1'b0, i == 3 && tail_restored[p]));
    end
    direct_cycles(12);
    direct_counter(REG_DEFERRALS, count_after);
    if (count_after - count_before != filled * (SLOTS + 4))
      fail($sformatf("DEFER_COUNT rose by %0d, expected %0d (256 and four extra on each of %0d pairs)", count_after - count_before, filled * (SLOTS + 4), filled));
    direct_status(status);
    if ((status[7:4] & pairs) != '0 || status[11:8] !== 4'b0000) fail($sformatf("STATUS %h with bank pairs %b full and no drain", status, pairs));
  endtask

  // The drain of the filled pairs re-inserts the 256 and the four written
  // extras of each, and none of the dropped deferrals.
  task automatic drop_drain(int tag, int first, int last, int written [$], int dropped [$], string name);
    longint miss;
    direct_load_return(tag, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(2000);
    direct_expect_finished(first, last, name);
    foreach (written[i]) direct_expect_issue(written[i], 0, -1, 1'b0, {name, ", extra deferral written"});
    foreach (dropped[i]) begin
      if (direct_ops[dropped[i]].issues.size() != 0)
        fail($sformatf("%s: dropped deferral of op %0d was re-inserted in cycle %0d", name, dropped[i], direct_ops[dropped[i]].issues[0]));
    end
    $asserton;
  endtask

  // One drop on bank pair port from a flag at 0. A read placed in the cycle
  // of the drop must still read 0, and one placed in the cycle after it, the
  // first in which the flag counts, must read 1. Each read falls on one
  // axi_clk phase, so first_cycle picks the one to place. The flag must still
  // read 1 some 30 cycles later.
  task automatic drop_on_pair(int port, bit first_cycle, ref int dropped [$]);
    longint planned;
    longint served;
    longint drop;
    logic [31:0] status;
    logic [31:0] placed;
    string name;
    name = $sformatf("drop on bank pair %0d", port);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
    drop = first_cycle ? planned - 1 : planned;
    dropped.push_back(direct_unreserved(port, drop, 1'b1));
    direct_status_in(planned, placed, served);
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    drop_flag_expect(placed, first_cycle, $sformatf("%s in cycle d, read in d + %0d", name, served - drop));
    direct_cycles(30);
    direct_status(status);
    drop_flag_expect(status, 1'b1, $sformatf("%s in cycle d, read in d + %0d", name, direct_served_cycle(last_read_edge) - drop));
    $display("defer_drop: pair %0d dropped in cycle %0d, STATUS %h in d + %0d and %h in d + %0d", port, drop, placed, served - drop, status, direct_served_cycle(last_read_edge) - drop);
  endtask

  // A COUNTER_CLEAR served at the edge E that starts cycle e clears the flag
  // at E + 1. A drop at the pins in cycle e (between E and E + 1) is kept,
  // and one in cycle e - 1 is cleared.
  task automatic drop_beside_clear(int port, int ahead, ref int dropped [$]);
    longint planned;
    longint served;
    logic [31:0] status;
    string name;
    name = $sformatf("drop on pair %0d in cycle e - %0d of a clear served at the start of e", port, ahead);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
    dropped.push_back(direct_unreserved(port, planned - ahead, 1'b1));
    direct_counter_clear(planned, served);
    if (served != planned) fail($sformatf("bench: COUNTER_CLEAR served in cycle %0d, planned %0d", served, planned));
    direct_status(status);
    drop_flag_expect(status, ahead == 0, name);
    direct_cycles(10);
    direct_status(status);
    drop_flag_expect(status, ahead == 0, {name, ", read again"});
  endtask

  // Drops on several bank pairs in one cycle set the flag once, from the
  // cycle after, and count nowhere. One clear takes it back to 0.
  task automatic drops_in_one_cycle(bit [PORTS-1:0] pairs, bit clear_after, ref int dropped [$]);
    longint planned;
    longint served;
    logic [31:0] status;
    logic [31:0] count;
    string name;
    name = $sformatf("drops on bank pairs %b in one cycle", pairs);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
    for (int p = 0; p < PORTS; p++) if (pairs[p]) dropped.push_back(direct_unreserved(p, planned - 1, 1'b1));
    direct_status_in(planned, status, served);
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    drop_flag_expect(status, 1'b1, {name, ", read in the cycle after"});
    direct_counter(REG_DEFERRALS, count);
    if (count !== 32'h0) fail($sformatf("%s: DEFER_COUNT reads %0d after a clear and drops alone", name, count));
    if (clear_after) drop_flag_cleared(name);
  endtask

  // A stream of ready ops on every port, with an AXI reset alone in it. The
  // read in the first axi_clk cycle out of the AXI reset is served and gets
  // the flag as it was.
  task automatic drop_flag_axi_reset();
    int first;
    longint planned;
    longint fell;
    int issued;
    logic [31:0] status;
    first = direct_next_id;
    for (int i = 0; i < 400; i++) void'(direct_send(i % PORTS, LAT_ONE, 1 + i % 3, 4 + i % 5, -1));
    direct_cycles(30);
    fell = direct_cycle;
    axi_idle_master();
    axi_rst_n = 0;
    direct_cycles(20);
    axi_rst_n = 1;
    do @(axi_tick); while (!axi_out_of_reset);
    planned = core_edges + 1;
    direct_status_read(status, 1'b1);
    if (last_read_edge != planned) fail($sformatf("read in the first axi_clk cycle after an AXI reset taken at edge %0d, expected %0d", last_read_edge, planned));
    drop_flag_expect(status, 1'b1, "first read after an AXI reset in traffic");
    issued = 0;
    for (int p = 0; p < PORTS; p++) foreach (direct_issues[p][i]) if (direct_issues[p][i].cycle > fell && direct_issues[p][i].cycle <= fell + 20) issued++;
    if (issued < 40) fail($sformatf("bench: only %0d issues while axi_rst_n was low", issued));
    direct_wait_sent();
    direct_settle(600);
    direct_expect_finished(first, direct_next_id - 1, "AXI reset in traffic");
    direct_expect_idle("AXI reset in traffic");
  endtask

  // An MBIST session on the idle block. The flag is kept through it, or
  // cleared by a COUNTER_CLEAR served while it runs.
  task automatic drop_flag_mbist(bit clear_midway);
    logic [1:0] resp;
    logic [31:0] status;
    logic [31:0] data;
    longint served;
    int waited;
    string name;
    name = clear_midway ? "MBIST session with a clear" : "MBIST session";
    axi_write(REG_BIST_CTRL, 32'h1, 4'h1, resp);
    if (resp !== RESP_OKAY) fail($sformatf("%s: start answered %b", name, resp));
    direct_in_reset = 1;
    direct_cycles(100);
    direct_status(status);
    if (status[12] !== 1'b1) fail($sformatf("%s: STATUS %h without MBIST busy", name, status));
    drop_flag_expect(status, 1'b1, {name, ", read while it runs"});
    if (clear_midway) begin
      direct_counter_clear(-1, served);
      direct_status(status);
      if (status[12] !== 1'b1) fail($sformatf("%s: STATUS %h without MBIST busy", name, status));
      drop_flag_expect(status, 1'b0, {name, ", read after the clear"});
    end
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 3000) begin
      direct_cycles(1);
      waited++;
    end
    if (mbist_done !== 1'b1) fail($sformatf("%s: never done", name));
    direct_in_reset = 0;
    direct_cycles(10);
    axi_read(REG_BIST_CTRL, data, resp);
    if (resp !== RESP_OKAY || data !== 32'h2) fail($sformatf("%s: MBIST_CONTROL answered %b with %h, expected done alone", name, resp, data));
    direct_status(status);
    drop_flag_expect(status, !clear_midway, {name, ", read after done"});
    direct_expect_idle(name);
  endtask

  // A stream of ready ops on every port, with a core reset alone in it. The
  // neighbours, reset by the same pin, go idle in the cycle in which it falls
  // and drop what they hold. The accesses around F and the initial credits
  // follow direct_release, and the read served at F finds the flag at 0.
  task automatic drop_flag_core_reset();
    longint fell;
    logic [31:0] status;
    for (int i = 0; i < 400; i++) void'(direct_send(i % PORTS, LAT_ONE, 1 + i % 3, 4 + i % 5, -1));
    direct_cycles(30);
    if (issue_valid === '0) fail("bench: no issue just before the core reset");
    fell = direct_cycle;
    core_rst_n = 0;
    direct_neighbours_reset(fell);
    direct_cycles(12);
    direct_release();
    direct_status(status);
    drop_flag_expect(status, 1'b0, "after a core reset in traffic");
  endtask

  // Rename, execution and the retire unit are reset by the same pin, so
  // they drive nothing more from cycle fell on and drop what they hold. The
  // model clears the flag at A3.
  function automatic void direct_neighbours_reset(longint fell);
    direct_in_reset = 1;
    model.drop_flag_clear(fell + RESET_TO_CLEAR);
    foreach (direct_ops[id]) begin
      if (direct_ops[id].clean_at < 0 && direct_ops[id].cancelled_at < 0) direct_ops[id].cancelled_at = fell;
      direct_ops[id].in_buffer = 0;
      direct_ops[id].owes_deferral = 0;
    end
    direct_lanes.delete();
    direct_loads.delete();
    direct_extra.delete();
    for (int p = 0; p < PORTS; p++) direct_deferrals[p].delete();
    for (int t = 0; t < REGS; t++) direct_tag_poison[t] = 0;
  endfunction

  // A drop on a full bank pair at edge A1 or A2 (at) of a core reset. The
  // pin falls in cycle fell, and the deferral is at the pins in cycle
  // fell + at - 1. For A2 the bench goes on driving the pins for one cycle
  // after the pin fell, which execution in reset would not do. A STATUS read
  // served at A2 must show the drop, and the read at F after the release and
  // every later one must read 0.
  task automatic drop_at_core_reset(int port, int at);
    longint planned;
    longint served;
    longint fell;
    logic [31:0] status;
    string name;
    name = $sformatf("drop on pair %0d at A%0d of a core reset", port, at);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
    fell = planned - 2;
    void'(direct_unreserved(port, fell + at - 1, 1'b1));
    fork
      direct_status_in(planned, status, served);
      begin
        while (direct_cycle < fell) direct_cycles(1);
        if (direct_cycle != fell) fail($sformatf("bench: core_rst_n fell in cycle %0d, planned %0d", direct_cycle, fell));
        core_rst_n = 0;
        if (at == 2) direct_cycles(1);
        direct_neighbours_reset(fell);
      end
    join
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    drop_flag_expect(status, 1'b1, {name, ", read served at A2"});
    direct_cycles(12);
    direct_release(name);
    $asserton;
    direct_status(status);
    drop_flag_expect(status, 1'b0, {name, ", read after the release"});
    direct_cycles(40);
    direct_status(status);
    drop_flag_expect(status, 1'b0, {name, ", read again"});
    $display("defer_drop: pin fell in cycle %0d, drop on pair %0d at A%0d read 1 at A2 and %h after the release", fell, port, at, status);
  endtask

  // A COUNTER_CLEAR taken at edge B1 or B2 (at) of an AXI reset, with the
  // flag set by a drop on the full pair port, ISSUE_COUNT at 4 and
  // RESTORE_COUNT at 1. The write is abandoned, and it may or may not have
  // been served at A0 + 3. After the reset the counters must read either all
  // cleared or all as before, and the flag 0 or 1 to match. The model then
  // takes the outcome and holds the later reads to it.
  task automatic drop_clear_at_axi_reset(int port, int at, ref int dropped [$]);
    logic [11:0] addresses [4];
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    logic [31:0] status;
    logic [1:0] resp;
    longint taken;
    bit misplaced;
    bit cleared;
    bit kept;
    string outcome [2];
    string name;
    outcome = '{"cleared", "kept"};
    misplaced = 0;
    name = $sformatf("COUNTER_CLEAR taken at B%0d of an AXI reset", at);
    addresses = '{REG_ISSUES, REG_DEFERRALS, REG_VIOLATIONS, REG_RESTORES};
    drop_flag_cleared(name);

    // counters and flag to clear
    for (int i = 0; i < 4; i++) void'(direct_send(i, LAT_ONE, -1, -1, -1));
    direct_restore_at[direct_cycle + 2] = 2'b10;
    dropped.push_back(direct_unreserved(port, direct_cycle + 6, 1'b1));
    direct_wait_sent();
    direct_cycles(12);
    foreach (addresses[i]) direct_counter(addresses[i], counts_before[i]);
    if (counts_before[0] !== 32'd4 || counts_before[1] !== 32'd0 || counts_before[2] !== 32'd0 || counts_before[3] !== 32'd1)
      fail($sformatf("%s: counters %0d %0d %0d %0d before the clear, expected 4 0 0 1", name, counts_before[0], counts_before[1], counts_before[2], counts_before[3]));
    direct_status(status);
    drop_flag_expect(status, 1'b1, {name, ", read before the clear"});

    // The pin falls half a core cycle before B1, and the write goes out at
    // B1 or at B2 with the response taken at once.
    @(axi_tick);
    if (aw_held || w_held || ar_held) fail("bench: an AXI access is open before the AXI reset");
    if (at == 2) begin
      axi_rst_n = 0;
      @(axi_tick);
    end
    s_axi_awvalid = 1;
    s_axi_awaddr = REG_CLEAR;
    s_axi_wvalid = 1;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'h1;
    s_axi_bready = 1;
    if (at == 1) axi_rst_n = 0;
    @(axi_tick);
    if (!(took_aw && took_w)) fail($sformatf("%s: the write was not taken (address %b, data %b)", name, took_aw, took_w));
    for (int k = 0; k <= at; k++) begin
      if (axi_pin_history[k] != (k == at)) misplaced = 1;
    end
    if (misplaced) fail($sformatf("bench: the write was not taken at B%0d (pin at the last axi_clk edges %b)", at, axi_pin_history));
    taken = last_write_edge;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    writes_open = 0;
    for (int i = 1; i <= 16; i++) begin
      @(axi_tick);
      if (took_b) fail($sformatf("%s: the write was answered", name));
      if (i == 8 - at) axi_rst_n = 1;
    end
    axi_idle_master();

    // the counters and the flag agree
    foreach (addresses[i]) direct_counter(addresses[i], counts_after[i]);
    axi_read(REG_STATUS, status, resp);
    if (resp !== RESP_OKAY) fail($sformatf("%s: STATUS read answered %b", name, resp));
    cleared = 1;
    kept = 1;
    foreach (counts_after[i]) begin
      if (counts_after[i] !== 32'd0) cleared = 0;
      if (counts_after[i] !== counts_before[i]) kept = 0;
    end
    if (!cleared && !kept)
      fail($sformatf("%s: counters %0d %0d %0d %0d after the reset, neither all cleared nor all kept", name, counts_after[0], counts_after[1], counts_after[2], counts_after[3]));
    else if (status[STATUS_DEFER_DROP] !== kept)
      fail($sformatf("%s: counters %s but defer_drop reads %b (STATUS %h)", name, outcome[kept], status[STATUS_DEFER_DROP], status));
    if (cleared) model.drop_flag_clear(direct_served_cycle(taken));
    direct_cycles(10);
    direct_status(status);
    drop_flag_expect(status, kept, {name, ", read again"});
    $display("defer_drop: COUNTER_CLEAR taken at B%0d (edge %0d), counters %s, STATUS %h", at, taken, outcome[kept], status);
  endtask

  // the first count re-issues of port from cycle from, as cycles after it
  function automatic string drop_reissues(int port, longint from, int count, output longint last);
    string text;
    int seen;
    text = "";
    seen = 0;
    last = -1;
    foreach (direct_issues[port][i]) begin
      if (direct_issues[port][i].cycle < from || seen == count) continue;
      text = {text, (seen == 0) ? "" : " ", $sformatf("%0d", direct_issues[port][i].cycle - from)};
      last = direct_issues[port][i].cycle;
      seen++;
    end
    return text;
  endfunction

  // Pairs full at a ret_miss in cycle m. The oldest entry of each is selected
  // in m + 2, and the read that refills its place is requested in that same
  // cycle, so a deferral at the pins in m + 2 still finds 256 unread slots
  // and one in m + 3 takes the slot that the read freed. at[p] is the cycle
  // after m of the deferral without a reservation to pair p, or -1 for none,
  // and the STATUS read is served in m + read_at. A deferral written after
  // the update is not covered, so it stays for the next ret_miss.
  task automatic drop_at_drain_read(bit [PORTS-1:0] pairs, int tag, int at [PORTS], int read_at, string name);
    int first;
    int last;
    int written [$];
    int extra [PORTS];
    bit lost [PORTS];
    longint planned;
    longint served;
    longint miss;
    longint second;
    longint twelfth;
    int late;
    bit flag;
    bit dropping;
    logic [31:0] status;
    logic [31:0] count;
    string issued;

    drop_fill(pairs, tag, first, last, written);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 16));
    miss = planned - read_at;
    direct_load_return(tag, 1'b0, miss - 3);
    direct_miss_at[miss] = 1;
    late = 0;
    flag = 0;
    dropping = 0;
    for (int p = 0; p < PORTS; p++) begin
      extra[p] = -1;
      lost[p] = at[p] >= 0 && at[p] <= 2;
      dropping |= lost[p];
    end
    for (int k = 0; k <= read_at + 8; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (at[p] != k) continue;
        extra[p] = direct_unreserved(p, miss + k, lost[p]);
        if (!lost[p]) late++;
        if (lost[p] && k < read_at) flag = 1;
      end
    end
    direct_status_in(planned, status, served);
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    drop_flag_expect(status, flag, $sformatf("%s, read in m + %0d", name, served - miss));

    // the first drain, which must not take the deferrals written after it started
    direct_settle(2000);
    direct_expect_finished(first, last, name);
    foreach (written[i]) direct_expect_issue(written[i], 0, -1, 1'b0, {name, ", extra deferral written before ret_miss"});
    for (int p = 0; p < PORTS; p++) begin
      if (!pairs[p]) continue;
      issued = drop_reissues(p, miss, 12, twelfth);
      $display("defer_drop: %s, pair %0d, deferral in m + %0d %s, first re-issues in m + %s", name, p, at[p],
               (at[p] < 0) ? "none" : lost[p] ? "dropped" : "written", issued);
      // A write in m + 4 goes to the slot that the first read freed, on the
      // bank of the read of m + 4, which then waits a cycle.
      if (at[p] < 0 || at[p] > 4) continue;
      if (twelfth != miss + 16 + (at[p] == 4))
        fail($sformatf("%s: pair %0d re-issued its twelfth op in m + %0d, expected m + %0d (m + %s)", name, p, twelfth - miss, 16 + (at[p] == 4), issued));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (extra[p] < 0) continue;
      if (direct_ops[extra[p]].issues.size() != 0)
        fail($sformatf("%s: the deferral in m + %0d to pair %0d (%s) was re-inserted in cycle m + %0d", name, at[p], p, lost[p] ? "dropped" : "written after the update",
                       direct_ops[extra[p]].issues[0] - miss));
    end
    direct_counter(REG_DEFERRALS, count);
    if (count !== 32'(late)) fail($sformatf("%s: DEFER_COUNT reads %0d, expected %0d", name, count, late));
    direct_status(status);
    for (int p = 0; p < PORTS; p++) begin
      if (status[4 + p] !== !(extra[p] >= 0 && !lost[p])) fail($sformatf("%s: STATUS %h after the drain, pair %0d empty bit wrong", name, status, p));
    end
    drop_flag_expect(status, flag || dropping, {name, ", after the drain"});
    $asserton;

    // the next ret_miss takes the late writes, each the oldest of its pair
    second = direct_cycle + 4;
    direct_miss_at[second] = 1;
    direct_settle(600);
    for (int p = 0; p < PORTS; p++) begin
      if (extra[p] < 0 || lost[p]) continue;
      direct_expect_issue(extra[p], 0, second + 5, 1'b0, {name, ", the deferral written after the update, at the next ret_miss"});
    end
    for (int p = 0; p < PORTS; p++) begin
      if (extra[p] >= 0 && lost[p] && direct_ops[extra[p]].issues.size() != 0) fail($sformatf("%s: the dropped deferral to pair %0d issued", name, p));
    end
    direct_expect_idle(name);
  endtask

  // A restore of checkpoint 1 in cycle r, and a deferral of checkpoint 0
  // without a reservation to a full pair in r + offset. The tail moves back
  // over cleared slots at the end of r + 2, so only a deferral in r + 2 sees
  // it, and it is written if the tail slot held an op of checkpoint 1. The
  // STATUS read is served in the cycle after the deferral.
  task automatic drop_at_restore(int port, int offset, bit dropped, ref int kept [$], ref int lost [$]);
    longint planned;
    longint served;
    longint restore;
    longint d;
    int id;
    logic [31:0] status;
    logic [31:0] count;
    string name;
    name = $sformatf("deferral to pair %0d in cycle %0d of a restore", port, offset);
    drop_flag_cleared(name);
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 12));
    d = planned - 1;
    restore = d - offset;
    direct_restore_at[restore] = 2'b10;
    id = direct_unreserved(port, d, dropped);
    if (dropped) lost.push_back(id);
    else kept.push_back(id);
    direct_status_in(planned, status, served);
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    drop_flag_expect(status, dropped, {name, ", read in the cycle after it"});
    direct_cycles(10);
    direct_counter(REG_DEFERRALS, count);
    if (count !== 32'(!dropped)) fail($sformatf("%s: DEFER_COUNT reads %0d, expected %0d", name, count, !dropped));
    direct_counter(REG_RESTORES, count);
    if (count !== 32'h1) fail($sformatf("%s: RESTORE_COUNT reads %0d, expected 1", name, count));
    direct_status(status);
    drop_flag_expect(status, dropped, {name, ", read again"});
    $display("defer_drop: restore in cycle %0d, deferral to pair %0d in r + %0d %s, STATUS %h in r + %0d", restore, port, offset,
             dropped ? "dropped" : "written", status, direct_served_cycle(last_read_edge) - restore);
  endtask

  // Every pair full, with an op of checkpoint 1 in the tail slot of pairs 0
  // to 2 and of checkpoint 0 in that of pair 3. Each restore of checkpoint 1
  // clears those ops, and the pairs whose tail moved back get a new one.
  task automatic drop_restore_cases();
    int first;
    int last;
    int written [$];
    int kept [$];
    int lost [$];
    int refills [$];
    bit [PORTS-1:0] restored;
    longint miss;

    drop_fill(4'b1111, 188, first, last, written, 4'b0111);
    restored = 4'b0111;

    // r + 2 finds the tail pulled back, then the tail slot unread
    drop_at_restore(0, 2, 1'b0, kept, lost);
    restored[0] = 0;
    for (int p = 0; p < PORTS; p++) if (restored[p]) refills.push_back(direct_unreserved(p, direct_cycle + 1, 1'b0, 1'b1));
    direct_cycles(8);
    drop_at_restore(3, 2, 1'b1, kept, lost);
    for (int p = 0; p < PORTS; p++) if (restored[p]) refills.push_back(direct_unreserved(p, direct_cycle + 1, 1'b0, 1'b1));
    direct_cycles(8);

    // r and r + 1 find the tail where it was
    drop_at_restore(1, 1, 1'b1, kept, lost);
    for (int p = 0; p < PORTS; p++) if (restored[p]) refills.push_back(direct_unreserved(p, direct_cycle + 1, 1'b0, 1'b1));
    direct_cycles(8);
    drop_at_restore(2, 0, 1'b1, kept, lost);

    // one drain of what is left
    direct_load_return(188, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(2000);
    direct_expect_finished(first, last, "drain after the restores");
    foreach (written[i]) begin
      if (direct_ops[written[i]].ckpt) continue;
      direct_expect_issue(written[i], 0, -1, 1'b0, "drain after the restores, extra deferral of checkpoint 0");
    end
    foreach (kept[i]) direct_expect_issue(kept[i], 0, -1, 1'b0, "drain after the restores, deferral written in cycle 2");
    foreach (lost[i]) if (direct_ops[lost[i]].issues.size() != 0) fail($sformatf("drain after the restores: dropped deferral of op %0d issued", lost[i]));
    foreach (written[i]) if (direct_ops[written[i]].ckpt && direct_ops[written[i]].issues.size() != 0) fail("drain after the restores: a cleared op of checkpoint 1 issued");
    foreach (refills[i]) if (direct_ops[refills[i]].issues.size() != 0) fail("drain after the restores: a cleared op of checkpoint 1 issued");
    $asserton;
    direct_expect_idle("drain after the restores");
  endtask

  // 256 poisoned ops of checkpoint 0 fill bank pair port. The first 255
  // deferrals keep the rules, and execution holds back the one of the last
  // op, which was selected with its reservation. Five deferrals without a
  // reservation are then all written, since the four oldest ops are in the
  // re-insertion queue, and the reserved deferral that follows finds 256
  // unread slots. With the five of checkpoint 0 the first write takes the
  // last op's reservation. With the five of checkpoint 1 the reservation is
  // still counted when the reserved deferral is dropped, and it stays until
  // a restore of checkpoint 0 clears it.
  task automatic drop_reserved_behind(int port, int tag, bit extra_ckpt);
    int first;
    int last;
    int sent;
    int extra [5];
    int expected [$];
    bit found;
    longint planned;
    longint served;
    longint miss;
    logic [31:0] status;
    logic [31:0] count;
    string name;
    name = $sformatf("reserved deferral behind five without a reservation of checkpoint %0d on pair %0d", extra_ckpt, port);
    drop_flag_cleared(name);
    direct_missed_load(3, tag);
    sent = direct_deferrals_sent[port];
    first = direct_next_id;
    for (int i = 0; i < SLOTS; i++) void'(direct_send(port, LAT_ONE, tag, 24 + port, -1));
    last = direct_next_id - 1;
    direct_wait_sent();
    direct_wait_issues(last, 1, 1000);
    if (!direct_ops[last].poisons[0]) fail($sformatf("%s: the last op issued clean", name));
    planned = direct_served_cycle(direct_taken_edge(direct_cycle + 40));
    found = 0;
    foreach (direct_deferrals[port][i]) begin
      if (direct_deferrals[port][i].id != last) continue;
      direct_deferrals[port][i].due = planned - 1;
      direct_deferrals[port][i].dropped = 1;
      found = 1;
    end
    if (!found) fail("bench: the deferral of the last op was not pending");
    direct_deferred_count(port, sent + SLOTS - 1, 40);

    $assertoff;
    for (int i = 0; i < 5; i++) extra[i] = direct_unreserved(port, direct_cycle + 1 + i, 1'b0, extra_ckpt);
    direct_cycles(8);
    direct_status(status);
    drop_flag_expect(status, 1'b0, {name, ", after the five were written"});
    direct_status_in(planned, status, served);
    if (served != planned) fail($sformatf("bench: STATUS read served in cycle %0d, planned %0d", served, planned));
    if (direct_ops[last].deferred_at != planned - 1) fail($sformatf("bench: the reserved deferral was at the pins in cycle %0d, planned %0d", direct_ops[last].deferred_at, planned - 1));
    drop_flag_expect(status, 1'b1, {name, ", read in the cycle after the reserved deferral"});
    direct_cycles(4);
    direct_counter(REG_DEFERRALS, count);
    if (count !== 32'(SLOTS + 4)) fail($sformatf("%s: DEFER_COUNT reads %0d, expected %0d (255 and five extra)", name, count, SLOTS + 4));

    direct_load_return(tag, 1'b0, direct_cycle + 1);
    miss = direct_cycle + 4;
    direct_miss_at[miss] = 1;
    direct_settle(1000);
    for (int id = first; id < last; id++) expected.push_back(id);
    for (int i = 0; i < 5; i++) expected.push_back(extra[i]);
    direct_expect_order(port, miss, expected, 1'b0, name);
    direct_expect_issue(first, 1, miss + 5, 1'b0, name);
    direct_expect_finished(first, last - 1, name);
    if (direct_ops[last].issues.size() != 1) fail($sformatf("%s: the op whose deferral was dropped issued again in cycle %0d", name, direct_ops[last].issues[$]));
    $display("defer_drop: pair %0d, 255 reserved and five extra deferrals of checkpoint %0d re-inserted from cycle m + 5, the reserved one at the pins in cycle %0d dropped",
             port, extra_ckpt, planned - 1);
    $asserton;
    if (extra_ckpt) begin
      longint restore;
      direct_status(status);
      if (status[4 + port] !== 1'b0) fail($sformatf("%s: STATUS %h after the drain, pair %0d empty with the reservation of the dropped deferral still counted", name, status, port));
      restore = direct_cycle + 2;
      direct_restore_at[restore] = 2'b01;
      direct_cycles(8);
    end
    direct_expect_idle(name);
  endtask

  task automatic drop_case(string name, int errors_before);
    int errors;
    errors = bench_errors - errors_before;
    if (errors == 0) $display("defer_drop case %s: passed", name);
    else $display("defer_drop case %s: %0d errors", name, errors);
  endtask

  // The cases start from an idle block with assertions on or off, and each
  // sets the flag it needs, so they can also follow test=redefer.
  task automatic defer_drop_cases();
    int errors;
    int first;
    int last;
    int written [$];
    int dropped [$];
    logic [31:0] status;
    longint acting;

    // every pair full at once, then drops one pair at a time
    errors = bench_errors;
    drop_fill(4'b1111, 180, first, last, written);
    for (int p = 0; p < PORTS; p++) begin
      drop_on_pair(p, 1'b0, dropped);
      drop_on_pair(p, 1'b1, dropped);
    end
    drop_case("a drop on each bank pair", errors);

    errors = bench_errors;
    drop_beside_clear(1, 0, dropped);
    drop_beside_clear(2, 1, dropped);
    drop_beside_clear(3, 0, dropped);
    drop_beside_clear(0, 1, dropped);
    drop_case("a drop in the clear's cycle and in the cycle before", errors);

    errors = bench_errors;
    drops_in_one_cycle(4'b0011, 1'b1, dropped);
    drops_in_one_cycle(4'b1110, 1'b1, dropped);
    drops_in_one_cycle(4'b1111, 1'b0, dropped);
    drop_case("drops on several pairs in one cycle", errors);

    // the flag stays set through the drain
    errors = bench_errors;
    drop_drain(180, first, last, written, dropped, "drain of the full pairs");
    direct_status(status);
    drop_flag_expect(status, 1'b1, "after the drain");
    drop_case("drain of the full pairs", errors);

    errors = bench_errors;
    drop_flag_axi_reset();
    drop_case("AXI reset in traffic", errors);

    errors = bench_errors;
    drop_flag_mbist(1'b0);
    drop_case("MBIST session", errors);

    errors = bench_errors;
    drop_flag_core_reset();
    drop_case("core reset in traffic", errors);

    // a drop at A1 and at A2 of a core reset, each on a full pair of its own
    errors = bench_errors;
    for (int at = 1; at <= 2; at++) begin
      drop_fill(4'b0001 << at, 190 + at, first, last, written);
      drop_at_core_reset(at, at);
    end
    drop_case("a drop at A1 and at A2 of a core reset", errors);

    // a clear at B1 and at B2 of an AXI reset, the drops on one full pair
    errors = bench_errors;
    dropped.delete();
    drop_fill(4'b1000, 193, first, last, written);
    drop_clear_at_axi_reset(3, 1, dropped);
    drop_clear_at_axi_reset(3, 2, dropped);
    drop_drain(193, first, last, written, dropped, "drain of pair 3");
    direct_expect_idle("drain of pair 3");
    drop_case("a COUNTER_CLEAR taken at B1 and at B2 of an AXI reset", errors);

    // one more drop with count_enable at 0, then a clear during a session
    errors = bench_errors;
    dropped.delete();
    drop_fill(4'b0100, 184, first, last, written);
    direct_control_write(32'h0, -1, acting);
    direct_cycles(4);
    drop_on_pair(2, 1'b1, dropped);
    direct_control_write(32'h1, -1, acting);
    drop_drain(184, first, last, written, dropped, "drain of pair 2");
    drop_flag_mbist(1'b1);
    drop_case("drop with count_enable at 0, and a clear during an MBIST session", errors);

    errors = bench_errors;
    drop_at_drain_read(4'b0011, 186, '{4, 3, -1, -1}, 4, "deferrals after the first drain read");
    drop_at_drain_read(4'b1100, 187, '{-1, -1, 2, 3}, 3, "deferrals in and after the first drain read");
    drop_case("deferral and drain read at a full pair", errors);

    errors = bench_errors;
    drop_restore_cases();
    drop_case("restore and a deferral into a full pair", errors);

    errors = bench_errors;
    drop_reserved_behind(1, 189, 1'b0);
    drop_reserved_behind(2, 190, 1'b1);
    drop_case("reserved deferral dropped behind ones without a reservation", errors);
    $display("defer_drop: %0d cycles", direct_cycle);
  endtask

  task automatic test_defer_drop();
    int errors;
    errors = bench_errors;
    direct_power_on();
    drop_case("flag at 0 out of reset", errors);
    defer_drop_cases();
  endtask

  // watchdog
  initial begin
    #(period_ns * 60000.0);
    $display("ERROR: watchdog expired at cycle %0d", model.cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    model = new();
    model.error_limit = max_errors;
    rename_rng = new(rng.next());
    execution_rng = new(rng.next());
    retire_rng = new(rng.next());
    rename = new(model, rename_rng);
    execution = new(model, execution_rng);
    rename.execution = execution;
    retire = new(model, retire_rng, execution);
    biq_macro_fault_pkg::fault_instance = "";
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "chains", "defer", "restore", "reset_core", "reset_axi", "axi", "mbist", "redefer", "defer_drop", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    bench_ready = 1'b1;
  end

  // Each test runs in an initial block of its own once the run is set up.
  // The simulator inlines every task into the block that calls it, and
  // with all tests in one block they compiled as one C++ function, of
  // 182,000 lines in ECO 1's bench, whose build took 39 to 54 minutes in
  // sign-off run 9. The if around each
  // test keeps it in one function: the simulator splits the top-level
  // statements of a long block into functions, and was seen to declare a
  // fork's join in one of them and use it in the next.
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "chains") begin
      test_chains();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "defer") begin
      test_defer();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "restore") begin
      test_restore();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "redefer") begin
      test_redefer();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "defer_drop") begin
      test_defer_drop();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  // the cases of test=defer_drop when they follow test=redefer (+defer_drop),
  // in a block of their own for the same reason
  initial begin
    wait (defer_drop_go);
    if (defer_drop_go) begin
      defer_drop_cases();
      defer_drop_done = 1'b1;
    end
  end

endmodule
