// Tile four-state reset bench

`timescale 1ns/1ps
`include "angora_params.vh"

module angora_tile_xprop_tb;

    localparam CHAINS = `TILE_CHAINS;
    localparam RESET_CYCLES = 1;
    localparam IDLE_CYCLES = 8;
    localparam TRAFFIC_CYCLES = 64;

    reg                              clk = 1'b0;
    reg                              rst_n = 1'b0;
    reg                              scan_en = 1'b0;
    reg  [CHAINS-1:0]                scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]                scan_out;
    reg  [`ROW_BITS-1:0]             in_data = {`ROW_BITS{1'b0}};
    reg                              in_cfg = 1'b0;
    reg                              in_valid = 1'b0;
    wire                             in_ready;
    wire [`NETWORKS*`ROW_BITS-1:0]   out_data;
    wire [`NETWORKS*`ADDR_BITS-1:0]  out_addr;
    wire [`NETWORKS-1:0]             out_valid;
    reg  [`NETWORKS-1:0]             out_ready = {`NETWORKS{1'b1}};

    angora_tile dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_cfg(in_cfg),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .out_data(out_data),
        .out_addr(out_addr),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer cycle;
    integer seed;
    integer network;
    integer word;
    integer unknown_in_ready;
    integer unknown_out_valid;
    integer unknown_out_addr;
    integer first_out_addr;
    integer last_out_addr;
    integer unknown_valid_addr;
    reg     backpressure = 1'b0;

    // Count unknown control outputs in one cycle
    task check_outputs;
        begin
            if (^in_ready === 1'bx)
                unknown_in_ready = unknown_in_ready + 1;
            if (^out_valid === 1'bx)
                unknown_out_valid = unknown_out_valid + 1;
            if (^out_addr === 1'bx) begin
                if (unknown_out_addr == 0)
                    first_out_addr = cycle;
                last_out_addr = cycle;
                unknown_out_addr = unknown_out_addr + 1;
            end
            for (network = 0; network < `NETWORKS; network = network + 1)
                if (out_valid[network] === 1'b1 && ^out_addr[network*`ADDR_BITS +: `ADDR_BITS] === 1'bx)
                    unknown_valid_addr = unknown_valid_addr + 1;
        end
    endtask

    // Offer a row or packet until it is taken
    task offer;
        input packet;
        begin
            in_cfg = packet;
            in_valid = 1'b1;
            @(posedge clk);
            while (in_ready !== 1'b1)
                @(posedge clk);
            #1;
            in_valid = 1'b0;
            in_cfg = 1'b0;
        end
    endtask

    always #5 clk = ~clk;

    // Draw ready values under backpressure
    always @(posedge clk)
        if (backpressure)
            out_ready <= #1 $random(seed);

    // Stop a bench that hangs
    initial begin
        #100000;
        $display("XPROP timeout");
        $finish;
    end

    // Check every cycle from the edge that clears the control registers
    initial begin
        cycle = 0;
        unknown_in_ready = 0;
        unknown_out_valid = 0;
        unknown_out_addr = 0;
        unknown_valid_addr = 0;
        first_out_addr = -1;
        last_out_addr = -1;
        @(posedge clk);
        forever begin
            @(negedge clk);
            check_outputs;
            cycle = cycle + 1;
        end
    end

    initial begin
        seed = 7;
        $display("xprop: angora_tile, every register unknown at start, rst_n low for %0d cycle", RESET_CYCLES);

        // Reset at the minimum length
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        #1;
        $display("xprop: reset released, idle for %0d cycles", IDLE_CYCLES);

        // Enable each network with a different rotation
        in_data = {`ROW_BITS{1'b0}};
        for (network = 0; network < `NETWORKS; network = network + 1) begin
            in_data[16*network +: 15] = 4097 * (network + 1);
            in_data[16*network + 15] = 1'b1;
        end
        offer(1'b1);
        $display("xprop: configuration packet taken");

        // Stream rows with random backpressure
        repeat (TRAFFIC_CYCLES) begin
            for (word = 0; word < `ROW_BITS / 32; word = word + 1)
                in_data[32*word +: 32] = $random(seed);
            backpressure = 1'b1;
            offer(1'b0);
        end
        backpressure = 1'b0;
        #1 out_ready = {`NETWORKS{1'b1}};
        repeat (8) @(posedge clk);
        #1;

        $display("XPROP cycles %0d", cycle);
        $display("XPROP in_ready %0d", unknown_in_ready);
        $display("XPROP out_valid %0d", unknown_out_valid);
        $display("XPROP out_addr %0d first %0d last %0d", unknown_out_addr, first_out_addr, last_out_addr);
        $display("XPROP out_addr_while_valid %0d", unknown_valid_addr);
        $finish;
    end

endmodule
