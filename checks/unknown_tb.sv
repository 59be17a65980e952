// Control outputs after reset

`timescale 1ns / 1ps

module unknown_tb;

    localparam int IDLE_CYCLES = 200;

    logic core_clk = 0;
    logic apb_clk = 0;
    logic core_rst_n = 1;
    logic apb_rst_n = 1;
    logic [39:0] rx_data = '0;
    logic        rx_valid = 0;
    wire  [39:0] tx_data [4];
    wire         tx_valid [4];
    wire  [35:0] cap_data [4];
    wire         cap_valid [4];
    logic        psel = 0;
    logic        penable = 0;
    logic        pwrite = 0;
    logic [15:0] paddr = '0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;
    wire  [10:0] scan_out;
    bit          checking = 0;
    int          checks = 0;
    int          unknown = 0;

    // Run core_clk at 106.25 MHz and apb_clk at 50 MHz, out of phase
    always #4.7055 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 apb_clk = ~apb_clk;
    end

    jammer dut (
        .core_clk      (core_clk),
        .apb_clk       (apb_clk),
        .core_rst_n    (core_rst_n),
        .apb_rst_n     (apb_rst_n),
        .phy_rx0_data  (rx_data),
        .phy_rx0_valid (rx_valid),
        .phy_rx1_data  (rx_data),
        .phy_rx1_valid (rx_valid),
        .phy_rx2_data  (rx_data),
        .phy_rx2_valid (rx_valid),
        .phy_rx3_data  (rx_data),
        .phy_rx3_valid (rx_valid),
        .phy_tx0_data  (tx_data[0]),
        .phy_tx0_valid (tx_valid[0]),
        .phy_tx1_data  (tx_data[1]),
        .phy_tx1_valid (tx_valid[1]),
        .phy_tx2_data  (tx_data[2]),
        .phy_tx2_valid (tx_valid[2]),
        .phy_tx3_data  (tx_data[3]),
        .phy_tx3_valid (tx_valid[3]),
        .cap0_data     (cap_data[0]),
        .cap0_valid    (cap_valid[0]),
        .cap1_data     (cap_data[1]),
        .cap1_valid    (cap_valid[1]),
        .cap2_data     (cap_data[2]),
        .cap2_valid    (cap_valid[2]),
        .cap3_data     (cap_data[3]),
        .cap3_valid    (cap_valid[3]),
        .apb_psel      (psel),
        .apb_penable   (penable),
        .apb_pwrite    (pwrite),
        .apb_paddr     (paddr),
        .apb_pwdata    (pwdata),
        .apb_prdata    (prdata),
        .apb_pready    (pready),
        .apb_pslverr   (pslverr),
        .irq           (irq),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (11'd0),
        .scan_out      (scan_out)
    );

    // Report a control output that is unknown, the first few times
    task automatic expect_known(input string name, input logic value);
        checks++;
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 20)
                $display("unknown: FAIL %s is %b at %0t", name, value, $time);
        end
    endtask

    // Check every control output once a core cycle
    always @(negedge core_clk) begin
        if (checking) begin
            expect_known("apb_pready", pready);
            expect_known("apb_pslverr", pslverr);
            expect_known("irq", irq);
            for (int lane = 0; lane < 4; lane++) begin
                expect_known($sformatf("phy_tx%0d_valid", lane), tx_valid[lane]);
                expect_known($sformatf("cap%0d_valid", lane), cap_valid[lane]);
            end
            expect_known("u_lane0.st_req_valid", dut.u_lane0.st_req_valid);
            expect_known("u_lane1.st_req_valid", dut.u_lane1.st_req_valid);
            expect_known("u_lane2.st_req_valid", dut.u_lane2.st_req_valid);
            expect_known("u_lane3.st_req_valid", dut.u_lane3.st_req_valid);
            expect_known("u_lane0.desc_req_valid", dut.u_lane0.desc_req_valid);
            expect_known("u_lane1.desc_req_valid", dut.u_lane1.desc_req_valid);
            expect_known("u_lane2.desc_req_valid", dut.u_lane2.desc_req_valid);
            expect_known("u_lane3.desc_req_valid", dut.u_lane3.desc_req_valid);
            expect_known("u_lane0.cfg_rvalid", dut.u_lane0.cfg_rvalid);
            expect_known("u_lane1.cfg_rvalid", dut.u_lane1.cfg_rvalid);
            expect_known("u_lane2.cfg_rvalid", dut.u_lane2.cfg_rvalid);
            expect_known("u_lane3.cfg_rvalid", dut.u_lane3.cfg_rvalid);
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                expect_known($sformatf("u_lane0.evt[%0d]", bit_index), dut.u_lane0.evt[bit_index]);
                expect_known($sformatf("u_lane1.evt[%0d]", bit_index), dut.u_lane1.evt[bit_index]);
                expect_known($sformatf("u_lane2.evt[%0d]", bit_index), dut.u_lane2.evt[bit_index]);
                expect_known($sformatf("u_lane3.evt[%0d]", bit_index), dut.u_lane3.evt[bit_index]);
            end
        end
    end

    // Encode one FC IDLE word, symbols written abcdei fghj and sent bit a first
    function automatic logic [39:0] fc_idle();
        logic [9:0] symbols [4];
        logic [39:0] word;
        symbols[0] = 10'b0011111010;
        symbols[1] = 10'b1010100010;
        symbols[2] = 10'b1010101010;
        symbols[3] = 10'b1010101010;
        for (int symbol = 0; symbol < 4; symbol++)
            for (int bit_index = 0; bit_index < 10; bit_index++)
                word[10 * symbol + bit_index] = symbols[symbol][9 - bit_index];
        return word;
    endfunction

    // Run one APB access and return its error flag
    task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data, output logic error);
        int wait_cycles = 0;
        @(posedge apb_clk);
        psel <= 1;
        pwrite <= write;
        paddr <= address;
        pwdata <= data;
        @(posedge apb_clk);
        penable <= 1;
        do begin
            @(posedge apb_clk);
            wait_cycles++;
        end while (pready !== 1'b1 && wait_cycles < 100);
        error = pslverr;
        if (pready !== 1'b1)
            $display("unknown: FAIL no APB answer at 0x%04h after %0d cycles", address, wait_cycles);
        psel <= 0;
        penable <= 0;
    endtask

    initial begin
        logic error;

        // Reset both domains, checking from the first cycle in reset
        $display("unknown: reset of both domains");
        core_rst_n = 0;
        apb_rst_n = 0;
        repeat (2) @(posedge core_clk);
        checking = 1;
        repeat (8) @(posedge apb_clk);
        core_rst_n = 1;
        apb_rst_n = 1;

        // Send idle words on every lane and touch the APB
        $display("unknown: %0d cycles of FC IDLE on every lane", IDLE_CYCLES);
        @(negedge core_clk);
        rx_data = fc_idle();
        rx_valid = 1;
        repeat (20) @(posedge core_clk);
        apb_access(0, 16'hB00C, 32'd0, error);
        $display("unknown: ID read, error %b, data 0x%08h", error, prdata);
        apb_access(0, 16'hC000, 32'd0, error);
        $display("unknown: unmapped read, error %b", error);
        repeat (IDLE_CYCLES) @(posedge core_clk);

        if (unknown == 0)
            $display("unknown: PASS, %0d samples of control outputs, none unknown", checks);
        else
            $error("unknown: FAIL, %0d of %0d samples unknown", unknown, checks);
        $finish;
    end

endmodule
