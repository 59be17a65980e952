// Lane register file

module lane_regs #(
    parameter MATCH_RULES = 4
) (
    input  wire                       core_clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire                       cfg_valid,
    input  wire                       cfg_write,
    input  wire [7:0]                 cfg_addr,
    input  wire [31:0]                cfg_wdata,
    output reg                        cfg_rvalid,
    output reg  [31:0]                cfg_rdata,

    output wire                       cfg_enable,
    output wire [1:0]                 cfg_protocol,
    output reg                        fifo_max_clear,
    output wire [MATCH_RULES-1:0]     rule_enable,
    output wire [MATCH_RULES-1:0]     rule_kind,
    output wire [5*MATCH_RULES-1:0]   rule_desc,
    output wire [192*MATCH_RULES-1:0] rule_value,
    output wire [192*MATCH_RULES-1:0] rule_mask,
    output wire [6*MATCH_RULES-1:0]   rule_mask_used,

    input  wire [32*MATCH_RULES-1:0]  prim_data,
    input  wire [MATCH_RULES-1:0]     prim_loaded,
    input  wire [3*MATCH_RULES-1:0]   prim_action,
    input  wire [5:0]                 fifo_level,
    input  wire [5:0]                 fifo_max
);

    reg        access_valid;
    reg        access_write;
    reg [7:0]  access_addr;
    reg [31:0] access_wdata;
    reg [2:0]  ctrl;
    reg [31:0] read_data;

    wire        write_strobe;
    wire        read_strobe;
    wire        ctrl_clk;
    wire [32*MATCH_RULES-1:0] page_data;

    integer rule_index;

    // Register the access
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    always @(posedge core_clk) begin
        access_write <= cfg_write;
        access_addr <= cfg_addr;
        access_wdata <= cfg_wdata;
    end

    assign write_strobe = access_valid & access_write;
    assign read_strobe = access_valid & ~access_write;

    // Hold the lane control
    // Keep the gate open during reset, so that the asynchronous clear also
    // acts at a clock edge when reset is already low at power-up
    clock_gate u_ctrl_gate (
        .clk     (core_clk),
        .enable  ((write_strobe & (access_addr == 8'h00)) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (ctrl_clk)
    );

    always @(posedge ctrl_clk or negedge rst_n) begin
        if (!rst_n)
            ctrl <= 3'd0;
        else
            ctrl <= access_wdata[2:0];
    end

    assign cfg_enable = ctrl[0];
    assign cfg_protocol = ctrl[2:1];

    // Build the rule pages
    genvar rule;
    genvar word;
    generate
        for (rule = 0; rule < MATCH_RULES; rule = rule + 1) begin : g_rule
            localparam [3:0] PAGE = rule + 1;

            wire        page_hit = access_addr[7:4] == PAGE;
            wire        page_write = write_strobe & page_hit;
            wire        rule_ctrl_clk;
            wire [31:0] page_word [0:15];
            reg         enable_bit;
            reg         kind_bit;
            reg  [4:0]  desc_field;

            // Keep the gate open during reset, so that the asynchronous clear also
            // acts at a clock edge when reset is already low at power-up
            clock_gate u_rule_ctrl_gate (
                .clk     (core_clk),
                .enable  ((page_write & (access_addr[3:0] == 4'd0)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (rule_ctrl_clk)
            );

            always @(posedge rule_ctrl_clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_bit <= 1'b0;
                    kind_bit <= 1'b0;
                    desc_field <= 5'd0;
                end else begin
                    enable_bit <= access_wdata[0];
                    kind_bit <= access_wdata[1];
                    desc_field <= access_wdata[12:8];
                end
            end

            assign rule_enable[rule] = enable_bit;
            assign rule_kind[rule] = kind_bit;
            assign rule_desc[5*rule +: 5] = desc_field;

            for (word = 0; word < 6; word = word + 1) begin : g_word
                localparam [3:0] VALUE_WORD = word + 2;
                localparam [3:0] MASK_WORD = word + 8;

                wire       value_clk;
                wire       mask_clk;
                reg [31:0] value_bits;
                reg [31:0] mask_bits;
                reg        mask_nonzero;

                clock_gate u_value_gate (
                    .clk     (core_clk),
                    .enable  (page_write & (access_addr[3:0] == VALUE_WORD)),
                    .scan_en (scan_en),
                    .gclk    (value_clk)
                );

                clock_gate u_mask_gate (
                    .clk     (core_clk),
                    .enable  (page_write & (access_addr[3:0] == MASK_WORD)),
                    .scan_en (scan_en),
                    .gclk    (mask_clk)
                );

                always @(posedge value_clk) begin
                    value_bits <= access_wdata;
                end

                // Keep a nonzero flag beside each mask so that the matcher needs no wide OR
                always @(posedge mask_clk) begin
                    mask_bits <= access_wdata;
                    mask_nonzero <= |access_wdata;
                end

                assign rule_value[192*rule + 32*word +: 32] = value_bits;
                assign rule_mask[192*rule + 32*word +: 32] = mask_bits;
                assign rule_mask_used[6*rule + word] = mask_nonzero;
                assign page_word[VALUE_WORD] = value_bits;
                assign page_word[MASK_WORD] = mask_bits;
            end

            // Assemble the read view of the page
            assign page_word[0] = {19'd0, desc_field, 6'd0, kind_bit, enable_bit};
            assign page_word[1] = 32'd0;
            assign page_word[14] = prim_data[32*rule +: 32];
            assign page_word[15] = {25'd0, prim_action[3*rule +: 3], 3'd0, prim_loaded[rule]};

            assign page_data[32*rule +: 32] = page_hit ? page_word[access_addr[3:0]] : 32'd0;
        end
    endgenerate

    // Select the read word
    always @(*) begin
        read_data = 32'd0;
        if (access_addr == 8'h00)
            read_data = {29'd0, ctrl};
        if (access_addr == 8'h01)
            read_data = {18'd0, fifo_max, 2'd0, fifo_level};
        for (rule_index = 0; rule_index < MATCH_RULES; rule_index = rule_index + 1)
            read_data = read_data | page_data[32*rule_index +: 32];
    end

    // Answer two cycles after the request
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rvalid <= 1'b0;
            fifo_max_clear <= 1'b0;
        end else begin
            cfg_rvalid <= access_valid;
            fifo_max_clear <= write_strobe & (access_addr == 8'h02);
        end
    end

    always @(posedge core_clk) begin
        cfg_rdata <= read_strobe ? read_data : 32'd0;
    end

endmodule
