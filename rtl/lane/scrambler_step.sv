// Scrambler step

module scrambler_step (
    input  wire [15:0] state,
    output wire [31:0] value,
    output wire [15:0] next
);

    // Taps of one 32-bit step of x^16+x^15+x^13+x^4+1. Each output bit is the
    // XOR of the state bits set in its field. Written per bit because the 32
    // shifts as a loop became a chain of about 25 gates in the state loop.
    localparam [255:0] NEXT_TAPS = {
        16'h6E70, 16'h5948, 16'h2CA4, 16'hF822, 16'h7C11, 16'hBE08, 16'h5F04, 16'h2F82,
        16'h97C1, 16'h4BE0, 16'h25F0, 16'h12F8, 16'hE70C, 16'h7386, 16'hB9C3, 16'hDCE1
    };
    localparam [511:0] VALUE_TAPS = {
        16'hDCE1, 16'hB9C3, 16'h7386, 16'hE70C, 16'hCE19, 16'h9C33, 16'h3866, 16'h70CD,
        16'hE19B, 16'hC337, 16'h866E, 16'h0CDC, 16'h19B9, 16'h3372, 16'h66E5, 16'hCDCB,
        16'h9B97, 16'h372E, 16'h6E5C, 16'hDCB8, 16'hB970, 16'h72E0, 16'hE5C0, 16'hCB80,
        16'h9700, 16'h2E00, 16'h5C00, 16'hB800, 16'h7000, 16'hE000, 16'hC000, 16'h8000
    };

    genvar tap;

    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : g_next
            assign next[tap] = ^(state & NEXT_TAPS[16*tap +: 16]);
        end
        for (tap = 0; tap < 32; tap = tap + 1) begin : g_value
            assign value[tap] = ^(state & VALUE_TAPS[16*tap +: 16]);
        end
    endgenerate

endmodule
