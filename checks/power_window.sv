`timescale 1ns/1ps

module power_window;

  lionfish_cac_tb bench ();

  // ACTIVITY
  // The dump runs from the start up to the given time and the run ends there. Activity in a
  // window is the difference of two such dumps, so the toggles that open a dump cancel out.
  real to_ns;
  string dump_path;

  initial begin
    if ($value$plusargs("dump_to_ns=%f", to_ns) && $value$plusargs("dump=%s", dump_path)) begin
      $dumpfile(dump_path);
      $dumpvars(0, bench.dut);
      #(to_ns);
      $finish;
    end
  end

endmodule
