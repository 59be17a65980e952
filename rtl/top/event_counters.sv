// Event counters

module event_counters (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_en,
    input  wire [31:0] lane_events,
    output wire [15:0] status_events,
    input  wire        counter_select,
    input  wire [6:2]  bus_addr,
    input  wire        bus_write,
    input  wire [31:0] bus_wdata,
    output reg         counter_rvalid,
    output reg  [31:0] counter_rdata
);

    genvar counter;

    reg  [31:0] events;
    wire [31:0] count [0:31];
    wire [31:0] wrapped;

    // Register the lanes' event pulses
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            events <= 32'd0;
        else
            events <= lane_events;
    end

    // Register an APB write for the counters
    reg        write;
    reg [4:0]  write_index;
    reg [31:0] write_value;
    wire       write_clk;

    clock_gate u_write_gate (
        .clk     (core_clk),
        .enable  (counter_select & bus_write),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    always @(posedge write_clk) begin
        write_index <= bus_addr[6:2];
        write_value <= bus_wdata;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            write <= 1'b0;
        else
            write <= counter_select & bus_write;
    end

    // Count each event, and let a write replace the count
    generate
        for (counter = 0; counter < 32; counter = counter + 1) begin : g_counter
            reg  [31:0] value;
            wire        counter_clk;
            wire        written = write & (write_index == counter);
            wire [32:0] next    = {1'b0, value} + 33'd1;

            // Keep the gate open during reset, so that the asynchronous clear also
            // acts at a clock edge when reset is already low at power-up
            clock_gate u_counter_gate (
                .clk     (core_clk),
                .enable  (events[counter] | written | ~core_reset_n),
                .scan_en (scan_en),
                .gclk    (counter_clk)
            );

            always @(posedge counter_clk or negedge core_reset_n) begin
                if (!core_reset_n)
                    value <= 32'd0;
                else if (written)
                    value <= write_value;
                else
                    value <= next[31:0];
            end

            assign count[counter]   = value;
            assign wrapped[counter] = events[counter] & ~written & next[32];
        end
    endgenerate

    // Flag a wrap for the lane
    reg [3:0] overflow;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            overflow <= 4'd0;
        else begin
            overflow[0] <= |wrapped[7:0];
            overflow[1] <= |wrapped[15:8];
            overflow[2] <= |wrapped[23:16];
            overflow[3] <= |wrapped[31:24];
        end
    end

    // Order the status events as overflow, underrun, late decision and error for each lane
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign status_events[4 * lane]     = overflow[lane];
            assign status_events[4 * lane + 1] = events[8 * lane + 6];
            assign status_events[4 * lane + 2] = events[8 * lane + 5];
            assign status_events[4 * lane + 3] = events[8 * lane + 3] | events[8 * lane + 4] | events[8 * lane + 7];
        end
    endgenerate

    // Answer APB accesses
    reg       access;
    reg       access_read;
    reg [4:0] access_index;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            access         <= 1'b0;
            access_read    <= 1'b0;
            access_index   <= 5'd0;
            counter_rvalid <= 1'b0;
            counter_rdata  <= 32'd0;
        end else begin
            access         <= counter_select;
            access_read    <= counter_select & ~bus_write;
            access_index   <= bus_addr[6:2];
            counter_rvalid <= access;
            counter_rdata  <= {32{access_read}} & count[access_index];
        end
    end

endmodule
