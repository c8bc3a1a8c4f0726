// Disagreement detectors and saturating counters for the four unit groups and three copies.
module keelson_detect #(
  parameter int CORE_W    = 1024,
  parameter int REGBANK_W = 64,
  parameter int MEMCTL_W  = 1024,
  parameter int PERIPH_W  = 1024
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 clear_i,
  input  logic [CORE_W-1:0]    core_a_i,
  input  logic [CORE_W-1:0]    core_b_i,
  input  logic [CORE_W-1:0]    core_c_i,
  input  logic [REGBANK_W-1:0] regbank_a_i,
  input  logic [REGBANK_W-1:0] regbank_b_i,
  input  logic [REGBANK_W-1:0] regbank_c_i,
  input  logic [MEMCTL_W-1:0]  memctl_a_i,
  input  logic [MEMCTL_W-1:0]  memctl_b_i,
  input  logic [MEMCTL_W-1:0]  memctl_c_i,
  input  logic [PERIPH_W-1:0]  periph_a_i,
  input  logic [PERIPH_W-1:0]  periph_b_i,
  input  logic [PERIPH_W-1:0]  periph_c_i,
  output logic [191:0]         counters_o
);

  localparam int GROUPS = keelson_pkg::DETECT_GROUPS;

  // GROUP COMPARATORS
  logic [GROUPS-1:0] diff_ab;
  logic [GROUPS-1:0] diff_bc;

  keelson_detect_group #(
    .WIDTH (CORE_W)
  ) u_group_core (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .a_i       (core_a_i),
    .b_i       (core_b_i),
    .c_i       (core_c_i),
    .ab_o      (diff_ab[0]),
    .bc_o      (diff_bc[0])
  );

  keelson_detect_group #(
    .WIDTH (REGBANK_W)
  ) u_group_regbank (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .a_i       (regbank_a_i),
    .b_i       (regbank_b_i),
    .c_i       (regbank_c_i),
    .ab_o      (diff_ab[1]),
    .bc_o      (diff_bc[1])
  );

  keelson_detect_group #(
    .WIDTH (MEMCTL_W)
  ) u_group_memctl (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .a_i       (memctl_a_i),
    .b_i       (memctl_b_i),
    .c_i       (memctl_c_i),
    .ab_o      (diff_ab[2]),
    .bc_o      (diff_bc[2])
  );

  keelson_detect_group #(
    .WIDTH (PERIPH_W)
  ) u_group_periph (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .a_i       (periph_a_i),
    .b_i       (periph_b_i),
    .c_i       (periph_c_i),
    .ab_o      (diff_ab[3]),
    .bc_o      (diff_bc[3])
  );

  // COUNTERS
  // The odd copy is A when only A^B is set, C when only B^C is set, and B when both are.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [2:0] event_copy;

    assign event_copy[0] = diff_ab[g] & ~diff_bc[g];
    assign event_copy[1] = diff_ab[g] & diff_bc[g];
    assign event_copy[2] = ~diff_ab[g] & diff_bc[g];

    for (genvar c = 0; c < 3; c++) begin : g_copy
      logic [15:0] count_q;
      logic        count_en;
      logic        count_clk;

      assign count_en = clear_i | (event_copy[c] & ~(&count_q));

      keelson_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (count_en),
        .test_en_i (scan_en_i),
        .gclk_o    (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_ni) begin
        if (!rst_ni) begin
          count_q <= 16'd0;
        end else if (clear_i) begin
          count_q <= 16'd0;
        end else begin
          count_q <= count_q + 16'd1;
        end
      end

      assign counters_o[16*(3*g+c) +: 16] = count_q;
    end
  end

endmodule
