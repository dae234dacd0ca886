// Host registers
module chest_regs #(
  parameter int LANES = 2
) (
  input  logic        s_axi_aclk,
  input  logic        axi_reset,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        reply_valid,
  output logic [1:0]  reply_code,
  output logic [31:0] reply_rdata,
  output logic        set_enable,
  output logic [9:0]  set_mask0_start,
  output logic [9:0]  set_mask0_end,
  output logic [9:0]  set_mask1_start,
  output logic [9:0]  set_mask1_end,
  output logic [9:0]  set_win_start,
  output logic [3:0]  set_win_log2,
  output logic [7:0]  set_threshold,
  output logic [2:0]  set_avg_shift,
  output logic [31:0] set_sigma2,
  output logic [3:0]  set_ref_shift,
  input  logic        core_reset,
  input  logic        status_busy,
  input  logic        status_avg_full,
  input  logic [15:0] status_fields,
  input  logic [15:0] status_drops,
  input  logic [15:0] status_restarts,
  input  logic [15:0] status_latency,
  input  logic        event_done,
  input  logic        event_overrun,
  input  logic        event_restart,
  input  logic        event_overflow,
  input  logic        event_start,
  output logic        host_request,
  output logic        host_write,
  output logic [9:0]  host_index,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_wstrb,
  input  logic        host_acknowledge,
  input  logic [31:0] host_rdata,
  output logic [12:0] set_mbist_memories,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [12:0] mbist_failed,
  input  logic        mbist_first_valid,
  input  logic [3:0]  mbist_first_memory,
  input  logic [8:0]  mbist_first_address,
  input  logic [3:0]  mbist_first_element,
  input  logic [5:0]  mbist_first_bit,
  output logic        irq
);

  // Register map
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] COUNTS       = 12'h014;
  localparam logic [11:0] MASK0        = 12'h018;
  localparam logic [11:0] MASK1        = 12'h01C;
  localparam logic [11:0] NOISE        = 12'h020;
  localparam logic [11:0] AVG          = 12'h024;
  localparam logic [11:0] SIGMA2       = 12'h028;
  localparam logic [11:0] SCALE        = 12'h02C;
  localparam logic [11:0] REF_INDEX    = 12'h030;
  localparam logic [11:0] REF_DATA     = 12'h034;
  localparam logic [11:0] LATENCY      = 12'h038;
  localparam logic [11:0] MBIST_CTRL   = 12'h040;
  localparam logic [11:0] MBIST_STATUS = 12'h044;
  localparam logic [11:0] MBIST_FAIL   = 12'h048;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        reference_pending;
  logic        core_up;
  logic [31:0] register_value;
  logic [31:0] write_mask;
  logic [31:0] merged;
  logic        mapped;
  logic        read_only;
  logic        reference;
  logic        reference_start;
  logic        acknowledged;
  logic        reference_reply;
  logic        write_enable;
  logic [4:0]  irq_clear;
  logic        mbist_refused;
  logic        mbist_request;
  logic        mbist_refuse;

  // Read the addressed register
  // Core status reads as its reset value while the core reset is seen, because
  // the core registers clear one cycle after the reset rises.
  assign core_up = !core_reset;

  always_comb begin
    case (access_word)
      ID[11:2]:         register_value = {16'd3, 16'(LANES)};
      CTRL[11:2]:       register_value = {31'd0, set_enable};
      STATUS[11:2]:     register_value = {status_fields & {16{core_up}}, 13'd0,
                                          status_avg_full & core_up, core_reset,
                                          status_busy & core_up};
      IRQ_STATUS[11:2]: register_value = {27'd0, irq_status};
      IRQ_ENABLE[11:2]: register_value = {27'd0, irq_enable};
      COUNTS[11:2]:     register_value = {status_restarts, status_drops} & {32{core_up}};
      MASK0[11:2]:      register_value = {6'd0, set_mask0_end, 6'd0, set_mask0_start};
      MASK1[11:2]:      register_value = {6'd0, set_mask1_end, 6'd0, set_mask1_start};
      NOISE[11:2]:      register_value = {set_threshold, 4'd0, set_win_log2, 6'd0, set_win_start};
      AVG[11:2]:        register_value = {29'd0, set_avg_shift};
      SIGMA2[11:2]:     register_value = set_sigma2;
      SCALE[11:2]:      register_value = {28'd0, set_ref_shift};
      REF_INDEX[11:2]:  register_value = {22'd0, host_index};
      LATENCY[11:2]:    register_value = {16'd0, status_latency & {16{core_up}}};
      MBIST_CTRL[11:2]: register_value = {3'd0, set_mbist_memories, 16'd0};
      MBIST_STATUS[11:2]: register_value = {3'd0, mbist_failed & {13{core_up}}, 12'd0, mbist_refused,
                                            mbist_pass & core_up, mbist_done & core_up,
                                            mbist_busy & core_up};
      MBIST_FAIL[11:2]: register_value = {mbist_first_valid, 1'b0, mbist_first_bit, 4'd0, mbist_first_element,
                                          mbist_first_memory, 3'd0, mbist_first_address} & {32{core_up}};
      default:          register_value = 32'd0;
    endcase
  end

  // Classify the access
  assign mapped = (access_word <= LATENCY[11:2])
                | ((access_word >= MBIST_CTRL[11:2]) & (access_word <= MBIST_FAIL[11:2]));
  assign read_only = (access_word == ID[11:2])
                   | (access_word == STATUS[11:2])
                   | (access_word == COUNTS[11:2])
                   | (access_word == LATENCY[11:2])
                   | (access_word == MBIST_STATUS[11:2])
                   | (access_word == MBIST_FAIL[11:2]);
  assign reference = access_word == REF_DATA[11:2];
  assign write_enable = access_valid & access_write & mapped & !read_only;

  // Merge the write data by byte
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_mask[byte_index*8 +: 8] = {8{access_wstrb[byte_index]}};
    end
  end

  assign merged = (register_value & ~write_mask) | (access_wdata & write_mask);

  // Write the settings
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      set_enable <= 1'b0;
      irq_enable <= 5'd0;
      set_mask0_start <= 10'd578;
      set_mask0_end <= 10'd640;
      set_mask1_start <= 10'd728;
      set_mask1_end <= 10'd831;
      set_win_start <= 10'd384;
      set_win_log2 <= 4'd8;
      set_threshold <= 8'd160;
      set_avg_shift <= 3'd2;
      set_sigma2 <= 32'h0002_0000;
      set_ref_shift <= 4'd10;
      set_mbist_memories <= 13'h1FFF;
    end else if (write_enable) begin
      case (access_word)
        CTRL[11:2]: begin
          set_enable <= merged[0];
        end
        IRQ_ENABLE[11:2]: begin
          irq_enable <= merged[4:0];
        end
        MASK0[11:2]: begin
          set_mask0_start <= merged[9:0];
          set_mask0_end <= merged[25:16];
        end
        MASK1[11:2]: begin
          set_mask1_start <= merged[9:0];
          set_mask1_end <= merged[25:16];
        end
        NOISE[11:2]: begin
          set_win_start <= merged[9:0];
          set_win_log2 <= merged[19:16];
          set_threshold <= merged[31:24];
        end
        AVG[11:2]: begin
          set_avg_shift <= merged[2:0];
        end
        SIGMA2[11:2]: begin
          set_sigma2 <= merged;
        end
        SCALE[11:2]: begin
          set_ref_shift <= merged[3:0];
        end
        MBIST_CTRL[11:2]: begin
          set_mbist_memories <= merged[28:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Set and clear interrupt status
  // An event sets its bit even in the cycle of a clearing write.
  assign irq_clear = (write_enable & (access_word == IRQ_STATUS[11:2])) ? access_wdata[4:0] & write_mask[4:0]
                                                                         : 5'd0;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear)
                  | {event_start, event_overflow, event_restart, event_overrun, event_done};
      irq <= |(irq_status & irq_enable);
    end
  end

  // Take or refuse a memory test start
  // The refusal is kept on this side, so a start refused during the core reset shows. The
  // start pulse lasts one s_axi_aclk cycle, and the test is active at its second clk edge.
  assign mbist_request = write_enable & (access_word == MBIST_CTRL[11:2]) & merged[0];
  assign mbist_refuse = set_enable | (status_busy & core_up) | mbist_busy | core_reset;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      mbist_start <= 1'b0;
      mbist_refused <= 1'b0;
    end else begin
      mbist_start <= mbist_request & !mbist_refuse;
      if (mbist_request) begin
        mbist_refused <= mbist_refuse;
      end
    end
  end

  // Start a reference access
  // A memory test owns the reference memory while it runs.
  assign reference_start = access_valid & reference & core_up & !mbist_busy;

  always_ff @(posedge s_axi_aclk) begin
    if (reference_start) begin
      host_write <= access_write;
      host_wdata <= access_wdata;
      host_wstrb <= access_wstrb;
    end
  end

  // Finish it on the acknowledge or the core reset
  // The acknowledge is checked first, because a write that reached the macro just
  // before the core reset must still answer OKAY. The core port keeps its
  // acknowledge through the first core reset cycle, so this edge sees it.
  assign acknowledged = host_acknowledge == host_request;
  assign reference_reply = reference_pending & (acknowledged | core_reset);

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      reference_pending <= 1'b0;
    end else if (reference_start) begin
      reference_pending <= 1'b1;
    end else if (reference_reply) begin
      reference_pending <= 1'b0;
    end
  end

  // Return the request toggle to 0 in either reset
  // The core port ignores requests during either reset and has cleared its
  // acknowledge before the reset ends, so both toggles leave the reset at 0 and no
  // false request is seen.
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset | core_reset) begin
      host_request <= 1'b0;
    end else if (reference_start) begin
      host_request <= !host_request;
    end
  end

  // Step the bin index after each OKAY access
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      host_index <= 10'd0;
    end else if (write_enable & (access_word == REF_INDEX[11:2])) begin
      host_index <= merged[9:0];
    end else if (reference_reply & acknowledged) begin
      host_index <= host_index + 10'd1;
    end
  end

  // Answer the slave
  assign reply_valid = (access_valid & !reference_start) | reference_reply;

  always_comb begin
    if (reference_pending) begin
      reply_code = acknowledged ? OKAY : SLVERR;
    end else if (!mapped) begin
      reply_code = DECERR;
    end else if ((access_write & read_only) | reference) begin
      reply_code = SLVERR;
    end else begin
      reply_code = OKAY;
    end
  end

  assign reply_rdata = reference_pending ? host_rdata : register_value;

endmodule
