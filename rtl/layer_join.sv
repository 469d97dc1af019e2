// Layer join and realignment

module layer_join (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [3:0] head_pixel,
    input  logic [3:0] head_sof,
    input  logic [3:0] head_eol,

    input  logic       field_open,
    input  logic       x_zero,
    input  logic       x_last,
    input  logic       y_last,
    input  logic [10:0] line_count,
    input  logic [10:0] width_last,
    input  logic [9:0]  height_last,
    input  logic       start_allowed,
    input  logic       hold_off,

    output logic       fire,
    output logic       field_start,
    output logic [3:0] pop,
    output logic [3:0] pad,
    output logic       error
);

    localparam logic [3:0] SEEK      = 4'd0;
    localparam logic [3:0] READY     = 4'd1;
    localparam logic [3:0] LINE      = 4'd2;
    localparam logic [3:0] TAIL      = 4'd3;
    localparam logic [3:0] PADLINE   = 4'd4;
    localparam logic [3:0] PADFIELD  = 4'd5;
    localparam logic [3:0] LOST_NEXT = 4'd6;
    localparam logic [3:0] LOST_DONE = 4'd7;
    localparam logic [3:0] LOST_LINE = 4'd8;
    localparam logic [3:0] SKIPFIELD = 4'd9;

    logic [3:0] ready;
    logic [3:0] holding;
    logic [3:0] permit;
    logic [3:0] discard;
    logic [3:0] second_eol;
    logic [3:0] unstarted;
    logic [10:0] seek_eols [4];
    logic [10:0] lead;
    logic [3:0] layer_error;
    logic       field_lost;
    logic       final_pixel;
    logic       line_wait;
    logic [10:0] lines_done;
    logic       discard_seen_q;
    logic       error_q;

    assign line_wait = field_open & x_zero;

    // lines of the open field joined in full
    assign lines_done = line_count + {10'd0, x_zero};

    // return the next state for a given join decision
    function automatic logic [3:0] advance(
        input logic [3:0] state,
        input logic       fired,
        input logic       holds_sof,
        input logic       supplies,
        input logic       stray,
        input logic       split,
        input logic       sof_next,
        input logic       drop,
        input logic       sixteenth,
        input logic       far,
        input logic       eol,
        input logic       lost,
        input logic       last_pixel,
        input logic       last_of_field
    );
        logic       take;
        logic [3:0] next;

        take = fired & (holds_sof | supplies);
        next = state;
        case (state)
            SEEK:
                if (take)
                    next = eol ? PADLINE : LINE;
                else if (holds_sof)
                    next = READY;
            READY:
                if (lost)
                    next = SEEK;
                else if (take)
                    next = eol ? PADLINE : LINE;
            LINE, PADLINE:
                if (stray)
                    next = split ? SKIPFIELD : PADFIELD;
                else if (take & last_pixel)
                    next = eol ? PADLINE : TAIL;
                else if (take)
                    next = eol ? PADLINE : LINE;
            TAIL:
                if (stray)
                    next = split ? SKIPFIELD : PADFIELD;
                else if (drop & sixteenth)
                    next = eol & far ? LOST_DONE : LOST_NEXT;
                else if (drop & eol)
                    next = PADLINE;
            LOST_NEXT:
                if (stray)
                    next = split ? SKIPFIELD : PADFIELD;
                else if (drop & eol & far)
                    next = fired ? PADLINE : LOST_DONE;
                else if (fired)
                    next = LOST_LINE;
            LOST_DONE:
                if (fired)
                    next = PADLINE;
            LOST_LINE:
                if (stray)
                    next = split ? SKIPFIELD : PADFIELD;
                else if (drop & eol & far)
                    next = PADLINE;
            SKIPFIELD:
                if (sof_next)
                    next = PADFIELD;
            default:
                next = state;
        endcase
        if (fired & last_of_field)
            next = SEEK;
        return next;
    endfunction

    // join a pixel
    assign fire = field_open ? &permit & (~x_zero | start_allowed)
                             : &holding & start_allowed;
    assign field_start = fire & ~field_open;
    assign final_pixel = field_open & x_last & y_last;

    // lose the field when a seeking layer passes two line ends
    assign field_lost = |second_eol;

    // Line ends that the layer losing the field has discarded in seek before
    // its last one, which the waiting layers will lag behind it once they seek
    always_comb begin
        lead = 11'd0;
        for (int index = 3; index >= 0; index--)
            if (second_eol[index])
                lead = seek_eols[index];
    end

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic [3:0]  state_q;
        logic [3:0]  state_next;
        logic [11:0] dropped_q;
        logic        eol_seen_q;
        logic [10:0] allow_q;
        logic [10:0] seek_eols_q;
        logic        counts;
        logic        wait_eol;
        logic        skip_q;
        logic        started_q;
        logic        eol_last_q;
        logic        split_q;
        logic [10:0] split_budget_q;
        logic        supply;
        logic        stray;
        logic        split;
        logic        sof_next;
        logic        joins;
        logic        take;
        logic        drop;
        logic        sixteenth;
        logic        far;
        logic        dropping;

        assign supply = head_pixel[layer] & ~head_sof[layer];
        assign sof_next = head_pixel[layer] & head_sof[layer];
        assign joins = state_q == LINE | (state_q == PADLINE & line_wait);
        assign dropping = state_q == TAIL | state_q == LOST_NEXT | state_q == LOST_LINE;
        assign stray = sof_next & (joins | dropping);

        // A layer that started this field from an sof beat held inside the
        // field before, and meets another sof beat in this field within H
        // lines of the first, takes the first as a stray sof inside one
        // source field: that source field belongs to this field, so the layer
        // drops it and starts the next field from the sof after it.
        // The budget is H less the full lines before the first sof, kept so
        // that the test on the join's late path is a compare of registers.
        assign split = split_q & (x_zero ? line_count < split_budget_q : line_count <= split_budget_q);

        // A seeking layer that meets its sof beat holds it at once, so the
        // field can start in that same cycle, unless the field it starts was
        // lost before the layer reached it.
        assign ready[layer] = state_q == READY;
        assign holding[layer] = ready[layer] | (state_q == SEEK & sof_next & ~skip_q);

        // A layer still dropping the beats of its padded line after a lost
        // eol holds the next line back until it reaches its eol.
        assign permit[layer] = joins ? supply | stray
                                     : state_q != TAIL & state_q != SEEK & ~(state_q == LOST_LINE & line_wait);
        assign take = fire & (holding[layer] | (joins & supply));
        assign drop = supply & (dropping | state_q == SKIPFIELD);
        assign discard[layer] = head_pixel[layer] & (~head_sof[layer] | skip_q) & state_q == SEEK & ~hold_off;
        assign sixteenth = state_q == TAIL & dropped_q == 12'd15;
        // the beat dropped is the W-th or a later one since pixel W - 1
        assign far = dropped_q >= {1'b0, width_last};

        // A layer that rule 7 sent to seek through the lost field may discard
        // the lines that it lags behind the layer that lost the field while a
        // wait goes on, before line ends count again; a layer that must also
        // drop the lost field's sof beat counts only once it holds an sof.
        assign wait_eol = discard[layer] & head_eol[layer] & |ready;
        assign counts = allow_q == 11'd0;
        assign second_eol[layer] = wait_eol & eol_seen_q & counts;
        assign unstarted[layer] = state_q == SEEK & ~started_q & counts;
        assign seek_eols[layer] = seek_eols_q;

        assign pop[layer] = take | drop | discard[layer] | (ready[layer] & field_lost) | (stray & split);
        assign pad[layer] = ~(holding[layer] | (joins & supply));

        // flag the input format errors
        assign layer_error[layer] = (take & head_eol[layer] & ~x_last)
                                  | stray
                                  | (drop & state_q == TAIL & (head_eol[layer] | sixteenth));

        // Work out both outcomes so that the late join decision only picks one.
        assign state_next = fire ? advance(state_q, 1'b1, holding[layer], joins & supply, stray, split, sof_next,
                                           drop, sixteenth, far, head_eol[layer], field_lost, x_last, final_pixel)
                                 : advance(state_q, 1'b0, holding[layer], joins & supply, stray, split, sof_next,
                                           drop, sixteenth, far, head_eol[layer], field_lost, x_last, final_pixel);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state_q <= SEEK;
                dropped_q <= 12'd0;
                eol_seen_q <= 1'b0;
                allow_q <= 11'd0;
                seek_eols_q <= 11'd0;
                skip_q <= 1'b0;
                started_q <= 1'b0;
                eol_last_q <= 1'b1;
                split_q <= 1'b0;
                split_budget_q <= 11'd0;
            end else begin
                state_q <= state_next;

                // beats dropped since pixel W - 1
                if (~dropping)
                    dropped_q <= 12'd0;
                else if (drop & dropped_q != 12'hfff)
                    dropped_q <= dropped_q + 12'd1;

                if (~|ready | field_lost)
                    eol_seen_q <= 1'b0;
                else if (wait_eol & counts)
                    eol_seen_q <= 1'b1;

                // line ends discarded since the layer entered seek
                if (state_q != SEEK)
                    seek_eols_q <= 11'd0;
                else if (discard[layer] & head_eol[layer] & seek_eols_q != 11'h7ff)
                    seek_eols_q <= seek_eols_q + 11'd1;

                // Rule 7 sends the waiting layers to seek through the rest of
                // the lost field, and makes a seeking layer that has not yet
                // begun the lost field drop its sof beat.
                if (ready[layer] & field_lost)
                    allow_q <= lead;
                else if (unstarted[layer] & field_lost | stray & split)
                    allow_q <= 11'h7ff;
                else if (holding[layer])
                    allow_q <= 11'd0;
                else if (wait_eol & ~counts & allow_q != 11'h7ff)
                    allow_q <= allow_q - 11'd1;
                if (unstarted[layer] & field_lost)
                    skip_q <= 1'b1;
                else if (discard[layer] & head_sof[layer])
                    skip_q <= 1'b0;

                // a seeking layer has begun a field once it discards the first
                // beat of a line
                if (state_q != SEEK)
                    started_q <= 1'b0;
                else if (discard[layer] & eol_last_q)
                    started_q <= 1'b1;
                if (pop[layer])
                    eol_last_q <= head_eol[layer];

                if (stray & ~split) begin
                    split_q <= 1'b1;
                    split_budget_q <= {1'b0, height_last} + 11'd1 - lines_done;
                end else if (stray & split | ready[layer] & field_lost
                             | fire & final_pixel & state_q != PADFIELD)
                    split_q <= 1'b0;
            end
        end
    end

    // Report discards once per field. Beats discarded after reset, before
    // the first field start, are the rest of a field that the reset cut and
    // not a format error.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            discard_seen_q <= 1'b1;
        else if (field_start)
            discard_seen_q <= 1'b0;
        else if (|discard)
            discard_seen_q <= 1'b1;
    end

    // register the error so that it leaves from a flip-flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            error_q <= 1'b0;
        else
            error_q <= |layer_error | field_lost | (|discard & ~discard_seen_q);
    end

    assign error = error_q;

endmodule
