# Global route overflow

# Stop the flow on any gcell edge over capacity after global route
# The report is the router's congestion report of the route that counts.
# The router writes it only where some edge is over, so the caller deletes
# it before that route, and a missing report means no edge over. Edges in
# accepted, given as the report gives their boxes, are listed and let pass.
proc check_route_overflow {report_file {accepted {}}} {
  set edges {}
  if {[file exists $report_file]} {
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set edge {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[regexp {^violation type: (.+)$} $line -> type]} {
        set edge [dict create type $type]
      } elseif {[regexp {^srcs:} $line] && $edge ne {}} {
        dict set edge nets [llength [regexp -all -inline {net:\S+} $line]]
      } elseif {[regexp {^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage over] \
                && $edge ne {}} {
        dict set edge capacity $capacity
        dict set edge usage $usage
      } elseif {[regexp {^bbox = (\([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\)) on Layer (\S+)$} $line -> box layer] \
                && [dict exists $edge capacity]} {
        dict set edge box $box
        dict set edge layer $layer
        lappend edges $edge
        set edge {}
      } else {
        utl::error FLW 51 "route overflow: cannot read this line of $report_file: $line"
      }
    }
    if {$edge ne {}} {
      utl::error FLW 52 "route overflow: $report_file ends inside an entry."
    }
  }

  # Tell every edge, and stop on those that are not accepted
  set over {}
  foreach edge $edges {
    set text [format "%s capacity %d usage %d, %s nets, %s" [dict get $edge box] [dict get $edge capacity] \
      [dict get $edge usage] [expr {[dict exists $edge nets] ? [dict get $edge nets] : 0}] [dict get $edge type]]
    if {[dict get $edge box] in $accepted} {
      puts "route overflow: accepted $text"
    } else {
      puts "route overflow: over $text"
      lappend over $text
    }
  }
  if {[llength $over] > 0} {
    utl::error FLW 50 "route overflow: FAIL [llength $over] gcell edges over capacity after global route in\
      [file tail $report_file], so detailed routing must not start; the first is [lindex $over 0]."
  }
  puts "route overflow: no gcell edge over capacity in [file tail $report_file], [llength $edges] accepted"
}
