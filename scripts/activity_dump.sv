`timescale 1ns/1ps

module l1d_activity_dump;

  string path;
  real   from_ns;
  real   to_ns;

  // the run ends at the close of the window, so that the file holds exactly that window
  initial begin
    if ($value$plusargs("activity_saif=%s", path)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns))
        from_ns = 0.0;
      if (!$value$plusargs("activity_to_ns=%f", to_ns))
        to_ns = 0.0;
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, l1d_tb.dut);
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $display("activity: window %0.1f to %0.1f ns written to %s", from_ns, to_ns, path);
        $finish;
      end
    end
  end

endmodule

bind l1d_tb l1d_activity_dump u_activity_dump ();
