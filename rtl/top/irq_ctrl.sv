// Interrupt control

module irq_ctrl (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        apb_clk,
    input  wire        apb_reset_n,
    input  wire [15:0] status_events,
    input  wire        control_select,
    input  wire [7:2]  bus_addr,
    input  wire        bus_write,
    input  wire [15:0] bus_wdata,
    output reg         control_rvalid,
    output reg  [31:0] control_rdata,
    output reg         irq
);

    localparam [31:0] IDENTITY = 32'h4A4D0001;

    reg  [15:0] status;
    reg  [15:0] enable;
    reg         irq_core;
    wire        irq_seen;

    // Decode the register
    wire status_access = control_select & (bus_addr[7:2] == 6'd1);
    wire enable_access = control_select & (bus_addr[7:2] == 6'd2);

    // Clear on a written one, but let a new event win
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            status <= 16'd0;
        else if (status_access & bus_write)
            status <= status_events | (status & ~bus_wdata[15:0]);
        else
            status <= status_events | status;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            enable <= 16'd0;
        else if (enable_access & bus_write)
            enable <= bus_wdata[15:0];
    end

    // Read the registers
    reg [31:0] read_value;

    always @(*) begin
        case (bus_addr[7:2])
            6'd0:    read_value = 32'd1;
            6'd1:    read_value = {16'd0, status};
            6'd2:    read_value = {16'd0, enable};
            6'd3:    read_value = IDENTITY;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            control_rvalid <= 1'b0;
            control_rdata  <= 32'd0;
        end else begin
            control_rvalid <= control_select;
            control_rdata  <= {32{control_select & ~bus_write}} & read_value;
        end
    end

    // Register the interrupt on core_clk and pass it to apb_clk
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n)
            irq_core <= 1'b0;
        else
            irq_core <= |(status & enable);
    end

    sync_2ff u_irq_sync (
        .clk   (apb_clk),
        .rst_n (apb_reset_n),
        .d     (irq_core),
        .q     (irq_seen)
    );

    always @(posedge apb_clk or negedge apb_reset_n) begin
        if (!apb_reset_n)
            irq <= 1'b0;
        else
            irq <= irq_seen;
    end

endmodule
