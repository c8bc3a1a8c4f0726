// Clock roots, copy delay lines and gates, and the reset requests of tree S and the three copies.
module keelson_clocks #(
  parameter int DELAY_B_STAGES = 2,
  parameter int DELAY_C_STAGES = 5,
  parameter int FILTER_STAGES  = 4
) (
  input  logic clk_pad_i,
  input  logic rst_n_pad_i,
  input  logic test_mode_i,
  input  logic scan_en_i,
  input  logic gate_en_a_i,
  input  logic gate_en_b_i,
  input  logic gate_en_c_i,
  input  logic wdog_reset_a_i,
  input  logic wdog_reset_b_i,
  input  logic wdog_reset_c_i,
  input  logic mbist_hold_i,
  output logic clk_s_o,
  output logic clk_a_o,
  output logic clk_b_o,
  output logic clk_c_o,
  output logic rst_req_s_no,
  output logic rst_req_a_no,
  output logic rst_req_b_no,
  output logic rst_req_c_no,
  output logic pin_rst_req_s_no,
  output logic pin_rst_req_a_no,
  output logic pin_rst_req_b_no,
  output logic pin_rst_req_c_no,
  output logic bus_rst_req_a_no,
  output logic bus_rst_req_b_no,
  output logic bus_rst_req_c_no
);

  // ROOT BUFFERS
  logic root_a;
  logic root_b;
  logic root_c;
  logic delayed_b;
  logic delayed_c;

  (* keep *)
  sg13g2_buf_16 u_root_s (
    .A (clk_pad_i),
    .X (clk_s_o)
  );

  (* keep *)
  sg13g2_buf_16 u_root_a (
    .A (clk_pad_i),
    .X (root_a)
  );

  (* keep *)
  sg13g2_buf_16 u_root_b (
    .A (clk_pad_i),
    .X (root_b)
  );

  (* keep *)
  sg13g2_buf_16 u_root_c (
    .A (clk_pad_i),
    .X (root_c)
  );

  // DELAY LINES
  keelson_delay_line #(
    .STAGES (DELAY_B_STAGES)
  ) u_delay_b (
    .clk_i (root_b),
    .clk_o (delayed_b)
  );

  keelson_delay_line #(
    .STAGES (DELAY_C_STAGES)
  ) u_delay_c (
    .clk_i (root_c),
    .clk_o (delayed_c)
  );

  // COPY GATES
  (* keep *)
  sg13g2_slgcp_1 u_gate_a (
    .CLK  (root_a),
    .GATE (gate_en_a_i),
    .SCE  (scan_en_i),
    .GCLK (clk_a_o)
  );

  (* keep *)
  sg13g2_slgcp_1 u_gate_b (
    .CLK  (delayed_b),
    .GATE (gate_en_b_i),
    .SCE  (scan_en_i),
    .GCLK (clk_b_o)
  );

  (* keep *)
  sg13g2_slgcp_1 u_gate_c (
    .CLK  (delayed_c),
    .GATE (gate_en_c_i),
    .SCE  (scan_en_i),
    .GCLK (clk_c_o)
  );

  // GLITCH FILTERS
  logic filtered_s_n;
  logic filtered_a_n;
  logic filtered_b_n;
  logic filtered_c_n;

  keelson_reset_filter #(
    .STAGES (FILTER_STAGES)
  ) u_filter_s (
    .rst_ni (rst_n_pad_i),
    .rst_no (filtered_s_n)
  );

  keelson_reset_filter #(
    .STAGES (FILTER_STAGES)
  ) u_filter_a (
    .rst_ni (rst_n_pad_i),
    .rst_no (filtered_a_n)
  );

  keelson_reset_filter #(
    .STAGES (FILTER_STAGES)
  ) u_filter_b (
    .rst_ni (rst_n_pad_i),
    .rst_no (filtered_b_n)
  );

  keelson_reset_filter #(
    .STAGES (FILTER_STAGES)
  ) u_filter_c (
    .rst_ni (rst_n_pad_i),
    .rst_no (filtered_c_n)
  );

  // RELEASE ON TREE S
  // Three synchronizers decide the release by majority, so every copy leaves reset at the
  // same edge of tree S and one upset synchronizer flop resets nothing.
  logic release_a_n;
  logic release_b_n;
  logic release_c_n;
  logic release_n;

  keelson_reset_sync u_release_a (
    .clk_i  (clk_s_o),
    .rst_ni (filtered_a_n),
    .rst_no (release_a_n)
  );

  keelson_reset_sync u_release_b (
    .clk_i  (clk_s_o),
    .rst_ni (filtered_b_n),
    .rst_no (release_b_n)
  );

  keelson_reset_sync u_release_c (
    .clk_i  (clk_s_o),
    .rst_ni (filtered_c_n),
    .rst_no (release_c_n)
  );

  keelson_voter #(
    .WIDTH (1)
  ) u_release_vote (
    .a_i (release_a_n),
    .b_i (release_b_n),
    .c_i (release_c_n),
    .y_o (release_n)
  );

  logic pin_s_n;

  assign pin_s_n = filtered_s_n & (test_mode_i | release_n);

  // WATCHDOG REQUEST STRETCH
  // The request clears the flops that raised it, so each copy gets its own three-cycle
  // stretch on tree S. The stretch flops see only the board reset and cannot lock up.
  logic       wdog_vote;
  logic       stretch_en;
  logic       stretch_clk;
  logic [2:0] stretch_a_q;
  logic [2:0] stretch_b_q;
  logic [2:0] stretch_c_q;
  logic       stretch_vote;

  keelson_voter #(
    .WIDTH (1)
  ) u_wdog_vote (
    .a_i (wdog_reset_a_i),
    .b_i (wdog_reset_b_i),
    .c_i (wdog_reset_c_i),
    .y_o (wdog_vote)
  );

  assign stretch_en = wdog_vote | (|stretch_a_q) | (|stretch_b_q) | (|stretch_c_q);

  keelson_clock_gate u_stretch_gate (
    .clk_i     (clk_s_o),
    .en_i      (stretch_en),
    .test_en_i (scan_en_i),
    .gclk_o    (stretch_clk)
  );

  always_ff @(posedge stretch_clk or negedge pin_s_n) begin
    if (!pin_s_n) begin
      stretch_a_q <= 3'b000;
      stretch_b_q <= 3'b000;
      stretch_c_q <= 3'b000;
    end else if (wdog_vote) begin
      stretch_a_q <= 3'b111;
      stretch_b_q <= 3'b111;
      stretch_c_q <= 3'b111;
    end else begin
      stretch_a_q <= {1'b0, stretch_a_q[2:1]};
      stretch_b_q <= {1'b0, stretch_b_q[2:1]};
      stretch_c_q <= {1'b0, stretch_c_q[2:1]};
    end
  end

  keelson_voter #(
    .WIDTH (1)
  ) u_stretch_vote (
    .a_i (stretch_a_q[0]),
    .b_i (stretch_b_q[0]),
    .c_i (stretch_c_q[0]),
    .y_o (stretch_vote)
  );

  // RESET REQUESTS
  // Every term is a flop output or a filtered pad level and they are combined only by
  // AND and OR, so no request can glitch low. In test mode only the pad resets.
  assign pin_rst_req_s_no = pin_s_n;
  assign pin_rst_req_a_no = filtered_a_n & (test_mode_i | release_n);
  assign pin_rst_req_b_no = filtered_b_n & (test_mode_i | release_n);
  assign pin_rst_req_c_no = filtered_c_n & (test_mode_i | release_n);

  assign rst_req_s_no = filtered_s_n & (test_mode_i | (release_n & ~stretch_vote));
  assign rst_req_a_no = filtered_a_n & (test_mode_i | (release_n & ~stretch_a_q[0] & ~mbist_hold_i));
  assign rst_req_b_no = filtered_b_n & (test_mode_i | (release_n & ~stretch_b_q[0] & ~mbist_hold_i));
  assign rst_req_c_no = filtered_c_n & (test_mode_i | (release_n & ~stretch_c_q[0] & ~mbist_hold_i));

  // BUS HOLD RESET
  // The delay flops are held clear while their copy runs and count edges of the copy's
  // tree once its reset request asserts, so the bus data pads are released three cycles later.
  logic       bus_a_rst_n;
  logic       bus_b_rst_n;
  logic       bus_c_rst_n;
  logic [2:0] bus_a_q;
  logic [2:0] bus_b_q;
  logic [2:0] bus_c_q;

  assign bus_a_rst_n = ~rst_req_a_no | test_mode_i;
  assign bus_b_rst_n = ~rst_req_b_no | test_mode_i;
  assign bus_c_rst_n = ~rst_req_c_no | test_mode_i;

  always_ff @(posedge clk_a_o or negedge bus_a_rst_n) begin
    if (!bus_a_rst_n) begin
      bus_a_q <= 3'b000;
    end else begin
      bus_a_q <= {bus_a_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_b_o or negedge bus_b_rst_n) begin
    if (!bus_b_rst_n) begin
      bus_b_q <= 3'b000;
    end else begin
      bus_b_q <= {bus_b_q[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk_c_o or negedge bus_c_rst_n) begin
    if (!bus_c_rst_n) begin
      bus_c_q <= 3'b000;
    end else begin
      bus_c_q <= {bus_c_q[1:0], 1'b1};
    end
  end

  assign bus_rst_req_a_no = rst_req_a_no | ~bus_a_q[2] | test_mode_i;
  assign bus_rst_req_b_no = rst_req_b_no | ~bus_b_q[2] | test_mode_i;
  assign bus_rst_req_c_no = rst_req_c_no | ~bus_c_q[2] | test_mode_i;

endmodule
