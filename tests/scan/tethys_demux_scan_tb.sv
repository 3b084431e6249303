// Scan shift testbench of the stitched tethys_demux netlist
`timescale 1ns / 1ps

module tethys_demux_scan_tb;

    localparam real PERIOD = 40.0;
    localparam int MAX_CYCLES = 16384;

    logic       clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;

    tethys_demux dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .smp_valid      (1'b0),
        .smp_rx         (2'd0),
        .smp_i          (12'd0),
        .smp_q          (12'd0),
        .chirp_start    (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Each line: bit 9 ring_clk runs, bit 8 clk runs, bits 7:0 scan_in
    logic [9:0] stimulus [0:MAX_CYCLES-1];
    string stimulus_file;
    int cycles;

    // Inputs change a quarter period after the rising edge and scan_out is
    // read at 60%, as a tester with a 40% window would.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
                || cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: give +stimulus=FILE and +cycles=N, at most %0d", MAX_CYCLES);
            $fatal(1, "tethys_demux_scan_tb: no stimulus");
        end
        $readmemh(stimulus_file, stimulus);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            clk = stimulus[cycle][8];
            ring_clk = stimulus[cycle][9];
            #(PERIOD * 0.25);
            scan_in = stimulus[cycle][7:0];
            #(PERIOD * 0.25);
            clk = 1'b0;
            ring_clk = 1'b0;
            #(PERIOD * 0.1);
            $display("SCAN %0d %02h", cycle, scan_out);
            #(PERIOD * 0.4);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
