module sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] bit_mask,
    output logic [63:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data,
    input  logic [63:0] bist_bit_mask
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (write),
        .A_REN      (read),
        .A_ADDR     (address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       (bit_mask),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_enable),
        .A_BIST_MEN (bist_memory_enable),
        .A_BIST_WEN (bist_write),
        .A_BIST_REN (bist_read),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN (bist_write_data),
        .A_BIST_BM  (bist_bit_mask)
    );

    // the macro takes no access in the cycle before, of and after a change of bist_enable
`ifndef SYNTHESIS
    // A simulation that starts from a random state has no history before its first two edges,
    // so the checks begin at the third.
    int unsigned history = 0;

    always_ff @(posedge clk) begin
        if (history < 2) begin
            history <= history + 1;
        end else begin
            assert ((bist_enable == $past(bist_enable, 1))
                    || (!enable && !bist_memory_enable && !$past(enable, 1) && !$past(bist_memory_enable, 1)));
            assert (($past(bist_enable, 1) == $past(bist_enable, 2))
                    || (!enable && !bist_memory_enable));
        end
    end
`endif

endmodule
