// Lane receive path

module lane_rx #(
    parameter MATCH_RULES = 4
) (
    input  wire                       core_clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    input  wire [39:0]                phy_rx_data,
    input  wire                       phy_rx_valid,
    output wire [35:0]                cap_data,
    output wire                       cap_valid,

    input  wire                       cfg_valid,
    input  wire                       cfg_write,
    input  wire [7:0]                 cfg_addr,
    input  wire [31:0]                cfg_wdata,
    output wire                       cfg_rvalid,
    output wire [31:0]                cfg_rdata,

    output reg                        rx_valid,
    output reg  [31:0]                rx_data,
    output reg  [3:0]                 rx_k,
    output reg                        rx_filler,
    output reg                        rx_deletable,
    output reg                        rx_sof,
    output reg                        rx_eof,

    output wire                       m_valid,
    output wire [2:0]                 m_fnum,
    output wire                       m_hit,
    output wire [2:0]                 m_rule,
    output wire [4:0]                 m_desc,

    output wire                       cfg_enable,
    output wire [1:0]                 cfg_protocol,
    output wire                       fifo_max_clear,
    output wire [MATCH_RULES-1:0]     rule_enable,
    output wire [MATCH_RULES-1:0]     rule_kind,
    output wire [5*MATCH_RULES-1:0]   rule_desc,
    output wire [32*MATCH_RULES-1:0]  rule_value0,
    output wire [32*MATCH_RULES-1:0]  rule_mask0,

    input  wire [32*MATCH_RULES-1:0]  prim_data,
    input  wire [MATCH_RULES-1:0]     prim_loaded,
    input  wire [3*MATCH_RULES-1:0]   prim_action,
    input  wire [5:0]                 fifo_level,
    input  wire [5:0]                 fifo_max,

    output wire [7:0]                 rx_evt
);

    reg        input_valid;
    reg [39:0] input_word;

    wire [192*MATCH_RULES-1:0] rule_value;
    wire [192*MATCH_RULES-1:0] rule_mask;
    wire [6*MATCH_RULES-1:0]   rule_mask_used;

    wire        decoded_valid;
    wire [31:0] decoded_data;
    wire [3:0]  decoded_k;
    wire        coding_error;

    wire        class_valid;
    wire [31:0] class_data;
    wire [3:0]  class_k;
    wire        class_primitive;
    wire        class_sof;
    wire        class_unclosed;
    wire        class_eof;
    wire        class_within_frame;
    wire        class_filler;
    wire        class_cont;
    wire        class_align;
    wire        class_idle;

    wire [31:0] header_data;
    wire [2:0]  header_index;
    wire        header_counted;
    wire        header_eof;
    wire        frame_error;

    wire        tap_valid;
    wire [31:0] tap_data;
    wire [3:0]  tap_k;
    wire        frame_sof;
    wire        frame_eof;
    wire        frame_filler;
    wire        frame_deletable;
    wire [2:0]  frame_number;

    // Register the PHY word
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= phy_rx_valid;
    end

    always @(posedge core_clk) begin
        input_word <= phy_rx_data;
    end

    lane_regs #(
        .MATCH_RULES (MATCH_RULES)
    ) u_regs (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .cfg_enable     (cfg_enable),
        .cfg_protocol   (cfg_protocol),
        .fifo_max_clear (fifo_max_clear),
        .rule_enable    (rule_enable),
        .rule_kind      (rule_kind),
        .rule_desc      (rule_desc),
        .rule_value     (rule_value),
        .rule_mask      (rule_mask),
        .rule_mask_used (rule_mask_used),
        .prim_data      (prim_data),
        .prim_loaded    (prim_loaded),
        .prim_action    (prim_action),
        .fifo_level     (fifo_level),
        .fifo_max       (fifo_max)
    );

    // Pass the first header word of each rule to the transmit half
    genvar rule;
    generate
        for (rule = 0; rule < MATCH_RULES; rule = rule + 1) begin : g_rule
            assign rule_value0[32*rule +: 32] = rule_value[192*rule +: 32];
            assign rule_mask0[32*rule +: 32] = rule_mask[192*rule +: 32];
        end
    endgenerate

    lane_decoder u_decoder (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .word_valid   (input_valid),
        .word_code    (input_word),
        .dword_valid  (decoded_valid),
        .dword_data   (decoded_data),
        .dword_k      (decoded_k),
        .coding_error (coding_error)
    );

    lane_classifier u_classifier (
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .protocol          (cfg_protocol),
        .in_valid          (decoded_valid),
        .in_data           (decoded_data),
        .in_k              (decoded_k),
        .word_valid        (class_valid),
        .word_data         (class_data),
        .word_k            (class_k),
        .word_primitive    (class_primitive),
        .word_sof          (class_sof),
        .word_unclosed     (class_unclosed),
        .word_eof          (class_eof),
        .word_within_frame (class_within_frame),
        .word_filler       (class_filler),
        .word_cont         (class_cont),
        .word_align        (class_align),
        .word_idle         (class_idle)
    );

    lane_tracker u_tracker (
        .core_clk        (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .protocol        (cfg_protocol),
        .in_valid        (class_valid),
        .in_data         (class_data),
        .in_k            (class_k),
        .in_primitive    (class_primitive),
        .in_sof          (class_sof),
        .in_unclosed     (class_unclosed),
        .in_eof          (class_eof),
        .in_within_frame (class_within_frame),
        .in_filler       (class_filler),
        .in_cont         (class_cont),
        .in_align        (class_align),
        .in_idle         (class_idle),
        .header_data     (header_data),
        .header_index    (header_index),
        .header_counted  (header_counted),
        .header_eof      (header_eof),
        .frame_error     (frame_error),
        .tap_valid       (tap_valid),
        .tap_data        (tap_data),
        .tap_k           (tap_k),
        .frame_sof       (frame_sof),
        .frame_eof       (frame_eof),
        .frame_filler    (frame_filler),
        .frame_deletable (frame_deletable),
        .frame_number    (frame_number)
    );

    assign cap_data = {tap_k, tap_data};
    assign cap_valid = tap_valid;

    lane_matcher #(
        .MATCH_RULES (MATCH_RULES)
    ) u_matcher (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .rule_enable    (rule_enable),
        .rule_kind      (rule_kind),
        .rule_desc      (rule_desc),
        .rule_value     (rule_value),
        .rule_mask      (rule_mask),
        .rule_mask_used (rule_mask_used),
        .header_data    (header_data),
        .header_index   (header_index),
        .header_counted (header_counted),
        .header_eof     (header_eof),
        .frame_sof      (frame_sof),
        .frame_eof      (frame_eof),
        .frame_number   (frame_number),
        .m_valid        (m_valid),
        .m_fnum         (m_fnum),
        .m_hit          (m_hit),
        .m_rule         (m_rule),
        .m_desc         (m_desc)
    );

    // Register the record beside the match result
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
            rx_filler <= 1'b0;
            rx_deletable <= 1'b0;
            rx_sof <= 1'b0;
            rx_eof <= 1'b0;
        end else begin
            rx_valid <= tap_valid;
            rx_filler <= frame_filler;
            rx_deletable <= frame_deletable;
            rx_sof <= frame_sof;
            rx_eof <= frame_eof;
        end
    end

    always @(posedge core_clk) begin
        rx_data <= tap_data;
        rx_k <= tap_k;
    end

    // Report frames, coding errors and frame errors
    assign rx_evt = {3'd0, frame_error, coding_error, 2'd0, rx_sof};

endmodule
