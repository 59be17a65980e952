// Store return buses

module store_return (
    input  wire [31:0]  out_hit,
    input  wire [23:0]  out_tag,
    input  wire [511:0] out_data,
    output reg  [3:0]   response_valid,
    output reg  [11:0]  response_tag,
    output reg  [255:0] response_data
);

    integer lane;
    integer bank;

    // OR the bank output registers that name each lane
    always @(*) begin
        response_valid = 4'd0;
        response_tag   = 12'd0;
        response_data  = 256'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                response_valid[lane]            = response_valid[lane] | out_hit[4 * bank + lane];
                response_tag[3 * lane +: 3]     = response_tag[3 * lane +: 3] | ({3{out_hit[4 * bank + lane]}} & out_tag[3 * bank +: 3]);
                response_data[64 * lane +: 64]  = response_data[64 * lane +: 64] | ({64{out_hit[4 * bank + lane]}} & out_data[64 * bank +: 64]);
            end
        end
    end

endmodule
