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
    PADFIELD
  } layer_state_t;

  localparam int Y_MIN = -64;
  localparam int Y_MAX = 959;
  localparam int C_MIN = -512;
  localparam int C_MAX = 511;
  localparam int K_MAX = 1023;
  localparam bit [29:0] PAD_PIXEL = {10'd0, 10'd512, 10'd64};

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
    int           eol_seen [4];
    int           wait_mark [4][4];
    bit           after_reset [4];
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
        eol_seen[l] = 0;
        for (int m = 0; m < 4; m++) wait_mark[l][m] = 0;
        after_reset[l] = 1;
      end
      pend_width = 1920;
      pend_lines = 540;
      stray_counted = 0;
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
          if (inbox[l][0].sof) begin
            begin_wait(l);
            progress = 1;
          end else begin
            beat = take(l);
            progress = 1;
            if (!after_reset[l] && !stray_counted) begin
              error("stray pixels", l);
              stray_counted = 1;
            end
            if (beat.eol) begin
              eol_seen[l]++;
              check_lost_field(l);
            end
          end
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

    function void begin_wait(int l);
      if (verbose) $display("[%0d] model: layer %0d waits at its field start", now, l);
      state[l] = READY;
      after_reset[l] = 0;
      for (int m = 0; m < 4; m++) wait_mark[l][m] = eol_seen[m];
    endfunction

    // lose the field when a seeking layer passes two line ends during a wait
    function void check_lost_field(int seeker);
      bit fire;
      fire = 0;
      for (int l = 0; l < 4; l++)
        if (l != seeker && state[l] == READY && eol_seen[seeker] - wait_mark[l][seeker] >= 2) fire = 1;
      if (!fire) return;
      error("lost field", seeker);
      fields_lost++;
      for (int l = 0; l < 4; l++) begin
        if (state[l] == READY) begin
          void'(take(l));
          state[l] = SEEK;
        end
      end
    endfunction

    function void start_field();
      int size;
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
      if (verbose) $display("[%0d] model: field %0d starts, %0d x %0d", now, field_count, width, lines);
    endfunction

    // Inside a field

    function bit field_step();
      bit progress;
      bit can_start;
      progress = 0;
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
        for (int l = 0; l < 4; l++)
          if (state[l] == LOST) progress |= drop_beats(l);
        if (!join_pixel()) break;
        progress = 1;
      end
      return progress;
    endfunction

    // drop beats past the width up to the line end
    function bit drop_beats(int l);
      bit progress;
      beat_t beat;
      progress = 0;
      while ((state[l] == TAIL || state[l] == LOST) && inbox[l].size() > 0 && !inbox[l][0].cfg) begin
        progress = 1;
        if (inbox[l][0].sof) begin
          if (state[l] == TAIL && dropped[l] > 0) error("long line", l);
          state[l] = PADFIELD;
          error("early field start", l);
          break;
        end
        beat = take(l);
        if (state[l] == TAIL) begin
          dropped[l]++;
          if (dropped[l] == 16) begin
            state[l] = LOST;
            lost_line[l] = line;
            pad_through[l] = line;
            error("lost line end", l);
          end else if (beat.eol) begin
            state[l] = LINE;
            error("long line", l);
          end
        end else if (beat.eol) begin
          state[l] = LINE;
        end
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
        if (inbox[l][0].sof && !(line == 0 && column == 0)) begin
          state[l] = PADFIELD;
          error("early field start", l);
        end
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
      while (next_out_line < lines) begin
        void'(emit_line(next_out_line, 0));
        next_out_line++;
      end
      for (int l = 0; l < 4; l++) begin
        if (state[l] == PADFIELD) begin
          begin_wait(l);
        end else begin
          state[l] = SEEK;
        end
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

module boxfish_dof_tb;

  import dof_scoreboard::*;

  // gather reach of the default build
  localparam int REACH = 3;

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
    NO_SOF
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
          1: key = (x >= 300 && x < 900) ? 1023 : (x >= 292 && x < 300) ? (x - 291) * 113 : 0;
          2: key = (x >= 1000 && x < 1700) ? 600 + int'(h % 64) : 0;
          default: key = (x >= 100 && x < 1800 && ((x / 16) % 2 == 0)) ? 1023 : 0;
        endcase
      end
      STYLE_SUBBLACK: begin
        luma = int'(h % 64);
        chroma = int'(g % 512);
        key = (l == 0) ? 1023 : 0;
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
            chroma = (x % 2 == 0) ? 700 : 300;
            key = 1023;
          end
          1: begin
            luma = 940;
            chroma = (x % 2 == 0) ? 160 : 880;
            key = (x < boundary) ? 1023 : 0;
          end
          default: begin
            luma = int'(h % 1024);
            chroma = int'(g % 1024);
            key = 0;
          end
        endcase
      end
      STYLE_EXTREMES: begin
        luma = (h % 2 == 0) ? 0 : 1023;
        chroma = ((h >> 1) % 2 == 0) ? 0 : 1023;
        key = ((h >> 2) % 2 == 0) ? 0 : 1023;
      end
      STYLE_RAMP: begin
        luma = (x * 61 + y * 17 + l * 5) % 1024;
        chroma = (x * 37 + l * 101) % 1024;
        key = (l == 0) ? 1023 : ((x + y + l) % 3 == 0 ? 0 : (x % 2 == 0 ? 1023 : 512));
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

  // queue one field on every layer, as fast as the port takes it where start and period are 0
  function automatic void queue_field(int width, int lines, longint start = 0, int period = 0,
                                      int skew [4] = '{0, 0, 0, 0}, int gap = 0);
    int  count;
    int  amount;
    int  stop;
    bit  eol_flag;
    longint when;
    for (int l = 0; l < 4; l++) begin
      stop = lines;
      for (int y = 0; y < lines; y++) if (has_fault(l, y, EARLY_SOF, amount)) stop = y;
      if (has_fault(l, 0, EXTRA_LINES, amount)) stop = lines + amount;
      for (int y = 0; y < stop; y++) begin
        count = width;
        eol_flag = 1'b1;
        if (has_fault(l, y, SHORT_LINE, amount)) count = width - amount;
        if (has_fault(l, y, LONG_LINE, amount)) count = width + amount;
        if (has_fault(l, y, NO_EOL, amount)) eol_flag = 1'b0;
        for (int x = 0; x < count; x++) begin
          when = 0;
          if (x == 0 && start > 0) when = start + longint'(y) * period;
          queue_beat(l, 0, x == 0 && y == 0 && !has_fault(l, 0, NO_SOF, amount), eol_flag && x == count - 1,
                     content(l, x, y % lines), when, x == 0 ? gap + skew[l] : 0, y >= lines);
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
    string folder;
    bit    complete;
    start_run(2000000);
    foreach (names[n]) begin
      phase_begin({"case ", names[n]});
      folder = {"tests/cases/", names[n], "/"};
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
      "config": test_config();
      "blanking": test_blanking();
      "reset": test_reset();
      "arith": test_arith();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
