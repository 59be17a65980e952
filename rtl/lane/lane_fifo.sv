// Fill-word FIFO

module lane_fifo #(
    parameter RULES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire [1:0]          protocol,
    input  wire                enable,
    input  wire [RULES-1:0]    rule_active,
    input  wire [32*RULES-1:0] rule_value0,
    input  wire [32*RULES-1:0] rule_mask0,
    input  wire                in_valid,
    input  wire [31:0]         in_data,
    input  wire [3:0]          in_k,
    input  wire                in_filler,
    input  wire                in_deletable,
    input  wire                take,
    input  wire                level_max_clear,
    output wire                slot,
    output wire [31:0]         head_data,
    output wire [3:0]          head_k,
    output wire                head_filler,
    output wire                head_sof,
    output wire                head_eof,
    output wire                head_align,
    output wire                head_is_data,
    output wire                head_prim_hit,
    output wire [2:0]          head_prim_rule,
    output reg  [5:0]          level,
    output reg  [5:0]          level_max
);

    localparam FLAGS = 8;

    wire [FLAGS-1:0] in_flags;

    // Classify the word before it reaches the write side
    lane_word_class #(.RULES(RULES)) u_class_in (
        .protocol    (protocol),
        .enable      (enable),
        .data        (in_data),
        .k           (in_k),
        .filler      (in_filler),
        .rule_active (rule_active),
        .rule_value0 (rule_value0),
        .rule_mask0  (rule_mask0),
        .is_sof      (in_flags[0]),
        .is_eof      (in_flags[1]),
        .is_align    (in_flags[2]),
        .is_data     (in_flags[3]),
        .prim_hit    (in_flags[4]),
        .prim_rule   (in_flags[7:5])
    );

    reg             offer_valid;
    reg [36:0]      offer_word;
    reg             offer_deletable;
    reg [FLAGS-1:0] offer_flags;

    // Hold the offered word for one slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offer_valid <= 1'b0;
        else
            offer_valid <= in_valid;
    end

    always @(posedge clk) begin
        offer_word <= {in_filler, in_k, in_data};
        offer_deletable <= in_deletable;
        offer_flags <= in_flags;
    end

    assign slot = offer_valid;

    reg [4:0] write_pointer;
    reg [4:0] read_next;

    wire empty = level == 6'd0;
    wire write = offer_valid && !(offer_deletable && !empty);

    // Clock each entry only when it is written
    wire [31:0]     entry_clk;
    wire [37*32-1:0] entries;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_entry
            clock_gate u_gate (
                .clk     (clk),
                .enable  (write && write_pointer == index),
                .scan_en (scan_en),
                .gclk    (entry_clk[index])
            );

            reg [36:0] word;

            always @(posedge entry_clk[index])
                word <= offer_word;

            assign entries[37*index +: 37] = word;
        end
    endgenerate

    // Move the pointers and the level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_next <= 5'd1;
            level <= 6'd0;
            level_max <= 6'd0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 5'd1;
            if (take)
                read_next <= read_next + 5'd1;
            level <= level + {5'd0, write} - {5'd0, take};
            if (level_max_clear)
                level_max <= 6'd0;
            else if (level > level_max)
                level_max <= level;
        end
    end

    wire [36:0]      next_word = entries[37*read_next +: 37];
    wire [FLAGS-1:0] next_flags;

    // Classify the entry that becomes the head after a take
    lane_word_class #(.RULES(RULES)) u_class_next (
        .protocol    (protocol),
        .enable      (enable),
        .data        (next_word[31:0]),
        .k           (next_word[35:32]),
        .filler      (next_word[36]),
        .rule_active (rule_active),
        .rule_value0 (rule_value0),
        .rule_mask0  (rule_mask0),
        .is_sof      (next_flags[0]),
        .is_eof      (next_flags[1]),
        .is_align    (next_flags[2]),
        .is_data     (next_flags[3]),
        .prim_hit    (next_flags[4]),
        .prim_rule   (next_flags[7:5])
    );

    reg [36:0]      stored_word;
    reg [FLAGS-1:0] stored_flags;

    // Keep a copy of the oldest entry so that the head comes from a register
    always @(posedge clk) begin
        if (offer_valid && take) begin
            if (level > 6'd1) begin
                stored_word <= next_word;
                stored_flags <= next_flags;
            end else begin
                stored_word <= offer_word;
                stored_flags <= offer_flags;
            end
        end else if (offer_valid && empty) begin
            stored_word <= offer_word;
            stored_flags <= offer_flags;
        end
    end

    // Take the offered word directly while the FIFO is empty
    wire [36:0]      head_word = empty ? offer_word : stored_word;
    wire [FLAGS-1:0] head_flags = empty ? offer_flags : stored_flags;

    assign head_data = head_word[31:0];
    assign head_k = head_word[35:32];
    assign head_filler = head_word[36];
    assign head_sof = head_flags[0];
    assign head_eof = head_flags[1];
    assign head_align = head_flags[2];
    assign head_is_data = head_flags[3];
    assign head_prim_hit = head_flags[4];
    assign head_prim_rule = head_flags[7:5];

endmodule
