// Tree S side of the ring handshakes: snapshot capture and decoding of the write fields.
module keelson_ring_port #(
  parameter int BITS = keelson_pkg::RING_BITS
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             scan_en_i,
  input  logic             clk_domain_ready_i,
  input  logic [BITS-1:33] snapshot_i,
  input  logic             capture_req_i,
  output logic             capture_ack_o,
  output logic [BITS-1:32] snapshot_o,
  input  logic             update_req_i,
  output logic             update_ack_o,
  input  logic [19:0]      write_i,
  output logic             clear_o,
  output logic             inject_arm_o,
  output logic [1:0]       inject_copy_o,
  output logic [7:0]       inject_cycles_o
);

  // REQUEST SYNCHRONIZERS
  // The synchronizers, the capture's last-request flop and the update acknowledge reset to
  // one, so a request that is still high when the clk domain leaves reset is not taken.
  logic capture_req;
  logic update_req;
  logic capture_seen_q;
  logic capture_taken_q;
  logic capture_ack_q;
  logic update_ack_q;
  logic capture_take;
  logic update_rise;

  keelson_sync #(
    .RESET_VALUE (1'b1)
  ) u_capture_req_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (capture_req_i),
    .q_o    (capture_req)
  );

  keelson_sync #(
    .RESET_VALUE (1'b1)
  ) u_update_req_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (update_req_i),
    .q_o    (update_req)
  );

  // The capture acknowledge rises one edge after the snapshot load and resets to zero, so
  // the ring sees it high only for a snapshot loaded for its own request that has settled
  // for a whole cycle, even when a reset asserts at the load edge.
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      capture_seen_q  <= 1'b1;
      capture_taken_q <= 1'b0;
      capture_ack_q   <= 1'b0;
      update_ack_q    <= 1'b1;
    end else begin
      capture_seen_q  <= capture_req;
      capture_taken_q <= capture_take;
      capture_ack_q   <= capture_req & (capture_ack_q | capture_taken_q);
      update_ack_q    <= update_req;
    end
  end

  assign capture_take  = capture_req & ~capture_seen_q;
  assign update_rise   = update_req & ~update_ack_q;
  assign capture_ack_o = capture_ack_q;
  assign update_ack_o  = update_ack_q;

  // SNAPSHOT
  // Kept without reset, so that a clk-domain reset cannot change the snapshot while the
  // ring may be loading it. It is loaded only at the first edge that sees a new request.
  logic [BITS-1:32] snapshot_q;
  logic             snapshot_clk;

  keelson_clock_gate u_snapshot_gate (
    .clk_i     (clk_i),
    .en_i      (capture_take),
    .test_en_i (scan_en_i),
    .gclk_o    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (clk_domain_ready_i) begin
      snapshot_q <= {snapshot_i, 1'b1};
    end else begin
      snapshot_q <= '0;
    end
  end

  assign snapshot_o = snapshot_q;

  // WRITE FIELDS
  logic       apply;
  logic       clear_q;
  logic       arm_q;
  logic [1:0] copy_q;
  logic [7:0] cycles_q;
  logic       write_clk;

  assign apply = update_rise & clk_domain_ready_i & (write_i[7:0] == keelson_pkg::RING_KEY);

  keelson_clock_gate u_write_gate (
    .clk_i     (clk_i),
    .en_i      (update_rise | clear_q | arm_q),
    .test_en_i (scan_en_i),
    .gclk_o    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      clear_q  <= 1'b0;
      arm_q    <= 1'b0;
      copy_q   <= 2'd0;
      cycles_q <= 8'd0;
    end else begin
      clear_q  <= apply & write_i[19];
      arm_q    <= apply & write_i[8];
      copy_q   <= write_i[10:9];
      cycles_q <= write_i[18:11];
    end
  end

  assign clear_o         = clear_q;
  assign inject_arm_o    = arm_q;
  assign inject_copy_o   = copy_q;
  assign inject_cycles_o = cycles_q;

endmodule
