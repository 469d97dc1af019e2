// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef LEVEL_TOP
    localparam int CHAINS = 12;
`else
    localparam int CHAINS = 2;
`endif

    localparam realtime HALF_PERIOD = 20.0;

    // A measured length needs this many matching cycles behind it.
    localparam int WINDOW = 256;

    logic              clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] stream_in [];
    logic [CHAINS-1:0] stream_out [];
    int                cycles;
    int                seed;
    int                failures;
    int                length;
    int                unknown;
    logic [31:0]       word;

`ifdef LEVEL_TOP
    boxfish_dof dut (
        .clk_core  (clk_core),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .l0_data   (30'd0),
        .l0_sof    (1'b0),
        .l0_eol    (1'b0),
        .l0_cfg    (1'b0),
        .l0_valid  (1'b0),
        .l0_ready  (),
        .l1_data   (30'd0),
        .l1_sof    (1'b0),
        .l1_eol    (1'b0),
        .l1_cfg    (1'b0),
        .l1_valid  (1'b0),
        .l1_ready  (),
        .l2_data   (30'd0),
        .l2_sof    (1'b0),
        .l2_eol    (1'b0),
        .l2_cfg    (1'b0),
        .l2_valid  (1'b0),
        .l2_ready  (),
        .l3_data   (30'd0),
        .l3_sof    (1'b0),
        .l3_eol    (1'b0),
        .l3_cfg    (1'b0),
        .l3_valid  (1'b0),
        .l3_ready  (),
        .o_data    (),
        .o_sof     (),
        .o_eol     (),
        .o_err     (),
        .o_valid   ()
    );
`else
    dof_tile dut (
        .clk_core  (clk_core),
        .rst_n     (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .col_taps  (150'd0),
        .col_rows  (5'd0),
        .col_valid (1'b0),
        .col_sof   (1'b0),
        .col_sol   (1'b0),
        .col_pad   (1'b0),
        .cfg_we    (1'b0),
        .cfg_addr  (3'd0),
        .cfg_wdata (24'd0),
        .px_data   (),
        .px_depth  (),
        .px_valid  (),
        .px_sof    (),
        .px_eol    ()
    );
`endif

    // Find the smallest delay at which scan_out repeats scan_in to the end of the run
    function automatic int chain_length(int chain);
        logic [CHAINS-1:0] sent;
        logic [CHAINS-1:0] seen;
        int                cycle;
        bit                match;
        for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
            match = 1'b1;
            cycle = cycles - 1;
            while (match && cycle >= delay) begin
                sent = stream_in[cycle - delay];
                seen = stream_out[cycle];
                match = seen[chain] === sent[chain];
                cycle--;
            end
            if (match) return delay;
        end
        return -1;
    endfunction

    // Find the last cycle at which scan_out is unknown
    function automatic int last_unknown(int chain);
        logic [CHAINS-1:0] seen;
        for (int cycle = cycles - 1; cycle >= 0; cycle--) begin
            seen = stream_out[cycle];
            if ($isunknown(seen[chain])) return cycle;
        end
        return -1;
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        stream_in = new[cycles];
        stream_out = new[cycles];
        $display("shift: %0d chains, %0d cycles of %0.0f ns, seed %0d", CHAINS, cycles, 2 * HALF_PERIOD, seed);

        // Shift a random stream into every chain at once
        // Each cycle samples scan_out before it changes scan_in, so scan_out in cycle n
        // shows the chain after n rising edges.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            stream_out[cycle] = scan_out;

            // Toggle each stream in a quarter of the cycles
            // The run time of the top follows the activity in its logic. The top bits of
            // $random are taken, because its low bits repeat quickly.
            for (int chain = 0; chain < CHAINS; chain++) begin
                word = $random(seed);
                scan_in[chain] = scan_in[chain] ^ (word[31] & word[30]);
            end
            stream_in[cycle] = scan_in;

            #(HALF_PERIOD) clk_core = 1'b1;
            #(HALF_PERIOD) clk_core = 1'b0;
            if (cycle % 1000 == 999) $display("shift: %0d of %0d cycles", cycle + 1, cycles);
        end

        // Report the length of every chain
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = chain_length(chain);
            unknown = last_unknown(chain);
            if (length >= 0) begin
                $display("chain %0d length %0d", chain, length);
            end else if (unknown >= cycles - WINDOW) begin
                $display("chain %0d FAIL scan_out unknown at cycle %0d of %0d", chain, unknown, cycles);
                failures++;
            end else begin
                $display("chain %0d FAIL no length up to %0d matches the stream", chain, cycles - WINDOW);
                failures++;
            end
        end
        $display("shift: done, %0d chains failed", failures);
        $finish;
    end

endmodule
