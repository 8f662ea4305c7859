// MBIST controller: march C- over every word of all 32 macros in parallel, once
// with a solid background and once with a checkerboard. The bus is broadcast to
// the collars, which write and compare the pattern themselves and keep a sticky
// fail flag each. At the end of the session the flags are captured as the fail
// map, and the cycle count of the session is kept for the register file.
module biq_mbist
  import biq_pkg::*;
#(
  parameter int ADDRESSES    = 128,
  parameter int CLEAR_CYCLES = 4,
  parameter int GAP_CYCLES   = 3,
  parameter int TAIL_CYCLES  = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [MACROS-1:0] macro_fail,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_map,
  output logic [15:0]       cycles,
  output mbist_bus_t        bist
);

  // Each pass runs the six elements of march C- over ADDRESSES words, ten
  // accesses a word. The session adds the clear, gap and tail cycles.
  localparam int PASS_CYCLES    = 10 * ADDRESSES;
  localparam int SESSION_CYCLES = CLEAR_CYCLES + 2 * PASS_CYCLES + GAP_CYCLES + TAIL_CYCLES;
  localparam int CYCLE_W        = $clog2(SESSION_CYCLES + 1);
  localparam int WAIT_W         = $clog2(CLEAR_CYCLES + GAP_CYCLES + TAIL_CYCLES);
  localparam logic [BIST_ADDR_W-1:0] LAST_ADDRESS = BIST_ADDR_W'(ADDRESSES - 1);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    GAP,
    TAIL
  } state_t;

  state_t                 state;
  logic [WAIT_W-1:0]      wait_count;
  logic [2:0]             element;
  logic [BIST_ADDR_W-1:0] address;
  logic [CYCLE_W-1:0]     cycle_count;
  logic                   second_access;
  logic                   checkerboard;

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic two_accesses;
  logic descending;
  logic write_access;
  logic access_data;
  logic last_address;
  logic last_access;

  assign two_accesses = (element >= 3'd1) && (element <= 3'd4);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign write_access = (element == 3'd0) || second_access;
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign last_access  = last_address && (!two_accesses || second_access);

  always_comb begin
    if (write_access) begin
      access_data = (element == 3'd1) || (element == 3'd3);
    end else begin
      access_data = (element == 3'd2) || (element == 3'd4);
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_access <= 1'b0;
      checkerboard <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            wait_count <= WAIT_W'(CLEAR_CYCLES - 1);
            checkerboard <= 1'b0;
          end
        end

        CLEAR, GAP: begin
          if (wait_count == '0) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_access <= 1'b0;
            checkerboard <= (state == GAP);
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        MARCH: begin
          if (two_accesses && !second_access) begin
            second_access <= 1'b1;
          end else if (!last_access) begin
            second_access <= 1'b0;
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element != 3'd5) begin
            second_access <= 1'b0;
            element <= element + 1'b1;
            address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
          end else if (!checkerboard) begin
            state <= GAP;
            wait_count <= WAIT_W'(GAP_CYCLES - 1);
          end else begin
            state <= TAIL;
            wait_count <= WAIT_W'(TAIL_CYCLES - 1);
          end
        end

        TAIL: begin
          if (wait_count == '0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Session status. The fail map is taken in the last tail cycle, once the
  // flags of the last read have come back from every collar.
  logic finish;

  assign finish = (state == TAIL) && (wait_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
      cycle_count <= '0;
    end else if (state == IDLE && start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
      cycle_count <= '0;
    end else if (busy) begin
      cycle_count <= cycle_count + 1'b1;
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= |macro_fail;
        fail_map <= macro_fail;
      end
    end
  end

  assign cycles = 16'(cycle_count);

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.sel     <= state != IDLE;
      bist.ce      <= state == MARCH;
      bist.we      <= write_access;
      bist.addr    <= address;
      bist.data    <= access_data;
      bist.checkerboard <= checkerboard;
      bist.clear   <= state == CLEAR;
    end
  end

endmodule
