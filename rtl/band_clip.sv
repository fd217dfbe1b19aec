module band_clip (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic         in_eot,
    input  logic [11:0]  in_height,
    input  logic [18:0]  in_y0,
    input  logic [37:0]  in_xl0,
    input  logic [37:0]  in_xr0,
    input  logic [23:0]  in_dxl,
    input  logic [23:0]  in_dxr,
    output logic [3:0]   piece_valid,
    output logic [133:0] piece_data [4],
    input  logic [3:0]   credit_return
);

    logic stall;
    logic advance;

    assign advance = ~stall;
    assign in_ready = advance;

    // stage a: clip to the tile
    logic signed [19:0] bottom;
    logic               in_visible;
    logic [5:0]         in_t0;
    logic [11:0]        in_d0;
    logic [6:0]         in_end;
    logic [11:0]        y0_negated;

    assign bottom = {in_y0[18], in_y0} + {8'd0, in_height};
    assign in_visible = (in_height != 12'd0) && ($signed(in_y0) < 19'sd64) && (bottom > 20'sd0);
    assign y0_negated = -in_y0[11:0];
    assign in_t0 = in_y0[18] ? 6'd0 : in_y0[5:0];
    assign in_d0 = in_y0[18] ? y0_negated : 12'd0;
    assign in_end = (bottom >= 20'sd64) ? 7'd64 : bottom[6:0];

    logic         a_valid;
    logic         a_eot;
    logic         a_visible;
    logic [5:0]   a_t0;
    logic [11:0]  a_d0;
    logic [6:0]   a_end;
    logic [37:0]  a_xl0;
    logic [37:0]  a_xr0;
    logic [23:0]  a_dxl;
    logic [23:0]  a_dxr;

    // stage b: carry-save sums of the moves to t0 and to the next band boundary
    function automatic logic [37:0] csa_sum(logic [37:0] a, logic [37:0] b, logic [37:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [37:0] csa_carry(logic [37:0] a, logic [37:0] b, logic [37:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // x0 + slope * lines as two vectors, slope signed, lines unsigned
    function automatic logic [1:0][37:0] move_terms(logic [37:0] x0, logic [23:0] slope, logic [11:0] lines);
        logic [12:0][37:0] term;
        logic [8:0][37:0]  level1;
        logic [5:0][37:0]  level2;
        logic [3:0][37:0]  level3;
        logic [2:0][37:0]  level4;
        term[12] = x0;
        for (int i = 0; i < 12; i++) begin
            term[i] = lines[i] ? ({{14{slope[23]}}, slope} << i) : 38'd0;
        end
        for (int i = 0; i < 4; i++) begin
            level1[2 * i] = csa_sum(term[3 * i], term[3 * i + 1], term[3 * i + 2]);
            level1[2 * i + 1] = csa_carry(term[3 * i], term[3 * i + 1], term[3 * i + 2]);
        end
        level1[8] = term[12];
        for (int i = 0; i < 3; i++) begin
            level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
            level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
        end
        for (int i = 0; i < 2; i++) begin
            level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
            level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
        end
        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        return {csa_sum(level4[0], level4[1], level4[2]), csa_carry(level4[0], level4[1], level4[2])};
    endfunction

    logic [4:0]        a_to_boundary;
    logic [1:0][37:0]  l_t0_terms;
    logic [1:0][37:0]  r_t0_terms;
    logic [1:0][37:0]  l_step_terms;
    logic [1:0][37:0]  r_step_terms;

    assign a_to_boundary = 5'd16 - {1'b0, a_t0[3:0]};
    assign l_t0_terms = move_terms(a_xl0, a_dxl, a_d0);
    assign r_t0_terms = move_terms(a_xr0, a_dxr, a_d0);
    assign l_step_terms = move_terms(38'd0, a_dxl, {7'd0, a_to_boundary});
    assign r_step_terms = move_terms(38'd0, a_dxr, {7'd0, a_to_boundary});

    logic               b_valid;
    logic               b_eot;
    logic               b_visible;
    logic [5:0]         b_t0;
    logic [6:0]         b_end;
    logic [23:0]        b_dxl;
    logic [23:0]        b_dxr;
    logic [1:0][37:0]   b_l_t0;
    logic [1:0][37:0]   b_r_t0;
    logic [1:0][37:0]   b_l_step;
    logic [1:0][37:0]   b_r_step;
    logic [1:3]         b_move_on;
    logic [2:3]         b_whole_16;
    logic [2:3]         b_whole_32;

    // each band's move, decoded from the first band that the piece covers a stage early
    logic [1:3]         move_on;
    logic [2:3]         whole_16;
    logic [2:3]         whole_32;

    for (genvar band = 1; band < 4; band++) begin : g_decode
        logic [1:0] bands_below;

        assign bands_below = 2'(band) - a_t0[5:4];
        assign move_on[band] = bands_below != 2'd0;
        if (band > 1) begin : g_whole
            assign whole_16[band] = bands_below == 2'd2;
            assign whole_32[band] = bands_below == 2'd3;
        end
    end

    // stage c: each band's edges as carry-save pairs, and the band split
    // Band 0 never moves, band 1 moves only to its boundary, and bands 2 and 3 add whole bands of 16
    // lines.
    logic [3:0]   covered;
    logic [3:0]   first_line [4];
    logic [4:0]   line_count [4];
    logic [1:0][37:0] l_pair [4];
    logic [1:0][37:0] r_pair [4];
    logic [1:0][37:0] move_l [1:3];
    logic [1:0][37:0] move_r [1:3];
    logic [37:0]  whole_l [2:3];
    logic [37:0]  whole_r [2:3];

    for (genvar band = 1; band < 4; band++) begin : g_move
        assign move_l[band] = b_move_on[band] ? b_l_step : '0;
        assign move_r[band] = b_move_on[band] ? b_r_step : '0;
        if (band > 1) begin : g_whole
            assign whole_l[band] = b_whole_32[band] ? {{9{b_dxl[23]}}, b_dxl, 5'd0}
                                 : b_whole_16[band] ? {{10{b_dxl[23]}}, b_dxl, 4'd0} : 38'd0;
            assign whole_r[band] = b_whole_32[band] ? {{9{b_dxr[23]}}, b_dxr, 5'd0}
                                 : b_whole_16[band] ? {{10{b_dxr[23]}}, b_dxr, 4'd0} : 38'd0;
        end
    end

    assign l_pair[0] = b_l_t0;
    assign r_pair[0] = b_r_t0;

    // four terms for band 1, five for bands 2 and 3, reduced to two for the carry tree of stage d
    for (genvar band = 1; band < 4; band++) begin : g_edge
        logic [37:0] l_sum [3];
        logic [37:0] l_carry [3];
        logic [37:0] r_sum [3];
        logic [37:0] r_carry [3];

        assign l_sum[0] = csa_sum(b_l_t0[0], b_l_t0[1], move_l[band][0]);
        assign l_carry[0] = csa_carry(b_l_t0[0], b_l_t0[1], move_l[band][0]);
        assign r_sum[0] = csa_sum(b_r_t0[0], b_r_t0[1], move_r[band][0]);
        assign r_carry[0] = csa_carry(b_r_t0[0], b_r_t0[1], move_r[band][0]);
        assign l_sum[1] = csa_sum(l_sum[0], l_carry[0], move_l[band][1]);
        assign l_carry[1] = csa_carry(l_sum[0], l_carry[0], move_l[band][1]);
        assign r_sum[1] = csa_sum(r_sum[0], r_carry[0], move_r[band][1]);
        assign r_carry[1] = csa_carry(r_sum[0], r_carry[0], move_r[band][1]);
        if (band == 1) begin : g_four
            assign l_sum[2] = l_sum[1];
            assign l_carry[2] = l_carry[1];
            assign r_sum[2] = r_sum[1];
            assign r_carry[2] = r_carry[1];
        end else begin : g_five
            assign l_sum[2] = csa_sum(l_sum[1], l_carry[1], whole_l[band]);
            assign l_carry[2] = csa_carry(l_sum[1], l_carry[1], whole_l[band]);
            assign r_sum[2] = csa_sum(r_sum[1], r_carry[1], whole_r[band]);
            assign r_carry[2] = csa_carry(r_sum[1], r_carry[1], whole_r[band]);
        end

        assign l_pair[band] = {l_sum[2], l_carry[2]};
        assign r_pair[band] = {r_sum[2], r_carry[2]};
    end

    for (genvar band = 0; band < 4; band++) begin : g_split
        localparam logic [6:0] TOP = 7'(16 * band);
        localparam logic [6:0] BOTTOM = 7'(16 * band + 16);
        logic [6:0] start_line;
        logic [6:0] stop_line;

        assign start_line = ({1'b0, b_t0} > TOP) ? {1'b0, b_t0} : TOP;
        assign stop_line = (b_end < BOTTOM) ? b_end : BOTTOM;
        assign covered[band] = b_eot | (b_visible & ({1'b0, b_t0} < BOTTOM) & (b_end > TOP));
        assign first_line[band] = start_line[3:0];
        assign line_count[band] = 5'(stop_line - start_line);
    end

    logic               c_valid;
    logic               c_eot;
    logic [3:0]         c_covered;
    logic [3:0]         c_first_line [4];
    logic [4:0]         c_line_count [4];
    logic [1:0][37:0]   c_l_pair [4];
    logic [1:0][37:0]   c_r_pair [4];
    logic [23:0]        c_dxl;
    logic [23:0]        c_dxr;

    // stage d: each band's edges from its carry-save pair, and pieces held for credits
    // The carry trees sit here, not in stage c, so that neither stage carries both an adder and most
    // of the millimetres between the clip's inputs and band 0 or band 3.
    logic [37:0]  xl [4];
    logic [37:0]  xr [4];
    logic [133:0] piece [4];

    for (genvar band = 0; band < 4; band++) begin : g_piece
        band_adder #(.WIDTH(38)) u_xl (.a(c_l_pair[band][1]), .b(c_l_pair[band][0]), .sum(xl[band]));
        band_adder #(.WIDTH(38)) u_xr (.a(c_r_pair[band][1]), .b(c_r_pair[band][0]), .sum(xr[band]));

        assign piece[band] = c_eot ? {1'b1, 133'd0}
                           : {1'b0, c_first_line[band], c_line_count[band], xl[band], xr[band], c_dxl, c_dxr};
    end

    logic         d_valid;
    logic [3:0]   d_covered;
    logic [3:0]   credit_ok;
    logic         send;

    // The stall is registered from the next values of its terms, since it enables every register of
    // the clip and, through in_ready, the expander's: taken from credit_ok through gates, it missed
    // setup by 1.16 ns across the top.
    logic         d_valid_next;
    logic [3:0]   d_covered_next;
    logic [3:0]   credit_ok_next;

    assign d_valid_next = advance ? c_valid & |c_covered : d_valid;
    assign d_covered_next = advance ? c_covered : d_covered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= d_valid_next & |(d_covered_next & ~credit_ok_next);
        end
    end

    assign send = d_valid & ~stall;
    assign piece_valid = {4{send}} & d_covered;

    // valid bits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            if (advance) begin
                a_valid <= in_valid;
                b_valid <= a_valid;
                c_valid <= b_valid;
            end
            d_valid <= d_valid_next;
        end
    end

    // datapath
    always_ff @(posedge clk) begin
        if (advance) begin
            a_eot <= in_eot;
            a_visible <= in_visible;
            a_t0 <= in_t0;
            a_d0 <= in_d0;
            a_end <= in_end;
            a_xl0 <= in_xl0;
            a_xr0 <= in_xr0;
            a_dxl <= in_dxl;
            a_dxr <= in_dxr;

            b_eot <= a_eot;
            b_visible <= a_visible;
            b_t0 <= a_t0;
            b_end <= a_end;
            b_dxl <= a_dxl;
            b_dxr <= a_dxr;
            b_l_t0 <= l_t0_terms;
            b_r_t0 <= r_t0_terms;
            b_l_step <= l_step_terms;
            b_r_step <= r_step_terms;
            b_move_on <= move_on;
            b_whole_16 <= whole_16;
            b_whole_32 <= whole_32;

            c_eot <= b_eot;
            c_covered <= covered;
            foreach (c_first_line[index]) c_first_line[index] <= first_line[index];
            foreach (c_line_count[index]) c_line_count[index] <= line_count[index];
            foreach (c_l_pair[index]) c_l_pair[index] <= l_pair[index];
            foreach (c_r_pair[index]) c_r_pair[index] <= r_pair[index];
            c_dxl <= b_dxl;
            c_dxr <= b_dxr;

            foreach (piece_data[index]) piece_data[index] <= piece[index];
        end
        d_covered <= d_covered_next;
    end

    // credits, eight per band
    for (genvar band = 0; band < 4; band++) begin : g_credit
        logic [3:0] count;
        logic [3:0] count_next;

        assign count_next = count - {3'd0, piece_valid[band]} + {3'd0, credit_return[band]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 4'd8;
                credit_ok[band] <= 1'b1;
            end else begin
                count <= count_next;
                credit_ok[band] <= credit_ok_next[band];
            end
        end

        assign credit_ok_next[band] = count_next != 4'd0;
    end

`ifndef SYNTHESIS
    // A simulation that starts from a random state holds random values until reset has acted, so the
    // checks begin two edges after reset is seen.
    int unsigned settled = 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settled <= 1;
        end else if (settled != 0 && settled < 3) begin
            settled <= settled + 1;
        end
    end

    // a band never returns more credits than it was given
    for (genvar band = 0; band < 4; band++) begin : g_credit_check
        credit_overflow: assert property (@(posedge clk) disable iff (settled < 3)
            !(credit_return[band] && g_credit[band].count == 4'd8 && !piece_valid[band]));
    end
`endif

endmodule
