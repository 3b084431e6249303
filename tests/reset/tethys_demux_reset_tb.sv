// Four-state reset testbench of the tethys_demux netlist
`timescale 1ns / 1ps

module tethys_demux_reset_tb;

    localparam real CLK_PERIOD = 8.333;
    localparam real RING_PERIOD = 40.0;
    localparam int RESET_CYCLES = 4;
    localparam int CHECK_CYCLES = 25;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [7:0]  scan_out;

    // Inputs stay quiet and ready low, so nothing loads a register from the
    // ports and a register without reset keeps its unknown value.
    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    tethys_demux dut (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Control outputs, sampled at both clocks' falling edges
    logic checking = 1'b0;
    int   unknown [4] = '{0, 0, 0, 0};
    int   samples = 0;
    string names [4] = '{"m_axis_tvalid", "m_axis_tlast", "ring_out_frame", "scan_out"};

    task automatic sample();
        logic [3:0] bad;
        bad = {$isunknown(scan_out), $isunknown(ring_out_frame), $isunknown(m_axis_tlast),
               $isunknown(m_axis_tvalid)};
        samples++;
        for (int index = 0; index < 4; index++)
            if (bad[index]) begin
                if (unknown[index] == 0)
                    $display("RESET X %s unknown at %0.3f ns", names[index], $realtime);
                unknown[index]++;
            end
    endtask

    always @(negedge clk)
        if (checking)
            sample();

    always @(negedge ring_clk)
        if (checking)
            sample();

    initial begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        checking = 1'b1;
        $display("RESET released at %0.3f ns", $realtime);
        repeat (CHECK_CYCLES) @(posedge ring_clk);
        checking = 1'b0;

        for (int index = 0; index < 4; index++)
            $display("RESET %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
        $display("RESET m_axis_tdata %s, ring_out_data %s at the end", $isunknown(m_axis_tdata) ? "unknown" : "known",
                 $isunknown(ring_out_data) ? "unknown" : "known");
        if (unknown[0] + unknown[1] + unknown[2] + unknown[3] != 0) begin
            $display("RESET FAIL");
            $error("a control output is unknown after reset");
        end else
            $display("RESET PASS");
        $finish;
    end

endmodule
