// Action unit

module lane_planner #(
    parameter RULES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [1:0]          protocol,
    input  wire                slot,
    input  wire [31:0]         head_data,
    input  wire [3:0]          head_k,
    input  wire                head_filler,
    input  wire                head_sof,
    input  wire                head_eof,
    input  wire                head_align,
    input  wire                head_is_data,
    input  wire                head_prim_hit,
    input  wire [2:0]          head_prim_rule,
    input  wire [5:0]          level,
    output reg                 take,
    input  wire [32*RULES-1:0] prim_data,
    input  wire [3*RULES-1:0]  prim_action,
    output wire [2:0]          lookup_fnum,
    input  wire                lookup_ready,
    input  wire                lookup_pass,
    input  wire [3:0]          lookup_control,
    input  wire [7:0]          lookup_index,
    input  wire [11:0]         lookup_addr,
    input  wire [31:0]         lookup_length_mask,
    input  wire [2:0]          read_tag,
    output wire                read_request,
    output wire [11:0]         read_addr,
    output wire                body_busy,
    output reg                 plan_valid,
    output reg  [31:0]         plan_data,
    output reg  [3:0]          plan_k,
    output reg                 plan_filler,
    output reg                 plan_sof,
    output reg                 plan_eof,
    output reg                 plan_store,
    output reg  [2:0]          plan_tag,
    output reg                 plan_half,
    output reg                 plan_crc_insert,
    output reg                 plan_crc_recompute,
    output reg                 prim_event,
    output reg                 action_event,
    output reg                 late_event,
    output reg                 cut_event
);

    localparam IDLE = 3'd0;
    localparam PASS = 3'd1;
    localparam DROP = 3'd2;
    localparam HEADER = 3'd3;
    localparam BODY = 3'd4;
    localparam CRC = 3'd5;
    localparam EOF = 3'd6;
    localparam DISCARD = 3'd7;

    localparam ACTION_XOR = 3'd1;
    localparam ACTION_DROP = 3'd2;
    localparam ACTION_BODY = 3'd3;
    localparam ACTION_PRIM = 3'd4;

    localparam ALIGN = 32'h7B4A4ABC;

    // Cut a body at this level to leave room for its CRC, its EOF and an ALIGN pair
    localparam CUT_LEVEL = 6'd28;
    localparam ALIGN_DUE = 8'd254;

    wire sas = protocol == 2'd1;
    wire sata = protocol == 2'd2;

    reg [2:0]  state;
    reg [2:0]  fnum;
    reg        xor_armed;
    reg [7:0]  xor_index;
    reg [31:0] xor_mask;
    reg        recompute;
    reg [7:0]  index;
    reg [11:0] body_addr;
    reg [11:0] body_left;
    reg        body_half;
    reg [2:0]  body_tag;
    reg [7:0]  align_count;
    reg        align_second;

    // Pick the protocol's fill word and EOF
    wire [31:0] fill_data = sata ? 32'hB5B5957C : sas ? 32'h00000000 : 32'hB5B595BC;
    wire [3:0]  fill_k = sas ? 4'b0000 : 4'b0001;
    wire [31:0] eof_data = sata ? 32'hD5D5B57C : sas ? 32'hF0F018BC : 32'hD5D595BC;

    // Select the primitive register that the head matched
    wire [255:0] prim_data_padded = {{(256-32*RULES){1'b0}}, prim_data};
    wire [23:0]  prim_action_padded = {{(24-3*RULES){1'b0}}, prim_action};
    wire [31:0]  prim_operand = prim_data_padded[32*head_prim_rule +: 32];
    wire [2:0]   prim_kind = prim_action_padded[3*head_prim_rule +: 3];
    wire        prim_apply = head_prim_hit
                           && (prim_kind == ACTION_PRIM || prim_kind == ACTION_XOR || prim_kind == ACTION_DROP);

    // Decode the frame's decision at its SOF
    wire [2:0] desc_action = lookup_control[2:0];
    wire       decided = lookup_ready && !lookup_pass;
    wire       start_xor = decided && desc_action == ACTION_XOR;
    wire       start_drop = decided && desc_action == ACTION_DROP;
    wire       start_body = decided && desc_action == ACTION_BODY;

    wire frame_start = head_sof && (state == IDLE || state == PASS || state == DROP
                                    || state == HEADER || state == DISCARD);
    wire discardable = !head_sof && !head_eof;
    // Insert an ALIGN pair only while the FIFO has room for it and for a cut
    // body's CRC and missing EOF after it, so that it never holds over 32 words.
    wire body_end = state == BODY || state == CRC;
    wire align_room = level <= CUT_LEVEL || (level == CUT_LEVEL + 6'd1 && !body_end);
    wire insert = sata && (align_second || (align_count >= ALIGN_DUE && !head_align && align_room));
    wire cut = level >= CUT_LEVEL;

    reg [2:0]  next_state;
    reg        emit_head;
    reg        emit_fill;
    reg        emit_align;
    reg        emit_eof;
    reg        emit_body;
    reg        emit_crc;
    reg        apply_xor;
    reg        apply_prim;
    reg        count_index;
    reg        begin_frame;
    reg        begin_body;
    reg        do_cut;

    // Decide what this slot emits and whether it takes the head
    always @(*) begin
        next_state = state;
        take = 1'b0;
        emit_head = 1'b0;
        emit_fill = 1'b0;
        emit_align = 1'b0;
        emit_eof = 1'b0;
        emit_body = 1'b0;
        emit_crc = 1'b0;
        apply_xor = 1'b0;
        apply_prim = 1'b0;
        count_index = 1'b0;
        begin_frame = 1'b0;
        begin_body = 1'b0;
        do_cut = 1'b0;
        if (slot && insert) begin
            emit_align = 1'b1;
        end else if (slot && head_align) begin
            take = 1'b1;
            emit_head = 1'b1;
        end else if (slot && frame_start) begin
            take = 1'b1;
            begin_frame = 1'b1;
            if (start_drop) begin
                emit_fill = 1'b1;
                next_state = DROP;
            end else if (start_body) begin
                emit_head = 1'b1;
                next_state = HEADER;
            end else begin
                emit_head = 1'b1;
                next_state = PASS;
            end
        end else if (slot) begin
            case (state)
                IDLE: begin
                    take = 1'b1;
                    emit_head = 1'b1;
                    apply_prim = prim_apply;
                end
                PASS: begin
                    take = 1'b1;
                    emit_head = 1'b1;
                    apply_prim = prim_apply;
                    apply_xor = xor_armed && head_is_data && index == xor_index;
                    count_index = head_is_data;
                    if (head_eof)
                        next_state = IDLE;
                end
                DROP: begin
                    take = 1'b1;
                    emit_fill = 1'b1;
                    if (head_eof)
                        next_state = IDLE;
                end
                HEADER: begin
                    take = 1'b1;
                    if (head_eof) begin
                        emit_head = 1'b1;
                        next_state = IDLE;
                    end else if (head_is_data && index == 8'd6) begin
                        begin_body = 1'b1;
                        if (body_left == 12'd0) begin
                            emit_crc = 1'b1;
                            next_state = EOF;
                        end else if (cut) begin
                            emit_crc = 1'b1;
                            do_cut = 1'b1;
                            next_state = EOF;
                        end else begin
                            emit_body = 1'b1;
                            next_state = body_left == 12'd1 ? CRC : BODY;
                        end
                    end else begin
                        emit_head = 1'b1;
                        apply_prim = prim_apply;
                        count_index = head_is_data;
                    end
                end
                BODY: begin
                    take = discardable;
                    if (cut) begin
                        emit_crc = 1'b1;
                        do_cut = 1'b1;
                        next_state = EOF;
                    end else begin
                        emit_body = 1'b1;
                        if (body_left == 12'd1)
                            next_state = CRC;
                    end
                end
                CRC: begin
                    take = discardable;
                    emit_crc = 1'b1;
                    next_state = EOF;
                end
                EOF: begin
                    take = !head_sof;
                    if (head_eof) begin
                        emit_head = 1'b1;
                        next_state = IDLE;
                    end else begin
                        emit_eof = 1'b1;
                        next_state = DISCARD;
                    end
                end
                default: begin
                    take = 1'b1;
                    emit_fill = 1'b1;
                    if (head_eof)
                        next_state = IDLE;
                end
            endcase
        end
    end

    // Read the store on the even dwords of a body
    assign read_request = emit_body && !body_half;

    assign read_addr = body_addr;
    assign lookup_fnum = fnum;
    assign body_busy = state == HEADER || state == BODY || state == CRC || state == EOF;

    // Advance the frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            fnum <= 3'd0;
            xor_armed <= 1'b0;
            recompute <= 1'b0;
            index <= 8'd0;
            body_left <= 12'd0;
            body_half <= 1'b0;
            align_count <= 8'd0;
            align_second <= 1'b0;
        end else if (slot) begin
            state <= next_state;
            if (begin_frame) begin
                fnum <= fnum + 3'd1;
                xor_armed <= start_xor;
                recompute <= start_xor && lookup_control[3];
                index <= 8'd0;
                body_left <= lookup_length_mask[11:0];
                body_half <= 1'b0;
            end else begin
                if (apply_xor)
                    xor_armed <= 1'b0;
                if (count_index && index != 8'hFF)
                    index <= index + 8'd1;
                if (emit_body) begin
                    body_left <= body_left - 12'd1;
                    body_half <= !body_half;
                end
            end
            if (emit_align || (emit_head && head_align))
                align_count <= 8'd0;
            else if (align_count != 8'hFF)
                align_count <= align_count + 8'd1;
            align_second <= insert && !align_second;
        end
    end

    // Keep the frame's descriptor fields
    always @(posedge clk) begin
        if (begin_frame) begin
            xor_index <= lookup_index;
            xor_mask <= lookup_length_mask;
            body_addr <= lookup_addr;
        end else if (read_request) begin
            body_addr <= body_addr + 12'd1;
        end
        if (read_request)
            body_tag <= read_tag;
    end

    // Register the plan for the slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
            prim_event <= 1'b0;
            action_event <= 1'b0;
            late_event <= 1'b0;
            cut_event <= 1'b0;
        end else begin
            plan_valid <= slot;
            prim_event <= apply_prim;
            action_event <= apply_prim || (begin_frame && (start_xor || start_drop)) || begin_body;
            late_event <= begin_frame && !lookup_ready;
            cut_event <= do_cut;
        end
    end

    always @(posedge clk) begin
        plan_data <= head_data;
        plan_k <= head_k;
        plan_filler <= head_filler;
        plan_sof <= emit_head && head_sof;
        plan_eof <= (emit_head && head_eof) || emit_eof;
        plan_store <= emit_body;
        plan_tag <= body_half ? body_tag : read_tag;
        plan_half <= body_half;
        plan_crc_insert <= emit_crc;
        plan_crc_recompute <= begin_frame ? start_xor && lookup_control[3] : recompute;
        if (emit_fill || (apply_prim && prim_kind == ACTION_DROP)) begin
            plan_data <= fill_data;
            plan_k <= fill_k;
            plan_filler <= 1'b0;
        end else if (emit_align) begin
            plan_data <= ALIGN;
            plan_k <= 4'b0001;
            plan_filler <= 1'b0;
        end else if (emit_eof) begin
            plan_data <= eof_data;
            plan_k <= 4'b0001;
            plan_filler <= 1'b0;
        end else if (emit_body || emit_crc) begin
            plan_data <= 32'd0;
            plan_k <= 4'b0000;
            plan_filler <= 1'b0;
        end else if (apply_prim && prim_kind == ACTION_PRIM) begin
            plan_data <= prim_operand;
        end else if (apply_prim) begin
            plan_data <= head_data ^ prim_operand;
        end else if (apply_xor) begin
            plan_data <= head_data ^ xor_mask;
        end
    end

endmodule
