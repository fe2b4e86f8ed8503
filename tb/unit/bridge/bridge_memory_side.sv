// Bridge memory side for out-of-context timing

module bridge_memory_side (
    input  logic        clk_bridge,
    input  logic        reset_bridge,
    input  logic        clk_memory,
    input  logic        reset_memory,
    input  logic        reset_power_on,

    input  logic [15:0] bridge_data_in,
    input  logic [1:0]  bridge_be_in,
    input  logic        bridge_rxf_n,
    input  logic        bridge_txe_n,
    output logic [15:0] bridge_data_out,
    output logic [1:0]  bridge_be_out,
    output logic        bridge_data_oe,
    output logic        bridge_wr_n,
    output logic        bridge_rd_n,
    output logic        bridge_oe_n,
    output logic        bridge_reset_n,

    output logic        register_write,
    output logic        register_read,
    output logic [9:0]  register_address,
    output logic [31:0] register_write_data,
    input  logic [31:0] register_read_data,
    input  logic        register_read_valid,
    output logic        protocol_error,

    output logic        host_write_valid,
    input  logic        host_write_ready,
    output logic [24:0] host_write_address,
    output logic [5:0]  host_write_length,
    output logic        host_data_valid,
    input  logic        host_data_ready,
    output logic [95:0] host_data,
    input  logic        host_write_done,

    input  logic        import_lost_clear,
    input  logic [7:0]  import_clear_epoch,
    output logic        import_lost,
    output logic [7:0]  import_loss_count,
    output logic [31:0] import_words_written,
    output logic [15:0] import_writes_outstanding
);

    logic        rx_valid, rx_ready, crossing_flush, tx_valid, tx_ready;
    logic [26:0] rx_data;
    logic [15:0] tx_data;
    logic        import_valid, import_ready, import_last, import_close, import_idle;
    logic [24:0] import_address;
    logic [95:0] import_data;

    // Units as the core connects them
    bridge_fifo #(.INPUT_STAGES(2), .OUTPUT_STAGES(1)) bridge (.*, .crossing_flush_decoder(), .crossing_flush_import());

    packet_decoder packets (.*, .discarding());

    import_dma host_import (.*);

endmodule
