// Delay line against delay ring

module delay_ring_miter #(
    parameter WIDTH = 38,
    parameter DEPTH = 20,
    parameter FIRST_BIT = 0,
    parameter LAST_BIT = WIDTH - 1,
    parameter INVARIANTS = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_payload
);

    wire             line_valid;
    wire [WIDTH-1:0] line_payload;
    wire             ring_valid;
    wire [WIDTH-1:0] ring_payload;

    lane_delay_line #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_line (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_payload  (in_payload),
        .out_valid   (line_valid),
        .out_payload (line_payload)
    );

    lane_delay_ring #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
    ) u_ring (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_payload  (in_payload),
        .out_valid   (ring_valid),
        .out_payload (ring_payload)
    );

    // Note the first reset
    //
    // Both designs start from any state, and nothing is compared before it.
    logic reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    // Count edges since the last reset, up to DEPTH
    localparam COUNT_BITS = $clog2(DEPTH + 1);

    logic [COUNT_BITS-1:0] cycles;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cycles <= '0;
        else if (cycles != COUNT_BITS'(DEPTH))
            cycles <= cycles + 1'b1;

    wire filled = cycles == COUNT_BITS'(DEPTH);

    // Compare the outputs
    always @* begin
        if (reset_seen) begin
            out_valid_equal: assert (line_valid == ring_valid);
            if (line_valid || ring_valid || filled)
                out_payload_equal: assert (line_payload[LAST_BIT:FIRST_BIT] == ring_payload[LAST_BIT:FIRST_BIT]);
        end
    end

    // Tie each stage of the line to its ring entry
    //
    // These invariants make the comparison inductive. Stage k of the line
    // holds the record of k + 1 edges ago, which the ring keeps in the entry
    // k + 1 places behind its pointer. A search for a trace leaves them out,
    // so that the trace it finds ends at a difference at the outputs.
    genvar place;
    genvar stage;

    generate
        if (INVARIANTS) begin : g_invariants
            always @* begin
                if (reset_seen) begin
                    pointer_one_hot: assert (u_ring.pointer != '0 && (u_ring.pointer & (u_ring.pointer - 1'b1)) == '0);
                    count_bound: assert (cycles <= COUNT_BITS'(DEPTH));
                end
            end

            for (place = 0; place < DEPTH; place = place + 1) begin : g_place
                for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_stage
                    localparam ENTRY = (place + 2 * DEPTH - 1 - stage) % DEPTH;

                    always @* begin
                        if (reset_seen && u_ring.pointer[place]) begin
                            valid_match: assert (u_line.valid[stage] == u_ring.g_entry[ENTRY].valid);
                            if (cycles > stage)
                                payload_match: assert (u_line.payload[stage][LAST_BIT:FIRST_BIT]
                                                       == u_ring.g_entry[ENTRY].payload[LAST_BIT:FIRST_BIT]);
                        end
                    end
                end
            end

            for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_unwritten
                always @*
                    if (reset_seen && cycles <= stage)
                        stage_empty: assert (!u_line.valid[stage]);
            end
        end
    endgenerate

endmodule
