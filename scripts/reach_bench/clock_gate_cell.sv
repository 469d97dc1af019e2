// Kit clock gate cell for Verilator

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    logic enable;

    // hold the enable while the clock is high
    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
