// Testbench top that dumps the block's nets over a window of a run
`timescale 1ns / 1ps

module tethys_demux_power;

    tethys_demux_tb bench ();

    real   from_ns;
    real   to_ns;
    string dump_file;

    // The window comes from an earlier run of the same case, which prints
    // it. The run stops at its end, since nothing after it is measured.
    initial begin
        if ($value$plusargs("dump_from_ns=%f", from_ns)
                && $value$plusargs("dump_to_ns=%f", to_ns)
                && $value$plusargs("dump_file=%s", dump_file)) begin
            #(from_ns);
            $dumpfile(dump_file);
            $dumpvars(1, bench.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $display("POWER window dumped from %0.3f to %0.3f ns", from_ns, to_ns);
            $finish;
        end
    end

endmodule
