// A count set before a nested loop that waits and read just after it, which Verilator 5.046 loses.
module tb_verilator_loop;

  int count;

  initial begin
    count = 0;
    repeat (2)
      repeat (4) begin
        #1;
        count = count + 1;
      end
    $display("tb_verilator_loop: count %0d, expected 8", count);
    if (count != 8) $fatal(1, "tb_verilator_loop FAIL");
    $display("tb_verilator_loop PASS");
    $finish;
  end

endmodule
