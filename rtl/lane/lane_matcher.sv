// Header matcher

module lane_matcher #(
    parameter MATCH_RULES = 4
) (
    input  wire                       core_clk,
    input  wire                       rst_n,

    input  wire [MATCH_RULES-1:0]     rule_enable,
    input  wire [MATCH_RULES-1:0]     rule_kind,
    input  wire [5*MATCH_RULES-1:0]   rule_desc,
    input  wire [192*MATCH_RULES-1:0] rule_value,
    input  wire [192*MATCH_RULES-1:0] rule_mask,
    input  wire [6*MATCH_RULES-1:0]   rule_mask_used,

    input  wire [31:0]                header_data,
    input  wire [2:0]                 header_index,
    input  wire                       header_counted,
    input  wire                       header_eof,

    input  wire                       frame_sof,
    input  wire                       frame_eof,
    input  wire [2:0]                 frame_number,

    output reg                        m_valid,
    output reg  [2:0]                 m_fnum,
    output reg                        m_hit,
    output reg  [2:0]                 m_rule,
    output reg  [4:0]                 m_desc
);

    reg [MATCH_RULES-1:0] miss;
    reg                   header_step;
    reg                   header_last;
    reg [MATCH_RULES-1:0] matching;
    reg                   pending;
    reg [2:0]             winner;
    reg [4:0]             winner_desc;

    wire [MATCH_RULES-1:0] miss_next;

    integer rule_index;

    // Flag the header dwords that an early EOF leaves missing
    wire [5:0] missing_dwords = 6'b111111 << header_index;

    // Compare the header dword with every rule
    genvar rule;
    generate
        for (rule = 0; rule < MATCH_RULES; rule = rule + 1) begin : g_rule
            reg [31:0] value_word;
            reg [31:0] mask_word;

            always @(*) begin
                case (header_index)
                    3'd0: value_word = rule_value[192*rule +: 32];
                    3'd1: value_word = rule_value[192*rule + 32 +: 32];
                    3'd2: value_word = rule_value[192*rule + 64 +: 32];
                    3'd3: value_word = rule_value[192*rule + 96 +: 32];
                    3'd4: value_word = rule_value[192*rule + 128 +: 32];
                    default: value_word = rule_value[192*rule + 160 +: 32];
                endcase
            end

            always @(*) begin
                case (header_index)
                    3'd0: mask_word = rule_mask[192*rule +: 32];
                    3'd1: mask_word = rule_mask[192*rule + 32 +: 32];
                    3'd2: mask_word = rule_mask[192*rule + 64 +: 32];
                    3'd3: mask_word = rule_mask[192*rule + 96 +: 32];
                    3'd4: mask_word = rule_mask[192*rule + 128 +: 32];
                    default: mask_word = rule_mask[192*rule + 160 +: 32];
                endcase
            end

            wire differs = |((header_data ^ value_word) & mask_word);
            wire missing = |(rule_mask_used[6*rule +: 6] & missing_dwords);

            assign miss_next[rule] = header_eof ? missing : differs;
        end
    endgenerate

    // Register the compare one stage early to keep the decision shallow
    always @(posedge core_clk) begin
        miss <= miss_next;
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_step <= 1'b0;
            header_last <= 1'b0;
        end else begin
            header_step <= header_counted & (header_index < 3'd6);
            header_last <= header_counted & (header_index == 3'd5);
        end
    end

    // Sample the enabled frame rules at SOF
    wire [MATCH_RULES-1:0] frame_rules = rule_enable & ~rule_kind;
    wire                   no_rules = frame_sof & ~(|frame_rules);
    wire                   finish = pending & (header_last | frame_eof);
    wire                   decide = no_rules | finish;

    wire [MATCH_RULES-1:0] still_matching = matching & ~miss;
    wire [MATCH_RULES-1:0] hits = finish ? still_matching : {MATCH_RULES{1'b0}};

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            matching <= {MATCH_RULES{1'b0}};
            pending <= 1'b0;
        end else if (frame_sof) begin
            matching <= frame_rules;
            pending <= |frame_rules;
        end else if (finish) begin
            pending <= 1'b0;
        end else if (pending & header_step) begin
            matching <= still_matching;
        end
    end

    // Let the lowest matching rule win
    always @(*) begin
        winner = 3'd0;
        winner_desc = 5'd0;
        for (rule_index = MATCH_RULES - 1; rule_index >= 0; rule_index = rule_index - 1) begin
            if (hits[rule_index]) begin
                winner = rule_index[2:0];
                winner_desc = rule_desc[5*rule_index +: 5];
            end
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            m_valid <= 1'b0;
        else
            m_valid <= decide;
    end

    always @(posedge core_clk) begin
        m_fnum <= frame_number;
        m_hit <= |hits;
        m_rule <= winner;
        m_desc <= winner_desc;
    end

endmodule
