// Compositor testbench

// Scoreboard model

package dof_scoreboard;

  typedef struct {
    bit        cfg;
    bit        sof;
    bit        eol;
    bit [29:0] data;
    longint    cycle;
  } beat_t;

  typedef struct {
    bit [29:0] data;
    bit        sof;
    bit        eol;
    bit        known;
    bit        optional;
    int        field;
    int        line;
    int        column;
    longint    input_cycle;
  } pixel_t;

  typedef enum {
    SEEK,
    READY,
    LINE,
    TAIL,
    LOST,
    PADFIELD,
    SKIPFIELD
  } layer_state_t;

  localparam int Y_MIN = -64;
  localparam int Y_MAX = 959;
  localparam int C_MIN = -512;
  localparam int C_MAX = 511;
  localparam int K_MAX = 1023;
  localparam bit [29:0] PAD_PIXEL = {10'd0, 10'd512, 10'd64};

  // line ends that a layer which must not count for a lost field may pass, which the join holds in 11 bits

  // Integer helpers

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint div1023(longint value);
    return floor_div(2 * value + 1023, 2046);
  endfunction

  function automatic longint sat(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint signed24(bit [23:0] word);
    return longint'(signed'(word));
  endfunction

  // one joined field as each layer supplied it
  class joined_field;
    int        width;
    int        lines;
    bit [29:0] raw [4][];
  endclass

  class dof_model;

    int reach;

    // Packet decoder
    int     stage_next [4];
    longint stage_word [4][7];
    longint pend_coef [4][5];
    int     pend_width;
    int     pend_lines;

    // Join
    beat_t        inbox [4][$];
    layer_state_t state [4];
    int           dropped [4];
    int           lost_line [4];
    int           pad_through [4];
    bit           after_reset [4];
    int           position [4];
    bit           exempt [4];
    bit           passed [4];
    bit           eol_last [4];
    bit           split [4];
    int           split_lines [4];
    bit           split_fits [4];
    int           lost_at;
    int           lost_end;
    bit           lost_valid;
    bit           lost_known;
    bit           started;
    bit           pend_sized;
    bit           far_seen;
    bit           stray_counted;
    bit           in_field;
    bit           line_open;
    int           width;
    int           lines;
    int           line;
    int           column;
    int           field_count;
    int           fields_lost;
    longint       coef [4][5];
    bit           keep_fields;
    joined_field  kept [$];

    // Field store
    bit [29:0] raw [4][];
    int        pre_y [4][];
    int        pre_cb [4][];
    int        pre_cr [4][];
    int        pre_k [4][];
    longint    arrival [];
    bit        all_real [];
    int        ready_columns [];
    int        next_out_line;

    // Results
    pixel_t expected [$];
    int     errors;
    int     error_allowance;
    bit     verbose;
    longint now;

    function new(int gather_reach);
      reach = gather_reach;
      errors = 0;
      error_allowance = 0;
      verbose = 0;
      now = 0;
      field_count = 0;
      fields_lost = 0;
      keep_fields = 0;
      reset();
    endfunction

    function void reset();
      for (int l = 0; l < 4; l++) begin
        stage_next[l] = 0;
        for (int w = 0; w < 7; w++) stage_word[l][w] = 0;
        for (int w = 0; w < 5; w++) begin
          pend_coef[l][w] = 0;
          coef[l][w] = 0;
        end
        inbox[l].delete();
        state[l] = SEEK;
        dropped[l] = 0;
        lost_line[l] = -1;
        pad_through[l] = -1;
        after_reset[l] = 1;
        position[l] = 0;
        exempt[l] = 0;
        passed[l] = 0;
        split[l] = 0;
        split_lines[l] = 0;
        split_fits[l] = 0;

        // reset takes the last beat as a line end
        eol_last[l] = 1;
      end
      pend_width = 1920;
      pend_lines = 540;
      pend_sized = 0;
      started = 0;
      stray_counted = 0;
      lost_at = 0;
      lost_end = 0;
      lost_valid = 0;
      lost_known = 0;
      far_seen = 0;
      in_field = 0;
      line_open = 0;
      width = 1920;
      lines = 540;
      line = 0;
      column = 0;
      next_out_line = 0;
    endfunction

    function void error(string cause, int l);
      errors++;
      if (verbose) $display("[%0d] model: %s on layer %0d", now, cause, l);
    endfunction

    // Accepted beats

    function void push(int layer, bit cfg, bit sof, bit eol, bit [29:0] data, longint cycle);
      beat_t beat;
      beat.cfg = cfg;
      beat.sof = sof;
      beat.eol = eol;
      beat.data = data;
      beat.cycle = cycle;
      inbox[layer].push_back(beat);
    endfunction

    function void run();
      bit progress;
      do begin
        progress = 0;
        for (int l = 0; l < 4; l++) progress |= take_config(l);
        if (in_field) progress |= field_step();
        else progress |= seek_step();
      end while (progress);
    endfunction

    // Packet decoder

    function bit take_config(int l);
      bit taken;
      taken = 0;
      while (inbox[l].size() > 0 && inbox[l][0].cfg) begin
        decode(l, inbox[l][0].data);
        void'(inbox[l].pop_front());
        taken = 1;
      end
      return taken;
    endfunction

    function void decode(int l, bit [29:0] word);
      int  index;
      bit  last;
      bit  bad;
      int  new_width;
      int  new_lines;
      index = int'(word[26:24]);
      last = word[27];
      bad = 0;
      if (word[29:28] != 2'b00) bad = 1;
      else if (index != stage_next[l]) bad = 1;
      else if (last && index != 4 && index != 6) bad = 1;
      else if (!last && index == 6) bad = 1;
      if (bad) begin
        stage_next[l] = 0;
        error("bad packet word", l);
        return;
      end
      stage_word[l][index] = longint'(word[23:0]);
      if (!last) begin
        stage_next[l] = index + 1;
        return;
      end
      stage_next[l] = 0;
      new_width = pend_width;
      new_lines = pend_lines;
      if (l == 0 && index == 6) begin
        new_width = int'(stage_word[0][5] & 'hfff);
        new_lines = int'(stage_word[0][6] & 'h7ff);
        if (new_width % 2 != 0 || new_width < 16 || new_width > 2048 || new_lines < 4 || new_lines > 1024) begin
          error("bad size", l);

          // allow one more pulse, because a decoder that judges the width on word 5 takes word 6 as out of order
          if (new_width % 2 != 0 || new_width < 16 || new_width > 2048) error_allowance++;
          return;
        end
      end
      for (int w = 0; w < 5; w++) pend_coef[l][w] = stage_word[l][w];
      pend_width = new_width;
      pend_lines = new_lines;
      if (l == 0 && index == 6) pend_sized = 1;
    endfunction

    // end a partly staged packet when a pixel beat leaves
    function void pixel_leaves(int l);
      if (stage_next[l] != 0) begin
        stage_next[l] = 0;
        error("packet cut off", l);
      end
    endfunction

    function beat_t take(int l);
      beat_t beat;
      beat = inbox[l].pop_front();
      pixel_leaves(l);
      eol_last[l] = beat.eol;
      return beat;
    endfunction

    // Between fields

    function bit seek_step();
      bit progress;
      bit all_ready;
      beat_t beat;
      progress = 0;
      for (int l = 0; l < 4; l++) begin
        while (state[l] == SEEK && inbox[l].size() > 0 && !inbox[l][0].cfg) begin
          progress = 1;
          if (inbox[l][0].sof && split[l] && split_lines[l] == 0 && split_fits[l]) begin

            // the first sof after a field started from an sof in line 0, whose line 0 was short, follows H lines
            // of that source field
            void'(take(l));
            error("early field start", l);
            split[l] = 0;
            exempt[l] = 1;
            if (verbose) $display("[%0d] model: layer %0d skips to its next field start", now, l);
          end else if (inbox[l][0].sof && in_lost_zone(l)) begin
            void'(take(l));
            discarded(l);
            drop_lost_start(l);
          end else if (inbox[l][0].sof) begin
            begin_wait(l);
            split[l] = 0;
          end else begin

            // a discarded beat that follows a line end begins a line, but none past the lost field's end on a
            // passed layer where H is known
            if (eol_last[l] && !exempt[l] && !(passed[l] && lost_known && position[l] >= lost_end)) position[l]++;
            void'(take(l));
            discarded(l);
          end
          check_lost_field();
        end
      end
      all_ready = 1;
      for (int l = 0; l < 4; l++) if (state[l] != READY) all_ready = 0;
      if (all_ready) begin
        start_field();
        progress = 1;
      end
      return progress;
    endfunction

    // pixel beats discarded in seek pulse o_err once per field, except the rest of a field that a reset cut
    function void discarded(int l);
      if (!after_reset[l] && !stray_counted) begin
        error("stray pixels", l);
        stray_counted = 1;
      end
    endfunction

    function void begin_wait(int l);
      if (verbose) $display("[%0d] model: layer %0d waits at its field start at line %0d", now, l, position[l]);
      state[l] = READY;
      after_reset[l] = 0;
      exempt[l] = 0;
    endfunction

    // another layer, not exempt, has begun two or more lines more since the last field end or reset
    function bit too_low(int l);
      for (int m = 0; m < 4; m++) if (m != l && !exempt[m] && position[m] >= position[l] + 2) return 1;
      return 0;
    endfunction

    // lines that a layer has ended in seek: those begun, less one still without its eol
    function int lines_ended(int m);
      return position[m] - (eol_last[m] ? 0 : 1);
    endfunction

    // For a layer that has not dropped it yet, an sof beat up to H - 1 lines after the lost field's start is the
    // lost field's where H is known. Where it is not, the beat is the lost field's once every passed layer that is
    // not exempt has ended more lines than the layer has begun.
    function bit in_lost_zone(int l);
      bit any;
      if (!lost_valid || passed[l]) return 0;
      if (lost_known) return position[l] < lost_end;
      any = 0;
      for (int m = 0; m < 4; m++) begin
        if (!passed[m] || exempt[m]) continue;
        if (lines_ended(m) <= position[l]) return 0;
        any = 1;
      end
      return any;
    endfunction

    // The sof beat that a layer holds is the next field's from H lines after the lost field's start where H is
    // known, and otherwise once a passed layer holds its own with no more lines ended.
    function bit next_sure(int l);
      if (!lost_valid || passed[l]) return 1;
      if (lost_known) return position[l] >= lost_end;
      if (in_lost_zone(l)) return 0;
      for (int m = 0; m < 4; m++)
        if (passed[m] && !exempt[m] && state[m] == READY && lines_ended(m) <= position[l]) return 1;
      return 0;
    endfunction

    // drop the lost field's sof beat and begin its line 0 with the others; two or more lines away from them, count
    // it as a second lost field
    function void drop_lost_start(int l);
      if ((position[l] >= lost_at + 2 || position[l] + 2 <= lost_at) && !far_seen) begin
        error("lost field again", l);
        fields_lost++;
        far_seen = 1;
      end
      if (verbose) $display("[%0d] model: layer %0d drops the lost field start at line %0d", now, l, position[l]);
      position[l] = lost_at + 1;
      state[l] = SEEK;
      exempt[l] = 0;
      passed[l] = 1;
      split[l] = 0;
    endfunction

    // Rule 7: a layer that holds its sof beat while another layer has begun two or more lines more has lost that
    // field, unless the beat may still be the lost field's. Every such layer drops its sof beat, the lost field
    // starts at the latest of their lines, and only they are passed. A layer that holds the lost field's sof beat
    // drops it too.
    function void check_lost_field();
      bit lose [4];
      bit any;
      int at;
      any = 0;
      at = 0;
      for (int l = 0; l < 4; l++) begin
        lose[l] = state[l] == READY && too_low(l) && next_sure(l);
        if (lose[l]) begin
          any = 1;
          if (position[l] > at) at = position[l];
        end
      end
      if (any) begin
        error("lost field", 0);
        fields_lost++;
        lost_at = at;
        lost_end = at + pend_lines;
        lost_known = pend_sized || started;
        lost_valid = 1;
        far_seen = 0;
        for (int l = 0; l < 4; l++) passed[l] = 0;
        for (int l = 0; l < 4; l++) begin
          if (!lose[l]) continue;
          void'(take(l));
          state[l] = SEEK;
          position[l]++;
          passed[l] = 1;
          split[l] = 0;
          if (verbose) $display("[%0d] model: layer %0d drops its field start", now, l);
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (state[l] == READY && in_lost_zone(l)) begin
          void'(take(l));
          drop_lost_start(l);
        end
      end
    endfunction

    function void start_field();
      int size;
      started = 1;
      width = pend_width;
      lines = pend_lines;
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 5; w++) coef[l][w] = pend_coef[l][w];
      size = width * lines;
      for (int l = 0; l < 4; l++) begin
        raw[l] = new[size];
        pre_y[l] = new[size];
        pre_cb[l] = new[size];
        pre_cr[l] = new[size];
        pre_k[l] = new[size];
        state[l] = LINE;
        dropped[l] = 0;
        lost_line[l] = -1;
        pad_through[l] = -1;
      end
      arrival = new[size];
      all_real = new[size];
      ready_columns = new[lines];
      for (int r = 0; r < lines; r++) ready_columns[r] = 0;
      in_field = 1;
      line_open = 1;
      line = 0;
      column = 0;
      next_out_line = 0;
      field_count++;
      stray_counted = 0;
      lost_valid = 0;
      far_seen = 0;
      for (int l = 0; l < 4; l++) passed[l] = 0;
      if (verbose) $display("[%0d] model: field %0d starts, %0d x %0d", now, field_count, width, lines);
    endfunction

    // Inside a field

    function bit field_step();
      bit progress;
      bit can_start;
      progress = 0;
      for (int l = 0; l < 4; l++)
        if (state[l] == SKIPFIELD) progress |= skip_beats(l);
      if (!line_open) begin
        for (int l = 0; l < 4; l++)
          if (state[l] == TAIL || state[l] == LOST) progress |= drop_beats(l);
        can_start = 1;
        for (int l = 0; l < 4; l++) begin
          if (state[l] == TAIL) can_start = 0;
          if (state[l] == LOST && lost_line[l] < line) can_start = 0;
        end
        if (!can_start) return progress;
        line_open = 1;
        progress = 1;
      end
      while (in_field && line_open) begin
        for (int l = 0; l < 4; l++) begin
          if (state[l] == LOST) progress |= drop_beats(l);
          if (state[l] == SKIPFIELD) progress |= skip_beats(l);
        end
        if (!join_pixel()) break;
        progress = 1;
      end
      return progress;
    endfunction

    // Drop beats past the width up to the line end. On the 16th dropped beat the line end counts as lost, and
    // the drop then ends at the first line end that is the W-th or a later beat dropped since pixel W - 1, which
    // ends the layer's next line.
    function bit drop_beats(int l);
      bit progress;
      beat_t beat;
      progress = 0;
      while ((state[l] == TAIL || state[l] == LOST) && inbox[l].size() > 0 && !inbox[l][0].cfg) begin
        progress = 1;
        if (inbox[l][0].sof) begin
          if (state[l] == TAIL && dropped[l] > 0) error("long line", l);
          stray_sof(l, 0);
          break;
        end
        beat = take(l);
        dropped[l]++;
        if (state[l] == TAIL) begin
          if (dropped[l] == 16) begin
            state[l] = (beat.eol && dropped[l] >= width) ? LINE : LOST;
            lost_line[l] = line;
            pad_through[l] = line;
            error("lost line end", l);
          end else if (beat.eol) begin
            state[l] = LINE;
            error("long line", l);
          end
        end else if (beat.eol && dropped[l] >= width) begin
          state[l] = LINE;
        end
      end
      return progress;
    endfunction

    // An sof beat inside a field pads the layer for the rest of the field and starts the next one. When the
    // field that it started meets another sof beat of the layer within H lines of the first, the first was a
    // stray inside one source field, so the layer drops this one and skips to the sof beat after it. That is
    // taken only where the first came on pixel 0 of a line or the field that it started has a short line 0:
    // a stray on pixel p > 0 leaves the rest of its source line as that line 0.
    function void stray_sof(int l, bit line_start);
      error("early field start", l);
      if (split[l] && split_fits[l] && split_lines[l] + line == lines) begin
        void'(take(l));
        state[l] = SKIPFIELD;
        exempt[l] = 1;
        split[l] = 0;
        if (verbose) $display("[%0d] model: layer %0d skips to its next field start", now, l);
      end else begin
        state[l] = PADFIELD;
        split[l] = 1;
        split_lines[l] = line;
        split_fits[l] = line_start;
      end
    endfunction

    // drop the beats of a skipped source field up to its next sof beat
    function bit skip_beats(int l);
      bit progress;
      progress = 0;
      while (state[l] == SKIPFIELD && inbox[l].size() > 0 && !inbox[l][0].cfg) begin
        progress = 1;
        if (inbox[l][0].sof) begin
          state[l] = PADFIELD;
          exempt[l] = 0;
          break;
        end
        void'(take(l));
      end
      return progress;
    endfunction

    function bit is_real(int l);
      return state[l] == LINE && pad_through[l] < line;
    endfunction

    function bit join_pixel();
      beat_t  beat;
      int     index;
      longint latest;
      bit     every_real;
      for (int l = 0; l < 4; l++) begin
        if (!is_real(l)) continue;
        if (inbox[l].size() == 0 || inbox[l][0].cfg) return 0;
        if (inbox[l][0].sof && !(line == 0 && column == 0)) stray_sof(l, column == 0);
      end
      index = line * width + column;
      latest = -1;
      every_real = 1;
      for (int l = 0; l < 4; l++) begin
        if (!is_real(l)) begin
          raw[l][index] = PAD_PIXEL;
          every_real = 0;
          continue;
        end
        beat = take(l);
        raw[l][index] = beat.data;
        if (beat.cycle > latest) latest = beat.cycle;
        if (beat.eol && column < width - 1) begin
          pad_through[l] = line;
          error("short line", l);
          if (line == 0 && split[l]) split_fits[l] = 1;
        end
        if (!beat.eol && column == width - 1) begin
          state[l] = TAIL;
          dropped[l] = 0;
        end
      end
      arrival[index] = latest;
      all_real[index] = every_real;
      column++;
      if (column == width) end_line();
      return 1;
    endfunction

    function void end_line();
      for (int l = 0; l < 4; l++) premultiply_line(l, line, width);
      ready_columns[line] = width;
      line_open = 0;
      line++;
      column = 0;
      while (next_out_line + 2 < line) begin
        void'(emit_line(next_out_line, 0));
        next_out_line++;
      end
      if (line == lines) end_field();
    endfunction

    function void end_field();
      joined_field copy;
      while (next_out_line < lines) begin
        void'(emit_line(next_out_line, 0));
        next_out_line++;
      end
      if (keep_fields) begin
        copy = new();
        copy.width = width;
        copy.lines = lines;
        for (int l = 0; l < 4; l++) copy.raw[l] = raw[l];
        kept.push_back(copy);
      end
      for (int l = 0; l < 4; l++) begin
        if (state[l] == PADFIELD) begin
          begin_wait(l);
        end else begin
          state[l] = SEEK;
        end
        position[l] = 0;
        dropped[l] = 0;
      end
      in_field = 0;
      line_open = 0;
      stray_counted = 0;
    endfunction

    // keep what may have left before a reset in a field
    function void cut();
      int count;
      if (in_field) begin
        if (line_open && column > 0 && line < lines) begin
          count = column;
          for (int l = 0; l < 4; l++) premultiply_line(l, line, count);
          ready_columns[line] = (count >= width) ? width : count - 1;
        end
        while (next_out_line < lines) begin
          if (!emit_line(next_out_line, 1)) break;
          next_out_line++;
        end
      end
      reset();
    endfunction

    // 4:4:4 chroma and premultiply
    function void premultiply_line(int l, int row, int count);
      int base;
      int chroma;
      int missing;
      int luma;
      int key;
      base = row * width;
      for (int x = 0; x < count; x++) begin
        if (count < width && x >= count - 1) break;
        luma = int'(raw[l][base + x][9:0]);
        chroma = int'(raw[l][base + x][19:10]);
        key = int'(raw[l][base + x][29:20]);
        if (x == 0) missing = int'(raw[l][base + 1][19:10]);
        else if (x == width - 1) missing = int'(raw[l][base + x - 1][19:10]);
        else missing = (int'(raw[l][base + x - 1][19:10]) + int'(raw[l][base + x + 1][19:10]) + 1) / 2;
        pre_y[l][base + x] = int'(div1023(longint'(luma - 64) * key));
        pre_k[l][base + x] = key;
        if (x % 2 == 0) begin
          pre_cb[l][base + x] = int'(div1023(longint'(chroma - 512) * key));
          pre_cr[l][base + x] = int'(div1023(longint'(missing - 512) * key));
        end else begin
          pre_cr[l][base + x] = int'(div1023(longint'(chroma - 512) * key));
          pre_cb[l][base + x] = int'(div1023(longint'(missing - 512) * key));
        end
      end
    endfunction

    // emit output line y and tell whether any pixel of it is known
    function bit emit_line(int y, bit partial);
      pixel_t pixel;
      bit     any_known;
      int     need;
      int     index;
      any_known = 0;
      for (int x = 0; x < width; x++) begin
        pixel.known = 1;
        need = (x + reach + 1 < width) ? x + reach + 1 : width;
        for (int row = y - 2; row <= y + 2; row++)
          if (row >= 0 && row < lines && ready_columns[row] < need) pixel.known = 0;
        pixel.data = pixel.known ? composite(x, y) : 30'd0;
        pixel.sof = (x == 0 && y == 0);
        pixel.eol = (x == width - 1);
        pixel.optional = partial;
        pixel.field = field_count;
        pixel.line = y;
        pixel.column = x;
        pixel.input_cycle = -1;
        if (y + 2 < lines) begin
          index = (y + 2) * width + x;
          if (pixel.known && all_real[index]) pixel.input_cycle = arrival[index];
        end
        if (pixel.known) any_known = 1;
        if (!partial || pixel.known) begin
          expected.push_back(pixel);
        end
      end
      return any_known;
    endfunction

    // Depth at a pixel
    function longint depth(int l, int x, int y);
      longint full;
      full = signed24(coef[l][0]) * 256 + signed24(coef[l][1]) * x + signed24(coef[l][2]) * y;
      return sat(rnd(full, 8), -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
    endfunction

    // One layer through the tile: Y', C', K
    function void tile_pixel(int l, int x, int y, output longint z, output longint value [3]);
      longint distance;
      longint r16;
      longint v16;
      longint weight_h [13];
      longint weight_v [5];
      longint weight;
      longint wsum;
      longint sum [3];
      longint q;
      int     e;
      int     index;
      int     n;
      int     f;
      z = depth(l, x, y);
      distance = z - signed24(coef[l][3]);
      if (distance < 0) distance = -distance;
      r16 = rnd(distance * longint'(coef[l][4] & 'hffffff), 16);
      if (r16 > 16 * reach) r16 = 16 * reach;
      v16 = rnd(r16, 1);
      if (v16 > 32) v16 = 32;

      // tap weights
      n = int'(r16 / 16);
      f = int'(r16 % 16);
      for (int dx = -reach; dx <= reach; dx++) begin
        if ((dx < 0 ? -dx : dx) <= n) weight_h[dx + reach] = 16;
        else if ((dx < 0 ? -dx : dx) == n + 1) weight_h[dx + reach] = f;
        else weight_h[dx + reach] = 0;
      end
      n = int'(v16 / 16);
      f = int'(v16 % 16);
      for (int dy = -2; dy <= 2; dy++) begin
        if ((dy < 0 ? -dy : dy) <= n) weight_v[dy + 2] = 16;
        else if ((dy < 0 ? -dy : dy) == n + 1) weight_v[dy + 2] = f;
        else weight_v[dy + 2] = 0;
      end

      // gather
      wsum = 0;
      for (int c = 0; c < 3; c++) sum[c] = 0;
      for (int dy = -2; dy <= 2; dy++) begin
        if (y + dy < 0 || y + dy >= lines || weight_v[dy + 2] == 0) continue;
        for (int dx = -reach; dx <= reach; dx++) begin
          if (x + dx < 0 || x + dx >= width) continue;
          weight = weight_h[dx + reach] * weight_v[dy + 2];
          if (weight == 0) continue;
          index = (y + dy) * width + x + dx;
          wsum += weight;
          sum[0] += weight * pre_y[l][index];
          sum[1] += weight * ((x % 2 == 0) ? pre_cb[l][index] : pre_cr[l][index]);
          sum[2] += weight * pre_k[l][index];
        end
      end

      // reciprocal and normalize
      e = 0;
      while ((64'sd1 <<< (e + 1)) <= wsum) e++;
      q = ((64'sd1 <<< (e + 13)) + wsum) / (2 * wsum);
      if (q > 4095) q = 4095;
      value[0] = sat(rnd(sum[0] * q, e + 12), Y_MIN, Y_MAX);
      value[1] = sat(rnd(sum[1] * q, e + 12), C_MIN, C_MAX);
      value[2] = sat(rnd(sum[2] * q, e + 12), 0, K_MAX);
    endfunction

    // Depth sort and over stages
    function bit [29:0] composite(int x, int y);
      longint z [4];
      longint value [4][3];
      longint one [3];
      longint depth_of;
      int     order [4];
      int     swap;
      longint acc [3];
      longint low [3];
      longint high [3];
      longint key;
      bit [9:0] out_y;
      bit [9:0] out_c;
      bit [9:0] out_k;
      low[0] = Y_MIN;
      high[0] = Y_MAX;
      low[1] = C_MIN;
      high[1] = C_MAX;
      low[2] = 0;
      high[2] = K_MAX;
      for (int l = 0; l < 4; l++) begin
        tile_pixel(l, x, y, depth_of, one);
        z[l] = depth_of;
        for (int c = 0; c < 3; c++) value[l][c] = one[c];
        order[l] = l;
      end

      // order back to front by larger z, then higher index
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 3 - i; j++)
          if (z[order[j + 1]] > z[order[j]] || (z[order[j + 1]] == z[order[j]] && order[j + 1] > order[j])) begin
            swap = order[j];
            order[j] = order[j + 1];
            order[j + 1] = swap;
          end

      for (int c = 0; c < 3; c++) acc[c] = value[order[0]][c];
      for (int i = 1; i < 4; i++) begin
        key = value[order[i]][2];
        for (int c = 0; c < 3; c++)
          acc[c] = sat(value[order[i]][c] + div1023((1023 - key) * acc[c]), low[c], high[c]);
      end

      out_y = 10'(sat(acc[0] + 64, 0, 1023));
      out_c = 10'(sat(acc[1] + 512, 0, 1023));
      out_k = 10'(sat(acc[2], 0, 1023));
      return {out_k, out_c, out_y};
    endfunction

  endclass

endpackage

// Gather reach of the build, given for the benches at other reaches
module boxfish_dof_tb #(
  parameter int REACH = 3
);

  import dof_scoreboard::*;

  typedef struct {
    bit        cfg;
    bit        sof;
    bit        eol;
    bit [29:0] data;
    longint    not_before;
    int        gap;
    bit        watch;
  } send_t;

  typedef struct {
    bit [29:0] data;
    bit        sof;
    bit        eol;
    longint    cycle;
  } seen_t;

  typedef struct {
    longint c0;
    longint slope_x;
    longint slope_y;
    longint focus;
    longint aperture;
  } coef_t;

  typedef enum {
    SHORT_LINE,
    LONG_LINE,
    NO_EOL,
    EARLY_SOF,
    EXTRA_LINES,
    NO_SOF,
    MID_SOF
  } fault_kind_t;

  typedef struct {
    int          layer;
    int          line;
    fault_kind_t kind;
    int          amount;
  } fault_t;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_SCENE = 1;
  localparam int STYLE_SUBBLACK = 2;
  localparam int STYLE_KEY_EDGE = 3;
  localparam int STYLE_EXTREMES = 4;
  localparam int STYLE_RAMP = 5;
  localparam int STYLE_PRODUCTS = 6;

  // Clock and ports

  real period_ns = 10.0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;

  logic [29:0] layer_data [4];
  logic        layer_sof [4];
  logic        layer_eol [4];
  logic        layer_cfg [4];
  logic        layer_valid [4];
  wire         layer_ready [4];

  wire [29:0] o_data;
  wire        o_sof;
  wire        o_eol;
  wire        o_err;
  wire        o_valid;
  wire [11:0] scan_out;

  boxfish_dof dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (12'd0),
    .scan_out  (scan_out),
    .l0_data   (layer_data[0]),
    .l0_sof    (layer_sof[0]),
    .l0_eol    (layer_eol[0]),
    .l0_cfg    (layer_cfg[0]),
    .l0_valid  (layer_valid[0]),
    .l0_ready  (layer_ready[0]),
    .l1_data   (layer_data[1]),
    .l1_sof    (layer_sof[1]),
    .l1_eol    (layer_eol[1]),
    .l1_cfg    (layer_cfg[1]),
    .l1_valid  (layer_valid[1]),
    .l1_ready  (layer_ready[1]),
    .l2_data   (layer_data[2]),
    .l2_sof    (layer_sof[2]),
    .l2_eol    (layer_eol[2]),
    .l2_cfg    (layer_cfg[2]),
    .l2_valid  (layer_valid[2]),
    .l2_ready  (layer_ready[2]),
    .l3_data   (layer_data[3]),
    .l3_sof    (layer_sof[3]),
    .l3_eol    (layer_eol[3]),
    .l3_cfg    (layer_cfg[3]),
    .l3_valid  (layer_valid[3]),
    .l3_ready  (layer_ready[3]),
    .o_data    (o_data),
    .o_sof     (o_sof),
    .o_eol     (o_eol),
    .o_err     (o_err),
    .o_valid   (o_valid)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk_core = ~clk_core;
  end

  // Bench state

  dof_model sb = new(REACH);

  string  test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int     failures = 0;
  int     printed = 0;
  longint rng_state = 64'h2545f4914f6cdd1d;

  send_t  send_q [4][$];
  bit     drive_valid [4];
  bit     ready_seen [4];
  int     stall_pct [4];
  int     head_wait [4];
  int     idle [4];
  int     watch_wait_max = 0;
  int     watch_wait_layer [4];
  int     cfg_wait_max = 0;
  bit     watch_beats = 1'b0;
  longint transfers = 0;
  longint packet_first_cycle [4];
  longint packet_last_cycle [4];
  longint sof_cycle [4];

  seen_t  observed [$];
  bit [31:0] golden [$];
  bit     golden_on = 1'b0;
  bit [29:0] last_data = 30'd0;
  bit     last_sof = 1'b0;
  bit     last_eol = 1'b0;
  bit     checks_on = 1'b0;
  bit     reset_seen = 1'b0;
  bit     power_up = 1'b1;
  longint release_cycle = -100;
  int     resets = 0;

  int     err_pulses = 0;
  int     out_fields = 0;
  int     quiet_from = -1;
  int     quiet_pulses = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint activity = 0;
  longint latency_max = -1;
  longint latency_min = -1;
  longint line_first = 0;
  longint line_cycles_max = 0;
  bit     line_started = 1'b0;

  string  phase_name = "";
  int     phase_errors = 0;
  int     phase_allowance = 0;
  int     phase_pulses = 0;
  longint phase_compared = 0;

  fault_t faults [$];
  int     style = STYLE_RANDOM;
  int     content_seed = 1;
  int     product_chroma [$];
  int     product_key [$];

  // Reporting

  function automatic void fail(string text);
    failures++;
    if (printed < 40) $display("[%0d] FAIL %s: %s", cycle, phase_name, text);
    printed++;
  endfunction

  // Random numbers

  // draw from the bench's own generator, so that a seed always gives the same run
  function automatic longint next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'((next_random() & 64'h7fffffffffff) % span);
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d ^ d * 32'h27d4eb2f;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Clocked checks and drivers

  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
    if (!rst_n) reset_cycle();
    else run_cycle();
    drive();
  end

  function automatic void reset_cycle();
    if (!reset_seen) begin
      reset_seen = 1'b1;
      resets++;
      checks_on = 1'b1;

      // drop a beat taken on the edge before the reset, because the reset empties the buffer
      for (int l = 0; l < 4; l++) begin
        if (drive_valid[l] && ready_seen[l]) begin
          void'(send_q[l].pop_front());
          drive_valid[l] = 1'b0;
          head_wait[l] = 0;
          idle[l] = 0;
        end
      end

      // compare what left before the reset with the part of the field that was joined
      compare_outputs();
      sb.cut();
      compare_outputs();
      if (observed.size() > 0) fail($sformatf("%0d output pixels with no input behind them", observed.size()));
      observed.delete();
      sb.expected.delete();
      line_started = 1'b0;
    end
    last_data = 30'd0;
    last_sof = 1'b0;
    last_eol = 1'b0;
    for (int l = 0; l < 4; l++) if (drive_valid[l]) head_wait[l]++;
    // Skip the output check in the power-up reset. From a random start a gated register keeps its value
    // in simulation until its reset takes an edge, which a level-sensitive reset in silicon does not need.
    if (!power_up && (o_valid || o_data != 30'd0 || o_sof || o_eol || o_err))
      fail("an output is high during reset");
    for (int l = 0; l < 4; l++)
      if (layer_ready[l]) fail($sformatf("l%0d_ready high during reset", l));
  endfunction

  function automatic void run_cycle();
    send_t head;
    longint edges;
    if (reset_seen) begin
      reset_seen = 1'b0;
      if (power_up) begin
        power_up = 1'b0;
        last_data = o_data;
        last_sof = o_sof;
        last_eol = o_eol;
      end
      release_cycle = cycle;
    end
    edges = cycle - release_cycle;

    // check ready after reset, at once in test mode because the synchronizer is bypassed
    if (checks_on && !test_mode) begin
      for (int l = 0; l < 4; l++) begin
        if (edges <= 2 && layer_ready[l])
          fail($sformatf("l%0d_ready high on edge %0d after reset", l, edges));
        if (edges == 3 && !layer_ready[l])
          fail($sformatf("l%0d_ready still low on the third edge after reset", l));
      end
    end
    if (checks_on && test_mode && edges == 1)
      for (int l = 0; l < 4; l++)
        if (!layer_ready[l]) fail($sformatf("l%0d_ready low on the first edge after a test-mode reset", l));

    // take the transfers of the last edge
    sb.now = cycle;
    for (int l = 0; l < 4; l++) begin
      if (drive_valid[l] && ready_seen[l]) begin
        head = send_q[l].pop_front();
        sb.push(l, head.cfg, head.sof, head.eol, head.data, cycle);
        if (head.cfg && head.data[26:24] == 3'd0) packet_first_cycle[l] = cycle;
        if (head.cfg && head.data[27]) packet_last_cycle[l] = cycle;
        if (!head.cfg && head.sof) sof_cycle[l] = cycle;
        transfers++;
        activity = cycle;
        if (head.watch && head_wait[l] > watch_wait_max) watch_wait_max = head_wait[l];
        if (head.watch && head_wait[l] > watch_wait_layer[l]) watch_wait_layer[l] = head_wait[l];
        if (head.cfg && head_wait[l] > cfg_wait_max) cfg_wait_max = head_wait[l];
        head_wait[l] = 0;
        idle[l] = 0;
      end else if (drive_valid[l]) begin
        head_wait[l]++;
      end
    end
    sb.run();

    // sample the output port
    if (o_valid) begin
      observed.push_back('{data: o_data, sof: o_sof, eol: o_eol, cycle: cycle});
      if (o_sof) out_fields++;
      last_data = o_data;
      last_sof = o_sof;
      last_eol = o_eol;
      activity = cycle;
    end else if (checks_on) begin
      if (o_data != last_data || o_sof != last_sof || o_eol != last_eol)
        fail("o_data, o_sof or o_eol changed while o_valid was low");
    end
    if (o_err && checks_on) begin
      err_pulses++;
      if (quiet_from >= 0 && sb.field_count >= quiet_from) quiet_pulses++;
      if (sb.verbose) $display("[%0d] o_err", cycle);
    end
    compare_outputs();
  endfunction

  function automatic void drive();
    bit present;
    for (int l = 0; l < 4; l++) begin
      ready_seen[l] = layer_ready[l];
      present = 1'b0;
      if (send_q[l].size() > 0) begin
        if (drive_valid[l] && head_wait[l] > 0) present = 1'b1;
        else if (send_q[l][0].not_before <= cycle + 1 && idle[l] >= send_q[l][0].gap)
          present = !(stall_pct[l] > 0 && random_range(0, 99) < stall_pct[l]);
      end
      if (!present) idle[l]++;
      drive_valid[l] = present;
      layer_valid[l] = present;
      if (present) begin
        layer_data[l] = send_q[l][0].data;
        layer_sof[l] = send_q[l][0].sof;
        layer_eol[l] = send_q[l][0].eol;
        layer_cfg[l] = send_q[l][0].cfg;
      end else begin
        layer_data[l] = 30'(next_random());
        layer_sof[l] = next_random() % 2 == 1;
        layer_eol[l] = next_random() % 2 == 1;
        layer_cfg[l] = next_random() % 2 == 1;
      end
    end
  endfunction

  // Scoreboard comparison

  function automatic void compare_outputs();
    seen_t  seen;
    pixel_t want;
    bit [31:0] file_pixel;
    longint latency;
    while (observed.size() > 0 && sb.expected.size() > 0) begin
      seen = observed.pop_front();
      want = sb.expected.pop_front();
      compared++;
      if (!want.known) begin
        fail($sformatf("field %0d line %0d x %0d left before its input was joined", want.field, want.line, want.column));
        continue;
      end
      if (seen.data != want.data || seen.sof != want.sof || seen.eol != want.eol) begin
        mismatches++;
        fail($sformatf("field %0d line %0d x %0d: got %08h sof %0d eol %0d, expected %08h sof %0d eol %0d",
                       want.field, want.line, want.column, seen.data, seen.sof, seen.eol,
                       want.data, want.sof, want.eol));
      end
      if (golden_on) begin
        if (golden.size() == 0) begin
          fail("more output pixels than the golden vectors hold");
        end else begin
          file_pixel = golden.pop_front();
          if (file_pixel[29:0] != want.data || file_pixel[31] != want.sof || file_pixel[30] != want.eol)
            fail($sformatf("scoreboard differs from golden at line %0d x %0d: %08h against %08h",
                           want.line, want.column, {want.sof, want.eol, want.data}, file_pixel));
          if (file_pixel[29:0] != seen.data || file_pixel[31] != seen.sof || file_pixel[30] != seen.eol)
            fail($sformatf("output differs from golden at line %0d x %0d: %08h against %08h",
                           want.line, want.column, {seen.sof, seen.eol, seen.data}, file_pixel));
        end
      end

      // measure from the edge that takes the input to the edge that sends the pixel
      if (want.input_cycle >= 0) begin
        latency = seen.cycle - want.input_cycle;
        if (latency > latency_max) latency_max = latency;
        if (latency_min < 0 || latency < latency_min) latency_min = latency;
      end
      if (want.column == 0) begin
        line_first = seen.cycle;
        line_started = 1'b1;
      end
      if (want.eol && line_started) begin
        if (seen.cycle - line_first + 1 > line_cycles_max) line_cycles_max = seen.cycle - line_first + 1;
        line_started = 1'b0;
      end
    end
  endfunction

  // Stimulus

  function automatic void queue_beat(int l, bit cfg, bit sof, bit eol, bit [29:0] data, longint not_before,
                                     int gap = 0, bit watch = 1'b0);
    send_q[l].push_back('{cfg: cfg, sof: sof, eol: eol, data: data, not_before: not_before, gap: gap,
                          watch: watch_beats | watch});
  endfunction

  function automatic bit [29:0] cfg_word(int index, bit last, longint payload);
    return {2'b00, last, 3'(index), 24'(payload)};
  endfunction

  function automatic void queue_packet(int l, coef_t coef, int width = 0, int lines = 0, longint not_before = 0);
    bit sized;
    sized = width > 0;
    queue_beat(l, 1, 0, 0, cfg_word(0, 0, coef.c0), not_before);
    queue_beat(l, 1, 0, 0, cfg_word(1, 0, coef.slope_x), 0);
    queue_beat(l, 1, 0, 0, cfg_word(2, 0, coef.slope_y), 0);
    queue_beat(l, 1, 0, 0, cfg_word(3, 0, coef.focus), 0);
    queue_beat(l, 1, 0, 0, cfg_word(4, !sized, coef.aperture), 0);
    if (sized) begin
      queue_beat(l, 1, 0, 0, cfg_word(5, 0, width), 0);
      queue_beat(l, 1, 0, 0, cfg_word(6, 1, lines), 0);
    end
  endfunction

  function automatic void queue_packets(coef_t coef [4], int width, int lines, longint not_before = 0);
    queue_packet(0, coef[0], width, lines, not_before);
    for (int l = 1; l < 4; l++) queue_packet(l, coef[l], 0, 0, not_before);
  endfunction

  // Collect the chroma codes and keys whose product (C - 512) x key is -393216 - 1023 l. The two ten-bit
  // halves of such a product add up to -384, which is a threshold of a divide by 1023 split at bit 10.
  function automatic void find_products();
    int product;
    product_chroma.delete();
    product_key.delete();
    for (int chroma = 0; chroma < 512; chroma++) begin
      for (int key = 1; key < 1024; key++) begin
        product = (512 - chroma) * key - 393216;
        if (product >= 0 && product % 1023 == 0) begin
          product_chroma.push_back(chroma);
          product_key.push_back(key);
        end
      end
    end
    $display("[%0d] %0d chroma and key pairs on the divider threshold", cycle, product_chroma.size());
  endfunction

  // Pixel content by style
  // Branches are statements here, not conditional operators: this function is inlined into every caller, and each
  // conditional operator of every copy costs the coverage build one C++ lambda in the main process, which then no
  // longer assembles (a lambda symbol defined twice).
  function automatic bit [29:0] content(int l, int x, int y);
    int unsigned h;
    int unsigned g;
    int luma;
    int chroma;
    int key;
    int boundary;
    int unsigned pairs;
    int unsigned pick;
    h = mix(content_seed, l, x, y);
    g = mix(h, 7, 11, 13);
    case (style)
      STYLE_SCENE: begin
        luma = 64 + (x * 3 + y * 7 + l * 211) % 860 + int'(h % 16);
        chroma = 512 + ((x / 8 + l * 37) % 200) - 100 + int'(h % 8);
        case (l)
          0: key = 1023;
          1: begin
            key = 0;
            if (x >= 300 && x < 900) key = 1023;
            else if (x >= 292 && x < 300) key = (x - 291) * 113;
          end
          2: begin
            key = 0;
            if (x >= 1000 && x < 1700) key = 600 + int'(h % 64);
          end
          default: begin
            key = 0;
            if (x >= 100 && x < 1800 && ((x / 16) % 2 == 0)) key = 1023;
          end
        endcase
      end
      STYLE_SUBBLACK: begin
        luma = int'(h % 64);
        chroma = int'(g % 512);
        key = 0;
        if (l == 0) key = 1023;
        if (l != 0) begin
          luma = int'(h % 1024);
          chroma = int'(g % 1024);
        end
      end
      STYLE_KEY_EDGE: begin
        boundary = 9;
        case (l)
          0: begin
            luma = 400;
            chroma = 300;
            if (x % 2 == 0) chroma = 700;
            key = 1023;
          end
          1: begin
            luma = 940;
            chroma = 880;
            if (x % 2 == 0) chroma = 160;
            key = 0;
            if (x < boundary) key = 1023;
          end
          default: begin
            luma = int'(h % 1024);
            chroma = int'(g % 1024);
            key = 0;
          end
        endcase
      end
      STYLE_EXTREMES: begin
        luma = 1023 * int'(h % 2);
        chroma = 1023 * int'((h >> 1) % 2);
        key = 1023 * int'((h >> 2) % 2);
      end
      STYLE_RAMP: begin
        luma = (x * 61 + y * 17 + l * 5) % 1024;
        chroma = (x * 37 + l * 101) % 1024;
        if (l == 0) key = 1023;
        else if ((x + y + l) % 3 == 0) key = 0;
        else if (x % 2 == 0) key = 1023;
        else key = 512;
      end
      STYLE_PRODUCTS: begin
        luma = int'(h % 1024);
        chroma = int'(g % 1024);
        key = 0;
        if ((x / 8) % 4 == l && x % 2 == 0) begin
          pairs = product_chroma.size();
          pick = h % pairs;
          chroma = product_chroma[pick];
          key = product_key[pick];
        end else if ((x / 8) % 4 == l) begin
          key = int'((g >> 12) % 1024);
        end
      end
      default: begin
        luma = int'(h % 1024);
        chroma = int'(g % 1024);
        case ((h >> 20) % 8)
          0, 1: key = 0;
          2, 3, 4: key = 1023;
          default: key = int'((g >> 12) % 1024);
        endcase
      end
    endcase
    if (luma > 1023) luma = 1023;
    if (chroma < 0) chroma = 0;
    if (chroma > 1023) chroma = 1023;
    return {10'(key), 10'(chroma), 10'(luma)};
  endfunction

  function automatic bit has_fault(int l, int y, fault_kind_t kind, output int amount);
    foreach (faults[i]) begin
      if (faults[i].layer == l && faults[i].line == y && faults[i].kind == kind) begin
        amount = faults[i].amount;
        return 1;
      end
    end
    amount = 0;
    return 0;
  endfunction

  // Queue one field on every layer, as fast as the port takes it where start and period are 0. A paced layer
  // starts late cycles after start and holds valid low until then.
  function automatic void queue_field(int width, int lines, longint start = 0, int period = 0,
                                      int skew [4] = '{0, 0, 0, 0}, int gap = 0, int late [4] = '{0, 0, 0, 0});
    int  count;
    int  amount;
    int  stop;
    int  cut;
    int  mid_sof;
    bit  eol_flag;
    bit  sof_flag;
    bit  found;
    longint when;

    // Call has_fault only as a statement. A call inside an expression costs the simulator's C++ one lambda for
    // each inlined copy, and one function that holds too many of them no longer assembles.
    for (int l = 0; l < 4; l++) begin
      stop = lines;
      cut = 0;
      for (int y = 0; y < lines; y++) begin
        found = has_fault(l, y, EARLY_SOF, amount);
        if (found) begin
          stop = y;
          cut = amount;
        end
      end
      found = has_fault(l, 0, EXTRA_LINES, amount);
      if (found) stop = lines + amount;
      found = has_fault(l, 0, NO_SOF, amount);
      sof_flag = !found;

      // an early field start with an amount comes after that many pixels of its line, with no line end
      if (cut > 0) stop++;
      for (int y = 0; y < stop; y++) begin
        count = width;
        eol_flag = 1'b1;
        if (cut > 0 && y == stop - 1) begin
          count = cut;
          eol_flag = 1'b0;
        end
        found = has_fault(l, y, SHORT_LINE, amount);
        if (found) count = width - amount;
        found = has_fault(l, y, LONG_LINE, amount);
        if (found) count = width + amount;
        found = has_fault(l, y, NO_EOL, amount);
        if (found) eol_flag = 1'b0;
        found = has_fault(l, y, MID_SOF, amount);
        mid_sof = found ? amount : -1;
        for (int x = 0; x < count; x++) begin
          when = 0;
          if (x == 0 && start > 0) when = start + late[l] + longint'(y) * period;
          queue_beat(l, 0, (x == 0 && y == 0 && sof_flag) || x == mid_sof,
                     eol_flag && x == count - 1, content(l, x, y % lines), when, x == 0 ? gap + skew[l] : 0,
                     y >= lines);
        end
      end
    end
    faults.delete();
  endfunction

  function automatic coef_t make_coef(longint c0, longint slope_x, longint slope_y, longint focus, longint aperture);
    coef_t coef;
    coef.c0 = c0;
    coef.slope_x = slope_x;
    coef.slope_y = slope_y;
    coef.focus = focus;
    coef.aperture = aperture;
    return coef;
  endfunction

  // draw a plane of one of several kinds
  function automatic coef_t random_coef(int kind);
    coef_t coef;
    int    distance;
    coef.c0 = random_range(-(1 << 20), 1 << 20);
    coef.slope_x = 0;
    coef.slope_y = 0;
    coef.focus = coef.c0;
    coef.aperture = random_range(0, (1 << 24) - 1);
    case (kind)
      0: ;
      1: begin
        coef.focus = coef.c0 + random_range(1, 5000);
        coef.aperture = (1 << 24) - 1;
      end
      2: begin
        coef.slope_x = random_range(-(64 << 8), 64 << 8);
        coef.slope_y = random_range(-(64 << 8), 64 << 8);
        coef.focus = coef.c0 + random_range(-2000, 2000);
        coef.aperture = random_range(0, 1 << 12);
      end
      3: begin
        coef.c0 = (random_range(0, 1) == 1) ? (1 << 23) - 1 : -(1 << 23);
        coef.slope_x = (random_range(0, 1) == 1) ? (1 << 23) - 1 : -(1 << 23);
        coef.slope_y = random_range(-(1 << 23), (1 << 23) - 1);
        coef.focus = (random_range(0, 1) == 1) ? (1 << 23) - 1 : -(1 << 23);
      end
      default: begin
        distance = random_range(1, 96);
        coef.focus = coef.c0 - distance;
        coef.slope_x = random_range(-64, 64);
        coef.aperture = random_range(1 << 14, 1 << 16);
      end
    endcase
    coef.c0 = coef.c0 & 'hffffff;
    coef.slope_x = coef.slope_x & 'hffffff;
    coef.slope_y = coef.slope_y & 'hffffff;
    coef.focus = coef.focus & 'hffffff;
    return coef;
  endfunction

  // Phases

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset_pulse(int length);
    @(posedge clk_core);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic clear_sources();
    for (int l = 0; l < 4; l++) begin
      send_q[l].delete();
      drive_valid[l] = 1'b0;
      layer_valid[l] = 1'b0;
      head_wait[l] = 0;
      idle[l] = 0;
    end
  endtask

  function automatic void set_stalls(int p0, int p1, int p2, int p3);
    stall_pct[0] = p0;
    stall_pct[1] = p1;
    stall_pct[2] = p2;
    stall_pct[3] = p3;
  endfunction

  task automatic phase_begin(string name);
    phase_name = name;
    phase_errors = sb.errors;
    phase_allowance = sb.error_allowance;
    phase_pulses = err_pulses;
    phase_compared = compared;
    watch_wait_max = 0;
    for (int l = 0; l < 4; l++) watch_wait_layer[l] = 0;
    cfg_wait_max = 0;
    $display("[%0d] %s", cycle, name);
  endtask

  function automatic bit sources_empty();
    for (int l = 0; l < 4; l++) if (send_q[l].size() > 0) return 0;
    return 1;
  endfunction

  // Wait for the output to drain, then judge o_err (want_error 1, 0, or -1 for either). Set exact where no
  // two format errors of the phase can meet in one cycle, so that each must give its own pulse.
  task automatic phase_end(int want_error, bit exact = 1'b0);
    int events;
    int pulses;
    while (!(sources_empty() && !sb.in_field && sb.expected.size() == 0 && observed.size() == 0)) begin
      @(negedge clk_core);
      if (cycle - activity > 30000) begin
        fail($sformatf("no progress for 30000 cycles, %0d pixels still expected, %0d seen unmatched",
                       sb.expected.size(), observed.size()));
        break;
      end
    end
    wait_cycles(200);
    if (observed.size() > 0) fail($sformatf("%0d output pixels beyond the expected field", observed.size()));
    observed.delete();
    events = sb.errors - phase_errors;
    pulses = err_pulses - phase_pulses;
    if (events == 0 && pulses > 0) fail($sformatf("o_err pulsed %0d times on clean traffic", pulses));
    if (events > 0 && pulses == 0) fail($sformatf("o_err never pulsed for %0d format errors", events));
    if (events > 0 && pulses > events + sb.error_allowance - phase_allowance)
      fail($sformatf("o_err pulsed %0d times for %0d format errors", pulses, events));
    if (exact && pulses != events) fail($sformatf("o_err pulsed %0d times for %0d separate format errors", pulses, events));
    if (want_error == 1 && events == 0) fail("the stimulus made no format error");
    if (want_error == 0 && events > 0) fail($sformatf("the stimulus made %0d format errors", events));
    $display("[%0d] %s: %0d pixels checked, %0d errors, %0d o_err pulses", cycle, phase_name,
             compared - phase_compared, events, pulses);
  endtask

  task automatic finish_run();
    if (sb.expected.size() > 0) fail($sformatf("%0d expected pixels never left", sb.expected.size()));
    $display("[%0d] %s: %0d pixels, %0d mismatches, %0d transfers, %0d resets, %0d failures", cycle, test_name,
             compared, mismatches, transfers, resets, failures);
    if (failures > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  task automatic start_run(longint limit);
    watchdog_cycles = limit;
    set_stalls(0, 0, 0, 0);
    for (int l = 0; l < 4; l++) begin
      drive_valid[l] = 1'b0;
      layer_valid[l] = 1'b0;
      layer_data[l] = 30'd0;
      layer_sof[l] = 1'b0;
      layer_eol[l] = 1'b0;
      layer_cfg[l] = 1'b0;
      ready_seen[l] = 1'b0;
      head_wait[l] = 0;
      idle[l] = 0;
    end
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Tests

  // Golden vectors from the reference model

  bit [35:0] words [16385];
  bit [35:0] file_lines [$];

  // read a case file up to its end marker, or its single line (top bounds bits 35:32)
  function automatic bit read_case_file(string path, bit [3:0] top, bit single = 1'b0);
    int count;
    file_lines.delete();
    for (int i = 0; i < 16385; i++) words[i] = '1;
    $readmemh(path, words);
    if (words[0] == '1) begin
      fail({"cannot read ", path});
      return 0;
    end
    count = 0;
    while (count < 16385 && words[count] != 36'he00000000 && !(single && count == 1)) begin
      if (words[count][35:32] > top) begin
        fail($sformatf("%s line %0d holds %09h", path, count + 1, words[count]));
        return 0;
      end
      file_lines.push_back(words[count]);
      count++;
    end
    if (single && words[1] != '1 && words[1] != 36'he00000000) begin
      fail({path, " holds more than one line"});
      return 0;
    end
    if (count == 16385) begin
      fail({path, " has no end marker"});
      return 0;
    end
    return 1;
  endfunction

  task automatic test_cases();
    string names [10] = '{"sharp_flat", "full_blur", "key_extremes", "subblack_chroma", "depth_saturation",
                          "key_edge", "edges", "realign", "config_switch", "random_mix"};
    bit [35:0] beats [4][$];
    bit [35:0] pixels [$];
    bit [35:0] reach_line [$];
    string cases = "tests/cases";
    string folder;
    bit    complete;
    void'($value$plusargs("cases=%s", cases));
    start_run(2000000);
    foreach (names[n]) begin
      phase_begin({"case ", names[n]});
      folder = {cases, "/", names[n], "/"};
      complete = read_case_file({folder, "reach.hex"}, 4'h0, 1'b1);
      reach_line = file_lines;
      if (complete && (reach_line.size() != 1 || reach_line[0] != 36'(REACH))) begin
        fail($sformatf("made for another gather reach, the bench is built for %0d", REACH));
        complete = 1'b0;
      end
      for (int l = 0; l < 4; l++) begin
        if (!read_case_file({folder, $sformatf("l%0d.hex", l)}, 4'h1)) complete = 1'b0;
        beats[l] = file_lines;
      end
      if (!read_case_file({folder, "out.hex"}, 4'h0)) complete = 1'b0;
      pixels = file_lines;
      if (!complete) continue;

      reset_pulse(2);
      wait_cycles(4);
      golden.delete();
      foreach (pixels[i]) golden.push_back(pixels[i][31:0]);
      golden_on = 1'b1;
      for (int l = 0; l < 4; l++)
        foreach (beats[l][i]) queue_beat(l, beats[l][i][32], beats[l][i][31], beats[l][i][30], beats[l][i][29:0], 0);
      $display("[%0d] %s: %0d golden pixels", cycle, names[n], golden.size());
      phase_end(-1);
      if (golden.size() > 0) fail($sformatf("%0d golden pixels never left", golden.size()));
      golden_on = 1'b0;
    end
  endtask

  // Full-width lines at the broadcast line period
  task automatic test_workload();
    coef_t  coef [4];
    longint start;
    int     period = 2963;
    int     lines = 6;
    start_run(120000);
    style = STYLE_SCENE;
    content_seed = 5;
    phase_begin("workload");
    coef[0] = make_coef(3000, 64, 256, 1000, 1 << 12);
    coef[1] = make_coef(1000, 0, 0, 1000, 1 << 16);
    coef[2] = make_coef(-400, 0, 128, 1000, 1 << 15);
    coef[3] = make_coef(1500, -96, 0, 1200, 1 << 13);
    for (int l = 0; l < 4; l++) begin
      coef[l].c0 &= 'hffffff;
      coef[l].slope_x &= 'hffffff;
      coef[l].focus &= 'hffffff;
    end
    queue_packets(coef, 1920, lines);
    watch_beats = 1'b1;
    start = cycle + 100;
    queue_field(1920, lines, start, period);

    // pull focus for a second field after the minimum vertical blanking
    for (int l = 0; l < 4; l++) coef[l].focus = 2500;
    queue_packets(coef, 1920, lines, start + longint'(lines) * period);
    content_seed = 6;
    queue_field(1920, lines, start + longint'(lines + 2) * period, period);
    watch_beats = 1'b0;
    phase_end(0);
    $display("FIGURE line_cycles %0d", line_cycles_max);
    $display("FIGURE latency_clocks %0d", latency_max);
    $display("[%0d] latency %0d to %0d clocks, longest input hold %0d cycles", cycle, latency_min, latency_max,
             watch_wait_max);
    if (latency_min != 24 + REACH || latency_max != 24 + REACH)
      fail($sformatf("latency %0d to %0d clocks, not %0d on every line", latency_min, latency_max, 24 + REACH));
    if (line_cycles_max != 1920) fail($sformatf("a 1,920-pixel line took %0d cycles", line_cycles_max));
    if (watch_wait_max > 0) fail($sformatf("an input beat was held %0d cycles", watch_wait_max));
  endtask

  // Random traffic with valid stalls and layers out of step
  task automatic test_random(int seed);
    coef_t coef [4];
    int    width;
    int    lines;
    int    kind;
    int    skew [4];
    rng_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hd1342543de82ef95);
    void'(next_random());
    start_run(400000);
    phase_begin($sformatf("random seed %0d", seed));
    for (int field = 0; field < 14; field++) begin
      width = 2 * random_range(8, 32);
      lines = random_range(4, 12);
      style = (field % 5 == 4) ? STYLE_EXTREMES : STYLE_RANDOM;
      content_seed = seed * 100 + field;
      kind = random_range(0, 5);
      for (int l = 0; l < 4; l++) coef[l] = random_coef(kind == 5 ? random_range(0, 4) : kind);
      if (field % 4 == 3) for (int l = 1; l < 4; l++) coef[l] = coef[0];
      queue_packets(coef, width, lines);
      for (int l = 0; l < 4; l++) skew[l] = random_range(0, 24);
      set_stalls(random_range(0, 40), random_range(0, 40), random_range(0, 60), random_range(0, 20));
      if (field % 3 == 0) queue_field(width, lines, 0, 0, skew, random_range(2 * REACH, 40));
      else queue_field(width, lines, 0, 0, skew);
    end
    phase_end(0);
  endtask

  // Realignment at line ends and field starts
  task automatic test_realign();
    coef_t  coef [4];
    longint start;
    int     period;
    start_run(200000);
    style = STYLE_RAMP;
    content_seed = 21;
    coef[0] = make_coef(500, 0, 0, 500, 0);
    coef[1] = make_coef(300, 256, 0, 320, 1 << 14);
    coef[2] = make_coef(100, 0, 0, 90, 1 << 17);
    coef[3] = make_coef(-200, 0, 0, 0, 1 << 15);
    for (int l = 0; l < 4; l++) coef[l].c0 &= 'hffffff;
    for (int l = 0; l < 4; l++) coef[l].focus &= 'hffffff;

    phase_begin("clean field");
    queue_packets(coef, 32, 8);
    queue_field(32, 8);
    phase_end(0);

    phase_begin("dropped and extra beat on layer 2");
    faults.push_back('{layer: 2, line: 3, kind: SHORT_LINE, amount: 1});
    faults.push_back('{layer: 2, line: 5, kind: LONG_LINE, amount: 1});
    queue_field(32, 8);
    phase_end(1, 1'b1);

    phase_begin("back in step");
    content_seed = 22;
    queue_field(32, 8);
    phase_end(0);

    // a short line must raise o_err by itself, on every layer
    phase_begin("one short line on each layer");
    content_seed = 26;
    faults.push_back('{layer: 0, line: 1, kind: SHORT_LINE, amount: 3});
    faults.push_back('{layer: 1, line: 3, kind: SHORT_LINE, amount: 3});
    faults.push_back('{layer: 2, line: 5, kind: SHORT_LINE, amount: 3});
    faults.push_back('{layer: 3, line: 7, kind: SHORT_LINE, amount: 3});
    queue_field(32, 8);
    phase_end(1, 1'b1);

    phase_begin("lines 15 and 16 beats too long");
    content_seed = 29;
    faults.push_back('{layer: 1, line: 1, kind: LONG_LINE, amount: 15});
    faults.push_back('{layer: 2, line: 4, kind: LONG_LINE, amount: 16});
    queue_field(32, 8);
    phase_end(1, 1'b1);

    phase_begin("short line and long line");
    set_stalls(10, 0, 30, 0);
    faults.push_back('{layer: 1, line: 2, kind: SHORT_LINE, amount: 16});
    faults.push_back('{layer: 3, line: 2, kind: LONG_LINE, amount: 5});
    faults.push_back('{layer: 0, line: 6, kind: LONG_LINE, amount: 9});
    faults.push_back('{layer: 3, line: 4, kind: SHORT_LINE, amount: 31});
    queue_field(32, 8);
    phase_end(1, 1'b1);
    set_stalls(0, 0, 0, 0);

    // pace the lines so that a stretched line period would hold the next field
    phase_begin("lost line end");
    period = 32 + 2 * REACH + 20;
    start = cycle + 20;
    faults.push_back('{layer: 0, line: 2, kind: NO_EOL, amount: 0});
    faults.push_back('{layer: 3, line: 5, kind: LONG_LINE, amount: 20});
    queue_field(32, 8, start, period);
    content_seed = 23;
    watch_beats = 1'b1;
    queue_field(32, 8, start + 10 * period, period);
    watch_beats = 1'b0;
    phase_end(1, 1'b1);
    if (watch_wait_max > 2) fail($sformatf("the field after a lost line end was held %0d cycles", watch_wait_max));

    phase_begin("early field start");
    faults.push_back('{layer: 3, line: 5, kind: EARLY_SOF, amount: 0});
    queue_field(32, 8);
    content_seed = 24;
    queue_field(32, 8);
    phase_end(1, 1'b1);

    // send the stray lines at once, so that they meet the flush lines and must wait for them
    phase_begin("stray line after a field");
    for (int l = 0; l < 4; l++) faults.push_back('{layer: l, line: 0, kind: EXTRA_LINES, amount: 1});
    queue_field(32, 8);
    content_seed = 25;
    queue_field(32, 8);
    phase_end(1, 1'b1);
    for (int l = 0; l < 4; l++)
      if (watch_wait_layer[l] < 32)
        fail($sformatf("a stray beat of layer %0d after the last line was held only %0d cycles", l, watch_wait_layer[l]));

    // pace the lines so that the layers waiting at the lost field start catch up
    phase_begin("lost field start");
    start = cycle + 20;
    content_seed = 26;
    faults.push_back('{layer: 2, line: 0, kind: NO_SOF, amount: 0});
    queue_field(32, 8, start, period);
    content_seed = 27;
    queue_field(32, 8, start + 11 * period, period);
    phase_end(1, 1'b1);
    if (sb.fields_lost == 0) fail("the lost field start lost no field");

    phase_begin("in step again");
    content_seed = 28;
    queue_field(32, 8);
    phase_end(0);
  endtask

  // Joined fields against their sources

  // pixel x of line y of layer l in the source field queued with the given seed
  function automatic bit [29:0] source_pixel(int seed, int l, int x, int y);
    int saved;
    bit [29:0] value;
    saved = content_seed;
    content_seed = seed;
    value = content(l, x, y);
    content_seed = saved;
    return value;
  endfunction

  // Check line y of layer l in the k-th field kept in the phase: columns below pad_from hold source line
  // source_y from column shift on, the rest is padding. A source_y of -1 pads the whole line.
  function automatic void check_joined_line(int k, int l, int y, int seed, int source_y, int shift = 0,
                                            int pad_from = -1);
    joined_field field;
    bit [29:0] want;
    bit [29:0] got;
    int bad;
    if (k >= sb.kept.size()) return;
    field = sb.kept[k];
    if (pad_from < 0) pad_from = field.width;
    if (source_y < 0) pad_from = 0;
    bad = -1;
    for (int x = field.width - 1; x >= 0; x--) begin
      want = (x < pad_from) ? source_pixel(seed, l, x + shift, source_y) : PAD_PIXEL;
      got = field.raw[l][y * field.width + x];
      if (got != want) bad = x;
    end
    if (bad >= 0) begin
      if (source_y < 0)
        fail($sformatf("joined field %0d, layer %0d, line %0d is not padded at x %0d", k, l, y, bad));
      else
        fail($sformatf("joined field %0d, layer %0d, line %0d is not line %0d of source field %0d at x %0d",
                       k, l, y, source_y, seed, bad));
    end
  endfunction

  // check that every layer of the k-th kept field comes whole from the source field of one seed
  function automatic void check_joined_field(int k, int seed, int except = -1);
    if (k >= sb.kept.size()) return;
    for (int l = 0; l < 4; l++)
      if (l != except)
        for (int y = 0; y < sb.kept[k].lines; y++) check_joined_line(k, l, y, seed, y);
  endfunction

  // start counting what the phase joins and lets out
  int lost_mark;
  int out_mark;
  int pulse_mark;
  int fail_mark;

  function automatic void outcome_begin(int quiet_after);
    lost_mark = sb.fields_lost;
    out_mark = out_fields;
    pulse_mark = err_pulses;
    fail_mark = failures;
    sb.kept.delete();
    sb.keep_fields = 1'b1;
    quiet_pulses = 0;
    quiet_from = quiet_after < 0 ? -1 : sb.field_count + quiet_after;
  endfunction

  // Judge the outcome: fields lost, fields joined and sent, o_err pulses in the phase and none once the quiet
  // field has started. Where whole is set, each joined field must come from the source field of its seed on
  // every layer but except.
  function automatic void outcome_end(int lost, int seeds [$], int pulses_min, int pulses_max, int except = -1,
                                      bit whole = 1'b1);
    int pulses;
    pulses = err_pulses - pulse_mark;
    if (sb.fields_lost - lost_mark != lost)
      fail($sformatf("%0d fields lost, not %0d", sb.fields_lost - lost_mark, lost));
    if (sb.kept.size() != seeds.size())
      fail($sformatf("%0d fields joined, not %0d", sb.kept.size(), seeds.size()));
    if (out_fields - out_mark != seeds.size())
      fail($sformatf("%0d fields left the output, not %0d", out_fields - out_mark, seeds.size()));
    if (whole) foreach (seeds[k]) check_joined_field(k, seeds[k], except);
    if (quiet_from >= 0 && quiet_pulses > 0)
      fail($sformatf("o_err pulsed %0d times once the fields were back in step", quiet_pulses));
    if (pulses < pulses_min || pulses > pulses_max)
      fail($sformatf("o_err pulsed %0d times, not %0d to %0d", pulses, pulses_min, pulses_max));
    $display("[%0d] %s: %0d fields joined, %0d sent, %0d lost, %0d o_err pulses, %0d failures", cycle, phase_name,
             sb.kept.size(), out_fields - out_mark, sb.fields_lost - lost_mark, pulses, failures - fail_mark);
    sb.keep_fields = 1'b0;
    quiet_from = -1;
  endfunction

  // Lost field starts, stray field starts and lost line ends

  // Lose the field start of one layer in field 1 while every source offers a beat in every cycle that its ready
  // allows. The waiting layers then trail the lost layer by two lines, which must not lose the next field as
  // well.
  task automatic lost_start_offered(coef_t coef [4], int width, int layer, int seed);
    int seeds [$];
    phase_begin($sformatf("lost field start, sources always offering, W %0d", width));
    outcome_begin(2);
    for (int field = 0; field < 7; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 0, kind: NO_SOF, amount: 0});
      queue_field(width, 5);
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Reset in the cycle after layer 0's field start was taken while the others held valid low on theirs.
  // Layer 0 goes on with pixel 1, and the others present their field start offset cycles after ready rises.
  task automatic reset_after_start(coef_t coef [4], int width, int offset [3], int seed);
    int     position [4];
    int     remaining;
    int     seeds [$];
    longint rise;
    phase_begin($sformatf("reset after the field start of layer 0, W %0d, others %0d, %0d and %0d cycles late",
                          width, offset[0], offset[1], offset[2]));
    outcome_begin(2);
    content_seed = seed;
    queue_packets(coef, width, 5);
    queue_field(width, 5);
    seeds.push_back(seed);
    content_seed = seed + 1;
    queue_packets(coef, width, 5);
    for (int l = 0; l < 4; l++) position[l] = send_q[l].size();
    queue_field(width, 5);
    for (int l = 1; l < 4; l++) send_q[l][position[l]].not_before = 64'h7fffffffffff;
    for (int field = 2; field < 6; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      queue_field(width, 5);
      seeds.push_back(seed + field);
    end
    remaining = send_q[0].size() - position[0];

    // wait for the drive of layer 0's field start, then reset right after the edge that takes it
    do begin
      @(negedge clk_core);
      #(period_ns * 0.1 * 1ns);
    end while (!(send_q[0].size() == remaining && drive_valid[0] && ready_seen[0]));
    reset_pulse(2);

    // ready rises on the third edge after the release, which the bench sees two cycles later
    rise = cycle + 5;
    for (int l = 1; l < 4; l++) begin
      if (!(send_q[l][0].sof && !send_q[l][0].cfg)) fail($sformatf("layer %0d does not hold its field start", l));
      send_q[l][0].not_before = rise + offset[l - 1];
    end
    wait_cycles(24);
    for (int l = 1; l < 4; l++)
      if (sof_cycle[l] != rise + offset[l - 1])
        fail($sformatf("the field start of layer %0d was taken %0d cycles after ready rose", l, sof_cycle[l] - rise));
    phase_end(1);
    outcome_end(1, seeds, 1, 1);
  endtask

  // Give one layer an sof beat inside its field 1, on pixel W/2 of line 2. Its source did not start a field,
  // so field 2 joins the rest of that source field and field 3 is in step again. Where lost is given, that layer
  // then loses its field start in field 4, and where idle is given as well, the source of that layer sends its
  // field 4 H + 6 line periods late. Field 4 is then lost and the later fields are in step.
  task automatic sof_inside_source_field(coef_t coef [4], int width, int layer, int seed, int lost = -1,
                                         int idle = -1);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    if (lost < 0)
      phase_begin($sformatf("sof inside a source field on layer %0d, W %0d", layer, width));
    else if (idle < 0)
      phase_begin($sformatf("sof inside a source field on layer %0d, then lost field start on layer %0d, W %0d",
                            layer, lost, width));
    else
      phase_begin($sformatf({"sof inside a source field on layer %0d, then lost field start while layer %0d is idle,",
                             " W %0d"}, layer, idle, width));
    outcome_begin(lost < 0 ? 4 : 5);
    start = cycle + 20;
    for (int field = 0; field < (lost < 0 ? 5 : 7); field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 2, kind: MID_SOF, amount: width / 2});
      if (field == 4 && lost >= 0) faults.push_back('{layer: lost, line: 0, kind: NO_SOF, amount: 0});
      if (field == 4 && idle >= 0) late[idle] = 11 * period;
      queue_field(width, 5, start + longint'(field) * 9 * period, period, '{0, 0, 0, 0}, 0, late);
      if (!(field == 4 && lost >= 0)) seeds.push_back(seed + field);
    end
    phase_end(1);

    // padded from the stray sof on, then the rest of the source field and padding from its next sof
    for (int y = 0; y < 5; y++) begin
      check_joined_line(0, layer, y, seed, y);
      check_joined_line(1, layer, y, seed + 1, y < 3 ? y : -1, 0, y == 2 ? width / 2 : -1);
      for (int k = 3; k < seeds.size(); k++) check_joined_line(k, layer, y, seeds[k], y);
    end
    check_joined_line(2, layer, 0, seed + 1, 2, width / 2, width / 2);
    check_joined_line(2, layer, 1, seed + 1, 3);
    check_joined_line(2, layer, 2, seed + 1, 4);
    check_joined_line(2, layer, 3, seed + 1, -1);
    check_joined_line(2, layer, 4, seed + 1, -1);
    if (lost < 0) outcome_end(0, seeds, 4, 4, layer);
    else outcome_end(1, seeds, 6, 6, layer);
  endtask

  // Lose the field start of one layer while another layer's source sends its field 1 H + 6 line periods late.
  task automatic lost_start_idle_layer(coef_t coef [4], int width, int lost, int idle_layer, int seed);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("lost field start on layer %0d while layer %0d is idle, W %0d", lost, idle_layer, width));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 5);
      if (field == 1) begin
        faults.push_back('{layer: lost, line: 0, kind: NO_SOF, amount: 0});
        late[idle_layer] = 11 * period;
      end
      queue_field(width, 5, start + longint'(field) * 9 * period, period, '{0, 0, 0, 0}, 0, late);
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Lines 17 and W - 1 beats too long at W 40, and a lost line end at W 16, each in line 2 of one layer. Line 3
  // of that layer is padded and lines 4 to 7 come from its source lines 4 to 7.
  task automatic lost_line_end_realign(coef_t coef [4], int width, int seed);
    int seeds [$];
    int layer [2];
    int extra [2];
    layer = (width == 16) ? '{0, 1} : '{1, 2};
    extra = '{17, width - 1};
    if (width == 16) phase_begin("lost line end at W 16");
    else phase_begin($sformatf("lines 17 and %0d beats too long, W %0d", width - 1, width));
    outcome_begin(-1);
    for (int field = 0; field < 4; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 8);
      if (field % 2 == 0 && width == 16)
        faults.push_back('{layer: layer[field / 2], line: 2, kind: NO_EOL, amount: 0});
      else if (field % 2 == 0)
        faults.push_back('{layer: layer[field / 2], line: 2, kind: LONG_LINE, amount: extra[field / 2]});
      queue_field(width, 8);
      seeds.push_back(seed + field);
    end
    phase_end(1, 1'b1);
    for (int field = 0; field < 4; field++) begin
      for (int l = 0; l < 4; l++) begin
        for (int y = 0; y < 8; y++) begin
          if (field % 2 == 0 && l == layer[field / 2] && y == 3)
            check_joined_line(field, l, y, seed + field, -1);
          else
            check_joined_line(field, l, y, seed + field, y);
        end
      end
    end
    outcome_end(0, seeds, 2, 2, -1, 1'b0);
  endtask

  // Send four fields one line short on one layer, then a whole one. Each sof beat of that layer comes in line H - 1
  // and is held for the next field, because the lines of two fields add up to more than H. The layer's last line is
  // padded in the first four fields.
  task automatic short_source_fields(coef_t coef [4], int width, int layer, int seed);
    int seeds [$];
    phase_begin($sformatf("source fields one line short on layer %0d, W %0d", layer, width));
    outcome_begin(-1);
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      if (field < 4) faults.push_back('{layer: layer, line: 4, kind: EARLY_SOF, amount: 0});
      queue_field(width, 5);
      seeds.push_back(seed + field);
    end
    phase_end(1, 1'b1);
    foreach (seeds[field])
      for (int y = 0; y < 5; y++) check_joined_line(field, layer, y, seeds[field], (field < 4 && y == 4) ? -1 : y);
    outcome_end(0, seeds, 4, 4, layer);
  endtask

  // Pace the lines so that the next line cannot start yet when a layer drops the 16th beat of its long line 2.
  // The drop must then go on through the next line while nothing fires. In field k layer k sends that line, 17 beats
  // too long in even fields and W - 1 in odd ones.
  task automatic lost_line_end_paced(coef_t coef [4], int width, int seed);
    longint start;
    int     period;
    int     seeds [$];
    period = width + 40;
    phase_begin($sformatf("lines 17 and %0d beats too long on each layer, paced, W %0d", width - 1, width));
    outcome_begin(-1);
    start = cycle + 20;
    for (int field = 0; field < 4; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 8);
      faults.push_back('{layer: field, line: 2, kind: LONG_LINE, amount: field % 2 == 0 ? 17 : width - 1});
      queue_field(width, 8, start + longint'(field) * 11 * period, period);
      seeds.push_back(seed + field);
    end
    phase_end(1, 1'b1);
    foreach (seeds[field]) begin
      check_joined_field(field, seeds[field], field);
      for (int y = 0; y < 8; y++) check_joined_line(field, field, y, seeds[field], y == 3 ? -1 : y);
    end
    outcome_end(0, seeds, 4, 4, -1, 1'b0);
  endtask

  // After a reset, the idle layer and the layer after it hold their sof beat of field 1 at once, while the other
  // two first send the last three lines of a cut field. Field 1 is lost when those two pass two line ends, and
  // again when the layer ahead, allowed one line end, passes three more while they wait at their own sof beat. The
  // idle layer sends the rest of its line 0 only after the second loss. It dropped its sof beat of field 1 at the
  // first loss, so it must hold its next one and not skip it.
  task automatic skewed_start_idle_layer(coef_t coef [4], int width, int idle_layer, int seed);
    longint start;
    int     period;
    int     ahead;
    int     position;
    int     late [4];
    int     seeds [$];
    ahead = (idle_layer + 1) % 4;
    period = width + 2 * REACH + 40;
    phase_begin($sformatf("skewed field starts after a reset, layer %0d idle after its field start, W %0d",
                          idle_layer, width));
    outcome_begin(1);
    start = cycle + 10;
    content_seed = seed;

    // queue the last three lines of the cut field on the layers behind
    for (int l = 0; l < 4; l++) begin
      late[l] = 0;
      if (l != idle_layer && l != ahead) begin
        late[l] = 3 * period;
        for (int beat = 0; beat < 3 * width; beat++)
          queue_beat(l, 0, 0, beat % width == width - 1, content(l, beat % width, beat / width + 3),
                     beat % width == 0 ? start + (beat / width) * period : 0);
      end
    end

    // hold back the rest of line 0 of field 1 on the idle layer
    for (int field = 0; field < 3; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 6);
      position = send_q[idle_layer].size();
      queue_field(width, 6, start + longint'(field) * 10 * period, period, '{0, 0, 0, 0}, 0, late);
      if (field == 0) send_q[idle_layer][position + 1].not_before = start + 6 * period;
      else seeds.push_back(seed + field);
      late = '{0, 0, 0, 0};
    end
    phase_end(1);
    outcome_end(2, seeds, 2, 2);
  endtask

  function automatic void realign_coef(output coef_t coef [4]);
    coef[0] = make_coef(500, 0, 0, 500, 0);
    coef[1] = make_coef(300, 256, 0, 320, 1 << 14);
    coef[2] = make_coef(100, 0, 0, 90, 1 << 17);
    coef[3] = make_coef(-200 & 'hffffff, 0, 0, 0, 1 << 15);
  endfunction

  // Reset, empty the sources and restart the progress watch, so that a case that fails leaves nothing to the next.
  task automatic restart();
    reset_pulse(2);
    clear_sources();
    activity = cycle;
  endtask

  typedef struct {
    int layer;
    int lost;
    int idle;
    int seed;
  } stray_case_t;

  // Each case starts from a reset, so that no layer carries state from the one before. Each case task is called
  // from one place, so that the simulator inlines it once.
  task automatic test_realign_lost();
    coef_t       coef [4];
    stray_case_t stray [$];
    stray_case_t idle [$];
    int          layers [$];
    stray = '{'{1, -1, -1, 140}, '{1, 1, -1, 160}, '{1, 3, 1, 170},
              '{0, -1, -1, 200}, '{2, -1, -1, 220}, '{3, -1, -1, 230}};
    idle = '{'{-1, 3, 1, 150}, '{-1, 2, 0, 240}, '{-1, 0, 2, 260}, '{-1, 1, 3, 270}};
    layers = '{0, 1, 2, 3};
    start_run(400000);
    style = STYLE_RANDOM;
    realign_coef(coef);
    lost_start_offered(coef, 16, 2, 100);
    restart();
    lost_start_offered(coef, 34, 0, 110);
    restart();
    reset_after_start(coef, 16, '{0, 5, 11}, 120);
    restart();
    reset_after_start(coef, 34, '{11, 0, 6}, 130);

    // stray sof on each layer, and on layer 1 with a lost field start after it
    foreach (stray[n]) begin
      restart();
      sof_inside_source_field(coef, 24, stray[n].layer, stray[n].seed, stray[n].lost, stray[n].idle);
    end

    // lost field start while each layer in turn is idle
    foreach (idle[n]) begin
      restart();
      lost_start_idle_layer(coef, 24, idle[n].lost, idle[n].idle, idle[n].seed);
    end
    restart();
    lost_line_end_realign(coef, 40, 180);
    restart();
    lost_line_end_realign(coef, 16, 190);
    foreach (layers[n]) begin
      restart();
      short_source_fields(coef, 24, layers[n], 280 + 10 * n);
    end
    restart();
    lost_line_end_paced(coef, 40, 320);
    foreach (layers[n]) begin
      restart();
      skewed_start_idle_layer(coef, 32, layers[n], 330 + 10 * n);
    end
  endtask

  // Field phases with ordinary timing: a line period of W + 15 cycles and four line periods of vertical blanking

  // A stray sof on pixel W/2 of line 0 of field 1 on one layer. Field 2 joins the rest of that source field, which
  // ends with field 2, so the layer's next sof comes in seek; it starts the source field that belongs to field 2,
  // which the layer drops, and fields 3 and 4 are in step.
  task automatic stray_sof_line0(coef_t coef [4], int width, int layer, int seed);
    longint start;
    int     period;
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("sof on pixel W/2 of line 0 inside a source field on layer %0d, W %0d", layer, width));
    outcome_begin(4);
    start = cycle + 20;
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 0, kind: MID_SOF, amount: width / 2});
      queue_field(width, 5, start + longint'(field) * 9 * period, period);
      seeds.push_back(seed + field);
    end
    phase_end(1);
    for (int y = 0; y < 5; y++) begin
      check_joined_line(0, layer, y, seed, y);
      check_joined_line(1, layer, y, seed + 1, y == 0 ? 0 : -1, 0, y == 0 ? width / 2 : -1);
      if (y > 0) check_joined_line(2, layer, y, seed + 1, y);
      check_joined_line(3, layer, y, seed + 3, y);
      check_joined_line(4, layer, y, seed + 4, y);
    end
    check_joined_line(2, layer, 0, seed + 1, 0, width / 2, width / 2);
    outcome_end(0, seeds, 3, 3, layer);
  endtask

  // Reset in the cycle after layers 0 and 3 had the sof beat of field 1 taken while layers 1 and 2 held valid low on
  // theirs. Layer 0 goes on with pixel 1 at once, layer 3 three line periods later, and layers 1 and 2 present their
  // sof beat offset cycles after ready rises. Field 1 is lost and fields 2 to 5 are in step.
  task automatic reset_two_started(coef_t coef [4], int width, int offset [2], int seed);
    longint start;
    longint rise;
    int     period;
    int     position [4];
    int     first [4];
    int     remaining [4];
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("reset after the field start of layers 0 and 3, layer 3 three lines idle, W %0d", width));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      for (int l = 0; l < 4; l++) position[l] = send_q[l].size();
      queue_field(width, 5, start + longint'(field) * 9 * period, period);
      if (field == 1) begin
        for (int l = 1; l < 3; l++) send_q[l][position[l]].not_before = 64'h7fffffffffff;
        first = position;
      end
      if (field != 1) seeds.push_back(seed + field);
    end
    for (int l = 0; l < 4; l++) remaining[l] = send_q[l].size() - first[l];

    // wait for the drive of the sof beats of layers 0 and 3, then reset right after the edge that takes them
    do begin
      @(negedge clk_core);
      #(period_ns * 0.1 * 1ns);
    end while (!(send_q[0].size() == remaining[0] && drive_valid[0] && ready_seen[0]
                 && send_q[3].size() == remaining[3] && drive_valid[3] && ready_seen[3]));
    reset_pulse(2);

    // the source of layer 3 withdraws pixel 1 while its ready is low after the reset, and offers it again later
    rise = cycle + 5;
    drive_valid[3] = 1'b0;
    layer_valid[3] = 1'b0;
    head_wait[3] = 0;
    send_q[3][0].not_before = rise + 3 * period;
    if (send_q[3][0].sof || send_q[3][0].cfg) fail("layer 3 does not go on with pixel 1");
    for (int l = 1; l < 3; l++) begin
      if (!(send_q[l][0].sof && !send_q[l][0].cfg)) fail($sformatf("layer %0d does not hold its field start", l));
      send_q[l][0].not_before = rise + offset[l - 1];
    end
    wait_cycles(24);
    for (int l = 1; l < 3; l++)
      if (sof_cycle[l] != rise + offset[l - 1])
        fail($sformatf("the field start of layer %0d was taken %0d cycles after ready rose", l, sof_cycle[l] - rise));
    phase_end(1);
    outcome_end(1, seeds, 1, 1);
  endtask

  // Layer a has no sof on field 1, and the source of layer b sends three stray pixel beats where field 1 should
  // start, then field 1 itself H + 6 line periods late, or at once where on_time is set, so that layer b holds its
  // sof beat a line ahead of the others when field 1 is lost. Field 1 is lost and fields 2 to 4 are in step.
  task automatic lost_start_stray_beats(coef_t coef [4], int width, int a, int b, bit on_time, int seed);
    longint start;
    longint when;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("lost field start on layer %0d, three stray beats on layer %0d%s, W %0d", a, b,
                          on_time ? " and its field start at once" : "", width));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 5);
      when = start + longint'(field) * 9 * period;
      if (field == 1) begin
        faults.push_back('{layer: a, line: 0, kind: NO_SOF, amount: 0});
        for (int x = 0; x < 3; x++) queue_beat(b, 0, 0, 0, content(b, x, 0), x == 0 ? when : 0);
        late[b] = on_time ? 0 : 11 * period;
      end
      queue_field(width, 5, when, period, '{0, 0, 0, 0}, 0, late);
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Seven fields from sources that are always ready and have no blanking of their own. Layer a has no sof on field
  // 1 and offers a beat in every cycle, while the other three withhold valid in pct percent of the cycles. Field 1
  // is lost and fields 2 to 6 are in step, whatever the speeds.
  task automatic lost_start_speeds(coef_t coef [4], int width, int a, int pct, int seed);
    int seeds [$];
    phase_begin($sformatf("lost field start on layer %0d, the others withhold valid in %0d%% of cycles, W %0d", a,
                          pct, width));
    outcome_begin(2);
    for (int l = 0; l < 4; l++) stall_pct[l] = (l == a) ? 0 : pct;
    for (int field = 0; field < 7; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: a, line: 0, kind: NO_SOF, amount: 0});
      queue_field(width, 5);
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    set_stalls(0, 0, 0, 0);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Seven fields of H 8 from sources that are always ready; a reset falls after pixel 2 of field 2 was taken, and
  // from its release the source of one layer withholds valid in 20% of the cycles. The reset cuts field 2, and
  // fields 3 to 6 are in step.
  task automatic reset_slow_layer(coef_t coef [4], int width, int slow, int seed);
    int position;
    int seeds [$];
    phase_begin($sformatf("reset in field 2, then layer %0d withholds valid in 20%% of cycles, W %0d", slow, width));
    outcome_begin(2);
    for (int field = 0; field < 7; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 8);
      if (field == 2) position = send_q[0].size();
      queue_field(width, 8);
      if (field != 2) seeds.push_back(seed + field);
    end
    position = send_q[0].size() - position - 3;

    // wait for the drive of pixel 2 of field 2 on layer 0, then reset right after the edge that takes it
    do begin
      @(negedge clk_core);
      #(period_ns * 0.1 * 1ns);
    end while (!(send_q[0].size() == position && drive_valid[0] && ready_seen[0]));
    reset_pulse(2);
    stall_pct[slow] = 20;
    phase_end(-1);
    set_stalls(0, 0, 0, 0);
    outcome_end(0, seeds, 0, 0);
  endtask

  // One layer's source ends field 1 after two lines and starts its field 2 at once, and does the same in field 2.
  // Where all is given, all four sources then end field 2 after three lines instead. Every field from field 2 on is
  // in step.
  task automatic early_starts(coef_t coef [4], int width, int layer, bit all, int seed);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    int     cut;
    period = width + 15;
    if (all) phase_begin($sformatf("field 1 of layer %0d ends at line 2, field 2 of all at line 3, W %0d", layer,
                                   width));
    else phase_begin($sformatf("fields 1 and 2 of layer %0d end at line 2, W %0d", layer, width));

    // the model starts the next field as soon as all four pad, before the block pulses for the last sof beats
    outcome_begin(all ? 5 : 4);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 6);
      if (field == 2) late[layer] = -8 * period;
      if (field == 3 && !all) late[layer] = -16 * period;
      if (field == 3 && all) late = '{-7 * period, -7 * period, -7 * period, -7 * period};
      if (field == 3 && all) late[layer] = -15 * period;
      if (field == 1) faults.push_back('{layer: layer, line: 2, kind: EARLY_SOF, amount: 0});
      if (field == 2 && !all) faults.push_back('{layer: layer, line: 2, kind: EARLY_SOF, amount: 0});
      if (field == 2 && all) for (int l = 0; l < 4; l++) faults.push_back('{layer: l, line: 3, kind: EARLY_SOF, amount: 0});
      queue_field(width, 6, start + longint'(field) * 10 * period, period, '{0, 0, 0, 0}, 0, late);
      seeds.push_back(seed + field);
    end
    phase_end(1);
    for (int y = 0; y < 6; y++) begin
      check_joined_line(1, layer, y, seed + 1, y < 2 ? y : -1);
      for (int l = 0; l < 4; l++) begin
        cut = (l == layer && !all) ? 2 : all ? 3 : 6;
        if (l == layer || all) check_joined_line(2, l, y, seed + 2, y < cut ? y : -1);
        check_joined_line(3, l, y, seed + 3, y);
      end
    end
    if (all) begin
      check_joined_field(0, seed);
      check_joined_field(1, seed + 1, layer);
      for (int k = 3; k < 6; k++) check_joined_field(k, seed + k);
    end
    outcome_end(0, seeds, 2, all ? 3 : 2, all ? -1 : layer, !all);
  endtask

  // Cut source fields and late field starts

  // One layer's source ends field 1 after p pixels of line 0, with no line end, and starts field 2 at once, so
  // that pixel p of line 0 carries field 2's sof. The layer is padded from (p, 0) in field 1, and every field from
  // field 2 on is in step.
  task automatic cut_in_line0(coef_t coef [4], int width, int layer, int p, int seed);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("field 1 of layer %0d ends after %0d pixels of line 0, W %0d", layer, p, width));
    outcome_begin(3);
    start = cycle + 20;
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 0, kind: EARLY_SOF, amount: p});
      if (field == 2) late[layer] = -9 * period;
      queue_field(width, 5, start + longint'(field) * 9 * period, period, '{0, 0, 0, 0}, 0, late);
      seeds.push_back(seed + field);
    end
    phase_end(1);
    for (int y = 0; y < 5; y++) begin
      check_joined_line(0, layer, y, seed, y);
      check_joined_line(1, layer, y, seed + 1, y == 0 ? 0 : -1, 0, y == 0 ? p : -1);
      for (int k = 2; k < 5; k++) check_joined_line(k, layer, y, seed + k, y);
    end
    outcome_end(0, seeds, 1, 1, layer);
  endtask

  // One layer's source ends field 1 after two lines and p pixels of line 2, and field 2 after three lines and q
  // pixels of line 3, each time with no line end and the next field's sof at once. The lines before the two sof
  // beats add up to H, but neither is a stray: every field from field 2 on is in step.
  task automatic cut_twice(coef_t coef [4], int width, int layer, int p, int q, int seed);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("fields 1 and 2 of layer %0d end on pixels %0d and %0d of lines 2 and 3, W %0d", layer, p,
                          q, width));
    outcome_begin(4);
    start = cycle + 20;
    for (int field = 0; field < 5; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 2, kind: EARLY_SOF, amount: p});
      if (field == 2) faults.push_back('{layer: layer, line: 3, kind: EARLY_SOF, amount: q});
      if (field == 2 || field == 3) late[layer] = -9 * period * field;
      queue_field(width, 5, start + longint'(field) * 9 * period, period, '{0, 0, 0, 0}, 0, late);
      seeds.push_back(seed + field);
    end
    phase_end(1);
    for (int y = 0; y < 5; y++) begin
      check_joined_line(0, layer, y, seed, y);
      check_joined_line(1, layer, y, seed + 1, y < 3 ? y : -1, 0, y == 2 ? p : -1);
      check_joined_line(2, layer, y, seed + 2, y < 4 ? y : -1, 0, y == 3 ? q : -1);
      for (int k = 3; k < 5; k++) check_joined_line(k, layer, y, seed + k, y);
    end
    outcome_end(0, seeds, 2, 2, layer);
  endtask

  // Six fields of H lines. One layer's field 1 has k whole lines more, each with its line end, which puts its
  // field 2 sof k lines after the lost field's start. Field 2 is lost (and pulses once more for that far sof beat,
  // as a second loss), and fields 3 to 5 are in step.
  task automatic extra_lines_late(coef_t coef [4], int width, int layer, int lines, int k, int seed);
    longint start;
    int     period;
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("field 1 of layer %0d has %0d lines more than H %0d, W %0d", layer, k, lines, width));
    outcome_begin(3);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, lines);
      if (field == 1) faults.push_back('{layer: layer, line: 0, kind: EXTRA_LINES, amount: k});
      queue_field(width, lines, start + longint'(field) * (lines + 4) * period, period);
      if (field != 2) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(2, seeds, 3, 3);
  endtask

  // Seven fields of H 5. One layer's source ends field 1 after two lines and waits for the usual start of field 2.
  // A reset falls while the join waits for that layer in line 2, and after the release that layer presents field
  // 2's sof at once while the others begin lines 2 to 4 of field 1 in seek. Field 2 is lost (and pulses once more
  // for the others' sof beats, three lines after its start), and fields 3 to 6 are in step.
  task automatic reset_cut_layer(coef_t coef [4], int width, int layer, int seed);
    longint start;
    int     period;
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("field 1 of layer %0d ends after two lines, reset in line 2, W %0d", layer, width));
    outcome_begin(3);
    start = cycle + 20;
    for (int field = 0; field < 7; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, 5);
      if (field == 1) faults.push_back('{layer: layer, line: 2, kind: EARLY_SOF, amount: 0});
      queue_field(width, 5, start + longint'(field) * 9 * period, period);
      if (field > 2 || field == 0) seeds.push_back(seed + field);
    end
    wait_cycles(int'(start + 11 * period + width / 2 - cycle));
    if (!(send_q[layer][0].sof && !send_q[layer][0].cfg))
      fail($sformatf("layer %0d does not wait at its field 2 start", layer));
    reset_pulse(2);
    send_q[layer][0].not_before = cycle + 1;
    phase_end(-1);
    outcome_end(2, seeds, 2, 2);
  endtask

  // Six fields at the usual timing, H 5 in fields 0 and 1 and taller from field 2 on. One layer sends field 1 with
  // no sof, so that its next sof comes exactly field 1's H lines after the lost field's start. Field 1 is lost,
  // and every field from field 2 on is in step.
  task automatic lost_start_taller(coef_t coef [4], int width, int layer, int taller, int seed);
    longint start;
    int     period;
    int     lines;
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("field 1 of layer %0d has no sof, H 5 then %0d, W %0d", layer, taller, width));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      lines = 5;
      if (field > 1) lines = taller;
      queue_packets(coef, width, lines);
      if (field == 1) faults.push_back('{layer: layer, line: 0, kind: NO_SOF, amount: 0});
      queue_field(width, lines, start, period);
      start += longint'(lines + 4) * period;
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Reset in the cycle after layer 0's field 1 start was taken while the others held valid low on theirs, with
  // H 5 in fields 0 and 1 and taller from field 2 on, at a line period of W + 5. Layer 0 goes on with pixel 1,
  // and the others present their field start offset cycles after ready rises. Field 1 is lost, and every field
  // from field 2 on is in step.
  task automatic reset_taller(coef_t coef [4], int width, int offset [3], int taller, int seed);
    longint start;
    longint rise;
    int     period;
    int     lines;
    int     position [4];
    int     remaining;
    int     seeds [$];
    period = width + 5;
    phase_begin($sformatf("reset after the field start of layer 0, H 5 then %0d, W %0d, others %0d, %0d and %0d late",
                          taller, width, offset[0], offset[1], offset[2]));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      lines = 5;
      if (field > 1) lines = taller;
      queue_packets(coef, width, lines);
      for (int l = 0; l < 4; l++) position[l] = send_q[l].size();
      queue_field(width, lines, start, period);
      if (field == 1) begin
        for (int l = 1; l < 4; l++) send_q[l][position[l]].not_before = 64'h7fffffffffff;
        remaining = position[0];
      end
      start += longint'(lines + 4) * period;
      if (field != 1) seeds.push_back(seed + field);
    end
    remaining = send_q[0].size() - remaining;

    // wait for the drive of layer 0's field start, then reset right after the edge that takes it
    do begin
      @(negedge clk_core);
      #(period_ns * 0.1 * 1ns);
    end while (!(send_q[0].size() == remaining && drive_valid[0] && ready_seen[0]));
    reset_pulse(2);

    // ready rises on the third edge after the release, which the bench sees two cycles later
    rise = cycle + 5;
    for (int l = 1; l < 4; l++) begin
      if (!(send_q[l][0].sof && !send_q[l][0].cfg)) fail($sformatf("layer %0d does not hold its field start", l));
      send_q[l][0].not_before = rise + offset[l - 1];
    end
    wait_cycles(24);
    for (int l = 1; l < 4; l++)
      if (sof_cycle[l] != rise + offset[l - 1])
        fail($sformatf("the field start of layer %0d was taken %0d cycles after ready rose", l, sof_cycle[l] - rise));
    phase_end(1);
    outcome_end(1, seeds, 1, 1);
  endtask

  // Six fields of H lines at a line period of W + 15. Layer a sends field 1 with no sof. After its packet of field
  // 2, the source of layer b sends some pixel beats with no sof in consecutive cycles, and its field 2 follows
  // them at once, that many cycles late. Layer b is passed and discards them after the lost field's last line.
  // Without eol they begin one more line there but end none; where eol is set the last of them carries lN_eol, a
  // short stray line that ends one line past the lost field. Field 1 is lost, and every field from field 2 on is
  // in step.
  task automatic lost_start_stray_next(coef_t coef [4], int width, int lines, int a, int b, int strays, int seed,
                                       bit eol = 1'b0);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    string  ending;
    period = width + 15;
    ending = "";
    if (eol) ending = " ending with eol";
    phase_begin($sformatf("field 1 of layer %0d has no sof, %0d stray beats%s on layer %0d before field 2, W %0d, H %0d",
                          a, strays, ending, b, width, lines));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, lines);
      if (field == 1) faults.push_back('{layer: a, line: 0, kind: NO_SOF, amount: 0});
      if (field == 2) begin
        for (int x = 0; x < strays; x++)
          queue_beat(b, 0, 0, eol && x == strays - 1, content(b, x, 0), x == 0 ? start : 0);
        late[b] = strays;
      end
      queue_field(width, lines, start, period, '{0, 0, 0, 0}, 0, late);
      start += longint'(lines + 4) * period;
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Six fields of H lines at a line period of W + 15. Layer a sends field 1 with no sof, and the source of layer b
  // sends k whole lines more at the end of field 1, each with lN_eol, in the blanking before field 2. Layer b is
  // passed and ends k lines past the lost field. Field 1 is lost, and every field from field 2 on is in step.
  task automatic lost_start_lines_next(coef_t coef [4], int width, int lines, int a, int b, int k, int seed);
    longint start;
    int     period;
    int     seeds [$];
    period = width + 15;
    phase_begin($sformatf("field 1 of layer %0d has no sof, layer %0d sends %0d lines more, W %0d, H %0d",
                          a, b, k, width, lines));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      queue_packets(coef, width, lines);
      if (field == 1) begin
        faults.push_back('{layer: a, line: 0, kind: NO_SOF, amount: 0});
        faults.push_back('{layer: b, line: 0, kind: EXTRA_LINES, amount: k});
      end
      queue_field(width, lines, start, period);
      start += longint'(lines + 4) * period;
      if (field != 1) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(1, seeds, 2, 2);
  endtask

  // Reset in the cycle after layer 0's field 1 start was taken while the others held valid low on theirs, six
  // fields of H lines at a line period of W + 5. Layer 0 goes on with pixel 1, and the others present their field
  // start offset cycles after ready rises. After its packet of field 2, the source of layer b sends some pixel beats
  // with no sof in consecutive cycles, the last with lN_eol where eol is set, and its field 2 at once after them.
  // Field 1 is lost, and every field from field 2 on is in step.
  task automatic reset_stray_next(coef_t coef [4], int width, int lines, int offset [3], int b, int strays,
                                  int seed, bit eol = 1'b0);
    longint start;
    longint rise;
    int     period;
    int     late [4];
    int     position [4];
    int     remaining;
    int     seeds [$];
    string  ending;
    period = width + 5;
    ending = "";
    if (eol) ending = " ending with eol";
    phase_begin($sformatf("reset after the field start of layer 0, %0d stray beats%s on layer %0d before field 2, W %0d, H %0d, others %0d, %0d and %0d late",
                          strays, ending, b, width, lines, offset[0], offset[1], offset[2]));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, lines);
      for (int l = 0; l < 4; l++) position[l] = send_q[l].size();
      if (field == 2) begin
        for (int x = 0; x < strays; x++)
          queue_beat(b, 0, 0, eol && x == strays - 1, content(b, x, 0), x == 0 ? start : 0);
        late[b] = strays;
      end
      queue_field(width, lines, start, period, '{0, 0, 0, 0}, 0, late);
      if (field == 1) begin
        for (int l = 1; l < 4; l++) send_q[l][position[l]].not_before = 64'h7fffffffffff;
        remaining = position[0];
      end
      start += longint'(lines + 4) * period;
      if (field != 1) seeds.push_back(seed + field);
    end
    remaining = send_q[0].size() - remaining;

    // wait for the drive of layer 0's field start, then reset right after the edge that takes it
    do begin
      @(negedge clk_core);
      #(period_ns * 0.1 * 1ns);
    end while (!(send_q[0].size() == remaining && drive_valid[0] && ready_seen[0]));
    reset_pulse(2);

    // ready rises on the third edge after the release, which the bench sees two cycles later
    rise = cycle + 5;
    for (int l = 1; l < 4; l++) begin
      if (!(send_q[l][0].sof && !send_q[l][0].cfg)) fail($sformatf("layer %0d does not hold its field start", l));
      send_q[l][0].not_before = rise + offset[l - 1];
    end
    wait_cycles(24);
    for (int l = 1; l < 4; l++)
      if (sof_cycle[l] != rise + offset[l - 1])
        fail($sformatf("the field start of layer %0d was taken %0d cycles after ready rose", l, sof_cycle[l] - rise));
    phase_end(1);
    outcome_end(1, seeds, 1, 1);
  endtask

  // Six fields of H lines at the usual timing. Layer a sends field 1 with no sof. Layer b either sends lines 1 and
  // 3 of field 1 with no line end, or ends field 1 after two lines and starts field 2 at once. Either way b holds
  // its field 2 sof two or more lines after the others have begun theirs, and loses field 2 as well. Fields 1 and
  // 2 are lost, and every field from field 3 on is in step.
  task automatic second_loss(coef_t coef [4], int width, int a, int b, int lines, bit cut, int seed);
    longint start;
    int     period;
    int     late [4];
    int     seeds [$];
    period = width + 15;
    if (cut)
      phase_begin($sformatf("field 1 of layer %0d has no sof, layer %0d ends it after two lines, H %0d, W %0d", a, b,
                            lines, width));
    else
      phase_begin($sformatf("field 1 of layer %0d has no sof, layer %0d has no eol on lines 1 and 3, H %0d, W %0d",
                            a, b, lines, width));
    outcome_begin(2);
    start = cycle + 20;
    for (int field = 0; field < 6; field++) begin
      content_seed = seed + field;
      late = '{0, 0, 0, 0};
      queue_packets(coef, width, lines);
      if (field == 1) begin
        faults.push_back('{layer: a, line: 0, kind: NO_SOF, amount: 0});
        if (cut) begin
          faults.push_back('{layer: b, line: 2, kind: EARLY_SOF, amount: 0});
        end else begin
          faults.push_back('{layer: b, line: 1, kind: NO_EOL, amount: 0});
          faults.push_back('{layer: b, line: 3, kind: NO_EOL, amount: 0});
        end
      end
      if (field == 2 && cut) late[b] = -(lines + 2) * period;
      queue_field(width, lines, start + longint'(field) * (lines + 4) * period, period, '{0, 0, 0, 0}, 0, late);
      if (field == 0 || field > 2) seeds.push_back(seed + field);
    end
    phase_end(1);
    outcome_end(3, seeds, 4, 4);
  endtask

  typedef struct {
    int width;
    int a;
    int b;
    int c;
    int seed;
  } field_case_t;

  // Each case starts from a reset. Each case task is called from one place, so that the simulator inlines it once.
  task automatic test_realign_fields();
    coef_t       coef [4];
    field_case_t stray [$];
    field_case_t reset_two [$];
    field_case_t stray_beats [$];
    field_case_t speeds [$];
    field_case_t slow [$];
    field_case_t early [$];
    int          offset [2];
    stray = '{'{24, 1, 0, 0, 400}, '{16, 3, 0, 0, 410}, '{34, 0, 0, 0, 420}, '{24, 2, 0, 0, 425}};
    reset_two = '{'{16, 0, 11, 0, 430}, '{34, 7, 3, 0, 440}};
    stray_beats = '{'{24, 0, 2, 0, 450}, '{16, 3, 1, 0, 460}, '{24, 1, 3, 1, 465}, '{16, 2, 0, 1, 467}};
    speeds = '{'{16, 2, 50, 0, 470}, '{34, 0, 20, 0, 480}, '{24, 3, 5, 0, 490}};
    slow = '{'{16, 1, 0, 0, 500}, '{34, 2, 0, 0, 510}};
    early = '{'{24, 2, 0, 0, 520}, '{16, 0, 1, 0, 530}};
    start_run(400000);
    style = STYLE_RANDOM;
    realign_coef(coef);
    foreach (stray[n]) begin
      if (n > 0) restart();
      stray_sof_line0(coef, stray[n].width, stray[n].a, stray[n].seed);
    end
    foreach (reset_two[n]) begin
      restart();
      offset = '{reset_two[n].a, reset_two[n].b};
      reset_two_started(coef, reset_two[n].width, offset, reset_two[n].seed);
    end
    foreach (stray_beats[n]) begin
      restart();
      lost_start_stray_beats(coef, stray_beats[n].width, stray_beats[n].a, stray_beats[n].b, stray_beats[n].c != 0,
                             stray_beats[n].seed);
    end
    foreach (speeds[n]) begin
      restart();
      lost_start_speeds(coef, speeds[n].width, speeds[n].a, speeds[n].b, speeds[n].seed);
    end
    foreach (slow[n]) begin
      restart();
      reset_slow_layer(coef, slow[n].width, slow[n].a, slow[n].seed);
    end
    foreach (early[n]) begin
      restart();
      early_starts(coef, early[n].width, early[n].a, early[n].b != 0, early[n].seed);
    end
  endtask

  typedef struct {
    int width;
    int a;
    int b;
    int lines;
    bit cut;
    int seed;
  } loss_case_t;

  typedef struct {
    int width;
    int lines;
    int a;
    int b;
    int strays;
    int offset [3];
    int seed;
  } stray_next_t;

  // Each case starts from a reset and its task is called from one place.
  task automatic test_realign_cuts();
    coef_t       coef [4];
    field_case_t line0 [$];
    field_case_t twice [$];
    field_case_t extra [$];
    field_case_t reset_cut [$];
    field_case_t taller [$];
    field_case_t reset_tall [$];
    loss_case_t  second [$];
    stray_next_t stray_lost [$];
    stray_next_t stray_reset [$];
    stray_next_t stray_lost_eol [$];
    stray_next_t lines_lost [$];
    stray_next_t stray_reset_eol [$];
    int          offset [3];
    line0 = '{'{24, 1, 12, 0, 600}, '{16, 3, 1, 0, 610}, '{34, 0, 33, 0, 620}, '{16, 2, 5, 0, 630}};
    twice = '{'{24, 2, 7, 0, 640}, '{34, 1, 20, 0, 650}};
    extra = '{'{16, 1, 5, 3, 660}, '{34, 3, 8, 5, 670}, '{24, 0, 8, 6, 680}, '{24, 2, 5, 4, 690},
              '{16, 0, 6, 5, 700}};
    reset_cut = '{'{24, 2, 0, 0, 710}, '{16, 1, 0, 0, 720}};
    taller = '{'{24, 1, 6, 0, 730}, '{16, 3, 7, 0, 740}, '{34, 0, 9, 0, 750}, '{24, 2, 8, 0, 755}};
    reset_tall = '{'{16, 1, 5, 12, 760}, '{34, 12, 1, 7, 770}};
    second = '{'{24, 1, 2, 5, 1'b0, 780}, '{16, 3, 0, 8, 1'b0, 790}, '{34, 0, 3, 6, 1'b1, 800},
               '{24, 2, 1, 7, 1'b1, 810}};
    stray_lost = '{'{20, 8, 1, 2, 5, '{0, 0, 0}, 820}, '{16, 5, 3, 0, 1, '{0, 0, 0}, 830},
                   '{34, 6, 0, 1, 3, '{0, 0, 0}, 840}, '{24, 7, 2, 3, 2, '{0, 0, 0}, 850}};
    stray_reset = '{'{32, 5, 0, 1, 5, '{4, 4, 4}, 860}, '{16, 8, 0, 3, 2, '{1, 12, 6}, 870},
                    '{34, 6, 0, 2, 4, '{12, 1, 7}, 880}};
    stray_lost_eol = '{'{16, 8, 0, 3, 3, '{0, 0, 0}, 890}, '{34, 5, 2, 1, 1, '{0, 0, 0}, 900},
                       '{24, 6, 1, 0, 5, '{0, 0, 0}, 910}, '{20, 7, 3, 2, 2, '{0, 0, 0}, 920}};
    lines_lost = '{'{34, 8, 2, 3, 2, '{0, 0, 0}, 930}, '{16, 5, 0, 1, 1, '{0, 0, 0}, 940},
                   '{24, 7, 1, 2, 2, '{0, 0, 0}, 950}, '{20, 6, 3, 0, 1, '{0, 0, 0}, 960},
                   '{24, 6, 3, 1, 2, '{0, 0, 0}, 965}};
    stray_reset_eol = '{'{16, 5, 0, 1, 3, '{2, 2, 2}, 970}, '{34, 8, 0, 3, 1, '{1, 12, 6}, 980},
                        '{24, 6, 0, 2, 5, '{12, 1, 7}, 990}};
    start_run(400000);
    style = STYLE_RANDOM;
    realign_coef(coef);
    foreach (line0[n]) begin
      if (n > 0) restart();
      cut_in_line0(coef, line0[n].width, line0[n].a, line0[n].b, line0[n].seed);
    end
    foreach (twice[n]) begin
      restart();
      cut_twice(coef, twice[n].width, twice[n].a, twice[n].b, twice[n].width - 3, twice[n].seed);
    end
    foreach (extra[n]) begin
      restart();
      extra_lines_late(coef, extra[n].width, extra[n].a, extra[n].b, extra[n].c, extra[n].seed);
    end
    foreach (reset_cut[n]) begin
      restart();
      reset_cut_layer(coef, reset_cut[n].width, reset_cut[n].a, reset_cut[n].seed);
    end
    foreach (taller[n]) begin
      restart();
      lost_start_taller(coef, taller[n].width, taller[n].a, taller[n].b, taller[n].seed);
    end
    foreach (reset_tall[n]) begin
      restart();
      offset = '{reset_tall[n].a, reset_tall[n].b, reset_tall[n].c};
      reset_taller(coef, reset_tall[n].width, offset, 6 + 3 * n, reset_tall[n].seed);
    end
    foreach (second[n]) begin
      restart();
      second_loss(coef, second[n].width, second[n].a, second[n].b, second[n].lines, second[n].cut, second[n].seed);
    end
    foreach (stray_lost[n]) begin
      restart();
      lost_start_stray_next(coef, stray_lost[n].width, stray_lost[n].lines, stray_lost[n].a, stray_lost[n].b,
                            stray_lost[n].strays, stray_lost[n].seed);
    end
    foreach (stray_reset[n]) begin
      restart();
      reset_stray_next(coef, stray_reset[n].width, stray_reset[n].lines, stray_reset[n].offset, stray_reset[n].b,
                       stray_reset[n].strays, stray_reset[n].seed);
    end
    foreach (stray_lost_eol[n]) begin
      restart();
      lost_start_stray_next(coef, stray_lost_eol[n].width, stray_lost_eol[n].lines, stray_lost_eol[n].a,
                            stray_lost_eol[n].b, stray_lost_eol[n].strays, stray_lost_eol[n].seed, 1'b1);
    end
    foreach (lines_lost[n]) begin
      restart();
      lost_start_lines_next(coef, lines_lost[n].width, lines_lost[n].lines, lines_lost[n].a, lines_lost[n].b,
                            lines_lost[n].strays, lines_lost[n].seed);
    end
    foreach (stray_reset_eol[n]) begin
      restart();
      reset_stray_next(coef, stray_reset_eol[n].width, stray_reset_eol[n].lines, stray_reset_eol[n].offset,
                       stray_reset_eol[n].b, stray_reset_eol[n].strays, stray_reset_eol[n].seed, 1'b1);
    end
  endtask

  // Send a packet on one layer and its sof beat right behind it, while the other layers already wait at their
  // field start. The field then starts in the cycle after the decoder takes the last word, which is the latest
  // that a packet can close and still count for the field.
  task automatic packet_before_start(string name, int layer, coef_t coef, int packet_width, int packet_lines,
                                     int width, int lines);
    longint start;
    int     position;
    int     count;
    phase_begin(name);
    start = cycle;

    // hold the packet back until the other sof beats are in
    queue_field(width, lines);
    position = send_q[layer].size();
    queue_packet(layer, coef, packet_width, packet_lines, cycle + 40);
    count = send_q[layer].size() - position;
    for (int w = 0; w < count; w++) send_q[layer].push_front(send_q[layer].pop_back());

    // watch the packet and line 0 of the layer for any hold
    for (int i = 0; i < count + width; i++) send_q[layer][i].watch = 1'b1;
    phase_end(0);

    // check that the field started in the cycle after the last word
    for (int l = 0; l < 4; l++)
      if (l != layer && !(sof_cycle[l] > start && sof_cycle[l] < packet_first_cycle[layer]))
        fail($sformatf("layer %0d did not wait at its field start before the packet of layer %0d", l, layer));
    if (packet_first_cycle[layer] <= start || packet_last_cycle[layer] != packet_first_cycle[layer] + count - 1)
      fail($sformatf("the %0d packet words of layer %0d did not arrive back to back", count, layer));
    if (sof_cycle[layer] != packet_last_cycle[layer] + 1)
      fail($sformatf("the sof beat of layer %0d came %0d cycles after the last word", layer,
                     sof_cycle[layer] - packet_last_cycle[layer]));
    if (watch_wait_layer[layer] > 0)
      fail($sformatf("a beat of layer %0d was held %0d cycles, so the field did not start right after the last word",
                     layer, watch_wait_layer[layer]));
    $display("[%0d] layer %0d: last word taken in cycle %0d, field start in cycle %0d", cycle, layer,
             packet_last_cycle[layer], sof_cycle[layer] + watch_wait_layer[layer]);
  endtask

  // Packets, cut-offs and the field start
  task automatic test_config();
    coef_t coef [4];
    coef_t blur [4];
    coef_t sharp [4];
    coef_t other;
    int    position;
    send_t packet [$];
    start_run(200000);
    style = STYLE_RANDOM;
    for (int l = 0; l < 4; l++) begin
      sharp[l] = make_coef(100 * l, 0, 0, 100 * l, 1 << 20);
      blur[l] = make_coef(4000 - 1000 * l, 0, 0, 0, 1 << 20);
    end

    phase_begin("first packets");
    content_seed = 31;
    queue_packets(sharp, 32, 6);
    queue_field(32, 6);
    phase_end(0);

    phase_begin("packet cut off by a field start");
    content_seed = 32;
    queue_beat(1, 1, 0, 0, cfg_word(0, 0, blur[1].c0), 0);
    queue_beat(1, 1, 0, 0, cfg_word(1, 0, 0), 0);
    queue_beat(1, 1, 0, 0, cfg_word(2, 0, 0), 0);
    for (int w = 0; w < 6; w++) queue_beat(0, 1, 0, 0, cfg_word(w, 0, w == 5 ? 48 : 77), 0);
    queue_field(32, 6);
    phase_end(1);

    phase_begin("packet during the flush lines");
    content_seed = 33;
    queue_packets(blur, 32, 6);
    queue_field(32, 6);
    queue_packets(sharp, 40, 7);
    content_seed = 34;
    queue_field(40, 7);
    phase_end(0);

    phase_begin("width change between fields");
    content_seed = 35;
    queue_packets(blur, 48, 5);
    queue_field(48, 5);
    content_seed = 36;
    queue_packet(0, sharp[0], 16, 4);
    queue_field(16, 4);
    phase_end(0);

    // complete a packet while the pending set is written into the tile
    phase_begin("packet right behind a field start");
    content_seed = 41;
    queue_packets(sharp, 32, 6);
    position = send_q[2].size();
    queue_field(32, 6);
    queue_packet(2, blur[2]);
    for (int w = 0; w < 5; w++) packet.push_front(send_q[2].pop_back());
    for (int w = 0; w < 5; w++) send_q[2].insert(position + 1 + w, packet[w]);
    content_seed = 42;
    queue_field(32, 6);
    phase_end(0);

    phase_begin("packets at the size limits");
    content_seed = 39;
    other = make_coef(2000, 0, 0, 0, 1 << 20);
    queue_packet(0, other, 2048, 1024);
    queue_packet(0, other, 16, 1024);
    queue_packet(0, other, 2048, 4);
    queue_packet(1, other);
    queue_packet(1, blur[1]);
    queue_packet(0, sharp[0], 16, 4);
    queue_field(16, 4);
    phase_end(0);

    phase_begin("malformed packets");
    content_seed = 37;
    queue_beat(0, 1, 0, 0, cfg_word(0, 0, other.c0), 0);
    queue_beat(0, 1, 0, 0, cfg_word(2, 0, 0), 0);
    queue_beat(1, 1, 0, 0, cfg_word(0, 0, other.c0) | 30'h1000_0000, 0);
    queue_beat(1, 1, 0, 0, cfg_word(0, 0, other.c0) | 30'h2000_0000, 0);
    for (int w = 0; w < 6; w++) queue_beat(0, 1, 0, 0, cfg_word(w, w == 5, w == 5 ? 24 : 0), 0);
    queue_beat(2, 1, 0, 0, cfg_word(0, 0, other.c0), 0);
    queue_beat(2, 1, 0, 0, cfg_word(1, 0, 0), 0);
    queue_beat(2, 1, 0, 0, cfg_word(2, 0, 0), 0);
    queue_beat(2, 1, 0, 0, cfg_word(3, 1, 0), 0);
    for (int w = 0; w < 7; w++) queue_beat(3, 1, 0, 0, cfg_word(w, 0, w == 0 ? other.c0 : 0), 0);
    queue_packet(0, other, 33, 6);
    queue_packet(0, other, 14, 6);
    queue_packet(0, other, 2050, 6);
    queue_packet(0, other, 32, 3);
    queue_packet(0, other, 32, 1025);
    queue_field(16, 4);
    phase_end(1);

    phase_begin("size words on layers 1 to 3");
    content_seed = 38;
    coef = blur;
    queue_packet(0, coef[0], 24, 5);
    for (int l = 1; l < 4; l++) queue_packet(l, coef[l], 20 + 2 * l, 9);
    queue_field(24, 5);
    content_seed = 40;
    queue_packet(0, sharp[0]);
    queue_field(24, 5);
    phase_end(0);

    // change every word, so that a packet applied a field late or in part shows
    for (int l = 0; l < 4; l++)
      coef[l] = make_coef(1500 + 300 * l, 24 + 8 * l, (-32 * (l + 1)) & 'hffffff, 1499 + 300 * l, (17 + l) << 16);

    content_seed = 43;
    packet_before_start("width change closing right before the field start", 0, coef[0], 40, 7, 40, 7);
    content_seed = 44;
    packet_before_start("narrower field closing right before the field start", 0, sharp[0], 16, 4, 16, 4);
    content_seed = 46;
    other = make_coef(800, 40, -48 & 'hffffff, 799, 18 << 16);
    packet_before_start("layer 0 coefficients closing right before the field start", 0, other, 0, 0, 16, 4);
    for (int l = 1; l < 4; l++) begin
      content_seed = 46 + l;
      packet_before_start($sformatf("layer %0d coefficients closing right before the field start", l), l, coef[l],
                          0, 0, 16, 4);
    end
  endtask

  // Vertical blanking at and below the minimum
  task automatic test_blanking();
    coef_t  coef [4];
    longint start;
    int     period;
    start_run(200000);
    style = STYLE_RANDOM;
    for (int l = 0; l < 4; l++) coef[l] = random_coef(l == 3 ? 1 : 4);
    period = 32 + 2 * REACH + 16;

    phase_begin("minimum vertical blanking");
    content_seed = 41;
    queue_packets(coef, 32, 6);
    start = cycle + 20;
    watch_beats = 1'b1;
    for (int field = 0; field < 3; field++) begin
      queue_field(32, 6, start, period);
      start += 8 * period;
      content_seed++;
    end
    watch_beats = 1'b0;
    phase_end(0);
    if (watch_wait_max > 2) fail($sformatf("a field at the minimum blanking was held %0d cycles", watch_wait_max));

    phase_begin("field start too early");
    content_seed = 45;
    start = cycle + 20;
    queue_field(32, 6, start, period);
    for (int l = 0; l < 4; l++) coef[l] = random_coef(2);
    queue_packets(coef, 32, 6);
    content_seed = 46;
    watch_beats = 1'b1;
    queue_field(32, 6);
    watch_beats = 1'b0;
    content_seed = 47;
    queue_field(32, 6, start + 7 * period, period);
    phase_end(0);
    if (watch_wait_max < period) fail($sformatf("an early field start waited only %0d cycles", watch_wait_max));
    if (cfg_wait_max > 2) fail($sformatf("a packet in the flush lines was held %0d cycles", cfg_wait_max));
  endtask

  // Resets alone, in traffic, and with the layers out of step
  task automatic test_reset();
    coef_t  coef [4];
    longint start;
    int     period;
    int     lost_before;
    start_run(300000);
    style = STYLE_RANDOM;
    for (int l = 0; l < 4; l++) coef[l] = random_coef(4);
    period = 32 + 2 * REACH + 20;

    phase_begin("reset alone");
    reset_pulse(2);
    wait_cycles(10);
    reset_pulse(2);
    wait_cycles(3);
    phase_end(0);

    phase_begin("reset in test mode");
    test_mode = 1'b1;
    reset_pulse(2);
    wait_cycles(4);
    test_mode = 1'b0;
    reset_pulse(2);
    wait_cycles(4);
    phase_end(0);

    phase_begin("first field");
    content_seed = 51;
    queue_packets(coef, 32, 6);
    queue_field(32, 6);
    phase_end(0);

    // restart the sources with the reset and present a beat in its first cycle
    phase_begin("reset in mid-traffic");
    content_seed = 52;
    queue_field(32, 6);
    while (!(sb.in_field && sb.line == 4 && sb.column > 10)) @(negedge clk_core);
    @(posedge clk_core);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b0;
    clear_sources();
    repeat (2) @(posedge clk_core);
    #(period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    content_seed = 53;
    queue_packet(0, coef[0], 24, 5);
    queue_field(24, 5);
    phase_end(0);

    // let the sources carry on, so that the rest of the field is discarded
    phase_begin("reset with the sources running");
    content_seed = 54;
    queue_packets(coef, 32, 6);
    queue_field(32, 6);
    queue_packets(coef, 32, 6);
    content_seed = 55;
    queue_field(32, 6);
    while (!(sb.in_field && sb.line == 2 && sb.column > 5)) @(negedge clk_core);
    reset_pulse(2);
    phase_end(0);

    phase_begin("long reset with valid high");
    content_seed = 56;
    queue_packets(coef, 32, 6);
    queue_field(32, 6);
    reset_pulse(12);
    clear_sources();
    queue_packets(coef, 32, 6);
    queue_field(32, 6);
    phase_end(0);

    // lose layer 0's sof beat with its buffer while the others wait for theirs
    phase_begin("reset loses one field start");
    period = 32 + 2 * REACH + 40;
    reset_pulse(2);
    clear_sources();
    start = cycle + 10;
    content_seed = 57;
    queue_packets(coef, 32, 6);
    faults.push_back('{layer: 0, line: 0, kind: SHORT_LINE, amount: 1});
    faults.push_back('{layer: 0, line: 0, kind: NO_SOF, amount: 0});
    queue_field(32, 6, start, period);
    content_seed = 58;
    queue_field(32, 6, start + 8 * period, period);
    content_seed = 59;
    queue_field(32, 6, start + 16 * period, period);
    phase_end(1);
    if (sb.fields_lost == 0) fail("the lost field start lost no field");

    // run layer 0 three lines ahead of the others, so that two fields are lost
    phase_begin("reset with skewed field starts");
    reset_pulse(2);
    clear_sources();
    start = cycle + 10;
    content_seed = 60;
    lost_before = sb.fields_lost;
    queue_packet(0, coef[0], 32, 6);
    for (int y = 0; y < 6; y++)
      for (int x = 0; x < 32; x++)
        queue_beat(0, 0, x == 0 && y == 0, x == 31, content(0, x, y), x == 0 ? start + y * period : 0);
    for (int l = 1; l < 4; l++) begin
      for (int y = 0; y < 3; y++)
        for (int x = 0; x < 32; x++)
          queue_beat(l, 0, 0, x == 31, content(l, x, y + 3), x == 0 ? start + y * period : 0);
      queue_packet(l, coef[l]);
      for (int y = 0; y < 6; y++)
        for (int x = 0; x < 32; x++)
          queue_beat(l, 0, x == 0 && y == 0, x == 31, content(l, x, y), x == 0 ? start + (y + 3) * period : 0);
    end
    queue_packet(0, coef[0], 32, 6);
    content_seed = 61;
    queue_field(32, 6, start + 10 * period, period);
    content_seed = 62;
    queue_field(32, 6, start + 18 * period, period);
    phase_end(1);
    if (sb.fields_lost - lost_before < 2) fail("the skewed field starts lost fewer than two fields");
  endtask

  // Arithmetic corners
  task automatic test_arith();
    coef_t coef [4];
    coef_t clear [4];
    start_run(200000);
    for (int l = 0; l < 4; l++) clear[l] = make_coef(0, 0, 0, 0, 0);

    phase_begin("sub-black luma and low chroma at full key");
    style = STYLE_SUBBLACK;
    content_seed = 61;
    queue_packets(clear, 16, 4);
    queue_field(16, 4);
    coef = clear;
    coef[0] = make_coef(64, 0, 0, 0, 1 << 20);
    queue_packets(coef, 32, 6);
    content_seed = 62;
    queue_field(32, 6);
    phase_end(0);

    phase_begin("saturating planes and focus at both extremes");
    style = STYLE_RANDOM;
    content_seed = 63;
    coef[0] = make_coef(8388000, 208 << 8, 0, 'h800000, (1 << 24) - 1);
    coef[1] = make_coef(-8388000 & 'hffffff, (-(208 << 8)) & 'hffffff, 0, 'h7fffff, (1 << 24) - 1);
    coef[2] = make_coef(8388000, 208 << 8, 0, 'h7fffff, 1 << 8);
    coef[3] = make_coef('h7fffff, 'h7fffff, 'h7fffff, 'h800000, 1);
    queue_packets(coef, 64, 6);
    queue_field(64, 6);
    coef[0] = make_coef('h800000, 'h800000, 'h800000, 'h7fffff, (1 << 24) - 1);
    coef[3] = make_coef('h800000, 'h800000, 0, 'h800000, (1 << 24) - 1);
    queue_packets(coef, 64, 6);
    content_seed = 64;
    queue_field(64, 6);
    phase_end(0);

    phase_begin("opaque key edge at r 1.0 and 2.5");
    style = STYLE_KEY_EDGE;
    content_seed = 65;
    coef = clear;
    coef[0] = make_coef(100, 0, 0, 100, 0);
    coef[1] = make_coef(16, 0, 0, 0, 1 << 16);
    queue_packets(coef, 24, 5);
    queue_field(24, 5);
    coef[1] = make_coef(40, 0, 0, 0, 1 << 16);
    queue_packets(coef, 24, 5);
    queue_field(24, 5);
    phase_end(0);

    phase_begin("radius 0 and R, equal depths, smallest field");
    style = STYLE_EXTREMES;
    content_seed = 66;
    queue_packets(clear, 16, 4);
    queue_field(16, 4);
    for (int l = 0; l < 4; l++) coef[l] = make_coef(0, 0, 0, 1000, (1 << 24) - 1);
    queue_packets(coef, 16, 4);
    content_seed = 67;
    queue_field(16, 4);
    style = STYLE_RANDOM;
    for (int l = 0; l < 4; l++) coef[l] = make_coef(7, 0, 0, 7 + 3 * l, 5 << 16);
    queue_packets(coef, 16, 4);
    content_seed = 68;
    queue_field(16, 4);
    phase_end(0);

    // blur every layer fully, so that the newest line weighs in, and show each in its own band
    phase_begin("chroma products on the divider threshold");
    style = STYLE_PRODUCTS;
    find_products();
    for (int l = 0; l < 4; l++) coef[l] = make_coef(0, 0, 0, 4000, 1 << 20);
    queue_packets(coef, 64, 8);
    content_seed = 70;
    queue_field(64, 8);
    content_seed = 71;
    queue_field(64, 8);
    phase_end(0);

    phase_begin("fractional radius across the picture");
    style = STYLE_RANDOM;
    content_seed = 69;
    coef[0] = make_coef(0, 256, 0, 20, 1 << 16);
    coef[1] = make_coef(10, 0, 512, 0, 3 << 15);
    coef[2] = make_coef(-5 & 'hffffff, 96, 96, 0, 5 << 14);
    coef[3] = make_coef(40, -128 & 'hffffff, 0, 0, 1 << 16);
    queue_packets(coef, 40, 10);
    queue_field(40, 10);
    phase_end(0);
  endtask

  // Run selection

  initial begin
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    void'($value$plusargs("seed=%d", seed));
    sb.verbose = $test$plusargs("verbose");
    for (int l = 0; l < 4; l++) begin
      packet_first_cycle[l] = -1;
      packet_last_cycle[l] = -1;
      sof_cycle[l] = -1;
      stall_pct[l] = 0;
      drive_valid[l] = 1'b0;
      ready_seen[l] = 1'b0;
      head_wait[l] = 0;
      idle[l] = 0;
      layer_valid[l] = 1'b0;
      layer_data[l] = 30'd0;
      layer_sof[l] = 1'b0;
      layer_eol[l] = 1'b0;
      layer_cfg[l] = 1'b0;
    end
    $display("[0] %s, period %0.3f ns, reach %0d", test_name, period_ns, REACH);
    case (test_name)
      "cases": test_cases();
      "workload": test_workload();
      "random": test_random(seed);
      "realign": test_realign();
      "realign_lost": test_realign_lost();
      "realign_fields": test_realign_fields();
      "realign_cuts": test_realign_cuts();
      "config": test_config();
      "blanking": test_blanking();
      "reset": test_reset();
      "arith": test_arith();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
