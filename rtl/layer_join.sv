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
    input  logic [9:0]  pending_last_y,
    input  logic       pending_sized,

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
    logic [3:0] too_low;
    logic [3:0] zone;
    logic [3:0] zone_open_q;
    logic [3:0] within_q;
    logic [3:0] further_q [4];
    logic [3:0] counted;
    logic [3:0] next_sure;
    logic [3:0] passed_vec;
    logic [3:0] exempt_vec;
    logic [3:0] lose;
    logic [3:0] zone_drop;
    logic [3:0] far_drop;
    logic [3:0] split_drop;
    logic [11:0] position [4];
    logic [11:0] position_d [4];
    logic [3:0] open_d;
    logic [3:0] exempt_d;
    logic [3:0] passed_d;
    logic [11:0] lost_d;
    logic       lost_valid_d;
    logic [11:0] lost_next;
    logic [12:0] lost_end_next;
    logic [12:0] lost_end_d;
    logic [12:0] lost_end_q;
    logic       lost_known_q;
    logic       started_q;
    logic [3:0] layer_error;
    logic       field_lost;
    logic       final_pixel;
    logic       line_wait;
    logic [10:0] lines_done;
    logic [11:0] lost_q;
    logic       lost_valid_q;
    logic       far_seen_q;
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
        input logic       seek_holds,
        input logic       supplies,
        input logic       stray,
        input logic       split,
        input logic       sof_next,
        input logic       drop,
        input logic       sixteenth,
        input logic       far,
        input logic       eol,
        input logic       dropped_held,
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
                else if (seek_holds)
                    next = READY;
            READY:
                if (dropped_held)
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

    // Rule 7: a layer that holds its sof beat while another layer has begun two
    // or more lines more since the last field end (or reset) has lost that field
    assign field_lost = |lose;

    // The lost field starts where the layers that lose it hold their sof
    // beats, the latest of them. The order of the positions comes from
    // registers, so that the loss only picks the latest loser and no compare
    // waits for it on the join's late path.
    always_comb begin
        logic [3:0] latest;
        for (int index = 0; index < 4; index++) begin
            latest[index] = lose[index];
            for (int other = 0; other < 4; other++)
                if (other < index)
                    latest[index] &= ~lose[other] | position[index] > position[other];
                else if (other > index)
                    latest[index] &= ~lose[other] | position[index] >= position[other];
        end
        lost_next = 12'd0;
        lost_end_next = 13'd0;
        for (int index = 0; index < 4; index++) begin
            lost_next |= latest[index] ? position[index] : 12'd0;
            lost_end_next |= latest[index] ? {1'b0, position[index]} + {3'd0, pending_last_y} + 13'd1 : 13'd0;
        end
    end

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic [3:0]  state_q;
        logic [3:0]  state_next;
        logic [11:0] dropped_q;
        logic [11:0] position_q;
        logic        exempt_q;
        logic        passed_q;
        logic        eol_last_q;
        logic        split_q;
        logic        split_zero_q;
        logic        split_armed_q;
        logic        split_fits_q;
        logic [10:0] split_budget_q;
        logic        supply;
        logic        stray;
        logic        split;
        logic        sof_next;
        logic        seek_sof;
        logic        split_seek;
        logic        zone_seek;
        logic        seek_holds;
        logic        split_clear;
        logic        joins;
        logic        take;
        logic        drop;
        logic        sixteenth;
        logic        far;
        logic        dropping;
        logic [12:0] ahead;

        assign supply = head_pixel[layer] & ~head_sof[layer];
        assign sof_next = head_pixel[layer] & head_sof[layer];
        assign joins = state_q == LINE | (state_q == PADLINE & line_wait);
        assign dropping = state_q == TAIL | state_q == LOST_NEXT | state_q == LOST_LINE;
        assign stray = sof_next & (joins | dropping);

        // A layer that started this field from an sof beat held inside the
        // field before, and meets another sof beat in this field when the lines
        // joined in full before each add up to exactly H, takes the first as a
        // stray sof inside one source field: that source field belongs to this
        // field, so the layer drops it and starts the next field from the sof
        // after it. A stray on pixel p > 0 of a source line leaves the rest of
        // that line, W - p beats, as line 0 of the field that it started, so
        // the test is made only where that line 0 was short or the first sof
        // came on pixel 0 of a line (split_fits_q); a real field start on pixel
        // p > 0 gives a whole line 0. The budget is H less the full lines
        // before the first sof, kept so that the test on the join's late path
        // is a compare of registers.
        assign split = split_q & split_fits_q & lines_done == split_budget_q;

        // The same holds for the first sof beat that the layer meets in seek
        // after that field, which follows H lines joined in full, when the
        // first sof came before the end of line 0 and line 0 of the field
        // that it started was short. The test is armed when that field
        // begins, so that the first sof itself, which the layer holds in seek
        // at the end of its own field, is not taken.
        assign seek_sof = state_q == SEEK & sof_next;
        assign split_seek = seek_sof & split_armed_q & split_zero_q & split_fits_q;

        // A layer that has not yet dropped the lost field's sof beat takes an
        // sof beat that it holds or meets for the lost field's where zone
        // (below) places it inside the lost field. It drops the beat and
        // begins the lost field's line 0.
        assign ahead = {1'b0, position_q} - {1'b0, lost_q};
        assign zone_seek = seek_sof & ~split_seek & zone[layer];
        assign seek_holds = seek_sof & ~split_seek & ~zone[layer];

        // A seeking layer that meets its sof beat holds it at once, so the
        // field can start in that same cycle, unless another layer has begun
        // two lines more or the beat is one that the layer drops.
        assign ready[layer] = state_q == READY;
        assign holding[layer] = (ready[layer] & ~zone[layer] | seek_holds) & ~too_low[layer];
        assign position[layer] = position_q;

        assign lose[layer] = ready[layer] & too_low[layer] & next_sure[layer];
        assign zone_drop[layer] = ready[layer] & zone[layer] & ~field_lost
                                | zone_seek & ~hold_off;
        assign split_drop[layer] = split_seek & ~hold_off;
        assign split_clear = stray & split | lose[layer] | zone_drop[layer] | split_drop[layer]
                           | seek_holds & split_armed_q;
        assign far_drop[layer] = zone_drop[layer] & (~ahead[12] & ahead[11:0] >= 12'd2
                                                   | ahead[12] & ahead[11:0] <= 12'hffe);

        // A layer still dropping the beats of its padded line after a lost
        // eol holds the next line back until it reaches its eol.
        assign permit[layer] = joins ? supply | stray
                                     : state_q != TAIL & state_q != SEEK & ~(state_q == LOST_LINE & line_wait);
        assign take = fire & (holding[layer] | (joins & supply));
        assign drop = supply & (dropping | state_q == SKIPFIELD);
        assign discard[layer] = head_pixel[layer] & state_q == SEEK & ~hold_off
                              & (~head_sof[layer] | split_seek | zone_seek);
        assign sixteenth = state_q == TAIL & dropped_q == 12'd15;
        // the beat dropped is the W-th or a later one since pixel W - 1
        assign far = dropped_q >= {1'b0, width_last};

        // Lines begun in seek since the last field end or reset: a discarded
        // beat that follows an lN_eol beat, or a dropped sof beat. An exempt
        // layer does not count. A passed layer counts no line past the lost
        // field's last one where the lost field's H is known, so that the lines
        // its source sends after the lost field do not make the others lose
        // the next field. The field end clears it (above).
        logic capped;
        assign capped = passed_q & lost_known_q & {1'b0, position_q} >= lost_end_q;
        always_comb begin
            position_d[layer] = position_q;
            if (lose[layer])
                position_d[layer] = position_q + 12'd1;
            else if (zone_drop[layer])
                position_d[layer] = lost_q + 12'd1;
            else if (discard[layer] & ~head_sof[layer] & eol_last_q & ~exempt_q & ~capped & position_q != 12'hfff)
                position_d[layer] = position_q + 12'd1;
        end

        // The line last begun in seek has not reached its lN_eol beat. Only
        // the beats that seek pops count, so that the value stays off the
        // join's late path; no other beat is popped while a field is lost.
        assign open_d[layer] = lose[layer] | zone_drop[layer] | discard[layer] ? ~head_eol[layer] : ~eol_last_q;

        // A layer that drops a source field by rule 4 takes no part in rule 7
        // until it meets an sof beat that it does not drop that way.
        assign exempt_d[layer] = stray & split | split_drop[layer]
                               | exempt_q & ~(seek_holds | zone_drop[layer] | state_q == SKIPFIELD & sof_next);

        // The layer has dropped the lost field's sof beat. A field start clears
        // it, and so does a later loss on the layers that do not lose, because
        // the lost field is then another one.
        assign passed_d[layer] = passed_q & ~field_lost | lose[layer] | zone_drop[layer];
        assign passed_vec[layer] = passed_q;
        assign exempt_vec[layer] = exempt_q;

        assign pop[layer] = take | drop | discard[layer] | lose[layer] | (ready[layer] & zone_drop[layer])
                          | (stray & split);
        assign pad[layer] = ~(holding[layer] | (joins & supply));

        // flag the input format errors
        assign layer_error[layer] = (take & head_eol[layer] & ~x_last)
                                  | stray
                                  | split_drop[layer]
                                  | (drop & state_q == TAIL & (head_eol[layer] | sixteenth));

        // Work out both outcomes so that the late join decision only picks one.
        assign state_next = fire ? advance(state_q, 1'b1, holding[layer], seek_holds, joins & supply, stray, split,
                                           sof_next, drop, sixteenth, far, head_eol[layer],
                                           lose[layer] | ready[layer] & zone_drop[layer], x_last, final_pixel)
                                 : advance(state_q, 1'b0, holding[layer], seek_holds, joins & supply, stray, split,
                                           sof_next, drop, sixteenth, far, head_eol[layer],
                                           lose[layer] | ready[layer] & zone_drop[layer], x_last, final_pixel);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state_q <= SEEK;
                dropped_q <= 12'd0;
                position_q <= 12'd0;
                exempt_q <= 1'b0;
                passed_q <= 1'b0;
                eol_last_q <= 1'b1;
                split_q <= 1'b0;
                split_zero_q <= 1'b0;
                split_armed_q <= 1'b0;
                split_fits_q <= 1'b0;
                split_budget_q <= 11'd0;
            end else begin
                state_q <= state_next;

                // beats dropped since pixel W - 1
                if (~dropping)
                    dropped_q <= 12'd0;
                else if (drop & dropped_q != 12'hfff)
                    dropped_q <= dropped_q + 12'd1;

                position_q <= fire & final_pixel ? 12'd0 : position_d[layer];
                exempt_q <= exempt_d[layer];
                passed_q <= passed_d[layer] & ~field_start;

                if (pop[layer])
                    eol_last_q <= head_eol[layer];

                if (stray & ~split) begin
                    split_q <= 1'b1;
                    split_zero_q <= lines_done == 11'd0;
                    split_fits_q <= joins & x_zero;
                    split_budget_q <= {1'b0, height_last} + 11'd1 - lines_done;
                end else if (split_clear)
                    split_q <= 1'b0;

                // line 0 of the field started from the held sof ends short
                if (split_q & take & head_eol[layer] & ~x_last & (~field_open | lines_done == 11'd0))
                    split_fits_q <= 1'b1;
                if (field_start)
                    split_armed_q <= split_q & ~split_clear;
                else if (stray | split_clear)
                    split_armed_q <= 1'b0;
            end
        end
    end

    assign lost_d = field_lost ? lost_next : lost_q;
    assign lost_valid_d = field_lost | lost_valid_q;
    assign lost_end_d = field_lost ? lost_end_next : lost_end_q;

    // Rule 7 compares the positions of the layers. The comparisons are taken
    // from the next values of what they compare and registered, so that they
    // hold for the positions of their own cycle and stay off the join's late
    // path. The field end sets every position to 0, and the field start
    // clears the lost field.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            too_low <= 4'd0;
            zone_open_q <= 4'd0;
            within_q <= 4'd0;
            for (int layer = 0; layer < 4; layer++)
                further_q[layer] <= 4'd0;
        end else begin
            for (int layer = 0; layer < 4; layer++) begin
                too_low[layer] <= 1'b0;
                // the layer's position lies no more than H - 1 lines after the lost field's start
                within_q[layer] <= {1'b0, position_d[layer]} < lost_end_d;
                for (int other = 0; other < 4; other++) begin
                    if (other != layer && !exempt_d[other]
                        && {1'b0, position_d[other]} >= {1'b0, position_d[layer]} + 13'd2)
                        too_low[layer] <= ~(fire & final_pixel);
                    // the other layer has ended more lines than this one has begun: its
                    // lines begun, less the one still open, exceed this layer's
                    further_q[layer][other] <= other != layer
                        && (open_d[other] ? {1'b0, position_d[other]} >= {1'b0, position_d[layer]} + 13'd2
                                          : position_d[other] > position_d[layer]);
                end
                zone_open_q[layer] <= lost_valid_d & ~passed_d[layer] & ~field_start;
            end
        end
    end

    // While a field is lost, a layer that has not dropped its sof beat places
    // the beat that it holds or meets. Where the lost field's H is known, by
    // the beat's position alone: up to H - 1 lines after the lost field's
    // start it is the lost field's (zone), from H lines on the next field's.
    // Where it is not known, by the lines that the passed layers have ended,
    // each at its lN_eol beat, so that pixel beats without lN_eol ahead of a
    // passed layer's next sof beat do not count: once every passed layer that
    // is not exempt has ended more lines than the layer has begun, the lost
    // field goes on past the beat, so the beat is the lost field's (zone);
    // once one of them holds its next sof beat with no more lines ended, the
    // lost field ended before it, so the beat is the next field's. Until one
    // of the two is seen the layer holds the beat and does not lose it, so
    // that the outcome does not depend on the speeds of the sources.
    assign counted = passed_vec & ~exempt_vec;
    always_comb
        for (int layer = 0; layer < 4; layer++) begin
            zone[layer] = zone_open_q[layer]
                        & (lost_known_q ? within_q[layer] : |counted & &(further_q[layer] | ~counted));
            next_sure[layer] = ~zone_open_q[layer]
                             | (lost_known_q ? ~within_q[layer] : ~zone[layer] & |(~further_q[layer] & counted & ready));
        end

    // The lost field: where its sof beats were dropped, until the next field
    // starts; an sof beat dropped two or more lines away from it pulses o_err
    // once more, as a second lost field.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_q <= 12'd0;
            lost_valid_q <= 1'b0;
            far_seen_q <= 1'b0;
        end else if (field_start) begin
            lost_valid_q <= 1'b0;
            far_seen_q <= 1'b0;
        end else if (field_lost) begin
            lost_q <= lost_next;
            lost_valid_q <= 1'b1;
            far_seen_q <= 1'b0;
        end else if (|far_drop) begin
            far_seen_q <= 1'b1;
        end
    end

    // The lost field's end, its start plus H, and whether H is known: H is that
    // of the pending set at the loss, known where a packet has given W and H
    // or a field has started since reset. A reset that clears the lost field's
    // packet leaves it unknown.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_end_q <= 13'd0;
            lost_known_q <= 1'b0;
            started_q <= 1'b0;
        end else begin
            if (field_lost) begin
                lost_end_q <= lost_end_next;
                lost_known_q <= pending_sized | started_q;
            end
            if (field_start)
                started_q <= 1'b1;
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
            error_q <= |layer_error | field_lost | (|far_drop & ~far_seen_q) | (|discard & ~discard_seen_q);
    end

    assign error = error_q;

endmodule
