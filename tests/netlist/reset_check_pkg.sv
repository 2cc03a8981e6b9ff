// Reset check records

`timescale 1ns/1ps

package reset_check_pkg;

  class unknown_log;

    string phase = "in reset";
    string ports [$];
    int samples [string];
    int unknown [string];
    realtime first_time [string];
    string first_phase [string];

    function void watch(string port);
      ports.push_back(port);
      samples[port] = 0;
      unknown[port] = 0;
    endfunction

    // record one sample of a port, and announce its first X or Z
    function void note(string port, bit is_unknown);
      if (!samples.exists(port)) $fatal(1, "reset: port %s is not watched", port);
      samples[port]++;
      if (!is_unknown) return;
      if (unknown[port] == 0) begin
        first_time[port] = $realtime;
        first_phase[port] = phase;
        $display("reset: %s is X or Z at %0.3f ns (%s)", port, $realtime, phase);
      end
      unknown[port]++;
    endfunction

    // print one line a port and return how many ports were X or Z
    function int report();
      int failed = 0;
      foreach (ports[index]) begin
        string port = ports[index];
        if (unknown[port] == 0) begin
          $display("reset: %s known in all %0d samples", port, samples[port]);
        end else begin
          $display("reset: %s X or Z in %0d of %0d samples, first at %0.3f ns (%s)", port, unknown[port],
                   samples[port], first_time[port], first_phase[port]);
          failed++;
        end
      end
      return failed;
    endfunction

  endclass

endpackage
