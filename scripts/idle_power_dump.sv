// ----------------------------------------------------------------------
// idle_power_dump.sv    Partition activity in the workload's windows
// ----------------------------------------------------------------------

// Bound into the testbench, so it follows the bench's own window flags.
// The nets of u_part0 and the pins of its cells are dumped, since the
// power tool takes its activity from the cell pins.
module idle_power_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("dump_file=%s", file_name))
      file_name = "partition.vcd";
    $dumpfile(file_name);

    // Full-load window
    wait (mcr_tb.window_on == 1'b1);
    $dumpvars(2, mcr_tb.dut.u_part0);
    wait (mcr_tb.window_on == 1'b0);
    $dumpoff;

    // Idle window
    @(mcr_tb.idle_start_ns);
    $dumpon;
    @(mcr_tb.idle_end_ns);
    #1;
    $dumpoff;
    $dumpflush;
  end

endmodule

bind mcr_tb idle_power_dump dump ();
