`timescale 1ns/1ps

module activity_dump;

  string   file_name;
  realtime from_ns;
  realtime to_ns;

  // the bench prints its window rounded to 0.1 ns, so the run stops 0.1 ns after the end to let it print the end
  initial begin
    if ($value$plusargs("activity_file=%s", file_name)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
        $error("activity_dump: +activity_file needs +activity_from_ns and +activity_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, gsu_tb.dut);
      #(to_ns - from_ns + 0.1);
      $dumpflush;
      $finish;
    end
  end

endmodule
