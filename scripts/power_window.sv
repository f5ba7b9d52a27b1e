// Testbench run that dumps the chip's activity over one window, for power
module power_window;

    laager_tb bench ();

    real from_ns;
    real to_ns;
    string file;

    initial begin
        if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
            || !$value$plusargs("dump_file=%s", file))
            $fatal(1, "power_window needs +dump_from_ns, +dump_to_ns and +dump_file");
        $dumpfile(file);
        #(from_ns);
        $dumpvars(0, bench.dut);
        #(to_ns - from_ns);
        $dumpflush;
        $finish;
    end

endmodule
