// Dword classifier

module lane_word_class #(
    parameter RULES = 4
) (
    input  wire [1:0]         protocol,
    input  wire               enable,
    input  wire [31:0]        data,
    input  wire [3:0]         k,
    input  wire               filler,
    input  wire [RULES-1:0]   rule_active,
    input  wire [32*RULES-1:0] rule_value0,
    input  wire [32*RULES-1:0] rule_mask0,
    output wire               is_sof,
    output wire               is_eof,
    output wire               is_align,
    output wire               is_data,
    output reg                prim_hit,
    output reg  [2:0]         prim_rule
);

    wire sas = protocol == 2'd1;
    wire sata = protocol == 2'd2;
    wire fc = ~sas & ~sata;

    // Take only K28.5 or K28.3 alone in byte 0 as a primitive, and any other K flag as an errored dword
    wire is_primitive = k == 4'b0001 && (data[7:0] == 8'hBC || data[7:0] == 8'h7C) && !filler;

    wire [7:0] byte1 = data[15:8];
    wire [7:0] byte2 = data[23:16];
    wire [7:0] byte3 = data[31:24];

    // Recognize FC delimiters by their byte pattern
    wire fc_ordered = is_primitive && data[7:0] == 8'hBC && byte2 == byte3;
    wire fc_sof = fc_ordered && byte1 == 8'hB5
                && (byte2 == 8'h56 || byte2 == 8'h36 || byte2 == 8'h55 || byte2 == 8'h35
                    || byte2 == 8'h17 || byte2 == 8'h16 || byte2 == 8'h37);
    wire fc_eof = fc_ordered && (byte1 == 8'h95 || byte1 == 8'hB5)
                && (byte2 == 8'h75 || byte2 == 8'hD5 || byte2 == 8'hF5 || byte2 == 8'h8A);

    // Recognize SAS and SATA delimiters by value
    assign is_sof = fc ? fc_sof
                  : is_primitive && data == (sas ? 32'h9BF018BC : 32'h3737B57C);
    assign is_eof = fc ? fc_eof
                  : is_primitive && data == (sas ? 32'hF0F018BC : 32'hD5D5B57C);

    wire align0 = is_primitive && data == 32'h7B4A4ABC;
    wire align_other = is_primitive
                     && (data == 32'h070707BC || data == 32'h616161BC || data == 32'h7B7B7BBC);

    assign is_align = (sata && align0) || (sas && (align0 || align_other));

    // Count errored dwords as frame dwords, as the receive side does
    assign is_data = !is_primitive && !filler;

    integer rule;

    // Compare against each primitive rule, lowest rule first
    always @(*) begin
        prim_hit = 1'b0;
        prim_rule = 3'd0;
        for (rule = RULES - 1; rule >= 0; rule = rule - 1) begin
            if (rule_active[rule]
                && ((data ^ rule_value0[32*rule +: 32]) & rule_mask0[32*rule +: 32]) == 32'd0) begin
                prim_hit = 1'b1;
                prim_rule = rule[2:0];
            end
        end
        if (!enable || !is_primitive || is_sof || is_eof || is_align)
            prim_hit = 1'b0;
    end

endmodule
