// Reset and ring-protocol sequences of the testbench

    localparam int ACTION_CORE_TRAFFIC = 1;
    localparam int ACTION_CORE_PROFILE = 2;
    localparam int ACTION_CORE_FIRST = 3;
    localparam int ACTION_TEST_MODE = 4;
    localparam int ACTION_RING_SWEEP = 11;
    localparam int ACTION_RING_VERIFY = 12;
    localparam int ACTION_RING_RESET_READ = 13;
    localparam int ACTION_STREAM_READ = 14;
    localparam int ACTION_WRITE_AT_STROBE = 15;
    localparam int ACTION_WRITE_BEFORE_STROBE = 16;
    localparam int ACTION_RING_RESET_END = 17;
    localparam int ACTION_RING_PROTOCOL = 20;

    logic action_traffic = 1'b0;
    logic action_drives_cycles = 1'b0;
    logic segment_skipped = 1'b0;
    int   traffic_receiver = 0;

    // Expected profile words of the scratch channels, and the second value
    // that a write cut by a reset may leave
    logic [31:0] scratch_value [0:2047];
    logic [31:0] scratch_other [0:2047];
    logic        scratch_either [0:2047];
    logic        scratch_used [0:2047];

    function automatic logic [15:0] profile_address(input int channel, input int m);
        return PROFILE + 16'(128 * channel + m);
    endfunction

    // Values that gen_cases.py writes before the sequences start
    function automatic logic [31:0] scratch_initial(input int channel, input int m);
        return 32'h5CA0_0000 + 32'(256 * channel + m);
    endfunction

    function automatic void scratch_set(input int channel, input int m, input logic [31:0] value);
        scratch_value[128 * channel + m] = value;
        scratch_either[128 * channel + m] = 1'b0;
        scratch_used[128 * channel + m] = 1'b1;
    endfunction

    function automatic void scratch_cut(input int channel, input int m, input logic [31:0] value);
        scratch_other[128 * channel + m] = value;
        scratch_either[128 * channel + m] = 1'b1;
    endfunction

    task automatic scratch_check(input int channel, input int m);
        logic [31:0] value;
        int index;
        index = 128 * channel + m;
        read_word(profile_address(channel, m), value);
        if (scratch_either[index])
            note($sformatf("profile %0d:%0d after a cut write: %08h (old %08h, new %08h)", channel, m, value,
                           scratch_value[index], scratch_other[index]));
        if (value !== scratch_value[index] && !(scratch_either[index] && value === scratch_other[index]))
            fail($sformatf("profile %0d:%0d holds %08h, expected %08h%s", channel, m, value, scratch_value[index],
                           scratch_either[index] ? $sformatf(" or %08h", scratch_other[index]) : ""));
        scratch_set(channel, m, value);
    endtask

    task automatic scratch_check_all(input int channel);
        for (int m = 0; m < 128; m++)
            if (scratch_used[128 * channel + m])
                scratch_check(channel, m);
    endtask

    function automatic real edge_time(input longint number);
        return RING_PERIOD / 2.0 + RING_PERIOD * real'(number - 1);
    endfunction

    task automatic wait_until(input real at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    task automatic wait_ring_edges(input int count);
        repeat (count) @(negedge ring_clk);
    endtask

    task automatic core_reset_fall();
        rst_n = 1'b0;
        rst_fall_time = $realtime;
        note("rst_n falls");
        read_known = 1'b0;
    endtask

    // The first ring edge after the core is ready again, three clk and two
    // ring cycles after rst_n rises
    function automatic longint first_ready_edge();
        real ready_at;
        longint number;
        ready_at = rst_rise_time + 3.0 * clk_period + 2.0 * RING_PERIOD;
        number = 1;
        while (edge_time(number) <= ready_at)
            number++;
        return number;
    endfunction

    task automatic core_reset_rise();
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        note($sformatf("rst_n rises, %0d words so far", words_received));
        if (!segment_skipped) begin
            skip_segment();
            segment_skipped = 1'b1;
        end
    endtask

    // rst_n low from `at` for `cycles` clk cycles, released at a falling clk edge
    task automatic core_reset_pulse(input real at, input int cycles);
        wait_until(at);
        core_reset_fall();
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        core_reset_rise();
    endtask

    task automatic ring_reset_fall();
        ring_rst_n = 1'b0;
        note("ring_rst_n falls");
    endtask

    task automatic ring_reset_rise();
        ring_rst_n = 1'b1;
        note("ring_rst_n rises");
    endtask

    // Write frames back to back from edge `first` until two are accepted
    // after the core reset that falls at `fall_at`
    task automatic frames_through_reset(input int round, input longint first, input real fall_at,
                                        input logic in_flight);
        logic [31:0] value;
        logic [63:0] returned;
        logic [7:0] forwarded;
        longint start;
        real frame_at;
        real ready_at;
        int word;
        int accepted_after;
        logic accepted;

        word = 4;
        accepted_after = 0;
        ring_next_any = later(ring_next_any, first);
        for (int frame = 0; frame < 40 && accepted_after < 2; frame++) begin
            value = {8'hD0, 8'(round), 4'(frame % 16), 12'(word)};
            ring_send(frame_bytes(1'b0, 1'b0, NODE, profile_address(15, word), value), 7, ring_next_any,
                      start, returned, forwarded);
            frame_at = edge_time(start);
            accepted = forwarded[0] && returned[62];
            note($sformatf("core reset %0d: frame at %0.1f ns %s", round, frame_at,
                           accepted ? "accepted" : "refused"));

            // A pending access may hold the node for one more handshake
            ready_at = rst_rise_time + 3.0 * clk_period + (in_flight ? 16.0 : 3.0) * RING_PERIOD;
            if (accepted) begin
                ring_next_node = start + 17;
                if (frame_at < fall_at)
                    scratch_cut(15, word, value);
                else if (rst_n && rst_rise_time > fall_at && frame_at > rst_rise_time) begin
                    scratch_set(15, word, value);
                    accepted_after++;
                end else
                    fail($sformatf("write frame at %0.3f ns accepted during the core reset", frame_at));
                word = word == 15 ? 4 : word + 1;
            end else if (rst_n && rst_rise_time > fall_at && accepted_after == 0 && frame_at >= ready_at)
                fail($sformatf("frame %0.3f ns after rst_n rose still refused", frame_at - rst_rise_time));
        end
        if (accepted_after < 2)
            fail("the node did not accept frames again after the core reset");
    endtask

    // rst_n in mid-traffic: a read in flight (R9), then frames for this node
    // in every ring cycle around the falling edge (R8)
    task automatic action_core_traffic();
        logic [31:0] buffer;
        longint first;
        real fall_at;

        for (int m = 0; m < 16; m++)
            scratch_set(15, m, scratch_initial(15, m));
        action_traffic = 1'b1;

        for (int iteration = 0; iteration < 5; iteration++) begin
            // Buffer holds ID, then a read of a known word is cut by the reset
            ring_read_check(16'h0000, ID_VALUE, 32'hFFFF_FFFF);
            ring_read_check(profile_address(15, 3), 32'd0, 32'd0);
            fall_at = edge_time(ring_next_node - 17 + 7 + 2 * iteration) - 12.0 + 3.1 * iteration;
            fork
                core_reset_pulse(fall_at, 4 + iteration);
            join_none
            frames_through_reset(iteration, ring_next_any, fall_at, 1'b1);

            wait_ring_edges(20);
            ring_access(1'b1, 16'h0000, 32'd0, 1'b0, buffer);
            note($sformatf("core reset %0d: read buffer %08h", iteration, buffer));
            if (buffer !== ID_VALUE && buffer !== scratch_initial(15, 3))
                fail($sformatf("read buffer holds %08h after a read cut by the core reset", buffer));
            read_pending = 1'b1;
            read_known = 1'b1;
            read_address = 16'h0000;
            read_expect = ID_VALUE;
            read_mask = 32'hFFFF_FFFF;
        end

        // With nothing pending, byte 0 of a frame lands `shift` edges after
        // the fall; the monitor fails any frame accepted in the reset.
        for (int shift = -2; shift <= 5; shift++) begin
            wait_ring_edges(25);
            first = ring_edges + 12;
            fall_at = edge_time(first - shift) + 3.0;
            fork
                core_reset_pulse(fall_at, 30);
            join_none
            frames_through_reset(8 + shift, first, fall_at, 1'b0);
        end
        action_traffic = 1'b0;
        for (int m = 4; m < 16; m++)
            scratch_check(15, m);
    endtask

    // rst_n during a profile write: the word holds the old or the new value,
    // and its neighbours are untouched (second review, case 5)
    task automatic action_core_profile();
        int target;
        logic [31:0] value;
        longint start;
        for (int round = 0; round < 8; round++) begin
            target = 40 + 5 * round;
            scratch_set(15, target, scratch_initial(15, target));
            scratch_set(15, target ^ 1, scratch_initial(15, target ^ 1));
            scratch_set(15, target - 1, scratch_initial(15, target - 1));
            scratch_set(15, target + 2, scratch_initial(15, target + 2));
            scratch_set(14, target, scratch_initial(14, target));
            scratch_set(7, target, scratch_initial(7, target));
        end

        // The core takes the write within a few clk cycles of the frame's
        // end, so the fall steps through that window in 12 ns steps.
        for (int round = 0; round < 8; round++) begin
            target = 40 + 5 * round;
            value = {8'hE5, 8'(round), 16'(~target)};
            ring_write(profile_address(15, target), value, 1'b0);
            start = ring_next_node - 17;
            scratch_cut(15, target, value);
            core_reset_pulse(edge_time(start + 7) - 7.0 + 12.0 * round, 3 + round);
            wait_ring_edges(6);
            scratch_check(15, target);
            scratch_check(15, target ^ 1);
            scratch_check(15, target - 1);
            scratch_check(15, target + 2);
            scratch_check(14, target);
            scratch_check(7, target);
        end
    endtask

    // A sample, a strobe and a ring access right after rst_n rises
    task automatic action_core_first();
        logic [31:0] value;
        longint first_edge;
        logic [63:0] returned;
        logic [7:0] forwarded;
        longint start;

        for (int iteration = 0; iteration < 2; iteration++) begin
            wait_ring_edges(24);
            action_drives_cycles = 1'b1;
            @(posedge clk);
            #(clk_period / 4.0);
            core_reset_fall();
            idle_cycles(4);
            @(posedge clk);
            #(clk_period / 4.0);
            core_reset_rise();

            // The strobe falls in a cycle that the core must ignore
            smp_valid = 1'b1;
            smp_rx = 2'd0;
            {smp_q, smp_i} = noise_sample();
            chirp_start = iteration == 0;
            m_axis_tready = ready_now();
            ready_count++;
            fork
                begin
                    next_cycle(1'b1, 2'd1, noise_sample(), iteration == 1);
                    for (int count = 0; count < 6; count++)
                        next_cycle(1'b1, 2'(count), noise_sample(), 1'b0);
                    idle_cycles(1);
                    action_drives_cycles = 1'b0;
                end
            join_none

            first_edge = first_ready_edge();
            if (iteration == 0) begin
                ring_send(frame_bytes(1'b0, 1'b0, NODE, OFFSET_STEP + 1, 32'h00AB_CDEF), 7, first_edge + 1,
                          start, returned, forwarded);
                if (!(forwarded[0] && returned[62]))
                    fail($sformatf("frame at %0.3f ns refused, %0.3f ns after the core reset ended",
                                   edge_time(start), edge_time(start) - rst_rise_time));
                ring_next_node = start + 17;
            end else
                ring_write(OFFSET_STEP + 1, 32'h00AB_CDEF, 1'b0);
            read_word(OFFSET_STEP + 1, value);
            if (value !== 32'h00AB_CDEF)
                fail($sformatf("write right after the core reset read back as %08h", value));
            ring_write(OFFSET_STEP + 1, 32'd0, 1'b0);
            while (action_drives_cycles)
                @(negedge ring_clk);
        end
    endtask

    // Scan capture mode (scan_en stays low): both reset pins pass the
    // synchronizers, and rst_n falls while a record streams
    task automatic action_test_mode();
        wait_ring_edges(1);
        test_mode = 1'b1;
        note("test_mode rises");
        wait_ring_edges(1);
        if (m_axis_tvalid !== 1'b1)
            fail("no word on the stream when rst_n falls in test mode");
        core_reset_fall();
        ring_reset_fall();
        wait_ring_edges(4);
        @(negedge clk);
        core_reset_rise();
        @(negedge ring_clk);
        ring_reset_rise();
        wait_ring_edges(2);
    endtask

    // Ring resets while the datapath streams: release at every byte of a
    // frame (R7), assertion while forwarding (case 6), and an access in the
    // first cycles after the release
    task automatic action_ring_sweep();
        logic [63:0] returned;
        logic [7:0] forwarded;
        longint start;
        longint planned;
        logic [31:0] value;
        int m;

        for (int index = 0; index <= 12; index++)
            scratch_set(14, index, scratch_initial(14, index));
        scratch_set(14, 16, scratch_initial(14, 16));
        for (int index = 0; index < 6; index++)
            scratch_set(14, 40 + index, scratch_initial(14, 40 + index));

        for (int shift = -4; shift <= 8; shift++) begin
            m = shift + 4;
            wait_ring_edges(4);
            ring_reset_fall();
            planned = ring_edges + 9;
            fork
                begin
                    wait_until(edge_time(planned + shift) - 9.0);
                    ring_reset_rise();
                end
            join_none
            value = {8'hF0, 8'(m), 16'hA55A};
            ring_send(frame_bytes(1'b0, 1'b0, NODE, profile_address(14, m), value), 7, planned,
                      start, returned, forwarded);
            note($sformatf("ring release at byte %0d: forwarded %02h, %s", shift, forwarded,
                           forwarded[0] && returned[62] ? "accepted" : "not accepted"));
            if (forwarded[0] && returned[62]) begin
                ring_next_node = start + 17;
                scratch_set(14, m, value);
                if (shift >= 0)
                    fail($sformatf("frame taken although ring_rst_n rose after its byte %0d", shift));
            end else if (forwarded != 8'd0 && shift >= 0)
                fail($sformatf("part of a frame forwarded after ring_rst_n rose at byte %0d", shift));
            else if (shift <= -3)
                fail($sformatf("frame refused %0d bytes after ring_rst_n rose", -shift));

            // The next frame, once the node is out of reset and has seen an idle byte
            value = {8'hF1, 8'(m), 16'h0F0F};
            ring_next_any = later(ring_next_any, planned + shift + 4);
            ring_write(profile_address(14, 16), value, 1'b1);
            scratch_set(14, 16, value);
        end

        // Assertion while a frame for another node passes
        for (int position = 0; position < 8; position++) begin
            wait_ring_edges(3);
            planned = ring_edges + 3;
            fork
                begin
                    wait_until(edge_time(planned + position) - 15.0 + 10.0 * (position % 4));
                    ring_reset_fall();
                end
            join_none
            ring_send(frame_bytes(1'b0, 1'b0, 6'd5, START_PHASE, 32'hC3A5_5A3C), 7, planned,
                      start, returned, forwarded);
            note($sformatf("ring reset in byte %0d of a passing frame: forwarded %02h", position, forwarded));
            wait_ring_edges(4);
            ring_reset_rise();
        end

        // An access as soon as the node can take one
        for (int delay = 1; delay <= 6; delay++) begin
            m = 39 + delay;
            wait_ring_edges(3);
            ring_reset_fall();
            wait_ring_edges(4);
            planned = ring_edges + 1;
            wait_until(edge_time(planned) - 20.0);
            ring_reset_rise();
            value = {8'hF2, 8'(delay), 16'h3C3C};
            ring_send(frame_bytes(1'b0, 1'b0, NODE, profile_address(14, m), value), 7, planned + delay,
                      start, returned, forwarded);
            note($sformatf("frame %0d cycles after the ring release: forwarded %02h, %s", delay, forwarded,
                           forwarded[0] && returned[62] ? "accepted" : "not accepted"));
            if (forwarded[0] && returned[62])
                ring_next_node = start + 17;
            else if (delay >= 3)
                fail($sformatf("frame refused %0d ring cycles after ring_rst_n rose", delay));
            else
                ring_write(profile_address(14, m), value, 1'b0);
            scratch_set(14, m, value);
        end
    endtask

    task automatic entry_read(input int index);
        logic [83:0] entry;
        entry = ring_entries[index];
        if (entry[83:80] != RING_READ)
            fail($sformatf("action expects a read at ring entry %0d", index));
        ring_read_check(entry[79:64], entry[63:32], entry[31:0]);
    endtask

    // ring_rst_n alone while the datapath runs, then the read of ring entry
    // `entry` in the first frame that the node must take
    task automatic action_ring_reset_read(input int entry);
        longint planned;
        wait_ring_edges(2);
        ring_reset_fall();
        wait_ring_edges(4);
        planned = ring_edges + 1;
        wait_until(edge_time(planned) - 20.0);
        ring_reset_rise();
        ring_next_any = later(ring_next_any, planned + 3);
        read_known = 1'b0;
        entry_read(entry);
        if (ring_next_node != planned + 3 + 17)
            fail($sformatf("read after the ring reset taken at edge %0d, expected %0d", ring_next_node - 17,
                           planned + 3));
        ring_flush();
    endtask

    // Clock cycles from the edge that takes receiver 3's sample of the last
    // vector, with receivers 0 to 2 in the three cycles before, to the edge
    // at which the record writer registers the write of that vector's band 0
    // sample, and from there to the rise of m_axis_tvalid (bands 1 to 3, then
    // the streamer)
    localparam int LAST_VECTOR_WRITE = 31;
    localparam int WRITE_TO_FIRST_WORD = 10;

    // The chirp's last vector, and the read of ring entry `entry`, which the
    // register file takes at the edge at which the macro stores receiver 3's
    // band 0 sample. The register file takes a read at the third clk edge
    // after the ring edge that ends its frame, so the vector is timed to the
    // frame, and the first word of the stream confirms the timing.
    task automatic action_stream_read(input int entry);
        logic [83:0] read_entry;
        logic [31:0] value;
        logic clear;
        real start_time;
        real period;
        real offset;
        real offered;
        longint frame;
        longint capture;
        longint first_word;
        int idle;

        read_entry = ring_entries[entry];
        if (read_entry[83:80] != RING_READ)
            fail($sformatf("action expects a read at ring entry %0d", entry));

        // Clock edges counted from here
        action_drives_cycles = 1'b1;
        @(posedge clk);
        start_time = $realtime;
        @(posedge clk);
        period = $realtime - start_time;
        start_time = $realtime;

        // A frame whose last edge is clear of every clk edge
        frame = later(later(ring_next_any, ring_next_node), ring_edges + 3);
        clear = 1'b0;
        for (int tries = 0; tries < 10 && !clear; tries++) begin
            offset = (edge_time(frame + 7) - start_time) / period;
            clear = (offset - $floor(offset)) * period >= 1.0 && ($floor(offset) + 1.0 - offset) * period >= 1.0;
            if (!clear)
                frame++;
        end
        if (!clear)
            fail("no ring edge clear of the clk edges for the SATURATION read");

        // A cycle driven after edge n is taken at edge n + 1, and receiver 3's
        // sample must be taken LAST_VECTOR_WRITE + 1 edges before the read.
        capture = longint'($floor(offset)) + 3;
        idle = int'(capture - LAST_VECTOR_WRITE) - 6;
        if (idle < 0)
            fail("no time to drive the last vector before the SATURATION read");

        fork
            begin
                idle_cycles(idle);
                for (int receiver = 0; receiver < 4; receiver++)
                    next_cycle(1'b1, 2'(receiver), pool_sample(receiver), 1'b0);
                idle_cycles(1);
                action_drives_cycles = 1'b0;
            end
        join_none

        // The frame ends about ten cycles before the first word
        ring_next_any = frame;
        ring_read_check(read_entry[79:64], 32'd0, 32'd0);
        if (ring_next_node != frame + 17)
            fail($sformatf("SATURATION read refused at ring edge %0d", frame));
        if (m_axis_tvalid !== 1'b0)
            fail("the stream offered a word before the SATURATION read was taken");
        else
            @(posedge m_axis_tvalid);
        offered = $realtime;
        ring_access(1'b1, 16'h0000, 32'd0, 1'b0, value);
        read_address = 16'h0000;
        read_expect = ID_VALUE;
        read_mask = 32'hFFFF_FFFF;

        first_word = longint'($floor((offered - start_time) / period + 0.5));
        if (first_word - capture != WRITE_TO_FIRST_WORD - 1)
            fail($sformatf("SATURATION read taken %0d cycles before the first word, expected %0d",
                           first_word - capture, WRITE_TO_FIRST_WORD - 1));
        if (((value ^ read_entry[63:32]) & read_entry[31:0]) != 32'd0)
            fail($sformatf("saturation flag later than the write of its band sample: SATURATION read %08h, expected %08h",
                           value, read_entry[63:32]));
        $display("stream read: SATURATION taken %0d clk cycles before the first word was offered", first_word - capture);
        while (action_drives_cycles)
            @(posedge clk);
        ring_flush();
    endtask

`ifdef BENCH_RTL_PROBES
    // Core cycles of the last register write and of the last strobe inside
    // the block, for the strobe writes below
    longint probe_write_cycle = -1;
    longint probe_strobe_cycle = -1;

    always @(negedge clk) begin
        if (dut.u_regs.register_write === 1'b1)
            probe_write_cycle = cycle;
        if (dut.u_chirp_ctrl.strobe === 1'b1)
            probe_strobe_cycle = cycle;
    end
`endif

    // The register write of ring entry `entry`, taken by the register file
    // in the strobe's own core cycle or, with `ahead` 1, in the cycle before,
    // and the strobe, driven here. The write is taken at the third clk edge
    // after the ring edge that ends its frame, as a read is, and the block
    // acts on chirp_start one cycle after the edge that takes it.
    task automatic action_strobe_write(input int entry, input int ahead);
        logic [83:0] write_entry;
        logic [63:0] returned;
        logic [7:0] forwarded;
        logic clear;
        real start_time;
        real period;
        real offset;
        longint frame;
        longint start;
        longint taken;
        int idle;

        write_entry = ring_entries[entry];
        if (write_entry[83:80] != RING_WRITE)
            fail($sformatf("action expects a write at ring entry %0d", entry));
`ifdef BENCH_RTL_PROBES
        probe_write_cycle = -1;
        probe_strobe_cycle = -1;
`endif

        // Clock edges counted from here
        action_drives_cycles = 1'b1;
        @(posedge clk);
        start_time = $realtime;
        @(posedge clk);
        period = $realtime - start_time;
        start_time = $realtime;

        // A frame that the node must take, whose last edge is clear of every clk edge
        frame = later(later(ring_next_any, ring_next_node), later(ring_edges + 3, first_ready_edge() + 1));
        clear = 1'b0;
        for (int tries = 0; tries < 10 && !clear; tries++) begin
            offset = (edge_time(frame + 7) - start_time) / period;
            clear = (offset - $floor(offset)) * period >= 1.0 && ($floor(offset) + 1.0 - offset) * period >= 1.0;
            if (!clear)
                frame++;
        end
        if (!clear)
            fail("no ring edge clear of the clk edges for the strobe write");

        // A cycle driven after edge n is taken at edge n + 1
        taken = longint'($floor(offset)) + 3;
        idle = int'(taken) - 3 + ahead;
        fork
            begin
                idle_cycles(idle);
                next_cycle(1'b0, 2'd0, 24'd0, 1'b1);
                idle_cycles(2);
                action_drives_cycles = 1'b0;
            end
        join_none

        ring_send(frame_bytes(1'b0, 1'b0, NODE, write_entry[79:64], write_entry[63:32]), 7, frame,
                  start, returned, forwarded);
        if (start != frame || !(forwarded[0] && returned[62]))
            fail($sformatf("write of %04h at ring edge %0d refused", write_entry[79:64], frame));
        ring_next_node = start + 17;
        ring_settle_edge = start + 23;
        while (action_drives_cycles)
            @(posedge clk);

`ifdef BENCH_RTL_PROBES
        if (probe_write_cycle < 0 || probe_strobe_cycle - probe_write_cycle != ahead)
            fail($sformatf("write of %04h taken in core cycle %0d and the strobe in %0d, expected %s",
                           write_entry[79:64], probe_write_cycle, probe_strobe_cycle,
                           ahead == 0 ? "the same cycle" : "the write one cycle ahead"));
`endif
    endtask

    // A frame for this node whose end comes near a ring reset. ring_rst_n
    // falls `offset` ring cycles after the edge that takes the first idle
    // byte after the frame (before it where negative) and stays low for
    // `low` cycles. The frame must be performed when that edge is at most the
    // second edge after the fall, because the reset acts at the second edge.
    // Only the bytes taken up to that edge are forwarded, the data bytes of a
    // read with the previous read's result.
    task automatic frame_at_ring_reset(input logic read, input logic [15:0] address, input logic [31:0] data,
                                       input real offset, input int low, input logic [31:0] buffer,
                                       output logic performed, output string label);
        logic [63:0] returned;
        logic [7:0] forwarded;
        logic [7:0] expect_forwarded;
        logic [31:0] expect_data;
        longint frame;
        longint frame_end;
        longint first_after;
        longint release_edge;
        longint start;
        real fall_at;
        string kind;

        frame = later(later(ring_next_any, ring_next_node), ring_edges + 3);
        frame_end = frame + 7;
        fall_at = edge_time(frame_end) + offset * RING_PERIOD;
        first_after = ring_edges;
        while (edge_time(first_after) <= fall_at)
            first_after++;
        release_edge = first_after;
        while (edge_time(release_edge) <= fall_at + low * RING_PERIOD)
            release_edge++;
        performed = frame_end <= first_after + 1;
        expect_forwarded = 8'd0;
        for (int position = 0; position < 7; position++)
            expect_forwarded[position] = frame + position <= first_after + 1;
        expect_data = read ? buffer : data;
        kind = "write";
        if (read)
            kind = "read";
        if (offset < 0.0)
            label = $sformatf("%0.3f ring cycles before", -offset);
        else
            label = $sformatf("%0.3f ring cycles after", offset);
        label = $sformatf("%s of %04h with ring_rst_n falling %s the frame's end (clk %0.3f ns)",
                          kind, address, label, clk_period);

        fork
            begin
                wait_until(fall_at);
                ring_reset_fall();
                wait_until(fall_at + low * RING_PERIOD);
                ring_reset_rise();
            end
        join_none
        ring_send(frame_bytes(read, 1'b0, NODE, address, data), 7, frame, start, returned, forwarded);
        note($sformatf("%s: forwarded %02h, %s", label, forwarded, performed ? "performed" : "cut"));
        if (start != frame || !(forwarded[0] && returned[62])) begin
            fail($sformatf("%s: frame not taken at ring edge %0d", label, frame));
            performed = 1'b0;
        end
        if (forwarded[6:0] !== expect_forwarded[6:0])
            fail($sformatf("%s: bytes forwarded %02h, expected %02h", label, forwarded[6:0], expect_forwarded[6:0]));
        for (int position = 3; position < 7; position++)
            if (forwarded[position] && returned[63 - 8 * position -: 8] !== expect_data[55 - 8 * position -: 8])
                fail($sformatf("%s: data byte %0d forwarded as %02h, expected %02h", label, position,
                               returned[63 - 8 * position -: 8], expect_data[55 - 8 * position -: 8]));

        // The node takes frames again once ring_in_frame has been low for a byte
        ring_next_node = start + 17;
        ring_next_any = later(ring_next_any, release_edge + 3);
    endtask

    // Reads and writes of one word pair, each with a ring reset near the
    // frame's end, from 3.9 ring cycles before it to 2.1 after, in eighths of
    // a ring cycle. A frame performed by the rule must show in the next read,
    // and a cut one must leave the read buffer or the register as it was.
    task automatic ring_reset_sweep(input logic [15:0] first, input logic [31:0] mask, output int performed_count,
                                    output int cut_count);
        logic [15:0] second;
        logic [31:0] first_value;
        logic [31:0] second_value;
        logic [31:0] value;
        logic [31:0] result;
        logic performed;
        string label;
        real offset;
        int point;

        second = first + 16'd1;
        first_value = 32'h0000_1234;
        second_value = 32'h0000_5678;
        performed_count = 0;
        cut_count = 0;
        ring_write(first, first_value, 1'b0);
        ring_write(second, second_value, 1'b0);
        ring_flush();

        // Reads: the read of `second` returns its result in the next read, or
        // `first`'s result where it was cut.
        for (int step = -32; step <= 16; step++) begin
            offset = 0.1 + step / 8.0;
            point = step + 32;
            ring_read_check(first, first_value, 32'hFFFF_FFFF);
            frame_at_ring_reset(1'b1, second, 32'hC3C3_C3C3, offset, 3 + point % 3, first_value, performed, label);
            ring_access(1'b1, 16'h0000, 32'd0, 1'b0, result);
            value = performed ? second_value : first_value;
            if (result !== value)
                fail($sformatf("%s: the next read returned %08h, expected %08h", label, result, value));
            read_pending = 1'b1;
            read_known = 1'b1;
            read_address = 16'h0000;
            read_expect = ID_VALUE;
            read_mask = 32'hFFFF_FFFF;
            if (performed)
                performed_count++;
            else
                cut_count++;
        end

        // Writes: a value of its own for each point, read back afterwards
        for (int step = -32; step <= 16; step++) begin
            offset = 0.1 + step / 8.0;
            point = step + 32;
            value = (32'h9A00_0000 | 32'(point) << 8 | 32'(point)) & mask;
            frame_at_ring_reset(1'b0, second, value, offset, 3 + point % 3, 32'd0, performed, label);
            if (performed)
                second_value = value;
            ring_read_check(second, 32'd0, 32'd0);
            ring_access(1'b1, 16'h0000, 32'd0, 1'b0, result);
            if (result !== second_value)
                fail($sformatf("%s: %04h reads back %08h, expected %08h", label, second, result, second_value));
            read_address = 16'h0000;
            read_expect = ID_VALUE;
            read_mask = 32'hFFFF_FFFF;
            if (performed)
                performed_count++;
            else
                cut_count++;
        end
        ring_flush();
    endtask

    // Both word kinds at both core clock periods, with the datapath idle.
    // The period changes at a clk edge.
    task automatic action_ring_reset_end();
        real periods [2] = '{8.333, 7.143};
        real original;
        int performed;
        int cut;

        original = clk_period;
        foreach (periods[index]) begin
            @(posedge clk);
            clk_period = periods[index];
            ring_reset_sweep(16'h0100, 32'h0000_FFFF, performed, cut);
            $display("ring_reset_end: coefficients at clk %0.3f ns, %0d frames performed and %0d cut", clk_period,
                     performed, cut);
            ring_reset_sweep(PROFILE, 32'hFFFF_FFFF, performed, cut);
            $display("ring_reset_end: profiles at clk %0.3f ns, %0d frames performed and %0d cut", clk_period,
                     performed, cut);
        end
        @(posedge clk);
        clk_period = original;
    endtask

    // Frames that a ring entry cannot express
    task automatic action_ring_protocol();
        logic [63:0] returned;
        logic [7:0] forwarded;
        logic [31:0] original;
        logic [31:0] value;
        longint start;
        logic [5:0] nodes [10];

        read_word(RX_ENABLE, original);

        // Accept bit already set: forwarded as it is and not performed
        ring_send(frame_bytes(1'b0, 1'b1, NODE, RX_ENABLE, 32'h5), 7, later(ring_next_any, ring_next_node),
                  start, returned, forwarded);
        ring_send(frame_bytes(1'b1, 1'b1, NODE, RX_ENABLE, 32'h1234_5678), 7, ring_next_any,
                  start, returned, forwarded);
        if (returned[39:8] !== 32'h1234_5678)
            fail("read frame with the accept bit set came back changed");

        // Frames for other nodes, back to back
        nodes = '{6'd0, 6'd2, 6'd63, NODE ^ 6'd1, NODE ^ 6'd2, NODE ^ 6'd4, NODE ^ 6'd8, NODE ^ 6'd16,
                  NODE ^ 6'd32, 6'd5};
        for (int index = 0; index < 10; index++) begin
            ring_send(frame_bytes(index % 2 == 1, 1'b0, nodes[index], RX_ENABLE, 32'h6 + 32'(index)), 7,
                      ring_next_any, start, returned, forwarded);
            if (forwarded != 8'h7F)
                fail($sformatf("frame for node %0d not forwarded whole", nodes[index]));
        end

        // Six and eight bytes: dropped, even if the accept bit went out
        ring_send(frame_bytes(1'b0, 1'b0, NODE, RX_ENABLE, 32'h3), 6, later(ring_next_any, ring_next_node),
                  start, returned, forwarded);
        ring_next_node = start + 17;
        ring_send(frame_bytes(1'b0, 1'b0, NODE, RX_ENABLE, 32'hC) | 64'h55, 8, later(ring_next_any, ring_next_node),
                  start, returned, forwarded);
        ring_next_node = start + 17;
        read_word(RX_ENABLE, value);
        if (value !== original)
            fail($sformatf("RX_ENABLE changed to %08h by a frame that had to be ignored", value));

        // A frame one idle byte behind an accepted one is refused and not performed
        ring_write(OFFSET_STEP + 3, 32'h0012_3456, 1'b0);
        ring_send(frame_bytes(1'b0, 1'b0, NODE, OFFSET_STEP + 3, 32'h00FE_DCBA), 7, ring_next_any,
                  start, returned, forwarded);
        if (!forwarded[0] || returned[62])
            fail("write frame accepted while the previous access was pending");
        read_word(OFFSET_STEP + 3, value);
        if (value !== 32'h0012_3456)
            fail($sformatf("refused write performed: OFFSET_STEP 3 reads %08h", value));
        ring_write(OFFSET_STEP + 2, 32'h0000_0777, 1'b0);
        ring_send(frame_bytes(1'b1, 1'b0, NODE, OFFSET_STEP + 3, 32'h0BAD_0BAD), 7, ring_next_any,
                  start, returned, forwarded);
        if (!forwarded[0] || returned[62] || returned[39:8] !== 32'h0BAD_0BAD)
            fail("read frame taken while the previous access was pending");
        ring_write(OFFSET_STEP + 3, 32'h00FE_DCBA, 1'b0);
        read_word(OFFSET_STEP + 3, value);
        if (value !== 32'h00FE_DCBA)
            fail($sformatf("resent write lost: OFFSET_STEP 3 reads %08h", value));

        // Four writes back to back, each sent again until it is taken
        for (int band = 0; band < 4; band++) begin
            for (int tries = 0; tries < 100; tries++) begin
                ring_send(frame_bytes(1'b0, 1'b0, NODE, START_PHASE + 16'(band), 32'h0010_0000 * (band + 1)), 7,
                          ring_next_any, start, returned, forwarded);
                if (returned[62])
                    break;
            end
        end
        for (int band = 0; band < 4; band++) begin
            read_word(START_PHASE + 16'(band), value);
            if (value !== 32'h0010_0000 * (band + 1))
                fail($sformatf("START_PHASE %0d reads %08h after back-to-back frames", band, value));
        end
    endtask

    task automatic run_action(input int number, input int entry);
        note($sformatf("action %0d", number));
        // Each core-reset round ends one stream segment
        if (number == ACTION_CORE_TRAFFIC || number == ACTION_CORE_PROFILE || number == ACTION_CORE_FIRST
                || number == ACTION_TEST_MODE) begin
            segment_skipped = 1'b0;
            ready_period = 1;
            ready_count = 0;
        end
        case (number)
            ACTION_CORE_TRAFFIC:
                action_core_traffic();
            ACTION_CORE_PROFILE:
                action_core_profile();
            ACTION_CORE_FIRST:
                action_core_first();
            ACTION_TEST_MODE:
                action_test_mode();
            ACTION_RING_SWEEP:
                action_ring_sweep();
            ACTION_RING_VERIFY:
                scratch_check_all(14);
            ACTION_RING_PROTOCOL:
                action_ring_protocol();
            ACTION_RING_RESET_READ:
                action_ring_reset_read(entry);
            ACTION_STREAM_READ:
                action_stream_read(entry);
            ACTION_WRITE_AT_STROBE:
                action_strobe_write(entry, 0);
            ACTION_WRITE_BEFORE_STROBE:
                action_strobe_write(entry, 1);
            ACTION_RING_RESET_END:
                action_ring_reset_end();
            default:
                fail($sformatf("unknown action %0d", number));
        endcase
    endtask
