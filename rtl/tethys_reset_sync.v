// Reset synchronizer for both edges
module tethys_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg first_stage;
    reg second_stage;

    // Both edges pass through the two flops, so the reset is asserted as
    // well as released at a clock edge. They have no asynchronous reset.
    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    // Scan test drives the reset from the pin
    assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
