module band_in #(
    parameter int RASTERIZERS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   piece_valid,
    input  logic [133:0]           piece_data,
    output logic                   dequeue,
    input  logic [RASTERIZERS-1:0] rasterizer_idle,
    input  logic                   rasterizers_busy,
    output logic [RASTERIZERS-1:0] dispatch,
    output logic [132:0]           head,
    input  logic                   clear_done,
    input  logic                   swap,
    output logic                   tile_done
);

    // piece fifo
    logic [7:0][133:0] entries;
    logic [2:0]        write_pointer;
    logic [2:0]        read_pointer;
    logic [3:0]        fill;

    // each entry loads through its own clock gate
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        logic         entry_load;
        logic         entry_clock;
        logic [133:0] entry_data;

        assign entry_load = piece_valid && (write_pointer == 3'(entry));

        clock_gate u_gate (
            .clk        (clk),
            .enable     (entry_load),
            .test_enable(test_enable),
            .gated_clk  (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data <= piece_data;
        end

        assign entries[entry] = entry_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, piece_valid};
            read_pointer <= read_pointer + {2'd0, dequeue};
            fill <= fill + {3'd0, piece_valid} - {3'd0, dequeue};
        end
    end

    logic [133:0] head_entry;

    assign head_entry = entries[read_pointer];
    assign head = head_entry[132:0];

    // dispatch of whole pieces
    // Nothing moves after an end-of-tile piece until the swap and the clear of the new render tile are done.
    logic eot_taken;
    logic head_valid;
    logic head_eot;
    logic dispatch_open;
    logic [RASTERIZERS-1:0] choice;

    assign head_valid = (fill != 4'd0);
    assign head_eot = head_entry[133];
    assign dispatch_open = head_valid && clear_done && !eot_taken && !swap;

    band_round_robin #(
        .WIDTH(RASTERIZERS)
    ) u_dispatch_arbiter (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(rasterizer_idle),
        .enable (dispatch_open && !head_eot),
        .grant  (choice)
    );

    assign dispatch = choice;
    assign dequeue = (|choice) || (dispatch_open && head_eot);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eot_taken <= 1'b0;
        end else if (swap) begin
            eot_taken <= 1'b0;
        end else if (dispatch_open && head_eot) begin
            eot_taken <= 1'b1;
        end
    end

    assign tile_done = eot_taken && clear_done && !rasterizers_busy && !swap;

    // the credit loop keeps the fifo from overflowing
`ifndef SYNTHESIS
    // A simulation that starts from a random state holds random values until reset has acted, which
    // inside the top can be a clock edge late, so the checks begin two edges after reset is seen.
    int unsigned settled = 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settled <= 1;
        end else if (settled != 0 && settled < 3) begin
            settled <= settled + 1;
        end
    end

    fifo_overflow: assert property (@(posedge clk) disable iff (settled < 3) !(piece_valid && (fill == 4'd8)));
`endif

endmodule
