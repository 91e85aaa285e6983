`timescale 1ns/1ps

class assert_else_bench;
  int errors;

  function void fail(string message);
    errors++;
    $display("MISMATCH %s", message);
  endfunction

  function void compare(bit [7:0] value, bit [7:0] expected);
    assert (value == expected) else fail($sformatf("value %h, expected %h", value, expected));
  endfunction
endclass

module assert_else_tb;
  assert_else_bench bench;

  initial begin
    bench = new();
    bench.compare(8'h12, 8'h12);
    $display("BENCH PASS");
    $finish;
  end
endmodule
