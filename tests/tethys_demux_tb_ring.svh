// Ring master and ring monitor of the testbench

    logic   ring_monitor_on = 1'b0;
    longint ring_edges = 0;
    longint ring_next_any = 0;
    longint ring_next_node = 0;
    longint ring_settle_edge = 0;
    logic   register_write_busy = 1'b0;
    longint ring_reset_edge = -100;
    int     ring_reset_low = 0;
    real    rst_fall_time = 0.0;
    real    rst_rise_time = -1.0e9;

    logic        read_pending = 1'b0;
    logic        read_known = 1'b0;
    logic [15:0] read_address = 16'd0;
    logic [31:0] read_expect = 32'd0;
    logic [31:0] read_mask = 32'd0;

    always @(posedge ring_clk)
        ring_edges <= ring_edges + 1;

    function automatic logic [63:0] frame_bytes(input logic read, input logic accept, input logic [5:0] node,
                                                input logic [15:0] address, input logic [31:0] data);
        return {read, accept, node, address, data, 8'h00};
    endfunction

    function automatic longint later(input longint first, input longint second);
        return first > second ? first : second;
    endfunction

    // Register writes (profiles aside) have reached the core
    function automatic logic ring_settled();
        return !register_write_busy && ring_edges >= ring_settle_edge;
    endfunction

    task automatic ring_drive_point();
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
    endtask

    // One frame of up to eight bytes, sent with byte 0 at edge `earliest` or
    // later; returns what the node forwarded of it.
    task automatic ring_send(input logic [63:0] bytes, input int length, input longint earliest,
                             output longint start, output logic [63:0] returned, output logic [7:0] forwarded);
        returned = 64'd0;
        forwarded = 8'd0;
        ring_drive_point();
        while (ring_edges + 1 < earliest)
            ring_drive_point();
        start = ring_edges + 1;
        for (int position = 0; position <= length; position++) begin
            if (position > 0) begin
                ring_drive_point();
                if (ring_out_frame) begin
                    forwarded[position - 1] = 1'b1;
                    returned[63 - 8 * (position - 1) -: 8] = ring_out_data;
                end
            end
            if (position < length) begin
                ring_in_frame = 1'b1;
                ring_in_data = bytes[63 - 8 * position -: 8];
            end else begin
                ring_in_frame = 1'b0;
                ring_in_data = 8'd0;
            end
        end
        ring_next_any = start + length + 1;
    endtask

    // A frame to this node, sent again until it is accepted
    task automatic ring_access(input logic read, input logic [15:0] address, input logic [31:0] data,
                               input logic strict, output logic [31:0] result);
        longint start;
        logic [63:0] returned;
        logic [7:0] forwarded;
        if (!read && address < PROFILE)
            register_write_busy = 1'b1;
        for (int tries = 0; tries < 100; tries++) begin
            ring_send(frame_bytes(read, 1'b0, NODE, address, data), 7, later(ring_next_any, ring_next_node),
                      start, returned, forwarded);
            if (forwarded[0] && returned[62]) begin
                ring_next_node = start + 17;
                if (!read && address < PROFILE) begin
                    ring_settle_edge = start + 23;
                    register_write_busy = 1'b0;
                end
                result = returned[39:8];
                return;
            end
            if (strict)
                fail($sformatf("frame to %04h refused at edge %0d, where the node had to take it", address, start));
        end
        fail($sformatf("frame to %04h refused 100 times", address));
        register_write_busy = 1'b0;
        result = 32'd0;
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input logic strict);
        logic [31:0] unused;
        ring_access(1'b0, address, data, strict, unused);
    endtask

    // A read returns the result of the previous read, which is checked here
    task automatic ring_read_check(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                   input logic strict = 1'b0);
        logic [31:0] previous;
        ring_access(1'b1, address, 32'd0, strict, previous);
        if (read_pending && read_known && ((previous ^ read_expect) & read_mask) != 32'd0)
            fail($sformatf("register %04h read %08h, expected %08h", read_address, previous, read_expect));
        read_pending = 1'b1;
        read_known = 1'b1;
        read_address = address;
        read_expect = value;
        read_mask = mask;
    endtask

    task automatic ring_flush();
        if (read_pending)
            ring_read_check(16'h0000, ID_VALUE, 32'hFFFF_FFFF);
    endtask

    task automatic read_word(input logic [15:0] address, output logic [31:0] value);
        ring_read_check(address, 32'd0, 32'd0);
        ring_access(1'b1, 16'h0000, 32'd0, 1'b0, value);
        read_address = 16'h0000;
        read_expect = ID_VALUE;
        read_mask = 32'hFFFF_FFFF;
    endtask

    task automatic ring_group(input int first, input int count, input logic strict);
        logic [83:0] entry;
        for (int index = first; index < first + count; index++) begin
            entry = ring_entries[index];
            case (entry[83:80])
                RING_WRITE:
                    ring_write(entry[79:64], entry[63:32], strict);
                RING_READ:
                    ring_read_check(entry[79:64], entry[63:32], entry[31:0], strict);
                default:
                    fail($sformatf("unknown ring entry %021h", entry));
            endcase
        end
        ring_flush();
    endtask

    // Core reset as seen from the ring: from the fall of rst_n until the core
    // is out of reset, no frame may be accepted.
    function automatic logic core_refusing(input real at);
        logic low;
        low = rst_fall_time <= at && (rst_rise_time < rst_fall_time || rst_rise_time > at);
        if (low && rst_fall_time <= at - 0.5)
            return 1'b1;
        return rst_rise_time > rst_fall_time && rst_rise_time <= at && at < rst_rise_time + 3.0 * clk_period;
    endfunction

    // Monitor: every byte leaves one edge after it came in, changed only in
    // the accept bit and in the data of an accepted read.
    logic [8:0] monitor_previous = 9'd0;
    int         monitor_position = -1;
    logic [7:0] monitor_header = 8'd0;
    logic       monitor_started = 1'b0;
    logic       monitor_stopped = 1'b0;
    logic       monitor_accepted = 1'b0;

    task automatic check_forwarded(input logic [8:0] out);
        logic [8:0] in;
        int position;
        logic recent;
        logic may_accept;
        in = monitor_previous;
        position = monitor_position;
        recent = ring_edges - ring_reset_edge <= longint'(position) + 4;

        // The reset reaches the output registers through two synchronizer
        // stages, so the third edge after the pin falls clears them.
        if (ring_reset_low >= 4 && out !== 9'd0) begin
            fail($sformatf("ring output %03h during a ring reset", out));
            return;
        end
        if (position < 0) begin
            if (out !== 9'd0)
                fail($sformatf("ring output %03h while the ring was idle", out));
            return;
        end
        if (out[8] !== 1'b1) begin
            if (out[7:0] !== 8'd0)
                fail($sformatf("ring data %02h without the frame bit", out[7:0]));
            if (!recent)
                fail($sformatf("frame byte %0d (%02h) not forwarded", position, in[7:0]));
            if (monitor_started)
                monitor_stopped = 1'b1;
            return;
        end

        if (position > 0 && (!monitor_started || monitor_stopped)) begin
            fail($sformatf("fragment forwarded from frame byte %0d", position));
            return;
        end
        if (position == 0) begin
            monitor_started = 1'b1;
            may_accept = in[5:0] == NODE && !in[6];
            if (out[7:0] === in[7:0])
                monitor_accepted = 1'b0;
            else if (may_accept && out[7:0] === (in[7:0] | 8'h40)) begin
                monitor_accepted = 1'b1;
                if (core_refusing($realtime - RING_PERIOD / 2.0))
                    fail($sformatf("frame accepted at %0.3f ns while the core was in reset",
                                   $realtime - RING_PERIOD / 2.0));
            end else
                fail($sformatf("header %02h forwarded as %02h", in[7:0], out[7:0]));
        end else if (position >= 3 && position <= 6 && monitor_accepted && monitor_header[7]) begin
            // Read result in place of the data
        end else if (out[7:0] !== in[7:0])
            fail($sformatf("frame byte %0d %02h forwarded as %02h", position, in[7:0], out[7:0]));
    endtask

    // Sampled mid-cycle: the output now is what the node registered from the
    // input seen at the previous falling edge.
    always @(negedge ring_clk) begin
        logic [8:0] now;
        int position;
        if (!ring_rst_n) begin
            ring_reset_edge = ring_edges;
            ring_reset_low++;
        end else
            ring_reset_low = 0;

        if (ring_monitor_on)
            check_forwarded({ring_out_frame, ring_out_data});

        now = {ring_in_frame, ring_in_data};
        position = now[8] ? (monitor_previous[8] ? monitor_position + 1 : 0) : -1;
        if (position == 0) begin
            monitor_header = now[7:0];
            monitor_started = 1'b0;
            monitor_stopped = 1'b0;
            monitor_accepted = 1'b0;
        end
        monitor_previous = now;
        monitor_position = position;
    end
