// Frame tracker

module lane_tracker (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  protocol,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [3:0]  in_k,
    input  wire        in_primitive,
    input  wire        in_sof,
    input  wire        in_unclosed,
    input  wire        in_eof,
    input  wire        in_within_frame,
    input  wire        in_filler,
    input  wire        in_cont,
    input  wire        in_align,
    input  wire        in_idle,

    output reg  [31:0] header_data,
    output reg  [2:0]  header_index,
    output reg         header_counted,
    output reg         header_eof,
    output reg         frame_error,

    output reg         tap_valid,
    output reg  [31:0] tap_data,
    output reg  [3:0]  tap_k,
    output reg         frame_sof,
    output reg         frame_eof,
    output reg         frame_filler,
    output reg         frame_deletable,
    output reg  [2:0]  frame_number
);

    reg [2:0]  dword_count;
    reg [31:0] crc;
    reg [2:0]  ordered_sets;
    reg [31:0] previous_data;
    reg        previous_primitive;
    reg        previous_repeat;

    reg        step_valid;
    reg [3:0]  step_k;
    reg        step_sof;
    reg        step_eof;
    reg        step_filler;
    reg        step_deletable;

    wire [31:0] crc_next;
    wire        previous_clk;

    wire sas = protocol == 2'd1;
    wire sata = protocol == 2'd2;
    wire fc = ~sas & ~sata;

    // Count the data dwords of a frame
    wire counted = in_within_frame & ~in_primitive & ~in_filler;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            dword_count <= 3'd0;
        else if (in_sof)
            dword_count <= 3'd0;
        else if (counted & (dword_count != 3'd6))
            dword_count <= dword_count + 3'd1;
    end

    // Accumulate the received CRC, including the CRC dword itself
    crc32_step u_crc (
        .crc  (crc),
        .data (in_data),
        .next (crc_next)
    );

    always @(posedge core_clk) begin
        if (in_sof)
            crc <= sata ? 32'h52325032 : 32'hFFFFFFFF;
        else if (counted)
            crc <= crc_next;
    end

    // Compare with the residue that a good frame leaves once its CRC dword is fed in
    wire crc_good = sata ? (crc == 32'h00000000) : (crc == 32'hC704DD7B);

    // Count ordered sets after EOF, starting saturated so that every IDLE before the first EOF is deletable
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            ordered_sets <= 3'd6;
        else if (in_eof)
            ordered_sets <= 3'd0;
        else if (in_primitive & (ordered_sets != 3'd6))
            ordered_sets <= ordered_sets + 3'd1;
    end

    // Remember the last dword and whether it repeated the one before, passing over ALIGN
    // Keep the gate open during reset, so that the asynchronous clear also
    // acts at a clock edge when reset is already low at power-up
    clock_gate u_previous_gate (
        .clk     (core_clk),
        .enable  ((in_valid & ~in_align) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (previous_clk)
    );

    wire same_as_previous = in_primitive & previous_primitive & (in_data == previous_data);
    wire third_repeat = same_as_previous & previous_repeat;

    always @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_primitive <= 1'b0;
            previous_repeat <= 1'b0;
        end else begin
            previous_primitive <= in_primitive;
            previous_repeat <= same_as_previous;
        end
    end

    always @(posedge previous_clk) begin
        previous_data <= in_data;
    end

    // Decide which fill words may be dropped
    wire outside = in_valid & ~in_within_frame & ~in_sof & ~in_eof;
    wire fc_deletable = in_idle & (ordered_sets == 3'd6);
    wire sas_deletable = in_k == 4'b0000;
    wire sata_deletable = (in_filler & (in_k == 4'b0000)) | (third_repeat & ~in_cont);
    wire deletable = outside & ((fc & fc_deletable) | (sas & sas_deletable) | (sata & sata_deletable));

    // Register the first tracker stage
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step_sof <= 1'b0;
            step_eof <= 1'b0;
            step_filler <= 1'b0;
            step_deletable <= 1'b0;
            header_counted <= 1'b0;
            header_eof <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            step_valid <= in_valid;
            step_sof <= in_sof;
            step_eof <= in_eof;
            step_filler <= in_filler;
            step_deletable <= deletable;
            header_counted <= counted;
            header_eof <= in_eof;
            frame_error <= (in_eof & ~crc_good) | in_unclosed;
        end
    end

    always @(posedge core_clk) begin
        header_data <= in_data;
        header_index <= dword_count;
        step_k <= in_k;
    end

    // Drive the capture tap and count frames, starting at 7 so that the first frame is number 0
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            frame_sof <= 1'b0;
            frame_eof <= 1'b0;
            frame_filler <= 1'b0;
            frame_deletable <= 1'b0;
            frame_number <= 3'd7;
        end else begin
            tap_valid <= step_valid;
            frame_sof <= step_sof;
            frame_eof <= step_eof;
            frame_filler <= step_filler;
            frame_deletable <= step_deletable;
            if (step_sof)
                frame_number <= frame_number + 3'd1;
        end
    end

    always @(posedge core_clk) begin
        tap_data <= header_data;
        tap_k <= step_k;
    end

endmodule
