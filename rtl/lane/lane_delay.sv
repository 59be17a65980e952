// Record delay line

module lane_delay #(
    parameter WIDTH = 38,
    parameter DEPTH = 20
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_payload,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_payload
);

    reg [DEPTH-1:0] valid;
    reg [WIDTH-1:0] payload [0:DEPTH-1];

    integer stage;

    // Shift the valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= {DEPTH{1'b0}};
        else
            valid <= {valid[DEPTH-2:0], in_valid};
    end

    // Shift the payload in every cycle, valid or not
    always @(posedge clk) begin
        payload[0] <= in_payload;
        for (stage = 1; stage < DEPTH; stage = stage + 1)
            payload[stage] <= payload[stage-1];
    end

    assign out_valid = valid[DEPTH-1];
    assign out_payload = payload[DEPTH-1];

endmodule
