// AXI response valids across a reset

module axi_release_proof (
  input logic        s_axi_aclk,
  input logic        reset_pin,
  input logic        sample_late,
  input logic        clear_late,
  input logic        s_axi_awvalid,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_wvalid,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_bready,
  input logic        s_axi_arvalid,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_rready,
  input logic        reply_valid,
  input logic [1:0]  reply_code,
  input logic [31:0] reply_rdata
);

  logic        pin_before = 1'b0;
  logic [2:0]  low_edges = 3'd0;
  logic        clear_before = 1'b0;
  logic        clear_two_before = 1'b0;
  logic [3:0]  high_edges = 4'd0;
  logic        synchronized_pin;
  logic        clear_pin;
  logic        axi_reset;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  // Let each path see the pin's change one edge late
  // The synchronizer's first stage and the valids' clear resolve a change near an edge
  // independently, so either may take it one edge after the other.
  assign synchronized_pin = sample_late ? pin_before : reset_pin;
  assign clear_pin = sample_late == clear_late ? synchronized_pin : (clear_late ? pin_before : reset_pin);

  chest_reset_sync u_axi_reset_sync (
    .clk       (s_axi_aclk),
    .reset_n   (synchronized_pin),
    .test_mode (1'b0),
    .reset     (axi_reset)
  );

  chest_axi_slave u_axi_slave (
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (clear_pin),
    .test_mode     (1'b0),
    .axi_reset     (axi_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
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
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .reply_valid   (reply_valid),
    .reply_code    (reply_code),
    .reply_rdata   (reply_rdata)
  );

  // Record the pin and the clear of earlier edges
  always @(posedge s_axi_aclk) begin
    pin_before <= reset_pin;
    low_edges <= reset_pin ? 3'd0 : (low_edges == 3'd7 ? 3'd7 : low_edges + 3'd1);
    clear_before <= clear_pin;
    clear_two_before <= clear_before;
    high_edges <= !reset_pin ? 4'd0 : (high_edges == 4'd15 ? 4'd15 : high_edges + 4'd1);
  end

  // Start in reset and hold every reset for its minimum of four edges
  always @(*) begin
    minimum_length: assume (!reset_pin || pin_before || low_edges >= 3'd4);
  end

  // Keep both valids low while the clear is set and for two edges after it
  always @(*) begin
    clear: assert (clear_pin || (!s_axi_bvalid && !s_axi_rvalid));
    release: assert ((clear_before && clear_two_before) || (!s_axi_bvalid && !s_axi_rvalid));
  end

  // Reach a reset with a response waiting, and a response after a reset
  always @(*) begin
    waiting_at_reset: cover (!clear_pin && clear_before && pin_before && (u_axi_slave.bvalid || u_axi_slave.rvalid));
    response_after_reset: cover (reset_pin && high_edges <= 4'd6 && s_axi_rvalid);
  end

endmodule
