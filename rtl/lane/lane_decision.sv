// Frame decision table

module lane_decision (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        rx_valid,
    input  wire        rx_sof,
    input  wire        m_valid,
    input  wire [2:0]  m_fnum,
    input  wire        m_hit,
    input  wire [4:0]  m_desc,
    input  wire        loader_request,
    input  wire [4:0]  loader_index,
    output wire        loader_grant,
    output wire        loader_response,
    output wire [2:0]  response_action,
    output wire        response_half,
    output wire [11:0] response_addr,
    output wire [31:0] response_mask,
    output reg         desc_req_valid,
    output reg  [4:0]  desc_req_index,
    input  wire        desc_rsp_valid,
    input  wire [56:0] desc_rsp_fields,
    input  wire [2:0]  lookup_fnum,
    output wire        lookup_ready,
    output wire        lookup_pass,
    output wire [3:0]  lookup_control,
    output wire [7:0]  lookup_index,
    output wire [11:0] lookup_addr,
    output wire [31:0] lookup_length_mask,
    output wire        hit_event
);

    wire frame_request = m_valid && m_hit && enable;

    assign loader_grant = loader_request && !frame_request;
    assign hit_event = m_valid && m_hit;

    reg [3:0] owner_valid;
    reg [3:0] owner_loader;
    reg [2:0] owner_fnum [0:3];

    // Request descriptors, frames ahead of the loader
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_req_valid <= 1'b0;
            owner_valid <= 4'd0;
        end else begin
            desc_req_valid <= frame_request || loader_request;
            owner_valid <= {owner_valid[2:0], frame_request || loader_request};
        end
    end

    // Track whom each response belongs to over the fixed latency
    always @(posedge clk) begin
        desc_req_index <= frame_request ? m_desc : loader_index;
        owner_loader <= {owner_loader[2:0], !frame_request};
        owner_fnum[0] <= m_fnum;
        owner_fnum[1] <= owner_fnum[0];
        owner_fnum[2] <= owner_fnum[1];
        owner_fnum[3] <= owner_fnum[2];
    end

    reg        response_valid;
    reg [56:0] response_word;

    // Register the response at the north edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= desc_rsp_valid;
    end

    always @(posedge clk)
        response_word <= desc_rsp_fields;

    wire response_ok = response_valid && owner_valid[3];
    wire frame_write = response_ok && !owner_loader[3];

    assign loader_response = response_ok && owner_loader[3];
    assign response_action = response_word[2:0];
    assign response_half = response_word[24];
    assign response_addr = response_word[23:12];
    assign response_mask = response_word[56:25];

    reg [2:0] sof_count;
    reg [7:0] ready;
    reg [7:0] pass;

    wire pass_write = m_valid && !frame_request;

    integer entry;

    // Clear an entry at its frame's SOF and set it when the decision is known
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_count <= 3'd0;
            ready <= 8'd0;
            pass <= 8'd0;
        end else begin
            if (rx_valid && rx_sof)
                sof_count <= sof_count + 3'd1;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (pass_write && m_fnum == entry[2:0]) begin
                    ready[entry] <= 1'b1;
                    pass[entry] <= 1'b1;
                end else if (frame_write && owner_fnum[3] == entry[2:0]) begin
                    ready[entry] <= 1'b1;
                    pass[entry] <= 1'b0;
                end else if (rx_valid && rx_sof && sof_count == entry[2:0]) begin
                    ready[entry] <= 1'b0;
                end
            end
        end
    end

    // Write the fields that frames use into the entry through a clock gate
    wire [7:0]      entry_clk;
    wire [56*8-1:0] descriptors;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            clock_gate u_gate (
                .clk     (clk),
                .enable  (frame_write && owner_fnum[3] == index),
                .scan_en (scan_en),
                .gclk    (entry_clk[index])
            );

            reg [55:0] fields;

            always @(posedge entry_clk[index])
                fields <= {response_word[56:25], response_word[23:0]};

            assign descriptors[56*index +: 56] = fields;
        end
    endgenerate

    assign lookup_ready = ready[lookup_fnum];
    assign lookup_pass = pass[lookup_fnum];
    wire [55:0] lookup_fields = descriptors[56*lookup_fnum +: 56];

    assign lookup_control = lookup_fields[3:0];
    assign lookup_index = lookup_fields[11:4];
    assign lookup_addr = lookup_fields[23:12];
    assign lookup_length_mask = lookup_fields[55:24];

endmodule
