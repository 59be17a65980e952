// Output encoder

module lane_encoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [3:0]  in_k,
    input  wire        in_fc_eof,
    output reg         out_valid,
    output reg  [39:0] out_data
);

    wire [39:0] code_neg;
    wire [39:0] code_pos;
    wire [3:0]  end_neg;
    wire [3:0]  end_pos;

    genvar symbol;

    // Encode each symbol for both starting disparities
    generate
        for (symbol = 0; symbol < 4; symbol = symbol + 1) begin : g_symbol
            encode_8b10b u_encode (
                .value       (in_data[8*symbol+7:8*symbol]),
                .control     (in_k[symbol]),
                .code_rd_neg (code_neg[10*symbol+9:10*symbol]),
                .code_rd_pos (code_pos[10*symbol+9:10*symbol]),
                .end_rd_neg  (end_neg[symbol]),
                .end_rd_pos  (end_pos[symbol])
            );
        end
    endgenerate

    reg        stage_valid;
    reg [39:0] stage_neg;
    reg [39:0] stage_pos;
    reg [3:0]  stage_end_neg;
    reg [3:0]  stage_end_pos;

    // Register both encodings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= in_valid;
    end

    // An FC EOF always leaves the link negative. K28.5 in symbol 0 flips the
    // disparity, so symbol 1 is D21.4 after a positive K28.5 and D21.5 after a
    // negative one, and it ends negative either way.
    always @(posedge clk) begin
        stage_neg <= code_neg;
        stage_pos <= code_pos;
        stage_end_neg <= end_neg;
        stage_end_pos <= end_pos;
        if (in_fc_eof) begin
            stage_neg[19:10] <= 10'b0101010101;
            stage_pos[19:10] <= 10'b0100010101;
            stage_end_neg[1] <= 1'b0;
            stage_end_pos[1] <= 1'b0;
        end
    end

    reg        rd;
    wire [4:0] chain;

    // Chain the running disparity through the four symbols
    assign chain[0] = rd;
    assign chain[1] = chain[0] ? stage_end_pos[0] : stage_end_neg[0];
    assign chain[2] = chain[1] ? stage_end_pos[1] : stage_end_neg[1];
    assign chain[3] = chain[2] ? stage_end_pos[2] : stage_end_neg[2];
    assign chain[4] = chain[3] ? stage_end_pos[3] : stage_end_neg[3];

    // Keep the disparity across words, negative after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid;
            if (stage_valid)
                rd <= chain[4];
        end
    end

    // Select each symbol by the disparity it starts from
    always @(posedge clk) begin
        out_data[9:0] <= chain[0] ? stage_pos[9:0] : stage_neg[9:0];
        out_data[19:10] <= chain[1] ? stage_pos[19:10] : stage_neg[19:10];
        out_data[29:20] <= chain[2] ? stage_pos[29:20] : stage_neg[29:20];
        out_data[39:30] <= chain[3] ? stage_pos[39:30] : stage_neg[39:30];
    end

endmodule
