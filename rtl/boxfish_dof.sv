// Depth-of-field layer compositor

module boxfish_dof (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // Bits 3:0 are read once the flow stitches the top's own chains.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [11:0] scan_out,

    input  logic [29:0] l0_data,
    input  logic        l0_sof,
    input  logic        l0_eol,
    input  logic        l0_cfg,
    input  logic        l0_valid,
    output logic        l0_ready,

    input  logic [29:0] l1_data,
    input  logic        l1_sof,
    input  logic        l1_eol,
    input  logic        l1_cfg,
    input  logic        l1_valid,
    output logic        l1_ready,

    input  logic [29:0] l2_data,
    input  logic        l2_sof,
    input  logic        l2_eol,
    input  logic        l2_cfg,
    input  logic        l2_valid,
    output logic        l2_ready,

    input  logic [29:0] l3_data,
    input  logic        l3_sof,
    input  logic        l3_eol,
    input  logic        l3_cfg,
    input  logic        l3_valid,
    output logic        l3_ready,

    output logic [29:0] o_data,
    output logic        o_sof,
    output logic        o_eol,
    output logic        o_err,
    output logic        o_valid
);

    // the tiles take the same reach from the package
    localparam int GATHER_REACH = dof_pkg::GATHER_REACH;

    localparam logic [29:0] KEY_ZERO_PIXEL = {10'd0, 10'd512, 10'd64};

    logic         rst_n_sync;

    logic [119:0] in_data;
    logic [3:0]   in_sof;
    logic [3:0]   in_eol;
    logic [3:0]   in_cfg;
    logic [3:0]   in_valid;
    logic [3:0]   in_ready;

    logic [119:0] head_data;
    logic [3:0]   head_sof;
    logic [3:0]   head_eol;
    logic [3:0]   head_cfg;
    logic [3:0]   head_valid;
    logic [3:0]   head_pixel;
    logic [119:0] next_data;
    logic [3:0]   next_cfg_valid;
    logic [3:0]   pixel_pop;
    logic [3:0]   cfg_take;
    logic         packet_error;
    logic         cfg_we;
    logic [2:0]   cfg_addr;
    logic [95:0]  cfg_wdata;
    logic [3:0]   pad;

    logic         fire;
    logic         field_start;
    logic         field_open;
    logic         x_zero;
    logic         x_last;
    logic         y_last;
    logic [10:0]  line_count;
    logic [10:0]  width_last;
    logic [9:0]   height_last;
    logic         start_allowed;
    logic         hold_off;
    logic         join_error;
    logic [10:0]  pending_last_x;
    logic [9:0]   pending_last_y;
    logic         pending_sized;

    logic         pixel_odd;
    logic         mem_armed;
    logic         mem_read;
    logic         mem_write;
    logic [9:0]   mem_addr;
    logic [1:0]   mem_slot;
    logic         column_valid;
    logic         column_sol;
    logic         column_sof;
    logic         column_pad;
    logic         column_odd;
    logic [1:0]   column_slot;
    logic [4:0]   column_rows;
    logic         shadow_load;
    logic [2:0]   shadow_index;

    logic [599:0] col_taps;
    logic [19:0]  col_rows;
    logic [3:0]   col_valid;
    logic [3:0]   col_sol;
    logic [3:0]   col_sof;
    logic [3:0]   col_pad;

    logic [123:0] px_data;
    logic [95:0]  px_depth;
    logic [3:0]   px_valid;

    // Tiles 1 to 3 repeat the position flags of tile 0, which alone are
    // read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   px_sof;
    logic [3:0]   px_eol;
    /* verilator lint_on UNUSEDSIGNAL */

    logic         blend_valid;
    logic         blend_sof;
    logic         blend_eol;
    logic [30:0]  blend_acc;

    // synchronize the reset
    reset_sync u_reset_sync (
        .clk         (clk_core),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (rst_n_sync)
    );

    // gather the layer buses
    assign in_data = {l3_data, l2_data, l1_data, l0_data};
    assign in_sof = {l3_sof, l2_sof, l1_sof, l0_sof};
    assign in_eol = {l3_eol, l2_eol, l1_eol, l0_eol};
    assign in_cfg = {l3_cfg, l2_cfg, l1_cfg, l0_cfg};
    assign in_valid = {l3_valid, l2_valid, l1_valid, l0_valid};
    assign {l3_ready, l2_ready, l1_ready, l0_ready} = in_ready;

    // tie the top's own chains
    assign scan_out[3:0] = 4'd0;

    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
        logic [29:0]  pixel_in;
        logic [29:0]  pixel;
        logic [239:0] stored;

        // buffer the input
        skid_buffer u_skid (
            .clk        (clk_core),
            .rst_n      (rst_n_sync),
            .scan_en    (scan_en),
            .in_data    (in_data[layer * 30 +: 30]),
            .in_sof     (in_sof[layer]),
            .in_eol     (in_eol[layer]),
            .in_cfg     (in_cfg[layer]),
            .in_valid   (in_valid[layer]),
            .in_ready   (in_ready[layer]),
            .head_data  (head_data[layer * 30 +: 30]),
            .head_sof   (head_sof[layer]),
            .head_eol   (head_eol[layer]),
            .head_cfg   (head_cfg[layer]),
            .head_valid (head_valid[layer]),
            .head_pop   (pixel_pop[layer] | cfg_take[layer]),
            .next_data      (next_data[layer * 30 +: 30]),
            .next_cfg_valid (next_cfg_valid[layer])
        );

        assign head_pixel[layer] = head_valid[layer] & ~head_cfg[layer];

        // a padded layer contributes the key-0 pixel
        assign pixel_in = pad[layer] ? KEY_ZERO_PIXEL : head_data[layer * 30 +: 30];

        // store the lines
        line_buffer u_bank (
            .clk        (clk_core),
            .rst_n      (rst_n_sync),
            .scan_en    (scan_en),
            .test_mode  (test_mode),
            .pixel_join (fire),
            .pixel_odd  (pixel_odd),
            .pixel_in   (pixel_in),
            .mem_armed  (mem_armed),
            .mem_read   (mem_read),
            .mem_write  (mem_write),
            .mem_addr   (mem_addr),
            .mem_slot   (mem_slot),
            .pixel      (pixel),
            .stored     (stored)
        );

        // stack the column
        column_stack u_stack (
            .clk          (clk_core),
            .rst_n        (rst_n_sync),
            .scan_en      (scan_en),
            .column_valid (column_valid),
            .column_sol   (column_sol),
            .column_sof   (column_sof),
            .column_pad   (column_pad),
            .column_odd   (column_odd),
            .column_slot  (column_slot),
            .column_rows  (column_rows),
            .pixel        (pixel),
            .stored       (stored),
            .col_taps     (col_taps[layer * 150 +: 150]),
            .col_rows     (col_rows[layer * 5 +: 5]),
            .col_valid    (col_valid[layer]),
            .col_sol      (col_sol[layer]),
            .col_sof      (col_sof[layer]),
            .col_pad      (col_pad[layer])
        );
    end

    // decode the configuration packets
    packet_decoder u_decoder (
        .clk            (clk_core),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .head_data      (head_data),
        .head_cfg_valid (head_valid & head_cfg),
        .next_data      (next_data),
        .next_cfg_valid (next_cfg_valid),
        .pixel_pop      (pixel_pop),
        .cfg_take       (cfg_take),
        .error          (packet_error),
        .shadow_load    (shadow_load),
        .shadow_index   (shadow_index),
        .cfg_we         (cfg_we),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .pending_last_x (pending_last_x),
        .pending_last_y (pending_last_y),
        .pending_sized  (pending_sized)
    );

    // join the layers and run the field
    layer_join u_join (
        .clk           (clk_core),
        .rst_n         (rst_n_sync),
        .head_pixel    (head_pixel),
        .head_sof      (head_sof),
        .head_eol      (head_eol),
        .field_open    (field_open),
        .x_zero        (x_zero),
        .x_last        (x_last),
        .y_last        (y_last),
        .line_count    (line_count),
        .width_last    (width_last),
        .height_last   (height_last),
        .start_allowed (start_allowed),
        .hold_off      (hold_off),
        .pending_last_y (pending_last_y),
        .pending_sized  (pending_sized),
        .fire          (fire),
        .field_start   (field_start),
        .pop           (pixel_pop),
        .pad           (pad),
        .error         (join_error)
    );

    field_sequencer #(
        .GATHER_REACH (GATHER_REACH)
    ) u_sequencer (
        .clk            (clk_core),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .fire           (fire),
        .field_start    (field_start),
        .field_open     (field_open),
        .x_zero         (x_zero),
        .x_last         (x_last),
        .y_last         (y_last),
        .line_count     (line_count),
        .width_last     (width_last),
        .height_last    (height_last),
        .start_allowed  (start_allowed),
        .hold_off       (hold_off),
        .pending_last_x (pending_last_x),
        .pending_last_y (pending_last_y),
        .pixel_odd      (pixel_odd),
        .mem_armed      (mem_armed),
        .mem_read       (mem_read),
        .mem_write      (mem_write),
        .mem_addr       (mem_addr),
        .mem_slot       (mem_slot),
        .column_valid   (column_valid),
        .column_sol     (column_sol),
        .column_sof     (column_sof),
        .column_pad     (column_pad),
        .column_odd     (column_odd),
        .column_slot    (column_slot),
        .column_rows    (column_rows),
        .shadow_load    (shadow_load),
        .shadow_index   (shadow_index)
    );

    // defocus each layer in its tile
    dof_tile u_tile_0 (
        .clk_core  (clk_core),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[5:4]),
        .scan_out  (scan_out[5:4]),
        .col_taps  (col_taps[149:0]),
        .col_rows  (col_rows[4:0]),
        .col_valid (col_valid[0]),
        .col_sof   (col_sof[0]),
        .col_sol   (col_sol[0]),
        .col_pad   (col_pad[0]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata[23:0]),
        .px_data   (px_data[30:0]),
        .px_depth  (px_depth[23:0]),
        .px_valid  (px_valid[0]),
        .px_sof    (px_sof[0]),
        .px_eol    (px_eol[0])
    );

    dof_tile u_tile_1 (
        .clk_core  (clk_core),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:6]),
        .scan_out  (scan_out[7:6]),
        .col_taps  (col_taps[299:150]),
        .col_rows  (col_rows[9:5]),
        .col_valid (col_valid[1]),
        .col_sof   (col_sof[1]),
        .col_sol   (col_sol[1]),
        .col_pad   (col_pad[1]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata[47:24]),
        .px_data   (px_data[61:31]),
        .px_depth  (px_depth[47:24]),
        .px_valid  (px_valid[1]),
        .px_sof    (px_sof[1]),
        .px_eol    (px_eol[1])
    );

    dof_tile u_tile_2 (
        .clk_core  (clk_core),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[9:8]),
        .scan_out  (scan_out[9:8]),
        .col_taps  (col_taps[449:300]),
        .col_rows  (col_rows[14:10]),
        .col_valid (col_valid[2]),
        .col_sof   (col_sof[2]),
        .col_sol   (col_sol[2]),
        .col_pad   (col_pad[2]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata[71:48]),
        .px_data   (px_data[92:62]),
        .px_depth  (px_depth[71:48]),
        .px_valid  (px_valid[2]),
        .px_sof    (px_sof[2]),
        .px_eol    (px_eol[2])
    );

    dof_tile u_tile_3 (
        .clk_core  (clk_core),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:10]),
        .scan_out  (scan_out[11:10]),
        .col_taps  (col_taps[599:450]),
        .col_rows  (col_rows[19:15]),
        .col_valid (col_valid[3]),
        .col_sof   (col_sof[3]),
        .col_sol   (col_sol[3]),
        .col_pad   (col_pad[3]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata[95:72]),
        .px_data   (px_data[123:93]),
        .px_depth  (px_depth[95:72]),
        .px_valid  (px_valid[3]),
        .px_sof    (px_sof[3]),
        .px_eol    (px_eol[3])
    );

    // sort and blend the tile outputs
    compositor u_compositor (
        .clk       (clk_core),
        .rst_n     (rst_n_sync),
        .scan_en   (scan_en),
        .px_data   (px_data),
        .px_depth  (px_depth),
        .px_valid  (px_valid),
        .px_sof    (px_sof[0]),
        .px_eol    (px_eol[0]),
        .out_valid (blend_valid),
        .out_sof   (blend_sof),
        .out_eol   (blend_eol),
        .out_acc   (blend_acc)
    );

    // drive the outputs
    output_stage u_output (
        .clk         (clk_core),
        .rst_n       (rst_n_sync),
        .scan_en     (scan_en),
        .in_valid    (blend_valid),
        .in_sof      (blend_sof),
        .in_eol      (blend_eol),
        .in_acc      (blend_acc),
        .error_event (join_error | packet_error),
        .o_data      (o_data),
        .o_sof       (o_sof),
        .o_eol       (o_eol),
        .o_err       (o_err),
        .o_valid     (o_valid)
    );

endmodule
