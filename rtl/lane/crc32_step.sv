// CRC-32 step over one dword

module crc32_step (
    input  wire [31:0] crc,
    input  wire [31:0] data,
    output reg  [31:0] next
);

    integer bit_index;
    reg [31:0] value;
    reg        feedback;

    // Feed bit 31 first, polynomial 0x04C11DB7, not reflected
    always @(*) begin
        value = crc;
        for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = value[31] ^ data[bit_index];
            if (feedback)
                value = {value[30:0], 1'b0} ^ 32'h04C11DB7;
            else
                value = {value[30:0], 1'b0};
        end
        next = value;
    end

endmodule
