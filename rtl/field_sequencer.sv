// Field and line sequencer

module field_sequencer #(
    parameter int GATHER_REACH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        fire,
    input  logic        field_start,
    output logic        field_open,
    output logic        x_zero,
    output logic        x_last,
    output logic        y_last,
    output logic [10:0] line_count,
    output logic [10:0] width_last,
    output logic [9:0]  height_last,
    output logic        start_allowed,
    output logic        hold_off,

    input  logic [10:0] pending_last_x,
    input  logic [9:0]  pending_last_y,

    output logic        pixel_odd,
    output logic        mem_armed,
    output logic        mem_read,
    output logic        mem_write,
    output logic [9:0]  mem_addr,
    output logic [1:0]  mem_slot,

    output logic        column_valid,
    output logic        column_sol,
    output logic        column_sof,
    output logic        column_pad,
    output logic        column_odd,
    output logic [1:0]  column_slot,
    output logic [4:0]  column_rows,

    output logic        shadow_load,
    output logic [2:0]  shadow_index
);

    localparam logic [3:0] GAP_CYCLES = 4'(GATHER_REACH + 2);
    localparam logic [3:0] GAP_WRITE = GAP_CYCLES;
    localparam logic [3:0] GAP_READ = GAP_CYCLES - 4'd1;

    logic        field_open_q;
    logic [1:0]  flush_lines_q;
    logic        feeding_q;
    logic [3:0]  gap_q;
    logic        gap_write_q;
    logic [10:0] x_q;
    logic        x_zero_q;
    logic        x_last_q;
    logic [10:0] y_q;
    logic [4:0]  rows_q;
    logic [10:0] last_x_q;
    logic [9:0]  last_y_q;
    logic [15:0] timer_q;
    logic [15:0] period_q;
    logic [2:0]  shadow_q;
    logic        column_valid_q;
    logic        column_sol_q;
    logic        column_sof_q;
    logic        column_pad_q;
    logic        column_odd_q;
    logic [1:0]  column_slot_q;
    logic [4:0]  column_rows_q;

    logic        gap_active;
    logic        line_start;
    logic        flush_start;
    logic        flush_column;
    logic        line_end;
    logic        field_end;
    logic        step;
    logic [10:0] y_now;
    logic [4:0]  rows_now;
    logic        pad_column;
    logic        column;
    logic        column_clk;

    // present the line position
    assign gap_active = gap_q != 4'd0;
    assign x_zero = x_zero_q;
    assign x_last = x_last_q;
    assign y_last = y_q == {1'b0, last_y_q};
    // line number, W - 1 and H - 1 of the field
    assign line_count = y_q;
    assign width_last = last_x_q;
    assign height_last = last_y_q;
    assign start_allowed = ~gap_active & flush_lines_q == 2'd0 & ~feeding_q;
    assign hold_off = flush_lines_q != 2'd0 | feeding_q;
    assign field_open = field_open_q;

    // Start a flush line one measured line period after the previous line
    // start, and never before the line end gap has passed.
    assign flush_start = flush_lines_q != 2'd0 & ~feeding_q & ~gap_active & timer_q >= period_q;
    assign flush_column = flush_start | feeding_q;

    assign line_start = fire & field_open_q & x_zero;
    assign step = fire | flush_column;
    assign line_end = step & x_last;
    assign field_end = fire & field_open_q & x_last & y_last;

    // number the line being fed
    always_comb begin
        y_now = y_q;
        rows_now = rows_q;
        if (field_start) begin
            y_now = 11'd0;
            rows_now = 5'b00001;
        end else if (line_start | flush_start) begin
            y_now = y_q + 11'd1;
            rows_now = {rows_q[3:0], line_start};
        end
    end

    // count pixels, lines and the gap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_open_q <= 1'b0;
            flush_lines_q <= 2'd0;
            feeding_q <= 1'b0;
            gap_q <= 4'd0;
            gap_write_q <= 1'b0;
            x_q <= 11'd0;
            x_zero_q <= 1'b1;
            x_last_q <= 1'b0;
            y_q <= 11'd0;
            rows_q <= 5'd0;
        end else begin
            y_q <= y_now;
            rows_q <= rows_now;
            if (step) begin
                x_q <= x_last ? 11'd0 : x_q + 11'd1;
                x_zero_q <= x_last;
                x_last_q <= ~x_last & x_q + 11'd1 == last_x_q;
            end
            if (field_start)
                field_open_q <= 1'b1;
            else if (field_end)
                field_open_q <= 1'b0;
            if (field_end)
                flush_lines_q <= 2'd2;
            else if (flush_start)
                flush_lines_q <= flush_lines_q - 2'd1;
            if (flush_start)
                feeding_q <= 1'b1;
            else if (line_end)
                feeding_q <= 1'b0;
            if (line_end) begin
                gap_q <= GAP_CYCLES;
                gap_write_q <= fire;
            end else if (gap_active) begin
                gap_q <= gap_q - 4'd1;
            end
        end
    end

    // take width and lines at the field start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_x_q <= 11'd1919;
            last_y_q <= 10'd539;
        end else if (field_start) begin
            last_x_q <= pending_last_x;
            last_y_q <= pending_last_y;
        end
    end

    // measure the line period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_q <= 16'd0;
            period_q <= 16'hFFFF;
        end else begin
            if (field_start | line_start | flush_start)
                timer_q <= 16'd1;
            else if (timer_q != 16'hFFFF)
                timer_q <= timer_q + 16'd1;
            if (field_start)
                period_q <= 16'hFFFF;
            else if (line_start & timer_q < period_q)
                period_q <= timer_q;
        end
    end

    // The address does not wait for the join decision. It is loaded in
    // every cycle that may hold an access, and only the enables follow the
    // decision.
    assign mem_armed = field_open_q | hold_off | gap_active;

    // schedule the line buffer access
    assign pixel_odd = x_q[0];
    assign mem_read = (step & x_q[0]) | gap_q == GAP_READ;
    assign mem_write = (fire & ~x_q[0] & ~x_zero) | (gap_q == GAP_WRITE & gap_write_q);
    assign mem_slot = y_now[1:0];

    always_comb begin
        if (gap_q == GAP_WRITE)
            mem_addr = last_x_q[10:1];
        else if (gap_active)
            mem_addr = 10'd0;
        else if (x_q[0])
            mem_addr = x_q[10:1] + 10'd1;
        else
            mem_addr = x_q[10:1] - 10'd1;
    end

    // register the column feed
    // Pad every line that fed columns, which are input lines from 2 on and
    // both flush lines.
    assign pad_column = gap_q > 4'd2 & rows_q[2];
    assign column = (fire & rows_now[2]) | flush_column | pad_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            column_valid_q <= 1'b0;
        else
            column_valid_q <= column;
    end

    clock_gate u_gate_column (
        .clk         (clk),
        .enable      (column),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_sol_q <= 1'b0;
            column_sof_q <= 1'b0;
            column_pad_q <= 1'b0;
            column_odd_q <= 1'b0;
            column_slot_q <= 2'd0;
            column_rows_q <= 5'd0;
        end else begin
            column_sol_q <= x_zero & ~pad_column;
            column_sof_q <= x_zero & ~pad_column & rows_now == 5'b00111;
            column_pad_q <= pad_column;
            column_odd_q <= x_q[0];
            column_slot_q <= y_now[1:0];
            column_rows_q <= rows_now;
        end
    end

    assign column_valid = column_valid_q;
    assign column_sol = column_sol_q;
    assign column_sof = column_sof_q;
    assign column_pad = column_pad_q;
    assign column_odd = column_odd_q;
    assign column_slot = column_slot_q;
    assign column_rows = column_rows_q;

    // write the shadow sets after the field start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shadow_q <= 3'd0;
        else if (field_start)
            shadow_q <= 3'd1;
        else if (shadow_q == 3'd4)
            shadow_q <= 3'd0;
        else if (shadow_q != 3'd0)
            shadow_q <= shadow_q + 3'd1;
    end

    assign shadow_load = field_start | shadow_q != 3'd0;
    assign shadow_index = shadow_q;

endmodule
