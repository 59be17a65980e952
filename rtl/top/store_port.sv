// Store port

module store_port (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         scan_en,
    input  wire [3:0]   request_valid,
    input  wire [47:0]  request_addr,
    input  wire [11:0]  request_tag,
    input  wire         store_select,
    input  wire [14:2]  bus_addr,
    input  wire         bus_write,
    input  wire [31:0]  bus_wdata,
    output reg          store_rvalid,
    output reg  [31:0]  store_rdata,
    output wire [7:0]   bank_enable,
    output wire [7:0]   bank_write,
    output wire [71:0]  bank_addr,
    output wire [63:0]  bank_wdata,
    output wire [63:0]  bank_wmask,
    input  wire [511:0] bank_rdata,
    output wire [31:0]  out_hit,
    output wire [23:0]  out_tag,
    output wire [511:0] out_data
);

    genvar bank;
    genvar lane;

    // Rotate the one-hot slot, lane (slot + bank) mod 4 owns each bank
    reg [3:0] slot;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            slot <= 4'b0001;
        else
            slot <= {slot[2:0], slot[3]};
    end

    // Capture an APB store access
    reg        apb_pending;
    reg        apb_write;
    reg        apb_high;
    reg [7:0]  apb_bank;
    reg [8:0]  apb_row;
    reg [31:0] apb_wdata;
    wire [7:0] apb_issue;
    wire       access_clk;

    // Keep the gate open during reset, so that the asynchronous clear also
    // acts at a clock edge when reset is already low at power-up
    clock_gate u_access_gate (
        .clk     (core_clk),
        .enable  (store_select | ~core_reset_n),
        .scan_en (scan_en),
        .gclk    (access_clk)
    );

    always @(posedge access_clk) begin
        apb_write <= bus_write;
        apb_high  <= bus_addr[2];
        apb_row   <= bus_addr[14:6];
        apb_wdata <= bus_wdata;
    end

    always @(posedge access_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            apb_bank <= 8'd0;
        else
            apb_bank <= 8'd1 << bus_addr[5:3];
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            apb_pending <= 1'b0;
        else if (store_select)
            apb_pending <= 1'b1;
        else if (|apb_issue)
            apb_pending <= 1'b0;
    end

    // Share write data and mask between the banks
    assign bank_wdata = {apb_wdata, apb_wdata};
    assign bank_wmask = {{32{apb_high}}, {32{~apb_high}}};

    // Serve each bank
    reg [7:0] out_apb;
    wire [63:0] apb_word [0:7];

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [3:0] owner;
            reg  [3:0] hold_valid;
            wire [8:0] hold_row [0:3];
            wire [2:0] hold_tag [0:3];

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                reg  [8:0] row;
                reg  [2:0] tag;
                wire       hold_clk;
                wire       load   = request_valid[lane] & (request_addr[12 * lane +: 3] == bank);
                wire       served = owner[lane] & hold_valid[lane];

                assign owner[lane] = slot[(lane + 4 - (bank % 4)) % 4];

                // Hold the request until the lane's slot
                clock_gate u_hold_gate (
                    .clk     (core_clk),
                    .enable  (load),
                    .scan_en (scan_en),
                    .gclk    (hold_clk)
                );

                always @(posedge hold_clk) begin
                    row <= request_addr[12 * lane + 3 +: 9];
                    tag <= request_tag[3 * lane +: 3];
                end

                // Let a new request win over the clear of the one served in the same cycle
                always @(posedge core_clk or negedge core_reset_n) begin
                    if (!core_reset_n)
                        hold_valid[lane] <= 1'b0;
                    else if (load)
                        hold_valid[lane] <= 1'b1;
                    else if (served)
                        hold_valid[lane] <= 1'b0;
                end

                assign hold_row[lane] = row;
                assign hold_tag[lane] = tag;
            end

            // Select the slot owner's request, else the waiting APB access
            wire       lane_issue = |(owner & hold_valid);
            wire [8:0] lane_row   = ({9{owner[0]}} & hold_row[0])
                                  | ({9{owner[1]}} & hold_row[1])
                                  | ({9{owner[2]}} & hold_row[2])
                                  | ({9{owner[3]}} & hold_row[3]);
            wire [2:0] lane_tag   = ({3{owner[0]}} & hold_tag[0])
                                  | ({3{owner[1]}} & hold_tag[1])
                                  | ({3{owner[2]}} & hold_tag[2])
                                  | ({3{owner[3]}} & hold_tag[3]);

            assign apb_issue[bank]         = apb_pending & apb_bank[bank] & ~lane_issue;
            assign bank_enable[bank]       = lane_issue | apb_issue[bank];
            assign bank_write[bank]        = apb_issue[bank] & apb_write;
            assign bank_addr[9 * bank +: 9] = lane_issue ? lane_row : apb_row;

            // Follow the access to the output register
            reg [3:0] issue_lane;
            reg [2:0] issue_tag;
            reg       issue_apb;
            reg       issue_read;
            reg [3:0] hit;
            reg [2:0] tag;
            reg [63:0] data;
            wire       data_clk;

            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    issue_lane    <= 4'd0;
                    issue_apb     <= 1'b0;
                    issue_read    <= 1'b0;
                    hit           <= 4'd0;
                    out_apb[bank] <= 1'b0;
                end else begin
                    issue_lane    <= owner & hold_valid;
                    issue_apb     <= apb_issue[bank] & ~apb_write;
                    issue_read    <= lane_issue | (apb_issue[bank] & ~apb_write);
                    hit           <= issue_lane;
                    out_apb[bank] <= issue_apb;
                end
            end

            always @(posedge core_clk) begin
                issue_tag <= lane_tag;
                tag       <= issue_tag;
            end

            // Take the SRAM data straight into the output register
            clock_gate u_data_gate (
                .clk     (core_clk),
                .enable  (issue_read),
                .scan_en (scan_en),
                .gclk    (data_clk)
            );

            always @(posedge data_clk) begin
                data <= bank_rdata[64 * bank +: 64];
            end

            assign out_hit[4 * bank +: 4]   = hit;
            assign out_tag[3 * bank +: 3]   = tag;
            assign out_data[64 * bank +: 64] = data;
            assign apb_word[bank]           = {64{out_apb[bank]}} & data;
        end
    endgenerate

    // Answer the APB access two cycles after its bank takes it
    reg         apb_taken;
    reg         apb_out;
    wire [63:0] apb_merged = apb_word[0] | apb_word[1] | apb_word[2] | apb_word[3]
                           | apb_word[4] | apb_word[5] | apb_word[6] | apb_word[7];

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            apb_taken    <= 1'b0;
            apb_out      <= 1'b0;
            store_rvalid <= 1'b0;
            store_rdata  <= 32'd0;
        end else begin
            apb_taken    <= |apb_issue;
            apb_out      <= apb_taken;
            store_rvalid <= apb_out;
            store_rdata  <= apb_high ? apb_merged[63:32] : apb_merged[31:0];
        end
    end

endmodule
