// 8b/10b symbol encoder

module encode_8b10b (
    input  wire [7:0] value,
    input  wire       control,
    output wire [9:0] code_rd_neg,
    output wire [9:0] code_rd_pos,
    output wire       end_rd_neg,
    output wire       end_rd_pos
);

    // Return {ending disparity, code} for one starting disparity (1 = positive)
    function [10:0] encode_symbol;
        input [7:0] byte_value;
        input       is_control;
        input       rd_in;
        reg   [4:0] low;
        reg   [2:0] high;
        reg   [5:0] six;
        reg   [3:0] four;
        reg         rd_mid;
        reg         legal;
        reg         alternate;
        begin
            low = byte_value[4:0];
            high = byte_value[7:5];

            // Look up the 6b sub-block, written abcdei from the left
            case (low)
                5'd0:  six = rd_in ? 6'b011000 : 6'b100111;
                5'd1:  six = rd_in ? 6'b100010 : 6'b011101;
                5'd2:  six = rd_in ? 6'b010010 : 6'b101101;
                5'd3:  six = 6'b110001;
                5'd4:  six = rd_in ? 6'b001010 : 6'b110101;
                5'd5:  six = 6'b101001;
                5'd6:  six = 6'b011001;
                5'd7:  six = rd_in ? 6'b000111 : 6'b111000;
                5'd8:  six = rd_in ? 6'b000110 : 6'b111001;
                5'd9:  six = 6'b100101;
                5'd10: six = 6'b010101;
                5'd11: six = 6'b110100;
                5'd12: six = 6'b001101;
                5'd13: six = 6'b101100;
                5'd14: six = 6'b011100;
                5'd15: six = rd_in ? 6'b101000 : 6'b010111;
                5'd16: six = rd_in ? 6'b100100 : 6'b011011;
                5'd17: six = 6'b100011;
                5'd18: six = 6'b010011;
                5'd19: six = 6'b110010;
                5'd20: six = 6'b001011;
                5'd21: six = 6'b101010;
                5'd22: six = 6'b011010;
                5'd23: six = rd_in ? 6'b000101 : 6'b111010;
                5'd24: six = rd_in ? 6'b001100 : 6'b110011;
                5'd25: six = 6'b100110;
                5'd26: six = 6'b010110;
                5'd27: six = rd_in ? 6'b001001 : 6'b110110;
                5'd28: six = 6'b001110;
                5'd29: six = rd_in ? 6'b010001 : 6'b101110;
                5'd30: six = rd_in ? 6'b100001 : 6'b011110;
                default: six = rd_in ? 6'b010100 : 6'b101011;
            endcase
            if (is_control && low == 5'd28)
                six = rd_in ? 6'b110000 : 6'b001111;

            // Flip the disparity on an unbalanced 6b block
            if ({2'd0, six[0]} + {2'd0, six[1]} + {2'd0, six[2]} + {2'd0, six[3]} + {2'd0, six[4]} + {2'd0, six[5]} == 3'd3)
                rd_mid = rd_in;
            else
                rd_mid = ~rd_in;

            // Look up the 4b sub-block, written fghj from the left
            alternate = rd_mid ? (low == 5'd11 || low == 5'd13 || low == 5'd14)
                               : (low == 5'd17 || low == 5'd18 || low == 5'd20);
            if (is_control) begin
                case (high)
                    3'd0: four = rd_mid ? 4'b0100 : 4'b1011;
                    3'd1: four = rd_mid ? 4'b1001 : 4'b0110;
                    3'd2: four = rd_mid ? 4'b0101 : 4'b1010;
                    3'd3: four = rd_mid ? 4'b0011 : 4'b1100;
                    3'd4: four = rd_mid ? 4'b0010 : 4'b1101;
                    3'd5: four = rd_mid ? 4'b1010 : 4'b0101;
                    3'd6: four = rd_mid ? 4'b0110 : 4'b1001;
                    default: four = rd_mid ? 4'b1000 : 4'b0111;
                endcase
            end else begin
                case (high)
                    3'd0: four = rd_mid ? 4'b0100 : 4'b1011;
                    3'd1: four = 4'b1001;
                    3'd2: four = 4'b0101;
                    3'd3: four = rd_mid ? 4'b0011 : 4'b1100;
                    3'd4: four = rd_mid ? 4'b0010 : 4'b1101;
                    3'd5: four = 4'b1010;
                    3'd6: four = 4'b0110;
                    default: four = alternate ? (rd_mid ? 4'b1000 : 4'b0111)
                                              : (rd_mid ? 4'b0001 : 4'b1110);
                endcase
            end

            // Accept K28.y, K23.7, K27.7, K29.7 and K30.7 only
            legal = ~is_control
                  | (low == 5'd28)
                  | (high == 3'd7 && (low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30));

            // Send anything else as a balanced invalid code that holds no comma and keeps the disparity
            if (!legal)
                encode_symbol = {rd_in, rd_in ? 10'h1C3 : 10'h23C};
            else if ({2'd0, four[0]} + {2'd0, four[1]} + {2'd0, four[2]} + {2'd0, four[3]} == 3'd2)
                encode_symbol = {rd_mid, four[0], four[1], four[2], four[3],
                                 six[0], six[1], six[2], six[3], six[4], six[5]};
            else
                encode_symbol = {~rd_mid, four[0], four[1], four[2], four[3],
                                 six[0], six[1], six[2], six[3], six[4], six[5]};
        end
    endfunction

    assign {end_rd_neg, code_rd_neg} = encode_symbol(value, control, 1'b0);
    assign {end_rd_pos, code_rd_pos} = encode_symbol(value, control, 1'b1);

endmodule
