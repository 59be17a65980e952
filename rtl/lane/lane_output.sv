// Output path

module lane_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  protocol,
    input  wire        plan_valid,
    input  wire [31:0] plan_data,
    input  wire [3:0]  plan_k,
    input  wire        plan_filler,
    input  wire        plan_sof,
    input  wire        plan_eof,
    input  wire        plan_store,
    input  wire [2:0]  plan_tag,
    input  wire        plan_half,
    input  wire        plan_crc_insert,
    input  wire        plan_crc_recompute,
    output wire [2:0]  lookup_tag,
    input  wire        lookup_present,
    input  wire [63:0] lookup_data,
    output reg         underrun_event,
    output reg         crc_kept_event,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [3:0]  out_k,
    output reg         out_fc_eof
);

    localparam DEPTH = 7;

    wire sas = protocol == 2'd1;
    wire sata = protocol == 2'd2;

    // Take only K28.5 or K28.3 alone in byte 0 as a primitive
    function is_primitive;
        input [7:0] byte0;
        input [3:0] k;
        begin
            is_primitive = k == 4'b0001 && (byte0 == 8'hBC || byte0 == 8'h7C);
        end
    endfunction

    reg [DEPTH-1:0] delay_valid;
    reg [45:0]      delay_entry [0:DEPTH-1];

    integer stage;

    // Delay the plan by the store read latency
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_valid <= {DEPTH{1'b0}};
        else
            delay_valid <= {delay_valid[DEPTH-2:0], plan_valid};
    end

    always @(posedge clk) begin
        delay_entry[0] <= {plan_crc_recompute, plan_crc_insert, plan_half, plan_tag, plan_store,
                           plan_eof, plan_sof, plan_filler, plan_k, plan_data};
        for (stage = 1; stage < DEPTH; stage = stage + 1)
            delay_entry[stage] <= delay_entry[stage-1];
    end

    wire [45:0] last = delay_entry[DEPTH-1];
    wire        last_valid = delay_valid[DEPTH-1];
    wire [31:0] last_data = last[31:0];
    wire [3:0]  last_k = last[35:32];
    wire        last_filler = last[36];
    wire        last_sof = last[37];
    wire        last_eof = last[38];
    wire        last_store = last[39];
    wire        last_half = last[43];

    assign lookup_tag = last[42:40];

    reg        merge_valid;
    reg [31:0] merge_data;
    reg [3:0]  merge_k;
    reg        merge_filler;
    reg        merge_sof;
    reg        merge_eof;
    reg        merge_insert;
    reg        merge_recompute;

    // Merge the store word, or send a code violation when it is missing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            underrun_event <= 1'b0;
        end else begin
            merge_valid <= last_valid;
            underrun_event <= last_valid && last_store && !lookup_present;
        end
    end

    always @(posedge clk) begin
        merge_data <= last_data;
        merge_k <= last_k;
        merge_filler <= last_filler;
        merge_sof <= last_sof;
        merge_eof <= last_eof;
        merge_insert <= last[44];
        merge_recompute <= last[45];
        if (last_store && lookup_present)
            merge_data <= last_half ? lookup_data[63:32] : lookup_data[31:0];
        else if (last_store)
            merge_k <= 4'b0001;
    end

    reg next_eof;

    // Look behind for the next frame dword or EOF of the frame, passing over
    // primitives and filler, to find the received CRC. The plan register
    // itself is the last place looked at.
    always @(*) begin
        next_eof = plan_valid && plan_eof;
        for (stage = 0; stage < DEPTH; stage = stage + 1) begin
            if (delay_valid[stage]
                && (delay_entry[stage][38]
                    || (!delay_entry[stage][36] && !is_primitive(delay_entry[stage][7:0], delay_entry[stage][35:32]))))
                next_eof = delay_entry[stage][38];
        end
    end

    reg        in_frame;
    reg [31:0] crc;

    wire        frame_data = in_frame && !merge_filler && !is_primitive(merge_data[7:0], merge_k);
    wire        replace = frame_data && (merge_insert || (merge_recompute && next_eof));
    wire [31:0] crc_next;
    wire [31:0] crc_final = sata ? crc : ~crc;

    crc32_step u_crc (
        .crc  (crc),
        .data (merge_data),
        .next (crc_next)
    );

    reg frame_held_data;
    reg frame_replaced;

    // Accumulate the CRC over the frame's data dwords
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            crc <= 32'hFFFFFFFF;
        end else if (merge_valid) begin
            if (merge_sof) begin
                in_frame <= 1'b1;
                crc <= sata ? 32'h52325032 : 32'hFFFFFFFF;
            end else if (merge_eof) begin
                in_frame <= 1'b0;
            end else if (frame_data && !replace) begin
                crc <= crc_next;
            end
        end
    end

    // Report a frame whose CRC was to be recomputed but left as received,
    // because its EOF came after the look-ahead had passed the CRC dword
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_held_data <= 1'b0;
            frame_replaced <= 1'b0;
            crc_kept_event <= 1'b0;
        end else begin
            crc_kept_event <= merge_valid && merge_eof && in_frame && merge_recompute
                              && frame_held_data && !frame_replaced;
            if (merge_valid) begin
                if (merge_sof) begin
                    frame_held_data <= 1'b0;
                    frame_replaced <= 1'b0;
                end else if (frame_data) begin
                    frame_held_data <= 1'b1;
                    if (replace)
                        frame_replaced <= 1'b1;
                end
            end
        end
    end

    // Step the rescrambler on frame dwords and SAS idle dwords, errored ones included
    wire sas_idle = sas && !in_frame && !is_primitive(merge_data[7:0], merge_k);
    wire scramble = (sas || sata) && (frame_data || sas_idle);

    reg        checked_valid;
    reg        checked_restart;
    reg        checked_scramble;
    reg [31:0] checked_data;
    reg [3:0]  checked_k;
    reg [3:0]  checked_bytes;
    reg        checked_eof;

    // Insert the recomputed CRC
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checked_valid <= 1'b0;
            checked_restart <= 1'b0;
            checked_scramble <= 1'b0;
        end else begin
            checked_valid <= merge_valid;
            checked_restart <= merge_valid && merge_sof;
            checked_scramble <= merge_valid && scramble;
        end
    end

    // Scramble only bytes without a K flag, so that a code violation stays one
    always @(posedge clk) begin
        checked_data <= replace ? crc_final : merge_data;
        checked_k <= merge_k;
        checked_bytes <= scramble ? ~merge_k : 4'b0000;
        checked_eof <= merge_eof;
    end

    reg  [15:0] scrambler;
    wire [31:0] scramble_value;
    wire [15:0] scramble_next;
    wire [31:0] scramble_mask = {{8{checked_bytes[3]}}, {8{checked_bytes[2]}}, {8{checked_bytes[1]}}, {8{checked_bytes[0]}}};

    scrambler_step u_scrambler (
        .state (scrambler),
        .value (scramble_value),
        .next  (scramble_next)
    );

    // Rescramble with a state that restarts at every SOF
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            scrambler <= 16'hFFFF;
        else if (checked_restart)
            scrambler <= 16'hFFFF;
        else if (checked_scramble)
            scrambler <= scramble_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= checked_valid;
    end

    always @(posedge clk) begin
        out_data <= checked_data ^ (scramble_value & scramble_mask);
        out_k <= checked_k;
        out_fc_eof <= checked_eof && !sas && !sata;
    end

endmodule
