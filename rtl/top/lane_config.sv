// Lane register access

module lane_config (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         scan_en,
    input  wire [3:0]   lane_select,
    input  wire [9:2]   bus_addr,
    input  wire         bus_write,
    input  wire [31:0]  bus_wdata,
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [7:0]   cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata,
    output reg          lane_rvalid,
    output reg  [31:0]  lane_rdata
);

    genvar lane;

    // Drive the access to the lanes from registers
    wire access_clk;

    clock_gate u_access_gate (
        .clk     (core_clk),
        .enable  (|lane_select),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always @(posedge access_clk) begin
        cfg_write <= bus_write;
        cfg_addr  <= bus_addr[9:2];
        cfg_wdata <= bus_wdata;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            cfg_valid <= 4'd0;
        else
            cfg_valid <= lane_select;
    end

    // Register each lane's answer
    reg  [3:0]  answer_valid;
    wire [31:0] answer_data [0:3];

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            answer_valid <= 4'd0;
        else
            answer_valid <= cfg_rvalid;
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg  [31:0] data;
            wire        answer_clk;

            clock_gate u_answer_gate (
                .clk     (core_clk),
                .enable  (cfg_rvalid[lane]),
                .scan_en (scan_en),
                .gclk    (answer_clk)
            );

            always @(posedge answer_clk) begin
                data <= cfg_rdata[32 * lane +: 32];
            end

            assign answer_data[lane] = {32{answer_valid[lane]}} & data;
        end
    endgenerate

    // Merge the answers for the bridge
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            lane_rvalid <= 1'b0;
            lane_rdata  <= 32'd0;
        end else begin
            lane_rvalid <= |answer_valid;
            lane_rdata  <= answer_data[0] | answer_data[1] | answer_data[2] | answer_data[3];
        end
    end

endmodule
