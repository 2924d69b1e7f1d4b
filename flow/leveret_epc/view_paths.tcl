# Clock tree paths of the top's Liberty views
#
# write_timing_model chooses the clock pin of least or greatest insertion counting each tile's own
# clock tree path, then writes that pin's arrival without it. With the tiles clocked ahead of the
# top's registers, the views gave clk a minimum above its maximum (runs/clock_tree_path.rst). We
# rewrite both paths from report_clock_latency -include_internal_latency, without derate, since
# the model's arcs are nominal too. ring_clk reaches no tile, so its paths stay as written.
source flow/lib/top_clock.tcl

# Least and greatest insertion of a clock as {min_rise max_rise min_fall max_fall}
proc view_clock_insertion {clock scene} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -scenes $scene -include_internal_latency
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] match from to]} {
      set edge $from
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line match min max]} {
      if {$edge eq ""} {
        error "views: latency of $clock before its edge in report_clock_latency"
      }
      set insertion($edge) [list $min $max]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![info exists insertion($edge)]} {
      error "views: no $edge latency of $clock in report_clock_latency"
    }
  }
  return [concat $insertion(rise) $insertion(fall)]
}

# Replace the min and max clock tree paths of clk in a Liberty file
proc view_set_clock_tree_paths {file insertion} {
  set text [top_read_file $file]
  lassign [top_clock_pin_range $text] start end
  set group [string range $text $start $end]
  lassign $insertion min_rise max_rise min_fall max_fall
  foreach kind {min max} rise [list $min_rise $max_rise] fall [list $min_fall $max_fall] {
    set pattern [format {(%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")[-0-9.]+} $kind]
    if {[regsub $pattern $group "\\1$rise\\2$fall" group] != 1} {
      error "views: no ${kind}_clock_tree_path on clk in $file"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [string replace $text $start $end $group]
  close $channel
}
