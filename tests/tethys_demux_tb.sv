// Self-checking top-level testbench of tethys_demux
`timescale 1ns / 1ps

`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module tethys_demux_tb;

    localparam logic [5:0] NODE = 6'd1;
    localparam logic [31:0] ID_VALUE = 32'h5444_0003;
    localparam real RING_PERIOD = 40.0;
    localparam int POOL_LENGTH = 1021;
    localparam real WATCHDOG_NS = 4.0e6;
    localparam int STREAM_LINES = 32768;

    localparam logic [3:0] OP_END = 4'd0;
    localparam logic [3:0] OP_CYCLES = 4'd1;
    localparam logic [3:0] OP_RESET = 4'd2;
    localparam logic [3:0] OP_READY = 4'd3;
    localparam logic [3:0] OP_RING = 4'd4;
    localparam logic [3:0] OP_ACTION = 4'd5;
    localparam logic [3:0] OP_JOIN = 4'd6;
    localparam logic [3:0] OP_DRAIN = 4'd7;
    localparam logic [3:0] OP_MARK = 4'd8;
    localparam logic [3:0] OP_STREAM = 4'd9;

    localparam logic [3:0] PATTERN_ROUND = 4'd1;
    localparam logic [3:0] PATTERN_SPACED = 4'd2;
    localparam logic [3:0] PATTERN_BURST = 4'd3;
    localparam logic [3:0] PATTERN_STROBES = 4'd4;
    localparam logic [3:0] PATTERN_LEAD = 4'd5;

    localparam logic [3:0] RING_WRITE = 4'd0;
    localparam logic [3:0] RING_READ = 4'd1;

    localparam int STREAM_CHIRP_START = 65;
    localparam logic [3:0] STREAM_MARKER = 4'h8;
    localparam logic [3:0] STREAM_END = 4'hF;

    localparam logic [15:0] RX_ENABLE = 16'h0001;
    localparam logic [15:0] OFFSET_STEP = 16'h0300;
    localparam logic [15:0] START_PHASE = 16'h0308;
    localparam logic [15:0] PROFILE = 16'h1000;

    // Clocks
    real clk_period = 8.333;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 8.333;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    // Design under test
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [1:0]  smp_rx = 2'd0;
    logic [11:0] smp_i = 12'd0;
    logic [11:0] smp_q = 12'd0;
    logic        chirp_start = 1'b0;
    logic        m_axis_tready = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_in_frame = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire  [7:0]  ring_out_data;
    wire         ring_out_frame;
    wire  [7:0]  scan_out;

    tethys_demux dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_rx         (smp_rx),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .chirp_start    (chirp_start),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // Case files
    string test_name = "";
    logic [63:0] ops [0:1023];
    logic [83:0] ring_entries [0:4095];
    logic [67:0] expected [0:STREAM_LINES-1];
    logic [23:0] samples [0:4*POOL_LENGTH-1];

    // Run state
    int     errors = 0;
    logic   verbose = 1'b0;
    longint cycle = 0;
    longint drive_cycle = 0;
    int     ready_period = 1;
    int     ready_high = 1;
    int     ready_phase = 0;
    longint ready_count = 0;
    int     pool_index [4] = '{0, 0, 0, 0};
    logic [15:0] lfsr = 16'hACE1;
    longint span_start = -1;
    longint span_end = -1;
    real    watchdog_at = WATCHDOG_NS;

    logic   checking = 1'b0;
    int     stream_index = 0;
    int     words_received = 0;
    logic   hold_valid = 1'b0;
    logic [63:0] hold_data = 64'd0;
    logic   hold_last = 1'b0;
    int     reset_edges = 0;

    logic   ring_group_running = 1'b0;
    logic   action_running = 1'b0;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $fatal(1, "tethys_demux_tb: too many errors");
        end
    endfunction

    function automatic void note(input string message);
        if (verbose)
            $display("%0.3f ns: %s", $realtime, message);
    endfunction

    function automatic string hex64(input logic [63:0] value);
        return $sformatf("%016h", value);
    endfunction

    `include "tethys_demux_tb_ring.svh"
    `include "tethys_demux_tb_actions.svh"

    always @(posedge clk)
        cycle <= cycle + 1;

    // Stream checker
    // The first word of a later chirp in the segment, for a chirp that the
    // block did not record
    function automatic int later_chirp(input logic [63:0] data);
        for (int index = stream_index + 1; index < STREAM_LINES; index++) begin
            if (expected[index][67:64] == STREAM_END || expected[index][67:64] == STREAM_MARKER)
                return -1;
            if (expected[index][STREAM_CHIRP_START] && expected[index][63:0] === data)
                return index;
        end
        return -1;
    endfunction

    task automatic take_word();
        logic [67:0] entry;
        int skip;
        entry = expected[stream_index];
        if (entry[67:64] == STREAM_END || entry[67:64] == STREAM_MARKER) begin
            fail($sformatf("unexpected word %s after %0d words", hex64(m_axis_tdata), words_received));
            return;
        end

        // Where a chirp should start, a lost chirp shows as the first word of
        // a later one, and the words are checked from there on.
        if (entry[STREAM_CHIRP_START] && entry[63:0] !== m_axis_tdata) begin
            skip = later_chirp(m_axis_tdata);
            if (skip >= 0) begin
                fail($sformatf("chirp lost: stream word %0d is the first word of the chirp %0d words later (ready high %0d in %0d, phase %0d)",
                               words_received, skip - stream_index, ready_high, ready_period, ready_phase));
                stream_index = skip;
                entry = expected[stream_index];
            end
        end
        if (entry[63:0] !== m_axis_tdata || entry[64] !== m_axis_tlast)
            fail($sformatf("stream word %0d (record %0d, word %0d): got %s last %0b, expected %s last %0b",
                           words_received, words_received / 64, words_received % 64,
                           hex64(m_axis_tdata), m_axis_tlast, hex64(entry[63:0]), entry[64]));
        stream_index++;
        words_received++;
    endtask

    always @(posedge clk)
        if (!rst_n)
            reset_edges <= reset_edges + 1;
        else
            reset_edges <= 0;

    // Outputs and ready are both settled at the falling edge, and a word
    // moves at the next rising edge when valid and ready are high.
    always @(negedge clk) begin
        if (checking) begin
            if (!rst_n && reset_edges >= 3 && m_axis_tvalid)
                fail("m_axis_tvalid high three cycles into a core reset");
            if (test_mode && !rst_n && reset_edges >= 1 && m_axis_tvalid)
                fail("m_axis_tvalid high after a clk edge of a core reset in test mode");

            if (hold_valid && rst_n && reset_edges == 0) begin
                if (m_axis_tvalid !== 1'b1)
                    fail("m_axis_tvalid fell before the word was taken");
                else if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
                    fail($sformatf("word changed while not ready: %s to %s", hex64(hold_data), hex64(m_axis_tdata)));
            end

            if (m_axis_tvalid === 1'b1 && m_axis_tready)
                take_word();

            hold_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
            hold_data = m_axis_tdata;
            hold_last = m_axis_tlast;
        end
    end

`ifdef BENCH_RTL_PROBES
    // Macro requests
    // A_MEN must equal the wrapper's enable at the falling edge before, so an
    // idle macro is never enabled. These probes reach inside the design, so
    // only the RTL build defines BENCH_RTL_PROBES and netlist runs leave
    // them out.
    localparam int MACROS = 6;

    wire [MACROS-1:0] macro_request = {
        dut.g_profile[1].u_macro.enable, dut.g_profile[0].u_macro.enable,
        dut.g_record[3].u_macro.enable, dut.g_record[2].u_macro.enable,
        dut.g_record[1].u_macro.enable, dut.g_record[0].u_macro.enable
    };
    wire [MACROS-1:0] macro_enabled = {
        dut.g_profile[1].u_macro.u_macro.A_MEN, dut.g_profile[0].u_macro.u_macro.A_MEN,
        dut.g_record[3].u_macro.u_macro.A_MEN, dut.g_record[2].u_macro.u_macro.A_MEN,
        dut.g_record[1].u_macro.u_macro.A_MEN, dut.g_record[0].u_macro.u_macro.A_MEN
    };
    logic [MACROS-1:0] macro_requested = '0;

    function automatic string macro_name(input int index);
        if (index < 4)
            return $sformatf("g_record[%0d].u_macro", index);
        return $sformatf("g_profile[%0d].u_macro", index - 4);
    endfunction

    always @(negedge clk)
        macro_requested <= macro_request;

    always @(posedge clk)
        if (checking)
            for (int index = 0; index < MACROS; index++)
                if (macro_requested[index] !== 1'b1 && macro_enabled[index] !== 1'b0)
                    fail($sformatf("%s enabled while idle in cycle %0d: A_MEN %b, request %b at the falling edge before",
                                   macro_name(index), cycle, macro_enabled[index], macro_requested[index]));
                else if (macro_requested[index] === 1'b1 && macro_enabled[index] !== 1'b1)
                    fail($sformatf("%s not enabled in cycle %0d after a request at the falling edge before: A_MEN %b",
                                   macro_name(index), cycle, macro_enabled[index]));

    // Bank release to the next chirp's first band sample
    // Cycles from the streamer's release of a bank to the first band sample of
    // a chirp at the record writer, for chirps that open after a release. The
    // writer sees the bank free one cycle after the release.
    longint release_cycle = -1;
    longint release_margin = -1;

    always @(negedge clk)
        if (checking) begin
            if (dut.u_record_writer.st_release === 1'b1)
                release_cycle = cycle;
            if (dut.u_record_writer.p_valid === 1'b1 && dut.u_record_writer.p_first === 1'b1) begin
                if (release_cycle >= 0 && (release_margin < 0 || cycle - release_cycle < release_margin))
                    release_margin = cycle - release_cycle;
                release_cycle = -1;
            end
        end
`endif

    task automatic skip_segment();
        while (expected[stream_index][67:64] != STREAM_MARKER) begin
            if (expected[stream_index][67:64] == STREAM_END) begin
                fail("no stream segment left at a core reset");
                return;
            end
            stream_index++;
        end
        stream_index++;
    endtask

    // Cycle driver: inputs change a quarter period after the rising edge, away
    // from both clock edges
    function automatic logic ready_now();
        if (ready_period == 0)
            return 1'b0;
        return (ready_count + ready_phase) % ready_period < ready_high;
    endfunction

    task automatic next_cycle(input logic valid, input logic [1:0] receiver, input logic [23:0] value,
                              input logic strobe);
        @(posedge clk);
        #(clk_period / 4.0);
        smp_valid = valid;
        smp_rx = valid ? receiver : 2'd0;
        smp_i = valid ? value[11:0] : 12'd0;
        smp_q = valid ? value[23:12] : 12'd0;
        chirp_start = strobe;
        m_axis_tready = ready_now();
        ready_count++;
        drive_cycle++;
    endtask

    task automatic idle_cycles(input int count);
        repeat (count) next_cycle(1'b0, 2'd0, 24'd0, 1'b0);
    endtask

    function automatic logic [23:0] noise_sample();
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return {lfsr[11:0], lfsr[15:4]};
    endfunction

    function automatic int slot(input logic [3:0] pattern, input logic [3:0] mask, input longint position);
        int order [4];
        int count;
        int step;
        case (pattern)
            PATTERN_ROUND: begin
                count = 0;
                for (int receiver = 0; receiver < 4; receiver++)
                    if (mask[receiver]) begin
                        order[count] = receiver;
                        count++;
                    end
                return order[position % count];
            end
            PATTERN_SPACED:
                return mask[position % 4] ? int'(position % 4) : -1;
            PATTERN_BURST: begin
                step = int'(position % 48);
                if (step < 32)
                    return step % 4;
                return 2 * int'((position % 96) / 48) + (step - 32) / 8;
            end
            PATTERN_LEAD: begin
                if (position < 8)
                    return 0;
                if (position < 4072)
                    return int'((position - 7) % 4);
                return 1 + int'((position - 4072) % 3);
            end
            default:
                return -1;
        endcase
    endfunction

    function automatic logic [23:0] pool_sample(input int receiver);
        logic [23:0] value;
        value = samples[receiver * POOL_LENGTH + pool_index[receiver] % POOL_LENGTH];
        pool_index[receiver]++;
        return value;
    endfunction

    task automatic run_cycles(input logic [3:0] pattern, input logic [3:0] mask, input logic strobe_last,
                              input int count);
        int receiver;
        logic strobe;
        for (int position = 0; position < count; position++) begin
            receiver = slot(pattern, mask, position);
            strobe = strobe_last && position == count - 1 || pattern == PATTERN_STROBES && position % 2 == 1;
            if (strobe && !ring_settled())
                fail("a register write was still in flight at a chirp strobe");
            if (strobe)
                note($sformatf("strobe, %0d words so far, m_axis_tvalid %0b", words_received, m_axis_tvalid));
            if (receiver >= 0)
                next_cycle(1'b1, receiver[1:0], pool_sample(receiver), strobe);
            else
                next_cycle(1'b0, 2'd0, 24'd0, strobe);
        end
    endtask

    // rst_n low for `cycles` clk cycles with the inputs idle, then idle
    // until the core takes samples again
    task automatic core_reset_cycles(input int cycles);
        segment_skipped = 1'b0;
        ready_period = 1;
        ready_count = 0;
        next_cycle(1'b0, 2'd0, 24'd0, 1'b0);
        core_reset_fall();
        idle_cycles(cycles);
        core_reset_rise();
        ring_next_any = later(ring_next_any, first_ready_edge() + 1);
        idle_cycles(3);
    endtask

    task automatic drain(input int target);
        longint limit;
        ready_period = 1;
        ready_count = 0;
        limit = drive_cycle + 8 * (target - stream_index) + 4000;
        while (stream_index < target && drive_cycle < limit)
            idle_cycles(1);
        if (stream_index < target)
            fail($sformatf("drain: %0d words still missing", target - stream_index));
    endtask

    // Ticks the clk domain while ring work or an action runs in its own thread
    task automatic wait_background();
        while (ring_group_running || action_running) begin
            if (action_drives_cycles)
                @(posedge clk);
            else if (action_traffic) begin
                next_cycle(1'b1, 2'(traffic_receiver), noise_sample(), 1'b0);
                traffic_receiver = 1 - traffic_receiver;
            end else
                idle_cycles(1);
        end
    endtask

    task automatic mark(input logic [3:0] number);
        case (number)
            4'd0: $display("FIGURE window_start_ns %0.3f", $realtime);
            4'd1: $display("FIGURE window_end_ns %0.3f", $realtime);
            4'd2: span_start = drive_cycle;
            4'd3: span_end = drive_cycle;
            4'd4: watchdog_at = $realtime + WATCHDOG_NS;
            4'd5: pool_index = '{0, 0, 0, 0};
            default: fail("unknown mark");
        endcase
    endtask

    task automatic run_ops();
        logic [63:0] op;
        for (int pc = 0; pc < 1024; pc++) begin
            op = ops[pc];
            case (op[63:60])
                OP_END:
                    return;
                OP_CYCLES:
                    run_cycles(op[59:56], op[55:52], op[48], int'(op[31:0]));
                OP_RESET: begin
                    wait_background();
                    core_reset_cycles(int'(op[31:0]));
                end
                OP_READY: begin
                    ready_period = int'(op[31:0]);
                    ready_high = int'(op[47:40]) + 1;
                    ready_phase = int'(op[39:32]);
                    ready_count = 0;
                end
                OP_RING: begin
                    if (op[48])
                        wait_background();
                    ring_group_running = 1'b1;
                    // The loop moves on to the next op before a forked process
                    // starts, so each fork takes its own copy of the fields.
                    fork
                        automatic int first = int'(op[31:16]);
                        automatic int count = int'(op[15:0]);
                        automatic logic strict = op[49];
                        begin
                            ring_group(first, count, strict);
                            ring_group_running = 1'b0;
                        end
                    join_none
                    if (op[48]) begin
                        wait_background();
                        while (!ring_settled())
                            idle_cycles(1);
                    end
                end
                OP_ACTION: begin
                    if (!op[48])
                        wait_background();
                    action_running = 1'b1;
                    fork
                        automatic int number = int'(op[15:0]);
                        automatic int entry = int'(op[31:16]);
                        begin
                            run_action(number, entry);
                            action_running = 1'b0;
                        end
                    join_none
                    if (!op[48])
                        wait_background();
                end
                OP_JOIN:
                    wait_background();
                OP_DRAIN:
                    drain(int'(op[31:0]));
                OP_MARK:
                    mark(op[3:0]);
                // Placed where the stream is drained: the next words repeat
                // the expected stream from the given line.
                OP_STREAM:
                    stream_index = int'(op[31:0]);
                default:
                    fail($sformatf("unknown op %016h", op));
            endcase
        end
        fail("no end in the stimulus");
    endtask

    // Run report
    task automatic finish_run();
        real per_word;
        $display("FIGURE cycles %0d", cycle);
`ifdef BENCH_RTL_PROBES
        if (release_margin >= 0)
            $display("FIGURE release_margin_cycles %0d", release_margin);
`endif
        if (span_start >= 0 && span_end > span_start) begin
            per_word = words_received == 0 ? 1.0e9 : real'(span_end - span_start) / real'(words_received);
            $display("FIGURE cycles_per_word %0.4f", per_word);
            if (per_word > 4.0)
                fail($sformatf("%0.4f input cycles per streamed word, above 4", per_word));
        end
        $display("%s: %0d words checked, %0d clk cycles", test_name, words_received, cycle);
        if (errors != 0) begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "tethys_demux_tb: %s failed", test_name);
        end
        $display("BENCH PASS");
        $finish;
    endtask

    function automatic logic file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_case();
        string directory;
        directory = {`CASE_DIR, test_name, "/"};
        if (!file_exists({directory, "stim.hex"}) || !file_exists({directory, "ring.hex"})
                || !file_exists({directory, "stream.hex"}) || !file_exists({`CASE_DIR, "samples.hex"})) begin
            $display("BENCH FAIL: no case files for test '%s' in %s", test_name, directory);
            $fatal(1, "tethys_demux_tb: missing case");
        end
        for (int index = 0; index < 1024; index++)
            ops[index] = 64'd0;
        for (int index = 0; index < STREAM_LINES; index++)
            expected[index] = {STREAM_END, 64'd0};
        $readmemh({directory, "stim.hex"}, ops);
        $readmemh({directory, "ring.hex"}, ring_entries);
        $readmemh({directory, "stream.hex"}, expected);
        if (file_exists({directory, "samples.hex"}))
            $readmemh({directory, "samples.hex"}, samples);
        else
            $readmemh({`CASE_DIR, "samples.hex"}, samples);
    endtask

    // Main sequence
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME");
            $fatal(1, "tethys_demux_tb: no test");
        end
        verbose = $test$plusargs("verbose");
        load_case();
        for (int index = 0; index < 2048; index++) begin
            scratch_value[index] = 32'd0;
            scratch_other[index] = 32'd0;
            scratch_either[index] = 1'b0;
            scratch_used[index] = 1'b0;
        end

        // Both resets from time 0, so that no output is judged before they
        // act. A short release first gives the synchronized resets a falling
        // edge even where they start at 0, because a clock-gated register
        // with an asynchronous reset only sees that edge.
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rst_fall_time = $realtime;
        repeat (4) @(posedge ring_clk);
        checking = 1'b1;
        ring_monitor_on = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        run_ops();
        wait_background();

        // Nothing more may arrive
        ready_period = 1;
        ready_count = 0;
        idle_cycles(300);
        if (expected[stream_index][67:64] != STREAM_END)
            fail($sformatf("stream ended after %0d words, more were expected", words_received));
        finish_run();
    end

    // A long run restarts the watchdog at each of its steps (mark 4)
    initial begin
        while ($realtime < watchdog_at)
            #(watchdog_at - $realtime);
        fail("watchdog: the run did not finish");
        finish_run();
    end

endmodule
