// Unit test of onu_mpcp_add and onu_mpcp_increment against plain arithmetic
module arith_tb;

  logic [15:0] a16;
  logic [15:0] b16;
  logic [15:0] sum16;
  logic        carry16;
  logic [31:0] a32;
  logic [31:0] b32;
  logic [31:0] sum32;
  logic        carry32;
  logic        carry_in;
  logic        enable;
  logic [31:0] incremented;
  int          errors;

  onu_mpcp_add #(
    .WIDTH(16)
  ) u_add16 (
    .a        (a16),
    .b        (b16),
    .carry_in (carry_in),
    .sum      (sum16),
    .carry_out(carry16)
  );

  onu_mpcp_add #(
    .WIDTH(32)
  ) u_add32 (
    .a        (a32),
    .b        (b32),
    .carry_in (carry_in),
    .sum      (sum32),
    .carry_out(carry32)
  );

  onu_mpcp_increment #(
    .WIDTH(32)
  ) u_increment (
    .enable(enable),
    .value (a32),
    .result(incremented)
  );

  task automatic apply(input logic [31:0] first, input logic [31:0] second, input logic carry, input logic step);
    logic [16:0] expected16;
    logic [32:0] expected32;
    a16 = first[15:0];
    b16 = second[15:0];
    a32 = first;
    b32 = second;
    carry_in = carry;
    enable = step;
    #1;
    expected16 = {1'b0, first[15:0]} + {1'b0, second[15:0]} + {16'd0, carry};
    expected32 = {1'b0, first} + {1'b0, second} + {32'd0, carry};
    if ({carry16, sum16} !== expected16) begin
      $display("FAIL add16 %h + %h + %b", first[15:0], second[15:0], carry);
      errors++;
    end
    if ({carry32, sum32} !== expected32) begin
      $display("FAIL add32 %h + %h + %b", first, second, carry);
      errors++;
    end
    if (incremented !== first + {31'd0, step}) begin
      $display("FAIL increment %h by %b", first, step);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    apply(32'hFFFF_FFFF, 32'h0000_0000, 1'b1, 1'b1);
    apply(32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b1, 1'b0);
    apply(32'h0000_FFFF, 32'h0000_0001, 1'b0, 1'b1);
    apply(32'h7FFF_FFFF, 32'h0000_0000, 1'b1, 1'b1);
    for (int trial = 0; trial < 20000; trial++) begin
      apply($urandom, $urandom, 1'($urandom), 1'($urandom));
    end
    for (int position = 0; position < 32; position++) begin
      apply((32'd1 << position) - 32'd1, 32'd0, 1'b0, 1'b1);
      apply((32'd1 << position) - 32'd1, 32'd1, 1'b0, 1'b0);
    end
    if (errors == 0) begin
      $display("UNIT PASS arith");
    end else begin
      $display("UNIT FAIL arith (%0d errors)", errors);
    end
    $finish;
  end

endmodule
