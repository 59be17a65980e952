// Primitive classifier and descrambler

module lane_classifier (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [1:0]  protocol,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [3:0]  in_k,

    output reg         word_valid,
    output reg  [31:0] word_data,
    output reg  [3:0]  word_k,
    output reg         word_primitive,
    output reg         word_sof,
    output reg         word_unclosed,
    output reg         word_eof,
    output reg         word_within_frame,
    output reg         word_filler,
    output reg         word_cont,
    output reg         word_align,
    output reg         word_idle
);

    reg        in_frame;
    reg        cont_active;
    reg [15:0] scrambler_state;

    wire [31:0] scrambler_value;
    wire [15:0] scrambler_next;

    wire sas = protocol == 2'd1;
    wire sata = protocol == 2'd2;
    wire fc = ~sas & ~sata;

    wire [7:0] byte0 = in_data[7:0];
    wire [7:0] byte1 = in_data[15:8];
    wire [7:0] byte2 = in_data[23:16];
    wire [7:0] byte3 = in_data[31:24];

    // Treat only K28.5 or K28.3 in byte 0 as a primitive, and any other K flag as an errored dword
    wire primitive_word = (in_k == 4'b0001) & ((byte0 == 8'hBC) | (byte0 == 8'h7C));

    // Find Fibre Channel ordered sets
    wire fc_pair = (byte0 == 8'hBC) & (byte2 == byte3);
    wire fc_sof_type = (byte2 == 8'h56) | (byte2 == 8'h36) | (byte2 == 8'h55) | (byte2 == 8'h35)
                     | (byte2 == 8'h17) | (byte2 == 8'h16) | (byte2 == 8'h37);
    wire fc_eof_type = (byte2 == 8'h75) | (byte2 == 8'hD5) | (byte2 == 8'hF5) | (byte2 == 8'h8A);
    wire fc_sof = fc_pair & (byte1 == 8'hB5) & fc_sof_type;
    wire fc_eof = fc_pair & ((byte1 == 8'h95) | (byte1 == 8'hB5)) & fc_eof_type;
    wire fc_idle = in_data == 32'hB5B595BC;

    // Find SAS delimiters and ALIGNs
    wire sas_sof = in_data == 32'h9BF018BC;
    wire sas_eof = in_data == 32'hF0F018BC;
    wire align_zero = in_data == 32'h7B4A4ABC;
    wire sas_align = align_zero | (in_data == 32'h070707BC) | (in_data == 32'h616161BC)
                   | (in_data == 32'h7B7B7BBC);

    // Find SATA primitives
    wire sata_sof = in_data == 32'h3737B57C;
    wire sata_eof = in_data == 32'hD5D5B57C;
    wire sata_cont = in_data == 32'h9999AA7C;

    wire sof = primitive_word & ((fc & fc_sof) | (sas & sas_sof) | (sata & sata_sof));
    wire eof = primitive_word & in_frame & ((fc & fc_eof) | (sas & sas_eof) | (sata & sata_eof));
    wire cont = primitive_word & sata & sata_cont;
    wire align = primitive_word & ((sas & sas_align) | (sata & align_zero));
    wire idle = primitive_word & fc & fc_idle;

    // Mark CONT filler
    wire filler = sata & cont_active & ~primitive_word;
    wire within_frame = in_frame & ~sof & ~eof;

    // Step the scrambler on frame dwords and SAS idle dwords, errored ones included
    wire frame_dword = within_frame & ~primitive_word & ~filler;
    wire sas_idle = sas & ~in_frame & ~primitive_word;
    wire scrambled = (sas | sata) & (frame_dword | sas_idle);

    // Leave bytes with a K flag as received, so that a code violation stays K0.0
    wire [31:0] data_bytes = {{8{~in_k[3]}}, {8{~in_k[2]}}, {8{~in_k[1]}}, {8{~in_k[0]}}};

    scrambler_step u_scrambler (
        .state (scrambler_state),
        .value (scrambler_value),
        .next  (scrambler_next)
    );

    // Track the frame, CONT and scrambler state
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            cont_active <= 1'b0;
            scrambler_state <= 16'hFFFF;
        end else if (in_valid) begin
            if (sof)
                in_frame <= 1'b1;
            else if (eof)
                in_frame <= 1'b0;

            // Let ALIGN pass through a CONT sequence without ending it
            if (primitive_word & ~align)
                cont_active <= cont;

            if (sof)
                scrambler_state <= 16'hFFFF;
            else if (scrambled)
                scrambler_state <= scrambler_next;
        end
    end

    // Register the classified dword
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_primitive <= 1'b0;
            word_sof <= 1'b0;
            word_unclosed <= 1'b0;
            word_eof <= 1'b0;
            word_within_frame <= 1'b0;
            word_filler <= 1'b0;
            word_cont <= 1'b0;
            word_align <= 1'b0;
            word_idle <= 1'b0;
        end else begin
            word_valid <= in_valid;
            word_primitive <= in_valid & primitive_word;
            word_sof <= in_valid & sof;
            word_unclosed <= in_valid & sof & in_frame;
            word_eof <= in_valid & eof;
            word_within_frame <= in_valid & within_frame;
            word_filler <= in_valid & filler;
            word_cont <= in_valid & cont;
            word_align <= in_valid & align;
            word_idle <= in_valid & idle;
        end
    end

    always @(posedge core_clk) begin
        word_data <= scrambled ? in_data ^ (scrambler_value & data_bytes) : in_data;
        word_k <= in_k;
    end

endmodule
