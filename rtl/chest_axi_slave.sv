// AXI4-Lite slave
module chest_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        test_mode,
  input  logic        axi_reset,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        reply_valid,
  input  logic [1:0]  reply_code,
  input  logic [31:0] reply_rdata
);

  logic        write_ready;
  logic        read_ready;
  logic        waiting;
  logic        writing;
  logic        bvalid;
  logic        rvalid;
  logic [1:0]  response;
  logic [31:0] rdata;
  logic        write_waiting;
  logic        idle;
  logic        write_taken;
  logic        read_taken;
  logic        reply_write;
  logic        response_clear_n;

  // Take one transfer at a time
  // A response accepted in this cycle frees the slave for the next edge.
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign idle = !write_ready
              & !read_ready
              & !waiting
              & !(bvalid & !s_axi_bready)
              & !(rvalid & !s_axi_rready);

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle & write_waiting;
      read_ready <= idle & !write_waiting & s_axi_arvalid;
    end
  end

  // Pass the transfer to the registers
  // Check the valids again in the ready cycle, because a master entering its own
  // reset drops them before the internal AXI reset clears the ready.
  assign write_taken = write_ready & write_waiting;
  assign read_taken = read_ready & s_axi_arvalid;
  assign access_valid = write_taken | read_taken;
  assign access_write = write_ready;
  assign access_word = write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign access_wdata = s_axi_wdata;
  assign access_wstrb = s_axi_wstrb;

  // Wait for a reference access
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      waiting <= 1'b0;
    end else if (reply_valid) begin
      waiting <= 1'b0;
    end else if (access_valid) begin
      waiting <= 1'b1;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (access_valid) begin
      writing <= write_ready;
    end
  end

  // Hold the response until accepted
  assign reply_write = write_ready | (waiting & writing);

  // Clear the response valids as soon as the pin falls
  // The AXI protocol wants both valids low throughout a reset, which the internal reset
  // reaches only two edges later. The internal reset holds their inputs low until it
  // clears, so the release is safe at any phase of the pin. Test mode holds the clear off.
  assign response_clear_n = s_axi_aresetn | test_mode;

  always_ff @(posedge s_axi_aclk or negedge response_clear_n) begin
    if (!response_clear_n) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else if (axi_reset) begin
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (reply_valid & reply_write) begin
        bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (reply_valid & !reply_write) begin
        rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      response <= 2'b00;
    end else if (reply_valid) begin
      response <= reply_code;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (reply_valid) begin
      rdata <= reply_rdata;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = response;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = response;
  assign s_axi_rdata = rdata;

endmodule
