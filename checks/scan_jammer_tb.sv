// Top-level scan shift bench

`timescale 1ns / 1ps

module scan_jammer_tb;

    logic        shift_clk = 0;
    wire  [10:0] scan_in;
    wire  [10:0] scan_out;
    wire  [39:0] phy_tx_data [4];
    wire         phy_tx_valid [4];
    wire  [35:0] cap_data [4];
    wire         cap_valid [4];

    // Run both clocks from one 25 MHz source, as the shift mode does
    always #20 shift_clk = ~shift_clk;

    jammer dut (
        .core_clk      (shift_clk),
        .apb_clk       (shift_clk),
        .core_rst_n    (1'b1),
        .apb_rst_n     (1'b1),
        .phy_rx0_data  (40'd0),
        .phy_rx0_valid (1'b0),
        .phy_rx1_data  (40'd0),
        .phy_rx1_valid (1'b0),
        .phy_rx2_data  (40'd0),
        .phy_rx2_valid (1'b0),
        .phy_rx3_data  (40'd0),
        .phy_rx3_valid (1'b0),
        .phy_tx0_data  (phy_tx_data[0]),
        .phy_tx0_valid (phy_tx_valid[0]),
        .phy_tx1_data  (phy_tx_data[1]),
        .phy_tx1_valid (phy_tx_valid[1]),
        .phy_tx2_data  (phy_tx_data[2]),
        .phy_tx2_valid (phy_tx_valid[2]),
        .phy_tx3_data  (phy_tx_data[3]),
        .phy_tx3_valid (phy_tx_valid[3]),
        .cap0_data     (cap_data[0]),
        .cap0_valid    (cap_valid[0]),
        .cap1_data     (cap_data[1]),
        .cap1_valid    (cap_valid[1]),
        .cap2_data     (cap_data[2]),
        .cap2_valid    (cap_valid[2]),
        .cap3_data     (cap_data[3]),
        .cap3_valid    (cap_valid[3]),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (16'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .irq           (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_flush #(.CHAINS(11)) flush (
        .clock    (shift_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Name each chain by its lane or clock
    initial begin
        for (int lane = 0; lane < 4; lane++) begin
            flush.names[2 * lane] = $sformatf("u_lane%0d", lane);
            flush.names[2 * lane + 1] = $sformatf("u_lane%0d", lane);
        end
        flush.names[8] = "core_clk";
        flush.names[9] = "core_clk";
        flush.names[10] = "apb_clk";
        flush.run("jammer");
        $finish;
    end

endmodule
