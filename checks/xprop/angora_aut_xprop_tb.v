// Cluster four-state reset bench

`timescale 1ns/1ps
`include "angora_params.vh"

module angora_aut_xprop_tb;

    localparam CHAINS = `TOP_CHAINS + `TILES * `TILE_CHAINS;
    localparam LINKS = `TILES * `NETWORKS;
    localparam RESET_CYCLES = 2;
    localparam CLEARING_EDGE = 4;
    localparam IDLE_CYCLES = 8;
    localparam TRAFFIC_CYCLES = 64;

    reg                                   clk = 1'b0;
    reg                                   scan_clk = 1'b0;
    reg                                   rst_n = 1'b0;
    reg                                   test_mode = 1'b0;
    reg                                   scan_en = 1'b0;
    reg  [`TILES*`ROW_BITS-1:0]           in_data = {`TILES*`ROW_BITS{1'b0}};
    reg  [`TILES-1:0]                     in_valid = {`TILES{1'b0}};
    wire [`TILES-1:0]                     in_ready;
    reg  [16*`NETWORKS-1:0]               cfg_data = {16*`NETWORKS{1'b0}};
    reg  [`TILES-1:0]                     cfg_tiles = {`TILES{1'b0}};
    reg                                   cfg_valid = 1'b0;
    wire                                  cfg_ready;
    wire [LINKS*`ROW_BITS-1:0]            out_data;
    wire [LINKS*`ADDR_BITS-1:0]           out_addr;
    wire [LINKS-1:0]                      out_valid;
    reg  [LINKS-1:0]                      out_ready = {LINKS{1'b1}};
    reg  [CHAINS-1:0]                     scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]                     scan_out;

    angora_aut dut (
        .clk(clk),
        .scan_clk(scan_clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .cfg_data(cfg_data),
        .cfg_tiles(cfg_tiles),
        .cfg_valid(cfg_valid),
        .cfg_ready(cfg_ready),
        .out_data(out_data),
        .out_addr(out_addr),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    integer cycle;
    integer seed;
    integer tile;
    integer link;
    integer word;
    integer network;
    integer unknown_in_ready;
    integer unknown_cfg_ready;
    integer unknown_out_valid;
    integer unknown_out_addr;
    integer first_out_addr;
    integer last_out_addr;
    integer unknown_valid_addr;
    reg     traffic = 1'b0;

    // Count unknown control outputs in one cycle
    task check_outputs;
        begin
            if (^in_ready === 1'bx)
                unknown_in_ready = unknown_in_ready + 1;
            if (^cfg_ready === 1'bx)
                unknown_cfg_ready = unknown_cfg_ready + 1;
            if (^out_valid === 1'bx)
                unknown_out_valid = unknown_out_valid + 1;
            if (^out_addr === 1'bx) begin
                if (unknown_out_addr == 0)
                    first_out_addr = cycle;
                last_out_addr = cycle;
                unknown_out_addr = unknown_out_addr + 1;
            end
            for (link = 0; link < LINKS; link = link + 1)
                if (out_valid[link] === 1'b1 && ^out_addr[link*`ADDR_BITS +: `ADDR_BITS] === 1'bx)
                    unknown_valid_addr = unknown_valid_addr + 1;
        end
    endtask

    always #5 clk = ~clk;

    // Offer rows and draw ready values each cycle
    always @(posedge clk)
        if (traffic) begin
            for (tile = 0; tile < `TILES; tile = tile + 1)
                if (in_valid[tile] !== 1'b1 || in_ready[tile] === 1'b1) begin
                    in_valid[tile] <= #1 $random(seed);
                    for (word = 0; word < `ROW_BITS / 32; word = word + 1)
                        in_data[tile*`ROW_BITS + 32*word +: 32] <= #1 $random(seed);
                end
            out_ready <= #1 {$random(seed), $random(seed)};
        end

    // Stop a bench that hangs
    initial begin
        #100000;
        $display("XPROP timeout");
        $finish;
    end

    // Check every cycle from the edge that clears the control registers of the top and the tiles
    initial begin
        cycle = 0;
        unknown_in_ready = 0;
        unknown_cfg_ready = 0;
        unknown_out_valid = 0;
        unknown_out_addr = 0;
        unknown_valid_addr = 0;
        first_out_addr = -1;
        last_out_addr = -1;
        repeat (CLEARING_EDGE) @(posedge clk);
        forever begin
            @(negedge clk);
            check_outputs;
            cycle = cycle + 1;
        end
    end

    initial begin
        seed = 11;
        $display("xprop: angora_aut, every register unknown at start, rst_n low for %0d cycles", RESET_CYCLES);

        // Reset at the minimum length
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (IDLE_CYCLES + CLEARING_EDGE) @(posedge clk);
        #1;
        $display("xprop: reset released, idle until %0d cycles after the clearing edge", IDLE_CYCLES);

        // Enable every network of every tile
        for (network = 0; network < `NETWORKS; network = network + 1) begin
            cfg_data[16*network +: 15] = 4097 * (network + 1);
            cfg_data[16*network + 15] = 1'b1;
        end
        cfg_tiles = {`TILES{1'b1}};
        cfg_valid = 1'b1;
        @(posedge clk);
        while (cfg_ready !== 1'b1)
            @(posedge clk);
        #1 cfg_valid = 1'b0;
        $display("xprop: configuration packet taken");

        // Stream rows with random backpressure
        traffic = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge clk);
        traffic = 1'b0;
        #1;
        in_valid = {`TILES{1'b0}};
        out_ready = {LINKS{1'b1}};
        repeat (8) @(posedge clk);
        #1;
        $display("xprop: %0d cycles of traffic and 8 to drain", TRAFFIC_CYCLES);

        $display("XPROP cycles %0d", cycle);
        $display("XPROP in_ready %0d", unknown_in_ready);
        $display("XPROP cfg_ready %0d", unknown_cfg_ready);
        $display("XPROP out_valid %0d", unknown_out_valid);
        $display("XPROP out_addr %0d first %0d last %0d", unknown_out_addr, first_out_addr, last_out_addr);
        $display("XPROP out_addr_while_valid %0d", unknown_valid_addr);
        $finish;
    end

endmodule
