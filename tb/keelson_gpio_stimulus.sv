// Board side of the GPIO pads: weak pull-downs and a driver per pin.
`timescale 1ns/1ps
module keelson_gpio_stimulus (
  inout wire [8:0] gpio
);

  logic [8:0] drive_enable = 9'h0;
  logic [8:0] drive_value = 9'h0;

  assign (weak0, weak1) gpio = 9'h000;

  for (genvar pin = 0; pin < 9; pin++) begin : g_pin
    assign gpio[pin] = drive_enable[pin] ? drive_value[pin] : 1'bz;
  end

  task automatic drive(input int pin, input logic value);
    drive_value[pin] = value;
    drive_enable[pin] = 1'b1;
  endtask

  task automatic release_pin(input int pin);
    drive_enable[pin] = 1'b0;
  endtask

  function automatic logic [8:0] pins();
    return gpio;
  endfunction

endmodule
