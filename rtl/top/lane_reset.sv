// Lane reset retiming

module lane_reset (
    input  wire core_clk,
    input  wire core_reset_n,
    input  wire scan_mode,
    output wire lane_rst_n
);

    reg retime;

    // Assert with the core reset and release on the next clock edge
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            retime <= 1'b0;
        else
            retime <= 1'b1;
    end

    // Keep the lane out of reset while scan shifts
    assign lane_rst_n = retime | scan_mode;

endmodule
