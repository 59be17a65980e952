// APB bridge, core side

module apb_bridge (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,
    input  wire        apb_reset_n,
    input  wire        request,
    input  wire [15:0] request_addr,
    input  wire        request_write,
    input  wire [31:0] request_wdata,
    output reg         ready,
    output reg         ack,
    output reg  [31:0] response_data,
    output reg  [15:0] bus_addr,
    output reg         bus_write,
    output reg  [31:0] bus_wdata,
    output reg         store_select,
    output reg         desc_select,
    output reg  [3:0]  lane_select,
    output reg         counter_select,
    output reg         control_select,
    input  wire        store_rvalid,
    input  wire [31:0] store_rdata,
    input  wire        desc_rvalid,
    input  wire [31:0] desc_rdata,
    input  wire        lane_rvalid,
    input  wire [31:0] lane_rdata,
    input  wire        counter_rvalid,
    input  wire [31:0] counter_rdata,
    input  wire        control_rvalid,
    input  wire [31:0] control_rdata
);

    wire apb_alive;
    wire request_seen;
    reg  request_last;
    reg  pending;
    reg  busy;
    reg  decode;

    // Synchronize the APB reset, assertion included, and the request toggle
    sync_2ff u_alive_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (apb_reset_n),
        .q     (apb_alive)
    );

    sync_2ff u_request_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (request),
        .q     (request_seen)
    );

    wire run      = apb_alive & ready;
    wire toggled  = request_seen != request_last;
    wire issue    = pending & run & ~busy;
    wire answered = store_rvalid | desc_rvalid | lane_rvalid | counter_rvalid | control_rvalid;

    // Raise ready once the APB side is out of reset and no abandoned access is on the bus
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            ready <= 1'b0;
        else
            ready <= apb_alive & (ready | ~busy);
    end

    // Act on a request one cycle after it is seen, so that an APB reset seen at the same time wins
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            request_last <= 1'b0;
            pending      <= 1'b0;
        end else begin
            request_last <= request_seen;
            pending      <= run & ((pending & ~issue) | toggled);
        end
    end

    // Keep one access on the register bus at a time
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            busy <= 1'b0;
        else if (issue)
            busy <= 1'b1;
        else if (answered)
            busy <= 1'b0;
    end

    // Capture the access from the crossing
    wire bus_clk;

    clock_gate u_bus_gate (
        .clk     (core_clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_addr  <= request_addr;
        bus_write <= request_write;
        bus_wdata <= request_wdata;
    end

    // Decode the target one cycle later
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            decode         <= 1'b0;
            store_select   <= 1'b0;
            desc_select    <= 1'b0;
            lane_select    <= 4'd0;
            counter_select <= 1'b0;
            control_select <= 1'b0;
        end else begin
            decode         <= issue;
            store_select   <= decode & ~bus_addr[15];
            desc_select    <= decode & (bus_addr[15:8] == 8'h80);
            lane_select[0] <= decode & (bus_addr[15:10] == 6'b1001_00);
            lane_select[1] <= decode & (bus_addr[15:10] == 6'b1001_01);
            lane_select[2] <= decode & (bus_addr[15:10] == 6'b1001_10);
            lane_select[3] <= decode & (bus_addr[15:10] == 6'b1001_11);
            counter_select <= decode & (bus_addr[15:7] == 9'h140);
            control_select <= decode & (bus_addr[15:8] == 8'hB0);
        end
    end

    // Merge the answers
    wire [31:0] answer_data = ({32{store_rvalid}} & store_rdata)
                            | ({32{desc_rvalid}} & desc_rdata)
                            | ({32{lane_rvalid}} & lane_rdata)
                            | ({32{counter_rvalid}} & counter_rdata)
                            | ({32{control_rvalid}} & control_rdata);

    // Return the answer with the acknowledge toggle, and discard it while the APB side is not ready
    wire response_clk;

    clock_gate u_response_gate (
        .clk     (core_clk),
        .enable  (answered & run),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always @(posedge response_clk) begin
        response_data <= answer_data;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            ack <= 1'b0;
        else if (!run)
            ack <= 1'b0;
        else if (answered)
            ack <= ~ack;
    end

endmodule
