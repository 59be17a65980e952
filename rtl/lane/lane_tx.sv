// Lane transmit half

module lane_tx #(
    parameter MATCH_RULES = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      rx_valid,
    input  wire [31:0]               rx_data,
    input  wire [3:0]                rx_k,
    input  wire                      rx_filler,
    input  wire                      rx_deletable,
    input  wire                      rx_sof,
    input  wire                      m_valid,
    input  wire [2:0]                m_fnum,
    input  wire                      m_hit,
    input  wire [4:0]                m_desc,
    input  wire                      cfg_enable,
    input  wire [1:0]                cfg_protocol,
    input  wire [MATCH_RULES-1:0]    rule_enable,
    input  wire [MATCH_RULES-1:0]    rule_kind,
    input  wire [5*MATCH_RULES-1:0]  rule_desc,
    input  wire [32*MATCH_RULES-1:0] rule_value0,
    input  wire [32*MATCH_RULES-1:0] rule_mask0,
    output wire [32*MATCH_RULES-1:0] prim_data,
    output wire [MATCH_RULES-1:0]    prim_loaded,
    output wire [3*MATCH_RULES-1:0]  prim_action,
    output wire [5:0]                fifo_level,
    output wire [5:0]                fifo_max,
    input  wire                      fifo_max_clear,
    output wire                      st_req_valid,
    output wire [11:0]               st_req_addr,
    output wire [2:0]                st_req_tag,
    input  wire                      st_rsp_valid,
    input  wire [2:0]                st_rsp_tag,
    input  wire [63:0]               st_rsp_data,
    output wire                      desc_req_valid,
    output wire [4:0]                desc_req_index,
    input  wire                      desc_rsp_valid,
    // Descriptor bits 31:29 and 7:4 are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]               desc_rsp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                      phy_tx_valid,
    output wire [39:0]               phy_tx_data,
    output wire [7:0]                evt
);

    localparam RULES = MATCH_RULES;

    wire        delayed_valid;
    wire [37:0] delayed;

    // Hold every record long enough for the frame's decision
    lane_delay #(.WIDTH(38), .DEPTH(20)) u_delay (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (rx_valid),
        .in_payload  ({rx_deletable, rx_filler, rx_k, rx_data}),
        .out_valid   (delayed_valid),
        .out_payload (delayed)
    );

    wire [32*RULES-1:0] prim_register;
    wire [3*RULES-1:0]  prim_kind;
    wire [RULES-1:0]    rule_active = rule_enable & rule_kind & prim_loaded;

    wire        slot;
    wire        take;
    wire [31:0] head_data;
    wire [3:0]  head_k;
    wire        head_filler;
    wire        head_sof;
    wire        head_eof;
    wire        head_align;
    wire        head_is_data;
    wire        head_prim_hit;
    wire [2:0]  head_prim_rule;

    lane_fifo #(.RULES(RULES)) u_fifo (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .protocol       (cfg_protocol),
        .enable         (cfg_enable),
        .rule_active    (rule_active),
        .rule_value0    (rule_value0),
        .rule_mask0     (rule_mask0),
        .in_valid       (delayed_valid),
        .in_data        (delayed[31:0]),
        .in_k           (delayed[35:32]),
        .in_filler      (delayed[36]),
        .in_deletable   (delayed[37]),
        .take           (take),
        .level_max_clear (fifo_max_clear),
        .slot           (slot),
        .head_data      (head_data),
        .head_k         (head_k),
        .head_filler    (head_filler),
        .head_sof       (head_sof),
        .head_eof       (head_eof),
        .head_align     (head_align),
        .head_is_data   (head_is_data),
        .head_prim_hit  (head_prim_hit),
        .head_prim_rule (head_prim_rule),
        .level          (fifo_level),
        .level_max      (fifo_max)
    );

    wire        loader_desc_request;
    wire [4:0]  loader_desc_index;
    wire        loader_desc_grant;
    wire        loader_desc_response;
    wire [2:0]  desc_action;
    wire        desc_half;
    wire [11:0] desc_addr;
    wire [31:0] desc_mask;
    wire [2:0]  lookup_fnum;
    wire        lookup_ready;
    wire        lookup_pass;
    wire [3:0]  lookup_control;
    wire [7:0]  lookup_index;
    wire [11:0] lookup_addr;
    wire [31:0] lookup_length_mask;
    wire        hit_event;

    lane_decision u_decision (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enable          (cfg_enable),
        .rx_valid        (rx_valid),
        .rx_sof          (rx_sof),
        .m_valid         (m_valid),
        .m_fnum          (m_fnum),
        .m_hit           (m_hit),
        .m_desc          (m_desc),
        .loader_request  (loader_desc_request),
        .loader_index    (loader_desc_index),
        .loader_grant    (loader_desc_grant),
        .loader_response (loader_desc_response),
        .response_action (desc_action),
        .response_half   (desc_half),
        .response_addr   (desc_addr),
        .response_mask   (desc_mask),
        .desc_req_valid  (desc_req_valid),
        .desc_req_index  (desc_req_index),
        .desc_rsp_valid  (desc_rsp_valid),
        .desc_rsp_fields ({desc_rsp_data[63:32], desc_rsp_data[28:8], desc_rsp_data[3:0]}),
        .lookup_fnum     (lookup_fnum),
        .lookup_ready    (lookup_ready),
        .lookup_pass     (lookup_pass),
        .lookup_control     (lookup_control),
        .lookup_index       (lookup_index),
        .lookup_addr        (lookup_addr),
        .lookup_length_mask (lookup_length_mask),
        .hit_event       (hit_event)
    );

    wire        body_request;
    wire [11:0] body_addr;
    wire        body_busy;
    wire        loader_store_request;
    wire [11:0] loader_store_addr;
    wire        loader_store_grant;
    wire [2:0]  next_tag;
    wire        response_valid;
    wire [2:0]  response_tag;
    wire [63:0] response_data;
    wire [2:0]  lookup_tag;
    wire        lookup_present;
    wire [63:0] lookup_data;

    lane_reader u_reader (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .body_request   (body_request),
        .body_addr      (body_addr),
        .body_busy      (body_busy),
        .loader_request (loader_store_request),
        .loader_addr    (loader_store_addr),
        .loader_grant   (loader_store_grant),
        .next_tag       (next_tag),
        .st_req_valid   (st_req_valid),
        .st_req_addr    (st_req_addr),
        .st_req_tag     (st_req_tag),
        .st_rsp_valid   (st_rsp_valid),
        .st_rsp_tag     (st_rsp_tag),
        .st_rsp_data    (st_rsp_data),
        .response_valid (response_valid),
        .response_tag   (response_tag),
        .response_data  (response_data),
        .lookup_tag     (lookup_tag),
        .lookup_present (lookup_present),
        .lookup_data    (lookup_data)
    );

    lane_prim_loader #(.RULES(RULES)) u_loader (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rule_enable    (rule_enable),
        .rule_kind      (rule_kind),
        .rule_desc      (rule_desc),
        .desc_request   (loader_desc_request),
        .desc_index     (loader_desc_index),
        .desc_grant     (loader_desc_grant),
        .desc_response  (loader_desc_response),
        .desc_action    (desc_action),
        .desc_half      (desc_half),
        .desc_addr      (desc_addr),
        .desc_mask      (desc_mask),
        .store_request  (loader_store_request),
        .store_addr     (loader_store_addr),
        .store_grant    (loader_store_grant),
        .store_tag      (next_tag),
        .response_valid (response_valid),
        .response_tag   (response_tag),
        .response_data  (response_data),
        .prim_data      (prim_register),
        .prim_action    (prim_kind),
        .prim_loaded    (prim_loaded)
    );

    genvar rule;

    // Read back zeros for a register that is not loaded
    generate
        for (rule = 0; rule < RULES; rule = rule + 1) begin : g_readback
            assign prim_data[32*rule +: 32] = prim_register[32*rule +: 32] & {32{prim_loaded[rule]}};
            assign prim_action[3*rule +: 3] = prim_kind[3*rule +: 3] & {3{prim_loaded[rule]}};
        end
    endgenerate

    wire        plan_valid;
    wire [31:0] plan_data;
    wire [3:0]  plan_k;
    wire        plan_filler;
    wire        plan_sof;
    wire        plan_eof;
    wire        plan_store;
    wire [2:0]  plan_tag;
    wire        plan_half;
    wire        plan_crc_insert;
    wire        plan_crc_recompute;
    wire        prim_event;
    wire        action_event;
    wire        late_event;
    wire        cut_event;

    lane_planner #(.RULES(RULES)) u_planner (
        .clk                (clk),
        .rst_n              (rst_n),
        .protocol           (cfg_protocol),
        .slot               (slot),
        .head_data          (head_data),
        .head_k             (head_k),
        .head_filler        (head_filler),
        .head_sof           (head_sof),
        .head_eof           (head_eof),
        .head_align         (head_align),
        .head_is_data       (head_is_data),
        .head_prim_hit      (head_prim_hit),
        .head_prim_rule     (head_prim_rule),
        .level              (fifo_level),
        .take               (take),
        .prim_data          (prim_register),
        .prim_action        (prim_kind),
        .lookup_fnum        (lookup_fnum),
        .lookup_ready       (lookup_ready),
        .lookup_pass        (lookup_pass),
        .lookup_control     (lookup_control),
        .lookup_index       (lookup_index),
        .lookup_addr        (lookup_addr),
        .lookup_length_mask (lookup_length_mask),
        .read_tag           (next_tag),
        .read_request       (body_request),
        .read_addr          (body_addr),
        .body_busy          (body_busy),
        .plan_valid         (plan_valid),
        .plan_data          (plan_data),
        .plan_k             (plan_k),
        .plan_filler        (plan_filler),
        .plan_sof           (plan_sof),
        .plan_eof           (plan_eof),
        .plan_store         (plan_store),
        .plan_tag           (plan_tag),
        .plan_half          (plan_half),
        .plan_crc_insert    (plan_crc_insert),
        .plan_crc_recompute (plan_crc_recompute),
        .prim_event         (prim_event),
        .action_event       (action_event),
        .late_event         (late_event),
        .cut_event          (cut_event)
    );

    wire        underrun_event;
    wire        crc_kept_event;
    wire        out_valid;
    wire [31:0] out_data;
    wire [3:0]  out_k;
    wire        out_fc_eof;

    lane_output u_output (
        .clk                (clk),
        .rst_n              (rst_n),
        .protocol           (cfg_protocol),
        .plan_valid         (plan_valid),
        .plan_data          (plan_data),
        .plan_k             (plan_k),
        .plan_filler        (plan_filler),
        .plan_sof           (plan_sof),
        .plan_eof           (plan_eof),
        .plan_store         (plan_store),
        .plan_tag           (plan_tag),
        .plan_half          (plan_half),
        .plan_crc_insert    (plan_crc_insert),
        .plan_crc_recompute (plan_crc_recompute),
        .lookup_tag         (lookup_tag),
        .lookup_present     (lookup_present),
        .lookup_data        (lookup_data),
        .underrun_event     (underrun_event),
        .crc_kept_event     (crc_kept_event),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_k              (out_k),
        .out_fc_eof         (out_fc_eof)
    );

    lane_encoder u_encoder (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (out_valid),
        .in_data   (out_data),
        .in_k      (out_k),
        .in_fc_eof (out_fc_eof),
        .out_valid (phy_tx_valid),
        .out_data  (phy_tx_data)
    );

    reg  [1:0] hit_owed;
    wire [2:0] hit_total = {1'b0, hit_owed} + {2'b00, hit_event} + {2'b00, prim_event};

    // A frame rule hit and a primitive substitution can meet in one cycle, so
    // the second pulse is sent in a following cycle to keep the count exact.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit_owed <= 2'd0;
        else if (hit_total != 3'd0)
            hit_owed <= hit_total[1:0] - 2'd1;
    end

    reg kept_owed;

    // A body cut and a kept CRC share event bit 7. They come from different
    // frames but can meet in one cycle, so the second pulse is sent in the
    // following cycle to keep the count exact.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            kept_owed <= 1'b0;
        else
            kept_owed <= cut_event && crc_kept_event;
    end

    wire short_event = cut_event || crc_kept_event || kept_owed;

    // Collect the transmit events, leaving bits 0, 3 and 4 to the receive half
    assign evt = {short_event, underrun_event, late_event, 2'b00, action_event, hit_total != 3'd0, 1'b0};

endmodule
