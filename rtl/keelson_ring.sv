// Ring shift register with the capture and update handshakes on rclk.
module keelson_ring #(
  parameter int BITS = keelson_pkg::RING_BITS
) (
  input  logic            rclk_i,
  input  logic            ring_rst_ni,
  input  logic            ring_sel_i,
  input  logic            ring_di_i,
  output logic            ring_do_o,
  output logic            capture_req_o,
  input  logic            capture_ack_i,
  input  logic [BITS-1:32] snapshot_i,
  output logic            update_req_o,
  input  logic            update_ack_i,
  output logic [19:0]     write_o
);

  // RESET
  logic rst_n;

  keelson_reset_sync u_reset_sync (
    .clk_i  (rclk_i),
    .rst_ni (ring_rst_ni),
    .rst_no (rst_n)
  );

  // HANDSHAKE SYNCHRONIZERS
  logic capture_ack;
  logic update_ack;

  keelson_sync u_capture_ack_sync (
    .clk_i  (rclk_i),
    .rst_ni (rst_n),
    .d_i    (capture_ack_i),
    .q_o    (capture_ack)
  );

  keelson_sync u_update_ack_sync (
    .clk_i  (rclk_i),
    .rst_ni (rst_n),
    .d_i    (update_ack_i),
    .q_o    (update_ack)
  );

  // FRAME CONTROL
  // The count is 1 after the first edge that sees ring_sel high, the snapshot is loaded
  // on the 8th edge after it and shifting starts on the 9th.
  logic [3:0] count_q;
  logic       start;
  logic       load;
  logic       shift;
  logic       finish;

  assign start  = ring_sel_i & (count_q == 4'd0);
  assign load   = ring_sel_i & (count_q == 4'd8);
  assign shift  = ring_sel_i & (count_q == 4'd9);
  assign finish = ~ring_sel_i & (count_q == 4'd9);

  always_ff @(posedge rclk_i or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 4'd0;
    end else if (!ring_sel_i) begin
      count_q <= 4'd0;
    end else if (count_q != 4'd9) begin
      count_q <= count_q + 4'd1;
    end
  end

  // CAPTURE HANDSHAKE
  // The request is held from the first edge to the load. The snapshot is taken only if
  // the acknowledge was low during this request and is high at the load. Otherwise the
  // clk domain was in reset or did not answer in time, and the frame is loaded as zero
  // (VALID = 0).
  logic capture_req_q;
  logic ack_low_seen_q;
  logic snapshot_ok;

  always_ff @(posedge rclk_i or negedge rst_n) begin
    if (!rst_n) begin
      capture_req_q  <= 1'b0;
      ack_low_seen_q <= 1'b0;
    end else begin
      capture_req_q  <= start | (capture_req_q & ring_sel_i & ~load);
      ack_low_seen_q <= ~start & (ack_low_seen_q | (capture_req_q & ~capture_ack));
    end
  end

  assign snapshot_ok   = ack_low_seen_q & capture_ack;
  assign capture_req_o = capture_req_q;

  // SHIFT REGISTER
  logic [BITS-1:0] frame_q;
  logic            frame_clk;

  keelson_clock_gate u_frame_gate (
    .clk_i     (rclk_i),
    .en_i      (load | shift),
    .test_en_i (1'b0),
    .gclk_o    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (load) begin
      frame_q <= snapshot_ok ? {snapshot_i, 32'd0} : '0;
    end else begin
      frame_q <= {ring_di_i, frame_q[BITS-1:1]};
    end
  end

  assign ring_do_o = frame_q[0];

  // UPDATE HANDSHAKE
  // The write fields are held in their own register from the request until the next
  // accepted update. An update that finds the previous one still open is dropped. The
  // register has no reset, so that a ring reset cannot change the fields while tree S may
  // be sampling them. It loads only once tree S has dropped the previous acknowledge.
  logic        update_req_q;
  logic [19:0] write_q;
  logic        update_take;
  logic        write_clk;

  assign update_take = finish & ~update_req_q & ~update_ack;

  always_ff @(posedge rclk_i or negedge rst_n) begin
    if (!rst_n) begin
      update_req_q <= 1'b0;
    end else if (update_take) begin
      update_req_q <= 1'b1;
    end else if (update_ack) begin
      update_req_q <= 1'b0;
    end
  end

  keelson_clock_gate u_write_gate (
    .clk_i     (rclk_i),
    .en_i      (update_take),
    .test_en_i (1'b0),
    .gclk_o    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q <= frame_q[19:0];
  end

  assign update_req_o = update_req_q;
  assign write_o      = write_q;

endmodule
