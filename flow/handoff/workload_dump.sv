`timescale 1ns/1ps

module workload_dump;

  real from_ns;
  real to_ns;
  string file_name;

  // The bench finishes long after the window, so dumping stops one cycle
  // after its end. $dumpoff writes every signal as X, and those values are
  // cut off with the rest of the tail.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $display("DUMP no window given");
    end else begin
      if (!$value$plusargs("dump_file=%s", file_name))
        file_name = "workload.vcd";
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, te_top_tb.dut);
      #(to_ns - from_ns + 1.0);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
