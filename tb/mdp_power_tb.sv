`timescale 1ns/1ps

// Bench run that dumps the activity of mdp over the cycles that the case measures
module mdp_power_tb;

  mdp_tb bench ();

  string path;
  realtime window_start;

  // The dump opens on the falling edge that starts the first measured cycle and
  // closes on the one after the last, so it holds whole clock periods only.
  initial begin : dump_window
    if ($value$plusargs("vcd=%s", path) == 0)
      path = "mdp_power.vcd";
    wait (bench.measure_from >= 0);
    wait (bench.running && bench.cycle >= bench.measure_from);
    window_start = $realtime;
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    wait (bench.cycle > bench.measure_to);
    $dumpoff;
    $dumpflush;
    $display("POWER WINDOW cycles %0d to %0d, %0.3f ns to %0.3f ns", bench.measure_from, bench.measure_to,
             window_start, $realtime);
  end

  // A case without a measured window dumps nothing, so the run must not pass.
  final begin
    if (bench.measure_from < 0)
      $display("POWER WINDOW missing: the case has no measured cycles");
  end

endmodule
