# Small placed block for the self-tests

set folder $::env(CASE_FOLDER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $folder

# Write a netlist of one clock buffer, four locked slice registers, a loose register and a fill cell
set netlist [open $folder/case_block.v w]
puts $netlist {module case_block (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clock;
  wire high;
  wire low;
  wire [3:0] sum;
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_4 clock_buffer (.A(clk_core), .X(clock));
  sg13g2_sdfrbpq_1 \u_gather_y.sum_q[0]  (.CLK(clock), .D(d), .SCD(low), .SCE(low), .RESET_B(high), .Q(sum[0]));
  sg13g2_sdfrbpq_1 \u_gather_y.sum_q[1]  (.CLK(clock), .D(sum[0]), .SCD(low), .SCE(low), .RESET_B(high), .Q(sum[1]));
  sg13g2_sdfrbpq_1 \u_normalize_c.scaled_q[0]  (.CLK(clock), .D(sum[1]), .SCD(low), .SCE(low), .RESET_B(high), .Q(sum[2]));
  sg13g2_sdfrbpq_1 \u_normalize_c.scaled_q[1]  (.CLK(clock), .D(sum[2]), .SCD(low), .SCE(low), .RESET_B(high), .Q(sum[3]));
  sg13g2_sdfrbpq_1 out_q (.CLK(clock), .D(sum[3]), .SCD(low), .SCE(low), .RESET_B(high), .Q(q));
  sg13g2_fill_2 filler ();
endmodule}
close $netlist

# Read the kit and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $folder/case_block.v
link_design case_block

# Make a core of ten rows and place every cell by hand
initialize_floorplan -die_area {0 0 60 45.36} -core_area {4.8 3.78 55.2 41.58} -site CoreSite
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set site [ord::microns_to_dbu 0.48]
set core [$block getCoreArea]
set column 0
set row 0
foreach inst [$block getInsts] {
    set x [expr {[$core xMin] + $column * 20 * $site}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus [expr {[string match u_* [$inst getName]] ? "LOCKED" : "PLACED"}]
    incr column
    if {$column == 4} {
        set column 0
        incr row
    }
}
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
write_db $folder/case_block.odb

# List the slice registers as the slice placement writes them
set list [open $folder/slices.txt w]
foreach inst [$block getInsts] {
    if {[string match u_* [$inst getName]]} {
        puts $list "[$inst getName] [join [$inst getLocation]] [$inst getOrient]"
    }
}
close $list

# Estimate parasitics from the placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $folder/case_block.spef
set sdc [open $folder/case_block.sdc w]
puts $sdc {create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_input_delay -clock clk_core 1.0 [get_ports d]
set_output_delay -clock clk_core 1.0 [get_ports q]}
close $sdc

# Write a copy with one slice register moved by a site, and one with a register unlocked
set moved [$block findInst {u_gather_y.sum_q\[1\]}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus LOCKED
write_db $folder/case_block_moved.odb
$moved setPlacementStatus PLACED
$moved setLocation $x $y
write_db $folder/case_block_unlocked.odb
puts "tiny_block: written to $folder"
