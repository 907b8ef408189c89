`timescale 1ns / 1ps

module coho_acq_power;

    coho_acq_tb bench ();

    string file_name;
    real start_ns;
    real end_ns;

    // activity of the design over one window, then the run ends
    initial begin
        if ($value$plusargs("power_file=%s", file_name)
            && $value$plusargs("power_start_ns=%f", start_ns)
            && $value$plusargs("power_end_ns=%f", end_ns)) begin
            #(start_ns);
            $display("POWER window opens at %0.1f ns", $realtime);
            $dumpfile(file_name);
            $dumpvars(0, bench.dut);
            #(end_ns - start_ns);
            $display("POWER window closes at %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule
