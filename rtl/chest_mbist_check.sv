// Memory test compare

module chest_mbist_check #(
  parameter int WIDTH = 32,
  parameter int HALF_BIT = 5
) (
  input  logic             clk,
  input  logic             compare,
  input  logic             expect_checkerboard,
  input  logic             expect_parity,
  input  logic [1:0]       expect_invert,
  input  logic [WIDTH-1:0] word,
  output logic             fail,
  output logic [5:0]       fail_bit
);

  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int SPAN = 1 << INDEX_BITS;

  // Form the expected word
  // Bit HALF_BIT of a bit's position picks its half of the write mask.
  logic [WIDTH-1:0] expected;
  logic [SPAN-1:0]  mismatch;

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      expected[position] = (expect_checkerboard & (position[0] ^ expect_parity)) ^ expect_invert[(position >> HALF_BIT) & 1];
    end
  end

  assign mismatch = SPAN'(word ^ expected);

  // Find the lowest failing bit in a tree of pairs
  logic [INDEX_BITS:0][SPAN-1:0]                 found;
  logic [INDEX_BITS:0][SPAN-1:0][INDEX_BITS-1:0] index;

  always_comb begin
    found = '0;
    index = '0;
    found[0] = mismatch;
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < (SPAN >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        if (found[level-1][2*node]) begin
          index[level][node] = index[level-1][2*node];
        end else begin
          index[level][node] = index[level-1][2*node+1] | INDEX_BITS'(1 << (level - 1));
        end
      end
    end
  end

  // Register the result beside the memory
  logic [INDEX_BITS-1:0] lowest;

  always_ff @(posedge clk) begin
    fail <= compare && found[INDEX_BITS][0];
    lowest <= index[INDEX_BITS][0];
  end

  assign fail_bit = 6'(lowest);

endmodule
