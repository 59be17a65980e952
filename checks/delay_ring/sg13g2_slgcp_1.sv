// Clock gate cell model

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic enable;

    // Hold the enable while the clock is high
    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
