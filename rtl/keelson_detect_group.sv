// Pipelined pairwise comparison of one group of state bits across the three copies.
module keelson_detect_group #(
  parameter int WIDTH = 64,
  parameter int CHUNK = 16,
  parameter int BLOCK = 16
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             scan_en_i,
  input  logic [WIDTH-1:0] a_i,
  input  logic [WIDTH-1:0] b_i,
  input  logic [WIDTH-1:0] c_i,
  output logic             ab_o,
  output logic             bc_o
);

  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;
  localparam int BLOCKS = (CHUNKS + BLOCK - 1) / BLOCK;
  localparam int PADDED = CHUNKS * CHUNK;

  // PAIRWISE DIFFERENCE
  logic [PADDED-1:0] diff_ab;
  logic [PADDED-1:0] diff_bc;

  assign diff_ab = PADDED'(a_i ^ b_i);
  assign diff_bc = PADDED'(b_i ^ c_i);

  // STAGE 1: CHUNK REDUCTION
  logic [CHUNKS-1:0] chunk_ab_d;
  logic [CHUNKS-1:0] chunk_bc_d;

  for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
    assign chunk_ab_d[i] = |diff_ab[i*CHUNK +: CHUNK];
    assign chunk_bc_d[i] = |diff_bc[i*CHUNK +: CHUNK];
  end

  // Each block of chunk flops loads only when it or its input is non-zero, which leaves
  // it unchanged otherwise, so the gates stay closed while the copies agree.
  logic [BLOCKS-1:0] block_ab_d;
  logic [BLOCKS-1:0] block_bc_d;

  for (genvar j = 0; j < BLOCKS; j++) begin : g_block
    localparam int LO = j * BLOCK;
    localparam int HI = (LO + BLOCK < CHUNKS) ? LO + BLOCK : CHUNKS;

    logic              block_en;
    logic              block_clk;
    logic [HI-LO-1:0]  ab_q;
    logic [HI-LO-1:0]  bc_q;

    assign block_en = (|chunk_ab_d[HI-1:LO]) | (|chunk_bc_d[HI-1:LO]) | (|ab_q) | (|bc_q);

    keelson_clock_gate u_gate (
      .clk_i     (clk_i),
      .en_i      (block_en),
      .test_en_i (scan_en_i),
      .gclk_o    (block_clk)
    );

    always_ff @(posedge block_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        ab_q <= '0;
        bc_q <= '0;
      end else begin
        ab_q <= chunk_ab_d[HI-1:LO];
        bc_q <= chunk_bc_d[HI-1:LO];
      end
    end

    assign block_ab_d[j] = |ab_q;
    assign block_bc_d[j] = |bc_q;
  end

  // STAGES 2 AND 3: BLOCK AND GROUP REDUCTION
  logic [BLOCKS-1:0] block_ab_q;
  logic [BLOCKS-1:0] block_bc_q;
  logic              group_ab_q;
  logic              group_bc_q;
  logic              tail_en;
  logic              tail_clk;

  assign tail_en = (|block_ab_d) | (|block_bc_d) | (|block_ab_q) | (|block_bc_q) |
                   group_ab_q | group_bc_q;

  keelson_clock_gate u_tail_gate (
    .clk_i     (clk_i),
    .en_i      (tail_en),
    .test_en_i (scan_en_i),
    .gclk_o    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      block_ab_q <= '0;
      block_bc_q <= '0;
      group_ab_q <= 1'b0;
      group_bc_q <= 1'b0;
    end else begin
      block_ab_q <= block_ab_d;
      block_bc_q <= block_bc_d;
      group_ab_q <= |block_ab_q;
      group_bc_q <= |block_bc_q;
    end
  end

  assign ab_o = group_ab_q;
  assign bc_o = group_bc_q;

endmodule
