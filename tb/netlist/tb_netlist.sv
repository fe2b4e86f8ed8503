// Bridge smoke test of the card

`timescale 1ps / 1ps

module tb_netlist;

    // Clocks and reset
    logic vcxo = 1'b0, system_clk = 1'b0, reset_n = 1'b0;
    always #6734 vcxo = ~vcxo;
    always #20000 system_clk = ~system_clk;

    // Board
    wire        program_tx_clk, clean1_tx_clk, clean2_tx_clk;
    wire [3:0]  program_tx_data, clean1_tx_data, clean2_tx_data;
    wire [31:0] sdram_a_dq, sdram_b_dq, sdram_c_dq;
    wire [3:0]  sdram_a_dqm, sdram_b_dqm, sdram_c_dqm;
    wire [12:0] sdram_a_addr, sdram_b_addr, sdram_c_addr;
    wire [1:0]  sdram_a_ba, sdram_b_ba, sdram_c_ba;
    wire        sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n, sdram_a_cke, sdram_a_clk;
    wire        sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n, sdram_b_cke, sdram_b_clk;
    wire        sdram_c_cs_n, sdram_c_ras_n, sdram_c_cas_n, sdram_c_we_n, sdram_c_cke, sdram_c_clk;
    wire        bridge_clk, bridge_txe_n, bridge_rxf_n, bridge_wr_n, bridge_rd_n, bridge_oe_n, bridge_reset_n;
    wire [15:0] bridge_data;
    wire [1:0]  bridge_be;
    wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
    wire        vcxo_rate_select, vcxo_steer;
    wire [1:0]  led;

    for (genvar i = 0; i < 32; i++) begin : dq_pull
        pulldown (sdram_a_dq[i]);
        pulldown (sdram_b_dq[i]);
        pulldown (sdram_c_dq[i]);
    end

    bridge_chip bridge (
        .clock(bridge_clk), .data(bridge_data), .byte_enable(bridge_be), .txe_n(bridge_txe_n),
        .rxf_n(bridge_rxf_n), .wr_n(bridge_wr_n), .rd_n(bridge_rd_n), .oe_n(bridge_oe_n),
        .reset_n(bridge_reset_n)
    );

    top card (
        .link_rx_clk(1'b0), .link_rx_data(4'b0), .program_tx_clk, .program_tx_data,
        .clean1_tx_clk, .clean1_tx_data, .clean2_tx_clk, .clean2_tx_data,
        .vcxo_left(vcxo), .vcxo_right(vcxo), .system_clk, .bridge_clk,
        .sdram_a_dq, .sdram_a_dqm, .sdram_a_addr, .sdram_a_ba, .sdram_a_cs_n, .sdram_a_ras_n,
        .sdram_a_cas_n, .sdram_a_we_n, .sdram_a_cke, .sdram_a_clk,
        .sdram_b_dq, .sdram_b_dqm, .sdram_b_addr, .sdram_b_ba, .sdram_b_cs_n, .sdram_b_ras_n,
        .sdram_b_cas_n, .sdram_b_we_n, .sdram_b_cke, .sdram_b_clk,
        .sdram_c_dq, .sdram_c_dqm, .sdram_c_addr, .sdram_c_ba, .sdram_c_cs_n, .sdram_c_ras_n,
        .sdram_c_cas_n, .sdram_c_we_n, .sdram_c_cke, .sdram_c_clk,
        .bridge_data, .bridge_be, .bridge_txe_n, .bridge_rxf_n, .bridge_wr_n, .bridge_rd_n,
        .bridge_oe_n, .bridge_reset_n,
        .flash_cs_n, .flash_mosi, .flash_miso(1'b0), .flash_wp_n, .flash_hold_n,
        .vcxo_rate_select, .vcxo_steer, .reset_n, .led
    );

    // Host packets
    int passed = 0, failed = 0;

    task automatic register_read(input int address, output logic [31:0] value);
        logic [15:0] header;
        int waited;
        bridge.send(16'h2000 | address[11:0]);
        waited = 0;
        while (bridge.to_host.size() < 3 && waited < 30) begin
            #1000000;
            waited++;
        end
        value = 'x;
        if (bridge.to_host.size() < 3) begin
            $display("tb_netlist:   no answer to the read of 0x%03x", address);
            return;
        end
        header = bridge.to_host.pop_front();
        value[15:0] = bridge.to_host.pop_front();
        value[31:16] = bridge.to_host.pop_front();
        if (header !== (16'h2000 | address[11:0])) begin
            $display("tb_netlist:   answer header 0x%04x to the read of 0x%03x", header, address);
            value = 'x;
        end
    endtask

    task automatic expect_register(input string name, input int address, input logic [31:0] expected);
        logic [31:0] value;
        register_read(address, value);
        if (value === expected) begin
            passed++;
            $display("tb_netlist: %s (0x%03x) = 0x%08x, passed", name, address[11:0], value);
        end else begin
            failed++;
            $display("tb_netlist: %s (0x%03x) = 0x%08x, expected 0x%08x, FAILED", name, address[11:0], value, expected);
        end
    endtask

    // Run the scenario
    initial begin
        $display("tb_netlist: reset pin low for 1 us");
        #1000000;
        reset_n = 1'b1;
        wait (card.memory_reset === 1'b0);
        $display("tb_netlist: memory domain out of reset at %0d ns", $time / 1000);
        #3000000;

        // Resynchronize, then read and write registers
        bridge.send(16'hF5A5);
        bridge.send(16'hC3C3);
        expect_register("IDENTIFICATION", 12'h000, 32'h434C5053);
        expect_register("VERSION", 12'h001, 32'h00010002);
        expect_register("KEY_GAIN of player 2", 12'h036, 32'd256);
        bridge.send(16'h1010);
        bridge.send(16'hBCDE);
        bridge.send(16'h00A5);
        expect_register("CLIP_ADDRESS of player 0 after a write", 12'h010, 32'h00A5BCDE);
        expect_register("IDENTIFICATION again", 12'h000, 32'h434C5053);

        if (bridge.errors != 0) begin
            failed++;
            $display("tb_netlist: bridge chip saw %0d bus errors, FAILED", bridge.errors);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) $fatal(1);
        $finish;
    end

    // Report progress every 10 us
    initial forever begin
        #10000000;
        $display("tb_netlist: %0d us simulated", $time / 1000000);
        $fflush;
    end

    // Stop a run that hangs
    initial begin
        #(longint'(400) * 1000000);
        $display("tb_netlist: FAIL, time-out at 400 us");
        $fatal(1);
    end

endmodule
