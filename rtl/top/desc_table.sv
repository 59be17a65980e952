// Descriptor table

module desc_table (
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         scan_en,
    input  wire [3:0]   request_valid,
    input  wire [19:0]  request_index,
    output reg  [3:0]   response_valid,
    output wire [255:0] response_data,
    input  wire         desc_select,
    input  wire [7:2]   bus_addr,
    input  wire         bus_write,
    input  wire [31:0]  bus_wdata,
    output reg          desc_rvalid,
    output reg  [31:0]  desc_rdata
);

    genvar entry;
    genvar lane;

    wire [63:0] table_word [0:31];
    wire [63:0] port_word [0:3];

    // Stage the low word, keeping only the bits that a descriptor defines
    reg  [24:0] staged_low;
    wire        stage_clk;

    clock_gate u_stage_gate (
        .clk     (core_clk),
        .enable  (desc_select & bus_write & ~bus_addr[2]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk) begin
        staged_low <= {bus_wdata[28:8], bus_wdata[3:0]};
    end

    // Register the high word and its index for the commit
    reg         commit;
    reg  [4:0]  commit_index;
    reg  [31:0] commit_high;
    wire        commit_clk;

    clock_gate u_commit_gate (
        .clk     (core_clk),
        .enable  (desc_select & bus_write & bus_addr[2]),
        .scan_en (scan_en),
        .gclk    (commit_clk)
    );

    always @(posedge commit_clk) begin
        commit_index <= bus_addr[7:3];
        commit_high  <= bus_wdata;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            commit <= 1'b0;
        else
            commit <= desc_select & bus_write & bus_addr[2];
    end

    // Write both words of a descriptor in one cycle, bits 7:4 and 31:29 are not stored and read as zero
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_entry
            reg  [24:0] low;
            reg  [31:0] high;
            wire        entry_clk;

            clock_gate u_entry_gate (
                .clk     (core_clk),
                .enable  (commit & (commit_index == entry)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                low  <= staged_low;
                high <= commit_high;
            end

            assign table_word[entry] = {high, 3'd0, low[24:4], 4'd0, low[3:0]};
        end
    endgenerate

    // Borrow lane 0's read port for an APB read in a cycle without a lane 0 request
    reg       read_pending;
    reg       read_high;
    reg [4:0] read_index;
    wire      borrow = read_pending & ~request_valid[0];

    // Read for each lane, index register first, then the data register
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_port
            reg  [4:0]  index;
            reg         reading;
            reg  [63:0] data;
            wire        data_clk;

            if (lane == 0) begin : g_shared
                always @(posedge core_clk) begin
                    index <= borrow ? read_index : request_index[4:0];
                end
            end else begin : g_own
                always @(posedge core_clk) begin
                    index <= request_index[5 * lane +: 5];
                end
            end

            always @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    reading              <= 1'b0;
                    response_valid[lane] <= 1'b0;
                end else begin
                    reading              <= request_valid[lane];
                    response_valid[lane] <= reading;
                end
            end

            clock_gate u_data_gate (
                .clk     (core_clk),
                .enable  (reading),
                .scan_en (scan_en),
                .gclk    (data_clk)
            );

            assign port_word[lane] = table_word[index];

            always @(posedge data_clk) begin
                data <= port_word[lane];
            end

            assign response_data[64 * lane +: 64] = data;
        end
    endgenerate

    // Answer APB accesses, reads from the committed descriptor
    reg written;
    reg borrowed;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_pending <= 1'b0;
            read_high    <= 1'b0;
            read_index   <= 5'd0;
            written      <= 1'b0;
            borrowed     <= 1'b0;
            desc_rvalid  <= 1'b0;
            desc_rdata   <= 32'd0;
        end else begin
            if (desc_select) begin
                read_high  <= bus_addr[2];
                read_index <= bus_addr[7:3];
            end
            read_pending <= (desc_select & ~bus_write) | (read_pending & ~borrow);
            written      <= desc_select & bus_write;
            borrowed     <= borrow;
            desc_rvalid  <= written | borrowed;
            desc_rdata   <= {32{borrowed}} & (read_high ? port_word[0][63:32] : port_word[0][31:0]);
        end
    end

endmodule
