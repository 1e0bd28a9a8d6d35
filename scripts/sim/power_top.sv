`timescale 1ns/1ps

module power_top;

  centaurus_te_tb bench ();

  // ACTIVITY WINDOW
  // The sustained run is dumped while the bench measures its export rate, and the idle
  // run over IDLE_CYCLES from the point where the bench holds the lanes quiet. The run
  // ends with the window, so the bench's closing checks are not reached.
  localparam int IDLE_CYCLES = 2000;

  initial begin
    string window;
    string vcd_file;

    if (!$value$plusargs("window=%s", window) || !$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "power: +window= and +vcd= are both needed");
    $dumpfile(vcd_file);

    case (window)
      "sustained": begin
        wait (bench.window_open === 1'b1);
        $display("power: window opens at %0.1f ns", $realtime);
        $dumpvars(0, bench.dut);
        wait (bench.window_open === 1'b0);
        $display("power: window closes at %0.1f ns", $realtime);
        $dumpflush;
        $finish;
      end
      "idle": begin
        wait (bench.lanes_quiet === 1'b1);
        $display("power: window opens at %0.1f ns", $realtime);
        $dumpvars(0, bench.dut);
        repeat (IDLE_CYCLES) @(posedge bench.clk_core);
        $display("power: window closes at %0.1f ns", $realtime);
        $dumpflush;
        $finish;
      end
      default: $fatal(1, "power: unknown window %s", window);
    endcase
  end

endmodule
