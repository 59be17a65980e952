// Four-symbol decoder

module lane_decoder (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire        word_valid,
    input  wire [39:0] word_code,

    output reg         dword_valid,
    output reg  [31:0] dword_data,
    output reg  [3:0]  dword_k,
    output reg         coding_error
);

    wire [31:0] symbol_data;
    wire [3:0]  symbol_control;
    wire [3:0]  symbol_allowed_negative;
    wire [3:0]  symbol_allowed_positive;
    wire [3:0]  symbol_end_from_negative;
    wire [3:0]  symbol_end_from_positive;

    reg        decoded_valid;
    reg [31:0] decoded_data;
    reg [3:0]  decoded_k;
    reg [3:0]  allowed_negative;
    reg [3:0]  allowed_positive;
    reg [3:0]  end_from_negative;
    reg [3:0]  end_from_positive;
    reg        running_disparity;

    reg [4:0]  disparity;
    reg [3:0]  disparity_error;
    reg [3:0]  violation;

    integer symbol;

    // Decode each symbol for both starting disparities
    genvar lane_symbol;
    generate
        for (lane_symbol = 0; lane_symbol < 4; lane_symbol = lane_symbol + 1) begin : g_symbol
            decode_8b10b u_decode (
                .code              (word_code[10*lane_symbol +: 10]),
                .data              (symbol_data[8*lane_symbol +: 8]),
                .control           (symbol_control[lane_symbol]),
                .allowed_negative  (symbol_allowed_negative[lane_symbol]),
                .allowed_positive  (symbol_allowed_positive[lane_symbol]),
                .end_from_negative (symbol_end_from_negative[lane_symbol]),
                .end_from_positive (symbol_end_from_positive[lane_symbol])
            );
        end
    endgenerate

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            decoded_valid <= 1'b0;
        else
            decoded_valid <= word_valid;
    end

    always @(posedge core_clk) begin
        decoded_data <= symbol_data;
        decoded_k <= symbol_control;
        allowed_negative <= symbol_allowed_negative;
        allowed_positive <= symbol_allowed_positive;
        end_from_negative <= symbol_end_from_negative;
        end_from_positive <= symbol_end_from_positive;
    end

    // Chain the running disparity through the four symbols
    always @(*) begin
        disparity[0] = running_disparity;
        for (symbol = 0; symbol < 4; symbol = symbol + 1) begin
            violation[symbol] = ~allowed_negative[symbol] & ~allowed_positive[symbol];
            if (disparity[symbol]) begin
                disparity_error[symbol] = ~violation[symbol] & ~allowed_positive[symbol];
                disparity[symbol+1] = end_from_positive[symbol];
            end else begin
                disparity_error[symbol] = ~violation[symbol] & ~allowed_negative[symbol];
                disparity[symbol+1] = end_from_negative[symbol];
            end
        end
    end

    // Hold the disparity across cycles without a word
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_disparity <= 1'b0;
            dword_valid <= 1'b0;
            coding_error <= 1'b0;
        end else begin
            if (decoded_valid)
                running_disparity <= disparity[4];
            dword_valid <= decoded_valid;
            coding_error <= decoded_valid & ((|violation) | (|disparity_error));
        end
    end

    always @(posedge core_clk) begin
        dword_data <= decoded_data;
        dword_k <= decoded_k;
    end

endmodule
