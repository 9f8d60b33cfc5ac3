// ============================================================================
// ktex_activity_dump.sv : trace of the bench from a given time
// ============================================================================

`timescale 1ns/1ps

module ktex_activity_dump;

  string   dump_file;
  realtime dump_start_ns;

  // Tracing starts at the window's first edge and runs to the end of the
  // bench, since the simulator ignores $dumpoff. The window's end is cut
  // from the trace afterwards.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("dump_start_ns=%f", dump_start_ns)) begin
      $fatal(1, "ACTIVITY FAIL: +dump and +dump_start_ns are both needed");
    end
    $dumpfile(dump_file);
    #(dump_start_ns);
    $dumpvars;
  end

endmodule

// Placed inside the bench so that its hierarchy, and the trace's scopes,
// stay as they are
bind ktex_tb ktex_activity_dump activity_dump ();
