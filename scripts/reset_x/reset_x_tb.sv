// Reset four-state testbench

`timescale 1ns/10ps

module reset_x_tb;

    localparam int LAYERS = 4;
    localparam int WIDTH = 16;
    localparam int LINES = 4;
    localparam int RESET_CYCLES = 6;
    localparam int IDLE_CYCLES = 50;
    localparam int DRAIN_CYCLES = 500;
    localparam int DEPTH = 256;

    logic         clk_core = 1'b0;
    logic         rst_n = 1'b0;
    logic [119:0] beat_data = '0;
    logic [3:0]   beat_sof = '0;
    logic [3:0]   beat_eol = '0;
    logic [3:0]   beat_cfg = '0;
    logic [3:0]   beat_valid = '0;
    wire  [3:0]   ready;
    wire  [11:0]  scan_out;
    wire  [29:0]  o_data;
    wire          o_sof;
    wire          o_eol;
    wire          o_err;
    wire          o_valid;

    // beats of each layer as {cfg, eol, sof, data}
    logic [32:0]  beats [0:LAYERS*DEPTH-1];
    int           queued [LAYERS];
    int           head [LAYERS];

    int           cycle = 0;
    int           release_cycle = -1;
    int           ready_cycle [LAYERS];
    int           failures = 0;
    bit           reported [20];
    int           pixels = 0;
    int           line_ends = 0;
    int           field_starts = 0;
    int           errors = 0;
    int           unknown_data = 0;
    int           waited;

    boxfish_dof dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (12'd0),
        .scan_out  (scan_out),
        .l0_data   (beat_data[29:0]),
        .l0_sof    (beat_sof[0]),
        .l0_eol    (beat_eol[0]),
        .l0_cfg    (beat_cfg[0]),
        .l0_valid  (beat_valid[0]),
        .l0_ready  (ready[0]),
        .l1_data   (beat_data[59:30]),
        .l1_sof    (beat_sof[1]),
        .l1_eol    (beat_eol[1]),
        .l1_cfg    (beat_cfg[1]),
        .l1_valid  (beat_valid[1]),
        .l1_ready  (ready[1]),
        .l2_data   (beat_data[89:60]),
        .l2_sof    (beat_sof[2]),
        .l2_eol    (beat_eol[2]),
        .l2_cfg    (beat_cfg[2]),
        .l2_valid  (beat_valid[2]),
        .l2_ready  (ready[2]),
        .l3_data   (beat_data[119:90]),
        .l3_sof    (beat_sof[3]),
        .l3_eol    (beat_eol[3]),
        .l3_cfg    (beat_cfg[3]),
        .l3_valid  (beat_valid[3]),
        .l3_ready  (ready[3]),
        .o_data    (o_data),
        .o_sof     (o_sof),
        .o_eol     (o_eol),
        .o_err     (o_err),
        .o_valid   (o_valid)
    );

    always #5 clk_core = ~clk_core;

    // Queue one beat
    task automatic queue_beat(int layer, bit cfg, bit eol, bit sof, logic [29:0] data);
        beats[layer * DEPTH + queued[layer]] = {cfg, eol, sof, data};
        queued[layer]++;
    endtask

    // Queue a configuration word
    task automatic queue_word(int layer, int word, bit last, logic [23:0] payload);
        queue_beat(layer, 1'b1, 1'b0, 1'b0, {2'b00, last, 3'(word), payload});
    endtask

    // Report the first unknown cycle of a control output
    task automatic check_known(int slot, string name, logic value);
        if ($isunknown(value) && !reported[slot]) begin
            reported[slot] = 1'b1;
            failures++;
            $display("FAIL %s at %0.1f ns", name, $realtime);
        end
    endtask

    // Take the beats that the block accepted
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        for (int layer = 0; layer < LAYERS; layer++) begin
            if (beat_valid[layer] === 1'b1 && ready[layer] === 1'b1) head[layer] <= head[layer] + 1;
        end
    end

    // Present the next beat of each layer
    always @(negedge clk_core) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
            beat_valid[layer] = head[layer] < queued[layer];
            {beat_cfg[layer], beat_eol[layer], beat_sof[layer], beat_data[layer*30 +: 30]} =
                beat_valid[layer] ? beats[layer * DEPTH + head[layer]] : 33'd0;
        end
    end

    // Check the control outputs in every cycle
    always @(negedge clk_core) begin
        if (cycle > 0) begin
            for (int layer = 0; layer < LAYERS; layer++) begin
                check_known(layer, $sformatf("l%0d_ready", layer), ready[layer]);
                if (ready_cycle[layer] < 0 && ready[layer] === 1'b1 && release_cycle >= 0)
                    ready_cycle[layer] = cycle - release_cycle;
            end
            check_known(4, "o_valid", o_valid);
            check_known(5, "o_sof", o_sof);
            check_known(6, "o_eol", o_eol);
            check_known(7, "o_err", o_err);
            for (int chain = 0; chain < 12; chain++) begin
                check_known(8 + chain, $sformatf("scan_out[%0d]", chain), scan_out[chain]);
            end
            if (o_valid === 1'b1) begin
                pixels++;
                if (o_eol === 1'b1) line_ends++;
                if (o_sof === 1'b1) field_starts++;
                if ($isunknown(o_data)) unknown_data++;
            end
            if (o_err === 1'b1) errors++;
        end
    end

    initial begin
        for (int layer = 0; layer < LAYERS; layer++) begin
            queued[layer] = 0;
            head[layer] = 0;
            ready_cycle[layer] = -1;
        end

        // Hold reset with the clock running
        $display("reset: rst_n low for %0d cycles", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk_core);
        #2 rst_n = 1'b1;
        release_cycle = cycle;
        $display("reset: rst_n released at %0.1f ns", $realtime);

        // Stay idle
        repeat (IDLE_CYCLES) @(posedge clk_core);
        for (int layer = 0; layer < LAYERS; layer++) begin
            $display("reset: l%0d_ready rose on rising edge %0d after the release", layer, ready_cycle[layer]);
        end
        $display("reset: %0d idle cycles checked", IDLE_CYCLES);

        // Send one packet a layer, the field size on layer 0
        for (int layer = 0; layer < LAYERS; layer++) begin
            for (int word = 0; word < 5; word++) begin
                queue_word(layer, word, layer != 0 && word == 4, 24'd0);
            end
        end
        queue_word(0, 5, 1'b0, 24'(WIDTH));
        queue_word(0, 6, 1'b1, 24'(LINES));

        // Send one short field of opaque pixels
        for (int line = 0; line < LINES; line++) begin
            for (int x = 0; x < WIDTH; x++) begin
                for (int layer = 0; layer < LAYERS; layer++) begin
                    queue_beat(layer, 1'b0, x == WIDTH - 1, line == 0 && x == 0,
                               {10'd1023, 10'd512, 10'(100 + 8 * layer + x)});
                end
            end
        end
        $display("reset: packets and a field of %0d lines of %0d pixels queued", LINES, WIDTH);

        // Drain the field
        waited = 0;
        while ((head[0] < queued[0] || head[1] < queued[1] || head[2] < queued[2] || head[3] < queued[3])
               && waited < 20 * DEPTH) begin
            @(posedge clk_core);
            waited++;
        end
        $display("reset: every beat taken after %0d cycles", waited);
        repeat (DRAIN_CYCLES) @(posedge clk_core);

        $display("reset: %0d cycles checked, %0d output pixels, %0d line ends, %0d field starts, %0d error pulses",
                 cycle, pixels, line_ends, field_starts, errors);
        $display("reset: o_data unknown in %0d of %0d valid cycles (not judged)", unknown_data, pixels);
        if (waited >= 20 * DEPTH) begin
            $display("FAIL beats not taken at %0.1f ns", $realtime);
            failures++;
        end
        if (pixels == 0) begin
            $display("FAIL o_valid never high at %0.1f ns", $realtime);
            failures++;
        end
        $display("reset: done, %0d failures", failures);
        $finish;
    end

endmodule
