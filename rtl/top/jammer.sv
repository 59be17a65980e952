// Link jammer top

module jammer (
    input  wire        core_clk,
    input  wire        apb_clk,
    input  wire        core_rst_n,
    input  wire        apb_rst_n,
    input  wire [39:0] phy_rx0_data,
    input  wire        phy_rx0_valid,
    output wire [39:0] phy_tx0_data,
    output wire        phy_tx0_valid,
    output wire [35:0] cap0_data,
    output wire        cap0_valid,
    input  wire [39:0] phy_rx1_data,
    input  wire        phy_rx1_valid,
    output wire [39:0] phy_tx1_data,
    output wire        phy_tx1_valid,
    output wire [35:0] cap1_data,
    output wire        cap1_valid,
    input  wire [39:0] phy_rx2_data,
    input  wire        phy_rx2_valid,
    output wire [39:0] phy_tx2_data,
    output wire        phy_tx2_valid,
    output wire [35:0] cap2_data,
    output wire        cap2_valid,
    input  wire [39:0] phy_rx3_data,
    input  wire        phy_rx3_valid,
    output wire [39:0] phy_tx3_data,
    output wire        phy_tx3_valid,
    output wire [35:0] cap3_data,
    output wire        cap3_valid,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [10:0] scan_in,
    output wire [10:0] scan_out
);

    wire        core_reset_n;
    wire        apb_reset_n;
    wire [3:0]  lane_rst_n;

    wire        core_ready;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire        request;
    wire [15:0] request_addr;
    wire        request_write;
    wire [31:0] request_wdata;

    wire [15:0] bus_addr;
    wire        bus_write;
    wire [31:0] bus_wdata;
    wire        store_select;
    wire        desc_select;
    wire [3:0]  lane_select;
    wire        counter_select;
    wire        control_select;
    wire        store_rvalid;
    wire [31:0] store_rdata;
    wire        desc_rvalid;
    wire [31:0] desc_rdata;
    wire        lane_rvalid;
    wire [31:0] lane_rdata;
    wire        counter_rvalid;
    wire [31:0] counter_rdata;
    wire        control_rvalid;
    wire [31:0] control_rdata;

    wire [3:0]   st_req_valid;
    wire [47:0]  st_req_addr;
    wire [11:0]  st_req_tag;
    wire [3:0]   st_rsp_valid;
    wire [11:0]  st_rsp_tag;
    wire [255:0] st_rsp_data;
    wire [3:0]   desc_req_valid;
    wire [19:0]  desc_req_index;
    wire [3:0]   desc_rsp_valid;
    wire [255:0] desc_rsp_data;
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_rvalid;
    wire [127:0] cfg_rdata;
    wire [31:0]  evt;
    wire [15:0]  status_events;

    wire [7:0]   bank_enable;
    wire [7:0]   bank_write;
    wire [71:0]  bank_addr;
    wire [63:0]  bank_wdata;
    wire [63:0]  bank_wmask;
    wire [511:0] bank_rdata;
    wire [31:0]  out_hit;
    wire [23:0]  out_tag;
    wire [511:0] out_data;

    // Synchronize each reset in its own domain
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n_in  (apb_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (apb_reset_n)
    );

    // Cross from APB to the core register bus
    apb_slave u_apb_slave (
        .apb_clk       (apb_clk),
        .apb_reset_n   (apb_reset_n),
        .scan_en       (scan_en),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .core_ready    (core_ready),
        .core_ack      (core_ack),
        .core_rdata    (core_rdata),
        .request       (request),
        .request_addr  (request_addr),
        .request_write (request_write),
        .request_wdata (request_wdata)
    );

    apb_bridge u_apb_bridge (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .apb_reset_n    (apb_reset_n),
        .request        (request),
        .request_addr   (request_addr),
        .request_write  (request_write),
        .request_wdata  (request_wdata),
        .ready          (core_ready),
        .ack            (core_ack),
        .response_data  (core_rdata),
        .bus_addr       (bus_addr),
        .bus_write      (bus_write),
        .bus_wdata      (bus_wdata),
        .store_select   (store_select),
        .desc_select    (desc_select),
        .lane_select    (lane_select),
        .counter_select (counter_select),
        .control_select (control_select),
        .store_rvalid   (store_rvalid),
        .store_rdata    (store_rdata),
        .desc_rvalid    (desc_rvalid),
        .desc_rdata     (desc_rdata),
        .lane_rvalid    (lane_rvalid),
        .lane_rdata     (lane_rdata),
        .counter_rvalid (counter_rvalid),
        .counter_rdata  (counter_rdata),
        .control_rvalid (control_rvalid),
        .control_rdata  (control_rdata)
    );

    // Arbitrate the store banks
    store_port u_store_port (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_en       (scan_en),
        .request_valid (st_req_valid),
        .request_addr  (st_req_addr),
        .request_tag   (st_req_tag),
        .store_select  (store_select),
        .bus_addr      (bus_addr[14:2]),
        .bus_write     (bus_write),
        .bus_wdata     (bus_wdata),
        .store_rvalid  (store_rvalid),
        .store_rdata   (store_rdata),
        .bank_enable   (bank_enable),
        .bank_write    (bank_write),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_wmask    (bank_wmask),
        .bank_rdata    (bank_rdata),
        .out_hit       (out_hit),
        .out_tag       (out_tag),
        .out_data      (out_data)
    );

    store_return u_store_return (
        .out_hit        (out_hit),
        .out_tag        (out_tag),
        .out_data       (out_data),
        .response_valid (st_rsp_valid),
        .response_tag   (st_rsp_tag),
        .response_data  (st_rsp_data)
    );

    // Place the store banks
    sram_512x64 u_bank0 (
        .clk    (core_clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[8:0]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[63:0])
    );

    sram_512x64 u_bank1 (
        .clk    (core_clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[17:9]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[127:64])
    );

    sram_512x64 u_bank2 (
        .clk    (core_clk),
        .enable (bank_enable[2]),
        .write  (bank_write[2]),
        .addr   (bank_addr[26:18]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[191:128])
    );

    sram_512x64 u_bank3 (
        .clk    (core_clk),
        .enable (bank_enable[3]),
        .write  (bank_write[3]),
        .addr   (bank_addr[35:27]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[255:192])
    );

    sram_512x64 u_bank4 (
        .clk    (core_clk),
        .enable (bank_enable[4]),
        .write  (bank_write[4]),
        .addr   (bank_addr[44:36]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[319:256])
    );

    sram_512x64 u_bank5 (
        .clk    (core_clk),
        .enable (bank_enable[5]),
        .write  (bank_write[5]),
        .addr   (bank_addr[53:45]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[383:320])
    );

    sram_512x64 u_bank6 (
        .clk    (core_clk),
        .enable (bank_enable[6]),
        .write  (bank_write[6]),
        .addr   (bank_addr[62:54]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[447:384])
    );

    sram_512x64 u_bank7 (
        .clk    (core_clk),
        .enable (bank_enable[7]),
        .write  (bank_write[7]),
        .addr   (bank_addr[71:63]),
        .wdata  (bank_wdata),
        .wmask  (bank_wmask),
        .rdata  (bank_rdata[511:448])
    );

    // Serve descriptors, counters, interrupts and lane registers
    desc_table u_desc_table (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .request_valid  (desc_req_valid),
        .request_index  (desc_req_index),
        .response_valid (desc_rsp_valid),
        .response_data  (desc_rsp_data),
        .desc_select    (desc_select),
        .bus_addr       (bus_addr[7:2]),
        .bus_write      (bus_write),
        .bus_wdata      (bus_wdata),
        .desc_rvalid    (desc_rvalid),
        .desc_rdata     (desc_rdata)
    );

    event_counters u_event_counters (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .scan_en        (scan_en),
        .lane_events    (evt),
        .status_events  (status_events),
        .counter_select (counter_select),
        .bus_addr       (bus_addr[6:2]),
        .bus_write      (bus_write),
        .bus_wdata      (bus_wdata),
        .counter_rvalid (counter_rvalid),
        .counter_rdata  (counter_rdata)
    );

    irq_ctrl u_irq_ctrl (
        .core_clk       (core_clk),
        .core_reset_n   (core_reset_n),
        .apb_clk        (apb_clk),
        .apb_reset_n    (apb_reset_n),
        .status_events  (status_events),
        .control_select (control_select),
        .bus_addr       (bus_addr[7:2]),
        .bus_write      (bus_write),
        .bus_wdata      (bus_wdata[15:0]),
        .control_rvalid (control_rvalid),
        .control_rdata  (control_rdata),
        .irq            (irq)
    );

    lane_config u_lane_config (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .lane_select  (lane_select),
        .bus_addr     (bus_addr[9:2]),
        .bus_write    (bus_write),
        .bus_wdata    (bus_wdata),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_rdata    (cfg_rdata),
        .lane_rvalid  (lane_rvalid),
        .lane_rdata   (lane_rdata)
    );

    // Retime the lane resets
    lane_reset u_lane_reset0 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_mode    (scan_mode),
        .lane_rst_n   (lane_rst_n[0])
    );

    lane_reset u_lane_reset1 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_mode    (scan_mode),
        .lane_rst_n   (lane_rst_n[1])
    );

    lane_reset u_lane_reset2 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_mode    (scan_mode),
        .lane_rst_n   (lane_rst_n[2])
    );

    lane_reset u_lane_reset3 (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_mode    (scan_mode),
        .lane_rst_n   (lane_rst_n[3])
    );

    // Place the lanes
    lane u_lane0 (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0]),
        .phy_rx_data    (phy_rx0_data),
        .phy_rx_valid   (phy_rx0_valid),
        .phy_tx_data    (phy_tx0_data),
        .phy_tx_valid   (phy_tx0_valid),
        .cap_data       (cap0_data),
        .cap_valid      (cap0_valid),
        .st_req_valid   (st_req_valid[0]),
        .st_req_addr    (st_req_addr[11:0]),
        .st_req_tag     (st_req_tag[2:0]),
        .st_rsp_valid   (st_rsp_valid[0]),
        .st_rsp_tag     (st_rsp_tag[2:0]),
        .st_rsp_data    (st_rsp_data[63:0]),
        .desc_req_valid (desc_req_valid[0]),
        .desc_req_index (desc_req_index[4:0]),
        .desc_rsp_valid (desc_rsp_valid[0]),
        .desc_rsp_data  (desc_rsp_data[63:0]),
        .cfg_valid      (cfg_valid[0]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid[0]),
        .cfg_rdata      (cfg_rdata[31:0]),
        .evt            (evt[7:0])
    );

    lane u_lane1 (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2]),
        .phy_rx_data    (phy_rx1_data),
        .phy_rx_valid   (phy_rx1_valid),
        .phy_tx_data    (phy_tx1_data),
        .phy_tx_valid   (phy_tx1_valid),
        .cap_data       (cap1_data),
        .cap_valid      (cap1_valid),
        .st_req_valid   (st_req_valid[1]),
        .st_req_addr    (st_req_addr[23:12]),
        .st_req_tag     (st_req_tag[5:3]),
        .st_rsp_valid   (st_rsp_valid[1]),
        .st_rsp_tag     (st_rsp_tag[5:3]),
        .st_rsp_data    (st_rsp_data[127:64]),
        .desc_req_valid (desc_req_valid[1]),
        .desc_req_index (desc_req_index[9:5]),
        .desc_rsp_valid (desc_rsp_valid[1]),
        .desc_rsp_data  (desc_rsp_data[127:64]),
        .cfg_valid      (cfg_valid[1]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid[1]),
        .cfg_rdata      (cfg_rdata[63:32]),
        .evt            (evt[15:8])
    );

    lane u_lane2 (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4]),
        .phy_rx_data    (phy_rx2_data),
        .phy_rx_valid   (phy_rx2_valid),
        .phy_tx_data    (phy_tx2_data),
        .phy_tx_valid   (phy_tx2_valid),
        .cap_data       (cap2_data),
        .cap_valid      (cap2_valid),
        .st_req_valid   (st_req_valid[2]),
        .st_req_addr    (st_req_addr[35:24]),
        .st_req_tag     (st_req_tag[8:6]),
        .st_rsp_valid   (st_rsp_valid[2]),
        .st_rsp_tag     (st_rsp_tag[8:6]),
        .st_rsp_data    (st_rsp_data[191:128]),
        .desc_req_valid (desc_req_valid[2]),
        .desc_req_index (desc_req_index[14:10]),
        .desc_rsp_valid (desc_rsp_valid[2]),
        .desc_rsp_data  (desc_rsp_data[191:128]),
        .cfg_valid      (cfg_valid[2]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid[2]),
        .cfg_rdata      (cfg_rdata[95:64]),
        .evt            (evt[23:16])
    );

    lane u_lane3 (
        .core_clk       (core_clk),
        .rst_n          (lane_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6]),
        .phy_rx_data    (phy_rx3_data),
        .phy_rx_valid   (phy_rx3_valid),
        .phy_tx_data    (phy_tx3_data),
        .phy_tx_valid   (phy_tx3_valid),
        .cap_data       (cap3_data),
        .cap_valid      (cap3_valid),
        .st_req_valid   (st_req_valid[3]),
        .st_req_addr    (st_req_addr[47:36]),
        .st_req_tag     (st_req_tag[11:9]),
        .st_rsp_valid   (st_rsp_valid[3]),
        .st_rsp_tag     (st_rsp_tag[11:9]),
        .st_rsp_data    (st_rsp_data[255:192]),
        .desc_req_valid (desc_req_valid[3]),
        .desc_req_index (desc_req_index[19:15]),
        .desc_rsp_valid (desc_rsp_valid[3]),
        .desc_rsp_data  (desc_rsp_data[255:192]),
        .cfg_valid      (cfg_valid[3]),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rvalid     (cfg_rvalid[3]),
        .cfg_rdata      (cfg_rdata[127:96]),
        .evt            (evt[31:24])
    );

    // Leave the top's own chains to stitching
    assign scan_out[10:8] = 3'd0;

endmodule
