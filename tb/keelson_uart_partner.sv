// Far end of one UART: checks every frame the chip sends and sends frames to it.
`timescale 1ns/1ps
module keelson_uart_partner (
  input  logic clk,
  input  logic rst_n,
  input  logic tx,
  output logic rx
);

  int   errors = 0;
  int   divisor = 38;
  real  period_ns = 7.518;
  logic [7:0] received [$];
  int   frames = 0;
  logic trace = 1'b0;

  initial trace = $test$plusargs("trace_uart");

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns %m: %s", $time / 1000.0, message);
  endtask

  task automatic set_divisor(input int value);
    divisor = value < 4 ? 4 : value;
  endtask

  // RECEIVER
  // Every edge of a frame must fall on a bit boundary, counted in clk cycles from the start
  // edge, because the transmitter changes its pad only on the I/O strobe.
  logic       in_frame = 1'b0;
  int         position = 0;
  logic       last_tx = 1'b1;
  logic [7:0] shifter = 8'h0;
  int         bit_cycles = 114;

  always @(posedge clk) begin
    logic sampled;
    sampled = tx;
    if (!rst_n) begin
      in_frame = 1'b0;
      last_tx = 1'b1;
    end else if (!in_frame) begin
      if (last_tx && !sampled) begin
        if (trace) $display("%m: start edge at %0.1f ns, %0d cycles a bit", $realtime, 3 * divisor);
        in_frame = 1'b1;
        position = 0;
        bit_cycles = 3 * divisor;
      end
      last_tx = sampled;
    end else begin
      position++;
      if (sampled != last_tx && position % bit_cycles != 0)
        fail($sformatf("edge %0d cycles into a frame, bits are %0d cycles", position, bit_cycles));
      if (position % bit_cycles == bit_cycles / 2) begin
        case (position / bit_cycles)
          0: if (sampled) fail("start bit not low at its middle");
          9: begin
            if (!sampled) fail("stop bit low");
            received.push_back(shifter);
            frames++;
            if (trace) $display("%m: %h sent at %0.1f ns", shifter, $realtime);
          end
          default: shifter = {sampled, shifter[7:1]};
        endcase
      end
      if (position == 10 * bit_cycles - bit_cycles / 2) in_frame = 1'b0;
      last_tx = sampled;
    end
  end

  // TRANSMITTER
  initial rx = 1'b1;

  task automatic send(input logic [7:0] data, input logic stop_low = 1'b0);
    real bit_ns;
    bit_ns = 3.0 * divisor * period_ns;
    rx = 1'b0;
    #(bit_ns);
    for (int i = 0; i < 8; i++) begin
      rx = data[i];
      #(bit_ns);
    end
    rx = !stop_low;
    #(bit_ns);
    rx = 1'b1;
    #(bit_ns);
  endtask

endmodule
