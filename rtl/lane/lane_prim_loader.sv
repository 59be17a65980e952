// Primitive register loader

module lane_prim_loader #(
    parameter RULES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [RULES-1:0]    rule_enable,
    input  wire [RULES-1:0]    rule_kind,
    input  wire [5*RULES-1:0]  rule_desc,
    output wire                desc_request,
    output wire [4:0]          desc_index,
    input  wire                desc_grant,
    input  wire                desc_response,
    input  wire [2:0]          desc_action,
    input  wire                desc_half,
    input  wire [11:0]         desc_addr,
    input  wire [31:0]         desc_mask,
    output wire                store_request,
    output wire [11:0]         store_addr,
    input  wire                store_grant,
    input  wire [2:0]          store_tag,
    input  wire                response_valid,
    input  wire [2:0]          response_tag,
    input  wire [63:0]         response_data,
    output wire [32*RULES-1:0] prim_data,
    output wire [3*RULES-1:0]  prim_action,
    output reg  [RULES-1:0]    prim_loaded
);

    localparam SELECT = 3'd0;
    localparam DESC_ASK = 3'd1;
    localparam DESC_WAIT = 3'd2;
    localparam STORE_ASK = 3'd3;
    localparam STORE_WAIT = 3'd4;
    localparam DONE = 3'd5;

    localparam ACTION_XOR = 3'd1;
    localparam ACTION_PRIM = 3'd4;

    wire [RULES-1:0] active = rule_enable & rule_kind;
    wire [7:0]       active_padded = {{(8-RULES){1'b0}}, active};
    wire [39:0]      desc_padded = {{(40-5*RULES){1'b0}}, rule_desc};

    reg [RULES-1:0] active_before;
    reg [5:0]       interval;
    reg             pending;
    reg [2:0]       state;
    reg [2:0]       rule;
    reg [2:0]       wait_count;
    reg [2:0]       action;
    reg             half;
    reg [11:0]      address;
    reg [31:0]      operand;
    reg [2:0]       tag;

    wire rule_active = active_padded[rule];
    wire store_match = response_valid && response_tag == tag;

    wire write_now = (state == DESC_WAIT && desc_response && desc_action != ACTION_PRIM)
                   || (state == STORE_WAIT && store_match);

    // Start a pass every 64 cycles and whenever a rule is enabled
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_before <= {RULES{1'b0}};
            interval <= 6'd0;
            pending <= 1'b0;
        end else begin
            active_before <= active;
            interval <= interval + 6'd1;
            if (interval == 6'd63 || (active & ~active_before) != {RULES{1'b0}})
                pending <= 1'b1;
            else if (state == DONE)
                pending <= 1'b0;
        end
    end

    // Walk the rules in order, fetching the descriptor and then the store word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DONE;
            rule <= 3'd0;
            wait_count <= 3'd0;
        end else begin
            case (state)
                SELECT: begin
                    if (rule == RULES[2:0])
                        state <= DONE;
                    else if (rule_active)
                        state <= DESC_ASK;
                    else
                        rule <= rule + 3'd1;
                end
                DESC_ASK: begin
                    if (desc_grant)
                        state <= DESC_WAIT;
                end
                DESC_WAIT: begin
                    if (desc_response && desc_action == ACTION_PRIM) begin
                        state <= STORE_ASK;
                    end else if (desc_response) begin
                        state <= SELECT;
                        rule <= rule + 3'd1;
                    end
                end
                STORE_ASK: begin
                    wait_count <= 3'd0;
                    if (store_grant)
                        state <= STORE_WAIT;
                end
                STORE_WAIT: begin
                    wait_count <= wait_count + 3'd1;
                    if (store_match || wait_count == 3'd7) begin
                        state <= SELECT;
                        rule <= rule + 3'd1;
                    end
                end
                default: begin
                    rule <= 3'd0;
                    if (pending)
                        state <= SELECT;
                end
            endcase
        end
    end

    // Keep the descriptor fields and the tag of the store read
    always @(posedge clk) begin
        if (state == DESC_WAIT && desc_response) begin
            action <= desc_action;
            half <= desc_half;
            address <= desc_addr;
        end
        if (state == STORE_ASK && store_grant)
            tag <= store_tag;
    end

    // Pick the operand for the register
    always @(*) begin
        if (state == STORE_WAIT)
            operand = half ? response_data[63:32] : response_data[31:0];
        else if (desc_action == ACTION_XOR)
            operand = desc_mask;
        else
            operand = 32'd0;
    end

    wire [2:0] write_action = state == STORE_WAIT ? action : desc_action;

    assign desc_request = state == DESC_ASK;
    assign desc_index = desc_padded[5*rule +: 5];
    assign store_request = state == STORE_ASK;
    assign store_addr = address;

    // Clear the loaded bit as soon as a rule is disabled
    integer index;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prim_loaded <= {RULES{1'b0}};
        end else begin
            for (index = 0; index < RULES; index = index + 1) begin
                if (!active[index])
                    prim_loaded[index] <= 1'b0;
                else if (write_now && rule == index[2:0])
                    prim_loaded[index] <= 1'b1;
            end
        end
    end


    genvar slot;
    generate
        for (slot = 0; slot < RULES; slot = slot + 1) begin : g_rule
            wire register_clk;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (write_now && rule == slot),
                .scan_en (scan_en),
                .gclk    (register_clk)
            );

            reg [34:0] register;

            always @(posedge register_clk)
                register <= {write_action, operand};

            assign prim_data[32*slot +: 32] = register[31:0];
            assign prim_action[3*slot +: 3] = register[34:32];
        end
    endgenerate

endmodule
