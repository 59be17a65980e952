// APB slave

module apb_slave (
    input  wire        apb_clk,
    input  wire        apb_reset_n,
    input  wire        scan_en,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    input  wire        core_ready,
    input  wire        core_ack,
    input  wire [31:0] core_rdata,
    output reg         request,
    output reg  [15:0] request_addr,
    output reg         request_write,
    output reg  [31:0] request_wdata
);

    wire ready_seen;
    wire ack_seen;
    reg  ack_last;
    reg  ack_event;
    reg  waiting;

    // Synchronize the core half's ready flag and acknowledge
    sync_2ff u_ready_sync (
        .clk   (apb_clk),
        .rst_n (apb_reset_n),
        .d     (core_ready),
        .q     (ready_seen)
    );

    sync_2ff u_ack_sync (
        .clk   (apb_clk),
        .rst_n (apb_reset_n),
        .d     (core_ack),
        .q     (ack_seen)
    );

    // Decode the mapped ranges
    wire store_range   = ~apb_paddr[15];
    wire desc_range    = apb_paddr[15:8] == 8'h80;
    wire lane_range    = apb_paddr[15:12] == 4'h9;
    wire counter_range = apb_paddr[15:7] == 9'h140;
    wire control_range = apb_paddr[15:8] == 8'hB0;
    wire mapped        = store_range | desc_range | lane_range | counter_range | control_range;

    // Start an access in its setup phase, or in its access phase when the setup fell inside the reset
    wire finish  = apb_psel & apb_penable & apb_pready;
    wire start   = apb_psel & ~waiting & ~apb_pready;
    wire accept  = start & mapped & ready_seen;
    wire refuse  = start & ~(mapped & ready_seen);
    wire answer  = waiting & ack_event & ready_seen;
    wire abandon = waiting & ~ready_seen;

    // Hold address and data for the crossing
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk     (apb_clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk) begin
        request_addr  <= apb_paddr;
        request_write <= apb_pwrite;
        request_wdata <= apb_pwdata;
    end

    // Act on an acknowledge one cycle after it is seen, so that a core reset seen at the same time wins
    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            ack_last  <= 1'b0;
            ack_event <= 1'b0;
        end else begin
            ack_last  <= ack_seen;
            ack_event <= ready_seen & (ack_seen != ack_last);
        end
    end

    // Toggle the request, and return it to zero while the core half is not ready
    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n)
            request <= 1'b0;
        else if (!ready_seen)
            request <= 1'b0;
        else if (accept)
            request <= ~request;
    end

    // Track the access in flight
    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n)
            waiting <= 1'b0;
        else if (accept)
            waiting <= 1'b1;
        else if (answer | abandon)
            waiting <= 1'b0;
    end

    // Drive the completion
    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else if (refuse | abandon) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
        end else if (answer) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
        end else if (finish) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end
    end

    // Capture the read data with the acknowledge
    wire rdata_clk;

    // Keep the gate open during reset, so that the asynchronous clear also
    // acts at a clock edge when reset is already low at power-up
    clock_gate u_rdata_gate (
        .clk     (apb_clk),
        .enable  (answer | ~apb_reset_n),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    always @(posedge rdata_clk or negedge apb_reset_n) begin
        if (!apb_reset_n)
            apb_prdata <= 32'd0;
        else
            apb_prdata <= core_rdata;
    end

endmodule
