// Jammer lane

module lane #(
    parameter MATCH_RULES = 4
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out,
    input  wire [39:0] phy_rx_data,
    input  wire        phy_rx_valid,
    output wire [39:0] phy_tx_data,
    output wire        phy_tx_valid,
    output wire [35:0] cap_data,
    output wire        cap_valid,
    output wire        st_req_valid,
    output wire [11:0] st_req_addr,
    output wire [2:0]  st_req_tag,
    input  wire        st_rsp_valid,
    input  wire [2:0]  st_rsp_tag,
    input  wire [63:0] st_rsp_data,
    output wire        desc_req_valid,
    output wire [4:0]  desc_req_index,
    input  wire        desc_rsp_valid,
    input  wire [63:0] desc_rsp_data,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_rvalid,
    output wire [31:0] cfg_rdata,
    output reg  [7:0]  evt
);

    localparam RULES = MATCH_RULES;

    wire                rx_valid;
    wire [31:0]         rx_data;
    wire [3:0]          rx_k;
    wire                rx_filler;
    wire                rx_deletable;
    wire                rx_sof;
    wire                m_valid;
    wire [2:0]          m_fnum;
    wire                m_hit;
    wire [4:0]          m_desc;
    wire                cfg_enable;
    wire [1:0]          cfg_protocol;
    wire                fifo_max_clear;
    wire [RULES-1:0]    rule_enable;
    wire [RULES-1:0]    rule_kind;
    wire [5*RULES-1:0]  rule_desc;
    wire [32*RULES-1:0] rule_value0;
    wire [32*RULES-1:0] rule_mask0;
    wire [32*RULES-1:0] prim_data;
    wire [RULES-1:0]    prim_loaded;
    wire [3*RULES-1:0]  prim_action;
    wire [5:0]          fifo_level;
    wire [5:0]          fifo_max;
    wire [7:0]          rx_evt;
    wire [7:0]          tx_evt;

    // The transmit half finds delimiters itself and needs no rule number
    /* verilator lint_off PINCONNECTEMPTY */
    lane_rx #(.MATCH_RULES(RULES)) u_rx (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .phy_rx_data    (phy_rx_data),
        .phy_rx_valid   (phy_rx_valid),
        .cap_data       (cap_data),
        .cap_valid      (cap_valid),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rdata      (cfg_rdata),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_k           (rx_k),
        .rx_filler      (rx_filler),
        .rx_deletable   (rx_deletable),
        .rx_sof         (rx_sof),
        .rx_eof         (),
        .m_valid        (m_valid),
        .m_fnum         (m_fnum),
        .m_hit          (m_hit),
        .m_rule         (),
        .m_desc         (m_desc),
        .cfg_enable     (cfg_enable),
        .cfg_protocol   (cfg_protocol),
        .fifo_max_clear (fifo_max_clear),
        .rule_enable    (rule_enable),
        .rule_kind      (rule_kind),
        .rule_desc      (rule_desc),
        .rule_value0    (rule_value0),
        .rule_mask0     (rule_mask0),
        .prim_data      (prim_data),
        .prim_loaded    (prim_loaded),
        .prim_action    (prim_action),
        .fifo_level     (fifo_level),
        .fifo_max       (fifo_max),
        .rx_evt         (rx_evt)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    lane_tx #(.MATCH_RULES(RULES)) u_tx (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_k           (rx_k),
        .rx_filler      (rx_filler),
        .rx_deletable   (rx_deletable),
        .rx_sof         (rx_sof),
        .m_valid        (m_valid),
        .m_fnum         (m_fnum),
        .m_hit          (m_hit),
        .m_desc         (m_desc),
        .cfg_enable     (cfg_enable),
        .cfg_protocol   (cfg_protocol),
        .rule_enable    (rule_enable),
        .rule_kind      (rule_kind),
        .rule_desc      (rule_desc),
        .rule_value0    (rule_value0),
        .rule_mask0     (rule_mask0),
        .prim_data      (prim_data),
        .prim_loaded    (prim_loaded),
        .prim_action    (prim_action),
        .fifo_level     (fifo_level),
        .fifo_max       (fifo_max),
        .fifo_max_clear (fifo_max_clear),
        .st_req_valid   (st_req_valid),
        .st_req_addr    (st_req_addr),
        .st_req_tag     (st_req_tag),
        .st_rsp_valid   (st_rsp_valid),
        .st_rsp_tag     (st_rsp_tag),
        .st_rsp_data    (st_rsp_data),
        .desc_req_valid (desc_req_valid),
        .desc_req_index (desc_req_index),
        .desc_rsp_valid (desc_rsp_valid),
        .desc_rsp_data  (desc_rsp_data),
        .phy_tx_valid   (phy_tx_valid),
        .phy_tx_data    (phy_tx_data),
        .evt            (tx_evt)
    );

    // Register the event pulses at the port
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            evt <= 8'd0;
        else
            evt <= rx_evt | tx_evt;
    end

    // Scan chains are stitched in the layout
    assign scan_out = 2'b00;

endmodule
