// Unit testbench of the prefix adder at every width the design uses.
`timescale 1ns / 1ps

module keelson_adder_tb;

  localparam int WIDTHS [5] = '{11, 32, 33, 37, 38};

  int errors = 0;
  int checks = 0;

  for (genvar w = 0; w < 5; w++) begin : g_width
    localparam int WIDTH = WIDTHS[w];

    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic             carry;
    logic [WIDTH:0]   sum;

    keelson_adder #(
      .WIDTH (WIDTH)
    ) u_adder (
      .a_i     (a),
      .b_i     (b),
      .carry_i (carry),
      .sum_o   (sum)
    );

    task automatic check(input logic [WIDTH-1:0] a_value, input logic [WIDTH-1:0] b_value,
                         input logic carry_value);
      logic [WIDTH:0] want;
      a     = a_value;
      b     = b_value;
      carry = carry_value;
      #1;
      want = {1'b0, a_value} + {1'b0, b_value} + (WIDTH + 1)'(carry_value);
      checks++;
      if (sum !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR width %0d: %h + %h + %0d gave %h, expected %h", WIDTH, a_value, b_value,
                   carry_value, sum, want);
        end
      end
    endtask

    // CARRY CHAINS
    // A single generate at bit i rippling through propagates up to bit j reaches every
    // position of the prefix tree, in both polarities of every level.
    initial begin
      #(10 * w + 1);
      for (int i = 0; i < WIDTH; i++) begin
        for (int j = i; j <= WIDTH; j++) begin
          logic [WIDTH-1:0] ones;
          ones = '0;
          for (int k = i; k < j && k < WIDTH; k++) ones[k] = 1'b1;
          check(ones, (WIDTH)'(1) << i, 1'b0);
          check(ones & ~((WIDTH)'(1) << i), ((WIDTH)'(1) << i), 1'b0);
          check(ones, '0, 1'b1);
          check(~ones, ones, 1'b1);
          check(~ones, ones, 1'b0);
        end
      end
      for (int n = 0; n < 20000; n++) begin
        check((WIDTH)'({$urandom, $urandom}), (WIDTH)'({$urandom, $urandom}), 1'($urandom));
      end
    end
  end

  initial begin
    #1000000;
    if (errors == 0) begin
      $display("BENCH PASS: %0d sums", checks);
    end else begin
      $display("BENCH FAIL: %0d of %0d sums wrong", errors, checks);
    end
    $finish;
  end

endmodule
