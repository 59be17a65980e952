// Scrambler step

module scrambler_step (
    input  wire [15:0] state,
    output reg  [31:0] value,
    output reg  [15:0] next
);

    integer bit_index;
    reg [15:0] lfsr;

    // Run the x^16+x^15+x^13+x^4+1 register 32 times, one output bit per shift
    always @(*) begin
        lfsr = state;
        value = 32'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            value[bit_index] = lfsr[15];
            if (lfsr[15])
                lfsr = {lfsr[14:0], 1'b0} ^ 16'hA011;
            else
                lfsr = {lfsr[14:0], 1'b0};
        end
        next = lfsr;
    end

endmodule
