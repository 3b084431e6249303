// Register ring node
//
// Every byte and frame bit goes on to the next node one ring_clk later. On
// byte 0 of a frame for this node we set the accept bit while the core is
// ready and no access is pending, capture the address and data of the
// accepted frame, and raise the request to the core when the frame ends after
// exactly seven bytes. An accepted read frame carries the result of the
// previous read out in its data bytes.
module tethys_ring #(
    parameter [5:0] NODE = 6'd1
) (
    input  wire        ring_clk,
    input  wire        reset_n,
    input  wire        core_reset_n,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_frame,

    input  wire        core_ready,
    input  wire        ring_ack,
    input  wire [31:0] ring_rdata,
    output reg         ring_request,
    output reg         ring_write,
    output reg  [15:0] ring_address,
    output reg  [31:0] ring_wdata
);

    // Crossings from the core
    // The core-ready copy is cleared by the core reset pin itself, so the node
    // refuses frames from the moment rst_n falls and not two cycles later.
    // The request and the acknowledge copy belong to the handshake with the
    // core, so only the core reset clears them: a ring reset never cuts an
    // access that the core may have performed, and its read result still
    // reaches the read buffer.
    wire ready_copy;
    wire ack_sync;

    tethys_sync u_ready_sync (
        .clk     (ring_clk),
        .reset_n (core_reset_n),
        .d       (core_ready),
        .q       (ready_copy)
    );

    tethys_sync u_ack_sync (
        .clk     (ring_clk),
        .reset_n (core_reset_n),
        .d       (ring_ack),
        .q       (ack_sync)
    );

    // Frame position
    reg        aligned;
    reg [2:0]  position;
    reg        accepted;
    reg [31:0] read_buffer;

    wire byte_valid = aligned & ring_in_frame;
    wire header = byte_valid & (position == 3'd0);
    wire addressed = header & (ring_in_data[5:0] == NODE) & ~ring_in_data[6];

    // The previous access is over once its request has fallen, with the read
    // buffer loaded. We do not wait for the acknowledge to fall as well,
    // because that takes at most three more edges, long before this frame can
    // raise its request, and waiting would refuse frames 17 bytes apart after
    // a slow profile access.
    wire accept = addressed & ready_copy & ~ring_request;

    // On byte 1 the forwarded byte 0 decides, so the node performs exactly the
    // frames whose accept bit it sent.
    wire owned = (position == 3'd1) ? accepted & ring_out_data[6] : accepted;

    wire address_byte = byte_valid & owned & (position == 3'd1 || position == 3'd2);
    wire data_byte = byte_valid & owned & (position >= 3'd3 && position <= 3'd6);
    wire frame_end = aligned & ~ring_in_frame & owned & (position == 3'd7);

    always @(posedge ring_clk or negedge reset_n) begin
        if (!reset_n) begin
            aligned <= 1'b0;
            position <= 3'd0;
            accepted <= 1'b0;
        end else begin
            if (!ring_in_frame)
                aligned <= 1'b1;

            if (!byte_valid)
                position <= 3'd0;
            else if (position != 3'd7)
                position <= position + 3'd1;

            // Until byte 1 this only marks a frame for this node. A frame
            // longer than seven bytes, or a core reset, drops it.
            if (!ready_copy || !byte_valid || position == 3'd7)
                accepted <= 1'b0;
            else if (header)
                accepted <= addressed;
            else
                accepted <= owned;
        end
    end

    // Request to the core
    // A frame whose end is seen at the edge at which the ring reset acts
    // still raises the request, and the request is held until the core
    // acknowledges it.
    always @(posedge ring_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            ring_request <= 1'b0;
        else
            ring_request <= ready_copy & ~ack_sync & (ring_request | frame_end);
    end

    // Captured frame
    always @(posedge ring_clk) begin
        if (byte_valid & owned & (position == 3'd1))
            ring_write <= ~ring_out_data[7];

        if (address_byte)
            ring_address <= {ring_address[7:0], ring_in_data};

        if (data_byte & ring_write)
            ring_wdata <= {ring_wdata[23:0], ring_in_data};

        if (ring_request & ack_sync & ready_copy & ~ring_write)
            read_buffer <= ring_rdata;
    end

    // Forwarded byte
    reg [7:0] forward;

    always @(*) begin
        forward = ring_in_data;

        if (header)
            forward[6] = ring_in_data[6] | accept;

        if (data_byte & ~ring_write) begin
            case (position)
                3'd3: forward = read_buffer[31:24];
                3'd4: forward = read_buffer[23:16];
                3'd5: forward = read_buffer[15:8];
                default: forward = read_buffer[7:0];
            endcase
        end
    end

    // Output registers
    // They have no reset of their own. A ring reset clears aligned, which
    // zeroes them at the next ring_clk edge, so the next node never sees them
    // change between its clock edges.
    always @(posedge ring_clk) begin
        ring_out_frame <= byte_valid;
        ring_out_data <= aligned ? forward : 8'd0;
    end

endmodule
