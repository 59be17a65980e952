// Store read port

module lane_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        body_request,
    input  wire [11:0] body_addr,
    input  wire        body_busy,
    input  wire        loader_request,
    input  wire [11:0] loader_addr,
    output wire        loader_grant,
    output wire [2:0]  next_tag,
    output reg         st_req_valid,
    output reg  [11:0] st_req_addr,
    output reg  [2:0]  st_req_tag,
    input  wire        st_rsp_valid,
    input  wire [2:0]  st_rsp_tag,
    input  wire [63:0] st_rsp_data,
    output reg         response_valid,
    output reg  [2:0]  response_tag,
    output reg  [63:0] response_data,
    input  wire [2:0]  lookup_tag,
    output wire        lookup_present,
    output wire [63:0] lookup_data
);

    reg [2:0] tag_count;
    reg [1:0] recent_valid;
    reg [1:0] recent_residue [0:1];

    // Let the loader read only outside bodies and away from recent reads of
    // the same bank residue, because two such reads within 4 cycles can both
    // return in one cycle.
    wire residue_free = !(st_req_valid && st_req_addr[1:0] == loader_addr[1:0])
                      && !(recent_valid[0] && recent_residue[0] == loader_addr[1:0])
                      && !(recent_valid[1] && recent_residue[1] == loader_addr[1:0]);

    assign loader_grant = loader_request && !body_request && !body_busy && residue_free;
    assign next_tag = tag_count;

    wire send = body_request || loader_grant;

    // Send one request per cycle with the next tag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_req_valid <= 1'b0;
            tag_count <= 3'd0;
            recent_valid <= 2'd0;
        end else begin
            st_req_valid <= send;
            if (send)
                tag_count <= tag_count + 3'd1;
            recent_valid <= {recent_valid[0], st_req_valid};
        end
    end

    always @(posedge clk) begin
        st_req_addr <= body_request ? body_addr : loader_addr;
        st_req_tag <= tag_count;
        recent_residue[0] <= st_req_addr[1:0];
        recent_residue[1] <= recent_residue[0];
    end

    // Register the response at the north edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            response_valid <= 1'b0;
        else
            response_valid <= st_rsp_valid;
    end

    always @(posedge clk) begin
        response_tag <= st_rsp_tag;
        response_data <= st_rsp_data;
    end

    reg [7:0] present;

    integer entry;

    // Mark an entry empty when its tag is sent again, full when the word lands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present <= 8'd0;
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (send && tag_count == entry[2:0])
                    present[entry] <= 1'b0;
                else if (response_valid && response_tag == entry[2:0])
                    present[entry] <= 1'b1;
            end
        end
    end

    wire [7:0]      entry_clk;
    wire [64*8-1:0] buffer;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_entry
            clock_gate u_gate (
                .clk     (clk),
                .enable  (response_valid && response_tag == index),
                .scan_en (scan_en),
                .gclk    (entry_clk[index])
            );

            reg [63:0] word;

            always @(posedge entry_clk[index])
                word <= response_data;

            assign buffer[64*index +: 64] = word;
        end
    endgenerate

    // Bypass the buffer for a word that lands in the cycle of its use
    wire bypass = response_valid && response_tag == lookup_tag;

    assign lookup_present = bypass || present[lookup_tag];
    assign lookup_data = bypass ? response_data : buffer[64*lookup_tag +: 64];

    // Two reads of one bank residue within 4 cycles can return together
    property residue_spacing;
        @(posedge clk)
        st_req_valid |-> !($past(st_req_valid, 1) && $past(st_req_addr[1:0], 1) == st_req_addr[1:0])
                      && !($past(st_req_valid, 2) && $past(st_req_addr[1:0], 2) == st_req_addr[1:0])
                      && !($past(st_req_valid, 3) && $past(st_req_addr[1:0], 3) == st_req_addr[1:0]);
    endproperty

    assert property (residue_spacing);

endmodule
