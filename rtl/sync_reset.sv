module sync_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic clear_n;
    logic released;

    // test mode holds the chain out of reset, so no release can come from the pin
    assign clear_n = rst_n | test_mode;

    sync_2ff u_release (
        .clk  (clk),
        .rst_n(clear_n),
        .d    (1'b1),
        .q    (released)
    );

    assign rst_sync_n = released | test_mode;

endmodule
