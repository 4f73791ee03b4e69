// Core reset while a coefficient read is in flight, for the read gate checker.
`timescale 1ns/1ps
module read_gate_reset_tb;

    // PORTS
    logic        clk_core = 0, clk_cfg = 0, clk_scan = 0;
    logic        rst_core_n = 0, rst_cfg_n = 0;
    logic        adc_valid = 0;
    logic [47:0] adc_data = 0;
    wire         cor_valid;
    wire  [55:0] cor_data;
    logic [15:0] s_axi_awaddr = 0;
    logic [2:0]  s_axi_awprot = 0;
    logic        s_axi_awvalid = 0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata = 0;
    logic [3:0]  s_axi_wstrb = 4'hf;
    logic        s_axi_wvalid = 0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1;
    logic [15:0] s_axi_araddr = 0;
    logic [2:0]  s_axi_arprot = 0;
    logic        s_axi_arvalid = 0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1;
    logic [3:0]  temp_bin = 0;
    logic        scan_mode = 0, scan_en = 0;
    logic [7:0]  scan_in = 0;
    wire  [7:0]  scan_out;

    delaware_tsc dut (.*);

    // CLOCKS
    initial forever begin
        #3.75 clk_core = 1;
        clk_cfg = ~clk_cfg;
        #3.75 clk_core = 0;
    end

    initial forever #20 clk_scan = ~clk_scan;

    // AXI ACCESSES
    task automatic write_word(input logic [15:0] address, input logic [31:0] data);
        @(negedge clk_cfg);
        s_axi_awaddr = address;
        s_axi_awvalid = 1;
        s_axi_wdata = data;
        s_axi_wvalid = 1;
        do @(posedge clk_cfg); while (!(s_axi_awready && s_axi_wready));
        @(negedge clk_cfg);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        while (!s_axi_bvalid) @(posedge clk_cfg);
    endtask

    task automatic start_read(input logic [15:0] address);
        @(negedge clk_cfg);
        s_axi_araddr = address;
        s_axi_arvalid = 1;
        do @(posedge clk_cfg); while (!s_axi_arready);
        @(negedge clk_cfg);
        s_axi_arvalid = 0;
    endtask

    task automatic wait_read;
        for (int wait_cycles = 0; !s_axi_rvalid && wait_cycles < 100; wait_cycles++)
            @(posedge clk_cfg);
        @(posedge clk_cfg);
    endtask

    // SEQUENCE
    // Two words of coefficient bank B are written and read back, and the
    // core reset falls a given number of core cycles into the second read.
    int offset = 0;

    initial begin
        void'($value$plusargs("offset=%d", offset));
        repeat (10) @(posedge clk_core);
        rst_core_n = 1;
        rst_cfg_n = 1;
        repeat (80) @(posedge clk_core);
        write_word(16'h1000, 32'h3333_4444);
        write_word(16'h1004, 32'h1111_2222);
        write_word(16'h1008, 32'h7777_8888);
        write_word(16'h100c, 32'h5555_6666);
        start_read(16'h1000);
        wait_read;
        fork
            start_read(16'h1008);
            begin
                repeat (offset) @(posedge clk_core);
                #1 rst_core_n = 0;
            end
        join
        repeat (10) @(posedge clk_core);
        rst_core_n = 1;
        repeat (100) @(posedge clk_core);
        $display("RESET RUN END offset %0d", offset);
        $finish;
    end

endmodule
