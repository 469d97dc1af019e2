# Read-back session procedures

set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Give a box as its layer and corners in database units
proc box_text {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        error "a shape at ([$box xMin], [$box yMin]) has no layer"
    }
    return "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Give a time in ns, or none
proc figure_text {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.5f $value]
}

# Print the smallest and largest clock latency to the registers, each edge, with the latency inside macros
proc insertion {side} {
    sta::redirect_string_begin
    report_clock_latency -clock clk_core -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
        if {![regexp "\n$edge -> $edge\n(.*?)\n\\s*(-?\[0-9.\]+) +(-?\[0-9.\]+) latency\n" $text -> body min max]} {
            error "unparsed clock latency report: $text"
        }
        note "$side insertion min $edge [figure_text $min]"
        note "$side insertion max $edge [figure_text $max]"
    }
}
