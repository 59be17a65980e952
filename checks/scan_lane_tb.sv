// Lane scan shift bench

`timescale 1ns / 1ps

module scan_lane_tb;

    logic       core_clk = 0;
    wire  [1:0] scan_in;
    wire  [1:0] scan_out;

    // Shift at 25 MHz
    always #20 core_clk = ~core_clk;

    lane dut (
        .core_clk       (core_clk),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .phy_rx_data    (40'd0),
        .phy_rx_valid   (1'b0),
        .phy_tx_data    (),
        .phy_tx_valid   (),
        .cap_data       (),
        .cap_valid      (),
        .st_req_valid   (),
        .st_req_addr    (),
        .st_req_tag     (),
        .st_rsp_valid   (1'b0),
        .st_rsp_tag     (3'd0),
        .st_rsp_data    (64'd0),
        .desc_req_valid (),
        .desc_req_index (),
        .desc_rsp_valid (1'b0),
        .desc_rsp_data  (64'd0),
        .cfg_valid      (1'b0),
        .cfg_write      (1'b0),
        .cfg_addr       (8'd0),
        .cfg_wdata      (32'd0),
        .cfg_rvalid     (),
        .cfg_rdata      (),
        .evt            ()
    );

    scan_flush #(.CHAINS(2)) flush (
        .clock    (core_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    initial begin
        flush.names[0] = "core_clk";
        flush.names[1] = "core_clk";
        flush.run("lane");
        $finish;
    end

endmodule
