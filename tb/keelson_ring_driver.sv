// Ring master: one capture, 384 shifts and an update per frame.
`timescale 1ns/1ps
module keelson_ring_driver (
  input  logic rclk,
  input  logic ring_rst_n,
  output logic ring_sel,
  output logic ring_di,
  input  logic ring_do
);

  int   errors = 0;
  logic busy = 1'b0;
  real  last_rise_ns = 0.0;

  initial begin
    ring_sel = 1'b0;
    ring_di = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns ring: %s", $time / 1000.0, message);
  endtask

  // ring_do may change only just after a rising edge of rclk (16 ns output budget).
  real  last_reset_ns = 0.0;

  always @(posedge rclk) last_rise_ns = $realtime;
  always @(negedge ring_rst_n) last_reset_ns = $realtime;

  always @(ring_do) begin
    if (ring_rst_n && $realtime - last_rise_ns > 16.0 && $realtime - last_reset_ns > 16.0 && $realtime > 100.0)
      fail($sformatf("ring_do changed %0.1f ns after the last rclk rising edge", $realtime - last_rise_ns));
  end

  // ring_sel and ring_di change on falling edges and ring_do is read on falling edges. A
  // frame of fewer than 384 shifts is left selected.
  task automatic frame(input logic [383:0] write_bits, output logic [383:0] read_bits,
                       input int shifts = 384);
    busy = 1'b1;
    read_bits = '0;
    @(negedge rclk);
    ring_sel = 1'b1;
    ring_di = 1'b0;

    // The first edge that sees ring_sel asks for the snapshot; the 8th edge after it loads
    // the register, and shifting starts on the edge after that.
    repeat (9) @(posedge rclk);
    for (int i = 0; i < shifts; i++) begin
      @(negedge rclk);
      read_bits[i] = ring_do;
      ring_di = write_bits[i];
      @(posedge rclk);
    end
    if (shifts == 384) deselect();
  endtask

  // Ends a frame; the first rising edge that sees ring_sel low makes the update.
  task automatic deselect();
    @(negedge rclk);
    ring_sel = 1'b0;
    ring_di = 1'b0;
    @(posedge rclk);
    @(negedge rclk);
    busy = 1'b0;
  endtask

endmodule
