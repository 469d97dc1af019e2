// Configuration packet decoder

module packet_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [119:0] head_data,
    input  logic [3:0]   head_cfg_valid,
    input  logic [119:0] next_data,
    input  logic [3:0]   next_cfg_valid,
    input  logic [3:0]   pixel_pop,
    output logic [3:0]   cfg_take,
    output logic         error,

    input  logic         shadow_load,
    input  logic [2:0]   shadow_index,
    output logic         cfg_we,
    output logic [2:0]   cfg_addr,
    output logic [95:0]  cfg_wdata,

    output logic [10:0]  pending_last_x,
    output logic [9:0]   pending_last_y,
    output logic         pending_sized
);

    logic        cfg_we_q;
    logic        error_q;
    logic [2:0]  cfg_addr_q;
    logic [3:0]  layer_error;
    logic        geometry_ok;
    logic        cfg_clk;

    genvar       number;

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic [2:0]  expect_q;
        logic        popped_q;
        logic [23:0] pending_q [5];
        logic [23:0] staged [5];

        logic [23:0] payload;
        logic [2:0]  index;
        logic [2:0]  expected;
        logic        last;
        logic        reserved;
        logic        last_ok;
        logic        range_ok;
        logic        word_ok;
        logic        pending_clk;
        logic [2:0]  expect_next;

        // the same word check on the head of the next cycle
        logic [2:0]  next_index;
        logic [2:0]  next_expected;
        logic        next_last;
        logic        next_reserved;
        logic        next_last_ok;
        logic        next_range_ok;
        logic        next_word_ok;
        logic [5:0]  take_q;
        logic        commit_q;

        assign payload = head_data[layer * 30 +: 24];
        assign index = head_data[layer * 30 + 24 +: 3];
        assign last = head_data[layer * 30 + 27];
        assign reserved = |head_data[layer * 30 + 28 +: 2];

        // Words are taken at once. A packet cannot close in the four cycles
        // after a field start while the shadow sets are copied, because the
        // field start pops a pixel beat and a packet has at least five words.
        assign cfg_take[layer] = head_cfg_valid[layer];

        // A pixel beat that left in the previous cycle ends the packet. It is
        // seen one cycle late to keep the join decision off this path, which
        // is safe because a word cannot leave in the same cycle as a pixel.
        assign expected = popped_q ? 3'd0 : expect_q;

        // check the word
        assign last_ok = index == 3'd4 | last == (index == 3'd6);
        assign range_ok = layer != 0 | geometry_ok;
        assign word_ok = index == expected & last_ok & ~reserved & range_ok;
        assign expect_next = cfg_take[layer] ? (word_ok & ~last ? index + 3'd1 : 3'd0)
                           : popped_q ? 3'd0 : expect_q;

        // Register the clock-gate enables one cycle ahead, from the skid
        // buffer's next head, so that each gate's enable leaves a flip-flop
        // beside it. take_q[n] equals cfg_take & word_ok & index == n, and
        // commit_q equals cfg_take & word_ok & last, in every cycle: a word
        // is still written in the cycle in which it is taken, so that
        // configuration words and field starts keep their order.
        assign next_index = next_data[layer * 30 + 24 +: 3];
        assign next_last = next_data[layer * 30 + 27];
        assign next_reserved = |next_data[layer * 30 + 28 +: 2];
        assign next_expected = pixel_pop[layer] ? 3'd0 : expect_next;
        assign next_last_ok = next_index == 3'd4 | next_last == (next_index == 3'd6);
        assign next_word_ok = next_cfg_valid[layer] & next_index == next_expected & next_last_ok
                            & ~next_reserved & next_range_ok;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                take_q <= '0;
                commit_q <= 1'b0;
            end else begin
                for (int word = 0; word < 6; word++)
                    take_q[word] <= next_word_ok & next_index == 3'(word);
                commit_q <= next_word_ok & next_last;
            end
        end

        // track the expected word
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                expect_q <= 3'd0;
                popped_q <= 1'b0;
            end else begin
                popped_q <= pixel_pop[layer];
                expect_q <= expect_next;
            end
        end

        assign layer_error[layer] = (cfg_take[layer] & ~word_ok) | (popped_q & expect_q != 3'd0);

        // stage coefficient words
        for (number = 0; number < 5; number++) begin : g_staged
            logic [23:0] word_q;
            logic        staged_clk;

            clock_gate u_gate_staged (
                .clk         (clk),
                .enable      (take_q[number]),
                .test_enable (scan_en),
                .gated_clk   (staged_clk)
            );

            always_ff @(posedge staged_clk or negedge rst_n) begin
                if (!rst_n)
                    word_q <= '0;
                else
                    word_q <= payload;
            end

            assign staged[number] = word_q;
        end

        // copy a complete packet to the pending set
        clock_gate u_gate_pending (
            .clk         (clk),
            .enable      (commit_q),
            .test_enable (scan_en),
            .gated_clk   (pending_clk)
        );

        always_ff @(posedge pending_clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int word = 0; word < 5; word++)
                    pending_q[word] <= '0;
            end else begin
                for (int word = 0; word < 4; word++)
                    pending_q[word] <= staged[word];
                pending_q[4] <= index == 3'd4 ? payload : staged[4];
            end
        end

        // stage and check width and lines
        if (layer == 0) begin : g_geometry
            logic [11:0] width_q;
            logic [10:0] last_x_q;
            logic [9:0]  last_y_q;
            logic [10:0] lines;
            logic        width_clk;
            logic        geometry_clk;

            // stage the width
            clock_gate u_gate_width (
                .clk         (clk),
                .enable      (take_q[5]),
                .test_enable (scan_en),
                .gated_clk   (width_clk)
            );

            always_ff @(posedge width_clk or negedge rst_n) begin
                if (!rst_n)
                    width_q <= '0;
                else
                    width_q <= payload[11:0];
            end

            // Check width and lines with the closing word, so that a bad packet
            // gives one error like any other discarded packet.
            assign lines = payload[10:0];
            assign geometry_ok = index != 3'd6
                               | (~width_q[0] & width_q >= 12'd16 & width_q <= 12'd2048
                                  & lines >= 11'd4 & lines <= 11'd1024);

            // the same check on the next cycle's head and width
            logic [11:0] next_width;
            logic [10:0] next_lines;
            assign next_width = take_q[5] ? payload[11:0] : width_q;
            assign next_lines = next_data[layer * 30 +: 11];
            assign next_range_ok = next_index != 3'd6
                                 | (~next_width[0] & next_width >= 12'd16 & next_width <= 12'd2048
                                    & next_lines >= 11'd4 & next_lines <= 11'd1024);

            // copy width and lines to the pending set
            clock_gate u_gate_geometry (
                .clk         (clk),
                .enable      (commit_q & index == 3'd6),
                .test_enable (scan_en),
                .gated_clk   (geometry_clk)
            );

            // sized_q: a packet has given W and H since reset
            logic        sized_q;

            always_ff @(posedge geometry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    last_x_q <= 11'd1919;
                    last_y_q <= 10'd539;
                    sized_q <= 1'b0;
                end else begin
                    last_x_q <= width_q[10:0] - 11'd1;
                    last_y_q <= lines[9:0] - 10'd1;
                    sized_q <= 1'b1;
                end
            end

            assign pending_last_x = last_x_q;
            assign pending_last_y = last_y_q;
            assign pending_sized = sized_q;
        end

        if (layer != 0) begin : g_no_geometry
            assign next_range_ok = 1'b1;
        end

        // select the word being copied
        assign cfg_wdata[layer * 24 +: 24] = pending_q[cfg_addr_q];
    end

    // register the error so that it leaves from a flip-flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error_q <= 1'b0;
        else
            error_q <= |layer_error;
    end

    assign error = error_q;

    // write the shadow sets after the field start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_we_q <= 1'b0;
        else
            cfg_we_q <= shadow_load;
    end

    // address the word being copied
    clock_gate u_gate_cfg (
        .clk         (clk),
        .enable      (shadow_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n)
            cfg_addr_q <= 3'd0;
        else
            cfg_addr_q <= shadow_index;
    end

    assign cfg_we = cfg_we_q;
    assign cfg_addr = cfg_addr_q;

endmodule
