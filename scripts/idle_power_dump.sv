// ----------------------------------------------------------------------
// idle_power_dump.sv    Block activity in the workload's windows
// ----------------------------------------------------------------------

// Bound into the testbench, so that it follows the bench's own window
// flags. Depth 3 reaches the nets of the top and of each partition and
// the pins of every cell below them, since the power tool takes its
// activity from the cell pins.
module idle_power_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("dump_file=%s", file_name))
      file_name = "block.vcd";
    $dumpfile(file_name);

    // Full-load window to the end of the idle window
    wait (mcr_tb.window_on == 1'b1);
    $dumpvars(3, mcr_tb.dut);
    wait (mcr_tb.idle_end_ns > 0.0);
    #1;
    $dumpoff;
    $dumpflush;
  end

endmodule

bind mcr_tb idle_power_dump dump ();
