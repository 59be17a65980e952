// 8b/10b symbol decoder

module decode_8b10b (
    input  wire [9:0] code,
    output wire [7:0] data,
    output wire       control,
    output wire       allowed_negative,
    output wire       allowed_positive,
    output wire       end_from_negative,
    output wire       end_from_positive
);

    reg [6:0] six_entry;
    reg [2:0] high_bits;

    // Reorder bits so that the case labels read as abcdei and fghj of the code tables
    wire [5:0] abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    wire [3:0] fghj = {code[6], code[7], code[8], code[9]};

    // Decode the 6b sub-block
    always @(*) begin
        case (abcdei)
            6'b100111: six_entry = {5'd0, 2'b10};
            6'b011000: six_entry = {5'd0, 2'b01};
            6'b011101: six_entry = {5'd1, 2'b10};
            6'b100010: six_entry = {5'd1, 2'b01};
            6'b101101: six_entry = {5'd2, 2'b10};
            6'b010010: six_entry = {5'd2, 2'b01};
            6'b110001: six_entry = {5'd3, 2'b11};
            6'b110101: six_entry = {5'd4, 2'b10};
            6'b001010: six_entry = {5'd4, 2'b01};
            6'b101001: six_entry = {5'd5, 2'b11};
            6'b011001: six_entry = {5'd6, 2'b11};
            6'b111000: six_entry = {5'd7, 2'b10};
            6'b000111: six_entry = {5'd7, 2'b01};
            6'b111001: six_entry = {5'd8, 2'b10};
            6'b000110: six_entry = {5'd8, 2'b01};
            6'b100101: six_entry = {5'd9, 2'b11};
            6'b010101: six_entry = {5'd10, 2'b11};
            6'b110100: six_entry = {5'd11, 2'b11};
            6'b001101: six_entry = {5'd12, 2'b11};
            6'b101100: six_entry = {5'd13, 2'b11};
            6'b011100: six_entry = {5'd14, 2'b11};
            6'b010111: six_entry = {5'd15, 2'b10};
            6'b101000: six_entry = {5'd15, 2'b01};
            6'b011011: six_entry = {5'd16, 2'b10};
            6'b100100: six_entry = {5'd16, 2'b01};
            6'b100011: six_entry = {5'd17, 2'b11};
            6'b010011: six_entry = {5'd18, 2'b11};
            6'b110010: six_entry = {5'd19, 2'b11};
            6'b001011: six_entry = {5'd20, 2'b11};
            6'b101010: six_entry = {5'd21, 2'b11};
            6'b011010: six_entry = {5'd22, 2'b11};
            6'b111010: six_entry = {5'd23, 2'b10};
            6'b000101: six_entry = {5'd23, 2'b01};
            6'b110011: six_entry = {5'd24, 2'b10};
            6'b001100: six_entry = {5'd24, 2'b01};
            6'b100110: six_entry = {5'd25, 2'b11};
            6'b010110: six_entry = {5'd26, 2'b11};
            6'b110110: six_entry = {5'd27, 2'b10};
            6'b001001: six_entry = {5'd27, 2'b01};
            6'b001110: six_entry = {5'd28, 2'b11};
            6'b101110: six_entry = {5'd29, 2'b10};
            6'b010001: six_entry = {5'd29, 2'b01};
            6'b011110: six_entry = {5'd30, 2'b10};
            6'b100001: six_entry = {5'd30, 2'b01};
            6'b101011: six_entry = {5'd31, 2'b10};
            6'b010100: six_entry = {5'd31, 2'b01};
            6'b001111: six_entry = {5'd28, 2'b10};
            6'b110000: six_entry = {5'd28, 2'b01};
            default:   six_entry = {5'd0, 2'b00};
        endcase
    end

    wire [4:0] low_bits = six_entry[6:2];
    wire       six_negative_ok = six_entry[1];
    wire       six_positive_ok = six_entry[0];

    // Find the disparity of each sub-block
    wire [2:0] six_ones = {2'd0, abcdei[0]} + {2'd0, abcdei[1]} + {2'd0, abcdei[2]}
                        + {2'd0, abcdei[3]} + {2'd0, abcdei[4]} + {2'd0, abcdei[5]};
    wire [2:0] four_ones = {2'd0, fghj[0]} + {2'd0, fghj[1]} + {2'd0, fghj[2]} + {2'd0, fghj[3]};

    wire six_positive = (six_ones > 3'd3) | (abcdei == 6'b000111);
    wire six_negative = (six_ones < 3'd3) | (abcdei == 6'b111000);
    wire four_positive = (four_ones > 3'd2) | (fghj == 4'b0011);
    wire four_negative = (four_ones < 3'd2) | (fghj == 4'b1100);

    // Carry the disparity past the 6b sub-block
    wire middle_from_negative = six_positive;
    wire middle_from_positive = ~six_negative;

    // Check the 4b sub-block against the disparity before it
    wire four_ok_at_negative = (four_ones == 3'd3) | ((four_ones == 3'd2) & (fghj != 4'b0011));
    wire four_ok_at_positive = (four_ones == 3'd1) | ((four_ones == 3'd2) & (fghj != 4'b1100));

    // K28 with positive starting disparity carries the complement of the usual 4b code
    wire       k28 = (abcdei == 6'b001111) | (abcdei == 6'b110000);
    wire [3:0] fghj_plain = (abcdei == 6'b110000) ? ~fghj : fghj;

    always @(*) begin
        case (fghj_plain)
            4'b1011: high_bits = 3'd0;
            4'b0100: high_bits = 3'd0;
            4'b1001: high_bits = 3'd1;
            4'b0101: high_bits = 3'd2;
            4'b1100: high_bits = 3'd3;
            4'b0011: high_bits = 3'd3;
            4'b1101: high_bits = 3'd4;
            4'b0010: high_bits = 3'd4;
            4'b1010: high_bits = 3'd5;
            4'b0110: high_bits = 3'd6;
            default: high_bits = 3'd7;
        endcase
    end

    // Choose between the primary and alternate forms of x.7
    wire primary_seven = (fghj_plain == 4'b1110) | (fghj_plain == 4'b0001);
    wire alternate_seven = (fghj_plain == 4'b0111) | (fghj_plain == 4'b1000);
    wire alternate_at_negative = (low_bits == 5'd17) | (low_bits == 5'd18) | (low_bits == 5'd20);
    wire alternate_at_positive = (low_bits == 5'd11) | (low_bits == 5'd13) | (low_bits == 5'd14);
    wire control_seven = (low_bits == 5'd23) | (low_bits == 5'd27) | (low_bits == 5'd29) | (low_bits == 5'd30);

    wire needs_alternate_negative = middle_from_negative ? alternate_at_positive : alternate_at_negative;
    wire needs_alternate_positive = middle_from_positive ? alternate_at_positive : alternate_at_negative;

    wire seven_ok_negative = k28 ? ~primary_seven
                           : primary_seven ? ~needs_alternate_negative
                           : alternate_seven ? (needs_alternate_negative | control_seven)
                           : 1'b1;
    wire seven_ok_positive = k28 ? ~primary_seven
                           : primary_seven ? ~needs_alternate_positive
                           : alternate_seven ? (needs_alternate_positive | control_seven)
                           : 1'b1;

    wire four_ok_negative = middle_from_negative ? four_ok_at_positive : four_ok_at_negative;
    wire four_ok_positive = middle_from_positive ? four_ok_at_positive : four_ok_at_negative;

    // Accept the code for each starting disparity
    assign allowed_negative = six_negative_ok & four_ok_negative & seven_ok_negative;
    assign allowed_positive = six_positive_ok & four_ok_positive & seven_ok_positive;

    // Map a code violation to K0.0
    wire violation = ~allowed_negative & ~allowed_positive;

    assign data = violation ? 8'h00 : {high_bits, low_bits};
    assign control = violation | k28 | (alternate_seven & control_seven);

    // End with the last unbalanced sub-block, else keep the starting disparity
    assign end_from_negative = four_positive | (~four_negative & middle_from_negative);
    assign end_from_positive = four_positive | (~four_negative & middle_from_positive);

endmodule
