// AXI4-Lite slave on axi_clk. It holds one write and one read, serves them one
// at a time, and passes each core-domain access to the register file as a
// four-phase handshake that is timed as a synchronous path (axi_clk is core_clk
// divided by two, edge aligned). ID and unmapped addresses are answered here,
// and so is every core-domain access while the core domain is in reset.
module biq_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // to the register file
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [1:0]  write_data,
  output logic        write_strobe,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] read_data,
  input  logic        address_mapped,
  input  logic        address_core
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Only bits 1:0 of the data and byte lane 0 hold writable fields, and the
  // protection bits are not used.
  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_awprot, s_axi_arprot, s_axi_wdata[31:2], s_axi_wstrb[3:1]};

  // core reset state as seen on axi_clk
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n;
  end

  // Address, data and read address are taken independently and held until
  // their response has been accepted.
  logic       write_response_valid;
  logic       read_response_valid;
  logic       write_address_held;
  logic       write_data_held;
  logic       read_address_held;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       write_response_done;
  logic       read_response_done;
  logic       write_response_ended;
  logic       read_response_ended;

  // A response is delivered only through the gated valid at the pins, but the
  // channel's held flops let go of it as soon as the ready meets the registered
  // valid. The raw reset pin then reaches only the two response valid flops,
  // and while a held flop is clear its channel cannot launch, so a pin that
  // falls near an edge can never serve an access twice.
  assign write_response_done  = s_axi_bvalid && s_axi_bready;
  assign read_response_done   = s_axi_rvalid && s_axi_rready;
  assign write_response_ended = write_response_valid && s_axi_bready;
  assign read_response_ended  = read_response_valid && s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (s_axi_awvalid && !write_address_held) begin
        write_address_held <= 1'b1;
      end else if (write_response_ended) begin
        write_address_held <= 1'b0;
      end

      if (s_axi_wvalid && !write_data_held) begin
        write_data_held <= 1'b1;
      end else if (write_response_ended) begin
        write_data_held <= 1'b0;
      end

      if (s_axi_arvalid && !read_address_held) begin
        read_address_held <= 1'b1;
      end else if (read_response_ended) begin
        read_address_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && !write_address_held) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && !write_data_held) begin
      write_data <= s_axi_wdata[1:0];
      write_strobe <= s_axi_wstrb[0];
    end
    if (s_axi_arvalid && !read_address_held) begin
      read_address <= s_axi_araddr[11:2];
    end
  end

  // Ready and valid outputs fall with the synchronized reset, so no transfer
  // is taken at the first clock edge in reset, where the registers clear.
  // The response valids fall with the raw pin as well, since the AXI protocol
  // wants them low from an asynchronous reset on, and the response valid flops
  // clear only on the gated valids, so a response cut off by the pin is never
  // taken. A pin that falls near an edge can leave those two flops either way
  // until the synchronized reset clears them two edges later.

  assign s_axi_awready = !write_address_held && rst_n;
  assign s_axi_wready  = !write_data_held && rst_n;
  assign s_axi_arready = !read_address_held && rst_n;
  assign s_axi_bvalid  = write_response_valid && rst_n && rst_n_pin;
  assign s_axi_rvalid  = read_response_valid && rst_n && rst_n_pin;

  // Pick the next access. When a read and a write both wait, the kind that was
  // not served last goes first, the write after reset.
  logic write_waiting;
  logic read_waiting;
  logic prefer_read;
  logic pick_write;
  logic launch;

  assign write_waiting = write_address_held && write_data_held && !write_response_valid;
  assign read_waiting  = read_address_held && !read_response_valid;
  assign pick_write    = write_waiting && !(read_waiting && prefer_read);
  assign launch        = (write_waiting || read_waiting) && !request && !acknowledge;

  assign request_address = (request ? request_write : pick_write) ? write_address : read_address;

  // Outcome of an access: answered here at launch, or by the register file.
  // An acknowledge wins over a core reset seen in the same cycle, because the
  // access was served before the reset.
  logic       respond;
  logic       respond_write;
  logic [1:0] response;
  logic [31:0] response_data;

  always_comb begin
    respond = 1'b0;
    respond_write = request_write;
    response = RESP_OKAY;
    response_data = read_data;
    if (request) begin
      if (acknowledge) begin
        respond = 1'b1;
        response = response_error ? RESP_SLVERR : RESP_OKAY;
      end else if (core_in_reset) begin
        respond = 1'b1;
        response = RESP_SLVERR;
      end
    end else if (launch) begin
      respond_write = pick_write;
      if (!address_mapped) begin
        respond = 1'b1;
        response = RESP_DECERR;
      end else if (!address_core) begin
        respond = 1'b1;
      end else if (core_in_reset) begin
        respond = 1'b1;
        response = RESP_SLVERR;
      end
    end
    if (response != RESP_OKAY || respond_write) begin
      response_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      if (launch) begin
        prefer_read <= pick_write;
        request_write <= pick_write;
      end
      if (launch && !respond) begin
        request <= 1'b1;
      end else if (respond) begin
        request <= 1'b0;
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
    end else begin
      if (respond && respond_write) begin
        write_response_valid <= 1'b1;
      end else if (write_response_done) begin
        write_response_valid <= 1'b0;
      end

      if (respond && !respond_write) begin
        read_response_valid <= 1'b1;
      end else if (read_response_done) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  // The response codes are reset too, so that no AXI control output is
  // unknown between reset and the first response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else begin
      if (respond && respond_write) begin
        s_axi_bresp <= response;
      end
      if (respond && !respond_write) begin
        s_axi_rresp <= response;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond && !respond_write) begin
      s_axi_rdata <= response_data;
    end
  end

endmodule
