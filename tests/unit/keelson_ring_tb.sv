// Unit testbench of the ring handshakes with resets of either domain at random points.
`timescale 1ps/1ps

module keelson_ring_tb;

  import keelson_pkg::*;

  localparam int BITS        = 64;
  localparam int FRAMES      = 1200;
  localparam int FILL_CYCLES = 24;       // stand-in for zero-fill after a clk-domain reset
  localparam int CYCLES      = 1 << 20;  // clk edges that the snapshot numbers can tell apart
  localparam int CALM_PS     = 200_000;  // quiet time around a handshake that must complete

  // Every clk edge falls on a time of 0 modulo 4 ps, every rclk edge on 1 and every reset
  // edge on 2. No two of them share a time step, so zero-delay sampling is exact.

  // RESULTS
  localparam string PROPERTY [5] = '{
    "(a) snapshot still while the ring may load it",
    "(b) write fields still while tree S may sample them",
    "(c) frame is a whole snapshot of this request or zero",
    "(d) applied update carries the fields sent",
    "(e) undisturbed handshake completes"
  };

  int errors [5];

  task automatic fail(input int check_index, input string message);
    errors[check_index]++;
    if (errors[check_index] <= 8) begin
      $display("FAIL %s at %0.3f ns: %s", PROPERTY[check_index].substr(0, 2), $realtime / 1000.0, message);
    end
  endtask

  // CLOCKS
  logic clk = 1'b0;
  logic rclk = 1'b0;
  int   seed = 11;
  int   clk_half_ps;
  int   rclk_half_ps;

  initial begin
    int unused;
    void'($value$plusargs("seed=%d", seed));
    unused       = $urandom(seed);
    clk_half_ps  = 4 * $urandom_range(1100, 800);
    rclk_half_ps = 4 * $urandom_range(5500, 4500);
    $display("seed %0d, clk %0.3f ns, rclk %0.3f ns", seed, 2 * clk_half_ps / 1000.0,
             2 * rclk_half_ps / 1000.0);
    fork
      forever #(clk_half_ps) clk = ~clk;
      begin
        #1;
        forever #(rclk_half_ps) rclk = ~rclk;
      end
    join_none
  end

  // CLK-DOMAIN RESET AND READY
  // rst_request_n stands for the board reset or the watchdog, ahead of tree S's synchronizer.
  logic       rst_request_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       rst_s_n;
  logic [4:0] fill_q;
  logic       ready;

  keelson_reset_sync u_reset_sync (
    .clk_i  (clk),
    .rst_ni (rst_request_n),
    .rst_no (rst_s_n)
  );

  always_ff @(posedge clk or negedge rst_s_n) begin
    if (!rst_s_n) begin
      fill_q <= 5'(FILL_CYCLES);
    end else if (fill_q != 5'd0) begin
      fill_q <= fill_q - 5'd1;
    end
  end

  assign ready = rst_s_n & (fill_q == 5'd0);

  // SNAPSHOT SOURCE
  // The status is the clk edge number and part of its complement, so a frame names the
  // edge at which tree S took it and shows a snapshot that is not whole.
  int unsigned      cycle = 0;
  logic [BITS-1:33] status;
  realtime          edge_time [CYCLES];
  bit               edge_ready [CYCLES];

  assign status = {cycle[19:0], ~cycle[10:0]};

  always @(posedge clk) begin
    edge_time[cycle % CYCLES]  = $realtime;
    edge_ready[cycle % CYCLES] = ready;
    cycle <= cycle + 1;
  end

  // DESIGN
  logic             ring_sel = 1'b0;
  logic             ring_di = 1'b0;
  logic             ring_do;
  logic             capture_req;
  logic             capture_ack;
  logic [BITS-1:32] snapshot;
  logic             update_req;
  logic             update_ack;
  logic [19:0]      write_fields;
  logic             ring_clear;
  logic             inject_arm;
  logic [1:0]       inject_copy;
  logic [7:0]       inject_cycles;

  keelson_ring #(
    .BITS (BITS)
  ) u_ring (
    .rclk_i        (rclk),
    .ring_rst_ni   (ring_rst_n),
    .ring_sel_i    (ring_sel),
    .ring_di_i     (ring_di),
    .ring_do_o     (ring_do),
    .capture_req_o (capture_req),
    .capture_ack_i (capture_ack),
    .snapshot_i    (snapshot),
    .update_req_o  (update_req),
    .update_ack_i  (update_ack),
    .write_o       (write_fields)
  );

  keelson_ring_port #(
    .BITS (BITS)
  ) u_ring_port (
    .clk_i              (clk),
    .rst_ni             (rst_s_n),
    .scan_en_i          (1'b0),
    .clk_domain_ready_i (ready),
    .snapshot_i         (status),
    .capture_req_i      (capture_req),
    .capture_ack_o      (capture_ack),
    .snapshot_o         (snapshot),
    .update_req_i       (update_req),
    .update_ack_o       (update_ack),
    .write_i            (write_fields),
    .clear_o            (ring_clear),
    .inject_arm_o       (inject_arm),
    .inject_copy_o      (inject_copy),
    .inject_cycles_o    (inject_cycles)
  );

  // QUIET TIME
  // Neither reset asserted and the clk domain ready since calm_since.
  logic    calm;
  realtime calm_since = 0;

  assign calm = rst_request_n & ring_rst_n & ready & u_ring.rst_n;

  initial forever begin
    @(posedge calm);
    calm_since = $realtime;
  end

  function automatic bit calm_over(input realtime start);
    return calm && calm_since <= start;
  endfunction

  // RING MASTER
  // ring_sel and ring_di change on falling rclk edges. A frame keeps ring_sel high for
  // high_edges rising edges; the shift on edge 10 + k takes bit k.
  task automatic frame(input logic [BITS-1:0] write_bits, input int high_edges);
    @(negedge rclk);
    ring_sel = 1'b1;
    ring_di  = 1'b0;
    for (int edge_number = 1; edge_number <= high_edges; edge_number++) begin
      @(posedge rclk);
      @(negedge rclk);
      ring_di = (edge_number >= 9 && edge_number - 9 < BITS) ? write_bits[edge_number-9] : 1'b0;
    end
    ring_sel = 1'b0;
    ring_di  = 1'b0;
  endtask

  function automatic logic [BITS-1:0] random_write();
    logic [BITS-1:0] bits;
    bits        = '0;
    bits[7:0]   = ($urandom_range(9) < 8) ? RING_KEY : 8'($urandom);
    bits[19:8]  = 12'($urandom);
    bits[BITS-1:20] = (BITS-20)'({$urandom, $urandom});
    return bits;
  endfunction

  // RESET STIMULUS
  // Each domain's reset is aimed at a random point after one of the handshake edges, and
  // two edges in three are left alone.
  int clk_resets = 0;
  int ring_resets = 0;

  task automatic until_reset_time(input int delay_ps);
    longint target;
    target = longint'($time) + longint'(delay_ps);
    target += (6 - target % 4) % 4;
    #(target - longint'($time));
  endtask

  task automatic wait_anchor(output int spread_ps);
    case ($urandom_range(3))
      0: begin
        @(posedge capture_req);
        spread_ps = 20 * rclk_half_ps;
      end
      1: begin
        @(posedge capture_ack);
        spread_ps = 6 * rclk_half_ps;
      end
      2: begin
        @(posedge update_req);
        spread_ps = 12 * clk_half_ps;
      end
      default: begin
        @(posedge update_ack);
        spread_ps = 6 * clk_half_ps;
      end
    endcase
  endtask

  task automatic pulse_width(input int long_ps, output int width_ps);
    width_ps = ($urandom_range(9) < 7) ? $urandom_range(60_000, 2_000) : $urandom_range(long_ps, 60_000);
  endtask

  initial begin : clk_domain_resets
    int spread_ps;
    int width_ps;
    wait (rst_request_n);
    forever begin
      wait_anchor(spread_ps);
      if ($urandom_range(2) == 0) begin
        until_reset_time($urandom_range(spread_ps));
        pulse_width(3_000_000, width_ps);
        rst_request_n = 1'b0;
        until_reset_time(width_ps);
        rst_request_n = 1'b1;
        clk_resets++;
      end
    end
  end

  initial begin : ring_domain_resets
    int spread_ps;
    int width_ps;
    wait (ring_rst_n);
    forever begin
      wait_anchor(spread_ps);
      if ($urandom_range(2) == 0) begin
        until_reset_time($urandom_range(spread_ps));
        pulse_width(200_000, width_ps);
        ring_rst_n = 1'b0;
        until_reset_time(width_ps);
        ring_rst_n = 1'b1;
        ring_resets++;
      end
    end
  end

  // (a) SNAPSHOT WINDOW
  // The ring's first acknowledge stage takes capture_ack at every rising edge. The window
  // opens at the first edge of a request that takes the acknowledge high after taking it
  // low (a low taken at the edge before the request counts, as it does in the ring), and
  // closes at the load edge. snapshot_o must not change inside it.
  realtime snapshot_changed = -1;
  logic    ack_last = 1'b0;
  logic    ack_armed = 1'b0;
  logic    window_open = 1'b0;
  realtime window_start;
  realtime request_start;
  int      capture_window_resets = 0;
  int      ring_reset_count = 0;

  initial forever begin
    @(snapshot);
    snapshot_changed = $realtime;
  end

  always @(negedge u_ring.rst_n) ring_reset_count++;

  always @(negedge rst_s_n) if (window_open) capture_window_resets++;

  always @(posedge rclk) begin
    logic sample;
    sample = u_ring.rst_n & capture_ack;
    if (!u_ring.rst_n) begin
      window_open = 1'b0;
      ack_armed   = 1'b0;
    end else if (u_ring.start) begin
      request_start = $realtime;
      ack_armed     = ~ack_last;
      window_open   = ack_armed & sample;
      window_start  = $realtime;
      ack_armed    |= ~sample;
    end else if (u_ring.capture_req_q) begin
      if (!window_open && ack_armed && sample) begin
        window_open  = 1'b1;
        window_start = $realtime;
      end
      ack_armed |= ~sample;
      if (u_ring.load) begin
        if (window_open && snapshot_changed >= window_start) begin
          fail(0, $sformatf("snapshot_o changed at %0.3f ns, window open since %0.3f ns",
                            snapshot_changed / 1000.0, window_start / 1000.0));
        end
        check_frame(request_start, $realtime);
        window_open = 1'b0;
        ack_armed   = 1'b0;
      end
    end else begin
      window_open = 1'b0;
      ack_armed   = 1'b0;
    end
    ack_last = sample;
  end

  // (c) FRAME OUTCOME, (e) CAPTURE
  int valid_frames = 0;
  int zero_frames = 0;
  int calm_captures = 0;

  task automatic check_frame(input realtime start, input realtime load_time);
    fork
      begin
        int              resets_before;
        logic [BITS-1:0] loaded;
        int unsigned     number;
        bit              expect_valid;
        resets_before = ring_reset_count;
        expect_valid  = calm_over(start - CALM_PS);
        calm_captures += int'(expect_valid);
        @(negedge rclk);
        loaded = u_ring.frame_q;
        number = loaded[63:44];
        if (ring_reset_count != resets_before) begin
          // cut by a ring reset right after the load
        end else if (loaded == '0) begin
          zero_frames++;
          if (expect_valid) fail(4, "undisturbed capture returned VALID = 0");
        end else if (loaded[31:0] != 32'd0 || !loaded[32]) begin
          fail(2, $sformatf("frame %h has VALID = 0 or write bits set", loaded));
        end else if (loaded[43:33] != ~loaded[54:44]) begin
          fail(2, $sformatf("frame %h is not one whole snapshot", loaded));
        end else if (!(edge_time[number] > start && edge_time[number] < load_time)) begin
          fail(2, $sformatf("frame %h taken at %0.3f ns, request from %0.3f to %0.3f ns", loaded,
                            edge_time[number] / 1000.0, start / 1000.0, load_time / 1000.0));
        end else if (!edge_ready[number]) begin
          fail(2, $sformatf("frame %h with VALID = 1 taken while the clk domain was not ready", loaded));
        end else begin
          valid_frames++;
        end
      end
    join_none
  endtask

  // (b) WRITE WINDOW
  // Opens when the update request leaves the ring, closes once tree S's synchronized
  // request has risen and the edge after it has passed, or once the request has been low
  // for three clk edges. write_o must not change inside it after the load that raised
  // the request.
  realtime write_changed = -1;
  logic    write_window = 1'b0;
  realtime write_start;
  int      low_edges;
  int      write_window_resets = 0;

  initial forever begin
    @(write_fields);
    write_changed = $realtime;
  end

  always @(posedge update_req) begin
    write_window = 1'b1;
    write_start  = $realtime;
    low_edges    = 0;
  end

  always @(negedge ring_rst_n) if (write_window) write_window_resets++;

  always @(posedge clk) begin
    if (write_window) begin
      if (write_changed > write_start) begin
        fail(1, $sformatf("write_o changed at %0.3f ns, request up since %0.3f ns",
                          write_changed / 1000.0, write_start / 1000.0));
        write_window = 1'b0;
      end else if (update_ack) begin
        write_window = 1'b0;
      end else if (!update_req) begin
        low_edges++;
        write_window = low_edges < 3;
      end
    end
  end

  // (d) APPLIED FIELDS, (e) UPDATE
  logic [19:0] sent_fields;
  logic        sent_open = 1'b0;
  int          updates_sent = 0;
  int          updates_applied = 0;
  int          applied_serial = 0;
  int          calm_updates = 0;

  always @(posedge rclk) begin
    if (u_ring.rst_n && u_ring.update_take) begin
      sent_fields = u_ring.frame_q[19:0];
      sent_open   = 1'b1;
      updates_sent++;
      check_update(updates_sent, sent_fields, $realtime);
    end
  end

  always @(posedge clk) begin
    if (ring_clear || inject_arm) begin
      if (!sent_open) begin
        fail(3, "update applied that was not sent");
      end else if (sent_fields[7:0] != RING_KEY || ring_clear != sent_fields[19] ||
                   inject_arm != sent_fields[8] || inject_copy != sent_fields[10:9] ||
                   inject_cycles != sent_fields[18:11]) begin
        fail(3, $sformatf("applied clear %b arm %b copy %0d cycles %0d, sent %h", ring_clear,
                          inject_arm, inject_copy, inject_cycles, sent_fields));
      end
      sent_open      = 1'b0;
      applied_serial = updates_sent;
      updates_applied++;
    end
  end

  task automatic check_update(input int serial, input logic [19:0] fields, input realtime take_time);
    fork
      begin
        #(CALM_PS);
        if (calm_over(take_time - CALM_PS) && fields[7:0] == RING_KEY && (fields[8] || fields[19])) begin
          calm_updates++;
          if (applied_serial != serial) fail(4, $sformatf("undisturbed update %h was not applied", fields));
        end
      end
    join_none
  endtask

  // SEQUENCE
  initial begin
    int total;
    bit short_coverage = 1'b0;
    #(100_002);
    ring_rst_n = 1'b1;
    rst_request_n = 1'b1;
    #(1_000_000);
    for (int number = 0; number < FRAMES; number++) begin
      int kind;
      kind = $urandom_range(9);
      if (kind == 0) begin
        frame(random_write(), $urandom_range(8, 1));
      end else if (kind == 1) begin
        frame(random_write(), $urandom_range(8 + BITS, 9));
      end else begin
        frame(random_write(), 9 + BITS);
      end
      repeat ($urandom_range(4, 1)) @(posedge rclk);
    end
    repeat (20) @(posedge rclk);

    // Coverage: both outcomes of each handshake, undisturbed handshakes, and resets inside
    // both windows.
    $display("%0d frames: %0d valid, %0d zero (%0d undisturbed); %0d updates sent, %0d applied (%0d undisturbed)",
             FRAMES, valid_frames, zero_frames, calm_captures, updates_sent, updates_applied, calm_updates);
    $display("%0d clk-domain resets (%0d in a snapshot window), %0d ring resets (%0d in a write window)",
             clk_resets, capture_window_resets, ring_resets, write_window_resets);
    if (valid_frames < 200 || zero_frames < 100 || updates_applied < 200 || calm_captures < 100 ||
        calm_updates < 100 || capture_window_resets < 20 || write_window_resets < 20) begin
      $display("FAIL coverage below 200 valid, 100 zero, 200 applied, 100 undisturbed of each, 20 resets in each window");
      short_coverage = 1'b1;
    end
    total = 0;
    for (int check_index = 0; check_index < 5; check_index++) begin
      $display("%-55s %0d failures", PROPERTY[check_index], errors[check_index]);
      total += errors[check_index];
    end
    if (total == 0 && !short_coverage) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(longint'(FRAMES) * 6_000_000);
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
