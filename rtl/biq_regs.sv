// Register file on core_clk: mode, status, event counters and MBIST registers.
// Requests come from the AXI slave as a four-phase handshake: the slave holds
// request with a stable address and data until acknowledge rises, and the
// acknowledge falls in the core cycle after request falls. The decode of the
// map is also used by the slave to answer the ID and unmapped addresses itself.
module biq_regs
  import biq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // from the AXI slave (axi_clk flops)
  input  logic                   request,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [1:0]             write_data,
  input  logic                   write_strobe,
  output logic                   acknowledge,
  output logic                   response_error,
  output logic [31:0]            read_data,
  output logic                   address_mapped,
  output logic                   address_core,

  // status and events from the functional core
  input  logic [PORTS-1:0]       queue_empty,
  input  logic [PORTS-1:0]       pair_empty,
  input  logic [PORTS-1:0]       drain_active,
  input  logic                   block_empty,
  input  logic [PORTS-1:0]       issue_event,
  input  logic [PORTS-1:0]       defer_event,
  input  logic [PORTS-1:0]       defer_drop,
  input  logic [LANES-1:0]       violation_event,
  input  logic [CHECKPOINTS-1:0] restore_event,

  // mode
  output logic                   defer_disable,

  // MBIST controller
  output logic                   mbist_start,
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic                   mbist_fail,
  input  logic [MACROS-1:0]      mbist_fail_map,
  input  logic [15:0]            mbist_cycles
);

  // register map, word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_ISSUE_COUNT   = 10'h004;
  localparam logic [9:0] ADDR_DEFER_COUNT   = 10'h005;
  localparam logic [9:0] ADDR_VIOLATION     = 10'h006;
  localparam logic [9:0] ADDR_RESTORE_COUNT = 10'h007;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h008;
  localparam logic [9:0] ADDR_MBIST_CONTROL = 10'h040;
  localparam logic [9:0] ADDR_MBIST_MAP     = 10'h041;
  localparam logic [9:0] ADDR_MBIST_CYCLES  = 10'h042;

  localparam logic [23:0] ID_CODE = 24'h424951;

  // Serve a request at most once, and never in the first two cycles after core
  // reset: the slave takes a request back when it saw the core in reset, and
  // it samples that state only on axi_clk edges.
  logic [1:0] settle;
  logic       serve;
  logic       write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign serve = request && !acknowledge && settle[1] && axi_rst_n;
  assign write = serve && request_write && write_strobe;

  // MBIST start, refused while a session runs or the block holds anything
  logic start_request;

  assign start_request = write && (request_address == ADDR_MBIST_CONTROL) && write_data[0];
  assign mbist_start = start_request && !mbist_busy && block_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
      response_error <= start_request && !mbist_start;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // mode
  logic count_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
      defer_disable <= 1'b0;
    end else if (write && request_address == ADDR_CONTROL) begin
      count_enable <= write_data[0];
      defer_disable <= write_data[1];
    end
  end

  // event counters
  logic        counter_clear;
  logic [2:0]  issue_increment;
  logic [2:0]  defer_increment;
  logic [2:0]  violation_increment;
  logic [1:0]  restore_increment;
  logic [31:0] issue_count;
  logic [31:0] defer_count;
  logic [31:0] violation_count;
  logic [31:0] restore_count;

  assign counter_clear = write && (request_address == ADDR_COUNTER_CLEAR) && write_data[0];

  always_comb begin
    issue_increment = '0;
    defer_increment = '0;
    violation_increment = '0;
    restore_increment = '0;
    for (int i = 0; i < PORTS; i++) begin
      issue_increment = issue_increment + 3'(issue_event[i]);
      defer_increment = defer_increment + 3'(defer_event[i]);
    end
    for (int i = 0; i < LANES; i++) begin
      violation_increment = violation_increment + 3'(violation_event[i]);
    end
    for (int i = 0; i < CHECKPOINTS; i++) begin
      restore_increment = restore_increment + 2'(restore_event[i]);
    end
  end

  // A clear wins over the events of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      issue_count <= '0;
      defer_count <= '0;
      violation_count <= '0;
      restore_count <= '0;
    end else if (count_enable) begin
      issue_count <= issue_count + 32'(issue_increment);
      defer_count <= defer_count + 32'(defer_increment);
      violation_count <= violation_count + 32'(violation_increment);
      restore_count <= restore_count + 32'(restore_increment);
    end
  end

  // Dropped deferrals. The flag is kept as three sticky bits, one for ports
  // 0 and 1 and one each for ports 2 and 3, so that each bit can sit beside
  // its bank pairs. A clear or a core reset reaches them one cycle late, from
  // clear_pending, and a drop in that cycle wins over the clear.
  logic       clear_pending;
  logic [2:0] drop_seen;
  logic [2:0] drop_now;

  assign drop_now = {defer_drop[3], defer_drop[2], defer_drop[1] | defer_drop[0]};

  always_ff @(posedge clk) begin
    clear_pending <= !rst_n || counter_clear;
    drop_seen <= drop_now | (drop_seen & ~{3{clear_pending}});
  end

  // read decode
  always_comb begin
    address_mapped = 1'b1;
    read_data = '0;
    case (request_address)
      ADDR_ID:            read_data = {ID_CODE, 8'(ENTRIES)};
      ADDR_CONTROL:       read_data = {30'b0, defer_disable, count_enable};
      ADDR_STATUS:        read_data = {18'b0, |drop_seen, mbist_busy, drain_active, pair_empty, queue_empty};
      ADDR_ISSUE_COUNT:   read_data = issue_count;
      ADDR_DEFER_COUNT:   read_data = defer_count;
      ADDR_VIOLATION:     read_data = violation_count;
      ADDR_RESTORE_COUNT: read_data = restore_count;
      ADDR_COUNTER_CLEAR: read_data = '0;
      ADDR_MBIST_CONTROL: read_data = {29'b0, mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_MAP:     read_data = 32'(mbist_fail_map);
      ADDR_MBIST_CYCLES:  read_data = 32'(mbist_cycles);
      default:            address_mapped = 1'b0;
    endcase
  end

  assign address_core = address_mapped && (request_address != ADDR_ID);

endmodule
